// Rollback FIFO with the credited output register towards the merge node.
module dpc_rb_fifo
  import dpc_pkg::*;
#(
  parameter int DEPTH   = 4,
  parameter int CREDITS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push_valid,
  input  logic [SEQ_W-1:0]           push_seq,
  input  logic [DESC_W-1:0]          push_data,
  input  logic                       rb_credit,
  input  logic [FLOW_W-1:0]          key_flow,
  input  logic [QUEUE_W-1:0]         key_queue,
  input  logic [PRIO_W-1:0]          key_prio,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       pop,
  output logic                       rb_valid,
  output logic [RB_W-1:0]            rb_data
);

  localparam int PTR_W    = $clog2(DEPTH);
  localparam int LEVEL_W  = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);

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

  // CREDITS
  logic                credit_q;
  logic [CREDIT_W-1:0] credits;

  assign pop = count != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q  <= 1'b0;
      credits   <= CREDIT_W'(CREDITS);
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      credit_q  <= rb_credit;
      credits   <= credits - CREDIT_W'(pop) + CREDIT_W'(credit_q);
      count     <= count + LEVEL_W'(push_valid) - LEVEL_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push_valid);
      read_ptr  <= read_ptr + PTR_W'(pop);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rb_data <= {key_flow, key_queue, key_prio, mem_seq[read_ptr], mem_data[read_ptr]};
    end
  end

endmodule
