// ============================================================================
// leie_slice.sv - one cache slice partition of Leie-LLC
// ============================================================================

module leie_slice
  import leie_slice_pkg::*;
#(
  parameter int MISS_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // configuration
  input  logic [4:0]   cluster_id,
  input  logic [3:0]   cfg_way_disable,
  input  logic         cfg_repl_enable,
  input  logic         walk_start,
  input  logic         walk_inval_replicas,
  input  logic [3:0]   walk_evict_ways,
  output logic         walk_done,
  output logic         local_idle,
  output logic         init_done,

  // local requests
  input  logic         lreq_valid,
  input  logic [39:0]  lreq_addr,
  input  logic [1:0]   lreq_op,
  input  logic [63:0]  lreq_wdata,
  input  logic [7:0]   lreq_be,
  input  logic [5:0]   lreq_tag,
  input  logic [1:0]   lreq_port,
  input  logic         lreq_home,
  output logic         lreq_credit,

  // mesh requests
  input  logic         mreq_valid,
  input  logic         mreq_write,
  input  logic [39:0]  mreq_addr,
  input  logic [63:0]  mreq_wdata,
  input  logic [7:0]   mreq_be,
  input  logic [4:0]   mreq_src,
  input  logic [5:0]   mreq_id,
  output logic         mreq_credit,

  // invalidations
  input  logic         inv_valid,
  input  logic [39:0]  inv_addr,
  input  logic [4:0]   inv_src,
  input  logic [5:0]   inv_id,
  output logic         inv_credit,

  // slot responses
  input  logic         mresp_valid,
  input  logic [1:0]   mresp_kind,
  input  logic [3:0]   mresp_slot,
  input  logic [1:0]   mresp_poison,

  // fill buffer read
  output logic         fbrd_valid,
  output logic [5:0]   fbrd_slot,
  input  logic [255:0] fb_data,
  input  logic         fb_data_valid,
  input  logic         fb_data_beat,

  // responses
  output logic         sresp_valid,
  output logic [2:0]   sresp_dest,
  output logic [5:0]   sresp_slot,
  output logic [255:0] sresp_data,
  output logic         sresp_beat,
  output logic         sresp_last,
  output logic [5:0]   sresp_tag,
  output logic [1:0]   sresp_status,
  input  logic         sresp_credit,

  // mesh messages
  output logic         smsg_valid,
  output logic [3:0]   smsg_type,
  output logic [4:0]   smsg_dst,
  output logic [5:0]   smsg_id,
  output logic [5:0]   smsg_slot,
  output logic [39:0]  smsg_addr,
  output logic [63:0]  smsg_wdata,
  output logic [7:0]   smsg_be,
  output logic [1:0]   smsg_poison,
  input  logic [2:0]   smsg_credit,
  input  logic         ofree_valid,
  input  logic [1:0]   ofree_slot,

  // invalidation engine
  output logic         upg_valid,
  output logic         upg_entry,
  output logic [31:0]  upg_vector,
  output logic [39:0]  upg_addr,
  input  logic [1:0]   upg_done
);

  // ==========================================================================
  // Reset and lookup phase
  // ==========================================================================
  // Tag reads take the edge at the end of an issue cycle, data reads the
  // next edge. The phase runs freely from reset.
  logic reset_n;
  logic issue_cycle;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_cycle <= 1'b0;
    end else begin
      issue_cycle <= ~issue_cycle;
    end
  end

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Signals between units
  // ==========================================================================
  lookup_t               lookup;
  request_t              lookup_request;
  logic                  tag_read;
  logic [5:0]            tag_set;
  logic [1:0]            slice_number;
  logic                  local_pending;

  logic [1:0]            hit_way;
  set_t                  tag_word;
  logic [3:0]            hit;
  logic [3:0][2:0]       way_class;
  logic                  update_write;
  set_t                  update_word;
  logic                  update_pending;

  logic [SLOTS-1:0]      match;
  logic [SLOTS-1:0]      match_tail;
  logic [OUTGOING-1:0]   match_set;
  logic                  decide;
  buffer_update_t        update;
  logic                  lookup_marked;
  logic                  lookup_flag;
  logic [OUTGOING-1:0]   outgoing_open;
  logic [OUTGOING-1:0]   outgoing_retiring;
  logic [3:0]            free_entry;
  logic [1:0]            free_outgoing;
  logic [3:0]            free_entries;
  logic [3:0]            replica_entries;
  logic [2:0]            free_outgoing_count;
  logic                  operation_valid;
  logic [3:0]            operation_slot;
  logic [3:0]            operation_kind;
  need_t                 operation_need;
  logic                  operation_grant;
  logic [3:0]            read_slot;
  request_t              read_request;
  logic [39:8]           read_line;
  logic [1:0]            read_way;
  logic [5:0]            operation_set;
  logic [5:0]            fill_set;
  logic [MISS_ENTRIES-1:0] line_ready;
  logic                  local_entries;
  logic                  eviction_busy;

  logic                  fill_pick;
  logic [3:0]            pick_slot;
  logic [3:0]            fill_slot;
  logic [1:0]            fill_poison;
  logic [2:0]            fill_request;
  logic                  fill_valid;
  need_t                 fill_need;
  logic                  fill_grant;
  logic [511:0]          staging_data;
  logic [63:0]           staging_check;
  logic [1:0]            staging_poison;

  outcome_t              outcome;
  outcome_data_t         outcome_data;
  logic [1:0]            pending_beats;
  logic                  merge_upper;
  logic [2:0]            pending_channel;
  logic [1:0]            free_engines;
  logic                  walk_decide;
  logic                  walk_set_done;

  logic                  beat_valid;
  beat_t                 beat;
  logic                  merge_discard;
  logic [1:0]            message_poison;

  logic [3:0]            response_space;
  logic                  response_empty;
  logic [3:0]            beats_waiting;
  logic [2:0][1:0]       channel_space;

  logic                  clear_active;
  logic                  clear_grant;
  logic                  walk_request;
  logic [5:0]            walk_set;
  logic                  walk_replicas;
  logic [3:0]            walk_ways;

  // ==========================================================================
  // Issue
  // ==========================================================================
  leie_slice_arbiter #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_arbiter (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .issue_cycle         (issue_cycle),
    .lreq_valid          (lreq_valid),
    .lreq_addr           (lreq_addr),
    .lreq_op             (lreq_op),
    .lreq_wdata          (lreq_wdata),
    .lreq_be             (lreq_be),
    .lreq_tag            (lreq_tag),
    .lreq_port           (lreq_port),
    .lreq_home           (lreq_home),
    .lreq_credit         (lreq_credit),
    .mreq_valid          (mreq_valid),
    .mreq_write          (mreq_write),
    .mreq_addr           (mreq_addr),
    .mreq_wdata          (mreq_wdata),
    .mreq_be             (mreq_be),
    .mreq_src            (mreq_src),
    .mreq_id             (mreq_id),
    .mreq_credit         (mreq_credit),
    .inv_valid           (inv_valid),
    .inv_addr            (inv_addr),
    .inv_src             (inv_src),
    .inv_id              (inv_id),
    .inv_credit          (inv_credit),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .fill_need           (fill_need),
    .fill_grant          (fill_grant),
    .operation_valid     (operation_valid),
    .operation_slot      (operation_slot),
    .operation_kind      (operation_kind),
    .operation_need      (operation_need),
    .operation_grant     (operation_grant),
    .read_slot           (read_slot),
    .read_request        (read_request),
    .read_line           (read_line),
    .read_way            (read_way),
    .operation_set       (operation_set),
    .fill_set            (fill_set),
    .clear_active        (clear_active),
    .walk_request        (walk_request),
    .walk_set            (walk_set),
    .clear_grant         (clear_grant),
    .free_entries        (free_entries),
    .replica_entries     (replica_entries),
    .free_outgoing_count (free_outgoing_count),
    .free_engines        (free_engines),
    .response_space      (response_space),
    .channel_space       (channel_space),
    .pending_beats       (pending_beats),
    .pending_channel     (pending_channel),
    .tag_read            (tag_read),
    .tag_set             (tag_set),
    .lookup              (lookup),
    .lookup_request      (lookup_request),
    .slice_number        (slice_number),
    .local_pending       (local_pending)
  );

  // ==========================================================================
  // Tag and data pipelines
  // ==========================================================================
  leie_slice_tag_pipeline u_tag_pipeline (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .issue_cycle    (issue_cycle),
    .read_enable    (tag_read),
    .read_set       (tag_set),
    .lookup_valid   (lookup.valid),
    .lookup_tag     (lookup_request.address[39:14]),
    .lookup_set     (lookup_request.address[13:8]),
    .cluster_id     (cluster_id),
    .hit_way        (hit_way),
    .tag_word       (tag_word),
    .hit            (hit),
    .way_class      (way_class),
    .update_write   (update_write),
    .update_word    (update_word),
    .update_pending (update_pending)
  );

  leie_slice_data_pipeline u_data_pipeline (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .issue_cycle    (issue_cycle),
    .merge_upper    (merge_upper),
    .read_valid     (lookup.valid & lookup.data_read),
    .read_set       (lookup_request.address[13:8]),
    .read_way       ((lookup.kind == LOOKUP_EVICT) ? lookup.way : hit_way),
    .outcome        (outcome),
    .outcome_data   (outcome_data),
    .staging_data   (staging_data),
    .staging_check  (staging_check),
    .staging_poison (staging_poison),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .merge_discard  (merge_discard),
    .message_poison (message_poison)
  );

  // ==========================================================================
  // Lookup outcome
  // ==========================================================================
  leie_slice_control #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .issue_cycle     (issue_cycle),
    .lookup          (lookup),
    .request         (lookup_request),
    .tag_word        (tag_word),
    .hit             (hit),
    .way_class       (way_class),
    .match           (match),
    .match_tail      (match_tail),
    .match_set       (match_set),
    .outgoing_open     (outgoing_open),
    .outgoing_retiring (outgoing_retiring),
    .free_entry      (free_entry),
    .free_outgoing   (free_outgoing),
    .lookup_marked   (lookup_marked),
    .lookup_flag     (lookup_flag),
    .slice_number    (slice_number),
    .cfg_way_disable (cfg_way_disable),
    .cfg_repl_enable (cfg_repl_enable),
    .walk_replicas   (walk_replicas),
    .walk_ways       (walk_ways),
    .decide          (decide),
    .update          (update),
    .update_write    (update_write),
    .update_word     (update_word),
    .walk_decide     (walk_decide),
    .walk_set_done   (walk_set_done),
    .outcome         (outcome),
    .outcome_data    (outcome_data),
    .pending_beats   (pending_beats),
    .merge_upper     (merge_upper),
    .pending_channel (pending_channel),
    .upg_valid       (upg_valid),
    .upg_entry       (upg_entry),
    .upg_vector      (upg_vector),
    .upg_addr        (upg_addr),
    .upg_done        (upg_done),
    .free_engines    (free_engines)
  );

  // ==========================================================================
  // Miss buffer and fill
  // ==========================================================================
  leie_slice_miss_buffer #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_buffer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .issue_cycle         (issue_cycle),
    .search_line         (lookup_request.address[39:8]),
    .match               (match),
    .match_tail          (match_tail),
    .match_set           (match_set),
    .decide              (decide),
    .update              (update),
    .update_request      (lookup_request),
    .lookup_slot         (lookup.slot),
    .lookup_marked       (lookup_marked),
    .lookup_flag         (lookup_flag),
    .outgoing_open       (outgoing_open),
    .outgoing_retiring   (outgoing_retiring),
    .free_entry          (free_entry),
    .free_outgoing       (free_outgoing),
    .free_entries        (free_entries),
    .replica_entries     (replica_entries),
    .free_outgoing_count (free_outgoing_count),
    .record              (outcome.valid & outcome.record & ~issue_cycle),
    .record_slot         (outcome.record_slot),
    .record_discard      (merge_discard),
    .operation_valid     (operation_valid),
    .operation_slot      (operation_slot),
    .operation_kind      (operation_kind),
    .operation_need      (operation_need),
    .operation_grant     (operation_grant),
    .read_slot           (read_slot),
    .read_request        (read_request),
    .read_line           (read_line),
    .read_way            (read_way),
    .operation_set       (operation_set),
    .fill_slot           (fill_slot),
    .fill_set            (fill_set),
    .line_ready          (line_ready),
    .fill_pick           (fill_pick),
    .pick_slot           (pick_slot),
    .fill_poison         (fill_poison),
    .fill_request        (fill_request),
    .mresp_valid         (mresp_valid),
    .mresp_kind          (mresp_kind),
    .mresp_slot          (mresp_slot),
    .mresp_poison        (mresp_poison),
    .upg_done            (upg_done),
    .ofree_valid         (ofree_valid),
    .ofree_slot          (ofree_slot),
    .local_entries       (local_entries),
    .eviction_busy       (eviction_busy)
  );

  leie_slice_fill #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fill (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .issue_cycle    (issue_cycle),
    .line_ready     (line_ready),
    .fill_pick      (fill_pick),
    .pick_slot      (pick_slot),
    .fill_slot      (fill_slot),
    .fill_poison    (fill_poison),
    .fill_request   (fill_request),
    .fbrd_valid     (fbrd_valid),
    .fbrd_slot      (fbrd_slot),
    .fb_data        (fb_data),
    .fb_data_valid  (fb_data_valid),
    .fb_data_beat   (fb_data_beat),
    .fill_valid     (fill_valid),
    .fill_need      (fill_need),
    .fill_grant     (fill_grant),
    .staging_data   (staging_data),
    .staging_check  (staging_check),
    .staging_poison (staging_poison)
  );

  // ==========================================================================
  // Responses and mesh messages
  // ==========================================================================
  leie_slice_response u_response (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .space          (response_space),
    .empty          (response_empty),
    .beats_waiting  (beats_waiting),
    .sresp_valid    (sresp_valid),
    .sresp_dest     (sresp_dest),
    .sresp_slot     (sresp_slot),
    .sresp_data     (sresp_data),
    .sresp_beat     (sresp_beat),
    .sresp_last     (sresp_last),
    .sresp_tag      (sresp_tag),
    .sresp_status   (sresp_status),
    .sresp_credit   (sresp_credit)
  );

  message_t message;

  // A message leaves the pipeline in cycle 6, with the poison of its line
  // and the number of response beats not yet credited back, up to and
  // including its own.
  always_comb begin
    message             = outcome_data.message;
    message.poison      = message_poison;
    message.beats_ahead = beats_waiting + 4'(beat_valid);
  end

  leie_slice_outbound u_outbound (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .push           (issue_cycle & outcome.valid & outcome.message),
    .channel        (outcome.channel),
    .message        (message),
    .beat_credit    (sresp_credit),
    .space          (channel_space),
    .smsg_valid     (smsg_valid),
    .smsg_type      (smsg_type),
    .smsg_dst       (smsg_dst),
    .smsg_id        (smsg_id),
    .smsg_slot      (smsg_slot),
    .smsg_addr      (smsg_addr),
    .smsg_wdata     (smsg_wdata),
    .smsg_be        (smsg_be),
    .smsg_poison    (smsg_poison),
    .smsg_credit    (smsg_credit)
  );

  // ==========================================================================
  // Walks
  // ==========================================================================
  leie_slice_walk u_walk (
    .clk                 (clk),
    .rst_n               (reset_n),
    .walk_start          (walk_start),
    .walk_inval_replicas (walk_inval_replicas),
    .walk_evict_ways     (walk_evict_ways),
    .walk_done           (walk_done),
    .init_done           (init_done),
    .clear_active        (clear_active),
    .walk_request        (walk_request),
    .walk_set            (walk_set),
    .walk_replicas       (walk_replicas),
    .walk_ways           (walk_ways),
    .clear_grant         (clear_grant),
    .walk_in_flight      (lookup.valid & (lookup.kind == LOOKUP_WALK)),
    .walk_decide         (walk_decide),
    .walk_set_done       (walk_set_done),
    .lookup_valid        (lookup.valid),
    .update_pending      (update_pending),
    .eviction_busy       (eviction_busy)
  );

  // ==========================================================================
  // Local idle
  // ==========================================================================
  logic local_busy;

  assign local_busy = lreq_valid | local_pending | local_entries | ~response_empty
                    | (lookup.valid & ~lookup_request.remote
                       & ((lookup.kind == LOOKUP_LOCAL) | (lookup.kind == LOOKUP_REPLAY)
                          | (lookup.kind == LOOKUP_FILL) | (lookup.kind == LOOKUP_COMPLETE)))
                    | (outcome.valid & outcome.local_request);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_idle <= 1'b1;
    end else begin
      local_idle <= ~local_busy;
    end
  end

endmodule
