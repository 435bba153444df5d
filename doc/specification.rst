Sidneyia-LVA specification
==========================

Sidneyia-LVA is the layered vector assigner of a 1080p frame-rate converter
for 120 Hz and 144 Hz panels. For every pixel of every edge-band block it
chooses one of two motion layers, foreground or background, and sends that
layer's vector to the interpolator. The block is one flat design, ``lva``, in
IHP SG13G2, with eight single-port SRAM macros. It sustains one edge-band
pixel per cycle. One layout serves two speed grades (section Speed grades):
120 MHz, 120 Mpixel/s, above the boundary detector's cap of 90% of an
interpolated 1080p stream at 60 frames/s (112 Mpixel/s), and 144 MHz,
144 Mpixel/s, above the same cap at 72 frames/s (134.4 Mpixel/s).

The port and register level behaviour is in :doc:`interface`. This document
defines the function, which the reference model in ``model/`` follows bit for
bit, and the implementation plan: units, memories, clocks and floorplan.

Geometry
--------

A frame is processed in strips. A strip is 256 pixels wide: 192 active
columns and an apron of 32 columns on each side. Strip coordinates run from
column 0 to 255, so the active columns are 32 to 223. A strip is divided into
blocks of 8 by 8 pixels, 32 blocks across. Blocks 0 to 3 and 28 to 31 lie in
the aprons, blocks 4 to 27 are active.

A strip covers the whole frame height, ``R`` block rows of 8 lines
(``R`` = ``BLOCK_ROWS``, 1 to 135; 135 for 1080 lines). Lines are numbered 0
to 8R-1 within the strip.

Pixel ``(i, j)`` of block ``(r, b)`` is strip column ``x = 8b + j`` and line
``y = 8r + i``. Its frame position, sent at the east port, is
``out_x = (STRIP_X + x - 32) mod 2048`` and ``out_y = y``.

The window width ``W`` is a parameter of the design, odd, from 3 to 7 (see
`Size`_). ``K = (W - 1) / 2``.

Inputs
------

Block vectors
~~~~~~~~~~~~~

The motion estimator sends, for each strip, ``R`` rows of 32 block vectors in
raster order: blocks 0 to 31 of block row 0, then of block row 1, and so on.
Each vector has a horizontal part ``mvx`` (8 bits, two's complement), a
vertical part ``mvy`` (5 bits, two's complement) and the edge-band flag. The
vectors are integer pixels. On input, ``mvx`` is clamped to -58..58 and
``mvy`` to -8..8. Every later step uses the clamped vector.

Reference luma
~~~~~~~~~~~~~~

The frame fetch unit sends each strip's previous-frame and next-frame luma as
two independent streams. Each stream carries lines 0 to 8R-1 of the strip,
each line as 64 words of 32 bits, word ``w`` holding columns ``4w`` to
``4w + 3`` with column ``4w + k`` in bits ``8k + 7`` to ``8k``. Luma is 8-bit
unsigned.

Strips follow one another on all three streams without a gap in the data: the
first vector and the first word of strip ``k + 1`` come right after the last
ones of strip ``k``.

Processing order
----------------

Within a strip, block rows are processed from top to bottom, and within a
block row the active blocks from left to right. A block is edge-band when its
flag is set. Every pixel of an edge-band active block is processed, in raster
order within the block (row 0 columns 0 to 7, then row 1, up to row 7). A
block that is not edge-band, and every apron block, emits nothing and costs no
pixel cycle. Apron blocks supply neighbour vectors and reference pixels only.

The east port therefore carries exactly one record for each pixel of each
edge-band active block, in this order, strip after strip.

Clusterer
---------

For an edge-band active block ``(r, b)`` the clusterer takes the nine vectors
``n[k]``, ``k = 0..8``, of blocks ``(clamp(r + dr), b + db)`` with
``dr = k div 3 - 1`` and ``db = k mod 3 - 1``, where ``clamp`` limits the row
to 0..R-1. Above the first block row and below the last, the neighbours are
therefore taken from the block's own row. ``n[4]`` is the block's own vector.

The distance of two vectors is ``d(a, p) = |a.x - p.x| + |a.y - p.y|``.

1. ``c = n[4]``. For each ``k``, ``dc[k] = d(n[k], c)``.
2. The seed ``s = n[m]``, where ``m`` is the lowest index with the largest
   ``dc``.
3. If ``dc[m] = 0``, all nine vectors are equal. Both layers get ``c``, and the
   block's depth order is undecided. Steps 4 to 7 are skipped.
4. ``n[k]`` joins the seed's cluster ``S`` when ``d(n[k], s) < dc[k]``, and the
   centre's cluster ``C`` otherwise. Ties go to ``C``. Both clusters are
   non-empty, with ``nS + nC = 9``.
5. Each cluster's vector is its rounded mean, component by component:
   ``mean = floor((2 * sum + n) / (2 * n))``, so halves round up.
   This gives ``mC`` and ``mS``.
6. The centroid offset, scaled by ``nS * nC``, is
   ``Px = nC * sum(db over S) - nS * sum(db over C)`` and
   ``Py = nC * sum(dr over S) - nS * sum(dr over C)``, and
   ``dot = Px * (mC.x - mS.x) + Py * (mC.y - mS.y)``.
7. A layer that moves toward the other covers it. With ``dot > 0`` the centre's
   cluster covers: foreground ``mC``, background ``mS``, depth order decided.
   With ``dot < 0``: foreground ``mS``, background ``mC``, decided. With
   ``dot = 0``: foreground ``mC``, background ``mS``, undecided.

Layer 0 is the foreground and layer 1 the background. Steps 4 to 7 keep
``|Px|`` and ``|Py|`` at most 27 and ``|dot|`` below 4096.

Matcher
-------

For each pixel of an edge-band block and each layer with vector ``v``, the
matcher computes the bidirectional sum of absolute differences between the
previous frame displaced by ``-v/2`` and the next frame displaced by
``+v/2``.

Let ``hx = floor(v.x / 2)`` and ``fx = v.x mod 2`` (so ``v.x = 2hx + fx``,
``fx`` in 0..1), and ``hy``, ``fy`` alike. For window row ``wi`` in -1..1 and
window column ``wj`` in -K..K:

* previous-frame sample at column ``xp = x + wj - hx - fx`` and line
  ``yp = y + wi - hy - fy``,
* next-frame sample at column ``xn = x + wj + hx`` and line ``yn = y + wi + hy``,

each taken by the interpolation ``I(frame, col, line)``:

==== ==== ===========================================================
fx   fy   value
==== ==== ===========================================================
0    0    ``p(col, line)``
1    0    ``(p(col, line) + p(col + 1, line) + 1) >> 1``
0    1    ``(p(col, line) + p(col, line + 1) + 1) >> 1``
1    1    ``(p(col, line) + p(col + 1, line) + p(col, line + 1) + p(col + 1, line + 1) + 2) >> 2``
==== ==== ===========================================================

A line outside 0..8R-1 is read as line 0 or line 8R-1; each of the two lines
of a vertical average is clamped on its own. Columns never leave the strip:
with ``|v.x| <= 58`` and ``K <= 3`` every column lies within ``x - 32`` to
``x + 32``, inside the aprons.

``SAD = sum over the W * 3 taps of |I(prev, xp, yp) - I(next, xn, yn)|``.

It is 12 bits wide at W = 5 (at most 15 * 255 = 3825) and 13 bits at W = 7.
``SAD0`` belongs to the foreground and ``SAD1`` to the background.

Occlusion unit and depth-order state
------------------------------------

Every pixel carries a two-bit state: the chosen layer ``L`` and the layer in
front ``F``. The default state is ``L = 0``, ``F = 0``.

The left state of pixel ``(i, j)`` of block ``(r, b)`` is:

* for ``j > 0``, the state that pixel ``(i, j - 1)`` of the same block
  produced;
* for ``j = 0`` and ``b > 4``, the state that pixel ``(i, 7)`` of block
  ``(r, b - 1)`` produced if that block is edge-band, else the default;
* for ``j = 0`` and ``b = 4``, the seam state (below).

The front above, ``A``, of pixel ``(i, j)`` is:

* for ``i > 0``, the ``F`` that pixel ``(i - 1, j)`` of the same block
  produced;
* for ``i = 0`` and ``r > 0``, the ``F`` that pixel ``(7, j)`` of block
  ``(r - 1, b)`` produced if that block is edge-band, else 0;
* for ``i = 0`` and ``r = 0``, 0.

The seam state of row ``i`` of block ``(r, 4)`` is the state that pixel
``(i, 7)`` of block ``(r, 27)`` of the previous strip produced, or the default
where that block was not edge-band. It is the default for the whole block when
any of these holds: the strip's ``STRIP_X`` is 0 (the first strip of a frame),
the strip is the first since the core left reset, or ``r`` is not below the
previous strip's ``R``.

The block's depth order ``D`` is the decided flag of the clusterer.

Assigner and the depth-order loop
---------------------------------

For each pixel, from its left state ``(L, F)``, its front above ``A``, the
block's ``D`` and the strip's ``HYSTERESIS`` and ``PENALTY``:

1. ``cost0 = SAD0 + (F = 0 ? 0 : PENALTY)`` and
   ``cost1 = SAD1 + (F = 1 ? 0 : PENALTY)``. A layer behind pays the penalty.
2. The layer switches when ``cost[1 - L] + HYSTERESIS < cost[L]``. Ties keep
   the current layer. ``L' = switch ? 1 - L : L``.
3. ``F' = D ? 0 : (A = F ? L' : F)``. In a decided block the foreground is in
   front. Elsewhere the chosen layer comes to the front where the left and the
   pixel above agree on the front, and the left's front carries on along the
   row where they differ.
4. The pixel's state becomes ``(L', F')``. The pixel is emitted with the
   layer ``E`` that the strip's ``LAYER_MODE`` selects, ``out_layer = E``, and
   the vector of layer ``E`` (the foreground's for 0, the background's for
   1):

   ============== ================= =========================================
   ``LAYER_MODE`` ``E``             use
   ============== ================= =========================================
   0              ``L'``            the assignment, as in release 1.3
   1              ``F'``            the layer in front
   2              0                 the foreground layer everywhere
   3              1                 the background layer everywhere
   ============== ================= =========================================

All sums are exact (no saturation): ``cost`` is at most 13 + 1 bits wide.

The mode changes only what the east record carries. The pixel's state
``(L', F')``, the depth-order map, the propagation along the row and down
from the block row above, the SRAM accesses, and the order, number and cycle
timing of the records are those of mode 0 in every mode. A strip in mode 0
therefore gives the records of release 1.3, also after strips in other
modes, and the state that a strip in another mode leaves for the next strip
(seam states, the depth-order map) is the state that mode 0 would have left.

Layer mode in metal
~~~~~~~~~~~~~~~~~~~

``LAYER_MODE`` is release 1.3.1. It must be built from the spare cells of release
1.3 by a change of Metal1 to Metal5 and Via1 to Via4 alone, on the base
layers of release 1.3 (section Spare cells and metal-only changes), and the
RTL is written so that each of its parts maps onto spare cells near the
logic that it joins:

* Register file: two register bits ``layer_mode`` beside ``hysteresis``,
  written with it at address 0x1 from ``cfg_wdata[13:12]`` behind the same
  write gate (``u_file_gate``, opened by ``write_enable``) and the same
  address select, reset to 0 by the configuration reset, and read back in
  bits 13:12 of ``HYSTERESIS``. The read data register's bits 13:12
  (``cfg_rdata``, behind the read gate opened by ``access_start``) exist in
  release 1.3 with their input tied low, since no register drove them; the
  change gives them ``(cfg_addr == 0x1) & layer_mode``. ``cfg_wdata[13:12]``
  have no load and no input buffer in release 1.3, so the change buffers
  them.
* Copy: the register copy grows from 43 to 45 bits, ``layer_mode`` in bits
  44:43 of the holding register (``u_copy_sender.held_data``, behind its
  gate ``u_hold_gate``) and of the received register
  (``u_copy_receiver.data_out``, behind ``u_data_gate``, opened by
  ``capture``). The holding register keeps no reset, as before; the received
  bits are cleared by the core reset.
* Strip queue: each of the two entries holds the copy's two mode bits beside
  ``hysteresis``, behind the entry's gate (``u_entry_gate``), cleared by the
  core reset.
* Assigner: a two-bit register ``layer_mode_3`` loads with ``y_3`` (stage 3,
  a pixel in column 0, behind ``u_line_3_gate``) from the strip entry that
  ``address_strip`` names, and is cleared by the core reset. A selection
  after the loop picks ``E`` from the loop's result: ``E = LAYER_MODE[1] ?
  LAYER_MODE[0] : (LAYER_MODE[0] ? F' : L')``. ``E`` selects the record's
  vector and is the record's layer bit.

Every new register bit takes the synchronized reset of its domain on the
reset net that the registers of its group use, after the ``test_mode``
bypass. ``address_strip`` is in every cycle the strip entry of the block at
``take_entry``, the block of the next pair to be taken, whether or not a
pair is taken in that cycle.

``layer_mode_3`` holds the mode of the block whose pixel stage 3 holds. A
pixel in column 0 of block B enters stage 3 from stage 2 at an edge after
B's first pair was taken, so ``take_entry`` no longer names an earlier
block. Stage 1 holds at most the next pixel of B, so the next pair to be
taken is at most pixel 58 of B, and B's pair 63, after which ``take_entry``
moves on, has not been taken. At each such edge ``take_entry`` therefore
names B, ``address_strip`` names B's strip entry, also across gaps of the
pairs and stalls, and that entry cannot change while a pixel of the strip
is in the assigner (section Clock gating in the assigner, the occlusion unit
and the register port). An assertion in the assigner checks at each load of
``layer_mode_3`` that the block of the pixel in stage 2 (``entry_2``) is the
block at ``take_entry``. Pixels 1 to 7 of a row keep the mode of their row's
pixel 0, as they keep its ``y_3``.

The selection reads ``L'`` and ``F'`` from the loop's result
(``loop_result``), after the selection by ``loop_register`` and after the
selection of ``column0_3`` in pixel column 0, from the nets that drive
``loop_register``'s input, where the occlusion unit and the east queue
already read them. No logic is added between the output of
``loop_register`` and its input, so the depth-order loop keeps one cycle and
needs no timing exception. ``L'`` and ``F'`` each gain one load, beside the
nets that drive ``loop_register``, and the east record's loads of ``L'``
move onto ``E``. The release record gives the loop's slack and that of the
new paths.

Registers
---------

The register file lives on ``cfg_clk``. The map and the port protocol are in
:doc:`interface`.

``HYSTERESIS`` carries the strip's layer mode in bits 13:12
(``LAYER_MODE``, section Assigner and the depth-order loop), which is copied
and held like the other fields. Release 1.3 ignored bits 15:12, so software
of release 1.3 that wrote ones there now selects another mode, and must
write bits 13:12 as zero.

A strip uses one copy of the registers for its whole length. The copy is taken
when the strip enters the line-buffer controller, that is ahead of its first
input transfer on any stream, and it travels with the strip through a
two-entry queue, so each unit switches to the new values when the strip
reaches it. A register written after a strip's copy was taken therefore
affects only strips whose copy is taken later, which at the east port need
not be the next strip: a strip's copy is taken ahead of its first input
transfer, while records of the strip before may still be leaving. A write
reaches a chosen strip when it is acknowledged after the strip before it
has started and before the last luma words of that strip have been
accepted on both streams (interface, section Where requests meet).

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the configuration domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. ``test_mode`` bypasses both synchronizers, so that scan controls
the resets directly.

A core reset alone empties the pipeline and the line buffer and drops every
queue, including records not yet taken at the east port. The registers keep
their values. After it, all three input streams restart at the first transfer
of a new strip, which takes a new register copy and starts from the default
seam state. While the core is in reset ``vec_ready``, ``ref_prev_ready``,
``ref_next_ready`` and ``out_valid`` are low.

A configuration reset alone restores the registers' reset values. The core
keeps running, and the strip whose copy is taken after the reset uses the
reset values. While the configuration domain is in reset ``cfg_ack`` is low.

Clock-domain crossing
---------------------

The core copies the registers through a four-phase request and acknowledge
handshake, in which both signals return to zero and each passes a two-stage
synchronizer. The configuration side loads a holding register only while the
acknowledge is low, and the core samples it only while the synchronized
acknowledge is high, so the copy is a qualified crossing with data stable for
at least two ``cfg_clk`` cycles before it is sampled. A receiver leaving
reset waits for a settle period and then for a low acknowledge before its
first request, and a reset of the sending side drops the acknowledge, so a
reset of either side alone cannot put the two out of step.

Status flows from the core to the configuration domain by a second handshake
of the same kind.

A reset of the sending side drops the acknowledge at once, but the receiver
can still capture on an acknowledge that it synchronized before the reset, up
to three cycles of its own clock later. The holding registers therefore have
no reset, and after a reset a sender leaves its holding register unchanged for
a quiet period longer than three cycles of the receiving clock. It answers no
request before the register has loaded once after that period. The receiver
thus takes either the values held before the reset or values loaded after it,
never a mix of the two.

A reset of the receiving side drops the request at once, but a sender that
has seen the request still shows it through its synchronizer for two more
edges, and can raise an acknowledge for it up to three cycles of its own
clock after the drop. After a reset the receiver therefore trusts its
acknowledge synchronizer only once a settle period is over, and its first
trusted sample is taken more than the settle period plus three cycles of its
own clock after the reset began: the reset lasts three cycles at least, and
its synchronizer releases it a cycle later. That span is longer than three
cycles of the sending clock, so the low acknowledge that the receiver then
waits for answers no request from before the reset. Its first request is
answered from a holding register loaded after the stale acknowledge, so the
first copy after a core reset holds every write acknowledged before the
reset ended.

============ =============== =================== ===================================
handshake    sender's clock  quiet period        three receiving cycles
============ =============== =================== ===================================
copy         ``cfg_clk``     3 cycles, 60 ns     25.0 ns at 120 MHz, 20.8 ns at 144 MHz
status       ``clk``         9 cycles, 75.0 ns   60 ns
                             at 120 MHz, 62.5 ns
                             at 144 MHz
============ =============== =================== ===================================

============ =============== =================== ===================================
handshake    receiver's      settle period and   three sending cycles
             clock           three cycles
============ =============== =================== ===================================
copy         ``clk``         8 + 3 cycles,       60 ns
                             91.7 ns at 120 MHz,
                             76.4 ns at 144 MHz
status       ``cfg_clk``     2 + 3 cycles,       25.0 ns at 120 MHz, 20.8 ns at 144 MHz
                             100 ns
============ =============== =================== ===================================

The quiet period counts from the release of the sender's reset synchronizer
to the first load, so it holds for a reset pulse of any width, and the
settle period from the release of the receiver's, so a longer reset only
adds to it.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. There is no false or multicycle path inside one
clock.

Units
-----

================ =============== ==========================================================
unit             instance        function
================ =============== ==========================================================
line buffer      ``u_linebuf``   writes both luma streams into the reference SRAMs,
                                 schedules window reads, frees line slots, asks for
                                 each strip's register copy
register port    ``u_regport``   register file on ``cfg_clk``, the copy and status
                                 handshakes
strip queue      ``u_strips``    the two-entry queue of register copies
clusterer        ``u_clusterer`` clamps and stores block vectors, splits the nine
                                 neighbours of each edge-band block into two layers
matcher          ``u_matcher``   four window arrays and two SAD pipelines, one per layer
occlusion unit   ``u_occlusion`` depth-order map, front above, left and seam states
assigner         ``u_assigner``  biased compare with hysteresis, the depth-order loop
                                 register and the east output queue
================ =============== ==========================================================

The clusterer runs at least one block row ahead of the matcher, since it needs
the vectors of the row below. Its results, with each block's own vector and
flag, stay in the vector pair memory until the matcher reaches the block.

The matcher's window array for one layer and one frame holds the reference
pixels around the current pixel. Each array has an active band of four rows
(three window rows and one for vertical half-pixel positions) of ``8 + W``
pixels, a preload band of the same size for the next block, and a staging
row. A loader aligns the SRAM words of a line to the vector's pixel offset
before they enter the array. The band is reused for all eight pixels of a row, and
each new pixel row needs one new line, so a block reads 11 lines for each
array.

The matcher starts a block only once both luma streams have been written
through the last line and word that the block reads, so a block, once
started, never waits for luma and emits its 64 records in 64 cycles while
``out_ready`` stays high. In steady state the streams run far enough ahead
that this costs nothing. It delays only the first block after a reset, or
after an input gap longer than the slack of the line buffer, and the blocks
of the first block row of a strip that follows a strip of one block row.

The depth-order loop closes in one cycle. The stage ahead of it computes, for
each of the four states ``(L, F)``, the switch decision and ``F'`` from the
two SADs, the penalty, the hysteresis, ``D`` and ``A``. The loop itself is a
selection of one of the four precomputed results by the state register, with
column 0 selecting the left or seam state instead. No timing exception touches
this path.

The biased compare and the hysteresis test lie in the cycle ahead of the
loop. Because only the layer behind pays the penalty, step 2 reduces for
each state to one signed compare of a SAD difference with a bound that
depends on ``F`` alone:

======== ==========================================
state    the layer switches when
======== ==========================================
(0, 0)   ``SAD0 - SAD1 > PENALTY + HYSTERESIS``
(0, 1)   ``SAD0 - SAD1 > HYSTERESIS - PENALTY``
(1, 0)   ``SAD1 - SAD0 > HYSTERESIS - PENALTY``
(1, 1)   ``SAD1 - SAD0 > PENALTY + HYSTERESIS``
======== ==========================================

Stage 1 registers the difference ``d = SAD0 - SAD1``. The assigner keeps one
copy of the penalty, the hysteresis and the strip's horizontal origin,
loaded with each block's first pair from the strip entry of that block
(see Clock gating in the assigner, the occlusion unit and the register
port), and the two bounds are summed from that copy a cycle ahead of their
use, so the strip select and the adders lie in different cycles and each stage sees the
values of the strip that its pixel belongs to. Stage 2 registers the four
switch decisions: ``d > PENALTY + HYSTERESIS`` and ``d > HYSTERESIS -
PENALTY`` for the states with ``F = 0``, and, since the ones' complement
``~d`` equals ``SAD1 - SAD0 - 1``, ``~d >= HYSTERESIS - PENALTY`` and ``~d
>= PENALTY + HYSTERESIS`` for the states with ``F = 1``, which are the
table's tests exactly. The cycle into stage 3 holds only the ``F'`` rule
with ``D`` and ``A``. Stage 3 registers the four results (``next_3``), the
result that column 0 takes from its left or seam state (``column0_3``) and
the column-0 flag. The loop cycle itself holds no arithmetic: the two state
bits select one of the four results through a few gates, and one more gate
takes ``column0_3`` in column 0. At the slow corner in mode ``func`` the
routed loop keeps 5.23 ns of setup slack and the compare stage 3.26 ns, and
the east outputs, which leave from the queue head, keep 1.77 ns against
their budget (``runs/reports/loop-timing.txt``, ``make loop-report``, run
035). The assigner's record enters a four-entry queue at the east edge, so
``out_valid`` and the output data leave the block from flip-flops and
``out_ready`` enters only that queue's control.

Back pressure is registered. The pixel pipeline advances while the queue has
room for everything already in flight, and that enable drives the clock gates
of the pipeline, so a stall costs no pixel and no path runs from
``out_ready`` into the pipeline. The take of a SAD pair and the matcher also
wait (``advance``) while the depth-order entries of the next pair's block
are still being fetched; the stages behind the take, the loop and the push
into the queue wait for room alone (``stage_advance``), so the last pixels
of a block leave while the next block's entries are fetched.

Window arrays
~~~~~~~~~~~~~

Each band row is a ring of ``8 + W`` pixels that turns as the block
advances, so the ``W + 1`` taps of a row are the first ``W + 1`` positions of
the ring and no tap is selected by the column. Position ``q`` of a row holds
pixel ``(q + t) mod (8 + W)`` of its line, where ``t`` is the row's turn. The
preload band and the staging row are written at turn 0.

================================ =========================================
event (cycle with ``advance``)   band rows 0 to 3
================================ =========================================
block start (``load_now``)       each row takes its preload row, turn 0
pixel tapped in columns 0 to 6   each row turns by one position
pixel tapped in column 7         no turn, the rows stay at turn 7
band moves up (``shift_now``)    row ``r`` takes row ``r + 1`` turned by
                                 ``W + 1`` positions, row 3 takes the
                                 staging row; all at turn 0
================================ =========================================

A band move comes either with the tap of column 7 or, where the next line
was late, in a later cycle in which no pixel is tapped. In both cases the
rows stand at turn 7 and ``7 + W + 1 = 8 + W`` brings the moved rows back to
turn 0. A block start in the cycle of the last tap of a block takes the
preload and the turn does not matter. The taps of pixel column ``c`` are
therefore pixels ``c`` to ``c + W`` of each line, as before, and each band
bit chooses among three sources (its preload bit, the bit ``W + 1``
positions on in the row below or the staging bit, and its right neighbour
in the ring) behind one clock gate for the whole band.

The interpolation of the taps is formed in the cycle in which they are
tapped and registered in the sample stage. The pipeline from the tap to the
SAD pair is four register stages (samples, absolute-difference pairs, groups
of four pairs, SAD), one fewer than in release 1.0, and moves with
``advance`` as before. The matcher's valid bits follow the same four
stages.

Window reads
~~~~~~~~~~~~

The read scheduler in the line buffer holds two block slots, one for the
block in the band and one for the block that is preloaded next, and each
slot holds four windows (two layers and two frames). A window keeps only
what its reads need: its next line and line offset, the SRAM address and
base of that line's first word, the word shift, whether the window reaches a
fourth or fifth word, and the last line and word that it reads.

A slot is filled only when it is empty or is being cleared, as in release
1.0. A fill takes the held descriptor, the holding register is empty in the
cycle after and takes the next descriptor at the end of that cycle, so the
next fill comes two cycles after the first at the earliest. Preparation
takes exactly the two cycles after a fill, so at most one slot is in
preparation at a time, whatever the band does, also after a reset and in the
cycle in which the band changes blocks. One preparation datapath therefore
serves both slots, with a register that names the slot in preparation. In
the two cycles after a fill it works out, for the four windows of the filled
slot, the first word, the word shift, the SRAM address and base, and the
last line and word, each in the same cycle as in release 1.0. The first
word's split by three is formed in the fill cycle itself and loaded with the
start column (see Clock gating in the read scheduler).

The scheduler issues at most one line a cycle, for both frames of one layer
of one slot, in the order of release 1.0 (staging of the block in the band
first, then the preload of the next block, the layer behind first). For each
frame, the values that follow the issued line are computed once and written
back to that frame's issued window, so both windows of the issue are updated
and the other six hold. The next line and offset are computed in the issue
cycle. The next address and base are computed in the tail cycle from the
tail's own address and base, which drive the frame's SRAM addresses then,
because no window can issue in the tail cycle and the later write-back is
never seen. Two such units replace the eight of release 1.0.

The release point for the writers is the lowest next line over the open
windows of both slots, as before. For each slot it is found by comparing the
two windows of each layer and then the two results, with ties to the lower
index, so each slot needs three compares instead of twelve. The compares
take the low six bits of the lines, which is exact for lines up to 31 apart.
With vectors clamped to 8 lines the lines of one slot lie at most 18 apart.
The compare of the two slots' results and the release values built from it
are those of release 1.0. With no window open the release point is not valid
(``hold_valid`` low), as before.

Edge flags in the clusterer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusterer keeps the edge-band flags of the eight block rows of the
vector pair memory in flip-flops, for the engine's scan, the emitter and the
descriptor flags. Release 1.0 held them as a map written one flag at a time
and read it with five selections over the whole map (the engine's scan, the
emitter's present and next block, and the descriptor's left and above flags)
and two over one column (block 4 of the next row for the emitter, block 27
for the seam flag).

Each block row's flags are now a 32-bit shift register behind a clock gate
of its own. The vector writer shifts each vector's flag into the row it is
writing, so the row holds its flags at their block positions only once all
32 have arrived. Every read waits for a complete row, because the engine
scans a row only when the writer is at least one row ahead, and the emitter
and the flags follow the engine.

The emitter reads the flags at one address in every cycle, chosen from its
next position (the same block, the next block of the row, or block 4 of the
next row), instead of reading all three and choosing the result. It uses a
flag only once the engine has passed that block, when the block's row and
the row below it are complete, and a flag read earlier from a row still
being filled is read again in the following cycles before that. The flag of
the block above is read one row up at the same column and held while the
descriptor's read of the vector pair memory is in flight. The left flag of a
descriptor is the flag of the emitter's previous block, which the emitter
keeps in a register, loading it as it leaves each block, and clears at each
row end, so the left flag of block 4 is 0 as in release 1.0 (its left
neighbour lies in the previous strip, whose seam state serves it). When the
emitter leaves block 27 the register holds block 27's flag, which goes to
the seam table at the row end.

The seam table is a 135-bit shift register behind one clock gate, into which
each row end shifts block 27's flag. By the time the next strip reaches
block row ``r``, its own ``r`` row ends have been shifted in behind that
row's flag of the previous strip, so the flag lies ``n - 1`` places from the
input for every row, where ``n`` is the previous strip's number of block
rows, and one fixed selection by ``n`` reads it. The seam rule reads it only
for rows below ``n``. The flags are read with two selections over the whole
map (the engine's scan and the emitter's look-ahead, whose column also
serves the flag above) and one over the seam table. A core reset clears the
flag rows, the seam table and ``n``, so the first strip after it takes the
default seam state, and a configuration reset leaves them as they are.

Depth-order fetches
~~~~~~~~~~~~~~~~~~~

Each of the occlusion unit's four block contexts keeps the front above of
pixel row 0 and the seam states that it fetched from the depth-order map in
registers behind clock gates of their own, one for each context and kind,
enabled in the cycle in which the map's read data for that entry arrives,
two cycles after the read. In release 1.0 a multiplexer in front of each
flip-flop held the value instead. The contents and every output of the unit
are unchanged.

Shared arithmetic
~~~~~~~~~~~~~~~~~

Several datapaths that release 1.0 built twice are built once, because their
uses never meet in one cycle. The clusterer selects the seed vector in its
seed state and the member vectors in its member state through one nine-way
selection, and one distance-to-centre unit serves the arriving neighbours
and then the held members, since the last arrival has left it before the
first member is held. The four rounded-mean divisions start together and
share one step counter and busy flag, the two centre quotients one held
divisor and the two seed quotients another. In the occlusion unit the front
history is clocked only while the loop delivers a result, and each of the
eight left and eight bottom state pairs has a clock gate of its own, opened
only by the pixel that ends its column or row. In the SAD trees each
In the SAD trees a negative difference is taken as its ones' complement,
one less than its magnitude. Of the two taps of a pair, the first tap's
missing one enters the pair's adder as its carry, and the second tap's is
registered with the pair and added in the sum of its group of four pairs, so
every tap's one is counted and no tap needs a negation adder of its own.

The new registers of these sections (flag rows, seam table, the slot in
preparation, the assigner's strip copy and bounds, the write buffers) are in
the core domain and are cleared by a core reset. A configuration reset does
not reach them.

Luma write buffers
~~~~~~~~~~~~~~~~~~

Each luma writer's four-word buffer keeps its words in age order, so the two
oldest words, the only ones that a write can take, always stand in entries
0 and 1 and need no read selection. Written words leave from the front, the
others move down, and a new word lands behind the last one kept. The
capture register at the input loads only with an accept, and its word is
used in the cycle after it, as before (see Clock gating in the line buffer
and the luma writers). The words written, their order and the cycles of the
writes are those of release 1.0.

Cycle budgets of the changed units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these changes moves a port, an SRAM access or a cycle of the
processing order. The window arrays still take one pixel a cycle and move
the band in the same cycles, the read scheduler issues the same reads in the
same cycles, so each reference SRAM's budget (at most 46 busy cycles of 64,
see Reference windows) is unchanged, and the clusterer's port order and
descriptors are unchanged. The only timing change is one cycle less from a
tap to its SAD pair, inside the pipeline that ``advance`` holds. From the
pair on, the assigner and the occlusion unit work as in release 1.0: they
take each pair by its valid bit, carry the pixel's position, layer vectors
and map accesses from that point, and, for the same pairs and descriptors in
the same cycles, give the same outputs in the same cycles, since their own
changes only share or move logic between their stages. The depth-order map's
reads for a block are started by its descriptor, not by its pairs, so the
matcher's shorter pipeline shortens the time from a fetch to the block's
first pair by one cycle. That time was at least 54 cycles in the bench runs
(run 033), and an assertion in the assigner stops any pair that would be taken before
its block's entries have arrived. The one-cycle loop gains no logic. The
east port sees the same records in the same order, and a block's records can
leave one cycle earlier than in release 1.0.

Power
-----

Release 1.1 drew 59.09 mW on the alternating-layer workload (sign-off run
035, typical corner, with parasitics): 29.73 mW in flip-flops, 10.99 mW in
the clock tree, 12.21 mW in the SRAMs and 6.16 mW in logic. About 2,150 of
its 7,694 flip-flops were clocked in every cycle although their outputs
changed in under 6% of cycles, and the pipeline stages were clocked with
``advance`` also in cycles without a pixel and at idle. Release 1.2 keeps
the function, the ports, the SRAM accesses and every cycle of the
processing order of release 1.1, and clocks each register group only in
the cycles in which it loads a value that is used. The subsections below
give, unit by unit, which registers hold and when, the cycle timing, the
depth-order loop, scan and test mode, resets and the idle stream.

Every new gate is a ``clock_gate`` (``sg13g2_slgcp_1``) with its test
enable on ``scan_en``, as the existing ones, so every gate is open in scan
shift. ``test_mode`` reaches no gate.

With all five changes the block has 205 clock gates, 7,573 of its 7,666
flip-flops sit behind one, and the gates stop 69.8% of the register clock
cycles on the workload. It draws 46.62 mW there (clock tree 7.28 mW,
flip-flops 20.88 mW, logic 6.26 mW, SRAMs 12.21 mW) and 3.67 mW with the
clock running and no vectors or luma (sign-off run 053 and ``make
idle-power``). No change relies on glitches, which the zero-delay activity
of these figures leaves out.

A register whose gate opens exactly when it loads has no hold select, so
branch coverage has no hold arm that only a cycle with the gate shut could
reach. The hold arms that stay belong to registers that load on fewer events
than their gate opens for, such as the read scheduler's control, line and
address groups, the clusterer's intake, engine control and emitter row end,
the matcher's control registers and the occlusion unit's fetch states and
ready flags.

Clock gating in the read scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read scheduler's registers change in few cycles: a descriptor arrives
about once a block, a slot is filled and prepared once a block, and each
window moves once for each of its 11 lines. In release 1.1 all 798 of them
were clocked in every cycle and held their value through a multiplexer. They
are now grouped by the event that loads them, and each group sits behind a
``clock_gate`` whose enable is that event. Where every register of a group
loads on that event, the gate replaces the group's hold multiplexer.

Each gate's enable is the union of the conditions under which the registers
behind it take a new value in the release 1.1 code. A cycle with the enable
low is therefore one in which every register of the group would have kept
its value, and the registers hold the same values at the same edges as
before. The slot and release groups (marked *change*) recompute their value
from other registers in every cycle. Their gates open when the next value
differs from the present one, compared over the whole group.

=========== ================================= ========== ======== ======= ===========================================
group       registers                         gates      flops a  flops   gate open in a cycle with
                                                         gate     in all
=========== ================================= ========== ======== ======= ===========================================
strip queue ``strip_queue[i]``                4          8        32      ``strip_push`` and ``queue_tail = i``
descriptor  ``held_row_end``, ``held_row``,   1          40       40      a descriptor accepted
            ``held_col``, ``held_mvx``,
            ``held_mvy``
control     ``held_valid``, ``filled``,       1          16       16      a descriptor accepted, ``held_take``,
            ``preparation``,                                              ``clearing``, ``strip_push``, or either
            ``band_block_seen``, ``started``,                             slot filled and in preparation 0 or 1
            ``queue_head``, ``queue_tail``,
            ``queue_count``
row end     ``stream_line``,                  1          25       25      a row end taken
            ``stream_line_slot``,
            ``stream_row``
column      ``stream_col``                    1          5        5       ``held_take``
start       ``preparing_slot``,               1          81       81      ``fill``
            ``start_column``, ``start_slot``,
            ``word_third``, ``word_rest``
block       ``first_row``, ``last_row``,      one a slot 35       70      ``fill`` of the slot
            ``row_line``, ``block_col``,
            ``fraction_x``, ``fraction_y``,
            ``row_reach``
reach       ``shift``, ``four_words``,        one a slot 88       176     the slot filled and in preparation 0
            ``five_words``, ``last_word``,
            ``last_line``
address     ``address``, ``base``             one a      11       88      the slot filled and in preparation 1, or
                                              window                      a tail of the window's layer and slot
                                                                          with ``pending_step`` of its frame
line        ``line_index``, ``offset``,       one a slot 38       152     ``fill`` of the slot, or the layer granted
            ``line``                          and layer
tail        every ``pending_*`` but           1          37       37      ``issue``
            ``pending_tail``
slot        ``slot_open``, ``slot_lowest``,   one a slot 15       30      *change*
            ``layer_behind``, ``complete``
release     ``free_line``, ``partial_line``,  1          45       45      *change*
            ``free_word``, ``hold_valid``,
            ``hold_line``, ``stream_last``
ungated     ``pending_tail``                  none       1        1       every cycle
=========== ================================= ========== ======== ======= ===========================================

The gates are 29 ``clock_gate`` instances in all, over 797 of the 798
registers. The scheduler takes ``scan_en`` from the line buffer for their
test enables.

The events are these. A descriptor is accepted when ``desc_valid`` and
``desc_ready`` are both high. ``fill`` loads the held block descriptor into
the upcoming slot, which must be empty or being cleared. A row end is taken
when the held descriptor is a row end (``held_valid`` and
``held_row_end``), and ``held_take``, which empties the holding register, is
a fill or a row end taken. The strip queue pops on the row end of the
strip's last block row, so every pop is a ``held_take``. ``clearing`` is the
cycle in which ``band_block`` differs from ``band_block_seen``, the first
cycle of the band's next block. ``issue`` and the grants are the line choice
of `Window reads`_, and the tail is the cycle after an issue
(``pending_tail``).

The control, line and address groups hold registers that load on different
events, so their registers keep a select of their own within the group.

============================ ============================================ ======================
register                     loads with                                   otherwise
============================ ============================================ ======================
``held_valid``               high on an accepted descriptor, low on       holds
                             ``held_take``
``queue_head``               ``+1`` on a pop                              holds
``queue_tail``               ``+1`` on ``strip_push``                     holds
``queue_count``              ``+1`` on a push, ``-1`` on a pop            holds
``band_block_seen``          ``band_block``                               equal to ``band_block``
                                                                          outside ``clearing``
``started``                  high on ``clearing``                         holds
``filled``                   low on ``clearing`` of the slot, high on     holds
                             its fill (the fill wins)
``preparation``              0 on the fill, then 1 and 2                  holds
``line_index``               0 on the fill, the issued index + 1 on a     not clocked
                             grant
``offset``                   the fill's offset, the next offset on a      not clocked
                             grant
``line``                     the fill's line, the next line on a grant    holds on a grant
                             whose window steps                           that does not step
``address``, ``base``        the prepared values in preparation 1, the    not clocked
                             following ones on a tail that steps
============================ ============================================ ======================

Two values move to the fill cycle so that their registers become loaded
registers rather than recomputed ones. ``row_reach`` takes ``stream_line +
8`` in the last block row of the strip and ``stream_line + 13`` elsewhere.
The same fill loads ``row_line`` with ``stream_line`` and ``last_row`` with
the last-row test, so this is the value that release 1.1 recomputed from
them from the cycle after the fill on, and it is read only from preparation
1 on. The first word's split by three (``word_third``, ``word_rest``) is
formed from ``fill_column`` and loaded with ``start_column``, instead of
being recomputed from ``start_column`` in every cycle. Preparation still
takes the two cycles after a fill, and every window field is valid in the
same cycle as before.

One load is added where release 1.1 held. A tail write-back into a slot that
is filled in the same cycle (a staging read issued in the last cycle of the
band's block, whose slot is cleared and filled in the next) now writes the
address and base, which release 1.1 dropped because the fill took priority.
``address`` and ``base`` are read only by the issue selection, through the
grant of their slot and layer, and a grant needs the slot in preparation 2.
The release and slot groups read ``line``, ``line_index`` and ``filled``, not
the address. The slot is in preparation for the two cycles after the fill,
and preparation 1 writes the address and base again before its first issue,
so no read and no release value sees the difference.

Timing
^^^^^^

Every enable is formed in the cycle in which release 1.1 selected the new
value, and the register takes it at the same edge. No register moves by a
cycle, no new register stands in a path, and the scheduler issues the same
reads in the same cycles: one line for both frames of one layer in the issue
cycle and its tail in the next, at most one line every two cycles, against
the matcher's one pixel a cycle. The enables of the line and address gates
come from the grant and the tail, which are earlier than the data that the
registers take (the next line passes an adder after the grant). The change
gates compare the next value with the present one within the same cycle.
In the routed trial of this change alone (run 046) the paths that end at
the 29 gate enables keep at least 1.26 ns of setup slack at the slow corner
(the slot and release change gates, the longest) and 0.27 ns of hold slack
at the fast corner.

The depth-order loop lies in the assigner. No path of it passes through the
read scheduler, whose outputs go to the window loaders, the SRAM ports and
the luma writers, so the loop keeps its one cycle and gains no logic.

Scan and test mode
^^^^^^^^^^^^^^^^^^

Every gate takes ``scan_en`` on its test enable, so while ``scan_en`` is high
every gate is open and every register of the scheduler shifts in every shift
cycle, on its chain as before. The registers stay scan flip-flops with their
asynchronous reset. ``test_mode`` does not reach the gates. It only bypasses
the reset synchronizers, so in capture the gates follow their functional
enables.

Resets and idle stream
^^^^^^^^^^^^^^^^^^^^^^

A core reset clears every register of the scheduler, gated or not, through
its asynchronous reset, and the gates hold no state that outlives the reset.
After it no descriptor is held, no strip is queued and no slot is filled, so
every event enable is low until the first strip is pushed. The release
outputs differ from their next value in the first cycle after the reset and
load it then, as release 1.1 did. ``row_reach`` keeps its reset value until
the first fill, where release 1.1 recomputed it, and is not read before then.
A configuration reset does not reach the scheduler.

On the alternating-layer workload the scheduler's flip-flops and gates draw
0.48 mW in that trial, against 3.61 mW in release 1.1 (sign-off run 035).

With an idle stream (no descriptors, no luma, ``band_block`` and both
commit pointers steady) no descriptor is accepted, no slot fills or
prepares, nothing issues, and the next values of the change groups equal
their present ones, so every gate stays shut. Only ``pending_tail`` and the
gates themselves are clocked.

Clock gating in the clusterer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register group of the clusterer and its divider is clocked through a
``clock_gate``. Release 1.1 had 516 of the unit's 1,052 flip-flops on the
free-running clock. Of these, 484 are now behind 23 new gates and 13 behind
the seam table's gate, 16 are removed and 3 stay on the free-running clock.
The neighbour registers, the edge-flag rows, the seam table and the input
capture registers keep the gates that they had.

A group is gated in one of two ways, according to how release 1.1 loaded it.

* A group that release 1.1 held through a multiplexer is clocked exactly when
  that multiplexer selected the new value, so the enable is the old select.
  The multiplexer is removed, and the group loads its next value at every
  edge of its gated clock. A register keeps a select of its own only where
  it loads on fewer events than its gate opens for.
* A group that release 1.1 loaded in every cycle is clocked in every cycle
  after which its value is read, and in each clocked cycle it loads what
  release 1.1 loaded. Its value is read only under a valid bit of the
  following stage, and that valid bit is set only in the cycle after one in
  which the gate was open, so every value read equals that of release 1.1.
  Where such a group is also clocked in other cycles, the value loaded there
  is never read.

============================ =================================== ===== ============================== ================================== ====== =======
group                        registers                           flops release 1.1 loads on           enable                             select clocked
============================ =================================== ===== ============================== ================================== ====== =======
intake                       ``input_write``, ``input_read``,    19    accept, pop or strip take;     ``strip_take``, ``input_accept``   kept   4%
                             ``input_count``, ``intake_*``             ``input_count`` every cycle    or ``input_pop``
vector writer                ``writer_col``, ``writer_run``      9     ``writer_grant``               ``writer_grant``                   no     2%
row slots                    ``slot_busy``                       8     every cycle                    ``writer_grant`` or                -      2%
                                                                                                      ``emit_row_end``
engine control               ``engine_state``, ``issue_count``,  12    every cycle                    not ``ENGINE_SCAN``, or            kept   60%
                             ``member_neighbour``                                                     ``engine_row_ready``
engine position              ``engine_col``, ``engine_row``,     18    ``engine_next_col``            ``engine_next_col``                no     1.4%
                             ``engine_run``, ``engine_index``
read pipeline                ``read_data``, ``tag_*_1``,         52    every cycle                    a read issued, ``tag_valid_1`` or  -      19%
                             ``tag_*_2``                                                              ``tag_valid_2``
arrival distance             ``centre_horizontal``,              31    every cycle                    a neighbour arrival,               -      28%
                             ``centre_vertical``,                                                     ``tag_seed_3``, ``tag_seed_4`` or
                             ``arrival_distance``,                                                    ``member_held_valid``
                             ``tag_*_3``, ``tag_*_4``
seed                         ``seed_distance``, ``seed_index``   12    ``tag_seed_4``, then the       ``tag_seed_4`` with the centre     no     4%
                                                                       centre or a larger distance    or a larger distance
member                       ``member_held``,                    18    every cycle                    ``ENGINE_MEMBER`` or               -      14%
                             ``member_held_index``,                                                   ``member_held_valid``
                             ``member_held_valid``
seed vector                  ``seed_held``                       13    ``ENGINE_SEED``                ``ENGINE_SEED``                    no     1.4%
class                        ``class_*``                         31    every cycle                    ``member_held_valid`` or           -      14%
                                                                                                      ``class_valid``
seed sums                    ``seed_count``, ``seed_sum_*``,     30    ``ENGINE_SEED``, or            the same                           no     8%
                             ``seed_col_sum``, ``seed_row_sum``        ``class_valid`` with
                                                                       ``class_in_seed``
centre sums                  ``centre_sum_x``, ``centre_sum_y``  18    ``ENGINE_SEED``, or            the same                           no     8%
                                                                       ``class_valid`` without
                                                                       ``class_in_seed``
mean difference              ``mean_difference_*``               15    ``ENGINE_DIFFERENCE``          the same                           no     1.4%
product                      ``product_x``, ``product_y``        20    ``ENGINE_PRODUCT``             the same                           no     1.4%
dot                          ``dot``                             13    ``ENGINE_DOT``                 the same                           no     1.4%
layers                       ``foreground``, ``background``,     27    ``ENGINE_SEED`` with a seed    the same                           no     1.4%
                             ``decided``                               distance of 0, or
                                                                       ``ENGINE_DECIDE``
divider steps                ``steps_left``, ``busy``, and       65    ``start`` or ``busy``          the same                           no     15%
                             ``negative``, ``shift``,
                             ``remainder`` of each quotient
divisors                     ``divisor_held`` (both)             10    ``start``                      the same                           no     1.4%
emitter position             ``emit_run``, ``emit_row``,         13    ``emit_row_end``               the seam table's gate              no     0.1%
                             ``emit_index``                                                           (``emit_row_end``)
strip history                ``previous_rows``, ``strip_seen``   9     ``emit_row_end`` at the        the same                           no     0%
                                                                       strip's last row
emitter scan                 ``emit_state``, ``emit_col``,       8     grant, next column or row end  ``emit_grant``, ``emit_next_col``  part   3%
                             ``left_edge``                             by state                       or ``emit_row_end``
block descriptor             ``desc_col``, ``desc_fg_*``,        35    ``emit_arrival``               the same                           no     1.4%
                             ``desc_bg_*``, ``desc_decided``,
                             ``desc_left_edge``,
                             ``desc_above_edge``, ``desc_seam``
descriptor row               ``desc_row``, ``desc_row_end``,     11    ``emit_arrival`` or            the same                           no     1.4%
                             ``desc_strip_end``,                       ``emit_row_end``
                             ``desc_strip_index``
============================ =================================== ===== ============================== ================================== ====== =======

"Clocked" is the share of cycles in which the group is clocked on the
alternating-layer workload, estimated from the activity of sign-off run 035
(1.65 million edge-band blocks a second, each taking 42 engine cycles out of
about 73). "Select" tells whether the hold multiplexer of release 1.1 is kept
(a dash where release 1.1 had none). In the emitter scan group (*part*),
``emit_state`` and ``emit_col`` load without a hold in ``EMIT_SCAN`` and
``EMIT_WAIT``, where the gate opens exactly with a grant, the next column or
an arrival. ``left_edge`` keeps its select, because the gate also opens
with a grant, on which it holds. ``EMIT_ROW_END`` keeps its select as well,
since the enable in that state also includes an arrival, although no arrival
occurs there.

Three groups have an enable that is not a single select of release 1.1, and
in each of them the difference changes no value:

* Intake. Its registers keep the selects of release 1.1 inside the gate, and
  ``input_count`` adds and subtracts nothing without an accept or a pop.
* Row slots. Without a claim or a release the next value of ``slot_busy`` is
  its present value.
* Engine control. The gate is shut only in a scan cycle without a complete
  row. The scan state then stays, ``member_neighbour`` changes only in
  ``ENGINE_SEED`` and ``ENGINE_MEMBER``, and ``issue_count`` now returns to 0
  with the ninth read instead of being cleared in the scan state, so it
  already stands at 0 there.

In the groups that release 1.1 loaded in every cycle, each value is read as
follows. ``read_data`` and the second tag stage are read only with
``tag_valid_2`` (a neighbour arrival or ``emit_arrival``), the first tag stage
only as it moves into the second with ``tag_valid_1``. ``centre_horizontal``
and ``centre_vertical`` are read through ``arrival_distance`` with
``tag_seed_3`` and by ``class_in_seed`` with ``class_valid``, and
``arrival_distance`` and the fourth tag stage with ``tag_seed_4``. The member
registers are read with ``member_held_valid`` and the class registers with
``class_valid``. Each of these valid bits is set only in the cycle after one
in which its group's gate was open. The distance operand is the held member
whenever ``member_held_valid`` is high (and no neighbour arrives then, which
an assertion checks), so the distance loaded in a member cycle is the
member's, as in release 1.1.

The strip's last block row is no longer registered. The strip queue keeps
each entry's block-row count between 1 and 135 (0 only after a core reset,
before a strip is taken). Each row counter forms its increment in 8 bits and
compares it with the count, ``row_next == rows``. An 8-bit increment wraps at
256, so the test equals release 1.1's ``row == rows - 1`` for every count, 0
included. The incremented row is also the one that the counter loads, and it
lies beside the entry select, so no subtractor follows the select. A row test
is used only while the counter's own strip is in its entry: the intake and
the writer after the strip is taken, the engine once the writer is at least a
row ahead, the emitter at a row end. The 16 flip-flops of ``entry_last_row``
are removed. The writer's row counter and strip index fed only themselves and
are removed as well (synthesis had already left them out).

Selections of the vector pair memory
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The memory is selected only for an access whose result is used: the vector
writer's write of each incoming vector, the engine's nine neighbour reads
and one write for each edge-band block, and the emitter's one read for each
edge-band block, whose data form the block descriptor. On the workload that
is 17.0% of cycles (13.8% reads, 3.2% writes) and 0.80 mW, all of it in
accesses that are used. The neighbours above the first block row and below
the last are read from the block's own row and so read twice. Taking them
from the first read would change the engine's cycles, and is not done. The
selection is unchanged.

Timing
^^^^^^

In every cycle in which a register is read it holds the value of release
1.1, and the memory's selections, the unit's ports and its descriptors keep
their cycles. Every enable is formed from registers and inputs of the cycle
in which the group loads. The clusterer runs at least one block row ahead of
the matcher and needs 42 cycles for a split block against the matcher's 64,
so the east port keeps one pixel a cycle with no stall. The read data of the
vector pair memory is still captured beside the macro with no logic in
front, since the gate acts on the clock.

The depth-order loop lies in the assigner. The clusterer reaches it only
through the block descriptor, which the occlusion unit and the assigner copy
into their block contexts ahead of the block's first pair, so the loop keeps
one cycle and gains no gate or logic.

Test and reset
^^^^^^^^^^^^^^

Each new gate has its test enable on ``scan_en``, so in scan shift every
group of the unit is clocked in every cycle and every chain shifts as before.
``test_mode`` does not reach the gates. In a capture cycle the gates follow
their functional enables. Every gated register keeps its asynchronous reset.

The unit is in the core domain. A core reset clears every group to its reset
value, with ``engine_state`` at ``ENGINE_SCAN``, ``issue_count`` at 0 and
every valid bit low, so after it every enable is low until a strip is taken.
Because the scan state no longer clears ``issue_count``, its 0 in that state
rests on the core reset, which functional operation needs after scan in any
case. A configuration reset does not reach the unit. With an idle stream (no
vectors, no luma, ``out_ready`` high) the intake waits for a vector or a
strip, the engine waits in its scan state for a complete row and the emitter
for a block, so every enable above is low. The clock then reaches only the
unit's 43 clock gates and three flip-flops: ``desc_held``, which answers
``desc_ready`` in the same cycle, and the look-ahead flags ``emit_edge`` and
``above_edge``, which the emitter reloads in every cycle while a row may
still be filling.

Clock gating in the line buffer and the luma writers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM pin registers, the load tags and the luma writers load in fewer
than half of the cycles of a workload, and not at all while the block
idles. Each of their register groups is therefore clocked through a
``clock_gate`` of its own, enabled exactly in the cycles in which the group
loads. Only the registers that change in most cycles, or that hold a single
control bit, stay on ``clk``.

==================================== ===== ======= ============== ==================================================
registers                            flops copies  clock          loaded in a cycle with
==================================== ===== ======= ============== ==================================================
``sram_address``                     9     6       gate each      a read of its SRAM, or a buffered write granted
                                                                  to it
``sram_data``                        32    6       gate each      a buffered write granted to its SRAM, as the
                                                                  first or the second word
``tag_pipe``, three stages           42    1       one gate       a valid tag from the read scheduler or in any
                                                                  stage
``captured`` (read data)             32    6       gate each,     ``capture_enable``
                                                   as before
``sram_enable``, ``sram_write``,     4     6       ``clk``        every cycle
``sram_reading``, ``capture_enable``
``request_sent``, ``strip_request``  2     1       ``clk``        every cycle
writer ``capture_data``              32    2       gate each      an accept (``in_valid`` and ``in_ready``)
writer ``accept_word``,              18    2       gate each      an accept or a strip start
``lines_left``, ``strip_open``
writer ``buffer`` entry 0            32    2       gate each      a write, or a captured word that lands in entry 0
writer ``buffer`` entry 1            32    2       gate each      a write, or a captured word that lands in entry 1
writer ``buffer`` entry 2            32    2       gate each      a write of one word, or a captured word that
                                                                  lands in entry 2
writer ``buffer`` entry 3            32    2       gate each      a captured word that lands in entry 3
writer ``line``, ``word``,           29    2       gate each      a write of one or two words
``head_sram``, ``head_address``
writer ``capture_valid``,            7     2       ``clk``        every cycle
``in_ready``, ``count``,
``permitted``
==================================== ===== ======= ============== ==================================================

The flop count is that of one copy. There are six copies for the six
reference SRAMs and two for the two writers. A captured word lands in entry
``count - pop`` of the buffer, where ``pop`` is the number of words written
in the cycle, and a write moves entries 1 to 3 down by ``pop`` places. Entry
2 therefore does not load when two words are written, unless the captured
word lands there, and entry 3 loads only when a captured word lands there.
Release 1.1 held these two entries in the same cycles.

A gated register takes its new value without the hold multiplexer that
release 1.1 placed in front of it. An SRAM address takes the read address,
the first write word or, in the last arm, the second write word, since its
gate opens only with one of these accesses. Buffer entry 3 takes the
captured word whenever its gate opens. While these gates are shut, the
scheduler's read address and the capture register still change at the D
pins, but no edge reaches the registers.

With these enables every register in the table holds the same value as in
release 1.1 in every cycle, with two exceptions, which no output can see.
The writer's capture register keeps its last accepted word where release
1.1 loaded the input bus in every cycle, and its word is read only in the
cycle after an accept. The load tags hold their last payload while no stage
and no input is valid, and the matcher reads a tag's payload only together
with its valid bit. The SRAM pins therefore see the same accesses, addresses
and write data, and the matcher the same loads. The writer's write position
(``line``, ``word``, ``head_sram`` and ``head_address``) moves only with a
write and is not loaded at a strip start, as in release 1.1, because lines
are numbered by a counter that runs on across strips.

The read data of an SRAM is still captured two cycles after the read,
under ``capture_enable``, which follows the register of read enables
(``sram_reading``) by one cycle. That register stays separate from
``sram_enable``, so that a capture follows a read alone and never a write.

The reads themselves are unchanged. The read scheduler enables all three
SRAMs of a frame in the first cycle of a line, whose three words every line
of the window uses, and in the second cycle only the SRAMs that hold words
3 and 4 where the window reaches them. Every read therefore delivers data
that a window uses, and the chip selects stay as they are. No datapath of
the unit computes a result that is discarded, so no operand isolation is
added.

Timing
^^^^^^

Each gate's enable is the condition that selected the register's new value
in release 1.1, formed in the same cycle. The gate's latch holds it while
``clk`` is high, so the register loads at the same edge as before. The SRAM
addresses and write data still reach the macros one cycle after the
scheduler's request and the writer's grant, read data is still captured two
cycles after the read, the load tags still take three cycles, and each
writer still accepts one word per cycle. The unit adds no cycle of latency
and no stall, and one pixel per cycle is sustained as before.

The write grant, which arrives late in its cycle, now ends at the enable
pins of the SRAM pin gates and of the writers' buffer and position gates
instead of at the select of a hold multiplexer, and the capture gate's
enable starts at ``ref_prev_valid`` or ``ref_next_valid``. These paths are
held by the clock-gating setup check at each gate's clock pin, which sees
the edge ahead of the registers behind the gate. No exception applies to
them.

The depth-order loop lies in the assigner. No signal of the line buffer
reaches it within one cycle, because the line buffer feeds only the
matcher's loaders and window arrays, which are registered and several
stages ahead of the loop. The loop therefore keeps its one cycle and gains
no logic.

Test and resets
^^^^^^^^^^^^^^^

The gates take ``scan_en`` on their test enable, so scan shift opens every
one of them and each gated register shifts on ``clk`` as before, in the
same chains. ``test_mode`` does not reach the gates. In a capture cycle of
a scan test the gates follow their functional enables.

Every register of the unit, gated or not, keeps its asynchronous reset on
``rst_n`` and takes its reset value as in release 1.1, whatever its gate
does. After a core reset the read scheduler requests nothing, the writers'
``in_ready`` and ``count`` are zero and the tags are invalid, so every gate
of the unit stays shut until the first strip starts, and the first accept,
write or read opens its gate in its own cycle. A configuration reset does
not reach the unit.

While the block idles (no vectors, no luma, ``out_ready`` high), every gate
of the unit is shut once the last read has been captured, the load tags are
invalid and each writer's buffer has been written or waits for the
scheduler's release point. Only the 40 control registers on ``clk`` in the
table (24 at the SRAM ports, 2 for the strip request and 7 in each writer)
and the clock pins of the 27 gates are clocked then. A writer whose buffer
waits for the release point keeps its words, as in release 1.1.

Clock gating in the matcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the matcher is clocked only in the cycles in which it
can take a value that is used. The pixel pipeline still moves with
``advance``, but the sample stage loads only when a pixel is tapped, and the
pair, group and SAD stages only while a pixel is in flight. At idle every
stage holds. The control registers are split by the event that changes
them. In release 1.1 the sample, pair, group and SAD stages were clocked in
every cycle with ``advance`` high, 99.6% of the cycles of the workload
against 88.2% with a pixel tapped, and the control registers in every cycle
(run 035).

==================== ======================================= ===========================================
gate                 enable                                  registers
==================== ======================================= ===========================================
``u_sample_gate``,   ``tap_now`` (``advance`` with           the layer's ``prev_stage`` and
one per layer        ``pixel_ready``)                        ``next_stage``, and in layer 0 also
                                                             ``column``, ``row_index`` and
                                                             ``last_column``
``u_pipeline_gate``  ``advance`` while a bit of              ``pair_sum``, ``pair_borrow``,
                     ``valid_stage`` is set                  ``group_sum`` and ``sad`` of both SAD
                                                             trees
``u_valid_gate``     ``advance`` while ``pixel_ready``, a    ``valid_stage`` and ``sad_valid``
                     bit of ``valid_stage`` or ``sad_valid``
                     is high
``u_block_gate``     ``load_now``                            ``fraction_x``, ``fraction_y`` and
                                                             ``band_block``
``u_control_gate``   ``load_now``, ``shift_now``, a line     ``block_active``, ``band_row``,
                     write (``line_write[0]``), or the tap   ``preload_count`` and ``staging_ready``
                     of the last pixel of a block
==================== ======================================= ===========================================

``tap_now`` is one signal for both layers. ``pixel_ready`` compares the one
``band_row`` with the one ``row_index``, all four window arrays take the same
block start, band move and turn, and the band moves only when the staging
rows of both layers are written (``staging_ready`` is ``11``). Both layers
therefore always tap in the same cycle, and both sample gates and the
shared pipeline gate see the same pixel.

The registers behind ``u_sample_gate``, ``u_block_gate``, ``u_pipeline_gate``
and ``u_valid_gate`` take a new value in every gated cycle and need no hold
selection. The registers behind ``u_control_gate`` keep their own
conditions, because each of them changes with only some of the gate's
events:

================== =================================== ==================================
register           loads                               value
================== =================================== ==================================
``block_active``   ``load_now``                        1
\                  tap of the last pixel of a block    0
``band_row``       ``load_now``                        0
\                  ``shift_now`` (a band move)         ``band_row + 1``
``preload_count``  ``load_now``                        0
\                  preload line written, either layer  ``preload_count + 1``
``staging_ready``  staging line of the layer written   bit of the layer set
\                  ``shift_now``                       0
================== =================================== ==================================

One loader serves each frame for both layers, and ``load_layer`` names the
window that takes the line. Both loaders write in the same cycle, since
they share ``load_valid`` and ``load_tail``, so ``line_write[0]`` marks every
line write. A block's eight preload lines (four rows of two layers) bring
``preload_count`` to 8. A turn is the tap of columns 0 to 6 and changes
none of these registers.

``last_column`` is loaded at each tap with ``column == 6``. Its value
changes only with a tap: it rises with the tap of column 6 and falls with
the tap of column 7, and a block start always finds it low, since every
block ends with the tap of its column 7. It therefore keeps the values of
release 1.1 in every cycle.

The window arrays and the loaders keep their gates. A band row is clocked
only with a block start, a band move or a turn, a preload row and the
staging row only with a write of their line, and a loader's held words only
in the first cycle of a line.

While a pixel is in flight the pair, group and SAD stages load in every
cycle with ``advance``, as in release 1.1. Once the pipeline is empty they
hold, and ``sad0`` and ``sad1`` then keep the last valid pair while
``sad_valid`` is low. The assigner takes a pair only in a cycle with
``sad_valid`` and ``advance`` high, and the values of other cycles reach no
output of the block.

Timing
^^^^^^

Each stage loads in the same cycle as before whenever it takes a pixel, and
with the same value, so the pipeline stays four register stages from the
tap to the SAD pair and still takes one pixel in every cycle with
``advance`` high. The enables are formed from ``advance`` and registers of
the matcher through a few gates, and no path gains a register, a cycle or
a stall.

The depth-order loop lies in the assigner, from its state register through
the selection of the four results of stage 3. The matcher's outputs enter
the assigner's stage 1, three register stages ahead of the loop, so the
loop keeps its single cycle and gains no logic.

Test and reset
^^^^^^^^^^^^^^

Every new gate is a ``clock_gate`` with its test enable on ``scan_en``. In
mode ``shift`` every register of the matcher is therefore clocked in every
cycle, and the scan chains shift as before. ``test_mode`` does not reach the
gates, since it only bypasses the reset synchronizers.

A core reset clears every register of the matcher, the valid bits,
``block_active`` and ``preload_count`` among them. ``advance`` and the
loaders' ``load_valid`` are low in reset, so every gate stays closed until
the first line of the first block is written, and ``sad0`` and ``sad1`` read
zero until the first valid pair. A configuration reset does not reach the
matcher.

With an idle stream (no vectors, no luma, ``out_ready`` high) no block is
preloaded or started and no line is written. Three cycles of ``advance``
after the last tap the pipeline gate closes, one cycle later the valid gate,
and every gate of the matcher, its window arrays and its loaders then stays
closed, so only the 32 gates see the clock.

Clock gating in the assigner, the occlusion unit and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the assigner's three pipeline stages were clocked in every
cycle with ``advance`` high, also when they held no pixel, and the strip
copy, the strip completion markers, most of the occlusion unit's control,
the register port's read data and the holding register of the register copy
were clocked in every cycle of their clock, holding through a multiplexer
where they held at all. Each of these groups now sits behind a clock gate
(``clock_gate``) that opens only in the cycles in which the group loads. A
register that held through a multiplexer now holds by its gate, and the
multiplexer is removed. Every output, every depth-order map access and every
cycle of the processing order are those of release 1.1.

The assigner takes a SAD pair (``take``) in a cycle in which ``sad_valid``
and ``advance`` are high. Stage 1 holds the pair's difference and its block
and pixel, stage 2 the four switch decisions and the frame position, stage 3
the four next states, and ``loop_register`` the state of the last pixel. A
stage's data are read only in a cycle in which its valid bit is high:
stage 1 and 2 data by the load of the next stage, which happens only with
``stage_advance`` and that valid bit, and stage 3 data by the loop and the
east queue, which take them only with ``loop_valid`` (``stage_advance`` and
``valid_3``). A stage therefore loads its data only with ``stage_advance``
and the valid bit of the stage before it, and a cycle without a take puts a
bubble into stage 1.

================================== ===============================================
assigner registers                 gate opens (the group loads) when
================================== ===============================================
``take_entry``, ``take_pixel``,    a pair is taken (``take``)
``difference_1``, ``entry_1``,
``pixel_1``
``row_1``, ``col_1``,              the first pair of a block is taken (``take``
``strip_both``, ``strip_gap``,     with ``take_pixel`` 0)
``strip_origin``
``switch_2``, ``x_2``,             ``stage_advance`` and ``valid_1``
``entry_2``, ``pixel_2``
``y_2``                            ``stage_advance`` and ``valid_1``, with
                                   ``pixel_1`` in pixel column 0
``next_3``, ``column0_3``,         ``stage_advance`` and ``valid_2``
``first_column_3``, ``x_3``,
``entry_3``, ``pixel_3``
``y_3``, ``layer_mode_3``          ``stage_advance`` and ``valid_2``, with
                                   ``pixel_2`` in pixel column 0
``valid_1``, ``valid_2``,          ``stage_advance``, and ``take`` or one of the
``valid_3``                        three valid bits is high
``loop_register``                  ``loop_valid``, as in release 1.1
``marker`` entry 0 and entry 1     a strip end is pushed into that entry
``blocks_pushed``                  a block descriptor is taken
``records_sent``                   ``record_sent`` (a record left one cycle
                                   before)
================================== ===============================================

The strip copy (``strip_both``, ``strip_gap``, ``strip_origin``) was loaded
in every cycle from the strip entry of the pixel that stage 1 would hold
next. It is now loaded, together with ``row_1`` and ``col_1``, only when the
first pair of a block enters stage 1, from that block's strip entry. Every
pair of a block belongs to one strip, one block row and one block column,
and the matcher returns exactly 64 pairs for each block in pixel order, so
the pair with ``take_pixel`` 0 is always a block's first. Stage 2 reads these
registers at the edge at which it takes a pixel from stage 1. The next
block's first pair enters stage 1 at that same edge or later, so stage 2
always reads the values of its own pixel's block. The values of a strip
entry cannot change while a pixel of that strip is in the assigner, because
the strip queue frees an entry only after the strip's last record has been
transferred at the east port, and a register written in mid-strip enters
only the next strip's copy. ``strip_1`` and the strip selection in front of
the copy are no longer needed and are removed.

The frame line of a pixel changes only from one pixel row of a block to the
next, so ``y_2`` and ``y_3`` load only with a pixel in column 0 and keep the
line for columns 1 to 7 of that row.

Each marker entry keeps the block count at a strip end (4 bits). The six low
bits of the record count that it stands for are always zero, so they are
appended in the compare with ``records_sent`` instead of being stored.

East queue
^^^^^^^^^^

In release 1.1 every record went through the ring. A record that went
straight into an empty head was also written into the ring, and its slot was
taken back in the same edge. Such a record is no longer written into the
ring, and neither ring pointer moves for it. The ring's fill level, and with
it ``count``, ``out_valid`` and the head, are the same in every cycle as in
release 1.1. A slot's gate opens when a record is pushed while the ring is
not empty, or while the head is full and is not being taken (``out_ready``
low), and the write pointer is at that slot. The read pointer moves when the
head takes a record from the ring. With ``out_ready`` high and the ring
empty, which is the state of a stream without stalls, the ring is not
clocked.

Whether a push is written into the ring now depends on ``out_ready``. As for
the head's gate, the enable is formed for both values of ``out_ready``, which
only selects between them, so ``out_ready`` reaches the three slot gates and
the write pointer through one selection. The routed slack of ``out_ready``
into the head's gate was 0.904 ns at the slow corner (run 035). The paths
from ``out_ready`` into the slot gates' enables and the write pointer must
keep at least 0.3 ns of setup slack at the slow corner after routing.
Otherwise the ring returns to the structure of release 1.1, in which every
push is written and ``out_ready`` reaches only the head, ``out_valid`` and
the read pointer. In the trial layout of this change alone (run 045) the
worst of these paths, into the gate of slot 2, keeps 0.79 ns, the write
pointer 0.90 ns and the head's gate 1.04 ns.

Occlusion unit
^^^^^^^^^^^^^^

======================================== =======================================
occlusion unit registers                 gate opens when
======================================== =======================================
``last_valid``, ``last_row``,            a block descriptor is taken
``last_col``, ``write_pointer``          (``desc_push``)
``bottom_address``, ``seam_address``,    a block leaves the loop
``done_pointer``                         (``block_done``)
``fetch_state``, ``fetch_pointer``,      ``fetch_state`` is not ``FETCH_IDLE``,
``wait_count``                           or a fetch starts
``context_ready``                        ``desc_push``, or ``fetch_state`` is
                                         ``FETCH_DONE``
``tag_valid_1``, ``tag_seam_1``,         a map read is issued (``fetch_read``),
``tag_entry_1``, ``tag_valid_2``,        or ``tag_valid_1`` or ``tag_valid_2``
``tag_seam_2``, ``tag_entry_2``          is high
``read_data``                            ``tag_valid_1``
======================================== =======================================

``read_data`` loads only in the cycle after a map read, in which the macro
drives the read data, and is read only in the next cycle, when
``tag_valid_2`` loads a context's fetched states. It stays a capture
register beside the macro with no logic in front of its data input.

A context's ``context_ready`` flag is set when the fetch state machine is in
``FETCH_DONE`` for that context and is cleared only when a new block
descriptor is written into the context (``desc_push`` with ``write_pointer``
at it). A context is consumed by ``block_done``, which moves ``done_pointer``
and changes no flag, so the two events of the gate are the flag's only
events.

The fetch state machine runs ``FETCH_IDLE`` to ``FETCH_ABOVE``,
``FETCH_SEAM`` or ``FETCH_DONE`` when a fetch starts, ``FETCH_ABOVE`` to
``FETCH_SEAM`` or ``FETCH_WAIT``, ``FETCH_SEAM`` to ``FETCH_WAIT``,
``FETCH_WAIT`` to ``FETCH_DONE`` after two cycles, and ``FETCH_DONE`` to
``FETCH_IDLE``. ``FETCH_IDLE`` is entered only from ``FETCH_DONE``, from
reset, and from the three unused state codes, which can be reached only by
scan. ``wait_count`` is cleared on each of these entries instead of in every
cycle of ``FETCH_IDLE``, so it is zero whenever ``FETCH_WAIT`` is entered and
the machine changes nothing while its gate is shut. In ``FETCH_IDLE`` the
gate opens only when a fetch starts, so the state there takes its next value
without testing the start again. ``block_room``,
``bottom_pending`` and ``seam_pending`` stay on the free clock.

The depth-order map is enabled only for the writes of a finished block and
for the reads of the entry above and of the seam entry that a block uses, as
in release 1.1 (see Depth-order map), so its chip select is unchanged.

Register port and strip queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

======================================== =======================================
registers                                gate opens when
======================================== =======================================
``cfg_rdata``                            an access starts (``access_start``)
copy holding register                    the holding register may load, and the
(``u_copy_sender.held_data``)            register file was written or reset
                                         since its last load
``quiet_count`` of each sender           the quiet period is not over
``settle_count`` of each receiver        the synchronizer has not yet settled
``write_pointer`` of the strip queue     a copy arrives (``copy_valid``)
``linebuf_pointer``                      the line buffer takes a strip
``cluster_pointer``                      the clusterer takes a strip
``free_pointer``                         an entry is freed
``strips_completed``                     ``strip_done``
======================================== =======================================

The copy's holding register loaded in every ``cfg_clk`` cycle between
handshakes. It now loads only while a flag (``held_current``) is low. The
flag is cleared by a configuration reset and at the end of every cycle in
which the register file is written (``write_enable``), and it is set by each
load of the holding register that does not coincide with a write. The register file changes only
at those two events, so at the cycle in which a request is seen the holding
register holds the same values as in release 1.1. A write that coincides
with a load leaves the flag low, and the next permitted cycle loads the new
values. The quiet period after a configuration reset and the rule that no
request is answered before the first load are unchanged. The status
sender's holding register (``has_copy`` and ``strips_completed``, read as
``STATUS``) loads as before. Its count changes with ``strip_done`` in the
core, which the register port does not receive, so it has no event to
reload on.

Cycle timing
^^^^^^^^^^^^

No gate adds a cycle. A gated register loads at the same edge as in release
1.1 whenever its value is used, and every enable is formed in the cycle
before that edge from registers (``advance``, the valid bits,
``take_pixel``, ``pixel_1``, ``pixel_2``, the fetch state, the tags) or from
the handshakes that already drove the registers' multiplexers. With
``advance`` high the assigner takes one pair and emits one record in every
cycle, and a stall still holds every stage, because every stage gate
includes ``advance``.

The depth-order loop is ``loop_register``, the selection of one of the four
``next_3`` results by it, and the selection of ``column0_3`` in pixel column
0. ``loop_register`` keeps its own gate, opened by ``loop_valid`` as in
release 1.1. ``next_3``, ``column0_3`` and ``first_column_3`` move to the
stage 3 gate, which shapes only their clock. No gate enable, selection or
other logic is added between the output of ``loop_register`` and its input,
so the loop keeps one cycle and needs no timing exception. The occlusion
unit's loop results (front history, left and bottom states) keep their gates
as in release 1.1.

Scan and test mode
^^^^^^^^^^^^^^^^^^

Every new gate is a ``clock_gate`` with its test enable on ``scan_en``, so
during scan shift every register of this section is clocked in every cycle
and its chain shifts through it, whatever the functional enable. In capture,
with ``scan_en`` low, each gate follows its enable, and a register whose
gate is shut keeps its shifted value. ``test_mode`` reaches none of the gates
and bypasses only the reset synchronizers. After scan the registers hold
shifted values, including ``held_current``, so a core and a configuration
reset must be applied before functional operation, as for every other
register.

Resets and idle
^^^^^^^^^^^^^^^

Every gated register keeps its asynchronous reset. A core reset clears the
valid bits, ``advance``, ``take_pixel``, the pointers and the tags, so every
gate of the assigner and the occlusion unit is shut until the first pair or
descriptor arrives. The first pair after a reset has ``take_pixel`` 0 and
loads the strip copy of its block. A configuration reset clears
``held_current`` with the register file, so the first load after the quiet
period takes the reset values. The holding register itself has no reset, as
before.

With an idle stream (clock running, no vectors, no luma, ``out_ready``
high) no pair, descriptor, map access, strip event or register access
occurs, and every gate of this section is shut. The registers still clocked
in these units are ``advance``, ``record_sent``, ``strip_done``, the marker
count and pointers, the east queue's ``out_valid`` and ring pointers,
``block_room``, the two pending flags, the strip queue's ``request_pending``
and ``done_count``, ``has_copy``, ``status_live``, and the handshake
controllers and synchronizers of the register port, whose status handshake
runs continuously by design.

Power
^^^^^

On the alternating-layer workload of the sign-off, the trial layout of this
change alone (run 045) draws 57.41 mW against 59.09 mW for release 1.1 (run 035). The
flip-flops and clock gates of these units draw the power below, and the
clock buffers draw 0.51 mW less, since fewer clock sinks toggle.

================== ============ ============
unit               release 1.1  this change
================== ============ ============
assigner           1.071 mW     0.606 mW
east queue         0.420 mW     0.242 mW
occlusion unit     0.448 mW     0.155 mW
register port      0.291 mW     0.133 mW
strip queue        0.090 mW     0.029 mW
================== ============ ============

Memories
--------

All eight memories are the kit's single-port macros, each behind a wrapper
that ties ``A_DLY`` to 1 and parks the BIST port.

====================== ================================ ===== ====================================
memory                 macro                            count contents
====================== ================================ ===== ====================================
reference window       RM_IHPSG13_1P_512x32_c2_bm_bist  3 per 24 line slots of 64 words
                                                        frame
vector pair memory     RM_IHPSG13_1P_256x48_c2_bm_bist  1     one entry a block, eight block rows
                                                              of 32
depth-order map        RM_IHPSG13_1P_256x16_c2_bm_bist  1     bottom-row states of the row above,
                                                              seam states of each block row
====================== ================================ ===== ====================================

Reference windows
~~~~~~~~~~~~~~~~~

Lines are numbered by a running counter that continues across strips and
frames. Line ``L`` of the counter is held in slot ``L mod 24``. Word ``c`` of
slot ``s`` has the linear index ``64s + c`` and is held in SRAM
``(64s + c) mod 3`` of its frame at address ``(64s + c) div 3``. Consecutive
words and consecutive lines rotate over the three SRAMs, so a window row and a
written line both spread evenly.

A block row reads 18 lines, from 5 above to 12 below its first line, clamped
to the strip. Line ``L`` may be written at word ``c`` once every window that
needs line ``L - 24`` at word ``c`` has been loaded into its array. Reads have
priority over writes, and writes wait in a four-word buffer for each stream.
Each strip keeps its own first line for the clamp.

Per edge-band block and frame the two arrays read 11 lines of four words at
W = 5, or of five words at W = 7: 88 to 110 words, at most 38 for one SRAM.
The fetch writes 512 words of each frame per block row, which is 8 words for
each SRAM per block when every block is edge-band. Each SRAM is therefore
busy in at most 46 of 64 cycles.

Vector pair memory
~~~~~~~~~~~~~~~~~~

Entry ``32 * (n mod 8) + b`` holds block ``b`` of the block row that is
``n``-th since the core left reset, counted across strips: the clamped own
vector (13 bits), the edge-band flag, the foreground and background vectors
(13 bits each) and the decided flag. Counting rows across strips lets the
first rows of a strip be written while the last rows of the previous strip
are still waiting for the matcher, whatever the strip's height.

Depth-order map
~~~~~~~~~~~~~~~

Entries 0 to 31 hold, for block ``b`` of the row above, the states of its
bottom pixel row, two bits for each of its eight columns. Entries 32 to 166
hold, for block row ``r`` at entry ``32 + r``, the states of column 7 of
block 27, two bits for each of its eight rows, for the next strip.

Every edge-band active block writes its entries once its last pixel has left
the loop. A block reads the entry above only when the block above is
edge-band, and block 4 reads its seam entry only when block 27 of the
previous strip's row was edge-band and the seam rule above allows it. The
first block row of a strip takes the default without reading. The seam rule
keeps block 4 away from entries that the previous strip did not write in this
run: those of a strip that was cut by a core reset, rows below a shorter
strip, and every entry after power-up.

Where the east port has stalled, the line buffer and the vector pair memory
fill up, and blocks that follow each other in processing order then run back
to back, however far apart they lie. A block's map entries are therefore read
only after every older block except the one right before it has written its
entries. The block right before it is still in the loop when the reads start,
and two cases take its results from registers instead of the map:

* a block directly below it (the same block column, the next block row) takes
  the front above of pixel row 0 from the loop's last eight results;
* block 4 of block row ``r``, following block 27 of the previous strip's block
  row ``r``, takes its seam state from the register of column-7 states.

No entry is therefore read before the block that owns it has written it, and
no unknown value from the macro's unwritten contents reaches the loop. Blocks
that are not edge-band write nothing, so a default can never overwrite a
block's entry.

SRAM timing
~~~~~~~~~~~

Each SRAM's read data is captured in a register beside its pins, with no
logic in between. The macro's clock-to-output is 6.4 to 6.6 ns at the slow
corner. After the 0.25 ns uncertainty, the 5% derate and the capture
flip-flop's setup, about 0.9 ns of the 8.333 ns period is left for the wire
and the clock skew. The 6.944 ns period of the 144 MHz grade leaves less than
nothing, so the 512 x 32 SRAMs are clocked early (section Speed grades,
subsection Plan, SRAM clock lead). The SRAM inputs need about 0.9 ns of hold at the slow
corner, which costs about two delay cells on each input.

Clocks
------

============== ============= =========== =========================================
clock          port          period      domain
============== ============= =========== =========================================
core           ``clk``       8.333 ns    everything but the register file
                             or 6.944 ns
                             by grade
configuration  ``cfg_clk``   20 ns       register port and register file,
                                         asynchronous to ``clk``
scan shift     both ports    40 ns       every scan chain, in mode ``shift``
============== ============= =========== =========================================

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
their test enable on ``scan_en``.

The tree of ``clk`` starts from a ``buf_8`` root at the centre of the logic
band, behind a ``buf_8`` at the ``clk`` pin, and clusters at most eight sinks
on a leaf (the kit's fanout limit). ``cfg_clk`` also has a ``buf_8`` at its
pin (section Speed grades, subsection Plan, Clock pins).
The tree builder is given 0.15 ns for the skew that it builds, which leaves
out the clock gates' own early arrival; over all registers the sign-off
reads about 0.18 ns (run 088), and what binds is its window for the port
registers and the hold and setup slack at every corner. The leaves of both
trees are sized for a slew of 0.2 ns at the registers at the slow corner, as
the tree builder times it (0.15 ns until release 1.4; section Speed grades,
subsection Plan, Clock tree). The tree builder's own aim, 84 ps, made the
tree's power depend on the draw of placement: one netlist and configuration,
with the placement density moved by a thousandth, drew 7.00 to 8.24 mW, with
505 to 949 ``buf_8`` at the leaves (runs 088 and 091), and release 1.3's 0.84
mW rise over 1.2 was such a draw. At 0.15 ns three placements drew 5.68 to
5.97 mW and release 1.3's own netlist 5.90 mW, with the flip-flops' power
unchanged, and the clock slew at the typical corner stays well inside the
sign-off's 150 ps (89.5 ps, run 088).

Speed grades
------------

One layout serves a 120 Hz panel and a 144 Hz panel. A panel that doubles its
source shows as many interpolated frames a second as the source has: 60 at
120 Hz and 72 at 144 Hz. The boundary detector caps the edge band at 90% of
an interpolated 1080p stream, so the block takes at most

* 1920 x 1080 x 60 x 0.9 = 112.0 Mpixel/s at 120 Hz, and
* 1920 x 1080 x 72 x 0.9 = 134.4 Mpixel/s at 144 Hz.

At one edge-band pixel a cycle, which the block sustains with no stall
(section Cycle budgets of the changed units), the grades are 120 MHz
(8.333 ns) and 144 MHz (6.944 ns), each 7% above its rate. The function,
the memories, the window width, the outline and the pins are the same in
both, and so is every latency: the 144 MHz grade changes no register stage.

============ ========== ================= ============================== =======================
grade        period     constraints       sign-off configuration         power on the workload
============ ========== ================= ============================== =======================
120 MHz      8.333 ns   ``func-120.sdc``  ``signoff/lva.toml``           at most 50 mW
144 MHz      6.944 ns   ``func-144.sdc``  ``signoff/lva-144.toml``       at most 56 mW
============ ========== ================= ============================== =======================

Both functional constraint files set the grade and source
``constraints/lva.sdc``, which takes the period from the grade; the port
budgets, the reset bounds and the crossing bound follow from the period, and
nothing else differs. Scan shift (``constraints/shift.sdc``) runs at 40 ns in
both grades, and ``cfg_clk`` keeps 20 ns. The layout is closed at 144 MHz
(``constraints/flow.sdc``) and signed off at both grades.

The power budget of the 144 MHz grade follows from energy. The 120 MHz
budget of 50 mW is 0.417 nJ a pixel, and release 1.4 drew 0.375 nJ a pixel
(44.99 mW, run 098). At 144 MHz, 56 mW is 0.389 nJ a pixel: 1.4's energy and
3.7% for the upsizing that the shorter period needs. The same layout stays
within 46.8 mW at 120 MHz.

Trial at 144 MHz
~~~~~~~~~~~~~~~~

Release 1.4's flow and netlist were taken through global route with the
constraints at 6.944 ns (run 111). Every setup endpoint was timed at the
slow corner with the wires of the global route and sorted into classes
(``flow/report_classes.tcl``):

====================================== ========= ======= ========= ========= =====================
class                                  endpoints failing TNS (ns)  worst     note
                                                                   (ns)
====================================== ========= ======= ========= ========= =====================
SRAM access                            591       192     -58.936   -0.461    read data of the six
                                                                             512 x 32 SRAMs
register to register, read scheduler   1,586     0       0         +0.551    26 stages
ports                                  276       0       0         +0.561    ``out_ready`` into
                                                                             the east queue's gate
clock gate enables                     192       0       0         +0.577    read scheduler
register to register, matcher          6,996     0       0         +0.666
register to register, assigner         378       0       0         +0.801
depth-order loop                       4         0       0         +4.505    one cycle
asynchronous resets (recovery)         7,620     0       0         +3.730
====================================== ========= ======= ========= ========= =====================

Every failing endpoint takes the read data of a 512 x 32 SRAM, with no logic
in between. Every other class met the release's repair margin of 0.6 ns,
within 0.05 ns: the repairs of 1.4 reached the 144 MHz period everywhere
else. The miss is the macro's own access time and not logic depth, so no
register stage is added.

Plan
~~~~

Each fix goes at the cause that the trial shows, or at an item of the
release:

SRAM clock lead
  The 512 x 32 SRAMs give their read data 6.38 to 6.55 ns after the clock at
  the slow corner, 6.70 to 6.88 ns with the 5% derate, so the register beside
  the pins needs the SRAM's clock well before its own. The tree of ``clk`` is
  built balanced, and then the six clock pins are taken off their leaves and
  given a small tree of their own from the buffer at the ``clk`` pin, ahead
  of the root buffer: for each macro a ``sg13g2_buf_16`` beside the pin
  buffer and a second one halfway to the macro, which cuts the long wire in
  two (``flow/sram_clock_tap.tcl``, before the tree's repair). The stage
  fails if a pin leads its old leaf by less than 0.6 ns at the slow corner
  (``LVA_SRAM_CLOCK_LEAD_MIN`` in ``flow/config.mk``); the read paths kept
  about the lead less 0.27 ns after the tree's repair (run 113). The SRAMs'
  inputs had 4.65 to 5.07 ns of setup slack in the trial and lose the lead
  from it; their hold gains it, by about half the lead at the fast corner,
  where the tree is about half as slow. The read data reaches its registers
  at least 2 ns after the fast corner's clock, so the hold there is not at
  risk. The 256 x 48 and 256 x 16 SRAMs read in less time and met by +0.60
  and +0.96 ns; they keep no lead.

  A lead built as skew by the tree builder (a clock latency on the pins,
  ``-latency_as_skew``) gave -0.026 ns of worst setup at 0.6 ns and +0.177 ns
  at 0.8 ns on the trial's placement (run 111), and +0.294 ns on the routed
  layout at 0.9 ns (run 112). The builder made the registers' clock late
  rather than the SRAMs' early, and the tree drew 9.11 mW at 144 MHz. Taps
  from the root buffer's net, with a buffer beside each macro or beside the
  root, led by 0.38 to 0.56 ns only, since the root slowed under their load;
  the SRAMs' own tree from the pin buffer leaves the registers' tree as
  built (run 113).

Clock tree
  Release 1.4's leaf slew aim of 0.15 ns at the slow corner built a tree of
  buffers alone on the 1.5 placement, which drew 7.97 mW at 144 MHz with the
  taps (run 113). An aim of 0.2 ns cut its estimate by 15%, with 177 ps at
  the slowest register at the slow corner; the sign-off bars 150 ps at the
  typical corner, where the same tree is about a third faster. A tree of
  inverters alone (``-buf_list``) gave 636 ps of skew and 390 ps of slew and
  was not taken.

Repair aim
  The repairs aim at +0.15 ns at 144 MHz, with 0.05 ns for the difference
  between the flow's timing and the sign-off's (``SETUP_SLACK_MARGIN`` 0.2
  in place of 0.6). At 120 MHz the same paths gain at least 35% of the
  1.389 ns longer period, the east budget's share, so the layout keeps at
  least 0.64 ns there, above the grade's 0.55 ns. This holds for the paths
  of ``clk``; those of ``cfg_clk`` keep their 20 ns and gain nothing, and
  had 4 ns and more in the trial. A smaller margin buys
  fewer upsized cells, and the power budget has 2 mW over 1.4's energy.

Maximum transition
  ``constraints/lva.sdc`` sets a maximum transition of 0.6 ns on every net
  at every corner. Release 1.4 left 1,999 pins above 0.6 ns at the slow
  corner, the largest 1.38 ns, within the Liberty's 2.5 ns; release 1.5
  leaves none (``make slew-count``, run 113). At 144 MHz, 0.6 ns is 8.6% of the
  period, under the usual tenth. A slower edge makes the cell that it drives
  slow and steep in its delay table (the kit's tables have no point between
  0.64 and 1.26 ns), so a small change of load moves the path much. The
  slow edges also draw short-circuit current, and run 090 showed one
  at 1.6 ns left by the repairs at +0.06 ns of slack. The clock trees are
  built for 0.15 ns and meet the limit by far.

Clock pins
  In 1.4, ``clk`` drives about 640 um of wire to the root buffer, and its
  pin's capacitance in the timing views was 82 fF; ``cfg_clk``'s was 40 fF.
  Each clock pin gets a ``sg13g2_buf_8`` (8.0 fF at its input) in the core
  row nearest it, placed and cut out of the pin gap's blockage as the
  output drivers are (section Port drivers), and kept from the tree builder
  and the repairs. The root buffer of ``clk`` follows it. The pin's
  capacitance in the views must be at most 30 fF.

Scan output drivers
  Release 1.4 sized three scan output drivers ``buf_8``. The rule (section
  Port drivers) takes the smallest buffer whose transition at the port is
  within 0.10 ns, but it was applied before the repairs had buffered the
  long net into the driver, so the estimate of those three met no size and
  the largest was kept. The driver's input is now taken at the constraints'
  maximum transition, the most that the repairs leave on that net.

No register transfer level change
  The trial shows no miss from logic depth, so the RTL of release 1.3.1
  stays, bit for bit, with every latency. The depth-order loop stays one
  cycle with no exception (+4.505 ns at 144 MHz in the trial).

Synthesis
  Synthesis reads the flow's constraints, now at 144 MHz, and the netlist
  may map differently; ``synth_cells`` must stay at most 34,100.

Test
----

The modes are ``func`` and ``shift``. Every flip-flop is a scan flip-flop.
Chains 0 to 6 are on ``clk`` and balanced, and chain 7 is on ``cfg_clk``, so
no chain changes clock. No chain ends on a synchronizer's first stage.

Runs of the layer mode
~~~~~~~~~~~~~~~~~~~~~~

The main testbench chains the 16 cases of ``tests/mode_cases`` onto four of
its runs, so a failing case would hide the later cases of its chain. Each
case therefore also runs alone from a reset (``lva_tb`` with
``+test=NAME +cases=tests/mode_cases``), in two further benches of the
sign-off with eight runs each, and ``make mode-cases`` runs all 16 on the RTL
and on a netlist (``MODE_NETLIST``, the final netlist unless given).

``copy_window_tb`` writes ``LAYER_MODE`` around the copy window of a strip
(interface, section Where requests meet). Each strip is given a mode with
its registers. At each strip boundary the last luma word of the strip before
is held back, and ``HYSTERESIS`` is written again with the same hysteresis
and the other mode of the strip's pair. An offset in core cycles between the
write's request and the release of that word moves the write across the
window, from before it opens to after it closes. The pairs are 0 and 1 or 2
and 3, and neighbouring strips take pairs that share no mode, so a strip
that changes mode part way, or takes the next strip's mode, matches neither
of its own. The window runs from the clock edge of the later of the two last
luma transfers to that of the strip's first input transfer, and a write takes
effect at the end of its acknowledge cycle.

A strip passes when all its records match one mode of its pair. That must be
the new mode if the write was acknowledged before the window opened, and the
old mode if the acknowledge cycle began after the window closed. A write
inside the window may give either. A run fails unless writes fell in each
third of the window (early, middle, late). The records of each mode come from
the model's cases on the same inputs, the plain case for mode 0 and its mode
cases for modes 1 to 3, and the bench holds the four to the same inputs and
registers before it starts. ``cfg_clk`` keeps its 20 ns period, as in the
main testbench, and the offsets move the phase of the write against the core
clock. The offsets of every case place at least two writes before the
window, so a copy that takes a write late fails each case (runs 104 and 108).
``make copy-window`` runs the four runs of the sign-off on the RTL and on a
netlist (``COPY_WINDOW_NETLIST``).

Floorplan
---------

The outline is a 1.6 to 1 rectangle, wide side horizontal, with the core
20 um inside the die, sized for 53% starting utilization (standard cells and
macros over the core) from the scan netlist at the chosen W.

========================= ================================================= ============
row                       macros, west to east                              orientation
========================= ================================================= ============
north, on the core edge   prev 0, prev 1, channel, next 0, next 1           R0, pins south
south, on the core edge   vector pair memory, prev 2, pin gap, next 2,      MX, pins north
                          depth-order map
========================= ================================================= ============

The luma pins sit on the north edge over the channel between prev 1 and
next 0, because signals cannot cross an SRAM on Metal1 to Metal4 and Metal5
runs east to west. The clock, reset, register and scan pins sit in the gap of
the south row. The west group of that row (596.48 + 416.64 = 1013 um) is wider
than the east group (416.64 + 236.8 = 653 um), so the gap lies about 180 um
east of the core's centre, and the clock runs from its pin to a root buffer at
the centre of the logic band. Vector pins are on the west edge between the
rows, and output pins on the east edge.

Release 1.4 keeps the chip-facing abstract of release 1.3, so the pins are
no longer placed by the pin placer. Every signal pin takes the layer, place
and shape that it has in release 1.3's final DEF, from ``flow/pins-1.3.tsv``,
which ``scripts/pin_table.py`` writes from that DEF (``make pin-table`` after
``make base``). ``make pin-check`` compares the placed pins with the table,
and the sign-off's frozen check compares the ports, pins, pin order, outline
and the layers TopMetal1 to TopMetal2 with the rebuilt 1.3 base.

The logic fills the band between the rows. No region or bound is set: the
placer places the units from the netlist, and ``doc/units.png`` shows where
it put them, with the standard cells coloured by unit (``make unit-image`` on
the placed DEF). Cells that lost their unit's name in synthesis are counted
with the unit whose registers they feed.

.. image:: units.png

The clusterer lies in the west, next to the vector pins and the vector pair
memory. The matcher takes the middle of the band under the reference-window
row, with its previous-frame window arrays west of the centre and its
next-frame arrays east of it. The sample registers and the two SAD pipelines
lie between the two groups of arrays and south of them, about 250 um east of
the core's centre. The line buffer keeps the read and write registers of
each reference SRAM beside its pins, its read scheduler in the west of the
band, and each luma writer under the north row beside the SRAMs of its
frame, because a writer drives three SRAMs over about 130 nets and receives
only 34 from the pins. The luma pins therefore reach the writers over about
0.8 mm (run 035).

The occlusion unit and the assigner share the south edge of the band. The
depth-order loop and the map side of the occlusion unit lie in the east,
next to the depth-order map. The context registers that hold each block's
two vectors lie beside prev 2, close to the clusterer that fills them. The
east queue's head registers, which drive the east outputs, stand at the ends
of the rows next to their pins (subsection Port drivers), so the vector
crosses the block inside the queue's input path, which keeps about 1.9 ns of
slack (run 032). The register port and the reset synchronizers sit in the
south gap beside their pins.

The long connections cost no timing. After routing, the east outputs keep
1.795 ns of setup slack at the slow corner, the path from the loop result
across the block to the east queue's head registers 2.345 ns, and the ready
outputs at least 3.08 ns (run 098). The block's worst path is the east
ready input into the enable of the east queue's ring gates, at +0.705 ns,
because the east budget leaves 35% of the period to the block; a weak gate
on a long net from that input needed the repairs' setup margin and the
setup repair of the routed ECO (runs 090 and 097).

The power grid uses Metal1 rails, Metal5 stripes running east to west (also
across the SRAMs, whose supply pins are upright on Metal4) and TopMetal1
stripes running north to south, with the block's supply pins on TopMetal1.
TopMetal2 is left to the chip. Static drop must stay within 3% of the supply
on each rail.

Port drivers
~~~~~~~~~~~~

Every output port is driven by a buffer of its own that is placed at its pin
and held from the timing repairs, so that the transition at the port is set
by that buffer and the constraints' port load of 10 fF. The transition must
be at most 0.15 ns at every output at the slow corner, on the routed layout
with extracted parasitics, and the driver must stand within 75 um of its pin
(centres, x plus y), which covers the east drivers beside their row-end
registers. ``make port-report`` reads every output and fails when one
exceeds either bar or cannot be measured.

The east outputs leave from the east queue's head registers.
``flow/port_registers.tcl`` fixes each of them at the end of the row nearest
its pin before global placement, and ``flow/port_drivers.tcl`` then places
the driver beside it on the pin side and chooses the buffer with the
earliest arrival at the port, because the east budget leaves only 35% of the
period to the block. The other outputs leave from registers that stay where
the placer puts them, up to 1.6 mm from their pins. Their drivers are fixed
in the core row nearest the pin after global placement, and each is the
smallest buffer whose estimated transition at the port is within 0.10 ns,
which leaves a third of the bar to the routed wire, with the driver's input
taken at the constraints' maximum transition of 0.6 ns. Every port gets its
buffer before global placement (``flow/pre_global_place.tcl``), and the
output buffers are kept from the placement's repairs. The repairs then buffer
the long net from the register to the driver.

The drivers of the ready outputs stand in the top row of the north channel
and on the west edge of the core. The 25 south outputs (``cfg_ack``,
``cfg_rdata``, ``scan_out``) leave through the pin gap, whose lower
90.72 um is blocked (section Spare cells and metal-only changes, subsection
Places). Their drivers stand in the two lowest rows of the gap, and each is
cut out of the blockage by its own outline. The detailed placer rejects a
fixed cell under a hard blockage, and a driver at the blockage's top edge
would leave about 113 um of wire to its pin. The cut-outs keep the wire
short and leave no room for any other cell.

========================= ===== =================== ========= ========== =========== ===========
outputs                   ports driver              driver to transition setup slack setup slack
                                                    pin (um)  (ns)       at 144 MHz  at 120 MHz
                                                                         (ns)        (ns)
========================= ===== =================== ========= ========== =========== ===========
east (``out_*``)          37    ``sg13g2_buf_2``    70.8      0.090      1.303       1.789
ready (``*_ready``)       3     ``sg13g2_buf_2``    22.1      0.064      2.238       3.002
register port (``cfg_*``) 17    ``sg13g2_buf_2``    27.3      0.063      9.038       9.038
scan (``scan_out*``)      8     ``sg13g2_buf_2``    33.6      0.071      1.410       2.104
========================= ===== =================== ========= ========== =========== ===========

The table gives the largest distance and transition and the smallest slack
of each group, from ``make port-report`` at each grade on the routed layout
of run 113 (``GRADE=144`` and ``GRADE=120``). Release 1.4 (run 089) had
three scan output drivers ``sg13g2_buf_8`` (section Speed grades,
subsection Plan, Scan output drivers).

Size
----

The macros take 6 x 416.64 x 191.34 + 596.48 x 118.78 + 236.8 x 118.78 =
577,296 um2. W is chosen first, as the value whose synthesized cell count lies
nearest 31,000, and the core is then sized from the scan netlist at that W.

=== ============ ==========
W   cells        registers
=== ============ ==========
3   37,586       7,600
5   45,189       8,422
7   52,806       9,270
=== ============ ==========

These are the counts of the first synthesis of the integrated design. W is
therefore 3. The RTL was later pipelined for timing, and release 1.0
synthesized to 40,603 cells with 8,359 registers, 31% over the planned size
of about 31,000, because the window arrays selected their taps with
multiplexers and several units built their arithmetic once for each use.

Release 1.1 recovers that area without changing the function (run 033): the
band rows turn as the block advances, the matcher has one stage less, and
the read scheduler, the clusterer, the occlusion unit, the assigner, the SAD
trees and the luma writers share or drop what they built twice (sections
Window arrays to Luma write buffers above). The same RTL gives:

=== ============ ========== =============
W   cells        registers  release 1.0
=== ============ ========== =============
3   33,395       7,694      40,603
5   39,515       8,522      48,290
7   44,622       9,375      55,234
=== ============ ========== =============

W = 3 still lies nearest 31,000 and stays, since the test cases are at
W = 3. Its 33,387 standard cells are within 10% of the planned size, which
the sign-off limits take as 31,000 cells.

With every register counted as a scan flip-flop the standard cells take
729,926 um2. Standard cells and macros together are 1,307,222 um2, so 53%
starting utilization asks for a core of 2,466,457 um2. At 1.6 to 1 for the
die and with the core about 20 um inside it (rounded down to whole rows of
3.78 um and sites of 0.48 um, ``scripts/outline.py``) this gives:

================ ======================= =================
item             size (um)               area (um2)
================ ======================= =================
die              2038.40 x 1274.96       2,598,878
core             1998.24 x 1232.28       2,462,391
================ ======================= =================

The die is 7% smaller than that of release 1.0 (2112.32 x 1320.32 um). The
floorplan takes these die and core figures as fixed numbers
(``flow/outline.mk``), so a change of the netlist or of synthesis cannot move
the outline, and the floorplan check holds the placed design's die and core
to them. The 53% target, within 0.5 percentage points (about 12,000 um2 of
standard cells), applies where the outline is derived: ``scripts/outline.py``
refuses an outline that the rounding to whole sites and rows leaves outside
that window. The RTL at freeze measures 53.09%. In the fixed outline each
build measures the starting utilization of its synthesized netlist in the
core, counted as above, and the floorplan check reports it without a limit.
The floorplan stage then removes the synthesis buffers, so its own DEF
reads a little less.

The RTL is frozen at commit 86c08a8, with W = 3, and the outline above is
fixed with it. A later RTL change needs a reason from a report, a review or a
failing test.

Release 1.2 keeps this outline, which the chip's floorplan holds. Its RTL,
frozen at commit 7faeeee, synthesizes to 31,813 standard cells with 7,666
registers at W = 3 and measures 52.60% in the fixed core. Its clock gating
(section Power) kept some hold selects that the gates had made redundant,
partly to hold the starting utilization near 53%, which the floorplan check
then also applied in the fixed outline. Release 1.3 removes those selects,
because a routed trial without them (run 065) draws 46.79 mW on the
workload and 3.83 mW idle, against 46.62 and 3.67 mW for release 1.2 (run
053), which is within the 0.4 mW that a single routed trial resolves, and
the netlist is then the smaller one. Its RTL synthesizes to 31,220 standard
cells with 7,666 registers and measures 52.38% in the same core. The spare
cells of section Spare cells and metal-only changes are placed after that
measurement. The 19,900 um2 of the release 1.4 mix add 0.81% of the core
area (1.3 added 18,870 um2, 0.77%).

The logic band between the macro rows is 1232.28 - 191.34 - 191.34 = 849.6
um high where the 512x32 macros stand, 45 um less than in release 1.0. Both
rows hold 1,666.56 um of macros, so the north channel and the south pin gap
are each 311.5 um wide between the macros' edges once the 10 um gaps between
neighbours are taken off, and the gap's centre lies about 180 um east of the
core's centre. The channel carries the 68 luma pins and the gap the 61
clock, reset, register and scan pins, each group on its edge's vertical
tracks, so both keep several times the width their pins need. The macros'
keep-outs stay at 10 um to the side and 20 um toward the band: the macros,
their pins and the nets that reach them are those of release 1.0, and the
band lost only 5% of its height. Global routing of the frozen netlist in
this outline has no overflow (run 034).

Spare cells and metal-only changes
----------------------------------

The layout carries unused cells so that a late logic fix can be made in the
metal layers alone. They stand in 50 clusters on a regular grid over the
logic band, each cluster holding 15 spare cells and the 7 tie cells that
hold their inputs, and the two clusters nearest the register port and the
strip queue three more flip-flops and one more tie cell. Every input of a spare cell is tied to a
supply through a tie cell of its own cluster and every output is left open,
so the spares take no part in the function until a change connects them.
The plan is written in ``flow/spares.cfg`` with the reason for its mix, and
``scripts/spare_plan.py`` reads it for both of its users:
``flow/spares.tcl`` places it after global placement as the first step of
the resize stage, which saves the result as ``3_3_spares.odb``, and ``make
spare-check`` holds a placed or routed DEF to the plan and to the rules of
this section.

Mix
~~~

A fix found late is most likely in control logic, so the mix follows the
synthesized control units of release 1.2: the assigner with its east queue,
the occlusion unit, the read scheduler, the clusterer and the register
port. The clusterer is counted whole, because its control is not a module
of its own. At the RTL of release 1.2 these modules hold 12,261 cells
(``make unit-counts``), in these families:

=================================== ======= ======
family                              cells   share
=================================== ======= ======
dfrbpq (registers)                  2,765   22.6%
a22oi                               1,967   16.0%
inv                                 1,254   10.2%
o21ai                               1,012   8.3%
nand2                               958     7.8%
nor2                                711     5.8%
xnor2                               560     4.6%
a21oi                               536     4.4%
buf                                 428     3.5%
xor2                                388     3.2%
a221oi                              228     1.9%
nor2b                               215     1.8%
nand2b                              201     1.6%
nand4                               170     1.4%
a21o                                156     1.3%
and2                                141     1.2%
slgcp (clock gates)                 133     1.1%
or2                                 118     1.0%
others, each below 1%               320     2.6%
=================================== ======= ======

The registers become ``sg13g2_sdfrbpq_1`` at the scan swap. Every cluster
contains:

==================== ===== ===================================================
cell                 count use
==================== ===== ===================================================
``sg13g2_sdfrbpq_1`` 3     registers, about a fifth of the cells
``sg13g2_a22oi_1``   2     the most common gate after the registers
``sg13g2_inv_1``     1     inversions, and an xnor together with the xor2
``sg13g2_inv_4``     1     an inversion that drives a long wire
``sg13g2_o21ai_1``   1     the common AOI and OAI gates
``sg13g2_a21oi_1``   1
``sg13g2_nand2_1``   1     the common two-input gates
``sg13g2_nor2_1``    1
``sg13g2_xor2_1``    1     compares
``sg13g2_buf_4``     1     a long new wire, or a net of several loads
``sg13g2_slgcp_1``   1     a clock gate for a new register group
``sg13g2_mux2_1``    1     a select in one cell
``sg13g2_tiehi``     1     drives the three ``RESET_B`` pins
``sg13g2_tielo``     6     drive every other input, at most 8 pins each
==================== ===== ===================================================

Synthesis builds its selects from a22oi and o21ai gates and maps no mux2 in
these units, but a metal change needs a select that fits in one cell. Eight
pins is the kit's fanout limit for a tie cell, and the cluster's other 41
inputs need six tie-low cells.

Clusters c5_r0 and c6_r0, nearest the register port and the strip queue,
hold three more ``sg13g2_sdfrbpq_1`` and one more ``sg13g2_tielo``. The
three flip-flops add 12 tie-low inputs. The new tie-low takes 8 of them and
the six common tie-lows, which use 41 of their 48 pins, take the other 4, so
the seven tie-lows drive 53 pins. Their six ``RESET_B`` pins share the one
tie-high cell. ``make spare-check`` holds every tie net to at most 8 pins.

Release 1.4 takes this mix from what the layer mode of release 1.3.1
needed, since 1.4 builds that mode as ordinary logic and has the spares back.
1.3 held three flip-flops, a ``buf_1`` and two ``inv_1`` in every cluster.
The 1.3.1 patch used every flip-flop of c5_r0, c6_r0 and c7_r0 for the
register file, the copy and the strip queue, and put the last bit of the
strip queue in c6_r1, about 190 um from the logic that it joins.

The layout is placed anew in every build, so the names c5_r0 and c6_r0 hold
only while the register port and the strip queue stay near them. The
``serves`` line of ``flow/spares.cfg`` names the units that the extra cells
are for (``u_regport`` and ``u_strips``). For each of them ``make
spare-check`` counts the registers by nearest cluster, and it fails when the
clusters with extra cells are the nearest of no more than half of the
unit's registers. The plan is then moved to the clusters that the count
names. The counts of release 1.4 come from the first full run of 1.4 (run
093).
The patch also drove two nets with cells of drive strength 1 over more than
500 um: the far branch of the layer selection, with an ``inv_1`` and two
``buf_1`` repeaters about 200 um apart, which left the block's worst setup
slack at +0.493 ns where 1.3 kept more than 2 ns, and the strip entry
select to ``layer_mode_3``, 603 um from its ``inv_1``. A cell of drive
strength 4 can carry such a net with fewer repeaters and faster edges. No
patch on release 1.4 has yet measured a net of that length.

The cells of a cluster are abutted in three core rows, 11.34 um high and
36.48 um wide (the third row), and the cluster is centred on its grid point
within one site. The extra cells of c5_r0 and c6_r0 stand at the east end
of each row, so those two clusters are 55.20 um wide:

======= =====================================================================
row     cells, west to east
======= =====================================================================
first   sdfrbpq, slgcp, buf_4, tiehi, 2 tielo; in c5_r0 and c6_r0 also
        sdfrbpq
second  sdfrbpq, mux2, xor2, a22oi, 2 tielo; in c5_r0 and c6_r0 also
        sdfrbpq
third   sdfrbpq, a22oi, o21ai, a21oi, nand2, nor2, inv_4, inv_1, 2 tielo;
        in c5_r0 and c6_r0 also sdfrbpq, tielo
======= =====================================================================

The instances are named ``spare_c<column>_r<row>_<n>``, where ``n`` counts
1 to 22 through the cells that every cluster holds, in the order of this
table, so that a number names the same cell type in every cluster, and 23
to 26 through the extra cells of c5_r0 and c6_r0 in the same order. Each tie
net is named after its tie cell, ``<tie cell>_tie``. The cells are placed firm,
which the DEF writes as ``FIXED``, so that no later stage moves them. Every
spare except the flip-flops and the clock gate is dont-touch, and so are the
tie nets. The flip-flops are left free because a dont-touch flip-flop stops
the clock tree builder. They start and end no clocked path, so no repair
touches them.

Amount
~~~~~~

The 50 clusters hold 1,108 cells, 756 spare cells and 352 tie cells, with
19,900 um2 of cell area. Release 1.3 held 1,100 cells, 750 spare cells and
350 tie cells with 18,870 um2. A later mix must hold at least as many spare
cells in total and as many tie cells as its inputs need, but not as many of
each type: 1.4 holds 50 ``inv_1`` where 1.3 held 100, and no ``buf_1``. The
spare and tie cells must take at least 1% of the area of the other standard
cells, counted without fill cells: 2.49% in release 1.4 (run 098).

The spares are added after global placement, so the starting utilization,
which is measured on the synthesized netlist (section Size), does not count
them. They take 0.81% of the core area.

Places
~~~~~~

The grid has 10 columns and 5 rows. Column ``k`` is centred 100 + 200k um
from the core's left edge, that is at x = 120.16 to 1920.16 um. Grid row
``j`` starts at core row 56 + 48j:

========= ========== ============ ============
grid row  core rows  bottom (um)  centre (um)
========= ========== ============ ============
0         56 to 58   234.36       240.03
1         104 to 106 415.80       421.47
2         152 to 154 597.24       602.91
3         200 to 202 778.68       784.35
4         248 to 250 960.12       965.79
========= ========== ============ ============

The first grid row starts just above the keep-outs of the south macros,
which end at 234.02 um, and the last ends at 971.46 um, 70.72 um below the
north keep-outs, which start at 1042.18 um. The band's top rows hold the
buffers of the luma inputs with their hold buffers and antenna diodes, and
with the last grid row at the band's top edge (core rows 264 to 266, run
063) one luma input net kept an antenna violation after global routing. No
cluster may stand in a macro's
keep-out (10 um to the sides, 20 um toward the band), in the north channel
between prev 1 and next 0 or in the south pin gap between prev 2 and
next 2.

Every register of the control units must lie within 150 um of a cluster
centre, measured from the register's centre to the grid point at the middle
of the cluster's three rows. The units are those of the mix, listed in
``flow/spares.cfg``. Inside the grid no point is farther than half a pitch
each way from a centre, sqrt(100^2 + 90.72^2) = 135.0 um, and the band's
top edge is 76.39 um above the last row's centres. The farthest register of
each unit is printed by ``make spare-check``, here for release 1.4 (run 098):

========================= ========== =====================
unit                      registers  farthest from a
                                     cluster centre (um)
========================= ========== =====================
``u_assigner``            343        133.8
``u_occlusion``           392        128.6
``u_regport``             204        127.1
``u_strips``              109        127.7
``u_clusterer``           1,036      132.1
``u_linebuf.u_scheduler`` 798        129.6
========================= ========== =====================

The control units also fill the south pin gap, which lies below the first
grid row. In the placed design of release 1.2 (run 053), 699 cells stood in
the gap below the band's edge, with registers down to y = 79.38 um, and
the register port's ``cfg_ack`` register was 167.8 um from the nearest grid
point. ``flow/macros.tcl`` therefore blocks placement in the lower 90.72 um
(24 rows) of the gap between the keep-outs of prev 2 and next 2, from x =
1053.04 to 1344.56 um and y = 22.68 to 113.40 um, and leaves that part to
the wires of the pins and to the drivers of the south outputs, which are cut
out of the blockage (section Floorplan, subsection Port drivers). In run 064
(release 1.2), 341 cells stood in the gap above the blockage, 85 of them
registers of the control units, and the farthest of these was 119.9 um from
the cluster at x = 1120.16 um in the first grid row.

The 135.0 um bound holds only inside the grid. The open part of the gap,
from y = 113.40 um up to the keep-outs, lies below the first grid row's
centres at y = 240.03 um, and the point (1220.16, 113.40) is sqrt(100^2 +
126.63^2) = 161.4 um from both nearest centres. A register of a control unit
placed in x = 1200.6 to 1239.7 um and y = 113.40 to 128.2 um therefore breaks
the 150 um rule. The drivers of the south outputs at the bottom of the gap
pull the register port's output registers toward that area. ``make
spare-check`` prints the number of control unit registers in the gap and
the farthest of them, and the reach rule fails the layout if one lies past
150 um. The flow has no automatic remedy. The fix is a placement blockage
over that patch, added to the gap's blockage in the floorplan, since no
cluster may stand in the gap.

The grid follows the placement of the units (section Floorplan and
``doc/units.png``). The control units lie in the south half of the band
around the pin gap (register port, strip queue, read scheduler, occlusion
unit), toward the east (assigner, east queue, occlusion unit) and in the
west half (clusterer). In run 064, 2,539 of their 2,765 registers are
nearest to a cluster of the first two grid rows and 226 to one of the
third. These are figures of release 1.2. In release 1.4 (run 098) 141
registers of the control units stand in the gap above the blockage, the
farthest 127.1 um from a cluster centre, and the register port's 204
registers are all nearest c5_r0 or c6_r0, as are 82 of the strip queue's
109. The upper rows serve the matcher and the line buffer, and keep the
grid regular so that a fix can be made anywhere in the band.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flops are never clocked:

=========== =============== ==================================================
pin         connection      effect
=========== =============== ==================================================
``CLK``     tie low         no clock edge, and no sink of the clock tree
``D``       tie low
``SCD``     tie low         in no scan chain
``SCE``     tie low
``RESET_B`` tie high        not held in reset
``Q``       open
=========== =============== ==================================================

The clock tree builder finds no clock on their clock pins and adds no sink
for them. The scan chains are stitched after the first global placement,
before the spares exist, so no chain contains a spare flip-flop, and the
scan shift simulation through every chain is unchanged. The floorplan and
scan check counts the spare flip-flops apart: it requires every other scan
flip-flop to be in a chain and every spare flip-flop to have ``SCD`` and
``SCE`` on a tie net, and it prints their number. To the equivalence check
they are registers with constant inputs and no loads, which drive no output
of the block, so no compare point depends on them.

A metal change that uses a spare flip-flop connects ``CLK`` to the gated
clock of the register group that the new bit joins, a leaf net of the clock
tree behind that group's gate, or to ``GCLK`` of the cluster's clock gate,
whose ``CLK`` then goes to such a leaf. Either way the leaf takes one more
sink, and a leaf that carries 8 sinks has no room for it. ``make
spare-check`` writes, for every cluster and every clock group (the clock
gate or clock port at the head of a tree) that has a leaf with a register
within 150 um of the cluster's centre, the number of those leaves and how
many of them carry fewer than 8 sinks, to a table beside the DEF
(``lva.spare_leaves.tsv`` for the final DEF). A DEF placed before the clock
tree has no leaves, so the continuous integration's check of the placed DEF
leaves this part out. It prints the groups of ``u_regport`` and ``u_strips`` at c5_r0 and
c6_r0, and it fails when one of these clusters reaches no leaf with a free
sink in a group of one of those units. A group without a free leaf near
the cluster can only take a new register through a leaf of its own that
is farther away. ``RESET_B`` goes to a net of the
reset of its domain where the register has a reset, and stays on the tie
high net where it has none. The flip-flop is stitched into a scan chain of
its clock domain by metal: ``SCD`` takes the output of a chain flip-flop
near it, the scan input of that flip-flop's successor moves onto the new
flip-flop's ``Q``, and ``SCE`` joins that chain's scan enable net. The chain
grows by one and keeps its order otherwise, and the scan check and the scan
shift simulation then hold the chain to its new length, which grows by one
for each new flip-flop in it. A change that clocks a new flip-flop from a
spare clock gate moves the gate's ``SCE`` from its tie onto the scan enable
net of the chain, as every other gate has it, so that the flip-flop shifts;
release 1.3.1 uses no spare clock gate. A new flip-flop
that cannot be stitched so is listed with the scan coverage that it loses:
the scan test can neither load nor observe it, and the faults of the
register, of the logic that feeds only it and of the logic that only it
controls are left out.

Changes the mix supports
~~~~~~~~~~~~~~~~~~~~~~~~

A cluster can make these changes near its place:

* a new register bit with its next-state logic, up to three bits in one
  cluster and six in c5_r0 or c6_r0, with a new clock gate where the bits
  load together
* a changed compare of one or two bits (xor2, with the inverter for an
  xnor and nand2 or nor2 to join the bits)
* a changed select (mux2, or a22oi for a select with an inverted output)
* an inverted condition, or a term added to or removed from an enable or a
  condition (inv, nand2, nor2, a21oi, o21ai)
* a new wire of several hundred micrometres or a net of several loads,
  driven by the cluster's buf_4 or inv_4

A metal change cannot make:

* wide arithmetic, such as an adder or a compare of more than a few bits
* more register bits in one place than a cluster holds, because the next
  cluster is at least 200 um away
* new ports, since the pins are held
* a change of an SRAM, its size or its organization
* changes that need a faster cell on a critical path, or more than the two
  cells of drive strength 4 (the buf_4 and the inv_4) in one cluster,
  because the other spares have drive strength 1 and no placed cell can be
  resized
* two inversions in one cluster with cells of drive strength 1, because a
  cluster holds one inv_1, so the second must use the inv_4
* a new register on a clock leaf that already carries 8 sinks, the kit's
  fanout limit, which the sign-off holds on clock nets too
* a change of the scan chains' order, other than a new flip-flop put into
  a chain next to one of its flip-flops
* a change of the clock tree beyond connecting a register to one of its
  leaves

Release 1.4 numbers the cells of a cluster anew (``n`` = 3 was the
``tiehi`` in 1.3 and is the ``buf_4`` in 1.4), so a patch written for the
names of release 1.3 must not be applied to a 1.4 layout. On a net of
about 600 um at the slow corner, the inv_4 drives 76 fF in 0.149 ns with
0.151 ns of transition at the load, against 0.386 ns and 0.481 ns for the
inv_1, and the path gains 0.307 ns of setup slack (``make eco-drive``,
run 105). The buf_4 was not measured on a long net.

Layers
~~~~~~

A metal-only change may change wires and vias on Metal1 to Metal5 and Via1
to Via4. It keeps every base layer (Activ, GatPoly, the implants, the wells
and Cont), every cell with its own layout and place, the power grid (the
Metal1 rails, the Metal5 and TopMetal1 stripes and TopVia1) and the pins.

Internal interfaces
-------------------

The clusterer sends the matcher side (line buffer and matcher) one descriptor
for each edge-band active block, in processing order, and one row-end
descriptor after the last block of every block row, also of a row with no
edge-band block. A block descriptor carries the block row and column and the
foreground and background vectors. The row-end descriptors let the line
buffer free the line slots of rows that match nothing. The occlusion unit and
the assigner keep their own copy of each block descriptor that the matcher
side has taken, with the decided flag and three flags that the clusterer
derives from its stored rows: the left block is edge-band, the block above is
edge-band, and the seam state may be read. An entry of the depth-order map is
therefore read only where the block that wrote it was edge-band, and blocks
that are not edge-band write nothing.

The matcher returns exactly 64 pairs of SADs for each block descriptor, in
pixel order. The assigner's ``advance`` enable moves the whole matcher
pipeline, and a pair is taken in a cycle in which both its valid and
``advance`` are high.

The line-buffer controller asks for a register copy when it starts a strip.
The copy enters the two-entry strip queue, from which the line buffer, the
clusterer and the assigner each take the strip's values when the strip
reaches them. An entry is freed once the strip's last record has been
transferred at the east port, or, for a strip without records, once its
last block row has passed the assigner.
