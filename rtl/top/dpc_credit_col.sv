// Fill credit pin registers collected from the partitions.
module dpc_credit_col
  import dpc_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic [PARTS-1:0][PART_PORTS-1:0] part_credit,
  output logic [PORTS-1:0]                 fill_credit
);

  // PIN REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_credit <= '0;
    end else begin
      fill_credit <= part_credit;
    end
  end

endmodule
