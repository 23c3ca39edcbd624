// Pixel-buffer SRAM wrapper

module pcc_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         read_issued;
  logic         output_clk;
  logic [255:0] macro_rdata;

  fakeram7_64x256 u_macro (
    .clk    (clk),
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
