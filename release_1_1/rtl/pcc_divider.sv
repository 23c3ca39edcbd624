// Lovell-PCC entry divider

module pcc_divider
  import pcc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 load,
  input  logic                                 step,
  input  logic [2:0][16:0]                     sum,
  input  logic [2:0][16:0]                     carry,
  input  logic [6:0]                           count,
  output logic [2:0][COMPONENT_BITS-1:0]       quotient,
  output logic                                 live
);

  // state: partial remainder in [15:10], dividend bits then quotient bits in [9:0]
  logic             divider_clock;
  logic [6:0]       divisor;
  logic [7:0]       triple;
  logic [8:0]       quintuple;
  logic [8:0]       septuple;
  logic [7:1][8:0]  multiple;
  logic [2:0][15:0] state;
  logic [2:0][15:0] state_next;

  // First quotient bit, taken from the top of the dividend
  function automatic logic [15:0] first_step(
    input logic [15:0] dividend,
    input logic [6:0]  divide_by
  );
    logic [7:0] difference;
    difference = {1'b0, dividend[15:9]} - {1'b0, divide_by};
    if (difference[7]) begin
      return {dividend[14:9], dividend[8:0], 1'b0};
    end
    return {difference[5:0], dividend[8:0], 1'b1};
  endfunction

  // Three quotient bits: try every multiple of the divisor at once
  function automatic logic [15:0] radix8_step(
    input logic [15:0]      current,
    input logic [7:1][8:0]  multiples
  );
    logic [8:0]       partial;
    logic [7:0]       fits;
    logic [7:0][9:0]  difference;
    logic [7:0]       pick;
    logic [5:0]       remainder;
    logic [2:0]       digit;
    partial = {current[15:10], current[9:7]};
    difference[0] = {1'b0, partial};
    fits[0] = 1'b1;
    for (int k = 1; k < 8; k++) begin
      difference[k] = {1'b0, partial} - {1'b0, multiples[k]};
      fits[k] = ~difference[k][9];
    end
    for (int k = 0; k < 7; k++) begin
      pick[k] = fits[k] & ~fits[k+1];
    end
    pick[7] = fits[7];
    remainder = '0;
    for (int k = 0; k < 8; k++) begin
      remainder = remainder | (difference[k][5:0] & {6{pick[k]}});
    end
    digit[2] = fits[4];
    digit[1] = (fits[2] & ~fits[4]) | fits[6];
    digit[0] = (fits[1] & ~fits[2]) | (fits[3] & ~fits[4]) | (fits[5] & ~fits[6]) | fits[7];
    return {remainder, current[6:0], digit};
  endfunction

  pcc_clock_gate divider_gate (
    .clk        (clk),
    .enable     (load | (step & live)),
    .test_enable(scan_en),
    .gated_clk  (divider_clock)
  );

  // Odd multiples are formed once per division, even ones are shifts
  assign multiple[1] = 9'(divisor);
  assign multiple[2] = 9'({divisor, 1'b0});
  assign multiple[3] = 9'(triple);
  assign multiple[4] = 9'({divisor, 2'b00});
  assign multiple[5] = quintuple;
  assign multiple[6] = {triple, 1'b0};
  assign multiple[7] = septuple;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [16:0] total;
      total = sum[c] + carry[c];
      if (load) begin
        // floor(total / 2) is the dividend
        state_next[c] = first_step(total[16:1], count);
      end else begin
        state_next[c] = radix8_step(state[c], multiple);
      end
    end
  end

  always_ff @(posedge divider_clock) begin
    state <= state_next;
    if (load) begin
      divisor <= count;
      triple <= 8'(9'(count) + 9'({count, 1'b0}));
      quintuple <= 9'(count) + 9'({count, 2'b00});
      septuple <= 9'({count, 3'b000}) - 9'(count);
      live <= count != '0;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_quotient
    assign quotient[c] = state[c][COMPONENT_BITS-1:0];
  end

endmodule
