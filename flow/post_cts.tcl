# ============================================================================
# post_cts.tcl
# Timing repair behind the clock tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set route_dir $::env(ROUTE_DIR)
set started   [clock seconds]

# ----------------------------------------------------------------------------
# Design, libraries and modes
# ----------------------------------------------------------------------------
# mbist differs from func only in register state, so it is not loaded.
# The port budgets follow the tree from here on.
set ::clock_tree_built 1
load_route_session $route_dir/6_cts.odb $::env(ROUTE_MODES)
set_mode func
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M6-$max_signal_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# An input port that reaches logic gets a buffer of its own (after placement
# reg_rst_n fed a reset mux directly). The clock ports reach their muxes,
# since the tree puts no root buffer on them, and get an SLVT buffer like
# the rest of the tree. The buffer is kept out of later repairs, which
# would take it out again.
set clock_ports {}
foreach mode $::env(ROUTE_MODES) {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set_mode func

foreach port [get_ports -filter "direction == input"] {
  set port_cell BUFx4f_ASAP7_75t_R
  if {[get_full_name $port] in $clock_ports} {
    set port_cell BUFx4f_ASAP7_75t_SL
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set logic 0
  foreach load $loads {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_sequential]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_cell \
      -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    puts "port buffer on [get_full_name $port]"
  }
}

# An output port driven by logic gets a buffer of its own too: the east
# outputs come from the output register pair's 2:1 multiplexers, whose delay
# rises steeply with the port's load and so is poorly read from a timing
# model's table. Ports driven by a register, a buffer or a tie cell keep
# their driver.
set output_buffers 0
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver_cell [get_cells -of_objects $drivers]
  set lib_cell [get_lib_cells -of_objects $driver_cell]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_sequential]} continue
  if {[llength [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]] == 0} continue
  set buffer [insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  incr output_buffers
}
puts "output port buffers: $output_buffers"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew is repaired with a margin because extraction reads the slow nets of
# the scan enable tree a few ps slower than the placement estimate.
set setup_margin 10
set hold_margin  5

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_legal 110 "placement after timing repair"
global_connect
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utl::teeFileBegin $route_dir/post_cts.rpt
puts "Timing after repair, placement parasitics (ps)"
puts "stage runtime [expr {[clock seconds] - $started}] s"
report_scene_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $route_dir/7_repair.odb
