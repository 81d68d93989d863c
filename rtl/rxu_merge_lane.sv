// ============================================================================
// rxu_merge_lane.sv
// Merge lane select with compares made ahead
// ============================================================================

module rxu_merge_lane #(
  parameter int WIDTH = 52,
  parameter int RECORD_WIDTH = 43,
  parameter int TAG_WIDTH = WIDTH - RECORD_WIDTH
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clear,

  input  logic                    advance,

  input  logic [WIDTH-1:0]        even_head0,
  input  logic [WIDTH-1:0]        even_head1,
  input  logic [1:0]              even_valid,
  input  logic [WIDTH-1:0]        odd_head0,
  input  logic [WIDTH-1:0]        odd_head1,
  input  logic [1:0]              odd_valid,

  input  logic                    even_arriving,
  input  logic                    odd_arriving,
  input  logic [TAG_WIDTH-1:0]    even_tag,
  input  logic [TAG_WIDTH-1:0]    odd_tag,
  input  logic [RECORD_WIDTH-1:0] even_record,
  input  logic [RECORD_WIDTH-1:0] odd_record,

  output logic                    pop_even,
  output logic                    pop_odd,
  output logic                    next_ready,
  output logic [RECORD_WIDTH-1:0] chosen
);

  // --------------------------------------------------------------------------
  // Registered decision
  // --------------------------------------------------------------------------
  // take_even holds the compare of the heads that are in place this cycle.
  // The loop only gates it with advance, so no compare sits between the
  // decision and the FIFO pops.
  logic take_even;

  assign pop_even = advance & take_even;
  assign pop_odd  = advance & ~take_even;
  assign chosen   = take_even ? even_head0[RECORD_WIDTH-1:0] : odd_head0[RECORD_WIDTH-1:0];

  // --------------------------------------------------------------------------
  // Compares of registered heads
  // --------------------------------------------------------------------------
  logic hold_less;
  logic even_step_less;
  logic odd_step_less;

  assign hold_less      = (even_head0 <= odd_head0);
  assign even_step_less = (even_head1 <= odd_head0);
  assign odd_step_less  = (even_head0 <= odd_head1);

  // --------------------------------------------------------------------------
  // Compares of arriving reads
  // --------------------------------------------------------------------------
  // A read that lands in an empty head is compared in the same cycle, so a
  // lane drawing one entry a cycle does not stall. The tag (end flag and
  // pair) and the record are compared apart, on the raw read data, to keep
  // the reader's end flag off the record bits. An arriving end entry holds
  // zero record bits, so it is never above an equal-tagged head, which is
  // then an end entry as well.
  logic [TAG_WIDTH-1:0]    even_head_tag;
  logic [TAG_WIDTH-1:0]    odd_head_tag;
  logic [RECORD_WIDTH-1:0] even_head_record;
  logic [RECORD_WIDTH-1:0] odd_head_record;
  logic                    even_fill_less;
  logic                    odd_fill_less;

  assign even_head_tag    = even_head0[WIDTH-1:RECORD_WIDTH];
  assign odd_head_tag     = odd_head0[WIDTH-1:RECORD_WIDTH];
  assign even_head_record = even_head0[RECORD_WIDTH-1:0];
  assign odd_head_record  = odd_head0[RECORD_WIDTH-1:0];

  assign even_fill_less = (even_tag < odd_head_tag)
                        | ((even_tag == odd_head_tag) & (even_tag[TAG_WIDTH-1] | (even_record <= odd_head_record)));
  assign odd_fill_less  = (even_head_tag < odd_tag)
                        | ((even_head_tag == odd_tag) & (odd_tag[TAG_WIDTH-1] | (even_head_record <= odd_record)));

  // --------------------------------------------------------------------------
  // Next decision
  // --------------------------------------------------------------------------
  // Both heads empty at once costs one more cycle instead of a sixth
  // comparator.
  logic next_take_even;

  always_comb begin
    if (pop_even) begin
      next_take_even = even_valid[1] ? even_step_less : even_fill_less;
      next_ready     = (even_valid[1] | even_arriving) & odd_valid[0];
    end else if (pop_odd) begin
      next_take_even = odd_valid[1] ? odd_step_less : odd_fill_less;
      next_ready     = even_valid[0] & (odd_valid[1] | odd_arriving);
    end else if (!even_valid[0]) begin
      next_take_even = even_fill_less;
      next_ready     = even_arriving & odd_valid[0];
    end else if (!odd_valid[0]) begin
      next_take_even = odd_fill_less;
      next_ready     = odd_arriving;
    end else begin
      next_take_even = hold_less;
      next_ready     = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    take_even <= next_take_even;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  logic decision_valid;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= next_ready;
    end
  end

  lane_stale : assert property (@(posedge clk) disable iff (reset || clear)
    !(advance && !decision_valid))
    else $error("merge lane advanced on a stale compare");

  lane_sentinel : assert property (@(posedge clk) disable iff (reset || clear)
    !(advance && (take_even ? even_head0[WIDTH-1] : odd_head0[WIDTH-1])))
    else $error("merge lane popped an end-of-stream sentinel");
`endif

endmodule
