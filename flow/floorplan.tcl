# Macro field and keep-outs of dedup_engine

# The flow sources this file inside a procedure
global dbu core_x0 core_y0 site_width row_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Offsets from the core origin go onto the placement grid
proc grid_x {x} {
  global core_x0 site_width
  expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}
}

proc grid_y {y} {
  global core_y0 row_height
  expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}
}

proc index_after {name word} {
  if {![regexp -nocase "${word}\\D{0,4}(\\d+)" $name -> index]} {
    utl::error FLW 1 "No $word index in macro $name"
  }
  return $index
}

# Macros by master and index
set staging [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      set slot [index_after $name slot]
      if {[string match -nocase *high* $name]} {
        set half 1
      } elseif {[string match -nocase *low* $name]} {
        set half 0
      } else {
        utl::error FLW 2 "Staging macro $name is neither the low nor the high half"
      }
      dict set staging $slot $half $inst
    }
    fakeram_256x128 {
      dict set banks [index_after $name bank] $inst
    }
  }
}

if {[dict size $staging] != 6} {
  utl::error FLW 3 "Expected 6 staging slots, found [dict size $staging]"
}
dict for {slot halves} $staging {
  if {[dict size $halves] != 2} {
    utl::error FLW 6 "Staging slot $slot lacks one of its two macros"
  }
}
set bank_count [dict size $banks]
if {$bank_count != 4 && $bank_count != 8} {
  utl::error FLW 4 "Expected 4 or 8 table banks, found $bank_count"
}

set staging_master [[dict get $staging 0 0] getMaster]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set staging_height [expr {[$staging_master getHeight] / double($dbu)}]
set table_master [[dict get $banks 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

set staging_channel $::env(STAGING_CHANNEL_WIDTH)
set table_channel $::env(TABLE_CHANNEL_WIDTH)
set pair_gap $::env(MACRO_PAIR_GAP)
set halo $::env(MACRO_HALO)

# Both macros have every signal pin on the west edge (M4), so R0 faces its pins west
# and MY faces them east. A pair is MY, channel, R0. A pair against the north core edge is
# turned upside down (R180, channel, MX), which keeps its pins on the channel and brings the table
# macro's clock pin, the top pin of its edge, to the channel's mouth.
proc place_pair {west east x y width channel {flipped 0}} {
  set x_east [grid_x [expr {$x + $width + $channel}]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation [expr {$flipped ? "R180" : "MY"}]
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation [expr {$flipped ? "MX" : "R0"}]
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  return [expr {$x_east + $width}]
}

# Staging field: three rows, two channels, one page in each row of a channel. The slots run
# north up the west channel and back south down the east one.
set field_x0 [grid_x [expr {$core_x0 + $::env(WEST_BAND_WIDTH)}]]
# The rows stand apart by two halos and a few rows for the repeaters of the pass-through
set repeater_gap [expr {2 * $halo + $::env(REPEATER_ROWS) * $row_height}]
set row_pitch [expr {ceil(($staging_height + $repeater_gap) / $row_height - 1e-6) * $row_height}]
set field_rows_height [expr {2 * $row_pitch + $staging_height}]
set field_y0 [grid_y [expr {($core_y0 + $core_y1 - $field_rows_height) / 2.0}]]

set pair_x $field_x0
set channel_boxes {}
set channel_of_slot [dict create]
for {set channel 0} {$channel < 2} {incr channel} {
  for {set row 0} {$row < 3} {incr row} {
    set slot [expr {$channel == 0 ? $row : 5 - $row}]
    dict set channel_of_slot $slot $channel
    set y [expr {$field_y0 + $row * $row_pitch}]
    set pair_end [place_pair [dict get $staging $slot 0] [dict get $staging $slot 1] \
      $pair_x $y $staging_width $staging_channel]
  }
  set channel_x0 [expr {$pair_x + $staging_width}]
  set channel_x1 [expr {$pair_end - $staging_width}]
  lappend channel_boxes [list $channel_x0 $field_y0 $channel_x1 [expr {$y + $staging_height}]]
  set staging_gap_x $pair_end
  set pair_x [grid_x [expr {$pair_end + $pair_gap}]]
}
set field_x1 $pair_end
set field_y1 [expr {$field_y0 + 2 * $row_pitch + $staging_height}]

# Repeater rows between the macro rows, over the four macro columns only, since the channels
# have fences of their own
set column_spans [dict create]
dict for {slot halves} $staging {
  dict for {half inst} $halves {
    set box [$inst getBBox]
    dict set column_spans [$box xMin] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set repeater_boxes {}
for {set row 0} {$row < 2} {incr row} {
  set gap_y0 [expr {$field_y0 + $row * $row_pitch + $staging_height + $halo}]
  set gap_y1 [expr {$field_y0 + ($row + 1) * $row_pitch - $halo}]
  set boxes {}
  foreach span [dict values $column_spans] {
    lappend boxes [list {*}[lindex $span 0] $gap_y0 [lindex $span 1] $gap_y1]
  }
  lappend repeater_boxes $boxes
}

# Table banks: facing pairs against the north and south edges, set back from the east edge
set pair_width [expr {2 * $table_width + $table_channel}]
set table_columns [expr {$bank_count / 4}]
set table_x0 [grid_x [expr {$core_x1 - $::env(EAST_SETBACK) - 2 * $pair_width - $pair_gap}]]
if {$table_columns == 1} {
  set table_x0 [grid_x [expr {$core_x1 - $::env(EAST_SETBACK) - $pair_width}]]
}
set verify_gap [expr {$table_x0 - $field_x1}]
if {$verify_gap < 14.0} {
  utl::error FLW 5 "Only $verify_gap um between the staging field and the table banks"
}
set north_y [grid_y [expr {$core_y1 - $table_height}]]
set south_y $core_y0

set table_pairs {}
set pair_x $table_x0
for {set column 0} {$column < 2} {incr column} {
  foreach y [list $south_y $north_y] {
    set pair [llength $table_pairs]
    if {2 * $pair + 1 >= $bank_count} {
      continue
    }
    set pair_end [place_pair [dict get $banks [expr {2 * $pair}]] [dict get $banks [expr {2 * $pair + 1}]] \
      $pair_x $y $table_width $table_channel [expr {$y == $north_y}]]
    lappend table_pairs [list [expr {$pair_x + $table_width}] $y [expr {$pair_end - $table_width}] \
      [expr {$y + $table_height}]]
  }
  set table_gap_x $pair_end
  set pair_x [grid_x [expr {$pair_end + $pair_gap}]]
}
set table_x1 $pair_end

puts "Staging field x $field_x0 to $field_x1, y $field_y0 to $field_y1"
puts "Table banks x $table_x0 to $table_x1, verify band $verify_gap um wide"

# Keep-outs
# The table channels are too narrow for tapped rows, so they are left to the wires.
foreach box $table_pairs {
  create_blockage -region $box
}

# Between back-to-back macros and in the east strip beside the table rows
set staging_gap [list $staging_gap_x $field_y0 [grid_x [expr {$staging_gap_x + $pair_gap}]] $field_y1]
create_blockage -region $staging_gap
if {$table_columns == 2} {
  create_blockage -region [list $table_gap_x $south_y [grid_x [expr {$table_gap_x + $pair_gap}]] $core_y1]
}
create_blockage -region [list $table_x1 $south_y $core_x1 [expr {$south_y + $table_height}]]
create_blockage -region [list $table_x1 $north_y $core_x1 $core_y1]

# Pass-through stages in bands along the north and south edges of the field
proc port_flops {port} {
  set found {}
  set bterm [[ord::get_db_block] findBTerm $port]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          lappend found $inst
        } elseif {[llength [$inst getITerms]] <= 4} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# The global placer keeps every other cell out of a fence, inclusive or not, and the buffers of
# nets that cross it go round. A fence therefore covers only ground that other cells should leave.
proc fence {name boxes instances} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $instances {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set density [expr {100.0 * $area / $box_area}]
  puts [format "Fence %s holds %d instances, %.0f um2, %.1f%% of its box" $name [llength $instances] $area $density]
}

set entry_stage {}
set exit_stage {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[string match pt_in* $port]} {
    lappend entry_stage {*}[port_flops $port]
  } elseif {[string match pt_out* $port]} {
    lappend exit_stage {*}[port_flops $port]
  }
}
set entry_stage [lsort -unique $entry_stage]
set exit_stage [lsort -unique $exit_stage]

# Field crossing
# Nothing can be placed over the macros, and repair strung each crossing net's buffers down the
# west band and back (over 800 ps on mclk). Each crossing net is therefore a wire on M7, driven
# from the entry band by a strong inverter, repeated in the two gaps between the macro rows and
# left alone by repair, and the bands hug the field to keep the wire short.
set crossing_nets {}
set crossing_drivers {}
foreach flop $exit_stage {
  set net [[$flop findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match INVx* [[$driver getMaster] getName]]} {
      lappend crossing_drivers $driver
      lappend crossing_nets [$net getName]
    }
  }
}
foreach driver $crossing_drivers {
  replace_cell [get_cells [$driver getName]] INVx8_ASAP7_75t_L
}

# Two repeaters on each crossing net, one in each gap between the macro rows, cut the wire into
# thirds of about 50 um. In one piece the wire read 196 ps of slew at its register in sign-off's
# extraction, twice the limit, against 123 ps in the flow's own.
set south_repeaters {}
set north_repeaters {}
set repeated_nets {}
foreach net $crossing_nets {
  set load [lindex [get_pins -of_objects [get_nets $net] -filter "direction == input"] 0]
  set south [insert_buffer -buffer_cell $::env(REPEATER_CELL) -load_pins [list $load] \
    -buffer_name pass_repeater_south]
  set south_inst [$block findInst [get_full_name $south]]
  set north [insert_buffer -buffer_cell $::env(REPEATER_CELL) \
    -load_pins [list [get_pins -of_objects $south -filter "direction == input"]] \
    -buffer_name pass_repeater_north]
  set north_inst [$block findInst [get_full_name $north]]
  lappend south_repeaters $south_inst
  lappend north_repeaters $north_inst
  lappend repeated_nets $net [[[$north_inst findITerm Y] getNet] getName] \
    [[[$south_inst findITerm Y] getNet] getName]
}
set crossing_nets $repeated_nets
set_dont_touch [get_nets $crossing_nets]
set ::field_crossing_nets $crossing_nets
puts "Field crossing: [llength $crossing_nets] net segments of [llength $exit_stage] exit registers"
fence passthrough_repeaters_south [lindex $repeater_boxes 0] $south_repeaters
fence passthrough_repeaters_north [lindex $repeater_boxes 1] $north_repeaters

set band_height [expr {26 * $row_height}]
set entry_y0 [grid_y [expr {$field_y1 + $halo + $row_height}]]
set exit_y1 [grid_y [expr {$field_y0 - $halo}]]
fence passthrough_entry [list [list $field_x0 $entry_y0 $field_x1 [expr {$entry_y0 + $band_height}]]] \
  [concat $entry_stage $crossing_drivers]
fence passthrough_exit [list [list $field_x0 [expr {$exit_y1 - $band_height}] $field_x1 $exit_y1]] $exit_stage

# Port registers
# The registers behind the west inputs and at the east ports stand in a strip along their edge.
# The timing-driven placer pulled them toward their far fan-in instead (the tu_remap registers
# into the west band, 300 um from their pins), which the port budgets cannot carry. The remap
# valid and kill registers that feed the AND of tu_remap_valid join the east group. The port's
# snoop kill register gets a fence of its own below. The dm_done and dm_ready registers stay free:
# their logic is in the east, and their output budget carries the crossing better than their
# logic does. So do the registers of vr_rsp_valid and vr_rsp_tag, whose slot lookup feeds the
# merge coordinator in the same cycle. Held in the strip, they put 100 um of wire in front of
# that lookup and missed by 340 ps. The placer keeps other cells out of a fence, so each strip
# is only as wide as its registers need at 40% density.
proc edge_strip {instances x_edge y0 y1 side} {
  global dbu site_width
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set width [expr {max(2.0, ceil($area / (0.4 * ($y1 - $y0)) / $site_width) * $site_width)}]
  if {$side eq "west"} {
    return [list $x_edge $y0 [expr {$x_edge + $width}] $y1]
  }
  return [list [expr {$x_edge - $width}] $y0 $x_edge $y1]
}

set west_registers {}
set east_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {([string match dm_* $port] && [$bterm getIoType] eq "INPUT") || [string match sn_* $port]} {
    lappend west_registers {*}[port_flops $port]
  } elseif {[string match tu_* $port] || [string match vr_req_* $port] || [string match vr_rsp_data* $port] ||
            [string match axil_* $port]} {
    lappend east_registers {*}[port_flops $port]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_translation.remap_port_* [$inst getName]]} {
    lappend east_registers $inst
  }
}
set west_registers [lsort -unique $west_registers]
set east_only {}
foreach inst [lsort -unique $east_registers] {
  if {[lsearch -exact $west_registers $inst] < 0} {
    lappend east_only $inst
  }
}
set east_registers $east_only
set table_south_y1 [expr {$south_y + $table_height}]
fence west_ports [list [edge_strip $west_registers $core_x0 $core_y0 $core_y1 west]] $west_registers
fence east_ports [list [edge_strip $east_registers $core_x1 $table_south_y1 $north_y east]] $east_registers

# Page framing of the ingress
# dm_ready and the slot state follow dm_valid in one cycle, so their registers stand beside the
# handshake pins, just inside the west port strip. Left free, the placer drew them up to the
# north strip after the staging write copies, and the handshake crossed 100 um of the west band
# twice (-145 ps from probe_waiting).
set framing_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ingress\.(table_clearing|probe_waiting|enable_seen|beat_index|at_first_beat|at_last_beat|slot_occupied|page_select|page_slot|page_in_seen|page_finished|page_framing_error|page_enabled|framing_seen)} $name] &&
      [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend framing_registers $inst
  }
}
set handshake_y [expr {[[[lindex [[$block findBTerm dm_valid] getBPins] 0] getBBox] yMin] / double($dbu)}]
set framing_x0 [lindex [edge_strip $west_registers $core_x0 $core_y0 $core_y1 west] 2]
fence ingress_framing [list [list $framing_x0 [grid_y [expr {$handshake_y - 6.0}]] \
  [grid_x [expr {$framing_x0 + 8.0}]] [grid_y [expr {$handshake_y + 6.0}]]]] $framing_registers

# Snoop kill register of the port
# Its path runs from the sn_ pins in the south-west along the strip south of the staging field to
# tu_remap_valid in the east. The compare takes most of the first cycle, so the register stands in
# that strip three quarters of the way across the field, just south of the pass-through band,
# where the two segments miss by about the same. At 60% the second missed by twice as much as the
# first (-101 against -52 ps, run pnr4_h).
# Left free, the placer set it anywhere from 60 um to 260 um from the west edge.
set kill_x [grid_x [expr {$field_x0 + 0.75 * ($field_x1 - $field_x0)}]]
set kill_y [grid_y [expr {$exit_y1 - $band_height - 6 * $row_height}]]
set kill_registers {}
foreach inst [$block getInsts] {
  if {[string match u_translation.snoop_kill_port* [$inst getName]]} {
    lappend kill_registers $inst
  }
}
fence snoop_kill [list [list $kill_x $kill_y [expr {$kill_x + 4.0}] [expr {$kill_y + 4 * $row_height}]]] $kill_registers

# Staging channels
# A cell that takes read data from one channel's macros only stands in that channel, with every
# gate behind it up to the channel's read register, and so do the registers and gates that drive
# the channel's macro controls and the selects of its multiplexers, if they serve that channel
# alone. The placer keeps everything else out. Without the fence the placer filled the east
# channel with other logic, and the trial route went 13,900 tracks over there.
set reads [dict create]
foreach slot [dict keys $staging] {
  set channel [dict get $channel_of_slot $slot]
  foreach half {0 1} {
    foreach iterm [[dict get $staging $slot $half] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] getType] ne "BLOCK"} {
          dict lappend reads $inst $channel
        }
      }
    }
  }
}
set frontier $reads
for {set depth 0} {$depth < 4 && [dict size $frontier]} {incr depth} {
  set next [dict create]
  dict for {inst channels} $frontier {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set behind [$load getInst]
        if {[$load isInputSignal] && [[$behind getMaster] getType] ne "BLOCK"} {
          dict lappend next $behind {*}$channels
        }
      }
    }
  }
  dict for {inst channels} $next {
    dict lappend reads $inst {*}$channels
  }
  set frontier $next
}

# Drivers of the given input pins, through gates up to the first register
proc channel_drivers {frontier known} {
  set found [dict create]
  for {set depth 0} {$depth < 4 && [dict size $frontier]} {incr depth} {
    set next [dict create]
    dict for {iterm channels} $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![$driver isOutputSignal] || [[$source getMaster] getType] eq "BLOCK" ||
            [regexp {^(TIE|ICG)} $master] || [dict exists $known $source]} {
          continue
        }
        dict lappend found $source {*}$channels
        if {![regexp {^(DFF|SDF)} $master]} {
          foreach input [$source getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK"} {
              dict lappend next $input {*}$channels
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set write_pins [dict create]
set control_pins [dict create]
foreach slot [dict keys $staging] {
  set channel [dict get $channel_of_slot $slot]
  foreach half {0 1} {
    foreach iterm [[dict get $staging $slot $half] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {[string match wd_in* [[$iterm getMTerm] getName]]} {
        dict lappend write_pins $iterm $channel
      } else {
        dict lappend control_pins $iterm $channel
      }
    }
  }
}
dict for {inst channels} $reads {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        dict lappend control_pins $iterm {*}$channels
      }
    }
  }
}
set writes [channel_drivers $write_pins $reads]
set controls [channel_drivers $control_pins $reads]

# One channel's cells by kind: read registers, write copies and the rest
proc one_channel {cells} {
  set sorted [list {} {}]
  dict for {inst channels} $cells {
    set channels [lsort -unique $channels]
    if {[llength $channels] == 1} {
      lset sorted $channels [concat [lindex $sorted $channels] [list $inst]]
    }
  }
  return $sorted
}

set channel_cells [list {} {}]
set read_registers [list {} {}]
foreach channel {0 1} cells [one_channel $reads] {
  foreach inst $cells {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lset read_registers $channel [concat [lindex $read_registers $channel] [list $inst]]
    } else {
      lset channel_cells $channel [concat [lindex $channel_cells $channel] [list $inst]]
    }
  }
}
# Only the write copies themselves: the gates behind them serve one slot each and stand free.
# Fenced with their registers in the north strip, the last inverter before each pin of slot 5
# stood there too, so that its bit went down the channel, back up to the strip and down again,
# with 148 um of wire from that inverter and 216 ps of slew at SS (run pnr6_i).
set write_registers [list {} {}]
foreach channel {0 1} cells [one_channel $writes] {
  foreach inst $cells {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lset write_registers $channel [concat [lindex $write_registers $channel] [list $inst]]
    }
  }
}
foreach channel {0 1} cells [one_channel $controls] {
  lset channel_cells $channel [concat [lindex $channel_cells $channel] $cells]
}

# Each channel fence leaves a corridor down its middle. Buffers of the nets that cross the field
# or leave a channel may stand there, where the placer otherwise pushed them out of the fence
# into the west band or the verify column, and the pass-through stages crossed the field three
# times.
set corridor 4.0
foreach channel {0 1} name {west_channel east_channel} {
  lassign [lindex $channel_boxes $channel] x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2.0}]
  set west_box [list [expr {$x0 + $halo}] $y0 [grid_x [expr {$middle - $corridor / 2.0}]] $y1]
  set east_box [list [grid_x [expr {$middle + $corridor / 2.0}]] $y0 [expr {$x1 - $halo}] $y1]
  fence ${name}_multiplexers [list $west_box $east_box] [lindex $channel_cells $channel]
}

# Write copies and read registers of the channels, where the bus plan brings their buses. The
# west channel's beat crosses column 1 in each row from the west band and its read bus leaves
# down the channel to the south strip. The east channel's beat drops down the channel from the
# north strip. Inside the channels these registers put a second 512-bit spine in each channel,
# and the trial route went 13,800 tracks over. The east channel's read data crosses column 4 in
# each row, and its read registers stay free: fenced along the verify column they pushed the
# merge coordinator apart, and its worst paths went from -311 to -746 ps.
set register_width 6.0
set register_margin 8.0
lassign [lindex $channel_boxes 0] west_x0 west_y0 west_x1
lassign [lindex $channel_boxes 1] east_x0 east_y0 east_x1
set north_y0 [expr {$entry_y0 + $band_height}]
set north_y1 $core_y1
set south_y0 $core_y0
set south_y1 [expr {$exit_y1 - $band_height}]
fence west_channel_writes [list [list [grid_x [expr {$field_x0 - $halo - $register_width}]] $field_y0 \
  [grid_x [expr {$field_x0 - $halo}]] $field_y1]] [lindex $write_registers 0]
fence west_channel_reads [list [list [grid_x [expr {$west_x0 - $register_margin}]] $south_y0 \
  [grid_x [expr {$west_x1 + $register_margin}]] $south_y1]] [lindex $read_registers 0]
fence east_channel_writes [list [list [grid_x [expr {$east_x0 - $register_margin}]] $north_y0 \
  [grid_x [expr {$east_x1 + $register_margin}]] $north_y1]] [lindex $write_registers 1]

# Routing layers of the field crossing, set by the router's own command where the flow gives one
if {[info exists ::env(NET_LAYERS_TCL)]} {
  source $::env(NET_LAYERS_TCL)
}
