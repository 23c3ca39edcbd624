// Lovell-PCC partial sums of four lanes

module pcc_group_sum
  import pcc_pkg::*;
(
  input  logic [3:0][ENTRIES-1:0]                nearest,
  input  logic [3:0][PIXEL_BITS-1:0]             pixel,
  output logic [ENTRIES-1:0][2:0][12:0]          partial_sum,
  output logic [ENTRIES-1:0][2:0][12:0]          partial_carry,
  output logic [ENTRIES-1:0][2:0]                partial_count
);

  // Each chosen pixel adds 2 * component + 1, so the rounding term needs no adder
  function automatic logic [12:0] term(
    input logic                      chosen,
    input logic [COMPONENT_BITS-1:0] component
  );
    return {2'b00, component & {COMPONENT_BITS{chosen}}, chosen};
  endfunction

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < 3; c++) begin
        logic [12:0] a;
        logic [12:0] b;
        logic [12:0] d;
        logic [12:0] f;
        logic [12:0] s1;
        logic [12:0] c1;

        a = term(nearest[0][e], pixel[0][c*COMPONENT_BITS +: COMPONENT_BITS]);
        b = term(nearest[1][e], pixel[1][c*COMPONENT_BITS +: COMPONENT_BITS]);
        d = term(nearest[2][e], pixel[2][c*COMPONENT_BITS +: COMPONENT_BITS]);
        f = term(nearest[3][e], pixel[3][c*COMPONENT_BITS +: COMPONENT_BITS]);

        // Compress four terms to two
        s1 = a ^ b ^ d;
        c1 = ((a & b) | (a & d) | (b & d)) << 1;
        partial_sum[e][c] = s1 ^ c1 ^ f;
        partial_carry[e][c] = ((s1 & c1) | (s1 & f) | (c1 & f)) << 1;
      end
      partial_count[e] = 3'(nearest[0][e]) + 3'(nearest[1][e]) + 3'(nearest[2][e]) + 3'(nearest[3][e]);
    end
  end

endmodule
