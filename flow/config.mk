# Norma-WCB OpenROAD-flow-scripts settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = norma_wcb
export DESIGN_NICKNAME = norma_wcb
export FLOW_VARIANT ?= base

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/flow/sources.mk

# Sources
export VERILOG_FILES ?= $(FLOW_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/flow.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# Libraries
# LVT gives the flip-flops and clock buffers, and SLVT is for critical paths.
# The RVT buffer view is loaded for timing only, because the SDC drives every
# input from BUFx4_ASAP7_75t_R. No RVT cell is placed.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib \
                         $(LIB_DIR)/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export GDS_ALLOW_EMPTY = fake.*
export NUM_CORES = 12
export SKIP_REPORT_METRICS = 1

# Synthesis
# The stock adder map uses FAx1 and HAxp5, which are slower here than the
# gates that ABC picks. Flip-flops keep their module names for the floorplan's
# instance queries. DONT_USE_CELLS is given on the make command line
# (flow/flow.mk).
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L

# Floorplan
# The outline is fixed at RTL freeze. It was sized by flow/floorplan.tcl
# from the frozen RTL's synthesis at 52% utilization and 1.6:1.
export CORE_UTILIZATION_TARGET = 52
export DIE_ASPECT_RATIO = 1.6
export DIE_AREA = 0 0 197.478 123.390
export CORE_AREA = 1.080 1.080 196.398 122.310
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/regions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Scan flip-flops
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# Placement
# The global placer pads every cell by one site on each side, which raises the
# placed area from 57% to 68.6% of the free core, so the target density is
# 0.74. The padding keeps room in the combine rows beside the table ways for
# the hold and tree buffers that later stages add there. An unpadded target
# below 0.67 diverges in the pass-through fences (GPL-0307).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PLACE_DENSITY = 0.74
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/post_resize.tcl

# Scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Clock tree
include $(PROJECT_ROOT)/flow/cts.mk

# Routing
# Signals stay on M1 to M7, and M1 carries cell pins only, so the router
# starts at M2 as the platform does. M8 and M9 carry power alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
include $(PROJECT_ROOT)/flow/route.mk

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl

# Run variant
# A variant file (flow/variants/NAME.mk, chosen by VARIANT=NAME in flow/flow.mk)
# is read last, so its settings take the place of those above.
ifneq ($(FLOW_VARIANT_FILE),)
include $(FLOW_VARIANT_FILE)
endif
