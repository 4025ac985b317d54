# Layout of dedup_engine on the flow's asap7 platform

export DESIGN_NAME = dedup_engine
export PLATFORM    = asap7

export LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(LAYOUT_DIR)))

# Threads of every stage, fixed so that a run repeats exactly
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/dedup_engine.v
export FLOW_SDC            ?= $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE             = $(LAYOUT_DIR)/constraints.sdc

# Aged view of the kit, one folder of Liberty files for every flavour and corner
KIT_DIR ?= $(PROJECT_DIR)/build/kit
export ASAP7_USE_VT ?= LVT RVT SLVT

KIT_FAMILIES = AO INVBUF OA SEQ SIMPLE
MACRO_MASTERS = fakeram7_64x256 fakeram_256x128
kit_cell_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach family,$(KIT_FAMILIES),$(wildcard $(KIT_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib)))
kit_macro_libs = $(foreach macro,$(MACRO_MASTERS),$(KIT_DIR)/$(macro).lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(call kit_cell_libs,SS) $(kit_macro_libs)
export FAST_LIB_FILES = $(call kit_cell_libs,FF) $(kit_macro_libs)
export CORNER         = WC
export ADDITIONAL_LIBS = $(kit_macro_libs)

# The macros' abstracts are the kit's own, since aging changes no geometry
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Floorplan: 340.2 x 226.8 um of core at 1.5:1, derived in the specification
export DIE_AREA  = 0 0 342.36 228.96
export CORE_AREA = 1.08 1.08 341.28 227.88

export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(LAYOUT_DIR)/pins.tcl
export TAPCELL_TCL         = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL             = $(LAYOUT_DIR)/pdn.tcl

# Macro field, in um of core
export WEST_BAND_WIDTH       = 30.24
export STAGING_CHANNEL_WIDTH = 19.44
export TABLE_CHANNEL_WIDTH   = 10.0
export MACRO_PAIR_GAP        = 1.08
export EAST_SETBACK          = 13.5
export MACRO_HALO            = 2.0
export MACRO_PLACE_HALO      = $(MACRO_HALO) $(MACRO_HALO)

# Pass-through repeaters between the staging rows
export REPEATER_ROWS         = 5
export REPEATER_CELL         = BUFx6f_ASAP7_75t_R

# Scan
export POST_FLOORPLAN_TCL    = $(LAYOUT_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/post_global_place.tcl
export SCAN_CHAINS           = 16

# The reset synchronizers stay out of the chains
export SCAN_EXCLUDE          = *.u_sync.*

# Placement
export PLACE_DENSITY        = 0.58
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/write_placed.tcl

# Clock tree
# The stage's settings stand in their own file, so that a change to them leaves the placement.
include $(LAYOUT_DIR)/clock_tree.mk

# Routing
# Signals keep to M1 to M7. M1 holds the cell pins and rails, so the global router starts on
# M2 and the detailed router reaches the M1 pins from there.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/post_detail_route.tcl

# Inputs whose loads lie farther than this from their pin get a buffer at the pin after the
# repairs on the global routes (um; flow/port_buffers.tcl). At 60 um, 245 inputs took one and
# the total setup slack on the global routes went from -0.39 to -3.62 ns (run pnr6_d); at 90 um
# the 66 verify response bits at the ends of the east edge do, for -0.48 ns (run pnr6_e).
export PORT_WIRE_REACH = 90
export PORT_BUFFER     = BUFx6f_ASAP7_75t_SL

# A global route that ends with overflow still goes on to detailed routing, where what is left
# shows as router violations, which the stage check fails on.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Hold is repaired to 10 ps at both corners, because hold inside the block reads some 5 ps
# worse once it is timed flat with the chip.
export HOLD_SLACK_MARGIN = 10

# Hand-off views, one session a corner, the typical one included
export TYPICAL_LIB_FILES = $(call kit_cell_libs,TT) $(kit_macro_libs)

# Supply grid
# Each rail's bumps stand 43.2 um apart, those of VSS offset from VDD by 24.3 um both ways, on
# the M9 straps of their rail. The pad size is the footprint that feeds the straps.
export GRID_VOLTS      = 0.7
export GRID_BUMPS      = 43.2 1.6
export GRID_VDD_ORIGIN = 5.78 5.78
export GRID_VSS_ORIGIN = 30.08 30.08
export GRID_MACRO_MW   = fakeram_256x128 2.5 fakeram7_64x256 2.0
export GRID_DROP_LIMIT = 3

# Reports
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_report.tcl
