// Core reset pipeline from the pin to the partitions and the top's own logic.
module dpc_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic part_rst_n,   // second stage, registered again inside each partition
  output logic top_rst_n     // third stage, aligned with the partitions' internal reset
);

  logic pin_rst_n;
  logic strip_rst_n;
  logic local_rst_n;

  // PIPELINE
  always_ff @(posedge core_clk) begin
    pin_rst_n <= core_rst_n;
    strip_rst_n <= pin_rst_n;
    local_rst_n <= strip_rst_n;
  end

  assign part_rst_n = strip_rst_n;
  assign top_rst_n = local_rst_n;

endmodule
