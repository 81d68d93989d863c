# ============================================================================
# clock_report.tcl
# Clock tree insertion delay and skew, one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set final_dir  $::env(FINAL_DIR)
set report_dir $::env(CLOCK_REPORT_DIR)
set corner     $::env(CLOCK_CORNER)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design, libraries and modes
# ----------------------------------------------------------------------------
# The modes that carry each clock, and the clocks that must reach sinks
set mode_clocks [dict create \
  func    {core_clk reg_clk} \
  capture {test_clk} \
  shift   {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

set spef [load_final_corner $corner [dict keys $mode_clocks]]

# ----------------------------------------------------------------------------
# Clock networks from the ports
# ----------------------------------------------------------------------------
# Each clock port is followed through every buffer, gate and mux to the
# register and macro clock pins, whatever the mode. The stagger gate passed
# on the way names the sink's group, and the buffers passed are counted.
source [file join [file dirname [info script]] clock_tree.tcl]
set sink_kind [clock_sink_kinds]

set port_sinks [dict create]
set clock_nets {}
foreach port {core_clk reg_clk test_clk} {
  set network [trace_clock_networks [list $port] $sink_kind]
  set sinks [dict create]
  dict for {name entry} [dict get $network sinks] {
    lassign $entry pin net_name
    set group none
    set buffers 0
    foreach cell_name [clock_net_ancestors $network $net_name] {
      set cell [lindex [dict get $network cells $cell_name] 0]
      regexp {u_(?:aon|dp|reg)_stagger([0-9])[./]u_cell$} $cell_name -> group
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
      }
    }
    dict set sinks $name [list $group $buffers $pin]
  }
  dict set port_sinks $port $sinks
  foreach entry [dict values [dict get $network nets]] {
    lappend clock_nets [lindex $entry 0]
  }
}
set clock_nets [lsort -unique $clock_nets]

# ----------------------------------------------------------------------------
# Parasitics of the clock nets
# ----------------------------------------------------------------------------
set unannotated [unannotated_clock_nets $clock_nets]
if {[llength $unannotated] > 0} {
  utl::error FLW 162 "[llength $unannotated] of [llength $clock_nets] clock nets have no parasitics from $spef:\n[join [lrange $unannotated 0 9] \n]"
}
puts "clock nets with parasitics: [llength $clock_nets]"

# ----------------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------------
proc rise_edge {clock} {
  return [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
}

# Insertion delay: late rise arrival of the clock at the pin, in the mode's
# own scene, less the clock's rise edge. The pin's arrival property takes
# the latest over every scene, so report_arrival is read instead.
proc latency {object clock} {
  utl::redirectStringBegin
  report_arrival -scene $::scene -digits 3 $object
  set text [utl::redirectStringEnd]
  if {![regexp [format {\(%s \^\) r [^:]+:([-.0-9]+)} $clock] $text -> late]} {
    utl::error FLW 167 "no rise arrival of $clock at [get_full_name $object] in $::scene"
  }
  return [expr {$late - [rise_edge $clock]}]
}

set clock_sinks [dict create]
dict for {mode clocks} $mode_clocks {
  set_mode $mode
  set scene ${mode}_$corner
  set live {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[llength [get_ports -quiet $name]] > 0} {
        lappend live $name
      }
    }
  }

  set unclocked {}
  foreach port [lsort -unique $live] {
    dict for {name place} [dict get $port_sinks $port] {
      lassign $place group buffers pin
      set found [get_property $pin clocks]
      if {[llength $found] == 0} {
        lappend unclocked $name
        continue
      }
      foreach clock $found {
        set clock [get_name $clock]
        dict set clock_sinks $mode $clock $name \
          [list [dict get $sink_kind $name] $group [latency $pin $clock] $buffers $pin]
      }
    }
  }
  if {[llength $unclocked] > 0} {
    set unclocked [lsort -unique $unclocked]
    utl::error FLW 163 "$mode: [llength $unclocked] sinks have no clock:\n[join [lrange $unclocked 0 9] \n]"
  }

  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      utl::error FLW 164 "$mode defines no clock $clock"
    }
    if {![dict exists $clock_sinks $mode $clock]} {
      utl::error FLW 165 "$mode: clock $clock reaches no sink"
    }
  }
}

# ----------------------------------------------------------------------------
# Path of one sink
# ----------------------------------------------------------------------------
set stage_kinds {"port drive" "clock mux" "stagger gate" "leaf gate" buffer "other cell" wire}

proc stage_kind {cell} {
  set name [get_full_name $cell]
  if {[regexp {u_clocks[./]u_(core|reg)_mux[./]} $name]} {
    return "clock mux"
  } elseif {[regexp {u_clocks[./]u_(aon|dp|reg)_stagger[0-9][./]u_cell$} $name]} {
    return "stagger gate"
  } elseif {[get_property $cell is_clock_gate]} {
    return "leaf gate"
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return "buffer"
  }
  return "other cell"
}

# Walks back from the sink to the port, through the clocked input of each
# cell. Each point is a kind (port, input or output) and its object.
proc clock_path {pin} {
  set points [list [list input $pin]]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return [linsert $points 0 [list port [get_ports -of_objects $net]]]
    }
    set points [linsert $points 0 [list output $driver]]
    set cell [get_cells -of_objects $driver]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $cell is_clock_gate] && [get_property $input name] ne "CLK"} continue
      if {[llength [get_property $input clocks]] == 0} continue
      if {$pin eq ""} {
        set pin $input
      } elseif {[latency $input [get_name [lindex [get_property $input clocks] 0]]] >
                [latency $pin [get_name [lindex [get_property $pin clocks] 0]]]} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      utl::error FLW 166 "no clocked input on [get_full_name $cell]"
    }
    set points [linsert $points 0 [list input $pin]]
  }
}

# Splits the insertion delay into the port drive, each kind of stage and wire.
# The timer puts the SDC's driving cell on the port's net, so the first step
# from the port counts as port drive.
proc split_path {pin} {
  set shares [dict create]
  set counts [dict create]
  foreach kind $::stage_kinds {
    dict set shares $kind 0.0
    dict set counts $kind 0
  }
  set lines {}
  set before 0.0
  set previous ""
  foreach point [clock_path $pin] {
    lassign $point type object
    set now [latency $object [get_name [lindex [get_property $object clocks] 0]]]
    set delay [expr {$now - $before}]
    switch $type {
      port {
        set kind "port drive"
        set label port
      }
      input {
        set kind wire
        set label wire
        if {$previous eq "port"} {
          set kind "port drive"
          set label "port drive"
        }
      }
      output {
        set cell [get_cells -of_objects $object]
        set kind [stage_kind $cell]
        set label [get_property [get_property $cell liberty_cell] name]
      }
    }
    dict set shares $kind [expr {[dict get $shares $kind] + $delay}]
    if {$type eq "output"} {
      dict incr counts $kind
    }
    lappend lines [format "    %-26s %8.1f %8.1f  %s" $label $delay $now [get_full_name $object]]
    set before $now
    set previous $type
  }
  return [list $shares $counts $lines]
}

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
proc sink_stats {entries} {
  set count [dict create flop 0 latch 0 macro 0]
  set values {}
  set levels {}
  foreach {name entry} $entries {
    lassign $entry kind group value buffers
    dict incr count $kind
    lappend values $value
    lappend levels $buffers
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set depth "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]"
  return [list {*}[dict values $count] $low $high $mean [expr {$high - $low}] $depth]
}

proc extreme_sink {entries side {only ""}} {
  set best ""
  foreach {name entry} $entries {
    lassign $entry kind group value
    if {$only ne "" && $kind ne $only} continue
    if {$best eq "" || ($side eq "latest" && $value > $best_value) ||
        ($side eq "earliest" && $value < $best_value)} {
      set best $name
      set best_value $value
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set header_format  "%-8s %-8s %-11s %-5s %6s %7s %6s %8s %8s %8s %8s %8s"
set summary_format "%-8s %-8s %-11s %-5s %6d %7d %6d %8.1f %8.1f %8.1f %8.1f %8s"
set header [format $header_format corner mode clock group flops latches macros \
  min_ps max_ps mean_ps skew_ps buffers]
set summary [open $report_dir/clock_tree_$corner.summary w]
puts $summary $header

set report [open $report_dir/clock_tree_$corner.rpt w]
puts $report "Clock tree insertion delay, $corner corner, extracted parasitics (ps)"
puts $report "Late rise arrival at each sink less the clock's rise edge, SDC drive and derates"
puts $report ""

# Muxes and stagger gates, with the band that each one stands in
puts $report [format "%-32s %-22s %8s %8s %5s" "tree gate" master x_um y_um band]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [[ord::get_db_block] getInsts]] {
  if {![regexp {^u_clocks[./]u_(core_mux|reg_mux|(aon|dp|reg)_stagger[0-9])[./]u_(cell|mux)$} [$inst getName]]} continue
  set box [$inst getBBox]
  puts $report [format "%-32s %-22s %8.1f %8.1f %5d" [$inst getName] [[$inst getMaster] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [band_of $inst]]
}
puts $report ""

dict for {mode clocks} $mode_clocks {
  set_mode $mode
  set scene ${mode}_$corner
  foreach clock $clocks {
    set entries [dict get $clock_sinks $mode $clock]
    set groups [lsort -unique [lmap {name entry} $entries {lindex $entry 1}]]

    puts $report [string repeat = 78]
    puts $report "$clock, $mode mode"
    puts $report [string repeat = 78]
    puts $report $header
    set rows [list [list all $entries]]
    foreach group $groups {
      lappend rows [list $group [dict filter $entries script {name entry} {expr {[lindex $entry 1] eq $group}}]]
    }
    foreach row $rows {
      lassign $row group members
      set line [format $summary_format $corner $mode $clock $group {*}[sink_stats $members]]
      puts $report $line
      puts $summary $line
    }

    puts $report ""
    foreach kind {flop latch macro} {
      set members [dict filter $entries script {name entry} {expr {[lindex $entry 0] eq $kind}}]
      if {[dict size $members] == 0} continue
      lassign [sink_stats $members] flops latches macros low high mean skew depth
      puts $report [format "%-8s %5d sinks  min %8.1f  max %8.1f  mean %8.1f  buffers %s" \
        $kind [dict size $members] $low $high $mean $depth]
    }

    puts $report ""
    puts $report "Timer's own figures, earliest early and latest late arrival:"
    utl::redirectStringBegin
    report_clock_latency -scenes $scene -clocks $clock -digits 1
    puts $report [string trim [utl::redirectStringEnd]]

    set paths [list \
      "latest sink"    [extreme_sink $entries latest] \
      "earliest sink"  [extreme_sink $entries earliest] \
      "latest macro"   [extreme_sink $entries latest macro] \
      "earliest flop"  [extreme_sink $entries earliest flop]]
    set shown {}
    foreach {title sink} $paths {
      if {$sink eq "" || $sink in $shown} continue
      lappend shown $sink
      lassign [dict get $entries $sink] kind group value buffers pin
      lassign [split_path $pin] shares counts lines
      puts $report ""
      puts $report [format "%s: %s (%s, group %s), %.1f ps" $title $sink $kind $group $value]
      foreach stage $::stage_kinds {
        set count [dict get $counts $stage]
        if {$stage in {"port drive" wire}} {
          set count ""
        }
        puts $report [format "  %-14s %3s %8.1f" $stage $count [dict get $shares $stage]]
      }
      puts $report [format "  %-14s %3s %8.1f" total "" [tcl::mathop::+ {*}[dict values $shares]]]
      puts $report [format "    %-26s %8s %8s  %s" stage delay latency point]
      foreach line $lines {
        puts $report $line
      }
    }
    puts $report ""
  }
}
close $report
close $summary
