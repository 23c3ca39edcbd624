// Pixel buffer

module pcc_pixel_buffer
  import pcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // Beat writes from the ingress
  input  logic                 write_valid,
  input  logic [3:0]           write_slot,
  input  logic [2:0]           write_beat,
  input  logic [BEAT_BITS-1:0] write_data,

  // Lane reads from the engine
  input  logic                 read_enable,
  input  logic [3:0]           read_slot,
  input  logic [2:0]           read_beat,
  output logic [BEAT_BITS-1:0] read_data
);

  localparam int WORD_BITS = 256;

  logic [5:0]             write_address;
  logic [5:0]             read_address;
  logic                   read_bank_stage;
  logic [BEAT_PIXELS-1:0] read_bank_select;
  logic [1:0]             bank_read;
  logic [1:0]             incoming;
  logic [1:0]             hold_incoming;
  logic [1:0]             pending_valid;
  logic [1:0]             bank_write;
  logic [1:0]             pending_clk;
  logic [5:0]             pending_address [2];
  logic [BEAT_BITS-1:0]   pending_data [2];
  logic [5:0]             bank_address [2];
  logic [BEAT_BITS-1:0]   bank_wdata [2];
  logic [WORD_BITS-1:0]   bank_rdata [2];

  assign write_address = {write_slot, write_beat[2:1]};
  assign read_address = {read_slot, read_beat[2:1]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [5:0]           held_address;
    logic [BEAT_BITS-1:0] held_data;

    // Give reads the bank and hold a write in its bank's skid entry
    assign bank_read[bank] = read_enable & (read_beat[0] == bank[0]);
    assign incoming[bank] = write_valid & (write_beat[0] == bank[0]);
    assign hold_incoming[bank] = incoming[bank] & (bank_read[bank] | pending_valid[bank]);
    assign bank_write[bank] = ~bank_read[bank] & (pending_valid[bank] | incoming[bank]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        pending_valid[bank] <= 1'b0;
      end else begin
        pending_valid[bank] <= hold_incoming[bank] | (pending_valid[bank] & bank_read[bank]);
      end
    end

    // A beat that finds its bank read and its entry full is the first beat
    // of a block that cuts the one in the same slot. The waiting beat
    // belongs to the discarded block and is overwritten.
    always_ff @(posedge clk) begin
      if (core_rst_n && pending_valid[bank] && bank_read[bank] && incoming[bank]) begin
        assert (write_beat == 3'd0 && pending_address[bank][5:2] == write_slot)
        else $error("pixel buffer skid overflow in bank %0d", bank);
      end
    end

    pcc_clock_gate u_pending_gate (
      .clk        (clk),
      .enable     (hold_incoming[bank]),
      .test_enable(scan_en),
      .gated_clk  (pending_clk[bank])
    );

    always_ff @(posedge pending_clk[bank]) begin
      held_address <= write_address;
      held_data <= write_data;
    end

    assign pending_address[bank] = held_address;
    assign pending_data[bank] = held_data;

    // Drive the bank
    always_comb begin
      bank_address[bank] = write_address;
      bank_wdata[bank] = write_data;
      if (pending_valid[bank]) begin
        bank_address[bank] = pending_address[bank];
        bank_wdata[bank] = pending_data[bank];
      end
      if (bank_read[bank]) begin
        bank_address[bank] = read_address;
      end
    end

    pcc_sram_64x256 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (bank_read[bank] | bank_write[bank]),
      .write  (bank_write[bank]),
      .addr   (bank_address[bank]),
      .wdata  ({{(WORD_BITS - BEAT_BITS){1'b0}}, bank_wdata[bank]}),
      .rdata  (bank_rdata[bank])
    );
  end

  // Select the bank that was read two cycles ago. The select is copied for
  // each pixel and kept apart, since one register driving all 240
  // multiplexers took most of the cycle in synthesis.
  always_ff @(posedge clk) begin
    read_bank_stage <= read_beat[0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    read_bank_select <= {BEAT_PIXELS{read_bank_stage}};
  end

  for (genvar pixel = 0; pixel < BEAT_PIXELS; pixel++) begin : g_select
    assign read_data[PIXEL_BITS*pixel +: PIXEL_BITS] = read_bank_select[pixel] ? bank_rdata[1][PIXEL_BITS*pixel +: PIXEL_BITS] : bank_rdata[0][PIXEL_BITS*pixel +: PIXEL_BITS];
  end

endmodule
