// Scan shift testbench

`timescale 1ns / 1ps

module check_scan_shift;

  localparam int CHAINS = 16;
  localparam int HALF_PERIOD_NS = 20;

  // chains from the netlist trace
  int length [CHAINS];
  bit inverted [CHAINS];
  bit on_hclk [CHAINS];
  int longest;

  // ports
  logic core_clk = 1'b1;
  logic hclk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [7:0]        rel_valid;
  wire  [271:0]      rel_data;
  wire  [13:0]       free_handle;
  wire  [31:0]       hrdata;
  wire               desc_ready;
  wire               free_valid;
  wire               rel_ready;
  wire               hreadyout;
  wire               hresp;
  wire               bist_done;
  wire               bist_fail;

  oru dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(50'd0),
    .free_valid(free_valid),
    .free_ready(1'b1),
    .free_handle(free_handle),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_ready(rel_ready),
    .rel_credit(8'd0),
    .time_ns(64'd0),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run at the 25 MHz shift rate, hclk a quarter period behind,
  // so that the two domains never share an edge.
  initial begin
    #(HALF_PERIOD_NS / 2);
    forever #HALF_PERIOD_NS hclk = ~hclk;
  end

  always #HALF_PERIOD_NS core_clk = ~core_clk;

  // pattern bits
  // Each chain gets its own pseudo-random sequence, so that a pattern that
  // leaves the wrong port or arrives a cycle early or late shows as errors.
  function automatic bit pattern(int chain, int cycle);
    int unsigned state;
    state = 32'h9E37_79B9 * (chain + 1) ^ 32'h85EB_CA6B * (cycle + 1);
    state ^= state >> 15;
    state *= 32'h2C1B_3C6D;
    state ^= state >> 12;
    return state[7];
  endfunction

  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Shift one domain's chains by one bit. At the falling edge before rising
  // edge n, scan_out shows the bit that entered at edge n - length.
  task automatic shift(bit host, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_hclk[chain] != host) continue;
      if (length[chain] > 0 && cycle >= length[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ inverted[chain])) begin
          if (errors[chain] == 0) first_error[chain] = cycle;
          errors[chain]++;
        end
      end
      scan_in[chain] = pattern(chain, cycle);
    end
  endtask

  initial begin
    string chains_file;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int chain_host;
    int cycles;
    int failed;

    // read the chain list
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("CHECK FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("CHECK FAIL: cannot read %s", chains_file);
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d %d", chain, chain_length, chain_inverted, chain_host) == 4) begin
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
      on_hclk[chain] = chain_host != 0;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);

    // Shift every chain through twice its length and more, so that each
    // flop passes both values and the whole chain content is compared.
    cycles = 2 * longest + 64;
    $display("shifting %0d cycles on both clocks, longest chain %0d", cycles, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      shift(1'b0, cycle);
      @(negedge hclk);
      shift(1'b1, cycle);
    end

    // report
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      string clock;
      clock = on_hclk[index] ? "hclk" : "core_clk";
      if (length[index] == 0 || errors[index] != 0 || checked[index] == 0) begin
        failed++;
        $display("chain %2d: %4d flops on %s, FAIL: %0d of %0d bits wrong, first at cycle %0d",
                 index, length[index], clock, errors[index], checked[index], first_error[index]);
      end else begin
        $display("chain %2d: %4d flops on %s, PASS: %0d bits compared",
                 index, length[index], clock, checked[index]);
      end
    end
    if (failed != 0) begin
      $display("CHECK FAIL: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("CHECK PASS: %0d chains shift their patterns", CHAINS);
    end
    $finish;
  end

endmodule
