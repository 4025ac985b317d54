# Settings of the ECO stage (flow/eco.tcl), read by the Makefile alone, so that a change here
# redoes that stage and none before it

# Port paths (flow/eco_ports.tcl): the setup slack that the ECO aims at and the hold slack at FF
# that it keeps (ps), the flow's own hold margin.
export PORT_SETUP_TARGET = 3
export PORT_HOLD_KEEP    = 10

# Hold buffers go only where the wire that their driver then drives is no longer than this (um),
# and those that hold is short of become this cell
export PORT_MERGE_WIRE   = 40
export PORT_SWAP_CELL    = BUFx2_ASAP7_75t_SL

# Cells that may delay a port register's clock, from the fastest, and how far after the clock's
# mean arrival they may take it (ps at SS with the late derates, about 30 ps as sign-off reads
# it, against its limit of 35.7 ps; on run pnr8_c the registers ended within 1 ps of the lead
# that the ECO foresaw)
export PORT_DELAY_CELLS  = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
export PORT_CLOCK_LEAD   = 33

# The data slew limit of the SDC (constraints/electrical.sdc) and the margin under it that a
# faster driver aims at (ps)
export DATA_SLEW_LIMIT   = 90
export DATA_SLEW_MARGIN  = 3

# Passes of the clock driver step, each on a new extraction
export CLOCK_ECO_PASSES  = 4

# The hold at FF that the last steps keep (ps), which no repair follows (flow/eco_ports.tcl)
export PORT_CLOCK_KEEP   = 3

# How many times the cells of the late path to a port register are sized again
export PORT_RESIZE_ROUNDS = 6

# A port register's scan input buffer, and how far from the register a leaf of its clock may
# lie to take it (um)
export PORT_SCAN_PAD_CELL = BUFx2_ASAP7_75t_R
export PORT_LEAF_REACH    = 15
