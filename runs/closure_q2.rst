Closure round q2
================

Round q2 takes the flow of q1 onto the synthesis that keeps every flop
(runs/rtl_check.rst). Its placement is the one saved in the last session
(build/flow_q2, 3_place.odb, flow of 78e2b9a). This session rebuilt the
clock stage three times from that placement, at six threads each, and took
the last one to global route. Figures are read from the stage logs and
reports, or from OpenROAD sessions of our own on the saved databases
(placement parasitics, flow SDC), which are not committed.

A correction to the q1 record: q2's first clock stage was not stopped in hold
repair. Its log shows the repair ending at +13.7 ps with 15,054 hold buffers;
the run was stopped after the clock report, before the database was written.
The -84.4 ps quoted there is a line from early in that repair.

rtl check on the placement
--------------------------

``signoff run --only rtl`` on q2's placed database passed, 7 of 7 items, with
837 of 87,905 compare points resting on 20,000 random cycles (38 minutes,
runs/rtl_check.rst). The row in signoff/pending stays open until the routed
database passes.

Scan order on the tree
----------------------

The window order of q1 sorted groups of six leaves by arrival. Hold buffers on
p2 had shown that most shift links fail because the two leaves part high in
the tree, not because the capture leaf is late. flow/scan_reorder.tcl now
walks the tree depth first: the flops of one leaf stay together, and the
leaves follow the tree, the subtree of the chain's first flop first and the
latest subtree next. On q1b's tree, with the old hold buffers taken off the
links, the shift links under the 15 ps margin at FF were counted before
repair:

.. list-table:: Shift links on q1b's tree before hold repair
   :header-rows: 1

   * - order
     - links under 15 ps
     - sum of the shortfall
   * - window of six leaves (q1)
     - 3,306 of 27,296
     - 55,568 ps
   * - depth-first walk
     - 1,558 of 27,296
     - 7,861 ps

On q2 the walk leaves 279 links from an earlier to a later leaf (3,340
before). The chains grow from 48,227 to 128,993 um of link length, 5% of the
block's wire. Hold buffers that feed scan inputs only fell to 1,462, from
4,400 on p2.

SRAM clocks
-----------

Every hold buffer of q2 was followed down to the pins that it feeds and up
to what drives it:

.. list-table:: Hold buffers after the tree
   :header-rows: 1

   * - feeds
     - q2
     - q2c
   * - SRAM inputs (alone or with others)
     - 7,230
     - 7,090
   * - flop data inputs
     - 5,300
     - 5,330
   * - scan inputs only
     - 1,477
     - 1,495
   * - from a port to a flop
     - 467
     - 517
   * - all
     - 14,778
     - 14,693

Half of them stand in front of SRAM inputs. A path into band 0 showed why:
the write-data register in the aligner is clocked behind its clock gate at
421 ps at FF, and the SRAM at 484 ps, 63 ps after it, although the SRAM
was 40 ps early at SS against the free leaves around it. The gated registers
that drive each SRAM are clocked up to 80 ps ahead of those leaves, and the
free trunks that fed the SRAM buffers scale differently between the corners.
flow/macro_clock.tcl now takes each SRAM's target from the registers that
drive its inputs, at SS and at FF, and chooses the tree net that meets both.
Run q2c is q2 with that change. At the end of its clock stage every SRAM lies
within 46 ps of its target, and the per-SRAM count moved a long way: band 9
from 853 to 60 buffers, bands 10 and 11 from about 440 to 55, while the three
warper taps went from 1,124 to 2,220 and band 0 stayed at 1,440. The total
did not move. Two causes were read in the logs:

- the offset cut after setup repair took bands 0, 3, 4 and 11 back towards
  the registers, since their input slack at SS was 10 to 29 ps against the
  45 ps goal; band 0 went back to q2's own net;
- the target is the mean arrival of the input registers, but hold binds on
  the earliest of them with a short path, and the warper taps have 295 input
  registers spread over the gated branches.

The SRAM buffers on long trunk and delay nets also slow those nets: the
latest register arrival at SS rose from 743.6 to 757.4 ps, and 47 port
registers lie more than 35 ps from the mean (27 on q2).

Offsets from each SRAM's own slack (q2e)
----------------------------------------

Review item C3 asks for each SRAM's offset to be set from its input and its
output slack, with hold sized at FF. The offset cut after setup repair now
does that (flow/macro_clock.tcl, ::macro_clock_retarget). Ahead of hold
repair, each SRAM's clock moves earlier by what its worst input needs to
reach the 15 ps hold margin at FF, scaled to SS by the SRAM's own arrivals,
as far as its worst input setup slack at SS stays above the 45 ps goal. Where
the input setup slack is already under the goal, the clock moves later by the
shortfall, as far as the output slack allows. Tried first on q2c's database
with its hold buffers taken out:

.. list-table:: SRAM input pins on q2c's tree, before hold repair
   :header-rows: 1

   * - offsets
     - pins under the 15 ps hold margin at FF
     - sum of the shortfall
     - worst SRAM input setup at SS
   * - q2c's (input setup slack alone)
     - 2,062 of 4,612
     - 69,540 ps
     - 67.1 ps
   * - from input hold and setup slack
     - 301 of 4,612
     - 2,968 ps
     - 47.4 ps

Run q2e is q2 with both SRAM changes, from the same placement. In the flow
the four bands whose input setup slack was 10 to 29 ps at SS (0, 3, 4 and 11)
moved 16 to 35 ps later, and the others 8 to 106 ps earlier. Hold repair then
added 8,256 buffers (14,693 on q2c), of which about 490 feed SRAM inputs
(7,090 on q2c). The SRAMs now lie 13 to 128 ps ahead of the register mean at
SS, which replaces the plan's fixed 40 ps. The buffer search still predicts
far nets badly: after the moves the largest miss read back was +78.3 ps
(level 1), and seven moves were undone by the check that keeps the better
net. The latest register arrival at SS rose again, to 767.2 ps, where SRAM
buffers hang on trunk and delay nets.

.. list-table:: Hold buffers after the tree, q2e
   :header-rows: 1

   * - feeds
     - buffers
   * - flop data inputs
     - 5,630
   * - scan inputs only
     - 1,571
   * - from a port to a flop
     - 491
   * - SRAM inputs (alone or with others)
     - about 490
   * - all
     - 8,256

Other hold buffers
------------------

With the hold buffers taken out of q2, 3,717 flop data inputs read under the
15 ps margin at FF. For 3,675 of them the launching or capturing flop hangs
behind a clock gate (1,692 from one gated branch to another, 1,233 from a free
leaf to a gated one, 750 the other way); only 42 join two free leaves. The
capture flop is later than the launch by 0 to 40 ps in most of them. The tree
builder takes the 1,752 gates as sinks of a tree of their own and balances the
register tree against it by delay buffers, which leaves gated and free
branches apart. ``clock_tree_synthesis -balance_levels``, which we tried for
this, is obsolete in this OpenROAD and changed nothing.

Timing after the tree
---------------------

.. list-table:: Clock stage, placement parasitics
   :header-rows: 1

   * - run
     - setup after repair (SS)
     - register arrivals at SS
     - port registers outside 35 ps
     - hold buffers
   * - q2, first stage (window order)
     - +0.002 ps
     - not written
     - 27, worst -50.7 ps
     - 15,054
   * - q2, second stage (tree order)
     - -58.3 ps, 101 endpoints
     - 573.4 to 743.6 ps
     - 27, worst -50.7 ps
     - 14,778
   * - q2c (SRAM targets at both corners)
     - -58.3 ps, 106 endpoints
     - 573.4 to 757.4 ps
     - 47, worst +66.5 ps
     - 14,693
   * - q2e (and SRAM offsets from slack)
     - -58.3 ps, 106 endpoints
     - 573.4 to 767.2 ps
     - 47, worst +66.5 ps
     - 8,256

Setup repair after the tree ends on the engine's clock gate enables and
iteration products (u_row_gate split gates, product_x_high_q). The first
stage's +0.002 ps came from the same placement, so the difference lies in
the repair's path, not in the tree. On q2's global route the stock repair
took setup to -16.2 ps (19 endpoints, the worst on a row-buffer gate enable),
with no overflow, before that run was stopped to free its cores for q2c.

Global route of q2e
-------------------

q2e's global route ran at ten threads beside the local CI run (70 minutes,
7.3 GB peak). It ends without overflow on 208,908 nets (q2: 215,430), with
19.6% of the tracks in use and 2.55 m of wire. From the stage log:

::

    final |  3 |  412 |  7 | 1 | 10 | +0.0% | -27.104 | -1214.4 | -135.7 | 18 | u_aligner/u_config_gate/u_icg/ENA
    [INFO RSZ-0032] Inserted 451 hold buffers.
    worst slack min 15.0
    worst slack max -40.0
    tns max -161.5

The stock repair took setup to -27.1 ps (18 endpoints), and its hold pass
then added 451 buffers and stopped on one SRAM input of level 1
(wd_in[17], -6.8 ps), whose clock the readback had left 78 ps after its
target. flow/grt_post.tcl added 7 more and ended with hold at +15.0 ps, the
margin, but setup read -40.0 ps after the hold buffers (TNS -0.16 ns).

We read the worst setup paths on q2e's global route in a session of our own
(flow SDC, global-route parasitics, SS), which gives -26.4 ps and 262.7 ps of
TNS where the stage log reads -40.0 ps; the difference was not traced. The
worst 25 endpoints fall in three groups:

- the memory-test and handshake outputs (mbist_fail, mbist_fail_id,
  mbist_done, in_ready, -26.4 to -3.6 ps). Each is gated by reset_q in
  kawarau_mc.sv, and reset_q stands by rst_n on the north edge while these
  pins are on the south and west edges. The path crosses the die through
  three buffers of reset_q's fanout tree and reaches the output 466 ps after
  the clock edge, against the 500 ps output budget less uncertainty;
- clock gate enables of the engine's row buffer 0 (u_row_gate split gates)
  and the aligner's configuration gate, -11.1 to -2.7 ps;
- the reference Hessian's sums and the iteration's error register, -7.6 to
  -1.6 ps.

The first group has one cause, the place of reset_q against the output
pins. It is for the ECO stage or the next placement: a
reset register or a buffer branch of its own for the output gates near the
south edge.

Detailed route
--------------

q2e went to the detailed router alone at 13 threads (make post-grt,
FLOW_WORK=build/flow_q2e) at 12:24, with the router's snapshots on. Pin
access took 19 minutes. Iteration 0 had reached 80% with 48,316 violations
after 55 minutes at a 40 GB peak (p2: 60,386 at its end after 56 minutes), and
was still at 80% at the landing, 70 minutes in. The session ends before the
router does. A snapshot of each complete pass would be kept in
build/flow_q2e/results/asap7/kawarau_mc/base (drt_iterN.odb), and the next
session goes on from the newest with make route-more, or starts the route
again from 5_1_grt.odb if no pass was complete. The route, the
ECO stage, finishing and sign-off on q2e are not run.

No pass had been complete, so the next session routed q2e again from
5_1_grt.odb, alone at 13 threads from its start (build/q2er.sh, the same
make post-grt). The router's own log gives:

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - violations at its end
     - memory peak
   * - pin access
     - 17 min
     -
     - 3.6 GB
   * - track assignment and preparation
     - 2 min
     -
     - 6.4 GB
   * - iteration 0
     - 89 min
     - 77,340
     - 44.3 GB
   * - iteration 1
     - 98 min
     - 13,833
     - 46.1 GB
   * - iteration 2
     - 75 min
     - 11,802
     - 46.1 GB
   * - iteration 3
     - 51 min
     - 2,402
     - 46.1 GB

p2 had 60,386 violations after its iteration 0 (56 minutes at 13 threads)
and 9,341 after iteration 1 (75 minutes), on n1's synthesis. The global
route under q2e uses 20% of the derated resources (M2 33%, M3 30%, M4 25%),
so the violations are local, not a shortage of tracks; their kinds and
places are not read yet, since the router writes its violation report only
every fifth pass and at its end, and a snapshot of gcd's route held no
markers. Pass 2 took the count down by only 15%; the passes from 3 on rip up
and route again only where violations are. The route was stopped by the
landing in pass 4, and goes on from drt_iter3.odb (make route-more
FLOW_WORK=build/flow_q2e ROUTE_FROM=drt_iter3.odb NUM_CORES=13).

ECO stage on gcd
----------------

flow/eco.tcl had never run. It was run through on the platform's gcd design,
routed clean earlier (build/gcd_test), in the next session. Its first runs
showed four faults, each fixed in the flow:

- sta::max_fanout_violation_count crashed (segmentation fault in
  CheckFanouts). The stage no longer reads the fanout count; sign-off judges
  fanout.
- repair_timing on the global routes that global_route -start_incremental
  takes from the database's guides stopped with RSZ-0074 (a route that
  reached one of a net's two pins); with no global routes at all, repair
  crashed in the global router (addDirtyNet). The stage now routes the design
  globally again before repair, and the detailed router takes the new guides
  over the routed wires (gcd: the same 3 violations as the routed database
  alone, in a plain router run of one pass).
- Extraction in the same session broke the detailed router's view of routed
  nets: after extract_parasitics alone, one router pass on gcd's clean
  database left 5,977 violations and 30 nets with unvisited pins, and
  crashed. Extraction and timing before and after the ECO now run in
  sessions of their own (flow/eco_timing.tcl).
- Nets to route again were taken from new and resized cells only, which
  misses swapped pins and removed buffers. A net is now routed again when its
  pin list changed or a cell on it changed master, place or orientation.

On gcd the stage then ran through: setup repair resized two cells and
swapped the pins of one, seven nets were routed again to no violation, and
the timing read back in its own session (worst setup -243.2 ps against
-243.5 before; gcd's own constraints are not met by its flow either).

Not run in this round
---------------------

- The detailed route of q2e to its end, the ECO stage, finishing, and sign-off
  and the own checks on a routed q2e.
- Clock slew on q2e's tree (scripts/check_clock_slew.tcl needs the final
  layout), and the port register arrivals at TT and FF.
- The gated and free branches of the tree are still balanced only by the tree
  builder's delay buffers; 5,630 of q2e's hold buffers feed flop data inputs
  between them.
