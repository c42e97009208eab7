# ============================================================================
# checks.mk  Specification checks that sign-off does not measure
# ============================================================================
# Run from the project's root, for example make -f scripts/checks.mk
# spec-checks. Each rule reads the final flow outputs unless its file
# variables are set. CORNER in a path stands for the corner name.

CHECKS_PYTHON  ?= python3
CHECKS_OUT     ?= build/checks
CHECKS_FLOW    ?= build/flow
CHECKS_THREADS ?= 4

TOP_DIR        ?= $(CHECKS_FLOW)/munising_miu
TILE_DIR       ?= $(CHECKS_FLOW)/miu_tile
TOP_NETLIST    ?= $(TOP_DIR)/6_final.v
TILE_NETLIST   ?= $(TILE_DIR)/6_final.v
TOP_SPEF       ?= $(TOP_DIR)/6_final_CORNER.spef
TILE_SPEF      ?= $(TILE_DIR)/6_final_CORNER.spef
TOP_START_ODB  ?= $(TOP_DIR)/2_1_floorplan.odb
TILE_START_ODB ?= $(TILE_DIR)/2_1_floorplan.odb
TOP_ODB        ?= $(TOP_DIR)/6_final.odb
TILE_ODB       ?= $(TILE_DIR)/6_final.odb
TILE_LIBERTY   ?= $(TILE_DIR)/miu_tile_CORNER.lib
TOP_GDS        ?= $(TOP_DIR)/6_final.gds
TILE_GDS       ?= $(TILE_DIR)/6_final.gds

checks_flat = --top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) \
              --top-spef $(TOP_SPEF) --tile-spef $(TILE_SPEF) --threads $(CHECKS_THREADS)

.PHONY: spec-checks flat-timing clock-tree utilization vt-share idle-power timing-views metal-spacing

# Every check runs even when an earlier one fails.
spec-checks:
	status=0; \
	for check in flat-timing clock-tree utilization vt-share idle-power timing-views metal-spacing; do \
	  $(MAKE) -f scripts/checks.mk $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------
flat-timing:
	$(CHECKS_PYTHON) scripts/sta_flat.py $(checks_flat) --corners SS FF --modes func shift \
	  --out $(CHECKS_OUT)/flat_timing

clock-tree:
	$(CHECKS_PYTHON) scripts/clock_latency.py $(checks_flat) --corners SS FF --out $(CHECKS_OUT)/clock_tree

# ----------------------------------------------------------------------------
# Utilization and threshold voltage
# ----------------------------------------------------------------------------
utilization:
	status=0; \
	$(CHECKS_PYTHON) scripts/util_density.py miu_tile $(TILE_START_ODB) $(TILE_ODB) || status=1; \
	$(CHECKS_PYTHON) scripts/util_density.py munising_miu $(TOP_START_ODB) $(TOP_ODB) || status=1; \
	exit $$status

vt-share:
	$(CHECKS_PYTHON) scripts/vt_share.py $(TILE_ODB) $(TOP_ODB)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
idle-power:
	$(CHECKS_PYTHON) scripts/power_idle.py --top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) \
	  --top-spef $(subst CORNER,TT,$(TOP_SPEF)) --tile-spef $(subst CORNER,TT,$(TILE_SPEF)) \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/idle_power

# ----------------------------------------------------------------------------
# Timing views of the tile and the top
# ----------------------------------------------------------------------------
# The top is timed on the tile's models and the SRAM's typical one. Both
# levels run even when the first fails.
timing-views:
	status=0; \
	$(CHECKS_PYTHON) scripts/sta_model.py --cell miu_tile --netlist $(TILE_NETLIST) --spef $(TILE_SPEF) \
	  --liberty $(TILE_LIBERTY) --corners SS TT FF --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_OUT)/timing_views/miu_tile || status=1; \
	$(CHECKS_PYTHON) scripts/sta_model.py --cell munising_miu --netlist $(TOP_NETLIST) --spef $(TOP_SPEF) \
	  --liberty $(TOP_DIR)/munising_miu_CORNER.lib --tile-liberty $(TILE_LIBERTY) \
	  --sram-liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
	  --corners SS TT FF --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/timing_views/munising_miu || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Metal spacing over the whole layout
# ----------------------------------------------------------------------------
# Sign-off's deck runs on a share of a large die's windows. Both levels run
# even when the first fails.
metal-spacing:
	status=0; \
	$(CHECKS_PYTHON) scripts/metal_spacing.py $(TILE_GDS) miu_tile --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_OUT)/metal_spacing/miu_tile || status=1; \
	$(CHECKS_PYTHON) scripts/metal_spacing.py $(TOP_GDS) munising_miu --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_OUT)/metal_spacing/munising_miu || status=1; \
	exit $$status
