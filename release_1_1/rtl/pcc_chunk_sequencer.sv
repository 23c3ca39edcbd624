// Block syntax sequencer

module pcc_chunk_sequencer
  import pcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // Buffer status
  input  logic [1:0]               buffer_mapped,
  input  logic [1:0]               buffer_escaped,
  output logic                     release_valid,
  output logic                     release_buffer,

  // Row read
  output logic                     read_row_buffer,
  output logic [2:0]               read_row_number,
  input  logic [BEAT_PIXELS*3-1:0] read_row_index,
  input  logic [BEAT_PIXELS-1:0]   read_row_escape,
  input  logic [2:0]               read_row_index_bits,
  input  logic                     read_row_copy_above,
  output logic                     read_order_buffer,
  input  logic [ENTRIES*3-1:0]     read_order_coded,
  input  logic [3:0]               read_order_size,

  // Escape pair read
  output logic                     escape_pair_buffer,
  output logic [1:0]               escape_pair_index,
  input  logic [2*PIXEL_BITS-1:0]  escape_pair_pixels,
  input  logic [1:0]               escape_pair_hits,
  input  logic [1:0]               escape_pair_present,
  input  logic [3:0]               escape_pair_shift,

  // Entry pair read
  output logic                     entry_pair_buffer,
  output logic [1:0]               entry_pair_index,
  input  logic [2*PIXEL_BITS-1:0]  entry_pair_colors,
  input  logic [1:0]               entry_pair_new,

  // Header read
  output logic                     header_buffer,
  input  logic [15:0]              header_fields,
  input  logic [31:0]              header_reuse,

  // Chunks to the packer, first bit at bit 61
  output logic                     chunk_valid,
  output logic [61:0]              chunk,
  output logic [5:0]               chunk_length,
  output logic                     chunk_flush
);

  // Items of a block: header, four entry pairs, eight rows, four escape pairs, end
  localparam logic [4:0] HEADER = 5'd0;
  localparam logic [4:0] FIRST_ENTRY = 5'd1;
  localparam logic [4:0] FIRST_ROW = 5'd5;
  localparam logic [4:0] FIRST_ESCAPE = 5'd13;
  localparam logic [4:0] LAST_ESCAPE = 5'd16;
  localparam logic [4:0] FINISH = 5'd17;
  localparam int STAGES = 5;

  logic       active;
  logic       pointer;
  logic [4:0] counter;
  logic       issue_valid;
  logic [4:0] issue_item;

  // Issue items once mapped, escapes once decided
  always_comb begin
    if (active) begin
      issue_item = counter;
      issue_valid = counter != FIRST_ESCAPE || buffer_escaped[pointer];
    end else begin
      issue_item = HEADER;
      issue_valid = buffer_mapped[pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      pointer <= 1'b0;
      counter <= '0;
    end else if (issue_valid) begin
      if (issue_item == FINISH) begin
        active <= 1'b0;
        pointer <= !pointer;
      end else begin
        active <= 1'b1;
        counter <= issue_item + 5'd1;
      end
    end
  end

  // Advance the items
  logic [STAGES:1] stage_valid;
  logic [4:0]      stage_item [1:STAGES];
  logic [STAGES:1] stage_buffer;
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue_valid};
    end
  end

  logic stage_clk;
  pcc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (issue_valid || stage_valid != '0),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );
  always_ff @(posedge stage_clk) begin
    stage_item[1] <= issue_item;
    stage_buffer[1] <= pointer;
    for (int s = 2; s <= STAGES; s++) begin
      stage_item[s] <= stage_item[s-1];
      stage_buffer[s] <= stage_buffer[s-1];
    end
  end

  // Read the row in stage 1
  logic row_load;
  assign row_load = stage_valid[1] && stage_item[1] >= FIRST_ROW && stage_item[1] < FIRST_ESCAPE;
  assign read_row_buffer = stage_buffer[1];
  assign read_row_number = stage_item[1][2:0] - FIRST_ROW[2:0];
  assign read_order_buffer = stage_buffer[2];

  logic [47:0] row_chunk;
  logic [5:0]  row_length;
  pcc_run_coder u_run_coder (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .load             (row_load),
    .row_number       (read_row_number),
    .row_index        (read_row_index),
    .row_escape       (read_row_escape),
    .index_bits       (read_row_index_bits),
    .copy_above_enable(read_row_copy_above),
    .coded            (read_order_coded),
    .size             (read_order_size),
    .chunk            (row_chunk),
    .chunk_length     (row_length)
  );

  // Read escapes in stage 3, the block's last read
  logic escape_load;
  assign escape_load = stage_valid[3] && stage_item[3] >= FIRST_ESCAPE && stage_item[3] <= LAST_ESCAPE;
  assign escape_pair_buffer = stage_buffer[3];
  assign escape_pair_index = stage_item[3][1:0] - FIRST_ESCAPE[1:0];
  assign release_valid = stage_valid[3] && stage_item[3] == LAST_ESCAPE;
  assign release_buffer = stage_buffer[3];

  logic [61:0] escape_chunk;
  logic [5:0]  escape_length;
  pcc_escape_emitter u_escape_emitter (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .load        (escape_load),
    .pixels      (escape_pair_pixels),
    .hits        (escape_pair_hits),
    .present     (escape_pair_present),
    .shift       (escape_pair_shift),
    .chunk       (escape_chunk),
    .chunk_length(escape_length)
  );

  // Read header and entries last
  assign header_buffer = stage_buffer[STAGES];
  assign entry_pair_buffer = stage_buffer[STAGES];
  assign entry_pair_index = stage_item[STAGES][1:0] - FIRST_ENTRY[1:0];

  // Send entries as components 0 to 2
  logic [PIXEL_BITS-1:0] first_entry;
  logic [PIXEL_BITS-1:0] second_entry;
  assign first_entry = entry_pair_colors[PIXEL_BITS-1:0];
  assign second_entry = entry_pair_colors[2*PIXEL_BITS-1:PIXEL_BITS];

  logic [61:0] entry_chunk;
  logic [5:0]  entry_length;
  always_comb begin
    case (entry_pair_new)
      2'b01: begin
        entry_chunk = {first_entry[9:0], first_entry[19:10], first_entry[29:20], 32'd0};
        entry_length = 6'd30;
      end
      2'b10: begin
        entry_chunk = {second_entry[9:0], second_entry[19:10], second_entry[29:20], 32'd0};
        entry_length = 6'd30;
      end
      2'b11: begin
        entry_chunk = {first_entry[9:0], first_entry[19:10], first_entry[29:20], second_entry[9:0], second_entry[19:10], second_entry[29:20], 2'd0};
        entry_length = 6'd60;
      end
      default: begin
        entry_chunk = '0;
        entry_length = '0;
      end
    endcase
  end

  // Pick the chunk source
  logic [61:0] next_chunk;
  logic [5:0]  next_length;
  logic [4:0]  final_item;
  assign final_item = stage_item[STAGES];
  always_comb begin
    if (final_item == HEADER) begin
      next_chunk = {header_fields, header_reuse, 14'd0};
      next_length = 6'd48;
    end else if (final_item < FIRST_ROW) begin
      next_chunk = entry_chunk;
      next_length = entry_length;
    end else if (final_item < FIRST_ESCAPE) begin
      next_chunk = {row_chunk, 14'd0};
      next_length = row_length;
    end else if (final_item <= LAST_ESCAPE) begin
      next_chunk = escape_chunk;
      next_length = escape_length;
    end else begin
      next_chunk = '0;
      next_length = '0;
    end
  end

  logic last_valid;
  logic last_flush;
  assign last_flush = final_item == FINISH;
  assign last_valid = stage_valid[STAGES] && (next_length != 6'd0 || last_flush);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= last_valid;
    end
  end

  // Gate on the stage valid, which is early, and drop empty chunks
  logic chunk_clk;
  pcc_clock_gate u_chunk_gate (
    .clk        (clk),
    .enable     (stage_valid[STAGES]),
    .test_enable(scan_en),
    .gated_clk  (chunk_clk)
  );
  always_ff @(posedge chunk_clk) begin
    chunk <= next_chunk;
    chunk_length <= next_length;
    chunk_flush <= last_flush;
  end

endmodule
