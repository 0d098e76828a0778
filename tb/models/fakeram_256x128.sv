// ============================================================================
// fakeram_256x128.sv - simulation model of the 256 x 128 SRAM macro
// ============================================================================

// A write replaces the whole word. The kit's own model ORs new data into the
// old word, which would hide every overwrite in the testbench. A read may
// carry bit errors that a test injects through leie_sram_fault_pkg.
module fakeram_256x128 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [127:0]     wd_in,
  output logic [127:0]     rd_out
);

  logic [127:0] memory [256];
  logic [127:0] upset;
  logic         upset_hit;

  // injected read error, none unless a test arms one
  assign upset_hit = leie_sram_fault_pkg::upset_armed & !we_in
                   & ((addr_in & leie_sram_fault_pkg::upset_compare) == leie_sram_fault_pkg::upset_address);
  assign upset     = upset_hit ? leie_sram_fault_pkg::upset_data_mask : '0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] ^ upset;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
