// Lovell-PCC above-row palette store

module pcc_above_store
  import pcc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  engine_clock,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,
  input  logic                                  read,
  input  logic [7:0]                            read_column,
  input  logic                                  read_ignore,
  input  logic                                  write,
  input  logic [7:0]                            write_column,
  input  logic [ENTRIES-1:0][PIXEL_BITS-1:0]    write_entry,
  input  logic [ENTRIES-1:0]                    write_valid,
  output logic [ENTRIES-1:0][PIXEL_BITS-1:0]    seed_entry,
  output logic [ENTRIES-1:0]                    seed_valid
);

`ifndef PCC_WIDE_SRAMS
  localparam int BANK_ENTRIES = ENTRIES / 2;
`endif

  logic [255:0] column_valid;
  logic         column_clock;
  logic         column_hit;

  // Columns written since reset
  pcc_clock_gate column_gate (
    .clk        (engine_clock),
    .enable     (write | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (column_clock)
  );

  always_ff @(posedge column_clock) begin
    if (!core_rst_n) begin
      column_valid <= '0;
    end else if (write) begin
      column_valid[write_column] <= 1'b1;
    end
  end

  // Look the column up with the read, so the flag lines up with the data
  always_ff @(posedge engine_clock) begin
    if (read) begin
      column_hit <= column_valid[read_column] & ~read_ignore;
    end
  end

`ifdef PCC_WIDE_SRAMS
  // Every entry with its valid flag in one word: entry e at bits 30e to 30e+29, its flag at bit 240+e, the
  // top eight bits zero
  logic [255:0] write_data;
  logic [255:0] read_data;

  always_comb begin
    write_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_data[e*PIXEL_BITS +: PIXEL_BITS] = write_entry[e];
      write_data[ENTRIES*PIXEL_BITS + e] = write_valid[e];
    end
  end

  pcc_sram_256x256 store (
    .clk   (clk),
    .scan_en(scan_en),
    .enable(read | write),
    .write (write),
    .addr  (write ? write_column : read_column),
    .wdata (write_data),
    .rdata (read_data)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign seed_entry[e] = read_data[e*PIXEL_BITS +: PIXEL_BITS];
    assign seed_valid[e] = read_data[ENTRIES*PIXEL_BITS + e] & column_hit;
  end
`else
  // Entries 0 to 3 in bank 0, 4 to 7 in bank 1, each with its valid flags
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [127:0] write_data;
    logic [127:0] read_data;

    always_comb begin
      write_data = '0;
      for (int e = 0; e < BANK_ENTRIES; e++) begin
        write_data[e*PIXEL_BITS +: PIXEL_BITS] = write_entry[b*BANK_ENTRIES + e];
        write_data[BANK_ENTRIES*PIXEL_BITS + e] = write_valid[b*BANK_ENTRIES + e];
      end
    end

    pcc_sram_256x128 bank (
      .clk   (clk),
      .scan_en(scan_en),
      .enable(read | write),
      .write (write),
      .addr  (write ? write_column : read_column),
      .wdata (write_data),
      .rdata (read_data)
    );

    for (genvar e = 0; e < BANK_ENTRIES; e++) begin : g_entry
      assign seed_entry[b*BANK_ENTRIES + e] = read_data[e*PIXEL_BITS +: PIXEL_BITS];
      assign seed_valid[b*BANK_ENTRIES + e] = read_data[BANK_ENTRIES*PIXEL_BITS + e] & column_hit;
    end
  end

`endif

  // Reads and writes never meet
  read_write_apart: assert property (@(posedge engine_clock) disable iff (core_rst_n !== 1'b1)
    !(read && write))
    else $error("above-row store read and write in one cycle");

endmodule
