// ============================================================================
// leie_round_robin.sv - round-robin arbiter with one-hot grant
// ============================================================================

module leie_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;

  // lowest set bit through a parallel prefix of ORs
  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] covered;
    covered = value;
    for (int level = 0; (1 << level) < WIDTH; level++) begin
      covered = covered | (covered << (1 << level));
    end
    return value & ~(covered << 1);
  endfunction

  // requesters after the last winner first
  assign above_last = ~((last - 1'b1) | last);
  assign masked     = request & above_last;
  assign grant      = (masked != '0) ? lowest(masked) : lowest(request);

  // last winner, index 0 first after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= {1'b1, {(WIDTH-1){1'b0}}};
    end else if (advance && request != '0) begin
      last <= grant;
    end
  end

endmodule
