// Syntax decoder for the testbench

package pcc_decoder;

  class syntax_decoder;
    // Receiver state
    bit [29:0] recent [$];
    bit [29:0] cache_value [1024];
    bit        cache_full [1024];

    // Last decoded block
    int        palette_size;
    int        escape_count;
    int        escape_shift;
    bit        tile_start;
    bit        escape_enable;
    bit        copy_above_enable;
    bit        cache_enable;
    bit        cache_clear;
    int        reused;
    bit [29:0] palette [$];
    int        index [64];
    bit        escape [64];
    bit [29:0] color [64];
    int        cache_hits;
    string     errors [$];

    // Bit reader
    protected bit [63:0] words [$];
    protected int        cursor;
    protected bit        overrun;

    function new();
      restart();
    endfunction

    // Forget everything, as after rst_n
    function void restart();
      recent.delete();
      for (int i = 0; i < 1024; i++) begin
        cache_value[i] = '0;
        cache_full[i] = 0;
      end
    endfunction

    protected function int take(int count);
      int value;
      value = 0;
      for (int i = 0; i < count; i++) begin
        int word_number;
        word_number = cursor / 64;
        value = value << 1;
        if (word_number >= words.size()) begin
          overrun = 1;
        end else begin
          value = value | int'(words[word_number][63 - cursor % 64]);
        end
        cursor++;
      end
      return value;
    endfunction

    protected function bit [29:0] take_color();
      bit [9:0] first;
      bit [9:0] second;
      bit [9:0] third;
      first = 10'(take(10));
      second = 10'(take(10));
      third = 10'(take(10));
      return {third, second, first};
    endfunction

    protected function void fault(string text);
      errors.push_back(text);
    endfunction

    protected function int hash(bit [29:0] value);
      bit [9:0] q0;
      bit [9:0] q1;
      bit [9:0] q2;
      q0 = value[9:0];
      q1 = value[19:10];
      q2 = value[29:20];
      return int'(q0 ^ {q1[6:0], q1[9:7]} ^ {q2[2:0], q2[9:3]});
    endfunction

    // Decode one block from all its words, returning 1 when it is well formed
    function bit decode(bit [63:0] block_words [$]);
      int        symbols;
      int        width;
      int        limit;
      int        escapes_seen;
      bit [29:0] kept [$];
      bit [31:0] flags;

      words = block_words;
      cursor = 0;
      overrun = 0;
      errors.delete();
      palette.delete();
      cache_hits = 0;

      // Header
      palette_size = take(3) + 1;
      escape_count = take(4);
      escape_shift = take(4);
      tile_start = take(1);
      escape_enable = take(1);
      copy_above_enable = take(1);
      cache_enable = take(1);
      cache_clear = take(1);
      if (escape_count > 8) fault($sformatf("escape_count %0d above 8", escape_count));
      if (escape_shift > 9) fault($sformatf("escape_shift %0d above 9", escape_shift));
      if (!escape_enable && escape_count != 0) fault("escapes with escape_enable 0");
      if (tile_start) recent.delete();
      if (cache_clear) begin
        for (int i = 0; i < 1024; i++) cache_full[i] = 0;
      end

      // Reused colors, then new ones
      flags = 32'(take(32));
      reused = 0;
      for (int j = 0; j < 32; j++) begin
        if (!flags[31 - j]) continue;
        if (j >= recent.size()) begin
          fault($sformatf("reuse flag %0d set with %0d predictor entries", j, recent.size()));
          continue;
        end
        palette.push_back(recent[j]);
        reused++;
      end
      if (reused > palette_size) fault($sformatf("%0d reuse flags for a palette of %0d", reused, palette_size));
      for (int k = reused; k < palette_size; k++) begin
        bit [29:0] fresh;
        fresh = take_color();
        foreach (recent[j]) begin
          if (recent[j] == fresh) fault($sformatf("new entry %0d equals predictor entry %0d without its flag", k, j));
        end
        palette.push_back(fresh);
      end
      for (int a = 0; a < palette.size(); a++) begin
        for (int b = a + 1; b < palette.size(); b++) begin
          if (palette[a] == palette[b]) fault($sformatf("palette color %05x listed twice", palette[a]));
        end
      end

      // Runs, row by row in snake order
      symbols = palette_size + ((escape_count != 0) ? 1 : 0);
      width = $clog2(symbols);
      for (int p = 0; p < 64; p++) index[p] = -1;
      for (int row = 0; row < 8 && errors.size() == 0 && !overrun; row++) begin
        int done;
        done = 0;
        while (done < 8 && !overrun) begin
          bit above;
          int value;
          int zeros;
          int length;
          above = (row != 0 && copy_above_enable) ? bit'(take(1)) : 1'b0;
          value = above ? 0 : take(width);
          if (!above && value >= symbols) fault($sformatf("row %0d index %0d with %0d symbols", row, value, symbols));
          zeros = 0;
          while (take(1) == 0 && zeros < 4 && !overrun) zeros++;
          if (zeros > 3) begin
            fault($sformatf("row %0d run length code too long", row));
            break;
          end
          length = (1 << zeros) | take(zeros);
          if (done + length > 8) begin
            fault($sformatf("row %0d run of %0d from position %0d crosses the row", row, length, done));
            break;
          end
          for (int k = 0; k < length; k++) begin
            int column;
            column = (row & 1) ? 7 - (done + k) : done + k;
            index[8*row + column] = above ? index[8*(row - 1) + column] : value;
          end
          done += length;
        end
      end

      // Escapes in raster order
      escapes_seen = 0;
      for (int p = 0; p < 64; p++) begin
        escape[p] = escape_count != 0 && index[p] == palette_size;
        if (escape[p]) escapes_seen++;
        if (!escape[p] && index[p] >= 0 && index[p] < palette_size) color[p] = palette[index[p]];
        else color[p] = '0;
      end
      if (errors.size() == 0 && escapes_seen != escape_count)
        fault($sformatf("%0d escape pixels in the map against escape_count %0d", escapes_seen, escape_count));
      limit = (escape_shift == 0) ? 1023 : (1023 + (1 << (escape_shift - 1))) >> escape_shift;
      for (int p = 0; p < 64 && errors.size() == 0; p++) begin
        if (!escape[p]) continue;
        if (take(1)) begin
          int slot;
          if (!cache_enable) fault("cache hit with cache_enable 0");
          slot = take(10);
          if (!cache_full[slot]) fault($sformatf("cache hit on empty entry %0d", slot));
          color[p] = cache_value[slot];
          cache_hits++;
        end else begin
          bit [29:0] raw;
          int        slot;
          raw = take_color();
          for (int c = 0; c < 3; c++) begin
            if (int'(raw[10*c +: 10]) > limit) fault($sformatf("escape component %0d above %0d at shift %0d", raw[10*c +: 10], limit, escape_shift));
          end
          slot = hash(raw);
          if (cache_enable) begin
            if (cache_full[slot] && cache_value[slot] == raw) fault($sformatf("miss coded for a color held in entry %0d", slot));
            cache_value[slot] = raw;
            cache_full[slot] = 1;
          end
          color[p] = raw;
        end
      end

      // Length and padding
      if (overrun) fault($sformatf("syntax runs past the last of %0d words", words.size()));
      if (!overrun && (cursor + 63) / 64 != words.size())
        fault($sformatf("%0d bits of syntax in %0d words", cursor, words.size()));
      if (!overrun) begin
        for (int i = cursor; i < 64 * words.size(); i++) begin
          if (words[i / 64][63 - i % 64]) begin
            fault("padding bits are not zero");
            break;
          end
        end
      end

      // Predictor after the block
      foreach (recent[j]) if (!flags[31 - j]) kept.push_back(recent[j]);
      recent = palette;
      foreach (kept[j]) if (recent.size() < 32) recent.push_back(kept[j]);
      return errors.size() == 0;
    endfunction

  endclass

endpackage
