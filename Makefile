# Kawarau-MC block build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/kawarau_mc.toml

.PHONY: all cases cases-check model-test unit engines bench early ci signoff clean

all: bench

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) tests/model/test_model.py

# UNIT BENCHES
unit:
	@status=0; for script in tests/unit/*/run*.sh; do echo "== $$script"; bash $$script || status=1; done; exit $$status

# SECOND ENGINE
# The bench at ENGINES = 2 on a copy of the RTL, since sign-off builds only the committed count.
engines:
	bash tests/engines/run_engines.sh

# SIGN-OFF
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

include flow/flow.mk
include flow/scan.mk
include flow/handoff.mk
include scripts/checks.mk

early: ci-place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

ci: cases-check model-test unit xsim engines drc-summary-test
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-place
	$(MAKE) floorplan-check
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

# The project's own checks cover what signoff does not measure.
signoff: flow
	$(MAKE) handoff
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) own-checks scan-shift

# SIGN-OFF BY GROUPS
# While closing, sign-off runs by groups in parallel processes, each with its own --out, on the
# final database of SO_FLOW; a group's verdict is SIGNOFF PARTIAL, so this is no sign-off. The
# whole run (make signoff, or signoff run with --record) stays the sign-off. Two groups run at a
# time, at 7 cores together, in three waves.
SO_FLOW ?= build/flow
SO_OUT ?= build/so_groups
SO_WAVES = timing:4+placement,macros,grid,routing,antenna:3 logic:3+decks:4 gatesim,power,ir:4

.PHONY: signoff-groups
signoff-groups:
	@test -f $(SO_FLOW)/results/asap7/kawarau_mc/base/6_final.odb || \
	  { echo "SIGNOFF GROUPS FAIL: no 6_final.odb in $(SO_FLOW)"; exit 1; }
	@mkdir -p $(SO_OUT); status=0; \
	for wave in $(SO_WAVES); do \
	  pids=; \
	  for group in $${wave//+/ }; do \
	    only=$${group%:*}; cores=$${group##*:}; name=$${only//,/_}; \
	    echo "== signoff --only $$only -j $$cores"; \
	    $(SIGNOFF) run $(CONFIG) -D flow=$(SO_FLOW) --only $$only -j $$cores \
	      --out $(SO_OUT)/$$name > $(SO_OUT)/$$name.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for log in $(SO_OUT)/*.log; do echo "$$log: $$(tail -n 1 $$log)"; done; \
	exit $$status

clean:
	rm -rf build/*
