# ============================================================================
# pdn.tcl  Top power grid, M1 rails to M7 straps over tiles and SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M7 straps run over the whole die and are the top's supply pins, where the
# chip's M8 straps land. M5 and M6 serve the strip and the SRAM column only,
# since the tiles own those layers under their outlines.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# A tile's supply pins are its M6 straps. The top's M7 straps cross them, with
# the wider via pitch that the deck's V6 spacing needs.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells miu_tile -orient {R0 MX}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# fakeram supply pins are horizontal M4 stripes, reached from M5 straps over
# the macro.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x256 -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
