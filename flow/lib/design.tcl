# ============================================================================
# design.tcl  Constraints, cell choice and wire parasitics of a loaded design
# ============================================================================
# What read_sdc prints is kept for the stage gate.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]

# ----------------------------------------------------------------------------
# Cells kept out of optimisation
# ----------------------------------------------------------------------------
# The x0p5-type cells and DFFHQx4 stay out, the first for congestion and the
# second because it has no scan twin. Integrated clock gates come only from
# synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5
# and above, so its wires are estimated from M5 instead.
set_wire_rc -clock -layer M5
