Placement at one engine
=======================

The CI path (make ci-place, floorplan-check and signoff --early) ran on
commit c8d4af6 with ENGINES = 1, in build/flow_e1 at six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 12.9
   * - floorplan with scan swap
     - 6.5
   * - macro placement, taps, power grid, pins
     - 2.7
   * - global placement
     - 25.6
   * - CI checks
     - about 3

The outline came out at 452.466 x 348.030 um from 22,169 um2 of cells and
59,656 um2 of macros (51.96%), and 54.59% after placement. The keep-out lies
at (169.350, 197.614) to (194.350, 222.614) um. 191,632 cells were
legalized, and 25,429 flops are scan flops. The CI checks, the floorplan
check and the early sign-off run's lock and tap items passed.

Timing is far from the goal. After legalization, with ideal clocks and
placement parasitics, the worst setup slack at the slow corner is -529 ps
and the total -651 ns. The 40 worst endpoints all lie in the pyramid
builder's sum registers (u_pyramid.g_group[*].g_sum[*].sum_q):

.. code-block:: none

   u_pyramid.lane_q[0]/QN          77.7
   ... 9 AO21/OA211 pairs          769.6   readiness compare, a ripple chain
   ... 10 MAJ carries              1394.3  the sum's adder
   u_pyramid...sum_q[14]/D         1470.2  data arrival
                                   -529.0  slack

The ENGINES = 2 run found the same kind of path in every unit: 18 to 33
cells, mostly 9 to 12 carries in series behind a select, with the worst
macro read path 142 ps short and the worst macro write path (band ce_in)
373 ps short. A synthesis setting cannot recover this. The fix is in the
RTL: register the pyramid's readiness compare ahead of its adder, and split
the engines' and the warper's long compare-and-add stages, then place
again.

Not run: resizing and detailed placement at one engine, global routing,
and hold repair.
