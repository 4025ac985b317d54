# Port paths and slew on the extracted layout (sourced by flow/eco.tcl, which calls eco_port_paths
# before the routed repair and eco_port_clocks after it)
# Sign-off counts a port's delay from the mean clock arrival at the registers, and the aged
# derates take the whole clock path on both sides of a port path, with no common path to give
# back: about 60 ps of the 714 ps period at SS. On the final layout of run pnr7_k the input paths
# that still missed setup (by up to 23.4 ps) fell into two kinds:
# - chains of hold buffers between the port and its register, laid in when the port registers
#   stood later against the mean than they end: the 27 vr_rsp_data registers met hold at FF by
#   45 to 57 ps, and the tu_break_frame and tu_break_handle registers by 22 to 30 ps, behind
#   three to five buffers of 30 to 50 ps each at SS;
# - compare and select logic behind vr_req_ready and sn_addr, whose registers had 20 to 40 ps of
#   hold at FF and up to 60 ps of setup on the paths they start.
# The first kind loses the buffers that its hold does not need, or has them faster, before the
# routed repair, which then mends what is left; the second waits for the clock a little, after
# that repair, once the slack of the paths that its registers start is known. Both keep PORT_HOLD_KEEP of hold at the
# fast corner. Data pins over the slew limit behind a buffer or inverter get a faster driver of
# the same function before the repair.

# Cells of a late path from its start to its end, as {instance master output_pin delay_ps}
proc path_cells {path_end} {
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port] && $previous ne ""} {
      set inst [$pin instance]
      lappend cells [list $inst [get_property $inst ref_name] $pin [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $cells
}

proc load_count {pin} {
  llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}

# Only buffers that hold repair laid in go, and only where the wire that their driver then
# drives stays short: on run pnr8_a, buffers of any kind went, among them repeaters of long
# nets, and two pins read 138 and 161 ps of slew
proc wire_length {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  to_um [[$net getWire] getLength]
}

proc removable_buffer {inst master} {
  set db [db_inst $inst]
  if {![regexp {^(BUF|HB)} $master] || ![string match hold* [get_full_name $inst]] || [$db isDoNotTouch]} {
    return 0
  }
  lassign [buffer_pins [$db getMaster]] input output
  set wire [expr {[wire_length [[$db findITerm $input] getNet]] + [wire_length [[$db findITerm $output] getNet]]}]
  expr {$wire <= $::env(PORT_MERGE_WIRE)}
}

# Delay of each cell of the earliest path to an end at the fast corner
proc fast_delays {endpoint} {
  set delays [dict create]
  set paths [find_timing_paths -to $endpoint -path_delay min -corner fast]
  if {![llength $paths]} {
    return [list "" $delays]
  }
  set path [lindex $paths 0]
  foreach cell [path_cells $path] {
    dict set delays [get_full_name [lindex $cell 0]] [lindex $cell 3]
  }
  list [get_property $path slack] $delays
}

# Buffers that an end's hold does not need: of the buffers in the single chain of buffers and
# inverters in front of the end, each of which drives only the next, those that give the most
# setup at SS for their delay at FF, until the end meets the target or its hold has only the
# keep left
proc surplus_hold_buffers {target keep} {
  set chosen {}
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $target \
    -group_path_count 2000 -endpoint_path_count 1]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set endpoint [get_property $path_end endpoint]
    lassign [fast_delays $endpoint] hold delays
    if {$hold eq ""} {
      continue
    }
    set candidates {}
    foreach cell [lreverse [path_cells $path_end]] {
      lassign $cell inst master pin delay
      if {![regexp {^(BUF|HB|INV)} $master] || [load_count $pin] != 1} {
        break
      }
      set name [get_full_name $inst]
      if {[removable_buffer $inst $master] && [dict exists $delays $name] && [dict get $delays $name] > 0} {
        set fast [dict get $delays $name]
        lappend candidates [list $name $delay $fast [expr {$delay / $fast}]]
      }
    }
    set need [expr {$target - $slack}]
    set budget [expr {$hold - $keep}]
    set gained 0.0
    set spent 0.0
    set names {}
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
      lassign $candidate name delay fast
      if {$gained >= $need} {
        break
      }
      if {$spent + $fast > $budget} {
        continue
      }
      lappend names $name
      set gained [expr {$gained + $delay}]
      set spent [expr {$spent + $fast}]
    }
    if {[llength $names]} {
      puts [format "eco: %s setup %.1f ps, hold at FF %.1f ps: %d buffers out, %.1f ps at SS, %.1f ps at FF" \
        [get_full_name $endpoint] $slack $hold [llength $names] $gained $spent]
      lappend chosen {*}$names
    }
  }
  return [lsort -unique $chosen]
}

# Where an end still misses, each hold buffer of that chain, the slowest first, is tried as
# PORT_SWAP_CELL, and kept so if the end then gains setup and keeps its hold. Parasitics stay,
# so the timer reads each try as it will be.
proc end_slacks {endpoint} {
  set setup [find_timing_paths -to $endpoint -path_delay max -corner slow]
  set hold [find_timing_paths -to $endpoint -path_delay min -corner fast]
  list [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e9}] \
    [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 1e9}]
}

proc faster_hold_buffers {target keep} {
  set swapped 0
  set faster $::env(PORT_SWAP_CELL)
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $target \
    -group_path_count 2000 -endpoint_path_count 1]
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set candidates {}
    foreach cell [lreverse [path_cells $path_end]] {
      lassign $cell inst master pin delay
      if {![regexp {^(BUF|HB|INV)} $master] || [load_count $pin] != 1} {
        break
      }
      if {[regexp {^(BUF|HB)} $master] && [string match hold* [get_full_name $inst]] && $master ne $faster &&
          ![[db_inst $inst] isDoNotTouch]} {
        lappend candidates [list $inst $master $delay]
      }
    }
    set start $slack
    set changed {}
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      if {$slack >= $target} {
        break
      }
      lassign $candidate inst master delay
      set db [db_inst $inst]
      $db swapMaster [find_master $faster]
      lassign [end_slacks $endpoint] new_setup new_hold
      if {$new_hold >= $keep && $new_setup > $slack} {
        set slack $new_setup
        lappend changed [get_full_name $inst]
      } else {
        $db swapMaster [find_master $master]
      }
    }
    if {[llength $changed]} {
      lassign [end_slacks $endpoint] new_setup new_hold
      puts [format "eco: %s from %.1f to %.1f ps of setup, %.1f ps of hold at FF: %s to %s" \
        [get_full_name $endpoint] $start $new_setup $new_hold [join $changed] $faster]
      incr swapped [llength $changed]
    }
  }
  return $swapped
}

# Worst setup slack at the slow corner of the paths that a register starts, and worst hold
# slack at the fast corner and setup slack at the slow corner of those that it ends
proc register_slacks {inst} {
  set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
  set inputs [get_pins -of_objects $inst -filter "direction == input && is_register_clock == 0"]
  set launch [find_timing_paths -from $clock_pin -path_delay max -corner slow]
  set setup [find_timing_paths -to $inputs -path_delay max -corner slow]
  set hold [find_timing_paths -to $inputs -path_delay min -corner fast]
  lmap paths [list $launch $setup $hold] {
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
  }
}

# A register that still misses setup on a path from a port, meets hold at FF with room and has
# setup to spare on the paths that it starts takes a buffer in front of its clock pin: of the
# cells in PORT_DELAY_CELLS, from the fastest, the one that gives most with the register's
# hold at FF over the keep, its launch slack over the keep and its clock within
# PORT_CLOCK_LEAD of the mean. Each is tried on the timer and taken back if none suits.
proc delay_port_registers {clock target keep} {
  set block [ord::get_db_block]
  set mean [mean_register_arrival $clock]
  set ports [all_inputs -no_clocks]
  set ends [find_timing_paths -from $ports -path_delay max -corner slow -slack_max $target \
    -group_path_count 500 -endpoint_path_count 1]
  set registers {}
  foreach path_end $ends {
    set inst [[get_property $path_end endpoint] instance]
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1 || [get_property $inst is_clock_gate] || [is_macro [db_inst $inst]] ||
        [lsearch -exact [get_property $clock_pin clocks] [get_clocks $clock]] < 0} {
      continue
    }
    lappend registers [get_full_name $inst]
  }
  set added {}
  foreach name [lsort -unique $registers] {
    set inst [get_cells $name]
    set db [db_inst $inst]
    set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    set iterm [$db findITerm [get_property $clock_pin lib_pin_name]]
    set net [$iterm getNet]
    set arrival [late_arrival $clock_pin]
    lassign [register_slacks $inst] launch setup hold
    lassign [box_centre [$db getBBox]] x y
    set best ""
    foreach master $::env(PORT_DELAY_CELLS) {
      set buffer [place_buffer port_clock_delay_[llength $added] $master $x $y]
      [buffer_input $buffer] connect $net
      $iterm disconnect
      $iterm connect [buffer_output $buffer [$buffer getName]]
      set lead [expr {[late_arrival $clock_pin] - $mean}]
      lassign [register_slacks $inst] new_launch new_setup new_hold
      set output [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy [$block findNet $output]
      puts [format "eco: try %s behind %s: %.1f ps after the mean, setup %.1f, hold at FF %.1f, launch %.1f ps" \
        $name $master $lead $new_setup $new_hold $new_launch]
      if {$new_hold >= $keep && $new_launch >= $keep && $lead <= $::env(PORT_CLOCK_LEAD) &&
          $new_setup > $setup && ($best eq "" || $new_setup > [lindex $best 1])} {
        set best [list $master $new_setup $new_hold $new_launch $lead]
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s setup %.1f ps, no clock delay suits (hold at FF %.1f, launch %.1f ps)" \
        $name $setup $hold $launch]
      continue
    }
    lassign $best master new_setup new_hold new_launch lead
    set buffer [place_buffer port_clock_delay_[llength $added] $master $x $y]
    [buffer_input $buffer] connect $net
    $iterm disconnect
    $iterm connect [buffer_output $buffer [$buffer getName]]
    lappend added $buffer
    puts [format "eco: %s clock behind %s, %.1f ps after the mean: setup %.1f to %.1f, hold at FF %.1f to %.1f, launch %.1f to %.1f ps" \
      $name $master $lead $setup $new_setup $hold $new_hold $launch $new_launch]
  }
  return $added
}

# Pins over the data slew limit less the margin at the slow corner, with their drivers
proc slow_data_pins {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators -corner slow
  }
  set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
      if {[llength $pin] == 1 && ![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Faster masters of a buffer or inverter: the same drive in a faster threshold voltage first,
# then the stronger drives of the ladder, in its own voltage and the faster ones
proc faster_masters {master} {
  if {![regexp {^(BUF|INV)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $master -> kind size vt]} {
    return {}
  }
  set ladder [dict get {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}} $kind]
  set order {R L SL}
  set vts [lrange $order [lsearch -exact $order $vt] end]
  set found {}
  foreach faster [lrange $vts 1 end] {
    lappend found ${kind}x${size}_ASAP7_75t_$faster
  }
  foreach stronger [lrange $ladder [expr {[lsearch -exact $ladder $size] + 1}] end] {
    foreach faster $vts {
      lappend found ${kind}x${stronger}_ASAP7_75t_$faster
    }
  }
  return $found
}

# Each driver of such a pin takes the first faster master that brings all its loads under the
# limit less the margin; parasitics stay, so the timer reads the change as it will be
proc speed_slow_drivers {limit} {
  set changed {}
  foreach pin [slow_data_pins $limit] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || [$driver is_top_level_port]} {
      continue
    }
    set inst [$driver instance]
    set db [db_inst $inst]
    set original [[$db getMaster] getName]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set before [tcl::mathfunc::max {*}[lmap load $loads {pin_slew $load}]]
    set done 0
    foreach master [faster_masters $original] {
      if {[[ord::get_db] findMaster $master] eq "NULL"} {
        continue
      }
      $db swapMaster [find_master $master]
      set after [tcl::mathfunc::max {*}[lmap load $loads {pin_slew $load}]]
      if {$after <= $limit} {
        puts [format "eco: %s from %s to %s, %s from %.1f to %.1f ps" [get_full_name $inst] $original \
          $master [get_full_name $pin] $before $after]
        lappend changed $db
        set done 1
        break
      }
    }
    if {!$done} {
      $db swapMaster [find_master $original]
      puts [format "eco: %s at %.1f ps, no faster driver brings it under %.1f ps" [get_full_name $pin] $before $limit]
    }
  }
  return $changed
}

# The nets whose pins an edit changed or moved lose their wires, and the router lays them again
proc net_pin_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set table [$net getName] [net_pins $net]
  }
  return $table
}

proc route_touched {before name drc} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $before $net_name] || [dict get $before $net_name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets to route again after the $name"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$name.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/$drc -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Before the routed repair: surplus hold buffers out, faster drivers for slew
proc eco_port_paths {} {
  set before [net_pin_table]
  extract_for_corners $::env(RESULTS_DIR)/5_eco_ports.spef
  set surplus [surplus_hold_buffers $::env(PORT_SETUP_TARGET) $::env(PORT_HOLD_KEEP)]
  puts "eco: [llength $surplus] hold buffers out"
  remove_fillers
  global_route -start_incremental
  foreach name $surplus {
    set cells [get_cells $name]
    if {[llength $cells] == 1} {
      remove_buffers $cells
    }
  }
  set swapped [faster_hold_buffers $::env(PORT_SETUP_TARGET) $::env(PORT_HOLD_KEEP)]
  puts "eco: $swapped hold buffers faster"
  set faster [speed_slow_drivers [expr {$::env(DATA_SLEW_LIMIT) - $::env(DATA_SLEW_MARGIN)}]]
  puts "eco: [llength $faster] drivers faster for slew"
  detailed_placement
  check_placement -verbose
  route_touched $before ports 5_eco_ports_drc.rpt
}

# After the routed repair, on its extraction: port registers that wait for the clock. Returns
# how many did.
proc eco_port_clocks {} {
  extract_for_corners $::env(RESULTS_DIR)/5_eco_repaired.spef
  set before [net_pin_table]
  remove_fillers
  global_route -start_incremental
  set delayed [delay_port_registers clk $::env(PORT_SETUP_TARGET) $::env(PORT_HOLD_KEEP)]
  puts "eco: [llength $delayed] port registers wait for the clock"
  detailed_placement
  check_placement -verbose
  # The router's check of the whole layout after this routing is the stage's last
  route_touched $before port_clocks 5_eco_drc.rpt
  llength $delayed
}
