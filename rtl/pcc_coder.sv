// Lovell-PCC coder

module pcc_coder
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // Engine
  input  logic                          block_start,
  input  logic                          block_start_clear,
  input  logic                          res_block,
  input  logic [ENTRIES*PIXEL_BITS-1:0] res_palette,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRIES-1:0]            res_palette_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          res_tile_start,
  input  block_config_t                 res_config,
  input  logic                          res_row_valid,
  input  logic [2:0]                    res_row,
  input  logic [BEAT_PIXELS*3-1:0]      res_index,
  input  logic [BEAT_PIXELS-1:0]        res_escape,
  input  logic [BEAT_BITS-1:0]          res_pixels,
  output logic                          coder_admit,
  output logic                          coder_idle,
  output logic                          cache_ready,

  // Syntax stream
  output logic                          syn_valid,
  input  logic                          syn_ready,
  output logic [63:0]                   syn_data,
  output logic                          syn_first,
  output logic                          syn_last
);

  // Blocks admitted and not yet sent, limited by the side FIFO of block ends
  localparam logic [3:0] OPEN_LIMIT = 4'd8;

  logic mapper_busy;
  logic escape_busy;
  logic [3:0] open_blocks;

  // Stop the coder clock when no block is open and no unit has work; it runs on
  // while the admission is low so that the admission can rise after a sweep
  logic coder_clk;
  pcc_clock_gate u_coder_gate (
    .clk        (clk),
    .enable     (!core_rst_n || block_start || open_blocks != 4'd0 || mapper_busy || escape_busy || !coder_admit),
    .test_enable(scan_en),
    .gated_clk  (coder_clk)
  );

  // Buffer status
  logic       block_pointer;
  logic       row_pointer;
  logic [1:0] loaded;
  logic [1:0] full;
  logic [1:0] mapped;
  logic [1:0] escaped;
  logic       map_write;
  logic       map_write_buffer;
  logic       escapes_done;
  logic       escapes_done_buffer;
  logic       release_valid;
  logic       release_buffer;

  always_ff @(posedge coder_clk) begin
    if (!core_rst_n) begin
      block_pointer <= 1'b0;
      row_pointer <= 1'b0;
      loaded <= '0;
      full <= '0;
      mapped <= '0;
      escaped <= '0;
    end else begin
      if (res_block) begin
        block_pointer <= !block_pointer;
      end
      if (res_row_valid && res_row == 3'd7) begin
        row_pointer <= !row_pointer;
      end
      for (int b = 0; b < 2; b++) begin
        if (res_block && block_pointer == b[0]) begin
          loaded[b] <= 1'b1;
        end else if (release_valid && release_buffer == b[0]) begin
          loaded[b] <= 1'b0;
        end
        if (res_row_valid && res_row == 3'd7 && row_pointer == b[0]) begin
          full[b] <= 1'b1;
        end else if (release_valid && release_buffer == b[0]) begin
          full[b] <= 1'b0;
        end
        if (map_write && map_write_buffer == b[0]) begin
          mapped[b] <= 1'b1;
        end else if (release_valid && release_buffer == b[0]) begin
          mapped[b] <= 1'b0;
        end
        if (escapes_done && escapes_done_buffer == b[0]) begin
          escaped[b] <= 1'b1;
        end else if (release_valid && release_buffer == b[0]) begin
          escaped[b] <= 1'b0;
        end
      end
    end
  end

  // Buffers
  logic                     entry_buffer;
  logic [2:0]               entry_index;
  logic [PIXEL_BITS-1:0]    entry_color;
  logic [ENTRIES-1:0]       entry_used;
  logic                     entry_tile_start;
  logic                     entry_escapes;
  logic [31:0]              map_reuse;
  logic [ENTRIES*3-1:0]     map_coded;
  logic [ENTRIES-1:0]       map_new;
  logic [3:0]               map_size;
  logic [2:0]               map_index_bits;
  logic                     hit_write;
  logic                     hit_write_buffer;
  logic [2:0]               hit_write_slot;
  logic                     slot_buffer;
  logic [2:0]               slot_index;
  logic [PIXEL_BITS-1:0]    slot_color;
  logic [3:0]               slot_count;
  logic [3:0]               slot_shift;
  logic                     slot_cache_enable;
  logic                     read_row_buffer;
  logic [2:0]               read_row_number;
  logic [BEAT_PIXELS*3-1:0] read_row_index;
  logic [BEAT_PIXELS-1:0]   read_row_escape;
  logic [ENTRIES*3-1:0]     read_row_coded;
  logic [3:0]               read_row_size;
  logic [2:0]               read_row_index_bits;
  logic                     read_row_copy_above;
  logic                     escape_pair_buffer;
  logic [1:0]               escape_pair_index;
  logic [2*PIXEL_BITS-1:0]  escape_pair_pixels;
  logic [1:0]               escape_pair_hits;
  logic [1:0]               escape_pair_present;
  logic [3:0]               escape_pair_shift;
  logic                     entry_pair_buffer;
  logic [1:0]               entry_pair_index;
  logic [2*PIXEL_BITS-1:0]  entry_pair_colors;
  logic [1:0]               entry_pair_new;
  logic                     header_buffer;
  logic [15:0]              header_fields;
  logic [31:0]              header_reuse;

  pcc_result_buffer u_buffer (
    .clk                (coder_clk),
    .scan_en            (scan_en),
    .load_valid         (res_block),
    .load_buffer        (block_pointer),
    .load_palette       (res_palette),
    .load_tile_start    (res_tile_start),
    .load_config        (res_config),
    .row_valid          (res_row_valid),
    .row_buffer         (row_pointer),
    .row_number         (res_row),
    .row_index          (res_index),
    .row_escape         (res_escape),
    .row_pixels         (res_pixels),
    .map_write          (map_write),
    .map_write_buffer   (map_write_buffer),
    .map_reuse          (map_reuse),
    .map_coded          (map_coded),
    .map_new            (map_new),
    .map_size           (map_size),
    .map_index_bits     (map_index_bits),
    .hit_write          (hit_write),
    .hit_write_buffer   (hit_write_buffer),
    .hit_write_slot     (hit_write_slot),
    .entry_buffer       (entry_buffer),
    .entry_index        (entry_index),
    .entry_color        (entry_color),
    .entry_used         (entry_used),
    .entry_tile_start   (entry_tile_start),
    .entry_escapes      (entry_escapes),
    .slot_buffer        (slot_buffer),
    .slot_index         (slot_index),
    .slot_color         (slot_color),
    .slot_count         (slot_count),
    .slot_shift         (slot_shift),
    .slot_cache_enable  (slot_cache_enable),
    .read_row_buffer    (read_row_buffer),
    .read_row_number    (read_row_number),
    .read_row_index     (read_row_index),
    .read_row_escape    (read_row_escape),
    .read_row_coded     (read_row_coded),
    .read_row_size      (read_row_size),
    .read_row_index_bits(read_row_index_bits),
    .read_row_copy_above(read_row_copy_above),
    .escape_pair_buffer (escape_pair_buffer),
    .escape_pair_index  (escape_pair_index),
    .escape_pair_pixels (escape_pair_pixels),
    .escape_pair_hits   (escape_pair_hits),
    .escape_pair_present(escape_pair_present),
    .escape_pair_shift  (escape_pair_shift),
    .entry_pair_buffer  (entry_pair_buffer),
    .entry_pair_index   (entry_pair_index),
    .entry_pair_colors  (entry_pair_colors),
    .entry_pair_new     (entry_pair_new),
    .header_buffer      (header_buffer),
    .header_fields      (header_fields),
    .header_reuse       (header_reuse)
  );

  // Predictor match, coded order and predictor update
  pcc_palette_mapper u_mapper (
    .clk             (coder_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .buffer_loaded   (loaded),
    .buffer_full     (full),
    .buffer_mapped   (mapped),
    .entry_buffer    (entry_buffer),
    .entry_index     (entry_index),
    .entry_color     (entry_color),
    .entry_used      (entry_used),
    .entry_tile_start(entry_tile_start),
    .entry_escapes   (entry_escapes),
    .map_write       (map_write),
    .map_write_buffer(map_write_buffer),
    .map_reuse       (map_reuse),
    .map_coded       (map_coded),
    .map_new         (map_new),
    .map_size        (map_size),
    .map_index_bits  (map_index_bits),
    .busy            (mapper_busy)
  );

  // Cache lookups
  logic sweeping;
  pcc_escape_coder u_escape (
    .sram_clk           (clk),
    .clk                (coder_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .sweep_start        (block_start && block_start_clear),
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
    .busy               (escape_busy)
  );

  // Block syntax
  logic        chunk_valid;
  logic [63:0] chunk;
  logic [6:0]  chunk_length;
  logic        chunk_flush;
  pcc_chunk_sequencer u_sequencer (
    .clk                (coder_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .buffer_mapped      (mapped),
    .buffer_escaped     (escaped),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .read_row_buffer    (read_row_buffer),
    .read_row_number    (read_row_number),
    .read_row_index     (read_row_index),
    .read_row_escape    (read_row_escape),
    .read_row_coded     (read_row_coded),
    .read_row_size      (read_row_size),
    .read_row_index_bits(read_row_index_bits),
    .read_row_copy_above(read_row_copy_above),
    .escape_pair_buffer (escape_pair_buffer),
    .escape_pair_index  (escape_pair_index),
    .escape_pair_pixels (escape_pair_pixels),
    .escape_pair_hits   (escape_pair_hits),
    .escape_pair_present(escape_pair_present),
    .escape_pair_shift  (escape_pair_shift),
    .entry_pair_buffer  (entry_pair_buffer),
    .entry_pair_index   (entry_pair_index),
    .entry_pair_colors  (entry_pair_colors),
    .entry_pair_new     (entry_pair_new),
    .header_buffer      (header_buffer),
    .header_fields      (header_fields),
    .header_reuse       (header_reuse),
    .chunk_valid        (chunk_valid),
    .chunk              (chunk),
    .chunk_length       (chunk_length),
    .chunk_flush        (chunk_flush)
  );

  // Words
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;
  pcc_packer u_packer (
    .clk         (coder_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .chunk_valid (chunk_valid),
    .chunk       (chunk),
    .chunk_length(chunk_length),
    .chunk_flush (chunk_flush),
    .word_valid  (word_valid),
    .word        (word),
    .word_last   (word_last)
  );

  logic [8:0] free_words;
  logic       block_sent;
  pcc_output_fifo u_fifo (
    .sram_clk  (clk),
    .clk       (coder_clk),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .word_valid(word_valid),
    .word      (word),
    .word_last (word_last),
    .free_words(free_words),
    .block_sent(block_sent),
    .syn_valid (syn_valid),
    .syn_ready (syn_ready),
    .syn_data  (syn_data),
    .syn_first (syn_first),
    .syn_last  (syn_last)
  );

  // Admission: room in the FIFO for every unpacked block plus one, at 16 words each
  logic [3:0] unpacked_blocks;
  logic [3:0] next_open;
  logic [3:0] next_unpacked;
  logic [8:0] needed_words;
  logic       block_packed;
  assign block_packed = word_valid && word_last;
  assign next_open = open_blocks + {3'd0, block_start} - {3'd0, block_sent};
  assign next_unpacked = unpacked_blocks + {3'd0, block_start} - {3'd0, block_packed};
  assign needed_words = {next_unpacked + 4'd1, 4'd0} + 9'd1;

  always_ff @(posedge coder_clk) begin
    if (!core_rst_n) begin
      open_blocks <= '0;
      unpacked_blocks <= '0;
      coder_admit <= 1'b0;
      coder_idle <= 1'b1;
    end else begin
      open_blocks <= next_open;
      unpacked_blocks <= next_unpacked;
      coder_admit <= !sweeping && !(block_start && block_start_clear) && next_open < OPEN_LIMIT && free_words >= needed_words;
      coder_idle <= next_open == 4'd0;
    end
  end

  always_ff @(posedge coder_clk) begin
    if (core_rst_n) begin
      assert (!res_block || !loaded[block_pointer] || (release_valid && release_buffer == block_pointer));
      assert (!res_row_valid || loaded[row_pointer]);
      assert (!block_start || coder_admit);
      assert (!(block_start && block_start_clear) || coder_idle);
      assert (!res_row_valid || !full[row_pointer]);
      assert (!block_start || open_blocks < OPEN_LIMIT);
    end
  end

endmodule
