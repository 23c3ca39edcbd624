// Lovell-PCC scan shift testbench

module pcc_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam realtime CLK_PERIOD = 2.0;
  localparam realtime REG_CLK_PERIOD = 5.0;
  localparam int MIN_COMPARED = 32;
  localparam int PROGRESS_STEP = 256;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  wire          pix_ready;
  wire          syn_valid;
  wire  [63:0]  syn_data;
  wire          syn_first;
  wire          syn_last;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  bit   pattern  [CHAINS][PATTERN_LENGTH];
  logic observed [CHAINS][PATTERN_LENGTH];

  pcc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pix_valid     (1'b0),
    .pix_ready     (pix_ready),
    .pix_data      (240'd0),
    .pix_first     (1'b0),
    .pix_col       (8'd0),
    .pix_top       (1'b0),
    .pix_tile_start(1'b0),
    .syn_valid     (syn_valid),
    .syn_ready     (1'b0),
    .syn_data      (syn_data),
    .syn_first     (syn_first),
    .syn_last      (syn_last),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (6'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Fill each chain's pattern from its own xorshift generator
  task automatic make_patterns(input int unsigned seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = seed ^ (32'h9e37_79b9 * (chain + 1));
      if (state == 0) state = 1;
      for (int cycle = 0; cycle < PATTERN_LENGTH; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  endtask

  // Shift every chain of one clock, sampling scan_out in the low phase before each rising edge
  task automatic shift(input bit on_reg_clk);
    realtime period = on_reg_clk ? REG_CLK_PERIOD : CLK_PERIOD;
    for (int cycle = 0; cycle < PATTERN_LENGTH; cycle++) begin
      #(period / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_REG_CLK[chain] == on_reg_clk) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #(period / 4);
      if (on_reg_clk) reg_clk = 1'b1;
      else clk = 1'b1;
      #(period / 2);
      if (on_reg_clk) reg_clk = 1'b0;
      else clk = 1'b0;
      if ((cycle + 1) % PROGRESS_STEP == 0 || cycle + 1 == PATTERN_LENGTH)
        $display("[%t] %s: %0d of %0d shift cycles", $realtime, on_reg_clk ? "reg_clk" : "clk", cycle + 1,
                 PATTERN_LENGTH);
    end
  endtask

  // Count the cycles from the delay on where scan_out differs from the delayed pattern
  function automatic int mismatches(int chain, int delay, bit inverted, output int first);
    int count = 0;
    first = -1;
    for (int cycle = delay; cycle < PATTERN_LENGTH; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted)) begin
        if (first < 0) first = cycle;
        count++;
      end
    end
    return count;
  endfunction

  // Find the shortest delay and polarity that explain everything scan_out gave
  function automatic int measure(int chain, output bit inverted);
    int first;
    for (int delay = 0; delay <= PATTERN_LENGTH - MIN_COMPARED; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (mismatches(chain, delay, polarity[0], first) == 0) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    automatic int unsigned seed = 1;
    automatic int passed = 0;
    automatic int failed = 0;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("scan_seed=%d", seed));
    make_patterns(seed);
    $display("Shifting %0d cycles into %0d chains, pattern seed %0d", PATTERN_LENGTH, CHAINS, seed);

    // Shift both clocks' chains at once, at unrelated periods
    fork
      shift(1'b0);
      shift(1'b1);
    join

    // Compare each chain with its pattern, delayed by its length and inverted by each of its flops
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic string clock = CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk    ";
      automatic bit expect_inverted = length[0];
      int first;
      automatic int wrong = mismatches(chain, length, expect_inverted, first);
      bit inverted;
      automatic int measured = measure(chain, inverted);
      automatic string found = measured < 0 ? "no delay matches" :
                               $sformatf("measured %4d %s", measured, inverted ? "inverted" : "true    ");
      if (wrong == 0) begin
        passed++;
        $display("chain %2d %s length %4d %s PASS", chain, clock, length, found);
      end else begin
        failed++;
        $display("chain %2d %s length %4d %s FAIL (expected %0d %s, %0d of %0d bits wrong, first at cycle %0d)",
                 chain, clock, length, found, length, expect_inverted ? "inverted" : "true", wrong,
                 PATTERN_LENGTH - length, first);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
