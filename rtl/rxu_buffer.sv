// ============================================================================
// rxu_buffer.sv
// Run buffer of four banks and client select
// ============================================================================

module rxu_buffer
  import rxu_pkg::*;
#(
  parameter int CLIENTS = 4
) (
  input  logic                                              clk,
  // Bank i's macro sits in stagger band i
  input  logic [BANKS-1:0]                                  band_clk,
  input  logic                                              aon_clk,
  input  logic                                              reset,

  // Role select from the sequencer, one bit per client
  input  logic [CLIENTS-1:0]                                client_select,
  input  logic [CLIENTS-1:0]                                client_write,

  // Client requests, per bank
  input  logic [CLIENTS-1:0][BANKS-1:0]                     client_valid,
  input  logic [CLIENTS-1:0][BANKS-1:0][ADDR_WIDTH-1:0]     client_address,
  input  logic [CLIENTS-1:0][BANKS-1:0][WORD_WIDTH-1:0]     client_data,
  output logic [BANKS-1:0][WORD_WIDTH-1:0]                  read_data,

  // BIST
  input  logic [BANKS-1:0]                                  bist_start,
  input  logic [BANKS-1:0]                                  bist_inject,
  output logic [BANKS-1:0]                                  bist_busy,
  output logic [BANKS-1:0]                                  bist_done,
  output logic [BANKS-1:0]                                  bist_fail
);

  // --------------------------------------------------------------------------
  // Select register
  // --------------------------------------------------------------------------

  // Registered here, beside the banks, so the select wires from the sequencer
  // get a whole cycle. The sequencer sends each new role unregistered, in the
  // cycle before it applies.
  logic [CLIENTS-1:0] select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= '0;
    end else begin
      select_q <= client_select;
    end
  end

  // --------------------------------------------------------------------------
  // Port selection
  // --------------------------------------------------------------------------

  // Several clients may be selected together (the emitter's column writes and
  // reads), as long as no two of them use one bank in the same cycle.
  logic [BANKS-1:0][CLIENTS-1:0]     hit;
  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][ADDR_WIDTH-1:0]  bank_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  bank_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_valid[bank]   = 1'b0;
      bank_write[bank]   = 1'b0;
      bank_address[bank] = '0;
      bank_data[bank]    = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        hit[bank][client] = select_q[client] && client_valid[client][bank];
        if (hit[bank][client]) begin
          bank_valid[bank]   = 1'b1;
          bank_write[bank]   = bank_write[bank] | client_write[client];
          bank_address[bank] = bank_address[bank] | client_address[client][bank];
          bank_data[bank]    = bank_data[bank] | client_data[client][bank];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  rxu_bank u_bank0 (
    .clock           (clk),
    .band_clock      (band_clk[0]),
    .aon_clock       (aon_clk),
    .reset           (reset),
    .request_valid   (bank_valid[0]),
    .request_write   (bank_write[0]),
    .request_address (bank_address[0]),
    .request_data    (bank_data[0]),
    .read_data       (read_data[0]),
    .bist_start      (bist_start[0]),
    .bist_inject     (bist_inject[0]),
    .bist_busy       (bist_busy[0]),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0])
  );

  rxu_bank u_bank1 (
    .clock           (clk),
    .band_clock      (band_clk[1]),
    .aon_clock       (aon_clk),
    .reset           (reset),
    .request_valid   (bank_valid[1]),
    .request_write   (bank_write[1]),
    .request_address (bank_address[1]),
    .request_data    (bank_data[1]),
    .read_data       (read_data[1]),
    .bist_start      (bist_start[1]),
    .bist_inject     (bist_inject[1]),
    .bist_busy       (bist_busy[1]),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1])
  );

  rxu_bank u_bank2 (
    .clock           (clk),
    .band_clock      (band_clk[2]),
    .aon_clock       (aon_clk),
    .reset           (reset),
    .request_valid   (bank_valid[2]),
    .request_write   (bank_write[2]),
    .request_address (bank_address[2]),
    .request_data    (bank_data[2]),
    .read_data       (read_data[2]),
    .bist_start      (bist_start[2]),
    .bist_inject     (bist_inject[2]),
    .bist_busy       (bist_busy[2]),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[2])
  );

  rxu_bank u_bank3 (
    .clock           (clk),
    .band_clock      (band_clk[3]),
    .aon_clock       (aon_clk),
    .reset           (reset),
    .request_valid   (bank_valid[3]),
    .request_write   (bank_write[3]),
    .request_address (bank_address[3]),
    .request_data    (bank_data[3]),
    .read_data       (read_data[3]),
    .bist_start      (bist_start[3]),
    .bist_inject     (bist_inject[3]),
    .bist_busy       (bist_busy[3]),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[3])
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // One port per bank: a read and a write, or two of either, can never share
  // a cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port_check
    assert property (@(posedge clk) disable iff (reset) $onehot0(hit[bank]))
      else $error("bank %0d has requests from two clients in one cycle", bank);
  end

endmodule
