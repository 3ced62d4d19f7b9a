RC_WORK := build/rc

# wire delay of every load at global route and from the final extraction, compared net by net
RC_BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sf_bank/config.mk \
  WORK_HOME=build/sf_bank NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/wire_delays.tcl
RC_TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sf_top/config.mk \
  WORK_HOME=$(CURDIR)/build/sf_top NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/wire_delays.tcl

.PHONY: rc-bank-delays check-rc-bank check-rc-top check-rc-fault

rc-bank-delays:
	mkdir -p $(RC_WORK)
	$(RC_BANK_FLOW) RUN_LOG_NAME_STEM=wire_global WIRE_SOURCE=global WIRE_DELAY_FILE=$(CURDIR)/$(RC_WORK)/bank_global.txt
	$(RC_BANK_FLOW) RUN_LOG_NAME_STEM=wire_extracted WIRE_SOURCE=spef WIRE_DELAY_FILE=$(CURDIR)/$(RC_WORK)/bank_extracted.txt

check-rc-bank: rc-bank-delays
	python3 scripts/wire_correlation.py --global-route $(RC_WORK)/bank_global.txt \
	  --extracted $(RC_WORK)/bank_extracted.txt --report $(RC_WORK)/bank_correlation.txt

check-rc-top:
	mkdir -p $(RC_WORK)
	$(RC_TOP_FLOW) RUN_LOG_NAME_STEM=wire_global WIRE_SOURCE=global WIRE_DELAY_FILE=$(CURDIR)/$(RC_WORK)/top_global.txt
	$(RC_TOP_FLOW) RUN_LOG_NAME_STEM=wire_extracted WIRE_SOURCE=spef WIRE_DELAY_FILE=$(CURDIR)/$(RC_WORK)/top_extracted.txt
	python3 scripts/wire_correlation.py --global-route $(RC_WORK)/top_global.txt \
	  --extracted $(RC_WORK)/top_extracted.txt --report $(RC_WORK)/top_correlation.txt

# the extraction against itself passes, and against itself a fifth slower fails
check-rc-fault: rc-bank-delays
	python3 scripts/wire_correlation.py --global-route $(RC_WORK)/bank_extracted.txt \
	  --extracted $(RC_WORK)/bank_extracted.txt --report $(RC_WORK)/fault_same.txt
	python3 scripts/wire_correlation.py --global-route $(RC_WORK)/bank_extracted.txt --scale-global 1.2 \
	  --extracted $(RC_WORK)/bank_extracted.txt --report $(RC_WORK)/fault_slow.txt > $(RC_WORK)/fault_slow.log 2>&1; \
	  test $$? = 1 && grep -q "WIRE CORRELATION FAIL" $(RC_WORK)/fault_slow.log
