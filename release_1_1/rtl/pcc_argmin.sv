// Lovell-PCC nearest-entry selection

module pcc_argmin
  import pcc_pkg::*;
(
  input  logic [ENTRIES-1:0][DISTANCE_BITS-1:0] distance,
  input  logic [ENTRIES-1:0]                    entry_valid,
  input  logic [DISTANCE_BITS-1:0]              threshold,
  output logic [ENTRIES-1:0]                    nearest,
  output logic                                  distant
);

  // beats[i][j]: entry i is preferred over entry j
  logic [ENTRIES-1:0][ENTRIES-1:0] beats;
  logic [ENTRIES-1:0]              beyond;

  // Compare every pair once, lower index wins ties
  always_comb begin
    beats = '1;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        beats[i][j] = ~entry_valid[j] | (distance[i] <= distance[j]);
        beats[j][i] = ~entry_valid[i] | (distance[i] > distance[j]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      nearest[e] = entry_valid[e] & (&beats[e]);
    end
  end

  // Far when every valid entry lies beyond the threshold
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      beyond[e] = ~entry_valid[e] | (distance[e] > threshold);
    end
    distant = &beyond;
  end

endmodule
