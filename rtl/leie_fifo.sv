// ============================================================================
// leie_fifo.sv - small register FIFO with gated entry clocks
// ============================================================================

module leie_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = push & (write_pointer == POINTER_BITS'(i));

    leie_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign head  = entry[read_pointer];
  assign empty = (count == '0);
  assign full  = (count == (POINTER_BITS+1)'(DEPTH));

endmodule
