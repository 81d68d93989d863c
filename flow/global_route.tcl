# ============================================================================
# global_route.tcl
# Global routing and timing repair on its wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set route_dir $::env(ROUTE_DIR)
set started   [clock seconds]

# ----------------------------------------------------------------------------
# Design, libraries and modes
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
load_route_session $route_dir/7_repair.odb $::env(ROUTE_MODES)
set_mode func

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Clock nets between the tree's cells go on M6 and M7, at 11.9 and 12.5
# ohm/um against 19.3 and 20.3 on M5 and M4, which brought the latest sink
# 11 ps earlier. The nets at the registers keep the signal layers.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M6-$max_signal_layer

# The platform keeps a quarter of every layer for pin access. Above M3 the
# wires are long and straight, and over the macro columns M6 is the only
# horizontal layer left. At 0.25 it overflowed there by 243 tracks while
# the die used 25% of its capacity.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

file delete -force $route_dir/congestion.rpt $route_dir/congestion_incremental.rpt
utl::teeFileBegin $route_dir/global_route_first.txt
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
set setup_margin 5
set hold_margin  5
set hold_args [list -hold_margin $hold_margin -max_buffer_percent 10]
set hook [file join $::env(ROUTE_HOOKS) hold_repair_args.tcl]
if {[file exists $hook]} {
  source $hook
}

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold {*}$hold_args
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_incremental.rpt

check_legal 120 "placement after global route repair"
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
utl::teeFileBegin $route_dir/global_route.rpt
puts "Timing on global routes (ps)"
puts "stage runtime [expr {[clock seconds] - $started}] s"
# The first route's overflow is the total of its final congestion table.
# The incremental route prints no table, and writes its edge report only
# when edges overflow, so a missing report is shown as such.
set file [open $route_dir/global_route_first.txt]
set text [read $file]
close $file
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> total]} {
  utl::error FLW 121 "no final congestion table in the first route"
}
puts "overflowing tracks, first route: $total"
foreach name {congestion congestion_incremental} {
  if {[file exists $route_dir/$name.rpt]} {
    set file [open $route_dir/$name.rpt]
    set edges [regexp -all -line {^violation type} [read $file]]
    close $file
  } else {
    set edges "no report written"
  }
  puts "overflowing gcell edges, $name: $edges"
}
report_scene_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $route_dir/8_global_route.odb
