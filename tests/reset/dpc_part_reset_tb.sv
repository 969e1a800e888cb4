`timescale 1ns / 1ps

// Four-state run of the partition netlist from an unknown state: the minimum reset with idle inputs, after which no
// control output may be unknown.
module dpc_part_reset_tb;

  localparam real APB_PERIOD_NS = 10.0;      // sets the core reset minimum, though the partition has no apb_clk
  localparam int CHECK_CYCLES = 100;

  logic          core_clk;
  logic          rst_n;
  wire  [7:0]    fill_credit;
  wire           rb_valid;
  wire  [157:0]  rb_data;
  wire           rb_done;
  wire           idle;
  wire           rb_req;
  wire           rsp_valid;
  wire           rsp_lane;
  wire           rsp_empty;
  wire  [2:0]    rsp_port;
  wire  [127:0]  rsp_data;
  wire           bist_done;
  wire           bist_fail;
  wire  [3:0]    scan_out;

  int unsigned   unknown_cycles [string];
  int unsigned   first_unknown [string];
  int unsigned   cycle;
  bit            checking;

  dpc_part dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .cfg_port_en(8'd0),
    .cfg_wmark  ({8{4'd8}}),
    .fill_valid (1'b0),
    .fill_port  (3'd0),
    .fill_tag   (30'd0),
    .fill_data  (128'd0),
    .fill_epoch (1'b0),
    .fill_credit(fill_credit),
    .inv_valid  (1'b0),
    .inv_flow   (11'd0),
    .inv_queue  (6'd0),
    .inv_prio   (3'd0),
    .inv_epoch  (1'b0),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data),
    .rb_done    (rb_done),
    .rb_accept  (1'b0),
    .idle       (idle),
    .poll_valid (1'b0),
    .poll_port  (3'd0),
    .poll_lane  (1'b0),
    .rb_req     (rb_req),
    .rsp_valid  (rsp_valid),
    .rsp_lane   (rsp_lane),
    .rsp_empty  (rsp_empty),
    .rsp_port   (rsp_port),
    .rsp_data   (rsp_data),
    .bist_mode  (1'b0),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // CLOCK AND RESET
  // The grade's period comes from +period_ns, and the reset is the specification's minimum at that period: 4 apb_clk
  // periods in whole core_clk cycles, plus 4. The period 1.111 ns is 1/900 MHz cut to 1 ps, so the count keeps 1% of
  // a cycle in hand.
  function automatic real core_period_ns();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    return period;
  endfunction

  function automatic int reset_cycles();
    return int'($ceil(4.0 * APB_PERIOD_NS / core_period_ns() - 0.01)) + 4;
  endfunction

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period_ns() / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    rst_n = 1'b0;
    repeat (reset_cycles()) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  // Checked at every falling edge from the end of the minimum reset on.
  // A narrower output is extended with zeros, which are known.
  task automatic check(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = cycle;
        $display("%s has %0d unknown bits in cycle %0d after the reset", name, $countbits(value, 'x, 'z), cycle);
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check("fill_credit", fill_credit);
      check("rb_valid", rb_valid);
      check("rb_done", rb_done);
      check("idle", idle);
      check("rb_req", rb_req);
      check("rsp_valid", rsp_valid);
      check("rsp_lane", rsp_lane);
      check("rsp_empty", rsp_empty);
      check("rsp_port", rsp_port);
      check("bist_done", bist_done);
      check("bist_fail", bist_fail);
      cycle++;
    end
  end

  // RUN
  initial begin
    checking = 1'b0;
    cycle = 0;
    $display("core_clk %0.3f ns: reset of %0d cycles", core_period_ns(), reset_cycles());
    repeat (reset_cycles()) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    // Data outputs are reported, not checked: rb_data is undefined before the first rollback word, and rsp_data
    // counts only with rsp_valid. scan_out shows the last register of each chain.
    $display("after %0d cycles: rb_data %0d, rsp_data %0d, scan_out %0d unknown bits (not checked)", CHECK_CYCLES,
             $countbits(rb_data, 'x, 'z), $countbits(rsp_data, 'x, 'z), $countbits(scan_out, 'x, 'z));
    if (unknown_cycles.size() != 0) begin
      foreach (unknown_cycles[name]) begin
        $display("%s: unknown in %0d of %0d cycles, first in cycle %0d", name, unknown_cycles[name], cycle + 1,
                 first_unknown[name]);
      end
      $fatal(1, "RESET FAIL: %0d control outputs unknown after a reset of %0d cycles", unknown_cycles.size(),
             reset_cycles());
    end
    $display("RESET PASS: every control output known in the %0d cycles after a reset of %0d cycles", cycle,
             reset_cycles());
    $finish;
  end

endmodule
