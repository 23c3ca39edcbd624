// Index-map run coder

module pcc_run_coder
  import pcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // One row in raster order, and the coded order a cycle later
  input  logic                     load,
  input  logic [2:0]               row_number,
  input  logic [BEAT_PIXELS*3-1:0] row_index,
  input  logic [BEAT_PIXELS-1:0]   row_escape,
  input  logic [2:0]               index_bits,
  input  logic                     copy_above_enable,
  input  logic [ENTRIES*3-1:0]     coded,
  input  logic [3:0]               size,

  // The row's runs, first bit at bit 47
  output logic [47:0]              chunk,
  output logic [5:0]               chunk_length
);

  localparam int FIELD_BITS = 12;
  localparam int PAIR_BITS = 16;
  localparam int QUAD_BITS = 28;

  logic segment_valid;
  logic field_valid;
  logic merge_valid;
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      segment_valid <= 1'b0;
      field_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      segment_valid <= load;
      field_valid <= segment_valid;
      merge_valid <= field_valid;
    end
  end

  // Compare entries rather than coded indices, which are equal alike
  logic [3:0]             key [BEAT_PIXELS];
  logic [3:0]             current [BEAT_PIXELS];
  logic [BEAT_PIXELS-1:0] same_above;
  logic [BEAT_PIXELS-1:1] same_left;
  always_comb begin
    for (int c = 0; c < BEAT_PIXELS; c++) begin
      key[c] = row_escape[c] ? 4'b1000 : {1'b0, row_index[3*c +: 3]};
    end
    for (int c = 0; c < BEAT_PIXELS; c++) begin
      same_above[c] = key[c] == current[c];
      if (c > 0) begin
        same_left[c] = key[c] == key[c-1];
      end
    end
  end

  // Keep the row for the next
  logic                   row_clk;
  logic [BEAT_PIXELS-1:0] equal_above;
  logic [BEAT_PIXELS-1:1] equal_left;
  logic                   reversed;
  logic                   copy_allowed;
  logic [2:0]             row_index_bits;
  pcc_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );
  always_ff @(posedge row_clk) begin
    current <= key;
    equal_above <= same_above;
    equal_left <= same_left;
    reversed <= row_number[0];
    copy_allowed <= copy_above_enable && row_number != 3'd0;
    row_index_bits <= index_bits;
  end

  // Map to coded indices
  logic [3:0] symbol [BEAT_PIXELS];
  always_comb begin
    for (int c = 0; c < BEAT_PIXELS; c++) begin
      if (current[c][3]) begin
        symbol[c] = size;
      end else begin
        symbol[c] = {1'b0, coded[3*current[c][2:0] +: 3]};
      end
    end
  end

  // Reverse the odd rows
  logic [3:0]             scan [BEAT_PIXELS];
  logic [BEAT_PIXELS-1:0] scan_above;
  logic [BEAT_PIXELS-1:0] scan_previous;
  always_comb begin
    scan_previous[0] = 1'b0;
    for (int k = 0; k < BEAT_PIXELS; k++) begin
      scan[k] = reversed ? symbol[BEAT_PIXELS-1-k] : symbol[k];
      scan_above[k] = copy_allowed && (reversed ? equal_above[BEAT_PIXELS-1-k] : equal_above[k]);
      if (k > 0) begin
        scan_previous[k] = reversed ? equal_left[BEAT_PIXELS-k] : equal_left[k];
      end
    end
  end

  // Form the runs greedily
  logic [BEAT_PIXELS-1:1] starts;
  logic [BEAT_PIXELS-1:0] copying;
  always_comb begin
    logic continues;
    starts = '0;
    copying = '0;
    copying[0] = scan_above[0];
    for (int k = 1; k < BEAT_PIXELS; k++) begin
      continues = copying[k-1] ? scan_above[k] : scan_previous[k];
      starts[k] = !continues;
      copying[k] = continues ? copying[k-1] : scan_above[k];
    end
  end

  logic                   segment_clk;
  logic [3:0]             run_symbol [BEAT_PIXELS];
  logic [BEAT_PIXELS-1:0] run_start;
  logic [BEAT_PIXELS-1:1] later_start;
  logic [BEAT_PIXELS-1:0] run_copy;
  logic                   field_kind;
  logic [2:0]             field_index_bits;
  pcc_clock_gate u_segment_gate (
    .clk        (clk),
    .enable     (segment_valid),
    .test_enable(scan_en),
    .gated_clk  (segment_clk)
  );
  // The first pixel always starts a run
  assign run_start = {later_start, 1'b1};
  always_ff @(posedge segment_clk) begin
    run_symbol <= scan;
    later_start <= starts;
    run_copy <= copying;
    field_kind <= copy_allowed;
    field_index_bits <= row_index_bits;
  end

  // Measure each run
  logic [3:0] run_length [BEAT_PIXELS];
  always_comb begin
    for (int k = 0; k < BEAT_PIXELS; k++) begin
      logic open;
      open = 1'b1;
      run_length[k] = 4'd1;
      for (int j = k + 1; j < BEAT_PIXELS; j++) begin
        open = open && !run_start[j];
        if (open) begin
          run_length[k] = run_length[k] + 4'd1;
        end
      end
    end
  end

  // Build each run field
  logic [FIELD_BITS-1:0] field [BEAT_PIXELS];
  logic [3:0]            field_length [BEAT_PIXELS];
  always_comb begin
    for (int k = 0; k < BEAT_PIXELS; k++) begin
      logic [6:0]  golomb;
      logic [3:0]  golomb_length;
      logic [10:0] body;
      if (run_length[k][3]) begin
        golomb = {3'b000, run_length[k]};
        golomb_length = 4'd7;
      end else if (run_length[k][2]) begin
        golomb = {2'b00, run_length[k][2:0], 2'b00};
        golomb_length = 4'd5;
      end else if (run_length[k][1]) begin
        golomb = {1'b0, run_length[k][1:0], 4'b0000};
        golomb_length = 4'd3;
      end else begin
        golomb = 7'b1000000;
        golomb_length = 4'd1;
      end
      body = {run_symbol[k], golomb} << (3'd4 - field_index_bits);
      if (!run_start[k]) begin
        field[k] = '0;
        field_length[k] = '0;
      end else if (run_copy[k]) begin
        field[k] = {1'b1, golomb, 4'b0000};
        field_length[k] = golomb_length + 4'd1;
      end else if (field_kind) begin
        field[k] = {1'b0, body};
        field_length[k] = golomb_length + {1'b0, field_index_bits} + 4'd1;
      end else begin
        field[k] = {body, 1'b0};
        field_length[k] = golomb_length + {1'b0, field_index_bits};
      end
    end
  end

  // Join neighbouring fields
  logic [PAIR_BITS-1:0] pair [4];
  logic [4:0]           pair_length [4];
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pair[j] = {field[2*j], 4'b0000} | ({field[2*j+1], 4'b0000} >> field_length[2*j]);
      pair_length[j] = {1'b0, field_length[2*j]} + {1'b0, field_length[2*j+1]};
    end
  end

  logic                 field_clk;
  logic [PAIR_BITS-1:0] joined [4];
  logic [4:0]           joined_length [4];
  pcc_clock_gate u_field_gate (
    .clk        (clk),
    .enable     (field_valid),
    .test_enable(scan_en),
    .gated_clk  (field_clk)
  );
  always_ff @(posedge field_clk) begin
    joined_length <= pair_length;
  end

  // Keep only the bits a pair can fill: 16, 16, 14 and 12, since runs shorten toward the row end
  for (genvar j = 0; j < 4; j++) begin : g_pair
    localparam int WIDTH = (j < 2) ? PAIR_BITS : PAIR_BITS - 2 * (j - 1);
    logic [WIDTH-1:0] pair_register;
    always_ff @(posedge field_clk) begin
      pair_register <= pair[j][PAIR_BITS-1 -: WIDTH];
    end
    assign joined[j] = PAIR_BITS'(pair_register) << (PAIR_BITS - WIDTH);

    // Check that no bit is dropped
    always_ff @(posedge clk) begin
      if (core_rst_n && field_valid) begin
        assert (pair[j] << WIDTH == '0);
      end
    end
  end

  // Join the pairs
  logic [QUAD_BITS-1:0] quad [2];
  logic [5:0]           quad_length [2];
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      quad[j] = {joined[2*j], 12'd0} | ({joined[2*j+1], 12'd0} >> joined_length[2*j]);
      quad_length[j] = {1'b0, joined_length[2*j]} + {1'b0, joined_length[2*j+1]};
    end
  end

  logic                 merge_clk;
  logic [QUAD_BITS-1:0] merged [2];
  logic [5:0]           merged_length [2];
  pcc_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (merge_valid),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );
  always_ff @(posedge merge_clk) begin
    merged <= quad;
    merged_length <= quad_length;
  end

  // Join the halves
  assign chunk = {merged[0], 20'd0} | ({merged[1], 20'd0} >> merged_length[0]);
  assign chunk_length = merged_length[0] + merged_length[1];

endmodule
