SCAN_WORK ?= build/scan
SCAN_REPORTS = $(FLOW_REPORTS)/asap7/kawarau_mc/base
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(SCAN_REPORTS)/scan_chains.tsv
SCAN_NETLIST = $(SCAN_WORK)/kawarau_mc_scan.v
SCAN_THREADS ?= 3

.PHONY: scan-stitch scan-netlist scan-shift

# STITCH A FINISHED GLOBAL PLACEMENT
# The flow stitches in its POST_GLOBAL_PLACE_TCL hook. This target runs the same hook on a
# 3_3_place_gp.odb placed without it and writes 3_3_place_gp_scan.odb beside it.
scan-stitch:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_stitch_run.tcl RUN_LOG_NAME_STEM=scan_stitch \
	  POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/scan_stitch.tcl NUM_CORES=$(SCAN_THREADS)

# SHIFT SIMULATION
# Any stitched database will do (SCAN_ODB). The final one is the default.
scan-netlist:
	@mkdir -p $(SCAN_WORK)
	KMC_ODB=$(SCAN_ODB) KMC_NETLIST=$(SCAN_NETLIST) openroad -no_init -threads 1 -exit scripts/scan_netlist.tcl

scan-shift: scan-netlist
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_WORK) \
	  --threads $(SCAN_THREADS)
