Clock tree and route at one engine
==================================

These runs took the placed database of commit c8d4af6 at ENGINES = 1
(3_place.odb after resizing and detailed placement, setup slack -501 ps at
SS) through the project's clock tree, route and finish hooks, with the do-
targets of the ORFS Makefile at six threads. The scan chains were not yet
stitched in that database, so every scan input still takes its own flop's QN.

Clock tree
----------

The tree is built from the north pin with BUFx12 in LVT, clock wires
estimated on M5. The tree builder puts the 347 clock gates on a tree of their
own and the 3,868 ungated registers on another, and then pads the ungated
branch with ten delay buffers to meet the gated one. That padding sets the
insertion delay, which is well above the 300 ps seen on smaller blocks.

The first run hung each SRAM clock pin on the nearest leaf net of the
ungated register tree. Six of those leaves lay 75 to 136 um from their SRAM,
and the stretched leaf wires made those SRAMs late by up to 325 ps at SS.
Hold repair then inserted 27,692 buffers and still left -227 ps at the level
SRAMs. The hook now gives each SRAM a BUFx12 of its own beside the clock pin,
fed from the net above the nearest register leaf.

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - first run (SRAM on a leaf)
     - second run (SRAM buffer)
   * - insertion at SS, mean (min to max)
     - 708 (598 to 793) ps
     - 716 (612 to 793) ps
   * - insertion at FF, mean (min to max)
     - 429 (373 to 488) ps
     - 431 (375 to 490) ps
   * - SRAM clock against the register mean, SS
     - +42 to +325 ps
     - +26 to +143 ps
   * - endpoints failing hold before repair
     - 8,088
     - 7,714
   * - hold buffers
     - 27,692
     - 23,459
   * - hold slack after repair, with the 15 ps margin
     - -227 ps
     - -88 ps
   * - setup repair on 5% of the endpoints
     - 808 s, WNS -501 to -444 ps
     - not run
   * - stage time
     - 37.5 min
     - 17.2 min

The clock report (reports/.../4_clock.rpt, written by flow/clock_report.tcl)
gives the figures above. The remaining hold misses are SRAM data inputs whose
setup also fails, so hold repair leaves them (RSZ-0064). Clustering the gate
tree at 20 sinks and 50 um (tried in a scratch session) left the insertion at
708 ps and the spread at 195 ps, so the stock clustering stayed.

The three SRAMs that are still more than 100 ps late (band 6, 7 and 9, on the
north edge) have their buffers legalized far from the pin, because the 10 um
channels beside them are full. Room beside the SRAM pins has to be reserved
at placement, for these buffers and for the hold buffers of the 50 ps SRAM
hold time.

The clock gates themselves are clocked about 400 ps ahead of the registers
that launch their enables, which costs every enable path that much setup
(u_aligner.u_write_gate in the report).

Global route
------------

Global routing of the second run's tree (239,083 instances) used M2 to M7
with the adjustments of flow/grt_pre.tcl (M2 0.5, M3 0.3, M4 to M7 0.15).
Pin access took 21 minutes at six threads. The first pass overflowed, all of
it horizontal and over and between the northern band SRAMs (x 100 to 180 um,
y 300 to 349 um), where only M6 runs horizontally over the macros. The extra
iterations bring it down slowly, at four to five minutes each:

.. list-table::
   :header-rows: 1

   * - congestion report
     - gcells over capacity
     - total overflow
   * - congestion-5
     - 4,421
     - 10,267
   * - congestion-10
     - 1,572
     - 2,946
   * - congestion-15
     - 1,146
     - 1,737

.. code-block:: none

   Layer     Direction    Original      Derated      Resource
   M2        Horizontal    3602040       1718395       52.29%
   M3        Vertical      4597528       3145879       31.57%
   M4        Horizontal    3520974       2924355       16.94%
   M6        Horizontal    3817062       2948249       22.76%

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step, six threads
     - minutes
   * - clock_tree_synthesis
     - 1.4
   * - setup repair after the tree (first run only)
     - 13.5
   * - hold repair after the tree (second run)
     - 6.8
   * - whole tree stage (second run)
     - 17.2
   * - pin access before global route
     - 21.2
   * - global route, first pass
     - about 5

A scratch global route of the same database without pin access, with the
same adjustments and five extra iterations, ended with congestion. Its report
puts the overflow on the horizontal layers above M2, not on M2:

.. code-block:: none

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       1718395    528572     30.76%       2 /  1 /  309
   M4       2924355    785892     26.87%      13 /  1 / 3984
   M6       2948249    718147     24.36%      10 /  0 / 5487
   Total   17538693   3909934     22.29%      28 / 12 / 10351

So the block is not short of tracks overall (22% used). Nets that cross the
northern band of SRAMs, among them the band write data and the hold buffers
beside the SRAM pins, find only M4 and M6 there, and M6 also carries the
supply straps. A comparison against the stock adjustment of 0.25 on every
layer was stopped unfinished.

Not run or not finished
-----------------------

The global route had not ended when this record was written, so its hold
repair hook (flow/grt_post.tcl), detailed route, filler cells, the final
report with per-corner SPEF, the GDS, the hand-off views and sign-off were
not reached. DRC, antenna, extracted timing and area figures are therefore
missing. The overflow has to be removed at the floorplan or in the grid
before a detailed route is worth starting: fewer M6 straps over the SRAMs,
room beside the SRAM pins at placement, or a wider band channel.
