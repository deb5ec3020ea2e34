// ORU bench helpers

package oru_tb_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_CLASSES = 8;
  localparam int NUM_BANKS = 4;
  localparam int MAX_STREAMS = 64;
  localparam int RING_SLOTS = 32;
  localparam int LIST_ENTRIES = 64;
  localparam int NUM_HANDLES = 16384;

  // ordering and window rules
  localparam int HISTORY = 1024;
  localparam int FRAME_OVERHEAD = 20;
  localparam int WINDOW_MAX = 4095;
  localparam int BACKLOG_LIMIT = 128;
  localparam int CREDIT_MAX = 63;
  localparam int CREDIT_NEED = 1;
  localparam int MIN_INTERVAL_NS = 128;
  localparam int NS_PER_CYCLE = 8;

  // pipeline bounds, in core_clk edges
  localparam int SUCCESSOR_BOUND = 5;
  localparam int LATE_SUCCESSOR_BOUND = 6;
  localparam int REFUSAL_EDGES = 4;
  localparam int RELEASE_EDGES = 5;
  localparam int SKIP_CYCLES = 33;
  localparam int RESYNC_CYCLES = 4;
  localparam int CORE_UP_CYCLES = 8;

  // After a change request a port's classes may stay closed, and then keep the short
  // window, for up to 14 cycles each, and the calendar is 4 edges ahead of the release.
  localparam int CHANGE_SETTLE_CYCLES = 32;

  // gate decisions are made for the time sampled this many edges before
  localparam int COMPENSATION_CYCLES = 6;
  localparam int CALENDAR_TO_RELEASE = 4;

  // change time of a base in the past
  localparam longint CHANGE_LEAD_NS = 4096;
  localparam int CHANGE_JOB_LEAST_CYCLES = 72;
  localparam int CHANGE_JOB_CYCLES = 367;

  // time steps and the list search, per port in search order
  localparam longint SMALL_FORWARD_NS = 120;
  localparam longint SMALL_BACK_NS = 136;
  localparam longint LARGE_STEP_NS = 1000;
  localparam int DIVISION_CYCLES = 64;
  localparam int SEARCH_ONCE_CYCLES = 6500;
  localparam int SEARCH_MOST_CYCLES = 12800;
  localparam int SETTLE_AFTER_PLACING = 32;

  // Heads that show a gate: a short one fits any open entry of 240 ns, a long one needs
  // 1600 ns and so two short entries, and a probe of class 7 shows when a port opens again.
  localparam int SHORT_HEAD = 10;
  localparam int LONG_HEAD = 180;
  localparam int PROBE_LENGTH = 46;

  // today's TAI time, in ns since 1970
  localparam longint TAI_NS = 64'd1_800_123_456_789_012_345;

  localparam int BIST_CYCLES = 10250;
  localparam int BIST_OPERATIONS = 2 * 10 * 512;

  // A descriptor accepted at edge k sees every release up to edge k + 1.
  localparam int CLASSIFY_DELAY = 1;

  // Slack, in cycles, on events whose exact cycle the specification leaves open.
  localparam int TIMER_SLACK = 6;
  localparam int SETTLE_CYCLES = 8;
  localparam int STARVE_CYCLES = 48;
  localparam int LEARN_SLACK_NS = 256;

  // The admin-list scan has no stated bound. Count it as done once the change has been
  // pending for this many cycles per entry, which leaves room for walker and host slots.
  localparam int SCAN_CYCLES_PER_ENTRY = 16;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_LOSS_TICK = 16'h000C;
  localparam logic [15:0] REG_LOSS_LIMIT = 16'h0010;
  localparam logic [15:0] REG_FLUSH = 16'h0014;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0018;
  localparam logic [15:0] REG_CNT_ACCEPTED = 16'h0020;
  localparam logic [15:0] REG_CNT_DUPLICATE = 16'h0024;
  localparam logic [15:0] REG_CNT_OUT_OF_WINDOW = 16'h0028;
  localparam logic [15:0] REG_CNT_REFUSED = 16'h002C;
  localparam logic [15:0] REG_CNT_SKIPPED = 16'h0030;
  localparam logic [15:0] REG_CNT_RESYNC = 16'h0034;
  localparam logic [15:0] REG_CNT_RELEASED = 16'h0038;
  localparam logic [15:0] REG_CNT_FREED = 16'h003C;
  localparam logic [15:0] REG_CREDITS = 16'h0040;
  localparam logic [15:0] REG_STREAM = 16'h0100;
  localparam logic [15:0] REG_GATE_CTRL = 16'h0200;
  localparam logic [15:0] REG_ADMIN_BASE_LO = 16'h0204;
  localparam logic [15:0] REG_ADMIN_BASE_HI = 16'h0208;
  localparam logic [15:0] REG_ADMIN_LIST = 16'h1000;
  localparam logic [15:0] REG_OPER_LIST = 16'h1800;
  localparam logic [31:0] ID_VALUE = 32'h4F52_5501;
  localparam logic [15:0] LOSS_TICK_RESET = 16'd1250;
  localparam logic [3:0] LOSS_LIMIT_RESET = 4'd10;

  // status bits
  localparam int STATUS_INTEGRITY = 0;
  localparam int STATUS_CREDIT_OVERFLOW = 1;
  localparam int STATUS_SKIP_SEEN = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAIL = 5;

  // counters in register order
  typedef enum int {
    CNT_ACCEPTED,
    CNT_DUPLICATE,
    CNT_OUT_OF_WINDOW,
    CNT_REFUSED,
    CNT_SKIPPED,
    CNT_RESYNC,
    CNT_RELEASED,
    CNT_FREED,
    NUM_COUNTERS
  } counter_e;

  // descriptor as offered on the ingress
  typedef struct {
    int stream;
    int seq;
    int handle;
    int length;
    int class_id;
  } descriptor_t;

  // release as seen on one port
  typedef struct {
    int port;
    int stream;
    int class_id;
    int length;
    int handle;
  } release_t;

  // progress and errors
  int error_count = 0;
  int error_limit = 40;
  bit stop_request = 0;
  longint cycle = 0;

  // SRAM model controls
  bit sram_checks_on = 0;
  bit fault_enable = 0;
  string fault_macro = "";
  int fault_word = 0;
  int fault_bit = 0;
  bit fault_value = 0;
  int sram_violations = 0;

  // Report a failed check and stop the run once too many have piled up.
  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == error_limit) begin
      $display("ERROR too many errors, stopping");
      stop_request = 1;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic logic [49:0] pack_descriptor(descriptor_t d);
    return {d.stream[5:0], d.seq[15:0], d.handle[13:0], d.length[10:0], d.class_id[2:0]};
  endfunction

  function automatic release_t unpack_release(int port, logic [33:0] word);
    release_t r;
    r.port = port;
    r.stream = int'(word[33:28]);
    r.class_id = int'(word[27:25]);
    r.length = int'(word[24:14]);
    r.handle = int'(word[13:0]);
    return r;
  endfunction

  function automatic logic [31:0] gate_word(logic [7:0] gates, int interval_ns);
    return {gates, interval_ns[23:0]};
  endfunction

  function automatic bit has_text(string text, string part);
    if (part.len() == 0 || part.len() > text.len())
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic string hex32(logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

endpackage
