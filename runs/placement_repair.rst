Placement with timing repair, ENGINES = 1
=========================================

The one-engine placement of c8d4af6 (runs/placement_e1.rst) was taken on
through the flow's resize and detailed placement steps, and then through
repair_timing on the detailed placement, to find out how much of the -529 ps
the tools can recover without RTL changes. Slack is at SS with ideal clocks,
placement parasitics, 5% derates and 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - time (8 threads)
   * - global placement, legalized
     - -529
     - -651
     - 4,123
     -
   * - repair_design and detailed placement
     - -502
     - -616
     - 4,025
     - 5.5 min
   * - repair_timing, 1,125 passes, stopped by hand
     - -325
     - -515
     - 4,025
     - 25 min

repair_design found only 41 slew violations and inserted 61 buffers, so the
paths are not slowed by unbuffered fanout. repair_timing resized 710 cells and
inserted 71 buffers, and for the last 500 passes it gained under 10 ps, so the
run was stopped:

.. code-block:: none

      Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |   WNS    |   StTNS   |   EnTNS   | Viol
        0* |       0 |       0 |        0 |      0 |     0 | +0.0% | -501.574 | -354437.3 | -616317.8 | 4025
     1125* |       9 |     710 |       71 |      9 |   151 | +0.0% | -325.208 | -314003.3 | -515096.1 | 4025

The worst paths are logic depth. The worst pyramid path has 42 cells between
its flops: a readiness compare (alternating AO21 and OA211) and then a ripple
adder (a chain of MAJ cells). The schedule's start-of-row path has 45 cells,
the engine's level offsets 35. Failing endpoints by unit before repair:

.. list-table::
   :header-rows: 1

   * - unit
     - worst (ps)
     - failing endpoints
     - worse than -150 ps
   * - pyramid
     - -502
     - 511
     - 400
   * - flow schedule
     - -465
     - 265
     - 214
   * - flow engine
     - -431
     - 860
     - 433
   * - warped-tap buffer and warper
     - -365
     - 628
     - 209
   * - band macro inputs (ce_in from the pyramid through the band arbiter)
     - -360
     - 13
     - 12
   * - aligner
     - -295
     - 42
     - 1
   * - grid-flow staging
     - -251
     - 1,458
     - 525

Two synthesis settings were also tried on the same RTL, to see whether the
mapper could give shallower logic:

- ABC_AREA = 1 gave 170,138 cells against 173,311, with the same kind of
  chains. It was not placed.
- ABC_CLOCK_PERIOD_IN_PS = 600 in place of 1000 gave a netlist identical to
  the first. The flow's speed script does not map to the delay target.

What followed: the long paths are split in the RTL, unit by unit, with every
request that reaches a macro taken from a flop. Not run here: clock tree
synthesis, hold repair and global routing of this database.
