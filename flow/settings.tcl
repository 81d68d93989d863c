# ============================================================================
# settings.tcl
# Floorplan, grid and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name            lovebug_rxu
set macro_master           fakeram_256x64
set site_name              asap7sc7p5t
set tap_master             TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was fixed at the RTL freeze (53% starting utilization of the
# frozen netlist, 1.5:1), so a new netlist or an ECO never moves it.
set core_width             150.066
set core_height            225.18
set aspect_ratio           1.5
set target_utilization     0.53
# Die, core and macro origins sit on 2.16 um, the common multiple of the row
# height (0.27) and the M4 track pitch (0.048), so macro pins land on tracks.
set placement_grid         2.16
set die_margin             2.16
set utilization_tolerance  0.005
# Repair buffers, clock gate clones and lockup latches may add this much
set utilization_growth     0.06

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
set macro_columns          {a b c}
set macro_bands            4
set macro_halo             2.0
# A row segment beside a macro needs 14 um to get a tap, so every channel
# and edge strip is kept wider than that plus both halos.
set min_channel            20.0
set east_strip             18.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_hor_layer          M4
set pin_ver_layer          M5
set west_pins              {edge_in_*}
set east_pins              {idmap_out_* csr_out_*}
set south_pins             {reg_* scan_* test_* core_clk core_rst_n}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_signal_layer       M2
set max_signal_layer       M7
set power_layers           {M1 M2 M5 M8 M9}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_distance           25
set tap_reach              30

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width             0.018
set rail_pitch             0.54
# M5 straps join the rails and the macros' M4 bars to M8, VDD and VSS half
# a pitch apart. At a 5.4 um pitch the rails carried about a quarter of the
# routed drop.
set m5_width               0.12
set m5_pitch               3.6
set m5_offset              1.35
set macro_m5_offset        1.0
# The core straps stop this far from a macro. At the full 2 um halo the
# rail on the halo's edge above each macro had no via up along the macro.
set macro_grid_halo        1.8
set m5_m8_cut_rows         8
# M8 keeps wide straps at the 1.0 um spacing that they need, so each M5
# strap meets few of them and its stacks block little of M6 and M7. M9 has
# no signal below it but the V8 cuts, and takes narrow straps, which the
# kit allows 0.04 um apart, so each net covers 43 % of it.
set m8_width               1.6
set m8_spacing             1.0
set m8_pitch               5.2
set m8_offset              1.0
set m9_width               0.48
set m9_spacing             0.08
set m9_pitch               1.12
set m9_offset              0.4
set bump_pitch             50.0
set bump_offset            25.0
# The pad size is assumed. The IR sources are points on the bump's own M9
# strap within this square.
set bump_pad               16.0
set m8_resistance          8.4e-3
set m9_resistance          8.9e-3
set m8_m9_cut_pitch        0.114
set stack_cut_pitch        {0.34 0.08}
set m7_max_width           0.64

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density          0.60
# The select loop's cells (about 680 um2 in the second synthesis) fill
# three quarters of a fence this tall between the pin strips of the merge
# channel. A taller fence sent more wires over column A's macros, where
# the grid's stacks leave M6 little room.
set merge_loop_cells       {u_merge.g_lane*}
set merge_loop_height      54.0
set merge_pin_channel      3.0
# Greatest placement density, in percent, in the corridor between the
# fence's halves
set merge_corridor_density 30
set scan_chains            16
set chain_balance          0.05
set stagger_groups         4
set lockup_master          DLLx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every instance and net of the spare stage starts with this prefix
set spare_prefix           spare_
# Kind, master and count of one group. The kit has no 2:1 mux, so AO22 with
# one of the group's inverters on the select serves as one.
set spare_cells {
  flop    DFFHQNx1_ASAP7_75t_R   3
  ao22    AO22x1_ASAP7_75t_R     2
  aoi21   AOI21x1_ASAP7_75t_R    2
  oai21   OAI21x1_ASAP7_75t_R    2
  nand2   NAND2x1_ASAP7_75t_R    3
  nor2    NOR2x1_ASAP7_75t_R     3
  inv     INVx2_ASAP7_75t_R      3
  buf     BUFx4f_ASAP7_75t_R     1
  hold    HB1xp67_ASAP7_75t_R    2
  tiehi   TIEHIx1_ASAP7_75t_R    1
  tielo   TIELOx1_ASAP7_75t_R    1
}
# Every placement site lies within this Manhattan distance of each kind
set spare_reach            25.0
# Groups sit on a diamond lattice whose points cover every site within the
# pitch, so 5 um of the reach is left for a group's own spread and for
# points moved off the macros.
set spare_pitch            20.0
set spare_spread           3.0
# Register port, status and sequencer flops, where late fixes are likeliest,
# each get a group within this distance
set spare_fix_flops        {u_regs.* u_seq.*}
set spare_fix_reach        12.0
