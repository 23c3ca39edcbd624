// Escape coder and color cache

module pcc_escape_coder
  import pcc_pkg::*;
(
  input  logic                  sram_clk,
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // Cache clear with a block start
  input  logic                  sweep_start,

  // Buffer status
  input  logic [1:0]            buffer_full,
  input  logic [1:0]            buffer_escaped,

  // Escape slot read
  output logic                  slot_buffer,
  output logic [2:0]            slot_index,
  input  logic [PIXEL_BITS-1:0] slot_color,
  input  logic [3:0]            slot_count,
  input  logic [3:0]            slot_shift,
  input  logic                  slot_cache_enable,

  // Results
  output logic                  hit_write,
  output logic                  hit_write_buffer,
  output logic [2:0]            hit_write_slot,
  output logic                  escapes_done,
  output logic                  escapes_done_buffer,

  output logic                  sweeping,
  output logic                  cache_ready,
  output logic                  busy
);

`ifndef PCC_WIDE_SRAMS
  localparam int BANKS = 4;
`endif

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WRITE,
    SWEEP
  } phase_t;

  phase_t                phase;
  logic                  pointer;
  logic [2:0]            read_counter;
  logic [2:0]            write_counter;
  logic [2:0]            last_escape;
  logic [7:0]            sweep_address;

  // Start once the rows are in
  logic start;
  logic lookups;
  assign start = phase == IDLE && !sweep_start && buffer_full[pointer] && !buffer_escaped[pointer];
  assign lookups = slot_count != 4'd0 && slot_cache_enable;

  assign slot_buffer = pointer;
  assign slot_index = read_counter;

  // Track the lookup pipeline
  logic                  quantize_valid;
  logic [2:0]            quantize_slot;
  logic                  lookup_valid;
  logic [2:0]            lookup_slot;
  logic                  delay_valid;
  logic [2:0]            delay_slot;
  logic                  decide_valid;
  logic [2:0]            decide_slot;
  logic                  issue;
  assign issue = (start && lookups) || phase == READ;

  // Keep color, index and outcome per escape
  logic [PIXEL_BITS-1:0] table_color [ENTRIES];
  logic [9:0]            table_index [ENTRIES];
  logic [ENTRIES-1:0]    table_miss;
  logic [ENTRIES-1:0]    decided;

  // Write back misses after the reads
  logic write_now;
  assign write_now = phase == WRITE && !lookup_valid && decided[write_counter];

  // Step through the phases
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= SWEEP;
      pointer <= 1'b0;
      read_counter <= '0;
      write_counter <= '0;
      sweep_address <= '0;
      cache_ready <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (sweep_start) begin
            phase <= SWEEP;
            sweep_address <= '0;
          end else if (start) begin
            if (lookups) begin
              phase <= (slot_count == 4'd1) ? WRITE : READ;
              read_counter <= (slot_count == 4'd1) ? 3'd0 : 3'd1;
              write_counter <= '0;
            end else begin
              pointer <= !pointer;
            end
          end
        end
        READ: begin
          read_counter <= read_counter + 3'd1;
          if (read_counter == last_escape) begin
            phase <= WRITE;
            read_counter <= '0;
          end
        end
        WRITE: begin
          if (write_now) begin
            write_counter <= write_counter + 3'd1;
            if (write_counter == last_escape) begin
              phase <= IDLE;
              pointer <= !pointer;
            end
          end
        end
        SWEEP: begin
          sweep_address <= sweep_address + 8'd1;
          if (sweep_address == 8'd255) begin
            phase <= IDLE;
            cache_ready <= 1'b1;
          end
        end
      endcase
    end
  end

  // Keep the last escape
  logic constant_clk;
  pcc_clock_gate u_constant_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (constant_clk)
  );
  always_ff @(posedge constant_clk) begin
    last_escape <= slot_count[2:0] - 3'd1;
  end

  // Advance the stage valids
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quantize_valid <= 1'b0;
      lookup_valid <= 1'b0;
      delay_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      quantize_valid <= issue;
      lookup_valid <= quantize_valid;
      delay_valid <= lookup_valid;
      decide_valid <= delay_valid;
    end
  end

  // Read the escape pixel
  logic                  read_clk;
  logic [PIXEL_BITS-1:0] pixel;
  logic [3:0]            shift;
  pcc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );
  always_ff @(posedge read_clk) begin
    pixel <= slot_color;
    shift <= slot_shift;
    quantize_slot <= slot_index;
  end

  // Quantize the escape
  logic                  quantize_clk;
  logic [PIXEL_BITS-1:0] quantized;
  logic [PIXEL_BITS-1:0] lookup_color;
  pcc_quantizer u_quantizer (
    .pixel    (pixel),
    .shift    (shift),
    .quantized(quantized)
  );
  pcc_clock_gate u_quantize_gate (
    .clk        (clk),
    .enable     (quantize_valid),
    .test_enable(scan_en),
    .gated_clk  (quantize_clk)
  );
  always_ff @(posedge quantize_clk) begin
    lookup_color <= quantized;
    lookup_slot <= quantize_slot;
  end

  // Hash and look up
  logic [9:0] index;
  pcc_cache_hash u_hash (
    .quantized(lookup_color),
    .index    (index)
  );

  // Find the latest earlier escape with this index
  logic [ENTRIES-2:0] forward_select;
  always_comb begin
    forward_select = '0;
    for (int j = 0; j < ENTRIES - 1; j++) begin
      if (j < int'(lookup_slot) && table_index[j] == index) begin
        forward_select = '0;
        forward_select[j] = 1'b1;
      end
    end
  end

  for (genvar j = 0; j < ENTRIES; j++) begin : g_table
    logic                  table_clk;
    logic [PIXEL_BITS-1:0] color_register;
    logic [9:0]            index_register;
    pcc_clock_gate u_table_gate (
      .clk        (clk),
      .enable     (lookup_valid && lookup_slot == j[2:0]),
      .test_enable(scan_en),
      .gated_clk  (table_clk)
    );
    always_ff @(posedge table_clk) begin
      color_register <= lookup_color;
      index_register <= index;
    end
    assign table_color[j] = color_register;
    assign table_index[j] = index_register;
  end

  // Wait for the bank
  logic                  delay_clk;
  logic [PIXEL_BITS-1:0] delay_color;
  logic [1:0]            delay_bank;
  logic [ENTRIES-2:0]    delay_select;
  pcc_clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(scan_en),
    .gated_clk  (delay_clk)
  );
  always_ff @(posedge delay_clk) begin
    delay_color <= lookup_color;
    delay_bank <= index[1:0];
    delay_select <= forward_select;
    delay_slot <= lookup_slot;
  end

  logic                  decide_clk;
  logic [PIXEL_BITS-1:0] decide_color;
  logic [1:0]            decide_bank;
  logic [ENTRIES-2:0]    decide_select;
  pcc_clock_gate u_decide_gate (
    .clk        (clk),
    .enable     (delay_valid),
    .test_enable(scan_en),
    .gated_clk  (decide_clk)
  );
  always_ff @(posedge decide_clk) begin
    decide_color <= delay_color;
    decide_bank <= delay_bank;
    decide_select <= delay_select;
    decide_slot <= delay_slot;
  end

  // Forward that escape's color
  logic [PIXEL_BITS-1:0] forward_color;
  always_comb begin
    forward_color = '0;
    for (int j = 0; j < ENTRIES - 1; j++) begin
      if (decide_select[j]) begin
        forward_color = forward_color | table_color[j];
      end
    end
  end

  // Form a cache entry: valid, zero, components 0 to 2
  function automatic logic [31:0] cache_entry(input logic [PIXEL_BITS-1:0] color);
    return {1'b1, 1'b0, color[9:0], color[19:10], color[29:20]};
  endfunction

  // Decide the hit
`ifdef PCC_WIDE_SRAMS
  // Macro by index bit 1, half-word by bit 0
  logic [63:0] read_data [2];
  logic [31:0] bank_data;
  logic [31:0] sibling_data;
  logic        hit;
  assign bank_data = read_data[decide_bank[1]][decide_bank[0]*32 +: 32];
  assign sibling_data = read_data[decide_bank[1]][(!decide_bank[0])*32 +: 32];
`else
  logic [31:0] read_data [BANKS];
  logic [31:0] bank_data;
  logic        hit;
  assign bank_data = read_data[decide_bank];
`endif
  assign hit = (decide_select != '0) ? forward_color == decide_color : bank_data == cache_entry(decide_color);

  logic outcome_clk;
  pcc_clock_gate u_outcome_gate (
    .clk        (clk),
    .enable     (decide_valid || start),
    .test_enable(scan_en),
    .gated_clk  (outcome_clk)
  );
  always_ff @(posedge outcome_clk) begin
    if (start) begin
      decided <= '0;
    end else begin
      decided[decide_slot] <= 1'b1;
      table_miss[decide_slot] <= !hit;
    end
  end

`ifdef PCC_WIDE_SRAMS
  // Find the latest earlier miss of the block at the sibling index (bit 0 inverted)
  // Every earlier escape is decided by the time this one is, so the search runs at the decision and the
  // write takes the other half-word from a register, as the entry itself.
  logic [9:0]            decide_index;
  logic [9:0]            sibling_index;
  logic [ENTRIES-2:0]    merge_select;
  logic [PIXEL_BITS-1:0] merge_color;
  logic [31:0]           other_half;
  assign decide_index = table_index[decide_slot];
  assign sibling_index = {decide_index[9:1], !decide_index[0]};
  always_comb begin
    merge_select = '0;
    for (int j = 0; j < ENTRIES - 1; j++) begin
      if (j < int'(decide_slot) && table_miss[j] && table_index[j] == sibling_index) begin
        merge_select = '0;
        merge_select[j] = 1'b1;
      end
    end
  end
  always_comb begin
    merge_color = '0;
    for (int j = 0; j < ENTRIES - 1; j++) begin
      if (merge_select[j]) begin
        merge_color = merge_color | table_color[j];
      end
    end
  end
  assign other_half = (merge_select != '0) ? cache_entry(merge_color) : sibling_data;

  // Keep the other half-word that each escape's write carries
  // It is the latest earlier miss's entry, or the half-word that its own lookup read, which no write of the
  // block can have changed, since the block writes only after all its lookups.
  logic [31:0] table_other [ENTRIES];
  always_ff @(posedge outcome_clk) begin
    if (!start) begin
      table_other[decide_slot] <= other_half;
    end
  end
`endif

  // Report hits from a register, since the decision ends late in its cycle
  logic hit_found;
  logic last_decided;
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_found <= 1'b0;
      last_decided <= 1'b0;
    end else begin
      hit_found <= decide_valid && hit;
      last_decided <= decide_valid && decide_slot == last_escape;
    end
  end
  always_ff @(posedge outcome_clk) begin
    hit_write_slot <= decide_slot;
  end

  assign hit_write = hit_found;
  assign hit_write_buffer = pointer;

  // Report the block done
  assign escapes_done = last_decided || (start && !lookups);
  assign escapes_done_buffer = pointer;

`ifdef PCC_WIDE_SRAMS
  // Macro by index bit 1, half-word by bit 0, word by bits 9:2
  // A miss writes its whole word, its own entry in one half and the kept other half-word in the other.
  logic [9:0]  write_index;
  logic [31:0] write_other;
  logic [63:0] write_data;
  assign write_index = table_index[write_counter];
  assign write_other = table_other[write_counter];
  always_comb begin
    if (phase == SWEEP) begin
      write_data = 64'd0;
    end else if (write_index[0]) begin
      write_data = {cache_entry(table_color[write_counter]), write_other};
    end else begin
      write_data = {write_other, cache_entry(table_color[write_counter])};
    end
  end
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       macro_read;
    logic       macro_write;
    logic       macro_sweep;
    logic [7:0] macro_address;
    assign macro_read = lookup_valid && index[1] == m[0];
    assign macro_write = write_now && table_miss[write_counter] && write_index[1] == m[0];
    assign macro_sweep = phase == SWEEP && core_rst_n;
    always_comb begin
      if (phase == SWEEP) begin
        macro_address = sweep_address;
      end else if (lookup_valid) begin
        macro_address = index[9:2];
      end else begin
        macro_address = write_index[9:2];
      end
    end
    pcc_sram_256x64 u_cache (
      .clk   (sram_clk),
      .scan_en(scan_en),
      .enable(macro_read || macro_write || macro_sweep),
      .write (macro_write || macro_sweep),
      .addr  (macro_address),
      .wdata (write_data),
      .rdata (read_data[m])
    );
  end
`else
  // Bank by index bits 1:0, address by bits 9:2
  logic [31:0] write_data;
  assign write_data = (phase == SWEEP) ? 32'd0 : cache_entry(table_color[write_counter]);
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic       bank_sweep;
    logic [7:0] bank_address;
    assign bank_read = lookup_valid && index[1:0] == b[1:0];
    assign bank_write = write_now && table_miss[write_counter] && table_index[write_counter][1:0] == b[1:0];
    assign bank_sweep = phase == SWEEP && core_rst_n;
    always_comb begin
      if (phase == SWEEP) begin
        bank_address = sweep_address;
      end else if (lookup_valid) begin
        bank_address = index[9:2];
      end else begin
        bank_address = table_index[write_counter][9:2];
      end
    end
    pcc_sram_256x32 u_cache (
      .clk   (sram_clk),
      .scan_en(scan_en),
      .enable(bank_read || bank_write || bank_sweep),
      .write (bank_write || bank_sweep),
      .addr  (bank_address),
      .wdata (write_data),
      .rdata (read_data[b])
    );
  end

`endif

  assign sweeping = phase == SWEEP;
  assign busy = phase != IDLE || quantize_valid || lookup_valid || delay_valid || decide_valid || hit_found || last_decided;

  // Check the invariants
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!sweep_start || phase == IDLE);
      assert (slot_count <= 4'd8 || !start);
      assert (shift <= 4'd9 || !quantize_valid);
    end
  end

endmodule
