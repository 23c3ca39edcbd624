// Coder result buffers

module pcc_result_buffer
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // Block header from the engine
  input  logic                          load_valid,
  input  logic                          load_buffer,
  input  logic [ENTRIES*PIXEL_BITS-1:0] load_palette,
  input  logic                          load_tile_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_config_t                 load_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // Result rows from the engine, written a cycle later
  input  logic                          row_valid,
  input  logic [2:0]                    row_number,
  input  logic [BEAT_PIXELS*3-1:0]      row_index,
  input  logic [BEAT_PIXELS-1:0]        row_escape,
  input  logic [BEAT_BITS-1:0]          row_pixels,
  input  logic                          row_buffer,
  output logic                          row_written,
  output logic                          row_last,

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

  // Palette entry and block reads for the mapper
  input  logic                          entry_buffer,
  input  logic [2:0]                    entry_index,
  output logic [PIXEL_BITS-1:0]         entry_color,
  input  logic                          block_buffer,
  output logic [ENTRIES-1:0]            block_used,
  output logic                          block_tile_start,
  output logic                          block_escapes,

  // Escape slot read for the escape coder
  input  logic                          slot_buffer,
  input  logic [2:0]                    slot_index,
  output logic [PIXEL_BITS-1:0]         slot_color,
  output logic [3:0]                    slot_count,
  output logic [3:0]                    slot_shift,
  output logic                          slot_cache_enable,

  // Row and coded order reads for the run coder
  input  logic                          read_row_buffer,
  input  logic [2:0]                    read_row_number,
  output logic [BEAT_PIXELS*3-1:0]      read_row_index,
  output logic [BEAT_PIXELS-1:0]        read_row_escape,
  output logic [2:0]                    read_row_index_bits,
  output logic                          read_row_copy_above,
  input  logic                          read_order_buffer,
  output logic [ENTRIES*3-1:0]          read_order_coded,
  output logic [3:0]                    read_order_size,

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

  // Contents of both buffers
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

  // Rank the escapes within the row
  logic [2:0] rank [BEAT_PIXELS];
  logic [3:0] escape_total;
  always_comb begin
    escape_total = '0;
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      rank[p] = escape_total[2:0];
      escape_total = escape_total + {3'b000, row_escape[p]};
    end
  end

  // Count escapes ahead of the row
  logic [3:0] held_base;
  logic [3:0] held_escape_count;
  logic [3:0] held_end;
  logic [3:0] row_base;
  assign held_end = held_base + held_escape_count;
  assign row_base = (row_number == 3'd0) ? 4'd0 : held_end;

  // Register each row first, since the rows cross the die from the engine
  logic                      input_clk;
  logic [2:0]                held_number;
  logic [BEAT_PIXELS*3-1:0]  held_index;
  logic [BEAT_PIXELS-1:0]    held_escape;
  logic [BEAT_BITS-1:0]      held_pixels;
  logic [2:0]                held_rank [BEAT_PIXELS];
  pcc_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (row_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );
  always_ff @(posedge input_clk) begin
    held_number <= row_number;
    held_index <= row_index;
    held_escape <= row_escape;
    held_pixels <= row_pixels;
    held_base <= row_base;
    held_escape_count <= escape_total;
  end
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_written <= 1'b0;
    end else begin
      row_written <= row_valid;
    end
  end
  assign row_last = row_written && held_number == 3'd7;

  // Keep each rank in the bits it can need: pixel p has at most p escapes ahead
  assign held_rank[0] = '0;
  assign held_rank[1] = {2'b00, held_escape[0]};
  for (genvar p = 2; p < BEAT_PIXELS; p++) begin : g_rank
    localparam int WIDTH = $clog2(p + 1);
    logic [WIDTH-1:0] rank_register;
    always_ff @(posedge input_clk) begin
      rank_register <= rank[p][WIDTH-1:0];
    end
    assign held_rank[p] = 3'(rank_register);
  end

  // Find entries chosen by non-escapes
  logic [ENTRIES-1:0] row_used;
  always_comb begin
    row_used = '0;
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      if (!held_escape[p]) begin
        row_used[held_index[3*p +: 3]] = 1'b1;
      end
    end
  end

  // Find the slots the row fills, from counts alone so that their gates enable early
  logic [ENTRIES-1:0] slot_fill;
  always_comb begin
    for (int s = 0; s < ENTRIES; s++) begin
      slot_fill[s] = s[3:0] >= held_base && s[3:0] < held_end;
    end
  end

  // Gather escapes into slots
  logic [ENTRIES-1:0][PIXEL_BITS-1:0] slot_data;
  always_comb begin
    slot_data = '0;
    for (int s = 0; s < ENTRIES; s++) begin
      for (int p = 0; p < BEAT_PIXELS; p++) begin
        if (held_escape[p] && held_base + {1'b0, held_rank[p]} == s[3:0]) begin
          slot_data[s] = slot_data[s] | held_pixels[PIXEL_BITS*p +: PIXEL_BITS];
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
    assign row_here = row_written && row_buffer == b[0];
    assign map_here = map_write && map_write_buffer == b[0];
    assign hit_here = hit_write && hit_write_buffer == b[0];

    // Store the block header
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

    // Store the rows
    for (genvar r = 0; r < BLOCK_ROWS; r++) begin : g_row
      logic        row_clk;
      logic [23:0] index_register;
      logic [7:0]  escape_register;
      pcc_clock_gate u_row_gate (
        .clk        (clk),
        .enable     (row_here && held_number == r[2:0]),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
      );
      always_ff @(posedge row_clk) begin
        index_register <= held_index;
        escape_register <= held_escape;
      end
      assign indices[b][r] = index_register;
      assign escapes[b][r] = escape_register;
    end

    // Accumulate used entries and escapes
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
        count_register <= count_register + held_escape_count;
      end
    end
    assign used[b] = used_register;
    assign count[b] = count_register;

    // Store the escape pixels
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

    // Store the palette mapping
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

    // Mark cache hits without a gate, because a hit is known late in its cycle
    logic [ENTRIES-1:0] hit_register;
    always_ff @(posedge clk) begin
      if (load_here) begin
        hit_register <= '0;
      end else if (hit_here) begin
        hit_register[hit_write_slot] <= 1'b1;
      end
    end
    assign hits[b] = hit_register;
  end

  // Read for the mapper
  assign entry_color = palette[entry_buffer][entry_index];
  assign block_used = used[block_buffer];
  assign block_tile_start = tile_start[block_buffer];
  assign block_escapes = count[block_buffer] != 4'd0;

  // Read for the escape coder
  assign slot_color = slots[slot_buffer][slot_index];
  assign slot_count = count[slot_buffer];
  assign slot_shift = escape_shift[slot_buffer];
  assign slot_cache_enable = cache_enable[slot_buffer];

  // Read for the run coder
  assign read_row_index = indices[read_row_buffer][read_row_number];
  assign read_row_escape = escapes[read_row_buffer][read_row_number];
  assign read_order_coded = coded[read_order_buffer];
  assign read_order_size = size[read_order_buffer];
  assign read_row_index_bits = index_bits[read_row_buffer];
  assign read_row_copy_above = copy_above_enable[read_row_buffer];

  // Read an escape pair
  logic [2:0] escape_first;
  logic [2:0] escape_second;
  assign escape_first = {escape_pair_index, 1'b0};
  assign escape_second = {escape_pair_index, 1'b1};
  assign escape_pair_pixels = {slots[escape_pair_buffer][escape_second], slots[escape_pair_buffer][escape_first]};
  assign escape_pair_hits = {hits[escape_pair_buffer][escape_second], hits[escape_pair_buffer][escape_first]};
  assign escape_pair_present[0] = count[escape_pair_buffer] > {1'b0, escape_first};
  assign escape_pair_present[1] = count[escape_pair_buffer] > {1'b0, escape_second};
  assign escape_pair_shift = escape_shift[escape_pair_buffer];

  // Read an entry pair
  logic [2:0] entry_first;
  logic [2:0] entry_second;
  assign entry_first = {entry_pair_index, 1'b0};
  assign entry_second = {entry_pair_index, 1'b1};
  assign entry_pair_colors = {palette[entry_pair_buffer][entry_second], palette[entry_pair_buffer][entry_first]};
  assign entry_pair_new = {new_entries[entry_pair_buffer][entry_second], new_entries[entry_pair_buffer][entry_first]};

  // Read the header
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

  // Send reuse flags entry 0 first
  for (genvar j = 0; j < 32; j++) begin : g_reuse
    assign header_reuse[31-j] = reuse[header_buffer][j];
  end

endmodule
