// ============================================================================
// rxu_clocks.sv
// Clock muxes, stagger gates, shift slot counter
// ============================================================================

module rxu_clocks (
  input  logic core_clk,
  input  logic reg_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_reset,
  input  logic datapath_enable,
  output logic core_aon_clock,
  output logic core_dp_clock,
  output logic [3:0] core_dp_band_clock,
  output logic reg_clock
);

  // --------------------------------------------------------------------------
  // Shift slot counter
  // --------------------------------------------------------------------------

  // Held at slot 0 while scan_en is low, so every load and unload starts with
  // group 0 however many capture pulses came before.
  logic [1:0] slot_q;

  always_ff @(posedge test_clk) begin
    if (core_reset || !scan_en) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  logic       shift;
  logic       datapath_open;
  logic [3:0] stagger_enable;
  logic [3:0] datapath_stagger_enable;

  assign shift         = test_mode && scan_en;
  assign datapath_open = datapath_enable || core_reset;

  // Outside shift the datapath gates carry the block's enable. They stay open
  // during core reset because the datapath registers reset synchronously and
  // need clock edges. The select only changes with scan_en, inside a test
  // clock gap, so every gate latch sees a settled enable while its clock is
  // low.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      stagger_enable[group]          = !shift || (slot_q == 2'(group));
      datapath_stagger_enable[group] = shift ? (slot_q == 2'(group)) : datapath_open;
    end
  end

  // --------------------------------------------------------------------------
  // Test clock muxes
  // --------------------------------------------------------------------------
  logic core_root_clock;
  logic reg_root_clock;

  (* keep *)
  rxu_clock_mux u_core_mux (
    .clock_functional (core_clk),
    .clock_test       (test_clk),
    .select_test      (test_mode),
    .clock_out        (core_root_clock)
  );

  (* keep *)
  rxu_clock_mux u_reg_mux (
    .clock_functional (reg_clk),
    .clock_test       (test_clk),
    .select_test      (test_mode),
    .clock_out        (reg_root_clock)
  );

  // --------------------------------------------------------------------------
  // Stagger gates
  // --------------------------------------------------------------------------

  // Group 0 drives the flops and inferred gates in RTL, and the flow moves
  // each of them to the stagger gate of its placement band. The macro gates
  // take their band's clock here, since the floorplan fixes the macros' bands.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] aon_group_clock;
  logic [3:0] dp_group_clock;
  logic [3:0] reg_group_clock;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *)
  rxu_icg u_aon_stagger0 (.clock(core_root_clock), .enable(stagger_enable[0]), .test_enable(1'b0), .gated_clock(aon_group_clock[0]));
  (* keep *)
  rxu_icg u_aon_stagger1 (.clock(core_root_clock), .enable(stagger_enable[1]), .test_enable(1'b0), .gated_clock(aon_group_clock[1]));
  (* keep *)
  rxu_icg u_aon_stagger2 (.clock(core_root_clock), .enable(stagger_enable[2]), .test_enable(1'b0), .gated_clock(aon_group_clock[2]));
  (* keep *)
  rxu_icg u_aon_stagger3 (.clock(core_root_clock), .enable(stagger_enable[3]), .test_enable(1'b0), .gated_clock(aon_group_clock[3]));

  // The datapath gates keep test_enable low. Tied to shift, it would open
  // every band on every shift pulse.
  (* keep *)
  rxu_icg u_dp_stagger0 (.clock(core_root_clock), .enable(datapath_stagger_enable[0]), .test_enable(1'b0), .gated_clock(dp_group_clock[0]));
  (* keep *)
  rxu_icg u_dp_stagger1 (.clock(core_root_clock), .enable(datapath_stagger_enable[1]), .test_enable(1'b0), .gated_clock(dp_group_clock[1]));
  (* keep *)
  rxu_icg u_dp_stagger2 (.clock(core_root_clock), .enable(datapath_stagger_enable[2]), .test_enable(1'b0), .gated_clock(dp_group_clock[2]));
  (* keep *)
  rxu_icg u_dp_stagger3 (.clock(core_root_clock), .enable(datapath_stagger_enable[3]), .test_enable(1'b0), .gated_clock(dp_group_clock[3]));

  (* keep *)
  rxu_icg u_reg_stagger0 (.clock(reg_root_clock), .enable(stagger_enable[0]), .test_enable(1'b0), .gated_clock(reg_group_clock[0]));
  (* keep *)
  rxu_icg u_reg_stagger1 (.clock(reg_root_clock), .enable(stagger_enable[1]), .test_enable(1'b0), .gated_clock(reg_group_clock[1]));
  (* keep *)
  rxu_icg u_reg_stagger2 (.clock(reg_root_clock), .enable(stagger_enable[2]), .test_enable(1'b0), .gated_clock(reg_group_clock[2]));
  (* keep *)
  rxu_icg u_reg_stagger3 (.clock(reg_root_clock), .enable(stagger_enable[3]), .test_enable(1'b0), .gated_clock(reg_group_clock[3]));

  assign core_aon_clock = aon_group_clock[0];
  assign core_dp_clock  = dp_group_clock[0];
  assign core_dp_band_clock = dp_group_clock;
  assign reg_clock      = reg_group_clock[0];

endmodule
