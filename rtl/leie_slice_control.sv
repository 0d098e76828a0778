// ============================================================================
// leie_slice_control.sv - lookup outcome, tag update and upgrade start
// ============================================================================

module leie_slice_control
  import leie_pkg::*;
  import leie_slice_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                issue_cycle,

  // lookup in cycle 4
  input  lookup_t             lookup,
  input  request_t            request,
  input  set_t                tag_word,
  input  logic [3:0]          hit,
  input  logic [3:0][2:0]     way_class,
  input  logic [SLOTS-1:0]    match,
  input  logic [SLOTS-1:0]    match_tail,
  input  logic [OUTGOING-1:0] match_set,

  // miss buffer context
  input  logic [OUTGOING-1:0] outgoing_open,
  input  logic [OUTGOING-1:0] outgoing_retiring,
  input  logic [3:0]          free_entry,
  input  logic [1:0]          free_outgoing,
  input  logic                lookup_marked,
  input  logic                lookup_flag,

  // configuration
  input  logic [1:0]          slice_number,
  input  logic [3:0]          cfg_way_disable,
  input  logic                cfg_repl_enable,
  input  logic                walk_replicas,
  input  logic [3:0]          walk_ways,

  // outcome
  output logic                decide,
  output buffer_update_t      update,
  output logic                update_write,
  output set_t                update_word,
  output logic                walk_decide,
  output logic                walk_set_done,
  output outcome_t            outcome,
  output outcome_data_t       outcome_data,
  output logic [1:0]          pending_beats,
  output logic                merge_upper,
  output logic [2:0]          pending_channel,

  // invalidation engine
  output logic                upg_valid,
  output logic                upg_entry,
  output logic [31:0]         upg_vector,
  output logic [39:0]         upg_addr,
  input  logic [1:0]          upg_done,
  output logic [1:0]          free_engines
);

  // ==========================================================================
  // Lookup kind
  // ==========================================================================
  logic is_local;
  logic is_remote;
  logic is_inv;
  logic is_replay;
  logic is_fill;
  logic is_complete;
  logic is_evict;
  logic is_walk;
  logic is_clear;
  logic is_request;

  assign decide      = lookup.valid & issue_cycle;
  assign is_local    = (lookup.kind == LOOKUP_LOCAL);
  assign is_remote   = (lookup.kind == LOOKUP_REMOTE);
  assign is_inv      = (lookup.kind == LOOKUP_INV);
  assign is_replay   = (lookup.kind == LOOKUP_REPLAY);
  assign is_fill     = (lookup.kind == LOOKUP_FILL);
  assign is_complete = (lookup.kind == LOOKUP_COMPLETE);
  assign is_evict    = (lookup.kind == LOOKUP_EVICT);
  assign is_walk     = (lookup.kind == LOOKUP_WALK);
  assign is_clear    = (lookup.kind == LOOKUP_CLEAR);
  assign is_request  = is_local | is_remote | is_replay;

  logic [25:0] line_tag;
  logic [5:0]  set;
  logic [31:0] requester_bit;
  logic        read;

  assign line_tag      = request.address[39:14];
  assign set           = request.address[13:8];
  assign requester_bit = 32'd1 << request.requester;
  assign read          = ~request.write;

  // ==========================================================================
  // Hit way
  // ==========================================================================
  logic       hit_any;
  logic [1:0] hit_way;
  way_t       hit_line;

  assign hit_any  = |hit;
  assign hit_way  = {hit[3] | hit[2], hit[3] | hit[1]};
  assign hit_line = tag_word.ways[hit_way];

  // ==========================================================================
  // Per-line order
  // ==========================================================================
  // A new request joins the youngest entry of its line. A replayed entry is
  // the oldest of its line and only waits for an eviction or writeback.
  logic       chain;
  logic       outgoing_wait;
  logic       waiting;
  logic [3:0] chain_slot;
  logic [3:0] outgoing_slot;
  logic [3:0] wait_slot;
  logic       wait_alive;

  always_comb begin
    chain_slot = '0;
    for (int k = MISS_ENTRIES - 1; k >= 0; k--) begin
      if (match_tail[k]) begin
        chain_slot = 4'(k);
      end
    end
    outgoing_slot = 4'(OUTGOING_BASE);
    for (int j = OUTGOING - 1; j >= 0; j--) begin
      if (match[OUTGOING_BASE + j]) begin
        outgoing_slot = 4'(OUTGOING_BASE + j);
      end
    end
  end

  assign chain         = (is_local | is_remote) & (|match[MISS_ENTRIES-1:0]);
  assign outgoing_wait = is_request & (|match[SLOTS-1:OUTGOING_BASE]);
  assign waiting       = chain | outgoing_wait;
  assign wait_slot     = chain ? chain_slot : outgoing_slot;

  // Entries retire only at the end of a cycle 4, before the search, so only
  // an outgoing slot can have closed since (its MemWriteAck arrived).
  assign wait_alive    = chain | (|(match[SLOTS-1:OUTGOING_BASE] & outgoing_open & ~outgoing_retiring));

  // ==========================================================================
  // Request outcome
  // ==========================================================================
  logic        go;
  logic        read_hit;
  logic        replica_miss;
  logic        home_miss;
  logic        home_write_hit;
  logic [31:0] invalidate_vector;
  logic        upgrade;
  logic        write_done_now;
  logic        replica_write;
  logic        gets_hit;
  logic [3:0]  sharing;

  // a home line has sharers exactly when its class is 4
  assign sharing = {way_class[3][2], way_class[2][2], way_class[1][2], way_class[0][2]};

  assign go                = is_request & ~waiting;
  assign read_hit          = go & ~request.remote & read & hit_any;
  assign replica_miss      = go & ~request.remote & read & ~request.home & ~hit_any;
  assign home_miss         = go & request.home & ~hit_any;
  assign home_write_hit    = go & request.write & request.home & hit_any;
  assign invalidate_vector = hit_line.sharers | (request.remote ? requester_bit : 32'd0);
  assign upgrade           = home_write_hit & (request.remote | (|(hit & sharing)));
  assign write_done_now    = home_write_hit & ~upgrade;
  assign replica_write     = go & ~request.remote & request.write & ~request.home;
  assign gets_hit          = go & request.remote & read & hit_any;

  // ==========================================================================
  // Victim choice
  // ==========================================================================
  // Lowest class first (invalid, replica, clean home, dirty home, home with
  // sharers), then the oldest way. Busy ways are being evicted already.
  logic [3:0]      enabled;
  logic [3:0]      allowed;
  logic [3:0][6:0] victim_key;
  logic [3:0]      victim_select;
  logic [1:0]      victim;
  logic            victim_valid;
  logic            victim_evict;
  logic [3:0]      cheap;

  // Disabling all four ways would leave home lines without a place, so
  // way 0 then stays open to allocation.
  assign enabled = (&cfg_way_disable) ? 4'b0001 : ~cfg_way_disable;
  assign allowed = enabled & ~tag_word.busy;

  // every pair is compared at once, so the choice is one-hot in few levels
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      victim_key[w] = {way_class[w], ~tag_word.age[w], 2'(w)};
    end
    for (int w = 0; w < 4; w++) begin
      victim_select[w] = allowed[w];
      for (int v = 0; v < 4; v++) begin
        if (v != w) begin
          victim_select[w] = victim_select[w] & (~allowed[v] | (victim_key[w] < victim_key[v]));
        end
      end
    end
  end

  assign victim       = {victim_select[3] | victim_select[2], victim_select[3] | victim_select[1]};
  assign victim_valid = |allowed;

  // The victim has the lowest class of the allowed ways, so it needs an
  // eviction exactly when no allowed way is invalid, a replica or clean.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      cheap[w] = allowed[w] & ~way_class[w][2] & ~(&way_class[w][1:0]);
    end
  end

  assign victim_evict = ~|cheap;

  // ==========================================================================
  // Fill outcome
  // ==========================================================================
  logic       fill_install;
  logic       fill_wait;
  logic       fill_put;
  logic       fill_evict;
  logic       fill_respond;
  logic       set_outgoing_busy;
  logic [3:0] set_outgoing_slot;

  assign fill_install = is_fill & ~(~request.home & (lookup_marked | ~cfg_repl_enable));
  assign fill_wait    = fill_install & (~victim_valid | victim_evict);
  assign fill_put     = fill_install & ~fill_wait;
  assign fill_evict   = fill_install & victim_valid & victim_evict;
  assign fill_respond = is_fill & ~fill_wait;

  always_comb begin
    set_outgoing_busy = |match_set;
    set_outgoing_slot = 4'(OUTGOING_BASE);
    for (int j = OUTGOING - 1; j >= 0; j--) begin
      if (match_set[j]) begin
        set_outgoing_slot = 4'(OUTGOING_BASE + j);
      end
    end
  end

  // ==========================================================================
  // Walk outcome
  // ==========================================================================
  logic [3:0] walk_drop;
  logic [3:0] walk_needs;
  logic [1:0] walk_first;
  logic       walk_more;
  logic       walk_evict;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      walk_drop[w]  = ((way_class[w] == 3'd1) & (walk_replicas | walk_ways[w]))
                    | ((way_class[w] == 3'd2) & walk_ways[w] & ~tag_word.busy[w]);
      walk_needs[w] = (way_class[w] >= 3'd3) & walk_ways[w] & ~tag_word.busy[w];
    end
    walk_first = '0;
    for (int w = 3; w >= 0; w--) begin
      if (walk_needs[w]) begin
        walk_first = 2'(w);
      end
    end
    walk_more = ((walk_needs & (walk_needs - 4'd1)) != 4'd0);
  end

  assign walk_evict    = is_walk & (|walk_needs);
  assign walk_decide   = decide & is_walk;
  assign walk_set_done = ~walk_more;

  // ==========================================================================
  // Eviction start and finish
  // ==========================================================================
  logic       evict_start;
  logic [1:0] evict_way;
  way_t       evict_line;
  logic       evict_sharers;
  way_t       evicted;
  logic       evicted_present;
  logic       evicted_dirty;

  assign evict_start     = fill_evict | walk_evict;
  assign evict_way       = is_fill ? victim : walk_first;
  assign evict_line      = tag_word.ways[evict_way];
  assign evict_sharers   = |evict_line.sharers;
  assign evicted         = tag_word.ways[lookup.way];
  assign evicted_present = evicted.valid & (evicted.tag == line_tag);
  assign evicted_dirty   = is_evict & evicted_present & evicted.dirty;

  // ==========================================================================
  // Invalidation engine entries
  // ==========================================================================
  logic [1:0] engine_busy;
  logic       engine;
  logic       upgrade_start;

  assign engine        = engine_busy[0];
  assign upgrade_start = decide & (upgrade | (evict_start & evict_sharers));
  assign free_engines  = 2'(~engine_busy[0]) + 2'(~engine_busy[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= '0;
      upg_valid   <= 1'b0;
      upg_entry   <= 1'b0;
    end else begin
      upg_valid <= upgrade_start;
      for (int e = 0; e < 2; e++) begin
        if (upgrade_start && (engine == 1'(e))) begin
          engine_busy[e] <= 1'b1;
        end else if (upg_done[e]) begin
          engine_busy[e] <= 1'b0;
        end
      end
      if (upgrade_start) begin
        upg_entry <= engine;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upgrade_start) begin
      upg_vector <= upgrade ? invalidate_vector : evict_line.sharers;
      upg_addr   <= upgrade ? {request.address[39:6], 6'd0} : {evict_line.tag, set, slice_number, 6'd0};
    end
  end

  // ==========================================================================
  // Miss buffer update
  // ==========================================================================
  logic entry_needed;

  assign entry_needed = waiting | replica_miss | home_miss | replica_write | upgrade;

  always_comb begin
    update                = '0;
    update.entry_allocate = (is_local | is_remote) & entry_needed;
    update.entry_write    = update.entry_allocate | is_replay | is_fill | is_complete;
    update.entry_slot     = update.entry_allocate ? free_entry : lookup.slot;
    update.entry_engine   = engine;
    update.entry_state    = ({4{waiting & wait_alive}}                          & ENTRY_WAIT)
                          | ({4{waiting & ~wait_alive}}                         & ENTRY_READY)
                          | ({4{replica_miss | home_miss}}                      & ENTRY_MISS)
                          | ({4{replica_write}}                                 & ENTRY_FORWARD)
                          | ({4{upgrade}}                                       & ENTRY_UPGRADE)
                          | ({4{fill_wait & (fill_evict | set_outgoing_busy)}}  & ENTRY_FILL_WAIT)
                          | ({4{fill_wait & ~fill_evict & ~set_outgoing_busy}} & ENTRY_LINE);
    update.entry_waits_on = waiting ? wait_slot
                          : (fill_evict ? (4'(OUTGOING_BASE) + 4'(free_outgoing)) : set_outgoing_slot);
    update.tail_clear     = chain;
    update.tail_slot      = chain_slot;

    // outgoing slots
    update.outgoing_index  = free_outgoing;
    update.outgoing_engine = engine;
    if (gets_hit || (fill_respond && request.remote && read)) begin
      update.outgoing_start = 1'b1;
      update.outgoing_state = OUTGOING_DATA;
    end else if (evict_start) begin
      update.outgoing_start = 1'b1;
      update.outgoing_state = evict_sharers ? OUTGOING_INVALIDATE : OUTGOING_READY;
    end
    update.outgoing_line      = {evict_line.tag, set};
    update.outgoing_way       = evict_way;
    update.outgoing_finish    = is_evict;
    update.outgoing_writeback = evicted_dirty;
    update.mark               = is_inv;
  end

  // ==========================================================================
  // Tag update
  // ==========================================================================
  logic       touch;
  logic [1:0] touch_way;
  logic       inv_drop;
  set_t       changed;

  assign inv_drop  = is_inv & hit_any & (way_class[hit_way] == 3'd1);
  assign touch     = read_hit | home_write_hit | gets_hit | fill_put;
  assign touch_way = fill_put ? victim : hit_way;

  always_comb begin
    changed = tag_word;

    // request hits
    if (home_write_hit) begin
      changed.ways[hit_way].read_only = 1'b0;
      changed.ways[hit_way].dirty     = 1'b1;
      changed.ways[hit_way].sharers   = '0;
    end
    if (gets_hit) begin
      changed.ways[hit_way].read_only = 1'b1;
      changed.ways[hit_way].sharers   = hit_line.sharers | requester_bit;
    end
    if (inv_drop) begin
      changed.ways[hit_way] = '0;
    end

    // fills and evictions
    if (fill_put) begin
      changed.ways[victim].tag       = line_tag;
      changed.ways[victim].valid     = 1'b1;
      changed.ways[victim].read_only = request.remote & read;
      changed.ways[victim].dirty     = request.write;
      changed.ways[victim].sharers   = (request.remote & read) ? requester_bit : 32'd0;
    end
    if (evict_start) begin
      changed.busy[evict_way] = 1'b1;
    end
    if (is_evict) begin
      changed.busy[lookup.way] = 1'b0;
      if (evicted_present) begin
        changed.ways[lookup.way] = '0;
      end
    end
    if (is_walk) begin
      for (int w = 0; w < 4; w++) begin
        if (walk_drop[w]) begin
          changed.ways[w] = '0;
        end
      end
    end

    // replacement age
    if (touch) begin
      for (int w = 0; w < 4; w++) begin
        if (2'(w) == touch_way) begin
          changed.age[w] = 2'd0;
        end else if (tag_word.age[w] < tag_word.age[touch_way]) begin
          changed.age[w] = tag_word.age[w] + 2'd1;
        end
      end
    end

    // reset walk: every way invalid, ages a permutation
    if (is_clear) begin
      changed = '0;
      for (int w = 0; w < 4; w++) begin
        changed.age[w] = 2'(w);
      end
    end
  end

  assign update_word  = changed;
  assign update_write = decide & (touch | home_write_hit | gets_hit | inv_drop | evict_start | is_evict
                                  | (is_walk & (|walk_drop)) | is_clear);

  // ==========================================================================
  // Outcome for cycles 5 and 6
  // ==========================================================================
  outcome_t      next;
  outcome_data_t next_data;
  logic [3:0]    entry_slot;
  logic [3:0]    data_slot;

  assign entry_slot = update.entry_slot;
  assign data_slot  = 4'(OUTGOING_BASE) + 4'(free_outgoing);

  always_comb begin
    next                  = '0;
    next.source           = SOURCE_NONE;
    next.destination      = {1'b0, request.requester[1:0]};
    next.tag              = request.tag;
    next.local_request    = (is_request | is_fill | is_complete) & ~request.remote;
    next_data             = '0;
    next_data.line        = {set, fill_put ? victim : (is_evict ? lookup.way : hit_way)};
    next_data.word        = request.address[5:3];
    next_data.write_data  = request.write_data;
    next_data.byte_enable = request.byte_enable;

    // responses
    if (read_hit || (fill_respond && !request.remote && read)) begin
      next.beats  = 2'd2;
      next.source = read_hit ? SOURCE_DATA : SOURCE_STAGING;
    end
    if (write_done_now || (fill_respond && !request.remote && request.write)) begin
      next.beats      = 2'd1;
      next.write_done = 1'b1;
    end
    if (is_complete && !request.remote) begin
      next.beats        = 2'd1;
      next.write_done   = 1'b1;
      next.status_error = lookup_flag;
    end
    if (gets_hit || (fill_respond && request.remote && read)) begin
      next.beats       = 2'd2;
      next.source      = gets_hit ? SOURCE_DATA : SOURCE_STAGING;
      next.destination = 3'd4;
      next.slot        = data_slot;
    end
    if (evicted_dirty) begin
      next.beats       = 2'd2;
      next.source      = SOURCE_DATA;
      next.destination = 3'd4;
      next.slot        = lookup.slot;
    end

    // data writes
    if (home_write_hit) begin
      next.merge  = 1'b1;
      next.source = SOURCE_DATA;
    end
    if (fill_put) begin
      next.fill   = 1'b1;
      next.merge  = request.write;
      next.source = SOURCE_STAGING;
    end
    next.record      = upgrade;
    next.record_slot = entry_slot;

    // mesh messages
    next_data.message.id      = {2'b00, entry_slot};
    next_data.message.slot    = entry_slot;
    next_data.message.address = request.address;
    if (replica_miss || replica_write) begin
      next.message                   = 1'b1;
      next.channel                   = VC_REQUEST;
      next_data.message.kind         = replica_write ? MSG_WRITE_REQ : MSG_GETS;
      next_data.message.destination  = request.address[18:14];
      next_data.message.write_data   = replica_write ? request.write_data : 64'd0;
      next_data.message.byte_enable  = replica_write ? request.byte_enable : 8'd0;
      next_data.message.address[5:3] = replica_write ? request.address[5:3] : 3'd0;
    end
    if (home_miss) begin
      next.message                   = 1'b1;
      next.channel                   = VC_INVAL;
      next_data.message.kind         = MSG_MEM_READ;
      next_data.message.address[5:3] = 3'd0;
    end
    if (evicted_dirty) begin
      next.message           = 1'b1;
      next.channel           = VC_INVAL;
      next.poison_source     = POISON_BEATS;
      next_data.message.kind = MSG_MEM_WRITE;
      next_data.message.id   = {2'b00, lookup.slot};
      next_data.message.slot = lookup.slot;
    end
    if (gets_hit || (fill_respond && request.remote && read)) begin
      next.message                  = 1'b1;
      next.channel                  = VC_RESPONSE;
      next.poison_source            = POISON_BEATS;
      next_data.message.kind        = MSG_DATA;
      next_data.message.destination = request.requester;
      next_data.message.id          = request.tag;
      next_data.message.slot        = data_slot;
    end
    if ((fill_respond || is_complete) && request.remote && request.write) begin
      next.message                  = 1'b1;
      next.channel                  = VC_RESPONSE;
      next.poison_source            = is_complete ? POISON_FIXED : POISON_MERGE;
      next_data.message.kind        = MSG_WRITE_ACK;
      next_data.message.destination = request.requester;
      next_data.message.id          = request.tag;
      next_data.message.poison      = {1'b0, lookup_flag};
    end
    if (is_inv) begin
      next.message                  = 1'b1;
      next.channel                  = VC_RESPONSE;
      next_data.message.kind        = MSG_INV_ACK;
      next_data.message.destination = request.requester;
      next_data.message.id          = request.tag;
    end

    next.valid = decide & ((next.beats != 2'd0) | next.merge | next.fill | next.message);
  end

  // ==========================================================================
  // Outcome register
  // ==========================================================================
  logic outcome_clk;

  leie_clock_gate u_outcome_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    outcome_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome <= '0;
    end else if (issue_cycle) begin
      outcome <= next;
    end
  end

  assign pending_beats   = outcome.valid ? outcome.beats : 2'd0;
  assign merge_upper     = next.merge & request.address[5];
  assign pending_channel = (outcome.valid & outcome.message) ? (3'b001 << outcome.channel) : 3'b000;

endmodule
