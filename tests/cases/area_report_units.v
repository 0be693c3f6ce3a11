module qm_head_cache(clk, data_in, data_out);
  input clk;
  input [1:0] data_in;
  output data_out;
  wire [1:0] state_n;
  wire state;

  DFFHQNx1_ASAP7_75t_L \state_reg[0]$_DFF_P_  (
    .CLK(clk),
    .D(data_in[0]),
    .QN(state_n[0])
  );
  DFFHQNx1_ASAP7_75t_L \state_reg[1]$_DFF_P_  (
    .CLK(clk),
    .D(data_in[1]),
    .QN(state_n[1])
  );
  INVx1_ASAP7_75t_L _01_ (
    .A(state_n[0]),
    .Y(state)
  );
  AO22x1_ASAP7_75t_L _02_ (
    .A1(state),
    .A2(data_in[0]),
    .B1(state_n[1]),
    .B2(data_in[1]),
    .Y(data_out)
  );
endmodule

module qm_bank__0f3a9c21(clk, address, ready);
  input clk;
  input [5:0] address;
  output ready;

  NAND2xp5_ASAP7_75t_L _01_ (
    .A(address[0]),
    .B(address[1]),
    .Y(ready)
  );
  fakeregfile_128x64 \u_ram.u_macro  (
    .clk(clk),
    .addr_in(address)
  );
endmodule

module qm(core_clk, data_in, data_out);
  input core_clk;
  input [5:0] data_in;
  output [1:0] data_out;
  wire ready;

  qm_head_cache u_head_cache (
    .clk(core_clk),
    .data_in(data_in[1:0]),
    .data_out(data_out[0])
  );
  qm_bank__0f3a9c21 \u_bank[0].u_bank  (
    .clk(core_clk),
    .address(data_in),
    .ready(ready)
  );
  BUFx2_ASAP7_75t_L _01_ (
    .A(ready),
    .Y(data_out[1])
  );
endmodule
