# Placed timing at the slow corner: worst slack by clock and the two snoop-kill segments
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
# As sign-off sees the func mode: scan enable held at 0, which the flow leaves free for repair
set_case_analysis 0 [get_ports scan_en]

report_tns
report_wns
foreach clock {clk cfg_clk mclk} {
  report_checks -path_delay max -to [get_clocks $clock] -format end -digits 1
}

# Snoop kill, first segment: snoop pins to the port's kill register, and to its internal copy
set kill [get_cells -hierarchical u_translation.snoop_kill_port*]
set kill_copy [get_cells -hierarchical {u_translation.snoop_kill$*}]
set snoop_pins [get_ports {sn_valid[*] sn_addr[*] sn_frame[*]}]
report_checks -path_delay max -from $snoop_pins -to $kill -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from $snoop_pins -to $kill_copy -fields {fanout cap slew} -digits 1

# Snoop kill, second segment: the port's kill register to tu_remap_valid
report_checks -path_delay max -from $kill -to [get_ports tu_remap_valid] -fields {fanout cap slew} -digits 1

# Unconstrained endpoints and unclocked inputs, listed for the stage check
check_setup -verbose
