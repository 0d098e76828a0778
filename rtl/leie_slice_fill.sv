// ============================================================================
// leie_slice_fill.sv - fill buffer read and fill staging register
// ============================================================================

module leie_slice_fill
  import leie_slice_pkg::*;
  import leie_secded_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    issue_cycle,

  // miss buffer
  input  logic [MISS_ENTRIES-1:0] line_ready,
  output logic                    fill_pick,
  output logic [3:0]              pick_slot,
  output logic [3:0]              fill_slot,
  input  logic [1:0]              fill_poison,
  input  logic [2:0]              fill_request,

  // fill buffer read
  output logic                    fbrd_valid,
  output logic [5:0]              fbrd_slot,
  input  logic [255:0]            fb_data,
  input  logic                    fb_data_valid,
  input  logic                    fb_data_beat,

  // fill lookup
  output logic                    fill_valid,
  output need_t                   fill_need,
  input  logic                    fill_grant,

  // staged line
  output logic [511:0]            staging_data,
  output logic [63:0]             staging_check,
  output logic [1:0]              staging_poison
);

  localparam logic [1:0] FILL_IDLE  = 2'd0;
  localparam logic [1:0] FILL_FETCH = 2'd1;
  localparam logic [1:0] FILL_FULL  = 2'd2;
  localparam logic [1:0] FILL_BUSY  = 2'd3;

  logic [1:0] state;
  logic [1:0] hold_count;
  logic [3:0] last_slot;
  logic       any_ready;

  // ==========================================================================
  // Entry choice
  // ==========================================================================
  always_comb begin
    any_ready = 1'b0;
    pick_slot = '0;
    for (int k = MISS_ENTRIES - 1; k >= 0; k--) begin
      if (line_ready[k]) begin
        any_ready = 1'b1;
        pick_slot = 4'(k);
      end
    end
    for (int k = MISS_ENTRIES - 1; k >= 0; k--) begin
      if (line_ready[k] && (4'(k) > last_slot)) begin
        pick_slot = 4'(k);
      end
    end
  end

  assign fill_pick = (state == FILL_IDLE) & any_ready;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= FILL_IDLE;
      hold_count     <= '0;
      fill_slot      <= '0;
      last_slot      <= '0;
      fbrd_valid     <= 1'b0;
      fbrd_slot      <= '0;
      fill_need      <= '0;
      staging_poison <= '0;
    end else begin
      fbrd_valid <= fill_pick;
      case (state)
        FILL_IDLE: begin
          if (any_ready) begin
            state          <= FILL_FETCH;
            fill_slot      <= pick_slot;
            last_slot      <= pick_slot;
            fbrd_slot      <= {2'b00, pick_slot};
            fill_need      <= need_of(LOOKUP_FILL, fill_request[2], fill_request[1], fill_request[0]);
            staging_poison <= fill_poison;
          end
        end
        FILL_FETCH: begin
          if (fb_data_valid && fb_data_beat) begin
            state <= FILL_FULL;
          end
        end
        FILL_FULL: begin
          if (issue_cycle && fill_grant) begin
            state      <= FILL_BUSY;
            hold_count <= 2'd3;
          end
        end
        default: begin
          // the staged line is written and returned until cycle 6 of its lookup
          hold_count <= hold_count - 2'd1;
          if (hold_count == 2'd0) begin
            state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  assign fill_valid = (state == FILL_FULL);

  // ==========================================================================
  // Staging register
  // ==========================================================================
  logic [255:0] beat_data;
  logic [31:0]  beat_check;
  logic [31:0]  encoded;
  logic         beat_poison;

  for (genvar w = 0; w < 4; w++) begin : g_encode
    leie_secded_encode u_encode (
      .data  (fb_data[64*w +: 64]),
      .check (encoded[8*w +: 8])
    );
  end

  assign beat_poison = fb_data_beat ? staging_poison[1] : staging_poison[0];
  assign beat_data   = beat_poison ? {4{POISON_DATA}}  : fb_data;
  assign beat_check  = beat_poison ? {4{POISON_CHECK}} : encoded;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic load;
    logic half_clk;

    assign load = (state == FILL_FETCH) & fb_data_valid & (fb_data_beat == 1'(h));

    leie_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      staging_data[256*h +: 256] <= beat_data;
      staging_check[32*h +: 32]  <= beat_check;
    end
  end

endmodule
