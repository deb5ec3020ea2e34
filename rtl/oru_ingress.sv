// Descriptor ingress and free-buffer queue

module oru_ingress
  import oru_pkg::*;
#(
  parameter int NUM_STREAMS = MAX_STREAMS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               block,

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
  input  logic [NUM_BANKS-1:0][HANDLE_W-1:0] ret_handle,
  input  logic [NUM_BANKS-1:0]               flush_valid,
  input  logic [NUM_BANKS-1:0][HANDLE_W-1:0] flush_handle,
  output logic [NUM_BANKS-1:0]               flush_ready,

  // events
  output logic                               ev_refused,
  output logic                               ev_freed
);

  localparam int FREE_DEPTH = 16;
  localparam int POINTER_W = 4;
  localparam int COUNT_W = 6;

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
  logic [SEQ_W-1:0]    input_seq;
  logic [HANDLE_W-1:0] input_handle;
  logic [LEN_W-1:0]    input_len;
  logic [CLASS_W-1:0]  input_class;
  logic                in_range;

  assign input_stream = input_data_q[49:44];
  assign input_seq = input_data_q[43:28];
  assign input_handle = input_data_q[27:14];
  assign input_len = input_data_q[13:3];
  assign input_class = input_data_q[2:0];
  assign in_range = int'(input_stream) < NUM_STREAMS;

  // Route to the slice of stream[1:0]. The bus leaves the input register directly,
  // since it crosses the die to the slice registers in the four corners.
  logic                routed_q;
  logic                own_refuse_q;
  logic [HANDLE_W-1:0] own_handle_q;
  logic                own_refuse2_q;
  logic [HANDLE_W-1:0] own_handle2_q;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      ing_valid[b] = input_valid_q & in_range & input_stream[BANK_W-1:0] == BANK_W'(b);
    end
  end

  assign ing_local = input_stream[STREAM_W-1:BANK_W];
  assign ing_seq = input_seq;
  assign ing_handle = input_handle;
  assign ing_len = input_len;
  assign ing_class = input_class;

  // refuse a stream that does not exist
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
    own_handle_q <= input_handle;
    own_handle2_q <= own_handle_q;
  end

  assign ev_refused = own_refuse_q;

  // Own refusals are delayed to the slices' refusal latency, so that at most one
  // refusal a cycle reaches the queue.
  logic                refusal_valid;
  logic [HANDLE_W-1:0] refusal_handle;

  always_comb begin
    refusal_valid = own_refuse2_q;
    refusal_handle = own_refuse2_q ? own_handle2_q : '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      refusal_valid = refusal_valid | ret_valid[b];
      refusal_handle = refusal_handle | (ret_valid[b] ? ret_handle[b] : '0);
    end
  end

  // free queue state
  logic [HANDLE_W-1:0]  free_memory [FREE_DEPTH];
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [COUNT_W-1:0]   free_count_q;
  logic                 pop;

  assign pop = free_count_q != '0 & (!free_valid | free_ready);

  // The queue must take every refusal that is still in the pipeline. Count the queue,
  // each stage that may still refuse, and the descriptor that desc_ready may let in.
  logic [COUNT_W-1:0] potential;
  logic               flush_room;
  logic               flush_push;
  logic [NUM_BANKS-1:0] flush_first;
  logic [HANDLE_W-1:0]  flush_word;

  assign potential = free_count_q
                   + COUNT_W'(input_valid_q)
                   + COUNT_W'(routed_q | own_refuse_q)
                   + COUNT_W'(refusal_valid)
                   + COUNT_W'(desc_ready);
  assign flush_room = potential + 1'b1 <= COUNT_W'(FREE_DEPTH) + COUNT_W'(pop);

  // take one flush return in a cycle without a refusal, lowest bank first
  assign flush_first = flush_valid & ~(flush_valid - 1'b1);
  assign flush_push = !refusal_valid & flush_room & (|flush_valid);
  assign flush_ready = (!refusal_valid & flush_room) ? flush_first : '0;

  always_comb begin
    flush_word = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      flush_word = flush_word | (flush_first[b] ? flush_handle[b] : '0);
    end
  end

  // free queue
  logic                push;
  logic [HANDLE_W-1:0] push_handle;

  assign push = refusal_valid | flush_push;
  assign push_handle = refusal_valid ? refusal_handle : flush_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      free_count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      free_count_q <= free_count_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      free_memory[write_pointer_q] <= push_handle;
    end
  end

  // output register of the free-buffer port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      ev_freed <= 1'b0;
    end else begin
      if (pop) begin
        free_valid <= 1'b1;
      end else if (free_ready) begin
        free_valid <= 1'b0;
      end
      ev_freed <= free_valid & free_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      free_handle <= free_memory[read_pointer_q];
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
