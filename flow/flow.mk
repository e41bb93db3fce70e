FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kawarau_mc/base
FLOW_REPORTS = $(FLOW_WORK)/reports
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME)
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp_legal.odb

.PHONY: synth floorplan place ci-place floorplan-check cells-by-unit floorplan-image

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# CI PLACEMENT
ci-place: floorplan
	$(ORFS) 3_3_place_gp
	KMC_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb KMC_LEGAL_ODB=$(FLOW_RESULTS)/3_3_place_gp_legal.odb $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

floorplan-check:
	KMC_ODB=$(PLACED_ODB) openroad -no_init -threads 8 -exit scripts/check_floorplan.tcl

floorplan-image:
	KMC_ODB=$(PLACED_ODB) KMC_IMAGE=$(FLOW_REPORTS)/floorplan.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 8 -exit flow/floorplan_image.tcl

# CELLS BY UNIT
# A second synthesis keeps every module, so that cells can be counted under each instance
# of the top.
cells-by-unit:
	$(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	@mkdir -p $(FLOW_REPORTS)
	KMC_NETLIST=$(FLOW_WORK)/results/asap7/kawarau_mc/hier/1_2_yosys.v \
	  KMC_REPORT=$(FLOW_REPORTS)/cells_by_unit.txt \
	  $(ORFS) FLOW_VARIANT=hier run RUN_SCRIPT=$(CURDIR)/flow/cells_by_unit.tcl RUN_LOG_NAME_STEM=cells_by_unit

# ROUTE AND FINISH
# The router writes a snapshot after every pass (flow/drt_pre.tcl), and only the newest two are
# kept while it runs.
ROUTE = sh flow/snapshots.sh $(FLOW_RESULTS) $(ORFS)

.PHONY: flow post-place post-grt clock-report

flow:
	$(ORFS) grt
	$(ROUTE) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory eco
	$(ORFS) do-finish
	$(ORFS) do-gds

# An existing 3_place.odb and 3_place.sdc in FLOW_WORK go on to the GDS by the do- targets,
# which skip the date checks that would start again from synthesis.
post-place:
	$(ORFS) do-cts do-5_1_grt
	$(ROUTE) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory eco
	$(ORFS) do-finish
	$(ORFS) do-gds

# From an existing 5_1_grt.odb (a global route without overflow, such as p2's): detailed
# route, fill, final report and GDS.
.PHONY: post-grt
post-grt:
	$(ROUTE) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory eco
	$(ORFS) do-finish
	$(ORFS) do-gds

# A detailed route cut short goes on from a complete snapshot, named by ROUTE_FROM
# (drt_iterN.odb in the results folder), and then to the GDS as post-grt does. The route is
# stepped (flow/stepped_route.tcl): one incremental pass and then the router's repair passes,
# for at most KMC_ROUTE_MINUTES when that is set, after which the wires are written. With
# KMC_TRUNK_RULE_AGAIN=1 the snapshot's clock trunks first take the present trunk rule and are
# routed again (flow/trunk_rule.tcl).
.PHONY: route-more
route-more:
	KMC_ROUTE_FROM=$(ROUTE_FROM) $(ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/route_more.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_more
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory eco
	$(ORFS) do-finish
	$(ORFS) do-gds

# CLOCK ROOTS
# Every register's clock root (the clock port, or the gate by its enables) on a database before
# the clock tree, for the ECO and the own check (flow/clock_roots.tcl).
.PHONY: clock-roots
clock-roots:
	@test -f $(KMC_CLOCK_ROOTS_FROM) || { echo "CLOCK ROOTS FAIL: no $(KMC_CLOCK_ROOTS_FROM)"; exit 1; }
	printf 'read_db %s\nsource flow/clock_roots.tcl\n' $(KMC_CLOCK_ROOTS_FROM) > $(KMC_CLOCK_ROOTS).tcl
	KMC_CLOCK_ROOTS_OUT=$(KMC_CLOCK_ROOTS) openroad -no_init -no_splash -threads 1 -exit $(KMC_CLOCK_ROOTS).tcl

# ECO
# The misses left after detailed routing are repaired on the routed database (flow/eco.tcl).
# The router's database is kept as 5_route_routed.odb, every ECO starts again from it, and its
# result takes the name 5_route.odb, from which the stock finishing steps go on. Extraction and
# timing before and after run in sessions of their own (flow/eco_timing.tcl); the extraction
# before is kept while the routed database's checksum is the one it was made from.
# The placed ECO (eco_placed.odb) is kept while its inputs are unchanged, and routed by
# flow/eco_route.tcl, again from it after each DRT-1231 stop. make eco ECO_CLOCK=0 leaves out the
# clock slew repeaters (flow/clock_slew_eco.tcl), and make eco ECO_SKEW=1 puts delay chains on the
# clock of registers that fail setup (flow/eco_skew.tcl); both switches enter the placed
# database's checksum.
ECO_CLOCK ?= 1
ECO_SKEW ?= 0
ECO_PLACE_INPUTS = flow/eco.tcl flow/eco_skew.tcl flow/eco_hold.tcl flow/clock_slew_eco.tcl flow/port_registers.tcl flow/clock_roots.tcl flow/wire_paths.tcl flow/trunk_width.tcl \
  flow/config.mk $(FLOW_RESULTS)/clock_roots.tsv $(FLOW_RESULTS)/eco_before.spef
ECO_ACCESS_NETS = $(FLOW_RESULTS)/eco_access_nets.txt
.PHONY: eco eco-place
eco: eco-place
	@for attempt in 1 2 3 4; do \
	  before=$$(cat $(ECO_ACCESS_NETS) 2>/dev/null | wc -l); \
	  KMC_ECO_ACCESS_NETS=$(abspath $(ECO_ACCESS_NETS)) $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt && exit 0; \
	  after=$$(cat $(ECO_ACCESS_NETS) 2>/dev/null | wc -l); \
	  if [ "$$after" -le "$$before" ]; then echo "ECO FAIL: the route stopped without DRT-1231"; exit 1; fi; \
	  echo "ECO: DRT-1231 in attempt $$attempt, route again with $$after nets named"; \
	done; echo "ECO FAIL: DRT-1231 in four attempts"; exit 1
	$(ECO_AFTER)

# The timing after an ECO, with the checksum of the database that it was extracted from.
define ECO_AFTER
rm -f $(FLOW_RESULTS)/eco_after.sum
KMC_ECO_LABEL=after $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_after
sha256sum < $(FLOW_RESULTS)/5_route.odb | cut -c1-64 > $(FLOW_RESULTS)/eco_after.sum
endef

# NEXT ECO ROUND
# make eco-next ECO_ROUND=N repairs the result of the earlier ECO (5_route.odb) again, with the
# parasitics extracted from its routed wires (eco_after.spef, extracted again unless its checksum
# is that database's). The clock fixes of the first round are done already and are left out
# (KMC_ECO_CLOCK=0). Round N keeps its input as ecoN_from.odb and ecoN_from.spef, its placed
# database as ecoN_placed.odb (kept while its inputs' checksum is unchanged), and is routed as the
# first round is. make eco-next ECO_SKEW=1 puts delay chains on the clock of registers that fail
# setup (flow/eco_skew.tcl); the switch enters the placed database's checksum.
ECO_ROUND ?= 2
ECO_NEXT = $(FLOW_RESULTS)/eco$(ECO_ROUND)
.PHONY: eco-next
eco-next:
	@test -f $(ECO_NEXT)_from.odb && echo "$(ECO_NEXT)_from.odb kept from an earlier start of round $(ECO_ROUND)" || { \
	  sum=$$(sha256sum < $(FLOW_RESULTS)/5_route.odb | cut -c1-64); \
	  if [ "$$(cat $(FLOW_RESULTS)/eco_after.sum 2>/dev/null)" != "$$sum" ]; then \
	    rm -f $(FLOW_RESULTS)/eco_after.sum; \
	    KMC_ECO_LABEL=after $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
	      && echo $$sum > $(FLOW_RESULTS)/eco_after.sum || exit 1; \
	  fi; \
	  cp $(FLOW_RESULTS)/5_route.odb $(ECO_NEXT)_from.odb.tmp && cp $(FLOW_RESULTS)/eco_after.spef $(ECO_NEXT)_from.spef \
	    && mv $(ECO_NEXT)_from.odb.tmp $(ECO_NEXT)_from.odb; }
	@sum=$$( { cat $(ECO_NEXT)_from.odb $(ECO_NEXT)_from.spef flow/eco.tcl flow/eco_skew.tcl flow/eco_hold.tcl flow/config.mk flow/port_check.tcl; \
	  echo "ECO_SKEW=$(ECO_SKEW)"; } | sha256sum | cut -c1-64); \
	if [ -f $(ECO_NEXT)_placed.odb ] && [ "$$(cat $(ECO_NEXT)_placed.sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(ECO_NEXT)_placed.odb was made from these inputs (same checksum); not made again"; \
	else \
	  rm -f $(ECO_NEXT)_placed.sum $(ECO_NEXT)_access_nets.txt; \
	  KMC_ECO_FROM=$(notdir $(ECO_NEXT))_from.odb KMC_ECO_SPEF=$(abspath $(ECO_NEXT))_from.spef KMC_ECO_CLOCK=0 KMC_ECO_SKEW=$(ECO_SKEW) \
	  KMC_ECO_PLACED=$(notdir $(ECO_NEXT))_placed.odb $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$(ECO_ROUND) && \
	  echo $$sum > $(ECO_NEXT)_placed.sum; \
	fi
	@test -f $(ECO_NEXT)_placed.sum || { echo "ECO FAIL: no placed database for round $(ECO_ROUND)"; exit 1; }
	@for attempt in 1 2 3 4; do \
	  before=$$(cat $(ECO_NEXT)_access_nets.txt 2>/dev/null | wc -l); \
	  KMC_ECO_ACCESS_NETS=$(abspath $(ECO_NEXT))_access_nets.txt KMC_ECO_PLACED=$(notdir $(ECO_NEXT))_placed.odb $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco$(ECO_ROUND)_route_$$attempt && exit 0; \
	  after=$$(cat $(ECO_NEXT)_access_nets.txt 2>/dev/null | wc -l); \
	  if [ "$$after" -le "$$before" ]; then echo "ECO FAIL: the route stopped without DRT-1231"; exit 1; fi; \
	  echo "ECO: DRT-1231 in attempt $$attempt, route again with $$after nets named"; \
	done; echo "ECO FAIL: DRT-1231 in four attempts"; exit 1
	$(ECO_AFTER)

eco-place:
	cp -n $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_routed.odb
	cp $(FLOW_RESULTS)/5_route_routed.odb $(FLOW_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory clock-roots KMC_CLOCK_ROOTS_FROM=$(FLOW_RESULTS)/3_place.odb \
	  KMC_CLOCK_ROOTS=$(FLOW_RESULTS)/clock_roots.tsv
	@sum=$$(sha256sum < $(FLOW_RESULTS)/5_route_routed.odb | cut -c1-64); \
	if [ -f $(FLOW_RESULTS)/eco_before.spef ] && [ "$$(cat $(FLOW_RESULTS)/eco_before.sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco_before.spef was extracted from this routed database (same checksum); not extracted again"; \
	else \
	  rm -f $(FLOW_RESULTS)/eco_before.sum; \
	  KMC_ECO_LABEL=before $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
	    && echo $$sum > $(FLOW_RESULTS)/eco_before.sum; \
	fi
	@sum=$$( { cat $(FLOW_RESULTS)/5_route_routed.odb $(ECO_PLACE_INPUTS); echo "ECO_CLOCK=$(ECO_CLOCK) ECO_SKEW=$(ECO_SKEW)"; } | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_RESULTS)/eco_placed.odb ] && [ "$$(cat $(FLOW_RESULTS)/eco_placed.sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco_placed.odb was made from these inputs (same checksum); not made again"; \
	else \
	  rm -f $(FLOW_RESULTS)/eco_placed.sum $(ECO_ACCESS_NETS); \
	  KMC_CLOCK_ROOTS_REF=$(abspath $(FLOW_RESULTS)/clock_roots.tsv) KMC_ECO_CLOCK=$(ECO_CLOCK) KMC_ECO_SKEW=$(ECO_SKEW) $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  echo $$sum > $(FLOW_RESULTS)/eco_placed.sum; \
	fi
	@test -f $(FLOW_RESULTS)/eco_placed.sum || { echo "ECO FAIL: no placed ECO database"; exit 1; }

# FIRST PASS WITH OVERFLOW
# From an existing 4_cts.odb: global route with the overflow allowed, two router passes and no
# antenna repair after them, as in run n1. The stock global-route stage stops while overflow
# remains (runs/route_r.rst).
.PHONY: first-pass
first-pass:
	KMC_GRT_ITERATIONS=10 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_congested.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_congested
	$(ROUTE) DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
