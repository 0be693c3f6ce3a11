module chains (core_clk,
    core_rst_n,
    data,
    reg_clk,
    reg_rst_n,
    result,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input data;
 input reg_clk;
 input reg_rst_n;
 output result;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire gated_clk;
 wire enable_low;
 wire f0_a_qn;
 wire f0_b_qn;
 wire f0_c_qn;
 wire g1_a_qn;
 wire g1_b_qn;
 wire h2_a_qn;
 wire lockup_q;
 wire r2_a_qn;
 wire r2_b_qn;
 wire spare_c00_low_0;

 INVx1_ASAP7_75t_L in0_a (.A(scan_in[0]),
    .Y(net1));
 INVx2_ASAP7_75t_SL in0_b (.A(net1),
    .Y(net2));
 SDFHx1_ASAP7_75t_L f0_a (.CLK(core_clk),
    .D(data),
    .QN(f0_a_qn),
    .SE(scan_en),
    .SI(net2));
 SDFHx1_ASAP7_75t_L \u_core.state[0]$_DFF_P_  (.CLK(core_clk),
    .D(f0_a_qn),
    .QN(f0_b_qn),
    .SE(scan_en),
    .SI(f0_a_qn));
 SDFHx4_ASAP7_75t_L f0_c (.CLK(core_clk),
    .D(f0_b_qn),
    .QN(f0_c_qn),
    .SE(scan_en),
    .SI(f0_b_qn));
 BUFx2_ASAP7_75t_L out0 (.A(f0_c_qn),
    .Y(scan_out[0]));

 TIELOx1_ASAP7_75t_L tie_enable (.L(enable_low));
 ICGx1_ASAP7_75t_L gate1 (.CLK(core_clk),
    .ENA(enable_low),
    .GCLK(gated_clk),
    .SE(scan_en));
 INVx1_ASAP7_75t_L in1 (.A(scan_in[1]),
    .Y(net3));
 SDFHx1_ASAP7_75t_L g1_a (.CLK(gated_clk),
    .D(data),
    .QN(g1_a_qn),
    .SE(scan_en),
    .SI(net3));
 SDFHx1_ASAP7_75t_L g1_b (.CLK(gated_clk),
    .D(g1_a_qn),
    .QN(g1_b_qn),
    .SE(scan_en),
    .SI(g1_a_qn));
 BUFx2_ASAP7_75t_L out1 (.A(g1_b_qn),
    .Y(scan_out[1]));

 BUFx2_ASAP7_75t_L in2 (.A(scan_in[2]),
    .Y(net4));
 SDFHx2_ASAP7_75t_L h2_a (.CLK(core_clk),
    .D(data),
    .QN(h2_a_qn),
    .SE(scan_en),
    .SI(net4));
 DLLx1_ASAP7_75t_L scan_lockup (.CLK(core_clk),
    .D(h2_a_qn),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_L r2_a (.CLK(reg_clk),
    .D(data),
    .QN(r2_a_qn),
    .SE(scan_en),
    .SI(lockup_q));
 BUFx2_ASAP7_75t_L hold2 (.A(r2_a_qn),
    .Y(net5));
 SDFHx1_ASAP7_75t_L r2_b (.CLK(reg_clk),
    .D(r2_a_qn),
    .QN(r2_b_qn),
    .SE(scan_en),
    .SI(net5));
 INVx1_ASAP7_75t_L out2 (.A(r2_b_qn),
    .Y(scan_out[2]));

 NAND2xp5_ASAP7_75t_L functional (.A(f0_c_qn),
    .B(r2_b_qn),
    .Y(net6));
 TAPCELL_ASAP7_75t_L tap1 ();
 BUFx2_ASAP7_75t_L out_result (.A(net6),
    .Y(result));
 TIELOx1_ASAP7_75t_L spare_c00_tie_0 (.L(spare_c00_low_0));
 SDFHx1_ASAP7_75t_L spare_c00_sdfhx1_0 (.CLK(core_clk),
    .D(spare_c00_low_0),
    .SE(spare_c00_low_0),
    .SI(spare_c00_low_0));
endmodule
