// Color-cache SRAM wrapper, one 64-bit word of two entries

module pcc_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_clk;
  logic        read_issued;
  logic        output_clk;
  logic [63:0] macro_rdata;

  // Clock the macro only in its access cycles
  // The macro does nothing while ce_in is low, so the gate changes no value.
  pcc_clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // Track reads
  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
  end

  // Register the macro output at its pins
  pcc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (read_issued),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata <= macro_rdata;
  end

endmodule
