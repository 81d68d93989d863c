# ============================================================================
# port_tables.tcl
# Worst port paths of func at the slow corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set out $::env(PORT_TABLES_ROWS)

load_final_corner slow {func}
set scene func_slow

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Name, direction and ports of each row of the port margin table
set groups [list \
  edge_in       input  [get_ports -filter "direction == input" {edge_in_tvalid edge_in_tdata* edge_in_tkeep* edge_in_tlast}] \
  edge_in       output [get_ports edge_in_tready] \
  ready         input  [get_ports {idmap_out_tready csr_out_tready}] \
  stream_out    output [get_ports -filter "direction == output" {idmap_out_* csr_out_*}] \
  register      input  [get_ports {reg_req reg_write reg_addr* reg_wdata*}] \
  register      output [get_ports {reg_ack reg_rdata*}] \
  scan_in       input  [get_ports scan_in*] \
  scan_out      output [get_ports scan_out*]]

# Inputs that reach logic in front of registers
set logic_inputs {csr_out_tready idmap_out_tready core_rst_n reg_rst_n}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
proc worst_end {direction ports} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths -scenes $::scene $side $ports -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 270 "no setup path $side [get_full_name [lindex $ports 0]]"
  }
  return [lindex $ends 0]
}

# The bound of a port's worst setup path (the capture edge, or the maximum
# delay of a reset), its input external delay, the clock uncertainty and
# the endpoint's setup time, read from the timer's path report
proc path_terms {port} {
  utl::redirectStringBegin
  report_checks -scenes $::scene -from [get_ports $port] -path_delay max -digits 2 -group_path_count 1 \
    -sort_by_slack
  set text [utl::redirectStringEnd]
  set path [lindex [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] 0]
  set edges [regexp -all -line -inline {^\s*([0-9.]+)\s+[0-9.]+\s+(?:clock \S+ \(rise edge\)|max_delay)$} $path]
  if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+ [v^] input external delay} $path -> external] ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $path -> setup] ||
      [llength $edges] == 0} {
    utl::error FLW 271 "the worst path of $port does not read as expected:\n$text"
  }
  set uncertainty 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty$} $path -> uncertainty
  set bound [lindex $edges end]
  return [list $bound $external [expr {abs($uncertainty)}] [expr {abs($setup)}]]
}

set rows [open $out w]
puts $rows "table,name,direction,ports,bound_ps,external_ps,uncertainty_ps,setup_ps,slack_ps,endpoint"
foreach {name direction ports} $groups {
  if {[llength $ports] == 0} {
    utl::error FLW 272 "port group $name ($direction) matches no port"
  }
  set end [worst_end $direction $ports]
  set point [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
  puts $rows [format "margin,%s,%s,%d,,,,,%.1f,%s" $name $direction [llength $ports] \
    [get_property $end slack] [get_full_name $point]]
}
foreach port $logic_inputs {
  set end [worst_end input [get_ports $port]]
  lassign [path_terms $port] bound external uncertainty setup
  puts $rows [format "logic,%s,input,1,%.1f,%.1f,%.1f,%.1f,%.1f,%s" $port $bound $external $uncertainty $setup \
    [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
close $rows
puts "port rows written to $out"
