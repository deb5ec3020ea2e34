// Reset X testbench

`timescale 1ns / 1ps

module check_reset_x;

  localparam int RESET_CYCLES = 16;
  localparam int CORE_UP_CYCLES = 8;
  localparam int RUN_CYCLES = 64;
  localparam int OUTPUTS = 8;

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #4 core_clk = ~core_clk;

  // hclk is 3 ns out of phase, as an asynchronous clock would be
  initial begin
    #3;
    forever #5 hclk = ~hclk;
  end

  // idle inputs
  logic         core_rst_n;
  logic         hresetn;
  logic         desc_valid = 1'b0;
  logic [49:0]  desc_data = '0;
  logic         free_ready = 1'b1;
  logic [7:0]   rel_credit = '0;
  logic [63:0]  time_ns = '0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // outputs
  wire          desc_ready;
  wire          free_valid;
  wire  [13:0]  free_handle;
  wire  [7:0]   rel_valid;
  wire  [271:0] rel_data;
  wire          rel_ready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          bist_done;
  wire          bist_fail;
  wire  [15:0]  scan_out;

  oru dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_handle(free_handle),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_ready(rel_ready),
    .rel_credit(rel_credit),
    .time_ns(time_ns),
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
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // time advances by 8 ns a cycle
  always @(posedge core_clk) time_ns <= time_ns + 64'd8;

  // control outputs
  // The first six are on core_clk, hreadyout and hresp on hclk.
  string names [OUTPUTS];
  int unknown_count [OUTPUTS];
  int wrong_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime first_wrong [OUTPUTS];

  initial begin
    names[0] = "desc_ready";
    names[1] = "free_valid";
    names[2] = "rel_valid";
    names[3] = "rel_ready";
    names[4] = "bist_done";
    names[5] = "bist_fail";
    names[6] = "hreadyout";
    names[7] = "hresp";
  end

  function automatic logic [7:0] control(int index);
    case (index)
      0: return {7'd0, desc_ready};
      1: return {7'd0, free_valid};
      2: return rel_valid;
      3: return {7'd0, rel_ready};
      4: return {7'd0, bist_done};
      5: return {7'd0, bist_fail};
      6: return {7'd0, hreadyout};
      default: return {7'd0, hresp};
    endcase
  endfunction

  // value in reset: hreadyout high, every other control low
  function automatic logic [7:0] reset_value(int index);
    return index == 6 ? 8'd1 : 8'd0;
  endfunction

  bit checking = 1'b0;
  bit core_in_reset = 1'b1;
  bit host_in_reset = 1'b1;

  task automatic judge(int first, int last, bit in_reset);
    logic [7:0] value;
    for (int index = first; index <= last; index++) begin
      value = control(index);
      if ($isunknown(value)) begin
        if (unknown_count[index] == 0) first_unknown[index] = $realtime;
        unknown_count[index]++;
      end else if (in_reset && value !== reset_value(index)) begin
        if (wrong_count[index] == 0) first_wrong[index] = $realtime;
        wrong_count[index]++;
      end
    end
  endtask

  // sample each output in the middle of its clock's cycle
  always @(negedge core_clk) begin
    if (checking) judge(0, 5, core_in_reset);
  end

  always @(negedge hclk) begin
    if (checking) judge(6, 7, host_in_reset);
  end

  // Release hresetn just after an hclk edge, as the AHB system does, and
  // core_rst_n between two core_clk edges.
  task automatic release_host();
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    host_in_reset = 1'b0;
    $display("hresetn released at %0t", $time);
  endtask

  task automatic release_core();
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    $display("core_rst_n released at %0t", $time);
  endtask

  // desc_ready and rel_ready rise within 8 cycles of the core release
  bit late = 1'b0;

  initial begin
    @(posedge core_rst_n);
    repeat (CORE_UP_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (desc_ready !== 1'b1 || rel_ready !== 1'b1) begin
      late = 1'b1;
      $display("desc_ready %b and rel_ready %b %0d cycles after the core reset, not high",
               desc_ready, rel_ready, CORE_UP_CYCLES);
    end
  end

  initial begin
    int failed;

    // Assert both resets from time 0, with every flop and SRAM word unknown.
    $timeformat(-9, 1, " ns", 0);
    $display("resets asserted at 0 ns, %0d core_clk cycles", RESET_CYCLES);
    core_rst_n = 1'b0;
    hresetn = 1'b0;

    // Give the resets two cycles of each clock, then watch every sample.
    repeat (2) @(negedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);

    // Release the resets in the order given. An unreset flop can be cleared
    // by its neighbours in one order and not in the other.
    if ($test$plusargs("core_first")) begin
      release_core();
      release_host();
    end else begin
      release_host();
      release_core();
    end
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // report
    failed = late;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        failed++;
        $display("%s FAIL: unknown in %0d samples, first at %0t", names[index],
                 unknown_count[index], first_unknown[index]);
      end else if (wrong_count[index] != 0) begin
        failed++;
        $display("%s FAIL: not %0d in reset in %0d samples, first at %0t", names[index],
                 reset_value(index), wrong_count[index], first_wrong[index]);
      end else begin
        $display("%s PASS: known in every sample, %0d in reset, now %0h", names[index],
                 reset_value(index), control(index));
      end
    end
    if (failed != 0) begin
      $display("CHECK FAIL: %0d problems after reset", failed);
    end else begin
      $display("CHECK PASS: every control output is known from reset on");
    end
    $finish;
  end

endmodule
