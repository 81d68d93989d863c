// ============================================================================
// rxu_bank.sv
// One SRAM bank with its BIST and port mux
// ============================================================================

module rxu_bank (
  input  logic        clock,
  input  logic        band_clock,
  input  logic        aon_clock,
  input  logic        reset,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  output logic [63:0] read_data,
  input  logic        bist_start,
  input  logic        bist_inject,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // Registered on the always-on clock. A copy on the bank's gated clock would
  // hold its 1 when the datapath gates close in the cycle after a core reset,
  // and the engine would then drop the first BIST start. The core reset lasts
  // far longer than the extra cycle.
  logic reset_q;

  always_ff @(posedge aon_clock) begin
    reset_q <= reset;
  end

  // --------------------------------------------------------------------------
  // BIST engine
  // --------------------------------------------------------------------------
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [63:0] bist_data;
  logic [63:0] read_data_q;

  rxu_mbist u_mbist (
    .clock           (clock),
    .reset           (reset_q),
    .start           (bist_start),
    .inject          (bist_inject),
    .request_valid   (bist_valid),
    .request_write   (bist_write),
    .request_address (bist_address),
    .request_data    (bist_data),
    .read_data       (read_data_q),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Port mux and request register
  // --------------------------------------------------------------------------
  logic        select_valid;
  logic        select_write;
  logic [7:0]  select_address;
  logic [63:0] select_data;

  assign select_valid   = bist_busy ? bist_valid   : request_valid;
  assign select_write   = bist_busy ? bist_write   : request_write;
  assign select_address = bist_busy ? bist_address : request_address;
  assign select_data    = bist_busy ? bist_data    : request_data;

  logic        access_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;

  always_ff @(posedge clock) begin
    if (reset_q) begin
      access_q <= 1'b0;
    end else begin
      access_q <= select_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (select_valid) begin
      write_q   <= select_write;
      address_q <= select_address;
      data_q    <= select_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macro and its clock gate
  // --------------------------------------------------------------------------
  logic        macro_clock;
  logic [63:0] macro_read_data;

  (* keep *)
  rxu_icg u_macro_gate (
    .clock       (band_clock),
    .enable      (access_q),
    .test_enable (1'b0),
    .gated_clock (macro_clock)
  );

  rxu_sram u_sram (
    .clock        (macro_clock),
    .chip_enable  (access_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (data_q),
    .read_data    (macro_read_data)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  logic read_pending_q;

  always_ff @(posedge clock) begin
    if (reset_q) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= access_q && !write_q;
    end
  end

  always_ff @(posedge clock) begin
    if (read_pending_q) begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data = read_data_q;

endmodule
