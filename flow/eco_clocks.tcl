# Clock drivers on the extracted layout
# The estimates on the global routes still read some clock nets lighter than the extraction
# does: on the final layout of run pnr7_g three clock pins stood over 60 ps at SS, two of them
# behind a driver that had been sized to 45 ps on the global routes. Each driver of a local
# tree whose net has a pin over 55 ps at SS here grows one size, and every net whose pins moved
# is routed again before the timing repair. Behind a driver of the largest size, each buffer
# whose input stands within 2 ps of 60 ps gets a repeater of its own master halfway along the
# wire from the driver: on run pnr7_k a BUFx24 drove 240 um of level net, and the buffer at its far
# end, 107 um away, read 72 ps at SS. Two other remedies read worse: wide wire on that net 83 ps
# (run pnr8_a; the router keeps such wires at the least width on these layers), and that buffer
# moved a third of the way towards the driver 68 ps, with the leaves behind another such buffer
# moved on mclk at 72 ps (run pnr8_d).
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
    if {$index < 0} {
      continue
    }
    set worst 0.0
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [pin_slew [sta_pin $iterm]]
        set worst [expr {max($worst, $slew)}]
        set sink [$iterm getInst]
        if {$slew > $::env(CLOCK_SLEW_LIMIT) - 2.0 && [lsearch -exact $sizes [[$sink getMaster] getName]] >= 0} {
          lappend far [list $inst [[$sink getMaster] getName] $slew $iterm]
        }
      }
    }
    if {$worst > $limit && $index < [llength $sizes] - 1} {
      lappend found [list $inst [lindex $sizes [expr {$index + 1}]] $worst ""]
    } elseif {$worst > $limit} {
      lappend found {*}$far
    }
  }
  return $found
}

# A repeater delays the whole tree behind it, so it goes only where a pin stands within 2 ps of
# the limit itself: on run pnr10_j a pin at 56.9 ps got one, which read 83 ps at its own input
# and took a second, and the port registers behind them ended up to 51 ps after the mean clock
# arrival in sign-off, against the 35.7 ps it allows.
#
# One pass on the parasitics of the layout as it stands. A repeater halfway along a long net can
# leave its far half over the mark, so the passes go on, each one size or one repeater further,
# until no pin is over it or CLOCK_ECO_PASSES have run: on run pnr10_c one pass left a pin of a
# gated tree at 71.5 ps at SS behind its new repeater.
set ::clock_repeaters 0

proc eco_clock_pass {pass} {
  set block [ord::get_db_block]
  extract_for_corners $::env(RESULTS_DIR)/5_eco_clocks.spef
  set clock_limit [expr {$::env(CLOCK_SLEW_LIMIT) - 5.0}]
  set slow_drivers [slow_clock_drivers $clock_limit]
  puts "eco: pass $pass, [llength $slow_drivers] clock drivers with a pin over $clock_limit ps"
  if {![llength $slow_drivers]} {
    return 0
  }
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  remove_fillers
  global_route -start_incremental
  foreach entry $slow_drivers {
    lassign $entry inst master worst sink
    if {$sink ne ""} {
      lassign [box_centre [$inst getBBox]] driver_x driver_y
      lassign [pin_point $sink] x y
      set net [$sink getNet]
      set repeater [place_buffer clock_repeater_$::clock_repeaters $master \
        [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
      incr ::clock_repeaters
      [buffer_input $repeater] connect $net
      $sink disconnect
      $sink connect [buffer_output $repeater [$repeater getName]]
      puts [format "eco: clock pin %s/%s (%.1f ps) behind repeater %s of %s" [[$sink getInst] getName] \
        [[$sink getMTerm] getName] $worst [$repeater getName] [$inst getName]]
      continue
    }
    # The trunks are held against the repairs, not against this step: on run pnr10_i a trunk
    # buffer's net to its local tree read 60.8 ps at SS once the port wires had taken their
    # spacing over the banks
    puts [format "eco: clock driver %s to %s (%.1f ps)" [$inst getName] $master $worst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [find_master $master]
    $inst setDoNotTouch $held
    if {!$held} {
      $inst setPlacementStatus PLACED
    }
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
  return [llength $slow_drivers]
}

for {set pass 1} {$pass <= $::env(CLOCK_ECO_PASSES)} {incr pass} {
  if {![eco_clock_pass $pass]} {
    break
  }
}
