// Rollback merge tree from the partitions to the rollback pins.
module dpc_rb_merge
  import dpc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PARTS-1:0]            part_valid,
  input  logic [PARTS-1:0][RB_W-1:0]  part_data,
  input  logic [PARTS-1:0]            part_done,
  output logic [PARTS-1:0]            part_credit,
  output logic                        rb_valid,
  output logic [RB_W-1:0]             rb_data,
  input  logic                        rb_credit,
  output logic                        drained,
  output logic                        idle
);

  // Nodes 1..3 merge partitions 0..3 going north, nodes 6..4 merge partitions 7..4 going
  // south, and the final node at mid-height drives the pins.
  logic [6:1]            node_valid;
  logic [6:1][RB_W-1:0]  node_data;
  logic [6:1]            node_done;
  logic [6:1]            node_credit;
  logic [6:1]            node_idle;
  logic                  credit_in;
  logic                  final_idle;

  // PIN CREDIT REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= rb_credit;
    end
  end

  // NORTH CHAIN
  dpc_rb_node u_node1 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (part_valid[0]),
    .a_data     (part_data[0]),
    .a_done     (part_done[0]),
    .a_credit   (part_credit[0]),
    .b_valid    (part_valid[1]),
    .b_data     (part_data[1]),
    .b_done     (part_done[1]),
    .b_credit   (part_credit[1]),
    .out_valid  (node_valid[1]),
    .out_data   (node_data[1]),
    .out_done   (node_done[1]),
    .out_credit (node_credit[1]),
    .idle       (node_idle[1])
  );

  dpc_rb_node u_node2 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (node_valid[1]),
    .a_data     (node_data[1]),
    .a_done     (node_done[1]),
    .a_credit   (node_credit[1]),
    .b_valid    (part_valid[2]),
    .b_data     (part_data[2]),
    .b_done     (part_done[2]),
    .b_credit   (part_credit[2]),
    .out_valid  (node_valid[2]),
    .out_data   (node_data[2]),
    .out_done   (node_done[2]),
    .out_credit (node_credit[2]),
    .idle       (node_idle[2])
  );

  dpc_rb_node u_node3 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (node_valid[2]),
    .a_data     (node_data[2]),
    .a_done     (node_done[2]),
    .a_credit   (node_credit[2]),
    .b_valid    (part_valid[3]),
    .b_data     (part_data[3]),
    .b_done     (part_done[3]),
    .b_credit   (part_credit[3]),
    .out_valid  (node_valid[3]),
    .out_data   (node_data[3]),
    .out_done   (node_done[3]),
    .out_credit (node_credit[3]),
    .idle       (node_idle[3])
  );

  // SOUTH CHAIN
  dpc_rb_node u_node6 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (part_valid[6]),
    .a_data     (part_data[6]),
    .a_done     (part_done[6]),
    .a_credit   (part_credit[6]),
    .b_valid    (part_valid[7]),
    .b_data     (part_data[7]),
    .b_done     (part_done[7]),
    .b_credit   (part_credit[7]),
    .out_valid  (node_valid[6]),
    .out_data   (node_data[6]),
    .out_done   (node_done[6]),
    .out_credit (node_credit[6]),
    .idle       (node_idle[6])
  );

  dpc_rb_node u_node5 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (part_valid[5]),
    .a_data     (part_data[5]),
    .a_done     (part_done[5]),
    .a_credit   (part_credit[5]),
    .b_valid    (node_valid[6]),
    .b_data     (node_data[6]),
    .b_done     (node_done[6]),
    .b_credit   (node_credit[6]),
    .out_valid  (node_valid[5]),
    .out_data   (node_data[5]),
    .out_done   (node_done[5]),
    .out_credit (node_credit[5]),
    .idle       (node_idle[5])
  );

  dpc_rb_node u_node4 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (part_valid[4]),
    .a_data     (part_data[4]),
    .a_done     (part_done[4]),
    .a_credit   (part_credit[4]),
    .b_valid    (node_valid[5]),
    .b_data     (node_data[5]),
    .b_done     (node_done[5]),
    .b_credit   (node_credit[5]),
    .out_valid  (node_valid[4]),
    .out_data   (node_data[4]),
    .out_done   (node_done[4]),
    .out_credit (node_credit[4]),
    .idle       (node_idle[4])
  );

  // FINAL NODE AT THE PINS
  dpc_rb_node #(
    .CREDITS (RB_CREDITS)
  ) u_final (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (node_valid[3]),
    .a_data     (node_data[3]),
    .a_done     (node_done[3]),
    .a_credit   (node_credit[3]),
    .b_valid    (node_valid[4]),
    .b_data     (node_data[4]),
    .b_done     (node_done[4]),
    .b_credit   (node_credit[4]),
    .out_valid  (rb_valid),
    .out_data   (rb_data),
    .out_done   (drained),
    .out_credit (credit_in),
    .idle       (final_idle)
  );

  // STATUS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= &node_idle & final_idle;
    end
  end

endmodule
