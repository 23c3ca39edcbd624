// Invariants of the scheduler and the seeder for the first-beat proof

  function automatic logic [1:0] kind_of(input logic [2:0] pass);
    if (pass == 3'd0) begin
      return 2'd0;
    end
    if (pass == 3'd5) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  // Time a block's start
  // The head is looked at three cycles ahead of a slot, decided two ahead, and its seed palette lands
  // on the last edge of the slot before its seed pass.
  always_comb begin
    if (reset_done) begin
      decide_phase: assert (!scheduler.decide || phase == PHASE_BITS'(SLOT_CYCLES - 2));
      seed_load_phase: assert (!seed_load || phase == PHASE_BITS'(SLOT_CYCLES - 1));
    end
  end

  // Place beats by phase
  // A stage d edges behind the request holds the beat whose index is the phase less d, of the chain
  // whose slot that index fell in.
  for (genvar d = 0; d < STAGES; d++) begin : g_stage
    logic [PHASE_BITS-1:0] index;
    assign index = phase - PHASE_BITS'(d);

    always_comb begin
      if (reset_done && stage_valid[d]) begin
        first_of_phase: assert (stage_first[d] == (index == '0));
        last_of_phase: assert (stage_last[d] == (index == PHASE_BITS'(SLOT_CYCLES - 1)));
        beat_of_phase: assert (stage_beat[d] == 3'(index / PHASE_BITS'(HALVES)));
        half_of_phase: assert (stage_half[d] == (HALVES == 2 && index[0]));
        chain_of_slot: assert (stage_chain[d] == (slot_chain ^ (phase < PHASE_BITS'(d))));
        kind_of_pass: assert (stage_kind[d] == kind_of(stage_pass[d]));
      end
    end
  end

  // Keep each pass whole
  // The run flag and the pass number of a chain change only when the other chain's slot decides, so
  // every beat of a slot is valid or none is, with one pass number.
  always_comb begin
    if (reset_done && stage_valid[0] && !stage_last[0]) begin
      request_run: assert (scheduler.run[slot_chain]);
      request_pass: assert (scheduler.pass_number[slot_chain] == stage_pass[0]);
    end
  end

  for (genvar d = 0; d < STAGES - 1; d++) begin : g_pair
    always_comb begin
      if (reset_done && stage_valid[d + 1] && !stage_last[d + 1]) begin
        pass_follows: assert (stage_valid[d] && stage_pass[d] == stage_pass[d + 1]);
      end
    end
  end

  // Time the drops
  // A refinement's last beat leaves the result stage at phase 5 of the next slot. The divider knows
  // the empty entries one edge later and the new colors three edges after that.
  for (genvar i = 0; i < 4; i++) begin : g_divide
    always_comb begin
      if (reset_done) begin
        divide_phase: assert (!scheduler.divide_stage[i] || phase == PHASE_BITS'(6 + i));
      end
    end
  end

  // Time the appends
  // An append follows its row by one edge, so it belongs to the chain of a stage seven edges behind
  // the request. At four lanes the rows are the upper halves, which puts every append on an even phase.
  always_comb begin
    if (reset_done && append) begin
      append_chain_phase: assert (append_chain == (slot_chain ^ (phase < PHASE_BITS'(7))));
      append_half: assert (HALVES == 1 || !phase[0]);
    end
  end
