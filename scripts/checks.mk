CHECK_WORK := build/checks
CHECK_CASES := tests/cases/checks
CHECK_OPENROAD := openroad -python -no_splash -exit -threads 1

# the latest stage of each level; a missing database fails the check that reads it
CHECK_BANK_DIR := build/sf_bank/results/asap7/sf_bank/base
CHECK_TOP_DIR := build/sf_top/results/asap7/sf_top/base
CHECK_TOP_ECO_ODB := build/sf_top/results/asap7/sf_top/size/6_final.odb
CHECK_BANK_ODB ?= $(or $(wildcard build/sf_bank/results/asap7/sf_bank/eco/6_final.odb),$(lastword $(wildcard $(addprefix $(CHECK_BANK_DIR)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))),$(CHECK_BANK_DIR)/3_place.odb)
CHECK_TOP_PLACED_ODB ?= $(or $(wildcard $(CHECK_TOP_ECO_ODB)),$(lastword $(wildcard $(addprefix $(CHECK_TOP_DIR)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))),$(CHECK_TOP_DIR)/3_place.odb)
CHECK_TOP_ODB ?= $(or $(lastword $(wildcard $(addprefix $(CHECK_TOP_DIR)/,2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb))),$(CHECK_TOP_DIR)/2_floorplan.odb)

# A bad input passes only when the script exits 1 and prints its own FAIL line,
# so a crash or a missing tool is not taken for a caught fault.
define expect_failure
mkdir -p $(CHECK_WORK)
$(1) > $(CHECK_WORK)/$(2).log 2>&1; echo $$? > $(CHECK_WORK)/$(2).status; cat $(CHECK_WORK)/$(2).log
test "$$(cat $(CHECK_WORK)/$(2).status)" = 1 && grep -q "$(3) FAIL" $(CHECK_WORK)/$(2).log
endef

.PHONY: own-checks check-reset check-slvt-bank check-slvt-top check-hold-bank check-hold-top \
  check-utilization check-channels check-reset-fault check-slvt-fault check-hold-fault \
  check-utilization-fault check-channels-fault

own-checks: check-reset check-slvt-bank check-slvt-top check-hold-bank check-hold-top \
  check-utilization check-channels check-reset-fault check-slvt-fault check-hold-fault \
  check-utilization-fault check-channels-fault

# four-state reset simulation
check-reset:
	python3 scripts/reset_check.py --work $(CHECK_WORK)/reset

check-reset-fault:
	python3 scripts/reset_check.py --work $(CHECK_WORK)/reset_fault --expect-finding \
	  --patch $(CHECK_CASES)/credits_owed_unreset.patch

# cell lists
check-slvt-bank:
	$(CHECK_OPENROAD) scripts/slvt_share.py $(CHECK_BANK_ODB)

check-slvt-top:
	$(CHECK_OPENROAD) scripts/slvt_share.py $(CHECK_TOP_PLACED_ODB)

# hold cells are counted by the hold-buffer list and by repair_timing's names
CHECK_HOLD = $(CHECK_OPENROAD) scripts/hold_buffer_share.py --hold-cells $(TECH_DIR)/hold_buffers.txt

check-hold-bank: tech
	$(CHECK_HOLD) $(CHECK_BANK_ODB)

check-hold-top: tech
	$(CHECK_HOLD) $(CHECK_TOP_PLACED_ODB)

check-slvt-fault:
	$(call expect_failure,$(CHECK_OPENROAD) scripts/slvt_share.py $(CHECK_CASES)/slvt_over_limit.def,slvt_fault,SLVT SHARE)

check-hold-fault: tech
	$(call expect_failure,$(CHECK_HOLD) $(CHECK_CASES)/hold_buffers_over_limit.def,hold_fault,HOLD BUFFER SHARE)
	$(call expect_failure,$(CHECK_HOLD) $(CHECK_CASES)/hold_cells_at_capture_pins.def,hold_capture_fault,HOLD BUFFER SHARE)

# floorplan
# The target sizes the core, so it is held on the placed partition. The tree, hold buffers and repair
# add about four points by the final database, which the README reports beside it.
check-utilization:
	$(CHECK_OPENROAD) scripts/partition_utilization.py $(CHECK_BANK_DIR)/3_place.odb

check-channels:
	$(CHECK_OPENROAD) scripts/channel_width.py $(CHECK_TOP_ODB)

check-utilization-fault:
	$(call expect_failure,$(CHECK_OPENROAD) scripts/partition_utilization.py $(CHECK_CASES)/utilization_over_target.def,utilization_fault,UTILIZATION)

check-channels-fault:
	$(call expect_failure,$(CHECK_OPENROAD) scripts/channel_width.py $(CHECK_CASES)/channels_too_wide.def --lef $(CHECK_CASES)/sf_bank_outline.lef,channels_fault,CHANNEL WIDTH)

# stage margins
# Each stage's WNS at both levels against the sign-off WNS of the same run. The partition's stage
# figures come from make bank-stages, the top's from its flow logs and placed report.
MARGIN_BANK_LOGS := build/sf_bank/logs/asap7/sf_bank/base
MARGIN_TOP_LOGS := build/sf_top/logs/asap7/sf_top/base
MARGIN_INPUTS = \
  --stage sf_bank place $(MARGIN_BANK_LOGS)/stage_place.log \
  --stage sf_bank cts $(MARGIN_BANK_LOGS)/stage_cts.log \
  --stage sf_bank route $(MARGIN_BANK_LOGS)/stage_route.log \
  --signoff sf_bank build/signoff/sf_bank.full/report.json \
  --stage sf_top place $(MARGIN_TOP_LOGS)/3_report.log \
  --stage sf_top cts $(MARGIN_TOP_LOGS)/4_1_cts.log \
  --stage sf_top route $(MARGIN_TOP_LOGS)/5_1_grt.log \
  --signoff sf_top build/signoff/sf_top.full/report.json

.PHONY: check-margins check-margins-fault

check-margins:
	mkdir -p $(CHECK_WORK)
	python3 scripts/stage_margins.py --margins flow/common/stage_margins.mk $(MARGIN_INPUTS) \
	  --table $(CHECK_WORK)/stage_margins.csv

check-margins-fault:
	$(call expect_failure,python3 scripts/stage_margins.py --margins $(CHECK_CASES)/stage_margins_tight.mk \
	  $(MARGIN_INPUTS),margins_fault,STAGE MARGINS)
