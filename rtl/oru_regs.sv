// Host registers and core side of the bridge

module oru_regs
  import oru_pkg::*;
#(
  parameter int NUM_STREAMS = 40
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               clock_gate_test,

  // bridge
  input  logic                               host_down,
  input  logic                               req_toggle,
  input  logic                               req_write,
  input  logic [15:0]                        req_addr,
  input  logic [WORD_W-1:0]                  req_wdata,
  output logic                               resp_toggle,
  output logic [WORD_W-1:0]                  resp_rdata,
  output logic                               resp_error,
  output logic                               core_up,

  // streams
  output logic [MAX_STREAMS-1:0]             cfg_enable,
  input  logic [MAX_STREAMS-1:0][SEQ_W-1:0]  expected,

  // loss timer and flush
  output logic                               loss_tick,
  output logic [3:0]                         loss_limit,
  output logic [NUM_BANKS-1:0]               flush_start,
  output logic [LOCAL_W-1:0]                 flush_local,
  input  logic [NUM_BANKS-1:0]               flush_busy,

  // gate calendar control
  output logic [NUM_PORTS-1:0][ENTRY_W-1:0]  admin_last,
  output logic [NUM_PORTS-1:0][63:0]         admin_base,
  output logic [NUM_PORTS-1:0]               change_req,
  input  logic [NUM_PORTS-1:0]               change_pending,
  input  logic [NUM_PORTS-1:0]               oper_valid,
  input  logic [NUM_PORTS-1:0]               oper_sel,
  input  logic [NUM_PORTS-1:0][ENTRY_W-1:0]  oper_last,
  input  logic [NUM_PORTS-1:0][ENTRY_W-1:0]  oper_entry,

  // calendar host channel
  output logic                               host_req,
  output logic                               host_write,
  output logic                               host_oper,
  output logic [PORT_W-1:0]                  host_port,
  output logic [ENTRY_W-1:0]                 host_entry,
  output logic [WORD_W-1:0]                  host_wdata,
  input  logic                               host_ack,
  input  logic [WORD_W-1:0]                  host_rdata,
  input  logic                               host_error,

  // events and credits
  input  logic [NUM_BANKS-1:0]               ev_accept,
  input  logic [NUM_BANKS-1:0]               ev_duplicate,
  input  logic [NUM_BANKS-1:0]               ev_out_of_window,
  input  logic [NUM_BANKS-1:0]               ev_refused,
  input  logic                               ev_ingress_refused,
  input  logic [NUM_BANKS-1:0]               ev_skip,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]   ev_skip_count,
  input  logic [NUM_BANKS-1:0]               ev_resync,
  input  logic [NUM_BANKS-1:0]               ev_integrity,
  input  logic                               ev_freed,
  input  logic                               ev_credit_overflow,
  input  logic [NUM_PORTS-1:0]               ev_release,
  input  logic [NUM_PORTS-1:0][CREDIT_W-1:0] credits,

  // BIST
  input  logic                               bist_mode,
  input  logic                               bist_done,
  input  logic                               bist_fail,
  input  logic [NUM_MACROS-1:0]              bist_result
);

  localparam logic [7:0] STREAM_COUNT = 8'(NUM_STREAMS);
  localparam int NUM_COUNTERS = 8;
  localparam int CNT_ACCEPTED = 0;
  localparam int CNT_DUPLICATE = 1;
  localparam int CNT_OUT_OF_WINDOW = 2;
  localparam int CNT_REFUSED = 3;
  localparam int CNT_SKIPPED = 4;
  localparam int CNT_RESYNC = 5;
  localparam int CNT_RELEASED = 6;
  localparam int CNT_FREED = 7;
  localparam int EVENT_W = 7;
  localparam int LOW_MIN = 4;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    CALENDAR
  } state_t;

  // Each counter is split into low bits, which add the events every cycle,
  // and high bits, which take the carry out of the low bits on a shared
  // incrementer. Every counter gets the incrementer at least every 10
  // cycles, because the rotation waits only for host accesses and those are
  // several cycles apart. The low bits are wide enough that they
  // cannot carry twice in 10 cycles of the most events per cycle.
  function automatic int low_width(input int index);
    case (index)
      CNT_REFUSED: return 5;
      CNT_SKIPPED: return 11;
      CNT_RESYNC: return 6;
      CNT_RELEASED: return 7;
      default: return LOW_MIN;
    endcase
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  state_t state;
  logic              host_down_sync;
  logic [1:0]        host_up_delay;
  logic              bridge_up;
  logic              req_toggle_sync;
  logic              request;
  logic              answer;
  logic [15:0]       cmd_addr;
  logic              cmd_write;
  logic [WORD_W-1:0] cmd_data;

  logic [5:0]          word;
  logic                low_hit;
  logic                misc_hit;
  logic                counter_hit;
  logic                credit_hit;
  logic                stream_hit;
  logic                gate_hit;
  logic                calendar_hit;
  logic                calendar_access;
  logic [STREAM_W-1:0] stream_index;
  logic                stream_exists;
  logic                flush_hit;
  logic [STREAM_W-1:0] enable_index;
  logic                enable_read;
  logic [PORT_W-1:0]   gate_port;
  logic                mapped;

  logic [WORD_W-1:0] misc_data;
  logic [WORD_W-1:0] stream_data;
  logic [WORD_W-1:0] gate_data;
  logic [WORD_W-1:0] read_data;

  logic write_enable;
  logic status_write;
  logic loss_tick_write;
  logic loss_limit_write;
  logic flush_write;
  logic stream_write;
  logic gate_write;

  logic                integrity;
  logic                credit_overflow;
  logic [15:0]         loss_tick_cycles;
  logic [15:0]         tick_count;
  logic [STREAM_W-1:0] flush_stream;
  logic                flush_active;
  logic                flush_go;

  logic [NUM_COUNTERS-1:0][EVENT_W-1:0] counter_event;
  logic [NUM_COUNTERS-1:0][WORD_W-1:0]  counter;
  logic [NUM_COUNTERS-1:0]              carry;
  logic [2:0]                           rotation;
  logic                                 counter_clear;
  logic [2:0]                           commit_index;
  logic [NUM_COUNTERS-1:0]              commit;
  logic [WORD_W-1:0]                    carry_weight;
  logic [WORD_W-1:0]                    counter_sum;
  logic [WORD_W-1:LOW_MIN]              counter_next;

  // hclk half status
  oru_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_host_down_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(host_down),
    .q(host_down_sync)
  );

  // After a core reset, core_up rises only once the hclk half has been seen
  // down, so that both halves have restarted their toggles. It stays high
  // through an hclk reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else if (host_down_sync) begin
      core_up <= 1'b1;
    end
  end

  // This half works only while the hclk half is up. It starts two edges after
  // that half is seen up, by when the longer request synchronizer shows the
  // toggle that the hclk half left behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_up_delay <= '0;
    end else begin
      host_up_delay <= {host_up_delay[0], ~host_down_sync};
    end
  end

  assign bridge_up = core_up & ~host_down_sync & (&host_up_delay);

  // synchronize the request toggle
  // One stage more than host_down_sync, so that a toggle restarted by an hclk
  // reset reaches the state machine no earlier than the reset itself.
  oru_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0),
    .STAGES(3)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_toggle_sync)
  );

  // Take a request only while the bridge is up, because with hclk stopped
  // req_toggle keeps its power-up value and can differ from resp_toggle.
  // A calendar access left behind by a bridge reset keeps host_req high until
  // its acknowledge. The next request waits for it, so that acknowledge is
  // never taken for a new access.
  assign request = bridge_up & (req_toggle_sync != resp_toggle) & ~host_req;

  // sequence the access
  // The hclk half going down ends an access at a core_clk edge, so a write in
  // progress takes effect whole or not at all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!bridge_up) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (calendar_access) begin
            state <= CALENDAR;
          end else begin
            state <= IDLE;
          end
        end
        CALENDAR: begin
          if (host_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // answer the access
  // Keep the response toggle through a core reset, and restart it only once
  // the hclk half is down, so that half never takes the restart for an answer.
  assign answer = (state == EXECUTE && !calendar_access) || (state == CALENDAR && host_ack);

  always_ff @(posedge clk) begin
    if (host_down_sync) begin
      resp_toggle <= 1'b0;
    end else if (answer) begin
      resp_toggle <= ~resp_toggle;
    end
  end

  // capture the request
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      cmd_addr <= req_addr;
      cmd_write <= req_write;
    end
  end

  // One register carries the write data in and the read data back. A
  // calendar access keeps its write data until the acknowledge.
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      cmd_data <= req_wdata;
    end else if (state == EXECUTE && !calendar_access) begin
      cmd_data <= read_data;
    end else if (state == CALENDAR && host_ack) begin
      cmd_data <= host_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && !calendar_access) begin
      resp_error <= ~mapped | calendar_hit;
    end else if (state == CALENDAR && host_ack) begin
      resp_error <= host_error;
    end
  end

  assign resp_rdata = cmd_data;

  // decode the address
  assign word = cmd_addr[7:2];
  assign low_hit = (cmd_addr[15:8] == 8'h00) & (cmd_addr[1:0] == 2'b00);
  assign misc_hit = low_hit & (word[5:3] == 3'd0);
  assign counter_hit = low_hit & (word[5:3] == 3'd1);
  assign credit_hit = low_hit & (word[5:3] == 3'd2);
  assign stream_hit = (cmd_addr[15:8] == 8'h01) & (cmd_addr[1:0] == 2'b00);
  assign gate_hit = (cmd_addr[15:7] == 9'h004) & (cmd_addr[1:0] == 2'b00);
  assign calendar_hit = (cmd_addr[15:12] == 4'h1) & (cmd_addr[1:0] == 2'b00);
  assign calendar_access = calendar_hit & ~bist_mode;
  assign stream_index = cmd_addr[7:2];
  assign stream_exists = {2'b00, stream_index} < STREAM_COUNT;
  assign flush_hit = misc_hit & (word[2:0] == 3'd5);
  assign gate_port = cmd_addr[6:4];

  assign mapped = (misc_hit & (word[2:0] != 3'd7)) | counter_hit | credit_hit | stream_hit |
                  (gate_hit & (cmd_addr[3:2] != 2'd3)) | calendar_hit;

  // select the read data of each group
  always_comb begin
    case (word[2:0])
      3'd0: misc_data = ID_VALUE;
      3'd1: misc_data = {8'd0, 8'(RING_SLOTS), 4'd0, 4'(NUM_PORTS), STREAM_COUNT};
      3'd2: misc_data = {26'd0, bist_fail, bist_done, 2'b00, credit_overflow, integrity};
      3'd3: misc_data = {16'd0, loss_tick_cycles};
      3'd4: misc_data = {28'd0, loss_limit};
      3'd5: misc_data = {flush_active, 25'd0, flush_stream};
      3'd6: misc_data = {26'd0, bist_result};
      default: misc_data = '0;
    endcase
  end

  // A FLUSH write borrows the enable read to check its own stream.
  assign enable_index = flush_hit ? cmd_data[5:0] : stream_index;
  assign enable_read = cfg_enable[enable_index];

  assign stream_data = {expected[stream_index], 9'd0, stream_index[2:0], 3'd0, enable_read};

  always_comb begin
    if (cmd_addr[3:2] == 2'd0) begin
      gate_data = {2'd0, oper_entry[gate_port], 2'd0, oper_last[gate_port], 5'd0, oper_sel[gate_port],
                   oper_valid[gate_port], change_pending[gate_port], 2'd0, admin_last[gate_port]};
    end else begin
      gate_data = admin_base[gate_port][cmd_addr[3] * 32 +: 32];
    end
  end

  // merge the groups
  assign read_data = ({WORD_W{misc_hit}} & misc_data) |
                     ({WORD_W{counter_hit}} & counter_sum) |
                     ({WORD_W{credit_hit}} & {26'd0, credits[word[2:0]]}) |
                     ({WORD_W{stream_hit & stream_exists}} & stream_data) |
                     ({WORD_W{gate_hit}} & gate_data);

  // decode the write strobes
  assign write_enable = (state == EXECUTE) & cmd_write;
  assign status_write = write_enable & misc_hit & (word[2:0] == 3'd2);
  assign loss_tick_write = write_enable & misc_hit & (word[2:0] == 3'd3);
  assign loss_limit_write = write_enable & misc_hit & (word[2:0] == 3'd4);
  assign flush_write = write_enable & flush_hit;
  assign stream_write = write_enable & stream_hit & stream_exists;
  assign gate_write = write_enable & gate_hit;

  // calendar host channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
    end else if (state == EXECUTE && calendar_access) begin
      host_req <= 1'b1;
    end else if (host_ack) begin
      host_req <= 1'b0;
    end
  end

  assign host_write = cmd_write;
  assign host_oper = cmd_addr[11];
  assign host_port = cmd_addr[10:8];
  assign host_entry = cmd_addr[7:2];
  assign host_wdata = cmd_data;

  // stream enables
  for (genvar s = 0; s < MAX_STREAMS; s++) begin : g_stream
    if (s < NUM_STREAMS) begin : g_used
      logic enable_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
        end else if (stream_write && stream_index == 6'(s)) begin
          enable_q <= cmd_data[0];
        end
      end

      assign cfg_enable[s] = enable_q;
    end else begin : g_absent
      assign cfg_enable[s] = 1'b0;
    end
  end

  // gate control per port
  // Writes to ADMIN_LAST and ADMIN_BASE are ignored while a change is pending,
  // so the change takes effect with the values it was requested with.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_gate
    logic              port_write;
    logic              base_low_clk;
    logic              base_high_clk;
    logic [WORD_W-1:0] base_low_q;
    logic [WORD_W-1:0] base_high_q;

    assign port_write = gate_write & (gate_port == PORT_W'(p)) & ~change_pending[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        admin_last[p] <= '0;
        change_req[p] <= 1'b0;
      end else begin
        change_req[p] <= port_write & (cmd_addr[3:2] == 2'd0) & cmd_data[8];
        if (port_write && cmd_addr[3:2] == 2'd0) begin
          admin_last[p] <= cmd_data[ENTRY_W-1:0];
        end
      end
    end

    // Clock gates replace the hold muxes of the rarely written base registers.
    oru_clock_gate u_base_low_gate (
      .clk(clk),
      .enable(port_write & (cmd_addr[3:2] == 2'd1)),
      .test_enable(clock_gate_test),
      .gclk(base_low_clk)
    );

    oru_clock_gate u_base_high_gate (
      .clk(clk),
      .enable(port_write & (cmd_addr[3:2] == 2'd2)),
      .test_enable(clock_gate_test),
      .gclk(base_high_clk)
    );

    always_ff @(posedge base_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_low_q <= '0;
      end else begin
        base_low_q <= cmd_data;
      end
    end

    always_ff @(posedge base_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_high_q <= '0;
      end else begin
        base_high_q <= cmd_data;
      end
    end

    assign admin_base[p] = {base_high_q, base_low_q};
  end

  // status bits
  // An event in the cycle of a clearing write sets the bit again, so no
  // event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrity <= 1'b0;
      credit_overflow <= 1'b0;
    end else begin
      integrity <= (integrity & ~(status_write & cmd_data[0])) | (|ev_integrity);
      credit_overflow <= (credit_overflow & ~(status_write & cmd_data[1])) | ev_credit_overflow;
    end
  end

  // loss timer settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_tick_cycles <= LOSS_TICK_RESET;
      loss_limit <= LOSS_LIMIT_RESET;
    end else begin
      if (loss_tick_write) begin
        loss_tick_cycles <= cmd_data[15:0];
      end
      if (loss_limit_write) begin
        loss_limit <= cmd_data[3:0];
      end
    end
  end

  // loss tick prescaler
  // A new LOSS_TICK restarts the count, so the next tick follows the write by
  // exactly that many cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      loss_tick <= 1'b0;
    end else if (loss_tick_write) begin
      tick_count <= cmd_data[15:0] - 16'd1;
      loss_tick <= 1'b0;
    end else if (loss_tick_cycles == 16'd0) begin
      tick_count <= '0;
      loss_tick <= 1'b0;
    end else if (tick_count == 16'd0) begin
      tick_count <= loss_tick_cycles - 16'd1;
      loss_tick <= 1'b1;
    end else begin
      tick_count <= tick_count - 16'd1;
      loss_tick <= 1'b0;
    end
  end

  // flush control
  // A flush counts as active from its start pulse, before the slice raises
  // flush_busy. FLUSH writes while one is active, and go writes for an
  // enabled or absent stream, are ignored, which also keeps flush_local
  // stable for the slice.
  assign flush_active = (|flush_busy) | (|flush_start);
  assign flush_local = flush_stream[5:2];
  assign flush_go = ({2'b00, cmd_data[5:0]} < STREAM_COUNT) & ~enable_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_stream <= '0;
      flush_start <= '0;
    end else begin
      flush_start <= '0;
      if (flush_write && !flush_active && !cmd_data[31]) begin
        flush_stream <= cmd_data[5:0];
      end
      if (flush_write && !flush_active && cmd_data[31] && flush_go) begin
        flush_stream <= cmd_data[5:0];
        flush_start[cmd_data[1:0]] <= 1'b1;
      end
    end
  end

  // count the events of this cycle
  // The slices classify one descriptor a cycle, all with the same latency, so
  // at most one of them reports an acceptance, a duplicate, a refusal or an
  // out-of-window descriptor in a cycle.
  always_comb begin
    counter_event = '0;
    counter_event[CNT_ACCEPTED] = EVENT_W'(|ev_accept);
    counter_event[CNT_DUPLICATE] = EVENT_W'(|ev_duplicate);
    counter_event[CNT_OUT_OF_WINDOW] = EVENT_W'(|ev_out_of_window);
    counter_event[CNT_REFUSED] = EVENT_W'(ev_ingress_refused) + EVENT_W'(|ev_refused);
    counter_event[CNT_RESYNC] = EVENT_W'(count_ones({4'd0, ev_resync}));
    counter_event[CNT_RELEASED] = EVENT_W'(count_ones(ev_release));
    counter_event[CNT_FREED] = EVENT_W'(ev_freed);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (ev_skip[b]) begin
        counter_event[CNT_SKIPPED] = counter_event[CNT_SKIPPED] + EVENT_W'(ev_skip_count[b]);
      end
    end
  end

  // pick the counter for the shared incrementer
  // Every access takes the incrementer in its EXECUTE cycle for the counter
  // that its address would select, and the rotation waits a cycle. The
  // choice is registered to keep the select off the adder path.
  assign counter_clear = (state == EXECUTE) & counter_hit & cmd_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      commit_index <= '0;
    end else if (state == IDLE && request) begin
      commit_index <= req_addr[4:2];
    end else begin
      rotation <= rotation + 3'd1;
      commit_index <= rotation;
    end
  end

  // add the held carry at the counter's split
  always_comb begin
    carry_weight = '0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (commit_index == 3'(i)) begin
        carry_weight[low_width(i)] = carry[i];
      end
    end
  end

  assign counter_sum = counter[commit_index] + carry_weight;
  assign counter_next = counter_clear ? '0 : counter_sum[WORD_W-1:LOW_MIN];

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    localparam int LOW_W = low_width(i);

    logic [LOW_W-1:0]      low_q;
    logic [WORD_W-1:LOW_W] high_q;
    logic                  carry_q;
    logic [LOW_W:0]        low_sum;
    logic                  high_clk;

    assign commit[i] = (commit_index == 3'(i));
    assign low_sum = {1'b0, low_q} + (LOW_W + 1)'(counter_event[i]);

    // A clearing write keeps the events of its own cycle, so they are counted
    // after the clear.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= '0;
        carry_q <= 1'b0;
      end else if (commit[i] && counter_clear) begin
        low_q <= LOW_W'(counter_event[i]);
        carry_q <= 1'b0;
      end else begin
        low_q <= low_sum[LOW_W-1:0];
        carry_q <= (carry_q & ~commit[i]) | low_sum[LOW_W];
      end
    end

    oru_clock_gate u_high_gate (
      .clk(clk),
      .enable(commit[i]),
      .test_enable(clock_gate_test),
      .gclk(high_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= '0;
      end else begin
        high_q <= counter_next[WORD_W-1:LOW_W];
      end
    end

    assign counter[i] = {high_q, low_q};
    assign carry[i] = carry_q;
  end

endmodule
