# ============================================================================
# views.tcl
# Hand-off views of the routed block, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)

# The func models keep their names without the mode
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
read_db $final_dir/$design_name.odb
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_mode_constraints_undriven $mode $::env(ROUTE_DIR)/views_sdc_$view
source $platform/setRC.tcl
read_spef $final_dir/$design_name.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $views_dir/${design_name}_$view.lib

# ----------------------------------------------------------------------------
# Clock-pin slew in this mode and corner
# ----------------------------------------------------------------------------
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set report [open $::env(ROUTE_DIR)/clock_slew_$view.rpt w]
puts $report "Register and macro clock-pin slew, $mode mode, $corner corner, extracted parasitics (ps)"
puts $report [format "%-10s %8.1f" worst [lindex $slews 0 0]]
puts $report [format "%-10s %8d" pins [llength $slews]]
foreach entry [lrange $slews 0 9] {
  puts $report [format "%8.1f  %s" {*}$entry]
}
close $report

# ----------------------------------------------------------------------------
# Abstract, constraints, netlist and parasitics
# ----------------------------------------------------------------------------
# The abstract keeps the exact shapes within the die margin, where the pins
# and their wires lie, and closes every layer over the core.
if {$mode eq "func" && $corner eq "slow"} {
  set abstract_args [list -bloat_factor 0]
  set hook [file join $::env(ROUTE_HOOKS) abstract_args.tcl]
  if {[file exists $hook]} {
    source $hook
  }
  write_abstract_lef {*}$abstract_args $views_dir/$design_name.lef
  write_sdc $views_dir/$design_name.sdc
  file copy -force $final_dir/$design_name.v    $views_dir/$design_name.v
  file copy -force $final_dir/$design_name.spef $views_dir/$design_name.spef
}
