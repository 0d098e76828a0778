// ============================================================================
// leie_home_select.sv - home cluster test and slice choice
// ============================================================================

module leie_home_select (
  input  logic [39:0] address,
  input  logic [4:0]  cluster_id,
  input  logic [1:0]  rot_id,
  output logic        home,
  output logic [1:0]  slice
);

  assign home  = (address[18:14] == cluster_id);
  assign slice = home ? address[7:6] : address[7:6] + rot_id;

endmodule
