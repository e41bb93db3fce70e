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

Constant registers
------------------

Sign-off's rtl check on q3p's final database (signoff 1.6d, ``--only logic``,
build/so_q3p) found three groups of differences besides the four registers
that flow/port_clock.tcl moved off their clock gates::

    OPEN  rtl          5 of 6 items passed, 1198 s
            fail registers: 99 of 28265 registers' next states differ from the RTL: g_band[2].u_collar.ce_q, g_band[3].u_collar.addr_q[7], g_band[5].u_collar.addr_q[2], u_flow.u_schedule.retire_q[0], u_flow.u_schedule.retire_q[1] and 94 more
            note: 1 registers of the RTL have no partner: u_flow.g_engine[0].u_engine.u_reference.row_distinct_q[19]

points.txt names the rest: u_flow.u_schedule.retire_q[0] to [3] differ, all
91 bits of the reference unit's g_staging[6].row_q are unmatched, and 758
points are undecided.

The reference unit loads row_distinct_q through its plan clock gate, with no
reset. Row 6 of distinct is 3 or 6, so bit 1 of it (row_distinct_q[19]) is
always 1 once loaded, and nine bits of rows 0 to 4 are always 0. Synthesis
replaced all ten by constants, since a flop whose power-up value is unknown
and whose next state is a constant may as well be that constant. The keep
attribute that flow/synth_keep.tcl sets does not stop this. q3p's netlist
holds 11 of the 21 bits. The check starts every register that no reset sets
at 0 in both designs, as its own source states. A bit tied to 0 then passes as a register that never
leaves its start value. The bit tied to 1 does leave it, so its RTL register
has no partner and is left free, and g_staging[6]'s clock gate, whose enable
compares lanes_row with row 6 of row_distinct_q, no longer matches.

retire_q has the same cause. retire_early_q takes 79 - 6 * phase at each
batch, with no reset, so bit 0 of both entries is always 1 and synthesis tied
retire_early_q[0] and [7] high. retire_q loads when the timer equals
retire_early_q. In the check the RTL's bit starts at 0 and is never loaded
while the design is in reset. The report names neither bit as unpaired, so
the check has most likely taken both to stay at 0, and then finds the timer
compared with an early count that ends in 0 in the RTL and in 1 in the
netlist.

The three bits were already listed under [[retimed]], which did not help. In
the check's source a listed register excuses unmatched points only when
nothing differs outright, and retire_q and the four moved registers do. q2's placed database came from
the same RTL and synthesis scripts and passed with the same list. We have not
found why q2's run did not report retire_q as well. The check draws its
guesses for unpaired registers from random runs of its own, and on q3p it
also had the four moved registers to account for.

Small case
~~~~~~~~~~

tests/cases/rtl_const holds the two patterns, synthesized with the block's
settings and scan swap as in rtl_repro. A plan register behind a clock gate
has one bit that is always 1 and one that is always 0, and each row of a
two-row staging register is clocked through a gate whose enable compares an
input with one of them. The plan is not loaded in reset, as in the engine. A
retire timer in a kept submodule loads 79 - 6 * phase. ``make -f
tests/cases/rtl_const/Makefile CONST_RUN=NAME`` builds it to the floorplan and
runs ``--only rtl -j 1`` with its own output folder under
build/rtl_const. ``CONST_SYNTH_REV=b510944`` takes flow/synth.tcl as q3p was
synthesized with it.

.. list-table::
   :header-rows: 1

   * - synthesis
     - configuration
     - result
   * - q3p's (b510944)
     - rtl_const.toml
     - FAIL, 9 of 42 registers differ: retire_q and the 8 bits of the row
       behind the bit tied to 1. The row behind the bit tied to 0 is proved.
   * - q3p's (b510944)
     - rtl_const_retimed.toml, the three tied bits listed
     - FAIL, the same 9 registers
   * - -keepdc (this flow)
     - rtl_const.toml
     - PASS, 47 of 47 registers, a full proof
   * - -keepdc (this flow)
     - rtl_const_retimed.toml
     - PASS, 47 of 48 registers, row_distinct_q[4] on random runs

The case fails as q3p does::

    FAIL  rtl          3 of 5 items passed, 19 s
            fail outputs: 4 of 20 outputs differ from the RTL: retire_out[0], retire_out[1], retire_out[2], retire_out[3]
            fail registers: 9 of 42 registers' next states differ from the RTL: retire_q, high_row_out[0], high_row_out[1], high_row_out[2], high_row_out[3] and 4 more
            note: 6 registers of the RTL have no partner: retire_q[2], retire_q[1], retire_q[0], u_retire.retire_early_q[0], row_distinct_q[1] and 1 more

Here retire_early_q[0] is named as unpaired, and the check does not pair
retire_q by name either, because its RTL register carries the name of the
parent's wire. That part differs from the block, where retire_q was paired.
With the flops kept the same design passes::

    PASS  rtl          5 of 5 items passed, 18 s
            pass registers: 47 of 47 registers' next states proved equal to the RTL

Fix in the flow
~~~~~~~~~~~~~~~

Yosys keeps a flop with an unknown power-up value and a constant next state
only when its opt passes run with -keepdc, and the stock synth command has no
such option. flow/synth.tcl therefore replaces the stock script's synth calls
with the same coarse and fine steps, each opt, opt_expr and wreduce with
-keepdc, and runs the later opt -purge with -keepdc as well. The [[retimed]]
entries are taken out of signoff/kawarau_mc.toml. The registers that they
named are now in the netlist, and a listed register is left out of pairing by
name, which cost the small case its full proof.

We synthesized the block with the new script alone (``make -f flow/flow.mk
synth``, build/flow_rtlfix, one yosys thread, 9 minutes and 0.8 GB) and
compared its 1_2_yosys.v with q3p's.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area (um2)
     - flops
     - row_distinct_q bits
     - retire_early_q bits
     - retire_q bits
   * - q3p
     - 194,790
     - 83,411.5
     - 27,879
     - 11 of 21
     - 12 of 14
     - 4 of 4
   * - -keepdc
     - 195,354
     - 83,483.3
     - 28,081
     - 21 of 21
     - 14 of 14
     - 4 of 4

Of the 205 flops that q3p's netlist lacks, 152 now take a tie-low cell on D
(the solve's limit and floor registers, the CORDIC's z_q steps and gain, the
warper's lane_pixel among them) and 9 a tie-high cell, row_distinct_q[19]
among them. The other 44 are driven by logic, retire_early_q[0] and [7]
through their load enable and bits of the CORDIC steps and the schedule. We
have not read those one by one. Three flops of the schedule changed only
their mapped type.

Open
----

- The rtl check has not run on a layout of the -keepdc synthesis. We ran no
  placement of it, and the whole block's check (about 20 minutes and over
  3 GB) was not run on it.
- q3p's own netlist still has the three tied bits, so its check will show the
  retire_q and g_staging[6] groups until the next round is synthesized with
  -keepdc. Its four moved registers need the ECO.
- Timing of the -keepdc synthesis has not been looked at.
- Timing and the other checks of q2's synthesis, which first kept every
  flop, are recorded in runs/closure_q2.rst.
