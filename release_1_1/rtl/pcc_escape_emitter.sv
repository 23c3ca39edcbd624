// Escape records

module pcc_escape_emitter
  import pcc_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // Two escapes of the block in raster order
  input  logic                    load,
  input  logic [2*PIXEL_BITS-1:0] pixels,
  input  logic [1:0]              hits,
  input  logic [1:0]              present,
  input  logic [3:0]              shift,

  // Their records, first bit at bit 61
  output logic [61:0]             chunk,
  output logic [5:0]              chunk_length
);

  logic quantize_valid;
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quantize_valid <= 1'b0;
    end else begin
      quantize_valid <= load;
    end
  end

  // Hold the pair
  logic                    pair_clk;
  logic [2*PIXEL_BITS-1:0] pair_pixels;
  logic [1:0]              pair_hits;
  logic [1:0]              pair_present;
  logic [3:0]              pair_shift;
  pcc_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );
  always_ff @(posedge pair_clk) begin
    pair_pixels <= pixels;
    pair_hits <= hits;
    pair_present <= present;
    pair_shift <= shift;
  end

  // Quantize both
  logic [2*PIXEL_BITS-1:0] quantized;
  for (genvar k = 0; k < 2; k++) begin : g_quantizer
    pcc_quantizer u_quantizer (
      .pixel    (pair_pixels[PIXEL_BITS*k +: PIXEL_BITS]),
      .shift    (pair_shift),
      .quantized(quantized[PIXEL_BITS*k +: PIXEL_BITS])
    );
  end

  logic                    record_clk;
  logic [2*PIXEL_BITS-1:0] record_colors;
  logic [1:0]              record_hits;
  logic [1:0]              record_present;
  pcc_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (quantize_valid),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );
  always_ff @(posedge record_clk) begin
    record_colors <= quantized;
    record_hits <= pair_hits;
    record_present <= pair_present;
  end

  // Form the records
  logic [30:0] record [2];
  logic [5:0]  record_length [2];
  for (genvar k = 0; k < 2; k++) begin : g_record
    logic [PIXEL_BITS-1:0] color;
    logic [9:0]            index;
    assign color = record_colors[PIXEL_BITS*k +: PIXEL_BITS];
    pcc_cache_hash u_hash (
      .quantized(color),
      .index    (index)
    );
    always_comb begin
      if (!record_present[k]) begin
        record[k] = '0;
        record_length[k] = 6'd0;
      end else if (record_hits[k]) begin
        record[k] = {1'b1, index, 20'd0};
        record_length[k] = 6'd11;
      end else begin
        record[k] = {1'b0, color[9:0], color[19:10], color[29:20]};
        record_length[k] = 6'd31;
      end
    end
  end

  assign chunk = {record[0], 31'd0} | ({record[1], 31'd0} >> record_length[0]);
  assign chunk_length = record_length[0] + record_length[1];

endmodule
