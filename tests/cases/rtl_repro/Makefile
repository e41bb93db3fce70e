# Run from the project's root: make -f tests/cases/rtl_repro/Makefile [STOCK=1]
# STOCK=1 synthesizes with the stock script, without -nordff and without keeping the flops.
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
REPRO = tests/cases/rtl_repro
REPRO_WORK ?= build/rtl_repro/$(if $(STOCK),stock,block)
STOCK_ARGS = $(if $(STOCK),SYNTH_SCRIPT=$(FLOW_HOME)/scripts/synth.tcl SYNTH_ARGS=-noabc SYNTH_CANONICALIZE_TCL=)

.PHONY: rtl-repro
rtl-repro:
	rm -rf $(REPRO_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(REPRO)/config.mk \
	  WORK_HOME=$(REPRO_WORK)/flow FLOW_HOME=$(FLOW_HOME) $(STOCK_ARGS) floorplan
	$(SIGNOFF) run $(REPRO)/rtl_repro.toml -D work=$(REPRO_WORK)/flow -D database=2_floorplan.odb \
	  --only rtl --out $(REPRO_WORK)/signoff -v
