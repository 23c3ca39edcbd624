// Lovell-PCC central palettes of blocks A and B

module pcc_palette
  import pcc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic                                        seed_load,
  input  logic                                        seed_chain,
  input  logic [ENTRIES-1:0][PIXEL_BITS-1:0]          seed_entry,
  input  logic [ENTRIES-1:0]                          seed_valid,
  input  logic                                        append,
  input  logic                                        append_chain,
  input  logic [ENTRIES-1:0]                          append_select,
  input  logic [PIXEL_BITS-1:0]                       append_color,
  input  logic                                        update,
  input  logic                                        live_update,
  input  logic                                        update_chain,
  input  logic [ENTRIES-1:0]                          update_live,
  input  logic [ENTRIES-1:0][PIXEL_BITS-1:0]          update_entry,
  output logic [1:0][ENTRIES-1:0][PIXEL_BITS-1:0]     palette,
  output logic [1:0][ENTRIES-1:0]                     valid
);

  for (genvar k = 0; k < 2; k++) begin : g_chain
    logic               seeding;
    logic               appending;
    logic               updating;
    logic               dropping;
    logic               valid_clock;
    logic [ENTRIES-1:0] flags;

    assign seeding = seed_load & (seed_chain == 1'(k));
    assign appending = append & (append_chain == 1'(k));
    assign updating = update & (update_chain == 1'(k));
    assign dropping = live_update & (update_chain == 1'(k));

    // Valid flags. A refinement drops its empty entries as soon as the counts are known, four
    // cycles before the new colors, so that the next pass's enables can be registered.
    pcc_clock_gate valid_gate (
      .clk        (clk),
      .enable     (seeding | appending | dropping),
      .test_enable(scan_en),
      .gated_clk  (valid_clock)
    );

    always_ff @(posedge valid_clock) begin
      if (seeding) begin
        flags <= seed_valid;
      end else if (appending) begin
        flags <= flags | append_select;
      end else begin
        flags <= update_live;
      end
    end

    assign valid[k] = flags;

    // Entries, each behind its own gate
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                  entry_clock;
      logic [PIXEL_BITS-1:0] color;

      pcc_clock_gate entry_gate (
        .clk        (clk),
        .enable     (seeding | (appending & append_select[e]) | (updating & update_live[e])),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (seeding) begin
          color <= seed_entry[e];
        end else if (appending) begin
          color <= append_color;
        end else begin
          color <= update_entry[e];
        end
      end

      assign palette[k][e] = color;
    end
  end

endmodule
