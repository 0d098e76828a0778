// ============================================================================
// leie_slice_miss_buffer.sv - miss entries and outgoing slots of one slice
// ============================================================================

module leie_slice_miss_buffer
  import leie_slice_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    issue_cycle,

  // line search in cycle 3
  input  logic [39:8]             search_line,
  output logic [SLOTS-1:0]        match,
  output logic [SLOTS-1:0]        match_tail,
  output logic [OUTGOING-1:0]     match_set,

  // lookup outcome in cycle 4
  input  logic                    decide,
  input  buffer_update_t          update,
  input  request_t                update_request,
  input  logic [3:0]              lookup_slot,
  output logic                    lookup_marked,
  output logic                    lookup_flag,
  output logic [OUTGOING-1:0]     outgoing_open,
  output logic [OUTGOING-1:0]     outgoing_retiring,
  output logic [3:0]              free_entry,
  output logic [1:0]              free_outgoing,
  output logic [3:0]              free_entries,
  output logic [3:0]              replica_entries,
  output logic [2:0]              free_outgoing_count,

  // write status in cycle 5
  input  logic                    record,
  input  logic [3:0]              record_slot,
  input  logic                    record_discard,

  // entry and outgoing slot lookups
  output logic                    operation_valid,
  output logic [3:0]              operation_slot,
  output logic [3:0]              operation_kind,
  output need_t                   operation_need,
  input  logic                    operation_grant,
  input  logic [3:0]              read_slot,
  output request_t                read_request,
  output logic [39:8]             read_line,
  output logic [1:0]              read_way,
  output logic [5:0]              operation_set,
  input  logic [3:0]              fill_slot,
  output logic [5:0]              fill_set,

  // fill engine
  output logic [MISS_ENTRIES-1:0] line_ready,
  input  logic                    fill_pick,
  input  logic [3:0]              pick_slot,
  output logic [1:0]              fill_poison,
  output logic [2:0]              fill_request,

  // responses from the top
  input  logic                    mresp_valid,
  input  logic [1:0]              mresp_kind,
  input  logic [3:0]              mresp_slot,
  input  logic [1:0]              mresp_poison,
  input  logic [1:0]              upg_done,
  input  logic                    ofree_valid,
  input  logic [1:0]              ofree_slot,

  // status
  output logic                    local_entries,
  output logic                    eviction_busy
);

  // ==========================================================================
  // State
  // ==========================================================================
  logic [3:0]     entry_state    [MISS_ENTRIES];
  logic [3:0]     entry_waits_on [MISS_ENTRIES];
  logic           entry_tail     [MISS_ENTRIES];
  logic           entry_marked   [MISS_ENTRIES];
  logic           entry_engine   [MISS_ENTRIES];
  logic           entry_flag     [MISS_ENTRIES];
  logic [1:0]     entry_poison   [MISS_ENTRIES];
  request_t       entry_request  [MISS_ENTRIES];

  logic [2:0]     outgoing_state  [OUTGOING];
  logic [39:8]    outgoing_line   [OUTGOING];
  logic [1:0]     outgoing_way    [OUTGOING];
  logic           outgoing_engine [OUTGOING];

  logic [SLOTS-1:0]    slot_retire;
  logic [OUTGOING-1:0] way_freed;

  // ==========================================================================
  // Outgoing slot classes
  // ==========================================================================
  logic [OUTGOING-1:0] outgoing_evicting;
  logic [OUTGOING-1:0] outgoing_holding;
  logic [OUTGOING-1:0] outgoing_free;

  always_comb begin
    for (int j = 0; j < OUTGOING; j++) begin
      outgoing_evicting[j] = (outgoing_state[j] == OUTGOING_INVALIDATE)
                           | (outgoing_state[j] == OUTGOING_READY)
                           | (outgoing_state[j] == OUTGOING_LOOKUP);
      outgoing_holding[j]  = outgoing_evicting[j] | (outgoing_state[j] == OUTGOING_WRITEBACK);
      outgoing_free[j]     = (outgoing_state[j] == OUTGOING_FREE);
    end
  end

  // ==========================================================================
  // Line search
  // ==========================================================================
  logic [SLOTS-1:0]    search_match;
  logic [SLOTS-1:0]    search_tail;
  logic [OUTGOING-1:0] search_set;

  always_comb begin
    search_match = '0;
    search_tail  = '0;
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      search_match[k] = (entry_state[k] != ENTRY_FREE)
                      & (entry_request[k].address[39:8] == search_line);
      search_tail[k]  = search_match[k] & entry_tail[k];
    end
    for (int j = 0; j < OUTGOING; j++) begin
      search_match[OUTGOING_BASE + j] = outgoing_holding[j] & (outgoing_line[j] == search_line);
      search_set[j]                   = outgoing_evicting[j] & (outgoing_line[j][13:8] == search_line[13:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match      <= '0;
      match_tail <= '0;
      match_set  <= '0;
    end else if (!issue_cycle) begin
      match      <= search_match;
      match_tail <= search_tail;
      match_set  <= search_set;
    end
  end

  // ==========================================================================
  // Lookup context
  // ==========================================================================
  always_comb begin
    lookup_marked = 1'b0;
    lookup_flag   = 1'b0;
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      if (lookup_slot == 4'(k)) begin
        lookup_marked = entry_marked[k];
        lookup_flag   = entry_flag[k];
      end
    end
  end

  // a MemWriteAck closes a writeback slot in any cycle
  always_comb begin
    for (int j = 0; j < OUTGOING; j++) begin
      outgoing_open[j]     = outgoing_holding[j];
      outgoing_retiring[j] = mresp_valid & (mresp_kind == 2'd2)
                           & (mresp_slot == 4'(OUTGOING_BASE + j))
                           & (outgoing_state[j] == OUTGOING_WRITEBACK);
    end
  end

  // free entry and slot counts
  // Entries and slots are taken only at the end of a cycle 4, so the choice
  // made in cycle 3 still holds when the outcome is applied.
  logic [3:0]              first_free_entry;
  logic [MISS_ENTRIES-1:0] first_free_select;
  logic [MISS_ENTRIES-1:0] free_select;
  logic [1:0]              first_free_outgoing;

  always_comb begin
    first_free_entry  = '0;
    first_free_select = '0;
    free_entries      = '0;
    replica_entries   = '0;
    local_entries     = 1'b0;
    for (int k = MISS_ENTRIES - 1; k >= 0; k--) begin
      if (entry_state[k] == ENTRY_FREE) begin
        first_free_entry     = 4'(k);
        first_free_select    = '0;
        first_free_select[k] = 1'b1;
        free_entries         = free_entries + 4'd1;
      end else begin
        replica_entries = replica_entries + {3'b000, ~entry_request[k].remote & ~entry_request[k].home};
        local_entries   = local_entries | ~entry_request[k].remote;
      end
    end
  end

  always_comb begin
    first_free_outgoing = '0;
    free_outgoing_count = '0;
    for (int j = OUTGOING - 1; j >= 0; j--) begin
      if (outgoing_free[j]) begin
        first_free_outgoing = 2'(j);
        free_outgoing_count = free_outgoing_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entry    <= '0;
      free_select   <= '0;
      free_outgoing <= '0;
    end else if (!issue_cycle) begin
      free_entry    <= first_free_entry;
      free_select   <= first_free_select;
      free_outgoing <= first_free_outgoing;
    end
  end

  assign eviction_busy = |outgoing_holding;

  // ==========================================================================
  // Retirements and freed ways
  // ==========================================================================
  always_comb begin
    slot_retire = {outgoing_retiring, {(SLOTS - OUTGOING){1'b0}}};
    way_freed   = '0;
    if (decide && update.entry_write && (update.entry_state == ENTRY_FREE)) begin
      slot_retire[update.entry_slot] = 1'b1;
    end
    if (decide && update.outgoing_finish) begin
      way_freed[lookup_slot[1:0]] = 1'b1;
      if (!update.outgoing_writeback) begin
        slot_retire[lookup_slot] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Miss entries
  // ==========================================================================
  for (genvar k = 0; k < MISS_ENTRIES; k++) begin : g_entry
    logic     entry_update;
    logic     entry_load;
    logic     request_clk;
    logic     read_replica;
    request_t request;

    assign entry_update = decide & update.entry_write
                        & (update.entry_allocate ? free_select[k] : (lookup_slot == 4'(k)));
    assign entry_load   = entry_update & update.entry_allocate;
    assign read_replica = ~entry_request[k].remote & ~entry_request[k].write & ~entry_request[k].home;

    leie_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request <= update_request;
    end

    assign entry_request[k] = request;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[k]    <= ENTRY_FREE;
        entry_waits_on[k] <= '0;
        entry_tail[k]     <= 1'b0;
        entry_marked[k]   <= 1'b0;
        entry_engine[k]   <= 1'b0;
        entry_flag[k]     <= 1'b0;
        entry_poison[k]   <= '0;
      end else begin
        // outcome of a lookup
        if (entry_update) begin
          entry_state[k]    <= update.entry_state;
          entry_waits_on[k] <= update.entry_waits_on;
          entry_engine[k]   <= update.entry_engine;
          if (update.entry_allocate) begin
            entry_tail[k]   <= 1'b1;
            entry_marked[k] <= 1'b0;
            entry_flag[k]   <= 1'b0;
          end
        end else if (issue_cycle && operation_grant && (operation_slot == 4'(k))) begin
          entry_state[k] <= ENTRY_LOOKUP;
        end else if (fill_pick && (pick_slot == 4'(k))) begin
          entry_state[k] <= ENTRY_FILLING;
        end else begin
          case (entry_state[k])
            ENTRY_WAIT: begin
              if (slot_retire[entry_waits_on[k]]) begin
                entry_state[k] <= ENTRY_READY;
              end
            end
            ENTRY_FILL_WAIT: begin
              if (way_freed[entry_waits_on[k][1:0]]) begin
                entry_state[k] <= ENTRY_LINE;
              end
            end
            ENTRY_MISS: begin
              if (mresp_valid && (mresp_kind == 2'd0) && (mresp_slot == 4'(k))) begin
                entry_state[k]  <= ENTRY_LINE;
                entry_poison[k] <= mresp_poison;
              end
            end
            ENTRY_FORWARD: begin
              if (mresp_valid && (mresp_kind == 2'd1) && (mresp_slot == 4'(k))) begin
                entry_state[k] <= ENTRY_DONE;
                entry_flag[k]  <= mresp_poison[0];
              end
            end
            ENTRY_UPGRADE: begin
              if (upg_done[entry_engine[k]]) begin
                entry_state[k] <= ENTRY_DONE;
              end
            end
            default: begin
            end
          endcase
        end

        // tail moves to a request that chains behind this one
        if (decide && update.tail_clear && (update.tail_slot == 4'(k))) begin
          entry_tail[k] <= 1'b0;
        end

        // Inv meets an outstanding GetS
        if (decide && update.mark && match[k] && read_replica
            && ((entry_state[k] == ENTRY_MISS) || (entry_state[k] == ENTRY_LINE)
                || (entry_state[k] == ENTRY_FILLING) || (entry_state[k] == ENTRY_FILL_WAIT))) begin
          entry_marked[k] <= 1'b1;
        end

        // write status of an upgrade
        if (record && (record_slot == 4'(k))) begin
          entry_flag[k] <= record_discard;
        end
      end
    end

    assign line_ready[k] = (entry_state[k] == ENTRY_LINE);
  end

  // ==========================================================================
  // Outgoing slots
  // ==========================================================================
  for (genvar j = 0; j < OUTGOING; j++) begin : g_outgoing
    logic        start;
    logic        line_clk;
    logic [39:8] line;
    logic [1:0]  way;

    assign start = decide & update.outgoing_start & (update.outgoing_index == 2'(j));

    leie_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= update.outgoing_line;
      way  <= update.outgoing_way;
    end

    assign outgoing_line[j] = line;
    assign outgoing_way[j]  = way;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outgoing_state[j]  <= OUTGOING_FREE;
        outgoing_engine[j] <= 1'b0;
      end else if (start) begin
        outgoing_state[j]  <= update.outgoing_state;
        outgoing_engine[j] <= update.outgoing_engine;
      end else if (decide && update.outgoing_finish && (lookup_slot == 4'(OUTGOING_BASE + j))) begin
        outgoing_state[j] <= update.outgoing_writeback ? OUTGOING_WRITEBACK : OUTGOING_FREE;
      end else if (issue_cycle && operation_grant && (operation_slot == 4'(OUTGOING_BASE + j))) begin
        outgoing_state[j] <= OUTGOING_LOOKUP;
      end else begin
        case (outgoing_state[j])
          OUTGOING_DATA: begin
            if (ofree_valid && (ofree_slot == 2'(j))) begin
              outgoing_state[j] <= OUTGOING_FREE;
            end
          end
          OUTGOING_INVALIDATE: begin
            if (upg_done[outgoing_engine[j]]) begin
              outgoing_state[j] <= OUTGOING_READY;
            end
          end
          OUTGOING_WRITEBACK: begin
            if (outgoing_retiring[j]) begin
              outgoing_state[j] <= OUTGOING_FREE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Entry and outgoing slot lookup candidate
  // ==========================================================================
  // The candidate is chosen in the cycle before each issue cycle, so the
  // issue cycle only checks its resources. Each slot's kind and need are
  // worked out side by side and the round robin picks one of them.
  logic [SLOTS-1:0] operation_request;
  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] chosen;
  logic [3:0]       slot_kind [SLOTS];
  need_t            slot_need [SLOTS];

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] below;
    below = '0;
    for (int i = 1; i < SLOTS; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  always_comb begin
    operation_request = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_kind[i] = LOOKUP_EVICT;
      slot_need[i] = need_of(LOOKUP_EVICT, 1'b0, 1'b0, 1'b0);
    end
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      operation_request[k] = (entry_state[k] == ENTRY_READY) | (entry_state[k] == ENTRY_DONE);
      slot_kind[k]         = (entry_state[k] == ENTRY_DONE) ? LOOKUP_COMPLETE : LOOKUP_REPLAY;
      slot_need[k]         = need_of(slot_kind[k], entry_request[k].remote, entry_request[k].write,
                                     entry_request[k].home);
    end
    for (int j = 0; j < OUTGOING; j++) begin
      operation_request[OUTGOING_BASE + j] = (outgoing_state[j] == OUTGOING_READY);
    end
  end

  assign chosen = (|(operation_request & after_last)) ? lowest(operation_request & after_last)
                                                      : lowest(operation_request);

  logic [3:0] chosen_slot;
  logic [3:0] chosen_kind;
  need_t      chosen_need;

  always_comb begin
    chosen_slot = '0;
    chosen_kind = '0;
    chosen_need = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (chosen[i]) begin
        chosen_slot = chosen_slot | 4'(i);
        chosen_kind = chosen_kind | slot_kind[i];
        chosen_need = chosen_need | slot_need[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
      operation_slot  <= '0;
      operation_kind  <= LOOKUP_REPLAY;
      operation_need  <= '0;
      after_last      <= '1;
    end else if (!issue_cycle) begin
      operation_valid <= |operation_request;
      operation_slot  <= chosen_slot;
      operation_kind  <= chosen_kind;
      operation_need  <= chosen_need;
      if (|operation_request) begin
        for (int i = 0; i < SLOTS; i++) begin
          after_last[i] <= (4'(i) > chosen_slot);
        end
      end
    end
  end

  // ==========================================================================
  // Read port for the issue stage
  // ==========================================================================
  always_comb begin
    read_request = entry_request[0];
    for (int k = 1; k < MISS_ENTRIES; k++) begin
      if (read_slot[3:0] == 4'(k)) begin
        read_request = entry_request[k];
      end
    end
    read_line = outgoing_line[read_slot[1:0]];
    read_way  = outgoing_way[read_slot[1:0]];
  end

  // set of each candidate for the tag macro address, from registered slots
  always_comb begin
    operation_set = outgoing_line[operation_slot[1:0]][13:8];
    fill_set      = entry_request[0].address[13:8];
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      if (operation_slot == 4'(k)) begin
        operation_set = entry_request[k].address[13:8];
      end
      if (fill_slot == 4'(k)) begin
        fill_set = entry_request[k].address[13:8];
      end
    end
  end

  // fill engine view of one entry
  always_comb begin
    fill_poison  = entry_poison[0];
    fill_request = {entry_request[0].remote, entry_request[0].write, entry_request[0].home};
    for (int k = 1; k < MISS_ENTRIES; k++) begin
      if (pick_slot == 4'(k)) begin
        fill_poison  = entry_poison[k];
        fill_request = {entry_request[k].remote, entry_request[k].write, entry_request[k].home};
      end
    end
  end

endmodule
