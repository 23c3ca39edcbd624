// Lovell-PCC distance lane

module pcc_lane
  import pcc_pkg::*;
#(
`ifdef PCC_AREA_RECOVERY
  parameter bit OWN_COPY = 1'b1,
`endif
  parameter int DEPTH = 8
)
(
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,
  input  logic [PIXEL_BITS-1:0]                 pixel_in,
  input  logic                                  input_valid,
  input  logic [ENTRIES-1:0]                    operand_enable,
  input  logic [ENTRIES-1:0]                    copy_enable,
  input  logic [ENTRIES-1:0][PIXEL_BITS-1:0]    palette,
`ifdef PCC_AREA_RECOVERY
  input  logic [ENTRIES-1:0][PIXEL_BITS-1:0]    shared_copy,
`endif
  input  logic [ENTRIES-1:0]                    distance_enable,
  input  logic                                  operand_valid,
  input  logic                                  distance_valid,
  input  logic [ENTRIES-1:0]                    entry_valid,
  input  logic [DISTANCE_BITS-1:0]              threshold,
  input  logic [1:0]                            history_shift,
  input  logic                                  select_chain,
  input  logic                                  compare_enable,
  input  logic                                  pass_start,
  output logic [ENTRIES-1:0][PIXEL_BITS-1:0]    palette_copy,
  output logic [ENTRIES-1:0]                    nearest,
  output logic                                  distant,
  output logic [PIXEL_BITS-1:0]                 pixel_out,
  output logic [2:0]                            index,
  output logic                                  changed
);

  logic                                  input_clock;
  logic                                  setup_clock;
  logic                                  operand_clock;
  logic                                  select_clock;
  logic [PIXEL_BITS-1:0]                 pixel_operand;
  logic [PIXEL_BITS-1:0]                 pixel_distance;
  logic [ENTRIES-1:0][DISTANCE_BITS-1:0] distance;
  logic [ENTRIES-1:0]                    lane_entry_valid;
  logic [DISTANCE_BITS-1:0]              lane_threshold;
  logic [ENTRIES-1:0]                    nearest_next;
  logic                                  distant_next;
  logic [1:0][2:0]                       oldest;
  logic [2:0]                            previous_index;

`ifdef PCC_AREA_RECOVERY
  // Distance units, one per entry, on the lane's held pixel
  // Each unit's isolation opens with its operand enable on the pixel's edge, so a unit of an unused entry
  // holds its inputs at zero.
  logic [ENTRIES-1:0] operand_live;

  always_ff @(posedge input_clock) begin
    operand_live <= operand_enable;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_unit
    pcc_distance_unit #(
      .OWN_COPY(OWN_COPY)
    ) unit (
      .clk            (clk),
      .scan_en        (scan_en),
      .operand_live   (operand_live[e]),
      .pixel          (pixel_operand),
      .copy_enable    (copy_enable[e]),
      .entry          (OWN_COPY ? palette[e] : shared_copy[e]),
      .distance_enable(distance_enable[e]),
      .entry_copy     (palette_copy[e]),
      .distance       (distance[e])
    );
  end
`else
  // Distance units, one per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_unit
    pcc_distance_unit unit (
      .clk            (clk),
      .scan_en        (scan_en),
      .operand_enable (operand_enable[e]),
      .pixel          (pixel_in),
      .copy_enable    (copy_enable[e]),
      .entry          (palette[e]),
      .distance_enable(distance_enable[e]),
      .entry_copy     (palette_copy[e]),
      .distance       (distance[e])
    );
  end
`endif

  // Carry the pixel along the lane
  pcc_clock_gate input_gate (
    .clk        (clk),
    .enable     (input_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clock)
  );

  pcc_clock_gate operand_gate (
    .clk        (clk),
    .enable     (operand_valid),
    .test_enable(scan_en),
    .gated_clk  (operand_clock)
  );

  pcc_clock_gate select_gate (
    .clk        (clk),
    .enable     (distance_valid),
    .test_enable(scan_en),
    .gated_clk  (select_clock)
  );

  always_ff @(posedge input_clock) begin
    pixel_operand <= pixel_in;
  end

  always_ff @(posedge operand_clock) begin
    pixel_distance <= pixel_operand;
  end

  // Keep the pass's masks and threshold in the lane, away from the central broadcast
  pcc_clock_gate setup_gate (
    .clk        (clk),
    .enable     (pass_start),
    .test_enable(scan_en),
    .gated_clk  (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    lane_entry_valid <= entry_valid;
    lane_threshold <= threshold;
  end

  // Pick the nearest entry
  pcc_argmin argmin (
    .distance   (distance),
    .entry_valid(lane_entry_valid),
    .threshold  (lane_threshold),
    .nearest    (nearest_next),
    .distant        (distant_next)
  );

  always_ff @(posedge select_clock) begin
    nearest <= nearest_next;
    distant <= distant_next;
    pixel_out <= pixel_distance;
  end

  // Encode the one-hot choice
  assign index[0] = nearest[1] | nearest[3] | nearest[5] | nearest[7];
  assign index[1] = nearest[2] | nearest[3] | nearest[6] | nearest[7];
  assign index[2] = nearest[4] | nearest[5] | nearest[6] | nearest[7];

  // Keep each block's indices of its previous pass
  for (genvar k = 0; k < 2; k++) begin : g_history
    logic                  history_clock;
    logic [DEPTH-1:0][2:0] history;

    pcc_clock_gate history_gate (
      .clk        (clk),
      .enable     (history_shift[k]),
      .test_enable(scan_en),
      .gated_clk  (history_clock)
    );

    always_ff @(posedge history_clock) begin
      history <= {history[DEPTH-2:0], index};
    end

    assign oldest[k] = history[DEPTH-1];
  end

  assign previous_index = oldest[select_chain];
  assign changed = compare_enable & (previous_index != index);

  // Palette copies change only on a pass boundary
  copy_stable: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    !pass_start |-> $stable(palette_copy))
    else $error("lane palette copy changed inside a pass");

endmodule
