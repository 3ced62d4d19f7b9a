# Every result is rebuilt from the committed files into build/.
SHELL := /bin/bash
export TMPDIR := /tmp

NUM_CORES ?= 6
SIGNOFF_CORES ?= 4

.PHONY: all signoff ci-install bench ci-bench-top ci-bench-bank mutants mutants-bank mutants-top model-test clean

all: bank-place top-place

# Both levels to GDS, ECO included, sign-off at each level and the project's own target checks. With -k
# every check runs and each failure is listed, since the failures of this run are the next work.
SIGNOFF_TARGETS := bank-signoff top-signoff top-place-report bank-stages check-margins check-margins-fault own-checks check-scan-bank check-scan-top check-scan-fault timing-checks \
  check-rc-bank check-rc-top check-rc-fault model

signoff:
	$(MAKE) -k $(SIGNOFF_TARGETS)

include $(wildcard flow/common/eco_route.mk flow/tech.mk flow/bank.mk flow/top.mk model/model.mk scripts/checks.mk scripts/scan.mk scripts/timing.mk scripts/rc.mk)

# tools the checks need beyond the machine's image
ci-install:
	python3 -c "import pytest" 2>/dev/null || python3 -m pip install --quiet pytest

# bench on the RTL, at both levels
ci-bench-top:
	signoff run signoff/sf_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/sf_top.bench

ci-bench-bank:
	signoff run signoff/sf_bank.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/sf_bank.bench

bench: ci-bench-top ci-bench-bank

mutants: mutants-bank mutants-top

mutants-bank:
	signoff run signoff/sf_bank.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/sf_bank.mutants

mutants-top:
	signoff run signoff/sf_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/sf_top.mutants

model-test:
	python3 -m pytest -q model/tests

clean:
	rm -rf build/*
