# HAND-OFF VIEWS
# Every view is built from the final database of FLOW_WORK (or HANDOFF_ODB and HANDOFF_GDS) into
# HANDOFF. Each OpenROAD run takes one thread, and each timing view one corner or one mode.
HANDOFF ?= build/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_SOURCE ?= the final database of $(FLOW_WORK)
HANDOFF_PIN_ORDER ?= flow/kawarau_mc.pins
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift mbist
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(HANDOFF)/work FLOW_HOME=$(FLOW_HOME) NUM_CORES=1 \
	KMC_ODB=$(abspath $(HANDOFF_ODB)) KMC_HANDOFF=$(abspath $(HANDOFF))
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_SPEF = $(HANDOFF)/kawarau_mc_ss.spef
HANDOFF_TIMING_ODB = $(HANDOFF)/work/kawarau_mc_timing.odb

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/kawarau_mc,.gds .v _pg.v .lef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff pin-order bist-map handoff-docs views

handoff: $(HANDOFF_VIEWS) pin-order bist-map
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "HANDOFF: views, pin order and BIST map in $(HANDOFF), checksums in $(HANDOFF)/SHA256SUMS"

$(HANDOFF_ODB) $(HANDOFF_GDS):
	@echo "HANDOFF FAIL: no $@; make flow builds it"
	@exit 1

# LAYOUT
# The flow's GDS holds the filler cells. The platform has no metal fill rules (flow/config.mk).
$(HANDOFF)/kawarau_mc.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kawarau_mc.v $(HANDOFF)/kawarau_mc_pg.v $(HANDOFF)/kawarau_mc.lef &: $(HANDOFF_ODB) flow/handoff_layout.tcl
	@mkdir -p $(HANDOFF)/work
	$(HANDOFF_RUN) run RUN_SCRIPT=$(CURDIR)/flow/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout

# The timing views are written from the logical netlist linked alone, since the routed database
# with its fill takes about 0.8 GB more in every timing run.
$(HANDOFF_TIMING_ODB): $(HANDOFF)/kawarau_mc.v flow/handoff_link.tcl
	$(HANDOFF_RUN) run RUN_SCRIPT=$(CURDIR)/flow/handoff_link.tcl RUN_LOG_NAME_STEM=handoff_link

# PARASITICS
# One extraction serves every corner (flow/handoff_extract.tcl), and each corner's name links to it.
$(HANDOFF_SPEF): $(HANDOFF_ODB) flow/handoff_extract.tcl
	@mkdir -p $(HANDOFF)/work
	$(HANDOFF_RUN) KMC_SPEF=$(abspath $@) run RUN_SCRIPT=$(CURDIR)/flow/handoff_extract.tcl \
	  RUN_LOG_NAME_STEM=handoff_extract

$(filter-out $(HANDOFF_SPEF),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kawarau_mc_$(corner).spef)): $(HANDOFF_SPEF)
	ln -f $< $@

# TIMING VIEWS
$(HANDOFF)/kawarau_mc_%.lib: $(HANDOFF)/kawarau_mc_%.spef $(HANDOFF_TIMING_ODB) $(HANDOFF)/kawarau_mc.lef \
		constraints/kawarau_mc_func.sdc flow/handoff.tcl
	$(HANDOFF_RUN) KMC_CORNER=$* KMC_SPEF=$(abspath $<) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
	  RUN_LOG_NAME_STEM=handoff_$*

$(HANDOFF)/kawarau_mc_%.sdc: constraints/kawarau_mc_%.sdc $(HANDOFF_SPEF) $(HANDOFF_TIMING_ODB) flow/handoff_sdc.tcl
	$(HANDOFF_RUN) KMC_MODE=$* KMC_SPEF=$(abspath $(HANDOFF_SPEF)) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_$*

# PIN ORDER AND BIST MAP
# Both are read from the database on every run, and the pin order is checked against the team's
# order (HANDOFF_PIN_ORDER).
pin-order: $(HANDOFF_ODB)
	@mkdir -p $(HANDOFF)
	KMC_ODB=$(HANDOFF_ODB) KMC_PIN_ORDER=$(HANDOFF_PIN_ORDER) KMC_PINS_CSV=$(HANDOFF)/pins.csv \
	  KMC_SOURCE="$(HANDOFF_SOURCE)" $(HANDOFF_OPENROAD) scripts/pin_order.tcl

bist-map: $(HANDOFF_ODB)
	@mkdir -p $(HANDOFF)
	KMC_ODB=$(HANDOFF_ODB) KMC_SCAN_CHAINS=$(HANDOFF)/scan_chains.csv KMC_CHAIN_ORDER=$(HANDOFF)/scan_chain_order.csv \
	  KMC_SOURCE="$(HANDOFF_SOURCE)" $(HANDOFF_OPENROAD) scripts/scan_chains.tcl
	KMC_ODB=$(HANDOFF_ODB) KMC_RTL=rtl KMC_CHAIN_ORDER=$(HANDOFF)/scan_chain_order.csv \
	  KMC_BIST_MAP=$(HANDOFF)/bist_map.csv KMC_SOURCE="$(HANDOFF_SOURCE)" $(HANDOFF_OPENROAD) scripts/bist_map.tcl

# COMMITTED COPIES
# The tables in doc/ and the abstracts in views/ are copies of a hand-off build, renewed by
# hand once the database they come from changes. Sign-off compares them with the build.
handoff-docs: pin-order bist-map
	cp $(HANDOFF)/pins.csv $(HANDOFF)/scan_chains.csv $(HANDOFF)/bist_map.csv doc/
	tclsh scripts/doc_tables.tcl doc/integration.rst

views: $(HANDOFF)/kawarau_mc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kawarau_mc_$(corner).lib)
	@mkdir -p views
	cp $^ views/
