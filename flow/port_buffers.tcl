# Buffers at far input ports
# An input port is driven from outside by the constraints' driving cell, which then drives the
# whole wire to the port's loads. The verify response bits come in along the east edge, up to
# 85 um from the registers that take them, and a wire of 108 um left 103 ps of slew at the port
# at SS in sign-off against the 90 ps limit (run pnr5_f); the placement's repair had left a small
# buffer at the far end of each such wire. Each input whose loads lie more than PORT_WIRE_REACH
# from its pin now gets a buffer at the nearest free place to the pin, which drives the wire.
# In front of the table banks that place lies beyond the banks: 83 um from the pin of
# vr_rsp_data[11] (run pnr6_i).
#
# The wire from such a pin to its buffer is driven from outside, so only its own capacitance can
# give, and these wires run side by side over the banks. Each keeps twice the layers' spacing
# from its neighbours: on run pnr10_h the wire of vr_rsp_data[506], 98 um long, read 89.8 ps at
# its load at SS and 93.7 ps in sign-off.
proc buffer_far_inputs {} {
  set block [ord::get_db_block]
  set reach [to_dbu $::env(PORT_WIRE_REACH)]
  set names {}
  if {[$block findNonDefaultRule port_wire] eq "NULL"} {
    create_ndr -name port_wire -spacing *2
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    lassign [box_centre [$bterm getBBox]] x y
    set far 0
    foreach iterm $loads {
      lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far <= $reach} {
      continue
    }
    lassign [free_point $x $y] x y
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $::env(PORT_BUFFER) \
      -location [list [to_um $x] [to_um $y]] -buffer_name port_buffer -net_name port_buffer
    assign_ndr -ndr port_wire -net [[$bterm getNet] getName]
    lappend names [$bterm getName]
  }
  puts "Port buffers: [llength $names] inputs with loads more than $::env(PORT_WIRE_REACH) um from their pin"
  if {[llength $names]} {
    puts "Port buffers on: [join $names { }]"
  }
}
