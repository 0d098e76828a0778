// ============================================================================
// leie_pkg.sv - shared sizes and mesh message codes
// ============================================================================

package leie_pkg;

  // ==========================================================================
  // Address and line geometry
  // ==========================================================================
  localparam int ADDR_BITS      = 40;
  localparam int LINE_BYTES     = 64;
  localparam int SETS           = 64;
  localparam int WAYS           = 4;
  localparam int TAG_BITS       = 26;
  localparam int CLUSTERS       = 32;
  localparam int SLICES         = 4;
  localparam int PORTS          = 4;

  // ==========================================================================
  // Mesh link
  // ==========================================================================
  localparam int FLIT_BITS      = 288;
  localparam int HEADER_BITS    = 32;
  localparam int PAYLOAD_BITS   = 256;
  localparam int CHANNELS       = 3;

  // virtual channels
  localparam logic [1:0] VC_REQUEST  = 2'd0;
  localparam logic [1:0] VC_INVAL    = 2'd1;
  localparam logic [1:0] VC_RESPONSE = 2'd2;

  // message types
  localparam logic [3:0] MSG_GETS          = 4'd0;
  localparam logic [3:0] MSG_WRITE_REQ     = 4'd1;
  localparam logic [3:0] MSG_CONFIG        = 4'd2;
  localparam logic [3:0] MSG_INV           = 4'd3;
  localparam logic [3:0] MSG_MEM_READ      = 4'd4;
  localparam logic [3:0] MSG_MEM_WRITE     = 4'd5;
  localparam logic [3:0] MSG_INV_ACK       = 4'd6;
  localparam logic [3:0] MSG_DATA          = 4'd7;
  localparam logic [3:0] MSG_WRITE_ACK     = 4'd8;
  localparam logic [3:0] MSG_MEM_DATA      = 4'd9;
  localparam logic [3:0] MSG_MEM_WRITE_ACK = 4'd10;
  localparam logic [3:0] MSG_CONFIG_ACK    = 4'd11;

  // header fields
  localparam int HDR_TYPE_LSB   = 0;
  localparam int HDR_DST_LSB    = 4;
  localparam int HDR_SRC_LSB    = 9;
  localparam int HDR_SLICE_LSB  = 14;
  localparam int HDR_ID_LSB     = 16;
  localparam int HDR_BEAT_LSB   = 22;
  localparam int HDR_POISON_BIT = 24;

  // ==========================================================================
  // Cluster ports
  // ==========================================================================
  localparam logic [1:0] OP_FETCH    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_WRITE    = 2'd2;

  localparam logic [1:0] STATUS_DATA       = 2'd0;
  localparam logic [1:0] STATUS_WRITE_DONE = 2'd1;
  localparam logic [1:0] STATUS_ERROR      = 2'd2;

  // ==========================================================================
  // Fill buffer slots
  // ==========================================================================
  localparam int FILL_SLOTS        = 64;
  localparam int SLOTS_PER_SLICE   = 16;
  localparam int OUTGOING_SLOT_LSB = 12;

endpackage
