# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set route_dir $::env(ROUTE_DIR)
set final_dir $::env(FINAL_DIR)

# ----------------------------------------------------------------------------
# Edits of this round
# ----------------------------------------------------------------------------
# One edit a line, applied in order:
#   repair design | repair setup | repair hold
#   buffer CELL NAME PIN...   (a buffer of that name in front of the pins)
# ECO_EDITS names the repairs of a round, and ECO_CORNERS the corners of its
# timing session. The port delays refer to one clock pin for all corners of
# a session, so hold is mended in a session of the fast corner alone and
# setup in one of the slow corner alone, as the sign-off times them.
set edits {}
foreach repair $::env(ECO_EDITS) {
  lappend edits [list repair $repair]
}
set corners $::env(ECO_CORNERS)

# Setup is mended to 55 ps and hold to 8 ps on the flow's timer, because
# the sign-off read the tree of merged leaf gates 3 ps worse in hold and
# the ready inputs' paths through logic 7 ps worse in setup than the flow
# did (+33.2 ps setup and +3.2 ps hold after a round at 0 and 6 ps). The
# slew repair comes last, since sign-off found setup rebuffering on routed
# wires 12% over the limit.
set setup_margin 55
set hold_margin  8
set slew_margin  10
set setup_args [list -setup_margin $setup_margin]
set hold_args  [list -hold_margin $hold_margin]
set hook [file join $::env(ROUTE_HOOKS) hold_repair_args.tcl]
if {[file exists $hook]} {
  source $hook
}

# ----------------------------------------------------------------------------
# Design, libraries and modes
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
load_route_session $final_dir/$design_name.odb $::env(ROUTE_MODES) $corners
read_spef $final_dir/$design_name.spef

# ----------------------------------------------------------------------------
# Placement before the edits
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
remove_fillers

proc placement_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [pins_of $net]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
global_route -start_incremental

foreach edit $edits {
  switch -- [lindex $edit 0] {
    repair {
      switch -- [lindex $edit 1] {
        design  { repair_design -slew_margin $slew_margin -cap_margin $slew_margin }
        hold    { repair_timing -hold {*}$hold_args }
        setup   { repair_timing -setup {*}$setup_args }
        default { utl::error FLW 163 "unknown repair: $edit" }
      }
    }
    buffer {
      lassign $edit kind cell name
      insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -load_pins [get_pins [lrange $edit 3 end]]
    }
    default {
      utl::error FLW 160 "unknown edit: $edit"
    }
  }
}

# Only new and resized cells move. The others are locked for the
# legalization and get their status back after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]} {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set touched $name $net
    }
  }
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken out"

global_route -end_incremental -congestion_report_file $route_dir/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route and checks
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -output_drc           $route_dir/eco_drc.rpt \
  -verbose 1

set antenna_violations [check_antennas -report_file $route_dir/eco_antenna.rpt]
if {$antenna_violations > 0} {
  utl::error FLW 161 "$antenna_violations nets break the antenna rules after the ECO"
}

set drc_count 0
if {[file exists $route_dir/eco_drc.rpt]} {
  set report [open $route_dir/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "router violations: $drc_count"
if {$drc_count > 0} {
  utl::error FLW 162 "the ECO route left $drc_count violations (see eco_drc.rpt)"
}

global_connect
check_supplies
write_db $route_dir/10_eco.odb
