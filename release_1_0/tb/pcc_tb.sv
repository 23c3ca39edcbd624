// Lovell-PCC top-level testbench

module pcc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcc_model::*;
  import pcc_scoreboard::*;
  import pcc_stimulus::*;

  // Lanes of the build, from the same macro as the design, so that netlists need no package
`ifdef PCC_LANES
  localparam int LANES = `PCC_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int BLOCK_CYCLES = 48 * 8 / LANES;
  localparam int SLOTS = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_SYNC_CYCLES = 2;
  localparam realtime REG_HALF_NS = 2.5;
  localparam realtime REG_DRIVE_NS = 1.0;

  // Register addresses
  localparam bit [5:0] ID = 6'h00;
  localparam bit [5:0] CONTROL = 6'h01;
  localparam bit [5:0] SEED_THRESHOLD = 6'h02;
  localparam bit [5:0] ESCAPE_THRESHOLD = 6'h03;
  localparam bit [5:0] ESCAPE_SHIFT = 6'h04;
  localparam bit [5:0] MAX_PASSES = 6'h05;
  localparam bit [5:0] STATUS = 6'h06;
  localparam bit [5:0] DROPPED = 6'h07;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [239:0] pix_data = '0;
  logic         pix_first = 1'b0;
  logic [7:0]   pix_col = '0;
  logic         pix_top = 1'b0;
  logic         pix_tile_start = 1'b0;
  logic         syn_valid;
  logic         syn_ready = 1'b0;
  logic [63:0]  syn_data;
  logic         syn_first;
  logic         syn_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [16:0]  scan_out;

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
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  scoreboard   sb;
  block_source stim;
  block_source noise;
  string       test_name = "workload";
  int          seed = 1;
  real         period_ns = 0.6667;
  realtime     clk_high_ns = 0.333;
  realtime     clk_low_ns = 0.334;
  realtime     drive_ns = 0.1;
  bit          clock_set = 0;

  function void fail(string text);
    sb.fail(text);
  endfunction

  // Read the plusargs before anything runs
  initial begin : setup
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6667;
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    drive_ns = clk_high_ns / 2.0;
    sb = new();
    stim = new(longint'(seed));
    noise = new(longint'(seed) + 1000);
    clock_set = 1;
  end

  // Core clock
  initial begin : core_clock
    wait (clock_set);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Register clock, at a phase of its own
  initial begin : register_clock
    wait (clock_set);
    #(0.1 + real'((seed * 7919) % 2300) / 1000.0);
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // Register mirror

  bit [3:0]  control_bits = 4'hF;
  bit [11:0] seed_value = 12'h040;
  bit [11:0] escape_value = 12'h100;
  bit [3:0]  shift_value = 4'd2;
  bit [2:0]  passes_value = 3'd4;

  function automatic settings_t mirror_settings();
    settings_t s;
    s.escape_enable = control_bits[1];
    s.copy_above_enable = control_bits[2];
    s.cache_enable = control_bits[3];
    s.seed_threshold = seed_value;
    s.escape_threshold = escape_value;
    s.escape_shift = shift_value;
    s.max_passes = passes_value;
    return s;
  endfunction

  function automatic void mirror_reset();
    control_bits = 4'hF;
    seed_value = 12'h040;
    escape_value = 12'h100;
    shift_value = 4'd2;
    passes_value = 3'd4;
  endfunction

  function automatic void mirror_write(bit [5:0] address, bit [31:0] data);
    case (address)
      CONTROL: control_bits = data[3:0];
      SEED_THRESHOLD: seed_value = data[11:0];
      ESCAPE_THRESHOLD: escape_value = data[11:0];
      ESCAPE_SHIFT: shift_value = (data[3:0] > 9) ? 4'd9 : data[3:0];
      MAX_PASSES: passes_value = (data[2:0] == 0) ? 3'd1 : (data[2:0] > 4) ? 3'd4 : data[2:0];
      default: ;
    endcase
  endfunction

  bit [5:0] mirror_read_addresses [6] = '{ID, CONTROL, SEED_THRESHOLD, ESCAPE_THRESHOLD, ESCAPE_SHIFT, MAX_PASSES};

  function automatic bit [31:0] mirror_read(bit [5:0] address);
    case (address)
      ID: return 32'h5043_4300 | 32'(LANES);
      CONTROL: return {28'd0, control_bits};
      SEED_THRESHOLD: return {20'd0, seed_value};
      ESCAPE_THRESHOLD: return {20'd0, escape_value};
      ESCAPE_SHIFT: return {28'd0, shift_value};
      MAX_PASSES: return {29'd0, passes_value};
      default: return 32'd0;
    endcase
  endfunction

  // Reset ages and checks on the core clock

  int      clk_cycle = 0;
  int      core_reset_age = 0;
  int      core_release_age = 0;
  int      core_releases = 0;
  realtime core_released_at = 0.0;
  bit      beat_taken = 0;
  bit      full_rate_check = 0;
  int      held_beats = 0;
  int      words_taken = 0;
  int      ready_after_release = -1;
  realtime ready_rose_at = 0.0;
  realtime last_write_ack = 0.0;
  realtime last_write_request = 0.0;
  realtime core_asserted_at = 0.0;
  bit      core_reset_acted = 1'b0;

  always @(posedge clk) begin
    clk_cycle++;
    if (!rst_n) begin
      core_reset_age++;
      core_release_age = 0;
    end else begin
      core_reset_age = 0;
      core_release_age++;
      if (ready_after_release < 0 && pix_ready === 1'b1) begin
        ready_after_release = core_release_age;
        ready_rose_at = $realtime;

        // Sampled one edge late, so the earliest legal age is one above the synchronizer and the sweep
        if (ready_after_release <= RESET_SYNC_CYCLES + SWEEP_CYCLES)
          fail($sformatf("pix_ready high %0d cycles after rst_n rose, before the %0d-cycle cache sweep could end",
                         ready_after_release - 1, SWEEP_CYCLES));

        // A write may not finish before the cache is emptied and the configuration loaded. The
        // acknowledge of a write that the core loaded just before the reset may still be crossing
        // back, so it is allowed for five reg_clk cycles after rst_n falls.
        if (control_bits[0] && last_write_ack > core_released_at &&
            last_write_ack < $realtime - 4.0 * (clk_high_ns + clk_low_ns) &&
            !(last_write_request < core_asserted_at && last_write_ack <= core_asserted_at + 5.0 * 2.0 * REG_HALF_NS))
          fail($sformatf("write acknowledged at %0.1f ns, before pix_ready rose at %0.1f ns after the core reset",
                         last_write_ack, $realtime));
      end
    end
  end

  // Expected ingress framing and dropped count
  typedef enum int {WAIT_FIRST, IN_BLOCK, COMPLETE, DISCARDING} frame_t;

  frame_t  frame_state = WAIT_FIRST;
  int      frame_beats = 0;
  block_t  building;
  realtime building_time = 0.0;
  int      dropped_expected = 0;

  function automatic void take_beat(realtime edge_time);
    if (pix_first) begin
      if (frame_state == IN_BLOCK) dropped_expected++;
      building.column = pix_col;
      building.top = pix_top;
      building.tile_start = pix_tile_start;
      building_time = edge_time;
      frame_beats = 0;
      frame_state = IN_BLOCK;
    end else if (frame_state == COMPLETE) begin
      dropped_expected++;
      frame_state = DISCARDING;
      return;
    end else if (frame_state != IN_BLOCK) begin
      return;
    end
    for (int p = 0; p < 8; p++) building.pixels[8*frame_beats + p] = pix_data[30*p +: 30];
    frame_beats++;
    if (frame_beats == 8) begin
      frame_state = COMPLETE;
      sb.block_arrived(building, building_time);
    end
  endfunction

  // Blocks that may hold a pixel-buffer slot, the one being received included
  function automatic int blocks_held();
    return sb.pending_blocks() + ((frame_state == IN_BLOCK) ? 1 : 0);
  endfunction

  bit          syn_stalled = 0;
  logic [65:0] syn_stalled_word;
  int          syn_stalls = 0;
  int          slot_full_holds = 0;

  // Sample in mid-cycle what the next rising edge will see
  always @(negedge clk) begin
    realtime edge_time;
    edge_time = $realtime + clk_low_ns;

    // Judge the syntax stream only once the core reset has acted
    // From power-up the output register may hold any value until the synchronized reset clears it, two
    // edges after rst_n falls.
    if (core_reset_age >= 2) core_reset_acted = 1'b1;

    // Check the syntax word held since the last edge
    if (core_reset_acted && syn_stalled && syn_valid === 1'b1) begin
      syn_stalls++;
      if ({syn_data, syn_first, syn_last} !== syn_stalled_word)
        fail($sformatf("syntax word changed from %017x to %017x at %0.3f ns while syn_ready was low",
                       syn_stalled_word, {syn_data, syn_first, syn_last}, edge_time));
    end
    syn_stalled = syn_valid === 1'b1 && syn_ready !== 1'b1;
    syn_stalled_word = {syn_data, syn_first, syn_last};
    if (core_reset_age >= 2) begin
      if (pix_ready !== 1'b0) fail($sformatf("pix_ready high at %0.3f ns while the core is in reset", edge_time));
      if (syn_valid !== 1'b0) fail($sformatf("syn_valid high at %0.3f ns while the core is in reset", edge_time));
    end
    if (rst_n && core_release_age < 2 && pix_ready !== 1'b0)
      fail($sformatf("pix_ready high at %0.3f ns as the core leaves reset", edge_time));
    if (rst_n && core_release_age >= 2 && ($isunknown(pix_ready) || $isunknown(syn_valid)))
      fail($sformatf("pix_ready or syn_valid unknown at %0.3f ns", edge_time));
    beat_taken = pix_valid === 1'b1 && pix_ready === 1'b1;
    if (pix_valid === 1'b1 && pix_ready !== 1'b1 && rst_n) begin
      held_beats++;
      if (full_rate_check) begin
        fail($sformatf("beat held back at %0.3f ns with blocks at full rate", edge_time));
      end

      // Once configured with enable set, only full slots hold the stream back
      if (ready_after_release >= 0 && sb.enable_certain(edge_time)) begin
        slot_full_holds++;
        if (blocks_held() < SLOTS)
          fail($sformatf("beat held back at %0.3f ns with only %0d blocks held", edge_time, blocks_held()));
      end
    end
    if (beat_taken) take_beat(edge_time);
    if (core_reset_acted && syn_valid === 1'b1 && syn_ready === 1'b1) begin
      if ($isunknown({syn_data, syn_first, syn_last}))
        fail($sformatf("syntax word unknown at %0.3f ns", edge_time));
      words_taken++;
      sb.word(syn_data, syn_first, syn_last, edge_time);
    end
  end

  // Pixel and syntax stream drivers

  typedef struct {
    logic [239:0] data;
    bit           first;
    bit [7:0]     column;
    bit           top;
    bit           tile_start;
    int           gap;
  } beat_t;

  beat_t beats [$];
  beat_t offer;
  bit    offering = 0;
  bit    junk_when_idle = 0;
  int    syn_ready_percent = 100;
  int    reset_countdown = -1;
  int    reset_cycles = 4;
  int    reset_left = 40;
  bit    skip_to_first = 0;

  function automatic void push_block(block_t block, int gap);
    for (int row = 0; row < 8; row++) begin
      beat_t beat;
      for (int p = 0; p < 8; p++) beat.data[30*p +: 30] = block.pixels[8*row + p];
      beat.first = row == 0;
      beat.column = block.column;
      beat.top = block.top;
      beat.tile_start = block.tile_start;
      beat.gap = (row == 0) ? gap : 0;
      beats.push_back(beat);
    end
  endfunction

  function automatic void push_beat(logic [239:0] data, bit first, int gap);
    beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.column = 8'(stim.below(256));
    beat.top = stim.chance(50);
    beat.tile_start = stim.chance(50);
    beat.gap = gap;
    beats.push_back(beat);
  endfunction

  function automatic logic [239:0] junk_beat();
    logic [239:0] data;
    for (int p = 0; p < 8; p++) data[30*p +: 30] = stim.any_color();
    return data;
  endfunction

  always begin : pixel_driver
    @(posedge clk);
    #(drive_ns);
    if (offering && beat_taken) offering = 0;

    // Release, then assert, the scheduled core reset
    if (!rst_n && reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        core_released_at = $realtime;
        core_releases++;
        ready_after_release = -1;
        frame_state = WAIT_FIRST;
        dropped_expected = 0;
        sb.core_reset($realtime);
        if (skip_to_first) begin
          if (offering && !offer.first) offering = 0;
          while (beats.size() > 0 && !beats[0].first) void'(beats.pop_front());
          if (beats.size() > 0) beats[0].gap = 0;
        end
      end
    end
    if (reset_countdown == 0) begin
      rst_n = 1'b0;
      core_asserted_at = $realtime;
      reset_left = reset_cycles;
      reset_countdown = -1;
    end else if (reset_countdown > 0) begin
      reset_countdown--;
    end

    // Next beat, after its gap
    if (!offering && beats.size() > 0) begin
      if (beats[0].gap > 0) begin
        beats[0].gap--;
      end else begin
        offer = beats.pop_front();
        offering = 1;
      end
    end
    if (offering) begin
      pix_valid = 1'b1;
      pix_data = offer.data;
      pix_first = offer.first;
      pix_col = offer.first ? offer.column : 8'(noise.below(256));
      pix_top = offer.first ? offer.top : noise.chance(50);
      pix_tile_start = offer.first ? offer.tile_start : noise.chance(50);
    end else begin
      pix_valid = 1'b0;
      pix_first = junk_when_idle ? noise.chance(50) : 1'b0;
      if (junk_when_idle) begin
        for (int p = 0; p < 8; p++) pix_data[30*p +: 30] = noise.any_color();
      end
    end
    syn_ready = (syn_ready_percent >= 100) ? 1'b1 : noise.chance(syn_ready_percent);
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((beats.size() != 0 || offering || sb.pending_blocks() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d beats and %0d blocks still pending after %0d cycles", beats.size(), sb.pending_blocks(), limit));
  endtask

  task automatic wait_first_accepted(int count);
    int waited;
    waited = 0;
    while (sb.blocks_arrived <= count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Register port
  int      reg_cycle = 0;
  int      reg_reset_age = 0;
  int      reg_release_age = 0;
  int      core_reset_reg_age = 0;
  int      reg_releases = 0;
  bit      port_busy = 0;
  realtime reg_drive_time = -1.0;
  bit      transfer_open = 0;
  bit      transfer_write = 0;
  bit      previous_ack = 0;
  int      writes_done = 0;
  int      longest_write = 0;
  int      shortest_write = 0;
  int      last_write_edges = 0;
  int      reads_done = 0;
  int      aborted_transfers = 0;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n) begin
      reg_reset_age++;
      reg_release_age = 0;
    end else begin
      reg_reset_age = 0;
      reg_release_age++;
    end
    if (!rst_n) core_reset_reg_age++;
    else core_reset_reg_age = 0;
  end

  // Judge reg_ack only once the register reset has acted
  // From power-up the acknowledge register may hold any value until the synchronized reset clears it.
  bit register_reset_acted = 1'b0;

  always @(negedge reg_clk) begin
    if (reg_reset_age >= 2) register_reset_acted = 1'b1;
    if (reg_reset_age >= 2 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack high at %0.3f ns while the register port is in reset", $realtime));
    if (reg_rst_n && reg_release_age >= 2 && $isunknown(reg_ack))
      fail($sformatf("reg_ack unknown at %0.3f ns", $realtime));
    if (register_reset_acted && reg_ack === 1'b1) begin
      if (previous_ack) fail($sformatf("reg_ack high for a second cycle at %0.3f ns", $realtime));
      else if (!transfer_open) fail($sformatf("reg_ack at %0.3f ns without a transfer", $realtime));
      if (transfer_write && core_reset_reg_age >= 6)
        fail($sformatf("write acknowledged at %0.3f ns while the core is in reset", $realtime));
    end
    previous_ack = reg_ack === 1'b1;
  end

  // One transfer, started at a drive point with reg_req low for a cycle before
  task automatic reg_transfer(input bit write, input bit [5:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit acked, output realtime acked_at);
    realtime requested;
    int  epoch;
    int  edges;
    int  settled;
    bit  aborted;
    // Start only at a drive point, away from the reg_clk edge
    while (port_busy || $realtime != reg_drive_time) reg_sync();
    port_busy = 1;
    epoch = -1;
    edges = 0;
    aborted = 0;
    acked = 0;
    acked_at = 0.0;
    read_data = '0;
    settled = reg_release_age;
    requested = $realtime;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    transfer_open = 1;
    transfer_write = write;
    if (write) begin
      mirror_write(address, data);
      epoch = sb.add_epoch(mirror_settings(), control_bits[0], address == CONTROL && data[4], 1'b0, $realtime);
    end
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1;
        read_data = reg_rdata;
      end else if (!reg_rst_n && reg_reset_age >= 2) begin
        aborted = 1;
      end
      @(posedge reg_clk);
      edges++;
      if (acked) begin
        acked_at = $realtime;
        if (write) begin
          sb.confirm(epoch, $realtime);
          last_write_ack = $realtime;
          last_write_request = requested;
        end
      end
      #(REG_DRIVE_NS);
      reg_drive_time = $realtime;
      if (acked || aborted) break;
      if (edges > 3000) begin
        fail($sformatf("%s of address %0d not acknowledged", write ? "write" : "read", address));
        break;
      end
    end
    reg_req = 1'b0;
    reg_write = noise.chance(50);
    reg_addr = 6'(noise.below(64));
    reg_wdata = 32'(noise.below(1 << 30));
    transfer_open = 0;
    if (aborted) aborted_transfers++;
    if (acked && write) begin
      writes_done++;
      last_write_edges = edges;
      if (edges > longest_write) longest_write = edges;
      if (settled >= 4 && core_reset_reg_age == 0 && (shortest_write == 0 || edges < shortest_write))
        shortest_write = edges;
    end
    if (acked && !write) begin
      reads_done++;
      // Count from the first edge that sees the request, as the interface does
      if (settled >= 4 && edges != 3)
        fail($sformatf("read of address %0d acknowledged %0d cycles after it was seen, not 2", address, edges - 1));
      if (settled < 4 && edges > 5)
        fail($sformatf("read of address %0d raised as the register reset ended acknowledged %0d cycles after it", address, edges - 1));
    end

    // Keep reg_req low for a cycle, except after a register reset, which holds it low anyway
    if (!aborted) reg_sync();
    port_busy = 0;
  endtask

  task automatic reg_sync();
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_drive_time = $realtime;
  endtask

  task automatic write_register(bit [5:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit        acked;
    realtime   acked_at;
    reg_transfer(1'b1, address, data, ignored, acked, acked_at);
    if (!acked) fail($sformatf("write of address %0d got no acknowledge", address));
  endtask

  task automatic read_register(bit [5:0] address, output bit [31:0] value);
    bit      acked;
    realtime acked_at;
    reg_transfer(1'b0, address, 32'd0, value, acked, acked_at);
    if (!acked) fail($sformatf("read of address %0d got no acknowledge", address));
  endtask

  task automatic check_register(bit [5:0] address);
    bit [31:0] value;
    read_register(address, value);
    if (value !== mirror_read(address))
      fail($sformatf("address %0d reads %08x, expected %08x", address, value, mirror_read(address)));
  endtask

  task automatic check_idle_status();
    bit [31:0] value;
    repeat (4) reg_sync();
    read_register(STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS reads %08x when idle, expected 00000001", value));
  endtask

  task automatic check_dropped();
    bit [31:0] value;
    repeat (4) reg_sync();
    read_register(DROPPED, value);
    if (value !== 32'(dropped_expected % 256))
      fail($sformatf("DROPPED reads %0d, expected %0d", value, dropped_expected % 256));
  endtask

  task automatic configure(bit [3:0] control, int seed_threshold, int escape_threshold, int shift, int passes);
    write_register(CONTROL, {28'd0, control});
    write_register(SEED_THRESHOLD, 32'(seed_threshold));
    write_register(ESCAPE_THRESHOLD, 32'(escape_threshold));
    write_register(ESCAPE_SHIFT, 32'(shift));
    write_register(MAX_PASSES, 32'(passes));
  endtask

  // Register reset, for the given number of reg_clk cycles, from a drive point
  task automatic register_reset(int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) reg_sync();
    reg_rst_n = 1'b1;
    reg_releases++;
    mirror_reset();
    void'(sb.add_epoch(mirror_settings(), 1'b1, 1'b0, 1'b1, $realtime));
  endtask

  // Content

  // Mixed content for the control runs
  function automatic block_t mixed_block(int column, bit top, bit tile_start);
    int kind;
    kind = stim.below(10);
    if (kind < 4) return stim.clusters(column, top, tile_start, stim.between(1, 8), stim.between(0, 90));
    if (kind < 5) return stim.checkerboard(column, top, tile_start);
    if (kind < 7) return stim.desktop(column, top, tile_start);
    return cache_block(column, 2, 30);
  endfunction

  // Blocks across a tile of the given width, row by row
  int tile_position = 0;

  function automatic void push_tile_blocks(int count, int width, int gap, int kind);
    for (int i = 0; i < count; i++) begin
      int     column;
      bit     top;
      bit     tile_start;
      block_t block;
      column = tile_position % width;
      top = tile_position < width;
      tile_start = tile_position == 0;
      case (kind)
        0: block = mixed_block(column, top, tile_start);
        1: begin
          block = stim.busy_block(column, top, tile_start);
          stim.sent(block);
        end
        2: block = stim.checkerboard(column, top, tile_start);
        3: block = stim.desktop(column, top, tile_start);
        default: block = stim.drifting(column, top, tile_start, stim.between(2, 6));
      endcase
      if (kind != 1) stim.sent(block);
      push_block(block, (gap < 0) ? stim.between(0, -gap) : gap);
      tile_position++;
    end
  endfunction

  // Outlier colors for escape blocks, each kept with the row whose dominant it sits near
  color_t pool [$];
  int     pool_row [$];

  // Raw color of an outlier about 700 from the cube corner of a row, snapped to the quantizer's grid
  function automatic color_t corner_outlier(int row, int shift);
    int v [3];
    for (int c = 0; c < 3; c++) begin
      v[c] = row[c] ? stim.between(630, 700) : stim.between(300, 370);
      if (shift <= 2) v[c] = int'(quantize(10'(v[c]), 4'(shift))) << shift;
    end
    return stim.make_color(v[0], v[1], v[2]);
  endfunction

  // A color of the same cache index as the given one, from the quantized components
  function automatic color_t collide(color_t raw, int shift);
    int q [3];
    for (int c = 0; c < 3; c++) q[c] = int'(quantize(raw[10*c +: 10], 4'(shift)));
    q[0] = q[0] ^ 8;
    q[1] = q[1] ^ 1;
    return stim.make_color(q[0] << shift, q[1] << shift, q[2] << shift);
  endfunction

  // Dominant colors at the cube corners and outliers that become escapes
  function automatic block_t cache_block(int column, int shift, int fresh_percent);
    color_t odd [$];
    int     rows [$];
    int     count;
    count = stim.between(6, 12);
    for (int i = 0; i < count; i++) begin
      int pick;
      int which;
      pick = stim.below(10);
      if (pool.size() == 0 || stim.chance(fresh_percent)) begin
        rows.push_back(stim.below(8));
        odd.push_back(corner_outlier(rows[i], shift));
        pool.push_back(odd[i]);
        pool_row.push_back(rows[i]);
      end else if (pick < 3 && odd.size() > 0) begin
        which = stim.below(odd.size());
        odd.push_back(odd[which]);
        rows.push_back(rows[which]);
      end else if (pick < 6 && odd.size() > 0 && shift <= 2) begin
        which = stim.below(odd.size());
        odd.push_back(collide(odd[which], shift));
        rows.push_back(rows[which]);
      end else begin
        which = stim.below(pool.size());
        odd.push_back(pool[which]);
        rows.push_back(pool_row[which]);
      end
    end
    return stim.corners(column, 1'b1, stim.chance(20), odd, rows);
  endfunction

  // Eight entries a few codes apart along one component, so that distances to neighbours differ by
  // a step or two. Row r seeds entry r at column 0, and every column shows every entry.
  function automatic block_t ladder_block(int column, int step, bit jitter);
    block_t block;
    color_t rung [8];
    int     base [3];
    int     axis;
    block = stim.empty_block(column, 1'b1, 1'b0);
    axis = stim.below(3);
    for (int c = 0; c < 3; c++) base[c] = stim.between(40, 980 - 8 * step);
    for (int e = 0; e < 8; e++) begin
      int value [3];
      value = base;
      value[axis] += e * step;
      rung[e] = stim.make_color(value[0], value[1], value[2]);
    end
    for (int row = 0; row < 8; row++) begin
      for (int col = 0; col < 8; col++) begin
        block.pixels[8*row + col] = rung[(row + col) % 8];
        if (jitter && col != 0) block.pixels[8*row + col] = stim.near(rung[(row + col) % 8], step);
      end
    end
    return block;
  endfunction

  function automatic color_t fresh_color(const ref color_t used [$]);
    color_t color;
    bit     known;
    do begin
      color = stim.any_color();
      known = 0;
      foreach (used[i]) if (used[i] == color) known = 1;
    end while (known);
    return color;
  endfunction

  // Blocks of one color per row whose entries reuse predictor colors in a shuffled order, so that
  // the predictor positions of the entries come in every order
  task automatic push_shuffled_blocks(int count, int column);
    color_t pool [$];
    block_t block;
    block = stim.empty_block(column, 1'b1, 1'b1);
    for (int row = 0; row < 8; row++) begin
      pool.push_back(fresh_color(pool));
      for (int col = 0; col < 8; col++) block.pixels[8*row + col] = pool[row];
    end
    push_block(block, 0);
    for (int i = 0; i < count; i++) begin
      int pick [$];
      while (pick.size() < 8) begin
        int  k;
        bit  taken;
        k = stim.below(pool.size());
        taken = 0;
        foreach (pick[j]) if (pick[j] == k) taken = 1;
        if (!taken) pick.push_back(k);
      end

      // Bring in a new color now and then
      if (stim.chance(25) && pool.size() < 24) begin
        pool.push_back(fresh_color(pool));
        pick[stim.below(8)] = pool.size() - 1;
      end
      block = stim.empty_block(column + 1 + i % 8, 1'b1, 1'b0);
      for (int row = 0; row < 8; row++)
        for (int col = 0; col < 8; col++) block.pixels[8*row + col] = pool[pick[row]];
      push_block(block, 0);
    end
  endtask

  // Runs

  task automatic run_workload();
    int  paced;
    int  first_saturated;
    int  saturated;
    real per_block;
    real limit;
    $display("workload: %0d lanes, %0d cycles per block planned", LANES, BLOCK_CYCLES);
    configure(4'hF, 'h040, 'h100, 2, 4);
    stim.preview_settings = mirror_settings();
    stim.new_themes();

    // Paced blocks at every phase of the schedule, beats back to back
    $display("workload: paced blocks, 8 beats back to back");
    tile_position = 0;
    push_tile_blocks(1, 16, 0, 1);
    wait_first_accepted(0);
    full_rate_check = 1;
    push_tile_blocks(23, 16, BLOCK_CYCLES + 1 - 8, 1);
    push_tile_blocks(16, 16, BLOCK_CYCLES - 8, 1);
    wait_drained(40 * BLOCK_CYCLES + 4000);
    full_rate_check = 0;
    paced = sb.blocks_checked;

    // Saturated input for the throughput figure and the full-load activity
    $display("workload: blocks back to back, pixel buffer full");
    saturated = 120;
    for (int i = 0; i < saturated; i++) push_tile_blocks(1, 16, 0, (i % 5 == 4) ? 2 : 1);
    wait_first_accepted(paced);
    $display("FIGURE full_load_start_ns %0.1f", $realtime);
    wait_drained(saturated * BLOCK_CYCLES * 2 + 4000);
    $display("FIGURE full_load_end_ns %0.1f", $realtime);
    first_saturated = paced + 8;
    per_block = sb.cycles_per_block(first_saturated, sb.blocks_checked - 1, real'(clk_high_ns + clk_low_ns));
    $display("FIGURE cycles_per_block %0.2f", per_block);
    limit = real'(BLOCK_CYCLES);
    if (per_block <= 0.0 || per_block > limit)
      fail($sformatf("%0.2f cycles per block at full load, limit %0.0f", per_block, limit));
    $display("workload: %0d blocks, %0d with four passes, %0d with eight colors, %0d checkerboards",
             sb.blocks_checked, sb.passes_count[4], sb.eight_color_blocks, sb.checkerboards);
    if (sb.passes_count[4] * 2 < sb.blocks_checked) fail("fewer than half of the blocks took four passes");
    if (sb.eight_color_blocks * 2 < sb.blocks_checked) fail("fewer than half of the blocks had eight colors");
    if (sb.checkerboards < 10) fail("too few checkerboard blocks with 64 runs");
  endtask

  task automatic run_partial();
    int  first;
    int  settled;
    real per_block;
    $display("partial: one block in three, desktop content");
    configure(4'hF, 'h040, 'h100, 2, 4);
    stim.scheme[0] = stim.make_color(stim.between(800, 1023), stim.between(800, 1023), stim.between(800, 1023));
    stim.scheme[1] = stim.make_color(stim.between(0, 200), stim.between(0, 200), stim.between(0, 200));
    stim.scheme[2] = stim.make_color(stim.between(300, 700), stim.between(0, 300), stim.between(600, 900));
    stim.scheme[3] = stim.near(stim.scheme[1], 40);
    tile_position = 0;
    first = sb.blocks_arrived;
    push_tile_blocks(1, 12, 0, 3);
    wait_first_accepted(first);
    full_rate_check = 1;
    $display("FIGURE partial_start_ns %0.1f", $realtime);
    push_tile_blocks(47, 12, 3 * BLOCK_CYCLES - 8, 3);
    wait_drained(48 * 3 * BLOCK_CYCLES + 4000);
    $display("FIGURE partial_end_ns %0.1f", $realtime);
    full_rate_check = 0;
    $display("partial: %0d blocks, %0.2f colors and %0.2f passes on average, %0d settled after two passes",
             sb.blocks_checked, real'(sb.palette_total) / sb.blocks_checked,
             real'(sb.passes_total) / sb.blocks_checked, sb.passes_count[2]);
    if (sb.passes_count[2] * 4 < sb.blocks_checked * 3) fail("fewer than three quarters of the blocks settled in two passes");
    if (sb.palette_total < 2 * sb.blocks_checked || sb.palette_total > 4 * sb.blocks_checked)
      fail("partial content is not about three colors");

    // Blocks of one column wait for each other's stored palette. A block that settles after R2 stores
    // it in its fifth slot, so the next one seeds seven slots after it, against eleven for four passes.
    $display("partial: a tile one block wide, blocks back to back");
    tile_position = 0;
    first = sb.blocks_checked;
    settled = sb.passes_count[2];
    push_tile_blocks(24, 1, 0, 3);
    wait_drained(24 * 12 * BLOCK_CYCLES + 4000);
    per_block = sb.cycles_per_block(first + 4, sb.blocks_checked - 1, real'(clk_high_ns + clk_low_ns));
    settled = sb.passes_count[2] - settled;
    $display("partial: one-column tile at %0.2f cycles per block, %0d of %0d blocks settled after two passes",
             per_block, settled, sb.blocks_checked - first);
    if (settled != sb.blocks_checked - first) fail("not every block of the one-column tile settled after two passes");
    else if (per_block <= 0.0 || per_block > 7.5 * real'(BLOCK_CYCLES) / 6.0)
      fail($sformatf("one-column tile of settled blocks at %0.2f cycles per block, limit %0.1f", per_block,
                     7.5 * real'(BLOCK_CYCLES) / 6.0));
  endtask

  task automatic run_idle();
    bit [31:0] value;
    $display("idle: configuration, then no blocks");
    configure(4'hF, 'h040, 'h100, 2, 4);
    wait_cycles(100);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (words_taken != 0 || sb.blocks_arrived != 0) fail("activity on the streams while idle");
    check_idle_status();
    check_register(ID);
    $display("idle: blocks after the idle stretch");
    tile_position = 0;
    push_tile_blocks(4, 4, 0, 0);
    wait_drained(20000);
  endtask

  // Traffic that runs until stopped, for the reset runs
  bit traffic_on = 0;

  task automatic background_traffic();
    tile_position = 0;
    while (traffic_on) begin
      if (beats.size() < 24) push_tile_blocks(1, 10, -20, 0);
      @(posedge clk);
    end
  endtask

  task automatic run_reset_core();
    bit [31:0] value;
    bit        acked;
    realtime   acked_at;
    int        late_acks = 0;
    $display("reset_core: rst_n alone in mid-traffic, 4 cycles long");
    configure(4'b1011, 'h030, 'h0C0, 5, 3);
    syn_ready_percent = 80;
    for (int i = 0; i < 6; i++) begin
      int releases;
      int arrived;
      tile_position = 0;
      arrived = sb.blocks_arrived;
      push_tile_blocks(10, 5, -30, 0);
      releases = core_releases;
      skip_to_first = i % 2;
      reset_cycles = 4;

      // Reset once blocks flow, at a random point of the schedule
      wait_first_accepted(arrived);
      if (i != 3) reset_countdown = stim.between(0, 300);
      fork
        begin
          // Write in flight when the reset comes, on one pass
          if (i == 3) begin
            reg_sync();
            reset_countdown = stim.between(2, 40);
            write_register(SEED_THRESHOLD, 32'(stim.between(0, 200)));
          end
        end
        begin
          // Access in the first register cycle after the release
          while (core_releases == releases) @(posedge clk);
          reg_sync();
          write_register(ESCAPE_THRESHOLD, 32'(stim.between(100, 400)));
        end
      join
      wait_drained(30000);
      for (int wait_count = 0; wait_count < 2000 && ready_after_release < 0; wait_count++) @(posedge clk);
      $display("reset_core: reset %0d released at %0.1f ns, pix_ready high %0d cycles later", i, core_released_at,
               ready_after_release);
    end

    // Core reset in each reg_clk cycle of a write, so that some acknowledges are already crossing back
    $display("reset_core: rst_n in each cycle of a configuration write");
    syn_ready_percent = 100;
    for (int offset = 0; offset < 14; offset++) begin
      bit      acked;
      realtime acked_at;
      fork
        reg_transfer(1'b1, SEED_THRESHOLD, 32'(stim.between(0, 200)), value, acked, acked_at);
        begin
          while (!transfer_open) @(posedge clk);
          repeat (offset) @(posedge reg_clk);
          reset_cycles = 4;
          reset_countdown = 0;
        end
      join
      while (!rst_n || ready_after_release < 0) @(posedge clk);
      if (acked && acked_at > core_asserted_at && acked_at < ready_rose_at) late_acks++;
      push_block(mixed_block(offset, 1'b1, 1'b1), 0);
      wait_drained(10000);
    end
    $display("reset_core: %0d writes acknowledged after rst_n fell", late_acks);
    if (late_acks == 0) fail("no write was acknowledged after rst_n fell");

    // Long core reset with a write waiting on it
    $display("reset_core: long reset with a write and a status read during it");
    syn_ready_percent = 100;
    push_tile_blocks(6, 3, 0, 0);
    reset_cycles = 400;
    reset_countdown = 60;
    while (rst_n) @(posedge clk);
    repeat (8) reg_sync();
    read_register(STATUS, value);
    if (!value[2]) fail($sformatf("STATUS reads %08x during a core reset", value));
    reg_transfer(1'b1, ESCAPE_SHIFT, 32'd7, value, acked, acked_at);
    if (!acked) fail("write during the core reset not acknowledged");
    else if (acked_at <= core_released_at) fail("write acknowledged before the core left reset");
    push_tile_blocks(6, 3, 0, 0);
    wait_drained(30000);
    check_idle_status();
  endtask

  task automatic run_reset_reg();
    bit [31:0] value;
    $display("reset_reg: reg_rst_n alone in each cycle of a configuration transfer");
    configure(4'b1011, 'h030, 'h0C0, 3, 3);
    syn_ready_percent = 90;
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int offset = 0; offset < 14; offset++) begin
      bit [31:0] read_back;
      fork
        begin
          bit      acked;
          realtime acked_at;
          reg_transfer(1'b1, (offset % 2) ? ESCAPE_SHIFT : SEED_THRESHOLD,
                       (offset % 2) ? 32'(stim.between(4, 8)) : 32'(stim.between(0, 40)), value, acked, acked_at);
        end
        begin
          repeat (offset) reg_sync();
          register_reset(4);

          // Access in the first cycle after the release. A write has to wait for the transfer of the
          // reset values, which is a whole transfer more than a write on an idle port.
          if (offset % 2) begin
            write_register(ESCAPE_THRESHOLD, 32'(stim.between('h080, 'h100)));
            if (last_write_edges < shortest_write + 4)
              fail($sformatf("write raised as the register reset ended took %0d cycles, a write alone %0d",
                             last_write_edges, shortest_write));
          end else begin
            read_register(ID, read_back);
            if (read_back !== mirror_read(ID)) fail($sformatf("ID reads %08x after a register reset", read_back));
          end
        end
      join
      if (offset % 4 == 0) begin
        check_register(CONTROL);
        check_register(ESCAPE_SHIFT);
        check_register(MAX_PASSES);
      end
      configure(4'b1011, 'h030 + offset, 'h0C0, 3 + offset % 3, 3);
      repeat (stim.between(2, 20)) reg_sync();
    end
    traffic_on = 0;
    wait_drained(30000);
    $display("reset_reg: %0d register resets, %0d transfers cut, writes take %0d to %0d cycles",
             reg_releases, aborted_transfers, shortest_write, longest_write);
    check_idle_status();
  endtask

  task automatic run_reset_both();
    bit [31:0] value;
    $display("reset_both: both resets together in mid-traffic");
    configure(4'b1011, 'h030, 'h0C0, 4, 2);
    syn_ready_percent = 90;
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int i = 0; i < 6; i++) begin
      repeat (stim.between(20, 120)) reg_sync();
      fork
        begin
          bit      acked;
          realtime acked_at;
          if (i % 2) reg_transfer(1'b1, MAX_PASSES, 32'(stim.between(1, 4)), value, acked, acked_at);
        end
        begin
          repeat (stim.between(0, 12)) reg_sync();
          skip_to_first = i % 2;
          reset_cycles = int'(20.0 / (clk_high_ns + clk_low_ns)) + 3;
          reset_countdown = 0;
          register_reset(4);
          read_register(ID, value);
          if (value !== mirror_read(ID)) fail($sformatf("ID reads %08x after both resets", value));
        end
      join
      configure(4'b1011, 'h030, 'h0C0, 4 + i % 4, 2);
    end
    traffic_on = 0;
    wait_drained(30000);
    $display("reset_both: %0d resets, %0d blocks lost in them", reg_releases, sb.blocks_discarded);
    check_idle_status();
  endtask

  task automatic run_config();
    int cleared_before;
    $display("config: writes and cache clears in mid-traffic");
    configure(4'hF, 'h040, 'h120, 2, 4);
    syn_ready_percent = 95;
    junk_when_idle = 1;
    stim.scheme[0] = stim.any_color();
    stim.scheme[1] = stim.any_color();
    stim.scheme[2] = stim.any_color();
    stim.scheme[3] = stim.any_color();
    traffic_on = 1;
    fork
      background_traffic();
    join_none

    // Random writes, some with a cache clear
    for (int i = 0; i < 24; i++) begin
      bit [5:0]  address;
      bit [31:0] data;
      repeat (stim.between(0, 30)) reg_sync();
      address = 6'(stim.between(1, 5));
      case (address)
        CONTROL: data = {27'd0, stim.chance(40), 3'(stim.below(8)), 1'b1};
        ESCAPE_SHIFT: data = 32'(stim.below(64));
        MAX_PASSES: data = 32'(stim.below(32));
        default: data = 32'(stim.below(4096));
      endcase
      if (stim.chance(10)) address = stim.chance(50) ? ID : 6'(stim.between(8, 63));
      write_register(address, data);
    end

    // Stop at a block boundary with CONTROL.enable, then go on
    $display("config: CONTROL.enable low in mid-traffic");
    write_register(CONTROL, {28'd0, control_bits[3:1], 1'b0});
    repeat (40) reg_sync();
    write_register(CONTROL, {28'd0, control_bits[3:1], 1'b1});
    traffic_on = 0;
    wait_drained(30000);

    // Clear, then another write, before any block
    $display("config: cache clear followed by another write before a block");
    cleared_before = sb.cleared_blocks;
    write_register(CONTROL, 32'h0000_001F);
    write_register(SEED_THRESHOLD, 32'h0000_0021);
    tile_position = 0;
    for (int i = 0; i < 4; i++) push_block(cache_block(i, 2, 10), 0);
    wait_drained(20000);
    if (sb.cleared_blocks != cleared_before + 1) fail("a pending cache clear was not taken by exactly one block");

    // Field clamps and bits outside the fields, each read back and used by a block
    $display("config: field clamps and unlisted bits");
    foreach (clamp_addresses[i]) begin
      write_register(clamp_addresses[i], clamp_values[i]);
      check_register(clamp_addresses[i]);
      if (i % 3 == 2) begin
        push_block(cache_block(stim.below(256), 2, 30), 0);
        wait_drained(10000);
      end
    end
    write_register(ID, 32'hFFFF_FFFF);
    check_register(ID);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(DROPPED, 32'hFFFF_FFFF);
    check_idle_status();
    check_dropped();
    write_register(6'h2A, 32'hFFFF_FFFF);
    check_register(6'h2A);
    configure(4'hF, 'h040, 'h120, 2, 4);

    // Register contents
    foreach (mirror_read_addresses[i]) check_register(mirror_read_addresses[i]);
    for (int a = 8; a < 64; a += 9) check_register(6'(a));
    check_register(6'h3F);
    check_idle_status();
    $display("config: %0d writes, %0d blocks with cache_clear, %0d possible histories at most",
             writes_done, sb.cleared_blocks, sb.most_hypotheses);
    if (sb.most_hypotheses < 2) fail("no block fell inside a write's window");
  endtask

  // Writes of the clamp section: only the field bits are read, then clamped
  bit [5:0]  clamp_addresses [18] = '{
    ESCAPE_SHIFT, ESCAPE_SHIFT, ESCAPE_SHIFT, ESCAPE_SHIFT, ESCAPE_SHIFT, ESCAPE_SHIFT,
    MAX_PASSES, MAX_PASSES, MAX_PASSES, MAX_PASSES, MAX_PASSES, MAX_PASSES,
    SEED_THRESHOLD, ESCAPE_THRESHOLD, CONTROL, CONTROL, SEED_THRESHOLD, ESCAPE_THRESHOLD};
  bit [31:0] clamp_values [18] = '{
    32'h0000_0010, 32'h0000_000A, 32'h0000_001A, 32'h0000_0009, 32'h0000_0007, 32'hFFFF_FFF3,
    32'h0000_0005, 32'h0000_000F, 32'h0000_0008, 32'h0000_0000, 32'hFFFF_FFFB, 32'h0000_000C,
    32'hFFFF_F123, 32'hABCD_E0FF, 32'hFFFF_FFEF, 32'hFFFF_FFFF, 32'h0000_0040, 32'h0000_0190};

  task automatic run_backpressure();
    int held_before;
    $display("backpressure: random syn_ready against a full pixel buffer");
    configure(4'hF, 'h040, 'h100, 2, 4);
    stim.scheme[0] = stim.any_color();
    stim.scheme[1] = stim.any_color();
    stim.scheme[2] = stim.any_color();
    stim.scheme[3] = stim.any_color();
    tile_position = 0;
    push_tile_blocks(100, 20, 0, 0);
    syn_ready_percent = 50;
    wait_cycles(1500);
    held_before = held_beats;
    syn_ready_percent = 0;
    wait_cycles(2500);
    if (held_beats - held_before < 200) fail("the pixel buffer never filled while syn_ready was low");
    syn_ready_percent = 10;
    wait_cycles(1500);
    syn_ready_percent = 90;
    wait_cycles(1000);
    syn_ready_percent = 100;
    wait_drained(40000);
    $display("backpressure: %0d blocks, %0d beats held back", sb.blocks_checked, held_beats);
  endtask

  task automatic run_tiles();
    $display("tiles: one and two blocks wide");
    configure(4'hF, 'h020, 'h100, 2, 4);
    stim.new_themes();
    tile_position = 0;
    push_tile_blocks(16, 1, 0, 4);
    tile_position = 0;
    push_tile_blocks(16, 2, 0, 4);
    tile_position = 0;
    push_tile_blocks(6, 3, -4, 4);
    wait_drained(30000);

    // Columns never written since reset give no seed
    for (int i = 0; i < 4; i++) push_block(stim.clusters(200 + 17 * i, 1'b0, 1'b0, 4, 20), 0);
    wait_drained(10000);
    $display("tiles: %0d blocks, %0d seeded from above, %0d below the top without a stored palette",
             sb.blocks_checked, sb.seeded_blocks, sb.unseeded_below_top);
    if (sb.unseeded_below_top < 4) fail("blocks of unwritten columns were not coded unseeded");

    // Reused entries in every order of their predictor positions
    $display("tiles: predictor colors reused in shuffled entry orders");
    push_shuffled_blocks(24, 40);
    wait_drained(20000);
    $display("tiles: %0d blocks", sb.blocks_checked);
  endtask

  task automatic run_seed();
    block_t block;
    block_result directed;
    $display("seed: thresholds 0 and 4095, with and without an above palette");
    configure(4'hF, 'h000, 'h100, 2, 4);
    stim.scheme[0] = stim.any_color();
    stim.scheme[1] = stim.any_color();
    stim.scheme[2] = stim.near(stim.scheme[1], 30);
    stim.scheme[3] = stim.near(stim.scheme[0], 30);
    for (int t = 0; t < 2; t++) begin
      write_register(SEED_THRESHOLD, t ? 32'd4095 : 32'd0);
      tile_position = 0;
      for (int i = 0; i < 9; i++) push_tile_blocks(1, 3, 0, (i % 2) ? 3 : 0);
      wait_drained(20000);
    end

    // Two entries driven to the same color
    $display("seed: directed block");
    write_register(MAX_PASSES, 32'd1);
    write_register(SEED_THRESHOLD, 32'd16);
    block = stim.empty_block(5, 1'b1, 1'b1);
    for (int p = 0; p < 64; p++) block.pixels[p] = (p < 32) ? stim.make_color(0, 0, 0) : stim.make_color(4, 2, 0);
    push_block(block, 0);
    block = stim.empty_block(5, 1'b0, 1'b0);
    for (int p = 0; p < 64; p++)
      block.pixels[p] = (p < 16) ? stim.make_color(3, 0, 0) : (p < 32) ? stim.make_color(1, 10, 0) : stim.make_color(2, 5, 0);
    push_block(block, 0);
    wait_drained(10000);
    directed = sb.last_result;
    if (!(directed.stored.valid[0] && directed.stored.valid[1] && directed.stored.entry[0] == directed.stored.entry[1] &&
          directed.stored.entry[0] == stim.make_color(2, 5, 0) && directed.palette_size == 1))
      fail("the directed block did not drive two entries to (2,5,0)");
    push_block(stim.clusters(5, 1'b0, 1'b0, 3, 4), 0);
    push_block(stim.clusters(5, 1'b0, 1'b0, 2, 40), 0);
    wait_drained(10000);
    $display("seed: %0d blocks, %0d seeded, %0d unseeded", sb.blocks_checked, sb.seeded_blocks, sb.unseeded_blocks);
    if (sb.seeded_blocks < 8 || sb.unseeded_blocks < 4) fail("seed cases not reached");

    // Near ties between entries in every lane
    $display("seed: ladders of entries one to three codes apart");
    write_register(MAX_PASSES, 32'd4);
    for (int i = 0; i < 12; i++) push_block(ladder_block(100 + i, (i < 6) ? 1 + i % 3 : 2 + i % 3, i >= 6), 0);
    wait_drained(20000);
  endtask

  task automatic run_cache();
    $display("cache: escapes, hash collisions and repeats");
    configure(4'hF, 'h040, 'h190, 2, 4);
    for (int phase = 0; phase < 6; phase++) begin
      int shift;
      shift = (phase == 4) ? 0 : (phase == 5) ? 9 : 2;
      case (phase)
        1: write_register(CONTROL, 32'h0000_0007);
        2: write_register(CONTROL, 32'h0000_000F);
        3: write_register(CONTROL, 32'h0000_001F);
        4: begin
          pool.delete();
          pool_row.delete();
          write_register(ESCAPE_SHIFT, 32'd0);
        end
        5: begin
          pool.delete();
          pool_row.delete();
          write_register(ESCAPE_SHIFT, 32'd9);
        end
        default: ;
      endcase
      $display("cache: phase %0d, shift %0d, CONTROL %01x", phase, shift, control_bits);
      for (int i = 0; i < 6; i++) push_block(cache_block(stim.below(256), shift, (phase == 1) ? 40 : 15), stim.between(0, 40));
      wait_drained(20000);
    end
    $display("cache: %0d escapes, %0d hits (%0d within a block), %0d misses, %0d replaced within a block",
             sb.escape_total, sb.cache_hits, sb.hits_same_block, sb.cache_misses, sb.replaced_same_block);
    if (sb.cache_hits < 10 || sb.hits_same_block < 2 || sb.replaced_same_block < 2)
      fail("cache hits, repeats or collisions not reached");
    if (sb.uncached_escape_blocks < 2 || sb.shift_escape_blocks[0] < 2 || sb.shift_escape_blocks[9] < 2)
      fail("escapes with the cache off, or at shift 0 or 9, not reached");
  endtask

  task automatic run_framing();
    bit [31:0] value;
    int        cleared_before;
    $display("framing: misplaced and missing pix_first");
    junk_when_idle = 1;
    configure(4'hF, 'h040, 'h100, 2, 4);
    read_register(DROPPED, value);
    if (value !== 32'd0) fail($sformatf("DROPPED reads %08x after reset", value));

    // Beats before the first pix_first are not counted
    for (int i = 0; i < 3; i++) push_beat(junk_beat(), 1'b0, stim.between(0, 3));
    tile_position = 0;
    for (int i = 0; i < 30; i++) begin
      int     choice;
      block_t block;
      block = mixed_block(i % 7, i < 7, i == 0);
      choice = stim.below(6);
      if (choice == 0) begin
        // Cut short by the next pix_first
        int cut;
        cut = stim.between(1, 7);
        for (int row = 0; row < cut; row++) push_beat(junk_beat(), row == 0, stim.between(0, 2));
      end
      push_block(block, stim.between(0, 4));
      if (choice == 1) begin
        // Beats without pix_first after a complete block
        int extra;
        extra = stim.between(1, 5);
        for (int k = 0; k < extra; k++) push_beat(junk_beat(), 1'b0, stim.between(0, 2));
      end
      if (choice == 2) begin
        for (int k = 0; k < 2; k++) push_beat(junk_beat(), 1'b0, 0);
        push_beat(junk_beat(), 1'b1, 0);
      end
    end
    wait_drained(40000);

    // A cut block passes its cache clear on to the block that cut it
    $display("framing: cache clear taken by a cut block");
    cleared_before = sb.cleared_blocks;
    write_register(CONTROL, 32'h0000_001F);
    for (int row = 0; row < 3; row++) push_beat(junk_beat(), row == 0, 0);
    push_block(cache_block(3, 2, 20), 0);
    push_block(cache_block(4, 2, 20), 0);
    wait_drained(20000);
    if (sb.cleared_blocks != cleared_before + 1) fail("the clear of a cut block did not pass to exactly the next block");
    repeat (6) reg_sync();
    read_register(DROPPED, value);
    $display("framing: %0d blocks coded, DROPPED reads %0d, expected %0d", sb.blocks_checked, value, dropped_expected);
    if (value !== 32'(dropped_expected % 256)) fail($sformatf("DROPPED reads %0d, expected %0d", value, dropped_expected % 256));
    if (dropped_expected < 5) fail("too few framing errors sent");

    // A core reset clears the count, which then goes on from zero
    $display("framing: DROPPED across a core reset");
    reset_cycles = 4;
    reset_countdown = 0;
    while (rst_n) @(posedge clk);
    while (!rst_n) @(posedge clk);
    while (pix_ready !== 1'b1) @(posedge clk);
    check_dropped();
    for (int row = 0; row < 2; row++) push_beat(junk_beat(), row == 0, 0);
    push_block(mixed_block(2, 1'b1, 1'b1), 0);
    wait_drained(20000);
    check_dropped();
    $display("framing: DROPPED reads %0d after the reset and one cut block", dropped_expected);
    if (dropped_expected != 1) fail("the cut block after the reset was not counted once");
  endtask

  // Model against the reference blocks

  localparam int REFERENCE_WORDS = 16384;

  bit [63:0] reference [0:REFERENCE_WORDS-1];

  function automatic void check_reference_cases();
    engine                     model;
    pcc_decoder::syntax_decoder decoder;
    int                        at;
    int                        blocks;
    int                        wrong;
    model = new();
    decoder = new();
    for (int i = 0; i < REFERENCE_WORDS; i++) reference[i] = '0;
    $readmemh("tests/cases/model_cases.hex", reference);
    at = 0;
    blocks = 0;
    wrong = 0;
    while (at + 33 < REFERENCE_WORDS && reference[at][63:56] == 8'hA5) begin
      bit [63:0]   head;
      block_t      block;
      settings_t   settings;
      block_result result;
      int          count;
      head = reference[at];
      block.top = head[49];
      block.tile_start = head[50];
      block.column = head[47:40];
      settings.escape_enable = head[52];
      settings.copy_above_enable = head[53];
      settings.cache_enable = head[54];
      settings.escape_shift = head[31:28];
      settings.max_passes = head[26:24];
      settings.seed_threshold = head[23:12];
      settings.escape_threshold = head[11:0];
      count = int'(head[39:32]);
      for (int p = 0; p < 32; p++) begin
        block.pixels[2*p] = reference[at + 1 + p][29:0];
        block.pixels[2*p + 1] = reference[at + 1 + p][59:30];
      end
      if (head[48]) begin
        model.reset();
        decoder.restart();
      end
      result = model.code_block(block, settings, head[51]);
      if (result.words.size() != count) begin
        wrong++;
        fail($sformatf("reference block %0d: model gives %0d words, reference %0d", blocks, result.words.size(), count));
      end else begin
        for (int w = 0; w < count; w++) begin
          if (result.words[w] != reference[at + 33 + w]) begin
            wrong++;
            fail($sformatf("reference block %0d word %0d: model %016x, reference %016x", blocks, w,
                           result.words[w], reference[at + 33 + w]));
            break;
          end
        end
      end
      if (!decoder.decode(result.words)) begin
        wrong++;
        fail($sformatf("reference block %0d undecodable: %s", blocks, decoder.errors[0]));
      end else begin
        for (int p = 0; p < 64; p++) begin
          if (decoder.escape[p] != result.escape[p] || decoder.color[p] != result.color[p]) begin
            wrong++;
            fail($sformatf("reference block %0d pixel %0d decodes differently from the model", blocks, p));
            break;
          end
        end
      end
      at += 33 + count;
      blocks++;
    end
    if (at >= REFERENCE_WORDS || reference[at][63:56] != 8'hEE || int'(reference[at][31:0]) != blocks)
      fail($sformatf("reference blocks missing or cut short after %0d", blocks));
    else if (wrong == 0)
      $display("model: %0d reference blocks agree", blocks);
  endfunction

  // Main sequence

  initial begin : main
    settings_t power_up;
    int        epoch;
    wait (clock_set);
    mirror_reset();
    power_up = mirror_settings();
    epoch = sb.add_epoch(power_up, 1'b1, 1'b0, 1'b1, 0.0);
    sb.confirm(epoch, 0.0);
    $display("%s: seed %0d, clk period %0.4f ns, reg_clk period 5 ns", test_name, seed, clk_high_ns + clk_low_ns);
    check_reference_cases();

    // Both resets at power-up, with both clocks running
    repeat (5) @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1'b1;
    while (!rst_n) @(posedge clk);
    reg_sync();
    reg_sync();

    case (test_name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "config": run_config();
      "backpressure": run_backpressure();
      "tiles": run_tiles();
      "seed": run_seed();
      "cache": run_cache();
      "framing": run_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained(40000);
    wait_cycles(50);
    finish_run();
  end

  function automatic void summary();
    $display("%s: %0d blocks sent, %0d checked, %0d lost to resets, %0d words, %0d register writes, %0d reads",
             test_name, sb.blocks_arrived, sb.blocks_checked, sb.blocks_discarded, sb.words_checked, writes_done, reads_done);
    $display("%s: %0d cycles with a word held on a low syn_ready, %0d beats held back by full slots",
             test_name, syn_stalls, slot_full_holds);
  endfunction

  task automatic finish_run();
    summary();
    if (sb.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in %s", sb.failures, test_name);
    $finish;
  endtask

  // End soon after the first failure
  initial begin : stop_on_failure
    wait (clock_set);
    forever begin
      @(posedge clk);
      if (sb.failures != 0) break;
    end
    wait_cycles(40);
    summary();
    $display("BENCH FAIL: %0d failures in %s", sb.failures, test_name);
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    wait (clock_set);
    #(200000.0);
    $display("BENCH FAIL: watchdog expired in %s at %0.1f ns", test_name, $realtime);
    $finish;
  end

endmodule
