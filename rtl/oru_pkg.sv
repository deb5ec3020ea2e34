// Crochet-ORU constants

package oru_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_CLASSES = 8;
  localparam int NUM_BANKS = 4;
  localparam int MAX_STREAMS = 64;
  localparam int LOCAL_STREAMS = MAX_STREAMS / NUM_BANKS;
  localparam int RING_SLOTS = 32;
  localparam int NUM_MACROS = 6;

  // field widths
  localparam int STREAM_W = 6;
  localparam int LOCAL_W = 4;
  localparam int BANK_W = 2;
  localparam int PORT_W = 3;
  localparam int CLASS_W = 3;
  localparam int SEQ_W = 16;
  localparam int HANDLE_W = 14;
  localparam int LEN_W = 11;
  localparam int SLOT_W = 5;
  localparam int EPOCH_W = 3;
  localparam int DESC_W = 50;
  localparam int REL_W = 34;
  localparam int ADDR_W = 9;
  localparam int WORD_W = 32;
  localparam int WIN_W = 12;
  localparam int CREDIT_W = 6;

  // ordering and window rules
  localparam int HISTORY = 1024;
  localparam int FRAME_OVERHEAD = 20;
  localparam int WINDOW_MAX = 4095;
  localparam int BACKLOG_LIMIT = 128;
  localparam int CREDIT_MAX = 63;
  localparam int CREDIT_NEED = 1;
  localparam int MIN_INTERVAL_NS = 128;

  // gate calendar
  localparam int ENTRY_W = 6;
  localparam int INTERVAL_W = 24;

  // Edges from the one that samples time_ns to the release edge, at which
  // rel_valid rises: virtual time, walker state, matcher window, request,
  // grant and rel_valid. Every gate decision is made for the sample plus 8 ns
  // times this count.
  localparam int TIME_LEAD_CYCLES = 6;

  // register defaults
  localparam logic [31:0] ID_VALUE = 32'h4F52_5501;
  localparam logic [15:0] LOSS_TICK_RESET = 16'd1250;
  localparam logic [3:0] LOSS_LIMIT_RESET = 4'd10;

endpackage
