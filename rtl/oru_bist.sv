// March C- BIST controller

module oru_bist
  import oru_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              bist_mode,
  input  logic                              bist_start,
  output logic                              bist_done,
  output logic                              bist_fail,
  output logic [NUM_MACROS-1:0]             bist_result,
  output logic                              func_hold,

  // ring banks
  output logic [NUM_BANKS-1:0]              bank_bist_en,
  output logic [NUM_BANKS-1:0]              bank_a_bist_men,
  output logic [NUM_BANKS-1:0]              bank_a_bist_wen,
  output logic [NUM_BANKS-1:0]              bank_a_bist_ren,
  output logic [NUM_BANKS-1:0][ADDR_W-1:0]  bank_a_bist_addr,
  output logic [NUM_BANKS-1:0][WORD_W-1:0]  bank_a_bist_din,
  output logic [NUM_BANKS-1:0]              bank_b_bist_men,
  output logic [NUM_BANKS-1:0]              bank_b_bist_wen,
  output logic [NUM_BANKS-1:0]              bank_b_bist_ren,
  output logic [NUM_BANKS-1:0][ADDR_W-1:0]  bank_b_bist_addr,
  output logic [NUM_BANKS-1:0][WORD_W-1:0]  bank_b_bist_din,
  input  logic [NUM_BANKS-1:0][WORD_W-1:0]  bank_a_dout_q,
  input  logic [NUM_BANKS-1:0][WORD_W-1:0]  bank_b_dout_q,

  // calendar memories
  output logic [1:0]                        cal_bist_en,
  output logic [1:0]                        cal_bist_men,
  output logic [1:0]                        cal_bist_wen,
  output logic [1:0]                        cal_bist_ren,
  output logic [1:0][ADDR_W-1:0]            cal_bist_addr,
  output logic [1:0][WORD_W-1:0]            cal_bist_din,
  input  logic [1:0][WORD_W-1:0]            cal_dout_q
);

  typedef enum logic [2:0] {
    STATE_OFF,
    STATE_ENTER,
    STATE_READY,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE,
    STATE_LEAVE
  } state_t;

  // March C- elements, in order
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0_W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1_W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  state_t              state_q;
  state_t              state_d;
  logic [1:0]          guard_q;
  logic [1:0]          guard_d;
  logic                bist_en_q;
  logic                bist_en_d;
  logic                func_hold_q;

  // march position
  logic                pass_q;
  logic [2:0]          element_q;
  logic [ADDR_W-1:0]   index_q;
  logic                phase_q;
  logic                pass_d;
  logic [2:0]          element_d;
  logic [ADDR_W-1:0]   index_d;
  logic                phase_d;
  logic                two_ops;
  logic                descending;
  logic                last_op;

  // operation of this cycle
  logic                running;
  logic                op_men_a;
  logic                op_men_b;
  logic                op_read;
  logic                op_value;
  logic [ADDR_W-1:0]   op_addr;

  // compare pipeline
  logic                check1_a_q;
  logic                check1_b_q;
  logic                expect1_q;
  logic                check2_a_q;
  logic                check2_b_q;
  logic                expect2_q;
  logic [NUM_MACROS-1:0] mismatch;
  logic [NUM_MACROS-1:0] fail_q;
  logic                done_q;
  logic                fail_out_q;

  // decode the element shape
  assign two_ops = (element_q != ELEMENT_W0) & (element_q != ELEMENT_R0);
  assign descending = (element_q == ELEMENT_R0_W1_DOWN) | (element_q == ELEMENT_R1_W0_DOWN);
  assign last_op = pass_q & (element_q == ELEMENT_R0) & (&index_q);

  // read first, then write, at each address
  assign op_read = (element_q == ELEMENT_R0) | (two_ops & ~phase_q);

  // One data bit is the write background and the expected word of a read.
  always_comb begin
    case (element_q)
      ELEMENT_R0_W1_UP: op_value = phase_q;
      ELEMENT_R1_W0_UP: op_value = ~phase_q;
      ELEMENT_R0_W1_DOWN: op_value = phase_q;
      ELEMENT_R1_W0_DOWN: op_value = ~phase_q;
      default: op_value = 1'b0;
    endcase
  end

  // step through the march
  always_comb begin
    pass_d = pass_q;
    element_d = element_q;
    index_d = index_q;
    phase_d = phase_q;

    if (two_ops & ~phase_q) begin
      phase_d = 1'b1;
    end else begin
      phase_d = 1'b0;
      index_d = index_q + 1'b1;
      if (&index_q) begin
        if (element_q == ELEMENT_R0) begin
          element_d = ELEMENT_W0;
          pass_d = 1'b1;
        end else begin
          element_d = element_q + 1'b1;
        end
      end
    end
  end

  // sequence the mode, guard cycles and run
  always_comb begin
    state_d = state_q;
    guard_d = guard_q + 1'b1;
    bist_en_d = bist_en_q;

    case (state_q)
      STATE_OFF: begin
        guard_d = '0;
        if (bist_mode) begin
          state_d = STATE_ENTER;
        end
      end

      STATE_ENTER: begin
        if (guard_q == 2'd1) begin
          bist_en_d = 1'b1;
        end
        if (guard_q == 2'd3) begin
          state_d = STATE_READY;
        end
      end

      STATE_READY: begin
        guard_d = '0;
        if (!bist_mode) begin
          state_d = STATE_LEAVE;
        end else if (bist_start) begin
          state_d = STATE_RUN;
        end
      end

      STATE_RUN: begin
        guard_d = '0;
        if (!bist_mode) begin
          state_d = STATE_LEAVE;
        end else if (last_op) begin
          state_d = STATE_DRAIN;
        end
      end

      STATE_DRAIN: begin
        if (!bist_mode) begin
          guard_d = '0;
          state_d = STATE_LEAVE;
        end else if (guard_q == 2'd3) begin
          state_d = STATE_DONE;
        end
      end

      STATE_DONE: begin
        guard_d = '0;
        if (!bist_mode) begin
          state_d = STATE_LEAVE;
        end else if (!bist_start) begin
          state_d = STATE_READY;
        end
      end

      STATE_LEAVE: begin
        if (guard_q == 2'd1) begin
          bist_en_d = 1'b0;
        end
        if ((guard_q == 2'd3) & bist_mode) begin
          state_d = STATE_ENTER;
        end else if (guard_q == 2'd3) begin
          state_d = STATE_OFF;
        end
      end

      default: begin
        state_d = STATE_LEAVE;
        guard_d = '0;
      end
    endcase
  end

  // The hold rises at the first edge of bist_mode, taken from the pin, so
  // that grants stop at once. BIST_EN moves two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_OFF;
      guard_q <= '0;
      bist_en_q <= 1'b0;
      func_hold_q <= 1'b0;
    end else begin
      state_q <= state_d;
      guard_q <= guard_d;
      bist_en_q <= bist_en_d;
      func_hold_q <= (state_d != STATE_OFF);
    end
  end

  // advance the march position during a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
      element_q <= ELEMENT_W0;
      index_q <= '0;
      phase_q <= 1'b0;
    end else if (state_q == STATE_RUN) begin
      pass_q <= pass_d;
      element_q <= element_d;
      index_q <= index_d;
      phase_q <= phase_d;
    end else begin
      pass_q <= 1'b0;
      element_q <= ELEMENT_W0;
      index_q <= '0;
      phase_q <= 1'b0;
    end
  end

  // Issue one operation per cycle of the run, straight from the march
  // position. Pass 0 uses port A of every macro, pass 1 port B of the banks.
  assign running = state_q == STATE_RUN;
  assign op_men_a = running & ~pass_q;
  assign op_men_b = running & pass_q;
  assign op_addr = descending ? ~index_q : index_q;

  // follow each read to its capture flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_a_q <= 1'b0;
      check1_b_q <= 1'b0;
      expect1_q <= 1'b0;
      check2_a_q <= 1'b0;
      check2_b_q <= 1'b0;
      expect2_q <= 1'b0;
    end else begin
      check1_a_q <= op_men_a & op_read;
      check1_b_q <= op_men_b & op_read;
      expect1_q <= op_value;
      check2_a_q <= check1_a_q;
      check2_b_q <= check1_b_q;
      expect2_q <= expect1_q;
    end
  end

  // compare against the solid background
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_compare
    logic a_bad;
    logic b_bad;

    assign a_bad = expect2_q ? ~&bank_a_dout_q[b] : |bank_a_dout_q[b];
    assign b_bad = expect2_q ? ~&bank_b_dout_q[b] : |bank_b_dout_q[b];
    assign mismatch[b] = (check2_a_q & a_bad) | (check2_b_q & b_bad);
  end

  for (genvar c = 0; c < 2; c++) begin : g_cal_compare
    logic a_bad;

    assign a_bad = expect2_q ? ~&cal_dout_q[c] : |cal_dout_q[c];
    assign mismatch[NUM_BANKS + c] = check2_a_q & a_bad;
  end

  // Collect failures from the start of a run. The failing macros stay
  // visible until the next run starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
      done_q <= 1'b0;
      fail_out_q <= 1'b0;
    end else begin
      if ((state_q == STATE_READY) & (state_d == STATE_RUN)) begin
        fail_q <= '0;
      end else if ((state_q == STATE_RUN) | (state_q == STATE_DRAIN)) begin
        fail_q <= fail_q | mismatch;
      end

      done_q <= (state_d == STATE_DONE);
      fail_out_q <= (state_d == STATE_DONE) & (|fail_q);
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_out_q;
  assign bist_result = fail_q;
  assign func_hold = func_hold_q;

  // fan the operation out to every macro
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_ports
    assign bank_bist_en[b] = bist_en_q;
    assign bank_a_bist_men[b] = op_men_a;
    assign bank_a_bist_wen[b] = ~op_read;
    assign bank_a_bist_ren[b] = op_read;
    assign bank_a_bist_addr[b] = op_addr;
    assign bank_a_bist_din[b] = {WORD_W{op_value}};
    assign bank_b_bist_men[b] = op_men_b;
    assign bank_b_bist_wen[b] = ~op_read;
    assign bank_b_bist_ren[b] = op_read;
    assign bank_b_bist_addr[b] = op_addr;
    assign bank_b_bist_din[b] = {WORD_W{op_value}};
  end

  for (genvar c = 0; c < 2; c++) begin : g_cal_ports
    assign cal_bist_en[c] = bist_en_q;
    assign cal_bist_men[c] = op_men_a;
    assign cal_bist_wen[c] = ~op_read;
    assign cal_bist_ren[c] = op_read;
    assign cal_bist_addr[c] = op_addr;
    assign cal_bist_din[c] = {WORD_W{op_value}};
  end

endmodule
