// ============================================================================
// leie_request_xbar.sv - port queues to slice request registers
// ============================================================================

module leie_request_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0]       cluster_id,
  input  logic [1:0]       rot_id,

  // port queue heads
  input  logic [3:0]       head_valid,
  input  logic [3:0][39:0] head_addr,
  input  logic [3:0][1:0]  head_op,
  input  logic [3:0][63:0] head_wdata,
  input  logic [3:0][7:0]  head_be,
  input  logic [3:0][5:0]  head_tag,
  output logic [3:0]       head_pop,

  // slice request registers
  output logic [3:0]       lreq_valid,
  output logic [3:0][39:0] lreq_addr,
  output logic [3:0][1:0]  lreq_op,
  output logic [3:0][63:0] lreq_wdata,
  output logic [3:0][7:0]  lreq_be,
  output logic [3:0][5:0]  lreq_tag,
  output logic [3:0][1:0]  lreq_port,
  output logic [3:0]       lreq_home,
  input  logic [3:0]       lreq_credit
);

  // ==========================================================================
  // Home select per port
  // ==========================================================================
  logic [3:0]      home;
  logic [3:0][1:0] target;

  for (genvar p = 0; p < 4; p++) begin : g_port
    leie_home_select u_home_select (
      .address    (head_addr[p]),
      .cluster_id (cluster_id),
      .rot_id     (rot_id),
      .home       (home[p]),
      .slice      (target[p])
    );
  end

  // ==========================================================================
  // Arbitration and register per slice
  // ==========================================================================
  logic [3:0][3:0] grant;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [3:0] request;
    logic [3:0] winner;
    logic [2:0] credit;
    logic       load;
    logic       request_clk;

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p] = head_valid[p] & (target[p] == 2'(s));
    end

    leie_round_robin #(
      .WIDTH (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (load),
      .grant   (winner)
    );

    assign load     = (request != '0) & (credit != '0);
    assign grant[s] = load ? winner : '0;

    // local request credits, four after reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= 3'd4;
      end else if (load != lreq_credit[s]) begin
        credit <= load ? credit - 1'b1 : credit + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lreq_valid[s] <= 1'b0;
      end else begin
        lreq_valid[s] <= load;
      end
    end

    leie_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    // one-hot select of the winning head
    logic [39:0] chosen_addr;
    logic [1:0]  chosen_op;
    logic [63:0] chosen_wdata;
    logic [7:0]  chosen_be;
    logic [5:0]  chosen_tag;
    logic [1:0]  chosen_port;
    logic        chosen_home;

    always_comb begin
      chosen_addr  = '0;
      chosen_op    = '0;
      chosen_wdata = '0;
      chosen_be    = '0;
      chosen_tag   = '0;
      chosen_port  = '0;
      chosen_home  = 1'b0;
      for (int p = 0; p < 4; p++) begin
        chosen_addr  = chosen_addr  | ({40{winner[p]}} & head_addr[p]);
        chosen_op    = chosen_op    | ({2{winner[p]}}  & head_op[p]);
        chosen_wdata = chosen_wdata | ({64{winner[p]}} & head_wdata[p]);
        chosen_be    = chosen_be    | ({8{winner[p]}}  & head_be[p]);
        chosen_tag   = chosen_tag   | ({6{winner[p]}}  & head_tag[p]);
        chosen_port  = chosen_port  | ({2{winner[p]}}  & 2'(p));
        chosen_home  = chosen_home  | (winner[p] & home[p]);
      end
    end

    always_ff @(posedge request_clk) begin
      lreq_addr[s]  <= chosen_addr;
      lreq_op[s]    <= chosen_op;
      lreq_wdata[s] <= chosen_wdata;
      lreq_be[s]    <= chosen_be;
      lreq_tag[s]   <= chosen_tag;
      lreq_port[s]  <= chosen_port;
      lreq_home[s]  <= chosen_home;
    end
  end

  // ==========================================================================
  // Queue pops
  // ==========================================================================
  always_comb begin
    head_pop = '0;
    for (int s = 0; s < 4; s++) begin
      head_pop = head_pop | grant[s];
    end
  end

endmodule
