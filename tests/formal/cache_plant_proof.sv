// Escape coder against its planted copy

module cache_plant_proof
  import pcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  first_step,
  input  logic                  core_rst_n,
  input  logic                  sweep_start,
  input  logic [1:0]            buffer_full,
  input  logic [1:0]            buffer_escaped,
  input  logic [PIXEL_BITS-1:0] slot_color,
  input  logic [3:0]            slot_count,
  input  logic [3:0]            slot_shift,
  input  logic                  slot_cache_enable,
  input  logic                  coder_wake,
  input  logic [1:0][63:0]      shared_data,
  input  logic [1:0][63:0]      own_data
);

  // Hold scan_en low
  // With scan_en high the flops shift along the scan chains, which the RTL does not model (Lovell-PCC
  // interface, section Scan test).
  logic scan_en;
  assign scan_en = 1'b0;

  // Assert the reset at the first two edges
  // Two edges are the fewest that reach the escape coder through the coder gate from any start, and the
  // interface asks for four (Lovell-PCC interface, section Resets). The reset is free after them.
  logic [1:0] reset_edges = 2'd0;
  logic       rst_n;
  always_ff @(posedge clk) begin
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end
  assign rst_n = core_rst_n && reset_edges == 2'd2;

  // Gate the coder clock as the coder does
  // The gate's other terms (open blocks, block start, mapper busy) are free.
  logic reference_busy;
  logic coder_enable;
  logic coder_clk;
  always_ff @(posedge clk) begin
    coder_enable <= !rst_n || reference_busy || coder_wake;
  end
  pcc_clock_gate u_coder_gate (
    .clk        (clk),
    .enable     (coder_enable),
    .test_enable(scan_en),
    .gated_clk  (coder_clk)
  );

  // Instantiate both copies
  logic       reference_slot_buffer;
  logic [2:0] reference_slot_index;
  logic       reference_hit_write;
  logic       reference_hit_write_buffer;
  logic [2:0] reference_hit_write_slot;
  logic       reference_escapes_done;
  logic       reference_escapes_done_buffer;
  logic       reference_sweeping;
  logic       reference_cache_ready;
  logic       planted_slot_buffer;
  logic [2:0] planted_slot_index;
  logic       planted_hit_write;
  logic       planted_hit_write_buffer;
  logic [2:0] planted_hit_write_slot;
  logic       planted_escapes_done;
  logic       planted_escapes_done_buffer;
  logic       planted_sweeping;
  logic       planted_cache_ready;
  logic       planted_busy;

  pcc_escape_coder reference (
    .sram_clk           (clk),
    .clk                (coder_clk),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .sweep_start        (sweep_start),
    .buffer_full        (buffer_full),
    .buffer_escaped     (buffer_escaped),
    .slot_buffer        (reference_slot_buffer),
    .slot_index         (reference_slot_index),
    .slot_color         (slot_color),
    .slot_count         (slot_count),
    .slot_shift         (slot_shift),
    .slot_cache_enable  (slot_cache_enable),
    .hit_write          (reference_hit_write),
    .hit_write_buffer   (reference_hit_write_buffer),
    .hit_write_slot     (reference_hit_write_slot),
    .escapes_done       (reference_escapes_done),
    .escapes_done_buffer(reference_escapes_done_buffer),
    .sweeping           (reference_sweeping),
    .cache_ready        (reference_cache_ready),
    .busy               (reference_busy)
  );

  pcc_escape_coder_planted planted (
    .sram_clk           (clk),
    .clk                (coder_clk),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .sweep_start        (sweep_start),
    .buffer_full        (buffer_full),
    .buffer_escaped     (buffer_escaped),
    .slot_buffer        (planted_slot_buffer),
    .slot_index         (planted_slot_index),
    .slot_color         (slot_color),
    .slot_count         (slot_count),
    .slot_shift         (slot_shift),
    .slot_cache_enable  (slot_cache_enable),
    .hit_write          (planted_hit_write),
    .hit_write_buffer   (planted_hit_write_buffer),
    .hit_write_slot     (planted_hit_write_slot),
    .escapes_done       (planted_escapes_done),
    .escapes_done_buffer(planted_escapes_done_buffer),
    .sweeping           (planted_sweeping),
    .cache_ready        (planted_cache_ready),
    .busy               (planted_busy)
  );

  // Choose the tracked word address and the power-up words, once
  logic [7:0]       tracked_address;
  logic [1:0][63:0] start_word;
  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
    start_word <= start_word;
  end

  // Feed the cache macro models
  // An untracked read returns a free word. Both copies get the same word when they read the same
  // address, which holds the same contents in both until the first write that differs.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign reference.g_macro[m].u_cache.u_macro.tracked_address = tracked_address;
    assign planted.g_macro[m].u_cache.u_macro.tracked_address = tracked_address;
    assign reference.g_macro[m].u_cache.u_macro.first_reset = reset_edges != 2'd2;
    assign planted.g_macro[m].u_cache.u_macro.first_reset = reset_edges != 2'd2;
    assign reference.g_macro[m].u_cache.u_macro.start_word = start_word[m];
    assign planted.g_macro[m].u_cache.u_macro.start_word = start_word[m];
    assign reference.g_macro[m].u_cache.u_macro.other_word = shared_data[m];
    assign planted.g_macro[m].u_cache.u_macro.other_word =
      (planted.g_macro[m].u_cache.u_macro.addr_in == reference.g_macro[m].u_cache.u_macro.addr_in)
        ? shared_data[m] : own_data[m];
  end

  // Start a block with at most eight escapes
  // The escape selector marks no more than the first eight distant pixels of a block, and the result
  // buffer's count is their sum (Lovell-PCC interface, section Palette computation).
  always_comb begin
    assume (!reference.start || slot_count <= 4'd8);
  end

  // Start both copies in the same state
  always_comb begin
    if (first_step) begin
`include "start_state.svh"
    end
  end

`ifdef CACHE_PROOF_INVARIANTS
`include "escape_coder_invariants.svh"
`endif

  // Keep a refutation's trace real
  // Misses may write the tracked word alone, so every other word holds the zeros of the last sweep, and
  // a read of it returns zeros as the real macro does.
`ifdef CACHE_PROOF_REFUTATION
  always_comb begin
    assume (shared_data == '0 && own_data == '0);
  end
  for (genvar m = 0; m < 2; m++) begin : g_real
    always_comb begin
      assume (!reference.g_macro[m].macro_write || reference.g_macro[m].macro_address == tracked_address);
      assume (!planted.g_macro[m].macro_write || planted.g_macro[m].macro_address == tracked_address);
    end
  end
`endif

  // Check every output
  always_comb begin
    assert (planted_slot_buffer == reference_slot_buffer);
    assert (planted_slot_index == reference_slot_index);
    assert (planted_hit_write == reference_hit_write);
    assert (planted_hit_write_buffer == reference_hit_write_buffer);
    assert (planted_hit_write_slot == reference_hit_write_slot);
    assert (planted_escapes_done == reference_escapes_done);
    assert (planted_escapes_done_buffer == reference_escapes_done_buffer);
    assert (planted_sweeping == reference_sweeping);
    assert (planted_cache_ready == reference_cache_ready);
    assert (planted_busy == reference_busy);
  end

  // Check the tracked words in a proof
  // A refutation checks the outputs alone, so that its trace ends at a changed outcome rather than at a
  // word that the next sweep may clear.
`ifndef CACHE_PROOF_REFUTATION
  always_comb begin
    assert (planted.g_macro[0].u_cache.u_macro.tracked_word == reference.g_macro[0].u_cache.u_macro.tracked_word);
    assert (planted.g_macro[1].u_cache.u_macro.tracked_word == reference.g_macro[1].u_cache.u_macro.tracked_word);
  end
`endif

endmodule
