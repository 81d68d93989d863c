# ============================================================================
# place.tcl
# Design repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_spares
read_mode_constraints func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set_dont_use $repair_dont_use
repair_design
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_R/H] 0]

# ----------------------------------------------------------------------------
# Stagger group members
# ----------------------------------------------------------------------------
# A flop or lockup latch belongs to the group of the stagger gate that its
# clock comes from, through at most one leaf gate.
proc stagger_group {inst} {
  set clock [$inst findITerm CLK]
  for {set level 0} {$clock ne "NULL" && $level < 3} {incr level} {
    set net [$clock getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {u_(aon|dp|reg)_stagger([0-9])[./]u_cell$} [$driver getName] -> branch group]} {
      return $group
    }
    set clock [$driver findITerm CLK]
  }
  return -1
}

set core        [$block getCoreArea]
set core_y0     [$core yMin]
set band_height [expr {double([$core yMax] - $core_y0) / $stagger_groups}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
  set group [stagger_group $inst]
  if {$group >= 0} {
    lappend members $inst $group
  }
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# The legalizer keeps every cell outside a group out of every region, so
# bands cannot be fenced while other logic shares them. A member that ends
# up outside its band is moved instead to a row inside it, one row deeper
# on each pass, and the design is legalized again. In the spare cells'
# first build one member needed four passes.
set passes 6
for {set pass 0} {$pass <= $passes} {incr pass} {
  if {$pass > 0} {
    detailed_placement
  }
  set stragglers {}
  foreach {inst group} $members {
    if {[band_of $inst] != $group} {
      lappend stragglers $inst $group
    }
  }
  puts "pass $pass: [expr {[llength $stragglers] / 2}] members outside their band"
  if {[llength $stragglers] == 0 && $pass > 0} break

  foreach {inst group} $stragglers {
    set low  [expr {int(ceil($group * $band_height / $row_height - 0.5))}]
    set high [expr {int(ceil(($group + 1) * $band_height / $row_height - 0.5)) - 1}]
    if {[band_of $inst] > $group} {
      set row [expr {max($low, $high - $pass - 1)}]
    } else {
      set row [expr {min($high, $low + $pass + 1)}]
    }
    $inst setLocation [[$inst getBBox] xMin] [expr {$core_y0 + $row * $row_height}]
  }
}
if {[llength $stragglers] > 0} {
  utl::error FLW 71 "[expr {[llength $stragglers] / 2}] stagger group members lie outside their band"
}

optimize_mirroring
check_legal 70 "placement"

# Later legalization and the cell moves of timing repair can carry members
# near a band edge across it, so every member is held as placed (FIRM).
foreach {inst group} $members {
  $inst setPlacementStatus FIRM
}
puts "members held in their band: [expr {[llength $members] / 2}]"

# ----------------------------------------------------------------------------
# Stage checks and outputs
# ----------------------------------------------------------------------------
global_connect
check_supplies
check_macros
check_constrained func

save_stage 5_place
write_def $layout_dir/5_place.def
write_verilog $layout_dir/5_place.v
