# ============================================================================
# Makefile
# Build targets of lovebug_rxu
# ============================================================================

TOP           = lovebug_rxu
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
SDC_DIR       = constraints
SIGNOFF_CONFIG = signoff/lovebug_rxu_1g2.toml

export PLATFORM_DIR SDC_DIR

# ----------------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------------
VT_TYPES       = LVT RVT SLVT
SLOW_LIBS      = $(foreach vt,$(VT_TYPES),$(sort $(wildcard $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                   AO_$(vt)_SS_*.lib.gz INVBUF_$(vt)_SS_*.lib.gz OA_$(vt)_SS_*.lib.gz \
                   SIMPLE_$(vt)_SS_*.lib.gz SEQ_$(vt)_SS_*.lib))))
SLOW_MACRO_LIB = $(LIB_DIR)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# PRESORT_RUN=N builds a copy of rxu_pkg with that run length, in a folder of
# its own, and leaves the committed package alone.
PRESORT_RUN ?=

ifeq ($(PRESORT_RUN),)
SYNTH_DIR = build/synth
PACKAGE   = rtl/rxu_pkg.sv
else
SYNTH_DIR = build/synth/presort_$(PRESORT_RUN)
PACKAGE   = $(SYNTH_DIR)/rxu_pkg.sv
endif

RTL_FILES     = $(PACKAGE) $(filter-out rtl/rxu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LINT_MODELS   = sim/fakeram_256x64.sv
SDC_FILES     = $(wildcard $(SDC_DIR)/*.sdc) $(SDC_DIR)/common.tcl $(SDC_DIR)/grade.tcl
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk
include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/scan_enable.mk
-include scripts/clock_power.mk

.PHONY: lint synth eq-synth eq-place bench-sources

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# The bench is the locked copy in tb/ with the patches below applied to a
# copy in build/bench/src, so tb/ stays equal to the locked file. The status
# patch is release 1.2.1's; the grade patch only adds checks. The block status
# patch adds checks of BLOCK_CYCLES, of ABORTED around core resets and of the
# waiting window.
BENCH_SRC     = build/bench/src
BENCH_PATCHES = patches/status_tb.patch patches/grade_tb.patch patches/block_status_tb.patch
BENCH_FILE    = $(BENCH_SRC)/tb/lovebug_rxu_tb.sv

bench-sources: $(BENCH_FILE)

$(BENCH_FILE): tb/lovebug_rxu_tb.sv $(BENCH_PATCHES)
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)/tb
	cp tb/lovebug_rxu_tb.sv $(BENCH_SRC)/tb/
	for patch in $(BENCH_PATCHES); do \
	  patch -d $(BENCH_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	$(LINT_CMD)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	$(SYNTH_CMD)

build/synth/presort_%/rxu_pkg.sv: rtl/rxu_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/(localparam int PRESORT_RUN += )[0-9]+;/\1$*;/' $< > $@
	grep -Eq 'PRESORT_RUN += $*;' $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
eq-synth: $(SYNTH_NETLIST)
	$(EQUIV_SYNTH_CMD)

eq-place: $(PLACED_NETLIST)
	$(EQUIV_PLACE_CMD)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Prerequisites of the long targets
# ----------------------------------------------------------------------------
# Each long target first checks every program, environment variable and
# Python module that it uses, and stops within seconds naming what is missing.
PREREQ_SCAN     = --scan scripts --scan flow --scan tb/scan --scan model
PREREQ_KIT      = --variable FLOW_HOME --file $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                  --file $(LIB_DIR)/fakeram_256x64.lib
PREREQ_HANDOFF  = --program python3 --program git --program $(PNR_EXE) --program $(SIM_EXE) \
                  $(PREREQ_KIT) $(PREREQ_SCAN)
PREREQ_SIGNOFF  = $(PREREQ_HANDOFF) --program make --program $(SYNTH_EXE) --program $(PICTURE_EXE) \
                  --program $(KLAYOUT_EXE) --program $(LINT_EXE) --program signoff --program patch

.PHONY: prerequisites prerequisites-handoff prerequisites-selftest
prerequisites:
	@python3 scripts/prerequisites.py --target "make signoff" $(PREREQ_SIGNOFF)

prerequisites-handoff:
	@python3 scripts/prerequisites.py --target "make handoff" $(PREREQ_HANDOFF)

prerequisites-selftest:
	python3 scripts/prerequisites.py --selftest --hide matplotlib --target "make signoff" $(PREREQ_SIGNOFF)

# ----------------------------------------------------------------------------
# Sign-off: rebuild to GDS, the sign-off command and the project checks
# ----------------------------------------------------------------------------
.PHONY: signoff final-picture
signoff:
	scripts/signoff.sh

# The full routed picture, and the floorplan picture of the README with the
# macros, the cell density, the spare groups and the dimmed grid
final-picture: doc/layout.png doc/floorplan.png

doc/floorplan.png: scripts/floorplan_picture.py $(FINAL_DEF)
	python3 scripts/floorplan_picture.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --width 480 \
	  --title "$(TOP): macros (blue), cell density (grey), spare groups (red)" --out $@

doc/layout.png: flow/picture.tcl $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=480 \
	  $(PICTURE_EXE) -no_init -no_splash -exit flow/picture.tcl > build/final/picture.log 2>&1 \
	  || { tail -20 build/final/picture.log; exit 1; }
