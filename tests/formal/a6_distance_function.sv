// Distance function of both lane groups

module a6_distance_function #(
  parameter LANES = 4,
  parameter PIXEL = 30,
  parameter ENTRIES = 8,
  parameter DISTANCE = 12,
  parameter DEPTH = 8
) (
  input                      clk,
  input  [LANES*PIXEL-1:0]   pixel_in,
  input                      input_valid,
  input  [ENTRIES-1:0]       operand_enable,
  input  [ENTRIES-1:0]       copy_enable,
  input  [ENTRIES*PIXEL-1:0] palette,
  input  [ENTRIES-1:0]       distance_enable
);

  localparam COPY = LANES*ENTRIES*PIXEL;
  localparam NEXT = LANES*ENTRIES*DISTANCE;

  wire [COPY-1:0] reference_copy,    recovered_copy;
  wire [COPY-1:0] reference_operand, recovered_operand;
  wire [NEXT-1:0] reference_next,    recovered_next;

  lane_group_reference reference (
    .clk            (clk),
    .core_rst_n     (1'b1),
    .scan_en        (1'b0),
    .pixel_in       (pixel_in),
    .input_valid    (input_valid),
    .operand_enable (operand_enable),
    .copy_enable    (copy_enable),
    .palette        (palette),
    .distance_enable(distance_enable),
    .operand_valid  (1'b0),
    .distance_valid (1'b0),
    .entry_valid    ({ENTRIES{1'b0}}),
    .threshold      ({DISTANCE{1'b0}}),
    .history_shift  (2'b00),
    .select_chain   (1'b0),
    .compare_enable (1'b0),
    .pass_start     (1'b0),
    .palette_copy   (reference_copy),
    .operand        (reference_operand),
    .distance_next  (reference_next)
  );

  lane_group_recovered recovered (
    .clk            (clk),
    .core_rst_n     (1'b1),
    .scan_en        (1'b0),
    .pixel_in       (pixel_in),
    .input_valid    (input_valid),
    .operand_enable (operand_enable),
    .copy_enable    (copy_enable),
    .palette        (palette),
    .distance_enable(distance_enable),
    .operand_valid  (1'b0),
    .distance_valid (1'b0),
    .entry_valid    ({ENTRIES{1'b0}}),
    .threshold      ({DISTANCE{1'b0}}),
    .history_shift  (2'b00),
    .select_chain   (1'b0),
    .compare_enable (1'b0),
    .pass_start     (1'b0),
    .palette_copy   (recovered_copy),
    .operand        (recovered_operand),
    .distance_next  (recovered_next)
  );

  // Compare each unit's distance on equal operands and copies
  // The proof script cuts every unit's operand and copy in both groups, so each unit's distance logic is
  // compared as a function of those two alone.
  always @* begin
    assume (reference_operand == recovered_operand);
    assume (reference_copy == recovered_copy);
    assert (reference_next == recovered_next);
  end

endmodule
