`timescale 1ns / 1ps

module scan_tb;

`ifndef CHAINS
  `define CHAINS 9
`endif
  localparam int CHAINS = `CHAINS;
  localparam int LONGEST = 400;             // longest chain that the search finds
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam real PERIOD_NS = 10.0;         // tester clock, 100 MHz

  // TESTER
  // clk and pclk are one tester clock in phase. scan_in changes at the
  // falling edge, and scan_out, which the lockup latches drive while the
  // clock is low, is taken 1 ns before the rising edge.
  logic               tester_clock = 1'b0;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  always #(PERIOD_NS / 2) tester_clock = !tester_clock;

`ifdef TOP_LEVEL
  burgos_lfe dut (
    .clk       (tester_clock),
    .rst_n     (1'b1),
    .pclk      (tester_clock),
    .presetn   (1'b1),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .req_valid (2'b00),
    .rsp_ready (1'b0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  lfe_bank dut (
    .clk             (tester_clock),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_ram_bypass (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lkp_valid       (1'b0),
    .lkp_cpy_valid   (1'b0),
    .lkp_cpy_cancel  (1'b0),
    .wr_valid        (1'b0),
    .bist_start      (1'b0)
  );
`endif

  // PATTERN
  logic [CHAINS-1:0] applied [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  bit settled [CYCLES];                     // taken a tester cycle or more after scan_en changed
  realtime enable_changed;
  integer seed = 1;
  int flops = -1;                           // scan flops in the netlist
  bit shifted = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flops=%d", flops));
    for (int k = 0; k < CYCLES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[k][chain] = $random(seed) & 1;
      end
    end
  end

  // SHIFT
  // observed[k] is taken before the rising edge that loads applied[k].
  initial begin
    @(negedge tester_clock);
    scan_en = 1'b1;
    enable_changed = $realtime;
    for (int k = 0; k < CYCLES; k++) begin
      scan_in = applied[k];
      #(PERIOD_NS / 2 - 1.0);
      observed[k] = scan_out;
      settled[k] = ($realtime - enable_changed) >= PERIOD_NS;
      @(negedge tester_clock);
    end
    shifted = 1'b1;
  end

  // COMPARE
  // A chain of L flops gives back the bit applied L cycles earlier, inverted
  // once for every flop, because the kit's scan flop has only QN. The length
  // is the only lag at which every later bit fits.
  task automatic chain_lag(input int chain, output int found, output bit inverted, output int fits);
    bit good;
    found = -1;
    inverted = 1'b0;
    fits = 0;
    for (int lag = 1; lag <= LONGEST; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        good = 1'b1;
        for (int k = lag; k < CYCLES && good; k++) begin
          if (observed[k][chain] !== (applied[k - lag][chain] ^ polarity[0])) good = 1'b0;
        end
        if (good) begin
          found = lag;
          inverted = polarity[0];
          fits++;
        end
      end
    end
  endtask

  initial begin
    int errors;
    int total;
    int shortest;
    int longest;
    int length;
    int fits;
    int unknown;
    bit inverted;

    wait (shifted);
    errors = 0;
    total = 0;
    shortest = LONGEST + 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_lag(chain, length, inverted, fits);
      unknown = 0;
      for (int k = LONGEST; k < CYCLES; k++) begin
        if (observed[k][chain] !== 1'b0 && observed[k][chain] !== 1'b1) unknown++;
      end
      if (length < 0 || fits != 1) begin
        $display("ERROR chain %0d: no single lag up to %0d gives the pattern back, %0d unknown bits", chain, LONGEST, unknown);
        errors++;
      end else if (inverted != length[0]) begin
        $display("ERROR chain %0d: %0d flops but the data comes back %s", chain, length, inverted ? "inverted" : "true");
        errors++;
      end else if (!settled[length]) begin
        // Shift mode gives the path from scan_en to scan_out two cycles.
        $display("ERROR chain %0d: bit %0d compared within a tester cycle of a change of scan_en", chain, length);
        errors++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops, %s", chain, length, inverted ? "inverted" : "true");
        total += length;
        if (length < shortest) shortest = length;
        if (length > longest) longest = length;
      end
    end
    if (errors == 0) begin
      $display("scan: %0d chains of %0d to %0d flops, %0d flops in all", CHAINS, shortest, longest, total);
      if (flops >= 0 && total != flops) begin
        $display("ERROR %0d flops shifted, the netlist has %0d scan flops", total, flops);
        errors++;
      end
    end
    if (errors) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
