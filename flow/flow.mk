# Physical flow to placement

BUILD ?= build/rsm
H ?= 135
TOP ?= rsm
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Design sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INC ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null),rtl)
FUNC_SDC ?= constraints/rsm_func.sdc
SHIFT_SDC ?= constraints/rsm_shift.sdc
# Repair stages read the flow constraints, which leave the test controls free so that shift paths are repaired too
FLOW_SDC ?= constraints/rsm_flow.sdc

# Floorplan settings
CORE_MARGIN ?= 1.08
MACRO_HALO ?= 2.0
PIN_CHANNEL ?= 11
PIN_PITCH ?= 0.5
BUS_CHANNEL ?= 10
HUB_COLUMN ?= 30
INGEST_STRIP ?= 20
WINDOW_PATTERN ?= u_sched.*u_entry*
FENCE_DENSITY ?= 0.6
UTILIZATION ?= 0.5
ROUTING_LAYERS ?= M2-M7
# Core clock pin on the south edge, in um from the west edge
CLOCK_PIN_X ?= 100
# A floorplan DEF whose die, rows, tracks, pins and macros are taken as they are (the final revision's start)
BASE_FLOORPLAN ?=

# Placement settings
PLACE_DENSITY ?= 0.6
# Side of the square regions that each get one scan enable buffer after stitching, in um
SCAN_ENABLE_TILE ?= 40

FLOW_ENV = BUILD=$(BUILD) H=$(H) TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) FLOW_SDC=$(FLOW_SDC) CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(MACRO_HALO) PIN_CHANNEL=$(PIN_CHANNEL) PIN_PITCH=$(PIN_PITCH) \
  BUS_CHANNEL=$(BUS_CHANNEL) HUB_COLUMN=$(HUB_COLUMN) INGEST_STRIP=$(INGEST_STRIP) WINDOW_PATTERN="$(WINDOW_PATTERN)" \
  FENCE_DENSITY=$(FENCE_DENSITY) UTILIZATION=$(UTILIZATION) PLACE_DENSITY=$(PLACE_DENSITY) ROUTING_LAYERS=$(ROUTING_LAYERS) CLOCK_PIN_X=$(CLOCK_PIN_X) \
  SCAN_ENABLE_TILE=$(SCAN_ENABLE_TILE) BASE_FLOORPLAN=$(BASE_FLOORPLAN)
# Threads: four for every stage but routing and the ECO, which take most of the run time. Results repeat exactly only
# at the same counts: r17 and earlier routed at eight threads
THREADS ?= 4
ROUTE_THREADS ?= 12
OPENROAD = $(FLOW_ENV) THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_ROUTE = $(FLOW_ENV) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

.PHONY: synth floorplan pdn scan place place_timing

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb
place_timing: $(BUILD)/reports/place_timing.rpt

# Content stamps
# Each stage depends on a stamp of its inputs' content and settings, which is rewritten only when they change, so a
# stage is redone when an input's content changes and not when only its date does (a fresh checkout, a copied folder).
STAMP = python3 scripts/stamp.py
STAMPS = $(BUILD)/stamps
SDC_FILES = $(FUNC_SDC) $(FLOW_SDC) /opt/signoff/sdc.tcl
NLDM = $(PLATFORM_DIR)/lib/NLDM
SS_VIEWS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_128x64.lib
LAYOUTS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
# Remove the target of a failed recipe, because place_timing.rpt is written before the checks that fail the stage
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) flow/synth.tcl $(SS_VIEWS) -- TOP=$(TOP) RTL_INC="$(RTL_INC)" THREADS=$(THREADS) \
	  YOSYS="$(YOSYS_VERSION)"

$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) YOSYS_MAX_THREADS=$(THREADS) yosys -c flow/synth.tcl -q -l $(BUILD)/logs/synth.log

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.v $(BUILD)/reset_sync.txt flow/setup.tcl flow/floorplan.tcl $(SS_VIEWS) $(LAYOUTS) \
	  $(PLATFORM_DIR)/openRoad/make_tracks.tcl -- OPENROAD="$(OPENROAD_VERSION)" TOP=$(TOP) THREADS=$(THREADS) H=$(H) \
	  CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(MACRO_HALO) PIN_CHANNEL=$(PIN_CHANNEL) PIN_PITCH=$(PIN_PITCH) \
	  BUS_CHANNEL=$(BUS_CHANNEL) HUB_COLUMN=$(HUB_COLUMN) INGEST_STRIP=$(INGEST_STRIP) WINDOW_PATTERN="$(WINDOW_PATTERN)" \
	  FENCE_DENSITY=$(FENCE_DENSITY) UTILIZATION=$(UTILIZATION) ROUTING_LAYERS=$(ROUTING_LAYERS) CLOCK_PIN_X=$(CLOCK_PIN_X) \
	  BASE_FLOORPLAN=$(BASE_FLOORPLAN) $(if $(BASE_FLOORPLAN),BASE_CONTENT=$(shell sha256sum $(BASE_FLOORPLAN) | cut -c1-64))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl

$(STAMPS)/pdn: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb flow/setup.tcl flow/pdn.tcl $(SS_VIEWS) -- OPENROAD="$(OPENROAD_VERSION)" \
	  THREADS=$(THREADS) MACRO_HALO=$(MACRO_HALO)

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) -log $(BUILD)/logs/pdn.log flow/pdn.tcl

$(STAMPS)/scan: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/pdn.odb $(BUILD)/reset_sync.txt flow/setup.tcl flow/scan.tcl $(SS_VIEWS) -- \
	  OPENROAD="$(OPENROAD_VERSION)" THREADS=$(THREADS)

$(BUILD)/scan.odb: $(STAMPS)/scan
	$(OPENROAD) -log $(BUILD)/logs/scan.log flow/scan.tcl

$(STAMPS)/place: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/scan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl $(SS_VIEWS) $(PLATFORM_DIR)/setRC.tcl -- \
	  OPENROAD="$(OPENROAD_VERSION)" THREADS=$(THREADS) \
	  PLACE_DENSITY=$(PLACE_DENSITY) ROUTING_LAYERS=$(ROUTING_LAYERS)

$(BUILD)/placed.odb: $(STAMPS)/place
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl

$(STAMPS)/place_timing: $(BUILD)/placed.odb FORCE
	@$(STAMP) $@ $(BUILD)/placed.odb $(SDC_FILES) flow/setup.tcl flow/place_timing.tcl flow/layout_image.py $(SS_VIEWS) \
	  $(LAYOUTS) $(PLATFORM_DIR)/setRC.tcl -- OPENROAD="$(OPENROAD_VERSION)" THREADS=$(THREADS) ROUTING_LAYERS=$(ROUTING_LAYERS)

$(BUILD)/reports/place_timing.rpt: $(STAMPS)/place_timing
	$(OPENROAD) -log $(BUILD)/logs/place_timing.log flow/place_timing.tcl

# Clock tree settings
# SLVT buffers took the mean insertion at SS from 447 to 386 ps after the tree, on the same placement
CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
SRAM_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_L
# Core clock gates: cell, and the most registers that one gate drives before it is cloned
CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_SL
CLOCK_GATE_FANOUT ?= 40
CLOCK_INPUT_BUFFER ?= BUFx16f_ASAP7_75t_SL
# Registers further than this from the mean arrival at SS get their clock element moved, in ps
SKEW_TARGET ?= 45
# Further options of the tree builder
CLOCK_TREE_ARGS ?=
SRAM_CLOCK_OFFSET ?= 40
# Most registers below a tree net that an SRAM clock buffer may hang from
SRAM_TAP_LOAD ?= 500
SETUP_MARGIN ?= 40
HOLD_MARGIN ?= 10
# Hold margin of the shift paths at the tree and global-route stages
SHIFT_HOLD_MARGIN ?= 5
PORT_SPREAD ?= 30
PORT_TARGET ?= 15
CONTINUE_ON_SPREAD ?= 0

# Routing settings
ROUTE_ADJUST_M2 ?= 0.25
ROUTE_ADJUST_UPPER ?= 0.25
ROUTE_SETUP_LIMIT ?= 50
ROUTE_SETUP_MARGIN ?= 15
# 16 ps, to cover the 12.4 ps of FF hold that detailed routing took from a group in r38, took 2,753 hold buffers on
# the base and left its detailed route running past two hours where r38's took 83 minutes (r39), so the margin stays
# at 10 ps and the ECO's flavour swaps take the rest
ROUTE_HOLD_MARGIN ?= 10
# Register clock pins slower than this at SS on global-route parasitics get clock buffers (sign-off: 60 ps at TT)
ROUTE_CLOCK_SLEW ?= 40
# Scan registers whose output reaches a load pin slower than this at SS at global route get a stronger drive, in ps
ROUTE_FLOP_SLEW ?= 150
# Most scan-enable pins on one net after the route stage's split
ROUTE_SCAN_ENABLE_PINS ?= 24
# Slew and capacitance margins of the repair at global route, in percent of the limits
ROUTE_SLEW_MARGIN ?= 35
ROUTE_CAP_MARGIN ?= 20
# With ROUTE_GLOBAL_ONLY=1 the route stage stops after global routing and its repair, with groute.odb written
ROUTE_GLOBAL_ONLY ?= 0

# ECO settings, in ps: the routed design is mended where it misses these margins, unless ECO=0
ECO ?= 1
ECO_SETUP_MARGIN ?= 2
ECO_HOLD_MARGIN ?= 2
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
# A cell on a hold miss is moved to a slower flavour only where its worst setup slack at SS is above this, in ps; one
# flavour step adds well under 10 ps to a cell at SS
ECO_HOLD_SWAP_SETUP ?= 25
# Register clock pins slower than this at TT get a clock buffer beside them (sign-off: 60 ps at TT)
ECO_CLOCK_SLEW ?= 58
ECO_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_SL
# With ECO_DRY_RUN=1 the ECO stage lists its edits and writes no database
ECO_DRY_RUN ?= 0
# With ROUTE_LOCK set, detailed routing in the route and ECO stages waits for that lock file, so that builds side by
# side route in detail one at a time
ROUTE_LOCK ?=

FLOW_ENV += CLOCK_BUFFERS="$(CLOCK_BUFFERS)" CLOCK_TREE_ARGS="$(CLOCK_TREE_ARGS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_FANOUT=$(CLOCK_GATE_FANOUT) CLOCK_INPUT_BUFFER=$(CLOCK_INPUT_BUFFER) SKEW_TARGET=$(SKEW_TARGET) SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) SRAM_CLOCK_OFFSET=$(SRAM_CLOCK_OFFSET) SRAM_TAP_LOAD=$(SRAM_TAP_LOAD) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) PORT_SPREAD=$(PORT_SPREAD) PORT_TARGET=$(PORT_TARGET) CONTINUE_ON_SPREAD=$(CONTINUE_ON_SPREAD) ROUTE_ADJUST_M2=$(ROUTE_ADJUST_M2) \
  ROUTE_ADJUST_UPPER=$(ROUTE_ADJUST_UPPER) ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_GLOBAL_ONLY=$(ROUTE_GLOBAL_ONLY) ROUTE_CLOCK_SLEW=$(ROUTE_CLOCK_SLEW) ROUTE_FLOP_SLEW=$(ROUTE_FLOP_SLEW) ROUTE_SCAN_ENABLE_PINS=$(ROUTE_SCAN_ENABLE_PINS) ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) ROUTE_CAP_MARGIN=$(ROUTE_CAP_MARGIN) ECO=$(ECO) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_HOLD_SWAP_SETUP=$(ECO_HOLD_SWAP_SETUP) \
  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_DRY_RUN=$(ECO_DRY_RUN) ROUTE_LOCK=$(ROUTE_LOCK)

.PHONY: cts route eco finish

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds

$(STAMPS)/stitch: $(BUILD)/placed.odb FORCE
	@$(STAMP) $@ $(BUILD)/placed.odb $(SDC_FILES) flow/setup.tcl flow/scan_stitch.tcl -- THREADS=$(THREADS) \
	  SCAN_ENABLE_TILE=$(SCAN_ENABLE_TILE)

$(BUILD)/stitched.odb: $(STAMPS)/stitch
	$(OPENROAD) -log $(BUILD)/logs/stitch.log flow/scan_stitch.tcl

$(STAMPS)/cts: $(BUILD)/stitched.odb FORCE
	@$(STAMP) $@ $(BUILD)/stitched.odb $(SDC_FILES) flow/setup.tcl flow/cts.tcl -- THREADS=$(THREADS) \
	  CLOCK_BUFFERS="$(CLOCK_BUFFERS)" CLOCK_TREE_ARGS="$(CLOCK_TREE_ARGS)" SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) SRAM_CLOCK_OFFSET=$(SRAM_CLOCK_OFFSET) SRAM_TAP_LOAD=$(SRAM_TAP_LOAD) \
	  CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_FANOUT=$(CLOCK_GATE_FANOUT) CLOCK_INPUT_BUFFER=$(CLOCK_INPUT_BUFFER) SKEW_TARGET=$(SKEW_TARGET) \
	  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) PORT_SPREAD=$(PORT_SPREAD) PORT_TARGET=$(PORT_TARGET) \
	  CONTINUE_ON_SPREAD=$(CONTINUE_ON_SPREAD)

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(OPENROAD) -log $(BUILD)/logs/cts.log flow/cts.tcl

$(STAMPS)/route: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.odb $(SDC_FILES) flow/setup.tcl flow/clock_leaves.tcl flow/route.tcl -- ROUTE_THREADS=$(ROUTE_THREADS) \
	  ROUTE_ADJUST_M2=$(ROUTE_ADJUST_M2) ROUTE_ADJUST_UPPER=$(ROUTE_ADJUST_UPPER) ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) \
	  ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_CLOCK_SLEW=$(ROUTE_CLOCK_SLEW) \
	  ROUTE_FLOP_SLEW=$(ROUTE_FLOP_SLEW) ROUTE_SCAN_ENABLE_PINS=$(ROUTE_SCAN_ENABLE_PINS) ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) ROUTE_CAP_MARGIN=$(ROUTE_CAP_MARGIN) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)

$(BUILD)/route.odb: $(STAMPS)/route
	$(OPENROAD_ROUTE) -log $(BUILD)/logs/route.log flow/route.tcl

$(STAMPS)/eco: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(BUILD)/route.odb $(BUILD)/route.spef $(SDC_FILES) flow/setup.tcl flow/clock_leaves.tcl flow/eco_clock_pins.tcl flow/eco.tcl -- \
	  ROUTE_THREADS=$(ROUTE_THREADS) ECO=$(ECO) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_HOLD_SWAP_SETUP=$(ECO_HOLD_SWAP_SETUP) ROUTE_ADJUST_M2=$(ROUTE_ADJUST_M2) ROUTE_ADJUST_UPPER=$(ROUTE_ADJUST_UPPER) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)

$(BUILD)/eco.odb: $(STAMPS)/eco
	$(OPENROAD) -log $(BUILD)/logs/eco_clock_pins.log flow/eco_clock_pins.tcl
	$(OPENROAD_ROUTE) -log $(BUILD)/logs/eco.log flow/eco.tcl

$(STAMPS)/finish: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco.odb flow/setup.tcl flow/finish.tcl flow/layout_image.py -- THREADS=$(THREADS)

$(BUILD)/final.gds: $(STAMPS)/finish
	$(OPENROAD) -log $(BUILD)/logs/finish.log flow/finish.tcl

.PHONY: stitch

stitch: $(BUILD)/stitched.odb

# Clock insertion delay and skew by corner on the routed database
CLOCK_DB ?= $(BUILD)/final.odb
# extracted, or estimated from placement for a database before detailed routing
CLOCK_PARASITICS ?= extracted
.PHONY: clock_report

clock_report:
	@mkdir -p $(BUILD)/logs
	CLOCK_DB=$(CLOCK_DB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) $(OPENROAD) -log $(BUILD)/logs/clock_report.log scripts/clock_skew.tcl

# Hand-off views: the Liberty model of each corner in a session of its own, then the abstract, SPEF, netlist, GDS and
# SDCs, then a read-back of the LEF and TT model beside a small top and of the SPEF in OpenSTA
# They are written from a finished build (make finish, or final_layout for the final revision), which is not remade here.
.PHONY: views
views:
	@test -f $(BUILD)/final.gds -a -f $(BUILD)/final.odb || { echo "no finished layout in $(BUILD)"; exit 1; }
	@mkdir -p $(BUILD)/logs
	for corner in SS TT FF; do \
	  VIEW_PART=model VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	VIEW_PART=abstract $(OPENROAD) -log $(BUILD)/logs/views_abstract.log flow/views.tcl
	for mode in func shift; do \
	  VIEW_PART=sdc VIEW_MODE=$$mode $(OPENROAD) -log $(BUILD)/logs/views_$$mode.log flow/views.tcl || exit 1; \
	done
	VIEW_PART=check $(OPENROAD) -log $(BUILD)/logs/views_check.log flow/views.tcl
	$(FLOW_ENV) sta -no_init -no_splash -exit scripts/read_spef.tcl > $(BUILD)/views/spef_check.txt 2>&1; \
	  status=$$?; cat $(BUILD)/views/spef_check.txt; \
	  test $$status -eq 0 && grep -q "^Read back the netlist and three SPEF files" $(BUILD)/views/spef_check.txt
