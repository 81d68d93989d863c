# ============================================================================
# eco_status.tcl
# Release 1.2.1: metal-only ECO on the final database of release 1.2
# ============================================================================
#
# From release 1.2.1 an accepted START clears DONE and TRUNCATED. The
# status registers u_seq.done_q and u_seq.truncated_q hold their bit while
# CLEAR is low; they now hold it while
#
#   keep = !command_clear && !(command_start && !in_flight_q && !bist_running_q)
#
# which the register outputs give as
#
#   busy  = NAND2(in_flight_q/QN, bist_running_q/QN)
#   clear = OAI21(A1 = command_start_q/QN, A2 = busy, B = command_clear_q/QN)
#   keep  = INV(clear)
#
# done_q's next state is one AO32 whose A3 is command_clear_q/QN: A3 takes
# keep. truncated_q's is a NOR2 of an OA33 whose A1 is INV(command_clear_q/QN):
# A1 takes clear. Three spare cells of the group nearest to these cells do
# the work. Nothing is added, removed, moved or resized.
#
# Every other net keeps its wires: they are held as special wiring while the
# touched nets are routed on M2 to M4, and get their own wires back after.

source [file join [file dirname [info script]] common.tcl]
set eco_from $::env(ECO_FROM)
set eco_out  $::env(ECO_OUT)
set started  [clock seconds]
file mkdir $eco_out

# The spare cells that the query below must return. A different answer
# means that the start database is not release 1.2's, and stops the stage.
set expected_spares {
  nand2 spare_g55_nand2_0
  oai21 spare_g55_oai21_0
  inv   spare_g55_inv_2
}
# Layers of the touched nets; the masks above them are kept
set eco_bottom_layer M2
set eco_top_layer    M4
# Names of the new nets
set eco_prefix       eco121_

read_db $eco_from
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# The status logic of release 1.2, found by structure
# ----------------------------------------------------------------------------
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 300 "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 301 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 302 "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    utl::error FLW 303 "$what is [$inst getName] ([master_of $inst]), expected $pattern"
  }
}

set done_reg     [find_register {u_seq.done_q$*}]
set truncated_reg [find_register {u_seq.truncated_q$*}]
set clear_reg    [find_register {u_regs.command_clear_q$*}]
set start_reg    [find_register {u_regs.command_start_q$*}]
set flight_reg   [find_register {u_seq.in_flight_q$*}]
set bist_reg     [find_register {u_seq.bist_running_q$*}]

set clear_n  [pin_net $clear_reg QN]
set start_n  [pin_net $start_reg QN]
set flight_n [pin_net $flight_reg QN]
set bist_n   [pin_net $bist_reg QN]

# done_q: D = AO32(A1, A2 = done, A3 = clear_n; B1, B2 = block end)
set done_gate [driver_of [pin_net $done_reg D]]
expect_master $done_gate AO32* "the driver of u_seq.done_q/D"
if {[pin_net $done_gate A3] ne $clear_n} {
  utl::error FLW 304 "[$done_gate getName]/A3 is not on command_clear_q/QN"
}
set done_pin [$done_gate findITerm A3]

# truncated_q: D = NOR2(A, OA33(A1 = clear, A2 = A3 = truncated_q/QN, B...))
set truncated_nor [driver_of [pin_net $truncated_reg D]]
expect_master $truncated_nor NOR2* "the driver of u_seq.truncated_q/D"
set truncated_gate ""
foreach pin {A B} {
  set gate [driver_of [pin_net $truncated_nor $pin]]
  if {[string match OA33* [master_of $gate]]} {
    set truncated_gate $gate
  }
}
if {$truncated_gate eq ""} {
  utl::error FLW 305 "no OA33 drives [$truncated_nor getName]"
}
set clear_inv [driver_of [pin_net $truncated_gate A1]]
expect_master $clear_inv INV* "the driver of [$truncated_gate getName]/A1"
if {[pin_net $clear_inv A] ne $clear_n} {
  utl::error FLW 306 "[$clear_inv getName] does not invert command_clear_q/QN"
}
set truncated_n [pin_net $truncated_reg QN]
foreach pin {A2 A3} {
  if {[pin_net $truncated_gate $pin] ne $truncated_n} {
    utl::error FLW 307 "[$truncated_gate getName]/$pin is not on truncated_q/QN"
  }
}
set truncated_pin [$truncated_gate findITerm A1]

puts "eco: done_q next state [$done_gate getName] ([master_of $done_gate]), A3 on [$clear_n getName]"
puts "eco: truncated_q next state [$truncated_nor getName] of [$truncated_gate getName]\
      ([master_of $truncated_gate]), A1 on [[pin_net $truncated_gate A1] getName]"

# ----------------------------------------------------------------------------
# Spare query
# ----------------------------------------------------------------------------
# A spare is free while all its inputs are on its group's tie net and its
# output is open. The group nearest to the cells that the change joins, by
# the Manhattan distance from their centroid, that has a free cell of every
# kind gives them; in it, the free cell of each kind nearest the centroid.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_free_spare {inst tie} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || [$net getName] ne $tie} {
      return 0
    }
  }
  return 1
}

set anchors [list $done_gate $truncated_gate $clear_reg $start_reg $flight_reg $bist_reg]
set cx 0
set cy 0
foreach inst $anchors {
  lassign [centre_of $inst] x y
  incr cx $x
  incr cy $y
}
set cx [expr {$cx / [llength $anchors]}]
set cy [expr {$cy / [llength $anchors]}]

set kinds [dict keys $expected_spares]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}g(\[0-9\]+)_(\[a-z0-9\]+)" [$inst getName] -> group kind]} continue
  if {[lsearch $kinds $kind] < 0} continue
  if {![is_free_spare $inst ${spare_prefix}g${group}_low]} continue
  lassign [centre_of $inst] x y
  dict lappend groups $group [list [expr {abs($x - $cx) + abs($y - $cy)}] $kind $inst]
}

set best ""
set best_distance 1e18
dict for {group cells} $groups {
  set chosen [dict create]
  set total 0
  foreach cell [lsort -real -index 0 $cells] {
    lassign $cell distance kind inst
    if {![dict exists $chosen $kind]} {
      dict set chosen $kind $inst
      set total [expr {$total + $distance}]
    }
  }
  if {[dict size $chosen] == [llength $kinds] && $total < $best_distance} {
    set best $chosen
    set best_distance $total
  }
}
if {$best eq ""} {
  utl::error FLW 308 "no spare group has a free [join $kinds {, }]"
}
foreach kind $kinds {
  set name [[dict get $best $kind] getName]
  if {$name ne [dict get $expected_spares $kind]} {
    utl::error FLW 309 "the query gives $name for $kind, the script names [dict get $expected_spares $kind]"
  }
}
set nand  [dict get $best nand2]
set oai   [dict get $best oai21]
set inv   [dict get $best inv]
set spares [list $nand $oai $inv]
foreach inst $spares {
  lassign [centre_of $inst] x y
  puts [format "eco: spare %-22s %-22s at %7.3f %7.3f um, %5.2f um from the centroid" \
          [$inst getName] [master_of $inst] [um $x] [um $y] [um [expr {abs($x - $cx) + abs($y - $cy)}]]]
}

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------
proc placement_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [master_of $inst] [$inst getPlacementStatus]]
}
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [pins_of $net]
}

# The spares and their tie net are dont_touch, which odb enforces on edits
set tie [[[$nand findITerm A] getNet] getName]
set tie_net [$block findNet $tie]
$tie_net setDoNotTouch 0
foreach inst $spares {
  $inst setDoNotTouch 0
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 310 "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set busy_net  [new_net ${eco_prefix}busy]
set clear_net [new_net ${eco_prefix}status_clear]
set keep_net  [new_net ${eco_prefix}status_keep]

rewire $nand A  $flight_n
rewire $nand B  $bist_n
[$nand findITerm Y] connect $busy_net
rewire $oai A1 $start_n
rewire $oai A2 $busy_net
rewire $oai B  $clear_n
[$oai findITerm Y] connect $clear_net
rewire $inv A  $clear_net
[$inv findITerm Y] connect $keep_net
$done_pin disconnect
$done_pin connect $keep_net
$truncated_pin disconnect
$truncated_pin connect $clear_net

# The used cells stay dont_touch, and so does the tie net of the group
foreach inst $spares {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Nothing was added, removed, moved or resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [placement_of $inst]} {
    utl::error FLW 311 "instance $name changed in the edit"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 312 "the edit changed the number of instances"
}

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]} {
    lappend touched $net
  }
}
set touched_names [lsort [lmap net $touched {$net getName}]]
puts "eco: [llength $touched] nets touched: [join $touched_names {, }]"

# ----------------------------------------------------------------------------
# Hold every other wire
# ----------------------------------------------------------------------------
# Each net that the edit did not touch becomes special for the route, its
# wires copied shape by shape as special wiring; its own wire is set aside
# and attached again after the route.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return [list $net NULL NULL]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  return [list $net $wire $swire]
}

set held {}
set touched_set [dict create]
foreach name $touched_names {
  dict set touched_set $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} continue
  lappend held [hold_net $net]
}
puts "eco: [llength $held] nets held as special wiring ([expr {[clock seconds] - $started}] s)"

# Every touched net starts without wires
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------
# A hook may add router options; the change must add no cell, so antenna
# faults are left to check_antennas below rather than cured by the router.
set eco_route_args {}
set hook [file join $::env(ROUTE_HOOKS) eco_route_args.tcl]
if {[file exists $hook]} {
  source $hook
}
set_routing_layers -signal ${eco_bottom_layer}-${eco_top_layer}
global_route -congestion_report_file $eco_out/eco_congestion.rpt
detailed_route \
  -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer    $eco_top_layer \
  -output_drc           $eco_out/eco_drc.rpt \
  -verbose 1 \
  {*}$eco_route_args

set drc_count 0
if {[file exists $eco_out/eco_drc.rpt]} {
  set report [open $eco_out/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
if {$drc_count > 0} {
  utl::error FLW 313 "the ECO route left $drc_count violations (see eco_drc.rpt)"
}

# ----------------------------------------------------------------------------
# Wires back
# ----------------------------------------------------------------------------
foreach entry $held {
  lassign $entry net wire swire
  if {$swire ne "NULL"} {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

# The touched nets' wires, layer by layer
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      dict incr layers [$via getName]
    } else {
      set box [$shape getBox]
      dict incr layers [[$shape getTechLayer] getName] \
        [expr {max([$box dx], [$box dy])}]
    }
  }
  return $layers
}

set allowed {M1 M2 M3 M4 VIA12 VIA23 VIA34}
set rows {}
foreach net $touched {
  set layers [wire_layers $net]
  if {[llength [pins_of $net]] > 1 && [dict size $layers] == 0} {
    utl::error FLW 314 "net [$net getName] has no wires after the route"
  }
  dict for {layer amount} $layers {
    if {[lsearch $allowed $layer] < 0} {
      utl::error FLW 315 "net [$net getName] has wire on $layer"
    }
  }
  lappend rows [list [$net getName] [pins_of $net] $layers]
}

set antenna_violations [check_antennas -report_file $eco_out/eco_antenna.rpt]
if {$antenna_violations > 0} {
  utl::error FLW 316 "$antenna_violations nets break the antenna rules after the ECO"
}

# ----------------------------------------------------------------------------
# Report and final files
# ----------------------------------------------------------------------------
set report [open $eco_out/eco.rpt w]
puts $report "# Generated by flow/eco_status.tcl: release 1.2.1 metal-only ECO on $eco_from"
puts $report "spares used"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $report [format "  %-22s %-22s %8.3f %8.3f" [$inst getName] [master_of $inst] [um $x] [um $y]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    puts $report [format "      %-3s %s" [[$iterm getMTerm] getName] [$net getName]]
  }
}
puts $report "pins moved"
puts $report "  [$done_gate getName]/A3 ([master_of $done_gate], u_seq.done_q next state):\
                [$clear_n getName] -> [$keep_net getName]"
puts $report "  [$truncated_gate getName]/A1 ([master_of $truncated_gate], u_seq.truncated_q next state):\
                [[pin_net $clear_inv Y] getName] -> [$clear_net getName]"
puts $report "nets rerouted [llength $rows]"
foreach row $rows {
  lassign $row name pins layers
  set text {}
  dict for {layer amount} $layers {
    if {[string match VIA* $layer]} {
      lappend text "$layer $amount"
    } else {
      lappend text [format "%s %.2f um" $layer [um $amount]]
    }
  }
  puts $report [format "  %-20s %2d pins  %s" $name [llength $pins] [join $text {, }]]
}
puts $report "nets held [llength $held]"
puts $report "router violations $drc_count"
puts $report "antenna violations $antenna_violations"
puts $report "instances added 0, removed 0, moved 0, resized 0 (checked by the stage)"
close $report

write_db  $eco_out/$design_name.odb

# As in release 1.2's final DEF: stagger group members go in as placed
# cells, spare cells as fixed
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {![string match ${spare_prefix}* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
write_def $eco_out/$design_name.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_out/$design_name.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_out/$design_name.spef
puts "eco: done in [expr {[clock seconds] - $started}] s"
