// ============================================================================
// rxu_bank_tb.sv
// Unit testbench of one SRAM bank and its BIST
// ============================================================================

`timescale 1ps/1ps

module rxu_bank_tb;

  localparam int READ_LATENCY = 3;
  localparam int MARCH_CYCLES = 5120;

  // Start cycle, March operations, then the engine's drain of its reads
  localparam int RUN_CYCLES   = 1 + MARCH_CYCLES + READ_LATENCY + 2;

  int errors = 0;

  task automatic fail_check(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ==========================================================================
  // Clocks, reset, device under test
  // ==========================================================================

  // The bench runs on the always-on clock. The bank's own clock passes a gate
  // with the datapath enable of the core, open while enabled or in reset.
  logic clock           = 1'b0;
  logic reset           = 1'b1;
  logic datapath_enable = 1'b1;
  logic datapath_clock;

  initial begin
    forever begin
      #454 clock = 1'b1;
      #455 clock = 1'b0;
    end
  end

  logic        request_valid   = 1'b0;
  logic        request_write   = 1'b0;
  logic [7:0]  request_address = 8'd0;
  logic [63:0] request_data    = 64'd0;
  logic [63:0] read_data;
  logic        bist_start      = 1'b0;
  logic        bist_inject     = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;

  rxu_icg u_datapath_gate (
    .clock       (clock),
    .enable      (datapath_enable || reset),
    .test_enable (1'b0),
    .gated_clock (datapath_clock)
  );

  rxu_bank u_dut (
    .clock           (datapath_clock),
    .band_clock      (datapath_clock),
    .aon_clock       (clock),
    .reset           (reset),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // ==========================================================================
  // Functional port
  // ==========================================================================

  // Inputs are driven and outputs sampled at the falling edge, so cycle k is
  // the cycle that ends with the k-th rising edge after the drive.
  logic [63:0] reference [256];
  bit          expect_valid [READ_LATENCY];
  logic [63:0] expect_data  [READ_LATENCY];
  int          reads_checked = 0;

  task automatic cycle(input bit valid, input bit write, input logic [7:0] address,
                       input logic [63:0] data);
    @(negedge clock);

    // read issued READ_LATENCY cycles ago
    if (expect_valid[READ_LATENCY - 1]) begin
      reads_checked++;
      if (read_data !== expect_data[READ_LATENCY - 1]) begin
        fail_check($sformatf("read data %h, expected %h", read_data, expect_data[READ_LATENCY - 1]));
      end
    end
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      expect_valid[stage] = expect_valid[stage - 1];
      expect_data[stage]  = expect_data[stage - 1];
    end

    request_valid   <= valid;
    request_write   <= write;
    request_address <= address;
    request_data    <= data;
    expect_valid[0] = valid && !write;
    expect_data[0]  = reference[address];
    if (valid && write) begin
      reference[address] = data;
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // ==========================================================================
  // BIST run
  // ==========================================================================

  // As in the core, the start comes with the edge that opens the datapath
  // gate, and the gate closes once the run is done.
  task automatic bist_run(input bit inject, input int fault_cycle, input bit restart,
                          input bit expect_fail);
    int cycles;
    @(negedge clock);
    bist_start      <= 1'b1;
    bist_inject     <= inject;
    datapath_enable <= 1'b1;
    @(negedge clock);
    bist_start  <= 1'b0;
    bist_inject <= 1'b0;
    cycles = 1;
    if (!bist_busy) fail_check("BIST not busy after start");
    if (bist_done || bist_fail) fail_check("BIST done or fail not cleared by start");

    while (bist_busy && cycles < 2 * MARCH_CYCLES) begin
      @(negedge clock);
      cycles++;
      // A single bit flip in a word that the running element has not read yet.
      if (cycles == fault_cycle) begin
        u_dut.u_sram.u_macro.mem[200] = u_dut.u_sram.u_macro.mem[200] ^ 64'h0000_0100_0000_0000;
      end
      if (restart && cycles == 1000) begin
        bist_start <= 1'b1;
      end
      if (restart && cycles == 1001) begin
        bist_start <= 1'b0;
      end
    end

    if (cycles != RUN_CYCLES) begin
      fail_check($sformatf("BIST took %0d cycles, expected %0d", cycles, RUN_CYCLES));
    end
    if (!bist_done) fail_check("BIST done not set");
    if (bist_fail != expect_fail) begin
      fail_check($sformatf("BIST fail %b, expected %b", bist_fail, expect_fail));
    end
    datapath_enable <= 1'b0;
    $display("BIST inject %0d fault %0d: %0d cycles, fail %b", inject, fault_cycle, cycles, bist_fail);
  endtask

  // A core reset with the datapath idle, so its gate closes as the reset ends
  task automatic idle_reset(input int cycles);
    @(negedge clock);
    datapath_enable <= 1'b0;
    reset           <= 1'b1;
    repeat (cycles) @(negedge clock);
    reset <= 1'b0;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      expect_valid[stage] = 1'b0;
    end

    repeat (8) @(negedge clock);
    reset <= 1'b0;
    repeat (2) @(negedge clock);
    if (bist_busy || bist_done || bist_fail) fail_check("BIST outputs set after reset");

    // ---------------------------------------------------------------------
    // Fill, then read back to back
    // ---------------------------------------------------------------------
    for (int address = 0; address < 256; address++) begin
      cycle(1'b1, 1'b1, 8'(address), random_word());
    end
    for (int address = 0; address < 256; address++) begin
      cycle(1'b1, 1'b0, 8'(address), 64'd0);
    end

    // ---------------------------------------------------------------------
    // Overwrite, and a read in the cycle after a write
    // ---------------------------------------------------------------------
    for (int index = 0; index < 64; index++) begin
      logic [7:0] address;
      address = 8'($urandom);
      cycle(1'b1, 1'b1, address, 64'hFFFF_FFFF_FFFF_FFFF);
      cycle(1'b1, 1'b1, address, random_word() & 64'h0F0F_0F0F_0F0F_0F0F);
      cycle(1'b1, 1'b0, address, 64'd0);
    end

    // ---------------------------------------------------------------------
    // Random traffic with idle cycles
    // ---------------------------------------------------------------------
    for (int index = 0; index < 3000; index++) begin
      int choice;
      choice = $urandom_range(0, 3);
      unique case (choice)
        0:       cycle(1'b0, 1'b0, 8'($urandom), 64'd0);
        1:       cycle(1'b1, 1'b1, 8'($urandom_range(0, 15)), random_word());
        default: cycle(1'b1, 1'b0, 8'($urandom_range(0, 15)), 64'd0);
      endcase
    end
    repeat (READ_LATENCY + 1) cycle(1'b0, 1'b0, 8'd0, 64'd0);
    $display("functional reads checked: %0d", reads_checked);
    if (reads_checked < 1500) fail_check("too few reads checked");

    // ---------------------------------------------------------------------
    // BIST
    // ---------------------------------------------------------------------
    bist_run(1'b0, 0, 1'b0, 1'b0);
    bist_run(1'b1, 0, 1'b0, 1'b1);
    bist_run(1'b0, 0, 1'b0, 1'b0);
    bist_run(1'b0, 300, 1'b0, 1'b1);
    bist_run(1'b0, 0, 1'b1, 1'b0);

    // BIST in the first cycle after a core reset, and a few cycles later
    for (int wait_cycles = 0; wait_cycles < 3; wait_cycles++) begin
      idle_reset(110);
      repeat (wait_cycles) @(negedge clock);
      if (bist_busy || bist_done || bist_fail) fail_check("BIST outputs set after core reset");
      bist_run(1'b0, 0, 1'b0, 1'b0);
    end
    idle_reset(110);
    bist_run(1'b1, 0, 1'b0, 1'b1);

    // reset in mid-run
    @(negedge clock);
    bist_start      <= 1'b1;
    datapath_enable <= 1'b1;
    @(negedge clock);
    bist_start <= 1'b0;
    repeat (700) @(negedge clock);
    reset <= 1'b1;
    repeat (2) @(negedge clock);
    if (bist_busy || bist_done || bist_fail) fail_check("BIST outputs set after reset in mid-run");
    reset <= 1'b0;

    // functional port works again after BIST
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      expect_valid[stage] = 1'b0;
    end
    for (int address = 0; address < 16; address++) begin
      cycle(1'b1, 1'b1, 8'(address), random_word());
    end
    for (int address = 0; address < 16; address++) begin
      cycle(1'b1, 1'b0, 8'(address), 64'd0);
    end
    repeat (READ_LATENCY + 1) cycle(1'b0, 1'b0, 8'd0, 64'd0);

    $display("rxu_bank_tb: seed %0d, %0d errors", seed, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
