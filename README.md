# Kawarau-MC

Kawarau-MC is the motion-artifact corrector of a phone indirect time-of-flight
depth processor. It takes the four subframes of every pixel (0 and 90 degree
captures at two modulation frequencies), estimates by pyramidal Lucas-Kanade
how far three of them moved against the second one, resamples their taps to
undo that motion, and gives phase, amplitude and a motion flag for both
frequencies. It is one flat ASAP7 block at 1.0 GHz with 22 SRAM macros, memory
BIST and scan.

![p1 on global routes](runs/grt_p1.png)

The block is **not signed off**. The RTL is frozen at commit 443f160. The
first whole sign-off run has been made, on n1's final database: a first pass
that was placed, given a clock tree, routed globally with 358 overflows left
and routed in detail in two router passes, leaving 9,957 violations
(runs/route_r.rst). That run ended SIGNOFF FAIL: 20 checks passed, routing,
drc, lvs, slack, clocks and electrical failed, and size and rtl are open
(runs/signoff_n1.rst). Each miss now has a row in signoff/pending.

The overflow was traced to logic that global placement put into the band
channels. The flow now caps the channels' density for global placement
(flow/gp_pre.tcl, flow/gp_post.tcl). Run p1 then routed globally with no
overflow, and p2, with the stock repair on global routes, reads setup -26.9
ps and met hold there (runs/route_r.rst). Neither has been routed in detail
yet. The picture is p1 on global routes with the placement density
(flow/floorplan_image.tcl, KMC_IMAGE_RESOLUTION=0.8).

Figures below name their run. n1's figures come from the RTL of 443f160 and
the flow scripts of f999ed7, its sign-off run from the configuration of
d766c7c. p1 and p2 come from the RTL of 443f160 and the flow of b770ccd
(p1 with the repair on global routes still off).

## RTL freeze

The RTL is frozen at 443f160. Synthesized module by module (the flow's
synthesis, as run by CI on that commit), it has 193,553 standard cells and 22
SRAM macros, 83,167 um2 in all, of which 59,656 um2 are the macros and 23,511
um2 standard cells. Later RTL changes are ECOs. The last change was the
aligner's beat register, which the clock-tree run called for: the 40 worst
setup endpoints were the enables of the aligner's wide clock gates, all
driven from in_valid (runs/route_r.rst). That change has been simulated (bench,
four-state run, unit benches, coverage, mutants) but not yet laid out.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput, engine cycles per 1,000 pixels | at most 6,000 | 5,726 at 443f160 | signoff run on n1 |
| memory test length | at most 30,000 cycles | 20,487 from request | signoff run on n1 |
| cells | about 50,000 (locked plan 100,000, bar 150,000) | 193,553 cells and 22 macros synthesized at 443f160; signoff's size check counts 175,098 | synth_stat, signoff run on n1 |
| SLVT share | at most 28% | 15.16% of 209,394 cells (n1 final database) | scripts/check_slvt.tcl |
| setup slack at SS | not negative after extraction | n1: -93.4 ps in sign-off (220 of 60,524 endpoints); p2: -26.9 ps (TNS -0.22 ns) on global routes after repair there | runs/signoff_n1.rst, runs/route_r.rst |
| hold | not negative at any corner | n1: -76.3 ps at FF in sign-off (86 endpoints, scan inputs); p2: met with the 15 ps margin on global routes | runs/signoff_n1.rst, runs/route_r.rst |
| clock tree | built from the north pin, macros early | n1: insertion 618 ps at SS, spread 169 ps; sign-off: port skew 88.5 ps against 50, clock slew 110.5 ps against 60 at TT; p1: 635 ps, spread 147 ps, SRAMs within 35 ps of their target | flow/clock_report.tcl, runs/signoff_n1.rst |
| global route | no overflow | n1: 358 after 10 extra iterations; p1 and p2: 0 after 5 extra iterations | runs/route_r.rst |
| setup slack into and out of macros | at least 30 ps | n1 final: band 5 in at 5.8 ps; p2 (placement parasitics): band 4 in at 18.3 ps, all others at least 35.9 in and 173.3 out | scripts/check_macro_slack.tcl |
| bench and mutants | all runs pass, 85% and 70% caught | 10 of 10 runs, gate-level on the synthesized and n1's final netlist too; 28 of 30 and 17 of 20 | signoff run on n1 |
| coverage | 90% of lines and branches | 99.93% of lines, 99.07% of branches | signoff run on n1, and in CI |
| four-state run, control outputs after reset | none unknown | none unknown, traffic flows | tests/xsim, at 443f160 |
| scan | 16 chains within 5%, shift simulation | 16 chains of 1,706 flops, reordered on the tree; shift simulation passes on n1's global-route netlist (3,476 shift cycles); BIST map of all 22 macros | make scan-shift, scripts/bist_map.tcl on n1 |
| detailed route, DRC, LVS | clean | n1: 9,957 router violations; sign-off: 856 shorts in routing, 12 DRC rules failing in 339 of 1,692 windows, 453 LVS shorts | runs/signoff_n1.rst |
| power, IR drop | drop at most 3% | n1: 212.1 mW at TT on the workload; 1.09% on VDD with ideal supplies on every M9 pin shape | runs/signoff_n1.rst |

## What is closed and what is open

Closed at this commit:
- the specification (doc/plan.rst), interface (doc/interface.rst), memory
  BIST (doc/mbist.rst), integration notes with the scan chains and the BIST
  map (doc/integration.rst) and the review table (doc/design_review.rst);
- the bit-exact reference model (model/) and the generated cases
  (tests/cases/);
- the RTL (rtl/), frozen at 443f160, with the macro models (sim/), unit
  benches (tests/unit/), the top-level testbench (tb/), the four-state run
  (tests/xsim/) and the scan shift simulation (tests/scan/);
- coverage in CI (`signoff run --only ...,coverage,...` in `make ci`);
- the first whole sign-off run, in func, shift and mbist at SS, TT and FF,
  on n1's routed database and GDS, with every miss in signoff/pending
  (runs/signoff_n1.rst, runs/signoff.csv);
- the flow through global routing without overflow (p1, p2): band channels
  capped for global placement, clock gates split by location before the
  tree, SRAM clocks on the register tree with a 40 ps early arrival, scan
  chains reordered on the tree, hold repaired at FF after the tree and on
  global routes, setup and slew repaired on global routes.

Open:
- Detailed routing of p2. n1's layout, the only routed one, fails routing,
  drc and lvs (856 shorts, 9,957 router violations), because it was routed
  over an overflowing global route. At n1's rate the router needs two hours
  or more at fifteen threads and nearly all of the machine's memory.
- Timing: sign-off reads setup -93.4 ps and hold -76.3 ps on n1, whose pass
  left out repair on global routes. p2 reads -26.9 ps of setup on global
  routes after repair; it is not yet met.
- Electrical: 1,154 pins over the slew limit at SS on n1, one output over
  its capacitance limit, and scan_in[2] without a port buffer. p2 repaired
  the 62 slew violations that global routes showed; sign-off has not read it.
- Clocks: port skew of 88.5 ps against 50 and clock slew of 110.5 ps
  against 60 at TT on n1. Every clock net is routed without its non-default
  rule (flow/grt_pre.tcl).
- Macro setup: band 4's input from the warper's stream 6 request register
  has 18.3 ps against 30 on p2 (placement parasitics).
- The rtl check of sign-off stays open as a tool row: 246 RTL registers that
  synthesis merged, tied off or took into a ROM have no partner, and the
  [[retimed]] list changed nothing in signoff 1.6d either (signoff/pending).
- The IR drop check passes with ideal supplies on every M9 pin shape. No
  bump or pad positions have been given to it, so 1.09% is a lower bound.
- The block is about 3.9 times the 50,000-cell target and over the locked
  size bar (signoff/pending).
- Five mutants survive at 443f160 (runs/mutants.rst).
- The warper rate under the worst clamped flow (review row 20) is short of
  band cycles and stalls the input.
- scan_mode has no load in the RTL; it is listed as an allowed unread input.
- The bench takes 49 seconds of simulation in the sign-off run, against 40.
- `make flow`, `make handoff` and `make signoff` have not been run through in
  one go from a clean checkout. With the capped channels the stock
  global-route stage ends without overflow (p1, p2), which `make flow`
  needed.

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
    make flow           # stock stages to GDS (not run through since the channel cap)
    make post-place     # clock tree to GDS from an existing 3_place.odb
    make first-pass     # from 4_cts.odb to GDS with the overflow allowed (n1)
    make post-grt       # detailed route to GDS from an existing 5_1_grt.odb (not yet run)
    make signoff        # flow, signoff run and own checks (not yet run through)

CI took 61 minutes at the last landing, most of it in synthesis and global
placement of about 190,000 cells, against an aim of 20. With the band
channels capped, its placement path (synthesis, ci-place, floorplan-check
and the early sign-off) took 72 minutes in a local run beside other work,
and passed.

`make ci` runs the model checks, the unit benches, the four-state run, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and `signoff run
--early` on the placed database.
