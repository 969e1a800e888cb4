// Per-port compacting lists of slot entries in fill order.
module dpc_order
  import dpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SLOTS-1:0]              slot_staged,
  input  logic [SLOTS-1:0]              slot_draining,
  input  logic [SLOTS-1:0]              draining_exclude,  // one-hot, rollback read of this cycle
  input  logic [PART_PORTS-1:0]         poll_take,         // port whose first staged entry is read
  input  logic                          rb_take,
  input  logic [PART_PORT_W-1:0]        rb_take_port,
  input  logic [ENTRY_W-1:0]            rb_take_entry,
  input  logic                          append,
  input  logic [PART_PORT_W-1:0]        append_port,
  input  logic [ENTRY_W-1:0]            append_entry,
  output logic [PART_PORTS-1:0]         staged_valid,
  output logic [PART_PORTS*ENTRY_W-1:0] staged_entry,
  output logic [SLOTS-1:0]              staged_slot,       // one-hot per port
  output logic [PART_PORTS-1:0]         draining_valid,
  output logic [PART_PORTS*ENTRY_W-1:0] draining_entry,
  output logic [PART_PORTS-1:0]         draining_next_valid,   // second draining entry
  output logic [PART_PORTS*ENTRY_W-1:0] draining_next_entry
);

  // State vectors are padded to a power of two so that a read indexed by a
  // list position is defined at every ENTRIES.
  localparam int SPAN = 2 ** ENTRY_W;

  for (genvar p = 0; p < PART_PORTS; p++) begin : g_port
    logic [ENTRY_W-1:0] list [ENTRIES];
    logic [COUNT_W-1:0] count;

    logic [ENTRIES-1:0] port_to_drain;
    logic [SPAN-1:0]    port_staged;
    logic [SPAN-1:0]    port_draining;
    logic [ENTRIES-1:0] in_use;
    logic [ENTRIES-1:0] staged_at;
    logic [ENTRIES-1:0] draining_at;
    logic [ENTRIES-1:0] staged_first;
    logic [ENTRIES-1:0] draining_first;
    logic [ENTRIES-1:0] draining_second;
    logic [ENTRIES-1:0] rb_match;
    logic [ENTRIES-1:0] take;
    logic [ENTRIES-1:0] shift;
    logic               removed;
    logic               append_here;
    logic [COUNT_W-1:0] count_after;
    logic [ENTRY_W-1:0] list_next [ENTRIES];

    assign port_to_drain = slot_draining[p*ENTRIES +: ENTRIES] & ~draining_exclude[p*ENTRIES +: ENTRIES];
    assign port_staged   = SPAN'(slot_staged[p*ENTRIES +: ENTRIES]);
    assign port_draining = SPAN'(port_to_drain);

    // LOOKUP
    // Every slot of the port that is not free sits exactly once below the
    // count, so a stale position above it is never found first and the
    // staged lookup and the removal go unmasked. The second draining entry
    // could be a stale copy of the first, so that lookup is masked.
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        in_use[i]      = count > COUNT_W'(i);
        staged_at[i]   = port_staged[list[i]];
        draining_at[i] = in_use[i] && port_draining[list[i]];
        rb_match[i]    = list[i] == rb_take_entry;
      end
    end

    always_comb begin
      logic staged_seen;
      logic draining_seen;
      logic draining_seen_twice;
      staged_seen         = 1'b0;
      draining_seen       = 1'b0;
      draining_seen_twice = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        staged_first[i]     = staged_at[i] && !staged_seen;
        draining_first[i]   = draining_at[i] && !draining_seen;
        draining_second[i]  = draining_at[i] && draining_seen && !draining_seen_twice;
        staged_seen         = staged_seen || staged_at[i];
        draining_seen_twice = draining_seen_twice || (draining_seen && draining_at[i]);
        draining_seen       = draining_seen || draining_at[i];
      end
    end

    always_comb begin
      staged_entry[p*ENTRY_W +: ENTRY_W]        = '0;
      draining_entry[p*ENTRY_W +: ENTRY_W]      = '0;
      draining_next_entry[p*ENTRY_W +: ENTRY_W] = '0;
      staged_slot[p*ENTRIES +: ENTRIES]         = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (staged_first[i]) begin
          staged_entry[p*ENTRY_W +: ENTRY_W] = list[i];
        end
        if (draining_first[i]) begin
          draining_entry[p*ENTRY_W +: ENTRY_W] = list[i];
        end
        if (draining_second[i]) begin
          draining_next_entry[p*ENTRY_W +: ENTRY_W] = list[i];
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (staged_first[i] && list[i] == ENTRY_W'(e)) begin
            staged_slot[p*ENTRIES+e] = 1'b1;
          end
        end
      end
    end

    assign staged_valid[p]   = |staged_at;
    assign draining_valid[p]      = |draining_at;
    assign draining_next_valid[p] = |draining_second;

    // REMOVE AND APPEND
    always_comb begin
      logic seen;
      if (poll_take[p]) begin
        take = staged_first;
      end else if (rb_take && rb_take_port == PART_PORT_W'(p)) begin
        take = rb_match;
      end else begin
        take = '0;
      end
      seen = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        seen     = seen || take[i];
        shift[i] = seen;
      end
    end

    assign removed     = |take;
    assign append_here = append && append_port == PART_PORT_W'(p);
    assign count_after = count - COUNT_W'(removed);

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (append_here && count_after == COUNT_W'(i)) begin
          list_next[i] = append_entry;
        end else if (shift[i] && i < ENTRIES - 1) begin
          list_next[i] = list[(i+1) % ENTRIES];
        end else begin
          list_next[i] = list[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        for (int i = 0; i < ENTRIES; i++) begin
          list[i] <= '0;
        end
      end else begin
        count <= count_after + COUNT_W'(append_here);
        for (int i = 0; i < ENTRIES; i++) begin
          list[i] <= list_next[i];
        end
      end
    end
  end

endmodule
