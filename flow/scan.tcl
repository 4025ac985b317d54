# Scan flops and chains, in the database (the router has no scan commands)

# DFFHQNxN and DFFLQNxN have scan twins with the same drive and output (QN only, so chains invert).
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_$suffix"
  }
  return ""
}

proc kit_suffix {master_name} {
  regexp {(_ASAP7_75t_[A-Z]+)$} $master_name -> suffix
  return $suffix
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 20 "No master $name in the libraries read"
  }
  return $master
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 21 "No port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The database swaps masters only between equal pin lists, so the twin is a new instance
# under the old name, on the old nets.
proc replace_flop {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  return $scan_flop
}

# Flop swap, after the floorplan
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {[string match $::env(SCAN_EXCLUDE) $name]} {
      lappend kept $name
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      utl::error FLW 22 "Flop $name ([$master getName]) has no scan twin"
    }
    set scan_flop [replace_flop $inst [find_master $twin]]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped to scan twins, [llength $kept] kept out of the chains"
  foreach name $kept {
    puts "  kept: $name"
  }
}

# Root port of a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_root_of
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_root_of($net)]} {
      set root $clock_root_of($net)
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set root ""
      break
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      set root ""
      break
    }
    set net $input
  }
  set clock_root_of($start) $root
  return $root
}

# Chains by location, after the first global placement
proc scan_stitch_chains {chain_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] ne "NULL"} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      utl::error FLW 24 "No clock port behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $root $x $y $inst]
  }

  # Each chain is a vertical stripe, one clock tree after another, so a chain changes tree
  # only where the flops of one tree run out. A chain runs north along the west half of its
  # stripe and back south along the east half, so that both its ends lie at the south edge,
  # nearest the scan ports in the south middle.
  set roots [lsort -unique [lmap flop $flops {lindex $flop 0}]]
  set roots [concat [lsearch -all -inline $roots clk] [lsearch -all -inline -not $roots clk]]
  # Each tree's flops start at the end nearer to where the previous tree's end, so that the
  # chain that passes from one tree to the next does not cross the die.
  set ordered {}
  foreach root $roots {
    set part [lsort -integer -index 1 [lsearch -all -inline -index 0 $flops $root]]
    if {[llength $ordered]} {
      set last_x [lindex $ordered end 1]
      if {abs([lindex $part end 1] - $last_x) < abs([lindex $part 0 1] - $last_x)} {
        set part [lreverse $part]
      }
    }
    lappend ordered {*}$part
  }

  # Inside a chain the flops of trees other than clk and cfg_clk (mclk) come first, so that the
  # one chain that holds mclk flops beside others starts in mclk and ends on a clk or cfg_clk
  # flop. The constraints time the scan ports of the chains that start or end in mclk against
  # mclk, and the one link between the trees runs from mclk into clk through a lockup latch.
  set route_roots [concat [lsearch -all -inline -not -regexp $roots {^(clk|cfg_clk)$}] \
                     [lsearch -all -inline $roots clk] [lsearch -all -inline $roots cfg_clk]]

  set total [llength $ordered]
  set start 0
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set route {}
    foreach root $route_roots {
      set part [lsearch -all -inline -index 0 $members $root]
      set half [expr {[llength $part] / 2}]
      lappend route {*}[lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
      lappend route {*}[lsort -integer -decreasing -index 2 [lrange $part $half end]]
    }

    set previous_net [drive_scan_in $chain [lindex $route 0 3]]
    set previous_root ""
    set previous_inst ""
    foreach member $route {
      lassign $member root x y inst
      if {$previous_root ne "" && $root ne $previous_root} {
        incr lockups
        set previous_net [lockup_latch $previous_inst $previous_net "scan_lockup_$lockups"]
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net $inst QN]
      set previous_root $root
      set previous_inst $inst
    }
    drive_scan_out $chain $previous_net $previous_inst
    set head [lindex $route 0]
    set tail [lindex $route end]
    puts "Scan chain $chain: $length flops, from [lindex $head 0] to [lindex $tail 0]"
  }
  puts "Scan: $total flops in $chain_count chains, $lockups lockup latches"
}

# A latch open while the launching clock is low holds the bit through the capture edge of the next tree.
proc lockup_latch {launch data_net name} {
  set block [ord::get_db_block]
  set suffix [kit_suffix [[$launch getMaster] getName]]
  set latch [odb::dbInst_create $block [find_master DLLx1$suffix] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

# The port buffers are placed before the chains exist, when a scan input drives nothing, so each
# scan input gets its buffer here, at its pin.
proc drive_scan_in {chain head_inst} {
  set block [ord::get_db_block]
  set port "scan_in\[$chain\]"
  set port_side [port_net $port]
  if {[llength [$port_side getITerms]]} {
    utl::error FLW 26 "$port already drives [llength [$port_side getITerms]] pins"
  }
  set bterm [$block findBTerm $port]
  set buffer [odb::dbInst_create $block [find_master BUFx2[kit_suffix [[$head_inst getMaster] getName]]] "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm A] connect $port_side
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# The scan outputs are tied low in the netlist, and after buffer removal several can share
# one tied net. Each port gets a net and a buffer of its own, and the ties and buffers that
# fed nothing else go.
proc drive_scan_out {chain end_net end_inst} {
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
  }
  set net [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $net

  set suffix [kit_suffix [[$end_inst getMaster] getName]]
  set buffer [odb::dbInst_create $block [find_master BUFx2$suffix] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $end_net
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED

  if {$old_net ne "NULL"} {
    prune_tied $old_net
  }
}

proc prune_tied {net} {
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} {
      utl::error FLW 25 "A scan output was driven by [$driver getName], not by a tie"
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
