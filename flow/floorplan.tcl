# ============================================================================
# floorplan.tcl
# Outline, macro columns, pins and scan flop swap
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
read_mode_constraints func

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Area by query
# ----------------------------------------------------------------------------
# Every DFFHQN flop but the slot counter becomes the SDFH of its drive, so
# the core is sized with the scan flop's area.
proc scan_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return ""
  }
  if {[regexp {u_clocks[./\\]+.*slot_q} [$inst getName]]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set unit_area  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set scan [scan_master $inst]
  if {$scan ne ""} {
    set master [$db findMaster $scan]
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# Taps: end caps on both ends of every row piece (a macro row is cut into
# one more piece than there are columns) and, in rows without macros, one
# tap every two tap distances.
set macro      [$db findMaster $macro_master]
set macro_height [um [$macro getHeight]]
set tap_area   [master_area [$db findMaster $tap_master]]
set rows       [expr {$core_height / $row_height}]
set macro_rows [expr {$macro_bands * $macro_height / $core_height}]
set taps       [expr {$rows * ($macro_rows * 2 * ([llength $macro_columns] + 1) +
                               (1 - $macro_rows) * (2 + $core_width / (2.0 * $tap_distance)))}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) /
                       ($core_width * $core_height)}]

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "cells %.1f um2  macros %.1f um2  taps %.0f  core %.3f x %.3f um  utilization %.4f" \
  $cell_area $macro_area $taps $core_width $core_height $utilization]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_x1 + $die_margin}] [expr {$core_y1 + $die_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
# Buffer A lies west of the merge channel, buffer B east of it, and buffer C
# east of the dedup and CSR channel. Channel widths follow the area of the
# units that sit in them.
set macro_width  [um [$macro getWidth]]
set free_width [expr {$core_width - 3 * $macro_width - $east_strip}]

proc units_area {units} {
  global unit_area
  set total 0.0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} {
      set total [expr {$total + [dict get $unit_area $unit]}]
    }
  }
  return $total
}

set weights [list \
  [units_area {u_input u_presort}] \
  [units_area {u_merge u_seq}] \
  [units_area {u_dedup u_csr}]]
set weight_sum [expr [join $weights +]]
if {$weight_sum <= 0} {
  set weights {1 1 1}
  set weight_sum 3
}
set spare [expr {$free_width - 3 * $min_channel}]
if {$spare < 0} {
  utl::error FLW 30 "core is too narrow for three channels of $min_channel um"
}
set channels {}
foreach weight $weights {
  lappend channels [expr {$min_channel + $spare * $weight / $weight_sum}]
}

# Columns snap to the west, so only the east strip grows
set column_x [dict create]
set x $core_x0
foreach column $macro_columns channel $channels {
  set x [expr {floor(($x + $channel) / $placement_grid) * $placement_grid}]
  dict set column_x $column $x
  set x [expr {$x + $macro_width}]
}
if {[dict get $column_x c] + $macro_width > $core_x1 - $east_strip} {
  utl::error FLW 31 "column C leaves no east strip"
}
puts [format "channels west %.1f  merge %.1f  dedup %.1f  east %.1f um" {*}$channels $east_strip]

# Bank k of each buffer is centred in band k, counted from the south
set band_height [expr {$core_height / $macro_bands}]
set placed {}
foreach inst [design_macros] {
  set name [$inst getName]
  if {![regexp {u_buffer_([abc])[^0-9]*([0-9]+)} $name -> column bank]} {
    utl::error FLW 32 "macro $name belongs to no buffer column"
  }
  if {$bank >= $macro_bands || [lsearch $placed $column$bank] >= 0} {
    utl::error FLW 33 "macro $name repeats or exceeds bank $bank of buffer $column"
  }
  lappend placed $column$bank

  set band_y0 [expr {$core_y0 + $bank * $band_height}]
  set y [snap [expr {$band_y0 + ($band_height - $macro_height) / 2}] $placement_grid]
  if {$y < $band_y0 || $y + $macro_height > $band_y0 + $band_height} {
    utl::error FLW 34 "macro $name does not fit band $bank"
  }
  set orient [expr {$column eq "a" ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [dict get $column_x $column] $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
if {[llength $placed] != [llength $macro_columns] * $macro_bands} {
  utl::error FLW 35 "found [llength $placed] macros, expected [expr {[llength $macro_columns] * $macro_bands}]"
}
check_macros

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The die's slots fix the pins, so every pin takes its shape from the table
# of release 1.2's pins (flow/frozen_pins.txt), and a port missing from it
# or a pin of the table without a port stops the stage.
set pin_table [open [file join $flow_dir frozen_pins.txt]]
set placed_pins {}
foreach line [split [read $pin_table] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  lassign $line name layer x_min y_min x_max y_max
  if {[llength [get_ports -quiet $name]] == 0} {
    utl::error FLW 16 "pin $name of the pin table is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -placed_status \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  lappend placed_pins $name
}
close $pin_table

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  if {$name ni $placed_pins} {
    utl::error FLW 17 "port $name has no pin in the pin table"
  }
}

# ----------------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------------
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name. SI takes the flop's own QN until the chains are stitched by
# location, so no input floats and no endpoint is left untimed.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 40 "scan_en has no net"
}
set swapped 0
foreach inst [$block getInsts] {
  set scan [scan_master $inst]
  if {$scan eq ""} continue
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $scan] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  set output [dict get $connections QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan flops swapped: $swapped"

# ----------------------------------------------------------------------------
# Figures and database
# ----------------------------------------------------------------------------
set report [open $layout_dir/floorplan.rpt w]
puts $report [format "%-24s %10.3f" core_width_um $core_width]
puts $report [format "%-24s %10.3f" core_height_um $core_height]
puts $report [format "%-24s %10.4f" utilization $utilization]
puts $report [format "%-24s %10.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %10.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %10.0f" taps_estimated $taps]
puts $report [format "%-24s %10d" scan_flops $swapped]
foreach label {west merge dedup} width $channels {
  puts $report [format "%-24s %10.2f" ${label}_channel_um $width]
}
foreach column $macro_columns {
  puts $report [format "%-24s %10.2f" column_${column}_x_um [dict get $column_x $column]]
}
close $report

save_stage 1_floorplan
