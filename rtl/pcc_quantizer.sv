// Escape quantizer

module pcc_quantizer
  import pcc_pkg::*;
(
  input  logic [PIXEL_BITS-1:0] pixel,
  input  logic [3:0]            shift,
  output logic [PIXEL_BITS-1:0] quantized
);

  // Round half up: drop shift-1 bits, then halve with the last of them as carry
  for (genvar c = 0; c < 3; c++) begin : g_component
    logic [COMPONENT_BITS-1:0] component;
    logic [COMPONENT_BITS-1:0] truncated;
    logic [COMPONENT_BITS-1:0] rounded;

    assign component = pixel[COMPONENT_BITS*c +: COMPONENT_BITS];
    assign truncated = component >> (shift - 4'd1);
    assign rounded = (truncated >> 1) + {{(COMPONENT_BITS-1){1'b0}}, truncated[0]};
    assign quantized[COMPONENT_BITS*c +: COMPONENT_BITS] = (shift == 4'd0) ? component : rounded;
  end

endmodule
