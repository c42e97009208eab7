# ============================================================================
# flow.mk  Physical flow targets for the tile, the top and miu_fma
# ============================================================================
# Targets are BLOCK-STAGE, for example miu_tile-place. Each stage runs only
# when the hash of its inputs and settings differs from its stamp.

FLOW_DIR     := flow
FLOW_BUILD   := build/flow
FLOW_THREADS ?= 4
# The thread counts are part of each stage's stamp, and the router's result
# depends on them: the signed-off tile (run 10) was routed on 8.
FLOW_ROUTE_THREADS ?= 8
FLOW_BLOCKS  := miu_fma miu_tile munising_miu
FLOW_STAGE   := python3 $(FLOW_DIR)/lib/stage.py
FLOW_ORFS    ?= $(FLOW_HOME)
FLOW_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_LIBRARY := $(FLOW_DIR)/lib/platform.tcl $(FLOW_DIR)/lib/design.tcl $(FLOW_DIR)/lib/report.tcl \
                $(FLOW_DIR)/lib/gate.tcl
FLOW_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

include $(FLOW_BLOCKS:%=$(FLOW_DIR)/%/config.mk)

# ----------------------------------------------------------------------------
# Settings handed to the tools
# ----------------------------------------------------------------------------
flow_common = 'FLOW_HOME=$(FLOW_ORFS)' 'FLOW_DIR=$(FLOW_DIR)' 'FLOW_OUT=$(FLOW_BUILD)/$(1)' \
              'FLOW_TOP=$($(1)_TOP)' 'FLOW_BLOCK_DIR=$(FLOW_DIR)/$(1)' 'FLOW_SDC=$($(1)_SDC)' \
              'FLOW_VT=$($(1)_VT)' 'FLOW_MACRO_LEFS=$($(1)_MACRO_LEFS)' \
              'FLOW_MACRO_LIBS_SS=$($(1)_MACRO_LIBS_SS)' 'FLOW_MACRO_LIBS_TT=$($(1)_MACRO_LIBS_TT)' \
              'FLOW_MACRO_LIBS_FF=$($(1)_MACRO_LIBS_FF)' 'SIGNOFF_MODE=func'

flow_synth = 'FLOW_HOME=$(FLOW_ORFS)' 'FLOW_OUT=$(FLOW_BUILD)/$(1)' 'FLOW_TOP=$($(1)_TOP)' \
             'FLOW_RTL=$($(1)_RTL)' 'FLOW_KEEP=$($(1)_KEEP)' 'FLOW_BLACKBOXES=$($(1)_BLACKBOXES)' \
             'FLOW_MACRO_LIBS=$($(1)_SYNTH_LIBS)' 'FLOW_SYNTH_VT=$($(1)_SYNTH_VT)' \
             'FLOW_ABC_SCRIPT=$(FLOW_DIR)/lib/abc_delay.script' 'FLOW_ABC_DELAY=$($(1)_ABC_DELAY)' \
             'FLOW_GATE_MIN=$($(1)_GATE_MIN)' 'FLOW_BOOTH=$($(1)_BOOTH)' \
             $(if $($(1)_MEMORY_FLOPS),'FLOW_MEMORY_FLOPS=$($(1)_MEMORY_FLOPS)')

# The platform's config.mk is an input of every stage, so a missing or
# changed platform stops or reruns the flow.
flow_run = $(FLOW_STAGE) --name $(1)-$(2) --stamp $(FLOW_BUILD)/$(1)/$(2).stamp \
           --log $(FLOW_BUILD)/$(1)/$(2).log --platform $(FLOW_ORFS)/platforms/asap7/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
%-synth:
	@mkdir -p $(FLOW_BUILD)/$*
	@$(call flow_run,$*,synth) \
	  --inputs $($*_RTL) $(FLOW_DIR)/lib/synth.tcl $(FLOW_DIR)/lib/abc_delay.script $($*_SYNTH_LIBS) \
	  --env $(call flow_synth,$*) \
	  --outputs $(FLOW_BUILD)/$*/1_synth.v \
	  -- yosys -c $(FLOW_DIR)/lib/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
%-floorplan: %-synth
	@$(call flow_run,$*,floorplan) \
	  --inputs $(FLOW_BUILD)/$*/1_synth.v $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/floorplan.tcl \
	           $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/$*/floorplan.tcl $(wildcard $(FLOW_DIR)/$*/straps.tcl) \
	           $($*_MACRO_LEFS) $($*_MACRO_LIBS_SS) \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS' 'FLOW_SCAN=$($*_SCAN)' \
	        'FLOW_SIGNAL_LAYERS=$($*_SIGNAL_LAYERS)' 'FLOW_CLOCK_LAYERS=$($*_CLOCK_LAYERS)' \
	        $(if $($*_MACRO_HALO),'FLOW_MACRO_HALO=$($*_MACRO_HALO)') \
	  --outputs $(FLOW_BUILD)/$*/2_1_floorplan.odb \
	  -- $(FLOW_OPENROAD) $(FLOW_DIR)/lib/floorplan.tcl

%-pdn: %-floorplan
	@$(call flow_run,$*,pdn) \
	  --inputs $(FLOW_BUILD)/$*/2_1_floorplan.odb $(FLOW_LIBRARY) $(FLOW_DIR)/lib/pdn.tcl $(FLOW_DIR)/$*/pdn.tcl \
	           $(wildcard $(FLOW_DIR)/$*/straps.tcl) \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS' \
	  --outputs $(FLOW_BUILD)/$*/2_2_pdn.odb \
	  -- $(FLOW_OPENROAD) $(FLOW_DIR)/lib/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
%-place_global: %-pdn
	@$(call flow_run,$*,place_global) \
	  --inputs $(FLOW_BUILD)/$*/2_2_pdn.odb $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/place_global.tcl \
	           $(wildcard $(FLOW_DIR)/$*/place.tcl) \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS' 'FLOW_PLACE_DENSITY=$($*_PLACE_DENSITY)' \
	        'FLOW_ROUTABILITY=$($*_ROUTABILITY)' \
	  --outputs $(FLOW_BUILD)/$*/3_1_place_global.odb \
	  -- $(FLOW_OPENROAD) $(FLOW_DIR)/lib/place_global.tcl

%-place_resize: %-place_global
	@$(call flow_run,$*,place_resize) \
	  --inputs $(FLOW_BUILD)/$*/3_1_place_global.odb $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/place_resize.tcl \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS' 'FLOW_MAX_UTIL=$($*_MAX_UTIL)' \
	  --outputs $(FLOW_BUILD)/$*/3_2_place_resized.odb \
	  -- $(FLOW_OPENROAD) $(FLOW_DIR)/lib/place_resize.tcl

%-place: %-place_resize
	@$(call flow_run,$*,place) \
	  --inputs $(FLOW_BUILD)/$*/3_2_place_resized.odb $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/place_detail.tcl \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS' 'FLOW_MAX_UTIL=$($*_MAX_UTIL)' \
	  --outputs $(FLOW_BUILD)/$*/3_3_place.odb \
	  -- $(FLOW_OPENROAD) $(FLOW_DIR)/lib/place_detail.tcl

# ----------------------------------------------------------------------------
# Clock tree and scan chains
# ----------------------------------------------------------------------------
# From the tree on, repair sees the slow and the fast corner together.
%-cts: %-place
	@$(call flow_run,$*,cts) \
	  --inputs $(FLOW_BUILD)/$*/3_3_place.odb $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/cts.tcl \
	           $(FLOW_DIR)/lib/scan_stitch.tcl $(FLOW_DIR)/lib/legalize.tcl \
	           $(if $($*_CTS_TRUNK),$(FLOW_DIR)/lib/clock_trunk.tcl) \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS FF' 'FLOW_MAX_UTIL=$($*_MAX_UTIL)' \
	        'FLOW_HOLD_MARGIN=$($*_HOLD_MARGIN)' $(if $($*_CTS_GATES),'FLOW_CTS_GATES=$($*_CTS_GATES)') \
	        $(if $($*_CTS_TRUNK),'FLOW_CTS_TRUNK=$($*_CTS_TRUNK)') \
	  --outputs $(FLOW_BUILD)/$*/4_1_cts.odb $(FLOW_BUILD)/$*/4_1_cts.v \
	  -- $(FLOW_OPENROAD) $(FLOW_DIR)/lib/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
%-route_global: %-cts
	@$(call flow_run,$*,route_global) \
	  --inputs $(FLOW_BUILD)/$*/4_1_cts.odb $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/route_global.tcl \
	           $(FLOW_DIR)/lib/legalize.tcl $(wildcard $(FLOW_DIR)/$*/route_global.tcl) \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS FF' 'FLOW_MAX_UTIL=$($*_MAX_UTIL)' \
	        'FLOW_HOLD_MARGIN=$($*_HOLD_MARGIN)' 'FLOW_TOP_LAYER=$($*_TOP_LAYER)' \
	        $(if $($*_GRT_ITERATIONS),'FLOW_GRT_ITERATIONS=$($*_GRT_ITERATIONS)') \
	        $(if $($*_GRT_NO_NDR),'FLOW_GRT_NO_NDR=$($*_GRT_NO_NDR)') \
	        $(if $($*_GRT_REPAIR),'FLOW_GRT_REPAIR=$($*_GRT_REPAIR)') \
	        $(if $($*_GRT_SLEW_MARGIN),'FLOW_GRT_SLEW_MARGIN=$($*_GRT_SLEW_MARGIN)') \
	        $(if $($*_GRT_SETUP_MARGIN),'FLOW_GRT_SETUP_MARGIN=$($*_GRT_SETUP_MARGIN)') \
	  --outputs $(FLOW_BUILD)/$*/5_1_grt.odb $(FLOW_BUILD)/$*/5_1_grt.guide \
	  -- $(FLOW_OPENROAD) $(FLOW_DIR)/lib/route_global.tcl

%-route: %-route_global
	@$(call flow_run,$*,route) \
	  --inputs $(FLOW_BUILD)/$*/5_1_grt.odb $(FLOW_BUILD)/$*/5_1_grt.guide $($*_SDC) $(FLOW_LIBRARY) \
	           $(FLOW_DIR)/lib/route_detail.tcl \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS' \
	        $(if $($*_DRT_ITERATIONS),'FLOW_DRT_ITERATIONS=$($*_DRT_ITERATIONS)') \
	  --outputs $(FLOW_BUILD)/$*/5_2_route.odb \
	  -- openroad -exit -no_init -threads $(or $($*_ROUTE_THREADS),$(FLOW_ROUTE_THREADS)) $(FLOW_DIR)/lib/route_detail.tcl

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Repair on extracted parasitics in both modes, then an incremental route of
# the nets whose pins changed and of those that the route stage's violations
# name, in BLOCK_ECO_ROUNDS rounds (default 1), each on the last one's routed
# database.
%-eco: %-route
	@$(call flow_run,$*,eco) \
	  --inputs $(FLOW_BUILD)/$*/5_2_route.odb $(FLOW_BUILD)/$*/5_2_route.drc.rpt $($*_SDC) $(FLOW_LIBRARY) \
	           $(FLOW_DIR)/lib/eco.tcl $(FLOW_DIR)/lib/legalize.tcl $(wildcard $(FLOW_DIR)/$*/eco.tcl) \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS TT FF' 'FLOW_MAX_UTIL=$($*_MAX_UTIL)' \
	        'FLOW_HOLD_MARGIN=$($*_HOLD_MARGIN)' \
	        $(if $($*_DRT_ITERATIONS),'FLOW_DRT_ITERATIONS=$($*_DRT_ITERATIONS)') \
	        $(if $($*_ECO),'FLOW_ECO=$($*_ECO)') \
	        $(if $($*_ECO_ROUNDS),'FLOW_ECO_ROUNDS=$($*_ECO_ROUNDS)') \
	  --outputs $(FLOW_BUILD)/$*/5_3_eco.odb \
	  -- openroad -exit -no_init -threads $(or $($*_ROUTE_THREADS),$(FLOW_ROUTE_THREADS)) $(FLOW_DIR)/lib/eco.tcl

# ----------------------------------------------------------------------------
# Fill, extraction and stream out
# ----------------------------------------------------------------------------
# A level routed on early views of its macros takes their final views here.
%-views: %-eco
	@$(call flow_run,$*,views) \
	  --inputs $(FLOW_BUILD)/$*/5_3_eco.odb $(FLOW_DIR)/lib/platform.tcl $(FLOW_DIR)/lib/views.tcl \
	           $($*_FINAL_MACRO_LEFS) \
	  --env $(call flow_common,$*) 'FLOW_CORNERS=SS' 'FLOW_FINAL_MACRO_LEFS=$($*_FINAL_MACRO_LEFS)' \
	  --outputs $(FLOW_BUILD)/$*/5_4_views.odb \
	  -- sh -c 'FLOW_VIEWS_STEP=def $(FLOW_OPENROAD) $(FLOW_DIR)/lib/views.tcl && \
	            FLOW_VIEWS_STEP=db $(FLOW_OPENROAD) $(FLOW_DIR)/lib/views.tcl'

flow_final_views = 'FLOW_MACRO_LEFS=$(or $($(1)_FINAL_MACRO_LEFS),$($(1)_MACRO_LEFS))' \
                   'FLOW_MACRO_LIBS_SS=$(or $($(1)_FINAL_MACRO_LIBS_SS),$($(1)_MACRO_LIBS_SS))'

%-final: %-views
	@$(call flow_run,$*,final) \
	  --inputs $(FLOW_BUILD)/$*/5_4_views.odb $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/final.tcl \
	           $($*_FINAL_MACRO_LIBS_SS) \
	  --env $(call flow_common,$*) $(call flow_final_views,$*) 'FLOW_CORNERS=SS' \
	  --outputs $(FLOW_BUILD)/$*/6_final.odb $(FLOW_BUILD)/$*/6_final.def $(FLOW_BUILD)/$*/6_final.v \
	            $(foreach corner,SS TT FF,$(FLOW_BUILD)/$*/6_final_$(corner).spef) \
	  -- $(FLOW_OPENROAD) $(FLOW_DIR)/lib/final.tcl

# The platform's cells are streamed from its GDS, a tile from its own. The
# SRAM views have no layout, so their cells are allowed to stay empty.
# KLayout reads every LEF beside the DEF unless told not to, and the tile's
# folder holds two abstracts of the same macro (early and routed).
FLOW_CELL_GDS = $(foreach vt,$($(1)_VT),$(FLOW_ORFS)/platforms/asap7/gds/asap7sc7p5t_28_$(subst LVT,L,$(subst SLVT,SL,$(subst RVT,R,$(vt))))_220121a.gds)
FLOW_CELL_LEFS = $(foreach vt,$($(1)_VT),$(FLOW_ORFS)/platforms/asap7/lef/asap7sc7p5t_28_$(subst LVT,L,$(subst SLVT,SL,$(subst RVT,R,$(vt))))_1x_220121a.lef)

%-gds: %-final
	@$(call flow_run,$*,gds) \
	  --inputs $(FLOW_BUILD)/$*/6_final.def $(call FLOW_CELL_GDS,$*) $($*_MACRO_GDS) \
	  --env 'FLOW_TOP=$($*_TOP)' 'GDS_ALLOW_EMPTY=fakeram.*' \
	  --outputs $(FLOW_BUILD)/$*/6_final.gds \
	  -- sh -c '$(FLOW_PICTURE_PYTHON) $(FLOW_ORFS)/util/generate_klayout_tech.py \
	              --template $(FLOW_ORFS)/platforms/asap7/KLayout/asap7.lyt \
	              --output $(FLOW_BUILD)/$*/klayout.lyt \
	              --lef-files $(FLOW_ORFS)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	                          $(call FLOW_CELL_LEFS,$*) $(or $($*_FINAL_MACRO_LEFS),$($*_MACRO_LEFS)) \
	              --reference-dir $(FLOW_BUILD)/$* && \
	            sed -i "s#<lefdef>#<lefdef><read-lef-with-def>false</read-lef-with-def>#" $(FLOW_BUILD)/$*/klayout.lyt && \
	            klayout -zz -rd design_name=$($*_TOP) -rd in_def=$(FLOW_BUILD)/$*/6_final.def \
	              -rd in_files="$(call FLOW_CELL_GDS,$*) $($*_MACRO_GDS)" -rd seal_file= \
	              -rd out_file=$(FLOW_BUILD)/$*/6_final.gds -rd tech_file=$(FLOW_BUILD)/$*/klayout.lyt \
	              -rd layer_map= \
	              -r $(FLOW_ORFS)/util/def2stream.py'

# ----------------------------------------------------------------------------
# Abstract for the level above
# ----------------------------------------------------------------------------
# One openroad session per corner, so that no model mixes corners. The views
# come from the routed block and its extracted parasitics.
%-abstract: %-final
	@$(call flow_run,$*,abstract) \
	  --inputs $(FLOW_BUILD)/$*/6_final.odb $(foreach corner,SS TT FF,$(FLOW_BUILD)/$*/6_final_$(corner).spef) \
	           $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/abstract.tcl \
	  --env $(call flow_common,$*) 'FLOW_ABSTRACT_SOURCE=6_final' \
	  --outputs $(FLOW_BUILD)/$*/$($*_TOP).lef $(foreach corner,SS TT FF,$(FLOW_BUILD)/$*/$($*_TOP)_$(corner).lib) \
	  -- sh -c 'for corner in SS TT FF; do FLOW_CORNERS=$$corner $(FLOW_OPENROAD) $(FLOW_DIR)/lib/abstract.tcl || exit 1; done'

# The early views come from the block after its clock tree, with parasitics
# estimated from placement, so that the level above is built while the block
# routes. Pins and outline are fixed at the floorplan, so the early and the
# routed abstract differ only in timing; the level above is judged at
# sign-off on the routed views.
%-abstract_early: %-cts
	@$(call flow_run,$*,abstract_early) \
	  --inputs $(FLOW_BUILD)/$*/4_1_cts.odb $($*_SDC) $(FLOW_LIBRARY) $(FLOW_DIR)/lib/abstract.tcl \
	  --env $(call flow_common,$*) 'FLOW_ABSTRACT_SOURCE=4_1_cts' 'FLOW_ABSTRACT_NAME=$($*_TOP)_early' \
	  --outputs $(FLOW_BUILD)/$*/$($*_TOP)_early.lef $(foreach corner,SS TT FF,$(FLOW_BUILD)/$*/$($*_TOP)_early_$(corner).lib) \
	  -- sh -c 'for corner in SS TT FF; do FLOW_CORNERS=$$corner $(FLOW_OPENROAD) $(FLOW_DIR)/lib/abstract.tcl || exit 1; done'

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The top is placed and routed on the tile's routed views.
munising_miu-floorplan: miu_tile-abstract
munising_miu-views: miu_tile-abstract
munising_miu-gds: miu_tile-gds miu_tile-abstract

flow: munising_miu-gds

# CI takes the tile through global placement, whose stages stop on a failed
# gate, and then holds the database to the floorplan and scan targets.
flow-ci: miu_tile-place_global
	python3 scripts/check_floorplan.py miu_tile $(FLOW_BUILD)/miu_tile/3_1_place_global.odb

# ----------------------------------------------------------------------------
# Layout pictures of the placed levels
# ----------------------------------------------------------------------------
pictures: miu_tile-place munising_miu-place
	FLOW_HOME=$(FLOW_ORFS) $(FLOW_PICTURE_PYTHON) scripts/layout_png.py \
	  $(FLOW_BUILD)/miu_tile/3_3_place.odb runs/miu_tile_place.png $(miu_tile_MACRO_LEFS)
	FLOW_HOME=$(FLOW_ORFS) $(FLOW_PICTURE_PYTHON) scripts/layout_png.py \
	  $(FLOW_BUILD)/munising_miu/3_3_place.odb runs/munising_miu_place.png $(munising_miu_MACRO_LEFS)

flow-clean:
	rm -rf $(FLOW_BUILD)/miu_fma $(FLOW_BUILD)/miu_tile $(FLOW_BUILD)/munising_miu

.PHONY: flow flow-ci pictures flow-clean
