// ============================================================================
// rxu_seq.sv
// Pass sequencer, commands and block status
// ============================================================================

module rxu_seq
  import rxu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Commands from the register port
  input  logic                    command_start,
  input  logic                    command_clear,
  input  logic                    command_bist,
  input  logic [11:0]             bist_mask,
  input  logic [3:0]              bist_inject_bank,
  input  logic                    bist_inject_enable,
  output logic                    command_taken,

  // Status snapshot
  output logic                    status_busy,
  output logic                    status_bist_busy,
  output logic                    status_done,
  output logic                    status_refused,
  output logic                    status_truncated,
  output logic [11:0]             status_bist_done,
  output logic [11:0]             status_bist_fail,
  output logic [NODE_WIDTH-1:0]   status_node_count,
  output logic [EDGE_WIDTH-1:0]   status_edge_count,
  output logic [15:0]             status_block_cycles,
  output logic [15:0]             status_scatter_stalls,

  // Datapath root gate
  output logic                    datapath_enable,

  // Port activity for the cycle count
  input  logic                    edge_in_tvalid,
  input  logic                    edge_in_tready,
  input  logic                    idmap_out_tvalid,
  input  logic                    idmap_out_tlast,
  input  logic                    idmap_out_tready,
  input  logic                    csr_out_tvalid,
  input  logic                    csr_out_tlast,
  input  logic                    csr_out_tready,

  // Input unit
  output logic                    load_enable,
  input  logic                    records_last_taken,
  input  logic                    beats_held,
  input  logic                    truncated,
  input  logic [EDGE_WIDTH-1:0]   edge_count,

  // Presorter
  output logic                    presort_id_start,
  output logic                    presort_csr_start,
  input  logic                    presort_busy,
  input  logic [8:0]              presort_word_count,

  // Merge node and its consumers
  output logic                    merge_start,
  output logic [3:0]              merge_run_log,
  output logic [8:0]              merge_word_count,
  output logic                    merge_source_b,
  output logic                    merge_to_buffer,
  output logic                    merge_to_dedup,
  output logic                    merge_to_csr,
  input  logic                    merge_last_taken,

  // Dedup unit
  output logic                    dedup_start,
  input  logic                    dedup_busy,
  input  logic                    dedup_idmap_busy,
  input  logic [NODE_WIDTH-1:0]   dedup_node_count,
  input  logic [15:0]             dedup_scatter_stalls,

  // CSR emitter
  output logic                    csr_start,
  input  logic                    csr_busy,

  // Buffer roles, one bit per client
  output logic [2:0]              select_a,
  output logic [2:0]              select_b,
  output logic [3:0]              select_c,

  // BIST
  output logic [11:0]             bist_start,
  output logic [11:0]             bist_inject,
  input  logic [11:0]             bist_busy,
  input  logic [11:0]             bist_done,
  input  logic [11:0]             bist_fail
);

  // --------------------------------------------------------------------------
  // Buffer clients
  // --------------------------------------------------------------------------
  localparam logic [2:0] AB_PRESORT_WRITE  = 3'b001;
  localparam logic [2:0] AB_MERGE_READ     = 3'b010;
  localparam logic [2:0] AB_MERGE_WRITE    = 3'b100;
  localparam logic [3:0] C_SCATTER         = 4'b0001;
  localparam logic [3:0] C_PRESORT_READ    = 4'b0010;
  localparam logic [3:0] C_COLUMN          = 4'b1100;

  localparam logic [3:0] FIRST_RUN_LOG = 4'($clog2(PRESORT_RUN));

  typedef enum logic [2:0] {
    IDLE,
    ID_PRESORT,
    MERGE,
    CSR_PRESORT,
    FINISH
  } state_t;

  state_t      state_q;
  logic        in_flight_q;
  logic        bist_running_q;
  logic        enable_q;
  logic        settle_q;
  logic        csr_phase_q;
  logic        last_pass_q;
  logic [3:0]  run_log_q;
  logic [8:0]  word_count_q;
  logic        source_b_q;
  logic        load_enable_q;
  logic        presort_id_start_q;
  logic        presort_csr_start_q;
  logic        dedup_start_q;
  logic        csr_start_q;
  logic        to_buffer_q;
  logic        to_dedup_q;
  logic        to_csr_q;
  logic [2:0]  select_a_q;
  logic [2:0]  select_b_q;
  logic [3:0]  select_c_q;
  logic        command_taken_q;
  logic        done_q;
  logic        refused_q;
  logic        truncated_q;
  logic [11:0] bist_start_q;
  logic [11:0] bist_inject_q;
  logic [1:0]  bist_settle_q;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  logic idle;
  logic start_accepted;
  logic bist_accepted;
  logic command_refused;
  logic block_done;

  assign idle            = !in_flight_q && !bist_running_q;
  assign start_accepted  = command_start && idle;
  assign bist_accepted   = command_bist && idle;
  assign command_refused = (command_start || command_bist) && !idle;
  assign block_done      = (state_q == FINISH);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_taken_q <= 1'b0;
      done_q          <= 1'b0;
      refused_q       <= 1'b0;
      truncated_q     <= 1'b0;
    end else begin
      // An accepted START clears DONE and TRUNCATED of the last block. It
      // never meets their events, which come only while a block is in flight.
      command_taken_q <= command_start || command_clear || command_bist;
      done_q          <= (done_q && !command_clear && !start_accepted) || block_done;
      refused_q       <= (refused_q && !command_clear) || command_refused;
      truncated_q     <= (truncated_q && !command_clear && !start_accepted) || (truncated && in_flight_q);
    end
  end

  // --------------------------------------------------------------------------
  // BIST launch and completion
  // --------------------------------------------------------------------------

  logic bist_finished;

  assign bist_finished = bist_running_q && (bist_settle_q == 2'd0) && (bist_busy == '0);

  // The start pulse leaves with the accepting edge, which also opens the
  // datapath root gate, so the banks see it at the next gated edge. Their busy
  // flags follow a cycle later, hence the settle count before they are read.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_running_q <= 1'b0;
      bist_settle_q  <= 2'd0;
      bist_start_q   <= '0;
      bist_inject_q  <= '0;
    end else begin
      bist_start_q <= '0;
      if (bist_accepted) begin
        bist_running_q <= 1'b1;
        bist_settle_q  <= 2'd3;
        bist_start_q   <= bist_mask;
        for (int bank = 0; bank < 12; bank++) begin
          bist_inject_q[bank] <= bist_inject_enable && (bist_inject_bank == 4'(bank));
        end
      end else if (bist_settle_q != 2'd0) begin
        bist_settle_q <= bist_settle_q - 2'd1;
      end else if (bist_finished) begin
        bist_running_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass schedule
  // --------------------------------------------------------------------------

  // A merge pass is the last of its phase once its output runs cover every
  // record in the buffer.
  function automatic logic covers_all(input logic [3:0] run_log, input logic [8:0] words);
    return {words, 2'b00} <= (11'd2 << run_log);
  endfunction

  logic       next_last;
  logic       next_source_b;
  logic [3:0] next_run_log;

  always_comb begin
    if (state_q == MERGE) begin
      next_run_log  = run_log_q + 4'd1;
      next_source_b = !source_b_q;
    end else begin
      next_run_log  = FIRST_RUN_LOG;
      next_source_b = 1'b0;
    end
  end

  logic [8:0] next_word_count;
  logic       merge_next_last_q;

  assign next_word_count = (state_q == MERGE) ? word_count_q : presort_word_count;

  // The compare is made a cycle ahead, which is safe because a merge pass
  // never ends in the cycle after it starts. The first merge of a phase only
  // needs a compare against a constant.
  always_ff @(posedge clk) begin
    merge_next_last_q <= covers_all(run_log_q + 4'd1, word_count_q);
  end

  assign next_last = (state_q == MERGE) ? merge_next_last_q
                                        : (presort_word_count <= 9'(PRESORT_RUN / 2));

  logic pass_over;

  always_comb begin
    pass_over = 1'b0;
    case (state_q)
      ID_PRESORT,
      CSR_PRESORT: pass_over = !settle_q && !presort_busy;
      MERGE: begin
        if (!last_pass_q) begin
          pass_over = merge_last_taken;
        end else if (!csr_phase_q) begin
          pass_over = !settle_q && !dedup_busy;
        end else begin
          pass_over = !settle_q && !csr_busy && !dedup_idmap_busy;
        end
      end
      default: pass_over = 1'b0;
    endcase
  end

  logic phase_over;
  logic launch;
  logic to_csr_presort;
  logic to_finish;

  assign phase_over     = pass_over && (state_q == MERGE) && last_pass_q;
  assign launch         = pass_over && !phase_over;
  assign to_csr_presort = phase_over && !csr_phase_q;
  assign to_finish      = phase_over && csr_phase_q;

  // --------------------------------------------------------------------------
  // Buffer roles
  // --------------------------------------------------------------------------

  // The buffers register these selects themselves, so the next roles leave
  // here unregistered and take effect on the edge that ends the pass. The
  // last write of an ordinary pass is offered in that same cycle and still
  // sees the old roles.
  logic [2:0] select_a_next;
  logic [2:0] select_b_next;
  logic [3:0] select_c_next;

  always_comb begin
    select_a_next = select_a_q;
    select_b_next = select_b_q;
    select_c_next = select_c_q;
    if (start_accepted) begin
      select_a_next = AB_PRESORT_WRITE;
      select_b_next = '0;
      select_c_next = '0;
    end else if (to_csr_presort) begin
      select_a_next = AB_PRESORT_WRITE;
      select_b_next = '0;
      select_c_next = C_PRESORT_READ;
    end else if (to_finish) begin
      select_a_next = '0;
      select_b_next = '0;
      select_c_next = '0;
    end else if (launch) begin
      select_a_next = next_source_b ? (next_last ? 3'b000 : AB_MERGE_WRITE) : AB_MERGE_READ;
      select_b_next = next_source_b ? AB_MERGE_READ  : (next_last ? 3'b000 : AB_MERGE_WRITE);
      if (!next_last) begin
        select_c_next = '0;
      end else if (csr_phase_q) begin
        select_c_next = C_COLUMN;
      end else begin
        select_c_next = C_SCATTER;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q             <= IDLE;
      in_flight_q         <= 1'b0;
      settle_q            <= 1'b0;
      csr_phase_q         <= 1'b0;
      last_pass_q         <= 1'b0;
      run_log_q           <= FIRST_RUN_LOG;
      word_count_q        <= '0;
      source_b_q          <= 1'b0;
      load_enable_q       <= 1'b0;
      presort_id_start_q  <= 1'b0;
      presort_csr_start_q <= 1'b0;
      dedup_start_q       <= 1'b0;
      csr_start_q         <= 1'b0;
      to_buffer_q         <= 1'b0;
      to_dedup_q          <= 1'b0;
      to_csr_q            <= 1'b0;
      select_a_q          <= '0;
      select_b_q          <= '0;
      select_c_q          <= '0;
    end else begin
      settle_q            <= 1'b0;
      presort_id_start_q  <= 1'b0;
      presort_csr_start_q <= 1'b0;
      dedup_start_q       <= 1'b0;
      csr_start_q         <= 1'b0;
      select_a_q          <= select_a_next;
      select_b_q          <= select_b_next;
      select_c_q          <= select_c_next;

      if (records_last_taken) begin
        load_enable_q <= 1'b0;
      end

      if (start_accepted) begin
        state_q            <= ID_PRESORT;
        in_flight_q        <= 1'b1;
        settle_q           <= 1'b1;
        csr_phase_q        <= 1'b0;
        load_enable_q      <= 1'b1;
        presort_id_start_q <= 1'b1;
      end

      if (to_csr_presort) begin
        state_q             <= CSR_PRESORT;
        settle_q            <= 1'b1;
        csr_phase_q         <= 1'b1;
        presort_csr_start_q <= 1'b1;
        to_dedup_q          <= 1'b0;
      end

      if (to_finish) begin
        state_q  <= FINISH;
        to_csr_q <= 1'b0;
      end

      if (state_q == FINISH) begin
        state_q     <= IDLE;
        in_flight_q <= 1'b0;
      end

      // The merge node takes pass_start in this same cycle, and the unit
      // behind the last pass of a phase gets its own start one cycle later,
      // well ahead of the first merged beat.
      if (launch) begin
        state_q       <= MERGE;
        settle_q      <= 1'b1;
        dedup_start_q <= next_last && !csr_phase_q;
        csr_start_q   <= next_last && csr_phase_q;
        to_buffer_q   <= !next_last;
        to_dedup_q    <= next_last && !csr_phase_q;
        to_csr_q      <= next_last && csr_phase_q;
        last_pass_q   <= next_last;
        run_log_q     <= next_run_log;
        source_b_q    <= next_source_b;
        word_count_q  <= next_word_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath root gate
  // --------------------------------------------------------------------------

  // Closed on the same edge that ends the block or the BIST run, so every
  // datapath unit is idle before its clock stops.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
    end else if (start_accepted || bist_accepted) begin
      enable_q <= 1'b1;
    end else if (block_done || bist_finished) begin
      enable_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Block cycle count
  // --------------------------------------------------------------------------

  // Port handshakes are captured by plain flops first, because an input pin
  // may feed only flops. Both events are seen one cycle late, which cancels.
  // The count starts at 2 so that the first and the last cycle both count.
  logic        edge_valid_q;
  logic        edge_ready_q;
  logic        idmap_last_q;
  logic        idmap_ready_q;
  logic        csr_last_q;
  logic        csr_ready_q;
  logic        counting_q;
  logic [15:0] cycle_count_q;
  logic [15:0] last_output_q;

  always_ff @(posedge clk) begin
    edge_valid_q  <= edge_in_tvalid;
    edge_ready_q  <= edge_in_tready;
    idmap_last_q  <= idmap_out_tvalid && idmap_out_tlast;
    idmap_ready_q <= idmap_out_tready;
    csr_last_q    <= csr_out_tvalid && csr_out_tlast;
    csr_ready_q   <= csr_out_tready;
  end

  logic first_beat;
  logic last_beat;

  assign first_beat = edge_valid_q && edge_ready_q && !counting_q;
  assign last_beat  = (idmap_last_q && idmap_ready_q) || (csr_last_q && csr_ready_q);

  // A block whose first beat was taken before its START, and waits in the
  // skid buffer, counts from the cycle that accepts the START.
  always_ff @(posedge clk) begin
    if (reset) begin
      counting_q    <= 1'b0;
      cycle_count_q <= '0;
      last_output_q <= '0;
    end else if (start_accepted) begin
      counting_q    <= beats_held;
      cycle_count_q <= 16'(beats_held);
      last_output_q <= '0;
    end else if (in_flight_q) begin
      if (first_beat) begin
        counting_q    <= 1'b1;
        cycle_count_q <= 16'd2;
      end else if (counting_q && cycle_count_q != 16'hffff) begin
        cycle_count_q <= cycle_count_q + 16'd1;
      end
      if (last_beat && counting_q) begin
        last_output_q <= cycle_count_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath pause while the input waits
  // --------------------------------------------------------------------------

  // The root gate also closes while a block waits on the sampler. It closes
  // only after 15 cycles with no beat at the port flops or in the skid
  // buffer, which is longer than the presorter and the bank writes behind it
  // need to drain at either run length, so the datapath stops at rest. A beat
  // seen at the port flops opens it for the next edge, which is the first
  // that can take the beat's records.
  logic       input_activity;
  logic [3:0] quiet_q;
  logic       pause_q;

  assign input_activity = (edge_valid_q && edge_ready_q) || beats_held || start_accepted;

  always_ff @(posedge clk) begin
    if (reset || input_activity) begin
      quiet_q <= '0;
    end else if (quiet_q != 4'hf) begin
      quiet_q <= quiet_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pause_q <= 1'b0;
    end else begin
      pause_q <= (state_q == ID_PRESORT) && load_enable_q && (quiet_q == 4'hf) && !input_activity;
    end
  end

  // --------------------------------------------------------------------------
  // Status of the last block
  // --------------------------------------------------------------------------
  logic [NODE_WIDTH-1:0] node_count_q;
  logic [EDGE_WIDTH-1:0] edge_count_q;
  logic [15:0]           block_cycles_q;
  logic [15:0]           scatter_stalls_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      node_count_q     <= '0;
      edge_count_q     <= '0;
      block_cycles_q   <= '0;
      scatter_stalls_q <= '0;
    end else if (block_done) begin
      node_count_q     <= dedup_node_count;
      edge_count_q     <= edge_count;
      block_cycles_q   <= (last_beat && counting_q) ? cycle_count_q : last_output_q;
      scatter_stalls_q <= dedup_scatter_stalls;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign command_taken         = command_taken_q;
  assign status_busy           = in_flight_q;
  assign status_bist_busy      = bist_running_q;
  assign status_done           = done_q;
  assign status_refused        = refused_q;
  assign status_truncated      = truncated_q;
  assign status_bist_done      = bist_done;
  assign status_bist_fail      = bist_fail;
  assign status_node_count     = node_count_q;
  assign status_edge_count     = edge_count_q;
  assign status_block_cycles   = block_cycles_q;
  assign status_scatter_stalls = scatter_stalls_q;
  assign datapath_enable       = enable_q && !pause_q;
  assign load_enable           = load_enable_q;
  assign presort_id_start      = presort_id_start_q;
  assign presort_csr_start     = presort_csr_start_q;
  assign merge_start           = launch;
  assign merge_run_log         = next_run_log;
  assign merge_word_count      = next_word_count;
  assign merge_source_b        = source_b_q;
  assign merge_to_buffer       = to_buffer_q;
  assign merge_to_dedup        = to_dedup_q;
  assign merge_to_csr          = to_csr_q;
  assign dedup_start           = dedup_start_q;
  assign csr_start             = csr_start_q;
  assign select_a              = select_a_next;
  assign select_b              = select_b_next;
  assign select_c              = select_c_next;
  assign bist_start            = bist_start_q;
  assign bist_inject           = bist_inject_q;

endmodule
