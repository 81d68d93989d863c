// ============================================================================
// rxu_dedup.sv
// First-occurrence marking, ID map and scatter
// ============================================================================

module rxu_dedup
  import rxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // Sequencer
  input  logic                                pass_start,
  output logic                                busy,
  output logic                                idmap_busy,
  output logic [NODE_WIDTH-1:0]               node_count,
  output logic [15:0]                         stall_cycles,
  output logic [15:0]                         scatter_stall_cycles,

  // Merge output
  input  logic                                merge_valid,
  input  record_t [LANES-1:0]                 merge_records,
  input  logic                                merge_last,
  output logic                                merge_ready,

  // ID map stream
  output logic                                idmap_out_tvalid,
  input  logic                                idmap_out_tready,
  output logic [127:0]                        idmap_out_tdata,
  output logic [15:0]                         idmap_out_tkeep,
  output logic                                idmap_out_tlast,

  // Buffer C scatter writes
  output logic [BANKS-1:0]                    write_valid,
  output logic [BANKS-1:0][ADDR_WIDTH-1:0]    write_address,
  output logic [BANKS-1:0][WORD_WIDTH-1:0]    write_data
);

  localparam int QUEUE_DEPTH = 16;
  localparam int IDMAP_DEPTH = 8;
  localparam int IDMAP_WIDTH = 128 + 16 + 1;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1) + 1;
  localparam int ADMIT_REACH = 5;

  typedef logic [ID_WIDTH-1:0]    key_t;
  typedef logic [SLOT_WIDTH-1:0]  slot_t;

  function automatic logic [1:0] bank_of(input logic [3:0] slot);
    return slot[1:0] ^ slot[3:2];
  endfunction

  // ---------------------------------------------------------------------------
  // Merge input
  // ---------------------------------------------------------------------------
  // Beats wait in a two-entry queue, so merge_ready is a flop and the
  // scatter check sees the beat it admits.
  localparam int ENTRY_DEPTH = 2;

  typedef struct packed {
    key_t  [LANES-1:0]         key;
    slot_t [LANES-1:0]         slot;
    logic  [LANES-1:0]         real_record;
    logic  [LANES-1:0][1:0]    bank;
    logic                      last;
  } beat_t;

  logic                      accepting;
  logic                      accepting_next;
  logic                      pop;
  logic [BANKS-1:0]          queue_draining;
  logic [BANKS-1:0]          queue_empty;
  logic [BANKS-1:0][$clog2(ADMIT_REACH+1)-1:0] queue_due;
  logic [$clog2(IDMAP_DEPTH+1)-1:0]        idmap_count;
  logic                      mark_valid;
  logic                      place_valid;
  beat_t                     arriving;
  beat_t                     entry [ENTRY_DEPTH];
  logic                      entry_read;
  logic                      entry_write;
  logic [1:0]                entry_count;
  logic [1:0]                entry_count_next;
  beat_t                     head;
  logic                      head_valid;
  logic                      admit;

  assign pop            = merge_valid & merge_ready;
  assign accepting_next = pass_start | (accepting & !(pop & merge_last));

  always_comb begin
    arriving.last = merge_last;
    for (int lane = 0; lane < LANES; lane++) begin
      arriving.key[lane]         = merge_records[lane][KEY_LSB +: ID_WIDTH];
      arriving.slot[lane]        = merge_records[lane][PAYLOAD_LSB +: SLOT_WIDTH];
      arriving.real_record[lane] = !merge_records[lane][PAD_BIT];
      arriving.bank[lane]        = bank_of(merge_records[lane][PAYLOAD_LSB +: 4]);
    end
  end

  assign head             = entry[entry_read];
  assign head_valid       = entry_count != '0;
  assign entry_count_next = entry_count + 2'(pop) - 2'(admit);

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[entry_write] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepting   <= 1'b0;
      merge_ready <= 1'b0;
      entry_read  <= 1'b0;
      entry_write <= 1'b0;
      entry_count <= '0;
    end else begin
      accepting   <= accepting_next;
      merge_ready <= accepting_next & (entry_count_next < 2'(ENTRY_DEPTH));
      entry_count <= entry_count_next;
      if (pop) begin
        entry_write <= !entry_write;
      end
      if (admit) begin
        entry_read <= !entry_read;
      end
    end
  end

  // Stage 0: admitted beat
  logic                      take_valid;
  logic                      take_last;
  key_t  [LANES-1:0]         take_key;
  slot_t [LANES-1:0]         take_slot;
  logic  [LANES-1:0]         take_real;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      take_last <= head.last;
      take_key  <= head.key;
      take_slot <= head.slot;
      take_real <= head.real_record;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: first occurrences and bank ranks
  // ---------------------------------------------------------------------------
  logic                      earlier_seen;
  key_t                      earlier_key;
  logic  [LANES-1:0]         take_first;
  logic  [LANES-1:0][1:0]    take_bank;
  logic  [LANES-1:0][1:0]    take_rank;

  // Pads sort last, so the record before a real one is always real
  always_comb begin
    take_first[0] = take_real[0] & (!earlier_seen | (take_key[0] != earlier_key));
    for (int lane = 1; lane < LANES; lane++) begin
      take_first[lane] = take_real[lane] & (take_key[lane] != take_key[lane - 1]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      take_bank[lane] = bank_of(take_slot[lane][3:0]);
      take_rank[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        take_rank[lane] = take_rank[lane]
                          + 2'(take_real[other] & (take_bank[other] == take_bank[lane]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      earlier_seen <= 1'b0;
    end else if (pass_start) begin
      earlier_seen <= 1'b0;
    end else if (take_valid) begin
      earlier_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      earlier_key <= take_key[LANES-1];
    end
  end

  logic                      mark_last;
  key_t  [LANES-1:0]         mark_key;
  slot_t [LANES-1:0]         mark_slot;
  logic  [LANES-1:0]         mark_real;
  logic  [LANES-1:0]         mark_first;
  logic  [LANES-1:0][1:0]    mark_bank;
  logic  [LANES-1:0][1:0]    mark_rank;

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      mark_last  <= take_last;
      mark_key   <= take_key;
      mark_slot  <= take_slot;
      mark_real  <= take_real;
      mark_first <= take_first;
      mark_bank  <= take_bank;
      mark_rank  <= take_rank;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: prefix sum into local IDs
  // ---------------------------------------------------------------------------
  logic [NODE_WIDTH-1:0]               distinct;
  logic [LANES-1:0][2:0]               running;
  logic [LANES-1:0][NODE_WIDTH-1:0]    mark_local;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      running[lane] = '0;
      for (int other = 0; other <= lane; other++) begin
        running[lane] = running[lane] + 3'(mark_first[other]);
      end
      mark_local[lane] = distinct + NODE_WIDTH'(running[lane]) - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      distinct <= '0;
    end else if (pass_start) begin
      distinct <= '0;
    end else if (mark_valid) begin
      distinct <= distinct + NODE_WIDTH'(running[LANES-1]);
    end
  end

  assign node_count = distinct;

  logic                                place_last;
  key_t  [LANES-1:0]                   place_key;
  logic  [LANES-1:0]                   place_real;
  logic  [LANES-1:0]                   place_first;
  logic  [LANES-1:0][1:0]              place_bank;
  logic  [LANES-1:0][1:0]              place_rank;
  logic  [LANES-1:0][ADDR_WIDTH-1:0]   place_address;
  logic  [LANES-1:0][SLOT_WIDTH-1:0]   place_local;
  logic  [1:0]                         place_filled;
  logic  [2:0]                         place_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_valid) begin
      place_last   <= mark_last;
      place_key    <= mark_key;
      place_real   <= mark_real;
      place_first  <= mark_first;
      place_bank   <= mark_bank;
      place_rank   <= mark_rank;
      place_filled <= distinct[1:0];
      place_new    <= running[LANES-1];
      for (int lane = 0; lane < LANES; lane++) begin
        place_address[lane] <= mark_slot[lane][SLOT_WIDTH-1:2];
        place_local[lane]   <= mark_local[lane][SLOT_WIDTH-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: ID map packing
  // ---------------------------------------------------------------------------
  // Local ID k belongs in lane k mod 4, and one beat brings at most four
  // consecutive IDs, so each output lane takes at most one input lane.
  key_t  [LANES-1:0]         routed_key;
  logic  [LANES-1:0]         routed_hit;
  key_t  [LANES-1:0]         partial;
  key_t  [LANES-1:0]         held;
  logic                      held_valid;
  key_t  [LANES-1:0]         completed;
  logic                      completes;

  always_comb begin
    for (int target = 0; target < LANES; target++) begin
      routed_key[target] = '0;
      routed_hit[target] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (place_first[lane] && place_local[lane][1:0] == 2'(target)) begin
          routed_key[target] = place_key[lane];
          routed_hit[target] = 1'b1;
        end
      end
      completed[target] = (2'(target) < place_filled) ? partial[target] : routed_key[target];
    end
  end

  assign completes = place_valid & (3'(place_filled) + place_new >= 3'd4);

  always_ff @(posedge clk) begin
    if (place_valid) begin
      for (int target = 0; target < LANES; target++) begin
        if (routed_hit[target]) begin
          partial[target] <= routed_key[target];
        end
      end
    end
    if (completes) begin
      held <= completed;
    end
  end

  // The newest full beat is held back until the next one or the end of the
  // pass, because only then is it known whether it carries tlast.
  logic                      flush_held;
  logic                      flush_partial;
  logic                      idmap_push;
  logic [IDMAP_WIDTH-1:0]    idmap_entry;
  logic [3:0]                idmap_free;
  logic                      idmap_empty;
  logic [15:0]               partial_keep;
  logic [127:0]              partial_data;

  always_comb begin
    for (int target = 0; target < LANES; target++) begin
      partial_keep[4 * target +: 4] = (2'(target) < distinct[1:0]) ? 4'hF : 4'h0;
      partial_data[32 * target +: 32] = (2'(target) < distinct[1:0]) ? partial[target] : '0;
    end
  end

  always_comb begin
    idmap_push  = 1'b0;
    idmap_entry = {1'b0, 16'hFFFF, held};
    if (completes && held_valid) begin
      idmap_push = 1'b1;
    end else if (flush_held && idmap_free != '0) begin
      idmap_push  = 1'b1;
      idmap_entry = {!flush_partial, 16'hFFFF, held};
    end else if (flush_partial && !flush_held && idmap_free != '0) begin
      idmap_push  = 1'b1;
      idmap_entry = {1'b1, partial_keep, partial_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid    <= 1'b0;
      flush_held    <= 1'b0;
      flush_partial <= 1'b0;
    end else if (pass_start) begin
      held_valid    <= 1'b0;
      flush_held    <= 1'b0;
      flush_partial <= 1'b0;
    end else if (place_valid && place_last) begin
      held_valid    <= held_valid | completes;
      flush_held    <= held_valid | completes;
      flush_partial <= 2'(3'(place_filled) + place_new) != 2'd0;
    end else begin
      if (completes) begin
        held_valid <= 1'b1;
      end
      if (flush_held && idmap_free != '0) begin
        flush_held <= 1'b0;
        held_valid <= 1'b0;
      end else if (flush_partial && idmap_free != '0) begin
        flush_partial <= 1'b0;
      end
    end
  end

  assign idmap_free = 4'(IDMAP_DEPTH) - 4'(idmap_count);

  rxu_stream_fifo #(
    .WIDTH (IDMAP_WIDTH),
    .DEPTH (IDMAP_DEPTH)
  ) u_idmap_fifo (
    .clk        (clk),
    .reset      (reset),
    .push_valid (idmap_push),
    .push_data  (idmap_entry),
    .count      (idmap_count),
    .empty      (idmap_empty),
    .out_valid  (idmap_out_tvalid),
    .out_data   ({idmap_out_tlast, idmap_out_tkeep, idmap_out_tdata}),
    .out_ready  (idmap_out_tready)
  );

  // ---------------------------------------------------------------------------
  // Stage 3: scatter stage
  // ---------------------------------------------------------------------------
  // Every lane field moves together, so a queue counts and stores each beat
  // in the same cycle and no two beats can claim one entry.
  logic                                scatter_valid;
  logic  [BANKS-1:0][LANES-1:0]        place_hit;
  logic  [BANKS-1:0][2:0]              place_count;
  logic  [BANKS-1:0][LANES-1:0]        scatter_hit;
  logic  [BANKS-1:0][2:0]              scatter_count;
  logic  [LANES-1:0][1:0]              scatter_rank;
  logic  [LANES-1:0][ADDR_WIDTH-1:0]   scatter_address;
  logic  [LANES-1:0][SLOT_WIDTH-1:0]   scatter_local;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      place_count[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        place_hit[bank][lane] = place_valid & place_real[lane] & (place_bank[lane] == 2'(bank));
        place_count[bank]     = place_count[bank] + 3'(place_hit[bank][lane]);
      end
    end
  end

  // Each queue's count of hits is staged beside them, which keeps the lane
  // adder off its occupancy and tail paths.
  always_ff @(posedge clk) begin
    if (reset) begin
      scatter_valid <= 1'b0;
      scatter_hit   <= '0;
      scatter_count <= '0;
    end else begin
      scatter_valid <= place_valid;
      scatter_hit   <= place_hit;
      scatter_count <= place_count;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid) begin
      scatter_rank    <= place_rank;
      scatter_address <= place_address;
      scatter_local   <= place_local;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: bank queues
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    rxu_dedup_queue #(
      .DEPTH (QUEUE_DEPTH),
      .REACH (ADMIT_REACH)
    ) u_queue (
      .clk           (clk),
      .reset         (reset),
      .lane_hit      (scatter_hit[bank]),
      .arrivals      (scatter_count[bank]),
      .lane_rank     (scatter_rank),
      .lane_address  (scatter_address),
      .lane_local    (scatter_local),
      .write_valid   (write_valid[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_data[bank]),
      .draining      (queue_draining[bank]),
      .empty         (queue_empty[bank]),
      .writes_due    (queue_due[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  // A beat is admitted when every queue can take its share. Entries count as
  // committed from admission until the queue writes them. An admitted beat
  // reaches its queues at the end of its fifth cycle, and a queue is sure to
  // write min(q, 5) of the q entries that it holds now by then, so that much
  // is given back. The share of the beat admitted last is kept apart and
  // added a cycle later, so admit only loads a register.
  logic [BANKS-1:0][COUNT_WIDTH-1:0]  committed;
  logic [BANKS-1:0][2:0]              admitted_share;
  logic [BANKS-1:0][COUNT_WIDTH-1:0]  slack;
  logic [BANKS-1:0][2:0]              head_share;
  logic [BANKS-1:0][LANES-1:0]        head_hit;
  logic [BANKS-1:0]                   queue_room;
  logic                               queues_ok;
  logic                               idmap_ok;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head_share[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        head_hit[bank][lane] = head.real_record[lane] & (head.bank[lane] == 2'(bank));
        head_share[bank]     = head_share[bank] + 3'(head_hit[bank][lane]);
      end
      slack[bank]      = COUNT_WIDTH'(QUEUE_DEPTH) + COUNT_WIDTH'(queue_due[bank]) - committed[bank]
                         - COUNT_WIDTH'(admitted_share[bank]);
      queue_room[bank] = COUNT_WIDTH'(head_share[bank]) <= slack[bank];
    end
  end

  // Each beat in flight can complete one ID map beat
  assign queues_ok = &queue_room;
  assign idmap_ok  = 4'(idmap_count) + 4'(take_valid) + 4'(mark_valid) + 4'(place_valid)
                     < 4'(IDMAP_DEPTH);
  assign admit     = head_valid & queues_ok & idmap_ok;

  logic                      scatter_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      committed       <= '0;
      admitted_share  <= '0;
      scatter_blocked <= 1'b0;
    end else begin
      scatter_blocked <= head_valid & !queues_ok;
      for (int bank = 0; bank < BANKS; bank++) begin
        committed[bank]      <= committed[bank] + COUNT_WIDTH'(admitted_share[bank])
                                - COUNT_WIDTH'(queue_draining[bank]);
        admitted_share[bank] <= admit ? head_share[bank] : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stall counters
  // ---------------------------------------------------------------------------
  logic  stalled;

  assign stalled = accepting & merge_valid & !merge_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_cycles         <= '0;
      scatter_stall_cycles <= '0;
    end else if (pass_start) begin
      stall_cycles         <= '0;
      scatter_stall_cycles <= '0;
    end else if (stalled) begin
      if (stall_cycles != 16'hFFFF) begin
        stall_cycles <= stall_cycles + 1'b1;
      end
      if (scatter_blocked && scatter_stall_cycles != 16'hFFFF) begin
        scatter_stall_cycles <= scatter_stall_cycles + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass state
  // ---------------------------------------------------------------------------
  logic  scatter_active;

  // Busy falls in the cycle after the last write request, which is the
  // first cycle in which a read of that word sees it.
  assign scatter_active = accepting | head_valid | take_valid | mark_valid | place_valid
                          | scatter_valid | !(&queue_empty);
  assign idmap_busy     = accepting | head_valid | take_valid | mark_valid | place_valid
                          | flush_held | flush_partial | !idmap_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (pass_start) begin
      busy <= 1'b1;
    end else begin
      busy <= busy & scatter_active;
    end
  end

  // Checks
  entry_overflow : assert property (@(posedge clk) disable iff (reset)
    !(pop && entry_count == 2'(ENTRY_DEPTH) && !admit));
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    committed_bound : assert property (@(posedge clk) disable iff (reset)
      committed[bank] + COUNT_WIDTH'(admitted_share[bank])
        <= COUNT_WIDTH'(QUEUE_DEPTH + ADMIT_REACH - 1));
  end

  // Unused record bits
  logic unused_bits;
  always_comb begin
    unused_bits = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      unused_bits = unused_bits ^ (^merge_records[lane][WORD_WIDTH-1:PAD_BIT+1]);
      unused_bits = unused_bits ^ (^place_local[lane]) ^ (^mark_local[lane][NODE_WIDTH-1:SLOT_WIDTH]);
    end
  end

endmodule
