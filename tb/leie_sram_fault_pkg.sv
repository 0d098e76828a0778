// ============================================================================
// leie_sram_fault_pkg.sv - bit errors injected into SRAM model reads
// ============================================================================

package leie_sram_fault_pkg;

  // ==========================================================================
  // Read upset
  // ==========================================================================
  // While armed, every data or check-bit macro model that reads an address
  // whose compare bits equal upset_address returns the stored word with the
  // mask bits inverted. The stored word is left as it is. A model cannot tell
  // which slice it sits in, so a test arms an upset only around its own
  // lookups in a quiet block.
  bit           upset_armed      = 1'b0;
  logic [7:0]   upset_address    = '0;
  logic [7:0]   upset_compare    = '0;
  logic [127:0] upset_data_mask  = '0;
  logic [63:0]  upset_check_mask = '0;

endpackage
