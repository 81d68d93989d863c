// ============================================================================
// rxu_merge_reader.sv
// Bank read scheduler for one merge lane pair
// ============================================================================

module rxu_merge_reader #(
  parameter int RECORD_WIDTH = 43,
  parameter int ENTRY_WIDTH  = RECORD_WIDTH + 9
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    pass_start,

  input  logic [8:0]              start_even_address,
  input  logic                    start_even_present,
  input  logic                    start_even_last,
  input  logic [8:0]              start_odd_address,
  input  logic                    start_odd_present,
  input  logic                    start_odd_last,

  input  logic [7:0]              run_mask,
  input  logic [8:0]              run_step,
  input  logic                    run_single,
  input  logic [3:0]              pair_shift,
  input  logic [8:0]              word_limit,
  input  logic [8:0]              one_bound,
  input  logic [8:0]              step_bound,
  input  logic                    bounds_pending,
  input  logic                    second_odd_present,

  input  logic                    pop_even,
  input  logic                    pop_odd,

  input  logic                    source_b,
  output logic                    read_valid,
  output logic [7:0]              read_address,
  input  logic [RECORD_WIDTH-1:0] read_data_a,
  input  logic [RECORD_WIDTH-1:0] read_data_b,
  output logic [RECORD_WIDTH-1:0] read_record,

  output logic                    write_even,
  output logic                    write_odd,
  output logic [ENTRY_WIDTH-1:0]  write_entry
);

  // --------------------------------------------------------------------------
  // Stream state, index 0 even and 1 odd
  // --------------------------------------------------------------------------
  // used counts entries held plus reads in flight. The end-of-stream
  // sentinel takes one credit and is never popped. run_last marks an
  // address on the last word of its run.
  logic [8:0] address      [2];
  logic       address_real [2];
  logic       run_last     [2];
  logic       sentinel_sent[2];
  logic [3:0] used         [2];

  logic [8:0] next_address [2];
  logic       next_real    [2];
  logic       next_last    [2];
  logic       want         [2];
  logic       take         [2];
  logic       pop_stream   [2];

  assign pop_stream[0] = pop_even;
  assign pop_stream[1] = pop_odd;

  // --------------------------------------------------------------------------
  // Address generation
  // --------------------------------------------------------------------------
  // Each stream skips the other stream's runs. At the last word of a run
  // the address steps over one run length. run_last is kept a step ahead,
  // and the next address is checked against the word limit less each step,
  // so neither the step choice nor the limit compare waits on an adder.
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic penultimate;
    logic one_real;
    logic step_real;

    assign penultimate = (&(address[stream][7:1] | ~run_mask[7:1])) & ~address[stream][0];
    assign one_real    = (address[stream] < one_bound);
    assign step_real   = (address[stream] < step_bound);

    assign next_address[stream] = run_last[stream] ? address[stream] + run_step : address[stream] + 9'd1;
    assign next_last[stream]    = run_last[stream] ? run_single : penultimate;
    assign want[stream]         = ~used[stream][3] & (address_real[stream] | ~sentinel_sent[stream]);

    // The bounds land one cycle after pass_start. The only take of that
    // cycle is the odd stream's first word, whose successor is checked at
    // pass_start instead.
    if (stream == 0) begin : g_even
      assign next_real[stream] = run_last[stream] ? step_real : one_real;
    end else begin : g_odd
      assign next_real[stream] = bounds_pending ? second_odd_present : (run_last[stream] ? step_real : one_real);
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------
  // The stream with fewer entries held and in flight gets the bank.
  // Even wins a tie.
  assign take[1] = want[1] & (~want[0] | (used[1] < used[0]));
  assign take[0] = want[0] & ~take[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stream = 0; stream < 2; stream++) begin
        used[stream]          <= 4'd0;
        address_real[stream]  <= 1'b0;
        sentinel_sent[stream] <= 1'b1;
      end
    end else if (pass_start) begin
      used[0]          <= 4'd1;
      used[1]          <= 4'd0;
      address_real[0]  <= start_even_present;
      address_real[1]  <= start_odd_present;
      sentinel_sent[0] <= 1'b0;
      sentinel_sent[1] <= 1'b0;
    end else begin
      for (int stream = 0; stream < 2; stream++) begin
        if (take[stream] && !pop_stream[stream]) begin
          used[stream] <= used[stream] + 4'd1;
        end else if (pop_stream[stream] && !take[stream]) begin
          used[stream] <= used[stream] - 4'd1;
        end

        if (take[stream]) begin
          address_real[stream]  <= next_real[stream];
          sentinel_sent[stream] <= sentinel_sent[stream] | ~address_real[stream];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      address[0]  <= start_even_address;
      address[1]  <= start_odd_address;
      run_last[0] <= start_even_last;
      run_last[1] <= start_odd_last;
    end else begin
      for (int stream = 0; stream < 2; stream++) begin
        if (take[stream]) begin
          address[stream]  <= next_address[stream];
          run_last[stream] <= next_last[stream];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request and tag pipeline
  // --------------------------------------------------------------------------
  // Read data is valid in the third cycle after the request, so the tag
  // travels through three more stages to meet it. Even word 0 is requested
  // in the pass_start cycle to save a cycle on every pass.
  logic       tag_valid [4];
  logic       tag_odd   [4];
  logic       tag_end   [4];
  logic [7:0] tag_pair  [1:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      for (int stage = 0; stage < 4; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else if (pass_start) begin
      read_valid   <= 1'b1;
      tag_valid[0] <= 1'b1;
      for (int stage = 1; stage < 4; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid   <= (take[0] & address_real[0]) | (take[1] & address_real[1]);
      tag_valid[0] <= take[0] | take[1];
      for (int stage = 1; stage < 4; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_address <= 8'd0;
      tag_odd[0]   <= 1'b0;
      tag_end[0]   <= 1'b0;
    end else begin
      read_address <= take[1] ? address[1][7:0] : address[0][7:0];
      tag_odd[0]   <= take[1];
      tag_end[0]   <= take[1] ? ~address_real[1] : ~address_real[0];
    end

    tag_odd[1]   <= tag_odd[0];
    tag_end[1]   <= tag_end[0];
    tag_pair[1]  <= read_address >> pair_shift;

    for (int stage = 2; stage < 4; stage++) begin
      tag_odd[stage]  <= tag_odd[stage-1];
      tag_end[stage]  <= tag_end[stage-1];
      tag_pair[stage] <= tag_pair[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Source buffer
  // --------------------------------------------------------------------------
  // The sequencer's select is copied here a cycle late, which keeps its flop
  // on the always-on clock out of the lanes' compares. The select changes
  // on the edge that starts a pass, and the first read data of the pass
  // arrives three cycles after that edge, so the copy is in place two
  // cycles early.
  logic source_b_copy;

  always_ff @(posedge clk) begin
    source_b_copy <= source_b;
  end

  assign read_record = source_b_copy ? read_data_b : read_data_a;

  // --------------------------------------------------------------------------
  // FIFO entry
  // --------------------------------------------------------------------------
  // Key order is sentinel flag, pair number, then record bits 42:0. The
  // record bits of a sentinel are forced to zero because no read backs it.
  assign write_even  = tag_valid[3] & ~tag_odd[3];
  assign write_odd   = tag_valid[3] & tag_odd[3];
  assign write_entry = {tag_end[3], tag_pair[3], tag_end[3] ? RECORD_WIDTH'(0) : read_record};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  credit_limit : assert property (@(posedge clk) disable iff (reset)
    used[0] <= 4'd8 && used[1] <= 4'd8)
    else $error("merge reader credit above FIFO depth");

  credit_return : assert property (@(posedge clk) disable iff (reset || pass_start)
    !(pop_even && used[0] == 4'd0) && !(pop_odd && used[1] == 4'd0))
    else $error("merge reader credit returned twice");

  first_take : assert property (@(posedge clk) disable iff (reset || pass_start)
    bounds_pending |-> take[1] && !take[0])
    else $error("merge reader took the even stream before its bounds landed");

  for (genvar stream = 0; stream < 2; stream++) begin : g_check
    run_end : assert property (@(posedge clk) disable iff (reset || pass_start)
      take[stream] |-> (run_last[stream] == ((address[stream][7:0] & run_mask) == run_mask)))
      else $error("merge reader run end flag out of step with its address");

    limit_ahead : assert property (@(posedge clk) disable iff (reset || pass_start)
      take[stream] |-> (next_real[stream] == (next_address[stream] < word_limit)))
      else $error("merge reader limit check made ahead disagrees with the address");
  end
`endif

endmodule
