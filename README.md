# Kawarau-MC

Kawarau-MC is the motion-artifact corrector of a phone indirect time-of-flight
depth processor. It takes the four subframes of every pixel (0 and 90 degree
captures at two modulation frequencies), estimates by pyramidal Lucas-Kanade
how far three of them moved against the second one, resamples their taps to
undo that motion, and gives phase, amplitude and a motion flag for both
frequencies. It is one flat ASAP7 block at 1.0 GHz with 22 SRAM macros, memory
BIST and scan.

![s2 routed, before its ECO](runs/route_s2.png)

The block is **not signed off**, and no whole sign-off run with --record
has been made of the present RTL.

The last finished layout is s1c (runs/closure_s1.rst), built from synthesis
with the RTL of 226913a and the flow of that commit, routed with the flow of
519ce3f and repaired in its ECO with the flow of 493dfa1 (setup repaired by
VT, size and pin swaps only, no clock repeaters). The RTL has changed four
times since 226913a, for two engines only (21aa714, 1f033a9, 8e28dc5 and
9f997ba, design review rows 31 to 34). Each change is guarded by ENGINES > 1,
and yosys proves the changed modules equivalent to the RTL before each
change at ENGINES = 1 (runs/throughput.rst). Sign-off's logic group passed
on s1b against the RTL of 0183f1b (build/so_s1b_logic2), and its timing
group ran on s1c's final files (build/so_s1c_timing). Both folders, and
s1c's database, were lost when the machine was replaced. What s1c's sign-off
showed:

- setup -57.6 ps at SS in func and mbist (20 of 61,701 endpoints, 0.452 ns
  in all), worst from the pyramid's lane_q[7] to g_group[0].pixel_q[12],
  whose capture clock arrives about 100 ps before the launch;
- hold -5.5 ps at FF (5 endpoints) and -1.3 ps at TT (1), worst from
  in_data[13] to the aligner's config_height_q[3];
- signal slew over its limit at 1 pin (g_band[5].u_collar/_378_/A2, 0.3375
  ns at SS against 0.32); parasitics and corners pass;
- the clocks check did not finish before the machine was lost, so s1b's
  figures stand for it: port skew passes, clock-pin slew fails on 106 of
  27,758 pins at TT (worst 166.08 ps). The routing check ran only on s1b
  (2 M6 spacing items between clock delay nets and warper stream nets).

The layout is being built again as s2 (runs/closure_s2.rst), synthesized
from the RTL of 36be417, which yosys proves equivalent at one engine to the
mended RTL of 9f997ba, with the flow of 36be417 to the clock tree, of
61f612f for global route and of 23b02c9 for the ECO. It routed to no router
or antenna violation and read -59.0 ps of setup and -28.8 ps of hold routed
and extracted (flow SDC). Its ECO round (useful skew for registers and clock
gates, delay buffers ahead of failing D pins, repair by swaps and sizes)
placed 342 changed cells and estimated -51.6 ps of setup and +5.1 ps of
hold, and its route was stopped at the end of the session, so s2 is not
finished and sign-off has not run on it. Its worst setup endpoint is the
enable of the aligner's config gate clone u_icg_split1, decoded from in_data
in the same cycle while the gate is clocked 185 ps before the mean arrival
that the input budget counts from.

Each miss stands in signoff/pending with its figure.

Earlier rounds were built from the RTL of 443f160: n1 (the only whole
sign-off run, SIGNOFF FAIL, runs/signoff_n1.rst), p2, q1b, q2 to q2e and
q3/q3p (runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst). q3p
was routed, repaired in two ECO rounds to -14.5 ps of setup and +4.1 ps of
hold, and signed off by group. Its build folder was lost with the machine,
and its figures below are of the old RTL.

Figures below name their run and commit. n1's figures come from the RTL of
443f160 and the flow of f999ed7, q3p's from the flows that
runs/closure_q3.rst names, s1's from runs/closure_s1.rst and s2's from
runs/closure_s2.rst.

## RTL freeze

The RTL was frozen at 443f160. Synthesized module by module (the flow's
synthesis, as run by CI on that commit), it had 193,553 standard cells and 22
SRAM macros, 83,167 um2 in all, of which 59,656 um2 are the macros and 23,511
um2 standard cells. The flow now synthesizes with every flop kept
(-nordff, flow/synth_keep.tcl), which adds 197 flops and 260 um2
(runs/rtl_check.rst). The RTL changed at 8edf713 and 226913a to mend a
four-state unknown and the rate (doc/design_review.rst rows 30 and 20),
small changes to the aligner, warper and schedule. s1 is built from it and
its synthesis gives 196,438 cells and 83,607 um2. At 21aa714, 1f033a9,
8e28dc5 and 9f997ba the RTL changed again for two engines only (rows 31 to
34), and at ENGINES = 1 the changed modules are proved equivalent to those
before each change. s2 is synthesized from the RTL of 36be417 and gives
196,534 cells and 83,612.5 um2.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput, engine cycles per 1,000 pixels | at most 6,000, for back-to-back frames in steady state with in_valid and out_ready high (cycles between the middle output beats of two consecutive frames, per 1,000 beats) | one engine: 5,277, 5,014 and 4,750 on 80, 160 and 640 pixel wide frames (test=narrow, rate, wide), 4,996 on the workload, 5,331 with neighbouring grid points at opposite clamps; two engines (at most 3,000): 2,979, 2,755 and 2,699, 2,746 on the workload, 2,769 at opposite clamps | one engine: signoff bench and make engines at 8e28dc5; two engines: make engines at 9f997ba, the workload from the same bench copy with assertions on |
| memory test length | at most 30,000 cycles | 20,487 from request | signoff run on n1 |
| cells | about 50,000 (missed, listed); locked size 350,000 | 193,553 cells and 22 macros synthesized at 443f160, 196,438 at 226913a (s1); signoff's size check passes on s1 | signoff --only size on n1's synthesis; build/so_s1e1_logic on s1 |
| die area | 157,000 to 166,500 um2 | 163,400 um2 (460.566 x 354.780 um) | flow/outline.tcl, every run since n1 |
| SLVT share | at most 28% | 15.16% of 209,394 cells (n1 final database) | scripts/check_slvt.tcl |
| setup slack at SS | not negative after extraction | n1: -93.4 ps in sign-off; p2: -26.9 ps on global routes after repair; q1b: -29.0 ps (TNS -1.87 ns) there; q2e: -58.3 ps after the tree, -27.1 ps after setup repair on global routes and -40.0 ps (TNS -0.16 ns) once hold was repaired there; q3p: -27.2 ps after the tree, -35.7 ps (TNS -0.50 ns) at the end of global route, -57.4 ps (TNS -1.14 ns) routed and extracted before the ECO (flow SDC); q3p after the first ECO round: -35.9 ps (TNS -0.28 ns); after the second: -14.5 ps (TNS -0.07 ns), flow SDC, routed and extracted; s1: -42.4 ps after the tree, -30.8 ps (TNS -0.30 ns) on global routes, -75.6 ps routed and extracted, -131.5 ps (TNS -1.45 ns) after the first ECO round (flow SDC); s1b: -129.3 ps at SS in func and mbist (29 endpoints, 1.41 ns in all), sign-off; s1c: -57.6 ps (20 endpoints, 0.452 ns), sign-off; s2: -93.2 ps on global routes after repair, -59.0 ps (TNS -1.01 ns) routed and extracted, -51.6 ps estimated after its ECO's placement (flow SDC) | runs/signoff_n1.rst, runs/route_r.rst, runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst, runs/closure_s1.rst, runs/closure_s2.rst |
| hold | not negative at any corner | n1: -76.3 ps at FF in sign-off; q1b: +2.3 ps on global routes when its repair was stopped; q2e: +15.0 ps on global routes after repair (flow SDC with its 15 ps margin); q3p: +4.2 ps there, -14.8 ps at FF routed and extracted before the ECO (scan_in[5]); q3p after the first ECO round: -58.0 ps; after the second: +4.1 ps (flow SDC, routed and extracted); s1: +15.0 ps on global routes, -9.1 ps routed and extracted, -64.4 ps after the first ECO round (band 3 write data behind a new clock repeater); s1b: -6.9 ps at FF and -0.6 ps at TT (in_data[13] to the aligner), sign-off; s1c: -5.5 ps at FF and -1.3 ps at TT, sign-off; s2: +15.0 ps on global routes, -28.8 ps routed and extracted, +5.1 ps estimated after its ECO's placement (flow SDC) | runs/signoff_n1.rst, runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst, runs/closure_s1.rst, runs/closure_s2.rst |
| hold buffers | watched as the tree's cost | p2: 7,651, 74% on scan links; q1b: 15,612 added after the tree; q2: 14,778; q2e: 8,256 after the tree (1,571 on scan inputs alone, about 490 before SRAM inputs) and 458 more on global routes; q3p: 7,259 after the tree and 1,441 on global routes; s1: 7,464 after the tree and 597 on global routes; s2: 1,110 on global routes, where the stock repair was capped after it looped at one scan input | runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst, runs/closure_s1.rst, runs/closure_s2.rst |
| clock tree | built from the north pin, macros early | n1: port skew 88.5 ps against 50, clock slew 110.5 ps against 60 at TT (sign-off); q1b: insertion 718 ps at SS, spread 218 ps; q2e: registers 573.4 to 767.2 ps at SS (mean 675.8), SRAMs 13 to 128 ps ahead of the mean, 47 port registers more than 35 ps from the mean (worst +66.5 ps); q3p: 599.5 to 738.5 ps at SS (spread 139.0), 16 port registers outside 35 ps (worst +40.2 ps), placement parasitics; s1: 620.6 to 755.7 ps at SS (spread 135.1), 35 port registers outside 35 ps (worst +46.0 ps) | runs/signoff_n1.rst, runs/closure_q2.rst, runs/closure_q3.rst, flow/clock_report.tcl, runs/closure_s1.rst |
| clock-pin slew | at most 60 ps | n1 final: 275 pins over at SS, 207 at TT, 169 at FF (own check); q1b tree, placement parasitics: 308 pins at 60 ps or more at SS; q3p routed, extracted, before the ECO: 358 of 46,695 tree pins over at SS (worst 164.6 ps), 273 at TT (worst 157.2 ps); q3p after its ECO (159 clock repeaters): 75 of 47,013 tree pins over at TT (worst 100.2 ps), 118 at SS (worst 107.7 ps); s1b (no clock repeaters, sign-off): 106 of 27,758 register clock pins over at TT (worst 166.08 ps), port skew passes in every mode and corner | scripts/check_clock_slew.tcl, runs/closure_q1.rst, build/checks_e1 |
| global route | no overflow | n1: 358; p1, p2, q1b, q2, q2e, q3 and q3p: 0; s1: 0; s2: 0 | runs/route_r.rst, runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst, runs/closure_s1.rst, runs/closure_s2.rst |
| detailed route, DRC, LVS | clean | n1: 9,957 router violations, 453 LVS shorts; p2: 9,341 after two router iterations, stopped; q2e: 77,340 after pass 0, 13,833 after pass 1 (98 minutes) and 11,802 after pass 2 (75 minutes) and 2,402 after pass 3 (51 minutes), snapshots lost with the machine; q3p: 75,059 after pass 0 (54 minutes), 13,510 after pass 1 (63 minutes), 10,579 after pass 2 (41 minutes), most at the band channels' mouths and 27% on the clock trunks' double width on M4 and M5; q3p with the trunks under the new rule, stepped from 8,473: 0 router violations after 104 minutes, 0 antenna violations; finished without its ECO: drc fails M6.W.3 (63 markers) and M7.W.3 (7) in 339 of 1,692 windows, lvs 2 open trunk nets and no short (sign-off's routing check not yet run to its end); q3p after two ECO rounds, each routed to 0 router violations: drc passes, lvs 1 open trunk net (a one-point M6 path written by the router); s1: 64,396 after pass 0 (28 minutes), 0 after pass 4 (97 minutes in all), 0 antenna violations; its first ECO round routed to 0 in 72 minutes; s1b: routed to 0 in 63 minutes after one DRT-1231 restart, then drc passes (339 of 1,692 windows), lvs passes, sign-off's routing check finds 2 M6 spacing items at clock delay nets; s2: 63,409 after pass 0 (45 minutes), 0 after pass 5 (2 hours 28 minutes in all at 11 threads), 0 antenna violations | runs/signoff_n1.rst, runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst, build/so_e2_drc, build/so_e2_layout, runs/closure_s1.rst, runs/closure_s2.rst |
| setup slack into and out of macros | at least 30 ps | n1 final: band 5 in at 5.8 ps; q1b after the tree (placement parasitics): every SRAM input at least 37 ps once bands 2, 4 and 5 had their offsets cut; q3p routed, extracted, before the ECO: bands 2, 3 and 5 in at 20.5, 29.2 and 23.4 ps, worst out 53.9 ps | scripts/check_macro_slack.tcl, runs/closure_q1.rst |
| bench and mutants | all runs pass, 85% and 70% caught | 12 of 12 runs; 29 of 30 and 17 of 20; the four survivors each fail a unit check | signoff --only lock,design,bench,coverage,mutants at 0183f1b (build/so_ci_m2), runs/mutants.rst |
| coverage | 90% of lines and branches | 99.93% of lines, 99.20% of branches | the same run at 0183f1b, and in CI |
| four-state run, control outputs after reset | none unknown | none unknown, traffic flows, on tests/cases/smallest and tests/cases/clamps (flows to +16 pixels) | make xsim at 8e28dc5 |
| scan | 16 chains within 5%, shift simulation | 16 chains of 1,706; pins below the chain ends, leads 19 to 157 um on q1's placement; shift simulation passed on n1's global-route netlist | flow/scan_stitch.tcl, make scan-shift |
| power, IR drop | drop at most 3% | n1: 212.1 mW at TT on the workload; 1.09% on VDD with ideal supplies on every M9 pin shape (a lower bound, no bump positions given); q3p after its second ECO: 118.6 mW at TT on the workload (sign-off's power check, summed by scripts/power_by_unit.py); drop 0.78% on VDD and 1.00% on VSS, power and ir pass | runs/signoff_n1.rst, build/so_e2_layout |

## What is closed and what is open

Closed at this commit:
- the specification (doc/plan.rst, with the corrected size estimate),
  interface with each port through a reset (doc/interface.rst), memory BIST
  (doc/mbist.rst), integration notes with the pin order, BIST map and scan
  chains generated from n1's database (doc/integration.rst) and the review
  table with rows C1 to C4 (doc/design_review.rst);
- the bit-exact reference model (model/) and the generated cases
  (tests/cases/), the RTL of 9f997ba, the unit benches (among them the
  flow-cluster bench's band-pause runs at two engines, which fail on the RTL
  before 9f997ba), the top-level testbench (tb/) with its rate tests at one
  and two engines (make engines), the four-state run on two cases and the
  scan shift simulation;
- the rate at one and two engines, at every width tested (80, 160 and 640)
  and with neighbouring grid points at opposite clamps, each judged at
  6,000 / ENGINES; at two engines 80-pixel frames keep 0.7% of margin
  (2,979 against 3,000);
- coverage and mutants in CI; each surviving mutant fails a unit check;
- the size row (locked size 350,000) and the rtl row (s1 passes sign-off's
  rtl check);
- s1 (RTL of 226913a), placed, clock-tree built, routed globally without
  overflow and in detail without router or antenna violation, and routed
  again after its ECO rounds without violation (s1b, s1c); its databases
  were lost with the machine;
- on s1b (s1 after its ECO without clock repeaters), sign-off's size,
  structure, equiv, crossings, rtl, gatesim, placement, macros, grid, lvs,
  drc, power, ir, parasitics, corners, sdc, constrained and exceptions
  checks, each run by group (drc in the 339 of 1,692 windows that the deck
  runs); on s1c, parasitics and corners;
- the flow from synthesis to GDS with the ECO stage in rounds (make eco,
  make eco-next; useful skew for registers and clock gates with
  ECO_SKEW=1, delay buffers ahead of D pins that still fail hold), hold
  repair on global routes with a buffer cap, a detailed route that can go on from its snapshots (make
  route-more), and make handoff (LEF, Liberty at SS, TT and FF, SPEF, SDC,
  netlists, GDS, pin order and BIST map; built from n1's database).

Open (each with its row in signoff/pending):
- Timing. On s1c, the last finished layout, sign-off reads -57.6 ps of
  setup at SS, -5.5 ps of hold at FF and one slew pin over (runs/closure_s1.rst,
  "Sign-off's timing group on s1c"); on s1b, clock-pin slew over 60 ps on
  106 pins at TT. On s2, before its ECO was routed, -59.0 ps of setup at the config gate
  clone's enable and -28.8 ps of hold at the aligner's beat_data_q[36]
  (flow SDC); the gate's enable path needs a change in the RTL or the tree,
  and neither was tried. The clock repeater script places repeaters by
  slew and distance alone and balances no register or macro that talks to
  the loads it moves, so it is left out (ECO_CLOCK=0) until it does.
- Routing: 2 M6 spacing items between clock delay nets and warper stream
  nets on s1b, which the detailed router did not report.
- No whole sign-off run with --record has been made of the present RTL,
  and sign-off's equiv check has not been run against the RTL of 9f997ba.
  The memory-test cycle count and the macro slack are judged only by such a
  run; the figures in the table are n1's.
- The two-engine warper and schedule have not been synthesized or timed
  (no row in signoff/pending, since the layout is built at ENGINES = 1).
  The warper's streams now choose their next read from the geometry of a
  pixel two stages behind the band stage in the same cycle.
- IR drop rests on ideal supplies on every M9 pin shape.
- Sign-off's lef check does not apply to an ASAP7 block; the LEF is judged
  by the rebuilt check once views/ is renewed from the signed-off database.
- The stated 50,000 cells (cell_target): an engine is about six times the
  estimate (runs/first_synthesis.rst).
- scan_mode has no load in the RTL; the bench takes more than 40 seconds
  under load; `make flow` and `make signoff` have not been run through from
  a clean checkout in one go (s2 ran make flow to the clock tree, then the
  global route stage and make post-grt).

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, Python 3.11 with NumPy.

    make ci             # the test command: what CI runs
    make bench          # lock, design and bench checks of signoff
    make cases-check    # regenerates the cases and compares
    make unit           # unit benches
    make engines        # the bench at ENGINES = 2 on a copy of the RTL (rate, narrow,
                        # wide, opposed); a rate miss listed in signoff/pending reads OPEN
    make xsim           # four-state run on tests/cases/smallest and clamps
    make synth          # ORFS synthesis into build/flow
    make ci-place       # through global placement, with the CI checks
    make floorplan-check
    make own-checks     # macro slack, SLVT share, final layout, four-state run
    make scan-shift     # shift simulation through all 16 chains
    make flow           # synthesis to GDS, with the ECO stage (not run through)
    make post-place     # clock tree to GDS from an existing 3_place.odb
    make first-pass     # from 4_cts.odb to GDS with the overflow allowed (n1)
    make post-grt       # detailed route, ECO and finishing from an existing 5_1_grt.odb
    make route-more ROUTE_FROM=drt_iterN.odb
                        # detailed route on from a router snapshot, then as post-grt;
                        # KMC_TRUNK_RULE_AGAIN=1 routes its clock trunks again under
                        # the present trunk rule (flow/trunk_rule.tcl)
    make drc-summary DRC_REPORT=...
                        # a router report by kind, layer and 20 um square
    make eco            # repairs and route on the routed database (eco-place, then
                        # flow/eco_route.tcl)
    make eco ECO_CLOCK=0
                        # the same without the clock slew repeaters (s1b and s1c)
    make eco ECO_CLOCK=0 ECO_SKEW=1
                        # and with delay chains on the clock of registers and clock
                        # gates that fail setup (s2)
    make eco-next ECO_ROUND=N
                        # the next ECO round, from the extraction of the last one
    make wire-check     # no wire path whose second end is gone
    make handoff        # views, pin order and BIST map from the final database
    make clock-slew     # clock-pin slew at every tree pin, corner and mode
    make clock-roots-check
                        # every register keeps the clock root of the placed database
    make signoff        # flow, handoff, signoff run and own checks (not yet run through)
    make signoff-groups SO_FLOW=build/flow_NAME
                        # sign-off by groups, two processes at a time, each with its
                        # own --out under build/so_groups (no sign-off: --only)

A round kept in a folder of its own is signed off with `signoff run
signoff/kawarau_mc.toml -D flow=build/flow_NAME`.

CI passed in 31 minutes at the last landing (stop 31), with the padding,
most of it in synthesis and global placement of about 190,000 cells, against
an aim of 20.

`make ci` runs the model checks, the unit benches, the four-state run on two
cases, the bench at two engines (make engines), `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and `signoff run
--early` on the placed database.
