// Operand and distance enables of the scheduler

module a6_scheduler_relation #(
  parameter ENTRIES = 8
) (
  input core_rst_n
);

  wire               input_valid;
  wire [ENTRIES-1:0] operand_enable;
  wire [ENTRIES-1:0] distance_enable;

  // Toggle the clock on every solver step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Reset at the first edge
  reg       reset_done = 1'b0;
  reg [1:0] cycles = 2'd0;

  always @(posedge clk) begin
    reset_done <= 1'b1;
    if (cycles != 2'd3) cycles <= cycles + 2'd1;
  end

  // Leave the other inputs unconnected, so that they are free on every step
  pcc_scheduler scheduler (
    .clk            (clk),
    .core_rst_n     (core_rst_n & reset_done),
    .scan_en        (1'b0),
    .input_valid    (input_valid),
    .operand_enable (operand_enable),
    .distance_enable(distance_enable)
  );

  // Keep what the lanes would have taken in the cycle before
  reg [ENTRIES-1:0] operand_taken = {ENTRIES{1'b0}};

  always @(posedge clk) begin
    operand_taken <= operand_enable & {ENTRIES{input_valid}};
  end

  // Check each distance enable from the second cycle after the reset on
  // This is the lane proof's assumption, checked with every other input free and later resets allowed.
  // The distance enables of the cycle after the reset edge come from stage registers that the reset
  // does not clear, so they are free.
  always @* begin
    if (cycles >= 2'd2 && !clk) begin
      assert ((distance_enable & ~operand_taken) == {ENTRIES{1'b0}});
    end
  end

endmodule
