// ============================================================================
// rxu_merge_tb.sv
// Unit testbench for the merge node
// ============================================================================

module rxu_merge_tb;

  import rxu_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // +corrupt flips one source record after the expected order is built, so
  // a working bench must report a mismatch.
  int unsigned seed;
  int          passes;
  bit          corrupt;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 400;
    end
    corrupt = $test$plusargs("corrupt");
  end

  // --------------------------------------------------------------------------
  // Clock, reset and the unit
  // --------------------------------------------------------------------------
  logic                clk;
  logic                reset;

  logic                pass_start;
  logic [3:0]          run_log;
  logic [8:0]          word_count;
  logic                source_b;
  logic [3:0]          read_valid;
  logic [3:0][7:0]     read_address;
  logic [3:0][63:0]    read_data_a;
  logic [3:0][63:0]    read_data_b;
  logic                out_valid;
  record_t [3:0]       out_records;
  logic                out_last;
  logic                out_ready;
  logic                busy;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  rxu_merge u_merge (
    .clk          (clk),
    .reset        (reset),
    .pass_start   (pass_start),
    .run_log      (run_log),
    .word_count   (word_count),
    .source_b     (source_b),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .out_valid    (out_valid),
    .out_records  (out_records),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .busy         (busy)
  );

  // --------------------------------------------------------------------------
  // Buffers A and B
  // --------------------------------------------------------------------------
  // Same timing as the bank's functional port: a request in cycle c gives
  // data in cycle c+3. Every other cycle returns random data. Both buffers
  // see every request, and the one that source_b does not name returns
  // random data, so the unit must follow source_b as the sequencer drives
  // it, changing on the edge that starts a pass.
  logic [63:0] memory        [4][256];
  logic [3:0]  request_valid [2];
  logic [7:0]  request_address [2][4];
  int          read_count    [4][256];
  int          errors;
  int          active_words;
  bit          checking;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      request_valid[0][bank]   <= read_valid[bank];
      request_address[0][bank] <= read_address[bank];
      request_valid[1][bank]   <= request_valid[0][bank];
      request_address[1][bank] <= request_address[0][bank];
      read_data_a[bank] <= {$urandom, $urandom};
      read_data_b[bank] <= {$urandom, $urandom};
      if (request_valid[1][bank] && !source_b) begin
        read_data_a[bank] <= memory[bank][request_address[1][bank]];
      end
      if (request_valid[1][bank] && source_b) begin
        read_data_b[bank] <= memory[bank][request_address[1][bank]];
      end
    end
  end

  always @(posedge clk) begin
    if (!reset && checking) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_valid[bank]) begin
          if (int'(read_address[bank]) >= active_words) begin
            $display("ERROR bank %0d read address %0d outside %0d words", bank, read_address[bank], active_words);
            errors++;
          end else begin
            read_count[bank][read_address[bank]]++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output checker
  // --------------------------------------------------------------------------
  logic [42:0] expected [$];
  int          beat_index;
  int          beats_expected;
  bit          last_seen;
  longint      cycle;

  longint first_cycle;
  longint last_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pass_start) begin
      first_cycle <= cycle;
    end
    if (out_valid && out_ready && out_last) begin
      last_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    if (!reset && checking && out_valid && out_ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * beat_index + lane >= expected.size()) begin
          $display("ERROR extra beat %0d", beat_index);
          errors++;
        end else if (out_records[lane] != record_t'(expected[4 * beat_index + lane])) begin
          if (errors < 20) begin
            $display("ERROR beat %0d lane %0d got %h expected %h", beat_index, lane, out_records[lane], expected[4 * beat_index + lane]);
          end
          errors++;
        end
      end
      if (out_last != (beat_index == beats_expected - 1)) begin
        $display("ERROR beat %0d out_last %0b", beat_index, out_last);
        errors++;
      end
      if (out_last) begin
        last_seen <= 1'b1;
      end
      beat_index <= beat_index + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Consumer backpressure
  // --------------------------------------------------------------------------
  // Mode 0 is always ready, 1 and 2 are random at 50% and 90%, and 3
  // holds ready low for bursts of up to 12 cycles.
  int ready_mode;
  int stall_left;

  always @(posedge clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom_range(1, 0) == 1);
      2: out_ready <= ($urandom_range(9, 0) != 0);
      default: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          out_ready  <= 1'b0;
        end else if ($urandom_range(15, 0) == 0) begin
          stall_left <= $urandom_range(12, 1);
          out_ready  <= 1'b0;
        end else begin
          out_ready  <= 1'b1;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Block generation
  // --------------------------------------------------------------------------
  // Runs are sorted in place. Data mode 0 uses random keys, 1 narrow keys,
  // 2 one key with random payloads and 3 identical records. Trailing pad
  // records appear in the last run, or in every run.
  logic [42:0] source [1024];

  function automatic logic [42:0] random_record(input int data_mode);
    logic [31:0] key;
    logic [9:0]  payload;
    case (data_mode)
      0: key = $urandom;
      1: key = 32'($urandom_range(3, 0));
      default: key = 32'h5a5a_0001;
    endcase
    payload = (data_mode == 3) ? 10'h155 : 10'($urandom_range(1023, 0));
    return {1'b0, key, payload};
  endfunction

  task automatic build_block(input int log_length, input int words, input int data_mode, input int pad_mode);
    int          records;
    int          length;
    int          run_count;
    int          first;
    int          last;
    int          pads;
    logic [42:0] run [$];

    records   = 4 * words;
    length    = 1 << log_length;
    run_count = (records + length - 1) / length;

    for (int run_index = 0; run_index < run_count; run_index++) begin
      first = run_index * length;
      last  = (first + length < records) ? first + length : records;
      run.delete();
      for (int index = first; index < last; index++) begin
        run.push_back(random_record(data_mode));
      end
      run.sort();
      pads = 0;
      if (pad_mode == 2 || (pad_mode == 1 && run_index == run_count - 1)) begin
        pads = $urandom_range(last - first, 0);
      end
      for (int index = 0; index < pads; index++) begin
        run[last - first - 1 - index] = {COMPARE_WIDTH{1'b1}};
      end
      for (int index = first; index < last; index++) begin
        source[index] = run[index - first];
      end
    end

    for (int index = 0; index < records; index++) begin
      memory[index % 4][index / 4] = record_t'(source[index]);
    end
  endtask

  task automatic build_expected(input int log_length, input int words);
    int records;
    int length;
    int left;
    int left_end;
    int right;
    int right_end;

    records = 4 * words;
    length  = 1 << log_length;
    expected.delete();

    for (int pair_first = 0; pair_first < records; pair_first += 2 * length) begin
      left      = pair_first;
      left_end  = (pair_first + length < records) ? pair_first + length : records;
      right     = left_end;
      right_end = (pair_first + 2 * length < records) ? pair_first + 2 * length : records;
      while (left < left_end || right < right_end) begin
        if (right >= right_end || (left < left_end && source[left] <= source[right])) begin
          expected.push_back(source[left]);
          left++;
        end else begin
          expected.push_back(source[right]);
          right++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------
  function automatic int pick_words(input int log_length);
    int run_words;
    int choice;
    run_words = (1 << log_length) / 4;
    choice = $urandom_range(7, 0);
    case (choice)
      0: return 1;
      1: return 256;
      2: return (run_words < 256) ? $urandom_range(run_words, 1) : $urandom_range(255, 1);
      3: return (2 * run_words <= 256) ? 2 * run_words * $urandom_range(256 / (2 * run_words), 1) : 256;
      4: return (3 * run_words <= 256) ? 3 * run_words : $urandom_range(255, 129);
      default: return $urandom_range(256, 1);
    endcase
  endfunction

  int     pass_index;
  int     pass_log_length;
  int     pass_words;
  int     pass_data_mode;
  int     pass_pad_mode;
  longint start_cycle;
  int     pass_cycles;
  int     ready_overhead_max;
  int     ready_overhead_min;
  int     ready_passes;
  int     reset_cycles;

  task automatic run_pass(input int log_length, input int words, input int data_mode, input int pad_mode);
    longint limit;

    build_block(log_length, words, data_mode, pad_mode);
    build_expected(log_length, words);
    if (corrupt && pass_index == passes / 2) begin
      memory[1][0][3] = ~memory[1][0][3];
    end

    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        read_count[bank][address] = 0;
      end
    end
    beat_index     = 0;
    beats_expected = words;
    last_seen      = 1'b0;
    active_words   = words;

    pass_start <= 1'b1;
    run_log    <= 4'(log_length);
    word_count <= 9'(words);
    @(posedge clk);
    start_cycle = cycle;
    pass_start <= 1'b0;
    run_log    <= 4'($urandom);
    word_count <= 9'($urandom);
    source_b   <= 1'($urandom);
    @(posedge clk);

    limit = 40 * words + 400;
    while (busy && cycle - start_cycle < limit) begin
      @(posedge clk);
    end
    // Count the pass_start cycle and the cycle of the last pop.
    pass_cycles = int'(last_cycle - first_cycle) + 1;
    if (busy) begin
      $display("ERROR pass %0d timed out after %0d cycles", pass_index, limit);
      errors++;
    end
    if (!last_seen || beat_index != words) begin
      $display("ERROR pass %0d ended after %0d of %0d beats", pass_index, beat_index, words);
      errors++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < words; address++) begin
        if (read_count[bank][address] != 1) begin
          $display("ERROR pass %0d bank %0d address %0d read %0d times", pass_index, bank, address, read_count[bank][address]);
          errors++;
        end
      end
    end

    $display("pass %4d run_log %0d word_count %3d data %0d pad %0d ready %0d cycles %4d overhead %3d",
             pass_index, log_length, words, data_mode, pad_mode, ready_mode, pass_cycles, pass_cycles - words);
    if (ready_mode == 0) begin
      ready_passes++;
      if (pass_cycles - words > ready_overhead_max) begin
        ready_overhead_max = pass_cycles - words;
      end
      if (pass_cycles - words < ready_overhead_min) begin
        ready_overhead_min = pass_cycles - words;
      end
    end
  endtask

  initial begin
    void'($urandom(seed));
    errors             = 0;
    ready_mode         = 0;
    ready_overhead_max = 0;
    ready_overhead_min = 1 << 30;
    ready_passes       = 0;
    active_words       = 0;
    checking           = 1'b1;
    cycle              = 0;
    stall_left         = 0;
    reset              = 1'b1;
    source_b           = 1'b0;
    pass_start         = 1'b0;
    run_log            = 4'd2;
    word_count         = 9'd1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);

    for (pass_index = 0; pass_index < passes; pass_index++) begin
      pass_log_length = 2 + (pass_index % 8);
      pass_words      = pick_words(pass_log_length);
      pass_data_mode  = $urandom_range(3, 0);
      pass_pad_mode   = $urandom_range(2, 0);
      ready_mode      = (pass_index < passes / 4) ? 0 : $urandom_range(3, 0);
      run_pass(pass_log_length, pass_words, pass_data_mode, pass_pad_mode);
      repeat ($urandom_range(2, 0)) @(posedge clk);

      // Reset in the middle of a pass and check the next pass, once for
      // three cycles and once for one. The reset is raised while the select
      // loop advances, so a beat is entering the half-cleaner.
      if (pass_index == passes / 3 || pass_index == 2 * passes / 3) begin
        reset_cycles = (pass_index == passes / 3) ? 3 : 1;
        ready_mode   = 0;
        checking     = 1'b0;
        build_block(5, 200, 0, 0);
        pass_start <= 1'b1;
        run_log    <= 4'd5;
        word_count <= 9'd200;
        @(posedge clk);
        pass_start <= 1'b0;
        repeat (60) @(posedge clk);
        while (!u_merge.advance) begin
          @(posedge clk);
        end
        reset    <= 1'b1;
        source_b <= 1'b0;
        repeat (reset_cycles) @(posedge clk);
        reset <= 1'b0;
        repeat (8) begin
          @(posedge clk);
          if (busy || out_valid) begin
            $display("ERROR busy or out_valid after a %0d-cycle reset", reset_cycles);
            errors++;
          end
        end
        checking = 1'b1;
      end
    end

    $display("SUMMARY passes %0d always-ready passes %0d overhead min %0d max %0d cycles",
             passes, ready_passes, ready_overhead_min, ready_overhead_max);
    if (errors != 0) begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "merge unit bench failed");
    end
    $display("OK merge unit bench");
    $finish;
  end

endmodule
