module qm(core_clk, data_in, select, data_out);
  input core_clk;
  input [3:0] data_in;
  input select;
  output [1:0] data_out;
  wire [3:0] state_n;
  wire [1:0] state;
  wire [2:0] mix;
  wire gated_clk;
  wire spare;
  wire net1;
  wire net3;
  wire net4;
  wire clknet_0_core_clk;

  SDFHx1_ASAP7_75t_L \u_head.state_reg[0]$_DFF_P_  (
    .CLK(gated_clk),
    .D(mix[0]),
    .QN(state_n[0])
  );
  SDFHx1_ASAP7_75t_L \u_head.state_reg[1]$_DFF_P_  (
    .CLK(gated_clk),
    .D(mix[1]),
    .QN(state_n[1])
  );
  SDFHx1_ASAP7_75t_L \u_head.state_reg[2]$_DFF_P_  (
    .CLK(core_clk),
    .D(mix[2]),
    .QN(state_n[2])
  );
  SDFHx2_ASAP7_75t_L \u_head.state_reg[3]$_DFF_P_  (
    .CLK(core_clk),
    .D(data_in[3]),
    .QN(state_n[3])
  );
  INVx2_ASAP7_75t_L _101_ (
    .A(state_n[0]),
    .Y(state[0])
  );
  INVx1_ASAP7_75t_L _102_ (
    .A(state_n[1]),
    .Y(state[1])
  );
  AO22x1_ASAP7_75t_L _103_ (
    .A1(data_in[0]),
    .A2(select),
    .B1(state[0]),
    .B2(state_n[2]),
    .Y(mix[0])
  );
  AO22x1_ASAP7_75t_L _104_ (
    .A1(data_in[1]),
    .A2(select),
    .B1(state[1]),
    .B2(state_n[3]),
    .Y(mix[1])
  );
  OAI21xp5_ASAP7_75t_L _105_ (
    .A1(data_in[2]),
    .A2(select),
    .B(state_n[2]),
    .Y(mix[2])
  );
  ICGx1_ASAP7_75t_L \u_head.u_gate.u_cell  (
    .CLK(core_clk),
    .ENA(select),
    .SE(1'b0),
    .GCLK(gated_clk)
  );
  NAND2xp5_ASAP7_75t_L _106_ (
    .A(state[0]),
    .B(state[1]),
    .Y(spare)
  );
  fakeregfile_128x64 \u_state.u_ram.u_macro  (
    .clk(core_clk),
    .rd_out(),
    .addr_in({ data_in, data_in[1:0] }),
    .we_in(1'b0)
  );
  BUFx2_ASAP7_75t_L input1 (
    .A(select),
    .Y(net1)
  );
  BUFx2_ASAP7_75t_L output2 (
    .A(spare),
    .Y(data_out[0])
  );
  BUFx2_ASAP7_75t_L rebuffer3 (
    .A(state[0]),
    .Y(net3)
  );
  BUFx2_ASAP7_75t_L hold4 (
    .A(data_in[3]),
    .Y(net4)
  );
  BUFx4_ASAP7_75t_L clkbuf_0_core_clk (
    .A(core_clk),
    .Y(clknet_0_core_clk)
  );
  TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_5 ();
  TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_6 ();
  FILLER_ASAP7_75t_L FILLER_0_7 ();
  FILLERxp5_ASAP7_75t_L FILLER_0_8 ();
  assign data_out[1] = state[1];
endmodule
