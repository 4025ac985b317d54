# Clock tree stage of dedup_engine

# The stage is flow/cts.tcl: trunks of our own from each clock port to taps of about
# CLOCK_TAP_SINKS registers, the tree builder under the taps, the SRAM clock pins on an early
# branch and cfg_clk delayed to meet clk. Timing is repaired behind it, once the constraints are
# read again (post_cts.tcl).

# Trunks
# With copies, a clock gate whose registers spread over several taps gets one copy at each tap.
# They are off: the equivalence check then finds no partner for thousands of registers and ends
# without an answer, while the trunks with whole gates prove equal. The tree builder then takes
# each gate as a sink of its tap and builds the tree behind it.
export CLOCK_GATE_COPIES       = 0
export CLOCK_GATE_MASTER       = ICGx5_ASAP7_75t_L
# Every port path pays the aged derates on the whole latency of its reference register, which
# shares no clock path with it, so the trunk is kept short in time: SLVT buffers, and a repeater
# only every 120 um. With LVT buffers every 80 um the clk registers ended 441 ps after the port
# at SS on the placement and the routed layout missed setup by 69 ps before its ECO (run
# pnr5_a); with SLVT buffers every 160 um 371 ps and 39 ps (run pnr5_b). At 160 um the first
# segment of cfg_clk had 69 ps of slew at SS on the final layout (run pnr5_f).
export CLOCK_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_SINKS         = 600
export CLOCK_TRUNK_SEGMENT     = 120
export CLOCK_WIRE_LAYER        = M5

# Clock nets that reach no register (trunks and inner levels) route on these layers. The flow's
# MIN_CLK_ROUTING_LAYER stays at M4: the placer reads it too, and at M6 the placed clk WNS went
# from -870 to -1289 ps.
export CLOCK_TRUNK_LAYERS      = M6-M7

# SRAM branch (ps, um)
export SRAM_CLOCK_LEAD         = 50
export SRAM_TAP_BUFFER         = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_BUFFER       = BUFx16f_ASAP7_75t_L
export SRAM_BRANCH_DELAY       = 45
export SRAM_NEIGHBOURS         = 64
export SRAM_REACH              = 90
export SRAM_WIDE_LENGTH        = 40
export SRAM_WIDE_WIRE          = 6

# Port registers: the window around the clock's mean arrival that each is held to, below
# sign-off's 35.7 ps (5% of the clk period) for what routing adds, the farthest driver that one
# may move to (um), and the clock-path slew limit that such a driver must stay well within (ps)
export PORT_CLOCK_WINDOW       = 15
export PORT_CLOCK_REACH        = 40
export CLOCK_SLEW_LIMIT        = 60

# On the global routes a port register moves again once it stands farther than this from the
# mean (ps), which leaves room within sign-off's window for what routing adds
export PORT_CLOCK_DRIFT        = 22

# Registers whose input path cannot wait, and the buffer that delays their clock (clock_trunks.tcl)
export PORT_CLOCK_LATE         = u_translation.snoop_kill*
export PORT_DELAY_BUFFER       = BUFx4_ASAP7_75t_SL

# Clock leaves after the repair on the global routes: the farthest a register may stand from
# its leaf buffer before it gets a new one (um)
export LEAF_REACH              = 30

# A far register joins a leaf of its own domain within that reach whose arrival is within
# LEAF_SKEW of its own leaf's (ps), LEAF_TAKE registers a leaf at most. Within 10 ps, 376 of
# 447 leaves in reach were refused and 99 of 133 registers went to new buffers; within 30 ps,
# 45 (run pnr6_c, on its global routes and on placement estimates).
export LEAF_SKEW               = 30
export LEAF_TAKE               = 16

# Clock drivers of the local trees are sized up after the new leaves where a pin on their net
# sees an edge slower than this on the global routes (ps). At 40 ps, 236 drivers changed and the
# clk registers spread 72 ps on placement estimates; at 45 ps, 49 drivers, 70 ps (run pnr6_f).
export CLOCK_DRIVER_SLEW       = 45

# cfg_clk against clk (ps)
export CLOCK_BALANCE_BUFFER    = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_STEP      = 15
export CLOCK_BALANCE_ROUNDS    = 16

# Cells of the local trees. Left to pick from the libraries, the tree builder once took RVT
# buffers throughout, and the clk registers ended 523 ps late on average at SS against 460 ps
# with the SLVT ones that it had picked before.
export CTS_BUFFERS            ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Options of the tree builder beyond OpenROAD's own, if the tools give any
export CTS_EXTRA_ARGS         ?=
