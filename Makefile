# ============================================================================
# Makefile  Munising-MIU build, test and sign-off entry points
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all ci check model unit tile-bench hub-bench schedule cases bench mutants early signoff clean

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

# ============================================================================
# Sign-off command
# ============================================================================
SIGNOFF_CORES ?= 8

bench:
	signoff run signoff/munising_miu.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/munising_miu.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_munising_miu
	signoff run signoff/miu_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_miu_tile

# The tile is judged on the database that flow-ci placed; the top, which CI
# does not place, on its synthesized netlist.
early: flow-ci munising_miu-synth
	signoff run signoff/miu_tile.toml --early build/flow/miu_tile/3_1_place_global.odb -j $(SIGNOFF_CORES)
	signoff run signoff/munising_miu.toml --early build/flow/munising_miu/1_synth.v -j $(SIGNOFF_CORES)

-include flow/flow.mk

# ============================================================================
# Continuous integration
# ============================================================================
check: model schedule unit mutants early

ci:
	.ci/run

clean:
	rm -rf build/*
