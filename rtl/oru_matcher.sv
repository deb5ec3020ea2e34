// Crochet-ORU matcher

module oru_matcher
  import oru_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       enable,

  // requests
  input  logic [MAX_STREAMS-1:0]                     req_valid,
  input  logic [MAX_STREAMS-1:0][CLASS_W-1:0]        req_class,
  input  logic [NUM_BANKS-1:0]                       refill_urgent,

  // grants
  output logic [NUM_BANKS-1:0]                       bank_grant_valid,
  output logic [NUM_BANKS-1:0][LOCAL_W-1:0]          bank_grant_local,
  output logic [NUM_PORTS-1:0]                       port_grant_valid,
  output logic [NUM_PORTS-1:0][BANK_W-1:0]           port_grant_bank,
  input  logic [NUM_BANKS-1:0][LEN_W-1:0]            bank_rel_len,

  // windows
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]      gate_open,
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][1:0] gate_sel,
  input  logic [NUM_PORTS-1:0][WIN_W-1:0]            gate_short,
  input  logic [NUM_PORTS-1:0][WIN_W-1:0]            gate_long,
  input  logic [NUM_PORTS-1:0][WIN_W-1:0]            gate_base,
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]      win_open,
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][1:0] win_sel,
  output logic [NUM_PORTS-1:0][WIN_W-1:0]            win_short,
  output logic [NUM_PORTS-1:0][WIN_W-1:0]            win_long,
  output logic [NUM_PORTS-1:0][WIN_W-1:0]            win_base,
  output logic [NUM_PORTS-1:0]                       port_ok,

  // credits
  input  logic [NUM_PORTS-1:0]                       rel_credit,
  output logic [NUM_PORTS-1:0][CREDIT_W-1:0]         credits,
  output logic                                       ev_credit_overflow,
  output logic [NUM_PORTS-1:0]                       ev_release
);

  // Port p releases streams p + 8k, which all lie in bank p[1:0] at local index {k, p[2]}.
  localparam int PORT_STREAMS = MAX_STREAMS / NUM_PORTS;
  localparam int PORT_INDEX_W = $clog2(PORT_STREAMS);

  // set bit i when any bit below i is set
  function automatic logic [PORT_STREAMS-1:0] lower_any(input logic [PORT_STREAMS-1:0] bits);
    logic [PORT_STREAMS-1:0] prefix;
    prefix = bits << 1;
    for (int span = 1; span < PORT_STREAMS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  // declare state shared between steps
  logic [MAX_STREAMS-1:0]                                  granted_q;
  logic [MAX_STREAMS-1:0]                                  granted_next;
  logic [NUM_BANKS-1:0]                                    bank_grant_valid_next;
  logic [NUM_BANKS-1:0][LOCAL_W-1:0]                       bank_grant_local_next;
  logic [NUM_PORTS-1:0]                                    grant_now;
  logic [NUM_PORTS-1:0]                                    credit_ok_q;
  logic [NUM_PORTS-1:0]                                    recent_grant;
  logic [NUM_PORTS-1:0][CLASS_W-1:0]                       grant_class_q;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][PORT_INDEX_W-1:0] last_index_q;

  // Mask a granted stream for two cycles. Its slice clears the head at the edge after the
  // grant edge, so the requests loaded at the grant edge and at the next edge are stale.
  logic [MAX_STREAMS-1:0]              request_q;
  logic [MAX_STREAMS-1:0][CLASS_W-1:0] class_q;
  logic [MAX_STREAMS-1:0]              active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      class_q <= '0;
    end else begin
      request_q <= req_valid & ~granted_q;
      class_q <= req_class;
    end
  end

  assign active = request_q & ~granted_q;

  // register the grants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_q <= '0;
      bank_grant_valid <= '0;
      bank_grant_local <= '0;
      port_grant_valid <= '0;
    end else begin
      granted_q <= granted_next;
      bank_grant_valid <= bank_grant_valid_next;
      bank_grant_local <= bank_grant_local_next;
      port_grant_valid <= grant_now;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_bank
    assign port_grant_bank[p] = BANK_W'(p % NUM_BANKS);
  end

  assign ev_release = port_grant_valid;

  // arbitrate each port over its own streams
  logic [NUM_PORTS-1:0]                   port_found;
  logic [NUM_PORTS-1:0][PORT_STREAMS-1:0] port_pick;
  logic [NUM_PORTS-1:0][PORT_INDEX_W-1:0] port_pick_index;
  logic [NUM_PORTS-1:0][CLASS_W-1:0]      port_top_class;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_arbiter
    logic [PORT_STREAMS-1:0]                  requests;
    logic [PORT_STREAMS-1:0][CLASS_W-1:0]     classes;
    logic [NUM_CLASSES-1:0]                   present;
    logic [NUM_CLASSES-1:0]                   top;
    logic [PORT_STREAMS-1:0]                  at_top;
    logic [NUM_CLASSES-1:0][PORT_STREAMS-1:0] class_after;
    logic [PORT_STREAMS-1:0]                  after_last;
    logic [PORT_STREAMS-1:0]                  later;
    logic [PORT_STREAMS-1:0]                  pick;
    logic [PORT_INDEX_W-1:0]                  pick_index;
    logic [CLASS_W-1:0]                       top_class;

    for (genvar k = 0; k < PORT_STREAMS; k++) begin : g_stream
      assign requests[k] = active[p + NUM_PORTS * k];
      assign classes[k] = class_q[p + NUM_PORTS * k];
    end

    // find the top requesting class
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
      logic [PORT_STREAMS-1:0] hit;

      for (genvar k = 0; k < PORT_STREAMS; k++) begin : g_hit
        assign hit[k] = requests[k] && classes[k] == CLASS_W'(c);
      end

      assign present[c] = |hit;
      assign top[c] = present[c] && !(|(present >> (c + 1)));
    end

    // keep the requests at the top class
    for (genvar k = 0; k < PORT_STREAMS; k++) begin : g_top
      assign at_top[k] = requests[k] && top[classes[k]];
    end

    // Rotate from the stream after the last grant in the top class. Each stream takes
    // the mask of its own class, which comes from registers alone, so the per-class
    // pointers settle before the class priority does and add no depth to the grant.
    always_comb begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int k = 0; k < PORT_STREAMS; k++) begin
          class_after[c][k] = PORT_INDEX_W'(k) > last_index_q[p][c];
        end
      end
    end

    for (genvar k = 0; k < PORT_STREAMS; k++) begin : g_after
      assign after_last[k] = class_after[classes[k]][k];
    end

    assign later = at_top & after_last;
    assign pick = |later ? later & ~lower_any(later) : at_top & ~lower_any(at_top);
    assign port_found[p] = |at_top;
    assign port_pick[p] = pick;

    always_comb begin
      pick_index = '0;
      for (int k = 0; k < PORT_STREAMS; k++) begin
        pick_index = pick_index | ({PORT_INDEX_W{pick[k]}} & PORT_INDEX_W'(k));
      end
    end

    assign port_pick_index[p] = pick_index;

    // encode the top class for the pointer update
    always_comb begin
      top_class = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        top_class = top_class | ({CLASS_W{top[c]}} & CLASS_W'(c));
      end
    end

    assign port_top_class[p] = top_class;
  end

  // find the free ports
  logic [NUM_PORTS-1:0] port_free;

  assign port_free = {NUM_PORTS{enable}} & credit_ok_q & ~recent_grant;

  // Give each bank to one of its two ports. When both ask, the port that did not take the
  // bank last goes first. A bank whose slice had an urgent refill grants nothing for a cycle.
  logic [NUM_BANKS-1:0] bank_open_q;
  logic [NUM_BANKS-1:0] favor_high_q;
  logic [NUM_BANKS-1:0] take_low;
  logic [NUM_BANKS-1:0] take_high;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int LOW = b;
    localparam int HIGH = b + NUM_BANKS;
    logic want_low;
    logic want_high;

    assign want_low = bank_open_q[b] && port_found[LOW] && port_free[LOW];
    assign want_high = bank_open_q[b] && port_found[HIGH] && port_free[HIGH];
    assign take_low[b] = want_low && (!want_high || !favor_high_q[b]);
    assign take_high[b] = want_high && (!want_low || favor_high_q[b]);

    assign grant_now[LOW] = take_low[b];
    assign grant_now[HIGH] = take_high[b];
    assign bank_grant_valid_next[b] = take_low[b] || take_high[b];
    assign bank_grant_local_next[b] = take_high[b] ? {port_pick_index[HIGH], 1'b1} : {port_pick_index[LOW], 1'b0};

    for (genvar k = 0; k < PORT_STREAMS; k++) begin : g_granted
      assign granted_next[LOW + NUM_PORTS * k] = take_low[b] && port_pick[LOW][k];
      assign granted_next[HIGH + NUM_PORTS * k] = take_high[b] && port_pick[HIGH][k];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_open_q[b] <= 1'b0;
        favor_high_q[b] <= 1'b0;
      end else begin
        bank_open_q[b] <= !refill_urgent[b];
        if (take_low[b]) begin
          favor_high_q[b] <= 1'b1;
        end else if (take_high[b]) begin
          favor_high_q[b] <= 1'b0;
        end
      end
    end
  end

  // Remember the last granted stream of each port and class from the grant register. The
  // copy is a cycle late, which is safe because a port that granted is held for three
  // cycles. The top class is registered with the grant, so grant_class_q is the class of
  // the grant while port_grant_valid is asserted.
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][PORT_INDEX_W-1:0] last_index_next;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_last
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
      assign last_index_next[p][c] = port_grant_valid[p] && grant_class_q[p] == CLASS_W'(c)
                                   ? bank_grant_local[p % NUM_BANKS][LOCAL_W-1:1] : last_index_q[p][c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_class_q <= '0;
      last_index_q <= '1;
    end else begin
      grant_class_q <= port_top_class;
      last_index_q <= last_index_next;
    end
  end

  // Hold a port for three cycles after its grant edge g. The released-bytes count takes the
  // frame at g+1, the windows and port_ok carry it at g+2, and the slices' eligibility reaches
  // the request register at g+3, so the requests loaded at g, g+1 and g+2 are stale.
  logic [NUM_PORTS-1:0] grant_delay1_q;
  logic [NUM_PORTS-1:0] grant_delay2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay1_q <= '0;
      grant_delay2_q <= '0;
    end else begin
      grant_delay1_q <= port_grant_valid;
      grant_delay2_q <= grant_delay1_q;
    end
  end

  assign recent_grant = port_grant_valid | grant_delay1_q | grant_delay2_q;

  // sample credit pulses
  logic [NUM_PORTS-1:0] credit_pulse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pulse_q <= '0;
    end else begin
      credit_pulse_q <= rel_credit & {NUM_PORTS{enable}};
    end
  end

  // Count a release one cycle after its grant, with the grant register, so that the counter
  // moves at the edge where rel_valid rises. credit_ok already discounts the grant being decided.
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] credits_next;
  logic [NUM_PORTS-1:0]               credit_ok_without_grant;
  logic [NUM_PORTS-1:0]               credit_ok_with_grant;
  logic [NUM_PORTS-1:0]               credit_lost;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      credits_next[p] = credits[p];
      credit_lost[p] = 1'b0;
      if (credit_pulse_q[p] && !port_grant_valid[p]) begin
        if (credits[p] == CREDIT_W'(CREDIT_MAX)) begin
          credit_lost[p] = 1'b1;
        end else begin
          credits_next[p] = credits[p] + 1'b1;
        end
      end else if (!credit_pulse_q[p] && port_grant_valid[p]) begin
        credits_next[p] = credits[p] - 1'b1;
      end
    end
  end

  // compare credits with and without this cycle's grant
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_credit_check
    assign credit_ok_without_grant[p] = credits_next[p] >= CREDIT_W'(CREDIT_NEED);
    assign credit_ok_with_grant[p] = credits_next[p] >= CREDIT_W'(CREDIT_NEED + 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
      credit_ok_q <= '0;
      ev_credit_overflow <= 1'b0;
    end else begin
      credits <= credits_next;
      for (int p = 0; p < NUM_PORTS; p++) begin
        credit_ok_q[p] <= grant_now[p] ? credit_ok_with_grant[p] : credit_ok_without_grant[p];
      end
      ev_credit_overflow <= |credit_lost;
    end
  end

  // Keep each port's released count in two parts: the bytes still pending at the release
  // edge, RELEASE_LEAD edges after the edge that registers them, and the bytes that drain
  // before it. No grant of the port falls in between, because a port that granted is held,
  // so the first part is the exact count at the release edge and goes straight to the
  // windows and port_ok.
  localparam int RELEASE_LEAD = 4;
  localparam int LEAD_W = $clog2(RELEASE_LEAD + 1);

  logic [NUM_PORTS-1:0][WIN_W-1:0]  released_ahead_q;
  logic [NUM_PORTS-1:0][LEAD_W-1:0] released_lead_q;
  logic [NUM_PORTS-1:0][WIN_W-1:0]  ahead_drained;
  logic [NUM_PORTS-1:0][LEAD_W-1:0] lead_drained;
  logic [NUM_PORTS-1:0][WIN_W-1:0]  ahead_granted;

  // drain one byte a cycle and add each granted frame
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_released
    assign ahead_drained[p] = released_ahead_q[p] != '0 ? released_ahead_q[p] - 1'b1 : '0;
    assign lead_drained[p] = released_ahead_q[p] != '0 ? LEAD_W'(RELEASE_LEAD)
                           : released_lead_q[p] != '0 ? released_lead_q[p] - 1'b1 : '0;
    assign ahead_granted[p] = ahead_drained[p] + WIN_W'(lead_drained[p]) + WIN_W'(FRAME_OVERHEAD - RELEASE_LEAD)
                            + WIN_W'(bank_rel_len[p % NUM_BANKS]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_ahead_q <= '0;
      released_lead_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_grant_valid[p]) begin
          released_ahead_q[p] <= ahead_granted[p];
          released_lead_q[p] <= LEAD_W'(RELEASE_LEAD);
        end else begin
          released_ahead_q[p] <= ahead_drained[p];
          released_lead_q[p] <= lead_drained[p];
        end
      end
    end
  end

  // Take the count and 19 more from each window, floored at 0, so that a head of length L
  // is eligible when L is below its window. Only the low bits of the count that can reach
  // BACKLOG_LIMIT are subtracted. Above the limit the port is held by port_ok, and the
  // windows read 0.
  localparam int TAKEN_W = $clog2(BACKLOG_LIMIT + FRAME_OVERHEAD);

  logic [NUM_PORTS-1:0][TAKEN_W-1:0] window_taken;
  logic [NUM_PORTS-1:0]              backlog_over;
  logic [NUM_PORTS-1:0][WIN_W-1:0]   short_next;
  logic [NUM_PORTS-1:0][WIN_W-1:0]   long_next;
  logic [NUM_PORTS-1:0][WIN_W-1:0]   base_next;

  // subtract and floor one window
  function automatic logic [WIN_W-1:0] window_less(input logic [WIN_W-1:0] window, input logic [TAKEN_W-1:0] taken,
                                                   input logic over);
    logic [WIN_W:0] left;
    left = {1'b0, window} - (WIN_W + 1)'(taken);
    return left[WIN_W] || over ? '0 : left[WIN_W-1:0];
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_window
    assign backlog_over[p] = released_ahead_q[p] > WIN_W'(BACKLOG_LIMIT);
    assign window_taken[p] = TAKEN_W'(released_ahead_q[p]) + TAKEN_W'(FRAME_OVERHEAD - 1);
    assign short_next[p] = window_less(gate_short[p], window_taken[p], backlog_over[p]);
    assign long_next[p] = window_less(gate_long[p], window_taken[p], backlog_over[p]);
    assign base_next[p] = window_less(gate_base[p], window_taken[p], backlog_over[p]);
  end

  // register the windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open <= '0;
      win_sel <= '0;
      win_short <= '0;
      win_long <= '0;
      win_base <= '0;
      port_ok <= '0;
    end else begin
      win_open <= gate_open;
      win_sel <= gate_sel;
      win_short <= short_next;
      win_long <= long_next;
      win_base <= base_next;
      port_ok <= credit_ok_q & ~backlog_over;
    end
  end

endmodule
