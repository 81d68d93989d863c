# ============================================================================
# ir_drop.tcl
# Static IR drop of each workload, bump sources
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
read_def $::env(IR_DEF)
source $platform/setRC.tcl

# The platform gives no RC for M8 and M9. They take M7's sheet resistance
# (0.40 ohm per square at its 32 nm width), which is pessimistic, since
# the two top layers are thicker.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 1.00E-02 -capacitance 1.47030E-01
}

if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

source [file join [file dirname [file normalize [info script]]] .. constraints grade.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 5000 [get_ports reg_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_groups -asynchronous -group core_clk -group reg_clk -group test_clk

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Grid analysis per workload and rail
# ----------------------------------------------------------------------------
# Every dump names the same pins, so each one replaces the activity of the
# one before.
foreach {name vcd scope} $::env(IR_WORKLOADS) {
  set out $::env(IR_OUT)/$name
  puts "IR WORKLOAD $name"
  read_vcd -scope $scope $vcd
  report_power -digits 6 > $out/power.rpt
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.loc -voltage_file $out/${net}_voltage.csv
  }
}
