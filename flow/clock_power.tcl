# ============================================================================
# clock_power.tcl
# Clock network power by tree section, one window
# ============================================================================

set platform $::env(PLATFORM_DIR)
set activity $::env(CLOCK_POWER_ACTIVITY)
set_thread_count $::env(CLOCK_POWER_THREADS)

if {$activity ni {vcd propagated}} {
  utl::error FLW 240 "unknown activity source $activity"
}

# ----------------------------------------------------------------------------
# Libraries, typical corner
# ----------------------------------------------------------------------------
# The same files as the power check, so that the groups can be compared
source [file join [file dirname [info script]] .. scripts typical_views.tcl]
read_typical_libraries $platform

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
if {$::env(CLOCK_POWER_ODB) ne ""} {
  read_db $::env(CLOCK_POWER_ODB)
} else {
  read_cell_lefs $platform
  read_def $::env(CLOCK_POWER_DEF)
}

set parasitics $::env(CLOCK_POWER_PARASITICS)
source $platform/setRC.tcl
switch $parasitics {
  spef           { read_spef $::env(CLOCK_POWER_SPEF) }
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { utl::error FLW 241 "unknown parasitics source $parasitics" }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Periods in ps, the unit of the first library read
set clock_periods [dict create]
foreach {name period} $::env(CLOCK_POWER_CLOCKS) {
  if {[llength [get_ports -quiet $name]] == 0} {
    utl::error FLW 242 "clock port $name not found"
  }
  create_clock -name $name -period $period [get_ports $name]
  dict set clock_periods $name $period
}
set_clock_groups -asynchronous {*}[concat {*}[lmap name [dict keys $clock_periods] {list -group $name}]]

set scene [sta::cmd_scene]
set time_unit [sta::time_ui_sta 1.0]

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------
set stagger_pattern $::env(CLOCK_POWER_STAGGER_GATES)

proc cell_kind {cell} {
  set name [get_full_name $cell]
  if {[regexp {u_clocks[./]u_(core|reg)_mux[./]u_mux$} $name]} {
    return mux
  } elseif {[regexp $::stagger_pattern $name]} {
    return stagger
  } elseif {[get_property $cell is_clock_gate]} {
    return leaf
  } elseif {[get_property $cell is_buffer]} {
    return buffer
  } elseif {[get_property $cell is_inverter]} {
    return inverter
  }
  return other
}

# Liberty capacitance of a pin, the larger of rise and fall, in fF
set port_caps [dict create]
proc pin_cap {pin} {
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  set key "[get_name $cell]/[get_property $pin lib_pin_name]"
  if {![dict exists $::port_caps $key]} {
    set port [$cell find_liberty_port [get_property $pin lib_pin_name]]
    dict set ::port_caps $key [expr {max([$port capacitance rise max], [$port capacitance fall max]) * 1e15}]
  }
  return [dict get $::port_caps $key]
}

# ----------------------------------------------------------------------------
# Clock networks from the ports
# ----------------------------------------------------------------------------
# A net keeps the state of its first arrival (clock, section, tree, group
# and leaf gate), so the functional ports, listed first, own the trees
# behind the muxes. The state changes behind a stagger or leaf gate.
source [file join [file dirname [info script]] clock_tree.tcl]
set network [trace_clock_networks [dict keys $clock_periods] [clock_sink_kinds]]

proc state_behind {state cell_name kind} {
  lassign $state clock section tree group leaf_gate
  switch $kind {
    stagger {
      regexp $::stagger_pattern $cell_name -> stagger_tree stagger_group
      return [list $clock stagger $stagger_tree $stagger_group -]
    }
    leaf {
      return [list $clock leaf $tree $group $cell_name]
    }
  }
  return $state
}

set cells [dict create]
set cell_objects [dict create]
set nets [dict create]
set net_objects [dict create]
set sinks [dict create]

dict for {net_name entry} [dict get $network nets] {
  lassign $entry net port driver
  if {$driver eq ""} {
    set state [list $port trunk - - -]
    set driver port
  } else {
    lassign [dict get $network cells $driver] cell load input_net
    set state [state_behind [lrange [dict get $nets $input_net] 0 4] $driver [cell_kind $cell]]
  }
  dict set nets $net_name [list {*}$state $driver]
  dict set net_objects $net_name $net
}

dict for {cell_name entry} [dict get $network cells] {
  lassign $entry cell load net_name output_name
  set kind [cell_kind $cell]
  if {$kind eq "other"} {
    utl::error FLW 243 "$cell_name ([get_property $cell ref_name]) on clock net $net_name is no buffer, gate or mux"
  }
  set next [state_behind [lrange [dict get $nets $net_name] 0 4] $cell_name $kind]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  dict set cells $cell_name [list [get_property $cell ref_name] $kind {*}[lrange $next 0 3] \
                                  [get_property $load name] $net_name [expr {$output_name eq "" ? "-" : $output_name}]]
  dict set cell_objects $cell_name [list $cell $load $output]
}

dict for {pin_name entry} [dict get $network sinks] {
  lassign $entry load net_name kind
  lassign [dict get $nets $net_name] clock section tree group leaf_gate
  dict set sinks $pin_name [list $kind $clock $section $tree $group $leaf_gate $net_name $load]
}

# ----------------------------------------------------------------------------
# Loads of every tree net
# ----------------------------------------------------------------------------
# Fanout, wire and pin capacitance, sink pins (fF)
set net_loads [dict create]
dict for {net_name net} $net_objects {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set sink_pins 0
  set sink_cap 0.0
  foreach load $loads {
    if {[dict exists $sinks [get_full_name $load]]} {
      incr sink_pins
      set sink_cap [expr {$sink_cap + [pin_cap $load]}]
    }
  }
  dict set net_loads $net_name [list [llength $loads] \
    [expr {[$net wire_capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}] \
    $sink_pins $sink_cap]
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# The cone of a net is what it reaches through buffers and inverters, and
# its end pins are the gate, mux and sink clock pins there. A buffer that
# drives one pin, into a cone that ends on at most CLOCK_POWER_PADDING_END_PINS
# pins and holds at least as many buffers as end pins, adds delay and no
# drive. It is padding, with every buffer in its cone. A port's first
# buffer never is.
set padding_end_pins $::env(CLOCK_POWER_PADDING_END_PINS)
set net_cones [dict create]

proc net_cone {net_name} {
  if {[dict exists $::net_cones $net_name]} {
    return [dict get $::net_cones $net_name]
  }
  set ends 0
  set buffers 0
  foreach load [get_pins -quiet -of_objects [dict get $::net_objects $net_name] -filter "direction == input"] {
    set cell_name [get_full_name [get_cells -of_objects $load]]
    if {[dict exists $::cells $cell_name] && [lindex [dict get $::cells $cell_name] 1] in {buffer inverter}} {
      set output_net [lindex [dict get $::cells $cell_name] 8]
      lassign [expr {$output_net eq "-" ? {0 0} : [net_cone $output_net]}] cone_ends cone_buffers
      incr ends $cone_ends
      incr buffers [expr {$cone_buffers + 1}]
    } else {
      incr ends
    }
  }
  dict set ::net_cones $net_name [list $ends $buffers]
  return [list $ends $buffers]
}

set padding [dict create]
proc mark_padding {cell_name} {
  if {[dict exists $::padding $cell_name]} return
  dict set ::padding $cell_name 1
  set output_net [lindex [dict get $::cells $cell_name] 8]
  if {$output_net eq "-"} return
  foreach load [get_pins -quiet -of_objects [dict get $::net_objects $output_net] -filter "direction == input"] {
    set load_cell [get_full_name [get_cells -of_objects $load]]
    if {[dict exists $::cells $load_cell] && [lindex [dict get $::cells $load_cell] 1] in {buffer inverter}} {
      mark_padding $load_cell
    }
  }
}

# Padding roots and their cones
dict for {cell_name entry} $cells {
  lassign $entry master kind clock section tree group pin input_net output_net
  if {$kind ni {buffer inverter} || $output_net eq "-"} continue
  if {[lindex [dict get $nets $input_net] 5] eq "port"} continue
  lassign [net_cone $output_net] ends buffers
  if {[lindex [dict get $net_loads $output_net] 0] == 1 && $ends <= $padding_end_pins && $buffers + 1 >= $ends} {
    mark_padding $cell_name
  }
}

# ----------------------------------------------------------------------------
# Parasitics of the clock nets
# ----------------------------------------------------------------------------
if {$parasitics eq "spef"} {
  set unannotated [unannotated_clock_nets [dict values $net_objects]]
  if {[llength $unannotated] > 0} {
    utl::error FLW 244 "[llength $unannotated] of [dict size $nets] clock nets have no parasitics:\n[join [lrange $unannotated 0 9] \n]"
  }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_vcd -scope $::env(CLOCK_POWER_SCOPE) $::env(CLOCK_POWER_VCD)

# Session record
set report [open $::env(CLOCK_POWER_OUT) w]
puts $report "session\tdatabase\t[expr {$::env(CLOCK_POWER_ODB) ne "" ? $::env(CLOCK_POWER_ODB) : $::env(CLOCK_POWER_DEF)}]"
puts $report "session\tparasitics\t$parasitics"
puts $report "session\tactivity\t$activity"
puts $report "session\tinstances\t[llength [get_cells *]]"

proc report_groups {setup} {
  puts $::report "groups\t$setup\t[join [sta::design_power $::scene] \t]"
}

# The power script times the clocks as ideal, which prices every clock pin
# at zero slew. The tree exists here, so its own slews are used.
if {$activity eq "vcd"} {
  report_groups ideal
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Propagated activity of the tree
# ----------------------------------------------------------------------------
# A port toggles twice a period. A gate passes its clock in the share of
# time that ENA or SE is high in the dump, and a mux passes each clock input
# by the duty of its select.
#
# An enable is traced back through buffers and inverters to the port, tie
# or logic cell that makes it, whose output pin, then net, is looked up in
# the dump. Repair renames nets and rebuilds inverter pairs between stages
# (the register mux's select inverter drives its test input on the final
# database), so a net name alone can carry another signal on an earlier
# database. An enable not found takes the timer's own duty and is counted.
set net_activity [dict create]
set enable_sources [dict create port 0 driver 0 net 0 tie 0 timer 0]
set enable_missing {}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# The port, tie or logic cell output behind a pin, through buffers and
# inverters: its kind, the port or driver pin, its net, and the inversions
proc enable_origin {pin} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list tie0 "" "" 0]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return [list port [get_ports -quiet -of_objects $net] $net $inverted]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match TIEHI* $master] || [string match TIELO* $master]} {
      set level [expr {[string match TIEHI* $master] ^ $inverted}]
      return [list tie$level $driver $net 0]
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return [list driver $driver $net $inverted]
    }
    set inverted [expr {$inverted ^ [get_property $cell is_inverter]}]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return [list none "" "" 0]
}

proc dump_duty_of {pin} {
  lassign [enable_origin $pin] kind object net inverted
  switch $kind {
    tie0 { return [list tie 0.0] }
    tie1 { return [list tie 1.0] }
    none { return {} }
  }
  set found {}
  foreach {source candidate} [list $kind $object net $net] {
    if {$candidate eq ""} continue
    set key [plain_name [get_full_name $candidate]]
    if {[dict exists $::dump_duty $key]} {
      set found [list $source [dict get $::dump_duty $key]]
      break
    }
  }
  if {$found eq ""} {
    return {}
  }
  lassign $found source duty
  return [list $source [expr {$inverted ? 1.0 - $duty : $duty}]]
}

proc pin_duty {pin} {
  set found [dump_duty_of $pin]
  if {[llength $found] == 2} {
    lassign $found source duty
  } else {
    set source timer
    set duty [lindex [get_property $pin activity] 1]
    set net [get_nets -quiet -of_objects $pin]
    lappend ::enable_missing "[get_full_name $pin] ([expr {$net eq "" ? "-" : [get_full_name $net]}])"
  }
  dict incr ::enable_sources $source
  return $duty
}

proc net_activity_of {net_name} {
  if {[dict exists $::net_activity $net_name]} {
    return [dict get $::net_activity $net_name]
  }
  set driver [lindex [dict get $::nets $net_name] 5]
  if {$driver eq "port"} {
    set period [dict get $::clock_periods [lindex [dict get $::nets $net_name] 0]]
    set result [list [expr {2.0 / ($period * $::time_unit)}] 0.5]
  } else {
    lassign [dict get $::cells $driver] master kind
    set cell [lindex [dict get $::cell_objects $driver] 0]
    set input_net [lindex [dict get $::cells $driver] 7]
    switch $kind {
      buffer {
        set result [net_activity_of $input_net]
      }
      inverter {
        lassign [net_activity_of $input_net] density duty
        set result [list $density [expr {1.0 - $duty}]]
      }
      mux {
        set density 0.0
        set duty 0.0
        # AO22 of the clock mux: A1 and B1 clocks, A2 and B2 selects
        foreach {clock_pin select_pin} {A1 A2 B1 B2} {
          set clock_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == $clock_pin"]]
          set select [pin_duty [get_pins -of_objects $cell -filter "name == $select_pin"]]
          if {$clock_net eq "" || ![dict exists $::nets [get_full_name $clock_net]]} continue
          lassign [net_activity_of [get_full_name $clock_net]] clock_density clock_duty
          set density [expr {$density + $select * $clock_density}]
          set duty [expr {$duty + $select * $clock_duty}]
        }
        set result [list $density $duty]
      }
      default {
        lassign [net_activity_of $input_net] density duty
        set enabled [expr {1.0 - (1.0 - [pin_duty [get_pins -of_objects $cell -filter "name == ENA"]]) *
                                 (1.0 - [pin_duty [get_pins -of_objects $cell -filter "name == SE"]])}]
        set enabled [expr {min(1.0, max(0.0, $enabled))}]
        set result [list [expr {$density * $enabled}] [expr {$duty * $enabled}]]
      }
    }
  }
  dict set ::net_activity $net_name $result
  return $result
}

# Every value is found before the first is set, since the timer finds all
# activities again at its next query after each change
if {$activity eq "propagated"} {
  # Duty of every net and driver pin of the dump
  set dump_duty [dict create]
  set table [open $::env(CLOCK_POWER_NETS)]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name density duty
    dict set dump_duty $name $duty
  }
  close $table

  # Propagated values onto the tree outputs
  set settings {}
  dict for {cell_name objects} $cell_objects {
    set output_net [lindex [dict get $cells $cell_name] 8]
    if {$output_net eq "-"} continue
    lassign [net_activity_of $output_net] density duty
    lappend settings [list [lindex $objects 2] $density [expr {min(1.0, max(0.0, $duty))}]]
  }
  foreach setting $settings {
    lassign $setting pin density duty
    set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
  }
  dict for {source count} $enable_sources {
    puts $report "count\tenables_$source\t$count"
  }
  foreach missing [lrange $enable_missing 0 9] {
    puts $report "missing\t$missing"
  }
}
report_groups propagated

# ----------------------------------------------------------------------------
# Tree cells and nets
# ----------------------------------------------------------------------------
# Port nets
dict for {net_name state} $nets {
  if {[lindex $state 5] ne "port"} continue
  lassign [dict get $net_loads $net_name] fanout wire pins
  puts $report [format "port\t%s\t%s\t%.6f\t%.6f" [lindex $state 0] $net_name $wire $pins]
}

# Cells, with the activity that the timer used on each output
dict for {cell_name entry} $cells {
  lassign $entry master kind clock section tree group pin input_net output_net
  lassign [dict get $cell_objects $cell_name] cell input output
  set loads [expr {$output_net eq "-" ? {0 0.0 0.0 0 0.0} : [dict get $net_loads $output_net]}]
  set leaf_gate [lindex [dict get $nets $input_net] 4]
  lassign [get_property $output activity] density duty origin
  set target [expr {[dict exists $net_activity $output_net] ? [lindex [dict get $net_activity $output_net] 0] : -1}]
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set enable -
  if {$kind eq "leaf"} {
    lassign [enable_origin [get_pins -of_objects $cell -filter "name == ENA"]] origin_kind object net inverted
    set enable "$origin_kind:[expr {$object eq "" ? "-" : [get_full_name $object]}]:$inverted"
  }
  puts $report [format "cell\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%d\t%s\t%s\t%.6f\t%d\t%.6f\t%.6f\t%d\t%.6f\t%.6e\t%.6e\t%.6e\t%.6e\t%.4f\t%s\t%.6e\t%s\t%s" \
    $cell_name $master $kind $section $clock $tree $group [dict exists $padding $cell_name] $leaf_gate $input_net \
    [pin_cap $input] {*}$loads $internal $switching $leakage $density $duty $origin $target \
    [sta::is_clock $output] $enable]
}

# ----------------------------------------------------------------------------
# Sink internal power
# ----------------------------------------------------------------------------
# Only the clock pin's internal power is left once every other pin of the
# sink has a density of 0 at its own duty, which keeps the states that the
# clock pin's tables depend on. The duties are all read before the first
# change.
set sink_cells [dict create]
dict for {pin_name entry} $sinks {
  set pin [lindex $entry 7]
  dict set sink_cells [get_full_name [get_cells -of_objects $pin]] [list [get_cells -of_objects $pin] $pin_name]
}

# Other pins of the sinks at density 0
set quiet_pins {}
dict for {inst_name entry} $sink_cells {
  lassign $entry inst clock_pin
  foreach pin [get_pins -of_objects $inst] {
    if {[get_full_name $pin] eq $clock_pin || [get_nets -quiet -of_objects $pin] eq ""} continue
    lappend quiet_pins [list $pin [lindex [get_property $pin activity] 1]]
  }
}
foreach entry $quiet_pins {
  lassign $entry pin duty
  set_power_activity -pins $pin -density 0 -duty [expr {min(1.0, max(0.0, $duty))}]
}

# Clock pin internal power
dict for {pin_name entry} $sinks {
  lassign $entry kind clock section tree group leaf_gate net_name pin
  set inst [get_cells -of_objects $pin]
  lassign [get_property $pin activity] density duty origin
  puts $report [format "sink\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.6f\t%.6e\t%.6e" \
    $pin_name [get_property $inst ref_name] $kind $clock $section $tree $group $leaf_gate $net_name \
    [pin_cap $pin] [lindex [sta::instance_power $inst $scene] 0] $density]
}
close $report
