module thrasher_dpc (core_clk,
    scan_en,
    fill_data,
    rsp_data);
 input core_clk;
 input scan_en;
 input [1:0] fill_data;
 output [1:0] rsp_data;

 wire gclk;
 wire gclk_leaf;
 wire enable;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire word_qn;
 wire flag_qn;
 wire pin_qn;
 wire out_qn;
 wire [1:0] rb_data;
 wire [1:0] part_fill;
 wire spare_g0_low;

 dpc_part u_part0 (.core_clk(core_clk),
    .fill_data({part_fill[1],
    part_fill[0]}),
    .rb_data(rb_data));
 ICGx8DC_ASAP7_75t_SL \u_rb_merge.u_gate.u_icg  (.CLK(core_clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_L clkbuf_leaf_0 (.A(gclk),
    .Y(gclk_leaf));
 SDFHx1_ASAP7_75t_L \u_rb_merge.word[0]$_DFF_P_  (.CLK(gclk_leaf),
    .D(net2),
    .SE(scan_en),
    .SI(net9),
    .QN(word_qn));
 SDFHx1_ASAP7_75t_L \u_rb_merge.flag$_DFF_P_  (.CLK(core_clk),
    .D(net4),
    .SE(scan_en),
    .SI(net10),
    .QN(flag_qn));
 SDFHx1_ASAP7_75t_L \u_fill_dist.pin[0]$_DFF_P_  (.CLK(core_clk),
    .D(net6),
    .SE(scan_en),
    .SI(flag_qn),
    .QN(pin_qn));
 SDFHx1_ASAP7_75t_L \u_rsp_merge.out[0]$_DFF_P_  (.CLK(core_clk),
    .D(rb_data[1]),
    .SE(scan_en),
    .SI(pin_qn),
    .QN(out_qn));
 HB1xp67_ASAP7_75t_L hold1 (.A(rb_data[0]),
    .Y(net1));
 HB2xp67_ASAP7_75t_L hold2 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_L input1 (.A(fill_data[0]),
    .Y(net5));
 HB1xp67_ASAP7_75t_L hold3 (.A(net5),
    .Y(net6));
 INVx1_ASAP7_75t_L _101_ (.A(out_qn),
    .Y(net7));
 HB1xp67_ASAP7_75t_L hold4 (.A(net7),
    .Y(rsp_data[0]));
 AND2x2_ASAP7_75t_L _102_ (.A(rb_data[1]),
    .B(word_qn),
    .Y(net3));
 HB1xp67_ASAP7_75t_L hold5 (.A(net3),
    .Y(net4));
 HB1xp67_ASAP7_75t_L hold6 (.A(word_qn),
    .Y(net10));
 HB2xp67_ASAP7_75t_L hold7 (.A(pin_qn),
    .Y(part_fill[0]));
 BUFx2_ASAP7_75t_L output1 (.A(out_qn),
    .Y(rsp_data[1]));
 BUFx2_ASAP7_75t_L input2 (.A(fill_data[1]),
    .Y(part_fill[1]));
 INVx1_ASAP7_75t_L _103_ (.A(flag_qn),
    .Y(enable));
 INVx1_ASAP7_75t_L _104_ (.A(out_qn),
    .Y(net9));
 TIELOx1_ASAP7_75t_L spare_g0_tie (.L(spare_g0_low));
 SDFHx1_ASAP7_75t_L spare_g0_flop (.CLK(spare_g0_low),
    .D(spare_g0_low),
    .SE(spare_g0_low),
    .SI(spare_g0_low));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
