# OWN CHECKS
# Targets that signoff does not measure, run on the final database unless KMC_ODB names
# another. KMC_SPEF is read where given; otherwise parasitics come from the routing.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KMC_ODB ?= build/flow/results/asap7/kawarau_mc/base/6_final.odb
KMC_SPEF ?=
KMC_FUNC_SDC ?= constraints/kawarau_mc_func.sdc
CHECK_THREADS ?= 3
CHECK_WORK ?= build/checks

.PHONY: own-checks macro-slack clock-slew clock-roots-check wire-check slvt-share layout-check xsim check-odb

own-checks:
	@status=0; \
	for check in macro-slack clock-slew clock-roots-check wire-check slvt-share layout-check xsim; do \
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

# The slew limit is the flow SDC's set_max_transition -clock_path. Each corner is a session of
# its own, with that corner's Liberty alone, and all three modes are read in it. The final SPEF
# is required, since the clock nets must be measured with their extracted wires.
KMC_MODE_SDCS ?= constraints/kawarau_mc_func.sdc constraints/kawarau_mc_shift.sdc \
  constraints/kawarau_mc_mbist.sdc
CLOCK_SLEW_SPEF ?= $(if $(KMC_SPEF),$(KMC_SPEF),$(dir $(KMC_ODB))6_final.spef)
CLOCK_SLEW_CORNERS ?= SS TT FF

clock-slew: check-odb
	@status=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	    WORK_HOME=$(CHECK_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=1 \
	    KMC_ODB=$(abspath $(KMC_ODB)) KMC_SPEF=$(abspath $(CLOCK_SLEW_SPEF)) \
	    KMC_MODE_SDCS="$(KMC_MODE_SDCS)" KMC_CLOCK_CORNER=$$corner \
	    run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$$corner \
	    || status=1; \
	done; \
	exit $$status

# Every register keeps the clock root that it had on the placed database (flow/clock_roots.tcl).
KMC_PLACED_ODB ?= $(dir $(KMC_ODB))3_place.odb
clock-roots-check: check-odb
	@mkdir -p $(CHECK_WORK)
	$(MAKE) --no-print-directory clock-roots KMC_CLOCK_ROOTS_FROM=$(KMC_PLACED_ODB) \
	  KMC_CLOCK_ROOTS=$(CHECK_WORK)/clock_roots.tsv
	printf 'read_db %s\nsource flow/clock_roots.tcl\nif {[llength $$::kmc_clock_roots_changed]} {puts "CLOCK ROOTS CHECK FAILED"; exit 1}\nputs "CLOCK ROOTS CHECK PASSED"\n' \
	  $(KMC_ODB) > $(CHECK_WORK)/clock_roots_check.tcl
	KMC_CLOCK_ROOTS_REF=$(CHECK_WORK)/clock_roots.tsv openroad -no_init -no_splash -threads 1 -exit \
	  $(CHECK_WORK)/clock_roots_check.tcl

# No net's wire may hold a path whose second end is gone (flow/wire_paths.tcl).
wire-check: check-odb
	KMC_ODB=$(KMC_ODB) openroad -no_init -no_splash -threads 1 -exit flow/wire_check.tcl

slvt-share: check-odb
	KMC_ODB=$(KMC_ODB) openroad -no_init -no_splash -threads 1 -exit scripts/check_slvt.tcl

layout-check: check-odb
	KMC_LAYOUT=final KMC_ODB=$(KMC_ODB) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	  scripts/check_floorplan.tcl

# Each case gets its own output folder. clamps drives the flows to the clamps.
XSIM_CASES ?= smallest clamps
XSIM_WORK ?= build/xsim
xsim:
	@status=0; \
	for name in $(XSIM_CASES); do \
	  echo "== xsim $$name"; \
	  XSIM_CASE=tests/cases/$$name/input.hex XSIM_OUT=$(XSIM_WORK)/$$name bash tests/xsim/run_xsim.sh \
	    || { echo "FAIL xsim on $$name"; status=1; }; \
	done; \
	exit $$status

# ROUTER REPORT SUMMARY
# scripts/drc_summary.py reads a router violation report by kind, layer and place. Its test
# reads a good case and must refuse a case with an unparsed line.
.PHONY: drc-summary drc-summary-test
DRC_REPORT ?= $(FLOW_REPORTS)/5_route_drc.rpt
drc-summary:
	python3 scripts/drc_summary.py $(DRC_REPORT)

drc-summary-test:
	python3 scripts/drc_summary.py tests/cases/drc_summary/good.rpt > /dev/null
	if python3 scripts/drc_summary.py tests/cases/drc_summary/bad.rpt 2> /dev/null; then \
	  echo "drc_summary read a report with an unparsed line"; exit 1; fi
	@echo "drc_summary test passed"
