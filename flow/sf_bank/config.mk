export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TECH_DIR ?= $(PROJECT_DIR)/build/tech
export FLOORPLAN_DIR ?= $(abspath $(WORK_HOME))/floorplan

export DESIGN_NAME = sf_bank
export PLATFORM = asap7

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/sf_pkg.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/sf_bank*.sv)) \
                        $(PROJECT_DIR)/rtl/sf_tag_ram.sv \
                        $(PROJECT_DIR)/rtl/sf_lru_ram.sv \
                        $(PROJECT_DIR)/rtl/sf_clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/sf_bank.func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# insert_buffer numbers buffers and nets from one counter, so a net could take an earlier cell's name
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/common/net_names.tcl
export GDS_ALLOW_EMPTY = fake.*

# technology set-up
ifeq ($(wildcard $(TECH_DIR)/dont_use.txt),)
  $(error $(TECH_DIR)/dont_use.txt is missing: build the technology set-up first)
endif
# The platform assigns DONT_USE_CELLS after this file is read, so only override keeps the list.
override export DONT_USE_CELLS = $(file < $(TECH_DIR)/dont_use.txt)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/tech/layer_rc_fitted.tcl
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# read only by the typical view of the abstract
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# place_report.tcl reads timing and congestion in place of the stage reports
export SKIP_REPORT_METRICS = 1

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
# Every RAM is a macro behind a wrapper, so unpacked arrays are registers. The queues write
# their slots on separate gated clocks, which Yosys cannot map as an inferred memory.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/sf_bank/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/sf_bank/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/sf_bank/supply_connect.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Routed wires came out longer than the placement's estimate, and 50 pins broke the 320 ps slew limit
# at sign-off, so repair works to a fifth below the Liberty limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# scan chains, stitched by location once the cells are placed
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan/stitch.tcl
export SCAN_CHAINS = 4
export SCAN_ORDER_BAND = 2.7
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/macro_clock_detach.tcl
# Without -apply_ndr none, repair_timing after the tree can stop with ODB-0445.
# SLVT tree buffers in clusters of 30 within 50 um took the registers' mean arrival from 286.7 to 231.8 ps
# and the latest from 313.1 to 248.6 ps on the placed partition, against the 200 ps that the clock plan gives.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -apply_ndr none \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/sf_bank/clock_repair.tcl
export FUNC_SDC = $(PROJECT_DIR)/constraints/sf_bank.func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/sf_bank.shift.sdc
export CTS_SETUP_REPAIR = 1
export CTS_HOLD_REPAIR = 1
include $(PROJECT_DIR)/flow/common/stage_margins.mk
export CTS_SETUP_MARGIN = $(STAGE_MARGIN_sf_bank_cts)
export CTS_HOLD_MARGIN = 10
# Hold from the request pins is repaired at their capture registers, not on the shared req_valid net.
export HOLD_CAPTURE_INPUTS = req_valid req_data[*]

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/scan_enable_buffer.tcl
export SETUP_SLACK_MARGIN = $(STAGE_MARGIN_sf_bank_route)
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/decap.tcl
include $(PROJECT_DIR)/flow/common/fill.mk
