# ============================================================================
# handoff_test.mk
# Scan, stagger group and IR map hand-off files
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
HANDOFF_BUMPS   ?= $(LAYOUT_DIR)/bumps.csv
HANDOFF_SPEF    ?= $(FINAL_DIR)/$(TOP).spef
HANDOFF_THREADS ?= 3

# The full-load activity comes from the power check's workload run on the
# final netlist. HANDOFF_ACTIVITY may name the dump of an earlier run of
# check-power on the same netlist instead.
HANDOFF_ACTIVITY ?= $(HANDOFF_WORK)/power/full_load.vcd

HANDOFF_SCAN_FILES = $(addprefix $(HANDOFF_DIR)/$(TOP)_,scan.stil scan_cells.csv stagger_groups.csv \
                       $(foreach group,0 1 2 3,stagger_group$(group).csv))
HANDOFF_IR_MAPS    = $(foreach workload,full_load shift,$(foreach rail,VDD VSS,$(HANDOFF_DIR)/$(TOP)_ir_$(workload)_$(rail)))
HANDOFF_IR_FILES   = $(addsuffix .csv,$(HANDOFF_IR_MAPS)) $(addsuffix .png,$(HANDOFF_IR_MAPS)) \
                     $(HANDOFF_DIR)/$(TOP)_ir_summary.csv
HANDOFF_TEST_FILES = $(HANDOFF_SCAN_FILES) $(HANDOFF_IR_FILES)

# Scan DEF of the stitched chains
-include scripts/scan_def.mk

HANDOFF_SIM    = --platform $(PLATFORM_DIR) --sim-cmd '$(SIM_RUN_CMD)'
HANDOFF_LAYOUT = --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --spef $(HANDOFF_SPEF) \
                 --stage routed --threads $(HANDOFF_THREADS)

.PHONY: handoff-test handoff-test-selftest ir-pictures

handoff-test: $(HANDOFF_TEST_FILES)

# ----------------------------------------------------------------------------
# Scan chains and stagger groups
# ----------------------------------------------------------------------------
# The files are checked against the final netlist and DEF as soon as they
# are written, and removed if the check fails.
HANDOFF_SCAN_ARGS = --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --out $(HANDOFF_DIR)

$(HANDOFF_SCAN_FILES) &: scripts/scan_handoff.py scripts/stil.py scripts/netlist.py $(FINAL_NETLIST) $(FINAL_DEF) \
                         $(HANDOFF_CHAINS)
	@mkdir -p $(HANDOFF_DIR)
	{ python3 scripts/scan_handoff.py write $(HANDOFF_SCAN_ARGS) --chains $(HANDOFF_CHAINS) && \
	  python3 scripts/scan_handoff.py check $(HANDOFF_SCAN_ARGS); } || { rm -f $(HANDOFF_SCAN_FILES); exit 1; }

handoff-test-selftest: $(HANDOFF_SCAN_FILES)
	python3 scripts/scan_handoff.py check --selftest $(HANDOFF_SCAN_ARGS) --work $(HANDOFF_WORK)/selftest

# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------
# An idle or waiting power miss still leaves every dump, so only those
# misses are let through here.
$(HANDOFF_WORK)/power/full_load.vcd: scripts/power_ratio.py $(FINAL_NETLIST) $(FINAL_DEF) $(HANDOFF_SPEF) \
                                     build/bench/src/tb/lovebug_rxu_tb.sv
	@mkdir -p $(dir $@)
	python3 scripts/power_ratio.py $(HANDOFF_SIM) $(HANDOFF_LAYOUT) --work $(dir $@) > $(dir $@)power.log 2>&1 \
	  || grep -Eq '^CHECK FAIL power_ratio: (idle|waiting) power [0-9.]+% of full load, above [0-9]+%(; waiting power [0-9.]+% of full load, above [0-9]+%)?$$' $(dir $@)power.log \
	  || { tail -20 $(dir $@)power.log; exit 1; }
	test -s $@

$(HANDOFF_IR_FILES) &: scripts/ir_maps.py scripts/ir_drop.py scripts/ir_drop.tcl $(FINAL_NETLIST) $(FINAL_DEF) \
                       $(HANDOFF_SPEF) $(HANDOFF_CHAINS) $(HANDOFF_BUMPS) $(HANDOFF_ACTIVITY)
	@mkdir -p $(HANDOFF_WORK)/ir
	python3 scripts/ir_maps.py run $(HANDOFF_SIM) $(HANDOFF_LAYOUT) --chains $(HANDOFF_CHAINS) \
	  --bumps $(HANDOFF_BUMPS) --full-load-vcd $(HANDOFF_ACTIVITY) --work $(HANDOFF_WORK)/ir --out $(HANDOFF_DIR) \
	  > $(HANDOFF_WORK)/ir_maps.log 2>&1 || { tail -20 $(HANDOFF_WORK)/ir_maps.log; rm -f $(HANDOFF_IR_FILES); exit 1; }
	grep '^FIGURE' $(HANDOFF_WORK)/ir_maps.log

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------
# The worse rail of each workload, 480 pixels wide
ir-pictures: doc/ir_full_load.png doc/ir_shift.png

doc/ir_%.png: scripts/ir_maps.py $(HANDOFF_DIR)/$(TOP)_ir_%_VDD.csv $(HANDOFF_DIR)/$(TOP)_ir_%_VSS.csv \
              $(HANDOFF_DIR)/$(TOP)_ir_summary.csv $(FINAL_DEF) $(HANDOFF_BUMPS)
	python3 scripts/ir_maps.py draw --def $(FINAL_DEF) --bumps $(HANDOFF_BUMPS) \
	  --summary $(HANDOFF_DIR)/$(TOP)_ir_summary.csv \
	  --maps $(HANDOFF_DIR)/$(TOP)_ir_$*_VDD.csv $(HANDOFF_DIR)/$(TOP)_ir_$*_VSS.csv --width 480 --out $@
