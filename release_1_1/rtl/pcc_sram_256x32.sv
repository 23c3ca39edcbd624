// Color-cache SRAM wrapper

module pcc_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        read_issued;
  logic [31:0] macro_rdata;

  fakeram7_256x32 u_macro (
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
