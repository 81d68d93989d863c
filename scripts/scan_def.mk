# ============================================================================
# scan_def.mk
# Scan DEF of the stitched chains, read back by the router
# ============================================================================

SCAN_DEF          = $(HANDOFF_DIR)/$(TOP)_scan.def
SCAN_DEF_WORK     = $(HANDOFF_WORK)/scan_def
SCAN_DEF_SELFTEST = $(SCAN_DEF_WORK)/selftest
SCAN_DEF_CELLS    = $(HANDOFF_DIR)/$(TOP)_scan_cells.csv

HANDOFF_TEST_FILES += $(SCAN_DEF)

SCAN_DEF_INPUTS = --cells $(SCAN_DEF_CELLS) --chains $(HANDOFF_CHAINS) --def $(FINAL_DEF) --groups $(HANDOFF_DIR)

# The router reads scan DEF $(1) into the final database and writes its
# chains back under the name $(2) in folder $(3)
scan_def_readback = $(call handoff_session,scan_def_check,scan_def_check_$(2),SCAN_DEF=$(1) \
                      SCAN_DEF_TABLE=$(3)/$(2)_chains.csv SCAN_DEF_WRITTEN=$(3)/$(2)_written.def)

scan_def_compare = python3 scripts/scan_def.py compare $(SCAN_DEF_INPUTS) --scan-def $(1) \
                     --table $(2)/$(3)_chains.csv --written $(2)/$(3)_written.def

.PHONY: scan-def scan-def-selftest

scan-def: $(SCAN_DEF)

# ----------------------------------------------------------------------------
# Scan DEF
# ----------------------------------------------------------------------------
# The file is written in the work folder and put in place only after the
# router has read it back and the comparison with the chain table passed. A
# failed run leaves no scan DEF in the hand-off folder.
$(SCAN_DEF): scripts/scan_def.py scripts/scan_handoff.py flow/scan_def_check.tcl $(ROUTE_SCRIPTS) \
             $(HANDOFF_SCAN_FILES) $(HANDOFF_CHAINS) $(FINAL_DEF) $(FINAL_ODB)
	@rm -f $@
	@mkdir -p $(SCAN_DEF_WORK)
	python3 scripts/scan_def.py write --cells $(SCAN_DEF_CELLS) --def $(FINAL_DEF) --out $(SCAN_DEF_WORK)/$(notdir $@)
	@echo "scan DEF: read back by the router, log in $(HANDOFF_WORK)/scan_def_check_handoff.log"
	$(call scan_def_readback,$(SCAN_DEF_WORK)/$(notdir $@),handoff,$(SCAN_DEF_WORK))
	$(call scan_def_compare,$(SCAN_DEF_WORK)/$(notdir $@),$(SCAN_DEF_WORK),handoff)
	cp $(SCAN_DEF_WORK)/$(notdir $@) $@

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Two spoiled copies are read by the router without a message and must fail
# the comparison: cells swapped between two chains of one group, and a cell
# moved into the partition of another group. A copy that announces one chain
# too many must stop the read-back itself.
scan-def-selftest: $(SCAN_DEF)
	python3 scripts/scan_def.py spoil --scan-def $(SCAN_DEF) --work $(SCAN_DEF_SELFTEST)
	$(call scan_def_readback,$(SCAN_DEF_SELFTEST)/swapped.def,swapped,$(SCAN_DEF_SELFTEST))
	$(call scan_def_readback,$(SCAN_DEF_SELFTEST)/partition.def,partition,$(SCAN_DEF_SELFTEST))
	python3 scripts/scan_def.py selftest $(SCAN_DEF_INPUTS) --work $(SCAN_DEF_SELFTEST)
	! $(HANDOFF_ENV) SCAN_DEF=$(SCAN_DEF_SELFTEST)/count.def SCAN_DEF_TABLE=$(SCAN_DEF_SELFTEST)/count_chains.csv \
	  SCAN_DEF_WRITTEN=$(SCAN_DEF_SELFTEST)/count_written.def \
	  $(PNR_EXE) -exit -log $(HANDOFF_WORK)/scan_def_check_count.log flow/scan_def_check.tcl > /dev/null 2>&1
	grep 'FLW-0192' $(HANDOFF_WORK)/scan_def_check_count.log
	@echo "scan-def-selftest: the comparison and the read-back each failed on their spoiled input"
