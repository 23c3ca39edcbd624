// Lane group miter for the area define

module a6_lane_miter #(
  parameter LANES = 4,
  parameter PIXEL = 30,
  parameter ENTRIES = 8,
  parameter DISTANCE = 12,
  parameter DEPTH = 8
) (
  input  [LANES*PIXEL-1:0]   pixel_in,
  input                      input_valid,
  input  [ENTRIES-1:0]       operand_enable,
  input  [ENTRIES-1:0]       copy_enable,
  input  [ENTRIES*PIXEL-1:0] palette,
  input  [ENTRIES-1:0]       distance_enable,
  input                      operand_valid,
  input                      distance_valid,
  input  [ENTRIES-1:0]       entry_valid,
  input  [DISTANCE-1:0]      threshold,
  input  [1:0]               history_shift,
  input                      select_chain,
  input                      compare_enable,
  input                      pass_start
);

  localparam INPUTS = LANES*PIXEL + 1 + 3*ENTRIES + ENTRIES*PIXEL + 2 + ENTRIES + DISTANCE + 2 + 3;
  localparam COPY = LANES*ENTRIES*PIXEL;
  localparam NEXT = LANES*ENTRIES*DISTANCE;
  localparam HISTORY = LANES*2*DEPTH*3;

  // Toggle the clock on every solver step
  reg clk = 1'b0;
  reg first_step = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  // Hold the inputs over each rising edge
  // Every input of the lanes comes from a register or macro on the engine clock, so it changes once a
  // cycle, here on the step where the clock falls.
  wire [INPUTS-1:0] inputs = {pixel_in, input_valid, operand_enable, copy_enable, palette, distance_enable,
                              operand_valid, distance_valid, entry_valid, threshold, history_shift,
                              select_chain, compare_enable, pass_start};
  reg  [INPUTS-1:0] inputs_before;

  always @($global_clock) begin
    inputs_before <= inputs;
  end

  always @* begin
    if (!first_step && clk) begin
      assume (inputs == inputs_before);
    end
  end

  // Build both groups
  // The scan enable is held low, as in functional operation. The lanes' reset input feeds only their
  // copy_stable assertion, which is not read, so it is tied high.
  wire [COPY-1:0]            reference_copy,      recovered_copy;
  wire [LANES*ENTRIES-1:0]   reference_nearest,   recovered_nearest;
  wire [LANES-1:0]           reference_distant,   recovered_distant;
  wire [LANES*PIXEL-1:0]     reference_pixel,     recovered_pixel;
  wire [LANES*3-1:0]         reference_index,     recovered_index;
  wire [LANES-1:0]           reference_changed,   recovered_changed;
  wire [COPY-1:0]            reference_operand,   recovered_operand;
  wire [NEXT-1:0]            reference_distance,  recovered_distance;
  wire [NEXT-1:0]            reference_next,      recovered_next;
  wire [LANES*PIXEL-1:0]     reference_held,      recovered_held;
  wire [LANES*PIXEL-1:0]     reference_carried,   recovered_carried;
  wire [LANES*ENTRIES-1:0]   reference_mask,      recovered_mask;
  wire [LANES*DISTANCE-1:0]  reference_threshold, recovered_threshold;
  wire [HISTORY-1:0]         reference_history,   recovered_history;

  lane_group_reference reference (
    .clk             (clk),
    .core_rst_n      (1'b1),
    .scan_en         (1'b0),
    .pixel_in        (pixel_in),
    .input_valid     (input_valid),
    .operand_enable  (operand_enable),
    .copy_enable     (copy_enable),
    .palette         (palette),
    .distance_enable (distance_enable),
    .operand_valid   (operand_valid),
    .distance_valid  (distance_valid),
    .entry_valid     (entry_valid),
    .threshold       (threshold),
    .history_shift   (history_shift),
    .select_chain    (select_chain),
    .compare_enable  (compare_enable),
    .pass_start      (pass_start),
    .palette_copy    (reference_copy),
    .nearest         (reference_nearest),
    .distant         (reference_distant),
    .pixel_out       (reference_pixel),
    .index           (reference_index),
    .changed         (reference_changed),
    .operand         (reference_operand),
    .distance        (reference_distance),
    .distance_next   (reference_next),
    .pixel_operand   (reference_held),
    .pixel_distance  (reference_carried),
    .lane_entry_valid(reference_mask),
    .lane_threshold  (reference_threshold),
    .history         (reference_history)
  );

  lane_group_recovered recovered (
    .clk             (clk),
    .core_rst_n      (1'b1),
    .scan_en         (1'b0),
    .pixel_in        (pixel_in),
    .input_valid     (input_valid),
    .operand_enable  (operand_enable),
    .copy_enable     (copy_enable),
    .palette         (palette),
    .distance_enable (distance_enable),
    .operand_valid   (operand_valid),
    .distance_valid  (distance_valid),
    .entry_valid     (entry_valid),
    .threshold       (threshold),
    .history_shift   (history_shift),
    .select_chain    (select_chain),
    .compare_enable  (compare_enable),
    .pass_start      (pass_start),
    .palette_copy    (recovered_copy),
    .nearest         (recovered_nearest),
    .distant         (recovered_distant),
    .pixel_out       (recovered_pixel),
    .index           (recovered_index),
    .changed         (recovered_changed),
    .operand         (recovered_operand),
    .distance        (recovered_distance),
    .distance_next   (recovered_next),
    .pixel_operand   (recovered_held),
    .pixel_distance  (recovered_carried),
    .lane_entry_valid(recovered_mask),
    .lane_threshold  (recovered_threshold),
    .history         (recovered_history)
  );

  // Follow which registers have been loaded since the start
  // Both groups start from any state, because the lanes' data registers have no reset, so an output is
  // compared only once every register behind it has been loaded. The copy, pixel and setup enables are
  // the same for every lane, so one flag serves them all. A distance counts as loaded only when its
  // operand was taken in the cycle before and its copy was loaded.
  reg                      started = 1'b0;
  reg  [ENTRIES-1:0]       copy_loaded = {ENTRIES{1'b0}};
  reg  [ENTRIES-1:0]       operand_taken = {ENTRIES{1'b0}};
  reg                      held_loaded = 1'b0;
  reg                      carried_loaded = 1'b0;
  reg                      output_loaded = 1'b0;
  reg                      setup_loaded = 1'b0;
  reg  [ENTRIES-1:0]       pass_entries = {ENTRIES{1'b0}};
  reg  [LANES*ENTRIES-1:0] distance_loaded = {LANES*ENTRIES{1'b0}};
  reg  [LANES-1:0]         select_loaded = {LANES{1'b0}};
  reg  [LANES*2*DEPTH-1:0] history_loaded = {LANES*2*DEPTH{1'b0}};

  always @(posedge clk) begin
    started <= 1'b1;
    copy_loaded <= copy_loaded | copy_enable;
    operand_taken <= operand_enable & {ENTRIES{input_valid}};
    held_loaded <= held_loaded | input_valid;
    if (operand_valid) carried_loaded <= held_loaded;
    if (distance_valid) output_loaded <= carried_loaded;
    setup_loaded <= setup_loaded | pass_start;
    if (pass_start) pass_entries <= entry_valid;
  end

  // The argmin masks the distances of entries outside the pass, so those need not be loaded.
  genvar l, e, k, i;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_loaded
      always @(posedge clk) begin
        distance_loaded[l*ENTRIES +: ENTRIES] <= (distance_loaded[l*ENTRIES +: ENTRIES] & ~distance_enable)
          | (distance_enable & operand_taken & copy_loaded & {ENTRIES{started}});
        if (distance_valid) begin
          select_loaded[l] <= setup_loaded & (&(distance_loaded[l*ENTRIES +: ENTRIES] | ~pass_entries));
        end
      end

      for (k = 0; k < 2; k = k + 1) begin : g_history
        always @(posedge clk) begin
          if (history_shift[k]) begin
            history_loaded[(l*2 + k)*DEPTH +: DEPTH] <=
              {history_loaded[(l*2 + k)*DEPTH +: DEPTH-1], select_loaded[l]};
          end
        end
      end
    end
  endgenerate

  // Assume what the scheduler guarantees
  // distance_enable <= arrive.valid & (arrive.first ? pass_entries : entry_active) is registered one
  // stage after operand_enable <= waiting.valid & (waiting.first ? valid_source : pass_entries), and
  // arrive <= waiting, whose valid bit alone is reset. A distance enable therefore follows a cycle with
  // input_valid (arrive.valid) high. On a first beat pass_entries took valid_source on that same edge, and
  // on a later beat entry_active holds the pass_entries of the pass's first beat, which no other first
  // beat has replaced, because a slot's beats run in consecutive phases. So each distance enable follows an
  // operand enable of the same entry. The converse is not needed.
  always @* begin
    if (started && !clk) begin
      assume ((distance_enable & ~operand_taken) == {ENTRIES{1'b0}});
    end
  end

  // Give equal distances for equal operands and copies
  // The proof script cuts each unit's distance logic, which is the same text in both releases, and a
  // separate check shows that it computes the same function in both.
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_function
      for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
        localparam O = (l*ENTRIES + e)*PIXEL;
        localparam N = (l*ENTRIES + e)*DISTANCE;
        always @* begin
          if (reference_operand[O +: PIXEL] == recovered_operand[O +: PIXEL]
              && reference_copy[O +: PIXEL] == recovered_copy[O +: PIXEL]) begin
            assume (reference_next[N +: DISTANCE] == recovered_next[N +: DISTANCE]);
          end
        end
      end
    end
  endgenerate

  // Compare the outputs of each lane
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_compare
      wire history_ready = select_chain ? history_loaded[(l*2 + 1)*DEPTH + DEPTH-1]
                                        : history_loaded[l*2*DEPTH + DEPTH-1];

      for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
        localparam O = (l*ENTRIES + e)*PIXEL;
        always @* begin
          if (copy_loaded[e]) begin
            assert (reference_copy[O +: PIXEL] == recovered_copy[O +: PIXEL]);
          end
        end
      end

      always @* begin
        if (select_loaded[l]) begin
          assert (reference_nearest[l*ENTRIES +: ENTRIES] == recovered_nearest[l*ENTRIES +: ENTRIES]);
          assert (reference_distant[l] == recovered_distant[l]);
          assert (reference_index[l*3 +: 3] == recovered_index[l*3 +: 3]);
        end
        if (output_loaded) begin
          assert (reference_pixel[l*PIXEL +: PIXEL] == recovered_pixel[l*PIXEL +: PIXEL]);
        end
        if (!compare_enable || (select_loaded[l] && history_ready)) begin
          assert (reference_changed[l] == recovered_changed[l]);
        end
      end
    end
  endgenerate

  // Relate the registers behind the outputs
  // These hold in every state reached from the start, and stating them lets induction close in one step.
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_relate
      for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
        localparam O = (l*ENTRIES + e)*PIXEL;
        localparam N = (l*ENTRIES + e)*DISTANCE;
        always @* begin
          if (operand_taken[e]) begin
            assert (reference_operand[O +: PIXEL] == recovered_operand[O +: PIXEL]);
          end
          if (distance_loaded[l*ENTRIES + e]) begin
            assert (reference_distance[N +: DISTANCE] == recovered_distance[N +: DISTANCE]);
          end
        end
      end

      always @* begin
        if (held_loaded) begin
          assert (reference_held[l*PIXEL +: PIXEL] == recovered_held[l*PIXEL +: PIXEL]);
        end
        if (carried_loaded) begin
          assert (reference_carried[l*PIXEL +: PIXEL] == recovered_carried[l*PIXEL +: PIXEL]);
        end
        if (setup_loaded) begin
          assert (reference_mask[l*ENTRIES +: ENTRIES] == pass_entries);
          assert (recovered_mask[l*ENTRIES +: ENTRIES] == pass_entries);
          assert (reference_threshold[l*DISTANCE +: DISTANCE] == recovered_threshold[l*DISTANCE +: DISTANCE]);
        end
      end

      for (k = 0; k < 2; k = k + 1) begin : g_history
        for (i = 0; i < DEPTH; i = i + 1) begin : g_slot
          localparam H = ((l*2 + k)*DEPTH + i)*3;
          always @* begin
            if (history_loaded[(l*2 + k)*DEPTH + i]) begin
              assert (reference_history[H +: 3] == recovered_history[H +: 3]);
            end
          end
        end
      end
    end
  endgenerate

endmodule
