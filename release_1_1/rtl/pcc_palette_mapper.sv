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

  // Block read
  output logic                  block_buffer,
  input  logic [ENTRIES-1:0]    block_used,
  input  logic                  block_tile_start,
  input  logic                  block_escapes,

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

  typedef enum logic [2:0] {
    IDLE,
    MATCH,
    WAIT,
    COUNT,
    ORDER,
    UPDATE
  } phase_t;

  phase_t                phase;
  logic                  pointer;
  logic                  update_buffer;
  logic [2:0]            counter;
  logic [2:0]            last_operation;
  logic [PIXEL_BITS-1:0] operand;
  logic                  compare_valid;
  logic [ENTRIES-1:0]    matched;
  logic [4:0]            position [ENTRIES];
  logic [ENTRIES-1:0]    used;
  logic [ENTRIES-1:0]    hit;
  logic                  tile_start;
  logic                  escapes;
  logic [2:0]            rank [ENTRIES];
  logic                  apply_valid;
  logic [2:0]            apply_position;
  logic [4:0]            apply_last;
  logic                  match_found;
  logic [4:0]            match_position;

  // Match as soon as the palette is in, count once the rows are in
  logic start;
  logic capture;
  logic count;
  logic order;
  assign start = phase == IDLE && buffer_loaded[pointer] && !buffer_mapped[pointer];
  assign capture = phase == WAIT && !compare_valid && buffer_full[pointer];
  assign count = phase == COUNT;
  assign order = phase == ORDER;
  assign block_buffer = pointer;

  // Find the entry of each update
  logic [2:0] operation_entry;
  always_comb begin
    operation_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (rank[e] == counter) begin
        operation_entry = operation_entry | e[2:0];
      end
    end
  end

  // Read the palette
  assign entry_buffer = (phase == UPDATE) ? update_buffer : pointer;
  always_comb begin
    case (phase)
      MATCH:   entry_index = counter;
      UPDATE:  entry_index = operation_entry;
      default: entry_index = '0;
    endcase
  end

  // Step through the phases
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
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (capture) begin
            phase <= COUNT;
          end
        end
        COUNT: begin
          phase <= ORDER;
        end
        ORDER: begin
          phase <= UPDATE;
          pointer <= !pointer;
          counter <= '0;
        end
        UPDATE: begin
          counter <= counter + 3'd1;
          if (counter == last_operation) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Load the operand
  logic operand_clk;
  pcc_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (start || phase == MATCH || phase == UPDATE),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );
  always_ff @(posedge operand_clk) begin
    operand <= entry_color;
    apply_position <= counter;
    apply_last <= hit[operation_entry] ? position[operation_entry] : 5'd31;
  end

  // Shift in the match results
  logic match_clk;
  pcc_clock_gate u_match_gate (
    .clk        (clk),
    .enable     (compare_valid),
    .test_enable(scan_en),
    .gated_clk  (match_clk)
  );
  always_ff @(posedge match_clk) begin
    matched <= {match_found, matched[ENTRIES-1:1]};
    for (int e = 0; e < ENTRIES - 1; e++) begin
      position[e] <= position[e+1];
    end
    position[ENTRIES-1] <= match_position;
  end

  // Take the used entries
  logic               capture_clk;
  pcc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );
  logic [ENTRIES-1:0] earlier [ENTRIES];
  always_ff @(posedge capture_clk) begin
    used <= block_used;
    hit <= matched & block_used & {ENTRIES{!block_tile_start}};
    tile_start <= block_tile_start;
    escapes <= block_escapes;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (f != e) begin
          earlier[e][f] <= position[f] < position[e];
        end
      end
    end
  end

  // Count the entries ahead of each
  logic [3:0]         hit_count;
  logic [3:0]         used_count;
  logic [2:0]         ahead [ENTRIES];
  always_comb begin
    hit_count = '0;
    used_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_count = hit_count + {3'b000, hit[e]};
      used_count = used_count + {3'b000, used[e]};
    end
    for (int e = 0; e < ENTRIES; e++) begin
      ahead[e] = '0;
      for (int f = 0; f < ENTRIES; f++) begin
        if (f != e && hit[e] && hit[f] && earlier[e][f]) begin
          ahead[e] = ahead[e] + 3'd1;
        end
        if (!hit[e] && f < e && used[f] && !hit[f]) begin
          ahead[e] = ahead[e] + 3'd1;
        end
      end
    end
  end

  logic               count_clk;
  logic [2:0]         reused_count;
  logic [3:0]         size;
  logic [2:0]         counted_ahead [ENTRIES];
  pcc_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );
  always_ff @(posedge count_clk) begin
    reused_count <= hit_count[2:0];
    size <= used_count;
    counted_ahead <= ahead;
  end

  // Order reused entries first, by predictor position, then new ones
  logic [2:0] coded [ENTRIES];
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      coded[e] = hit[e] ? counted_ahead[e] : reused_count + counted_ahead[e];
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

  // Size the index field
  logic [3:0] symbols;
  assign symbols = size + {3'b000, escapes};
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

  assign map_write = order;
  assign map_write_buffer = pointer;
  assign map_new = used & ~hit;
  assign map_size = size;

  // Keep the order for the update
  logic order_clk;
  pcc_clock_gate u_order_gate (
    .clk        (clk),
    .enable     (order),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );
  always_ff @(posedge order_clk) begin
    update_buffer <= pointer;
    last_operation <= size[2:0] - 3'd1;
    for (int e = 0; e < ENTRIES; e++) begin
      rank[e] <= used[e] ? coded[e] : 3'd7;
    end
  end

  pcc_predictor u_predictor (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .operand        (operand),
    .match_found    (match_found),
    .match_position (match_position),
    .clear          (order && tile_start),
    .update         (apply_valid),
    .update_position(apply_position),
    .update_last    (apply_last)
  );

  assign busy = phase != IDLE || compare_valid || apply_valid;

endmodule
