// Color-cache unit bench

module pcc_cache_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcc_pkg::*;

  localparam int CACHE_ENTRIES = 1024;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_CYCLES = 4;
  localparam int STALL_CYCLES = 400;
  localparam int SHOWN_ERRORS = 6;
  localparam int POISON_ADDRESS = 250;
  localparam int RANDOM_BLOCKS = 400;
  localparam int RANDOM_BASE = 800;
  localparam int RANDOM_INDICES = 16;
  localparam int RANDOM_COLORS = 3;
  localparam int unsigned RANDOM_SEED = 32'h5eed_0c0d;
  localparam realtime RUN_LIMIT_NS = 2_000_000;

  typedef logic [PIXEL_BITS-1:0] color_t;

  typedef struct {
    string              label;
    int                 count;
    bit                 enable;
    color_t             colors [ENTRIES];
    bit [ENTRIES-1:0]   expected;
    bit [ENTRIES-1:0]   seen;
    int                 buffer;
  } block_t;

  // Ports
  logic                  clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  sweep_start = 1'b0;
  logic [1:0]            full = '0;
  logic [1:0]            escaped = '0;
  logic                  slot_buffer;
  logic [2:0]            slot_index;
  color_t                slot_color;
  logic [3:0]            slot_count;
  logic [3:0]            slot_shift;
  logic                  slot_cache_enable;
  logic                  hit_write;
  logic                  hit_write_buffer;
  logic [2:0]            hit_write_slot;
  logic                  escapes_done;
  logic                  escapes_done_buffer;
  logic                  sweeping;
  logic                  cache_ready;
  logic                  busy;

  // Result buffers
  color_t     buffer_colors [2][ENTRIES];
  logic [3:0] buffer_count [2];
  logic       buffer_enable [2];

  assign slot_color = buffer_colors[slot_buffer][slot_index];
  assign slot_count = buffer_count[slot_buffer];
  assign slot_shift = 4'd0;
  assign slot_cache_enable = buffer_enable[slot_buffer];

  pcc_escape_coder dut (
    .sram_clk           (clk),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .sweep_start        (sweep_start),
    .buffer_full        (full),
    .buffer_escaped     (escaped),
    .slot_buffer        (slot_buffer),
    .slot_index         (slot_index),
    .slot_color         (slot_color),
    .slot_count         (slot_count),
    .slot_shift         (slot_shift),
    .slot_cache_enable  (slot_cache_enable),
    .hit_write          (hit_write),
    .hit_write_buffer   (hit_write_buffer),
    .hit_write_slot     (hit_write_slot),
    .escapes_done       (escapes_done),
    .escapes_done_buffer(escapes_done_buffer),
    .sweeping           (sweeping),
    .cache_ready        (cache_ready),
    .busy               (busy)
  );

  always #0.5 clk = ~clk;

`ifndef PCC_WIDE_SRAMS
  initial $fatal(1, "the cache bench is for the build with PCC_WIDE_SRAMS");
`endif

  // Reference cache
  color_t reference_color [CACHE_ENTRIES];
  bit     reference_valid [CACHE_ENTRIES];

  function automatic void clear_reference();
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      reference_color[i] = '0;
      reference_valid[i] = 1'b0;
    end
  endfunction

  function automatic logic [9:0] cache_index(color_t color);
    return color[9:0] ^ {color[16:10], color[19:17]} ^ {color[22:20], color[29:23]};
  endfunction

  // Count forwards and merges
  int forwarded = 0;
  int merged = 0;

  // Look up escape by escape
  function automatic bit [ENTRIES-1:0] reference_block(const ref block_t block);
    bit [ENTRIES-1:0] hits = '0;
    for (int s = 0; s < block.count; s++) begin
      logic [9:0] index;
      bit         forward = 1'b0;
      bit         merge = 1'b0;
      index = cache_index(block.colors[s]);
      if (!block.enable) continue;
      for (int j = 0; j < s; j++) begin
        if (cache_index(block.colors[j]) == index) forward = 1'b1;
        if (cache_index(block.colors[j]) == (index ^ 10'd1) && !hits[j]) merge = 1'b1;
      end
      if (reference_valid[index] && reference_color[index] == block.colors[s]) begin
        hits[s] = 1'b1;
      end else begin
        reference_color[index] = block.colors[s];
        reference_valid[index] = 1'b1;
        merged += merge;
      end
      forwarded += forward;
    end
    return hits;
  endfunction

  // Pick a color at an index
  // Components 1 and 2 come from the tag and component 0 cancels their share of the hash, so distinct tags
  // give distinct colors at one index.
  function automatic color_t color_at(int index, int tag);
    logic [9:0] first;
    logic [9:0] second;
    logic [9:0] third;
    second = 10'(tag * 13 + 1);
    third = 10'(tag * 29 + 7);
    first = 10'(index) ^ {second[6:0], second[9:7]} ^ {third[2:0], third[9:3]};
    if (index < 0 || index >= CACHE_ENTRIES || cache_index({third, second, first}) != 10'(index)) begin
      fail($sformatf("color of tag %0d misses index %0d", tag, index));
    end
    return {third, second, first};
  endfunction

  function automatic int word_index(int address, int macro, int half);
    return address * 4 + macro * 2 + half;
  endfunction

  function automatic color_t poison(int macro, int half);
    return color_at(word_index(POISON_ADDRESS, macro, half), 900 + macro * 2 + half);
  endfunction

  // Bench state
  block_t      pending [$];
  block_t      active [$];
  int          next_buffer = 0;
  int          release_wait [2] = '{0, 0};
  int          release_range = 1;
  int          gap_range = 1;
  int          feed_gap = 0;
  int          sweep_run = 0;
  int          sweeps_done = 0;
  int          blocks_done = 0;
  int          loaded_in_sweep = 0;
  int          reset_write = 0;
  bit          reset_sweep = 1'b1;
  int unsigned random_state = RANDOM_SEED;

  int          case_number = 0;
  string       case_name = "";
  int          case_errors = 0;
  int          case_blocks = 0;
  int          case_escapes = 0;
  int          case_hits = 0;
  int          cases_passed = 0;
  int          cases_failed = 0;

  function automatic void fail(string text);
    case_errors++;
    if (case_errors <= SHOWN_ERRORS) $display("ERROR case %0d: %s", case_number, text);
  endfunction

  function automatic int draw(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  // Check a finished block
  function automatic void check_block(const ref block_t block);
    case_blocks++;
    case_escapes += block.count;
    for (int s = 0; s < block.count; s++) begin
      if (block.expected[s]) case_hits++;
      if (block.seen[s] != block.expected[s]) begin
        fail($sformatf("%s, slot %0d, color %h at index %0d: %s expected, %s reported", block.label, s,
                       block.colors[s], cache_index(block.colors[s]), block.expected[s] ? "hit" : "miss",
                       block.seen[s] ? "hit" : "miss"));
      end
    end
  endfunction

  // Take the cycle's outcomes
  task automatic observe();
    if (core_rst_n !== 1'b1) return;
    if ($isunknown(hit_write)) fail($sformatf("hit_write %b", hit_write));
    if ($isunknown(escapes_done)) fail($sformatf("escapes_done %b", escapes_done));

    if (hit_write === 1'b1) begin
      if (active.size() == 0) begin
        fail($sformatf("hit_write for slot %0d with no block in the coder", hit_write_slot));
      end else if (hit_write_buffer !== 1'(active[0].buffer)) begin
        fail($sformatf("%s: hit_write_buffer %b, block in buffer %0d", active[0].label, hit_write_buffer,
                       active[0].buffer));
      end else if ($isunknown(hit_write_slot) || int'(hit_write_slot) >= active[0].count) begin
        fail($sformatf("%s: hit_write_slot %b of %0d escapes", active[0].label, hit_write_slot, active[0].count));
      end else if (active[0].seen[hit_write_slot]) begin
        fail($sformatf("%s: slot %0d reported twice", active[0].label, hit_write_slot));
      end else begin
        active[0].seen[hit_write_slot] = 1'b1;
      end
    end

    if (escapes_done === 1'b1) begin
      if (active.size() == 0) begin
        fail("escapes_done with no block in the coder");
      end else begin
        if (escapes_done_buffer !== 1'(active[0].buffer)) begin
          fail($sformatf("%s: escapes_done_buffer %b, block in buffer %0d", active[0].label, escapes_done_buffer,
                         active[0].buffer));
        end
        check_block(active[0]);
        blocks_done++;
        escaped[active[0].buffer] <= 1'b1;
        release_wait[active[0].buffer] = 2 + ((release_range > 1) ? draw(release_range) : 0);
        void'(active.pop_front());
      end
    end
  endtask

  // Release finished buffers
  task automatic release_buffers();
    for (int b = 0; b < 2; b++) begin
      if (release_wait[b] > 0) begin
        release_wait[b]--;
        if (release_wait[b] == 0) begin
          full[b] <= 1'b0;
          escaped[b] <= 1'b0;
        end
      end
    end
  endtask

  // Load the next buffer
  task automatic feed();
    block_t block;
    if (feed_gap > 0) begin
      feed_gap--;
      return;
    end
    if (pending.size() == 0 || full[next_buffer] || release_wait[next_buffer] != 0 || core_rst_n !== 1'b1) return;

    block = pending.pop_front();
    block.buffer = next_buffer;
    for (int s = 0; s < ENTRIES; s++) buffer_colors[next_buffer][s] <= block.colors[s];
    buffer_count[next_buffer] <= 4'(block.count);
    buffer_enable[next_buffer] <= block.enable;
    full[next_buffer] <= 1'b1;
    if (sweeping === 1'b1) loaded_in_sweep++;
    active.push_back(block);
    next_buffer ^= 1;
    feed_gap = (gap_range > 1) ? draw(gap_range) : 0;
  endtask

  // Time each sweep
  task automatic watch_sweep();
    if (core_rst_n !== 1'b1) begin
      sweep_run = 0;
      reset_sweep = 1'b1;
      return;
    end
    if (sweeping === 1'b1) begin
      sweep_run++;
      if (reset_sweep && cache_ready !== 1'b0) fail($sformatf("cache_ready %b in the sweep after reset", cache_ready));
    end else if (sweeping !== 1'b0) begin
      fail($sformatf("sweeping %b", sweeping));
    end else if (sweep_run != 0) begin
      if (sweep_run != SWEEP_CYCLES) fail($sformatf("sweep of %0d cycles, not %0d", sweep_run, SWEEP_CYCLES));
      if (cache_ready !== 1'b1) fail($sformatf("cache_ready %b after the sweep", cache_ready));
      sweeps_done++;
      sweep_run = 0;
      reset_sweep = 1'b0;
    end
  endtask

  task automatic tick();
    @(posedge clk);
    observe();
    release_buffers();
    feed();
    watch_sweep();
  endtask

  // Queue a block
  // A case also gives the hits it means, so that a case that stops doing what it says fails instead of
  // passing.
  task automatic send(string label, color_t colors [$], bit check_intent = 1'b0,
                      bit [ENTRIES-1:0] intended = '0, bit enable = 1'b1);
    block_t block;
    block.label = label;
    block.count = colors.size();
    block.enable = enable;
    block.seen = '0;
    block.buffer = 0;
    for (int s = 0; s < ENTRIES; s++) block.colors[s] = (s < colors.size()) ? colors[s] : 'x;
    block.expected = reference_block(block);
    if (check_intent && block.expected != intended) begin
      fail($sformatf("%s: the reference gives hits %b, the case means %b", label, block.expected, intended));
    end
    pending.push_back(block);
  endtask

  // Wait for the queued blocks
  task automatic drain(int left = 0);
    int waited = 0;
    int done = blocks_done;
    while (pending.size() > left || (left == 0 && (active.size() != 0 || busy !== 1'b0 || release_wait[0] != 0 ||
                                                   release_wait[1] != 0 || sweeping !== 1'b0))) begin
      tick();
      waited = (blocks_done == done) ? waited + 1 : 0;
      done = blocks_done;
      if (waited > STALL_CYCLES + SWEEP_CYCLES) begin
        fail($sformatf("no progress for %0d cycles, %0d blocks left, busy %b", waited,
                       pending.size() + active.size(), busy));
        recover();
        return;
      end
    end
  endtask

  // Recover from a hang
  bit recovering = 1'b0;

  task automatic recover();
    reset_core();
    if (!recovering) begin
      recovering = 1'b1;
      write_poison();
      recovering = 1'b0;
    end
  endtask

  // Reset the core
  task automatic reset_core();
    core_rst_n <= 1'b0;
    tick();
    reset_write = int'(dut.write_counter);
    repeat (RESET_CYCLES - 1) tick();
    pending.delete();
    active.delete();
    full <= '0;
    escaped <= '0;
    release_wait = '{0, 0};
    feed_gap = 0;
    next_buffer = 0;
    clear_reference();
    core_rst_n <= 1'b1;
    wait_sweep();
  endtask

  task automatic wait_sweep();
    int sweeps_before = sweeps_done;
    for (int i = 0; i < SWEEP_CYCLES + 8 && sweeps_done == sweeps_before; i++) tick();
    if (sweeps_done == sweeps_before) fail("the sweep did not end");
    check_empty();
  endtask

  // Clear the cache
  task automatic start_sweep();
    drain();
    sweep_start <= 1'b1;
    tick();
    sweep_start <= 1'b0;
    clear_reference();
    tick();
    if (sweeping !== 1'b1) fail($sformatf("sweeping %b after sweep_start", sweeping));
  endtask

  task automatic sweep();
    start_sweep();
    wait_sweep();
  endtask

  // Check both macros empty
  function automatic void check_empty();
`ifdef PCC_WIDE_SRAMS
    int words = 0;
    for (int a = 0; a < 256; a++) begin
      if (dut.g_macro[0].u_cache.u_macro.memory[a] !== 64'd0) words++;
      if (dut.g_macro[1].u_cache.u_macro.memory[a] !== 64'd0) words++;
    end
    if (words != 0) fail($sformatf("%0d macro words not zero after the sweep", words));
`endif
  endfunction

  task automatic begin_case(int number, string name);
    case_number = number;
    case_name = name;
    case_errors = 0;
    case_blocks = 0;
    case_escapes = 0;
    case_hits = 0;
  endtask

  task automatic end_case();
    drain();
    if (case_errors == 0) begin
      cases_passed++;
      $display("case %0d %s: PASS (%0d blocks, %0d escapes, %0d hits)", case_number, case_name, case_blocks,
               case_escapes, case_hits);
    end else begin
      cases_failed++;
      $display("case %0d %s: FAIL (%0d errors in %0d blocks)", case_number, case_name, case_errors, case_blocks);
    end
  endtask

  // Write the poison words
  // Each half goes in a block of its own, whose lone escape is also its macro's last lookup, so even a design
  // that takes the other half-word from the read register writes these words right.
  task automatic write_poison();
    for (int m = 0; m < 2; m++) begin
      for (int h = 0; h < 2; h++) send($sformatf("poison word of macro %0d, half %0d", m, h), '{poison(m, h)});
    end
    drain();
  endtask

  // Add the trailing lookups
  // Each reads the poison word of its macro and hits, so that the read register holds another word when the
  // misses of the block are written.
  function automatic void add_trailing(ref color_t colors [$], ref bit [ENTRIES-1:0] intended, input int macros);
    for (int m = 0; m < 2; m++) begin
      if (macros[m]) begin
        intended[colors.size()] = 1'b1;
        colors.push_back(poison(m, 0));
      end
    end
  endfunction

  // Send a case block
  task automatic case_block(string label, color_t colors [$], string outcomes, int macros);
    bit [ENTRIES-1:0] intended = '0;
    for (int s = 0; s < outcomes.len(); s++) intended[s] = outcomes[s] == "h";
    add_trailing(colors, intended, macros);
    send(label, colors, 1'b1, intended);
  endtask

  // Probe the colors of a case
  // Look up the expected hits before the misses, which could replace them.
  task automatic probe(string label, color_t hits [$], color_t misses [$], int macros);
    color_t           colors [$];
    bit [ENTRIES-1:0] intended = '0;
    foreach (hits[i]) begin
      intended[colors.size()] = 1'b1;
      colors.push_back(hits[i]);
    end
    foreach (misses[i]) colors.push_back(misses[i]);
    add_trailing(colors, intended, macros);
    send({label, ", probe"}, colors, 1'b1, intended);
  endtask

  // Case bodies
  task automatic two_misses(int address, int macro, int first_half, int tag);
    color_t first = color_at(word_index(address, macro, first_half), tag);
    color_t second = color_at(word_index(address, macro, 1 - first_half), tag + 1);
    string label = $sformatf("macro %0d word %0d, half %0d then %0d", macro, address, first_half, 1 - first_half);
    case_block(label, '{first, second}, "mm", 1 << macro);
    probe(label, '{first, second}, {}, 1 << macro);
    drain();
  endtask

  task automatic miss_and_hit(int address, int macro, int tag);
    color_t low;
    color_t high;
    string  label;

    // Hit, then miss
    low = color_at(word_index(address, macro, 0), tag);
    high = color_at(word_index(address, macro, 1), tag + 1);
    label = $sformatf("macro %0d word %0d, hit then miss", macro, address);
    case_block({label, ", setup"}, '{low}, "m", 1 << macro);
    case_block(label, '{low, high}, "hm", 1 << macro);
    probe(label, '{low, high}, {}, 1 << macro);

    // Miss, then hit
    low = color_at(word_index(address + 1, macro, 0), tag + 2);
    high = color_at(word_index(address + 1, macro, 1), tag + 3);
    label = $sformatf("macro %0d word %0d, miss then hit", macro, address + 1);
    case_block({label, ", setup"}, '{high}, "m", 1 << macro);
    case_block(label, '{low, high}, "mh", 1 << macro);
    probe(label, '{high, low}, {}, 1 << macro);
    drain();
  endtask

  task automatic sibling_after_repeat(int address, int macro, int tag);
    color_t first = color_at(word_index(address, macro, 0), tag);
    color_t replaced = color_at(word_index(address, macro, 0), tag + 1);
    color_t sibling = color_at(word_index(address, macro, 1), tag + 2);
    string label = $sformatf("macro %0d word %0d, A and C at half 0, B at half 1", macro, address);
    case_block(label, '{first, replaced, sibling}, "mmm", 1 << macro);
    probe(label, '{replaced, sibling}, '{first}, 1 << macro);
    drain();
  endtask

  task automatic block_before(int address, int macro, int tag);
    color_t low = color_at(word_index(address, macro, 0), tag);
    color_t high = color_at(word_index(address, macro, 1), tag + 1);
    string label = $sformatf("macro %0d word %0d, one half a block", macro, address);
    case_block({label, ", first block"}, '{low}, "m", 1 << macro);
    case_block({label, ", second block"}, '{high}, "m", 1 << macro);
    probe(label, '{low, high}, {}, 1 << macro);
    drain();
  endtask

  task automatic both_macros(int address, int tag);
    color_t colors [$];
    string label = $sformatf("word %0d of both macros", address);
    for (int h = 0; h < 2; h++) begin
      for (int m = 0; m < 2; m++) colors.push_back(color_at(word_index(address, m, h), tag + h * 2 + m));
    end
    case_block(label, colors, "mmmm", 3);
    probe(label, colors, {}, 3);
    drain();
  endtask

  task automatic repeats(int address, int macro, int tag);
    color_t first = color_at(word_index(address, macro, 0), tag);
    color_t second = color_at(word_index(address, macro, 0), tag + 1);
    color_t sibling = color_at(word_index(address, macro, 1), tag + 2);
    string label = $sformatf("macro %0d word %0d, A A C A at half 0, B at half 1", macro, address);
    case_block(label, '{first, first, second, first, sibling}, "mhmmm", 1 << macro);
    probe(label, '{first, sibling}, '{second}, 1 << macro);
    drain();
  endtask

  // Reset in the write phase
  task automatic reset_in_writes(int address, int tag);
    color_t colors [$];
    string  label = $sformatf("words %0d to %0d, reset in the writes", address, address + 2);
    int     waited = 0;
    colors = '{color_at(word_index(address, 0, 0), tag), color_at(word_index(address, 0, 1), tag + 1),
               color_at(word_index(address + 1, 0, 1), tag + 2), color_at(word_index(address + 1, 0, 0), tag + 3),
               color_at(word_index(address + 2, 1, 0), tag + 4), color_at(word_index(address + 2, 1, 1), tag + 5)};
    case_block(label, colors, "mmmmmm", 3);

    // Wait for the third write
    while (!(pending.size() == 0 && active.size() == 0 && busy === 1'b1 && sweeping === 1'b0 &&
             dut.write_counter == 3'd2) && waited < STALL_CYCLES) begin
      tick();
      waited++;
    end
    if (waited >= STALL_CYCLES) fail("the block never reached its third write");
    reset_core();
    $display("case %0d: core_rst_n low from the write of slot %0d, %0d of 6 misses written before", case_number,
             reset_write, reset_write);
    if (reset_write < 1 || reset_write > 4) fail($sformatf("reset at write %0d, outside the misses", reset_write));

    // Probe the emptied cache
    colors.push_back(poison(0, 0));
    colors.push_back(poison(0, 1));
    probe({label, ", after the reset"}, {}, colors, 0);
    drain();
  endtask

  // Run random blocks
  task automatic random_blocks();
    color_t colors [$];
    color_t held [$];
    int     index;
    int     sweeps_before;

    sweep();
    sweeps_before = sweeps_done;
    release_range = 4;
    gap_range = 3;
    forwarded = 0;
    merged = 0;
    for (int b = 0; b < RANDOM_BLOCKS; b++) begin
      int count = (draw(32) == 0) ? 0 : draw(ENTRIES) + 1;
      bit enable = draw(16) != 0;
      colors.delete();
      for (int s = 0; s < count; s++) begin
        index = draw(RANDOM_INDICES);
        colors.push_back(color_at(RANDOM_BASE + index, 500 + index * RANDOM_COLORS + draw(RANDOM_COLORS)));
      end
      send($sformatf("random block %0d", b), colors, 1'b0, '0, enable);
      drain(2);

      // Sweep with the next blocks waiting
      if (b == RANDOM_BLOCKS / 2) start_sweep();
    end
    drain();
    if (sweeps_done != sweeps_before + 1) fail("the sweep in the random blocks did not end");
    release_range = 1;
    gap_range = 1;
    $display("case %0d: %0d lookups forwarded within their block, %0d misses merged with an earlier miss at the sibling, %0d blocks loaded in a sweep",
             case_number, forwarded, merged, loaded_in_sweep);
    if (forwarded < 50 || merged < 50 || loaded_in_sweep == 0) fail("too few forwards, merges or loads in a sweep");

    // Probe every entry left
    for (int i = 0; i < RANDOM_INDICES; i++) begin
      if (reference_valid[RANDOM_BASE + i]) held.push_back(reference_color[RANDOM_BASE + i]);
    end
    while (held.size() != 0) begin
      bit [ENTRIES-1:0] intended = '0;
      colors.delete();
      while (held.size() != 0 && colors.size() < ENTRIES) begin
        intended[colors.size()] = 1'b1;
        colors.push_back(held.pop_front());
      end
      send("random, final probe", colors, 1'b1, intended);
    end
    drain();
  endtask

  initial begin
    clear_reference();
    full = '0;
    escaped = '0;

    begin_case(0, "reset and sweep");
    repeat (RESET_CYCLES) tick();
    core_rst_n <= 1'b1;
    wait_sweep();
    write_poison();
    end_case();

    begin_case(1, "two misses in one word, half 0 first");
    for (int m = 0; m < 2; m++) two_misses(10, m, 0, 10 + m * 4);
    end_case();

    begin_case(2, "two misses in one word, half 1 first");
    for (int m = 0; m < 2; m++) two_misses(20, m, 1, 20 + m * 4);
    end_case();

    begin_case(3, "a miss and a hit in one word, both orders");
    for (int m = 0; m < 2; m++) miss_and_hit(30, m, 30 + m * 4);
    end_case();

    begin_case(4, "two misses at one index, then its sibling");
    for (int m = 0; m < 2; m++) sibling_after_repeat(40, m, 40 + m * 4);
    end_case();

    begin_case(5, "the other half written by the block before");
    for (int m = 0; m < 2; m++) block_before(50, m, 50 + m * 4);
    end_case();

    begin_case(6, "cache_clear sweep, then cases 1, 2 and 4");
    sweep();
    write_poison();
    for (int m = 0; m < 2; m++) begin
      two_misses(10, m, 0, 10 + m * 4);
      two_misses(20, m, 1, 20 + m * 4);
      sibling_after_repeat(40, m, 40 + m * 4);
    end
    end_case();

    begin_case(7, "core reset in the write phase, then case 1");
    reset_in_writes(70, 70);
    write_poison();
    for (int m = 0; m < 2; m++) two_misses(10, m, 0, 10 + m * 4);
    end_case();

    begin_case(8, "one word address in both macros");
    both_macros(80, 80);
    end_case();

    begin_case(9, "repeats within a block, forwarded");
    for (int m = 0; m < 2; m++) repeats(90, m, 90 + m * 4);
    end_case();

    begin_case(10, "random blocks over 16 indices");
    random_blocks();
    end_case();

    if (cases_failed == 0) begin
      $display("CACHE PASS: %0d cases", cases_passed);
    end else begin
      $error("%0d of %0d cases failed", cases_failed, cases_passed + cases_failed);
      $display("CACHE FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(RUN_LIMIT_NS);
    $error("no verdict after %0.0f ns, in case %0d", RUN_LIMIT_NS, case_number);
    $display("CACHE FAIL");
    $finish;
  end

endmodule
