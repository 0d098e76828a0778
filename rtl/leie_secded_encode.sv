// ============================================================================
// leie_secded_encode.sv - check byte of one 64-bit word
// ============================================================================

module leie_secded_encode
  import leie_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [63:0] MASK = check_mask(j);
    assign check[j] = ^(data & MASK);
  end

endmodule
