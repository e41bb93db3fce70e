# Run from the project's root: make -f tests/cases/rtl_const/Makefile [CONST_RUN=NAME]
# [CONST_SYNTH_REV=REV] [CONST_TOML=FILE]
# CONST_SYNTH_REV synthesizes with flow/synth.tcl as it was at that revision (b510944 for q3p).
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
CONST_CASE = tests/cases/rtl_const
CONST_RUN ?= block
CONST_WORK ?= build/rtl_const/$(CONST_RUN)
CONST_TOML ?= $(CONST_CASE)/rtl_const.toml
CONST_OUT ?= $(CONST_WORK)/$(basename $(notdir $(CONST_TOML)))
CONST_SYNTH_REV ?=

.PHONY: rtl-const rtl-const-check
rtl-const:
	rm -rf $(CONST_WORK)
	mkdir -p $(CONST_WORK)
	$(if $(CONST_SYNTH_REV),git show $(CONST_SYNTH_REV):flow/synth.tcl > $(CONST_WORK)/synth.tcl)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONST_CASE)/config.mk \
	  WORK_HOME=$(CONST_WORK)/flow FLOW_HOME=$(FLOW_HOME) \
	  $(if $(CONST_SYNTH_REV),SYNTH_SCRIPT=$(CONST_WORK)/synth.tcl) floorplan
	$(MAKE) --no-print-directory -f $(CONST_CASE)/Makefile rtl-const-check

rtl-const-check:
	$(SIGNOFF) run $(CONST_TOML) -D work=$(CONST_WORK)/flow --only rtl -j 1 --out $(CONST_OUT) -v
