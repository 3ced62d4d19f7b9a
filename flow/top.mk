TOP_WORK = $(CURDIR)/build/sf_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sf_top/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sf_top/eco
TOP_RESIZE_RESULTS = $(TOP_WORK)/results/asap7/sf_top/resize
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/sf_top/size
TOP_REPORTS = $(TOP_WORK)/reports/asap7/sf_top/base
TOP_THREADS ?= 6
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/sf_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) OMP_NUM_THREADS=$(TOP_THREADS)
# the partition's abstract that the top is placed against, final, route or place
TOP_PLACE_ABSTRACT ?= final
TOP_PLACE_ORFS = $(TOP_ORFS) BANK_ABSTRACT=$(CURDIR)/build/sf_bank/abstract/$(TOP_PLACE_ABSTRACT)

.PHONY: top-synth top-floorplan top-place top-place-report top-check-floorplan top-early top-clean \
  top-cts top-grt top-route top-finish top-base-timing top-eco top-eco-timing top-resize top-resize-timing top-size top-image top-signoff handoff handoff-check handoff-check-fault

top-synth: bank-abstract-$(TOP_PLACE_ABSTRACT)
	$(TOP_PLACE_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	# The cap is held on the placed database (make check-slvt-top); here the share is only reported.
	python3 flow/tech/vt_share.py $(TOP_RESULTS)/1_synth.v --max-slvt 100

top-floorplan: top-synth
	$(TOP_PLACE_ORFS) floorplan

top-place: top-floorplan
	$(TOP_PLACE_ORFS) place

top-place-report: top-place
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sf_top/place_report.tcl RUN_LOG_NAME_STEM=3_report
	QT_QPA_PLATFORM=offscreen $(TOP_PLACE_ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/sf_top/place_picture.tcl \
		RUN_LOG_NAME_STEM=3_picture \
		OPENROAD_CMD="openroad -gui -exit -no_init -threads 4"

top-check-floorplan: top-place
	openroad -python -exit flow/sf_top/check_floorplan.py $(TOP_RESULTS)/3_place.odb flow/sf_top/config.mk

# clock tree, routing and the final database with its GDS, on the routed partition's abstract
top-cts: top-place bank-abstract
	$(TOP_ORFS) cts

# Detailed routing runs on more threads than the other stages, each count fixed, so that a rebuild
# repeats the run exactly.
TOP_ROUTE_THREADS ?= 12

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) OMP_NUM_THREADS=$(TOP_ROUTE_THREADS) route

top-finish: top-route
	$(TOP_ORFS) finish

# last repairs on the routed database from sign-off's own extraction, written as the variant eco
TOP_ECO_SPEF = build/signoff/sf_top.base_timing/parasitics
# The ECO's incremental detailed route takes most of its time, so it runs on more threads than the
# other stages, at a fixed count.
TOP_ECO_THREADS ?= 10
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco

top-base-timing: top-finish
	-signoff run signoff/sf_top.toml -D variant=base --only timing -j $(TOP_THREADS) --out build/signoff/sf_top.base_timing
	test -s $(TOP_ECO_SPEF)/SS.spef

# Hold is repaired to 5 ps, since the third ECO's session read +3.1 ps where sign-off then read -2.8 ps
# on a scan input.
TOP_ECO_RUN = RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	ECO_SPEF_DIR=$(abspath $(TOP_ECO_SPEF)) \
	ECO_SETUP_MARGIN=10 ECO_SETUP_ITERATIONS=100 ECO_SKIP_BUFFER_REMOVAL=1 ECO_HOLD_MARGIN=5 \
	ECO_ROUTE_ITERATIONS=20 ECO_CLOCK_TCL=$(CURDIR)/flow/sf_top/clock_eco.tcl

top-eco: top-base-timing
	mkdir -p $(TOP_ECO_RESULTS)
	$(call eco_route_retries,$(TOP_ECO_ORFS) NUM_CORES=$(TOP_ECO_THREADS) OMP_NUM_THREADS=$(TOP_ECO_THREADS),$(TOP_ECO_RUN),$(TOP_ECO_RESULTS)/access_pins.txt,flow/sf_top/eco_access_pins.txt)

# The resizing ECO repairs setup and slew again from sign-off's extraction of the ECO's database,
# written as the variant resize. Its first session plans new sizes and repeaters with no route kept up
# to date, and its second makes them on the database and routes them. The ECO's own session had read
# +10 ps where sign-off read -45.7 ps (top-signoff-5), and a second ECO that repaired on the
# incremental route ended in GRT-0703 four times.
TOP_RESIZE_SPEF = build/signoff/sf_top.eco_timing/parasitics
# Their incremental routes take most of the two later ECOs' time, so they run on 12 threads, at a
# fixed count.
TOP_RESIZE_THREADS ?= 12
TOP_RESIZE_PINS = $(TOP_RESIZE_RESULTS)/access_pins.txt
TOP_ACCESS_PINS = flow/sf_top/resize_access_pins.txt
TOP_ECO_ROUTE = RUN_SCRIPT=$(CURDIR)/flow/common/resize.tcl RUN_LOG_NAME_STEM=5_resize ECO_ROUTE_ITERATIONS=20
TOP_RESIZE_ORFS = $(TOP_ORFS) FLOW_VARIANT=resize ECO_BASE=eco ECO_SPEF_DIR=$(abspath $(TOP_RESIZE_SPEF))

top-eco-timing: top-eco
	-signoff run signoff/sf_top.toml -D variant=eco --only timing -j $(TOP_THREADS) --out build/signoff/sf_top.eco_timing
	test -s $(TOP_RESIZE_SPEF)/SS.spef

top-resize: top-eco-timing
	mkdir -p $(TOP_RESIZE_RESULTS)
	$(TOP_RESIZE_ORFS) NUM_CORES=$(TOP_RESIZE_THREADS) OMP_NUM_THREADS=$(TOP_RESIZE_THREADS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/resize_plan.tcl RUN_LOG_NAME_STEM=5_resize_plan \
	  ECO_SETUP_MARGIN=15 ECO_SETUP_ITERATIONS=200 ECO_SETUP_ROUNDS=4 \
	  ECO_WIRE_DELAY=40 ECO_REPEATER=BUFx6f_ASAP7_75t_SL ECO_REPEATER_MOVE=5 ECO_ESTIMATE_TOLERANCE=1
	$(call eco_route_retries,$(TOP_RESIZE_ORFS) NUM_CORES=$(TOP_RESIZE_THREADS) OMP_NUM_THREADS=$(TOP_RESIZE_THREADS),$(TOP_ECO_ROUTE),$(TOP_RESIZE_PINS),$(TOP_ACCESS_PINS))

# The sizing ECO tries larger sizes, one cell at a time on sign-off's extraction of the resizing ECO's
# database, on the paths within 5 ps of missing, and makes them as the resizing ECO does, written as
# the variant size. The resizing ECO's repair had left the parity XNOR of the one path that missed in
# top-signoff-7 at its smallest size. A pin over the slew limit gets a repeater halfway along its route.
TOP_SIZE_SPEF = build/signoff/sf_top.resize_timing/parasitics
TOP_SIZE_PINS = $(TOP_FINAL_RESULTS)/access_pins.txt
TOP_SIZE_ORFS = $(TOP_ORFS) FLOW_VARIANT=size ECO_BASE=resize ECO_SPEF_DIR=$(abspath $(TOP_SIZE_SPEF)) \
	NUM_CORES=$(TOP_RESIZE_THREADS) OMP_NUM_THREADS=$(TOP_RESIZE_THREADS)

top-resize-timing: top-resize
	-signoff run signoff/sf_top.toml -D variant=resize --only timing -j $(TOP_THREADS) --out build/signoff/sf_top.resize_timing
	test -s $(TOP_SIZE_SPEF)/SS.spef

top-size: top-resize-timing
	mkdir -p $(TOP_FINAL_RESULTS)
	$(TOP_SIZE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/size_plan.tcl RUN_LOG_NAME_STEM=5_size_plan \
	  ECO_SETUP_MARGIN=5 ECO_SIZING_PATHS=20 ECO_ESTIMATE_TOLERANCE=1 ECO_REPEATER=BUFx6f_ASAP7_75t_SL ECO_REPEATER_MOVE=5
	$(call eco_route_retries,$(TOP_SIZE_ORFS),$(TOP_ECO_ROUTE),$(TOP_SIZE_PINS),$(TOP_ACCESS_PINS))

top-image: top-size
	QT_QPA_PLATFORM=offscreen $(TOP_SIZE_ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/sf_top/final_picture.tcl \
		RUN_LOG_NAME_STEM=6_picture \
		OPENROAD_CMD="openroad -gui -exit -no_init -threads 4"
	test -s $(TOP_WORK)/final.png

top-signoff: top-size
	signoff run signoff/sf_top.toml -j $(TOP_THREADS) --out build/signoff/sf_top.full

top-early: top-place
	signoff run -j 4 signoff/sf_top.toml -D abstract=$(TOP_PLACE_ABSTRACT) --early $(TOP_RESULTS)/3_place.odb --out build/signoff/sf_top.early

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_WORK)/floorplan

# hand-off views of both levels: GDS, LEF, Liberty a corner, netlist, SPEF and the constraints
HANDOFF ?= build/handoff
TOP_VIEW_RUN = $(TOP_SIZE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sf_top/handoff_view.tcl VIEW_DIR=$(CURDIR)/$(HANDOFF)/sf_top

handoff: top-size bank-abstract
	mkdir -p $(HANDOFF)/sf_bank $(HANDOFF)/sf_top
	cp build/sf_bank/results/asap7/sf_bank/eco/6_final.gds build/sf_bank/results/asap7/sf_bank/eco/6_final.v \
	  build/sf_bank/results/asap7/sf_bank/eco/6_final.spef build/sf_bank/abstract/final/sf_bank.lef \
	  build/sf_bank/abstract/final/sf_bank_*.lib constraints/sf_bank.*.sdc $(HANDOFF)/sf_bank/
	grep -v set_driving_cell constraints/sf_top.func.sdc > $(HANDOFF)/sf_top/sf_top.view.sdc
	for corner in slow fast typical; do \
	  $(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=view_$$corner CORNERS=$$corner || exit 1; \
	done
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.spef constraints/sf_top.*.sdc $(HANDOFF)/sf_top/
	$(MAKE) handoff-check

# read-back of the views in the tools that take them, with the kit's files as the partition's flow lists them
HANDOFF_CHECK_WORK ?= build/handoff_check
HANDOFF_CHECK_THREADS ?= 2
HANDOFF_BANK_DATABASE ?= build/sf_bank/results/asap7/sf_bank/eco/6_final.odb
HANDOFF_TOP_DATABASE ?= $(TOP_FINAL_RESULTS)/6_final.odb
bank_flow_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sf_bank/config.mk \
  WORK_HOME=build/sf_bank print-$(1) | sed -n 's/^$(1): //p')
HANDOFF_RAM_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_64x64.lef)
HANDOFF_RAM_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_64x64.lib)
HANDOFF_CHECK = tclsh flow/sf_top/handoff_check.tcl --threads $(HANDOFF_CHECK_THREADS) \
  --tech-lef $(call bank_flow_setting,TECH_LEF) \
  --cell-lef "$(call bank_flow_setting,SC_LEF) $(filter-out $(HANDOFF_RAM_LEF),$(call bank_flow_setting,ADDITIONAL_LEFS))" \
  --cell-liberty slow "$(call bank_flow_setting,WC_NLDM_LIB_FILES)" \
  --cell-liberty fast "$(call bank_flow_setting,BC_NLDM_LIB_FILES)" \
  --cell-liberty typical "$(call bank_flow_setting,TC_NLDM_LIB_FILES)" \
  --ram-lef "$(HANDOFF_RAM_LEF)" --ram-liberty "$(HANDOFF_RAM_LIBERTY)"

handoff-check:
	$(HANDOFF_CHECK) --handoff $(HANDOFF) --work $(HANDOFF_CHECK_WORK) \
	  --database sf_bank $(HANDOFF_BANK_DATABASE) --database sf_top $(HANDOFF_TOP_DATABASE)

# The partition's LEF with one pin renamed, beside its other views and the top's. The partition's Liberty
# and the top's netlist must both disagree with it.
HANDOFF_FAULT = $(HANDOFF_CHECK_WORK)/fault
$(HANDOFF_FAULT)/sf_bank/sf_bank.lef: $(HANDOFF)/sf_bank/sf_bank.lef tests/cases/checks/handoff_pin_renamed.sed
	mkdir -p $(@D)
	sed -f tests/cases/checks/handoff_pin_renamed.sed $< > $@
	! cmp -s $< $@
	for view in $(filter-out %.lef,$(wildcard $(HANDOFF)/sf_bank/*)); do ln -sf $(abspath $$view) $(@D)/; done
	ln -sfn $(abspath $(HANDOFF)/sf_top) $(HANDOFF_FAULT)/sf_top

handoff-check-fault: $(HANDOFF_FAULT)/sf_bank/sf_bank.lef
	$(HANDOFF_CHECK) --handoff $(HANDOFF_FAULT) --work $(HANDOFF_FAULT) \
	  --database sf_bank $(HANDOFF_BANK_DATABASE) --database sf_top $(HANDOFF_TOP_DATABASE) \
	  > $(HANDOFF_FAULT)/check.log 2>&1; echo $$? > $(HANDOFF_FAULT)/check.status
	cat $(HANDOFF_FAULT)/check.log
	test "$$(cat $(HANDOFF_FAULT)/check.status)" = 1
	grep -q "^sf_bank pins slow: .* FAIL$$" $(HANDOFF_FAULT)/check.log
	grep -q "^sf_top partition: .* FAIL$$" $(HANDOFF_FAULT)/check.log
