`timescale 1ns / 1ps

// Four-state run of the top netlist with its partitions from an unknown state: both resets at their minimum length with
// idle inputs, after which no control output may be unknown.
module thrasher_dpc_reset_tb;

  localparam real APB_PERIOD_NS = 10.0;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 200;
  localparam int APB_CHECK_CYCLES = 20;

  logic          core_clk;
  logic          apb_clk;
  logic          core_rst_n;
  logic          apb_rst_n;
  wire           fill0_ready;
  wire           fill1_ready;
  wire  [63:0]   fill_credit;
  wire           inv_ready;
  wire           rb_valid;
  wire  [157:0]  rb_data;
  wire           poll0_ready;
  wire           poll1_ready;
  wire           rsp0_valid;
  wire           rsp0_empty;
  wire  [133:0]  rsp0_data;
  wire           rsp1_valid;
  wire           rsp1_empty;
  wire  [133:0]  rsp1_data;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [33:0]   scan_out;

  int unsigned   unknown_cycles [string];
  bit            core_checking;
  bit            apb_checking;
  int unsigned   core_cycle;
  int unsigned   apb_cycle;

  thrasher_dpc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .fill0_valid(1'b0),
    .fill0_ready(fill0_ready),
    .fill0_port (6'd0),
    .fill0_tag  (30'd0),
    .fill0_data (128'd0),
    .fill1_valid(1'b0),
    .fill1_ready(fill1_ready),
    .fill1_port (6'd0),
    .fill1_tag  (30'd0),
    .fill1_data (128'd0),
    .fill_credit(fill_credit),
    .inv_valid  (1'b0),
    .inv_ready  (inv_ready),
    .inv_flow   (11'd0),
    .inv_queue  (6'd0),
    .inv_prio   (3'd0),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data),
    .rb_credit  (1'b0),
    .poll0_valid(1'b0),
    .poll0_ready(poll0_ready),
    .poll0_port (6'd0),
    .poll1_valid(1'b0),
    .poll1_ready(poll1_ready),
    .poll1_port (6'd0),
    .rsp0_valid (rsp0_valid),
    .rsp0_empty (rsp0_empty),
    .rsp0_data  (rsp0_data),
    .rsp1_valid (rsp1_valid),
    .rsp1_empty (rsp1_empty),
    .rsp1_data  (rsp1_data),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    (34'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS AND RESETS
  // Both resets start together at time 0 and each ends after its minimum number of rising edges. The grade's period
  // comes from +period_ns, and the core reset minimum is 4 apb_clk periods in whole core_clk cycles, plus 4. The
  // period 1.111 ns is 1/900 MHz cut to 1 ps, so the count keeps 1% of a cycle in hand.
  function automatic real core_period_ns();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    return period;
  endfunction

  function automatic int core_reset_cycles();
    return int'($ceil(4.0 * APB_PERIOD_NS / core_period_ns() - 0.01)) + 4;
  endfunction

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period_ns() / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    forever begin
      #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
    end
  end

  initial begin
    core_rst_n = 1'b0;
    repeat (core_reset_cycles()) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_checking = 1'b1;
  end

  // OUTPUTS
  // Checked at the falling edges of their own clock from the end of their reset on. rsp*_data is 0 while its valid is
  // low, and apb_prdata is 0 after a reset, so both are checked too.
  task automatic check(string name, logic [255:0] value, int unsigned cycle);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $display("%s has %0d unknown bits in cycle %0d after its reset", name, $countbits(value, 'x, 'z), cycle);
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking && core_cycle <= CORE_CHECK_CYCLES) begin
      check("fill0_ready", fill0_ready, core_cycle);
      check("fill1_ready", fill1_ready, core_cycle);
      check("inv_ready", inv_ready, core_cycle);
      check("poll0_ready", poll0_ready, core_cycle);
      check("poll1_ready", poll1_ready, core_cycle);
      check("fill_credit", fill_credit, core_cycle);
      check("rb_valid", rb_valid, core_cycle);
      check("rsp0_valid", rsp0_valid, core_cycle);
      check("rsp0_empty", rsp0_empty, core_cycle);
      check("rsp0_data", rsp0_data, core_cycle);
      check("rsp1_valid", rsp1_valid, core_cycle);
      check("rsp1_empty", rsp1_empty, core_cycle);
      check("rsp1_data", rsp1_data, core_cycle);
      core_cycle++;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking && apb_cycle <= APB_CHECK_CYCLES) begin
      check("apb_pready", apb_pready, apb_cycle);
      check("apb_pslverr", apb_pslverr, apb_cycle);
      check("apb_prdata", apb_prdata, apb_cycle);
      apb_cycle++;
    end
  end

  // RUN
  initial begin
    core_checking = 1'b0;
    apb_checking = 1'b0;
    core_cycle = 0;
    apb_cycle = 0;
    $display("core_clk %0.3f ns, apb_clk %0.3f ns: core reset of %0d cycles, APB reset of %0d", core_period_ns(),
             APB_PERIOD_NS, core_reset_cycles(), APB_RESET_CYCLES);
    wait (core_checking && apb_checking);
    wait (core_cycle > CORE_CHECK_CYCLES && apb_cycle > APB_CHECK_CYCLES);

    // rb_data is undefined before the first rollback word, and scan_out shows the last register of each chain.
    $display("rb_data %0d, scan_out %0d unknown bits (not checked)", $countbits(rb_data, 'x, 'z),
             $countbits(scan_out, 'x, 'z));
    if (unknown_cycles.size() != 0) begin
      foreach (unknown_cycles[name]) begin
        $display("%s: unknown in %0d checked cycles", name, unknown_cycles[name]);
      end
      $fatal(1, "RESET FAIL: %0d outputs unknown after the minimum resets", unknown_cycles.size());
    end
    $display("RESET PASS: every checked output known for %0d core_clk and %0d apb_clk cycles after the minimum resets",
             CORE_CHECK_CYCLES + 1, APB_CHECK_CYCLES + 1);
    $finish;
  end

endmodule
