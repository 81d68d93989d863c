# ============================================================================
# power.tcl
# Typical-corner power of one activity window
# ============================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Libraries, typical corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] typical_views.tcl]
read_cell_lefs $platform
read_typical_libraries $platform

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_def $::env(POWER_DEF)

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clocks and activity
# ----------------------------------------------------------------------------
# Times in ps, the unit of the first library read
source [file join [file dirname [file normalize [info script]]] .. constraints grade.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 5000 [get_ports reg_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_groups -asynchronous -group core_clk -group reg_clk -group test_clk

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_power -digits 6 > $::env(POWER_REPORT)

if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] -digits 9 > $::env(POWER_INSTANCES)
}
