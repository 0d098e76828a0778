// ============================================================================
// leie_mesh_rx.sv - input channel buffers and flit routing
// ============================================================================

module leie_mesh_rx
  import leie_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic             scan_en,
  input  logic [1:0]       rot_id,

  // mesh link
  input  logic             mesh_in_valid,
  input  logic [287:0]     mesh_in_flit,
  output logic [2:0]       mesh_in_credit,

  // GetS and WriteReq to the home slice
  output logic [3:0]       mreq_valid,
  output logic             mreq_write,
  output logic [39:0]      mreq_addr,
  output logic [63:0]      mreq_wdata,
  output logic [7:0]       mreq_be,
  output logic [4:0]       mreq_src,
  output logic [5:0]       mreq_id,
  input  logic [3:0]       mreq_credit,

  // Inv to the replica slice
  output logic [3:0]       inv_valid,
  output logic [39:0]      inv_addr,
  output logic [4:0]       inv_src,
  output logic [5:0]       inv_id,
  input  logic [3:0]       inv_credit,

  // responses to the owning slice
  output logic [3:0]       mresp_valid,
  output logic [1:0]       mresp_kind,
  output logic [3:0]       mresp_slot,
  output logic [1:0]       mresp_poison,

  // line halves to the fill buffer
  output logic             arrival_write,
  output logic             arrival_half,
  output logic [5:0]       arrival_slot,
  output logic [255:0]     arrival_data,
  output logic             line_read_block,

  // InvAck to the invalidation engine
  output logic             ack_valid,
  output logic [2:0]       ack_entry,

  // Config to the configuration decoder
  output logic             config_valid,
  output logic [7:0]       config_fields,
  output logic [4:0]       config_src,
  output logic [5:0]       config_id,
  input  logic             config_full
);

  localparam int BUFFER_DEPTH  = 4;
  localparam int REQUEST_BITS  = 125;
  localparam int INVAL_BITS    = 52;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic         flit_valid;
  logic [287:0] flit;
  logic         flit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= mesh_in_valid;
    end
  end

  leie_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (mesh_in_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= mesh_in_flit;
  end

  // ==========================================================================
  // Channel of each flit
  // ==========================================================================
  // Types 12 to 15 are not defined. They are taken as response-channel flits
  // and dropped, so that their credit still goes back to the router.
  logic [3:0]   flit_type;
  logic [4:0]   flit_src;
  logic [5:0]   flit_id;
  logic         flit_beat;
  logic         flit_poison;
  logic [255:0] flit_payload;
  logic         to_request;
  logic         to_inval;
  logic         to_response;

  assign flit_type    = flit[HDR_TYPE_LSB +: 4];
  assign flit_src     = flit[HDR_SRC_LSB +: 5];
  assign flit_id      = flit[HDR_ID_LSB +: 6];
  assign flit_beat    = flit[HDR_BEAT_LSB];
  assign flit_poison  = flit[HDR_POISON_BIT];
  assign flit_payload = flit[HEADER_BITS +: PAYLOAD_BITS];

  assign to_request  = flit_valid & (flit_type <= MSG_CONFIG);
  assign to_inval    = flit_valid & (flit_type >= MSG_INV) & (flit_type <= MSG_MEM_WRITE);
  assign to_response = flit_valid & (flit_type >= MSG_INV_ACK);

  // ==========================================================================
  // Request channel
  // ==========================================================================
  logic                    request_empty;
  logic                    request_pop;
  logic [REQUEST_BITS-1:0] request_head;
  logic [1:0]              request_type;
  logic [4:0]              request_src;
  logic [5:0]              request_id;
  logic [71:0]             request_data;
  logic [39:0]             request_addr;
  logic [1:0]              request_slice;
  logic                    request_is_config;
  logic [3:0]              mreq_has_credit;
  logic [3:0]              mreq_load;

  leie_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (BUFFER_DEPTH)
  ) u_request_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (to_request),
    .push_data ({flit_payload[135:64], flit_payload[39:0], flit_id, flit_src, flit_type[1:0]}),
    .pop       (request_pop),
    .head      (request_head),
    .empty     (request_empty),
    .full      ()
  );

  assign {request_data, request_addr, request_id, request_src, request_type} = request_head;

  assign request_is_config = (request_type == MSG_CONFIG[1:0]);
  assign request_slice     = request_addr[7:6];

  // Config leaves the buffer as soon as the decoder has room, so requests
  // behind it keep flowing while the change is made.
  assign config_valid  = !request_empty & request_is_config & !config_full;
  assign config_fields = request_addr[7:0];
  assign config_src    = request_src;
  assign config_id     = request_id;

  for (genvar s = 0; s < 4; s++) begin : g_mreq
    logic [1:0] credit;

    assign mreq_has_credit[s] = (credit != '0);
    assign mreq_load[s]       = !request_empty & !request_is_config & (request_slice == 2'(s))
                              & mreq_has_credit[s];

    // mesh request credits, two after reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= 2'd2;
      end else if (mreq_load[s] != mreq_credit[s]) begin
        credit <= mreq_load[s] ? credit - 1'b1 : credit + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mreq_valid[s] <= 1'b0;
      end else begin
        mreq_valid[s] <= mreq_load[s];
      end
    end
  end

  assign request_pop = config_valid | (mreq_load != '0);

  logic mreq_clk;

  leie_clock_gate u_mreq_gate (
    .clk         (clk),
    .enable      (mreq_load != '0),
    .test_enable (scan_en),
    .gated_clk   (mreq_clk)
  );

  always_ff @(posedge mreq_clk) begin
    mreq_write <= (request_type == MSG_WRITE_REQ[1:0]);
    mreq_addr  <= request_addr;
    mreq_wdata <= request_data[63:0];
    mreq_be    <= request_data[71:64];
    mreq_src   <= request_src;
    mreq_id    <= request_id;
  end

  // ==========================================================================
  // Invalidation channel
  // ==========================================================================
  // MemRead and MemWrite are addressed to memory and never expected here.
  // Any that arrive are dropped with their credit returned.
  logic                  inval_empty;
  logic                  inval_pop;
  logic [INVAL_BITS-1:0] inval_head;
  logic                  inval_is_inv;
  logic [4:0]            inval_src;
  logic [5:0]            inval_id;
  logic [39:0]           inval_addr;
  logic [1:0]            inval_slice;
  logic [3:0]            inv_load;

  leie_fifo #(
    .WIDTH (INVAL_BITS),
    .DEPTH (BUFFER_DEPTH)
  ) u_inval_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (to_inval),
    .push_data ({flit_payload[39:0], flit_id, flit_src, flit_type == MSG_INV}),
    .pop       (inval_pop),
    .head      (inval_head),
    .empty     (inval_empty),
    .full      ()
  );

  assign {inval_addr, inval_id, inval_src, inval_is_inv} = inval_head;

  assign inval_slice = inval_addr[7:6] + rot_id;

  for (genvar s = 0; s < 4; s++) begin : g_inv
    logic [1:0] credit;

    assign inv_load[s] = !inval_empty & inval_is_inv & (inval_slice == 2'(s)) & (credit != '0);

    // Inv credits, two after reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= 2'd2;
      end else if (inv_load[s] != inv_credit[s]) begin
        credit <= inv_load[s] ? credit - 1'b1 : credit + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inv_valid[s] <= 1'b0;
      end else begin
        inv_valid[s] <= inv_load[s];
      end
    end
  end

  assign inval_pop = !inval_empty & (!inval_is_inv | (inv_load != '0));

  logic inv_clk;

  leie_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (inv_load != '0),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_addr <= inval_addr;
    inv_src  <= inval_src;
    inv_id   <= inval_id;
  end

  // ==========================================================================
  // Response channel
  // ==========================================================================
  // Response flits are never held: each spends one cycle in the stage
  // register after the input register and is consumed there. A line half
  // goes on through two arrival registers and is written into the fill
  // buffer two cycles later. The read block is a register formed from the
  // input and stage registers, so that it warns two cycles ahead of a write
  // into the half-1 macro and one cycle ahead of a write into the half-0
  // macro.
  logic         response_valid;
  logic [3:0]   response_type;
  logic [5:0]   response_id;
  logic         response_beat;
  logic         response_poison;
  logic [255:0] response_data;
  logic         response_is_line;
  logic         flit_is_line;
  logic         line_done;
  logic         first_half_poison;
  logic         mresp_load;
  logic [1:0]   mresp_kind_next;
  logic [1:0]   mresp_poison_next;
  logic         response_clk;
  logic         hold_write;
  logic         hold_half;
  logic [5:0]   hold_slot;
  logic [255:0] hold_data;
  logic         hold_clk;
  logic         arrival_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= to_response;
    end
  end

  leie_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (to_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_type   <= flit_type;
    response_id     <= flit_id;
    response_beat   <= flit_beat;
    response_poison <= flit_poison;
    response_data   <= flit_payload;
  end

  assign response_is_line = response_valid & ((response_type == MSG_DATA) | (response_type == MSG_MEM_DATA));
  assign flit_is_line     = to_response & ((flit_type == MSG_DATA) | (flit_type == MSG_MEM_DATA));

  // line halves into the fill buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write      <= 1'b0;
      arrival_write   <= 1'b0;
      line_read_block <= 1'b0;
    end else begin
      hold_write      <= response_is_line;
      arrival_write   <= hold_write;
      line_read_block <= (response_is_line & !response_beat) | (flit_is_line & flit_beat);
    end
  end

  leie_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (response_is_line),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_half <= response_beat;
    hold_slot <= response_id;
    hold_data <= response_data;
  end

  leie_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (hold_write),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_half <= hold_half;
    arrival_slot <= hold_slot;
    arrival_data <= hold_data;
  end

  // The two flits of a line arrive in order on this channel, so the poison
  // of the first half is kept until the second is written.
  assign line_done = response_is_line & response_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_half_poison <= 1'b0;
    end else if (response_is_line && !response_beat) begin
      first_half_poison <= response_poison;
    end
  end

  // ConfigAck is meant for the sender of a Config and is dropped here
  always_comb begin
    mresp_load        = 1'b0;
    mresp_kind_next   = 2'd0;
    mresp_poison_next = 2'b00;
    if (line_done) begin
      mresp_load        = 1'b1;
      mresp_kind_next   = 2'd0;
      mresp_poison_next = {response_poison, first_half_poison};
    end else if (response_valid && response_type == MSG_WRITE_ACK) begin
      mresp_load        = 1'b1;
      mresp_kind_next   = 2'd1;
      mresp_poison_next = {1'b0, response_poison};
    end else if (response_valid && response_type == MSG_MEM_WRITE_ACK) begin
      mresp_load        = 1'b1;
      mresp_kind_next   = 2'd2;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_mresp
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mresp_valid[s] <= 1'b0;
      end else begin
        mresp_valid[s] <= mresp_load & (response_id[5:4] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mresp_kind   <= '0;
      mresp_slot   <= '0;
      mresp_poison <= '0;
    end else if (mresp_load) begin
      mresp_kind   <= mresp_kind_next;
      mresp_slot   <= response_id[3:0];
      mresp_poison <= mresp_poison_next;
    end
  end

  assign ack_valid = response_valid & (response_type == MSG_INV_ACK);
  assign ack_entry = response_id[2:0];

  // ==========================================================================
  // Credit return
  // ==========================================================================
  // The top leaves reset two cycles after the pin, so the counter reads 4 in
  // the sixth cycle after the first cycle with the pin high. That puts the
  // first pulse on the pin in the eighth, as the link requires.
  logic [2:0] since_reset;
  logic       first_credits;
  logic [2:0] pops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else if (since_reset != 3'd7) begin
      since_reset <= since_reset + 1'b1;
    end
  end

  assign first_credits = (since_reset == 3'd4);
  assign pops          = {response_valid, inval_pop, request_pop};

  for (genvar v = 0; v < 3; v++) begin : g_credit
    logic [2:0] owed;
    logic       returning;

    assign returning = (owed != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= '0;
      end else begin
        owed <= owed + (first_credits ? 3'(BUFFER_DEPTH) : 3'd0) + 3'(pops[v]) - 3'(returning);
      end
    end

    always_ff @(posedge clk) begin
      if (!pin_rst_n) begin
        mesh_in_credit[v] <= 1'b0;
      end else begin
        mesh_in_credit[v] <= returning;
      end
    end
  end

endmodule
