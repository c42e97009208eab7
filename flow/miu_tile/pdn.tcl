# ============================================================================
# pdn.tcl  Tile power grid, M1 rails to M6 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the tile's supply pins, where the top's M7 straps land.
# The rails reach them through M3 straps, whose vias to M6 stand only where
# an M6 strap crosses, so the corridor along the south edge keeps M4 and M6
# empty (floorplan.tcl). The first strap pair starts above the corridor at
# 8.164 um, which puts the pairs of a tile flipped about x on the same 5.4 um
# phase, one gap of 9.952 um away, as the unflipped ones.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M3 -width 0.09 -spacing 0.126 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 7.768
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M3 M6}
