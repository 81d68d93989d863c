# ============================================================================
# clock_slew.tcl
# Slew at every clock tree pin, one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set report_dir $::env(CLOCK_SLEW_DIR)
set corner     $::env(CLOCK_SLEW_CORNER)
set modes      $::env(CLOCK_SLEW_MODES)
file mkdir $report_dir

load_final_corner $corner $modes

# The constraints set the limit on every clock path
if {![info exists ::clock_slew_limit]} {
  utl::error FLW 260 "the constraints set no clock_slew_limit"
}
set limit $::clock_slew_limit

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------
# Each tree cell's clocked input and output, and every sink clock pin, with
# the pin's class
proc cell_class {cell} {
  if {[get_property $cell is_clock_gate]} {
    return gate
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  return mux
}

set network [trace_clock_networks {core_clk reg_clk test_clk} [clock_sink_kinds]]
set pins {}
dict for {name entry} [dict get $network cells] {
  lassign $entry cell load
  set class [cell_class $cell]
  lappend pins [list $load "$class input"]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    lappend pins [list $output "$class output"]
  }
}
dict for {name entry} [dict get $network sinks] {
  lassign $entry pin net kind
  lappend pins [list $pin "$kind clock"]
}
if {[dict size [dict get $network sinks]] == 0} {
  utl::error FLW 261 "no clock sink found"
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------
# Greatest rise and fall slew of a pin in one scene, from the timer's report
proc pin_slew {pin scene} {
  utl::redirectStringBegin
  report_slews -scenes $scene -digits 2 $pin
  set text [utl::redirectStringEnd]
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $line -> rise_min rise_max fall_min fall_max]} {
      lappend values $rise_max $fall_max
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 262 "no slew of [get_full_name $pin] in $scene:\n$text"
  }
  return [tcl::mathfunc::max {*}$values]
}

set report [open $report_dir/clock_slew_$corner.rpt w]
puts $report "Clock tree pin slew, $corner corner, extracted parasitics (ps)"
puts $report [format "Limit %.1f ps from the constraints, %d pins" $limit [llength $pins]]
puts $report ""
puts $report [format "%-8s %-8s %-16s %6s %8s %6s  %s" corner mode class pins worst_ps over worst_pin]

set summary [open $report_dir/clock_slew_$corner.summary w]
set over_total 0
foreach mode $modes {
  set scene ${mode}_$corner
  set worst [dict create]
  set over {}
  foreach entry $pins {
    lassign $entry pin class
    set slew [pin_slew $pin $scene]
    if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slew [get_full_name $pin]]
    }
    dict incr count $class
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin] $class]
    }
  }
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slew pin_name
    set line [format "%-8s %-8s %-16s %6d %8.1f %6d  %s" $corner $mode $class [dict get $count $class] \
      $slew [llength [lsearch -all -index 2 $over $class]] $pin_name]
    puts $report $line
    puts $summary $line
  }
  unset count
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts $report [format "  over %8.1f  %-16s %s" {*}$entry]
  }
  incr over_total [llength $over]
}
close $summary
puts $report ""
puts $report "pins over the limit: $over_total"
close $report

if {$over_total > 0} {
  utl::error FLW 263 "$over_total clock tree pin slews at $corner exceed $limit ps (clock_slew_$corner.rpt)"
}
puts "clock tree pin slews at $corner within $limit ps"
