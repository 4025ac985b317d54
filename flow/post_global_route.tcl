# After the repairs on the global routes: the clock leaves follow the registers that the repair
# moved (regroup_far_registers in clock_trunks.tcl), then timing by corner
source $::env(LAYOUT_DIR)/clock_trunks.tcl
source $::env(LAYOUT_DIR)/clock_figures.tcl
global_route -start_incremental
set leaf_buffers [regroup_far_registers]
source $::env(LAYOUT_DIR)/port_buffers.tcl
buffer_far_inputs
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaves.rpt
estimate_parasitics -global_routing

# Port registers once more, on the global routes, ahead of the sizing so that the drivers that
# take them are sized for them. The repair and the new leaves move them: on the routed layout
# four stood more than 30 ps from the mean, the tu_remap_frame registers 43 ps ahead of it
# (run pnr7_a). Moved after the sizing, they left 83 clock pins over 60 ps (run pnr7_e).
global_route -start_incremental
foreach clock {clk cfg_clk mclk} {
  even_port_registers $clock {estimate_parasitics -global_routing} $::env(PORT_CLOCK_DRIFT) 1
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_ports.rpt
estimate_parasitics -global_routing

# Clock drivers sized up where the new leaves and the long nets of the trees left slow edges
global_route -start_incremental
size_clock_drivers {estimate_parasitics -global_routing}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sizes.rpt
estimate_parasitics -global_routing

# The new leaves move clock arrivals by a few ps, which left hold 4.8 ps short at FF (run
# pnr5_d), so hold is repaired once more on the global routes, up to 0 ps alone: with the
# flow's 10 ps margin it padded 417 ends with 3,398 buffers, and detailed routing then ended
# with 88 violations around the east staging channel (run pnr5_e). The ECO stage pads hold to
# the margin on the routed layout.
global_route -start_incremental
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaf_hold.rpt
estimate_parasitics -global_routing

source $::env(LAYOUT_DIR)/corner_slack.tcl

# The clock network may move again from here on
hold_clock_network PLACED 1
