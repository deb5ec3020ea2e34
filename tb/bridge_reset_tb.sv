// Bridge reset testbench

`timescale 1ns / 1ps

module bridge_reset_tb;

  import oru_tb_pkg::*;

  // clocks and resets
  real core_period_ns = 8.0;
  real hclk_period_ns = 10.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // core-side ports, held quiet
  logic desc_valid = 1'b0;
  logic [49:0] desc_data = '0;
  logic desc_ready;
  logic free_valid;
  logic free_ready = 1'b1;
  logic [13:0] free_handle;
  logic [7:0] rel_valid;
  logic [271:0] rel_data;
  logic rel_ready;
  logic [7:0] rel_credit = '0;
  logic [63:0] time_ns = 64'd1_000_000;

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

  localparam logic [31:0] TICK_MARK = 32'h0000_3C5A;
  localparam logic [1:0] REGS_EXECUTE = 2'd1;
  localparam int PHASES = 5;
  localparam real PHASE_FRACTION[PHASES] = '{0.05, 0.3, 0.55, 0.8, 0.97};

  // errors of each item
  string item_names[4] = '{"counts with hclk stopped", "core reset during a read", "hclk reset during a write",
                          "access after each reset"};
  int item_errors[4];
  int current_item = 0;

  function automatic void fail(int item, string text);
    item_errors[item]++;
    report_error(text);
  endfunction

  // clocks
  // hclk stops low while hclk_run is 0 and keeps its phase when it starts again.
  bit hclk_run = 0;

  initial begin
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        // Offset hclk so that no edge of it meets an edge of core_clk.
        #1.3;
        forever begin
          #(hclk_period_ns / 2.0);
          if (hclk_run || hclk)
            hclk = ~hclk;
        end
      end
    join_none
  end

  // time and edge bookkeeping
  realtime core_edge = 0;
  realtime hclk_edge = 0;

  always @(posedge core_clk) begin
    core_edge = $realtime;
    cycle++;
    time_ns <= time_ns + 64'd8;
  end

  always @(posedge hclk)
    hclk_edge = $realtime;

  // descriptors taken and handles returned
  int taken = 0;
  int returned = 0;
  int handle_mismatches = 0;
  logic [13:0] taken_handles[$];

  always @(posedge core_clk) begin
    if (desc_valid && desc_ready) begin
      taken++;
      taken_handles.push_back(desc_data[27:14]);
    end
    if (free_valid && free_ready) begin
      returned++;
      if (taken_handles.size() == 0 || free_handle !== taken_handles[0])
        handle_mismatches++;
      if (taken_handles.size() > 0)
        void'(taken_handles.pop_front());
    end
  end

  // clock-edge checks of the bridge flops
  // Each window covers one reset alone. Every flop of the other domain must
  // change only at an edge of its own clock, since that clock keeps running.
  bit hclk_watch = 0;
  bit core_watch = 0;
  bit hclk_flagged = 0;
  bit core_flagged = 0;
  int hclk_changes = 0;
  int core_changes = 0;

  task automatic check_hclk_edge(string name);
    if (hclk_watch)
      hclk_changes++;
    if (hclk_watch && !hclk_flagged && $realtime != hclk_edge) begin
      hclk_flagged = 1;
      fail(1, $sformatf("%s changed at %0.3f ns, %0.3f ns after the last hclk edge, with core_rst_n low alone",
                        name, $realtime, $realtime - hclk_edge));
    end
  endtask

  task automatic check_core_edge(string name);
    if (core_watch)
      core_changes++;
    if (core_watch && !core_flagged && $realtime != core_edge) begin
      core_flagged = 1;
      fail(2, $sformatf("%s changed at %0.3f ns, %0.3f ns after the last core_clk edge, with hresetn low alone",
                        name, $realtime, $realtime - core_edge));
    end
  endtask

  always @(dut.u_ahb.req_toggle)
    check_hclk_edge("u_ahb.req_toggle");
  always @(dut.u_ahb.u_resp_sync.meta_q or dut.u_ahb.u_resp_sync.q)
    check_hclk_edge("u_ahb.u_resp_sync");
  always @(dut.u_ahb.u_core_up_sync.meta_q or dut.u_ahb.u_core_up_sync.q)
    check_hclk_edge("u_ahb.u_core_up_sync");

  always @(dut.u_regs.state)
    check_core_edge("u_regs.state");
  always @(dut.u_regs.resp_toggle)
    check_core_edge("u_regs.resp_toggle");
  always @(dut.u_regs.core_up)
    check_core_edge("u_regs.core_up");
  always @(dut.u_regs.u_req_sync.q)
    check_core_edge("u_regs.u_req_sync");

  // AHB-Lite master
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits = 0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    while (hreadyout !== 1'b1)
      @(negedge hclk);

    // wait out the data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    while (hreadyout !== 1'b1 && waits < 400) begin
      waits++;
      @(negedge hclk);
    end
    if (waits >= 400)
      report_error($sformatf("AHB: no response at %h", address));
    error = hresp === 1'b1;
    rdata = hrdata;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, '0, data, error);
    if (error)
      fail(current_item, $sformatf("read of %h ended in ERROR", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] ignored;
    ahb_transfer(1, address, data, ignored, error);
    if (error)
      fail(current_item, $sformatf("write of %h ended in ERROR", address));
  endtask

  // Poll ID from the first hclk cycle after a reset ends. Accesses may end in
  // ERROR until the bridge is up, within 16 hclk cycles. A poll takes up to 4
  // cycles, which the bound allows for.
  task automatic wait_bridge(string after);
    logic [31:0] data;
    bit error;
    int tries = 0;
    realtime start = $realtime;
    do begin
      ahb_transfer(0, REG_ID, '0, data, error);
      tries++;
      if (!error && data !== ID_VALUE)
        fail(3, $sformatf("ID read %s with OKAY after %s", hex32(data), after));
    end while (error && tries < 20);
    if (error)
      fail(3, $sformatf("AHB still answers ERROR after %s", after));
    else if ($realtime - start > hclk_period_ns * 20)
      fail(3, $sformatf("AHB answered ERROR for %0.1f ns after %s", $realtime - start, after));
  endtask

  // check a read and a write
  task automatic sanity(string after, logic [31:0] limit);
    logic [31:0] data;
    current_item = 3;
    reg_write(REG_LOSS_LIMIT, limit);
    reg_read(REG_LOSS_LIMIT, data);
    if (data !== limit)
      fail(3, $sformatf("LOSS_LIMIT reads %s after %s, written %s", hex32(data), after, hex32(limit)));
    reg_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail(3, $sformatf("ID reads %s after %s", hex32(data), after));
  endtask

  // Release a reset a little after an hclk edge, within the AHB input budget.
  task automatic release_hresetn();
    @(posedge hclk);
    #2.0;
    hresetn = 1'b1;
  endtask

  // quiet core reset
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    #(core_period_ns * 0.2);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    #1.7;
    core_rst_n = 1'b1;
  endtask

  // Core reset during a read that the core has not answered. The request
  // toggle flips at an hclk edge, and the reset falls within the next hclk
  // cycle, before the core can answer. Separate asynchronous clears can land
  // either side of an hclk edge, so u_core_up_sync is held at 1 for the given
  // number of hclk edges after the reset falls.
  task automatic core_reset_read(int phase, int hold);
    logic [31:0] data;
    bit error;
    string trial = $sformatf("phase %0.2f, core_up_sync held %0d edges", PHASE_FRACTION[phase], hold);

    // leave the command word of ID behind in the core
    current_item = 1;
    reg_write(REG_LOSS_TICK, TICK_MARK);
    reg_read(REG_ID, data);

    // read LOSS_TICK and reset the core under it
    hclk_flagged = 0;
    fork
      ahb_transfer(0, REG_LOSS_TICK, '0, data, error);
      begin
        @(dut.u_ahb.req_toggle);
        #(hclk_period_ns * PHASE_FRACTION[phase]);
        force dut.u_ahb.u_core_up_sync.q = 1'b1;
        hclk_watch = 1;
        core_rst_n = 1'b0;
        repeat (hold) @(posedge hclk);
        release dut.u_ahb.u_core_up_sync.q;
      end
    join
    if (!error && data !== TICK_MARK)
      fail(1, $sformatf("read cut by core_rst_n (%s) ended OKAY with %s, expected ERROR", trial, hex32(data)));
    else if (!error)
      note($sformatf("read cut by core_rst_n (%s) ended OKAY with the true data", trial));

    // release and restart
    repeat (12) @(negedge core_clk);
    #1.7;
    core_rst_n = 1'b1;
    wait_bridge($sformatf("core_rst_n (%s)", trial));
    hclk_watch = 0;
    reg_read(REG_LOSS_TICK, data);
    if (data !== 32'(LOSS_TICK_RESET))
      fail(3, $sformatf("LOSS_TICK reads %s after core_rst_n, expected the reset value", hex32(data)));
    sanity($sformatf("core_rst_n (%s)", trial), 32'((hold * 5 + phase) % 15 + 1));
  endtask

  // hclk reset during a register write
  // hresetn falls in the write's EXECUTE cycle at the given phase of
  // core_clk. Afterwards the register must hold all of the old value or all of
  // the new one.
  task automatic host_reset_write(int target, int phase);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit kept_old;
    string trial;

    // choose the register and give it its old value
    current_item = 2;
    case (target)
      0: begin
        address = REG_LOSS_TICK;
        old_value = 32'h0000_5A5A;
        new_value = 32'h0000_A5A5;
      end
      1: begin
        address = REG_ADMIN_BASE_LO + 16'(16 * 1);
        old_value = 32'h1234_5678;
        new_value = 32'hEDCB_A987;
      end
      default: begin
        address = REG_GATE_CTRL + 16'(16 * 2);
        old_value = 32'h0000_0000;
        new_value = 32'h0000_0103;
      end
    endcase
    trial = $sformatf("register %h, phase %0.2f", address, PHASE_FRACTION[phase]);
    if (target == 2) begin
      // a clean port 2 with a four-entry admin list
      core_reset(10);
      wait_bridge("core_rst_n before a change request");
      current_item = 2;
      for (int entry = 0; entry < 4; entry++)
        reg_write(REG_ADMIN_LIST + 16'(4 * (64 * 2 + entry)), gate_word(8'hFF, 2000));
    end else begin
      reg_write(address, old_value);
    end

    // write the new value and reset hclk under its EXECUTE cycle
    core_flagged = 0;
    fork
      ahb_transfer(1, address, new_value, data, error);
      begin
        do
          @(dut.u_regs.state);
        while (dut.u_regs.state != REGS_EXECUTE);
        #(core_period_ns * PHASE_FRACTION[phase]);
        core_watch = 1;
        hresetn = 1'b0;
      end
    join
    repeat (6) @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail(2, $sformatf("hreadyout %b hresp %b while hresetn is low (%s)", hreadyout, hresp, trial));

    // release and read back
    release_hresetn();
    wait_bridge($sformatf("hresetn (%s)", trial));
    current_item = 2;
    reg_read(address, data);
    core_watch = 0;
    if (target == 2) begin
      if (!(data[5:0] == 6'd0 && data[9:8] == 2'b00) &&
          !(data[5:0] == 6'd3 && (data[8] || (data[9] && data[21:16] == 6'd3))))
        fail(2, $sformatf("GATE_CTRL[2] reads %s after hresetn (%s), neither the old state nor the new", hex32(data), trial));
    end else if (data !== old_value && data !== new_value) begin
      fail(2, $sformatf("%h reads %s after hresetn (%s), neither %s nor %s", address, hex32(data), trial,
                        hex32(old_value), hex32(new_value)));
    end
    kept_old = target == 2 ? data[5:0] == 6'd0 : data == old_value;
    note($sformatf("write cut by hresetn (%s) left %s", trial, kept_old ? "the old value" : "the new value"));
    sanity($sformatf("hresetn (%s)", trial), 32'((target * 5 + phase) % 15 + 1));
  endtask

  // Refused descriptors counted while hclk is stopped and hresetn is low
  // The first trial starts from power-up. req_toggle and req_addr have no reset
  // and keep their value while hclk is stopped, so each trial forces the pair
  // that it is named with. Simulation starts them at 0, which hides a stale
  // request. req_addr selects the counter that a stale request would hold on
  // the shared incrementer, so CNT_REFUSED and CNT_FREED are both checked.
  localparam int OFFER_CYCLES = 3000;
  localparam int OFFER_PERIOD = 125;
  localparam int OFFER_BURST = 86;
  localparam int OFFER_TAKEN = OFFER_CYCLES / OFFER_PERIOD * OFFER_BURST;

  task automatic stopped_hclk_counts(bit power_up, bit toggle, logic [15:0] address);
    descriptor_t descriptor;
    logic [31:0] refused;
    logic [31:0] freed;
    logic [31:0] accepted;
    int waits = 0;
    string trial = $sformatf("req_toggle %0d, req_addr %h", toggle, address);

    // name the trial
    current_item = 0;
    if (power_up)
      trial = {trial, ", from power-up"};
    note($sformatf("item 1: trial %s", trial));

    // stop hclk and hold hresetn low
    if (!power_up) begin
      hclk_run = 0;
      wait (hclk == 1'b0);
      #(hclk_period_ns);
      hresetn = 1'b0;
    end

    // set the flops without reset
    force dut.u_ahb.req_toggle = toggle;
    force dut.u_ahb.req_addr = address;

    // pulse the core reset
    core_reset(12);
    repeat (CORE_UP_CYCLES) @(negedge core_clk);

    // offer descriptors to the disabled streams
    taken = 0;
    returned = 0;
    handle_mismatches = 0;
    taken_handles.delete();
    for (int n = 0; n < OFFER_CYCLES; n++) begin
      @(negedge core_clk);
      descriptor = '{stream: n % MAX_STREAMS, seq: n, handle: n, length: 64, class_id: n % NUM_CLASSES};
      desc_data = pack_descriptor(descriptor);
      desc_valid = (n % OFFER_PERIOD) < OFFER_BURST;
    end
    @(negedge core_clk);
    desc_valid = 1'b0;

    // wait for the handles
    while (returned < taken && waits < 64) begin
      waits++;
      @(negedge core_clk);
    end
    note($sformatf("item 1: %0d descriptors taken, %0d handles returned", taken, returned));
    if (taken != OFFER_TAKEN)
      fail(0, $sformatf("%0d descriptors taken in %0d cycles (%s), expected %0d", taken, OFFER_CYCLES, trial,
                        OFFER_TAKEN));
    if (returned != taken || handle_mismatches != 0)
      fail(0, $sformatf("%0d handles returned for %0d taken, %0d out of order (%s)", returned, taken,
                        handle_mismatches, trial));

    // start hclk and release hresetn after its 4th edge
    release dut.u_ahb.req_toggle;
    release dut.u_ahb.req_addr;
    hclk_run = 1;
    repeat (3) @(posedge hclk);
    release_hresetn();
    wait_bridge($sformatf("hresetn with hclk stopped (%s)", trial));

    // read the counters
    current_item = 0;
    reg_read(REG_CNT_REFUSED, refused);
    reg_read(REG_CNT_FREED, freed);
    reg_read(REG_CNT_ACCEPTED, accepted);
    note($sformatf("item 1: CNT_REFUSED %0d, CNT_FREED %0d, CNT_ACCEPTED %0d", refused, freed, accepted));
    if (refused !== 32'(taken))
      fail(0, $sformatf("CNT_REFUSED reads %0d (%s), expected %0d", refused, trial, taken));
    if (freed !== 32'(taken))
      fail(0, $sformatf("CNT_FREED reads %0d (%s), expected %0d", freed, trial, taken));
    if (accepted !== 32'd0)
      fail(0, $sformatf("CNT_ACCEPTED reads %0d (%s), expected 0", accepted, trial));
  endtask

  // run the items
  initial begin
    error_limit = 100;
    note($sformatf("bridge resets, core_clk %0.2f ns, hclk %0.2f ns", core_period_ns, hclk_period_ns));

    // counts with hclk stopped
    note($sformatf("item 1: %s", item_names[0]));
    stopped_hclk_counts(1, 1'b1, REG_ID);
    stopped_hclk_counts(0, 1'b0, REG_ID);
    stopped_hclk_counts(0, 1'b1, REG_CNT_REFUSED);
    stopped_hclk_counts(0, 1'b1, REG_CNT_FREED);

    // core reset alone
    note($sformatf("item 2: %s", item_names[1]));
    for (int hold = 1; hold <= 4; hold++)
      for (int phase = 0; phase < PHASES; phase++)
        core_reset_read(phase, hold);
    note($sformatf("item 2: %0d hclk-side bridge flop changes with core_rst_n low alone", hclk_changes));
    if (hclk_changes == 0)
      fail(1, "no hclk-side bridge flop changed, so the edge check saw nothing");

    // hclk reset alone
    note($sformatf("item 3: %s", item_names[2]));
    for (int target = 0; target < 3; target++)
      for (int phase = 0; phase < PHASES; phase++)
        host_reset_write(target, phase);
    note($sformatf("item 3: %0d core-side bridge flop changes with hresetn low alone", core_changes));
    if (core_changes == 0)
      fail(2, "no core-side bridge flop changed, so the edge check saw nothing");

    // verdicts
    for (int item = 0; item < 4; item++)
      $display("item %0d, %s: %s", item + 1, item_names[item], item_errors[item] == 0 ? "PASS" :
               $sformatf("FAIL, %0d errors", item_errors[item]));
    if (error_count > 0)
      $display("BRIDGE FAIL: %0d errors", error_count);
    else
      $display("BRIDGE PASS");
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("BRIDGE FAIL: no verdict after 2 ms");
    $finish;
  end

endmodule
