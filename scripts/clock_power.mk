# ============================================================================
# clock_power.mk
# Clock network power by tree section
# ============================================================================

CLOCK_POWER_DIR      ?= build/clock_power
CLOCK_POWER_ODB      ?= $(FINAL_DIR)/$(TOP).odb
CLOCK_POWER_DEF      ?=
CLOCK_POWER_SPEF     ?= $(FINAL_DIR)/$(TOP).spef
CLOCK_POWER_ESTIMATE ?= placement
CLOCK_POWER_FULL_VCD ?= $(CHECKS_DIR)/power/full_load.vcd
CLOCK_POWER_IDLE_VCD ?= $(CHECKS_DIR)/power/idle.vcd
CLOCK_POWER_LABEL    ?= final database
CLOCK_POWER_THREADS  ?= 4

# A DEF, when given, is read in place of the database. Without a SPEF the
# wires are estimated from placement, or from the global routes with
# CLOCK_POWER_ESTIMATE=global_routing. The database files are no
# prerequisites, so that the target never rebuilds a layout stage.
CLOCK_POWER_ARGS = --router '$(PNR_EXE)' --platform $(PLATFORM_DIR) --threads $(CLOCK_POWER_THREADS) \
                   $(if $(CLOCK_POWER_DEF),--def $(CLOCK_POWER_DEF),--odb $(CLOCK_POWER_ODB)) \
                   $(if $(CLOCK_POWER_SPEF),--spef $(CLOCK_POWER_SPEF),--estimate $(CLOCK_POWER_ESTIMATE)) \
                   --full-load-vcd $(CLOCK_POWER_FULL_VCD) --idle-vcd $(CLOCK_POWER_IDLE_VCD) \
                   --label '$(CLOCK_POWER_LABEL)'

.PHONY: clock-power clock-power-selftest

clock-power:
	python3 scripts/clock_power.py $(CLOCK_POWER_ARGS) --out $(CLOCK_POWER_DIR)

# Stagger gates that match no instance, a missing clock port and dumps of
# another scope must each fail the measurement
clock-power-selftest:
	python3 scripts/clock_power.py --selftest $(CLOCK_POWER_ARGS) --out $(CLOCK_POWER_DIR)
