// Register file

module pcc_regfile
  import pcc_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Configuration transfer, requesting half
  output logic         config_request,
  output core_config_t config_transfer,
  input  logic         config_done,
  input  logic         need_config,

  // Core status, still on clk
  input  logic         core_rst_n,
  input  logic         status_idle,
  input  logic [7:0]   dropped_gray
);

  // Register addresses
  localparam logic [5:0] ADDRESS_ID               = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL          = 6'h01;
  localparam logic [5:0] ADDRESS_SEED_THRESHOLD   = 6'h02;
  localparam logic [5:0] ADDRESS_ESCAPE_THRESHOLD = 6'h03;
  localparam logic [5:0] ADDRESS_ESCAPE_SHIFT     = 6'h04;
  localparam logic [5:0] ADDRESS_MAX_PASSES       = 6'h05;
  localparam logic [5:0] ADDRESS_STATUS           = 6'h06;
  localparam logic [5:0] ADDRESS_DROPPED          = 6'h07;
  localparam logic [5:0] ADDRESS_REVISION         = 6'h08;

  localparam logic [31:0] IDENTITY = {24'h504343, 8'(LANES)};

  // Metal revision of the layout: 0 at release 1.0, 1 at release 1.1
  localparam logic [7:0] METAL_REVISION = 8'd1;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_READ,
    PORT_WRITE_LOAD,
    PORT_WRITE_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_state_t;

  port_state_t      port_state;
  handshake_state_t handshake_state;

  logic        request_armed;
  logic        start;
  logic        config_write;
  logic        config_clk;
  logic        control_enable;
  logic        escape_enable;
  logic        copy_above_enable;
  logic        cache_enable;
  logic        clear_request;
  logic [11:0] seed_threshold;
  logic [11:0] escape_threshold;
  logic [3:0]  escape_shift;
  logic [2:0]  max_passes;
  logic [3:0]  shift_written;
  logic [2:0]  passes_written;
  logic        done_synced;
  logic        need_synced;
  logic        idle_synced;
  logic        core_running;
  logic [7:0]  dropped_synced;
  logic [7:0]  dropped_count;
  logic        send_pending;
  logic        handshake_free;
  logic        load;
  logic        load_clk;
  logic        complete;
  logic        config_busy;
  logic        ack_register;
  logic        read_clk;
  logic [31:0] read_value;

  // Synchronize the core side
  pcc_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    ({config_done, need_config, status_idle, core_rst_n}),
    .q    ({done_synced, need_synced, idle_synced, core_running})
  );

  pcc_sync #(
    .WIDTH(8)
  ) u_dropped_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (dropped_gray),
    .q    (dropped_synced)
  );

  // Arm on a low request, so that a request held through a reset is not
  // taken again. The flag has no reset, so that a request raised as the
  // reset ends is still taken.
  always_ff @(posedge reg_clk) begin
    if (!reg_req) begin
      request_armed <= 1'b1;
    end else if (start) begin
      request_armed <= 1'b0;
    end
  end

  assign start = reg_rst_n & reg_req & request_armed & (port_state == PORT_IDLE);
  assign config_write = start & reg_write;

  // Port sequence
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            port_state <= reg_write ? PORT_WRITE_LOAD : PORT_READ;
          end
        end
        PORT_READ: begin
          port_state <= PORT_IDLE;
        end
        PORT_WRITE_LOAD: begin
          if (load) begin
            port_state <= PORT_WRITE_DONE;
          end
        end
        default: begin
          if (complete) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Clamp the written fields
  always_comb begin
    shift_written = reg_wdata[3:0];
    if (reg_wdata[3:0] > 4'd9) begin
      shift_written = 4'd9;
    end
    passes_written = reg_wdata[2:0];
    if (reg_wdata[2:0] == 3'd0) begin
      passes_written = 3'd1;
    end else if (reg_wdata[2:0] > 3'd4) begin
      passes_written = 3'd4;
    end
  end

  // Configuration registers
  pcc_clock_gate u_config_gate (
    .clk        (reg_clk),
    .enable     (config_write | ~reg_rst_n),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reg_rst_n) begin
      control_enable <= 1'b1;
      escape_enable <= 1'b1;
      copy_above_enable <= 1'b1;
      cache_enable <= 1'b1;
      seed_threshold <= 12'h040;
      escape_threshold <= 12'h100;
      escape_shift <= 4'd2;
      max_passes <= 3'd4;
    end else begin
      case (reg_addr)
        ADDRESS_CONTROL: begin
          control_enable <= reg_wdata[0];
          escape_enable <= reg_wdata[1];
          copy_above_enable <= reg_wdata[2];
          cache_enable <= reg_wdata[3];
        end
        ADDRESS_SEED_THRESHOLD: begin
          seed_threshold <= reg_wdata[11:0];
        end
        ADDRESS_ESCAPE_THRESHOLD: begin
          escape_threshold <= reg_wdata[11:0];
        end
        ADDRESS_ESCAPE_SHIFT: begin
          escape_shift <= shift_written;
        end
        ADDRESS_MAX_PASSES: begin
          max_passes <= passes_written;
        end
        default: begin
        end
      endcase
    end
  end

  // Hold a cache clear until a transfer carries it
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      clear_request <= 1'b0;
    end else if (config_write && reg_addr == ADDRESS_CONTROL && reg_wdata[4]) begin
      clear_request <= 1'b1;
    end else if (load) begin
      clear_request <= 1'b0;
    end
  end

  // Send the contents again once this reset ends
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      send_pending <= 1'b1;
    end else if (load) begin
      send_pending <= 1'b0;
    end
  end

  // Send after a write, after this reset, and while the core has no copy
  assign handshake_free = (handshake_state == HANDSHAKE_IDLE) & ~done_synced;
  assign load = reg_rst_n & handshake_free & (send_pending | need_synced | (port_state == PORT_WRITE_LOAD));
  assign complete = (handshake_state == HANDSHAKE_REQUEST) & done_synced;

  // Four-phase handshake
  // The request has a flop of its own, so the core's synchronizer samples one register and never a decode
  // of the state, which could glitch.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      handshake_state <= HANDSHAKE_IDLE;
      config_request <= 1'b0;
    end else begin
      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (load) begin
            handshake_state <= HANDSHAKE_REQUEST;
            config_request <= 1'b1;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (done_synced) begin
            handshake_state <= HANDSHAKE_RELEASE;
            config_request <= 1'b0;
          end
        end
        default: begin
          if (!done_synced) begin
            handshake_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // Holding register, kept through this reset so that the core never
  // loads a mix of two sets
  pcc_clock_gate u_load_gate (
    .clk        (reg_clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    config_transfer.enable <= control_enable;
    config_transfer.block.escape_enable <= escape_enable;
    config_transfer.block.copy_above_enable <= copy_above_enable;
    config_transfer.block.cache_enable <= cache_enable;
    config_transfer.block.cache_clear <= clear_request;
    config_transfer.block.seed_threshold <= seed_threshold;
    config_transfer.block.escape_threshold <= escape_threshold;
    config_transfer.block.escape_shift <= escape_shift;
    config_transfer.block.max_passes <= max_passes;
  end

  // Status and the dropped count
  assign config_busy = send_pending | need_synced | (port_state == PORT_WRITE_LOAD) | ~handshake_free;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      dropped_count[i] = ^(dropped_synced >> i);
    end
  end

  // Read multiplexer
  always_comb begin
    case (reg_addr)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_CONTROL: read_value = {28'd0, cache_enable, copy_above_enable, escape_enable, control_enable};
      ADDRESS_SEED_THRESHOLD: read_value = {20'd0, seed_threshold};
      ADDRESS_ESCAPE_THRESHOLD: read_value = {20'd0, escape_threshold};
      ADDRESS_ESCAPE_SHIFT: read_value = {28'd0, escape_shift};
      ADDRESS_MAX_PASSES: read_value = {29'd0, max_passes};
      ADDRESS_STATUS: read_value = {29'd0, ~core_running, config_busy, idle_synced};
      ADDRESS_DROPPED: read_value = {24'd0, dropped_count};
      ADDRESS_REVISION: read_value = {24'd0, METAL_REVISION};
      default: read_value = 32'd0;
    endcase
  end

  // Acknowledge a read one cycle after it starts, a write once loaded
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_register <= 1'b0;
    end else begin
      ack_register <= (port_state == PORT_READ) | ((port_state == PORT_WRITE_DONE) & complete);
    end
  end

  pcc_clock_gate u_read_gate (
    .clk        (reg_clk),
    .enable     (port_state == PORT_READ),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_value;
  end

  assign reg_ack = ack_register & reg_rst_n;

endmodule
