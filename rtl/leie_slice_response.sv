// ============================================================================
// leie_slice_response.sv - response queue and slice response register
// ============================================================================

module leie_slice_response
  import leie_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the data pipeline
  input  logic         beat_valid,
  input  beat_t        beat,
  output logic [3:0]   space,
  output logic         empty,
  output logic [3:0]   beats_waiting,

  // slice response register
  output logic         sresp_valid,
  output logic [2:0]   sresp_dest,
  output logic [5:0]   sresp_slot,
  output logic [255:0] sresp_data,
  output logic         sresp_beat,
  output logic         sresp_last,
  output logic [5:0]   sresp_tag,
  output logic [1:0]   sresp_status,
  input  logic         sresp_credit
);

  // ==========================================================================
  // Queue
  // ==========================================================================
  beat_t      head;
  logic       queue_empty;
  logic       push;
  logic       pop;
  logic       send;
  logic [2:0] count;
  logic [2:0] credits;
  logic       credit_available;

  assign credit_available = (credits != 3'd0) | sresp_credit;
  assign send             = credit_available & (~queue_empty | beat_valid);
  assign pop              = send & ~queue_empty;
  assign push             = beat_valid & ~(send & queue_empty);

  leie_fifo #(
    .WIDTH ($bits(beat_t)),
    .DEPTH (RESPONSE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (beat),
    .pop       (pop),
    .head      (head),
    .empty     (queue_empty),
    .full      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count          <= '0;
      credits        <= 3'(SKID_CREDITS);
      beats_waiting  <= '0;
    end else begin
      count          <= count + 3'(push) - 3'(pop);
      credits        <= credits + 3'(sresp_credit) - 3'(send);
      beats_waiting  <= beats_waiting + 4'(beat_valid) - 4'(sresp_credit);
    end
  end

  // A beat takes either a skid credit on its way out or a queue entry, and a
  // queue pop trades one for the other, so their sum bounds the reservations.
  // beats_waiting counts the beats in the queue and those sent whose credit
  // has not come back: at most RESPONSE_DEPTH + SKID_CREDITS.
  assign space = 4'(RESPONSE_DEPTH) - 4'(count) + 4'(credits);
  assign empty = queue_empty;

  // ==========================================================================
  // Slice response register
  // ==========================================================================
  beat_t outgoing;
  logic  data_clk;

  assign outgoing = queue_empty ? beat : head;

  leie_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sresp_data <= outgoing.data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sresp_valid  <= 1'b0;
      sresp_dest   <= '0;
      sresp_slot   <= '0;
      sresp_beat   <= 1'b0;
      sresp_last   <= 1'b0;
      sresp_tag    <= '0;
      sresp_status <= '0;
    end else begin
      sresp_valid <= send;
      if (send) begin
        sresp_dest   <= outgoing.destination;
        sresp_slot   <= {2'b00, outgoing.slot};
        sresp_beat   <= outgoing.beat;
        sresp_last   <= outgoing.last;
        sresp_tag    <= outgoing.tag;
        sresp_status <= outgoing.status;
      end
    end
  end

endmodule
