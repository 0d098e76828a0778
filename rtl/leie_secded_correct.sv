// ============================================================================
// leie_secded_correct.sv - single-bit correction from a syndrome
// ============================================================================

module leie_secded_correct
  import leie_secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        correctable,
  output logic        uncorrectable
);

  logic [63:0] flip;
  logic        check_bit_error;

  // data bit in error
  for (genvar i = 0; i < 64; i++) begin : g_flip
    localparam logic [7:0] COLUMN = column(i);
    assign flip[i] = (syndrome == COLUMN);
  end

  // check bit in error
  assign check_bit_error = (|syndrome) & ~|(syndrome & (syndrome - 8'd1));

  assign corrected     = data ^ flip;
  assign correctable   = (|flip) | check_bit_error;
  assign uncorrectable = (|syndrome) & ~correctable;

endmodule
