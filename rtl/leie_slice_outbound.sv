// ============================================================================
// leie_slice_outbound.sv - mesh message queues per virtual channel
// ============================================================================

module leie_slice_outbound
  import leie_pkg::*;
  import leie_slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // message of a lookup in cycle 6
  input  logic            push,
  input  logic [1:0]      channel,
  input  message_t        message,
  input  logic            beat_credit,
  output logic [2:0][1:0] space,

  // slice message register
  output logic            smsg_valid,
  output logic [3:0]      smsg_type,
  output logic [4:0]      smsg_dst,
  output logic [5:0]      smsg_id,
  output logic [5:0]      smsg_slot,
  output logic [39:0]     smsg_addr,
  output logic [63:0]     smsg_wdata,
  output logic [7:0]      smsg_be,
  output logic [1:0]      smsg_poison,
  input  logic [2:0]      smsg_credit
);

  // ==========================================================================
  // Queue records
  // ==========================================================================
  // Each channel keeps only the fields its message types carry.
  typedef struct packed {
    logic        write;
    logic [4:0]  destination;
    logic [3:0]  slot;
    logic [39:3] address;
    logic [63:0] write_data;
    logic [7:0]  byte_enable;
  } request_record_t;

  typedef struct packed {
    logic        write;
    logic [39:6] address;
    logic [3:0]  slot;
    logic [1:0]  poison;
  } memory_record_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  destination;
    logic [5:0]  id;
    logic [1:0]  slot;
    logic [1:0]  poison;
  } response_record_t;

  // response kinds
  localparam logic [1:0] RESPONSE_INV_ACK   = 2'd0;
  localparam logic [1:0] RESPONSE_DATA      = 2'd1;
  localparam logic [1:0] RESPONSE_WRITE_ACK = 2'd2;

  function automatic logic [3:0] response_type(input logic [1:0] kind);
    case (kind)
      RESPONSE_DATA:      return MSG_DATA;
      RESPONSE_WRITE_ACK: return MSG_WRITE_ACK;
      default:            return MSG_INV_ACK;
    endcase
  endfunction

  request_record_t  request_in;
  request_record_t  request_head;
  memory_record_t   memory_in;
  memory_record_t   memory_head;
  response_record_t response_in;
  response_record_t response_head;

  always_comb begin
    request_in.write       = (message.kind == MSG_WRITE_REQ);
    request_in.destination = message.destination;
    request_in.slot        = message.slot;
    request_in.address     = message.address;
    request_in.write_data  = message.write_data;
    request_in.byte_enable = message.byte_enable;

    memory_in.write    = (message.kind == MSG_MEM_WRITE);
    memory_in.address  = message.address[39:6];
    memory_in.slot     = message.slot;
    memory_in.poison   = message.poison;

    case (message.kind)
      MSG_DATA:      response_in.kind = RESPONSE_DATA;
      MSG_WRITE_ACK: response_in.kind = RESPONSE_WRITE_ACK;
      default:       response_in.kind = RESPONSE_INV_ACK;
    endcase
    response_in.destination = message.destination;
    response_in.id          = message.id;
    response_in.slot        = message.slot[1:0];
    response_in.poison      = message.poison;
  end

  // ==========================================================================
  // Queues
  // ==========================================================================
  logic [2:0] queue_push;
  logic [2:0] queue_pop;
  logic [2:0] queue_empty;
  logic [1:0] count   [3];
  logic [1:0] credits [3];

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      queue_push[v] = push & (channel == 2'(v));
    end
  end

  leie_fifo #(
    .WIDTH ($bits(request_record_t)),
    .DEPTH (MESSAGE_DEPTH)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push[0]),
    .push_data (request_in),
    .pop       (queue_pop[0]),
    .head      (request_head),
    .empty     (queue_empty[0]),
    .full      ()
  );

  leie_fifo #(
    .WIDTH ($bits(memory_record_t)),
    .DEPTH (MESSAGE_DEPTH)
  ) u_memory_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push[1]),
    .push_data (memory_in),
    .pop       (queue_pop[1]),
    .head      (memory_head),
    .empty     (queue_empty[1]),
    .full      ()
  );

  leie_fifo #(
    .WIDTH ($bits(response_record_t)),
    .DEPTH (MESSAGE_DEPTH)
  ) u_response_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push[2]),
    .push_data (response_in),
    .pop       (queue_pop[2]),
    .head      (response_head),
    .empty     (queue_empty[2]),
    .full      ()
  );

  // ==========================================================================
  // Beats ahead
  // ==========================================================================
  // Data and MemWrite wait until the beats of their line have left the top's
  // skid buffer, so the fill buffer holds the line before mesh_tx reads it.
  // Beats are credited back in the order they were pushed, so a message waits
  // for the number of beats that were not yet credited when it was pushed,
  // its own included. Each entry of the memory and response queues counts
  // these down to zero with every credit, whether it is the head or waits
  // behind it, and stays at zero however long it waits.
  localparam int AHEAD_POINTER_BITS = (MESSAGE_DEPTH > 1) ? $clog2(MESSAGE_DEPTH) : 1;
  localparam logic [AHEAD_POINTER_BITS-1:0] AHEAD_LAST = AHEAD_POINTER_BITS'(MESSAGE_DEPTH - 1);

  logic [MESSAGE_DEPTH-1:0][3:0]  ahead       [1:2];
  logic [AHEAD_POINTER_BITS-1:0]  ahead_write [1:2];
  logic [AHEAD_POINTER_BITS-1:0]  ahead_read  [1:2];
  logic [2:0]                     head_waits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 1; v < 3; v++) begin
        ahead[v]       <= '0;
        ahead_write[v] <= '0;
        ahead_read[v]  <= '0;
      end
    end else begin
      for (int v = 1; v < 3; v++) begin
        for (int i = 0; i < MESSAGE_DEPTH; i++) begin
          if (queue_push[v] && (ahead_write[v] == AHEAD_POINTER_BITS'(i))) begin
            ahead[v][i] <= (message.beats_ahead != 4'd0) ? message.beats_ahead - 4'(beat_credit) : 4'd0;
          end else if (ahead[v][i] != 4'd0) begin
            ahead[v][i] <= ahead[v][i] - 4'(beat_credit);
          end
        end
        if (queue_push[v]) begin
          ahead_write[v] <= (ahead_write[v] == AHEAD_LAST) ? '0 : ahead_write[v] + 1'b1;
        end
        if (queue_pop[v]) begin
          ahead_read[v] <= (ahead_read[v] == AHEAD_LAST) ? '0 : ahead_read[v] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    head_waits = '0;
    for (int v = 1; v < 3; v++) begin
      head_waits[v] = (ahead[v][ahead_read[v]] != 4'd0);
    end
  end

  // ==========================================================================
  // Send order
  // ==========================================================================
  logic [2:0] ready;
  logic       response_line;

  assign response_line = (response_head.kind == RESPONSE_DATA);

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      ready[v] = ~queue_empty[v] & ((credits[v] != 2'd0) | smsg_credit[v]);
    end
    ready[1] = ready[1] & ~(memory_head.write & head_waits[1]);
    ready[2] = ready[2] & ~(response_line & head_waits[2]);
  end

  always_comb begin
    queue_pop = '0;
    if (ready[2]) begin
      queue_pop[2] = 1'b1;
    end else if (ready[1]) begin
      queue_pop[1] = 1'b1;
    end else if (ready[0]) begin
      queue_pop[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 3; v++) begin
        count[v]   <= '0;
        credits[v] <= 2'(MESSAGE_DEPTH);
      end
    end else begin
      for (int v = 0; v < 3; v++) begin
        count[v]   <= count[v] + 2'(queue_push[v]) - 2'(queue_pop[v]);
        credits[v] <= credits[v] + 2'(smsg_credit[v]) - 2'(queue_pop[v]);
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      space[v] = 2'(MESSAGE_DEPTH) - count[v];
    end
  end

  // ==========================================================================
  // Slice message register
  // ==========================================================================
  logic send;
  logic payload_clk;

  assign send = |queue_pop;

  leie_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (queue_pop[0]) begin
      smsg_addr  <= {request_head.address, 3'b000};
      smsg_wdata <= request_head.write_data;
      smsg_be    <= request_head.byte_enable;
    end else begin
      smsg_addr  <= {memory_head.address, 6'b000000};
      smsg_wdata <= '0;
      smsg_be    <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smsg_valid  <= 1'b0;
      smsg_type   <= '0;
      smsg_dst    <= '0;
      smsg_id     <= '0;
      smsg_slot   <= '0;
      smsg_poison <= '0;
    end else begin
      smsg_valid <= send;
      if (queue_pop[2]) begin
        smsg_type   <= response_type(response_head.kind);
        smsg_dst    <= response_head.destination;
        smsg_id     <= response_head.id;
        smsg_slot   <= {2'b00, 2'b11, response_head.slot};
        smsg_poison <= response_head.poison;
      end else if (queue_pop[1]) begin
        smsg_type   <= memory_head.write ? MSG_MEM_WRITE : MSG_MEM_READ;
        smsg_dst    <= '0;
        smsg_id     <= {2'b00, memory_head.slot};
        smsg_slot   <= {2'b00, memory_head.slot};
        smsg_poison <= memory_head.poison;
      end else if (queue_pop[0]) begin
        smsg_type   <= request_head.write ? MSG_WRITE_REQ : MSG_GETS;
        smsg_dst    <= request_head.destination;
        smsg_id     <= {2'b00, request_head.slot};
        smsg_slot   <= '0;
        smsg_poison <= '0;
      end
    end
  end

endmodule
