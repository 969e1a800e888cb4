// Invalidate pin register, epoch and broadcast to the partitions.
module dpc_inv_bcast
  import dpc_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               inv_valid,
  output logic               inv_ready,
  input  logic [FLOW_W-1:0]  inv_flow,
  input  logic [QUEUE_W-1:0] inv_queue,
  input  logic [PRIO_W-1:0]  inv_prio,
  input  logic               hold,          // BIST hold
  input  logic               drained,       // finished flag of the rollback merge
  output logic               part_valid,
  output logic [FLOW_W-1:0]  part_flow,
  output logic [QUEUE_W-1:0] part_queue,
  output logic [PRIO_W-1:0]  part_prio,
  output logic               epoch,
  output logic               busy
);

  // The merge tree's finished flag still shows the previous invalidate for a few cycles after
  // acceptance, so it is ignored until this many cycles have passed.
  localparam int MIN_BUSY = 12;
  localparam int BUSY_W = $clog2(MIN_BUSY + 1);

  logic               ready;
  logic               accept;
  logic               busy_next;
  logic [BUSY_W-1:0] count;
  logic               count_done;

  assign accept = inv_valid & ready;
  assign count_done = count == BUSY_W'(MIN_BUSY);
  assign busy_next = accept | (busy & ~(count_done & drained));

  // PIN REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      epoch <= 1'b0;
    end else begin
      part_valid <= accept;
      epoch <= epoch ^ accept;
    end
  end

  always_ff @(posedge core_clk) begin
    part_flow <= inv_flow;
    part_queue <= inv_queue;
    part_prio <= inv_prio;
  end

  // BUSY AND READY
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      busy <= busy_next;
      ready <= ~busy_next & ~hold;
      if (accept) begin
        count <= BUSY_W'(1);
      end else if (busy & ~count_done) begin
        count <= count + BUSY_W'(1);
      end
    end
  end

  assign inv_ready = ready;

endmodule
