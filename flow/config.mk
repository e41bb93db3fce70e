# DESIGN
export DESIGN_NAME = kawarau_mc
export DESIGN_NICKNAME = kawarau_mc
export PLATFORM = asap7
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

KMC_RTL ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(KMC_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/kawarau_mc_flow.sdc
export KMC_FLOW_SDC = constraints/kawarau_mc_flow.sdc

KMC_MACROS = fakeram7_256x256 fakeram7_2048x39 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(KMC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(KMC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the mapper for the
# critical cones and is counted against its share of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# DFFHQx4 has no scan twin, and the platform's own list would replace this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
export KMC_UTILIZATION = 0.52
export KMC_ASPECT = 1.3
export KMC_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export KMC_PIN_ORDER = flow/kawarau_mc.pins
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

export KMC_BAND_WEST = 100
export KMC_BAND_CHANNEL = 10.2
export KMC_LEVEL_WEST = 0
export KMC_LEVEL_CHANNEL = 7
export KMC_GRID_CHANNEL = 7.6
export KMC_GRID_GAP = 2
export KMC_EAST_STRIP = 20
export KMC_KEEPOUT = 25
export KMC_KEEPOUT_HALO = 2
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_RESIZE_TCL = flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = flow/global_connect.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
