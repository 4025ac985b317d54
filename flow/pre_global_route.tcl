# Before the global route and its repairs: layers and capacity, then the clock network held
source $::env(LAYOUT_DIR)/global_route.tcl

# The repairs on the global routes move cells along late paths, and they moved the clock tree's
# own buffers too: the first buffer behind the dispatch payload gate went 35 um from its place,
# and its net to the next level grew to 180 um with 158 ps of slew at SS on the final layout
# (run pnr5_f). The clock network's buffers and gates stay where the tree stage put them (FIRM)
# until the new clock leaves are placed. Its registers stay free: held too, they left the
# repair 18 ps further from closing (run pnr6_b).
source $::env(LAYOUT_DIR)/clock_trunks.tcl
hold_clock_network FIRM 0

# Estimates on the global routes as the extraction will read them, where the tools give that
# (ESTIMATE_RULES_TCL): on the platform's wire values the repair met setup on long input paths
# that missed once routed, and padded their hold beyond need (run pnr6_a)
if {[info exists ::env(ESTIMATE_RULES_TCL)] && $::env(ESTIMATE_RULES_TCL) ne ""} {
  source $::env(ESTIMATE_RULES_TCL)
}
