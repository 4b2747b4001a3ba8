# agadez_sdm flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = agadez_sdm
export PLATFORM = asap7

# macros
MACRO_NAMES = fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The SDC names RVT buffers as port drivers. Their Liberty is read for that
# alone, and the cells are never used.
DRIVER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export ADDITIONAL_LIBS += $(call DRIVER_LIB,SS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Map with the kit's area script. The speed script turned the loop's prefix
# adders into MAJ ripple chains, 60 ps slower at placement and 2 % larger.
export ABC_AREA = 1

# Every session reads the kit's wire RC plus the top metals and the clock wire model.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# floorplan
# The first synthesis gave 16,151 um2 of cells and macros, so a 54 % core at
# 1.6:1 is 218.70 by 136.62 um (4050 sites, 506 rows).
export CORE_AREA ?= 2.16 2.16 220.86 138.78
export DIE_AREA ?= 0 0 223.02 140.94
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/connect.tcl
export SKIP_REPORT_METRICS = 1

# clock tree and later
# These stages repair at SS and FF together. The macros have a typical view
# only, which both corners read. The flow's targets up to placement repair set
# CORNERS empty and read the SS list alone.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(call DRIVER_LIB,SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(call DRIVER_LIB,FF)
export HOLD_SLACK_MARGIN = 15
