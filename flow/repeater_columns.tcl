# Pass-through repeaters to the columns of their bits
# Global placement spreads the repeaters of a gap along its fence, and on run pnr10_a it left 86 of
# the north gap's 600 more than 30 um from the column of their bit (up to 108 um), so the wire
# pieces around them read up to 127 ps of slew at SS against the 90 ps limit. Each pair of
# repeaters takes the x midway between the entry driver and the exit register of its bit and
# keeps its row; detailed placement makes the rows legal.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set block [ord::get_db_block]
set moved 0
set shift 0
foreach south [$block getInsts] {
  if {![string match pass_repeater_south* [$south getName]]} {
    continue
  }
  set north [net_driver [[$south findITerm A] getNet]]
  set entry [net_driver [[$north findITerm A] getNet]]
  set exit [net_load [[$south findITerm Y] getNet]]
  if {$north eq "" || $entry eq "" || $exit eq ""} {
    puts "Repeater columns: no whole chain at [$south getName]"
    continue
  }
  set column [expr {([centre_x $entry] + [centre_x $exit]) / 2}]
  foreach repeater [list $north $south] {
    set width [[$repeater getMaster] getWidth]
    lassign [$repeater getLocation] x y
    set x_new [expr {$column - $width / 2}]
    set shift [expr {max($shift, abs($x_new - $x))}]
    $repeater setLocation $x_new $y
    incr moved
  }
}
puts [format "Repeater columns: %d repeaters moved, at most %.1f um" $moved \
  [expr {double($shift) / [$block getDbUnitsPerMicron]}]]
