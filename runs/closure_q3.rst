Closure round q3
================

The machine was replaced between sessions: build/ came back empty, so q2e's
databases and its router snapshots (pass 3, 2,402 violations) are gone, with
every other stage database. Round q3 rebuilds the block from committed files,
the RTL of 443f160 and the flow of 85eaec1, from synthesis. Two placements of
one synthesis ran side by side at seven threads each:

- q3, the committed flow as it stood, which is q2e's flow with the router
  reporting its violations after every pass;
- q3p, the same with every cell padded by one site on each side in global and
  detailed placement (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1).

The padding is aimed at the router. q2e's global route used 20% of the
derated tracks (M2 33%, M3 30%, M4 25%), yet its detailed route spent four
passes and about 5.5 hours at 13 threads on local violations (77,340 after
pass 0). Its placement picture (runs/grt_q2e.png) shows the standard cells
packed to the 0.60 density target in the middle of the core and the corners
nearly empty, so the violations were taken to lie where neighbouring cells'
pins compete for the same tracks. Padding spreads the cells without a new
floorplan. Figures are read from the stage logs and the clock report
(flow/clock_report.tcl), with placement parasitics after the tree and global
route parasitics after global routing, flow SDC, slow corner unless stated.

q3 reproduces q2e
-----------------

At the end of its clock stage q3 reads the same figures as q2e to the last
digit: 8,256 hold cells, register arrivals 573.4 to 767.2 ps at SS, 47 port
registers more than 35 ps from the mean with the worst at +66.5 ps, setup
-58.3 ps after repair. The flow repeats at its thread counts, though q2e's
stages ran at six and ten threads and q3's at seven.

Padding against none
--------------------

.. list-table:: q3 and q3p, same synthesis
   :header-rows: 1

   * - figure
     - q3 (no padding)
     - q3p (one site each side)
   * - global placement HPWL
     - 1,727,534 um
     - 1,874,470 um (+8.5%)
   * - setup after the tree and repair
     - -58.3 ps, 106 endpoints, TNS -2.21 ns
     - -27.2 ps, 16 endpoints, TNS -0.21 ns
   * - register arrivals at SS
     - 573.4 to 767.2 ps (spread 193.8)
     - 599.5 to 738.5 ps (spread 139.0)
   * - register arrivals at FF
     - 362.5 to 487.1 ps (spread 124.7)
     - 366.6 to 443.1 ps (spread 76.5)
   * - port registers outside 35 ps of the mean
     - 47, worst +66.5 ps
     - 16, worst +40.2 ps
   * - cells added by hold repair after the tree
     - 8,256
     - 7,259
   * - global route overflow
     - 0
     - 0 (after 10 extra iterations)
   * - global route wire
     - 2,554,921 um (19.6% of resources)
     - 2,797,071 um (21.6%)
   * - setup on global routes after setup repair
     - -27.1 ps, 18 endpoints, TNS -0.14 ns
     - -35.7 ps, 10 endpoints, TNS -0.21 ns
   * - cells added by hold repair on global routes
     - 458
     - 1,441
   * - at the end of the global route stage
     - setup -40.0 ps (TNS -0.16 ns), hold +15.0 ps
     - setup -35.7 ps (TNS -0.50 ns), hold +4.2 ps
   * - stage time, seven threads, the other round beside it
     - 64 minutes
     - 69 minutes

Why the padding moves the clock figures this far was not read. The worst
setup endpoint on q3p's global routes is the engine's iteration register
error_q[41], one of the known causes in the issue; on q3 a clock gate enable
in the aligner.

Hold is read with the flow SDC, whose 15 ps margin the repair works to; q3p's
+4.2 ps is after the legalization at the end of the stage (flow/grt_post.tcl)
and still meets hold without the margin. q3 ends where q2e ended (-40.0 ps,
TNS -0.16 ns).

.. image:: grt_q3p.png

q3p after global route, with its placement density (flow/floorplan_image.tcl,
KMC_IMAGE_RESOLUTION=0.8). Against q2e's picture (runs/grt_q2e.png, which q3
repeats) the cells reach further east and north-east and the dense orange
spots in the middle are gone.

q3p went to the detailed router alone at 13 threads at the end of its global
route (make post-grt), since its clock arrivals are closer together at both
corners, its port registers are within the 50 ps limit on placement
parasitics, and its setup on global routes is within 5 ps of q3's. The hold
cells are not fewer in the end: q3p adds 1,441 on global routes against
q3's 458, so that both rounds carry about 8,700.

Worst setup paths on q3p's global routes
----------------------------------------

Read in a session of our own on q3p's 5_1_grt.odb with global-route
parasitics (report_checks at the slow corner, flow SDC as the stage wrote
it): worst -35.7 ps, TNS -0.50 ns, the same as the stage's log.

- The engine's error_q[37] to error_q[55] (-35.7 to -16.3 ps), from
  h_buffer_q[1] and the buffers' row_out registers. The data path is 940 ps;
  the launching register is clocked at 665.7 ps and error_q[41] at 583.8 ps,
  so 82 ps of skew stands against the path. error_q's leaf
  (clkbuf_9_10__f_clk_regs) is one of the earliest of the tree, about 90 ps
  ahead of the mean. The tree reaches it through 22 buffers, four of them
  delay buffers at the root, and chains of BUFx12 with one load each on the
  trunks.
- out_ready to the clock gate enables of the warper's output head
  (u_head_gate/u_icg_split1 to 5, -34.0 to -15.5 ps) and to out_data[16]
  (-16.6 ps). The input delay counts from the mean register arrival (668 ps)
  while the gates are clocked at 480 ps, and the path passes three hold
  buffers (154 ps in all) and a buffer with 76 loads (147 ps slew at the
  gate enables, 58 ps of gate setup).

Useful skew, tried on q3's clock-stage database
-----------------------------------------------

flow/useful_skew.tcl moves a register whose data input fails setup and whose
clock is early to a later leaf within 30 um, by what its input needs, as far
as the setup slack of the paths it launches and its hold slack allow (5 ps
margin), reads every move back and undoes those that made the register's
worst slack or its hold worse. It was run once in a session of our own on
q3's 4_cts.odb (placement parasitics, the stage's written SDC). That session
reads setup -66.5 ps (TNS -3.08 ns) and hold -51.9 ps, where the stage's log
shows setup repair ending at -58.3 ps before the SRAM offsets and hold repair,
and hold repair ending at +15.0 ps; the global route stage, which loads the
same database and SDC, also begins its hold repair from about -52 ps, on an
SRAM write-data input. The cause of the gap was not read. On that baseline:

- 89 registers failed setup at their data input; 47 were left (no leaf in
  reach at the needed arrival, too little slack to give, or behind a clock
  gate), 42 moved, 15 kept and 27 undone.
- TNS went from -3.08 to -2.99 ns; the worst slack did not move.
- Hold after a move fell by more than the shift, up to 67 ps for 18 ps of
  shift: a register moved off the leaf of the registers that feed it loses
  the common clock path, and with it the pessimism removal on the short
  paths.

The gain is too small for a round's time, so the step is in the flow but off
(KMC_USEFUL_SKEW = 0 in flow/config.mk). It has not been run in a clock stage.

Detailed route of q3p
---------------------

make post-grt on q3p's global route, alone at 13 threads. Pin access took
seconds, not q2e's 17 minutes, since the global route stage had stored the
access points in the database.

.. list-table:: Router passes, q3p against q2e (both at 13 threads)
   :header-rows: 1

   * - pass
     - q3p time
     - q3p violations
     - q3p memory peak
     - q2e time
     - q2e violations
   * - 0
     - 54 min
     - 75,059
     - 44.3 GB
     - 89 min
     - 77,340
   * - 1
     - 63 min
     - 13,510
     - 45.5 GB
     - 98 min
     - 13,833
   * - 2
     - 41 min
     - 10,579
     - 45.5 GB
     - 75 min
     - 11,802

The padding took pass 0 down by 40% in time but hardly in count. The
router's summary after pass 0, by kind and layer (the largest entries):

.. list-table:: q3p's violations after pass 0
   :header-rows: 1

   * - kind
     - M2
     - M3
     - M4
     - M5
     - vias
   * - end-of-line keep-out
     - 18,240
     - 2,087
     - 2,954
     - 511
     -
   * - recheck (not yet checked again)
     - 11,330
     - 6,551
     - 2,088
     - 605
     -
   * - short
     - 3,930
     - 1,114
     - 2,033
     - 1,084
     - 457 (V1 to V6)
   * - metal spacing
     - 1,199
     - 3,302
     - 3,703
     - 1,365
     - 195 on M1
   * - end of line
     - 2,948
     - 608
     - 640
     - 111
     -
   * - rectangle only
     -
     -
     - 2,912
     - 1,384
     -
   * - cut spacing table
     -
     -
     -
     -
     - 1,227 (V3), 1,482 (V4)

The violation report asked for after every pass was not written for pass 0;
the router wrote it from pass 1 on (5_route_drc.rpt-1.rpt).

Where the violations of pass 1 lie
----------------------------------

scripts/drc_summary.py on the report of pass 1 (13,510 markers): by kind,
end-of-line keep-outs on M2 3,099, rectangle-only on M4 2,046, spacing on M3
1,344, end-of-line keep-outs on M4 854, rechecks on M2 826, rectangle-only on
M5 713, spacing on M4 708 and end of line on M2 671 lead. By place, 221 of
the die's 20 um squares hold markers, and the 25 busiest hold 37.6% of them:

- the core just above the southern row (y 80 to 140 um), from x 140 to 300
  um, around the mouths of the channels between band macros 1 and 4
  (x 220.8 to 240.8 um) and 2 and 5 (x 307.3 to 327.3 um), and of 0 and 3
  (x 134.3 to 154.3 um); the four busiest squares, x 200 to 280 um at y 100
  um, hold 1,315 markers;
- the core just below the northern row (y 220 to 260 um), at x 140 to 240
  um, the mouths of the northern channels;
- the core around the grid-flow and warper-tap SRAMs in the east (x 380 to
  440 um, y 240 to 280 um).

The fakeram pins are on M4 along one long edge of each SRAM (1,267 on each
band SRAM), so every net of both band SRAMs of a pair leaves its 20 um
channel through the channel's mouth, where the collars and the stream logic
sit at the full placement density. The flow now caps the density for global
placement in a band 40 um into the core and 20 um beyond the channel on each
side of every band channel's mouth, at 40% (flow/gp_pre.tcl,
KMC_BAND_MOUTH, KMC_BAND_MOUTH_SIDE, KMC_BAND_MOUTH_DENSITY).

It was tried once, in global placement only (q4m: q3's floorplan, the flow
with padding and the caps, two threads beside the router): placement and the
CI checks after it ran through, but the wire grew from 1,873,443 um of HPWL
before legalization on q3p to 2,100,762 um (+12%). The six mouths cover
14,400 um2 of the densest part of the core; capped from 60% to 40%, they
push about 2,900 um2 of cells, an eighth of the standard-cell area, away from
the SRAM pins that those cells drive. The cap is therefore off
(KMC_BAND_MOUTH = 0) until a milder one is judged at global route; q3p's
route goes on without it.

Clock trunks and the rectangle-only rule
----------------------------------------

After pass 2 (10,579 markers) the rectangle-only markers on M4 (1,910) and
M5 (525) and 445 spacing markers on those layers lie on clock trunk nets,
all but four of them: 460 nets of the tree ahead of the clock gates, which
carry double width and spacing on M4 to M7 (flow/clock_ndr.tcl). That is 27%
of the pass's markers, and the rectangle-only count on M4 fell only from
2,046 to 1,910 from pass 1 to pass 2. The technology LEF gives M2 to M7 a
rectangle-only rule; where a double-width wire on M4 or M5 meets its vias,
the shapes are no longer rectangles, and the leaves, on the default rule,
show none. The trunk rule now doubles the width on M6 and M7 only and keeps
double spacing on M4 to M7 (checked in a session of our own: M4 and M5 24 nm
wide at 48 nm spacing, M6 and M7 64 nm at 64 nm). It takes effect at the next
global route; q3p's trunks keep the old rule, so its route is not expected
to clear these markers by more passes, and the trunks would have to be
routed again under the new rule.

The other busy places after pass 2 are where they were after pass 1: the
core above the southern channels' mouths (x 200 to 280 um, y 100 to 140 um)
and a square at (240, 180) um with 126 end-of-line keep-outs on M2.

So that q3p's route can go on without a new placement, make route-more takes
KMC_TRUNK_RULE_AGAIN=1: flow/trunk_rule.tcl gives every net of the old trunk
rule the new one and removes its wires, and the router routes them again
along their global routes. On q3p's snapshot of pass 2, read in a session of
our own without routing, it moved 576 trunk nets; on a database without the
old rule (q3's floorplan) it stops with FLW-0970.

q3p's pass 3 was stopped 2 minutes in, and the route went on from the
snapshot of pass 2 with the trunks under the new rule (make route-more
KMC_TRUNK_RULE_AGAIN=1, 13 threads; the old pass 2 is kept as
q3p_pass2_oldtrunks.odb). Pin access took seconds. Its first pass took 41
minutes to 8,635 violations, against 10,579 after pass 2 with the old rule:
rectangle-only markers on M4 and M5 went from 1,910 and 525 to none, those
on M6 and M7 are 67 and 4 (19 and 4 before); spacing on M4 rose from 515 to
827 and on M5 from 78 to 224, and shorts on M4 from 201 to 424, where the
576 trunks were routed again in one pass. The route was still running at
this commit; its later passes are for the next session to read from its
snapshots and log (logs/.../5_2_route_more.log).

The route resumed, and the router's idle passes
-----------------------------------------------

The next session went on from the snapshot of the trunk-rule run's first
pass (8,635 violations; make route-more ROUTE_FROM=q3p_trunk_pass0.odb, a
copy of that snapshot, 13 threads, alone). Its passes 0 and 1 took 47 and 41
minutes and ended at 8,473 violations both, with the same wire length
(2,398,448 um) and via count (2,364,378) to the last digit: pass 1 changed
nothing. The router's source explains it: on a database whose nets already
have wires, its schedule runs passes 0 to 2 in incremental mode, which
routes only the nets that have no wires (after a snapshot, none but the
trunks that flow/trunk_rule.tcl had cleared), and starts repairing at pass 3.
The same was seen on the platform's gcd design, routed one pass to 63
violations and then routed on: 49, 49 and 49 after passes 0 to 2, none after
pass 3. Every resumption of q3p so far has therefore cost three passes of
about 45 minutes each before its first repair.

make route-more (and the ECO's route) now steps the router instead
(flow/stepped_route.tcl, detailed_route -single_step_dr): one incremental
pass, which routes the nets without wires and finds the violations, and then
the router's own repair schedule from pass 3 on, with the same parameters,
until no violation is left, the schedule ends, or KMC_ROUTE_MINUTES pass. In
this mode the router writes no snapshot, so the minute limit is what keeps a
session's work: the wires are written when it is reached. On gcd the stepped
route read 49 violations after its incremental pass and none after its first
repair pass, and with a limit of 0.0001 minutes it stopped before pass 3 and
wrote the database.

The run above, started before this change, stopped 8 minutes into its idle
pass 2 with DRT-1231 (the scan input of
u_warp/u_warper/h_upper_right_q[13], at (188.1, 92.6) um, just west of the
southern channel mouths, "does not have access point"), the router trap that
'signoff help closing' reports for an ECO's route on asap7. The stepped route
now handles it: the passes done are written (drt::step_end), the wires of
the nets on the pins that the log names are removed, and the route starts
again, at most three times (tried on gcd with a mocked stop: it restarted and
routed clean; another error stops the stage). The route went on, stepped,
from the snapshot of that run's pass 1 (8,473 violations), alone at 13
threads, with a limit of 140 minutes (make route-more
ROUTE_FROM=q3p_s14_pass1.odb KMC_ROUTE_MINUTES=140).

q3p routed
----------

The stepped route read 8,473 violations after its incremental pass (44
minutes), 1,629 after repair pass 3 (45 minutes), 107 after pass 4, 36, 5,
5, then 4 from pass 8 to pass 16, 9 after pass 17 and none after pass 18, 104
minutes in all (13 threads, 45.2 GB peak). Antenna check after the route:
0 net and 0 pin violations, so no repair ran. Wire length 2,398,836 um,
2,366,943 vias. make route-more then placed the fill cells and wrote
5_route.odb (build/flow_q3p, not committed). This is the first layout since
n1 routed to its end, and the first ever with no router violation.

First timing on the routed layout (make eco's first step,
flow/eco_timing.tcl: OpenRCX extraction, the flow SDC, slow and fast
corners, before any ECO): setup -57.4 ps, TNS -1.14 ns; hold -14.8 ps; 618
slew violations and no capacitance violation (the flow's count over both
corners). The global route's estimate had read -35.7 ps and +4.2 ps.

- Worst setup: u_warp/u_warper/g_stream[0].lane[1] to
  u_warp/u_warper/h_upper_left_q[10], whose clock arrives 98.7 ps before the
  launching register's (633.5 against 534.8 ps, 34.5 ps of it given back as
  common path), through 16 cells with buffers driving 26 to 32 fF at 70 to
  120 ps of slew. The 40 worst endpoints are the warper's h_upper_left_q and
  h_upper_right_q, the pyramid's g_group[1].source_q (from band SRAM read
  data), the engine's u_hessian a_q and error_q, and one output-head clock
  gate enable of the warper's stream 1.
- Worst hold: scan_in[5] to a data_entry_q register of the warper's stream
  0 at FF, -14.8 ps: the register is clocked 61.6 ps after the input's
  budget reference (397.5 against 335.9 ps).

Own checks on that database with the same extraction (make clock-slew and
make macro-slack with KMC_ODB=5_route.odb and KMC_SPEF=eco_before.spef):

- Clock-pin slew at SS: 358 of 46,695 tree pins over 60 ps in every mode,
  worst 164.6 ps at u_pyramid/g_group[0].pixel_q[12]; by class, 84 buffer
  inputs (worst 134.2 ps), 3 clock gates (78.6), 261 registers (164.6) and
  10 SRAM clock pins (106.0).
  At TT: 273 pins over, worst 157.2 ps at the same register. The worst
  pins sit on two kinds of net: short subtrees behind clock gates whose one
  BUFx12 drives a few far registers (u_pyramid's pixel_clock_split2, 6
  loads, 144 to 165 ps at SS; the warper's u_clock_split5, 8 loads; the band
  BIST's gated_clock, 7 loads), and trunk buffers with many leaf buffers on
  one net (clkbuf_5_31_0_clk drives 17 leaf buffers, whose inputs read 127
  to 134 ps). Both are the tree's structure, which the ECO's repair_design
  does not touch on clock nets.
- Macro setup: three SRAMs below 30 ps on their inputs, all from the
  warper's stream 1 request register: band 2 at 20.5 ps (addr_in[0]), band
  3 at 29.2 ps (ce_in), band 5 at 23.4 ps; the worst output is band 3's
  rd_out[117] at 53.9 ps. Every other macro has at least 43.1 ps in and
  53.9 ps out.

make eco was stopped after that first step: the session had no time for
its repair and stepped route (an incremental pass of about 45 minutes on
this block). It runs next on 5_route_routed.odb, which make eco keeps as
the router's database.

Finishing and sign-off groups before the ECO
--------------------------------------------

So that sign-off could read the routed layout this session, q3p was
finished without its ECO (the ORFS do-finish and do-gds steps on the routed
5_route.odb, four threads, 6_final.odb and 6_final.gds in build/flow_q3p).
The flow's final report reads setup -57.4 ps at the slow corner, hold -3.8
ps there and -14.8 ps at the fast one, slew up to 448.3 ps against 320 at a
band 2 collar input, and 11.44% of IR drop on VDD at the slow corner. That
figure is the flow's own analysis with its own supply assumption, not
sign-off's ir check, which has not been run on q3p. Sign-off ran by groups,
each with its own --out (build/so_q3p), on that database and GDS:

- placement PASS (4 of 4), grid PASS (7 of 7), macros PASS (15 of 15);
  antenna N/A (the kit has no antenna rules);
- logic: size PASS, structure PASS, crossings PASS, frozen N/A; equiv FAIL:
  4 of 27,489 registers' next states differ from the synthesized netlist,
  g_band[2].u_collar.ce_q, g_band[3].u_collar.addr_q[7],
  g_band[5].u_collar.addr_q[2] and u_warp.u_output.g_slot[2].entry_q[36];
- rtl OPEN: 99 of 28,265 registers' next states differ from the RTL, the
  four below among them, then u_flow.u_schedule.retire_q[0] and [1] and 94
  more, not yet read (q2's placement had passed this check);
- lvs OPEN (its row in signoff/pending): no short, 2 of 210,629 nets open,
  both clock trunk nets under the trunk rule (clknet_4_5_0_clk_regs,
  clkbuf_macro_17/A not reaching clkbuf_5_11_0_clk_regs/A, and
  clknet_1_1_3_clk, delaybuf_100_clk/A not reaching clkbuf_2_2_0_clk/A),
  though the router called every net routed. Not yet read further.

The equiv miss is a flow fault. The four registers are exactly those of the
44 that flow/port_clock.tcl moved in q3p's clock stage ("Port clocks: ...
from ... to clknet_9_320__leaf_clk_regs" and the like in 4_1_cts.log) which
sat behind a clock gate: in the final netlist g_band[3].u_collar/addr_q[7]
hangs on a free-running leaf (clknet_9_68__leaf_clk_regs) while addr_q[6]
stays on the collar's gated clock. The script moved any port register whose
clock driver was a buffer, and the tree builder puts buffers below the
gates too. It now moves only registers on nets of the tree ahead of the
gates (the tree walked from clk through buffers alone), and names the
others as left on a gated net. That takes effect at the next clock stage
and has not been run yet. q3p's four registers need their gated clocks back
on the routed database by ECO: a leaf net under the same gate, near each
register, with both nets routed again.

flow/clock_roots.tcl does both. It names every register's clock root, the
clock port or a clock gate by its enable and test-enable nets (traced back
through buffers, since flow/clock_gate_split.tcl splits gates into copies
with the same enables), writes them from the placed database and compares
another database with them. make clock-roots-check (in make own-checks)
fails on q3p's final database, naming exactly the four registers that equiv
found (27,489 compared), and passes on the placed database itself. make eco
now writes the roots from 3_place.odb and, before its repair, moves each
register whose root changed to the nearest leaf of its root, so that its
old and new clock nets are routed again with the ECO's other nets. In a
session of our own on q3p's final database (no routing), the fix moved the
four (band 2's ce_q to clknet_1_1__leaf_g_band[2].u_collar/gated_clock and
so on) and a second comparison then found none changed. make eco itself has
not been run with it.

The timing group had not ended when the session had to land and was
stopped after its first checks had printed:

- corners PASS (14 of 14);
- slack OPEN: setup -57.4 ps at SS in func and mbist (56 of 60,936
  endpoints, 1.144 ns in all, the warper path above), hold -4.2 ps at TT
  (1 endpoint) and -8.7 ps at FF (3 endpoints, 12.4 ps in all), all from
  scan_in[5], in func, shift and mbist; shift meets setup and meets hold at SS;
- electrical OPEN: 603 pins over the 320 ps slew limit at SS, 351 at TT and
  356 at FF, worst 448.3 ps at a band 2 collar input;
- parasitics FAIL: the same two clock trunk nets that lvs finds open
  (clknet_4_5_0_clk_regs, clknet_1_1_3_clk) have no or partial parasitics,
  so their wires in the database are broken too, though the router called
  every net routed;
- clocks, sdc, constrained and exceptions had not printed.

The setup miss is the flow's -57.4 ps to the digit; hold reads -8.7 ps at
FF where the flow's own SDC read -14.8 ps at its fast corner. The routing
check (layout group) and the decks' drc were not run to their end, and
gatesim, power and ir were not started.

The two open trunk nets
-----------------------

Each of the two nets that lvs finds open holds, in the database, a path of
one point on M6 that neither a via nor a second point follows: the M6
segment of clknet_4_5_0_clk_regs that starts at (76.38, 259.344) um and
should run east to the VIA67 at (82.192, 259.344) um, and one of
clknet_1_1_3_clk at (318.06, 221.2) um. Both nets are under the trunk rule,
which doubles the width on M6 and M7. The rest of each net is there, so the
west end of the first (clkbuf_macro_17 and 18) hangs off the trunk. The
router's own database (drt_stepped.odb, written straight after the stepped
route) already has both paths, so they are lost between the router and the
database, not in finishing. We read every net's wire in drt_stepped.odb and
in 6_final.odb (210,626 nets each): these are the only two such paths.

flow/wire_paths.tcl finds such paths, and make wire-check (in make
own-checks) fails on any. On q3p's 6_final.odb it fails with exactly these
two nets. make eco routes every such net again, and reads the wires once
more after its route.

The ECO on q3p, first runs
--------------------------

make eco ran on q3p's routed database (5_route_routed.odb) at 13 threads,
three times before its route:

- The first stopped in insert_buffer, on the first clock repeater, with a
  floating-point exception in the detailed placer
  (dpl::Opendp::pointOffMacro). remove_fillers had run before it. The same
  insertions in a session of our own without remove_fillers had run
  through, so the repeaters now come first.
- The second stopped in repair_design with RSZ-0074 ("found route to 1
  pins, expected 3") on a net of the iteration unit that nothing had
  changed. Incremental global routing had been started ahead of repair,
  which the stock global-route stage does only around legalisation. Repair
  now estimates the nets it changes from placement, with the extracted
  parasitics kept on all others, and the incremental global route starts
  before legalisation.
- The third ran its repair through. Its figures, read from its log:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - clock repeaters (flow/clock_slew_eco.tcl)
     - 418 clock load pins over 55 ps on 67 nets (worst 164.6 ps), SRAM
       pins left out
     - 159 BUFx12 added
   * - repair_design
     - 259 slew violations
     - 251 buffers, 7 cells resized, none left (estimated)
   * - setup repair, flow SDC
     - 36 endpoints, WNS -53.2 ps
     - +6.0 ps (estimated), 7 buffers, 24 cells resized, 13 pin swaps
   * - hold repair
     - 183 endpoints, WNS -44.0 ps
     - +5.0 ps (estimated), 206 hold buffers

Hold read -44.0 ps there against -14.8 ps before the ECO. The worst endpoint
was a warper stream's flight_source_q[1] scan input, whose clock the
repeaters had delayed. In all 679 cells were added or resized, and 1,301
nets lost their wires to be routed again (the ECO's nets, the four moved
registers' clock nets and the two broken trunk nets).

The route of that third run stopped too. Its incremental pass met DRT-1231
at 90% (u_warp/u_warper/g_stream[4].u_stream/g_entry[0].data_entry_q[138]
SE), and flow/stepped_route.tcl wrote the partial pass back, removed that
net's wires and started the pass again in the same session. The second pass
ended at 18,187 violations with DRT-0206: checkConnectivity found 468 nets
broken, among them clock nets whose loads the repeaters had taken over. The
session then stopped, and the two hours of the run gave no database.

make eco is now two stages. eco-place writes eco_placed.odb after repair,
legalisation and the incremental global route, and keeps it while its
inputs' checksum is unchanged. flow/eco_route.tcl routes it in a session of
its own, and after a DRT-1231 stop make starts it again from
eco_placed.odb, with every net named so far unwired, up to four times.
Before routing it checks that every net to route has guides in the
database. eco-place was run again this session; the route is the next
session's first run. Not yet known: whether DRT-0206 comes from the
restart or from the incremental pass on this database itself.

DRC on q3p's GDS before the ECO
-------------------------------

Sign-off's drc ran on q3p's GDS as finished without the ECO (``--only drc -j
4``, build/so_q3p_drc, 49 minutes, after a first start at two cores was
stopped to leave the router its memory). The deck ran on 339 of the die's
1,692 windows::

    OPEN  drc          3 of 5 items passed, 2947 s
            fail rule/M6.W.3: 63 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (264.99, 113.42) in kawarau_mc, (265.07, 113.42) in kawarau_mc, (223.52, 129.49) in kawarau_mc and 60 more; stock blocks have none
            fail rule/M7.W.3: 7 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (158.42, 252.85) in kawarau_mc, ...
            note: 161817 markers lie in 17 rules that stock blocks break too, and are not judged

Against n1's 12 rules, only these two are left. Both come from the clock
trunk rule: its width on M6 and M7 is twice the minimum of 32 nm, and the
deck flags every edge of 64 nm, which each trunk wire's end has.
flow/clock_ndr.tcl now gives the trunks three times the minimum, 96 nm,
which is an odd multiple and still fits within two tracks at double spacing.
make eco moves q3p's 576 trunk nets to that width (flow/trunk_width.tcl) and
routes them again with its other nets. Neither has been run through yet.

Timing group on q3p before the ECO, run to its end
--------------------------------------------------

The timing group ran again on q3p's final database without the ECO
(``--only timing -j 4``, build/so_q3p_timing, 74 minutes beside the ECO's
repair and route) and this time to its end. The checks that the last
session had not reached all pass except the clock slew:

- sdc PASS (29 of 29), exceptions PASS (3 of 3), constrained PASS (26 of
  26), corners PASS (14 of 14);
- clocks OPEN, 12 of 15 items: the port registers' skew passes in every
  mode and corner; slew fails at TT in func, shift and mbist alike, 211 of
  27,489 register clock pins over 60 ps, worst 157.23 ps at
  u_pyramid/g_group[0].pixel_q[12] (the pyramid net of the repeater table
  above);
- slack, electrical and parasitics as the first run read them (setup
  -57.37 ps at SS, hold -8.69 ps at FF from scan_in[5], 603 slew pins at
  SS, the two open trunk nets).

The ECO's route from the placed database
----------------------------------------

make eco then routed eco_placed.odb (made at c038833, before the trunk width
change) in a session of its own at 13 threads, with the net that DRT-1231
had named before (net41139, data_entry_q[138]'s SE) listed in
eco_access_nets.txt by hand to save one start. The guide check found all
1,304 nets to route with guides. The stepped route ran through:

.. list-table::
   :header-rows: 1

   * - step
     - minutes from start
     - violations
   * - incremental pass
     - 33
     - 13,535
   * - repair pass 3
     - 73
     - 7,211
   * - repair pass 4
     - 86
     - 89
   * - repair passes 5 and 6
     - 90
     - 2
   * - repair pass 7
     - 91
     - 0

No DRT-1231 and no DRT-0206 came up, and the wire read after the route found
no broken path. The session then stopped in the port check before it wrote
the database: "Ports without a buffer of their own: scan_in[1], scan_in[2],
scan_in[5], scan_in[6]". The ECO's hold repair had put cells on those port
nets ahead of their port buffers. eco-place now holds every port net
(dont-touch) while repair runs and runs the port check before it writes
eco_placed.odb, and eco_route writes the routed database before its own
port check. The routed result was lost, so the route is to run again, now
with the trunk nets at triple width as well.

make eco-place then ran again with the trunk width and the held port nets
(flow of 2f520af). Its repair figures are those above to the
digit, with the 206 hold cells now behind the port buffers ("Port buffers:
every connected port meets one buffer"). 576 trunk nets took the triple
width, and 1,866 nets lost their wires. A read of the written
eco_placed.odb found all 1,868 nets without wires guided. Its route is the
next run.

The first ECO routed and read back
----------------------------------

make eco FLOW_WORK=build/flow_q3p NUM_CORES=13 (flow of fd615f8) skipped
eco-place by its checksums and routed eco_placed.odb in one attempt, with
the one net that DRT-1231 had named before listed. All 1,869 nets to route
had guides. The stepped route (log 5_4_eco_route_1):

.. list-table::
   :header-rows: 1

   * - step
     - minutes from start
     - violations
   * - incremental pass
     - 26
     - 14,492
   * - repair pass 3
     - 65
     - 7,712
   * - repair pass 4
     - 77
     - 158
   * - repair passes 5 and 6
     - 79
     - 5
   * - repair pass 7
     - 80
     - 0

The router's peak was 46.8 GB. No DRT-1231 or DRT-0206 came up, the wire
read after the route found no broken path, and the port check passed. make
wire-check passes on the routed 5_route.odb. The extraction after the ECO
(flow/eco_timing.tcl, flow SDC, slow and fast corners) read:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - repair's estimate
     - routed and extracted
   * - worst setup slack
     - -57.4 ps
     - +6.0 ps
     - -35.9 ps (TNS -0.28 ns, 15 endpoints)
   * - worst hold slack
     - -14.8 ps
     - +5.0 ps
     - -58.0 ps (320 endpoints within the 5 ps margin)
   * - slew violations (flow's count)
     - 618
     - 0
     - 206

The estimates missed on clock nets. The worst hold path,
u_mbist/u_band/fail[2] (SI, from a g_lane[3].lane_q register), is clocked
through three of the new clock repeaters in a row, 385 to 491 ps at FF,
against 334 ps at its launching register. The three routed repeater nets add
22.6, 17.0 and 16.1 ps of wire delay at FF, with 50 to 70 ps of slew at each
repeater's input. The second, u_aligner/g_pack[6].pixel_q[26], is clocked
at 454.5 ps against 335.3 ps. The worst setup path ends at
g_stream[2].g_slot[1].g_lane[3].lane_q[12] in the engine. Its data runs
through place29431, a BUFx2 that drives 39.3 fF at 264 ps of slew, then
75 ps and 80 ps of wire to the next two buffers. These were read with
report_checks on 5_route.odb and its extraction, in probe sessions that were
not committed.

The finished database (do-finish, do-gds at 8 threads, 15 minutes) was then
read by sign-off in part and by the own checks:

- signoff --only lvs,equiv (build/so_e1_lvs): lvs passes 7 of 8 items and
  equiv 6 of 7. Each fails only because its pending row has nothing left to
  cover. The two open trunk nets are routed, and the four registers are back
  on their gates. Both rows are removed from signoff/pending.
- make clock-roots-check passes: 0 of 27,489 registers changed root.
- make clock-slew at TT: 75 of 47,013 tree pins over 60 ps (273 before the
  ECO), worst 100.2 ps at g_band[11]'s SRAM clock pin. They are 35
  registers, 30 buffers (the worst at repeater inputs, 100.0 ps) and the 10
  SRAM clock pins, which the repeater script leaves out. At SS: 118 over
  (358 before), worst 107.7 ps.

The second ECO round
--------------------

make eco-next (flow of 468c0ea) repairs the routed result of the first ECO
again, with the parasitics extracted from its own wires and the clock fixes
left out. eco_after.sum, the checksum that ties eco_after.spef to the
5_route.odb that it was extracted from, was written by hand for this first
use, since make eco of fd615f8 did not yet write it. The extraction had run
in the same make eco, directly after the route that wrote that database.

Its repair stage (log 5_4_eco2) read the first round's routed timing to the
digit (setup -35.884 ps, 25 endpoints under the 5 ps margin; hold -57.953 ps,
320 endpoints under it). It made these changes:

- repair_design: 28 buffers and 1 resize on 131 slew violations;
- setup: 28 resizes, 26 of them Vt swaps, and 1 buffer, to an estimated
  +5.3 ps;
- hold: 15 hold buffers, to an estimated +5.1 ps.

318 cells were added or resized, the port check passed, and 654 nets lost
their wires.

The first route attempt stopped at 30% of the incremental pass with DRT-1231
on net40599 (the SE pin of a g_buffer[2] rows_q register), a net that the ECO
had not touched. make started the route again from eco2_placed.odb with that
net's wires removed (log 5_4_eco2_route_2):

.. list-table::
   :header-rows: 1

   * - step
     - minutes from start
     - violations
   * - incremental pass
     - 35
     - 1,980
   * - repair pass 3
     - 70
     - 758
   * - repair pass 4
     - 74
     - 17
   * - repair passes 5 and 6
     - 76
     - 1
   * - repair pass 7
     - 76
     - 0

The router's peak was 45.5 GB. After the route the wire read found one
broken path (FLW-0901): clknet_6_8_0_clk_regs, a trunk net that neither
round had meant to route again, now holds an M6 path of one point at
(246.492, 115.664) um. make wire-check fails on the routed 5_route.odb with
exactly that net. This is the same fault as q3p's two open trunk nets: the
router writes a one-point M6 path on a trunk net that it routes again while
it repairs. eco_route.tcl only warns on such a net, so the database was
written. A further round routes it again, since eco.tcl re-routes broken
nets in every round.

The extraction after the round (flow SDC, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - figure
     - after round 1
     - after round 2
   * - worst setup slack
     - -35.9 ps (TNS -0.28 ns)
     - -14.5 ps (TNS -0.07 ns)
   * - worst hold slack
     - -58.0 ps
     - +4.1 ps
   * - slew violations (flow's count)
     - 206
     - 211

Sign-off by group after the second ECO
--------------------------------------

The second round's database was finished (do-finish, do-gds at 6 threads,
about 20 minutes, flow of 468c0ea). Sign-off (signoff 1.6d) then ran in four
parallel --only runs on build/flow_q3p, each with its own --out. This was not
a whole run and nothing was recorded.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - build/so_e2_logic (-j 2)
     - size, structure, equiv, crossings, frozen, rtl
     - size, structure, equiv (6 of 6) and crossings pass; frozen N/A; rtl
       open, 95 of 28,265 registers, all behind the old synthesis's tied
       flops
   * - build/so_e2_layout (-j 2)
     - placement, macros, grid, routing, antenna, lvs, power, ir
     - placement, grid, macros, power and ir pass; antenna N/A (the kit has
       no antenna rules); lvs fails on 1 of 211,570 nets,
       clknet_6_8_0_clk_regs; routing: see below
   * - build/so_e2_drc (-j 4)
     - drc
     - no rule fails in the 339 of 1,692 windows that the deck ran (258
       rules). The GDS holds every wire, via, pin and cell of the database.
       The check fails only because its pending row has nothing left to
       cover. The trunks' triple width removed M6.W.3 and M7.W.3, and the
       row is removed.
   * - build/so_e2_timing (-j 4)
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - corners, sdc (29 of 29), constrained (26 of 26) and exceptions (3
       of 3) pass; slack 52 of 54 items, hold passing in every mode at
       every corner, setup -14.45 ps at SS in func and mbist (10 of 60,936
       endpoints, 66 ps in all); electrical: slew 209 pins over at SS, 158
       at TT, 147 at FF, no capacitance or fanout miss; parasitics: the one
       open trunk net; clocks 8 of 15 items, below

Power on the workload at TT (sign-off's power check, 701,043 instances),
summed by top-level unit with scripts/power_by_unit.py from
build/so_e2_layout/power/instances.tsv, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - internal
     - switching
     - leakage
     - total
   * - g_band[*].u_collar (12 band SRAMs and collars)
     - 32.37
     - 1.04
     - 1.56
     - 34.97
   * - clock tree (top-level tree buffers)
     - 14.03
     - 8.97
     - 0.04
     - 23.04
   * - u_flow
     - 14.35
     - 8.11
     - 0.27
     - 22.73
   * - g_level[*].u_collar
     - 10.78
     - 0.06
     - 0.52
     - 11.36
   * - g_wtap[*].u_collar
     - 8.10
     - 0.03
     - 0.39
     - 8.52
   * - g_gridflow[*].u_collar
     - 8.08
     - 0.01
     - 0.39
     - 8.48
   * - u_warp
     - 4.52
     - 1.44
     - 0.11
     - 6.08
   * - other top-level cells
     - 0.54
     - 1.29
     - 0.02
     - 1.85
   * - u_pyramid
     - 0.63
     - 0.30
     - 0.02
     - 0.95
   * - u_aligner, u_band_arbiter, u_mbist, u_control
     - 0.45
     - 0.10
     - 0.02
     - 0.59
   * - all
     - 93.87
     - 21.36
     - 3.33
     - 118.56

The ir check passes with 0.78% of drop on VDD and 1.00% on VSS, with
sign-off's supplies on every M9 pin shape of the grid (ir/VDD.log,
ir/VSS.log). That is a lower bound, since no bump positions are given.

clocks fails on two kinds of item. Slew: 35 of 27,489 register clock pins
are over 60 ps at TT (211 before the ECO), worst 89.25 ps at
g_band[3].u_collar/addr_q[2]. Port skew, which had passed before the ECO,
now fails in func and mbist: 66.5 ps at SS (32 of 251 port registers over
50 ps) and 53.0 ps at TT (10), worst at the aligner's beat_data_q input
registers, clocked 66.5 ps after the mean. It passes at FF and in shift. The
first round's clock repeaters delay what lies behind them, and
flow/clock_slew_eco.tcl takes no account of port registers or of the mean
arrival. Sign-off's routing check had not ended when the session closed (18
tiles read), and the function group (bench, coverage, mutants, gatesim) was
not run.

The next round, make eco-next ECO_ROUND=3, batches what is left: it routes
the broken trunk net again, and it repairs the 10 setup endpoints and the
slew pins from the second round's extraction. The router wrote a one-point
M6 path on a rerouted trunk net in two of q3p's three routes so far, so the
wire read after the route stays the first thing to look at.
