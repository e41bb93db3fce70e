# Kawarau-MC

Kawarau-MC is the motion-artifact corrector of a phone indirect time-of-flight
depth processor. It takes the four subframes of every pixel (0 and 90 degree
captures at two modulation frequencies), estimates by pyramidal Lucas-Kanade
how far three of them moved against the second one, resamples their taps to
undo that motion, and gives phase, amplitude and a motion flag for both
frequencies. It is one flat ASAP7 block at 1.0 GHz with 22 SRAM macros, memory
BIST and scan.

![q3p routed](runs/route_q3p.png)

The block is **not signed off**. The RTL was frozen at commit 443f160 and
has since changed twice: the warper's band word index is unsigned (8edf713),
and the band ring is released word by word with level rows only while level 0
waits for rows (226913a), which brings one engine inside 6 cycles a pixel at
every width. Two engines still miss 3 cycles a pixel (open). The layout
figures below for q3p, n1 and the rounds between come from the RTL of
443f160. The machine was replaced before this session and q3p's build
folder is gone; s1, a layout of the RTL of 226913a from the flow of that
commit, is being built (build/flow_s1, synthesis to placement first). q3p
was routed in detail with no router violation, and two scripted ECO rounds on
the routed database (make eco, then make eco-next) have brought it, routed
and extracted, to -14.5 ps of setup (TNS -0.07 ns) and +4.1 ps of hold on
the flow SDC, each round routed again to no router violation. Sign-off has
been run on the result by group, not yet as one whole run with --record
(runs/closure_q3.rst, "The second ECO round" and "Sign-off by group after
the second ECO"). The only whole sign-off run is still n1's (SIGNOFF FAIL,
runs/signoff_n1.rst). Closure goes by class (issue "Closure",
runs/closure_q1.rst, runs/closure_q2.rst and runs/closure_q3.rst), each miss
in signoff/pending.

Round q2 took the q1 flow onto the synthesis that keeps every flop, and its
placed database passes sign-off's rtl check (runs/rtl_check.rst). Scan chains
follow a depth-first walk of the clock tree, and each SRAM's clock offset is
set from its own input hold slack at FF and input setup slack at SS (review
item C3). q2e, the last of its clock stages, routed globally without overflow,
and its detailed route reached 2,402 violations after pass 3 in about 5.5
hours at 13 threads. The machine was then replaced and build/ came back
empty, so q2e's snapshots are gone.

Round q3 rebuilt the block from committed files: q3 is q2e's flow and
reproduces its figures; q3p pads every cell by one site on each side in
placement, now the flow's setting (flow/config.mk). From one synthesis, side
by side, both reach global route without overflow in 2 hours 10 minutes.
After the clock stage q3p reads -27.2 ps of setup against q3's -58.3, 16 port
registers outside 35 ps of the mean (worst +40.2 ps) against 47 (+66.5), and
a register spread of 139.0 against 193.8 ps at SS; on global routes it reads
-35.7 ps (TNS -0.50 ns) against -40.0 (TNS -0.16 ns), with about 8,700 hold
cells in both. q3p went to the detailed router alone at 13 threads: pass 0
took 54 minutes to 75,059 violations, pass 1 63 minutes to 13,510 and pass
2 41 minutes to 10,579, against q2e's 89, 98 and 75 minutes to 77,340, 13,833
and 11,802. The router's reports were read by kind and place
(scripts/drc_summary.py): most violations lie where the band channels open
into the core, and 27% of those after pass 2 are rectangle-only and spacing
markers on M4 and M5 on the clock trunks, whose rule doubled their width
there. The trunk rule now doubles the width on M6 and M7 only, for the next
global route; a density cap at the channel mouths was tried in one global
placement, cost 12% of wire, and is off (runs/closure_q3.rst). The picture is q3p after global route, with its
placement density, the SRAMs and the scan pins along the south edge
(flow/floorplan_image.tcl, KMC_IMAGE_RESOLUTION=0.8); the picture above is
q3p routed (5_route.odb, the same script), and runs/grt_q3p.png the same
layout after global route.

The detailed route went on from a router snapshot, stepped
(flow/stepped_route.tcl): the router's own schedule spends three passes of
about 45 minutes each on a database that already has wires before it
repairs anything. From 8,473 violations the stepped route took 104 minutes
to none, with no antenna violation. On the routed, extracted layout the
flow SDC reads -57.4 ps of setup (TNS -1.14 ns) and -14.8 ps of hold before
any ECO; the own checks there read 358 clock pins over 60 ps at SS and
three SRAM inputs below 30 ps (runs/closure_q3.rst). Finished without its
ECO and signed off by groups (build/so_q3p, build/so_q3p_drc), q3p passes
placement, grid, macros, size, structure, crossings and corners. drc fails
only M6.W.3 and M7.W.3 (70 markers in 339 windows), both from the clock
trunks' double width on M6 and M7; lvs finds no short and 2 open clock
trunk nets, whose wires hold an M6 path of one point written so by the
router (make wire-check finds them); equiv fails on 4 registers that
flow/port_clock.tcl had moved off their clock gates; rtl fails on those
four and on registers fed by flops that synthesis tied to 1
(runs/rtl_check.rst, "Constant registers"). Each cause is fixed in the
flow: the trunks now take triple width, the synthesis keeps constant flops
(-keepdc; the CI flow through global placement passes with it), and make
eco moves the four registers back to their gates, routes the broken and
the trunk nets again, and adds clock repeaters where clock loads lie beyond
40 um of their driver. The first ECO round added 159 clock repeaters, 251 slew buffers and 206
hold cells and routed to no violation in 80 minutes; routed and extracted it
read -35.9 ps of setup and -58.0 ps of hold, against +6.0 and +5.0 ps
estimated, since the repeaters' routed nets delay some registers more than
estimated. The second round (make eco-next) repaired from that extraction
and read -14.5 ps and +4.1 ps once routed (runs/closure_q3.rst, "The first
ECO routed and read back" and "The second ECO round").

Figures below name their run. n1's figures come from the RTL of 443f160 and
the flow of f999ed7. p2 comes from the flow of b770ccd, q1b from the flow of
e22d387 on n1's synthesis (runs/closure_q1.rst). q2, q2c and q2e share the
placement of the flow of 78e2b9a; their clock stages ran the flow of fbd262c,
b87b022 and 9d5e090 (runs/closure_q2.rst). q3 ran the flow of 85eaec1, and
q3p the same with the padding that f960fb1 commits (runs/closure_q3.rst);
q3p's detailed route went on from its snapshot with the stepped route of
9ef2048, and its routed timing and own checks were read at that commit.
The first ECO round's repair figures come from make eco-place at c038833
(placed again at 2f520af) and its route from make eco at fd615f8; the second
round ran make eco-next at 468c0ea, and its finished database was signed off
by group with signoff 1.6d at 169e9ca (the flow unchanged since 468c0ea).
drc before the ECO came from the GDS finished at b510944.

## RTL freeze

The RTL was frozen at 443f160. Synthesized module by module (the flow's
synthesis, as run by CI on that commit), it had 193,553 standard cells and 22
SRAM macros, 83,167 um2 in all, of which 59,656 um2 are the macros and 23,511
um2 standard cells. The flow now synthesizes with every flop kept
(-nordff, flow/synth_keep.tcl), which adds 197 flops and 260 um2
(runs/rtl_check.rst). The RTL changed at 8edf713 and 226913a to mend a
four-state unknown and the rate (doc/design_review.rst rows 30 and 20),
small changes to the aligner, warper and schedule; every layout from s1 on
is built from it, and s1's synthesis gives its cell count.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput, engine cycles per 1,000 pixels | at most 6,000, for back-to-back frames in steady state with in_valid and out_ready high (cycles between the middle output beats of two consecutive frames, per 1,000 beats) | one engine: 5,277, 5,014 and 4,750 on 80, 160 and 640 pixel wide frames (test=narrow, rate, wide), 4,996 on the workload, 5,331 with neighbouring grid points at opposite clamps; two engines (at most 3,000): 3,834 and 3,262 (open) and 2,851, 3,181 on the workload, 4,557 at opposite clamps (open) | signoff bench and make engines at 1971276 |
| memory test length | at most 30,000 cycles | 20,487 from request | signoff run on n1 |
| cells | about 50,000 (missed, listed); locked size 350,000 | 193,553 cells and 22 macros synthesized at 443f160; signoff's size check counts 175,098 and passes | signoff --only size on n1's synthesis, this session |
| die area | 157,000 to 166,500 um2 | 163,400 um2 (460.566 x 354.780 um) | flow/outline.tcl, every run since n1 |
| SLVT share | at most 28% | 15.16% of 209,394 cells (n1 final database) | scripts/check_slvt.tcl |
| setup slack at SS | not negative after extraction | n1: -93.4 ps in sign-off; p2: -26.9 ps on global routes after repair; q1b: -29.0 ps (TNS -1.87 ns) there; q2e: -58.3 ps after the tree, -27.1 ps after setup repair on global routes and -40.0 ps (TNS -0.16 ns) once hold was repaired there; q3p: -27.2 ps after the tree, -35.7 ps (TNS -0.50 ns) at the end of global route, -57.4 ps (TNS -1.14 ns) routed and extracted before the ECO (flow SDC); q3p after the first ECO round: -35.9 ps (TNS -0.28 ns); after the second: -14.5 ps (TNS -0.07 ns), flow SDC, routed and extracted | runs/signoff_n1.rst, runs/route_r.rst, runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst |
| hold | not negative at any corner | n1: -76.3 ps at FF in sign-off; q1b: +2.3 ps on global routes when its repair was stopped; q2e: +15.0 ps on global routes after repair (flow SDC with its 15 ps margin); q3p: +4.2 ps there, -14.8 ps at FF routed and extracted before the ECO (scan_in[5]); q3p after the first ECO round: -58.0 ps; after the second: +4.1 ps (flow SDC, routed and extracted) | runs/signoff_n1.rst, runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst |
| hold buffers | watched as the tree's cost | p2: 7,651, 74% on scan links; q1b: 15,612 added after the tree; q2: 14,778; q2e: 8,256 after the tree (1,571 on scan inputs alone, about 490 before SRAM inputs) and 458 more on global routes; q3p: 7,259 after the tree and 1,441 on global routes | runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst |
| clock tree | built from the north pin, macros early | n1: port skew 88.5 ps against 50, clock slew 110.5 ps against 60 at TT (sign-off); q1b: insertion 718 ps at SS, spread 218 ps; q2e: registers 573.4 to 767.2 ps at SS (mean 675.8), SRAMs 13 to 128 ps ahead of the mean, 47 port registers more than 35 ps from the mean (worst +66.5 ps); q3p: 599.5 to 738.5 ps at SS (spread 139.0), 16 port registers outside 35 ps (worst +40.2 ps), placement parasitics | runs/signoff_n1.rst, runs/closure_q2.rst, runs/closure_q3.rst, flow/clock_report.tcl |
| clock-pin slew | at most 60 ps | n1 final: 275 pins over at SS, 207 at TT, 169 at FF (own check); q1b tree, placement parasitics: 308 pins at 60 ps or more at SS; q3p routed, extracted, before the ECO: 358 of 46,695 tree pins over at SS (worst 164.6 ps), 273 at TT (worst 157.2 ps); q3p after its ECO (159 clock repeaters): 75 of 47,013 tree pins over at TT (worst 100.2 ps), 118 at SS (worst 107.7 ps) | scripts/check_clock_slew.tcl, runs/closure_q1.rst, build/checks_e1 |
| global route | no overflow | n1: 358; p1, p2, q1b, q2, q2e, q3 and q3p: 0 | runs/route_r.rst, runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst |
| detailed route, DRC, LVS | clean | n1: 9,957 router violations, 453 LVS shorts; p2: 9,341 after two router iterations, stopped; q2e: 77,340 after pass 0, 13,833 after pass 1 (98 minutes) and 11,802 after pass 2 (75 minutes) and 2,402 after pass 3 (51 minutes), snapshots lost with the machine; q3p: 75,059 after pass 0 (54 minutes), 13,510 after pass 1 (63 minutes), 10,579 after pass 2 (41 minutes), most at the band channels' mouths and 27% on the clock trunks' double width on M4 and M5; q3p with the trunks under the new rule, stepped from 8,473: 0 router violations after 104 minutes, 0 antenna violations; finished without its ECO: drc fails M6.W.3 (63 markers) and M7.W.3 (7) in 339 of 1,692 windows, lvs 2 open trunk nets and no short (sign-off's routing check not yet run to its end); q3p after two ECO rounds, each routed to 0 router violations: drc passes, lvs 1 open trunk net (a one-point M6 path written by the router) | runs/signoff_n1.rst, runs/closure_q1.rst, runs/closure_q2.rst, runs/closure_q3.rst, build/so_e2_drc, build/so_e2_layout |
| setup slack into and out of macros | at least 30 ps | n1 final: band 5 in at 5.8 ps; q1b after the tree (placement parasitics): every SRAM input at least 37 ps once bands 2, 4 and 5 had their offsets cut; q3p routed, extracted, before the ECO: bands 2, 3 and 5 in at 20.5, 29.2 and 23.4 ps, worst out 53.9 ps | scripts/check_macro_slack.tcl, runs/closure_q1.rst |
| bench and mutants | all runs pass, 85% and 70% caught | 12 of 12 runs; 29 of 30 and 17 of 20; the four survivors each fail a unit check | signoff --only lock,design,bench,coverage,mutants at 226913a, runs/mutants.rst |
| coverage | 90% of lines and branches | 99.93% of lines, 99.19% of branches | the same run, and in CI |
| four-state run, control outputs after reset | none unknown | none unknown, traffic flows, on tests/cases/smallest and tests/cases/clamps (flows to +16 pixels) | make xsim at 226913a |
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
  (tests/cases/), the RTL of 226913a, the unit benches, the top-level
  testbench (tb/) with its rate tests at one and two engines (make engines),
  the four-state run on two cases and the scan shift simulation;
- the rate at one engine, at every width tested (80, 160 and 640) and with
  neighbouring grid points at opposite clamps;
- coverage and mutants in CI; each surviving mutant fails a unit check;
- the size row (locked size 350,000); the rtl row is no longer a tool row;
- on q3p after its second ECO, sign-off's size, structure, equiv, crossings,
  placement, grid, macros, power, ir, drc, corners, sdc, constrained and
  exceptions checks (build/so_e2_logic, build/so_e2_timing,
  build/so_e2_layout, build/so_e2_drc; drc in the 339 of 1,692 windows that
  the deck runs); the equiv and drc rows are closed;
- the flow through global routing without overflow, with the fixes listed
  above, a detailed route that can go on from its snapshots (make
  route-more, tried on the platform's gcd design), an ECO stage on the routed
  database in rounds (make eco, make eco-next; two rounds run through on
  q3p), and make handoff (LEF, Liberty at SS, TT and FF, SPEF, SDC, netlists, GDS, pin
  order and BIST map; built from n1's database).

Open (each with its row in signoff/pending):
- A layout of the present RTL. s1 (build/flow_s1) was started this session
  from synthesis; q3p's figures below are of the RTL of 443f160, and its
  build folder was lost with the machine, so its next ECO round cannot run.
- The rate at two engines: 3,834 and 3,262 cycles per 1,000 pixels on 80
  and 160 pixel wide frames and 4,557 at opposite clamps, against 3,000
  (engines2_narrow, _rate, _opposed). The 640-pixel frames meet it (2,851)
  now that engine 1 takes level-0 points alone while engine 0 runs a level
  row. At 80 pixels the level-0 work and the band wait behind the warper
  alone exceed the period (doc/plan.rst, "Throughput budget").
- The whole sign-off run of q3p with --record. Sign-off's routing check and
  its function group (bench, coverage, mutants, gatesim) have not been run
  on q3p. q3p is routed
  (build/flow_q3p, kept uncommitted): the router's database is
  5_route_routed.odb, the first ECO's result eco2_from.odb, the second's
  5_route.odb and 6_final.*. Next: make eco-next FLOW_WORK=build/flow_q3p
  ECO_ROUND=3 NUM_CORES=13 (the one broken trunk net below, the last setup
  misses and the slew violations; about 90 minutes), finishing and GDS, then
  the whole run. If build/ is lost, the block is placed and routed anew
  (make flow with a new FLOW_WORK), about two hours to global route and two
  and a half for a first route.
- LVS after the second ECO: 1 of 211,570 nets open, the clock trunk net
  clknet_6_8_0_clk_regs. The second round's router rerouted it while it
  repaired and wrote an M6 path of one point, the fault that had left two
  other trunk nets open in q3p's first route. make wire-check finds it, and
  the next ECO round routes it again. After the first ECO round lvs and
  equiv passed (build/so_e1_lvs), and equiv passes after the second.
- Setup and hold on q3p, flow SDC, routed and extracted: -57.4 ps of setup
  and -14.8 ps of hold before the ECO; -35.9 and -58.0 ps after the first
  round, whose repair had estimated +6.0 and +5.0 ps (the new clock
  repeaters' routed nets delay some registers by up to 130 ps more than
  estimated); -14.5 ps (TNS -0.07 ns, 10 endpoints) and +4.1 ps after the
  second round. The worst setup path ends at the engine's
  g_stream[2].g_slot[1].g_lane[3].lane_q[12] through place29431, a BUFx2
  driving 39 fF at 226 ps of slew that repair left alone.
- Clocks: on q3p before the ECO, 273 of 46,695 tree pins read over 60 ps at
  TT (358 at SS), and sign-off's clocks check failed only on slew (211
  register clock pins at TT; port skew passed everywhere). The first ECO
  round added 159 clock repeaters where loads lay beyond 40 um of their
  driver. After it the own check reads 75 of 47,013 pins over 60 ps at TT,
  worst 100.2 ps (35 registers, 30 buffers, the 10 SRAM clock pins, which
  the repeater script leaves out), and 118 at SS, worst 107.7 ps. The
  second round left the tree alone. Sign-off's clocks check after it
  (build/so_e2_timing) reads slew over 60 ps at 35 of 27,489 register clock
  pins at TT (worst 89.25 ps). Port skew had passed before the ECO and now
  fails in func and mbist, 66.5 ps at SS and 53.0 ps at TT, on the aligner's
  input registers behind the new repeaters, which the repeater script does
  not balance against the mean arrival. The tree is 22 buffers deep at its
  latest leaves, with four delay buffers at the root.
- Macro setup on q3p routed and extracted, before the ECO: bands 2, 3 and 5
  take 20.5, 29.2 and 23.4 ps on inputs from the warper's stream 1 request
  register, against 30 (scripts/check_macro_slack.tcl).
- Hold cells: about 8,700 on both q3 and q3p; on q2e 5,630 of them fed flop
  data inputs between gated and free branches of the tree, which the tree
  builder balances only by delay buffers (runs/closure_q2.rst).
- Electrical: the flow counts 618 slew violations and no capacitance
  violation over both corners on q3p routed, before the ECO; sign-off's
  electrical check has not been run on a layout since n1.
- The rtl check passed on q2's placement. On q3p after the second ECO it
  finds 95 of 28,265 registers whose next states differ from the RTL, all
  fed by flops that the old synthesis tied to 1, which the check starts at
  0. The synthesis now keeps such flops (runs/rtl_check.rst, "Constant
  registers"), and q3p's netlist is from before that, so the row stays open
  until a round from the new synthesis is signed off.
- IR drop rests on ideal supplies on every M9 pin shape; 1.09% is a lower
  bound.
- Sign-off's lef check does not apply to an ASAP7 block; the LEF is judged
  by the rebuilt check once views/ is renewed from the signed-off database.
- The stated 50,000 cells (cell_target): an engine is about six times the
  estimate (runs/first_synthesis.rst).
- scan_mode has no load in the RTL; the bench takes more than 40 seconds
  under load; `make flow` and `make signoff` have not been run through from
  a clean checkout.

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
                        # flow/eco_route.tcl; its route not yet run to its end on q3p)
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

CI passed in 51 minutes at the last landing (stop 19), with the padding,
most of it in synthesis and global placement of about 190,000 cells, against
an aim of 20.

`make ci` runs the model checks, the unit benches, the four-state run on two
cases, the bench at two engines (make engines), `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and `signoff run
--early` on the placed database.
