// Crochet-ORU top

module oru
  import oru_pkg::*;
#(
  parameter int NUM_STREAMS = 40
) (
  // clocks and resets
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,

  // descriptors
  input  logic                       desc_valid,
  output logic                       desc_ready,
  input  logic [DESC_W-1:0]          desc_data,

  // free buffers
  output logic                       free_valid,
  input  logic                       free_ready,
  output logic [HANDLE_W-1:0]        free_handle,

  // releases
  output logic [NUM_PORTS-1:0]       rel_valid,
  output logic [NUM_PORTS*REL_W-1:0] rel_data,
  output logic                       rel_ready,
  input  logic [NUM_PORTS-1:0]       rel_credit,

  // time
  input  logic [63:0]                time_ns,

  // AHB-Lite
  input  logic                       hsel,
  input  logic [15:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic                       hreadyout,
  output logic                       hresp,
  output logic [31:0]                hrdata,

  // BIST
  input  logic                       bist_mode,
  input  logic                       bist_start,
  output logic                       bist_done,
  output logic                       bist_fail,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  // The flow stitches the scan chains, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                scan_out
);

  // reset synchronisers
  // Each reset reaches only its own clock domain. The other half of the bridge
  // learns of it through core_up or host_down and goes down at its own edge.
  logic core_reset_n;
  logic host_reset_n;

  oru_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  oru_reset_sync u_host_rst_sync (
    .clk(hclk),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_out_n(host_reset_n)
  );

  // release side ready
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rel_ready <= 1'b0;
    end else begin
      rel_ready <= 1'b1;
    end
  end

  // test controls
  logic clock_gate_test;

  assign clock_gate_test = scan_en | test_mode;
  assign scan_out = '0;

  // matcher enable
  logic func_hold;
  logic matcher_enable;

  assign matcher_enable = rel_ready & ~func_hold;

  // ingress and slices
  logic [NUM_BANKS-1:0]               ing_valid;
  logic [LOCAL_W-1:0]                 ing_local;
  logic [SEQ_W-1:0]                   ing_seq;
  logic [HANDLE_W-1:0]                ing_handle;
  logic [LEN_W-1:0]                   ing_len;
  logic [CLASS_W-1:0]                 ing_class;
  logic [NUM_BANKS-1:0]               ret_valid;
  logic [NUM_BANKS-1:0]               flush_valid;
  logic [NUM_BANKS-1:0][HANDLE_W-1:0] flush_handle;
  logic [NUM_BANKS-1:0]               flush_ready;
  logic                               ev_ingress_refused;
  logic                               ev_freed;

  // slice events
  logic [NUM_BANKS-1:0]             ev_accept;
  logic [NUM_BANKS-1:0]             ev_duplicate;
  logic [NUM_BANKS-1:0]             ev_out_of_window;
  logic [NUM_BANKS-1:0]             ev_refused;
  logic [NUM_BANKS-1:0]             ev_skip;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] ev_skip_count;
  logic [NUM_BANKS-1:0]             ev_resync;
  logic [NUM_BANKS-1:0]             ev_integrity;

  // stream configuration and state
  logic [MAX_STREAMS-1:0]                             cfg_enable;
  logic [MAX_STREAMS-1:0][SEQ_W-1:0]                  expected;
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0]            bank_cfg_enable;
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0][SEQ_W-1:0] bank_expected;
  logic                                               loss_tick;
  logic [3:0]                                         loss_limit;
  logic [NUM_BANKS-1:0]                               flush_start;
  logic [LOCAL_W-1:0]                                 flush_local;
  logic [NUM_BANKS-1:0]                               flush_busy;

  // requests and grants
  logic [MAX_STREAMS-1:0]                               req_valid;
  logic [MAX_STREAMS-1:0][CLASS_W-1:0]                  req_class;
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0]              bank_req_valid;
  logic [NUM_BANKS-1:0][LOCAL_STREAMS-1:0][CLASS_W-1:0] bank_req_class;
  logic [NUM_BANKS-1:0]                                 refill_urgent;
  logic [NUM_BANKS-1:0]                                 bank_grant_valid;
  logic [NUM_BANKS-1:0][LOCAL_W-1:0]                    bank_grant_local;
  logic [NUM_PORTS-1:0]                                 port_grant_valid;
  logic [NUM_PORTS-1:0][BANK_W-1:0]                     port_grant_bank;
  logic [NUM_BANKS-1:0][HANDLE_W-1:0]                   bank_rel_handle;
  logic [NUM_BANKS-1:0][LEN_W-1:0]                      bank_rel_len;
  logic [NUM_BANKS-1:0][CLASS_W-1:0]                    bank_rel_class;
  logic [NUM_BANKS-1:0][STREAM_W-1:0]                   bank_rel_stream;

  // windows and credits
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]      gate_open;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][1:0] gate_sel;
  logic [NUM_PORTS-1:0][WIN_W-1:0]            gate_short;
  logic [NUM_PORTS-1:0][WIN_W-1:0]            gate_long;
  logic [NUM_PORTS-1:0][WIN_W-1:0]            gate_base;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]      win_open;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][1:0] win_sel;
  logic [NUM_PORTS-1:0][WIN_W-1:0]            win_short;
  logic [NUM_PORTS-1:0][WIN_W-1:0]            win_long;
  logic [NUM_PORTS-1:0][WIN_W-1:0]            win_base;
  logic [NUM_PORTS-1:0]                       port_ok;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0]         credits;
  logic                                       ev_credit_overflow;
  logic [NUM_PORTS-1:0]                       ev_release;

  // calendar control and host channel
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] admin_last;
  logic [NUM_PORTS-1:0][63:0]        admin_base;
  logic [NUM_PORTS-1:0]              change_req;
  logic [NUM_PORTS-1:0]              change_pending;
  logic [NUM_PORTS-1:0]              oper_valid;
  logic [NUM_PORTS-1:0]              oper_sel;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] oper_last;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] oper_entry;
  logic                              host_req;
  logic                              host_write;
  logic                              host_oper;
  logic [PORT_W-1:0]                 host_port;
  logic [ENTRY_W-1:0]                host_entry;
  logic [31:0]                       host_wdata;
  logic                              host_ack;
  logic [31:0]                       host_rdata;
  logic                              host_error;

  // bridge
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_toggle;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        core_up;
  logic        host_down;

  // ring banks, functional side
  logic [NUM_BANKS-1:0]             bank_a_men;
  logic [NUM_BANKS-1:0]             bank_a_wen;
  logic [NUM_BANKS-1:0][ADDR_W-1:0] bank_a_addr;
  logic [NUM_BANKS-1:0][WORD_W-1:0] bank_a_din;
  logic [NUM_BANKS-1:0][WORD_W-1:0] bank_a_dout_q;
  logic [NUM_BANKS-1:0]             bank_b_men;
  logic [NUM_BANKS-1:0]             bank_b_ren;
  logic [NUM_BANKS-1:0][ADDR_W-1:0] bank_b_addr;
  logic [NUM_BANKS-1:0][WORD_W-1:0] bank_b_dout_q;

  // ring banks, BIST side
  logic [NUM_BANKS-1:0]             bank_bist_en;
  logic [NUM_BANKS-1:0]             bank_a_bist_men;
  logic [NUM_BANKS-1:0]             bank_a_bist_wen;
  logic [NUM_BANKS-1:0]             bank_a_bist_ren;
  logic [NUM_BANKS-1:0][ADDR_W-1:0] bank_a_bist_addr;
  logic [NUM_BANKS-1:0][WORD_W-1:0] bank_a_bist_din;
  logic [NUM_BANKS-1:0]             bank_b_bist_men;
  logic [NUM_BANKS-1:0]             bank_b_bist_wen;
  logic [NUM_BANKS-1:0]             bank_b_bist_ren;
  logic [NUM_BANKS-1:0][ADDR_W-1:0] bank_b_bist_addr;
  logic [NUM_BANKS-1:0][WORD_W-1:0] bank_b_bist_din;

  // calendar memories
  logic [1:0]             cal_men;
  logic [1:0]             cal_wen;
  logic [1:0][ADDR_W-1:0] cal_addr;
  logic [1:0][WORD_W-1:0] cal_din;
  logic [1:0][WORD_W-1:0] cal_dout_q;
  logic [1:0]             cal_bist_en;
  logic [1:0]             cal_bist_men;
  logic [1:0]             cal_bist_wen;
  logic [1:0]             cal_bist_ren;
  logic [1:0][ADDR_W-1:0] cal_bist_addr;
  logic [1:0][WORD_W-1:0] cal_bist_din;
  logic [NUM_MACROS-1:0]  bist_result;

  // interleave the streams over the banks, s = {local, bank}
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_map
    for (genvar l = 0; l < LOCAL_STREAMS; l++) begin : g_local_map
      assign bank_cfg_enable[b][l] = cfg_enable[NUM_BANKS * l + b];
      assign expected[NUM_BANKS * l + b] = bank_expected[b][l];
      assign req_valid[NUM_BANKS * l + b] = bank_req_valid[b][l];
      assign req_class[NUM_BANKS * l + b] = bank_req_class[b][l];
    end

    assign bank_rel_stream[b] = {bank_grant_local[b], BANK_W'(b)};
  end

  // ingress
  oru_ingress #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .block(func_hold),
    .scan_en(clock_gate_test),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .free_valid(free_valid),
    .free_handle(free_handle),
    .free_ready(free_ready),
    .ing_valid(ing_valid),
    .ing_local(ing_local),
    .ing_seq(ing_seq),
    .ing_handle(ing_handle),
    .ing_len(ing_len),
    .ing_class(ing_class),
    .ret_valid(ret_valid),
    .flush_valid(flush_valid),
    .flush_handle(flush_handle),
    .flush_ready(flush_ready),
    .ev_refused(ev_ingress_refused),
    .ev_freed(ev_freed)
  );

  // slices
  oru_slice #(
    .BANK(0),
    .NUM_STREAMS(NUM_STREAMS)
  ) u_slice0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .hold(func_hold),
    .scan_en(clock_gate_test),
    .ing_valid(ing_valid[0]),
    .ing_local(ing_local),
    .ing_seq(ing_seq),
    .ing_handle(ing_handle),
    .ing_len(ing_len),
    .ing_class(ing_class),
    .ret_valid(ret_valid[0]),
    .ev_accept(ev_accept[0]),
    .ev_duplicate(ev_duplicate[0]),
    .ev_out_of_window(ev_out_of_window[0]),
    .ev_refused(ev_refused[0]),
    .ev_skip(ev_skip[0]),
    .ev_skip_count(ev_skip_count[0]),
    .ev_resync(ev_resync[0]),
    .ev_integrity(ev_integrity[0]),
    .flush_valid(flush_valid[0]),
    .flush_handle(flush_handle[0]),
    .flush_ready(flush_ready[0]),
    .flush_start(flush_start[0]),
    .flush_local(flush_local),
    .flush_busy(flush_busy[0]),
    .cfg_enable(bank_cfg_enable[0]),
    .loss_tick(loss_tick),
    .loss_limit(loss_limit),
    .win_open(win_open),
    .win_sel(win_sel),
    .win_short(win_short),
    .win_long(win_long),
    .win_base(win_base),
    .port_ok(port_ok),
    .req_valid(bank_req_valid[0]),
    .req_class(bank_req_class[0]),
    .grant_valid(bank_grant_valid[0]),
    .grant_local(bank_grant_local[0]),
    .rel_handle(bank_rel_handle[0]),
    .rel_len(bank_rel_len[0]),
    .rel_class(bank_rel_class[0]),
    .refill_urgent(refill_urgent[0]),
    .expected(bank_expected[0]),
    .a_men(bank_a_men[0]),
    .a_wen(bank_a_wen[0]),
    .a_addr(bank_a_addr[0]),
    .a_din(bank_a_din[0]),
    .b_men(bank_b_men[0]),
    .b_ren(bank_b_ren[0]),
    .b_addr(bank_b_addr[0]),
    .b_dout_q(bank_b_dout_q[0])
  );

  oru_slice #(
    .BANK(1),
    .NUM_STREAMS(NUM_STREAMS)
  ) u_slice1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .hold(func_hold),
    .scan_en(clock_gate_test),
    .ing_valid(ing_valid[1]),
    .ing_local(ing_local),
    .ing_seq(ing_seq),
    .ing_handle(ing_handle),
    .ing_len(ing_len),
    .ing_class(ing_class),
    .ret_valid(ret_valid[1]),
    .ev_accept(ev_accept[1]),
    .ev_duplicate(ev_duplicate[1]),
    .ev_out_of_window(ev_out_of_window[1]),
    .ev_refused(ev_refused[1]),
    .ev_skip(ev_skip[1]),
    .ev_skip_count(ev_skip_count[1]),
    .ev_resync(ev_resync[1]),
    .ev_integrity(ev_integrity[1]),
    .flush_valid(flush_valid[1]),
    .flush_handle(flush_handle[1]),
    .flush_ready(flush_ready[1]),
    .flush_start(flush_start[1]),
    .flush_local(flush_local),
    .flush_busy(flush_busy[1]),
    .cfg_enable(bank_cfg_enable[1]),
    .loss_tick(loss_tick),
    .loss_limit(loss_limit),
    .win_open(win_open),
    .win_sel(win_sel),
    .win_short(win_short),
    .win_long(win_long),
    .win_base(win_base),
    .port_ok(port_ok),
    .req_valid(bank_req_valid[1]),
    .req_class(bank_req_class[1]),
    .grant_valid(bank_grant_valid[1]),
    .grant_local(bank_grant_local[1]),
    .rel_handle(bank_rel_handle[1]),
    .rel_len(bank_rel_len[1]),
    .rel_class(bank_rel_class[1]),
    .refill_urgent(refill_urgent[1]),
    .expected(bank_expected[1]),
    .a_men(bank_a_men[1]),
    .a_wen(bank_a_wen[1]),
    .a_addr(bank_a_addr[1]),
    .a_din(bank_a_din[1]),
    .b_men(bank_b_men[1]),
    .b_ren(bank_b_ren[1]),
    .b_addr(bank_b_addr[1]),
    .b_dout_q(bank_b_dout_q[1])
  );

  oru_slice #(
    .BANK(2),
    .NUM_STREAMS(NUM_STREAMS)
  ) u_slice2 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .hold(func_hold),
    .scan_en(clock_gate_test),
    .ing_valid(ing_valid[2]),
    .ing_local(ing_local),
    .ing_seq(ing_seq),
    .ing_handle(ing_handle),
    .ing_len(ing_len),
    .ing_class(ing_class),
    .ret_valid(ret_valid[2]),
    .ev_accept(ev_accept[2]),
    .ev_duplicate(ev_duplicate[2]),
    .ev_out_of_window(ev_out_of_window[2]),
    .ev_refused(ev_refused[2]),
    .ev_skip(ev_skip[2]),
    .ev_skip_count(ev_skip_count[2]),
    .ev_resync(ev_resync[2]),
    .ev_integrity(ev_integrity[2]),
    .flush_valid(flush_valid[2]),
    .flush_handle(flush_handle[2]),
    .flush_ready(flush_ready[2]),
    .flush_start(flush_start[2]),
    .flush_local(flush_local),
    .flush_busy(flush_busy[2]),
    .cfg_enable(bank_cfg_enable[2]),
    .loss_tick(loss_tick),
    .loss_limit(loss_limit),
    .win_open(win_open),
    .win_sel(win_sel),
    .win_short(win_short),
    .win_long(win_long),
    .win_base(win_base),
    .port_ok(port_ok),
    .req_valid(bank_req_valid[2]),
    .req_class(bank_req_class[2]),
    .grant_valid(bank_grant_valid[2]),
    .grant_local(bank_grant_local[2]),
    .rel_handle(bank_rel_handle[2]),
    .rel_len(bank_rel_len[2]),
    .rel_class(bank_rel_class[2]),
    .refill_urgent(refill_urgent[2]),
    .expected(bank_expected[2]),
    .a_men(bank_a_men[2]),
    .a_wen(bank_a_wen[2]),
    .a_addr(bank_a_addr[2]),
    .a_din(bank_a_din[2]),
    .b_men(bank_b_men[2]),
    .b_ren(bank_b_ren[2]),
    .b_addr(bank_b_addr[2]),
    .b_dout_q(bank_b_dout_q[2])
  );

  oru_slice #(
    .BANK(3),
    .NUM_STREAMS(NUM_STREAMS)
  ) u_slice3 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .hold(func_hold),
    .scan_en(clock_gate_test),
    .ing_valid(ing_valid[3]),
    .ing_local(ing_local),
    .ing_seq(ing_seq),
    .ing_handle(ing_handle),
    .ing_len(ing_len),
    .ing_class(ing_class),
    .ret_valid(ret_valid[3]),
    .ev_accept(ev_accept[3]),
    .ev_duplicate(ev_duplicate[3]),
    .ev_out_of_window(ev_out_of_window[3]),
    .ev_refused(ev_refused[3]),
    .ev_skip(ev_skip[3]),
    .ev_skip_count(ev_skip_count[3]),
    .ev_resync(ev_resync[3]),
    .ev_integrity(ev_integrity[3]),
    .flush_valid(flush_valid[3]),
    .flush_handle(flush_handle[3]),
    .flush_ready(flush_ready[3]),
    .flush_start(flush_start[3]),
    .flush_local(flush_local),
    .flush_busy(flush_busy[3]),
    .cfg_enable(bank_cfg_enable[3]),
    .loss_tick(loss_tick),
    .loss_limit(loss_limit),
    .win_open(win_open),
    .win_sel(win_sel),
    .win_short(win_short),
    .win_long(win_long),
    .win_base(win_base),
    .port_ok(port_ok),
    .req_valid(bank_req_valid[3]),
    .req_class(bank_req_class[3]),
    .grant_valid(bank_grant_valid[3]),
    .grant_local(bank_grant_local[3]),
    .rel_handle(bank_rel_handle[3]),
    .rel_len(bank_rel_len[3]),
    .rel_class(bank_rel_class[3]),
    .refill_urgent(refill_urgent[3]),
    .expected(bank_expected[3]),
    .a_men(bank_a_men[3]),
    .a_wen(bank_a_wen[3]),
    .a_addr(bank_a_addr[3]),
    .a_din(bank_a_din[3]),
    .b_men(bank_b_men[3]),
    .b_ren(bank_b_ren[3]),
    .b_addr(bank_b_addr[3]),
    .b_dout_q(bank_b_dout_q[3])
  );

  // matcher
  oru_matcher u_matcher (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .enable(matcher_enable),
    .req_valid(req_valid),
    .req_class(req_class),
    .refill_urgent(refill_urgent),
    .bank_grant_valid(bank_grant_valid),
    .bank_grant_local(bank_grant_local),
    .port_grant_valid(port_grant_valid),
    .port_grant_bank(port_grant_bank),
    .bank_rel_len(bank_rel_len),
    .gate_open(gate_open),
    .gate_sel(gate_sel),
    .gate_short(gate_short),
    .gate_long(gate_long),
    .gate_base(gate_base),
    .win_open(win_open),
    .win_sel(win_sel),
    .win_short(win_short),
    .win_long(win_long),
    .win_base(win_base),
    .port_ok(port_ok),
    .rel_credit(rel_credit),
    .credits(credits),
    .ev_credit_overflow(ev_credit_overflow),
    .ev_release(ev_release)
  );

  // release ports
  oru_release u_release (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_grant_valid(port_grant_valid),
    .port_grant_bank(port_grant_bank),
    .bank_rel_handle(bank_rel_handle),
    .bank_rel_len(bank_rel_len),
    .bank_rel_class(bank_rel_class),
    .bank_rel_stream(bank_rel_stream),
    .rel_valid(rel_valid),
    .rel_data(rel_data)
  );

  // gate calendar
  oru_calendar u_calendar (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .hold(func_hold),
    .clock_gate_test(clock_gate_test),
    .time_ns(time_ns),
    .admin_last(admin_last),
    .admin_base(admin_base),
    .change_req(change_req),
    .change_pending(change_pending),
    .oper_valid(oper_valid),
    .oper_sel(oper_sel),
    .oper_last(oper_last),
    .oper_entry(oper_entry),
    .host_req(host_req),
    .host_write(host_write),
    .host_oper(host_oper),
    .host_port(host_port),
    .host_entry(host_entry),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .host_error(host_error),
    .gate_open(gate_open),
    .gate_sel(gate_sel),
    .gate_short(gate_short),
    .gate_long(gate_long),
    .gate_base(gate_base),
    .cal_men(cal_men),
    .cal_wen(cal_wen),
    .cal_addr(cal_addr),
    .cal_din(cal_din),
    .cal_dout_q(cal_dout_q)
  );

  // registers, core side of the bridge
  oru_regs #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .clock_gate_test(clock_gate_test),
    .host_down(host_down),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .resp_toggle(resp_toggle),
    .resp_rdata(resp_rdata),
    .resp_error(resp_error),
    .core_up(core_up),
    .cfg_enable(cfg_enable),
    .expected(expected),
    .loss_tick(loss_tick),
    .loss_limit(loss_limit),
    .flush_start(flush_start),
    .flush_local(flush_local),
    .flush_busy(flush_busy),
    .admin_last(admin_last),
    .admin_base(admin_base),
    .change_req(change_req),
    .change_pending(change_pending),
    .oper_valid(oper_valid),
    .oper_sel(oper_sel),
    .oper_last(oper_last),
    .oper_entry(oper_entry),
    .host_req(host_req),
    .host_write(host_write),
    .host_oper(host_oper),
    .host_port(host_port),
    .host_entry(host_entry),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .host_error(host_error),
    .ev_accept(ev_accept),
    .ev_duplicate(ev_duplicate),
    .ev_out_of_window(ev_out_of_window),
    .ev_refused(ev_refused),
    .ev_ingress_refused(ev_ingress_refused),
    .ev_skip(ev_skip),
    .ev_skip_count(ev_skip_count),
    .ev_resync(ev_resync),
    .ev_integrity(ev_integrity),
    .ev_freed(ev_freed),
    .ev_credit_overflow(ev_credit_overflow),
    .ev_release(ev_release),
    .credits(credits),
    .bist_mode(func_hold),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_result(bist_result)
  );

  // AHB-Lite slave, hclk side of the bridge
  oru_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(host_reset_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .core_up(core_up),
    .host_down(host_down),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .resp_toggle(resp_toggle),
    .resp_rdata(resp_rdata),
    .resp_error(resp_error)
  );

  // BIST
  oru_bist u_bist (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_result(bist_result),
    .func_hold(func_hold),
    .bank_bist_en(bank_bist_en),
    .bank_a_bist_men(bank_a_bist_men),
    .bank_a_bist_wen(bank_a_bist_wen),
    .bank_a_bist_ren(bank_a_bist_ren),
    .bank_a_bist_addr(bank_a_bist_addr),
    .bank_a_bist_din(bank_a_bist_din),
    .bank_b_bist_men(bank_b_bist_men),
    .bank_b_bist_wen(bank_b_bist_wen),
    .bank_b_bist_ren(bank_b_bist_ren),
    .bank_b_bist_addr(bank_b_bist_addr),
    .bank_b_bist_din(bank_b_bist_din),
    .bank_a_dout_q(bank_a_dout_q),
    .bank_b_dout_q(bank_b_dout_q),
    .cal_bist_en(cal_bist_en),
    .cal_bist_men(cal_bist_men),
    .cal_bist_wen(cal_bist_wen),
    .cal_bist_ren(cal_bist_ren),
    .cal_bist_addr(cal_bist_addr),
    .cal_bist_din(cal_bist_din),
    .cal_dout_q(cal_dout_q)
  );

  // ring banks
  // Port A only writes and port B only reads in functional mode.
  oru_sram_2p u_bank0 (
    .clk(core_clk),
    .func_hold(func_hold),
    .a_men(bank_a_men[0]),
    .a_wen(bank_a_wen[0]),
    .a_ren(1'b0),
    .a_addr(bank_a_addr[0]),
    .a_din(bank_a_din[0]),
    .b_men(bank_b_men[0]),
    .b_wen(1'b0),
    .b_ren(bank_b_ren[0]),
    .b_addr(bank_b_addr[0]),
    .b_din('0),
    .a_dout_q(bank_a_dout_q[0]),
    .b_dout_q(bank_b_dout_q[0]),
    .bist_en(bank_bist_en[0]),
    .a_bist_men(bank_a_bist_men[0]),
    .a_bist_wen(bank_a_bist_wen[0]),
    .a_bist_ren(bank_a_bist_ren[0]),
    .a_bist_addr(bank_a_bist_addr[0]),
    .a_bist_din(bank_a_bist_din[0]),
    .b_bist_men(bank_b_bist_men[0]),
    .b_bist_wen(bank_b_bist_wen[0]),
    .b_bist_ren(bank_b_bist_ren[0]),
    .b_bist_addr(bank_b_bist_addr[0]),
    .b_bist_din(bank_b_bist_din[0])
  );

  oru_sram_2p u_bank1 (
    .clk(core_clk),
    .func_hold(func_hold),
    .a_men(bank_a_men[1]),
    .a_wen(bank_a_wen[1]),
    .a_ren(1'b0),
    .a_addr(bank_a_addr[1]),
    .a_din(bank_a_din[1]),
    .b_men(bank_b_men[1]),
    .b_wen(1'b0),
    .b_ren(bank_b_ren[1]),
    .b_addr(bank_b_addr[1]),
    .b_din('0),
    .a_dout_q(bank_a_dout_q[1]),
    .b_dout_q(bank_b_dout_q[1]),
    .bist_en(bank_bist_en[1]),
    .a_bist_men(bank_a_bist_men[1]),
    .a_bist_wen(bank_a_bist_wen[1]),
    .a_bist_ren(bank_a_bist_ren[1]),
    .a_bist_addr(bank_a_bist_addr[1]),
    .a_bist_din(bank_a_bist_din[1]),
    .b_bist_men(bank_b_bist_men[1]),
    .b_bist_wen(bank_b_bist_wen[1]),
    .b_bist_ren(bank_b_bist_ren[1]),
    .b_bist_addr(bank_b_bist_addr[1]),
    .b_bist_din(bank_b_bist_din[1])
  );

  oru_sram_2p u_bank2 (
    .clk(core_clk),
    .func_hold(func_hold),
    .a_men(bank_a_men[2]),
    .a_wen(bank_a_wen[2]),
    .a_ren(1'b0),
    .a_addr(bank_a_addr[2]),
    .a_din(bank_a_din[2]),
    .b_men(bank_b_men[2]),
    .b_wen(1'b0),
    .b_ren(bank_b_ren[2]),
    .b_addr(bank_b_addr[2]),
    .b_din('0),
    .a_dout_q(bank_a_dout_q[2]),
    .b_dout_q(bank_b_dout_q[2]),
    .bist_en(bank_bist_en[2]),
    .a_bist_men(bank_a_bist_men[2]),
    .a_bist_wen(bank_a_bist_wen[2]),
    .a_bist_ren(bank_a_bist_ren[2]),
    .a_bist_addr(bank_a_bist_addr[2]),
    .a_bist_din(bank_a_bist_din[2]),
    .b_bist_men(bank_b_bist_men[2]),
    .b_bist_wen(bank_b_bist_wen[2]),
    .b_bist_ren(bank_b_bist_ren[2]),
    .b_bist_addr(bank_b_bist_addr[2]),
    .b_bist_din(bank_b_bist_din[2])
  );

  oru_sram_2p u_bank3 (
    .clk(core_clk),
    .func_hold(func_hold),
    .a_men(bank_a_men[3]),
    .a_wen(bank_a_wen[3]),
    .a_ren(1'b0),
    .a_addr(bank_a_addr[3]),
    .a_din(bank_a_din[3]),
    .b_men(bank_b_men[3]),
    .b_wen(1'b0),
    .b_ren(bank_b_ren[3]),
    .b_addr(bank_b_addr[3]),
    .b_din('0),
    .a_dout_q(bank_a_dout_q[3]),
    .b_dout_q(bank_b_dout_q[3]),
    .bist_en(bank_bist_en[3]),
    .a_bist_men(bank_a_bist_men[3]),
    .a_bist_wen(bank_a_bist_wen[3]),
    .a_bist_ren(bank_a_bist_ren[3]),
    .a_bist_addr(bank_a_bist_addr[3]),
    .a_bist_din(bank_a_bist_din[3]),
    .b_bist_men(bank_b_bist_men[3]),
    .b_bist_wen(bank_b_bist_wen[3]),
    .b_bist_ren(bank_b_bist_ren[3]),
    .b_bist_addr(bank_b_bist_addr[3]),
    .b_bist_din(bank_b_bist_din[3])
  );

  // calendar memories
  oru_sram_1p u_cal_a (
    .clk(core_clk),
    .func_hold(func_hold),
    .a_men(cal_men[0]),
    .a_wen(cal_wen[0]),
    .a_ren(~cal_wen[0]),
    .a_addr(cal_addr[0]),
    .a_din(cal_din[0]),
    .a_dout_q(cal_dout_q[0]),
    .bist_en(cal_bist_en[0]),
    .a_bist_men(cal_bist_men[0]),
    .a_bist_wen(cal_bist_wen[0]),
    .a_bist_ren(cal_bist_ren[0]),
    .a_bist_addr(cal_bist_addr[0]),
    .a_bist_din(cal_bist_din[0])
  );

  oru_sram_1p u_cal_b (
    .clk(core_clk),
    .func_hold(func_hold),
    .a_men(cal_men[1]),
    .a_wen(cal_wen[1]),
    .a_ren(~cal_wen[1]),
    .a_addr(cal_addr[1]),
    .a_din(cal_din[1]),
    .a_dout_q(cal_dout_q[1]),
    .bist_en(cal_bist_en[1]),
    .a_bist_men(cal_bist_men[1]),
    .a_bist_wen(cal_bist_wen[1]),
    .a_bist_ren(cal_bist_ren[1]),
    .a_bist_addr(cal_bist_addr[1]),
    .a_bist_din(cal_bist_din[1])
  );

endmodule
