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
# Every register of the RTL stays in the netlist as it is written, so that sign-off's rtl check
# can pair it: no flop is moved into a table's read port (flow/synth.tcl), and none is merged
# or removed (flow/synth_keep.tcl).
export SYNTH_ARGS = -noabc -nordff
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
# Each module is mapped on its own. Mapped flat, the speed script lets every path grow to the
# delay of the deepest one, which turned the pyramid's and the schedule's adders into ripple
# chains (runs/placement_pipelined.rst).
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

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
# The band pairs face each other across a channel that holds both macros' pins. At 10.2 um its
# tracks could not carry them out, and global routing overflowed over the northern pairs
# (runs/route_r.rst), so the channels take the room that was free east of the grid flow.
export KMC_BAND_CHANNEL = 20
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
# Global placement sees each band channel at this density at most (percent), so that the
# channel keeps its room for the collars and hold buffers (flow/gp_pre.tcl). The blockages
# are removed before legalization, and the chains are stitched then (flow/gp_post.tcl).
export PRE_GLOBAL_PLACE_TCL = flow/gp_pre.tcl
export KMC_BAND_CHANNEL_DENSITY = 30
# Above the southern row's channels and below the northern row's, the channel's nets fan out
# into the core: global placement sees a band KMC_BAND_MOUTH um deep and reaching
# KMC_BAND_MOUTH_SIDE um beyond the channel on each side at this density at most (percent).
# Set from the violation map of q3p's router pass 1 (runs/closure_q3.rst); 0 um turns it off.
# Tried once in global placement (q4m, 40 um, 20 um, 40%): 2,100,762 um of HPWL before
# legalization against q3p's 1,873,443, since the capped mouths lie in the densest part of the
# core and push about an eighth of the cell area away from the SRAM pins. Off until a milder
# cap is judged at global route.
export KMC_BAND_MOUTH = 0
export KMC_BAND_MOUTH_SIDE = 20
export KMC_BAND_MOUTH_DENSITY = 40
export POST_GLOBAL_PLACE_TCL = flow/gp_post.tcl
# The stitch buffers the scan ports with the master that the placer gives the other ports.
export KMC_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl
# 447 passes met setup on the pipelined placement (runs/placement_pipelined.rst).
export KMC_PLACE_REPAIR_PASSES = 700
export PLACE_DENSITY = 0.60
# Every cell is padded by one site on each side in global and detailed placement, so that the
# router finds room to reach the pins. q2e's router spent four passes and about 5.5 hours on
# local violations while its global route used 20% of the tracks, with the cells packed to the
# 0.60 target in the middle of the core. From the same synthesis, q3 (no padding) and q3p (this
# padding) after the clock stage: setup -58.3 against -27.2 ps, 8,256 against 7,259 hold cells,
# 47 against 16 port registers outside 35 ps (worst +66.5 against +40.2), spread 193.8 against
# 139.0 ps at SS; on global routes -27.1 against -35.7 ps after setup repair, 458 against
# 1,441 more hold cells (about 8,700 in all for both) and 9.5% more wire (runs/closure_q3.rst).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# A tree of BUFx12 from the north pin. The SRAMs are left out of it and get a clock buffer
# each on the register tree afterwards (flow/cts_pre.tcl, flow/cts_post.tcl), where timing is
# repaired once the port budgets follow the tree.
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clock-pin slew (ps) and leaf buffer load (fF) that the tree is characterized to
# (flow/cts_pre.tcl).
export KMC_CLOCK_SLEW = 60
export KMC_CLOCK_LEAF_CAP = 50
# Clock gates with more registers than this are cloned by location before the tree
# (flow/clock_gate_split.tcl), and every split gate gets this master.
export KMC_GATE_SINKS = 16
export KMC_GATE_MASTER = ICGx2_ASAP7_75t_L
# Each SRAM clock pin is clocked this much (ps, slow corner) ahead of the register leaves within
# the reach (um) around it, as the plan asks (flow/macro_clock.tcl).
export KMC_MACRO_CLOCK_EARLY = 40
export KMC_MACRO_CLOCK_REACH = 40
# After setup repair each SRAM's offset is taken down, towards 0 ps, where its input slack at
# the slow corner is under this goal (ps), as far as its output slack allows
# (flow/macro_clock.tcl).
export KMC_MACRO_SLACK_GOAL = 45
# Registers on port paths clocked further than this (ps, slow corner) from the mean register
# arrival are moved to a nearer tree net (flow/port_clock.tcl).
export KMC_PORT_CLOCK_WINDOW = 35
# Only register leaves whose nearest pin is this close (um) are taken, so that no long wire
# slows their clock edge.
export KMC_PORT_CLOCK_REACH = 30
export SKIP_CTS_REPAIR_TIMING = 1
# Useful skew after setup repair moves registers that fail setup and are clocked early to a
# later leaf (flow/useful_skew.tcl). Tried on q3's clock-stage database, not in a round: 15 of
# 42 moves were kept and the setup TNS went from -3.08 to -2.99 ns with the worst unchanged,
# since a move off the launching register's leaf loses the common clock path and hold drops by
# more than the shift (runs/closure_q3.rst). Off.
export KMC_USEFUL_SKEW = 0
export KMC_SKEW_MARGIN = 5
export KMC_SKEW_REACH = 30

# Setup repair after the tree. On the pipelined placement it took the worst slack from
# -179 to -54 ps in 700 passes (runs/placement_pipelined.rst).
export KMC_REPAIR_SETUP = 1
export TNS_END_PERCENT = 5

# Hold is repaired on placement estimates, 15 ps beyond the SDC, so that the routed tree's
# shift in arrivals and the fakeram pins' 50 ps hold times are still met after extraction.
# The margin is checked again on global routes (flow/grt_post.tcl).
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
# The stock repair on global routes (slew, setup over TNS_END_PERCENT of the failing endpoints,
# hold) runs again: with the band channels capped, global routing ends without overflow and
# 226 endpoints fail there, and the repair took setup from -65.0 to -26.9 ps (p2,
# runs/route_r.rst). The post-route hook then checks hold with its margin once more.
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl
# Buffers that each repair on global routes may add, in percent of the instances (flow/grt_pre.tcl).
export KMC_GRT_REPAIR_BUFFER_PERCENT = 0.5
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = flow/drt_pre.tcl
# The router stops after 30 iterations, so that a run that does not converge still leaves a
# database whose remaining violations can be read and repaired.
export DETAILED_ROUTE_END_ITERATION = 30
# The router writes its violation report after every pass, not every fifth, so that the kinds
# and places of what is left can be read from any pass at which a run stops (q2e's were never
# seen). The arguments are otherwise the stock stage's.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1

# ECO
# The misses left after detailed routing are repaired on the routed database with extracted
# parasitics (flow/eco.tcl). The margins are in ps.
export KMC_ECO_SETUP_MARGIN = 5
export KMC_ECO_HOLD_MARGIN = 5
export KMC_ECO_SLEW_MARGIN = 10
# Clock slew repair by repeaters (flow/clock_slew_eco.tcl): the target in ps at the clock
# loads, the reach in um of a driver before a repeater, the size in um of a group of loads
# behind one repeater, and the repeater (the tree's buffer).
export KMC_ECO_CLOCK_SLEW_TARGET = 55
export KMC_ECO_CLOCK_REACH = 40
export KMC_ECO_CLOCK_GROUP = 20
export KMC_ECO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# Useful skew by delay chains (flow/eco_skew.tcl): the margin in ps kept on the need, the
# launched paths and the hold checks, the chain's buffer, its most stages and the delay in ps
# expected of a stage before one is read back (BUFx2 at SS added 26 to 38 ps on s2's global
# route).
export KMC_ECO_SKEW_MARGIN = 5
export KMC_ECO_SKEW_BUFFER = BUFx2_ASAP7_75t_R
export KMC_ECO_SKEW_STAGES = 6
export KMC_ECO_SKEW_STEP = 35
# Delay buffers ahead of register data pins that fail hold (flow/eco_hold.tcl).
export KMC_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export KMC_ECO_HOLD_STAGES = 4

# FINISHING
# The platform ships no metal fill rules and its deck has no density rule, so USE_FILL stays
# off. Every row gets filler cells.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = flow/final_post.tcl
