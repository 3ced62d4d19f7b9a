export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = sf_top
export DESIGN_NICKNAME = sf_top

# partition abstract
export BANK_ABSTRACT ?= $(PROJECT_ROOT)/build/sf_bank/abstract/final
export BANK_LEF = $(BANK_ABSTRACT)/sf_bank.lef
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_ABSTRACT)/sf_bank_slow.lib
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/sf_bank/results/asap7/sf_bank/eco/6_final.gds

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
export TECH_DIR ?= $(PROJECT_ROOT)/build/tech
ifeq ($(wildcard $(TECH_DIR)/dont_use.txt),)
  $(error $(TECH_DIR)/dont_use.txt is missing: build the technology set-up first)
endif
override export DONT_USE_CELLS = $(filter-out DFFASRHQNx1_%,$(file < $(TECH_DIR)/dont_use.txt))

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/sf_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/sf_bank_fast.lib
# read only by the hand-off's typical view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/sf_bank_typical.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/tech/layer_rc_fitted.tcl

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
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
include $(PROJECT_ROOT)/flow/common/stage_margins.mk
export PLACE_SETUP_MARGIN = $(STAGE_MARGIN_sf_top_place)
# repair to a fifth below the Liberty limits, which routed wires eat into
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# scan chains, the top's flops appended to the partitions' chains by location once placed
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export SCAN_ORDER_BAND = 2.7
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_BANK_CHAINS = 4

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# The partition clock pins come off clk_mesh before the tree and get branches of their own from the
# trunk's end. A balanced tree of the trunk's buffers along the spine ends in eight taps, and the tree
# builder grows a tree below each tap and each clock gate; clock_trunk.tcl adds those nets to CTS_ARGS
# as -clk_nets. After the tree the taps are balanced against each other, and the top's registers
# against the partitions' pin arrival plus their mean register latency.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -apply_ndr none \
  -macro_clustering_max_diameter 40 -macro_clustering_size 8 -distance_between_buffers 40 \
  -sink_clustering_size 40 -sink_clustering_max_diameter 80
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_balance.tcl
export FUNC_SDC = $(TOP_SDC)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/sf_top.shift.sdc
# The second pass left setup unrepaired after the tree, where 2,300 endpoints missed on the cycle into the
# partitions. With that cycle ending at the spine's request registers, each stage repairs setup again.
export CTS_SETUP_REPAIR = 1
export CTS_HOLD_REPAIR = 1
export CTS_SETUP_MARGIN = $(STAGE_MARGIN_sf_top_cts)
export CTS_HOLD_MARGIN = 10
# In top-cts-9 hold repair stood at 201 ps of total from its 490th delay cell to its 860th, on the
# nine chains' first registers, whose scan input the scan_in port drives with no hold margin to spare.
# Those misses are mended at the capture pins, and the cap ends any other repair that stalls.
export HOLD_CAPTURE_INPUTS = scan_in[*]
export HOLD_BUFFER_PERCENT = 3
export SKIP_REPORT_METRICS = 1

# routing
# Over a partition the top has M7 alone, and long nets elsewhere fell to M2 and M3. Resistance-aware
# layer assignment took the tree stage of top-cts-8 from -88.6 to -58.0 ps of setup and from -65.2 to
# -16.8 ps of hold at global route, before any repair.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/scan_enable_buffer.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl
export GRT_SETUP_MARGIN = $(STAGE_MARGIN_sf_top_route)
# Each setup move at global route reroutes its nets, about 12 s an iteration on 6 threads. In top-grt-4
# the repair held at -35.2 ps on an edge branch's snoop output register for 60 iterations while the total
# fell 0.85 ns, with 665 endpoints to go, so the repair is bounded.
export GRT_SETUP_ITERATIONS = 150
export GRT_HOLD_MARGIN = 5
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/decap.tcl
include $(PROJECT_ROOT)/flow/common/fill.mk
export GDS_ALLOW_EMPTY = fake.*

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
