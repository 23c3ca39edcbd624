// Syntax packer

module pcc_packer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Chunks, first bit at bit 61
  input  logic        chunk_valid,
  input  logic [61:0] chunk,
  input  logic [5:0]  chunk_length,
  input  logic        chunk_flush,

  // Words to the output FIFO
  output logic        word_valid,
  output logic [63:0] word,
  output logic        word_last
);

  // Keep a full word until the next chunk or the flush, so that the flush marks it
  logic [63:0] pending;
  logic [6:0]  pending_length;

  logic [127:0] window;
  logic [7:0]   total;
  logic         overflow;
  assign window = {pending, 64'd0} | ({chunk, 66'd0} >> pending_length);
  assign total = {1'b0, pending_length} + {2'b00, chunk_length};
  assign overflow = total > 8'd64;

  assign word_valid = chunk_valid && (chunk_flush || overflow);
  assign word = chunk_flush ? pending : window[127:64];
  assign word_last = chunk_flush;

  logic pack_clk;
  pcc_clock_gate u_pack_gate (
    .clk        (clk),
    .enable     (chunk_valid || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );
  always_ff @(posedge pack_clk) begin
    if (!core_rst_n || chunk_flush) begin
      pending <= '0;
      pending_length <= '0;
    end else if (overflow) begin
      pending <= window[63:0];
      pending_length <= total[6:0] - 7'd64;
    end else begin
      pending <= window[127:64];
      pending_length <= total[6:0];
    end
  end

endmodule
