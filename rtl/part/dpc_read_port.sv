// Read port use by polls and rollback reads, with the E3 and E4 read pipeline.
module dpc_read_port
  import dpc_pkg::*;
#(
  parameter int FIFO_DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            bist_mode,
  input  logic                            poll_valid,
  input  logic [PART_PORT_W-1:0]          poll_port,
  input  logic                            poll_lane,
  input  logic [PART_PORTS-1:0]           staged_valid,
  input  logic [PART_PORTS*ENTRY_W-1:0]   staged_entry,
  input  logic [SLOTS-1:0]                staged_slot,
  input  logic                            pick_next_valid,
  input  logic                            pick_valid,
  input  logic [PART_PORT_W-1:0]          pick_port,
  input  logic [ENTRY_W-1:0]              pick_entry,
  input  logic [SEQ_W-1:0]                pick_seq,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0] fifo_count,
  input  logic                            fifo_pop,
  input  logic [HALF_W-1:0]               rdata_lo,
  input  logic [HALF_W-1:0]               rdata_hi,
  output logic                            read_enable,
  output logic [SRAM_ADDR_W-1:0]          read_addr,
  output logic [SLOTS-1:0]                free_slot,
  output logic [SLOTS-1:0]                draining_exclude,
  output logic [PART_PORTS-1:0]           poll_take,
  output logic                            rb_take,
  output logic [PART_PORT_W-1:0]          rb_take_port,
  output logic [ENTRY_W-1:0]              rb_take_entry,
  output logic [PART_PORTS-1:0]           leave,
  output logic                            push_valid,
  output logic [SEQ_W-1:0]                push_seq,
  output logic [DESC_W-1:0]               push_data,
  output logic                            rb_reads_pending,
  output logic                            reads_pending,
  output logic                            rb_req,
  output logic                            rsp_valid,
  output logic                            rsp_lane,
  output logic                            rsp_empty,
  output logic [PART_PORT_W-1:0]          rsp_port,
  output logic [DESC_W-1:0]               rsp_data
);

  // Reads in flight plus FIFO level reach at most FIFO_DEPTH + 2.
  localparam int FLIGHT_W = $clog2(FIFO_DEPTH + 3);

  // POLL REGISTER
  logic                   poll_valid_q;
  logic [PART_PORT_W-1:0] poll_port_q;
  logic                   poll_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_valid_q <= 1'b0;
      poll_port_q  <= '0;
      poll_lane_q  <= 1'b0;
    end else begin
      poll_valid_q <= poll_valid;
      if (poll_valid) begin
        poll_port_q <= poll_port;
        poll_lane_q <= poll_lane;
      end
    end
  end

  // PIPELINE STATE
  logic                   e3_poll;
  logic                   e3_empty;
  logic                   e3_lane;
  logic [PART_PORT_W-1:0] e3_port;
  logic                   e3_rb;
  logic [SEQ_W-1:0]       e3_seq;
  logic                   e4_rb;
  logic [SEQ_W-1:0]       e4_seq;

  // ARBITER
  // A poll in the poll register always owns the port; the rollback read
  // uses cycles without one. The router holds polls back to make room.
  logic                   poll_go;
  logic                   poll_hit;
  logic [FLIGHT_W-1:0]    in_flight;
  logic                   room;
  logic                   rb_go;
  logic [ENTRY_W-1:0]     poll_entry;
  logic [SRAM_ADDR_W-1:0] poll_addr;
  logic [SRAM_ADDR_W-1:0] pick_addr;

  assign poll_go   = poll_valid_q && !bist_mode;
  assign in_flight = FLIGHT_W'(fifo_count) + FLIGHT_W'(e3_rb) + FLIGHT_W'(e4_rb);
  assign room      = in_flight < FLIGHT_W'(FIFO_DEPTH);
  assign rb_go     = !poll_valid_q && pick_valid && room && !bist_mode;

  for (genvar p = 0; p < PART_PORTS; p++) begin : g_take
    assign poll_take[p] = poll_go && poll_port_q == PART_PORT_W'(p) && staged_valid[p];
    assign leave[p]     = poll_take[p] || (rb_go && pick_port == PART_PORT_W'(p));

    for (genvar e = 0; e < ENTRIES; e++) begin : g_slot
      localparam int S = p * ENTRIES + e;

      logic picked;

      assign picked              = rb_go && pick_port == PART_PORT_W'(p) && pick_entry == ENTRY_W'(e);
      assign draining_exclude[S] = picked;
      assign free_slot[S]        = (poll_take[p] && staged_slot[S]) || picked;
    end
  end

  always_comb begin
    poll_entry = '0;
    for (int p = 0; p < PART_PORTS; p++) begin
      if (poll_port_q == PART_PORT_W'(p)) begin
        poll_entry = staged_entry[p*ENTRY_W +: ENTRY_W];
      end
    end
  end

  assign poll_hit      = |poll_take;
  assign poll_addr     = SRAM_ADDR_W'(poll_port_q) * SRAM_ADDR_W'(ENTRIES) + SRAM_ADDR_W'(poll_entry);
  assign pick_addr     = SRAM_ADDR_W'(pick_port) * SRAM_ADDR_W'(ENTRIES) + SRAM_ADDR_W'(pick_entry);
  assign read_enable   = poll_hit || rb_go;
  assign read_addr     = poll_valid_q ? poll_addr : pick_addr;
  assign rb_take       = rb_go;
  assign rb_take_port  = pick_port;
  assign rb_take_entry = pick_entry;

  // ROLLBACK REQUEST
  // Raised when the next cycle will have a pick and FIFO room, so the
  // router can leave that cycle free of polls.
  // fifo_pop comes late from the merge node's accept, so the room is compared for both of its values and chosen last.
  logic [FLIGHT_W-1:0] in_flight_next;
  logic                room_next;
  logic                room_next_pop;

  assign in_flight_next = FLIGHT_W'(fifo_count) + FLIGHT_W'(e4_rb) + FLIGHT_W'(rb_go) + FLIGHT_W'(e3_rb);
  assign room_next      = in_flight_next < FLIGHT_W'(FIFO_DEPTH);
  assign room_next_pop  = in_flight_next < FLIGHT_W'(FIFO_DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_req <= 1'b0;
    end else begin
      rb_req <= pick_next_valid && (fifo_pop ? room_next_pop : room_next) && !bist_mode;
    end
  end

  // E3 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_poll  <= 1'b0;
      e3_empty <= 1'b0;
      e3_rb    <= 1'b0;
    end else begin
      e3_poll  <= poll_valid_q;
      e3_empty <= poll_valid_q && !poll_hit;
      e3_rb    <= rb_go;
    end
  end

  always_ff @(posedge clk) begin
    e3_lane <= poll_lane_q;
    e3_port <= poll_port_q;
    e3_seq  <= pick_seq;
  end

  // E4 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_lane  <= 1'b0;
      rsp_empty <= 1'b0;
      rsp_port  <= '0;
      e4_rb     <= 1'b0;
    end else begin
      rsp_valid <= e3_poll;
      rsp_lane  <= e3_lane;
      rsp_empty <= e3_empty;
      rsp_port  <= e3_port;
      e4_rb     <= e3_rb;
    end
  end

  always_ff @(posedge clk) begin
    if (e3_poll || e3_rb) begin
      rsp_data <= e3_empty ? '0 : {rdata_hi, rdata_lo};
    end
  end

  always_ff @(posedge clk) begin
    e4_seq <= e3_seq;
  end

  assign push_valid       = e4_rb;
  assign push_seq         = e4_seq;
  assign push_data        = rsp_data;
  assign rb_reads_pending = e3_rb || e4_rb;
  assign reads_pending    = e3_rb || e4_rb || (e3_poll && !e3_empty);

endmodule
