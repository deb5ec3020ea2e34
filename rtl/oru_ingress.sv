// Descriptor ingress and free-buffer queue

module oru_ingress
  import oru_pkg::*;
#(
  parameter int NUM_STREAMS = MAX_STREAMS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               block,
  input  logic                               scan_en,

  // descriptor port
  input  logic                               desc_valid,
  input  logic [DESC_W-1:0]                  desc_data,
  output logic                               desc_ready,

  // free-buffer port
  output logic                               free_valid,
  output logic [HANDLE_W-1:0]                free_handle,
  input  logic                               free_ready,

  // descriptor bus to the slices
  output logic [NUM_BANKS-1:0]               ing_valid,
  output logic [LOCAL_W-1:0]                 ing_local,
  output logic [SEQ_W-1:0]                   ing_seq,
  output logic [HANDLE_W-1:0]                ing_handle,
  output logic [LEN_W-1:0]                   ing_len,
  output logic [CLASS_W-1:0]                 ing_class,

  // returns from the slices
  input  logic [NUM_BANKS-1:0]               ret_valid,
  input  logic [NUM_BANKS-1:0]               flush_valid,
  input  logic [NUM_BANKS-1:0][HANDLE_W-1:0] flush_handle,
  output logic [NUM_BANKS-1:0]               flush_ready,

  // events
  output logic                               ev_refused,
  output logic                               ev_freed
);

  localparam int FREE_DEPTH = 16;
  localparam int COUNT_W = 5;

  // input register
  logic              input_valid_q;
  logic [DESC_W-1:0] input_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= desc_valid & desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= desc_data;
  end

  // descriptor fields
  logic [STREAM_W-1:0] input_stream;
  logic [HANDLE_W-1:0] input_handle;
  logic                in_range;

  assign input_stream = input_data_q[49:44];
  assign input_handle = input_data_q[27:14];
  assign in_range = int'(input_stream) < NUM_STREAMS;

  // Route to the slice of stream[1:0]. The bus leaves the input register directly,
  // since it crosses the die to the slice registers in the four corners.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      ing_valid[b] = input_valid_q & in_range & input_stream[BANK_W-1:0] == BANK_W'(b);
    end
  end

  assign ing_local = input_stream[STREAM_W-1:BANK_W];
  assign ing_seq = input_data_q[43:28];
  assign ing_handle = input_handle;
  assign ing_len = input_data_q[13:3];
  assign ing_class = input_data_q[2:0];

  // Keep each handle until its refusal is known. A slice answers two cycles after
  // the input register, and a stream that does not exist is refused here with the
  // same delay, so at most one refusal a cycle reaches the queue.
  logic                routed_q;
  logic                own_refuse_q;
  logic                own_refuse2_q;
  logic [HANDLE_W-1:0] handle1_q;
  logic [HANDLE_W-1:0] handle2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      routed_q <= 1'b0;
      own_refuse_q <= 1'b0;
      own_refuse2_q <= 1'b0;
    end else begin
      routed_q <= input_valid_q & in_range;
      own_refuse_q <= input_valid_q & !in_range;
      own_refuse2_q <= own_refuse_q;
    end
  end

  always_ff @(posedge clk) begin
    handle1_q <= input_handle;
    handle2_q <= handle1_q;
  end

  assign ev_refused = own_refuse_q;

  // Register each refusal once more before the queue, so that a refused handle
  // reaches free_handle at the fourth edge after the input register.
  logic                refusal_valid;
  logic [HANDLE_W-1:0] handle3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refusal_valid <= 1'b0;
    end else begin
      refusal_valid <= own_refuse2_q | (|ret_valid);
    end
  end

  always_ff @(posedge clk) begin
    handle3_q <= handle2_q;
  end

  // Free queue of FREE_DEPTH handles that shifts towards its head, entry 0, which is
  // the free_handle output register. A refusal or flush return is written behind the
  // last handle, after the shift of a pop in the same cycle.
  logic [FREE_DEPTH-1:0][HANDLE_W-1:0] free_entry;
  logic [COUNT_W-1:0]                  free_count_q;
  logic                                pop;
  logic                                push;
  logic [HANDLE_W-1:0]                 push_handle;
  logic [COUNT_W-1:0]                  push_place;

  assign pop = free_valid & free_ready;

  // The queue must take every refusal that is still in the pipeline. Count the queue,
  // each stage that may still refuse, and the descriptor that desc_ready may let in.
  logic [COUNT_W-1:0] potential;
  logic               flush_room;
  logic               flush_push;
  logic [1:0]         flush_bank;

  assign potential = free_count_q
                   + COUNT_W'(input_valid_q)
                   + COUNT_W'(routed_q | own_refuse_q)
                   + COUNT_W'(own_refuse2_q | (|ret_valid))
                   + COUNT_W'(refusal_valid)
                   + COUNT_W'(desc_ready);
  // A flush return does not count on the pop of the same cycle, which keeps
  // free_ready, an input late in the cycle, out of the slices' flush logic.
  assign flush_room = potential + 1'b1 <= COUNT_W'(FREE_DEPTH);

  // take one flush return in a cycle without a refusal, lowest bank first
  assign flush_bank = flush_valid[0] ? 2'd0 : (flush_valid[1] ? 2'd1 : (flush_valid[2] ? 2'd2 : 2'd3));
  assign flush_push = !refusal_valid & flush_room & (|flush_valid);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      flush_ready[b] = !refusal_valid & flush_room & flush_bank == 2'(b);
    end
  end

  // queue entries
  assign push = refusal_valid | flush_push;
  assign push_handle = refusal_valid ? handle3_q : flush_handle[flush_bank];
  assign push_place = free_count_q - COUNT_W'(pop);

  for (genvar e = 0; e < FREE_DEPTH; e++) begin : g_entry
    logic                written;
    logic [HANDLE_W-1:0] behind;
    logic                entry_clk;

    assign written = push & push_place == COUNT_W'(e);

    if (e == FREE_DEPTH - 1) begin : g_last
      assign behind = free_entry[e];
    end else begin : g_inner
      assign behind = free_entry[e + 1];
    end

    oru_clock_gate u_entry_gate (
      .clk(clk),
      .enable(pop | written),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      free_entry[e] <= written ? push_handle : behind;
    end
  end

  assign free_handle = free_entry[0];

  // count and output valid
  logic [COUNT_W-1:0] free_count_next;

  assign free_count_next = push_place + COUNT_W'(push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count_q <= '0;
      free_valid <= 1'b0;
      ev_freed <= 1'b0;
    end else begin
      free_count_q <= free_count_next;
      free_valid <= free_count_next != '0;
      ev_freed <= pop;
    end
  end

  // desc_ready falls while the queue could not take one more refusal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= !block & potential + COUNT_W'(flush_push) + 1'b1 <= COUNT_W'(FREE_DEPTH) + COUNT_W'(pop);
    end
  end

endmodule
