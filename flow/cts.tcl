# Clock tree stage: designed trunks, local trees, SRAM branch and clock balance, then repair
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(LAYOUT_DIR)/clock_trunks.tcl
source $::env(LAYOUT_DIR)/clock_figures.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated on M5, in place of the platform's 51 ohm/um. The trunks and inner
# levels, routed on M6 and M7, have less.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Clock gates
# The wrapper instantiates the smallest gate, and with whole gates each one drives the tree
# behind it: ICGx1 left 89 ps of slew at its first buffer. Every gate is sized up first.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Trunks
# The SRAM clock pins leave the clk net first. The tree builder would put them on a macro tree
# of their own, out of step with the registers that they talk to.
set sram_pins [detach_macro_clocks clk]
set trunk_cells {}
set gated_count 0
foreach clock {clk cfg_clk mclk} {
  build_trunk $clock
}
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# Local trees
# The builder runs on the whole of each clock. It keeps the trunk cells, builds the local trees
# under the taps and behind the gate copies, and balances them against each other. Built net by
# net (-clk_nets), each tree came out on its own, and the registers of clk ended 310 to 551 ps.
# Every clock net that reaches no register is routed on the trunk layers, and the estimates
# price it there too.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(CTS_EXTRA_ARGS)

# Clock buffers inside a fence join its group, so that legalization may keep them there
foreach clock {clk cfg_clk mclk} {
  foreach iterm [clock_tree_drivers $clock] {
    join_fence [$iterm getInst]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_figures "local trees"

# cfg_clk against clk
# The paths between the two are timed as synchronous, so cfg_clk, whose tree is short, waits
# ahead of its root buffer until its registers end with those of clk.
set delay_cells [delay_clock cfg_clk clk]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}

# SRAM branch
set sram_cells [hang_macro_clocks clk $sram_pins $::env(SRAM_CLOCK_LEAD)]
set_dont_touch [lmap inst $sram_cells {$inst getName}]
detailed_placement
estimate_parasitics -placement

# Port registers near their clock's mean arrival, once the SRAM branch has loaded the tree
foreach clock {clk cfg_clk mclk} {
  even_port_registers $clock
}
set late_cells [delay_late_port_registers clk]
if {[llength $late_cells]} {
  set_dont_touch [lmap inst $late_cells {$inst getName}]
  detailed_placement
  estimate_parasitics -placement
}
report_clock_figures "tree"
report_sram_lead clk $sram_pins

# Timing repair behind the tree
source $::env(LAYOUT_DIR)/post_cts.tcl
report_clock_figures "after repair"
report_sram_lead clk $sram_pins

global_connect
write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
