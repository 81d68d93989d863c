# ============================================================================
# spares.tcl
# Spare cell groups for metal-only fixes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The groups go in once the chains are stitched, so no chain, stagger group
# or leaf gate can take a spare flop, and ahead of repair and detailed
# placement, which legalize the logic around the groups as fixed cells.
load_stage 4_scan
set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Boxes in dbu as {x0 y0 x1 y1}. Group centres also keep the spread of a
# group away from each box.
proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
               [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc inside_none {x y boxes} {
  foreach box $boxes {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  return 1
}

set halo [dbu $macro_halo]
set macro_boxes {}
foreach inst [design_macros] {
  set box [$inst getBBox]
  lappend macro_boxes [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halo]
}

# The merge fence takes groups, since the gap between its halves cannot,
# but the strips in front of the pin edges, under soft blockages, do not.
set keep_outs $macro_boxes
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The gap between banks 1 and 2 of columns A and B carries most wires
# between the west and east halves and held the last overflowing gcell
# edges, so it gets no group.
set gap [list 1e12 0 0 1e12]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [design_macros] {
  if {![regexp {u_buffer_[ab]} [$inst getName]]} continue
  set box [$inst getBBox]
  lassign $gap x0 y0 x1 y1
  set x0 [expr {min($x0, [$box xMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  if {[$box yMax] <= $centre_y} {
    set y0 [expr {max($y0, [$box yMax])}]
  } else {
    set y1 [expr {min($y1, [$box yMin])}]
  }
  set gap [list $x0 $y0 $x1 $y1]
}
lappend keep_outs [grown $gap $halo]

set spread     [dbu $spare_spread]
set centre_outs {}
foreach box $keep_outs {
  lappend centre_outs [grown $box $spread]
}

# The nearest point to (x, y) outside every centre keep-out and inside the
# core, searched on rings of growing Manhattan radius, 0.5 um apart
proc allowed_point {x y} {
  global centre_outs core spread
  set x [expr {max([$core xMin] + $spread, min([$core xMax] - $spread, $x))}]
  set y [expr {max([$core yMin] + $spread, min([$core yMax] - $spread, $y))}]
  set step [dbu 0.5]
  for {set radius 0} {$radius < 200} {incr radius} {
    set offsets [expr {$radius == 0 ? {{0 0}} : {}}]
    for {set k 0} {$k < $radius} {incr k} {
      set j [expr {$radius - $k}]
      lappend offsets [list $k $j] [list $j [expr {-$k}]] [list [expr {-$k}] [expr {-$j}]] [list [expr {-$j}] $k]
    }
    foreach offset $offsets {
      set px [expr {$x + [lindex $offset 0] * $step}]
      set py [expr {$y + [lindex $offset 1] * $step}]
      if {$px < [$core xMin] + $spread || $px > [$core xMax] - $spread ||
          $py < [$core yMin] + $spread || $py > [$core yMax] - $spread} continue
      if {[inside_none $px $py $centre_outs]} {
        return [list $px $py]
      }
    }
  }
  utl::error FLW 251 "no spare group place near ([um $x], [um $y]) um"
}

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------
set centres {}
set pitch   [dbu $spare_pitch]

# Diamond lattice: rows a pitch apart, points two pitches apart in a row,
# every other row offset by a pitch
set row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set offset [expr {($row % 2) * $pitch + $pitch / 2}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    lappend centres [allowed_point $x $y]
  }
  incr row
}
set lattice_groups [llength $centres]

proc nearest_centre {x y} {
  set best 1e18
  foreach centre $::centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
  }
  return $best
}

# Fix areas
set fix_reach [dbu $spare_fix_reach]
set fix_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $spare_fix_flops {
    if {[string match $pattern $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend fix_flops $inst
      break
    }
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fix_flops] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[nearest_centre $x $y] > $fix_reach} {
    lappend centres [allowed_point $x $y]
  }
}
set fix_groups [expr {[llength $centres] - $lattice_groups}]

# Holes left where lattice points moved off the macros and keep-outs,
# sampled every 2 um along every fourth row, are closed one group at a
# time, each at the allowed point within reach that closes the most.
set reach [dbu [expr {$spare_reach - $spare_spread}]]
set step  [dbu 2.0]
set rows  [$block getRows]
set holes {}
foreach site_row $rows {
  set box [$site_row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {(([$box yMin] - [$core yMin]) / [$box dy]) % 4 != 0} continue
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    if {[inside_none $x $y $macro_boxes] && [nearest_centre $x $y] > $reach} {
      lappend holes [list $x $y]
    }
  }
}
puts "spare holes after the lattice: [llength $holes] sample points"

proc is_allowed {x y} {
  global centre_outs core spread
  if {$x < [$core xMin] + $spread || $x > [$core xMax] - $spread ||
      $y < [$core yMin] + $spread || $y > [$core yMax] - $spread} {
    return 0
  }
  return [inside_none $x $y $centre_outs]
}

while {[llength $holes] > 0} {
  lassign [lindex $holes 0] hx hy
  set best ""
  set most 0
  for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
    set span [expr {$reach - abs($dx)}]
    for {set dy [expr {-$span}]} {$dy <= $span} {incr dy $step} {
      set cx [expr {$hx + $dx}]
      set cy [expr {$hy + $dy}]
      if {![is_allowed $cx $cy]} continue
      set closed 0
      foreach hole $holes {
        if {abs([lindex $hole 0] - $cx) + abs([lindex $hole 1] - $cy) <= $reach} {
          incr closed
        }
      }
      if {$closed > $most} {
        set most $closed
        set best [list $cx $cy]
      }
    }
  }
  if {$best eq ""} {
    # No allowed point reaches it, so it is left to the spread margin
    set holes [lrange $holes 1 end]
    continue
  }
  lappend centres $best
  lassign $best cx cy
  set left {}
  foreach hole $holes {
    if {abs([lindex $hole 0] - $cx) + abs([lindex $hole 1] - $cy) > $reach} {
      lappend left $hole
    }
  }
  set holes $left
}
set hole_groups [expr {[llength $centres] - $lattice_groups - $fix_groups}]
puts "spare groups: $lattice_groups lattice, $fix_groups fix area, $hole_groups hole"

# ----------------------------------------------------------------------------
# Redundant groups
# ----------------------------------------------------------------------------
# The fix-area and hole groups came on top of the lattice, so some lattice
# groups now reach nothing that others do not. Sample points on every other
# row, 1 um apart outside the macros, and the fix-area flops each keep every
# group that reached them while one of them is left: a group is dropped
# only where all it reaches stays reached, the least used first, and one at
# a time, so that two groups never leave together what each alone covered.
set samples {}
foreach site_row $rows {
  set box [$site_row getBBox]
  if {(([$box yMin] - [$core yMin]) / [$box dy]) % 2 != 0} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [dbu 1.0]} {
    if {[inside_none $x $y $macro_boxes]} {
      lappend samples [list $x $y $reach]
    }
  }
}
foreach inst $fix_flops {
  set box [$inst getBBox]
  lappend samples [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $fix_reach]
}

# Points each group reaches, and how many groups reach each point
set covered [dict create]
set cover_count [lrepeat [llength $samples] 0]
for {set index 0} {$index < [llength $centres]} {incr index} {
  lassign [lindex $centres $index] cx cy
  set points {}
  set point 0
  foreach sample $samples {
    lassign $sample sx sy limit
    if {abs($sx - $cx) + abs($sy - $cy) <= $limit} {
      lappend points $point
      lset cover_count $point [expr {[lindex $cover_count $point] + 1}]
    }
    incr point
  }
  dict set covered $index $points
}

set dropped {}
while {1} {
  set pick ""
  foreach index [dict keys $covered] {
    set points [dict get $covered $index]
    set needed 0
    foreach point $points {
      if {[lindex $cover_count $point] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} continue
    if {$pick eq "" || [llength $points] < [llength [dict get $covered $pick]]} {
      set pick $index
    }
  }
  if {$pick eq ""} break
  foreach point [dict get $covered $pick] {
    lset cover_count $point [expr {[lindex $cover_count $point] - 1}]
  }
  dict unset covered $pick
  lappend dropped $pick
}
set kept {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  if {$index ni $dropped} {
    lappend kept [lindex $centres $index]
  }
}
set centres $kept
puts "spare groups dropped as redundant: [llength $dropped], kept [llength $centres]"

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Taken spans of each row, keyed by the row's lower edge
set row_pieces [dict create]
foreach site_row $rows {
  set box [$site_row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$site_row getOrient] \
    [[$site_row getSite] getWidth]]
}
set row_height [[[lindex $rows 0] getSite] getHeight]

set row_ys [lsort -integer [dict keys $row_pieces]]
set row_y0 [lindex $row_ys 0]

set taken [dict create]
proc take {x0 y0 x1 y1} {
  global taken row_height row_y0 row_pieces
  set first [expr {max(0, ($y0 - $row_y0) / $row_height)}]
  for {set row_y [expr {$row_y0 + $first * $row_height}]} {$row_y < $y1} {incr row_y $row_height} {
    if {[dict exists $row_pieces $row_y]} {
      dict lappend taken $row_y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $keep_outs {
  take {*}$box
}

# Nearest free span of the given width to (x, y): {distance x row_y orient}
proc free_site {x y width} {
  global row_pieces taken row_height row_ys
  set best ""
  set by_distance {}
  foreach row_y $row_ys {
    lappend by_distance [list [expr {abs($row_y + $row_height / 2 - $y)}] $row_y]
  }
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry dy row_y
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach piece [dict get $row_pieces $row_y] {
      lassign $piece piece_x0 piece_x1 orient site_width
      set start $piece_x0
      foreach span [concat $spans [list [list $piece_x1 $piece_x1]]] {
        lassign $span span_x0 span_x1
        set end [expr {min($span_x0, $piece_x1)}]
        if {$end - $start >= $width} {
          set want [expr {max($start, min($end - $width, $x - $width / 2))}]
          set site_x [expr {$piece_x0 + int(ceil(double($want - $piece_x0) / $site_width)) * $site_width}]
          if {$site_x + $width > $end} {
            incr site_x -$site_width
          }
          if {$site_x >= $start} {
            set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $site_x $row_y $orient]
            }
          }
        }
        set start [expr {max($start, $span_x1)}]
        if {$start >= $piece_x1} break
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group's inputs hang on its own tie-low cell, and every output is left
# open. The tie-high cell is a spare constant for a fix.
set kind_count [dict create]
set spare_area 0
set report [open $layout_dir/spares.rpt w]
puts $report "# Generated by flow/spares.tcl: group, kind, instance, x um, y um"

set group 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "%sg%02d_" $spare_prefix $group]
  set low_net [odb::dbNet_create $block ${prefix}low]

  foreach {kind master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 252 "spare master $master_name is missing"
    }
    for {set index 0} {$index < $count} {incr index} {
      set site [free_site $cx $cy [$master getWidth]]
      if {$site eq ""} {
        utl::error FLW 253 "no free site for $kind of group $group"
      }
      lassign $site distance x y orient
      set name [expr {$count > 1 ? "$prefix${kind}_$index" : "$prefix$kind"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      take $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]

      foreach mterm [$master getMTerms] {
        set signal [$mterm getSigType]
        if {$signal eq "POWER" || $signal eq "GROUND"} continue
        if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect $low_net
        } elseif {$kind ne "tielo" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $low_net
        }
      }
      # The tree builder stops on a dont_touch flop, so flops stay free
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }

      dict incr kind_count $kind
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      puts $report [format "%3d %-6s %-28s %8.3f %8.3f" $group $kind $name [um $x] [um $y]]
    }
  }
  $low_net setDoNotTouch 1
  incr group
}
close $report

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set spare_um2 [expr {$spare_area / pow([$block getDbUnitsPerMicron], 2)}]
set cell_um2  [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]
puts [format "spare cells: %d groups, %s, %.1f um2, %.2f%% of %.1f um2 of logic" \
  $group $kind_count $spare_um2 [expr {100.0 * $spare_um2 / ($cell_um2 - $spare_um2)}] \
  [expr {$cell_um2 - $spare_um2}]]

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
global_connect
check_supplies
check_macros

save_stage 4_spares
