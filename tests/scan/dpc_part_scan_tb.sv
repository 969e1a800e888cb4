`timescale 1ns / 1ps

// Scan shift of the partition netlist: every chain flushed with scan_en high and the functional inputs idle.
module dpc_part_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  scan_flush #(.CHAINS(4)) flush (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  dpc_part dut (
    .core_clk   (clk),
    .rst_n      (1'b0),
    .cfg_port_en(8'd0),
    .cfg_wmark  (32'd0),
    .fill_valid (1'b0),
    .fill_port  (3'd0),
    .fill_tag   (30'd0),
    .fill_data  (128'd0),
    .fill_epoch (1'b0),
    .fill_credit(),
    .inv_valid  (1'b0),
    .inv_flow   (11'd0),
    .inv_queue  (6'd0),
    .inv_prio   (3'd0),
    .inv_epoch  (1'b0),
    .rb_valid   (),
    .rb_data    (),
    .rb_done    (),
    .rb_accept  (1'b0),
    .idle       (),
    .poll_valid (1'b0),
    .poll_port  (3'd0),
    .poll_lane  (1'b0),
    .rb_req     (),
    .rsp_valid  (),
    .rsp_lane   (),
    .rsp_empty  (),
    .rsp_port   (),
    .rsp_data   (),
    .bist_mode  (1'b0),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
