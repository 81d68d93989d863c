# ============================================================================
# clock_tree.tcl
# Clock sinks and clock networks traced from the ports
# ============================================================================

# ----------------------------------------------------------------------------
# Register and macro clock pins
# ----------------------------------------------------------------------------
# Sink kind (flop, latch or macro) by pin name. Clock gates are tree cells,
# not sinks.
proc clock_sink_kinds {} {
  set kinds [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set kinds [get_full_name $pin] flop
  }
  foreach pin [all_registers -clock_pins -level_sensitive] {
    dict set kinds [get_full_name $pin] latch
  }
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      dict unset kinds [get_full_name $pin]
    } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      dict set kinds [get_full_name $pin] macro
    }
  }
  return $kinds
}

# ----------------------------------------------------------------------------
# Networks
# ----------------------------------------------------------------------------
# Follows each port's net through every buffer, inverter, mux and clock gate
# (at its CLK pin) to the sink pins, whatever the mode. A net is entered
# once, at its first arrival, so with several ports the first one listed
# owns the tree behind a mux. The result is a dict of three dicts:
#   nets  net name  -> {net object, port, driving tree cell or ""}
#   cells cell name -> {cell object, clocked input pin, input net, output net or ""}
#   sinks pin name  -> {pin object, net name, kind}
# in the order of the walk, depth first.
proc trace_clock_networks {ports sink_kinds} {
  set nets  [dict create]
  set cells [dict create]
  set sinks [dict create]
  foreach port $ports {
    set stack [list [list [get_nets -of_objects [get_ports $port]] ""]]
    while {[llength $stack] > 0} {
      lassign [lindex $stack end] net driver
      set stack [lrange $stack 0 end-1]
      set net_name [get_full_name $net]
      if {[dict exists $nets $net_name]} continue
      dict set nets $net_name [list $net $port $driver]

      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $sink_kinds $load_name]} {
          if {![dict exists $sinks $load_name]} {
            dict set sinks $load_name [list $load $net_name [dict get $sink_kinds $load_name]]
          }
          continue
        }
        set cell [get_cells -of_objects $load]
        set gate [get_property $cell is_clock_gate]
        if {$gate && [get_property $load name] ne "CLK"} continue
        if {[get_property $cell is_sequential] && !$gate} continue
        set cell_name [get_full_name $cell]
        if {[dict exists $cells $cell_name]} continue

        set output [get_pins -of_objects $cell -filter "direction == output"]
        set output_net [get_nets -quiet -of_objects $output]
        set output_name [expr {$output_net eq "" ? "" : [get_full_name $output_net]}]
        dict set cells $cell_name [list $cell $load $net_name $output_name]
        if {$output_net ne ""} {
          lappend stack [list $output_net $cell_name]
        }
      }
    }
  }
  return [dict create nets $nets cells $cells sinks $sinks]
}

# Tree cells from the port down to a net, first to last
proc clock_net_ancestors {network net_name} {
  set path {}
  while {1} {
    set driver [lindex [dict get $network nets $net_name] 2]
    if {$driver eq ""} {
      return $path
    }
    set path [linsert $path 0 $driver]
    set net_name [lindex [dict get $network cells $driver] 2]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Names of the nets among the given ones whose driver, a pin or a port, the
# parasitics leave unannotated. A net without loads has nothing to annotate
# (a gate output of an empty band) and is skipped.
proc unannotated_clock_nets {nets} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set unannotated_drivers [dict create]
  foreach line [split $annotation "\n"] {
    set driver [string trim $line]
    if {$driver ne "" && ![string match Found* $driver]} {
      dict set unannotated_drivers $driver 1
    }
  }

  set unannotated {}
  foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    foreach driver $drivers {
      if {[dict exists $unannotated_drivers [get_full_name $driver]]} {
        lappend unannotated [get_full_name $net]
      }
    }
  }
  return $unannotated
}
