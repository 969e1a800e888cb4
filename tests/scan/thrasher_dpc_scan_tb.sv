`timescale 1ns / 1ps

// Scan shift of the top netlist with its partitions: all 34 chains flushed together. Both clocks carry the shift clock.
module thrasher_dpc_scan_tb;

  logic        clk;
  logic [33:0] scan_in;
  wire  [33:0] scan_out;

  scan_flush #(.CHAINS(34)) flush (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  thrasher_dpc dut (
    .core_clk   (clk),
    .core_rst_n (1'b0),
    .apb_clk    (clk),
    .apb_rst_n  (1'b0),
    .fill0_valid(1'b0),
    .fill0_ready(),
    .fill0_port (6'd0),
    .fill0_tag  (30'd0),
    .fill0_data (128'd0),
    .fill1_valid(1'b0),
    .fill1_ready(),
    .fill1_port (6'd0),
    .fill1_tag  (30'd0),
    .fill1_data (128'd0),
    .fill_credit(),
    .inv_valid  (1'b0),
    .inv_ready  (),
    .inv_flow   (11'd0),
    .inv_queue  (6'd0),
    .inv_prio   (3'd0),
    .rb_valid   (),
    .rb_data    (),
    .rb_credit  (1'b0),
    .poll0_valid(1'b0),
    .poll0_ready(),
    .poll0_port (6'd0),
    .poll1_valid(1'b0),
    .poll1_ready(),
    .poll1_port (6'd0),
    .rsp0_valid (),
    .rsp0_empty (),
    .rsp0_data  (),
    .rsp1_valid (),
    .rsp1_empty (),
    .rsp1_data  (),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
