// ORU reference model

package oru_model;

  import oru_tb_pkg::*;

  typedef struct {
    int handle;
    int length;
    int class_id;
    int seq;
  } frame_t;

  typedef struct {
    bit open;
    bit unlimited;
    int bytes;
  } window_t;

  typedef enum int {
    HANDLE_POOL,
    HANDLE_OFFERED,
    HANDLE_IN_DUT,
    HANDLE_RELEASED
  } handle_state_e;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // One stream's state, as the specification defines it. A stream whose loss timeout
  // falls in an uncertain cycle is carried as two copies until the DUT shows which holds.
  class stream_state;
    int id;
    bit enabled;
    int port;
    int expected;
    bit [31:0] held;
    frame_t slot[32];
    bit resync;
    bit fresh;
    bit stray;
    bit timer_on;
    longint timer_start;
    longint timeout_early;
    longint timeout_late;
    longint head_since;
    int loose_free[$];
    int accepted;
    int duplicate;
    int out_of_window;
    int refused;
    int skipped;
    int resyncs;
    int released;

    function new(int id);
      this.id = id;
      enabled = 0;
      port = id % NUM_PORTS;
      expected = 0;
      held = '0;
      resync = 1;
      fresh = 1;
      stray = 0;
      timer_on = 0;
      timer_start = 0;
      timeout_early = NEVER;
      timeout_late = NEVER;
      head_since = 0;
      accepted = 0;
      duplicate = 0;
      out_of_window = 0;
      refused = 0;
      skipped = 0;
      resyncs = 0;
      released = 0;
    endfunction

    function stream_state copy();
      stream_state twin = new(id);
      twin.enabled = enabled;
      twin.port = port;
      twin.expected = expected;
      twin.held = held;
      twin.slot = slot;
      twin.resync = resync;
      twin.fresh = fresh;
      twin.stray = stray;
      twin.timer_on = timer_on;
      twin.timer_start = timer_start;
      twin.timeout_early = timeout_early;
      twin.timeout_late = timeout_late;
      twin.head_since = head_since;
      twin.loose_free = loose_free;
      twin.accepted = accepted;
      twin.duplicate = duplicate;
      twin.out_of_window = out_of_window;
      twin.refused = refused;
      twin.skipped = skipped;
      twin.resyncs = resyncs;
      twin.released = released;
      return twin;
    endfunction

    function bit head_held();
      return held[expected[4:0]];
    endfunction

    function frame_t head();
      return slot[expected[4:0]];
    endfunction

    function int held_count();
      return $countones(held);
    endfunction

    // distance from the expected number to the oldest held frame
    function int oldest_offset();
      for (int k = 1; k < 32; k++)
        if (held[(expected + k) % 32])
          return k;
      return 0;
    endfunction

    function bit timer_condition();
      return enabled && !resync && !head_held() && (held != '0 || stray);
    endfunction

    function void apply_timeout(longint now);
      int k;
      k = oldest_offset();
      if (k > 0) begin
        skipped += k;
        expected = (expected + k) % 65536;
        head_since = now;
      end
      else begin
        resync = 1;
        resyncs++;
      end
      stray = 0;
      timer_on = 0;
      timeout_early = NEVER;
      timeout_late = NEVER;
    endfunction
  endclass

  // One gate control list, and the entry that holds a given time
  class gate_list;
    int count;
    bit [7:0] gates[64];
    longint length[64];
    longint cycle_time;
    bit [7:0] open_always;
    bit cache_valid;
    longint cached_time;
    longint cached_base;
    int cached_entry;
    longint cached_start;

    function new();
      count = 0;
      cycle_time = 0;
      open_always = '1;
      cache_valid = 0;
    endfunction

    static function longint entry_length(logic [31:0] word);
      longint interval = longint'(word[23:0]);
      return interval < MIN_INTERVAL_NS ? MIN_INTERVAL_NS : interval;
    endfunction

    function void load(logic [31:0] words[64], int last);
      count = last + 1;
      cycle_time = 0;
      open_always = '1;
      for (int i = 0; i < count; i++) begin
        gates[i] = words[i][31:24];
        length[i] = entry_length(words[i]);
        cycle_time += length[i];
        open_always &= gates[i];
      end
      cache_valid = 0;
    endfunction

    // The offset into the cycle is a floor modulo, so a time before the base falls
    // into an earlier cycle of the same schedule.
    function void locate(longint time_ns, longint base);
      longint offset;
      if (cache_valid && time_ns == cached_time && base == cached_base)
        return;
      offset = (time_ns - base) % cycle_time;
      if (offset < 0)
        offset += cycle_time;
      cached_start = time_ns - offset;
      cached_entry = 0;
      while (offset >= length[cached_entry]) begin
        offset -= length[cached_entry];
        cached_start += length[cached_entry];
        cached_entry++;
      end
      cached_time = time_ns;
      cached_base = base;
      cache_valid = 1;
    endfunction
  endclass

  typedef enum int {
    READ_OLD,
    READ_PENDING,
    READ_CHANGED
  } reading_e;

  // One port's gate calendar: the operational list on its aligned schedule, a pending
  // change, and the cycles in which a time step or a change may close the port. A change
  // time that the block works out itself is carried as every candidate it may pick.
  class port_calendar;
    bit oper_valid;
    gate_list oper;
    longint oper_base;
    longint learned_cycle;

    bit pending;
    gate_list admin;
    longint admin_base;
    longint from_cycle;
    longint sure_cycle;
    longint fix_early_cycle;
    longint fix_late_cycle;
    longint check_early_ns;
    longint check_late_ns;
    int read_delay_cycles;
    bit scan_certain;
    longint changes[$];
    bit passed[$];

    longint block_until;
    longint close_from;
    longint close_until;

    function new();
      oper = new();
      admin = new();
      clear();
    endfunction

    function void clear();
      oper_valid = 0;
      oper_base = 0;
      learned_cycle = 0;
      pending = 0;
      admin_base = 0;
      scan_certain = 0;
      changes.delete();
      passed.delete();
      block_until = 0;
      close_from = 0;
      close_until = 0;
    endfunction

    function bit affected();
      return oper_valid || pending;
    endfunction

    function void block(longint until_cycle);
      if (until_cycle > block_until)
        block_until = until_cycle;
    endfunction

    function void close(longint first_cycle, longint end_cycle);
      if (end_cycle <= first_cycle)
        return;
      if (close_until <= cycle) begin
        close_from = first_cycle;
        close_until = end_cycle;
      end
      else if (first_cycle <= close_until) begin
        if (first_cycle < close_from)
          close_from = first_cycle;
        if (end_cycle > close_until)
          close_until = end_cycle;
      end
    endfunction

    // the port may be closed or short at this cycle
    function bit blocked_at(longint at_cycle);
      return at_cycle < block_until;
    endfunction

    // every class of the port must be closed at this release edge
    function bit must_be_closed();
      return cycle >= close_from && cycle < close_until;
    endfunction

    function bit base_passed_sure(longint early_ns);
      return admin_base + NS_PER_CYCLE * 2 <= early_ns;
    endfunction

    function bit base_ahead_sure(longint late_ns);
      return admin_base > late_ns + NS_PER_CYCLE * 2;
    endfunction

    function void add_change(longint change);
      foreach (changes[i])
        if (changes[i] == change)
          return;
      changes.push_back(change);
      passed.push_back(0);
    endfunction

    // For a base that has passed, the change time is the base plus whole cycle times, the
    // first at least 4096 ns after the walkers' time at which the search starts its job.
    // Keep every such time for the starts that the check window and the queue allow.
    function void add_changes(longint early_ns, longint late_ns, int delay_cycles);
      longint cycle_time = admin.cycle_time;
      longint last_start = late_ns + longint'(delay_cycles) * NS_PER_CYCLE;
      longint change;
      if (!base_passed_sure(early_ns))
        add_change(admin_base);
      if (base_ahead_sure(late_ns))
        return;
      change = admin_base;
      if (early_ns + CHANGE_LEAD_NS > admin_base)
        change = admin_base + (early_ns + CHANGE_LEAD_NS - admin_base + cycle_time - 1) / cycle_time * cycle_time;
      forever begin
        add_change(change);
        if (change >= last_start + CHANGE_LEAD_NS || changes.size() > 200)
          break;
        change += cycle_time;
      end
    endfunction

    // A base ahead is fixed at the check. A job for a base in the past ends at least 72
    // cycles after the check, and at most 362 after its start.
    function void fix_window(longint from_at, longint sure_at, int delay_cycles);
      if (base_ahead_sure(check_late_ns)) begin
        fix_early_cycle = from_at;
        fix_late_cycle = sure_at;
      end
      else begin
        fix_early_cycle = base_passed_sure(check_early_ns) ? from_at + CHANGE_JOB_LEAST_CYCLES : from_at;
        fix_late_cycle = sure_at + delay_cycles + CHANGE_JOB_CYCLES;
      end
    endfunction

    function void request(logic [31:0] words[64], int last, longint base, longint from_at, longint sure_at,
                          longint early_ns, longint late_ns, int jobs);
      admin.load(words, last);
      pending = 1;
      admin_base = base;
      from_cycle = from_at;
      sure_cycle = sure_at;
      check_early_ns = early_ns;
      check_late_ns = late_ns;
      read_delay_cycles = CHANGE_JOB_CYCLES * (jobs - 1);
      changes.delete();
      passed.delete();
      add_changes(early_ns, late_ns, read_delay_cycles);
      fix_window(from_at, sure_at, read_delay_cycles);
      scan_certain = changes[0] - late_ns >= longint'(admin.count + 8) * SCAN_CYCLES_PER_ENTRY * NS_PER_CYCLE;
      block(sure_at + CHANGE_SETTLE_CYCLES);

      // From the check until the change time is placed, the port is closed.
      if (base_passed_sure(early_ns)) begin
        close(sure_at + CALENDAR_TO_RELEASE, from_at + CHANGE_JOB_LEAST_CYCLES + 2 * CALENDAR_TO_RELEASE);
        block(sure_at + CHANGE_JOB_CYCLES * jobs + CALENDAR_TO_RELEASE + SETTLE_AFTER_PLACING);
      end
    endfunction

    // Another port's base in the past queues for the search.
    function void share_search(int jobs);
      if (!pending || cycle >= fix_late_cycle || base_ahead_sure(check_late_ns))
        return;
      read_delay_cycles = CHANGE_JOB_CYCLES * (jobs - 1);
      add_changes(check_early_ns, check_late_ns, read_delay_cycles);
      fix_late_cycle = sure_cycle + read_delay_cycles + CHANGE_JOB_CYCLES;
      block(sure_cycle + CHANGE_JOB_CYCLES * jobs + CALENDAR_TO_RELEASE + SETTLE_AFTER_PLACING);
    endfunction

    // Once every reading has reached its change time, the admin list is operational. All
    // candidates lie whole cycle times apart, so they give the same aligned schedule.
    function bit advance(longint time_ns);
      longint change;
      if (!pending)
        return 0;
      foreach (changes[i])
        if (time_ns >= changes[i])
          passed[i] = 1;
      if (cycle < sure_cycle)
        return 0;
      foreach (passed[i])
        if (!passed[i])
          return 0;
      change = changes[0];
      begin
        gate_list old = oper;
        oper = admin;
        admin = old;
      end
      oper_valid = 1;
      oper_base = change;
      learned_cycle = scan_certain ? cycle : cycle + (oper.cycle_time + LEARN_SLACK_NS) / NS_PER_CYCLE + 1;
      pending = 0;
      changes.delete();
      passed.delete();
      return 1;
    endfunction

    // A time step reaches the decisions at edge first_edge. Small steps close the port while
    // the walkers' time catches up, large ones until the search has placed the walker, which
    // may take search_cycles for all ports. Steps between the two sizes may go either way.
    function void time_step(longint first_edge, longint delta_ns, longint after_ns, int search_cycles);
      longint forward = delta_ns - NS_PER_CYCLE;
      longint back = -delta_ns;
      longint size = delta_ns > 0 ? forward : back;
      longint step_cycle = first_edge - COMPENSATION_CYCLES;
      bit small_step = delta_ns > 0 ? forward < SMALL_FORWARD_NS : back < SMALL_BACK_NS;
      bit large_step = size >= LARGE_STEP_NS;
      longint least;
      longint most;
      longint placed;
      if (!affected())
        return;

      placed = first_edge + search_cycles + SETTLE_AFTER_PLACING;
      least = delta_ns > 0 ? forward / 4 : back / NS_PER_CYCLE;
      most = delta_ns > 0 ? (forward + 3) / 4 + 2 : (back + NS_PER_CYCLE - 1) / NS_PER_CYCLE + 2;
      if (small_step) begin
        close(first_edge, first_edge + least - 1);
        block(first_edge + most + 1);
        if (oper_valid && learned_cycle > cycle)
          learned_cycle += most;
      end
      else begin
        close(first_edge, first_edge + (large_step ? DIVISION_CYCLES : least - 1));
        block(placed);
        if (oper_valid && learned_cycle > cycle)
          learned_cycle += search_cycles + most;
      end

      // A step before the change time is fixed counts as though the request came after it.
      // The port's job starts after the placements ahead of it.
      if (!pending || step_cycle > fix_late_cycle)
        return;
      begin
        longint late_ns = after_ns + NS_PER_CYCLE * (sure_cycle > step_cycle ? sure_cycle - step_cycle : 0);
        if (!large_step)
          late_ns += SMALL_BACK_NS;
        if (large_step && step_cycle < fix_early_cycle) begin
          changes.delete();
          passed.delete();
        end
        check_early_ns = large_step ? after_ns : after_ns - SMALL_BACK_NS;
        check_late_ns = late_ns;
        read_delay_cycles = search_cycles;
        add_changes(check_early_ns, check_late_ns, read_delay_cycles);
        fix_window(step_cycle, step_cycle > sure_cycle ? step_cycle : sure_cycle, read_delay_cycles);
        if (!base_ahead_sure(check_late_ns))
          block(placed + CHANGE_JOB_CYCLES);
      end
    endfunction

    // The readings that the uncertain events allow: the request not yet taken, and each
    // change time, reached or not.
    function void readings(ref reading_e modes[$], ref longint times[$]);
      longint reached;
      bit any_reached = 0;
      modes.delete();
      times.delete();
      if (!pending || cycle < sure_cycle) begin
        modes.push_back(READ_OLD);
        times.push_back(0);
      end
      if (!pending)
        return;
      foreach (changes[i])
        if (passed[i]) begin
          any_reached = 1;
          reached = changes[i];
        end
        else begin
          modes.push_back(READ_PENDING);
          times.push_back(changes[i]);
        end
      if (any_reached) begin
        modes.push_back(READ_CHANGED);
        times.push_back(reached);
      end
    endfunction

    function bit uncertain();
      reading_e modes[$];
      longint times[$];
      readings(modes, times);
      return modes.size() > 1;
    endfunction

    static function int bytes_of(longint ns);
      return ns / NS_PER_CYCLE > WINDOW_MAX ? WINDOW_MAX : int'(ns / NS_PER_CYCLE);
    endfunction

    // The window of class c at the release edge under one reading. While a change is
    // pending, the current entry ends at the change time at the latest. An entry that ends
    // before it is followed by the old list's next entry, cut at the change time, and one
    // that ends at it by the admin list's entry 0.
    function window_t window(int class_id, longint time_ns, reading_e mode, longint change, bit learned);
      window_t result;
      gate_list list;
      longint base;
      longint current_end;
      bit next_open;
      longint next_length;
      bit always_known;
      int entry;
      int next_entry;

      result.open = 1;
      result.unlimited = 0;
      result.bytes = 0;

      // no operational list and no change
      if (!oper_valid && mode == READ_OLD) begin
        result.unlimited = 1;
        return result;
      end

      // no operational list, one open entry up to the change
      if (!oper_valid && mode == READ_PENDING) begin
        next_open = admin.gates[0][class_id];
        next_length = admin.length[0];
        result.bytes = bytes_of(change - time_ns + (next_open ? next_length : 0));
        return result;
      end

      // closed in the current entry
      list = mode == READ_CHANGED ? admin : oper;
      base = mode == READ_CHANGED ? change : oper_base;
      list.locate(time_ns, base);
      entry = list.cached_entry;
      if (!list.gates[entry][class_id]) begin
        result.open = 0;
        return result;
      end
      current_end = list.cached_start + list.length[entry];
      next_entry = (entry + 1) % list.count;
      if (mode == READ_CHANGED)
        always_known = list.open_always[class_id] && (learned || scan_certain);
      else
        always_known = list.open_always[class_id] && (learned || cycle >= learned_cycle);

      // no change pending
      if (mode != READ_PENDING) begin
        if (always_known) begin
          result.unlimited = 1;
          return result;
        end
        next_open = list.gates[next_entry][class_id];
        next_length = list.length[next_entry];
      end

      // current entry ends before the change
      else if (current_end < change) begin
        if (always_known) begin
          result.bytes = bytes_of(change - time_ns);
          return result;
        end
        next_open = list.gates[next_entry][class_id];
        next_length = list.length[next_entry];
        if (current_end + next_length > change)
          next_length = change - current_end;
      end

      // current entry cut at the change
      else begin
        current_end = change;
        next_open = admin.gates[0][class_id];
        next_length = admin.length[0];
      end

      result.bytes = bytes_of(current_end - time_ns + (next_open ? next_length : 0));
      return result;
    endfunction

    // Is a frame of this size allowed under some reading (lenient) or every reading? No
    // reading is sure while the port may still be closed.
    function bit allows(int class_id, longint time_ns, int backlog, int bytes_needed, bit lenient);
      reading_e modes[$];
      longint times[$];
      bit any;
      bit all;
      window_t w;
      if (!lenient && blocked_at(cycle))
        return 0;
      readings(modes, times);
      any = 0;
      all = 1;
      foreach (modes[r])
        for (int l = 0; l < 2; l++) begin
          w = window(class_id, time_ns, modes[r], times[r], l[0]);
          if (w.open && (w.unlimited || w.bytes - backlog >= bytes_needed))
            any = 1;
          else
            all = 0;
        end
      return lenient ? any : all;
    endfunction

    // the window under the first reading, for messages
    function window_t first_window(int class_id, longint time_ns);
      reading_e modes[$];
      longint times[$];
      readings(modes, times);
      return window(class_id, time_ns, modes[0], times[0], 1);
    endfunction

    function int entry_at(longint time_ns);
      if (!oper_valid)
        return 0;
      oper.locate(time_ns, oper_base);
      return oper.cached_entry;
    endfunction

    function bit gate_open(int class_id, longint time_ns);
      if (!oper_valid)
        return 1;
      oper.locate(time_ns, oper_base);
      return oper.gates[oper.cached_entry][class_id];
    endfunction
  endclass

  class oru_model;
    int num_streams;
    stream_state streams[64];
    stream_state alternate[64];
    port_calendar calendars[8];

    // calendar SRAM contents as the host sees them
    logic [31:0] cal_word[2][512];
    bit cal_known[2][512];
    bit oper_select[8];

    // ports
    int credits[8];
    int backlog[8];
    bit credit_overflow;
    longint last_release[8];
    int credit_run[8];
    int starve[8];
    int elig_run[64];
    bit settled[64];

    // handles
    handle_state_e handle_state[NUM_HANDLES];
    longint accept_edge[NUM_HANDLES];
    longint release_edge[NUM_HANDLES];
    int pool[$];
    int free_order[$];
    bit flush_pending[int];
    int released_count;
    int freed_count;
    int global_refused;

    // loss timer settings
    int loss_tick;
    int loss_limit;

    // descriptor accepted at the previous edge, waiting for its classification
    bit carried_valid;
    descriptor_t carried;

    // figures
    int peak_releases;

    bit checking;

    // time_ns of the last seven edges, and the times the gate decisions are made for
    longint time_history[$];
    longint decision_ns;
    longint next_decision_ns;
    longint previous_decision_ns;
    bit step_in_pipeline;
    int first_edge_misses;
    longint successor_due[64];
    int successor_handle[64];
    int successor_misses;
    int early_refusals;
    int early_releases;

    function new();
      for (int s = 0; s < 64; s++)
        streams[s] = new(s);
      for (int p = 0; p < 8; p++)
        calendars[p] = new();
      for (int h = 0; h < NUM_HANDLES; h++) begin
        handle_state[h] = HANDLE_POOL;
        accept_edge[h] = 0;
        release_edge[h] = 0;
        pool.push_back(h);
      end
      pool.shuffle();
      num_streams = 64;
      peak_releases = 0;
      first_edge_misses = 0;
      early_refusals = 0;
      early_releases = 0;
      successor_misses = 0;
      reset_core();
    endfunction

    // Forget everything the core domain held, as a core reset does.
    function void reset_core();
      for (int s = 0; s < 64; s++) begin
        streams[s] = new(s);
        alternate[s] = null;
        elig_run[s] = 0;
        settled[s] = 0;
        successor_due[s] = 0;
      end
      for (int p = 0; p < 8; p++) begin
        calendars[p].clear();
        credits[p] = 0;
        backlog[p] = 0;
        last_release[p] = 0;
        credit_run[p] = 0;
        starve[p] = 0;
        oper_select[p] = 0;
      end
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 512; a++)
          cal_known[b][a] = 0;
      time_history.delete();
      step_in_pipeline = 0;
      for (int h = 0; h < NUM_HANDLES; h++)
        if (handle_state[h] == HANDLE_IN_DUT) begin
          handle_state[h] = HANDLE_POOL;
          pool.push_back(h);
        end
      free_order.delete();
      flush_pending.delete();
      credit_overflow = 0;
      released_count = 0;
      freed_count = 0;
      global_refused = 0;
      loss_tick = LOSS_TICK_RESET;
      loss_limit = LOSS_LIMIT_RESET;
      carried_valid = 0;
    endfunction

    // counters as the registers should read them
    function int counter(counter_e which);
      int total = 0;
      case (which)
        CNT_REFUSED: total = global_refused;
        CNT_RELEASED: return released_count;
        CNT_FREED: return freed_count;
        default: total = 0;
      endcase
      for (int s = 0; s < 64; s++)
        case (which)
          CNT_ACCEPTED: total += streams[s].accepted;
          CNT_DUPLICATE: total += streams[s].duplicate;
          CNT_OUT_OF_WINDOW: total += streams[s].out_of_window;
          CNT_REFUSED: total += streams[s].refused;
          CNT_SKIPPED: total += streams[s].skipped;
          CNT_RESYNC: total += streams[s].resyncs;
          default: ;
        endcase
      return total;
    endfunction

    function void clear_counter(counter_e which);
      case (which)
        CNT_REFUSED: global_refused = 0;
        CNT_RELEASED: released_count = 0;
        CNT_FREED: freed_count = 0;
        default: ;
      endcase
      for (int s = 0; s < 64; s++) begin
        case (which)
          CNT_ACCEPTED: streams[s].accepted = 0;
          CNT_DUPLICATE: streams[s].duplicate = 0;
          CNT_OUT_OF_WINDOW: streams[s].out_of_window = 0;
          CNT_REFUSED: streams[s].refused = 0;
          CNT_SKIPPED: streams[s].skipped = 0;
          CNT_RESYNC: streams[s].resyncs = 0;
          default: ;
        endcase
        if (alternate[s] != null)
          case (which)
            CNT_ACCEPTED: alternate[s].accepted = 0;
            CNT_DUPLICATE: alternate[s].duplicate = 0;
            CNT_OUT_OF_WINDOW: alternate[s].out_of_window = 0;
            CNT_REFUSED: alternate[s].refused = 0;
            CNT_SKIPPED: alternate[s].skipped = 0;
            CNT_RESYNC: alternate[s].resyncs = 0;
            default: ;
          endcase
      end
    endfunction

    // configuration seen by the host
    function void set_stream(int s, bit enable);
      streams[s].enabled = enable;
      if (alternate[s] != null)
        alternate[s].enabled = enable;
    endfunction

    // A running timer keeps the ticks it has counted, which the old settings bound.
    function void set_loss(int tick, int limit);
      int old_tick = loss_tick;
      loss_tick = tick;
      loss_limit = limit;
      for (int s = 0; s < 64; s++) begin
        restart_bounds(streams[s], old_tick);
        if (alternate[s] != null)
          restart_bounds(alternate[s], old_tick);
      end
    endfunction

    function void restart_bounds(stream_state state, int old_tick);
      longint counted_most;
      longint counted_least;
      longint left_least;
      longint left_most;
      int limit;
      if (!state.timer_on)
        return;
      limit = loss_limit == 0 ? 1 : loss_limit;
      counted_most = old_tick == 0 ? limit : (cycle - state.timer_start) / old_tick + 1;
      counted_least = old_tick == 0 ? 0 : (cycle - state.timer_start) / old_tick - 1;
      if (counted_least < 0)
        counted_least = 0;
      left_least = limit - counted_most;
      left_most = limit - counted_least;
      if (left_most < 1)
        left_most = 1;
      state.timeout_early = left_least <= 1 ? cycle - TIMER_SLACK : cycle + (left_least - 1) * loss_tick + 1 - TIMER_SLACK;
      state.timeout_late = loss_tick == 0 ? NEVER : cycle + left_most * loss_tick + TIMER_SLACK;
      state.timer_start = cycle;
    endfunction

    function void admin_write(int port, int entry, logic [31:0] word);
      int bank = oper_select[port] ? 0 : 1;
      cal_word[bank][port * 64 + entry] = word;
      cal_known[bank][port * 64 + entry] = 1;
    endfunction

    // The request reaches the core between from_cycle and the end of the write, and the
    // walker checks the base 4 cycles later, with the walkers' time 48 ns ahead of time_ns.
    // Bases in the past on several ports share one search.
    function void request_change(int port, int last, longint base, longint from_cycle, longint from_ns, longint sure_ns);
      logic [31:0] words[64];
      int bank = oper_select[port] ? 0 : 1;
      int jobs = 1;
      longint early_ns = from_ns + COMPENSATION_CYCLES * NS_PER_CYCLE;
      longint late_ns = sure_ns + COMPENSATION_CYCLES * NS_PER_CYCLE;
      for (int e = 0; e < 64; e++) begin
        if (e <= last && !cal_known[bank][port * 64 + e])
          report_error($sformatf("bench: port %0d admin entry %0d used but never written", port, e));
        words[e] = cal_word[bank][port * 64 + e];
      end
      for (int p = 0; p < 8; p++)
        if (p != port && calendars[p].pending && cycle < calendars[p].fix_late_cycle
            && !calendars[p].base_ahead_sure(calendars[p].check_late_ns))
          jobs++;
      calendars[port].request(words, last, base, from_cycle, cycle + (sure_ns - now_edge_ns()) / NS_PER_CYCLE,
                              early_ns, late_ns, jobs);
      if (!calendars[port].base_ahead_sure(late_ns))
        for (int p = 0; p < 8; p++)
          if (p != port)
            calendars[p].share_search(jobs);
    endfunction

    // time_ns at the last edge seen
    function longint now_edge_ns();
      return time_history.size() > 0 ? time_history[time_history.size() - 1] : 0;
    endfunction

    // change times that a port's pending change may take
    function string change_times(int port);
      string text = "";
      foreach (calendars[port].changes[i])
        text = {text, i > 0 ? ", " : "", $sformatf("%0d", calendars[port].changes[i])};
      return text;
    endfunction

    function void forget_calendars();
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 512; a++)
          cal_known[b][a] = 0;
    endfunction

    // Each held frame of a disabled stream goes back, in any order. The stream resynchronizes
    // with its E kept, so that its history still refuses late copies.
    function void flush(int s);
      stream_state state = streams[s];
      if (state.enabled || alternate[s] != null)
        return;
      for (int i = 0; i < 32; i++)
        if (state.held[i])
          flush_pending[state.slot[i].handle] = 1;
      state.held = '0;
      state.resync = 1;
      state.stray = 0;
      state.timer_on = 0;
      state.timeout_early = NEVER;
      state.timeout_late = NEVER;
    endfunction

    function int flush_left();
      return flush_pending.num();
    endfunction

    // handles, drawn from the buffer manager's pool
    function int take_handle();
      int handle;
      if (pool.size() == 0) begin
        report_error("bench: no free handle left");
        return 0;
      end
      handle = pool.pop_front();
      handle_state[handle] = HANDLE_OFFERED;
      return handle;
    endfunction

    function void withdraw(int handle);
      if (handle_state[handle] == HANDLE_OFFERED) begin
        handle_state[handle] = HANDLE_POOL;
        pool.push_back(handle);
      end
    endfunction

    function void transmitted(int handle);
      if (handle_state[handle] == HANDLE_RELEASED) begin
        handle_state[handle] = HANDLE_POOL;
        pool.push_back(handle);
      end
    endfunction

    // classification of one descriptor against one copy of its stream
    function void classify_in(stream_state state, descriptor_t d, bit loose);
      int distance;
      bit refused_now;
      frame_t frame;

      frame.handle = d.handle;
      frame.length = d.length;
      frame.class_id = d.class_id;
      frame.seq = d.seq;
      refused_now = 0;
      distance = (d.seq - state.expected + 65536) % 65536;

      if (!state.enabled) begin
        state.refused++;
        refused_now = 1;
      end
      else if (state.resync && !state.fresh && distance >= 65536 - HISTORY) begin
        state.duplicate++;
        refused_now = 1;
      end
      else if (state.resync) begin
        state.expected = d.seq;
        state.held = '0;
        state.held[d.seq % 32] = 1;
        state.slot[d.seq % 32] = frame;
        state.resync = 0;
        state.fresh = 0;
        state.stray = 0;
        state.head_since = cycle;
        state.accepted++;
      end
      else if (distance < RING_SLOTS && !state.held[d.seq % 32]) begin
        state.held[d.seq % 32] = 1;
        state.slot[d.seq % 32] = frame;
        state.stray = 0;
        if (distance == 0)
          state.head_since = cycle;
        state.accepted++;
      end
      else if (distance < RING_SLOTS) begin
        state.duplicate++;
        refused_now = 1;
      end
      else if (distance >= 65536 - HISTORY) begin
        state.duplicate++;
        refused_now = 1;
      end
      else begin
        state.out_of_window++;
        state.stray = 1;
        refused_now = 1;
      end

      if (refused_now) begin
        if (loose)
          state.loose_free.push_back(d.handle);
        else
          free_order.push_back(d.handle);
      end
    endfunction

    function bit timeout_possible(stream_state state);
      return state.timer_on && cycle >= state.timeout_early;
    endfunction

    // close to a timeout whose cycle is uncertain
    function bit timeout_near(int s, int margin);
      stream_state state = streams[s];
      return alternate[s] != null || state.timer_on && cycle + margin >= state.timeout_early;
    endfunction

    // A resync takes effect within 4 cycles of the timeout. A skip searches up to 33 cycles,
    // after the skips of other streams of its slice that may have timed out first.
    function bit timeout_certain(stream_state state);
      int ahead;
      if (!state.timer_on || state.timeout_late == NEVER)
        return 0;
      if (state.held == '0)
        return cycle >= state.timeout_late + RESYNC_CYCLES;
      ahead = 1;
      for (int s = state.id % NUM_BANKS; s < 64; s += NUM_BANKS)
        if (s != state.id && streams[s].timer_on && streams[s].held != '0
            && streams[s].timeout_early <= state.timeout_late)
          ahead++;
      return cycle >= state.timeout_late + longint'(SKIP_CYCLES) * ahead;
    endfunction

    function void classify(descriptor_t d);
      stream_state state;
      stream_state twin;
      if (d.stream >= num_streams) begin
        global_refused++;
        free_order.push_back(d.handle);
        return;
      end
      state = streams[d.stream];

      // A descriptor inside the timeout's uncertain cycles is classified both ways.
      if (timeout_possible(state) && !timeout_certain(state) && state.enabled) begin
        if (alternate[d.stream] != null) begin
          report_error($sformatf("bench: stream %0d has two descriptors in one uncertain timeout", d.stream));
          return;
        end
        twin = state.copy();
        twin.apply_timeout(cycle);
        alternate[d.stream] = twin;
        classify_in(state, d, 1);
        classify_in(twin, d, 1);
        note($sformatf("model: stream %0d seq %0d arrived inside its timeout bounds, both outcomes kept", d.stream, d.seq));
        return;
      end

      if (alternate[d.stream] != null) begin
        classify_in(state, d, 1);
        classify_in(alternate[d.stream], d, 1);
        return;
      end
      classify_in(state, d, 0);
    endfunction

    // Keep only the copy of a stream that the DUT has shown to be right.
    function void settle_stream(int s, bit keep_alternate);
      stream_state kept;
      kept = keep_alternate ? alternate[s] : streams[s];
      streams[s] = kept;
      alternate[s] = null;
      foreach (kept.loose_free[i])
        flush_pending[kept.loose_free[i]] = 1;
      kept.loose_free.delete();
      note($sformatf("model: stream %0d resolved (%0s)", s, keep_alternate ? "timed out first" : "timeout later"));
    endfunction

    // Does this release fit one copy of the stream, allowing a timeout that may have happened?
    function int release_match(stream_state state, release_t r);
      int k;
      if (state.head_held() && state.head().handle == r.handle)
        return 1;
      if (!state.head_held() && timeout_possible(state)) begin
        k = state.oldest_offset();
        if (k > 0 && state.slot[(state.expected + k) % 32].handle == r.handle)
          return 2;
      end
      return 0;
    endfunction

    function void release_from(stream_state state, release_t r, int how);
      frame_t frame;
      if (how == 2) begin
        note($sformatf("model: stream %0d skips at its loss timeout", state.id));
        state.apply_timeout(cycle);
      end
      frame = state.head();
      if (frame.length != r.length || frame.class_id != r.class_id)
        report_error($sformatf("port %0d released stream %0d seq %0d with length %0d class %0d, expected %0d %0d",
                               r.port, r.stream, frame.seq, r.length, r.class_id, frame.length, frame.class_id));
      state.held[state.expected % 32] = 0;
      state.expected = (state.expected + 1) % 65536;
      state.released++;
      state.head_since = cycle;
    endfunction

    // one observed release, checked against every rule that applies at its edge
    function void check_release(release_t r, longint time_ns);
      stream_state state;
      int how;
      int how_alternate;
      int need;
      int slack_backlog;

      if (r.stream >= num_streams) begin
        report_error($sformatf("port %0d released stream %0d beyond the stream count", r.port, r.stream));
        return;
      end
      state = streams[r.stream];

      // handle ownership
      if (handle_state[r.handle] != HANDLE_IN_DUT)
        report_error($sformatf("port %0d released handle %0d, which the DUT does not hold (state %0s)",
                               r.port, r.handle, handle_state[r.handle].name()));
      else
        handle_state[r.handle] = HANDLE_RELEASED;
      released_count++;
      release_edge[r.handle] = cycle;
      if (cycle - accept_edge[r.handle] < RELEASE_EDGES) begin
        early_releases++;
        if (early_releases == 1)
          report_error($sformatf("port %0d released handle %0d at edge %0d after its acceptance, at the earliest %0d",
                                 r.port, r.handle, cycle - accept_edge[r.handle], RELEASE_EDGES));
      end

      // stream and port
      if (!state.enabled)
        report_error($sformatf("port %0d released disabled stream %0d", r.port, r.stream));
      if (r.stream % NUM_PORTS != r.port)
        report_error($sformatf("port %0d released stream %0d, which belongs to port %0d", r.port, r.stream,
                               r.stream % NUM_PORTS));

      // credit
      if (credits[r.port] < CREDIT_NEED)
        report_error($sformatf("port %0d released stream %0d without a credit", r.port, r.stream));
      credits[r.port]--;

      // gate, window and backlog, with two bytes of slack for the count's own cycle offset
      need = r.length + FRAME_OVERHEAD;
      slack_backlog = backlog[r.port] > 2 ? backlog[r.port] - 2 : 0;
      if (slack_backlog > BACKLOG_LIMIT)
        report_error($sformatf("port %0d granted with %0d bytes released and unsent", r.port, backlog[r.port]));
      if (calendars[r.port].must_be_closed())
        report_error($sformatf("port %0d released class %0d at T=%0d while every class must be closed (%0s)", r.port,
                               r.class_id, time_ns, calendars[r.port].pending ? "change time not yet placed" : "time step"));
      else if (!calendars[r.port].allows(r.class_id, time_ns, slack_backlog, need, 1)) begin
        window_t w;
        w = calendars[r.port].first_window(r.class_id, time_ns);
        report_error($sformatf("port %0d released class %0d (%0d bytes) at T=%0d outside its window (open %0d, unlimited %0d, %0d bytes, backlog %0d)",
                               r.port, r.class_id, need, time_ns, w.open, w.unlimited, w.bytes, backlog[r.port]));
      end

      // order
      how = release_match(state, r);
      how_alternate = alternate[r.stream] == null ? 0 : release_match(alternate[r.stream], r);
      if (alternate[r.stream] != null) begin
        if (how == 0 && how_alternate != 0)
          settle_stream(r.stream, 1);
        else if (how != 0 && how_alternate == 0)
          settle_stream(r.stream, 0);
        else if (how != 0)
          release_from(alternate[r.stream], r, how_alternate);
        state = streams[r.stream];
        how = how == 0 ? how_alternate : how;
      end
      if (how == 0) begin
        report_error($sformatf("port %0d released stream %0d handle %0d out of order: expected seq %0d (%0s)",
                               r.port, r.stream, r.handle, state.expected,
                               state.head_held() ? $sformatf("handle %0d", state.head().handle) : "not held"));
        forget_handle(r.handle);
      end
      else
        release_from(state, r, how);

      // strict priority against settled heads of higher classes
      for (int s = 0; s < num_streams; s++)
        if (settled[s] && streams[s].port == r.port && streams[s].head().class_id > r.class_id)
          report_error($sformatf("port %0d released class %0d while stream %0d of class %0d was waiting",
                                 r.port, r.class_id, s, streams[s].head().class_id));

      backlog[r.port] += r.length + FRAME_OVERHEAD;
      last_release[r.port] = cycle;
      arm_successor(r, time_ns);
    endfunction

    // A successor held at its predecessor's grant, with a credit, room in its window and
    // nothing else on its port or bank, is released at most 6 edges after its predecessor.
    function void arm_successor(release_t r, longint time_ns);
      stream_state state = streams[r.stream];
      frame_t frame;
      int p = r.port;
      longint successor_ns = time_ns + NS_PER_CYCLE * (SUCCESSOR_BOUND + 1);
      successor_due[r.stream] = 0;
      if (!checking || alternate[r.stream] != null || !state.enabled || !state.head_held() || state.timer_on)
        return;
      frame = state.head();
      if (cycle - accept_edge[frame.handle] < 4 || credits[p] < CREDIT_NEED || backlog[p] > BACKLOG_LIMIT)
        return;
      if (step_in_pipeline || calendars[p].uncertain() || calendars[p].blocked_at(cycle + SUCCESSOR_BOUND + 1))
        return;
      for (longint t = time_ns + NS_PER_CYCLE * SUCCESSOR_BOUND; t <= successor_ns; t += NS_PER_CYCLE)
        if (!calendars[p].allows(frame.class_id, t, backlog[p], frame.length + FRAME_OVERHEAD, 0))
          return;
      for (int other = 0; other < num_streams; other++) begin
        if (other == r.stream || other % NUM_BANKS != r.stream % NUM_BANKS)
          continue;
        if (may_request(other, successor_ns) || streams[other].held != '0 && !streams[other].head_held())
          return;
      end
      successor_due[r.stream] = cycle + SUCCESSOR_BOUND + 1;
      successor_handle[r.stream] = frame.handle;
    endfunction

    function void check_successors();
      for (int s = 0; s < 64; s++) begin
        if (successor_due[s] == 0 || cycle <= successor_due[s])
          continue;
        successor_due[s] = 0;
        if (!streams[s].enabled || alternate[s] != null || !streams[s].head_held()
            || streams[s].head().handle != successor_handle[s])
          continue;
        successor_misses++;
        if (successor_misses <= 4)
          report_error($sformatf("stream %0d: successor handle %0d, held at its predecessor's grant, not released within %0d cycles",
                                 s, successor_handle[s], SUCCESSOR_BOUND));
      end
    endfunction

    // a handle on the free-buffer port
    function void freed(int handle);
      freed_count++;
      if (handle_state[handle] != HANDLE_IN_DUT)
        report_error($sformatf("free port returned handle %0d, which the DUT does not hold (state %0s)",
                               handle, handle_state[handle].name()));
      else begin
        handle_state[handle] = HANDLE_POOL;
        pool.push_back(handle);
      end

      if (free_order.size() > 0 && free_order[0] == handle) begin
        void'(free_order.pop_front());
        refusal_bound(handle);
        return;
      end
      if (flush_pending.exists(handle)) begin
        flush_pending.delete(handle);
        return;
      end
      for (int s = 0; s < 64; s++) begin
        if (alternate[s] == null)
          continue;
        foreach (streams[s].loose_free[i])
          if (streams[s].loose_free[i] == handle) begin
            streams[s].loose_free.delete(i);
            refusal_bound(handle);
            if (!has_loose(alternate[s], handle))
              settle_stream(s, 0);
            else
              remove_loose(alternate[s], handle);
            return;
          end
        foreach (alternate[s].loose_free[i])
          if (alternate[s].loose_free[i] == handle) begin
            alternate[s].loose_free.delete(i);
            refusal_bound(handle);
            settle_stream(s, 1);
            return;
          end
      end
      report_error($sformatf("free port returned handle %0d out of order (expected %s)", handle,
                             free_order.size() > 0 ? $sformatf("%0d", free_order[0]) : "nothing"));
      forget_handle(handle);
    endfunction

    // Drop every expectation on a handle that the DUT has already disposed of otherwise,
    // so that one fault does not hold up the checks of other streams.
    function void forget_handle(int handle);
      foreach (free_order[i])
        if (free_order[i] == handle) begin
          free_order.delete(i);
          break;
        end
      for (int s = 0; s < 64; s++)
        for (int i = 0; i < 32; i++)
          if (streams[s].held[i] && streams[s].slot[i].handle == handle)
            streams[s].held[i] = 0;
    endfunction

    // A refused handle is on free_handle at edge k + 4 at the earliest, so taken at k + 5.
    // Only the first early one is reported as it happens, and the total at the end.
    function void refusal_bound(int handle);
      if (cycle - accept_edge[handle] <= REFUSAL_EDGES) begin
        early_refusals++;
        if (early_refusals == 1)
          report_error($sformatf("handle %0d was refused and taken at edge %0d after its acceptance, at the earliest %0d",
                                 handle, cycle - accept_edge[handle], REFUSAL_EDGES + 1));
      end
    endfunction

    function bit has_loose(stream_state state, int handle);
      foreach (state.loose_free[i])
        if (state.loose_free[i] == handle)
          return 1;
      return 0;
    endfunction

    function void remove_loose(stream_state state, int handle);
      foreach (state.loose_free[i])
        if (state.loose_free[i] == handle) begin
          state.loose_free.delete(i);
          return;
        end
    endfunction

    function bit same_state(stream_state a, stream_state b);
      if (a.expected != b.expected || a.held != b.held || a.resync != b.resync || a.stray != b.stray)
        return 0;
      if (a.timer_on != b.timer_on || a.loose_free.size() != 0 || b.loose_free.size() != 0)
        return 0;
      if (a.accepted != b.accepted || a.duplicate != b.duplicate || a.out_of_window != b.out_of_window)
        return 0;
      if (a.skipped != b.skipped || a.resyncs != b.resyncs || a.released != b.released || a.refused != b.refused)
        return 0;
      for (int i = 0; i < 32; i++)
        if (a.held[i] && a.slot[i].handle != b.slot[i].handle)
          return 0;
      return 1;
    endfunction

    // loss timers of one copy
    function void update_timer(stream_state state);
      int limit;
      if (!state.timer_condition() || loss_tick == 0 && !state.timer_on) begin
        state.timer_on = 0;
        state.timeout_early = NEVER;
        state.timeout_late = NEVER;
        return;
      end
      if (!state.timer_on) begin
        limit = loss_limit == 0 ? 1 : loss_limit;
        state.timer_on = 1;
        state.timer_start = cycle;
        state.timeout_early = cycle + longint'(limit - 1) * loss_tick + 1 - TIMER_SLACK;
        state.timeout_late = cycle + longint'(limit) * loss_tick + TIMER_SLACK;
      end
      if (loss_tick == 0) begin
        state.timeout_early = NEVER;
        state.timeout_late = NEVER;
      end
      if (timeout_certain(state)) begin
        note($sformatf("model: stream %0d times out (%0s)", state.id, state.held != '0 ? "skip" : "resync"));
        state.apply_timeout(cycle);
      end
    endfunction

    // A head is settled when every reading allows it, with margin, over several cycles.
    function bit head_eligible(int s, longint time_ns);
      stream_state state = streams[s];
      frame_t frame;
      int p;
      if (alternate[s] != null || !state.enabled || state.resync || !state.head_held())
        return 0;
      p = state.port;
      if (calendars[p].blocked_at(cycle + 1) || backlog[p] + SETTLE_CYCLES > BACKLOG_LIMIT)
        return 0;
      frame = state.head();
      return calendars[p].allows(frame.class_id, time_ns, backlog[p] + SETTLE_CYCLES,
                                 frame.length + FRAME_OVERHEAD, 0);
    endfunction

    // A head that might request now, under some reading of the rules.
    function bit may_request(int s, longint time_ns);
      stream_state state = streams[s];
      frame_t frame;
      int p;
      if (alternate[s] != null)
        return 1;
      if (!state.enabled || state.resync || !state.head_held())
        return 0;
      p = state.port;
      if (credits[p] < CREDIT_NEED || backlog[p] > BACKLOG_LIMIT + 2)
        return 0;
      frame = state.head();
      return calendars[p].allows(frame.class_id, time_ns, 0, frame.length + FRAME_OVERHEAD, 1);
    endfunction

    // A head that waited with its class closed, and that nothing else holds back, goes out at
    // the first release edge at which its class is open and its window covers it.
    function void check_first_edge(release_t releases[$], longint time_ns, bit grant_allowed);
      stream_state state;
      frame_t frame;
      int p;
      bit released;
      bit blocked;
      if (!grant_allowed)
        return;
      for (int s = 0; s < num_streams; s++) begin
        state = streams[s];
        if (alternate[s] != null || !state.enabled || state.resync || !state.head_held())
          continue;
        p = state.port;
        frame = state.head();
        if (cycle - state.head_since < SETTLE_CYCLES || cycle - last_release[p] < SETTLE_CYCLES)
          continue;
        if (backlog[p] != 0 || credit_run[p] < SETTLE_CYCLES || calendars[p].uncertain())
          continue;
        if (calendars[p].blocked_at(cycle) || time_ns - previous_decision_ns != NS_PER_CYCLE)
          continue;
        if (calendars[p].oper_valid && previous_decision_ns < calendars[p].oper_base)
          continue;
        if (calendars[p].gate_open(frame.class_id, previous_decision_ns))
          continue;
        if (!calendars[p].allows(frame.class_id, time_ns, 0, frame.length + FRAME_OVERHEAD, 0))
          continue;
        blocked = 0;
        for (int other = 0; other < num_streams; other++)
          if (other != s && (streams[other].port == p || other % 4 == s % 4) && may_request(other, time_ns))
            blocked = 1;
        if (blocked)
          continue;
        released = 0;
        foreach (releases[i])
          if (releases[i].stream == s)
            released = 1;
        if (!released) begin
          first_edge_misses++;
          if (first_edge_misses <= 4)
            report_error($sformatf("port %0d did not release stream %0d (class %0d, %0d bytes) at T=%0d, the first edge its class is open and fits",
                                   p, s, frame.class_id, frame.length + FRAME_OVERHEAD, time_ns));
        end
      end
    endfunction

    // An increment of more than 12 ns, or a decrease, is a time step.
    static function bit is_step(longint delta_ns);
      return delta_ns > 12 || delta_ns < 0;
    endfunction

    // Every port with a list or a pending change is closed. A large step searches each such
    // port again, one at a time, and a pending change may add a job or a second placement.
    function void time_step(longint delta_ns);
      int affected = 0;
      int search_cycles = 0;
      for (int p = 0; p < 8; p++)
        if (calendars[p].affected()) begin
          affected++;
          search_cycles += (calendars[p].pending ? SEARCH_MOST_CYCLES : SEARCH_ONCE_CYCLES) / 8;
        end
      note($sformatf("model: a step of time_ns by %0d ns in one cycle reaches the gate decisions, %0d ports with a list or a change",
                     delta_ns, affected));
      for (int p = 0; p < 8; p++)
        calendars[p].time_step(cycle, delta_ns, decision_ns, search_cycles);
    endfunction

    // one rising edge of core_clk, observed half a cycle later
    function void clock_edge(release_t releases[$], bit [7:0] credit_pulses, bit credits_counted,
                             bit desc_taken, descriptor_t desc, bit free_taken, int free_handle,
                             longint time_ns, bit grant_allowed);
      int bank_used[4];
      bit waiting[8];

      // Each decision is made on the time sampled six edges before, plus 48 ns.
      if (time_history.size() == 0) begin
        for (int i = COMPENSATION_CYCLES; i > 0; i--)
          time_history.push_back(time_ns - NS_PER_CYCLE * i);
        previous_decision_ns = time_ns - NS_PER_CYCLE;
      end
      else
        previous_decision_ns = decision_ns;
      time_history.push_back(time_ns);
      while (time_history.size() > COMPENSATION_CYCLES + 1)
        void'(time_history.pop_front());
      decision_ns = time_history[0] + COMPENSATION_CYCLES * NS_PER_CYCLE;
      next_decision_ns = time_history[1] + COMPENSATION_CYCLES * NS_PER_CYCLE;
      step_in_pipeline = 0;
      for (int i = 1; i <= COMPENSATION_CYCLES; i++)
        if (is_step(time_history[i] - time_history[i - 1]))
          step_in_pipeline = 1;

      // a time step reaching the decisions
      if (is_step(decision_ns - previous_decision_ns))
        time_step(decision_ns - previous_decision_ns);

      // released-bytes count
      for (int p = 0; p < 8; p++)
        if (backlog[p] > 0)
          backlog[p]--;

      // configuration changes due at this edge
      for (int p = 0; p < 8; p++)
        if (calendars[p].advance(decision_ns)) begin
          oper_select[p] = !oper_select[p];
          note($sformatf("model: port %0d list change at T=%0d", p, decision_ns));
        end

      // releases
      check_first_edge(releases, decision_ns, grant_allowed);
      for (int b = 0; b < 4; b++)
        bank_used[b] = -1;
      if (releases.size() > peak_releases)
        peak_releases = releases.size();
      foreach (releases[i]) begin
        int bank = releases[i].stream % 4;
        if (bank_used[bank] >= 0)
          report_error($sformatf("ports %0d and %0d released from bank %0d in one cycle", bank_used[bank], releases[i].port, bank));
        bank_used[bank] = releases[i].port;
        if (!grant_allowed)
          report_error($sformatf("port %0d released while releases are not allowed", releases[i].port));
        check_release(releases[i], decision_ns);
      end

      check_successors();

      // credits
      for (int p = 0; p < 8; p++)
        if (credit_pulses[p] && credits_counted) begin
          if (credits[p] >= CREDIT_MAX)
            credit_overflow = 1;
          else
            credits[p]++;
        end

      // classification of the descriptor accepted one edge earlier
      if (carried_valid)
        classify(carried);
      carried_valid = desc_taken;
      carried = desc;
      if (desc_taken) begin
        if (handle_state[desc.handle] != HANDLE_OFFERED)
          report_error($sformatf("bench: accepted handle %0d was not offered", desc.handle));
        handle_state[desc.handle] = HANDLE_IN_DUT;
        accept_edge[desc.handle] = cycle;
      end

      // free-buffer port
      if (free_taken)
        freed(free_handle);

      // timers
      for (int s = 0; s < 64; s++) begin
        update_timer(streams[s]);
        if (alternate[s] != null)
          update_timer(alternate[s]);
        if (alternate[s] != null && same_state(streams[s], alternate[s]))
          alternate[s] = null;
      end

      // settled heads, priority and starvation
      for (int p = 0; p < 8; p++) begin
        credit_run[p] = credits[p] >= CREDIT_NEED ? credit_run[p] + 1 : 0;
        waiting[p] = 0;
      end
      for (int s = 0; s < num_streams; s++) begin
        int p = streams[s].port;
        elig_run[s] = head_eligible(s, next_decision_ns) ? elig_run[s] + 1 : 0;
        settled[s] = grant_allowed && elig_run[s] >= SETTLE_CYCLES && credit_run[p] >= SETTLE_CYCLES
                     && cycle - streams[s].head_since >= SETTLE_CYCLES && cycle - last_release[p] >= SETTLE_CYCLES;
        if (settled[s])
          waiting[p] = 1;
      end
      for (int p = 0; p < 8; p++) begin
        starve[p] = waiting[p] ? starve[p] + 1 : 0;
        if (checking && starve[p] == STARVE_CYCLES)
          report_error($sformatf("port %0d granted nothing for %0d cycles with an eligible head waiting", p, STARVE_CYCLES));
      end
    endfunction

    // handles the DUT holds that no part of the model accounts for
    function int unaccounted();
      bit known[int];
      int missing = 0;
      for (int s = 0; s < 64; s++) begin
        for (int i = 0; i < 32; i++)
          if (streams[s].held[i])
            known[streams[s].slot[i].handle] = 1;
        foreach (streams[s].loose_free[i])
          known[streams[s].loose_free[i]] = 1;
        if (alternate[s] != null) begin
          for (int i = 0; i < 32; i++)
            if (alternate[s].held[i])
              known[alternate[s].slot[i].handle] = 1;
          foreach (alternate[s].loose_free[i])
            known[alternate[s].loose_free[i]] = 1;
        end
      end
      foreach (free_order[i])
        known[free_order[i]] = 1;
      foreach (flush_pending[h])
        known[h] = 1;
      if (carried_valid)
        known[carried.handle] = 1;
      for (int h = 0; h < NUM_HANDLES; h++)
        if (handle_state[h] == HANDLE_IN_DUT && !known.exists(h)) begin
          missing++;
          if (missing <= 5)
            report_error($sformatf("handle %0d was accepted and neither released nor freed, and the model does not hold it", h));
        end
      return missing;
    endfunction

    function int held_total();
      int total = 0;
      for (int s = 0; s < 64; s++)
        total += streams[s].held_count();
      return total;
    endfunction

    function int timers_running();
      int total = 0;
      for (int s = 0; s < 64; s++)
        if (streams[s].timer_on)
          total++;
      return total;
    endfunction

    function int ambiguous_streams();
      int total = 0;
      for (int s = 0; s < 64; s++)
        if (alternate[s] != null)
          total++;
      return total;
    endfunction
  endclass

endpackage
