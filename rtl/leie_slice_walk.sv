// ============================================================================
// leie_slice_walk.sv - reset tag clearing and configuration walk
// ============================================================================

module leie_slice_walk (
  input  logic       clk,
  input  logic       rst_n,

  // configuration
  input  logic       walk_start,
  input  logic       walk_inval_replicas,
  input  logic [3:0] walk_evict_ways,
  output logic       walk_done,
  output logic       init_done,

  // lookups
  output logic       clear_active,
  output logic       walk_request,
  output logic [5:0] walk_set,
  output logic       walk_replicas,
  output logic [3:0] walk_ways,
  input  logic       clear_grant,
  input  logic       walk_in_flight,
  input  logic       walk_decide,
  input  logic       walk_set_done,

  // quiet pipeline and outgoing slots
  input  logic       lookup_valid,
  input  logic       update_pending,
  input  logic       eviction_busy
);

  logic walk_active;
  logic walk_draining;

  // ==========================================================================
  // Reset walk
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      init_done    <= 1'b0;
    end else begin
      if (clear_grant && (walk_set == 6'd63)) begin
        clear_active <= 1'b0;
      end
      if (!clear_active && !lookup_valid && !update_pending) begin
        init_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Configuration walk
  // ==========================================================================
  // A set is looked up again while it still holds more than one line that
  // needs an outgoing slot, because each lookup starts one eviction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_set      <= '0;
      walk_active   <= 1'b0;
      walk_draining <= 1'b0;
      walk_done     <= 1'b0;
      walk_replicas <= 1'b0;
      walk_ways     <= '0;
    end else begin
      walk_done <= 1'b0;
      if (clear_active) begin
        if (clear_grant) begin
          walk_set <= walk_set + 6'd1;
        end
      end else if (walk_start) begin
        walk_set      <= '0;
        walk_active   <= 1'b1;
        walk_draining <= 1'b0;
        walk_replicas <= walk_inval_replicas;
        walk_ways     <= walk_evict_ways;
      end else if (walk_draining) begin
        if (!eviction_busy) begin
          walk_active   <= 1'b0;
          walk_draining <= 1'b0;
          walk_done     <= 1'b1;
        end
      end else if (walk_decide && walk_set_done) begin
        walk_set <= walk_set + 6'd1;
        if (walk_set == 6'd63) begin
          walk_draining <= 1'b1;
        end
      end
    end
  end

  assign walk_request = walk_active & ~walk_draining & ~walk_in_flight;

endmodule
