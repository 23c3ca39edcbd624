// Core half of the configuration transfer

module pcc_config_core
  import pcc_pkg::*;
(
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  // Transfer from the register file
  input  logic          config_request,
  input  logic          cache_ready,
  input  core_config_t  config_transfer,
  output logic          config_done,
  output logic          need_config,

  // Copy in force
  output logic          config_loaded,
  output logic          control_enable,
  output block_config_t block_config,
  input  logic          first_beat_taken,

  // Status towards the register file
  input  logic          ingress_empty,
  input  logic          coder_idle,
  output logic          status_idle
);

  logic          request_synced;
  logic          load;
  logic          copy_clk;
  logic          clear_pending;
  core_config_t  copy;

  pcc_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (config_request),
    .q    (request_synced)
  );

  // Load once per request, then answer it
  // No transfer completes before the color cache sweep after reset has ended.
  assign load = request_synced & ~config_done & cache_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_done <= 1'b0;
      config_loaded <= 1'b0;
      need_config <= 1'b1;
    end else begin
      config_done <= request_synced & (config_done | cache_ready);
      if (load) begin
        config_loaded <= 1'b1;
        need_config <= 1'b0;
      end
    end
  end

  // Take the whole set from the holding register
  pcc_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= config_transfer;
  end

  // Hold a cache clear until a block takes it. A block that starts in the
  // cycle of a load takes the state from before the load.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_pending <= 1'b0;
    end else if (load && config_transfer.block.cache_clear) begin
      clear_pending <= 1'b1;
    end else if (first_beat_taken) begin
      clear_pending <= 1'b0;
    end
  end

  // Present the copy to the ingress
  assign control_enable = copy.enable;

  always_comb begin
    block_config = copy.block;
    block_config.cache_clear = clear_pending;
  end

  // Register the idle flag for its synchronizer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= ingress_empty & coder_idle;
    end
  end

endmodule
