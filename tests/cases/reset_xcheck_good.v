module ports (core_clk,
    core_rst_n,
    enq0_ready,
    enq0_valid,
    evt0_valid,
    reg_clk,
    reg_rst_n);
 input core_clk;
 input core_rst_n;
 output enq0_ready;
 input enq0_valid;
 output evt0_valid;
 input reg_clk;
 input reg_rst_n;

 wire ready_n;
 wire event_n;
 wire event_q;
 wire event_d;

 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(core_clk),
    .D(core_rst_n),
    .QN(ready_n));
 INVx1_ASAP7_75t_L ready_out (.A(ready_n),
    .Y(enq0_ready));

 AND2x2_ASAP7_75t_L event_hold (.A(core_rst_n),
    .B(event_q),
    .Y(event_d));
 DFFHQNx1_ASAP7_75t_L event_reg (.CLK(core_clk),
    .D(event_d),
    .QN(event_n));
 INVx1_ASAP7_75t_L event_out (.A(event_n),
    .Y(event_q));
 BUFx2_ASAP7_75t_L event_port (.A(event_q),
    .Y(evt0_valid));
endmodule
