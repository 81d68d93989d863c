# ============================================================================
# cts_args.tcl
# Skew and clock-pin slew limits for the tree builder
# ============================================================================

# Without -max_skew the tree builder spends skew on setup, and the port
# registers then drift from the mean arrival that the port budgets follow.
# The specification's slew limit is 60 ps at the typical corner. The tree
# aims at 45 ps at the slow corner, because its buffers are faster on sharp
# edges. Its latest sink then came 19 ps earlier than at 60 ps, with as many
# levels. At 35 ps the tree needed two more levels and came later.
lappend cts_args -max_skew 30 -max_slew 45
