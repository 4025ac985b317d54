# Functional mode
set constraints [file dirname [file normalize [info script]]]

set clk_period 714
set cfg_clk_period 1428
set mclk_period 833
source [file join $constraints clocks.sdc]
source [file join $constraints aged_view.sdc]

# Scan off: flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers in use: the bypass for scan test is off
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints electrical.sdc]

# Port budgets (ps)
# The scan ports carry nothing in this mode, where no flop takes its SI pin with scan_en at 0, and
# the tester uses them only in shift mode. They are still timed, so that no path goes
# unconstrained, with an outside share of 150 ps: the chains are stitched by location, and a
# chain's end can lie 150 um from its pin.
array set budget {dm 285 sn 285 vr 320 tu 390 axil 700 pt 375 scan 150}
source [file join $constraints interfaces.sdc]

# Scan link from mclk
# Chain 14 passes from the mclk tree into the clk tree through a lockup latch. The link carries
# nothing in this mode, and mclk is asynchronous, so it is bounded as a crossing.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks mclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk]

# Reset bounds (ps): one period of the reset's own clock to the first synchronizer stage
array set reset_bound {rst_n 714 cfg_rst_n 1428}
source [file join $constraints resets.sdc]

