# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

source [file join [file dirname [info script]] grade.tcl]
set reg_period 5000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The muxes select the functional clocks and every stagger gate is open.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds test_clk low outside the test modes, which stops the shift
# slot counter, the only logic on the raw test clock.
set_case_analysis 0 [get_ports test_clk]

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# core_clk: west edge, edge input stream
# ----------------------------------------------------------------------------
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 360 $west_inputs
set_input_delay  {*}$core -min 0   $west_inputs
set_output_delay {*}$core -max 360 $west_outputs
set_output_delay {*}$core -min 0   $west_outputs

# ----------------------------------------------------------------------------
# core_clk: east edge, ID map and CSR streams
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 450 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 450 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# ----------------------------------------------------------------------------
# reg_clk: south edge, register port
# ----------------------------------------------------------------------------
set register [at_mean_arrival reg_clk]
set reg_budget [expr {0.45 * $reg_period}]

set_input_delay  {*}$register -max $reg_budget $reg_inputs
set_input_delay  {*}$register -min 0           $reg_inputs
set_output_delay {*}$register -max $reg_budget $reg_outputs
set_output_delay {*}$register -min 0           $reg_outputs

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# Every path between core_clk and reg_clk ends in an rxu_sync or in a field
# that a synchronized toggle qualifies. Bound each to one core period instead
# of timing it against unrelated edges, and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# The resets assert asynchronously at rxu_reset_sync and are released through
# its two stages, so their paths get a bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains hold still while scan_en is low. The scan ports still carry the
# south budget against the core clock, so the first and the last flop of
# every chain stay constrained whichever tree clocks them.
set scan_budget [expr {0.45 * $core_period}]

set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs
