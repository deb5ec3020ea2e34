// ORU top-level testbench

`timescale 1ns / 1ps

module oru_tb;

  import oru_tb_pkg::*;
  import oru_model::*;

  // clocks and resets
  real core_period_ns = 8.0;
  real hclk_period_ns = 10.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // descriptors and free buffers
  logic desc_valid = 1'b0;
  logic [49:0] desc_data = '0;
  logic desc_ready;
  logic free_valid;
  logic free_ready = 1'b1;
  logic [13:0] free_handle;

  // releases and time
  logic [7:0] rel_valid;
  logic [271:0] rel_data;
  logic rel_ready;
  logic [7:0] rel_credit = '0;
  logic [63:0] time_ns = '0;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // BIST and test
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  oru dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .free_valid (free_valid),
    .free_ready (free_ready),
    .free_handle(free_handle),
    .rel_valid  (rel_valid),
    .rel_data   (rel_data),
    .rel_ready  (rel_ready),
    .rel_credit (rel_credit),
    .time_ns    (time_ns),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  oru_model model;
  string test_name = "workload";
  int num_streams = 64;

  // Start below 2^32 ns, so that most runs carry into the upper word of time_ns.
  localparam longint TIME_START = 64'd4294967296 - 64'd80000;

  // core-side stimulus for the coming edge
  descriptor_t descriptor_queue[$];
  bit offer_valid = 0;
  descriptor_t offer;
  bit driven_desc_valid = 0;
  descriptor_t driven_desc;
  bit driven_free_ready = 1;
  logic [7:0] driven_credit = '0;
  longint driven_time = 0;

  // outputs seen in the cycle before the coming edge
  bit seen_desc_ready = 0;
  bit seen_free_valid = 0;
  int seen_free_handle = 0;
  bit seen_rel_ready = 0;

  // conditions for the generic checks
  bit monitors_on = 0;
  bit reset_seen = 0;
  int core_up_cycles = 0;
  int bist_high_cycles = 0;
  int func_mode_cycles = 0;
  int free_ready_cycles = 0;
  int flush_cycles = 0;
  bit flush_running = 0;
  int free_ready_mode = 0;

  // queue manager
  typedef struct {
    longint due;
    int port;
    int handle;
  } credit_return_t;
  credit_return_t credit_returns[$];
  int credits_owed[8];
  int credits_forced[8];
  bit return_credits[8];
  longint line_busy_until[8];
  longint last_pulse[8];
  bit pulse_hold = 0;

  // figures and logs
  bit measure_ingress = 0;
  int ingress_cycles = 0;
  int ingress_accepted = 0;
  int release_peak = 0;
  int total_releases = 0;
  int pulse_meets_release = 0;
  int port_meets[8];
  bit early_pulses[8];
  typedef struct {
    longint cycle;
    longint time_ns;
    release_t item;
    int backlog;
  } logged_release_t;
  logged_release_t release_log[$];
  bit log_releases = 0;

  // workload generator
  bit generator_on = 0;
  int next_seq[64];
  int unsent[64][$];
  int stream_cap[64];
  int stream_class[64];
  bit stream_started[64];
  typedef struct {
    longint due;
    descriptor_t item;
  } later_t;
  later_t later_copies[$];

  // AHB
  bit ahb_active = 0;

  // every acceptance, release and return, with +trace
  bit trace = 0;
  int last_accepted[64];

  // time steps
  longint step_increment = 0;
  bit step_waiting = 0;
  bit step_absolute = 0;
  longint step_target = 0;
  longint stepped_ns = 0;
  longint step_edge = 0;

  // heads kept waiting, and probes sent at each step to show when a port opens again
  bit heads_on = 0;
  bit head_watch[64];
  int head_length[64];
  int head_class[64];
  int head_seq[64];
  bit probe_port[8];
  bit probes_due = 0;
  longint probe_first_edge = 0;
  bit probe_armed[8];
  longint probe_release[8];
  longint probe_accept[8];
  int probe_backlog[8];
  int probe_length[8] = '{default: PROBE_LENGTH};
  longint probe_last_grant[8];

  // one item of a run, with +item=name
  string only_item = "";

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.0;
    hclk_period_ns = core_period_ns * 1.25;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        // Offset hclk so that no edge of it meets an edge of core_clk.
        #1.3;
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // core-side driver, monitor and scoreboard

  function automatic longint now_ns();
    return driven_time;
  endfunction

  always @(negedge core_clk)
    core_step();

  task automatic core_step();
    release_t releases[$];
    bit desc_taken;
    bit free_taken;
    bit grant_allowed;
    int backlog_before[8];

    cycle++;
    for (int p = 0; p < NUM_PORTS; p++)
      if (rel_valid[p] === 1'b1)
        releases.push_back(unpack_release(p, rel_data[34 * p +: 34]));

    if (core_rst_n !== 1'b1) begin
      // outputs low while the core domain is in reset
      if (monitors_on && (desc_ready !== 1'b0 || free_valid !== 1'b0 || rel_valid !== 8'h00 || rel_ready !== 1'b0))
        report_error($sformatf("outputs not low in core reset: desc_ready %b free_valid %b rel_valid %b rel_ready %b",
                               desc_ready, free_valid, rel_valid, rel_ready));
      if (!reset_seen) begin
        model.reset_core();
        queue_manager_reset();
        reset_seen = 1;
      end
      core_up_cycles = 0;
    end
    else begin
      reset_seen = 0;
      core_up_cycles++;

      // no unknown control outputs
      if (monitors_on && $isunknown({desc_ready, free_valid, rel_valid, rel_ready, bist_done, bist_fail}))
        report_error("unknown value on a control output");

      desc_taken = driven_desc_valid && seen_desc_ready;
      free_taken = seen_free_valid && driven_free_ready;
      grant_allowed = bist_high_cycles < 4;
      for (int p = 0; p < NUM_PORTS; p++)
        backlog_before[p] = model.backlog[p] > 0 ? model.backlog[p] - 1 : 0;

      model.clock_edge(releases, driven_credit, seen_rel_ready && bist_mode !== 1'b1, desc_taken, driven_desc,
                 free_taken, seen_free_handle, driven_time, grant_allowed);
      if (desc_taken) begin
        offer_valid = 0;
        if (driven_desc.stream < MAX_STREAMS)
          last_accepted[driven_desc.stream] = driven_desc.handle;
      end
      queue_manager_take(releases);
      note_probes(releases);
      if (trace) begin
        if (desc_taken)
          note($sformatf("trace: accepted stream %0d seq %0d handle %0d", driven_desc.stream, driven_desc.seq,
                         driven_desc.handle));
        foreach (releases[i])
          note($sformatf("trace: port %0d released stream %0d handle %0d", releases[i].port, releases[i].stream,
                         releases[i].handle));
        if (free_taken)
          note($sformatf("trace: returned handle %0d", seen_free_handle));
        for (int p = 0; p < NUM_PORTS; p++)
          if (driven_credit[p])
            note($sformatf("trace: credit pulse on port %0d", p));
      end

      // figures
      if (measure_ingress) begin
        ingress_cycles++;
        if (desc_taken)
          ingress_accepted++;
      end
      if (releases.size() > release_peak)
        release_peak = releases.size();
      foreach (releases[i])
        if (driven_credit[releases[i].port]) begin
          pulse_meets_release++;
          port_meets[releases[i].port]++;
        end
      total_releases += releases.size();
      if (log_releases)
        foreach (releases[i]) begin
          logged_release_t entry;
          entry.cycle = cycle;
          entry.time_ns = driven_time;
          entry.item = releases[i];
          entry.backlog = backlog_before[releases[i].port];
          release_log.push_back(entry);
        end

      // ingress readiness
      if (bist_high_cycles >= 2 && desc_ready !== 1'b0)
        report_error("desc_ready high in BIST mode");
      if (monitors_on && free_ready_cycles > 24 && core_up_cycles > 24 && func_mode_cycles > 24
          && !flush_running && flush_cycles > 24 && desc_ready !== 1'b1)
        report_error("desc_ready low with free_ready high and no flush running");
    end

    // track mode and readiness
    bist_high_cycles = bist_mode ? bist_high_cycles + 1 : 0;
    func_mode_cycles = bist_mode ? 0 : func_mode_cycles + 1;
    flush_cycles = flush_running ? 0 : flush_cycles + 1;
    free_ready_cycles = driven_free_ready ? free_ready_cycles + 1 : 0;

    // sample outputs for the coming edge
    seen_desc_ready = desc_ready === 1'b1;
    seen_free_valid = free_valid === 1'b1;
    seen_free_handle = int'(free_handle);
    seen_rel_ready = rel_ready === 1'b1;

    // keep heads waiting and send the probes of a step
    if (heads_on && core_rst_n === 1'b1)
      refill_heads();
    if (probes_due && cycle + COMPENSATION_CYCLES >= probe_first_edge) begin
      probes_due = 0;
      send_probes();
    end

    // offer the next descriptor
    if (!offer_valid) begin
      descriptor_t next;
      if (descriptor_queue.size() > 0) begin
        next = descriptor_queue.pop_front();
        if (next.stream >= 0) begin
          offer = next;
          offer.handle = model.take_handle();
          offer_valid = 1;
        end
      end
      else if (generator_on && generate_descriptor(next)) begin
        offer = next;
        offer.handle = model.take_handle();
        offer_valid = 1;
      end
    end
    driven_desc_valid = offer_valid;
    driven_desc = offer;
    desc_valid = offer_valid;
    desc_data = offer_valid ? pack_descriptor(offer) : '0;

    // drive free-buffer back-pressure
    case (free_ready_mode)
      0: driven_free_ready = 1;
      1: driven_free_ready = 0;
      default: driven_free_ready = $urandom_range(0, 1);
    endcase
    free_ready = driven_free_ready;

    // drive credits and time
    driven_credit = queue_manager_pulses();
    rel_credit = driven_credit;
    if (step_waiting) begin
      if (step_absolute)
        step_increment = step_target - driven_time;
      driven_time = driven_time + step_increment;
      stepped_ns = driven_time;
      step_waiting = 0;
      step_edge = cycle + 1;
      probe_first_edge = step_edge + COMPENSATION_CYCLES;
      probes_due = 1;
    end
    else
      driven_time = driven_time + NS_PER_CYCLE;
    time_ns = driven_time;
  endtask

  // Queue manager. It returns a credit once a released frame has left the port.

  function automatic void queue_manager_reset();
    foreach (credit_returns[i])
      model.transmitted(credit_returns[i].handle);
    credit_returns.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      credits_owed[p] = 0;
      line_busy_until[p] = 0;
    end
  endfunction

  function automatic void queue_manager_take(release_t releases[$]);
    foreach (releases[i]) begin
      credit_return_t entry;
      int p = releases[i].port;
      if (!return_credits[p]) begin
        model.transmitted(releases[i].handle);
        continue;
      end
      if (line_busy_until[p] < cycle)
        line_busy_until[p] = cycle;
      line_busy_until[p] += releases[i].length + FRAME_OVERHEAD;
      entry.due = line_busy_until[p] + $urandom_range(2, 12);
      entry.port = p;
      entry.handle = releases[i].handle;
      credit_returns.push_back(entry);
    end
  endfunction

  function automatic logic [7:0] queue_manager_pulses();
    logic [7:0] pulses = '0;
    for (int i = credit_returns.size() - 1; i >= 0; i--)
      if (credit_returns[i].due <= cycle) begin
        credits_owed[credit_returns[i].port]++;
        model.transmitted(credit_returns[i].handle);
        credit_returns.delete(i);
      end
    if (pulse_hold)
      return pulses;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (early_pulses[p] && !seen_rel_ready) begin
        pulses[p] = 1'b1;
      end
      else if (credits_forced[p] > 0) begin
        pulses[p] = 1'b1;
        credits_forced[p]--;
      end
      else if (credits_owed[p] > 0 && seen_rel_ready) begin
        pulses[p] = 1'b1;
        credits_owed[p]--;
      end
      if (pulses[p])
        last_pulse[p] = cycle + 1;
    end
    return pulses;
  endfunction

  task automatic give_credits(int port, int count);
    credits_owed[port] += count;
  endtask

  function automatic bit credits_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (credits_owed[p] > 0 || credits_forced[p] > 0)
        return 0;
    return credit_returns.size() == 0;
  endfunction

  // heads and probes

  // Send a stream's next frame once its last one has left, so that a head always waits.
  function automatic void refill_heads();
    descriptor_t d;
    for (int s = 0; s < num_streams; s++) begin
      if (!head_watch[s] || !model.streams[s].enabled || head_seq[s] != model.streams[s].expected)
        continue;
      d.stream = s;
      d.seq = head_seq[s];
      d.handle = 0;
      d.length = head_length[s];
      d.class_id = head_class[s];
      descriptor_queue.push_back(d);
      head_seq[s] = (head_seq[s] + 1) % 65536;
    end
  endfunction

  function automatic int probe_stream(int port);
    return port + 32;
  endfunction

  // A probe is a short frame of class 7, which every list opens in every entry. It is
  // sent after the step, so that only decisions on the stepped time can release it.
  function automatic void send_probe(int port);
    descriptor_t d;
    int s = probe_stream(port);
    if (head_seq[s] != model.streams[s].expected)
      return;
    d.stream = s;
    d.seq = head_seq[s];
    d.handle = 0;
    d.length = probe_length[port];
    d.class_id = 7;
    descriptor_queue.push_front(d);
    head_seq[s] = (head_seq[s] + 1) % 65536;
  endfunction

  function automatic void send_probes();
    for (int p = NUM_PORTS - 1; p >= 0; p--)
      if (probe_port[p] && probe_armed[p])
        send_probe(p);
  endfunction

  function automatic void note_probes(release_t releases[$]);
    longint first_edge = probe_first_edge;
    if (cycle == first_edge)
      for (int p = 0; p < NUM_PORTS; p++) begin
        probe_backlog[p] = model.backlog[p];
        probe_last_grant[p] = model.last_release[p];
      end
    foreach (releases[i]) begin
      int p = releases[i].port;
      if (!probe_armed[p] || releases[i].stream != probe_stream(p))
        continue;
      if (cycle < first_edge) begin
        send_probe(p);
        continue;
      end
      probe_armed[p] = 0;
      probe_release[p] = cycle;
      probe_accept[p] = model.accept_edge[releases[i].handle];
    end
  endfunction

  // workload generator

  function automatic void generator_reset();
    for (int s = 0; s < MAX_STREAMS; s++) begin
      next_seq[s] = $urandom_range(0, 65535);
      unsent[s].delete();
      stream_cap[s] = 2 + (s % 6) * 2;
      stream_class[s] = (s / 8) % 8;
      stream_started[s] = 0;
    end
    later_copies.delete();
  endfunction

  // Stop the generator and send what it still owes, so that no stream is left with a gap.
  task automatic generator_stop();
    generator_on = 0;
    for (int s = 0; s < MAX_STREAMS; s++)
      while (unsent[s].size() > 0) begin
        send(s, unsent[s].pop_front(), frame_length(s % 8), stream_class[s]);
      end
    foreach (later_copies[i])
      descriptor_queue.push_back(later_copies[i].item);
    later_copies.delete();
  endtask

  function automatic int frame_length(int port);
    if (port >= 5)
      return $urandom_range(46, 400);
    if ($urandom_range(0, 9) == 0)
      return $urandom_range(129, 1500);
    return $urandom_range(46, 128);
  endfunction

  function automatic bit generate_descriptor(output descriptor_t d);
    int s;
    int pick;
    int outstanding;
    stream_state state;

    // send a redundant copy that is due
    foreach (later_copies[i])
      if (later_copies[i].due <= cycle && !model.timeout_near(later_copies[i].item.stream, 8)) begin
        d = later_copies[i].item;
        later_copies.delete(i);
        return 1;
      end

    // send a new or reordered frame where the window has room
    for (int attempt = 0; attempt < 8; attempt++) begin
      s = $urandom_range(0, num_streams - 1);
      state = model.streams[s];
      if (model.timeout_near(s, 8) || !state.enabled)
        continue;
      if (stream_started[s] && state.resync)
        continue;
      outstanding = stream_started[s] ? (next_seq[s] - state.expected + 65536) % 65536 : 0;
      while (unsent[s].size() < 4 && outstanding < stream_cap[s]) begin
        unsent[s].push_back(next_seq[s]);
        next_seq[s] = (next_seq[s] + 1) % 65536;
        outstanding++;
      end
      if (unsent[s].size() == 0)
        continue;
      pick = stream_started[s] ? $urandom_range(0, unsent[s].size() - 1) : 0;
      d.stream = s;
      d.seq = unsent[s][pick];
      unsent[s].delete(pick);
      d.length = frame_length(s % 8);
      d.class_id = $urandom_range(0, 9) == 0 ? $urandom_range(0, 7) : stream_class[s];
      d.handle = 0;
      stream_started[s] = 1;
      if ($urandom_range(0, 1)) begin
        later_t copy;
        copy.item = d;
        copy.due = cycle + ($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 60));
        later_copies.push_back(copy);
      end
      return 1;
    end

    // else send a late copy
    for (int attempt = 0; attempt < 8; attempt++) begin
      s = $urandom_range(0, num_streams - 1);
      state = model.streams[s];
      if (!stream_started[s] || state.resync || model.timeout_near(s, 8))
        continue;
      d.stream = s;
      d.seq = (state.expected - 1 - $urandom_range(0, 40) + 65536) % 65536;
      d.length = frame_length(s % 8);
      d.class_id = stream_class[s];
      d.handle = 0;
      return 1;
    end
    return 0;
  endfunction

  // AHB-Lite master

  always @(negedge hclk)
    if (monitors_on && !ahb_active && (hreadyout !== 1'b1 || hresp !== 1'b0))
      report_error($sformatf("AHB: idle bus shows hreadyout %b hresp %b", hreadyout, hresp));

  int ahb_most_waits = 0;
  int ahb_last_waits = 0;

  // Every access runs in one process, which the calls hand their arguments to, so
  // that the many call sites stay small.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    bit align;
    logic [1:0] kind;
    logic [31:0] rdata;
    bit error;
  } ahb_call_t;
  ahb_call_t ahb_call;
  bit ahb_posted = 0;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              input bit align = 1, input logic [1:0] kind = 2'b10);
    wait (!ahb_posted);
    ahb_call.write = write;
    ahb_call.address = address;
    ahb_call.wdata = wdata;
    ahb_call.size = size;
    ahb_call.align = align;
    ahb_call.kind = kind;
    ahb_posted = 1;
    wait (!ahb_posted);
    rdata = ahb_call.rdata;
    error = ahb_call.error;
  endtask

  initial
    forever begin
      wait (ahb_posted);
      ahb_execute();
      ahb_posted = 0;
    end

  task automatic ahb_execute();
    int waits;
    bit error_first;
    bit write = ahb_call.write;
    logic [15:0] address = ahb_call.address;
    logic [31:0] wdata = ahb_call.wdata;
    logic [2:0] size = ahb_call.size;
    bit align = ahb_call.align;
    logic [1:0] kind = ahb_call.kind;

    if (align)
      @(negedge hclk);
    ahb_active = 1;
    hsel = 1'b1;
    htrans = kind;
    haddr = address;
    hwrite = write;
    hsize = size;
    // An unaligned call that lands while hclk is high must still give the
    // address phase a rising edge.
    if (!align && hclk === 1'b1)
      @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);

    // wait out the data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    waits = 0;
    error_first = 0;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1)
        error_first = 1;
      else if (error_first)
        report_error($sformatf("AHB: ERROR response withdrawn at %h", address));
      waits++;
      if (waits > 400) begin
        report_error($sformatf("AHB: no response at %h", address));
        break;
      end
      @(negedge hclk);
    end
    ahb_call.error = hresp === 1'b1;
    ahb_call.rdata = hrdata;
    if (waits > ahb_most_waits && hresetn === 1'b1)
      ahb_most_waits = waits;
    ahb_last_waits = waits;
    if (ahb_call.error && !error_first)
      report_error($sformatf("AHB: one-cycle ERROR response at %h", address));
    @(posedge hclk);
    ahb_active = 0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, '0, 3'd2, data, error);
    if (error)
      report_error($sformatf("AHB: read of %h ended in ERROR", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] ignored;
    ahb_transfer(1, address, data, 3'd2, ignored, error);
    if (error)
      report_error($sformatf("AHB: write of %h ended in ERROR", address));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: register %h reads %s, expected %s (mask %s)", what, address,
                             hex32(data), hex32(expected), hex32(mask)));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    bit error;
    logic [31:0] data;
    ahb_transfer(write, address, 32'hA5A5_5A5A, size, data, error);
    if (!error)
      report_error($sformatf("%s: access to %h with size %0d ended OKAY, expected ERROR", what, address, size));
  endtask

  // common steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send(int stream, int seq, int length, int class_id);
    descriptor_t d;
    d.stream = stream;
    d.seq = seq % 65536;
    d.handle = 0;
    d.length = length;
    d.class_id = class_id;
    descriptor_queue.push_back(d);
  endtask

  task automatic send_idle(int count);
    descriptor_t d;
    d.stream = -1;
    d.seq = 0;
    d.handle = 0;
    d.length = 0;
    d.class_id = 0;
    repeat (count) descriptor_queue.push_back(d);
  endtask

  task automatic wait_sent();
    int limit = 0;
    while ((descriptor_queue.size() > 0 || offer_valid || model.carried_valid) && limit < 20000) begin
      @(negedge core_clk);
      limit++;
    end
    wait_cycles(3);
  endtask

  // wait for every refusal
  task automatic wait_returns(int limit = 2000);
    int count = 0;
    wait_sent();
    while ((model.free_order.size() > 0 || model.flush_left() > 0) && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (count >= limit)
      report_error($sformatf("free port still owes %0d handles after %0d cycles",
                             model.free_order.size() + model.flush_left(), limit));
  endtask

  // wait until every frame is out
  task automatic wait_drained(int limit);
    int count = 0;
    wait_returns();
    if (model.held_total() > 16)
      note($sformatf("draining %0d held frames", model.held_total()));
    while ((model.held_total() > 0 || model.ambiguous_streams() > 0) && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (count >= limit)
      report_error($sformatf("%0d frames still held after %0d cycles", model.held_total(), limit));
  endtask

  task automatic wait_held(int stream, int count, int limit);
    int waited = 0;
    while (model.streams[stream].held_count() > count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("stream %0d still holds %0d frames after %0d cycles", stream,
                             model.streams[stream].held_count(), limit));
  endtask

  task automatic wait_credits_idle(int limit = 20000);
    int count = 0;
    while (!credits_idle() && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    wait_cycles(4);
  endtask

  task automatic enable_stream(int stream);
    reg_write(REG_STREAM + 16'(4 * stream), 32'h1);
    model.set_stream(stream, 1);
  endtask

  task automatic disable_stream(int stream);
    reg_write(REG_STREAM + 16'(4 * stream), 32'h0);
    model.set_stream(stream, 0);
  endtask

  // Change bist_mode with no credit pulse near the change, since the cycle in which the
  // core starts to ignore pulses is not stated.
  task automatic set_bist_mode(bit value);
    pulse_hold = 1;
    wait_cycles(4);
    bist_mode = value;
    wait_cycles(4);
    pulse_hold = 0;
  endtask

  task automatic set_loss(int tick, int limit);
    reg_write(REG_LOSS_TICK, 32'(tick));
    reg_write(REG_LOSS_LIMIT, 32'(limit));
    model.set_loss(tick, limit);
  endtask

  task automatic set_loss_tick(int tick);
    reg_write(REG_LOSS_TICK, 32'(tick));
    model.set_loss(tick, model.loss_limit);
  endtask

  task automatic set_loss_limit(int limit);
    reg_write(REG_LOSS_LIMIT, 32'(limit));
    model.set_loss(model.loss_tick, limit);
  endtask

  // program an admin list and its change
  task automatic program_list(int port, logic [31:0] words[$], longint base_ns);
    write_admin(port, words);
    request_list(port, words.size() - 1, base_ns);
  endtask

  task automatic write_admin(int port, logic [31:0] words[$]);
    foreach (words[e]) begin
      reg_write(REG_ADMIN_LIST + 16'(4 * (64 * port + e)), words[e]);
      model.admin_write(port, e, words[e]);
    end
  endtask

  task automatic request_list(int port, int last, longint base_ns);
    longint from_ns;
    longint from_cycle;
    reg_write(REG_GATE_CTRL + 16'(16 * port), 32'(last));
    reg_write(REG_ADMIN_BASE_LO + 16'(16 * port), base_ns[31:0]);
    reg_write(REG_ADMIN_BASE_HI + 16'(16 * port), base_ns[63:32]);
    from_ns = now_ns();
    from_cycle = cycle;
    reg_write(REG_GATE_CTRL + 16'(16 * port), 32'h100 | 32'(last));
    model.request_change(port, last, base_ns, from_cycle, from_ns, now_ns() + 64);
  endtask

  // Wait until the pending change of a port has taken effect under every reading.
  task automatic wait_change(int port, int limit);
    int waited = 0;
    while (model.calendars[port].pending && waited < limit && !stop_request) begin
      @(negedge core_clk);
      waited++;
    end
    if (model.calendars[port].pending)
      report_error($sformatf("bench: port %0d change still pending after %0d cycles (change times %s)", port, limit,
                             model.change_times(port)));
    wait_cycles(4);
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    counter_e which;
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      which = counter_e'(c);
      reg_read(REG_CNT_ACCEPTED + 16'(4 * c), data);
      if (data !== 32'(model.counter(which)))
        report_error($sformatf("%s: %s reads %0d, model %0d", what, which.name(), data, model.counter(which)));
    end
  endtask

  task automatic check_credits(string what);
    logic [31:0] data;
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_read(REG_CREDITS + 16'(4 * p), data);
      if (data[5:0] !== 6'(model.credits[p]))
        report_error($sformatf("%s: CREDITS[%0d] reads %0d, model %0d", what, p, data[5:0], model.credits[p]));
    end
  endtask

  task automatic check_expected(int stream, string what);
    logic [31:0] data;
    reg_read(REG_STREAM + 16'(4 * stream), data);
    if (!model.streams[stream].resync && int'(data[31:16]) != model.streams[stream].expected)
      report_error($sformatf("%s: STREAM[%0d] expected number reads %0d, model %0d", what, stream, data[31:16],
                             model.streams[stream].expected));
  endtask

  task automatic power_on();
    logic [31:0] data;
    note($sformatf("test %s, core_clk %0.2f ns, hclk %0.2f ns", test_name, core_period_ns, hclk_period_ns));
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(12);
    monitors_on = 1;
    sram_checks_on = 1;
    model.checking = 1;
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    #(hclk_period_ns * 0.7);
    hresetn = 1'b1;
    wait_rel_ready();
    wait_bridge();
    reg_read(REG_CONFIG, data);
    num_streams = int'(data[7:0]);
    if (num_streams < 40 || num_streams > 64) begin
      report_error($sformatf("CONFIG reports %0d streams", num_streams));
      num_streams = 64;
    end
    model.num_streams = num_streams;
    note($sformatf("out of reset, %0d streams", num_streams));
  endtask

  // Accesses end in ERROR until both halves of the bridge are out of reset.
  task automatic wait_bridge();
    logic [31:0] data;
    bit error;
    int tries = 0;
    realtime start = $realtime;
    do begin
      ahb_transfer(0, REG_ID, '0, 3'd2, data, error);
      tries++;
    end while (error && tries < 20);
    if (error)
      report_error("AHB still answers ERROR after reset");
    else if (tries > 1 && $realtime - start > hclk_period_ns * 24)
      report_error($sformatf("AHB answered ERROR for %0.0f ns after reset, bound 16 hclk cycles", $realtime - start));
    else if (data !== ID_VALUE)
      report_error($sformatf("ID reads %s after reset", hex32(data)));
  endtask

  // wait for the release side and the ingress after a core reset
  task automatic wait_rel_ready();
    int count = 0;
    int rel_count = -1;
    int desc_count = -1;
    while ((rel_count < 0 || desc_count < 0) && count < 64) begin
      if (rel_count < 0 && rel_ready === 1'b1)
        rel_count = count;
      if (desc_count < 0 && (desc_ready === 1'b1 || bist_mode === 1'b1))
        desc_count = count;
      if (rel_count < 0 || desc_count < 0) begin
        @(negedge core_clk);
        count++;
      end
    end
    if (rel_count < 0)
      report_error("rel_ready did not rise after reset");
    else if (rel_count > CORE_UP_CYCLES + 1)
      report_error($sformatf("rel_ready rose %0d cycles after reset, bound %0d", rel_count, CORE_UP_CYCLES));
    if (desc_count < 0)
      report_error("desc_ready did not rise after reset");
    else if (desc_count > CORE_UP_CYCLES + 1)
      report_error($sformatf("desc_ready rose %0d cycles after reset, bound %0d", desc_count, CORE_UP_CYCLES));
  endtask

  // Assert the core reset between edges, as an outside reset would.
  task automatic core_reset(int cycles, real release_delay_ns = 2.4);
    @(negedge core_clk);
    #(core_period_ns * 0.2);
    core_rst_n = 1'b0;
    #0.1;
    if (desc_ready !== 1'b0 || free_valid !== 1'b0 || rel_valid !== 8'h00 || rel_ready !== 1'b0)
      report_error("outputs did not fall at once with core_rst_n");
    wait_cycles(cycles);
    #(release_delay_ns);
    core_rst_n = 1'b1;
  endtask

  // flush one stream
  task automatic flush_stream(int stream);
    logic [31:0] data;
    int polls = 0;
    disable_stream(stream);
    flush_running = 1;
    reg_write(REG_FLUSH, 32'h8000_0000 | 32'(stream));
    model.flush(stream);
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
    end while (data[31] && polls < 100 && !stop_request);
    if (data[31])
      report_error($sformatf("FLUSH of stream %0d still busy", stream));
    wait_returns(500);
    flush_running = 0;
  endtask

  task automatic configure_streams(int first, int count);
    for (int s = first; s < first + count; s++)
      enable_stream(s);
  endtask

  task automatic finish_run();
    wait_cycles(20);
    void'(model.unaccounted());
    if (model.first_edge_misses > 4)
      report_error($sformatf("%0d heads in all were not released at the first edge their class opened", model.first_edge_misses));
    if (model.successor_misses > 4)
      report_error($sformatf("%0d successors in all were not released within the bound", model.successor_misses));
    if (model.early_refusals > 1)
      report_error($sformatf("%0d refused handles in all were taken before edge k + %0d", model.early_refusals, REFUSAL_EDGES + 1));
    if (model.early_releases > 1)
      report_error($sformatf("%0d frames in all were released before edge k + %0d", model.early_releases, RELEASE_EDGES));
    if (sram_violations > 0)
      report_error($sformatf("%0d SRAM guard-cycle violations", sram_violations));
    note($sformatf("%0d releases, peak %0d in one cycle, at most %0d AHB wait states, %0d errors", total_releases,
                   release_peak, ahb_most_waits, error_count));
    if (error_count > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // stop after too many errors
  always @(negedge core_clk)
    if (stop_request) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end

  // watchdog
  initial begin
    #(core_period_ns * 400000);
    report_error("watchdog expired");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // workload run

  task automatic test_workload();
    logic [31:0] list5[$];
    logic [31:0] list6[$];
    logic [31:0] list7[$];
    longint base;
    int sustained = 3000;
    int rate;

    // set up streams, three gate lists and credits
    configure_streams(0, num_streams);
    list5 = '{gate_word(8'h0F, 20000), gate_word(8'hF0, 12000), gate_word(8'hFF, 8000)};
    list6 = '{gate_word(8'h7F, 30000), gate_word(8'h80, 10000)};
    list7 = '{gate_word(8'hFF, 50000)};
    base = now_ns() + 12000;
    program_list(5, list5, base);
    program_list(6, list6, base + 1000);
    program_list(7, list7, base + 2000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_credits[p] = 1;
      give_credits(p, 8);
    end
    wait_credits_idle();

    // offer one descriptor every cycle
    note("workload: sustained traffic");
    generator_reset();
    generator_on = 1;
    wait_cycles(200);
    measure_ingress = 1;
    wait_cycles(sustained);
    measure_ingress = 0;
    generator_stop();
    rate = ingress_cycles > 0 ? (100 * ingress_accepted) / ingress_cycles : 0;
    note($sformatf("workload: %0d descriptors accepted in %0d cycles", ingress_accepted, ingress_cycles));
    $display("FIGURE ingress_rate_pct %0d", rate);
    if (rate < 100)
      report_error($sformatf("ingress took %0d descriptors per 100 cycles, expected 100", rate));

    // drain and compare the counts
    note("workload: draining");
    wait_drained(40000);
    wait_credits_idle();
    note($sformatf("workload: drained, %0d releases", total_releases));
    check_counters("workload");
    check_credits("workload");
    for (int s = 0; s < num_streams; s += 7)
      check_expected(s, "workload");
  endtask

  // Use up a port's credits on a spare stream, so that the next round starts from none.
  task automatic spend_credits(int port, int stream);
    int tries = 0;
    while (model.credits[port] > 0 && tries < 8) begin
      send(stream, model.streams[stream].expected, 10, 0);
      wait_drained(200);
      tries++;
    end
    if (model.credits[port] > 0)
      report_error($sformatf("port %0d keeps %0d credits that it does not use", port, model.credits[port]));
  endtask

  // Offer a descriptor at a chosen distance from a credit pulse, negative for before it.
  task automatic send_around_pulse(int port, int credits, int offset, int stream, int seq, int length, int class_id);
    if (offset < 0) begin
      send(stream, seq, length, class_id);
      wait_cycles(-offset);
      give_credits(port, credits);
    end
    else begin
      give_credits(port, credits);
      wait_cycles(offset);
      send(stream, seq, length, class_id);
    end
  endtask

  // ordering run

  task automatic test_ordering();
    int e;
    int round_robin[$];
    bit reached[int];
    logged_release_t pair[$];

    // run a chosen item alone
    if (only_item != "") begin
      ordering_items();
      return;
    end

    configure_streams(0, 16);
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_credits[p] = p != 4;
      if (p != 4)
        give_credits(p, 16);
    end

    // take any number at a stream fresh from reset
    note("ordering: first descriptor after reset");
    send(5, 65500, 70, 2);
    send(5, 65501, 70, 2);
    wait_drained(500);
    check_expected(5, "ordering: fresh stream");

    // send in order
    note("ordering: in order");
    for (int q = 100; q < 112; q++)
      send(1, q, q - 60, 3);
    wait_drained(3000);

    // reorder inside the window
    note("ordering: out of order inside the window");
    send(2, 0, 40, 1);
    send(2, 5, 41, 1);
    send(2, 3, 42, 1);
    send(2, 1, 43, 1);
    send(2, 4, 44, 1);
    send(2, 2, 45, 1);
    send(2, 31, 46, 1);
    send(2, 30, 47, 1);
    for (int q = 6; q < 30; q++)
      send(2, q, 10 + q, 1);
    wait_drained(4000);

    // send copies back to back
    note("ordering: back-to-back copies");
    send(9, 102, 100, 2);
    wait_drained(500);
    send(9, 103, 100, 2);
    send(9, 103, 100, 2);
    send(9, 106, 100, 2);
    send(9, 106, 100, 2);
    send(9, 105, 100, 2);
    send_idle(1);
    send(9, 105, 100, 2);
    send(9, 104, 100, 2);
    send_idle(2);
    send(9, 104, 100, 2);
    wait_drained(1000);

    // send late copies, which start no timer
    note("ordering: late copies start no timer");
    set_loss(8, 2);
    for (int q = 0; q < 5; q++)
      send(3, q, 70, 0);
    wait_drained(1000);
    for (int q = 0; q < 5; q++) begin
      send(3, q, 70, 0);
      send_idle(40);
    end
    send(3, 65535 - 1000, 70, 0);
    send_idle(40);
    send(3, model.streams[3].expected + 65536 - HISTORY, 70, 0);
    wait_returns();
    wait_cycles(100);

    // send out of window, then resynchronize
    note("ordering: out of window and resynchronization");
    send(3, 5 + 40, 70, 0);
    wait_returns();
    wait_cycles(80);
    send(3, 46, 70, 0);
    send(3, 47, 70, 0);
    wait_drained(1000);

    // go one number beyond the history, which starts the timer like a number ahead
    note("ordering: one number beyond the history");
    send(3, 48 + 65536 - HISTORY - 1, 70, 0);
    wait_returns();
    wait_cycles(80);
    if (!model.streams[3].resync)
      report_error("ordering: stream 3 did not resynchronize in the model after a number beyond the history");
    send(3, 48 - 5, 70, 0);
    send(3, 900, 70, 0);
    send(3, 901, 70, 0);
    wait_drained(1000);
    check_expected(3, "ordering: beyond the history");
    set_loss(LOSS_TICK_RESET, LOSS_LIMIT_RESET);

    // Meet the stream's grant at each offset: a frame 32 ahead, a copy of the head, and
    // the successor, which covers a same-word ring write and read. The successor goes
    // once with the port idle and once with a short frame of another stream still
    // counted in its released bytes.
    note("ordering: descriptors meeting their stream's grant");
    enable_stream(28);
    for (int variant = 0; variant < 4; variant++)
      for (int offset = -5; offset <= 8; offset++) begin
        e = 1000 + 40 * (14 * variant + offset + 5);
        while (model.backlog[4] > 0)
          wait_cycles(1);
        if (variant == 3) begin
          send(28, model.streams[28].expected, 10, 0);
          give_credits(4, 1);
          wait_held(28, 0, 100);
        end
        send(4, e, 60, 4);
        wait_returns();
        if (variant != 3)
          wait_cycles(12);
        release_log.delete();
        log_releases = 1;
        case (variant)
          0: send_around_pulse(4, 1, offset, 4, e + 32, 61, 4);
          1: send_around_pulse(4, 1, offset, 4, e, 62, 4);
          default: send_around_pulse(4, 2, offset, 4, e + 1, 63, 4);
        endcase
        wait_returns();
        wait_cycles(24);
        log_releases = 0;
        if (variant >= 2)
          check_successor_pair(4, reached);
        flush_stream(4);
        enable_stream(4);
        spend_credits(4, 28);
      end
    for (int lead_edges = 2; lead_edges <= 4; lead_edges++)
      if (!reached.exists(lead_edges))
        report_error($sformatf("ordering: no successor was accepted %0d edges before its predecessor's release", lead_edges));

    // check round robin within a class
    note("ordering: round robin");
    enable_stream(20);
    enable_stream(36);
    for (int q = 0; q < 3; q++) begin
      send(4, model.streams[4].expected + q, 10, 5);
      send(20, 10 + q, 10, 5);
      send(36, 20 + q, 10, 5);
    end
    wait_returns();
    wait_cycles(20);
    release_log.delete();
    log_releases = 1;
    give_credits(4, 9);
    wait_drained(500);
    log_releases = 0;
    foreach (release_log[i])
      round_robin.push_back(release_log[i].item.stream);
    if (round_robin.size() != 9)
      report_error($sformatf("round robin: %0d releases, expected 9", round_robin.size()));
    else
      for (int i = 3; i < 9; i++)
        if (round_robin[i] != round_robin[i - 3])
          report_error($sformatf("round robin: release %0d went to stream %0d, expected %0d", i, round_robin[i],
                                 round_robin[i - 3]));
    for (int i = 1; i < 3 && round_robin.size() >= 3; i++)
      if (round_robin[i] == round_robin[i - 1])
        report_error("round robin: one stream granted twice in a row");

    // pile up refusals against back-pressure
    note("ordering: free-buffer back-pressure");
    send(12, 500, 60, 4);
    wait_returns();
    free_ready_mode = 1;
    for (int i = 0; i < 30; i++)
      send(12, 500, 60, 4);
    wait_cycles(60);
    free_ready_mode = 2;
    wait_cycles(60);
    free_ready_mode = 0;
    wait_returns();
    give_credits(4, 1);
    wait_drained(500);

    // Send to a disabled stream and to streams beyond the count, between descriptors of
    // stream 8, which shares their bank. Each is refused by rule 1 in its own turn.
    note("ordering: refused streams");
    send(30, 7, 60, 0);
    if (num_streams < MAX_STREAMS) begin
      expect_reg(REG_STREAM + 16'(4 * num_streams), 32'h0, '1, "ordering: first stream beyond the count");
      reg_write(REG_STREAM + 16'(4 * num_streams), 32'h1);
      expect_reg(REG_STREAM + 16'(4 * num_streams), 32'h0, '1, "ordering: stream beyond the count after a write");
      e = model.streams[8].expected;
      for (int q = 0; q < 4; q++) begin
        send(8, e + q, 60, 1);
        if (num_streams + 4 * q < MAX_STREAMS)
          send(num_streams + 4 * q, e + q, 60, 1);
      end
      send(MAX_STREAMS - 1, 7, 60, 0);
      send(num_streams, e + 4, 60, 1);
      send(num_streams, e + 4, 60, 1);
      send(8, e + 4, 60, 1);
    end
    wait_drained(1000);
    check_expected(8, "ordering: after refused streams");

    wait_credits_idle();
    check_counters("ordering");
    check_credits("ordering");
    check_expected(2, "ordering");
    check_expected(9, "ordering");
    ordering_items();
  endtask

  // items that start from a core reset
  task automatic ordering_items();
    if (run_item("class_rotation")) begin
      start_item("ordering: round robin in class 3 with class 6 grants in between");
      ordering_class_rotation();
    end
    if (run_item("rotation_all")) begin
      // keep the first credits back until the heads are in
      pulse_hold = 1;
      start_item("ordering: round robin in every class of every port");
      ordering_rotation_all();
    end
  endtask

  // Port 1's class 3 streams must take turns while the port's highest stream asks again in
  // class 6 before each grant, so that a class 6 grant comes between every two of class 3.
  // The released bytes of each 200-byte frame space the grants by about 90 cycles.
  task automatic ordering_class_rotation();
    int rotation[4] = '{1, 9, 17, 25};
    int high_stream = 1 + NUM_PORTS * ((num_streams - 2) / NUM_PORTS);
    int frames = 14;
    int high_seq = 500;
    int order[$];
    int between[$];
    int checked = 0;
    int waited = 0;
    int misses = 0;
    int interleaved = 0;
    string text = "";

    // take every class 3 frame before the first credit
    pulse_hold = 1;
    foreach (rotation[i])
      enable_stream(rotation[i]);
    enable_stream(high_stream);
    for (int q = 0; q < frames; q++)
      foreach (rotation[i])
        send(rotation[i], 1000 + q, 200, 3);
    send(high_stream, high_seq++, 200, 6);
    wait_returns();
    note($sformatf("ordering: %0d class 3 frames held on streams 1, 9, 17 and 25, stream %0d in class 6",
                   model.streams[1].held_count() + model.streams[9].held_count() + model.streams[17].held_count()
                   + model.streams[25].held_count(), high_stream));

    // release, and give the class 6 stream a frame at each class 3 release
    release_log.delete();
    log_releases = 1;
    give_credits(1, 48);
    pulse_hold = 0;
    between.push_back(0);
    while (order.size() < 4 * frames && waited < 40000 && !stop_request) begin
      @(negedge core_clk);
      waited++;
      for (; checked < release_log.size(); checked++) begin
        if (release_log[checked].item.port != 1)
          continue;
        if (release_log[checked].item.class_id == 3) begin
          order.push_back(release_log[checked].item.stream);
          between.push_back(0);
          send(high_stream, high_seq++, 200, 6);
        end
        else
          between[between.size() - 1]++;
      end
    end
    log_releases = 0;
    wait_drained(3000);
    if (order.size() != 4 * frames)
      report_error($sformatf("ordering: %0d class 3 releases on port 1 in %0d cycles, expected %0d", order.size(),
                             waited, 4 * frames));

    // each class 3 grant goes to the stream after the last one
    for (int i = 1; i < order.size(); i++) begin
      int last = 0;
      foreach (rotation[k])
        if (rotation[k] == order[i - 1])
          last = k;
      if (between[i] > 0)
        interleaved++;
      if (order[i] != rotation[(last + 1) % 4]) begin
        misses++;
        if (misses <= 4)
          report_error($sformatf("ordering: class 3 release %0d went to stream %0d after stream %0d, expected stream %0d (%0d class 6 grants between)",
                                 i, order[i], order[i - 1], rotation[(last + 1) % 4], between[i]));
      end
    end
    foreach (order[i])
      text = {text, $sformatf(" %0d", order[i])};
    note({"ordering: class 3 releases to streams", text});
    note($sformatf("ordering: %0d of %0d class 3 grants out of turn, %0d with a class 6 grant before them", misses,
                   order.size() - 1, interleaved));
    if (misses > 4)
      report_error($sformatf("ordering: %0d class 3 grants in all were out of turn", misses));
    if (2 * interleaved < order.size())
      report_error($sformatf("ordering: a class 6 grant came between only %0d of %0d class 3 grants", interleaved,
                             order.size() - 1));
    check_counters("ordering: class rotation");
  endtask

  // In round r every stream of port p holds frames in class (p + r) mod 8, so that eight
  // rounds cover every class at every position. A grant must go to the first stream after
  // the port's last grant in that class that still holds frames. In odd rounds the port's
  // highest stream leaves the class after three frames and then asks in class 7 before each
  // grant. Each credit is spent once, so that a port can't grant while the heads load.
  task automatic ordering_rotation_all();
    int length = 60;
    int seq[64];
    int last[8][8];
    int held[8][8];
    int count[8];
    int round_class[8];
    int top[8];
    bit asking[8];
    int high_pending[8];
    bit high_before[8];
    int remaining;
    int spendable;
    int checked;
    int waited;
    int in_turn;
    int misses = 0;
    int candidates = 0;
    int between = 0;
    bit mixed;

    for (int s = 0; s < MAX_STREAMS; s++)
      seq[s] = 3000 + s;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < NUM_CLASSES; c++)
        last[p][c] = -1;
    for (int p = 0; p < NUM_PORTS; p++)
      return_credits[p] = 0;
    configure_streams(0, num_streams);

    for (int round = 0; round < NUM_CLASSES; round++) begin
      mixed = round % 2 == 1;
      note({$sformatf("ordering: rotation round %0d, port 0 in class %0d", round, round),
            mixed ? ", highest streams asking in class 7 between grants" : ""});

      // load every head with the pulses held
      pulse_hold = 1;
      remaining = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        round_class[p] = (p + round) % NUM_CLASSES;
        count[p] = (num_streams - p + NUM_PORTS - 1) / NUM_PORTS;
        top[p] = count[p] - 1;
        asking[p] = 0;
        high_pending[p] = 0;
        high_before[p] = 0;
        for (int k = 0; k < 8; k++) begin
          held[p][k] = mixed ? 5 : 3;
          if (k >= count[p])
            held[p][k] = 0;
          else if (mixed && round_class[p] < 7 && k == top[p])
            held[p][k] = 3;
        end
      end
      for (int q = 0; q < 5; q++)
        for (int s = 0; s < num_streams; s++)
          if (q < held[s % NUM_PORTS][s / NUM_PORTS]) begin
            send(s, seq[s]++, length, round_class[s % NUM_PORTS]);
            remaining++;
          end
      wait_returns();
      wait_cycles(20);

      // give each port one credit for each frame
      for (int p = 0; p < NUM_PORTS; p++) begin
        int frames = 0;
        for (int k = 0; k < count[p]; k++)
          frames += held[p][k];
        spendable = model.credits[p] + credits_owed[p] - (CREDIT_NEED - 1);
        give_credits(p, frames - spendable);
      end
      release_log.delete();
      checked = 0;
      in_turn = 0;
      waited = 0;
      log_releases = 1;
      pulse_hold = 0;

      // check each grant against the port's last one in its class
      while (remaining > 0 && waited < 20000 && !stop_request) begin
        @(negedge core_clk);
        waited++;
        for (; checked < release_log.size(); checked++) begin
          release_t item = release_log[checked].item;
          int p = item.port;
          int c = item.class_id;
          int k = item.stream / NUM_PORTS;
          int expected = -1;
          remaining--;
          if (c != round_class[p]) begin
            high_pending[p]--;
            high_before[p] = 1;
            last[p][c] = k;
            continue;
          end
          for (int j = 1; j <= count[p] && expected < 0 && last[p][c] >= 0; j++)
            if (held[p][(last[p][c] + j) % count[p]] > 0)
              expected = (last[p][c] + j) % count[p];
          if (last[p][c] >= 0 && k != expected) begin
            misses++;
            if (misses <= 4)
              report_error($sformatf("ordering: round %0d, port %0d granted stream %0d in class %0d after stream %0d, expected stream %0d",
                                     round, p, item.stream, c, p + NUM_PORTS * last[p][c], p + NUM_PORTS * expected));
          end
          else if (last[p][c] >= 0)
            in_turn++;
          if (asking[p]) begin
            candidates++;
            if (high_before[p])
              between++;
          end
          high_before[p] = 0;
          held[p][k]--;
          last[p][c] = k;

          // ask again in class 7 once the highest stream's own frames are out
          if (mixed && c < 7 && held[p][top[p]] == 0 && high_pending[p] == 0) begin
            int left = 0;
            for (int j = 0; j < count[p]; j++)
              left += held[p][j];
            if (left > 0) begin
              send(p + NUM_PORTS * top[p], seq[p + NUM_PORTS * top[p]]++, length, 7);
              give_credits(p, 1);
              high_pending[p]++;
              remaining++;
              asking[p] = 1;
            end
          end
        end
      end
      log_releases = 0;
      if (remaining > 0)
        report_error($sformatf("ordering: round %0d left %0d frames after %0d cycles", round, remaining, waited));
      wait_drained(2000);
      note($sformatf("ordering: round %0d took %0d cycles, %0d grants in turn", round, waited, in_turn));
    end

    note($sformatf("ordering: %0d grants out of turn, %0d of %0d with a class 7 grant before them", misses, between,
                   candidates));
    if (misses > 4)
      report_error($sformatf("ordering: %0d grants in all were out of turn", misses));
    if (2 * between < candidates)
      report_error($sformatf("ordering: a class 7 grant came between only %0d of %0d grants", between, candidates));
    check_counters("ordering: rotation in every class");
  endtask

  // The successor interval is at most 5 for a frame held at its predecessor's grant
  // (accepted 3 or more edges before the release), and 6 for one accepted in the grant cycle.
  task automatic check_successor_pair(int stream, ref bit reached[int]);
    longint first;
    int successor;
    int lead_edges;
    int interval;
    if (release_log.size() == 0 || release_log.size() > 2) begin
      report_error($sformatf("ordering: %0d releases around a grant, expected 2", release_log.size()));
      return;
    end
    first = release_log[0].cycle;
    if (release_log.size() == 2)
      successor = release_log[1].item.handle;
    else if (model.streams[stream].head_held())
      successor = model.streams[stream].head().handle;
    else begin
      report_error("ordering: the successor is neither released nor held");
      return;
    end
    lead_edges = int'(first - model.accept_edge[successor]);
    reached[lead_edges] = 1;
    if (release_log[0].backlog + release_log[0].item.length + FRAME_OVERHEAD > BACKLOG_LIMIT) begin
      note("ordering: the port's released bytes exceed the limit after the predecessor, no bound applies");
      return;
    end
    if (release_log.size() == 1) begin
      report_error($sformatf("ordering: successor handle %0d, accepted %0d edges before its predecessor's release at edge %0d, not released within %0d edges",
                             successor, lead_edges, first, cycle - first));
      return;
    end
    interval = int'(release_log[1].cycle - first) - 1;
    note($sformatf("ordering: successor accepted %0d edges before its predecessor's release, interval %0d",
                   lead_edges, interval));
    if (lead_edges >= 3 && interval > SUCCESSOR_BOUND)
      report_error($sformatf("ordering: successor held at the grant came %0d cycles after its predecessor, bound %0d",
                             interval, SUCCESSOR_BOUND));
    if (lead_edges == 2 && interval > LATE_SUCCESSOR_BOUND)
      report_error($sformatf("ordering: successor accepted in the grant cycle came %0d cycles after its predecessor, bound %0d",
                             interval, LATE_SUCCESSOR_BOUND));
  endtask

  // loss run

  task automatic test_loss();
    int resyncs;
    int start;
    int waited;
    int after_release;

    // run a chosen item alone
    if (only_item != "") begin
      loss_items();
      return;
    end

    configure_streams(0, 40);
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_credits[p] = p != 7;
      if (p != 7)
        give_credits(p, 16);
    end

    // Take every stream through a fresh acceptance, a skip, an out-of-window refusal
    // and the resync that follows, and late copies that the stream, no longer fresh,
    // refuses in resync. Every stream leaves in resync, with E near 30,000.
    note("loss: every stream");
    set_loss(4, 2);
    give_credits(7, 2 * (num_streams / NUM_PORTS));
    for (int s = 0; s < num_streams; s++) begin
      send(s, 30000 + 100 * s, 40, 1);
      send(s, 30000 + 100 * s + 2, 40, 1);
    end
    wait_drained(3000);
    for (int s = 0; s < num_streams; s++)
      send(s, 30000 + 100 * s + 40, 40, 1);
    wait_returns();
    waited = 0;
    while ((model.ambiguous_streams() > 0 || model.timers_running() > 0) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    for (int s = 0; s < num_streams; s++) begin
      if (!model.streams[s].resync)
        report_error($sformatf("loss: stream %0d not in resync in the model after its out-of-window refusal", s));
      send(s, 30000 + 100 * s + 1, 40, 1);
      send(s, 30000 + 100 * s + 2, 40, 1);
    end
    wait_returns();
    check_counters("loss: every stream");
    set_loss(32, 4);

    // Keep the history through a resync: 132 is out of window while 100 is held, the
    // stream resynchronizes after 100 and 101 are released, and a late 101 is refused.
    note("loss: late copy after a resync");
    send(31, 100, 90, 1);
    send(31, 101, 90, 1);
    send(31, 132, 90, 1);
    wait_returns();
    give_credits(7, 2);
    wait_held(31, 0, 500);
    waited = 0;
    while (!model.streams[31].resync && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (!model.streams[31].resync)
      report_error("loss: stream 31 did not resynchronize in the model");
    send(31, 101, 90, 1);
    wait_returns();
    send(31, 133, 90, 1);
    wait_returns();
    give_credits(7, 1);
    wait_drained(500);
    check_expected(31, "loss: after the late copy");

    // Take a timeout in the cycle of an acceptance: 101 is missing and 102 held with
    // the loss timer at one cycle, and 101 arrives at each offset around the timeout.
    note("loss: acceptance meeting the timeout");
    set_loss(1, 1);
    start = 100;
    after_release = 0;
    for (int offset = -4; offset <= 14; offset++) begin
      int head_handle;
      int lead_edges;
      send(39, start, 90, 1);
      send(39, start + 2, 90, 1);
      wait_returns();
      while (model.backlog[7] > 0)
        wait_cycles(1);
      wait_cycles(8);
      head_handle = model.streams[39].head().handle;
      send_around_pulse(7, 1, offset, 39, start + 1, 90, 1);
      wait_returns();
      wait_cycles(60);
      if (model.handle_state[head_handle] == HANDLE_IN_DUT)
        report_error($sformatf("loss: stream 39 seq %0d not released within 60 cycles of its credit", start));
      lead_edges = int'(model.release_edge[head_handle] - model.accept_edge[last_accepted[39]]);
      if (lead_edges < 0 && model.handle_state[head_handle] != HANDLE_IN_DUT)
        after_release++;
      give_credits(7, model.streams[39].held_count());
      wait_drained(500);
      note($sformatf("loss: %0d accepted %0d edges after %0d left, stream 39 expects %0d, %0d skipped so far",
                     start + 1, -lead_edges, start, model.streams[39].expected, model.counter(CNT_SKIPPED)));
      start = model.streams[39].expected;
    end
    if (after_release < 4)
      report_error($sformatf("loss: only %0d arrivals came after the release that starts the timer", after_release));
    set_loss(32, 4);
    return_credits[7] = 1;
    give_credits(7, 16);

    // skip missing frames at the timeout
    note("loss: skip at timeout");
    send(10, 0, 100, 2);
    send(10, 1, 100, 2);
    wait_drained(500);
    send(10, 3, 100, 2);
    send(10, 4, 100, 2);
    send(10, 5, 100, 2);
    wait_drained(1000);
    send(14, 0, 100, 2);
    send(14, 5, 100, 2);
    send(14, 8, 100, 2);
    send(14, 6, 100, 2);
    wait_drained(1000);
    expect_reg(REG_CNT_SKIPPED, 32'(model.counter(CNT_SKIPPED)), '1, "loss: skipped numbers");

    // lose 40 frames in a row
    note("loss: 40-frame gap");
    for (int q = 0; q < 10; q++)
      send(11, q, 90, 1);
    wait_drained(1000);
    send(11, 50, 90, 1);
    send_idle(5);
    send(11, 51, 90, 1);
    wait_returns();
    wait_cycles(200);
    for (int q = 52; q < 58; q++)
      send(11, q, 90, 1);
    wait_drained(1000);

    // restart talkers at 0
    note("loss: sequence restarts");
    for (int q = 40000; q < 40005; q++)
      send(12, q, 90, 1);
    for (int q = 20000; q < 20005; q++)
      send(13, q, 90, 1);
    wait_drained(1000);
    send(12, 0, 90, 1);
    send(13, 0, 90, 1);
    wait_returns();
    wait_cycles(200);
    for (int q = 1; q < 5; q++) begin
      send(12, q, 90, 1);
      send(13, q, 90, 1);
    end
    wait_drained(1000);

    // send late copies wider apart than the timeout
    note("loss: late copies after release");
    for (int q = 100; q < 104; q++)
      send(27, q, 90, 1);
    wait_drained(1000);
    resyncs = model.counter(CNT_RESYNC);
    for (int q = 100; q < 104; q++) begin
      send(27, q, 90, 1);
      wait_returns();
      wait_cycles(200);
    end
    if (model.counter(CNT_RESYNC) != resyncs)
      report_error("loss: late copies led the model to a resynchronization");
    expect_reg(REG_CNT_RESYNC, 32'(resyncs), '1, "loss: late copies");

    // sweep a late arrival across the timeout bounds
    note("loss: arrivals meeting the skip");
    for (int s = 16; s < 24; s++) begin
      stream_state state;
      longint early;
      longint late;
      longint target;
      send(s, 0, 80, 6);
      wait_drained(500);
      send(s, 2, 80, 6);
      send(s, 3, 80, 6);
      wait_returns();
      state = model.streams[s];
      early = state.timeout_early;
      late = state.timeout_late + SKIP_CYCLES;
      target = early + (late - early) * (s - 16) / 7 - 2;
      while (cycle < target)
        @(negedge core_clk);
      send(s, 1, 80, 6);
      wait_returns();
      wait_cycles(150);
      wait_drained(500);
    end

    // Hold only frame 20 ahead, and send frame 3 ahead while the skip search is past its
    // slot, in each slice. The search is abandoned, and E moves to frame 3 first.
    note("loss: arrival behind the skip search");
    set_loss(1, 1);
    for (int s = 32; s < 32 + NUM_BANKS; s++) begin
      while (model.backlog[s % NUM_PORTS] > 0)
        wait_cycles(1);
      send(s, 5000, 60, 2);
      send(s, 5020, 60, 2);
      send_idle(10 + 2 * (s - 32));
      send(s, 5003, 60, 2);
      wait_drained(1000);
    end
    set_loss(32, 4);
    expect_reg(REG_CNT_SKIPPED, 32'(model.counter(CNT_SKIPPED)), '1, "loss: skipped numbers after the abandoned search");

    // time out with a limit of 0
    note("loss: limit 0");
    set_loss(32, 0);
    send(24, 0, 80, 6);
    wait_drained(500);
    send(24, 2, 80, 6);
    wait_drained(300);

    // stop the timers with a tick of 0
    note("loss: tick 0");
    set_loss(0, 4);
    send(25, 0, 80, 6);
    wait_drained(500);
    send(25, 2, 80, 6);
    wait_returns();
    wait_cycles(2000);
    if (!model.streams[25].held[2])
      report_error("loss: frame 2 left a stream whose timers are stopped");
    set_loss(32, 4);
    wait_drained(1000);

    wait_credits_idle();
    check_counters("loss");
    check_expected(10, "loss");
    check_expected(11, "loss");
    loss_items();
  endtask

  // items that start from a core reset
  task automatic loss_items();
    if (run_item("limit_lowered")) begin
      start_item("loss: LOSS_LIMIT lowered below a running timer's count");
      loss_limit_lowered();
    end
  endtask

  // Lower LOSS_LIMIT below a running timer's count while LOSS_TICK is 0. The stream must
  // not time out until the timers run again, and then at the next tick.
  task automatic loss_limit_lowered();
    localparam int RESTART_TICK = 200;
    int stream = 2;
    int stray_stream = 5;
    int e;
    int handle;
    int skipped = 0;
    int waited;
    longint restart;

    enable_stream(stream);
    e = 100;
    for (int ticks = 2; ticks <= 10; ticks++) begin
      // hold E + 2 with E + 1 missing
      set_loss(10, 15);
      send(stream, e, 80, 2);
      send(stream, e + 2, 80, 2);
      wait_sent();
      wait_held(stream, 1, 500);
      handle = model.streams[stream].slot[(e + 2) % RING_SLOTS].handle;
      waited = 0;
      while (!model.streams[stream].timer_on && waited < 200) begin
        wait_cycles(1);
        waited++;
      end

      // stop the timers after some ticks, then lower the limit to 1
      while (cycle < model.streams[stream].timer_start + 10 * ticks + 4)
        @(negedge core_clk);
      set_loss_tick(0);
      wait_cycles(50);
      set_loss_limit(1);
      wait_cycles(300);
      if (model.handle_state[handle] != HANDLE_IN_DUT)
        report_error($sformatf("loss: stream %0d skipped with LOSS_TICK 0, after about %0d ticks and LOSS_LIMIT lowered to 1",
                               stream, ticks));
      expect_reg(REG_CNT_SKIPPED, 32'(skipped), '1, "loss: CNT_SKIPPED while LOSS_TICK is 0");
      check_expected(stream, "loss: E while LOSS_TICK is 0");

      // The model no longer follows a stream that has skipped, so the trials end there.
      if (model.handle_state[handle] != HANDLE_IN_DUT)
        break;

      // run the timers again
      set_loss_tick(RESTART_TICK);
      restart = cycle;
      while (model.handle_state[handle] == HANDLE_IN_DUT && cycle < restart + RESTART_TICK + SKIP_CYCLES + 40)
        @(negedge core_clk);
      if (model.handle_state[handle] == HANDLE_IN_DUT)
        report_error($sformatf("loss: stream %0d did not skip within %0d cycles of LOSS_TICK %0d", stream,
                               cycle - restart, RESTART_TICK));
      else
        note($sformatf("loss: %0d ticks counted, stream %0d released seq %0d %0d cycles after LOSS_TICK %0d", ticks,
                       stream, e + 2, model.release_edge[handle] - restart, RESTART_TICK));
      skipped++;
      wait_drained(500);
      expect_reg(REG_CNT_SKIPPED, 32'(skipped), '1, "loss: CNT_SKIPPED after the timers run again");
      e = model.streams[stream].expected;
    end
    if (skipped == 9)
      check_counters("loss: skips after LOSS_TICK 0");

    // Hold a stream by its stray flag alone: 341 is out of window with E at 301.
    start_item("loss: stray flag alone, LOSS_LIMIT lowered from 4 to 2");
    enable_stream(stray_stream);
    set_loss(40, 4);
    send(stray_stream, 300, 80, 2);
    wait_drained(500);
    send(stray_stream, 341, 80, 2);
    wait_returns();
    waited = 0;
    while (!model.streams[stray_stream].timer_on && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    while (cycle < model.streams[stray_stream].timer_start + 90)
      @(negedge core_clk);
    set_loss_tick(0);
    wait_cycles(50);
    set_loss_limit(2);
    wait_cycles(100);

    // the stream is not in resync, so 350 is still out of window
    send(stray_stream, 350, 80, 2);
    wait_returns();
    expect_reg(REG_CNT_RESYNC, 32'h0, '1, "loss: CNT_RESYNC while LOSS_TICK is 0");
    expect_reg(REG_CNT_OUT_OF_WINDOW, 32'h2, '1, "loss: CNT_OUT_OF_WINDOW while LOSS_TICK is 0");

    // resynchronize at the next tick, and take 360 in order
    set_loss_tick(40);
    wait_cycles(40 + RESYNC_CYCLES + TIMER_SLACK);
    expect_reg(REG_CNT_RESYNC, 32'h1, '1, "loss: CNT_RESYNC one tick after LOSS_TICK 40");
    waited = 0;
    while (!model.streams[stray_stream].resync && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    send(stray_stream, 360, 80, 2);
    wait_drained(500);
    check_expected(stray_stream, "loss: E after the resync");
    wait_credits_idle();
    check_counters("loss: LOSS_LIMIT lowered");
  endtask

  // gates run

  task automatic test_gates();
    longint base;
    longint opening;
    longint window_start;
    int window_bytes;
    int class7_seen;

    configure_streams(0, 32);
    for (int p = 0; p < NUM_PORTS; p++)
      return_credits[p] = 1;

    // fit a frame exactly, and one a byte too long
    note("gates: exact fit and a miss by one byte");
    give_credits(1, 4);
    give_credits(2, 4);
    base = now_ns() + 30000;
    program_list(1, '{gate_word(8'h08, 1600), gate_word(8'hF7, 2400)}, base);
    program_list(2, '{gate_word(8'h08, 1600), gate_word(8'hF7, 2400)}, base);

    // release a long frame under a one-entry list, scanned while pending
    give_credits(3, 4);
    program_list(3, '{gate_word(8'hFF, 4000)}, base);

    // break the lookahead rule
    give_credits(4, 4);
    program_list(4, '{gate_word(8'h04, 5000), gate_word(8'h04, 5000), gate_word(8'h04, 5000), gate_word(8'hFB, 2000)}, base);

    // offer four long heads to a 3000-byte window
    return_credits[5] = 0;
    give_credits(5, 4);
    program_list(5, '{gate_word(8'h40, 24000), gate_word(8'hBF, 2000)}, base);

    // back up an always-open class below a gated one
    give_credits(6, 4);
    program_list(6, '{gate_word(8'h81, 28000), gate_word(8'h01, 4000)}, base);

    while (now_ns() < base + 200)
      wait_cycles(2);
    send(1, 0, 180, 3);
    send(2, 0, 181, 3);
    send(3, 0, 1500, 0);
    send(4, 0, 1500, 2);
    for (int s = 5; s < 32; s += 8)
      send(s, 0, 1500, 6);
    for (int q = 0; q < 4; q++)
      send(6, q, 1500, 0);
    send(22, 0, 1500, 7);

    // feed the backlog for three gate cycles
    release_log.delete();
    log_releases = 1;
    class7_seen = 0;
    while (now_ns() < base + 3 * 32000 + 4000 && !stop_request) begin
      wait_returns();
      if (model.streams[6].held_count() < 3)
        send(6, model.streams[6].expected + model.streams[6].held_count(), 1500, 0);
      if (model.streams[22].held_count() == 0 && class7_seen < 4) begin
        send(22, model.streams[22].expected, 1500, 7);
        class7_seen++;
      end
      wait_cycles(20);
    end
    log_releases = 0;

    // check each port
    if (model.streams[1].held_count() != 0)
      report_error("gates: the exact-fit frame was not released");
    if (model.streams[2].held_count() != 1)
      report_error("gates: the frame one byte too long left its port");
    if (model.streams[3].held_count() != 0)
      report_error("gates: the one-entry list held its 1500-byte frame");
    if (model.streams[4].held_count() != 1)
      report_error("gates: a frame left under a list that breaks the lookahead rule");
    window_start = -1;
    window_bytes = 0;
    class7_seen = 0;
    foreach (release_log[i]) begin
      longint offset;
      if (release_log[i].item.port == 3 && release_log[i].time_ns >= base + 4000)
        report_error($sformatf("gates: the one-entry list, scanned while pending, released at base + %0d ns, after its first pass",
                               release_log[i].time_ns - base));
      if (release_log[i].item.port == 5) begin
        offset = (release_log[i].time_ns - base) % 26000;
        opening = release_log[i].time_ns - offset;
        if (opening != window_start) begin
          window_start = opening;
          window_bytes = 0;
        end
        window_bytes += release_log[i].item.length + FRAME_OVERHEAD;
        if (window_bytes > 3000)
          report_error($sformatf("gates: %0d bytes granted into a 3000-byte window", window_bytes));
      end
      if (release_log[i].item.port == 6 && release_log[i].item.class_id == 7) begin
        class7_seen++;
      end
      if (release_log[i].item.port <= 3 || release_log[i].item.class_id == 7 || release_log[i].item.port == 5)
        note($sformatf("gates: port %0d class %0d released at base + %0d ns", release_log[i].item.port,
                       release_log[i].item.class_id, release_log[i].time_ns - base));
    end
    if (class7_seen < 2)
      report_error($sformatf("gates: the gated class got %0d frames out past an always-open backlog", class7_seen));

    // clear the held frames
    base = now_ns() + 20000;
    program_list(2, '{gate_word(8'h08, 1608), gate_word(8'hF7, 2400)}, base);
    flush_stream(4);
    enable_stream(4);
    wait_drained(30000);
    check_counters("gates");
  endtask

  // change run

  task automatic test_change();
    longint base;
    longint first_sent;
    longint cut_start;
    bit released[2];

    configure_streams(0, 32);
    for (int p = 0; p < NUM_PORTS; p++)
      return_credits[p] = 1;
    measure_idle_list_access();

    // end an unlimited window at a pending change
    note("change: pending change against an unlimited window");
    give_credits(0, 4);
    give_credits(7, 4);
    base = now_ns() + 20000;
    program_list(0, '{gate_word(8'hFF, 8000)}, base);
    program_list(7, '{gate_word(8'hFF, 40000), gate_word(8'hDF, 4000)}, base);
    while (now_ns() < base + 10000)
      wait_cycles(10);
    base = now_ns() + 30000;
    program_list(0, '{gate_word(8'hDF, 4000), gate_word(8'hFF, 20000)}, base);
    program_list(7, '{gate_word(8'hDF, 4000), gate_word(8'hFF, 20000)}, base);
    while (now_ns() < base - 2200)
      wait_cycles(1);
    send(8, 0, 1500, 5);
    send(15, 0, 1500, 5);
    while (now_ns() < base - 200)
      wait_cycles(1);
    send(8, 1, 1500, 5);
    wait_drained(6000);

    // Cut the current entry at the base and take the admin list's entry 0 as lookahead.
    // Port 2's frame fits only the cut entry and admin entry 0 together, so it leaves at
    // the first edge of the cut entry. Port 3's frame fits the whole old entry but not the
    // cut one, so it waits until the admin list opens its class.
    note("change: current entry cut at the base");
    give_credits(2, 2);
    give_credits(3, 2);
    base = now_ns() + 8000;
    program_list(2, '{gate_word(8'h08, 2000), gate_word(8'hF7, 2000)}, base);
    program_list(3, '{gate_word(8'h08, 4000), gate_word(8'hF7, 4000)}, base);
    while (now_ns() < base + 1000)
      wait_cycles(10);
    cut_start = base + 8000 * ((now_ns() + 6000 - base) / 8000 + 1);
    program_list(2, '{gate_word(8'h08, 2000), gate_word(8'hF7, 6000)}, cut_start + 400);
    program_list(3, '{gate_word(8'hF7, 2000), gate_word(8'h08, 2000)}, cut_start + 400);
    while (now_ns() < cut_start - 1500)
      wait_cycles(1);
    release_log.delete();
    log_releases = 1;
    send(2, 0, 280, 3);
    send(3, 0, 180, 3);
    while (now_ns() < cut_start + 3000)
      wait_cycles(10);
    wait_drained(500);
    log_releases = 0;
    released = '{0, 0};
    foreach (release_log[i]) begin
      int index = release_log[i].item.port - 2;
      longint due = index == 0 ? cut_start : cut_start + 400 + 2000;
      if (index < 0 || index > 1)
        continue;
      released[index] = 1;
      note($sformatf("change: port %0d released at cut entry start + %0d ns", release_log[i].item.port,
                     release_log[i].time_ns - cut_start));
      if (release_log[i].time_ns != due)
        report_error($sformatf("change: port %0d released at T=%0d, expected %0d", release_log[i].item.port,
                               release_log[i].time_ns, due));
    end
    if (!released[0] || !released[1])
      report_error("change: ports 2 and 3 did not release their frames around the cut entry");

    // Keep an always-open class going while a change is pending far ahead. Its long
    // window is 500 bytes, so only the window to the base lets a 1500-byte frame out.
    note("change: always-open class with a change pending far ahead");
    give_credits(1, 4);
    base = now_ns() + 6000;
    program_list(1, '{gate_word(8'hFF, 2000), gate_word(8'hBF, 2000)}, base);
    while (now_ns() < base + 8000)
      wait_cycles(10);
    base = now_ns() + 60000;
    program_list(1, '{gate_word(8'hFF, 4000)}, base);
    release_log.delete();
    log_releases = 1;
    wait_cycles(100);
    first_sent = now_ns();
    send(1, 0, 1500, 3);
    wait_drained(200);

    // Hold a frame that the window to the base cannot cover, and release it in the new
    // list's first pass, whose always-open classes the scan has found.
    note("change: first pass after a scanned change");
    while (now_ns() < base - 10000)
      wait_cycles(10);
    send(1, 1, 1500, 3);
    wait_drained(3000);
    log_releases = 0;
    released = '{0, 0};
    foreach (release_log[i])
      if (release_log[i].item.stream == 1) begin
        int index = released[0] ? 1 : 0;
        longint at = release_log[i].time_ns;
        released[index] = 1;
        note($sformatf("change: port 1 frame %0d released at base %s %0d ns", index, at < base ? "-" : "+",
                       at < base ? base - at : at - base));
        if (index == 0 && at > first_sent + 800)
          report_error($sformatf("change: the always-open frame waited %0d ns under a pending change", at - first_sent));
        if (index == 1 && at < base)
          report_error("change: a frame longer than the window to the base left before the change");
        if (index == 1 && at >= base + 4000)
          report_error($sformatf("change: the scanned always-open class waited for the first pass (base + %0d ns)",
                                 at - base));
      end
    if (!released[0] || !released[1])
      report_error("change: port 1 did not release both frames");

    // change eight short lists together under host accesses
    note("change: eight walkers at the shortest interval");
    for (int p = 0; p < NUM_PORTS; p++)
      return_credits[p] = 1;
    wait_credits_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.credits[p] < 4)
        give_credits(p, 4 - model.credits[p]);
    base = now_ns() + 16000;
    for (int p = 0; p < NUM_PORTS; p++)
      program_list(p, '{gate_word(8'h0F, 128), gate_word(8'h0F, 50), gate_word(8'hF0, 128), gate_word(8'hF0, 0)}, base);
    while (now_ns() < base + 300)
      wait_cycles(2);
    for (int q = 0; q < 6; q++)
      for (int p = 0; p < NUM_PORTS; p++)
        send(32 + p, q, 4 + (q + p) % 9, (p + q) % 8);
    release_log.delete();
    log_releases = 1;
    reg_write(REG_ADMIN_LIST + 16'(4 * (64 * 3 + 10)), 32'h1234_5678);
    model.admin_write(3, 10, 32'h1234_5678);
    for (int i = 0; i < 4; i++)
      expect_reg(REG_OPER_LIST + 16'(4 * (64 * 5 + 1)), gate_word(8'h0F, 50), '1, "change: operational list read");
    expect_reg(REG_ADMIN_LIST + 16'(4 * (64 * 3 + 10)), 32'h1234_5678, '1, "change: admin list write");
    wait_drained(5000);
    log_releases = 0;
    foreach (release_log[i])
      note($sformatf("change: port %0d stream %0d handle %0d class %0d length %0d released at cycle %0d, base + %0d ns (list offset %0d)",
                     release_log[i].item.port, release_log[i].item.stream, release_log[i].item.handle,
                     release_log[i].item.class_id, release_log[i].item.length, release_log[i].cycle,
                     release_log[i].time_ns - base, (release_log[i].time_ns - base) % 512));
    expect_reg(REG_GATE_CTRL + 16'(16 * 5), 32'h0003_0000 | 32'h200 | 32'h3, 32'h003F_033F, "change: port 5 state");

    // End the entries of all eight lists together. Each frame on ports 0 to 3 fits only
    // with its lookahead, so every walker must hold that entry at the change of entry.
    note("change: eight lists changing entry together");
    base = now_ns() + 12000;
    for (int p = 0; p < NUM_PORTS; p++)
      program_list(p, '{gate_word(8'hF7, 1000), gate_word(8'h08, 1000), gate_word(8'h08, 1000)}, base);
    while (now_ns() < base + 3000 + 100)
      wait_cycles(2);
    release_log.delete();
    log_releases = 1;
    for (int p = 0; p < 4; p++)
      send(p, model.streams[p].expected, 230, 3);
    while (now_ns() < base + 3000 + 1200)
      wait_cycles(2);
    wait_drained(500);
    log_releases = 0;
    if (release_log.size() != 4)
      report_error($sformatf("change: %0d releases from ports 0 to 3, expected 4", release_log.size()));
    foreach (release_log[i])
      if (release_log[i].time_ns != base + 4000)
        report_error($sformatf("change: port %0d released its exact fit at base + %0d ns, expected base + 4000 ns",
                               release_log[i].item.port, release_log[i].time_ns - base));

    // Read each port's entry number while lists of 34 to 41 entries run, with entries of
    // another length on each port. A read may fall on either side of an entry change.
    note("change: entry numbers of long lists");
    base = now_ns() + 48000;
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] entries[$];
      for (int e = 0; e < 34 + p; e++)
        entries.push_back(gate_word(8'hFF, 1000 + 64 * p));
      program_list(p, entries, base);
    end
    while (now_ns() < base + 200)
      wait_cycles(2);
    while (now_ns() < base + 45000) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [31:0] data;
        int entry_first;
        int entry_last;
        entry_first = model.calendars[p].entry_at(now_ns() - 100);
        reg_read(REG_GATE_CTRL + 16'(16 * p), data);
        entry_last = model.calendars[p].entry_at(now_ns() + 100);
        if (int'(data[29:24]) != entry_first && int'(data[29:24]) != entry_last)
          report_error($sformatf("change: port %0d shows entry %0d, expected %0d or %0d", p, data[29:24], entry_first,
                                 entry_last));
      end
      wait_cycles(30);
    end

    // Open every class in every entry of every port, with a change pending far ahead. Each
    // class then takes the window to the base, the only one that covers its 510 bytes.
    note("change: every class open in every entry under a pending change");
    base = now_ns() + 12000;
    for (int p = 0; p < NUM_PORTS; p++)
      program_list(p, '{gate_word(8'hFF, 2000), gate_word(8'hFF, 2000)}, base);
    while (now_ns() < base + 4200)
      wait_cycles(10);
    base = now_ns() + 70000;
    for (int p = 0; p < NUM_PORTS; p++)
      program_list(p, '{gate_word(8'hFF, 2000), gate_word(8'hFF, 2000)}, base);
    wait_credits_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.credits[p] < 8)
        give_credits(p, 8 - model.credits[p]);
    release_log.delete();
    log_releases = 1;
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int p = 0; p < NUM_PORTS; p++)
        send(p, model.streams[p].expected + c, 490, c);
    wait_drained(8000);
    log_releases = 0;
    if (release_log.size() != NUM_PORTS * NUM_CLASSES)
      report_error($sformatf("change: %0d of %0d frames left before the change", release_log.size(), NUM_PORTS * NUM_CLASSES));
    foreach (release_log[i])
      if (release_log[i].time_ns >= base)
        report_error($sformatf("change: port %0d class %0d waited for the change", release_log[i].item.port,
                               release_log[i].item.class_id));
    while (now_ns() < base + 100)
      wait_cycles(10);
    check_host_under_walkers();
    check_counters("change");
  endtask

  // list access wait states with no walker reading the calendar
  int list_idle_min = 0;
  int list_idle_max = 0;

  // Read the admin lists while no port has a list, so that no walker reads the calendar.
  // A gap of 0 to 3 hclk cycles before each read moves it through the phases of core_clk.
  task automatic measure_idle_list_access(string what = "change");
    logic [31:0] data;
    list_idle_min = 1000;
    list_idle_max = 0;
    for (int i = 0; i < 20; i++) begin
      repeat (i % 4) @(negedge hclk);
      reg_read(REG_ADMIN_LIST + 16'(4 * (64 * (i % NUM_PORTS) + i)), data);
      if (ahb_last_waits < list_idle_min)
        list_idle_min = ahb_last_waits;
      if (ahb_last_waits > list_idle_max)
        list_idle_max = ahb_last_waits;
    end
    note($sformatf("%s: list accesses on an idle calendar take %0d to %0d wait states", what, list_idle_min,
                   list_idle_max));
  endtask

  // Run all eight walkers at the shortest interval, with their entries ending together,
  // under a stream of list accesses. Entry e opens classes e and e + 1 (mod 4), so a
  // 12-byte frame of class c fits only at the first edge of entry c - 1, with entry c as
  // lookahead. Each port sends its classes in rising order, one frame every five
  // entries, and ports b and b + 4 stay two entries apart on their shared bank.
  task automatic check_host_under_walkers();
    localparam int FRAMES = 12;
    localparam longint ENTRY_NS = MIN_INTERVAL_NS;
    localparam longint STEP_NS = 5 * ENTRY_NS;
    logic [31:0] list[$];
    logic [31:0] written;
    logic [31:0] data;
    longint base;
    longint last_release[8];
    int released[8];
    int walker_waits;
    int bound;
    int most_waits;
    int least_waits;
    int accesses;

    note("change: eight walkers at the shortest interval under list accesses");
    wait_credits_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.credits[p] < 4)
        give_credits(p, 4 - model.credits[p]);
    list = '{gate_word(8'h03, ENTRY_NS), gate_word(8'h06, ENTRY_NS), gate_word(8'h0C, ENTRY_NS),
             gate_word(8'h09, ENTRY_NS)};
    base = now_ns() + 16000;
    for (int p = 0; p < NUM_PORTS; p++)
      program_list(p, list, base);
    while (now_ns() < base + 200)
      wait_cycles(2);

    // queue each port's frames
    for (int k = 0; k < FRAMES; k++)
      for (int p = 0; p < NUM_PORTS; p++)
        send(p, model.streams[p].expected + k, 12, (k + p + 2 * (p / 4)) % 4);
    release_log.delete();
    log_releases = 1;

    // A list access may wait 8 core_clk cycles for the walkers, which is this many hclk
    // cycles at most.
    walker_waits = $ceil(8.0 * core_period_ns / hclk_period_ns);
    bound = list_idle_max + walker_waits;

    // Read an operational list, then write an admin list word and read it back, over and
    // over. Back to back, the accesses last 128 ns and lock to the end of the walkers'
    // reads, so one idle hclk cycle before each makes them drift across the entry.
    accesses = 0;
    most_waits = 0;
    least_waits = 1000;
    while (now_ns() < base + 1000 + FRAMES * STEP_NS && !stop_request) begin
      int round = accesses / 3;
      int p = round % NUM_PORTS;
      int entry = 8 + round % 40;
      @(negedge hclk);
      case (accesses % 3)
        0: begin
          reg_read(REG_OPER_LIST + 16'(4 * (64 * p + round % 4)), data);
          if (data !== list[round % 4])
            report_error($sformatf("change: OPER_LIST[%0d][%0d] reads %s, expected %s", p, round % 4, hex32(data),
                                   hex32(list[round % 4])));
        end
        1: begin
          written = $urandom;
          reg_write(REG_ADMIN_LIST + 16'(4 * (64 * p + entry)), written);
          model.admin_write(p, entry, written);
        end
        default: begin
          reg_read(REG_ADMIN_LIST + 16'(4 * (64 * p + entry)), data);
          if (data !== written)
            report_error($sformatf("change: ADMIN_LIST[%0d][%0d] reads %s, written %s", p, entry, hex32(data),
                                   hex32(written)));
        end
      endcase
      if (ahb_last_waits > bound)
        report_error($sformatf("change: list access %0d took %0d wait states, bound %0d (%0d on an idle calendar and %0d for the walkers)",
                               accesses, ahb_last_waits, bound, list_idle_max, walker_waits));
      if (ahb_last_waits > most_waits)
        most_waits = ahb_last_waits;
      if (ahb_last_waits < least_waits)
        least_waits = ahb_last_waits;
      accesses++;
    end
    wait_drained(1000);
    log_releases = 0;

    // Walker reads go first, so an access that arrives as the eight walkers start
    // their reads waits for nearly all of them. The accesses drift by about one
    // core_clk cycle each, so some of them arrive there. Ask for half the wait, to
    // leave room for the phase of hclk.
    note($sformatf("change: %0d list accesses took %0d to %0d wait states", accesses, least_waits, most_waits));
    if (most_waits < list_idle_min + walker_waits / 2)
      report_error($sformatf("change: no list access waited for the walkers, at most %0d wait states against %0d to %0d on an idle calendar",
                             most_waits, list_idle_min, list_idle_max));

    // Each frame leaves at the first edge of the entry before its class's second one.
    for (int p = 0; p < NUM_PORTS; p++) begin
      released[p] = 0;
      last_release[p] = 0;
    end
    foreach (release_log[i]) begin
      int p = release_log[i].item.port;
      int first_entry = (release_log[i].item.class_id + 3) % 4;
      longint offset = release_log[i].time_ns - base;
      if (offset % ENTRY_NS != 0 || (offset / ENTRY_NS) % 4 != first_entry)
        report_error($sformatf("change: port %0d released class %0d at base + %0d ns, not at the start of entry %0d",
                               p, release_log[i].item.class_id, offset, first_entry));
      else if (released[p] > 0 && release_log[i].time_ns - last_release[p] != STEP_NS)
        report_error($sformatf("change: port %0d released class %0d %0d ns after its last frame, expected %0d ns",
                               p, release_log[i].item.class_id, release_log[i].time_ns - last_release[p], STEP_NS));
      released[p]++;
      last_release[p] = release_log[i].time_ns;
    end
    for (int p = 0; p < NUM_PORTS; p++)
      if (released[p] != FRAMES)
        report_error($sformatf("change: port %0d released %0d of its %0d frames", p, released[p], FRAMES));
  endtask

  // credits run

  task automatic test_credits();
    int successor;
    int pairs;

    // hold frames without credits
    note("credits: from zero");
    configure_streams(0, 16);
    for (int p = 0; p < NUM_PORTS; p++)
      return_credits[p] = 0;
    check_credits("credits after reset");
    send(0, 0, 60, 0);
    wait_returns();
    wait_cycles(300);
    if (model.streams[0].held_count() != 1)
      report_error("credits: a frame left without a credit");
    give_credits(0, 1);
    wait_drained(100);
    check_credits("credits: one used");

    // pulse credits on every port while its releases go out
    note("credits: pulses meeting releases");
    for (int q = 0; q < 20; q++)
      for (int p = 0; p < NUM_PORTS; p++)
        send(p, (p == 0 ? 1 : 0) + q, 1, 1);
    wait_returns();
    for (int p = 0; p < NUM_PORTS; p++)
      give_credits(p, 30);
    wait_drained(2000);
    wait_credits_idle();
    check_credits("credits: pulses meeting releases");
    note($sformatf("credits: %0d releases met a credit pulse in their cycle", pulse_meets_release));
    for (int p = 0; p < NUM_PORTS; p++)
      if (port_meets[p] == 0)
        report_error($sformatf("credits: no release of port %0d met a credit pulse in the same cycle", p));

    // overflow every port's count at 63, before a core reset clears the counts
    note("credits: overflow");
    for (int p = 0; p < NUM_PORTS; p++)
      give_credits(p, CREDIT_MAX - model.credits[p]);
    wait_credits_idle();
    check_credits("credits: 63 held");
    expect_reg(REG_STATUS, 32'h0, 32'h2, "credits: no overflow at 63");
    for (int p = 0; p < NUM_PORTS; p++)
      give_credits(p, 1);
    wait_credits_idle();
    if (!model.credit_overflow)
      report_error("credits: the model saw no overflow");
    check_credits("credits: counts stay at 63");
    expect_reg(REG_STATUS, 32'h2, 32'h2, "credits: overflow flag");
    reg_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h2, 32'h2, "credits: overflow flag after writing 0");
    reg_write(REG_STATUS, 32'h2);
    expect_reg(REG_STATUS, 32'h0, 32'h2, "credits: overflow flag cleared");

    // pulse credits before rel_ready
    note("credits: pulses around a core reset");
    for (int p = 0; p < NUM_PORTS; p++)
      early_pulses[p] = 1;
    core_reset(16);
    wait_rel_ready();
    for (int p = 0; p < NUM_PORTS; p++)
      early_pulses[p] = 0;
    wait_bridge();
    check_credits("credits: pulses before rel_ready");
    configure_streams(0, 16);

    // Share bank 0 between ports 0 and 4. When both ask, the port that did not have
    // the bank last goes first, so a fixed priority fails one of the two pairs.
    note("credits: ports 0 and 4 sharing bank 0");
    for (int round = 0; round < 4; round++) begin
      bit both = round % 2 == 1;
      int single = round == 0 ? 4 : 0;
      if (both || single == 0)
        send(0, model.streams[0].expected, 40, 2);
      if (both || single == 4)
        send(4, model.streams[4].expected, 40, 2);
      wait_returns();
      wait_cycles(20);
      release_log.delete();
      log_releases = 1;
      if (both) begin
        give_credits(0, 1);
        give_credits(4, 1);
      end
      else
        give_credits(single, 1);
      wait_drained(200);
      log_releases = 0;
      if (release_log.size() != (both ? 2 : 1))
        report_error($sformatf("credits: %0d releases from bank 0 in round %0d", release_log.size(), round));
      else if (both) begin
        note($sformatf("credits: bank 0 went to port %0d, then to port %0d %0d cycles later", release_log[0].item.port,
                       release_log[1].item.port, release_log[1].cycle - release_log[0].cycle));
        if (release_log[0].item.port != (round == 1 ? 0 : 4))
          report_error($sformatf("credits: port %0d took bank 0 first, although it had the bank last",
                                 release_log[0].item.port));
      end
    end

    // credit four ports of four banks in one cycle
    note("credits: peak releases");
    release_peak = 0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        enable_stream(16 + 8 * round + i);
        send(16 + 8 * round + i, 0, 60, 3);
      end
      wait_returns();
      wait_cycles(20);
      for (int p = 0; p < 4; p++)
        give_credits(p, 1);
      wait_drained(200);
    end
    $display("FIGURE release_peak %0d", release_peak);
    if (release_peak < 4)
      report_error($sformatf("at most %0d releases in one cycle, expected 4", release_peak));

    // measure the successor interval
    note("credits: successor interval");
    for (int q = 0; q < 10; q++)
      send(14, q, 20, 2);
    wait_returns();
    wait_cycles(30);
    release_log.delete();
    log_releases = 1;
    give_credits(6, 10);
    wait_drained(1000);
    log_releases = 0;
    successor = 0;
    pairs = 0;
    for (int i = 1; i < release_log.size(); i++)
      if (release_log[i].backlog <= BACKLOG_LIMIT - 16) begin
        int gap = int'(release_log[i].cycle - release_log[i - 1].cycle) - 1;
        pairs++;
        if (gap > successor)
          successor = gap;
      end
    note($sformatf("credits: %0d successor pairs measured", pairs));
    if (pairs == 0)
      report_error("credits: no successor pair could be measured");
    $display("FIGURE successor_cycles %0d", successor);
    if (successor > SUCCESSOR_BOUND)
      report_error($sformatf("successor released %0d cycles after its predecessor, bound %0d", successor, SUCCESSOR_BOUND));

    check_credits("credits");
    check_counters("credits");
  endtask

  // resets run

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    int releases_before;

    // start traffic on every port
    configure_streams(0, num_streams);
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_credits[p] = 1;
      give_credits(p, 4);
    end
    generator_reset();
    generator_on = 1;
    wait_cycles(600);

    // reset the core alone and pulse credits into it
    note("resets: core reset in mid-traffic");
    reg_write(REG_ADMIN_BASE_LO + 16'(16 * 7), 32'h1234_5678);
    fork
      core_reset(125);
      begin
        wait_cycles(20);
        credits_forced[3] = 6;
        wait_cycles(20);
        ahb_transfer(0, REG_ID, '0, 3'd2, data, error);
        if (!error)
          report_error("resets: AHB access during core reset ended OKAY");
      end
    join
    generator_on = 0;
    descriptor_queue.delete();
    later_copies.delete();

    // access in the first cycle after it
    ahb_transfer(0, REG_ADMIN_BASE_LO + 16'(16 * 7), '0, 3'd2, data, error, 0);
    if (!error && data !== 32'h0)
      report_error($sformatf("resets: first access after core reset read ADMIN_BASE_LO %s", hex32(data)));
    wait_rel_ready();
    wait_bridge();
    expect_reg(REG_ADMIN_BASE_LO + 16'(16 * 7), 32'h0, '1, "resets: ADMIN_BASE_LO after core reset");
    expect_reg(REG_LOSS_TICK, 32'(LOSS_TICK_RESET), '1, "resets: LOSS_TICK after core reset");
    check_credits("resets: credits after core reset");
    check_counters("resets: counters after core reset");
    expect_reg(REG_STREAM, 32'h0, '1, "resets: stream configuration after core reset");
    expect_reg(REG_GATE_CTRL + 16'(16 * 5), 32'h0, 32'h0000_0700, "resets: gate state after core reset");

    // resume traffic
    note("resets: resume");
    configure_streams(0, num_streams);
    for (int p = 0; p < NUM_PORTS; p++)
      give_credits(p, 4);
    generator_reset();
    generator_on = 1;
    wait_cycles(400);

    // reset hclk alone in mid-access
    note("resets: hclk reset in mid-access");
    releases_before = total_releases;
    fork
      begin
        ahb_transfer(1, REG_ADMIN_BASE_LO + 16'(16 * 7), 32'd555, 3'd2, data, error);
        if (error)
          report_error("resets: access cut by hresetn ended in ERROR");
      end
      begin
        repeat (3) @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (100) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        report_error("resets: AHB not idle and OKAY while hresetn is low");
    end
    if (total_releases == releases_before)
      report_error("resets: no release while hresetn was low");

    // access in the first cycle after it
    hresetn = 1'b1;
    ahb_transfer(0, REG_ADMIN_BASE_LO + 16'(16 * 7), '0, 3'd2, data, error, 0);
    if (!error && data !== 32'd555 && data !== 32'd0)
      report_error($sformatf("resets: first access after hresetn read ADMIN_BASE_LO %0d", data));
    wait_bridge();
    reg_read(REG_ADMIN_BASE_LO + 16'(16 * 7), data);
    if (data !== 32'd555 && data !== 32'd0)
      report_error($sformatf("resets: ADMIN_BASE_LO reads %0d after hresetn", data));

    // repeat hclk resets at both parities and several phases
    note("resets: no replay of the last access");
    for (int parity = 0; parity < 2; parity++)
      for (int phase = 0; phase < 4; phase++) begin
        reg_write(REG_STREAM + 16'(4 * 1), 32'h11);
        if (parity == 1)
          reg_read(REG_ID, data);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (4) @(negedge hclk);
        #(0.2 + 1.1 * phase);
        hresetn = 1'b1;
        ahb_transfer(0, REG_STREAM + 16'(4 * 1), '0, 3'd2, data, error, 0);
        if (!error && data[15:0] !== 16'h11)
          report_error($sformatf("resets: first access after hresetn (%0s access before it, release phase %0d) read %s with OKAY after %0d wait states, at %0t",
                                 parity ? "a read of ID" : "a write", phase, hex32(data), ahb_last_waits, $realtime));
        wait_bridge();
        expect_reg(REG_STREAM + 16'(4 * 1), 32'h11, 32'hFFFF, "resets: stream 1 after hresetn");
      end
    generator_stop();
    wait_drained(20000);
    wait_credits_idle();
    check_counters("resets: after hresetn");

    // Repeat quiet core resets at both parities. Each hclk cycle moves core_clk by 2 ns
    // against hclk, so five alignments and five release delays cover both clocks' phases.
    note("resets: quiet core resets");
    for (int parity = 0; parity < 2; parity++)
      for (int alignment = 0; alignment < 5; alignment++)
        for (int phase = 0; phase < 5; phase++) begin
          reg_write(REG_ADMIN_BASE_LO + 16'(16 * 6), 32'hCAFE_0000 | 32'(phase));
          if (parity == 1)
            reg_read(REG_ID, data);
          repeat (alignment) @(posedge hclk);
          core_reset(20, 0.3 + 1.9 * phase);
          ahb_transfer(0, REG_ADMIN_BASE_LO + 16'(16 * 6), '0, 3'd2, data, error, 0);
          if (!error && data !== 32'h0)
            report_error($sformatf("resets: first access after a quiet core reset (%0s access before it, alignment %0d, release phase %0d) read %s with OKAY after %0d wait states, at %0t",
                                   parity ? "a read of ID" : "a write", alignment, phase, hex32(data), ahb_last_waits, $realtime));
          wait_rel_ready();
          wait_bridge();
          expect_reg(REG_ADMIN_BASE_LO + 16'(16 * 6), 32'h0, '1, "resets: no replay into the core");
        end
  endtask

  // AHB run

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] words[8][8];
    logic [15:0] unmapped[8] = '{16'h001C, 16'h0060, 16'h00FC, 16'h020C, 16'h0280, 16'h0FFC, 16'h2000, 16'hFFFC};
    bit error;

    // read the constant registers
    note("ahb: read-only registers");
    expect_reg(REG_ID, ID_VALUE, '1, "ahb: ID");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, '1, "ahb: ID after a write");
    expect_reg(REG_CONFIG, 32'h0020_0800 | 32'(num_streams), 32'h00FF_FFFF, "ahb: CONFIG");
    expect_reg(REG_STATUS, 32'h0, 32'h3F, "ahb: STATUS after reset");
    expect_reg(REG_BIST_RESULT, 32'h0, 32'h3F, "ahb: BIST_RESULT after reset");
    reg_write(REG_BIST_RESULT, 32'h3F);
    expect_reg(REG_BIST_RESULT, 32'h0, 32'h3F, "ahb: BIST_RESULT after a write");

    // write the loss timer and flush registers
    note("ahb: read-write registers");
    expect_reg(REG_LOSS_TICK, 32'(LOSS_TICK_RESET), '1, "ahb: LOSS_TICK reset");
    expect_reg(REG_LOSS_LIMIT, 32'(LOSS_LIMIT_RESET), '1, "ahb: LOSS_LIMIT reset");
    reg_write(REG_LOSS_TICK, 32'hFFFF_ABCD);
    expect_reg(REG_LOSS_TICK, 32'h0000_ABCD, '1, "ahb: LOSS_TICK");
    reg_write(REG_LOSS_LIMIT, 32'hFFFF_FFF3);
    expect_reg(REG_LOSS_LIMIT, 32'h3, '1, "ahb: LOSS_LIMIT");
    model.set_loss(16'hABCD, 3);
    expect_reg(REG_FLUSH, 32'h0, '1, "ahb: FLUSH reset");
    reg_write(REG_FLUSH, 32'h0000_0015);
    expect_reg(REG_FLUSH, 32'h0000_0015, 32'h8000_003F, "ahb: FLUSH stream");

    // write the stream table, whose port field always reads the stream's low bits
    for (int s = 0; s < MAX_STREAMS; s++)
      reg_write(REG_STREAM + 16'(4 * s), 32'hFFFF_FFFE ^ 32'((s % 8) << 4));
    for (int s = 0; s < MAX_STREAMS; s++)
      expect_reg(REG_STREAM + 16'(4 * s), s < num_streams ? 32'((s % 8) << 4) : 32'h0, '1, $sformatf("ahb: STREAM[%0d]", s));

    // Enable the even streams in rising order, then the odd ones in falling order. A
    // write that also reached another stream leaves that stream wrong in one readback.
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int i = 0; i < MAX_STREAMS; i++) begin
        int s = pattern == 0 ? i : MAX_STREAMS - 1 - i;
        reg_write(REG_STREAM + 16'(4 * s), 32'(s % 2 == pattern));
      end
      for (int s = 0; s < MAX_STREAMS; s++)
        expect_reg(REG_STREAM + 16'(4 * s), s < num_streams ? 32'((s % 8) << 4) | 32'(s % 2 == pattern) : 32'h0, '1,
                   $sformatf("ahb: STREAM[%0d] in enable pattern %0d", s, pattern));
    end
    for (int s = 0; s < MAX_STREAMS; s++)
      if (s % 2 == 1)
        reg_write(REG_STREAM + 16'(4 * s), 32'h0);
    enable_stream(5);
    expect_reg(REG_STREAM + 16'(4 * 5), 32'h51, '1, "ahb: STREAM[5] enabled");

    // count and clear
    note("ahb: counters");
    send(6, 3, 64, 0);
    send(5, 9, 64, 0);
    send(5, 9, 64, 0);
    wait_returns();
    check_counters("ahb");
    reg_write(REG_CNT_REFUSED, 32'h0);
    model.clear_counter(CNT_REFUSED);
    reg_write(REG_CNT_DUPLICATE, 32'hFFFF_FFFF);
    model.clear_counter(CNT_DUPLICATE);
    check_counters("ahb: after clearing");
    reg_write(REG_CREDITS + 16'(4 * 2), 32'h3F);
    check_credits("ahb: credits after a write");
    expect_reg(REG_STREAM + 16'(4 * 5), 32'h0009_0051, '1, "ahb: STREAM[5] expected number");

    // write the gate registers and lists
    note("ahb: gate registers and lists");
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_reg(REG_GATE_CTRL + 16'(16 * p), 32'h0, 32'h0000_07FF, $sformatf("ahb: GATE_CTRL[%0d] reset", p));
      reg_write(REG_ADMIN_BASE_LO + 16'(16 * p), 32'hDEAD_0000 | 32'(p));
      reg_write(REG_ADMIN_BASE_HI + 16'(16 * p), 32'h0000_BEEF ^ 32'(p << 24));
      expect_reg(REG_ADMIN_BASE_LO + 16'(16 * p), 32'hDEAD_0000 | 32'(p), '1, "ahb: ADMIN_BASE_LO");
      expect_reg(REG_ADMIN_BASE_HI + 16'(16 * p), 32'h0000_BEEF ^ 32'(p << 24), '1, "ahb: ADMIN_BASE_HI");
      foreach (words[p][e]) begin
        words[p][e] = $urandom;
        reg_write(REG_ADMIN_LIST + 16'(4 * (64 * p + e * 9)), words[p][e]);
      end
      foreach (words[p][e])
        expect_reg(REG_ADMIN_LIST + 16'(4 * (64 * p + e * 9)), words[p][e], '1, $sformatf("ahb: ADMIN_LIST[%0d][%0d]", p, e * 9));
      expect_error(1, REG_OPER_LIST + 16'(4 * (64 * p + p)), 3'd2, "ahb: write to an operational list");
    end

    // change a list with a past base
    program_list(2, '{gate_word(8'h5A, 1000), gate_word(8'hA5, 3000), gate_word(8'hFF, 700)}, 64'd1000);
    wait_change(2, 2000);
    expect_reg(REG_GATE_CTRL + 16'(16 * 2), 32'h0002_0602, 32'h003F_07FF, "ahb: GATE_CTRL[2] after the change");
    expect_reg(REG_OPER_LIST + 16'(4 * (64 * 2 + 1)), gate_word(8'hA5, 3000), '1, "ahb: OPER_LIST[2][1]");
    expect_reg(REG_OPER_LIST + 16'(4 * (64 * 2 + 2)), gate_word(8'hFF, 700), '1, "ahb: OPER_LIST[2][2]");

    // read the other ports' admin lists, which still lie in the SRAM that port 2 left
    for (int p = 0; p < NUM_PORTS; p++)
      for (int e = 0; e < 8 && p != 2; e++)
        expect_reg(REG_ADMIN_LIST + 16'(4 * (64 * p + e * 9)), words[p][e], '1,
                   $sformatf("ahb: ADMIN_LIST[%0d][%0d] after port 2 changed", p, e * 9));

    // change port 5 but not port 1, which shares its low port bits, and read its lists
    program_list(5, '{gate_word(8'h3C, 900), gate_word(8'hC3, 1900)}, 64'd2000);
    wait_change(5, 2000);
    expect_reg(REG_GATE_CTRL + 16'(16 * 5), 32'h0001_0601, 32'h003F_07FF, "ahb: GATE_CTRL[5] after the change");
    expect_reg(REG_OPER_LIST + 16'(4 * (64 * 5)), gate_word(8'h3C, 900), '1, "ahb: OPER_LIST[5][0]");
    expect_reg(REG_OPER_LIST + 16'(4 * (64 * 5 + 1)), gate_word(8'hC3, 1900), '1, "ahb: OPER_LIST[5][1]");
    expect_reg(REG_ADMIN_LIST + 16'(4 * (64 * 1 + 9)), words[1][1], '1, "ahb: ADMIN_LIST[1][9] after port 5 changed");

    // write to a port with a pending change
    program_list(3, '{gate_word(8'h11, 5000)}, now_ns() + 64'd1_000_000_000);
    expect_reg(REG_GATE_CTRL + 16'(16 * 3), 32'h100, 32'h0000_0700, "ahb: GATE_CTRL[3] pending");
    expect_error(1, REG_ADMIN_LIST + 16'(4 * (64 * 3)), 3'd2, "ahb: admin write while pending");
    expect_reg(REG_ADMIN_LIST + 16'(4 * (64 * 3)), gate_word(8'h11, 5000), '1, "ahb: admin list kept while pending");
    reg_write(REG_GATE_CTRL + 16'(16 * 3), 32'h100);
    expect_reg(REG_GATE_CTRL + 16'(16 * 3), 32'h100, 32'h0000_073F, "ahb: second change request");

    // provoke each ERROR
    note("ahb: errors");
    expect_error(0, REG_ID, 3'd0, "ahb: byte read");
    expect_error(0, REG_ID, 3'd1, "ahb: halfword read");
    expect_error(1, REG_LOSS_TICK, 3'd0, "ahb: byte write");
    expect_error(0, REG_ID, 3'd3, "ahb: doubleword read");
    expect_error(0, 16'h0002, 3'd2, "ahb: unaligned read");
    expect_error(1, REG_LOSS_TICK + 16'h1, 3'd2, "ahb: unaligned write");
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 3'd2, "ahb: unmapped read");
      expect_error(1, unmapped[i], 3'd2, "ahb: unmapped write");
    end
    expect_reg(REG_LOSS_TICK, 32'h0000_ABCD, '1, "ahb: LOSS_TICK after refused writes");

    // read with SEQ
    ahb_transfer(0, REG_ID, '0, 3'd2, data, error, 1, 2'b11);
    if (error || data !== ID_VALUE)
      report_error($sformatf("ahb: SEQ read of ID gave %s, error %0d", hex32(data), error));

    // send IDLE and unselected transfers
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = REG_ID;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error("ahb: IDLE transfer not answered with a zero-wait OKAY");
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = REG_LOSS_TICK;
    @(negedge hclk);
    hwdata = 32'h1;
    htrans = 2'b00;
    hwrite = 1'b0;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error("ahb: unselected transfer answered");
    expect_reg(REG_LOSS_TICK, 32'h0000_ABCD, '1, "ahb: LOSS_TICK after an unselected write");

    // access the lists in BIST mode
    note("ahb: BIST mode and core reset");
    set_bist_mode(1);
    wait_cycles(4);
    expect_error(0, REG_ADMIN_LIST, 3'd2, "ahb: admin list read in BIST mode");
    expect_error(1, REG_ADMIN_LIST, 3'd2, "ahb: admin list write in BIST mode");
    expect_error(0, REG_OPER_LIST + 16'(4 * 64 * 2), 3'd2, "ahb: operational list read in BIST mode");
    expect_reg(REG_ID, ID_VALUE, '1, "ahb: ID in BIST mode");
    set_bist_mode(0);

    // access while the core is in reset
    fork
      core_reset(200);
      begin
        wait_cycles(10);
        expect_error(0, REG_ID, 3'd2, "ahb: read in core reset");
        expect_error(1, REG_LOSS_TICK, 3'd2, "ahb: write in core reset");
      end
    join
    wait_rel_ready();
    wait_bridge();
    expect_reg(REG_LOSS_TICK, 32'(LOSS_TICK_RESET), '1, "ahb: LOSS_TICK after core reset");
    expect_reg(REG_ID, ID_VALUE, '1, "ahb: ID after core reset");
  endtask

  // flush run

  task automatic test_flush();
    logic [31:0] data;
    int order[10] = '{0, 3, 1, 2, 5, 4, 9, 7, 8, 6};
    int freed_before;

    configure_streams(16, 4);
    for (int p = 0; p < NUM_PORTS; p++)
      return_credits[p] = 0;

    // flush a disabled stream
    note("flush: disabled stream");
    foreach (order[i])
      send(16, order[i], 100 + i, 2);
    wait_returns();
    wait_cycles(20);
    freed_before = model.counter(CNT_FREED);
    disable_stream(16);
    flush_running = 1;
    reg_write(REG_FLUSH, 32'h8000_0000 | 32'd16);
    model.flush(16);
    do
      reg_read(REG_FLUSH, data);
    while (data[31] && !stop_request);
    flush_running = 0;
    wait_returns(200);
    if (model.counter(CNT_FREED) - freed_before != 10)
      report_error($sformatf("flush: %0d handles returned, expected 10", model.counter(CNT_FREED) - freed_before));
    check_counters("flush");

    // resynchronize after the flush
    enable_stream(16);
    send(16, 700, 90, 2);
    send(16, 701, 90, 2);
    wait_returns();
    give_credits(0, 2);
    wait_drained(200);
    check_expected(16, "flush: resynchronized");

    // try to flush an enabled stream
    note("flush: enabled stream");
    for (int q = 0; q < 5; q++)
      send(17, q, 90, 2);
    wait_returns();
    reg_write(REG_FLUSH, 32'h8000_0000 | 32'd17);
    wait_cycles(50);
    expect_reg(REG_FLUSH, 32'h0, 32'h8000_0000, "flush: enabled stream not flushed");
    if (model.streams[17].held_count() != 5)
      report_error("flush: model lost the enabled stream's frames");
    give_credits(1, 5);
    wait_drained(500);

    // flush against refusals and back-pressure
    note("flush: against refusals and back-pressure");
    for (int q = 0; q < 16; q++)
      send(18, q, 90, 2);
    send(19, 0, 90, 2);
    wait_returns();
    wait_cycles(20);
    disable_stream(18);
    free_ready_mode = 2;
    for (int i = 0; i < 30; i++)
      send(19, 0, 90, 2);
    wait_cycles(10);
    flush_running = 1;
    reg_write(REG_FLUSH, 32'h8000_0000 | 32'd18);
    model.flush(18);
    wait_cycles(40);
    free_ready_mode = 1;
    wait_cycles(30);
    free_ready_mode = 0;
    do
      reg_read(REG_FLUSH, data);
    while (data[31] && !stop_request);
    wait_returns(500);
    flush_running = 0;
    give_credits(3, 1);
    wait_drained(200);

    // refuse a late copy of a released frame after a flush
    note("flush: late copy after a flush");
    enable_stream(20);
    send(20, 101, 90, 2);
    wait_returns();
    give_credits(4, 1);
    wait_drained(200);
    flush_stream(20);
    enable_stream(20);
    send(20, 101, 90, 2);
    send(20, 40000, 90, 2);
    wait_returns();
    give_credits(4, 1);
    wait_drained(200);
    check_expected(20, "flush: late copy after a flush");

    // flush a stream that never synchronized, which then takes any number
    note("flush: stream never synchronized");
    flush_stream(21);
    enable_stream(21);
    send(21, 65400, 90, 2);
    wait_returns();
    give_credits(5, 1);
    wait_drained(200);
    check_expected(21, "flush: stream never synchronized");
    check_counters("flush: end");
  endtask

  // BIST run

  // Start a run, with bist_mode raised in the same cycle if asked. The count is taken at
  // the falling edge after each rising one, so done at edge 10,250 reads 10,251.
  task automatic run_bist(input bit with_mode, output bit fail, output int cycles);
    if (with_mode) begin
      pulse_hold = 1;
      wait_cycles(4);
      bist_mode = 1'b1;
    end
    bist_start = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < 15000) begin
      @(negedge core_clk);
      cycles++;
      if (cycles == 4)
        pulse_hold = 0;
      if (rel_valid !== 8'h00)
        report_error("bist: release in BIST mode");
      if (cycles == 3 && desc_ready !== 1'b0)
        report_error("bist: desc_ready high 2 cycles into BIST mode");
    end
    if (bist_done !== 1'b1)
      report_error("bist: bist_done did not rise");
    else if (cycles > BIST_CYCLES + 1 || cycles < BIST_OPERATIONS)
      report_error($sformatf("bist: bist_done rose %0d cycles after the start, expected %0d to %0d", cycles - 1,
                             BIST_OPERATIONS, BIST_CYCLES));
    fail = bist_fail === 1'b1;
    wait_cycles(5);
    if (bist_done !== 1'b1 || bist_fail !== fail)
      report_error("bist: done or fail did not hold while bist_start was high");
  endtask

  task automatic test_bist();
    bit fail;
    int cycles;

    // pass ordinary traffic
    configure_streams(0, 4);
    give_credits(0, 2);
    send(0, 0, 64, 0);
    send(0, 1, 64, 0);
    wait_drained(200);

    // run BIST
    note("bist: passing run");
    run_bist(1, fail, cycles);
    note($sformatf("bist: done after %0d cycles, fail %0d", cycles, fail));
    if (fail)
      report_error("bist: a fault-free run failed");
    expect_reg(REG_STATUS, 32'h10, 32'h30, "bist: STATUS after a passing run");
    expect_reg(REG_BIST_RESULT, 32'h0, 32'h3F, "bist: BIST_RESULT after a passing run");
    bist_start = 1'b0;
    wait_cycles(4);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error("bist: done or fail stayed high after bist_start fell");

    // pulse credits in BIST mode, which the core ignores
    note("bist: credit pulses in BIST mode");
    for (int p = 0; p < NUM_PORTS; p++)
      credits_forced[p] = 2 + p;
    wait_cycles(16);
    check_credits("bist: credits after pulses in BIST mode");

    // run BIST against a stuck-at cell
    note("bist: run against a stuck-at cell in bank 2");
    fault_macro = "u_bank2";
    fault_word = 9'h0A5;
    fault_bit = 13;
    fault_value = 1'b1;
    fault_enable = 1;
    wait_cycles(4);
    run_bist(0, fail, cycles);
    note($sformatf("bist: done after %0d cycles, fail %0d", cycles, fail));
    if (!fail)
      report_error("bist: the stuck-at cell was not found");
    expect_reg(REG_STATUS, 32'h30, 32'h30, "bist: STATUS after a failing run");
    expect_reg(REG_BIST_RESULT, 32'h4, 32'h3F, "bist: BIST_RESULT names bank 2");
    bist_start = 1'b0;
    fault_enable = 0;
    wait_cycles(4);

    // abort a run
    note("bist: aborted run");
    bist_start = 1'b1;
    wait_cycles(200);
    set_bist_mode(0);
    bist_start = 1'b0;
    repeat (50) begin
      @(negedge core_clk);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        report_error("bist: done or fail after an aborted run");
    end

    // recover with a core reset
    note("bist: recovery");
    core_reset(10);
    wait_rel_ready();
    wait_bridge();
    configure_streams(0, 8);
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_credits[p] = 1;
      give_credits(p, 4);
    end
    for (int q = 0; q < 6; q++)
      for (int s = 0; s < 8; s++)
        send(s, 300 + q, 64 + s, s);
    wait_drained(2000);
    check_counters("bist: after recovery");
  endtask

  // steps and base runs

  function automatic bit run_item(string name);
    return only_item == "" || only_item == name;
  endfunction

  function automatic int class_a(int port);
    return 1 + port % 3;
  endfunction

  function automatic int class_b(int port);
    return 4 + port % 3;
  endfunction

  // Class a is open in two entries of every three, class b in two of every four, and
  // class 7 in all of them.
  function automatic logic [7:0] pattern_gates(int port, int entry, int shift);
    logic [7:0] gates = 8'h80;
    if ((entry + port + shift) % 3 != 2)
      gates[class_a(port)] = 1'b1;
    if ((entry + port + shift) % 4 == 1 || (entry + port + shift) % 4 == 2)
      gates[class_b(port)] = 1'b1;
    return gates;
  endfunction

  // the class that entry e opens together with entry e + 1
  function automatic int pair_class(int entry, int variant);
    return variant == 0 ? (3 * entry * entry + entry + 5) % 7 : (3 * entry + 1) % 7;
  endfunction

  // Entries are unit_ns to unit_ns + 384 long, and the last one makes up the cycle time.
  function automatic void build_list(int port, int count, longint unit_ns, longint cycle_ns, int shift,
                                     output logic [31:0] words[$]);
    longint used = 0;
    longint length;
    words.delete();
    for (int e = 0; e < count; e++) begin
      length = e == count - 1 ? cycle_ns - used : unit_ns + ((e * 3 + port) % 5) * 96;
      if (length < MIN_INTERVAL_NS || length > 64'hFF_FFFF)
        report_error($sformatf("bench: port %0d entry %0d of %0d ns", port, e, length));
      used += length;
      words.push_back(gate_word(pattern_gates(port, e, shift), int'(length)));
    end
  endfunction

  // Reset the core, so that each item starts without lists, and give every port credits.
  task automatic start_item(string what);
    note(what);
    heads_on = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      probe_port[p] = 0;
      probe_armed[p] = 0;
      probe_length[p] = PROBE_LENGTH;
    end
    for (int s = 0; s < MAX_STREAMS; s++)
      head_watch[s] = 0;
    descriptor_queue.delete();
    core_reset(20);
    wait_rel_ready();
    wait_bridge();
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_credits[p] = 1;
      give_credits(p, 8);
    end
  endtask

  task automatic watch_stream(int stream, int class_id, int length);
    if (!model.streams[stream].enabled)
      enable_stream(stream);
    head_class[stream] = class_id;
    head_length[stream] = length;
    head_seq[stream] = model.streams[stream].expected;
    head_watch[stream] = 1;
  endtask

  task automatic probe_only(int port);
    int s = probe_stream(port);
    if (!model.streams[s].enabled)
      enable_stream(s);
    head_seq[s] = model.streams[s].expected;
    probe_port[port] = 1;
  endtask

  // a short and a long head in classes a and b, and a probe
  task automatic watch_port(int port);
    watch_stream(port, class_a(port), SHORT_HEAD);
    watch_stream(port + 8, class_a(port), LONG_HEAD);
    watch_stream(port + 16, class_b(port), SHORT_HEAD);
    watch_stream(port + 24, class_b(port), LONG_HEAD);
    probe_only(port);
  endtask

  function automatic bit ports_quiet();
    for (int p = 0; p < NUM_PORTS; p++)
      if (probe_port[p] && model.backlog[p] > 16)
        return 0;
    return 1;
  endfunction

  function automatic bit any_probe_armed();
    for (int p = 0; p < NUM_PORTS; p++)
      if (probe_armed[p])
        return 1;
    return 0;
  endfunction

  // How long each port may stay closed after a step, from the first decision on the
  // stepped time. A large step searches the ports from 0 up, and the bounds for all
  // eight ports are shared out per port in that order: one placement, or the worst case
  // for a port with a pending change.
  function automatic void step_bounds(longint increment, output int bounds[8]);
    longint forward = increment - NS_PER_CYCLE;
    longint back = -increment;
    int search = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      bounds[p] = 0;
      if (!model.calendars[p].affected())
        continue;
      search += (model.calendars[p].pending ? SEARCH_MOST_CYCLES : SEARCH_ONCE_CYCLES) / NUM_PORTS;
      if (increment > 0 && forward < SMALL_FORWARD_NS)
        bounds[p] = int'((forward + 3) / 4) + 2;
      else if (increment <= 0 && back < SMALL_BACK_NS)
        bounds[p] = int'((back + NS_PER_CYCLE - 1) / NS_PER_CYCLE) + 2;
      else
        bounds[p] = search;
    end
  endfunction

  function automatic string step_text(longint increment);
    if (increment > 0)
      return $sformatf("%0d ns forward", increment - NS_PER_CYCLE);
    return $sformatf("%0d ns back", -increment);
  endfunction

  // Step time_ns at the next edge, by an increment or to a time, then send the probes and
  // report how long each probed port stays closed. One process does the work.
  typedef struct {
    string what;
    longint value;
    bit absolute;
    bit prompt;
  } step_call_t;
  step_call_t step_call;
  bit step_posted = 0;

  task automatic step_and_measure(string what, longint value, bit absolute = 0, bit prompt = 0);
    step_call.what = what;
    step_call.value = value;
    step_call.absolute = absolute;
    step_call.prompt = prompt;
    step_posted = 1;
    wait (!step_posted);
  endtask

  initial
    forever begin
      wait (step_posted);
      step_execute();
      step_posted = 0;
    end

  task automatic step_execute();
    string what = step_call.what;
    longint value = step_call.value;
    bit absolute = step_call.absolute;
    int bounds[8];
    longint first_edge;
    longint increment = absolute ? value - now_ns() : value;
    int limit = 0;
    bit heads_were_on;
    step_bounds(increment, bounds);
    for (int p = 0; p < NUM_PORTS; p++) begin
      probe_armed[p] = probe_port[p];
      probe_release[p] = 0;
      if (bounds[p] > limit)
        limit = bounds[p];
    end

    // A step is measured from ports that may grant at once, so the heads are let out
    // first and sent again after the probes. A prompt step does not wait.
    heads_were_on = heads_on;
    if (!step_call.prompt) begin
      heads_on = 0;
      for (int wait_count = 0; wait_count < 2000 && !(ports_quiet() && model.held_total() == 0); wait_count++)
        @(negedge core_clk);
    end
    step_absolute = absolute;
    step_target = value;
    step_increment = value;
    step_waiting = 1;
    while (step_waiting)
      @(negedge core_clk);
    heads_on = heads_were_on;
    first_edge = step_edge + COMPENSATION_CYCLES;
    note($sformatf("%s: time_ns stepped %s to %0d", what, step_text(step_increment), driven_time));
    while (cycle < first_edge + limit + 64 + BACKLOG_LIMIT + LONG_HEAD && any_probe_armed() && !stop_request)
      @(negedge core_clk);
    report_reopen(what, first_edge, bounds);
  endtask

  // A probe can leave 5 edges after it is taken, 4 after its port's last grant, and once
  // the port's released bytes are down to 128. Ports without a list may wait for their
  // bank's other port.
  task automatic report_reopen(string what, longint first_edge, int bounds[8], string after = "the step");
    longint allowed;
    string text = "";
    int most = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!probe_port[p])
        continue;
      if (probe_armed[p]) begin
        report_error($sformatf("%s: port %0d still closed %0d cycles after %s, bound %0d", what, p,
                               cycle - first_edge, after, bounds[p]));
        probe_armed[p] = 0;
        continue;
      end
      allowed = first_edge + bounds[p];
      if (probe_accept[p] + RELEASE_EDGES > allowed)
        allowed = probe_accept[p] + RELEASE_EDGES;
      if (probe_last_grant[p] + 4 > allowed)
        allowed = probe_last_grant[p] + 4;
      if (probe_backlog[p] > BACKLOG_LIMIT && first_edge + probe_backlog[p] - BACKLOG_LIMIT + 4 > allowed)
        allowed = first_edge + probe_backlog[p] - BACKLOG_LIMIT + 4;
      allowed += bounds[p] == 0 ? 8 : 2;
      text = {text, $sformatf(" %0d:%0d", p, probe_release[p] - first_edge)};
      if (probe_backlog[p] > BACKLOG_LIMIT)
        text = {text, $sformatf(" (%0d bytes unsent)", probe_backlog[p])};
      if (bounds[p] > 0 && probe_release[p] - first_edge > most)
        most = probe_release[p] - first_edge;
      if (probe_release[p] > allowed)
        report_error($sformatf("%s: port %0d opened again %0d cycles after %s, bound %0d (%0s)", what, p,
                               probe_release[p] - first_edge, after, bounds[p],
                               bounds[p] == 0 ? "not affected" : "closed"));
    end
    note($sformatf("%s: cycles closed, port:cycles%s (longest %0d)", what, text, most));
  endtask

  // OPER_ENTRY may show any entry current during the access, give or take 100 ns.
  task automatic check_entry(int port, string what);
    logic [31:0] data;
    int entry_first;
    int entry_last;
    int shown;
    int count = model.calendars[port].oper.count;
    entry_first = model.calendars[port].entry_at(now_ns() + COMPENSATION_CYCLES * NS_PER_CYCLE - 100);
    reg_read(REG_GATE_CTRL + 16'(16 * port), data);
    entry_last = model.calendars[port].entry_at(now_ns() + COMPENSATION_CYCLES * NS_PER_CYCLE + 100);
    shown = int'(data[29:24]);
    if ((shown - entry_first + count) % count > (entry_last - entry_first + count) % count)
      report_error($sformatf("%s: port %0d shows entry %0d, expected %0d to %0d", what, port, shown, entry_first,
                             entry_last));
    else
      note($sformatf("%s: port %0d shows entry %0d", what, port, data[29:24]));
  endtask

  // CONFIG_CHANGE, OPER_VALID and OPER_SEL as the model has them
  task automatic check_gate_state(int port, string what);
    logic [31:0] expected;
    expected = (model.calendars[port].pending ? 32'h100 : 32'h0) | (model.calendars[port].oper_valid ? 32'h200 : 32'h0)
               | (model.oper_select[port] ? 32'h400 : 32'h0);
    expect_reg(REG_GATE_CTRL + 16'(16 * port), expected, 32'h0000_0700, what);
  endtask

  // Poll GATE_CTRL until each port's change has taken effect, and report the change time
  // against those the model allows. The walkers' time leads time_ns by 48 ns, and a read
  // samples the state somewhere inside the access.
  typedef struct {
    bit [7:0] ports;
    longint request_ns[8];
    string what;
    int limit;
  } change_call_t;
  change_call_t change_call;
  bit change_posted = 0;

  task automatic measure_changes(bit [7:0] ports, longint request_ns[8], string what, int limit);
    change_call.ports = ports;
    change_call.request_ns = request_ns;
    change_call.what = what;
    change_call.limit = limit;
    change_posted = 1;
    wait (!change_posted);
  endtask

  initial
    forever begin
      wait (change_posted);
      changes_execute();
      change_posted = 0;
    end

  task automatic changes_execute();
    localparam longint MARGIN_NS = 100;
    bit [7:0] ports = change_call.ports;
    longint request_ns[8] = change_call.request_ns;
    string what = change_call.what;
    int limit = change_call.limit;
    longint options[8][$];
    longint base[8];
    longint cycle_time[8];
    longint last_pending[8];
    bit [7:0] waiting = ports;
    longint lead = COMPENSATION_CYCLES * NS_PER_CYCLE;
    longint start = cycle;
    for (int p = 0; p < NUM_PORTS; p++) begin
      last_pending[p] = request_ns[p];
      if (ports[p]) begin
        options[p] = model.calendars[p].changes;
        base[p] = model.calendars[p].admin_base;
        cycle_time[p] = model.calendars[p].admin.cycle_time;
        note($sformatf("%s: port %0d may take change times %s", what, p, model.change_times(p)));
      end
    end
    while (waiting != 0 && cycle < start + limit && !stop_request)
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [31:0] data;
        longint issued;
        longint done;
        bit fits;
        longint change;
        if (!waiting[p])
          continue;
        if (model.calendars[p].pending)
          options[p] = model.calendars[p].changes;
        issued = now_ns();
        reg_read(REG_GATE_CTRL + 16'(16 * p), data);
        done = now_ns();

        // still pending: some change time is still ahead
        if (data[8]) begin
          fits = 0;
          foreach (options[p][i])
            if (options[p][i] - lead > issued - MARGIN_NS)
              fits = 1;
          if (!fits) begin
            report_error($sformatf("%s: port %0d CONFIG_CHANGE reads 1 at T=%0d, after every change time (%s)", what, p,
                                   issued, model.change_times(p)));
            waiting[p] = 0;
          end
          last_pending[p] = issued;
          continue;
        end

        // taken effect: find the change time between the last two reads
        waiting[p] = 0;
        fits = 0;
        foreach (options[p][i])
          if (options[p][i] - lead > last_pending[p] - MARGIN_NS && options[p][i] - lead <= done + MARGIN_NS) begin
            fits = 1;
            change = options[p][i];
          end
        if (!fits)
          report_error($sformatf("%s: port %0d changed between T=%0d and T=%0d, which holds none of its change times", what,
                                 p, last_pending[p] + lead, done + lead));
        else
          note($sformatf("%s: port %0d took change time %0d, ADMIN_BASE + %0d cycle times of %0d ns, %0d ns after T=%0d",
                         what, p, change, (change - base[p]) / cycle_time[p], cycle_time[p], change - request_ns[p],
                         request_ns[p]));
      end
    for (int p = 0; p < NUM_PORTS; p++)
      if (waiting[p])
        report_error($sformatf("%s: port %0d change still pending after %0d cycles", what, p, limit));
  endtask

  // lists on ports 0 to 3 with one cycle time, and probes on every port
  localparam longint STEP_CYCLE_NS = 12000;

  task automatic setup_step_lists();
    logic [31:0] words[$];
    longint base;
    for (int p = 0; p < 4; p++)
      watch_port(p);
    for (int p = 4; p < NUM_PORTS; p++)
      probe_only(p);
    base = now_ns() + 8000;
    for (int p = 0; p < 4; p++) begin
      build_list(p, 2 + p, 1100, STEP_CYCLE_NS, 0, words);
      program_list(p, words, base + 1000 * p);
    end
    heads_on = 1;
    for (int p = 0; p < 4; p++)
      wait_change(p, 4000);
    wait_cycles(2 * STEP_CYCLE_NS / NS_PER_CYCLE);
  endtask

  // a stream of list reads and writes, each checked
  bit host_loop_on = 0;
  int host_accesses = 0;
  int host_most_waits = 0;

  task automatic host_list_loop(int bound);
    logic [31:0] data;
    logic [31:0] written;
    int round = 0;
    host_accesses = 0;
    host_most_waits = 0;
    while (host_loop_on && !stop_request) begin
      int p = round % NUM_PORTS;
      int entry = (round * 7) % 64;
      int bank = model.oper_select[p] ? 1 : 0;
      reg_read(REG_OPER_LIST + 16'(4 * (64 * p + entry)), data);
      if (model.cal_known[bank][64 * p + entry] && data !== model.cal_word[bank][64 * p + entry])
        report_error($sformatf("steps: OPER_LIST[%0d][%0d] reads %s, expected %s", p, entry, hex32(data),
                               hex32(model.cal_word[bank][64 * p + entry])));
      if (ahb_last_waits > host_most_waits)
        host_most_waits = ahb_last_waits;
      if (ahb_last_waits > bound)
        report_error($sformatf("steps: list read took %0d wait states, bound %0d", ahb_last_waits, bound));
      written = $urandom;
      reg_write(REG_ADMIN_LIST + 16'(4 * (64 * p + entry)), written);
      model.admin_write(p, entry, written);
      if (ahb_last_waits > bound)
        report_error($sformatf("steps: list write took %0d wait states, bound %0d", ahb_last_waits, bound));
      reg_read(REG_ADMIN_LIST + 16'(4 * (64 * p + entry)), data);
      if (data !== written)
        report_error($sformatf("steps: ADMIN_LIST[%0d][%0d] reads %s, written %s", p, entry, hex32(data), hex32(written)));
      if (ahb_last_waits > host_most_waits)
        host_most_waits = ahb_last_waits;
      host_accesses += 3;
      round++;
    end
  endtask

  // Hold the core in reset and step time_ns at the n-th edge after the reset ends.
  task automatic reset_with_step(int edge_after, longint increment);
    @(negedge core_clk);
    #(core_period_ns * 0.2);
    core_rst_n = 1'b0;
    heads_on = 0;
    descriptor_queue.delete();
    wait_cycles(20 - (edge_after == 1 ? 1 : 0));
    if (edge_after == 1) begin
      #0.1;
      step_absolute = 0;
      step_increment = increment;
      step_waiting = 1;
      wait_cycles(1);
    end
    #2.4;
    core_rst_n = 1'b1;
    if (edge_after > 1) begin
      wait_cycles(edge_after - 2);
      #0.1;
      step_absolute = 0;
      step_increment = increment;
      step_waiting = 1;
    end
    while (step_waiting)
      @(negedge core_clk);
    note($sformatf("steps: core reset ended, time_ns stepped %s at edge %0d after it", step_text(increment),
                   edge_after));
    wait_rel_ready();
    wait_bridge();
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_credits[p] = 1;
      give_credits(p, 8);
    end
  endtask

  // steps run

  task automatic step_small();
    longint increments[4] = '{64 + NS_PER_CYCLE, -64, 116 + NS_PER_CYCLE, -120};
    foreach (increments[i]) begin
      step_and_measure($sformatf("steps: small step %s", step_text(increments[i])), increments[i]);
      wait_cycles(400);
    end
  endtask

  task automatic step_pending();
    logic [31:0] words[$];
    longint change_at;

    // a change 200 us ahead, a step that stays before it and one across it
    change_at = now_ns() + 200_000;
    build_list(0, 3, 900, 4321, 1, words);
    program_list(0, words, change_at);
    step_and_measure("steps: 100 us forward, before a pending change", 100_000 + NS_PER_CYCLE);
    check_gate_state(0, "steps: change still pending after a step before it");
    wait_cycles(2000);
    step_and_measure("steps: forward across a pending change", change_at + 2345, 1);
    check_gate_state(0, "steps: change taken at a step across it");
    wait_cycles(2000);

    // back to before the base of the list that has just taken effect
    step_and_measure("steps: back past the base of the new list", change_at - 3000, 1);
    check_gate_state(0, "steps: list kept after a step back past its base");
    wait_cycles(2000);

    // a change 12 us ahead that a step back moves further away
    build_list(1, 5, 700, 4444, 2, words);
    change_at = now_ns() + 12_000;
    program_list(1, words, change_at);
    step_and_measure("steps: 8 us back with a change pending", -8000);
    check_gate_state(1, "steps: change still pending after a step back");
    wait_change(1, 4000);
    check_gate_state(1, "steps: change taken at its own time after a step back");
  endtask

  // A step across a fixed change time a few cycles after the request, while the scan of
  // the 64-entry admin list has not finished: ports 0 to 2 wait for changes a second away
  // and take every other free cycle with their checks. Class 7 is open in every entry, so
  // the search's sum pass must give it the unlimited window at once, and a probe of 1500
  // bytes, far more than two entries hold, leaves before one pass of the list.
  task automatic step_crossed_open();
    logic [31:0] words[$];
    longint change_at;
    for (int p = 0; p < 3; p++) begin
      words = '{gate_word(8'h01, 1000), gate_word(8'h02, 1000), gate_word(8'h04, 1000), gate_word(8'h08, 1000)};
      program_list(p, words, now_ns() + 64'd1_000_000_000);
    end
    words.delete();
    for (int e = 0; e < 64; e++)
      words.push_back(gate_word(8'h80 | 8'(e % 5), 2000));
    write_admin(3, words);
    probe_only(3);
    probe_length[3] = 1500;
    change_at = now_ns() + 64'd20_000;
    request_list(3, 63, change_at);
    wait_cycles(12);
    step_and_measure("steps: across a change time with class 7 open in every entry", change_at + 30_000, 1, 1);
    check_gate_state(3, "steps: change taken at a step across it, 64 entries");
  endtask

  // A large step forward at the first edge after the reset ends, and a small one back at
  // the third, where the core domain is first out of reset. A list then runs on time.
  task automatic step_after_reset();
    logic [31:0] words[$];
    int edges[2] = '{1, 3};
    longint increments[2] = '{64'd1_000_000_000 + NS_PER_CYCLE, -100};
    foreach (edges[i]) begin
      reset_with_step(edges[i], increments[i]);
      watch_port(i);
      build_list(i, 2 + i, 1100, STEP_CYCLE_NS, 0, words);
      program_list(i, words, now_ns() + 4000);
      heads_on = 1;
      wait_change(i, 2000);
      wait_cycles(2 * STEP_CYCLE_NS / NS_PER_CYCLE);
      check_entry(i, $sformatf("steps: list started after a step at edge %0d after a core reset", edges[i]));
    end
  endtask

  // 64 entries of about 2 us on every port, so that placed walkers seldom read
  task automatic step_eight();
    logic [31:0] words[$];
    int bound;
    for (int p = 0; p < NUM_PORTS; p++)
      watch_port(p);
    heads_on = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      build_list(p, 64, 1800, 64 * 2000 + 104 * p, p, words);
      program_list(p, words, now_ns() + 20_000);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      wait_change(p, 20000);
    wait_cycles(1000);
    step_and_measure("steps: eight ports, 1 ms forward", 64'd1_000_000 + NS_PER_CYCLE);
    wait_cycles(2000);

    // again, under back-to-back list accesses
    bound = list_idle_max + $ceil(8.0 * core_period_ns / hclk_period_ns);
    host_loop_on = 1;
    fork
      host_list_loop(bound);
      begin
        wait_cycles(50);
        step_and_measure("steps: eight ports under list accesses, 5 ms back", -64'd5_000_000);
        wait_cycles(200);
        host_loop_on = 0;
      end
    join
    note($sformatf("steps: %0d list accesses around the step, at most %0d wait states, bound %0d", host_accesses,
                   host_most_waits, bound));
  endtask

  // Every port has a list of 1 to 12 entries of 2 to 20 us, with one base for all.
  function automatic void placing_list(int port, output logic [31:0] words[$]);
    words.delete();
    for (int e = 0; e <= (5 * port) % 12; e++)
      words.push_back(gate_word(8'h80 | (8'h1 << ((e + port) % 7)), 2000 + ((7 * e + 5 * port) % 10) * 2000));
  endfunction

  // Port 3's admin list, 39 us long
  localparam longint PLACING_CYCLE_NS = 39_000;

  function automatic void placing_admin(output logic [31:0] words[$]);
    words = '{gate_word(8'h01, 3000), gate_word(8'h02, 5000), gate_word(8'h04, 7000), gate_word(8'h08, 11000),
              gate_word(8'h10, 13000)};
  endfunction

  // The step puts port 3 in the middle of its entry 2. ADMIN_BASE follows the step by 60 us
  // or a little more, half an admin cycle off the phase of port 3's base, so that a
  // change worked out from that base shows in OPER_ENTRY.
  localparam longint PLACING_STEP_NS = 64'd16_599_256_500;
  localparam longint PLACING_BASE_NS = 60_000;

  // Start from a core reset with every list running, and step time_ns far forward.
  task automatic placing_setup(string what, output longint step_at, output longint admin_base,
                               output int write_cycles);
    logic [31:0] words[$];
    longint base;
    longint from;
    start_item(what);
    base = now_ns() + 10_000;
    for (int p = 0; p < NUM_PORTS; p++) begin
      placing_list(p, words);
      program_list(p, words, base);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      wait_change(p, 4000);
    placing_admin(words);
    write_admin(3, words);
    from = cycle;
    reg_write(REG_GATE_CTRL + 16'(16 * 3), 32'(words.size() - 1));
    write_cycles = int'(cycle - from);

    // step
    step_absolute = 1;
    step_target = base + PLACING_STEP_NS;
    step_waiting = 1;
    while (step_waiting)
      @(negedge core_clk);
    step_at = step_edge;
    note($sformatf("%s: time_ns stepped %s to %0d", what, step_text(step_increment), driven_time));

    // write ADMIN_BASE just after the step
    admin_base = stepped_ns + PLACING_BASE_NS;
    admin_base += ((base + PLACING_CYCLE_NS / 2 - admin_base) % PLACING_CYCLE_NS + PLACING_CYCLE_NS) % PLACING_CYCLE_NS;
    while (cycle < step_at + 10)
      @(negedge core_clk);
    reg_write(REG_ADMIN_BASE_LO + 16'(16 * 3), admin_base[31:0]);
    reg_write(REG_ADMIN_BASE_HI + 16'(16 * 3), admin_base[63:32]);
  endtask

  // Find the cycle after the step at which OPER_ENTRY of port 3 moves to the entry that
  // the search has placed it in.
  task automatic placing_measure(output int placed);
    logic [31:0] data;
    longint step_at;
    longint admin_base;
    longint last_old;
    int write_cycles;
    int old_entry;
    placing_setup("steps: the moment the search places port 3", step_at, admin_base, write_cycles);
    reg_read(REG_GATE_CTRL + 16'(16 * 3), data);
    old_entry = int'(data[29:24]);
    do begin
      last_old = cycle;
      reg_read(REG_GATE_CTRL + 16'(16 * 3), data);
    end while (int'(data[29:24]) == old_entry && cycle < step_at + 4000);
    placed = int'((last_old + cycle) / 2 - step_at);
    if (int'(data[29:24]) == old_entry)
      report_error($sformatf("steps: port 3 still shows entry %0d %0d cycles after the step", old_entry, cycle - step_at));
    else
      note($sformatf("steps: port 3 moved from entry %0d to entry %0d about %0d cycles after the step", old_entry,
                     data[29:24], placed));
  endtask

  // Request port 3's change so that the write ends some cycles after the search has placed
  // the port, and check that it waits for ADMIN_BASE. With second_step, time_ns steps past
  // ADMIN_BASE 2,500 cycles after the request, and the list must stand at its offset from
  // ADMIN_BASE.
  task automatic placing_request(int offset, int placed, bit second_step);
    logic [31:0] data;
    longint request_ns[8];
    longint step_at;
    longint admin_base;
    longint from_cycle;
    int write_cycles;
    int waited;
    string what;
    what = $sformatf("steps: request %0d cycles after port 3 is placed", offset);
    if (second_step)
      what = {what, ", and a step past the base"};
    placing_setup(what, step_at, admin_base, write_cycles);

    // request the change
    while (cycle < step_at + placed + offset - write_cycles)
      @(negedge core_clk);
    from_cycle = cycle;
    request_ns[3] = now_ns();
    reg_write(REG_GATE_CTRL + 16'(16 * 3), 32'h104);
    model.request_change(3, 4, admin_base, from_cycle, request_ns[3], now_ns() + 64);
    note($sformatf("%s: write ended %0d cycles after the step, ADMIN_BASE %0d ns after it", what, cycle - step_at,
                   admin_base - stepped_ns));

    // wait for the change at ADMIN_BASE
    if (!second_step) begin
      measure_changes(8'b1000, request_ns, what, int'((admin_base - now_ns()) / NS_PER_CYCLE) + 2000);
      while (now_ns() < admin_base + 1000)
        wait_cycles(10);
    end

    // step past ADMIN_BASE, and wait for the search to place port 3
    else begin
      while (cycle < from_cycle + 2500)
        @(negedge core_clk);
      check_gate_state(3, {what, ": before the second step"});
      step_absolute = 1;
      step_target = admin_base + 12_345;
      step_waiting = 1;
      while (step_waiting)
        @(negedge core_clk);
      note($sformatf("%s: time_ns stepped to ADMIN_BASE + 12345 ns", what));
      waited = 0;
      do begin
        reg_read(REG_GATE_CTRL + 16'(16 * 3), data);
        waited = int'(cycle - step_edge);
      end while (data[8] && waited < SEARCH_MOST_CYCLES);
      note($sformatf("%s: CONFIG_CHANGE reads %0d %0d cycles after the step", what, data[8], waited));
      wait_cycles(100);
    end

    // the list runs on the schedule of ADMIN_BASE
    check_gate_state(3, {what, ": after the change"});
    check_entry(3, what);
    wait_cycles(1500);
    check_entry(3, what);
  endtask

  task automatic step_placing();
    int placed;
    placing_measure(placed);
    for (int offset = -20; offset <= 120; offset += 10)
      placing_request(offset, placed, 0);
    for (int offset = 10; offset <= 70; offset += 30)
      placing_request(offset, placed, 1);
  endtask

  // Use up a port's credits on its second stream, which leaves it one credit short of a
  // grant, then queue a frame on its first stream, which waits for the missing credit.
  task automatic hold_for_credit(int port, int class_id, int length);
    return_credits[port] = 0;
    enable_stream(port + NUM_PORTS);
    spend_credits(port, port + NUM_PORTS);
    enable_stream(port);
    send(port, model.streams[port].expected, length, class_id);
    wait_sent();
    note($sformatf("steps: port %0d holds a %0d-byte class %0d frame, one credit short", port, length, class_id));
  endtask

  // the edge at which the frame of a stream left, or 0
  function automatic longint release_edge_of(int stream, output longint time_at);
    foreach (release_log[i])
      if (release_log[i].item.stream == stream) begin
        time_at = release_log[i].time_ns;
        return release_log[i].cycle;
      end
    time_at = 0;
    return 0;
  endfunction

  // Port 2's list, 39 us long, with class 0 open in every entry
  localparam longint JOB_CYCLE_NS = 39_000;

  function automatic void job_list(output logic [31:0] words[$]);
    words = '{gate_word(8'h01, 3000), gate_word(8'h03, 5000), gate_word(8'h05, 7000), gate_word(8'h09, 11000),
              gate_word(8'h11, 13000)};
  endfunction

  // Request port 2's list again with a base 2 us in the past, and step time_ns back to
  // distance ns before that base at the 10th edge after the write, while the search works
  // out the change time. The step comes before the change time is fixed, so the base lies
  // ahead when the check runs again and is the change time. The frame's credit comes at
  // the 7th edge after the step.
  task automatic step_back_during_job(longint distance);
    logic [31:0] words[$];
    longint request_ns[8];
    longint base;
    longint okay_cycle;
    longint released;
    longint released_ns;
    string what = $sformatf("steps: %0d ns back before a passed base, during its change-time job", distance);
    start_item(what);
    hold_for_credit(2, 0, 64);
    job_list(words);
    program_list(2, words, now_ns() + 4000);
    wait_change(2, 2000);
    wait_cycles(200);

    // request with a base in the past
    write_admin(2, words);
    base = now_ns() - 2000;
    request_list(2, words.size() - 1, base);
    okay_cycle = cycle;

    // step back at the 10th edge after the write
    while (cycle < okay_cycle + 8)
      @(negedge core_clk);
    step_absolute = 1;
    step_target = base - distance;
    step_waiting = 1;
    while (step_waiting)
      @(negedge core_clk);
    request_ns[2] = stepped_ns;
    note($sformatf("%s: time_ns stepped to ADMIN_BASE - %0d ns at edge %0d after the write", what, distance,
                   step_edge - okay_cycle));

    // give the missing credit at the 7th edge after the step
    release_log.delete();
    log_releases = 1;
    while (cycle < step_edge + 5)
      @(negedge core_clk);
    credits_forced[2] = 1;
    wait_cycles(COMPENSATION_CYCLES);
    measure_changes(8'b100, request_ns, what, int'((distance + 2 * JOB_CYCLE_NS) / NS_PER_CYCLE) + 2000);
    wait_drained(2000);
    log_releases = 0;
    released = release_edge_of(2, released_ns);
    if (released == 0)
      report_error($sformatf("%s: port 2 did not release its frame", what));
    else
      note($sformatf("%s: frame released at edge %0d after the step, %0d ns before ADMIN_BASE", what,
                     released - step_edge, base - released_ns));
    check_gate_state(2, {what, ": after the change"});
    check_entry(2, what);
  endtask

  // Port 1 opens class 1 in entry 0 and class 0 in entry 1, 4,096 ns each.
  localparam longint BLOCK_NS = 4096;

  // Step time_ns forward by a multiple of 4,096 ns and a few ns, so that the low 12 bits
  // of the increment look normal. The sample before the step puts the decision phase ns
  // into entry 0, and the stepped sample puts it into entry 1. The frame's missing credit
  // comes at the first edge after the step. From the first decision on the stepped sample
  // the port must stay closed until the search has placed it, and the frame then leaves
  // in entry 0 of the aligned schedule. With pending, every other port waits for a change
  // a second ahead.
  task automatic step_near_4096(longint increment, longint phase, bit pending);
    logic [31:0] words[$];
    longint base;
    longint released;
    longint released_ns;
    longint offset;
    string what = $sformatf("steps: time_ns up by %0d ns (%0d x 4096 + %0d) in one cycle, from %0d ns into entry 0",
                            increment, increment / BLOCK_NS, increment % BLOCK_NS, phase);
    if (pending)
      what = {what, ", changes pending on the other ports"};
    start_item(what);
    hold_for_credit(1, 1, 64);
    words = '{gate_word(8'h02, int'(BLOCK_NS)), gate_word(8'h01, int'(BLOCK_NS))};
    program_list(1, words, now_ns() + 4000);
    wait_change(1, 2000);

    // request changes on the other ports
    if (pending) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (p == 1)
          continue;
        write_admin(p, words);
        request_list(p, 1, now_ns() + 64'd1_000_000_000);
      end
      wait_cycles(CHANGE_SETTLE_CYCLES + 100);
    end

    // wait for the phase, then step
    base = model.calendars[1].oper_base;
    do
      @(negedge core_clk);
    while (((driven_time + COMPENSATION_CYCLES * NS_PER_CYCLE - base) % (2 * BLOCK_NS) + 2 * BLOCK_NS) % (2 * BLOCK_NS)
           / NS_PER_CYCLE != phase / NS_PER_CYCLE);
    release_log.delete();
    log_releases = 1;
    step_absolute = 0;
    step_increment = increment;
    step_waiting = 1;
    while (step_waiting)
      @(negedge core_clk);
    credits_forced[1] = 1;
    note($sformatf("%s: time_ns stepped at edge %0d, credit at the next edge", what, step_edge));

    // check that the frame leaves in class 1's entry
    wait_drained(SEARCH_ONCE_CYCLES);
    log_releases = 0;
    released = release_edge_of(1, released_ns);
    offset = ((released_ns - base) % (2 * BLOCK_NS) + 2 * BLOCK_NS) % (2 * BLOCK_NS);
    if (released == 0)
      report_error($sformatf("%s: port 1 did not release its frame", what));
    else if (released >= step_edge + COMPENSATION_CYCLES && offset >= BLOCK_NS)
      report_error($sformatf("%s: frame released at edge %0d after the step, %0d ns into the cycle, with class 1 closed",
                             what, released - step_edge, offset));
    else
      note($sformatf("%s: frame released at edge %0d after the step, %0d ns into the cycle", what,
                     released - step_edge, offset));
    check_entry(1, what);
  endtask

  task automatic test_steps();
    string items[$] = '{"forward_1s", "forward_1us", "forward_cycle", "forward_cycles", "back_entry", "back_cycles",
                        "small", "pending", "reset", "eight", "crossed_open", "placing", "back_during_job",
                        "near_4096", "near_4096_pending"};
    string titles[$] = '{"1 s forward", "1 us forward", "just over one cycle time forward",
                         "seven cycle times forward", "back by less than one entry",
                         "back by several cycles, to before the bases", "small steps both ways",
                         "steps around pending changes", "a step in the first cycle after a core reset ends",
                         "all eight ports stepping in one cycle",
                         "a step across a change whose list opens class 7 in every entry",
                         "a change requested around the moment the search places its port",
                         "a step back during the change-time job of a passed base",
                         "a step within 12 ns of a multiple of 4,096 ns",
                         "a step within 12 ns of a multiple of 4,096 ns with changes pending"};

    measure_idle_list_access("steps");
    foreach (items[i]) begin
      if (!run_item(items[i]))
        continue;
      start_item({"steps: ", titles[i]});
      if (i < 8)
        setup_step_lists();

      // Each list ends in a long entry, 6.8 us or more. The lists started about three
      // cycles ago, so five cycles back lands before their bases.
      case (items[i])
        "forward_1s": step_and_measure("steps: 1 s forward", 64'd1_000_000_000 + NS_PER_CYCLE);
        "forward_1us": step_and_measure("steps: 1 us forward", 1000 + NS_PER_CYCLE);
        "forward_cycle": step_and_measure("steps: one cycle time and 328 ns forward", STEP_CYCLE_NS + 328 + NS_PER_CYCLE);
        "forward_cycles": step_and_measure("steps: seven cycle times forward", 7 * STEP_CYCLE_NS + NS_PER_CYCLE);
        "back_entry": step_and_measure("steps: 9 us back, less than port 0's last entry", -9000);
        "back_cycles": step_and_measure("steps: five cycle times and 1234 ns back", -(5 * STEP_CYCLE_NS + 1234));
        "small": step_small();
        "pending": step_pending();
        "reset": step_after_reset();
        "eight": step_eight();
        "crossed_open": step_crossed_open();
        "placing": step_placing();
        "back_during_job": begin
          longint distances[4] = '{1700, 3100, 4600, 5000};
          foreach (distances[d])
            step_back_during_job(distances[d]);
        end
        "near_4096": begin
          longint phases[3] = '{800, 1600, 2392};
          foreach (phases[k])
            step_near_4096(61 * BLOCK_NS + 7, phases[k], 0);
        end
        "near_4096_pending": step_near_4096(63 * BLOCK_NS + 5, 1600, 1);
        default: ;
      endcase
      wait_cycles(2 * STEP_CYCLE_NS / NS_PER_CYCLE);
    end
    heads_on = 0;
    wait_cycles(200);
  endtask

  // base run

  task automatic goto_tai();
    if (now_ns() < TAI_NS - 64'd1_000_000_000)
      step_and_measure("base: time_ns to today's TAI", TAI_NS, 1);
  endtask

  // A change on a port with a list and on the next one, without, with one base for both:
  // 0, or seven cycle times and a fraction in the past.
  task automatic base_pair(int port, longint cycle_ns, bit zero);
    logic [31:0] words[$];
    longint request_ns[8];
    longint base;
    int bounds[8];
    watch_port(port);
    watch_port(port + 1);
    build_list(port, 4, 700, 5432, 0, words);
    program_list(port, words, now_ns() + 6000);
    heads_on = 1;
    wait_change(port, 2000);
    wait_cycles(1000);
    for (int p = port; p < port + 2; p++) begin
      build_list(p, 4, 1100, cycle_ns, 1 + p, words);
      write_admin(p, words);
    end
    base = zero ? 0 : now_ns() - 7 * cycle_ns - cycle_ns * 37 / 100;
    for (int p = port; p < port + 2; p++) begin
      request_ns[p] = now_ns();
      request_list(p, 3, base);
    end

    // Probes sent now show how long each port stays closed. The second job may wait for
    // the first.
    probe_first_edge = cycle + 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      probe_armed[p] = probe_port[p];
      probe_release[p] = 0;
      bounds[p] = p == port ? CHANGE_JOB_CYCLES + 16 : 2 * CHANGE_JOB_CYCLES + 16;
    end
    probes_due = 1;
    measure_changes(8'b11 << port, request_ns, zero ? "base: base 0" : "base: 7.37 cycle times in the past", 4000);
    while (any_probe_armed() && cycle < probe_first_edge + 2 * CHANGE_JOB_CYCLES + 64)
      wait_cycles(1);
    report_reopen(zero ? "base: base 0" : "base: base in the past", probe_first_edge, bounds, "the requests");
    for (int p = port; p < port + 2; p++)
      check_gate_state(p, $sformatf("base: port %0d after its change", p));
    wait_cycles(3 * cycle_ns / NS_PER_CYCLE);
  endtask

  // Port 4 has the largest cycle time, 64 entries of 2^24 - 1 ns, with its base 1000
  // cycles less 30 us in the past. Port 5's list has an odd cycle time of about 1 s and
  // base 0, so the block divides the whole of time_ns. Its change time may lie a second
  // ahead, so time_ns is stepped to just before it once it is fixed.
  task automatic base_largest();
    logic [31:0] words[$];
    longint request_ns[8];
    longint cycle_time = 64 * 64'hFF_FFFF;
    longint change_at;
    longint targets[2];
    watch_port(4);
    watch_port(5);
    heads_on = 1;
    for (int p = 4; p < 6; p++) begin
      words.delete();
      for (int e = 0; e < 64; e++)
        words.push_back(gate_word(pattern_gates(p, e, 0), p == 4 || e == 63 ? 24'hFF_FFFF : 15_000_000 + 1013 * e));
      write_admin(p, words);
    end
    request_ns[4] = now_ns();
    request_list(4, 63, now_ns() + 30_000 - 1000 * cycle_time);
    request_ns[5] = now_ns();
    request_list(5, 63, 0);
    measure_changes(8'b0001_0000, request_ns, "base: largest cycle time", 6000);
    check_entry(4, "base: largest cycle time");
    wait_cycles(400);

    // port 5's change time is fixed by now
    if (model.calendars[5].pending) begin
      change_at = model.calendars[5].changes[0];
      step_and_measure("base: to 20 us before port 5's change time", change_at - 20_000, 1);
      request_ns[5] = stepped_ns;
      measure_changes(8'b0010_0000, request_ns, "base: odd cycle time of about 1 s, base 0", 4000);
      check_entry(5, "base: odd cycle time of about 1 s");
      wait_cycles(400);
    end

    // the end of port 4's entry 0, and the wrap from entry 63 to entry 0
    change_at = model.calendars[4].oper_base;
    targets = '{change_at + 64'hFF_FFFF - 3000, change_at + 5 * cycle_time - 3000};
    foreach (targets[i]) begin
      step_and_measure($sformatf("base: to 3 us before the end of port 4's entry %0d", i == 0 ? 0 : 63), targets[i], 1);
      wait_cycles(1000);
      check_entry(4, "base: largest cycle time");
    end
  endtask

  // Port 6 has the smallest cycle time, 64 entries of 128 ns, with its base some cycles
  // and a fraction in the past. Port 7 has short entries of odd lengths and base 0.
  // Each entry opens a class that the next one keeps open, so a 4-byte head leaves at
  // the first edge of such a pair.
  task automatic base_smallest();
    logic [31:0] words[$];
    longint request_ns[8];
    for (int p = 6; p < 8; p++) begin
      for (int k = 0; k < 4; k++)
        watch_stream(p + 8 * k, (k + p) % 7, 4);
      probe_only(p);
    end
    heads_on = 1;
    for (int p = 6; p < 8; p++) begin
      words.delete();
      for (int e = 0; e < 64; e++)
        words.push_back(gate_word(8'h80 | (8'h1 << pair_class(e, p - 6)) | (8'h1 << pair_class((e + 63) % 64, p - 6)),
                                  p == 6 ? 128 : 128 + (e * 37) % 211));
      write_admin(p, words);
    end
    request_ns[6] = now_ns();
    request_list(6, 63, now_ns() - 12345 * 8192 - 3000);
    request_ns[7] = now_ns();
    request_list(7, 63, 0);
    measure_changes(8'b1100_0000, request_ns, "base: smallest cycle time", 4000);
    wait_cycles(2500);
    for (int p = 6; p < 8; p++)
      check_entry(p, "base: short entries");
  endtask

  // A step before the change time is fixed counts as though the request came after it.
  task automatic base_computing();
    logic [31:0] words[$];
    longint request_ns[8];
    longint cycle_times[2] = '{7001, 8009};
    longint increments[2] = '{64'd2_000_000 + NS_PER_CYCLE, -64'd1_000_000};
    for (int p = 0; p < 2; p++) begin
      watch_port(p);
      build_list(p, 4 + p, 700, 5432 + 1111 * p, 0, words);
      program_list(p, words, now_ns() + 8000);
    end
    heads_on = 1;
    for (int p = 0; p < 2; p++)
      wait_change(p, 2000);
    wait_cycles(1000);
    for (int p = 0; p < 2; p++) begin
      build_list(p, 3 + p, 1500, cycle_times[p], 2, words);
      write_admin(p, words);
      request_list(p, 2 + p, now_ns() - (5 - p) * cycle_times[p] - 1111);
      wait_cycles(30);
      step_and_measure($sformatf("base: %s while port %0d's change time is computed", step_text(increments[p]), p),
                       increments[p], 0, 1);
      request_ns[p] = stepped_ns;

      // After the step back the base lies ahead, so it is the change time.
      if (increments[p] < 0) begin
        step_and_measure("base: to 20 us before port 1's base", model.calendars[p].admin_base - 20_000, 1);
        request_ns[p] = stepped_ns;
      end
      measure_changes(8'b1 << p, request_ns, "base: change time after a step", 8000);
      wait_cycles(2000);
    end
  endtask

  task automatic test_base();
    string items[$] = '{"zero", "past", "largest", "smallest", "computing"};
    string titles[$] = '{"base 0 on a port with a list and on one without",
                         "base some cycles and a fraction in the past", "the largest cycle time",
                         "the smallest cycle time", "steps while a change time is computed"};
    foreach (items[i]) begin
      if (!run_item(items[i]))
        continue;
      start_item({"base: ", titles[i]});
      goto_tai();
      case (items[i])
        "zero": base_pair(0, 6666, 1);
        "past": base_pair(2, 7777, 0);
        "largest": base_largest();
        "smallest": base_smallest();
        "computing": base_computing();
        default: ;
      endcase
    end
    heads_on = 0;
    wait_cycles(200);
  endtask

  // run selection

  initial begin
    model = new();
    driven_time = TIME_START;
    time_ns = TIME_START;
    for (int p = 0; p < NUM_PORTS; p++) begin
      credits_owed[p] = 0;
      credits_forced[p] = 0;
      port_meets[p] = 0;
      early_pulses[p] = 0;
      return_credits[p] = 0;
      line_busy_until[p] = 0;
      last_pulse[p] = 0;
      probe_port[p] = 0;
      probe_armed[p] = 0;
    end
    for (int s = 0; s < MAX_STREAMS; s++)
      head_watch[s] = 0;
    generator_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    void'($value$plusargs("item=%s", only_item));
    power_on();
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "loss": test_loss();
      "gates": test_gates();
      "change": test_change();
      "credits": test_credits();
      "resets": test_resets();
      "ahb": test_ahb();
      "flush": test_flush();
      "bist": test_bist();
      "steps": test_steps();
      "base": test_base();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
