module dpc_tb;
  import dpc_pkg::*;
  import dpc_model_pkg::*;

  // GENERATOR MODES
  localparam int OFF       = 0;
  localparam int RANDOM    = 1;
  localparam int ROTATE    = 2;
  localparam int VISIBLE   = 3;
  localparam int DRAIN     = 4;
  localparam int FAST      = 2;
  localparam int SPREAD    = 5;               // fill mode of the virus: every flow staged in every partition
  localparam int ROUND     = 5;               // invalidate mode of the virus: its flows in turn
  localparam int IMMEDIATE = 0;
  localparam int HOLD      = 2;

  // RESET LENGTHS
  // The counts in core_clk cycles follow from both periods (set_reset_counts), so that one bench serves both grades.
  localparam real APB_PERIOD_NS = 10.0;
  localparam int  APB_RESET_MIN = 4;
  int            core_reset_min;              // 4 apb_clk periods in core cycles, plus 4
  int            core_to_apb_reset;           // last cycle in which an access may complete after a core reset starts
  int            core_to_apb_clear;           // the APB side has certainly seen the core reset

  localparam logic [PORTS-1:0] ALL_PORTS = '1;

  // ACTIVITY WINDOW
  // The sustained run counts port activity over a window that starts once the last generator has run for
  // ACTIVITY_SETTLE cycles; the virus has a window of its own (below).
  localparam int ACTIVITY_SETTLE = 150;
  localparam int ACTIVITY_WINDOW = 1000;

  // POWER VIRUS MIX
  // The virus stages every port full from VIRUS_FLOWS flows, each with entries at every port, then runs
  // fills, polls and back-to-back invalidates of those flows in turn. An invalidate then matches about the
  // staged entries over VIRUS_FLOWS. The window opens VIRUS_SETTLE cycles after polls and invalidates start
  // and lasts VIRUS_WINDOW cycles. The mix is argued in the plan (Power virus), where 4 flows drew the most
  // power of the mixes tried; +virus_flows=N, +virus_settle=N and +virus_window=N try another.
  localparam int VIRUS_FLOWS  = 4;
  localparam int VIRUS_SETTLE = 24;
  localparam int VIRUS_WINDOW = 600;

  // CLOCKS, RESETS AND DUT PORTS
  logic                 core_clk;
  logic                 core_rst_n;
  logic                 apb_clk;
  logic                 apb_rst_n;

  logic                 fill0_valid;
  logic                 fill0_ready;
  logic [PORT_W-1:0]    fill0_port;
  logic [TAG_W-1:0]     fill0_tag;
  logic [DESC_W-1:0]    fill0_data;
  logic                 fill1_valid;
  logic                 fill1_ready;
  logic [PORT_W-1:0]    fill1_port;
  logic [TAG_W-1:0]     fill1_tag;
  logic [DESC_W-1:0]    fill1_data;
  logic [PORTS-1:0]     fill_credit;

  logic                 inv_valid;
  logic                 inv_ready;
  logic [FLOW_W-1:0]    inv_flow;
  logic [QUEUE_W-1:0]   inv_queue;
  logic [PRIO_W-1:0]    inv_prio;

  logic                 rb_valid;
  logic [RB_W-1:0]      rb_data;
  logic                 rb_credit;

  logic                 poll0_valid;
  logic                 poll0_ready;
  logic [PORT_W-1:0]    poll0_port;
  logic                 poll1_valid;
  logic                 poll1_ready;
  logic [PORT_W-1:0]    poll1_port;
  logic                 rsp0_valid;
  logic                 rsp0_empty;
  logic [RSP_W-1:0]     rsp0_data;
  logic                 rsp1_valid;
  logic                 rsp1_empty;
  logic [RSP_W-1:0]     rsp1_data;

  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;

  logic                 scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  thrasher_dpc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .fill0_valid (fill0_valid),
    .fill0_ready (fill0_ready),
    .fill0_port  (fill0_port),
    .fill0_tag   (fill0_tag),
    .fill0_data  (fill0_data),
    .fill1_valid (fill1_valid),
    .fill1_ready (fill1_ready),
    .fill1_port  (fill1_port),
    .fill1_tag   (fill1_tag),
    .fill1_data  (fill1_data),
    .fill_credit (fill_credit),
    .inv_valid   (inv_valid),
    .inv_ready   (inv_ready),
    .inv_flow    (inv_flow),
    .inv_queue   (inv_queue),
    .inv_prio    (inv_prio),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .rb_credit   (rb_credit),
    .poll0_valid (poll0_valid),
    .poll0_ready (poll0_ready),
    .poll0_port  (poll0_port),
    .poll1_valid (poll1_valid),
    .poll1_ready (poll1_ready),
    .poll1_port  (poll1_port),
    .rsp0_valid  (rsp0_valid),
    .rsp0_empty  (rsp0_empty),
    .rsp0_data   (rsp0_data),
    .rsp1_valid  (rsp1_valid),
    .rsp1_empty  (rsp1_empty),
    .rsp1_data   (rsp1_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  typedef struct {
    int port;
    int flow_slot;
    int not_before;
    int seq;                                  // -1 for the flow's next number
  } fill_request_t;

  typedef struct {
    bit valid;
    int port;
  } poll_item_t;

  typedef struct {
    int port;
    int not_before;
  } poll_request_t;

  typedef struct {
    bit                 valid;
    logic [FLOW_W-1:0]  flow;
    logic [QUEUE_W-1:0] queue;
    logic [PRIO_W-1:0]  prio;
  } inv_item_t;

  typedef struct {
    inv_item_t item;
    int        not_before;
  } inv_request_t;

  dpc_model      model;
  string         test_name;
  int unsigned   seed;
  real           core_period_ns;
  int            cycle;
  int            cycle_limit;
  int            trace_from;
  int            trace_to;
  bit            finished;
  event          stepped;

  fill_item_t    fill_cur [2];
  poll_item_t    poll_cur [2];
  inv_item_t     inv_cur;
  fill_request_t fill_plan [2][$];
  poll_request_t poll_plan [2][$];
  inv_request_t  inv_plan [$];

  int            fill_mode;
  int            poll_mode;
  int            inv_mode;
  int            rb_mode;
  int            fill_percent;
  int            poll_percent;
  int            inv_percent;
  int            rb_percent;
  int            same_partition_percent;
  logic [PORTS-1:0] fill_mask;
  logic [PORTS-1:0] poll_mask [2];
  int            fill_rotor;
  int            poll_rotor [2];
  int            rb_manual;
  int            virus_flows;
  int            virus_turn;                  // flow of the virus's next invalidate
  int            virus_port_fills [PORTS];

  int            fill_accept_cycle [2];
  int            inv_accept_cycle;
  int            fill_ready_fall;
  int            fill_before_fall;
  bit            last_fill_ready;

  bit            bench_live;
  int            core_reset_start;
  int            core_reset_end;

  // values held between transfers
  logic [RB_W-1:0] last_rb_data;
  bit            last_rb_known;
  logic [31:0]   apb_hold_data;
  bit            apb_hold_err;
  bit            apb_hold_known;
  bit            apb_clear_due;
  bit            inv_late_reported;
  bit            inv_idle_reported;

  // port activity in the measurement window
  bit            activity_on;
  int            activity_cycles;
  int            poll_valid_cycles [2];
  int            poll_transfers [2];
  int            fill_valid_cycles [2];
  int            fill_transfers [2];
  int            inv_valid_cycles;
  int            inv_transfers;
  longint        fill_toggled_bits [2];
  logic [DESC_W-1:0] last_fill_data [2];
  int            rb_words_seen;
  int            empty_responses;
  int            part0_polls;                 // ports 0 to 7 (u_part0)
  int            part0_fills;
  int            full_responses [2];
  longint        staged_sum;
  longint        matched_sum;

  // deep occupancy rounds
  int            deep_rank [FLOWS - DEEP_FLOW][PORTS];

  // sampled at the negedge, constant through the cycle
  bit            sample_fill_ready [2];
  bit            sample_poll_ready [2];
  bit            sample_inv_ready;

  // APB MASTER STATE
  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_ENDING = 3;
  localparam int APB_SLOTS  = 4096;

  apb_req_t      apb_queue [$];
  apb_req_t      apb_cur;
  int            apb_state;
  int            apb_next_id;
  int            apb_cycle;
  int            apb_wait;
  int            apb_quiet_until;
  int            apb_reset_left;
  int            apb_reset_request;
  int            apb_reset_offset;
  int            apb_reset_id;
  int            apb_reset_base;
  int            apb_start_core [APB_SLOTS];
  int            apb_end_core [APB_SLOTS];
  bit            apb_finished [APB_SLOTS];
  bit            apb_cut [APB_SLOTS];
  bit            apb_started [APB_SLOTS];
  logic [31:0]   apb_result [APB_SLOTS];
  bit            apb_error [APB_SLOTS];
  int            apb_taken [APB_SLOTS];       // core cycle in which the core took a status read

  // CLOCK EDGES
  // Rising edges of both clocks, kept to find the core cycle in which the core took a read.
  localparam int CORE_EDGES = 64;
  localparam realtime EDGE_TOLERANCE = 1.5ps;
  realtime       core_rise_time [CORE_EDGES];
  int            core_rise_cycle [CORE_EDGES];
  int            core_rises;
  realtime       apb_rise_time [4];
  int            apb_rises;
  realtime       apb_fall_time;
  int            last_rsp_cycle;              // last response with an entry
  int            inv_rise_cycle;
  bit            last_inv_ready;

  // CLOCKS
  // The APB clock starts at an odd offset, so its edges walk slowly across the core cycle.
  // The period is read at time 0 in MAIN, before the first edge.
  initial begin
    real high_ns;
    core_clk = 0;
    #(0.25ns);
    high_ns = $itor($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      core_clk = 1;
      #(high_ns * 1ns);
      core_clk = 0;
      #((core_period_ns - high_ns) * 1ns);
    end
  end

  initial begin
    apb_clk = 0;
    #(3.37ns);
    forever begin
      apb_clk = 1;
      #(APB_PERIOD_NS / 2.0 * 1ns);
      apb_clk = 0;
      #(APB_PERIOD_NS / 2.0 * 1ns);
    end
  end

  always @(posedge core_clk) begin
    core_rise_time[core_rises % CORE_EDGES] = $realtime;
    core_rise_cycle[core_rises % CORE_EDGES] = cycle;
    core_rises++;
  end

  always @(posedge apb_clk) begin
    apb_rise_time[apb_rises % 4] = $realtime;
    apb_rises++;
  end

  // WATCHDOG
  initial begin
    #(1ns);
    #(70000.0 * core_period_ns * 1ns);
    if (!finished) begin
      $display("ERROR watchdog expired at cycle %0d", cycle);
      finished = 1;
      $display("BENCH FAIL");
      $finish;
    end
  end

  // PIN DRIVE
  task automatic drive_fill_pins();
    fill0_valid = fill_cur[0].valid;
    fill1_valid = fill_cur[1].valid;
    if (fill_cur[0].valid) begin
      fill0_port = PORT_W'(fill_cur[0].port);
      fill0_tag = fill_cur[0].tag;
      fill0_data = fill_cur[0].data;
    end
    if (fill_cur[1].valid) begin
      fill1_port = PORT_W'(fill_cur[1].port);
      fill1_tag = fill_cur[1].tag;
      fill1_data = fill_cur[1].data;
    end
  endtask

  task automatic drive_poll_pins();
    poll0_valid = poll_cur[0].valid;
    poll1_valid = poll_cur[1].valid;
    if (poll_cur[0].valid)
      poll0_port = PORT_W'(poll_cur[0].port);
    if (poll_cur[1].valid)
      poll1_port = PORT_W'(poll_cur[1].port);
  endtask

  task automatic drive_inv_pins();
    inv_valid = inv_cur.valid;
    if (inv_cur.valid) begin
      inv_flow = inv_cur.flow;
      inv_queue = inv_cur.queue;
      inv_prio = inv_cur.prio;
    end
  endtask

  // PORT ORDER
  // Consecutive positions fall in different partitions.
  function automatic int rotation_port(int position);
    return (position % PARTS) * PART_PORTS + (position / PARTS) % PART_PORTS;
  endfunction

  function automatic int partition_of(int port);
    return port / PART_PORTS;
  endfunction

  function automatic logic [PORTS-1:0] partition_ports(int partition);
    logic [PORTS-1:0] mask;
    mask = '0;
    for (int p = 0; p < PART_PORTS; p++)
      mask[partition * PART_PORTS + p] = 1'b1;
    return mask;
  endfunction

  // FILL GENERATION
  function automatic int pick_flow(int port);
    int count;
    int choice;
    count = 0;
    for (int f = 0; f < FLOWS; f++)
      if (model.flow_home[f] == port && model.flow_can_fill(f))
        count++;
    if (count == 0)
      return -1;
    choice = model.rng.below(count);
    for (int f = 0; f < FLOWS; f++)
      if (model.flow_home[f] == port && model.flow_can_fill(f)) begin
        if (choice == 0)
          return f;
        choice--;
      end
    return -1;
  endfunction

  function automatic fill_item_t no_fill();
    fill_item_t item;
    item.valid = 0;
    item.port = 0;
    item.flow_slot = 0;
    item.tag = 0;
    item.data = 0;
    item.serial = 0;
    return item;
  endfunction

  function automatic fill_item_t fill_rotate(int lane);
    int other;
    other = (lane == 1 && fill_cur[0].valid) ? partition_of(fill_cur[0].port) : -1;
    for (int n = 0; n < PORTS; n++) begin
      int port;
      int f;
      port = rotation_port(fill_rotor);
      fill_rotor = (fill_rotor + 1) % PORTS;
      if (fill_mask[port] && model.available(port) > 0 && partition_of(port) != other) begin
        f = pick_flow(port);
        if (f >= 0)
          return model.new_fill(port, f, lane);
      end
    end
    return no_fill();
  endfunction

  // The virus: the k-th fill of port p belongs to flow (k + p) modulo the virus's flows.
  function automatic fill_item_t fill_spread(int lane);
    int other;
    other = (lane == 1 && fill_cur[0].valid) ? partition_of(fill_cur[0].port) : -1;
    for (int n = 0; n < PORTS; n++) begin
      int port;
      int f;
      port = rotation_port(fill_rotor);
      fill_rotor = (fill_rotor + 1) % PORTS;
      if (fill_mask[port] && model.available(port) > 0 && partition_of(port) != other) begin
        f = (virus_port_fills[port] + port) % virus_flows;
        if (model.flow_can_fill(f)) begin
          virus_port_fills[port]++;
          return model.new_fill(port, f, lane);
        end
      end
    end
    return no_fill();
  endfunction

  function automatic fill_item_t fill_random(int lane);
    int start;
    if (!model.rng.chance(fill_percent))
      return no_fill();
    if (lane == 1 && fill_cur[0].valid && model.rng.chance(same_partition_percent)) begin
      int base;
      base = partition_of(fill_cur[0].port) * PART_PORTS;
      start = model.rng.below(PART_PORTS);
      for (int n = 0; n < PART_PORTS; n++) begin
        int port;
        int f;
        port = base + (start + n) % PART_PORTS;
        if (fill_mask[port] && model.available(port) > 0) begin
          f = pick_flow(port);
          if (f >= 0)
            return model.new_fill(port, f, lane);
        end
      end
    end
    start = model.rng.below(PORTS);
    for (int n = 0; n < PORTS; n++) begin
      int port;
      int f;
      port = (start + n) % PORTS;
      if (fill_mask[port] && model.available(port) > 0) begin
        f = pick_flow(port);
        if (f >= 0)
          return model.new_fill(port, f, lane);
      end
    end
    return no_fill();
  endfunction

  // A new lane 0 fill beside a waiting lane 1 fill would be younger than it, so lane 0 waits.
  function automatic fill_item_t next_fill(int lane);
    if (lane == 0 && fill_cur[1].valid)
      return no_fill();
    if (fill_plan[lane].size() != 0) begin
      fill_request_t request;
      request = fill_plan[lane][0];
      if (request.not_before <= cycle && model.available(request.port) > 0) begin
        void'(fill_plan[lane].pop_front());
        if (request.seq >= 0)
          model.flow_next[request.flow_slot] = SEQ_W'(request.seq);
        return model.new_fill(request.port, request.flow_slot, lane);
      end
      return no_fill();
    end
    case (fill_mode)
      RANDOM: return fill_random(lane);
      ROTATE: return fill_rotate(lane);
      SPREAD: return fill_spread(lane);
      default: return no_fill();
    endcase
  endfunction

  // POLL GENERATION
  function automatic int pending_polls(int port);
    int count;
    count = model.polls[port].size();
    for (int lane = 0; lane < 2; lane++)
      if (poll_cur[lane].valid && poll_cur[lane].port == port)
        count++;
    return count;
  endfunction

  function automatic poll_item_t make_poll(int port);
    poll_item_t item;
    item.valid = (port >= 0);
    item.port = (port >= 0) ? port : 0;
    return item;
  endfunction

  function automatic int other_poll_partition(int lane);
    int other;
    other = 1 - lane;
    return poll_cur[other].valid ? partition_of(poll_cur[other].port) : -1;
  endfunction

  function automatic poll_item_t poll_scan(int lane, int kind);
    int other;
    other = other_poll_partition(lane);
    for (int pass = 0; pass < 2; pass++)
      for (int n = 0; n < PORTS; n++) begin
        int port;
        bit wanted;
        port = rotation_port((poll_rotor[lane] + n) % PORTS);
        if (!poll_mask[lane][port])
          continue;
        if (pass == 0 && partition_of(port) == other)
          continue;
        case (kind)
          VISIBLE: wanted = model.visible_count(port) > pending_polls(port);
          DRAIN:   wanted = model.takeable_count(port) > pending_polls(port);
          default: wanted = 1;
        endcase
        if (wanted) begin
          poll_rotor[lane] = (poll_rotor[lane] + n + 1) % PORTS;
          return make_poll(port);
        end
      end
    return make_poll(-1);
  endfunction

  function automatic poll_item_t poll_random(int lane);
    int start;
    if (!model.rng.chance(poll_percent))
      return make_poll(-1);
    start = model.rng.below(PORTS);
    if (model.rng.chance(70))
      for (int n = 0; n < PORTS; n++) begin
        int port;
        port = (start + n) % PORTS;
        if (poll_mask[lane][port] && model.takeable_count(port) > pending_polls(port))
          return make_poll(port);
      end
    for (int n = 0; n < PORTS; n++) begin
      int port;
      port = (start + n) % PORTS;
      if (poll_mask[lane][port])
        return make_poll(port);
    end
    return make_poll(-1);
  endfunction

  function automatic poll_item_t next_poll(int lane);
    if (poll_plan[lane].size() != 0) begin
      if (poll_plan[lane][0].not_before <= cycle) begin
        poll_request_t request;
        request = poll_plan[lane].pop_front();
        return make_poll(request.port);
      end
      return make_poll(-1);
    end
    case (poll_mode)
      RANDOM:  return poll_random(lane);
      ROTATE:  return poll_scan(lane, ROTATE);
      VISIBLE: return poll_scan(lane, VISIBLE);
      DRAIN:   return poll_scan(lane, DRAIN);
      default: return make_poll(-1);
    endcase
  endfunction

  // INVALIDATE GENERATION
  function automatic inv_item_t make_inv(int f, int prio);
    inv_item_t item;
    item.valid = 1;
    item.flow = model.flow_id[f];
    item.queue = model.flow_queue[f];
    item.prio = PRIO_W'(prio);
    return item;
  endfunction

  function automatic inv_item_t no_inv();
    inv_item_t item;
    item.valid = 0;
    item.flow = 0;
    item.queue = 0;
    item.prio = 0;
    return item;
  endfunction

  function automatic inv_item_t inv_generate();
    int start;
    if (inv_mode == ROUND) begin
      for (int n = 0; n < virus_flows; n++) begin
        int f;
        f = (virus_turn + n) % virus_flows;
        if (model.flow_live[f] > 0) begin
          virus_turn = (f + 1) % virus_flows;
          return make_inv(f, model.rng.below(1 << PRIO_W));
        end
      end
      return no_inv();
    end
    if (inv_mode == RANDOM && !model.rng.chance(inv_percent))
      return no_inv();
    start = model.rng.below(GENERAL_FLOWS);
    if (inv_mode == FAST) begin
      int best;
      best = -1;
      for (int n = 0; n < 24; n++) begin
        int f;
        f = (start + 7 * n) % GENERAL_FLOWS;
        if (model.flow_live[f] > 0 && (best < 0 || model.flow_live[f] > model.flow_live[best]))
          best = f;
      end
      if (best >= 0)
        return make_inv(best, model.rng.below(1 << PRIO_W));
    end
    if (inv_mode == FAST || model.rng.chance(85))
      for (int n = 0; n < GENERAL_FLOWS; n++) begin
        int f;
        f = (start + n) % GENERAL_FLOWS;
        if (model.flow_live[f] > 0)
          return make_inv(f, model.rng.below(1 << PRIO_W));
      end
    if (inv_mode == FAST)
      return no_inv();
    return make_inv(start, model.rng.below(1 << PRIO_W));
  endfunction

  function automatic inv_item_t next_inv();
    if (inv_plan.size() != 0) begin
      if (inv_plan[0].not_before <= cycle) begin
        inv_request_t request;
        request = inv_plan.pop_front();
        return request.item;
      end
      return no_inv();
    end
    if (inv_mode == OFF)
      return no_inv();
    return inv_generate();
  endfunction

  // A BIST start on its way or running holds inv_ready low.
  function automatic bit bist_active();
    bit writing;
    writing = apb_state != APB_IDLE && apb_cur.write
              && apb_cur.addr[11:2] == ADDR_BIST_CTRL[11:2] && apb_cur.wdata[0];
    return writing || model.bist_window;
  endfunction

  // OUTPUT VALUES BETWEEN TRANSFERS
  // rsp data may still show a dropped response in the first cycle of a core reset.
  task automatic check_idle_values();
    bit data_may_hold;
    data_may_hold = core_reset_start >= 0 && cycle == core_reset_start + 4;
    if (!rsp0_valid && (rsp0_empty !== 1'b0 || (rsp0_data !== '0 && !data_may_hold)))
      model.fail($sformatf("rsp0_empty %b, rsp0_data %h while rsp0_valid is low", rsp0_empty, rsp0_data));
    if (!rsp1_valid && (rsp1_empty !== 1'b0 || (rsp1_data !== '0 && !data_may_hold)))
      model.fail($sformatf("rsp1_empty %b, rsp1_data %h while rsp1_valid is low", rsp1_empty, rsp1_data));
    if (core_rst_n == 0 || cycle <= core_reset_end + 3)
      last_rb_known = 0;
    else if (rb_valid === 1'b1) begin
      last_rb_data = rb_data;
      last_rb_known = 1;
    end
    else if (last_rb_known && rb_data !== last_rb_data)
      model.fail("rb_data changed while rb_valid is low");
  endtask

  // inv_ready is low exactly in cycles 1 to 12 when nothing is rolled back, else through the cycle
  // after the last word; it is high whenever no invalidate is in flight.
  task automatic check_inv_ready();
    int age;
    int due;
    int left;
    if (model.open_inv < 0) begin
      inv_late_reported = 0;
      if (!inv_ready && !bist_active() && cycle > core_reset_end + 3 && !inv_idle_reported) begin
        inv_idle_reported = 1;
        model.fail("inv_ready low with no invalidate in flight");
      end
      if (inv_ready)
        inv_idle_reported = 0;
      return;
    end
    age = model.open_age();
    if (inv_ready) begin
      if (age <= INV_MIN_BUSY)
        model.fail($sformatf("inv_ready high %0d cycles after the invalidate was accepted", age));
      else if (model.invs[model.open_inv].rolled > 0 && cycle <= model.invs[model.open_inv].last_word + 1)
        model.fail($sformatf("inv_ready high in cycle %0d, last rollback word in cycle %0d", cycle,
                             model.invs[model.open_inv].last_word));
      else
        model.inv_ready_rise();
      return;
    end
    if (bist_active() || inv_late_reported)
      return;
    left = 0;
    for (int p = 0; p < PORTS; p++)
      left += model.matched_count(p);
    due = model.invs[model.open_inv].accept_cycle + INV_MIN_BUSY + 1;
    if (model.invs[model.open_inv].rolled > 0 && model.invs[model.open_inv].last_word + 2 > due)
      due = model.invs[model.open_inv].last_word + 2;
    if (left == 0 && cycle >= due) begin
      inv_late_reported = 1;
      model.fail($sformatf("inv_ready still low in cycle %0d after invalidate %0d (accepted in cycle %0d, %0d words)",
                           cycle, model.open_inv, model.invs[model.open_inv].accept_cycle,
                           model.invs[model.open_inv].rolled));
    end
  endtask

  // CYCLE STEP
  // Outputs are sampled and inputs driven at the falling edge, half a cycle away from every register.
  task automatic monitor();
    bit quiet;
    // From a random power-on state the bench allows two more cycles before judging.
    quiet = (core_rst_n == 0 && cycle >= core_reset_start + (bench_live ? 4 : 6))
            || (core_rst_n == 1 && core_reset_end >= 0 && cycle <= core_reset_end + 3);
    sample_fill_ready[0] = fill0_ready;
    sample_fill_ready[1] = fill1_ready;
    sample_poll_ready[0] = poll0_ready;
    sample_poll_ready[1] = poll1_ready;
    sample_inv_ready = inv_ready;
    if (quiet) begin
      if (fill0_ready !== 1'b0 || fill1_ready !== 1'b0 || inv_ready !== 1'b0 || poll0_ready !== 1'b0 || poll1_ready !== 1'b0)
        model.fail("a ready is high while the core is in reset");
      if (fill_credit !== '0)
        model.fail("fill_credit pulses while the core is in reset");
      if (rb_valid !== 1'b0 || rsp0_valid !== 1'b0 || rsp1_valid !== 1'b0)
        model.fail("rb_valid or rsp_valid high while the core is in reset");
    end
    if (bench_live)
      check_idle_values();
    if (!bench_live || core_rst_n == 0)
      return;

    // handshake and control outputs
    if ($isunknown({fill0_ready, fill1_ready, inv_ready, poll0_ready, poll1_ready, rb_valid, rsp0_valid, rsp1_valid, fill_credit}))
      model.fail("unknown value on a ready, valid or credit output");
    if (fill0_ready != fill1_ready)
      model.fail("fill0_ready and fill1_ready differ");
    if (poll0_ready != poll1_ready)
      model.fail("poll0_ready and poll1_ready differ");
    if (last_fill_ready && !fill0_ready) begin
      fill_ready_fall = cycle;
      fill_before_fall = fill_accept_cycle[0];
    end
    last_fill_ready = fill0_ready;

    // credits
    if (fill_credit != '0)
      for (int p = 0; p < PORTS; p++)
        if (fill_credit[p])
          model.credit(p);

    // responses
    if (rsp0_valid)
      model.response(0, rsp0_empty, rsp0_data);
    if (rsp1_valid)
      model.response(1, rsp1_empty, rsp1_data);
    if ((rsp0_valid && !rsp0_empty) || (rsp1_valid && !rsp1_empty))
      last_rsp_cycle = cycle;
    if (inv_ready && !last_inv_ready)
      inv_rise_cycle = cycle;
    last_inv_ready = inv_ready;

    // rollback
    if (rb_valid)
      model.rb_word(rb_data);

    // invalidate port
    check_inv_ready();

    // BIST run
    if (model.bist_window && (fill0_ready || fill1_ready || inv_ready))
      model.bist_suspect("a fill or invalidate ready is high while BIST runs");
  endtask

  task automatic drive_fills();
    if (!bench_live || core_rst_n == 0) begin
      fill_cur[0].valid = 0;
      fill_cur[1].valid = 0;
      drive_fill_pins();
      return;
    end
    for (int lane = 0; lane < 2; lane++)
      if (!fill_cur[lane].valid)
        fill_cur[lane] = next_fill(lane);
    drive_fill_pins();
    for (int lane = 0; lane < 2; lane++)
      if (fill_cur[lane].valid && sample_fill_ready[lane]) begin
        model.fill_accept(fill_cur[lane]);
        fill_cur[lane].valid = 0;
        fill_accept_cycle[lane] = cycle;
      end
  endtask

  task automatic drive_polls();
    if (!bench_live || core_rst_n == 0) begin
      poll_cur[0].valid = 0;
      poll_cur[1].valid = 0;
      drive_poll_pins();
      return;
    end
    for (int lane = 0; lane < 2; lane++)
      if (!poll_cur[lane].valid)
        poll_cur[lane] = next_poll(lane);
    drive_poll_pins();
    for (int lane = 0; lane < 2; lane++)
      if (poll_cur[lane].valid && sample_poll_ready[lane]) begin
        model.poll_accept(poll_cur[lane].port);
        poll_cur[lane].valid = 0;
      end
  endtask

  task automatic drive_inv();
    if (!bench_live || core_rst_n == 0) begin
      inv_cur.valid = 0;
      drive_inv_pins();
      return;
    end
    if (!inv_cur.valid)
      inv_cur = next_inv();
    drive_inv_pins();
    if (inv_cur.valid && sample_inv_ready) begin
      model.inv_accept(inv_cur.flow, inv_cur.queue, inv_cur.prio);
      inv_cur.valid = 0;
      inv_accept_cycle = cycle;
    end
  endtask

  task automatic drive_rb_credit();
    bit pulse;
    pulse = 0;
    if (bench_live && core_rst_n == 1 && model.rb_unreturned > 0) begin
      if (rb_manual > 0) begin
        pulse = 1;
        rb_manual--;
      end
      else if (rb_mode == IMMEDIATE)
        pulse = 1;
      else if (rb_mode == RANDOM)
        pulse = model.rng.chance(rb_percent);
    end
    if (pulse)
      model.rb_credit_returned();
    if (rb_mode != IMMEDIATE)
      model.rb_stall();
    rb_credit = pulse;
  endtask

  // A port trace for debugging by hand: +trace_from=N +trace_to=M.
  task automatic trace_ports();
    if (cycle < trace_from || cycle > trace_to)
      return;
    $display("trace %0d: fill %b%b/%b p%0d,%0d inv %b/%b rb %b poll %b%b/%b p%0d,%0d rsp %b%b%b%b p%0d,%0d credit %h apb %b%b%b",
             cycle, fill0_valid, fill1_valid, fill0_ready, fill0_port, fill1_port, inv_valid, inv_ready, rb_valid,
             poll0_valid, poll1_valid, poll0_ready, poll0_port, poll1_port, rsp0_valid, rsp0_empty, rsp1_valid, rsp1_empty,
             rsp0_data[RSP_W-1 -: PORT_W], rsp1_data[RSP_W-1 -: PORT_W], fill_credit, apb_psel, apb_penable, apb_pready);
  endtask

  // PORT ACTIVITY
  // A transfer is counted where valid and ready are both high on the pins just driven, which the next
  // rising edge takes. Fill data toggles are counted in cycles with valid high, against the bus value of
  // the cycle before, so a stalled fill counts as no toggle.
  task automatic activity_clear();
    activity_cycles = 0;
    inv_valid_cycles = 0;
    inv_transfers = 0;
    rb_words_seen = 0;
    empty_responses = 0;
    part0_polls = 0;
    part0_fills = 0;
    staged_sum = 0;
    matched_sum = 0;
    for (int lane = 0; lane < 2; lane++) begin
      poll_valid_cycles[lane] = 0;
      poll_transfers[lane] = 0;
      fill_valid_cycles[lane] = 0;
      fill_transfers[lane] = 0;
      fill_toggled_bits[lane] = 0;
      full_responses[lane] = 0;
    end
  endtask

  task automatic activity_sample();
    logic [DESC_W-1:0] data [2];
    bit                poll_valid [2];
    bit                poll_ready [2];
    logic [PORT_W-1:0] poll_port [2];
    bit                fill_valid [2];
    bit                fill_ready [2];
    logic [PORT_W-1:0] fill_port [2];
    data = '{fill0_data, fill1_data};
    poll_valid = '{poll0_valid === 1'b1, poll1_valid === 1'b1};
    poll_ready = '{poll0_ready === 1'b1, poll1_ready === 1'b1};
    poll_port = '{poll0_port, poll1_port};
    fill_valid = '{fill0_valid === 1'b1, fill1_valid === 1'b1};
    fill_ready = '{fill0_ready === 1'b1, fill1_ready === 1'b1};
    fill_port = '{fill0_port, fill1_port};
    if (activity_on) begin
      activity_cycles++;
      for (int lane = 0; lane < 2; lane++) begin
        poll_valid_cycles[lane] += int'(poll_valid[lane]);
        fill_valid_cycles[lane] += int'(fill_valid[lane]);
        if (poll_valid[lane] && poll_ready[lane]) begin
          poll_transfers[lane]++;
          part0_polls += int'(partition_of(int'(poll_port[lane])) == 0);
        end
        if (fill_valid[lane] && fill_ready[lane]) begin
          fill_transfers[lane]++;
          part0_fills += int'(partition_of(int'(fill_port[lane])) == 0);
        end
        if (fill_valid[lane])
          fill_toggled_bits[lane] += $countones(data[lane] ^ last_fill_data[lane]);
      end
      inv_valid_cycles += int'(inv_valid === 1'b1);
      inv_transfers += int'(inv_valid === 1'b1 && inv_ready === 1'b1);
      if (inv_valid === 1'b1 && inv_ready === 1'b1)
        matched_sum += model.invs[model.invs.size() - 1].matched;
      staged_sum += model.staged_total();
      full_responses[0] += int'(rsp0_valid === 1'b1 && rsp0_empty === 1'b0);
      full_responses[1] += int'(rsp1_valid === 1'b1 && rsp1_empty === 1'b0);
      rb_words_seen += int'(rb_valid === 1'b1);
      empty_responses += int'(rsp0_valid === 1'b1 && rsp0_empty === 1'b1);
      empty_responses += int'(rsp1_valid === 1'b1 && rsp1_empty === 1'b1);
    end
    last_fill_data = data;
  endtask

  function automatic real per_cycle(longint count);
    return (activity_cycles > 0) ? $itor(count) / $itor(activity_cycles) : 0.0;
  endfunction

  function automatic real fill_toggle(int lane);
    if (fill_valid_cycles[lane] == 0)
      return 0.0;
    return $itor(fill_toggled_bits[lane]) / $itor(fill_valid_cycles[lane] * DESC_W);
  endfunction

  task automatic activity_figures(string run);
    $display("%s window: %0d cycles, valid in %0d and %0d (poll lanes), %0d and %0d (fill lanes), %0d (invalidate)",
             run, activity_cycles, poll_valid_cycles[0], poll_valid_cycles[1], fill_valid_cycles[0],
             fill_valid_cycles[1], inv_valid_cycles);
    $display("%s window: %0d rollback words, %0d empty responses", run, rb_words_seen, empty_responses);
    $display("FIGURE %s_poll0_per_cycle %0.3f", run, per_cycle(poll_transfers[0]));
    $display("FIGURE %s_poll1_per_cycle %0.3f", run, per_cycle(poll_transfers[1]));
    $display("FIGURE %s_fill0_per_cycle %0.3f", run, per_cycle(fill_transfers[0]));
    $display("FIGURE %s_fill1_per_cycle %0.3f", run, per_cycle(fill_transfers[1]));
    $display("FIGURE %s_inv_per_cycle %0.3f", run, per_cycle(inv_transfers));
    $display("FIGURE %s_fill0_toggle %0.3f", run, fill_toggle(0));
    $display("FIGURE %s_fill1_toggle %0.3f", run, fill_toggle(1));
    $display("FIGURE %s_part0_poll_per_cycle %0.3f", run, per_cycle(part0_polls));
    $display("FIGURE %s_part0_fill_per_cycle %0.3f", run, per_cycle(part0_fills));
    $display("FIGURE %s_staged_mean %0.1f", run, per_cycle(staged_sum));
    $display("FIGURE %s_rsp0_data_per_cycle %0.3f", run, per_cycle(full_responses[0]));
    $display("FIGURE %s_rsp1_data_per_cycle %0.3f", run, per_cycle(full_responses[1]));
    $display("FIGURE %s_rb_per_cycle %0.3f", run, per_cycle(rb_words_seen));
    $display("FIGURE %s_matched_per_inv %0.1f", run, (inv_transfers > 0) ? $itor(matched_sum) / $itor(inv_transfers) : 0.0);
  endtask

  // The window's bounds in ns go out as figures, so that a power report can take the window alone.
  task automatic activity_window(string run, int length);
    activity_clear();
    $display("FIGURE %s_window_from_ns %0.3f", run, $realtime);
    activity_on = 1;
    cycles(length);
    activity_on = 0;
    $display("FIGURE %s_window_to_ns %0.3f", run, $realtime);
    activity_figures(run);
  endtask

  // One process runs the cycle engine and test sequences wait for it, so that it is built once.
  task automatic engine_step();
    cycle++;
    model.cycle = cycle;
    if (cycle >= cycle_limit) begin
      model.fail("cycle limit reached");
      finish_run();
      return;
    end
    monitor();
    drive_fills();
    drive_polls();
    drive_inv();
    drive_rb_credit();
    activity_sample();
    trace_ports();
    model.idle_hold = bist_active();
    model.tick();
  endtask

  always @(negedge core_clk)
    if (!finished && model != null) begin
      engine_step();
      -> stepped;
    end

  task automatic step();
    @(stepped);
  endtask

  task automatic cycles(int count);
    repeat (count)
      step();
  endtask

  // APB MASTER
  task automatic apb_idle_pins();
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_finish_current(bit cut, logic [31:0] data, bit err);
    int slot;
    slot = apb_cur.id % APB_SLOTS;
    apb_finished[slot] = 1;
    apb_cut[slot] = cut;
    apb_result[slot] = data;
    apb_error[slot] = err;
    apb_end_core[slot] = cycle;
  endtask

  // The core takes a read at the third core_clk rising edge after the apb_clk rising edge three
  // cycles before the one that raised apb_pready. An edge that meets that apb_clk edge may or may
  // not count, so the read may then be one cycle later.
  task automatic read_taken(output int taken, output bit maybe_later);
    realtime access;
    int seen;
    access = apb_rise_time[(apb_rises - 4) % 4];
    taken = -1;
    maybe_later = 0;
    seen = 0;
    for (int k = core_rises - CORE_EDGES; k < core_rises; k++) begin
      realtime rise;
      if (k < 0)
        continue;
      rise = core_rise_time[k % CORE_EDGES];
      if (rise < access - EDGE_TOLERANCE)
        continue;
      if (rise <= access + EDGE_TOLERANCE)
        maybe_later = 1;
      seen++;
      if (seen == 3) begin
        taken = core_rise_cycle[k % CORE_EDGES];
        return;
      end
    end
  endtask

  task automatic apb_tick();
    bit ready;
    apb_fall_time = $realtime;
    apb_cycle++;

    // reset of the APB domain, with the master reset alongside it
    if (apb_reset_offset >= 0 && apb_reset_base >= 0 && apb_cycle == apb_reset_base + apb_reset_offset) begin
      apb_reset_request = APB_RESET_MIN;
      apb_reset_offset = -1;
      apb_reset_base = -1;
    end
    if (apb_reset_request > 0) begin
      apb_rst_n = 0;
      apb_reset_left = apb_reset_request;
      apb_reset_request = 0;
      apb_quiet_until = apb_cycle + 4;
    end
    else if (apb_rst_n == 0 && apb_reset_left > 0) begin
      apb_reset_left--;
      if (apb_reset_left == 0)
        apb_rst_n = 1;
    end
    if (apb_rst_n == 0) begin
      apb_hold_data = 0;
      apb_hold_err = 0;
      apb_hold_known = 0;
      if (apb_pready && apb_cycle > apb_quiet_until)
        model.fail("apb_pready high while the APB domain is in reset");
      if (apb_state != APB_IDLE) begin
        if (apb_state != APB_ENDING) begin
          model.apb_abandon(apb_cur);
          apb_finish_current(1, 0, 0);
        end
        apb_state = APB_IDLE;
      end
      apb_idle_pins();
      return;
    end

    ready = apb_pready;

    // prdata and pslverr hold between accesses and clear with either reset
    if (apb_clear_due && cycle >= core_reset_start + core_to_apb_clear) begin
      apb_hold_data = 0;
      apb_hold_err = 0;
      apb_hold_known = 1;
      apb_clear_due = 0;
    end
    if (!apb_hold_known && !apb_clear_due) begin
      apb_hold_known = 1;
    end
    if (ready) begin
      apb_hold_data = apb_prdata;
      apb_hold_err = apb_pslverr;
    end
    else if (apb_hold_known && bench_live && !apb_clear_due && (apb_prdata !== apb_hold_data || apb_pslverr !== apb_hold_err))
      model.fail($sformatf("apb_prdata %h, apb_pslverr %b between accesses, expected %h, %b", apb_prdata, apb_pslverr,
                           apb_hold_data, apb_hold_err));

    if (apb_state == APB_ENDING) begin
      if (ready && apb_cycle > apb_quiet_until)
        model.fail("apb_pready high for more than one cycle");
      apb_state = APB_IDLE;
    end
    else if (apb_state == APB_ACCESS) begin
      if (ready) begin
        if (core_rst_n == 0 && cycle > core_reset_start + core_to_apb_reset)
          model.fail($sformatf("APB access to %h completed while the core is in reset", apb_cur.addr));
        model.apb_done(apb_cur, apb_prdata, apb_pslverr);
        if (model.idle_word(apb_cur) && !apb_pslverr) begin
          int taken;
          bit maybe_later;
          read_taken(taken, maybe_later);
          apb_taken[apb_cur.id % APB_SLOTS] = taken;
          model.idle_check(apb_cur, apb_prdata, taken, maybe_later);
        end
        apb_finish_current(0, apb_prdata, apb_pslverr);
        apb_state = APB_ENDING;
        return;
      end
      apb_wait++;
      if (apb_wait > 400) begin
        model.fail($sformatf("APB access to %h not answered after 400 cycles", apb_cur.addr));
        model.apb_abandon(apb_cur);
        apb_finish_current(1, 0, 0);
        apb_state = APB_IDLE;
      end
    end
    else if (apb_state == APB_SETUP) begin
      if (ready && apb_cycle > apb_quiet_until)
        model.fail("apb_pready high in the setup phase");
      apb_penable = 1;
      apb_state = APB_ACCESS;
      apb_wait = 0;
      return;
    end

    if (apb_state == APB_IDLE) begin
      if (ready && apb_cycle > apb_quiet_until && bench_live)
        model.fail("apb_pready high with no access");
      if (apb_queue.size() != 0) begin
        apb_cur = apb_queue.pop_front();
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = apb_cur.write;
        apb_paddr = apb_cur.addr;
        apb_pwdata = apb_cur.wdata;
        apb_started[apb_cur.id % APB_SLOTS] = 1;
        apb_start_core[apb_cur.id % APB_SLOTS] = cycle;
        if (apb_cur.id == apb_reset_id)
          apb_reset_base = apb_cycle;
        model.apb_start(apb_cur);
        apb_state = APB_SETUP;
      end
      else
        apb_idle_pins();
    end
  endtask

  always @(negedge apb_clk)
    if (!finished && model != null)
      apb_tick();

  function automatic int apb_post(logic [11:0] addr, bit write, logic [31:0] data, int expect_err);
    apb_req_t request;
    int slot;
    request.id = apb_next_id;
    request.addr = addr;
    request.write = write;
    request.wdata = write ? data : 32'h0;
    request.expect_err = expect_err;
    slot = apb_next_id % APB_SLOTS;
    apb_finished[slot] = 0;
    apb_started[slot] = 0;
    apb_cut[slot] = 0;
    apb_next_id++;
    apb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic apb_wait_done(int id);
    int guard;
    guard = 0;
    while (!apb_finished[id % APB_SLOTS] && !finished) begin
      step();
      guard++;
      if (guard > 6000) begin
        model.fail($sformatf("APB request %0d never finished", id));
        return;
      end
    end
  endtask

  task automatic apb_wait_started(int id);
    while (!apb_started[id % APB_SLOTS] && !finished)
      step();
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, int expect_err = -1);
    int id;
    id = apb_post(addr, 1, data, expect_err);
    apb_wait_done(id);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit err);
    int id;
    id = apb_post(addr, 0, 0, -1);
    apb_wait_done(id);
    data = apb_result[id % APB_SLOTS];
    err = apb_error[id % APB_SLOTS];
  endtask

  task automatic apb_check_read(logic [11:0] addr);
    logic [31:0] data;
    bit err;
    apb_read(addr, data, err);
  endtask

  function automatic logic [11:0] wmark_addr(int port);
    return ADDR_WMARK + 12'(4 * port);
  endfunction

  // RESETS
  // +period_ns=1.111 is 1/900 MHz cut to 1 ps, so a span is counted with 1% of a cycle in hand. Otherwise 40 ns
  // would come to 37 cycles instead of 36.
  function automatic int core_cycles(real span_ns);
    return int'($ceil(span_ns / core_period_ns - 0.01));
  endfunction

  // The core reset minimum is the specification's rule, 4 apb_clk periods plus 4 cycles. The simulator has no
  // metastable flop, so an access completes at the latest 2 apb_clk edges after the reset's 3 stages, and its
  // prdata is cleared one edge later, within 4 apb_clk periods. The bound for the access allows 3 edges and 2 cycles.
  function automatic void set_reset_counts();
    core_reset_min = core_cycles(4.0 * APB_PERIOD_NS) + 4;
    core_to_apb_reset = 3 + core_cycles(3.0 * APB_PERIOD_NS) + 2;
    core_to_apb_clear = core_cycles(4.0 * APB_PERIOD_NS);
    $display("core_clk %0.3f ns, apb_clk %0.3f ns: core reset %0d cycles, APB side in reset by cycle %0d, cleared by %0d",
             core_period_ns, APB_PERIOD_NS, core_reset_min, core_to_apb_reset, core_to_apb_clear);
  endfunction

  // The scheduler and the mesh stop share core_rst_n, so the bench drops its own state with it.
  task automatic core_reset(int length);
    core_rst_n = 0;
    core_reset_start = cycle;
    core_reset_end = -1;
    last_rb_known = 0;
    apb_clear_due = 1;
    model.core_reset_assert();
    fill_cur[0].valid = 0;
    fill_cur[1].valid = 0;
    poll_cur[0].valid = 0;
    poll_cur[1].valid = 0;
    inv_cur.valid = 0;
    rb_manual = 0;
    cycles(length);
    core_rst_n = 1;
    core_reset_end = cycle;
    model.core_reset_release();
  endtask

  task automatic apb_reset();
    apb_reset_request = APB_RESET_MIN;
    while ((apb_reset_request != 0 || apb_rst_n == 0) && !finished)
      step();
  endtask

  // TRAFFIC CONTROL
  task automatic traffic_off();
    fill_mode = OFF;
    poll_mode = OFF;
    inv_mode = OFF;
  endtask

  task automatic random_traffic();
    fill_mode = RANDOM;
    poll_mode = RANDOM;
    inv_mode = RANDOM;
    rb_mode = RANDOM;
    fill_percent = 60;
    poll_percent = 55;
    inv_percent = 4;
    rb_percent = 60;
    same_partition_percent = 25;
    fill_mask = ALL_PORTS;
    poll_mask[0] = ALL_PORTS;
    poll_mask[1] = ALL_PORTS;
  endtask

  function automatic bit bench_idle();
    return fill_plan[0].size() == 0 && fill_plan[1].size() == 0 && poll_plan[0].size() == 0
           && poll_plan[1].size() == 0 && inv_plan.size() == 0 && !fill_cur[0].valid && !fill_cur[1].valid
           && !poll_cur[0].valid && !poll_cur[1].valid && !inv_cur.valid;
  endfunction

  task automatic wait_directed(int limit = 600);
    int guard;
    guard = 0;
    while (!bench_idle() && !finished) begin
      step();
      guard++;
      if (guard > limit) begin
        model.fail("directed transfers not accepted in time");
        for (int lane = 0; lane < 2; lane++)
          if (fill_plan[lane].size() != 0)
            $display("fill lane %0d waits for port %0d: %0d credits, %0d reserved, watermark %0d, enable %0d", lane,
                     fill_plan[lane][0].port, model.credits[fill_plan[lane][0].port],
                     model.reserved[fill_plan[lane][0].port], model.wm[fill_plan[lane][0].port],
                     model.en[fill_plan[lane][0].port]);
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 800);
    int guard;
    guard = 0;
    while ((!bench_idle() || model.outstanding_polls() != 0 || model.open_inv >= 0) && !finished) begin
      step();
      guard++;
      if (guard > limit) begin
        model.fail("block did not go quiet in time");
        return;
      end
    end
  endtask

  task automatic drain(int limit = 3000);
    int guard;
    traffic_off();
    rb_mode = IMMEDIATE;
    wait_quiet();
    poll_mask[0] = ALL_PORTS;
    poll_mask[1] = ALL_PORTS;
    poll_mode = DRAIN;
    guard = 0;
    while ((model.staged_total() != 0 || model.outstanding_polls() != 0 || model.open_inv >= 0) && !finished) begin
      step();
      guard++;
      if (guard > limit) begin
        model.fail($sformatf("drain left %0d entries", model.staged_total()));
        break;
      end
    end
    poll_mode = OFF;
    cycles(CONFIG_SETTLE + 12);
  endtask

  task automatic fill_now(int lane, int port, int f, int not_before = 0, int seq = -1);
    fill_request_t request;
    request.port = port;
    request.flow_slot = f;
    request.not_before = not_before;
    request.seq = seq;
    fill_plan[lane].push_back(request);
  endtask

  task automatic poll_now(int lane, int port, int not_before = 0);
    poll_request_t request;
    request.port = port;
    request.not_before = not_before;
    poll_plan[lane].push_back(request);
  endtask

  task automatic inv_now(int f, int prio, int not_before = 0);
    inv_request_t request;
    request.item = make_inv(f, prio);
    request.not_before = not_before;
    inv_plan.push_back(request);
  endtask

  task automatic set_enables(logic [PORTS-1:0] mask);
    apb_write(ADDR_PORT_EN0, mask[31:0]);
    apb_write(ADDR_PORT_EN1, mask[63:32]);
  endtask

  task automatic enable_all();
    set_enables(ALL_PORTS);
    cycles(CONFIG_SETTLE + 20);
    model.check_credit_balance("credits after enable");
  endtask

  task automatic wait_open_inv_closed(int limit = 1500);
    int guard;
    guard = 0;
    while (model.open_inv >= 0 && !finished) begin
      step();
      guard++;
      if (guard > limit)
        return;
    end
  endtask

  // A flow slot of the roaming range, placed at a port and given a starting sequence number.
  task automatic claim_flow(int f, int home, int first_seq);
    model.flow_home[f] = home;
    if (model.flow_live[f] == 0) begin
      model.flow_next[f] = SEQ_W'(first_seq);
      model.flow_oldest[f] = SEQ_W'(first_seq);
      for (int p = 0; p < PORTS; p++)
        model.port_seq_set[f][p] = 0;
    end
  endtask

  task automatic phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endtask

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      model.fail(message);
  endfunction

  // RUN END
  task automatic print_latency_figures();
    if (model.polls_accepted > 0)
      $display("FIGURE poll_latency %0d", model.max_poll_latency);
    if (model.invs_accepted > 0)
      $display("FIGURE inv_latency %0d", (model.max_inv_effect > 1) ? model.max_inv_effect : 1);
  endtask

  task automatic print_idle_reads();
    if (model.idle_checked + model.idle_either > 0)
      $display("idle bit reads: BIST_CTRL %0d at 0 and %0d at 1, BIST_STATUS %0d at 0 and %0d at 1, %0d judged, %0d either",
               model.idle_reads[0][0], model.idle_reads[0][1], model.idle_reads[1][0], model.idle_reads[1][1],
               model.idle_checked, model.idle_either);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    $display("run %s: %0d cycles, %0d fills, %0d polls (%0d with data, %0d empty), %0d invalidates, %0d rollback words",
             test_name, cycle, model.fills_accepted, model.polls_accepted, model.responses_full, model.responses_empty,
             model.invs_accepted, model.rb_words);
    if (model.polls_accepted > 0)
      $display("longest poll: port %0d accepted in cycle %0d, %0d cycles", model.longest_poll_port,
               model.longest_poll_cycle, model.max_poll_latency);
    if (model.invs_accepted > 0)
      $display("polls that returned an invalidated entry: %0d, latest accepted %0d cycles after its invalidate",
               model.matched_polls, model.latest_matched_delay);
    for (int k = 0; k <= SEE_LATE; k++)
      if (model.late_sightings[k] > 0)
        $display("polls that returned a fill accepted %0d cycles after them: %0d, first at %s",
                 k, model.late_sightings[k], model.late_example[k]);
    if (model.polls_accepted > 0)
      $display("shortest poll: %0d cycles", model.min_poll_latency);
    print_latency_figures();
    print_idle_reads();
    finished = 1;
    model.silent = 1;
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic final_checks();
    drain();
    model.check_credit_balance("end of run");
    expect_true(model.staged_total() == 0, "entries left at the end of the run");
  endtask


  // DEEP OCCUPANCY
  // Ports 0 to 31 use the flow pair X0/Y0 and ports 32 to 63 the pair X1/Y1, each Y the bitwise
  // complement of its X. Sequence numbers are {rank, port index}, where rank counts the fills of the
  // flow at the port in the round, so that a round's numbers cross the modulo wrap and the port index
  // half is complemented in every other pair of rounds.
  localparam int DEEP_BASES [4] = '{28, 12, 3, 19};

  function automatic int deep_flow_of(int port, bit second);
    return DEEP_FLOW + 2 * (port / (PORTS / 2)) + int'(second);
  endfunction

  task automatic deep_fill(int round, int lane, int port, bit second);
    int f;
    int rank;
    logic [4:0] index;
    logic [4:0] high;
    f = deep_flow_of(port, second);
    rank = deep_rank[f - DEEP_FLOW][port];
    deep_rank[f - DEEP_FLOW][port]++;
    index = 5'(port % (PORTS / 2)) ^ (((round / 2) % 2 == 1) ? 5'h1F : 5'h00);
    high = 5'(DEEP_BASES[round % 4] + rank);
    fill_now(lane, port, f, 0, int'({high, index}));
  endtask

  task automatic deep_expect_full(string where);
    for (int p = 0; p < PORTS; p++)
      expect_true(model.lists[p].size() == ENTRIES,
                  $sformatf("%s: port %0d holds %0d entries, not %0d", where, p, model.lists[p].size(), ENTRIES));
  endtask

  // Invalidate one flow of a half while the rollback runs slowly, and poll the other flow's entries
  // behind the draining ones.
  task automatic deep_invalidate_half(int half, bit second, int polls, int prio);
    rb_mode = RANDOM;
    rb_percent = 45;
    inv_now(DEEP_FLOW + 2 * half + int'(second), prio);
    wait_directed();
    for (int k = 0; k < polls; k++)
      for (int n = 0; n < PORTS; n++) begin
        int port;
        port = rotation_port(n);
        if (port / (PORTS / 2) == half)
          poll_now(n % 2, port);
      end
    wait_directed(3000);
    rb_mode = IMMEDIATE;
    wait_open_inv_closed(4000);
    wait_quiet();
  endtask

  // Odd rounds start with the second flow in slot 0; rounds 2 and 3 swap the roles of X and Y.
  task automatic deep_round(int round);
    bit odd;
    bit swap;
    int early;
    odd = round % 2;
    swap = (round / 2) % 2;
    early = (ENTRIES + 3) / 4;
    phase($sformatf("deep round %0d: every entry of every port, two flows interleaved", round));
    rb_mode = IMMEDIATE;
    for (int f = DEEP_FLOW; f < FLOWS; f++) begin
      expect_true(model.flow_live[f] == 0, $sformatf("deep flow %0d still holds entries", f));
      for (int p = 0; p < PORTS; p++) begin
        model.port_seq_set[f][p] = 0;
        deep_rank[f - DEEP_FLOW][p] = 0;
      end
    end
    for (int e = 0; e < ENTRIES; e++)
      for (int n = 0; n < PORTS; n++)
        deep_fill(round, n % 2, rotation_port(n), ((e + odd) % 2 == 1) ^ swap);
    wait_directed(4000);
    cycles(4);
    deep_expect_full("after the first fill");

    phase("holes: the second flow rolls back from every other slot while the first is polled behind it");
    for (int half = 0; half < 2; half++)
      deep_invalidate_half(half, !swap, early, round);

    phase("refill into the holes, out of slot order");
    for (int n = 0; n < PORTS; n++) begin
      int port;
      port = rotation_port(n);
      for (int k = model.lists[port].size(); k < ENTRIES; k++)
        deep_fill(round, n % 2, port, swap);
    end
    wait_directed(4000);
    cycles(4);
    deep_expect_full("after the refill");

    phase("poll the front half, refill with the second flow");
    for (int k = 0; k < ENTRIES / 2; k++)
      for (int n = 0; n < PORTS; n++)
        poll_now(n % 2, rotation_port(n));
    wait_directed(3000);
    wait_quiet();
    for (int n = 0; n < PORTS; n++)
      for (int k = 0; k < ENTRIES / 2; k++)
        deep_fill(round, n % 2, rotation_port(n), !swap);
    wait_directed(4000);
    cycles(4);
    deep_expect_full("after the second refill");

    phase("the first flow rolls back from the front while the second is polled behind it");
    for (int half = 0; half < 2; half++)
      deep_invalidate_half(half, swap, ENTRIES - ENTRIES / 2, 7 - round % 8);
    drain();
    model.check_credit_balance($sformatf("deep round %0d", round));
  endtask

  // TEST: SUSTAINED THROUGHPUT AND ROLLBACK RATE
  task automatic test_sustained();
    int start_cycle;
    int start_fills;
    int start_responses;
    int window;
    real fill_rate;
    real response_rate;
    real rollback_rate;
    int ports [6];
    int f;
    int index;

    phase("half of every port staged, then fills and polls on both lanes");
    enable_all();
    fill_mask = ALL_PORTS;
    fill_mode = ROTATE;
    while (model.fills_accepted < PORTS * ENTRIES / 2 && !finished)
      step();
    poll_mask[0] = ALL_PORTS;
    poll_mask[1] = ALL_PORTS;
    poll_mode = VISIBLE;
    cycles(ACTIVITY_SETTLE);
    window = ACTIVITY_WINDOW;
    start_cycle = cycle;
    start_fills = model.fills_accepted;
    start_responses = model.responses_full;
    activity_window("sustained", window);
    fill_rate = $itor(model.fills_accepted - start_fills) / $itor(window);
    response_rate = $itor(model.responses_full - start_responses) / $itor(window);
    $display("FIGURE sustained_fill_rate %0.3f", fill_rate);
    $display("FIGURE sustained_response_rate %0.3f", response_rate);
    drain();

    phase("rollback of 48 entries over six partitions, polls carrying on in partitions 3 and 7");
    f = HOME_FLOWS + 2;
    ports = '{1, 9, 17, 33, 41, 49};
    claim_flow(f, 1, 1010);
    for (int i = 0; i < 6 * ENTRIES; i++)
      fill_now(i % 2, ports[i % 6], f);
    wait_directed();
    fill_mask = partition_ports(3) | partition_ports(7);
    fill_mode = ROTATE;
    cycles(60);
    poll_mask[0] = partition_ports(3);
    poll_mask[1] = partition_ports(7);
    poll_mode = ROTATE;
    rb_mode = IMMEDIATE;
    cycles(20);
    inv_now(f, 5);
    wait_directed();
    index = model.invs.size() - 1;
    wait_open_inv_closed();
    expect_true(model.invs[index].rolled == 6 * ENTRIES,
                $sformatf("rollback phase returned %0d of %0d entries", model.invs[index].rolled, 6 * ENTRIES));
    if (model.invs[index].rolled > 0) begin
      rollback_rate = $itor(model.invs[index].rolled)
                      / $itor(model.invs[index].last_word - model.invs[index].first_word + 1);
      $display("FIGURE rollback_rate %0.3f", rollback_rate);
    end
    final_checks();
  endtask

  // TEST: POWER VIRUS
  // Every port is staged full from the virus's flows, each of which has entries at every port. Then both fill
  // lanes carry a fill every cycle with alternating data, both poll lanes poll ports with visible entries every
  // cycle, and the flows are invalidated in turn, each in the first cycle that inv_ready allows, while every
  // rollback credit returns at once. Entries leave by polls and rollback faster than two fills a cycle replace
  // them, so the window is placed right after the start, while the block is full (the plan, Power virus).
  task automatic test_virus();
    int settle;
    int window;
    int guard;
    if (!$value$plusargs("virus_flows=%d", virus_flows))
      virus_flows = VIRUS_FLOWS;
    if (!$value$plusargs("virus_settle=%d", settle))
      settle = VIRUS_SETTLE;
    if (!$value$plusargs("virus_window=%d", window))
      window = VIRUS_WINDOW;
    expect_true(virus_flows >= 2 && virus_flows <= GENERAL_FLOWS, $sformatf("virus_flows %0d out of range", virus_flows));
    phase($sformatf("virus: every port staged full from %0d flows", virus_flows));
    enable_all();
    model.virus_data = 1;
    fill_mask = ALL_PORTS;
    fill_mode = SPREAD;
    guard = 0;
    while (model.staged_total() < PORTS * ENTRIES && !finished && guard < 2000) begin
      step();
      guard++;
    end
    expect_true(model.staged_total() == PORTS * ENTRIES,
                $sformatf("virus staged %0d of %0d entries", model.staged_total(), PORTS * ENTRIES));
    phase("virus: fills, polls and invalidates together");
    poll_mask[0] = ALL_PORTS;
    poll_mask[1] = ALL_PORTS;
    poll_mode = VISIBLE;
    inv_mode = ROUND;
    rb_mode = IMMEDIATE;
    cycles(settle);
    activity_window("virus", window);
    final_checks();
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic random_register_write();
    int choice;
    int port;
    choice = model.rng.below(100);
    port = model.rng.below(PORTS);
    if (choice < 35) begin
      logic [31:0] mask;
      mask = '1;
      for (int n = 0; n < 3; n++)
        mask[model.rng.below(32)] = 1'b0;
      void'(apb_post(model.rng.chance(50) ? ADDR_PORT_EN0 : ADDR_PORT_EN1, 1, mask, -1));
    end
    else if (choice < 45)
      void'(apb_post(ADDR_PORT_EN0 + 12'(4 * model.rng.below(2)), 1, 32'hFFFF_FFFF, -1));
    else if (choice < 80)
      void'(apb_post(wmark_addr(port), 1, 32'(model.rng.below(ENTRIES + 1)), -1));
    else if (choice < 84)
      void'(apb_post(wmark_addr(port), 1, 32'(ENTRIES + 1 + model.rng.below(15 - ENTRIES)), -1));
    else if (choice < 88)
      void'(apb_post(wmark_addr(port), 1, (32'h10 << model.rng.below(28)) | 32'(model.rng.below(ENTRIES + 1)), -1));
    else
      void'(apb_post(wmark_addr(port), 0, 0, -1));
  endtask

  task automatic test_random();
    enable_all();
    random_traffic();
    for (int i = 0; i < 3000 && !finished; i++) begin
      step();
      if (model.rng.chance(1)) begin
        int f;
        f = model.rng.below(GENERAL_FLOWS);
        model.flow_home[f] = model.rng.below(PORTS);
      end
      if (apb_queue.size() == 0 && apb_state == APB_IDLE && model.rng.chance(2))
        random_register_write();
      if (i % 700 == 350)
        rb_mode = HOLD;
      if (i % 700 == 420)
        rb_mode = RANDOM;
      if (i % 1000 == 500)
        same_partition_percent = 80;
      if (i % 1000 == 700)
        same_partition_percent = 25;
    end
    traffic_off();
    rb_mode = IMMEDIATE;
    while (apb_queue.size() != 0 || apb_state != APB_IDLE)
      step();
    set_enables(ALL_PORTS);
    final_checks();
  endtask

  // TEST: ORDER CASES
  // Both lanes to partition 0 with the lane 1 fill waiting in its skid, and the invalidate of that
  // fill's flow in a cycle from one before to three after.
  task automatic order_skid_case(int delta);
    int f;
    int g;
    int start;
    f = HOME_FLOWS + 4;
    g = 2 * 3;
    claim_flow(f, 2, 100);
    fill_now(0, 2, f);
    fill_now(0, 2, f);
    wait_directed();
    cycles(4);
    wait_quiet();
    start = cycle + 3;
    fill_now(0, 3, g, start);
    fill_now(1, 2, f, start);
    inv_now(f, 6, start + delta);
    for (int d = -2; d <= 12; d++)
      poll_now(0, 2, start + delta + d);
    wait_directed();
    expect_true(fill_accept_cycle[0] == start && fill_accept_cycle[1] == start,
                $sformatf("skid case %0d: fills not accepted together in cycle %0d", delta, start));
    expect_true(inv_accept_cycle == start + delta,
                $sformatf("skid case %0d: invalidate accepted in cycle %0d, not %0d", delta, inv_accept_cycle, start + delta));
    wait_quiet();
  endtask

  // Fills of one flow and its invalidate in a stream on both lanes to partition 0.
  task automatic order_stream_case();
    int f;
    int start;
    f = HOME_FLOWS + 5;
    claim_flow(f, 4, 1020);
    start = cycle + 2;
    for (int i = 0; i < 6; i++) begin
      fill_now(0, 4 + (i % 2), f, start);
      fill_now(1, 5 - (i % 2), HOME_FLOWS + 6 + (i % 2), start);
    end
    claim_flow(HOME_FLOWS + 6, 5, 0);
    claim_flow(HOME_FLOWS + 7, 4, 0);
    inv_now(f, 2, start + 3);
    wait_directed();
    cycles(3);
    for (int i = 0; i < 12; i++)
      poll_now(i % 2, 4 + (i % 2));
    wait_quiet();
  endtask

  // Both lanes to one port every cycle, so that the skids fill; then polls, or an invalidate.
  task automatic order_one_port_case(bit by_invalidate);
    int f;
    int h;
    f = HOME_FLOWS + 8;
    h = HOME_FLOWS + 9;
    claim_flow(f, 5, 1016);
    claim_flow(h, 5, 500);
    for (int i = 0; i < ENTRIES; i++)
      fill_now(i % 2, 5, (i % 3 == 2) ? h : f);
    wait_directed();
    cycles(4);
    if (by_invalidate) begin
      inv_now(f, 1);
      wait_directed();
      wait_quiet();
    end
    for (int i = 0; i < ENTRIES; i++)
      poll_now(0, 5);
    wait_quiet();
  endtask

  // A full port loses one middle entry to an invalidate, is refilled, and is polled empty.
  task automatic order_hole_case();
    int a;
    int b;
    a = HOME_FLOWS + 10;
    b = HOME_FLOWS + 11;
    claim_flow(a, 6, 700);
    claim_flow(b, 6, 3);
    for (int i = 0; i < ENTRIES; i++)
      fill_now(0, 6, (i == 3) ? b : a);
    wait_directed();
    cycles(4);
    inv_now(b, 4);
    wait_directed();
    wait_quiet();
    fill_now(0, 6, a);
    wait_directed();
    cycles(4);
    expect_true(model.lists[6].size() == ENTRIES, "hole case: port 6 not full after the refill");
    for (int i = 0; i < ENTRIES; i++)
      poll_now(i % 2, 6);
    wait_quiet();
  endtask

  // Polls of one port in each cycle around an invalidate of the flow staged there.
  task automatic order_poll_race_case(int lane, int offset);
    int c;
    int d;
    int start;
    c = HOME_FLOWS + 12;
    d = 2 * 10;
    claim_flow(c, 10, 200);
    for (int i = 0; i < 5; i++)
      fill_now(0, 10, c);
    fill_now(0, 10, d);
    fill_now(0, 10, d);
    wait_directed();
    cycles(5);
    wait_quiet();
    start = cycle + 3;
    inv_now(c, 7, start);
    for (int k = -3; k <= 3; k++)
      poll_now(lane, 10, start + k + offset);
    wait_directed();
    expect_true(inv_accept_cycle == start, "poll race: invalidate not accepted in its cycle");
    wait_quiet();
  endtask

  task automatic test_order();
    int f;
    enable_all();
    rb_mode = IMMEDIATE;

    for (int delta = -1; delta <= 3; delta++)
      order_skid_case(delta);
    order_stream_case();
    drain();

    order_one_port_case(0);
    order_one_port_case(1);
    drain();

    order_hole_case();
    drain();

    for (int offset = 0; offset < 2; offset++) begin
      order_poll_race_case(0, offset);
      order_poll_race_case(1, offset);
      drain();
    end

    phase("a flow spread over all eight partitions, with sequence numbers wrapping");
    f = HOME_FLOWS + 13;
    claim_flow(f, 0, 1015);
    for (int i = 0; i < 32; i++)
      fill_now(i % 2, rotation_port(i % PARTS + PARTS * (i / 16)), f);
    wait_directed();
    cycles(4);
    rb_mode = RANDOM;
    rb_percent = 40;
    inv_now(f, 3);
    wait_directed();
    wait_open_inv_closed();
    rb_mode = IMMEDIATE;
    drain();

    phase("a flow over the eight ports of one partition");
    f = HOME_FLOWS + 14;
    claim_flow(f, 16, 300);
    for (int i = 0; i < 24; i++)
      fill_now(i % 2, 16 + i % PART_PORTS, f);
    wait_directed();
    cycles(4);
    inv_now(f, 0);
    wait_directed();
    wait_open_inv_closed();
    drain();

    phase("same flow with another queue, and same queue with another flow, stay staged");
    for (int i = 0; i < 6; i++) begin
      fill_now(0, 0, i % 2);
      fill_now(1, 1, 2 + i % 2);
    end
    wait_directed();
    cycles(4);
    inv_now(0, 1);
    wait_directed();
    wait_quiet();
    inv_now(2, 1);
    wait_directed();
    wait_quiet();
    expect_true(model.lists[0].size() == 3 && model.lists[1].size() == 3,
                "queue and flow compare: unmatched entries were removed");
    drain();

    phase("an invalidate that matches nothing");
    inv_now(HOME_FLOWS + 20, 2);
    wait_directed();
    wait_quiet();

    phase("a fill in the invalidate's cycle is matched, one cycle later it is not");
    f = 2 * 12;
    begin
      int start;
      wait_quiet();
      start = cycle + 3;
      fill_now(0, 12, f, start);
      fill_now(0, 12, f, start + 1);
      inv_now(f, 5, start);
      wait_directed();
      expect_true(fill_accept_cycle[0] == start + 1 && inv_accept_cycle == start,
                  "same-cycle fill and invalidate case not reached");
      wait_quiet();
      expect_true(model.lists[12].size() == 1, "fill after the invalidate was not kept");
    end
    drain();

    deep_round(0);
    deep_round(1);
    final_checks();
  endtask

  // TEST: ORDER LIST DEPTH
  // Each round splits the ports of every partition into walkers and holders. A walker holds nine
  // entries of the deep flow X0 ahead of one staged entry, its slots rotated, and is polled and
  // refilled while X0 rolls back in front of it, so that its first staged entry moves from list
  // position 9 down to 0. A holder holds staged entries ahead of X0 entries and is left alone, so
  // that X0 leaves it from one list position. The holders' X0 entries take the lower sequence
  // numbers. A partition reads its lowest ones ahead into its rollback buffers at once, so these
  // must be the holders' for the walkers' first polls to find nine entries still draining.
  // At most 455 entries of X0 are live, inside the 511 sequence window.
  localparam int DEPTH_ROUNDS = 20;
  localparam int DEPTH_SPREAD [4] = '{0, 3, 5, 8};    // 16 to 24 holder entries in each partition

  int depth_seq [PORTS][ENTRIES];
  int depth_next_seq;
  int depth_order [$];                        // ports in rotation order, neighbours in different partitions

  function automatic bit depth_walker(int port, int round);
    return ((port % PART_PORTS) < PART_PORTS / 2) ^ (round % 2 == 1);
  endfunction

  // slot of list position 0 at a walker
  function automatic int depth_rotation(int port, int round);
    return (round / 2 + 3 * partition_of(port) + port % PART_PORTS) % ENTRIES;
  endfunction

  // staged entries ahead of the X0 entries at a holder
  function automatic int depth_ahead(int port, int round);
    return (round / 2 + 7 * partition_of(port) + DEPTH_SPREAD[port % 4]) % ENTRIES;
  endfunction

  function automatic int depth_length(int port, int round);
    if (depth_walker(port, round) || depth_ahead(port, round) == ENTRIES - 1 || (round / 2 + port) % 2 == 0)
      return ENTRIES;
    return ENTRIES - 1;
  endfunction

  function automatic bit depth_draining(int port, int round, int position);
    if (depth_walker(port, round))
      return position < ENTRIES - 1;
    return position >= depth_ahead(port, round);
  endfunction

  // Two lanes never carry fills of one partition in a cycle, and one port always uses one lane.
  function automatic int depth_lane(int port);
    return partition_of(port) % 2;
  endfunction

  // Holder entries first, then the walkers' entries one list position at a time.
  task automatic depth_number(int round, const ref int walkers [$], const ref int holders [$]);
    for (int position = 0; position < ENTRIES; position++)
      foreach (holders[i])
        if (position < depth_length(holders[i], round) && depth_draining(holders[i], round, position)) begin
          depth_seq[holders[i]][position] = depth_next_seq % (1 << SEQ_W);
          depth_next_seq++;
        end
    for (int position = 0; position < ENTRIES - 1; position++)
      foreach (walkers[i]) begin
        depth_seq[walkers[i]][position] = depth_next_seq % (1 << SEQ_W);
        depth_next_seq++;
      end
  endtask

  task automatic depth_fill(int port, int round, int first, int last);
    for (int position = first; position < last; position++)
      if (depth_draining(port, round, position))
        fill_now(depth_lane(port), port, DEEP_FLOW, 0, depth_seq[port][position]);
      else
        fill_now(depth_lane(port), port, 2 * port);
  endtask

  task automatic depth_round(int round);
    int walkers [$];
    int holders [$];
    logic [PORTS-1:0] walker_mask;
    walker_mask = '0;
    foreach (depth_order[i]) begin
      model.port_seq_set[DEEP_FLOW][depth_order[i]] = 0;
      if (depth_walker(depth_order[i], round)) begin
        walkers.push_back(depth_order[i]);
        walker_mask[depth_order[i]] = 1'b1;
      end
      else
        holders.push_back(depth_order[i]);
    end
    depth_number(round, walkers, holders);
    phase($sformatf("depth round %0d: holders filled, walkers rotated", round));

    // slots rotated by fillers that are polled out
    foreach (walkers[i]) begin
      for (int k = 0; k < depth_rotation(walkers[i], round); k++)
        fill_now(depth_lane(walkers[i]), walkers[i], 2 * walkers[i] + 1);
      depth_fill(walkers[i], round, 0, ENTRIES - depth_rotation(walkers[i], round));
    end
    foreach (holders[i])
      depth_fill(holders[i], round, 0, depth_length(holders[i], round));
    wait_directed(4000);
    cycles(4);
    foreach (walkers[i])
      for (int k = 0; k < depth_rotation(walkers[i], round); k++)
        poll_now(depth_lane(walkers[i]), walkers[i]);
    wait_directed(3000);
    wait_quiet();
    foreach (walkers[i])
      depth_fill(walkers[i], round, ENTRIES - depth_rotation(walkers[i], round), ENTRIES);
    wait_directed(4000);
    cycles(4);
    foreach (depth_order[i])
      expect_true(model.lists[depth_order[i]].size() == depth_length(depth_order[i], round),
                  $sformatf("depth round %0d: port %0d holds %0d entries", round, depth_order[i],
                            model.lists[depth_order[i]].size()));

    phase("X0 rolls back; walkers polled and refilled behind it, holders left alone");
    rb_mode = IMMEDIATE;
    inv_now(DEEP_FLOW, round % 8);
    wait_directed();
    foreach (walkers[i])
      poll_now(depth_lane(walkers[i]), walkers[i]);
    wait_directed();
    fill_mask = walker_mask;
    poll_mask[0] = walker_mask;
    poll_mask[1] = walker_mask;
    fill_mode = ROTATE;
    poll_mode = ROTATE;
    wait_open_inv_closed(3000);
    expect_true(model.open_inv < 0, $sformatf("depth round %0d: rollback did not finish", round));
    drain();
  endtask

  task automatic test_depth();
    enable_all();
    rb_mode = IMMEDIATE;
    depth_next_seq = 1000;
    for (int n = 0; n < PORTS; n++)
      depth_order.push_back(rotation_port(n));
    for (int round = 0; round < DEPTH_ROUNDS && !finished; round++)
      depth_round(round);

    phase("every port full once more, then polled empty");
    for (int k = 0; k < ENTRIES; k++)
      foreach (depth_order[i])
        fill_now(depth_lane(depth_order[i]), depth_order[i], 2 * depth_order[i]);
    wait_directed(4000);
    cycles(4);
    deep_expect_full("after the depth rounds");
    final_checks();
  endtask

  // TEST: READ PORT CONTENTION
  task automatic test_contention();
    int f;
    int index;
    enable_all();
    rb_mode = IMMEDIATE;

    phase("partition 0 drains 40 entries while it is polled every other cycle beside polls of partitions 1 and 2");
    f = HOME_FLOWS + 15;
    claim_flow(f, 0, 900);
    for (int i = 0; i < 5 * ENTRIES; i++)
      fill_now(i % 2, i % 5, f);
    for (int i = 0; i < 3 * 4; i++)
      fill_now(i % 2, 5 + i % 3, 2 * (5 + i % 3));
    wait_directed();
    fill_mask = partition_ports(0) | partition_ports(1) | partition_ports(2);
    fill_mode = ROTATE;
    cycles(40);
    inv_now(f, 6);
    index = model.invs.size();
    for (int i = 0; i < 400 && !finished; i++) begin
      if (poll_plan[0].size() == 0 && poll_plan[1].size() == 0) begin
        if (cycle % 2 == 0)
          poll_now(0, 5 + (cycle / 2) % 3, cycle + 1);
        else begin
          poll_now(0, 8 + model.rng.below(PART_PORTS), cycle + 1);
          poll_now(1, 16 + model.rng.below(PART_PORTS), cycle + 1);
        end
      end
      step();
      if (model.invs.size() > index && model.open_inv < 0)
        break;
    end
    expect_true(model.invs.size() > index && model.invs[index].closed, "contention drain did not finish");
    if (model.invs.size() > index && model.invs[index].last_word > 0)
      $display("drain of %0d entries under polls ended %0d cycles after the invalidate", model.invs[index].rolled,
               model.invs[index].last_word - model.invs[index].accept_cycle);
    wait_quiet();

    phase("both lanes on one partition every cycle");
    fill_mask = partition_ports(3);
    cycles(40);
    poll_mask[0] = partition_ports(3);
    poll_mask[1] = partition_ports(3);
    poll_mode = ROTATE;
    cycles(300);
    poll_mode = OFF;
    drain();

    phase("random polls and invalidates packed into three partitions");
    random_traffic();
    fill_mask = partition_ports(0) | partition_ports(1) | partition_ports(2);
    poll_mask[0] = fill_mask;
    poll_mask[1] = fill_mask;
    poll_percent = 90;
    fill_percent = 80;
    inv_percent = 8;
    cycles(900);

    phase("draining partitions polled on both lanes");
    inv_mode = FAST;
    poll_mode = ROTATE;
    rb_mode = IMMEDIATE;
    cycles(500);
    final_checks();
  endtask

  // TEST: CREDITS
  task automatic test_credits();
    int f;
    int start_words;
    int words;

    phase("no credit before a port is enabled");
    cycles(60);
    for (int p = 0; p < PORTS; p++)
      expect_true(model.credits[p] == 0, $sformatf("port %0d has credits before it was enabled", p));
    enable_all();

    phase("every port full, no credit while full");
    fill_mask = ALL_PORTS;
    fill_mode = ROTATE;
    while (model.fills_accepted < PORTS * ENTRIES && !finished)
      step();
    fill_mode = OFF;
    cycles(30);
    for (int p = 0; p < PORTS; p++)
      expect_true(model.credits[p] == 0 && model.lists[p].size() == ENTRIES,
                  $sformatf("port %0d: %0d credits with %0d entries when full", p, model.credits[p], model.lists[p].size()));

    phase("disabled ports get nothing back as they empty, enabled ones do");
    apb_write(ADDR_PORT_EN0, 32'hFFFF_0000);
    poll_mask[0] = 64'h0000_0000_FFFF_FFFF;
    poll_mask[1] = poll_mask[0];
    poll_mode = DRAIN;
    while ((model.staged_total() > (PORTS - 32) * ENTRIES || model.outstanding_polls() != 0) && !finished)
      step();
    poll_mode = OFF;
    cycles(30);
    for (int p = 0; p < 32; p++)
      expect_true(model.credits[p] == ((p < 16) ? 0 : ENTRIES),
                  $sformatf("port %0d holds %0d credits after emptying", p, model.credits[p]));

    phase("enabling again restores the credits");
    apb_write(ADDR_PORT_EN0, 32'hFFFF_FFFF);
    cycles(CONFIG_SETTLE + 20);
    model.check_credit_balance("after enabling again");
    drain();

    phase("credits held by the scheduler stay valid after a disable");
    apb_write(ADDR_PORT_EN1, 32'hFFFF_FFFE);
    for (int i = 0; i < ENTRIES; i++)
      fill_now(i % 2, 32, 2 * 32);
    wait_directed();
    cycles(4);
    for (int i = 0; i < ENTRIES; i++)
      poll_now(0, 32);
    wait_quiet();
    cycles(30);
    expect_true(model.credits[32] == 0 && model.lists[32].size() == 0, "disabled port 32 got credits back");
    apb_write(ADDR_PORT_EN1, 32'hFFFF_FFFF);
    cycles(CONFIG_SETTLE + 20);
    model.check_credit_balance("port 32 enabled again");

    phase("a lowered watermark is reached as entries leave");
    for (int i = 0; i < ENTRIES; i++)
      fill_now(0, 5, 2 * 5);
    wait_directed();
    apb_write(wmark_addr(5), 3);
    cycles(4);
    for (int i = 0; i < ENTRIES - 3; i++)
      poll_now(0, 5);
    wait_quiet();
    cycles(20);
    expect_true(model.credits[5] == 0, $sformatf("port 5 got %0d credits above its lowered watermark", model.credits[5]));
    poll_now(0, 5);
    wait_quiet();
    cycles(20);
    expect_true(model.credits[5] == 1, $sformatf("port 5 holds %0d credits, expected 1", model.credits[5]));
    for (int i = 0; i < 2; i++)
      poll_now(0, 5);
    wait_quiet();
    cycles(20);
    expect_true(model.credits[5] == 3 && model.lists[5].size() == 0, "port 5 did not settle at watermark 3");

    phase("raising it resumes the credits, zero stops them");
    apb_write(wmark_addr(5), ENTRIES);
    cycles(CONFIG_SETTLE + 20);
    expect_true(model.credits[5] == ENTRIES, "port 5 did not return to its full watermark");
    apb_write(wmark_addr(6), 0);
    for (int i = 0; i < ENTRIES; i++)
      fill_now(1, 6, 2 * 6 + 1);
    wait_directed();
    cycles(4);
    for (int i = 0; i < ENTRIES; i++)
      poll_now(1, 6);
    wait_quiet();
    cycles(20);
    expect_true(model.credits[6] == 0, "port 6 with watermark 0 got credits");
    apb_write(wmark_addr(6), ENTRIES);
    cycles(CONFIG_SETTLE + 20);
    model.check_credit_balance("watermarks restored");

    phase("entries rolled back return their credits");
    f = HOME_FLOWS + 16;
    claim_flow(f, 7, 10);
    for (int i = 0; i < 2 * ENTRIES; i++)
      fill_now(i % 2, (i % 2 == 1) ? 15 : 7, f);
    wait_directed();
    cycles(4);
    inv_now(f, 2);
    wait_directed();
    wait_quiet();
    cycles(20);
    model.check_credit_balance("after rollback");

    phase("the block sends exactly RB_CREDITS words without a returned credit, then one per credit");
    f = HOME_FLOWS + 17;
    claim_flow(f, 16, 40);
    for (int i = 0; i < 3 * ENTRIES; i++)
      fill_now(i % 2, 16 + i % 3, f);
    wait_directed();
    cycles(4);
    rb_mode = HOLD;
    start_words = model.rb_words;
    inv_now(f, 6);
    wait_directed();
    cycles(80);
    words = model.rb_words - start_words;
    expect_true(words == RB_CREDITS, $sformatf("%0d rollback words sent on the %0d reset credits", words, RB_CREDITS));
    for (int i = 0; i < 4; i++) begin
      rb_manual = 1;
      cycles(25);
      words = model.rb_words - start_words;
      expect_true(words == RB_CREDITS + i + 1, $sformatf("%0d rollback words after %0d returned credits", words, i + 1));
    end
    rb_mode = IMMEDIATE;
    wait_open_inv_closed();

    deep_round(2);
    deep_round(3);

    phase("random traffic at changing watermarks and enables");
    random_traffic();
    for (int i = 0; i < 600 && !finished; i++) begin
      step();
      if (apb_queue.size() == 0 && apb_state == APB_IDLE && model.rng.chance(3))
        random_register_write();
    end
    traffic_off();
    while (apb_queue.size() != 0 || apb_state != APB_IDLE)
      step();
    set_enables(ALL_PORTS);
    final_checks();
  endtask

  // TEST: RESETS
  task automatic stage_draining_flow(int f, int home, int ports);
    for (int i = 0; i < ports; i++)
      if (model.wm[home + i] != ENTRIES)
        apb_write(wmark_addr(home + i), ENTRIES);
    claim_flow(f, home, model.rng.below(1024));
    for (int i = 0; i < ports * ENTRIES; i++)
      fill_now(i % 2, home + i % ports, f);
    wait_directed();
    cycles(4);
    inv_mode = OFF;
    rb_mode = IMMEDIATE;
    while ((inv_cur.valid || model.open_inv >= 0) && !finished)
      step();
    rb_mode = HOLD;
    inv_now(f, 1);
    wait_directed();
  endtask

  task automatic reset_checks_after_core_reset();
    apb_check_read(ADDR_PORT_EN0);
    apb_check_read(ADDR_PORT_EN1);
    apb_check_read(wmark_addr(10));
    apb_check_read(ADDR_BIST_STATUS);
  endtask

  // Core reset at each core cycle of an APB write, seen through the credits of the enabled port.
  task automatic reset_core_sweep();
    int id;
    int span;
    int port;
    id = apb_post(ADDR_PORT_EN0, 1, 32'h1, -1);
    apb_wait_done(id);
    span = apb_end_core[id % APB_SLOTS] - apb_start_core[id % APB_SLOTS];
    $display("APB write crossing takes %0d core cycles", span);
    for (int offset = 0; offset <= span + 2 && !finished; offset++) begin
      core_reset(core_reset_min);
      cycles(4);
      port = offset % 32;
      id = apb_post(ADDR_PORT_EN0, 1, 32'h1 << port, -1);
      apb_wait_started(id);
      while (cycle < apb_start_core[id % APB_SLOTS] + offset && !finished)
        step();
      core_reset(core_reset_min);
      apb_wait_done(id);
      cycles(CONFIG_SETTLE + 14);
      model.check_credit_balance($sformatf("core reset at offset %0d of an APB write", offset));
    end

    // A refused write cut at each cycle ends with PSLVERR 1 and the watermark's value, 10 before the reset
    // and after it, whether the core carried it out before its reset or again after it.
    for (int offset = 0; offset <= span + 2 && !finished; offset++) begin
      core_reset(core_reset_min);
      cycles(4);
      port = offset % PORTS;
      id = apb_post(wmark_addr(port), 1, 32'h0000_000C, 1);
      apb_wait_started(id);
      while (cycle < apb_start_core[id % APB_SLOTS] + offset && !finished)
        step();
      core_reset(core_reset_min);
      apb_wait_done(id);
      expect_true(apb_result[id % APB_SLOTS] == 32'h0000_000A,
                  $sformatf("refused watermark write cut by a core reset at offset %0d returned %h, expected 0000000a",
                            offset, apb_result[id % APB_SLOTS]));
      cycles(CONFIG_SETTLE + 14);
    end
  endtask

  // APB reset at each APB cycle of a write, then a read in the first APB cycle after it.
  task automatic reset_apb_sweep();
    int id;
    int read_id;
    for (int offset = 1; offset <= 8 && !finished; offset++) begin
      id = apb_post(ADDR_PORT_EN1, 1, (offset % 2 == 1) ? 32'h0000_FFFF : 32'hFFFF_0000, -1);
      apb_reset_id = id;
      apb_reset_offset = offset;
      apb_wait_done(id);
      read_id = apb_post(ADDR_PORT_EN1, 0, 0, -1);
      while ((apb_reset_offset >= 0 || apb_rst_n == 0) && !finished)
        step();
      apb_wait_done(read_id);
      if (apb_cut[read_id % APB_SLOTS])
        apb_check_read(ADDR_PORT_EN1);
      cycles(CONFIG_SETTLE + 14);
      model.check_credit_balance($sformatf("APB reset at offset %0d of an APB write", offset));
    end
    apb_write(ADDR_PORT_EN1, 32'hFFFF_FFFF);
  endtask

  // Every port full, one deep flow draining, then a core reset some cycles into the drain and full
  // traffic checks after it.
  task automatic reset_during_deep_drain(int delay);
    for (int f = DEEP_FLOW; f < FLOWS; f++)
      for (int p = 0; p < PORTS; p++) begin
        model.port_seq_set[f][p] = 0;
        deep_rank[f - DEEP_FLOW][p] = 0;
      end
    for (int e = 0; e < ENTRIES; e++)
      for (int n = 0; n < PORTS; n++)
        deep_fill(delay % 4, n % 2, rotation_port(n), (e % 3) == 1);
    wait_directed(4000);
    cycles(4);
    deep_expect_full("before the reset");
    rb_mode = IMMEDIATE;
    inv_now(DEEP_FLOW, 5);
    poll_mask[0] = ALL_PORTS;
    poll_mask[1] = ALL_PORTS;
    poll_mode = DRAIN;
    wait_directed();
    cycles(delay);
    expect_true(model.open_inv >= 0, "deep drain finished before the reset");
    core_reset(core_reset_min);
    traffic_off();
    enable_all();
    random_traffic();
    cycles(250);
    drain();
    model.check_credit_balance("traffic after a reset in a deep drain");
  endtask

  task automatic test_reset();
    int id;
    int length;
    enable_all();

    phase("core reset alone in traffic, with a drain stalled and an APB read waiting behind it");
    stage_draining_flow(HOME_FLOWS + 18, 24, 3);
    random_traffic();
    rb_mode = HOLD;
    inv_mode = OFF;
    cycles(120);
    id = apb_post(ADDR_PORT_EN1, 0, 0, -1);
    cycles(2);
    core_reset(core_reset_min);
    traffic_off();
    rb_mode = IMMEDIATE;

    phase("first cycle after it: a poll, an invalidate and an APB write");
    poll_now(0, model.rng.below(PORTS));
    poll_now(1, model.rng.below(PORTS));
    inv_now(model.rng.below(GENERAL_FLOWS), 3);
    id = apb_post(wmark_addr(9), 1, 5, -1);
    wait_directed();
    wait_quiet();
    apb_wait_done(id);
    reset_checks_after_core_reset();

    phase("the rollback credits are back at RB_CREDITS");
    enable_all();
    begin
      int start_words;
      int f;
      f = HOME_FLOWS + 19;
      claim_flow(f, 40, 77);
      for (int i = 0; i < 20; i++)
        fill_now(i % 2, 40 + i % 3, f);
      wait_directed();
      cycles(4);
      rb_mode = HOLD;
      start_words = model.rb_words;
      inv_now(f, 0);
      wait_directed();
      cycles(60);
      expect_true(model.rb_words - start_words == RB_CREDITS, "rollback credits not back at reset value");
      rb_mode = IMMEDIATE;
      wait_open_inv_closed();
    end

    phase("APB reset alone in traffic, cutting a write; the core keeps running");
    random_traffic();
    cycles(100);
    id = apb_post(ADDR_PORT_EN1, 1, 32'h0000_FFFF, -1);
    apb_wait_started(id);
    cycles(12);
    apb_reset_request = APB_RESET_MIN;
    void'(apb_post(ADDR_PORT_EN1, 0, 0, -1));
    cycles(150);
    apb_check_read(ADDR_PORT_EN0);
    apb_check_read(wmark_addr(9));
    traffic_off();
    apb_write(ADDR_PORT_EN1, 32'hFFFF_FFFF);
    drain();
    model.check_credit_balance("after the APB reset");

    phase("both resets together at their minimum length, in traffic");
    random_traffic();
    cycles(150);
    void'(apb_post(wmark_addr(3), 1, 2, -1));
    cycles(3);
    apb_reset_request = APB_RESET_MIN;
    core_reset(core_reset_min);
    traffic_off();
    rb_mode = IMMEDIATE;
    id = apb_post(wmark_addr(4), 1, 6, -1);
    poll_now(0, 4);
    apb_wait_done(id);
    wait_quiet();
    reset_checks_after_core_reset();
    apb_check_read(wmark_addr(3));
    apb_check_read(wmark_addr(4));

    phase("resets from random states");
    for (int round = 0; round < 4 && !finished; round++) begin
      int choice;
      enable_all();
      random_traffic();
      if (round % 2 == 1)
        stage_draining_flow(HOME_FLOWS + 21 + round, 8 * (round % 8), 2);
      random_traffic();
      cycles(60 + model.rng.below(200));
      void'(apb_post(wmark_addr(model.rng.below(PORTS)), 1, 32'(model.rng.below(ENTRIES + 1)), -1));
      cycles(model.rng.below(40));
      choice = model.rng.below(3);
      if (choice != 0)
        apb_reset_request = APB_RESET_MIN;
      if (choice != 1) begin
        cycles(model.rng.below(20));
        core_reset(core_reset_min);
      end
      else
        cycles(60);
      traffic_off();
      rb_mode = IMMEDIATE;
      while (apb_queue.size() != 0 || apb_state != APB_IDLE)
        step();
      for (int p = 0; p < 8; p++)
        apb_check_read(wmark_addr(model.rng.below(PORTS)));
      apb_check_read(ADDR_PORT_EN0);
      drain();
      model.check_credit_balance($sformatf("reset round %0d", round));
    end

    phase("core reset while every port is full and a rollback drains");
    traffic_off();
    while (apb_queue.size() != 0 || apb_state != APB_IDLE)
      step();
    core_reset(core_reset_min);
    enable_all();
    reset_during_deep_drain(30);
    reset_during_deep_drain(95);
    enable_all();
    deep_round(model.rng.below(4));

    phase("both resets together while a rollback drains");
    enable_all();
    begin
      int f;
      f = HOME_FLOWS + 26;
      claim_flow(f, 8, 1000);
      for (int i = 0; i < 4 * ENTRIES; i++)
        fill_now(i % 2, 8 * (i % 4) + 3, f);
      wait_directed();
      cycles(4);
      rb_mode = IMMEDIATE;
      inv_now(f, 2);
      wait_directed();
      cycles(20);
      apb_reset_request = APB_RESET_MIN;
      core_reset(core_reset_min);
    end
    enable_all();
    random_traffic();
    cycles(200);
    drain();
    model.check_credit_balance("after both resets during a drain");

    phase("APB reset, then a BIST start in the first APB cycle after it");
    traffic_off();
    drain();
    apb_reset_request = APB_RESET_MIN;
    id = apb_post(ADDR_BIST_CTRL, 1, 32'h1, 0);
    model.bist_known = 0;
    apb_wait_done(id);
    expect_true(!apb_cut[id % APB_SLOTS], "BIST start after the APB reset was cut");
    model.bist_open(560);
    begin
      logic [31:0] status;
      bist_wait_done(status);
      expect_true(status[2:0] == 3'b010, $sformatf("BIST status %b after a run, expected done without fail", status[2:0]));
      model.bist_known = 1;
      model.bist_status = 3'b010;
      model.bist_fail = 0;
    end
    apb_reset_request = APB_RESET_MIN;
    id = apb_post(wmark_addr(12), 1, 32'h0000_0013, 1);
    apb_wait_done(id);
    apb_check_read(wmark_addr(12));
    drain();
    model.check_credit_balance("after the BIST start behind an APB reset");

    phase("each cycle of the crossing");
    core_reset(core_reset_min);
    reset_core_sweep();
    core_reset(core_reset_min);
    enable_all();
    reset_apb_sweep();

    phase("traffic after all of it");
    random_traffic();
    cycles(300);
    final_checks();
  endtask

  // TEST: MEMORY BIST
  task automatic bist_wait_done(output logic [31:0] status);
    int id;
    int guard;
    guard = 0;
    status = 0;
    while (!finished) begin
      id = apb_post(ADDR_BIST_STATUS, 0, 0, -1);
      apb_wait_done(id);
      status = apb_result[id % APB_SLOTS];
      if (!status[0]) begin
        model.bist_close();
        return;
      end
      model.bist_confirm(apb_start_core[id % APB_SLOTS]);
      guard++;
      if (guard > 60) begin
        model.fail("BIST did not finish");
        return;
      end
    end
  endtask

  // An accepted start opens the window in which fills, invalidates and credits must stay off.
  task automatic bist_start(bit refused);
    int id;
    model.bist_known = 0;
    id = apb_post(ADDR_BIST_CTRL, 1, 32'h1, refused ? 1 : 0);
    apb_wait_done(id);
    if (!refused)
      model.bist_open(560);
  endtask

  task automatic bist_check_passed();
    logic [31:0] status;
    bist_wait_done(status);
    expect_true(status[2:0] == 3'b010, $sformatf("BIST status %b after a run, expected done without fail", status[2:0]));
    model.bist_known = 1;
    model.bist_status = 3'b010;
    model.bist_fail = 0;
    apb_check_read(ADDR_BIST_FAIL);
    apb_check_read(ADDR_BIST_CTRL);
  endtask

  task automatic test_mbist();
    int f;
    int id;
    logic [31:0] status;
    bit err;

    phase("run on an idle block, with fills, an invalidate and polls waiting, and ports enabled during it");
    set_enables(~(64'h1 << 3 | 64'h1 << 40));
    cycles(CONFIG_SETTLE + 20);
    random_traffic();
    inv_mode = OFF;
    cycles(200);
    drain();
    apb_check_read(ADDR_BIST_STATUS);
    bist_start(0);
    void'(apb_post(ADDR_PORT_EN0, 1, 32'hFFFF_FFFF, -1));
    void'(apb_post(ADDR_PORT_EN1, 1, 32'hFFFF_FFFF, -1));
    for (int i = 0; i < 4; i++)
      fill_now(i % 2, 20 + i, 2 * (20 + i));
    inv_now(2 * 20, 4);
    poll_mask[0] = ALL_PORTS;
    poll_mask[1] = ALL_PORTS;
    poll_mode = ROTATE;
    cycles(120);
    bist_check_passed();
    poll_mode = OFF;
    wait_directed();
    wait_quiet();
    cycles(CONFIG_SETTLE + 20);
    model.check_credit_balance("after BIST");

    phase("a start while BIST runs is refused");
    drain();
    bist_start(0);
    bist_start(1);
    bist_check_passed();

    phase("refused with entries staged");
    for (int i = 0; i < 5; i++)
      fill_now(i % 2, 9 * i, 2 * 9 * i);
    wait_directed();
    cycles(6);
    bist_start(1);
    model.bist_known = 1;
    apb_check_read(ADDR_BIST_STATUS);
    drain();

    phase("refused with entries draining and nothing staged");
    f = HOME_FLOWS + 24;
    stage_draining_flow(f, 0, 6);
    cycles(80);
    expect_true(model.open_inv >= 0, "draining case: rollback finished before BIST start");
    bist_start(1);
    model.bist_known = 1;
    rb_mode = IMMEDIATE;
    wait_open_inv_closed();
    drain();

    phase("refused with fills in flight at the start");
    id = apb_post(ADDR_BIST_CTRL, 1, 32'h1, 1);
    model.bist_known = 0;
    fill_mask = ALL_PORTS;
    fill_mode = ROTATE;
    fill_ready_fall = -1;
    apb_wait_done(id);
    fill_mode = OFF;
    expect_true(fill_ready_fall > 0 && fill_before_fall == fill_ready_fall - 1,
                $sformatf("fills-in-flight case: last fill in cycle %0d, ready fell in cycle %0d",
                          fill_before_fall, fill_ready_fall));
    model.bist_known = 1;
    apb_check_read(ADDR_BIST_STATUS);
    drain();

    phase("BIST_CTRL with bit 0 clear does nothing");
    apb_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE, 0);
    apb_check_read(ADDR_BIST_STATUS);

    phase("core reset during a run clears the status");
    bist_start(0);
    cycles(200);
    core_reset(core_reset_min);
    apb_check_read(ADDR_BIST_STATUS);
    apb_check_read(ADDR_BIST_FAIL);
    enable_all();

    phase("a full run after the reset, then traffic");
    bist_start(0);
    bist_check_passed();
    random_traffic();
    cycles(300);
    final_checks();
  endtask

  // TEST: MEMORY BIST WITH STUCK CELLS
  // The stuck cells need the hook of dpc_sram_fault.sv, which reaches into the register file
  // models, so this run is built with that file and stands outside the sign-off bench.
  task automatic plant_fault(int part, bit high, int addr, int bit_index, bit value);
    sram_fault_t fault;
    fault.part = part;
    fault.high = high;
    fault.addr = addr;
    fault.bit_index = bit_index;
    fault.value = value;
    sram_faults.push_back(fault);
  endtask

  task automatic bist_expect(logic [2:0] status, logic [PARTS-1:0] fails);
    model.bist_known = 1;
    model.bist_status = status;
    model.bist_fail = fails;
    apb_check_read(ADDR_BIST_STATUS);
    apb_check_read(ADDR_BIST_FAIL);
    apb_check_read(ADDR_BIST_CTRL);
  endtask

  // A read while the run is in progress shows busy beside the result of the previous run.
  task automatic bist_expect_running(logic [2:0] status, logic [PARTS-1:0] fails);
    logic [31:0] data;
    bit err;
    apb_read(ADDR_BIST_STATUS, data, err);
    expect_true({data[31:4], data[2:0]} == {28'b0, status} && !err,
                $sformatf("BIST_STATUS %h during a run, expected %h beside the idle bit", data, status));
    apb_read(ADDR_BIST_FAIL, data, err);
    expect_true(data == {24'b0, fails} && !err,
                $sformatf("BIST_FAIL %h during a run, expected %h", data, fails));
  endtask

  task automatic test_mbist_fault();
    logic [31:0] status;

    phase("a fault hook in each of the 16 register file models");
    expect_true(sram_hooked == '1, $sformatf("register file models with a fault hook: %b", sram_hooked));
    set_enables(ALL_PORTS);
    cycles(CONFIG_SETTLE + 20);
    random_traffic();
    inv_mode = OFF;
    cycles(200);
    drain();

    phase("a stuck-at-1 cell in the upper half of partition 5");
    plant_fault(5, 1, 77, 41, 1);
    bist_start(0);
    bist_wait_done(status);
    expect_true(status[2:0] == 3'b110, $sformatf("BIST status %b after a run with a stuck cell", status[2:0]));
    bist_expect(3'b110, 8'h20);
    sram_faults.delete();

    phase("stuck-at-0 cells in partitions 0 and 7, first address and last, while the last result stands");
    plant_fault(0, 0, 0, 0, 0);
    plant_fault(7, 1, SRAM_DEPTH - 1, HALF_W - 1, 0);
    bist_start(0);
    bist_expect_running(3'b111, 8'h20);
    bist_wait_done(status);
    bist_expect(3'b110, 8'h81);
    sram_faults.delete();

    phase("a core reset clears the failed result");
    core_reset(core_reset_min);
    apb_check_read(ADDR_BIST_STATUS);
    apb_check_read(ADDR_BIST_FAIL);

    phase("a clean run after it passes, then traffic");
    enable_all();
    bist_start(0);
    bist_expect_running(3'b001, 8'h00);
    bist_check_passed();
    random_traffic();
    cycles(300);
    final_checks();
  endtask

  // TEST: IDLE BIT
  localparam int EDGE_FILL     = 0;
  localparam int EDGE_INV      = 1;
  localparam int EDGE_INV_END  = 2;
  localparam int EDGE_POLL_END = 3;
  localparam int IDLE_PORT     = 13;          // filled and polled in the edge cases
  localparam int IDLE_INV_FLOW = 2 * 30 + 1;  // never filled in this run

  task automatic apb_wait_quiet(int gap = 60);
    while ((apb_queue.size() != 0 || apb_state != APB_IDLE
            || (apb_next_id > 0 && cycle - apb_end_core[(apb_next_id - 1) % APB_SLOTS] < gap)) && !finished)
      step();
  endtask

  // A read posted in the core cycle after an apb_clk falling edge enters its setup phase at the next
  // falling edge, and the APB side raises its request 2.5 apb_clk cycles after the first one. A phase
  // in which that rising edge meets a core_clk edge is passed over.
  task automatic idle_plan_read(logic [11:0] addr, output int id, output int taken);
    realtime access;
    realtime last;
    realtime period;
    int edges;
    apb_wait_quiet();
    id = -1;
    taken = -1;
    while (!finished) begin
      realtime gap;
      step();
      if ($realtime - apb_fall_time <= EDGE_TOLERANCE || $realtime - apb_fall_time >= core_period_ns * 1ns)
        continue;
      access = apb_fall_time + 2.5 * (apb_rise_time[(apb_rises - 1) % 4] - apb_rise_time[(apb_rises - 2) % 4]);
      last = core_rise_time[(core_rises - 1) % CORE_EDGES];
      period = last - core_rise_time[(core_rises - 2) % CORE_EDGES];
      edges = int'($floor((access - last) / period));
      gap = access - (last + edges * period);
      if (gap <= EDGE_TOLERANCE || period - gap <= EDGE_TOLERANCE)
        continue;
      taken = core_rise_cycle[(core_rises - 1) % CORE_EDGES] + edges + 3;
      id = apb_post(addr, 0, 0, -1);
      return;
    end
  endtask

  // A read that the model must judge, with the value that this case gives
  task automatic idle_expect(logic [11:0] addr, bit value, string where);
    logic [31:0] data;
    bit err;
    int judged;
    judged = model.idle_checked;
    apb_read(addr, data, err);
    expect_true(model.idle_checked == judged + 1, $sformatf("%s: read of %h not judged by the model", where, addr));
    expect_true(data[IDLE_BIT] == value, $sformatf("%s: read of %h gave idle %0d, expected %0d", where, addr,
                                                   data[IDLE_BIT], value));
  endtask

  // One read taken a chosen number of cycles from a fill, from the start or end of an invalidate, or
  // from the response that takes the last entry, with the block otherwise empty.
  task automatic idle_edge_case(int kind, int offset, logic [11:0] addr);
    int id;
    int taken;
    int distance;
    int expected;
    string name;
    logic [31:0] data;
    if (kind == EDGE_POLL_END) begin
      fill_now(0, IDLE_PORT, 2 * IDLE_PORT);
      wait_directed();
      cycles(12);
    end
    idle_plan_read(addr, id, taken);
    case (kind)
      EDGE_FILL:     fill_now(0, IDLE_PORT, 2 * IDLE_PORT, taken - offset);
      EDGE_INV:      inv_now(IDLE_INV_FLOW, 1, taken - offset);
      EDGE_INV_END:  inv_now(IDLE_INV_FLOW, 1, taken - offset - INV_MIN_BUSY - 1);
      default:       poll_now(0, IDLE_PORT, taken - offset - POLL_FIRST);
    endcase
    apb_wait_done(id);
    wait_directed();
    data = apb_result[id % APB_SLOTS];
    expect_true(apb_taken[id % APB_SLOTS] == taken,
                $sformatf("read of %h planned for cycle %0d was taken in cycle %0d", addr, taken, apb_taken[id % APB_SLOTS]));

    // the value from the cycles of the events themselves
    case (kind)
      EDGE_FILL: begin
        name = "fill";
        distance = taken - fill_accept_cycle[0];
        expected = (distance <= 1) ? 1 : (distance == 3) ? IDLE_EITHER : 0;
      end
      EDGE_INV: begin
        name = "invalidate";
        distance = taken - inv_accept_cycle;
        expected = (distance <= 1) ? 1 : 0;
      end
      EDGE_INV_END: begin
        wait_open_inv_closed();
        name = "inv_ready rise";
        distance = taken - inv_rise_cycle;
        expected = (distance >= 1) ? 1 : 0;
      end
      default: begin
        wait_quiet();
        name = "last response";
        distance = taken - last_rsp_cycle;
        expected = (distance >= 1) ? 1 : 0;
      end
    endcase
    if (expected != IDLE_EITHER)
      expect_true(data[IDLE_BIT] == expected[0],
                  $sformatf("read of %h taken %0d cycles after the %s gave idle %0d, expected %0d", addr, distance,
                            name, data[IDLE_BIT], expected));
    if (distance != offset)
      model.fail($sformatf("%s case: read taken %0d cycles after it, planned %0d", name, distance, offset));

    // back to an empty block
    wait_open_inv_closed();
    drain();
  endtask

  task automatic test_idle();
    int id;
    int f;
    logic [31:0] data;
    bit err;

    phase("empty block: the bit reads 1 at both addresses");
    enable_all();
    idle_expect(ADDR_BIST_STATUS, 1, "empty block");
    idle_expect(ADDR_BIST_CTRL, 1, "empty block");

    phase("entries staged: 0 until the last one is polled");
    for (int i = 0; i < 6; i++)
      fill_now(i % 2, 7 * i + 3, 2 * (7 * i + 3));
    wait_directed();
    cycles(10);
    idle_expect(ADDR_BIST_STATUS, 0, "entries staged");
    idle_expect(ADDR_BIST_CTRL, 0, "entries staged");
    drain();
    idle_expect(ADDR_BIST_CTRL, 1, "entries polled");

    phase("a flow drains with the rollback credits withheld");
    f = HOME_FLOWS + 30;
    stage_draining_flow(f, 48, 3);
    cycles(40);
    expect_true(model.open_inv >= 0, "draining case: rollback finished early");
    idle_expect(ADDR_BIST_STATUS, 0, "flow draining");
    idle_expect(ADDR_BIST_CTRL, 0, "flow draining");
    rb_mode = IMMEDIATE;
    wait_open_inv_closed();
    drain();
    idle_expect(ADDR_BIST_STATUS, 1, "drain finished");

    phase("reads taken cycle by cycle around a fill, an invalidate and the last response");
    for (int offset = 0; offset <= 4; offset++)
      for (int side = 0; side < 2; side++)
        idle_edge_case(EDGE_FILL, offset, side ? ADDR_BIST_CTRL : ADDR_BIST_STATUS);
    for (int offset = 0; offset <= 3; offset++)
      for (int side = 0; side < 2; side++)
        idle_edge_case(EDGE_INV, offset, side ? ADDR_BIST_STATUS : ADDR_BIST_CTRL);
    for (int offset = -1; offset <= 2; offset++)
      for (int side = 0; side < 2; side++) begin
        idle_edge_case(EDGE_INV_END, offset, side ? ADDR_BIST_CTRL : ADDR_BIST_STATUS);
        idle_edge_case(EDGE_POLL_END, offset, side ? ADDR_BIST_STATUS : ADDR_BIST_CTRL);
      end

    phase("during a BIST run the bit reads 1 beside busy");
    bist_start(0);
    apb_read(ADDR_BIST_STATUS, data, err);
    expect_true(data[0] && data[IDLE_BIT], $sformatf("BIST_STATUS %h during a run, expected busy and idle", data));
    apb_read(ADDR_BIST_CTRL, data, err);
    expect_true(data[0] && data[IDLE_BIT], $sformatf("BIST_CTRL %h during a run, expected busy and idle", data));
    bist_check_passed();
    idle_expect(ADDR_BIST_STATUS, 1, "after a run");

    phase("a refused start: 0 while entries stay, 1 once they are polled");
    for (int i = 0; i < 3; i++)
      fill_now(i % 2, 20 + 9 * i, 2 * (20 + 9 * i));
    wait_directed();
    cycles(6);
    bist_start(1);
    model.bist_known = 1;
    idle_expect(ADDR_BIST_CTRL, 0, "after a refused start");
    idle_expect(ADDR_BIST_STATUS, 0, "after a refused start");
    drain();
    idle_expect(ADDR_BIST_STATUS, 1, "refused start, entries polled");

    phase("a core reset with entries staged and a read waiting, then the first read after it");
    for (int i = 0; i < 4; i++)
      fill_now(i % 2, 33 + i, 2 * (33 + i));
    wait_directed();
    cycles(6);
    id = apb_post(ADDR_BIST_STATUS, 0, 0, -1);
    apb_wait_started(id);
    cycles(3);
    core_reset(core_reset_min);
    apb_wait_done(id);
    idle_expect(ADDR_BIST_CTRL, 1, "after a core reset");
    idle_expect(ADDR_BIST_STATUS, 1, "after a core reset");
    enable_all();

    phase("an APB reset cuts a read; the next read shows the core as it is");
    fill_now(0, 40, 80);
    wait_directed();
    id = apb_post(ADDR_BIST_STATUS, 0, 0, -1);
    apb_wait_started(id);
    cycles(12);
    apb_reset();
    cycles(20);
    idle_expect(ADDR_BIST_STATUS, 0, "after an APB reset, entry staged");
    drain();
    idle_expect(ADDR_BIST_CTRL, 1, "after an APB reset, block empty");

    phase("traffic with reads at both addresses, light enough for the block to empty now and then");
    random_traffic();
    for (int i = 0; i < 3000 && !finished; i++) begin
      step();
      if (apb_queue.size() == 0 && apb_state == APB_IDLE && model.rng.chance(10))
        void'(apb_post(model.rng.chance(50) ? ADDR_BIST_CTRL : ADDR_BIST_STATUS, 0, 0, -1));
      if (i == 700)
        rb_mode = HOLD;
      if (i == 800)
        rb_mode = RANDOM;
      if (i == 1000) begin
        fill_percent = 4;
        poll_percent = 30;
        inv_percent = 2;
      end
    end
    traffic_off();
    rb_mode = IMMEDIATE;
    apb_wait_quiet(0);
    final_checks();
    idle_expect(ADDR_BIST_STATUS, 1, "end of the run");

    for (int where = 0; where < 2; where++)
      for (int value = 0; value < 2; value++)
        expect_true(model.idle_reads[where][value] > 0,
                    $sformatf("no read of %s gave idle %0d", where ? "BIST_STATUS" : "BIST_CTRL", value));
  endtask

  // TEST: REGISTER MAP
  task automatic test_apb();
    logic [11:0] unmapped [10];
    unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h080, 12'h020, 12'h200, 12'h204, 12'h400, 12'h800, 12'hFFC};

    phase("reset values");
    apb_check_read(ADDR_PORT_EN0);
    apb_check_read(ADDR_PORT_EN1);
    apb_check_read(ADDR_BIST_CTRL);
    apb_check_read(ADDR_BIST_STATUS);
    apb_check_read(ADDR_BIST_FAIL);
    for (int p = 0; p < PORTS; p += 9)
      apb_check_read(wmark_addr(p));
    apb_check_read(wmark_addr(PORTS - 1));

    phase("write and read back");
    apb_write(ADDR_PORT_EN0, 32'hA5C3_0F96);
    apb_write(ADDR_PORT_EN1, 32'h5A3C_F069);
    apb_check_read(ADDR_PORT_EN0);
    apb_check_read(ADDR_PORT_EN1);
    for (int p = 0; p < PORTS; p++)
      apb_write(wmark_addr(p), 32'((p * 5 + 3) % (ENTRIES + 1)));
    for (int p = 0; p < PORTS; p++)
      apb_check_read(wmark_addr(p));

    phase("watermarks above ENTRIES, or with any of bits 31 to 4 set, are refused");
    apb_write(wmark_addr(5), ENTRIES + 1);
    apb_write(wmark_addr(6), 15);
    for (int p = 5; p <= 6; p++)
      apb_check_read(wmark_addr(p));
    for (int b = 4; b < 32; b++) begin
      apb_write(wmark_addr(7 + b % 4), (32'h1 << b) | 32'(b % (ENTRIES + 1)));
      apb_check_read(wmark_addr(7 + b % 4));
    end

    phase("the low address bits are ignored");
    apb_write(wmark_addr(2) | 12'h3, 7);
    apb_check_read(wmark_addr(2) | 12'h1);
    apb_write(ADDR_PORT_EN1 | 12'h2, 32'hFFFF_0000);
    apb_check_read(ADDR_PORT_EN1 | 12'h3);

    phase("unmapped addresses");
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_check_read(unmapped[i]);
    end
    apb_check_read(ADDR_PORT_EN0);
    apb_check_read(ADDR_PORT_EN1);
    apb_check_read(wmark_addr(0));
    apb_check_read(wmark_addr(1));
    apb_check_read(wmark_addr(63));

    phase("read-only registers");
    apb_write(ADDR_BIST_STATUS, 32'h7);
    apb_write(ADDR_BIST_FAIL, 32'hFF);
    apb_check_read(ADDR_BIST_STATUS);
    apb_check_read(ADDR_BIST_FAIL);
    apb_write(ADDR_BIST_CTRL, 32'h0, 0);
    apb_check_read(ADDR_BIST_CTRL);

    phase("the registers drive the credits");
    cycles(CONFIG_SETTLE + 20);
    model.check_credit_balance("register settings");
    random_traffic();
    inv_mode = OFF;
    cycles(300);
    traffic_off();
    drain();
    model.check_credit_balance("register settings after traffic");

    phase("accesses back to back while traffic runs");
    random_traffic();
    for (int p = 0; p < 16; p++)
      void'(apb_post(wmark_addr(p), 1, ENTRIES, -1));
    void'(apb_post(ADDR_PORT_EN0, 1, 32'hFFFF_FFFF, -1));
    void'(apb_post(ADDR_PORT_EN1, 1, 32'hFFFF_FFFF, -1));
    for (int p = 0; p < 16; p++)
      void'(apb_post(wmark_addr(p), 0, 0, -1));
    while ((apb_queue.size() != 0 || apb_state != APB_IDLE) && !finished)
      step();
    cycles(100);
    final_checks();
  endtask

  // MAIN
  initial begin
    finished = 0;
    cycle = 0;
    cycle_limit = 60000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    set_reset_counts();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    model = new(seed * 7919 + 17);

    core_rst_n = 0;
    apb_rst_n = 0;
    apb_reset_left = 2 * APB_RESET_MIN;
    apb_reset_request = 0;
    apb_reset_offset = -1;
    apb_reset_base = -1;
    apb_reset_id = -1;
    apb_quiet_until = 4;
    apb_state = APB_IDLE;
    apb_next_id = 0;
    apb_cycle = 0;
    apb_wait = 0;
    for (int i = 0; i < APB_SLOTS; i++) begin
      apb_finished[i] = 0;
      apb_started[i] = 0;
      apb_cut[i] = 0;
      apb_result[i] = 0;
      apb_error[i] = 0;
      apb_start_core[i] = 0;
      apb_end_core[i] = 0;
      apb_taken[i] = -1;
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_in = '0;
    fill_cur[0] = no_fill();
    fill_cur[1] = no_fill();
    poll_cur[0] = make_poll(-1);
    poll_cur[1] = make_poll(-1);
    inv_cur = no_inv();
    fill0_valid = 0;
    fill1_valid = 0;
    fill0_port = 0;
    fill1_port = 0;
    fill0_tag = 0;
    fill1_tag = 0;
    fill0_data = 0;
    fill1_data = 0;
    poll0_valid = 0;
    poll1_valid = 0;
    poll0_port = 0;
    poll1_port = 0;
    inv_valid = 0;
    inv_flow = 0;
    inv_queue = 0;
    inv_prio = 0;
    rb_credit = 0;
    traffic_off();
    rb_mode = IMMEDIATE;
    fill_percent = 0;
    poll_percent = 0;
    inv_percent = 0;
    rb_percent = 100;
    same_partition_percent = 0;
    fill_mask = '0;
    poll_mask[0] = '0;
    poll_mask[1] = '0;
    fill_rotor = 0;
    poll_rotor[0] = 0;
    poll_rotor[1] = PORTS / 2;
    rb_manual = 0;
    virus_flows = VIRUS_FLOWS;
    virus_turn = 0;
    for (int p = 0; p < PORTS; p++)
      virus_port_fills[p] = 0;
    fill_accept_cycle[0] = -1;
    fill_accept_cycle[1] = -1;
    inv_accept_cycle = -1;
    fill_ready_fall = -1;
    fill_before_fall = -1;
    last_fill_ready = 0;
    bench_live = 0;
    core_reset_start = 0;
    core_reset_end = -1;
    last_rb_known = 0;
    apb_hold_data = 0;
    apb_hold_err = 0;
    apb_hold_known = 0;
    apb_clear_due = 0;
    inv_late_reported = 0;
    inv_idle_reported = 0;
    last_rsp_cycle = -1;
    inv_rise_cycle = -1;
    last_inv_ready = 0;
    core_rises = 0;
    apb_rises = 0;
    apb_fall_time = 0;

    // power-on reset of both domains; nothing is judged before it has acted
    cycles(core_reset_min + 8);
    core_rst_n = 1;
    core_reset_end = cycle;
    model.core_reset_release();
    bench_live = 1;
    while (apb_rst_n == 0)
      step();
    cycles(8);

    case (test_name)
      "sustained":  test_sustained();
      "virus":      test_virus();
      "random":     test_random();
      "order":      test_order();
      "depth":      test_depth();
      "contention": test_contention();
      "credits":    test_credits();
      "reset":      test_reset();
      "mbist":      test_mbist();
      "mbist_fault": test_mbist_fault();
      "apb":        test_apb();
      "idle":       test_idle();
      default:      model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
