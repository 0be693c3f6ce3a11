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

  DFFHQNx1_ASAP7_75t_L \u_head.state_reg[0]$_DFF_P_  (
    .CLK(gated_clk),
    .D(mix[0]),
    .QN(state_n[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_head.state_reg[1]$_DFF_P_  (
    .CLK(gated_clk),
    .D(mix[1]),
    .QN(state_n[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_head.state_reg[2]$_DFF_P_  (
    .CLK(core_clk),
    .D(mix[2]),
    .QN(state_n[2])
  );
  DFFHQNx1_ASAP7_75t_L \u_head.state_reg[3]$_DFF_P_  (
    .CLK(core_clk),
    .D(data_in[3]),
    .QN(state_n[3])
  );
  INVx1_ASAP7_75t_L _101_ (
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
  BUFx2_ASAP7_75t_L _107_ (
    .A(spare),
    .Y(data_out[0])
  );
  fakeregfile_128x64 \u_state.u_ram.u_macro  (
    .clk(core_clk),
    .rd_out(),
    .addr_in({ data_in, data_in[1:0] }),
    .we_in(1'b0)
  );
  assign data_out[1] = state[1];
endmodule
