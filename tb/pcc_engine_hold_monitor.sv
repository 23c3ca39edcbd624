// Engine gate hold monitor

package pcc_engine_hold_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    GATE_UNREAD,
    GATE_TOP,
    GATE_BELOW,
    GATE_FREE,
    GATE_UNLISTED
  } gate_kind_t;

  localparam int REPORT_LIMIT = 5;

  // Structure list, by instance path below the top
  gate_kind_t      listed_kind[string];
  string           top_scope;
  bit              list_ready = 1'b0;

  // Rising edges of clk and of the engine gate's output
  longint unsigned clk_edges = 0;
  longint unsigned engine_edges = 0;

  // Set at the first cycle in which the synchronized core reset is seen asserted
  bit              armed = 1'b0;
  longint unsigned armed_edge = 0;

  // Edges at which the gate is open for the hold alone, no term true, four slots by edge number
  // Each slot is written one cycle ahead and read one cycle after, so readers at the same falling edge
  // never meet the writer.
  longint unsigned hold_only_edge[4] = '{default: 0};

  // Property 2 and the structure, summed over the gates
  int              gates_top = 0;
  int              gates_below = 0;
  int              gates_free = 0;
  int              gates_unlisted = 0;
  int              free_confirmed = 0;
  longint unsigned gate_cycles = 0;
  int              gate_violations = 0;
  realtime         gate_first_ns = -1.0;
  int              structure_violations = 0;
  int              gate_reports = 0;
  int              structure_reports = 0;

  function automatic longint unsigned fold(longint unsigned digest, logic [127:0] value);
    for (int word = 0; word < 2; word++) begin
      digest ^= 64'(value[64*word +: 64]);
      digest *= 64'h0000_0100_0000_01b3;
      digest ^= digest >> 29;
    end
    return digest;
  endfunction

  // Cut a scope name where one of the bound instances begins
  // %m inside a block that declares variables names the block too, so the cut is made at the instance.
  function automatic string parent_scope(string scope, string name);
    for (int i = scope.len() - name.len() - 1; i > 0; i--)
      if (scope.substr(i, i + name.len()) == {".", name}) return scope.substr(0, i - 1);
    return scope;
  endfunction

  function automatic string show_ns(realtime at);
    return at < 0.0 ? "none" : $sformatf("%0.3f", at);
  endfunction

endpackage


// One per clock gate: its enable while the engine gate is closed, and its own input clock
module pcc_engine_hold_gate_probe
  import pcc_engine_hold_pkg::*;
(
  input logic clk,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  gate_kind_t      kind = GATE_UNREAD;
  string           path;
  longint unsigned input_edges = 0;
  longint unsigned input_edges_sampled = 0;
  longint unsigned engine_edges_sampled = 0;
  logic            enable_sampled;
  bit              sampled = 1'b0;
  bit              confirmed = 1'b0;

  function automatic void classify(string scope);
    scope = parent_scope(scope, "engine_hold_probe");
    path = scope;
    if (scope.len() > top_scope.len() && scope.substr(0, top_scope.len()) == {top_scope, "."})
      path = scope.substr(top_scope.len() + 1, scope.len() - 1);
    if (listed_kind.exists(path)) kind = listed_kind[path];
    else kind = GATE_UNLISTED;
    case (kind)
      GATE_TOP: gates_top++;
      GATE_BELOW: gates_below++;
      GATE_FREE: gates_free++;
      default: begin
        gates_unlisted++;
        structure_violations++;
        $display("ENGINE HOLD VIOLATION structure: gate %s is not in the structure list", path);
      end
    endcase
  endfunction

  always @(posedge clk) input_edges++;

  // Judge the cycle of the rising edge just passed, then sample for the next one
  // Sample on the falling edge of the bench's free-running core clock, as the gate's own clock may stop.
  // Enables and terms change only after a rising edge of clk, and the bench drives its inputs in the
  // high phase, so the value at the falling edge is the one that the gate's latch holds at the next rise.
  always @(negedge pcc_tb.clk) begin
    if (kind == GATE_UNREAD && list_ready) classify($sformatf("%m"));
    if (sampled && armed && clk_edges > armed_edge && engine_edges == engine_edges_sampled) begin
      if (kind == GATE_BELOW) begin
        gate_cycles++;
        if (enable_sampled !== 1'b0) begin
          gate_violations++;
          if (gate_first_ns < 0.0) gate_first_ns = $realtime;
          if (gate_reports++ < REPORT_LIMIT)
            $display("ENGINE HOLD VIOLATION property 2 at %0.3f ns: %s enable %b while u_engine_gate passed no edge",
                     $realtime, path, enable_sampled);
        end
        if (input_edges != input_edges_sampled) begin
          structure_violations++;
          if (structure_reports++ < REPORT_LIMIT)
            $display("ENGINE HOLD VIOLATION structure at %0.3f ns: %s, counted below u_engine_gate, took a clock edge while u_engine_gate passed none",
                     $realtime, path);
        end
      end else if (kind == GATE_FREE && !confirmed && input_edges != input_edges_sampled) begin
        confirmed = 1'b1;
        free_confirmed++;
      end
    end
    enable_sampled = enable;
    input_edges_sampled = input_edges;
    engine_edges_sampled = engine_edges;
    sampled = 1'b1;
  end

endmodule


// One in the top: the engine gate against the rule, the summary and the output digests
module pcc_engine_hold_monitor
  import pcc_engine_hold_pkg::*;
(
  input logic        clk,
  input logic        gated_clk,
  input logic        core_rst_n,
  input logic        ingress_empty,
  input logic        engine_idle,
  input logic        coder_idle,
  input logic        syn_valid,
  input logic        cache_ready,
  input logic        config_busy,
  input logic        pix_ready,
  input logic [63:0] syn_data,
  input logic        syn_first,
  input logic        syn_last,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [16:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

`ifdef ENGINE_HOLD_CYCLES
  localparam int HOLD = `ENGINE_HOLD_CYCLES;
`else
  localparam int HOLD = 8;
`endif
  localparam int TERMS = 7;
  localparam int NEVER = 1 << 20;

  string           test_name = "workload";
  string           list_file;
  realtime         armed_ns = -1.0;
  int              age[TERMS];
  bit              pending = 1'b0;
  bit              required = 1'b0;
  longint unsigned engine_edges_sampled = 0;
  longint unsigned cycles = 0;
  longint unsigned required_cycles = 0;
  longint unsigned closed_cycles = 0;
  longint unsigned open_beyond = 0;
  int              violations = 0;
  realtime         first_ns = -1.0;
  longint unsigned samples = 0;
  longint unsigned pix_digest = 64'hcbf2_9ce4_8422_2325;
  longint unsigned syn_digest = 64'hcbf2_9ce4_8422_2325;
  longint unsigned reg_digest = 64'hcbf2_9ce4_8422_2325;
  longint unsigned scan_digest = 64'hcbf2_9ce4_8422_2325;

  function automatic string term_name(int term);
    case (term)
      0: return "~core_rst_n";
      1: return "~ingress_empty";
      2: return "~engine_idle";
      3: return "~coder_idle";
      4: return "syn_valid";
      5: return "~cache_ready";
      default: return "config_busy";
    endcase
  endfunction

  // Read the structure list, a gate a line: its kind, its path and the gate or port that clocks it
  initial begin
    int    file;
    string line;
    string kind;
    string path;
    string source;
    for (int term = 0; term < TERMS; term++) age[term] = NEVER;
    void'($value$plusargs("test=%s", test_name));
    top_scope = parent_scope($sformatf("%m"), "engine_hold_monitor");
    if (!$value$plusargs("engine_hold_gates=%s", list_file))
      $fatal(1, "engine hold: no structure list given (+engine_hold_gates=FILE)");
    file = $fopen(list_file, "r");
    if (file == 0) $fatal(1, "engine hold: cannot read the structure list %s", list_file);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %s %s", kind, path, source) != 3) $fatal(1, "engine hold: bad line in %s: %s", list_file, line);
      if (kind == "top") listed_kind[path] = GATE_TOP;
      else if (kind == "below") listed_kind[path] = GATE_BELOW;
      else if (kind == "free") listed_kind[path] = GATE_FREE;
      else $fatal(1, "engine hold: unknown kind in %s: %s", list_file, line);
    end
    $fclose(file);
    if (listed_kind.num() == 0) $fatal(1, "engine hold: the structure list %s is empty", list_file);
    list_ready = 1'b1;
  end

  always @(posedge clk) clk_edges++;
  always @(posedge gated_clk) engine_edges++;

  // Judge the cycle of the rising edge just passed, then sample the terms for the next one
  always @(negedge clk) begin
    logic [TERMS-1:0] terms;
    int               latest;
    bit               passed;

    if (pending) begin
      passed = engine_edges != engine_edges_sampled;
      cycles++;
      if (!passed) closed_cycles++;
      if (required) begin
        required_cycles++;
        if (!passed) begin
          violations++;
          if (first_ns < 0.0) first_ns = $realtime;
          latest = 0;
          for (int term = 1; term < TERMS; term++) if (age[term] < age[latest]) latest = term;
          if (violations <= REPORT_LIMIT)
            $display("ENGINE HOLD VIOLATION property 1 at %0.3f ns: u_engine_gate passed no edge, %s was true %0d cycles before (hold %0d)",
                     $realtime, term_name(latest), age[latest], HOLD);
        end
      end else if (passed) begin
        open_beyond++;
      end
    end

    // Count unknown as true, so that an unknown term asks for an edge
    terms = {config_busy !== 1'b0, cache_ready !== 1'b1, syn_valid !== 1'b0, coder_idle !== 1'b1,
             engine_idle !== 1'b1, ingress_empty !== 1'b1, core_rst_n !== 1'b1};
    if (!armed && core_rst_n === 1'b0) begin
      armed = 1'b1;
      armed_edge = clk_edges;
      armed_ns = $realtime;
    end
    if (armed) begin
      required = 1'b0;
      for (int term = 0; term < TERMS; term++) begin
        if (terms[term]) age[term] = 0;
        else if (age[term] < NEVER) age[term]++;
        if (age[term] <= HOLD) required = 1'b1;
      end
      hold_only_edge[(clk_edges + 1) % 4] = (required && terms == '0) ? clk_edges + 1 : 0;
      pending = 1'b1;

      // Fold every output port into its digest
      samples++;
      pix_digest = fold(pix_digest, 128'(pix_ready));
      syn_digest = fold(syn_digest, {61'd0, syn_valid, syn_first, syn_last, syn_data});
      reg_digest = fold(reg_digest, {95'd0, reg_ack, reg_rdata});
      scan_digest = fold(scan_digest, 128'(scan_out));
    end
    engine_edges_sampled = engine_edges;
  end

  final begin
    if (gates_top + gates_below + gates_free != listed_kind.num()) begin
      structure_violations++;
      $display("ENGINE HOLD VIOLATION structure: %0d gates listed, %0d of them found in the design",
               listed_kind.num(), gates_top + gates_below + gates_free);
    end
    $display("ENGINE HOLD OUTPUTS test=%s samples=%0d pix=%016h syn=%016h reg=%016h scan=%016h",
             test_name, samples, pix_digest, syn_digest, reg_digest, scan_digest);
    $write("ENGINE HOLD SUMMARY test=%s hold=%0d armed_ns=%s cycles=%0d required=%0d closed=%0d beyond=%0d ",
           test_name, HOLD, show_ns(armed_ns), cycles, required_cycles, closed_cycles, open_beyond);
    $write("violations=%0d first_violation_ns=%s listed=%0d top=%0d gates_below=%0d gates_free=%0d ",
           violations, show_ns(first_ns), listed_kind.num(), gates_top, gates_below, gates_free);
    $display("free_confirmed=%0d unlisted=%0d gate_cycles=%0d gate_violations=%0d gate_first_violation_ns=%s structure_violations=%0d",
             free_confirmed, gates_unlisted, gate_cycles, gate_violations, show_ns(gate_first_ns), structure_violations);
    if (violations != 0 || gate_violations != 0 || structure_violations != 0)
      $error("engine hold: %0d violations of property 1, %0d of property 2, %0d of the structure",
             violations, gate_violations, structure_violations);
  end

endmodule


bind pcc pcc_engine_hold_monitor engine_hold_monitor (
  .clk          (clk),
  .gated_clk    (u_engine_gate.gated_clk),
  .core_rst_n   (core_rst_n),
  .ingress_empty(ingress_empty),
  .engine_idle  (engine_idle),
  .coder_idle   (coder_idle),
  .syn_valid    (syn_valid),
  .cache_ready  (cache_ready),
  .config_busy  (config_busy),
  .pix_ready    (pix_ready),
  .syn_data     (syn_data),
  .syn_first    (syn_first),
  .syn_last     (syn_last),
  .reg_ack      (reg_ack),
  .reg_rdata    (reg_rdata),
  .scan_out     (scan_out)
);

bind pcc_clock_gate pcc_engine_hold_gate_probe engine_hold_probe (
  .clk   (clk),
  .enable(enable)
);
