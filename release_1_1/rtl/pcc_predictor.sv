// Recent-color predictor

module pcc_predictor
  import pcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // Lookup of one palette color
  input  logic [PIXEL_BITS-1:0] operand,
  output logic                  match_found,
  output logic [4:0]            match_position,

  // List updates
  input  logic                  clear,
  input  logic                  update,
  input  logic [2:0]            update_position,
  input  logic [4:0]            update_last
);

  localparam int DEPTH = 32;

  logic [PIXEL_BITS-1:0] color [DEPTH];
  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      moving;
  logic [DEPTH-1:0]      next_valid;

  // Select the entries that move
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      moving[i] = update && i >= int'(update_position) && i <= int'(update_last);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    pcc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (moving[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [PIXEL_BITS-1:0] color_register;
    if (i == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        color_register <= operand;
      end
      assign next_valid[i] = 1'b1;
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        if (update_position == i[2:0] && i < ENTRIES) begin
          color_register <= operand;
        end else begin
          color_register <= color[i-1];
        end
      end
      assign next_valid[i] = (update_position == i[2:0] && i < ENTRIES) || valid[i-1];
    end
    assign color[i] = color_register;
  end

  // Update the valid flags
  logic valid_clk;
  pcc_clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (!core_rst_n || clear || update),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );
  always_ff @(posedge valid_clk) begin
    if (!core_rst_n || clear) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (moving[i]) begin
          valid[i] <= next_valid[i];
        end
      end
    end
  end

  // Compare every entry
  logic [DEPTH-1:0] equal;
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      equal[i] = valid[i] && color[i] == operand;
    end
  end
  assign match_found = |equal;

  // Encode the match, unique since the colors are distinct
  always_comb begin
    match_position = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (equal[i]) begin
        match_position = match_position | i[4:0];
      end
    end
  end

  // Check the invariants
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(clear && update));
      assert ($onehot0(equal));
    end
  end

endmodule
