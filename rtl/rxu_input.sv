// ============================================================================
// rxu_input.sv
// Edge stream capture and record split
// ============================================================================

module rxu_input
  import rxu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Edge stream
  input  logic                      edge_in_tvalid,
  output logic                      edge_in_tready,
  input  logic [127:0]              edge_in_tdata,
  input  logic [15:0]               edge_in_tkeep,
  input  logic                      edge_in_tlast,

  // Sequencer
  input  logic                      load_enable,
  output logic [EDGE_WIDTH-1:0]     edge_count,
  output logic                      truncated,
  output logic                      beats_held,

  // Records to the presorter
  output logic                      rec_valid,
  output record_t [LANES-1:0]       rec_records,
  output logic [2:0]                rec_count,
  output logic                      rec_last,
  input  logic                      rec_ready
);

  localparam int SKID_DEPTH = 4;
  localparam int BEAT_WIDTH = 128 + 3;

  // ---------------------------------------------------------------------------
  // Port capture
  // ---------------------------------------------------------------------------
  logic          port_valid;
  logic [127:0]  port_data;
  logic          port_pair;
  logic          port_last;
  logic          ready_sampled;
  logic          beat_arrived;

  // Port flops load every cycle with nothing in front of them.
  always_ff @(posedge clk) begin
    port_valid <= edge_in_tvalid;
    port_data  <= edge_in_tdata;
    port_pair  <= edge_in_tkeep[8];
    port_last  <= edge_in_tlast;
  end

  assign beat_arrived = port_valid & ready_sampled;

  // ---------------------------------------------------------------------------
  // Block framing
  // ---------------------------------------------------------------------------
  logic          load_enable_sampled;
  logic          block_open;
  logic [7:0]    arrival_index;
  logic          arrival_end;
  logic          arrival_cut;
  logic          closed;
  logic          closed_next;
  logic          ahead_end;

  assign block_open  = load_enable & !load_enable_sampled;
  assign arrival_end = port_last | (arrival_index == 8'hFF);
  assign arrival_cut = !port_last & (arrival_index == 8'hFF);
  assign closed_next = (closed & (!block_open | ahead_end)) | (beat_arrived & arrival_end);

  // A beat right behind the block's last one can still be taken, because
  // tready is a flop. Such a beat is counted as beat 0 of the next block and
  // waits in the skid buffer until that block opens. When it is a whole
  // one-beat block, the input stays closed through the next opening.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_enable_sampled <= 1'b0;
      arrival_index       <= '0;
      closed              <= 1'b0;
      ahead_end           <= 1'b0;
    end else begin
      load_enable_sampled <= load_enable;
      closed              <= closed_next;
      if (block_open) begin
        ahead_end <= 1'b0;
      end else if (closed && beat_arrived && arrival_end) begin
        ahead_end <= 1'b1;
      end
      if (beat_arrived) begin
        if (arrival_end) begin
          arrival_index <= '0;
        end else begin
          arrival_index <= arrival_index + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic [BEAT_WIDTH-1:0]  skid [SKID_DEPTH];
  logic [1:0]             skid_read;
  logic [1:0]             skid_write;
  logic [2:0]             skid_count;
  logic [2:0]             skid_count_next;
  logic [BEAT_WIDTH-1:0]  head;
  logic                   pop;

  assign head            = skid[skid_read];
  assign beats_held      = skid_count != '0;
  assign skid_count_next = skid_count + 3'(beat_arrived) - 3'(pop);

  always_ff @(posedge clk) begin
    if (beat_arrived) begin
      skid[skid_write] <= {arrival_cut, arrival_end, port_pair, port_data};
    end
  end

  // Room is kept for the beat in the port flops and one more behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_read      <= '0;
      skid_write     <= '0;
      skid_count     <= '0;
      ready_sampled  <= 1'b0;
      edge_in_tready <= 1'b0;
    end else begin
      skid_count     <= skid_count_next;
      ready_sampled  <= edge_in_tready;
      edge_in_tready <= load_enable & !closed_next
                        & (skid_count_next + 3'(edge_in_tready) < 3'(SKID_DEPTH));
      if (beat_arrived) begin
        skid_write <= skid_write + 1'b1;
      end
      if (pop) begin
        skid_read <= skid_read + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record split
  // ---------------------------------------------------------------------------
  logic          loading;
  logic [7:0]    split_index;
  logic          head_pair;
  logic          head_end;
  logic          head_cut;

  assign head_pair = head[128];
  assign head_end  = head[129];
  assign head_cut  = head[130];
  assign rec_valid = loading & (skid_count != '0);
  assign pop       = rec_valid & rec_ready;
  assign rec_count = head_pair ? 3'd4 : 3'd2;
  assign rec_last  = head_end;
  assign truncated = pop & head_end & head_cut;

  // Source then destination of each edge, slot = 4 * beat + lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rec_records[lane] = make_record(head[32 * lane +: 32], {split_index, 2'(lane)});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loading     <= 1'b0;
      split_index <= '0;
      edge_count  <= '0;
    end else if (block_open) begin
      loading     <= 1'b1;
      split_index <= '0;
      edge_count  <= '0;
    end else if (pop) begin
      loading     <= !head_end;
      split_index <= split_index + 1'b1;
      edge_count  <= edge_count + (head_pair ? EDGE_WIDTH'(2) : EDGE_WIDTH'(1));
    end
  end

  // Overflow check
  skid_overflow : assert property (@(posedge clk) disable iff (reset)
    !(beat_arrived && skid_count == 3'(SKID_DEPTH) && !pop));

  // Unused keep bits
  logic unused_keep;
  assign unused_keep = ^{edge_in_tkeep[15:9], edge_in_tkeep[7:0]};

endmodule
