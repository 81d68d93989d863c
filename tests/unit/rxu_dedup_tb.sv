// ============================================================================
// rxu_dedup_tb.sv
// Unit testbench for the dedup unit
// ============================================================================

`timescale 1ns / 1ps

module rxu_dedup_tb;
  import rxu_pkg::*;

  // Block sizes of the specification, which the package no longer carries
  localparam int      MAX_EDGES  = 512;
  localparam int      BANK_WORDS = 256;
  localparam record_t PAD_RECORD = record_t'({COMPARE_WIDTH{1'b1}});

  logic                              clk = 1'b0;
  logic                              reset;
  logic                              pass_start;
  logic                              busy;
  logic                              idmap_busy;
  logic [NODE_WIDTH-1:0]             node_count;
  logic [15:0]                       stall_cycles;
  logic [15:0]                       scatter_stall_cycles;
  logic                              merge_valid;
  record_t [LANES-1:0]               merge_records;
  logic                              merge_last;
  logic                              merge_ready;
  logic                              idmap_out_tvalid;
  logic                              idmap_out_tready;
  logic [127:0]                      idmap_out_tdata;
  logic [15:0]                       idmap_out_tkeep;
  logic                              idmap_out_tlast;
  logic [BANKS-1:0]                  write_valid;
  logic [BANKS-1:0][ADDR_WIDTH-1:0]  write_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  write_data;

  always #0.5 clk = ~clk;

  rxu_dedup dut (.*);

  int          errors;
  bit          break_check;
  int          cycle;
  logic [63:0] buffer_c [BANKS][BANK_WORDS];
  int          writes_seen;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int bank_of(input int slot);
    return (slot % 4) ^ ((slot / 4) % 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Buffer C
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset && write_valid[bank]) begin
        buffer_c[bank][write_address[bank]] = write_data[bank];
        writes_seen++;
      end
    end
  end

  // A reader of buffer C may start in the first cycle after busy falls
  always @(posedge clk) begin
    if (!reset && |write_valid && !busy) begin
      fail("scatter write requested after busy fell");
    end
  end

  // ---------------------------------------------------------------------------
  // ID map sink
  // ---------------------------------------------------------------------------
  logic [31:0]  distinct_ids [$];
  int           idmap_index;
  int           idmap_beats;
  bit           idmap_done;
  int           ready_mode;
  logic [160:0] stalled_beat;
  bit           stalled_before;

  always @(negedge clk) begin
    case (ready_mode)
      0:       idmap_out_tready = 1'b1;
      1:       idmap_out_tready = $urandom_range(9) < 5;
      default: idmap_out_tready = (cycle % 64) > 50;
    endcase
  end

  always @(posedge clk) begin
    logic [127:0] data;
    logic [15:0]  keep;
    int           present;
    if (!reset && idmap_out_tvalid) begin
      if (stalled_before && stalled_beat !== {idmap_out_tlast, idmap_out_tkeep, idmap_out_tdata}) begin
        fail("ID map beat changed while stalled");
      end
      stalled_before = !idmap_out_tready;
      stalled_beat   = {idmap_out_tlast, idmap_out_tkeep, idmap_out_tdata};
    end else begin
      stalled_before = 1'b0;
    end
    if (!reset && idmap_out_tvalid && idmap_out_tready) begin
      data    = '0;
      keep    = '0;
      present = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (idmap_index + lane < distinct_ids.size()) begin
          data[32 * lane +: 32] = distinct_ids[idmap_index + lane];
          keep[4 * lane +: 4]   = 4'hF;
          present++;
        end
      end
      if (break_check && idmap_index == 4) begin
        data[5] = !data[5];
      end
      if (idmap_done) begin
        fail("ID map beat after tlast");
      end
      if (idmap_out_tdata !== data || idmap_out_tkeep !== keep) begin
        fail($sformatf("ID map beat %0d: %h keep %h, expected %h keep %h", idmap_index / 4,
                       idmap_out_tdata, idmap_out_tkeep, data, keep));
      end
      if (idmap_out_tlast !== (idmap_index + 4 >= distinct_ids.size())) begin
        fail($sformatf("ID map tlast at beat %0d", idmap_index / 4));
      end
      idmap_done  = idmap_out_tlast;
      idmap_index += present;
      idmap_beats++;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge output driver
  `include "merge_source.svh"

  // Beats back to back, with last_gap idle cycles before the last one
  task automatic send_gapped_stream(const ref record_t stream [$], input int beats,
                                    input int last_gap, output int waits);
    bit accepted;
    waits = 0;
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == beats - 1) begin
        merge_valid = 1'b0;
        repeat (last_gap) @(negedge clk);
      end
      merge_valid = 1'b1;
      merge_last  = beat == beats - 1;
      for (int lane = 0; lane < LANES; lane++) begin
        merge_records[lane] = stream[LANES * beat + lane];
      end
      do begin
        accepted = merge_ready;
        waits += accepted ? 0 : 1;
        @(negedge clk);
      end while (!accepted);
    end
    merge_valid = 1'b0;
    merge_last  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Key modes: 0 random, 1 few keys (long runs across beats), 2 key chosen by
  // bank (every beat on one bank, so the queues fill), 3 one key. A last_gap of
  // zero or more sends the beats back to back and holds the last one back.
  task automatic dedup_pass(input int edges, input int key_mode, input int valid_percent,
                            input int last_gap = -1);
    record_t stream [$];
    int      records;
    int      beats;
    int      local_of_slot [2 * MAX_EDGES];
    int      stalls;
    int      started;
    logic [31:0] key;

    records = 2 * edges;
    beats   = ((records + PRESORT_RUN - 1) / PRESORT_RUN) * PRESORT_RUN / LANES;
    for (int slot = 0; slot < records; slot++) begin
      case (key_mode)
        0:       key = $urandom();
        1:       key = $urandom_range(records / 8 + 1);
        2:       key = 32'(bank_of(slot)) * 32'h1000_0000 + 32'($urandom_range(1));
        default: key = 32'h5555_5555;
      endcase
      stream.push_back(make_record(key, SLOT_WIDTH'(slot)));
    end
    stream.sort() with (item[COMPARE_WIDTH-1:0]);
    while (stream.size() < beats * LANES) begin
      stream.push_back(PAD_RECORD);
    end

    distinct_ids.delete();
    for (int index = 0; index < records; index++) begin
      key = stream[index][KEY_LSB +: ID_WIDTH];
      if (index == 0 || key != distinct_ids[distinct_ids.size() - 1]) begin
        distinct_ids.push_back(key);
      end
      local_of_slot[stream[index][SLOT_WIDTH-1:0]] = distinct_ids.size() - 1;
    end
    idmap_index = 0;
    idmap_done  = 0;
    writes_seen = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        buffer_c[bank][word] = '1;
      end
    end

    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    started    = cycle;
    if (last_gap < 0) begin
      send_merge_stream(stream, beats, valid_percent, stalls);
    end else begin
      send_gapped_stream(stream, beats, last_gap, stalls);
    end

    // Buffer C as the next pass would read it, in the first cycle without busy
    while (busy) begin
      @(negedge clk);
    end
    if (writes_seen != records) begin
      fail($sformatf("%0d scatter writes, expected %0d", writes_seen, records));
    end
    for (int slot = 0; slot < records; slot++) begin
      if (buffer_c[bank_of(slot)][slot / 4] !== 64'(local_of_slot[slot])) begin
        fail($sformatf("slot %0d holds %h, expected %0d", slot, buffer_c[bank_of(slot)][slot / 4],
                       local_of_slot[slot]));
      end
    end

    while (idmap_busy) begin
      @(negedge clk);
    end
    if ($test$plusargs("verbose")) begin
      $write("CYCLES dedup %0d edges mode %0d gap %0d: ", edges, key_mode, last_gap);
      $display("%0d beats in %0d cycles, stalls %0d (scatter %0d)", beats, cycle - started,
               stall_cycles, scatter_stall_cycles);
    end

    // Checks at the end of the pass
    if (node_count !== NODE_WIDTH'(distinct_ids.size())) begin
      fail($sformatf("node count %0d, expected %0d", node_count, distinct_ids.size()));
    end
    if (!idmap_done || idmap_index != distinct_ids.size()) begin
      fail($sformatf("ID map incomplete, %0d of %0d", idmap_index, distinct_ids.size()));
    end
    if (stall_cycles !== 16'(stalls)) begin
      fail($sformatf("stall cycles %0d, expected %0d", stall_cycles, stalls));
    end
    if (scatter_stall_cycles > stall_cycles) begin
      fail("scatter stalls above all stalls");
    end
    // Four records a beat on one bank outrun a queue that writes one a cycle
    if (key_mode == 2 && edges > 64 && (valid_percent >= 80 || last_gap >= 0)
        && scatter_stall_cycles == 0) begin
      fail("no scatter stalls on a one-bank stream");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  int sizes [$] = '{1, 2, 3, 4, 5, 7, 8, 9, 31, 64, 255, 511, 512};

  initial begin
    break_check = $test$plusargs("break");
    reset       = 1'b1;
    pass_start  = 1'b0;
    merge_valid = 1'b0;
    merge_last  = 1'b0;
    ready_mode  = 0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    foreach (sizes[index]) begin
      for (int mode = 0; mode < 4; mode++) begin
        ready_mode = (index + mode) % 3;
        dedup_pass(sizes[index], mode, 80);
      end
    end
    repeat (12) begin
      ready_mode = $urandom_range(2);
      dedup_pass($urandom_range(1, 512), $urandom_range(3), $urandom_range(30, 100));
    end

    // Throughput with a ready ID map sink and a merge output valid every cycle
    ready_mode = 0;
    dedup_pass(512, 0, 100);
    dedup_pass(512, 1, 100);
    dedup_pass(512, 2, 100);

    // One-bank beats back to back, then a last beat into empty queues
    for (int gap = 0; gap < 8; gap++) begin
      dedup_pass(32 + gap, 2, 100, gap);
    end
    dedup_pass(64, 2, 100, 40);
    dedup_pass(9, 0, 100, 40);
    dedup_pass(6, 3, 100, 40);
    dedup_pass(1, 0, 100, 0);

    if (errors == 0) begin
      $display("PASS rxu_dedup");
      $finish;
    end else begin
      $fatal(1, "FAIL rxu_dedup %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL rxu_dedup timeout");
  end

endmodule
