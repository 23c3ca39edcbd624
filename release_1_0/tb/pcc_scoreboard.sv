// Syntax scoreboard for the testbench

package pcc_scoreboard;

  import pcc_model::*;
  import pcc_decoder::*;

  localparam realtime NEVER = 1.0e12;

  // One configuration that the core may hold, from a write or a reset
  typedef struct {
    settings_t settings;
    bit        enable;
    bit        clear;
    bit        reset_values;
    realtime   opened;
    realtime   certain;
  } epoch_t;

  // One history of the engine that the syntax seen so far allows
  class hypothesis;
    engine model;
    int    epoch;
  endclass

  class candidate;
    hypothesis   next;
    block_result result;
  endclass

  typedef struct {
    block_t  block;
    realtime accepted;
    int      number;
  } arrival_t;

  class scoreboard;
    epoch_t         epochs [$];
    hypothesis      hypotheses [$];
    arrival_t       arrivals [$];
    syntax_decoder  decoder;
    block_result    last_result;

    // Block on the syntax stream
    protected bit        in_block;
    protected candidate  live [$];
    protected bit [63:0] received [$];
    protected arrival_t  current;

    // Results
    int      failures;
    int      blocks_arrived;
    int      blocks_checked;
    int      blocks_discarded;
    int      words_checked;
    int      palette_total;
    int      passes_total;
    int      passes_count [5];
    int      eight_color_blocks;
    int      checkerboards;
    int      escape_total;
    int      cache_hits;
    int      cache_misses;
    int      hits_same_block;
    int      replaced_same_block;
    int      cleared_blocks;
    int      uncached_escape_blocks;
    int      shift_escape_blocks [10];
    int      seeded_blocks;
    int      unseeded_blocks;
    int      unseeded_below_top;
    int      most_hypotheses;
    realtime last_word_time [$];

    function new();
      hypothesis first;
      decoder = new();
      first = new();
      first.model = new();
      first.epoch = 0;
      hypotheses.push_back(first);
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= 8) $display("BENCH FAIL: %s", text);
    endfunction

    // Record a configuration that the core may load from 'opened' on
    function int add_epoch(settings_t settings, bit enable, bit clear, bit reset_values, realtime opened);
      epoch_t epoch;
      epoch.settings = settings;
      epoch.enable = enable;
      epoch.clear = clear;
      epoch.reset_values = reset_values;
      epoch.opened = opened;
      epoch.certain = NEVER;
      epochs.push_back(epoch);
      return epochs.size() - 1;
    endfunction

    // The core has loaded the epoch by 'time' (write acknowledged)
    function void confirm(int index, realtime time_now);
      epochs[index].certain = time_now;
    endfunction

    function int oldest_allowed(realtime time_now);
      int index;
      index = 0;
      foreach (epochs[e]) if (epochs[e].certain <= time_now) index = e;
      return index;
    endfunction

    function int newest_allowed(realtime time_now);
      int index;
      index = 0;
      foreach (epochs[e]) if (epochs[e].opened <= time_now) index = e;
      return index;
    endfunction

    // True when some configuration possible at that time has CONTROL.enable set
    function bit enable_possible(realtime time_now);
      for (int e = oldest_allowed(time_now); e <= newest_allowed(time_now); e++)
        if (epochs[e].enable) return 1;
      return 0;
    endfunction

    // True when every configuration possible at that time has CONTROL.enable set
    function bit enable_certain(realtime time_now);
      for (int e = oldest_allowed(time_now); e <= newest_allowed(time_now); e++)
        if (!epochs[e].enable) return 0;
      return 1;
    endfunction

    function void block_arrived(block_t block, realtime accepted);
      arrival_t arrival;
      arrival.block = block;
      arrival.accepted = accepted;
      arrival.number = blocks_arrived;
      blocks_arrived++;
      if (!enable_possible(accepted))
        fail($sformatf("block %0d accepted at %0.3f ns while CONTROL.enable is 0", arrival.number, accepted));
      arrivals.push_back(arrival);
    endfunction

    function int pending_blocks();
      return arrivals.size() + (in_block ? 1 : 0);
    endfunction

    // Core reset released: blocks in flight are lost and the engine starts empty
    function void core_reset(realtime time_now);
      hypothesis fresh;
      int base;
      blocks_discarded += pending_blocks();
      arrivals.delete();
      in_block = 0;
      live.delete();
      received.delete();
      decoder.restart();
      base = 0;
      foreach (epochs[e]) begin
        if (epochs[e].certain <= time_now || (epochs[e].reset_values && epochs[e].opened <= time_now)) base = e;
      end
      fresh = new();
      fresh.model = new();
      fresh.epoch = base;
      hypotheses.delete();
      hypotheses.push_back(fresh);
    endfunction

    protected function string describe(settings_t s);
      return $sformatf("escape %0d copy %0d cache %0d seed %0d escape_threshold %0d shift %0d passes %0d",
                       s.escape_enable, s.copy_above_enable, s.cache_enable, s.seed_threshold,
                       s.escape_threshold, s.escape_shift, s.max_passes);
    endfunction

    // Start checking the next block in arrival order
    protected function void open_block(realtime time_now);
      int oldest;
      int newest;
      int pairs;
      current = arrivals.pop_front();
      oldest = oldest_allowed(current.accepted);
      newest = newest_allowed(current.accepted);
      pairs = 0;
      foreach (hypotheses[h]) begin
        for (int e = (hypotheses[h].epoch > oldest ? hypotheses[h].epoch : oldest); e <= newest; e++)
          if (epochs[e].enable || e == hypotheses[h].epoch) pairs++;
      end
      live.delete();
      foreach (hypotheses[h]) begin
        for (int e = (hypotheses[h].epoch > oldest ? hypotheses[h].epoch : oldest); e <= newest; e++) begin
          candidate option;
          bit clear;
          if (!epochs[e].enable && e != hypotheses[h].epoch) continue;
          clear = 0;
          for (int k = hypotheses[h].epoch + 1; k <= e; k++) clear |= epochs[k].clear;
          option = new();
          option.next = new();
          option.next.model = (pairs > 1) ? hypotheses[h].model.copy() : hypotheses[h].model;
          option.next.epoch = e;
          option.result = option.next.model.code_block(current.block, epochs[e].settings, clear);
          live.push_back(option);
        end
      end
      if (live.size() > most_hypotheses) most_hypotheses = live.size();
      if (live.size() == 0) fail($sformatf("block %0d has no configuration to use", current.number));
      if (live.size() > 64) fail($sformatf("block %0d has %0d possible histories", current.number, live.size()));
      received.delete();
      in_block = 1;
    endfunction

    // One word taken on the syntax stream
    function void word(bit [63:0] data, bit first, bit last, realtime time_now);
      candidate kept [$];
      int       position;
      if (failures != 0) return;
      if (!in_block) begin
        if (!first) begin
          fail($sformatf("word %016x at %0.3f ns starts a block without syn_first", data, time_now));
          return;
        end
        if (arrivals.size() == 0) begin
          fail($sformatf("word %016x at %0.3f ns with no block sent", data, time_now));
          return;
        end
        open_block(time_now);
      end else if (first) begin
        fail($sformatf("syn_first at %0.3f ns inside block %0d after %0d words", time_now, current.number, received.size()));
        return;
      end
      position = received.size();
      foreach (live[i]) begin
        bit [63:0] expected;
        int        length;
        length = live[i].result.words.size();
        if (position >= length) continue;
        expected = live[i].result.words[position];
        if (expected == data && last == (position == length - 1)) kept.push_back(live[i]);
      end
      if (kept.size() == 0) begin
        report_mismatch(data, first, last, position, time_now);
        return;
      end
      live = kept;
      received.push_back(data);
      words_checked++;
      if (last) close_block(time_now);
    endfunction

    protected function void report_mismatch(bit [63:0] data, bit first, bit last, int position, realtime time_now);
      block_result r;
      r = live[0].result;
      fail($sformatf("block %0d (column %0d, accepted %0.3f ns) word %0d at %0.3f ns: got %016x first %0d last %0d",
                     current.number, current.block.column, current.accepted, position, time_now, data, first, last));
      foreach (live[i]) begin
        r = live[i].result;
        $display("  expected with %s clear %0d: %0d words, %0d bits, n %0d, escapes %0d, passes %0d",
                 describe(r.settings), r.cache_clear, r.words.size(), r.bit_count, r.palette_size,
                 r.escape_count, r.passes);
        if (position < r.words.size())
          $display("  expected word %0d: %016x last %0d", position, r.words[position], position == r.words.size() - 1);
        else
          $display("  expected no word %0d", position);
        if (i >= 3) break;
      end
    endfunction

    protected function void close_block(realtime time_now);
      block_result r;
      r = live[0].result;
      in_block = 0;
      blocks_checked++;
      last_word_time.push_back(time_now);
      last_result = r;

      // Decode on its own and compare with the model
      if (!decoder.decode(received)) begin
        foreach (decoder.errors[i]) fail($sformatf("block %0d undecodable: %s", current.number, decoder.errors[i]));
      end else begin
        if (decoder.palette_size != r.palette_size || decoder.escape_count != r.escape_count)
          fail($sformatf("block %0d decoded n %0d escapes %0d, model %0d and %0d", current.number,
                         decoder.palette_size, decoder.escape_count, r.palette_size, r.escape_count));
        for (int p = 0; p < 64; p++) begin
          if (decoder.escape[p] != r.escape[p] || decoder.color[p] != r.color[p]) begin
            fail($sformatf("block %0d pixel %0d decoded escape %0d color %08x, model escape %0d color %08x",
                           current.number, p, decoder.escape[p], decoder.color[p], r.escape[p], r.color[p]));
            break;
          end
        end
      end

      // Statistics
      palette_total += r.palette_size;
      passes_total += r.passes;
      passes_count[r.passes]++;
      if (r.palette_size == 8) eight_color_blocks++;
      if (r.runs == 64) checkerboards++;
      escape_total += r.escape_count;
      cache_hits += r.cache_hits;
      cache_misses += r.cache_misses;
      hits_same_block += r.cache_hits_same_block;
      replaced_same_block += r.cache_replaced_same_block;
      if (r.cache_clear) cleared_blocks++;
      if (r.escape_count > 0 && !r.settings.cache_enable) uncached_escape_blocks++;
      if (r.escape_count > 0) shift_escape_blocks[r.settings.escape_shift]++;
      if (r.seeded > 0) seeded_blocks++;
      else unseeded_blocks++;
      if (r.seeded == 0 && !current.block.top) unseeded_below_top++;

      // Keep the histories that remain, merging equal ones
      hypotheses.delete();
      foreach (live[i]) begin
        bit known;
        known = 0;
        foreach (hypotheses[h]) begin
          if (hypotheses[h].epoch == live[i].next.epoch && hypotheses[h].model.same_state(live[i].next.model)) known = 1;
        end
        if (!known) hypotheses.push_back(live[i].next);
      end
      live.delete();
    endfunction

    function real cycles_per_block(int first_block, int last_block, real period_ns);
      if (last_block <= first_block || last_block >= last_word_time.size()) return 0.0;
      return (last_word_time[last_block] - last_word_time[first_block]) / period_ns / real'(last_block - first_block);
    endfunction

  endclass

endpackage
