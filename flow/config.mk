export IDD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = idd_slice
export DESIGN_NICKNAME = idd_slice
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(IDD_ROOT)/rtl/*.sv))
export SDC_FILE = $(IDD_ROOT)/flow/idd_slice_flow.sdc
export IDD_FUNC_SDC = $(IDD_ROOT)/constraints/idd_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES
# LVT carries the logic. RVT is loaded only for the clock gate cell that the RTL
# instantiates, and every other RVT cell is kept out by DONT_USE_CELLS in flow.mk.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The floorplan hook replaces this first outline by the fixed outline of the slice.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(IDD_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(IDD_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(IDD_ROOT)/flow/pins.tcl
export PDN_TCL = $(IDD_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(IDD_ROOT)/flow/floorplan_checks.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(IDD_ROOT)/flow/place_checks.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPORTS
# The hooks write the reports that are read, so the stock metrics are skipped.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE, ROUTING AND FINISHING
include $(IDD_ROOT)/flow/backend.mk
