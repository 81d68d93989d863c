# ============================================================================
# common.tcl
# Port groups, drive, load, derates and uncertainty
# ============================================================================

# Sourced by every mode after its clocks and case analysis are set, and
# before its port delays.

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set west_inputs   [get_ports -filter "direction == input"  edge_in_*]
set west_outputs  [get_ports -filter "direction == output" edge_in_*]
set east_inputs   [get_ports -filter "direction == input"  {idmap_out_* csr_out_*}]
set east_outputs  [get_ports -filter "direction == output" {idmap_out_* csr_out_*}]
set reg_inputs    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs   [get_ports {reg_ack reg_rdata[*]}]
set reset_inputs  [get_ports {core_rst_n reg_rst_n}]
set test_inputs   [get_ports {test_mode scan_en}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macro has a typical view only, so its own delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Every pin of every clock tree, sink clock pins included, at every corner.
# The tree is built to 55 ps at SS on placement estimates, which leaves
# room for what routing adds.
set clock_slew_limit 60
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# ----------------------------------------------------------------------------
# Port budget procedures
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
