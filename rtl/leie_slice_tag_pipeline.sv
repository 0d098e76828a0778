// ============================================================================
// leie_slice_tag_pipeline.sv - tag macro, compare and tag write-back
// ============================================================================

module leie_slice_tag_pipeline
  import leie_slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            issue_cycle,

  // cycle 2
  input  logic            read_enable,
  input  logic [5:0]      read_set,

  // cycle 3
  input  logic            lookup_valid,
  input  logic [39:14]    lookup_tag,
  input  logic [5:0]      lookup_set,
  input  logic [4:0]      cluster_id,
  output logic [1:0]      hit_way,

  // cycle 4
  output set_t            tag_word,
  output logic [3:0]      hit,
  output logic [3:0][2:0] way_class,
  input  logic            update_write,
  input  set_t            update_word,
  output logic            update_pending
);

  // ==========================================================================
  // Tag macro
  // ==========================================================================
  // Reads take even edges (the end of an issue cycle) and the tag write-back
  // register writes on the odd edge that follows its load.
  logic [255:0] read_data;
  set_t         write_back;
  logic [5:0]   write_back_set;
  logic         write_back_valid;

  leie_sram_64x256 u_tag_macro (
    .clk        (clk),
    .enable     (issue_cycle ? read_enable : update_pending),
    .write      (~issue_cycle),
    .address    (issue_cycle ? read_set : write_back_set),
    .write_data (write_back),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Cycle 3: bypass and compare
  // ==========================================================================
  // Both sources are compared separately so the bypass select, with its
  // large fanout, only picks among four hit bits on the data address path.
  set_t            stored;
  set_t            current;
  logic            bypass;
  logic [3:0]      hit_stored;
  logic [3:0]      hit_bypass;
  logic [3:0]      hit_now;
  logic [3:0][2:0] class_now;

  assign stored  = set_t'(read_data);
  assign bypass  = write_back_valid & (write_back_set == lookup_set);
  assign current = bypass ? write_back : stored;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_stored[w] = stored.ways[w].valid & (stored.ways[w].tag == lookup_tag);
      hit_bypass[w] = write_back.ways[w].valid & (write_back.ways[w].tag == lookup_tag);
    end
  end

  assign hit_now = bypass ? hit_bypass : hit_stored;

  assign hit_way = {hit_now[3] | hit_now[2], hit_now[3] | hit_now[1]};

  // victim class: invalid, replica, clean home, dirty home, home with sharers
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (!current.ways[w].valid) begin
        class_now[w] = 3'd0;
      end else if (current.ways[w].tag[4:0] != cluster_id) begin
        class_now[w] = 3'd1;
      end else if (|current.ways[w].sharers) begin
        class_now[w] = 3'd4;
      end else if (current.ways[w].dirty) begin
        class_now[w] = 3'd3;
      end else begin
        class_now[w] = 3'd2;
      end
    end
  end

  // ==========================================================================
  // Cycle 4 register
  // ==========================================================================
  logic compare_load;
  logic compare_clk;

  assign compare_load = lookup_valid & ~issue_cycle;

  leie_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    tag_word  <= current;
    hit       <= hit_now;
    way_class <= class_now;
  end

  // ==========================================================================
  // Tag write-back register
  // ==========================================================================
  logic write_back_load;
  logic write_back_clk;

  assign write_back_load = issue_cycle & update_write;

  leie_clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      (write_back_load),
    .test_enable (scan_en),
    .gated_clk   (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    write_back     <= update_word;
    write_back_set <= lookup_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_valid <= 1'b0;
      update_pending   <= 1'b0;
    end else if (write_back_load) begin
      write_back_valid <= 1'b1;
      update_pending   <= 1'b1;
    end else if (!issue_cycle) begin
      update_pending <= 1'b0;
    end
  end

endmodule
