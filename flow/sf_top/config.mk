export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = sf_top
export DESIGN_NICKNAME = sf_top

# partition abstract
BANK_ABSTRACT ?= $(PROJECT_ROOT)/build/sf_bank/abstract
export BANK_LEF = $(BANK_ABSTRACT)/sf_bank.lef
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_ABSTRACT)/sf_bank_slow.lib

# synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/sf_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/sf_top*.sv)) \
                       $(PROJECT_ROOT)/rtl/sf_sync.sv \
                       $(PROJECT_ROOT)/rtl/sf_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/sf_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export TOP_SDC = $(PROJECT_ROOT)/constraints/sf_top.func.sdc
export SDC_FILE = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The reset synchronizers need the kit's only flop with an asynchronous clear. It has no scan twin and stays off the chains.
TECH_DIR ?= $(PROJECT_ROOT)/build/tech
ifeq ($(wildcard $(TECH_DIR)/dont_use.txt),)
  $(error $(TECH_DIR)/dont_use.txt is missing: build the technology set-up first)
endif
override export DONT_USE_CELLS = $(filter-out DFFASRHQNx1_%,$(file < $(TECH_DIR)/dont_use.txt))

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/sf_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/sf_bank_fast.lib
export LAYER_PARASITICS_FILE = $(TECH_DIR)/layer_rc.tcl

# floorplan
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/banks.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/parasitics.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
