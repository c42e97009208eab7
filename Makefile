# ============================================================================
# Makefile  Munising-MIU build, test and sign-off entry points
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all test ci model unit schedule cases bench mutants early signoff clean

all: bench

# ============================================================================
# Model and unit tests
# ============================================================================
model:
	$(PYTHON) -m model.test_model

unit:
	$(PYTHON) tests/unit/run.py

schedule:
	$(PYTHON) -m model.schedule --check

cases:
	$(PYTHON) tests/make_cases.py

# ============================================================================
# Sign-off command
# ============================================================================
bench:
	signoff run signoff/munising_miu.toml --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk

# ============================================================================
# Continuous integration
# ============================================================================
test ci:
	.ci/run

clean:
	rm -rf build/*
