// ============================================================================
// rxu_regs.sv
// Register port, status copy and clock crossings
// ============================================================================

module rxu_regs (
  input  logic        reg_clock,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clock,
  input  logic        core_reset,
  output logic        command_start,
  output logic        command_clear,
  output logic        command_bist,
  output logic [11:0] bist_mask,
  output logic [3:0]  bist_inject_bank,
  output logic        bist_inject_enable,
  input  logic        command_taken,
  input  logic        busy,
  input  logic        bist_busy,
  input  logic        done,
  input  logic        refused,
  input  logic        truncated,
  input  logic [11:0] bist_done,
  input  logic [11:0] bist_fail,
  input  logic [10:0] node_count,
  input  logic [9:0]  edge_count,
  input  logic [15:0] block_cycles,
  input  logic [15:0] scatter_stalls
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_CONTROL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h04;
  localparam logic [7:0] ADDR_BIST_CONTROL   = 8'h08;
  localparam logic [7:0] ADDR_BIST_STATUS    = 8'h0C;
  localparam logic [7:0] ADDR_BLOCK_INFO     = 8'h10;
  localparam logic [7:0] ADDR_BLOCK_CYCLES   = 8'h14;
  localparam logic [7:0] ADDR_SCATTER_STALLS = 8'h18;

  // Status snapshot, core to register side
  typedef struct packed {
    logic        taken;
    logic        busy;
    logic        bist_busy;
    logic        done;
    logic        refused;
    logic        truncated;
    logic [11:0] bist_done;
    logic [11:0] bist_fail;
    logic [10:0] node_count;
    logic [9:0]  edge_count;
    logic [15:0] block_cycles;
    logic [15:0] scatter_stalls;
  } snapshot_t;

  // Command fields, register to core side
  typedef struct packed {
    logic        start;
    logic        clear;
    logic        bist;
    logic [11:0] mask;
    logic [3:0]  inject_bank;
    logic        inject_enable;
  } command_t;

  // Signals that cross between the domains
  logic      command_toggle_q;
  command_t  command_fields_q;
  logic      status_toggle_q;
  snapshot_t snapshot_q;
  logic      status_seen_q;
  logic      abandoned_q;

  // ==========================================================================
  // Register clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset of the handshake ends
  // --------------------------------------------------------------------------

  // The core reset arrives here only through this synchronizer. Received
  // toggles pass two more flops than it, so a core reset is always seen here
  // before the toggle that the reset cleared.
  logic core_in_reset;
  logic reg_handshake_reset;

  rxu_sync u_core_reset_sync (
    .clock    (reg_clock),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  assign reg_handshake_reset = reg_reset || core_in_reset;

  // --------------------------------------------------------------------------
  // Work abandoned by a core reset
  // --------------------------------------------------------------------------

  // The core's own flag says whether the core reset cut off a block or a BIST
  // run. A core reset first seen here during a register reset overlapped it,
  // and both together abandon nothing, so its flag is ignored until it ends.
  logic abandoned_sync;
  logic overlap_q;
  logic abandoned;

  rxu_sync u_abandoned_sync (
    .clock    (reg_clock),
    .reset    (reg_reset),
    .data_in  (abandoned_q),
    .data_out (abandoned_sync)
  );

  always_ff @(posedge reg_clock) begin
    if (reg_reset) begin
      overlap_q <= core_in_reset;
    end else begin
      overlap_q <= overlap_q && core_in_reset;
    end
  end

  assign abandoned = core_in_reset && abandoned_sync && !overlap_q;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge reg_clock) begin
    request_q    <= reg_req;
    write_q      <= reg_write;
    address_q    <= reg_addr;
    write_data_q <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Status receiver
  // --------------------------------------------------------------------------
  logic       status_toggle_sync;
  logic [1:0] status_delay_q;
  logic       status_arrived;
  snapshot_t  copy_q;

  rxu_sync u_status_sync (
    .clock    (reg_clock),
    .reset    (reg_handshake_reset),
    .data_in  (status_toggle_q),
    .data_out (status_toggle_sync)
  );

  always_ff @(posedge reg_clock) begin
    if (reg_handshake_reset) begin
      status_delay_q <= 2'b00;
      status_seen_q  <= 1'b0;
    end else begin
      status_delay_q <= {status_delay_q[0], status_toggle_sync};
      status_seen_q  <= status_delay_q[1];
    end
  end

  assign status_arrived = status_delay_q[1] != status_seen_q;

  // The copy shows a core in reset as all zero, so nothing of the old block
  // is read back while the core restarts.
  always_ff @(posedge reg_clock) begin
    if (reg_handshake_reset) begin
      copy_q <= '0;
    end else if (status_arrived) begin
      copy_q <= snapshot_q;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  logic        ack_q;
  logic        skip_q;
  logic        pending_q;
  logic        sent_q;
  logic        cut_off_q;
  logic        aborted_q;
  logic [16:0] bist_control_q;
  logic [31:0] read_data_q;
  logic [31:0] read_value;
  logic        is_command;
  logic        accept;
  logic        command_done;

  assign is_command = write_q
                   && ((address_q == ADDR_CONTROL && write_data_q[1:0] != 2'b00)
                    || address_q == ADDR_BIST_CONTROL);

  // The pin registers still hold the finished transfer in the ack cycle and
  // in the cycle after it, so both are skipped.
  assign accept = request_q && !ack_q && !skip_q && !pending_q;

  assign command_done = sent_q && copy_q.taken == command_toggle_q;

  always_comb begin
    unique case (address_q)
      ADDR_STATUS:         read_value = {26'd0, copy_q.truncated, aborted_q, copy_q.refused,
                                         copy_q.done, copy_q.bist_busy, copy_q.busy};
      ADDR_BIST_CONTROL:   read_value = {15'd0, bist_control_q};
      ADDR_BIST_STATUS:    read_value = {4'd0, copy_q.bist_fail, 4'd0, copy_q.bist_done};
      ADDR_BLOCK_INFO:     read_value = {6'd0, copy_q.edge_count, 5'd0, copy_q.node_count};
      ADDR_BLOCK_CYCLES:   read_value = {16'd0, copy_q.block_cycles};
      ADDR_SCATTER_STALLS: read_value = {16'd0, copy_q.scatter_stalls};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clock) begin
    if (reg_reset) begin
      ack_q          <= 1'b0;
      skip_q         <= 1'b0;
      pending_q      <= 1'b0;
      sent_q         <= 1'b0;
      cut_off_q      <= 1'b0;
      aborted_q      <= 1'b0;
      bist_control_q <= 17'd0;
      read_data_q    <= 32'd0;
    end else begin
      ack_q  <= 1'b0;
      skip_q <= ack_q;

      if (abandoned) begin
        aborted_q <= 1'b1;
      end

      if (core_in_reset) begin
        // A command already sent is lost with the core. It is not sent again
        // and is acknowledged as aborted once the core is back.
        if (sent_q) begin
          sent_q    <= 1'b0;
          cut_off_q <= 1'b1;
        end
      end else if (cut_off_q) begin
        cut_off_q   <= 1'b0;
        pending_q   <= 1'b0;
        aborted_q   <= 1'b1;
        ack_q       <= 1'b1;
        read_data_q <= 32'd0;
      end else if (command_done) begin
        sent_q      <= 1'b0;
        pending_q   <= 1'b0;
        ack_q       <= 1'b1;
        read_data_q <= 32'd0;
        if (command_fields_q.clear) begin
          aborted_q <= 1'b0;
        end
      end else if (pending_q && !sent_q) begin
        sent_q <= 1'b1;
      end

      if (accept && is_command) begin
        pending_q <= 1'b1;
        if (address_q == ADDR_BIST_CONTROL) begin
          bist_control_q <= write_data_q[16:0];
        end
      end else if (accept) begin
        ack_q       <= 1'b1;
        read_data_q <= write_q ? 32'd0 : read_value;
      end
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = read_data_q;

  // --------------------------------------------------------------------------
  // Command sender
  // --------------------------------------------------------------------------

  // The fields have no reset, so a register reset cannot change them while
  // the core may still be sampling them.
  always_ff @(posedge reg_clock) begin
    if (accept && is_command) begin
      command_fields_q.start <= address_q == ADDR_CONTROL && write_data_q[0];
      command_fields_q.clear <= address_q == ADDR_CONTROL && write_data_q[1];
      command_fields_q.bist  <= address_q == ADDR_BIST_CONTROL;
      if (address_q == ADDR_BIST_CONTROL) begin
        command_fields_q.mask          <= write_data_q[11:0];
        command_fields_q.inject_bank   <= write_data_q[15:12];
        command_fields_q.inject_enable <= write_data_q[16];
      end
    end
  end

  always_ff @(posedge reg_clock) begin
    if (reg_handshake_reset) begin
      command_toggle_q <= 1'b0;
    end else if (pending_q && !sent_q && !cut_off_q) begin
      command_toggle_q <= !command_toggle_q;
    end
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset of the handshake ends
  // --------------------------------------------------------------------------
  logic reg_in_reset;
  logic core_handshake_reset;

  rxu_sync u_reg_reset_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (reg_reset),
    .data_out (reg_in_reset)
  );

  assign core_handshake_reset = core_reset || reg_in_reset;

  // --------------------------------------------------------------------------
  // Work abandoned by a core reset
  // --------------------------------------------------------------------------

  // Busy still shows the work at the first edge of the reset, and the flag
  // holds it until the reset ends.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      abandoned_q <= abandoned_q || busy || bist_busy;
    end else begin
      abandoned_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Command receiver
  // --------------------------------------------------------------------------
  logic        command_toggle_sync;
  logic [1:0]  command_delay_q;
  logic        command_seen_q;
  logic        command_arrived;
  logic        command_start_q;
  logic        command_clear_q;
  logic        command_bist_q;
  logic [11:0] bist_mask_q;
  logic [3:0]  bist_inject_bank_q;
  logic        bist_inject_enable_q;

  rxu_sync u_command_sync (
    .clock    (core_clock),
    .reset    (core_handshake_reset),
    .data_in  (command_toggle_q),
    .data_out (command_toggle_sync)
  );

  always_ff @(posedge core_clock) begin
    if (core_handshake_reset) begin
      command_delay_q <= 2'b00;
      command_seen_q  <= 1'b0;
    end else begin
      command_delay_q <= {command_delay_q[0], command_toggle_sync};
      command_seen_q  <= command_delay_q[1];
    end
  end

  assign command_arrived = command_delay_q[1] != command_seen_q;

  always_ff @(posedge core_clock) begin
    if (core_handshake_reset) begin
      command_start_q <= 1'b0;
      command_clear_q <= 1'b0;
      command_bist_q  <= 1'b0;
    end else begin
      command_start_q <= command_arrived && command_fields_q.start;
      command_clear_q <= command_arrived && command_fields_q.clear;
      command_bist_q  <= command_arrived && command_fields_q.bist;
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      bist_mask_q          <= 12'd0;
      bist_inject_bank_q   <= 4'd0;
      bist_inject_enable_q <= 1'b0;
    end else if (command_arrived && command_fields_q.bist) begin
      bist_mask_q          <= command_fields_q.mask;
      bist_inject_bank_q   <= command_fields_q.inject_bank;
      bist_inject_enable_q <= command_fields_q.inject_enable;
    end
  end

  assign command_start      = command_start_q;
  assign command_clear      = command_clear_q;
  assign command_bist       = command_bist_q;
  assign bist_mask          = bist_mask_q;
  assign bist_inject_bank   = bist_inject_bank_q;
  assign bist_inject_enable = bist_inject_enable_q;

  // --------------------------------------------------------------------------
  // Command taken
  // --------------------------------------------------------------------------

  // The taken toggle enters a snapshot two cycles after command_taken, so
  // that snapshot already shows the sequencer's response to the command.
  logic awaiting_q;
  logic taken_q;
  logic taken_delay_q;

  always_ff @(posedge core_clock) begin
    if (core_handshake_reset) begin
      awaiting_q    <= 1'b0;
      taken_q       <= 1'b0;
      taken_delay_q <= 1'b0;
    end else begin
      if (command_arrived) begin
        awaiting_q <= 1'b1;
      end else if (awaiting_q && command_taken) begin
        awaiting_q <= 1'b0;
        taken_q    <= command_seen_q;
      end
      taken_delay_q <= taken_q;
    end
  end

  // --------------------------------------------------------------------------
  // Status sender
  // --------------------------------------------------------------------------
  logic       status_seen_sync;
  logic [1:0] status_ack_delay_q;
  logic       status_idle;

  rxu_sync u_status_ack_sync (
    .clock    (core_clock),
    .reset    (core_handshake_reset),
    .data_in  (status_seen_q),
    .data_out (status_seen_sync)
  );

  always_ff @(posedge core_clock) begin
    if (core_handshake_reset) begin
      status_ack_delay_q <= 2'b00;
    end else begin
      status_ack_delay_q <= {status_ack_delay_q[0], status_seen_sync};
    end
  end

  assign status_idle = status_ack_delay_q[1] == status_toggle_q;

  always_ff @(posedge core_clock) begin
    if (core_handshake_reset) begin
      status_toggle_q <= 1'b0;
    end else if (status_idle) begin
      status_toggle_q <= !status_toggle_q;
    end
  end

  // No reset, so the snapshot never changes while the register side may be
  // sampling it.
  always_ff @(posedge core_clock) begin
    if (!core_handshake_reset && status_idle) begin
      snapshot_q.taken          <= taken_delay_q;
      snapshot_q.busy           <= busy;
      snapshot_q.bist_busy      <= bist_busy;
      snapshot_q.done           <= done;
      snapshot_q.refused        <= refused;
      snapshot_q.truncated      <= truncated;
      snapshot_q.bist_done      <= bist_done;
      snapshot_q.bist_fail      <= bist_fail;
      snapshot_q.node_count     <= node_count;
      snapshot_q.edge_count     <= edge_count;
      snapshot_q.block_cycles   <= block_cycles;
      snapshot_q.scatter_stalls <= scatter_stalls;
    end
  end

endmodule
