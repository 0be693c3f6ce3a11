module word(clk, load, d, q);
  input clk;
  input load;
  input [7:0] d;
  output [7:0] q;
  wire gated;
  wire hold;
  wire [7:0] next;
  wire [7:0] q_n;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(load), .SE(1'b0), .GCLK(gated));
  INVx1_ASAP7_75t_L u_hold (.A(load), .Y(hold));
  AO22x1_ASAP7_75t_L u_next_0 (.A1(load), .A2(d[0]), .B1(hold), .B2(q[0]), .Y(next[0]));
  DFFHQNx1_ASAP7_75t_L u_state_0 (.CLK(gated), .D(next[0]), .QN(q_n[0]));
  INVx1_ASAP7_75t_L u_out_0 (.A(q_n[0]), .Y(q[0]));
  AO22x1_ASAP7_75t_L u_next_1 (.A1(load), .A2(d[1]), .B1(hold), .B2(q[1]), .Y(next[1]));
  DFFHQNx1_ASAP7_75t_L u_state_1 (.CLK(gated), .D(next[1]), .QN(q_n[1]));
  INVx1_ASAP7_75t_L u_out_1 (.A(q_n[1]), .Y(q[1]));
  AO22x1_ASAP7_75t_L u_next_2 (.A1(load), .A2(d[2]), .B1(hold), .B2(q[2]), .Y(next[2]));
  DFFHQNx1_ASAP7_75t_L u_state_2 (.CLK(gated), .D(next[2]), .QN(q_n[2]));
  INVx1_ASAP7_75t_L u_out_2 (.A(q_n[2]), .Y(q[2]));
  AO22x1_ASAP7_75t_L u_next_3 (.A1(load), .A2(d[3]), .B1(hold), .B2(q[3]), .Y(next[3]));
  DFFHQNx1_ASAP7_75t_L u_state_3 (.CLK(gated), .D(next[3]), .QN(q_n[3]));
  INVx1_ASAP7_75t_L u_out_3 (.A(q_n[3]), .Y(q[3]));
  AO22x1_ASAP7_75t_L u_next_4 (.A1(load), .A2(d[4]), .B1(hold), .B2(q[4]), .Y(next[4]));
  DFFHQNx1_ASAP7_75t_L u_state_4 (.CLK(gated), .D(next[4]), .QN(q_n[4]));
  INVx1_ASAP7_75t_L u_out_4 (.A(q_n[4]), .Y(q[4]));
  AO22x1_ASAP7_75t_L u_next_5 (.A1(load), .A2(d[5]), .B1(hold), .B2(q[5]), .Y(next[5]));
  DFFHQNx1_ASAP7_75t_L u_state_5 (.CLK(gated), .D(next[5]), .QN(q_n[5]));
  INVx1_ASAP7_75t_L u_out_5 (.A(q_n[5]), .Y(q[5]));
  AO22x1_ASAP7_75t_L u_next_6 (.A1(load), .A2(d[6]), .B1(hold), .B2(q[6]), .Y(next[6]));
  DFFHQNx1_ASAP7_75t_L u_state_6 (.CLK(gated), .D(next[6]), .QN(q_n[6]));
  INVx1_ASAP7_75t_L u_out_6 (.A(q_n[6]), .Y(q[6]));
  AO22x1_ASAP7_75t_L u_next_7 (.A1(load), .A2(d[7]), .B1(hold), .B2(q[7]), .Y(next[7]));
  DFFHQNx1_ASAP7_75t_L u_state_7 (.CLK(gated), .D(next[7]), .QN(q_n[7]));
  INVx1_ASAP7_75t_L u_out_7 (.A(q_n[7]), .Y(q[7]));
endmodule

module row(clk, load, d, q);
  input clk;
  input load;
  input [7:0] d;
  output [63:0] q;

  word u_word_0 (.clk(clk), .load(load), .d(d), .q(q[7:0]));
  word u_word_1 (.clk(clk), .load(load), .d(d), .q(q[15:8]));
  word u_word_2 (.clk(clk), .load(load), .d(d), .q(q[23:16]));
  word u_word_3 (.clk(clk), .load(load), .d(d), .q(q[31:24]));
  word u_word_4 (.clk(clk), .load(load), .d(d), .q(q[39:32]));
  word u_word_5 (.clk(clk), .load(load), .d(d), .q(q[47:40]));
  word u_word_6 (.clk(clk), .load(load), .d(d), .q(q[55:48]));
  word u_word_7 (.clk(clk), .load(load), .d(d), .q(q[63:56]));
endmodule

module qm(core_clk, load, data_in, data_out);
  input core_clk;
  input load;
  input [7:0] data_in;
  output [63:0] data_out;

  row u_row_0 (.clk(core_clk), .load(load), .d(data_in), .q(data_out[63:0]));
endmodule
