# ============================================================================
# eco_route_args.tcl
# Router options of the release 1.2.1 ECO stage (flow/eco_status.tcl)
# ============================================================================

# The router cures antenna faults at the end of a route and may add diode
# cells to do so, which a metal-only change must not: the stage checks the
# antenna rules itself and stops on a fault. The touched nets are routed
# without timing, as the stage loads no libraries; each is a few microns.
lappend eco_route_args -skip_antennas -no_timing
