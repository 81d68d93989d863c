# ============================================================================
# pdn.tcl
# Taps, power grid and bump sources
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The rails reach M8 through the M5 straps and never stack straight to M9,
# whose narrow straps of both nets leave no gap for a stack.
set m5_spacing [expr {$m5_pitch / 2.0 - $m5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# A few cut rows keep the M6 and M7 landing pads of each M5 stack short, so
# most M6 tracks pass beside them.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $m5_m8_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macro supply pins are M4 bars across the whole macro. They take M5
# straps of their own up to M8, as the rails do. Stacks from M4 straight to
# M9 were left out wherever they passed an M8 strap of the other net, which
# starved the macros, and their M6 pads closed a third of the M6 tracks
# over every macro.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $macro_m5_offset -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $m5_m8_cut_rows

pdngen

# ----------------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which the grid analysis needs
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

check_supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -dont_require_terminals]} {
    utl::error FLW 50 "$net grid has unconnected parts"
  }
}
check_macros

# M7 pads of the stacks
set wide_pads 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set name [$via getName]
      if {![info exists pad_width($name)]} {
        set pad_width($name) 0.0
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "M7"} {
            set pad_width($name) [um [$shape getDX]]
          }
        }
      }
      if {$pad_width($name) > $m7_max_width} {
        incr wide_pads
      }
    }
  }
}
if {$wide_pads > 0} {
  utl::error FLW 52 "$wide_pads grid vias have M7 pads wider than $m7_max_width um"
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# One array at the bump pitch, VDD and VSS alternating along rows and
# columns, the first VDD bump at the bump offset from the core corner. A
# bump feeds every M9 strap of its own net that lies under its pad, at
# points 2 um apart along the strap.
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set strap_centres($net) [lsort -real -unique $centres]
}

set half_pad [expr {$bump_pad / 2.0}]
set bumps [open $layout_dir/bumps.csv w]
puts $bumps "bump,net,bump_x_um,bump_y_um,layer,x_um,y_um"
set bump_count 0
set column 0
for {set x [expr {$core_x0 + $bump_offset}]} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y [expr {$core_y0 + $bump_offset}]} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set name bump_${column}_${row}
    set straps 0
    foreach strap_x $strap_centres($net) {
      if {abs($strap_x - $x) > $half_pad - $m9_width / 2.0} continue
      incr straps
      for {set point [expr {$y - $half_pad}]} {$point <= $y + $half_pad} {set point [expr {$point + 2.0}]} {
        if {$point < $core_y0 || $point > $core_y1} continue
        puts $bumps [format "%s,%s,%.3f,%.3f,M9,%.3f,%.3f" $name $net $x $y $strap_x $point]
      }
    }
    if {$straps == 0} {
      utl::error FLW 51 "bump $name has no $net strap under its pad"
    }
    incr bump_count
    incr row
  }
  incr column
}
close $bumps

# ----------------------------------------------------------------------------
# Figures and database
# ----------------------------------------------------------------------------
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
    set tap_area [expr {$tap_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set report [open $layout_dir/pdn.rpt w]
puts $report [format "%-24s %10d" taps $taps]
puts $report [format "%-24s %10.1f" tap_area_um2 $tap_area]
puts $report [format "%-24s %10d" rows [llength [$block getRows]]]
puts $report [format "%-24s %10d" bumps $bump_count]
close $report

save_stage 2_pdn
write_def $layout_dir/2_pdn.def
