# Timing ECO on the routed layout: the slew, hold and setup misses left after routing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
read_sdc $::env(ECO_SOURCE)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics as the final report extracts them, read for each corner on its own
proc extract_for_corners { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# A net's pins with their cells' places and masters, to find the nets that an edit touched
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

# Clock drivers sized for their edges on the extracted layout (flow/eco_clocks.tcl)
source $::env(LAYOUT_DIR)/eco_clocks.tcl

# Port paths that carry hold buffers they no longer need, and data pins over the slew limit
# (flow/eco_ports.tcl)
source $::env(LAYOUT_DIR)/eco_ports.tcl
eco_port_paths

extract_for_corners $::env(RESULTS_DIR)/5_eco_before.spef
puts "eco: before"
source $::env(LAYOUT_DIR)/corner_slack.tcl

# An ECO mends the last misses only. The router's own routed repair (ROUTED_REPAIR_TCL) takes
# back each round that loses, and runs at any miss. Without it, beyond 5% of the shortest period
# setup needs repair before routing, and only hold misses are mended, since setup repair that
# far out took a routed layout from -76 to -101 ps.
set routed_repair [expr {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""}]
set period [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]
set reach [expr {-0.05 * $period}]
set worst_setup 0.0
set worst_hold 0.0
foreach corner $::env(CORNERS) {
  set worst_setup [expr {min($worst_setup, [worst_slack -max -corner $corner])}]
  set worst_hold [expr {min($worst_hold, [worst_slack -min -corner $corner])}]
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

set repairs {}
if {$worst_setup >= 0 && $worst_hold >= 0 && $limits == 0} {
  puts "eco: nothing to repair"
} elseif {$worst_setup < $reach && !$routed_repair} {
  puts [format "eco: worst setup slack %.1f ps is beyond the reach of an ECO (%.1f ps)" $worst_setup $reach]
  if {$worst_hold < 0} {
    set repairs {hold}
  }
} else {
  set repairs {design hold setup}
}

if {[llength $repairs] && $routed_repair} {
  puts "eco: repairs $repairs, by the router's routed repair"
  remove_fillers
  source $::env(ROUTED_REPAIR_TCL)
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
} elseif {[llength $repairs]} {
  puts "eco: repairs $repairs"
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }

  # Repairs on the extracted parasitics
  remove_fillers
  global_route -start_incremental
  if {"design" in $repairs} {
    repair_design
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  if {"setup" in $repairs} {
    repair_timing -setup
  }
  detailed_placement
  check_placement -verbose

  # Every net whose pins changed or moved loses its wires, so the router lays it again
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets to route again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Port registers that can take their clock later, and the last port paths sized (flow/eco_ports.tcl)
set delayed [eco_port_clocks]

if {[llength $repairs] || $delayed} {
  extract_for_corners $::env(RESULTS_DIR)/5_eco_after.spef
  last_slew_passes $::env(RESULTS_DIR)/5_eco_after.spef
  puts "eco: after"
  source $::env(LAYOUT_DIR)/corner_slack.tcl
  source $::env(LAYOUT_DIR)/post_detail_route.tcl
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
