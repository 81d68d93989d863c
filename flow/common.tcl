# ============================================================================
# common.tcl
# Libraries, stage loading and stage checks
# ============================================================================

set flow_dir   [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set platform   $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set sdc_dir    $::env(SDC_DIR)
file mkdir $layout_dir
set_thread_count $::env(FLOW_THREADS)

# Cells that no repair may insert: the weak xp and x1p sizes, among them
# the hold buffers, which as a load-splitting buffer drove a scan enable
# net of 20 fF at 440 ps, the scan flops and the clock gates
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc read_libraries {} {
  global platform macro_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef

  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/$macro_master.lib
}

proc load_stage {stage} {
  global layout_dir platform
  read_libraries
  read_db $layout_dir/$stage.odb
  source $platform/setRC.tcl
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Sessions behind placement
# ----------------------------------------------------------------------------
# Every stage from the clock tree on times each of its modes at both corners
# or at the corners given. The port delays refer to one register clock pin
# for all corners of a session, so a session of one corner finds the pin
# that the sign-off finds at that corner.
proc load_route_session {odb modes {corners {slow fast}}} {
  global platform
  read_db $odb
  foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
  }

  set ::scenes {}
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      set libs [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
      define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $::env(MACRO_LIB)]
      lappend ::scenes ${mode}_$corner
    }
    read_mode_constraints $mode
  }
  set_mode [lindex $modes 0]

  source $platform/setRC.tcl
  set_dont_use $::repair_dont_use
}

# ----------------------------------------------------------------------------
# Stagger bands
# ----------------------------------------------------------------------------
# The band of an instance, by the centre of its box
proc band_of {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set height [expr {double([$core yMax] - [$core yMin]) / $::stagger_groups}]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set band [expr {int(($y - [$core yMin]) / $height)}]
  return [expr {max(0, min($::stagger_groups - 1, $band))}]
}

# ----------------------------------------------------------------------------
# Stage checks and reports
# ----------------------------------------------------------------------------
proc check_legal {code what} {
  utl::teeStringBegin
  check_placement -verbose
  set messages [utl::teeStringEnd]
  if {[regexp -nocase {violation|fail|error} $messages]} {
    utl::error FLW $code "$what is not legal"
  }
}

proc scene_slack {kind scene side} {
  set scene [sta::find_scene $scene]
  if {$kind eq "worst"} {
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  }
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}

proc report_scene_slacks {} {
  puts [format "%-14s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene $::scenes {
    puts [format "%-14s %10.1f %12.1f %10.1f %12.1f" $scene \
      [scene_slack worst $scene max] [scene_slack total $scene max] \
      [scene_slack worst $scene min] [scene_slack total $scene min]]
  }
}

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
# The timer only warns about a name that matches nothing, so its messages
# are captured and any such warning ends the stage.
# Libraries of one corner of the views and reports, with the macro's
proc corner_libraries {corner} {
  set corner_libs [dict create \
    slow    $::env(SLOW_LIBS) \
    fast    $::env(FAST_LIBS) \
    typical $::env(TYPICAL_LIBS)]
  if {![dict exists $corner_libs $corner]} {
    utl::error FLW 150 "unknown corner $corner"
  }
  return [concat [dict get $corner_libs $corner] $::env(MACRO_LIB)]
}

# The final database at one corner, with a scene for each mode and the
# extracted parasitics. Returns the parasitics file.
proc load_final_corner {corner modes} {
  global design_name platform
  set libs [corner_libraries $corner]
  set odb  $::env(FINAL_DIR)/$design_name.odb
  set spef $::env(FINAL_DIR)/$design_name.spef
  foreach file [list $odb $spef] {
    if {![file exists $file]} {
      utl::error FLW 161 "$file is missing"
    }
  }

  read_db $odb
  foreach lib $libs {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libs
    read_mode_constraints $mode
  }
  source $platform/setRC.tcl
  read_spef $spef
  return $spef
}

proc read_mode_constraints {mode} {
  global sdc_dir
  set sdc $sdc_dir/$mode.sdc
  if {![file exists $sdc]} {
    utl::error FLW 1 "constraints $sdc are missing"
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no objects} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    utl::error FLW 2 "$mode.sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# The mode's constraints, read from a copy in copy_dir without the
# set_driving_cell lines. A timing model would count the clock port's driving
# cell into every arc, and the top would read hold from the block 20 ps too
# well, so the models and the block timed against them both go without.
proc read_mode_constraints_undriven {mode copy_dir} {
  global sdc_dir
  file mkdir $copy_dir
  foreach path [concat [glob $sdc_dir/*.sdc] [glob $sdc_dir/*.tcl]] {
    set source [open $path]
    set target [open $copy_dir/[file tail $path] w]
    foreach line [split [read $source] "\n"] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
  }
  set saved $sdc_dir
  set sdc_dir $copy_dir
  read_mode_constraints $mode
  set sdc_dir $saved
}

proc check_constrained {mode} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::redirectStringEnd]
  if {[regexp {([0-9]+) unconstrained endpoints} $messages -> count]} {
    set lines [lrange [split [string trim $messages] "\n"] 0 10]
    utl::error FLW 3 "$mode has $count unconstrained endpoints:\n[join $lines \n]"
  }
}

# ----------------------------------------------------------------------------
# Macro and supply checks
# ----------------------------------------------------------------------------
proc design_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set macros [design_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      utl::error FLW 10 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 11 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      utl::error FLW 12 "macro $name is off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height != 0 || ([$box xMin] - [$core xMin]) % $site_width != 0} {
      utl::error FLW 14 "macro $name is off the row and site grid"
    }

    # Every signal pin centred on a track of its layer
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set layer [lindex [$iterm getGeometries] 0 0]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } else {
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {($centre - $origin) % $step != 0} {
        utl::error FLW 15 "pin [[$iterm getMTerm] getName] of macro $name is off the [$layer getName] tracks"
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first == $second} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::error FLW 13 "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 20 "$open supply pins are not on a supply net"
  }
}
