# Kawarau-MC

Kawarau-MC is the motion-artifact corrector of a phone indirect time-of-flight
depth processor. It takes the four subframes of every pixel (0 and 90 degree
captures at two modulation frequencies), estimates by pyramidal Lucas-Kanade
how far three of them moved against the second one, resamples their taps to
undo that motion, and gives phase, amplitude and a motion flag for both
frequencies. It is one flat ASAP7 block at 1.0 GHz with 22 SRAM macros, memory
BIST and scan.

![n1 after detailed route](runs/route_n1.png)

The block is **not signed off**. The RTL is frozen at commit 443f160. Its
full design has been placed, given a clock tree, routed globally with 358
overflows left and routed in detail in two router passes, which left 9,957
violations (run n1, runs/route_r.rst). That database is a first pass, made
so that the whole sign-off could run. Its final report and extraction
exist, and its GDS stream was written at the end of this pass, but no
whole sign-off run has been made on it. The logic checks of sign-off were run on n1's final
database, its gate-level bench on the synthesized and clock-tree netlists,
and the scan shift simulation on the global-route netlist. Figures below name their run. The n1
figures come from the RTL of 443f160 and the flow scripts of f999ed7. The
picture is n1 after detailed route (flow/floorplan_image.tcl,
KMC_IMAGE_RESOLUTION=0.8, KMC_IMAGE_DENSITY=0).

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
| throughput, engine cycles per 1,000 pixels | at most 6,000 | 5,723 at ac83871, 5,726 at 443f160 | signoff --only bench |
| memory test length | at most 30,000 cycles | 20,487 from request | signoff --only bench |
| cells | about 50,000 (locked plan 100,000, bar 150,000) | 193,575 cells and macros synthesized at 443f160; signoff's size check counts 175,098 at 443f160 | synth_stat, signoff --only size |
| SLVT share | at most 28% | 15.16% of 209,394 cells (n1 final database) | scripts/check_slvt.tcl |
| setup slack at SS | not negative after extraction | n1: -15.0 ps after the tree (placement parasitics), -89.9 ps (TNS -3.00 ns) on global routes, -93.4 ps (TNS -4.46 ns) in the flow's final report after extraction; sign-off's figure not yet measured | runs/route_r.rst |
| hold at FF | not negative | n1: met after the tree with 12,357 buffers, -28.2 ps on global routes and -68.8 ps in the flow's final report (no repair after the tree in this pass) | runs/route_r.rst |
| clock tree | built from the north pin, macros early | r3: insertion 648 ps at SS, spread 143 ps, 21 of 22 SRAMs within 15 ps of a 40 ps early target; n1: 618 ps, spread 169 ps | flow/clock_report.tcl |
| global route | no overflow | 0 after 16 extra iterations (r3, ac83871); 358 after 10 in n1, over the middle southern band pair, routed on with the overflow allowed | runs/route_r.rst |
| setup slack into and out of macros | at least 30 ps | 8.6 ps in (band 0) and 28.7 ps (band 3), others at least 52.7 in and 175.7 out (r3 after global route, placement parasitics) | scripts/check_macro_slack.tcl |
| bench and mutants | all runs pass, 85% and 70% caught | 10 of 10 runs; 29 of 30 and 17 of 20 at ac83871, 28 of 30 and 17 of 20 at 443f160 | signoff --only bench,mutants |
| coverage | 90% of lines and branches | 99.93% of lines, 99.07% of branches at ac83871 and at 443f160 | signoff --only coverage |
| four-state run, control outputs after reset | none unknown | none unknown, traffic flows | tests/xsim, at 443f160 |
| scan | 16 chains within 5%, shift simulation | 16 chains of 1,706 flops, reordered on the tree; shift simulation passes on n1's global-route netlist (3,476 shift cycles); BIST map of all 22 macros | make scan-shift, scripts/bist_map.tcl on n1 |
| detailed route | no violation | n1: 9,957 violations after two router passes (925 shorts), 2.20 m of wire; the flow's antenna check finds none | runs/route_r.rst |
| DRC, LVS, IR drop, power, timing after extraction | signoff | not yet run on n1's final database | |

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
- the flow to a routed database and GDS stream: clock gates split by
  location before the tree (flow/clock_gate_split.tcl), SRAM clocks on the
  register tree with a 40 ps early arrival (flow/macro_clock.tcl), scan
  chains reordered on the tree (flow/scan_reorder.tcl), hold repaired at FF,
  global and detailed route (runs/route_r.rst);
- on n1: the placement, structure, equivalence and crossing checks of
  sign-off on the final database, the gate-level bench on the synthesized
  and clock-tree netlists, the scan shift simulation, the BIST map, the SLVT share, the
  final layout check and the four-state run.

Open:
- No whole sign-off run exists. n1's final database and GDS were written
  at the end of this pass, and only the groups named above have run
  on it. Routing, DRC, LVS, power, IR drop, timing after extraction and the
  gate-level bench on the final netlist have no result. `make flow`,
  `make handoff` and `make signoff` have not been run through in one go.
- Routing: 9,957 detailed-route violations after two router passes, over a
  global route that kept 358 overflows. The cause is the floorplan: the
  middle southern band pair (bands 1 and 4) faces a 20 um channel that is
  closed on three sides, and about 1,050 pins must leave it
  (runs/route_r.rst). The next floorplan must open it before routing is
  tried again.
- Supply drop: the flow's own analysis of n1 (slow corner, default supply
  points, 0.469 W) gives a worst drop of 12.4% on VDD, against sign-off's
  limit of 3%. Sign-off's ir check has not run on n1.
- Setup at SS: -89.9 ps on n1's global routes, hold -28.2 ps at FF there,
  because this pass left out repair on global routes.
- The rtl check of sign-off fails on n1's final database: 246 RTL
  registers that synthesis merged, tied off or took into a ROM have no
  partner, and 3,030 registers downstream are left unproved. They are listed
  under [[retimed]] with their reasons, but the check's result did not
  change (signoff/pending).
- Macro setup: bands 0 and 3 missed the 30 ps target on r3 (8.6 and 28.7
  ps), since the SRAMs are clocked early on purpose. Not yet measured on n1's
  routes.
- The block is about 3.9 times the 50,000-cell target and over the locked
  size bar (signoff/pending).
- SRAM clocks: the worst misses its target by 91 ps in r3 (band 11) and 56
  ps in n1.
- Five mutants survive at 443f160 (runs/mutants.rst); one of them was proved
  equivalent before and now runs out of proof time.
- The warper rate under the worst clamped flow (review row 20) is short of
  band cycles and stalls the input.
- scan_mode has no load in the RTL; it is listed as an allowed unread input.
- The bench takes 32 to 46 seconds of simulation depending on load, against
  40.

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
    make flow           # to GDS; stops at global route while overflow remains
    make post-place     # clock tree to GDS from an existing 3_place.odb
    make first-pass     # from 4_cts.odb to GDS with the overflow allowed (n1)
    make signoff        # flow, signoff run and own checks (not yet run through)

CI took 57 minutes at the last landing, most of it in synthesis and global
placement of about 190,000 cells, against an aim of 20.

`make ci` runs the model checks, the unit benches, the four-state run, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and `signoff run
--early` on the placed database.
