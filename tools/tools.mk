# Tools of the flow and their options

# Threads of the equivalence run
THREADS ?= 4

# Synthesis
# Words after the script: top, output folder, SDC, aged kit folder, flavours, RTL files.
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_FLAVOURS := LVT RVT
synthesize = EDA_NO_STAMP=1 $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(KIT_DIR) "$(SYNTHESIS_FLAVOURS)" $(4)

# Place and route
# The flow takes the router in place of openroad, and the synthesized netlist as it is.
OPENROAD_EXE := /usr/local/bin/laypnr
export OPENROAD_EXE
# Every layout stage runs on 8 threads, whatever the command line says: the placer and the
# router repeat a layout from the same inputs at a fixed thread count, so make alone repeats it.
# Synthesis runs on the 4 threads that its script sets.
override NUM_CORES := 8
export NUM_CORES
export NET_LAYERS_TCL := $(CURDIR)/tools/hooks/net_layers.tcl

# The ECO stage's repair of the routed layout, with the router's own command
export ROUTED_REPAIR_TCL := $(CURDIR)/tools/hooks/routed_repair.tcl

# Estimates on the global routes that foretell the extraction (flow/pre_global_route.tcl)
export ESTIMATE_RULES_TCL := $(CURDIR)/tools/hooks/estimate_rules.tcl

# The router's tree builder spends skew on setup unless it is bounded (ps), and with no bound
# on the wire between two of its cells (um) its level nets ran up to 180 um, with 158 ps of
# slew at SS on the final layout (run pnr5_f)
export CTS_EXTRA_ARGS := -max_skew 40 -distance_between_buffers 80

# Simulation
SIMULATOR := poppy
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)
include tools/sim.mk
include tools/scan.mk

# Equivalence
EQUIVALENCE := eqcheck
include tools/equiv.mk
