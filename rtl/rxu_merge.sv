// ============================================================================
// rxu_merge.sv
// Four-wide merge node
// ============================================================================

module rxu_merge
  import rxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  pass_start,
  input  logic [3:0]            run_log,
  input  logic [8:0]            word_count,

  input  logic                  source_b,
  output logic [3:0]            read_valid,
  output logic [3:0][7:0]       read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0]      read_data_a,
  input  logic [3:0][63:0]      read_data_b,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  out_valid,
  output record_t [3:0]         out_records,
  output logic                  out_last,
  input  logic                  out_ready,

  output logic                  busy
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // A FIFO entry is {sentinel, pair[7:0], record[42:0]}. Record bits 63:43
  // are zero in every buffer, so they are not stored.
  localparam int PAIR_WIDTH  = 8;
  localparam int ENTRY_WIDTH = 1 + PAIR_WIDTH + COMPARE_WIDTH;
  localparam int SKID_DEPTH  = 5;
  localparam int BEAT_WIDTH  = 1 + LANES * COMPARE_WIDTH;

  // --------------------------------------------------------------------------
  // Pass configuration
  // --------------------------------------------------------------------------
  logic [7:0] start_run_words;
  logic [8:0] start_even_address;
  logic       start_even_present;
  logic       start_even_last;
  logic [8:0] start_odd_address;
  logic       start_odd_present;
  logic       start_odd_last;
  logic [8:0] second_odd_address;

  logic [7:0] run_mask;
  logic [8:0] run_step;
  logic       run_single;
  logic [3:0] pair_shift;
  logic [8:0] word_limit;
  logic       second_odd_present;
  logic       bounds_pending;
  logic [8:0] one_bound;
  logic [8:0] step_bound;

  assign start_run_words    = 8'd1 << (run_log - 4'd2);
  assign start_even_address = (run_log == 4'd2) ? 9'd2 : 9'd1;
  assign start_even_present = (start_even_address < word_count);
  assign start_even_last    = (run_log <= 4'd3);
  assign start_odd_address  = {1'b0, start_run_words};
  assign start_odd_present  = (start_odd_address < word_count);
  assign start_odd_last     = (run_log == 4'd2);
  assign second_odd_address = (run_log == 4'd2) ? 9'd3 : {1'b0, start_run_words | 8'd1};

  always_ff @(posedge clk) begin
    if (pass_start) begin
      run_mask           <= start_run_words - 8'd1;
      run_step           <= {1'b0, start_run_words} + 9'd1;
      run_single         <= (run_log == 4'd2);
      pair_shift         <= run_log - 4'd1;
      word_limit         <= word_count;
      second_odd_present <= (second_odd_address < word_count);
    end
  end

  // Limit less one word and less one run step, for the readers' checks of
  // their next address. Both follow word_limit a cycle later.
  always_ff @(posedge clk) begin
    one_bound  <= (word_limit == 9'd0) ? 9'd0 : word_limit - 9'd1;
    step_bound <= (word_limit < run_step) ? 9'd0 : word_limit - run_step;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bounds_pending <= 1'b0;
    end else begin
      bounds_pending <= pass_start;
    end
  end

  // --------------------------------------------------------------------------
  // Bank readers and lane FIFOs
  // --------------------------------------------------------------------------
  logic [LANES-1:0]                  pop_even;
  logic [LANES-1:0]                  pop_odd;
  logic [LANES-1:0]                    write_even;
  logic [LANES-1:0]                    write_odd;
  logic [LANES-1:0][ENTRY_WIDTH-1:0]   write_entry;
  logic [LANES-1:0][COMPARE_WIDTH-1:0] read_record;

  logic [LANES-1:0][ENTRY_WIDTH-1:0] even_head0;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] even_head1;
  logic [LANES-1:0][1:0]             even_valid;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] odd_head0;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] odd_head1;
  logic [LANES-1:0][1:0]             odd_valid;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    rxu_merge_reader #(
      .RECORD_WIDTH       (COMPARE_WIDTH),
      .ENTRY_WIDTH        (ENTRY_WIDTH)
    ) u_reader (
      .clk                (clk),
      .reset              (reset),
      .pass_start         (pass_start),
      .start_even_address (start_even_address),
      .start_even_present (start_even_present),
      .start_even_last    (start_even_last),
      .start_odd_address  (start_odd_address),
      .start_odd_present  (start_odd_present),
      .start_odd_last     (start_odd_last),
      .run_mask           (run_mask),
      .run_step           (run_step),
      .run_single         (run_single),
      .pair_shift         (pair_shift),
      .word_limit         (word_limit),
      .one_bound          (one_bound),
      .step_bound         (step_bound),
      .bounds_pending     (bounds_pending),
      .second_odd_present (second_odd_present),
      .pop_even           (pop_even[bank]),
      .pop_odd            (pop_odd[bank]),
      .source_b           (source_b),
      .read_valid         (read_valid[bank]),
      .read_address       (read_address[bank]),
      .read_data_a        (read_data_a[bank][COMPARE_WIDTH-1:0]),
      .read_data_b        (read_data_b[bank][COMPARE_WIDTH-1:0]),
      .read_record        (read_record[bank]),
      .write_even         (write_even[bank]),
      .write_odd          (write_odd[bank]),
      .write_entry        (write_entry[bank])
    );

    rxu_merge_fifo #(
      .WIDTH       (ENTRY_WIDTH)
    ) u_even_fifo (
      .clk         (clk),
      .reset       (reset),
      .clear       (pass_start),
      .write_valid (write_even[bank]),
      .write_entry (write_entry[bank]),
      .pop         (pop_even[bank]),
      .head0       (even_head0[bank]),
      .head1       (even_head1[bank]),
      .head_valid  (even_valid[bank])
    );

    rxu_merge_fifo #(
      .WIDTH       (ENTRY_WIDTH)
    ) u_odd_fifo (
      .clk         (clk),
      .reset       (reset),
      .clear       (pass_start),
      .write_valid (write_odd[bank]),
      .write_entry (write_entry[bank]),
      .pop         (pop_odd[bank]),
      .head0       (odd_head0[bank]),
      .head1       (odd_head1[bank]),
      .head_valid  (odd_valid[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Select loop
  // --------------------------------------------------------------------------
  // Lane i pairs even FIFO i with odd FIFO 3-i. advance is one register
  // that already folds in every lane's next compare, the beat count and
  // the registered almost-full flag.
  logic                                advance;
  logic [LANES-1:0]                    lane_ready;
  logic [LANES-1:0][COMPARE_WIDTH-1:0] chosen;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rxu_merge_lane #(
      .WIDTH         (ENTRY_WIDTH),
      .RECORD_WIDTH  (COMPARE_WIDTH)
    ) u_lane (
      .clk           (clk),
      .reset         (reset),
      .clear         (pass_start),
      .advance       (advance),
      .even_head0    (even_head0[lane]),
      .even_head1    (even_head1[lane]),
      .even_valid    (even_valid[lane]),
      .odd_head0     (odd_head0[LANES-1-lane]),
      .odd_head1     (odd_head1[LANES-1-lane]),
      .odd_valid     (odd_valid[LANES-1-lane]),
      .even_arriving (write_even[lane]),
      .odd_arriving  (write_odd[LANES-1-lane]),
      .even_tag      (write_entry[lane][ENTRY_WIDTH-1:COMPARE_WIDTH]),
      .odd_tag       (write_entry[LANES-1-lane][ENTRY_WIDTH-1:COMPARE_WIDTH]),
      .even_record   (read_record[lane]),
      .odd_record    (read_record[LANES-1-lane]),
      .pop_even      (pop_even[lane]),
      .pop_odd       (pop_odd[LANES-1-lane]),
      .next_ready    (lane_ready[lane]),
      .chosen        (chosen[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Beat count and output credit
  // --------------------------------------------------------------------------
  // in_flight counts beats from the select loop to the consumer. The
  // almost-full flag stops the loop one beat early because it is one cycle
  // old when the loop sees it.
  logic [8:0] beats_left;
  logic       beats_next;
  logic       last_beat;
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;
  logic       almost_full;
  logic       out_pop;

  assign out_pop        = out_valid & out_ready;
  assign last_beat      = (beats_left == 9'd1);
  assign beats_next     = advance ? ~last_beat : (beats_left != 9'd0);
  assign in_flight_next = in_flight + {2'b00, advance} - {2'b00, out_pop};

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      advance     <= 1'b0;
      in_flight   <= 3'd0;
      almost_full <= 1'b0;
    end else begin
      advance     <= (&lane_ready) & beats_next & ~almost_full;
      in_flight   <= in_flight_next;
      almost_full <= (in_flight_next >= 3'(SKID_DEPTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= 9'd0;
    end else if (pass_start) begin
      beats_left <= word_count;
    end else if (advance) begin
      beats_left <= beats_left - 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Half-cleaner and skid FIFO
  // --------------------------------------------------------------------------
  // The chosen head entries feed the first half-cleaner stage directly.
  logic                                sorted_valid;
  logic                                sorted_last;
  logic [LANES-1:0][COMPARE_WIDTH-1:0] sorted_records;
  logic [LANES-1:0][COMPARE_WIDTH-1:0] skid_records;

  rxu_merge_cleaner #(
    .WIDTH       (COMPARE_WIDTH)
  ) u_cleaner (
    .clk         (clk),
    .reset       (reset),
    .clear       (pass_start),
    .in_valid    (advance),
    .in_last     (last_beat),
    .in_records  (chosen),
    .out_valid   (sorted_valid),
    .out_last    (sorted_last),
    .out_records (sorted_records)
  );

  rxu_merge_skid #(
    .WIDTH     (BEAT_WIDTH),
    .DEPTH     (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .clear     (pass_start),
    .in_valid  (sorted_valid),
    .in_data   ({sorted_last, sorted_records}),
    .out_valid (out_valid),
    .out_data  ({out_last, skid_records}),
    .out_ready (out_ready)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_out
    assign out_records[lane] = record_t'(skid_records[lane]);
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (pass_start) begin
      busy <= (word_count != 9'd0);
    end else if (out_pop && out_last) begin
      busy <= 1'b0;
    end
  end

endmodule
