// Color-cache index

module pcc_cache_hash
  import pcc_pkg::*;
(
  input  logic [PIXEL_BITS-1:0] quantized,
  output logic [9:0]            index
);

  logic [9:0] component0;
  logic [9:0] component1;
  logic [9:0] component2;

  assign component0 = quantized[9:0];
  assign component1 = quantized[19:10];
  assign component2 = quantized[29:20];

  // Mix rotated components
  assign index = component0 ^ {component1[6:0], component1[9:7]} ^ {component2[2:0], component2[9:3]};

endmodule
