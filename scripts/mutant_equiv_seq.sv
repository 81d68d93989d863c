// ============================================================================
// mutant_equiv_seq.sv
// Directed port sequences with a port change log
// ============================================================================

`timescale 1ns/1ps

module mutant_equiv_seq #(
  parameter real CORE_PERIOD_NS = 0.833
);

  localparam real REG_PERIOD_NS  = 5.0;
  localparam real TEST_PERIOD_NS = 2.5;
  localparam real RESET_NS       = 110 * CORE_PERIOD_NS;

  localparam logic [7:0] ADDR_CONTROL      = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h08;
  localparam logic [7:0] ADDR_BIST_STATUS  = 8'h0C;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic           core_clk = 1'b0;
  logic           core_rst_n = 1'b0;
  logic           edge_in_tvalid = 1'b0;
  logic           edge_in_tready;
  logic [127:0]   edge_in_tdata = '0;
  logic [15:0]    edge_in_tkeep = '0;
  logic           edge_in_tlast = 1'b0;
  logic           idmap_out_tvalid;
  logic           idmap_out_tready = 1'b1;
  logic [127:0]   idmap_out_tdata;
  logic [15:0]    idmap_out_tkeep;
  logic           idmap_out_tlast;
  logic           csr_out_tvalid;
  logic           csr_out_tready = 1'b1;
  logic [127:0]   csr_out_tdata;
  logic [15:0]    csr_out_tkeep;
  logic           csr_out_tlast;
  logic           csr_out_tuser;
  logic           reg_clk = 1'b0;
  logic           reg_rst_n = 1'b0;
  logic           reg_req = 1'b0;
  logic           reg_ack;
  logic           reg_write = 1'b0;
  logic [7:0]     reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic [31:0]    reg_rdata;
  logic           test_clk = 1'b0;
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;

  lovebug_rxu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit test_running = 1'b0;

  initial forever begin
    #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.3);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // test_clk runs in whole periods and stops low
  initial forever begin
    if (test_running) begin
      #(TEST_PERIOD_NS / 2.0) test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2.0) test_clk = 1'b0;
    end else begin
      #(0.1);
    end
  end

  // ==========================================================================
  // Port change log
  // ==========================================================================
  integer fd;
  string  path;

  initial begin
    if (!$value$plusargs("trace=%s", path)) path = "sequence.txt";
    fd = $fopen(path, "w");
  end

  always @(edge_in_tready, idmap_out_tvalid, idmap_out_tdata, idmap_out_tkeep, idmap_out_tlast,
           csr_out_tvalid, csr_out_tdata, csr_out_tkeep, csr_out_tlast, csr_out_tuser,
           reg_ack, reg_rdata, scan_out) begin
    $fwrite(fd, "%0t tready=%b idmap=%b/%h/%h/%b csr=%b/%h/%h/%b/%b ack=%b rdata=%h scan_out=%h\n", $time,
            edge_in_tready, idmap_out_tvalid, idmap_out_tdata, idmap_out_tkeep, idmap_out_tlast,
            csr_out_tvalid, csr_out_tdata, csr_out_tkeep, csr_out_tlast, csr_out_tuser,
            reg_ack, reg_rdata, scan_out);
  end

  task automatic mark(string step);
    $fwrite(fd, "%0t step %s\n", $time, step);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  // In functional mode the port runs on reg_clk, in capture on test_clk.
  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata);
    int waited;
    if (test_mode) @(negedge test_clk); else @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      if (test_mode) @(negedge test_clk); else @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    $fwrite(fd, "%0t access %s %h -> ack %b data %h\n", $time, write ? "write" : "read", addr, reg_ack, reg_rdata);
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (test_mode) @(negedge test_clk); else @(negedge reg_clk);
  endtask

  // ==========================================================================
  // Mode changes
  // ==========================================================================
  // test_clk is stopped for at least 10 ns around every change of scan_en.
  task automatic shift_window(int periods);
    test_running = 1'b0;
    #(12.0);
    scan_en = 1'b1;
    #(12.0);
    test_running = 1'b1;
    repeat (4 * periods) @(negedge test_clk);
    test_running = 1'b0;
    #(12.0);
    scan_en = 1'b0;
    #(12.0);
    test_running = 1'b1;
  endtask

  task automatic enter_test_mode();
    test_running = 1'b0;
    #(12.0);
    test_mode = 1'b1;
    #(12.0);
    test_running = 1'b1;
  endtask

  task automatic leave_test_mode();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge test_clk);
    test_running = 1'b0;
    #(12.0);
    test_mode = 1'b0;
    #(RESET_NS);
    @(negedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // power-up reset, then an access in the first register cycle
    mark("power-up reset");
    #(RESET_NS);
    @(posedge reg_clk);
    #(0.1);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_access(1'b0, ADDR_STATUS, 32'h0);
    reg_access(1'b0, ADDR_BIST_STATUS, 32'h0);

    // BIST of every bank, interrupted by shift windows and capture reads
    mark("BIST started, shift windows");
    reg_access(1'b1, ADDR_BIST_CONTROL, 32'h0000_0FFF);
    repeat (400) @(negedge core_clk);
    enter_test_mode();
    for (int window = 0; window < 6; window++) begin
      shift_window(16 + 8 * window);
      repeat (3) @(negedge test_clk);
      reg_access(1'b0, ADDR_STATUS, 32'h0);
      reg_access(1'b0, ADDR_BIST_STATUS, 32'h0);
    end
    mark("capture run");
    repeat (8000) @(negedge test_clk);
    reg_access(1'b0, ADDR_STATUS, 32'h0);
    reg_access(1'b0, ADDR_BIST_STATUS, 32'h0);

    // BIST with an injected bank, started in capture and shifted through
    mark("BIST in capture and shift");
    reg_access(1'b1, ADDR_BIST_CONTROL, 32'h0001_2FFF);
    repeat (100) @(negedge test_clk);
    shift_window(64);
    repeat (8000) @(negedge test_clk);
    reg_access(1'b0, ADDR_BIST_STATUS, 32'h0);
    leave_test_mode();

    // functional again, first access after the reset
    mark("functional after test mode");
    reg_access(1'b0, ADDR_STATUS, 32'h0);
    reg_access(1'b0, ADDR_BIST_STATUS, 32'h0);
    reg_access(1'b1, ADDR_BIST_CONTROL, 32'h0001_5FFF);
    repeat (6000) @(negedge core_clk);
    reg_access(1'b0, ADDR_STATUS, 32'h0);
    reg_access(1'b0, ADDR_BIST_STATUS, 32'h0);

    // core reset alone, register reset alone, each with an access in the first cycle
    mark("core reset");
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge core_clk);
    #(0.05);
    core_rst_n = 1'b1;
    reg_access(1'b1, ADDR_CONTROL, 32'h0000_0002);
    reg_access(1'b0, ADDR_STATUS, 32'h0);
    mark("register reset");
    reg_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b1;
    reg_access(1'b0, ADDR_BIST_CONTROL, 32'h0);
    reg_access(1'b0, ADDR_BIST_STATUS, 32'h0);

    // idle with the clocks running
    mark("idle");
    repeat (2000) @(negedge core_clk);
    reg_access(1'b0, ADDR_STATUS, 32'h0);
    mark("end");
    $fclose(fd);
    $finish;
  end

endmodule
