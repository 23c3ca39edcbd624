// Lovell-PCC distance unit

module pcc_distance_unit
  import pcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     operand_enable,
  input  logic [PIXEL_BITS-1:0]    pixel,
  input  logic                     copy_enable,
  input  logic [PIXEL_BITS-1:0]    entry,
  input  logic                     distance_enable,
  output logic [PIXEL_BITS-1:0]    entry_copy,
  output logic [DISTANCE_BITS-1:0] distance
);

  logic                     operand_clock;
  logic                     copy_clock;
  logic                     distance_clock;
  logic [PIXEL_BITS-1:0]    operand;
  logic [DISTANCE_BITS-1:0] distance_next;

  // a + ~b is a - b - 1 with a carry out when a > b, else it is the complement of b - a
  function automatic logic [COMPONENT_BITS:0] folded_difference(
    input logic [COMPONENT_BITS-1:0] a,
    input logic [COMPONENT_BITS-1:0] b
  );
    logic [COMPONENT_BITS:0] total;
    total = {1'b0, a} + {1'b0, ~b};
    return {total[COMPONENT_BITS], total[COMPONENT_BITS-1:0] ^ {COMPONENT_BITS{~total[COMPONENT_BITS]}}};
  endfunction

  // Gate operand, copy and distance registers apart
  pcc_clock_gate operand_gate (
    .clk        (clk),
    .enable     (operand_enable),
    .test_enable(scan_en),
    .gated_clk  (operand_clock)
  );

  pcc_clock_gate copy_gate (
    .clk        (clk),
    .enable     (copy_enable),
    .test_enable(scan_en),
    .gated_clk  (copy_clock)
  );

  pcc_clock_gate distance_gate (
    .clk        (clk),
    .enable     (distance_enable),
    .test_enable(scan_en),
    .gated_clk  (distance_clock)
  );

  // Hold both operands
  always_ff @(posedge operand_clock) begin
    operand <= pixel;
  end

  always_ff @(posedge copy_clock) begin
    entry_copy <= entry;
  end

  // Sum the component distances; each carry out stands for the missing +1
  always_comb begin
    distance_next = '0;
    for (int c = 0; c < 3; c++) begin
      logic [COMPONENT_BITS:0] folded;
      folded = folded_difference(operand[c*COMPONENT_BITS +: COMPONENT_BITS],
                                 entry_copy[c*COMPONENT_BITS +: COMPONENT_BITS]);
      distance_next = distance_next + DISTANCE_BITS'(folded[COMPONENT_BITS-1:0])
                      + DISTANCE_BITS'(folded[COMPONENT_BITS]);
    end
  end

  always_ff @(posedge distance_clock) begin
    distance <= distance_next;
  end

endmodule
