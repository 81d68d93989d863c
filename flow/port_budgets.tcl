# ============================================================================
# port_budgets.tcl
# One corner's timing model timed against the port budgets
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
set mode    $::env(BUDGET_MODE)
set corner  $::env(BUDGET_CORNER)
set model   $::env(BUDGET_MODEL)
set wrapper $::env(BUDGET_WRAPPER)
set margin  $::env(BUDGET_MARGIN)
set rows    $::env(BUDGET_ROWS)
source [file join [file dirname [file normalize [info script]]] .. constraints grade.tcl]

# ----------------------------------------------------------------------------
# Budgets of the specification, section 12.7 (ps)
# ----------------------------------------------------------------------------
set setup_uncertainty 30.0
set hold_uncertainty  10.0
set clock_ports {core_clk reg_clk test_clk}

# Each shift clock passes one test_clk pulse in four. The model relates the
# scan ports to test_clk, so their paths get four test periods for setup and
# keep their hold check at the launch edge.
set shift_cycles 4

# group kind clock external ports
switch $mode {
  func - mbist {
    set periods [dict create core_clk [expr {double($core_period)}] reg_clk 5000.0]
    set held    [dict create test_mode 0 scan_en 0 test_clk 0]
    set groups [list \
      [list west     budget core_clk 360.0 {edge_in_*}] \
      [list east     budget core_clk 450.0 {idmap_out_* csr_out_*}] \
      [list register budget reg_clk  [expr {0.45 * 5000.0}] {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] \
      [list scan     budget core_clk [expr {0.45 * $core_period}] {scan_in* scan_out*}] \
      [list reset    reset  core_clk {} {core_rst_n reg_rst_n}] \
      [list test     static {}       {} {test_mode scan_en}]]
  }
  shift {
    set periods [dict create test_clk 2500.0]
    set held    [dict create test_mode 1 scan_en 1 core_clk 0 reg_clk 0]
    set groups [list \
      [list west     budget test_clk [expr {0.45 * 2500.0}] {edge_in_*}] \
      [list east     budget test_clk [expr {0.45 * 2500.0}] {idmap_out_* csr_out_*}] \
      [list register budget test_clk [expr {0.45 * 2500.0}] {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] \
      [list scan     shift  test_clk [expr {0.45 * $shift_cycles * 2500.0}] {scan_in* scan_out*}] \
      [list reset    budget test_clk [expr {0.45 * 2500.0}] {core_rst_n reg_rst_n}] \
      [list test     static {}       {} {test_mode scan_en}]]
  }
  capture {
    set periods [dict create test_clk 2500.0]
    set held    [dict create test_mode 1 scan_en 0 core_clk 0 reg_clk 0]
    set groups [list \
      [list west     budget test_clk [expr {0.45 * 2500.0}] {edge_in_*}] \
      [list east     budget test_clk [expr {0.45 * 2500.0}] {idmap_out_* csr_out_*}] \
      [list register budget test_clk [expr {0.45 * 2500.0}] {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] \
      [list scan     budget test_clk [expr {0.45 * 2500.0}] {scan_in* scan_out*}] \
      [list reset    budget test_clk [expr {0.45 * 2500.0}] {core_rst_n reg_rst_n}] \
      [list test     static {}       {} {test_mode scan_en}]]
  }
  default {
    utl::error FLW 182 "no port budgets for mode $mode"
  }
}

# ----------------------------------------------------------------------------
# Model in a one-instance wrapper
# ----------------------------------------------------------------------------
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_liberty $model
read_verilog $wrapper
link_design port_budget_wrapper

# ----------------------------------------------------------------------------
# Clocks, mode, drive and load as the block's constraints
# ----------------------------------------------------------------------------
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

if {[dict exists $periods reg_clk]} {
  set_max_delay [dict get $periods core_clk] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_max_delay [dict get $periods core_clk] -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# External delays
# ----------------------------------------------------------------------------
# The clocks stay ideal. The timer then takes the model's clock tree path
# arcs as a negative latency at its clock pin, so the block's registers see
# the ideal edge and the external delays count from there, as the budgets
# of the block's own constraints count from its register clock arrival.
set claimed {}
foreach group $groups {
  lassign $group name kind clock external patterns
  set ports [get_ports $patterns]
  foreach port $ports {
    dict set claimed [get_full_name $port] $name
  }
  if {$kind in {budget shift}} {
    set allowed [expr {$external + $margin}]
    set inputs  [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay -clock $clock -max $allowed $inputs
      set_input_delay -clock $clock -min 0 $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock -max $allowed $outputs
      set_output_delay -clock $clock -min 0 $outputs
    }
    if {$kind eq "shift"} {
      foreach {option ports} [list -from $inputs -to $outputs] {
        if {[llength $ports]} {
          set_multicycle_path -setup $shift_cycles $option $ports
          set_multicycle_path -hold [expr {$shift_cycles - 1}] $option $ports
        }
      }
    }
  } elseif {$kind eq "reset"} {
    set_max_delay [expr {[dict get $periods $clock] - $margin}] -ignore_clock_latency -from $ports
    set_false_path -hold -from $ports
  }
}

set clock_ports [get_ports $clock_ports]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $claimed $name] && [lsearch -exact $clock_ports $port] < 0} {
    utl::error FLW 181 "port $name belongs to no budget group"
  }
}

# ----------------------------------------------------------------------------
# Slack of every port
# ----------------------------------------------------------------------------
# Clocks of the worst setup path, which tell a crossing from a port path
proc path_clocks {pin} {
  set ends [find_timing_paths -through $pin -path_delay max]
  if {[llength $ends] == 0} {
    return {none none}
  }
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property [lindex $ends 0] $property]
    lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
  }
  return $clocks
}

proc port_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || abs($slack) > 1e20} {
    return none
  }
  return [format "%.1f" $slack]
}

set table [open $rows w]
puts $table "port,direction,group,kind,clock,external_ps,limit_ps,setup_slack_ps,hold_slack_ps,launch_clock,capture_clock"
foreach group $groups {
  lassign $group name kind clock external patterns
  set limit {}
  if {$kind in {budget shift}} {
    set cycles [expr {$kind eq "shift" ? $shift_cycles : 1}]
    set limit [format "%.1f" [expr {$cycles * [dict get $periods $clock] - $external - $margin - $setup_uncertainty}]]
    set external [format "%.1f" [expr {$external + $margin}]]
  }
  foreach port [get_ports $patterns] {
    set pin [get_pins u_block/[get_full_name $port]]
    set setup none
    set hold none
    set clocks {none none}
    if {$kind ne "static"} {
      set setup  [port_slack $pin max]
      set hold   [port_slack $pin min]
      set clocks [path_clocks $pin]
    }
    puts $table [join [list [get_full_name $port] [get_property $port direction] $name $kind \
      $clock $external $limit $setup $hold {*}$clocks] ,]
  }
}
close $table
puts "port_budgets: $mode mode, $corner corner, [llength [get_ports *]] ports, rows in $rows"
