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
# routed repair, which then mends what is left, keeping PORT_HOLD_KEEP of hold at the fast
# corner. The second waits for the clock after that repair, once the slack of the paths that its
# registers start is known. On run pnr8_g that left seven registers behind tu_break_handle and
# vr_req_ready short by up to 8.5 ps, with no hold at FF for a later clock, so the last steps
# also pad the scan inputs that limit that hold, move registers to nearby later leaves, give
# the request clock gate a faster threshold voltage and size the cells of the late paths. Data pins over the slew limit behind a buffer or inverter get a faster driver
# of the same function before the repair.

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
# slack at the fast corner and setup slack at the slow corner of those that it ends. Paths to
# output ports are left out of the first: this timer counts their required time from the early
# clock arrival at the reference register and sign-off from its late one, some 70 ps later at
# SS, and on run pnr8_g the worst of them had 57.7 ps of setup in sign-off, more than a clock
# within PORT_CLOCK_LEAD of the mean can take.
proc register_slacks {inst} {
  set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
  set inputs [get_pins -of_objects $inst -filter "direction == input && is_register_clock == 0"]
  set launch 1e9
  foreach path [find_timing_paths -from $clock_pin -path_delay max -corner slow -group_path_count 50 \
      -endpoint_path_count 1] {
    if {![[get_property $path endpoint] is_top_level_port]} {
      set launch [expr {min($launch, [get_property $path slack])}]
    }
  }
  set setup [find_timing_paths -to $inputs -path_delay max -corner slow]
  set hold [find_timing_paths -to $inputs -path_delay min -corner fast]
  list $launch {*}[lmap paths [list $setup $hold] {
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
  }]
}

proc pin_hold {pins} {
  set paths [find_timing_paths -to $pins -path_delay min -corner fast]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

# A name for a new cell that no cell of the layout has yet
proc fresh_name {prefix} {
  set index 0
  while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# Database instance of a timer instance, cells that this stage added included
proc stage_inst {inst} {
  set db [db_inst $inst]
  if {$db eq "NULL"} {
    set db [[ord::get_db_block] findInst [get_full_name $inst]]
  }
  return $db
}

# A buffer in front of one input pin, placed at it, and its removal
proc pad_pin {pin master prefix} {
  set name [fresh_name $prefix]
  set db [stage_inst [$pin instance]]
  set iterm [$db findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  lassign [pin_point $iterm] x y
  set buffer [place_buffer $name $master $x $y]
  [buffer_input $buffer] connect $net
  $iterm disconnect
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm [lindex [buffer_pins [$buffer getMaster]] 1]] connect $output
  $iterm connect $output
  return $buffer
}

proc unpad_pin {buffer} {
  set output [[$buffer findITerm [lindex [buffer_pins [$buffer getMaster]] 1]] getNet]
  set net [[buffer_input $buffer] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Clock nets that may take a register instead of its own: leaves of the same clock gate, or of
# none, through buffers alone, with a sink within PORT_LEAF_REACH of the register
proc clock_source {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [lmap bterm [$net getBTerms] {$bterm getName}] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list [$inst getName] $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[buffer_input $inst] getNet]
  }
}

proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set sink [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|ICG)} [$sink getName]] && ![$sink isBlock]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearby_leaves {db net leaves} {
  set source [clock_source $net]
  lassign [box_centre [$db getBBox]] x y
  set reach [to_dbu $::env(PORT_LEAF_REACH)]
  set found {}
  foreach leaf $leaves {
    if {$leaf eq $net} {
      continue
    }
    set near 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_point $iterm] px py
      if {abs($px - $x) + abs($py - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {$near && [clock_source $leaf] eq $source} {
      lappend found $leaf
    }
  }
  return $found
}

# A register that still misses setup on a path from a port, meets hold at FF with room and has
# setup to spare on the paths that it starts takes its clock later: behind one of the cells in
# PORT_DELAY_CELLS, placed at it, or from a nearby leaf of its clock that arrives later. Of
# these the one that gives most setup is taken, with the register's hold at FF and its launch
# slack over the keep and its clock within PORT_CLOCK_LEAD of the mean. Each is tried on the
# timer and taken back if none suits. Where the scan input would limit the hold first, it takes
# a buffer of PORT_SCAN_PAD_CELL, since it carries nothing in this mode and has a shift clock
# of 10 ns in the other.
proc delay_port_registers {clock target keep} {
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
  set leaves [clock_leaves]
  set added {}
  foreach name [lsort -unique $registers] {
    set inst [get_cells $name]
    set db [db_inst $inst]
    set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    set iterm [$db findITerm [get_property $clock_pin lib_pin_name]]
    set net [$iterm getNet]
    lassign [register_slacks $inst] launch setup hold
    lassign [box_centre [$db getBBox]] x y

    set scan_pad ""
    set scan_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == SI"]
    if {[llength $scan_pin]} {
      set others [get_pins -of_objects $inst -filter "direction == input && is_register_clock == 0 && lib_pin_name != SI"]
      if {[pin_hold $scan_pin] < [pin_hold $others]} {
        set scan_pad [pad_pin $scan_pin $::env(PORT_SCAN_PAD_CELL) scan_pad]
      }
    }

    set options {}
    foreach master $::env(PORT_DELAY_CELLS) {
      lappend options [list cell $master]
    }
    foreach leaf [nearby_leaves $db $net $leaves] {
      lappend options [list leaf $leaf]
    }
    set best ""
    foreach option $options {
      set change [later_clock $iterm $option $x $y]
      set lead [expr {[late_arrival $clock_pin] - $mean}]
      lassign [register_slacks $inst] new_launch new_setup new_hold
      earlier_clock $iterm $net $change
      puts [format "eco: try %s %s: %.1f ps after the mean, setup %.1f, hold at FF %.1f, launch %.1f ps" \
        $name [option_label $option] $lead $new_setup $new_hold $new_launch]
      if {$new_hold >= $keep && $new_launch >= $keep && $lead <= $::env(PORT_CLOCK_LEAD) && $new_setup > $setup &&
          ($best eq "" || $new_setup > [lindex $best 1])} {
        set best [list $option $new_setup $new_hold $new_launch $lead]
      }
    }

    if {$best eq ""} {
      if {$scan_pad ne ""} {
        unpad_pin $scan_pad
      }
      puts [format "eco: %s setup %.1f ps, no later clock suits (hold at FF %.1f, launch %.1f ps)" \
        $name $setup $hold $launch]
      continue
    }
    lassign $best option new_setup new_hold new_launch lead
    later_clock $iterm $option $x $y
    lappend added $name
    puts [format "eco: %s clock %s, %.1f ps after the mean: setup %.1f to %.1f, hold at FF %.1f to %.1f, launch %.1f to %.1f ps%s" \
      $name [option_label $option] $lead $setup $new_setup $hold $new_hold $launch $new_launch \
      [expr {$scan_pad eq "" ? "" : ", scan input behind $::env(PORT_SCAN_PAD_CELL)"}]]
  }
  return $added
}

# Worst setup slack at the slow corner of the paths that a register starts at an output port
proc output_slack {inst} {
  set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
  set paths [find_timing_paths -from $clock_pin -to [all_outputs] -path_delay max -corner slow]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

# A register that misses setup on a path from a port first takes a faster scan flop of the same
# function, before any later clock. A later clock gives the input side what it takes from the
# paths that the register starts, and on run pnr10_a the port's snoop kill register met its
# input only behind a 36 ps delay cell, which took tu_remap_valid 10.6 ps under its budget in
# sign-off. As an SLVT flop the same register gains some 16 ps at its input and 50 ps towards
# the port. A master is taken where the input gains, the register's hold at FF stays over the
# keep, and neither the paths that it starts nor any other end within the target lose.
proc faster_port_registers {target keep} {
  set ports [all_inputs -no_clocks]
  set ends [find_timing_paths -from $ports -path_delay max -corner slow -slack_max $target \
    -group_path_count 500 -endpoint_path_count 1]
  set registers {}
  foreach path_end $ends {
    set inst [[get_property $path_end endpoint] instance]
    if {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]] != 1 ||
        [get_property $inst is_clock_gate] || [is_macro [db_inst $inst]]} {
      continue
    }
    lappend registers [get_full_name $inst]
  }
  set swapped {}
  foreach name [lsort -unique $registers] {
    set inst [get_cells $name]
    set db [db_inst $inst]
    set master [[$db getMaster] getName]
    lassign [register_slacks $inst] launch setup hold
    set output [output_slack $inst]
    set before [near_ends $target]
    set best ""
    foreach other [same_function_masters $master] {
      $db swapMaster [find_master $other]
      lassign [register_slacks $inst] new_launch new_setup new_hold
      set new_output [output_slack $inst]
      if {$new_setup > $setup + 0.2 && $new_hold >= $keep && $new_launch >= min($launch, $keep) &&
          $new_output >= $output - 0.05 && ($best eq "" || $new_setup > [lindex $best 1]) &&
          [others_keep $before [near_ends $target] ""]} {
        set best [list $other $new_setup $new_hold $new_launch $new_output]
      }
      $db swapMaster [find_master $master]
    }
    if {$best eq ""} {
      puts [format "eco: %s stays %s (setup %.1f, hold at FF %.1f ps)" $name $master $setup $hold]
      continue
    }
    lassign $best other new_setup new_hold new_launch new_output
    $db swapMaster [find_master $other]
    lappend swapped $name
    puts [format "eco: %s from %s to %s: setup %.1f to %.1f, hold at FF %.1f to %.1f, launch %.1f to %.1f, to ports %.1f to %.1f ps" \
      $name $master $other $setup $new_setup $hold $new_hold $launch $new_launch $output $new_output]
  }
  return $swapped
}

# A later clock for a register's clock pin: a delay cell in front of it or another leaf
proc later_clock {iterm option x y} {
  lassign $option kind choice
  set net [$iterm getNet]
  $iterm disconnect
  if {$kind eq "cell"} {
    set buffer [place_buffer [fresh_name port_clock_delay] $choice $x $y]
    [buffer_input $buffer] connect $net
    $iterm connect [buffer_output $buffer [$buffer getName]]
    return $buffer
  }
  $iterm connect $choice
  return ""
}

proc earlier_clock {iterm net change} {
  set output [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$change ne ""} {
    odb::dbInst_destroy $change
    odb::dbNet_destroy $output
  }
}

proc option_label {option} {
  lassign $option kind choice
  if {$kind eq "cell"} {
    return "behind $choice"
  }
  return "on [$choice getName]"
}

# Cells of the late paths to an end of a port path that still has less than the target of setup
# take another size or a faster threshold voltage of the same function. A change stays where
# its path gains, the end loses nothing, its hold and the layout's at FF stay over the keep,
# and no other end within the target loses more than 0.5 ps. The compare trees behind the kill registers have
# half a dozen paths within 3 ps of each other, so each of the ten worst paths is taken in
# turn, and the paths are found again after each round, at most PORT_RESIZE_ROUNDS times.
proc same_function_masters {master} {
  if {![regexp {^([A-Z0-9]+)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $master -> base size vt]} {
    return {}
  }
  # Hold buffers are buffers too
  set bases [expr {$base in {BUF HB} ? {BUF HB} : [list $base]}]
  set order {R L SL}
  set vts [lrange $order [lsearch -exact $order $vt] end]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {$name ne $master && [regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} $name -> other_base other_vt] &&
          $other_base in $bases && $other_vt in $vts} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

proc near_ends {target} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $target \
      -group_path_count 500 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}

proc others_keep {before after skip} {
  dict for {name slack} $after {
    if {$name eq $skip} {
      continue
    }
    if {![dict exists $before $name] || $slack < [dict get $before $name] - 0.5} {
      return 0
    }
  }
  return 1
}

# Stages of a late path as {instance master load_pin}: each cell with the pin of the path that it
# drives
proc path_stages {path_end} {
  set stages {}
  set cell ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set cell [$pin instance]
    } elseif {$cell ne ""} {
      lappend stages [list $cell [get_property $cell ref_name] $pin]
      set cell ""
    }
  }
  return $stages
}

proc path_slack {start endpoint} {
  set paths [find_timing_paths -from $start -to $endpoint -path_delay max -corner slow]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

proc resize_port_paths {target keep} {
  set changed {}
  set ports [all_inputs -no_clocks]
  set ends [find_timing_paths -from $ports -path_delay max -corner slow -slack_max $target \
    -group_path_count 100 -endpoint_path_count 1]
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    set name [get_full_name $endpoint]
    lassign [end_slacks $endpoint] start_setup start_hold
    for {set round 0} {$round < $::env(PORT_RESIZE_ROUNDS)} {incr round} {
      set paths [find_timing_paths -to $endpoint -path_delay max -corner slow -slack_max $target \
        -group_path_count 10 -endpoint_path_count 10 -unique_paths_to_endpoint]
      set round_changed 0
      foreach late $paths {
        set start [get_property $late startpoint]
        foreach stage [path_stages $late] {
          lassign $stage inst master load
          set db [db_inst $inst]
          if {$db eq "NULL" || [$db isDoNotTouch] || [get_property $inst is_sequential] ||
              [get_property $inst is_clock_gate]} {
            continue
          }
          set master [[$db getMaster] getName]
          set before [near_ends $target]
          set hold_floor [expr {min([worst_slack -min -corner fast], $keep)}]
          set slack [path_slack $start $endpoint]
          lassign [end_slacks $endpoint] setup hold
          set best ""
          foreach other [same_function_masters $master] {
            $db swapMaster [find_master $other]
            set new_slack [path_slack $start $endpoint]
            lassign [end_slacks $endpoint] new_setup new_hold
            if {$new_slack > $slack + 0.2 && $new_setup >= $setup - 0.05 && $new_hold >= $keep &&
                ($best eq "" || $new_slack > [lindex $best 1]) && [worst_slack -min -corner fast] >= $hold_floor &&
                [others_keep $before [near_ends $target] $name]} {
              set best [list $other $new_slack]
            }
            $db swapMaster [find_master $master]
          }
          if {$best ne ""} {
            $db swapMaster [find_master [lindex $best 0]]
            lappend changed [get_full_name $inst]
            incr round_changed
            puts [format "eco: %s from %s to %s, %s from %s setup %.1f to %.1f ps" [get_full_name $inst] $master \
              [lindex $best 0] $name [get_full_name $start] $slack [lindex $best 1]]
          }
        }
      }
      if {!$round_changed} {
        break
      }
    }
    lassign [end_slacks $endpoint] setup hold
    puts [format "eco: %s setup %.1f to %.1f ps, hold at FF %.1f to %.1f ps by other cells" $name $start_setup \
      $setup $start_hold $hold]
  }
  return $changed
}

# Clock gates that miss setup at their enable take the faster threshold voltage of the same
# size where the end gains, and the registers behind the gate, whose clock then comes earlier,
# miss no setup and keep their hold
proc gated_registers {inst} {
  set found {}
  set nets [list [gate_output_net [db_inst $inst]]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[regexp {^BUF} [[$sink getMaster] getName]]} {
          lappend next [[$sink findITerm [lindex [buffer_pins [$sink getMaster]] 1]] getNet]
        } else {
          set cell [get_cells [plain_name [$sink getName]]]
          if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
            lappend found $cell
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc group_slacks {insts} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach inst $insts {
    lassign [register_slacks $inst] launch setup hold
    set worst_setup [expr {min($worst_setup, $launch, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  list $worst_setup $worst_hold
}

proc faster_clock_gates {target keep} {
  set swapped {}
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $target \
    -group_path_count 500 -endpoint_path_count 1]
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    if {[$endpoint is_top_level_port]} {
      continue
    }
    set inst [$endpoint instance]
    set db [db_inst $inst]
    set master [[$db getMaster] getName]
    if {![regexp {^(ICGx[0-9p]+)_ASAP7_75t_(R|L)$} $master -> size vt]} {
      continue
    }
    set faster [expr {$vt eq "R" ? "${size}_ASAP7_75t_L" : "${size}_ASAP7_75t_SL"}]
    set gated [gated_registers $inst]
    set slack [lindex [end_slacks $endpoint] 0]
    lassign [group_slacks $gated] setup hold
    $db swapMaster [find_master $faster]
    set new_slack [lindex [end_slacks $endpoint] 0]
    lassign [group_slacks $gated] new_setup new_hold
    if {$new_slack > $slack && $new_setup >= min($setup, 0.0) && $new_hold >= min($hold, $keep)} {
      lappend swapped [get_full_name $inst]
      puts [format "eco: %s to %s, enable setup %.1f to %.1f ps, %d registers behind it setup %.1f to %.1f, hold at FF %.1f to %.1f ps" \
        [get_full_name $inst] $faster $slack $new_slack [llength $gated] $setup $new_setup $hold $new_hold]
    } else {
      $db swapMaster [find_master $master]
      puts [format "eco: %s stays %s (enable setup %.1f, as %s %.1f ps, registers behind it setup %.1f to %.1f, hold at FF %.1f to %.1f ps)" \
        [get_full_name $inst] $master $slack $faster $new_slack $setup $new_setup $hold $new_hold]
    }
  }
  return $swapped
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
# limit less the margin; parasitics stay, so the timer reads the change as it will be. With a
# keep, a master is taken only where the worst hold at FF stays over the keep (or where it was)
# and the worst setup at SS loses nothing below 0.
proc speed_slow_drivers {limit {keep ""}} {
  set changed {}
  foreach pin [slow_data_pins $limit] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || [$driver is_top_level_port]} {
      continue
    }
    set inst [$driver instance]
    set db [db_inst $inst]
    if {$db eq "NULL" || [$db isDoNotTouch]} {
      continue
    }
    set original [[$db getMaster] getName]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set before [tcl::mathfunc::max {*}[lmap load $loads {pin_slew $load}]]
    if {$keep ne ""} {
      set setup_floor [expr {min([worst_slack -max -corner slow], 0.0)}]
      set hold_floor [expr {min([worst_slack -min -corner fast], $keep)}]
    }
    set done 0
    foreach master [faster_masters $original] {
      if {[[ord::get_db] findMaster $master] eq "NULL"} {
        continue
      }
      $db swapMaster [find_master $master]
      set after [tcl::mathfunc::max {*}[lmap load $loads {pin_slew $load}]]
      if {$after <= $limit && ($keep eq "" || ([worst_slack -max -corner slow] >= $setup_floor &&
          [worst_slack -min -corner fast] >= $hold_floor))} {
        puts [format "eco: %s from %s to %s, %s from %.1f to %.1f ps" [get_full_name $inst] $original \
          $master [get_full_name $pin] $before $after]
        lappend changed $db
        set done 1
        break
      }
    }
    if {!$done} {
      $db swapMaster [find_master $original]
    }
    # A driver of the largest size can still pass on a slow edge: the cell before it speeds up
    set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
    set previous [expr {$input eq "" ? "" : [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] \
      -filter "direction == output"] 0]}]
    if {!$done && $keep ne "" && $previous ne "" && ![$previous is_top_level_port] &&
        ![[db_inst [$previous instance]] isDoNotTouch]} {
      set previous_inst [$previous instance]
      set previous_db [db_inst $previous_inst]
      set previous_master [[$previous_db getMaster] getName]
      foreach master [faster_masters $previous_master] {
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
          continue
        }
        $previous_db swapMaster [find_master $master]
        set after [tcl::mathfunc::max {*}[lmap load $loads {pin_slew $load}]]
        if {$after <= $limit && [worst_slack -max -corner slow] >= $setup_floor &&
            [worst_slack -min -corner fast] >= $hold_floor} {
          puts [format "eco: %s from %s to %s, %s from %.1f to %.1f ps" [get_full_name $previous_inst] \
            $previous_master $master [get_full_name $pin] $before $after]
          lappend changed $previous_db
          set done 1
          break
        }
      }
      if {!$done} {
        $previous_db swapMaster [find_master $previous_master]
      }
    }
    if {!$done} {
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

# After the routed repair, on its extraction. From here on the ports count from the mean clock
# arrival of this layout, as sign-off counts them: the reference register of the routed SDC was
# chosen on the estimates behind the tree, and on run pnr8_g the port paths read up to 7 ps
# worse at SS than sign-off read them. The steps that follow leave no repair behind them, so they
# keep PORT_CLOCK_KEEP of hold at FF, against the 10 ps of the repair: on run pnr8_g the ECO and
# sign-off read the hold at FF of the break kill registers within 0.2 ps. Returns how many
# changes were made.
proc count_ports_from_mean {spef} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_DIR)/constraints.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_port_clocks {} {
  extract_for_corners $::env(RESULTS_DIR)/5_eco_repaired.spef
  count_ports_from_mean $::env(RESULTS_DIR)/5_eco_repaired.spef
  set target $::env(PORT_SETUP_TARGET)
  set keep $::env(PORT_CLOCK_KEEP)

  # Surplus hold buffers out
  set before [net_pin_table]
  remove_fillers
  global_route -start_incremental
  set surplus [surplus_hold_buffers $target $keep]
  foreach name $surplus {
    set cells [get_cells $name]
    if {[llength $cells] == 1} {
      remove_buffers $cells
    }
  }
  puts "eco: [llength $surplus] more hold buffers out"
  detailed_placement
  check_placement -verbose
  route_touched $before hold_buffers 5_eco_hold_drc.rpt
  extract_for_corners $::env(RESULTS_DIR)/5_eco_hold.spef

  # Later clocks, faster clock gates
  set before [net_pin_table]
  remove_fillers
  global_route -start_incremental
  set faster [faster_port_registers $target $keep]
  puts "eco: [llength $faster] port registers take a faster flop"
  set delayed [delay_port_registers clk $target $keep]
  puts "eco: [llength $delayed] port registers wait for the clock"
  set gates [faster_clock_gates $target $keep]
  puts "eco: [llength $gates] clock gates faster"
  set resized [resize_port_paths $target $keep]
  puts "eco: [llength $resized] cells of port paths resized"
  set slew_limit [expr {$::env(DATA_SLEW_LIMIT) - $::env(DATA_SLEW_MARGIN)}]
  set sped [speed_slow_drivers $slew_limit $keep]
  puts "eco: [llength $sped] drivers faster for slew after the repair"
  detailed_placement
  check_placement -verbose
  # The router's check of the whole layout after this routing is the stage's last
  route_touched $before port_clocks 5_eco_drc.rpt
  expr {[llength $surplus] + [llength $faster] + [llength $delayed] + [llength $gates] + [llength $resized] +
    [llength $sped]}
}

# Slew and scan hold on the final extraction
# Every routing step moves wires a little, and on run pnr10_g a repeater that the routed repair
# had laid in read 89.7 ps at SS after the last routing, and 93.7 ps in sign-off; on run pnr10_i
# a scan input ended 0.5 ps short of hold at FF. The drivers of pins still over the limit less
# the margin on the final extraction are sped up, scan inputs under the keep of hold at FF take
# a buffer of PORT_SCAN_PAD_CELL, and the layout is routed and extracted again, at most twice.
proc short_scan_inputs {keep} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $keep -group_path_count 100 \
      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SI"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc last_slew_passes {spef} {
  set limit [expr {$::env(DATA_SLEW_LIMIT) - $::env(DATA_SLEW_MARGIN)}]
  set keep $::env(PORT_CLOCK_KEEP)
  set count 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set scan_pins [short_scan_inputs $keep]
    if {![llength [slow_data_pins $limit]] && ![llength $scan_pins]} {
      break
    }
    set before [net_pin_table]
    remove_fillers
    global_route -start_incremental
    set sped [speed_slow_drivers $limit $keep]
    foreach pin $scan_pins {
      pad_pin $pin $::env(PORT_SCAN_PAD_CELL) scan_pad
      puts [format "eco: %s behind %s for hold" [get_full_name $pin] $::env(PORT_SCAN_PAD_CELL)]
    }
    puts "eco: last pass $pass, [llength $sped] drivers faster, [llength $scan_pins] scan inputs padded"
    detailed_placement
    check_placement -verbose
    route_touched $before last_pass_$pass 5_eco_drc.rpt
    extract_for_corners $spef
    set changes [expr {[llength $sped] + [llength $scan_pins]}]
    incr count $changes
    if {!$changes} {
      break
    }
  }
  return $count
}
