# ============================================================================
# route.mk
# Clock tree through routing, final files and views
# ============================================================================

ROUTE_DIR     = build/route
FINAL_DIR     = build/final
VIEWS_DIR     = build/views
ROUTE_THREADS = 8
ROUTE_HOOKS   = tools/hooks
LAYOUT_DIR   ?= build/layout
PLACED_ODB   ?= $(LAYOUT_DIR)/5_place.odb
ROUTE_FROM   ?= $(PLACED_ODB)
KLAYOUT_EXE  ?= klayout

# mbist has the constraints of func and is timed with it
ROUTE_MODES  ?= func shift capture

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------
# One file of each cell group and Vt, the oldest where the platform ships two
corner_libs = $(foreach vt,$(VT_TYPES), \
                $(foreach group,AO INVBUF OA SIMPLE, \
                  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)))) \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib))

ROUTE_SLOW_LIBS    = $(call corner_libs,SS)
ROUTE_FAST_LIBS    = $(call corner_libs,FF)
ROUTE_TYPICAL_LIBS = $(call corner_libs,TT)
ROUTE_MACRO_LIB    = $(LIB_DIR)/fakeram_256x64.lib

ROUTE_ENV = ROUTE_DIR=$(ROUTE_DIR) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) \
            ROUTE_HOOKS=$(ROUTE_HOOKS) ROUTE_MODES="$(ROUTE_MODES)" \
            LAYOUT_DIR=$(LAYOUT_DIR) PLACED_ODB=$(ROUTE_FROM) FLOW_THREADS=$(ROUTE_THREADS) \
            SLOW_LIBS="$(ROUTE_SLOW_LIBS)" FAST_LIBS="$(ROUTE_FAST_LIBS)" \
            TYPICAL_LIBS="$(ROUTE_TYPICAL_LIBS)" MACRO_LIB="$(ROUTE_MACRO_LIB)"

# The router runs flow/SCRIPT.tcl with a log of the given name in ROUTE_DIR
define route_stage
@echo "layout: $(2), log in $(ROUTE_DIR)/$(2).log"
@mkdir -p $(ROUTE_DIR)
@$(ROUTE_ENV) $(3) $(PNR_EXE) -exit -log $(ROUTE_DIR)/$(2).log flow/$(1).tcl \
  > /dev/null 2>&1 || { tail -20 $(ROUTE_DIR)/$(2).log; exit 1; }
endef

ROUTE_SCRIPTS = flow/common.tcl flow/settings.tcl
ROUTE_SDC     = $(wildcard $(SDC_DIR)/*.sdc) $(SDC_DIR)/common.tcl $(SDC_DIR)/grade.tcl

FINAL_DEF     = $(FINAL_DIR)/$(TOP).def
FINAL_GDS     = $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST = $(FINAL_DIR)/$(TOP).v
VIEW_CORNERS  = slow fast typical

# Scan shift and capture get models at the slow and fast corners
VIEW_MODES        = func shift capture
VIEW_TEST_CORNERS = slow fast
VIEW_NAMES        = $(VIEW_CORNERS) \
                    $(foreach mode,$(filter-out func,$(VIEW_MODES)), \
                      $(foreach corner,$(VIEW_TEST_CORNERS),$(mode)_$(corner)))

# Mode and corner of a view name, such as slow or shift_fast
view_mode   = $(if $(word 2,$(subst _, ,$(1))),$(firstword $(subst _, ,$(1))),func)
view_corner = $(lastword $(subst _, ,$(1)))

.PHONY: cts repair global-route detail-route finish gds views eco

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
cts: $(ROUTE_DIR)/6_cts.odb
repair: $(ROUTE_DIR)/7_repair.odb
global-route: $(ROUTE_DIR)/8_global_route.odb
detail-route: $(ROUTE_DIR)/9_detail_route.odb
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(ROUTE_DIR)/6_cts.odb: flow/cts.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(ROUTE_FROM)
	$(call route_stage,cts,cts)

$(ROUTE_DIR)/7_repair.odb: flow/post_cts.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(ROUTE_DIR)/6_cts.odb
	$(call route_stage,post_cts,post_cts)

$(ROUTE_DIR)/8_global_route.odb: flow/global_route.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(ROUTE_DIR)/7_repair.odb
	$(call route_stage,global_route,global_route)

$(ROUTE_DIR)/9_detail_route.odb: flow/detail_route.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(ROUTE_DIR)/8_global_route.odb
	$(call route_stage,detail_route,detail_route)

$(FINAL_DEF) $(FINAL_NETLIST) &: flow/finish.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(ROUTE_DIR)/9_detail_route.odb
	@mkdir -p $(FINAL_DIR)
	$(call route_stage,finish,finish)

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------
define gds_merge
@echo "gds: $(FINAL_GDS), log in $(ROUTE_DIR)/gds.log"
@$(KLAYOUT_EXE) -zz -r flow/gds.py -rd in_def=$(FINAL_DEF) -rd out_gds=$(FINAL_GDS) \
  -rd platform=$(PLATFORM_DIR) -rd top=$(TOP) > $(ROUTE_DIR)/gds.log 2>&1 \
  || { tail -20 $(ROUTE_DIR)/gds.log; exit 1; }
endef

$(FINAL_GDS): flow/gds.py $(FINAL_DEF)
	$(gds_merge)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each mode and corner's Liberty view is written in a session of its own,
# because a session with several corners loaded gives every view the slow
# clock-to-output times.
views: $(foreach name,$(VIEW_NAMES),$(VIEWS_DIR)/$(TOP)_$(name).lib) $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_slow.lib

$(VIEWS_DIR)/$(TOP)_%.lib: flow/views.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(FINAL_DEF)
	@mkdir -p $(VIEWS_DIR)
	$(call route_stage,views,views_$*,VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*))

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# A round of edits on the routed database. Fill, the final files and the
# GDS are then written again from its result.
# Hold is mended in a session of the fast corner and setup and slew in one of
# the slow corner, each round finished and extracted before the next.
eco: $(FINAL_DEF)
	$(call route_stage,eco,eco_hold,ECO_CORNERS=fast ECO_EDITS=hold)
	$(call route_stage,finish,finish_eco_hold,FINISH_FROM=$(ROUTE_DIR)/10_eco.odb)
	$(call route_stage,eco,eco_setup,ECO_CORNERS=slow ECO_EDITS="setup design")
	$(call route_stage,finish,finish_eco,FINISH_FROM=$(ROUTE_DIR)/10_eco.odb)
	$(gds_merge)

# ----------------------------------------------------------------------------
# Clock tree and margin reports
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own, as for the views, since the
# delays of several loaded corners mix. Both read the final database and its
# extracted parasitics.
CLOCK_REPORT_DIR  ?= $(ROUTE_DIR)
MARGIN_REPORT_DIR ?= $(ROUTE_DIR)
REPORT_CORNERS     = slow typical fast
FINAL_ODB         ?= $(FINAL_DIR)/$(TOP).odb
FINAL_SPEF        ?= $(FINAL_DIR)/$(TOP).spef

.PHONY: clock-report margins

clock-report: $(foreach corner,$(REPORT_CORNERS),$(CLOCK_REPORT_DIR)/clock_tree_$(corner).rpt)
	cat $(foreach corner,$(REPORT_CORNERS),$(CLOCK_REPORT_DIR)/clock_tree_$(corner).summary) \
	  > $(CLOCK_REPORT_DIR)/clock_tree.summary

$(CLOCK_REPORT_DIR)/clock_tree_%.rpt: flow/clock_report.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(FINAL_ODB) $(FINAL_SPEF)
	$(call route_stage,clock_report,clock_report_$*,CLOCK_CORNER=$* CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR))

# ----------------------------------------------------------------------------
# Clock tree pin slew
# ----------------------------------------------------------------------------
# Every pin of the tree, sinks included, against the constraints' clock path
# limit in every mode, one corner a session. A corner over the limit fails.
CLOCK_SLEW_DIR   ?= $(ROUTE_DIR)/clock_slew
CLOCK_SLEW_MODES  = func mbist shift capture

.PHONY: clock-slew clock-selftest

clock-slew: $(foreach corner,$(REPORT_CORNERS),$(CLOCK_SLEW_DIR)/clock_slew_$(corner).ok)
	cat $(foreach corner,$(REPORT_CORNERS),$(CLOCK_SLEW_DIR)/clock_slew_$(corner).summary) \
	  > $(CLOCK_SLEW_DIR)/clock_slew.summary

$(CLOCK_SLEW_DIR)/clock_slew_%.ok: flow/clock_slew.tcl flow/clock_tree.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) \
                                   $(FINAL_ODB) $(FINAL_SPEF)
	@mkdir -p $(CLOCK_SLEW_DIR)
	$(call route_stage,clock_slew,clock_slew_$*,CLOCK_SLEW_CORNER=$* CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR) \
	  CLOCK_SLEW_MODES="$(CLOCK_SLEW_MODES)")
	touch $@

# The clock report and the slew check, each seen to fail on spoiled copies
# of the final database, its parasitics and its constraints
clock-selftest: $(FINAL_ODB) $(FINAL_SPEF)
	@python3 scripts/clock_selftest.py --router '$(PNR_EXE)' --final-dir $(FINAL_DIR) --top $(TOP) \
	  --out $(ROUTE_DIR)/clock_selftest --env $(ROUTE_ENV)

# ----------------------------------------------------------------------------
# Port tables of the documents
# ----------------------------------------------------------------------------
# The worst port paths of func at SS on the final database, written into the
# tables of the specification and the integration notes under the run's name
PORT_TABLES_RUN ?= make port-tables
PORT_TABLES_DOCS = doc/specification.rst doc/integration.rst

.PHONY: port-tables

port-tables: $(ROUTE_DIR)/port_rows.csv
	python3 scripts/port_tables.py --rows $< --run "$(PORT_TABLES_RUN)" --docs $(PORT_TABLES_DOCS)

$(ROUTE_DIR)/port_rows.csv: flow/port_tables.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(FINAL_ODB) $(FINAL_SPEF)
	$(call route_stage,port_tables,port_tables,PORT_TABLES_ROWS=$@)

margins: $(foreach corner,$(REPORT_CORNERS),$(MARGIN_REPORT_DIR)/margins_$(corner).rpt)
	cat $^ > $(MARGIN_REPORT_DIR)/margins.rpt

$(MARGIN_REPORT_DIR)/margins_%.rpt: flow/margins.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(FINAL_ODB) $(FINAL_SPEF)
	$(call route_stage,margins,margins_$*,MARGIN_CORNER=$* MARGIN_REPORT_DIR=$(MARGIN_REPORT_DIR))

# ----------------------------------------------------------------------------
# Path classes on the global route
# ----------------------------------------------------------------------------
.PHONY: path-classes-route

path-classes-route: $(ROUTE_DIR)/path_classes_8_global_route.rpt

$(ROUTE_DIR)/path_classes_8_global_route.rpt: flow/path_classes.tcl $(ROUTE_SCRIPTS) $(ROUTE_SDC) $(ROUTE_DIR)/8_global_route.odb
	$(call route_stage,path_classes,path_classes_8_global_route,CLASSES_STAGE=8_global_route CLASSES_REPORT=$@ \
	  CLASSES_MARGIN=$(CLASSES_MARGIN) CLASSES_ENDPOINTS=$(CLASSES_ENDPOINTS))
