// ============================================================================
// rxu_presort_tb.sv
// Unit testbench for the presorter
// ============================================================================

`timescale 1ns / 1ps

module rxu_presort_tb;
  import rxu_pkg::*;

  // Block sizes of the specification, which the package no longer carries
  localparam int      MAX_EDGES  = 512;
  localparam int      BANK_WORDS = 256;
  localparam record_t PAD_RECORD = record_t'({COMPARE_WIDTH{1'b1}});

  localparam int READ_LATENCY = 3;

  logic                              clk = 1'b0;
  logic                              reset;
  logic                              id_pass_start;
  logic                              csr_pass_start;
  logic [EDGE_WIDTH-1:0]             edge_count;
  logic                              busy;
  logic [8:0]                        word_count;
  logic                              rec_valid;
  record_t [LANES-1:0]               rec_records;
  logic [2:0]                        rec_count;
  logic                              rec_last;
  logic                              rec_ready;
  logic                              write_valid;
  logic [ADDR_WIDTH-1:0]             write_address;
  record_t [BANKS-1:0]               write_data;
  logic                              read_valid;
  logic [ADDR_WIDTH-1:0]             read_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  read_data;

  always #0.5 clk = ~clk;

  rxu_presort #(.READ_LATENCY(READ_LATENCY)) dut (.*);

  typedef logic [COMPARE_WIDTH-1:0] key_t;

  int          errors;
  bit          break_check;
  record_t     buffer_a [BANKS][BANK_WORDS];
  logic [63:0] buffer_c [BANKS][BANK_WORDS];
  int          writes_seen;
  int          expected_address;
  int          cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  logic [ADDR_WIDTH-1:0]  read_pipe [READ_LATENCY];
  logic                   read_pipe_valid [READ_LATENCY];

  always @(posedge clk) begin
    if (!reset && write_valid) begin
      if (busy !== 1'b1) begin
        fail("write after busy fell");
      end
      if (write_address !== ADDR_WIDTH'(expected_address)) begin
        fail($sformatf("write address %0d, expected %0d", write_address, expected_address));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        buffer_a[bank][write_address] = write_data[bank];
      end
      expected_address++;
      writes_seen++;
    end
  end

  // Read data is driven only in the 3rd cycle after the request, noise otherwise
  always @(posedge clk) begin
    read_pipe_valid[0] <= read_valid;
    read_pipe[0]       <= read_address;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      read_pipe_valid[stage] <= read_pipe_valid[stage - 1];
      read_pipe[stage]       <= read_pipe[stage - 1];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_data[bank] = read_pipe_valid[READ_LATENCY-1]
                        ? buffer_c[bank][read_pipe[READ_LATENCY-1]]
                        : {$urandom(), $urandom()};
    end
  end

  // ---------------------------------------------------------------------------
  // Expected runs
  // ---------------------------------------------------------------------------
  key_t  records [$];

  function automatic key_t pad();
    return '1;
  endfunction

  task automatic check_runs(input string phase);
    key_t run [$];
    key_t got;
    int   total;
    int   run_count;
    if ($test$plusargs("verbose")) begin
      $display("%0t %s", $time, phase);
    end
    total     = records.size();
    run_count = (total + PRESORT_RUN - 1) / PRESORT_RUN;
    if (word_count !== 9'(run_count * PRESORT_RUN / LANES)) begin
      fail($sformatf("%s word count %0d, expected %0d", phase, word_count,
                     run_count * PRESORT_RUN / LANES));
    end
    for (int index = total; index < run_count * PRESORT_RUN; index++) begin
      records.push_back(pad());
    end
    for (int number = 0; number < run_count; number++) begin
      run.delete();
      for (int position = 0; position < PRESORT_RUN; position++) begin
        run.push_back(records[number * PRESORT_RUN + position]);
      end
      run.sort();
      if (break_check && number == 1) begin
        run[0] = ~run[0];
      end
      for (int position = 0; position < PRESORT_RUN; position++) begin
        int record_index;
        record_index = number * PRESORT_RUN + position;
        got = key_t'(buffer_a[record_index % BANKS][record_index / BANKS]);
        if (got !== run[position]) begin
          fail($sformatf("%s run %0d position %0d: %h, expected %h", phase, number, position,
                         got, run[position]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // ID phase driver
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge, so every handshake is decided by values
  // that are stable at the rising edge.
  task automatic id_pass(input int edges, input int key_range, input bit gapless = 0);
    int beats;
    int present;
    bit taken;
    int started;
    beats = (edges + 1) / 2;
    records.delete();
    expected_address = 0;
    @(negedge clk);
    id_pass_start = 1'b1;
    started       = cycle;
    @(negedge clk);
    id_pass_start = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      present = (beat == beats - 1 && edges % 2 == 1) ? 2 : 4;
      while (!gapless && $urandom_range(3) == 0) begin
        rec_valid = 1'b0;
        @(negedge clk);
      end
      rec_valid = 1'b1;
      rec_count = 3'(present);
      rec_last  = beat == beats - 1;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] key;
        key = (key_range == 0) ? $urandom() : $urandom_range(key_range);
        rec_records[lane] = make_record(key, SLOT_WIDTH'(4 * beat + lane));
        if (lane < present) begin
          records.push_back(key_t'(make_record(key, SLOT_WIDTH'(4 * beat + lane))));
        end
      end
      // rec_ready depends on rec_last, so it is read after the inputs settle
      do begin
        #0.1;
        taken = rec_ready;
        @(negedge clk);
      end while (!taken);
    end
    rec_valid = 1'b0;
    wait_idle();
    if (gapless) begin
      $display("CYCLES ID presort %0d edges: %0d", edges, cycle - started);
    end
    check_runs($sformatf("ID %0d edges", edges));
  endtask

  // ---------------------------------------------------------------------------
  // CSR phase driver
  // ---------------------------------------------------------------------------
  task automatic csr_pass(input int edges, input int nodes);
    logic [SLOT_WIDTH-1:0] local_id [2 * MAX_EDGES];
    int started;
    records.delete();
    expected_address = 0;
    for (int slot = 0; slot < 2 * MAX_EDGES; slot++) begin
      local_id[slot] = SLOT_WIDTH'($urandom_range(nodes - 1));
      buffer_c[(slot % 4) ^ ((slot / 4) % 4)][slot / 4] = {$urandom(), 22'($urandom()), local_id[slot]};
    end
    for (int index = 0; index < edges; index++) begin
      records.push_back(key_t'(make_record(ID_WIDTH'(local_id[2 * index + 1]),
                                           local_id[2 * index])));
    end
    @(negedge clk);
    csr_pass_start = 1'b1;
    started        = cycle;
    edge_count     = EDGE_WIDTH'(edges);
    @(negedge clk);
    csr_pass_start = 1'b0;
    edge_count     = '0;
    wait_idle();
    if (edges == MAX_EDGES) begin
      $display("CYCLES CSR presort %0d edges: %0d", edges, cycle - started);
    end
    check_runs($sformatf("CSR %0d edges", edges));
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
  endtask

  // Reads stay inside the words that hold the block's edges
  int read_limit;
  always @(posedge clk) begin
    if (!reset && read_valid && int'(read_address) >= read_limit) begin
      fail($sformatf("read of word %0d", read_address));
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  int id_sizes  [$] = '{1, 2, 3, 4, 5, 7, 8, 9, 16, 17, 255, 511, 512};
  int csr_sizes [$] = '{1, 2, 3, 4, 5, 6, 8, 15, 16, 17, 257, 511, 512};

  initial begin
    break_check    = $test$plusargs("break");
    reset          = 1'b1;
    id_pass_start  = 1'b0;
    csr_pass_start = 1'b0;
    rec_valid      = 1'b0;
    edge_count     = '0;
    read_limit     = BANK_WORDS;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    foreach (id_sizes[index]) begin
      id_pass(id_sizes[index], 0);
      id_pass(id_sizes[index], 3);
    end
    repeat (20) begin
      id_pass($urandom_range(1, 512), $urandom_range(0, 1) * 40);
    end
    id_pass(MAX_EDGES, 0, 1);
    id_pass(MAX_EDGES - 1, 0, 1);
    foreach (csr_sizes[index]) begin
      read_limit = (csr_sizes[index] + 1) / 2;
      csr_pass(csr_sizes[index], 1024);
      csr_pass(csr_sizes[index], 2);
    end
    repeat (20) begin
      int edges;
      edges      = $urandom_range(1, 512);
      read_limit = (edges + 1) / 2;
      csr_pass(edges, $urandom_range(1, 1024));
    end

    if (errors == 0) begin
      $display("PASS rxu_presort PRESORT_RUN %0d, %0d words written", PRESORT_RUN, writes_seen);
      $finish;
    end else begin
      $fatal(1, "FAIL rxu_presort %0d errors", errors);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL rxu_presort timeout");
  end

endmodule
