// Lovell-PCC seeder

module pcc_seeder
  import pcc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        core_rst_n,
  input  logic                                        scan_en,
  input  logic                                        row,
  input  logic                                        row_first,
  input  logic                                        row_chain,
  input  logic                                        seed_stage,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0]      pixel,
  input  logic [BEAT_PIXELS-1:0]                      candidate,
  input  logic [1:0][ENTRIES-1:0][PIXEL_BITS-1:0]     palette,
  input  logic [1:0][ENTRIES-1:0]                     valid,
  output logic                                        append,
  output logic                                        append_chain,
  output logic [ENTRIES-1:0]                          append_select,
  output logic [PIXEL_BITS-1:0]                       append_color
);

  // The palette takes an append one cycle after it is chosen, so the append in flight is checked apart
  logic [ENTRIES-1:0]                    landed;
  logic [ENTRIES-1:0]                    landed_base;
  logic [ENTRIES-1:0]                    in_flight;
  logic [ENTRIES-1:0][PIXEL_BITS-1:0]    entry;
  logic [ENTRIES-1:0]                    occupied;
  logic [BEAT_PIXELS-1:0]                duplicate;
  logic [BEAT_PIXELS-1:0]                eligible;
  logic [BEAT_PIXELS-1:0]                pick;
  logic [ENTRIES-1:0]                    free;
  logic [PIXEL_BITS-1:0]                 color;
  logic                                  choose;
  logic                                  seeder_clock;

  assign entry = palette[row_chain];
  assign landed_base = row_first ? '0 : landed;
  assign in_flight = append_select & {ENTRIES{append & (append_chain == row_chain) & ~row_first}};
  assign occupied = valid[row_chain] | in_flight;

  // Drop candidates equal to an earlier append of this block
  always_comb begin
    for (int p = 0; p < BEAT_PIXELS; p++) begin
      duplicate[p] = (|in_flight) & (pixel[p] == append_color);
      for (int e = 0; e < ENTRIES; e++) begin
        duplicate[p] = duplicate[p] | (landed_base[e] & (pixel[p] == entry[e]));
      end
      eligible[p] = candidate[p] & ~duplicate[p];
    end
  end

  // Take the lowest column and the lowest free entry
  always_comb begin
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
    .enable     (seed_stage | append | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (seeder_clock)
  );

  always_ff @(posedge seeder_clock) begin
    if (!core_rst_n) begin
      append <= 1'b0;
    end else begin
      append <= choose;
    end
  end

  always_ff @(posedge seeder_clock) begin
    if (choose) begin
      append_chain <= row_chain;
      append_select <= free;
      append_color <= color;
    end
    if (row || append) begin
      landed <= landed_base | in_flight;
    end
  end

endmodule
