# Kawarau-MC

Kawarau-MC is the motion-artifact corrector of a phone indirect time-of-flight
depth processor. It takes the four subframes of every pixel (0 and 90 degree
captures at two modulation frequencies), estimates by pyramidal Lucas-Kanade
how far three of them moved against the second one, resamples their taps to
undo that motion, and gives phase, amplitude and a motion flag for both
frequencies. It is one flat ASAP7 block at 1.0 GHz with 22 SRAM macros, memory
BIST and scan.

![placed floorplan](runs/placed.png)

The block is **not signed off**. It is at the trial-netlist stage: the RTL and
its testbench pass, and the flow reaches global placement. The figures below
come from commits 284e812 (bench) and c8d4af6 (flow), whose RTL is the same.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput, engine cycles per 1,000 pixels | at most 6,000 | 5,691 (ENGINES = 1) | bench workload run, commit 284e812 |
| memory test length | at most 30,000 cycles | 20,487 from request, 20,485 inside the BIST | bench mbist run, commit 284e812 |
| cells | about 50,000 (locked plan 100,000, bar 150,000) | 174,091 at ENGINES = 1, 292,654 at ENGINES = 2 | flow synthesis of c8d4af6 and earlier, runs/first_synthesis.rst |
| SLVT share | at most 28% | 10.8% of cells after synthesis (own count, no script yet) | flow synthesis of c8d4af6 |
| placed setup slack at SS | no worse than -50 ps | -529 ps after global placement | c8d4af6, runs/placement_e1.rst |
| bench and mutants | all runs pass, 85% and 70% caught | 10 of 10 runs in 38.9 s, 28 of 30 and 16 of 20 caught | signoff --only design,bench,mutants on 284e812 |
| routing, DRC, LVS, IR drop, hold | signoff | not run yet | |

## What is closed and what is open

Closed at this commit:
- the specification (doc/plan.rst), interface (doc/interface.rst), memory
  BIST (doc/mbist.rst) and the review table (doc/design_review.rst);
- the bit-exact reference model (model/) and the generated cases
  (tests/cases/);
- the whole RTL (rtl/), with the macro models (sim/), unit benches
  (tests/unit/) and the top-level testbench (tb/), which passes all ten runs
  and the mutant bars.

Open:
- The block is about 3.5 times the 50,000-cell target, and over the locked
  size bar. ENGINES is set to 1 because of it (runs/first_synthesis.rst).
- Six mutants survive. Five reach no different output and one needs 512
  frames after reset (runs/mutants.rst).
- Placement timing is 529 ps short: the pyramid, engine and warper stages
  with long compare-and-add chains must be split in the RTL.
- The warper rate under the worst clamped flow (review row 20) is short of
  band cycles and stalls the input.
- Scan stitching, the clock tree, routing, the hand-off views and `make
  signoff` come with the next milestone.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5,
Python 3.11 with NumPy.

    make ci             # the test command: what CI runs
    make bench          # lock, design and bench checks of signoff
    make cases-check    # regenerates the cases and compares
    make unit           # unit benches
    make synth          # ORFS synthesis into build/flow
    make ci-place       # through global placement, with the CI checks
    make floorplan-check

CI takes about 80 minutes, most of it in synthesis and global placement of
174,000 cells, against an aim of 20.

`make ci` runs the model checks, the unit benches, `signoff run --only
lock,design,bench,mutants`, the flow through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and `signoff run
--early` on the placed database.
