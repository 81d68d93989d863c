# ============================================================================
# eco121.mk
# Release 1.2.1: metal-only ECO on the final database of release 1.2
# ============================================================================
#
# Release 1.2's sources, scripts and database stay as they are. The patches
# in eco/ go onto copies of the RTL, the reference model and the testbench
# in build/eco121/src; the patched RTL is synthesized as the reference for
# equivalence; flow/eco_status.tcl makes the change on spare cells of
# release 1.2's final database (make finish eco) and writes release 1.2.1's
# final files in build/eco121/final.

ECO121_DIR      = build/eco121
ECO121_SRC      = $(ECO121_DIR)/src
ECO121_FINAL    = $(ECO121_DIR)/final
ECO121_PATCHES  = eco/rxu_seq.patch eco/rxu_model.patch eco/lovebug_rxu_tb.patch
ECO121_STAMP    = $(ECO121_SRC)/patched.ok
ECO121_RTL     := $(addprefix $(ECO121_SRC)/,$(RTL_FILES))
ECO121_BENCH    = $(ECO121_SRC)/tb/lovebug_rxu_tb.sv
ECO121_SYNTH    = $(ECO121_DIR)/synth/$(TOP).v
ECO121_DEF      = $(ECO121_FINAL)/$(TOP).def
ECO121_GDS      = $(ECO121_FINAL)/$(TOP).gds
ECO121_NETLIST  = $(ECO121_FINAL)/$(TOP).v
ECO121_ODB      = $(ECO121_FINAL)/$(TOP).odb
ECO121_SPEF     = $(ECO121_FINAL)/$(TOP).spef
ECO121_DESIGN   = $(ECO121_DIR)/design.json
ECO121_LAYERS   = $(ECO121_DIR)/layers.rpt
ECO121_THREADS  = 4
# Layers that a change confined to M1 to M4 may alter, vias and the pin
# layer's cell shapes under the new vias included
ECO121_ALLOWED  = M1 M2 M3 M4 V1 V2 V3
ECO121_LYT      = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Release 1.2's final files, as make finish eco leaves them
RELEASE12_ODB   = $(FINAL_DIR)/$(TOP).odb
RELEASE12_GDS   = $(FINAL_GDS)
RELEASE12_NETLIST = $(FINAL_NETLIST)

# The sub-make that reuses release 1.2's report, view and check targets on
# release 1.2.1's files. -o keeps it from rebuilding them from release 1.2's
# route.
ECO121_MAKE = $(MAKE) -o $(ECO121_DEF) -o $(ECO121_NETLIST) -o $(ECO121_ODB) -o $(ECO121_SPEF) \
                -o $(ECO121_GDS) FINAL_DIR=$(ECO121_FINAL) ROUTE_DIR=$(ECO121_DIR)/route \
                VIEWS_DIR=$(ECO121_DIR)/views \
                HANDOFF_DIR=$(ECO121_DIR)/handoff CLOCK_REPORT_DIR=$(ECO121_DIR)/route \
                MARGIN_REPORT_DIR=$(ECO121_DIR)/route CLOCK_SLEW_DIR=$(ECO121_DIR)/route/clock_slew \
                CHECKS_DIR=$(ECO121_DIR)/checks \
                HANDOFF_FINAL_SOURCE="flow/eco_status.tcl (make eco121)" \
                HANDOFF_GDS_SOURCE="flow/gds.py (make eco121-gds)"

.PHONY: eco121 eco121-sources eco121-model eco121-synth eco121-layout eco121-gds eco121-layers eco121-status \
        eco121-views eco121-margins eco121-handoff

eco121: eco121-layout eco121-gds eco121-layers eco121-status

# ----------------------------------------------------------------------------
# Patched copies of the RTL, the model and the testbench
# ----------------------------------------------------------------------------
eco121-sources: $(ECO121_STAMP)

$(ECO121_STAMP): flow/eco121.mk $(ECO121_PATCHES) $(wildcard rtl/*.sv) tb/lovebug_rxu_tb.sv $(wildcard model/*.py)
	rm -rf $(ECO121_SRC)
	mkdir -p $(ECO121_SRC)
	cp -r rtl tb model $(ECO121_SRC)/
	ln -s $(CURDIR)/tests $(ECO121_SRC)/tests
	for patch in $(ECO121_PATCHES); do \
	  patch -d $(ECO121_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

$(ECO121_RTL) $(ECO121_BENCH): $(ECO121_STAMP)

# Model self-test on the patched copy
eco121-model: $(ECO121_STAMP)
	cd $(ECO121_SRC) && python3 -m unittest discover -s model

# The sign-off's design file: the patched RTL and bench, and the status test
$(ECO121_DESIGN): design.json scripts/eco121_design.py $(ECO121_STAMP)
	python3 scripts/eco121_design.py --design design.json --src $(ECO121_SRC) \
	  --plusargs "+test=status" --out $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL: the reference netlist for equivalence
# ----------------------------------------------------------------------------
eco121-synth: $(ECO121_SYNTH)

$(ECO121_SYNTH): SYNTH_DIR = $(ECO121_DIR)/synth
$(ECO121_SYNTH): RTL_FILES = $(ECO121_RTL)
$(ECO121_SYNTH): $(ECO121_STAMP) $(SDC_FILES) $(SYNTH_SCRIPT)
	$(SYNTH_CMD)

# ----------------------------------------------------------------------------
# The ECO stage
# ----------------------------------------------------------------------------
eco121-layout: $(ECO121_DEF)

# The sub-make below names these files as release 1.2's final files, with
# route.mk's rules, which -o keeps from running; these rules stay out of it.
ifneq ($(FINAL_DIR),$(ECO121_FINAL))

$(ECO121_DEF) $(ECO121_NETLIST) $(ECO121_ODB) $(ECO121_SPEF) &: flow/eco_status.tcl $(wildcard $(ROUTE_HOOKS)/eco_route_args.tcl) \
                                                      $(ROUTE_SCRIPTS) $(FINAL_DEF)
	@test -f $(ROUTE_DIR)/finish_eco.rpt -a $(ROUTE_DIR)/finish_eco.rpt -nt $(ROUTE_DIR)/9_detail_route.odb \
	  || { echo "eco121: release 1.2's final database needs its timing round first (make finish eco)"; exit 1; }
	@mkdir -p $(ECO121_FINAL)
	@echo "layout: release 1.2.1 ECO, log in $(ECO121_DIR)/eco_status.log"
	@$(ROUTE_ENV) FLOW_THREADS=$(ECO121_THREADS) ECO_FROM=$(RELEASE12_ODB) ECO_OUT=$(ECO121_FINAL) \
	  $(PNR_EXE) -exit -log $(ECO121_DIR)/eco_status.log flow/eco_status.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO121_DIR)/eco_status.log; exit 1; }

eco121-gds: $(ECO121_GDS)

$(ECO121_GDS): flow/gds.py $(ECO121_DEF)
	@echo "gds: $@, log in $(ECO121_DIR)/gds.log"
	@$(KLAYOUT_EXE) -zz -r flow/gds.py -rd in_def=$(ECO121_DEF) -rd out_gds=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd top=$(TOP) > $(ECO121_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO121_DIR)/gds.log; exit 1; }
endif

# ----------------------------------------------------------------------------
# Layers that differ from release 1.2's GDS, and the check's self-test
# ----------------------------------------------------------------------------
eco121-layers: $(ECO121_LAYERS)

$(ECO121_LAYERS): scripts/gds_layers.py $(ECO121_GDS) $(RELEASE12_GDS)
	python3 scripts/gds_layers.py --before $(RELEASE12_GDS) --after $(ECO121_GDS) --top $(TOP) \
	  --lyt $(ECO121_LYT) --allow $(ECO121_ALLOWED) --report $@.tmp
	python3 scripts/gds_layers.py --before $(RELEASE12_GDS) --after $(ECO121_GDS) --top $(TOP) \
	  --lyt $(ECO121_LYT) --allow $(ECO121_ALLOWED) --self-test
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# The patched testbench's status test: it fails on release 1.2's netlist
# and passes on release 1.2.1's
# ----------------------------------------------------------------------------
eco121-status: $(ECO121_BENCH) $(ECO121_NETLIST) $(RELEASE12_NETLIST)
	python3 scripts/status_netlist.py --platform $(PLATFORM_DIR) --sim-cmd '$(SIM_RUN_CMD)' \
	  --netlist $(RELEASE12_NETLIST) --bench $(ECO121_BENCH) --expect fail \
	  --work $(ECO121_DIR)/checks/status_1_2
	python3 scripts/status_netlist.py --platform $(PLATFORM_DIR) --sim-cmd '$(SIM_RUN_CMD)' \
	  --netlist $(ECO121_NETLIST) --bench $(ECO121_BENCH) --expect pass \
	  --work $(ECO121_DIR)/checks/status_1_2_1

# ----------------------------------------------------------------------------
# Release 1.2's reports, views and hand-off set on release 1.2.1's files
# ----------------------------------------------------------------------------
eco121-margins: $(ECO121_DEF)
	$(ECO121_MAKE) margins

eco121-views: $(ECO121_DEF)
	$(ECO121_MAKE) views

eco121-handoff: $(ECO121_DEF) $(ECO121_GDS)
	$(ECO121_MAKE) handoff

.PHONY: eco121-clock-report eco121-clock-slew

eco121-clock-report: $(ECO121_DEF)
	$(ECO121_MAKE) clock-report

eco121-clock-slew: $(ECO121_DEF)
	$(ECO121_MAKE) clock-slew

# Copies release 1.2.1's hand-off abstract and models into views/eco121,
# which its sign-off compares with the ones that make eco121-handoff builds
.PHONY: eco121-views-commit
eco121-views-commit: eco121-handoff
	$(ECO121_MAKE) views-commit COMMITTED_VIEWS=views/eco121
