// ============================================================================
// scan_shift_tb.sv
// Gate-level load, capture and unload through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real GAP_NS       = 10.0;
  localparam int  SLOTS        = 4;
  localparam int  CODE_LENGTH  = 15;
  localparam int  MAX_PATTERNS = 64;
  localparam int  REPORT_LIMIT = 20;

  // Ports, pin access and event count, generated from the STIL file
  `include "scan_pins.svh"

  lovebug_rxu dut (.*);

  // Chain map, generated from the chain file
  `include "scan_map.svh"

  // ==========================================================================
  // Settings and counters
  // ==========================================================================
  string                  pattern_file = "patterns.txt";
  string                  event_file = "scan_events.hex";
  int                     pattern_count = 0;
  logic [CODE_LENGTH-1:0] patterns [MAX_PATTERNS];
  logic [71:0]            events [EVENTS];

  logic model    [CHAINS][MAX_FLOPS];
  logic loaded   [CHAINS][MAX_FLOPS];
  logic inputs   [CHAINS][MAX_FLOPS];
  logic captured [CHAINS][MAX_FLOPS];

  logic load_bits [CHAINS];
  logic unload_expected [CHAINS];
  int   load_count [CHAINS];
  int   unload_count [CHAINS];

  int     errors = 0;
  int     reports = 0;
  int     pattern = 0;
  bit     compare = 1'b0;
  int     passes = 0;
  bit     in_pass = 1'b0;
  bit     capturing = 1'b0;
  int     capture_pulses = 0;
  int     load_unloads = 0;
  int     captures = 0;
  longint unload_checked = 0;
  longint unload_unknown = 0;
  longint unload_mismatches = 0;
  longint load_mismatches = 0;
  longint fixed_mismatches = 0;
  longint capture_changed = 0;
  longint capture_held = 0;
  longint capture_mismatches = 0;
  longint shift_periods = 0;

  function automatic void fail(string message);
    errors++;
    if (reports < REPORT_LIMIT) begin
      reports++;
      $display("SCAN ERROR %s (%0.3f ns)", message, $realtime);
    end
  endfunction

  // ==========================================================================
  // Stimulus rules
  // ==========================================================================
  // The test clock must stand still for 10 ns on each side of every scan_en
  // change, and a load or unload must be a whole number of four-slot frames.
  realtime last_clock_edge  = -1000.0;
  realtime last_enable_edge = -1000.0;
  int      shift_edges = 0;

  always @(test_clk) begin
    assert ($realtime - last_enable_edge >= GAP_NS)
    else $error("test_clk edge %0.3f ns after a scan_en change", $realtime - last_enable_edge);
    last_clock_edge = $realtime;
  end

  always @(scan_en) begin
    assert ($realtime - last_clock_edge >= GAP_NS)
    else $error("scan_en change %0.3f ns after a test_clk edge", $realtime - last_clock_edge);
    if (!scan_en) begin
      assert (shift_edges % SLOTS == 0)
      else $error("shift of %0d test periods, not a multiple of %0d", shift_edges, SLOTS);
    end
    shift_edges = 0;
    last_enable_edge = $realtime;
  end

  always @(posedge test_clk) begin
    if (scan_en) begin
      shift_edges++;
      shift_periods++;
    end
    if (capturing) begin
      capture_pulses++;
    end
  end

  // ==========================================================================
  // Shift passes
  // ==========================================================================
  function automatic logic pattern_bit(int pattern, int chain, int flop);
    return patterns[pattern][CODE_LENGTH - 1 - (chain * MAX_FLOPS + flop) % CODE_LENGTH];
  endfunction

  function automatic logic value_of(int code);
    case (code)
      0: return 1'b0;
      1: return 1'b1;
      2: return 1'bz;
      default: return 1'bx;
    endcase
  endfunction

  // Every chain takes exactly one bit and gives exactly one in each pass
  function automatic void close_pass();
    if (!in_pass) begin
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (load_count[chain] != 1 || unload_count[chain] != 1) begin
        fail($sformatf("pass %0d: chain %0d has %0d loads and %0d unloads", passes - 1, chain,
                       load_count[chain], unload_count[chain]));
      end
    end
    in_pass = 1'b0;
  endfunction

  // Each flop passes on the inverse of what it holds, so flop i of a chain
  // ends a load holding the scan_in bit of pass MAX_FLOPS-1-i inverted i
  // times. The bit a pass unloads is taken from the model before it shifts.
  function automatic void open_pass(int frame);
    int flop;
    close_pass();
    if (frame != passes) begin
      fail($sformatf("shift pass %0d arrives as pass %0d", frame, passes));
    end
    flop = MAX_FLOPS - 1 - frame;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unload_expected[chain] = ~model[chain][CHAIN_FLOPS[chain] - 1];
      load_bits[chain] = flop >= 0 && flop < CHAIN_FLOPS[chain] ? pattern_bit(pattern, chain, flop) ^ flop[0]
                                                                : 1'b0;
      for (int index = CHAIN_FLOPS[chain] - 1; index > 0; index--) begin
        model[chain][index] = ~model[chain][index - 1];
      end
      model[chain][0] = load_bits[chain];
      load_count[chain] = 0;
      unload_count[chain] = 0;
    end
    passes++;
    in_pass = 1'b1;
  endfunction

  function automatic void unload(int pin, int chain);
    logic expected = unload_expected[chain];
    unload_count[chain]++;
    if (!compare) begin
      return;
    end
    unload_checked++;
    if ($isunknown(expected)) begin
      unload_unknown++;
    end
    if (read_pin(pin) !== expected) begin
      unload_mismatches++;
      fail($sformatf("chain %0d pass %0d: %s %b, expected %b", chain, passes - 1, pin_name(pin),
                     read_pin(pin), expected));
    end
  endfunction

  task automatic check_load(int pattern);
    read_state(loaded);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < CHAIN_FLOPS[chain]; flop++) begin
        if (loaded[chain][flop] !== pattern_bit(pattern, chain, flop)) begin
          load_mismatches++;
          fail($sformatf("load %0d chain %0d flop %0d holds %b, expected %b", pattern, chain, flop,
                         loaded[chain][flop], pattern_bit(pattern, chain, flop)));
        end
      end
    end
  endtask

  // A flop either takes its D input or, behind a closed clock gate, keeps
  // its loaded value. The captured state is the model for the unload.
  task automatic judge_capture();
    read_state(captured);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < CHAIN_FLOPS[chain]; flop++) begin
        if (captured[chain][flop] === inputs[chain][flop]) begin
          if (captured[chain][flop] !== loaded[chain][flop]) begin
            capture_changed++;
          end
        end else if (captured[chain][flop] === loaded[chain][flop]) begin
          capture_held++;
        end else begin
          capture_mismatches++;
          fail($sformatf("capture chain %0d flop %0d: %b, D was %b, loaded %b", chain, flop,
                         captured[chain][flop], inputs[chain][flop], loaded[chain][flop]));
        end
        model[chain][flop] = captured[chain][flop];
      end
    end
  endtask

  // ==========================================================================
  // Event replay
  // ==========================================================================
  task automatic replay();
    longint      now_ps = 0;
    logic [31:0] at;
    logic [7:0]  operation;
    logic [15:0] pin;
    logic [15:0] argument;
    bit          finished = 1'b0;

    for (int index = 0; index < EVENTS && !finished; index++) begin
      if ($isunknown(events[index])) begin
        fail($sformatf("event %0d of %s is unreadable", index, event_file));
        return;
      end
      {at, operation, pin, argument} = events[index];
      if (at < now_ps) begin
        fail($sformatf("event %0d goes back in time", index));
        return;
      end
      if (at > now_ps) begin
        #(real'(at - now_ps) / 1000.0);
        now_ps = at;
      end

      case (operation)
        OP_DRIVE: drive_pin(pin, value_of(argument));
        OP_EXPECT: begin
          if (read_pin(pin) !== value_of(argument)) begin
            fixed_mismatches++;
            fail($sformatf("%s is %b, expected %b", pin_name(pin), read_pin(pin), value_of(argument)));
          end
        end
        OP_LOAD: begin
          load_count[argument]++;
          drive_pin(pin, load_bits[argument]);
        end
        OP_UNLOAD: unload(pin, argument);
        OP_SHIFT: open_pass(argument);
        OP_SETUP: ;
        OP_LOAD_UNLOAD: begin
          if (argument >= pattern_count) begin
            fail($sformatf("load of pattern %0d, the file has %0d", argument, pattern_count));
          end
          pattern = argument;
          compare = pin[0];
          passes = 0;
        end
        OP_LOAD_UNLOAD_END: begin
          close_pass();
          if (passes != MAX_FLOPS) begin
            fail($sformatf("load_unload of %0d passes, the longest chain has %0d flops", passes, MAX_FLOPS));
          end
          check_load(pattern);
          load_unloads++;
        end
        OP_CAPTURE: begin
          read_state(loaded);
          read_inputs(inputs);
          capture_pulses = 0;
          capturing = 1'b1;
        end
        OP_CAPTURE_END: begin
          capturing = 1'b0;
          if (capture_pulses != 1) begin
            fail($sformatf("capture of %0d test_clk pulses", capture_pulses));
          end
          judge_capture();
          captures++;
        end
        OP_END: finished = 1'b1;
        default: begin
          fail($sformatf("event %0d has operation %0d", index, operation));
          return;
        end
      endcase
    end
    if (!finished) begin
      fail($sformatf("%s ends without its end event", event_file));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("patterns=%s", pattern_file));
    void'($value$plusargs("events=%s", event_file));
    for (int index = 0; index < MAX_PATTERNS; index++) begin
      patterns[index] = 'x;
    end
    $readmemb(pattern_file, patterns);
    while (pattern_count < MAX_PATTERNS && !$isunknown(patterns[pattern_count])) begin
      pattern_count++;
    end
    if (pattern_count < 2) begin
      fail($sformatf("fewer than two patterns in %s", pattern_file));
    end
    $readmemh(event_file, events);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < MAX_FLOPS; flop++) begin
        model[chain][flop] = 1'bx;
      end
    end

    // Test setup, then each pattern's load and capture, then the last
    // unload, as the STIL procedures give them
    replay();

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", CHAIN_FLOPS.sum());
    $display("FIGURE lockup_latches %0d", LOCKUPS);
    $display("FIGURE patterns %0d", pattern_count);
    $display("FIGURE load_unloads %0d", load_unloads);
    $display("FIGURE captures %0d", captures);
    $display("FIGURE shift_test_periods %0d", shift_periods);
    $display("FIGURE load_mismatches %0d", load_mismatches);
    $display("FIGURE capture_changed %0d", capture_changed);
    $display("FIGURE capture_held %0d", capture_held);
    $display("FIGURE capture_mismatches %0d", capture_mismatches);
    $display("FIGURE fixed_mismatches %0d", fixed_mismatches);
    $display("FIGURE unload_bits_checked %0d", unload_checked);
    $display("FIGURE unload_bits_unknown %0d", unload_unknown);
    $display("FIGURE unload_mismatches %0d", unload_mismatches);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
