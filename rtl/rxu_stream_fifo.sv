// ============================================================================
// rxu_stream_fifo.sv
// Output stream FIFO with an output register pair
// ============================================================================

module rxu_stream_fifo #(
  parameter int WIDTH         = 146,
  parameter int DEPTH         = 8,
  parameter int CONTROL_WIDTH = 1
) (
  input  logic                          clk,
  input  logic                          reset,

  // Write side
  input  logic                          push_valid,
  input  logic [WIDTH-1:0]              push_data,
  output logic [$clog2(DEPTH+1)-1:0]    count,
  output logic                          empty,

  // Stream side
  output logic                          out_valid,
  output logic [WIDTH-1:0]              out_data,
  input  logic                          out_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int DATA_WIDTH    = WIDTH - CONTROL_WIDTH;

  // One select copy for each 16 bits of the stream, so the ready input and
  // each copy drive few loads. The top copy, whose group holds the control
  // bits and the fewest bits, also selects tvalid.
  localparam int GROUP_WIDTH   = 16;
  localparam int GROUPS        = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  logic [WIDTH-1:0]          storage [DEPTH];
  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [COUNT_WIDTH-1:0]    stored;

  logic [1:0][WIDTH-1:0]     pair;
  logic [1:0]                pair_valid;
  logic                      fill;
  logic [GROUPS-1:0]         select;
  logic                      load;
  logic                      handshake;

  assign load      = !pair_valid[fill] && stored != '0;
  assign out_valid = pair_valid[select[GROUPS-1]];
  assign handshake = out_ready && out_valid;
  assign count     = stored;
  assign empty     = stored == '0 && pair_valid == 2'b00;

  // Pointers, fill and valid flops. A load is decided from registered state
  // alone, so out_ready reaches only the select copies and the valid flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
      fill          <= 1'b0;
      pair_valid    <= 2'b00;
    end else begin
      stored <= stored + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(load);
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer     <= read_pointer + 1'b1;
        fill             <= !fill;
        pair_valid[fill] <= 1'b1;
      end
      // A load needs its register empty and a handshake needs the selected
      // register valid, so the two never name the same register
      if (handshake) begin
        pair_valid[select[GROUPS-1]] <= 1'b0;
      end
    end
  end

  // Storage and the data bits of the pair, which have no reset
  always_ff @(posedge clk) begin
    if (push_valid) begin
      storage[write_pointer] <= push_data;
    end
    if (load) begin
      pair[fill][DATA_WIDTH-1:0] <= storage[read_pointer][DATA_WIDTH-1:0];
    end
  end

  // The stream's control bits (tlast, tuser) of both registers reset with
  // their valid flops, so no control output is unknown once the reset has
  // acted, whichever register is selected.
  always_ff @(posedge clk) begin
    if (reset) begin
      pair[0][WIDTH-1:DATA_WIDTH] <= '0;
      pair[1][WIDTH-1:DATA_WIDTH] <= '0;
    end else if (load) begin
      pair[fill][WIDTH-1:DATA_WIDTH] <= storage[read_pointer][WIDTH-1:DATA_WIDTH];
    end
  end

  // Select copies, each its own flop driving the 2:1 multiplexers of its
  // 16 bits at the port
  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    localparam int LOW  = GROUP_WIDTH * group;
    localparam int SIZE = (WIDTH - LOW < GROUP_WIDTH) ? WIDTH - LOW : GROUP_WIDTH;

    always_ff @(posedge clk) begin
      if (reset) begin
        select[group] <= 1'b0;
      end else if (handshake) begin
        select[group] <= !select[group];
      end
    end

    assign out_data[LOW +: SIZE] = select[group] ? pair[1][LOW +: SIZE] : pair[0][LOW +: SIZE];
  end

  // Overflow check: the writer keeps the FIFO proper below DEPTH
  overflow : assert property (@(posedge clk) disable iff (reset)
    !(push_valid && count == COUNT_WIDTH'(DEPTH)));

endmodule
