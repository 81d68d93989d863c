// ============================================================================
// rxu_mbist.sv
// March C- BIST engine for one bank
// ============================================================================

module rxu_mbist (
  input  logic        clock,
  input  logic        reset,
  input  logic        start,
  input  logic        inject,
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [63:0] request_data,
  input  logic [63:0] read_data,
  output logic        busy,
  output logic        done,
  output logic        fail
);

  // Read data of a request issued in cycle c is compared in cycle c+3
  localparam int READ_LATENCY = 3;
  localparam int DRAIN_CYCLES = READ_LATENCY + 2;

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------

  // March elements, run on the solid background and then on the checkerboard:
  //   0 up (w0)   1 up (r0,w1)   2 up (r1,w0)   3 down (r0,w1)   4 down (r1,w0)   5 up (r0)
  logic       running_q;
  logic       busy_q;
  logic       done_q;
  logic       inject_q;
  logic       background_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] address_q;
  logic       last_address_q;
  logic [2:0] drain_q;

  logic       descending;
  logic       two_operations;
  logic       operation_write;
  logic       operation_inverted;
  logic       last_operation;
  logic       next_last_address;

  assign descending     = element_q == 3'd3 || element_q == 3'd4;
  assign two_operations = element_q != 3'd0 && element_q != 3'd5;
  assign last_operation = !two_operations || second_q;

  // The last-address flag is set along with the step onto the element's last
  // address, so the element and drain counters do not wait on an 8-bit
  // compare of the address register. Every element starts at its first
  // address, which clears it.
  assign next_last_address = descending ? address_q == 8'd1 : address_q == 8'd254;

  // Element 0 writes 0, the first operation of 1 to 5 reads, the second writes
  always_comb begin
    operation_write    = element_q == 3'd0 || second_q;
    operation_inverted = 1'b0;
    unique case (element_q)
      3'd1:    operation_inverted = second_q;
      3'd2:    operation_inverted = !second_q;
      3'd3:    operation_inverted = second_q;
      3'd4:    operation_inverted = !second_q;
      default: operation_inverted = 1'b0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      running_q      <= 1'b0;
      busy_q         <= 1'b0;
      done_q         <= 1'b0;
      inject_q       <= 1'b0;
      background_q   <= 1'b0;
      element_q      <= 3'd0;
      second_q       <= 1'b0;
      address_q      <= 8'd0;
      last_address_q <= 1'b0;
      drain_q        <= 3'd0;
    end else if (start && !busy_q) begin
      running_q      <= 1'b1;
      busy_q         <= 1'b1;
      done_q         <= 1'b0;
      inject_q       <= inject;
      background_q   <= 1'b0;
      element_q      <= 3'd0;
      second_q       <= 1'b0;
      address_q      <= 8'd0;
      last_address_q <= 1'b0;
    end else if (running_q) begin
      second_q <= two_operations && !second_q;
      if (last_operation && !last_address_q) begin
        address_q      <= descending ? address_q - 8'd1 : address_q + 8'd1;
        last_address_q <= next_last_address;
      end else if (last_operation) begin
        last_address_q <= 1'b0;
        if (element_q == 3'd5) begin
          element_q    <= 3'd0;
          address_q    <= 8'd0;
          background_q <= 1'b1;
          if (background_q) begin
            running_q <= 1'b0;
            drain_q   <= 3'(DRAIN_CYCLES);
          end
        end else begin
          element_q <= element_q + 3'd1;
          address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end else if (drain_q != 3'd0) begin
      drain_q <= drain_q - 3'd1;
      if (drain_q == 3'd1) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data backgrounds
  // --------------------------------------------------------------------------
  function automatic logic [63:0] pattern(input logic checkerboard,
                                          input logic odd_address,
                                          input logic inverted);
    logic [63:0] value;
    value = checkerboard ? {32{2'b01}} ^ {64{odd_address}} : 64'd0;
    return value ^ {64{inverted}};
  endfunction

  assign request_valid   = running_q;
  assign request_write   = operation_write;
  assign request_address = address_q;
  assign request_data    = pattern(background_q, address_q[0], operation_inverted);

  // --------------------------------------------------------------------------
  // Compare pipeline
  // --------------------------------------------------------------------------

  // The expected word is carried as three bits and rebuilt next to the read
  // data. The compare is split over two cycles (eight byte mismatches, then
  // their OR) so that it fits the core clock behind the bank's read register.
  logic [READ_LATENCY-1:0] compare_valid_q;
  logic [READ_LATENCY-1:0] compare_checkerboard_q;
  logic [READ_LATENCY-1:0] compare_odd_q;
  logic [READ_LATENCY-1:0] compare_inverted_q;
  logic [63:0]             expected;
  logic [63:0]             difference;
  logic [7:0]              byte_mismatch_q;
  logic                    fail_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      compare_valid_q <= '0;
    end else begin
      compare_valid_q <= {compare_valid_q[READ_LATENCY-2:0], running_q && !operation_write};
    end
  end

  always_ff @(posedge clock) begin
    compare_checkerboard_q <= {compare_checkerboard_q[READ_LATENCY-2:0], background_q};
    compare_odd_q          <= {compare_odd_q[READ_LATENCY-2:0], address_q[0]};
    compare_inverted_q     <= {compare_inverted_q[READ_LATENCY-2:0], operation_inverted ^ inject_q};
  end

  assign expected   = pattern(compare_checkerboard_q[READ_LATENCY-1],
                              compare_odd_q[READ_LATENCY-1],
                              compare_inverted_q[READ_LATENCY-1]);
  assign difference = read_data ^ expected;

  always_ff @(posedge clock) begin
    if (reset || (start && !busy_q)) begin
      byte_mismatch_q <= 8'd0;
    end else if (compare_valid_q[READ_LATENCY-1]) begin
      for (int index = 0; index < 8; index++) begin
        byte_mismatch_q[index] <= |difference[8*index +: 8];
      end
    end else begin
      byte_mismatch_q <= 8'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || (start && !busy_q)) begin
      fail_q <= 1'b0;
    end else if (byte_mismatch_q != 8'd0) begin
      fail_q <= 1'b1;
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
