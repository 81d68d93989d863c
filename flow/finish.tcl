# ============================================================================
# finish.tcl
# Filler cells, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set route_dir $::env(ROUTE_DIR)
set started   [clock seconds]
set final_dir $::env(FINAL_DIR)
set routed $route_dir/9_detail_route.odb
set report $route_dir/finish.rpt
if {[info exists ::env(FINISH_FROM)]} {
  set routed $::env(FINISH_FROM)
  set report $route_dir/finish_eco.rpt
}

# ----------------------------------------------------------------------------
# Design, libraries and modes
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
load_route_session $routed $::env(ROUTE_MODES)

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Decap cells placed after routing can break spacing to the wires, so only
# plain fillers are used.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
remove_fillers
filler_placement $fillers
global_connect

check_legal 140 "final placement"
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $final_dir/$design_name.odb

# Stagger group members stay FIRM in the database for the ECO's
# legalization, and go into the hand-off DEF as ordinary placed cells. The
# spare cells stay FIRM, which the DEF writes as FIXED, since a later fix
# must find them in place.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {![string match ${spare_prefix}* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
write_def $final_dir/$design_name.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/$design_name.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design_name.spef
read_spef $final_dir/$design_name.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
utl::teeFileBegin $report
puts "Final timing, extracted parasitics (ps)"
puts "stage runtime [expr {[clock seconds] - $started}] s"
report_scene_slacks
foreach mode $::env(ROUTE_MODES) {
  set_mode $mode
  report_checks -scenes ${mode}_slow -path_delay max -format end -group_path_count 5
  report_checks -scenes ${mode}_fast -path_delay min -format end -group_path_count 5
}
set_mode func
report_clock_skew -scenes {func_slow func_fast} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
