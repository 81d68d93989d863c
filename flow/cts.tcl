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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# The platform prices clock wires at 51 ohm/um. The trunks are routed on
# M4 and M5, so the tree is built against M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Tree gates
# ----------------------------------------------------------------------------
# The wrappers hold ICGx1, which took 180 ps at the slow corner to drive one
# SRAM clock pin. The root and stagger gates are sized up, the bank gates
# further, because the SRAM clock pin came within 1 ps of the 60 ps slew
# limit behind ICGx4. The leaf gates are left to the tree builder.
set tree_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set bank_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clocks[./]u_(dp_root|(aon|dp|reg)_stagger[0-9])[./]u_cell$} $name]} {
    $inst swapMaster $tree_gate
  } elseif {[regexp {[./]u_macro_gate[./]u_cell$} $name]} {
    $inst swapMaster $bank_gate
  }
}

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
set cts_args [list \
  -root_buf          BUFx24_ASAP7_75t_SL \
  -buf_list          {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 \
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
