# Kawarau-MC

Kawarau-MC is the motion-artifact corrector of a phone indirect time-of-flight
depth processor. It takes the four subframes of every pixel (0 and 90 degree
captures at two modulation frequencies), estimates by pyramidal Lucas-Kanade
how far three of them moved against the second one, resamples their taps to
undo that motion, and gives phase, amplitude and a motion flag for both
frequencies. It is one flat ASAP7 block at 1.0 GHz with 22 SRAM macros, memory
BIST and scan.

![s2 (RTL of 36be417) routed, before its ECO](runs/route_s2.png)

## Status

The block is **not signed off**. No layout of the present RTL has been
finished, and no whole sign-off run with --record has been made of it.

The last finished layout is s1c (runs/closure_s1.rst). It was synthesized
with the RTL of 226913a and the flow of that commit, routed with the flow of
519ce3f and repaired in its ECO with the flow of 493dfa1. Its database was
lost when the machine was replaced. Sign-off ran on it by group only
(signoff --only timing; the logic and layout groups on s1b, the same layout
before that ECO round), and showed:

- setup -57.6 ps at SS in func and mbist (20 of 61,701 endpoints, 0.452 ns
  in all), worst from the pyramid's lane_q[7] to g_group[0].pixel_q[12];
- hold -5.5 ps at FF (5 endpoints) and -1.3 ps at TT (1), worst from
  in_data[13] to the aligner's config_height_q[3];
- one signal pin over its slew limit (0.3375 ns at SS against 0.32);
- clock-pin slew over 60 ps at TT on 106 of 27,758 register clock pins
  (worst 166.08 ps) and 2 M6 spacing items beside clock trunk nets, both
  read on s1b, since s1c's clocks check did not finish;
- on s1b, the logic group (size, structure, equiv, crossings, rtl), gatesim,
  placement, macros, grid, lvs, drc (in the 339 of 1,692 windows that the
  deck runs), power, ir, parasitics, corners, sdc, constrained and
  exceptions pass.

The present RTL (9f997ba, unchanged since) differs from 226913a only under
ENGINES > 1, and yosys proves the changed modules equivalent at ENGINES = 1
(runs/throughput.rst).

s2r, the layout of the present RTL, is being built with the flow of
ac3f848 at 13 threads (runs/closure_s2.rst). It reached the detailed router: pass 0 left
61,246 violations, and pass 1 was at 90% with 14,761 when the session
ended. s2r has no routed database yet, and sign-off has not run on it.

The memory-test cycle count and the macro slack have been judged only by
n1's whole sign-off run, of the RTL of 443f160 (runs/signoff_n1.rst).

## Targets and results

Each figure names its layout or run. Earlier rounds are in runs/runs.rst and
the closure records.

| target | specification | measured | source |
|---|---|---|---|
| throughput, cycles per 1,000 pixels | at most 6,000 / ENGINES, back-to-back frames with in_valid and out_ready high | one engine: 5,277, 5,014 and 4,750 on 80, 160 and 640 pixel wide frames, 4,996 on the workload, 5,331 with neighbouring grid points at opposite clamps; two engines: 2,979, 2,755, 2,699, 2,746 and 2,769 | signoff bench and make engines on the present RTL |
| memory test length | at most 30,000 cycles | 20,487 from request | n1 (RTL of 443f160), signoff bench on the present RTL |
| cells | about 50,000 (missed, listed); locked size 350,000 | 196,424 cells and 22 macros synthesized, 83,594.9 um2 | s2r synthesis |
| die area | 157,000 to 166,500 um2 | 163,400 um2 (460.566 x 354.780 um) | flow/outline.tcl |
| setup slack at SS | not negative after extraction | s1c: -57.6 ps (sign-off); s2r: -84.6 ps on global routes after repair (flow SDC) | runs/closure_s1.rst, runs/closure_s2.rst |
| hold | not negative at any corner | s1c: -5.5 ps at FF, -1.3 ps at TT (sign-off); s2r: +15.0 ps on global routes (flow SDC, 15 ps margin) | runs/closure_s1.rst, runs/closure_s2.rst |
| clock-pin slew | at most 60 ps at every tree pin, corner and mode | s1b: 106 of 27,758 register clock pins over at TT, worst 166.08 ps (sign-off); s2r after the tree, placement parasitics: 424 of 46,801 tree pins over at TT in func, worst 200.8 ps (own check, a trial copy that estimates the wires) | runs/closure_s1.rst, runs/closure_s2.rst |
| port skew | registers on port paths within 50 ps (5% of the period) of the mean at every corner | s1b: passes in every mode and corner (sign-off) | runs/closure_s1.rst |
| setup into and out of macros | at least 30 ps | n1: band 5 in at 5.8 ps | runs/signoff_n1.rst |
| global route | no overflow | s2r: 0 | runs/closure_s2.rst |
| detailed route, DRC, LVS | clean | s1b: router 0, lvs passes, drc passes in 339 of 1,692 windows, routing check 2 M6 spacing items; s2r: 61,246 router violations after pass 0, 14,761 at 90% of pass 1 (not finished) | runs/closure_s1.rst, runs/closure_s2.rst |
| SLVT share | at most 28% | 15.16% of 209,394 cells | n1, scripts/check_slvt.tcl |
| bench and mutants | all runs pass, 85% and 70% caught | 15 of 15; 29 of 30 and 17 of 20, the four survivors each fail a unit check | signoff on the present RTL (CI), runs/mutants.rst |
| coverage | 90% of lines and branches | 99.93% of lines, 99.20% of branches | the same run |
| four-state run | no unknown control output after reset | none, on tests/cases/smallest and clamps | make xsim |
| scan | 16 chains within 5%, shift simulation | s1: 16 chains of 1,734 and 1,735 flops; shift simulation passed on n1's global-route netlist | runs/closure_s1.rst, make scan-shift |
| power, IR drop | drop at most 3% | s1b: power and ir pass; n1: 212.1 mW at TT on the workload, 1.09% on VDD with ideal supplies on every M9 pin shape | runs/closure_s1.rst, runs/signoff_n1.rst |

## Closed

- The specification (doc/plan.rst), the interface with each port through a
  reset (doc/interface.rst), memory BIST (doc/mbist.rst), integration notes
  with the pin order, BIST map and scan chains (doc/integration.rst) and the
  review table (doc/design_review.rst).
- The bit-exact reference model (model/), the generated cases
  (tests/cases/), the RTL of 9f997ba, the unit benches, the top-level
  testbench (tb/) with its rate tests at one and two engines, the four-state
  run and the scan shift simulation.
- The rate at one and two engines at every width tested and with
  neighbouring grid points at opposite clamps; at two engines 80-pixel
  frames keep 0.7% of margin (2,979 against 3,000).
- Coverage and mutants, run in CI; each surviving mutant fails a unit check.
- The flow from synthesis to GDS with the ECO stage, and make handoff (LEF,
  Liberty at SS, TT and FF, SPEF, SDC, netlists, GDS, pin order and BIST
  map), last built from n1's database.

## Open

Each miss has its row in signoff/pending with its figure.

- No layout of the present RTL is finished, and no whole sign-off run with
  --record has been made of it.
- Setup: the enable of the aligner's config gate clones, decoded from
  in_data in the cycle of the packet, is the worst endpoint of s2 and s2r;
  the gate is clocked about 185 ps before the mean arrival that the input
  budget counts from. Useful skew is bounded there by hold.
- Hold: the aligner's beat_data_q, on in_data, reads -28.8 ps routed on s2;
  the ECO's BUFx2 delay buffers add only 3 to 7 ps each at FF.
- Clock-pin slew: the tree is over 60 ps at many pins. After s2r's clock
  stage the worst are the aligner's beat_data_q registers, which the tree
  builder hung on tree nets whose buffer stands 100 to 150 um away, then
  the small trees behind split clock gates and some trunk nets. A trial
  with smaller sink clusters, on another placement, still read 309 pins
  over. The clock repeater ECO (flow/clock_slew_eco.tcl) balances no
  register that talks to the loads it moves, so it is left out (ECO_CLOCK=0).
- Routing: the trunk rule's double spacing on M6 and M7 (64 nm) is below
  the LEF's 72 nm beside wires wider than 33 nm (s1b: 2 items).
- The memory-test cycle count and the macro slack await a whole run on a
  layout of the present RTL.
- The two-engine warper and schedule have not been synthesized or timed
  (the layout is built at ENGINES = 1).
- IR drop rests on ideal supplies on every M9 pin shape.
- Sign-off's lef check does not apply to an ASAP7 block; views/ is from n1's
  database.
- The stated 50,000 cells (cell_target): an engine is about six times the
  estimate (runs/first_synthesis.rst).
- scan_mode has no load in the RTL; the bench takes more than 40 seconds
  under load; `make flow` has run through only to the detailed route in
  one go (s2r) and `make signoff` has not been run through from a clean
  checkout.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, Python 3.11 with NumPy.

    make ci             # the test command: what CI runs
    make bench          # lock, design and bench checks of signoff
    make cases-check    # regenerates the cases and compares
    make unit           # unit benches
    make engines        # the bench at ENGINES = 2 on a copy of the RTL
    make xsim           # four-state run on tests/cases/smallest and clamps
    make synth          # ORFS synthesis into build/flow
    make ci-place       # through global placement, with the CI checks
    make floorplan-check
    make flow           # synthesis to GDS, with the ECO stage
    make post-place     # clock tree to GDS from an existing 3_place.odb
    make post-grt       # detailed route, ECO and finishing from an existing 5_1_grt.odb
    make route-more ROUTE_FROM=drt_iterN.odb
                        # detailed route on from a router snapshot, then as post-grt
    make eco            # repair and route on the routed database (eco-place, then
                        # flow/eco_route.tcl); ECO_CLOCK=0 leaves out the clock
                        # repeaters, ECO_SKEW=1 adds useful skew
    make eco-next ECO_ROUND=N
                        # the next ECO round, from the extraction of the last one
    make own-checks     # macro slack, clock-pin slew, clock roots, wire paths,
                        # SLVT share, final layout, four-state run
    make scan-shift     # shift simulation through all 16 chains
    make handoff        # views, pin order and BIST map from the final database
    make signoff        # flow, handoff, signoff run and own checks
    make signoff-groups SO_FLOW=build/flow_NAME
                        # sign-off by groups, each with its own --out (no sign-off)

A layout kept in a folder of its own is signed off with `signoff run
signoff/kawarau_mc.toml -D flow=build/flow_NAME`. Scripts of earlier
rounds that the present flow does not call stay in the tree, each run by its
own target as of the commit named: flow/grt_congested.tcl (make first-pass,
n1, f999ed7), flow/trunk_rule.tcl (make route-more
KMC_TRUNK_RULE_AGAIN=1, q3p, 7c1b508), and flow/trunk_width.tcl and
flow/clock_slew_eco.tcl (make eco with ECO_CLOCK=1, q3p and s1, faa682f and
efc7bd3).

`make ci` runs the model checks, the unit benches, the four-state run on two
cases, the bench at two engines, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and `signoff run
--early` on the placed database. It took 42 minutes at the last landing
(stop 40), against an aim of 20, most of it in synthesis and global
placement of about 196,000 cells.
