// ============================================================================
// leie_slice_data_pipeline.sv - data macros, correction and write merge
// ============================================================================

module leie_slice_data_pipeline
  import leie_pkg::*;
  import leie_slice_pkg::*;
  import leie_secded_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          issue_cycle,

  // cycle 3 read
  input  logic          read_valid,
  input  logic [5:0]    read_set,
  input  logic [1:0]    read_way,

  // cycles 5 and 6
  input  logic          merge_upper,
  input  outcome_t      outcome,
  input  outcome_data_t outcome_data,
  input  logic [511:0]  staging_data,
  input  logic [63:0]   staging_check,
  input  logic [1:0]    staging_poison,

  output logic          beat_valid,
  output beat_t         beat,
  output logic          merge_discard,
  output logic [1:0]    message_poison
);

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Reads take odd edges and writes take even edges, one edge behind the
  // tag macro.
  logic [3:0][127:0] read_data;
  logic [63:0]       read_check;
  logic [3:0]        write_enable;
  logic              write_check_enable;
  logic [3:0][127:0] write_data;
  logic [63:0]       write_check;
  logic [7:0]        macro_address;

  assign macro_address = issue_cycle ? outcome_data.line : {read_set, read_way};

  for (genvar k = 0; k < 4; k++) begin : g_data_macro
    leie_sram_256x128 u_data_macro (
      .clk        (clk),
      .enable     (issue_cycle ? write_enable[k] : read_valid),
      .write      (issue_cycle),
      .address    (macro_address),
      .write_data (write_data[k]),
      .read_data  (read_data[k])
    );
  end

  leie_sram_256x64 u_check_macro (
    .clk        (clk),
    .enable     (issue_cycle ? write_check_enable : read_valid),
    .write      (issue_cycle),
    .address    (macro_address),
    .write_data (write_check),
    .read_data  (read_check)
  );

  // ==========================================================================
  // Cycle 4: bypass of the pending write and syndromes
  // ==========================================================================
  logic              read_done;
  logic [7:0]        read_line;
  logic [3:0][127:0] line_data;
  logic [63:0]       line_check;
  logic [63:0]       line_syndrome;
  logic              same_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else if (!issue_cycle) begin
      read_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_cycle) begin
      read_line <= {read_set, read_way};
    end
  end

  assign same_line = (read_line == outcome_data.line);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      line_data[k] = (same_line && write_enable[k]) ? write_data[k] : read_data[k];
    end
    line_check = (same_line && write_check_enable) ? write_check : read_check;
  end

  for (genvar w = 0; w < 8; w++) begin : g_syndrome
    leie_secded_syndrome u_syndrome (
      .data     (line_data[w / 2][64 * (w % 2) +: 64]),
      .check    (line_check[8*w +: 8]),
      .syndrome (line_syndrome[8*w +: 8])
    );
  end

  // ==========================================================================
  // Cycle 4 register
  // ==========================================================================
  logic [511:0] held_data;
  logic [63:0]  held_check;
  logic [63:0]  held_syndrome;
  logic         held_load;
  logic         held_clk;

  assign held_load = issue_cycle & read_done;

  leie_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data     <= line_data;
    held_check    <= line_check;
    held_syndrome <= line_syndrome;
  end

  // ==========================================================================
  // Cycles 5 and 6: correction of one half per cycle
  // ==========================================================================
  // A write returns no data, so in cycle 5 the correctors take the half that
  // holds the written word and the merge needs no corrector of its own.
  logic [255:0] half_raw;
  logic [31:0]  half_syndrome;
  logic [255:0] half_corrected;
  logic [3:0]   half_uncorrectable;
  logic         half_index;
  logic [2:0]   word;

  assign word = outcome_data.word;

  // registered so the phase flop's fanout stays off the merge path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_index <= 1'b0;
    end else begin
      half_index <= ~issue_cycle | merge_upper;
    end
  end

  assign half_raw      = half_index ? held_data[511:256] : held_data[255:0];
  assign half_syndrome = half_index ? held_syndrome[63:32] : held_syndrome[31:0];

  for (genvar w = 0; w < 4; w++) begin : g_correct
    leie_secded_correct u_correct (
      .data          (half_raw[64*w +: 64]),
      .syndrome      (half_syndrome[8*w +: 8]),
      .corrected     (half_corrected[64*w +: 64]),
      .correctable   (),
      .uncorrectable (half_uncorrectable[w])
    );
  end

  // ==========================================================================
  // Cycle 5: write merge
  // ==========================================================================
  logic [63:0] old_word;
  logic        old_bad;
  logic [63:0] merged;
  logic [7:0]  merged_check;
  logic [63:0] new_word;
  logic [7:0]  new_check;
  logic [63:0] other_word;
  logic [63:0] old_check_word;

  always_comb begin
    if (outcome.source == SOURCE_STAGING) begin
      old_word       = staging_data[64*word +: 64];
      old_bad        = staging_poison[word[2]];
      other_word     = staging_data[64*{word[2:1], ~word[0]} +: 64];
      old_check_word = staging_check;
    end else begin
      old_word       = half_corrected[64*word[1:0] +: 64];
      old_bad        = half_uncorrectable[word[1:0]];
      other_word     = held_data[64*{word[2:1], ~word[0]} +: 64];
      old_check_word = held_check;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged[8*b +: 8] = outcome_data.byte_enable[b] ? outcome_data.write_data[8*b +: 8] : old_word[8*b +: 8];
    end
  end

  leie_secded_encode u_merge_encode (
    .data  (merged),
    .check (merged_check)
  );

  // A partial write to an uncorrectable word keeps the fixed poison word, so
  // fresh check bits never hide the error.
  assign merge_discard = old_bad & (outcome_data.byte_enable != 8'hFF);
  assign new_word      = merge_discard ? POISON_DATA : merged;
  assign new_check     = merge_discard ? POISON_CHECK : merged_check;

  // ==========================================================================
  // Data write-back register
  // ==========================================================================
  logic [127:0] write_back_word;
  logic [63:0]  write_back_check;
  logic         write_back_load;
  logic         write_back_clk;

  assign write_back_load = ~issue_cycle & outcome.valid & outcome.merge;

  leie_clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      (write_back_load),
    .test_enable (scan_en),
    .gated_clk   (write_back_clk)
  );

  logic [63:0] check_word_next;

  // Each byte is chosen by its own compare, because a dynamic part-select on
  // the left reads as a shift with unknown fill in some tools.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      check_word_next[8*w +: 8] = (word == 3'(w)) ? new_check : old_check_word[8*w +: 8];
    end
  end

  always_ff @(posedge write_back_clk) begin
    write_back_word  <= word[0] ? {new_word, other_word} : {other_word, new_word};
    write_back_check <= check_word_next;
  end

  // ==========================================================================
  // Cycle 6: data write
  // ==========================================================================
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_enable[k] = outcome.valid & (outcome.fill | (outcome.merge & (word[2:1] == 2'(k))));
      write_data[k]   = (outcome.merge && (word[2:1] == 2'(k))) ? write_back_word : staging_data[128*k +: 128];
    end
    write_check_enable = outcome.valid & (outcome.fill | outcome.merge);
    write_check        = outcome.merge ? write_back_check : staging_check;
  end

  // ==========================================================================
  // Response beats
  // ==========================================================================
  logic         beat_half;
  logic [255:0] beat_data;
  logic         beat_poison;
  logic         beat_error;
  logic         discard_held;
  logic         first_poison;

  always_comb begin
    case (outcome.source)
      SOURCE_DATA: begin
        beat_data   = half_corrected;
        beat_poison = |half_uncorrectable;
      end
      SOURCE_STAGING: begin
        beat_data   = beat_half ? staging_data[511:256] : staging_data[255:0];
        beat_poison = staging_poison[beat_half];
      end
      default: begin
        beat_data   = '0;
        beat_poison = 1'b0;
      end
    endcase
  end

  assign beat_half  = issue_cycle;
  assign beat_error = outcome.status_error | (outcome.merge & merge_discard);

  always_comb begin
    beat_valid       = outcome.valid & ((outcome.beats == 2'd2) | ((outcome.beats == 2'd1) & ~beat_half));
    beat.destination = outcome.destination;
    beat.slot        = outcome.slot;
    beat.tag         = outcome.tag;
    beat.beat        = beat_half;
    beat.last        = beat_half | (outcome.beats == 2'd1);
    if (outcome.write_done) begin
      beat.status = beat_error ? STATUS_ERROR : STATUS_WRITE_DONE;
      beat.data   = '0;
    end else begin
      beat.status = beat_poison ? STATUS_ERROR : STATUS_DATA;
      beat.data   = beat_data;
    end
  end

  // message poison, complete in cycle 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_held <= 1'b0;
      first_poison <= 1'b0;
    end else if (!issue_cycle) begin
      discard_held <= outcome.merge & merge_discard;
      first_poison <= beat_poison;
    end
  end

  always_comb begin
    case (outcome.poison_source)
      POISON_BEATS: message_poison = {beat_poison, first_poison};
      POISON_MERGE: message_poison = {1'b0, discard_held};
      default:      message_poison = outcome_data.message.poison;
    endcase
  end

endmodule
