// Cache macro with one tracked word

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  // Driven from the proof harness
  logic [7:0]  tracked_address;
  logic [63:0] start_word;
  logic [63:0] other_word;
  logic        first_reset;

  // Hold the tracked word
  // The word holds a value that both copies share until the first write after the first reset. Writes
  // before that come from the power-up state and are dropped, since the sweep after every reset rewrites
  // each word before the first lookup.
  logic        written = 1'b0;
  logic [63:0] stored;
  logic [63:0] tracked_word;
  assign tracked_word = written ? stored : start_word;

  // Write the tracked word, or read any word to the pins
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (addr_in == tracked_address && !first_reset) begin
          stored <= wd_in;
          written <= 1'b1;
        end
      end else begin
        rd_out <= (addr_in == tracked_address) ? tracked_word : other_word;
      end
    end
  end

endmodule
