# ============================================================================
# scan.tcl
# Stagger groups by band, scan chains and lockup latches
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_global
set block [ord::get_db_block]
set db    [ord::get_db]

set core        [$block getCoreArea]

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc gate_band {gate} {
  set votes [lrepeat $::stagger_groups 0]
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach sink [sinks_of $net] {
      set band [band_of [$sink getInst]]
      lset votes $band [expr {[lindex $votes $band] + 1}]
    }
  }
  set best [band_of $gate]
  set most 0
  for {set band 0} {$band < $::stagger_groups} {incr band} {
    if {[lindex $votes $band] > $most} {
      set most [lindex $votes $band]
      set best $band
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Names as the netlist spells them, without the database's escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Output ports in one band
# ----------------------------------------------------------------------------
# An east output passes the output register pair's multiplexer, whose data
# flops lie by the port and whose select copy serves sixteen bits. Where a
# band edge runs through such a slice, one output is launched by two
# stagger clocks in shift, and the timing model, which relates each output
# to one launching clock, misses the earlier one. The registers behind each
# output, and every output that shares one of them, are therefore moved
# into the band that holds most of them, one row inside its edge, before
# the groups are read from the places.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
                && ![$master isBlock]}]
}

proc registers_behind {net depth} {
  set found {}
  set driver [driver_of $net]
  if {$driver eq "" || $depth == 0} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend found {*}[registers_behind [$iterm getNet] [expr {$depth - 1}]]
  }
  return $found
}

# Union of the register sets of the outputs, by shared registers
set owner [dict create]
set members [dict create]
set component 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set registers [lsort -unique [registers_behind [$bterm getNet] 4]]
  if {[llength $registers] < 2} continue
  set joined {}
  foreach inst $registers {
    if {[dict exists $owner [$inst getName]]} {
      lappend joined [dict get $owner [$inst getName]]
    }
  }
  set id [incr component]
  set all $registers
  foreach other [lsort -unique $joined] {
    lappend all {*}[dict get $members $other]
    dict unset members $other
  }
  set all [lsort -unique $all]
  dict set members $id $all
  foreach inst $all {
    dict set owner [$inst getName] $id
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {double([$core yMax] - [$core yMin]) / $stagger_groups}]
set moved 0
set split 0
dict for {id registers} $members {
  set votes [lrepeat $stagger_groups 0]
  foreach inst $registers {
    set band [band_of $inst]
    lset votes $band [expr {[lindex $votes $band] + 1}]
  }
  set home 0
  for {set band 1} {$band < $stagger_groups} {incr band} {
    if {[lindex $votes $band] > [lindex $votes $home]} {
      set home $band
    }
  }
  if {[lindex $votes $home] == [llength $registers]} continue
  incr split
  set low  [expr {int([$core yMin] + $home * $band_height) + $row_height}]
  set high [expr {int([$core yMin] + ($home + 1) * $band_height) - 2 * $row_height}]
  foreach inst $registers {
    set band [band_of $inst]
    if {$band == $home} continue
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$band < $home ? $low : $high}]
    incr moved
  }
}
set largest 0
dict for {id registers} $members {
  set largest [expr {max($largest, [llength $registers])}]
}
puts "output register sets: [dict size $members], largest [expr {$largest}] registers"
puts "output register sets across band edges: $split, registers moved into one band: $moved"

# ----------------------------------------------------------------------------
# Stagger gates
# ----------------------------------------------------------------------------
set stagger_gate [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks[./]u_(aon|dp|reg)_stagger([0-9])[./]u_cell$} [$inst getName] -> branch group]} {
    dict set stagger_gate $branch $group $inst
  }
}

set stagger_net [dict create]
foreach branch {aon dp reg} {
  for {set group 0} {$group < $stagger_groups} {incr group} {
    if {![dict exists $stagger_gate $branch $group]} {
      utl::error FLW 60 "stagger gate u_${branch}_stagger$group is missing"
    }
    set output [[dict get $stagger_gate $branch $group] findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_clocks.${branch}_stagger${group}_clock"]
      $output connect $net
    }
    dict set stagger_net $branch $group $net
  }
}

# ----------------------------------------------------------------------------
# Hang each leaf on its band's gate
# ----------------------------------------------------------------------------
# In the netlist group 0 clocks its whole branch. A flop moves to the gate
# of the band it was placed in, and a leaf clock gate to the band of its
# flops. A leaf gate whose flops span bands is cloned once for each further
# band, the clone placed at the centre of its own flops.
set groups   [open $layout_dir/stagger_groups.txt w]
puts $groups "# Generated by flow/scan.tcl: group, branch, instance"
set hung     [dict create]
set clones   0

# The RTL hangs the macro gates on their band's gate already
foreach branch {aon dp reg} {
  for {set group 1} {$group < $stagger_groups} {incr group} {
    foreach sink [sinks_of [dict get $stagger_net $branch $group]] {
      puts $groups "$group $branch [plain_name [$sink getInst]]"
      dict incr hung $branch,$group
    }
  }
}

foreach branch {aon dp reg} {
  set trunk [dict get $stagger_net $branch 0]
  foreach sink [sinks_of $trunk] {
    set inst [$sink getInst]
    if {![is_clock_gate $inst]} {
      set band [band_of $inst]
      move_pin $sink [dict get $stagger_net $branch $band]
      puts $groups "$band $branch [plain_name $inst]"
      dict incr hung $branch,$band
      continue
    }

    set leaf_net [[$inst findITerm GCLK] getNet]
    set home [gate_band $inst]
    set by_band [dict create]
    if {$leaf_net ne "NULL"} {
      foreach leaf [sinks_of $leaf_net] {
        set leaf_inst [$leaf getInst]
        set band [expr {[is_clock_gate $leaf_inst] ? [gate_band $leaf_inst] : [band_of $leaf_inst]}]
        dict lappend by_band $band $leaf
      }
    }

    move_pin $sink [dict get $stagger_net $branch $home]
    puts $groups "$home $branch [plain_name $inst]"
    dict incr hung $branch,$home

    dict for {band leaves} $by_band {
      if {$band == $home} continue
      set name "[$inst getName]_band$band"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      [$clone findITerm CLK] connect [dict get $stagger_net $branch $band]
      foreach pin {ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set clone_net [odb::dbNet_create $block "[$leaf_net getName]_band$band"]
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach leaf $leaves {
        move_pin $leaf $clone_net
        set box [[$leaf getInst] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
      }
      $clone setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
      $clone setPlacementStatus PLACED
      puts $groups "$band $branch [plain_name $clone]"
      dict incr hung $branch,$band
      incr clones
    }
  }
}
close $groups
puts "leaf gates cloned: $clones"

# ----------------------------------------------------------------------------
# Test enable of leaf clock gates
# ----------------------------------------------------------------------------
# Inferred leaf gates come with SE tied low and would stop the shift behind
# a closed enable. They take scan_en. The wrapped gates (cell u_cell) keep
# their own SE, because a stagger gate must stay closed outside its slot.
set scan_enable [$block findNet scan_en]
set test_enabled 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [regexp {[./]u_cell$} [$inst getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "" && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
  }
  move_pin $enable $scan_enable
  incr test_enabled
}
puts "leaf gates given scan_en: $test_enabled"

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
# Within a group the flops are taken in vertical stripes, serpentine in y,
# and the group's sequence is cut into one piece per chain. Chain k runs
# through piece k of groups 3, 2, 1 and 0, so scan_in always enters group 3
# and scan_out always leaves group 0, and every crossing goes from a later
# slot to an earlier one.
set stripe_width [expr {double([$core xMax] - [$core xMin]) / (2 * $scan_chains)}]
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set stripe [expr {int(([$box xMin] - [$core xMin]) / $stripe_width)}]
  set y [$box yMin]
  if {$stripe % 2} {
    set y [expr {-$y}]
  }
  dict lappend members [band_of $inst] [list $stripe $y [$inst getName] $inst]
}

set pieces [dict create]
set carry 0
for {set group [expr {$stagger_groups - 1}]} {$group >= 0} {incr group -1} {
  if {![dict exists $members $group]} {
    utl::error FLW 61 "stagger group $group has no scan flops"
  }
  set ordered [lsort -index 1 -integer [dict get $members $group]]
  set ordered [lsort -index 0 -integer $ordered]
  set count [llength $ordered]
  if {$count < $scan_chains} {
    utl::error FLW 62 "group $group has $count scan flops, fewer than $scan_chains chains"
  }

  # Remainders rotate between groups so chain lengths differ by one at most
  set base [expr {$count / $scan_chains}]
  set extra [expr {$count % $scan_chains}]
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size $base
    if {($chain - $carry + $scan_chains) % $scan_chains < $extra} {
      incr size
    }
    set piece [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size

    # A chain must not end on the first stage of a synchronizer, whose
    # input is asynchronous to the flop before scan_out. Such a flop moves
    # to the front of its piece.
    if {$group == 0 && [regexp {sync_q\\?\[0\\?\]} [lindex $piece end 2]]} {
      set piece [linsert [lrange $piece 0 end-1] 0 [lindex $piece end]]
    }
    dict set pieces $chain $group $piece
  }
  set carry [expr {($carry + $extra) % $scan_chains}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 63 "port $name is missing"
  }
  return $bterm
}

# Buffers and tie cells left driving nothing are removed, back to the
# first net that still has a load
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    set source "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|HB)} $master]} {
        return
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set source [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $source
  }
}

# A lockup takes the stagger gate's clock above any leaf gate of its
# flop. A latch behind a leaf gate on a moved stagger gate makes that leaf
# gate a state element that equivalence checking cannot match.
set stagger_nets [dict create]
dict for {branch nets} $stagger_net {
  dict for {group net} $nets {
    dict set stagger_nets [$net getName] $net
  }
}

proc stagger_clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    if {[dict exists $::stagger_nets [$net getName]]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set clock_pin [[$driver getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} break
    set net [$clock_pin getNet]
  }
  utl::error FLW 64 "no stagger clock above [$flop getName]"
}

set lockup_master [$db findMaster $lockup_master]
set scan_out_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
set chains [open $layout_dir/scan_chains.txt w]
puts $chains "# Generated by flow/scan.tcl: chain, position, group, kind, instance"
set lockups 0
set lockup_insts {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [port_net "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set last_group ""
  set last_flop ""
  set position 0

  for {set group [expr {$stagger_groups - 1}]} {$group >= 0} {incr group -1} {
    foreach entry [dict get $pieces $chain $group] {
      set flop [lindex $entry 3]

      # Lockup latch on the launching flop's stagger clock, transparent low
      if {$last_group ne "" && $last_group != $group} {
        set name "scan_chain${chain}_lockup$group"
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [stagger_clock_of $last_flop]
        set previous [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $previous
        lappend lockup_insts $latch
        set origin [$last_flop getBBox]
        $latch setLocation [$origin xMin] [$origin yMin]
        $latch setPlacementStatus PLACED
        puts $chains "$chain $position $last_group lockup $name"
        incr position
        incr lockups
      }

      move_pin [$flop findITerm SI] $previous
      set previous [[$flop findITerm QN] getNet]
      puts $chains "$chain $position $group flop [plain_name $flop]"
      incr position
      set last_group $group
      set last_flop $flop
    }
  }

  # scan_out leaves the constant of the RTL and takes the last QN. Where
  # that QN also feeds logic, a buffer of its own drives the port, so the
  # port never shares a net with logic.
  set scan_out [port_net "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $tied
  if {[llength [sinks_of $previous]] > 0} {
    set name "scan_out${chain}_buffer"
    set buffer [odb::dbInst_create $block $scan_out_buffer_master $name]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $previous
    set origin [$last_flop getBBox]
    $buffer setLocation [$origin xMin] [$origin yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
  }
  $scan_out connect $previous
}
close $chains
puts "lockup latches: $lockups"
puts "scan_out buffers: $port_buffers"

# Timing repair sized the lockups up to DLLx2. They are marked dont_touch
# once wired, which the database keeps for every later stage.
foreach latch $lockup_insts {
  $latch setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Stage checks and database
# ----------------------------------------------------------------------------
global_connect
check_supplies
check_macros
read_mode_constraints func
check_constrained func

set report [open $layout_dir/scan.rpt w]
dict for {key count} $hung {
  puts $report [format "%-24s %10d" hung_$key $count]
}
puts $report [format "%-24s %10d" leaf_gate_clones $clones]
puts $report [format "%-24s %10d" leaf_gates_scan_en $test_enabled]
puts $report [format "%-24s %10d" lockup_latches $lockups]
close $report

save_stage 4_scan
