# ============================================================================
# handoff.mk  Hand-off views of the macro for the GPU integrator
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
handoff_top      = $(FLOW_BUILD)/munising_miu
handoff_tile     = $(FLOW_BUILD)/miu_tile
handoff_corners := SS TT FF
handoff_modes   := func shift
handoff_libs     = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(handoff_tile)/miu_tile_$(1).lib

# ----------------------------------------------------------------------------
# Timing models of the top
# ----------------------------------------------------------------------------
# The top is placed and routed on the tile's routed views, so its models
# time the tiles on those views too.
munising_miu-abstract: miu_tile-abstract

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
handoff_views := munising_miu.gds munising_miu.lef munising_miu.v miu_tile.v munising_miu_pins.csv \
                 $(foreach corner,$(handoff_corners),munising_miu_$(corner).lib) \
                 $(foreach corner,$(handoff_corners),munising_miu_$(corner).spef miu_tile_$(corner).spef) \
                 $(foreach mode,$(handoff_modes),munising_miu_$(mode).sdc)

handoff: munising_miu-gds munising_miu-abstract miu_tile-final
	mkdir -p $(HANDOFF_DIR)/log
	rm -f $(addprefix $(HANDOFF_DIR)/,$(handoff_views)) $(HANDOFF_DIR)/log/*

	cp $(handoff_top)/6_final.gds $(HANDOFF_DIR)/munising_miu.gds
	cp $(handoff_top)/munising_miu.lef $(HANDOFF_DIR)/munising_miu.lef
	cp $(handoff_top)/6_final.v $(HANDOFF_DIR)/munising_miu.v
	cp $(handoff_tile)/6_final.v $(HANDOFF_DIR)/miu_tile.v
	for corner in $(handoff_corners); do \
	  cp $(handoff_top)/munising_miu_$$corner.lib $(HANDOFF_DIR)/munising_miu_$$corner.lib && \
	  cp $(handoff_top)/6_final_$$corner.spef $(HANDOFF_DIR)/munising_miu_$$corner.spef && \
	  cp $(handoff_tile)/6_final_$$corner.spef $(HANDOFF_DIR)/miu_tile_$$corner.spef || exit 1; \
	done

# The SDC sources the sign-off command's arrival helper, which the integrator
# does not have. Each mode is therefore written out by openroad on the routed
# top, where every port delay names the register clock pin that it is counted
# from.
	for mode in $(handoff_modes); do \
	  printf '%s\n' 'source $(FLOW_DIR)/lib/platform.tcl' \
	                'read_db $(handoff_top)/6_final.odb' \
	                'read_spef $(handoff_top)/6_final_SS.spef' \
	                'set ::clock_tree_built 1' \
	                'source $(FLOW_DIR)/lib/design.tcl' \
	                "write_sdc -no_timestamp $(HANDOFF_DIR)/munising_miu_$$mode.sdc" | \
	  env $(call flow_common,munising_miu) 'FLOW_CORNERS=SS' 'FLOW_MACRO_LIBS_SS=$(call handoff_libs,SS)' \
	      "SIGNOFF_MODE=$$mode" openroad -exit -no_init -threads $(HANDOFF_THREADS) /dev/stdin \
	      > $(HANDOFF_DIR)/log/sdc_$$mode.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/log/sdc_$$mode.log; exit 1; }; \
	done

	python3 scripts/pin_map.py $(handoff_top)/6_final.odb $(HANDOFF_DIR)/munising_miu_pins.csv

.PHONY: handoff
