`timescale 1ns / 1ps

module reset_length_probe (
  input logic core_clk,
  input logic core_rst_n,
  input logic apb_clk,
  input logic apb_rst_n
);

  localparam int APB_RESET_MIN = 4;

  realtime       core_first_rise;
  realtime       apb_first_rise;
  longint        core_rises;
  longint        apb_rises;
  real           core_period_ns;
  real           apb_period_ns;
  int            core_low;
  int            apb_low;
  int            core_resets;                 // ended core resets, the power-on reset first
  int            apb_resets;
  int            core_shortest;               // shortest after the power-on reset
  int            apb_shortest;
  int            errors;

  initial begin
    core_first_rise = 0;
    apb_first_rise = 0;
    core_rises = 0;
    apb_rises = 0;
    core_period_ns = 0;
    apb_period_ns = 0;
    core_low = 0;
    apb_low = 0;
    core_resets = 0;
    apb_resets = 0;
    core_shortest = -1;
    apb_shortest = -1;
    errors = 0;
  end

  // The specification's rule, with 1% of a cycle in hand because 1.111 ns is 1/900 MHz cut to 1 ps
  function automatic int core_minimum();
    return int'($ceil(4.0 * apb_period_ns / core_period_ns - 0.01)) + 4;
  endfunction

  // CORE RESET
  // Each pulse is counted in the rising edges of core_clk that sample it low. The periods are means from the first
  // edge on, because a delay of the bench's clocks is rounded to the time precision.
  always @(posedge core_clk) begin
    if (core_rises == 0)
      core_first_rise = $realtime;
    else
      core_period_ns = ($realtime - core_first_rise) / 1ns / core_rises;
    core_rises++;
    if (core_rst_n === 1'b0)
      core_low++;
    else if (core_low > 0) begin
      if (apb_period_ns == 0) begin
        errors++;
        $display("ERROR core reset ended at %0t before apb_clk was seen", $realtime);
      end
      else if (core_low < core_minimum()) begin
        errors++;
        $display("ERROR core reset of %0d cycles ending at %0t, below the minimum of %0d at %0.3f ns and %0.3f ns",
                 core_low, $realtime, core_minimum(), core_period_ns, apb_period_ns);
      end
      if (core_resets > 0 && (core_shortest < 0 || core_low < core_shortest))
        core_shortest = core_low;
      core_resets++;
      core_low = 0;
    end
  end

  // APB RESET
  always @(posedge apb_clk) begin
    if (apb_rises == 0)
      apb_first_rise = $realtime;
    else
      apb_period_ns = ($realtime - apb_first_rise) / 1ns / apb_rises;
    apb_rises++;
    if (apb_rst_n === 1'b0)
      apb_low++;
    else if (apb_low > 0) begin
      if (apb_low < APB_RESET_MIN) begin
        errors++;
        $display("ERROR APB reset of %0d cycles ending at %0t, below the minimum of %0d", apb_low, $realtime,
                 APB_RESET_MIN);
      end
      if (apb_resets > 0 && (apb_shortest < 0 || apb_low < apb_shortest))
        apb_shortest = apb_low;
      apb_resets++;
      apb_low = 0;
    end
  end

  // VERDICT
  // A run that drives resets after power-on must drive one of each kind at exactly the minimum.
  final begin
    if (core_resets == 0) begin
      errors++;
      $display("ERROR no core reset ended");
    end
    else if (core_shortest > core_minimum()) begin
      errors++;
      $display("ERROR no core reset at the minimum of %0d cycles, the shortest after power-on has %0d", core_minimum(),
               core_shortest);
    end
    if (apb_shortest > APB_RESET_MIN) begin
      errors++;
      $display("ERROR no APB reset at the minimum of %0d cycles, the shortest after power-on has %0d", APB_RESET_MIN,
               apb_shortest);
    end
    $display("reset lengths at %0.3f ns and %0.3f ns: %0d core resets after power-on, shortest %0d, minimum %0d; %0d APB resets after power-on, shortest %0d, minimum %0d",
             core_period_ns, apb_period_ns, core_resets - 1, core_shortest, core_resets > 0 ? core_minimum() : -1,
             apb_resets - 1, apb_shortest, APB_RESET_MIN);
    if (errors == 0)
      $display("RESET LENGTH PASS");
    else
      $display("RESET LENGTH FAIL");
  end

endmodule

bind dpc_tb reset_length_probe u_reset_length (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .apb_clk    (apb_clk),
  .apb_rst_n  (apb_rst_n)
);
