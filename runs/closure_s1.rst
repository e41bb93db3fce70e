Closure round s1
================

s1 is the first layout of the RTL of 226913a, which holds both mends of the
RTL since the freeze: the warper's unsigned band word index and the band ring
released word by word. It runs the flow of 226913a from synthesis, with q3p's
settings (one site of padding each side, the trunk rule on M6 and M7 at triple
width, constant flops kept), at eight threads to global route and 13 in the
detailed router. The flow's ECO scripts changed after that commit
(efc7bd3 and 31125ae: the clock slew ECO leaves the registers on port paths
on their nets), and they run after the route, so s1 goes on with the flow of
31125ae. Figures are read from the stage logs and the clock report
(flow/clock_report.tcl), flow SDC, slow corner unless stated.

Synthesis and placement
-----------------------

Synthesis gives 196,438 cells and 83,606.7 um2 (8,208 um2 sequential), against
q3p's 83,412 um2 on the RTL of 443f160. make place took 26 minutes. The CI
checks on its placement pass: ci_checks, the floorplan check (16 scan chains
of 1,734 and 1,735 flops) and signoff --early (exceptions, constrained, sdc).

Clock tree and global route
---------------------------

The clock stage and global route (do-cts do-5_1_grt) took 46 minutes.

.. list-table:: s1 against q3p after the clock stage and global route
   :header-rows: 1

   * - figure
     - q3p (443f160)
     - s1 (226913a)
   * - setup after the tree and repair
     - -27.2 ps
     - -42.4 ps, 111 endpoints (-318 ps before repair, at the warper's
       u_h_tap_gate enables)
   * - hold cells after the tree
     - 7,259
     - 7,464
   * - register arrivals at SS
     - 599.5 to 738.5 ps (spread 139.0)
     - 620.6 to 755.7 ps (spread 135.1, mean 697.1)
   * - register arrivals at FF
     - 366.6 to 443.1 ps (spread 76.5)
     - 377.0 to 462.2 ps (spread 85.2)
   * - port registers outside 35 ps of the mean
     - 16, worst +40.2 ps
     - 35, worst +46.0 ps
   * - global route overflow
     - 0
     - 0 after four extra iterations, 2,761,901 um of wire
   * - setup on global routes, after repair
     - -35.7 ps (TNS -0.50 ns)
     - -30.8 ps (TNS -0.30 ns); 597 hold cells added
   * - hold on global routes
     - +4.2 ps
     - +15.0 ps

The worst setup paths after the tree end at the warper's clock gate enables,
as in q3p, and the slack after repair on global routes is close to q3p's.
More port registers lie outside 35 ps of the mean than in q3p. The clock
slew ECO of the flow of 31125ae no longer puts repeaters in front of port
registers, and the port skew is judged by sign-off after the ECO.

Detailed route
--------------

make post-grt FLOW_WORK=build/flow_s1 NUM_CORES=13 ran the stock detailed
route from 5_1_grt.odb, then fill, the ECO (make eco), finishing and GDS.
The router's schedule reached no violation in its fifth pass, 97 minutes in
all, with no antenna violation after it and a peak of 47.4 GB:

.. list-table:: Detailed route passes, s1 against q3p
   :header-rows: 1

   * - pass
     - q3p violations (minutes)
     - s1 violations (minutes)
   * - 0
     - 75,059 (54)
     - 64,396 (28)
   * - 1
     - 13,510 (63)
     - 8,515 (37)
   * - 2
     - 10,579 (41)
     - 6,202 (18)
   * - 3
     - stopped; stepped route from a snapshot, 8,473 to 0 in 104 minutes
     - 113 (9)
   * - 4
     - 
     - 0 (1.5)

The wire is 2,370,406 um. s1 is the first route from global route with the
present trunk rule (triple width on M6 and M7, none on M4 and M5). In q3p 27%
of the violations after pass 2 were on the trunks' double width on M4 and M5,
which is the likely cause of most of the difference, but s1's router reports
were not read by kind (scripts/drc_summary.py), so this is not shown.

First ECO round
---------------

make eco on the routed database (flow of e2e2153, 13 threads). Its first
start stopped in repair_timing with ODB-0372 (a buffer's VSS pin could not
be disconnected, since eco.tcl held every port's net, the supplies among
them); the supply nets are now left out. On the routed and extracted
database before the ECO the flow SDC read -75.6 ps of setup (TNS -0.65 ns,
47 endpoints, worst at the warper's h_upper_right_q[11]) and -9.1 ps of
hold.

- The clock slew repair found 283 clock load pins over 55 ps (worst 170.0
  ps) on 45 nets and added 96 repeaters. 16 clock pins of the 281 port
  registers lay beyond reach and were left on their nets.
- repair_design added 130 buffers on 111 nets with slew violations.
  repair_timing estimated +1.7 ps of setup after it and left -15.4 ps of
  hold at the grid-flow staging's write data; 66 hold cells were added.
- 2,469 nets were routed again. One DRT-1231 (an SE pin of the warper's
  output stage) restarted the route once. The stepped route took 72
  minutes, from 10,124 violations after its incremental pass through 5,165
  after pass 3 to 0 after pass 7, with no antenna violation and no broken
  wire path.

Routed and extracted, the flow SDC then read -131.5 ps of setup (TNS -1.45
ns) and -64.4 ps of hold, with 42 slew violations. Clock paths of the two
worst endpoints, read with full_clock_expanded:

- The worst hold paths end at band 3's write data (wd_in[148], -64.4 ps at
  FF). The macro's clock now passes one of the new repeaters, which adds
  87.8 ps at FF on a long net to clkbuf_macro_5, so the macro clock arrives
  at 455.9 ps against 349.9 ps at the aligner's launching register, and the
  macro's hold time is 50 ps.
- The worst setup paths end at the pyramid's g_group[0].pixel_q registers
  (-131.5 ps at SS). Their clock passes a new repeater too (28.3 ps) and
  arrives at 555.7 ps against 685.7 ps at the launching lane_q register,
  and the data path runs through four BUFx12f repeaters of about 100 ps
  each. How much of the loss against the database before the ECO comes from
  the clock and how much from the data path was not traced.

The clock slew repair places repeaters by slew and distance alone and
balances no register or macro that talks to the loads it moves. q3p's first
round showed the same pattern (-35.9 and -58.0 ps), here larger.

Sign-off's logic group after the first ECO round
------------------------------------------------

signoff run --only logic -j 2 (signoff 1.6d) ran on a copy of the first
round's finished files (1_2_yosys.v, 6_final.*, in build/flow_s1e1, output
build/so_s1e1_logic), against the RTL of 21aa714:

- size, structure (7 of 7), equiv (6 of 6) and crossings (4 of 4) pass;
  frozen is not applicable. equiv compared with scan_en and scan_mode at 0.
  So the layout of 226913a's RTL is equivalent to the present RTL at one
  engine, as the module proofs said.
- rtl passes 7 of 8 items. Its only failure is that nothing fails under
  the pending row kawarau_mc:rtl:registers, which was written for q3p's
  synthesis without the constant flops kept; the row is removed. 41 of
  87,928 compare points rest on 20,000 random cycles rather than a proof
  (the iteration unit's row_x_q bits and others), as the check notes.

Sign-off's layout group after the first ECO round
-------------------------------------------------

signoff run --only layout -j 2 on the same copy (build/so_s1e1_layout):
placement (4 of 4), power, grid (7 of 7), ir and macros (15 of 15) pass;
antenna is not applicable (the kit has no antenna rules). Power reads
216.7 mW, 159.2 mW of it in the macros, and static IR drop 1.457% with
ideal supplies on the 22 M9 pin shapes of each net. Both rest on the
macros' Liberty power, so they are estimates.

The routing check did not finish: the kernel's OOM killer ended one of its
tile runs (openroad, 7.4 GB) while the second ECO round's router held 41 GB
of the 47 GB. The signoff run had been started with a raised OOM score so
that the router would be kept. The routing check gives no result for s1
yet, and its pending row stays.

Second ECO round, started
-------------------------

make eco-next ECO_ROUND=2 (12 threads) repaired from the first round's
extraction with the clock fixes off: 10 buffers on 15 nets with slew
violations, 50 cells resized and 2 buffers for setup (estimated +1.5 ps
from -131.5 ps, which leans on placement estimates for the changed nets as
the first round's +1.7 did), and 17 hold buffers (estimated +5.1 ps from 372
endpoints), 482 cells in all and 1,013 nets to route again. The route
stopped three times on DRT-1231, each at a scan-enable pin without an
access point (the aligner's aln_wr_data[391], the reference unit's
g_staging[5].row_q[87] and the point buffer's g_buffer[3].rows_q[477]). The
third start reached 2,305 violations after its incremental pass (30
minutes) and 1,064 at 90% of repair pass 3 before its DRT-1231 stop. The
fourth start was stopped by hand at the end of the session. eco2_placed.odb,
its checksum and the three named nets are kept, so make eco-next
FLOW_WORK=build/flow_s1 ECO_ROUND=2 goes straight to its route again. The
repeated DRT-1231 stops on scan-enable pins cost about ten to thirty minutes
each and are not yet understood.

First ECO round again, without the clock repeaters
--------------------------------------------------

The second round above was set aside (build/flow_s1/aside_r1), and the first
round ran again from the routed database with the clock repeaters left out
(make eco FLOW_WORK=build/flow_s1 ECO_CLOCK=0 NUM_CORES=13, flow of
519ce3f). Call it s1b.

- repair_design added 130 buffers on the same 111 nets with slew
  violations. repair_timing removed 5 buffers, inserted 5, resized 34 cells
  and swapped pins on 34, and estimated +1.7 ps of setup. 19 hold cells took
  hold from -9.1 to +5.2 ps (estimated). 206 cells in all, up to 25.8 um
  from where they were, and 500 nets to route again.
- The route stopped once on DRT-1231 (the SE pin of the warper output
  stage's g_slot[2].entry_q[24]) at 90% of its incremental pass. The second
  start had 6,560 violations after its incremental pass (27 minutes) and
  none after repair pass 8 (63 minutes), with no broken wire path.

Routed and extracted, the flow SDC read -129.3 ps of setup (TNS -1.41 ns)
and -11.0 ps of hold (in_data[13] to the aligner's config_height_q[3]), with
55 slew violations. So the hold loss of the first round came from its clock
repeaters, and the setup loss did not. The worst endpoint is the same
pyramid register as in the first round:

.. list-table:: u_pyramid/g_group[0].pixel_q[12] at SS, before and after the ECO
   :header-rows: 1

   * - stage
     - before the ECO
     - after the ECO (s1b)
   * - launch and capture clock
     - 659.9 and 557.9 ps
     - 665.0 and 558.2 ps
   * - u_pyramid/place38112 (BUFx12f), delay with its input wire
     - 51.9 ps
     - 83.2 ps
   * - next buffer on the lane net
     - rebuffer44050 (BUFx3), 41.5 ps
     - rebuffer53167 (BUFx3), 101.8 ps
   * - slack
     - -46.0 ps
     - -129.3 ps

repair_timing had taken rebuffer44050 out and put rebuffer53167 in on the
pyramid's long lane net, and its estimate for the new wires came out at a
fraction of their routed delay. The capture clock of these registers is
about 100 ps ahead of their launch in both databases, so the lane path had
no margin to lose. The first round's record above put part of this loss on
the clock repeaters; s1b shows that the buffer moves caused it.

The ECO's setup repair now swaps VT, sizes and swaps pins, and moves no
buffer (-skip_buffering -skip_buffer_removal -skip_gate_cloning, 493dfa1).
The slew and hold repairs still add buffers, on short nets.

Sign-off by group on s1b
------------------------

s1b was finished (do-finish, do-gds at 8 threads, 15 minutes) and its
final files copied to build/flow_s1e1b. signoff 1.6d then ran by group,
each run with its own --out and not a whole run, so nothing was recorded.
The logic group compared it with the RTL of ac4a57f, which holds the
one-pixel warper of branch e3 for two engines.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - build/so_s1b_logic (-j 2)
     - size, structure, equiv, crossings, frozen, rtl
     - all pass (equiv 6 of 6, rtl 7 of 7); frozen N/A
   * - build/so_s1b_placement_macros_grid_routing_antenna_lvs (-j 3)
     - placement, macros, grid, routing, antenna, lvs
     - placement, macros (15 of 15), grid pass; antenna N/A; lvs passes
       every item and fails only because its pending row had nothing left
       to cover (row removed); routing 5 of 6, below
   * - build/so_s1b_drc (-j 4)
     - drc
     - passes in the 339 of 1,692 windows the deck ran (42 minutes)
   * - build/so_s1b_power_ir (-j 2)
     - power, ir
     - both pass
   * - build/so_s1b_timing (-j 4, 61 minutes)
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - corners, sdc (29 of 29), constrained (26 of 26) and exceptions (3 of
       3) pass; parasitics passes every item (row removed); slack, clocks
       and electrical below

- slack: setup -129.3 ps at SS in func and mbist (29 of 61,701 endpoints,
  1.41 ns in all), worst u_pyramid/lane_q[7] to g_group[0].pixel_q[12], as
  the flow SDC read. Hold -6.9 ps at FF and -0.6 ps at TT in each mode (3
  and 1 endpoints), worst in_data[13] to the aligner's config_height_q[3].
- clocks: port skew passes in every mode and corner, which it had not done
  after q3p's repeaters. Clock-pin slew fails at TT, 106 of 27,758 pins
  over 60 ps, worst 166.08 ps at the warper's v_low_q[2].
- electrical: slew 55 pins over at SS, 46 at TT and 43 at FF, worst
  0.414 ns at pixel_q[5]/D on the pyramid's lane nets.
- routing: 2 M6 spacing items, each between a clock delay net under the
  trunk rule (delaynet_190_clk, delaynet_192_clk) and a warper stream net.
  The detailed router reported none. The check holds nets with a
  non-default rule to the LEF's spacing, as its note says.

The function group's gatesim then ran on s1b's netlist (--only gatesim -j 2,
build/so_s1b_gatesim, 66 minutes) and passes 24 of 24 items. Bench,
coverage and mutants judge the RTL and ran on it (runs/mutants.rst). No
whole run with --record was made.

After branch e4 was merged, the logic group ran again on s1b against the
RTL of 0183f1b (build/so_s1b_logic2) and passes: size, structure, equiv (6
of 6), crossings and rtl (7 of 7).

s1c, setup repair by swaps and sizes only
-----------------------------------------

make eco FLOW_WORK=build/flow_s1 ECO_CLOCK=0 NUM_CORES=11 (flow of 493dfa1)
ran the first round again from the routed database with the setup repair
limited to VT swaps, sizing and pin swaps (RSZ-0100 printed the move
sequence VTSwapSpeed SizeUpMove SwapPinsMove). The slew and hold repairs
were as in s1b.

- repair_timing resized 48 cells (13 up, 35 VT) and swapped pins on 23,
  and estimated -22.8 ps (4 endpoints) from -75.6 ps. 218 cells in all and
  502 nets to route again.
- The route stopped once on DRT-1231 at the same SE pin as s1b's (net43487).
  The second start had 6,093 violations after its incremental pass (30
  minutes), 2,972 after repair pass 3 (63 minutes) and none after repair
  pass 7 (72 minutes), with no broken wire path.

.. list-table:: Routed and extracted, flow SDC, slow corner for setup
   :header-rows: 1

   * - figure
     - before the ECO
     - s1b
     - s1c
   * - setup
     - -75.6 ps
     - -129.3 ps
     - -57.6 ps
   * - setup TNS
     - -0.65 ns
     - -1.41 ns
     - -0.45 ns
   * - hold
     - -9.1 ps
     - -11.0 ps
     - -10.8 ps
   * - slew violations
     - 111 nets before repair
     - 55
     - 1

The worst setup endpoints are still the pyramid's g_group[0].pixel_q
registers (-57.6 ps at pixel_q[12], launched from lane_q[7]), whose clock
arrives about 100 ps before the launching lane_q's, then the warper's
h_upper_right_q[11] at -30.2 ps and the level unit's offset_plan at -20.0
ps. The worst hold is in_data[13] to the aligner's config_height_q[3] at
-10.8 ps, on a port net that the ECO holds while it repairs. Neither can be
mended by sizing. The pyramid's lane paths need their capture clock moved
later or the lane registers placed nearer, and the port hold needs a delay
cell after the port buffer.

s1c was finished after this (do-finish, do-gds), and its final files were
copied to build/flow_s1c for sign-off.

Sign-off's timing group on s1c
------------------------------

signoff run --only timing -j 4 -D flow=build/flow_s1c (signoff 1.6d, output
build/so_s1c_timing) ran on s1c's final files. The figures below were read
from its output while it ran; the machine was replaced before the clocks
check finished, and the folder, the database and the extraction were lost
with it.

- slack: setup -57.6 ps at SS in func and mbist (20 of 61,701 endpoints,
  0.452 ns in all), worst lane_q[7] to g_group[0].pixel_q[12], as the flow
  SDC read. Hold -5.5 ps at FF (5 endpoints, 16.5 ps in all) and -1.3 ps at
  TT (1 endpoint), worst in_data[13] to the aligner's config_height_q[3].
- electrical: slew over the limit at 1 pin in every mode and corner,
  g_band[5].u_collar/_378_/A2 at 0.3375 ns at SS against 0.32.
- parasitics and corners pass.
- clocks: not finished.

The layout was then built again as s2 (runs/closure_s2.rst).
