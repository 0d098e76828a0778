// ============================================================================
// leie_slice_arbiter.sv - request queues, reservation and lookup issue
// ============================================================================

module leie_slice_arbiter
  import leie_pkg::*;
  import leie_slice_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            issue_cycle,

  // local requests
  input  logic            lreq_valid,
  input  logic [39:0]     lreq_addr,
  input  logic [1:0]      lreq_op,
  input  logic [63:0]     lreq_wdata,
  input  logic [7:0]      lreq_be,
  input  logic [5:0]      lreq_tag,
  input  logic [1:0]      lreq_port,
  input  logic            lreq_home,
  output logic            lreq_credit,

  // mesh requests
  input  logic            mreq_valid,
  input  logic            mreq_write,
  input  logic [39:0]     mreq_addr,
  input  logic [63:0]     mreq_wdata,
  input  logic [7:0]      mreq_be,
  input  logic [4:0]      mreq_src,
  input  logic [5:0]      mreq_id,
  output logic            mreq_credit,

  // invalidations
  input  logic            inv_valid,
  input  logic [39:0]     inv_addr,
  input  logic [4:0]      inv_src,
  input  logic [5:0]      inv_id,
  output logic            inv_credit,

  // fill lookup
  input  logic            fill_valid,
  input  logic [3:0]      fill_slot,
  input  need_t           fill_need,
  output logic            fill_grant,

  // entry and outgoing slot lookups
  input  logic            operation_valid,
  input  logic [3:0]      operation_slot,
  input  logic [3:0]      operation_kind,
  input  need_t           operation_need,
  output logic            operation_grant,
  output logic [3:0]      read_slot,
  input  request_t        read_request,
  input  logic [39:8]     read_line,
  input  logic [1:0]      read_way,
  input  logic [5:0]      operation_set,
  input  logic [5:0]      fill_set,

  // walks
  input  logic            clear_active,
  input  logic            walk_request,
  input  logic [5:0]      walk_set,
  output logic            clear_grant,

  // resources
  input  logic [3:0]      free_entries,
  input  logic [3:0]      replica_entries,
  input  logic [2:0]      free_outgoing_count,
  input  logic [1:0]      free_engines,
  input  logic [3:0]      response_space,
  input  logic [2:0][1:0] channel_space,
  input  logic [1:0]      pending_beats,
  input  logic [2:0]      pending_channel,

  // issue
  output logic            tag_read,
  output logic [5:0]      tag_set,
  output lookup_t         lookup,
  output request_t        lookup_request,
  output logic [1:0]      slice_number,
  output logic            local_pending
);

  // ==========================================================================
  // Request queues
  // ==========================================================================
  request_t local_arrival;
  request_t local_head;
  request_t mesh_arrival;
  request_t mesh_head;
  inv_t     inv_arrival;
  inv_t     inv_head;
  logic     local_empty;
  logic     mesh_empty;
  logic     inv_empty;
  logic     local_push;
  logic     local_pop;
  logic     local_bypass;
  logic     mesh_pop;
  logic     inv_pop;

  always_comb begin
    local_arrival.remote      = 1'b0;
    local_arrival.write       = (lreq_op == OP_WRITE);
    local_arrival.home        = lreq_home;
    local_arrival.address     = lreq_addr[39:3];
    local_arrival.write_data  = lreq_wdata;
    local_arrival.byte_enable = lreq_be;
    local_arrival.requester   = {3'b000, lreq_port};
    local_arrival.tag         = lreq_tag;

    mesh_arrival.remote      = 1'b1;
    mesh_arrival.write       = mreq_write;
    mesh_arrival.home        = 1'b1;
    mesh_arrival.address     = mreq_addr[39:3];
    mesh_arrival.write_data  = mreq_wdata;
    mesh_arrival.byte_enable = mreq_be;
    mesh_arrival.requester   = mreq_src;
    mesh_arrival.tag         = mreq_id;

    inv_arrival.address = inv_addr[39:6];
    inv_arrival.source  = inv_src;
    inv_arrival.id      = inv_id;
  end

  leie_fifo #(
    .WIDTH ($bits(request_t)),
    .DEPTH (4)
  ) u_local_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (local_push),
    .push_data (local_arrival),
    .pop       (local_pop),
    .head      (local_head),
    .empty     (local_empty),
    .full      ()
  );

  leie_fifo #(
    .WIDTH ($bits(request_t)),
    .DEPTH (2)
  ) u_mesh_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (mreq_valid),
    .push_data (mesh_arrival),
    .pop       (mesh_pop),
    .head      (mesh_head),
    .empty     (mesh_empty),
    .full      ()
  );

  leie_fifo #(
    .WIDTH ($bits(inv_t)),
    .DEPTH (2)
  ) u_inv_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (inv_valid),
    .push_data (inv_arrival),
    .pop       (inv_pop),
    .head      (inv_head),
    .empty     (inv_empty),
    .full      ()
  );

  assign local_pending = ~local_empty;

  // ==========================================================================
  // Resources left for the next issue cycle
  // ==========================================================================
  // Worked out in the cycle before each issue cycle and registered. By then
  // the lookup in its cycle 3 holds its whole reservation, and the outcome
  // in its cycle 5 still has its beats and message to push. Between here and
  // the issue cycle resources can only be freed, so the figures are safe.
  need_t      held;
  logic [4:0] beats_left;
  logic       entry_ok;
  logic       replica_ok;
  logic [3:0] beats_available;
  logic       slot_ok;
  logic [2:0] channel_ok;
  logic       engine_ok;

  assign held       = lookup.valid ? lookup.need : '0;
  assign beats_left = 5'(response_space) - 5'(held.beats) - 5'(pending_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ok        <= 1'b0;
      replica_ok      <= 1'b0;
      beats_available <= '0;
      slot_ok         <= 1'b0;
      channel_ok      <= '0;
      engine_ok       <= 1'b0;
    end else if (!issue_cycle) begin
      entry_ok        <= (free_entries > 4'(held.entry));
      replica_ok      <= ((replica_entries + 4'(held.replica)) < 4'(MISS_ENTRIES - 1));
      beats_available <= beats_left[4] ? 4'd0 : beats_left[3:0];
      slot_ok         <= (free_outgoing_count > 3'(held.slot));
      engine_ok       <= (free_engines > 2'(held.engine));
      for (int v = 0; v < 3; v++) begin
        channel_ok[v] <= (3'(channel_space[v]) > (3'(held.channel[v]) + 3'(pending_channel[v])));
      end
    end
  end

  function automatic logic fits(input need_t need);
    return (~need.entry | entry_ok)
         & (~need.replica | replica_ok)
         & (4'(need.beats) <= beats_available)
         & (~need.slot | slot_ok)
         & (&(~need.channel | channel_ok))
         & (~need.engine | engine_ok);
  endfunction

  // ==========================================================================
  // Candidates
  // ==========================================================================
  request_t local_candidate;
  logic     local_valid;
  logic     fill_ok;
  logic     operation_ok;
  logic     inv_ok;
  logic     mesh_ok;
  logic     local_ok;
  logic     walk_ok;

  assign local_candidate = local_empty ? local_arrival : local_head;
  assign local_valid     = ~local_empty | lreq_valid;

  assign fill_ok      = fill_valid & fits(fill_need);
  assign operation_ok = operation_valid & fits(operation_need);
  assign inv_ok       = ~inv_empty & fits(need_of(LOOKUP_INV, 1'b1, 1'b0, 1'b0));
  assign mesh_ok      = ~mesh_empty & fits(need_of(LOOKUP_REMOTE, 1'b1, mesh_head.write, 1'b1));
  assign local_ok     = local_valid & fits(need_of(LOOKUP_LOCAL, 1'b0, local_candidate.write, local_candidate.home));
  assign walk_ok      = walk_request & fits(need_of(LOOKUP_WALK, 1'b0, 1'b0, 1'b0));

  // ==========================================================================
  // Grant
  // ==========================================================================
  // Fills and entry lookups go first because they retire entries. The
  // request queues and the walk share the remaining slots in turn.
  logic [1:0] turn;
  logic [3:0] shared_ok;
  logic [3:0] shared_grant;
  logic       inv_grant;
  logic       mesh_grant;
  logic       local_grant;
  logic       walk_grant;
  logic       any_grant;

  assign shared_ok = {walk_ok, local_ok, mesh_ok, inv_ok};

  always_comb begin
    shared_grant = '0;
    for (int i = 3; i >= 0; i--) begin
      if (shared_ok[(turn + 2'(i)) % 4]) begin
        shared_grant = '0;
        shared_grant[(turn + 2'(i)) % 4] = 1'b1;
      end
    end
  end

  always_comb begin
    clear_grant     = 1'b0;
    fill_grant      = 1'b0;
    operation_grant = 1'b0;
    inv_grant       = 1'b0;
    mesh_grant      = 1'b0;
    local_grant     = 1'b0;
    walk_grant      = 1'b0;
    if (issue_cycle) begin
      if (clear_active) begin
        clear_grant = 1'b1;
      end else if (fill_ok) begin
        fill_grant = 1'b1;
      end else if (operation_ok) begin
        operation_grant = 1'b1;
      end else begin
        inv_grant   = shared_grant[0];
        mesh_grant  = shared_grant[1];
        local_grant = shared_grant[2];
        walk_grant  = shared_grant[3];
      end
    end
  end

  assign any_grant    = clear_grant | fill_grant | operation_grant | inv_grant | mesh_grant | local_grant | walk_grant;
  assign local_bypass = local_grant & local_empty;
  assign local_pop    = local_grant & ~local_empty;
  assign local_push   = lreq_valid & ~local_bypass;
  assign mesh_pop     = mesh_grant;
  assign inv_pop      = inv_grant;
  assign read_slot    = fill_ok ? fill_slot : operation_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn        <= '0;
      lreq_credit <= 1'b0;
      mreq_credit <= 1'b0;
      inv_credit  <= 1'b0;
    end else begin
      lreq_credit <= local_pop | local_bypass;
      mreq_credit <= mesh_pop;
      inv_credit  <= inv_pop;
      if (inv_grant) begin
        turn <= 2'd1;
      end else if (mesh_grant) begin
        turn <= 2'd2;
      end else if (local_grant) begin
        turn <= 2'd3;
      end else if (walk_grant) begin
        turn <= 2'd0;
      end
    end
  end

  // ==========================================================================
  // Lookup record
  // ==========================================================================
  lookup_t  next_lookup;
  request_t next_request;

  always_comb begin
    next_lookup       = '0;
    next_lookup.valid = any_grant;
    next_request      = local_candidate;
    if (clear_grant || walk_grant) begin
      next_lookup.kind     = clear_grant ? LOOKUP_CLEAR : LOOKUP_WALK;
      next_lookup.need     = clear_grant ? '0 : need_of(LOOKUP_WALK, 1'b0, 1'b0, 1'b0);
      next_request         = '0;
      next_request.address = {26'd0, walk_set, 5'd0};
    end else if (fill_grant) begin
      next_lookup.kind = LOOKUP_FILL;
      next_lookup.slot = fill_slot;
      next_lookup.need = fill_need;
      next_request     = read_request;
    end else if (operation_grant) begin
      next_lookup.kind      = operation_kind;
      next_lookup.slot      = operation_slot;
      next_lookup.way       = read_way;
      next_lookup.need      = operation_need;
      next_lookup.data_read = (operation_kind != LOOKUP_COMPLETE);
      next_request          = read_request;
      if (operation_kind == LOOKUP_EVICT) begin
        next_request         = '0;
        next_request.address = {read_line, slice_number, 3'b000};
      end
    end else if (inv_grant) begin
      next_lookup.kind       = LOOKUP_INV;
      next_lookup.need       = need_of(LOOKUP_INV, 1'b1, 1'b0, 1'b0);
      next_request           = '0;
      next_request.remote    = 1'b1;
      next_request.address   = {inv_head.address, 3'b000};
      next_request.requester = inv_head.source;
      next_request.tag       = inv_head.id;
    end else if (mesh_grant) begin
      next_lookup.kind      = LOOKUP_REMOTE;
      next_lookup.need      = need_of(LOOKUP_REMOTE, 1'b1, mesh_head.write, 1'b1);
      next_lookup.data_read = 1'b1;
      next_request          = mesh_head;
    end else begin
      next_lookup.kind      = LOOKUP_LOCAL;
      next_lookup.need      = need_of(LOOKUP_LOCAL, 1'b0, local_candidate.write, local_candidate.home);
      next_lookup.data_read = 1'b1;
    end
  end

  // The tag macro address is an AND-OR of the one-hot grants, apart from
  // the wide lookup record, because it is the issue cycle's longest path.
  assign tag_read = any_grant;
  assign tag_set  = ({6{clear_grant | walk_grant}} & walk_set)
                  | ({6{fill_grant}}               & fill_set)
                  | ({6{operation_grant}}          & operation_set)
                  | ({6{inv_grant}}                & inv_head.address[13:8])
                  | ({6{mesh_grant}}               & mesh_head.address[13:8])
                  | ({6{local_grant}}              & local_candidate.address[13:8]);

  logic request_clk;

  leie_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (any_grant),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lookup_request <= next_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup <= '0;
    end else if (issue_cycle) begin
      lookup <= next_lookup;
    end
  end

  // The slice number is not a port. Every home line is installed by a
  // request for a home line, whose address bits 7:6 name this slice, so the
  // register is set before any eviction needs it.
  always_ff @(posedge clk) begin
    if ((local_grant && local_candidate.home) || mesh_grant) begin
      slice_number <= mesh_grant ? mesh_head.address[7:6] : local_candidate.address[7:6];
    end
  end

endmodule
