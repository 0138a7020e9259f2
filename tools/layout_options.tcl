# ============================================================================
# layout_options.tcl
# Options of the layout tool's own that the stages' repairs take
# ============================================================================

# Hold repair on the routed, extracted layout aims only at the ends that
# miss the hold margin (-hold_missed_only). By default the tool also pads
# ends that meet the margin narrowly: on the routed top a margin of 6 ps
# took 3,143 buffers that way, where this option takes 772 at a margin of
# 13 ps. The repairs before routing keep the padding, which stands in for
# the wires still to come.
set routed_hold_repair_options {-hold_missed_only}
