// Output FIFO and syntax port

module pcc_output_fifo (
  input  logic        free_clk,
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

  // Count words modulo 512
  logic [8:0]  write_index;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [7:1]  next_write_address;
  logic [7:0]  next_read_word;
  logic        write_phase;

  // Stage two words, one per bank
  logic [63:0] stage_word [2];
  logic [1:0]  stage_count;
  logic        write_now;
  assign stage_count = write_index[1:0] - write_pointer[1:0];
  assign write_now = write_phase && stage_count != 2'd0;
  assign next_write_address = write_pointer[7:1] + {6'd0, write_pointer[0]};

  // Take words through a select rather than a gate, since the packer
  // decides late in its cycle whether a word is out
  for (genvar b = 0; b < 2; b++) begin : g_stage
    logic [63:0] stage_register;
    always_ff @(posedge clk) begin
      if (word_valid && write_index[0] == b[0]) begin
        stage_register <= word;
      end
    end
    assign stage_word[b] = stage_register;
  end

  // Queue block ends, the oldest apart
  logic [7:0] side_entry [SIDE_DEPTH];
  logic [7:0] side_first;
  logic [2:0] side_head;
  logic [2:0] side_tail;
  logic [3:0] side_count;
  logic       side_push;
  logic       side_pop;
  logic [2:0] side_following;
  assign side_push = word_valid && word_last;
  assign side_following = side_head + 3'd1;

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

  // Update the oldest without a gate, since a pop is known late in its cycle
  always_ff @(posedge clk) begin
    if (side_pop && side_count > 4'd1) begin
      side_first <= side_entry[side_following];
    end else if (side_push && (side_count == 4'd0 || side_pop)) begin
      side_first <= write_index[7:0];
    end
  end

  // Track words on their way out
  logic [1:0]  flight_word;
  logic [1:0]  flight_last;
  logic        flight_first_bank;
  logic [1:0]  held_word;
  logic [1:0]  held_last;
  logic        held_first_bank;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_first;
  logic        port_last;
  logic        queue_valid;
  logic [63:0] queue_data;
  logic        queue_first;
  logic        queue_last;
  logic        after_last;
  logic [2:0]  downstream;

  // Read up to two words that fit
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

  // Mark last words as they are read
  logic first_last;
  logic second_last;
  assign first_last = side_count != 4'd0 && side_first == read_pointer[7:0];
  assign second_last = side_count != 4'd0 && side_first == next_read_word && read_count == 2'd2;
  assign side_pop = read_now && (first_last || second_last);

  // Put word w in bank w[0] at w[7:1]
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
      .clk   (free_clk),
      .enable(bank_write || bank_read),
      .write (bank_write),
      .addr  (bank_address),
      .wdata (stage_word[b]),
      .rdata (read_data[b])
    );
  end

  // Order the held words
  logic [1:0]  held_count;
  logic        second_bank;
  logic [63:0] held_first_data;
  logic [63:0] held_second_data;
  logic        held_first_last;
  logic        held_second_last;
  assign held_count = {1'b0, held_word[0]} + {1'b0, held_word[1]};
  assign second_bank = !held_first_bank;
  assign held_first_data = read_data[held_first_bank];
  assign held_second_data = read_data[second_bank];
  assign held_first_last = held_last[held_first_bank];
  assign held_second_last = held_last[second_bank];

  // Work out the next state with the port word kept (0) and taken (1), and let
  // the ready input pick one at the very end, since it arrives late
  logic [1:0]  kept [2];
  logic [1:0]  moved [2];
  logic [1:0]  next_valid [2];
  logic [63:0] next_data0 [2];
  logic [63:0] next_data1 [2];
  logic [1:0]  next_first [2];
  logic [1:0]  next_last [2];
  logic [1:0]  remaining [2];
  logic        next_after_last [2];
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      kept[x] = {1'b0, port_valid} + {1'b0, queue_valid};
      if (x == 1 && port_valid) begin
        kept[x] = kept[x] - 2'd1;
      end
      moved[x] = (held_count > 2'd2 - kept[x]) ? 2'd2 - kept[x] : held_count;

      // Fill slot 0
      next_valid[x][0] = kept[x] != 2'd0 || moved[x] != 2'd0;
      if (x == 0 && port_valid) begin
        next_data0[x] = port_data;
        next_first[x][0] = port_first;
        next_last[x][0] = port_last;
      end else if (x == 1 && queue_valid) begin
        next_data0[x] = queue_data;
        next_first[x][0] = queue_first;
        next_last[x][0] = queue_last;
      end else begin
        next_data0[x] = held_first_data;
        next_first[x][0] = after_last;
        next_last[x][0] = held_first_last;
      end

      // Fill slot 1
      if (kept[x] == 2'd2) begin
        next_valid[x][1] = 1'b1;
        next_data1[x] = queue_data;
        next_first[x][1] = queue_first;
        next_last[x][1] = queue_last;
      end else if (kept[x] == 2'd1) begin
        next_valid[x][1] = moved[x] != 2'd0;
        next_data1[x] = held_first_data;
        next_first[x][1] = after_last;
        next_last[x][1] = held_first_last;
      end else begin
        next_valid[x][1] = moved[x] == 2'd2;
        next_data1[x] = held_second_data;
        next_first[x][1] = held_first_last;
        next_last[x][1] = held_second_last;
      end

      // Keep the unmoved held words
      remaining[x] = held_word;
      if (moved[x] != 2'd0) begin
        remaining[x][held_first_bank] = 1'b0;
      end
      if (moved[x] == 2'd2) begin
        remaining[x][second_bank] = 1'b0;
      end
      next_after_last[x] = after_last;
      if (moved[x] == 2'd1) begin
        next_after_last[x] = held_first_last;
      end else if (moved[x] == 2'd2) begin
        next_after_last[x] = held_second_last;
      end
    end
  end

  // Load the output register every cycle. Slot 0 drives the port from the
  // free clock, so that no gate delay adds to the output time.
  logic take;
  assign take = syn_ready;
  always_ff @(posedge free_clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= next_valid[take][0];
    end
    port_data <= next_data0[take];
    port_first <= next_first[take][0];
    port_last <= next_last[take][0];
  end
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= next_valid[take][1];
    end
    queue_data <= next_data1[take];
    queue_first <= next_first[take][1];
    queue_last <= next_last[take][1];
  end

  // Update the control
  logic [1:0] next_remaining;
  assign next_remaining = remaining[take];
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      write_phase <= 1'b0;
      downstream <= '0;
      side_head <= '0;
      side_tail <= '0;
      side_count <= '0;
      flight_word <= '0;
      held_word <= '0;
      after_last <= 1'b1;
    end else begin
      write_phase <= !write_phase;
      write_index <= write_index + {8'd0, word_valid};
      if (write_now) begin
        write_pointer <= write_pointer + {7'd0, stage_count};
      end
      read_pointer <= read_pointer + {7'd0, read_count};
      downstream <= downstream + {1'b0, read_count} - {2'b00, take && port_valid};
      side_tail <= side_tail + {2'd0, side_push};
      side_head <= side_head + {2'd0, side_pop};
      side_count <= side_count + {3'd0, side_push} - {3'd0, side_pop};

      // Land reads a cycle later
      flight_word[read_pointer[0]] <= read_now;
      flight_word[!read_pointer[0]] <= read_count == 2'd2;
      flight_last[read_pointer[0]] <= first_last;
      flight_last[!read_pointer[0]] <= second_last;
      flight_first_bank <= read_pointer[0];

      // Queue landing words behind held ones
      held_word <= next_remaining | flight_word;
      for (int b = 0; b < 2; b++) begin
        if (!next_remaining[b]) begin
          held_last[b] <= flight_last[b];
        end
      end
      if (next_remaining == 2'b00) begin
        held_first_bank <= flight_first_bank;
      end else if (!next_remaining[held_first_bank]) begin
        held_first_bank <= second_bank;
      end
      after_last <= next_after_last[take];
    end
  end

  // Drive the port from registers
  assign syn_valid = port_valid && core_rst_n;
  assign syn_data = port_data;
  assign syn_first = port_first;
  assign syn_last = port_last;

  // Report block ends a cycle late, keeping the ready input off the admission
  always_ff @(posedge free_clk) begin
    if (!core_rst_n) begin
      block_sent <= 1'b0;
    end else begin
      block_sent <= syn_ready && port_valid && port_last;
    end
  end

  // Report the room left
  logic [8:0] occupancy;
  assign occupancy = write_index - read_pointer;
  assign free_words = 9'd256 - occupancy;

  // Check the invariants
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (occupancy <= 9'd256);
      assert (stage_count != 2'd2 || !word_valid || write_now);
      assert (side_count < 4'd8 || !side_push || side_pop);
      assert (!(first_last && second_last && read_count == 2'd2));
      assert ((flight_word & next_remaining) == 2'b00);
      assert (downstream == {2'b00, flight_word[0]} + {2'b00, flight_word[1]} + {2'b00, held_word[0]} + {2'b00, held_word[1]} + {2'b00, port_valid} + {2'b00, queue_valid});
    end
  end

endmodule
