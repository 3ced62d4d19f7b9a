SCAN_SHIFT_WORK := build/scan
SCAN_SHIFT_CASES := tests/cases/checks
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_SHIFT_BANK_NETLIST ?= build/sf_bank/results/asap7/sf_bank/eco/6_final.v
SCAN_SHIFT_BANK_DATABASE ?= build/sf_bank/results/asap7/sf_bank/eco/6_final.odb
SCAN_SHIFT_TOP_NETLIST ?= build/sf_top/results/asap7/sf_top/size/6_final.v

# A bad input passes only when the script exits 1 with its verdict, and the
# recipe then checks each chain's line, so a crash is not taken for a caught fault.
define scan_expect_failure
mkdir -p $(SCAN_SHIFT_WORK)
$(1) > $(SCAN_SHIFT_WORK)/$(2).log 2>&1; echo $$? > $(SCAN_SHIFT_WORK)/$(2).status; cat $(SCAN_SHIFT_WORK)/$(2).log
test "$$(cat $(SCAN_SHIFT_WORK)/$(2).status)" = 1 && grep -q "^SCAN SHIFT FAIL$$" $(SCAN_SHIFT_WORK)/$(2).log
endef

.PHONY: check-scan-bank check-scan-top check-scan-fault

# scan shift through every chain of the final netlists
check-scan-bank:
	$(SCAN_SHIFT) --top sf_bank --netlist $(SCAN_SHIFT_BANK_NETLIST) --work $(SCAN_SHIFT_WORK)/bank

# The top's chains run through the partitions, whose module comes from the partition's netlist.
check-scan-top:
	$(SCAN_SHIFT) --top sf_top --netlist $(SCAN_SHIFT_TOP_NETLIST) --netlist $(SCAN_SHIFT_BANK_NETLIST) \
	  --hold scan_mode=1 --work $(SCAN_SHIFT_WORK)/top

# the partition with one broken link in chain 1 and one scan enable tied low in chain 2
check-scan-fault:
	mkdir -p $(SCAN_SHIFT_WORK)/fault
	rm -f $(SCAN_SHIFT_WORK)/fault/6_final.v
	SCAN_FAULT_DATABASE=$(SCAN_SHIFT_BANK_DATABASE) SCAN_FAULT_NETLIST=$(SCAN_SHIFT_WORK)/fault/6_final.v \
	  openroad -exit -no_splash -threads 1 $(SCAN_SHIFT_CASES)/scan_faults.tcl > $(SCAN_SHIFT_WORK)/fault/faults.log 2>&1 \
	  || { cat $(SCAN_SHIFT_WORK)/fault/faults.log; exit 1; }
	$(call scan_expect_failure,$(SCAN_SHIFT) --top sf_bank --netlist $(SCAN_SHIFT_WORK)/fault/6_final.v --work $(SCAN_SHIFT_WORK)/fault/run,fault)
	grep -q "^chain 0 .* PASS" $(SCAN_SHIFT_WORK)/fault.log
	grep -q "^chain 1 .* FAIL: chain ends at flop 700 " $(SCAN_SHIFT_WORK)/fault.log
	grep -q "scan flops are on no chain" $(SCAN_SHIFT_WORK)/fault.log
	grep -q "^chain 2 .* FAIL: .* wrong of" $(SCAN_SHIFT_WORK)/fault.log
	grep -q "^chain 3 .* PASS" $(SCAN_SHIFT_WORK)/fault.log
