# dedup_engine from the aged kit view to sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

TOP := dedup_engine
BUILD := build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES := 8

include tools/tools.mk
include tools/banks.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_INPUTS := $(shell python3 kit/aged_view.py --inputs)

.PHONY: all kit synth floorplan place grid-drop grid-vias grid-drc trial-route place-timing place-check floorplan-check \
  place-early placement-picture layout-ci bench-ci equiv-placed scan-sim cts clock-slew clock-layers route route-check eco \
  eco-check final final-check views signoff signoff-run routed-utilisation slvt-share scan-sim-routed reset-sim-routed \
  clock-slew-routed clock-layers-routed early bench model ci clean FORCE

all: synth

# Content stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when that changes, so a
# stage runs again on new content and never on a touched file alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Aged kit view
$(KIT_DIR)/inputs.sha256: FORCE
	$(call stamp,kit/aged_view.py $(KIT_INPUTS))

$(KIT_DIR)/done: $(KIT_DIR)/inputs.sha256
	python3 kit/aged_view.py --out $(KIT_DIR) > $(KIT_DIR)/aged_view.log
	cp $< $@

kit: $(KIT_DIR)/done

# Synthesis
SYNTH_INPUTS := design.json $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk $(KIT_DIR)/inputs.sha256

$(SYNTH_DIR)/inputs.sha256: $(KIT_DIR)/done FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(TOP),$(SYNTH_DIR),constraints/func.sdc,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E '^(area|wns|tns)' $(SYNTH_DIR)/$(TOP).area.rpt $(SYNTH_DIR)/$(TOP).slack.rpt

synth: $(SYNTH_DIR)/$(TOP).v

# Layout
# The flow's own Makefile runs each stage with the settings in flow/config.mk. A stage keeps its
# database under PNR_DIR and runs again only when the content of its inputs changes, as synthesis
# does: each stamp also holds the stamp of the stage before it.
FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= $(BUILD)/pnr
PNR_RESULTS = $(PNR_DIR)/results/asap7/$(TOP)/base
PNR_LOGS = $(PNR_DIR)/logs/asap7/$(TOP)/base
PNR_REPORTS = $(PNR_DIR)/reports/asap7/$(TOP)/base
PNR_SDC ?= constraints/func.sdc
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(PNR_DIR)) NUM_CORES=$(NUM_CORES) KIT_DIR=$(abspath $(KIT_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(TOP).v) FLOW_SDC=$(abspath $(PNR_SDC))

FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(wildcard constraints/*.sdc) $(PNR_SDC) tools/tools.mk tools/hooks/net_layers.tcl flow/config.mk \
  flow/constraints.sdc flow/floorplan.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan.tcl \
  flow/scan_swap.tcl $(KIT_DIR)/inputs.sha256
PLACE_INPUTS := $(PNR_DIR)/floorplan.sha256 flow/post_global_place.tcl flow/scan_stitch.tcl flow/repeater_columns.tcl \
  flow/write_placed.tcl
TRIAL_ROUTE_INPUTS := $(PNR_DIR)/place.sha256 flow/trial_route.tcl flow/global_route.tcl
CTS_INPUTS := $(PNR_DIR)/place.sha256 flow/clock_tree.mk flow/cts.tcl flow/clock_trunks.tcl flow/clock_figures.tcl \
  flow/post_cts.tcl

$(PNR_DIR)/floorplan.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/place.sha256: $(PNR_DIR)/floorplan.sha256 FORCE
	$(call stamp,$(PLACE_INPUTS))

$(PNR_DIR)/trial_route.sha256: $(PNR_DIR)/place.sha256 FORCE
	$(call stamp,$(TRIAL_ROUTE_INPUTS))

$(PNR_DIR)/cts.sha256: $(PNR_DIR)/place.sha256 FORCE
	$(call stamp,$(CTS_INPUTS))

# Floorplan: netlist, macros, pins, taps, grid and scan flops
$(PNR_RESULTS)/2_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	rm -f $(PNR_RESULTS)/[1-6]_*
	$(LAYOUT) floorplan > $(PNR_DIR)/floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/floorplan.log; exit 1; }

# Placement, chains stitched after the first global placement; writes 3_place.def
$(PNR_RESULTS)/3_place.odb $(PNR_RESULTS)/3_place.def &: $(PNR_DIR)/place.sha256 $(PNR_RESULTS)/2_floorplan.odb
	rm -f $(PNR_RESULTS)/3_* $(PNR_RESULTS)/[4-6]_*
	$(LAYOUT) do-place > $(PNR_DIR)/place.log 2>&1 || { tail -20 $(PNR_DIR)/place.log; exit 1; }
	@grep -h -E '^(tns|wns|Design area)' $(PNR_REPORTS)/3_detailed_place.rpt || true

# Trial global route of the placement, before the clock tree, with overflow by region. It fails
# where a staging channel overflows.
$(PNR_DIR)/trial_route.rpt: $(PNR_DIR)/trial_route.sha256 $(PNR_RESULTS)/3_place.odb
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=3_9_trial_route \
	  TRIAL_REPORT=$(abspath $(PNR_DIR)/trial_congestion.rpt) \
	  > $(PNR_DIR)/trial_route.log 2>&1 || { tail -20 $(PNR_DIR)/trial_route.log; exit 1; }
	status=0; python3 flow/overflow_by_region.py $(PNR_RESULTS)/3_place.def $(PNR_DIR)/trial_congestion.rpt \
	  > $(PNR_DIR)/trial_overflow.txt || status=$$?; cat $(PNR_DIR)/trial_overflow.txt; \
	if [ $$status -eq 1 ] && grep -q '^staging_channel_overflow ' signoff/pending; then \
	  echo "staging channel overflow is an open item in signoff/pending"; status=0; fi; exit $$status
	cp $(PNR_DIR)/trial_overflow.txt $@

# Placed timing by clock and the snoop-kill segments
$(PNR_DIR)/place_timing.rpt: $(PNR_RESULTS)/3_place.odb
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_8_report_placed > $@.new 2>&1
	mv $@.new $@

# Clock tree on the placed database: trunks, local trees, SRAM branch, cfg_clk balance and the
# repair behind the tree, with a short clock report
$(PNR_RESULTS)/4_cts.odb: $(PNR_DIR)/cts.sha256 $(PNR_RESULTS)/3_place.odb
	rm -f $(PNR_RESULTS)/4_* $(PNR_RESULTS)/[5-6]_*
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts > $(PNR_DIR)/cts.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/cts.log; exit 1; }
	grep -E '^(Clock trunk|Clock figures|clock |sram lead [-0-9.]+ to|Clock cfg_clk|worst slack|Hold repair)' \
	  $(PNR_DIR)/cts.log > $(PNR_DIR)/clock_tree.rpt
	cat $(PNR_DIR)/clock_tree.rpt
	cp $(PNR_RESULTS)/4_1_cts.odb $@

# Clock-path slew at every pin of every clock tree, at each corner and mode, against the
# specification's 60 ps. A session that stops leaves no complete table, which fails the check.
# CLOCK_SLEW_PARASITICS is placement (estimates) or a SPEF file.
CLOCK_CHECK_DB ?= $(PNR_RESULTS)/4_cts.odb
CLOCK_SLEW_PARASITICS ?= placement
CLOCK_SLEW_DIR = $(PNR_DIR)/clock_slew
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift

clock-slew: $(CLOCK_CHECK_DB)
	@mkdir -p $(CLOCK_SLEW_DIR)
	rm -f $(CLOCK_SLEW_DIR)/*.csv
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$${corner}_$$mode \
	    CLOCK_SLEW_DB=$(abspath $(CLOCK_CHECK_DB)) CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode \
	    CLOCK_SLEW_PARASITICS=$(CLOCK_SLEW_PARASITICS) \
	    CLOCK_SLEW_TABLE=$(abspath $(CLOCK_SLEW_DIR))/$${corner}_$$mode.csv \
	    > $(CLOCK_SLEW_DIR)/$${corner}_$$mode.log 2>&1 || tail -5 $(CLOCK_SLEW_DIR)/$${corner}_$$mode.log; \
	done; done
	python3 flow/clock_slew.py \
	  $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CLOCK_SLEW_DIR)/$(corner)_$(mode).csv)) \
	  --limit 60 --corners $(CLOCK_CORNERS) --modes $(CLOCK_MODES) | tee $(PNR_DIR)/clock_slew.rpt

# Clock trunk wire by layer on the routed design, or on a global route of the tree stage's
# database, against the specification's 85% on M6 and M7
CLOCK_LAYERS_TABLE = $(PNR_DIR)/clock_layers.csv

clock-layers: $(CLOCK_CHECK_DB)
	rm -f $(CLOCK_LAYERS_TABLE)
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/clock_layers.tcl RUN_LOG_NAME_STEM=clock_layers \
	  CLOCK_LAYERS_DB=$(abspath $(CLOCK_CHECK_DB)) CLOCK_LAYERS_TABLE=$(abspath $(CLOCK_LAYERS_TABLE)) \
	  > $(PNR_DIR)/clock_layers.log 2>&1 || tail -5 $(PNR_DIR)/clock_layers.log
	python3 flow/clock_layers.py $(CLOCK_LAYERS_TABLE) --layers M6 M7 --share 85 --clocks clk cfg_clk mclk \
	  | tee $(PNR_DIR)/clock_layers.rpt

floorplan: $(PNR_RESULTS)/2_floorplan.odb

place: $(PNR_RESULTS)/3_place.odb

trial-route: $(PNR_DIR)/trial_route.rpt

cts: $(PNR_RESULTS)/4_cts.odb

place-timing: $(PNR_DIR)/place_timing.rpt

# Static drop of the placed grid at the chip's bumps
# The currents are the instance power of a power check on a routed run at TT, with the workload's
# activity. Instances added after placement draw nothing here, so the report gives the power it
# counted.
GRID_POWER ?= $(BUILD)/signoff/power/instances.tsv

$(PNR_DIR)/grid_drop.rpt: $(PNR_RESULTS)/3_place.odb flow/grid_drop.tcl $(GRID_POWER)
	@mkdir -p $(PNR_DIR)/grid_drop
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/grid_drop.tcl RUN_LOG_NAME_STEM=3_9_grid_drop \
	  GRID_DB=$(abspath $<) GRID_POWER=$(abspath $(GRID_POWER)) GRID_OUT=$(abspath $(PNR_DIR)/grid_drop) \
	  > $(PNR_DIR)/grid_drop.log 2>&1 || { tail -20 $(PNR_DIR)/grid_drop.log; exit 1; }
	grep -E '^(instance power|VDD:|VSS:|drop )' $(PNR_DIR)/grid_drop.log > $@
	@cat $@

grid-drop: $(PNR_DIR)/grid_drop.rpt

# Cut spacing of the grid's via arrays
grid-vias: $(PNR_RESULTS)/2_floorplan.odb flow/grid_vias.tcl
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/grid_vias.tcl RUN_LOG_NAME_STEM=2_9_grid_vias GRID_DB=$(abspath $<) \
	  > $(PNR_DIR)/grid_vias.log 2>&1 || { tail -20 $(PNR_DIR)/grid_vias.log; exit 1; }
	@grep '^cuts' $(PNR_DIR)/grid_vias.log

# The router's rule check on the placed grid, over the whole die
DIE_AREA := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)

grid-drc: $(PNR_RESULTS)/3_place.odb flow/grid_drc.tcl
	@mkdir -p $(PNR_DIR)/grid_drc
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/grid_drc.tcl RUN_LOG_NAME_STEM=3_9_grid_drc GRID_DB=$(abspath $<) \
	  GRID_THREADS=$(NUM_CORES) GRID_OUT=$(abspath $(PNR_DIR)/grid_drc) GRID_WINDOWS="{$(DIE_AREA)}" \
	  > $(PNR_DIR)/grid_drc.log 2>&1 || { tail -20 $(PNR_DIR)/grid_drc.log; exit 1; }
	@grep '^rules' $(PNR_DIR)/grid_drc.log

# Placed layout against the floorplan and scan targets
floorplan-check: $(PNR_RESULTS)/3_place.def
	python3 flow/check_floorplan.py $< --settings flow/config.mk

# Sign-off's early check on the placed layout
place-early: $(PNR_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(BUILD)/signoff_early_place

# Picture of the placement
placement-picture: $(PNR_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $(PNR_DIR)/placement.png) \
	  PICTURE_WIDTH=1600 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_splash -exit flow/picture.tcl
	convert $(PNR_DIR)/placement.png -resize 800x -colors 64 $(PNR_DIR)/placement_small.png

layout-ci: place-timing place-early floorplan-check trial-route

# Equivalence of the placed netlist, scan flops and chains in, with the RTL
equiv-placed: $(PNR_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(PNR_RESULTS)/3_place.odb

# Scan shift through every chain of the placed netlist
# The chains are traced in the written netlist, and the testbench shifts a pattern through all
# of them at once with every clock at 10 ns. The platform has Verilog models of the RVT cells
# only, and the LVT and SLVT cells have the same functions, so the run uses copies renamed to
# them.
SCAN_SIM_DIR := $(BUILD)/scan_sim
SCAN_SIM_SEED ?= 1
SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v

$(SCAN_SIM_DIR)/placed.v: $(PNR_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@)

$(SCAN_SIM_DIR)/cells_lvt.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# Repair also takes SLVT cells. Their copy leaves out the UDPs, which the two files before it
# define already.
$(SCAN_SIM_DIR)/cells_slvt.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# A netlist named on the command line (SCAN_SIM_NETLIST) is run in place of the placed one.
SCAN_SIM_NETLIST ?= $(SCAN_SIM_DIR)/placed.v

$(SCAN_SIM_DIR)/scan_shift_tb.sv: $(SCAN_SIM_NETLIST) flow/scan_chains.py
	@mkdir -p $(@D)
	python3 flow/scan_chains.py $< --top $(TOP) --chains $(SCAN_CHAINS) --stitch-log $(PNR_DIR)/place.log \
	  --report $(SCAN_SIM_DIR)/chains.txt --testbench $@

scan-sim: $(SCAN_SIM_DIR)/scan_shift_tb.sv $(SCAN_SIM_DIR)/cells_lvt.v $(SCAN_SIM_DIR)/cells_slvt.v
	printf '%s\n' $(CELL_MODELS) $(SCAN_SIM_DIR)/cells_lvt.v $(SCAN_SIM_DIR)/cells_slvt.v tb/models/fakeram7_64x256.sv \
	  tb/models/fakeram_256x128.sv $(SCAN_SIM_NETLIST) $< > $(SCAN_SIM_DIR)/files.f
	$(call simulate_netlist,$(SCAN_SIM_DIR)/files.f,scan_shift_tb,$(SCAN_SIM_SEED)) > $(SCAN_SIM_DIR)/scan_sim.log 2>&1 \
	  || { tail -30 $(SCAN_SIM_DIR)/scan_sim.log; exit 1; }
	grep -q '^scan shift: pass' $(SCAN_SIM_DIR)/scan_sim.log || { tail -30 $(SCAN_SIM_DIR)/scan_sim.log; exit 1; }
	@grep -E '^(chain|scan shift)' $(SCAN_SIM_DIR)/scan_sim.log

# The flow's own timer reads each stage's worst setup and hold slack by corner. Sign-off reads
# only the layout after the ECO, with its own extraction and its own reading of the port budgets,
# so a stage's negative slack is held to the figure that signoff/pending lists for that stage,
# check and corner (flow_setup:STAGE/CORNER, flow_hold:STAGE/CORNER), 2 ps of noise allowed.
STAGE_CHECK = python3 flow/check_stage.py --tolerance 2 --stage

# Placed slack against the open items, and the stage logs for constraints that name nothing
place-check: $(PNR_DIR)/place_timing.rpt
	$(STAGE_CHECK) place $< --logs $(PNR_DIR)/floorplan.log $(PNR_DIR)/place.log

# Routing
# Global route with antenna, slew, setup and hold repair at both corners, detailed route and
# filler cells, each step saved by the flow (5_1_grt, 5_2_route, 5_3_fillcell, 5_route).
ROUTE_INPUTS := $(PNR_DIR)/cts.sha256 flow/pre_global_route.tcl flow/global_route.tcl flow/post_global_route.tcl \
  flow/port_buffers.tcl flow/post_detail_route.tcl flow/clock_trunks.tcl flow/corner_slack.tcl \
  tools/hooks/estimate_rules.tcl

$(PNR_DIR)/route.sha256: $(PNR_DIR)/cts.sha256 FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(PNR_RESULTS)/5_route.odb: $(PNR_DIR)/route.sha256 $(PNR_RESULTS)/4_cts.odb
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_*
	$(LAYOUT) do-route > $(PNR_DIR)/route.log 2>&1 || { tail -20 $(PNR_DIR)/route.log; exit 1; }
	@grep -h -E '^(slack|limits|unrouted nets)' $(PNR_LOGS)/5_1_grt.log $(PNR_LOGS)/5_2_route.log

route: $(PNR_RESULTS)/5_route.odb

# Routed layout against the open items: slack by corner at global route, router violations,
# unrouted nets, and the stage logs for constraints that name nothing. It checks the logs that
# make route left and routes nothing itself.
route-check:
	$(STAGE_CHECK) route $(PNR_LOGS)/5_1_grt.log --drc $(PNR_REPORTS)/5_route_drc.rpt \
	  --routed $(PNR_LOGS)/5_2_route.log --logs $(PNR_DIR)/cts.log $(PNR_DIR)/route.log

# ECO
# flow/eco.tcl repairs what the extracted routed layout still misses and routes the touched
# nets again. With nothing to repair it passes the layout on unchanged. It writes the routed
# database of the final variant, which the finishing steps take.
FINAL_VARIANT := final
FINAL_RESULTS = $(PNR_DIR)/results/asap7/$(TOP)/$(FINAL_VARIANT)
FINAL_LOGS = $(PNR_DIR)/logs/asap7/$(TOP)/$(FINAL_VARIANT)
FINAL_REPORTS = $(PNR_DIR)/reports/asap7/$(TOP)/$(FINAL_VARIANT)
include flow/eco.mk
ECO_INPUTS := $(PNR_DIR)/route.sha256 flow/eco.mk flow/eco.tcl flow/eco_clocks.tcl flow/eco_ports.tcl flow/clock_trunks.tcl \
  flow/clock_figures.tcl flow/corner_slack.tcl flow/post_detail_route.tcl tools/tools.mk \
  tools/hooks/routed_repair.tcl

$(PNR_DIR)/eco.sha256: $(PNR_DIR)/route.sha256 FORCE
	$(call stamp,$(ECO_INPUTS))

$(FINAL_RESULTS)/5_route.odb: $(PNR_DIR)/eco.sha256 $(PNR_RESULTS)/5_route.odb
	rm -rf $(FINAL_RESULTS) $(FINAL_LOGS) $(FINAL_REPORTS)
	$(LAYOUT) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(abspath $(PNR_RESULTS)) > $(PNR_DIR)/eco.log 2>&1 || { tail -20 $(PNR_DIR)/eco.log; exit 1; }
	@test -f $@ || { tail -20 $(PNR_DIR)/eco.log; exit 1; }
	@grep -h -E '^(eco:|slack|limits|unrouted nets)' $(PNR_DIR)/eco.log

eco: $(FINAL_RESULTS)/5_route.odb

eco-check: $(FINAL_RESULTS)/5_route.odb
	$(STAGE_CHECK) eco $(FINAL_LOGS)/5_4_eco.log $(if $(wildcard $(FINAL_REPORTS)/5_eco_drc.rpt),--drc $(FINAL_REPORTS)/5_eco_drc.rpt)

# Finishing
# Fill, the final report with the parasitics read for each corner and the drop analysis, the
# DEF and the netlist, then the GDS merged with the cell and SRAM layouts. The DEF, GDS and
# netlist are copied to build/final, where the sign-off configuration reads them.
FINAL_DIR := $(BUILD)/final
FINAL_INPUTS := $(PNR_DIR)/eco.sha256 flow/final.tcl flow/mesh_rc.tcl flow/corner_slack.tcl

$(PNR_DIR)/final.sha256: $(PNR_DIR)/eco.sha256 FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v &: $(PNR_DIR)/final.sha256 $(FINAL_RESULTS)/5_route.odb
	rm -f $(FINAL_RESULTS)/6_* $(FINAL_DIR)/$(TOP).*
	{ $(LAYOUT) FLOW_VARIANT=$(FINAL_VARIANT) do-6_1_fill do-6_1_fill.sdc \
	  && $(LAYOUT) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_report \
	  && $(LAYOUT) FLOW_VARIANT=$(FINAL_VARIANT) do-gds; } > $(PNR_DIR)/final.log 2>&1 || { tail -20 $(PNR_DIR)/final.log; exit 1; }
	@mkdir -p $(FINAL_DIR)
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(FINAL_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(FINAL_RESULTS)/6_final.sdc $(FINAL_DIR)/$(TOP).sdc
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	@grep -h -E '^(slack|limits)|^Net  |Percentage drop' $(FINAL_LOGS)/6_report.log || true

final: $(FINAL_DIR)/$(TOP).def

final-check: $(FINAL_DIR)/$(TOP).def
	$(STAGE_CHECK) final $(FINAL_LOGS)/6_report.log --logs $(PNR_DIR)/final.log

# Hand-off views
# Liberty in one session a corner, from the routed constraints without their port drivers; LEF
# abstract and netlist in the slow session; one SDC a mode. The SPEF of each corner is the final
# report's, since the kit has one set of extraction rules.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEW_MODES := func shift
VIEWS_INPUTS := $(PNR_DIR)/final.sha256 flow/views.tcl flow/mode_sdc.tcl $(wildcard constraints/*.sdc)

$(PNR_DIR)/views.sha256: $(PNR_DIR)/final.sha256 FORCE
	$(call stamp,$(VIEWS_INPUTS))

$(VIEWS_DIR)/$(TOP).lef: $(PNR_DIR)/views.sha256 $(FINAL_DIR)/$(TOP).def
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	sed '/^set_driving_cell /d' $(FINAL_RESULTS)/6_final.sdc > $(VIEWS_DIR)/no_drivers.sdc
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair##*:}; \
	  cp $(FINAL_RESULTS)/6_final.spef $(VIEWS_DIR)/$(TOP)_$$name.spef; \
	  $(LAYOUT) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$name \
	    CORNERS=$$corner VIEW_CORNER=$$name VIEW_GEOMETRY=$$([ $$name = SS ] && echo 1 || echo 0) \
	    VIEWS_SDC=$(abspath $(VIEWS_DIR))/no_drivers.sdc VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    > $(VIEWS_DIR)/views_$$name.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$name.log; exit 1; }; \
	  test -s $(VIEWS_DIR)/$(TOP)_$$name.lib || { tail -20 $(VIEWS_DIR)/views_$$name.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  $(LAYOUT) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$$mode \
	    CORNERS=slow MODE=$$mode MODE_SDC=$(abspath constraints/$$mode.sdc) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	  test -s $(VIEWS_DIR)/$(TOP).$$mode.sdc || { tail -20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	rm $(VIEWS_DIR)/no_drivers.sdc
	test -s $(VIEWS_DIR)/$(TOP).v
	test -s $@

views: $(VIEWS_DIR)/$(TOP).lef

# Sign-off
# Every stage is brought up to date first, from the aged kit view to the hand-off views. Then
# the command and each of the project's own checks run, all of them even when one fails, and
# the target fails if any did.
SIGNOFF_CHECKS := signoff-run routed-utilisation slvt-share clock-slew-routed clock-layers-routed scan-sim-routed \
  reset-sim-routed

signoff: views
	status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv, to be committed
signoff-run: $(FINAL_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Routed utilization against the specification's target
routed-utilisation: $(FINAL_DIR)/$(TOP).def
	python3 flow/check_utilisation.py $<

# Share of SLVT instances in the routed netlist
slvt-share: $(FINAL_DIR)/$(TOP).v
	python3 flow/check_vt_share.py $<

# Scan shift and the four-state reset run on the routed netlist
scan-sim-routed: $(FINAL_DIR)/$(TOP).v
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_DIR=$(BUILD)/scan_sim_routed SCAN_SIM_NETLIST=$<

reset-sim-routed: $(FINAL_DIR)/$(TOP).v
	$(MAKE) --no-print-directory reset-sim NETLIST=$<

# Clock-path slew on the final layout with its extracted parasitics, and the trunk layers as drawn
clock-slew-routed: $(FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory clock-slew CLOCK_CHECK_DB=$(FINAL_RESULTS)/6_final.odb \
	  CLOCK_SLEW_PARASITICS=$(abspath $(FINAL_RESULTS)/6_final.spef)

clock-layers-routed: $(FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory clock-layers CLOCK_CHECK_DB=$(FINAL_RESULTS)/6_final.odb

early: synth
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/$(TOP).v --out $(BUILD)/signoff_early

bench: kit
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff_bench

# Landing checks: the bench with its coverage and mutants
bench-ci: kit
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

ci:
	bash tests/landing.sh

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(BUILD)/signoff_early $(BUILD)/signoff_bench

FORCE:
