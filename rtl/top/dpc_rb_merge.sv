// Rollback merge from the partitions' FIFO heads to the rollback pins.
module dpc_rb_merge
  import dpc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PARTS-1:0]            part_valid,
  input  logic [PARTS-1:0][RB_W-1:0]  part_data,
  input  logic [PARTS-1:0]            part_done,
  output logic [PARTS-1:0]            part_accept,
  output logic                        rb_valid,
  output logic [RB_W-1:0]             rb_data,
  input  logic                        rb_credit,
  output logic                        drained,
  output logic                        idle
);

  logic [6:1]            node_valid;
  logic [6:1][RB_W-1:0]  node_data;
  logic [6:1]            node_done;
  logic [6:1]            node_accept;
  logic [6:1]            node_idle;
  logic                  credit_in;
  logic                  final_idle;

  // Nodes 1 to 3 take partitions 0 to 3 going north, nodes 6 to 4 partitions 7 to 4 going south, and the final node
  // at mid-height drives the pins.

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
    .a_accept   (part_accept[0]),
    .b_valid    (part_valid[1]),
    .b_data     (part_data[1]),
    .b_done     (part_done[1]),
    .b_accept   (part_accept[1]),
    .out_valid  (node_valid[1]),
    .out_data   (node_data[1]),
    .out_done   (node_done[1]),
    .out_accept (node_accept[1]),
    .out_credit (1'b0),
    .idle       (node_idle[1])
  );

  dpc_rb_node u_node2 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (node_valid[1]),
    .a_data     (node_data[1]),
    .a_done     (node_done[1]),
    .a_accept   (node_accept[1]),
    .b_valid    (part_valid[2]),
    .b_data     (part_data[2]),
    .b_done     (part_done[2]),
    .b_accept   (part_accept[2]),
    .out_valid  (node_valid[2]),
    .out_data   (node_data[2]),
    .out_done   (node_done[2]),
    .out_accept (node_accept[2]),
    .out_credit (1'b0),
    .idle       (node_idle[2])
  );

  dpc_rb_node u_node3 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (node_valid[2]),
    .a_data     (node_data[2]),
    .a_done     (node_done[2]),
    .a_accept   (node_accept[2]),
    .b_valid    (part_valid[3]),
    .b_data     (part_data[3]),
    .b_done     (part_done[3]),
    .b_accept   (part_accept[3]),
    .out_valid  (node_valid[3]),
    .out_data   (node_data[3]),
    .out_done   (node_done[3]),
    .out_accept (node_accept[3]),
    .out_credit (1'b0),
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
    .a_accept   (part_accept[6]),
    .b_valid    (part_valid[7]),
    .b_data     (part_data[7]),
    .b_done     (part_done[7]),
    .b_accept   (part_accept[7]),
    .out_valid  (node_valid[6]),
    .out_data   (node_data[6]),
    .out_done   (node_done[6]),
    .out_accept (node_accept[6]),
    .out_credit (1'b0),
    .idle       (node_idle[6])
  );

  dpc_rb_node u_node5 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (part_valid[5]),
    .a_data     (part_data[5]),
    .a_done     (part_done[5]),
    .a_accept   (part_accept[5]),
    .b_valid    (node_valid[6]),
    .b_data     (node_data[6]),
    .b_done     (node_done[6]),
    .b_accept   (node_accept[6]),
    .out_valid  (node_valid[5]),
    .out_data   (node_data[5]),
    .out_done   (node_done[5]),
    .out_accept (node_accept[5]),
    .out_credit (1'b0),
    .idle       (node_idle[5])
  );

  dpc_rb_node u_node4 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (part_valid[4]),
    .a_data     (part_data[4]),
    .a_done     (part_done[4]),
    .a_accept   (part_accept[4]),
    .b_valid    (node_valid[5]),
    .b_data     (node_data[5]),
    .b_done     (node_done[5]),
    .b_accept   (node_accept[5]),
    .out_valid  (node_valid[4]),
    .out_data   (node_data[4]),
    .out_done   (node_done[4]),
    .out_accept (node_accept[4]),
    .out_credit (1'b0),
    .idle       (node_idle[4])
  );

  // FINAL NODE AT THE PINS
  dpc_rb_node #(
    .PINS    (1'b1),
    .CREDITS (RB_CREDITS)
  ) u_final (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (node_valid[3]),
    .a_data     (node_data[3]),
    .a_done     (node_done[3]),
    .a_accept   (node_accept[3]),
    .b_valid    (node_valid[4]),
    .b_data     (node_data[4]),
    .b_done     (node_done[4]),
    .b_accept   (node_accept[4]),
    .out_valid  (rb_valid),
    .out_data   (rb_data),
    .out_done   (drained),
    .out_accept (1'b0),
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
