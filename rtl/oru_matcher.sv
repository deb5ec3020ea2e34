// Crochet-ORU matcher

module oru_matcher
  import oru_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             enable,

  // requests
  input  logic [MAX_STREAMS-1:0]                           req_valid,
  input  logic [MAX_STREAMS-1:0][CLASS_W-1:0]              req_class,
  input  logic [MAX_STREAMS-1:0][PORT_W-1:0]               req_port,
  input  logic [NUM_BANKS-1:0]                             refill_urgent,

  // grants
  output logic [NUM_BANKS-1:0]                             bank_grant_valid,
  output logic [NUM_BANKS-1:0][LOCAL_W-1:0]                bank_grant_local,
  output logic [NUM_PORTS-1:0]                             port_grant_valid,
  output logic [NUM_PORTS-1:0][BANK_W-1:0]                 port_grant_bank,
  input  logic [NUM_BANKS-1:0][LEN_W-1:0]                  bank_rel_len,

  // windows
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]            gate_open,
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]            gate_unlimited,
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][WIN_W-1:0] gate_bytes,
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]            win_open,
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]            win_unlimited,
  output logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][WIN_W-1:0] win_bytes,
  output logic [NUM_PORTS-1:0]                             port_ok,

  // credits
  input  logic [NUM_PORTS-1:0]                             rel_credit,
  output logic [NUM_PORTS-1:0][CREDIT_W-1:0]               credits,
  output logic                                             ev_credit_overflow,
  output logic [NUM_PORTS-1:0]                             ev_release
);

  // set bit i when any bit below i is set
  function automatic logic [LOCAL_STREAMS-1:0] lower_any(input logic [LOCAL_STREAMS-1:0] bits);
    logic [LOCAL_STREAMS-1:0] prefix;
    prefix = bits << 1;
    for (int span = 1; span < LOCAL_STREAMS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  // declare state shared between steps
  logic [MAX_STREAMS-1:0]             granted_q;
  logic [MAX_STREAMS-1:0]             granted_next;
  logic [NUM_BANKS-1:0]               bank_grant_valid_next;
  logic [NUM_BANKS-1:0][LOCAL_W-1:0]  bank_grant_local_next;
  logic [NUM_PORTS-1:0]               grant_now;
  logic [NUM_PORTS-1:0][BANK_W-1:0]   port_grant_bank_next;

  logic [NUM_BANKS-1:0][PORT_W-1:0]        bank_owner_q;
  logic [NUM_BANKS-1:0][PORT_W-1:0]        owner_next;
  logic [NUM_BANKS-1:0][CLASS_W-1:0]       owner_top_next;
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] after_pointer_q;
  logic [NUM_PORTS-1:0][STREAM_W-1:0]      last_stream_q;
  logic [NUM_PORTS-1:0][CLASS_W-1:0]       top_class_q;
  logic [NUM_PORTS-1:0][CLASS_W-1:0]       top_class_next;

  // Compare each request with its bank's next owner and that owner's top class before the
  // request register, so that the grant loop starts from a single flop per stream.
  logic [MAX_STREAMS-1:0] match_next;

  for (genvar s = 0; s < MAX_STREAMS; s++) begin : g_match
    localparam int BANK = s % NUM_BANKS;

    assign match_next[s] = !refill_urgent[BANK]
                        && req_port[s] == owner_next[BANK]
                        && req_class[s] == owner_top_next[BANK];
  end

  // Mask a granted stream for two cycles. Its slice clears the head at the edge after the
  // grant edge, so the requests loaded at the grant edge and at the next edge are stale.
  logic [MAX_STREAMS-1:0]              request_q;
  logic [MAX_STREAMS-1:0]              match_q;
  logic [MAX_STREAMS-1:0][CLASS_W-1:0] class_q;
  logic [MAX_STREAMS-1:0][PORT_W-1:0]  port_q;
  logic [MAX_STREAMS-1:0]              active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      match_q <= '0;
      class_q <= '0;
      port_q <= '0;
    end else begin
      request_q <= req_valid & ~granted_q;
      match_q <= match_next;
      class_q <= req_class;
      port_q <= req_port;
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
      port_grant_bank <= '0;
    end else begin
      granted_q <= granted_next;
      bank_grant_valid <= bank_grant_valid_next;
      bank_grant_local <= bank_grant_local_next;
      port_grant_valid <= grant_now;
      port_grant_bank <= port_grant_bank_next;
    end
  end

  assign ev_release = port_grant_valid;

  // find class presence per bank and port
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][NUM_CLASSES-1:0] bank_present;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                class_present;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_presence
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
        logic [LOCAL_STREAMS-1:0] hit;

        for (genvar index = 0; index < LOCAL_STREAMS; index++) begin : g_hit
          localparam int STREAM = index * NUM_BANKS + b;

          assign hit[index] = active[STREAM] && port_q[STREAM] == PORT_W'(p) && class_q[STREAM] == CLASS_W'(c);
        end

        assign bank_present[b][p][c] = |hit;
      end
    end
  end

  assign class_present = bank_present[0] | bank_present[1] | bank_present[2] | bank_present[3];

  // The arbiters select at the top class registered from the previous cycle, which keeps the
  // class search out of the grant loop. A port with a request above that class is held for
  // the cycle, so it never grants below its top class.
  logic [NUM_PORTS-1:0]                class_above;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] summary_next;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] summary_q;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_top_class
    logic [NUM_CLASSES-1:0] present;
    logic [CLASS_W-1:0]     current;
    logic [CLASS_W-1:0]     highest;
    logic                   above;

    assign present = class_present[p];
    assign current = top_class_q[p];

    always_comb begin
      highest = current;
      above = 1'b0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (present[c]) begin
          highest = CLASS_W'(c);
        end
        if (CLASS_W'(c) > current) begin
          above = above | present[c];
        end
      end
    end

    assign top_class_next[p] = highest;
    assign class_above[p] = above;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_class_q <= '0;
    end else begin
      top_class_q <= top_class_next;
    end
  end

  // Summarize requests at the top class per bank. Leave out a port in its grant cycle,
  // because the port is still held when this summary takes effect two cycles later.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_summary
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign summary_next[p][b] = bank_present[b][p][top_class_q[p]] && !port_grant_valid[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_q <= '0;
    end else begin
      summary_q <= summary_next;
    end
  end

  // Pass each bank to the next port after its owner that asks for it. A bank nobody asks for
  // stays with its owner, so a lone stream finds its bank still assigned when its successor
  // arrives. A bank whose slice has an urgent refill matches no request for a cycle.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_assign
    logic [NUM_PORTS-1:0]     asking;
    logic [PORT_W-1:0]        current;
    logic [PORT_W-1:0]        owner;
    logic [STREAM_W-1:0]      pointer;
    logic [LOCAL_STREAMS-1:0] after_pointer;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_asking
      assign asking[p] = summary_q[p][b];
    end

    assign current = bank_owner_q[b];

    always_comb begin
      owner = current;
      for (int offset = NUM_PORTS; offset >= 1; offset--) begin
        if (asking[PORT_W'(int'(current) + offset)]) begin
          owner = PORT_W'(int'(current) + offset);
        end
      end
    end

    assign owner_next[b] = owner;
    assign owner_top_next[b] = top_class_next[owner];

    // The round-robin threshold trails the owner's last grant by two edges, which is safe
    // because a port that granted is held for three cycles.
    assign pointer = last_stream_q[owner];

    always_comb begin
      for (int index = 0; index < LOCAL_STREAMS; index++) begin
        after_pointer[index] = STREAM_W'(index * NUM_BANKS + b) > pointer;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_owner_q[b] <= PORT_W'(b);
        after_pointer_q[b] <= '0;
      end else begin
        bank_owner_q[b] <= owner;
        after_pointer_q[b] <= after_pointer;
      end
    end
  end

  // remember each port's last granted stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_stream_q <= '1;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_grant_valid[p]) begin
          last_stream_q[p] <= {bank_grant_local[port_grant_bank[p]], port_grant_bank[p]};
        end
      end
    end
  end

  // rotate inside each bank
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] mine;
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] later;
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] mine_below;
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] later_below;
  logic [NUM_BANKS-1:0]                    mine_any;
  logic [NUM_BANKS-1:0]                    later_any;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_round
    for (genvar index = 0; index < LOCAL_STREAMS; index++) begin : g_local
      assign mine[b][index] = active[index * NUM_BANKS + b] && match_q[index * NUM_BANKS + b];
    end

    assign later[b] = mine[b] & after_pointer_q[b];
    assign mine_below[b] = lower_any(mine[b]);
    assign later_below[b] = lower_any(later[b]);
    assign mine_any[b] = mine_below[b][LOCAL_STREAMS-1] || mine[b][LOCAL_STREAMS-1];
    assign later_any[b] = later_below[b][LOCAL_STREAMS-1] || later[b][LOCAL_STREAMS-1];
  end

  // Merge banks held by the same port. A stream is ahead of stream (index, b) when it lies in
  // one of these banks at a lower index, or at the same index in a lower bank.
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] pick;
  logic [NUM_BANKS-1:0]                    picked;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_pick
    logic [NUM_BANKS-1:0]                    later_term;
    logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] mine_term;
    logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] later_ahead_term;
    logic                                    group_later;
    logic [LOCAL_STREAMS-1:0]                mine_ahead;
    logic [LOCAL_STREAMS-1:0]                later_ahead;

    for (genvar other = 0; other < NUM_BANKS; other++) begin : g_other
      if (other == b) begin : g_own
        assign later_term[other] = later_any[b];
        assign mine_term[other] = mine_below[b];
        assign later_ahead_term[other] = later_below[b];
      end else begin : g_shared
        logic shared;

        assign shared = bank_owner_q[other] == bank_owner_q[b];
        assign later_term[other] = shared && later_any[other];

        if (other < b) begin : g_lower
          assign mine_term[other] = shared ? mine_below[other] | mine[other] : '0;
          assign later_ahead_term[other] = shared ? later_below[other] | later[other] : '0;
        end else begin : g_higher
          assign mine_term[other] = shared ? mine_below[other] : '0;
          assign later_ahead_term[other] = shared ? later_below[other] : '0;
        end
      end
    end

    always_comb begin
      group_later = 1'b0;
      mine_ahead = '0;
      later_ahead = '0;
      for (int other = 0; other < NUM_BANKS; other++) begin
        group_later = group_later | later_term[other];
        mine_ahead = mine_ahead | mine_term[other];
        later_ahead = later_ahead | later_ahead_term[other];
      end
    end

    assign pick[b] = group_later ? later[b] & ~later_ahead : mine[b] & ~mine_ahead;
    assign picked[b] = |pick[b];
  end

  // grant the picks of free ports
  logic [NUM_PORTS-1:0] credit_ok_q;
  logic [NUM_PORTS-1:0] recent_grant;
  logic [NUM_PORTS-1:0] port_ready;
  logic [NUM_PORTS-1:0] port_free;
  logic [NUM_BANKS-1:0] bank_free;

  assign port_ready = {NUM_PORTS{enable}} & credit_ok_q & ~recent_grant;
  assign port_free = port_ready & ~class_above;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_free
    assign bank_free[b] = port_free[bank_owner_q[b]];
  end

  // A stream that is the only request in its bank, of a port without requests in other
  // banks, cannot meet another grant. Grant it at once, so that it waits neither for a bank
  // assignment nor for its port's registered top class.
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] port_in_bank;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] port_elsewhere;
  logic [MAX_STREAMS-1:0]              lone;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_port_in_bank
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      logic [LOCAL_STREAMS-1:0] hit;
      logic [NUM_BANKS-1:0]     other_bank;

      for (genvar index = 0; index < LOCAL_STREAMS; index++) begin : g_hit
        assign hit[index] = active[index * NUM_BANKS + b] && port_q[index * NUM_BANKS + b] == PORT_W'(p);
      end

      for (genvar other = 0; other < NUM_BANKS; other++) begin : g_other
        assign other_bank[other] = other != b && port_in_bank[other][p];
      end

      assign port_in_bank[b][p] = |hit;
      assign port_elsewhere[b][p] = |other_bank;
    end
  end

  for (genvar s = 0; s < MAX_STREAMS; s++) begin : g_lone
    localparam int BANK = s % NUM_BANKS;
    localparam int INDEX = s / NUM_BANKS;
    logic [LOCAL_STREAMS-1:0] others;

    for (genvar index = 0; index < LOCAL_STREAMS; index++) begin : g_others
      assign others[index] = index != INDEX && active[index * NUM_BANKS + BANK];
    end

    assign lone[s] = active[s] && !(|others) && !port_elsewhere[BANK][port_q[s]] && port_ready[port_q[s]];
  end

  // merge lone grants with the arbiters' grants
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0] bank_pick;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]     lone_port;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_grant
    for (genvar index = 0; index < LOCAL_STREAMS; index++) begin : g_index
      assign bank_pick[b][index] = (pick[b][index] && bank_free[b]) || lone[index * NUM_BANKS + b];
      assign granted_next[index * NUM_BANKS + b] = bank_pick[b][index];
    end

    assign bank_grant_valid_next[b] = |bank_pick[b];

    for (genvar bit_index = 0; bit_index < LOCAL_W; bit_index++) begin : g_bit
      logic [LOCAL_STREAMS-1:0] with_bit;

      for (genvar index = 0; index < LOCAL_STREAMS; index++) begin : g_index
        assign with_bit[index] = bank_pick[b][index] && ((index >> bit_index) & 1) == 1;
      end

      assign bank_grant_local_next[b][bit_index] = |with_bit;
    end

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_lone_port
      logic [LOCAL_STREAMS-1:0] hit;

      for (genvar index = 0; index < LOCAL_STREAMS; index++) begin : g_hit
        assign hit[index] = lone[index * NUM_BANKS + b] && port_q[index * NUM_BANKS + b] == PORT_W'(p);
      end

      assign lone_port[b][p] = |hit;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_grant
    logic [NUM_BANKS-1:0]              owned;
    logic [NUM_BANKS-1:0]              lone_in;
    logic [NUM_BANKS-1:0]              chosen;
    logic [NUM_BANKS-1:0][BANK_W-1:0]  chosen_bank;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign owned[b] = bank_owner_q[b] == PORT_W'(p);
      assign lone_in[b] = lone_port[b][p];
      assign chosen[b] = (owned[b] && picked[b]) || lone_in[b];
      assign chosen_bank[b] = chosen[b] ? BANK_W'(b) : '0;
    end

    assign grant_now[p] = (|(owned & mine_any) && port_free[p]) || |lone_in;
    assign port_grant_bank_next[p] = chosen_bank[0] | chosen_bank[1] | chosen_bank[2] | chosen_bank[3];
  end

  // Hold a port for three cycles after its grant edge g. The released-bytes count takes the
  // frame at g+1, win_bytes and port_ok carry it at g+2, and the slices' eligibility reaches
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

  // count released bytes
  logic [NUM_PORTS-1:0][WIN_W-1:0] released_q;
  logic [NUM_PORTS-1:0][WIN_W-1:0] released_base;
  logic [NUM_PORTS-1:0][WIN_W-1:0] released_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      released_base[p] = released_q[p] - WIN_W'(released_q[p] != '0);
      released_next[p] = released_base[p];
      if (port_grant_valid[p]) begin
        released_next[p] = released_base[p] + WIN_W'(FRAME_OVERHEAD) + WIN_W'(bank_rel_len[port_grant_bank[p]]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_q <= '0;
    end else begin
      released_q <= released_next;
    end
  end

  // Subtract only the low bits of the released count that can reach BACKLOG_LIMIT. Above the
  // limit the port is held by port_ok, and the windows read 0.
  localparam int BACKLOG_W = $clog2(BACKLOG_LIMIT + 1);

  logic [NUM_PORTS-1:0]                            backlog_over;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][WIN_W:0] window_left;

  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][WIN_W-1:0] window_next;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_window
    assign backlog_over[p] = released_q[p] > WIN_W'(BACKLOG_LIMIT);

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
      assign window_left[p][c] = {1'b0, gate_bytes[p][c]} - (WIN_W + 1)'(released_q[p][BACKLOG_W-1:0]);
      assign window_next[p][c] = window_left[p][c][WIN_W] || backlog_over[p] ? '0 : window_left[p][c][WIN_W-1:0];
    end
  end

  // register the windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open <= '0;
      win_unlimited <= '0;
      win_bytes <= '0;
      port_ok <= '0;
    end else begin
      win_open <= gate_open;
      win_unlimited <= gate_unlimited;
      win_bytes <= window_next;
      port_ok <= credit_ok_q & ~backlog_over;
    end
  end

endmodule
