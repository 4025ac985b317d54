# Synthesis at the slow corner of the aged view
lassign $argv top out sdc kit flavours
set rtl [lrange $argv 5 end]
file mkdir $out

set_thread_count 4

# Liberty
# The first flavour sets the units, so LVT comes first. The SRAMs come last.
foreach flavour $flavours {
  read_liberty {*}[lsort [glob $kit/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib]]
}
read_liberty $kit/fakeram7_64x256.lib $kit/fakeram_256x128.lib

# Cells the flow bars, and flops with no scan twin
# Scan insertion later swaps DFFHQN for SDFH, so no flop with a Q output or a falling edge.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL*}

# Registers as written
# The duplicated beat registers must stay apart, and no register may hold its complement,
# so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Parameters of the top from the environment, such as NUM_BANKS=4
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}

read_rtl -top $top {*}$parameters {*}$rtl
link_design $top

# Clock gates stay, also one that an enable holds open
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The reset bypass gate stays one cell, so case analysis on test_mode cuts the pin's arc
set bypass [get_cells -quiet -hierarchical -filter "name =~ *u_bypass*"]
if {[llength $bypass]} {
  set_dont_touch $bypass
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_verilog $out/$top.v
report_cell_usage > $out/$top.cells.rpt
report_design_area > $out/$top.area.rpt
report_checks -path_count 20 > $out/$top.timing.rpt
report_wns > $out/$top.slack.rpt
report_tns >> $out/$top.slack.rpt
