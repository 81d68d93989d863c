# ============================================================================
# grade.tcl
# Core clock period of the speed grade
# ============================================================================

# Release 2.0, the 1.2 GHz grade: one eighth of the 9.6 Gb/s HBM3E pin rate.
# Every constraint, budget script and power script reads the period here.
set core_period 833
