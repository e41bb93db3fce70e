Sign-off's rtl check and the synthesis
======================================

Sign-off's rtl check compares the final netlist with the RTL register by
register. On n1 it left 246 RTL registers without a partner and 3,030 of
27,450 registers unproved (signoff 1.6d, runs/signoff_n1.rst). The [[retimed]]
list of 02f38fc, which named 218 of those bits, changed nothing. The signoff
help says that merged and cloned registers are handled, so we looked for the
smallest design that fails in the same way before keeping the row as a fault
of the tool. The cause turned out to be in our synthesis, and the flow now
keeps every RTL register. Every run below uses ``--only rtl``, one thread
(``-j 1``) and a database taken after the floorplan's scan swap.

Small case
----------

tests/cases/rtl_repro holds a two-module design (about 60 flops) that is
synthesized with the block's synthesis settings (slang frontend,
SYNTH_HIERARCHICAL=1, SYNTH_MINIMUM_KEEP_SIZE=0, -noabc, the same
DONT_USE_CELLS) and the block's scan swap. It has its own configuration (kind
block, kit asap7). ``make -f tests/cases/rtl_repro/Makefile`` builds it with
the block's flow and runs the check. ``STOCK=1`` builds it as the block was
built for n1.

We added the block's patterns one at a time. The stock flow passed the check
on each of these:

- two registers that load the same value (merged), also behind a clock gate
  (kmc_clock_gate)
- two registers equal only in their low bits (merged bit by bit)
- a bit tied off by arithmetic (bit 0 of 79 - 6 * phase) and one held by its
  reset (bit 0 of a count by two)
- a case table with a register after it, which yosys turns into a ROM

The check fails once a table's address register feeds the table alone and the
table's output goes straight into a kept submodule, as b_upper_q and
b_lower_q do in the warper (ring_split into each kmc_warp_stream). The
hierarchical synthesis sees no register after the table, so memory_dff merges
the address register into the ROM's read port, and the register comes out
after the table (named upper_split). The check reads the RTL flat, where the
register after the table is visible, so the RTL keeps its address register
and no netlist register has the same next state::

    FAIL  rtl          4 of 5 items passed, 30 s
            fail registers: 4 of 67 registers' next states differ from the RTL: u_stage.request_q[4], u_stage.request_q[5], u_stage.request_q[6], u_stage.request_q[7]
            note: 4 registers of the final netlist have no partner: upper_split[0], upper_split[1], upper_split[2], upper_split[3]
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The flop naming that the help recommends (``splitnets; rename -wire
t:*DFF*`` before dfflibmap) changes nothing. ORFS already renames every cell
after the wire that it drives (``rename -wire``, imported into Tcl as
``renames``) before dfflibmap, and the run with the recommended commands gave
the same flop names and the same FAIL. Listing upper_q under [[retimed]] makes
the check pass, with request_q[7:4] resting on 64 random runs of 20,000
cycles. So on the small case the check behaves as its help says, and the
fault is the move that our synthesis makes.

Units of the block
------------------

The merges of the whole block did not show up in the small case, so we
synthesized single units with the stock flow and ran the check on them.

.. list-table::
   :header-rows: 1

   * - unit, synthesis
     - flops
     - result
   * - kmc_cordic, stock
     - 835
     - PASS, 907 of 907 registers (z_q of steps 1 and 2 merged as in the block)
   * - kmc_demod with the CORDIC, stock
     - 1,055
     - PASS, 1,127 of 1,128, one on random runs
   * - kmc_warper, stock
     - 6,571
     - FAIL, 24 of 6,721 registers; 24 RTL registers without a partner
       (b_upper_q, b_lower_q), 24 netlist registers (g_stream[0..5].split)
   * - kmc_warper, flat (SYNTH_HIERARCHICAL=0)
     - 6,555
     - PASS, 6,737 of 6,737
   * - kmc_warper, -nordff in every synth pass
     - 6,567
     - PASS, 6,743 of 6,749, six on random runs
   * - kmc_warper, -nordff and every flop kept
     - 6,682
     - PASS, 6,731 of 6,731, no random runs

In the warper alone, the merged request, flight and tag registers of the
streams and the ring table pair with their netlist twins. In the whole block
the same registers had no partner. We could not make a merge fail below the
size of the whole block, so we did not take that part to be a fault of the
tool either. It goes away when synthesis stops merging.

Fix in the flow
---------------

- flow/synth.tcl runs the stock synth.tcl with ``-nordff`` added to the
  hierarchical coarse pass, which takes no SYNTH_ARGS. SYNTH_ARGS is now
  ``-noabc -nordff``, so no flop is moved into a table's read port.
- flow/synth_keep.tcl, the SYNTH_CANONICALIZE_TCL hook, sets keep on every
  flop cell that read_slang emits, so that synthesis merges and removes no
  register of the RTL.
- signoff/kawarau_mc.toml lists under [[retimed]] only the three bits that
  synthesis still ties off (retire_early_q[7] and [0], row_distinct_q[19]).
  The other 215 bits of the old list are now kept as flops.

Whole block
-----------

We synthesized n1's RTL (443f160) again with one thread under
build/rtl_synth, took it through the floorplan (scan swap), and ran the check
on 2_floorplan.odb. The first row is the same database stage of n1 itself,
which fails exactly as n1's clock-tree and final databases did.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells and macros
     - area (um2)
     - flops
     - RTL / netlist registers without a partner
     - registers unproved
     - macro inputs unproved
     - time, peak memory
   * - n1 (stock)
     - 193,575
     - 83,167
     - 27,296
     - 246 / 52
     - 3,128 of 27,450
     - 117
     - 19 min, 3.3 GB
   * - -nordff
     - 193,396
     - 83,152
     - 27,292
     - 222 / 28
     - 2,778 of 27,478
     - 117
     - 25 min, 2.9 GB
   * - -nordff, flops kept
     - 194,790
     - 83,412
     - 27,489
     - 3 / 0
     - 95 of 28,259
     - 0 of 4,634
     - 24 min, 3.3 GB

With the flops kept, all 95 unproved registers follow from the three tied-off
bits (the check's own note), and 742 points are undecided arithmetic
(Hessian sums, solve and iteration products). A run with the three bits under
[[retimed]] finished the proofs and then grew past 3.4 GB as it started the
random runs. It was stopped there, because this work was held to 3 GB and one
thread, so the random runs on the whole block have not been made. The same
run's structure check failed only on the 16 scan_in and scan_out ports, which
the floorplan database leaves unstitched.

Keeping every flop costs 197 flops and 260 um2 (0.3%) against the -nordff
synthesis. Timing of the new synthesis has not been looked at.

On q2's placement
-----------------

q2 is the first layout from the synthesis that keeps every flop. We ran the
check on its placed database (3_place.odb, scan chains stitched), through a
copy of signoff/kawarau_mc.toml whose files name q2's netlist and database,
with ``--only rtl`` and two cores (signoff 1.6d, 38 minutes)::

    PASS  rtl          7 of 7 items passed, 2269 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: not a full proof: 837 of 87905 compare points rest on 20000 random cycles

The random runs that the 3 GB limit had stopped now ran. The 837 points that
rest on them are the engine's address and arithmetic registers. The check has
still to pass on the routed database that sign-off reads.

Open
----

- The rtl check passes on q2's placement, but has not run on a routed
  database of the new synthesis.
- Three bits are still tied off with keep set, and rest on [[retimed]].
- Timing and the other checks of the new synthesis are recorded in
  runs/closure_q2.rst.
