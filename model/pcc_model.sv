// Lovell-PCC reference model

package pcc_model;

  localparam int BLOCK_PIXELS = 64;
  localparam int ENTRIES = 8;
  localparam int COLUMNS = 256;
  localparam int PREDICTOR_ENTRIES = 32;
  localparam int CACHE_ENTRIES = 1024;
  localparam int MAX_ESCAPES = 8;

  typedef bit [29:0] color_t;

  // Configuration in force for one block
  typedef struct {
    bit        escape_enable;
    bit        copy_above_enable;
    bit        cache_enable;
    bit [11:0] seed_threshold;
    bit [11:0] escape_threshold;
    bit [3:0]  escape_shift;
    bit [2:0]  max_passes;
  } settings_t;

  // One block as it arrives on the pixel stream, pixels in raster order
  typedef struct {
    color_t   pixels [BLOCK_PIXELS];
    bit [7:0] column;
    bit       top;
    bit       tile_start;
  } block_t;

  // Palette after the seed pass and refinement
  typedef struct {
    color_t entry [ENTRIES];
    bit     valid [ENTRIES];
    int     seeded;
    int     appended;
    int     passes;
  } palette_t;

  function automatic int distance(color_t a, color_t b);
    int total;
    total = 0;
    for (int c = 0; c < 3; c++) begin
      int x;
      int y;
      x = int'(a[10*c +: 10]);
      y = int'(b[10*c +: 10]);
      total += (x > y) ? x - y : y - x;
    end
    return total;
  endfunction

  function automatic int nearest_entry(color_t pixel, color_t entry [ENTRIES], bit valid [ENTRIES],
                                       output int best_distance);
    int best;
    best = -1;
    best_distance = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      int d;
      if (!valid[e]) continue;
      d = distance(pixel, entry[e]);
      if (best < 0 || d < best_distance) begin
        best = e;
        best_distance = d;
      end
    end
    return best;
  endfunction

  function automatic bit [9:0] quantize(bit [9:0] value, bit [3:0] shift);
    int rounded;
    if (shift == 0) return value;
    rounded = (int'(value) + (1 << (shift - 1))) >> shift;
    return rounded[9:0];
  endfunction

  function automatic bit [9:0] rotate_left(bit [9:0] value, int amount);
    bit [19:0] doubled;
    doubled = {value, value} << amount;
    return doubled[19:10];
  endfunction

  function automatic bit [9:0] cache_index(color_t quantized);
    return quantized[9:0] ^ rotate_left(quantized[19:10], 3) ^ rotate_left(quantized[29:20], 7);
  endfunction

  // Scan position to column in snake order
  function automatic int snake_column(int row, int position);
    return (row % 2 == 0) ? position : 7 - position;
  endfunction

  // Everything the checker and the stimulus need from one coded block
  class block_result;
    bit [63:0] words [$];
    int        bit_count;
    int        palette_size;
    int        escape_count;
    int        reused;
    int        passes;
    int        seeded;
    int        appended;
    int        valid_entries;
    int        runs;
    bit        cache_clear;
    settings_t settings;
    color_t    coded_palette [$];
    bit        escape [BLOCK_PIXELS];
    int        index [BLOCK_PIXELS];
    color_t    color [BLOCK_PIXELS];
    int        cache_hits;
    int        cache_misses;
    int        cache_hits_same_block;
    int        cache_replaced_same_block;
    palette_t  stored;
  endclass

  class engine;
    color_t store_entry [COLUMNS][ENTRIES];
    bit     store_valid [COLUMNS][ENTRIES];
    bit     column_written [COLUMNS];
    color_t predictor [$];
    color_t cache_color [CACHE_ENTRIES];
    bit     cache_valid [CACHE_ENTRIES];

    // Bit string under construction
    protected bit stream [$];

    function new();
      reset();
    endfunction

    // Apply rst_n
    function void reset();
      for (int col = 0; col < COLUMNS; col++) begin
        column_written[col] = 0;
        for (int e = 0; e < ENTRIES; e++) begin
          store_entry[col][e] = '0;
          store_valid[col][e] = 0;
        end
      end
      predictor.delete();
      clear_cache();
    endfunction

    function void clear_cache();
      for (int i = 0; i < CACHE_ENTRIES; i++) begin
        cache_color[i] = '0;
        cache_valid[i] = 0;
      end
    endfunction

    function engine copy();
      engine twin;
      twin = new();
      twin.store_entry = store_entry;
      twin.store_valid = store_valid;
      twin.column_written = column_written;
      twin.predictor = predictor;
      twin.cache_color = cache_color;
      twin.cache_valid = cache_valid;
      return twin;
    endfunction

    function bit same_state(engine other);
      if (predictor.size() != other.predictor.size()) return 0;
      foreach (predictor[i]) if (predictor[i] != other.predictor[i]) return 0;
      for (int i = 0; i < CACHE_ENTRIES; i++) begin
        if (cache_valid[i] != other.cache_valid[i]) return 0;
        if (cache_valid[i] && cache_color[i] != other.cache_color[i]) return 0;
      end
      for (int col = 0; col < COLUMNS; col++) begin
        if (column_written[col] != other.column_written[col]) return 0;
        if (!column_written[col]) continue;
        for (int e = 0; e < ENTRIES; e++) begin
          if (store_valid[col][e] != other.store_valid[col][e]) return 0;
          if (store_valid[col][e] && store_entry[col][e] != other.store_entry[col][e]) return 0;
        end
      end
      return 1;
    endfunction

    // Seed pass and refinement, without changing any state
    function palette_t find_palette(const ref block_t block, settings_t settings);
      palette_t palette;
      color_t   seeded_entry [ENTRIES];
      bit       seeded_valid [ENTRIES];
      color_t   appended [$];
      int       assignment [BLOCK_PIXELS];
      int       previous [BLOCK_PIXELS];
      int       pass_limit;

      // Take the stored palette of the column
      palette.seeded = 0;
      palette.appended = 0;
      palette.passes = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (!block.top && column_written[block.column]) begin
          palette.entry[e] = store_entry[block.column][e];
          palette.valid[e] = store_valid[block.column][e];
        end else begin
          palette.entry[e] = '0;
          palette.valid[e] = 0;
        end
        seeded_entry[e] = palette.entry[e];
        seeded_valid[e] = palette.valid[e];
        if (palette.valid[e]) palette.seeded++;
      end

      // Append at most one candidate per row
      for (int row = 0; row < 8; row++) begin
        int free_entry;
        free_entry = -1;
        for (int e = ENTRIES - 1; e >= 0; e--) if (!palette.valid[e]) free_entry = e;
        if (free_entry < 0) break;
        for (int col = 0; col < 8; col++) begin
          color_t pixel;
          bit     candidate;
          bit     repeated;
          pixel = block.pixels[8*row + col];
          candidate = 1;
          for (int e = 0; e < ENTRIES; e++)
            if (seeded_valid[e] && distance(pixel, seeded_entry[e]) <= int'(settings.seed_threshold))
              candidate = 0;
          repeated = 0;
          foreach (appended[i]) if (appended[i] == pixel) repeated = 1;
          if (candidate && !repeated) begin
            palette.entry[free_entry] = pixel;
            palette.valid[free_entry] = 1;
            appended.push_back(pixel);
            palette.appended++;
            break;
          end
        end
      end

      // Refinement passes
      pass_limit = (settings.max_passes == 0) ? 1 : (settings.max_passes > 4) ? 4 : int'(settings.max_passes);
      for (int pass = 1; pass <= pass_limit; pass++) begin
        int          count [ENTRIES];
        longint      sum [ENTRIES][3];
        bit          changed;
        changed = 0;
        for (int e = 0; e < ENTRIES; e++) begin
          count[e] = 0;
          for (int c = 0; c < 3; c++) sum[e][c] = 0;
        end
        for (int p = 0; p < BLOCK_PIXELS; p++) begin
          int d;
          assignment[p] = nearest_entry(block.pixels[p], palette.entry, palette.valid, d);
          if (pass > 1 && assignment[p] != previous[p]) changed = 1;
          count[assignment[p]]++;
          for (int c = 0; c < 3; c++) sum[assignment[p]][c] += longint'(block.pixels[p][10*c +: 10]);
        end
        for (int e = 0; e < ENTRIES; e++) begin
          if (!palette.valid[e]) continue;
          if (count[e] == 0) begin
            palette.valid[e] = 0;
          end else begin
            for (int c = 0; c < 3; c++) begin
              longint moved;
              moved = (sum[e][c] + longint'(count[e] / 2)) / longint'(count[e]);
              palette.entry[e][10*c +: 10] = moved[9:0];
            end
          end
        end
        palette.passes = pass;
        if (pass > 1 && !changed) break;
        previous = assignment;
      end
      return palette;
    endfunction

    protected function void put(int width, longint value);
      for (int i = width - 1; i >= 0; i--) stream.push_back(value[i]);
    endfunction

    protected function void put_run_length(int length);
      int value;
      int prefix;
      value = length;
      prefix = 0;
      while ((value >> (prefix + 1)) != 0) prefix++;
      put(prefix, 0);
      put(prefix + 1, value);
    endfunction

    // Code one block and update the store, predictor and cache
    function block_result code_block(const ref block_t block, input settings_t settings, input bit cache_clear);
      block_result result;
      palette_t    palette;
      int          nearest [BLOCK_PIXELS];
      int          nearest_distance [BLOCK_PIXELS];
      bit          used [ENTRIES];
      int          coded_index [ENTRIES];
      bit          reuse [PREDICTOR_ENTRIES];
      color_t      next_predictor [$];
      int          symbols;
      int          index_bits;
      int          written_by_block [CACHE_ENTRIES];

      result = new();
      result.settings = settings;
      result.cache_clear = cache_clear;

      // Palette and store
      palette = find_palette(block, settings);
      for (int e = 0; e < ENTRIES; e++) begin
        store_entry[block.column][e] = palette.entry[e];
        store_valid[block.column][e] = palette.valid[e];
      end
      column_written[block.column] = 1;
      result.stored = palette;
      result.passes = palette.passes;
      result.seeded = palette.seeded;
      result.appended = palette.appended;
      result.valid_entries = 0;
      for (int e = 0; e < ENTRIES; e++) if (palette.valid[e]) result.valid_entries++;

      // Final pass and escapes
      result.escape_count = 0;
      for (int e = 0; e < ENTRIES; e++) used[e] = 0;
      for (int p = 0; p < BLOCK_PIXELS; p++) begin
        nearest[p] = nearest_entry(block.pixels[p], palette.entry, palette.valid, nearest_distance[p]);
        result.escape[p] = 0;
        if (settings.escape_enable && result.escape_count < MAX_ESCAPES &&
            nearest_distance[p] > int'(settings.escape_threshold)) begin
          result.escape[p] = 1;
          result.escape_count++;
        end else begin
          used[nearest[p]] = 1;
        end
      end

      // Predictor reuse and the coded palette order
      if (block.tile_start) predictor.delete();
      result.reused = 0;
      for (int j = 0; j < PREDICTOR_ENTRIES; j++) begin
        reuse[j] = 0;
        if (j >= predictor.size()) continue;
        for (int e = 0; e < ENTRIES; e++) begin
          if (used[e] && palette.entry[e] == predictor[j]) begin
            reuse[j] = 1;
            coded_index[e] = result.coded_palette.size();
          end
        end
        if (reuse[j]) begin
          result.coded_palette.push_back(predictor[j]);
          result.reused++;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        bit known;
        if (!used[e]) continue;
        known = 0;
        foreach (predictor[j]) if (predictor[j] == palette.entry[e]) known = 1;
        if (known) continue;
        coded_index[e] = result.coded_palette.size();
        result.coded_palette.push_back(palette.entry[e]);
      end
      result.palette_size = result.coded_palette.size();
      next_predictor = result.coded_palette;
      foreach (predictor[j]) if (!reuse[j]) next_predictor.push_back(predictor[j]);
      while (next_predictor.size() > PREDICTOR_ENTRIES) void'(next_predictor.pop_back());
      predictor = next_predictor;

      // Index per pixel
      for (int p = 0; p < BLOCK_PIXELS; p++) begin
        result.index[p] = result.escape[p] ? result.palette_size : coded_index[nearest[p]];
        result.color[p] = palette.entry[nearest[p]];
      end
      symbols = result.palette_size + ((result.escape_count > 0) ? 1 : 0);
      index_bits = 0;
      while ((1 << index_bits) < symbols) index_bits++;

      // Header
      stream.delete();
      put(3, result.palette_size - 1);
      put(4, result.escape_count);
      put(4, settings.escape_shift);
      put(1, block.tile_start);
      put(1, settings.escape_enable);
      put(1, settings.copy_above_enable);
      put(1, settings.cache_enable);
      put(1, cache_clear);

      // Reuse flags and new entries
      for (int j = 0; j < PREDICTOR_ENTRIES; j++) put(1, reuse[j]);
      for (int k = result.reused; k < result.palette_size; k++) begin
        put(10, result.coded_palette[k][9:0]);
        put(10, result.coded_palette[k][19:10]);
        put(10, result.coded_palette[k][29:20]);
      end

      // Index map in snake order
      result.runs = 0;
      for (int row = 0; row < 8; row++) begin
        int position;
        bit kind_bit;
        kind_bit = row > 0 && settings.copy_above_enable;
        position = 0;
        while (position < 8) begin
          int here;
          int length;
          bit copy_run;
          here = 8*row + snake_column(row, position);
          copy_run = kind_bit && result.index[here] == result.index[here - 8];
          length = 1;
          while (position + length < 8) begin
            int next;
            next = 8*row + snake_column(row, position + length);
            if (copy_run ? result.index[next] != result.index[next - 8] : result.index[next] != result.index[here])
              break;
            length++;
          end
          if (kind_bit) put(1, copy_run);
          if (!copy_run) put(index_bits, result.index[here]);
          put_run_length(length);
          result.runs++;
          position += length;
        end
      end

      // Escapes through the color cache
      if (cache_clear) clear_cache();
      result.cache_hits = 0;
      result.cache_misses = 0;
      result.cache_hits_same_block = 0;
      result.cache_replaced_same_block = 0;
      for (int i = 0; i < CACHE_ENTRIES; i++) written_by_block[i] = 0;
      for (int p = 0; p < BLOCK_PIXELS; p++) begin
        color_t   quantized;
        bit [9:0] slot;
        if (!result.escape[p]) continue;
        for (int c = 0; c < 3; c++) quantized[10*c +: 10] = quantize(block.pixels[p][10*c +: 10], settings.escape_shift);
        result.color[p] = quantized;
        slot = cache_index(quantized);
        if (settings.cache_enable && cache_valid[slot] && cache_color[slot] == quantized) begin
          put(1, 1);
          put(10, slot);
          result.cache_hits++;
          if (written_by_block[slot] != 0) result.cache_hits_same_block++;
        end else begin
          put(1, 0);
          put(10, quantized[9:0]);
          put(10, quantized[19:10]);
          put(10, quantized[29:20]);
          if (settings.cache_enable) begin
            if (written_by_block[slot] != 0) result.cache_replaced_same_block++;
            cache_color[slot] = quantized;
            cache_valid[slot] = 1;
            written_by_block[slot] = 1;
            result.cache_misses++;
          end
        end
      end

      // Words, first bit at bit 63, zero padded
      result.bit_count = stream.size();
      for (int start = 0; start < stream.size(); start += 64) begin
        bit [63:0] word;
        word = '0;
        for (int i = 0; i < 64; i++) if (start + i < stream.size()) word[63 - i] = stream[start + i];
        result.words.push_back(word);
      end
      return result;
    endfunction

  endclass

endpackage
