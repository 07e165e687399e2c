PAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PAE_ROOT
export PAE_FLOW = $(PAE_ROOT)/flow

# DESIGN
export DESIGN_NAME = pae_slice
export DESIGN_NICKNAME = pae_slice
export PLATFORM = asap7
export WORK_HOME ?= $(PAE_ROOT)/build/flow
export FLOW_VARIANT ?= freeze

export VERILOG_FILES ?= $(PAE_ROOT)/rtl/pae_pkg.sv \
  $(filter-out %/pae_pkg.sv,$(sort $(wildcard $(PAE_ROOT)/rtl/*.sv)))

# ORFS reads a copy of the SDC from its results folder, where func.sdc would
# not find the file that it sources, so a one-line wrapper is copied instead.
# The wrapper has no create_clock for ORFS to take the period from.
export SDC_FILE ?= $(PAE_ROOT)/flow/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS AND LIBRARIES
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PAE_FLOW)/synth_names.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0

# FLOORPLAN
# L outline derived in doc/plan.rst (Outline), bank channel in runs/r01_first_place.rst
export DIE_AREA = 0 0 361.206 0 361.206 155.52 216.702 155.52 216.702 282.96 0 282.96
export CORE_AREA = 2.16 2.16 359.046 2.16 359.046 153.36 214.542 153.36 214.542 280.8 2.16 280.8

# The pins go in as the footprint hook, which also keeps ORFS from placing
# them again after the first global placement.
export FOOTPRINT_TCL = $(PAE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PAE_FLOW)/macros.tcl
export PDN_TCL = $(PAE_FLOW)/pdn.tcl
export PAE_BANK_CHANNEL = 10.8
export PAE_CLOCK_GAP = 16.2

export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(PAE_FLOW)/global_place_post.tcl
export PRE_RESIZE_TCL = $(PAE_FLOW)/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(PAE_FLOW)/supplies.tcl
export PAE_SCAN_CHAINS = 16

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and the final stage keep their settings in files of
# their own, so that a change there reruns only those stages.
include $(PAE_FLOW)/cts.mk
include $(PAE_FLOW)/route.mk
