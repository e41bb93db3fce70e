# OWN CHECKS
# Targets that signoff does not measure, run on the final database unless KMC_ODB names
# another. KMC_SPEF is read where given; otherwise parasitics come from the routing.
FLOW_HOME ?= /opt/orfs/flow
KMC_ODB ?= build/flow/results/asap7/kawarau_mc/base/6_final.odb
KMC_SPEF ?=
KMC_FUNC_SDC ?= constraints/kawarau_mc_func.sdc
CHECK_THREADS ?= 3
CHECK_WORK ?= build/checks

.PHONY: own-checks macro-slack slvt-share layout-check xsim check-odb

own-checks:
	@status=0; \
	for check in macro-slack slvt-share layout-check xsim; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS FAILED"; else echo "OWN CHECKS PASSED"; fi; \
	exit $$status

check-odb:
	@test -f "$(KMC_ODB)" || { echo "FAIL no database at $(KMC_ODB)"; exit 1; }
	@test -z "$(KMC_SPEF)" || test -f "$(KMC_SPEF)" || { echo "FAIL no SPEF at $(KMC_SPEF)"; exit 1; }

# The platform's libraries are read through the flow, at the slow and fast corners.
macro-slack: check-odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(CHECK_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CHECK_THREADS) \
	  KMC_ODB=$(abspath $(KMC_ODB)) KMC_SPEF=$(if $(KMC_SPEF),$(abspath $(KMC_SPEF))) \
	  KMC_FUNC_SDC=$(KMC_FUNC_SDC) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/check_macro_slack.tcl RUN_LOG_NAME_STEM=macro_slack

slvt-share: check-odb
	KMC_ODB=$(KMC_ODB) openroad -no_init -no_splash -threads 1 -exit scripts/check_slvt.tcl

layout-check: check-odb
	KMC_LAYOUT=final KMC_ODB=$(KMC_ODB) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	  scripts/check_floorplan.tcl

xsim:
	bash tests/xsim/run_xsim.sh
