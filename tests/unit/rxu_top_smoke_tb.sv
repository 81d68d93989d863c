// ============================================================================
// rxu_top_smoke_tb.sv
// Quick top-level run of a few blocks
// ============================================================================

`timescale 1ns/1ps

module rxu_top_smoke_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real core_half = 0.4545;

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;

  always #(core_half) core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;
  always #1.25 test_clk = ~test_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         edge_in_tvalid = 1'b0;
  logic         edge_in_tready;
  logic [127:0] edge_in_tdata  = '0;
  logic [15:0]  edge_in_tkeep  = '0;
  logic         edge_in_tlast  = 1'b0;
  logic         idmap_out_tvalid;
  logic         idmap_out_tready = 1'b0;
  logic [127:0] idmap_out_tdata;
  logic [15:0]  idmap_out_tkeep;
  logic         idmap_out_tlast;
  logic         csr_out_tvalid;
  logic         csr_out_tready = 1'b0;
  logic [127:0] csr_out_tdata;
  logic [15:0]  csr_out_tkeep;
  logic         csr_out_tlast;
  logic         csr_out_tuser;
  logic         reg_req   = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  lovebug_rxu dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .edge_in_tvalid   (edge_in_tvalid),
    .edge_in_tready   (edge_in_tready),
    .edge_in_tdata    (edge_in_tdata),
    .edge_in_tkeep    (edge_in_tkeep),
    .edge_in_tlast    (edge_in_tlast),
    .idmap_out_tvalid (idmap_out_tvalid),
    .idmap_out_tready (idmap_out_tready),
    .idmap_out_tdata  (idmap_out_tdata),
    .idmap_out_tkeep  (idmap_out_tkeep),
    .idmap_out_tlast  (idmap_out_tlast),
    .csr_out_tvalid   (csr_out_tvalid),
    .csr_out_tready   (csr_out_tready),
    .csr_out_tdata    (csr_out_tdata),
    .csr_out_tkeep    (csr_out_tkeep),
    .csr_out_tlast    (csr_out_tlast),
    .csr_out_tuser    (csr_out_tuser),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .test_clk         (test_clk),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Block under test and its expected outputs
  // --------------------------------------------------------------------------
  int unsigned source_id [512];
  int unsigned target_id [512];
  int unsigned id_map [$];
  int unsigned row_pointer [$];
  int unsigned column [$];

  int unsigned seen_id_map [$];
  int unsigned seen_row_pointer [$];
  int unsigned seen_column [$];
  bit          id_map_closed;
  bit          column_closed;
  bit          break_check;
  int          errors;
  int          stall_percent;

  longint unsigned cycle;
  longint unsigned first_beat_cycle;
  longint unsigned last_beat_cycle;
  bit              first_beat_seen;
  int unsigned     worst_cycles;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t %s", $realtime, message);
    end
  endtask

  function automatic int unsigned local_of(int unsigned id);
    int low;
    int high;
    int middle;
    low = 0;
    high = id_map.size() - 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (id_map[middle] < id) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  task automatic build_expected(input int edges);
    int unsigned all_id [$];
    longint unsigned pair [$];
    int unsigned count [$];
    all_id = {};
    for (int i = 0; i < edges; i++) begin
      all_id.push_back(source_id[i]);
      all_id.push_back(target_id[i]);
    end
    all_id.sort();
    id_map = {};
    foreach (all_id[i]) begin
      if (i == 0 || all_id[i] != all_id[i-1]) begin
        id_map.push_back(all_id[i]);
      end
    end

    count = {};
    for (int d = 0; d <= id_map.size(); d++) begin
      count.push_back(0);
    end
    pair = {};
    for (int i = 0; i < edges; i++) begin
      int unsigned destination;
      int unsigned source;
      destination = local_of(target_id[i]);
      source = local_of(source_id[i]);
      count[destination + 1]++;
      pair.push_back({32'(destination), 32'(source)});
    end
    row_pointer = {};
    row_pointer.push_back(0);
    for (int d = 1; d <= id_map.size(); d++) begin
      row_pointer.push_back(row_pointer[d-1] + count[d]);
    end
    pair.sort();
    column = {};
    foreach (pair[i]) begin
      column.push_back(int'(pair[i][31:0]));
    end
    if (break_check) begin
      column[0] = column[0] ^ 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_value);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
    end while (!reg_ack);
    read_value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  // --------------------------------------------------------------------------
  // Output collection
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (idmap_out_tvalid && idmap_out_tready) begin
      for (int q = 0; q < 4; q++) begin
        if (idmap_out_tkeep[4*q]) begin
          seen_id_map.push_back(idmap_out_tdata[32*q +: 32]);
        end
      end
      if (idmap_out_tlast) begin
        id_map_closed <= 1'b1;
      end
      last_beat_cycle <= cycle;
    end
    if (csr_out_tvalid && csr_out_tready) begin
      for (int q = 0; q < 8; q++) begin
        if (csr_out_tkeep[2*q]) begin
          if (csr_out_tuser) begin
            seen_column.push_back(32'(csr_out_tdata[16*q +: 16]));
          end else begin
            seen_row_pointer.push_back(32'(csr_out_tdata[16*q +: 16]));
          end
        end
      end
      if (csr_out_tlast && csr_out_tuser) begin
        column_closed <= 1'b1;
      end
      last_beat_cycle <= cycle;
    end
    if (edge_in_tvalid && edge_in_tready && !first_beat_seen) begin
      first_beat_seen <= 1'b1;
      first_beat_cycle <= cycle;
    end
  end

  always @(negedge core_clk) begin
    idmap_out_tready <= ($urandom_range(99) >= stall_percent);
    csr_out_tready <= ($urandom_range(99) >= stall_percent);
  end

  // --------------------------------------------------------------------------
  // Buffer roles and merge consumers
  // --------------------------------------------------------------------------

  // Every client of a buffer has its own role, except the column writes and
  // reads of C, which are selected together. Merge beats reach the dedup unit
  // and the CSR emitter only in their own passes, once their start has made
  // them accept. Sampled on the falling edge, where the flops have settled.
  always @(negedge core_clk) begin
    if (core_rst_n && !dut.core_reset) begin
      if (!$onehot0(dut.u_buffer_a.select_q) || !$onehot0(dut.u_buffer_b.select_q)) begin
        fail_check($sformatf("buffer roles A %b, B %b", dut.u_buffer_a.select_q,
                             dut.u_buffer_b.select_q));
      end
      if (!(dut.u_buffer_c.select_q inside {4'b0000, 4'b0001, 4'b0010, 4'b1100})) begin
        fail_check($sformatf("buffer C role %b", dut.u_buffer_c.select_q));
      end
      if (dut.u_dedup.merge_valid && !dut.u_dedup.accepting) begin
        fail_check("merge beat offered to the dedup unit outside its pass");
      end
      if (dut.u_csr.merge_valid && !dut.u_csr.accepting) begin
        fail_check("merge beat offered to the CSR emitter outside its pass");
      end
    end
  end

  // --------------------------------------------------------------------------
  // One block
  // --------------------------------------------------------------------------
  task automatic compare_list(input string name, ref int unsigned seen [$],
                              ref int unsigned expected [$]);
    if (seen.size() != expected.size()) begin
      fail_check($sformatf("%s has %0d entries, expected %0d", name, seen.size(), expected.size()));
      return;
    end
    foreach (expected[i]) begin
      if (seen[i] != expected[i]) begin
        fail_check($sformatf("%s[%0d] = %0h, expected %0h", name, i, seen[i], expected[i]));
        return;
      end
    end
  endtask

  task automatic run_block(input int edges, input int unsigned id_range);
    logic [31:0] value;
    int beats;
    longint unsigned start_cycle;
    logic [15:0] cycles_register;
    for (int i = 0; i < edges; i++) begin
      source_id[i] = (id_range == 0) ? $urandom() : $urandom_range(id_range);
      target_id[i] = (id_range == 0) ? $urandom() : $urandom_range(id_range);
    end
    build_expected(edges);
    seen_id_map = {};
    seen_row_pointer = {};
    seen_column = {};
    id_map_closed = 1'b0;
    column_closed = 1'b0;
    first_beat_seen = 1'b0;

    register_access(1'b1, 8'h00, 32'h1, value);

    beats = (edges + 1) / 2;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk);
      edge_in_tvalid = 1'b1;
      edge_in_tdata = {target_id[2*beat+1], source_id[2*beat+1], target_id[2*beat], source_id[2*beat]};
      edge_in_tkeep = (2*beat + 1 < edges) ? 16'hffff : 16'h00ff;
      edge_in_tlast = (beat == beats - 1);
      do begin
        @(posedge core_clk);
      end while (!edge_in_tready);
    end
    @(negedge core_clk);
    edge_in_tvalid = 1'b0;
    edge_in_tlast = 1'b0;

    start_cycle = cycle;
    while (!(id_map_closed && column_closed)) begin
      @(posedge core_clk);
      if (cycle - start_cycle > 200000) begin
        fail_check($sformatf("block of %0d edges timed out", edges));
        $fatal(1, "FAIL rxu_top_smoke");
      end
    end

    compare_list("id_map", seen_id_map, id_map);
    compare_list("row_pointer", seen_row_pointer, row_pointer);
    compare_list("column", seen_column, column);

    do begin
      register_access(1'b0, 8'h04, 32'h0, value);
    end while (!value[2] || value[0]);
    register_access(1'b0, 8'h10, 32'h0, value);
    if (value[10:0] != id_map.size() || value[25:16] != 10'(edges)) begin
      fail_check($sformatf("BLOCK_INFO %08h for m %0d n %0d", value, id_map.size(), edges));
    end
    register_access(1'b0, 8'h14, 32'h0, value);
    cycles_register = value[15:0];
    register_access(1'b0, 8'h18, 32'h0, value);
    $display("block n %0d m %0d cycles %0d register %0d scatter stalls %0d", edges, id_map.size(),
             last_beat_cycle - first_beat_cycle + 1, cycles_register, value[15:0]);
    if (cycles_register != 16'(last_beat_cycle - first_beat_cycle + 1)) begin
      fail_check($sformatf("BLOCK_CYCLES %0d, measured %0d", cycles_register,
                           last_beat_cycle - first_beat_cycle + 1));
    end
    if (stall_percent == 0 && last_beat_cycle - first_beat_cycle + 1 > worst_cycles) begin
      worst_cycles = int'(last_beat_cycle - first_beat_cycle + 1);
    end
    register_access(1'b1, 8'h00, 32'h2, value);
  endtask

  // --------------------------------------------------------------------------
  // Run list
  // --------------------------------------------------------------------------
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
    break_check = $test$plusargs("break");
    errors = 0;
    stall_percent = 0;
    worst_cycles = 0;
    #200;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #100;

    run_block(1, 0);
    run_block(5, 16);
    run_block(37, 0);
    run_block(512, 0);
    run_block(512, 300);
    stall_percent = 30;
    run_block(200, 64);
    stall_percent = 0;
    run_block(512, 0);

    $display("FIGURE block_cycles %0d", worst_cycles);
    if (errors != 0) begin
      $fatal(1, "FAIL rxu_top_smoke %0d errors", errors);
    end
    $display("PASS rxu_top_smoke");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL rxu_top_smoke watchdog");
  end

endmodule
