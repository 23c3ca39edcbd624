// Palette mapper and predictor update

module pcc_palette_mapper
  import pcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // Buffer status
  input  logic [1:0]            buffer_loaded,
  input  logic [1:0]            buffer_full,
  input  logic [1:0]            buffer_mapped,

  // Palette entry read
  output logic                  entry_buffer,
  output logic [2:0]            entry_index,
  input  logic [PIXEL_BITS-1:0] entry_color,
  input  logic [ENTRIES-1:0]    entry_used,
  input  logic                  entry_tile_start,
  input  logic                  entry_escapes,

  // Mapping results
  output logic                  map_write,
  output logic                  map_write_buffer,
  output logic [31:0]           map_reuse,
  output logic [ENTRIES*3-1:0]  map_coded,
  output logic [ENTRIES-1:0]    map_new,
  output logic [3:0]            map_size,
  output logic [2:0]            map_index_bits,

  output logic                  busy
);

  typedef enum logic [1:0] {
    IDLE,
    MATCH,
    REMAP,
    UPDATE
  } phase_t;

  phase_t                      phase;
  logic                        pointer;
  logic                        update_buffer;
  logic [2:0]                  counter;
  logic [2:0]                  last_operation;
  logic [PIXEL_BITS-1:0]       operand;
  logic                        compare_valid;
  logic [2:0]                  compare_entry;
  logic [ENTRIES-1:0]          matched;
  logic [4:0]                  position [ENTRIES];
  logic [ENTRIES-1:0]          reused;
  logic [2:0]                  rank [ENTRIES];
  logic                        apply_valid;
  logic [2:0]                  apply_position;
  logic [4:0]                  apply_last;
  logic                        match_found;
  logic [4:0]                  match_position;

  // Control
  logic start;
  logic remap;
  assign start = phase == IDLE && buffer_loaded[pointer] && !buffer_mapped[pointer];
  assign remap = phase == REMAP && !compare_valid && buffer_full[pointer];

  // Entry of the current update operation
  logic [2:0] operation_entry;
  always_comb begin
    operation_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (rank[e] == counter) begin
        operation_entry = operation_entry | e[2:0];
      end
    end
  end

  // Palette read
  assign entry_buffer = (phase == UPDATE) ? update_buffer : pointer;
  always_comb begin
    case (phase)
      MATCH:   entry_index = counter;
      UPDATE:  entry_index = operation_entry;
      default: entry_index = '0;
    endcase
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= IDLE;
      pointer <= 1'b0;
      counter <= '0;
      compare_valid <= 1'b0;
      apply_valid <= 1'b0;
    end else begin
      compare_valid <= start || phase == MATCH;
      apply_valid <= phase == UPDATE;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MATCH;
            counter <= 3'd1;
          end
        end
        MATCH: begin
          counter <= counter + 3'd1;
          if (counter == 3'd7) begin
            phase <= REMAP;
          end
        end
        REMAP: begin
          if (remap) begin
            phase <= UPDATE;
            pointer <= !pointer;
            counter <= '0;
          end
        end
        UPDATE: begin
          counter <= counter + 3'd1;
          if (counter == last_operation) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Operand for the match and the update
  logic operand_clk;
  pcc_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (start || phase == MATCH || phase == UPDATE),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );
  always_ff @(posedge operand_clk) begin
    operand <= entry_color;
    compare_entry <= entry_index;
    apply_position <= counter;
    apply_last <= reused[operation_entry] ? position[operation_entry] : 5'd31;
  end

  // Match results
  logic match_clk;
  pcc_clock_gate u_match_gate (
    .clk        (clk),
    .enable     (compare_valid),
    .test_enable(scan_en),
    .gated_clk  (match_clk)
  );
  always_ff @(posedge match_clk) begin
    matched[compare_entry] <= match_found;
    position[compare_entry] <= match_position;
  end

  // Coded order: reused entries in predictor order, then new entries in entry order
  logic [ENTRIES-1:0]  hit;
  logic [3:0]          reused_count;
  logic [3:0]          size;
  logic [3:0]          symbols;
  logic [2:0]          coded [ENTRIES];
  always_comb begin
    hit = matched & entry_used & {ENTRIES{!entry_tile_start}};
    reused_count = '0;
    size = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      reused_count = reused_count + {3'b000, hit[e]};
      size = size + {3'b000, entry_used[e]};
    end
    for (int e = 0; e < ENTRIES; e++) begin
      logic [3:0] order;
      order = hit[e] ? 4'd0 : reused_count;
      for (int f = 0; f < ENTRIES; f++) begin
        if (hit[e] && hit[f] && position[f] < position[e]) begin
          order = order + 4'd1;
        end
        if (!hit[e] && f < e && entry_used[f] && !hit[f]) begin
          order = order + 4'd1;
        end
      end
      coded[e] = order[2:0];
    end
  end

  always_comb begin
    map_reuse = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (hit[e]) begin
        map_reuse[position[e]] = 1'b1;
      end
    end
  end

  // Index width from the symbol count
  assign symbols = size + {3'b000, entry_escapes};
  always_comb begin
    if (symbols > 4'd8) begin
      map_index_bits = 3'd4;
    end else if (symbols > 4'd4) begin
      map_index_bits = 3'd3;
    end else if (symbols > 4'd2) begin
      map_index_bits = 3'd2;
    end else if (symbols > 4'd1) begin
      map_index_bits = 3'd1;
    end else begin
      map_index_bits = 3'd0;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_coded
    assign map_coded[3*e +: 3] = coded[e];
  end

  assign map_write = remap;
  assign map_write_buffer = pointer;
  assign map_new = entry_used & ~hit;
  assign map_size = size;

  // Keep the order for the update
  logic order_clk;
  pcc_clock_gate u_order_gate (
    .clk        (clk),
    .enable     (remap),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );
  always_ff @(posedge order_clk) begin
    update_buffer <= pointer;
    reused <= hit;
    last_operation <= size[2:0] - 3'd1;
    for (int e = 0; e < ENTRIES; e++) begin
      rank[e] <= entry_used[e] ? coded[e] : 3'd7;
    end
  end

  pcc_predictor u_predictor (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .operand        (operand),
    .match_found    (match_found),
    .match_position (match_position),
    .clear          (remap && entry_tile_start),
    .update         (apply_valid),
    .update_position(apply_position),
    .update_last    (apply_last)
  );

  assign busy = phase != IDLE || compare_valid || apply_valid;

endmodule
