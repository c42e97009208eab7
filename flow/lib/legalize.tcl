# ============================================================================
# legalize.tcl  Detailed placement with a wider reach where a region is full
# ============================================================================
# Legalization with the default reach, and a wider one where a crowded corner
# of the top (the strip ends, the area north of the SRAMs) has no room left
# within it; the wider pass is reported in the log.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalize: failed with the default reach ($message), repeated with 3000 sites and 600 rows"
    detailed_placement -max_displacement {3000 600}
  }
}
