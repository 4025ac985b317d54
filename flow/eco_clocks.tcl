# Clock drivers on the extracted layout
# The estimates on the global routes still read some clock nets lighter than the extraction
# does: on the final layout of run pnr7_g three clock pins stood over 60 ps at SS, two of them
# behind a driver that had been sized to 45 ps on the global routes. Each driver of a local
# tree whose net has a pin over 55 ps at SS here grows one size, and every net whose pins moved
# is routed again before the timing repair. A driver of the largest size stays as it is.
source $::env(LAYOUT_DIR)/clock_trunks.tcl
source $::env(LAYOUT_DIR)/clock_figures.tcl

proc slow_clock_drivers {limit} {
  set sizes $::env(CTS_BUFFERS)
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {[$inst isDoNotTouch] || $index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [pin_slew [sta_pin $iterm]])}]
      }
    }
    if {$worst > $limit} {
      lappend found [list $inst [lindex $sizes [expr {$index + 1}]] $worst]
    }
  }
  return $found
}

extract_for_corners $::env(RESULTS_DIR)/5_eco_clocks.spef
set clock_limit [expr {$::env(CLOCK_SLEW_LIMIT) - 5.0}]
set slow_drivers [slow_clock_drivers $clock_limit]
puts "eco: [llength $slow_drivers] clock drivers with a pin over $clock_limit ps"
if {[llength $slow_drivers]} {
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  remove_fillers
  global_route -start_incremental
  foreach entry $slow_drivers {
    lassign $entry inst master worst
    puts [format "eco: clock driver %s to %s (%.1f ps)" [$inst getName] $master $worst]
    $inst swapMaster [find_master $master]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  check_placement -verbose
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
  puts "eco: $touched nets to route again after the clock drivers"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clocks.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_clocks_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
