// ============================================================================
// leie_fill_buffer.sv - 64-line fill and eviction buffer
// ============================================================================

module leie_fill_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // line reads for the mesh transmitter
  input  logic              send_read,
  input  logic [5:0]        send_read_slot,
  output logic [255:0]      half_0_data,
  output logic [255:0]      half_1_data,

  // line halves from the mesh receiver
  input  logic              arrival_write,
  input  logic              arrival_half,
  input  logic [5:0]        arrival_slot,
  input  logic [255:0]      arrival_data,
  input  logic              line_read_block,

  // outgoing line beats from the response crossbar
  input  logic [3:0]        line_write_valid,
  input  logic [3:0]        line_write_half,
  input  logic [3:0][5:0]   line_write_slot,
  input  logic [3:0][255:0] line_write_data,
  output logic [3:0]        line_write_grant,

  // fill reads of the slices
  input  logic [3:0]        fbrd_valid,
  input  logic [3:0][5:0]   fbrd_slot,
  output logic [255:0]      fb_data,
  output logic [3:0]        fb_data_valid,
  output logic              fb_data_beat
);

  // ==========================================================================
  // Pending fill reads
  // ==========================================================================
  logic [3:0]      fill_pending;
  logic [3:0][3:0] fill_slot;
  logic [3:0]      fill_winner;
  logic            fill_start;

  for (genvar s = 0; s < 4; s++) begin : g_fill
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_pending[s] <= 1'b0;
      end else if (fbrd_valid[s]) begin
        fill_pending[s] <= 1'b1;
      end else if (fill_start && fill_winner[s]) begin
        fill_pending[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fbrd_valid[s]) begin
        fill_slot[s] <= fbrd_slot[s][3:0];
      end
    end
  end

  leie_round_robin #(
    .WIDTH (4)
  ) u_fill_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (fill_pending),
    .advance (fill_start),
    .grant   (fill_winner)
  );

  // ==========================================================================
  // Read pipeline state
  // ==========================================================================
  // Every line read takes the half-0 macro in its first cycle and the half-1
  // macro in the next one. Fill reads also share the fb_data register, so two
  // of them never start in consecutive cycles.
  logic       read_started;
  logic [5:0] read_slot;
  logic       second_half_due;
  logic [5:0] second_half_slot;
  logic       fill_beat_0_due;
  logic       fill_beat_1_due;
  logic [1:0] fill_owner_0;
  logic [1:0] fill_owner_1;
  logic [1:0] fill_winner_index;

  logic [3:0] fill_winner_slot;

  always_comb begin
    fill_winner_index = '0;
    fill_winner_slot  = '0;
    for (int s = 0; s < 4; s++) begin
      fill_winner_index = fill_winner_index | ({2{fill_winner[s]}} & 2'(s));
      fill_winner_slot  = fill_winner_slot  | ({4{fill_winner[s]}} & fill_slot[s]);
    end
  end

  assign read_started = send_read | fill_start;
  assign read_slot    = send_read ? send_read_slot : {fill_winner_index, fill_winner_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half_due <= 1'b0;
      fill_beat_0_due <= 1'b0;
      fill_beat_1_due <= 1'b0;
    end else begin
      second_half_due <= read_started;
      fill_beat_0_due <= fill_start;
      fill_beat_1_due <= fill_beat_0_due;
    end
  end

  always_ff @(posedge clk) begin
    if (read_started) begin
      second_half_slot <= read_slot;
    end
    if (fill_start) begin
      fill_owner_0 <= fill_winner_index;
    end
    if (fill_beat_0_due) begin
      fill_owner_1 <= fill_owner_0;
    end
  end

  // ==========================================================================
  // Half-0 macro port
  // ==========================================================================
  // A line half from the mesh always has the port, and no read starts when
  // the mesh needs half 0 now or half 1 in the next cycle. The mesh
  // transmitter is next, because it has already taken its link credits. It
  // reads at most every other cycle, so outgoing line beats and fill reads
  // share the rest in round-robin order. A fill read learns of a mesh write
  // from the read block of the previous cycle, which also covers a write
  // into half 0 now, when the port is taken anyway.
  logic       arrival_1_due;
  logic       arrival_0;
  logic [3:0] write_0_request;
  logic [3:0] write_0_winner;
  logic [1:0] class_0_request;
  logic [1:0] class_0_grant;
  logic       class_0_used;
  logic       write_0_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_1_due <= 1'b0;
    end else begin
      arrival_1_due <= line_read_block;
    end
  end

  assign arrival_0 = arrival_write & !arrival_half;

  for (genvar s = 0; s < 4; s++) begin : g_write_0
    assign write_0_request[s] = line_write_valid[s] & !line_write_half[s];
  end

  assign class_0_request = {(fill_pending != '0) & !fill_beat_0_due & !arrival_1_due,
                            write_0_request != '0};
  assign class_0_used    = !arrival_0 & !send_read & (class_0_request != '0);

  leie_round_robin #(
    .WIDTH (2)
  ) u_class_0_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (class_0_request),
    .advance (class_0_used),
    .grant   (class_0_grant)
  );

  leie_round_robin #(
    .WIDTH (4)
  ) u_write_0_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_0_request),
    .advance (write_0_grant),
    .grant   (write_0_winner)
  );

  assign write_0_grant = class_0_used & class_0_grant[0];
  assign fill_start    = class_0_used & class_0_grant[1];

  // ==========================================================================
  // Half-1 macro port
  // ==========================================================================
  // The second half of a read started in the previous cycle never meets a
  // line half from the mesh, because the read checked for it.
  logic       arrival_1;
  logic [3:0] write_1_request;
  logic [3:0] write_1_winner;
  logic       write_1_grant;

  assign arrival_1 = arrival_write & arrival_half;

  for (genvar s = 0; s < 4; s++) begin : g_write_1
    assign write_1_request[s] = line_write_valid[s] & line_write_half[s];
  end

  assign write_1_grant = !second_half_due & !arrival_1 & (write_1_request != '0);

  leie_round_robin #(
    .WIDTH (4)
  ) u_write_1_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_1_request),
    .advance (write_1_grant),
    .grant   (write_1_winner)
  );

  assign line_write_grant = ({4{write_0_grant}} & write_0_winner) | ({4{write_1_grant}} & write_1_winner);

  // ==========================================================================
  // Macro inputs
  // ==========================================================================
  logic [5:0]   write_0_slot;
  logic [255:0] write_0_data;
  logic [5:0]   write_1_slot;
  logic [255:0] write_1_data;

  always_comb begin
    write_0_slot = '0;
    write_0_data = '0;
    write_1_slot = '0;
    write_1_data = '0;
    for (int s = 0; s < 4; s++) begin
      write_0_slot = write_0_slot | ({6{write_0_winner[s]}}   & line_write_slot[s]);
      write_0_data = write_0_data | ({256{write_0_winner[s]}} & line_write_data[s]);
      write_1_slot = write_1_slot | ({6{write_1_winner[s]}}   & line_write_slot[s]);
      write_1_data = write_1_data | ({256{write_1_winner[s]}} & line_write_data[s]);
    end
  end

  logic         half_0_enable;
  logic         half_0_write;
  logic [5:0]   half_0_address;
  logic [255:0] half_0_write_data;
  logic         half_1_enable;
  logic         half_1_write;
  logic [5:0]   half_1_address;
  logic [255:0] half_1_write_data;

  assign half_0_enable     = arrival_0 | read_started | write_0_grant;
  assign half_0_write      = !read_started;
  assign half_0_address    = arrival_0 ? arrival_slot : (read_started ? read_slot : write_0_slot);
  assign half_0_write_data = arrival_0 ? arrival_data : write_0_data;

  assign half_1_enable     = arrival_1 | second_half_due | write_1_grant;
  assign half_1_write      = !second_half_due;
  assign half_1_address    = arrival_1 ? arrival_slot : (second_half_due ? second_half_slot : write_1_slot);
  assign half_1_write_data = arrival_1 ? arrival_data : write_1_data;

  leie_sram_64x256 u_half_0 (
    .clk        (clk),
    .enable     (half_0_enable),
    .write      (half_0_write),
    .address    (half_0_address),
    .write_data (half_0_write_data),
    .read_data  (half_0_data)
  );

  leie_sram_64x256 u_half_1 (
    .clk        (clk),
    .enable     (half_1_enable),
    .write      (half_1_write),
    .address    (half_1_address),
    .write_data (half_1_write_data),
    .read_data  (half_1_data)
  );

  // ==========================================================================
  // Fill read bus
  // ==========================================================================
  logic fb_load;
  logic fb_clk;

  assign fb_load = fill_beat_0_due | fill_beat_1_due;

  leie_clock_gate u_fb_gate (
    .clk         (clk),
    .enable      (fb_load),
    .test_enable (scan_en),
    .gated_clk   (fb_clk)
  );

  always_ff @(posedge fb_clk) begin
    fb_data <= fill_beat_0_due ? half_0_data : half_1_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_data_beat <= 1'b0;
    end else begin
      fb_data_beat <= fill_beat_1_due;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_fb_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fb_data_valid[s] <= 1'b0;
      end else begin
        fb_data_valid[s] <= (fill_beat_0_due & (fill_owner_0 == 2'(s)))
                          | (fill_beat_1_due & (fill_owner_1 == 2'(s)));
      end
    end
  end

endmodule
