// Gate calendar

module oru_calendar
  import oru_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             hold,

  // time
  input  logic [63:0]                                      time_ns,

  // list control
  input  logic [NUM_PORTS-1:0][ENTRY_W-1:0]                admin_last,
  input  logic [NUM_PORTS-1:0][63:0]                       admin_base,
  input  logic [NUM_PORTS-1:0]                             change_req,
  output logic [NUM_PORTS-1:0]                             change_pending,
  output logic [NUM_PORTS-1:0]                             oper_valid,
  output logic [NUM_PORTS-1:0]                             oper_sel,
  output logic [NUM_PORTS-1:0][ENTRY_W-1:0]                oper_last,
  output logic [NUM_PORTS-1:0][ENTRY_W-1:0]                oper_entry,

  // host list access
  input  logic                                             host_req,
  input  logic                                             host_write,
  input  logic                                             host_oper,
  input  logic [PORT_W-1:0]                                host_port,
  input  logic [ENTRY_W-1:0]                               host_entry,
  input  logic [WORD_W-1:0]                                host_wdata,
  output logic                                             host_ack,
  output logic [WORD_W-1:0]                                host_rdata,
  output logic                                             host_error,

  // gate state to the matcher
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]            gate_open,
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]            gate_unlimited,
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][WIN_W-1:0] gate_bytes,

  // calendar memories
  output logic [1:0]                                       cal_men,
  output logic [1:0]                                       cal_wen,
  output logic [1:0][ADDR_W-1:0]                           cal_addr,
  output logic [1:0][WORD_W-1:0]                           cal_din,
  input  logic [1:0][WORD_W-1:0]                           cal_dout_q
);

  // remaining time of an entry in ns, signed
  localparam int REM_W = 26;

  // virtual time step per cycle
  localparam int DELTA_W = 4;
  localparam logic [DELTA_W-1:0] DELTA_MAX = 4'd12;

  // distance from an entry end to the admin base, saturated
  localparam int GAP_W = 28;
  localparam int DIST_W = 29;

  // compensation of the decision pipeline
  localparam int LEAD_NS = 8 * TIME_LEAD_CYCLES;

  // A port without a list has one open entry without end. While its change is
  // pending, that entry is cut to the base once the base is less than 8 ms
  // away, and held at 8 ms before, which keeps its window at the maximum.
  localparam logic [REM_W-1:0] REM_INIT = REM_W'(1 << 23);

  localparam logic [INTERVAL_W-1:0] MIN_INTERVAL = INTERVAL_W'(MIN_INTERVAL_NS);

  // saturate remaining ns to window bytes
  function automatic logic [WIN_W-1:0] window_bytes(input logic [REM_W-1:0] ns);
    if (ns[REM_W-1]) begin
      return '0;
    end else if (|ns[REM_W-2:WIN_W+3]) begin
      return '1;
    end else begin
      return ns[WIN_W+2:3];
    end
  endfunction

  // next entry of a list
  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry, input logic [ENTRY_W-1:0] last);
    if (entry == last) begin
      return '0;
    end else begin
      return entry + 1'b1;
    end
  endfunction

  // time register and virtual time
  logic [63:0]        time_q;
  logic [63:0]        virtual_q;
  logic [63:0]        virtual_d;
  logic [DELTA_W-1:0] delta_q;
  logic [DELTA_W-1:0] delta_d;
  logic               lag_borrow;
  logic [63:6]        lag_high;
  logic [7:0]         lag_low;
  logic               lag_negative;
  logic               lag_small;
  logic [DELTA_W-1:0] lag_step;
  logic               near_q;
  logic               ahead_q;
  logic               active;
  logic [DELTA_W:0]   virtual_low;
  logic [63:DELTA_W]  virtual_high_next;
  logic [63:0]        virtual_stepped;
  logic [DELTA_W-1:0] delta_prev_q;
  logic [DELTA_W-1:0] delta_next;
  logic [DELTA_W:0]   delta_pair;

  // walker state seen by the fetch engine
  logic [NUM_PORTS-1:0]             valid_all;
  logic [NUM_PORTS-1:0]             sel_all;
  logic [NUM_PORTS-1:0]             pending_all;
  logic [NUM_PORTS-1:0]             armed_all;
  logic [NUM_PORTS-1:0]             la1_valid_all;
  logic [NUM_PORTS-1:0][REM_W-1:0]  tail_all;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] cursor_entry_all;
  logic [NUM_PORTS-1:0]             cursor_side_all;
  logic [NUM_PORTS-1:0]             cursor_first_all;
  logic [NUM_PORTS-1:0]             fetch_want;
  logic [NUM_PORTS-1:0]             check_want;
  logic [NUM_PORTS-1:0]             change;
  logic [NUM_PORTS-1:0]             kill;

  // slot arbitration
  logic [PORT_W-1:0]   rr_q;
  logic [NUM_PORTS-1:0] want;
  logic                want_fetch;
  logic [NUM_PORTS-1:0] want_above;
  logic [PORT_W-1:0]   pick_above;
  logic [PORT_W-1:0]   pick_any;
  logic                pick_found;
  logic [PORT_W-1:0]   pick;
  logic                engine_take;
  logic                host_new;
  logic                host_side;
  logic                host_bad;
  logic                host_take;
  logic [3:0]          host_wait_q;

  // memory registers
  logic [1:0]          mem_men_q;
  logic [1:0]          mem_wen_q;
  logic [ADDR_W-1:0]   mem_addr_q;

  // host pipeline
  logic                host_s1_q;
  logic                host_s2_q;
  logic                host_ack_q;
  logic                host_error_q;
  logic                host_side1_q;
  logic                host_side2_q;
  logic                host_side3_q;

  // fetch pipeline
  logic                s1_valid_q;
  logic [PORT_W-1:0]   s1_port_q;
  logic                s1_check_q;
  logic                s1_side_q;
  logic                s1_first_q;
  logic                s2_valid_q;
  logic [PORT_W-1:0]   s2_port_q;
  logic                s2_check_q;
  logic                s2_side_q;
  logic                s2_first_q;
  logic                s3_valid_q;
  logic [PORT_W-1:0]   s3_port_q;
  logic                s3_check_q;
  logic                s3_side_q;
  logic                s3_first_q;
  logic [NUM_PORTS-1:0] s4_hit_q;
  logic                s4_store_q;
  logic                s4_arm_q;
  logic                s4_switch_q;
  logic [NUM_CLASSES-1:0] s4_gates_q;
  logic [INTERVAL_W-1:0] s4_len_q;

  // base distance arithmetic
  logic [63:0]         base_select_q;
  logic [REM_W-1:0]    end_select_q;
  logic [32:0]         gap_low_full;
  logic [31:0]         gap_high_full;
  logic                gap_high_zero;
  logic                gap_high_ones;
  logic                base_gap_over;
  logic                base_gap_under;
  logic [GAP_W-1:0]    base_gap;
  logic [REM_W:0]      end_offset;
  logic [31:0]         gap_low_q;
  logic [31:0]         gap_high_q;
  logic                gap_borrow_q;
  logic [REM_W:0]      offset_q;
  logic [DIST_W-1:0]   dist_q;
  logic [GAP_W:0]      load_gap_q;
  logic [REM_W-1:0]    fill_rel_q;
  logic [REM_W-1:0]    s4_rel_q;
  logic [REM_W-1:0]    fill_end;
  logic                fill_near;

  // fetch completion
  logic [WORD_W-1:0]     fetched;
  logic [INTERVAL_W-1:0] interval;
  logic                  s3_live;
  logic                  unarmed;
  logic                  dist_reached;
  logic                  dist_within;
  logic                  cut_current;
  logic                  cut_entry;
  logic [INTERVAL_W-1:0] cut_len;
  logic                  check_arm;
  logic                  rem_load;
  logic [GAP_W+1:0]      rem_total;
  logic [REM_W-1:0]      rem_cut;
  logic [REM_W-1:0]      rem_load_value;
  logic                  rem_load_near;

  // sample time at the pin
  always_ff @(posedge clk) begin
    time_q <= time_ns;
  end

  // Virtual time follows time_ns by at most 12 ns a cycle and never goes
  // back, so the walkers can fetch their entries after a forward step and keep
  // the schedule aligned to time_ns. With no list and no change on any port
  // it is loaded directly.
  assign active = |(valid_all | pending_all);
  assign lag_borrow = time_q[5:0] < virtual_q[5:0];
  assign lag_high = time_q[63:6] - virtual_q[63:6] - 58'(lag_borrow);
  assign lag_low = time_q[7:0] - virtual_q[7:0];
  assign lag_negative = lag_low[7];
  assign lag_small = lag_low < 8'(DELTA_MAX);
  assign lag_step = lag_low[DELTA_W-1:0];

  // The low byte of the lag is exact while the full lag, checked one cycle
  // earlier, was within 64 ns, which keeps the 64-bit subtraction out of the
  // loop.
  always_comb begin
    if (hold) begin
      delta_d = '0;
    end else if (near_q & lag_negative) begin
      delta_d = '0;
    end else if (near_q & lag_small) begin
      delta_d = lag_step;
    end else if (near_q | ahead_q) begin
      delta_d = DELTA_MAX;
    end else begin
      delta_d = '0;
    end
  end

  assign delta_next = active ? delta_d : '0;
  assign delta_pair = {1'b0, delta_q} + {1'b0, delta_next};

  // The step only carries into the upper bits, so their increment is
  // prepared in parallel with the step.
  assign virtual_low = {1'b0, virtual_q[DELTA_W-1:0]} + {1'b0, delta_d};
  assign virtual_high_next = virtual_q[63:DELTA_W] + 1'b1;

  assign virtual_stepped = virtual_low[DELTA_W] ? {virtual_high_next, virtual_low[DELTA_W-1:0]} : {virtual_q[63:DELTA_W], virtual_low[DELTA_W-1:0]};
  assign virtual_d = active ? virtual_stepped : time_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      virtual_q <= '0;
      delta_q <= '0;
      delta_prev_q <= '0;
      near_q <= 1'b0;
      ahead_q <= 1'b0;
    end else begin
      virtual_q <= virtual_d;
      delta_q <= delta_next;
      delta_prev_q <= delta_q;
      near_q <= (&lag_high) | ~(|lag_high);
      ahead_q <= ~lag_high[63];
    end
  end

  // accept change requests
  assign change = change_req & ~pending_all;
  assign kill = change | {NUM_PORTS{hold}};

  // gate walkers
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_walker
    // list and entry
    logic                   valid_q;
    logic                   sel_q;
    logic [ENTRY_W-1:0]     last_q;
    logic [ENTRY_W-1:0]     entry_q;
    logic [NUM_CLASSES-1:0] gates_q;

    // change
    logic                   pending_q;
    logic                   armed_q;

    // unlimited window
    logic [NUM_CLASSES-1:0] umask_q;
    logic                   full_q;

    // Ends of the current entry (0) and of the lookahead entries (1 to 3), in
    // ns from virtual time. Every end moves with virtual time, so an advance
    // is a shift.
    logic [REM_W-1:0]          rem_q;
    logic [3:1][REM_W-1:0]     slot_end_q;
    logic [3:1]                slot_valid_q;
    logic [3:1]                slot_switch_q;
    logic [3:1][NUM_CLASSES-1:0] slot_gates_q;
    logic                      ends0_q;
    logic                      ends1_q;

    // fetch cursor
    logic                   busy_q;
    logic [ENTRY_W-1:0]     cursor_entry_q;
    logic                   cursor_side_q;
    logic                   cursor_new_q;
    logic                   cursor_first_q;

    // next state
    logic                   valid_d;
    logic                   sel_d;
    logic [ENTRY_W-1:0]     last_d;
    logic [ENTRY_W-1:0]     entry_d;
    logic [NUM_CLASSES-1:0] gates_d;
    logic                   pending_d;
    logic                   armed_d;
    logic [NUM_CLASSES-1:0] umask_d;
    logic                   full_d;
    logic [REM_W-1:0]          rem_d;
    logic [3:1][REM_W-1:0]     slot_end_d;
    logic [3:1]                slot_valid_d;
    logic [3:1]                slot_switch_d;
    logic [3:1][NUM_CLASSES-1:0] slot_gates_d;
    logic                      ends0_d;
    logic                      ends1_d;
    logic                   busy_d;
    logic [ENTRY_W-1:0]     cursor_entry_d;
    logic                   cursor_side_d;
    logic                   cursor_new_d;
    logic                   cursor_first_d;

    // step
    logic [3:0][REM_W-1:0]     end_q;
    logic [3:0][REM_W-1:0]     end_left;
    logic [3:0]                end_near;
    logic                   walking;
    logic                   advance;
    logic                   skip;
    logic                   switch_first;
    logic                   switch_second;
    logic                   switching;
    logic                   wrap_first;
    logic                   wrap_second;
    logic [ENTRY_W-1:0]     entry_first;
    logic [ENTRY_W-1:0]     entry_second;
    logic [ENTRY_W-1:0]     last_first;
    logic                   loaded;
    logic                   done;
    logic                   fill;
    logic [3:1]                shift_valid;
    logic [3:1]                fill_slot;
    logic [ENTRY_W-1:0]     cursor_last;
    logic                   change_here;
    logic [ENTRY_W-1:0]     admin_last_here;

    assign change_here = change[p];
    assign admin_last_here = admin_last[p];

    // move every end with virtual time
    assign end_q = {slot_end_q, rem_q};

    for (genvar i = 0; i < 4; i++) begin : g_end
      assign end_left[i] = end_q[i] - REM_W'(delta_q);
      assign end_near[i] = $signed(end_q[i]) <= $signed(REM_W'(delta_pair));
    end

    // An entry cut by the base can be shorter than one step, so the walker
    // may pass two entries in one cycle.
    assign walking = valid_q | pending_q;
    assign advance = walking & slot_valid_q[1] & ends0_q;
    assign skip = advance & slot_valid_q[2] & ends1_q;
    assign switch_first = advance & slot_switch_q[1];
    assign switch_second = skip & slot_switch_q[2];
    assign switching = switch_first | switch_second;

    // number the entries after one and two steps
    assign wrap_first = ~slot_switch_q[1] & (entry_q == last_q);
    assign entry_first = slot_switch_q[1] ? '0 : next_entry(entry_q, last_q);
    assign last_first = slot_switch_q[1] ? admin_last_here : last_q;
    assign wrap_second = ~slot_switch_q[2] & (entry_first == last_first);
    assign entry_second = slot_switch_q[2] ? '0 : next_entry(entry_first, last_first);

    // decode this port's fetch completions
    assign loaded = rem_load & (s3_port_q == PORT_W'(p));
    assign done = s4_hit_q[p] & ~kill[p];
    assign fill = done & s4_store_q;

    // A fetched entry goes to the first free slot after this cycle's shift.
    assign shift_valid = skip ? (slot_valid_q >> 2) : (advance ? (slot_valid_q >> 1) : slot_valid_q);
    assign fill_slot = {3{fill}} & ~shift_valid & {shift_valid[2:1], 1'b1};

    // shift and fill the lookahead slots
    always_comb begin
      slot_switch_d = slot_switch_q;
      slot_gates_d = slot_gates_q;
      slot_end_d = end_left[3:1];
      ends1_d = end_near[1];

      if (skip) begin
        slot_switch_d[1] = slot_switch_q[3];
        slot_gates_d[1] = slot_gates_q[3];
        slot_end_d[1] = end_left[3];
        ends1_d = end_near[3];
      end else if (advance) begin
        slot_switch_d[2:1] = slot_switch_q[3:2];
        slot_gates_d[2:1] = slot_gates_q[3:2];
        slot_end_d[2:1] = end_left[3:2];
        ends1_d = end_near[2];
      end

      for (int i = 1; i < 4; i++) begin
        if (fill_slot[i]) begin
          slot_switch_d[i] = s4_switch_q;
          slot_gates_d[i] = s4_gates_q;
          slot_end_d[i] = fill_end;
        end
      end

      if (fill_slot[1]) begin
        ends1_d = fill_near;
      end

      slot_valid_d = change_here ? '0 : (shift_valid | fill_slot);
    end

    // step the current entry
    always_comb begin
      if (change_here & ~valid_q) begin
        rem_d = REM_INIT;
        ends0_d = 1'b0;
      end else if (loaded) begin
        rem_d = rem_load_value;
        ends0_d = rem_load_near;
      end else if (skip) begin
        rem_d = end_left[2];
        ends0_d = end_near[2];
      end else if (advance) begin
        rem_d = end_left[1];
        ends0_d = end_near[1];
      end else if (walking) begin
        rem_d = end_left[0];
        ends0_d = end_near[0];
      end else begin
        rem_d = rem_q;
        ends0_d = $signed(rem_q) <= $signed(REM_W'(delta_next));
      end
    end

    // follow the entry, list and change
    always_comb begin
      gates_d = gates_q;
      entry_d = entry_q;
      last_d = last_q;
      umask_d = umask_q;
      full_d = full_q;

      if (skip) begin
        gates_d = slot_gates_q[2];
        entry_d = entry_second;
        last_d = slot_switch_q[2] ? admin_last_here : last_first;
        umask_d = slot_switch_q[2] ? slot_gates_q[2] : ((switch_first ? '1 : umask_q) & slot_gates_q[1] & slot_gates_q[2]);
        full_d = ~slot_switch_q[2] & (wrap_second | (~switch_first & (full_q | wrap_first)));
      end else if (advance) begin
        gates_d = slot_gates_q[1];
        entry_d = entry_first;
        last_d = last_first;
        umask_d = (switch_first ? '1 : umask_q) & slot_gates_q[1];
        full_d = ~switch_first & (full_q | wrap_first);
      end

      valid_d = valid_q | switching;
      sel_d = sel_q ^ switching;
      pending_d = change_here | (pending_q & ~switching);
      armed_d = ~change_here & ~switching & (armed_q | (done & s4_arm_q));
    end

    // aim the fetch cursor
    assign cursor_last = cursor_new_q ? admin_last_here : last_q;

    always_comb begin
      cursor_entry_d = cursor_entry_q;
      cursor_side_d = cursor_side_q;
      cursor_new_d = cursor_new_q & ~switching;
      cursor_first_d = cursor_first_q;

      if (change_here) begin
        cursor_entry_d = next_entry(entry_d, last_q);
        cursor_side_d = sel_q;
        cursor_new_d = 1'b0;
        cursor_first_d = 1'b0;
      end else if (done & s4_arm_q) begin
        cursor_entry_d = '0;
        cursor_side_d = ~sel_q;
        cursor_new_d = 1'b1;
        cursor_first_d = 1'b1;
      end else if (fill) begin
        cursor_entry_d = next_entry(cursor_entry_q, cursor_last);
        cursor_first_d = 1'b0;
      end
    end

    // keep one fetch in flight per port
    assign busy_d = ~kill[p] & ((busy_q & ~done) | (engine_take & (pick == PORT_W'(p))));

    // register the control state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        sel_q <= 1'b0;
        last_q <= '0;
        entry_q <= '0;
        gates_q <= '1;
        pending_q <= 1'b0;
        armed_q <= 1'b0;
        umask_q <= '0;
        full_q <= 1'b0;
        rem_q <= REM_INIT;
        slot_valid_q <= '0;
        ends0_q <= 1'b0;
        ends1_q <= 1'b0;
        busy_q <= 1'b0;
        cursor_entry_q <= '0;
        cursor_side_q <= 1'b0;
        cursor_new_q <= 1'b0;
        cursor_first_q <= 1'b0;
      end else begin
        valid_q <= valid_d;
        sel_q <= sel_d;
        last_q <= last_d;
        entry_q <= entry_d;
        gates_q <= gates_d;
        pending_q <= pending_d;
        armed_q <= armed_d;
        umask_q <= umask_d;
        full_q <= full_d;
        rem_q <= rem_d;
        slot_valid_q <= slot_valid_d;
        ends0_q <= ends0_d;
        ends1_q <= ends1_d;
        busy_q <= busy_d;
        cursor_entry_q <= cursor_entry_d;
        cursor_side_q <= cursor_side_d;
        cursor_new_q <= cursor_new_d;
        cursor_first_q <= cursor_first_d;
      end
    end

    // register the lookahead data, qualified by the valid bits
    always_ff @(posedge clk) begin
      slot_end_q <= slot_end_d;
      slot_switch_q <= slot_switch_d;
      slot_gates_q <= slot_gates_d;
    end

    // request fetches and base checks
    assign fetch_want[p] = (valid_q | armed_q) & ~(&slot_valid_q) & ~busy_q;
    assign check_want[p] = pending_q & ~valid_q & ~armed_q & ~busy_q;

    // show the state to the engine
    assign valid_all[p] = valid_q;
    assign sel_all[p] = sel_q;
    assign pending_all[p] = pending_q;
    assign armed_all[p] = armed_q;
    assign la1_valid_all[p] = slot_valid_q[1];
    assign cursor_entry_all[p] = cursor_entry_q;
    assign cursor_side_all[p] = cursor_side_q;
    assign cursor_first_all[p] = cursor_first_q;

    // find the end of the last known entry, which the next fetch follows
    assign tail_all[p] = slot_valid_q[2] ? slot_end_q[2] : (slot_valid_q[1] ? slot_end_q[1] : rem_q);

    // report the list status
    assign change_pending[p] = pending_q;
    assign oper_valid[p] = valid_q;
    assign oper_sel[p] = sel_q;
    assign oper_last[p] = last_q;
    assign oper_entry[p] = entry_q;

    // drive the window of each class
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
      assign gate_open[p][c] = gates_q[c];
      assign gate_unlimited[p][c] = ~pending_q & (~valid_q | (full_q & umask_q[c]));
      assign gate_bytes[p][c] = (slot_valid_q[1] & slot_gates_q[1][c]) ? window_bytes(slot_end_q[1]) : window_bytes(rem_q);
    end
  end

  // Walker fetches go first, then the host, then the base checks of ports
  // without a list. A host access that has waited 8 cycles takes the slot.
  assign want_fetch = |fetch_want;
  assign want = want_fetch ? fetch_want : check_want;

  // pick round robin from the port after the last one served
  always_comb begin
    want_above = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      want_above[q] = want[q] & (PORT_W'(q) > rr_q);
    end

    pick_above = '0;
    pick_any = '0;
    for (int q = NUM_PORTS - 1; q >= 0; q--) begin
      if (want_above[q]) begin
        pick_above = PORT_W'(q);
      end
      if (want[q]) begin
        pick_any = PORT_W'(q);
      end
    end
  end

  assign pick_found = |want;
  assign pick = (|want_above) ? pick_above : pick_any;

  assign host_new = host_req & ~host_s1_q & ~host_s2_q & ~host_ack_q;
  assign host_side = host_oper ? sel_all[host_port] : ~sel_all[host_port];
  assign host_bad = hold | (host_write & host_oper) | (host_write & ~host_oper & pending_all[host_port]);
  assign host_take = host_new & ~host_bad & (host_wait_q[3] | ~want_fetch);
  assign engine_take = ~hold & ~host_take & pick_found;

  // count the host wait and remember the last port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= '0;
      rr_q <= '0;
    end else begin
      if (host_new & ~host_bad & ~host_take) begin
        host_wait_q <= host_wait_q + {3'b000, ~host_wait_q[3]};
      end else begin
        host_wait_q <= '0;
      end

      if (engine_take) begin
        rr_q <= pick;
      end
    end
  end

  // drive the memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men_q <= '0;
      mem_wen_q <= '0;
    end else begin
      mem_men_q <= '0;
      mem_wen_q <= '0;
      if (host_take) begin
        mem_men_q[host_side] <= 1'b1;
        mem_wen_q[host_side] <= host_write;
      end else if (engine_take & want_fetch) begin
        mem_men_q[cursor_side_all[pick]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_take) begin
      mem_addr_q <= {host_port, host_entry};
    end else begin
      mem_addr_q <= {pick, cursor_entry_all[pick]};
    end
  end

  assign cal_men = mem_men_q;
  assign cal_wen = mem_wen_q;
  assign cal_addr[0] = mem_addr_q;
  assign cal_addr[1] = mem_addr_q;

  // The register block holds the write data until the acknowledge.
  assign cal_din[0] = host_wdata;
  assign cal_din[1] = host_wdata;

  // step a host access through address, macro, capture and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_s1_q <= 1'b0;
      host_s2_q <= 1'b0;
      host_ack_q <= 1'b0;
      host_error_q <= 1'b0;
    end else begin
      host_s1_q <= host_take;
      host_s2_q <= host_s1_q;
      host_ack_q <= host_s2_q | (host_new & host_bad);
      host_error_q <= (host_new & host_bad) | (host_s2_q & hold);
    end
  end

  always_ff @(posedge clk) begin
    host_side1_q <= host_side;
    host_side2_q <= host_side1_q;
    host_side3_q <= host_side2_q;
  end

  assign host_ack = host_ack_q;
  assign host_error = host_error_q;
  assign host_rdata = cal_dout_q[host_side3_q];

  // carry the fetch pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_hit_q <= '0;
    end else begin
      s1_valid_q <= engine_take & ~kill[pick];
      s2_valid_q <= s1_valid_q & ~kill[s1_port_q];
      s3_valid_q <= s2_valid_q & ~kill[s2_port_q];
      for (int q = 0; q < NUM_PORTS; q++) begin
        s4_hit_q[q] <= s3_live & (s3_port_q == PORT_W'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    base_select_q <= admin_base[pick];
    end_select_q <= tail_all[pick];
    s1_port_q <= pick;
    s1_check_q <= ~want_fetch;
    s1_side_q <= cursor_side_all[pick];
    s1_first_q <= cursor_first_all[pick];
    s2_port_q <= s1_port_q;
    s2_check_q <= s1_check_q;
    s2_side_q <= s1_side_q;
    s2_first_q <= s1_first_q;
    s3_port_q <= s2_port_q;
    s3_check_q <= s2_check_q;
    s3_side_q <= s2_side_q;
    s3_first_q <= s2_first_q;
  end

  // Stage 1: the base against virtual time, and the end of the entry that the
  // fetched one follows. Both move with virtual time, so their difference is
  // fixed until the port advances or takes a fetch. The base and the end were
  // picked a cycle earlier, so the end has moved by the last two steps. The
  // two halves of the base are joined in the next stage.
  assign gap_low_full = {1'b0, base_select_q[31:0]} - {1'b0, virtual_q[31:0]};
  assign gap_high_full = base_select_q[63:32] - virtual_q[63:32];
  assign end_offset = {end_select_q[REM_W-1], end_select_q} + (REM_W+1)'(LEAD_NS) - (REM_W+1)'(delta_q) - (REM_W+1)'(delta_prev_q);

  always_ff @(posedge clk) begin
    gap_low_q <= gap_low_full[31:0];
    gap_borrow_q <= gap_low_full[32];
    gap_high_q <= gap_high_full;
    offset_q <= end_offset;
  end

  // Stage 2: saturate the gap, then find the distance from that end to the
  // base, and the time left to the base as seen one cycle later
  assign gap_high_zero = ((gap_high_q == '0) & ~gap_borrow_q) | ((gap_high_q == 32'd1) & gap_borrow_q);
  assign gap_high_ones = ((gap_high_q == '1) & ~gap_borrow_q) | ((gap_high_q == '0) & gap_borrow_q);
  assign base_gap_over = gap_high_zero ? (|gap_low_q[31:GAP_W-1]) : (~gap_high_ones & ~gap_high_q[31]);
  assign base_gap_under = gap_high_ones ? ~(&gap_low_q[31:GAP_W-1]) : (~gap_high_zero & gap_high_q[31]);
  assign base_gap = base_gap_over ? {1'b0, {(GAP_W-1){1'b1}}} : (base_gap_under ? {1'b1, {(GAP_W-1){1'b0}}} : gap_low_q[GAP_W-1:0]);

  always_ff @(posedge clk) begin
    dist_q <= DIST_W'($signed(base_gap)) - DIST_W'($signed(offset_q));
    load_gap_q <= (GAP_W+1)'($signed(base_gap)) - (GAP_W+1)'(LEAD_NS) - (GAP_W+1)'(delta_q);
    fill_rel_q <= offset_q[REM_W-1:0] - REM_W'(LEAD_NS) - REM_W'(delta_q);
  end

  // Stage 3: the word is in the capture flops. Cut the entry that contains
  // the base and aim the cursor at the admin list.
  assign fetched = cal_dout_q[s3_side_q];
  assign interval = (fetched[INTERVAL_W-1:0] < MIN_INTERVAL) ? MIN_INTERVAL : fetched[INTERVAL_W-1:0];
  assign s3_live = s3_valid_q & ~kill[s3_port_q];
  assign unarmed = pending_all[s3_port_q] & ~armed_all[s3_port_q];
  assign dist_reached = $signed(dist_q) <= 0;
  assign dist_within = $signed(dist_q) <= $signed(DIST_W'(interval));
  assign cut_current = ~s3_check_q & unarmed & ~la1_valid_all[s3_port_q] & dist_reached;
  assign cut_entry = ~s3_check_q & unarmed & ~cut_current & dist_within;
  assign cut_len = dist_reached ? '0 : dist_q[INTERVAL_W-1:0];

  // A cut current entry ends at the base, or at once if the base has passed.
  assign rem_total = (GAP_W+2)'($signed(load_gap_q)) - (GAP_W+2)'(delta_q);
  assign rem_cut = rem_total[GAP_W+1] ? '0 : rem_total[REM_W-1:0];
  assign check_arm = s3_check_q & ($signed(rem_total) <= $signed((GAP_W+2)'(REM_INIT)));
  assign rem_load = s3_live & (cut_current | s3_check_q);
  assign rem_load_value = (s3_check_q & ~check_arm) ? REM_INIT : rem_cut;
  assign rem_load_near = rem_load_value <= REM_W'(delta_next);

  always_ff @(posedge clk) begin
    s4_store_q <= ~s3_check_q & ~cut_current;
    s4_arm_q <= cut_current | cut_entry | check_arm;
    s4_switch_q <= s3_first_q;
    s4_gates_q <= fetched[WORD_W-1:INTERVAL_W];
    s4_len_q <= cut_entry ? cut_len : interval;
    s4_rel_q <= fill_rel_q - REM_W'(delta_q);
  end

  // Stage 4: the new entry ends its length after the one it follows.
  assign fill_end = s4_rel_q + REM_W'(s4_len_q) - REM_W'(delta_q);
  assign fill_near = $signed(fill_end) <= $signed(REM_W'(delta_next));

endmodule
