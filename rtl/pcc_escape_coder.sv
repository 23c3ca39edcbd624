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

  localparam int BANKS = 4;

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
  logic [3:0]            shift;
  logic [7:0]            sweep_address;

  // Start a block once its rows are in, with nothing to look up when the cache is off
  logic start;
  logic lookups;
  assign start = phase == IDLE && !sweep_start && buffer_full[pointer] && !buffer_escaped[pointer];
  assign lookups = slot_count != 4'd0 && slot_cache_enable;

  assign slot_buffer = pointer;
  assign slot_index = (phase == READ) ? read_counter : 3'd0;

  // Lookup pipeline valids
  logic                  quantize_valid;
  logic [2:0]            quantize_slot;
  logic                  compare_valid;
  logic [2:0]            compare_slot;
  logic                  decide_valid;
  logic [2:0]            decide_slot;
  logic                  issue;
  assign issue = (start && lookups) || phase == READ;

  // Lookup table of the block: quantized color, index and outcome per escape
  logic [PIXEL_BITS-1:0] table_color [ENTRIES];
  logic [9:0]            table_index [ENTRIES];
  logic [ENTRIES-1:0]    table_miss;
  logic [ENTRIES-1:0]    decided;

  // Write back misses in raster order once every read has been issued
  logic write_now;
  assign write_now = phase == WRITE && !quantize_valid && decided[write_counter];

  // Sequence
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
              read_counter <= 3'd1;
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

  // Block constants
  logic constant_clk;
  pcc_clock_gate u_constant_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (constant_clk)
  );
  always_ff @(posedge constant_clk) begin
    last_escape <= slot_count[2:0] - 3'd1;
    shift <= slot_shift;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quantize_valid <= 1'b0;
      compare_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      quantize_valid <= issue;
      compare_valid <= quantize_valid;
      decide_valid <= compare_valid;
    end
  end

  // Read the escape pixel
  logic                  read_clk;
  logic [PIXEL_BITS-1:0] pixel;
  pcc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );
  always_ff @(posedge read_clk) begin
    pixel <= slot_color;
    quantize_slot <= slot_index;
  end

  // Quantize, hash and look up
  logic [PIXEL_BITS-1:0] quantized;
  logic [9:0]            index;
  pcc_quantizer u_quantizer (
    .pixel    (pixel),
    .shift    (shift),
    .quantized(quantized)
  );
  pcc_cache_hash u_hash (
    .quantized(quantized),
    .index    (index)
  );

  // Latest earlier escape of the block with the same index
  logic [ENTRIES-1:0] forward_select;
  always_comb begin
    forward_select = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (j < int'(quantize_slot) && table_index[j] == index) begin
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
      .enable     (quantize_valid && quantize_slot == j[2:0]),
      .test_enable(scan_en),
      .gated_clk  (table_clk)
    );
    always_ff @(posedge table_clk) begin
      color_register <= quantized;
      index_register <= index;
    end
    assign table_color[j] = color_register;
    assign table_index[j] = index_register;
  end

  logic                  compare_clk;
  logic [PIXEL_BITS-1:0] compare_color;
  logic [1:0]            compare_bank;
  logic [ENTRIES-1:0]    compare_select;
  pcc_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (quantize_valid),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );
  always_ff @(posedge compare_clk) begin
    compare_color <= quantized;
    compare_bank <= index[1:0];
    compare_select <= forward_select;
    compare_slot <= quantize_slot;
  end

  // Compare with the forwarded color
  logic [PIXEL_BITS-1:0] forward_color;
  always_comb begin
    forward_color = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (compare_select[j]) begin
        forward_color = forward_color | table_color[j];
      end
    end
  end

  logic                  decide_clk;
  logic [PIXEL_BITS-1:0] decide_color;
  logic [1:0]            decide_bank;
  logic                  decide_forwarded;
  logic                  decide_forward_hit;
  pcc_clock_gate u_decide_gate (
    .clk        (clk),
    .enable     (compare_valid),
    .test_enable(scan_en),
    .gated_clk  (decide_clk)
  );
  always_ff @(posedge decide_clk) begin
    decide_color <= compare_color;
    decide_bank <= compare_bank;
    decide_forwarded <= |compare_select;
    decide_forward_hit <= forward_color == compare_color;
    decide_slot <= compare_slot;
  end

  // Cache entry of a quantized color: valid, zero, then components 0, 1 and 2
  function automatic logic [31:0] cache_entry(input logic [PIXEL_BITS-1:0] color);
    return {1'b1, 1'b0, color[9:0], color[19:10], color[29:20]};
  endfunction

  // Hit when the entry holds the same color
  logic [31:0] read_data [BANKS];
  logic [31:0] bank_data;
  logic        hit;
  assign bank_data = read_data[decide_bank];
  assign hit = decide_forwarded ? decide_forward_hit : bank_data == cache_entry(decide_color);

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

  assign hit_write = decide_valid && hit;
  assign hit_write_buffer = pointer;
  assign hit_write_slot = decide_slot;

  // Every escape of the block decided, or nothing to look up
  assign escapes_done = (decide_valid && decide_slot == last_escape) || (start && !lookups);
  assign escapes_done_buffer = pointer;

  // Cache banks by index bits 1:0, addressed by bits 9:2
  logic [31:0] write_data;
  assign write_data = (phase == SWEEP) ? 32'd0 : cache_entry(table_color[write_counter]);
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic       bank_sweep;
    logic [7:0] bank_address;
    assign bank_read = quantize_valid && index[1:0] == b[1:0];
    assign bank_write = write_now && table_miss[write_counter] && table_index[write_counter][1:0] == b[1:0];
    assign bank_sweep = phase == SWEEP && core_rst_n;
    always_comb begin
      if (phase == SWEEP) begin
        bank_address = sweep_address;
      end else if (quantize_valid) begin
        bank_address = index[9:2];
      end else begin
        bank_address = table_index[write_counter][9:2];
      end
    end
    pcc_sram_256x32 u_cache (
      .clk   (sram_clk),
      .enable(bank_read || bank_write || bank_sweep),
      .write (bank_write || bank_sweep),
      .addr  (bank_address),
      .wdata (write_data),
      .rdata (read_data[b])
    );
  end

  assign sweeping = phase == SWEEP;
  assign busy = phase != IDLE || quantize_valid || compare_valid || decide_valid;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!sweep_start || phase == IDLE);
      assert (slot_count <= 4'd8 || !start);
      assert (shift <= 4'd9 || !quantize_valid);
    end
  end

endmodule
