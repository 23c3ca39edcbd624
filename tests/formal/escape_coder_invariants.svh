// Invariants of the escape coder for the cache proofs

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_READ  = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;
  localparam logic [1:0] PHASE_SWEEP = 2'd3;

  // Take the reference's state
  logic                  settled;
  logic [1:0]            phase;
  logic                  in_block;
  logic [3:0]            issued;
  logic [3:0]            pending;
  logic [3:0]            decided_count;
  logic [9:0]            index [ENTRIES];
  logic [PIXEL_BITS-1:0] color [ENTRIES];
  assign settled = reset_edges == 2'd2;
  assign phase = reference.phase;
  assign in_block = phase == PHASE_READ || phase == PHASE_WRITE;
  assign issued = (phase == PHASE_READ) ? {1'b0, reference.read_counter} : {1'b0, reference.last_escape} + 4'd1;
  assign pending = 4'(reference.quantize_valid) + 4'(reference.lookup_valid) + 4'(reference.delay_valid)
                   + 4'(reference.decide_valid);
  assign decided_count = issued - pending;
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    assign index[j] = reference.table_index[j];
    assign color[j] = reference.table_color[j];
  end

  // Copy the tracked words as the block starts
  // Every lookup of a block reads before the block's first write, so the snapshot is what they read.
  logic [1:0][63:0] snapshot;
  always_ff @(posedge clk) begin
    if (coder_enable && rst_n && reference.start) begin
      snapshot[0] <= reference.g_macro[0].u_cache.u_macro.tracked_word;
      snapshot[1] <= reference.g_macro[1].u_cache.u_macro.tracked_word;
    end
  end

  function automatic logic [31:0] entry_of(input logic [PIXEL_BITS-1:0] value);
    return {1'b1, 1'b0, value[9:0], value[19:10], value[29:20]};
  endfunction

  // Mark the latest earlier escape of the block at the same index
  function automatic logic [ENTRIES-2:0] latest_mask(input logic [2:0] slot, input logic [9:0] indices [ENTRIES]);
    latest_mask = '0;
    for (int j = 0; j < ENTRIES - 1; j++) begin
      if (j < int'(slot) && indices[j] == indices[slot]) begin
        latest_mask = '0;
        latest_mask[j] = 1'b1;
      end
    end
  endfunction

  // Find the entry that a hit at a slot must have matched
  function automatic logic [31:0] matched_entry(input logic [2:0] slot, input logic [9:0] indices [ENTRIES],
                                                input logic [PIXEL_BITS-1:0] colors [ENTRIES],
                                                input logic [1:0][63:0] words);
    matched_entry = words[indices[slot][1]][indices[slot][0]*32 +: 32];
    for (int j = 0; j < ENTRIES - 1; j++) begin
      if (j < int'(slot) && indices[j] == indices[slot]) begin
        matched_entry = entry_of(colors[j]);
      end
    end
  endfunction

  logic [ENTRIES-2:0] delay_latest;
  logic [ENTRIES-2:0] decide_latest;
  assign delay_latest = latest_mask(reference.delay_slot, index);
  assign decide_latest = latest_mask(reference.decide_slot, index);

  logic       delay_tracked;
  logic       decide_tracked;
  logic       delay_macro;
  logic       decide_macro;
  assign delay_tracked = index[reference.delay_slot][9:2] == tracked_address;
  assign decide_tracked = index[reference.decide_slot][9:2] == tracked_address;
  assign delay_macro = index[reference.delay_slot][1];
  assign decide_macro = index[reference.decide_slot][1];

  always_comb begin
    // Open the coder gate for the second reset edge, which resets the escape coder
    assert (reset_edges <= 2'd2);
    if (reset_edges == 2'd1) begin
      assert (coder_enable);
    end

    // Check the rest once that reset is over
    if (settled) begin
      // Keep the pipeline empty outside a block and the counters in range
      if (!in_block) begin
        assert (!reference.quantize_valid && !reference.lookup_valid && !reference.delay_valid
                && !reference.decide_valid);
      end
      if (phase != PHASE_READ) begin
        assert (reference.read_counter == 3'd0);
      end else begin
        assert (reference.read_counter >= 3'd1 && reference.read_counter <= reference.last_escape);
        assert (reference.quantize_valid);
        assert (reference.lookup_valid == (reference.read_counter >= 3'd2));
        assert (reference.delay_valid == (reference.read_counter >= 3'd3));
        assert (reference.decide_valid == (reference.read_counter >= 3'd4));
        assert (reference.write_counter == 3'd0);
      end

      // Keep the stages in flight contiguous, newest slot first
      if (reference.quantize_valid && reference.delay_valid) assert (reference.lookup_valid);
      if (reference.quantize_valid && reference.decide_valid) assert (reference.lookup_valid && reference.delay_valid);
      if (reference.lookup_valid && reference.decide_valid) assert (reference.delay_valid);
      if (reference.quantize_valid) begin
        assert ({1'b0, reference.quantize_slot} == issued - 4'd1);
      end
      if (reference.lookup_valid) begin
        assert ({1'b0, reference.lookup_slot} == issued - 4'd1 - 4'(reference.quantize_valid));
      end
      if (reference.delay_valid) begin
        assert ({1'b0, reference.delay_slot} == issued - 4'd1 - 4'(reference.quantize_valid)
                - 4'(reference.lookup_valid));
      end
      if (reference.decide_valid) begin
        assert ({1'b0, reference.decide_slot} == decided_count);
      end

      // Decide in slot order and write no slot before its decision
      if (in_block) begin
        assert (reference.decided == 8'((9'd1 << decided_count) - 9'd1));
        assert ({1'b0, reference.write_counter} <= decided_count);
        assert (reference.write_counter <= reference.last_escape);
      end

      // Close the coder gate only with no lookup in flight
      if (!coder_enable) begin
        assert (!reference.lookup_valid && !reference.delay_valid && !reference.decide_valid);
        assert (!reference.hit_found && !reference.last_decided);
      end

      // Carry each slot's index, color and forward choice through the stages
      if (reference.delay_valid) begin
        assert (reference.delay_bank == index[reference.delay_slot][1:0]);
        assert (reference.delay_color == color[reference.delay_slot]);
        assert (reference.delay_select == delay_latest);
      end
      if (reference.decide_valid) begin
        assert (reference.decide_bank == index[reference.decide_slot][1:0]);
        assert (reference.decide_color == color[reference.decide_slot]);
        assert (reference.decide_select == decide_latest);
      end

      // Keep the tracked words unchanged until the block's last lookup
      if (in_block && (phase == PHASE_READ || reference.quantize_valid || reference.lookup_valid)) begin
        assert (reference.g_macro[0].u_cache.u_macro.tracked_word == snapshot[0]);
        assert (reference.g_macro[1].u_cache.u_macro.tracked_word == snapshot[1]);
      end

      // Read the snapshot for a tracked slot at its delay and decision
      if (reference.delay_valid && delay_tracked) begin
        assert (delay_macro ? reference.g_macro[1].u_cache.read_issued : reference.g_macro[0].u_cache.read_issued);
        assert ((delay_macro ? reference.g_macro[1].u_cache.u_macro.rd_out : reference.g_macro[0].u_cache.u_macro.rd_out)
                == snapshot[delay_macro]);
      end
      if (reference.decide_valid && decide_tracked) begin
        assert (reference.read_data[decide_macro] == snapshot[decide_macro]);
      end

      // Hit only on the entry that the slot's index holds at that point of the block
      for (int j = 0; j < ENTRIES; j++) begin
        if (in_block && reference.decided[j] && !reference.table_miss[j] && index[j][9:2] == tracked_address) begin
          assert (entry_of(color[j]) == matched_entry(3'(j), index, color, snapshot));
        end
      end

      // Carry equal other half-words for tracked slots
      for (int j = 0; j < ENTRIES; j++) begin
        if (in_block && reference.decided[j] && index[j][9:2] == tracked_address) begin
          assert (planted.table_other[j] == reference.table_other[j]);
        end
      end
    end

    // Keep every other register equal in both copies
`include "register_equality.svh"
  end
