// ============================================================================
// rxu_clocks_tb.sv
// Unit testbench of the clock muxes and gates
// ============================================================================

`timescale 1ps/1ps

module rxu_clocks_tb;

  localparam int OUTPUTS      = 7;
  localparam int SHIFT_PULSE  = 1250;
  localparam int SCAN_GAP     = 10000;
  localparam int SETTLE       = 12000;
  localparam int SHIFT_ROUNDS = 7;

  int errors = 0;
  bit break_check;

  task automatic fail_check(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic       core_clk        = 1'b0;
  logic       reg_clk         = 1'b0;
  logic       test_clk        = 1'b0;
  logic       test_mode       = 1'b0;
  logic       scan_en         = 1'b0;
  logic       core_reset      = 1'b1;
  logic       datapath_enable = 1'b0;
  logic       core_aon_clock;
  logic       core_dp_clock;
  logic [3:0] core_dp_band_clock;
  logic       reg_clock;

  rxu_clocks u_dut (
    .core_clk           (core_clk),
    .reg_clk            (reg_clk),
    .test_clk           (test_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .datapath_enable    (datapath_enable),
    .core_aon_clock     (core_aon_clock),
    .core_dp_clock      (core_dp_clock),
    .core_dp_band_clock (core_dp_band_clock),
    .reg_clock          (reg_clock)
  );

  // ==========================================================================
  // Expected source of each output
  // ==========================================================================

  // SLOT means the test_clk pulses of the output's own shift slot only. The
  // always-on and register outputs are group 0 of their branches, so they
  // are checked against slot 0 in shift.
  typedef enum {STILL, CORE, REG, TEST, SLOT} source_t;

  const source_t timed [4] = '{CORE, REG, TEST, SLOT};

  logic [OUTPUTS-1:0] observed;
  assign observed = {reg_clock, core_aon_clock, core_dp_clock, core_dp_band_clock};

  const string name  [OUTPUTS] = '{"core_dp_band_clock[0]", "core_dp_band_clock[1]",
                                   "core_dp_band_clock[2]", "core_dp_band_clock[3]",
                                   "core_dp_clock", "core_aon_clock", "reg_clock"};
  const int    group [OUTPUTS] = '{0, 1, 2, 3, 0, 0, 0};

  source_t expected [OUTPUTS];
  bit      checking = 1'b0;
  longint  core_edge_time = -1;
  longint  reg_edge_time  = -1;
  longint  test_edge_time = -1;
  int      slot;
  int      shift_pulses;
  int      level_checks [5];
  int      slot_rises [OUTPUTS];

  task automatic expect_all(input source_t datapath, input source_t aon, input source_t register);
    for (int index = 0; index < 5; index++) begin
      expected[index] = datapath;
    end
    expected[5] = aon;
    expected[6] = register;
  endtask

  function automatic longint source_edge_time(input source_t source);
    case (source)
      CORE:       return core_edge_time;
      REG:        return reg_edge_time;
      TEST, SLOT: return test_edge_time;
      default:    return -1;
    endcase
  endfunction

  // Level of every output that follows the given clock, 1 ps after its edge
  task automatic check_levels(input source_t source, input logic level);
    logic want;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!checking || (expected[index] != source && !(source == TEST && expected[index] == SLOT))) begin
        continue;
      end
      want = level;
      if (expected[index] == SLOT) begin
        want = level && slot == group[index];
        if (break_check && shift_pulses == 6 && index == 2) begin
          want = !want;
        end
      end
      level_checks[expected[index]]++;
      if (observed[index] !== want) begin
        fail_check($sformatf("%s is %b, expected %b (slot %0d)", name[index], observed[index],
                             want, slot));
      end
    end
  endtask

  // Edges at any other time
  for (genvar index = 0; index < OUTPUTS; index++) begin : g_edge_monitor
    always @(observed[index]) begin
      if (checking && $time != source_edge_time(expected[index])) begin
        fail_check($sformatf("%s edge with expected source %s", name[index],
                             expected[index].name()));
      end
    end

    always @(posedge observed[index]) begin
      if (checking && expected[index] == SLOT) begin
        slot_rises[index]++;
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    forever begin
      #453;
      core_edge_time = $time;
      core_clk = 1'b1;
      #1 check_levels(CORE, 1'b1);
      #454;
      core_edge_time = $time;
      core_clk = 1'b0;
      #1 check_levels(CORE, 1'b0);
    end
  end

  initial begin
    forever begin
      #2499;
      reg_edge_time = $time;
      reg_clk = !reg_clk;
      #1 check_levels(REG, reg_clk);
    end
  end

  // test_clk runs only in bursts, 400 MHz within each, low phase first
  task automatic test_pulses(input int count);
    for (int pulse = 0; pulse < count; pulse++) begin
      #(SHIFT_PULSE);
      slot = scan_en ? shift_pulses % 4 : 0;
      test_edge_time = $time;
      test_clk = 1'b1;
      #1 check_levels(TEST, 1'b1);
      #(SHIFT_PULSE - 1);
      test_edge_time = $time;
      test_clk = 1'b0;
      #1 check_levels(TEST, 1'b0);
      if (scan_en) begin
        shift_pulses++;
      end
    end
  endtask

  // scan_en changes only inside a quiet test_clk gap
  task automatic set_scan_enable(input logic value);
    #(SCAN_GAP);
    scan_en = value;
    shift_pulses = 0;
    #(SCAN_GAP);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  // Changes in functional mode are made with checks off, at a falling core
  // clock edge, and checks resume once every gate has taken its new enable.
  task automatic functional_change(input logic reset_value, input logic enable_value);
    checking = 1'b0;
    @(negedge core_clk);
    core_reset      = reset_value;
    datapath_enable = enable_value;
    #(SETTLE);
    checking = 1'b1;
  endtask

  // Changes as a core clock flop makes them, just after the rising edge. The
  // datapath bands must follow from the next rising edge, all in the same
  // cycle and without a short pulse, so checks stay on.
  task automatic flop_change(input logic reset_value, input logic enable_value,
                             input source_t datapath);
    @(posedge core_clk);
    #40;
    core_reset      = reset_value;
    datapath_enable = enable_value;
    @(negedge core_clk);
    #2;
    expect_all(datapath, CORE, REG);
    repeat (3) @(posedge core_clk);
  endtask

  task automatic shift_rounds(input int rounds);
    set_scan_enable(1'b1);
    expect_all(SLOT, SLOT, SLOT);
    test_pulses(4 * rounds);
    set_scan_enable(1'b0);
  endtask

  initial begin
    break_check = $test$plusargs("break");
    expect_all(STILL, STILL, STILL);

    // ---------------------------------------------------------------------
    // Power-up with test_clk still
    // ---------------------------------------------------------------------

    // Only test_clk clocks the slot counter, so it keeps its power-up value
    // until the first test_clk edge. Each value is set in turn, and every
    // functional clock must run whatever the counter holds.
    for (int value = 0; value < 4; value++) begin
      u_dut.slot_q = 2'(value);
      expect_all(CORE, CORE, REG);
      functional_change(1'b1, 1'b0);
      #20000;
      expect_all(STILL, CORE, REG);
      functional_change(1'b0, 1'b0);
      #20000;
    end

    // ---------------------------------------------------------------------
    // Functional mode
    // ---------------------------------------------------------------------

    // Slot counter cleared under core reset
    test_pulses(4);

    expect_all(CORE, CORE, REG);
    functional_change(1'b1, 1'b0);
    #40000;

    expect_all(STILL, CORE, REG);
    functional_change(1'b0, 1'b0);
    #40000;

    expect_all(CORE, CORE, REG);
    functional_change(1'b0, 1'b1);
    #40000;

    expect_all(STILL, CORE, REG);
    functional_change(1'b0, 1'b0);
    test_pulses(8);
    #20000;

    // Gate response to enables from core clock flops
    flop_change(1'b0, 1'b1, CORE);
    flop_change(1'b0, 1'b0, STILL);
    flop_change(1'b1, 1'b0, CORE);
    flop_change(1'b0, 1'b0, STILL);
    flop_change(1'b1, 1'b1, CORE);
    flop_change(1'b0, 1'b1, CORE);
    flop_change(1'b0, 1'b0, STILL);
    #20000;

    // ---------------------------------------------------------------------
    // Test modes
    // ---------------------------------------------------------------------
    checking = 1'b0;
    test_mode = 1'b1;
    #(SETTLE);
    expect_all(TEST, TEST, TEST);
    datapath_enable = 1'b1;
    checking = 1'b1;

    // capture
    test_pulses(4);
    expect_all(STILL, TEST, TEST);
    datapath_enable = 1'b0;
    test_pulses(4);
    expect_all(TEST, TEST, TEST);
    core_reset = 1'b1;
    test_pulses(4);
    core_reset = 1'b0;

    // shift with the datapath enable low, then capture and shift again
    shift_rounds(3);
    expect_all(TEST, TEST, TEST);
    datapath_enable = 1'b1;
    test_pulses(3);
    shift_rounds(4);
    checking = 1'b0;

    // ---------------------------------------------------------------------
    // Coverage of the checks
    // ---------------------------------------------------------------------
    for (int index = 0; index < OUTPUTS; index++) begin
      if (slot_rises[index] != SHIFT_ROUNDS) begin
        fail_check($sformatf("%s rose %0d times in shift, expected %0d", name[index],
                             slot_rises[index], SHIFT_ROUNDS));
      end
    end
    foreach (timed[index]) begin
      if (level_checks[timed[index]] < 20) begin
        fail_check($sformatf("only %0d level checks against %s", level_checks[timed[index]],
                             timed[index].name()));
      end
    end

    $display("rxu_clocks_tb: %0d core, %0d reg, %0d test, %0d slot level checks, %0d errors",
             level_checks[CORE], level_checks[REG], level_checks[TEST], level_checks[SLOT], errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd2_000_000);
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
