# ORFS design configuration of spr_slice on IHP SG13G2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = spr_slice
export DESIGN_NICKNAME = spr_slice
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base
export NUM_CORES ?= 4

# Sources
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))" 2>/dev/null)
RTL_FILES ?= $(if $(DESIGN_FILES),$(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES)),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/spr_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# Memories and corners
SRAM_MACROS ?= RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)

# The memories' Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which
# stops repair_design (RSZ-0169). The flow reads copies in build/flow/lib with
# 0.064 pF, the end of the pin's own load tables.
SRAM_LIB_DIR = $(WORK_HOME)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
# The memories' fast view is characterised at -55 C, against -40 C for the cells.
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 9259
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/remove_buffers.tcl
# The outline was fixed at RTL freeze from 53% utilization, a 0.2 aspect
# ratio and a 10 um margin. The floorplan check still reads the utilization
# target, which stays out of the flow's environment.
CORE_UTILIZATION = 53
export DIE_AREA = 0 0 5352.745 1086.55
export CORE_AREA = 10.08 11.34 5342.4 1073.52
export MACRO_PLACE_HALO = 40 40
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
# Wire capacitances fitted to sign-off's slow-corner extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# Timing-driven global placement does not run with scan flops on this kit.
export GPL_TIMING_DRIVEN = 0
# The tree and repair add 15 to 20% of cell area, so every 50 um region must
# stay under 54% after placement (65% after growth). The placer still crowds
# the memory pins at any target, and the placement hooks spread those regions.
# They need room nearby, which 0.48 did not leave, while 0.40 cost 2 ns.
export PLACE_DENSITY = 0.42
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/memory_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place.tcl
# Electrical repair keeps 20% from the slew and capacitance limits, which
# the estimates still miss on some long nets.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_repair.tcl
# The wirelength improver packs the spread regions again.
export ENABLE_DPO = 0

# Clock tree
# The hook builds the whole tree and the tool's tree step builds nothing.
# A spine of buf_16 runs along the band middle to four groups of eight or
# sixteen columns, whose local trees take the registers, the cloned clock
# gates and the memories at a fanout of 8 at most.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts.tcl
export SPR_RING_ROOT = u_clock.u_ring_mux.u_cell
export SPR_CLOCK_ENTRY = sg13g2_buf_16
export SPR_CLOCK_COLUMNS = 4
# Eight columns at least: a column driver's net spans the strip's height,
# and with four its eight loads read up to 0.156 ns of slew routed on c3
export SPR_CLOCK_COMBS = 8 16
# Repeaters at most this far apart (um), and a buf_16 of its own for every
# spine edge longer than the second figure. At 1,100 the 1,068 um entry net
# read 0.155 ns of slew routed on c3.
export SPR_CLOCK_SEGMENT = 1000
export SPR_CLOCK_PAIR_EDGE = 400
# Largest half perimeter (um) of the loads of a local net, from the leaves up
export SPR_CLOCK_SPANS = 200 400 800 1200
# Tree nets longer than this (um) take the wide rule
export SPR_CLOCK_WIDE_LENGTH = 300
export SPR_CLOCK_GATE_SINKS = 64
export SPR_CLOCK_GATE_SPAN = 500
# A local branch longer than this (um) takes a repeater
export SPR_CLOCK_FAR = 400
# Furthest (um) that each half of the ring tree starts from the ring mux
export SPR_CLOCK_RING_REACH = 900
# Delay (ns) at the slow corner that every local stage is sized for, and how
# much further from it a smaller buffer may be. The tolerance took 2.3 mW
# from the tree's estimated power on rc1's placement for 8 ps of skew.
export SPR_CLOCK_STAGE = 0.18
export SPR_CLOCK_STAGE_TOLERANCE = 0.015
# Slew (ns) at the slow corner, by the tree's buffer model, above which the
# net of a buf_16 is split among copies of its driver. Routed nets of 700 to
# 1,300 um read up to 0.03 ns more than the model on run c17.
export SPR_CLOCK_SPLIT_SLEW = 0.12
# Port budgets follow the built tree, so the hook reads the constraints again
# and repairs there. The flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export SPR_CONSTRAINTS = $(SDC_FILE)
# Gates with no stronger size whose estimated output slew exceeds 0.4 ns, on
# paths within 0.6 ns, get a buffer. That caught 130 of the 158 drivers that
# rc1's ECO buffered, against 426 in all.
export SPR_ISOLATE_SLACK = 0.6
export SPR_ISOLATE_SLEW = 0.4
# Buffers over the same slew on paths within 1.0 ns are sized up. The worst
# routed path of c6 read +0.60 ns here, through two buf_1 of 1.2 ns slew.
export SPR_FANOUT_SLACK = 1.0
# A hold margin of 0.03 ns was gone by sign-off on this kit.
export HOLD_SLACK_MARGIN = 0.05

# Routing
# The placer's layers and adjustments, and setup-only repair
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl

# Finishing
# Plain fill only, since the kit's decap cells break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Floorplan targets read by scripts/check_floorplan.py
export SPR_MAX_DENSITY_AFTER_GROWTH = 0.65
export SPR_GROWTH = 1.2
export SPR_SCAN_CHAINS = 8

# Restart a stage when its hook script changes
# A change of these settings restarts the floorplan too. Other synthesis
# settings take effect after make clean_synth.
SPR_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(SPR_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT)
$(SPR_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/config.mk $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(SPR_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scripts/spread_cells.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl
$(SPR_RESULTS)/3_4_place_resized.odb: $(POST_RESIZE_TCL) $(FLOW_DIR)/scripts/global_connect.tcl
$(SPR_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(FLOW_DIR)/scripts/spread_cells.tcl $(FLOW_DIR)/scripts/global_connect.tcl $(FLOW_DIR)/scripts/buffer_chains.tcl
$(SPR_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SDC_FILE) $(FLOW_DIR)/scripts/global_connect.tcl $(FLOW_DIR)/scripts/set_rc.tcl $(FLOW_DIR)/scripts/weak_drivers.tcl
