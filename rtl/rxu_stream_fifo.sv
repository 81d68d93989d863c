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

  logic [DATA_WIDTH-1:0]     data_a;
  logic [DATA_WIDTH-1:0]     data_b;
  logic [CONTROL_WIDTH-1:0]  control_a;
  logic [CONTROL_WIDTH-1:0]  control_b;
  logic                      valid_a;
  logic                      valid_b;
  logic                      fill;
  logic [GROUPS-1:0]         select;
  logic                      load_a;
  logic                      load_b;
  logic                      handshake;
  logic                      taken_a;
  logic                      taken_b;

  assign load_a    = !fill && !valid_a && stored != '0;
  assign load_b    = fill && !valid_b && stored != '0;
  assign out_valid = select[GROUPS-1] ? valid_b : valid_a;
  assign handshake = out_ready && out_valid;
  assign taken_a   = handshake && !select[GROUPS-1];
  assign taken_b   = handshake && select[GROUPS-1];
  assign count     = stored;
  assign empty     = stored == '0 && !valid_a && !valid_b;

  // Pointers, fill and valid flops. A load is decided from registered state
  // alone, so out_ready reaches only the select copies and the valid flops.
  // A load needs its register empty and a handshake needs the selected
  // register valid, so the two never meet on one register.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
      fill          <= 1'b0;
      valid_a       <= 1'b0;
      valid_b       <= 1'b0;
    end else begin
      stored  <= stored + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(load_a || load_b);
      valid_a <= load_a || (valid_a && !taken_a);
      valid_b <= load_b || (valid_b && !taken_b);
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_a || load_b) begin
        read_pointer <= read_pointer + 1'b1;
        fill         <= !fill;
      end
    end
  end

  // Storage and the data bits of the pair, which have no reset
  always_ff @(posedge clk) begin
    if (push_valid) begin
      storage[write_pointer] <= push_data;
    end
    if (load_a) begin
      data_a <= storage[read_pointer][DATA_WIDTH-1:0];
    end
    if (load_b) begin
      data_b <= storage[read_pointer][DATA_WIDTH-1:0];
    end
  end

  // The stream's control bits (tlast, tuser) of both registers reset with
  // their valid flops, so no control output is unknown once the reset has
  // acted, whichever register is selected.
  always_ff @(posedge clk) begin
    if (reset) begin
      control_a <= '0;
      control_b <= '0;
    end else begin
      if (load_a) begin
        control_a <= storage[read_pointer][WIDTH-1:DATA_WIDTH];
      end
      if (load_b) begin
        control_b <= storage[read_pointer][WIDTH-1:DATA_WIDTH];
      end
    end
  end

  logic [WIDTH-1:0] register_a;
  logic [WIDTH-1:0] register_b;

  assign register_a = {control_a, data_a};
  assign register_b = {control_b, data_b};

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

    assign out_data[LOW +: SIZE] = select[group] ? register_b[LOW +: SIZE] : register_a[LOW +: SIZE];
  end

  // Overflow check: the writer keeps the FIFO proper below DEPTH
  overflow : assert property (@(posedge clk) disable iff (reset)
    !(push_valid && count == COUNT_WIDTH'(DEPTH)));

endmodule
