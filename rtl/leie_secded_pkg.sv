// ============================================================================
// leie_secded_pkg.sv - (72,64) Hsiao code matrix and poison pattern
// ============================================================================

package leie_secded_pkg;

  // ==========================================================================
  // Parity-check matrix
  // ==========================================================================
  // Data column i is the i-th byte value of weight 3 in ascending order, then
  // of weight 5. Check bit j has the unit column, so every column has odd
  // weight and every double error gives an even, nonzero syndrome.
  function automatic int weight_of(input int value);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) begin
      count += (value >> b) & 1;
    end
    return count;
  endfunction

  function automatic logic [7:0] column(input int index);
    int found;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if (weight_of(value) == weight) begin
          if (found == index) begin
            return value[7:0];
          end
          found++;
        end
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [63:0] check_mask(input int bit_index);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = column(i)[bit_index];
    end
    return mask;
  endfunction

  // ==========================================================================
  // Poisoned word
  // ==========================================================================
  // Data 0 with this check byte has syndrome 8'h03, of even weight, so the
  // word always decodes as uncorrectable whatever happened to it before.
  localparam logic [63:0] POISON_DATA  = 64'h0;
  localparam logic [7:0]  POISON_CHECK = 8'h03;

endpackage
