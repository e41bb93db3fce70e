# DESIGN
export DESIGN_NAME = rtl_const
export DESIGN_NICKNAME = rtl_const
export PLATFORM = asap7
export NUM_CORES = 1
export SKIP_REPORT_METRICS = 1

CONST_CASE = tests/cases/rtl_const
export VERILOG_FILES = $(CONST_CASE)/rtl_const.sv $(CONST_CASE)/rtl_const_retire.sv rtl/kmc_clock_gate.sv
export SDC_FILE = $(CONST_CASE)/rtl_const.sdc

# SYNTHESIS
# The block's own settings (flow/config.mk), so that the small case is mapped as the block is.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nordff
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# Only the block's scan swap is taken over, so that the check sees scan flops as in the block.
export CORE_UTILIZATION = 20
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
