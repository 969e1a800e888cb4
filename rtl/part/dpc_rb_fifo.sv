// Rollback FIFO whose head the merge node reads and accepts in place.
module dpc_rb_fifo
  import dpc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push_valid,
  input  logic [SEQ_W-1:0]           push_seq,
  input  logic [DESC_W-1:0]          push_data,
  input  logic                       rb_accept,
  input  logic [FLOW_W-1:0]          key_flow,
  input  logic [QUEUE_W-1:0]         key_queue,
  input  logic [PRIO_W-1:0]          key_prio,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       pop,
  output logic                       last,
  output logic                       rb_valid,
  output logic [RB_W-1:0]            rb_data
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  // STORAGE
  logic [SEQ_W-1:0]  mem_seq  [DEPTH];
  logic [DESC_W-1:0] mem_data [DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      mem_seq[write_ptr]  <= push_seq;
      mem_data[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      count     <= count + LEVEL_W'(push_valid) - LEVEL_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push_valid);
      read_ptr  <= read_ptr + PTR_W'(pop);
    end
  end

  // HEAD
  // The merge node raises rb_accept only while rb_valid is high, in the cycle that it takes the word.
  assign rb_valid = count != '0;
  assign rb_data  = {key_flow, key_queue, key_prio, mem_seq[read_ptr], mem_data[read_ptr]};
  assign pop      = rb_valid && rb_accept;
  assign last     = count == LEVEL_W'(pop);   // the FIFO is empty after this cycle, pushes aside

endmodule
