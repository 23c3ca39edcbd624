// Distance unit input toggles

module pcc_operand_monitor
  import pcc_pkg::*;
(
  input logic                  operand_open,
  input logic [PIXEL_BITS-1:0] operand,
  input logic [PIXEL_BITS-1:0] entry_copy,
  input logic                  distance_enable
);

  timeunit 1ns;
  timeprecision 1ps;

`ifdef PCC_AREA_RECOVERY
  localparam string FORM = "isolation";
`else
  localparam string FORM = "register";
`endif

  real                   from_ns;
  int                    cycles;
  int                    sampled = 0;
  bit                    started = 1'b0;
  bit                    done = 1'b0;
  logic [PIXEL_BITS-1:0] last_operand;
  logic [PIXEL_BITS-1:0] last_entry;
  longint                operand_toggles = 0;
  longint                entry_toggles = 0;
  int                    open_cycles = 0;
  int                    distance_cycles = 0;

  // Sample on the falling edge of the bench's free-running core clock
  // The unit's own clock is the engine's gated clock, which stops while idle, and every input of the unit
  // changes only after a rising edge, so one sample a cycle sees every settled change.
  initial begin
    if ($value$plusargs("toggle_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("toggle_cycles=%d", cycles)) $fatal(1, "toggle_from_ns given without toggle_cycles");

      // Wait for the start marker, then take the first sample as the reference
      #(from_ns);
      @(negedge pcc_tb.clk);
      last_operand = operand;
      last_entry = entry_copy;
      started = 1'b1;

      // Count the bits that changed since the previous cycle
      while (sampled < cycles) begin
        @(negedge pcc_tb.clk);
        operand_toggles += $countones(operand ^ last_operand);
        entry_toggles += $countones(entry_copy ^ last_entry);
        open_cycles += int'(operand_open);
        distance_cycles += int'(distance_enable);
        last_operand = operand;
        last_entry = entry_copy;
        sampled++;
      end

      done = 1'b1;
      $display("TOGGLES %m %s from_ns %0.1f cycles %0d operand %0d entry_copy %0d open %0d distance_enable %0d",
               FORM, from_ns, sampled, operand_toggles, entry_toggles, open_cycles, distance_cycles);
    end
  end

  // Report a window that the run ended inside
  final begin
    if (started && !done)
      $display("TOGGLES %m window cut short at %0d of %0d cycles", sampled, cycles);
  end

endmodule

`ifdef PCC_AREA_RECOVERY
bind pcc_distance_unit pcc_operand_monitor operand_monitor (
  .operand_open   (operand_live),
  .operand        (operand),
  .entry_copy     (entry_copy),
  .distance_enable(distance_enable)
);
`else
bind pcc_distance_unit pcc_operand_monitor operand_monitor (
  .operand_open   (operand_enable),
  .operand        (operand),
  .entry_copy     (entry_copy),
  .distance_enable(distance_enable)
);
`endif
