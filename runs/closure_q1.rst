Closure round q1
================

Round q1 batches the fixes that need a new placement. It starts from n1's
synthesis of the frozen RTL (443f160) with the flow of 8fd8ceb, at four threads
beside the detailed route of p2. Its starting point was read on p2's global
route (build/flow_p2, 5_1_grt.odb) with placement parasitics, in OpenROAD
sessions of our own (build/ana, not committed), before any change.

What p2 showed
--------------

Hold buffers. p2 holds 7,651 cells named by hold repair. Each was followed
downstream, through other hold and port buffers, to the pins it feeds.

.. list-table:: Hold buffers on p2 by what they feed
   :header-rows: 1

   * - feeds
     - buffers
   * - scan inputs only
     - 4,400
   * - scan inputs and functional logic on one net
     - 1,286
   * - flop data inputs
     - 1,854
   * - other logic
     - 111

So 74% of the hold buffers sit on shift paths. 3,134 scan links carry them:
1,879 with one buffer and the rest with two to ten. Only 167 of those links
join two flops on one leaf net. For the other 2,967 the capture leaf is within
10 ps of the launch leaf in 1,754 cases (at FF), so the buffers are not paid
for large skew. A link on one leaf reads +15.8 ps of hold slack at FF with no
buffer (clock to QN 28.6 ps, 8 ps uncertainty, 4.6 ps hold), just over the
15 ps repair margin. Across two leaves the clock paths part higher in the tree,
the 5% derate on the uncommon part takes about 10 ps more, and the link falls
under the margin. The cause is therefore every leaf change along a chain, and
the fix is an order in which consecutive leaves share as much of the tree as
possible, not a smaller margin. That reorder is not in q1.

Clock slew. At SS with placement parasitics, 25,651 of 29,037 register and
gate clock pins are under 20 ps, and 91 are at 60 ps or more. The worst, 459 ps at
two clock gates of the flow stage, hang on one leaf (clkbuf_leaf_179_clk) that
also fed four SRAM clock buffers 60 to 80 um away, which flow/macro_clock.tcl
had put there for their arrival alone. The aligner's pack 6 lane registers
(up to 173 ps) hang on a gated subtree whose buffer stands 80 um from them.
Both are long leaf wires: the tree was characterized to the buffer's own
Liberty limits, 320 ps.

Port registers. At SS and FF the registers on port paths lie within 50 ps of
the mean arrival except 43 of the aligner's beat registers (in_data, +61.1 ps
at both corners), 9 behind out_ready, 4 each behind in_valid, in_sof and
in_config, two behind scan_in and one before scan_out. The beat registers hang
on clkbuf_leaf_1_clk_regs, whose delay alone is 124 ps at SS: an overloaded
leaf.

Ports. Every connected port of p2 meets one buffer, but only because repair put
one on the scan ports. n1's final database has none on scan_in[2] and
scan_out[5].

Changes in q1
-------------

- Scan pins under their columns and column k to chain k in the stitch. The first
  try placed the pins at floorplan time below columns of equal free area
  (flow/scan_pins.tcl). After global placement the flops lay far denser in the
  middle of the core: chain 0's flops ran from x 22 to 110 um against pins at
  16 and 17 um, and the leads reached 215 um. That placement was stopped, and
  the stitch now moves each chain's pins below its two ends, walking each column
  from west to east (flow/scan_pin_place.tcl). The same global placement then
  gave these leads:

  .. list-table:: Scan leads on q1's global placement, pin to chain end (um)
     :header-rows: 1

     * - chains
       - leads
     * - 1 to 12, 14 (over or beside the south band row)
       - 84 to 113 (chain 2's scan_out lead 20)
     * - 0 (between the level macros)
       - 125 and 121
     * - 13
       - 19 and 58
     * - 15 (east strip)
       - 97 and 157

  Each end is the southern end of the column's first or last stripe. Where a
  stripe starts high (between the level macros, or in the east strip above the
  warped-tap macros) the lead passes the plan's bound of about 115 um (design
  review C4). Chains 0 and 15 do so by 10 and 42 um.
- A buffer on every scan port from the stitch, and flow/port_check.tcl, which
  stops the flow after the tree and after global routing where a connected port
  meets anything but one buffer. It failed on n1's final database (scan_in[2],
  scan_out[5]) and passed on p2.
- The tree characterized to 60 ps and 50 fF, and a 60 ps clock-path slew limit
  in the flow SDC.
- SRAM clock buffers on free nets within reach first.
- SRAM offsets cut from the input slack after setup repair.
- Double width and spacing kept on the main tree's 236 trunk nets (p2's
  clock-tree database) on M4 to M7; leaves on the default rule.
- Port registers clocked more than 35 ps from the mean (slow corner) are moved
  to the tree net nearest the mean within reach (flow/port_clock.tcl). Offline
  on p2's tree it moved 80 of 281 port registers, and the worst went from
  +89.4 to +40.0 ps (placement parasitics, slow corner).
- Gate clones from repair get flat names (flow/clone_names.tcl). The flow's
  SPEF of n1 named seven cloned clock gates with hierarchy separators in their
  names, which no reader found.
- The ECO stage on the routed database (flow/eco.tcl, make eco) now stands
  between detailed routing and finishing. It has not been run.

Detailed route of p2
--------------------

p2's global route (no overflow) went to the detailed router alone at 13
threads at the start of the session, with q1's placement later beside it at
four threads. It was stopped in its third iteration, because the tail of the
router would not have ended in time for finishing and sign-off in this
session.

.. list-table:: Router iterations on p2 (n1 at 15 threads for comparison)
   :header-rows: 1

   * - iteration
     - p2 violations
     - p2 time
     - n1 violations
     - n1 time
   * - 0
     - 60,386
     - 56 min (peak 40.6 GB)
     - 60,121
     - 49 min (peak 46.4 GB)
   * - 1
     - 9,341
     - 75 min (peak 42.6 GB)
     - 9,957
     - 52 min (peak 47.8 GB)
   * - 2
     - about 6,500 at 80%
     - stopped after 29 min
     - not run
     -

The first two iterations left the same counts as n1's, though p2's global
route had no overflow and n1's had 358. The router's report is written every
fifth iteration, so where the violations lie was not seen. A round therefore
needs the router for more than the two hours the plan gives it, and q1's route
starts a session of its own.

First clock stage of q1
-----------------------

The first pass through the clock stage (flow of 6255a3e) was stopped in hold
repair:

- Setup repair ended at -49.3 ps (TNS -2.9 ns) on the engine's iteration
  registers after 700 passes.
- The SRAM offsets were cut for band 2 (input slack 3.4 ps, offset 34 to 0
  ps), band 4 (0.6 ps, 34 to 0 ps), band 5 (24.9 ps, 32 to 12 ps) and band 3
  (43.9 ps, 38 to 37 ps). Every other SRAM kept its offset with at least 50 ps
  of input slack.
- Band 11 arrived 98 ps after its target and band 10 52 ps before.
- Hold repair stalled at -146.9 ps on the aligner's beat registers, the input
  registers behind in_data, which the tree clocked late against the mean
  arrival that the input budgets count from.

The port register moves and the wider SRAM search above came from this pass.

q1b: the clock stage and global route
--------------------------------------

q1b took q1's placement through the clock stage again with the port register
moves and the wider SRAM search (flow of e22d387, eight threads), then through
global routing with the stock repair there. Report lines from
flow/clock_report.tcl and the global-route log:

::

    corner   registers      min     mean      max   spread
    slow         27296    592.2    718.2    810.4    218.2
    fast         27296    362.3    434.8    503.9    141.6
    Cells added by hold repair  15612
    Total         19315672       3807874           19.71%             0 /  0 /  0
        final |  ... |  -29.044 |    -1873.3 | ...
    [INFO RSZ-0046] Found 1106 endpoints with hold violations.

.. list-table:: p1 and p2 against q1b
   :header-rows: 1

   * - figure
     - p1 / p2
     - q1b
   * - insertion at SS, mean (spread)
     - 635 ps (147 ps), p1
     - 718 ps (218 ps)
   * - SRAM clock pins against the register mean, SS
     - -57.4 to -14.1 ps, p1
     - -49.5 to +53.3 ps
   * - setup after the tree (placement parasitics)
     - -36.7 ps, p1
     - -51.1 ps
   * - cells added by hold repair after the tree
     - 13,940, p1
     - 15,612
   * - global route overflow
     - 0, p2
     - 0
   * - setup on global routes after repair
     - -26.9 ps (TNS -0.22 ns), p2
     - -29.0 ps (TNS -1.87 ns)
   * - clock pins at 60 ps or more, SS, placement parasitics
     - 91, p2
     - 308

The 60 ps characterization made the tree deeper, and its spread grew from 147
to 218 ps, which costs setup (the engine's iteration registers, the aligner's
lane gates) and hold buffers. The slew got worse where the round's own moves
put long wires on the tree: SRAM buffers standing at a far tree net drove the
whole wire (SRAM clock pins up to 255 ps), and port registers moved onto trunk
nets up to 240 um away (up to 186 ps). Since 78e2b9a a far SRAM buffer stands
halfway, and port registers take only register leaves within 30 um. On p2's
tree that leaves the aligner's input registers at up to +80.2 ps from the
mean, because every leaf near them is late, so port skew there needs a branch
of the tree of its own. q1b's hold repair on global routes had brought the worst
hold from -21.9 to +2.3 ps after 330 passes, adding about one buffer a pass
towards the 15 ps margin, when it was stopped for the landing. q1b was not
routed in detail, and its global-route database was not written.

q2 takes the whole flow of 78e2b9a on a new synthesis that keeps every flop
(runs/rtl_check.rst). Its placement is saved (build/flow_q2, 3_place.odb). Its
clock stage was stopped in hold repair for the landing, with these lines in
its log:

::

    Port clocks: mean 694.0 ps, 280 port registers, 40 moved, 9 moved back, 27 left outside 35 ps, worst -50.7 ps
        final |      13 |     595 |       30 |      1 |    13 |    +0.0% |    0.002 | ...
    Macro clock: largest miss of the target +51.6 ps, 0 buffers moved to another net

Setup repair after the tree ended at +0.002 ps there (placement parasitics).
The SRAM readback that follows the offset cut made its largest miss worse,
from +27.5 to +51.6 ps, so that refinement needs a check that keeps the
better net. Hold repair stood at -84.4 ps on the aligner's input registers.
Those registers need a branch of the tree of their own, clocked at the mean,
rather than moves onto the late leaves around them.

Not run in this round: the detailed route of q1 or q2, the ECO stage, sign-off
and the own checks on a routed layout, and the chain order by tree position.
