FLAT_WORK := build/flat
FLAT_CASES := tests/cases/checks
FLAT_THREADS := 2

# final netlists and parasitics of both levels
# The partition's ECO variant is the one that sign-off reads and the top's abstract comes from, once it is written.
FLAT_BANK_RESULTS := build/sf_bank/results/asap7/sf_bank
FLAT_BANK_DIR ?= $(FLAT_BANK_RESULTS)/$(if $(wildcard $(FLAT_BANK_RESULTS)/eco/6_final.v),eco,base)
FLAT_TOP_DIR ?= build/sf_top/results/asap7/sf_top/size

# Each corner reads the kit's Liberty as the partition's flow lists it, and the macros' views. The top's
# own lists hold the partition's abstract, which has no place in a flat session.
flat_liberty = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sf_bank/config.mk \
  WORK_HOME=build/sf_bank print-$(1) | sed -n 's/^$(1): //p')
FLAT_MACRO_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_64x64.lib)
FLAT_SLOW = --corner slow "$(call flat_liberty,WC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBERTY)"
FLAT_CORNERS = $(FLAT_SLOW) \
  --corner fast "$(call flat_liberty,BC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBERTY)" \
  --corner typical "$(call flat_liberty,TC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBERTY)"

# levels and modes
FLAT_BANK = --top sf_bank --netlist $(FLAT_BANK_DIR)/6_final.v --spef $(FLAT_BANK_DIR)/6_final.spef
FLAT_TOP = --top sf_top --netlist $(FLAT_TOP_DIR)/6_final.v --spef $(FLAT_TOP_DIR)/6_final.spef \
  --partition $(FLAT_BANK_DIR)/6_final.v $(FLAT_BANK_DIR)/6_final.spef 'u_bank*'
FLAT_BANK_MODES = --mode func constraints/sf_bank.func.sdc --mode shift constraints/sf_bank.shift.sdc
FLAT_TOP_MODES = --mode func constraints/sf_top.func.sdc --mode shift constraints/sf_top.shift.sdc

FLAT_TIMING = tclsh scripts/flat_timing.tcl --threads $(FLAT_THREADS)

# the specification's clock targets through the hierarchy
HIERARCHY_CLOCK = tclsh scripts/hierarchy_clock.tcl --threads $(FLAT_THREADS) --clock clk_mesh --max-insertion 595 --max-skew 100

# A bad input passes only when the script exits 1 and prints the named FAIL line,
# so a crash or a missing file is not taken for a caught fault.
define expect_timing_failure
mkdir -p $(FLAT_WORK)
$(1) > $(FLAT_WORK)/$(2).log 2>&1; echo $$? > $(FLAT_WORK)/$(2).status; cat $(FLAT_WORK)/$(2).log
test "$$(cat $(FLAT_WORK)/$(2).status)" = 1 && grep -q "$(3) FAIL" $(FLAT_WORK)/$(2).log
endef

.PHONY: timing-checks check-flat-bank check-flat-top check-clock-bank check-clock-top \
  check-flat-bank-fault check-flat-top-fault check-clock-bank-fault check-clock-top-fault

# A flat session of the whole top can hold over 20 GB, so these run one at a time even under -j.
.NOTPARALLEL: timing-checks
timing-checks: check-flat-bank check-flat-top check-clock-bank check-clock-top \
  check-flat-bank-fault check-flat-top-fault check-clock-bank-fault check-clock-top-fault

# setup and hold of every mode at every corner, both levels in one flat session
check-flat-bank:
	$(FLAT_TIMING) $(FLAT_BANK) $(FLAT_BANK_MODES) $(FLAT_CORNERS) --work $(FLAT_WORK)/bank

check-flat-top:
	$(FLAT_TIMING) $(FLAT_TOP) $(FLAT_TOP_MODES) $(FLAT_CORNERS) --work $(FLAT_WORK)/top

check-flat-bank-fault:
	$(call expect_timing_failure,$(FLAT_TIMING) $(FLAT_BANK) $(FLAT_SLOW) --work $(FLAT_WORK)/bank_fault \
	  --mode shift "constraints/sf_bank.shift.sdc $(FLAT_CASES)/flat_short_period.sdc",flat_bank_fault,FLAT SETUP)

check-flat-top-fault:
	$(call expect_timing_failure,$(FLAT_TIMING) $(FLAT_TOP) $(FLAT_SLOW) --work $(FLAT_WORK)/top_fault \
	  --mode shift "constraints/sf_top.shift.sdc $(FLAT_CASES)/flat_short_period.sdc",flat_top_fault,FLAT SETUP)

# clock insertion and skew over every sink of clk_mesh at every corner
# scan_en only opens the clock gates, so the tree is the same in both modes and is measured in the functional one.
check-clock-bank:
	$(HIERARCHY_CLOCK) $(FLAT_BANK) --mode func constraints/sf_bank.func.sdc $(FLAT_CORNERS) --work $(FLAT_WORK)/bank

check-clock-top:
	$(HIERARCHY_CLOCK) $(FLAT_TOP) --mode func constraints/sf_top.func.sdc $(FLAT_CORNERS) --work $(FLAT_WORK)/top

# the partition with a tree of weak buffers, alone and in every copy at the top
$(FLAT_WORK)/clock_fault/sf_bank.v: $(FLAT_BANK_DIR)/6_final.v $(FLAT_CASES)/clock_weak_buffers.sed
	mkdir -p $(@D)
	sed -f $(FLAT_CASES)/clock_weak_buffers.sed $< > $@
	! cmp -s $< $@

check-clock-bank-fault: $(FLAT_WORK)/clock_fault/sf_bank.v
	$(call expect_timing_failure,$(HIERARCHY_CLOCK) --top sf_bank --netlist $< --spef $(FLAT_BANK_DIR)/6_final.spef \
	  --mode func constraints/sf_bank.func.sdc $(FLAT_SLOW) --work $(FLAT_WORK)/bank_fault,clock_bank_fault,CLOCK INSERTION)

check-clock-top-fault: $(FLAT_WORK)/clock_fault/sf_bank.v
	$(call expect_timing_failure,$(HIERARCHY_CLOCK) --top sf_top --netlist $(FLAT_TOP_DIR)/6_final.v --spef $(FLAT_TOP_DIR)/6_final.spef \
	  --partition $< $(FLAT_BANK_DIR)/6_final.spef 'u_bank*' \
	  --mode func constraints/sf_top.func.sdc $(FLAT_SLOW) --work $(FLAT_WORK)/top_fault,clock_top_fault,CLOCK INSERTION)
