// Output FIFO and syntax port

module pcc_output_fifo (
  input  logic        sram_clk,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Words from the packer
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        word_last,

  // Room for the admission of blocks, and block ends sent
  output logic [8:0]  free_words,
  output logic        block_sent,

  // Syntax stream
  output logic        syn_valid,
  input  logic        syn_ready,
  output logic [63:0] syn_data,
  output logic        syn_first,
  output logic        syn_last
);

  localparam int SIDE_DEPTH = 8;

  // Word counters modulo 512: accepted, written to the banks, read from the banks
  logic [8:0]  write_index;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [7:1]  next_write_address;
  logic [7:0]  next_read_word;
  logic        write_phase;

  // Two-word write stage, one word per bank
  logic [63:0] stage_word [2];
  logic [1:0]  stage_count;
  logic        write_now;
  assign stage_count = write_index[1:0] - write_pointer[1:0];
  assign write_now = write_phase && stage_count != 2'd0;
  assign next_write_address = write_pointer[7:1] + {6'd0, write_pointer[0]};

  for (genvar b = 0; b < 2; b++) begin : g_stage
    logic        stage_clk;
    logic [63:0] stage_register;
    pcc_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (word_valid && write_index[0] == b[0]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );
    always_ff @(posedge stage_clk) begin
      stage_register <= word;
    end
    assign stage_word[b] = stage_register;
  end

  // Block ends, as the index of their last word
  logic [7:0] side_entry [SIDE_DEPTH];
  logic [2:0] side_head;
  logic [2:0] side_tail;
  logic [3:0] side_count;
  logic       side_push;
  logic       side_pop;
  assign side_push = word_valid && word_last;

  logic side_clk;
  pcc_clock_gate u_side_gate (
    .clk        (clk),
    .enable     (side_push),
    .test_enable(scan_en),
    .gated_clk  (side_clk)
  );
  always_ff @(posedge side_clk) begin
    side_entry[side_tail] <= write_index[7:0];
  end

  // Words on their way out: in flight from the banks, in the read registers, in the output register
  logic [1:0]  flight_word;
  logic [1:0]  flight_last;
  logic        flight_first_bank;
  logic [1:0]  held_word;
  logic [1:0]  held_last;
  logic        held_first_bank;
  logic [1:0]  out_valid;
  logic [63:0] out_data0;
  logic [63:0] out_data1;
  logic [1:0]  out_first;
  logic [1:0]  out_last;
  logic        after_last;
  logic [2:0]  downstream;
  assign downstream = {2'b00, flight_word[0]} + {2'b00, flight_word[1]} + {2'b00, held_word[0]} + {2'b00, held_word[1]} + {2'b00, out_valid[0]} + {2'b00, out_valid[1]};

  // Read up to two words when the port is free and the words fit downstream
  logic [8:0] readable;
  logic [1:0] read_count;
  logic       read_now;
  assign readable = write_pointer - read_pointer;
  assign next_read_word = read_pointer[7:0] + 8'd1;
  always_comb begin
    if (write_now || readable == 9'd0 || downstream == 3'd4) begin
      read_count = 2'd0;
    end else if (readable == 9'd1 || downstream == 3'd3) begin
      read_count = 2'd1;
    end else begin
      read_count = 2'd2;
    end
  end
  assign read_now = read_count != 2'd0;

  // Mark the last word of a block as it is read
  logic first_last;
  logic second_last;
  assign first_last = side_count != 4'd0 && side_entry[side_head] == read_pointer[7:0];
  assign second_last = side_count != 4'd0 && side_entry[side_head] == next_read_word && read_count == 2'd2;
  assign side_pop = read_now && (first_last || second_last);

  // Banks: word w in bank w[0] at address w[7:1]
  logic [63:0] read_data [2];
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [6:0] bank_address;
    logic       first_here;
    assign first_here = write_now ? write_pointer[0] == b[0] : read_pointer[0] == b[0];
    assign bank_write = write_now && (first_here || stage_count == 2'd2);
    assign bank_read = read_now && (first_here || read_count == 2'd2);
    always_comb begin
      if (write_now) begin
        bank_address = first_here ? write_pointer[7:1] : next_write_address;
      end else begin
        bank_address = first_here ? read_pointer[7:1] : next_read_word[7:1];
      end
    end
    pcc_sram_128x64 u_fifo (
      .clk   (sram_clk),
      .enable(bank_write || bank_read),
      .write (bank_write),
      .addr  (bank_address),
      .wdata (stage_word[b]),
      .rdata (read_data[b])
    );
  end

  // Move words from the read registers into the output register in order
  logic        consume;
  logic [1:0]  kept;
  logic [1:0]  held_count;
  logic [1:0]  moved;
  logic        second_bank;
  logic [63:0] held_first_data;
  logic [63:0] held_second_data;
  logic        held_first_last;
  logic        held_second_last;
  assign consume = out_valid[0] && syn_ready;
  assign kept = {1'b0, out_valid[0]} + {1'b0, out_valid[1]} - {1'b0, consume};
  assign held_count = {1'b0, held_word[0]} + {1'b0, held_word[1]};
  assign second_bank = !held_first_bank;
  assign held_first_data = read_data[held_first_bank];
  assign held_second_data = read_data[second_bank];
  assign held_first_last = held_last[held_first_bank];
  assign held_second_last = held_last[second_bank];
  always_comb begin
    if (held_count > 2'd2 - kept) begin
      moved = 2'd2 - kept;
    end else begin
      moved = held_count;
    end
  end

  // Held words that stay for a later cycle
  logic [1:0] remaining;
  always_comb begin
    remaining = held_word;
    if (moved != 2'd0) begin
      remaining[held_first_bank] = 1'b0;
    end
    if (moved == 2'd2) begin
      remaining[second_bank] = 1'b0;
    end
  end

  // Output register slot 0 drives the port
  logic        load_slot0;
  logic        load_slot1;
  logic [63:0] slot0_data;
  logic [63:0] slot1_data;
  logic        slot0_first;
  logic        slot1_first;
  logic        slot0_last;
  logic        slot1_last;
  logic        slot0_valid;
  logic        slot1_valid;
  always_comb begin
    load_slot0 = consume || !out_valid[0];
    slot0_valid = out_valid[0];
    slot0_data = out_data1;
    slot0_first = out_first[1];
    slot0_last = out_last[1];
    load_slot1 = 1'b0;
    slot1_valid = out_valid[1];
    slot1_data = held_first_data;
    slot1_first = after_last;
    slot1_last = held_first_last;
    case (kept)
      2'd0: begin
        slot0_valid = moved != 2'd0;
        slot0_data = held_first_data;
        slot0_first = after_last;
        slot0_last = held_first_last;
        load_slot1 = 1'b1;
        slot1_valid = moved == 2'd2;
        slot1_data = held_second_data;
        slot1_first = held_first_last;
        slot1_last = held_second_last;
      end
      2'd1: begin
        slot0_valid = 1'b1;
        load_slot1 = 1'b1;
        slot1_valid = moved != 2'd0;
      end
      default: begin
        slot0_valid = 1'b1;
      end
    endcase
  end

  logic        slot0_clk;
  logic        slot1_clk;
  pcc_clock_gate u_slot0_gate (
    .clk        (clk),
    .enable     (load_slot0),
    .test_enable(scan_en),
    .gated_clk  (slot0_clk)
  );
  always_ff @(posedge slot0_clk) begin
    out_data0 <= slot0_data;
    out_first[0] <= slot0_first;
    out_last[0] <= slot0_last;
  end
  pcc_clock_gate u_slot1_gate (
    .clk        (clk),
    .enable     (load_slot1),
    .test_enable(scan_en),
    .gated_clk  (slot1_clk)
  );
  always_ff @(posedge slot1_clk) begin
    out_data1 <= slot1_data;
    out_first[1] <= slot1_first;
    out_last[1] <= slot1_last;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      write_phase <= 1'b0;
      side_head <= '0;
      side_tail <= '0;
      side_count <= '0;
      flight_word <= '0;
      held_word <= '0;
      out_valid <= '0;
      after_last <= 1'b1;
    end else begin
      write_phase <= !write_phase;
      write_index <= write_index + {8'd0, word_valid};
      if (write_now) begin
        write_pointer <= write_pointer + {7'd0, stage_count};
      end
      read_pointer <= read_pointer + {7'd0, read_count};
      side_tail <= side_tail + {2'd0, side_push};
      side_head <= side_head + {2'd0, side_pop};
      side_count <= side_count + {3'd0, side_push} - {3'd0, side_pop};

      // Reads land in the read registers one cycle after they leave flight
      flight_word[read_pointer[0]] <= read_now;
      flight_word[!read_pointer[0]] <= read_count == 2'd2;
      flight_last[read_pointer[0]] <= first_last;
      flight_last[!read_pointer[0]] <= second_last;
      flight_first_bank <= read_pointer[0];

      // Held words leave in order, landing words join behind them
      held_word <= remaining | flight_word;
      for (int b = 0; b < 2; b++) begin
        if (!remaining[b]) begin
          held_last[b] <= flight_last[b];
        end
      end
      if (remaining == 2'b00) begin
        held_first_bank <= flight_first_bank;
      end else if (!remaining[held_first_bank]) begin
        held_first_bank <= second_bank;
      end

      out_valid <= {slot1_valid, slot0_valid};
      if (moved != 2'd0) begin
        after_last <= (moved == 2'd2) ? held_second_last : held_first_last;
      end
    end
  end

  // Port from registers
  assign syn_valid = out_valid[0] && core_rst_n;
  assign syn_data = out_data0;
  assign syn_first = out_first[0];
  assign syn_last = out_last[0];
  assign block_sent = consume && out_last[0];

  // Room left in the banks and the write stage
  logic [8:0] occupancy;
  assign occupancy = write_index - read_pointer;
  assign free_words = 9'd256 - occupancy;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (occupancy <= 9'd256);
      assert (stage_count != 2'd2 || !word_valid || write_now);
      assert (side_count < 4'd8 || !side_push || side_pop);
      assert (!(first_last && second_last && read_count == 2'd2));
      assert ((flight_word & remaining) == 2'b00);
    end
  end

endmodule
