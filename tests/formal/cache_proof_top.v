// Free inputs of the cache proofs

module cache_proof_top (
  input clk
);

  reg first_step = 1'b1;
  always @(posedge clk) begin
    first_step <= 1'b0;
  end

  (* anyseq *) wire         core_rst_n;
  (* anyseq *) wire         sweep_start;
  (* anyseq *) wire [1:0]   buffer_full;
  (* anyseq *) wire [1:0]   buffer_escaped;
  (* anyseq *) wire [29:0]  slot_color;
  (* anyseq *) wire [3:0]   slot_count;
  (* anyseq *) wire [3:0]   slot_shift;
  (* anyseq *) wire         slot_cache_enable;
  (* anyseq *) wire         coder_wake;
  (* anyseq *) wire [127:0] shared_data;
  (* anyseq *) wire [127:0] own_data;

  cache_plant_proof proof (
    .clk              (clk),
    .first_step       (first_step),
    .core_rst_n       (core_rst_n),
    .sweep_start      (sweep_start),
    .buffer_full      (buffer_full),
    .buffer_escaped   (buffer_escaped),
    .slot_color       (slot_color),
    .slot_count       (slot_count),
    .slot_shift       (slot_shift),
    .slot_cache_enable(slot_cache_enable),
    .coder_wake       (coder_wake),
    .shared_data      (shared_data),
    .own_data         (own_data)
  );

endmodule
