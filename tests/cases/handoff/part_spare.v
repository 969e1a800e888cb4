module tiny_part (clk,
    d_in,
    scan_en,
    q_out,
    scan_in,
    scan_out);
 input clk;
 input d_in;
 input scan_en;
 output [1:0] q_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_b;
 wire gclk;
 wire se_b;
 wire n_f0;
 wire n_b0;
 wire n_f1;
 wire n_g0;
 wire n_i0;
 wire n_i1;
 wire n_g1;
 wire n_g2;
 wire [1:0] ram_q;
 wire spare_g0_low;

 BUFx2_ASAP7_75t_L clk_buf (.A(clk),
    .Y(clk_b));
 BUFx2_ASAP7_75t_L se_buf (.A(scan_en),
    .Y(se_b));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk_b),
    .ENA(d_in),
    .SE(se_b),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L \u_a.f0$_DFF_P_  (.CLK(clk_b),
    .D(d_in),
    .SE(se_b),
    .SI(scan_in[0]),
    .QN(n_f0));
 BUFx2_ASAP7_75t_L b0 (.A(n_f0),
    .Y(n_b0));
 SDFHx1_ASAP7_75t_L \u_a.f1$_DFF_P_  (.CLK(clk_b),
    .D(ram_q[1]),
    .SE(se_b),
    .SI(n_b0),
    .QN(n_f1));
 BUFx2_ASAP7_75t_L so0 (.A(n_f1),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L o1 (.A(n_f1),
    .Y(q_out[1]));
 SDFHx1_ASAP7_75t_L \u_b.g0$_DFF_P_  (.CLK(gclk),
    .D(ram_q[0]),
    .SE(se_b),
    .SI(scan_in[1]),
    .QN(n_g0));
 INVx1_ASAP7_75t_L i0 (.A(n_g0),
    .Y(n_i0));
 INVx1_ASAP7_75t_L i1 (.A(n_i0),
    .Y(n_i1));
 SDFHx1_ASAP7_75t_L \u_b.g1$_DFF_P_  (.CLK(gclk),
    .D(1'b0),
    .SE(se_b),
    .SI(n_i1),
    .QN(n_g1));
 SDFHx1_ASAP7_75t_L \u_b.g2$_DFF_P_  (.CLK(gclk),
    .D(n_g1),
    .SE(se_b),
    .SI(n_g1),
    .QN(n_g2));
 BUFx2_ASAP7_75t_L so1 (.A(n_g2),
    .Y(scan_out[1]));
 NAND2xp5_ASAP7_75t_L u_nand (.A(n_f0),
    .B(n_g1),
    .Y(q_out[0]));
 ram2x2 u_ram (.clk(clk_b),
    .d({n_f1,
    n_g2}),
    .q(ram_q));
 TIELOx1_ASAP7_75t_L spare_g0_tie (.L(spare_g0_low));
 SDFHx1_ASAP7_75t_L spare_g0_flop (.CLK(spare_g0_low),
    .D(spare_g0_low),
    .SE(spare_g0_low),
    .SI(spare_g0_low));
 INVx1_ASAP7_75t_L spare_g0_inva (.A(spare_g0_low));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
endmodule
