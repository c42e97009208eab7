# ============================================================================
# route_global.tcl  Tile interior derated harder than its pin edge
# ============================================================================
# Run 3 derated M2 to 0.3 and M3 to 0.25 over the whole tile, after 0.5 on M2
# had overflowed by one track only along the south pin edge, where the link
# nets turn along the edge. M3 then carried 61.5% of its resource, and the
# detailed router spent most of its 4 h 33 min on M2 and M3 spacing and
# end-of-line faults in the interior, while M4 to M6 stayed at 7 to 27%
# (runs/miu_tile_route.rst). The interior, north of a 10 um band along the
# pin edge, is derated to 0.45 on M2 and 0.4 on M3, so that more of its
# wiring goes up to M4 and M5.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pin_band 10.0
set interior [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu) + $pin_band}] \
                   [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set_global_routing_region_adjustment $interior -layer M2 -adjustment 0.45
set_global_routing_region_adjustment $interior -layer M3 -adjustment 0.4
puts [format "route_global: interior (%.1f %.1f) to (%.1f %.1f) um derated to 0.45 on M2 and 0.4 on M3" {*}$interior]
