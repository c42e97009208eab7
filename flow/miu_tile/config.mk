# ============================================================================
# config.mk  miu_tile settings by stage
# ============================================================================

# Synthesis
miu_tile_TOP           := miu_tile
miu_tile_RTL           := $(sort $(wildcard rtl/*_pkg.sv)) rtl/miu_tile.sv rtl/miu_tile_rx.sv rtl/miu_opfile.sv \
                          rtl/miu_fma.sv rtl/miu_rcp.sv rtl/miu_tile_seq.sv rtl/miu_tile_tx.sv rtl/miu_clock_gate.sv
miu_tile_KEEP          := miu_tile_rx miu_opfile miu_fma miu_rcp miu_tile_seq miu_tile_tx miu_clock_gate
miu_tile_BLACKBOXES    :=
miu_tile_SYNTH_VT      := LVT
miu_tile_ABC_DELAY     := 850
miu_tile_GATE_MIN      := 8
miu_tile_BOOTH         := 0
miu_tile_SYNTH_LIBS    :=

# Floorplan
miu_tile_SDC           := flow/sdc/miu_tile.sdc
miu_tile_SCAN          := 1
miu_tile_MACRO_LEFS    :=
miu_tile_MACRO_LIBS_SS :=
miu_tile_SIGNAL_LAYERS := M2-M6
miu_tile_CLOCK_LAYERS  := M5-M6

# Placement
miu_tile_VT            := LVT SLVT
miu_tile_PLACE_DENSITY := 0.68
miu_tile_ROUTABILITY   := 1
miu_tile_MAX_UTIL      := 75

# Clock tree and routing
miu_tile_HOLD_MARGIN   := 5
miu_tile_TOP_LAYER     := M6
# On the wide tile the global router cleared its overflow in five extra
# iterations with the clock nets on the default rule, but with the tree's
# double-spacing rules it dropped them a few nets at a time and started its
# iterations again, for over 20 minutes (runs/miu_tile_route.rst).
miu_tile_GRT_NO_NDR    := 1
miu_tile_MACRO_GDS     :=
# The ECO stage repairs the routed tile on extracted parasitics and routes
# again the nets that the route stage's violations name.
miu_tile_ECO           := 1
# Run 9's one round read +10.4 ps of setup slack on placement estimates for
# the nets it touched, and the routed database missed by 46.4 ps. Each
# further round repairs and skews on the last round's extracted parasitics
# (runs/miu_tile_route.rst).
miu_tile_ECO_ROUNDS    := 3
