# Kawarau-MC

Kawarau-MC is the motion-artifact corrector of a phone indirect time-of-flight
depth processor. It takes the four subframes of every pixel (0 and 90 degree
captures at two modulation frequencies), estimates by pyramidal Lucas-Kanade
how far three of them moved against the second one, resamples their taps to
undo that motion, and gives phase, amplitude and a motion flag for both
frequencies. It is one flat ASAP7 block at 1.0 GHz with 22 SRAM macros, memory
BIST and scan.

![placed floorplan](runs/placed.png)

The block is **not signed off**. The RTL and its testbench pass, the flow
places the full design with its scan chains stitched, and the clock tree and
global route have been tried on an earlier placement. The figures below come
from commit ff3e648 (bench and mutants) and from the placements h1 and h2 of
the same RTL (h2 with the chain stitch of 85ee57f); the picture is h1.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput, engine cycles per 1,000 pixels | at most 6,000 | 5,723 (ENGINES = 1) | bench workload run, ff3e648 |
| memory test length | at most 30,000 cycles | 20,487 from request | bench mbist run, ff3e648 |
| cells | about 50,000 (locked plan 100,000, bar 150,000) | 194,943 synthesized module by module, 169,534 flat | runs/placement_pipelined.rst |
| SLVT share | at most 28% | 15.3% of placed cells | scripts/check_slvt.tcl on h1 |
| placed setup slack at SS | no worse than -50 ps | +0.08 ps after the flow's repair, -175 ps before it | h2, runs/placement_pipelined.rst |
| setup slack into and out of macros | at least 30 ps | 101.9 ps in, 148.0 ps out (placement estimate) | scripts/check_macro_slack.tcl on h1 |
| bench and mutants | all runs pass in 40 s, 85% and 70% caught | 10 of 10 runs in 32.4 s (up to 46 s under load), 29 of 30 and 17 of 20 | signoff --only design,bench,mutants, ff3e648 |
| coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | signoff --only coverage on ebf4c0e (not rerun since) |
| four-state run, control outputs after reset | none unknown | none unknown, traffic flows | tests/xsim, ac83871 |
| scan | 16 chains within 5% | 16 chains of 1,697 and 1,698 flops | scripts/check_floorplan.tcl on h1 |
| clock tree, routing, DRC, LVS, IR drop, hold | signoff | clock tree and global route tried on c8d4af6 only, no detailed route | runs/route_e1.rst |

## What is closed and what is open

Closed at this commit:
- the specification (doc/plan.rst), interface (doc/interface.rst), memory
  BIST (doc/mbist.rst), integration notes with the scan chains and the BIST
  map (doc/integration.rst) and the review table (doc/design_review.rst);
- the bit-exact reference model (model/) and the generated cases
  (tests/cases/);
- the whole RTL (rtl/), pipelined unit by unit, with the macro models
  (sim/), unit benches (tests/unit/), the top-level testbench (tb/), the
  four-state run (tests/xsim/) and the scan shift simulation (tests/scan/);
- placed timing: the full design meets setup at SS after placement and the
  flow's repair, with ideal clocks (runs/placement_pipelined.rst);
- the flow hooks through placement, with scan chains stitched by location
  after global placement, and the scripts for the clock tree, routing, the
  final reports, the hand-off views and `make signoff`.

Open:
- The block is about 3.9 times the 50,000-cell target and over the locked
  size bar (signoff/pending).
- The clock tree gives 710 ps of insertion and 190 ps of skew, puts the 347
  clock gates on a tree of their own clocked about 400 ps early, and needs
  23,000 hold buffers. Global routing overflows on M4 and M6 over the
  northern band macros (runs/route_e1.rst). No detailed route, GDS,
  hand-off view or whole sign-off run exists yet, and `make flow`, `make
  handoff` and `make signoff` have not been run.
- Four mutants survive, traced in runs/mutants.rst.
- The warper rate under the worst clamped flow (review row 20) is short of
  band cycles and stalls the input.
- scan_mode has no load in the RTL.
- The bench takes 32 to 46 seconds depending on load, against 40.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, Python 3.11 with NumPy.

    make ci             # the test command: what CI runs
    make bench          # lock, design and bench checks of signoff
    make cases-check    # regenerates the cases and compares
    make unit           # unit benches
    make synth          # ORFS synthesis into build/flow
    make ci-place       # through global placement, with the CI checks
    make floorplan-check
    make own-checks     # macro slack, SLVT share, final layout, four-state run
    make scan-shift     # shift simulation through all 16 chains
    make flow           # to GDS (not yet run through)
    make signoff        # flow, signoff run and own checks (not yet run through)

CI took 68 minutes at the last landing, most of it in synthesis and global
placement of about 190,000 cells, against an aim of 20.

`make ci` runs the model checks, the unit benches, the four-state run, `signoff run --only
lock,design,bench,mutants`, the flow through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and `signoff run
--early` on the placed database.
