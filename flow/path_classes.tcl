# ============================================================================
# path_classes.tcl
# Worst setup endpoints of func at SS, by class
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set stage  $::env(CLASSES_STAGE)
set report $::env(CLASSES_REPORT)
set margin $::env(CLASSES_MARGIN)
set count  $::env(CLASSES_ENDPOINTS)

# ----------------------------------------------------------------------------
# Design at its stage
# ----------------------------------------------------------------------------
# Placement is timed with ideal clocks, as flow/timing.tcl does. From the
# clock tree on, the tree is propagated and the wires of global routing are
# estimated where the stage has them.
if {$stage eq "5_place"} {
  load_stage 5_place
  read_mode_constraints func
  estimate_parasitics -placement
  set clocks "ideal clocks, placement parasitics"
} else {
  set ::clock_tree_built 1
  load_route_session $::env(ROUTE_DIR)/$stage.odb func
  if {$stage eq "8_global_route"} {
    estimate_parasitics -global_routing
    set clocks "propagated clocks, global route parasitics"
  } else {
    estimate_parasitics -placement
    set clocks "propagated clocks, placement parasitics"
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A class is the endpoint's register with its indices dropped, or the port
# that starts the path where a port does.
proc path_class {end} {
  set start [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  if {[llength [get_ports -quiet $start]] > 0} {
    regsub {\[[0-9]+\]$} $start {[*]} start
    return "port $start"
  }
  regsub {/[A-Z0-9]+$} $endpoint {} register
  regsub {\$_[A-Za-z0-9_]+$} $register {} register
  regsub -all {\[[0-9]+\]} $register {[*]} register
  return $register
}

# Cells on the data path, the launching register aside
proc logic_depth {end} {
  set depth 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [llength [get_ports -quiet [get_full_name $pin]]] == 0} {
      incr depth
    }
  }
  return [expr {max(0, $depth - 1)}]
}

set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count \
  -endpoint_path_count 1 -slack_max $margin]

set classes [dict create]
foreach end $ends {
  set class [path_class $end]
  set slack [get_property $end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack [logic_depth $end] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set entry [dict get $classes $class]
  dict set classes $class [lreplace $entry 0 0 [expr {[lindex $entry 0] + 1}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $report w]
puts $file "Setup endpoints of func at SS within $margin ps of failing, $stage, $clocks"
puts $file "[llength $ends] endpoints in [dict size $classes] classes, worst first (ps)"
puts $file ""
puts $file [format "%-58s %9s %6s %6s  %s" class worst_ps ends depth worst_path]
foreach class [dict keys $classes] {
  lassign [dict get $classes $class] ends_in slack depth start endpoint
  puts $file [format "%-58s %9.1f %6d %6d  %s -> %s" $class $slack $ends_in $depth $start $endpoint]
}

# Port paths of the grade's plan, whatever their slack
puts $file ""
puts $file [format "%-58s %9s %6s  %s" "port path" worst_ps depth worst_path]
foreach {label option pins} {
  "from idmap_out_tready"   -from {idmap_out_tready}
  "from csr_out_tready"     -from {csr_out_tready}
  "from core_rst_n"         -from {core_rst_n}
  "from reg_rst_n"          -from {reg_rst_n}
  "from edge_in_*"          -from {edge_in_*}
  "to edge_in_tready"       -to   {edge_in_tready}
  "to idmap_out_* outputs"  -to   {idmap_out_tvalid idmap_out_tdata* idmap_out_tlast idmap_out_tuser*}
  "to csr_out_* outputs"    -to   {csr_out_tvalid csr_out_tdata* csr_out_tlast csr_out_tuser*}
} {
  set ports [get_ports -quiet $pins]
  if {[llength $ports] == 0} {
    utl::error FLW 195 "no port matches $pins"
  }
  set ends [find_timing_paths -path_delay max $option $ports -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 196 "no setup path $label"
  }
  set end [lindex $ends 0]
  puts $file [format "%-58s %9.1f %6d  %s -> %s" $label [get_property $end slack] [logic_depth $end] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $file
puts "path classes: [dict size $classes] classes in $report"
