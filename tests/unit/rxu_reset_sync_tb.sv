// ============================================================================
// rxu_reset_sync_tb.sv
// Unit testbench of the reset synchronizer
// ============================================================================

`timescale 1ps/1ps

module rxu_reset_sync_tb;

  localparam int PERIOD = 1000;
  localparam int SKEW   = 250;

  int errors = 0;
  int checks = 0;

  task automatic expect_reset(input logic want, input string when);
    checks++;
    if (reset !== want) begin
      errors++;
      $display("ERROR %0t ps: reset is %b %s, expected %b", $time, reset, when, want);
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic clock     = 1'b0;
  logic reset_n   = 1'b1;
  logic test_mode = 1'b0;
  logic reset;
  bit   clock_on  = 1'b1;

  rxu_reset_sync u_dut (
    .clock     (clock),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  always begin
    #(PERIOD / 2);
    if (clock_on) begin
      clock = !clock;
    end
  end

  // Just after the next rising edge
  task automatic after_edge();
    @(posedge clock);
    #1;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin

    // ---------------------------------------------------------------------
    // Functional mode
    // ---------------------------------------------------------------------

    // Power-up state flushed by two edges
    repeat (2) after_edge();
    expect_reset(1'b0, "after power-up with reset_n high");

    // Asynchronous assert, between edges
    #(SKEW);
    reset_n = 1'b0;
    #1 expect_reset(1'b1, "1 ps after reset_n fell");
    repeat (3) begin
      after_edge();
      expect_reset(1'b1, "with reset_n low");
    end

    // Release on the second edge after reset_n rises
    #(SKEW);
    reset_n = 1'b1;
    #1 expect_reset(1'b1, "1 ps after reset_n rose");
    after_edge();
    expect_reset(1'b1, "one edge after release");
    after_edge();
    expect_reset(1'b0, "two edges after release");

    // A pulse shorter than the clock low phase is stretched the same way
    @(negedge clock);
    #(SKEW);
    reset_n = 1'b0;
    #1 expect_reset(1'b1, "during a short reset_n pulse");
    #(SKEW / 2);
    reset_n = 1'b1;
    after_edge();
    expect_reset(1'b1, "one edge after a short pulse");
    after_edge();
    expect_reset(1'b0, "two edges after a short pulse");

    // ---------------------------------------------------------------------
    // Test modes
    // ---------------------------------------------------------------------

    // The reset port drives the reset directly, with the clock stopped
    @(negedge clock);
    clock_on = 1'b0;
    test_mode = 1'b1;
    #1 expect_reset(1'b0, "in test mode with reset_n high");
    repeat (3) begin
      #(SKEW);
      reset_n = 1'b0;
      #1 expect_reset(1'b1, "in test mode, clock stopped, reset_n low");
      #(SKEW);
      reset_n = 1'b1;
      #1 expect_reset(1'b0, "in test mode, clock stopped, reset_n high");
    end

    // and with the clock running, for a single cycle as well as longer
    clock_on = 1'b1;
    for (int cycles = 1; cycles <= 3; cycles++) begin
      @(negedge clock);
      reset_n = 1'b0;
      #1 expect_reset(1'b1, "in test mode, reset_n low");
      repeat (cycles) begin
        after_edge();
        expect_reset(1'b1, "in test mode, reset_n low over an edge");
      end
      @(negedge clock);
      reset_n = 1'b1;
      #1 expect_reset(1'b0, "in test mode, reset_n high");
      after_edge();
      expect_reset(1'b0, "in test mode, reset_n high over an edge");
    end

    // Leaving test mode with reset_n low keeps the reset until its release
    @(negedge clock);
    reset_n = 1'b0;
    #(SKEW);
    test_mode = 1'b0;
    #1 expect_reset(1'b1, "after leaving test mode with reset_n low");
    after_edge();
    @(negedge clock);
    reset_n = 1'b1;
    after_edge();
    expect_reset(1'b1, "one edge after release from test mode");
    after_edge();
    expect_reset(1'b0, "two edges after release from test mode");

    $display("rxu_reset_sync_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd200_000);
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
