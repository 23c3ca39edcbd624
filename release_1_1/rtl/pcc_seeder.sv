// Lovell-PCC seeder

module pcc_seeder
  import pcc_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
)
(
  input  logic                                        clk,
  input  logic                                        core_rst_n,
  input  logic                                        scan_en,
  input  logic                                        view_load,
  input  logic                                        view_chain_next,
  input  logic                                        lane_stage,
  input  logic                                        lane_half,
  input  logic                                        lane_first_row,
  input  logic [LANES-1:0][PIXEL_BITS-1:0]            lane_pixel,
  input  logic                                        seed_stage,
  input  logic                                        row,
  input  logic                                        row_first,
  input  logic                                        row_chain,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0]      pixel,
  input  logic [BEAT_PIXELS-1:0]                      candidate,
  input  logic [1:0][ENTRIES-1:0]                     valid,
  output logic                                        append,
  output logic                                        append_chain,
  output logic [ENTRIES-1:0]                          append_select,
  output logic [PIXEL_BITS-1:0]                       append_color
);

  localparam int HALVES = BEAT_PIXELS / LANES;

  // Appends are copied here two cycles after their row. A row is checked against the two latest
  // appends in the result stage and against older ones while it still sits in the lanes, which
  // keeps the palette select and most comparators out of the one-cycle append loop.
  logic                                  view_chain;
  logic [ENTRIES-1:0]                    landed;
  logic [ENTRIES-1:0][PIXEL_BITS-1:0]    appended_color;
  logic [ENTRIES-1:0]                    view_appended;
  logic [LANES-1:0]                      seen;
  logic [BEAT_PIXELS-1:0]                seen_before;
  logic [PIXEL_BITS-1:0]                 older_color;
  logic                                  older_flag;
  logic                                  recent_flag;
  logic                                  landing;
  logic [ENTRIES-1:0]                    occupied;
  logic [BEAT_PIXELS-1:0]                duplicate;
  logic [BEAT_PIXELS-1:0]                eligible;
  logic [BEAT_PIXELS-1:0]                pick;
  logic [ENTRIES-1:0]                    free;
  logic [PIXEL_BITS-1:0]                 color;
  logic                                  choose;
  logic                                  view_clock;
  logic                                  seeder_clock;

  // Block under seed, as seen by the lanes' stage
  pcc_clock_gate view_gate (
    .clk        (clk),
    .enable     (view_load),
    .test_enable(scan_en),
    .gated_clk  (view_clock)
  );

  always_ff @(posedge view_clock) begin
    view_chain <= view_chain_next;
  end

  assign landing = append & (append_chain == view_chain);
  assign view_appended = landed & {ENTRIES{~lane_first_row}};

  // Copy each append into its own entry as the palette takes it
  for (genvar e = 0; e < ENTRIES; e++) begin : g_copy
    logic                  copy_clock;
    logic [PIXEL_BITS-1:0] color_copy;

    pcc_clock_gate copy_gate (
      .clk        (clk),
      .enable     (append & append_select[e]),
      .test_enable(scan_en),
      .gated_clk  (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      color_copy <= append_color;
    end

    assign appended_color[e] = color_copy;
  end

  // Compare the lanes' pixels with the appends already in the palette
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      seen[l] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        seen[l] = seen[l] | (view_appended[e] & (lane_pixel[l] == appended_color[e]));
      end
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic                 half_clock;
    logic [LANES-1:0]     seen_half;

    pcc_clock_gate half_gate (
      .clk        (clk),
      .enable     (lane_stage & (HALVES == 1 || lane_half == 1'(h))),
      .test_enable(scan_en),
      .gated_clk  (half_clock)
    );

    always_ff @(posedge half_clock) begin
      seen_half <= seen;
    end

    assign seen_before[h*LANES +: LANES] = seen_half;
  end

  // Check the row against the two latest appends, then take the lowest column and free entry
  assign occupied = valid[row_chain] | (append_select & {ENTRIES{append & (append_chain == row_chain)}});

  always_comb begin
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      duplicate[p] = seen_before[p]
                     | (recent_flag & ~row_first & (pixel[p] == append_color))
                     | (older_flag & ~row_first & (pixel[p] == older_color));
      eligible[p] = candidate[p] & ~duplicate[p];
    end
    pick = eligible & ~(eligible - 1'b1);
    free = ~occupied & ~(~occupied - 1'b1);
    color = '0;
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      color = color | (pixel[p] & {PIXEL_BITS{pick[p]}});
    end
  end

  assign choose = row & (|eligible) & (|free);

  pcc_clock_gate seeder_gate (
    .clk        (clk),
    .enable     (seed_stage | lane_stage | append | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (seeder_clock)
  );

  always_ff @(posedge seeder_clock) begin
    if (!core_rst_n) begin
      append <= 1'b0;
    end else if (row || append) begin
      append <= choose;
    end
  end

  always_ff @(posedge seeder_clock) begin
    if (row) begin
      recent_flag <= choose;
      older_flag <= recent_flag & ~row_first;
      older_color <= append_color;
    end
    if (choose) begin
      append_chain <= row_chain;
      append_select <= free;
      append_color <= color;
    end
    if (lane_stage && lane_first_row) begin
      landed <= '0;
    end else if (landing) begin
      landed <= landed | append_select;
    end
  end

endmodule
