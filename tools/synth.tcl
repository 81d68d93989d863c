# ============================================================================
# synth.tcl
# Flat gatesyn synthesis of lovebug_rxu
# ============================================================================

set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so the macro view comes last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_liberty $env(SYNTH_MACRO_LIB)

# DFFHQx4 has no scan twin. ICGx1 stays barred as a general cell but may be
# named as the inferred clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set_dont_use -unless_named ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top lovebug_rxu {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock, reset and synchronizer wrappers keep their cells as written. Module
# instances carry no module name before mapping, so they are found by the
# instance names that the RTL gives them.
set wrapper_pattern {^\s*(rxu_icg|rxu_clock_mux|rxu_sync|rxu_reset_sync)\s+(?:#\s*\(.*\)\s*)?(\w+)\s*\(}
set wrapper_names {}
foreach file $env(SYNTH_RTL) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp $wrapper_pattern $line -> module name]} {
            lappend wrapper_names $name
        }
    }
    close $channel
}

set wrapper_cells {}
foreach name [lsort -unique $wrapper_names] {
    set found 0
    foreach cell [get_cells -quiet -hierarchical *$name] {
        set tail [lindex [split [get_full_name $cell] .] end]
        if {$tail eq $name && [get_property $cell is_hierarchical]} {
            lappend wrapper_cells $cell
            incr found
        }
    }
    if {!$found} {
        error "wrapper instance $name is in the RTL but not in the design"
    }
    puts "dont_touch: $found x $name"
}
set_dont_touch $wrapper_cells

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/lovebug_rxu.v
write_hints $out_dir/hints
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# A flop counts as gated when a clock gate lies on its clock path, other than
# the always-on and register stagger gates, which are open in the functional
# modes. The walk goes back through buffers, inverters and gates and stops at
# the clock muxes and ports.
set stagger_pattern {u_(aon|reg)_stagger[0-3][./]u_cell$}
set gated_nets [dict create]

proc net_is_gated {net} {
    global gated_nets stagger_pattern
    set name [get_full_name $net]
    if {[dict exists $gated_nets $name]} {
        return [dict get $gated_nets $name]
    }
    set gated 0
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        set cell [[lindex $drivers 0] instance]
        set type [get_property $cell ref_name]
        if {[string match ICG* $type]} {
            if {![regexp $stagger_pattern [get_full_name $cell]]} {
                set gated 1
            } else {
                set gated [net_is_gated [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]]
            }
        } elseif {[string match BUF* $type] || [string match INV* $type] || [string match HB* $type]} {
            set gated [net_is_gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
        }
    }
    dict set gated_nets $name $gated
    return $gated
}

set cell_count  0
set macro_count 0
set slvt_count  0
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {[string match fakeram* $type]} {
        incr macro_count
    } else {
        incr cell_count
        if {[string match *_ASAP7_75t_SL $type]} {
            incr slvt_count
        }
    }
}

set flop_count  0
set gated_count 0
set unit_flops  [dict create]
set ungated     [open $out_dir/ungated_flops.rpt w]
foreach cell [get_cells -filter "ref_name =~ DFF*" *] {
    incr flop_count
    set name [get_full_name $cell]
    dict incr unit_flops [lindex [split $name .] 0]
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {[net_is_gated [get_nets -of_objects $clock_pin]]} {
        incr gated_count
    } else {
        puts $ungated $name
    }
}
close $ungated

set figures [open $out_dir/figures.rpt w]
puts $figures [format "%-22s %d" "standard cells" $cell_count]
puts $figures [format "%-22s %d" "macros" $macro_count]
puts $figures [format "%-22s %d" "slvt cells" $slvt_count]
puts $figures [format "%-22s %.1f %%" "slvt share" [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
puts $figures [format "%-22s %d" "flops" $flop_count]
puts $figures [format "%-22s %d" "gated flops" $gated_count]
puts $figures [format "%-22s %.1f %%" "gated share" [expr {100.0 * $gated_count / max(1, $flop_count)}]]
close $figures

set units [open $out_dir/unit_flops.rpt w]
dict for {unit count} $unit_flops {
    puts $units [format "%-22s %d" $unit $count]
}
close $units
