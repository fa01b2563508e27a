// VROB testbench

`timescale 1ns/1ps

module vrob_tb;

  localparam int WINDOW_DEPTH = 4;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real CORE_RESET_NS = 30.0;
  localparam real RING_RESET_NS = 20.0;
  localparam real DRIVE_NS = 0.1;
  localparam real DISPATCH_BUDGET_NS = 0.500;
  localparam real LANE_BUDGET_NS = 0.610;
  localparam real ACK_BUDGET_NS = 0.550;
  localparam real RING_BUDGET_NS = 2.000;
  localparam real FALL_MARGIN_NS = 0.020;
  localparam real SAMPLE_MARGIN_NS = 0.1;
  localparam real EDGE_MARGIN_NS = 0.03;
  localparam real CORE_FIRST_EDGE_NS = 0.5;
  localparam real RING_FIRST_EDGE_NS = 1.37;
  localparam longint HELD = 64'h7fff_ffff_ffff;
  localparam logic [6:0] NONE = 7'd127;

  localparam int POLICY_KNOB = 0;
  localparam int POLICY_RANDOM = 1;
  localparam int POLICY_PARITY = 2;
  localparam int POLICY_SPREAD = 3;
  localparam int POLICY_MANUAL = 4;
  localparam int POLICY_SINGLE = 5;

  localparam int ACK_HOLD = 0;
  localparam int ACK_ASAP = 1;
  localparam int ACK_RANDOM = 2;

  localparam int GROUPS_RANGE = 0;
  localparam int GROUPS_MIX = 1;

  localparam int CLASS_ALU = 0;
  localparam int CLASS_LOAD = 1;
  localparam int CLASS_STORE = 2;
  localparam int CLASS_ORDERED = 3;
  localparam int CLASS_FENCE = 4;

  // Clocks and resets
  real  core_period_ns = 1.111;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Design ports
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  logic         dispatch_valid = 1'b0;
  wire          dispatch_ready;
  wire  [6:0]   dispatch_entry;
  logic [47:0]  dispatch_pc = 48'd0;
  logic [12:0]  dispatch_vl = 13'd0;
  logic [7:0]   dispatch_vtype = 8'd0;
  logic [6:0]   dispatch_groups = 7'd0;
  logic [7:0]   dispatch_dest = 8'd0;
  logic [2:0]   dispatch_class = 3'd0;
  logic [3:0]   dispatch_tag_count = 4'd0;
  logic [63:0]  dispatch_old_tags = 64'd0;
  logic [7:0]   lane_valid = 8'd0;
  wire  [7:0]   lane_ready;
  logic [55:0]  lane_entry = 56'd0;
  logic [47:0]  lane_group = 48'd0;
  logic [7:0]   lane_fault = 8'd0;
  logic [95:0]  lane_element = 96'd0;
  logic [63:0]  lane_cause = 64'd0;
  wire  [1:0]   commit_valid;
  wire  [13:0]  commit_entry;
  wire  [15:0]  commit_dest;
  wire  [5:0]   commit_class;
  wire  [1:0]   release_valid;
  wire  [15:0]  release_tag;
  logic         store_ack_valid = 1'b0;
  wire          scalar_valid;
  wire  [6:0]   scalar_entry;
  wire  [47:0]  scalar_pc;
  wire  [12:0]  scalar_vl;
  wire  [7:0]   scalar_vtype;
  wire  [11:0]  scalar_vstart;
  wire  [7:0]   scalar_cause;
  logic         scalar_flush = 1'b0;
  logic         ring_req_valid = 1'b0;
  wire          ring_req_ready;
  logic         ring_req_write = 1'b0;
  logic [5:0]   ring_req_addr = 6'd0;
  logic [31:0]  ring_req_wdata = 32'd0;
  wire          ring_rsp_valid;
  wire          ring_rsp_error;
  wire  [31:0]  ring_rsp_rdata;

  // Pins, driven at each input's budget after the edge
  logic         pin_dispatch_valid = 1'b0;
  logic [47:0]  pin_dispatch_pc = 48'd0;
  logic [12:0]  pin_dispatch_vl = 13'd0;
  logic [7:0]   pin_dispatch_vtype = 8'd0;
  logic [6:0]   pin_dispatch_groups = 7'd0;
  logic [7:0]   pin_dispatch_dest = 8'd0;
  logic [2:0]   pin_dispatch_class = 3'd0;
  logic [3:0]   pin_dispatch_tag_count = 4'd0;
  logic [63:0]  pin_dispatch_old_tags = 64'd0;
  logic [7:0]   pin_lane_valid = 8'd0;
  logic [55:0]  pin_lane_entry = 56'd0;
  logic [47:0]  pin_lane_group = 48'd0;
  logic [7:0]   pin_lane_fault = 8'd0;
  logic [95:0]  pin_lane_element = 96'd0;
  logic [63:0]  pin_lane_cause = 64'd0;
  logic         pin_store_ack_valid = 1'b0;
  logic         pin_scalar_flush = 1'b0;
  logic         pin_ring_req_valid = 1'b0;
  logic         pin_ring_req_write = 1'b0;
  logic [5:0]   pin_ring_req_addr = 6'd0;
  logic [31:0]  pin_ring_req_wdata = 32'd0;

  vrob dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .dispatch_valid     (pin_dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_entry     (dispatch_entry),
    .dispatch_pc        (pin_dispatch_pc),
    .dispatch_vl        (pin_dispatch_vl),
    .dispatch_vtype     (pin_dispatch_vtype),
    .dispatch_groups    (pin_dispatch_groups),
    .dispatch_dest      (pin_dispatch_dest),
    .dispatch_class     (pin_dispatch_class),
    .dispatch_tag_count (pin_dispatch_tag_count),
    .dispatch_old_tags  (pin_dispatch_old_tags),
    .lane_valid         (pin_lane_valid),
    .lane_ready         (lane_ready),
    .lane_entry         (pin_lane_entry),
    .lane_group         (pin_lane_group),
    .lane_fault         (pin_lane_fault),
    .lane_element       (pin_lane_element),
    .lane_cause         (pin_lane_cause),
    .commit_valid       (commit_valid),
    .commit_entry       (commit_entry),
    .commit_dest        (commit_dest),
    .commit_class       (commit_class),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
    .store_ack_valid    (pin_store_ack_valid),
    .scalar_valid       (scalar_valid),
    .scalar_entry       (scalar_entry),
    .scalar_pc          (scalar_pc),
    .scalar_vl          (scalar_vl),
    .scalar_vtype       (scalar_vtype),
    .scalar_vstart      (scalar_vstart),
    .scalar_cause       (scalar_cause),
    .scalar_flush       (pin_scalar_flush),
    .ring_req_valid     (pin_ring_req_valid),
    .ring_req_ready     (ring_req_ready),
    .ring_req_write     (pin_ring_req_write),
    .ring_req_addr      (pin_ring_req_addr),
    .ring_req_wdata     (pin_ring_req_wdata),
    .ring_rsp_valid     (ring_rsp_valid),
    .ring_rsp_error     (ring_rsp_error),
    .ring_rsp_rdata     (ring_rsp_rdata)
  );

  vrob_model #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_model (
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .dispatch_valid     (pin_dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_entry     (dispatch_entry),
    .dispatch_pc        (pin_dispatch_pc),
    .dispatch_vl        (pin_dispatch_vl),
    .dispatch_vtype     (pin_dispatch_vtype),
    .dispatch_groups    (pin_dispatch_groups),
    .dispatch_dest      (pin_dispatch_dest),
    .dispatch_class     (pin_dispatch_class),
    .dispatch_tag_count (pin_dispatch_tag_count),
    .dispatch_old_tags  (pin_dispatch_old_tags),
    .lane_valid         (pin_lane_valid),
    .lane_ready         (lane_ready),
    .lane_entry         (pin_lane_entry),
    .lane_group         (pin_lane_group),
    .lane_fault         (pin_lane_fault),
    .lane_element       (pin_lane_element),
    .lane_cause         (pin_lane_cause),
    .commit_valid       (commit_valid),
    .commit_entry       (commit_entry),
    .commit_dest        (commit_dest),
    .commit_class       (commit_class),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
    .store_ack_valid    (pin_store_ack_valid),
    .scalar_valid       (scalar_valid),
    .scalar_entry       (scalar_entry),
    .scalar_pc          (scalar_pc),
    .scalar_vl          (scalar_vl),
    .scalar_vtype       (scalar_vtype),
    .scalar_vstart      (scalar_vstart),
    .scalar_cause       (scalar_cause),
    .scalar_flush       (pin_scalar_flush),
    .ring_req_valid     (pin_ring_req_valid),
    .ring_req_ready     (ring_req_ready),
    .ring_req_write     (pin_ring_req_write),
    .ring_req_addr      (pin_ring_req_addr),
    .ring_req_wdata     (pin_ring_req_wdata),
    .ring_rsp_valid     (ring_rsp_valid),
    .ring_rsp_error     (ring_rsp_error),
    .ring_rsp_rdata     (ring_rsp_rdata)
  );

  // Use an own random generator, so that every simulator draws the same traffic
  longint unsigned rng = 64'h9E3779B97F4A7C15;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic void reseed(longint value);
    rng = 64'h9E3779B97F4A7C15 ^ (longint'(value) * 64'h2545F4914F6CDD1D);
    if (rng == 0)
      rng = 1;
    for (int k = 0; k < 8; k++)
      void'(rand32());
  endfunction

  // Instructions and lane reports
  typedef struct packed {
    logic [47:0] pc;
    logic [12:0] vl;
    logic [7:0]  vtype;
    logic [6:0]  groups;
    logic [7:0]  dest;
    logic [2:0]  klass;
    logic [3:0]  tag_count;
    logic [63:0] tags;
    logic        own_tags;
    logic [6:0]  fault_a;
    logic [11:0] element_a;
    logic [7:0]  cause_a;
    logic [6:0]  fault_b;
    logic [11:0] element_b;
    logic [7:0]  cause_b;
    logic [6:0]  held;
    logic [2:0]  policy;
    logic [7:0]  delay;
  } instr_t;

  typedef struct packed {
    logic [2:0]  lane;
    logic [6:0]  slot;
    longint      entry_seq;
    logic [5:0]  group;
    logic        fault;
    logic [11:0] element;
    logic [7:0]  cause;
    longint      earliest;
  } item_t;

  typedef struct packed {
    logic        write;
    logic [5:0]  addr;
    logic [31:0] data;
    longint      ticket;
  } ring_t;

  // Generator knobs
  string test = "workload";
  bit    gen_on = 0;
  int    gen_rate = 100;
  int    class_weight [8];
  int    groups_mode = GROUPS_RANGE;
  int    groups_min = 1;
  int    groups_max = 8;
  int    tags_min = 0;
  int    tags_max = 2;
  int    fault_percent = 0;
  int    lane_policy = POLICY_RANDOM;
  int    lane_delay = 0;
  int    lane_gap = 0;
  int    idle_group = -1;
  logic [6:0] idle_entry = 7'd0;
  int    ack_mode = ACK_ASAP;
  int    ack_percent = 50;
  bit    flush_on = 1;
  int    flush_delay = 4;
  bit    ring_background = 0;
  bit    ring_background_writes = 0;

  // Dispatch offer
  instr_t script [$];
  instr_t offer;
  bit     offer_valid = 0;
  longint offer_ticket = 0;
  longint ticket_count = 0;
  longint accepted_ticket = 0;
  int     ticket_slot [longint];
  longint ticket_seq [longint];

  // Lane reports
  item_t  items [$];
  item_t  current [8];
  bit     current_valid [8];

  // Acknowledge and flush
  bit     spurious_ack = 0;
  bit     flush_request = 0;
  bit     flush_pending = 0;
  int     flush_countdown = 0;

  // Ring requests
  ring_t  ring_queue [$];
  ring_t  ring_current;
  bit     ring_offer = 0;
  bit     ring_waiting = 0;
  longint ring_ticket_count = 0;
  longint ring_done_ticket = 0;
  logic [31:0] ring_result_data = 32'd0;
  bit     ring_result_error = 0;
  bit     ring_result_dropped = 0;
  longint ring_accept_count = 0;

  // Measurement
  bit     measuring = 0;
  longint measure_cycles = 0;
  longint measure_groups = 0;
  longint measure_retired = 0;
  bit     recording = 0;
  int     record_retired [$];
  longint watchdog_ns = 60000;
  int     reset_count = 0;

  initial begin
    for (int c = 0; c < 8; c++)
      class_weight[c] = 0;
    class_weight[CLASS_ALU] = 1;
    for (int i = 0; i < 8; i++)
      current_valid[i] = 0;
    offer = '0;
    ring_current = '0;
  end

  // Input delays
  // A pin that would change at the falling edge is moved 20 ps past it, so
  // that a register on the wrong edge still sees the old value.
  real dispatch_at_ns = DISPATCH_BUDGET_NS;
  real lane_at_ns = LANE_BUDGET_NS;
  real ack_at_ns = ACK_BUDGET_NS;
  real ring_at_ns = RING_BUDGET_NS;

  function automatic real input_delay(real budget_ns, real high_ns);
    if (budget_ns > high_ns - FALL_MARGIN_NS && budget_ns < high_ns + FALL_MARGIN_NS)
      return high_ns + FALL_MARGIN_NS;
    return budget_ns;
  endfunction

  function automatic real period_from_plusargs();
    real value;
    value = 1.111;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  // Core clock, period from +period_ns
  initial begin
    real high_ns;
    core_period_ns = period_from_plusargs();
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    dispatch_at_ns = input_delay(DISPATCH_BUDGET_NS, high_ns);
    lane_at_ns = input_delay(LANE_BUDGET_NS, high_ns);
    ack_at_ns = input_delay(ACK_BUDGET_NS, high_ns);
    ring_at_ns = input_delay(RING_BUDGET_NS, RING_PERIOD_NS / 2.0);
    #(CORE_FIRST_EDGE_NS);
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  // Ring clock, asynchronous to the core clock
  initial begin
    #(RING_FIRST_EDGE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Drive after each core edge and sample just before the next
  always begin
    @(posedge core_clk);
    #(DRIVE_NS);
    core_drive();
    #(core_period_ns - DRIVE_NS - SAMPLE_MARGIN_NS);
    u_model.core_sample();
    core_observe();
  end

  always begin
    @(posedge ring_clk);
    #(DRIVE_NS);
    ring_drive();
    #(RING_PERIOD_NS - DRIVE_NS - SAMPLE_MARGIN_NS);
    u_model.ring_sample();
    ring_observe();
  end

  // Move the decided values to the pins at their input delays
  always begin
    @(posedge core_clk);
    #(dispatch_at_ns);
    pin_dispatch_valid = dispatch_valid;
    pin_dispatch_pc = dispatch_pc;
    pin_dispatch_vl = dispatch_vl;
    pin_dispatch_vtype = dispatch_vtype;
    pin_dispatch_groups = dispatch_groups;
    pin_dispatch_dest = dispatch_dest;
    pin_dispatch_class = dispatch_class;
    pin_dispatch_tag_count = dispatch_tag_count;
    pin_dispatch_old_tags = dispatch_old_tags;
  end

  always begin
    @(posedge core_clk);
    #(lane_at_ns);
    pin_lane_valid = lane_valid;
    pin_lane_entry = lane_entry;
    pin_lane_group = lane_group;
    pin_lane_fault = lane_fault;
    pin_lane_element = lane_element;
    pin_lane_cause = lane_cause;
  end

  always begin
    @(posedge core_clk);
    #(ack_at_ns);
    pin_store_ack_valid = store_ack_valid;
    pin_scalar_flush = scalar_flush;
  end

  always begin
    @(posedge ring_clk);
    #(ring_at_ns);
    pin_ring_req_valid = ring_req_valid;
    pin_ring_req_write = ring_req_write;
    pin_ring_req_addr = ring_req_addr;
    pin_ring_req_wdata = ring_req_wdata;
  end

  // Check that every reset edge keeps clear of both clocks' rising edges
  always @(core_rst_n or ring_rst_n)
    if ($realtime > 0.0 && near_edge($realtime))
      u_model.fail($sformatf("reset pin changed within %0.3f ns of a clock edge", EDGE_MARGIN_NS));

  // Watchdog
  initial begin
    #(1000.0);
    while ($realtime < real'(watchdog_ns))
      #(1000.0);
    $display("BENCH FAIL: watchdog expired at %0t in test %s", $time, test);
    $finish;
  end

  // Cycles in which every entry is in use and none is in flight: the head is
  // then one lap ahead of the oldest entry that still owes old tags
  longint lap_ahead_cycles = 0;

  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && u_model.used_count == 128 && u_model.inflight_count == 0)
      lap_ahead_cycles++;

  // Instruction builders
  function automatic instr_t make_instr(int groups, int tag_count, int klass);
    instr_t instr;
    instr = '0;
    instr.pc = {rand32(), rand32()} & 48'hFFFF_FFFF_FFFC;
    instr.vl = 13'(groups == 0 ? 0 : pick(1, 4096));
    instr.vtype = 8'(rand32());
    instr.groups = 7'(groups);
    instr.dest = 8'(rand32());
    instr.klass = 3'(klass);
    instr.tag_count = 4'(tag_count);
    instr.fault_a = NONE;
    instr.fault_b = NONE;
    instr.held = NONE;
    instr.policy = 3'(POLICY_KNOB);
    instr.delay = 8'd255;
    return instr;
  endfunction

  function automatic int random_class();
    int total;
    int draw;
    total = 0;
    for (int c = 0; c < 8; c++)
      total += class_weight[c];
    draw = pick(0, total - 1);
    for (int c = 0; c < 8; c++) begin
      if (draw < class_weight[c])
        return c;
      draw -= class_weight[c];
    end
    return CLASS_ALU;
  endfunction

  function automatic int random_groups();
    int draw;
    if (groups_mode == GROUPS_RANGE)
      return pick(groups_min, groups_max);
    draw = pick(0, 99);
    if (draw < 10)
      return 0;
    if (draw < 55)
      return pick(1, 8);
    if (draw < 75)
      return pick(9, 32);
    if (draw < 92)
      return pick(33, 63);
    return 64;
  endfunction

  function automatic instr_t random_instr();
    instr_t instr;
    int groups;
    groups = random_groups();
    instr = make_instr(groups, pick(tags_min, tags_max), random_class());
    if (groups > 0 && chance(fault_percent)) begin
      instr.fault_a = 7'(pick(0, groups - 1));
      instr.element_a = instr.fault_a == 0 && chance(40) ? 12'd0 : 12'(rand32());
      instr.cause_a = 8'(rand32());
      if (chance(30)) begin
        instr.fault_b = 7'(pick(0, groups - 1));
        instr.element_b = 12'(rand32());
        instr.cause_b = 8'(rand32());
      end
    end
    return instr;
  endfunction

  // Draw old tags that no entry still owes, as rename would
  function automatic bit draw_tags(ref instr_t instr);
    int found;
    int start;
    logic [63:0] tags;
    if (instr.own_tags)
      return 1;
    tags = '0;
    found = 0;
    start = pick(0, 255);
    for (int k = 0; k < 256 && found < int'(instr.tag_count); k++) begin
      int value;
      bit taken;
      value = (start + k * 37) % 256;
      if (u_model.tag_refs[value] != 0)
        continue;
      taken = 0;
      for (int j = 0; j < found; j++)
        if (tags[8*j +: 8] == 8'(value))
          taken = 1;
      if (taken)
        continue;
      tags[8*found +: 8] = 8'(value);
      found++;
    end
    if (found < int'(instr.tag_count))
      return 0;
    for (int j = found; j < 8; j++)
      tags[8*j +: 8] = 8'(rand32());
    instr.tags = tags;
    return 1;
  endfunction

  // Core side drive
  task automatic core_drive();
    drive_dispatch();
    drive_lanes();
    drive_ack();
    drive_flush();
  endtask

  task automatic drive_dispatch();
    if (!offer_valid) begin
      instr_t next;
      bit from_script;
      bit have;
      have = 0;
      from_script = 0;
      if (script.size() > 0) begin
        next = script[0];
        from_script = 1;
        have = 1;
      end else if (gen_on && chance(gen_rate)) begin
        next = random_instr();
        have = 1;
      end
      if (have && draw_tags(next)) begin
        if (from_script)
          void'(script.pop_front());
        offer = next;
        ticket_count++;
        offer_ticket = ticket_count;
        offer_valid = 1;
      end
    end
    dispatch_valid = offer_valid;
    if (offer_valid) begin
      dispatch_pc = offer.pc;
      dispatch_vl = offer.vl;
      dispatch_vtype = offer.vtype;
      dispatch_groups = offer.groups;
      dispatch_dest = offer.dest;
      dispatch_class = offer.klass;
      dispatch_tag_count = offer.tag_count;
      dispatch_old_tags = offer.tags;
    end else begin
      dispatch_pc = {rand32(), rand32()};
      dispatch_vl = 13'(rand32());
      dispatch_vtype = 8'(rand32());
      dispatch_groups = 7'(rand32());
      dispatch_dest = 8'(rand32());
      dispatch_class = 3'(rand32());
      dispatch_tag_count = 4'(rand32());
      dispatch_old_tags = {rand32(), rand32()};
    end
  endtask

  task automatic drive_lanes();
    longint next_n;
    next_n = u_model.core_n + 1;
    for (int i = 0; i < 8; i++) begin
      if (current_valid[i] && !u_model.live(int'(current[i].slot), current[i].entry_seq))
        current_valid[i] = 0;
      if (!current_valid[i] && core_rst_n === 1'b1 && !(lane_gap > 0 && chance(lane_gap))) begin
        for (int k = 0; k < items.size(); k++) begin
          if (int'(items[k].lane) != i || items[k].earliest > next_n)
            continue;
          if (!u_model.live(int'(items[k].slot), items[k].entry_seq)) begin
            items.delete(k);
            k--;
            continue;
          end
          current[i] = items[k];
          current_valid[i] = 1;
          items.delete(k);
          break;
        end
      end
      lane_valid[i] = current_valid[i];
      if (current_valid[i]) begin
        lane_entry[7*i +: 7] = current[i].slot;
        lane_group[6*i +: 6] = current[i].group;
        lane_fault[i] = current[i].fault;
        lane_element[12*i +: 12] = current[i].element;
        lane_cause[8*i +: 8] = current[i].cause;
      end else if (idle_group >= 0) begin
        lane_entry[7*i +: 7] = idle_entry;
        lane_group[6*i +: 6] = 6'(idle_group);
        lane_fault[i] = 1'b0;
        lane_element[12*i +: 12] = 12'(rand32());
        lane_cause[8*i +: 8] = 8'(rand32());
      end else begin
        lane_entry[7*i +: 7] = 7'(rand32());
        lane_group[6*i +: 6] = 6'(rand32());
        lane_fault[i] = 1'(rand32());
        lane_element[12*i +: 12] = 12'(rand32());
        lane_cause[8*i +: 8] = 8'(rand32());
      end
    end
  endtask

  task automatic drive_ack();
    bit ack;
    ack = 0;
    if (core_rst_n === 1'b1) begin
      case (ack_mode)
        ACK_ASAP: ack = u_model.store_count() > 0;
        ACK_RANDOM: ack = u_model.store_count() > 0 && chance(ack_percent);
        default: ack = 0;
      endcase
      if (spurious_ack) begin
        ack = 1;
        spurious_ack = 0;
      end
    end
    store_ack_valid = ack;
  endtask

  task automatic drive_flush();
    scalar_flush = 1'b0;
    if (flush_request) begin
      scalar_flush = 1'b1;
      flush_request = 0;
    end else if (flush_pending) begin
      if (flush_countdown == 0) begin
        scalar_flush = 1'b1;
        flush_pending = 0;
      end else begin
        flush_countdown--;
      end
    end
  endtask

  // Lane reports for one accepted instruction
  task automatic schedule_reports(instr_t instr, int slot, longint entry_seq);
    int policy;
    int delay;
    int groups;
    int order [64];
    longint base;
    policy = int'(instr.policy) == POLICY_KNOB ? lane_policy : int'(instr.policy);
    delay = instr.delay == 8'd255 ? lane_delay : int'(instr.delay);
    groups = int'(instr.groups);
    base = u_model.core_n + 1;
    if (policy == POLICY_MANUAL)
      return;
    for (int g = 0; g < 64; g++)
      order[g] = g;
    if (policy == POLICY_RANDOM || policy == POLICY_SINGLE || policy == POLICY_SPREAD)
      for (int g = groups - 1; g > 0; g--) begin
        int other;
        int keep;
        other = pick(0, g);
        keep = order[g];
        order[g] = order[other];
        order[other] = keep;
      end
    begin
      int single_lane;
      single_lane = pick(0, 7);
      for (int k = 0; k < groups; k++) begin
        item_t item;
        int g;
        g = order[k];
        item.slot = 7'(slot);
        item.entry_seq = entry_seq;
        item.group = 6'(g);
        item.fault = 7'(g) == instr.fault_a || 7'(g) == instr.fault_b;
        if (7'(g) == instr.fault_a) begin
          item.element = instr.element_a;
          item.cause = instr.cause_a;
        end else if (7'(g) == instr.fault_b) begin
          item.element = instr.element_b;
          item.cause = instr.cause_b;
        end else begin
          item.element = 12'(rand32());
          item.cause = 8'(rand32());
        end
        case (policy)
          POLICY_PARITY: item.lane = 3'((slot % 2) * 4 + g % 4);
          POLICY_SPREAD: item.lane = 3'(g % 8);
          POLICY_SINGLE: item.lane = 3'(single_lane);
          default: item.lane = 3'(pick(0, 7));
        endcase
        item.earliest = base + (delay > 0 ? pick(0, delay) : 0);
        if (7'(g) == instr.held)
          item.earliest = HELD;
        items.push_back(item);
      end
    end
  endtask

  // Core side observation, after the model has judged the cycle
  task automatic core_observe();
    if (core_rst_n !== 1'b1) begin
      items.delete();
      for (int i = 0; i < 8; i++)
        current_valid[i] = 0;
      flush_pending = 0;
      flush_request = 0;
      spurious_ack = 0;
    end
    if (offer_valid && u_model.accepted_now) begin
      accepted_ticket = offer_ticket;
      ticket_slot[offer_ticket] = u_model.accepted_slot;
      ticket_seq[offer_ticket] = u_model.accepted_seq;
      schedule_reports(offer, u_model.accepted_slot, u_model.accepted_seq);
      offer_valid = 0;
    end
    for (int i = 0; i < 8; i++)
      if (current_valid[i] && lane_ready[i] === 1'b1 && core_rst_n === 1'b1)
        current_valid[i] = 0;
    if (flush_on && !flush_pending && scalar_valid === 1'b1 && u_model.scalar_seen &&
        u_model.flush_at < u_model.core_n) begin
      flush_pending = 1;
      flush_countdown = pick(0, flush_delay);
    end
    if (measuring) begin
      measure_cycles++;
      measure_groups += u_model.retired_groups_now;
      measure_retired += u_model.retired_now;
    end
    if (recording)
      record_retired.push_back(u_model.retired_now);
  endtask

  // Ring side
  task automatic ring_drive();
    if (!ring_offer && !ring_waiting) begin
      if (ring_queue.size() > 0) begin
        ring_current = ring_queue.pop_front();
        ring_offer = 1;
      end else if (ring_background && ring_rst_n === 1'b1 && chance(30)) begin
        ring_current.write = ring_background_writes && chance(25);
        ring_current.addr = chance(90) ? 6'(pick(0, 6)) : 6'(pick(7, 63));
        if (ring_current.write && ring_current.addr == 6'd1)
          ring_current.addr = 6'd3;
        ring_current.data = rand32();
        ring_current.ticket = 0;
        ring_offer = 1;
      end
    end
    ring_req_valid = ring_offer;
    if (ring_offer) begin
      ring_req_write = ring_current.write;
      ring_req_addr = ring_current.addr;
      ring_req_wdata = ring_current.data;
    end else begin
      ring_req_write = 1'(rand32());
      ring_req_addr = 6'(rand32());
      ring_req_wdata = rand32();
    end
  endtask

  task automatic ring_observe();
    if (ring_offer && u_model.ring_busy && u_model.ring_accept_m == u_model.ring_m) begin
      ring_offer = 0;
      ring_waiting = 1;
      ring_accept_count++;
    end else if (ring_waiting && !u_model.ring_busy) begin
      ring_waiting = 0;
      if (ring_current.ticket != 0) begin
        ring_result_data = u_model.ring_rdata_now;
        ring_result_error = u_model.ring_error_now;
        ring_result_dropped = !u_model.ring_done_now;
        ring_done_ticket = ring_current.ticket;
      end
    end
  endtask

  task automatic ring_send(bit write, logic [5:0] addr, logic [31:0] data, output longint ticket);
    ring_t request;
    ring_ticket_count++;
    ticket = ring_ticket_count;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.ticket = ticket;
    ring_queue.push_back(request);
  endtask

  task automatic ring_wait(longint ticket);
    while (ring_done_ticket < ticket)
      @(posedge ring_clk);
  endtask

  task automatic ring_access(bit write, logic [5:0] addr, logic [31:0] data, output logic [31:0] rdata,
                             output bit error);
    longint ticket;
    ring_send(write, addr, data, ticket);
    ring_wait(ticket);
    rdata = ring_result_data;
    error = ring_result_error;
  endtask

  task automatic ring_read(logic [5:0] addr, output logic [31:0] rdata);
    bit error;
    ring_access(0, addr, 32'd0, rdata, error);
  endtask

  task automatic ring_write(logic [5:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ring_access(1, addr, data, rdata, error);
  endtask

  task automatic ring_idle();
    while (ring_offer || ring_waiting || ring_queue.size() > 0)
      @(posedge ring_clk);
  endtask

  // Keep reset edges off both clocks' edges, so that RTL and netlist runs agree
  function automatic bit near_edge(real t);
    real phase;
    phase = t - CORE_FIRST_EDGE_NS - $floor((t - CORE_FIRST_EDGE_NS) / core_period_ns) * core_period_ns;
    if (phase < EDGE_MARGIN_NS || phase > core_period_ns - EDGE_MARGIN_NS)
      return 1;
    phase = t - RING_FIRST_EDGE_NS - $floor((t - RING_FIRST_EDGE_NS) / RING_PERIOD_NS) * RING_PERIOD_NS;
    if (phase < EDGE_MARGIN_NS || phase > RING_PERIOD_NS - EDGE_MARGIN_NS)
      return 1;
    return 0;
  endfunction

  task automatic wait_safe(real length_ns);
    while (near_edge($realtime) || near_edge($realtime + length_ns))
      #(0.013);
  endtask

  // Offer a dispatch and a ring read through the reset, so both are there in the first cycle after it
  task automatic reset_pulse(bit core, bit ring, real length_ns);
    longint probe;
    wait_safe(length_ns);
    if (core)
      core_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(length_ns / 2.0);
    if (!offer_valid && script.size() == 0) begin
      instr_t instr;
      instr = make_instr(4, 2, CLASS_ALU);
      instr.policy = 3'(POLICY_PARITY);
      instr.delay = 8'd0;
      script.push_back(instr);
    end
    if (!ring_offer && !ring_waiting && ring_queue.size() == 0) begin
      reset_count++;
      ring_send(0, reset_count % 4 == 0 ? 6'd1 : reset_count % 4 == 1 ? 6'd6 : reset_count % 4 == 2 ? 6'd3 : 6'd2,
                32'd0, probe);
    end
    #(length_ns / 2.0);
    if (core)
      core_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // Waiting tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic dispatch_one(instr_t instr, output int slot, output longint entry_seq);
    script.push_back(instr);
    while (script.size() > 0 || offer_valid)
      @(posedge core_clk);
    slot = ticket_slot[accepted_ticket];
    entry_seq = ticket_seq[accepted_ticket];
  endtask

  task automatic dispatch_all();
    while (script.size() > 0 || offer_valid)
      @(posedge core_clk);
  endtask

  function automatic bit lanes_idle();
    for (int i = 0; i < 8; i++)
      if (current_valid[i])
        return 0;
    foreach (items[k])
      if (items[k].earliest != HELD)
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes(int limit);
    int waited;
    waited = 0;
    while (!lanes_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!lanes_idle())
      u_model.fail($sformatf("lane reports still pending after %0d cycles", limit));
  endtask

  function automatic bit quiet();
    return !offer_valid && script.size() == 0 && items.size() == 0 && lanes_idle() &&
           u_model.inflight_count == 0 && u_model.used_count == 0;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet())
      u_model.fail($sformatf("unit not empty after %0d cycles: %0d in flight, %0d in use, %0d reports pending",
                             limit, u_model.inflight_count, u_model.used_count, items.size()));
  endtask

  task automatic wait_retired(int limit);
    int waited;
    waited = 0;
    while ((offer_valid || script.size() > 0 || u_model.inflight_count != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_model.inflight_count != 0)
      u_model.fail($sformatf("%0d entries still in flight after %0d cycles", u_model.inflight_count, limit));
  endtask

  task automatic wait_scalar(int limit);
    int waited;
    waited = 0;
    while (scalar_valid !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (scalar_valid !== 1'b1)
      u_model.fail($sformatf("no precise fault reported within %0d cycles", limit));
  endtask

  task automatic release_held(int slot, longint entry_seq, longint at);
    for (int k = 0; k < items.size(); k++)
      if (int'(items[k].slot) == slot && items[k].entry_seq == entry_seq && items[k].earliest == HELD)
        items[k].earliest = at;
  endtask

  task automatic add_report(int lane, int slot, longint entry_seq, int group, bit fault, logic [11:0] element,
                            logic [7:0] cause, longint at);
    item_t item;
    item.lane = 3'(lane);
    item.slot = 7'(slot);
    item.entry_seq = entry_seq;
    item.group = 6'(group);
    item.fault = fault;
    item.element = fault ? element : 12'(rand32());
    item.cause = fault ? cause : 8'(rand32());
    item.earliest = at;
    items.push_back(item);
  endtask

  function automatic longint next_sample();
    return u_model.core_n + 1;
  endfunction

  task automatic set_classes(int alu, int load, int store, int ordered, int fence, int reserved);
    class_weight[CLASS_ALU] = alu;
    class_weight[CLASS_LOAD] = load;
    class_weight[CLASS_STORE] = store;
    class_weight[CLASS_ORDERED] = ordered;
    class_weight[CLASS_FENCE] = fence;
    class_weight[5] = reserved;
    class_weight[6] = reserved;
    class_weight[7] = reserved;
  endtask

  task automatic random_traffic_knobs();
    gen_rate = 70;
    set_classes(30, 25, 20, 5, 5, 2);
    groups_mode = GROUPS_MIX;
    tags_min = 0;
    tags_max = 8;
    fault_percent = 3;
    lane_policy = POLICY_RANDOM;
    lane_delay = 20;
    lane_gap = 20;
    ack_mode = ACK_RANDOM;
    ack_percent = 40;
    flush_on = 1;
    flush_delay = 10;
  endtask

  task automatic wait_acks(int limit);
    int waited;
    waited = 0;
    while (u_model.store_count() != 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_model.store_count() != 0)
      u_model.fail($sformatf("%0d stores still unacknowledged after %0d cycles", u_model.store_count(), limit));
  endtask

  task automatic stop_traffic();
    gen_on = 0;
    ack_mode = ACK_ASAP;
    flush_on = 1;
  endtask

  // Retirements per cycle over a burst
  task automatic burst_rate(output int span, output int retired, output int single, output int empty);
    int first;
    int last;
    first = -1;
    last = -1;
    retired = 0;
    single = 0;
    empty = 0;
    foreach (record_retired[k]) begin
      if (record_retired[k] > 0) begin
        if (first < 0)
          first = k;
        last = k;
      end
    end
    span = first < 0 ? 0 : last - first + 1;
    for (int k = first; k >= 0 && k <= last; k++) begin
      retired += record_retired[k];
      if (record_retired[k] == 1)
        single++;
      if (record_retired[k] == 0)
        empty++;
    end
  endtask

  // Sustained workload and power virus
  task automatic test_workload();
    real rate;
    $display("workload: 8-group instructions with two old tags, one even and one odd entry on the lanes each cycle");
    gen_on = 1;
    gen_rate = 100;
    set_classes(40, 30, 30, 0, 0, 0);
    groups_mode = GROUPS_RANGE;
    groups_min = 8;
    groups_max = 8;
    tags_min = 2;
    tags_max = 2;
    fault_percent = 0;
    lane_policy = POLICY_PARITY;
    lane_delay = 0;
    lane_gap = 0;
    ack_mode = ACK_ASAP;
    ring_background = 1;
    wait_cycles(600);
    measure_cycles = 0;
    measure_groups = 0;
    measure_retired = 0;
    measuring = 1;
    wait_cycles(3600);
    measuring = 0;
    rate = real'(measure_groups) / real'(measure_cycles);
    $display("workload: %0d instructions and %0d groups retired in %0d cycles", measure_retired, measure_groups,
             measure_cycles);
    $display("FIGURE commit_groups_per_cycle %0.3f", rate);
    if (rate < 8.0)
      u_model.fail($sformatf("sustained commit rate %0.3f groups per cycle, below 8", rate));
    gen_on = 0;
  endtask

  // 64-group instructions
  task automatic test_long();
    real rate;
    $display("long: 64-group instructions, all lanes on one entry");
    gen_on = 1;
    gen_rate = 100;
    set_classes(40, 30, 30, 0, 0, 0);
    groups_mode = GROUPS_RANGE;
    groups_min = 64;
    groups_max = 64;
    tags_min = 0;
    tags_max = 1;
    lane_policy = POLICY_SPREAD;
    lane_delay = 0;
    lane_gap = 0;
    ack_mode = ACK_ASAP;
    wait_cycles(400);
    measure_cycles = 0;
    measure_groups = 0;
    measure_retired = 0;
    measuring = 1;
    wait_cycles(2048);
    measuring = 0;
    rate = real'(measure_groups) / real'(measure_cycles);
    $display("long: %0d instructions retired in %0d cycles", measure_retired, measure_cycles);
    $display("FIGURE long_groups_per_cycle %0.3f", rate);
    if (rate < 8.0)
      u_model.fail($sformatf("64-group commit rate %0.3f groups per cycle, below 8", rate));

    $display("long: 33 to 64 groups, random lanes, every tag count");
    set_classes(40, 25, 20, 5, 5, 5);
    groups_min = 33;
    lane_policy = POLICY_RANDOM;
    lane_delay = 6;
    lane_gap = 10;
    tags_max = 8;
    ack_mode = ACK_RANDOM;
    ack_percent = 40;
    wait_cycles(3000);

    $display("long: 57 to 64 groups with faults");
    groups_min = 57;
    fault_percent = 5;
    flush_delay = 6;
    wait_cycles(1500);
    stop_traffic();
    wait_quiet(3000);
  endtask

  // Short instructions retire two per cycle
  task automatic test_short();
    int total_span;
    int total_retired;
    $display("short: 1 to 4 groups at one dispatch per cycle");
    gen_on = 1;
    gen_rate = 100;
    set_classes(50, 30, 20, 0, 0, 0);
    groups_mode = GROUPS_RANGE;
    groups_min = 1;
    groups_max = 4;
    tags_min = 0;
    tags_max = 2;
    lane_policy = POLICY_PARITY;
    lane_delay = 0;
    lane_gap = 0;
    ack_mode = ACK_ASAP;
    wait_cycles(1500);
    stop_traffic();
    wait_quiet(2000);

    total_span = 0;
    total_retired = 0;
    for (int burst = 0; burst < 6; burst++) begin
      instr_t head;
      int head_slot;
      longint head_seq;
      int span;
      int retired;
      int single;
      int empty;
      head = make_instr(4, 1, CLASS_ALU);
      head.policy = 3'(POLICY_PARITY);
      head.held = 7'd3;
      dispatch_one(head, head_slot, head_seq);
      for (int k = 0; k < 48; k++) begin
        instr_t instr;
        instr = make_instr(pick(1, 4), pick(0, 2), chance(50) ? CLASS_ALU : CLASS_LOAD);
        instr.policy = 3'(POLICY_PARITY);
        script.push_back(instr);
      end
      dispatch_all();
      wait_lanes(500);
      wait_cycles(20);
      record_retired.delete();
      recording = 1;
      release_held(head_slot, head_seq, next_sample());
      wait_retired(1000);
      wait_cycles(2);
      recording = 0;
      burst_rate(span, retired, single, empty);
      $display("short: burst %0d retired %0d entries in %0d cycles, %0d cycles with one, %0d with none",
               burst, retired, span, single, empty);
      if (retired != 49 || empty > 0 || single > 2)
        u_model.fail($sformatf("burst %0d did not retire two short instructions per cycle", burst));
      total_span += span;
      total_retired += retired;
      wait_quiet(1000);
    end
    $display("FIGURE short_retirements_per_cycle %0.3f", real'(total_retired) / real'(total_span));
  endtask

  // Random traffic, three seeds in one run
  task automatic test_random(longint seed);
    for (int phase = 0; phase < 3; phase++) begin
      reseed(seed * 7 + phase);
      random_traffic_knobs();
      case (phase)
        1: begin
          lane_delay = 40;
          lane_gap = 40;
          fault_percent = 6;
        end
        2: begin
          gen_rate = 100;
          lane_delay = 4;
          lane_gap = 5;
          ack_mode = ACK_ASAP;
        end
        default: ;
      endcase
      $display("random: phase %0d, report delay up to %0d, lane gaps %0d%%, faults %0d%%", phase, lane_delay,
               lane_gap, fault_percent);
      gen_on = 1;
      ring_background = 1;
      wait_cycles(4500);
      stop_traffic();
      wait_quiet(5000);
    end
  endtask

  // Bank and fault-record conflicts
  task automatic test_conflict();
    int slots [16];
    longint seqs [16];
    instr_t instr;
    longint start;
    gen_on = 0;
    ack_mode = ACK_ASAP;

    $display("conflict: eight lanes on eight different entries in one cycle");
    for (int round = 0; round < 12; round++) begin
      int order [8];
      for (int k = 0; k < 8; k++) begin
        instr = make_instr(8, 1, k % 3);
        instr.policy = 3'(POLICY_MANUAL);
        dispatch_one(instr, slots[k], seqs[k]);
        order[k] = k;
      end
      for (int k = 7; k > 0; k--) begin
        int other;
        int keep;
        other = pick(0, k);
        keep = order[k];
        order[k] = order[other];
        order[other] = keep;
      end
      start = next_sample() + 1;
      for (int step = 0; step < 8; step++)
        for (int lane = 0; lane < 8; lane++) begin
          int which;
          which = (order[lane] + step) % 8;
          add_report(lane, slots[which], seqs[which], step, 0, 0, 0, start + step);
        end
      wait_lanes(500);
      wait_retired(500);
    end

    $display("conflict: eight lanes on eight different even entries");
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 16; k++) begin
        instr = make_instr(8, 1, CLASS_ALU);
        instr.policy = 3'(POLICY_MANUAL);
        dispatch_one(instr, slots[k], seqs[k]);
      end
      start = next_sample() + 1;
      for (int step = 0; step < 8; step++)
        for (int lane = 0; lane < 8; lane++) begin
          int which;
          which = 2 * lane + ((slots[0] % 2 == 0) ? 0 : 1);
          add_report(lane, slots[which], seqs[which], step, 0, 0, 0, start + step);
          which = which ^ 1;
          add_report(lane, slots[which], seqs[which], step, 0, 0, 0, start + 8 + step);
        end
      wait_lanes(500);
      wait_retired(500);
    end

    $display("conflict: two faulting reports in one cycle, on two entries and on one entry");
    for (int round = 0; round < 4; round++) begin
      instr = make_instr(4, 2, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[0], seqs[0]);
      instr = make_instr(4, 2, round % 2 == 0 ? CLASS_LOAD : CLASS_STORE);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[1], seqs[1]);
      instr = make_instr(4, 2, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[2], seqs[2]);
      start = next_sample() + 1;
      for (int g = 0; g < 4; g++)
        add_report(g, slots[0], seqs[0], g, 0, 0, 0, start);
      add_report(0, slots[1], seqs[1], 2, 1, 12'd5 + 12'(round), 8'h31, start + 1);
      add_report(5, slots[2], seqs[2], 1, 1, 12'd9, 8'h42, start + 1);
      add_report(1, slots[1], seqs[1], 0, 0, 0, 0, start + 1);
      add_report(2, slots[1], seqs[1], 1, 0, 0, 0, start + 1);
      add_report(3, slots[1], seqs[1], 3, 0, 0, 0, start + 1);
      add_report(4, slots[2], seqs[2], 0, 0, 0, 0, start + 1);
      add_report(6, slots[2], seqs[2], 2, 0, 0, 0, start + 1);
      add_report(7, slots[2], seqs[2], 3, 0, 0, 0, start + 1);
      wait_scalar(300);
      wait_quiet(500);

      instr = make_instr(8, 2, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[0], seqs[0]);
      start = next_sample() + 1;
      for (int g = 0; g < 8; g++)
        add_report(g, slots[0], seqs[0], g, g == 5 || g == 3, g == 5 ? 12'd100 : 12'd50, 8'(g), start);
      wait_scalar(300);
      wait_quiet(500);
    end

    $display("conflict: first two reports of a new entry in consecutive cycles");
    for (int variant = 0; variant < 4; variant++) begin
      instr_t head;
      int head_slot;
      longint head_seq;
      head = make_instr(4, 1, CLASS_ALU);
      head.policy = 3'(POLICY_PARITY);
      head.held = 7'd3;
      dispatch_one(head, head_slot, head_seq);
      if (variant >= 2) begin
        for (int k = 0; k < 12; k++) begin
          instr = make_instr(8, 1, CLASS_LOAD);
          instr.policy = 3'(POLICY_PARITY);
          script.push_back(instr);
        end
        dispatch_all();
        wait_lanes(300);
      end
      for (int k = 0; k < 6; k++) begin
        int first_lane;
        instr = make_instr(8, 1, k % 3);
        instr.policy = 3'(POLICY_MANUAL);
        dispatch_one(instr, slots[k], seqs[k]);
        // Use the same lanes for both cycles, or move to the other half
        first_lane = variant % 2 == 0 ? 0 : 4;
        for (int g = 0; g < 4; g++) begin
          add_report(first_lane + g, slots[k], seqs[k], g, 0, 0, 0, next_sample());
          add_report(g, slots[k], seqs[k], g + 4, 0, 0, 0, next_sample() + 1);
        end
        wait_lanes(100);
      end
      wait_cycles(10);
      release_held(head_slot, head_seq, next_sample());
      wait_quiet(1000);
    end

    // Idle lanes drive a clean report of the head's one missing group, under the
    // younger entry's number, with lane_valid low. The head must wait for the real one.
    $display("conflict: idle lanes show the head's missing group");
    for (int round = 0; round < 128; round++) begin
      int missing;
      int head_groups;
      int reporters [2];
      int sent;
      longint late;
      missing = round / 2;
      head_groups = missing == 63 ? 64 : missing + 2;
      wait_quiet(500);
      if (u_model.tail % 2 != round % 2) begin
        instr = make_instr(0, 0, CLASS_ALU);
        dispatch_one(instr, slots[2], seqs[2]);
        wait_quiet(100);
      end
      instr = make_instr(head_groups, 1, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[0], seqs[0]);
      instr = make_instr(64, 1, CLASS_LOAD);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[1], seqs[1]);
      reporters[0] = (missing + 1) % 8;
      reporters[1] = (missing + 5) % 8;
      start = next_sample() + 1;
      sent = 0;
      for (int g = 0; g < head_groups; g++)
        if (g != missing) begin
          add_report(reporters[sent % 2], slots[0], seqs[0], g, 0, 0, 0, start + sent / 2);
          sent++;
        end
      late = start + head_groups / 2 + 30;
      add_report(reporters[0], slots[0], seqs[0], missing, 0, 0, 0, late);
      for (int g = 0; g < 64; g++)
        add_report(g % 8, slots[1], seqs[1], g, 0, 0, 0, late + 1 + g / 8);
      idle_entry = 7'(slots[1]);
      idle_group = missing;
      while (u_model.core_n < late - 2)
        @(posedge core_clk);
      idle_group = -1;
      wait_quiet(500);
    end

    $display("conflict: random traffic with every report at once");
    random_traffic_knobs();
    groups_mode = GROUPS_RANGE;
    groups_min = 1;
    groups_max = 16;
    gen_rate = 100;
    lane_delay = 0;
    lane_gap = 0;
    gen_on = 1;
    wait_cycles(3000);
    stop_traffic();
    wait_quiet(3000);
  endtask

  // Faults and flush
  task automatic test_fault();
    int slots [8];
    longint seqs [8];
    instr_t instr;
    longint start;
    gen_on = 0;
    ack_mode = ACK_ASAP;
    flush_on = 1;
    flush_delay = 6;

    $display("fault: at the head, then dispatch into the faulting entry");
    for (int round = 0; round < 6; round++) begin
      instr = make_instr(round < 3 ? 8 : 64, 3, round % 3);
      instr.fault_a = round < 3 ? 7'(round + 2) : 7'(20 * round - 40);
      instr.element_a = round == 5 ? 12'd0 : 12'(rand32());
      instr.cause_a = 8'(rand32());
      instr.policy = 3'(POLICY_RANDOM);
      instr.delay = 8'd3;
      dispatch_one(instr, slots[0], seqs[0]);
      wait_scalar(300);
      wait_quiet(500);
      instr = make_instr(2, 1, CLASS_ALU);
      dispatch_one(instr, slots[1], seqs[1]);
      if (slots[1] != slots[0])
        u_model.fail($sformatf("instruction after the flush took entry %0d, not %0d", slots[1], slots[0]));
      wait_quiet(500);
    end

    // Model case: the fault record is written at the edge the head reads it
    $display("fault: a new fault in an entry whose record holds an older one");
    for (int round = 0; round < 4; round++) begin
      instr = make_instr(1, 1, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[0], seqs[0]);
      add_report(0, slots[0], seqs[0], 0, 1, 12'd5, 8'h11, next_sample());
      wait_scalar(300);
      wait_quiet(500);
      instr = make_instr(round < 2 ? 1 : 2, 1, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[1], seqs[1]);
      if (round < 2) begin
        add_report(0, slots[1], seqs[1], 0, 1, 12'd2, 8'h2a, next_sample() + round);
      end else begin
        add_report(0, slots[1], seqs[1], 0, 0, 0, 0, next_sample() + round - 2);
        add_report(1, slots[1], seqs[1], 1, 1, 12'd66, 8'h2b, next_sample() + round - 2);
      end
      wait_scalar(300);
      wait_quiet(500);
    end

    $display("fault: behind the head, younger entries discarded, older tags returned");
    for (int round = 0; round < 4; round++) begin
      instr_t head;
      int head_slot;
      longint head_seq;
      head = make_instr(8, 4, CLASS_ALU);
      head.policy = 3'(POLICY_PARITY);
      head.held = 7'd7;
      dispatch_one(head, head_slot, head_seq);
      instr = make_instr(8, 2, CLASS_LOAD);
      instr.fault_a = 7'd5;
      instr.element_a = 12'(40 + round);
      instr.cause_a = 8'h0d;
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      instr = make_instr(4, 3, CLASS_STORE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      instr = make_instr(0, 1, CLASS_FENCE);
      script.push_back(instr);
      instr = make_instr(4, 2, CLASS_ORDERED);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      dispatch_all();
      wait_lanes(300);
      wait_cycles(10);
      release_held(head_slot, head_seq, next_sample());
      wait_scalar(300);
      wait_quiet(500);
    end

    // The entry after the head has every group reported, with one faulted. The
    // head's last report comes later, so both entries are ready in one cycle.
    $display("fault: in the entry after a retiring head, both ready in one cycle");
    for (int round = 0; round < 14; round++) begin
      int faulted_group;
      int head_groups;
      int next_groups;
      faulted_group = 1 + round % 7;
      head_groups = round < 7 ? 1 : 3;
      next_groups = faulted_group == 7 ? 8 : 7;
      if (round == 10)
        next_groups = 5;
      instr = make_instr(head_groups, 1, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[0], seqs[0]);
      instr = make_instr(next_groups, 2, CLASS_LOAD);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[1], seqs[1]);
      start = next_sample();
      for (int g = 0; g < next_groups; g++)
        add_report(g, slots[1], seqs[1], g, g == faulted_group, 12'(300 + round), 8'(round), start);
      for (int g = 0; g < head_groups; g++)
        add_report(7 - g, slots[0], seqs[0], g, 0, 0, 0, g == head_groups - 1 ? start + 20 : start);
      wait_scalar(300);
      wait_quiet(500);
    end

    $display("fault: lowest faulting group whatever the report order");
    for (int round = 0; round < 4; round++) begin
      instr = make_instr(16, 2, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[0], seqs[0]);
      start = next_sample();
      if (round % 2 == 0) begin
        add_report(3, slots[0], seqs[0], 9, 1, 12'd900, 8'h09, start);
        add_report(6, slots[0], seqs[0], 5, round < 2, 12'd500, 8'h05, start + 12);
      end else begin
        add_report(3, slots[0], seqs[0], 5, round < 2, 12'd500, 8'h05, start);
        add_report(6, slots[0], seqs[0], 9, 1, 12'd900, 8'h09, start + 12);
      end
      for (int g = 0; g < 16; g++)
        if (g != 5 && g != 9)
          add_report(g % 8, slots[0], seqs[0], g, 0, 0, 0, start + 1 + g / 4);
      wait_scalar(300);
      wait_quiet(500);
    end
    for (int round = 0; round < 2; round++) begin
      instr = make_instr(64, 8, CLASS_STORE);
      instr.fault_a = 7'd63;
      instr.element_a = 12'd4000;
      instr.cause_a = 8'h63;
      instr.fault_b = 7'd40;
      instr.element_b = 12'd2600;
      instr.cause_b = 8'h40;
      instr.policy = 3'(POLICY_RANDOM);
      instr.delay = 8'd10;
      dispatch_one(instr, slots[0], seqs[0]);
      wait_scalar(300);
      wait_quiet(500);
    end

    $display("fault: two faulting groups in every entry number, both report orders");
    for (int round = 0; round < 258; round++) begin
      int low;
      int high;
      bit low_first;
      instr = make_instr(1, 1, CLASS_ALU);
      instr.policy = 3'(POLICY_PARITY);
      dispatch_one(instr, slots[0], seqs[0]);
      instr = make_instr(8, 1, round % 3);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[1], seqs[1]);
      // Each entry number takes both orders, one in each pass
      low = pick(1, 4);
      high = pick(low + 1, 7);
      low_first = round < 129;
      start = next_sample();
      add_report(pick(0, 7), slots[1], seqs[1], low_first ? low : high, 1,
                 12'(low_first ? 100 + round : 900 + round), low_first ? 8'h11 : 8'h99, start);
      add_report(pick(0, 7), slots[1], seqs[1], low_first ? high : low, 1,
                 12'(low_first ? 900 + round : 100 + round), low_first ? 8'h99 : 8'h11, start + 2);
      for (int g = 7; g >= 0; g--)
        if (g != low && g != high)
          add_report(pick(0, 7), slots[1], seqs[1], g, 0, 0, 0, start + 4 + (7 - g));
      wait_scalar(300);
      wait_retired(300);
    end
    wait_quiet(500);

    $display("fault: flush while older tags are still being returned");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 3; k++) begin
        instr = make_instr(1, 8, CLASS_ALU);
        instr.policy = 3'(POLICY_PARITY);
        script.push_back(instr);
      end
      instr = make_instr(1, 2, CLASS_LOAD);
      instr.fault_a = 7'd0;
      instr.element_a = 12'd5;
      instr.cause_a = 8'h77;
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      flush_delay = 0;
      dispatch_all();
      wait_quiet(500);
      flush_delay = 6;
    end

    $display("fault: reports and dispatch in the flush cycle");
    for (int round = 0; round < 3; round++) begin
      flush_on = 0;
      instr = make_instr(4, 2, CLASS_ALU);
      instr.fault_a = 7'd0;
      instr.element_a = 12'd3;
      instr.cause_a = 8'h21;
      instr.policy = 3'(POLICY_PARITY);
      dispatch_one(instr, slots[0], seqs[0]);
      instr = make_instr(8, 2, CLASS_STORE);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[1], seqs[1]);
      instr = make_instr(8, 2, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[2], seqs[2]);
      wait_scalar(300);
      wait_cycles(4 + round);
      script.push_back(make_instr(2, 1, CLASS_ALU));
      wait_cycles(2);
      flush_request = 1;
      for (int g = 0; g < 4; g++) begin
        add_report(g, slots[1], seqs[1], g, 0, 0, 0, next_sample());
        add_report(g + 4, slots[2], seqs[2], g, 0, 0, 0, next_sample());
      end
      for (int g = 4; g < 8; g++)
        add_report(g, slots[1], seqs[1], g, 0, 0, 0, next_sample() + 1);
      flush_on = 1;
      dispatch_all();
      wait_quiet(500);
    end

    $display("fault: random traffic with frequent faults");
    random_traffic_knobs();
    fault_percent = 20;
    flush_delay = 20;
    gen_on = 1;
    wait_cycles(3500);
    stop_traffic();
    wait_quiet(3000);

    flush_held_lanes();
    faults_in_every_entry();
    fault_pairs_on_every_lane_pair();
  endtask

  // Lanes 0 to 5 stall on six entries of two parities while lane 6 sends one
  // report and lane 7 none, and the flush comes a different number of cycles
  // into the stall in each round.
  task automatic flush_held_lanes();
    int head_slot;
    longint head_seq;
    int slots [6];
    longint seqs [6];
    longint earlier [3];
    longint start;
    instr_t instr;
    $display("fault: flush with zero, one and two reports held in the lanes");
    for (int k = 0; k < 3; k++)
      earlier[k] = u_model.flush_cases[k];
    flush_on = 0;

    // Clear the random phase's lane gaps and delays, so reports keep their order
    lane_gap = 0;
    lane_delay = 0;
    for (int round = 0; round < 8; round++) begin
      instr = make_instr(1, 1, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, head_slot, head_seq);
      for (int k = 0; k < 6; k++) begin
        instr = make_instr(16, 1, CLASS_ALU);
        instr.policy = 3'(POLICY_MANUAL);
        dispatch_one(instr, slots[k], seqs[k]);
      end
      add_report(7, head_slot, head_seq, 0, 1, 12'(7 + round), 8'h3c, next_sample());
      wait_scalar(300);

      // Queue the stall, then flush into it
      start = next_sample();
      for (int k = 0; k < 6; k++)
        for (int g = 0; g < 15; g++)
          add_report(k % 2 == 0 ? k / 2 : 3 + k / 2, slots[k], seqs[k], g, 0, 0, 0, start);
      add_report(6, slots[round % 6], seqs[round % 6], 15, 0, 0, 0, start + round % 4);
      wait_cycles(1 + round);
      flush_request = 1;
      wait_cycles(2);
      wait_quiet(500);
    end
    flush_on = 1;
    $display("fault: flushes met lanes holding 0, 1 and 2 reports %0d, %0d and %0d times",
             u_model.flush_cases[0] - earlier[0], u_model.flush_cases[1] - earlier[1],
             u_model.flush_cases[2] - earlier[2]);
    for (int k = 0; k < 3; k++)
      if (u_model.flush_cases[k] == earlier[k])
        u_model.fail($sformatf("no flush met a lane holding exactly %0d reports", k));
  endtask

  // Every entry number takes each fault sequence once. The sequences make
  // each entry's own compare of a new fault against its lowest group decide
  // the reported vstart, for every bit of both sides stuck or inverted, and
  // in the last pass two faults arrive together on different lanes.
  task automatic faults_in_every_entry();
    int sequences [6][4] = '{'{15, 10, 13, 12}, '{54, 52, 53, -1}, '{54, 59, 55, -1},
                             '{35, 32, 33, -1}, '{41, 44, 37, -1}, '{30, 20, 12, -1}};
    int slot;
    longint entry_seq;
    int slots [2];
    longint seqs [2];
    instr_t instr;
    longint start;
    $display("fault: three and four faulting groups in every entry number");
    flush_delay = 0;
    for (int pass = 0; pass < 6; pass++) begin
      int lowest;
      int highest;
      int count;
      lowest = 64;
      highest = 0;
      count = 0;
      for (int k = 0; k < 4; k++)
        if (sequences[pass][k] >= 0) begin
          lowest = sequences[pass][k] < lowest ? sequences[pass][k] : lowest;
          highest = sequences[pass][k] > highest ? sequences[pass][k] : highest;
          count++;
        end
      for (int round = 0; round < 128; round++) begin
        instr = make_instr(1, 1, CLASS_ALU);
        instr.policy = 3'(POLICY_PARITY);
        dispatch_one(instr, slots[0], seqs[0]);
        instr = make_instr(highest + 1, 1, round % 2 == 0 ? CLASS_ALU : CLASS_LOAD);
        instr.policy = 3'(POLICY_MANUAL);
        dispatch_one(instr, slots[1], seqs[1]);
        start = next_sample();
        for (int k = 0; k < count; k++) begin
          int g;
          longint at;
          g = sequences[pass][k];
          at = pass == 5 && k == 2 ? start + 2 : start + 2 * k;
          add_report((k * 3 + round) % 8, slots[1], seqs[1], g, 1, 12'(g * 60 + round), 8'(g + 64 * (pass % 4)), at);
        end
        for (int g = 0; g < lowest; g++)
          add_report(g % 8, slots[1], seqs[1], g, 0, 0, 0, start + 2 * count + g / 8);
        wait_scalar(300);
        wait_retired(300);
      end
    end
    flush_delay = 6;
    wait_quiet(500);
  endtask

  // Two faulting reports of one entry reach the lanes in the same cycle, the
  // lower group on the first lane of the pair. Each pair is sent in eight
  // consecutive cycle phases, because the VROB rotates the lane that wins the
  // fault pick and the bench cannot see the rotation.
  task automatic fault_pairs_on_every_lane_pair();
    int slots [2];
    longint seqs [2];
    instr_t instr;
    longint start;
    $display("fault: two faulting groups of one entry in one cycle on every ordered pair of lanes");
    flush_delay = 0;
    lane_gap = 0;
    lane_delay = 0;
    for (int low_lane = 0; low_lane < 8; low_lane++) begin
      for (int high_lane = 0; high_lane < 8; high_lane++) begin
        if (high_lane == low_lane)
          continue;
        for (int phase = 0; phase < 8; phase++) begin
          int low;
          int high;
          int lane;

          // Move the entry number on with an entry that has no groups
          instr = make_instr(0, 1, CLASS_ALU);
          dispatch_one(instr, slots[0], seqs[0]);
          instr = make_instr(8, 1, phase % 3);
          instr.policy = 3'(POLICY_MANUAL);
          dispatch_one(instr, slots[1], seqs[1]);

          // Send both faults and the clean groups in a cycle of the given phase
          low = pick(0, 6);
          high = pick(low + 1, 7);
          start = next_sample() + 1;
          start += (phase - start % 8 + 8) % 8;
          add_report(low_lane, slots[1], seqs[1], low, 1, 12'(rand32()), 8'(rand32()), start);
          add_report(high_lane, slots[1], seqs[1], high, 1, 12'(rand32()), 8'(rand32()), start);
          lane = 0;
          for (int g = 0; g < 8; g++)
            if (g != low && g != high) begin
              while (lane == low_lane || lane == high_lane)
                lane++;
              add_report(lane, slots[1], seqs[1], g, 0, 0, 0, start);
              lane++;
            end
          wait_scalar(300);
          wait_retired(300);
        end
      end
      $display("fault: pairs with the lower group on lane %0d done", low_lane);
    end
    flush_delay = 6;
    wait_quiet(500);
  endtask

  // Stores, fences and late acknowledges
  task automatic test_fence();
    instr_t instr;
    int slot;
    longint entry_seq;
    gen_on = 0;
    flush_on = 1;
    flush_delay = 2;

    $display("fence: acknowledge in the cycle the fence reaches the head");
    ack_mode = ACK_ASAP;
    for (int round = 0; round < 6; round++) begin
      instr = make_instr(round < 3 ? 1 : 8, 1, CLASS_STORE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      instr = make_instr(round % 2 == 0 ? 0 : 4, 1, CLASS_FENCE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      dispatch_all();
      wait_quiet(300);
    end

    $display("fence: fault and flush between a committed store and a fence");
    for (int round = 0; round < 2; round++) begin
      wait_acks(300);
      ack_mode = ACK_HOLD;
      instr = make_instr(2, 1, CLASS_STORE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      instr = make_instr(4, 1, CLASS_ALU);
      instr.fault_a = 7'd0;
      instr.element_a = 12'd0;
      instr.cause_a = 8'h11;
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      dispatch_all();
      wait_scalar(300);
      wait_cycles(20);
      instr = make_instr(round == 0 ? 0 : 2, 1, CLASS_FENCE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      script.push_back(make_instr(2, 1, CLASS_ALU));
      dispatch_all();
      wait_cycles(150);
      if (u_model.inflight_count != 2)
        u_model.fail("fence or the instruction behind it retired before the store was acknowledged");
      ack_mode = ACK_ASAP;
      wait_quiet(300);
    end

    $display("fence: a store with no groups is never counted");
    wait_acks(300);
    ack_mode = ACK_HOLD;
    for (int round = 0; round < 2; round++) begin
      instr = make_instr(0, 1, round == 0 ? CLASS_STORE : CLASS_ORDERED);
      script.push_back(instr);
      instr = make_instr(0, 1, CLASS_FENCE);
      script.push_back(instr);
      script.push_back(make_instr(1, 0, CLASS_ALU));
      dispatch_all();
      wait_quiet(300);
    end

    $display("fence: a fence with no groups holds a younger store");
    for (int round = 0; round < 2; round++) begin
      wait_acks(300);
      ack_mode = ACK_HOLD;
      instr = make_instr(1, 1, CLASS_STORE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      script.push_back(make_instr(0, 1, CLASS_FENCE));
      instr = make_instr(round == 0 ? 1 : 3, 1, CLASS_STORE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      dispatch_all();
      wait_cycles(150);
      if (u_model.inflight_count != 2)
        u_model.fail("fence retired before the older store was acknowledged");
      ack_mode = ACK_ASAP;
      wait_quiet(300);
    end

    $display("fence: store count limit of 63");
    for (int round = 0; round < 2; round++) begin
      logic [31:0] status;
      wait_acks(300);
      ack_mode = ACK_HOLD;
      for (int k = 0; k < 70; k++) begin
        instr = make_instr(1, 1, CLASS_STORE);
        instr.policy = 3'(POLICY_PARITY);
        script.push_back(instr);
      end
      dispatch_all();
      wait_cycles(300);
      if (u_model.store_count() != 63 || u_model.inflight_count != 7)
        u_model.fail($sformatf("store count %0d with %0d stores waiting, expected 63 and 7", u_model.store_count(),
                               u_model.inflight_count));
      ring_read(6'd2, status);
      ack_mode = ACK_RANDOM;
      ack_percent = round == 0 ? 30 : 100;
      wait_quiet(1000);
      ack_mode = ACK_ASAP;
      wait_cycles(100);
    end

    $display("fence: stores faulting in group 0 above and at element 0, and in group 2");
    for (int round = 0; round < 3; round++) begin
      wait_acks(300);
      ack_mode = ACK_HOLD;
      instr = make_instr(4, 1, CLASS_STORE);
      instr.fault_a = round == 2 ? 7'd2 : 7'd0;
      instr.element_a = round == 1 ? 12'd0 : 12'd7;
      instr.cause_a = 8'h55;
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      dispatch_all();
      wait_scalar(300);
      wait_cycles(10);
      instr = make_instr(1, 1, CLASS_FENCE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      dispatch_all();
      wait_cycles(100);
      if (round != 1 && u_model.inflight_count != 1)
        u_model.fail("fence retired before the counted faulting store was acknowledged");
      ack_mode = ACK_ASAP;
      wait_quiet(300);
    end

    $display("fence: ordered stores");
    for (int round = 0; round < 2; round++) begin
      wait_acks(300);
      ack_mode = ACK_HOLD;
      instr = make_instr(1, 1, CLASS_STORE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      instr = make_instr(2, 1, CLASS_ORDERED);
      if (round == 1) begin
        instr.fault_a = 7'd0;
        instr.element_a = 12'd9;
        instr.cause_a = 8'h66;
      end
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      instr = make_instr(2, 1, CLASS_STORE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
      dispatch_all();
      wait_cycles(100);
      if (u_model.inflight_count != 2 || scalar_valid === 1'b1)
        u_model.fail("ordered store went ahead of an unacknowledged store");
      ack_mode = ACK_ASAP;
      wait_quiet(300);
    end

    $display("fence: acknowledge with the count at zero is ignored");
    wait_acks(300);
    ack_mode = ACK_HOLD;
    wait_cycles(5);
    if (u_model.store_count() != 0 || u_model.store_in_flight())
      u_model.fail("store count not zero before the unexpected acknowledge");
    spurious_ack = 1;
    wait_cycles(3);
    instr = make_instr(1, 1, CLASS_STORE);
    instr.policy = 3'(POLICY_PARITY);
    script.push_back(instr);
    script.push_back(make_instr(0, 1, CLASS_FENCE));
    dispatch_all();
    wait_cycles(100);
    if (u_model.inflight_count != 1)
      u_model.fail("fence retired although the acknowledge came with the count at zero");
    ack_mode = ACK_ASAP;
    wait_quiet(300);

    $display("fence: random stores, ordered stores and fences");
    random_traffic_knobs();
    set_classes(20, 10, 35, 15, 15, 5);
    ack_percent = 20;
    gen_on = 1;
    wait_cycles(2500);
    ack_mode = ACK_ASAP;
    wait_cycles(1000);
    stop_traffic();
    wait_quiet(3000);
  endtask

  // Ring port registers
  task automatic test_ring();
    logic [31:0] value;
    bit error;
    longint dispatched_before;
    instr_t instr;
    int slots [8];
    longint seqs [8];
    gen_on = 0;

    $display("ring: registers after reset");
    for (int addr = 0; addr < 7; addr++)
      ring_read(6'(addr), value);
    ring_read(6'd0, value);
    if (value !== 32'h56524F42)
      u_model.fail($sformatf("ID reads %0h", value));

    $display("ring: unknown registers and writes to read-only registers");
    for (int addr = 7; addr < 64; addr = addr + 8)
      ring_read(6'(addr), value);
    ring_read(6'd63, value);
    ring_write(6'd7, 32'hFFFF_FFFF);
    ring_write(6'd63, 32'h1);
    ring_write(6'd40, 32'h1);
    ring_write(6'd0, 32'h0);
    ring_write(6'd2, 32'hFFFF);
    ring_write(6'd6, 32'hFFFF_FFFF);
    for (int addr = 0; addr < 7; addr++)
      ring_read(6'(addr), value);

    $display("ring: CONTROL and HOLD");
    ring_write(6'd1, 32'hFFFF_FFFE);
    ring_read(6'd1, value);
    ring_write(6'd1, 32'hFFFF_FFFF);
    ring_read(6'd1, value);
    dispatched_before = u_model.total_dispatched;
    random_traffic_knobs();
    fault_percent = 0;
    gen_rate = 100;
    gen_on = 1;
    wait_cycles(200);
    if (u_model.total_dispatched != dispatched_before)
      u_model.fail("instructions dispatched while HOLD was set");
    ring_write(6'd1, 32'h0);
    wait_cycles(100);
    if (u_model.total_dispatched == dispatched_before)
      u_model.fail("no instruction dispatched after HOLD was cleared");

    $display("ring: HOLD during traffic");
    fault_percent = 3;
    for (int round = 0; round < 5; round++) begin
      wait_cycles(pick(150, 400));
      ring_write(6'd1, 32'h1);
      wait_cycles(pick(20, 100));
      ring_read(6'd2, value);
      ring_read(6'd1, value);
      ring_write(6'd1, 32'h0);
    end

    $display("ring: counters against the ports, and wrap");
    stop_traffic();
    wait_quiet(3000);
    for (int addr = 2; addr < 7; addr++)
      ring_read(6'(addr), value);
    ring_write(6'd3, 32'hFFFF_FFF8);
    ring_write(6'd4, 32'hFFFF_FF00);
    ring_write(6'd5, 32'hFFFF_FFFC);
    random_traffic_knobs();
    gen_on = 1;
    wait_cycles(600);
    for (int addr = 3; addr < 6; addr++)
      ring_read(6'(addr), value);
    stop_traffic();
    wait_quiet(3000);
    for (int addr = 3; addr < 6; addr++)
      ring_read(6'(addr), value);
    ring_write(6'd3, 32'h1234_5678);
    ring_write(6'd4, 32'h8765_4321);
    ring_write(6'd5, 32'h0F0F_F0F0);
    for (int addr = 3; addr < 6; addr++)
      ring_read(6'(addr), value);

    $display("ring: STATUS and FAULT with entries held and a fault reported");
    wait_acks(300);
    ack_mode = ACK_HOLD;
    for (int k = 0; k < 4; k++) begin
      instr = make_instr(1, 1, CLASS_STORE);
      instr.policy = 3'(POLICY_PARITY);
      script.push_back(instr);
    end
    dispatch_all();
    wait_retired(300);
    for (int k = 0; k < 6; k++) begin
      instr = make_instr(2, 2, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[k], seqs[k]);
    end
    wait_cycles(40);
    ring_read(6'd2, value);
    if (value[7:0] != 8'd6 || value[13:8] != 6'd4 || value[16] != 1'b0)
      u_model.fail($sformatf("STATUS reads %0h with six entries waiting and four stores unacknowledged", value));
    flush_on = 0;
    add_report(0, slots[0], seqs[0], 0, 0, 0, 0, next_sample());
    add_report(1, slots[0], seqs[0], 1, 1, 12'd33, 8'h77, next_sample());
    wait_scalar(300);
    ring_read(6'd2, value);
    if (value[16] != 1'b1)
      u_model.fail($sformatf("STATUS reads %0h while a fault is reported", value));
    ring_read(6'd6, value);
    if (value[26:0] != {7'(slots[0]), 8'h77, 12'd33})
      u_model.fail($sformatf("FAULT reads %0h", value));
    flush_request = 1;
    wait_cycles(20);
    flush_on = 1;
    ring_read(6'd2, value);
    ring_read(6'd6, value);
    ack_mode = ACK_ASAP;
    wait_quiet(500);
    ring_read(6'd2, value);
    if (value[13:0] != 14'd0)
      u_model.fail($sformatf("STATUS reads %0h with the unit empty", value));

    $display("ring: random reads during random traffic");
    random_traffic_knobs();
    fault_percent = 6;
    ring_background = 1;
    gen_on = 1;
    wait_cycles(3000);
    stop_traffic();
    ring_background = 0;
    wait_quiet(3000);
    for (int addr = 0; addr < 7; addr++)
      ring_read(6'(addr), value);
  endtask

  // Head window and release
  task automatic test_window();
    longint bounds_before;
    instr_t instr;
    instr_t head;
    int head_slot;
    longint head_seq;
    int slots [16];
    longint seqs [16];
    gen_on = 0;
    ack_mode = ACK_ASAP;

    $display("window: one report makes a whole window releasable");
    for (int round = 0; round < 4; round++) begin
      head = make_instr(8, 8, CLASS_ALU);
      head.policy = 3'(POLICY_PARITY);
      head.held = 7'd7;
      dispatch_one(head, head_slot, head_seq);
      for (int k = 0; k < (round < 2 ? WINDOW_DEPTH - 1 : 2 * WINDOW_DEPTH - 1); k++) begin
        instr = make_instr(8, 8, k % 2);
        instr.policy = 3'(POLICY_PARITY);
        script.push_back(instr);
      end
      dispatch_all();
      wait_lanes(300);
      wait_cycles(20);
      bounds_before = u_model.bound_count;
      release_held(head_slot, head_seq, next_sample());
      wait_quiet(500);
      if (u_model.bound_count != bounds_before + 1)
        u_model.fail("release bound not measured for the report that freed the window");
    end

    $display("window: an even and an odd entry finish in one cycle behind a tag backlog");
    for (int round = 0; round < 4; round++) begin
      head = make_instr(8, 8, CLASS_ALU);
      head.policy = 3'(POLICY_PARITY);
      head.held = 7'd7;
      dispatch_one(head, head_slot, head_seq);
      for (int k = 0; k < WINDOW_DEPTH - 1; k++) begin
        instr = make_instr(8, 8, CLASS_LOAD);
        instr.policy = 3'(POLICY_PARITY);
        if (k >= WINDOW_DEPTH - 3)
          instr.held = 7'd7;
        dispatch_one(instr, slots[k], seqs[k]);
      end
      wait_lanes(300);
      wait_cycles(20);
      bounds_before = u_model.bound_count;
      release_held(head_slot, head_seq, next_sample());
      wait_cycles(1 + round);
      release_held(slots[WINDOW_DEPTH - 3], seqs[WINDOW_DEPTH - 3], next_sample());
      release_held(slots[WINDOW_DEPTH - 2], seqs[WINDOW_DEPTH - 2], next_sample());
      wait_quiet(500);
      if (u_model.bound_count != bounds_before + 3)
        u_model.fail("release bound not measured for both entries finished in one cycle");
    end

    $display("window: single instructions into an empty unit, entries reused");
    set_classes(30, 20, 20, 10, 10, 5);
    for (int k = 0; k < 300; k++) begin
      instr = make_instr(pick(0, 8), pick(0, 8), random_class());
      if (instr.groups > 0 && chance(10)) begin
        instr.fault_a = 7'(pick(0, int'(instr.groups) - 1));
        instr.element_a = 12'(rand32());
        instr.cause_a = 8'(rand32());
      end
      instr.policy = 3'(POLICY_RANDOM);
      instr.delay = 8'd0;
      dispatch_one(instr, slots[0], seqs[0]);
      if (k < 200)
        wait_quiet(300);
      else
        wait_retired(300);
    end
    wait_quiet(300);

    $display("window: bursts of short multi-tag entries after a head stall");
    for (int round = 0; round < 3; round++) begin
      head = make_instr(1, 4, CLASS_ALU);
      head.policy = 3'(POLICY_PARITY);
      head.held = 7'd0;
      dispatch_one(head, head_slot, head_seq);
      set_classes(1, 1, 0, 0, 0, 0);
      groups_mode = GROUPS_RANGE;
      groups_min = 1;
      groups_max = 2;
      tags_min = 2;
      tags_max = 4;
      fault_percent = 0;
      lane_policy = POLICY_PARITY;
      lane_delay = 0;
      lane_gap = 0;
      gen_rate = 100;
      gen_on = 1;
      wait_cycles(150);
      release_held(head_slot, head_seq, next_sample());
      wait_cycles(300);
      gen_on = 0;
      wait_quiet(1000);
    end

    $display("window: each group as the only missing report, with older entries complete");
    for (int pass = 0; pass < 8; pass++) begin
      // Add one entry with no groups a pass, so the next pass starts on another entry number
      instr = make_instr(0, 1, CLASS_ALU);
      dispatch_one(instr, slots[0], seqs[0]);
      for (int last = 0; last < 40; last++)
        for (int extra = 1; extra <= 4; extra++) begin
          int groups;
          int lane;
          groups = last + extra;
          instr = make_instr(groups, pick(1, 2), pick(0, 2));
          instr.policy = 3'(POLICY_MANUAL);
          dispatch_one(instr, slots[0], seqs[0]);
          lane = 0;
          for (int g = 0; g < groups; g++)
            if (g != last) begin
              add_report(lane, slots[0], seqs[0], g, 0, 0, 0, next_sample());
              lane = (lane + 1) % 8;
            end
          wait_lanes(100);
          add_report(pick(0, 7), slots[0], seqs[0], last, 0, 0, 0, next_sample() + 9);
        end
      wait_quiet(500);
    end

    $display("window: release runs ahead of commit, one last report a cycle");
    for (int round = 0; round < 32; round++) begin
      int held [16];
      for (int k = 0; k < WINDOW_DEPTH; k++) begin
        int groups;
        groups = k == 0 ? 64 : chance(50) ? pick(28, 31) : pick(1, 64);
        instr = make_instr(groups, pick(1, 3), k % 2);
        instr.policy = 3'(POLICY_MANUAL);
        dispatch_one(instr, slots[k], seqs[k]);
        held[k] = pick(0, groups - 1);
        for (int g = 0; g < groups; g++)
          if (g != held[k])
            add_report(g % 8, slots[k], seqs[k], g, 0, 0, 0, next_sample());
      end
      wait_lanes(500);
      wait_cycles(20);
      bounds_before = u_model.bound_count;
      for (int k = 0; k < WINDOW_DEPTH; k++)
        add_report(k % 8, slots[k], seqs[k], held[k], 0, 0, 0, next_sample() + k);
      wait_quiet(500);
      if (u_model.bound_count != bounds_before + WINDOW_DEPTH)
        u_model.fail($sformatf("release bound measured for %0d of %0d entries released ahead of commit",
                               u_model.bound_count - bounds_before, WINDOW_DEPTH));
    end

    $display("window: reports arriving while entries are read into the window");
    for (int round = 0; round < 4; round++) begin
      int count;
      longint start;
      int last_group [64];
      int entry_slot [64];
      longint entry_seq [64];
      count = 40;
      head = make_instr(4, 1, CLASS_ALU);
      head.policy = 3'(POLICY_PARITY);
      head.held = 7'd3;
      dispatch_one(head, head_slot, head_seq);
      for (int k = 0; k < count; k++) begin
        instr = make_instr(pick(2, 8), pick(0, 2), k % 2);
        instr.policy = 3'(POLICY_MANUAL);
        dispatch_one(instr, entry_slot[k], entry_seq[k]);
        last_group[k] = pick(0, int'(instr.groups) - 1);
        for (int g = 0; g < int'(instr.groups); g++)
          if (g != last_group[k])
            add_report((entry_slot[k] % 2) * 4 + g % 4, entry_slot[k], entry_seq[k], g, 0, 0, 0, next_sample());
      end
      wait_lanes(300);
      wait_cycles(20);
      release_held(head_slot, head_seq, next_sample());
      start = next_sample() + 1;
      for (int k = 0; k < count; k++)
        add_report((entry_slot[k] % 2) * 4 + pick(0, 3), entry_slot[k], entry_seq[k], last_group[k], 0, 0, 0,
                   start + (k * (round + 1)) / 2 + pick(0, 2));
      wait_quiet(1000);
    end

    $display("window: report to an entry beyond the window");
    for (int round = 0; round < 2; round++) begin
      head = make_instr(4, 2, CLASS_ALU);
      head.policy = 3'(POLICY_PARITY);
      head.held = 7'd3;
      dispatch_one(head, head_slot, head_seq);
      for (int k = 0; k < 14; k++) begin
        instr = make_instr(4, 2, CLASS_ALU);
        instr.policy = 3'(POLICY_MANUAL);
        dispatch_one(instr, slots[k], seqs[k]);
      end
      for (int g = 0; g < 4; g++)
        add_report(g, slots[13], seqs[13], g, 0, 0, 0, next_sample());
      wait_cycles(20);
      for (int k = 0; k < 13; k++)
        for (int g = 0; g < 4; g++)
          add_report((k % 2) * 4 + g, slots[k], seqs[k], g, 0, 0, 0, next_sample() + k);
      wait_lanes(300);
      wait_cycles(10);
      release_held(head_slot, head_seq, next_sample());
      wait_quiet(500);
    end

    // One report makes three entries releasable at once, and the next dispatch
    // is accepted in one of 16 cycles around it.
    $display("window: a dispatch around the report that frees three entries");
    for (int round = 0; round < 32; round++) begin
      longint at;
      wait_quiet(500);
      instr = make_instr(1, 1, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slots[0], seqs[0]);
      for (int k = 1; k < 3; k++)
        script.push_back(make_instr(0, k == 1 ? round / 16 : 1, CLASS_ALU));
      dispatch_all();
      at = next_sample() + 2;
      add_report(0, slots[0], seqs[0], 0, 0, 0, 0, at);
      while (u_model.core_n < at - 4 + round % 16)
        @(posedge core_clk);
      script.push_back(make_instr(0, 2, CLASS_ALU));
      dispatch_all();
      wait_quiet(500);
    end

    // Model case: a head that owes no tag must still hold its entry
    $display("window: a full unit behind a head that owes no tag");
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        ack_mode = ACK_HOLD;
        instr = make_instr(1, 0, CLASS_STORE);
        instr.policy = 3'(POLICY_PARITY);
        dispatch_one(instr, slots[0], seqs[0]);
      end
      head = make_instr(round == 0 ? 2 : 1, 0, round == 0 ? CLASS_ALU : CLASS_ORDERED);
      head.policy = 3'(POLICY_PARITY);
      if (round == 0)
        head.held = 7'd1;
      dispatch_one(head, head_slot, head_seq);
      for (int k = 0; k < 140; k++) begin
        instr = make_instr(1, pick(0, 1), CLASS_ALU);
        instr.policy = 3'(POLICY_PARITY);
        script.push_back(instr);
      end
      wait_cycles(400);
      if (round == 0)
        release_held(head_slot, head_seq, next_sample());
      else
        ack_mode = ACK_ASAP;
      dispatch_all();
      wait_quiet(1000);
    end
  endtask

  // Time of one ring transfer, request accepted to response
  task automatic measure_ring(output real length_ns);
    real start;
    longint ticket;
    ring_idle();
    ring_send(0, 6'd0, 32'd0, ticket);
    while (!ring_waiting)
      @(posedge ring_clk);
    start = $realtime;
    ring_wait(ticket);
    length_ns = $realtime - start;
    $display("ring transfer takes about %0.1f ns from acceptance to response", length_ns);
  endtask

  task automatic reset_in_transfer(bit core, bit ring, bit write, logic [5:0] addr, real offset_ns);
    longint ticket;
    longint probe;
    real length_ns;
    ring_idle();
    ring_send(write, addr, rand32(), ticket);
    while (!ring_waiting)
      @(posedge ring_clk);
    #(offset_ns);
    length_ns = core ? CORE_RESET_NS : RING_RESET_NS;
    wait_safe(length_ns);
    if (core)
      core_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(length_ns / 2.0);
    ring_send(0, 6'(pick(0, 6)), 32'd0, probe);
    if (!offer_valid && script.size() == 0)
      script.push_back(make_instr(2, 1, CLASS_LOAD));
    #(length_ns / 2.0);
    if (core)
      core_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
    ring_wait(ticket);
    $display("  request %s register %0d: %s", write ? "write" : "read", addr,
             ring_result_dropped ? "dropped" : ring_result_error ? "error response" : "normal response");
    ring_wait(probe);
  endtask

  // Core reset alone
  task automatic test_reset_core();
    real length_ns;
    logic [31:0] value;
    random_traffic_knobs();
    lane_delay = 2;
    gen_on = 1;
    ring_background = 1;
    for (int round = 0; round < 5; round++) begin
      wait_cycles(pick(300, 900));
      $display("reset_core: core reset alone in mid-traffic, %0d ns", round == 4 ? 61 : 30);
      reset_pulse(1, 0, round == 4 ? 61.0 : CORE_RESET_NS);
      wait_cycles(40);
      ring_read(6'd3, value);
    end
    $display("reset_core: core reset while a precise fault is reported");
    for (int round = 0; round < 3; round++) begin
      flush_on = 0;
      fault_percent = 30;
      wait_scalar(3000);
      ring_read(6'd6, value);
      reset_pulse(1, 0, CORE_RESET_NS);
      fault_percent = 3;
      flush_on = 1;
      wait_cycles(40);
      ring_read(6'd6, value);
      ring_read(6'd2, value);
    end
    $display("reset_core: core reset in each cycle around a precise fault report");
    stop_traffic();
    ring_background = 0;
    wait_quiet(3000);
    ring_idle();
    for (int step = 0; step < 14; step++) begin
      instr_t instr;
      int slot;
      longint entry_seq;
      longint reported_at;
      longint probe;
      flush_on = 0;
      instr = make_instr(1, 1, CLASS_ALU);
      instr.policy = 3'(POLICY_MANUAL);
      dispatch_one(instr, slot, entry_seq);
      reported_at = next_sample();
      add_report(pick(0, 7), slot, entry_seq, 0, 1, 12'(100 + step), 8'(step), reported_at);
      while (u_model.core_n < reported_at + step)
        @(posedge core_clk);
      #(0.3);
      wait_safe(CORE_RESET_NS);
      core_rst_n = 1'b0;
      #(CORE_RESET_NS / 2.0);
      ring_send(0, 6'd6, 32'd0, probe);
      #(CORE_RESET_NS / 2.0);
      core_rst_n = 1'b1;
      flush_on = 1;
      ring_wait(probe);
      if (ring_result_data != 32'd0)
        u_model.fail($sformatf("FAULT reads %0h after a core reset %0d cycles after the faulting report",
                               ring_result_data, step));
      wait_cycles(20);
    end
    random_traffic_knobs();
    lane_delay = 2;
    gen_on = 1;
    gen_rate = 40;
    measure_ring(length_ns);
    for (int step = 0; step * core_period_ns < length_ns + 4.0 * core_period_ns; step++) begin
      $display("reset_core: core reset %0d core cycles into a ring transfer", step);
      reset_in_transfer(1, 0, step % 2, step % 4 < 2 ? 6'd3 : 6'd1, step * core_period_ns + 0.05);
      wait_cycles(30);
    end
    ring_read(6'd1, value);
    ring_write(6'd1, 32'd0);
  endtask

  // Ring reset alone
  task automatic test_reset_ring();
    real length_ns;
    logic [31:0] value;
    random_traffic_knobs();
    gen_on = 1;
    ring_background = 1;
    ring_background_writes = 1;
    for (int round = 0; round < 5; round++) begin
      wait_cycles(pick(200, 600));
      $display("reset_ring: ring reset alone in mid-traffic");
      reset_pulse(0, 1, round == 4 ? 43.0 : RING_RESET_NS);
      wait_cycles(60);
    end
    ring_background = 0;
    ring_background_writes = 0;
    measure_ring(length_ns);
    for (int step = 0; step * RING_PERIOD_NS < length_ns + 2.0 * RING_PERIOD_NS; step++)
      for (int part = 0; part < 2; part++) begin
        $display("reset_ring: ring reset %0d ring cycles into a transfer, %s", step, part == 0 ? "early" : "late");
        reset_in_transfer(0, 1, (step + part) % 2, part == 0 ? 6'd4 : 6'd1,
                          step * RING_PERIOD_NS + (part == 0 ? 0.7 : 2.9));
        ring_read(6'd1, value);
        wait_cycles(10);
      end
    ring_write(6'd1, 32'd0);
    for (int addr = 3; addr < 6; addr++)
      ring_write(6'(addr), rand32());
    wait_cycles(200);
    for (int addr = 0; addr < 7; addr++)
      ring_read(6'(addr), value);
  endtask

  // Both resets together
  task automatic test_reset_both();
    logic [31:0] value;
    random_traffic_knobs();
    lane_delay = 2;
    gen_on = 1;
    ring_background = 1;
    ring_background_writes = 1;
    for (int round = 0; round < 8; round++) begin
      wait_cycles(pick(200, 700));
      $display("reset_both: both resets together, 30 ns, round %0d", round);
      if (round % 2 == 1) begin
        flush_on = 0;
        fault_percent = 30;
        wait_scalar(3000);
        fault_percent = 3;
      end
      reset_pulse(1, 1, CORE_RESET_NS);
      flush_on = 1;
      wait_cycles(30);
      ring_read(6'd0, value);
      ring_read(6'd1, value);
      ring_read(6'd3, value);
      ring_read(6'd6, value);
    end
    ring_background = 0;
    ring_background_writes = 0;
    for (int step = 0; step < 8; step++) begin
      $display("reset_both: both resets %0d ring cycles into a transfer", step);
      reset_in_transfer(1, 1, step % 2, 6'(3 + step % 3), step * RING_PERIOD_NS + 1.3);
      wait_cycles(20);
    end
    for (int addr = 0; addr < 7; addr++)
      ring_read(6'(addr), value);
  endtask

  // Every entry in use through the release pointer
  // Each instruction returns eight old tags. The reserved slot returns tag 0
  // and the release pointer the other seven at two a cycle, so the pointer
  // falls behind and the tail waits on the entry that the pointer serves.
  // Each tag value names its entry and that entry's use (lap), so a tag that
  // is lost or returned twice shows as a wrong or missing value. All traffic
  // of the test is scripted and nothing is flushed, so the n-th instruction
  // goes to entry n mod 128 and is offered with ticket n + 1 after the start.
  int     lap_pushed = 0;
  int     lap_base = 0;
  longint lap_ticket_base = 0;

  function automatic instr_t lap_instr(int groups, int tag_count);
    instr_t instr;
    int n;
    logic [7:0] value;
    n = lap_base + lap_pushed;
    value = 8'(2 * (n % 128) + (n / 128) % 2);
    instr = make_instr(groups, tag_count, CLASS_ALU);
    instr.own_tags = 1'b1;
    instr.tags = {8{value}};
    instr.policy = 3'(POLICY_RANDOM);
    instr.delay = 8'd0;
    lap_pushed++;
    return instr;
  endfunction

  // Report group 0 of each held instruction once it has been accepted, each on
  // its own lane, in the cycle after this one
  task automatic report_accepted(ref longint held [$]);
    while (held.size() > 0 && accepted_ticket >= held[0]) begin
      add_report(int'(held[0] % 8), ticket_slot[held[0]], ticket_seq[held[0]], 0, 1'b0, 12'd0, 8'd0,
                 next_sample());
      void'(held.pop_front());
    end
  endtask

  task automatic test_lap();
    int waited;
    longint ahead_start;
    longint held [$];
    gen_on = 0;
    ack_mode = ACK_ASAP;
    lane_gap = 0;
    ring_background = 1;
    if (u_model.used_count != 0 || u_model.inflight_count != 0 || offer_valid || script.size() != 0)
      u_model.fail("lap: the unit is not empty at the start");
    lap_base = u_model.tail;
    lap_pushed = 0;
    lap_ticket_base = ticket_count;

    $display("lap: one group and eight old tags in every cycle until the tail waits on the release pointer");
    for (int k = 0; k < 400; k++)
      script.push_back(lap_instr(1, 8));
    dispatch_all();

    // Hold back the reports of a few instructions, then report them together:
    // as they retire, their tag 0s take both release slots, the pointer stands
    // still, and the head catches up with the tail one lap ahead of the
    // pointer. The held reports go 0 to 3 cycles after the last, the second
    // last or the third last held instruction is accepted, and the later ones
    // in the cycle after their acceptance.
    $display("lap: bursts of 2 to 10 held reports, let go 0 to 3 cycles after the last, second or third last");
    ahead_start = lap_ahead_cycles;
    for (int burst = 2; burst <= 10; burst++) begin
      for (int early = 0; early <= 2; early++) begin
        for (int delay = 0; delay <= 3; delay++) begin
          held.delete();
          for (int k = 0; k < burst; k++) begin
            instr_t instr;
            held.push_back(lap_ticket_base + longint'(lap_pushed) + 1);
            instr = lap_instr(1, 8);
            instr.policy = 3'(POLICY_MANUAL);
            script.push_back(instr);
          end
          for (int k = 0; k < 24; k++)
            script.push_back(lap_instr(1, 8));
          waited = 0;
          while (accepted_ticket < held[burst - 1 - early] && waited < 2000) begin
            @(posedge core_clk);
            waited++;
          end
          wait_cycles(delay);
          while (held.size() > 0 && waited < 2000) begin
            report_accepted(held);
            @(posedge core_clk);
            waited++;
          end
          if (held.size() > 0)
            u_model.fail($sformatf("lap: %0d of %0d held instructions not accepted within 2000 cycles", held.size(),
                                   burst));
          dispatch_all();
        end
      end
    end
    $display("lap: %0d cycles with every entry in use and none in flight in the bursts",
             lap_ahead_cycles - ahead_start);
    if (lap_ahead_cycles == ahead_start)
      u_model.fail("lap: the bursts never brought the head one lap ahead of the release pointer");

    // Full-rate traffic of instructions with 0 or 1 group and 7 or 8 tags
    $display("lap: 0 or 1 group and 7 or 8 old tags in every cycle");
    ahead_start = lap_ahead_cycles;
    for (int k = 0; k < 1500; k++)
      script.push_back(lap_instr(pick(0, 1), pick(7, 8)));
    dispatch_all();
    $display("lap: %0d cycles with every entry in use and none in flight in the mixed traffic",
             lap_ahead_cycles - ahead_start);
    ring_background = 0;
  endtask

  // Run one test
  initial begin : main
    longint seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    reseed(seed);
    core_period_ns = period_from_plusargs();
    $display("vrob_tb: test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns, window depth %0d",
             test, seed, core_period_ns, RING_PERIOD_NS, WINDOW_DEPTH);
    u_model.core_period_ns = core_period_ns;
    u_model.ring_period_ns = RING_PERIOD_NS;

    // Both resets from time zero, at the core reset's minimum length
    #(CORE_RESET_NS);
    wait_safe(0.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(12);

    case (test)
      "random": watchdog_ns = 60000;
      "long", "ring": watchdog_ns = 40000;
      "window": watchdog_ns = 80000;
      "fault": watchdog_ns = 60000;
      "lap": watchdog_ns = 60000;
      default: watchdog_ns = 30000;
    endcase

    case (test)
      "workload": test_workload();
      "long": test_long();
      "short": test_short();
      "random": test_random(seed);
      "conflict": test_conflict();
      "fault": test_fault();
      "fence": test_fence();
      "ring": test_ring();
      "window": begin
        test_window();
        test_lap();
      end
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "lap": test_lap();
      default: u_model.fail($sformatf("unknown test %s", test));
    endcase

    stop_traffic();
    ring_background = 0;
    wait_quiet(4000);
    ring_idle();
    wait_cycles(20);
    u_model.finish_check();
    if (u_model.worst_bound >= 0)
      $display("FIGURE report_to_release_cycles %0d", u_model.worst_bound);
    $display("vrob_tb: test %s done at %0.1f ns, %0d core cycles", test, $realtime, u_model.core_n);
    if (u_model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", u_model.errors);
    $finish;
  end

endmodule
