# Clock trunks, SRAM branch and clock balance, in the database

proc to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 40 "No clock port $port"
  }
  return [$bterm getNet]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 41 "No master $name in the libraries read"
  }
  return $master
}

# Input and output pin names of a buffer master
proc buffer_pins {master} {
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  list $input $output
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

# Clock gates of the kit (ICGx)
proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc gate_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Keep-outs for trunk cells: macros with their halo, and placement blockages
proc keepout_boxes {} {
  set block [ord::get_db_block]
  set halo [to_dbu $::env(MACRO_HALO)]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc blocked_by {x y} {
  global keepouts
  if {![info exists keepouts]} {
    set keepouts [keepout_boxes]
  }
  set found {}
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend found $box
    }
  }
  return $found
}

# Nearest point to x y (dbu) that lies in the core and outside every keep-out. Points are
# pushed out across each side of the keep-outs that hold them, and those again, four deep.
proc free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [to_dbu 1.0]
  set points [list [list $x $y]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set best ""
    set next {}
    foreach point $points {
      lassign $point px py
      set px [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $px))}]
      set py [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $py))}]
      set boxes [blocked_by $px $py]
      if {![llength $boxes]} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend next [list [expr {$x0 - $margin}] $py] [list [expr {$x1 + $margin}] $py] \
          [list $px [expr {$y0 - $margin}]] [list $px [expr {$y1 + $margin}]]
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
    set points [lsort -unique $next]
  }
  utl::error FLW 44 "No free place for a clock buffer near [to_um $x] [to_um $y]"
}

# A cell placed inside a fence joins the fence's group, so that legalization keeps it there.
proc join_fence {inst} {
  lassign [box_centre [$inst getBBox]] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set groups [$region getGroups]
        if {[llength $groups] && [$inst getGroup] eq "NULL"} {
          [lindex $groups 0] addInst $inst
        }
        return
      }
    }
  }
}

proc place_buffer {name master_name x y} {
  set master [find_master $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [free_point $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  join_fence $inst
  return $inst
}

# A net takes its own name beside its driver's, because a netlist cannot give a wire and an
# instance the same name.
proc buffer_output {inst name} {
  lassign [buffer_pins [$inst getMaster]] input output
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  return $net
}

proc buffer_input {inst} {
  lassign [buffer_pins [$inst getMaster]] input output
  $inst findITerm $input
}

# Registers of a clock as {iterm x y gate}, in dbu: the clock pins on the port's net, and those
# behind each clock gate on it with the gate named
proc clock_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_macro $inst]} {
      continue
    }
    if {[is_clock_gate $inst] && $::env(CLOCK_GATE_COPIES)} {
      set ::gate_clock_pin($inst) [[$iterm getMTerm] getName]
      foreach gated [[gate_output_net $inst] getITerms] {
        if {[$gated isInputSignal]} {
          lappend registers [list $gated {*}[box_centre [[$gated getInst] getBBox]] $inst]
        }
      }
      continue
    }
    lappend registers [list $iterm {*}[box_centre [$inst getBBox]] ""]
  }
  return $registers
}

# Two halves of equal count, cut across the longer side of their bounding box
proc split_registers {registers} {
  set xs [lmap register $registers {lindex $register 1}]
  set ys [lmap register $registers {lindex $register 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $registers]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc centre {registers} {
  set count [llength $registers]
  list [expr {round([tcl::mathop::+ {*}[lmap register $registers {lindex $register 1}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap register $registers {lindex $register 2}]] / double($count))}]
}

proc move_pins {registers net} {
  foreach register $registers {
    set iterm [lindex $register 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# A copy of a clock gate for the registers of one tap, on the gate's own enable nets. The first
# tap that a gate reaches takes the gate itself.
proc gate_copy {gate path x y} {
  global gate_copies
  set block [ord::get_db_block]
  if {![info exists gate_copies($gate)]} {
    set gate_copies($gate) {}
    set copy $gate
  } else {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tap$path]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
  }
  lassign [free_point $x $y] x y
  set master [$copy getMaster]
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  join_fence $copy
  lappend gate_copies($gate) $copy
  return $copy
}

# One tap: a buffer for the registers on the clock itself, and a second one for the copies of
# the clock gates that serve the rest, each copy beside its registers. Local trees are built
# under both and behind each copy.
proc trunk_tap {clock registers path} {
  global trunk_cells
  set master $::env(CLOCK_TRUNK_BUFFER)
  set plain {}
  set gated [dict create]
  foreach register $registers {
    set gate [lindex $register 3]
    if {$gate eq ""} {
      lappend plain $register
    } else {
      dict lappend gated $gate $register
    }
  }
  set inputs {}

  if {[llength $plain]} {
    lassign [centre $plain] x y
    set tap [place_buffer ${clock}_tap$path $master $x $y]
    set net [buffer_output $tap ${clock}_tap$path]
    move_pins $plain $net
    lappend trunk_cells $tap
    lappend inputs [buffer_input $tap]
  }

  if {[dict size $gated]} {
    set copies {}
    dict for {gate members} $gated {
      lassign [centre $members] x y
      set copy [gate_copy $gate $path $x $y]
      set net [odb::dbNet_create [ord::get_db_block] ${clock}_gated_[incr ::gated_count]]
      $net setSigType CLOCK
      set output ""
      foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set old [$output getNet]
      $output disconnect
      if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
      $output connect $net
      move_pins $members $net
      lappend copies [list $copy {*}[box_centre [$copy getBBox]] $gate]
    }
    lassign [centre $copies] x y
    set tap [place_buffer ${clock}_gates$path $master $x $y]
    set net [buffer_output $tap ${clock}_gates$path]
    foreach entry $copies {
      lassign $entry copy x y gate
      set pin [$copy findITerm $::gate_clock_pin($gate)]
      $pin disconnect
      $pin connect $net
    }
    lappend trunk_cells $tap
    lappend inputs [buffer_input $tap]
  }
  return [list $inputs {*}[centre $registers]]
}

# A point of an L-shaped way from one point to another, at a distance along it, x or y first
proc way_point {from to along x_first} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$x_first} {
    if {$along <= abs($x1 - $x0)} {
      return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
    }
    return [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]]
  }
  if {$along <= abs($y1 - $y0)} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
  }
  list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}] $y1
}

# Repeaters from a driver's net to a child's inputs, every CLOCK_TRUNK_SEGMENT um or less along
# the way. Of the two L-shaped ways the one whose repeaters move least off it is taken. Both
# children of a node get the same count, so that they stay balanced.
proc trunk_wire {clock net inputs from to count path} {
  global trunk_cells
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best ""
  foreach x_first {1 0} {
    set points {}
    set moved 0
    for {set index 1} {$index <= $count} {incr index} {
      set point [way_point $from $to [expr {$length * $index / double($count + 1)}] $x_first]
      set free [free_point {*}[lmap value $point {expr {round($value)}}]]
      set moved [expr {$moved + abs([lindex $free 0] - [lindex $point 0]) + abs([lindex $free 1] - [lindex $point 1])}]
      lappend points $free
    }
    if {$best eq "" || $moved < [lindex $best 0]} {
      set best [list $moved $points]
    }
  }
  set index 0
  foreach point [lindex $best 1] {
    incr index
    set repeater [place_buffer ${clock}_trunk${path}_$index $::env(CLOCK_TRUNK_BUFFER) {*}$point]
    [buffer_input $repeater] connect $net
    set net [buffer_output $repeater ${clock}_trunk${path}_$index]
    lappend trunk_cells $repeater
  }
  foreach iterm $inputs {
    $iterm connect $net
  }
}

proc repeater_count {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  expr {max(0, int(ceil($length / $::env(CLOCK_TRUNK_SEGMENT))) - 1)}
}

# One branch of a trunk, by halving the registers: taps at the last level, and above them a
# buffer halfway between its two children, so that both see the same wire. Returns the branch's
# input pins and its place.
proc trunk_branch {clock registers levels path} {
  global trunk_cells
  if {$levels == 0 || [llength $registers] < 2} {
    return [trunk_tap $clock $registers $path]
  }
  lassign [split_registers $registers] low high
  lassign [trunk_branch $clock $low [expr {$levels - 1}] ${path}0] first_inputs first_x first_y
  lassign [trunk_branch $clock $high [expr {$levels - 1}] ${path}1] second_inputs second_x second_y
  set x [expr {($first_x + $second_x) / 2}]
  set y [expr {($first_y + $second_y) / 2}]
  set inst [place_buffer ${clock}_trunk$path $::env(CLOCK_TRUNK_BUFFER) $x $y]
  set net [buffer_output $inst ${clock}_trunk$path]
  set here [box_centre [$inst getBBox]]
  set count [expr {max([repeater_count $here [list $first_x $first_y]], \
    [repeater_count $here [list $second_x $second_y]])}]
  trunk_wire $clock $net $first_inputs $here [list $first_x $first_y] $count ${path}0
  trunk_wire $clock $net $second_inputs $here [list $second_x $second_y] $count ${path}1
  lappend trunk_cells $inst
  return [list [list [buffer_input $inst]] {*}$here]
}

# Trunk of one clock from its port: a root buffer at the pin, then levels of branches down to
# taps of about CLOCK_TAP_SINKS registers each. Macro clock pins are left out (see
# hang_macro_clocks).
proc build_trunk {clock} {
  global trunk_cells
  set port_net [clock_port_net $clock]
  set registers [clock_registers $port_net]
  set count [llength $registers]
  set levels [expr {max(0, int(ceil(log(double($count) / $::env(CLOCK_TAP_SINKS)) / log(2.0) - 0.1)))}]

  set bterm [[ord::get_db_block] findBTerm $clock]
  set root [place_buffer ${clock}_root $::env(CLOCK_TRUNK_BUFFER) {*}[box_centre [$bterm getBBox]]]
  [buffer_input $root] connect $port_net
  lappend trunk_cells $root
  set root_net [buffer_output $root ${clock}_root]

  lassign [trunk_branch $clock $registers $levels ""] inputs x y
  set here [box_centre [$root getBBox]]
  trunk_wire $clock $root_net $inputs $here [list $x $y] [repeater_count $here [list $x $y]] _root
  puts "Clock trunk $clock: $count registers, [expr {1 << $levels}] taps"
}

# Macro clock pins, taken off their net until the register tree stands
proc detach_macro_clocks {clock} {
  set pins {}
  foreach iterm [[clock_port_net $clock] getITerms] {
    if {[$iterm isInputSignal] && [is_macro [$iterm getInst]]} {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  puts "Clock $clock: [llength $pins] macro clock pins detached"
  return $pins
}

# Database names keep the backslashes of escaped bus indices, and the timer's do not
proc plain_name {name} {
  string map {\\ {}} $name
}

# Timer pin of a database pin; brackets in bus names would read as patterns
proc sta_pin {iterm} {
  set name [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Database instance of a timer instance
proc db_inst {inst} {
  global db_insts
  set name [get_full_name $inst]
  if {![info exists db_insts($name)]} {
    foreach candidate [[ord::get_db_block] getInsts] {
      set db_insts([plain_name [$candidate getName]]) $candidate
    }
  }
  if {![info exists db_insts($name)]} {
    return "NULL"
  }
  return $db_insts($name)
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  box_centre $box
}

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Drivers of one clock's tree: every buffer or inverter output that carries the clock
proc clock_tree_drivers {clock} {
  set drivers {}
  set nets [list [clock_port_net $clock]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lassign [buffer_pins [$inst getMaster]] input output
        if {[llength [$inst getITerms]] > 4 || $output eq "" || [is_clock_gate $inst] || [is_macro $inst]} {
          continue
        }
        set out [$inst findITerm $output]
        if {[$out getNet] ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend drivers $out
          lappend next [$out getNet]
        }
      }
    }
    set nets $next
  }
  return $drivers
}

# The count nearest to x y of a list of {item x y}
proc nearest {items x y count} {
  set ranked [lmap item $items {
    list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 0]
  }]
  lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}
}

proc register_places {clock} {
  set registers {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set inst [db_inst [$pin instance]]
    if {$inst ne "NULL" && ![is_macro $inst]} {
      lappend registers [list $pin {*}[box_centre [$inst getBBox]]]
    }
  }
  return $registers
}

# Mean late arrival at the registers nearest to a macro clock pin
proc neighbour_arrival {registers iterm} {
  lassign [pin_point $iterm] x y
  set times [lmap pin [nearest $registers $x $y $::env(SRAM_NEIGHBOURS)] {late_arrival $pin}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A clock net that drives only buffers, inverters and gates, which routes on the trunk layers
proc inner_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && ![is_clock_gate $inst]} {
      return 0
    }
  }
  return 1
}

proc move_cell {inst x y} {
  lassign [free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The inner driver of a clock's tree near x y whose arrival comes closest to a time. Wire to a
# far driver costs 0.2 ps/um in the choice, and 1 ps/um more beyond SRAM_REACH, where the branch's
# first buffer would drive too long a wire for the slew limit.
proc closest_driver {drivers x y time} {
  set best ""
  foreach driver [nearest $drivers $x $y 80] {
    lassign $driver out arrival
    lassign [box_centre [[$out getInst] getBBox]] driver_x driver_y
    set distance [to_um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set beyond [expr {max(0.0, $distance - $::env(SRAM_REACH))}]
    set cost [expr {abs($arrival - $time) + 0.2 * $distance + 1.0 * $beyond}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $out]
    }
  }
  lindex $best 1
}

# SRAM branch: each macro clock pin gets a branch of two buffers, a small one beside a driver of
# the register tree and a strong one beside the macro pin. The driver is the one whose arrival,
# two buffers on, comes closest to the registers around the macro less the lead. Only inner nets
# of the tree are taken, and the small buffer keeps their load light, since the registers under
# them would otherwise end later. The lead meets the macros' input hold and gives their read
# paths the same time.
proc hang_macro_clocks {clock pins lead} {
  set registers [register_places $clock]
  set drivers {}
  foreach iterm [clock_tree_drivers $clock] {
    if {[inner_net [$iterm getNet]]} {
      lappend drivers [list [list $iterm [late_arrival [sta_pin $iterm]]] \
        {*}[box_centre [[$iterm getInst] getBBox]]]
    }
  }

  set branches {}
  foreach iterm $pins {
    set name [plain_name [[$iterm getInst] getName]]
    regsub -all {[^A-Za-z0-9_]+} $name _ name
    lassign [free_point {*}[pin_point $iterm]] x y
    set time [expr {[neighbour_arrival $registers $iterm] - $lead - $::env(SRAM_BRANCH_DELAY)}]
    set out [closest_driver $drivers $x $y $time]
    lassign [box_centre [[$out getInst] getBBox]] driver_x driver_y
    set first [place_buffer ${clock}_sram_${name}_tap $::env(SRAM_TAP_BUFFER) $driver_x $driver_y]
    set second [place_buffer ${clock}_sram_$name $::env(SRAM_CLOCK_BUFFER) $x $y]
    [buffer_input $first] connect [$out getNet]
    [buffer_input $second] connect [buffer_output $first ${clock}_sram_${name}_tap]
    $iterm connect [buffer_output $second ${clock}_sram_$name]
    lappend branches [list $iterm $first $second]
  }

  # The north table banks have their clock pin at the far end of a channel that holds no cells,
  # about 85 um from the strong buffer at its mouth. A long way to a macro pin gets wide wire,
  # which took such a pin from 174 to 47 ps of slew at SS.
  create_ndr -name sram_clock -width *$::env(SRAM_WIDE_WIRE) -spacing *2
  foreach branch $branches {
    lassign $branch iterm first second
    lassign [pin_point $iterm] x y
    lassign [box_centre [$second getBBox]] buffer_x buffer_y
    if {[to_um [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]] > $::env(SRAM_WIDE_LENGTH)} {
      assign_ndr -ndr sram_clock -net [[$iterm getNet] getName]
    }
  }

  # The first choice misses by what the wires and buffers add. Each macro whose lead is more
  # than a sixth off moves to a driver earlier or later by the miss.
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach branch $branches {
      lassign $branch iterm first second
      set miss [expr {$lead - ([neighbour_arrival $registers $iterm] - [late_arrival [sta_pin $iterm]])}]
      if {abs($miss) <= $lead / 6.0} {
        continue
      }
      set input [buffer_input $first]
      set now [late_arrival [sta_pin [[$input getNet] getFirstOutput]]]
      lassign [box_centre [$second getBBox]] x y
      set out [closest_driver $drivers $x $y [expr {$now - $miss}]]
      if {[$out getNet] ne [$input getNet]} {
        $input disconnect
        $input connect [$out getNet]
        move_cell $first {*}[box_centre [[$out getInst] getBBox]]
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
  set cells {}
  foreach branch $branches {
    lappend cells [lindex $branch 1] [lindex $branch 2]
  }
  return $cells
}

# Mean late arrival at the registers of a clock, macros left out
proc mean_register_arrival {clock} {
  set pins [all_registers -clock_pins -rise_clock [get_clocks $clock]]
  set times {}
  foreach pin $pins {
    if {![is_macro [db_inst [$pin instance]]]} {
      lappend times [late_arrival $pin]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Buffers ahead of a clock's root buffer, one at a time, until its registers end within half a
# buffer of the reference clock's. What a buffer adds is measured as it goes. They stand between
# the port and the root, so that the root still drives the trunk's first wire: behind it, the
# last small buffer drove that wire with 84 ps of slew once the trunk segments were 160 um.
proc delay_clock {clock reference} {
  set root [[ord::get_db_block] findInst ${clock}_root]
  set net [[[$root findITerm [lindex [buffer_pins [$root getMaster]] 0]] getNet] getName]
  lassign [box_centre [$root getBBox]] x y
  set step $::env(CLOCK_BALANCE_STEP)
  set added {}
  estimate_parasitics -placement
  set time [mean_register_arrival $clock]
  set target [mean_register_arrival $reference]
  for {set count 0} {$count < $::env(CLOCK_BALANCE_ROUNDS)} {incr count} {
    if {$target - $time < $step / 2.0} {
      break
    }
    unset_dont_touch [list $net [$root getName]]
    lappend added [insert_buffer -net $net -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
      -location [list [to_um $x] [to_um $y]] -buffer_name ${clock}_delay -net_name ${clock}_delay]
    set_dont_touch [list [$root getName]]
    estimate_parasitics -placement
    set before $time
    set time [mean_register_arrival $clock]
    set step [expr {max(1.0, $time - $before)}]
  }
  puts [format "Clock %s: %d delay buffers, registers end %.1f ps against %.1f ps for %s" \
    $clock [llength $added] $time $target $reference]
  return $added
}

# Port registers
# Sign-off holds every register on a port path to within a window of its clock's mean arrival,
# since each port's delay counts from that mean. The tree builder balances by cluster, and a
# cluster at the end of a deep branch can leave such a register far behind the mean (two
# ingress registers 74 ps late at SS in run pnr4_i). Each port register that ends more than
# PORT_CLOCK_WINDOW from the mean moves to the driver of its clock gating domain nearby whose
# arrival comes nearest to the mean; a move that does not bring it nearer is taken back.

# Clock pins of the registers that start or end a path at a port of the clock, scan ports
# aside, each with the sides it serves (input, output or both)
proc port_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set found [dict create]
  set sides [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [$pin instance]
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
      dict set sides [get_full_name $clock_pin] input 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set found [get_full_name $pin] $pin
      dict set sides [get_full_name $pin] output 1
    }
  }
  set pins {}
  set clock_object [get_clocks $clock]
  dict for {name pin} $found {
    if {[lsearch -exact [get_property $pin clocks] $clock_object] >= 0 &&
        ![is_macro [db_inst [$pin instance]]]} {
      set side [dict keys [dict get $sides $name]]
      lappend pins [list $pin [expr {[llength $side] == 1 ? $side : "both"}]]
    }
  }
  return $pins
}

# The first clock gate above a clock net, or "" for none: registers keep their gate
proc gating_domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst getName]
    }
    lassign [buffer_pins [$inst getMaster]] input output
    if {$input eq "" || [llength [$inst getITerms]] > 4} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# On the global routes (lean 1) a register moves only once it stands more than the trigger from
# the mean, and within the window it takes the driver that suits its side: the latest for a
# register that only takes inputs, the earliest for one that only drives outputs. Moved to the
# nearest arrival to the mean there, the tu_remap_frame registers went from 37 ps ahead of it
# to 12 ps after it, and their outputs missed by up to 42.9 ps (run pnr7_d).
proc even_port_registers {clock {estimate {estimate_parasitics -placement}} {trigger ""} {lean 0}} {
  set window $::env(PORT_CLOCK_WINDOW)
  if {$trigger eq ""} {
    set trigger $window
  }
  set reach [to_dbu $::env(PORT_CLOCK_REACH)]
  {*}$estimate
  set mean [mean_register_arrival $clock]
  # Drivers of local trees (trunk cells aside) with their domain, place, arrival and slew
  set drivers {}
  foreach out [clock_tree_drivers $clock] {
    set inst [$out getInst]
    if {[$inst isDoNotTouch]} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    set pin [sta_pin $out]
    lappend drivers [list $out [gating_domain [$out getNet]] $x $y [late_arrival $pin] [pin_slew $pin]]
  }
  set moves {}
  foreach entry [port_register_pins $clock] {
    lassign $entry pin side
    set arrival [late_arrival $pin]
    if {abs($arrival - $mean) <= $trigger} {
      continue
    }
    set inst [db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set domain [gating_domain $net]
    lassign [box_centre [$inst getBBox]] x y
    # What the register's own net adds behind its driver
    set behind [expr {$arrival - [late_arrival [sta_pin [$net getFirstOutput]]]}]
    set best ""
    foreach driver $drivers {
      lassign $driver out driver_domain driver_x driver_y driver_arrival driver_slew
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$driver_domain ne $domain || $distance > $reach || $driver_slew > 0.75 * $::env(CLOCK_SLEW_LIMIT) ||
          [$out getNet] eq $net} {
        continue
      }
      set offset [expr {$driver_arrival + min($behind, 10.0) - $mean}]
      set miss [expr {abs($offset)}]
      set rank $miss
      if {$lean && $miss <= $window} {
        switch $side {
          input {set rank [expr {-$offset - 1000.0}]}
          output {set rank [expr {$offset - 1000.0}]}
          default {set rank [expr {$miss - 1000.0}]}
        }
      }
      if {$best eq "" || $rank < [lindex $best 0]} {
        set best [list $rank $out $miss]
      }
    }
    if {$best ne "" && [lindex $best 2] < abs($arrival - $mean)} {
      lappend moves [list $iterm $net $pin $arrival]
      $iterm disconnect
      $iterm connect [[lindex $best 1] getNet]
    }
  }
  {*}$estimate
  set kept 0
  foreach move $moves {
    lassign $move iterm net pin before
    set after [late_arrival $pin]
    if {abs($after - $mean) >= abs($before - $mean)} {
      $iterm disconnect
      $iterm connect $net
    } else {
      incr kept
      puts [format "Port register %s: %.1f to %.1f ps from the mean" [get_full_name $pin] \
        [expr {$before - $mean}] [expr {$after - $mean}]]
    }
  }
  if {$kept < [llength $moves]} {
    {*}$estimate
  }
  puts [format "Clock %s: %d of %d moves of port registers kept, mean %.1f ps" $clock $kept \
    [llength $moves] $mean]
}

# Late port registers
# The snoop kill registers take the compare of sn_addr against every merge slot and the crossing
# of the field in one cycle, while their outputs have time to spare, so they wait for the clock
# a little: each such register that ends ahead of the mean gets a buffer ahead of its clock
# pin, one at a time and measured, until it does not. In sign-off its input path missed by
# 12.1 ps with the register 20 ps ahead of the mean, and tu_remap_valid behind it met by 79 ps
# (run pnr6_i). Delayed up to 15 ps after the mean, a register that stood 2 ps after it went to
# 32 ps (run pnr7_b).
proc delay_late_port_registers {clock} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean [mean_register_arrival $clock]
  set groups [dict create]
  foreach pattern $::env(PORT_CLOCK_LATE) {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_register_clock == 1"] {
      if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
        continue
      }
      set iterm [[db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  set master [find_master $::env(PORT_DELAY_BUFFER)]
  set added {}
  dict for {net_name iterms} $groups {
    set registers [lmap iterm [lsort -unique $iterms] {list $iterm {*}[box_centre [[$iterm getInst] getBBox]]}]
    lassign [free_point {*}[centre $registers]] x y
    set net [$block findNet $net_name]
    set arrival [tcl::mathfunc::min {*}[lmap register $registers {late_arrival [sta_pin [lindex $register 0]]}]]
    set before $arrival
    for {set count 0} {$count < 3 && $arrival < $mean} {incr count} {
      set buffer [odb::dbInst_create $block $master port_delay_[llength $added]]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [buffer_input $buffer] connect $net
      set net [buffer_output $buffer [$buffer getName]]
      move_pins $registers $net
      lappend added $buffer
      estimate_parasitics -placement
      set arrival [tcl::mathfunc::min {*}[lmap register $registers {late_arrival [sta_pin [lindex $register 0]]}]]
    }
    puts [format "Late port registers on %s: %d, %.1f to %.1f ps from the mean" $net_name \
      [llength $registers] [expr {$before - $mean}] [expr {$arrival - $mean}]]
  }
  return $added
}

# Clock leaves after repair
# Setup repair on the global routes moves cells along late paths, registers among them, and in
# run pnr5_b it took registers up to 98 um from the leaf buffers that the tree had given them:
# one leaf net reached 27 registers over 198 um, with 165 ps of clock slew at SS. Keeping the
# registers in place cost that repair 18 ps of setup (run pnr6_b), so the moves stay and the
# leaves follow. A register more than LEAF_REACH from its leaf buffer joins the nearest leaf of
# its own clock domain within that reach whose arrival is within LEAF_SKEW of its own leaf's,
# LEAF_TAKE registers a leaf at most, and the rest go to new buffers. New buffers fed from the
# old leaf's net, one for every far group, had up to 153 ps of slew at SS (run pnr5_f). Leaves
# within twice the reach taking four registers more each left 145 clock pins over 60 ps at SS
# on placement estimates against 6 without (run pnr6_c), so a join stays within the reach.

# The clock domain of a net: the first clock gate above it, or the clock port's net
proc leaf_domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst getName]
    }
    lassign [buffer_pins [$inst getMaster]] input output
    if {$input eq "" || [llength [$inst getITerms]] > 4} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# The leaf of a domain nearest to x y within a reach, among those with an arrival within
# LEAF_SKEW of the given one and fewer than a count of registers taken; "" for none
proc nearest_leaf {leaves domain arrival x y reach take {except ""}} {
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_domain leaf_x leaf_y leaf_arrival taken
    if {$leaf_domain ne $domain || $name eq $except || $taken >= $take ||
        abs($leaf_arrival - $arrival) > $::env(LEAF_SKEW)} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $name]
    }
  }
  lindex $best 1
}

proc regroup_far_registers {} {
  set block [ord::get_db_block]
  set reach [to_dbu $::env(LEAF_REACH)]
  # Leaf buffers of the local trees, as {net domain x y arrival taken}, and their far registers
  set leaves [dict create]
  set far_registers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    set far {}
    set registers 0
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [is_macro $sink] || [is_clock_gate $sink] ||
          [regexp {^(BUF|INV)} [[$sink getMaster] getName]]} {
        continue
      }
      incr registers
      lassign [box_centre [$sink getBBox]] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
        lappend far [list $iterm $sink_x $sink_y]
      }
    }
    if {$registers == 0} {
      continue
    }
    dict set leaves [$inst getName] [list $net [leaf_domain $net] $x $y [late_arrival [sta_pin $driver]] 0]
    foreach entry $far {
      lappend far_registers [list [$inst getName] {*}$entry]
    }
  }

  # Joining leaves nearby
  set joined 0
  set rest {}
  foreach entry $far_registers {
    lassign $entry old iterm x y
    lassign [dict get $leaves $old] net domain leaf_x leaf_y arrival
    set name [nearest_leaf $leaves $domain $arrival $x $y $reach $::env(LEAF_TAKE) $old]
    if {$name eq ""} {
      lappend rest $entry
      continue
    }
    set leaf [dict get $leaves $name]
    $iterm disconnect
    $iterm connect [lindex $leaf 0]
    dict set leaves $name [lreplace $leaf 5 5 [expr {[lindex $leaf 5] + 1}]]
    incr joined
  }
  set far_registers $rest

  # New buffers of the same kind as the old leaf, amid the registers that they take, for
  # registers within twice the reach of the first one of a group. Each is driven from the net
  # that drives the leaf of its domain nearest to it, of those within LEAF_SKEW of the old one.
  set added {}
  set moved 0
  while {[llength $far_registers]} {
    lassign [lindex $far_registers 0] old first first_x first_y
    set group {}
    set rest {}
    foreach entry $far_registers {
      lassign $entry entry_old iterm x y
      if {$entry_old eq $old && abs($x - $first_x) + abs($y - $first_y) <= 2 * $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far_registers $rest
    lassign [centre [lmap entry $group {list {} [lindex $entry 2] [lindex $entry 3]}]] x y
    lassign [dict get $leaves $old] net domain leaf_x leaf_y arrival
    set feeder [nearest_leaf $leaves $domain $arrival $x $y [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] 1000000]
    if {$feeder eq ""} {
      set feeder $old
    }
    set inst [$block findInst $old]
    set input_net [[buffer_input [$block findInst $feeder]] getNet]
    set name clkleaf_regroup_[llength $added]
    set buffer [place_buffer $name [[$inst getMaster] getName] $x $y]
    [buffer_input $buffer] connect $input_net
    set output [buffer_output $buffer $name]
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
    lappend added $buffer
  }
  puts "Clock leaves: $joined registers more than $::env(LEAF_REACH) um from their leaf buffer joined\
    a leaf of their domain nearby, $moved moved to [llength $added] new ones"
  return $added
}

# Cells of the clock networks: every buffer, inverter and clock gate that carries a clock from
# its port, behind gates too, and the registers that the networks reach
proc clock_network_cells {} {
  set cells {}
  set registers {}
  set nets {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm [get_name $clock]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_macro $inst]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[is_clock_gate $inst] || [regexp {^(BUF|INV|CKINV)} $master]} {
          lappend cells $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend registers $inst
        }
      }
    }
    set nets $next
  }
  list [lsort -unique $cells] [lsort -unique $registers]
}

# Placement status of the clock network's cells, and of its registers if asked: FIRM keeps them
# where the tree stage put them through the repairs, which move cells that are merely PLACED
proc hold_clock_network {status with_registers} {
  lassign [clock_network_cells] cells registers
  set count 0
  foreach inst [expr {$with_registers ? [concat $cells $registers] : $cells}] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  puts "Clock network: $count cells set $status ([llength $cells] tree cells,\
    [llength $registers] registers[expr {$with_registers ? {} : { left free}}])"
}

# Clock drivers of the local trees sized up, one size a round, where a pin on their net sees an
# edge slower than CLOCK_DRIVER_SLEW on the current estimates. The tree builder sizes on
# placement estimates, which read long clock wires at about half the resistance that the
# extraction finds (run pnr5_f), so a level driver whose net runs along a staging channel had
# 104 ps of slew at SS on the final layout (run pnr6_e). Trunk cells are left as they are. A cell
# that grows is no longer held, since held cells that grew overlapped, which legalization could
# not mend (run pnr6_h).
proc size_clock_drivers {estimate} {
  set sizes $::env(CTS_BUFFERS)
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < 2} {incr round} {
    set changes 0
    foreach net [$block getNets] {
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
      if {$worst > $::env(CLOCK_DRIVER_SLEW)} {
        $inst swapMaster [find_master [lindex $sizes [expr {$index + 1}]]]
        # A held cell that grew may overlap a neighbour, so legalization may move it
        $inst setPlacementStatus PLACED
        incr changes
      }
    }
    incr total $changes
    if {$changes == 0} {
      break
    }
    {*}$estimate
  }
  puts "Clock drivers: $total changes of size for slew over $::env(CLOCK_DRIVER_SLEW) ps"
}
