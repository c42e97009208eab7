# ============================================================================
# verify.mk  Coverage, four-state reset and scan shift rules
# ============================================================================
PYTHON         ?= python3
FLOW_BUILD     ?= build/flow
VERIFY_BUILD   ?= build/verify
VERIFY_THREADS ?= 4
SCAN_STAGE     ?= 6_final

.PHONY: coverage reset-x scan-sim scan-sim-tile scan-sim-top scan-ports

# ============================================================================
# RTL coverage of the top-level bench at both levels
# ============================================================================
coverage:
	signoff run signoff/munising_miu.toml --only lock,design,bench,coverage -j $(VERIFY_THREADS) --out $(VERIFY_BUILD)/coverage_munising_miu
	signoff run signoff/miu_tile.toml --only lock,design,bench,coverage -j $(VERIFY_THREADS) --out $(VERIFY_BUILD)/coverage_miu_tile

# ============================================================================
# Reset from an all-X start
# ============================================================================
# RESET_X_FLAGS='--replace rtl/FILE=COPY' simulates a changed copy of one file.
RESET_X_FLAGS ?=

reset-x:
	$(PYTHON) scripts/sim_reset_x.py --out $(VERIFY_BUILD)/reset_x $(RESET_X_FLAGS)

# ============================================================================
# Scan shift through every chain of the stitched netlists
# ============================================================================
# SCAN_STAGE=4_1_cts runs on the netlists written right after stitching.
TILE_NETLIST := $(FLOW_BUILD)/miu_tile/$(SCAN_STAGE).v
TILE_CHAINS  := $(FLOW_BUILD)/miu_tile/4_1_cts.chains.txt
TOP_NETLIST  := $(FLOW_BUILD)/munising_miu/$(SCAN_STAGE).v
TOP_CHAINS   := $(FLOW_BUILD)/munising_miu/4_1_cts.chains.txt

scan-sim: scan-sim-tile scan-sim-top scan-ports

# The top times its scan ports for hold alone in func, which rests on the
# stitched netlist's structure (flow/sdc/munising_miu.sdc).
scan-ports:
	$(PYTHON) scripts/scan_ports.py $(FLOW_BUILD)/munising_miu/$(SCAN_STAGE).odb

scan-sim-tile:
	$(PYTHON) scripts/scan_shift_sim.py $(TILE_NETLIST) --top miu_tile --chains $(TILE_CHAINS) \
	  --out $(VERIFY_BUILD)/scan_miu_tile

scan-sim-top:
	$(PYTHON) scripts/scan_shift_sim.py $(TOP_NETLIST) $(TILE_NETLIST) --top munising_miu --chains $(TOP_CHAINS) \
	  --tile-chains $(TILE_CHAINS) --out $(VERIFY_BUILD)/scan_munising_miu
