// ============================================================================
// leie_cluster_port.sv - request queue and response register of one port
// ============================================================================

module leie_cluster_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,
  input  logic         accept_enable,

  // request pins
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [1:0]   req_op,
  input  logic [63:0]  req_wdata,
  input  logic [7:0]   req_be,
  input  logic [5:0]   req_tag,

  // queue head to the request crossbar
  output logic         head_valid,
  output logic [39:0]  head_addr,
  output logic [1:0]   head_op,
  output logic [63:0]  head_wdata,
  output logic [7:0]   head_be,
  output logic [5:0]   head_tag,
  input  logic         head_pop,

  // beat offered by the response crossbar
  input  logic         offer_valid,
  input  logic [255:0] offer_data,
  input  logic [5:0]   offer_tag,
  input  logic         offer_last,
  input  logic [1:0]   offer_status,
  output logic         offer_open,

  // response pins
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic [5:0]   rsp_tag,
  output logic         rsp_last,
  output logic [1:0]   rsp_status,

  output logic         idle
);

  localparam int REQUEST_BITS = 120;
  localparam int QUEUE_DEPTH  = 2;

  // ==========================================================================
  // Request queue
  // ==========================================================================
  logic                    push;
  logic                    queue_empty;
  logic                    queue_full;
  logic                    queue_single;
  logic                    fills_up;
  logic [REQUEST_BITS-1:0] head_request;

  assign push = req_valid & req_ready;

  leie_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({req_tag, req_be, req_wdata, req_op, req_addr}),
    .pop       (head_pop),
    .head      (head_request),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign head_valid = !queue_empty;
  assign {head_tag, head_be, head_wdata, head_op, head_addr} = head_request;

  // registered ready
  // Ready is high only when a push in the next cycle fits whatever the crossbar
  // does then, so the pin never meets a full queue.
  assign queue_single = !queue_empty & !queue_full;
  assign fills_up     = (queue_full & !head_pop) | (queue_single & push & !head_pop);

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept_enable & !fills_up;
    end
  end

  // ==========================================================================
  // Response register
  // ==========================================================================
  logic response_load;
  logic response_clk;

  assign offer_open    = !rsp_valid | rsp_ready;
  assign response_load = offer_valid & offer_open;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_load | (rsp_valid & !rsp_ready);
    end
  end

  leie_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= offer_data;
  end

  // the beat's qualifiers are reset, so no control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_tag    <= '0;
      rsp_last   <= 1'b0;
      rsp_status <= '0;
    end else if (response_load) begin
      rsp_tag    <= offer_tag;
      rsp_last   <= offer_last;
      rsp_status <= offer_status;
    end
  end

  // ==========================================================================
  // Outstanding requests
  // ==========================================================================
  // A request counts from its handshake until its last beat enters the
  // response register. The configuration drain waits for every count to be 0.
  logic [6:0] outstanding;
  logic       finish;

  assign finish = response_load & offer_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (push != finish) begin
      outstanding <= push ? outstanding + 1'b1 : outstanding - 1'b1;
    end
  end

  assign idle = (outstanding == '0);

endmodule
