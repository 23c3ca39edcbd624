// Lovell-PCC entry accumulator

module pcc_accumulator
  import pcc_pkg::*;
#(
  parameter int GROUPS = 2
)
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              enable,
  input  logic                              first,
  input  logic [GROUPS-1:0][2:0][12:0]      partial_sum,
  input  logic [GROUPS-1:0][2:0][12:0]      partial_carry,
  input  logic [GROUPS-1:0][2:0]            partial_count,
  output logic [2:0][16:0]                  sum,
  output logic [2:0][16:0]                  carry,
  output logic [6:0]                        count
);

  logic            accumulator_clock;
  logic [2:0][16:0] sum_next;
  logic [2:0][16:0] carry_next;
  logic [6:0]       count_next;

  // Three-to-two compressor
  function automatic logic [33:0] compress(
    input logic [16:0] a,
    input logic [16:0] b,
    input logic [16:0] c
  );
    logic [16:0] s;
    logic [16:0] k;
    s = a ^ b ^ c;
    k = ((a & b) | (a & c) | (b & c)) << 1;
    return {s, k};
  endfunction

  pcc_clock_gate accumulator_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clock)
  );

  // Add the group partials in carry-save form
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [16:0] held_sum;
      logic [16:0] held_carry;
      logic [16:0] s1;
      logic [16:0] k1;

      held_sum = first ? '0 : sum[c];
      held_carry = first ? '0 : carry[c];
      {s1, k1} = compress(held_sum, held_carry, 17'(partial_sum[0][c]));
      if (GROUPS == 1) begin
        {sum_next[c], carry_next[c]} = compress(s1, k1, 17'(partial_carry[0][c]));
      end else begin
        logic [16:0] s2;
        logic [16:0] k2;
        logic [16:0] s3;
        logic [16:0] k3;
        {s2, k2} = compress(17'(partial_carry[0][c]), 17'(partial_sum[GROUPS-1][c]),
                            17'(partial_carry[GROUPS-1][c]));
        {s3, k3} = compress(s1, k1, s2);
        {sum_next[c], carry_next[c]} = compress(s3, k3, k2);
      end
    end
  end

  always_comb begin
    count_next = first ? '0 : count;
    for (int g = 0; g < GROUPS; g++) begin
      count_next = count_next + 7'(partial_count[g]);
    end
  end

  always_ff @(posedge accumulator_clock) begin
    sum <= sum_next;
    carry <= carry_next;
    count <= count_next;
  end

endmodule
