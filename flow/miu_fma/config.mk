# ============================================================================
# config.mk  miu_fma trial settings by stage
# ============================================================================

# Synthesis
miu_fma_TOP           := miu_fma
miu_fma_RTL           := rtl/miu_fp_pkg.sv rtl/miu_fma.sv
miu_fma_KEEP          :=
miu_fma_BLACKBOXES    :=
miu_fma_SYNTH_VT      := LVT
miu_fma_ABC_DELAY     := 850
miu_fma_GATE_MIN      := 8
miu_fma_BOOTH         := 0
miu_fma_SYNTH_LIBS    :=

# Floorplan
miu_fma_SDC           := flow/sdc/miu_fma.sdc
miu_fma_SCAN          := 1
miu_fma_MACRO_LEFS    :=
miu_fma_MACRO_LIBS_SS :=
miu_fma_SIGNAL_LAYERS := M2-M6
miu_fma_CLOCK_LAYERS  := M5-M6

# Placement
miu_fma_VT            := LVT SLVT
miu_fma_PLACE_DENSITY := 0.70
miu_fma_ROUTABILITY   := 1
miu_fma_MAX_UTIL      := 80
