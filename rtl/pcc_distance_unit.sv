// Lovell-PCC distance unit

`ifdef PCC_AREA_RECOVERY
// The lane holds the pixel once for all of its units, and each unit takes it through an AND isolation that
// operand_live opens. A unit without a copy of its own (OWN_COPY 0) reads the copy of the neighbouring lane.
module pcc_distance_unit
  import pcc_pkg::*;
#(
  parameter bit OWN_COPY = 1'b1
)
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     operand_live,
  input  logic [PIXEL_BITS-1:0]    pixel,
  input  logic                     copy_enable,
  input  logic [PIXEL_BITS-1:0]    entry,
  input  logic                     distance_enable,
  output logic [PIXEL_BITS-1:0]    entry_copy,
  output logic [DISTANCE_BITS-1:0] distance
);
`else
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
`endif

  localparam int W = COMPONENT_BITS;
  localparam int D = DISTANCE_BITS;

`ifndef PCC_AREA_RECOVERY
  logic            operand_clock;
  logic            copy_clock;
`endif
  logic            distance_clock;
  logic [W-1:0]    pixel_part [3];
  logic [W-1:0]    entry_inverse [3];
  logic [W-1:0]    pixel_inverse_2;
  logic [D:0]      carry_0;
  logic [D:0]      carry_1;
  logic [D:0]      forward_2;
  logic [D:0]      backward_2;
  logic [W-1:0]    folded_0;
  logic [W-1:0]    folded_1;
  logic [W-1:0]    exact_2;
  logic [D-1:0]    term [3];
  logic [D-1:0]    partial_sum;
  logic [D-1:0]    partial_carry;
  logic [D-1:0]    majority;
  logic [D:0]      final_carry;
  logic [PIXEL_BITS-1:0] operand;
  logic [D-1:0]    distance_next;

  // Carries of x + y + carry_in from a Sklansky prefix tree, carry out on top. The tree is written
  // out because synthesis otherwise tends to build these adders as ripple chains.
  function automatic logic [D:0] prefix_carries(
    input logic [D-1:0] x,
    input logic [D-1:0] y,
    input logic         carry_in,
    input int           width
  );
    logic [D-1:0] g;
    logic [D-1:0] p;
    logic [D:0]   carry;
    g = x & y;
    p = x | y;
    g[0] = g[0] | (p[0] & carry_in);
    for (int span = 1; span < D; span = span * 2) begin
      logic [D-1:0] g_next;
      logic [D-1:0] p_next;
      g_next = g;
      p_next = p;
      for (int i = 0; i < D; i++) begin
        if ((i / span) % 2 == 1) begin
          g_next[i] = g[i] | (p[i] & g[(i / span) * span - 1]);
          p_next[i] = p[i] & p[(i / span) * span - 1];
        end
      end
      g = g_next;
      p = p_next;
    end
    carry = '0;
    carry[0] = carry_in;
    for (int i = 0; i < D; i++) begin
      if (i < width) begin
        carry[i+1] = g[i];
      end
    end
    return carry;
  endfunction

`ifdef PCC_AREA_RECOVERY
  // Isolate the lane's pixel
  assign operand = pixel & {PIXEL_BITS{operand_live}};

  // Hold the entry, or pass the neighbour's copy
  if (OWN_COPY) begin : g_own_copy
    logic copy_clock;

    pcc_clock_gate copy_gate (
      .clk        (clk),
      .enable     (copy_enable),
      .test_enable(scan_en),
      .gated_clk  (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      entry_copy <= entry;
    end
  end else begin : g_shared_copy
    assign entry_copy = entry;
  end

  // Gate the distance register
  pcc_clock_gate distance_gate (
    .clk        (clk),
    .enable     (distance_enable),
    .test_enable(scan_en),
    .gated_clk  (distance_clock)
  );
`else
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
`endif

  for (genvar c = 0; c < 3; c++) begin : g_part
    assign pixel_part[c] = operand[c*W +: W];
    assign entry_inverse[c] = ~entry_copy[c*W +: W];
  end

  assign pixel_inverse_2 = ~pixel_part[2];

  // Components 0 and 1 as a + ~b, inverted unless it carries out. Each carry out stands for a
  // missing +1.
  assign carry_0 = prefix_carries(D'(pixel_part[0]), D'(entry_inverse[0]), 1'b0, W);
  assign carry_1 = prefix_carries(D'(pixel_part[1]), D'(entry_inverse[1]), 1'b0, W);
  assign folded_0 = pixel_part[0] ^ entry_inverse[0] ^ carry_0[W-1:0] ^ {W{~carry_0[W]}};
  assign folded_1 = pixel_part[1] ^ entry_inverse[1] ^ carry_1[W-1:0] ^ {W{~carry_1[W]}};

  // Component 2 exactly, from both differences, so that only two carries are left over
  assign forward_2 = prefix_carries(D'(pixel_part[2]), D'(entry_inverse[2]), 1'b1, W);
  assign backward_2 = prefix_carries(D'(~entry_inverse[2]), D'(pixel_inverse_2), 1'b1, W);
  assign exact_2 = forward_2[W] ? (pixel_part[2] ^ entry_inverse[2] ^ forward_2[W-1:0])
                                : (~entry_inverse[2] ^ pixel_inverse_2 ^ backward_2[W-1:0]);

  assign term[0] = D'(folded_0);
  assign term[1] = D'(folded_1);
  assign term[2] = D'(exact_2);

  // Three terms to two, the carry outs filling the free low bit and the carry in
  assign partial_sum = term[0] ^ term[1] ^ term[2];
  assign majority = (term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2]);
  assign partial_carry = {majority[D-2:0], carry_0[W]};
  assign final_carry = prefix_carries(partial_sum, partial_carry, carry_1[W], D);
  assign distance_next = partial_sum ^ partial_carry ^ final_carry[D-1:0];

  always_ff @(posedge distance_clock) begin
    distance <= distance_next;
  end

endmodule
