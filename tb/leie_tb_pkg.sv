// ============================================================================
// leie_tb_pkg.sv - testbench sizes, message record and flit helpers
// ============================================================================

package leie_tb_pkg;

  import leie_pkg::*;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================
  localparam int     ROUTER_DEPTH      = 4;      // router flit buffers per channel
  localparam int     CREDIT_START      = 8;      // first cycle after reset with a credit pulse
  localparam int     RESET_MINIMUM     = 8;
  localparam int     INIT_CYCLES       = 128;    // ports stay closed at least this long
  localparam int     INIT_LIMIT        = 400;    // and open no later than this
  localparam int     FIRST_RESET       = 16;
  localparam int     QUIET_LIMIT       = 4000;   // cycles without progress while busy
  localparam int     CONFIG_LIMIT      = 6000;   // Config packet to ConfigAck
  localparam int     ANSWER_LIMIT      = 500;    // directed message to its answer
  localparam int     MISS_ENTRIES      = 4;      // miss buffer entries per slice
  localparam int     TAGS              = 64;
  localparam longint NEVER             = 64'sh3fff_ffff_ffff_ffff;

  // agents that create line versions
  localparam int AGENT_CLUSTER_BASE = 8;         // simulated cluster c is 8 + c
  localparam int AGENT_HOME_WRITER  = 48;        // writers behind a remote home
  localparam int AGENT_SYSTEM       = 49;        // poison spread and reset
  localparam int AGENT_NONE         = 50;

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef struct {
    logic [3:0]   kind;
    logic [4:0]   dst;
    logic [4:0]   src;
    logic [1:0]   slice;
    logic [5:0]   id;
    logic [39:0]  addr;
    logic [63:0]  wdata;
    logic [7:0]   be;
    logic [511:0] line;
    logic [1:0]   poison;
    logic [7:0]   settings;
    longint       cycle;
  } message_t;

  typedef struct {
    logic [63:0] value;
    bit          poison;
    longint      created;
    longint      committed;
    int          writer;
  } version_t;

  typedef struct {
    logic [63:0] value;
    bit          poison;
  } stored_word_t;

  typedef struct {
    logic [39:0] addr;
    logic [1:0]  op;
    logic [63:0] wdata;
    logic [7:0]  be;
    int          delay;                          // idle cycles before it is presented
    bit          probe;                          // latency probe
    longint      not_before;                     // earliest cycle to present
  } request_t;

  // ==========================================================================
  // Message properties
  // ==========================================================================
  function automatic int channel_of(logic [3:0] kind);
    case (kind)
      MSG_GETS, MSG_WRITE_REQ, MSG_CONFIG:  return 0;
      MSG_INV, MSG_MEM_READ, MSG_MEM_WRITE: return 1;
      default:                              return 2;
    endcase
  endfunction

  function automatic int flits_of(logic [3:0] kind);
    case (kind)
      MSG_DATA, MSG_MEM_DATA: return 2;
      MSG_MEM_WRITE:          return 3;
      default:                return 1;
    endcase
  endfunction

  // payload bits sent as zero
  function automatic logic [255:0] unused_payload(logic [3:0] kind, int beat);
    logic [255:0] mask;
    mask = '1;
    case (kind)
      MSG_GETS, MSG_INV, MSG_MEM_READ: begin
        mask[39:6] = '0;
      end
      MSG_WRITE_REQ: begin
        mask[39:3]   = '0;
        mask[135:64] = '0;
      end
      MSG_MEM_WRITE: begin
        if (beat == 0) begin
          mask[39:6] = '0;
        end else begin
          mask = '0;
        end
      end
      MSG_DATA, MSG_MEM_DATA: begin
        mask = '0;
      end
      default: begin
      end
    endcase
    return mask;
  endfunction

  function automatic bit known_kind(logic [3:0] kind);
    return kind <= MSG_CONFIG_ACK;
  endfunction

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      MSG_GETS:          return "GetS";
      MSG_WRITE_REQ:     return "WriteReq";
      MSG_CONFIG:        return "Config";
      MSG_INV:           return "Inv";
      MSG_MEM_READ:      return "MemRead";
      MSG_MEM_WRITE:     return "MemWrite";
      MSG_INV_ACK:       return "InvAck";
      MSG_DATA:          return "Data";
      MSG_WRITE_ACK:     return "WriteAck";
      MSG_MEM_DATA:      return "MemData";
      MSG_MEM_WRITE_ACK: return "MemWriteAck";
      MSG_CONFIG_ACK:    return "ConfigAck";
      default:           return $sformatf("type%0d", kind);
    endcase
  endfunction

  function automatic string describe(message_t m);
    return $sformatf("%s dst %0d src %0d slice %0d id %0d addr %h", kind_name(m.kind), m.dst, m.src,
                     m.slice, m.id, m.addr);
  endfunction

  // ==========================================================================
  // Flit packing
  // ==========================================================================
  function automatic logic [31:0] header_of(message_t m, int beat);
    logic [31:0] header;
    logic        poison;
    header = '0;
    poison = 1'b0;
    case (m.kind)
      MSG_DATA, MSG_MEM_DATA: poison = m.poison[beat];
      MSG_MEM_WRITE:          poison = (beat == 0) ? 1'b0 : m.poison[beat - 1];
      MSG_WRITE_ACK:          poison = m.poison[0];
      default:                poison = 1'b0;
    endcase
    header[HDR_TYPE_LSB +: 4]  = m.kind;
    header[HDR_DST_LSB +: 5]   = m.dst;
    header[HDR_SRC_LSB +: 5]   = m.src;
    header[HDR_SLICE_LSB +: 2] = m.slice;
    header[HDR_ID_LSB +: 6]    = m.id;
    header[HDR_BEAT_LSB +: 2]  = 2'(beat);
    header[HDR_POISON_BIT]     = poison;
    return header;
  endfunction

  function automatic logic [287:0] flit_of(message_t m, int beat);
    logic [255:0] payload;
    payload = '0;
    case (m.kind)
      MSG_GETS, MSG_INV, MSG_MEM_READ: begin
        payload[39:0] = m.addr;
      end
      MSG_WRITE_REQ: begin
        payload[39:0]    = m.addr;
        payload[127:64]  = m.wdata;
        payload[135:128] = m.be;
      end
      MSG_CONFIG: begin
        payload[7:0] = m.settings;
      end
      MSG_DATA, MSG_MEM_DATA: begin
        payload = m.line[256 * beat +: 256];
      end
      MSG_MEM_WRITE: begin
        if (beat == 0) begin
          payload[39:0] = m.addr;
        end else begin
          payload = m.line[256 * (beat - 1) +: 256];
        end
      end
      default: begin
        payload = '0;
      end
    endcase
    return {payload, header_of(m, beat)};
  endfunction

  // ==========================================================================
  // Addresses
  // ==========================================================================
  function automatic logic [39:0] make_address(int upper, int home, int set, int select, int word = 0);
    logic [39:0] addr;
    addr        = '0;
    addr[39:19] = 21'(upper);
    addr[18:14] = 5'(home);
    addr[13:8]  = 6'(set);
    addr[7:6]   = 2'(select);
    addr[5:3]   = 3'(word);
    return addr;
  endfunction

  function automatic longint line_key(logic [39:0] addr);
    return longint'(addr[39:6]);
  endfunction

  function automatic longint word_key(logic [39:0] addr);
    return longint'(addr[39:3]);
  endfunction

  function automatic logic [39:0] line_address(longint line);
    return {line[33:0], 6'b0};
  endfunction

  // SplitMix64 finalizer
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] initial_word(longint key);
    return mix(64'(key));
  endfunction

  function automatic logic [63:0] merge_word(logic [63:0] old_value, logic [63:0] wdata, logic [7:0] be);
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      result[8 * b +: 8] = be[b] ? wdata[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return result;
  endfunction

  function automatic logic [63:0] byte_mask(logic [7:0] be);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++) begin
      mask[8 * b +: 8] = {8{be[b]}};
    end
    return mask;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low)));
  endfunction

endpackage
