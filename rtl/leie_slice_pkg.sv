// ============================================================================
// leie_slice_pkg.sv - slice lookup, entry and message records
// ============================================================================

package leie_slice_pkg;

  // ==========================================================================
  // Lookup kinds
  // ==========================================================================
  localparam logic [3:0] LOOKUP_LOCAL    = 4'd0;
  localparam logic [3:0] LOOKUP_REMOTE   = 4'd1;
  localparam logic [3:0] LOOKUP_INV      = 4'd2;
  localparam logic [3:0] LOOKUP_REPLAY   = 4'd3;
  localparam logic [3:0] LOOKUP_FILL     = 4'd4;
  localparam logic [3:0] LOOKUP_COMPLETE = 4'd5;
  localparam logic [3:0] LOOKUP_EVICT    = 4'd6;
  localparam logic [3:0] LOOKUP_WALK     = 4'd7;
  localparam logic [3:0] LOOKUP_CLEAR    = 4'd8;

  // ==========================================================================
  // Miss entry and outgoing slot states
  // ==========================================================================
  localparam logic [3:0] ENTRY_FREE      = 4'd0;
  localparam logic [3:0] ENTRY_WAIT      = 4'd1;
  localparam logic [3:0] ENTRY_READY     = 4'd2;
  localparam logic [3:0] ENTRY_LOOKUP    = 4'd3;
  localparam logic [3:0] ENTRY_MISS      = 4'd4;
  localparam logic [3:0] ENTRY_LINE      = 4'd5;
  localparam logic [3:0] ENTRY_FILLING   = 4'd6;
  localparam logic [3:0] ENTRY_FILL_WAIT = 4'd7;
  localparam logic [3:0] ENTRY_UPGRADE   = 4'd8;
  localparam logic [3:0] ENTRY_FORWARD   = 4'd9;
  localparam logic [3:0] ENTRY_DONE      = 4'd10;

  localparam logic [2:0] OUTGOING_FREE       = 3'd0;
  localparam logic [2:0] OUTGOING_DATA       = 3'd1;
  localparam logic [2:0] OUTGOING_INVALIDATE = 3'd2;
  localparam logic [2:0] OUTGOING_READY      = 3'd3;
  localparam logic [2:0] OUTGOING_LOOKUP     = 3'd4;
  localparam logic [2:0] OUTGOING_WRITEBACK  = 3'd5;

  // ==========================================================================
  // Slot numbers
  // ==========================================================================
  localparam int SLOTS         = 16;
  localparam int OUTGOING      = 4;
  localparam int OUTGOING_BASE = 12;

  // ==========================================================================
  // Response sources and message poison sources
  // ==========================================================================
  localparam logic [1:0] SOURCE_NONE    = 2'd0;
  localparam logic [1:0] SOURCE_DATA    = 2'd1;
  localparam logic [1:0] SOURCE_STAGING = 2'd2;

  localparam logic [1:0] POISON_FIXED  = 2'd0;
  localparam logic [1:0] POISON_BEATS  = 2'd1;
  localparam logic [1:0] POISON_MERGE  = 2'd2;

  localparam int RESPONSE_DEPTH = 5;
  localparam int SKID_CREDITS   = 4;
  localparam int MESSAGE_DEPTH  = 2;

  // ==========================================================================
  // Tag macro word
  // ==========================================================================
  typedef struct packed {
    logic [31:0] sharers;
    logic        dirty;
    logic        read_only;
    logic        valid;
    logic [25:0] tag;
  } way_t;

  typedef struct packed {
    logic [3:0]      busy;
    logic [3:0][1:0] age;
    way_t [3:0]      ways;
  } set_t;

  // ==========================================================================
  // Requests and lookups
  // ==========================================================================
  typedef struct packed {
    logic        remote;
    logic        write;
    logic        home;
    logic [39:3] address;
    logic [63:0] write_data;
    logic [7:0]  byte_enable;
    logic [4:0]  requester;
    logic [5:0]  tag;
  } request_t;

  typedef struct packed {
    logic [39:6] address;
    logic [4:0]  source;
    logic [5:0]  id;
  } inv_t;

  typedef struct packed {
    logic       entry;
    logic       replica;
    logic [1:0] beats;
    logic       slot;
    logic [2:0] channel;
    logic       engine;
  } need_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] kind;
    logic [3:0] slot;
    logic [1:0] way;
    logic       data_read;
    need_t      need;
  } lookup_t;

  // ==========================================================================
  // Mesh messages
  // ==========================================================================
  typedef struct packed {
    logic [3:0]  kind;
    logic [4:0]  destination;
    logic [5:0]  id;
    logic [3:0]  slot;
    logic [39:3] address;
    logic [63:0] write_data;
    logic [7:0]  byte_enable;
    logic [1:0]  poison;
    logic [3:0]  beats_ahead;
  } message_t;

  // ==========================================================================
  // Lookup outcome for cycles 5 and 6
  // ==========================================================================
  typedef struct packed {
    logic       valid;
    logic [1:0] beats;
    logic       write_done;
    logic [1:0] source;
    logic [2:0] destination;
    logic [3:0] slot;
    logic [5:0] tag;
    logic       status_error;
    logic       merge;
    logic       fill;
    logic       record;
    logic [3:0] record_slot;
    logic       message;
    logic [1:0] channel;
    logic [1:0] poison_source;
    logic       local_request;
  } outcome_t;

  typedef struct packed {
    logic [7:0]  line;
    logic [2:0]  word;
    logic [63:0] write_data;
    logic [7:0]  byte_enable;
    message_t    message;
  } outcome_data_t;

  // ==========================================================================
  // Response beat
  // ==========================================================================
  typedef struct packed {
    logic [2:0]   destination;
    logic [3:0]   slot;
    logic [5:0]   tag;
    logic         beat;
    logic         last;
    logic [1:0]   status;
    logic [255:0] data;
  } beat_t;

  // ==========================================================================
  // Miss buffer update from a lookup outcome
  // ==========================================================================
  typedef struct packed {
    logic       entry_write;
    logic       entry_allocate;
    logic [3:0] entry_slot;
    logic [3:0] entry_state;
    logic [3:0] entry_waits_on;
    logic       entry_engine;
    logic       tail_clear;
    logic [3:0] tail_slot;
    logic       outgoing_start;
    logic [1:0] outgoing_index;
    logic [2:0] outgoing_state;
    logic [39:8] outgoing_line;
    logic [1:0] outgoing_way;
    logic       outgoing_engine;
    logic       outgoing_finish;
    logic       outgoing_writeback;
    logic       mark;
  } buffer_update_t;

  // ==========================================================================
  // Resources a lookup may need
  // ==========================================================================
  // A lookup reserves the worst case of every outcome it can have, so the
  // pipeline never waits after the tag read.
  function automatic need_t need_of(input logic [3:0] kind, input logic remote,
                                    input logic write, input logic home);
    need_t need;
    need = '0;
    case (kind)
      LOOKUP_LOCAL, LOOKUP_REMOTE, LOOKUP_REPLAY: begin
        need.entry   = (kind != LOOKUP_REPLAY);
        need.replica = (kind == LOOKUP_LOCAL) & ~home;
        if (remote) begin
          need.beats      = write ? 2'd0 : 2'd2;
          need.slot       = ~write;
          need.channel[1] = 1'b1;
          need.channel[2] = 1'b1;
          need.engine     = write;
        end else if (home) begin
          need.beats      = write ? 2'd1 : 2'd2;
          need.channel[1] = 1'b1;
          need.engine     = write;
        end else begin
          need.beats      = write ? 2'd0 : 2'd2;
          need.channel[0] = 1'b1;
        end
      end
      LOOKUP_INV: begin
        need.channel[2] = 1'b1;
      end
      LOOKUP_FILL: begin
        need.slot       = 1'b1;
        need.engine     = 1'b1;
        need.beats      = (remote & write) ? 2'd0 : (write ? 2'd1 : 2'd2);
        need.channel[2] = remote;
      end
      LOOKUP_COMPLETE: begin
        need.beats      = remote ? 2'd0 : 2'd1;
        need.channel[2] = remote;
      end
      LOOKUP_EVICT: begin
        need.beats      = 2'd2;
        need.channel[1] = 1'b1;
      end
      LOOKUP_WALK: begin
        need.slot   = 1'b1;
        need.engine = 1'b1;
      end
      default: begin
        need = '0;
      end
    endcase
    return need;
  endfunction

endpackage
