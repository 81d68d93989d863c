// ============================================================================
// rxu_dedup_queue.sv
// Scatter write queue for one bank of buffer C
// ============================================================================

module rxu_dedup_queue
  import rxu_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int REACH = 5
) (
  input  logic                                clk,
  input  logic                                reset,

  // Lanes of one staged scatter beat
  input  logic [LANES-1:0]                    lane_hit,
  input  logic [2:0]                          arrivals,
  input  logic [LANES-1:0][1:0]               lane_rank,
  input  logic [LANES-1:0][ADDR_WIDTH-1:0]    lane_address,
  input  logic [LANES-1:0][SLOT_WIDTH-1:0]    lane_local,

  // Bank write port
  output logic                                write_valid,
  output logic [ADDR_WIDTH-1:0]               write_address,
  output logic [WORD_WIDTH-1:0]               write_data,
  output logic                                draining,
  output logic                                empty,
  output logic [$clog2(REACH+1)-1:0]          writes_due
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = POINTER_WIDTH + 1;
  localparam int DUE_WIDTH     = $clog2(REACH + 1);
  localparam int ENTRY_WIDTH   = ADDR_WIDTH + SLOT_WIDTH;

  logic [ENTRY_WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_WIDTH-1:0]      head;
  logic [POINTER_WIDTH-1:0]      tail;
  logic [COUNT_WIDTH-1:0]        occupancy;
  logic [COUNT_WIDTH-1:0]        occupancy_next;
  logic [LANES-1:0][POINTER_WIDTH-1:0] lane_entry;

  // Lane q lands at tail plus its rank among this bank's lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane] = tail + POINTER_WIDTH'(lane_rank[lane]);
    end
  end

  assign empty          = !draining;
  assign occupancy_next = occupancy + COUNT_WIDTH'(arrivals) - COUNT_WIDTH'(draining);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_hit[lane] && lane_entry[lane] == POINTER_WIDTH'(entry)) begin
          storage[entry] <= {lane_address[lane], lane_local[lane]};
        end
      end
    end
  end

  // One write a cycle, always accepted by the bank. Draining and writes_due
  // are registered from the next occupancy, so that their wide fan-out and
  // the admission logic start at flops. writes_due is min(occupancy, REACH),
  // the entries that the next REACH cycles are sure to write.
  always_ff @(posedge clk) begin
    if (reset) begin
      head        <= '0;
      tail        <= '0;
      occupancy   <= '0;
      draining    <= 1'b0;
      writes_due  <= '0;
      write_valid <= 1'b0;
    end else begin
      tail        <= tail + POINTER_WIDTH'(arrivals);
      occupancy   <= occupancy_next;
      draining    <= occupancy_next != '0;
      writes_due  <= (occupancy_next > COUNT_WIDTH'(REACH)) ? DUE_WIDTH'(REACH)
                                                            : DUE_WIDTH'(occupancy_next);
      write_valid <= draining;
      if (draining) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (draining) begin
      write_address <= storage[head][ENTRY_WIDTH-1:SLOT_WIDTH];
      write_data    <= WORD_WIDTH'(storage[head][SLOT_WIDTH-1:0]);
    end
  end

  // Checks
  overflow : assert property (@(posedge clk) disable iff (reset)
    occupancy_next <= COUNT_WIDTH'(DEPTH));
  draining_flag : assert property (@(posedge clk) disable iff (reset)
    draining == (occupancy != '0));

endmodule
