# ============================================================================
# checks.mk
# Project checks of targets outside the sign-off command
# ============================================================================

CHECKS_DIR     = build/checks
CHECK_STAGE   ?= placed
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
CHECK_DEF     ?= $(PLACED_DEF)
CHECK_SPEF    ?=
CHECK_BUMPS   ?= $(LAYOUT_DIR)/bumps.csv
CHECK_THREADS ?= 3

# The simulator command comes from tools/tools.mk. The checks fill in
# {top}, {files} and {plusargs}.
CHECK_SIM = --platform $(PLATFORM_DIR) --sim-cmd '$(SIM_RUN_CMD)'

CHECK_LAYOUT = --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --stage $(CHECK_STAGE) \
               --threads $(CHECK_THREADS) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

.PHONY: checks checks-selftest check-scan check-bist check-control-x check-cells \
        check-power check-ir mutant-equiv

checks: check-scan check-bist check-control-x check-cells check-power check-ir

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The bench replays the test protocol that the hand-off writer makes from
# the same netlist and DEF, so the protocol is checked before make handoff
# writes its own copy.
CHECK_STIL_DIR = $(CHECKS_DIR)/scan_stil
CHECK_STIL     = $(CHECK_STIL_DIR)/$(TOP)_scan.stil

$(CHECK_STIL): scripts/scan_handoff.py scripts/stil.py scripts/netlist.py $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_CHAINS)
	@mkdir -p $(CHECK_STIL_DIR)
	python3 scripts/scan_handoff.py write --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --platform $(PLATFORM_DIR) \
	  --chains $(CHECK_CHAINS) --out $(CHECK_STIL_DIR) || { rm -f $@; exit 1; }

check-scan: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_STIL)
	python3 scripts/scan_shift.py $(CHECK_SIM) --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --stil $(CHECK_STIL) --stage $(CHECK_STAGE) --work $(CHECKS_DIR)/scan

# ----------------------------------------------------------------------------
# BIST on both netlists
# ----------------------------------------------------------------------------
check-bist: $(SYNTH_NETLIST) $(CHECK_NETLIST)
	python3 scripts/bist_netlist.py $(CHECK_SIM) --netlist $(SYNTH_NETLIST) \
	  --stage synthesized --work $(CHECKS_DIR)/bist_synth
	python3 scripts/bist_netlist.py $(CHECK_SIM) --netlist $(CHECK_NETLIST) \
	  --stage $(CHECK_STAGE) --work $(CHECKS_DIR)/bist_$(CHECK_STAGE)

# ----------------------------------------------------------------------------
# Control outputs after reset, four states
# ----------------------------------------------------------------------------
check-control-x:
	python3 scripts/control_x.py $(CHECK_SIM) --work $(CHECKS_DIR)/control_x

# ----------------------------------------------------------------------------
# SLVT share and clock-gated flops
# ----------------------------------------------------------------------------
check-cells: $(CHECK_NETLIST)
	python3 scripts/cell_share.py --netlist $(CHECK_NETLIST) --stage $(CHECK_STAGE) \
	  --work $(CHECKS_DIR)/cell_share

# ----------------------------------------------------------------------------
# Idle and waiting power, IR drop
# ----------------------------------------------------------------------------
# The waiting window comes from a bench patch, so the patched copy is run
check-power: $(CHECK_NETLIST) $(CHECK_DEF) | bench-sources
	python3 scripts/power_ratio.py $(CHECK_SIM) $(CHECK_LAYOUT) --work $(CHECKS_DIR)/power

# The full-load activity is the one that check-power dumped, so check-power
# runs first. A missing dump fails this check.
check-ir: $(CHECK_CHAINS) $(CHECK_BUMPS)
	python3 scripts/ir_drop.py $(CHECK_SIM) $(CHECK_LAYOUT) --chains $(CHECK_CHAINS) \
	  --bumps $(CHECK_BUMPS) --full-load-vcd $(CHECKS_DIR)/power/full_load.vcd --work $(CHECKS_DIR)/ir

# ----------------------------------------------------------------------------
# Self-tests on spoiled inputs
# ----------------------------------------------------------------------------
# The power and IR self-tests reuse the activity dumped by check-power
checks-selftest: $(SYNTH_NETLIST) $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_STIL)
	python3 scripts/pddt_patterns.py --selftest --out $(CHECKS_DIR)/pddt/patterns.txt
	python3 scripts/scan_shift.py --selftest $(CHECK_SIM) --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --stil $(CHECK_STIL) --stage $(CHECK_STAGE) --work $(CHECKS_DIR)/scan
	python3 scripts/bist_netlist.py --selftest $(CHECK_SIM) --netlist $(SYNTH_NETLIST) \
	  --stage synthesized --work $(CHECKS_DIR)/bist_synth
	python3 scripts/control_x.py --selftest $(CHECK_SIM) --work $(CHECKS_DIR)/control_x
	python3 scripts/cell_share.py --selftest --netlist $(CHECK_NETLIST) --stage $(CHECK_STAGE) \
	  --work $(CHECKS_DIR)/cell_share
	python3 scripts/power_ratio.py --selftest $(CHECK_SIM) $(CHECK_LAYOUT) --work $(CHECKS_DIR)/power
	python3 scripts/ir_drop.py --selftest $(CHECK_SIM) $(CHECK_LAYOUT) --chains $(CHECK_CHAINS) \
	  --bumps $(CHECK_BUMPS) --full-load-vcd $(CHECKS_DIR)/power/full_load.vcd --work $(CHECKS_DIR)/ir

# ----------------------------------------------------------------------------
# Survivors of the sign-off mutant check
# ----------------------------------------------------------------------------
# MUTANT_RUN is the output folder of a sign-off run that included the mutant
# check. The traces compare every bench run and the directed sequences of
# each survivor with the unmutated design. The bounded equivalence runs in
# functional mode with the register clock at its fixed ratio, and in test
# mode for the shift-only survivor. The step counts are those that the
# solver passed within the budget on this design (Mutant survivors,
# record, section 3).
MUTANT_RUN        ?= build/signoff/lovebug_rxu
MUTANT_WORK       ?= build/mut/equiv
MUTANT_NUMBERS    ?= 12 18 19 21 23
MUTANT_FUNC       ?= 12 18 21 23
MUTANT_TEST       ?= 19 21
MUTANT_STARTS     ?= zeros,ones
MUTANT_STEPS      ?= 80
MUTANT_TEST_STEPS ?= 40
MUTANT_BUDGET_S   ?= 3600
MUTANT_JOBS       ?= 4

MUTANT_CMD = python3 scripts/mutant_equiv.py --run $(MUTANT_RUN) --jobs $(MUTANT_JOBS)

mutant-equiv:
	$(MUTANT_CMD) --work $(MUTANT_WORK)/trace trace --starts $(MUTANT_STARTS) $(MUTANT_NUMBERS)
	$(MUTANT_CMD) --work $(MUTANT_WORK)/probe probe --starts $(MUTANT_STARTS)
	$(MUTANT_CMD) --work $(MUTANT_WORK)/bmc bmc --reg-clock fixed --steps $(MUTANT_STEPS) \
	  --budget $(MUTANT_BUDGET_S) $(MUTANT_FUNC)
	$(MUTANT_CMD) --work $(MUTANT_WORK)/bmc bmc --test-mode --steps $(MUTANT_TEST_STEPS) \
	  --budget $(MUTANT_BUDGET_S) $(MUTANT_TEST)
