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
