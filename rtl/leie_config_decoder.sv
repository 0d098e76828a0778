// ============================================================================
// leie_config_decoder.sv - configuration packets, drain and walk
// ============================================================================

module leie_config_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Config packets from the mesh receiver
  input  logic       config_valid,
  input  logic [7:0] config_fields,
  input  logic [4:0] config_src,
  input  logic [5:0] config_id,
  output logic       config_full,

  // drain and walk status
  input  logic       ports_idle,
  input  logic [3:0] local_idle,
  input  logic [3:0] init_done,
  input  logic [3:0] walk_done,
  input  logic [7:0] open_entries,
  input  logic [7:0] closed_entries,

  // settings
  output logic       accept_enable,
  output logic [1:0] rot_id,
  output logic [3:0] cfg_way_disable,
  output logic       cfg_repl_enable,

  // slice walks
  output logic       walk_start,
  output logic       walk_inval_replicas,
  output logic [3:0] walk_evict_ways,

  // ConfigAck to the mesh transmitter
  output logic       ack_request,
  output logic [4:0] ack_dst,
  output logic [5:0] ack_id,
  input  logic       ack_grant
);

  localparam int PACKET_BITS = 19;
  localparam int QUEUE_DEPTH = 2;

  // A port can still accept a request in the second cycle after the packet
  // is taken, and that request shows in the registered ports_idle two cycles
  // later, so the drain test starts in the fourth cycle after the packet.
  localparam logic [2:0] SETTLE_CYCLES = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    WALK,
    ACK
  } state_t;

  // ==========================================================================
  // Packet queue
  // ==========================================================================
  logic                   queue_empty;
  logic                   take;
  logic [PACKET_BITS-1:0] queue_head;
  logic [1:0]             head_rot_id;
  logic [3:0]             head_way_disable;
  logic                   head_repl_enable;
  logic                   head_flush;
  logic [4:0]             head_src;
  logic [5:0]             head_id;

  leie_fifo #(
    .WIDTH (PACKET_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_packet_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (config_valid),
    .push_data ({config_id, config_src, config_fields}),
    .pop       (take),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (config_full)
  );

  assign {head_id, head_src, head_flush, head_repl_enable, head_way_disable, head_rot_id} = queue_head;

  // ==========================================================================
  // Status registers
  // ==========================================================================
  logic       ports_idle_q;
  logic [3:0] local_idle_q;
  logic [3:0] init_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_idle_q <= 1'b0;
      local_idle_q <= '0;
      init_done_q  <= '0;
    end else begin
      ports_idle_q <= ports_idle;
      local_idle_q <= local_idle;
      init_done_q  <= init_done;
    end
  end

  // ==========================================================================
  // Change sequence
  // ==========================================================================
  state_t     state;
  logic       stop;
  logic [2:0] settle_count;
  logic [7:0] upgrades_waiting;
  logic [3:0] walks_done;
  logic [1:0] next_rot_id;
  logic       next_repl_enable;
  logic       flush;
  logic [3:0] newly_disabled;
  logic       drained;
  logic       inval_replicas;
  logic [3:0] evict_ways;

  // A packet that arrives during the reset walk waits for it, since the
  // slices ignore walk_start until their tag clearing has finished.
  assign take    = (state == IDLE) & !queue_empty & (init_done_q == 4'hF);
  assign drained = ports_idle_q & (local_idle_q == 4'hF) & (upgrades_waiting == '0);

  assign inval_replicas = (next_rot_id != rot_id) | (cfg_repl_enable & !next_repl_enable);
  assign evict_ways     = flush ? 4'hF : newly_disabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state               <= IDLE;
      stop                <= 1'b0;
      settle_count        <= '0;
      upgrades_waiting    <= '0;
      walks_done          <= '0;
      next_rot_id         <= '0;
      next_repl_enable    <= 1'b1;
      flush               <= 1'b0;
      newly_disabled      <= '0;
      ack_dst             <= '0;
      ack_id              <= '0;
      rot_id              <= '0;
      cfg_way_disable     <= '0;
      cfg_repl_enable     <= 1'b1;
      walk_start          <= 1'b0;
      walk_inval_replicas <= 1'b0;
      walk_evict_ways     <= '0;
    end else begin
      walk_start       <= 1'b0;
      upgrades_waiting <= upgrades_waiting & ~closed_entries;
      walks_done       <= walks_done | walk_done;

      case (state)
        // packet arrival: ways off at once, ports stopped
        IDLE: begin
          if (take) begin
            state            <= SETTLE;
            stop             <= 1'b1;
            settle_count     <= SETTLE_CYCLES;
            upgrades_waiting <= open_entries & ~closed_entries;
            next_rot_id      <= head_rot_id;
            next_repl_enable <= head_repl_enable;
            flush            <= head_flush;
            newly_disabled   <= head_way_disable & ~cfg_way_disable;
            ack_dst          <= head_src;
            ack_id           <= head_id;
            cfg_way_disable  <= head_way_disable;
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 1'b1;
          if (settle_count == 3'd1) begin
            state <= DRAIN;
          end
        end

        // accepted requests and open upgrades finished: apply and walk
        DRAIN: begin
          if (drained) begin
            rot_id              <= next_rot_id;
            cfg_repl_enable     <= next_repl_enable;
            walk_inval_replicas <= inval_replicas;
            walk_evict_ways     <= evict_ways;
            walks_done          <= '0;
            if (inval_replicas || evict_ways != '0) begin
              walk_start <= 1'b1;
              state      <= WALK;
            end else begin
              state <= ACK;
            end
          end
        end

        WALK: begin
          if ((walks_done | walk_done) == 4'hF) begin
            state <= ACK;
          end
        end

        ACK: begin
          if (ack_grant) begin
            state <= IDLE;
            stop  <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ack_request = (state == ACK);

  // ports open after the reset walk of every slice, and outside a change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= (init_done_q == 4'hF) & !stop;
    end
  end

endmodule
