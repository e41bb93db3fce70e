Kawarau-MC plan review
======================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each row below is a failing case that was
shown, with its severity, the fix now in the specification and the test or
run that covers it. Rows 16 to 21 come from our own reading of the
specification while the model and RTL were written, and from a second
reading of the plan. Rows C1 to C4 are the faults found in the closure plan
after the first routed pass. Rows 30 to 33 are faults of the built RTL's
rate, found by measuring it at one and two engines. Row 34 is a fault of the
two-engine schedule that random input timing found. Bench runs are named by
their plusargs (see design.json).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A six-pixel window span starting at column 5 to 9 of a word needs two
       words in each of its six rows. On two read streams a context takes 6
       cycles and the loop passes 24.
     - serious
     - Three read streams per engine, one per macro of the group, so every
       context reads in four cycles.
     - RTL assertion on the level-0 loop (at most 24 cycles), exercised by
       test=workload and test=clamps, whose flows sweep all ten word
       offsets
   * - 2
     - A capture register after a group select holds one word a cycle, while
       capture at every macro leaves eight mux levels.
     - serious
     - One 240-bit capture register per stream behind a 4:1 group select,
       then only the 10:1 alignment.
     - placed timing of the read stage (runs/), macro-slack script
   * - 3
     - The coarse flow a finer row started from depended on when engine 0
       finished, so the output depended on in_valid timing.
     - serious
     - Fixed offset of one coarse grid row, and the finer row waits for it.
     - test=stalls (two seeds, frames and clamps cases): random in_valid
       and out_ready give the model's output
   * - 4
     - At the top of a frame no coarse row exists, and the grid-flow word
       read holds stale data.
     - serious
     - Zero start flow where the coarse row would lie above the frame; no
       grid-flow word is read before it is written in the frame.
     - test=frames, test=reset and test=mbist_traffic compare the first rows
       of a frame after other frames, a reset and a memory test
   * - 5
     - A band ring restarted at every frame overwrote rows still needed by
       the warper, and draining instead cost 3.06 cycles a pixel.
     - serious
     - Running row counts across frames, cleared only by rst_n; each unit
       loads the configuration at its own frame start.
     - test=frames (80 x 112 then 120 x 80 then 80 x 32, which leave the
       same remainders on the 12-row and 8-row rings as 464 and 448);
       test=workload measures the rate across a frame boundary
   * - 6
     - Level-1 and level-2 iterations had no solve time budgeted.
     - serious
     - Engine 0 keeps two grid points in flight at levels 1 and 2.
     - test=workload rate (5,691 cycles per 1,000 pixels at ENGINES = 1;
       4,022 at ENGINES = 2 before the engine count was set)
   * - 7
     - Two lockstep engines could read one band group at a context change.
     - serious
     - Each engine reads one group in a slot, subframe orders rotated one
       step apart, common stalls.
     - RTL assertion in the band arbiter (no two engines on one macro) and
       the aligner wait bound, in every run
   * - 8
     - The floorplan sketch did not fit the core.
     - serious
     - Level macros side by side at the west, band rows from about x = 100
       to 330 um, grid flow in the north-east corner.
     - first floorplan and placement, held by the CI floorplan script
   * - 9
     - The cell estimate left out channel and capture registers, so sizing
       could pick one engine.
     - serious
     - No registers at macro pins; ENGINES set from the first synthesis
       count by unit.
     - first synthesis, cell count by unit in runs/
   * - 10
     - The platform's fakeram models OR the write data into the word, so
       March C- fails on every macro.
     - minor
     - Own plain-write models; the platform models are never compiled.
     - test=mbist, and the MBIST unit bench, which fails with an OR-write
       model
   * - 11
     - Shift mode left the functional ports without delays.
     - minor
     - Every port has a delay in every mode.
     - signoff early run in all three modes (CI)
   * - 12
     - Entering MBIST could withdraw a pending output beat.
     - minor
     - MBIST starts only from idle; out_valid is forced low only after the
       drain.
     - test=mbist_traffic
   * - 13
     - Without a frame marker a mid-frame reset misaligned every later
       frame.
     - minor
     - in_sof and out_sof; after rst_n pixels are dropped until in_sof.
     - test=reset
   * - 14
     - At 40 pixels wide the level-0 work did not fit its window.
     - minor
     - The smallest width is 80.
     - test=smallest
   * - 15
     - A grid point needs 18 bits and the grid-flow macro has no write mask.
     - minor
     - Seven points a word, written whole from a staging register.
     - every run compares full frames with the model
   * - 16
     - The level-0 loop (four read cycles, capture, alignment, two
       interpolation stages, error, products, accumulation, a three-stage
       solve and the next address) takes about 23 cycles, against a
       20-cycle round of four 5-cycle slots.
     - serious
     - Six-cycle slots, a 24-cycle round that equals the loop bound.
     - RTL loop assertion; test=workload rate
   * - 17
     - A batch of four flows brings up to two new points, each needing up to
       six reference read cycles, while alternating fifth cycles give each
       engine six a batch, so reference reads stall the engines.
     - serious
     - The sixth slot cycle gives each engine its own reference cycle,
       twelve a batch.
     - test=workload rate
   * - 18
     - A request for a memory test during a frame held in_ready low at once,
       so the frame never completed and the test never started.
     - serious
     - The open frame is accepted to its end before in_ready is held low.
     - test=mbist_traffic
   * - 19
     - With three engines no moving band group is free in most slots, and
       reference reads need about 768 cycles a grid row against 750.
     - serious
     - ENGINES is limited to 1 or 2.
     - kmc_pkg accepts only 1 and 2; sizing record in runs/
   * - 20
     - One read stream cannot feed the warper at 3 cycles a pixel where
       neighbouring grid points have flows of opposite sign, since nearly
       all six band words are new at every pixel.
     - serious
     - Six warper streams (one per moving subframe and bilinear row). At one
       engine each keeps its last two words, and at two engines each keeps
       four words and reads in every cycle (row 33). The worst clamped flow
       stalls the input, and both engine counts keep their rate there.
     - test=clamps and the second stall run drive that region and match the
       model. The warper unit bench measures 5.6 cycles a pixel on random
       per-point flow against 2.2 on smooth flow. test=opposed puts 690 of
       936 neighbouring level-0 pairs at opposite clamps and measures 5,331
       engine cycles per 1,000 pixels at one engine against 6,000 (the
       bench), and 2,769 at two against 3,000 (make engines), both on 0183f1b
   * - 21
     - At small widths the level work of engine 0 can fall inside the
       level-0 window (W = 80: 92% load with six-cycle slots).
     - minor
     - Engine 0 takes level-0 batches first. At two engines engine 1 runs
       level 0 alone during level rows, and the warper and the schedule
       keep pace as rows 31 to 33 describe.
     - test=narrow measures six 80 x 32 frames: 5,277 cycles per 1,000
       pixels at one engine against 6,000 (the bench), and 2,979 at two
       against 3,000 (make engines), both on 0183f1b
   * - 22
     - Flat synthesis maps every adder to the delay of the deepest path in
       the block, so units whose own stages meet the clock with margin miss
       it after placement (pyramid -105 ps, schedule -76 ps).
     - serious
     - Each module is synthesized on its own (SYNTH_HIERARCHICAL), at 15%
       more cells.
     - runs/placement_pipelined.rst, placements m1 and h1
   * - 23
     - The chains were cut into a four by four grid of regions, so a
       northern chain ended up to 300 um from its scan_out pin and missed
       the 500 ps functional output budget by up to 178 ps.
     - serious
     - Each chain fills a full-height column and both its ends lie at the
       south edge. The scan pins still sit in the west part of that edge,
       so the eastern leads remain long. Listed as open.
     - CI floorplan check (chains); runs/placement_pipelined.rst
   * - 24
     - No case was wider than 160 pixels, so grid columns 64 and up (frames
       wider than 256 pixels, up to the specified 640) were never run.
     - serious
     - The workload case ends with a 640 x 32 frame.
     - test=workload; runs/mutants.rst
   * - 25
     - The warped taps are stored as A - B for each subframe in place of
       the two taps, to shorten the demodulator's read path. The word
       holds the same information that the demodulator uses.
     - minor
     - Memory word layout changed in the specification, and the model's
       outputs are unchanged.
     - all bench runs compare every output beat with the model
   * - 26
     - The aligner's write and lane clock gates took their enables from
       in_valid through the accept logic. After the clock tree those gates,
       cloned over the die and clocked 200 to 250 ps ahead of the
       registers, held the 40 worst setup endpoints (-139 ps at SS).
     - serious
     - A beat register in the aligner drives the wide gates' enables from
       flops. Simulated, not yet laid out.
     - bench, four-state run, unit bench input; runs/route_r.rst
   * - 27
     - The tree builder clocked every clock gate a whole subtree ahead of
       its registers (400 ps for the aligner's write gate, 971 registers
       over 214 x 311 um), which every enable path paid for.
     - serious
     - Gates with more than 16 registers are cloned by location before the
       tree (flow/clock_gate_split.tcl).
     - flow/clock_report.tcl; runs/route_r.rst
   * - 28
     - The SRAM clock pins had no designed arrival and came out up to 124
       ps after the register mean, against the plan's early arrival.
     - serious
     - Each SRAM is hung on the tree net that gives it 40 ps of early
       arrival against the registers near it, read back and corrected
       (flow/macro_clock.tcl). Band 11 still misses by 91 ps.
     - flow/clock_report.tcl; runs/route_r.rst
   * - 29
     - The band pairs face each other across a 10.2 um channel that holds
       both macros' pins, and global routing overflowed over the northern
       pairs, where M6 is the only horizontal layer.
     - serious
     - M5 to M7 keep only 5% of their tracks back in global routing (no
       overflow in r3), and the channels are 20 um. At 20 um (n1) the
       overflow moved to the middle southern pair and did not converge.
       The cause was stream logic that global placement put into the
       channels. Each band channel is now capped at 30% for global
       placement, and p1 routed globally with no overflow. Detailed
       routing of the capped floorplan is still open.
     - runs/route_r.rst
   * - 30
     - The warper held its oldest source row whole until its next row, and
       the engines their first row until the grid row ended, so a level-0
       grid row could start only as the warper began the row that needs it
       next. Level 0 and the warper took turns, and a level row started
       while level 0 waited only for its point buffers held both engines
       in mid grid row. Six 80 x 32 frames took 6,147 cycles per 1,000
       pixels at one engine, and 160 x 48 frames 4,176 at two.
     - serious
     - The warper and the engines release the words of their oldest row
       from the left, the aligner writes the row twelve below over them,
       and a level row starts only while level 0 waits for its rows, ring,
       coarse row or frame (Band window). The rate at two engines is row 31.
     - test=narrow in the sign-off bench; make engines (rate, narrow, wide
       and opposed at ENGINES = 2); the input, warp and flow-cluster unit
       benches check the released words
   * - 31
     - At two engines the engines ran in lockstep, so engine 1 stood idle
       through every level row, and a level-0 row that needed a running
       level-1 row waited for all of it. Three 640 x 64 frames took 3,087
       cycles per 1,000 pixels, five 160 x 48 frames 3,391 and six 80 x 32
       frames 3,838, against 3,000.
     - serious
     - Engine 1 takes level-0 points alone, in a solo order over every point
       of the row, while engine 0 runs level rows. The order changes at point
       boundaries, the prefetch walks restart there, and level 0 may start
       behind a running level-1 row once the coarse words it reads are
       written (Levels 1 and 2). Wide frames now take 2,851. The rest is
       bound by the chain of level 0, the warper and the band wait, which
       alone exceeds the period at 80 pixels (3,834), and at 160 pixels the
       level rows outlast the wait (3,262). Both stay open, and so does
       test=opposed (4,557).
     - make engines (rate, narrow, wide and opposed at ENGINES = 2, each
       judged at 3,000); the flow-cluster unit bench requires engine 1 to
       read the band during level rows; RTL assertions on the walk restart,
       the staging's finals and the coarse-row progress; at ENGINES = 1 the
       bench's figures of the RTL before and a yosys equivalence of each
       changed module against it (runs/throughput.rst)
   * - 32
     - At two engines a grid-row period held a level-0 row and then two of
       the warper's output rows in series, because grid row Y+4 reads band
       row Y+9, which takes the slot of output row Y-1's oldest source row.
       The warper took a pixel every two cycles at best, an 80-pixel
       row took 204 to 229 cycles, and the band wait was about 550 cycles
       against a budget of 960 for the whole period. Six 80 x 32 frames took
       3,834 cycles per 1,000 pixels, five 160 x 48 frames 3,262.
     - serious
     - With two engines the warper takes a pixel in each cycle, with tap B
       resampled in stages of its own, and the warped-tap buffer copies each
       flag word as its tap word is written. The warper releases the words
       below (x - 21) div 10, and the aligner holds only the pixel that
       completes a word for that word's release (Tap warper, Band window).
       The 160- and 640-pixel frames now keep 3 cycles a pixel (2,981 and
       2,645). 80-pixel frames (3,337) stay open, bound by level-1 rows that
       outlast the band wait, and so does test=opposed (3,721), bound by the
       warper's stream reads. One engine is unchanged.
     - make engines (rate, narrow, wide and opposed at ENGINES = 2); the
       warp unit bench at ENGINES = 2 in make unit, which fails when the
       release comes a word early; at ENGINES = 1 the bench's figures of the
       RTL before and a yosys equivalence of each changed module against it
       (runs/throughput.rst)
   * - 33
     - At two engines the last level-1 row before a grid row started only
       once level 0 waited, so the grid row waited about 540 cycles for its
       first coarse word (about 970 where a level-2 row ran first), and each
       return of engine 0 to the pair order cost about 190 cycles while both
       walks restarted. Six 80 x 32 frames took 3,337 cycles per 1,000
       pixels. At opposite clamps each warper stream kept two words with one
       read in flight, and a 160-pixel output row took 400 to 810 cycles
       (3,721).
     - serious
     - The level-1 row that the next grid row starts from is taken at a point
       boundary as soon as it can run, before a level-2 row, and both walks
       restart at the rejoin point before the order returns to pairs (Levels
       1 and 2). Each warper stream keeps four words, reads in every cycle
       and reads for the two pixels behind the one it serves, which wait in
       one more stage (Band and read streams, Tap warper). 80-pixel frames
       now take 2,979 and opposite clamps 2,769. One engine is
       unchanged.
     - make engines (rate, narrow, wide and opposed at ENGINES = 2); RTL
       assertions on the rejoin point; at ENGINES = 1 the bench's figures of
       the RTL before and a yosys equivalence of each changed module against
       it (runs/throughput.rst)
   * - 34
     - At two engines a level row that became ready at the decision on the
       early-rejoin point cancelled the rejoin, but engine 1's solo batch at
       that point still went and read buffers that its walk had filled with
       pair points, so grid flows came out wrong. A cancel at a phase-1
       decision restarted the walk at the candidate, which fetched again a
       point that the batch there had just taken.
     - serious
     - No solo batch goes at the rejoin point, and after a cancel engine 1's
       walk restarts at the rejoin point in the solo order, so no point
       before it is fetched again (Levels 1 and 2). make engines gives the
       rates and cycle counts of the RTL before. One engine is unchanged.
     - the flow-cluster unit bench at ENGINES = 2 with random pauses in the
       band writes (64 runs in make unit), which compares every flow with
       the reference, checks each point buffer's contents against the point
       a batch takes and fails unless a rejoin is cancelled at the decision
       on its rejoin point in some run; RTL assertion that every context
       finds its point in its batch's order and no fill touches its buffer
       before its last launch, in every run at ENGINES = 2 with assertions
       on; make engines; at ENGINES = 1 a yosys equivalence of each changed
       module against the RTL before (runs/throughput.rst)
   * - C1
     - A closure round does not fit in one session: global route with
       repair took 80 minutes on p2, detailed routing about two hours on n1
       at a 46 GB peak, and the whole sign-off run 256 minutes.
     - serious
     - A round spans two sessions, with the routed database kept under the
       build folder and rebuilt from committed files if lost. The router
       runs alone at a fixed thread count at the start of a session, and
       the checks that do not read the layout run beside placement. The
       router writes its database after every pass, and make route-more
       goes on from the last one in a later session.
     - each stage's time in the round records (runs/closure_q1.rst,
       runs/closure_q2.rst); q2e's detailed route took 17 minutes of pin
       access and 89, 98, 75 and 51 minutes for its first four passes at 13
       threads and a 46 GB peak, so the route alone spans two sessions; its
       snapshots were lost when the machine was replaced, and q3 and q3p
       were rebuilt side by side from synthesis to global route in 2 hours
       10 minutes at seven threads each (runs/closure_q3.rst)
   * - C2
     - The tree had no 60 ps clock slew target: it and its repair worked
       to the 320 ps Liberty limit, and the failing leaves were on M2 and
       M3, where a rule on the trunks does not reach.
     - serious
     - The flow SDC limits clock-path slew to 60 ps, the tree is
       characterized to 60 ps and 50 fF a leaf, SRAM clock buffers no
       longer load distant leaves, and the main tree's trunks keep double
       spacing on M4 to M7 and double width on M6 and M7 through routing
       (double width on M4 and M5 broke the rectangle-only rule on q3p,
       runs/closure_q3.rst) (flow/cts_pre.tcl,
       flow/clock_ndr.tcl, flow/macro_clock.tcl).
     - sign-off's clocks check, and scripts/check_clock_slew.tcl at every
       corner and mode on the final layout
   * - C3
     - The SRAM input budget left out the 40 ps early clock. Band 4's
       input from the warper's stream 6 request had 18.3 ps against 30,
       and at FF the offset shrinks to about 24 ps against 58 ps of hold
       need.
     - serious
     - After setup repair and ahead of hold repair, each SRAM's clock
       moves earlier by what its worst input needs for hold at FF, as far
       as its input setup slack at SS stays above 45 ps, or later where
       that slack is under 45 ps, as far as its output slack allows; the
       arrival is read back at both corners. On q2e this left about 490
       hold buffers in front of the SRAMs, against 7,090 on q2c.
     - runs/closure_q2.rst; scripts/check_macro_slack.tcl on the routed
       database in func and mbist, and hold at FF in sign-off
   * - C4
     - Scan pins below every column cannot give every chain end a short
       lead, since two columns lie over the south band row.
     - minor
     - A chain end may lie up to the band height plus one column from its
       pin, about 115 um and 90 ps against the 500 ps output budget. The
       pins stand below their columns (flow/scan_pins.tcl).
     - setup to every scan_out port in func mode, in sign-off

