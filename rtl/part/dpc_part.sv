// Partition of eight ports: fill, tag array, order lists, read port, rollback and BIST.
module dpc_part
  import dpc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [PART_PORTS-1:0]  cfg_port_en,
  input  logic [PART_PORTS*WMARK_W-1:0] cfg_wmark,
  input  logic                   fill_valid,
  input  logic [PART_PORT_W-1:0] fill_port,
  input  logic [TAG_W-1:0]       fill_tag,
  input  logic [DESC_W-1:0]      fill_data,
  input  logic                   fill_epoch,
  output logic [PART_PORTS-1:0]  fill_credit,
  input  logic                   inv_valid,
  input  logic [FLOW_W-1:0]      inv_flow,
  input  logic [QUEUE_W-1:0]     inv_queue,
  input  logic [PRIO_W-1:0]      inv_prio,
  input  logic                   inv_epoch,
  output logic                   rb_valid,
  output logic [RB_W-1:0]        rb_data,
  output logic                   rb_done,
  input  logic                   rb_accept,
  output logic                   idle,
  input  logic                   poll_valid,
  input  logic [PART_PORT_W-1:0] poll_port,
  input  logic                   poll_lane,
  output logic                   rb_req,
  output logic                   rsp_valid,
  output logic                   rsp_lane,
  output logic                   rsp_empty,
  output logic [PART_PORT_W-1:0] rsp_port,
  output logic [DESC_W-1:0]      rsp_data,
  input  logic                   bist_mode,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int DRAIN_LAG     = 3;   // edges from the invalidate register to the last older fill
  localparam int RB_FIFO_DEPTH = 4;
  localparam int FIFO_LEVEL_W  = $clog2(RB_FIFO_DEPTH + 1);

  // RESET
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // INVALIDATE REGISTER
  logic               inv_held;
  logic               inv_search;
  logic               inv_epoch_q;
  logic [FLOW_W-1:0]  inv_flow_q;
  logic [QUEUE_W-1:0] inv_queue_q;
  logic [PRIO_W-1:0]  inv_prio_q;
  logic [1:0]         lag;
  logic               drain_open;
  logic               drain_complete;

  always_ff @(posedge core_clk) begin
    if (inv_valid) begin
      inv_flow_q  <= inv_flow;
      inv_queue_q <= inv_queue;
      inv_prio_q  <= inv_prio;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      inv_held    <= 1'b0;
      inv_search  <= 1'b0;
      inv_epoch_q <= 1'b0;
      lag         <= '0;
    end else if (inv_valid) begin
      inv_held    <= 1'b1;
      inv_search  <= 1'b1;
      inv_epoch_q <= inv_epoch;
      lag         <= 2'(DRAIN_LAG);
    end else begin
      inv_search <= 1'b0;
      if (drain_complete) begin
        inv_held <= 1'b0;
      end
      if (lag != '0) begin
        lag <= lag - 1'b1;
      end
    end
  end

  assign drain_open = inv_held && lag == '0;

  // FILL
  logic                   write_valid;
  logic [SLOTS-1:0]       write_slot;
  logic [PART_PORT_W-1:0] write_port;
  logic [ENTRY_W-1:0]     write_entry;
  logic [SRAM_ADDR_W-1:0] write_addr;
  logic [FLOW_W-1:0]      write_flow;
  logic [QUEUE_W-1:0]     write_queue;
  logic [SEQ_W-1:0]       write_seq;
  logic                   write_late;
  logic [DESC_W-1:0]      write_data;
  logic                   fill_pending;
  logic [SLOTS-1:0]       slot_free;
  logic [PART_PORTS-1:0]  leave;

  dpc_fill u_fill (
    .clk         (core_clk),
    .rst_n       (rst_q),
    .bist_mode   (bist_mode),
    .cfg_port_en (cfg_port_en),
    .cfg_wmark   (cfg_wmark),
    .fill_valid  (fill_valid),
    .fill_port   (fill_port),
    .fill_tag    (fill_tag),
    .fill_data   (fill_data),
    .fill_epoch  (fill_epoch),
    .inv_held    (inv_held),
    .inv_epoch   (inv_epoch_q),
    .slot_free   (slot_free),
    .leave       (leave),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_port  (write_port),
    .write_entry (write_entry),
    .write_addr  (write_addr),
    .write_flow  (write_flow),
    .write_queue (write_queue),
    .write_seq   (write_seq),
    .write_late  (write_late),
    .write_data  (write_data),
    .pending     (fill_pending),
    .fill_credit (fill_credit)
  );

  // TAG ARRAY
  logic [SLOTS-1:0]       slot_staged;
  logic [SLOTS-1:0]       slot_draining;
  logic [SLOTS*SEQ_W-1:0] slot_seq;
  logic [SLOTS-1:0]       free_slot;

  dpc_tag_array u_tags (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .search        (inv_search),
    .key_flow      (inv_flow_q),
    .key_queue     (inv_queue_q),
    .write_slot    (write_slot),
    .write_flow    (write_flow),
    .write_queue   (write_queue),
    .write_seq     (write_seq),
    .write_late    (write_late),
    .free_slot     (free_slot),
    .slot_free     (slot_free),
    .slot_staged   (slot_staged),
    .slot_draining (slot_draining),
    .slot_seq      (slot_seq)
  );

  // ORDER LISTS
  logic [SLOTS-1:0]              draining_exclude;
  logic [PART_PORTS-1:0]         poll_take;
  logic                          rb_take;
  logic [PART_PORT_W-1:0]        rb_take_port;
  logic [ENTRY_W-1:0]            rb_take_entry;
  logic [PART_PORTS-1:0]         staged_valid;
  logic [PART_PORTS*ENTRY_W-1:0] staged_entry;
  logic [SLOTS-1:0]              staged_slot;
  logic [PART_PORTS-1:0]         draining_valid;
  logic [PART_PORTS*ENTRY_W-1:0] draining_entry;
  logic [PART_PORTS-1:0]         draining_next_valid;
  logic [PART_PORTS*ENTRY_W-1:0] draining_next_entry;

  dpc_order u_order (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .slot_staged      (slot_staged),
    .slot_draining    (slot_draining),
    .draining_exclude (draining_exclude),
    .poll_take        (poll_take),
    .rb_take          (rb_take),
    .rb_take_port     (rb_take_port),
    .rb_take_entry    (rb_take_entry),
    .append           (write_valid),
    .append_port      (write_port),
    .append_entry     (write_entry),
    .staged_valid     (staged_valid),
    .staged_entry     (staged_entry),
    .staged_slot      (staged_slot),
    .draining_valid      (draining_valid),
    .draining_entry      (draining_entry),
    .draining_next_valid (draining_next_valid),
    .draining_next_entry (draining_next_entry)
  );

  // ROLLBACK PICK
  logic                   pick_next_valid;
  logic                   pick_valid;
  logic [PART_PORT_W-1:0] pick_port;
  logic [ENTRY_W-1:0]     pick_entry;
  logic [SEQ_W-1:0]       pick_seq;

  dpc_rb_pick u_pick (
    .clk            (core_clk),
    .rst_n          (rst_q),
    .drain_open     (drain_open),
    .draining_valid      (draining_valid),
    .draining_entry      (draining_entry),
    .draining_next_valid (draining_next_valid),
    .draining_next_entry (draining_next_entry),
    .slot_seq            (slot_seq),
    .read_valid          (rb_take),
    .read_port           (rb_take_port),
    .next_valid     (pick_next_valid),
    .pick_valid     (pick_valid),
    .pick_port      (pick_port),
    .pick_entry     (pick_entry),
    .pick_seq       (pick_seq)
  );

  // READ PORT
  logic                    read_enable;
  logic [SRAM_ADDR_W-1:0]  read_addr;
  logic [HALF_W-1:0]       rdata_lo;
  logic [HALF_W-1:0]       rdata_hi;
  logic [FIFO_LEVEL_W-1:0] fifo_count;
  logic                    fifo_pop;
  logic                    rb_fifo_last;
  logic                    push_valid;
  logic [SEQ_W-1:0]        push_seq;
  logic [DESC_W-1:0]       push_data;
  logic                    rb_reads_pending;
  logic                    reads_pending;

  dpc_read_port #(
    .FIFO_DEPTH (RB_FIFO_DEPTH)
  ) u_read (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .bist_mode        (bist_mode),
    .poll_valid       (poll_valid),
    .poll_port        (poll_port),
    .poll_lane        (poll_lane),
    .staged_valid     (staged_valid),
    .staged_entry     (staged_entry),
    .staged_slot      (staged_slot),
    .pick_next_valid  (pick_next_valid),
    .pick_valid       (pick_valid),
    .pick_port        (pick_port),
    .pick_entry       (pick_entry),
    .pick_seq         (pick_seq),
    .fifo_count       (fifo_count),
    .fifo_pop         (fifo_pop),
    .rdata_lo         (rdata_lo),
    .rdata_hi         (rdata_hi),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .free_slot        (free_slot),
    .draining_exclude (draining_exclude),
    .poll_take        (poll_take),
    .rb_take          (rb_take),
    .rb_take_port     (rb_take_port),
    .rb_take_entry    (rb_take_entry),
    .leave            (leave),
    .push_valid       (push_valid),
    .push_seq         (push_seq),
    .push_data        (push_data),
    .rb_reads_pending (rb_reads_pending),
    .reads_pending    (reads_pending),
    .rb_req           (rb_req),
    .rsp_valid        (rsp_valid),
    .rsp_lane         (rsp_lane),
    .rsp_empty        (rsp_empty),
    .rsp_port         (rsp_port),
    .rsp_data         (rsp_data)
  );

  // ROLLBACK FIFO
  dpc_rb_fifo #(
    .DEPTH   (RB_FIFO_DEPTH)
  ) u_rb_fifo (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .push_valid (push_valid),
    .push_seq   (push_seq),
    .push_data  (push_data),
    .rb_accept  (rb_accept),
    .key_flow   (inv_flow_q),
    .key_queue  (inv_queue_q),
    .key_prio   (inv_prio_q),
    .count      (fifo_count),
    .pop        (fifo_pop),
    .last       (rb_fifo_last),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data)
  );

  // SRAMS
  logic                   bist_start_q;
  logic                   bist_ren;
  logic [SRAM_ADDR_W-1:0] bist_raddr;
  logic                   bist_wen;
  logic [SRAM_ADDR_W-1:0] bist_waddr;
  logic [HALF_W-1:0]      bist_wdata;

  dpc_sram u_sram_lo (
    .clk        (core_clk),
    .bist_mode  (bist_mode),
    .func_ren   (read_enable),
    .func_raddr (read_addr),
    .func_wen   (write_valid),
    .func_waddr (write_addr),
    .func_wdata (write_data[HALF_W-1:0]),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata_lo)
  );

  dpc_sram u_sram_hi (
    .clk        (core_clk),
    .bist_mode  (bist_mode),
    .func_ren   (read_enable),
    .func_raddr (read_addr),
    .func_wen   (write_valid),
    .func_waddr (write_addr),
    .func_wdata (write_data[DESC_W-1:HALF_W]),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata_hi)
  );

  // BIST
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  dpc_mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .bist_mode  (bist_mode),
    .bist_start (bist_start_q),
    .rdata_lo   (rdata_lo),
    .rdata_hi   (rdata_hi),
    .ren        (bist_ren),
    .raddr      (bist_raddr),
    .wen        (bist_wen),
    .waddr      (bist_waddr),
    .wdata      (bist_wdata),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // STATUS
  logic any_used;
  logic any_draining;

  assign any_used       = ~&slot_free;
  assign any_draining   = |slot_draining;
  // The drain is complete once the merge node accepts the last word, so rb_done rises in the cycle after it, as a
  // merge node's finished flag follows its last word.
  assign drain_complete = drain_open && !any_draining && !rb_reads_pending && rb_fifo_last;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      rb_done <= 1'b1;
      idle    <= 1'b1;
    end else begin
      rb_done <= !inv_held || drain_complete;
      idle    <= !any_used && !fill_pending && !reads_pending && fifo_count == '0 && !rb_valid && !inv_held;
    end
  end

endmodule
