// Escape quantizer

module pcc_quantizer
  import pcc_pkg::*;
(
  input  logic [PIXEL_BITS-1:0] pixel,
  input  logic [3:0]            shift,
  output logic [PIXEL_BITS-1:0] quantized
);

  // Round half up: shift the component with one extra bit below it, then add
  // the last bit shifted out, which is 0 for a shift of 0
  for (genvar c = 0; c < 3; c++) begin : g_component
    logic [COMPONENT_BITS:0] shifted;
    assign shifted = {pixel[COMPONENT_BITS*c +: COMPONENT_BITS], 1'b0} >> shift;
    assign quantized[COMPONENT_BITS*c +: COMPONENT_BITS] = shifted[COMPONENT_BITS:1] + {{(COMPONENT_BITS-1){1'b0}}, shifted[0]};
  end

endmodule
