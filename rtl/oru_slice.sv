// Ring slice and head cache

module oru_slice
  import oru_pkg::*;
#(
  parameter int BANK = 0,
  parameter int NUM_STREAMS = MAX_STREAMS
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             hold,
  input  logic                                             scan_en,

  // descriptors
  input  logic                                             ing_valid,
  input  logic [LOCAL_W-1:0]                               ing_local,
  input  logic [SEQ_W-1:0]                                 ing_seq,
  input  logic [HANDLE_W-1:0]                              ing_handle,
  input  logic [LEN_W-1:0]                                 ing_len,
  input  logic [CLASS_W-1:0]                               ing_class,

  // refusals and events
  output logic                                             ret_valid,
  output logic [HANDLE_W-1:0]                              ret_handle,
  output logic                                             ev_accept,
  output logic                                             ev_duplicate,
  output logic                                             ev_out_of_window,
  output logic                                             ev_refused,
  output logic                                             ev_skip,
  output logic [SLOT_W-1:0]                                ev_skip_count,
  output logic                                             ev_resync,
  output logic                                             ev_integrity,

  // flush
  output logic                                             flush_valid,
  output logic [HANDLE_W-1:0]                              flush_handle,
  input  logic                                             flush_ready,
  input  logic                                             flush_start,
  input  logic [LOCAL_W-1:0]                               flush_local,
  output logic                                             flush_busy,

  // configuration
  input  logic [LOCAL_STREAMS-1:0]                         cfg_enable,
  input  logic [LOCAL_STREAMS-1:0][PORT_W-1:0]             cfg_port,
  input  logic                                             loss_tick,
  input  logic [3:0]                                       loss_limit,

  // windows
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]            win_open,
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]            win_unlimited,
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][WIN_W-1:0] win_bytes,
  input  logic [NUM_PORTS-1:0]                             port_ok,

  // requests and grants
  output logic [LOCAL_STREAMS-1:0]                         req_valid,
  output logic [LOCAL_STREAMS-1:0][CLASS_W-1:0]            req_class,
  output logic [LOCAL_STREAMS-1:0][PORT_W-1:0]             req_port,
  input  logic                                             grant_valid,
  input  logic [LOCAL_W-1:0]                               grant_local,
  output logic [HANDLE_W-1:0]                              rel_handle,
  output logic [LEN_W-1:0]                                 rel_len,
  output logic [CLASS_W-1:0]                               rel_class,
  output logic                                             refill_urgent,
  output logic [LOCAL_STREAMS-1:0][SEQ_W-1:0]              expected,

  // ring bank
  output logic                                             a_men,
  output logic                                             a_wen,
  output logic [ADDR_W-1:0]                                a_addr,
  output logic [WORD_W-1:0]                                a_din,
  output logic                                             b_men,
  output logic                                             b_ren,
  output logic [ADDR_W-1:0]                                b_addr,
  input  logic [WORD_W-1:0]                                b_dout_q
);

  localparam logic [SEQ_W-1:0] LATE_FIRST = SEQ_W'((1 << SEQ_W) - HISTORY);
  localparam logic [WIN_W-1:0] OVERHEAD = WIN_W'(FRAME_OVERHEAD);
  localparam int LOW_W = SLOT_W + EPOCH_W;

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [LEN_W-1:0]    length;
    logic [CLASS_W-1:0]  traffic_class;
    logic                valid;
    logic [EPOCH_W-1:0]  epoch;
  } ring_word_t;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ROTATE,
    SEQ_RESTORE,
    SEQ_FLUSH_WAIT,
    SEQ_FLUSH_STEP,
    SEQ_FLUSH_READ,
    SEQ_FLUSH_RETURN,
    SEQ_FLUSH_DONE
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

  // per-stream views
  logic [LOCAL_STREAMS-1:0][SEQ_W-1:0]      stream_expected;
  logic [LOCAL_STREAMS-1:0][LOW_W-1:0]      stream_next_low;
  logic [LOCAL_STREAMS-1:0][RING_SLOTS-1:0] stream_held;
  logic [LOCAL_STREAMS-1:0]                 stream_enabled;
  logic [LOCAL_STREAMS-1:0]                 stream_resync;
  logic [LOCAL_STREAMS-1:0]                 stream_head_valid;
  logic [LOCAL_STREAMS-1:0][HANDLE_W-1:0]   stream_handle;
  logic [LOCAL_STREAMS-1:0][LEN_W-1:0]      stream_len;
  logic [LOCAL_STREAMS-1:0][CLASS_W-1:0]    stream_class;
  logic [LOCAL_STREAMS-1:0]                 stream_nonempty;
  logic [LOCAL_STREAMS-1:0]                 stream_expired;
  logic [LOCAL_STREAMS-1:0]                 stream_pending;
  logic [LOCAL_STREAMS-1:0]                 refill_need;

  // sequencer for skips and flushes
  seq_state_t         seq_state;
  logic [LOCAL_W-1:0] seq_local;
  logic [SLOT_W-1:0]  seq_count;
  logic               seq_first;
  logic               seq_head_valid;
  logic               seq_pending;
  logic               rotating;
  logic               rotate_step;
  logic               commit;
  logic               skip_hit;
  logic               commit_hit;
  logic               abort;
  logic [LOCAL_W-1:0] expired_local;
  logic               pick;
  logic               pick_skip;
  logic               resync_apply;
  logic               head_capture;
  logic               capture_wait;
  logic               flush_shift;
  logic               flush_finish;
  logic               flush_read_want;
  logic               flush_read_issue;
  logic               flush_accept;
  logic               flush_req_q;
  logic [LOCAL_W-1:0] flush_req_local_q;

  // port B reads in flight
  logic                read1_valid;
  logic                read1_flush;
  logic [LOCAL_W-1:0]  read1_local;
  logic [EPOCH_W-1:0]  read1_epoch;
  logic                read1_forward;
  logic                read2_valid;
  logic                read2_flush;
  logic [LOCAL_W-1:0]  read2_local;
  logic [EPOCH_W-1:0]  read2_epoch;
  logic                read2_forward;
  ring_word_t          forward1_word;
  ring_word_t          forward2_word;
  ring_word_t          read_word;
  logic                read_bad;
  logic                load_from_ring;

  // port A write register
  logic                write_valid_q;
  logic [ADDR_W-1:0]   write_address_q;
  ring_word_t          write_word_q;

  // head load bus
  logic [HANDLE_W-1:0] load_handle;
  logic [LEN_W-1:0]    load_len;
  logic [CLASS_W-1:0]  load_class;
  logic [WIN_W-1:0]    load_need;

  // timer limit, where 0 counts as 1
  logic [3:0] limit;

  assign limit = loss_limit == '0 ? 4'd1 : loss_limit;

  // slice register, with the stream decoded to one hot
  logic [LOCAL_STREAMS-1:0] desc_hot;
  logic                     desc_valid;
  logic [LOCAL_W-1:0]       desc_local;
  logic [SEQ_W-1:0]         desc_seq;
  logic [HANDLE_W-1:0]      desc_handle;
  logic [LEN_W-1:0]         desc_len;
  logic [CLASS_W-1:0]       desc_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_hot <= '0;
      desc_valid <= 1'b0;
    end else begin
      desc_hot <= ing_valid ? LOCAL_STREAMS'(1) << ing_local : '0;
      desc_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_local <= ing_local;
    desc_seq <= ing_seq;
    desc_handle <= ing_handle;
    desc_len <= ing_len;
    desc_class <= ing_class;
  end

  // select the descriptor's stream
  logic [SEQ_W-1:0]      sel_expected;
  logic [RING_SLOTS-1:0] sel_held;
  logic                  sel_enabled;
  logic                  sel_resync;

  always_comb begin
    sel_expected = '0;
    sel_held = '0;
    sel_enabled = 1'b0;
    sel_resync = 1'b0;
    for (int i = 0; i < LOCAL_STREAMS; i++) begin
      sel_expected = sel_expected | (desc_hot[i] ? stream_expected[i] : '0);
      sel_held = sel_held | (desc_hot[i] ? stream_held[i] : '0);
      sel_enabled = sel_enabled | (desc_hot[i] & stream_enabled[i]);
      sel_resync = sel_resync | (desc_hot[i] & stream_resync[i]);
    end
  end

  // classify against the live state
  logic [SEQ_W-1:0]      distance;
  logic [SLOT_W-1:0]     seq_slot;
  logic [SLOT_W-1:0]     bit_index;
  logic                  in_window;
  logic                  late;
  logic                  in_order;
  logic                  slot_taken;
  logic                  behind_skip;
  logic                  take_resync;
  logic                  window_hit;
  logic                  take_window;
  logic                  duplicate;
  logic                  out_of_window;
  logic                  refused;
  logic                  accept;
  logic                  to_head;
  logic                  load_direct;
  logic                  ring_write;
  logic [RING_SLOTS-1:0] window_set;

  assign distance = desc_seq - sel_expected;
  assign in_window = distance < SEQ_W'(RING_SLOTS);
  assign late = distance >= LATE_FIRST;
  assign in_order = desc_seq == sel_expected;

  // The bitmap of a stream under a skip is rotated by seq_count, so its bit index is
  // taken from the slot less that rotation. The subtraction works on the registered
  // sequence number and stays off the path through the expected number.
  assign seq_slot = desc_seq[SLOT_W-1:0] - (skip_hit ? seq_count : '0);
  assign bit_index = seq_slot - sel_expected[SLOT_W-1:0];
  assign slot_taken = sel_held[bit_index];

  // A frame that the committing skip passes over is refused as a late duplicate.
  assign behind_skip = commit_hit & distance[SLOT_W-1:0] < seq_count;

  // outcome
  assign take_resync = desc_valid & sel_enabled & sel_resync;
  assign window_hit = desc_valid & sel_enabled & !sel_resync & in_window & !behind_skip;
  assign take_window = window_hit & !slot_taken;
  assign duplicate = desc_valid & sel_enabled & !sel_resync & ((in_window & (slot_taken | behind_skip)) | late);
  assign out_of_window = desc_valid & sel_enabled & !sel_resync & !in_window & !late;
  assign refused = desc_valid & !sel_enabled;
  assign accept = take_resync | take_window;
  // Setting a bit that is already set changes nothing, so the bitmap does not wait
  // for the duplicate check.
  assign window_set = window_hit ? RING_SLOTS'(1) << bit_index : '0;

  // A head load from the ring wins the head bus, so an in-order descriptor in that
  // cycle goes to the ring instead and is fetched back by a refill.
  assign to_head = take_resync | (take_window & in_order);
  assign load_direct = to_head & !load_from_ring;
  assign ring_write = accept & !load_direct;

  // head load bus
  assign load_handle = load_from_ring ? read_word.handle : desc_handle;
  assign load_len = load_from_ring ? read_word.length : desc_len;
  assign load_class = load_from_ring ? read_word.traffic_class : desc_class;
  assign load_need = WIN_W'(load_len) + OVERHEAD;

  // stream state
  for (genvar i = 0; i < LOCAL_STREAMS; i++) begin : g_stream
    if (PRESENT[i]) begin : g_present
      logic [SEQ_W-1:0]      expected_q;
      logic [RING_SLOTS-1:0] held_q;
      logic                  head_valid_q;
      logic                  resync_q;
      logic                  stray_q;
      logic [3:0]            timer_q;
      logic [HANDLE_W-1:0]   head_handle_q;
      logic [LEN_W-1:0]      head_len_q;
      logic [CLASS_W-1:0]    head_class_q;
      logic [WIN_W-1:0]      head_need_q;
      logic                  here;
      logic                  accepted;
      logic                  granted;
      logic                  sequenced;
      logic                  rotating_here;
      logic                  rotate_here;
      logic                  commit_here;
      logic                  flush_shift_here;
      logic                  finish_here;
      logic                  resync_here;
      logic                  flushing;
      logic                  enabled;
      logic                  load;
      logic                  shift;
      logic [RING_SLOTS-1:0] held_merged;
      logic [SLOT_W-1:0]     advance;
      logic                  running;
      logic [PORT_W-1:0]     port;
      logic                  fits;
      logic                  head_clk;

      // decode what happens to this stream
      assign here = desc_hot[i];
      assign accepted = accept & here;
      assign granted = grant_valid & grant_local == LOCAL_W'(i);
      assign sequenced = seq_local == LOCAL_W'(i);
      assign rotating_here = rotating & sequenced;
      assign rotate_here = rotate_step & sequenced;
      assign commit_here = commit & sequenced;
      assign flush_shift_here = flush_shift & sequenced;
      assign finish_here = flush_finish & sequenced;
      assign resync_here = resync_apply & expired_local == LOCAL_W'(i);
      assign flushing = flush_req_q & flush_req_local_q == LOCAL_W'(i);
      assign enabled = cfg_enable[i] & !flushing;

      // advance by one at a grant, by the skip distance at a commit
      assign advance = granted ? SLOT_W'(1) : (commit_here ? seq_count : '0);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          expected_q <= '0;
        end else if (take_resync & here) begin
          expected_q <= desc_seq;
        end else begin
          expected_q <= expected_q + SEQ_W'(advance);
        end
      end

      // set the new slot, then shift out the released slot or rotate under a skip
      assign held_merged = held_q | (here ? window_set : '0);
      assign shift = granted | rotate_here | flush_shift_here;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held_q <= '0;
        end else if (take_resync & here) begin
          held_q <= RING_SLOTS'(1);
        end else if (shift) begin
          held_q <= {rotate_here & held_merged[0], held_merged[RING_SLOTS-1:1]};
        end else begin
          held_q <= held_merged;
        end
      end

      // head valid
      assign load = (load_direct & here) | (load_from_ring & read2_local == LOCAL_W'(i));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head_valid_q <= 1'b0;
        end else if (load) begin
          head_valid_q <= 1'b1;
        end else if (granted | finish_here) begin
          head_valid_q <= 1'b0;
        end
      end

      // resync and stray flags
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          resync_q <= 1'b1;
          stray_q <= 1'b0;
        end else begin
          resync_q <= (resync_q & !(take_resync & here)) | ((resync_here | finish_here) & !accepted);
          stray_q <= (stray_q | (out_of_window & here)) & !(accepted | commit_here | resync_here | finish_here);
        end
      end

      // loss timer, frozen while the sequencer rotates the bitmap
      assign running = enabled & !resync_q & !held_q[0] & ((|held_q) | stray_q);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          timer_q <= '0;
        end else if (!rotating_here) begin
          if (!running) begin
            timer_q <= '0;
          end else if (loss_tick & !hold & timer_q != '1) begin
            timer_q <= timer_q + 4'd1;
          end
        end
      end

      assign stream_expired[i] = running & !rotating_here & timer_q >= limit;

      // head payload on a gated clock
      oru_clock_gate u_head_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gclk(head_clk)
      );

      always_ff @(posedge head_clk) begin
        head_handle_q <= load_handle;
        head_len_q <= load_len;
        head_class_q <= load_class;
        head_need_q <= load_need;
      end

      // eligibility
      assign port = cfg_port[i];
      assign fits = win_unlimited[port][head_class_q] | win_bytes[port][head_class_q] >= head_need_q;
      assign req_valid[i] = head_valid_q & enabled & !rotating_here & port_ok[port] & win_open[port][head_class_q] & fits;
      assign req_class[i] = head_class_q;
      assign req_port[i] = port;

      // reads in flight and refill demand
      assign stream_pending[i] = (read1_valid & !read1_flush & read1_local == LOCAL_W'(i))
                               | (read2_valid & !read2_flush & read2_local == LOCAL_W'(i));
      assign refill_need[i] = !head_valid_q & held_q[0] & !stream_pending[i] & !flushing & !rotating_here;

      // views for the shared logic
      assign stream_expected[i] = expected_q;
      assign stream_next_low[i] = expected_q[LOW_W-1:0] + LOW_W'(1);
      assign stream_held[i] = held_q;
      assign stream_enabled[i] = enabled;
      assign stream_resync[i] = resync_q;
      assign stream_head_valid[i] = head_valid_q;
      assign stream_handle[i] = head_handle_q;
      assign stream_len[i] = head_len_q;
      assign stream_class[i] = head_class_q;
      assign stream_nonempty[i] = |held_q;
    end else begin : g_absent
      assign stream_expected[i] = '0;
      assign stream_next_low[i] = '0;
      assign stream_held[i] = '0;
      assign stream_enabled[i] = 1'b0;
      assign stream_resync[i] = 1'b0;
      assign stream_head_valid[i] = 1'b0;
      assign stream_handle[i] = '0;
      assign stream_len[i] = '0;
      assign stream_class[i] = '0;
      assign stream_nonempty[i] = 1'b0;
      assign stream_expired[i] = 1'b0;
      assign stream_pending[i] = 1'b0;
      assign refill_need[i] = 1'b0;
      assign req_valid[i] = 1'b0;
      assign req_class[i] = '0;
      assign req_port[i] = '0;
    end
  end

  assign expected = stream_expected;

  // released head, or the flushed head when no grant is shown
  logic [LOCAL_W-1:0] rel_select;

  assign rel_select = grant_valid ? grant_local : seq_local;
  assign rel_handle = stream_handle[rel_select];
  assign rel_len = stream_len[rel_select];
  assign rel_class = stream_class[rel_select];

  // write accepted descriptors to the ring through port A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= ring_write & !hold;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= {desc_local, desc_seq[SLOT_W-1:0]};
    write_word_q.handle <= desc_handle;
    write_word_q.length <= desc_len;
    write_word_q.traffic_class <= desc_class;
    write_word_q.valid <= 1'b1;
    write_word_q.epoch <= desc_seq[LOW_W-1:SLOT_W];
  end

  assign a_men = write_valid_q & !hold;
  assign a_wen = a_men;
  assign a_addr = write_address_q;
  assign a_din = write_word_q;

  // Pick the next flush or refill read a cycle ahead, so that only the grant decode
  // and one 2:1 mux lie between the grant register and the SRAM pins.
  logic                     successor_read;
  logic                     port_b_wanted;
  logic                     port_b_issue;
  logic [LOCAL_STREAMS-1:0] refill_first;
  logic [LOCAL_W-1:0]       refill_local;
  logic [LOW_W-1:0]         refill_low;
  logic [LOCAL_W-1:0]       aux_local;
  logic [LOW_W-1:0]         aux_low;
  logic                     aux_valid_q;
  logic                     aux_flush_q;
  logic [LOCAL_W-1:0]       aux_local_q;
  logic [LOW_W-1:0]         aux_low_q;
  logic                     aux_issued_q;
  logic                     aux_stale;
  logic [LOW_W-1:0]         flush_low_q;
  logic [LOCAL_W-1:0]       read_local;
  logic [LOW_W-1:0]         read_low;
  logic [ADDR_W-1:0]        read_address;
  logic                     read_conflict;

  // refill candidate: lowest stream in need, selected one hot
  assign refill_first = refill_need & ~(refill_need - LOCAL_STREAMS'(1));
  assign refill_local = first_index(refill_need);

  always_comb begin
    refill_low = '0;
    for (int i = 0; i < LOCAL_STREAMS; i++) begin
      refill_low = refill_low | (refill_first[i] ? stream_expected[i][LOW_W-1:0] : '0);
    end
  end

  assign aux_local = flush_read_want ? seq_local : refill_local;
  assign aux_low = flush_read_want ? flush_low_q : refill_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_valid_q <= 1'b0;
      aux_flush_q <= 1'b0;
      aux_issued_q <= 1'b0;
    end else begin
      aux_valid_q <= flush_read_want | (|refill_need);
      aux_flush_q <= flush_read_want;
      aux_issued_q <= port_b_issue;
    end
  end

  always_ff @(posedge clk) begin
    aux_local_q <= aux_local;
    aux_low_q <= aux_low;
  end

  // The candidate picked in the cycle of an issue is that same read once more.
  assign aux_stale = aux_issued_q & aux_local_q == read1_local;

  // successor read at a grant, else the registered candidate
  assign successor_read = grant_valid & stream_held[grant_local][1] & !hold;
  assign port_b_wanted = aux_valid_q & !aux_stale;
  assign port_b_issue = port_b_wanted & !successor_read & !hold;
  assign flush_read_issue = port_b_issue & aux_flush_q;
  assign read_local = successor_read ? grant_local : aux_local_q;
  assign read_low = successor_read ? stream_next_low[grant_local] : aux_low_q;
  assign read_address = {read_local, read_low[SLOT_W-1:0]};

  assign b_men = successor_read | port_b_issue;
  assign b_ren = b_men;
  assign b_addr = read_address;

  // A read and a write of one address in the same edge return undefined data, so
  // the written word is carried along and replaces the capture at the head load.
  assign read_conflict = write_valid_q & write_address_q == read_address;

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
    read1_flush <= !successor_read & aux_flush_q;
    read1_local <= read_local;
    read1_epoch <= read_low[LOW_W-1:SLOT_W];
    read1_forward <= read_conflict;
    forward1_word <= write_word_q;
    read2_flush <= read1_flush;
    read2_local <= read1_local;
    read2_epoch <= read1_epoch;
    read2_forward <= read1_forward;
    forward2_word <= forward1_word;
  end

  // check the word that comes back
  assign read_word = read2_forward ? forward2_word : ring_word_t'(b_dout_q);
  assign read_bad = !read_word.valid | read_word.epoch != read2_epoch;
  assign load_from_ring = read2_valid & !read2_flush;

  // ask the matcher for a free bank cycle after 8 blocked cycles
  logic [2:0] wait_count;
  logic       port_b_blocked;

  assign port_b_blocked = ((port_b_wanted & successor_read) | capture_wait) & !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      refill_urgent <= 1'b0;
    end else begin
      refill_urgent <= port_b_blocked & wait_count == '1;
      if (port_b_blocked & wait_count != '1) begin
        wait_count <= wait_count + 3'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // pick a timed-out stream
  assign expired_local = first_index(stream_expired);
  assign pick = seq_state == SEQ_IDLE & !flush_req_q & !hold & (|stream_expired);
  assign pick_skip = pick & stream_nonempty[expired_local];
  assign resync_apply = pick & !stream_nonempty[expired_local];

  // sequencer decodes
  assign seq_first = stream_held[seq_local][0];
  assign seq_head_valid = stream_head_valid[seq_local];
  assign seq_pending = stream_pending[seq_local];
  assign rotating = seq_state == SEQ_ROTATE | seq_state == SEQ_RESTORE;
  assign commit = seq_state == SEQ_ROTATE & seq_first & seq_count != '0;
  assign rotate_step = (seq_state == SEQ_ROTATE & !seq_first) | seq_state == SEQ_RESTORE;
  assign skip_hit = rotating & desc_local == seq_local;
  assign commit_hit = commit & desc_local == seq_local;

  // A frame accepted behind the search point would be passed over, so the search
  // turns the bitmap back to its place and the stream is picked again.
  assign abort = seq_state == SEQ_ROTATE & !seq_first & take_window & skip_hit & distance[SLOT_W-1:0] <= seq_count;

  // flush decodes
  assign head_capture = seq_state == SEQ_FLUSH_STEP & seq_count == '0 & seq_head_valid & !grant_valid;
  assign capture_wait = seq_state == SEQ_FLUSH_STEP & seq_count == '0 & seq_head_valid & grant_valid;
  assign flush_read_want = seq_state == SEQ_FLUSH_STEP & seq_first & !(seq_count == '0 & seq_head_valid);
  assign flush_shift = (seq_state == SEQ_FLUSH_STEP & !seq_first) | (seq_state == SEQ_FLUSH_RETURN & flush_ready);
  assign flush_finish = seq_state == SEQ_FLUSH_DONE;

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
          end else if (pick_skip) begin
            seq_state <= SEQ_ROTATE;
            seq_local <= expired_local;
          end
        end
        SEQ_ROTATE: begin
          if (seq_first) begin
            seq_state <= SEQ_IDLE;
          end else begin
            seq_count <= seq_count + 1'b1;
            if (abort) begin
              seq_state <= SEQ_RESTORE;
            end
          end
        end
        SEQ_RESTORE: begin
          seq_count <= seq_count + 1'b1;
          if (seq_count == '1) begin
            seq_state <= SEQ_IDLE;
          end
        end
        SEQ_FLUSH_WAIT: begin
          if (!seq_pending) begin
            seq_state <= SEQ_FLUSH_STEP;
          end
        end
        SEQ_FLUSH_STEP: begin
          if (head_capture) begin
            seq_state <= SEQ_FLUSH_RETURN;
          end else if (flush_read_issue) begin
            seq_state <= SEQ_FLUSH_READ;
          end else if (!seq_first) begin
            seq_count <= seq_count + 1'b1;
            if (seq_count == '1) begin
              seq_state <= SEQ_FLUSH_DONE;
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
            seq_state <= seq_count == '1 ? SEQ_FLUSH_DONE : SEQ_FLUSH_STEP;
          end
        end
        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // slot and epoch of the flush step, E + seq_count
  always_ff @(posedge clk) begin
    if (seq_state == SEQ_FLUSH_WAIT) begin
      flush_low_q <= stream_expected[seq_local][LOW_W-1:0];
    end else if (flush_shift) begin
      flush_low_q <= flush_low_q + LOW_W'(1);
    end
  end

  // flush request, taken only for a disabled stream and one at a time
  assign flush_accept = flush_start & !flush_req_q & PRESENT[flush_local] & !cfg_enable[flush_local];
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
    end else if (head_capture | (read2_valid & read2_flush)) begin
      flush_valid <= 1'b1;
    end else if (flush_ready) begin
      flush_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_capture) begin
      flush_handle <= rel_handle;
    end else if (read2_valid & read2_flush) begin
      flush_handle <= read_word.handle;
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
      ev_skip <= commit;
      ev_skip_count <= seq_count;
      ev_resync <= resync_apply & !(accept & desc_local == expired_local);
      ev_integrity <= read2_valid & read_bad;
    end
  end

  always_ff @(posedge clk) begin
    ret_handle <= desc_handle;
  end

endmodule
