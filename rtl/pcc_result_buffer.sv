// Coder result buffers

module pcc_result_buffer
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  // Block header from the engine
  input  logic                          load_valid,
  input  logic                          load_buffer,
  input  logic [ENTRIES*PIXEL_BITS-1:0] load_palette,
  input  logic                          load_tile_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_config_t                 load_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // Result rows from the engine
  input  logic                          row_valid,
  input  logic                          row_buffer,
  input  logic [2:0]                    row_number,
  input  logic [BEAT_PIXELS*3-1:0]      row_index,
  input  logic [BEAT_PIXELS-1:0]        row_escape,
  input  logic [BEAT_BITS-1:0]          row_pixels,

  // Palette mapping results
  input  logic                          map_write,
  input  logic                          map_write_buffer,
  input  logic [31:0]                   map_reuse,
  input  logic [ENTRIES*3-1:0]          map_coded,
  input  logic [ENTRIES-1:0]            map_new,
  input  logic [3:0]                    map_size,
  input  logic [2:0]                    map_index_bits,

  // Cache hits
  input  logic                          hit_write,
  input  logic                          hit_write_buffer,
  input  logic [2:0]                    hit_write_slot,

  // Palette entry read for the mapper
  input  logic                          entry_buffer,
  input  logic [2:0]                    entry_index,
  output logic [PIXEL_BITS-1:0]         entry_color,
  output logic [ENTRIES-1:0]            entry_used,
  output logic                          entry_tile_start,
  output logic                          entry_escapes,

  // Escape slot read for the escape coder
  input  logic                          slot_buffer,
  input  logic [2:0]                    slot_index,
  output logic [PIXEL_BITS-1:0]         slot_color,
  output logic [3:0]                    slot_count,
  output logic [3:0]                    slot_shift,
  output logic                          slot_cache_enable,

  // Row read for the run coder
  input  logic                          read_row_buffer,
  input  logic [2:0]                    read_row_number,
  output logic [BEAT_PIXELS*3-1:0]      read_row_index,
  output logic [BEAT_PIXELS-1:0]        read_row_escape,
  output logic [ENTRIES*3-1:0]          read_row_coded,
  output logic [3:0]                    read_row_size,
  output logic [2:0]                    read_row_index_bits,
  output logic                          read_row_copy_above,

  // Escape pair read for the escape records
  input  logic                          escape_pair_buffer,
  input  logic [1:0]                    escape_pair_index,
  output logic [2*PIXEL_BITS-1:0]       escape_pair_pixels,
  output logic [1:0]                    escape_pair_hits,
  output logic [1:0]                    escape_pair_present,
  output logic [3:0]                    escape_pair_shift,

  // Entry pair read for the new entries
  input  logic                          entry_pair_buffer,
  input  logic [1:0]                    entry_pair_index,
  output logic [2*PIXEL_BITS-1:0]       entry_pair_colors,
  output logic [1:0]                    entry_pair_new,

  // Header read
  input  logic                          header_buffer,
  output logic [15:0]                   header_fields,
  output logic [31:0]                   header_reuse
);

  // Storage of both buffers
  logic [ENTRIES-1:0][PIXEL_BITS-1:0]  palette [2];
  logic [1:0]                          tile_start;
  logic [1:0]                          escape_enable;
  logic [1:0]                          copy_above_enable;
  logic [1:0]                          cache_enable;
  logic [1:0]                          cache_clear;
  logic [3:0]                          escape_shift [2];
  logic [BLOCK_ROWS-1:0][23:0]         indices [2];
  logic [BLOCK_ROWS-1:0][7:0]          escapes [2];
  logic [ENTRIES-1:0]                  used [2];
  logic [3:0]                          count [2];
  logic [ENTRIES-1:0][PIXEL_BITS-1:0]  slots [2];
  logic [31:0]                         reuse [2];
  logic [ENTRIES*3-1:0]                coded [2];
  logic [ENTRIES-1:0]                  new_entries [2];
  logic [3:0]                          size [2];
  logic [2:0]                          index_bits [2];
  logic [ENTRIES-1:0]                  hits [2];

  // Entries chosen by a pixel that is not an escape
  logic [ENTRIES-1:0] row_used;
  always_comb begin
    row_used = '0;
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      if (!row_escape[p]) begin
        row_used[row_index[3*p +: 3]] = 1'b1;
      end
    end
  end

  // Slot of each escape pixel in raster order
  logic [3:0] fill_count;
  logic [3:0] slot_position [BEAT_PIXELS];
  logic [3:0] row_escape_count;
  assign fill_count = count[row_buffer];
  always_comb begin
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      slot_position[p] = fill_count;
      for (int q = 0; q < p; q++) begin
        slot_position[p] = slot_position[p] + {3'b000, row_escape[q]};
      end
    end
  end
  always_comb begin
    row_escape_count = '0;
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      row_escape_count = row_escape_count + {3'b000, row_escape[p]};
    end
  end

  // Gather the escape pixels into their slots
  logic [ENTRIES-1:0]                 slot_fill;
  logic [ENTRIES-1:0][PIXEL_BITS-1:0] slot_data;
  always_comb begin
    slot_fill = '0;
    slot_data = '0;
    for (int s = 0; s < ENTRIES; s++) begin
      for (int p = 0; p < BEAT_PIXELS; p++) begin
        if (row_escape[p] && slot_position[p] == s[3:0]) begin
          slot_fill[s] = 1'b1;
          slot_data[s] = slot_data[s] | row_pixels[PIXEL_BITS*p +: PIXEL_BITS];
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic load_here;
    logic row_here;
    logic map_here;
    logic hit_here;
    assign load_here = load_valid && load_buffer == b[0];
    assign row_here = row_valid && row_buffer == b[0];
    assign map_here = map_write && map_write_buffer == b[0];
    assign hit_here = hit_write && hit_write_buffer == b[0];

    // Block header
    logic                               header_clk;
    logic [ENTRIES-1:0][PIXEL_BITS-1:0] palette_register;
    logic                               tile_register;
    logic [3:0]                         flag_register;
    logic [3:0]                         shift_register;
    pcc_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (load_here),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );
    always_ff @(posedge header_clk) begin
      palette_register <= load_palette;
      tile_register <= load_tile_start;
      flag_register <= {load_config.escape_enable, load_config.copy_above_enable, load_config.cache_enable, load_config.cache_clear};
      shift_register <= load_config.escape_shift;
    end
    assign palette[b] = palette_register;
    assign tile_start[b] = tile_register;
    assign escape_enable[b] = flag_register[3];
    assign copy_above_enable[b] = flag_register[2];
    assign cache_enable[b] = flag_register[1];
    assign cache_clear[b] = flag_register[0];
    assign escape_shift[b] = shift_register;

    // Rows
    for (genvar r = 0; r < BLOCK_ROWS; r++) begin : g_row
      logic        row_clk;
      logic [23:0] index_register;
      logic [7:0]  escape_register;
      pcc_clock_gate u_row_gate (
        .clk        (clk),
        .enable     (row_here && row_number == r[2:0]),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
      );
      always_ff @(posedge row_clk) begin
        index_register <= row_index;
        escape_register <= row_escape;
      end
      assign indices[b][r] = index_register;
      assign escapes[b][r] = escape_register;
    end

    // Used entries and escape count
    logic               fill_clk;
    logic [ENTRIES-1:0] used_register;
    logic [3:0]         count_register;
    pcc_clock_gate u_fill_gate (
      .clk        (clk),
      .enable     (load_here || row_here),
      .test_enable(scan_en),
      .gated_clk  (fill_clk)
    );
    always_ff @(posedge fill_clk) begin
      if (load_here) begin
        used_register <= '0;
        count_register <= '0;
      end else begin
        used_register <= used_register | row_used;
        count_register <= count_register + row_escape_count;
      end
    end
    assign used[b] = used_register;
    assign count[b] = count_register;

    // Escape slots
    for (genvar s = 0; s < ENTRIES; s++) begin : g_slot
      logic                  slot_clk;
      logic [PIXEL_BITS-1:0] slot_register;
      pcc_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (row_here && slot_fill[s]),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );
      always_ff @(posedge slot_clk) begin
        slot_register <= slot_data[s];
      end
      assign slots[b][s] = slot_register;
    end

    // Palette mapping
    logic                 map_clk;
    logic [31:0]          reuse_register;
    logic [ENTRIES*3-1:0] coded_register;
    logic [ENTRIES-1:0]   new_register;
    logic [3:0]           size_register;
    logic [2:0]           index_bits_register;
    pcc_clock_gate u_map_gate (
      .clk        (clk),
      .enable     (map_here),
      .test_enable(scan_en),
      .gated_clk  (map_clk)
    );
    always_ff @(posedge map_clk) begin
      reuse_register <= map_reuse;
      coded_register <= map_coded;
      new_register <= map_new;
      size_register <= map_size;
      index_bits_register <= map_index_bits;
    end
    assign reuse[b] = reuse_register;
    assign coded[b] = coded_register;
    assign new_entries[b] = new_register;
    assign size[b] = size_register;
    assign index_bits[b] = index_bits_register;

    // Cache hit flags
    logic               hit_clk;
    logic [ENTRIES-1:0] hit_register;
    pcc_clock_gate u_hit_gate (
      .clk        (clk),
      .enable     (load_here || hit_here),
      .test_enable(scan_en),
      .gated_clk  (hit_clk)
    );
    always_ff @(posedge hit_clk) begin
      if (load_here) begin
        hit_register <= '0;
      end else begin
        hit_register[hit_write_slot] <= 1'b1;
      end
    end
    assign hits[b] = hit_register;
  end

  // Mapper port
  assign entry_color = palette[entry_buffer][entry_index];
  assign entry_used = used[entry_buffer];
  assign entry_tile_start = tile_start[entry_buffer];
  assign entry_escapes = count[entry_buffer] != 4'd0;

  // Escape coder port
  assign slot_color = slots[slot_buffer][slot_index];
  assign slot_count = count[slot_buffer];
  assign slot_shift = escape_shift[slot_buffer];
  assign slot_cache_enable = cache_enable[slot_buffer];

  // Run coder port
  assign read_row_index = indices[read_row_buffer][read_row_number];
  assign read_row_escape = escapes[read_row_buffer][read_row_number];
  assign read_row_coded = coded[read_row_buffer];
  assign read_row_size = size[read_row_buffer];
  assign read_row_index_bits = index_bits[read_row_buffer];
  assign read_row_copy_above = copy_above_enable[read_row_buffer];

  // Escape record port
  logic [2:0] escape_first;
  logic [2:0] escape_second;
  assign escape_first = {escape_pair_index, 1'b0};
  assign escape_second = {escape_pair_index, 1'b1};
  assign escape_pair_pixels = {slots[escape_pair_buffer][escape_second], slots[escape_pair_buffer][escape_first]};
  assign escape_pair_hits = {hits[escape_pair_buffer][escape_second], hits[escape_pair_buffer][escape_first]};
  assign escape_pair_present[0] = count[escape_pair_buffer] > {1'b0, escape_first};
  assign escape_pair_present[1] = count[escape_pair_buffer] > {1'b0, escape_second};
  assign escape_pair_shift = escape_shift[escape_pair_buffer];

  // New entry port
  logic [2:0] entry_first;
  logic [2:0] entry_second;
  assign entry_first = {entry_pair_index, 1'b0};
  assign entry_second = {entry_pair_index, 1'b1};
  assign entry_pair_colors = {palette[entry_pair_buffer][entry_second], palette[entry_pair_buffer][entry_first]};
  assign entry_pair_new = {new_entries[entry_pair_buffer][entry_second], new_entries[entry_pair_buffer][entry_first]};

  // Header port
  logic [2:0] header_size;
  assign header_size = size[header_buffer][2:0] - 3'd1;
  assign header_fields = {
    header_size,
    count[header_buffer],
    escape_shift[header_buffer],
    tile_start[header_buffer],
    escape_enable[header_buffer],
    copy_above_enable[header_buffer],
    cache_enable[header_buffer],
    cache_clear[header_buffer]
  };

  // Reuse flags go out entry 0 first
  for (genvar j = 0; j < 32; j++) begin : g_reuse
    assign header_reuse[31-j] = reuse[header_buffer][j];
  end

endmodule
