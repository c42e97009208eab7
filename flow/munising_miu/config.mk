# ============================================================================
# config.mk  munising_miu settings by stage
# ============================================================================

# Synthesis
munising_miu_TOP           := munising_miu
# The tile stays a black box, but the frontend still resolves its submodules,
# so the tile's sources are read too.
munising_miu_RTL           := $(miu_tile_RTL) rtl/munising_miu.sv rtl/miu_job_in.sv rtl/miu_kf_index.sv \
                              rtl/miu_kf_store.sv rtl/miu_sram_256x256.sv rtl/miu_cfg_decoder.sv \
                              rtl/miu_dispatch.sv rtl/miu_collect.sv rtl/miu_reset_ctrl.sv
munising_miu_KEEP          :=
munising_miu_BLACKBOXES    := miu_tile
munising_miu_SYNTH_VT      := LVT
munising_miu_ABC_DELAY     := 850
munising_miu_GATE_MIN      := 8
munising_miu_BOOTH         := 0
# Register arrays become flops under their RTL names (runs/munising_miu_rtl.rst)
munising_miu_MEMORY_FLOPS  := 1
munising_miu_SYNTH_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# Floorplan
munising_miu_SDC           := flow/sdc/munising_miu.sdc
munising_miu_SCAN          := 1
# The tiles are placed, routed and timed on the tile's routed views. On the
# early views, written after the tile's clock tree, the top met hold at its
# global route and missed it by 25.4 ps at sign-off on the routed views
# (run F1, ports to the tiles' chain inputs; runs/munising_miu_spine_route.rst
# section 6).
munising_miu_MACRO_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_BUILD)/miu_tile/miu_tile.lef
munising_miu_MACRO_LIBS_SS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_BUILD)/miu_tile/miu_tile_SS.lib
munising_miu_MACRO_LIBS_TT := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_BUILD)/miu_tile/miu_tile_TT.lib
munising_miu_MACRO_LIBS_FF := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_BUILD)/miu_tile/miu_tile_FF.lib
munising_miu_SIGNAL_LAYERS := M2-M7
munising_miu_CLOCK_LAYERS  := M5-M7
# Rows end 0.81 um from the tiles and SRAMs. With the default 2 um, the rows
# lost beside the macros left the placer 8,902 um2 for 8,602 um2 of padded
# cells (97%), and the west end of the gap overflowed at global route
# (runs/munising_miu_spine.rst). At 0.54 um, rails within the tiles' 0.6 um
# grid halo found no strap (PDN-0179).
munising_miu_MACRO_HALO    := 0.81

# Placement
munising_miu_VT            := LVT SLVT
# With the wider column the placer diverged at 0.80 (GPL-0305)
munising_miu_PLACE_DENSITY := 0.72
# Routability-driven placement estimates congestion from net boxes (RUDY),
# which spreads the demand of every net that spans tiles over the tiles, where
# the top keeps M7 alone. It then sees 69% of the die overflowed and inflates
# the hub's cells out of the strip. The top is placed for timing only until
# global routing judges its congestion.
munising_miu_ROUTABILITY   := 0
# The resizer counts the macros in its utilization, and the tiles and SRAMs
# alone cover 90% of the core, so its limit is lifted. The top's own share is
# held by the floorplan and scripts/check_floorplan.py.
munising_miu_MAX_UTIL      := 100

# Clock tree and routing
munising_miu_CTS_GATES     := placed
# The top's upper tree is a placed trunk with gate copies (flow/lib/clock_trunk.tcl)
munising_miu_CTS_TRUNK     := 1
# Hold is repaired to 15 ps over the estimates. At 5 ps, run K3 read
# +4.5 ps after its global-route repair and -5.8 ps at FF on the routed
# database, at two job inputs into the skid buffer's spare register
# (runs/munising_miu_spine_route.rst section 14).
munising_miu_HOLD_MARGIN   := 15
munising_miu_TOP_LAYER     := M7
# On the spine with the wider column, 30 extra iterations left 383 gcell
# edges of overflow where 8 left 1,222 (runs/munising_miu_spine.rst).
munising_miu_GRT_ITERATIONS := 30
# With 3 iterations the router still dropped clock rules a few nets at a time
# and began again, nine rounds in 36 minutes; the top's clock nets take the
# default rule (flow/lib/route_global.tcl).
munising_miu_GRT_NO_NDR    := 1
# Repair at global route, as at the tile. Its incremental global route had
# not ended after two hours on the band floorplan's overflow
# (runs/munising_miu_route.rst), and on the spine its first command stopped
# with EST-0104 until the level's hook was sourced after the route views'
# swap (runs/munising_miu_spine_route.rst section 3).
munising_miu_GRT_REPAIR    := 1
# Run K3's repair at global route left +15.6 ps of setup, and its routed
# database missed by 32.1 ps at one job input, where an AO21x1 drives
# 22.2 fF at 254.5 ps, and by 0.443 ns of slew at scan enable pins against
# 0.32 ns. The repair at global route works to margins over its estimates.
munising_miu_GRT_SETUP_MARGIN := 10
munising_miu_GRT_SLEW_MARGIN  := 20
munising_miu_MACRO_GDS     := $(FLOW_BUILD)/miu_tile/6_final.gds

# Detailed routing of the top starts from a global route without overflow
# (run S23 on) and runs to the router's own end, on 12 threads once the tile
# is routed; the router's counts were the same on 7 and 14 threads (run F1).
# The first route on the band floorplan stopped after two iterations with
# 9,504 violations (runs/munising_miu_route.rst).
munising_miu_ROUTE_THREADS := 12
# The router stops after ten iterations. With the pin-edge blocks of the
# level's global-route hook, run K3 went from 1,223 violations after the
# fourth to 445 after the tenth, in 65 minutes on 12 threads
# (runs/munising_miu_spine_route.rst section 14).
munising_miu_DRT_ITERATIONS := 9
# The ECO keeps the routed top's cells in place and its wires as they are,
# and repairs what the routed parasitics miss by threshold swaps alone
# (flow/lib/eco.tcl). The full ECO, on run K3, repaired the routed misses on
# estimates (setup -31.9 to +12.3 ps, hold -5.4 to +5.0 ps), but its detailed
# route of the 176 changed nets and the 239 nets in the router's report ended
# at 11,545 violations after ten iterations, against the route stage's 445
# (runs/munising_miu_spine_route.rst section 14).
munising_miu_ECO           := swap
