Run 019: alternating-layer workload on the RTL and the routed netlist
=====================================================================

The workload case (``tests/cases/workload``, the bench's default
``+test=workload``) holds three strips of two block rows each, at strip
positions 0, 192 and 384. Every block is edge-band and carries one of two
vectors in stripes, and the next frame moves even lines with one vector and
odd lines with the other, so the assigned layer flips from line to line. The
case was run at commit 100e0ee (HEAD at the time of the run) on the RTL, and
on the routed netlist and DEF that the flow had built from that commit's RTL.

Layer changes
-------------

The bench writes no file, since the sign-off command forbids it, so the
share of layer changes is taken from the case's ``expect.hex``, which the
model writes. The bench compares every east record with that file bit for
bit, so a passing run gave exactly these layers. ``scripts/layer_changes.py``
counts a pixel when the pixel directly above it (same x, y - 1) is also in
the file, and counts it as changed when the two layers differ.

::

   $ python3 scripts/layer_changes.py tests/cases/workload/expect.hex --counts tests/cases/workload/counts.hex --min 70
   records 9216, layer 1 in 4558 (49.5%)
   layer differs from the pixel above: 7270 of 8640 pixels (84.1%)
   layer differs from the pixel to the left: 1207 of 9200 pixels (13.1%)
   lines below another line: 15, their share from 20.0% to 100.0%

Lines 4 to 12 (y counted from 0) change layer at every pixel in all three
strips. The
shortfall lies in the first three and last three lines of each strip, and
lines 1 and 15 of strip 0 do not change at all. Why the layers near the top
and bottom of a strip do not alternate was not analysed. The case generator
(``model/make_cases.py``) prints the same 84.1% from its own records.

The script was run with the same options on four bad files made from
``expect.hex``, and failed on each. The file with a repeated record is
caught by ``--counts`` first, and its message in the table is from a
second run without that option.

======================================= ==== =============================================================
bad file                                exit message
======================================= ==== =============================================================
first 4,999 records only                2    holds 4999 records, tests/cases/workload/counts.hex says 9216
record at line 101 made ``0d04zz800``   2    '0d04zz800' is not hexadecimal
first record repeated at the end        2    record 9216 repeats pixel x 0 y 0
every layer bit cleared                 1    0.0% of pixels change layer from the pixel above, below the
                                             70.0% asked for
======================================= ==== =============================================================

Rate and bit-exact runs
-----------------------

The simulator ran the command of ``make xcheck`` (``SIMULATE``) with
``--top lva_tb``, ``tb/lva_tb.sv`` and ``+test=workload``, on four threads,
first on the RTL files and then on ``build/flow/final/lva.v`` in their place.
The sign-off command ran ``--only bench`` and, with the layout in the build
folder, ``--only gatesim``. Its gate-level group exports its own netlist from
the final DEF, so it needs the routed layout and not only the netlist. Each
run printed the same lines::

   case workload: 3 strips, 192 vectors, 3072 words a stream, 9216 records
   FIGURE pixels_per_kcycle 1000
   FIGURE stall_cycles 0
   FIGURE window_cycles 9216
   FIGURE block_stall_cycles 0
   FIGURE cycles 10098
   BENCH PASS

The window runs from the first east record to the last. Stall cycles are the
window less the records, and ``pixels_per_kcycle`` is 1000 times the records
over the window. The 882 cycles from the core reset's release to the first
record lie outside the window. Both strip changes lie inside it, so the
three strips follow one another with no gap. In this case the bench itself
fails on any stall at the east port, because every active block is
edge-band, the sources run at full rate and ``out_ready`` stays high.

======================================== ======== ============ ====== ==========
run                                      records  pixels per   stall  result
                                         matched  1000 cycles  cycles
======================================== ======== ============ ====== ==========
simulator, RTL                           9216     1000         0      BENCH PASS
simulator, ``final/lva.v``               9216     1000         0      BENCH PASS
sign-off bench, RTL                      9216     1000         0      pass
sign-off gatesim, synthesized netlist    9216     1000         0      pass
sign-off gatesim, netlist of final DEF   9216     1000         0      pass
======================================== ======== ============ ====== ==========

The gatesim rows hold for each of its four starts (three random and all
ones).

The sign-off command's item lines, from ``build/signoff-workload`` and
``build/signoff-workload-gate``::

   PASS  bench        16 of 16 items passed, 24 s
           pass run/test=workload: BENCH PASS
   figures: bench_pixels_per_kcycle=1000 ... bench_stall_cycles=0 ...
   PASS  gatesim      24 of 24 items passed, 142 s
           pass synth/test=workload: passes from seed1, seed2, seed3, ones
           pass final/test=workload: passes from seed1, seed2, seed3, ones

The other 11 bench runs also passed, on the RTL and on both netlists from
all four starts. A third run, ``--only bench,goals``, gave the two workload
goals of ``signoff/lva.limits.toml``::

   pass bench_pixels_per_kcycle: 1000 (at least 1000)
   pass bench_stall_cycles: 0 (at most 0)

Its goals check still ended in error on the other two goals,
``macro_area_um2`` and ``die_area_um2``, whose figures come from the layout
checks that the run left out.

To show that the compare covers the layer, one record's layer bit was
flipped in a copy of the case and run with ``+cases=``. The RTL and the
routed netlist both failed on that record alone::

   east record 5000 (strip 1) is mvx 22 mvy -4 layer 0 x 240 y 9, expected mvx 22 mvy -4 layer 1 x 240 y 9

Not checked
-----------

The layer share is read from the model's file and holds for the design only
through the bench's compare. The case covers 16 lines of each strip and 9,216
pixels, about 77 us at 120 MHz, and no full-height strip was simulated. Every
simulation here has zero cell delays, so timing rests on the slack check,
which was not part of this run. No power or activity figure was taken.
