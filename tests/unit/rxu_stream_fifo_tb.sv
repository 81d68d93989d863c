// ============================================================================
// rxu_stream_fifo_tb.sv
// Unit testbench for the output stream FIFO and its output register pair
// ============================================================================
//
// Each configuration gets its own writer, sink, reference model and
// scoreboard. The writer pushes while count is below DEPTH, as the dedup and
// CSR units do. Stimulus changes at the falling edge and every check samples
// at the rising edge.
//
// Checks at every rising edge outside reset:
//   - order and data of each handshake against a scoreboard of the pushes;
//   - tvalid is high exactly when the oldest beat not yet taken was pushed at
//     least two edges earlier (latency 2 from empty, no bubble after it);
//   - count, empty, tvalid and the control bits (tlast, tuser) against a
//     model of the FIFO and the register pair, whose control bits reset;
//   - tvalid and tdata hold while tvalid is high and tready low;
//   - empty only when every pushed beat has been taken.
// Directed phases add a latency count from empty, a throughput window with
// tready high and the FIFO kept full, a fill to DEPTH + 2 under a stall, and
// a reset in mid-traffic after which the control bits of both registers must
// read 0.

`timescale 1ns / 1ps

module rxu_stream_fifo_check #(
  parameter int    WIDTH         = 145,
  parameter int    DEPTH         = 8,
  parameter int    CONTROL_WIDTH = 1,
  parameter string NAME          = "fifo"
) (
  input  logic  clk,
  input  bit    break_check,
  output int    errors,
  output bit    done
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int DATA_WIDTH  = WIDTH - CONTROL_WIDTH;

  typedef logic [WIDTH-1:0]         beat_t;
  typedef logic [CONTROL_WIDTH-1:0] control_t;

  logic                    reset;
  logic                    push_valid;
  beat_t                   push_data;
  logic [COUNT_WIDTH-1:0]  count;
  logic                    empty;
  logic                    out_valid;
  beat_t                   out_data;
  logic                    out_ready;

  rxu_stream_fifo #(
    .WIDTH         (WIDTH),
    .DEPTH         (DEPTH),
    .CONTROL_WIDTH (CONTROL_WIDTH)
  ) dut (.*);

  // A broken design fails at every edge, so the run stops after 20 errors
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s %s", $time, NAME, message);
    if (errors == 20) begin
      $fatal(1, "FAIL rxu_stream_fifo %s stopped after %0d errors", NAME, errors);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------
  // push_percent is the chance of a push in a cycle with room. In burst mode
  // the writer alternates runs of pushes and gaps of random lengths.
  int  pushes_left;
  int  push_percent;
  bit  push_bursts;
  bit  control_ones;
  int  burst_left;
  bit  burst_on;

  function automatic beat_t random_beat();
    logic [WIDTH+31:0] wide;
    for (int word = 0; word < (WIDTH + 31) / 32; word++) begin
      wide[32 * word +: 32] = $urandom();
    end
    return wide[WIDTH-1:0];
  endfunction

  always @(negedge clk) begin
    bit want;
    if (burst_left == 0) begin
      burst_on   = !burst_on;
      burst_left = burst_on ? $urandom_range(1, 3 * DEPTH) : $urandom_range(1, 12);
    end else begin
      burst_left--;
    end
    want = push_bursts ? burst_on : $urandom_range(99) < push_percent;
    if (!reset && pushes_left > 0 && int'(count) < DEPTH && want) begin
      push_valid = 1'b1;
      push_data  = random_beat();
      if (control_ones) begin
        push_data[WIDTH-1:DATA_WIDTH] = '1;
      end
      pushes_left--;
    end else begin
      push_valid = 1'b0;
      push_data  = random_beat();
    end
  end

  // ---------------------------------------------------------------------------
  // Sink
  // ---------------------------------------------------------------------------
  typedef enum int {
    READY_RANDOM, READY_HIGH, READY_LOW, READY_TOGGLE, READY_STALLS, READY_MOSTLY
  } ready_mode_t;

  ready_mode_t  ready_mode;
  int           run_left;

  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM: out_ready = $urandom_range(99) < 50;
      READY_HIGH:   out_ready = 1'b1;
      READY_LOW:    out_ready = 1'b0;
      READY_TOGGLE: out_ready = !out_ready;
      READY_STALLS: begin
        // Long stalls between short runs of ready
        if (run_left == 0) begin
          out_ready = !out_ready;
          run_left  = out_ready ? $urandom_range(1, 6) : $urandom_range(10, 60);
        end else begin
          run_left--;
        end
      end
      default:      out_ready = $urandom_range(99) < 90;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Scoreboard and reference model
  // ---------------------------------------------------------------------------
  typedef struct {
    beat_t data;
    int    edge_index;
    bit    from_empty;
    bit    presented;
  } entry_t;

  entry_t    scoreboard [$];
  beat_t     fifo_model [$];
  bit  [1:0] pair_valid_model;
  control_t  pair_control_model [2];
  bit        fill_model;
  bit        select_model;

  int        edge_index;
  int        beats;
  int        latency_checks;
  int        peak_held;
  bit        measuring;
  int        window_cycles;
  int        window_beats;
  bit        stalled_before;
  beat_t     data_before;

  always @(posedge clk) begin
    entry_t   expected;
    bit       load;
    bit       take;
    bit       tvalid_due;
    control_t control;
    beat_t    loaded;
    if (reset) begin
      scoreboard.delete();
      fifo_model.delete();
      pair_valid_model      = 2'b00;
      pair_control_model[0] = '0;
      pair_control_model[1] = '0;
      fill_model            = 1'b0;
      select_model          = 1'b0;
      stalled_before        = 1'b0;
    end else begin
      edge_index++;

      // Port and occupancy against the model of the FIFO and the pair
      if (out_valid !== pair_valid_model[select_model]) begin
        fail($sformatf("tvalid %b, model %b", out_valid, pair_valid_model[select_model]));
      end
      if (count !== COUNT_WIDTH'(fifo_model.size())) begin
        fail($sformatf("count %0d, model %0d", count, fifo_model.size()));
      end
      control = out_data[WIDTH-1:DATA_WIDTH];
      if (control !== pair_control_model[select_model]) begin
        fail($sformatf("control bits %b, model %b (tvalid %b)", control,
                       pair_control_model[select_model], out_valid));
      end

      // Latency: tvalid exactly when the oldest beat was pushed two edges ago
      tvalid_due = scoreboard.size() != 0 && scoreboard[0].edge_index <= edge_index - 2;
      if (out_valid !== tvalid_due) begin
        fail($sformatf("tvalid %b, expected %b (%0d beats waiting)", out_valid, tvalid_due,
                       scoreboard.size()));
      end
      if (out_valid && scoreboard.size() != 0 && !scoreboard[0].presented) begin
        scoreboard[0].presented = 1'b1;
        if (scoreboard[0].from_empty) begin
          latency_checks++;
          if (edge_index - scoreboard[0].edge_index != 2) begin
            fail($sformatf("latency %0d from empty, expected 2",
                           edge_index - scoreboard[0].edge_index));
          end
        end
      end
      if (empty !== (scoreboard.size() == 0)) begin
        fail($sformatf("empty %b with %0d beats not taken", empty, scoreboard.size()));
      end

      // AXI4-Stream: tvalid and tdata hold while stalled
      if (stalled_before && (out_valid !== 1'b1 || out_data !== data_before)) begin
        fail("tvalid or tdata changed while stalled");
      end

      // Handshake against the scoreboard
      take = out_valid && out_ready;
      if (take) begin
        if (scoreboard.size() == 0) begin
          fail("beat with nothing pushed");
        end else begin
          expected = scoreboard.pop_front();
          if (break_check && beats == 100) begin
            expected.data[0] = !expected.data[0];
          end
          if (out_data !== expected.data) begin
            fail($sformatf("beat %0d: %h, expected %h", beats, out_data, expected.data));
          end
        end
        beats++;
      end
      if (measuring) begin
        window_cycles++;
        window_beats += take ? 1 : 0;
      end

      // Model update: a load needs only registered state
      load = !pair_valid_model[fill_model] && fifo_model.size() != 0;
      if (take) begin
        pair_valid_model[select_model] = 1'b0;
        select_model                   = !select_model;
      end
      if (load) begin
        loaded                         = fifo_model.pop_front();
        pair_control_model[fill_model] = loaded[WIDTH-1:DATA_WIDTH];
        pair_valid_model[fill_model]   = 1'b1;
        fill_model                     = !fill_model;
      end
      if (push_valid) begin
        expected.data       = push_data;
        expected.edge_index = edge_index;
        expected.from_empty = scoreboard.size() == 0;
        expected.presented  = 1'b0;
        scoreboard.push_back(expected);
        fifo_model.push_back(push_data);
      end
      if (scoreboard.size() > peak_held) begin
        peak_held = scoreboard.size();
      end

      stalled_before = out_valid && !out_ready;
      data_before    = out_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  task automatic cycles(input int count_of);
    repeat (count_of) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_drained(input string phase);
    int waited = 0;
    while ((pushes_left != 0 || scoreboard.size() != 0 || push_valid) && waited < 50000) begin
      cycles(1);
      waited++;
    end
    if (waited == 50000) begin
      fail($sformatf("%s: not drained, %0d pushes left, %0d beats not taken", phase, pushes_left,
                     scoreboard.size()));
    end
    cycles(3);
  endtask

  task automatic apply_reset(input int length);
    reset = 1'b1;
    cycles(length);
    pushes_left  = 0;
    control_ones = 1'b0;
    reset        = 1'b0;
  endtask

  task automatic traffic(input ready_mode_t mode, input int percent, input bit bursts,
                         input int number);
    ready_mode   = mode;
    push_percent = percent;
    push_bursts  = bursts;
    pushes_left  = number;
    wait_drained($sformatf("ready mode %s, push %0d%%%s", mode.name(), percent,
                           bursts ? " in bursts" : ""));
  endtask

  int  window_result;
  int  held_at_stall;

  initial begin
    errors       = 0;
    done         = 1'b0;
    pushes_left  = 0;
    push_percent = 0;
    push_bursts  = 1'b0;
    control_ones = 1'b0;
    ready_mode   = READY_HIGH;
    out_ready    = 1'b0;
    apply_reset(4);

    // Latency from empty: single beats with gaps, tready high, low or random
    for (int index = 0; index < 40; index++) begin
      ready_mode   = ready_mode_t'((index % 3 == 0) ? READY_HIGH
                                   : (index % 3 == 1) ? READY_LOW : READY_RANDOM);
      push_percent = 100;
      pushes_left  = 1;
      cycles($urandom_range(4, 6));
      ready_mode = READY_HIGH;
      wait_drained("latency");
    end

    // Random traffic in every sink mode
    for (int mode = 0; mode < 6; mode++) begin
      if (ready_mode_t'(mode) == READY_LOW) begin
        continue;
      end
      traffic(ready_mode_t'(mode), 100, 1'b0, 400);
      traffic(ready_mode_t'(mode), 60, 1'b0, 400);
      traffic(ready_mode_t'(mode), 10, 1'b0, 100);
      traffic(ready_mode_t'(mode), 0, 1'b1, 400);
    end

    // Throughput: tready high and the FIFO kept full, one beat a cycle
    ready_mode   = READY_LOW;
    push_percent = 100;
    push_bursts  = 1'b0;
    pushes_left  = 1000;
    cycles(3 * DEPTH);
    ready_mode = READY_HIGH;
    cycles(10);
    window_cycles = 0;
    window_beats  = 0;
    measuring     = 1'b1;
    cycles(300);
    measuring     = 1'b0;
    window_result = window_beats;
    if (window_beats != window_cycles) begin
      fail($sformatf("throughput %0d beats in %0d cycles", window_beats, window_cycles));
    end
    wait_drained("throughput");

    // A stall fills the FIFO and both registers, DEPTH + 2 beats
    ready_mode   = READY_LOW;
    push_percent = 100;
    pushes_left  = 3 * DEPTH;
    cycles(4 * DEPTH + 10);
    held_at_stall = scoreboard.size();
    if (held_at_stall != DEPTH + 2 || int'(count) != DEPTH) begin
      fail($sformatf("stall holds %0d beats with count %0d, expected %0d and %0d",
                     held_at_stall, count, DEPTH + 2, DEPTH));
    end
    ready_mode = READY_TOGGLE;
    wait_drained("stall");

    // Reset in mid-traffic. A beat first leaves select on B if it is on A,
    // then a stall fills B, A and the FIFO with beats whose control bits are
    // all 1. After the reset the control bits of A, and of B once A's beat
    // is taken, must read 0.
    ready_mode   = READY_HIGH;
    if (!select_model) begin
      pushes_left = 1;
      wait_drained("before reset");
    end
    ready_mode   = READY_LOW;
    control_ones = 1'b1;
    pushes_left  = DEPTH + 4;
    cycles(2 * DEPTH + 10);
    apply_reset(2);
    cycles(5);
    ready_mode   = READY_HIGH;
    pushes_left  = 1;
    wait_drained("after reset");
    cycles(5);

    // Reset with tready high, then traffic again
    ready_mode   = READY_MOSTLY;
    push_percent = 80;
    pushes_left  = 1000;
    cycles(57);
    apply_reset(3);
    traffic(READY_RANDOM, 70, 1'b0, 500);

    if (latency_checks < 40) begin
      fail($sformatf("only %0d latency checks from empty", latency_checks));
    end
    done = 1'b1;
  end

endmodule

module rxu_stream_fifo_tb;

  logic clk = 1'b0;
  bit   break_check;
  bit   done_idmap;
  bit   done_csr;
  bit   done_narrow;
  int   errors_idmap;
  int   errors_csr;
  int   errors_narrow;
  int   errors;

  always #0.5 clk = ~clk;

  // The ID map stream (tlast), the CSR stream (tlast, tuser) and a narrow,
  // shallow FIFO whose width is a whole number of select groups
  rxu_stream_fifo_check #(.WIDTH(145), .DEPTH(8), .CONTROL_WIDTH(1), .NAME("idmap")) u_idmap (
    .clk (clk), .break_check (break_check), .errors (errors_idmap), .done (done_idmap)
  );
  rxu_stream_fifo_check #(.WIDTH(146), .DEPTH(8), .CONTROL_WIDTH(2), .NAME("csr")) u_csr (
    .clk (clk), .break_check (break_check), .errors (errors_csr), .done (done_csr)
  );
  rxu_stream_fifo_check #(.WIDTH(32), .DEPTH(2), .CONTROL_WIDTH(2), .NAME("narrow")) u_narrow (
    .clk (clk), .break_check (break_check), .errors (errors_narrow), .done (done_narrow)
  );

  initial begin
    break_check = $test$plusargs("break");
    wait (done_idmap && done_csr && done_narrow);
    errors = errors_idmap + errors_csr + errors_narrow;
    if (errors == 0) begin
      $display("PASS rxu_stream_fifo %0d/%0d/%0d beats, throughput %0d in 300 cycles, %0d latency checks, %0d and %0d held in a stall",
               u_idmap.beats, u_csr.beats, u_narrow.beats, u_idmap.window_result,
               u_idmap.latency_checks, u_idmap.held_at_stall, u_narrow.held_at_stall);
      $finish;
    end else begin
      $fatal(1, "FAIL rxu_stream_fifo %0d errors", errors);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL rxu_stream_fifo timeout");
  end

endmodule
