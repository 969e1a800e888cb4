package dpc_model_pkg;
  import dpc_pkg::*;

  // BOUNDS
  localparam int POLL_BOUND    = 8;
  localparam int POLL_FIRST    = 5;           // earliest response cycle
  localparam int INV_MIN_BUSY  = 12;          // inv_ready low in cycles 1 to 12 at least
  localparam int CONFIG_SETTLE = 12;          // core cycles from an APB completion to the credit logic
  localparam int SEE_SURE      = 3;           // a fill is seen by every poll accepted this many cycles later
  // A poll that waits inside selects its slot late, so it can see a fill accepted up to two cycles
  // after the poll itself.
  localparam int SEE_LATE      = 2;
  localparam int SEQ_SPAN      = 480;         // kept below the 511 window of staged sequence numbers

  // FLOWS
  localparam int GENERAL_FLOWS = 160;
  localparam int HOME_FLOWS    = 2 * PORTS;   // two per port, the rest roam
  // Four more flow slots with fixed, pairwise complementary keys, never chosen by the generators
  localparam int DEEP_FLOW     = GENERAL_FLOWS;
  localparam int FLOWS         = GENERAL_FLOWS + 4;
  localparam logic [FLOW_W-1:0]  DEEP_FLOW_ID  = 11'h5A6;
  localparam logic [QUEUE_W-1:0] DEEP_QUEUE_ID = 6'h29;

  // REGISTER MAP
  localparam logic [11:0] ADDR_PORT_EN0    = 12'h000;
  localparam logic [11:0] ADDR_PORT_EN1    = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h008;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h010;
  localparam logic [11:0] ADDR_WMARK       = 12'h100;

  // BIST_STATUS IDLE BIT
  localparam int IDLE_BIT     = 3;
  localparam int IDLE_HISTORY = 8192;         // cycles of expected values kept for the reads
  localparam int IDLE_EITHER  = 2;            // expected value where either reading is allowed
  // Cycles after a fill, an invalidate or the end of a core reset before the bit shows it
  localparam int IDLE_FILL_LAG  = 2;
  localparam int IDLE_INV_LAG   = 2;
  localparam int IDLE_RESET_LAG = 4;

  typedef struct {
    int unsigned        serial;
    int                 flow_slot;
    logic [TAG_W-1:0]   tag;
    logic [DESC_W-1:0]  data;
    int                 fill_cycle;
    int                 inv;                  // matching invalidate, -1 when none
    bit                 rollback_only;        // a poll has found it draining
  } entry_t;

  typedef struct {
    bit                 valid;
    int                 port;
    int                 flow_slot;
    logic [TAG_W-1:0]   tag;
    logic [DESC_W-1:0]  data;
    int unsigned        serial;
  } fill_item_t;

  typedef struct {
    int                 accept_cycle;
    logic [FLOW_W-1:0]  flow;
    logic [QUEUE_W-1:0] queue;
    logic [PRIO_W-1:0]  prio;
    int                 matched;
    int                 polled;
    int                 rolled;
    bit                 have_last;
    logic [SEQ_W-1:0]   last_seq;
    int                 first_word;
    int                 last_word;
    int                 deadline;
    bit                 closed;
    bit                 late_reported;
  } inv_t;

  typedef struct {
    int                 id;
    logic [11:0]        addr;
    bit                 write;
    logic [31:0]        wdata;
    int                 expect_err;           // -1: from the register map, 0 or 1: fixed, 2: unchecked
  } apb_req_t;

  // SRAM FAULTS
  // Stuck cells that the BIST fault test plants through the hook bound to each register file model
  typedef struct {
    int                 part;
    bit                 high;                 // upper descriptor half
    int                 addr;
    int                 bit_index;
    bit                 value;
  } sram_fault_t;

  sram_fault_t          sram_faults [$];
  logic [2*PARTS-1:0]   sram_hooked = '0;     // bit 2k+1 for the upper half of partition k

  function automatic bit seq_before(logic [SEQ_W-1:0] a, logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] diff;
    diff = b - a;
    return diff != 0 && diff < 512;
  endfunction

  // PSEUDO-RANDOM SOURCE
  // Kept apart from $urandom so that a run repeats exactly on every simulator and netlist.
  class dpc_rng;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
      if (state == 0)
        state = 1;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class dpc_model;
    int          errors;
    int          cycle;
    bit          silent;
    dpc_rng      rng;
    bit          virus_data;

    // FLOW TABLE
    logic [FLOW_W-1:0]  flow_id      [FLOWS];
    logic [QUEUE_W-1:0] flow_queue   [FLOWS];
    logic [SEQ_W-1:0]   flow_next    [FLOWS];
    logic [SEQ_W-1:0]   flow_oldest  [FLOWS];
    int                 flow_home    [FLOWS];
    int                 flow_live    [FLOWS];
    bit                 seq_live     [FLOWS][1 << SEQ_W];
    bit                 port_seq_set [FLOWS][PORTS];
    logic [SEQ_W-1:0]   port_seq     [FLOWS][PORTS];

    // SCHEDULER CREDITS
    int          credits  [PORTS];
    int          reserved [PORTS];
    int unsigned serial;
    int unsigned lane_fills [2];

    // BLOCK CONTENTS
    entry_t      lists [PORTS][$];
    int          polls [PORTS][$];
    int          late_poll [PORTS];
    inv_t        invs [$];
    int          open_inv;
    int          rb_unreturned;

    // REGISTERS
    bit          en        [PORTS];
    int          wm        [PORTS];
    bit          en_allow  [PORTS];
    int          wm_allow  [PORTS];
    int          settle_at [PORTS];
    bit          over_mark [PORTS];         // watermark lowered below the credits already out
    bit          core_in_reset;
    bit          pending;
    apb_req_t    pending_req;
    bit          unknown;
    apb_req_t    unknown_req;
    bit          bist_known;
    logic [2:0]  bist_status;
    logic [7:0]  bist_fail;
    bit          bist_window;
    int          bist_certain_until;
    int          suspect_cycles [$];
    string       suspect_texts [$];
    logic [1:0]  idle_history [IDLE_HISTORY];
    int          fills_at [4];                // fills accepted in the last cycles, by cycle mod 4
    int          idle_blind_until;
    bit          idle_hold;                   // the bench's flag: a BIST start may hold the readies
    int          idle_reads [2][2];           // [BIST_CTRL, BIST_STATUS][value read]
    int          idle_checked;
    int          idle_either;

    // STATISTICS
    int          fills_accepted;
    int          responses_full;
    int          responses_empty;
    int          rb_words;
    int          polls_accepted;
    int          invs_accepted;
    int          max_poll_latency;
    int          longest_poll_port;
    int          longest_poll_cycle;
    int          max_inv_effect;
    int          matched_polls;
    int          latest_matched_delay;
    int          late_sightings [SEE_LATE + 1];
    string       late_example [SEE_LATE + 1];
    int          min_poll_latency;

    function new(int unsigned seed);
      rng = new(seed);
      errors = 0;
      cycle = 0;
      silent = 0;
      virus_data = 0;
      serial = 0;
      lane_fills[0] = 0;
      lane_fills[1] = 0;
      fills_accepted = 0;
      responses_full = 0;
      responses_empty = 0;
      rb_words = 0;
      polls_accepted = 0;
      invs_accepted = 0;
      max_poll_latency = 0;
      longest_poll_port = -1;
      longest_poll_cycle = -1;
      max_inv_effect = 0;
      matched_polls = 0;
      latest_matched_delay = -1000;
      for (int k = 0; k <= SEE_LATE; k++) begin
        late_sightings[k] = 0;
        late_example[k] = "";
      end
      min_poll_latency = 1000;
      pending = 0;
      unknown = 0;
      bist_window = 0;
      core_in_reset = 1;
      idle_blind_until = 0;
      idle_hold = 0;
      idle_checked = 0;
      idle_either = 0;
      for (int i = 0; i < IDLE_HISTORY; i++)
        idle_history[i] = IDLE_EITHER;
      for (int a = 0; a < 2; a++)
        for (int v = 0; v < 2; v++)
          idle_reads[a][v] = 0;
      init_flows();
      drop_contents();
      reset_registers();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40 && !silent)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // FLOW SET-UP
    // Flow slots are unique in {flow, queue}; every eighth slot shares its flow with the next one and
    // every sixteenth shares its queue, so that invalidates must compare both fields.
    function void init_flows();
      for (int f = 0; f < GENERAL_FLOWS; f++) begin
        bit unique_key;
        do begin
          flow_id[f] = FLOW_W'(rng.next());
          flow_queue[f] = QUEUE_W'(rng.next());
          if (f % 8 == 1)
            flow_id[f] = flow_id[f-1];
          if (f % 16 == 3)
            flow_queue[f] = flow_queue[f-1];
          unique_key = 1;
          for (int g = 0; g < f; g++)
            if (flow_id[g] == flow_id[f] && flow_queue[g] == flow_queue[f])
              unique_key = 0;
        end while (!unique_key);
        flow_next[f] = SEQ_W'(rng.next());
        flow_oldest[f] = flow_next[f];
        flow_home[f] = (f < HOME_FLOWS) ? f / 2 : rng.below(PORTS);
        flow_live[f] = 0;
        for (int s = 0; s < (1 << SEQ_W); s++)
          seq_live[f][s] = 0;
        for (int p = 0; p < PORTS; p++)
          port_seq_set[f][p] = 0;
      end

      // deep flows: X0, Y0 = ~X0, X1, Y1 = ~X1, with X1 one flow bit away from X0
      for (int f = DEEP_FLOW; f < FLOWS; f++) begin
        int pair;
        pair = (f - DEEP_FLOW) / 2;
        flow_id[f] = DEEP_FLOW_ID ^ FLOW_W'(pair);
        flow_queue[f] = DEEP_QUEUE_ID;
        if ((f - DEEP_FLOW) % 2 == 1) begin
          flow_id[f] = ~flow_id[f];
          flow_queue[f] = ~flow_queue[f];
        end
        flow_next[f] = 0;
        flow_oldest[f] = 0;
        flow_home[f] = -1;
        flow_live[f] = 0;
        for (int s = 0; s < (1 << SEQ_W); s++)
          seq_live[f][s] = 0;
        for (int p = 0; p < PORTS; p++)
          port_seq_set[f][p] = 0;
        for (int g = 0; g < f; g++)
          if (flow_id[g] == flow_id[f] && flow_queue[g] == flow_queue[f])
            fail($sformatf("flow slots %0d and %0d share a key", g, f));
      end
    endfunction

    function int find_flow(logic [FLOW_W-1:0] flow, logic [QUEUE_W-1:0] queue);
      for (int f = 0; f < FLOWS; f++)
        if (flow_id[f] == flow && flow_queue[f] == queue)
          return f;
      return -1;
    endfunction

    function bit flow_can_fill(int f);
      logic [SEQ_W-1:0] span;
      span = flow_next[f] - flow_oldest[f];
      return span < SEQ_SPAN;
    endfunction

    function void flow_leave(int f, logic [SEQ_W-1:0] seq);
      if (!seq_live[f][seq])
        return;
      seq_live[f][seq] = 0;
      flow_live[f]--;
      while (flow_oldest[f] != flow_next[f] && !seq_live[f][flow_oldest[f]])
        flow_oldest[f] = flow_oldest[f] + 1'b1;
    endfunction

    // CONTENTS AND CREDITS AT CORE RESET
    function void drop_contents();
      for (int p = 0; p < PORTS; p++) begin
        lists[p].delete();
        polls[p].delete();
        late_poll[p] = -1;
        credits[p] = 0;
        reserved[p] = 0;
      end
      for (int f = 0; f < FLOWS; f++) begin
        for (int s = 0; s < (1 << SEQ_W); s++)
          seq_live[f][s] = 0;
        for (int p = 0; p < PORTS; p++)
          port_seq_set[f][p] = 0;
        flow_live[f] = 0;
        flow_oldest[f] = flow_next[f];
      end
      for (int i = 0; i < invs.size(); i++)
        invs[i].closed = 1;
      open_inv = -1;
      rb_unreturned = 0;
      for (int i = 0; i < 4; i++)
        fills_at[i] = 0;
    endfunction

    function void reset_registers();
      for (int p = 0; p < PORTS; p++) begin
        en[p] = 0;
        wm[p] = ENTRIES;
        en_allow[p] = 0;
        wm_allow[p] = ENTRIES;
        settle_at[p] = 0;
        over_mark[p] = 0;
      end
      unknown = 0;
      bist_known = 1;
      bist_status = 0;
      bist_fail = 0;
      bist_window = 0;
      bist_certain_until = -1;
      suspect_cycles.delete();
      suspect_texts.delete();
    endfunction

    function void core_reset_assert();
      core_in_reset = 1;
      bist_window = 0;
      suspect_cycles.delete();
      suspect_texts.delete();
      drop_contents();
    endfunction

    function void core_reset_release();
      core_in_reset = 0;
      idle_blind_until = cycle + IDLE_RESET_LAG;
      reset_registers();
      for (int p = 0; p < PORTS; p++)
        settle_at[p] = cycle + CONFIG_SETTLE;
      if (pending)
        open_window(pending_req);
    endfunction

    // FILLS
    function int available(int port);
      return credits[port] - reserved[port];
    endfunction

    function logic [DESC_W-1:0] make_data(int lane);
      logic [DESC_W-1:0] data;
      if (virus_data) begin
        // alternating halves per lane, with the serial in the low bits to keep entries apart
        data = (lane_fills[lane][0] ^ lane[0]) ? {DESC_W/2{2'b10}} : {DESC_W/2{2'b01}};
        data[15:0] = data[15:0] ^ serial[15:0];
      end
      else begin
        data = {rng.next(), rng.next(), rng.next(), serial};
      end
      lane_fills[lane]++;
      return data;
    endfunction

    function fill_item_t new_fill(int port, int f, int lane);
      fill_item_t item;
      logic [SEQ_W-1:0] seq;
      seq = flow_next[f];
      flow_next[f] = flow_next[f] + 1'b1;
      seq_live[f][seq] = 1;
      flow_live[f]++;
      serial++;
      item.valid = 1;
      item.port = port;
      item.flow_slot = f;
      item.serial = serial;
      item.tag = {flow_id[f], flow_queue[f], PRIO_W'(rng.next()), seq};
      item.data = make_data(lane);
      reserved[port]++;
      return item;
    endfunction

    function void fill_accept(fill_item_t item);
      entry_t entry;
      int f;
      logic [SEQ_W-1:0] seq;
      f = item.flow_slot;
      seq = item.tag[SEQ_W-1:0];
      if (credits[item.port] <= 0)
        fail($sformatf("bench filled port %0d without a credit", item.port));
      if (port_seq_set[f][item.port] && !seq_before(port_seq[f][item.port], seq))
        fail($sformatf("bench broke the fill order of flow slot %0d at port %0d", f, item.port));
      port_seq_set[f][item.port] = 1;
      port_seq[f][item.port] = seq;
      credits[item.port]--;
      reserved[item.port]--;
      entry.serial = item.serial;
      entry.flow_slot = f;
      entry.tag = item.tag;
      entry.data = item.data;
      entry.fill_cycle = cycle;
      entry.inv = -1;
      entry.rollback_only = 0;
      lists[item.port].push_back(entry);
      fills_at[cycle % 4]++;
      fills_accepted++;
    endfunction

    // POLLS AND RESPONSES
    function void poll_accept(int port);
      polls[port].push_back(cycle);
      polls_accepted++;
    endfunction

    function int visible_count(int port);
      int count;
      count = 0;
      for (int i = 0; i < lists[port].size(); i++)
        if (lists[port][i].inv < 0 && !lists[port][i].rollback_only
            && lists[port][i].fill_cycle <= cycle - SEE_SURE)
          count++;
      return count;
    endfunction

    function int takeable_count(int port);
      int count;
      count = 0;
      for (int i = 0; i < lists[port].size(); i++)
        if (lists[port][i].inv < 0)
          count++;
      return count;
    endfunction

    function int matched_count(int port);
      int count;
      count = 0;
      for (int i = 0; i < lists[port].size(); i++)
        if (lists[port][i].inv >= 0)
          count++;
      return count;
    endfunction

    function void response(int lane, bit empty, logic [RSP_W-1:0] word);
      int port;
      int accept;
      int latency;
      int k;
      logic [DESC_W-1:0] desc;
      entry_t entry;
      port = int'(word[RSP_W-1 -: PORT_W]);
      desc = word[DESC_W-1:0];
      if (polls[port].size() == 0) begin
        fail($sformatf("response on lane %0d for port %0d, which has no poll outstanding", lane, port));
        return;
      end
      accept = polls[port].pop_front();
      latency = cycle - accept;
      if (latency < min_poll_latency)
        min_poll_latency = latency;
      if (latency < POLL_FIRST)
        fail($sformatf("poll of port %0d accepted in cycle %0d answered after %0d cycles", port, accept, latency));
      if (latency > max_poll_latency) begin
        max_poll_latency = latency;
        longest_poll_port = port;
        longest_poll_cycle = accept;
      end
      if (latency > POLL_BOUND && late_poll[port] != accept)
        fail($sformatf("poll of port %0d accepted in cycle %0d answered after %0d cycles", port, accept, latency));

      // empty response
      if (empty) begin
        responses_empty++;
        if (desc != 0)
          fail($sformatf("empty response for port %0d carries a nonzero descriptor", port));
        for (int i = 0; i < lists[port].size(); i++) begin
          if (lists[port][i].fill_cycle <= accept - SEE_SURE) begin
            if (lists[port][i].inv < 0 && !lists[port][i].rollback_only)
              fail($sformatf("poll of port %0d accepted in cycle %0d answered empty, entry %0d staged since cycle %0d",
                             port, accept, lists[port][i].serial, lists[port][i].fill_cycle));
            else
              lists[port][i].rollback_only = 1;
          end
        end
        return;
      end

      // descriptor response
      k = -1;
      for (int i = 0; i < lists[port].size(); i++)
        if (k < 0 && lists[port][i].data == desc)
          k = i;
      if (k < 0) begin
        fail($sformatf("poll of port %0d accepted in cycle %0d returned descriptor %h, which is not staged there",
                       port, accept, desc));
        return;
      end
      entry = lists[port][k];
      if (entry.fill_cycle > accept + SEE_LATE)
        fail($sformatf("poll of port %0d accepted in cycle %0d returned entry %0d filled in cycle %0d",
                       port, accept, entry.serial, entry.fill_cycle));
      if (entry.fill_cycle >= accept && entry.fill_cycle <= accept + SEE_LATE) begin
        if (late_sightings[entry.fill_cycle - accept] == 0)
          late_example[entry.fill_cycle - accept] = $sformatf("port %0d, poll accepted in cycle %0d, answered in cycle %0d",
                                                               port, accept, cycle);
        late_sightings[entry.fill_cycle - accept]++;
      end
      if (entry.rollback_only)
        fail($sformatf("poll of port %0d returned entry %0d, which an earlier poll found draining", port, entry.serial));
      if (entry.inv >= 0) begin
        int delay;
        delay = accept - invs[entry.inv].accept_cycle;
        if (delay >= 1)
          fail($sformatf("poll of port %0d accepted %0d cycles after invalidate %0d returned its entry %0d",
                         port, delay, entry.inv, entry.serial));
        if (delay + 1 > max_inv_effect)
          max_inv_effect = delay + 1;
        if (delay > latest_matched_delay)
          latest_matched_delay = delay;
        invs[entry.inv].polled++;
        matched_polls++;
      end
      for (int j = 0; j < k; j++) begin
        if (lists[port][j].inv < 0)
          fail($sformatf("poll of port %0d accepted in cycle %0d passed over staged entry %0d for entry %0d",
                         port, accept, lists[port][j].serial, entry.serial));
        else
          lists[port][j].rollback_only = 1;
      end
      lists[port].delete(k);
      flow_leave(entry.flow_slot, entry.tag[SEQ_W-1:0]);
      responses_full++;
    endfunction

    // INVALIDATES AND ROLLBACK
    function void inv_accept(logic [FLOW_W-1:0] flow, logic [QUEUE_W-1:0] queue, logic [PRIO_W-1:0] prio);
      inv_t inv;
      int index;
      if (open_inv >= 0)
        fail($sformatf("invalidate accepted while invalidate %0d is still in flight", open_inv));
      index = invs.size();
      inv.accept_cycle = cycle;
      inv.flow = flow;
      inv.queue = queue;
      inv.prio = prio;
      inv.matched = 0;
      inv.polled = 0;
      inv.rolled = 0;
      inv.have_last = 0;
      inv.last_seq = 0;
      inv.first_word = -1;
      inv.last_word = -1;
      inv.closed = 0;
      inv.late_reported = 0;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < lists[p].size(); i++)
          if (lists[p][i].inv < 0 && lists[p][i].tag[TAG_W-1:TAG_QUEUE_LO] == {flow, queue}) begin
            lists[p][i].inv = index;
            inv.matched++;
          end
      inv.deadline = cycle + 80 + 3 * inv.matched;
      invs.push_back(inv);
      open_inv = index;
      invs_accepted++;
    endfunction

    function void rb_stall();
      if (open_inv >= 0)
        invs[open_inv].deadline++;
    endfunction

    function void rb_word(logic [RB_W-1:0] word);
      logic [TAG_W-1:0] tag;
      logic [DESC_W-1:0] desc;
      logic [SEQ_W-1:0] seq;
      int found_port;
      int found_index;
      entry_t entry;
      rb_words++;
      rb_unreturned++;
      if (rb_unreturned > RB_CREDITS)
        fail($sformatf("rollback word sent with %0d words uncredited", rb_unreturned));
      tag = word[RB_W-1 -: TAG_W];
      desc = word[DESC_W-1:0];
      seq = tag[SEQ_W-1:0];
      if (open_inv < 0) begin
        fail($sformatf("rollback word (flow %h queue %h seq %0d) with no invalidate in flight",
                       tag[TAG_W-1 -: FLOW_W], tag[TAG_QUEUE_LO +: QUEUE_W], seq));
        return;
      end
      found_port = -1;
      found_index = -1;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < lists[p].size(); i++)
          if (found_port < 0 && lists[p][i].inv == open_inv
              && lists[p][i].tag[TAG_W-1:TAG_QUEUE_LO] == tag[TAG_W-1:TAG_QUEUE_LO]
              && lists[p][i].tag[SEQ_W-1:0] == seq) begin
            found_port = p;
            found_index = i;
          end
      if (found_port < 0) begin
        fail($sformatf("rollback word (flow %h queue %h seq %0d) matches no entry drained by invalidate %0d",
                       tag[TAG_W-1 -: FLOW_W], tag[TAG_QUEUE_LO +: QUEUE_W], seq, open_inv));
        return;
      end
      entry = lists[found_port][found_index];
      if (desc != entry.data)
        fail($sformatf("rollback word of entry %0d carries descriptor %h, expected %h", entry.serial, desc, entry.data));
      if (tag[TAG_PRIO_LO +: PRIO_W] != invs[open_inv].prio)
        fail($sformatf("rollback word of entry %0d has priority %0d, expected %0d",
                       entry.serial, tag[TAG_PRIO_LO +: PRIO_W], invs[open_inv].prio));
      if (invs[open_inv].have_last && !seq_before(invs[open_inv].last_seq, seq))
        fail($sformatf("rollback word seq %0d follows seq %0d of invalidate %0d", seq, invs[open_inv].last_seq, open_inv));
      invs[open_inv].have_last = 1;
      invs[open_inv].last_seq = seq;
      invs[open_inv].rolled++;
      if (invs[open_inv].first_word < 0)
        invs[open_inv].first_word = cycle;
      invs[open_inv].last_word = cycle;
      lists[found_port].delete(found_index);
      flow_leave(entry.flow_slot, seq);
    endfunction

    function void rb_credit_returned();
      rb_unreturned--;
    endfunction

    function void inv_ready_rise();
      int left;
      if (open_inv < 0)
        return;
      left = 0;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < lists[p].size(); i++)
          if (lists[p][i].inv == open_inv)
            left++;
      if (left != 0)
        fail($sformatf("inv_ready rose with %0d of %0d matched entries of invalidate %0d neither polled nor rolled back",
                       left, invs[open_inv].matched, open_inv));
      invs[open_inv].closed = 1;
      open_inv = -1;
    endfunction

    function int open_age();
      if (open_inv < 0)
        return -1;
      return cycle - invs[open_inv].accept_cycle;
    endfunction

    // BIST RUN
    // BIST certainly runs until shortly before the March can end, and up to the setup phase of any
    // status read that returns busy; an event after that is held until a later read settles it.
    function void bist_open(int certain_cycles);
      bist_window = 1;
      bist_certain_until = cycle + certain_cycles;
      suspect_cycles.delete();
      suspect_texts.delete();
    endfunction

    function void bist_suspect(string message);
      if (cycle <= bist_certain_until)
        fail(message);
      else begin
        suspect_cycles.push_back(cycle);
        suspect_texts.push_back(message);
      end
    endfunction

    function void bist_confirm(int before_cycle);
      while (suspect_cycles.size() != 0 && suspect_cycles[0] < before_cycle) begin
        errors++;
        if (errors <= 40 && !silent)
          $display("ERROR cycle %0d: %s", suspect_cycles[0], suspect_texts[0]);
        void'(suspect_cycles.pop_front());
        void'(suspect_texts.pop_front());
      end
    endfunction

    function void bist_close();
      bist_window = 0;
      suspect_cycles.delete();
      suspect_texts.delete();
    endfunction

    // CREDITS
    function void credit(int port);
      int lower;
      credits[port]++;
      if (bist_window)
        bist_suspect($sformatf("credit for port %0d while BIST runs", port));
      if (!en_allow[port])
        fail($sformatf("credit for disabled port %0d", port));
      lower = credits[port] + lists[port].size() - polls[port].size() - matched_count(port);
      if (lower > wm_allow[port])
        fail($sformatf("credit for port %0d makes at least %0d outstanding, watermark %0d", port, lower, wm_allow[port]));
    endfunction

    // Credits already sent stay valid when the watermark is lowered, so the count may stay above it
    // until entries leave.
    function void check_credit_balance(string where);
      for (int p = 0; p < PORTS; p++) begin
        int held;
        held = credits[p] + lists[p].size();
        if (over_mark[p] && held <= wm[p])
          over_mark[p] = 0;
        if (en[p] && settle_at[p] <= cycle && held != wm[p] && !(over_mark[p] && held > wm[p] && held <= ENTRIES))
          fail($sformatf("%s: port %0d holds %0d credits and %0d entries, watermark %0d",
                         where, p, credits[p], lists[p].size(), wm[p]));
      end
    endfunction

    // REGISTER MODEL
    function bit write_target(apb_req_t req, output int first, output int count);
      first = 0;
      count = 0;
      if (!req.write)
        return 0;
      if (req.addr[11:2] == ADDR_PORT_EN0[11:2]) begin
        first = 0;
        count = 32;
        return 1;
      end
      if (req.addr[11:2] == ADDR_PORT_EN1[11:2]) begin
        first = 32;
        count = 32;
        return 1;
      end
      if (req.addr[11:8] == 4'h1 && req.wdata <= ENTRIES) begin
        first = int'(req.addr[7:2]);
        count = 1;
        return 1;
      end
      return 0;
    endfunction

    function void open_window(apb_req_t req);
      int first;
      int count;
      if (!write_target(req, first, count))
        return;
      for (int p = first; p < first + count; p++) begin
        if (count == 32)
          en_allow[p] = en_allow[p] | req.wdata[p - first];
        else if (req.wdata > wm_allow[p])
          wm_allow[p] = int'(req.wdata);
        settle_at[p] = 32'h7fff_ffff;
      end
    endfunction

    function void apply_write(apb_req_t req);
      int first;
      int count;
      if (!write_target(req, first, count))
        return;
      for (int p = first; p < first + count; p++) begin
        if (count == 32)
          en[p] = req.wdata[p - first];
        else begin
          if (int'(req.wdata) < wm[p])
            over_mark[p] = 1;
          wm[p] = int'(req.wdata);
        end
        settle_at[p] = cycle + CONFIG_SETTLE;
      end
    endfunction

    function void close_window(apb_req_t req);
      int first;
      int count;
      if (!write_target(req, first, count))
        return;
      for (int p = first; p < first + count; p++)
        if (settle_at[p] > cycle + CONFIG_SETTLE)
          settle_at[p] = cycle + CONFIG_SETTLE;
    endfunction

    function void apb_start(apb_req_t req);
      pending = 1;
      pending_req = req;
      open_window(req);
    endfunction

    function bit map_error(apb_req_t req);
      logic [9:0] word;
      word = req.addr[11:2];
      if (word == ADDR_PORT_EN0[11:2] || word == ADDR_PORT_EN1[11:2])
        return 0;
      if (word == ADDR_BIST_CTRL[11:2])
        return 0;
      if (word == ADDR_BIST_STATUS[11:2] || word == ADDR_BIST_FAIL[11:2])
        return req.write;
      if (req.addr[11:8] == 4'h1)
        return req.write && req.wdata > ENTRIES;
      return 1;
    endfunction

    function bit read_value(apb_req_t req, output logic [31:0] value);
      logic [9:0] word;
      word = req.addr[11:2];
      value = 0;
      if (word == ADDR_PORT_EN0[11:2]) begin
        for (int p = 0; p < 32; p++)
          value[p] = en[p];
        return 1;
      end
      if (word == ADDR_PORT_EN1[11:2]) begin
        for (int p = 0; p < 32; p++)
          value[p] = en[32 + p];
        return 1;
      end
      if (word == ADDR_BIST_CTRL[11:2] || word == ADDR_BIST_STATUS[11:2]) begin
        value = {29'b0, bist_status};
        return bist_known;
      end
      if (word == ADDR_BIST_FAIL[11:2]) begin
        value = {24'b0, bist_fail};
        return bist_known;
      end
      if (req.addr[11:8] == 4'h1) begin
        value = 32'(wm[req.addr[7:2]]);
        return 1;
      end
      return 1;
    endfunction

    function void apb_done(apb_req_t req, logic [31:0] rdata, bit err);
      logic [31:0] expected;
      bit expect_err;
      pending = 0;
      expect_err = (req.expect_err < 0) ? map_error(req) : req.expect_err[0];
      if (req.expect_err != 2 && err != expect_err)
        fail($sformatf("APB %0s of %h (data %h) ended with PSLVERR %0d, expected %0d",
                       req.write ? "write" : "read", req.addr, req.wdata, err, expect_err));
      if (!req.write) begin
        bit resolved;
        resolved = 0;
        if (unknown && req.addr[11:2] == unknown_req.addr[11:2]) begin
          apb_req_t probe;
          logic [31:0] previous;
          probe = req;
          void'(read_value(probe, previous));
          if (rdata != previous) begin
            apply_write(unknown_req);
            void'(read_value(probe, expected));
            if (rdata != expected)
              fail($sformatf("APB read of %h after an interrupted write gave %h, expected %h or %h",
                             req.addr, rdata, previous, expected));
          end
          else begin
            close_window(unknown_req);
          end
          unknown = 0;
          resolved = 1;
        end
        if (!resolved && read_value(req, expected)) begin
          logic [31:0] judged;
          judged = '1;
          if (map_error(req))
            expected = 0;
          else if (idle_word(req))
            judged[IDLE_BIT] = 1'b0;
          if ((rdata & judged) != expected)
            fail($sformatf("APB read of %h gave %h, expected %h", req.addr, rdata, expected));
        end
      end
      if (req.write && !err && !core_in_reset)
        apply_write(req);
      else
        close_window(req);
    endfunction

    // An access cut by the APB reset either took full effect or none; a later read settles which.
    function void apb_abandon(apb_req_t req);
      int first;
      int count;
      pending = 0;
      if (write_target(req, first, count)) begin
        unknown = 1;
        unknown_req = req;
      end
    endfunction

    // IDLE BIT
    // The bit read at the edge that ends cycle t is the start check's condition of cycle t-1, kept
    // here from the port events as 0, 1 or either, one cycle ahead.
    function bit idle_word(apb_req_t req);
      return !req.write && (req.addr[11:2] == ADDR_BIST_CTRL[11:2] || req.addr[11:2] == ADDR_BIST_STATUS[11:2]);
    endfunction

    function logic [1:0] idle_predict();
      int next;
      int old;
      bit busy;
      bit either;
      next = cycle + 1;
      if (core_in_reset || next <= idle_blind_until)
        return IDLE_EITHER;

      // entries, by the cycle of their fill
      old = staged_total() - fills_at[cycle % 4] - fills_at[(cycle + 3) % 4] - fills_at[(cycle + 2) % 4];
      busy = old > 0 || fills_at[(next + 4 - IDLE_FILL_LAG) % 4] > 0;
      either = fills_at[(next + 3 - IDLE_FILL_LAG) % 4] > 0;

      // an invalidate until inv_ready rises, which a BIST hold can delay
      if (open_inv >= 0 && next - invs[open_inv].accept_cycle >= IDLE_INV_LAG) begin
        if (idle_hold && cycle - invs[open_inv].accept_cycle >= INV_MIN_BUSY)
          either = 1;
        else
          busy = 1;
      end

      if (busy)
        return 2'd0;
      return either ? IDLE_EITHER : 2'd1;
    endfunction

    // A read taken near an apb_clk edge that meets a core_clk edge may be one cycle later.
    function void idle_check(apb_req_t req, logic [31:0] rdata, int taken, bit maybe_later);
      logic [1:0] expected;
      logic [1:0] later;
      int where;
      where = (req.addr[11:2] == ADDR_BIST_STATUS[11:2]) ? 1 : 0;
      idle_reads[where][rdata[IDLE_BIT]]++;
      if (taken > cycle || cycle - taken >= IDLE_HISTORY - 2) begin
        fail($sformatf("APB read of %h taken in cycle %0d, outside the idle history", req.addr, taken));
        return;
      end
      expected = idle_history[taken % IDLE_HISTORY];
      later = idle_history[(taken + 1) % IDLE_HISTORY];
      if (expected == IDLE_EITHER || (maybe_later && later != expected)) begin
        idle_either++;
        return;
      end
      idle_checked++;
      if (rdata[IDLE_BIT] != expected[0])
        fail($sformatf("APB read of %h taken in cycle %0d gave idle %0d, expected %0d", req.addr, taken,
                       rdata[IDLE_BIT], expected[0]));
    endfunction

    // CYCLE CHECKS
    function void tick();
      for (int p = 0; p < PORTS; p++) begin
        if (polls[p].size() != 0 && cycle - polls[p][0] > POLL_BOUND && late_poll[p] != polls[p][0]) begin
          late_poll[p] = polls[p][0];
          fail($sformatf("poll of port %0d accepted in cycle %0d unanswered after %0d cycles",
                         p, polls[p][0], POLL_BOUND));
        end
        if (settle_at[p] <= cycle && !(unknown && write_covers(unknown_req, p))) begin
          en_allow[p] = en[p];
          wm_allow[p] = wm[p];
        end
      end
      if (open_inv >= 0 && cycle > invs[open_inv].deadline && !invs[open_inv].late_reported) begin
        invs[open_inv].late_reported = 1;
        fail($sformatf("invalidate %0d accepted in cycle %0d with %0d matched entries has not finished",
                       open_inv, invs[open_inv].accept_cycle, invs[open_inv].matched));
      end
      idle_history[(cycle + 1) % IDLE_HISTORY] = idle_predict();
      fills_at[(cycle + 1) % 4] = 0;
    endfunction

    function bit write_covers(apb_req_t req, int port);
      int first;
      int count;
      if (!write_target(req, first, count))
        return 0;
      return port >= first && port < first + count;
    endfunction

    function int outstanding_polls();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++)
        count += polls[p].size();
      return count;
    endfunction

    function int staged_total();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++)
        count += lists[p].size();
      return count;
    endfunction
  endclass

endpackage
