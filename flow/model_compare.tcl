# ============================================================================
# model_compare.tcl
# Port timing of the block, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set final_dir $::env(FINAL_DIR)
set corner    $::env(COMPARE_CORNER)
set mode      $::env(COMPARE_MODE)
set rows      $::env(COMPARE_ROWS)

# ----------------------------------------------------------------------------
# Design, libraries and parasitics
# ----------------------------------------------------------------------------
foreach file [list $final_dir/$design_name.odb $final_dir/$design_name.spef] {
  if {![file exists $file]} {
    utl::error FLW 200 "$file is missing"
  }
}
read_db $final_dir/$design_name.odb
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
# The block is timed as the models are written. Every port then switches
# with zero slew, which is the first entry of each model table.
set ::clock_tree_built 1
read_mode_constraints_undriven $mode $::env(ROUTE_DIR)/compare_sdc_${mode}_$corner
source $platform/setRC.tcl
read_spef $final_dir/$design_name.spef

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A model relates every arc to a clock port, so each clock of the mode is
# filed under the port it comes from. A generated clock is traced back
# through the fan-in of its source pins to a master clock's port.
set masters {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      dict set masters [get_full_name $source] 1
    }
  }
}

set rooted {}
set root_of {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[get_property $clock is_generated]} {
    set sources [get_fanin -to $sources -startpoints_only]
  }
  set roots {}
  foreach source $sources {
    if {[dict exists $masters [get_full_name $source]]} {
      lappend roots [get_full_name $source]
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    utl::error FLW 201 "clock [get_name $clock] comes from [llength $roots] clock ports"
  }
  dict lappend rooted [lindex $roots 0] $clock
  dict set root_of [get_name $clock] [lindex $roots 0]
}

proc edge_time {clock edge} {
  set waveform [$clock waveform]
  return [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
}

# Register and macro clock pins by instance, for the launch latency
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc in_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Data delay between the first and the last point of a path. The points
# count from the launch edge's first period, while the path end counts from
# the edge actually launched, so only differences of points are used.
proc path_delay {end} {
  set points [get_property $end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# A set_max_delay -ignore_clock_latency bound requires its value less the
# check's margin at the endpoint, with no clock latency or uncertainty.
proc is_bound {end} {
  return [expr {abs([$end required] - [$end target_clk_time] + [$end margin]) < 1e-15}]
}

# Values of one path in ps, as the model states them. An input gives the
# latest (late) or earliest (early) arrival after the capture edge at the
# clock port that the check accepts, without uncertainty. An output gives
# its arrival after the launch edge. The counted value of a bound adds the
# clock latency that the bound leaves out.
proc path_values {end direction arc} {
  global clock_pins
  set target   [in_ps [$end target_clk_time]]
  set required [in_ps [$end required]]
  set arrival  [in_ps [$end target_clk_arrival]]
  set margin   [in_ps [$end margin]]
  set crpr     [in_ps [$end crpr]]
  set bound    [is_bound $end]
  set delay    [path_delay $end]
  set counted  {}
  if {$direction eq "input"} {
    set at_port [expr {$required - $delay}]
    if {$arc eq "early"} {
      set uncertainty [expr {$required - $arrival - $margin - $crpr}]
      set value [expr {$at_port - $target - $uncertainty}]
    } elseif {$bound} {
      set uncertainty 0.0
      set value [expr {$target - $at_port}]
      set counted [expr {$value - ($arrival - $target)}]
    } else {
      set uncertainty [expr {$arrival - $margin + $crpr - $required}]
      set value [expr {$target - $at_port - $uncertainty}]
    }
  } else {
    set uncertainty {}
    set launch [get_property $end startpoint_clock]
    set start  [in_ps [edge_time $launch rise]]
    set value  [expr {[get_property [lindex [get_property $end points] end] arrival] - $start}]
    set instance [get_full_name [[get_property $end startpoint] instance]]
    if {$bound && [dict exists $clock_pins $instance]} {
      set side [expr {$arc eq "late" ? "max" : "min"}]
      set latency [expr {[get_property [dict get $clock_pins $instance] arrival_${side}_rise] - $start}]
      set counted [expr {$value + $latency}]
    }
  }
  return [list $value $counted $bound $uncertainty]
}

proc fmt {value} {
  return [expr {$value eq "" ? "" : [format "%.3f" $value]}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# One row for the worst path of each port, clock port, arc and data edge,
# with its check, clocks, value, uncertainty and, for a bound, the value
# with the clock latency counted. All endpoints of an input are searched,
# and all paths of an output from its launching registers, since a clock
# filter on the search would hide the paths of all but one clock.
set table [open $rows w]
puts $table "port,direction,case,root,arc,edge,role,launch_clock,capture_clock,bound,value_ps,uncertainty_ps,counted_ps,load_ff,endpoints"

set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  incr ports
  set load {}
  if {$direction eq "output"} {
    set load [format "%.4f" [get_property [get_nets -of_objects $port] capacitance]]
  }
  set found 0
  foreach edge {rise fall} {
    foreach {arc delay} {late max early min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                    -endpoint_path_count 1 -group_path_count 100000]
      } else {
        set ends [find_timing_paths -${edge}_to $port -path_delay $delay \
                    -endpoint_path_count 1000 -group_path_count 1000]
      }

      # Worst path of each clock port, and apart from it the worst bound
      # with its latency counted
      set smallest [expr {$direction eq "output" && $arc eq "early"}]
      set worst {}
      foreach end $ends {
        set clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
        if {$clock eq ""} {
          continue
        }
        set root [dict get $root_of [get_name $clock]]
        lassign [path_values $end $direction $arc] value counted bound uncertainty
        if {![dict exists $worst $root]} {
          dict set worst $root [dict create end $end value $value bound $bound uncertainty $uncertainty counted {}]
        } elseif {$smallest ? $value < [dict get $worst $root value] : $value > [dict get $worst $root value]} {
          dict set worst $root end $end
          dict set worst $root value $value
          dict set worst $root bound $bound
          dict set worst $root uncertainty $uncertainty
        }
        set before [dict get $worst $root counted]
        if {$counted ne "" && ($before eq "" || ($smallest ? $counted < $before : $counted > $before))} {
          dict set worst $root counted $counted
        }
      }

      dict for {root entry} $worst {
        set end [dict get $entry end]
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        puts $table [join [list $name $direction {} $root $arc $edge [$end check_role] \
          [expr {$launch eq "" ? "none" : [get_name $launch]}] \
          [expr {$capture eq "" ? "none" : [get_name $capture]}] [dict get $entry bound] \
          [fmt [dict get $entry value]] [fmt [dict get $entry uncertainty]] [fmt [dict get $entry counted]] \
          $load [llength $ends]] ,]
        incr found
      }
    }
  }
  # A port without paths, with its case analysis value if it has one
  if {!$found} {
    with_output_to_variable constant {report_constant $port}
    set held [expr {[regexp {case=(\S+)} $constant -> value] ? $value : ""}]
    puts $table [join [list $name $direction $held none none none] ,]
  }
}

# Clock insertion of the register and macro clock pins, by clock port
dict for {root clocks} $rooted {
  foreach edge {rise fall} {
    set latest {}
    set earliest {}
    foreach pin [all_registers -clock_pins] {
      set pin_clocks [get_property $pin clocks]
      if {[llength $pin_clocks] == 0} {
        continue
      }
      if {[llength $pin_clocks] > 1} {
        utl::error FLW 202 "[get_full_name $pin] is reached by [llength $pin_clocks] clocks"
      }
      set clock [lindex $pin_clocks 0]
      if {[lsearch -exact $clocks $clock] < 0} {
        continue
      }
      set offset [expr {[edge_time $clock $edge] * 1e12}]
      set late  [expr {[get_property $pin arrival_max_$edge] - $offset}]
      set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    if {$latest eq ""} {
      utl::error FLW 203 "clock port $root reaches no register"
    }
    foreach {arc time} [list tree_late $latest tree_early $earliest] {
      puts $table [join [list $root input {} $root $arc $edge insertion none none 0 \
        [format "%.3f" $time] {} {} {} {}] ,]
    }
  }
}
close $table
puts "model_compare: $mode mode, $corner corner, $ports ports, rows in $rows"
