// ============================================================================
// rxu_csr_tb.sv
// Unit testbench for the CSR emitter
// ============================================================================

`timescale 1ns / 1ps

module rxu_csr_tb;
  import rxu_pkg::*;

  // Block sizes of the specification, which the package no longer carries
  localparam int      MAX_EDGES  = 512;
  localparam int      BANK_WORDS = 256;
  localparam record_t PAD_RECORD = record_t'({COMPARE_WIDTH{1'b1}});

  localparam int READ_LATENCY = 3;

  logic                              clk = 1'b0;
  logic                              reset;
  logic                              pass_start;
  logic [NODE_WIDTH-1:0]             node_count;
  logic                              busy;
  logic                              merge_valid;
  record_t [LANES-1:0]               merge_records;
  logic                              merge_last;
  logic                              merge_ready;
  logic                              csr_out_tvalid;
  logic                              csr_out_tready;
  logic [127:0]                      csr_out_tdata;
  logic [15:0]                       csr_out_tkeep;
  logic                              csr_out_tlast;
  logic                              csr_out_tuser;
  logic [BANKS-1:0]                  write_valid;
  logic [ADDR_WIDTH-1:0]             write_address;
  logic [WORD_WIDTH-1:0]             write_data;
  logic [BANKS-1:0]                  read_valid;
  logic [ADDR_WIDTH-1:0]             read_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  read_data;

  always #0.5 clk = ~clk;

  rxu_csr #(.READ_LATENCY(READ_LATENCY)) dut (.*);

  int          errors;
  bit          break_check;
  int          cycle;
  logic [63:0] buffer_c [BANKS][BANK_WORDS];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Buffer C, read data only in the 3rd cycle after the request
  // ---------------------------------------------------------------------------
  logic [ADDR_WIDTH-1:0]  read_pipe       [READ_LATENCY];
  logic [BANKS-1:0]       read_pipe_valid [READ_LATENCY];

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset && write_valid[bank] && read_valid[bank]) begin
        fail("read and write on one bank");
      end
      if (!reset && write_valid[bank]) begin
        buffer_c[bank][write_address] = write_data;
      end
    end
    if (!reset && $countones(write_valid) > 1) begin
      fail("column write to more than one bank");
    end
    read_pipe_valid[0] <= read_valid;
    read_pipe[0]       <= read_address;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      read_pipe_valid[stage] <= read_pipe_valid[stage - 1];
      read_pipe[stage]       <= read_pipe[stage - 1];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_data[bank] = read_pipe_valid[READ_LATENCY-1][bank]
                        ? buffer_c[bank][read_pipe[READ_LATENCY-1]]
                        : {$urandom(), $urandom()};
    end
  end

  // ---------------------------------------------------------------------------
  // CSR sink
  // ---------------------------------------------------------------------------
  int           row_pointer [$];
  int           column [$];
  int           received;
  int           beats_seen;
  bit           stream_done;
  int           ready_mode;
  logic [145:0] stalled_beat;
  bit           stalled_before;

  always @(negedge clk) begin
    case (ready_mode)
      0:       csr_out_tready = 1'b1;
      1:       csr_out_tready = $urandom_range(9) < 5;
      default: csr_out_tready = (cycle % 50) > 40;
    endcase
  end

  always @(posedge clk) begin
    logic [127:0] data;
    logic [15:0]  keep;
    int           present;
    int           first;
    int           total;
    bit           columns;
    if (!reset && csr_out_tvalid) begin
      if (stalled_before
          && stalled_beat !== {csr_out_tuser, csr_out_tlast, csr_out_tkeep, csr_out_tdata}) begin
        fail("CSR beat changed while stalled");
      end
      stalled_before = !csr_out_tready;
      stalled_beat   = {csr_out_tuser, csr_out_tlast, csr_out_tkeep, csr_out_tdata};
    end else begin
      stalled_before = 1'b0;
    end
    if (!reset && csr_out_tvalid && csr_out_tready) begin
      columns = received >= row_pointer.size();
      first   = columns ? received - row_pointer.size() : received;
      total   = columns ? column.size() : row_pointer.size();
      data    = '0;
      keep    = '0;
      present = 0;
      for (int entry = 0; entry < 8 && first + entry < total; entry++) begin
        data[16 * entry +: 16] = 16'(columns ? column[first + entry] : row_pointer[first + entry]);
        keep[2 * entry +: 2]   = 2'b11;
        present++;
      end
      if (break_check && received == 8) begin
        data[3] = !data[3];
      end
      if (stream_done) begin
        fail("CSR beat after the column packet");
      end
      if (csr_out_tuser !== columns) begin
        fail($sformatf("tuser %0d at entry %0d", csr_out_tuser, received));
      end
      if (csr_out_tdata !== data || csr_out_tkeep !== keep) begin
        fail($sformatf("%s beat at %0d: %h keep %h, expected %h keep %h",
                       columns ? "column" : "row pointer", first, csr_out_tdata, csr_out_tkeep,
                       data, keep));
      end
      if (csr_out_tlast !== (first + 8 >= total)) begin
        fail($sformatf("tlast at entry %0d", received));
      end
      stream_done = columns && csr_out_tlast;
      received += present;
      beats_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge output driver
  `include "merge_source.svh"

  // ---------------------------------------------------------------------------
  // Destination modes: 0 random, 1 sparse (gaps of 13), 2 only the lowest
  // destinations (long trailing run), 3 one destination
  task automatic csr_pass(input int edges, input int nodes, input int mode, input int valid_percent);
    record_t stream [$];
    int      beats;
    int      started;
    int      destination;
    int      source;
    int      edges_below;
    int      waits;

    beats = ((edges + PRESORT_RUN - 1) / PRESORT_RUN) * PRESORT_RUN / LANES;
    for (int index = 0; index < edges; index++) begin
      case (mode)
        0:       destination = $urandom_range(nodes - 1);
        1:       destination = ($urandom_range(nodes - 1) / 13) * 13;
        2:       destination = $urandom_range((nodes - 1) / 16);
        default: destination = nodes / 2;
      endcase
      source = $urandom_range(nodes - 1);
      stream.push_back(make_record(ID_WIDTH'(destination), SLOT_WIDTH'(source)));
    end
    stream.sort() with (item[COMPARE_WIDTH-1:0]);

    row_pointer.delete();
    column.delete();
    edges_below = 0;
    for (int row = 0; row <= nodes; row++) begin
      while (edges_below < edges && int'(stream[edges_below][KEY_LSB +: ID_WIDTH]) < row) begin
        edges_below++;
      end
      row_pointer.push_back(edges_below);
    end
    foreach (stream[index]) begin
      column.push_back(int'(stream[index][SLOT_WIDTH-1:0]));
    end
    while (stream.size() < beats * LANES) begin
      stream.push_back(PAD_RECORD);
    end
    received    = 0;
    beats_seen  = 0;
    stream_done = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        buffer_c[bank][word] = {$urandom(), $urandom()};
      end
    end

    @(negedge clk);
    pass_start = 1'b1;
    node_count = NODE_WIDTH'(nodes);
    @(negedge clk);
    pass_start = 1'b0;
    started    = cycle;
    send_merge_stream(stream, beats, valid_percent, waits);

    while (busy) begin
      @(negedge clk);
    end
    if ($test$plusargs("verbose")) begin
      $display("CYCLES csr %0d edges %0d nodes mode %0d: %0d merge beats, %0d stream beats in %0d cycles",
               edges, nodes, mode, beats, beats_seen, cycle - started);
    end
    if (!stream_done || received != row_pointer.size() + column.size()) begin
      fail($sformatf("stream incomplete when busy fell, %0d of %0d entries", received,
                     row_pointer.size() + column.size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    break_check = $test$plusargs("break");
    reset       = 1'b1;
    pass_start  = 1'b0;
    merge_valid = 1'b0;
    merge_last  = 1'b0;
    node_count  = '0;
    ready_mode  = 0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    csr_pass(1, 1, 0, 80);
    csr_pass(1, 2, 3, 80);
    csr_pass(3, 7, 0, 80);
    csr_pass(4, 8, 0, 80);
    csr_pass(8, 15, 1, 80);
    csr_pass(9, 16, 0, 80);
    csr_pass(5, 1024, 2, 80);
    csr_pass(512, 1024, 0, 80);
    csr_pass(512, 1024, 1, 80);
    csr_pass(512, 1024, 2, 80);
    csr_pass(512, 1024, 3, 80);
    csr_pass(512, 3, 0, 80);
    csr_pass(100, 200, 1, 80);
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = mode;
      repeat (8) begin
        csr_pass($urandom_range(1, 512), $urandom_range(1, 1024), $urandom_range(3),
                 $urandom_range(30, 100));
      end
    end

    // Throughput with a ready sink
    ready_mode = 0;
    csr_pass(512, 1024, 0, 100);
    csr_pass(512, 1024, 1, 100);
    csr_pass(512, 600, 0, 100);

    if (errors == 0) begin
      $display("PASS rxu_csr");
      $finish;
    end else begin
      $fatal(1, "FAIL rxu_csr %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL rxu_csr timeout");
  end

endmodule
