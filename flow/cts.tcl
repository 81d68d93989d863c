# ============================================================================
# cts.tcl
# Clock tree synthesis
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set route_dir $::env(ROUTE_DIR)
set started   [clock seconds]

# ----------------------------------------------------------------------------
# Design, libraries and constraints
# ----------------------------------------------------------------------------
read_db $::env(PLACED_ODB)

# The merge-loop fence and its pin strips only steer global placement.
# Tree and repair buffers join no group, so both are dropped before they
# are added.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}

# The tree is built in capture mode, where test_clk runs through both clock
# muxes and reaches every flop. The core and register trees, which func
# times apart, are then balanced against each other, so the scan chains and
# capture paths that cross between them do not start 250 ps early.
foreach mode {capture func} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)]
  define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIB)]
  read_mode_constraints $mode
}
set_mode capture

source $platform/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# The platform prices clock wires at 51 ohm/um. The tree is built against
# M5's 19 ohm/um and M4 to M7, although repair and global route put its
# trunks on M6 and M7. Built against M6 and M7, the tree took 2,553 buffers
# instead of 1,534 and its latest sink came 10 ps later.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Tree gates
# ----------------------------------------------------------------------------
# The wrappers hold ICGx1, which took 180 ps at the slow corner to drive one
# SRAM clock pin. The stagger gates are sized up, the bank gates
# further, because the SRAM clock pin came within 1 ps of the 60 ps slew
# limit behind ICGx4. The leaf gates are left to the tree builder.
set tree_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set bank_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clocks[./]u_(aon|dp|reg)_stagger[0-9][./]u_cell$} $name]} {
    $inst swapMaster $tree_gate
  } elseif {[regexp {[./]u_macro_gate[./]u_cell$} $name]} {
    $inst swapMaster $bank_gate
  }
}

# ----------------------------------------------------------------------------
# Leaf gates merged by enable
# ----------------------------------------------------------------------------
# Synthesis splits each enable into leaf gates of about six flops, and each
# of their clock pins (2.1 fF) loads the tree that runs at full load. Gates
# that share an enable net, a scan enable source and a stagger gate clock
# are merged into one gate at the centre of its flops. A merged gate takes
# at most one sink cluster of flops, since a larger one needs a second
# buffer level below it and the tree builder then delays every other branch
# to match.
set cluster_size 24

proc buffer_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return [$net getName]
}

set enable_groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  if {[regexp {^u_clocks[./]|[./]u_macro_gate[./]} [$inst getName]]} continue
  set key [list [[[$inst findITerm ENA] getNet] getName] \
               [buffer_source [[$inst findITerm SE] getNet]] \
               [[[$inst findITerm CLK] getNet] getName]]
  dict lappend enable_groups $key $inst
}

# Runs of gates along x, each up to cluster_size flops
set leaf_groups {}
dict for {key gates} $enable_groups {
  set order {}
  foreach gate $gates {
    lappend order [list [[$gate getBBox] xMin] $gate]
  }
  set run {}
  set flops 0
  foreach entry [lsort -integer -index 0 $order] {
    set gate [lindex $entry 1]
    set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
    if {$flops > 0 && $flops + $loads > $cluster_size} {
      lappend leaf_groups $run
      set run {}
      set flops 0
    }
    lappend run $gate
    incr flops $loads
  }
  lappend leaf_groups $run
}

set removed [dict create]
foreach gates $leaf_groups {
  set kept [lindex $gates 0]
  set kept_net [[$kept findITerm GCLK] getNet]
  foreach gate [lrange $gates 1 end] {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $gate} {
        $iterm disconnect
        $iterm connect $kept_net
      }
    }
    dict set removed [string map {\\ ""} [$gate getName]] 1
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
  }

  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$kept_net getITerms] {
    if {[$iterm getInst] eq $kept} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads > 0} {
    $kept setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  }
}
puts "leaf gates merged: [dict size $removed], left: [llength $leaf_groups]"
detailed_placement

# The floorplan check of the routed design reads this list in place of the
# placement's, which still names the merged gates.
set source_list [open $layout_dir/stagger_groups.txt]
set route_list  [open $route_dir/stagger_groups.txt w]
puts $route_list "# Generated by flow/cts.tcl from the list of flow/scan.tcl, merged leaf gates left out: group, branch, instance"
foreach line [split [read $source_list] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {![dict exists $removed [lindex $line 2]]} {
    puts $route_list $line
  }
}
close $source_list
close $route_list

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the flops. Each SRAM clock pin is taken off its bank gate here and
# put back once the tree stands.
set macro_clocks {}
foreach inst [design_macros] {
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# No root buffer is named, since the tree builder puts it at the root of
# every gated net too (877 BUFx24 in release 1.0, most of them under leaf
# gates of six flops). The small buffers drive those nets, and the clock
# ports get their buffers at repair.
set cts_args [list \
  -buf_list          {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size $cluster_size \
  -balance_levels]

set hook [file join $::env(ROUTE_HOOKS) cts_args.tcl]
if {[file exists $hook]} {
  source $hook
}
clock_tree_synthesis {*}$cts_args


foreach {pin net} $macro_clocks {
  $pin connect $net
}

# ----------------------------------------------------------------------------
# SRAM clocks ahead of their flops
# ----------------------------------------------------------------------------
# The tree balances each bank gate as a leaf, so the SRAM would be clocked
# one gate delay after the flops that drive it, and its 50 ps of hold would
# cost several buffers on each of its 74 inputs. Each bank gate is moved
# up the tree by macro_clock_lift buffers instead. The inputs have most of a
# cycle of setup to spare, and the read data gains what the clock loses.
set macro_clock_lift 3
set lifted 0
foreach {pin net} $macro_clocks {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate_clock [[$iterm getInst] findITerm CLK]
    }
  }
  for {set level 0} {$level < $macro_clock_lift} {incr level} {
    set lower [$gate_clock getNet]
    set buffer ""
    foreach iterm [$lower getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} break
    $gate_clock disconnect
    $gate_clock connect [[$buffer findITerm A] getNet]
    incr lifted

    # A buffer left without loads goes, with its net
    if {[llength [$lower getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $lower
    }
  }
}
puts "bank gate levels lifted: $lifted"

# ----------------------------------------------------------------------------
# Leaf gates with slow edges
# ----------------------------------------------------------------------------
# The tree builder leaves the inferred leaf gates at ICGx1. A few drive
# flops spread over 20 um and more, and their clock pins reached 57 ps of
# slew at the typical corner, against a limit of 60 ps. Every leaf gate
# whose edge is slower than the tree's own target at the slow corner is
# sized up.
set leaf_slew_limit 60
set leaf_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
estimate_parasitics -placement
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[get_property $output slew_max] > $leaf_slew_limit} {
    $inst swapMaster $leaf_master
    incr resized
  }
}
puts "leaf gates sized up: $resized"

# ----------------------------------------------------------------------------
# Leaf gate root buffers
# ----------------------------------------------------------------------------
# The tree builder puts a root buffer behind every leaf gate whose flops it
# clusters, so the latest sinks passed a leaf gate and two BUFx4f, and the
# buffers crowded the channel over column A's bank 1 (10 gcell edges over
# at global route). Where the root buffer is the gate's only load and
# drives a few leaf buffers, it goes, and the gate, sized up to ICGx3,
# drives those buffers.
set strong_leaf [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set max_leaf_buffers 4
set max_leaf_reach   12.0
set removed_roots 0
set leaf_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clockgate* [$inst getName]]} {
    lappend leaf_gates $inst
  }
}
foreach inst $leaf_gates {
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} continue
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} continue
  set root [lindex $loads 0]
  if {![regexp {^clkbuf_0_} [$root getName]]} continue
  set root_net [[$root findITerm Y] getNet]

  # Only a root buffer in front of at most four leaf buffers within 12 um
  # goes. Where it drove the flops itself, the gate alone gave them up to
  # 105 ps of slew at SS, ten leaf buffers up to 78 ps and four spread ones
  # up to 72 ps.
  set flop_loads 0
  set buffer_loads 0
  set reach 0
  set gate_box [$inst getBBox]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^BUF} [[$load getMaster] getName]]} {
      incr buffer_loads
      set box [$load getBBox]
      set reach [expr {max($reach, abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin]))}]
    } else {
      incr flop_loads
    }
  }
  if {$flop_loads > 0 || $buffer_loads > $max_leaf_buffers || $reach > [dbu $max_leaf_reach]} continue
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  $inst swapMaster $strong_leaf
  incr removed_roots
}
puts "leaf gate root buffers removed: $removed_roots"

# ----------------------------------------------------------------------------
# Tree pins over the slew aim
# ----------------------------------------------------------------------------
# The tree builder aims its slew at the register clock pins alone. On global
# routes it left buffer and gate clock pins at up to 81 ps at the typical
# corner and 88 ps at the slow one, against the specification's 60 ps at the
# typical corner. A tree buffer that drives a pin over tree_pin_slew at the
# slow corner is sized up by one step each round, and a BUFx16f that still
# does over more than 50 um gets a repeater halfway. The padding wire of the
# always-on branch (126 um) needed both.
set block          [ord::get_db_block]
set tree_pin_slew  55
set repeater_reach [dbu 50]
set larger_buffer  [dict create \
  BUFx4f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL  BUFx8_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL   BUFx12f_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]

foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set slow_pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|stagger_driver|tree_repeater)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if {[get_property $pin slew_max] > $tree_pin_slew} {
        lappend slow_pins [list $inst $pin]
      }
    }
  }
  puts "tree pins over $tree_pin_slew ps, round $round: [llength $slow_pins]"
  if {[llength $slow_pins] == 0} break

  set changed [dict create]
  foreach entry $slow_pins {
    lassign $entry inst pin
    if {[dict exists $changed $inst]} continue
    set master [[$inst getMaster] getName]
    if {[dict exists $larger_buffer $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
      dict set changed $inst 1
      continue
    }
    set box  [$inst getBBox]
    set load [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set dx   [expr {abs([$load xMin] - [$box xMin])}]
    set dy   [expr {abs([$load yMin] - [$box yMin])}]
    if {$dx + $dy > $repeater_reach} {
      insert_buffer -load_pins $pin -buffer_cell BUFx8_ASAP7_75t_SL \
        -location [list [um [expr {([$box xMin] + [$load xMin]) / 2}]] [um [expr {([$box yMin] + [$load yMin]) / 2}]]] \
        -buffer_name tree_repeater -net_name tree_repeater_net
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_legal 100 "placement after the clock tree"

# ----------------------------------------------------------------------------
# Stage checks and report
# ----------------------------------------------------------------------------
global_connect
check_supplies
check_macros

estimate_parasitics -placement
utl::teeFileBegin $route_dir/cts.rpt
puts "Clock tree, placement parasitics (ps)"
puts "stage runtime [expr {[clock seconds] - $started}] s"
foreach mode {capture func} {
  set_mode $mode
  report_clock_skew -scenes [list ${mode}_slow ${mode}_fast] -digits 1
  report_clock_latency -scenes [list ${mode}_slow ${mode}_fast] -digits 1
}
utl::teeFileEnd

write_db $route_dir/6_cts.odb
