module tiny_top (clk,
    d_in,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d_in;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_t;
 wire se_t;
 wire n_si0;
 wire n_si1;
 wire n_so0;
 wire n_so1;
 wire n_t0;
 wire n_t1;
 wire [1:0] q;

 BUFx2_ASAP7_75t_L clk_buf (.A(clk),
    .Y(clk_t));
 BUFx2_ASAP7_75t_L se_buf (.A(scan_en),
    .Y(se_t));
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(n_si0));
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[1]),
    .Y(n_si1));
 tiny_part u_part0 (.clk(clk_t),
    .d_in(d_in),
    .scan_en(se_t),
    .q_out(q),
    .scan_in({n_si1,
    n_si0}),
    .scan_out({n_so1,
    n_so0}));
 BUFx2_ASAP7_75t_L output0 (.A(n_so0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L output1 (.A(n_so1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_c.t0$_DFF_P_  (.CLK(clk_t),
    .D(q[0]),
    .SE(se_t),
    .SI(scan_in[2]),
    .QN(n_t0));
 SDFHx1_ASAP7_75t_L \u_c.t1$_DFF_P_  (.CLK(clk_t),
    .D(d_in),
    .SE(se_t),
    .SI(n_t0),
    .QN(n_t1));
 INVx1_ASAP7_75t_L output2 (.A(n_t1),
    .Y(scan_out[2]));
endmodule
