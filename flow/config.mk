# Settings of the flow, by stage

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(m).lef)
export MACRO_SLOW_LIBS := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_FAST_LIBS := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_TYP_LIBS := $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export THREADS := 4
export TMPDIR := /tmp

# Synthesis
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 6

# Floorplan
export SITE := CoreSite
export TARGET_UTIL := 0.56
# Growth from the synthesized and scan area to the routed cells: 32.6% on the earlier column
# (part_final_6) and 31.6% on the paired floorplan (part_final_7), where 32% left the routed
# partition at 55.8%
export GROWTH := 0.31
export PART_ASPECT := 1.4
export WINDOW_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
export QUEUE_MACRO := RM_IHPSG13_1P_256x32_c2_bm_bist
export MACRO_HALO := 2.4
# Shared channel of a mirrored pair of window macros: both macros' read data and capture flops,
# and the write buses with one wire for both pin rows
export PART_PAIR_CHANNEL := 98
export PART_MIN_CORRIDOR := 40
export PIN_HOR_LAYER := Metal3
export PIN_VER_LAYER := Metal4
export TOP_WEST_MARGIN := 30
export TOP_SOUTH_MARGIN := 40
export TOP_NORTH_MARGIN := 20
export TOP_CHANNEL := 40
# The egress macros' shared channel carries both buffers' read and write data and their BIST
# capture: at 60 um its global route overflowed at the supply strap columns (runs/top_grid.rst)
export TOP_SHARED_CHANNEL := 80
export TOP_EAST_STRIP := 200

# Scan
export PART_CHAINS := 4
export SCAN_EXCLUDE_CLOCKS := tck
export SCAN_FLOPS := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# Power grid
export PART_STRAP_WIDTH := 4.0
export PART_STRAP_PITCH := 75.6
export PART_STRAP_OFFSET := 18.9
export WINDOW_STRAP_PITCH := 40.0
# The top's TopMetal2 straps and TopMetal1 bars, sized for the drop at the die's middle with the
# workload's power: 10 and 10 um read 1.09% on VDD (top_signoff_7), 22 and 12 um 0.76% with the
# same taps (ir_estimate_8, runs/top_grid.rst). Straps of 22 um leave 15.8 um between VDD and VSS
# and cover 58% of the die (TM2.d allows 70%); a bar pair of 2 x 12 + 5 um fits a 40 um channel.
export TOP_STRAP_WIDTH := 22.0
export TOP_MESH_WIDTH := 12.0
export TOP_MESH_SPACING := 5.0
export TOP_JOIN_PITCH := 84.0
export TOP_JOIN_CLEARANCE := 20.0
export TOP_JOIN_MIN_LENGTH := 500.0
# Room kept between a copied stack and the other supply net (TopMetal1 and TopMetal2 space 1.64 and 2 um)
export TOP_JOIN_SPACING := 3.0
# The grid stage's TopMetal1 patch over a copied stack's TopVia1 pad narrower than this, wider than
# TM1.a's 1.64 um (flow/pdn_top.tcl)
export TOP_STACK_PAD_WIDTH := 2.0

# Placement
# Buffer at each pair channel's west mouth on a net into both pairs of window macros
export PAIR_BUFFER := sg13g2_buf_4
# Buffer at a port that placement left without one, and how far the cells at a port may stand
# from its pin after placement and the clock tree
export PORT_BUFFER := sg13g2_buf_1
export PORT_CELL_REACH := 50
export PLACE_DENSITY := 0.65
export TIMING_DRIVEN := 1
export DERATE := 0.05
export ROUTING_LAYERS := Metal2-Metal5

# Clock tree and repair
export CTS_ROOT_BUF := sg13g2_buf_16
export CTS_BUFFERS := sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 50
export CTS_BUF_DISTANCE := 100
export SETUP_MARGIN := 0.05
export HOLD_MARGIN := 0.05
export HOLD_BUFFER_PERCENT := 10

# Scan clocks of the top in shift mode, balanced by delay chains (flow/test_clocks.tcl)
export TEST_CLOCK_DELAY_CELL := sg13g2_dlygate4sd3_1
export TEST_CLOCK_CELL_DELAY := 0.5
export TEST_CLOCK_HOLD_TARGET := 0.3
export TEST_CLOCK_WIRE_LENGTH := 400
export TEST_CLOCK_MAX_CELLS := 6
# The top's SRAM clocks move to a register-tree leaf within this distance (flow/macro_clocks.tcl)
export MACRO_CLOCK_REACH := 500
# The top's port registers have a subtree of their own, fed from the core clock mux by a trunk
# with a buffer every PORT_CLOCK_SPACING um at first and more until the registers' mean arrival is
# within PORT_CLOCK_BAND of the clock's mean less PORT_CLOCK_LEAD, at the slow corner on the
# placement estimate (flow/cts.tcl)
export PORT_CLOCK_SPACING := 250
export PORT_CLOCK_BAND := 0.05
export PORT_CLOCK_LEAD := 0.0

# Routing
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GRT_ADJUSTMENTS := Metal2 0.4 Metal3 0.2 Metal4 0.0 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0
# Over a partition's window macros, a Metal4 reduction wrapped the capacity of cells that the
# macro obstructs already (a negative reduction, GRT-0053), so only Metal5 is reserved there.
# Over the top's SRAMs Metal5 is not reserved: with it the global route overflowed by 72 over the
# egress macros at the TopMetal2 strap columns (runs/top_grid.rst)
# TopMetal1 over the window macros, at a fifth of its tracks, carries the few nets that join the
# two pairs' channels, such as the macros' clock branch: with it obstructed that branch and four
# read-data nets went round through the west band (part_groute_16), and with it wide open 113 nets
# crossed the macros (trial_pairs4), where the earlier column's detailed route stalled with such
# demand (part_droute_7)
GRT_MACRO_ADJUSTMENTS_rau_part := Metal5 0.3 TopMetal1 0.8
GRT_MACRO_ADJUSTMENTS_rau_top := Metal4 0.9
export GRT_MACRO_ADJUSTMENTS = $(GRT_MACRO_ADJUSTMENTS_$(LEVEL))
# A window macro's Metal4 supply rails leave gaps that both routers took for tracks, and the
# detailed router shorted wires to the rails there: obstructed (runs/part_route_fence.rst)
MACRO_OBSTRUCTIONS_rau_part := Metal4
MACRO_OBSTRUCTIONS_rau_top :=
export MACRO_OBSTRUCTIONS = $(MACRO_OBSTRUCTIONS_$(LEVEL))
# A route that does not converge ends after 30 iterations with its markers on record
DRT_END_ITERATION_rau_part := 30
DRT_END_ITERATION_rau_top := 30
export DRT_END_ITERATION = $(DRT_END_ITERATION_$(LEVEL))
export ROUTE_THREADS := 8
ANTENNA_ROUNDS_rau_part := 3
ANTENNA_ROUNDS_rau_top := 3
export ANTENNA_ROUNDS = $(ANTENNA_ROUNDS_$(LEVEL))
# Both levels repair timing and limits on their routed database (runs/eco.rst)
ECO_REPAIR_rau_part := 1
ECO_REPAIR_rau_top := 1
ECO_SETUP_ARGS_rau_part := -skip_buffering
ECO_SETUP_ARGS_rau_top :=
export ECO_SETUP_ARGS = $(ECO_SETUP_ARGS_$(LEVEL))
# Setup margin of the ECO's repair: the partition's last round read +0.055 ns before its route and
# sign-off -0.274 ns after it (part_final_4, runs/eco.rst), where one rerouted net grew from 60 to
# 74 fF on a sg13g2_nand3_1
ECO_SETUP_MARGIN_rau_part := 0.35
ECO_SETUP_MARGIN_rau_top := 0.05
export ECO_SETUP_MARGIN = $(ECO_SETUP_MARGIN_$(LEVEL))
# Macro inputs slower than this at the slow corner get a buffer in the ECO; the SRAM views allow
# 0.595 ns, and the route after the repair added up to 7 ps (part_final_4)
export ECO_MACRO_INPUT_SLEW := 0.55
# The database that the ECO starts from: the top's has its port registers' leaves moved
# (flow/port_clocks.tcl)
ECO_FROM_rau_part := antenna
ECO_FROM_rau_top := port_clocks
export ECO_FROM = $(ECO_FROM_$(LEVEL))
# Clock pins slower than this at the slow corner get a stronger tree buffer in the ECO, so that they
# stay under the 150 ps that sign-off allows at the typical corner (234 ps on part_signoff_3)
export ECO_CLOCK_PIN_SLEW := 0.19
# A macro input over its slew limit, or an output over its capacitance limit with no stronger
# cell, gets this buffer beside the pin in the ECO
export ECO_LOAD_BUFFER := sg13g2_buf_4
# A slow register clock pin whose tree buffer is the strongest already moves to a leaf this near
export ECO_CLOCK_PIN_REACH := 200
# Metal5 is obstructed over this much of a macro beside a short that the antenna stage's route left
# against the macro's obstructions, before the ECO routes the net again (flow/eco.tcl)
export ECO_SHORT_REACH := 25
export ECO_REPAIR = $(ECO_REPAIR_$(LEVEL))
# The last ECO after the routing clean-up (flow/eco_last.tcl): a cell on a path under the setup
# target whose stage takes longer than the stage delay gets its next stronger twin, or without
# one a buffer beside it, for at most this many rounds; the top's partition inputs under the
# hold figure get a delay cell beside them, since flat timing read up to 0.118 ns less hold
# slack there than the partition's views (own_checks_6)
export ECO_LAST_SETUP_TARGET := 0.1
# At the top the stage figure is lower: egress buffer 1's read capture mbist_egress1_q[35] missed by
# 0.002 ns behind wire13883, a sg13g2_buf_4 of 0.287 ns that 0.3 passed over (top_final_10)
ECO_LAST_STAGE_DELAY_rau_part := 0.3
ECO_LAST_STAGE_DELAY_rau_top := 0.25
export ECO_LAST_STAGE_DELAY = $(ECO_LAST_STAGE_DELAY_$(LEVEL))
export ECO_LAST_ROUNDS := 4
export ECO_LAST_BUFFER := sg13g2_buf_8
export ECO_LAST_PART_HOLD := 0.15
export ECO_LAST_DELAY_CELL := sg13g2_dlygate4sd1_1
# In func, a partition input gets that delay cell only with this much setup slack: the cell takes
# up to about 0.6 ns at the slow corner
export ECO_LAST_PART_SETUP := 1.0
# The last ECO keeps each macro output this far (pF) under its capacitance limit, for the coupling
# that a later route adds: the func session's route added 8.0 fF to egress buffer 1's A_DOUT[23]
# without moving its wire (39.3 to 47.3 fF of wire, top_eco_last_7)
export ECO_LAST_MACRO_CAP_MARGIN := 0.008
# A register that captures from a macro moves its clock pin to a later leaf this near: at 200 um,
# mbist_egress1_q[24] found none and ended at -0.026 ns (top_final_6)
export ECO_LAST_CAPTURE_REACH := 400
# The last ECO's test-mode hold repair leaves alone the nets under this much func setup slack: the
# ECO's target plus the longest delay cell at the slow corner (flow/eco_last.tcl)
export ECO_LAST_TEST_SETUP_FLOOR := 0.8
