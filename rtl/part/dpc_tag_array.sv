// Per-slot tag store with state and the invalidate search.
module dpc_tag_array
  import dpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   search,         // first cycle of a held invalidate
  input  logic [FLOW_W-1:0]      key_flow,
  input  logic [QUEUE_W-1:0]     key_queue,
  input  logic [SLOTS-1:0]       write_slot,     // one-hot
  input  logic [FLOW_W-1:0]      write_flow,
  input  logic [QUEUE_W-1:0]     write_queue,
  input  logic [SEQ_W-1:0]       write_seq,
  input  logic                   write_late,     // older-epoch fill during a drain
  input  logic [SLOTS-1:0]       free_slot,      // one-hot
  output logic [SLOTS-1:0]       slot_free,
  output logic [SLOTS-1:0]       slot_staged,
  output logic [SLOTS-1:0]       slot_draining,
  output logic [SLOTS*SEQ_W-1:0] slot_seq
);

  localparam logic [1:0] FREE     = 2'b00;
  localparam logic [1:0] STAGED   = 2'b01;
  localparam logic [1:0] DRAINING = 2'b10;

  // LATE FILL COMPARE
  logic write_draining;

  assign write_draining = write_late && (write_flow == key_flow) && (write_queue == key_queue);

  // SLOTS
  logic [SLOTS-1:0] slot_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [FLOW_W-1:0]  flow;
    logic [QUEUE_W-1:0] queue;
    logic [SEQ_W-1:0]   seq;
    logic [1:0]         state;
    logic               match;

    dpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[s]),
      .test_enable (scan_en),
      .gclk        (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      flow  <= write_flow;
      queue <= write_queue;
      seq   <= write_seq;
    end

    assign match = (flow == key_flow) && (queue == key_queue);

    // A poll read that frees a slot in the search edge wins over the search.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= FREE;
      end else if (write_slot[s]) begin
        state <= write_draining ? DRAINING : STAGED;
      end else if (free_slot[s]) begin
        state <= FREE;
      end else if (search && state == STAGED && match) begin
        state <= DRAINING;
      end
    end

    assign slot_free[s]                  = state == FREE;
    assign slot_staged[s]                = state == STAGED;
    assign slot_draining[s]              = state == DRAINING;
    assign slot_seq[s*SEQ_W +: SEQ_W]    = seq;
  end

endmodule
