// Output-FIFO SRAM wrapper

module pcc_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        read_issued;
  logic [63:0] macro_rdata;

  fakeram7_128x64 u_macro (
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
  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule
