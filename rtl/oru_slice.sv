// Ring slice and head cache

module oru_slice
  import oru_pkg::*;
#(
  parameter int BANK = 0,
  parameter int NUM_STREAMS = MAX_STREAMS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hold,
  input  logic                                  scan_en,

  // descriptors
  input  logic                                  ing_valid,
  input  logic [LOCAL_W-1:0]                    ing_local,
  input  logic [SEQ_W-1:0]                      ing_seq,
  input  logic [HANDLE_W-1:0]                   ing_handle,
  input  logic [LEN_W-1:0]                      ing_len,
  input  logic [CLASS_W-1:0]                    ing_class,

  // refusals and events
  output logic                                  ret_valid,
  output logic                                  ev_accept,
  output logic                                  ev_duplicate,
  output logic                                  ev_out_of_window,
  output logic                                  ev_refused,
  output logic                                  ev_skip,
  output logic [SLOT_W-1:0]                     ev_skip_count,
  output logic                                  ev_resync,
  output logic                                  ev_integrity,

  // flush
  output logic                                  flush_valid,
  output logic [HANDLE_W-1:0]                   flush_handle,
  input  logic                                  flush_ready,
  input  logic                                  flush_start,
  input  logic [LOCAL_W-1:0]                    flush_local,
  output logic                                  flush_busy,

  // configuration
  input  logic [LOCAL_STREAMS-1:0]              cfg_enable,
  input  logic                                  loss_tick,
  input  logic [3:0]                            loss_limit,

  // windows per port
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]       win_open,
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][1:0] win_sel,
  input  logic [NUM_PORTS-1:0][WIN_W-1:0]             win_short,
  input  logic [NUM_PORTS-1:0][WIN_W-1:0]             win_long,
  input  logic [NUM_PORTS-1:0][WIN_W-1:0]             win_base,
  input  logic [NUM_PORTS-1:0]                        port_ok,

  // requests and grants
  output logic [LOCAL_STREAMS-1:0]              req_valid,
  output logic [LOCAL_STREAMS-1:0][CLASS_W-1:0] req_class,
  input  logic                                  grant_valid,
  input  logic [LOCAL_W-1:0]                    grant_local,
  output logic [HANDLE_W-1:0]                   rel_handle,
  output logic [LEN_W-1:0]                      rel_len,
  output logic [CLASS_W-1:0]                    rel_class,
  output logic                                  refill_urgent,
  output logic [LOCAL_STREAMS-1:0][SEQ_W-1:0]   expected,

  // ring bank
  output logic                                  a_men,
  output logic                                  a_wen,
  output logic [ADDR_W-1:0]                     a_addr,
  output logic [WORD_W-1:0]                     a_din,
  output logic                                  b_men,
  output logic                                  b_ren,
  output logic [ADDR_W-1:0]                     b_addr,
  input  logic [WORD_W-1:0]                     b_dout_q
);

  localparam logic [SEQ_W-1:0] LATE_FIRST = SEQ_W'((1 << SEQ_W) - HISTORY);
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(RING_SLOTS - 1);

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [LEN_W-1:0]    length;
    logic [CLASS_W-1:0]  traffic_class;
  } frame_t;

  typedef struct packed {
    frame_t             frame;
    logic               valid;
    logic [EPOCH_W-1:0] epoch;
  } ring_word_t;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_RESYNC,
    SEQ_ROTATE,
    SEQ_RESTORE,
    SEQ_FLUSH_WAIT,
    SEQ_FLUSH_STEP,
    SEQ_FLUSH_READ,
    SEQ_FLUSH_RETURN
  } seq_state_t;

  // local streams that exist at this stream count
  function automatic logic [LOCAL_STREAMS-1:0] present_streams();
    logic [LOCAL_STREAMS-1:0] present;
    for (int i = 0; i < LOCAL_STREAMS; i++) begin
      present[i] = i * NUM_BANKS + BANK < NUM_STREAMS;
    end
    return present;
  endfunction

  localparam logic [LOCAL_STREAMS-1:0] PRESENT = present_streams();

  // index of the lowest set bit
  function automatic logic [LOCAL_W-1:0] first_index(input logic [LOCAL_STREAMS-1:0] bits);
    logic [LOCAL_W-1:0] index;
    index = '0;
    for (int i = LOCAL_STREAMS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = LOCAL_W'(i);
      end
    end
    return index;
  endfunction

  // per-stream views for the shared logic
  logic [LOCAL_STREAMS-1:0][SEQ_W-1:0]      stream_expected;
  logic [LOCAL_STREAMS-1:0][RING_SLOTS-1:0] stream_held;
  logic [LOCAL_STREAMS-1:0]                 stream_enabled;
  logic [LOCAL_STREAMS-1:0]                 stream_resync;
  logic [LOCAL_STREAMS-1:0]                 stream_fresh;
  logic [LOCAL_STREAMS-1:0]                 stream_nonempty;
  logic [LOCAL_STREAMS-1:0]                 stream_running;
  logic [LOCAL_STREAMS-1:0]                 stream_expired;
  logic [LOCAL_STREAMS-1:0]                 refill_need;
  frame_t [LOCAL_STREAMS-1:0]               stream_head;

  // sequencer for timeouts and flushes
  seq_state_t         seq_state;
  logic [LOCAL_W-1:0] seq_local;
  logic [SLOT_W-1:0]  seq_count;
  logic               seq_first;
  logic               seq_second;
  logic               seq_running;
  logic               seq_nonempty;
  logic               rotating;
  logic               rotate_step;
  logic               seq_shift;
  logic               found_q;
  logic               commit_pending;
  logic               commit_now;
  logic               resync_now;
  logic               abort;
  logic               pick;
  logic [LOCAL_W-1:0] pick_local;
  logic               flush_phase;
  logic               flush_shift;
  logic               flush_finish;
  logic               flush_read_want;
  logic               flush_req_q;
  logic [LOCAL_W-1:0] flush_req_local_q;

  // shared E bus: grant (E + 1), skip commit (E + k), refill and flush reads
  logic [LOCAL_W-1:0] x_local;
  logic [SLOT_W-1:0]  x_offset;
  logic [SEQ_W-1:0]   x_sum;

  // port B reads in flight
  logic               read1_valid;
  logic               read1_flush;
  logic [LOCAL_W-1:0] read1_local;
  logic [EPOCH_W-1:0] read1_epoch;
  logic               read2_valid;
  logic               read2_flush;
  logic [LOCAL_W-1:0] read2_local;
  logic [EPOCH_W-1:0] read2_epoch;
  ring_word_t         read_word;
  logic               load_from_ring;

  // refill and flush reads, picked a cycle ahead
  logic               aux_valid_q;
  logic               aux_flush_q;
  logic [LOCAL_W-1:0] aux_local_q;
  logic               aux_issued_q;
  logic               port_b_wanted;
  logic               port_b_issue;
  logic               successor_read;

  // Compare the timers with the limit only at a tick and hold the result, so that a limit
  // lowered to or below a running timer's count times the stream out at the next tick and
  // never while LOSS_TICK is 0. A limit of 0 counts as 1.
  logic [3:0] last_count;
  logic       tick;

  assign last_count = loss_limit == '0 ? '0 : loss_limit - 4'd1;
  assign tick = loss_tick & !hold;

  // Slice register. The stream is kept both as an index, which only steers the
  // shared selection, and decoded, which only steers the streams, so that neither
  // use takes logic from the other.
  logic                     desc_valid;
  logic [LOCAL_STREAMS-1:0] desc_hot;
  logic [LOCAL_W-1:0]       desc_local;
  logic [SEQ_W-1:0]         desc_seq;
  frame_t                   desc_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_hot <= '0;
    end else begin
      desc_valid <= ing_valid;
      for (int i = 0; i < LOCAL_STREAMS; i++) begin
        desc_hot[i] <= ing_valid & ing_local == LOCAL_W'(i);
      end
    end
  end

  // Load only on this slice's own valid. Synthesis otherwise merges the four
  // slices' copies into one set of flops, whose wires then cross the die.
  always_ff @(posedge clk) begin
    if (ing_valid) begin
      desc_local <= ing_local;
      desc_seq <= ing_seq;
      desc_frame.handle <= ing_handle;
      desc_frame.length <= ing_len;
      desc_frame.traffic_class <= ing_class;
    end
  end

  // select the descriptor's stream
  logic [SEQ_W-1:0]      sel_expected;
  logic [RING_SLOTS-1:0] sel_held;
  logic                  sel_enabled;
  logic                  sel_resync;
  logic                  sel_fresh;

  assign sel_expected = stream_expected[desc_local];
  assign sel_held = stream_held[desc_local];
  assign sel_enabled = stream_enabled[desc_local];
  assign sel_resync = stream_resync[desc_local];
  assign sel_fresh = stream_fresh[desc_local];

  // classify against the live state
  logic [SEQ_W-1:0]  distance;
  logic              in_window;
  logic              late;
  logic              in_order;
  logic              seq_here;
  logic              skip_hit;
  logic [SLOT_W-1:0] seq_slot;
  logic [SLOT_W-1:0] bit_index;
  logic              slot_taken;
  logic              take_resync;
  logic              window_hit;
  logic              take_window;
  logic              duplicate;
  logic              out_of_window;
  logic              refused;
  logic              accept;

  assign distance = desc_seq - sel_expected;
  assign in_window = distance < SEQ_W'(RING_SLOTS);
  assign late = distance >= LATE_FIRST;
  assign in_order = distance == '0;

  // The bitmap of a stream under a skip is rotated by seq_count, so its bit index is
  // taken from the slot less that rotation, on the registered sequence number.
  assign seq_here = desc_local == seq_local;
  assign skip_hit = rotating & seq_here;
  assign seq_slot = desc_seq[SLOT_W-1:0] - (skip_hit ? seq_count : '0);
  assign bit_index = seq_slot - sel_expected[SLOT_W-1:0];
  assign slot_taken = sel_held[bit_index];

  // A stream in resync takes its next number in order. One that has been in step
  // before keeps its E through the resync and still refuses a late copy.
  assign take_resync = desc_valid & sel_enabled & sel_resync & (sel_fresh | !late);
  assign window_hit = desc_valid & sel_enabled & !sel_resync & in_window;
  assign take_window = window_hit & !slot_taken;
  assign duplicate = desc_valid & sel_enabled & ((!sel_resync & in_window & slot_taken) | (late & !(sel_resync & sel_fresh)));
  assign out_of_window = desc_valid & sel_enabled & !sel_resync & !in_window & !late;
  assign refused = desc_valid & !sel_enabled;
  assign accept = take_resync | take_window;

  // New bitmap of the descriptor's stream, written back whole. Setting a bit that is
  // already set changes nothing, so the word does not wait for the duplicate check. A
  // stream in resync holds nothing, so its new word is bit 0 alone.
  logic [SLOT_W-1:0]     set_index;
  logic [RING_SLOTS-1:0] set_word;
  logic [RING_SLOTS-1:0] merged_word;
  logic                  desc_shift;
  logic                  desc_wrap;
  logic [RING_SLOTS-1:0] new_word;

  assign set_index = sel_resync ? '0 : bit_index;
  assign set_word = (take_resync | window_hit) ? RING_SLOTS'(1) << set_index : '0;
  assign merged_word = sel_held | set_word;
  assign desc_shift = (grant_valid & grant_local == desc_local) | (seq_shift & seq_here);
  assign desc_wrap = rotate_step & seq_here & merged_word[0];
  assign new_word = desc_shift ? {desc_wrap, merged_word[RING_SLOTS-1:1]} : merged_word;

  // A head load from the ring wins the head bus, so an in-order descriptor in that
  // cycle goes to the ring instead and is fetched back by a refill.
  logic               to_head;
  logic               load_direct;
  logic               load_any;
  logic [LOCAL_W-1:0] load_local;
  frame_t             load_frame;

  assign to_head = take_resync | (take_window & in_order);
  assign load_direct = to_head & !load_from_ring;
  assign load_any = load_from_ring | load_direct;
  assign load_local = load_from_ring ? read2_local : desc_local;
  assign load_frame = load_from_ring ? read_word.frame : desc_frame;

  // stream decodes
  logic [LOCAL_STREAMS-1:0] grant_hot;
  logic [LOCAL_STREAMS-1:0] seq_hot;
  logic [LOCAL_STREAMS-1:0] load_hot;
  logic [LOCAL_STREAMS-1:0] head_touch;

  always_comb begin
    for (int i = 0; i < LOCAL_STREAMS; i++) begin
      grant_hot[i] = grant_valid & x_local == LOCAL_W'(i);
      seq_hot[i] = seq_local == LOCAL_W'(i);
      load_hot[i] = load_any & load_local == LOCAL_W'(i);
      head_touch[i] = desc_hot[i] | (load_from_ring & read2_local == LOCAL_W'(i));
    end
  end

  // stream state
  for (genvar i = 0; i < LOCAL_STREAMS; i++) begin : g_stream
    if (PRESENT[i]) begin : g_present
      localparam int PORT = (i % 2) * NUM_BANKS + BANK;

      logic [SEQ_W-1:0]      expected_q;
      logic [RING_SLOTS-1:0] held_q;
      logic                  head_valid_q;
      logic                  resync_q;
      logic                  fresh_q;
      logic                  stray_q;
      logic                  enable_q;
      logic [3:0]            timer_q;
      logic                  expired_q;
      frame_t                head_q;
      logic                  enabled;
      logic                  sequenced;
      logic                  rotating_here;
      logic                  granted;
      logic                  resync_load;
      logic                  bus_load;
      logic                  accepted;
      logic                  shift;
      logic                  wrap;
      logic                  others;
      logic                  running;
      logic [1:0]            window_sel;
      logic [WIN_W-1:0]      window;
      logic                  fits;
      logic                  held_clk;
      logic                  head_clk;

      // decode what happens to this stream
      assign sequenced = seq_hot[i];
      assign rotating_here = rotating & sequenced;
      assign granted = grant_hot[i];
      assign enabled = enable_q & !(flush_phase & sequenced);
      assign resync_load = desc_hot[i] & enabled & resync_q & (fresh_q | !late);
      assign accepted = desc_hot[i] & accept;

      // local copy of the enable
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
        end else begin
          enable_q <= cfg_enable[i];
        end
      end

      // E from the shared bus at a grant or commit, from the descriptor at a resync
      // E stays on the free clock. Behind a clock gate it launched 0.5 ns late at
      // the slow corner, and its paths through the shared selection and the
      // commit into the other streams' state, the deepest in the slice, missed
      // setup by up to 0.47 ns.
      assign bus_load = granted | (commit_now & sequenced);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          expected_q <= '0;
        end else if (resync_load) begin
          expected_q <= desc_seq;
        end else if (bus_load) begin
          expected_q <= x_sum;
        end
      end

      // take the descriptor's word, or shift out the released slot, or rotate under a skip
      assign shift = granted | (seq_shift & sequenced);
      assign wrap = rotate_step & sequenced & held_q[0];

      oru_clock_gate u_held_gate (
        .clk(clk),
        .enable(desc_hot[i] | shift),
        .test_enable(scan_en),
        .gclk(held_clk)
      );

      always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
          held_q <= '0;
        end else begin
          held_q <= desc_hot[i] ? new_word : {wrap, held_q[RING_SLOTS-1:1]};
        end
      end

      // head valid
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head_valid_q <= 1'b0;
        end else if (load_hot[i]) begin
          head_valid_q <= 1'b1;
        end else if (granted | (flush_finish & sequenced)) begin
          head_valid_q <= 1'b0;
        end
      end

      // resync, fresh and stray flags
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          resync_q <= 1'b1;
          fresh_q <= 1'b1;
          stray_q <= 1'b0;
        end else begin
          fresh_q <= fresh_q & !accepted;
          resync_q <= (resync_q & !resync_load) | ((resync_now | flush_finish) & sequenced & !accepted);
          stray_q <= (stray_q | (desc_hot[i] & out_of_window))
                   & !(accepted | ((commit_now | resync_now | flush_finish) & sequenced));
        end
      end

      // loss timer and timeout, frozen while the bitmap is rotated
      assign others = |held_q[RING_SLOTS-1:1];
      assign running = enabled & !resync_q & !held_q[0] & (others | stray_q);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          timer_q <= '0;
          expired_q <= 1'b0;
        end else if (!rotating_here) begin
          if (!running) begin
            timer_q <= '0;
            expired_q <= 1'b0;
          end else if (tick) begin
            if (timer_q != '1) begin
              timer_q <= timer_q + 4'd1;
            end
            if (timer_q >= last_count) begin
              expired_q <= 1'b1;
            end
          end
        end
      end

      assign stream_expired[i] = running & expired_q & !rotating_here;

      // head payload on a gated clock
      // The gate opens on registered terms, any descriptor of the stream or a
      // ring load for it, and the load decision selects the data. A gate
      // enabled by the classification itself missed its setup by over 1 ns,
      // since the gate's clock leaves the tree a level ahead of the flops.
      oru_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_touch[i]),
        .test_enable(scan_en),
        .gclk(head_clk)
      );

      always_ff @(posedge head_clk) begin
        if (load_hot[i]) begin
          head_q <= load_frame;
        end
      end

      // The matcher sends the windows less R and 19, so that a length below the
      // window is exactly a frame with its overhead inside it.
      assign window_sel = win_sel[PORT][head_q.traffic_class];
      assign window = window_sel[1] ? win_base[PORT] : (window_sel[0] ? win_long[PORT] : win_short[PORT]);
      assign fits = window_sel == 2'd3 | window[WIN_W-1] | head_q.length < window[LEN_W-1:0];
      assign req_valid[i] = head_valid_q & enabled & !rotating_here & port_ok[PORT]
                          & win_open[PORT][head_q.traffic_class] & fits;
      assign req_class[i] = head_q.traffic_class;

      // refill demand
      assign refill_need[i] = !head_valid_q & held_q[0] & !(flush_phase & sequenced) & !rotating_here;

      // views for the shared logic
      assign stream_expected[i] = expected_q;
      assign stream_held[i] = held_q;
      assign stream_enabled[i] = enabled;
      assign stream_resync[i] = resync_q;
      assign stream_fresh[i] = fresh_q;
      assign stream_nonempty[i] = held_q[0] | others;
      assign stream_running[i] = running;
      assign stream_head[i] = head_q;
    end else begin : g_absent
      assign stream_expected[i] = '0;
      assign stream_held[i] = '0;
      assign stream_enabled[i] = 1'b0;
      assign stream_resync[i] = 1'b0;
      assign stream_fresh[i] = 1'b0;
      assign stream_nonempty[i] = 1'b0;
      assign stream_running[i] = 1'b0;
      assign stream_head[i] = '0;
      assign stream_expired[i] = 1'b0;
      assign refill_need[i] = 1'b0;
      assign req_valid[i] = 1'b0;
      assign req_class[i] = '0;
    end
  end

  assign expected = stream_expected;

  // released head
  frame_t rel_frame;

  assign rel_frame = stream_head[grant_local];
  assign rel_handle = rel_frame.handle;
  assign rel_len = rel_frame.length;
  assign rel_class = rel_frame.traffic_class;

  // Write the descriptor to its slot through port A at the end of its classification,
  // whatever the outcome, unless the slot is held or the stream is disabled. The word
  // of a free slot means nothing, and every read is of a held slot, so a read never
  // meets this write. A head loaded straight from its descriptor therefore has its
  // word in the ring as well, which the flush reads. A flushed stream's bitmap no
  // longer lines up with E, which is why a disabled stream never writes.
  assign a_men = desc_valid & sel_enabled & !slot_taken & !hold;
  assign a_wen = a_men;
  assign a_addr = {desc_local, desc_seq[SLOT_W-1:0]};
  assign a_din = {desc_frame, 1'b1, desc_seq[SLOT_W+EPOCH_W-1:SLOT_W]};

  // Grants own the shared E bus. A skip commit and the refill and flush reads take
  // it only in cycles without a grant.
  assign x_local = grant_valid ? grant_local : (commit_pending ? seq_local : aux_local_q);
  assign x_offset = grant_valid ? SLOT_W'(1) : ((commit_pending | aux_flush_q) ? seq_count : '0);
  assign x_sum = stream_expected[x_local] + SEQ_W'(x_offset);

  // refill candidate: the lowest stream in need whose read is not in flight
  logic [LOCAL_W-1:0] refill_local;
  logic               refill_pending;
  logic               aux_stale;

  assign refill_local = first_index(refill_need);
  assign refill_pending = (read1_valid & !read1_flush & read1_local == refill_local)
                        | (read2_valid & !read2_flush & read2_local == refill_local);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_valid_q <= 1'b0;
      aux_flush_q <= 1'b0;
      aux_issued_q <= 1'b0;
    end else begin
      aux_valid_q <= flush_read_want | ((|refill_need) & !refill_pending);
      aux_flush_q <= flush_read_want;
      aux_issued_q <= port_b_issue;
    end
  end

  always_ff @(posedge clk) begin
    aux_local_q <= flush_read_want ? seq_local : refill_local;
  end

  // The candidate picked in the cycle of an issue is that same read once more.
  assign aux_stale = aux_issued_q & aux_local_q == read1_local;

  // successor read at a grant, else the registered candidate
  assign successor_read = grant_valid & stream_held[grant_local][1] & !hold;
  assign port_b_wanted = aux_valid_q & !aux_stale;
  assign port_b_issue = port_b_wanted & !grant_valid & !commit_pending & !hold;

  assign b_men = successor_read | port_b_issue;
  assign b_ren = b_men;
  assign b_addr = {x_local, x_sum[SLOT_W-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= b_men;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_flush <= port_b_issue & aux_flush_q;
    read1_local <= x_local;
    read1_epoch <= x_sum[SLOT_W+EPOCH_W-1:SLOT_W];
    read2_flush <= read1_flush;
    read2_local <= read1_local;
    read2_epoch <= read1_epoch;
  end

  // check the word that comes back
  assign read_word = ring_word_t'(b_dout_q);
  assign load_from_ring = read2_valid & !read2_flush;

  // ask the matcher for a cycle without a grant after 8 blocked cycles
  logic [2:0] wait_count;
  logic       blocked;

  assign blocked = (port_b_wanted | commit_pending) & grant_valid & !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      refill_urgent <= 1'b0;
    end else begin
      refill_urgent <= blocked & wait_count == '1;
      if (blocked & wait_count != '1) begin
        wait_count <= wait_count + 3'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // sequencer views of its stream
  assign seq_first = stream_held[seq_local][0];
  assign seq_second = stream_held[seq_local][1];
  assign seq_running = stream_running[seq_local];
  assign seq_nonempty = stream_nonempty[seq_local];

  // timeout decodes
  assign pick = seq_state == SEQ_IDLE & !flush_req_q & !hold & (|stream_expired);
  assign pick_local = first_index(stream_expired);
  assign resync_now = seq_state == SEQ_RESYNC & seq_running & !seq_nonempty & !(accept & seq_here);
  assign rotating = seq_state == SEQ_ROTATE | seq_state == SEQ_RESTORE;
  assign commit_pending = seq_state == SEQ_ROTATE & found_q;
  assign commit_now = commit_pending & !grant_valid & !abort;
  assign rotate_step = (seq_state == SEQ_ROTATE & !seq_first) | seq_state == SEQ_RESTORE;

  // A frame accepted behind the search point would be passed over, so the search
  // turns the bitmap back to its place and the stream is picked again. Until the
  // commit, descriptors are classified against the state before the skip.
  assign abort = seq_state == SEQ_ROTATE & take_window & skip_hit & distance[SLOT_W-1:0] <= seq_count;

  // flush decodes
  assign flush_phase = seq_state == SEQ_FLUSH_WAIT | seq_state == SEQ_FLUSH_STEP
                     | seq_state == SEQ_FLUSH_READ | seq_state == SEQ_FLUSH_RETURN;
  assign flush_read_want = seq_state == SEQ_FLUSH_STEP & seq_first;
  assign flush_shift = (seq_state == SEQ_FLUSH_STEP & !seq_first)
                     | (seq_state == SEQ_FLUSH_RETURN & flush_ready);
  assign flush_finish = flush_shift & seq_count == LAST_SLOT;
  assign seq_shift = rotate_step | flush_shift;

  // Register that the oldest held frame is at bit 0 after this cycle, looking one
  // rotation ahead, so that the shared E bus is steered from a register and the
  // commit still follows the last rotation at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
    end else begin
      found_q <= seq_state == SEQ_ROTATE & !abort & (seq_first ? seq_count != '0 : seq_second);
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      seq_local <= '0;
      seq_count <= '0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          seq_count <= '0;
          if (flush_req_q) begin
            seq_state <= SEQ_FLUSH_WAIT;
            seq_local <= flush_req_local_q;
          end else if (pick) begin
            seq_state <= stream_nonempty[pick_local] ? SEQ_ROTATE : SEQ_RESYNC;
            seq_local <= pick_local;
          end
        end
        SEQ_RESYNC: begin
          seq_state <= SEQ_IDLE;
        end
        SEQ_ROTATE: begin
          if (!seq_first) begin
            seq_count <= seq_count + 1'b1;
          end
          if (abort) begin
            seq_state <= SEQ_RESTORE;
          end else if ((seq_first & seq_count == '0) | commit_now) begin
            seq_state <= SEQ_IDLE;
          end
        end
        SEQ_RESTORE: begin
          seq_count <= seq_count + 1'b1;
          if (seq_count == LAST_SLOT) begin
            seq_state <= SEQ_IDLE;
          end
        end
        // Let reads of the stream that were issued before the flush land in its head.
        SEQ_FLUSH_WAIT: begin
          seq_count <= seq_count + 1'b1;
          if (seq_count == SLOT_W'(2)) begin
            seq_count <= '0;
            seq_state <= SEQ_FLUSH_STEP;
          end
        end
        SEQ_FLUSH_STEP: begin
          if (port_b_issue & aux_flush_q) begin
            seq_state <= SEQ_FLUSH_READ;
          end else if (flush_shift) begin
            seq_count <= seq_count + 1'b1;
            if (flush_finish) begin
              seq_state <= SEQ_IDLE;
            end
          end
        end
        SEQ_FLUSH_READ: begin
          if (read2_valid & read2_flush) begin
            seq_state <= SEQ_FLUSH_RETURN;
          end
        end
        SEQ_FLUSH_RETURN: begin
          if (flush_ready) begin
            seq_count <= seq_count + 1'b1;
            seq_state <= flush_finish ? SEQ_IDLE : SEQ_FLUSH_STEP;
          end
        end
        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // flush request, taken only for a disabled stream and one at a time
  logic flush_accept;

  assign flush_accept = flush_start & !flush_req_q & PRESENT[flush_local] & !stream_enabled[flush_local];
  assign flush_busy = flush_req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_req_q <= 1'b0;
      flush_req_local_q <= '0;
    end else if (flush_accept) begin
      flush_req_q <= 1'b1;
      flush_req_local_q <= flush_local;
    end else if (flush_finish) begin
      flush_req_q <= 1'b0;
    end
  end

  // flush return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else if (read2_valid & read2_flush) begin
      flush_valid <= 1'b1;
    end else if (flush_ready) begin
      flush_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read2_valid & read2_flush) begin
      flush_handle <= read_word.frame.handle;
    end
  end

  // refusals and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ev_accept <= 1'b0;
      ev_duplicate <= 1'b0;
      ev_out_of_window <= 1'b0;
      ev_refused <= 1'b0;
      ev_skip <= 1'b0;
      ev_skip_count <= '0;
      ev_resync <= 1'b0;
      ev_integrity <= 1'b0;
    end else begin
      ret_valid <= duplicate | out_of_window | refused;
      ev_accept <= accept;
      ev_duplicate <= duplicate;
      ev_out_of_window <= out_of_window;
      ev_refused <= refused;
      ev_skip <= commit_now;
      ev_skip_count <= seq_count;
      ev_resync <= resync_now;
      ev_integrity <= read2_valid & (!read_word.valid | read_word.epoch != read2_epoch);
    end
  end

endmodule
