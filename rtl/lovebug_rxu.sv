// ============================================================================
// lovebug_rxu.sv
// Subgraph reindex unit, top level
// ============================================================================

module lovebug_rxu
  import rxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         edge_in_tvalid,
  output logic         edge_in_tready,
  input  logic [127:0] edge_in_tdata,
  input  logic [15:0]  edge_in_tkeep,
  input  logic         edge_in_tlast,

  output logic         idmap_out_tvalid,
  input  logic         idmap_out_tready,
  output logic [127:0] idmap_out_tdata,
  output logic [15:0]  idmap_out_tkeep,
  output logic         idmap_out_tlast,

  output logic         csr_out_tvalid,
  input  logic         csr_out_tready,
  output logic [127:0] csr_out_tdata,
  output logic [15:0]  csr_out_tkeep,
  output logic         csr_out_tlast,
  output logic         csr_out_tuser,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_aon_clock;
  logic core_dp_clock;
  logic [3:0] core_dp_band_clock;
  logic reg_clock;
  logic core_reset;
  logic reg_reset;
  logic datapath_enable;

  rxu_clocks u_clocks (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .datapath_enable (datapath_enable),
    .core_aon_clock  (core_aon_clock),
    .core_dp_clock   (core_dp_clock),
    .core_dp_band_clock (core_dp_band_clock),
    .reg_clock       (reg_clock)
  );

  rxu_reset_sync u_core_reset_sync (
    .clock     (core_aon_clock),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  rxu_reset_sync u_reg_reset_sync (
    .clock     (reg_clock),
    .reset_n   (reg_rst_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  logic                  command_start;
  logic                  command_clear;
  logic                  command_bist;
  logic [11:0]           bist_mask;
  logic [3:0]            bist_inject_bank;
  logic                  bist_inject_enable;
  logic                  command_taken;
  logic                  status_busy;
  logic                  status_bist_busy;
  logic                  status_done;
  logic                  status_refused;
  logic                  status_truncated;
  logic [11:0]           status_bist_done;
  logic [11:0]           status_bist_fail;
  logic [NODE_WIDTH-1:0] status_node_count;
  logic [EDGE_WIDTH-1:0] status_edge_count;
  logic [15:0]           status_block_cycles;
  logic [15:0]           status_scatter_stalls;

  rxu_regs u_regs (
    .reg_clock          (reg_clock),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .core_clock         (core_aon_clock),
    .core_reset         (core_reset),
    .command_start      (command_start),
    .command_clear      (command_clear),
    .command_bist       (command_bist),
    .bist_mask          (bist_mask),
    .bist_inject_bank   (bist_inject_bank),
    .bist_inject_enable (bist_inject_enable),
    .command_taken      (command_taken),
    .busy               (status_busy),
    .bist_busy          (status_bist_busy),
    .done               (status_done),
    .refused            (status_refused),
    .truncated          (status_truncated),
    .bist_done          (status_bist_done),
    .bist_fail          (status_bist_fail),
    .node_count         (status_node_count),
    .edge_count         (status_edge_count),
    .block_cycles       (status_block_cycles),
    .scatter_stalls     (status_scatter_stalls)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic                  load_enable;
  logic                  records_last_taken;
  logic                  input_beats_held;
  logic                  input_truncated;
  logic [EDGE_WIDTH-1:0] edge_count;
  logic                  presort_id_start;
  logic                  presort_csr_start;
  logic                  presort_busy;
  logic [8:0]            presort_word_count;
  logic                  merge_start;
  logic [3:0]            merge_run_log;
  logic [8:0]            merge_word_count;
  logic                  merge_source_b;
  logic                  merge_to_buffer;
  logic                  merge_to_dedup;
  logic                  merge_to_csr;
  logic                  merge_last_taken;
  logic                  dedup_start;
  logic                  dedup_busy;
  logic                  dedup_idmap_busy;
  logic [NODE_WIDTH-1:0] dedup_node_count;
  logic [15:0]           dedup_stall_cycles;
  logic [15:0]           dedup_scatter_stalls;
  logic                  csr_start;
  logic                  csr_busy;
  logic [2:0]            select_a;
  logic [2:0]            select_b;
  logic [3:0]            select_c;
  logic [11:0]           bist_start;
  logic [11:0]           bist_inject;
  logic [11:0]           bist_busy;
  logic [11:0]           bist_done;
  logic [11:0]           bist_fail;

  rxu_seq u_seq (
    .clk                   (core_aon_clock),
    .reset                 (core_reset),
    .command_start         (command_start),
    .command_clear         (command_clear),
    .command_bist          (command_bist),
    .bist_mask             (bist_mask),
    .bist_inject_bank      (bist_inject_bank),
    .bist_inject_enable    (bist_inject_enable),
    .command_taken         (command_taken),
    .status_busy           (status_busy),
    .status_bist_busy      (status_bist_busy),
    .status_done           (status_done),
    .status_refused        (status_refused),
    .status_truncated      (status_truncated),
    .status_bist_done      (status_bist_done),
    .status_bist_fail      (status_bist_fail),
    .status_node_count     (status_node_count),
    .status_edge_count     (status_edge_count),
    .status_block_cycles   (status_block_cycles),
    .status_scatter_stalls (status_scatter_stalls),
    .datapath_enable       (datapath_enable),
    .edge_in_tvalid        (edge_in_tvalid),
    .edge_in_tready        (edge_in_tready),
    .idmap_out_tvalid      (idmap_out_tvalid),
    .idmap_out_tlast       (idmap_out_tlast),
    .idmap_out_tready      (idmap_out_tready),
    .csr_out_tvalid        (csr_out_tvalid),
    .csr_out_tlast         (csr_out_tlast),
    .csr_out_tready        (csr_out_tready),
    .load_enable           (load_enable),
    .records_last_taken    (records_last_taken),
    .beats_held            (input_beats_held),
    .truncated             (input_truncated),
    .edge_count            (edge_count),
    .presort_id_start      (presort_id_start),
    .presort_csr_start     (presort_csr_start),
    .presort_busy          (presort_busy),
    .presort_word_count    (presort_word_count),
    .merge_start           (merge_start),
    .merge_run_log         (merge_run_log),
    .merge_word_count      (merge_word_count),
    .merge_source_b        (merge_source_b),
    .merge_to_buffer       (merge_to_buffer),
    .merge_to_dedup        (merge_to_dedup),
    .merge_to_csr          (merge_to_csr),
    .merge_last_taken      (merge_last_taken),
    .dedup_start           (dedup_start),
    .dedup_busy            (dedup_busy),
    .dedup_idmap_busy      (dedup_idmap_busy),
    .dedup_node_count      (dedup_node_count),
    .dedup_scatter_stalls  (dedup_scatter_stalls),
    .csr_start             (csr_start),
    .csr_busy              (csr_busy),
    .select_a              (select_a),
    .select_b              (select_b),
    .select_c              (select_c),
    .bist_start            (bist_start),
    .bist_inject           (bist_inject),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Input unit
  // --------------------------------------------------------------------------
  logic                  record_valid;
  record_t [LANES-1:0]   record_data;
  logic [2:0]            record_count;
  logic                  record_last;
  logic                  record_ready;

  rxu_input u_input (
    .clk            (core_aon_clock),
    .reset          (core_reset),
    .edge_in_tvalid (edge_in_tvalid),
    .edge_in_tready (edge_in_tready),
    .edge_in_tdata  (edge_in_tdata),
    .edge_in_tkeep  (edge_in_tkeep),
    .edge_in_tlast  (edge_in_tlast),
    .load_enable    (load_enable),
    .edge_count     (edge_count),
    .truncated      (input_truncated),
    .beats_held     (input_beats_held),
    .rec_valid      (record_valid),
    .rec_records    (record_data),
    .rec_count      (record_count),
    .rec_last       (record_last),
    .rec_ready      (record_ready)
  );

  assign records_last_taken = record_valid && record_ready && record_last;

  // --------------------------------------------------------------------------
  // Presorter
  // --------------------------------------------------------------------------
  logic                              presort_write_valid;
  logic [ADDR_WIDTH-1:0]             presort_write_address;
  record_t [BANKS-1:0]               presort_write_data;
  logic                              presort_read_valid;
  logic [ADDR_WIDTH-1:0]             presort_read_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  c_read_data;

  rxu_presort u_presort (
    .clk            (core_dp_clock),
    .reset          (core_reset),
    .id_pass_start  (presort_id_start),
    .csr_pass_start (presort_csr_start),
    .edge_count     (edge_count),
    .busy           (presort_busy),
    .word_count     (presort_word_count),
    .rec_valid      (record_valid),
    .rec_records    (record_data),
    .rec_count      (record_count),
    .rec_last       (record_last),
    .rec_ready      (record_ready),
    .write_valid    (presort_write_valid),
    .write_address  (presort_write_address),
    .write_data     (presort_write_data),
    .read_valid     (presort_read_valid),
    .read_address   (presort_read_address),
    .read_data      (c_read_data)
  );

  // --------------------------------------------------------------------------
  // Merge node
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                  merge_read_valid;
  logic [BANKS-1:0][ADDR_WIDTH-1:0]  merge_read_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  a_read_data;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  b_read_data;
  logic                              merge_out_valid;
  record_t [LANES-1:0]               merge_out_records;
  logic                              merge_out_last;
  logic                              merge_out_ready;
  logic                              merge_busy;
  logic                              dedup_merge_ready;
  logic                              csr_merge_ready;

  rxu_merge u_merge (
    .clk          (core_dp_clock),
    .reset        (core_reset),
    .pass_start   (merge_start),
    .run_log      (merge_run_log),
    .word_count   (merge_word_count),
    .source_b     (merge_source_b),
    .read_valid   (merge_read_valid),
    .read_address (merge_read_address),
    .read_data_a  (a_read_data),
    .read_data_b  (b_read_data),
    .out_valid    (merge_out_valid),
    .out_records  (merge_out_records),
    .out_last     (merge_out_last),
    .out_ready    (merge_out_ready),
    .busy         (merge_busy)
  );

  // A pass starts only once the previous one has drained, at the earliest in
  // the cycle its last beat is taken.
  assert property (@(posedge core_dp_clock) disable iff (core_reset)
                   merge_start |-> !merge_busy || merge_last_taken)
    else $error("merge pass started while the merge node is busy");

  assign merge_out_ready = merge_to_buffer
                        || (merge_to_dedup && dedup_merge_ready)
                        || (merge_to_csr && csr_merge_ready);

  assign merge_last_taken = merge_out_valid && merge_out_last && merge_to_buffer;

  // --------------------------------------------------------------------------
  // Merge output writer
  // --------------------------------------------------------------------------

  // Beat k of an ordinary pass goes to word k of the destination buffer, one
  // record per bank. It is offered to the banks unregistered, so the last
  // write of a pass leaves in the cycle the next pass starts, before the
  // buffers switch roles.
  logic                  merge_write_valid;
  logic [ADDR_WIDTH-1:0] merge_write_address_q;

  assign merge_write_valid = merge_out_valid && merge_to_buffer;

  always_ff @(posedge core_dp_clock) begin
    if (core_reset || merge_start) begin
      merge_write_address_q <= '0;
    end else if (merge_write_valid) begin
      merge_write_address_q <= merge_write_address_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Dedup unit
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                  scatter_valid;
  logic [BANKS-1:0][ADDR_WIDTH-1:0]  scatter_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  scatter_data;

  rxu_dedup u_dedup (
    .clk                  (core_dp_clock),
    .reset                (core_reset),
    .pass_start           (dedup_start),
    .busy                 (dedup_busy),
    .idmap_busy           (dedup_idmap_busy),
    .node_count           (dedup_node_count),
    .stall_cycles         (dedup_stall_cycles),
    .scatter_stall_cycles (dedup_scatter_stalls),
    .merge_valid          (merge_out_valid && merge_to_dedup),
    .merge_records        (merge_out_records),
    .merge_last           (merge_out_last),
    .merge_ready          (dedup_merge_ready),
    .idmap_out_tvalid     (idmap_out_tvalid),
    .idmap_out_tready     (idmap_out_tready),
    .idmap_out_tdata      (idmap_out_tdata),
    .idmap_out_tkeep      (idmap_out_tkeep),
    .idmap_out_tlast      (idmap_out_tlast),
    .write_valid          (scatter_valid),
    .write_address        (scatter_address),
    .write_data           (scatter_data)
  );

  // --------------------------------------------------------------------------
  // CSR emitter
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]       column_write_valid;
  logic [ADDR_WIDTH-1:0]  column_write_address;
  logic [WORD_WIDTH-1:0]  column_write_data;
  logic [BANKS-1:0]       column_read_valid;
  logic [ADDR_WIDTH-1:0]  column_read_address;

  rxu_csr u_csr (
    .clk            (core_dp_clock),
    .reset          (core_reset),
    .pass_start     (csr_start),
    .node_count     (dedup_node_count),
    .busy           (csr_busy),
    .merge_valid    (merge_out_valid && merge_to_csr),
    .merge_records  (merge_out_records),
    .merge_last     (merge_out_last),
    .merge_ready    (csr_merge_ready),
    .csr_out_tvalid (csr_out_tvalid),
    .csr_out_tready (csr_out_tready),
    .csr_out_tdata  (csr_out_tdata),
    .csr_out_tkeep  (csr_out_tkeep),
    .csr_out_tlast  (csr_out_tlast),
    .csr_out_tuser  (csr_out_tuser),
    .write_valid    (column_write_valid),
    .write_address  (column_write_address),
    .write_data     (column_write_data),
    .read_valid     (column_read_valid),
    .read_address   (column_read_address),
    .read_data      (c_read_data)
  );

  // --------------------------------------------------------------------------
  // Run buffers
  // --------------------------------------------------------------------------

  // Clients of A and B: presort writes, merge reads, merge output writes.
  // Clients of C: scatter writes, presort reads, column writes, column reads.
  logic [2:0][BANKS-1:0]                   a_valid;
  logic [2:0][BANKS-1:0][ADDR_WIDTH-1:0]   a_address;
  logic [2:0][BANKS-1:0][WORD_WIDTH-1:0]   a_data;
  logic [2:0][BANKS-1:0]                   b_valid;
  logic [2:0][BANKS-1:0][ADDR_WIDTH-1:0]   b_address;
  logic [2:0][BANKS-1:0][WORD_WIDTH-1:0]   b_data;
  logic [3:0][BANKS-1:0]                   c_valid;
  logic [3:0][BANKS-1:0][ADDR_WIDTH-1:0]   c_address;
  logic [3:0][BANKS-1:0][WORD_WIDTH-1:0]   c_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      a_valid[0][bank]   = presort_write_valid;
      a_address[0][bank] = presort_write_address;
      a_data[0][bank]    = presort_write_data[bank];
      a_valid[1][bank]   = merge_read_valid[bank];
      a_address[1][bank] = merge_read_address[bank];
      a_data[1][bank]    = '0;
      a_valid[2][bank]   = merge_write_valid;
      a_address[2][bank] = merge_write_address_q;
      a_data[2][bank]    = merge_out_records[bank];

      b_valid[0][bank]   = 1'b0;
      b_address[0][bank] = '0;
      b_data[0][bank]    = '0;
      b_valid[1][bank]   = merge_read_valid[bank];
      b_address[1][bank] = merge_read_address[bank];
      b_data[1][bank]    = '0;
      b_valid[2][bank]   = merge_write_valid;
      b_address[2][bank] = merge_write_address_q;
      b_data[2][bank]    = merge_out_records[bank];

      c_valid[0][bank]   = scatter_valid[bank];
      c_address[0][bank] = scatter_address[bank];
      c_data[0][bank]    = scatter_data[bank];
      c_valid[1][bank]   = presort_read_valid;
      c_address[1][bank] = presort_read_address;
      c_data[1][bank]    = '0;
      c_valid[2][bank]   = column_write_valid[bank];
      c_address[2][bank] = column_write_address;
      c_data[2][bank]    = column_write_data;
      c_valid[3][bank]   = column_read_valid[bank];
      c_address[3][bank] = column_read_address;
      c_data[3][bank]    = '0;
    end
  end

  rxu_buffer #(.CLIENTS(3)) u_buffer_a (
    .clk            (core_dp_clock),
    .band_clk       (core_dp_band_clock),
    .aon_clk        (core_aon_clock),
    .reset          (core_reset),
    .client_select  (select_a),
    .client_write   (3'b101),
    .client_valid   (a_valid),
    .client_address (a_address),
    .client_data    (a_data),
    .read_data      (a_read_data),
    .bist_start     (bist_start[3:0]),
    .bist_inject    (bist_inject[3:0]),
    .bist_busy      (bist_busy[3:0]),
    .bist_done      (bist_done[3:0]),
    .bist_fail      (bist_fail[3:0])
  );

  rxu_buffer #(.CLIENTS(3)) u_buffer_b (
    .clk            (core_dp_clock),
    .band_clk       (core_dp_band_clock),
    .aon_clk        (core_aon_clock),
    .reset          (core_reset),
    .client_select  (select_b),
    .client_write   (3'b101),
    .client_valid   (b_valid),
    .client_address (b_address),
    .client_data    (b_data),
    .read_data      (b_read_data),
    .bist_start     (bist_start[7:4]),
    .bist_inject    (bist_inject[7:4]),
    .bist_busy      (bist_busy[7:4]),
    .bist_done      (bist_done[7:4]),
    .bist_fail      (bist_fail[7:4])
  );

  rxu_buffer #(.CLIENTS(4)) u_buffer_c (
    .clk            (core_dp_clock),
    .band_clk       (core_dp_band_clock),
    .aon_clk        (core_aon_clock),
    .reset          (core_reset),
    .client_select  (select_c),
    .client_write   (4'b0101),
    .client_valid   (c_valid),
    .client_address (c_address),
    .client_data    (c_data),
    .read_data      (c_read_data),
    .bist_start     (bist_start[11:8]),
    .bist_inject    (bist_inject[11:8]),
    .bist_busy      (bist_busy[11:8]),
    .bist_done      (bist_done[11:8]),
    .bist_fail      (bist_fail[11:8])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The layout flow stitches the chains and drives these ports.
  assign scan_out = 16'h0000;

  // --------------------------------------------------------------------------
  // Unused inputs
  // --------------------------------------------------------------------------

  // The dedup unit's total stall count has no register, only its scatter part.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, dedup_stall_cycles};

endmodule
