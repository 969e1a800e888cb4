// Rollback pick: the smallest sequence among the first draining entries of all ports.
module dpc_rb_pick
  import dpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          drain_open,
  input  logic [PART_PORTS-1:0]         draining_valid,
  input  logic [PART_PORTS*ENTRY_W-1:0] draining_entry,
  input  logic [PART_PORTS-1:0]         draining_next_valid,
  input  logic [PART_PORTS*ENTRY_W-1:0] draining_next_entry,
  input  logic [SLOTS*SEQ_W-1:0]        slot_seq,
  input  logic                          read_valid,      // rollback read of the pick this cycle
  input  logic [PART_PORT_W-1:0]        read_port,
  output logic                          next_valid,
  output logic                          pick_valid,
  output logic [PART_PORT_W-1:0]        pick_port,
  output logic [ENTRY_W-1:0]            pick_entry,
  output logic [SEQ_W-1:0]              pick_seq
);

  // HEAD REGISTERS
  // Per port the first and second draining entries, without the entry read
  // in this cycle. The compare then takes the second one of the port whose
  // head is read in its own cycle, so a pick is ready every cycle.
  logic [PART_PORTS-1:0] first_valid;
  logic [ENTRY_W-1:0]    first_entry [PART_PORTS];
  logic [SEQ_W-1:0]      first_seq   [PART_PORTS];
  logic [PART_PORTS-1:0] second_valid;
  logic [ENTRY_W-1:0]    second_entry [PART_PORTS];
  logic [SEQ_W-1:0]      second_seq   [PART_PORTS];

  for (genvar p = 0; p < PART_PORTS; p++) begin : g_head
    logic [ENTRIES*SEQ_W-1:0] port_seq;
    logic [ENTRY_W-1:0]       entry;
    logic [ENTRY_W-1:0]       next_entry;
    logic [SEQ_W-1:0]         seq;
    logic [SEQ_W-1:0]         next_seq;

    assign port_seq   = slot_seq[p*ENTRIES*SEQ_W +: ENTRIES*SEQ_W];
    assign entry      = draining_entry[p*ENTRY_W +: ENTRY_W];
    assign next_entry = draining_next_entry[p*ENTRY_W +: ENTRY_W];

    always_comb begin
      seq      = '0;
      next_seq = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry == ENTRY_W'(e)) begin
          seq = port_seq[e*SEQ_W +: SEQ_W];
        end
        if (next_entry == ENTRY_W'(e)) begin
          next_seq = port_seq[e*SEQ_W +: SEQ_W];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid[p]  <= 1'b0;
        second_valid[p] <= 1'b0;
      end else begin
        first_valid[p]  <= drain_open && draining_valid[p];
        second_valid[p] <= drain_open && draining_next_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      first_entry[p]  <= entry;
      first_seq[p]    <= seq;
      second_entry[p] <= next_entry;
      second_seq[p]   <= next_seq;
    end
  end

  // CANDIDATES
  logic [PART_PORTS-1:0] head_valid;
  logic [ENTRY_W-1:0]    head_entry [PART_PORTS];
  logic [SEQ_W-1:0]      head_seq   [PART_PORTS];

  for (genvar p = 0; p < PART_PORTS; p++) begin : g_candidate
    logic advance;

    assign advance       = read_valid && read_port == PART_PORT_W'(p);
    assign head_valid[p] = advance ? second_valid[p] : first_valid[p];
    assign head_entry[p] = advance ? second_entry[p] : first_entry[p];
    assign head_seq[p]   = advance ? second_seq[p] : first_seq[p];
  end

  // PAIRWISE COMPARE
  // ahead[i][j]: head i goes before head j, modulo 2**SEQ_W; ties go to the
  // lower port, so each pair has exactly one winner.
  logic [PART_PORTS-1:0] ahead [PART_PORTS];
  logic [PART_PORTS-1:0] win;

  for (genvar i = 0; i < PART_PORTS; i++) begin : g_row
    for (genvar j = 0; j < PART_PORTS; j++) begin : g_col
      if (i < j) begin : g_lower
        logic [SEQ_W-1:0] distance;
        assign distance     = head_seq[j] - head_seq[i];
        assign ahead[i][j] = !distance[SEQ_W-1];
      end else if (i > j) begin : g_upper
        assign ahead[i][j] = !ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
    assign win[i] = head_valid[i] && &(ahead[i] | ~head_valid);
  end

  // SELECT
  // Without a winner (sequence numbers spread beyond the interface rule)
  // the lowest valid port is taken so that the drain still ends.
  logic [PART_PORTS-1:0] choice;
  logic [PART_PORTS-1:0] lowest;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PART_PORTS; p++) begin
      lowest[p] = head_valid[p] && !seen;
      seen      = seen || head_valid[p];
    end
  end

  assign choice     = (|win) ? win : lowest;
  assign next_valid = |head_valid;

  // PICK REGISTER
  logic [PART_PORT_W-1:0] choice_port;
  logic [ENTRY_W-1:0]     choice_entry;
  logic [SEQ_W-1:0]       choice_seq;

  always_comb begin
    choice_port  = '0;
    choice_entry = '0;
    choice_seq   = '0;
    for (int p = 0; p < PART_PORTS; p++) begin
      if (choice[p]) begin
        choice_port  = PART_PORT_W'(p);
        choice_entry = head_entry[p];
        choice_seq   = head_seq[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_port  <= choice_port;
    pick_entry <= choice_entry;
    pick_seq   <= choice_seq;
  end

endmodule
