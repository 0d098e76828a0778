// ============================================================================
// leie_secded_syndrome.sv - syndrome of one stored word
// ============================================================================

module leie_secded_syndrome (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [7:0]  syndrome
);

  logic [7:0] expected;

  leie_secded_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

endmodule
