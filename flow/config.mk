# Rawson-TPF on ASAP7, run by OpenROAD-flow-scripts

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = tpf
export DESIGN_NICKNAME = tpf
# A product (flow/tpf_830.mk, flow/tpf_900.mk) names its own design description, work folder and period.
TPF_DESIGN ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TPF_DESIGN)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/tpf_func.sdc
export TPF_CONSTRAINTS = $(PROJECT_DIR)/constraints
export WORK_HOME ?= $(PROJECT_DIR)/build/tpf
export NUM_CORES = 6

# SRAM macros, views from the platform
MACRO_NAMES = fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner, and repair sees both the slow and the fast corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells
# The first threshold voltage named gives the flops and clock buffers.
export ASAP7_USE_VT ?= RVT LVT
# DFFHQx4 has no scan twin, so it is barred and every flop maps to DFFHQNx1. The larger DLL latches are barred so
# that repair keeps each scan lockup a DLLx1 and buffers its output net instead. The platform assigns this list after
# reading this file, hence the override. TPF_DONT_USE adds a product's own (SLVT cells, in flow/product.mk).
override export DONT_USE_CELLS = $(strip *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_* $(TPF_DONT_USE))

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS ?= 1205
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl

# Floorplan, macros, pins and power grid
include $(PROJECT_DIR)/flow/floorplan.mk

# Placement
export PLACE_DENSITY ?= 0.62
# The miss queue is placed again in the long leg, then scan chains are stitched by placement before resizing
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/post_detail_place.tcl

# Clock tree
include $(PROJECT_DIR)/flow/clock_tree.mk

# Repair margins, routing and finishing
include $(PROJECT_DIR)/flow/route.mk
