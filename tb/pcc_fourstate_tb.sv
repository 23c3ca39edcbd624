// Lovell-PCC four-state reset check

module pcc_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HIGH_NS = 0.333;
  localparam realtime CLK_LOW_NS = 0.334;
  localparam realtime REG_HALF_NS = 2.5;

  // Outputs gated by a reset are judged from this edge of its clock after the reset falls, since
  // the synchronizer takes two. syn_first and syn_last have no reset and follow the output
  // register, so they are judged from this edge after rst_n rises.
  localparam int ASSERT_EDGES = 3;
  localparam int RELEASE_EDGES = 5;

  localparam int RESET_CYCLES = 6;
  localparam int BLOCKS = 3;
  localparam int BLOCK_WAIT_CYCLES = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pix_valid;
  logic         pix_ready;
  logic [239:0] pix_data;
  logic         pix_first;
  logic [7:0]   pix_col;
  logic         pix_top;
  logic         pix_tile_start;
  logic         syn_valid;
  logic         syn_ready;
  logic [63:0]  syn_data;
  logic         syn_first;
  logic         syn_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [16:0]  scan_in = 'x;
  logic [16:0]  scan_out;

  // Test pins stay at their functional values, since scan_mode selects the raw resets
  pcc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_first      (pix_first),
    .pix_col        (pix_col),
    .pix_top        (pix_top),
    .pix_tile_start (pix_tile_start),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .syn_first      (syn_first),
    .syn_last       (syn_last),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always begin
    #(CLK_LOW_NS) clk = 1'b1;
    #(CLK_HIGH_NS) clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // Reset ages in edges of each clock, counted from the latest fall and rise
  int core_asserted_edges = 0;
  int core_released_edges = 0;
  int reg_asserted_edges = 0;
  bit core_checking = 0;
  bit reg_checking = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int read_samples = 0;
  int unknown_count = 0;
  int last_words = 0;
  int reset_number = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_asserted_edges++;
      core_released_edges = 0;
      if (core_asserted_edges == ASSERT_EDGES) core_checking = 1;
    end else begin
      core_asserted_edges = 0;
      core_released_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_asserted_edges++;
      if (reg_asserted_edges == ASSERT_EDGES) reg_checking = 1;
    end else begin
      reg_asserted_edges = 0;
    end
  end

  // Skip the edges in which a reset that has just fallen is still crossing its synchronizer
  always @(negedge rst_n) core_checking = 0;
  always @(negedge reg_rst_n) reg_checking = 0;

  function automatic void unknown(string text);
    unknown_count++;
    if (unknown_count <= 10) $error("%s at %0.3f ns after reset %0d", text, $realtime, reset_number);
  endfunction

  // Check the core outputs in mid-cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown({pix_ready, syn_valid, scan_out}))
        unknown($sformatf("pix_ready %b syn_valid %b scan_out %b", pix_ready, syn_valid, scan_out));
      if (rst_n && core_released_edges >= RELEASE_EDGES && $isunknown({syn_first, syn_last}))
        unknown($sformatf("syn_first %b syn_last %b", syn_first, syn_last));
      if (syn_valid === 1'b1 && syn_ready === 1'b1 && syn_last === 1'b1) last_words++;
    end
  end

  // Check the register port in mid-cycle
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown($sformatf("reg_ack %b", reg_ack));
      if (reg_ack === 1'b1) begin
        read_samples++;
        if ($isunknown(reg_rdata)) unknown($sformatf("reg_rdata %h with reg_ack", reg_rdata));
      end
    end
  end

  // Inputs of each domain at X while its reset lasts
  task automatic core_inputs_unknown();
    pix_valid = 1'bx;
    pix_first = 1'bx;
    pix_col = 'x;
    pix_top = 1'bx;
    pix_tile_start = 1'bx;
    pix_data = 'x;
    syn_ready = 1'bx;
  endtask

  task automatic reg_inputs_unknown();
    reg_req = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // Handshake inputs known once the reset ends, the rest left at X until used
  task automatic core_inputs_idle();
    pix_valid = 1'b0;
    syn_ready = 1'b1;
  endtask

  task automatic reg_inputs_idle();
    reg_req = 1'b0;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(CLK_HIGH_NS / 2.0);
    rst_n = 1'b0;
    core_inputs_unknown();
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_HIGH_NS / 2.0);
    rst_n = 1'b1;
    core_inputs_idle();
  endtask

  task automatic register_reset();
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
    reg_inputs_unknown();
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    reg_inputs_idle();
  endtask

  // One register transfer, from a point away from the reg_clk edge
  task automatic transfer(input bit write, input bit [5:0] address, input bit [31:0] data);
    int waited;
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      #1.0;
      waited++;
    end
    if (waited >= 200) $error("%s of address %0d not acknowledged", write ? "write" : "read", address);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    @(posedge reg_clk);
  endtask

  // One block of two colors, eight beats back to back
  task automatic send_block(int number);
    for (int row = 0; row < 8; row++) begin
      @(posedge clk);
      #(CLK_HIGH_NS / 2.0);
      pix_valid = 1'b1;
      pix_first = row == 0;
      pix_col = 8'(number);
      pix_top = 1'b1;
      pix_tile_start = number == 0;
      for (int p = 0; p < 8; p++) pix_data[30*p +: 30] = ((p + row + number) % 3 == 0) ? 30'h0FF_3C0F : 30'h301_0040;
      @(negedge clk);
      while (pix_ready !== 1'b1) @(negedge clk);
    end
    @(posedge clk);
    #(CLK_HIGH_NS / 2.0);
    pix_valid = 1'b0;
    pix_first = 1'bx;
    pix_col = 'x;
    pix_top = 1'bx;
    pix_tile_start = 1'bx;
    pix_data = 'x;
  endtask

  // Wait for the core after a reset, then code a few blocks
  task automatic run_traffic(string label);
    int waited;
    int first_last;
    waited = 0;
    while (pix_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (pix_ready !== 1'b1) $error("%s: pix_ready never rose", label);
    first_last = last_words;
    for (int i = 0; i < BLOCKS; i++) send_block(i);
    waited = 0;
    while (last_words < first_last + BLOCKS && waited < BLOCK_WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    $display("fourstate: %s, %0d of %0d blocks coded", label, last_words - first_last, BLOCKS);
    if (last_words < first_last + BLOCKS) $error("%s: %0d of %0d blocks left the syntax stream", label,
                                                 last_words - first_last, BLOCKS);
  endtask

  initial begin : main
    $display("fourstate: inputs at X during each reset, outputs judged from edge %0d after it falls", ASSERT_EDGES);
    core_inputs_unknown();
    reg_inputs_unknown();

    // Power-up, both resets together
    reset_number = 1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #1.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_inputs_idle();
    reg_inputs_idle();
    transfer(1'b0, 6'h00, 32'd0);
    transfer(1'b1, 6'h01, 32'h0000_000F);
    run_traffic("power-up");

    // Core reset alone, in the middle of a block
    reset_number = 2;
    fork
      send_block(7);
      begin
        repeat (3) @(posedge clk);
        core_reset();
      end
    join_any
    disable fork;
    core_inputs_idle();
    run_traffic("core reset");

    // Register reset alone, in the middle of a write
    reset_number = 3;
    fork
      transfer(1'b1, 6'h02, 32'h0000_0030);
      begin
        repeat (3) @(posedge reg_clk);
        register_reset();
      end
    join_any
    disable fork;
    reg_inputs_idle();
    repeat (2) @(posedge reg_clk);
    transfer(1'b0, 6'h06, 32'd0);
    transfer(1'b1, 6'h03, 32'h0000_0080);
    run_traffic("register reset");

    // Both resets again, with blocks in flight
    reset_number = 4;
    send_block(5);
    fork
      core_reset();
      register_reset();
    join
    transfer(1'b1, 6'h01, 32'h0000_000F);
    run_traffic("both resets");

    $display("fourstate: %0d core, %0d register and %0d acknowledge samples, %0d unknown",
             core_samples, reg_samples, read_samples, unknown_count);
    if (unknown_count == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #40000.0;
    $error("watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
