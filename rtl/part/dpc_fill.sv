// Fill register, slot allocation from the free mask, and fill credits.
module dpc_fill
  import dpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bist_mode,
  input  logic [PART_PORTS-1:0]         cfg_port_en,
  input  logic [PART_PORTS*WMARK_W-1:0] cfg_wmark,
  input  logic                          fill_valid,
  input  logic [PART_PORT_W-1:0]        fill_port,
  input  logic [TAG_W-1:0]              fill_tag,
  input  logic [DESC_W-1:0]             fill_data,
  input  logic                          fill_epoch,
  input  logic                          inv_held,
  input  logic                          inv_epoch,
  input  logic [SLOTS-1:0]              slot_free,
  input  logic [PART_PORTS-1:0]         leave,         // an entry of the port is freed this edge
  output logic                          write_valid,
  output logic [SLOTS-1:0]              write_slot,    // one-hot
  output logic [PART_PORT_W-1:0]        write_port,
  output logic [ENTRY_W-1:0]            write_entry,
  output logic [SRAM_ADDR_W-1:0]        write_addr,
  output logic [FLOW_W-1:0]             write_flow,
  output logic [QUEUE_W-1:0]            write_queue,
  output logic [SEQ_W-1:0]              write_seq,
  output logic                          write_late,
  output logic [DESC_W-1:0]             write_data,
  output logic                          pending,
  output logic [PART_PORTS-1:0]         fill_credit
);

  // FILL REGISTER
  logic                   valid_q;
  logic [PART_PORT_W-1:0] port_q;
  logic [FLOW_W-1:0]      flow_q;
  logic [QUEUE_W-1:0]     queue_q;
  logic [SEQ_W-1:0]       seq_q;
  logic [DESC_W-1:0]      data_q;
  logic                   epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      epoch_q <= 1'b0;
    end else begin
      valid_q <= fill_valid;
      epoch_q <= fill_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      port_q  <= fill_port;
      flow_q  <= fill_tag[TAG_FLOW_LO +: FLOW_W];
      queue_q <= fill_tag[TAG_QUEUE_LO +: QUEUE_W];
      seq_q   <= fill_tag[TAG_SEQ_LO +: SEQ_W];
      data_q  <= fill_data;
    end
  end

  // SLOT ALLOCATE
  logic [ENTRIES-1:0] port_free;
  logic [ENTRIES-1:0] alloc;
  logic [ENTRY_W-1:0] alloc_entry;

  always_comb begin
    port_free = '0;
    for (int p = 0; p < PART_PORTS; p++) begin
      if (port_q == PART_PORT_W'(p)) begin
        port_free = slot_free[p*ENTRIES +: ENTRIES];
      end
    end
  end

  always_comb begin
    logic seen;
    seen        = 1'b0;
    alloc_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      alloc[e] = port_free[e] && !seen;
      seen     = seen || port_free[e];
      if (alloc[e]) begin
        alloc_entry = ENTRY_W'(e);
      end
    end
  end

  assign write_valid = valid_q && |port_free;
  assign write_port  = port_q;
  assign write_entry = alloc_entry;
  assign write_addr  = SRAM_ADDR_W'(port_q) * SRAM_ADDR_W'(ENTRIES) + SRAM_ADDR_W'(alloc_entry);
  assign write_flow  = flow_q;
  assign write_queue = queue_q;
  assign write_seq   = seq_q;
  assign write_data  = data_q;
  assign write_late  = inv_held && epoch_q != inv_epoch;
  assign pending     = valid_q;

  for (genvar p = 0; p < PART_PORTS; p++) begin : g_write_slot
    assign write_slot[p*ENTRIES +: ENTRIES] = (valid_q && port_q == PART_PORT_W'(p)) ? alloc : '0;
  end

  // CREDITS
  logic [PART_PORTS-1:0]  port_en_q;
  logic [WMARK_W-1:0]     wmark_q [PART_PORTS];
  logic [COUNT_W-1:0]     held_q  [PART_PORTS];
  logic [PART_PORTS-1:0]  send;

  // The count is compared at the watermark's width, which is wider than
  // the count when ENTRIES is below 8.
  for (genvar p = 0; p < PART_PORTS; p++) begin : g_credit
    assign send[p] = port_en_q[p] && !bist_mode && WMARK_W'(held_q[p]) < wmark_q[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_en_q[p]   <= 1'b0;
        wmark_q[p]     <= WMARK_W'(ENTRIES);
        held_q[p]      <= '0;
        fill_credit[p] <= 1'b0;
      end else begin
        port_en_q[p]   <= cfg_port_en[p];
        wmark_q[p]     <= cfg_wmark[p*WMARK_W +: WMARK_W];
        held_q[p]      <= held_q[p] + COUNT_W'(send[p]) - COUNT_W'(leave[p]);
        fill_credit[p] <= send[p];
      end
    end
  end

endmodule
