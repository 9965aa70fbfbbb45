# Implementation flow of the reassembly unit, one level at a time

include flow/config.mk

LEVEL ?= rau_part
B := build/$(LEVEL)
export FLOW_DIR := $(CURDIR)/flow
export LEVEL

# A trial HOLES value builds from a copy of the package in its own folder
PKG := rtl/rau_pkg.sv
ifneq ($(HOLES),)
B := build/$(LEVEL)/holes_$(HOLES)
PKG := $(B)/rau_pkg.sv
$(PKG): rtl/rau_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int HOLES = )[0-9]+;/\1$(HOLES);/' $< > $@
	grep -q "HOLES = $(HOLES);" $@
endif

# A trial of other settings builds in a folder of its own, from a copy of the level's netlist
ifneq ($(TRIAL),)
B := build/$(LEVEL)/trial_$(TRIAL)
endif

.PHONY: synth floorplan scan pdn place cts groute droute antenna eco route_clean eco_last final gds views antenna-views abstract holes-sizing flow-checks port-cells \
  clean-level signoff ci handoff FORCE
synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
scan: $(B)/scan.odb
pdn: $(B)/pdn.odb
place: $(B)/place.odb
cts: $(B)/cts.odb
groute: $(B)/groute.odb
droute: $(B)/droute.odb
antenna: $(B)/antenna.odb
eco: $(B)/eco.odb
route_clean: $(B)/route_clean.odb
eco_last: $(B)/eco_last.odb
final: $(B)/final.odb
gds: $(B)/final.gds
views: build/rau_part/views/rau_part.lef build/rau_part/views/rau_part_slow.lib
antenna-views: build/rau_part/views_antenna/rau_part_slow.lib
abstract: build/rau_part/abstract/rau_part.lef build/rau_part/abstract/rau_part_slow.lib

# Sources of each level, as the design files list them; the top reads the partition as a black box
design_files = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(1)'))['files'] if f != 'rtl/rau_pkg.sv'))")
RTL_rau_part := $(call design_files,designs/rau_part.json)
RTL_rau_top := $(filter-out rtl/part/rau_part.sv,$(call design_files,design.json))
BLACKBOX_rau_part :=
BLACKBOX_rau_top := $(RTL_rau_part)

# Stages rerun when the content of an input changes, not its time stamp
STAMP = flow/stamp.sh $@
settings = -- $(foreach name,$(1),"$(name)=$($(name))")
SYNTH_SETTINGS := SLOW_LIB MACRO_SLOW_LIBS DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF
FLOORPLAN_SETTINGS := TECH_LEF SC_LEF MACRO_LEFS SITE TARGET_UTIL GROWTH PART_ASPECT PART_PAIR_CHANNEL PART_MIN_CORRIDOR MACRO_HALO \
  PIN_HOR_LAYER PIN_VER_LAYER TOP_WEST_MARGIN TOP_CHANNEL TOP_SOUTH_MARGIN TOP_NORTH_MARGIN \
  TOP_SHARED_CHANNEL TOP_EAST_STRIP WINDOW_MACRO QUEUE_MACRO SCAN_FLOPS SCAN_EXCLUDE_CLOCKS
SCAN_SETTINGS := SCAN_FLOPS SCAN_EXCLUDE_CLOCKS
PDN_SETTINGS := PART_STRAP_WIDTH PART_STRAP_PITCH PART_STRAP_OFFSET WINDOW_STRAP_PITCH WINDOW_MACRO QUEUE_MACRO
PDN_SETTINGS_rau_top := TOP_STRAP_WIDTH TOP_MESH_WIDTH TOP_MESH_SPACING TOP_JOIN_PITCH TOP_JOIN_CLEARANCE TOP_JOIN_MIN_LENGTH \
  TOP_JOIN_SPACING TOP_STACK_PAD_WIDTH TOP_WEST_MARGIN
PLACE_SETTINGS := PAIR_BUFFER PORT_BUFFER PORT_CELL_REACH SETUP_MARGIN TIMING_DRIVEN PLACE_DENSITY DERATE ROUTING_LAYERS DONT_USE_CELLS PART_CHAINS CTS_ROOT_BUF
SIGNAL_LAYERS_rau_part := Metal2-TopMetal1
SIGNAL_LAYERS_rau_top := Metal2-TopMetal2
export SIGNAL_LAYERS := $(SIGNAL_LAYERS_$(LEVEL))
# The top's tree does not chain delay buffers to meet the partitions' insertion delay (runs/top_clock_tree.rst)
CTS_DELAY_BUFFER_DERATE_rau_part := 1.0
CTS_DELAY_BUFFER_DERATE_rau_top := 0.0
export CTS_DELAY_BUFFER_DERATE := $(CTS_DELAY_BUFFER_DERATE_$(LEVEL))
export PART_VIEWS ?= build/rau_part/abstract
CTS_SETTINGS := PORT_CELL_REACH CTS_ROOT_BUF CTS_BUFFERS CTS_DELAY_BUFFER_DERATE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE SETUP_MARGIN \
  HOLD_MARGIN HOLD_BUFFER_PERCENT DERATE DONT_USE_CELLS ROUTING_LAYERS
CTS_SETTINGS_rau_top := MACRO_CLOCK_REACH PORT_CLOCK_SPACING PORT_CLOCK_BAND PORT_CLOCK_LEAD TEST_CLOCK_DELAY_CELL TEST_CLOCK_CELL_DELAY TEST_CLOCK_HOLD_TARGET TEST_CLOCK_WIRE_LENGTH TEST_CLOCK_MAX_CELLS
GROUTE_SETTINGS := SIGNAL_LAYERS GRT_ADJUSTMENTS GRT_MACRO_ADJUSTMENTS MACRO_OBSTRUCTIONS FILL_CELLS SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT
DROUTE_SETTINGS := SIGNAL_LAYERS DRT_END_ITERATION
OPENROAD = openroad -exit -no_init -threads $(THREADS)
define run_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "[$(LEVEL)] $(1)"
	@start=$$(date +%s); BUILD_DIR=$(@D) $(2) > $(@D)/logs/$(1).log 2>&1 \
	  || { tail -30 $(@D)/logs/$(1).log; echo "[$(LEVEL)] $(1) failed, log $(@D)/logs/$(1).log"; exit 1; }; \
	  echo "[$(LEVEL)] $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/$(1).log
endef

# Synthesis
$(B)/synth.stamp: $(PKG) FORCE
	@$(STAMP) $(PKG) $(RTL_$(LEVEL)) $(BLACKBOX_$(LEVEL)) flow/synth.tcl flow/abc.script flow/unbuffer.v \
	  $(call settings,$(SYNTH_SETTINGS))
$(B)/synth.v: $(B)/synth.stamp
	$(call run_stage,synth,DESIGN=$(LEVEL) PKG_FILE=$(PKG) RTL_FILES="$(RTL_$(LEVEL))" \
	  BLACKBOX_FILES="$(BLACKBOX_$(LEVEL))" yosys -c flow/synth.tcl)
	@cat $(@D)/reports/synth_cells.txt

# Floorplan; the top also needs the partition's abstract
FLOORPLAN_NEEDS_rau_top := $(PART_VIEWS)/rau_part.lef
$(B)/floorplan.stamp: $(B)/synth.v $(FLOORPLAN_NEEDS_$(LEVEL)) FORCE
	@$(STAMP) $(B)/synth.v $(FLOORPLAN_NEEDS_$(LEVEL)) flow/floorplan.tcl flow/common.tcl flow/checks.tcl \
	  $(call settings,$(FLOORPLAN_SETTINGS))
$(B)/floorplan.odb: $(B)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# Scan flop replacement, ahead of the grid
$(B)/scan.stamp: $(B)/floorplan.odb FORCE
	@$(STAMP) $(B)/floorplan.odb flow/scan.tcl flow/common.tcl flow/checks.tcl \
	  $(call settings,$(SCAN_SETTINGS))
$(B)/scan.odb: $(B)/scan.stamp
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# Power grid; the top's own grid is in a file of its own
PDN_NEEDS_rau_top := flow/pdn_top.tcl
$(B)/pdn.stamp: $(B)/scan.odb FORCE
	@$(STAMP) $(B)/scan.odb flow/pdn.tcl flow/common.tcl flow/checks.tcl $(PDN_NEEDS_$(LEVEL)) \
	  $(call settings,$(PDN_SETTINGS) $(PDN_SETTINGS_$(LEVEL)))
$(B)/pdn.odb: $(B)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# Placement with scan stitching, timed with the functional constraints
SDC := constraints/$(LEVEL)/func.sdc
# Each mode's SDC with every file that it sources, read from its source lines (flow/sdc_files.py);
# every stamp and view rule that reads a mode hashes all of them
sdc_files = $(shell python3 flow/sdc_files.py $(1))
SDC_FILES := $(call sdc_files,$(SDC))
PART_SDC_FILES := $(call sdc_files,constraints/rau_part/func.sdc)
TOP_SHIFT_SDC_FILES := $(call sdc_files,constraints/rau_top/shift.sdc)
PLACE_NEEDS_rau_top := $(PART_VIEWS)/rau_part_slow.lib
$(B)/place.stamp: $(B)/pdn.odb $(SDC) $(PLACE_NEEDS_$(LEVEL)) FORCE
	@$(STAMP) $(B)/pdn.odb $(SDC_FILES) $(PLACE_NEEDS_$(LEVEL)) flow/place.tcl flow/stitch.tcl flow/repair.tcl flow/common.tcl flow/checks.tcl \
	  $(call settings,$(PLACE_SETTINGS))
$(B)/place.odb: $(B)/place.stamp
	$(call run_stage,place,SDC_FILE=$(SDC) $(OPENROAD) flow/place.tcl)
	@cat $(@D)/reports/place_summary.txt
	@EXTRA_LEFS="$(PICTURE_LEFS_$(LEVEL))" PICTURE_WIDTH=$(PICTURE_WIDTH_$(LEVEL)) python3 flow/picture.py $(@D)/place.def runs/$(LEVEL)_place.png
	@echo "picture runs/$(LEVEL)_place.png"
PICTURE_LEFS_rau_top := $(PART_VIEWS)/rau_part.lef
PICTURE_WIDTH_rau_part := 800
PICTURE_WIDTH_rau_top := 400

# Clock tree and repair at both corners
$(B)/cts.stamp: $(B)/place.odb $(SDC) FORCE
	@$(STAMP) $(B)/place.odb $(SDC_FILES) flow/cts.tcl flow/scan_enable.tcl flow/repair.tcl flow/common.tcl flow/checks.tcl \
	  $(if $(filter rau_top,$(LEVEL)),flow/test_clocks.tcl flow/macro_clocks.tcl $(TOP_SHIFT_SDC_FILES) \
	  $(PART_VIEWS)/rau_part_fast.lib $(PART_VIEWS)/rau_part_slow.lib) \
	  $(call settings,$(CTS_SETTINGS) $(CTS_SETTINGS_$(LEVEL)))
$(B)/cts.odb: $(B)/cts.stamp
	$(call run_stage,cts,SDC_FILE=$(SDC) CORNERS="slow fast" $(OPENROAD) flow/cts.tcl)
	$(if $(filter rau_top,$(LEVEL)),$(call run_stage,test_clocks,CORNERS=slow $(OPENROAD) flow/test_clocks.tcl))
	$(if $(filter rau_top,$(LEVEL)),$(call run_stage,macro_clocks,SDC_FILE=$(SDC) CORNERS=slow $(OPENROAD) flow/macro_clocks.tcl))
	@cat $(@D)/reports/cts_summary.txt

# The stages' port-cell check on another database of the level, such as a routed one
PORT_ODB ?= $(B)/final.odb
port-cells:
	@BUILD_DIR=$(B) SDC_FILE=$(SDC) PORT_ODB=$(PORT_ODB) $(OPENROAD) scripts/port_cells.tcl

# Global route with antenna and timing repair, then fill
$(B)/groute.stamp: $(B)/cts.odb FORCE
	@$(STAMP) $(B)/cts.odb $(SDC_FILES) flow/groute.tcl flow/repair.tcl flow/common.tcl \
	  $(call settings,$(GROUTE_SETTINGS))
$(B)/groute.odb: $(B)/groute.stamp
	$(call run_stage,groute,SDC_FILE=$(SDC) CORNERS="slow fast" $(OPENROAD) flow/groute.tcl)
	@grep -A12 "Layer  *Resource" $(@D)/logs/groute.log | tail -13
	@cat $(@D)/reports/groute_summary.txt

# Detailed route
$(B)/droute.stamp: $(B)/groute.odb FORCE
	@$(STAMP) $(B)/groute.odb flow/droute.tcl $(call settings,$(DROUTE_SETTINGS))
$(B)/droute.odb: $(B)/droute.stamp
	$(call run_stage,droute,THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/droute.tcl)
	@grep "droute:" $(@D)/logs/droute.log

# Antenna repair on the routed level
$(B)/antenna.stamp: $(B)/droute.odb FORCE
	@$(STAMP) $(B)/droute.odb flow/antenna.tcl -- "ANTENNA_ROUNDS=$(ANTENNA_ROUNDS)" "SIGNAL_LAYERS=$(SIGNAL_LAYERS)"
$(B)/antenna.odb: $(B)/antenna.stamp
	$(call run_stage,antenna,THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/antenna.tcl)
	@grep "antenna:" $(@D)/logs/antenna.log

# Timing ECO on the routed level, from parasitics extracted in a session of their own
# The top first moves the leaves of its port registers towards the clock's mean arrival
# (flow/port_clocks.tcl); then two rounds of repair and routing, each on the parasitics extracted
# from the database before it; then it repairs the hold of its scan-test modes, in a session a
# corner (flow/test_hold.tcl), after the rounds, whose resizing had left shift hold misses
# (top_final_4). From the routed database on, the top is timed with the routed partition's views,
# since the early abstract's clock-to-output hid a hold miss at the partitions' drain (top_final_4).
# Up to its routing clean-up these are the views of the partition's antenna stage, so that the top's
# ECO runs beside the partition's own; its last ECO and final stage read the final views, and the
# last ECO repairs what the partition's ECO moved (runs/make_signoff.rst).
ECO_SETTINGS := ECO_REPAIR ECO_SETUP_ARGS ECO_SETUP_MARGIN ECO_MACRO_INPUT_SLEW ECO_FROM ECO_CLOCK_PIN_SLEW \
  ECO_CLOCK_PIN_REACH ECO_LOAD_BUFFER ECO_SHORT_REACH ANTENNA_ROUNDS SIGNAL_LAYERS PORT_CLOCK_BAND \
  PORT_CLOCK_LEAD DONT_USE_CELLS SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT DRT_END_ITERATION FILL_CELLS
TEST_SDC_rau_top := constraints/rau_top/shift.sdc
ANTENNA_VIEWS := $(foreach corner,fast typ slow,build/rau_part/views_antenna/rau_part_$(corner).lib)
ECO_VIEWS_rau_top := PART_VIEWS=build/rau_part/views_antenna
ECO_VIEWS := $(ECO_VIEWS_$(LEVEL))
ROUTED_VIEWS_rau_top := PART_VIEWS=build/rau_part/views
ROUTED_VIEWS := $(ROUTED_VIEWS_$(LEVEL))
ECO_NEEDS_rau_top := flow/test_hold.tcl flow/port_clocks.tcl $(TOP_SHIFT_SDC_FILES) $(ANTENNA_VIEWS)
# The last ECO round's database: the top's goes on to the test-mode hold sessions
ECO_LAST_rau_part := eco
ECO_LAST_rau_top := eco_second
ECO_LAST := $(ECO_LAST_$(LEVEL))
$(B)/eco.stamp: $(B)/antenna.odb $(ECO_NEEDS_$(LEVEL)) FORCE
	@$(STAMP) $(B)/antenna.odb $(SDC_FILES) flow/extract.tcl flow/eco.tcl flow/eco_route.tcl \
	  flow/repair.tcl flow/common.tcl $(ECO_NEEDS_$(LEVEL)) $(call settings,$(ECO_SETTINGS))
$(B)/eco.odb: $(B)/eco.stamp
	$(call run_stage,extract,EXTRACT_FROM=antenna $(OPENROAD) flow/extract.tcl)
	$(if $(filter rau_top,$(LEVEL)),$(call run_stage,port_clocks,SDC_FILE=$(SDC) CORNERS=slow THREADS=$(ROUTE_THREADS) \
	  $(ECO_VIEWS) $(OPENROAD) flow/port_clocks.tcl))
	$(if $(filter rau_top,$(LEVEL)),$(call run_stage,extract_port_clocks,EXTRACT_FROM=port_clocks $(OPENROAD) flow/extract.tcl))
	$(call run_stage,eco_first,SDC_FILE=$(SDC) CORNERS="slow fast" THREADS=$(ROUTE_THREADS) ECO_SPEF=$(ECO_FROM) \
	  ECO_TO=eco_first $(ECO_VIEWS) $(OPENROAD) flow/eco.tcl)
	@grep "eco:" $(@D)/logs/eco_first.log
	$(call run_stage,extract_second,EXTRACT_FROM=eco_first $(OPENROAD) flow/extract.tcl)
	$(call run_stage,eco,SDC_FILE=$(SDC) CORNERS="slow fast" THREADS=$(ROUTE_THREADS) ECO_FROM=eco_first \
	  ECO_SPEF=eco_first ECO_TO=$(ECO_LAST) $(ECO_VIEWS) $(OPENROAD) flow/eco.tcl)
	@grep "eco:" $(@D)/logs/eco.log
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,extract_third,EXTRACT_FROM=$(ECO_LAST) $(OPENROAD) flow/extract.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,test_hold_slow,TEST_SDC_FILE=$(TEST_SDC_$(LEVEL)) CORNERS=slow \
	  TEST_HOLD_FROM=$(ECO_LAST) TEST_HOLD_SPEF=$(ECO_LAST) TEST_HOLD_TO=test_hold THREADS=$(ROUTE_THREADS) \
	  $(ECO_VIEWS) $(OPENROAD) flow/test_hold.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,test_hold_fast,TEST_SDC_FILE=$(TEST_SDC_$(LEVEL)) CORNERS=fast \
	  TEST_HOLD_FROM=test_hold TEST_HOLD_SPEF=$(ECO_LAST) TEST_HOLD_TO=eco THREADS=$(ROUTE_THREADS) \
	  $(ECO_VIEWS) $(OPENROAD) flow/test_hold.tcl))
	$(if $(TEST_SDC_$(LEVEL)),@cp $(@D)/reports/test_hold_drc_fast.rpt $(@D)/reports/eco_left_drc.rpt)

# The nets of the markers that the ECO's last route left, routed again (flow/route_clean.tcl)
$(B)/route_clean.stamp: $(B)/eco.odb FORCE
	@$(STAMP) $(B)/eco.odb flow/route_clean.tcl flow/eco_route.tcl flow/common.tcl -- "SIGNAL_LAYERS=$(SIGNAL_LAYERS)" \
	  "DRT_END_ITERATION=$(DRT_END_ITERATION)" "ANTENNA_ROUNDS=$(ANTENNA_ROUNDS)" "FILL_CELLS=$(FILL_CELLS)"
$(B)/route_clean.odb: $(B)/route_clean.stamp
	$(call run_stage,route_clean,THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route_clean.tcl)
	@grep "route clean-up:" $(@D)/logs/route_clean.log

# The last ECO on the cleaned routed level (flow/eco_last.tcl): the cells of the paths that its
# extraction still misses in func, and at the top the partitions' input hold in the scan test,
# one corner a session, each on the extraction after the session before
ECO_LAST_SETTINGS := ECO_LAST_SETUP_TARGET ECO_LAST_STAGE_DELAY ECO_LAST_ROUNDS ECO_LAST_BUFFER ECO_LAST_MACRO_CAP_MARGIN \
  ECO_LAST_PART_HOLD ECO_LAST_PART_SETUP ECO_LAST_DELAY_CELL ECO_LAST_CAPTURE_REACH ECO_LAST_TEST_SETUP_FLOOR ECO_LOAD_BUFFER ECO_CLOCK_PIN_SLEW ECO_CLOCK_PIN_REACH \
  HOLD_MARGIN HOLD_BUFFER_PERCENT SIGNAL_LAYERS DRT_END_ITERATION ANTENNA_ROUNDS FILL_CELLS DONT_USE_CELLS
ECO_LAST_NEEDS_rau_top := $(TOP_SHIFT_SDC_FILES) \
  build/rau_part/views/rau_part_fast.lib build/rau_part/views/rau_part_typ.lib build/rau_part/views/rau_part_slow.lib
# Pins that get a diode in the func session, one instance/pin a line
ECO_LAST_DIODES := flow/diode_pins_$(LEVEL).txt
ECO_LAST_FUNC_TO_rau_part := eco_last
ECO_LAST_FUNC_TO_rau_top := eco_last_func
ECO_LAST_FUNC_TO := $(ECO_LAST_FUNC_TO_$(LEVEL))
$(B)/eco_last.stamp: $(B)/route_clean.odb $(ECO_LAST_NEEDS_$(LEVEL)) FORCE
	@$(STAMP) $(B)/route_clean.odb $(SDC_FILES) flow/extract.tcl flow/eco_last.tcl \
	  flow/eco_route.tcl flow/common.tcl $(ECO_LAST_DIODES) $(ECO_LAST_NEEDS_$(LEVEL)) $(call settings,$(ECO_LAST_SETTINGS))
$(B)/eco_last.odb: $(B)/eco_last.stamp
	$(call run_stage,extract_clean,EXTRACT_FROM=route_clean $(OPENROAD) flow/extract.tcl)
	$(call run_stage,eco_last_func,SDC_FILE=$(SDC) CORNERS="slow fast" THREADS=$(ROUTE_THREADS) ECO_LAST_MODE=func \
	  ECO_LAST_DIODES=$(ECO_LAST_DIODES) \
	  ECO_LAST_FROM=route_clean ECO_LAST_SPEF=route_clean ECO_LAST_TO=$(ECO_LAST_FUNC_TO) $(ROUTED_VIEWS) \
	  $(OPENROAD) flow/eco_last.tcl)
	@grep "eco last:" $(@D)/logs/eco_last_func.log
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,extract_last,EXTRACT_FROM=eco_last_func $(OPENROAD) flow/extract.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,eco_last_test_slow,SDC_FILE=$(TEST_SDC_$(LEVEL)) CORNERS=slow \
	  THREADS=$(ROUTE_THREADS) ECO_LAST_MODE=test ECO_LAST_FROM=eco_last_func ECO_LAST_SPEF=eco_last_func \
	  ECO_LAST_CRITICAL=eco_last_func ECO_LAST_TO=eco_last_hold $(ROUTED_VIEWS) $(OPENROAD) flow/eco_last.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,extract_hold,EXTRACT_FROM=eco_last_hold $(OPENROAD) flow/extract.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,eco_last_test_fast,SDC_FILE=$(TEST_SDC_$(LEVEL)) CORNERS=fast \
	  THREADS=$(ROUTE_THREADS) ECO_LAST_MODE=test ECO_LAST_FROM=eco_last_hold ECO_LAST_SPEF=eco_last_hold \
	  ECO_LAST_CRITICAL=eco_last_func ECO_LAST_TO=eco_last_test $(ROUTED_VIEWS) $(OPENROAD) flow/eco_last.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,extract_test,EXTRACT_FROM=eco_last_test $(OPENROAD) flow/extract.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,eco_last_guard,SDC_FILE=$(SDC) CORNERS="slow fast" THREADS=$(ROUTE_THREADS) \
	  ECO_LAST_MODE=guard ECO_LAST_FROM=eco_last_test ECO_LAST_SPEF=eco_last_test ECO_LAST_ADDED="eco_last_hold eco_last_test" \
	  ECO_LAST_TO=eco_last_guard $(ROUTED_VIEWS) $(OPENROAD) flow/eco_last.tcl))
	$(if $(TEST_SDC_$(LEVEL)),@grep "eco last:" $(@D)/logs/eco_last_guard.log)
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,extract_guard,EXTRACT_FROM=eco_last_guard $(OPENROAD) flow/extract.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,eco_last_retest_slow,SDC_FILE=$(TEST_SDC_$(LEVEL)) CORNERS=slow \
	  THREADS=$(ROUTE_THREADS) ECO_LAST_MODE=retest ECO_LAST_FROM=eco_last_guard ECO_LAST_SPEF=eco_last_guard \
	  ECO_LAST_BUDGET=eco_last_guard ECO_LAST_TO=eco_last_retest $(ROUTED_VIEWS) $(OPENROAD) flow/eco_last.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,extract_retest,EXTRACT_FROM=eco_last_retest $(OPENROAD) flow/extract.tcl))
	$(if $(TEST_SDC_$(LEVEL)),$(call run_stage,eco_last_retest_fast,SDC_FILE=$(TEST_SDC_$(LEVEL)) CORNERS=fast \
	  THREADS=$(ROUTE_THREADS) ECO_LAST_MODE=retest ECO_LAST_FROM=eco_last_retest ECO_LAST_SPEF=eco_last_retest \
	  ECO_LAST_BUDGET=eco_last_guard ECO_LAST_TO=eco_last $(ROUTED_VIEWS) $(OPENROAD) flow/eco_last.tcl))

# Metal fill, netlist, DEF, parasitics and timing on them
$(B)/final.stamp: $(B)/eco_last.odb FORCE
	@$(STAMP) $(B)/eco_last.odb $(SDC_FILES) flow/final.tcl flow/common.tcl -- "TOP_JOIN_MIN_LENGTH=$(TOP_JOIN_MIN_LENGTH)"
$(B)/final.odb: $(B)/final.stamp
	$(call run_stage,final,SDC_FILE=$(SDC) $(ROUTED_VIEWS) $(OPENROAD) flow/final.tcl)
	@cat $(@D)/reports/final_summary.txt

# GDS, with the macros' and the partition's layouts
GDS_IN = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(m).gds)
GDS_IN_rau_top := build/rau_part/final.gds
$(B)/final.gds: $(B)/final.odb $(GDS_IN_$(LEVEL)) flow/gds.sh
	$(call run_stage,gds,EXTRA_LEFS="$(PICTURE_LEFS_$(LEVEL))" flow/gds.sh $(@D) $(LEVEL) $(GDS_IN) $(GDS_IN_$(LEVEL)))
	@EXTRA_LEFS="$(PICTURE_LEFS_$(LEVEL))" PICTURE_WIDTH=$(PICTURE_WIDTH_$(LEVEL)) PICTURE_BLOCKS="$(PICTURE_BLOCKS_$(LEVEL))" \
	  python3 flow/picture.py $(@D)/final.def runs/$(LEVEL)_layout.png
	@echo "picture runs/$(LEVEL)_layout.png"
PICTURE_BLOCKS_rau_top := rau_part=build/rau_part/final.def

# Partition views for the top from a routed database of the partition, one corner a session, the
# three sessions side by side
define part_views
	@mkdir -p build/rau_part/$(2) build/rau_part/logs build/rau_part/reports
	@for corner in fast typ slow; do \
	  echo "[rau_part] $(3) $$corner"; \
	  BUILD_DIR=build/rau_part LEVEL=rau_part CORNERS=$$corner VIEWS_FROM=$(1) SDC_FILE=constraints/rau_part/func.sdc \
	    $(OPENROAD) flow/views.tcl > build/rau_part/logs/$(2)_$$corner.log 2>&1 & \
	  eval "job_$$corner=$$!"; \
	done; \
	failed=0; \
	for corner in fast typ slow; do \
	  eval "wait \$$job_$$corner" \
	    || { tail -30 build/rau_part/logs/$(2)_$$corner.log; echo "[rau_part] $(3) $$corner failed"; failed=1; continue; }; \
	  grep "^views:" build/rau_part/logs/$(2)_$$corner.log; \
	done; \
	exit $$failed
endef

# The final views. Every view is a target, so that make builds them before a top stage that needs
# any one of them. The abstract's pins then get the antenna areas of the cells on their nets.
ANTENNA_LEFS := $(SC_LEF) $(MACRO_LEFS)
build/rau_part/views/rau_part.lef build/rau_part/views/rau_part_fast.lib build/rau_part/views/rau_part_typ.lib \
  build/rau_part/views/rau_part_slow.lib &: build/rau_part/final.odb flow/views.tcl scripts/lef_antenna.py \
  $(PART_SDC_FILES)
	$(call part_views,final,views,view)
	@python3 scripts/lef_antenna.py write --pins build/rau_part/reports/views_pins.tsv \
	  --bare build/rau_part/views/rau_part_bare.lef --out build/rau_part/views/rau_part.lef $(ANTENNA_LEFS)
	@python3 scripts/lef_antenna.py check --pins build/rau_part/reports/views_pins.tsv \
	  --lef build/rau_part/views/rau_part.lef --show clk --show "in_key[66]" --show dr_valid $(ANTENNA_LEFS) \
	  || { rm -f build/rau_part/views/rau_part.lef; exit 1; }

# Timing views of the partition's antenna stage for the top's ECO rounds, from its nominal
# extraction. The top keeps the early abstract's pins, so no LEF is written from them.
build/rau_part/views_antenna.stamp: build/rau_part/antenna.odb FORCE
	@$(STAMP) build/rau_part/antenna.odb flow/extract.tcl flow/views.tcl flow/common.tcl \
	  $(PART_SDC_FILES)
$(ANTENNA_VIEWS) &: build/rau_part/views_antenna.stamp
	@mkdir -p build/rau_part/logs
	@echo "[rau_part] antenna extract"
	@BUILD_DIR=build/rau_part LEVEL=rau_part EXTRACT_FROM=antenna EXTRACT_CORNERS=typ $(OPENROAD) flow/extract.tcl \
	  > build/rau_part/logs/extract_antenna_typ.log 2>&1 \
	  || { tail -30 build/rau_part/logs/extract_antenna_typ.log; echo "[rau_part] antenna extract failed"; exit 1; }
	$(call part_views,antenna,views_antenna,antenna view)

# Partition abstract for the top, from the database with the clock tree, so that the top can be
# built while the partition routes; sign-off times the top with the routed partition's views. The
# top's database keeps this abstract's pins, and with them its antenna areas, which come from the
# cells on the placed partition's port nets.
ifneq ($(LEVEL),rau_part)
build/rau_part/cts.odb: FORCE
	@$(MAKE) --no-print-directory cts LEVEL=rau_part TRIAL= HOLES=
build/rau_part/antenna.odb: FORCE
	@$(MAKE) --no-print-directory antenna LEVEL=rau_part TRIAL= HOLES=
build/rau_part/final.odb build/rau_part/final.gds: FORCE
	@$(MAKE) --no-print-directory gds LEVEL=rau_part TRIAL= HOLES=
endif
build/rau_part/abstract/rau_part.lef build/rau_part/abstract/rau_part_fast.lib build/rau_part/abstract/rau_part_slow.lib &: \
  build/rau_part/cts.odb flow/abstract.tcl scripts/lef_antenna.py $(PART_SDC_FILES)
	@mkdir -p build/rau_part/abstract build/rau_part/logs build/rau_part/reports
	@for corner in fast slow; do \
	  echo "[rau_part] abstract $$corner"; \
	  BUILD_DIR=build/rau_part LEVEL=rau_part CORNERS=$$corner SDC_FILE=constraints/rau_part/func.sdc \
	    $(OPENROAD) flow/abstract.tcl > build/rau_part/logs/abstract_$$corner.log 2>&1 & \
	  eval "job_$$corner=$$!"; \
	done; \
	failed=0; \
	for corner in fast slow; do \
	  eval "wait \$$job_$$corner" \
	    || { tail -30 build/rau_part/logs/abstract_$$corner.log; echo "[rau_part] abstract $$corner failed"; failed=1; }; \
	done; \
	exit $$failed
	@python3 scripts/lef_antenna.py write --pins build/rau_part/reports/abstract_pins.tsv \
	  --bare build/rau_part/abstract/rau_part_bare.lef --out build/rau_part/abstract/rau_part.lef $(ANTENNA_LEFS)
	@python3 scripts/lef_antenna.py check --pins build/rau_part/reports/abstract_pins.tsv \
	  --lef build/rau_part/abstract/rau_part.lef $(ANTENNA_LEFS) || { rm -f build/rau_part/abstract/rau_part.lef; exit 1; }

# Trial synthesis of the partition over the allowed HOLES values
HOLES_VALUES := 6 8 9 10 12
holes-sizing:
	@for value in $(HOLES_VALUES); do $(MAKE) --no-print-directory synth LEVEL=rau_part HOLES=$$value || exit 1; done
	@for value in $(HOLES_VALUES); do echo "HOLES=$$value $$(grep logic_cells build/rau_part/holes_$$value/reports/synth_cells.txt)"; done

# Each check of the flow, shown failing on a bad input
flow-checks: $(B)/pdn.odb
	@flow/flow_checks.sh $(LEVEL)

clean-level:
	rm -rf $(B)/*.odb $(B)/*.stamp $(B)/synth.v

# Both levels from the committed sources to sign-off, with the checks of our own. The script runs
# under make -n too, and then only lists its steps and their stages.
signoff:
	+scripts/signoff.sh

# Hand-off views of both levels from their routed databases, and the checks that read them back
# (scripts/handoff.sh). HANDOFF_PART and HANDOFF_TOP name other level folders; nothing is rebuilt.
HANDOFF_PART ?= build/rau_part
HANDOFF_TOP ?= build/rau_top
handoff:
	@PART_DIR=$(HANDOFF_PART) TOP_DIR=$(HANDOFF_TOP) scripts/handoff.sh

# CI checks
ci:
	scripts/ci.sh

FORCE:
