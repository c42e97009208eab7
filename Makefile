# ============================================================================
# Makefile  Munising-MIU build, test and sign-off entry points
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all ci check check-parts model unit tile-bench hub-bench schedule cases spacing-test bench mutants early signoff clean \
        signoff-miu_tile signoff-munising_miu own-checks floorplan-checks power-sources

all: bench

# ============================================================================
# Model and unit tests
# ============================================================================
model:
	$(PYTHON) -m model.test_model

unit:
	$(PYTHON) tests/unit/run.py

tile-bench:
	$(PYTHON) tests/tile/run_bench.py

hub-bench:
	$(PYTHON) tests/hub/run_hub_benches.py

schedule:
	$(PYTHON) -m model.schedule --check

cases:
	$(PYTHON) tests/make_cases.py

spacing-test:
	$(PYTHON) tests/layout/test_metal_spacing.py

# ============================================================================
# Sign-off command
# ============================================================================
SIGNOFF_CORES ?= 8

bench:
	signoff run signoff/munising_miu.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/munising_miu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_munising_miu
	signoff run signoff/miu_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_miu_tile

# The tile is judged on the database that flow-ci placed; the top, which CI
# does not place, on its synthesized netlist.
early: flow-ci munising_miu-synth
	signoff run signoff/miu_tile.toml --early build/flow/miu_tile/3_1_place_global.odb -j $(SIGNOFF_CORES)
	signoff run signoff/munising_miu.toml --early build/flow/munising_miu/1_synth.v -j $(SIGNOFF_CORES)

-include flow/flow.mk
include flow/handoff.mk
include tests/verify.mk
include scripts/checks.mk

# ============================================================================
# Full sign-off
# ============================================================================
# Rebuilds both levels to GDS, runs the sign-off command on each and then the
# project's own checks. Every part runs even when an earlier one fails, and
# make reports the failures at the end.
SIGNOFF_TILE_ODB := $(FLOW_BUILD)/miu_tile/6_final.odb
SIGNOFF_TOP_ODB  := $(FLOW_BUILD)/munising_miu/6_final.odb

signoff:
	$(MAKE) -k signoff-miu_tile signoff-munising_miu own-checks

signoff-miu_tile: miu_tile-gds miu_tile-abstract
	signoff run signoff/miu_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/miu_tile

signoff-munising_miu: munising_miu-gds
	signoff run signoff/munising_miu.toml -j $(SIGNOFF_CORES) --out build/signoff/munising_miu

own-checks: reset-x scan-sim spec-checks floorplan-checks

# The top's supply feed points for sign-off, from its power grid
power-sources: munising_miu-pdn
	MIU_ODB=$(FLOW_BUILD)/munising_miu/2_2_pdn.odb MIU_ODB_NAME="the top's power grid stage (2_2_pdn)" \
	  MIU_OUT=signoff/munising_miu.power.toml openroad -exit -no_init scripts/power_sources.tcl

# Every check runs even when an earlier one fails.
floorplan-checks: miu_tile-gds munising_miu-gds
	status=0; \
	python3 scripts/check_floorplan.py miu_tile $(SIGNOFF_TILE_ODB) || status=1; \
	python3 scripts/check_floorplan.py munising_miu $(SIGNOFF_TOP_ODB) || status=1; \
	python3 scripts/chain_pins.py $(SIGNOFF_TOP_ODB) $(FLOW_BUILD)/miu_tile/miu_tile.lef || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# The parts of the test command are independent, so they run side by side:
# the mutants' sign-off runs take 8 cores and the flow through global
# placement 4.
CHECK_JOBS ?= 4
check:
	$(MAKE) -j $(CHECK_JOBS) --output-sync=target check-parts

check-parts: model schedule unit tile-bench reset-x spacing-test mutants early

ci:
	.ci/run

clean:
	rm -rf build/*
