// Gate calendar

module oru_calendar
  import oru_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        hold,
  input  logic                                        clock_gate_test,

  // time
  input  logic [63:0]                                 time_ns,

  // list control
  input  logic [NUM_PORTS-1:0][ENTRY_W-1:0]           admin_last,
  input  logic [NUM_PORTS-1:0][63:0]                  admin_base,
  input  logic [NUM_PORTS-1:0]                        change_req,
  output logic [NUM_PORTS-1:0]                        change_pending,
  output logic [NUM_PORTS-1:0]                        oper_valid,
  output logic [NUM_PORTS-1:0]                        oper_sel,
  output logic [NUM_PORTS-1:0][ENTRY_W-1:0]           oper_last,
  output logic [NUM_PORTS-1:0][ENTRY_W-1:0]           oper_entry,

  // host list access
  input  logic                                        host_req,
  input  logic                                        host_write,
  input  logic                                        host_oper,
  input  logic [PORT_W-1:0]                           host_port,
  input  logic [ENTRY_W-1:0]                          host_entry,
  input  logic [WORD_W-1:0]                           host_wdata,
  output logic                                        host_ack,
  output logic [WORD_W-1:0]                           host_rdata,
  output logic                                        host_error,

  // gate state to the matcher
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]       gate_open,
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][1:0]  gate_sel,
  output logic [NUM_PORTS-1:0][WIN_W-1:0]             gate_short,
  output logic [NUM_PORTS-1:0][WIN_W-1:0]             gate_long,
  output logic [NUM_PORTS-1:0][WIN_W-1:0]             gate_base,

  // calendar memories
  output logic [1:0]                                  cal_men,
  output logic [1:0]                                  cal_wen,
  output logic [1:0][ADDR_W-1:0]                      cal_addr,
  output logic [1:0][WORD_W-1:0]                      cal_din,
  input  logic [1:0][WORD_W-1:0]                      cal_dout_q
);

  // entry ends in ns from the schedule time, signed
  localparam int REM_W = 27;

  // The base distance is kept in bytes up to twice the window, so that a
  // count of the window's maximum is still exact when it starts to fall.
  localparam int BYTES_W = WIN_W + 1;

  // base distance in ns, signed and saturated
  localparam int GAP_W = 28;

  // virtual time step per cycle, and the low bits of time_ns whose increment shows a step
  localparam int DELTA_W = 4;
  localparam int STEADY_W = 12;
  localparam int LOW_W = 8;
  localparam logic [DELTA_W-1:0] DELTA_MAX = 4'd12;

  // operations of the shared read path
  localparam logic [1:0] OP_FETCH = 2'd0;
  localparam logic [1:0] OP_CHECK = 2'd1;
  localparam logic [1:0] OP_SCAN = 2'd2;
  localparam logic [1:0] OP_SEARCH = 2'd3;

  // list search
  localparam int CYCLE_W = 30;
  localparam int POS_W = CYCLE_W + 1;
  localparam int LEAD_W = 16;
  localparam int CHANGE_MARGIN_NS = 4096;

  localparam logic [3:0] SEARCH_IDLE = 4'd0;
  localparam logic [3:0] SEARCH_START = 4'd1;
  localparam logic [3:0] SEARCH_LOW = 4'd2;
  localparam logic [3:0] SEARCH_HIGH = 4'd3;
  localparam logic [3:0] SEARCH_DECIDE = 4'd4;
  localparam logic [3:0] SEARCH_SUM = 4'd5;
  localparam logic [3:0] SEARCH_DIVIDE = 4'd6;
  localparam logic [3:0] SEARCH_FIX = 4'd7;
  localparam logic [3:0] SEARCH_PREPARE = 4'd8;
  localparam logic [3:0] SEARCH_WALK = 4'd9;
  localparam logic [3:0] SEARCH_TIME_LOW = 4'd10;
  localparam logic [3:0] SEARCH_TIME_HIGH = 4'd11;
  localparam logic [3:0] SEARCH_STORE = 4'd12;
  localparam logic [3:0] SEARCH_OPERAND = 4'd13;
  localparam logic [3:0] SEARCH_HAND = 4'd14;
  localparam logic [3:0] SEARCH_LEAD = 4'd15;

  localparam logic [1:0] JOB_OPER = 2'd0;
  localparam logic [1:0] JOB_ADMIN = 2'd1;
  localparam logic [1:0] JOB_CROSS = 2'd2;
  localparam logic [1:0] JOB_TIME = 2'd3;

  // compensation of the decision pipeline
  localparam int LEAD_NS = 8 * TIME_LEAD_CYCLES;

  // A port without a list has one open entry without end. While its change
  // is pending, that entry ends at the base once the base is this close, and
  // is held this long before.
  localparam logic [REM_W-1:0] REM_CAP = REM_W'(1 << 24);

  localparam logic [INTERVAL_W-1:0] MIN_INTERVAL = INTERVAL_W'(MIN_INTERVAL_NS);

  // saturate ns to window bytes
  function automatic logic [WIN_W-1:0] window_bytes(input logic [REM_W-1:0] ns);
    if (ns[REM_W-1]) begin
      return '0;
    end else if (|ns[REM_W-2:WIN_W+3]) begin
      return '1;
    end else begin
      return ns[WIN_W+2:3];
    end
  endfunction

  // time register and virtual time
  logic [63:0]        time_q;
  logic [63:0]        virtual_q;
  logic [DELTA_W-1:0] delta_q;
  logic [DELTA_W:0]   delta_pair_q;
  logic [DELTA_W-1:0] delta_d;
  logic [7:0]         lag_low;
  logic               lag_small;
  logic               near_q;
  logic               ahead_q;
  logic               far_q;
  logic [1:0]         jump_wait_q;
  logic               jump;
  logic               active;
  logic               synced_d;
  logic [STEADY_W-1:0] time_low_q;
  logic [63:STEADY_W] time_high_q;
  logic [63:STEADY_W] time_high_next_q;
  logic [STEADY_W-1:0] time_step;
  logic               time_wrap;
  logic               high_same;
  logic               high_next;
  logic               steady;
  logic               synced_q;
  logic               synced_walk_q;
  logic [LOW_W:0]     virtual_low;
  logic [63:LOW_W]    high_next_q;
  logic [1:0]         high_moved_q;
  logic               low_full_q;
  logic               carry_wait;
  logic [1:0]         byte_step;

  // walker state seen by the engine
  logic [NUM_PORTS-1:0]              valid_all;
  logic [NUM_PORTS-1:0]              sel_all;
  logic [NUM_PORTS-1:0]              pending_all;
  logic [NUM_PORTS-1:0]              checked_all;
  logic [NUM_PORTS-1:0]              sdone_all;
  logic [NUM_PORTS-1:0]              cut_all;
  logic [NUM_PORTS-1:0]              next_valid_all;
  logic [NUM_PORTS-1:0]              next_cut_all;
  logic [NUM_PORTS-1:0]              next_first_all;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] entry_all;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] next_entry_all;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] last_all;
  logic [NUM_PORTS-1:0][REM_W-1:0]   rem_all;
  logic [NUM_PORTS-1:0][REM_W-1:0]   next_end_all;
  logic [NUM_PORTS-1:0]              fetch_want;
  logic [NUM_PORTS-1:0]              check_want;
  logic [NUM_PORTS-1:0]              place_want;
  logic [NUM_PORTS-1:0]              change;
  logic [NUM_PORTS-1:0]              kill;
  logic [NUM_PORTS-1:0]              fixed_all;
  logic [NUM_PORTS-1:0]              late_all;
  logic [NUM_PORTS-1:0]              lost_all;
  logic [NUM_PORTS-1:0]              job_want;
  logic [NUM_PORTS-1:0][63:0]        base_all;
  logic [NUM_PORTS-1:0][63:0]        change_all;

  // slot arbitration
  logic [PORT_W-1:0]    rr_q;
  logic [NUM_PORTS-1:0] want;
  logic                 want_fetch;
  logic                 want_check;
  logic                 want_place;
  logic [NUM_PORTS-1:0] want_above;
  logic [PORT_W-1:0]    pick_above;
  logic [PORT_W-1:0]    pick_any;
  logic [PORT_W-1:0]    pick;
  logic                 check_slot_q;
  logic                 fetch_take;
  logic                 scan_take;
  logic                 search_take;
  logic                 want_search;
  logic                 check_take;
  logic                 engine_take;
  logic                 host_new;
  logic                 host_side;
  logic                 host_bad;
  logic                 host_take;
  logic [3:0]           host_wait_q;

  // read target of the issued operation
  logic [ENTRY_W-1:0]   tail_entry;
  logic                 tail_cut;
  logic                 tail_first;
  logic [ENTRY_W-1:0]   target_entry;
  logic                 target_side;
  logic                 target_first;
  logic                 target_check;

  // admin list scan
  logic                 scan_active_q;
  logic                 scan_final_q;
  logic [PORT_W-1:0]    scan_port_q;
  logic [ENTRY_W-1:0]   scan_entry_q;
  logic                 scan_want;
  logic [NUM_PORTS-1:0] scan_need;
  logic [PORT_W-1:0]    scan_next;
  logic                 scan_last;

  // issue stage
  logic                 issue_valid_q;
  logic                 issue_host_q;
  logic [1:0]           issue_op_q;
  logic [PORT_W-1:0]    issue_port_q;
  logic [ENTRY_W-1:0]   issue_entry_q;
  logic                 issue_last_q;
  logic                 issue_search_q;
  logic                 issue_read;

  // memory registers
  logic [1:0]           mem_men_q;
  logic [1:0]           mem_wen_q;
  logic [ADDR_W-1:0]    mem_addr_q;

  // host pipeline
  logic                 host_s1_q;
  logic                 host_s2_q;
  logic                 host_ack_q;
  logic                 host_error_q;
  logic                 host_side1_q;
  logic                 host_side2_q;
  logic                 host_side3_q;

  // engine pipeline
  logic                 s1_valid_q;
  logic [1:0]           s1_op_q;
  logic [PORT_W-1:0]    s1_port_q;
  logic [ENTRY_W-1:0]   s1_entry_q;
  logic                 s1_side_q;
  logic                 s1_first_q;
  logic                 s1_check_q;
  logic                 s1_last_q;
  logic                 s1_search_q;
  logic                 s2_valid_q;
  logic [1:0]           s2_op_q;
  logic [PORT_W-1:0]    s2_port_q;
  logic [ENTRY_W-1:0]   s2_entry_q;
  logic                 s2_side_q;
  logic                 s2_first_q;
  logic                 s2_check_q;
  logic                 s2_last_q;
  logic                 s2_search_q;
  logic                 s3_valid_q;
  logic [1:0]           s3_op_q;
  logic [PORT_W-1:0]    s3_port_q;
  logic [ENTRY_W-1:0]   s3_entry_q;
  logic                 s3_side_q;
  logic                 s3_first_q;
  logic                 s3_check_q;
  logic                 s3_last_q;
  logic                 s3_search_q;
  logic                 s4_valid_q;
  logic [1:0]           s4_op_q;
  logic [PORT_W-1:0]    s4_port_q;
  logic [ENTRY_W-1:0]   s4_entry_q;
  logic                 s4_first_q;
  logic                 s4_last_q;
  logic                 s4_cut_q;
  logic                 s4_load_q;
  logic                 s4_base_q;
  logic                 s4_search_q;
  logic                 s4_passed_q;
  logic [NUM_CLASSES-1:0] s4_gates_q;
  logic [REM_W-1:0]     s4_value_q;
  logic [15:0]          s4_gap_q;

  // shared subtractor
  logic                 base_use;
  logic [63:0]          minuend;
  logic [32:0]          low_difference;
  logic [31:0]          high_difference;
  logic [31:0]          low_q;
  logic                 borrow_q;
  logic                 high_zero_q;
  logic                 high_one_q;
  logic                 high_ones_q;
  logic                 high_sign_q;
  logic                 base_used_q;
  logic                 within_high;
  logic                 within_low;
  logic                 behind;
  logic                 gap_over;
  logic                 gap_under;
  logic                 within_lag;
  logic [GAP_W-1:0]     gap_clamped;
  logic [GAP_W-1:0]     gap_q;

  // completion
  logic [WORD_W-1:0]     fetched;
  logic [INTERVAL_W-1:0] interval;
  logic [GAP_W-1:0]      tail_now_q;
  logic                  short_word;
  logic [REM_W-1:0]      tail_now;
  logic [REM_W-1:0]      reach_word;
  logic [REM_W-1:0]      reach_min;
  logic                  within_length;
  logic [REM_W-1:0]      reach;
  logic [GAP_W-1:0]      distance;
  logic                  open_check;
  logic                  cut_here;
  logic                  reach_check;
  logic                  cut;
  logic [REM_W-1:0]      value;
  logic [15:0]           gap_near;
  logic                  done;
  logic [REM_W-1:0]      bus_value;
  logic [5:0]            bus_need;
  logic [1:0]            bus_step;
  logic [BYTES_W-1:0]    bus_bytes;
  logic                  passed;

  // list search
  logic [3:0]             search_state_q;
  logic [PORT_W-1:0]      search_port_q;
  logic [1:0]             search_job_q;
  logic                   search_side_q;
  logic [ENTRY_W-1:0]     search_last_q;
  logic [ENTRY_W-1:0]     search_entry_q;
  logic                   search_issued_q;
  logic [63:0]            search_time_q;
  logic [12:0]            search_lead_ns;
  logic [63:0]            search_operand;
  logic [32:0]            search_low;
  logic [32:0]            search_lead_sum;
  logic [1:0]             search_carry_q;
  logic [63:0]            search_diff_q;
  logic [CYCLE_W:0]       search_remainder;
  logic                   search_negative_q;
  logic [5:0]             search_count_q;
  logic [CYCLE_W-1:0]     search_rest_q;
  logic [CYCLE_W:0]       search_trial;
  logic [CYCLE_W-1:0]     search_cycle_q;
  logic [CYCLE_W-1:0]     search_sum_q;
  logic [NUM_CLASSES-1:0] search_gates_q;
  logic [CYCLE_W-1:0]     search_phase_q;
  logic [INTERVAL_W-1:0]  search_offset_q;
  logic [POS_W-INTERVAL_W-1:0] search_above_q;
  logic                   search_up_q;
  logic                   search_down_q;
  logic                   search_within;
  logic [INTERVAL_W:0]    search_start;
  logic [INTERVAL_W+1:0]  search_step;
  (* keep *) logic [INTERVAL_W+1:0] search_step_on;
  (* keep *) logic [INTERVAL_W+1:0] search_step_back;
  logic [LEAD_W-1:0]      search_lead_q;
  logic [PORT_W-1:0]      search_next;
  logic                   search_abort;
  logic                   search_return;
  logic [CYCLE_W-1:0]     search_end;
  logic                   search_found;
  logic [CYCLE_W-1:0]     search_phase;
  logic [32:0]            search_time_low;
  logic [31:0]            search_high;
  logic [31:0]            search_high_z;
  logic [2:0]             search_high_k;
  logic [31:0]            search_high_s;
  logic [31:0]            search_high_c;
  logic [31:0]            search_time_high;
  logic                   search_low_carry;
  logic                   search_word_q;
  logic [INTERVAL_W-1:0]  search_length_q;
  logic [NUM_CLASSES-1:0] search_word_gates_q;
  logic [ENTRY_W-1:0]     search_word_entry_q;
  logic                   search_word_last_q;
  logic                   search_hand_q;
  logic                   search_inject;
  logic [REM_W-1:0]       search_hand_value_q;
  (* keep *) logic [REM_W-1:0] search_hand_found;
  (* keep *) logic [REM_W-1:0] search_hand_held;
  logic [NUM_CLASSES-1:0] search_hand_gates_q;
  logic [ENTRY_W-1:0]     search_hand_entry_q;
  logic [63:0]            minuend_q;
  logic [NUM_PORTS-1:0]   search_none;
  logic [NUM_PORTS-1:0]   search_timed;

  // sample time at the pin
  always_ff @(posedge clk) begin
    time_q <= time_ns;
    time_low_q <= time_q[STEADY_W-1:0];
    time_high_q <= time_q[63:STEADY_W];
    time_high_next_q <= time_q[63:STEADY_W] + 1'b1;
  end

  // The lag measurement is two cycles old and can be older, so every step of
  // time_ns is also caught in its increment. Such a step clears the measured
  // nearness until the next measurement. The upper bits must equal the
  // previous sample's, or its prepared increment when the low bits wrap, so
  // that a step by a multiple of 4,096 ns is not taken for a normal one.
  assign time_step = time_q[STEADY_W-1:0] - time_low_q;
  assign time_wrap = time_q[STEADY_W-1:0] < time_low_q;
  assign high_same = time_q[63:STEADY_W] == time_high_q;
  assign high_next = time_q[63:STEADY_W] == time_high_next_q;
  assign steady = (time_step <= STEADY_W'(DELTA_MAX)) & (time_wrap ? high_next : high_same);

  // Virtual time follows time_ns by at most 12 ns a cycle and never goes
  // back, so the walkers can fetch their entries after a forward step and keep
  // the schedule aligned to time_ns. With no list and no change on any port
  // it is loaded directly.
  assign active = |(valid_all | pending_all);
  assign lag_low = time_q[7:0] - virtual_q[7:0];
  assign lag_small = lag_low <= 8'(DELTA_MAX);

  // The low byte of the lag is exact while the full lag, checked on the
  // shared subtractor a few cycles earlier, was within 128 ns. The upper
  // bits take their prepared increment, which is two cycles behind after
  // they change, so a step that would carry then waits.
  assign carry_wait = (|high_moved_q) & (virtual_q[LOW_W-1:0] > LOW_W'(255 - DELTA_MAX));

  // A large step sets virtual time to time_ns at once, and every walker with
  // a list or a change is then placed again by the list search.
  assign jump = active & ~hold & far_q;

  always_comb begin
    if (hold | ~active | carry_wait | jump) begin
      delta_d = '0;
    end else if (near_q & lag_low[7]) begin
      delta_d = '0;
    end else if (near_q & lag_small) begin
      delta_d = lag_low[DELTA_W-1:0];
    end else if (near_q | ahead_q) begin
      delta_d = DELTA_MAX;
    end else begin
      delta_d = '0;
    end
  end

  assign synced_d = ~active | (near_q & ~lag_low[7] & lag_small & ~hold & ~carry_wait & steady);

  assign virtual_low = {1'b0, virtual_q[LOW_W-1:0]} + {{(LOW_W-DELTA_W+1){1'b0}}, delta_d};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      virtual_q <= '0;
      high_moved_q <= 2'b11;
      delta_q <= '0;
      delta_pair_q <= '0;
      synced_q <= 1'b1;
      synced_walk_q <= 1'b1;
    end else begin
      if (!active || jump) begin
        virtual_q <= time_q;
      end else if (virtual_low[LOW_W]) begin
        virtual_q <= {high_next_q, virtual_low[LOW_W-1:0]};
      end else begin
        virtual_q[LOW_W-1:0] <= virtual_low[LOW_W-1:0];
      end
      high_moved_q <= {high_moved_q[0], ~active | jump | virtual_low[LOW_W]};
      delta_q <= delta_d;
      delta_pair_q <= {1'b0, delta_d} + {1'b0, delta_q};
      synced_q <= synced_d;
      synced_walk_q <= synced_q;
    end
  end

  // prepare the increment of the upper bits, the upper half a cycle later
  always_ff @(posedge clk) begin
    high_next_q[LOW_W+27:LOW_W] <= virtual_q[LOW_W+27:LOW_W] + 1'b1;
    low_full_q <= &virtual_q[LOW_W+27:LOW_W];
    high_next_q[63:LOW_W+28] <= virtual_q[63:LOW_W+28] + 28'(low_full_q);
  end

  // bytes a byte count loses in one step, rounded up
  assign byte_step = {delta_q > 4'd8, (delta_q != '0) & (delta_q <= 4'd8)};

  // accept change requests
  assign change = change_req & ~pending_all;
  assign kill = change | search_timed | {NUM_PORTS{hold | jump}};

  // gate walkers
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_walker
    // list and entry
    logic                   valid_q;
    logic                   sel_q;
    logic [ENTRY_W-1:0]     last_q;
    logic [ENTRY_W-1:0]     entry_q;
    logic [NUM_CLASSES-1:0] gates_q;
    logic                   cut_q;

    // change
    logic                   pending_q;
    logic                   checked_q;
    logic [BYTES_W-1:0]     base_bytes_q;

    // unlimited window and admin list scan
    logic [NUM_CLASSES-1:0] umask_q;
    logic                   full_q;
    logic [NUM_CLASSES-1:0] smask_q;
    logic                   sdone_q;

    // Ends of the current and the lookahead entry in ns from the schedule
    // time. Both move with virtual time.
    logic [REM_W-1:0]       rem_q;
    logic [REM_W-1:0]       next_end_q;
    logic                   next_valid_q;
    logic [NUM_CLASSES-1:0] next_gates_q;
    logic [ENTRY_W-1:0]     next_entry_q;
    logic                   next_cut_q;
    logic                   next_first_q;
    logic                   busy_q;
    logic                   checking_q;

    // The entry after the lookahead is read as soon as there is room for it
    // and held here until the current entry ends. A read issued only just in
    // time would miss the end whenever several walkers' entries end together
    // and wait for the one read slot.
    logic                   stage_valid_q;
    logic [NUM_CLASSES-1:0] stage_gates_q;
    logic [ENTRY_W-1:0]     stage_entry_q;
    logic                   stage_cut_q;
    logic                   stage_first_q;
    logic [REM_W-1:0]       stage_end_q;

    // step
    logic                   ends;
    logic                   advance;
    logic                   switching;
    logic                   wrap;
    logic                   changing;
    logic                   done_here;
    logic                   fetched_here;
    logic                   fill;
    logic                   stage_fill;
    logic                   promote;
    logic                   check_load;
    logic                   base_load;
    logic                   scan_done;
    logic [REM_W-1:0]       rem_step;
    logic [REM_W-1:0]       next_step;
    logic [REM_W-1:0]       stage_step;
    logic [BYTES_W-1:0]     bytes_step;
    logic                   expired;
    logic                   closed;

    // place in the schedule after a step or a base in the past
    logic                   lost_q;
    logic                   late_q;
    logic                   fixed_q;
    logic                   restart;
    logic                   searched;
    logic                   handing;
    logic                   placed;
    logic                   passed_here;
    logic                   base_clk;
    logic                   change_clk;
    logic [63:0]            base_q;
    logic [63:0]            change_q;

    assign changing = change[p];
    assign done_here = s4_valid_q & (s4_port_q == PORT_W'(p)) & ~kill[p];
    assign fetched_here = done_here & (s4_op_q == OP_FETCH);
    assign fill = fetched_here & (~next_valid_q | advance);
    assign stage_fill = fetched_here & next_valid_q & ~advance;
    assign check_load = done_here & (s4_op_q == OP_CHECK) & s4_load_q;
    assign base_load = done_here & s4_base_q;
    assign scan_done = done_here & (s4_op_q == OP_SCAN);
    assign restart = changing | jump | search_timed[p];
    assign searched = done_here & s4_search_q;
    assign placed = done_here & (s4_op_q == OP_CHECK) & ~s4_passed_q;
    assign passed_here = done_here & (s4_op_q == OP_CHECK) & s4_passed_q;

    // The current entry has ended once its end is within this step.
    assign ends = rem_q[REM_W-1] | ((rem_q[REM_W-2:DELTA_W] == '0) & (rem_q[DELTA_W-1:0] <= delta_q));
    assign advance = ends & next_valid_q;
    assign promote = advance & stage_valid_q;
    assign switching = advance & next_first_q;
    assign wrap = ~next_first_q & (next_entry_q == '0);

    // move both ends and the base distance with virtual time
    assign rem_step = rem_q - REM_W'(delta_q);
    assign next_step = next_end_q - REM_W'(delta_q);
    assign stage_step = stage_end_q - REM_W'(delta_q);
    assign bytes_step = (base_bytes_q >= BYTES_W'(byte_step)) ? base_bytes_q - BYTES_W'(byte_step) : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rem_q <= '0;
        next_end_q <= '0;
        stage_end_q <= '0;
        base_bytes_q <= '0;
      end else begin
        if (jump | (passed_here & fixed_q)) begin
          rem_q <= '0;
        end else if (check_load) begin
          rem_q <= bus_value;
        end else if (advance) begin
          rem_q <= next_step;
        end else begin
          rem_q <= rem_step;
        end
        if (fill) begin
          next_end_q <= bus_value;
        end else if (promote) begin
          next_end_q <= stage_step;
        end else begin
          next_end_q <= next_step;
        end
        stage_end_q <= stage_fill ? bus_value : stage_step;
        base_bytes_q <= base_load ? bus_bytes : bytes_step;
      end
    end

    // follow the entry, list and change
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        sel_q <= 1'b0;
        last_q <= '0;
        entry_q <= '0;
        gates_q <= '1;
        cut_q <= 1'b0;
        pending_q <= 1'b0;
        checked_q <= 1'b0;
        umask_q <= '0;
        full_q <= 1'b0;
        smask_q <= '1;
        sdone_q <= 1'b0;
        next_valid_q <= 1'b0;
        next_gates_q <= '0;
        next_entry_q <= '0;
        next_cut_q <= 1'b0;
        next_first_q <= 1'b0;
        busy_q <= 1'b0;
        checking_q <= 1'b0;
        lost_q <= 1'b0;
        late_q <= 1'b0;
        fixed_q <= 1'b0;
        stage_valid_q <= 1'b0;
        stage_gates_q <= '0;
        stage_entry_q <= '0;
        stage_cut_q <= 1'b0;
        stage_first_q <= 1'b0;
      end else begin
        // take the lookahead entry
        if (advance) begin
          gates_q <= next_gates_q;
          entry_q <= next_entry_q;
          cut_q <= next_cut_q;
          if (switching) begin
            umask_q <= sdone_q ? smask_q : next_gates_q;
            full_q <= sdone_q;
          end else begin
            umask_q <= umask_q & next_gates_q;
            full_q <= full_q | wrap;
          end
        end

        // make the admin list operational
        if (switching) begin
          valid_q <= 1'b1;
          sel_q <= ~sel_q;
          last_q <= admin_last[p];
        end

        if (changing) begin
          pending_q <= 1'b1;
        end else if (switching) begin
          pending_q <= 1'b0;
        end

        // store a fetched entry as the lookahead, or behind it
        if (fill) begin
          next_gates_q <= s4_gates_q;
          next_entry_q <= s4_entry_q;
          next_cut_q <= s4_cut_q;
          next_first_q <= s4_first_q;
        end else if (promote) begin
          next_gates_q <= stage_gates_q;
          next_entry_q <= stage_entry_q;
          next_cut_q <= stage_cut_q;
          next_first_q <= stage_first_q;
        end
        next_valid_q <= ~restart & (fill | promote | (next_valid_q & ~advance));

        if (stage_fill) begin
          stage_gates_q <= s4_gates_q;
          stage_entry_q <= s4_entry_q;
          stage_cut_q <= s4_cut_q;
          stage_first_q <= s4_first_q;
        end
        stage_valid_q <= ~restart & (stage_fill | (stage_valid_q & ~advance));

        // place the base in the current entry
        if (restart) begin
          checked_q <= 1'b0;
        end else if (placed) begin
          checked_q <= 1'b1;
        end
        if (jump) begin
          cut_q <= 1'b0;
        end else if (check_load & s4_cut_q) begin
          cut_q <= 1'b1;
        end

        // fix the change time
        if (changing | switching) begin
          fixed_q <= 1'b0;
        end else if (placed | search_timed[p]) begin
          fixed_q <= 1'b1;
        end

        // A placing check that finds the base passed leaves the change time to
        // the search, and the walker goes on in the old list meanwhile. A
        // fixed change time found passed takes effect through a search. A jump
        // drops the job, because the check must run again at the new time.
        if (passed_here & ~fixed_q) begin
          late_q <= 1'b1;
        end else if (search_timed[p] | jump) begin
          late_q <= 1'b0;
        end
        lost_q <= (jump & (valid_q | pending_q)) | (passed_here & fixed_q) | (lost_q & ~searched & ~search_none[p]);

        // take the classes that the search found open in every entry
        if (searched & ~s4_first_q) begin
          umask_q <= search_gates_q;
          full_q <= 1'b1;
        end

        // AND the gates of the admin list
        if (changing) begin
          smask_q <= '1;
          sdone_q <= 1'b0;
        end else if (scan_done) begin
          smask_q <= smask_q & s4_gates_q;
          sdone_q <= sdone_q | s4_last_q;
        end else if (searched & s4_first_q) begin
          smask_q <= smask_q & search_gates_q;
          sdone_q <= 1'b1;
        end

        // Keep one fetch and one check of the port in flight. A repeated check
        // only refreshes the base distance, so it may run beside a fetch.
        busy_q <= ~kill[p] & ((busy_q & ~(done_here & (s4_op_q == OP_FETCH))) | (fetch_take & (pick == PORT_W'(p))));
        checking_q <= ~kill[p] & ((checking_q & ~(done_here & (s4_op_q == OP_CHECK))) | (check_take & (pick == PORT_W'(p))));
      end
    end

    // request fetches and base checks
    assign fetch_want[p] = ~busy_q & ~hold & ~lost_q & (valid_q | pending_q) & (checked_q | ~pending_q | late_q) &
                           (valid_q | cut_q | next_valid_q) & ~stage_valid_q & (~next_valid_q | synced_walk_q);
    assign check_want[p] = ~busy_q & ~checking_q & ~hold & ~lost_q & ~late_q & pending_q & (checked_q | ~next_valid_q);
    assign place_want[p] = check_want[p] & ~checked_q;

    // show the state to the engine
    assign valid_all[p] = valid_q;
    assign sel_all[p] = sel_q;
    assign pending_all[p] = pending_q;
    assign checked_all[p] = checked_q;
    assign fixed_all[p] = fixed_q;
    assign late_all[p] = late_q;
    assign lost_all[p] = lost_q;
    assign base_all[p] = base_q;
    assign change_all[p] = change_q;
    assign sdone_all[p] = sdone_q;
    assign cut_all[p] = cut_q;
    assign next_valid_all[p] = next_valid_q;
    assign next_cut_all[p] = next_cut_q;
    assign next_first_all[p] = next_first_q;
    assign entry_all[p] = entry_q;
    assign next_entry_all[p] = next_entry_q;
    assign last_all[p] = last_q;
    assign rem_all[p] = rem_q;
    assign next_end_all[p] = next_end_q;

    // Mask a port in the cycle in which it takes the search's entry, because
    // its lost flag clears only at the next edge and the idle search would
    // otherwise start a job for it again. A request in that cycle drops the
    // entry, so it leaves the port wanted. A jump or hold needs no term here,
    // because it stops the search. The terms are registered to keep the
    // search's own decode off this path.
    assign handing = s4_search_q & (s4_port_q == PORT_W'(p)) & ~changing;
    assign job_want[p] = (lost_q & ~handing) | late_q;

    // report the list status
    assign change_pending[p] = pending_q;
    assign oper_valid[p] = valid_q;
    assign oper_sel[p] = sel_q;
    assign oper_last[p] = last_q;
    assign oper_entry[p] = entry_q;

    // Gates close after a step of time_ns, until a change request has placed
    // its base, and while an ended entry waits for its successor, because the
    // walker then cannot bound the window.
    assign expired = rem_q[REM_W-1] | (rem_q == '0);
    assign closed = ((valid_q | pending_q) & ~synced_walk_q) | (pending_q & ~checked_q) | ((valid_q | cut_q) & expired) |
                    lost_q | late_q;

    // Clock gates replace the hold muxes of the rarely loaded base and change
    // time.
    oru_clock_gate u_base_gate (
      .clk(clk),
      .enable(switching),
      .test_enable(clock_gate_test),
      .gclk(base_clk)
    );

    oru_clock_gate u_change_gate (
      .clk(clk),
      .enable(changing | (search_timed[p] & (search_state_q == SEARCH_STORE))),
      .test_enable(clock_gate_test),
      .gclk(change_clk)
    );

    // The times have no reset, since they are read only while the port has a
    // list or a change. This also keeps their gated clocks off the reset
    // bypass's port registers.
    always_ff @(posedge base_clk) begin
      base_q <= change_q;
    end

    always_ff @(posedge change_clk) begin
      change_q <= changing ? admin_base[p] : search_time_q;
    end

    // drive the window of each class
    assign gate_short[p] = window_bytes(rem_q);
    assign gate_long[p] = window_bytes(next_end_q);
    assign gate_base[p] = (pending_q & ~base_bytes_q[WIN_W]) ? base_bytes_q[WIN_W-1:0] : '1;

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
      logic unlimited;
      logic to_base;
      logic to_next;

      assign unlimited = ~pending_q & (~valid_q | (full_q & umask_q[c]));
      assign to_base = pending_q & valid_q & ~cut_q & full_q & umask_q[c];
      assign to_next = next_valid_q & next_gates_q[c];

      assign gate_open[p][c] = gates_q[c] & ~closed;
      assign gate_sel[p][c] = (unlimited | to_base) ? {1'b1, unlimited} : {1'b0, to_next};
    end
  end

  // Walker fetches go first, then the check that places a new base, the list
  // search, the host, the other base checks and the admin list scan. A host
  // access that has waited 8 cycles takes the slot. Repeated checks never
  // take two cycles in a row, so the shared subtractor also follows the lag
  // of virtual time.
  assign want_fetch = |fetch_want;
  assign want_place = |place_want;
  assign want_check = check_slot_q & (|check_want);

  always_comb begin
    if (want_fetch) begin
      want = fetch_want;
    end else if (want_place) begin
      want = place_want;
    end else begin
      want = check_want;
    end
  end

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

  assign pick = (|want_above) ? pick_above : pick_any;

  assign host_new = host_req & ~issue_host_q & ~host_s1_q & ~host_s2_q & ~host_ack_q;
  assign host_side = host_oper ? sel_all[host_port] : ~sel_all[host_port];
  assign host_bad = hold | (host_write & host_oper) | (host_write & ~host_oper & pending_all[host_port]);
  assign host_take = host_new & ~host_bad & (host_wait_q[3] | ~(want_fetch | want_place | want_search));
  assign fetch_take = ~hold & ~host_take & want_fetch;
  assign check_take = ~hold & ~host_take & ~want_fetch & (want_place | (want_check & ~want_search));
  assign search_take = ~hold & ~host_take & ~want_fetch & ~want_place & want_search;
  assign scan_take = ~hold & ~host_take & ~want_fetch & ~want_place & ~want_check & ~want_search & scan_want;
  assign engine_take = fetch_take | scan_take | check_take;

  // register the choice of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_host_q <= 1'b0;
      issue_search_q <= 1'b0;
    end else begin
      issue_valid_q <= engine_take & ~kill[scan_take ? scan_port_q : pick];
      issue_host_q <= host_take;
      issue_search_q <= search_take & ~search_abort & ~search_found;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_take) begin
      issue_op_q <= OP_SCAN;
      issue_port_q <= scan_port_q;
    end else if (search_take) begin
      issue_op_q <= OP_SEARCH;
      issue_port_q <= search_port_q;
    end else begin
      issue_op_q <= check_take ? OP_CHECK : OP_FETCH;
      issue_port_q <= pick;
    end
    issue_entry_q <= search_take ? search_entry_q : scan_entry_q;
    issue_last_q <= search_take ? (search_entry_q == search_last_q) : scan_last;
  end

  // A cut entry is followed by the admin list's entry 0, and that entry by
  // the next one of the admin list. Other entries follow in their own list.
  // A scan reads the admin list.
  assign tail_entry = next_valid_all[issue_port_q] ? next_entry_all[issue_port_q] : entry_all[issue_port_q];
  assign tail_cut = next_valid_all[issue_port_q] ? next_cut_all[issue_port_q] : cut_all[issue_port_q];
  assign tail_first = next_valid_all[issue_port_q] & next_first_all[issue_port_q];

  always_comb begin
    if (issue_op_q == OP_SCAN || issue_op_q == OP_SEARCH) begin
      target_entry = issue_entry_q;
    end else if (tail_cut) begin
      target_entry = '0;
    end else if (tail_first) begin
      target_entry = ENTRY_W'(admin_last[issue_port_q] != '0);
    end else if (tail_entry == last_all[issue_port_q]) begin
      target_entry = '0;
    end else begin
      target_entry = tail_entry + 1'b1;
    end
  end

  assign target_side = (issue_op_q == OP_SEARCH) ? search_side_q : sel_all[issue_port_q] ^ (tail_cut | tail_first | (issue_op_q == OP_SCAN));
  assign target_first = tail_cut;
  assign target_check = pending_all[issue_port_q] & ~late_all[issue_port_q] & ~tail_cut & ~tail_first;

  // Scan one pending port's admin list at a time, in slots nobody else
  // wants. The scan stops when the change takes effect.
  assign scan_need = pending_all & ~sdone_all;

  always_comb begin
    scan_next = '0;
    for (int q = NUM_PORTS - 1; q >= 0; q--) begin
      if (scan_need[q]) begin
        scan_next = PORT_W'(q);
      end
    end
  end

  assign scan_want = scan_active_q & ~scan_final_q & pending_all[scan_port_q];
  assign scan_last = scan_entry_q == admin_last[scan_port_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active_q <= 1'b0;
      scan_final_q <= 1'b0;
      scan_port_q <= '0;
      scan_entry_q <= '0;
    end else begin
      if (hold | jump | (scan_active_q & ~pending_all[scan_port_q])) begin
        scan_active_q <= 1'b0;
      end else if (!scan_active_q) begin
        scan_active_q <= |scan_need;
        scan_final_q <= 1'b0;
        scan_port_q <= scan_next;
        scan_entry_q <= '0;
      end else if (scan_take) begin
        scan_final_q <= scan_last;
        scan_entry_q <= scan_entry_q + 1'b1;
      end else if (scan_final_q & done & (s4_op_q == OP_SCAN) & s4_last_q) begin
        scan_active_q <= 1'b0;
      end
    end
  end

  // count the host wait, remember the last port and space the checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= '0;
      rr_q <= '0;
      check_slot_q <= 1'b0;
    end else begin
      if (host_new & ~host_bad & ~host_take) begin
        host_wait_q <= host_wait_q + {3'b000, ~host_wait_q[3]};
      end else begin
        host_wait_q <= '0;
      end

      if (fetch_take | check_take) begin
        rr_q <= pick;
      end

      check_slot_q <= ~check_take;
    end
  end

  // drive the memories
  assign issue_read = (issue_valid_q & (issue_op_q != OP_CHECK) & ~kill[issue_port_q]) | (issue_search_q & ~search_abort);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men_q <= '0;
      mem_wen_q <= '0;
    end else begin
      mem_men_q <= '0;
      mem_wen_q <= '0;
      if (issue_host_q & ~hold) begin
        mem_men_q[host_side] <= 1'b1;
        mem_wen_q[host_side] <= host_write;
      end else if (issue_read) begin
        mem_men_q[target_side] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_host_q) begin
      mem_addr_q <= {host_port, host_entry};
    end else begin
      mem_addr_q <= {issue_port_q, target_entry};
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
      host_s1_q <= issue_host_q;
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

  // Carry the engine pipeline. A search result handed over in the cycle of a
  // jump holds the entry at the old time, so it is dropped with the job.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s1_search_q <= 1'b0;
      s2_search_q <= 1'b0;
      s3_search_q <= 1'b0;
      search_word_q <= 1'b0;
      s4_search_q <= 1'b0;
    end else begin
      s1_valid_q <= issue_valid_q & ~kill[issue_port_q];
      s2_valid_q <= s1_valid_q & ~kill[s1_port_q];
      s3_valid_q <= s2_valid_q & ~kill[s2_port_q];
      s4_valid_q <= (s3_valid_q & ~kill[s3_port_q]) | (search_inject & ~search_abort);
      s1_search_q <= issue_search_q & ~search_abort & ~search_found;
      s2_search_q <= s1_search_q & ~search_abort & ~search_found;
      s3_search_q <= s2_search_q & ~search_abort & ~search_found;
      search_word_q <= s3_search_q & ~search_abort & ~search_found;
      s4_search_q <= search_inject & ~search_abort;
    end
  end

  always_ff @(posedge clk) begin
    minuend_q <= change_all[issue_port_q];
    s1_op_q <= issue_op_q;
    s1_port_q <= issue_port_q;
    s1_entry_q <= target_entry;
    s1_side_q <= target_side;
    s1_first_q <= target_first;
    s1_check_q <= target_check;
    s1_last_q <= issue_last_q;
    s2_op_q <= s1_op_q;
    s2_port_q <= s1_port_q;
    s2_entry_q <= s1_entry_q;
    s2_side_q <= s1_side_q;
    s2_first_q <= s1_first_q;
    s2_check_q <= s1_check_q;
    s2_last_q <= s1_last_q;
    s3_op_q <= s2_op_q;
    s3_port_q <= s2_port_q;
    s3_entry_q <= s2_entry_q;
    s3_side_q <= s2_side_q;
    s3_first_q <= s2_first_q;
    s3_check_q <= s2_check_q;
    s3_last_q <= s2_last_q;
  end

  // Stage 1: the base against virtual time, in two halves whose join waits
  // a cycle. Without a base operation the subtractor measures the lag of
  // virtual time.
  assign base_use = s1_valid_q & ((s1_op_q == OP_CHECK) | ((s1_op_q == OP_FETCH) & s1_check_q));
  assign minuend = base_use ? minuend_q : time_q;
  assign low_difference = {1'b0, minuend[31:0]} - {1'b0, virtual_q[31:0]};
  assign high_difference = minuend[63:32] - virtual_q[63:32];

  always_ff @(posedge clk) begin
    low_q <= low_difference[31:0];
    borrow_q <= low_difference[32];
    high_zero_q <= high_difference == '0;
    high_one_q <= high_difference == 32'd1;
    high_ones_q <= &high_difference;
    high_sign_q <= high_difference[31];
    base_used_q <= base_use;
  end

  // Stage 2: join and saturate the halves, giving the distance to the base
  // in the walkers' time of the next cycle.
  assign within_high = (high_zero_q & ~borrow_q) | (high_one_q & borrow_q);
  assign within_low = (high_ones_q & ~borrow_q) | (high_zero_q & borrow_q);
  assign behind = high_sign_q | (high_zero_q & borrow_q);
  assign gap_over = within_high ? (|low_q[31:GAP_W-2]) : (~within_low & ~behind);
  assign gap_under = within_low ? ~(&low_q[31:GAP_W-2]) : (~within_high & behind);
  assign gap_clamped = gap_over ? {2'b00, {(GAP_W-2){1'b1}}} : (gap_under ? {2'b11, {(GAP_W-2){1'b0}}} : low_q[GAP_W-1:0]);

  always_ff @(posedge clk) begin
    gap_q <= gap_clamped - GAP_W'(LEAD_NS) - GAP_W'(delta_q);
  end

  // The two measurements in flight at a jump still hold the old virtual time,
  // so they are dropped.
  assign within_lag = (within_high & ~(|low_q[31:7])) | (within_low & (&low_q[31:7]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_q <= 1'b0;
      ahead_q <= 1'b0;
      far_q <= 1'b0;
      jump_wait_q <= '0;
    end else begin
      jump_wait_q <= {jump_wait_q[0], jump};
      if (jump || jump_wait_q != '0) begin
        near_q <= 1'b1;
        ahead_q <= 1'b0;
        far_q <= 1'b0;
      end else if (!base_used_q) begin
        near_q <= steady & within_lag;
        ahead_q <= ~behind;
        far_q <= ~within_lag;
      end else begin
        near_q <= steady & near_q;
      end
    end
  end

  // Take the end of the last known entry a cycle early, less the step by
  // which the walker moves it before the next stage, so that stage 3 starts
  // from the end in its own time. It is kept sign-extended to the width of
  // the base distance.
  always_ff @(posedge clk) begin
    tail_now_q <= GAP_W'($signed(next_valid_all[s2_port_q] ? next_end_all[s2_port_q] : rem_all[s2_port_q]))
                - GAP_W'(delta_q);
  end

  // Stage 3: the word is in the capture flops. The fetched entry ends its
  // length after the last known one, and is cut if the base comes first. A
  // check cuts the current entry, or for a port without a list the open
  // entry, at the base, and at once if the base has passed.
  assign fetched = cal_dout_q[s3_side_q];
  assign short_word = fetched[INTERVAL_W-1:0] < MIN_INTERVAL;
  assign interval = short_word ? MIN_INTERVAL : fetched[INTERVAL_W-1:0];

  // The entry's length is the interval raised to the minimum, or 0 for a
  // check. The word arrives late in the cycle, so the sum and the cut compare
  // each take the raw interval and the minimum side by side, and the raise
  // only selects a result: max(w, m) + t is w + t or m + t, and d <= max(w, m)
  // is d <= w or d <= m. The sum from the last known end needs no word.
  assign tail_now = tail_now_q[REM_W-1:0];
  assign reach_word = tail_now + REM_W'(fetched[INTERVAL_W-1:0]);
  assign reach_min = tail_now + REM_W'(MIN_INTERVAL);
  assign reach = (s3_op_q == OP_CHECK) ? tail_now : (short_word ? reach_min : reach_word);

  // The distance from the last known end to the base needs no word either.
  assign distance = gap_q - tail_now_q;
  assign within_length = (s3_op_q == OP_CHECK) ? ($signed(distance) <= $signed(GAP_W'(0))) :
                         (($signed(distance) <= $signed(GAP_W'(fetched[INTERVAL_W-1:0]))) |
                          ($signed(distance) <= $signed(GAP_W'(MIN_INTERVAL))));
  assign open_check = (s3_op_q == OP_CHECK) & ~valid_all[s3_port_q];
  assign reach_check = ~cut_all[s3_port_q] & (~checked_all[s3_port_q] | ~valid_all[s3_port_q]);
  assign cut_here = open_check ? ($signed(gap_q) <= $signed(GAP_W'(REM_CAP))) : within_length;
  assign cut = ((s3_op_q == OP_FETCH) ? s3_check_q : reach_check) & cut_here;
  assign passed = (s3_op_q == OP_CHECK) & ~checked_all[s3_port_q] & gap_q[GAP_W-1];

  always_comb begin
    if (cut & gap_q[GAP_W-1] & (s3_op_q == OP_CHECK)) begin
      value = '0;
    end else if (cut) begin
      value = gap_q[REM_W-1:0];
    end else if (open_check) begin
      value = REM_CAP;
    end else begin
      value = reach;
    end
  end
  assign gap_near = gap_q[GAP_W-1] ? '0 : ((|gap_q[GAP_W-2:16]) ? '1 : gap_q[15:0]);

  // A search result reaches its walker as a fetched lookahead entry, in a
  // cycle in which no other operation completes.
  always_ff @(posedge clk) begin
    if (search_inject) begin
      s4_op_q <= OP_FETCH;
      s4_port_q <= search_port_q;
      s4_entry_q <= search_hand_entry_q;
      s4_first_q <= search_job_q == JOB_ADMIN;
      s4_gates_q <= search_hand_gates_q;
      s4_value_q <= search_hand_value_q;
    end else begin
      s4_op_q <= s3_op_q;
      s4_port_q <= s3_port_q;
      s4_entry_q <= s3_entry_q;
      s4_first_q <= s3_first_q;
      s4_gates_q <= fetched[WORD_W-1:INTERVAL_W];
      s4_value_q <= value;
    end
    s4_last_q <= s3_last_q;
    s4_cut_q <= cut & ~passed & ~search_inject;
    s4_passed_q <= passed & ~search_inject;
    s4_load_q <= reach_check & ~passed;
    s4_base_q <= ((s3_op_q == OP_CHECK) | ((s3_op_q == OP_FETCH) & s3_check_q)) & pending_all[s3_port_q] & ~search_inject;
    s4_gap_q <= gap_near;
  end

  // take each word that the search reads into its own stage
  always_ff @(posedge clk) begin
    search_length_q <= interval;
    search_word_gates_q <= fetched[WORD_W-1:INTERVAL_W];
    search_word_entry_q <= s3_entry_q;
    search_word_last_q <= s3_last_q;
  end

  // Stage 4: bring the result into the walkers' time of the next cycle.
  assign done = s4_valid_q & ~kill[s4_port_q];
  assign bus_value = s4_value_q - REM_W'(delta_pair_q);
  assign bus_need = {1'b0, delta_pair_q} - {3'b000, s4_gap_q[2:0]};
  assign bus_step = bus_need[5] ? 2'd0 : 2'((bus_need + 6'd7) >> 3);
  assign bus_bytes = (s4_gap_q[15:3] >= BYTES_W'(bus_step)) ? s4_gap_q[15:3] - BYTES_W'(bus_step) : '0;

  // List search
  // One job at a time, lowest port first. A sum pass gives the cycle time,
  // the time since the base divided by it gives the offset into the cycle,
  // and a walk pass finds the entry that holds the offset, which moves with
  // virtual time meanwhile. For a base in the past the job gives the change
  // time instead. A jump or BIST mode drops the job, and the port stays
  // lost. Wide sums are taken in 32-bit halves over two cycles.
  assign search_abort = hold | jump;
  assign search_return = search_word_q;
  assign search_inject = search_hand_q & ~s3_valid_q;

  always_comb begin
    search_next = '0;
    for (int q = NUM_PORTS - 1; q >= 0; q--) begin
      if (job_want[q]) begin
        search_next = PORT_W'(q);
      end
    end
  end

  assign want_search = ((search_state_q == SEARCH_SUM) & ~search_issued_q) | (search_state_q == SEARCH_WALK);

  // Time since the base, from the walkers' time of the sample: the low half
  // less the base, then plus the lead, then the high half with both carries.
  assign search_operand = (search_job_q == JOB_OPER) ? base_all[search_port_q] : change_all[search_port_q];
  assign search_lead_ns = (search_job_q == JOB_TIME) ? 13'(LEAD_NS + CHANGE_MARGIN_NS) : 13'(LEAD_NS);
  // The search's wide sums are split adders (oru_add), each 16 bits long.
  oru_add #(.W(32)) u_low_add (
    .a(search_time_q[31:0]), .b(~search_diff_q[31:0]), .cin(1'b1),
    .sum(search_low[31:0]), .cout(search_low_carry)
  );
  assign search_low[32] = ~search_low_carry;

  oru_add #(.W(32)) u_lead_add (
    .a(search_diff_q[31:0]), .b({19'd0, search_lead_ns}), .cin(1'b0),
    .sum(search_lead_sum[31:0]), .cout(search_lead_sum[32])
  );

  // high half: time - operand + carry, as time + ~operand + (carry + 1), whose
  // three terms a carry-save row brings to two
  assign search_high_k = {search_carry_q[1], search_carry_q} + 3'd1;
  assign search_high_z = {{29{search_high_k[2]}}, search_high_k};
  assign search_high_s = search_time_q[63:32] ^ ~search_diff_q[63:32] ^ search_high_z;
  assign search_high_c = ((search_time_q[63:32] & ~search_diff_q[63:32]) |
                          (search_time_q[63:32] & search_high_z) |
                          (~search_diff_q[63:32] & search_high_z)) << 1;

  oru_add #(.W(32)) u_high_add (
    .a(search_high_s), .b(search_high_c), .cin(1'b0),
    .sum(search_high), .cout()
  );

  oru_add #(.W(32)) u_time_add (
    .a(search_time_q[63:32]), .b(32'd0), .cin(search_carry_q[0]),
    .sum(search_time_high), .cout()
  );

  // sum pass
  oru_add #(.W(CYCLE_W)) u_end_add (
    .a(search_sum_q), .b(CYCLE_W'(search_length_q)), .cin(1'b0),
    .sum(search_end), .cout()
  );

  // The walk keeps the offset from the start of the entry being read, so an
  // entry holds it when the offset is below the entry's length. The offset is
  // the low part plus the part above it in units of 2^24 ns, and the low
  // part's carry or borrow reaches the part above one cycle later, which
  // keeps the offset's one-cycle loop to 26 bits.
  assign search_within = ((search_above_q == '0) & ~search_up_q & ~search_down_q) |
                         ((search_above_q == (POS_W-INTERVAL_W)'(1)) & search_down_q);
  assign search_found = search_return & (search_state_q == SEARCH_WALK) & search_within &
                        (search_offset_q < search_length_q);
  assign search_start = {1'b0, search_phase_q[INTERVAL_W-1:0]} + (INTERVAL_W+1)'(search_lead_q) +
                        (INTERVAL_W+1)'(delta_q);
  // Form both steps and select one, so that the entry compare and the sum
  // run side by side. Sharing one adder behind a select on the compare had
  // put the two carry chains in series.
  assign search_step_on = {2'b00, search_offset_q} + (INTERVAL_W+2)'(delta_q);
  assign search_step_back = {2'b00, search_offset_q} + (INTERVAL_W+2)'(delta_q) - {2'b00, search_length_q};
  assign search_step = (search_return & ~search_found) ? search_step_back : search_step_on;

  // restoring division, one bit a cycle
  assign search_trial = {search_rest_q, search_diff_q[63]};
  oru_add #(.W(CYCLE_W + 1)) u_divide_add (
    .a(search_trial), .b(~{1'b0, search_cycle_q}), .cin(1'b1),
    .sum(search_remainder), .cout()
  );

  // A negative time is divided in ones' complement, so its offset is
  // C - 1 - r. A change time lies C - r ahead, or at the sample for r = 0.
  assign search_phase = search_cycle_q + ~search_rest_q + CYCLE_W'(search_job_q == JOB_TIME);

  assign search_time_low = {1'b0, search_time_q[31:0]} + {20'd0, search_lead_ns} + {3'd0, search_phase_q};

  // finish a job without a walk
  always_comb begin
    search_none = '0;
    search_timed = '0;
    if (!search_abort) begin
      if (search_state_q == SEARCH_START && lost_all[search_port_q] && !(pending_all[search_port_q] && fixed_all[search_port_q]) &&
          !valid_all[search_port_q]) begin
        search_none[search_port_q] = 1'b1;
      end
      if (search_state_q == SEARCH_DECIDE && search_job_q == JOB_CROSS && search_diff_q[63] && !valid_all[search_port_q]) begin
        search_none[search_port_q] = 1'b1;
      end
      if (search_state_q == SEARCH_DECIDE && search_job_q == JOB_TIME && search_diff_q[63]) begin
        search_timed[search_port_q] = 1'b1;
      end
      if (search_state_q == SEARCH_STORE) begin
        search_timed[search_port_q] = 1'b1;
      end
    end
  end

  // step the job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state_q <= SEARCH_IDLE;
    end else if (search_abort) begin
      search_state_q <= SEARCH_IDLE;
    end else begin
      case (search_state_q)
        SEARCH_IDLE: begin
          if (|job_want) begin
            search_state_q <= SEARCH_START;
          end
        end
        SEARCH_START: begin
          search_state_q <= (|search_none) ? SEARCH_IDLE : SEARCH_OPERAND;
        end
        SEARCH_OPERAND: begin
          search_state_q <= SEARCH_LOW;
        end
        SEARCH_LOW: begin
          search_state_q <= SEARCH_LEAD;
        end
        SEARCH_LEAD: begin
          search_state_q <= SEARCH_HIGH;
        end
        SEARCH_HIGH: begin
          search_state_q <= SEARCH_DECIDE;
        end
        SEARCH_DECIDE: begin
          if (|(search_none | search_timed)) begin
            search_state_q <= SEARCH_IDLE;
          end else if (search_job_q == JOB_CROSS && search_diff_q[63]) begin
            search_state_q <= SEARCH_OPERAND;
          end else begin
            search_state_q <= SEARCH_SUM;
          end
        end
        SEARCH_SUM: begin
          if (search_return && search_word_last_q) begin
            search_state_q <= SEARCH_DIVIDE;
          end
        end
        SEARCH_DIVIDE: begin
          if (search_count_q == 6'd63) begin
            search_state_q <= SEARCH_FIX;
          end
        end
        SEARCH_FIX: begin
          search_state_q <= (search_job_q == JOB_TIME) ? SEARCH_TIME_LOW : SEARCH_PREPARE;
        end
        SEARCH_PREPARE: begin
          search_state_q <= SEARCH_WALK;
        end
        SEARCH_WALK: begin
          if (search_found) begin
            search_state_q <= SEARCH_HAND;
          end
        end
        SEARCH_HAND: begin
          if (search_inject) begin
            search_state_q <= SEARCH_IDLE;
          end
        end
        SEARCH_TIME_LOW: begin
          search_state_q <= SEARCH_TIME_HIGH;
        end
        SEARCH_TIME_HIGH: begin
          search_state_q <= SEARCH_STORE;
        end
        default: begin
          search_state_q <= SEARCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    search_lead_q <= search_lead_q + LEAD_W'(delta_q);

    case (search_state_q)
      SEARCH_IDLE: begin
        search_port_q <= search_next;
      end
      SEARCH_START: begin
        if (!lost_all[search_port_q]) begin
          search_job_q <= JOB_TIME;
        end else if (pending_all[search_port_q] & fixed_all[search_port_q]) begin
          search_job_q <= JOB_CROSS;
        end else begin
          search_job_q <= JOB_OPER;
        end
        search_time_q <= virtual_q;
        search_lead_q <= '0;
      end
      SEARCH_OPERAND: begin
        search_diff_q <= search_operand;
      end
      SEARCH_LOW: begin
        search_diff_q[31:0] <= search_low[31:0];
        search_carry_q <= {2{search_low[32]}};
      end
      SEARCH_LEAD: begin
        search_diff_q[31:0] <= search_lead_sum[31:0];
        search_carry_q <= search_carry_q + {1'b0, search_lead_sum[32]};
      end
      SEARCH_HIGH: begin
        search_diff_q[63:32] <= search_high;
      end
      SEARCH_DECIDE: begin
        if (search_job_q == JOB_CROSS && search_diff_q[63]) begin
          search_job_q <= JOB_OPER;
        end else if (search_job_q == JOB_CROSS) begin
          search_job_q <= JOB_ADMIN;
        end
        if (search_job_q == JOB_OPER) begin
          search_side_q <= sel_all[search_port_q];
          search_last_q <= last_all[search_port_q];
        end else begin
          search_side_q <= ~sel_all[search_port_q];
          search_last_q <= admin_last[search_port_q];
        end
        search_diff_q <= search_diff_q ^ {64{search_diff_q[63]}};
        search_negative_q <= search_diff_q[63];
        search_entry_q <= '0;
        search_issued_q <= 1'b0;
        search_sum_q <= '0;
        search_gates_q <= '1;
      end
      SEARCH_SUM: begin
        if (search_take) begin
          search_entry_q <= search_entry_q + 1'b1;
          search_issued_q <= search_entry_q == search_last_q;
        end
        if (search_return) begin
          search_sum_q <= search_end;
          search_gates_q <= search_gates_q & search_word_gates_q;
          search_cycle_q <= search_end;
        end
        search_rest_q <= '0;
        search_count_q <= '0;
      end
      SEARCH_DIVIDE: begin
        search_rest_q <= search_remainder[CYCLE_W] ? search_trial[CYCLE_W-1:0] : search_remainder[CYCLE_W-1:0];
        search_diff_q <= {search_diff_q[62:0], 1'b0};
        search_count_q <= search_count_q + 1'b1;
      end
      SEARCH_FIX: begin
        if (search_job_q == JOB_TIME) begin
          search_phase_q <= (search_rest_q == '0) ? '0 : search_phase;
        end else begin
          search_phase_q <= search_negative_q ? search_phase : search_rest_q;
        end
      end
      SEARCH_PREPARE: begin
        search_offset_q <= search_start[INTERVAL_W-1:0];
        search_above_q <= (POS_W-INTERVAL_W)'(search_phase_q[CYCLE_W-1:INTERVAL_W]);
        search_up_q <= search_start[INTERVAL_W];
        search_down_q <= 1'b0;
        search_entry_q <= '0;
      end
      SEARCH_WALK: begin
        if (search_take) begin
          search_entry_q <= (search_entry_q == search_last_q) ? '0 : search_entry_q + 1'b1;
        end
        search_offset_q <= search_step[INTERVAL_W-1:0];
        search_above_q <= search_above_q + (POS_W-INTERVAL_W)'(search_up_q) - (POS_W-INTERVAL_W)'(search_down_q);
        search_up_q <= (search_step[INTERVAL_W+1:INTERVAL_W] == 2'b01);
        search_down_q <= search_step[INTERVAL_W+1];
      end
      SEARCH_TIME_LOW: begin
        search_time_q[31:0] <= search_time_low[31:0];
        search_carry_q <= {1'b0, search_time_low[32]};
      end
      SEARCH_TIME_HIGH: begin
        search_time_q[63:32] <= search_time_high;
      end
      default: begin
      end
    endcase
  end

  // Hold the entry that the walk found until the walker can take it, moving
  // its end with virtual time meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_hand_q <= 1'b0;
    end else begin
      search_hand_q <= ~search_abort & (search_found | (search_hand_q & ~search_inject));
    end
  end

  // The found and the held value are formed apart for the same reason as
  // the walk's steps.
  assign search_hand_found = REM_W'(search_length_q - search_offset_q) - REM_W'(delta_q);
  assign search_hand_held = search_hand_value_q - REM_W'(delta_q);

  always_ff @(posedge clk) begin
    if (search_found) begin
      search_hand_value_q <= search_hand_found;
      search_hand_gates_q <= search_word_gates_q;
      search_hand_entry_q <= search_word_entry_q;
    end else begin
      search_hand_value_q <= search_hand_held;
    end
  end

endmodule
