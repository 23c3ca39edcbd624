// Lanes of one copy group for the lane proof

module pcc_lane_group
  import pcc_pkg::*;
#(
  parameter int LANES = 4,
  parameter int DEPTH = 8
)
(
  input  logic                                           clk,
  input  logic                                           core_rst_n,
  input  logic                                           scan_en,
  input  logic [LANES-1:0][PIXEL_BITS-1:0]               pixel_in,
  input  logic                                           input_valid,
  input  logic [ENTRIES-1:0]                             operand_enable,
  input  logic [ENTRIES-1:0]                             copy_enable,
  input  logic [ENTRIES-1:0][PIXEL_BITS-1:0]             palette,
  input  logic [ENTRIES-1:0]                             distance_enable,
  input  logic                                           operand_valid,
  input  logic                                           distance_valid,
  input  logic [ENTRIES-1:0]                             entry_valid,
  input  logic [DISTANCE_BITS-1:0]                       threshold,
  input  logic [1:0]                                     history_shift,
  input  logic                                           select_chain,
  input  logic                                           compare_enable,
  input  logic                                           pass_start,
  output logic [LANES-1:0][ENTRIES-1:0][PIXEL_BITS-1:0]  palette_copy,
  output logic [LANES-1:0][ENTRIES-1:0]                  nearest,
  output logic [LANES-1:0]                               distant,
  output logic [LANES-1:0][PIXEL_BITS-1:0]               pixel_out,
  output logic [LANES-1:0][2:0]                          index,
  output logic [LANES-1:0]                               changed,
  output logic [LANES-1:0][ENTRIES-1:0][PIXEL_BITS-1:0]  operand,
  output logic [LANES-1:0][ENTRIES-1:0][DISTANCE_BITS-1:0] distance,
  output logic [LANES-1:0][ENTRIES-1:0][DISTANCE_BITS-1:0] distance_next,
  output logic [LANES-1:0][PIXEL_BITS-1:0]               pixel_operand,
  output logic [LANES-1:0][PIXEL_BITS-1:0]               pixel_distance,
  output logic [LANES-1:0][ENTRIES-1:0]                  lane_entry_valid,
  output logic [LANES-1:0][DISTANCE_BITS-1:0]            lane_threshold,
  output logic [LANES-1:0][1:0][DEPTH-1:0][2:0]          history
);

  localparam int COPY_LANES = LANES;

  // Wire the lanes as the engine wires its first copy group
  // The same text builds release 2.0's lanes without the area define and the shared-copy group with it.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pcc_lane #(
`ifdef PCC_AREA_RECOVERY
      .OWN_COPY(l % COPY_LANES == 0),
`endif
      .DEPTH(DEPTH)
    ) lane (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .pixel_in       (pixel_in[l]),
      .input_valid    (input_valid),
      .operand_enable (operand_enable),
      .copy_enable    (copy_enable),
      .palette        (palette),
`ifdef PCC_AREA_RECOVERY
      .shared_copy    (palette_copy[l - l % COPY_LANES]),
`endif
      .distance_enable(distance_enable),
      .operand_valid  (operand_valid),
      .distance_valid (distance_valid),
      .entry_valid    (entry_valid),
      .threshold      (threshold),
      .history_shift  (history_shift),
      .select_chain   (select_chain),
      .compare_enable (compare_enable),
      .pass_start     (pass_start),
      .palette_copy   (palette_copy[l]),
      .nearest        (nearest[l]),
      .distant        (distant[l]),
      .pixel_out      (pixel_out[l]),
      .index          (index[l]),
      .changed        (changed[l])
    );

    // Bring out the registers behind the outputs
    // A unit's operand is a register in release 2.0 and the isolated pixel under the area define, and
    // both carry the same name.
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign operand[l][e] = g_lane[l].lane.g_unit[e].unit.operand;
      assign distance[l][e] = g_lane[l].lane.g_unit[e].unit.distance;
      assign distance_next[l][e] = g_lane[l].lane.g_unit[e].unit.distance_next;
    end

    assign pixel_operand[l] = g_lane[l].lane.pixel_operand;
    assign pixel_distance[l] = g_lane[l].lane.pixel_distance;
    assign lane_entry_valid[l] = g_lane[l].lane.lane_entry_valid;
    assign lane_threshold[l] = g_lane[l].lane.lane_threshold;
    assign history[l][0] = g_lane[l].lane.g_history[0].history;
    assign history[l][1] = g_lane[l].lane.g_history[1].history;
  end

endmodule
