`timescale 1ns/1ps

module scan_sim_tb;

  localparam int CHAINS = 16;
  localparam int PCLK_CHAIN = 15;
  localparam int MAX_BITS = 4096;
  localparam int SIGNATURE = 32;                // random bits of each chain ahead of the alternating part
  localparam int PAUSE_PERIOD = 32;             // each clock skips one cycle in every 32
  localparam int EXTRA = 96;                    // bits compared past the longest chain

  // PORTS
  logic        clk = 0;
  logic        pclk = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] apb_prdata;
  wire  [19:0] m_axis_tdata;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         apb_pready;
  wire         apb_pslverr;

  // Shift mode with both resets deasserted. Test mode takes the resets from the pins, and the scan flops ignore D
  // while scan_en is 1.
  narooma_vnf dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (30'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN TABLE
  // One hex word a line: the length of chain 0 to 15, then the inversions along each.
  logic [31:0] table_words [0:2*CHAINS-1];
  int length [CHAINS];
  int inverts [CHAINS];
  logic odd [CHAINS];
  string table_file;

  // PATTERNS
  logic [MAX_BITS-1:0] pattern [CHAINS];
  int edges [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors;

  // A random signature tells the chains apart, and the alternating part that follows turns any bit that a stage
  // drops or repeats into a mismatch.
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        pattern[chain][bit_index] = bit_index < SIGNATURE ? lfsr[0] : bit_index[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
  endtask

  // CHECK AND SHIFT
  // Called after each falling edge of the chain's clock. After rising edge n, scan_out holds bit n - length of the
  // pattern, inverted once per inverting stage, and is unknown before the first bit arrives.
  task automatic check_and_shift(input int chain);
    logic expected;
    logic seen;
    bit known;
    edges[chain]++;
    seen = scan_out[chain];
    known = seen === 1'b0 || seen === 1'b1;
    if (edges[chain] < length[chain]) begin
      if (known && first_known[chain] < 0) begin
        first_known[chain] = edges[chain];
        $display("ERROR chain %0d: scan_out known (%b) after %0d cycles, before its length %0d", chain, seen,
                 edges[chain], length[chain]);
        errors++;
      end
    end else begin
      expected = pattern[chain][edges[chain] - length[chain]] ^ odd[chain];
      if (known && first_known[chain] < 0) first_known[chain] = edges[chain];
      if (seen !== expected) begin
        if (mismatches[chain] < 4) begin
          $display("ERROR chain %0d: cycle %0d scan_out %b, expected %b (pattern bit %0d)", chain, edges[chain], seen,
                   expected, edges[chain] - length[chain]);
        end
        mismatches[chain]++;
        errors++;
      end
      compared[chain]++;
    end
    scan_in[chain] = pattern[chain][edges[chain]];
  endtask

  // RUN
  // Each clock skips a cycle in turn, half a pause period apart, while the other runs. A flop on the wrong clock
  // then shifts once too often or too seldom in its chain, and the stream behind it fails the comparison.
  int longest;
  int cycle;
  bit clk_on;
  bit pclk_on;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SIM FAIL: no +chains=FILE");
      $finish;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[chain];
      inverts[chain] = table_words[CHAINS + chain];
      odd[chain] = table_words[CHAINS + chain][0];
      if (length[chain] < 1 || ^table_words[chain] === 1'bx) begin
        $display("SCAN SIM FAIL: chain %0d has no length in %s", chain, table_file);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      edges[chain] = 0;
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (longest + EXTRA >= MAX_BITS) begin
      $display("SCAN SIM FAIL: chains of %0d flops exceed the pattern length %0d", longest, MAX_BITS);
      $finish;
    end

    make_patterns();
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];

    cycle = 0;
    while (edges[0] < longest + EXTRA || edges[PCLK_CHAIN] < longest + EXTRA) begin
      clk_on = cycle % PAUSE_PERIOD != PAUSE_PERIOD / 4;
      pclk_on = cycle % PAUSE_PERIOD != 3 * PAUSE_PERIOD / 4;
      #5;
      if (clk_on) clk = 1;
      if (pclk_on) pclk = 1;
      #5;
      clk = 0;
      pclk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain == PCLK_CHAIN ? pclk_on : clk_on) check_and_shift(chain);
      end
      cycle++;
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != length[chain]) begin
        if (first_known[chain] < 0) begin
          $display("ERROR chain %0d: scan_out never known in %0d cycles", chain, edges[chain]);
        end
        errors++;
      end
      $display("chain %2d  %s  length %4d  inversions %4d  first known after %4d cycles  %4d of %4d bits match",
               chain, chain == PCLK_CHAIN ? "pclk" : "clk ", length[chain], inverts[chain], first_known[chain],
               compared[chain] - mismatches[chain], compared[chain]);
    end
    if (errors == 0) begin
      $display("SCAN SIM PASS: %0d chains, %0d clock cycles", CHAINS, cycle);
    end else begin
      $display("SCAN SIM FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
