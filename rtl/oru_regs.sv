// Host registers and core side of the bridge

module oru_regs
  import oru_pkg::*;
#(
  parameter int NUM_STREAMS = 64
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               bridge_rst_n,
  input  logic                               clock_gate_test,

  // bridge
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
  output logic [MAX_STREAMS-1:0][PORT_W-1:0] cfg_port,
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

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    CALENDAR
  } state_t;

  function automatic logic [7:0] count_ones(input logic [7:0] bits);
    logic [7:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {7'd0, bits[i]};
    end
    return total;
  endfunction

  state_t state;
  logic              core_live;
  logic              req_toggle_sync;
  logic              request;
  logic [15:0]       cmd_addr;
  logic              cmd_write;
  logic [WORD_W-1:0] cmd_wdata;

  logic [5:0]          word;
  logic                low_hit;
  logic                stream_hit;
  logic                gate_hit;
  logic                calendar_hit;
  logic                calendar_access;
  logic [STREAM_W-1:0] stream_index;
  logic                stream_exists;
  logic [PORT_W-1:0]   gate_port;
  logic                mapped;
  logic [WORD_W-1:0]   read_data;

  logic                    write_enable;
  logic                    status_write;
  logic                    loss_tick_write;
  logic                    loss_limit_write;
  logic                    flush_write;
  logic                    stream_write;
  logic                    gate_write;
  logic [NUM_COUNTERS-1:0] counter_clear;

  logic                integrity;
  logic                credit_overflow;
  logic [15:0]         loss_tick_cycles;
  logic [15:0]         tick_count;
  logic [STREAM_W-1:0] flush_stream;
  logic                flush_active;
  logic                flush_go;

  logic [NUM_BANKS-1:0]             accept_q;
  logic [NUM_BANKS-1:0]             duplicate_q;
  logic [NUM_BANKS-1:0]             out_of_window_q;
  logic [NUM_BANKS-1:0]             refused_q;
  logic                             ingress_refused_q;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] skip_count_q;
  logic [NUM_BANKS-1:0]             resync_q;
  logic [NUM_BANKS-1:0]             integrity_q;
  logic                             freed_q;
  logic                             credit_overflow_q;
  logic [NUM_PORTS-1:0]             release_q;
  logic [7:0]                       skip_total;
  logic [NUM_COUNTERS-1:0][7:0]     counter_add;
  logic [NUM_COUNTERS-1:0][31:0]    counter;

  // core side status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_live;
    end
  end

  // synchronise the request toggle
  oru_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(bridge_rst_n),
    .d(req_toggle),
    .q(req_toggle_sync)
  );

  // A calendar access left behind by a bridge reset keeps host_req high until
  // its acknowledge. The next request waits for it, so that acknowledge is
  // never taken for a new access.
  assign request = (req_toggle_sync != resp_toggle) & ~host_req;

  // capture the request
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      cmd_addr <= req_addr;
      cmd_write <= req_write;
      cmd_wdata <= req_wdata;
    end
  end

  // decode the address
  assign word = cmd_addr[7:2];
  assign low_hit = (cmd_addr[15:8] == 8'h00) & (cmd_addr[1:0] == 2'b00);
  assign stream_hit = (cmd_addr[15:8] == 8'h01) & (cmd_addr[1:0] == 2'b00);
  assign gate_hit = (cmd_addr[15:7] == 9'h004) & (cmd_addr[1:0] == 2'b00);
  assign calendar_hit = (cmd_addr[15:12] == 4'h1) & (cmd_addr[1:0] == 2'b00);
  assign calendar_access = calendar_hit & ~bist_mode;
  assign stream_index = cmd_addr[7:2];
  assign stream_exists = {2'b00, stream_index} < STREAM_COUNT;
  assign gate_port = cmd_addr[6:4];

  // select the read data
  always_comb begin
    read_data = '0;
    mapped = calendar_hit;

    if (low_hit && word[5:3] == 3'd0) begin
      mapped = (word[2:0] != 3'd7);
      case (word[2:0])
        3'd0: read_data = ID_VALUE;
        3'd1: read_data = {8'd0, 8'(RING_SLOTS), 4'd0, 4'(NUM_PORTS), STREAM_COUNT};
        3'd2: read_data = {26'd0, bist_fail, bist_done, 2'b00, credit_overflow, integrity};
        3'd3: read_data = {16'd0, loss_tick_cycles};
        3'd4: read_data = {28'd0, loss_limit};
        3'd5: read_data = {flush_active, 25'd0, flush_stream};
        3'd6: read_data = {26'd0, bist_result};
        default: read_data = '0;
      endcase
    end

    if (low_hit && word[5:3] == 3'd1) begin
      mapped = 1'b1;
      read_data = counter[word[2:0]];
    end

    if (low_hit && word[5:3] == 3'd2) begin
      mapped = 1'b1;
      read_data = {26'd0, credits[word[2:0]]};
    end

    if (stream_hit) begin
      mapped = 1'b1;
      if (stream_exists) begin
        read_data = {expected[stream_index], 9'd0, cfg_port[stream_index], 3'd0, cfg_enable[stream_index]};
      end
    end

    if (gate_hit) begin
      mapped = (cmd_addr[3:2] != 2'd3);
      case (cmd_addr[3:2])
        2'd0: read_data = {2'd0, oper_entry[gate_port], 2'd0, oper_last[gate_port], 5'd0, oper_sel[gate_port],
                           oper_valid[gate_port], change_pending[gate_port], 2'd0, admin_last[gate_port]};
        2'd1: read_data = admin_base[gate_port][31:0];
        2'd2: read_data = admin_base[gate_port][63:32];
        default: read_data = '0;
      endcase
    end
  end

  // decode the write strobes
  assign write_enable = (state == EXECUTE) & cmd_write;
  assign status_write = write_enable & low_hit & (word == 6'h02);
  assign loss_tick_write = write_enable & low_hit & (word == 6'h03);
  assign loss_limit_write = write_enable & low_hit & (word == 6'h04);
  assign flush_write = write_enable & low_hit & (word == 6'h05);
  assign stream_write = write_enable & stream_hit & stream_exists;
  assign gate_write = write_enable & gate_hit;

  // Counter clears are registered to keep the address decode off the
  // counters' carry chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        counter_clear[i] <= write_enable & low_hit & (word == 6'(8 + i));
      end
    end
  end

  // sequence the access
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      state <= IDLE;
      resp_toggle <= 1'b0;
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
            resp_toggle <= ~resp_toggle;
          end
        end
        CALENDAR: begin
          if (host_ack) begin
            state <= IDLE;
            resp_toggle <= ~resp_toggle;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the response while its toggle crosses
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !calendar_access) begin
      resp_rdata <= read_data;
      resp_error <= ~mapped | calendar_hit;
    end
    if (state == CALENDAR && host_ack) begin
      resp_rdata <= host_rdata;
      resp_error <= host_error;
    end
  end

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
  assign host_wdata = cmd_wdata;

  // stream configuration
  for (genvar s = 0; s < MAX_STREAMS; s++) begin : g_stream
    if (s < NUM_STREAMS) begin : g_used
      logic              enable_q;
      logic [PORT_W-1:0] port_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          port_q <= '0;
        end else if (stream_write && stream_index == 6'(s)) begin
          enable_q <= cmd_wdata[0];
          port_q <= cmd_wdata[6:4];
        end
      end

      assign cfg_enable[s] = enable_q;
      assign cfg_port[s] = port_q;
    end else begin : g_absent
      assign cfg_enable[s] = 1'b0;
      assign cfg_port[s] = '0;
    end
  end

  // gate control per port
  // Writes to ADMIN_LAST and ADMIN_BASE are ignored while a change is pending,
  // so the change takes effect with the values it was requested with.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_gate
    logic port_write;
    logic base_low_clk;
    logic base_high_clk;

    assign port_write = gate_write & (gate_port == PORT_W'(p)) & ~change_pending[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        admin_last[p] <= '0;
        change_req[p] <= 1'b0;
      end else begin
        change_req[p] <= port_write & (cmd_addr[3:2] == 2'd0) & cmd_wdata[8];
        if (port_write && cmd_addr[3:2] == 2'd0) begin
          admin_last[p] <= cmd_wdata[ENTRY_W-1:0];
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
        admin_base[p][31:0] <= '0;
      end else begin
        admin_base[p][31:0] <= cmd_wdata;
      end
    end

    always_ff @(posedge base_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        admin_base[p][63:32] <= '0;
      end else begin
        admin_base[p][63:32] <= cmd_wdata;
      end
    end
  end

  // status bits
  // An event in the cycle of a clearing write sets the bit again, so no
  // event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrity <= 1'b0;
      credit_overflow <= 1'b0;
    end else begin
      integrity <= (integrity & ~(status_write & cmd_wdata[0])) | (|integrity_q);
      credit_overflow <= (credit_overflow & ~(status_write & cmd_wdata[1])) | credit_overflow_q;
    end
  end

  // loss timer settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_tick_cycles <= LOSS_TICK_RESET;
      loss_limit <= LOSS_LIMIT_RESET;
    end else begin
      if (loss_tick_write) begin
        loss_tick_cycles <= cmd_wdata[15:0];
      end
      if (loss_limit_write) begin
        loss_limit <= cmd_wdata[3:0];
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
      tick_count <= cmd_wdata[15:0] - 16'd1;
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
  // flush_busy, and a FLUSH write while one is active is ignored.
  assign flush_active = (|flush_busy) | (|flush_start);
  assign flush_go = cmd_wdata[31] & ({2'b00, cmd_wdata[5:0]} < STREAM_COUNT) & ~cfg_enable[cmd_wdata[5:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_stream <= '0;
      flush_start <= '0;
      flush_local <= '0;
    end else begin
      flush_start <= '0;
      if (flush_write && !flush_active) begin
        flush_stream <= cmd_wdata[5:0];
        if (flush_go) begin
          flush_start[cmd_wdata[1:0]] <= 1'b1;
          flush_local <= cmd_wdata[5:2];
        end
      end
    end
  end

  // register events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= '0;
      duplicate_q <= '0;
      out_of_window_q <= '0;
      refused_q <= '0;
      ingress_refused_q <= 1'b0;
      skip_count_q <= '0;
      resync_q <= '0;
      integrity_q <= '0;
      freed_q <= 1'b0;
      credit_overflow_q <= 1'b0;
      release_q <= '0;
    end else begin
      accept_q <= ev_accept;
      duplicate_q <= ev_duplicate;
      out_of_window_q <= ev_out_of_window;
      refused_q <= ev_refused;
      ingress_refused_q <= ev_ingress_refused;
      for (int b = 0; b < NUM_BANKS; b++) begin
        skip_count_q[b] <= ev_skip[b] ? ev_skip_count[b] : 5'd0;
      end
      resync_q <= ev_resync;
      integrity_q <= ev_integrity;
      freed_q <= ev_freed;
      credit_overflow_q <= ev_credit_overflow;
      release_q <= ev_release;
    end
  end

  // add up the events of each counter
  always_comb begin
    skip_total = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      skip_total = skip_total + {3'd0, skip_count_q[b]};
    end
  end

  assign counter_add[CNT_ACCEPTED] = count_ones({4'd0, accept_q});
  assign counter_add[CNT_DUPLICATE] = count_ones({4'd0, duplicate_q});
  assign counter_add[CNT_OUT_OF_WINDOW] = count_ones({4'd0, out_of_window_q});
  assign counter_add[CNT_REFUSED] = count_ones({3'd0, ingress_refused_q, refused_q});
  assign counter_add[CNT_SKIPPED] = skip_total;
  assign counter_add[CNT_RESYNC] = count_ones({4'd0, resync_q});
  assign counter_add[CNT_RELEASED] = count_ones(release_q);
  assign counter_add[CNT_FREED] = {7'd0, freed_q};

  // counters, cleared by any write
  // A clearing write keeps the events of its own cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= {24'd0, counter_add[i]};
        end else begin
          counter[i] <= counter[i] + {24'd0, counter_add[i]};
        end
      end
    end
  end

endmodule
