// ============================================================================
// rxu_input_tb.sv
// Unit testbench for the input unit
// ============================================================================

`timescale 1ns / 1ps

module rxu_input_tb;
  import rxu_pkg::*;

  logic                   clk = 1'b0;
  logic                   reset;
  logic                   edge_in_tvalid;
  logic                   edge_in_tready;
  logic [127:0]           edge_in_tdata;
  logic [15:0]            edge_in_tkeep;
  logic                   edge_in_tlast;
  logic                   load_enable;
  logic [EDGE_WIDTH-1:0]  edge_count;
  logic                   truncated;
  logic                   beats_held;
  logic                   rec_valid;
  record_t [LANES-1:0]    rec_records;
  logic [2:0]             rec_count;
  logic                   rec_last;
  logic                   rec_ready;

  always #0.5 clk = ~clk;

  rxu_input dut (.*);

  // ---------------------------------------------------------------------------
  // Expected beats, framed as the unit must frame them
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [127:0] data;
    logic         pair;
    logic         block_end;
    logic         cut;
    int           index;
  } beat_t;

  beat_t  expected [$];
  int     arrival_index;
  int     errors;
  int     blocks_checked;
  int     truncations_seen;
  int     edges_in_block;
  bit     break_check;
  bit     in_reset;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  // ---------------------------------------------------------------------------
  // Sender
  // ---------------------------------------------------------------------------
  // The first sender blocks take the sizes below and the rest are random. The
  // 600-edge block has no tlast at beat 256, so the unit cuts it there.
  int     sizes [$] = '{1, 2, 3, 7, 512, 600, 511, 4, 1, 13};
  int     block_size;
  int     block_sent;
  int     sender_blocks;
  int     total_blocks;

  task automatic next_beat();
    logic [127:0] data;
    int remaining;
    for (int word = 0; word < 4; word++) begin
      data[32 * word +: 32] = $urandom();
    end
    // Equal IDs appear often in sampled graphs
    if ($urandom_range(3) == 0) begin
      data[63:32] = data[31:0];
    end
    remaining = block_size - block_sent;
    edge_in_tdata <= data;
    edge_in_tkeep <= (remaining >= 2) ? 16'hFFFF : 16'h00FF;
    edge_in_tlast <= remaining <= 2;
    block_sent    = block_sent + ((remaining >= 2) ? 2 : 1);
  endtask

  always @(posedge clk) begin
    if (reset) begin
      edge_in_tvalid <= 1'b0;
      block_sent     = 0;
    end else if (!edge_in_tvalid || edge_in_tready) begin
      if (edge_in_tvalid && edge_in_tlast) begin
        sender_blocks++;
        block_sent = 0;
        block_size = (sender_blocks < sizes.size()) ? sizes[sender_blocks] : $urandom_range(1, 512);
      end
      if (sender_blocks < total_blocks && $urandom_range(9) < 8) begin
        edge_in_tvalid <= 1'b1;
        next_beat();
      end else begin
        edge_in_tvalid <= 1'b0;
      end
    end
  end

  // Accepted beats
  always @(posedge clk) begin
    beat_t beat;
    if (!reset && edge_in_tvalid && edge_in_tready) begin
      beat.data      = edge_in_tdata;
      beat.pair      = edge_in_tkeep[8];
      beat.index     = arrival_index;
      beat.block_end = edge_in_tlast || arrival_index == 255;
      beat.cut       = !edge_in_tlast && arrival_index == 255;
      expected.push_back(beat);
      arrival_index  = beat.block_end ? 0 : arrival_index + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer and presorter stand-ins
  // ---------------------------------------------------------------------------
  int  idle_cycles;

  always @(posedge clk) begin
    if (reset) begin
      load_enable <= 1'b0;
      idle_cycles = 3;
    end else if (load_enable) begin
      if (rec_valid && rec_ready && rec_last) begin
        load_enable <= 1'b0;
        idle_cycles = $urandom_range(1, 5);
      end
    end else if (idle_cycles > 0) begin
      idle_cycles--;
    end else begin
      load_enable <= 1'b1;
    end
    rec_ready <= $urandom_range(9) < 7;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic load_enable_before;
  logic reset_before;

  // Reset is synchronous, so tready can still be high in its first cycle
  always @(posedge clk) begin
    load_enable_before <= load_enable;
    reset_before       <= reset;
    if (reset && reset_before && edge_in_tready) begin
      fail("tready high in reset");
    end
    if (!reset && edge_in_tready && !load_enable_before) begin
      fail("tready high without load_enable");
    end
    if (!reset && truncated && !(rec_valid && rec_ready && rec_last)) begin
      fail("truncated outside the last pop");
    end
  end

  always @(posedge clk) begin
    beat_t beat;
    logic [SLOT_WIDTH-1:0] slot;
    if (!reset && rec_valid && rec_ready) begin
      if (expected.size() == 0) begin
        fail("record beat with nothing sent");
      end else begin
        beat = expected.pop_front();
        if (break_check && blocks_checked == 2) begin
          beat.data[0] = !beat.data[0];
        end
        for (int lane = 0; lane < LANES; lane++) begin
          slot = SLOT_WIDTH'(4 * beat.index + lane);
          if (rec_records[lane] !== make_record(beat.data[32 * lane +: 32], slot)
              && (lane < 2 || beat.pair)) begin
            fail($sformatf("lane %0d record %h, expected key %h slot %0d", lane,
                           rec_records[lane], beat.data[32 * lane +: 32], slot));
          end
        end
        if (rec_count !== (beat.pair ? 3'd4 : 3'd2)) begin
          fail("record count");
        end
        if (rec_last !== beat.block_end) begin
          fail($sformatf("rec_last %0d at beat %0d", rec_last, beat.index));
        end
        edges_in_block += beat.pair ? 2 : 1;
        if (beat.block_end) begin
          if (truncated !== beat.cut) begin
            fail("truncated flag");
          end
          truncations_seen += beat.cut ? 1 : 0;
          blocks_checked++;
        end
      end
    end
  end

  // Edge count is final in the cycle after the last pop
  logic last_popped;
  int   edges_expected;

  always @(posedge clk) begin
    last_popped <= !reset && rec_valid && rec_ready && rec_last;
    if (!reset && rec_valid && rec_ready && rec_last) begin
      edges_expected = edges_in_block;
      edges_in_block = 0;
    end
    if (last_popped && edge_count !== EDGE_WIDTH'(edges_expected)) begin
      fail($sformatf("edge count %0d, expected %0d", edge_count, edges_expected));
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  task automatic apply_reset(input int cycles);
    reset = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    expected.delete();
    arrival_index  = 0;
    edges_in_block = 0;
    sender_blocks  = 0;
    block_size     = sizes[0];
    reset          = 1'b0;
  endtask

  initial begin
    break_check = $test$plusargs("break");
    total_blocks = 24;
    block_size = sizes[0];
    apply_reset(4);

    // Reset in mid-traffic, then a clean run
    repeat (700) @(posedge clk);
    #0.1;
    apply_reset(6);
    blocks_checked   = 0;
    truncations_seen = 0;

    fork
      begin
        wait (sender_blocks == total_blocks && expected.size() == 0 && !load_enable);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("timeout");
      end
    join_any

    if (blocks_checked < total_blocks || truncations_seen == 0) begin
      fail($sformatf("%0d blocks, %0d truncations", blocks_checked, truncations_seen));
    end
    if (errors == 0) begin
      $display("PASS rxu_input %0d blocks, %0d truncated", blocks_checked, truncations_seen);
      $finish;
    end else begin
      $fatal(1, "FAIL rxu_input %0d errors", errors);
    end
  end

endmodule
