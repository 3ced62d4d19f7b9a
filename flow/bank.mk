BANK_THREADS := 8
BANK_WORK := build/sf_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/sf_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/asap7/sf_bank/base
BANK_LOGS := $(BANK_WORK)/logs/asap7/sf_bank/base
BANK_FLOW := OMP_NUM_THREADS=$(BANK_THREADS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/sf_bank/config.mk WORK_HOME=$(BANK_WORK) NUM_CORES=$(BANK_THREADS)
TECH_DIR := build/tech

.PHONY: bank-base-timing bank-eco tech bank-synth bank-floorplan bank-place bank-report bank-abstract bank-abstract-place bank-abstract-route bank-abstract-final bank-check bank-image bank-early bank-ci bank-ci-checks \
  bank-cts bank-route bank-finish bank-stages bank-signoff bank-image-final

# technology set-up
tech: $(TECH_DIR)/dont_use.txt $(TECH_DIR)/layer_rc.tcl

$(TECH_DIR)/dont_use.txt: flow/tech/cell_lists.py
	python3 flow/tech/cell_lists.py --library-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(TECH_DIR)

# The kit's layer RC is the fit's starting point. The flows read flow/tech/layer_rc_fitted.tcl,
# which make rc-fit writes from it and the routed databases.
$(TECH_DIR)/layer_rc.tcl: flow/tech/layer_rc.py
	python3 flow/tech/layer_rc.py --rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out $@

# synthesis
bank-synth: tech
	$(BANK_FLOW) synth
	# The cap is held on the placed database (make check-slvt-bank), where repair cells count.
	# Here the share is only reported, since synthesis picks among equal-area flavours freely.
	python3 flow/tech/vt_share.py $(BANK_RESULTS)/1_2_yosys.v --max-slvt 100 --report $(BANK_REPORTS)/vt_share_synth.txt
	awk '/design hierarchy/ { found = 1 } found && / sf_bank$$/ { print; exit }' $(BANK_REPORTS)/synth_stat.txt

# floorplan, macros, pins, scan swap and power grid
$(BANK_WORK)/floorplan/floorplan.mk: $(BANK_RESULTS)/1_synth.odb flow/sf_bank/floorplan.py
	SYNTH_ODB=$(BANK_RESULTS)/1_synth.odb FLOORPLAN_DIR=$(BANK_WORK)/floorplan \
	  openroad -python -exit flow/sf_bank/floorplan.py

bank-floorplan: bank-synth
	$(MAKE) --no-print-directory -f flow/bank.mk $(BANK_WORK)/floorplan/floorplan.mk
	$(BANK_FLOW) floorplan

# placement
bank-place: bank-floorplan
	$(BANK_FLOW) place

bank-report: bank-place
	$(BANK_FLOW) run RUN_SCRIPT=flow/sf_bank/place_report.tcl RUN_LOG_NAME_STEM=place_report

# clock tree, routing and the final database with its GDS
bank-cts: bank-place
	$(BANK_FLOW) cts

bank-route: bank-cts
	$(BANK_FLOW) route

bank-finish: bank-route
	$(BANK_FLOW) finish

# slack, insertion and skew at each stage, the final one from its extracted parasitics
BANK_STAGE_REPORT = $(BANK_FLOW) run RUN_SCRIPT=flow/sf_bank/stage_report.tcl

bank-stages: bank-finish
	$(BANK_STAGE_REPORT) RUN_LOG_NAME_STEM=stage_place REPORT_STAGE=place REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc
	$(BANK_STAGE_REPORT) RUN_LOG_NAME_STEM=stage_cts REPORT_STAGE=cts REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc
	$(BANK_STAGE_REPORT) RUN_LOG_NAME_STEM=stage_route REPORT_STAGE=route REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc
	$(BANK_STAGE_REPORT) RUN_LOG_NAME_STEM=stage_final REPORT_STAGE=final REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc

# last repairs on the routed database from sign-off's own extraction, written as the variant eco
BANK_ECO_SPEF = build/signoff/sf_bank.base_timing/parasitics
BANK_ECO_FLOW = $(BANK_FLOW) FLOW_VARIANT=eco
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/sf_bank/eco
BANK_ECO_RUN = RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco ECO_SPEF_DIR=$(abspath $(BANK_ECO_SPEF)) \
  ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=10 ECO_ROUTE_ITERATIONS=20

bank-base-timing: bank-finish $(BANK_RESULTS)/1_synth.v
	-signoff run signoff/sf_bank.toml -D variant=base --only timing -j $(BANK_THREADS) --out build/signoff/sf_bank.base_timing
	test -s $(BANK_ECO_SPEF)/SS.spef

bank-eco: bank-base-timing
	mkdir -p $(BANK_ECO_RESULTS)
	$(call eco_route_retries,$(BANK_ECO_FLOW),$(BANK_ECO_RUN),$(BANK_ECO_RESULTS)/access_pins.txt,flow/sf_bank/eco_access_pins.txt)

# sign-off reads the synthesised netlist under this name
$(BANK_RESULTS)/1_synth.v: $(BANK_RESULTS)/1_2_yosys.v
	cp $< $@

bank-signoff: bank-eco
	signoff run signoff/sf_bank.toml -j $(BANK_THREADS) --out build/signoff/sf_bank.full

bank-image-final: bank-eco
	BANK_ODB=$(BANK_WORK)/results/asap7/sf_bank/eco/6_final.odb BANK_IMAGE=$(BANK_WORK)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(BANK_THREADS) -exit flow/sf_bank/place_image.tcl > $(BANK_LOGS)/final_image.log 2>&1
	test -s $(BANK_WORK)/final.png

bank-image: bank-place
	BANK_ODB=$(BANK_RESULTS)/3_place.odb BANK_IMAGE=$(BANK_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(BANK_THREADS) -exit flow/sf_bank/place_image.tcl > $(BANK_LOGS)/place_image.log 2>&1
	test -s $(BANK_WORK)/place.png

# abstracts for the top, one session a corner
# The top reads the abstract of the partition after its ECO at every stage. The one from before the
# ECO can place the top early, and the placed partition's abstract serves CI's early check.
BANK_ABSTRACT_RUN = $(BANK_FLOW) run RUN_SCRIPT=flow/sf_bank/abstract.tcl

# $(call write_abstract,name,stage,database,flow settings)
define write_abstract
	mkdir -p $(BANK_WORK)/abstract/$(1)
	grep -v set_driving_cell constraints/sf_bank.func.sdc > $(BANK_WORK)/abstract/$(1)/sf_bank.abstract.sdc
	for corner in slow fast typical; do \
	  $(BANK_ABSTRACT_RUN) $(4) ABSTRACT_DIR=$(abspath $(BANK_WORK))/abstract/$(1) ABSTRACT_STAGE=$(2) \
	    ABSTRACT_ODB=$(3) RUN_LOG_NAME_STEM=abstract_$(1)_$$corner CORNERS=$$corner || exit 1; \
	done
endef

bank-abstract-route: bank-finish
	$(call write_abstract,route,final,6_final.odb,)

bank-abstract-place: bank-place
	$(call write_abstract,place,place,3_place.odb,)

bank-abstract: bank-eco
	$(call write_abstract,final,final,6_final.odb,FLOW_VARIANT=eco)

bank-abstract-final: bank-abstract

# checks
bank-check: bank-place
	$(BANK_FLOW) run RUN_SCRIPT=flow/sf_bank/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

bank-ci-checks: bank-place
	$(BANK_FLOW) run RUN_SCRIPT=flow/sf_bank/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_func CHECK_MODE=func
	$(BANK_FLOW) run RUN_SCRIPT=flow/sf_bank/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift CHECK_MODE=shift
	python3 flow/sf_bank/log_check.py $(BANK_LOGS)/ci_checks_func.log $(BANK_LOGS)/ci_checks_shift.log

bank-early: bank-place
	signoff run signoff/sf_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/signoff/sf_bank.early

bank-ci: bank-ci-checks bank-check bank-early
