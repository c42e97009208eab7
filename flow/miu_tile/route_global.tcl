# ============================================================================
# route_global.tcl  Tile interior derated harder than its pin edge
# ============================================================================
# Run 3 derated M2 to 0.3 and M3 to 0.25 over the whole tile, after 0.5 on M2
# had overflowed by one track only along the south pin edge, where the link
# nets turn along the edge. M3 then carried 61.5% of its resource, and the
# detailed router spent most of its 4 h 33 min on M2 and M3 spacing and
# end-of-line faults in the interior, while M4 to M6 stayed at 7 to 27%
# (runs/miu_tile_route.rst). The interior, north of a 10 um band along the
# pin edge, is derated to 0.45 on M2 and 0.4 on M3 in all, so that more of
# its wiring goes up to M4 and M5. A region's adjustment applies to what the
# layer's adjustment left: 0.2 on M2 and M3 there gives 1 - 0.7 x 0.8 = 0.44
# and 1 - 0.75 x 0.8 = 0.4. Region values of 0.45 and 0.4 had derated the
# interior to 0.62 and 0.55, and the first global route overflowed into
# extra iterations.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pin_band 10.0
set interior [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu) + $pin_band}] \
                   [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set_global_routing_region_adjustment $interior -layer M2 -adjustment 0.2
set_global_routing_region_adjustment $interior -layer M3 -adjustment 0.2
puts [format "route_global: interior (%.1f %.1f) to (%.1f %.1f) um derated to 0.44 on M2 and 0.4 on M3 in all" {*}$interior]
