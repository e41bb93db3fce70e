Placement of the pipelined RTL
==============================

After the repair run (runs/placement_repair.rst) the long stages were split
in the RTL, unit by unit:

- pyramid: one adder a stage on the pixel path, requests and readiness from
  flops, the band and level requests formed a cycle ahead of the read phase;
- aligner: ring and table checks registered, the counts from other units
  registered on entry;
- flow schedule: the candidate batch's rows and words registered, running
  counts compared by the sign of a difference, frame sizes from a registered
  descriptor;
- grid-flow staging and start flows: engine finals registered, the macro
  address from a flop, the divide by seven split by digit sums;
- flow engine: the level-0 offset and address steps moved into the spare
  cycle of the 24-cycle loop (which now has none left), the iteration's
  vertical interpolation first so that six column sums serve five lanes,
  the reciprocal as one 13-bit subtract a step, the solve's rounding and
  bounds decoded a stage early;
- warper and demodulator: the bilinear blends without multipliers in two
  stages, the warped taps stored as A - B, the macro read data into the
  demodulator through the lane select only;
- top: rst_n registered once, and the control outputs gated with that
  register.

The bench passes all ten runs, kpixel_cycles went from 5,691 to 5,723
(at most 6,000), mbist_cycles stayed at 20,487. Both placements below ran
with the scan chains stitched after global placement, ideal clocks,
placement parasitics, 5% derates and 30 ps of uncertainty, at SS.

Flat and module-by-module synthesis
-----------------------------------

The first placement (m1, commit e0eb043) still had slow adders in units whose
own synthesis met the clock with margin. With the flow's speed script, ABC
maps each adder for the best delay of the deepest path in the netlist it is
given, and then recovers area on every other path up to that delay. In one
flat netlist the deepest path is in the engine, so every unit's adders were
relaxed to its depth. A second run (h1, commit ac83871, whose RTL differs
from m1's only by resets added for the four-state check) synthesized with
SYNTH_HIERARCHICAL = 1 and SYNTH_MINIMUM_KEEP_SIZE = 0, so that each module
is mapped on its own.

.. list-table::
   :header-rows: 1

   * - run
     - cells after synthesis
     - area (um2, cells + macros)
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - worse than -50 ps
   * - c8d4af6, flat, before pipelining
     - 173,311
     - 80,991
     - -502
     - -616
     - 4,025
     - about 3,000
   * - m1, flat
     - 169,534
     - 80,900
     - -273
     - -43.2
     - 723
     - 317
   * - h1, module by module
     - 194,943
     - 83,174
     - -179
     - -7.6
     - 114
     - 77

Module-by-module synthesis costs 15% more cells and 3% more area, because
logic is no longer shared across module boundaries, and takes about the same
time (11 minutes). The flow now uses it.

What is left in h1
------------------

.. code-block:: none

   -179.2 u_flow/g_engine[0].u_engine/h_buffer_q -> u_iteration.error_q
   -173.8 u_flow/u_stage.g_macro[].bank_q        -> scan_out[]
   -101.2 u_flow/u_schedule.cand_g0_row_q        -> scan_out[]
    -77.3 u_iteration.sum_tag                    -> u_solve.by_q / bx_q
    -58.3 u_pyramid.lane_q                       -> u_pyramid.g_group[].pixel_q
    -17.3 reset_q                                -> mbist_fail_id[]

- The engine's horizontal interpolation and error stage, and the hand-over
  from the iteration to the solve, are one carry-propagate add too long.
  The 24-cycle level-0 loop has no spare cycle left, so this needs a
  carry-save form of the error or a shorter stage elsewhere in the loop.
- The scan_out paths run from the last flop of each chain to the south pins
  with the functional output budget of 500 ps. The chains are cut into a
  grid of regions, and a region in the north of the die ends up to about
  300 um from its pin. The stitch must end each chain at a flop near its
  pin.

repair_timing on m1 (2,130 passes, stopped by hand) reached -104 ps, where
scan_out[15] was the worst endpoint and could not be improved by sizing. On
h1, 700 passes of repair_timing (resizing 283 cells and inserting 26
buffers) left two failing endpoints, both scan_out leads, and every path
between registers and into and out of the macros met:

.. code-block:: none

   worst slack max -53.84
   tns max -81.51
   -53.8 u_flow/u_stage.g_macro[0].bank_q[152]/QN -> scan_out[15]
   -27.7 u_flow/u_schedule.cand_g0_row_q[15]/QN   -> scan_out[14]

The macro slack check (scripts/check_macro_slack.tcl, func mode, SS,
placement parasitics, before repair) passed on h1 with 101.9 ps on the worst
path into a macro and 148.0 ps out of one.

Chains ending at the south edge
-------------------------------

The stitch was then changed to give each chain a full-height column
(commit 85ee57f), and h1 was placed again from its pin placement (h2, same
netlist, 6 threads, 37 minutes from global placement to the end of repair).
Both ends of every chain now lie at the south edge:

.. list-table::
   :header-rows: 1

   * - run
     - chain links
     - worst scan_out before repair
     - WNS before repair
     - WNS after repair_timing
     - failing endpoints after
   * - h1, four by four regions
     - 1.36 um a link (on c8d4af6)
     - -174 ps
     - -179 ps
     - -54 ps (700 passes)
     - 2
   * - h2, full-height columns
     - 1.66 um a link
     - -35 ps
     - -175 ps
     - +0.08 ps (447 passes)
     - 0

.. code-block:: none

   final | 8 | 220 | 23 | 4 | 26 | +0.0% | 0.083 | -400.0 | 0.0 | 0 | u_iteration/error_q[51]/D
   worst slack max 0.08
   tns max 0.00

So the placed design meets setup at SS with ideal clocks once the flow's
timing repair has run. That repair is now a step of the flow after
detailed placement (flow/place_repair.tcl). The hook was run once on h2's
detailed placement through the flow's run target: it took 5.6 minutes,
legalized the 23 new buffers and 220 resized cells, and ended at +0.08 ps
and no failing endpoint. A whole placement with the hook inside the flow has
not been run.

Not run on these databases: clock tree synthesis, routing and the sign-off
timing checks.
