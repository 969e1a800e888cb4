// Response merge of the partitions onto the two response lanes.
module dpc_rsp_merge
  import dpc_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic [PARTS-1:0]                  part_valid,
  input  logic [PARTS-1:0]                  part_lane,
  input  logic [PARTS-1:0]                  part_empty,
  input  logic [PARTS-1:0][PART_PORT_W-1:0] part_port,
  input  logic [PARTS-1:0][DESC_W-1:0]      part_data,
  output logic                              rsp0_valid,
  output logic                              rsp0_empty,
  output logic [RSP_W-1:0]                  rsp0_data,
  output logic                              rsp1_valid,
  output logic                              rsp1_empty,
  output logic [RSP_W-1:0]                  rsp1_data
);

  localparam int LANES = 2;

  logic [LANES-1:0]              merged_valid;
  logic [LANES-1:0]              merged_empty;
  logic [LANES-1:0][RSP_W-1:0]   merged_data;
  logic [LANES-1:0]              out_valid;
  logic [LANES-1:0]              out_empty;
  logic [LANES-1:0][RSP_W-1:0]   out_data;

  // AND-OR PER LANE
  // The router gives every response of a cycle its own lane, so at most one term is set.
  always_comb begin
    merged_valid = '0;
    merged_empty = '0;
    merged_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < PARTS; part++) begin
        if (part_valid[part] && (part_lane[part] == lane[0])) begin
          merged_valid[lane] = 1'b1;
          merged_empty[lane] = merged_empty[lane] | part_empty[part];
          merged_data[lane] = merged_data[lane] | {PART_W'(part), part_port[part], part_data[part]};
        end
      end
    end
  end

  // PIN REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_empty <= '0;
    end else begin
      out_valid <= merged_valid;
      out_empty <= merged_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= merged_data;
  end

  assign rsp0_valid = out_valid[0];
  assign rsp0_empty = out_empty[0];
  assign rsp0_data = out_data[0];
  assign rsp1_valid = out_valid[1];
  assign rsp1_empty = out_empty[1];
  assign rsp1_data = out_data[1];

endmodule
