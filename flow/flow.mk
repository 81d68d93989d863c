# ============================================================================
# flow.mk
# Floorplan through placement
# ============================================================================

LAYOUT_DIR     = build/layout
FLOW_THREADS   = 6
TIMING_MODES   = func mbist shift capture
PICTURE_EXE   ?= openroad

PLACED_ODB     = $(LAYOUT_DIR)/5_place.odb
PLACED_DEF     = $(LAYOUT_DIR)/5_place.def
PLACED_NETLIST = $(LAYOUT_DIR)/5_place.v
GLOBAL_NETLIST = $(LAYOUT_DIR)/3_global.v
FLOORPLAN_DEF  = $(LAYOUT_DIR)/2_pdn.def

export LAYOUT_DIR FLOW_THREADS

FLOW_COMMON = flow/common.tcl flow/settings.tcl
FLOW_SDC    = $(SDC_DIR)/func.sdc $(SDC_DIR)/common.tcl $(SDC_DIR)/grade.tcl

# One stage: the router runs flow/SCRIPT.tcl with a log of the given name
# beside the database, and any extra environment ahead of it.
define run_stage
mkdir -p $(LAYOUT_DIR)
NETLIST=$(SYNTH_NETLIST) $(3) $(PNR_EXE) -exit -log $(LAYOUT_DIR)/$(2).log flow/$(1).tcl \
  > /dev/null 2>&1 || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

.PHONY: floorplan pdn global-place scan spares place place-timing place-check \
        place-picture flow-ci

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
global-place: $(LAYOUT_DIR)/3_global.odb
scan: $(LAYOUT_DIR)/4_scan.odb
spares: $(LAYOUT_DIR)/4_spares.odb
place: $(PLACED_ODB)

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(SYNTH_NETLIST)
	$(call run_stage,floorplan,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_stage,pdn,pdn)

$(LAYOUT_DIR)/3_global.odb $(GLOBAL_NETLIST) &: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(LAYOUT_DIR)/2_pdn.odb
	$(call run_stage,global_place,global_place)

$(LAYOUT_DIR)/4_scan.odb: flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(LAYOUT_DIR)/3_global.odb
	$(call run_stage,scan,scan)

$(LAYOUT_DIR)/4_spares.odb: flow/spares.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/4_scan.odb
	$(call run_stage,spares,spares)

$(PLACED_ODB) $(PLACED_DEF) $(PLACED_NETLIST) &: flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(LAYOUT_DIR)/4_spares.odb
	$(call run_stage,place,place)

# ----------------------------------------------------------------------------
# Constraint checks of every mode
# ----------------------------------------------------------------------------
# CI runs the flow through global placement and holds every mode's
# constraints to the globally placed design.
flow-ci: $(foreach mode,$(TIMING_MODES),$(LAYOUT_DIR)/constraints_$(mode).ok)

$(LAYOUT_DIR)/constraints_%.ok: flow/constraints.tcl $(FLOW_COMMON) $(SDC_DIR)/%.sdc $(LAYOUT_DIR)/3_global.odb
	$(call run_stage,constraints,constraints_$*,MODE=$* STAGE=3_global)
	touch $@

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
place-timing: $(foreach mode,$(TIMING_MODES),$(LAYOUT_DIR)/timing_$(mode).rpt)

$(LAYOUT_DIR)/timing_%.rpt: flow/timing.tcl $(FLOW_COMMON) $(SDC_DIR)/%.sdc $(PLACED_ODB)
	$(call run_stage,timing,timing_$*,MODE=$*)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
place-check: $(PLACED_DEF) $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --chains $(LAYOUT_DIR)/scan_chains.txt --groups $(LAYOUT_DIR)/stagger_groups.txt \
	  --spares $(LAYOUT_DIR)/spares.rpt
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --chains $(LAYOUT_DIR)/scan_chains.txt --groups $(LAYOUT_DIR)/stagger_groups.txt --self-test

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
place-picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: flow/picture.tcl $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
	  $(PICTURE_EXE) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# The setup endpoints of func at SS within CLASSES_MARGIN of failing, by
# class, at placement (ideal clocks) and at global route
CLASSES_MARGIN    ?= 25
CLASSES_ENDPOINTS ?= 3000

.PHONY: path-classes

path-classes: $(LAYOUT_DIR)/path_classes_5_place.rpt

$(LAYOUT_DIR)/path_classes_5_place.rpt: flow/path_classes.tcl $(FLOW_COMMON) $(FLOW_SDC) $(PLACED_ODB)
	$(call run_stage,path_classes,path_classes_5_place,CLASSES_STAGE=5_place CLASSES_REPORT=$@ \
	  CLASSES_MARGIN=$(CLASSES_MARGIN) CLASSES_ENDPOINTS=$(CLASSES_ENDPOINTS))
