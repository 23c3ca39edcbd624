// Block content for the testbench

package pcc_stimulus;

  import pcc_model::*;

  class block_source;
    protected longint unsigned state;

    // Engine in arrival order, to pick blocks with a given palette behaviour
    engine     preview;
    settings_t preview_settings;

    // Colors of a desktop scheme, and a drifting theme per column
    color_t    scheme [4];
    color_t    theme [256][8];

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      preview = new();
    endfunction

    // Uniform in 0 to range - 1
    function int below(int range);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      if (range <= 1) return 0;
      return int'((state >> 11) % longint'(range));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function color_t make_color(int c0, int c1, int c2);
      color_t value;
      value[9:0] = 10'(c0 < 0 ? 0 : c0 > 1023 ? 1023 : c0);
      value[19:10] = 10'(c1 < 0 ? 0 : c1 > 1023 ? 1023 : c1);
      value[29:20] = 10'(c2 < 0 ? 0 : c2 > 1023 ? 1023 : c2);
      return value;
    endfunction

    function color_t any_color();
      return make_color(below(1024), below(1024), below(1024));
    endfunction

    function color_t near(color_t center, int spread);
      return make_color(int'(center[9:0]) + between(-spread, spread),
                        int'(center[19:10]) + between(-spread, spread),
                        int'(center[29:20]) + between(-spread, spread));
    endfunction

    function block_t empty_block(int column, bit top, bit tile_start);
      block_t block;
      block.column = 8'(column);
      block.top = top;
      block.tile_start = tile_start;
      for (int p = 0; p < 64; p++) block.pixels[p] = '0;
      return block;
    endfunction

    // Noisy clusters around a few centers, laid out in random patches
    function block_t clusters(int column, bit top, bit tile_start, int colors, int spread);
      block_t block;
      color_t center [8];
      block = empty_block(column, top, tile_start);
      for (int k = 0; k < colors; k++) center[k] = any_color();
      for (int p = 0; p < 64; p++) begin
        int k;
        k = chance(60) ? ((p / 8 + (p % 8) / 3) % colors) : below(colors);
        block.pixels[p] = near(center[k], spread);
      end
      return block;
    endfunction

    function block_t checkerboard(int column, bit top, bit tile_start);
      block_t block;
      color_t a;
      color_t b;
      block = empty_block(column, top, tile_start);
      a = any_color();
      b = any_color();
      while (distance(a, b) < 64) b = any_color();
      for (int p = 0; p < 64; p++) block.pixels[p] = ((p / 8 + p % 8) % 2 == 0) ? a : b;
      return block;
    endfunction

    // Text on a flat background with an accent color, as on a desktop
    function block_t desktop(int column, bit top, bit tile_start);
      block_t block;
      int     stroke_row;
      int     accent_column;
      block = empty_block(column, top, tile_start);
      stroke_row = below(8);
      accent_column = below(8);
      for (int p = 0; p < 64; p++) begin
        int row;
        int col;
        row = p / 8;
        col = p % 8;
        block.pixels[p] = scheme[0];
        if ((row == stroke_row || col == (stroke_row + 3) % 8) && chance(70)) block.pixels[p] = scheme[1];
        if (col == accent_column && row >= 5 && chance(50)) block.pixels[p] = scheme[2];
        if (chance(2)) block.pixels[p] = scheme[3];
      end
      return block;
    endfunction

    // One cube corner per row as the dominant color, and outliers placed after column 0
    function block_t corners(int column, bit top, bit tile_start, color_t odd [$], int rows [$]);
      block_t block;
      int     placed [8];
      block = empty_block(column, top, tile_start);
      for (int r = 0; r < 8; r++) begin
        color_t dominant;
        dominant = make_color((r & 1) ? between(860, 940) : between(60, 140),
                              (r & 2) ? between(860, 940) : between(60, 140),
                              (r & 4) ? between(860, 940) : between(60, 140));
        for (int c = 0; c < 8; c++) block.pixels[8*r + c] = dominant;
        placed[r] = 0;
      end
      foreach (odd[i]) begin
        int row;
        row = rows[i];
        if (placed[row] >= 2) row = i % 8;
        if (placed[row] >= 3) continue;
        block.pixels[8*row + 1 + 2 * placed[row] + below(2)] = odd[i];
        placed[row]++;
      end
      return block;
    endfunction

    function void new_themes();
      for (int c = 0; c < 256; c++) begin
        for (int k = 0; k < 8; k++) theme[c][k] = any_color();
      end
    endfunction

    // Drifting palette per column, for tiles where blocks are seeded from above
    function block_t drifting(int column, bit top, bit tile_start, int colors);
      block_t block;
      block = empty_block(column, top, tile_start);
      for (int k = 0; k < colors; k++) theme[column][k] = near(theme[column][k], 24);
      for (int p = 0; p < 64; p++)
        block.pixels[p] = near(theme[column][(p / 16 + (chance(30) ? below(colors) : 0)) % colors], 6);
      return block;
    endfunction

    // Pick among tries the block whose palette takes the most passes and colors
    function block_t busy_block(int column, bit top, bit tile_start);
      block_t   best;
      int       best_score;
      best_score = -1;
      for (int attempt = 0; attempt < 24; attempt++) begin
        block_t   block;
        palette_t palette;
        int       score;
        int       valid;
        block = clusters(column, top, tile_start, 8, between(40, 110));
        palette = preview.find_palette(block, preview_settings);
        valid = 0;
        for (int e = 0; e < 8; e++) if (palette.valid[e]) valid++;
        score = 10 * palette.passes + valid;
        if (score > best_score) begin
          best = block;
          best_score = score;
        end
        if (palette.passes == 4 && valid == 8) break;
      end
      return best;
    endfunction

    // Keep the preview engine in step with blocks sent
    function void sent(const ref block_t block);
      block_result ignored;
      ignored = preview.code_block(block, preview_settings, 1'b0);
    endfunction

  endclass

endpackage
