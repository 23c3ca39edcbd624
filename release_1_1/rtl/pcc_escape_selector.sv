// Lovell-PCC escape selector and result rows

module pcc_escape_selector
  import pcc_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
)
(
  input  logic                                    clk,
  input  logic                                    core_rst_n,
  input  logic                                    scan_en,
  input  logic                                    load,
  input  logic                                    final_pass,
  input  logic                                    first,
  input  logic                                    half,
  input  logic                                    row_done,
  input  logic [2:0]                              row,
  input  logic                                    escape_enable,
  input  logic [LANES-1:0]                        distant,
  input  logic [LANES-1:0][2:0]                   index,
  input  logic [LANES-1:0][PIXEL_BITS-1:0]        pixel,
  output logic                                    res_row_valid,
  output logic [2:0]                              res_row,
  output logic [BEAT_PIXELS-1:0][2:0]             res_index,
  output logic [BEAT_PIXELS-1:0]                  res_escape,
  output logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0]  res_pixels
);

  localparam int HALVES = BEAT_PIXELS / LANES;

  logic [3:0]       escape_count;
  logic [3:0]       count_base;
  logic [3:0]       count_next;
  logic [LANES-1:0] escape;
  logic [LANES-1:0] flag;
  logic             count_clock;

  // First eight distant pixels in raster order
  always_comb begin
    logic [3:0] running;
    count_base = first ? '0 : escape_count;
    running = count_base;
    for (int l = 0; l < LANES; l++) begin
      escape[l] = escape_enable & distant[l] & (running < 4'd8);
      running = running + 4'(escape[l]);
    end
    count_next = running;
  end

  // The seed pass parks its candidate flags in the escape register
  assign flag = final_pass ? escape : distant;

  pcc_clock_gate count_gate (
    .clk        (clk),
    .enable     (load & final_pass),
    .test_enable(scan_en),
    .gated_clk  (count_clock)
  );

  always_ff @(posedge count_clock) begin
    escape_count <= count_next;
  end

  // Result registers, written a half row at a time at four lanes
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic                               half_clock;
    logic [LANES-1:0][2:0]              index_half;
    logic [LANES-1:0]                   escape_half;
    logic [LANES-1:0][PIXEL_BITS-1:0]   pixel_half;

    pcc_clock_gate half_gate (
      .clk        (clk),
      .enable     (load & (HALVES == 1 || half == 1'(h))),
      .test_enable(scan_en),
      .gated_clk  (half_clock)
    );

    always_ff @(posedge half_clock) begin
      index_half <= index;
      escape_half <= flag;
      pixel_half <= pixel;
    end

    assign res_index[h*LANES +: LANES] = index_half;
    assign res_escape[h*LANES +: LANES] = escape_half;
    assign res_pixels[h*LANES +: LANES] = pixel_half;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res_row_valid <= 1'b0;
    end else begin
      res_row_valid <= row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      res_row <= row;
    end
  end

endmodule
