// ============================================================================
// leie_inval_engine.sv - upgrade entries, Inv issue and InvAck count
// ============================================================================

module leie_inval_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // upgrades from the slices
  input  logic [3:0]       upg_valid,
  input  logic [3:0]       upg_entry,
  input  logic [3:0][31:0] upg_vector,
  input  logic [3:0][39:0] upg_addr,
  output logic [3:0][1:0]  upg_done,

  // Inv to the mesh transmitter
  output logic             inv_request,
  output logic [4:0]       inv_target,
  output logic [2:0]       inv_entry,
  output logic [39:0]      inv_addr,
  input  logic             inv_grant,

  // InvAck from the mesh receiver
  input  logic             ack_valid,
  input  logic [2:0]       ack_entry,

  // entry state for the configuration drain
  output logic [7:0]       open_entries,
  output logic [7:0]       closed_entries
);

  // saturating count of set bits, as a tree
  function automatic logic [1:0] count_to_three(input logic [31:0] value);
    logic [31:0][1:0] level_count;
    logic [2:0]       sum;
    for (int i = 0; i < 32; i++) begin
      level_count[i] = {1'b0, value[i]};
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum            = {1'b0, level_count[2*i]} + {1'b0, level_count[2*i+1]};
        level_count[i] = sum[2] ? 2'd3 : sum[1:0];
      end
    end
    return level_count[0];
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic [3:0]       arrive_valid;
  logic [3:0]       arrive_entry;
  logic [3:0][31:0] arrive_vector;
  logic [3:0][39:0] arrive_addr;

  for (genvar s = 0; s < 4; s++) begin : g_input
    logic        input_clk;
    logic        entry;
    logic [31:0] vector;
    logic [39:0] addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_valid[s] <= 1'b0;
      end else begin
        arrive_valid[s] <= upg_valid[s];
      end
    end

    leie_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (upg_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      entry  <= upg_entry[s];
      vector <= upg_vector[s];
      addr   <= upg_addr[s];
    end

    assign arrive_entry[s]  = entry;
    assign arrive_vector[s] = vector;
    assign arrive_addr[s]   = addr;
  end

  // ==========================================================================
  // Current entry
  // ==========================================================================
  // The current entry is kept until its last Inv and waiting entries follow
  // in round-robin order. When the engine is idle, an entry loaded in this
  // cycle becomes current at once, so that its first Inv is in the flit
  // register two cycles after the input register.
  logic [7:0]       busy;
  logic [7:0]       pending;
  logic [7:0]       single;
  logic [7:0][31:0] remaining;
  logic [7:0][39:0] address;
  logic [7:0][5:0]  outstanding;
  logic [7:0]       loading;
  logic [7:0]       current;
  logic             current_valid;
  logic [7:0]       others;
  logic [7:0]       next_entry;
  logic [7:0]       first_loading;
  logic             last_target;
  logic             choose;
  logic             advance;

  assign others      = pending & ~current;
  assign last_target = ((current & single) != '0);
  assign choose      = !current_valid | (inv_grant & last_target);
  assign advance     = choose & (others != '0);

  leie_round_robin #(
    .WIDTH (8)
  ) u_entry_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (others),
    .advance (advance),
    .grant   (next_entry)
  );

  always_comb begin
    first_loading = '0;
    for (int e = 7; e >= 0; e--) begin
      if (loading[e]) begin
        first_loading    = '0;
        first_loading[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current       <= '0;
    end else if (choose) begin
      if (others != '0) begin
        current_valid <= 1'b1;
        current       <= next_entry;
      end else if (loading != '0) begin
        current_valid <= 1'b1;
        current       <= first_loading;
      end else begin
        current_valid <= 1'b0;
        current       <= '0;
      end
    end
  end

  assign inv_request = current_valid;

  // ==========================================================================
  // Find next and clear
  // ==========================================================================
  // One cycle from the entry registers to the Inv flit register. Whether one
  // cluster remains after this Inv is counted from the vector itself, beside
  // the prefix, and kept in a flag per entry.
  logic [31:0] vector;
  logic [31:0] covered;
  logic [31:0] lower;
  logic [31:0] lowest;
  logic [31:0] cleared;
  logic        two_left;

  always_comb begin
    vector    = '0;
    inv_addr  = '0;
    inv_entry = '0;
    for (int e = 0; e < 8; e++) begin
      vector    = vector    | ({32{current[e]}} & remaining[e]);
      inv_addr  = inv_addr  | ({40{current[e]}} & address[e]);
      inv_entry = inv_entry | ({3{current[e]}}  & 3'(e));
    end
  end

  // covered[i] is set when any of bits 0 to i is set
  always_comb begin
    covered = vector;
    for (int level = 0; level < 5; level++) begin
      covered = covered | (covered << (1 << level));
    end
  end

  assign lower    = {covered[30:0], 1'b0};
  assign lowest   = vector & ~lower;
  assign cleared  = vector & lower;
  assign two_left = (count_to_three(vector) == 2'd2);

  always_comb begin
    inv_target = '0;
    for (int i = 0; i < 32; i++) begin
      inv_target = inv_target | ({5{lowest[i]}} & 5'(i));
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [7:0] done;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    localparam int SLICE = e / 2;

    logic        load;
    logic        sent;
    logic        acknowledged;
    logic        vector_load;
    logic        vector_clk;
    logic        address_clk;
    logic [31:0] entry_vector;
    logic [39:0] entry_address;

    assign load         = arrive_valid[SLICE] & (arrive_entry[SLICE] == 1'(e % 2));
    assign loading[e]   = load & (arrive_vector[SLICE] != '0);
    assign sent         = inv_grant & current[e];
    assign acknowledged = ack_valid & (ack_entry == 3'(e)) & (outstanding[e] != '0);
    assign done[e]      = busy[e] & !pending[e] & (outstanding[e] == '0) & !load;
    assign vector_load  = load | sent;

    // remaining clusters
    leie_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (vector_load),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      entry_vector <= load ? arrive_vector[SLICE] : cleared;
    end

    assign remaining[e] = entry_vector;

    // line address
    leie_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      entry_address <= arrive_addr[SLICE];
    end

    assign address[e] = entry_address;

    // state and InvAck count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[e]        <= 1'b0;
        pending[e]     <= 1'b0;
        single[e]      <= 1'b0;
        outstanding[e] <= '0;
      end else begin
        if (load) begin
          busy[e] <= 1'b1;
        end else if (done[e]) begin
          busy[e] <= 1'b0;
        end

        if (load) begin
          pending[e] <= (arrive_vector[SLICE] != '0);
          single[e]  <= (count_to_three(arrive_vector[SLICE]) == 2'd1);
        end else if (sent) begin
          pending[e] <= !single[e];
          single[e]  <= two_left;
        end

        if (load) begin
          outstanding[e] <= '0;
        end else if (sent != acknowledged) begin
          outstanding[e] <= sent ? outstanding[e] + 1'b1 : outstanding[e] - 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  for (genvar s = 0; s < 4; s++) begin : g_done
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upg_done[s] <= '0;
      end else begin
        upg_done[s] <= done[2*s +: 2];
      end
    end
  end

  always_comb begin
    open_entries = busy;
    for (int s = 0; s < 4; s++) begin
      if (arrive_valid[s]) begin
        open_entries[2*s + 32'(arrive_entry[s])] = 1'b1;
      end
    end
  end

  assign closed_entries = done;

endmodule
