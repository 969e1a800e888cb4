// Sizes and field layouts shared by the partition and the top.
package dpc_pkg;

  // SIZING
  localparam int ENTRIES      = 10;                 // staged entries per port, 6 to 10
  localparam int PARTS        = 8;
  localparam int PART_PORTS   = 8;
  localparam int PORTS        = PARTS * PART_PORTS;
  localparam int SLOTS        = PART_PORTS * ENTRIES;
  localparam int SLOT_W       = $clog2(SLOTS);
  localparam int ENTRY_W      = $clog2(ENTRIES);
  localparam int COUNT_W      = $clog2(ENTRIES + 1);
  localparam int SRAM_DEPTH   = (SLOTS <= 64) ? 64 : 128;
  localparam int SRAM_ADDR_W  = $clog2(SRAM_DEPTH);

  // FIELDS
  localparam int FLOW_W       = 11;
  localparam int QUEUE_W      = 6;
  localparam int PRIO_W       = 3;
  localparam int SEQ_W        = 10;
  localparam int TAG_W        = FLOW_W + QUEUE_W + PRIO_W + SEQ_W;
  localparam int DESC_W       = 128;
  localparam int HALF_W       = DESC_W / 2;
  localparam int PORT_W       = 6;
  localparam int PART_PORT_W  = 3;
  localparam int PART_W       = 3;
  localparam int RB_W         = TAG_W + DESC_W;
  localparam int RSP_W        = PORT_W + DESC_W;
  localparam int WMARK_W      = 4;

  // tag bit positions: {flow, queue, priority, sequence}
  localparam int TAG_SEQ_LO   = 0;
  localparam int TAG_PRIO_LO  = SEQ_W;
  localparam int TAG_QUEUE_LO = SEQ_W + PRIO_W;
  localparam int TAG_FLOW_LO  = SEQ_W + PRIO_W + QUEUE_W;

  // SCAN
  localparam int PART_CHAINS  = 4;
  localparam int TOP_CHAINS   = PARTS * PART_CHAINS + 2;

  // FLOW CONTROL
  localparam int RB_CREDITS   = 8;                  // rollback credits held at reset

endpackage
