Kawarau-MC specification
========================

Kawarau-MC is the motion-artifact corrector of the depth processor. Every pixel
position arrives with four subframes: 0 and 90 degree captures at the two
modulation frequencies f1 and f2, two 12-bit taps A and B each. Because the
subframes are captured one after another, a moving scene puts them out of
register. The block estimates how far three of them moved against the second
one, resamples their taps to undo that motion, and demodulates phase and
amplitude for both frequencies. It is one flat ASAP7 block at 1.0 GHz with 22
SRAM macros, memory BIST and full scan.

Subframe s0 is f1 at 0 degrees, s1 is f1 at 90 degrees, s2 is f2 at 0 degrees
and s3 is f2 at 90 degrees. s1 is the reference. s0, s2 and s3 are the moving
subframes, numbered k = 0, 1, 2 in that order wherever a unit handles only the
moving ones. The amplitude a = A + B of a subframe (13 bits) does not depend on
the phase of the capture, so the motion estimate runs on it.

This document is the specification. Ports, packets and results are given in the
interface specification (doc/interface.rst). Every rule that the reference model
(model/kmc_model.py) implements is stated here, and the model and the RTL must
agree bit for bit.

Data flow
---------

.. code-block:: none

   in_* --> aligner --> band (12 x 256x256) --+--> pyramid builder --> level (4 x 2048x39)
                                              |                          |
                                              +--> flow engines <--------+
                                              |        |
                                              |        v
                                              |   grid-flow staging --> grid flow (3 x 256x128)
                                              |                                |
                                              +--> tap warper <----------------+
                                                       |
                                                       v
                                         warped taps (3 x 256x256) --> demodulator --> out_*

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - rate
   * - input aligner (kmc_aligner)
     - accepts pixels and configuration packets, tracks frames, packs ten
       pixels of each subframe into one band word
     - one beat per cycle peak
   * - pyramid builder (kmc_pyramid)
     - level 1 from two band rows, level 2 from two level-1 rows
     - one level-1 row per two input rows
   * - flow engine (kmc_flow_engine, ENGINES copies)
     - pyramidal Lucas-Kanade on a 4 x 4 grid, 5 x 5 window, three
       iterations per level, inverse compositional
     - see the budget below
   * - grid-flow staging (kmc_gridflow_stage)
     - collects finished grid points into seven-point words
     - one word per seven points
   * - tap warper (kmc_warper)
     - per-pixel flow from the level-0 grid, bilinear resampling of the taps
       of s0, s2 and s3, s1 passed through
     - two cycles per pixel peak with one engine and one pixel per cycle
       with two, where the band and the grid flow allow
   * - demodulator (kmc_demod)
     - I and Q per frequency, one CORDIC shared by f1 and f2 to phase and
       amplitude, motion flag
     - one pixel every two cycles peak
   * - MBIST (kmc_mbist)
     - four March C- controllers and 22 collars
     - all macros at once

ENGINES is set in kmc_pkg and may be 1 or 2. Three engines would leave the
band with no moving group free for the aligner and the warper in most slots,
so the value 3 is not supported (see the review record).

Frames and configuration
------------------------

A frame is W x H pixels in raster order. W is a multiple of 40 from 80 to 640
and H is a multiple of 16 from 32 to 480.

- A frame starts at an accepted pixel beat with in_sof set while the aligner is
  not inside a frame. After rst_n the aligner is outside a frame.
- Inside a frame in_sof is ignored and the pixel belongs to the current frame.
- After W x H pixels the frame is complete. Pixel beats that follow without
  in_sof are accepted and dropped.
- A configuration packet is accepted at any time in_ready is high. It takes
  effect at the start of the next frame and stays in force until another
  valid packet. Several packets before that start leave the last valid one.
  A packet with an invalid field is ignored as a whole. A configuration beat
  never opens a frame, whatever its in_sof.
- Every unit loads the configuration of a frame at its own start of that
  frame, so a new frame enters while the last rows of the previous one are
  still being processed.

The output carries every frame with exactly W x H pixels in raster order and
out_sof on the first.

Coordinates outside the frame are clamped into it, at every level and for
every read (band, level, grid flow). P(x, y) below always means
P(clamp(x, 0, Wl - 1), clamp(y, 0, Hl - 1)) for an image of width Wl and
height Hl.

Pyramid
-------

Level 0 of subframe s is the amplitude a_s(x, y) = A_s(x, y) + B_s(x, y), of
size W x H. Level l has size (W >> l) x (H >> l) and is formed from level l-1
by the rounded 2 x 2 mean:

.. code-block:: none

   Pl(x, y) = (P(2x, 2y) + P(2x+1, 2y) + P(2x, 2y+1) + P(2x+1, 2y+1) + 2) >> 2

Levels 1 and 2 are 13-bit values, like level 0, and are formed for all four
subframes.

Motion estimate
---------------

Grid
~~~~

Level l has grid points (gx, gy) at level pixel (4gx, 4gy), for
0 <= gx < Nl = ceil((W >> l) / 4) and 0 <= gy < Ml = (H >> l) / 4. A flow
(u, v) is kept in 1/16 of a pixel of its own level. Each level clamps it:

.. list-table::
   :header-rows: 1

   * - level
     - u bound Ul
     - v bound Vl
     - in level-0 pixels
   * - 0
     - 256
     - 32
     - 16 across, 2 rows
   * - 1
     - 128
     - 16
     - 16 across, 2 rows
   * - 2
     - 64
     - 8
     - 16 across, 2 rows

clampu(u) = min(max(u, -Ul), Ul) and clampv(v) likewise.

Start flow
~~~~~~~~~~

Level 2 starts every point from (0, 0). A point (gx, gy) of level l < 2 starts
from the coarser level's grid row one row above the co-located one:

.. code-block:: none

   cy = floor(gy / 2) - 1
   cx = min(floor(gx / 2), N(l+1) - 1)
   if cy < 0:  (u, v) = (0, 0)
   else:       (u, v) = (clampu(2 * u'(cx, cy)), clampv(2 * v'(cx, cy)))

where (u', v') is the final flow of level l+1 for the same moving subframe in
the same frame. The offset of one coarse row lets the coarse row finish well
before the finer row needs it, and the finer row waits for it if it has not,
so the result never depends on input or output timing. The top coarse rows of
a frame never take a flow from the previous frame.

Reference window and Hessian
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a point at (X, Y) = (4gx, 4gy) of level l, with R = P of s1 at level l and
i, j in -2..2:

.. code-block:: none

   T(i, j)  = R(X+i, Y+j)
   Gx(i, j) = (R(X+i+1, Y+j) - R(X+i-1, Y+j)) >>> 4        10-bit signed
   Gy(i, j) = (R(X+i, Y+j+1) - R(X+i, Y+j-1)) >>> 4        10-bit signed
   Hxx = sum Gx*Gx,  Hxy = sum Gx*Gy,  Hyy = sum Gy*Gy     over the 25 points

'>>>' is an arithmetic shift right (floor division by a power of two). The
reference reads are the 7 x 7 pixels around the point.

The Hessian is reduced to 11 bits and inverted once per point and level:

.. code-block:: none

   n   = max(0, bitlen(max(Hxx, Hyy)) - 11)         bitlen(0) = 0
   hxx = Hxx >> n,  hyy = Hyy >> n,  hxy = Hxy >>> n
   det = hxx*hyy - hxy*hxy
   weak = det < 16                                   det is signed and can be negative
   if not weak:
       e = bitlen(det) - 12                          -7 <= e <= 10
       m = det >> e  if e >= 0  else  det << -e      2048 <= m <= 4095
       r = floor(2^24 / m)                           4097 <= r <= 8192

Iteration
~~~~~~~~~

Each level runs exactly three iterations on every point and moving subframe.
With I the level image of the moving subframe and the current flow (u, v):

.. code-block:: none

   fx = u & 15,  fy = v & 15,  du = u >>> 4,  dv = v >>> 4
   for i, j in -2..2:
       x0 = X + i + du,  y0 = Y + j + dv
       h0 = (16-fx)*I(x0, y0)   + fx*I(x0+1, y0)
       h1 = (16-fx)*I(x0, y0+1) + fx*I(x0+1, y0+1)
       Wp(i, j) = ((16-fy)*h0 + fy*h1 + 128) >> 8          13 bits
       E(i, j)  = Wp(i, j) - T(i, j)                       14-bit signed
   bx = sum Gx*E,  by = sum Gy*E                           29-bit signed
   if weak:
       (u, v) unchanged
   else:
       bx' = sat18(bx >>> n),  by' = sat18(by >>> n)        18-bit signed
       nx = hyy*bx' - hxy*by'
       ny = hxx*by' - hxy*bx'
       s  = 23 + e
       ddx = sat11((nx*r + 2^(s-1)) >>> s)                  11-bit signed
       ddy = sat11((ny*r + 2^(s-1)) >>> s)
       u = clampu(u - ddx),  v = clampv(v - ddy)

satN saturates to the N-bit signed range. The flow after the third iteration
is the point's final flow. Its flag is set when the point is weak or when
either component of the final flow equals its bound (|u| = Ul or |v| = Vl),
that is, when the motion there is beyond what the block can correct.

The six source rows of an iteration are Y-2+dv to Y+3+dv, and the six source
columns X-2+du to X+3+du, so a level-0 point at grid row Y reads band rows
Y-4 to Y+5 and columns up to 19 beyond X.

Notes on the rules
~~~~~~~~~~~~~~~~~~

- Each coordinate of every read is clamped on its own, including the +1
  bilinear neighbour whose weight is zero and the two reads of a gradient,
  so Gx is zero in the first and last columns.
- A weak point keeps its start flow, which the warper then uses, and its flag
  is set. The start flow takes the coarse flow only, not the coarse flag.
- The rounding of ddx and ddy is half up for negative values too.
- After the reduction hxy can be -2048, and det is formed signed.
- Grid rows 0 and 1 of levels 0 and 1 always start from zero flow, because of
  the one-row offset.

Tap warper
----------

For an output pixel (x, y) and moving subframe k, the flow is interpolated
from the four level-0 grid points around it with quarter weights:

.. code-block:: none

   gx = x >> 2, wx = x & 3, gy = y >> 2, wy = y & 3
   g00 = (gx, gy), g10 = (gx+1, gy), g01 = (gx, gy+1), g11 = (gx+1, gy+1)
         each index clamped to 0..N0-1 and 0..M0-1
   S = (4-wx)*(4-wy)*f(g00) + wx*(4-wy)*f(g10) + (4-wx)*wy*f(g01) + wx*wy*f(g11)
   fu = (Su + 8) >>> 4,  fv = (Sv + 8) >>> 4

A grid point whose weight is zero is not read and not waited for. Each tap T of
{A, B} of the moving subframe is then resampled at (x + fu/16, y + fv/16):

.. code-block:: none

   xs = 16x + fu,  ys = 16y + fv
   x0 = xs >>> 4,  ax = xs & 15,  y0 = ys >>> 4,  ay = ys & 15
   h0 = (16-ax)*T(x0, y0)   + ax*T(x0+1, y0)
   h1 = (16-ax)*T(x0, y0+1) + ax*T(x0+1, y0+1)
   T'(x, y) = ((16-ay)*h0 + ay*h1 + 128) >> 8              12 bits

The taps of s1 are passed through unchanged. Source rows lie in y-2 to y+3.

Each blend (16-a)*L + a*R is formed without a multiplier as 8*P3 + 4*P2 +
2*P1 + P0 + L, where Pi is R if bit i of a is set and L otherwise, and it takes
two pipeline stages: two partial sums, then their total. With one engine tap
A of a pixel is resampled one cycle ahead of tap B in the same stages, so a
pixel takes two cycles. With two engines tap B has stages of its own beside
A, and every stage from the pixel counter on can take a pixel in each cycle.
A pixel then also waits in one more stage between the source geometry and
the band stage, so that the band streams can read for the two pixels behind
the one they serve.
A last stage forms A' - B', which is what the warped-tap ring holds. The demodulator therefore takes I and Q from
the ring without arithmetic. The quarter-weight flow blends are formed the
same way as 2*P1 + P0 + L.

Motion flag. For frequency f1 the moving subframe is s0, for f2 they are s2
and s3. The flag of a frequency is set at a pixel when, for any of its moving
subframes, |fu| + |fv| > motion_threshold, or the flag of any of the four grid
points of that subframe around the pixel is set. Only grid points with a
non-zero weight count. motion_threshold is a configuration field in 1/16
pixel.

Demodulator
-----------

.. code-block:: none

   I1 = A0' - B0',  Q1 = A1 - B1,  I2 = A2' - B2',  Q2 = A3' - B3'     13-bit signed

Phase and amplitude of each frequency come from a 14-step CORDIC in vectoring
mode. All values are integers, z is kept modulo 2^16, and every step uses the
x and y of the step before:

.. code-block:: none

   if I < 0:  x = -8I, y = -8Q, z = 32768
   else:      x =  8I, y =  8Q, z = 0
   for i in 0..13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   phase     = z mod 2^16                                 16 bits, 2^16 is one turn
   amplitude = (x * 4975 + 32768) >> 16                   15-bit field

   ATAN = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

The factor 4975 / 2^16 removes the CORDIC gain (1.64676) and the factor of 8,
so the amplitude is the length of (I, Q) within two counts. The phase is
within about ten counts once that length reaches 512. Note that (0, 0) gives
a phase of 18181, not zero. |x| and |y| stay
below 2^17 at every step.

The demodulator reads a word's flag word and then its eight pixels, at most
one pixel every two cycles. Its test that a word is written uses the warped-tap
buffer's progress from the cycle before and its own position from the cycle
before, so it pauses for one cycle after each word. The warper and the
demodulator take frames_started through a register in the cluster, and each
starts a frame two cycles after finishing the one before at the earliest.
frames_out moves one cycle after the last beat of a frame is taken.

Memories
--------

All macros are single-port ASAP7 fakerams with registered read data, one
access per cycle, and pins on their west edge (M4). Rings are addressed by
running row counts that carry across frames and are cleared only by rst_n.

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - word layout
     - address
   * - band
     - 12 x fakeram7_256x256, macro 3s+m holds subframe s
     - pixel p = x mod 10 in bits 24p+23..24p as {B, A}, bits 255..240 zero
     - input running row r in macro 3s + (r mod 3), address
       ((r div 3) mod 4) * 64 + x div 10
   * - level
     - 4 x fakeram7_2048x39, macro s holds subframe s
     - pixel p = x mod 3 in bits 13p+12..13p; unused lanes of a row's last
       word are zero
     - level-1 running row r1 at (r1 mod 12) * 128 + x div 3, level-2
       running row r2 at 1536 + (r2 mod 8) * 64 + x div 3
   * - grid flow
     - 3 x fakeram_256x128, macro k holds moving subframe k
     - point p = gx mod 7 in bits 18p+17..18p: u in 9..0 (signed), v in
       16..10 (signed), flag in 17; bits 127..126 zero, unused points zero
     - level-0 running grid row g0 at (g0 mod 4) * 23 + gx div 7, level 1 at
       96 + (g1 mod 4) * 12 + gx div 7, level 2 at 144 + (g2 mod 4) * 6 +
       gx div 7
   * - warped taps
     - 3 x fakeram7_256x256 used as one 768-bit memory, macro j holds bits
       256j+255..256j
     - pixel p = x mod 8 in bits 96p+95..96p, one 24-bit field per
       subframe as in in_data, holding A - B of that subframe (13 bits,
       signed) in its low bits with the rest zero; the motion flags of the
       same eight pixels in a word of their own, bits 2p+1..2p as {f2, f1}
     - output running row y at (y mod 2) * 80 + x div 8 in all three
       macros; its flag word at 160 + x div 8 in macro y mod 2

A producer never overwrites a ring entry that a consumer still needs. It
stalls instead, and the stall reaches in_ready. A consumer never reads an
entry before it is written in the current frame.

Band and read streams
~~~~~~~~~~~~~~~~~~~~~

A window row of six source pixels spans at most two band words of one macro,
and consecutive rows sit in the three different macros of a group. Each engine
therefore has three read streams, one per macro of the group it reads in a
slot. A stream selects among the four macros of its position (4:1 across
groups) into one 240-bit capture register, and only the 10:1 alignment (four
mux levels) and the border clamp follow before the lane registers. No register
sits at the macro pins.

The aligner writes one word to each group within ten pixel times. The pyramid
builder reads each band row once. The tap warper reads both source rows of each
moving subframe (six streams, one per subframe and row) and keeps the last two
words of each stream, so smooth flow needs a new word about every ten pixels.
A seventh stream of the same kind brings the s1 taps of row y, and shares the
port of the s0 lower-row stream, which goes first.

With two engines each warper stream keeps four words and may take a read in
every cycle. An entry takes the tag of its word when the read is granted and
the word one cycle later, so a read in flight counts as held. The stream
chooses its next read in this order:

- a missing word of the pixel in the band stage;
- a missing word of the pixel one stage behind it, then of the pixel two
  stages behind;
- the word after the band-stage pixel's word, when that pixel reads one word.

A read may replace only an entry that holds no word of the pixels up to the
one it serves and has no read in flight. A read for the band-stage pixel
therefore always finds an entry (it keeps at most one, and at most two are
in flight), and the stream cannot lock. Entries are reused in turn.

The pyramid builder presents its band and level reads from registers. They are
formed in the cycle before a read phase, so a read phase takes two cycles
without contention, and each request falls in the cycle after its grant. Its
readiness to start a pass and to read the next word is registered from counts
that are themselves registered on entry. Because every such count only grows,
a late count can delay a read but never let one through early. Behind the
serial step each pixel passes three registers: its value (A + B at level 1),
the sum of its horizontal pair (the lower pair with the 2 of the rounding),
and the 2 x 2 mean in the level word. A level word may not start packing while
the last one waits for its macro, counting the words still in these stages,
and a new pass starts only after the stages have drained and one idle cycle
has passed, four cycles a pass more than before.

Flow engine and schedule
------------------------

Level 0
~~~~~~~

A flow of level 0 is one moving subframe at one grid point. An engine keeps
four flow contexts. They start and finish together, each running its flow's
three iterations, so the engine works in batches of four flows over three
rounds. A round is four slots of six cycles, one slot per context:

.. list-table::
   :header-rows: 1

   * - slot cycle
     - band reads
   * - 0 to 3
     - the context's six source rows of its moving subframe, on the engine's
       three streams (at most four accesses on each macro)
   * - 4
     - reference rows of s1 for engine 0
   * - 5
     - reference rows of s1 for engine 1 (free when ENGINES is 1)

The iteration loop, from a context's first band read through the solve to its
next first read, is one round of 24 cycles. With ENGINES = 2 engine 0 takes
the even grid points of a row and engine 1 the odd ones. Engine e takes the
moving subframes of each point in the order k = e, e+1, e+2 (mod 3), and
context c of batch b runs the flow 4b + c of the engine's sequence. A batch
never spans two grid rows. The engines share slot boundaries and stall
together, so in every slot they read different groups, and no two engines
ever address one macro in the same cycle. While engine 0 runs a level row,
engine 1 can take every point of the row alone (see "Levels 1 and 2").

The round is spent as below, counted from the context's offset step in slot
cycle 3 of the slot before its reads. Each step ends in registers, and the
loop has no spare cycle, so a stage added anywhere in it must be paid for by
one taken out elsewhere.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - 0
     - offset step: row offsets, and the word carry and pixel of each lane
   * - 1
     - address step: ring slots, the first word and the lane map
   * - 2 to 5
     - band access registers, macro reads in cycles 3 to 6
   * - 7 to 11
     - window rows 0 to 4 into the datapath
   * - 12 to 16
     - vertical, horizontal and error, products, row sum, accumulate
   * - 17 to 23
     - solve (seven stages), the new flow is there in cycle 24

The reference window of a point (7 rows of 7 pixels of s1) is read in the
engine's reference cycles while earlier points iterate. The Hessian and the
reciprocal are formed before the point's first iteration starts.

Levels 1 and 2
~~~~~~~~~~~~~~

Engine 0 does all level-1 and level-2 work. It reads the three moving
subframes in parallel from their level macros (a six-pixel span is at most
three 3-pixel words, so 18 cycles an iteration for all three flows) and the
reference from the s1 level macro. It keeps two grid points in flight (six
contexts), so one point's reads cover the other's solve, and a level
iteration loop is at most 36 cycles. A flow's offset step comes one cycle
after the phase counters pick it, its reads run in cycles 3 to 20 and its
window rows in cycles 11, 14, 17, 20 and 23, so the shared datapath and solve
return the new flow in cycle 36.

Engine 0 takes a level row at a batch decision when the row can run and level
0 waits for band rows, its grid-flow ring, its coarse row or its frame. A wait
for the engines' point buffers ends within two slots and does not start level
work. A level-0 row that needs a coarse row that is not finished cannot
start, so engine 0 then runs the coarse row. With one engine, level 0 waits
until the level row ends. With two engines engine 0 also takes the level-1
row that the candidate's next grid row starts from at any point boundary
where it can run, while level 0 could still go on, and it takes that row
before a level-2 row. The next grid row then finds its coarse words written
or nearly so.

With two engines, engine 1 goes on with level 0 alone while engine 0 runs
level rows. The level-0 candidate then has two orders:

- In the pair order, engine e takes the points 2p + e of the row, as under
  "Level 0", and both engines get every batch.
- In the solo order, engine 1 takes every point of the row (p = gx) with the
  subframe order k = 0, 1, 2 of a single engine, and only engine 1 gets the
  batch.

The order changes only at a point boundary (phase 0), where pair point p is
solo point 2p, so no point is split between the orders:

- A level row that starts at a boundary turns the candidate to the solo
  order. Engine 0 drains its last batch, and engine 1 goes on meanwhile.
- A level row that starts between boundaries holds both engines until it
  ends, as with one engine.
- In the solo order, a free engine 0 takes every further level row as soon
  as it can run. When none can, the candidate returns to the pair order at
  the next boundary.

A change of order moves the candidate without a batch, and restarts the
prefetch walks at the candidate: engine 1's at every change, engine 0's when
it joins again. A walk's hold lasts while its reference unit still works on a
point of the old order, and two cycles longer, because the parameters are
written two cycles after the unit stops reporting busy. An assertion checks
that no point of the old order is counted after a walk restarts.

The return to the pair order is known before its boundary. Once engine 0 is
free in the solo order and no level row can run, both walks restart at the
pair point of the next boundary in the row, as soon as engine 1's walk has
every point before it ready. Engine 1's batches go on in the solo order
until the boundary, and its walk follows the pair order from the restart
(walk_solo low). The change of order at the boundary then restarts no walk,
and the first pair batch finds its points ready. A level row that becomes
ready before the boundary cancels the early restart, and engine 1's walk
restarts at the rejoin point in the solo order. The points before it were
fetched in the solo order, and a batch that has gone may still read them, so
they are not fetched again. A level row that becomes ready at the decision on
the rejoin point itself cancels the restart in the same way, and no batch goes
at that decision, since engine 1's buffers from the rejoin point on hold pair
points. The solo batch there waits for the walk. An assertion checks that the
order changes at the point where the walks restarted, and another that every
context finds in its buffer the point it takes, in its batch's order, with no
fill of that buffer before the context's last launch.

While engine 0 runs the level-1 row that the candidate starts from, engine 1
need not wait for the whole row. A batch can go once the grid-flow words of
cx and cx + 1 of its first point are written in all three grid-flow macros.
The staging reports the words written of the running level row, cleared at
level_go, and the schedule ignores the count in the cycle of level_go, when
it still holds the row before. An assertion checks that the count never runs
ahead of any macro.

A level final of engine 0 and a level-0 final of engine 1 can reach the
staging on one subframe in one cycle. The level final then waits one cycle in
a third staging source, which is safe because level finals of one subframe
are at least three cycles apart. A level word and a level-0 word that
complete on one macro in one cycle are written in that order, and the full
level-0 bank drains a cycle later. An assertion checks that the staging never
takes two finals of one subframe in a cycle.

Band window
~~~~~~~~~~~

The band holds twelve rows, and every consumer works left to right behind the
aligner.

- Level 0 at grid row Y needs rows Y-4 to Y+5. A batch reads columns 4gx-18
  to 4gx+19 of its points (window, clamp and bilinear column).
- The warper at output row y needs source rows y-2 to y+3, columns x-16 to
  x+17 for pixel x, and the grid rows above and below y. On a grid row the
  lower grid row has zero weight and is not waited for.
- The pyramid builder needs rows 2k and 2k+1 for level-1 row k.

Each reader gives the aligner the oldest row it needs. The engines and the
warper also give the number of words of that row, counted from the left,
that they will not read again:

- the warper releases the words below its pixel counter's word less three
  (two words either side of a pixel, and at most one word of pixels in its
  pipeline), from output row 2 of a frame on. With two engines it releases
  the words below (x - 22) div 10 for counter x instead. The five pixels in
  its pipeline read from column x - 21 on, and a stream read in flight was
  asked for by a pixel one further back;
- the engines release the words left of four times the first grid column of
  the earliest batch still reading, less 20 columns, from grid row 1 on,
  since grid rows 0 and 1 share their first row. The schedule keeps each
  batch's first grid column (2p in the pair order, p in the solo order), so
  the release stays right across a change of order.

The aligner takes a pixel of row r and word w when r is less than twelve
rows past every need, or exactly twelve rows past the need of the engines or
the warper and w + 1 is below the words that reader has released. With two
engines only the pixel that completes word w must wait, for w itself to be
released, because the macro is written after that pixel. Since the aligner
judges two beats ahead, it holds the input from lane 7 of word w until w is
released.

In steady state this gives the loop that sets the rate. Point (gx, Y) can
start once row Y+5 is written past column 4gx+19. Row Y+5 takes the slot of
row Y-7, which the warper releases as output row Y-5 passes and the engines
once grid row Y-4 has ended. The warper needs grid row Y from output row Y-3
on and trails level 0 point by point there. Grid row Y+4 waits in turn for
the warper to pass along output row Y-1. Each grid-row period therefore
holds the level-0 work of one grid row and then the warper's output row Y-2
and the first part of row Y-1, during which level 0 waits and the level rows
run. The band has no room for a shorter loop. While grid row Y+4 reads rows
Y to Y+9, the warper's rows Y-3 to Y+2 for output row Y-1 would make
thirteen. The warper's pixel rate with two engines is what keeps that wait
short.

Schedule registers
~~~~~~~~~~~~~~~~~~

The schedule decides at slot boundaries, and a level-0 batch can go at most
once in twelve slots. We therefore register everything a decision compares
from the candidate batch, one to four cycles behind it: the last source row
and band word the batch reads, its grid row against the warper's ring, the
coarse row it starts from, and the candidate that follows it. Only progress
from other units (band rows written, warper need, level rows done, point
buffers, start flows) is compared live, and running counts are compared by
the sign of their difference. When a new frame becomes known, level 0 waits
five cycles while its sizes and these values load. No batch is lost by the
wait: after the last batch of a frame the next decision is twelve slots away,
and a frame that had to be waited for has no band rows written yet. An
assertion checks this.

A change between the pair and solo orders is taken at a decision without a
batch, so the next decision comes one slot (six cycles) later. The longest
chain of registered candidate values (last column, clamped column, its two
parts, band word) settles in five cycles, and the same assertion checks
these values at every decision. The coarse word that a batch needs from a
running level-1 row is registered from the candidate one cycle behind it and
is checked at every decision that uses it. The level-1 row that the
candidate's next grid row starts from is registered two cycles behind the
candidate and checked at every decision as well. The start-flow unit restarts
its reads when the order changes, as it does after batch_go.

A level row can be taken in the cycle after its pointer advances, so the
level-1 and level-2 pointers keep the rows they compare (last image row read,
coarse row, grid rows done) as registers that step with the pointer. Every
pointer registers the frame descriptor as it reads it and forms the frame's
sizes a cycle later. A level row of a new frame is loaded two cycles after
its descriptor at the earliest, when the sizes are in place, and an assertion
checks this as well.

The start-flow unit sets the grid-flow read address in a register as each
word's reads begin, and registers each context's macro and point selects
while the candidate holds. The grid-flow staging registers the engines'
finals before decoding them, so a grid-flow write follows the final that
completes its word by two cycles, and g0_wr_row and level_flushed by three.

Throughput budget
~~~~~~~~~~~~~~~~~

Rates are for back-to-back frames in steady state, with in_valid and
out_ready held high: the cycles between the middle output beats of two
consecutive frames, per 1,000 beats. Smooth flow here means scene motion that
varies slowly over the frame, up to 8 pixels across and 1.2 rows between s1
and s3. The target of 6 / ENGINES cycles a pixel applies to every flow,
neighbouring grid points at opposite clamps included.

A grid-row period is set by a chain through the band. Level 0 of grid row
Y+4 needs band row Y+9, which takes the slot of row Y-3, and the warper
releases that row only as it passes output row Y-1. The warper needs grid row
Y for output rows Y-3 to Y-1. Each period therefore holds the level-0 work of
one grid row and then a band wait, while the warper finishes the output rows
behind it and the aligner refills the slots, in which level 0 cannot go. Level
rows run in that wait. A level-1 row can run only once the level-0 row before
the one that needs it can start, so it cannot be taken further ahead.

Per grid-row period at two engines, in cycles. Level 0 is the mean
pair-order row and the level rows follow from the level-row timing, both as
measured on the RTL of 1f033a9, which the later changes left as they were.
The mean period is measured on the RTL of 8e28dc5 in the rate tests, from
the first batch of each grid row to the next, from frame 1 on:

.. list-table::
   :header-rows: 1

   * - work
     - W = 80
     - W = 160
     - W = 640
   * - level 0 of one grid row on both engines, about 56 cycles a point an
       engine (a batch is twelve six-cycle slots for 4/3 points, with one or
       two slots more after a batch of two points)
     - 600
     - 1,120
     - 4,520
   * - level rows on engine 0, on average (half a level-1 row and a quarter
       of a level-2 row)
     - about 410
     - about 780
     - 2,790
   * - mean period, all grid rows
     - 955
     - 1,769
     - 6,955
   * - budget, four rows at 3 cycles a pixel
     - 960
     - 1,920
     - 7,680

The band wait holds the tail of output row Y-3 after the last point of grid
row Y, all of output row Y-2, and output row Y-1 as far as the words of row
Y+9 that the first batch of grid row Y+4 reads. That batch reads to column 31
(word 3), which the warper releases once its counter passes pixel 62, and the
aligner writes the word a few cycles later. With two engines the warper
takes a pixel in each cycle, and an 80-pixel row without a wait for grid
words takes 100 to 180 cycles (median 108).

At one engine level 0 takes twice as long, the budget doubles, and level 0
waits while a level row runs, which the budget covers at every width. At two
engines a level row that starts at a point boundary turns engine 1 to the solo
order (see "Levels 1 and 2"). The level row then fills the band wait, and
engine 1 takes the level-0 points alone for the part that outlasts it,
starting behind a running level-1 row. Two rules keep the level rows off the
chain:

- The level-1 row that the next grid row starts from is taken at a point
  boundary as soon as it can run, ahead of a level-2 row. Its seventh point,
  which completes the first coarse word (about 540 cycles into the row at
  W = 80), is then done about when the next grid row's band rows arrive.
- Both walks restart at the rejoin point before the boundary, so the first
  pair batch after a level row does not wait about 190 cycles for a restart.

At W = 80 the mean period is just inside the budget (955 against 960),
so 80-pixel frames have little margin.

Reference reads need on average 4.8 cycles a point (three of the seven rows
share a macro, and three of five grid columns straddle two words), and a batch
brings at most two new points, so the twelve reference cycles of a batch
suffice. Each grid row also ends a point's latency after its last batch goes,
which weighs more on narrow frames.

The rates measured by the testbench are below. At ENGINES = 1 they come from
make engines and the bench on the RTL of 8e28dc5, which the later changes
leave equivalent at one engine. At ENGINES = 2 they come from make engines on
the RTL of 9f997ba, and the workload from the same copy of the bench built
with assertions on:

.. list-table::
   :header-rows: 1

   * - test
     - frames
     - ENGINES = 1
     - ENGINES = 2
   * - narrow
     - six 80 x 32
     - 5,277
     - 2,979
   * - rate
     - five 160 x 48
     - 5,014
     - 2,755
   * - wide
     - three 640 x 64
     - 4,750
     - 2,699
   * - workload
     - 160 x 48, frames 0 and 1
     - 4,996
     - 2,746
   * - opposed
     - two 160 x 32, neighbouring grid points at opposite clamps, frames 0
       and 1
     - 5,331
     - 2,769

At one engine and at two the block keeps 6 / ENGINES cycles a pixel in every
test.

The engines' work does not depend on the pixels, but the tap warper's does.
With smooth flow each of its six streams needs a new band word about every
ten pixels. Where neighbouring grid points have flows at the clamps in
opposite directions (16 pixels and 2 rows, changing sign from one grid column
to the next), the streams need new words at almost every pixel and wait for
the band cycles that the engines leave free. test=opposed has 690 of 936
pairs of neighbouring level-0 points at opposite clamps, and is held to
6,000 / ENGINES cycles per 1,000 pixels like the other rate tests. At one
engine a stream keeps two words and has one read in flight. At two engines
the streams read ahead (see "Band and read streams"), and an output row of
160 pixels that does not wait for grid words takes 216 to 363 cycles, of
which 41 to 190 are stream waits.

Test
----

Four MBIST controllers, one per group, run March C- on their macros in
parallel when mbist_start is served. The level group sets the time, 10 x 2048
cycles. MBIST is served only from idle: a request during a frame lets the rest
of that frame in, then holds in_ready low, waits until every output beat has
been taken, and starts. The interface specification gives the result ports and
the BIST index of each macro.

Every flop is a scan flop (SDFH, no asynchronous reset, QN only, so chains
invert). 16 chains are stitched by location after global placement, with
lengths within 5% of each other. Clock gates are ICG cells behind the
kmc_clock_gate wrapper, with their test enable on scan_en.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - held by case analysis
   * - func
     - 1.0 GHz
     - scan_en = 0, scan_mode = 0, mbist_start = 0
   * - shift
     - 100 MHz
     - scan_en = 1, scan_mode = 1
   * - mbist
     - 1.0 GHz
     - scan_en = 0, scan_mode = 0

Size
----

The first estimate of 10,000 to 20,000 cells an engine, about 50,000 in all at two
engines, left out the datapath widths: 13-bit samples, 10 x 14-bit products, a 30 x
14-bit solve product, and 240-bit capture registers with a 10:1 alignment on each of
three read streams. Synthesized by unit at two engines, an engine is about 100,000
cells, the warp cluster 46,000, the pyramid builder 13,000, the aligner and control
11,000 and the collars and memory-test controllers 11,000 (runs/first_synthesis.rst).
ENGINES is 1, the count nearest the stated size, which also meets the throughput goal.

We therefore plan the block at about 175,000 cells (buffers and ties aside) and 22
macros, 83,200 um2 in all, as synthesized at the RTL freeze (443f160), and the locked
size limit is twice that, 350,000 cells. The stated 50,000 stays in the results as a
missed estimate with this breakdown as its reason. Sharing the reference, Hessian and
solve multipliers over more cycles would recover area and is left to a later release.

Floorplan
---------

The floorplan was drawn for two engines. At one engine the same scripts size
a smaller outline (452.466 x 348.030 um from 174,091 cells, keep-out at
(169.350, 197.614) to (194.350, 222.614) um) and keep every macro's place
relative to the core, because the data flow between the macro groups does not
change: the single engine stands in the middle tier between the band rows,
beside the keep-out, as engine 0 did.

Kawarau-MC is placed by ORFS on ASAP7 with the team's own hooks in flow/. Every size
below is derived from the synthesized netlist and the macro views, and every object
is found by query, so the same scripts serve any cell count. The figures marked
"first full run" come from the run recorded at the end of these notes.

Outline
~~~~~~~

The core is sized in flow/outline.tcl, before the floorplan is initialized, from the
area of the synthesized netlist (standard cells plus the 22 macros):

* core area = (cell area + macro area) / 0.52
* core height = sqrt(core area / 1.3), rounded to whole rows (0.27 um)
* core width = 1.3 x core height, rounded to whole sites (0.054 um)
* die = core plus 1.08 um (four rows) on each side, for the pins

The macros take 59,656 um2 (fifteen 256x256 at 2,793, four 2048x39 at 3,387, three
256x128 at 1,404). The cell and macro areas are stored in the database as properties
(kmc_synth_cell_area, kmc_synth_macro_area), so that the floorplan check can compare
the outline with the area it was sized from. The scan swap comes after this step, so
scan flops, buffers and taps are not part of the 52%.

.. list-table::
   :header-rows: 1

   * - netlist
     - cell area (um2)
     - core (um)
     - starting utilization
   * - plan estimate (about 50,000 cells)
     - 6,500
     - about 410 x 315
     - 52%
   * - flow stand-in (44,000 cells)
     - 5,265
     - 404.028 x 310.770
     - 52.01%
   * - first full synthesis of rtl/ (292,632 cells)
     - 36,447
     - 489.996 x 376.920
     - 52.04%

Macro placement
~~~~~~~~~~~~~~~

flow/macro_place.tcl places the macros by group and index, read from their instance
names (g_band[i], g_level[s], g_gridflow[k], g_wtap[j], each
u_collar.g_sram.u_sram.u_macro). Every macro stands in R0 (pins west) or MY (pins
east), so that its pin edge faces a channel, and is locked. place_macro puts the M4
pins on their tracks, which can round a macro up by a few nm, so a macro at the north
edge is stepped down by one track.

* Band rows. The review put them from about x = 100 to 330 um. Pair m holds macro m of
  every subframe group: band[m] (s0, MY) faces band[3+m] (s1, R0) in the south row,
  flush with the south edge, and band[6+m] (s2, MY) faces band[9+m] (s3, R0) in the
  north row, flush with the north edge. Stream m of each engine selects among these
  four macros, so its select sits in the middle tier directly between the two
  pairs. Pair m starts at x = 100 + 76.45 m um.
* Level macros. Two facing pairs (level[0] MY with level[1] R0, level[2] MY with
  level[3] R0) stand flush with the west edge, centred in height, beside the pyramid
  builder and engine 0. They end at x = 95.3 um, clear of the band rows.
* Grid flow. The north-east corner, back to back with the north band row (2 um gap):
  gridflow[0] MY faces gridflow[1] R0 across a channel, and gridflow[2] MY faces the
  east strip, where the grid-flow staging sits.
* Warped taps. The middle tier at the east edge, centred in height: wtap[0] MY faces
  wtap[1] R0, and wtap[2] MY faces a 20 um strip at the east edge that holds the
  demodulator and the output register next to the out_ pins.

Channel widths
~~~~~~~~~~~~~~

The fakeram views have their pins on the left edge on M4, obstructions on M1 to M4
only, and nothing above. The 256x256 has 523 pins over 84 um (one every 0.144 um,
three M4 tracks), the 2048x39 92 over 166.6 um and the 256x128 267 over 84 um. Because
each pin sits on its own M4 track, every net leaves the edge on its own stub and turns
onto M5 inside the channel.

Routing is not what sets the width. A band pair carries 2 x 491 used nets (240 read
bits, 240 write bits, address, enable, write enable, clock). Across the pair's 76.45
um, M5 (20.8 tracks/um, less the straps) and M7 (15.6 tracks/um, less its thin straps)
run over the macros as well as in the channel, about 2,500 vertical tracks for 982
nets at the channel mouth, so the mouth is at about 40% before M3 in the channel is
counted. The width is set by the cells that must stand in the channel: the two
collars, and the hold buffers on every macro input (fakeram inputs need about 50 ps
of hold at every corner, about five buffers an input).

* Band (256x256): a collar is about 620 cells (60 um2). 251 inputs x 5 BUFx2 at 0.087
  um2 is 110 um2. Two macros need 2 x 170 = 340 um2, at 65% row use 525 um2, over 84 um
  of channel 6.2 um of rows. With the 2 um row halo on both macro edges the channel is
  10.2 um, which is exactly what the band span (100 to 330 um, six macros of 33.25
  um) leaves for three channels.
* Level (2048x39): 51 inputs x 5 buffers and a 145-cell collar are about 35 um2 a
  macro. That alone would give under 1 um of rows, too thin for the large buffers
  that repair puts on long wires (a 4.5 um channel left 0.5 um of rows, and two
  BUFx16f could not be legalized). The channel is 7 um, which leaves 3 um of rows.
* Grid flow (256x128): 138 inputs x 5 buffers and a 333-cell collar are about 95 um2 a
  macro, 300 um2 a channel at 65%, 3.6 um of rows over 84 um, so 7.6 um with the halos.

Global placement also needs to be kept out of the band channels. Left
free, it filled them with the warper's, pyramid builder's and engines'
stream logic, whose nets then crossed the band macros on M6 from channel to
channel and overflowed (run n1). A partial placement blockage of 30% over
each band channel holds for global placement only (flow/gp_pre.tcl); it is
removed before legalization (flow/gp_post.tcl), since the detailed placer
takes every blockage that is not soft as hard. The collars, and after the
tree the hold buffers, still stand in the channels.

Keep-out
~~~~~~~~

The 25 x 25 um keep-out is centred 40% across and 60% up the die. Its coordinates
follow the die and are computed in flow/macro_place.tcl, printed to the log
("Keep-out:") and recomputed independently by scripts/check_floorplan.tcl. On the
first full run's 492.156 x 379.080 um die it is (184.362, 214.948) to (209.362,
239.948) um, in the middle tier between the band rows. On the stand-in's 406.188 x
312.930 um die it was (149.975, 175.258) to (174.975, 200.258) um.

* A hard placement blockage covers the keep-out and its 2 um halo.
* Routing obstructions cover the keep-out itself on M1, M2, M3 and M4. Signals may
  cross it on M5 to M7.
* flow/tapcell.tcl splits every row that crosses the blockage, so that no cell, tap
  or M1/M2 rail lands on it. tapcell cuts the rows only around macros, not around
  placement blockages, so this split is done in the hook.

Pins
~~~~

flow/kawarau_mc.pins is the pin order, one port bit a line with its edge, in order
along the edge (south to north on the west and east edges, west to east on the
south and north edges). flow/pins.tcl places them with place_pin (FOOTPRINT_TCL), so
ORFS skips its own pin placer.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - where
   * - west
     - in_data[0..95], in_config, in_sof, in_valid, in_ready
     - M4
     - above the level macros, beside the aligner, spread over the edge
   * - east
     - out_data[0..63], out_sof, out_valid, out_ready
     - M4
     - centred on the middle tier, 0.96 um apart, next to the demodulator
   * - south
     - mbist_start, mbist_done, mbist_fail, mbist_fail_id[0..4], scan_en,
       scan_mode, scan_in[k] and scan_out[k] in pairs
     - M5
     - west of the south band row, below the level macros and BIST controllers
   * - north
     - clk, rst_n
     - M5
     - over the middle channel of the north band row, the nearest opening to the
       centre

Power grid
~~~~~~~~~~

* M1 and M2 rails follow the rows (0.018 um), so they end where the rows are cut.
* M5 straps (0.12 um, 5.4 um pitch) run over the whole core, macros included. A macro
  grid on every fakeram drops V4 onto its M4 supply pins where M5 crosses them.
* M6 straps (0.288 um, 5.4 um pitch) cross M5.
* M7 carries thin straps (0.544 um, 21.6 um pitch) under the M9 straps only. pdngen
  would not stack M6 straight up to M8 (PDN-0179, "Unable to repair all channels" on
  M6), and the straps take about 5% of the M7 tracks.
* M8 and M9 form the mesh (1.6 um, 21.6 um pitch), with the block's supply pins on M9.
* Cut pitches: M6 to M7 at 0.078 um and M8 to M9 at 0.114 um, as the sign-off notes
  give for V6 spacing and for the GDS. Not yet checked against the DRC deck.

Constraints
~~~~~~~~~~~

One file a mode, in constraints/, arranged by clock and then by edge. Times are in ps
and loads in fF.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - case analysis
     - inputs (max)
     - outputs (max)
   * - func
     - 1000 ps
     - scan_en = 0, scan_mode = 0, mbist_start = 0
     - 400
     - 500
   * - mbist
     - 1000 ps
     - scan_en = 0, scan_mode = 0
     - 400, mbist_start 500
     - 500
   * - shift
     - 10000 ps
     - scan_en = 1, scan_mode = 1
     - 5000
     - 5000

Common to all modes: setup uncertainty 30 ps and hold 8 ps, derates of 5% early and
late on cells and nets and 10% on the three fakeram masters (typical views only),
BUFx2_ASAP7_75t_R on every input including clk, 10 fF on every output. Every -min
delay is 0. Delays are given against [at_mean_arrival clk] from /opt/signoff/sdc.tcl,
which is "-clock clk" before the tree and adds the reference pin after it.

constraints/kawarau_mc_flow.sdc is the func file without case analysis, so that
repair sees the shift paths (QN to SI) too. scan_en and scan_mode get a multicycle of
10 (hold 9), since they change only at the shift rate. Without it, the scan_en tree
to every SE pin was the worst path at 1 GHz (-193 ps at global placement on the
stand-in), which no sign-off mode times.

Flow by stage
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - what the project adds
   * - synthesis
     - CORNER = WC, LVT then RVT and SLVT, empty adder map, -noabc, ABC at 1000 ps,
       DFFHQx4 and all SDF* and ICG* as dont_use (set with override, since the
       platform overwrites the list), slang front end
   * - floorplan
     - outline from the synthesized area (outline.tcl), pins from the pin order
       (pins.tcl), scan swap (scan_swap.tcl)
   * - macro placement
     - macros by query, keep-out blockages (macro_place.tcl)
   * - taps
     - rows split at the keep-out, then tapcell at 25 um (tapcell.tcl)
   * - power grid
     - pdn.tcl as above
   * - global placement
     - ORFS timing- and routability-driven at density 0.60, then global_connect
   * - resize, detailed placement
     - ORFS repair_design and detailed_placement, each followed by global_connect

The scan swap rebuilds every DFFHQN flop as SDFH of the same drive and threshold under
its own name, with SE on scan_en and SI on its own QN until the chains are stitched
after global placement. It stops with an error on any flop without a scan twin.
Clock gates come from the RTL (kmc_clock_gate).

Every stage writes its own database (ORFS results/asap7/kawarau_mc/base/2_* and
3_*). make ci-place stops after global placement, runs flow/ci_checks.tcl (the flow
SDC read again with every object query watched, check_setup, macro placement, supply
pins) and writes a legalized copy, 3_3_place_gp_legal.odb, on which
check_power_grid, scripts/check_floorplan.tcl and the early sign-off run are made.

Clocking and reset
------------------

There is one clock, clk, at 1.0 GHz in func and mbist and 100 MHz in shift,
and no asynchronous domain. rst_n is synchronous and active low. Every
register group with an enable sits behind a clock gate.

rst_n arrives late in the cycle, so the top registers it once and every unit
takes the register. The units reset one edge after the port, and in_ready,
out_valid and the MBIST result ports pass an AND with the register, so they are
still low in the cycle after a reset edge.
