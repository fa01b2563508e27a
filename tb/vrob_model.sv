// VROB reference model

`timescale 1ns/1ps

module vrob_model #(
    parameter int WINDOW_DEPTH = 8
) (
    input  logic         core_rst_n,
    input  logic         ring_rst_n,

    input  logic         dispatch_valid,
    input  logic         dispatch_ready,
    input  logic [6:0]   dispatch_entry,
    input  logic [47:0]  dispatch_pc,
    input  logic [12:0]  dispatch_vl,
    input  logic [7:0]   dispatch_vtype,
    input  logic [6:0]   dispatch_groups,
    input  logic [7:0]   dispatch_dest,
    input  logic [2:0]   dispatch_class,
    input  logic [3:0]   dispatch_tag_count,
    input  logic [63:0]  dispatch_old_tags,

    input  logic [7:0]   lane_valid,
    input  logic [7:0]   lane_ready,
    input  logic [55:0]  lane_entry,
    input  logic [47:0]  lane_group,
    input  logic [7:0]   lane_fault,
    input  logic [95:0]  lane_element,
    input  logic [63:0]  lane_cause,

    input  logic [1:0]   commit_valid,
    input  logic [13:0]  commit_entry,
    input  logic [15:0]  commit_dest,
    input  logic [5:0]   commit_class,

    input  logic [1:0]   release_valid,
    input  logic [15:0]  release_tag,

    input  logic         store_ack_valid,

    input  logic         scalar_valid,
    input  logic [6:0]   scalar_entry,
    input  logic [47:0]  scalar_pc,
    input  logic [12:0]  scalar_vl,
    input  logic [7:0]   scalar_vtype,
    input  logic [11:0]  scalar_vstart,
    input  logic [7:0]   scalar_cause,
    input  logic         scalar_flush,

    input  logic         ring_req_valid,
    input  logic         ring_req_ready,
    input  logic         ring_req_write,
    input  logic [5:0]   ring_req_addr,
    input  logic [31:0]  ring_req_wdata,
    input  logic         ring_rsp_valid,
    input  logic         ring_rsp_error,
    input  logic [31:0]  ring_rsp_rdata
);

  localparam int ENTRIES = 128;
  localparam int STORE_LIMIT = 63;
  localparam int RELEASE_BOUND = 7;
  localparam int RESET_GRACE = 3;
  localparam int READY_PATIENCE = 9;
  localparam int COMMIT_PATIENCE = 64;
  localparam int RELEASE_PATIENCE = 32;
  localparam int RING_PATIENCE = 64;
  localparam int QUIET_CYCLES = 16;
  localparam int TAKE_LIMIT = 16;
  localparam int SAMPLE_SLACK = 3;
  localparam int MAX_ERRORS = 8;
  localparam logic [31:0] ID_VALUE = 32'h56524F42;

  localparam int CLASS_STORE = 2;
  localparam int CLASS_ORDERED = 3;
  localparam int CLASS_FENCE = 4;

  // Run state
  real    core_period_ns = 1.111;
  real    ring_period_ns = 5.0;
  int     errors = 0;
  longint core_n = 0;
  longint ring_m = 0;
  bit     core_started = 0;
  longint trace_from = -1;
  longint trace_to = -1;
  bit     ring_started = 0;

  // Entry state
  bit          used [ENTRIES];
  bit          inflight [ENTRIES];
  bit          retired [ENTRIES];
  longint      seq [ENTRIES];
  logic [47:0] e_pc [ENTRIES];
  logic [12:0] e_vl [ENTRIES];
  logic [7:0]  e_vtype [ENTRIES];
  int          e_groups [ENTRIES];
  logic [7:0]  e_dest [ENTRIES];
  logic [2:0]  e_class [ENTRIES];
  int          e_tag_count [ENTRIES];
  logic [7:0]  e_tags [ENTRIES][8];
  bit          tag_out [ENTRIES][8];
  int          tags_left [ENTRIES];
  longint      dispatched_at [ENTRIES];
  longint      discarded_at [ENTRIES];
  logic [63:0] done [ENTRIES];
  logic [63:0] faulted [ENTRIES];
  logic [11:0] element [ENTRIES][64];
  logic [7:0]  cause [ENTRIES][64];
  int          reported [ENTRIES];
  longint      releasable_at [ENTRIES];
  int          tag_refs [256];

  int     head = 0;
  int     tail = 0;
  int     inflight_count = 0;
  int     used_count = 0;
  longint next_seq = 1;

  // Store count as seen from the ports
  longint known_counted = 0;
  longint acks = 0;
  longint count_at_start = 0;
  bit     ack_effective_now = 0;

  // Precise fault
  bit          scalar_seen = 0;
  bit          scalar_kept = 0;
  int          scalar_slot = 0;
  logic [6:0]  expect_entry = 0;
  logic [47:0] expect_pc = 0;
  logic [12:0] expect_vl = 0;
  logic [7:0]  expect_vtype = 0;
  logic [11:0] expect_vstart = 0;
  logic [7:0]  expect_cause = 0;
  logic [31:0] fault_register = 0;
  longint      flush_at = -10;

  // Reset tracking
  bit     core_in_reset = 0;
  longint core_fall_n = 0;
  longint core_rise_n = 0;
  real    core_pin_fall = -1.0e9;
  real    core_pin_rise = -1.0e9;
  bit     ring_in_reset = 0;
  longint ring_fall_m = 0;
  longint ring_rise_m = 0;

  // Stall tracking for the release bound
  bit     clean = 1;
  int     idle_run = 0;
  bit     conflict_now = 0;

  // Reports held in each lane buffer, as bounds from the ports
  bit     lane_known [8];
  int     lane_low [8];
  int     lane_high [8];
  bit     lane_arrived [8];
  int     lane_low_run [8];
  longint flush_cases [3];
  longint flush_cases_open = 0;

  // Release bound
  typedef struct {
    int     slot;
    longint entry_seq;
    longint report_at;
    longint deadline;
  } bound_t;
  bound_t bounds [$];
  int     worst_bound = -1;
  longint bound_count = 0;

  // Retirement history for the group budget
  longint history_at [16];
  int     history_groups [16];
  int     history_size = 0;

  // Liveness counters
  int     retire_wait = 0;
  int     fault_wait = 0;
  int     release_wait = 0;
  int     ready_wait = 0;
  int     ring_ready_wait = 0;

  // Per-cycle results the testbench reads
  bit     accepted_now = 0;
  int     accepted_slot = 0;
  longint accepted_seq = 0;
  int     retired_now = 0;
  int     retired_groups_now = 0;
  int     released_now = 0;

  // Totals
  longint total_retired = 0;
  longint total_released = 0;
  longint total_groups = 0;
  longint total_reports = 0;
  longint total_faults = 0;
  longint total_flushes = 0;
  longint total_dispatched = 0;
  longint total_conflicts = 0;
  longint total_double_retire = 0;
  longint total_acks = 0;
  longint total_ring = 0;
  longint total_ring_errors = 0;
  longint total_ring_dropped = 0;

  // Per-sample history for register reads
  longint h_retired [$];
  longint h_released [$];
  longint h_groups_low [$];
  longint h_groups_high [$];
  int     h_inflight [$];
  int     h_used [$];
  longint h_store_low [$];
  longint h_store_high [$];
  bit     h_fault [$];
  logic [31:0] h_fault_register [$];
  bit     h_reset [$];
  longint flushed_groups = 0;

  // Register mirror
  int     hold_state = 0;
  int     hold_before = 0;
  real    hold_time = -1.0e9;
  logic [31:0] counter_base [3];
  longint counter_from [3];
  longint counter_to [3];
  bit     counter_known [3];

  // Ring request in flight
  bit          ring_busy = 0;
  bit          ring_write = 0;
  logic [5:0]  ring_addr = 0;
  logic [31:0] ring_wdata = 0;
  longint      ring_accept_m = 0;
  longint      ring_accept_n = 0;
  real         ring_accept_time = 0.0;
  real         ring_core_hit = -1.0;
  bit          ring_done_now = 0;
  bit          ring_dropped_now = 0;
  logic [31:0] ring_rdata_now = 0;
  bit          ring_error_now = 0;
  longint      ring_last_rsp_m = 0;

  initial begin
    for (int s = 0; s < ENTRIES; s++) begin
      clear_slot(s);
      seq[s] = 0;
    end
    for (int v = 0; v < 256; v++)
      tag_refs[v] = 0;
    for (int c = 0; c < 3; c++) begin
      counter_base[c] = 0;
      counter_from[c] = 0;
      counter_to[c] = 0;
      counter_known[c] = 1;
    end
    for (int k = 0; k < 16; k++) begin
      history_at[k] = 0;
      history_groups[k] = 0;
    end
    forget_lanes();
    for (int k = 0; k < 3; k++)
      flush_cases[k] = 0;
    push_history();
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  function automatic bit tracing();
    return trace_from >= 0 && core_n >= trace_from && (trace_to < 0 || core_n <= trace_to);
  endfunction

  // Time of the core reset pin's edges, for the ring side
  always @(negedge core_rst_n)
    core_pin_fall = $realtime;

  always @(posedge core_rst_n)
    core_pin_rise = $realtime;

  // Report a mismatch
  function automatic void fail(string what);
    errors++;
    $display("ERROR core cycle %0d ring cycle %0d at %0.3f ns: %s", core_n, ring_m, $realtime, what);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic int next_slot(int slot, int distance);
    return (slot + distance) % ENTRIES;
  endfunction

  function automatic void clear_slot(int slot);
    used[slot] = 0;
    inflight[slot] = 0;
    retired[slot] = 0;
    e_pc[slot] = 0;
    e_vl[slot] = 0;
    e_vtype[slot] = 0;
    e_groups[slot] = 0;
    e_dest[slot] = 0;
    e_class[slot] = 0;
    e_tag_count[slot] = 0;
    tags_left[slot] = 0;
    dispatched_at[slot] = 0;
    discarded_at[slot] = -10;
    done[slot] = 0;
    faulted[slot] = 0;
    reported[slot] = 0;
    releasable_at[slot] = -1;
    for (int k = 0; k < 8; k++) begin
      e_tags[slot][k] = 0;
      tag_out[slot][k] = 0;
    end
  endfunction

  function automatic bit is_store(int slot);
    return e_class[slot] == CLASS_STORE || e_class[slot] == CLASS_ORDERED;
  endfunction

  // True once every group has reported and none faulted
  function automatic bit settled(int slot);
    return reported[slot] == e_groups[slot] && faulted[slot] == 64'd0;
  endfunction

  function automatic int lowest_fault(int slot);
    for (int g = 0; g < e_groups[slot]; g++)
      if (faulted[slot][g])
        return g;
    return -1;
  endfunction

  // Lowest faulted group with every group below it done, else -1
  function automatic int reachable_fault(int slot);
    int f;
    f = lowest_fault(slot);
    if (f < 0)
      return -1;
    for (int g = 0; g < f; g++)
      if (!done[slot][g])
        return -1;
    return f;
  endfunction

  function automatic longint store_count();
    return known_counted - acks;
  endfunction

  function automatic bit live(int slot, longint entry_seq);
    return inflight[slot] && seq[slot] == entry_seq;
  endfunction

  function automatic bit store_in_flight();
    for (int s = 0; s < ENTRIES; s++)
      if (inflight[s] && is_store(s))
        return 1;
    return 0;
  endfunction

  function automatic void free_slot(int slot);
    used[slot] = 0;
    used_count--;
  endfunction

  function automatic void drop_tags(int slot);
    for (int k = 0; k < 8; k++)
      if (tag_out[slot][k]) begin
        tag_out[slot][k] = 0;
        tag_refs[e_tags[slot][k]]--;
      end
    tags_left[slot] = 0;
  endfunction

  // Discard every entry (core reset)
  function automatic void clear_core();
    for (int s = 0; s < ENTRIES; s++) begin
      drop_tags(s);
      clear_slot(s);
    end
    head = 0;
    tail = 0;
    inflight_count = 0;
    used_count = 0;
    known_counted = 0;
    acks = 0;
    scalar_seen = 0;
    scalar_kept = 0;
    fault_register = 0;
    flush_at = -10;
    bounds.delete();
    history_size = 0;
    clean = 1;
    idle_run = 0;
    retire_wait = 0;
    fault_wait = 0;
    release_wait = 0;
    ready_wait = 0;
    hold_state = ring_busy && ring_write && ring_addr == 6'd1 ? 2 : 0;
    hold_before = 0;
    hold_time = -1.0e9;
    for (int c = 0; c < 3; c++) begin
      counter_base[c] = 0;
      counter_from[c] = core_n;
      counter_to[c] = core_n;
      counter_known[c] = 1;
    end
    if (ring_busy && ring_core_hit < 0.0)
      ring_core_hit = core_pin_fall;
  endfunction

  function automatic void push_history();
    longint pending;
    pending = 0;
    if (inflight_count > 0)
      pending = e_groups[head];
    if (inflight_count > 1)
      pending = pending + e_groups[next_slot(head, 1)];
    h_retired.push_back(total_retired);
    h_released.push_back(total_released);
    h_groups_low.push_back(total_groups + flushed_groups);
    h_groups_high.push_back(total_groups + flushed_groups + pending);
    h_inflight.push_back(inflight_count);
    h_used.push_back(used_count);
    h_store_low.push_back(store_count());
    h_store_high.push_back(store_count() + 2);
    h_fault.push_back(scalar_valid === 1'b1 && core_rst_n === 1'b1);
    h_fault_register.push_back(fault_register);
    h_reset.push_back(core_rst_n !== 1'b1);
  endfunction

  // Core clock sample, just before the rising edge
  task automatic core_sample();
    core_n++;
    accepted_now = 0;
    retired_now = 0;
    retired_groups_now = 0;
    released_now = 0;

    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_started = 1;
        core_fall_n = core_n;
        clear_core();
      end
      if (core_n >= core_fall_n + RESET_GRACE) begin
        if (commit_valid !== 2'b00)
          fail($sformatf("commit_valid %b during core reset", commit_valid));
        if (release_valid !== 2'b00)
          fail($sformatf("release_valid %b during core reset", release_valid));
        if (scalar_valid !== 1'b0)
          fail("scalar_valid high during core reset");
        if (dispatch_ready !== 1'b0)
          fail("dispatch_ready high during core reset");
        if (lane_ready !== 8'h00)
          fail($sformatf("lane_ready %b during core reset", lane_ready));
      end
      forget_lanes();
      push_history();
      return;
    end
    if (!core_started) begin
      push_history();
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_rise_n = core_n;
      for (int c = 0; c < 3; c++)
        counter_to[c] = core_n;
    end

    count_at_start = store_count();
    ack_effective_now = store_ack_valid === 1'b1 && count_at_start > 0;

    check_commit();
    check_release();
    check_scalar();
    check_dispatch_port();
    check_lane_ready();
    apply_flush();
    apply_dispatch();
    apply_reports();
    apply_ack();
    update_releasable();
    register_bounds();
    check_bounds();
    check_liveness();
    push_history();
  endtask

  // Retirement
  function automatic void check_commit();
    if (commit_valid[1] === 1'b1 && commit_valid[0] !== 1'b1)
      fail("commit_valid[1] without commit_valid[0]");
    if ($isunknown(commit_valid))
      fail($sformatf("commit_valid unknown (%b)", commit_valid));
    for (int k = 0; k < 2; k++) begin
      int slot;
      logic [6:0] entry;
      logic [7:0] dest;
      logic [2:0] klass;
      if (commit_valid[k] !== 1'b1)
        continue;
      entry = commit_entry[7*k +: 7];
      dest = commit_dest[8*k +: 8];
      klass = commit_class[3*k +: 3];
      if (inflight_count == 0) begin
        fail($sformatf("slot %0d retires entry %0d with nothing in flight", k, entry));
        continue;
      end
      slot = head;
      if (entry !== 7'(slot) || dest !== e_dest[slot] || klass !== e_class[slot])
        fail($sformatf("slot %0d retires entry %0d dest %0h class %0d, expected entry %0d dest %0h class %0d",
                       k, entry, dest, klass, slot, e_dest[slot], e_class[slot]));
      if (scalar_seen)
        fail($sformatf("entry %0d retires while a precise fault is reported", slot));
      if (reported[slot] != e_groups[slot])
        fail($sformatf("entry %0d retires with %0d of %0d groups reported", slot, reported[slot], e_groups[slot]));
      else if (faulted[slot] != 64'd0)
        fail($sformatf("entry %0d retires with faulted group %0d", slot, lowest_fault(slot)));
      if (e_class[slot] == CLASS_FENCE || (e_class[slot] == CLASS_ORDERED && e_groups[slot] > 0)) begin
        if (k != 0)
          fail($sformatf("fence or ordered store %0d retires behind entry %0d in the same cycle", slot, commit_entry[6:0]));
        if (count_at_start != 0)
          fail($sformatf("fence or ordered store %0d retires with %0d stores unacknowledged", slot, count_at_start));
      end
      if (is_store(slot) && e_groups[slot] > 0) begin
        longint room_used;
        room_used = known_counted + 1 - acks - (ack_effective_now ? 1 : 0);
        if (room_used > STORE_LIMIT)
          fail($sformatf("store %0d retires with the store count at %0d", slot, room_used - 1));
        known_counted++;
      end
      check_budget(slot);
      if (tracing())
        $display("trace %0d: slot %0d retires entry %0d", core_n, k, slot);
      inflight[slot] = 0;
      retired[slot] = 1;
      inflight_count--;
      head = next_slot(slot, 1);
      total_retired++;
      total_groups += e_groups[slot];
      retired_now++;
      retired_groups_now += e_groups[slot];
      if (tags_left[slot] == 0)
        free_slot(slot);
    end
    if (retired_now == 2)
      total_double_retire++;
  endfunction

  // At most eight groups a cycle, over the head and the entry after it.
  // An entry commits groups only after the entry two older has retired, so the
  // groups of retirements j to k fit in the cycles since retirement j - 2.
  function automatic void check_budget(int slot);
    int sum;
    for (int k = 15; k > 0; k--) begin
      history_at[k] = history_at[k - 1];
      history_groups[k] = history_groups[k - 1];
    end
    history_at[0] = core_n;
    history_groups[0] = e_groups[slot];
    if (history_size < 16)
      history_size++;
    sum = 0;
    for (int j = 0; j + 2 < history_size && j < 12; j++) begin
      sum += history_groups[j];
      if (sum > 8 * (core_n - history_at[j + 2]))
        fail($sformatf("%0d groups of the last %0d retirements committed in %0d cycles", sum, j + 1,
                       core_n - history_at[j + 2]));
    end
  endfunction

  // Old tag release
  function automatic void check_release();
    if ($isunknown(release_valid))
      fail($sformatf("release_valid unknown (%b)", release_valid));
    for (int k = 0; k < 2; k++) begin
      logic [7:0] value;
      int best_slot;
      int best_index;
      longint best_seq;
      int waiting_slot;
      if (release_valid[k] !== 1'b1)
        continue;
      value = release_tag[8*k +: 8];
      best_slot = -1;
      best_index = 0;
      best_seq = 0;
      waiting_slot = -1;
      for (int s = 0; s < ENTRIES; s++) begin
        if (!used[s] || tags_left[s] == 0)
          continue;
        for (int j = 0; j < e_tag_count[s]; j++) begin
          if (!tag_out[s][j] || e_tags[s][j] !== value)
            continue;
          if (releasable_at[s] >= 0 && releasable_at[s] < core_n) begin
            if (best_slot < 0 || seq[s] < best_seq) begin
              best_slot = s;
              best_index = j;
              best_seq = seq[s];
            end
          end else begin
            waiting_slot = s;
          end
        end
      end
      if (best_slot < 0) begin
        if (waiting_slot >= 0)
          fail($sformatf("release slot %0d returns tag %0h of entry %0d before it is releasable", k, value, waiting_slot));
        else
          fail($sformatf("release slot %0d returns tag %0h, which no entry is owed", k, value));
        continue;
      end
      if (tracing())
        $display("trace %0d: release slot %0d tag %0h of entry %0d", core_n, k, value, best_slot);
      tag_out[best_slot][best_index] = 0;
      tag_refs[value]--;
      tags_left[best_slot]--;
      total_released++;
      released_now++;
      if (best_index == 0)
        resolve_bound(best_slot);
      if (retired[best_slot] && tags_left[best_slot] == 0)
        free_slot(best_slot);
    end
  endfunction

  function automatic void resolve_bound(int slot);
    for (int b = 0; b < bounds.size(); b++) begin
      if (bounds[b].slot == slot && bounds[b].entry_seq == seq[slot]) begin
        int latency;
        latency = int'(core_n - bounds[b].report_at);
        if (latency > worst_bound)
          worst_bound = latency;
        bound_count++;
        bounds.delete(b);
        return;
      end
    end
  endfunction

  // Precise fault report
  function automatic void check_scalar();
    if (scalar_valid === 1'b1 && scalar_seen && flush_at == core_n - 1) begin
      fail("scalar_valid still high in the cycle after scalar_flush");
      scalar_seen = 0;
      return;
    end
    if (scalar_valid !== 1'b1) begin
      if ($isunknown(scalar_valid))
        fail("scalar_valid unknown");
      if (scalar_seen && flush_at != core_n - 1)
        fail("scalar_valid fell without scalar_flush");
      scalar_seen = 0;
      if (scalar_kept)
        check_scalar_fields("kept");
      return;
    end
    if (!scalar_seen) begin
      int slot;
      int f;
      bit counted;
      if (inflight_count == 0) begin
        fail("scalar_valid raised with nothing in flight");
        return;
      end
      slot = head;
      f = reachable_fault(slot);
      if (f < 0) begin
        fail($sformatf("scalar_valid raised for entry %0d, whose commit has reached no faulted group", slot));
        return;
      end
      counted = is_store(slot) && (f > 0 || element[slot][0] != 12'd0);
      if (counted) begin
        if (known_counted + 1 - acks - (ack_effective_now ? 1 : 0) > STORE_LIMIT)
          fail($sformatf("fault of store %0d reported with the store count at the limit", slot));
        if (e_class[slot] == CLASS_ORDERED && count_at_start != 0)
          fail($sformatf("fault of ordered store %0d reported with %0d stores unacknowledged", slot, count_at_start));
        known_counted++;
      end
      if (tracing())
        $display("trace %0d: precise fault entry %0d group %0d", core_n, slot, f);
      scalar_seen = 1;
      scalar_kept = 1;
      scalar_slot = slot;
      expect_entry = 7'(slot);
      expect_pc = e_pc[slot];
      expect_vl = e_vl[slot];
      expect_vtype = e_vtype[slot];
      expect_vstart = element[slot][f];
      expect_cause = cause[slot][f];
      fault_register = {5'd0, expect_entry, expect_cause, expect_vstart};
      flushed_groups += f;
      total_faults++;
    end
    check_scalar_fields("reported");
  endfunction

  // Compare the scalar fields with the last report, also while scalar_valid is low
  function automatic void check_scalar_fields(string state);
    if (scalar_entry !== expect_entry || scalar_pc !== expect_pc || scalar_vl !== expect_vl ||
        scalar_vtype !== expect_vtype || scalar_vstart !== expect_vstart || scalar_cause !== expect_cause)
      fail($sformatf("%s scalar entry %0d pc %0h vl %0d vtype %0h vstart %0d cause %0h, expected %0d %0h %0d %0h %0d %0h",
                     state, scalar_entry, scalar_pc, scalar_vl, scalar_vtype, scalar_vstart, scalar_cause,
                     expect_entry, expect_pc, expect_vl, expect_vtype, expect_vstart, expect_cause));
  endfunction

  // Dispatch port
  function automatic void check_dispatch_port();
    bit due;
    if ($isunknown(dispatch_ready))
      fail("dispatch_ready unknown");
    if (dispatch_ready === 1'b1) begin
      if (dispatch_entry !== 7'(tail))
        fail($sformatf("dispatch_entry %0d, expected %0d", dispatch_entry, tail));
      if (used[tail])
        fail($sformatf("dispatch_ready high while entry %0d is still in use (%s, %0d of %0d tags owed, releasable since cycle %0d)",
                       tail, inflight[tail] ? "in flight" : "retired", tags_left[tail], e_tag_count[tail],
                       releasable_at[tail]));
      if (scalar_valid === 1'b1)
        fail("dispatch_ready high while a precise fault is reported");
      if (hold_state == 1 && $realtime > hold_time)
        fail("dispatch_ready high while HOLD is set");
    end
    due = hold_state == 0 && $realtime > hold_time && scalar_valid !== 1'b1 && !scalar_seen && !used[tail];
    if (due && dispatch_ready !== 1'b1)
      ready_wait++;
    else
      ready_wait = 0;
    if (ready_wait > READY_PATIENCE) begin
      fail($sformatf("dispatch_ready low for %0d cycles with entry %0d free and nothing holding it", ready_wait, tail));
      ready_wait = 0;
    end
  endfunction

  // Lane ready is low only for lanes stalled by a conflict
  function automatic void check_lane_ready();
    if ($isunknown(lane_ready))
      fail($sformatf("lane_ready unknown (%b)", lane_ready));
    if (clean && core_n > core_rise_n + READY_PATIENCE && lane_ready !== 8'hFF)
      fail($sformatf("lane_ready %b with no conflicting report since the lanes were last idle", lane_ready));
    for (int i = 0; i < 8; i++)
      track_lane(i);
  endfunction

  function automatic void forget_lanes();
    for (int i = 0; i < 8; i++) begin
      lane_known[i] = 0;
      lane_low[i] = 0;
      lane_high[i] = 0;
      lane_arrived[i] = 0;
      lane_low_run[i] = 0;
    end
  endfunction

  // Step one lane's held count over the last edge, then judge its ready
  // The ready flop is high only when nothing is held after the cycle, and at
  // most the oldest report leaves a lane in one cycle. Whether it left is the
  // VROB's choice, so a lane holding one report may show either level.
  function automatic void track_lane(int i);
    bit ready;
    int arrived;
    ready = lane_ready[i] === 1'b1;
    arrived = lane_arrived[i] ? 1 : 0;
    if (flush_at == core_n - 2) begin
      if (!ready)
        fail($sformatf("lane_ready[%0d] low two cycles after scalar_flush", i));
      lane_known[i] = 1;
      lane_low[i] = 0;
      lane_high[i] = arrived;
    end else if (lane_known[i]) begin
      if (ready) begin
        if (lane_low[i] >= 2)
          fail($sformatf("lane_ready[%0d] high with two reports held", i));
        lane_low[i] = arrived;
        lane_high[i] = arrived;
      end else begin
        if (lane_high[i] == 0)
          fail($sformatf("lane_ready[%0d] low with no report held", i));
        lane_low[i] = 1 + arrived;
        lane_high[i] = lane_high[i] + arrived > 2 ? 2 : lane_high[i] + arrived;
      end
    end else if (ready) begin
      lane_known[i] = 1;
      lane_low[i] = arrived;
      lane_high[i] = arrived;
    end
    if (!ready && lane_known[i])
      lane_low_run[i]++;
    else
      lane_low_run[i] = 0;
    if (lane_low_run[i] > TAKE_LIMIT + 1) begin
      fail($sformatf("lane_ready[%0d] low for %0d cycles, longer than a report may wait", i, lane_low_run[i]));
      lane_low_run[i] = 0;
    end
    lane_arrived[i] = lane_valid[i] === 1'b1 && ready;
    if (flush_at == core_n - 1)
      count_flush_case(i);
  endfunction

  // Count what the internal flush finds in a lane buffer
  function automatic void count_flush_case(int i);
    if (lane_known[i] && lane_low[i] == lane_high[i])
      flush_cases[lane_low[i]]++;
    else
      flush_cases_open++;
  endfunction

  function automatic void apply_flush();
    if (scalar_flush !== 1'b1)
      return;
    if (!scalar_seen || scalar_valid !== 1'b1) begin
      fail("testbench raised scalar_flush with no precise fault reported");
      return;
    end
    // The faulting entry is the head, so every entry in flight goes
    for (int k = 0; k < inflight_count; k++) begin
      int s;
      s = next_slot(scalar_slot, k);
      drop_tags(s);
      inflight[s] = 0;
      used[s] = 0;
      used_count--;
      discarded_at[s] = core_n;
    end
    if (tracing())
      $display("trace %0d: flush from entry %0d to %0d", core_n, scalar_slot, tail);
    inflight_count = 0;
    tail = scalar_slot;
    head = tail;
    flush_at = core_n;
    total_flushes++;
  endfunction

  function automatic void apply_dispatch();
    int slot;
    if (dispatch_valid !== 1'b1 || dispatch_ready !== 1'b1)
      return;
    slot = tail;
    if (dispatch_groups > 7'd64 || dispatch_tag_count > 4'd8)
      fail("testbench dispatched an instruction out of range");
    if (used[slot]) begin
      drop_tags(slot);
      used_count--;
    end
    clear_slot(slot);
    used[slot] = 1;
    inflight[slot] = 1;
    seq[slot] = next_seq;
    next_seq++;
    e_pc[slot] = dispatch_pc;
    e_vl[slot] = dispatch_vl;
    e_vtype[slot] = dispatch_vtype;
    e_groups[slot] = int'(dispatch_groups);
    e_dest[slot] = dispatch_dest;
    e_class[slot] = dispatch_class;
    e_tag_count[slot] = int'(dispatch_tag_count);
    dispatched_at[slot] = core_n;
    tags_left[slot] = int'(dispatch_tag_count);
    for (int k = 0; k < 8; k++) begin
      e_tags[slot][k] = dispatch_old_tags[8*k +: 8];
      if (k < dispatch_tag_count) begin
        tag_out[slot][k] = 1;
        tag_refs[e_tags[slot][k]]++;
      end
    end
    if (inflight_count == 0)
      head = slot;
    inflight_count++;
    used_count++;
    tail = next_slot(slot, 1);
    if (tracing())
      $display("trace %0d: dispatch entry %0d groups %0d tags %0d class %0d, %0d in flight", core_n, slot,
               e_groups[slot], e_tag_count[slot], e_class[slot], inflight_count);
    accepted_now = 1;
    accepted_slot = slot;
    accepted_seq = seq[slot];
    total_dispatched++;
  endfunction

  // Lane reports accepted at the pins
  int completed [$];

  function automatic void apply_reports();
    int even_entry;
    int odd_entry;
    int faults;
    bit any;
    even_entry = -1;
    odd_entry = -1;
    faults = 0;
    any = 0;
    conflict_now = 0;
    completed.delete();
    for (int i = 0; i < 8; i++) begin
      int slot;
      int g;
      if (lane_valid[i] !== 1'b1 || lane_ready[i] !== 1'b1)
        continue;
      any = 1;
      slot = int'(lane_entry[7*i +: 7]);
      g = int'(lane_group[6*i +: 6]);
      if (!inflight[slot] || dispatched_at[slot] >= core_n) begin
        if (discarded_at[slot] != core_n)
          fail($sformatf("testbench: lane %0d reports entry %0d, which is not in flight", i, slot));
        continue;
      end
      if (g >= e_groups[slot] || done[slot][g]) begin
        fail($sformatf("testbench: lane %0d reports group %0d of entry %0d twice or out of range", i, g, slot));
        continue;
      end
      if (slot % 2 == 0) begin
        if (even_entry >= 0 && even_entry != slot)
          conflict_now = 1;
        even_entry = slot;
      end else begin
        if (odd_entry >= 0 && odd_entry != slot)
          conflict_now = 1;
        odd_entry = slot;
      end
      done[slot][g] = 1;
      if (lane_fault[i] === 1'b1) begin
        faults++;
        faulted[slot][g] = 1;
        element[slot][g] = lane_element[12*i +: 12];
        cause[slot][g] = lane_cause[8*i +: 8];
      end
      reported[slot]++;
      total_reports++;
      if (tracing())
        $display("trace %0d: lane %0d entry %0d group %0d fault %b", core_n, i, slot, g, lane_fault[i]);
      if (reported[slot] == e_groups[slot])
        completed.push_back(slot);
    end
    if (faults > 1)
      conflict_now = 1;
    if (conflict_now) begin
      clean = 0;
      total_conflicts++;
    end
    if (any)
      idle_run = 0;
    else
      idle_run++;
    if (!clean && idle_run >= QUIET_CYCLES)
      clean = 1;
  endfunction

  function automatic void apply_ack();
    if (store_ack_valid !== 1'b1)
      return;
    if (ack_effective_now) begin
      acks++;
      total_acks++;
    end
  endfunction

  // An entry is releasable once it and every older one can no longer fault, within the window
  function automatic void update_releasable();
    for (int p = 0; p < inflight_count && p < WINDOW_DEPTH; p++) begin
      int slot;
      slot = next_slot(head, p);
      if (!settled(slot))
        break;
      if (releasable_at[slot] < 0)
        releasable_at[slot] = core_n;
    end
  endfunction

  // Bound applies to the entry of an unstalled last report, made releasable by it
  function automatic void register_bounds();
    foreach (completed[c]) begin
      int slot;
      slot = completed[c];
      if (!clean || conflict_now || !settled(slot) || releasable_at[slot] != core_n || e_tag_count[slot] == 0)
        continue;
      bounds.push_back('{slot: slot, entry_seq: seq[slot], report_at: core_n, deadline: core_n + RELEASE_BOUND});
    end
  endfunction

  function automatic void check_bounds();
    for (int b = bounds.size() - 1; b >= 0; b--) begin
      if (bounds[b].deadline < core_n) begin
        fail($sformatf("tag 0 of entry %0d not released within %0d cycles of its last report in cycle %0d",
                       bounds[b].slot, RELEASE_BOUND, bounds[b].report_at));
        bounds.delete(b);
      end
    end
  endfunction

  function automatic void check_liveness();
    bit can_retire;
    bit can_fault;
    bit owed;
    can_retire = 0;
    can_fault = 0;
    if (inflight_count > 0 && !scalar_seen) begin
      int slot;
      slot = head;
      if (settled(slot)) begin
        can_retire = 1;
        if ((e_class[slot] == CLASS_FENCE || (e_class[slot] == CLASS_ORDERED && e_groups[slot] > 0)) && store_count() != 0)
          can_retire = 0;
        if (is_store(slot) && e_groups[slot] > 0 && store_count() >= STORE_LIMIT)
          can_retire = 0;
      end else if (reachable_fault(slot) >= 0) begin
        int f;
        f = reachable_fault(slot);
        can_fault = 1;
        if (is_store(slot) && (f > 0 || element[slot][0] != 12'd0)) begin
          if (store_count() >= STORE_LIMIT)
            can_fault = 0;
          if (e_class[slot] == CLASS_ORDERED && store_count() != 0)
            can_fault = 0;
        end
      end
    end
    retire_wait = can_retire && retired_now == 0 ? retire_wait + 1 : 0;
    if (retire_wait > COMMIT_PATIENCE) begin
      fail($sformatf("head entry %0d could retire for %0d cycles but has not", head, retire_wait));
      retire_wait = 0;
    end
    fault_wait = can_fault ? fault_wait + 1 : 0;
    if (fault_wait > COMMIT_PATIENCE) begin
      fail($sformatf("fault of head entry %0d not reported within %0d cycles", head, fault_wait));
      fault_wait = 0;
    end
    owed = 0;
    for (int s = 0; s < ENTRIES; s++)
      if (used[s] && tags_left[s] > 0 && releasable_at[s] >= 0 && releasable_at[s] < core_n)
        owed = 1;
    release_wait = (owed && released_now == 0) ? release_wait + 1 : 0;
    if (release_wait > RELEASE_PATIENCE) begin
      fail($sformatf("no tag released for %0d cycles while releasable tags are owed", release_wait));
      release_wait = 0;
    end
  endfunction

  // Ring clock sample, just before the rising edge
  task automatic ring_sample();
    ring_m++;
    ring_done_now = 0;
    ring_dropped_now = 0;
    if (ring_rst_n !== 1'b1) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1;
        ring_started = 1;
        ring_fall_m = ring_m;
      end
      if (ring_m >= ring_fall_m + RESET_GRACE) begin
        if (ring_rsp_valid !== 1'b0)
          fail("ring_rsp_valid high during ring reset");
        if (ring_req_ready !== 1'b0)
          fail("ring_req_ready high during ring reset");
        if (ring_busy) begin
          ring_busy = 0;
          ring_dropped_now = 1;
          total_ring_dropped++;
          if (ring_write)
            forget_register(ring_addr);
        end
      end else if (ring_rsp_valid === 1'b1 && ring_busy) begin
        take_response();
      end
      return;
    end
    if (!ring_started)
      return;
    if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_rise_m = ring_m;
    end

    if ($isunknown(ring_req_ready) || $isunknown(ring_rsp_valid))
      fail("ring_req_ready or ring_rsp_valid unknown");
    if (core_rst_n !== 1'b1 && $realtime > core_pin_fall + 3.0 * core_period_ns + 4.0 * ring_period_ns &&
        ring_req_ready === 1'b1)
      fail("ring_req_ready high during a core reset");
    if (ring_busy && ring_req_ready === 1'b1)
      fail("ring_req_ready high while a request is in flight");

    if (ring_rsp_valid === 1'b1) begin
      if (!ring_busy)
        fail("ring response with no request in flight");
      else
        take_response();
    end

    if (ring_req_valid === 1'b1 && ring_req_ready === 1'b1 && !ring_busy) begin
      ring_busy = 1;
      ring_write = ring_req_write;
      ring_addr = ring_req_addr;
      ring_wdata = ring_req_wdata;
      ring_accept_m = ring_m;
      ring_accept_n = core_n;
      ring_accept_time = $realtime;
      ring_core_hit = core_rst_n !== 1'b1 ? core_pin_fall : -1.0;
      hold_before = hold_state;
      if (ring_write && ring_addr == 6'd1)
        hold_state = 2;
      total_ring++;
    end

    if (ring_busy) begin
      longint since;
      since = ring_accept_m;
      if (ring_rise_m > since)
        since = ring_rise_m;
      if ((core_rst_n !== 1'b1 || core_pin_rise > ring_accept_time) && ring_m > since)
        since = ring_m;
      if (ring_m - since > RING_PATIENCE) begin
        fail($sformatf("no response %0d ring cycles after the request was accepted", ring_m - since));
        ring_busy = 0;
      end
    end

    if (!ring_busy && ring_m > ring_rise_m + 8 && core_rst_n === 1'b1 &&
        $realtime > core_pin_rise + 3.0 * core_period_ns + 8.0 * ring_period_ns &&
        ring_m > ring_last_rsp_m + 8 && ring_req_ready !== 1'b1)
      ring_ready_wait++;
    else
      ring_ready_wait = 0;
    if (ring_ready_wait > 0) begin
      fail("ring_req_ready low with no request in flight and no reset for 8 ring cycles");
      ring_ready_wait = 0;
    end
  endtask

  function automatic void forget_register(logic [5:0] addr);
    if (addr == 6'd1)
      hold_state = 2;
    if (addr >= 6'd3 && addr <= 6'd5)
      counter_known[addr - 3] = 0;
  endfunction

  function automatic longint hist_index(longint n);
    if (n < 0)
      return 0;
    if (n >= h_retired.size())
      return h_retired.size() - 1;
    return n;
  endfunction

  // Check a response against the request in flight
  function automatic void take_response();
    bit bad;
    bit core_hit;
    bit uncertain;
    longint low_n;
    longint high_n;
    ring_busy = 0;
    ring_done_now = 1;
    ring_rdata_now = ring_rsp_rdata;
    ring_error_now = ring_rsp_error;
    ring_last_rsp_m = ring_m;
    if (ring_rsp_error === 1'b1)
      total_ring_errors++;
    if ((ring_rsp_error === 1'b1 || ring_write) && ring_rsp_rdata !== 32'd0)
      fail($sformatf("ring response data %0h for a write or an error", ring_rsp_rdata));
    core_hit = ring_core_hit >= 0.0;
    uncertain = core_hit || core_pin_rise > ring_accept_time - 4.0 * ring_period_ns;
    if (core_hit && $realtime > ring_core_hit + 3.0 * core_period_ns + 4.0 * ring_period_ns &&
        ring_rsp_error !== 1'b1)
      fail("request hit by a core reset answered without error");
    bad = ring_addr > 6'd6 || (ring_write && (ring_addr == 6'd0 || ring_addr == 6'd2 || ring_addr == 6'd6));
    if (!uncertain && ring_rsp_error !== bad)
      fail($sformatf("ring %s of register %0d answered with error %b", ring_write ? "write" : "read", ring_addr,
                     ring_rsp_error));

    // Apply a write. A core reset after it clears the register again.
    if (ring_write && ring_addr == 6'd1)
      hold_state = ring_rsp_error === 1'b1 || bad || core_hit ? hold_before : int'(ring_wdata[0]);
    if (ring_write && ring_addr == 6'd1)
      hold_time = $realtime;
    if (ring_rsp_error === 1'b1 || bad || core_hit)
      return;
    low_n = ring_accept_n - SAMPLE_SLACK;
    high_n = core_n;
    if (ring_write) begin
      if (ring_addr >= 6'd3) begin
        counter_base[ring_addr - 3] = ring_wdata;
        counter_from[ring_addr - 3] = low_n;
        counter_to[ring_addr - 3] = high_n;
        counter_known[ring_addr - 3] = 1;
      end
      return;
    end
    if (uncertain)
      return;
    for (longint n = low_n; n <= high_n; n++)
      if (h_reset[hist_index(n)])
        return;
    case (ring_addr)
      6'd0: if (ring_rsp_rdata !== ID_VALUE)
              fail($sformatf("ID reads %0h", ring_rsp_rdata));
      6'd1: begin
        if (ring_rsp_rdata[31:1] !== 31'd0)
          fail($sformatf("CONTROL reads %0h, upper bits not zero", ring_rsp_rdata));
        if (hold_state == 2) begin
          hold_state = int'(ring_rsp_rdata[0]);
          hold_time = $realtime;
        end else if (ring_rsp_rdata[0] !== 1'(hold_state))
          fail($sformatf("CONTROL reads HOLD %b, expected %0d", ring_rsp_rdata[0], hold_state));
      end
      6'd2: check_status(ring_rsp_rdata, low_n, high_n);
      6'd3, 6'd4, 6'd5: check_counter(int'(ring_addr) - 3, ring_rsp_rdata, low_n, high_n);
      6'd6: begin
        bit found;
        found = 0;
        for (longint n = low_n; n <= high_n; n++)
          if (h_fault_register[hist_index(n)] === ring_rsp_rdata)
            found = 1;
        if (!found)
          fail($sformatf("FAULT reads %0h, expected %0h", ring_rsp_rdata, h_fault_register[hist_index(high_n)]));
      end
      default: ;
    endcase
  endfunction

  function automatic void check_status(logic [31:0] value, longint low_n, longint high_n);
    int in_use_low;
    int in_use_high;
    longint store_low;
    longint store_high;
    bit fault_seen [2];
    in_use_low = 1000;
    in_use_high = -1;
    store_low = 1000;
    store_high = -1;
    fault_seen[0] = 0;
    fault_seen[1] = 0;
    for (longint n = low_n; n <= high_n; n++) begin
      longint i;
      i = hist_index(n);
      if (h_used[i] < in_use_low)
        in_use_low = h_used[i];
      if (h_used[i] > in_use_high)
        in_use_high = h_used[i];
      if (h_store_low[i] < store_low)
        store_low = h_store_low[i];
      if (h_store_high[i] > store_high)
        store_high = h_store_high[i];
      fault_seen[h_fault[i]] = 1;
    end
    // The unit counts an entry out when its head moves past it, a cycle before
    // the retirement shows at the ports, and at most two entries retire a cycle
    in_use_low = in_use_low > 2 ? in_use_low - 2 : 0;
    if (int'(value[7:0]) < in_use_low || int'(value[7:0]) > in_use_high)
      fail($sformatf("STATUS entries in use %0d, expected %0d to %0d", value[7:0], in_use_low, in_use_high));
    if (longint'(value[13:8]) < store_low || longint'(value[13:8]) > store_high)
      fail($sformatf("STATUS store count %0d, expected %0d to %0d", value[13:8], store_low, store_high));
    if (!fault_seen[value[16]])
      fail($sformatf("STATUS fault reported %b", value[16]));
  endfunction

  function automatic void check_counter(int which, logic [31:0] value, longint low_n, longint high_n);
    longint low;
    longint high;
    longint delta;
    string name;
    if (!counter_known[which])
      return;
    name = which == 0 ? "RETIRED" : which == 1 ? "GROUPS" : "RELEASED";
    low = counter_low(which, low_n) - counter_high(which, counter_to[which]);
    high = counter_high(which, high_n) - counter_low(which, counter_from[which]);
    if (low < 0)
      low = 0;
    delta = longint'(32'(value - counter_base[which]));
    if (delta < low || delta > high)
      fail($sformatf("%s reads %0d, expected %0d plus %0d to %0d", name, value, counter_base[which], low, high));
  endfunction

  function automatic longint counter_low(int which, longint n);
    longint i;
    i = hist_index(n);
    return which == 0 ? h_retired[i] : which == 1 ? h_groups_low[i] : h_released[i];
  endfunction

  function automatic longint counter_high(int which, longint n);
    longint i;
    i = hist_index(n);
    return which == 0 ? h_retired[i] : which == 1 ? h_groups_high[i] : h_released[i];
  endfunction

  // End of run
  function automatic void finish_check();
    if (inflight_count != 0)
      fail($sformatf("%0d entries still in flight at the end of the run", inflight_count));
    for (int s = 0; s < ENTRIES; s++)
      if (used[s] && tags_left[s] > 0)
        fail($sformatf("entry %0d still owes %0d old tags at the end of the run", s, tags_left[s]));
    if (bounds.size() != 0)
      fail("release bound still pending at the end of the run");
    if (ring_busy)
      fail("ring request still in flight at the end of the run");
    $display("model: %0d dispatched, %0d retired (%0d cycles with two), %0d groups, %0d reports, %0d tags released",
             total_dispatched, total_retired, total_double_retire, total_groups, total_reports, total_released);
    $display("model: %0d faults, %0d flushes, %0d acknowledges, %0d conflicting cycles, %0d bound checks",
             total_faults, total_flushes, total_acks, total_conflicts, bound_count);
    $display("model: %0d ring requests, %0d error responses, %0d dropped by ring reset",
             total_ring, total_ring_errors, total_ring_dropped);
    $display("model: lanes met by a flush holding 0, 1 and 2 reports: %0d, %0d, %0d (%0d not known exactly)",
             flush_cases[0], flush_cases[1], flush_cases[2], flush_cases_open);
  endfunction

endmodule
