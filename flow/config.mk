# ORFS settings for ldpc_decoder on ASAP7, by stage

FLOW_DIR    := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR     ?= $(PROJECT_DIR)/rtl
FUNC_SDC    ?= $(PROJECT_DIR)/constraints/func.sdc

export PLATFORM         = asap7
export DESIGN_NAME      = ldpc_decoder
export DESIGN_NICKNAME  = ldpc_decoder

# Every model of the macros is left out, so the fakeram cells stay black boxes.
export VERILOG_FILES = $(sort $(filter-out %_tb.v %_model.v, $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv)))
export SDC_FILE      = $(abspath $(FLOW_DIR))/flow.sdc
export LDPC_FUNC_SDC = $(FUNC_SDC)
export LDPC_FLOW_DIR = $(abspath $(FLOW_DIR))

# POST_CTS_TCL reads the SDC again after SDC_FILE is erased
export LDPC_SDC_FILE = $(SDC_FILE)

export NUM_CORES = 8

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Corners
# The macros ship one near-typical view, which goes into both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
export ASAP7_USE_VT            = LVT SLVT
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 943

# Floorplan
#
# Outline, frozen at RTL freeze. CORE_UTILIZATION counts synthesized cell
# area plus macro area over the core. The first synthesis of the RTL gave
# 33,176 um2 with the macros, of which 8 x 33.25 x 84 + 2 x 16.72 x 84 =
# 25,153 um2 are macros and 8,023 um2 cells (66,089 cells). At 48% and 1.5:1
# the core is 33,176 / 0.48 = 69,116 um2, so 322.0 x 214.7 um, rounded to
# 5,963 sites of 0.054 um by 795 rows of 0.27 um. The 10.8 um margin for pins
# is a multiple of both the M4 track pitch and the row height.
export CORE_AREA = 10.8 10.8 332.802 225.45
export DIE_AREA  = 0 0 343.602 236.25

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_post.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
