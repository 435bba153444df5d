Integration notes
=================

The block is delivered as a hard macro, ``lva``, of 2038.40 x 1274.96 um
(2,598,878 um2), with eight SRAM macros inside it. ``make views`` writes its
views into ``build/flow/handoff/``:

================ =========================================================
file             contents
================ =========================================================
``lva.gds``      layout, Metal1 to TopMetal1, cells and SRAMs merged
``lva.lef``      abstract, class BLOCK, pins with antenna areas, obstructions
``lva_slow.lib`` timing at slow 1.08 V 125 C
``lva_fast.lib`` timing at fast 1.32 V -40 C
``lva.v``        final netlist, scan chains stitched
``lva.spef``     parasitics of the final layout, nominal capacitance
``lva_144.sdc``  the block's functional constraints of the 144 MHz grade,
                 as timed on the final layout
``lva_120.sdc``  the same of the 120 MHz grade
================ =========================================================

The views are not kept in the repository. They are rebuilt from it, and
each Liberty file is written in a session of its own, from constraints
without the port driver, so that neither carries the other corner's delays
or the driver's delay. ``make views-check`` reads them back: the LEF's size
against the die, every pin's name, direction, edge and layer against the
netlist, the final DEF and both Liberty files, the GDS's top cell and pin
labels, and the slow view's setup and clock-to-output arcs against the
block's own timing of the same ports, within 20 ps.

Releases 1.4 to 1.6 keep release 1.3's pins, pin shapes, layers and
outline, but each layout is new, and so are its Liberty files and the
antenna values of its LEF. ``make views-compare`` sets the views of ``build/flow/handoff/``
against those of the 1.3 base, which the base's own make writes after
``make base``. Its report (``build/views-compare/report.txt``) lists every
timing arc of either release at both corners, pin by pin, with its value in
each release, and every pin's capacitance, shapes, layers and antenna values,
and the obstructions by layer. Arcs are read at zero slew and at the pin's
own capacitance plus the constraints' 10 fF load. The comparison has no bar
on the values. It fails when a view cannot be read, when a pin is in one
release only, or when a pin's direction, shape or layer differs.

On the layout of run 098 (release 1.4) it gave:

============================================== ================= ================= =================================
figure, slow corner unless noted               1.3               1.4               largest change of one arc or pin
============================================== ================= ================= =================================
``clk`` insertion delay (clock tree path arcs) 1.406 to 1.624 ns 1.144 to 1.373 ns -0.294 ns
``clk`` insertion delay, fast corner           0.593 to 0.704 ns 0.498 to 0.636 ns -0.105 ns
``cfg_clk`` insertion delay                    0.522 to 0.607 ns 0.397 to 0.489 ns -0.127 ns
latest clock to output, ``out_*``              2.309 ns          2.000 ns          -0.410 ns (``out_mvx[5]``)
latest clock to output, ``ref_*_ready``        3.080 ns          2.363 ns          -0.718 ns (``ref_prev_ready``)
latest clock to output, ``vec_ready``          2.675 ns          2.472 ns          -0.204 ns
latest clock to output, ``cfg_*``              1.344 ns          1.151 ns          -0.273 ns (``cfg_rdata[7]``)
latest clock to output, ``scan_out``           3.534 ns          3.032 ns          -0.744 ns (``scan_out[0]``)
largest setup, ``out_ready``                   0.315 ns          0.592 ns          +0.423 ns
largest setup, ``ref_*``                       1.018 ns          1.110 ns          +0.690 ns (``ref_prev_data[28]``)
largest setup, ``vec_*``                       1.292 ns          1.317 ns          +0.554 ns (``vec_mvx[2]``)
largest setup, ``cfg_*``                       2.310 ns          1.813 ns          -0.497 ns (``cfg_addr[1]``)
largest setup, ``scan_in``                     0.083 ns          0.234 ns          +0.433 ns (``scan_in[4]``)
largest hold, fast corner, all inputs          0.469 ns          0.391 ns          -0.195 ns (``vec_mvx[2]``)
``clk`` pin capacitance                        25.0 fF           82.1 fF           +57.1 fF
``ANTENNAGATEAREA``, 6 of 116 pins changed                                         -0.324 um2 (``cfg_clk``)
``ANTENNADIFFAREA``, 49 of 97 pins changed                                         +2.119 um2 (``scan_out[2]``)
============================================== ================= ================= =================================

Release 1.4 adds setup and hold arcs for ``cfg_wdata[12]`` and
``cfg_wdata[13]``, which drove nothing in 1.3 (0 fF), at both corners, and
no arc is removed. The partial metal areas change at 179 of 181 pins,
and the obstructions, one rectangle over the whole block on each of Metal1
to TopMetal1, are unchanged. The ``clk`` pin's capacitance rises because the
pin now drives the root buffer at the centre of the logic band directly.
The chip must therefore time the block again
with 1.4's Liberty files, balance its clock tree against 1.4's insertion
delays, and rerun its antenna, DRC and LVS checks with 1.4's LEF and GDS.

The extraction is OpenROAD's, with the technology LEF's layer and via
values. The slow and fast corners take 1.12 and 0.88 times the nominal
capacitance of ``lva.spef``, as the Liberty files and sign-off do. For flat
timing at those corners, set the file's ``*C_UNIT`` line to ``1.12 PF`` or
``0.88 PF``. The SPEF also names 12 antenna diodes, which the netlist leaves
out as physical-only cells.

The clock-to-output arcs of the Liberty files carry no on-chip variation
derate, while the setup arcs include it (the views read-back compares both
with the block's own timing), so the chip's derates must also be applied to
the block instance. The arcs include the block's clock
insertion delay, so the chip must time the block with propagated clocks.

Placement and power
-------------------

The block's supply pins, ``VDD`` and ``VSS``, are TopMetal1 stripes running
north to south over the whole core height (22.46 to 1255.18 um), 2.2 um wide,
79 for ``VDD`` and 80 for ``VSS`` at a pitch of 25.2 um, the two nets
alternating. The block
leaves TopMetal2 free.

The chip's grid must join the block with TopMetal2 straps running east to
west, crossing every TopMetal1 stripe, with the straps of each net at most
200 um apart. Fed only at those crossings, the block's static drop on the
workload (45.0 mW) is 0.032% on ``VDD`` and 0.023% on ``VSS`` (sign-off run 098),
so 2.97% of the 3% allowed for each rail is left to the chip's grid and
package. The sign-off holds the block to the specification's 3% per rail,
and the chip's share follows from the block's measured drop. A sparser feed also passed in the block of release 1.0: with one
strap for each net the drop was 0.17% and 0.29% (run 022).

The block has one supply, ``VDD`` at 1.2 V nominal, returned on ``VSS``,
which also feeds the SRAMs' array and periphery pins. At the typical
corner (1.20 V, 25 C) with the parasitics of the final layout (run 098) it
draws:

=============================================== ========== ===========
state                                           power      ``VDD``
                                                           current
=============================================== ========== ===========
active, alternating-layer workload, 120 MHz     44.99 mW   37.5 mA
idle, clocks running, no vectors, no luma       3.15 mW    2.6 mA
leakage alone                                   0.012 mW   0.01 mA
=============================================== ========== ===========

The idle figure comes from the project's own script (``make
idle-power``), which simulates the final netlist for as long as the
workload and reads 0.2 mW below the sign-off on the workload itself. Of the
idle power the clock network takes 1.95 mW, since every clock gate is shut.
The spare cells draw 0.2 uW, all of it leakage.
Neither figure holds glitch power, and the slow and fast corners were not
measured.

Signal pins sit on the die's edge on Metal2 to Metal4 (the LEF gives each
pin's shapes), grouped by edge:

======= =================================================================
edge    pins
======= =================================================================
north   ``ref_prev_*``, ``ref_next_*``, over the channel between the second
        and third macros of the north row
west    ``vec_*``, between the macro rows
east    ``out_*``, between the macro rows
south   ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``,
        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, in the gap of
        the south row
======= =================================================================

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply
stripes, so the chip can route over it on TopMetal2 only.

Fill and density
----------------

The block carries no metal fill and no Activ or GatPoly fill. Fill and the
density rules belong to the chip, which fills the whole die after the block
is placed, over the block too, so the sign-off does not run the kit's
density rules on the block. Its own densities as drawn (``make density`` on
the GDS of run 098; the method is that of ``runs/024-layer-density.rst``) are:

========== ======= ===================== =================================
layer      die %   800 um windows, %     the chip's fill must reach
========== ======= ===================== =================================
Activ      31.6    31.7 to 35.3          35% over the die (AFil.g)
GatPoly    22.2    --                    met (GFil.g, 15%)
Metal1     26.1    25.3 to 28.9          35% over the die (M1.j), 25% in
                                         every window (M1Fil.h)
Metal2     13.2    11.3 to 14.3          as Metal1
Metal3     15.1    13.1 to 16.5          as Metal1
Metal4     15.2    12.6 to 17.0          as Metal1
Metal5     12.5    11.3 to 14.3          as Metal1
TopMetal1  16.6    --                    25% over the die (TM1.c)
TopMetal2  0       --                    the chip's own layer
========== ======= ===================== =================================

No layer exceeds a maximum density. The block marks no fill keep-out. Its
timing views were extracted without fill, so fill between its Metal1 to
Metal5 wires adds coupling that they do not include, and the chip should
fill over the block with the kit's spacing to signal wires.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` each enter a clock tree of the block through a
``sg13g2_buf_8`` at the pin, so the chip's clock driver sees that buffer's
input and a short wire: 12.3 fF at ``clk`` and 10.8 fF at ``cfg_clk`` in the
slow view of release 1.6 (release 1.4: 82.1 and 39.5 fF; ``make
views-check`` bars 30 fF). On the release 1.5 layout (run 113; the ranges
were not measured again on 1.6), at the slow corner the tree of ``clk`` reaches its
flip-flops after 1.45 to 1.80 ns (1.4: 1.25 to 1.59 ns) and the six
512 x 32 SRAMs of the line buffer after 0.49 to 0.84 ns, through a small
tree of their own from the pin's buffer, so that their read data is in time
at 144 MHz; the other two SRAMs are on the registers' tree. At the fast
corner the flip-flops are reached after 0.60 to 0.76 ns. On release 1.6
the sign-off's mean arrival at the port registers is 1.634 ns at the slow
corner, 1.034 ns at the typical and 0.689 ns at the fast one (run 129). The tree of ``cfg_clk`` reaches its flip-flops after
about 0.6 ns at the slow corner. Most leaves of ``clk`` sit behind one of the
block's 205 clock gates. The Liberty files carry these latencies in their
arcs, so the chip's tree must be balanced against them, not against zero.

``rst_n`` and ``cfg_rst_n`` may be asserted at any time, with no relation to
their clocks. Each is released through a two-stage synchronizer in its own
domain. The clocks must run while a reset is held for at least three cycles
of its domain, so that the released state reaches every flip-flop. Either
clock may stop while the other runs, outside a reset: its domain holds its
state, and the copies and status updates that cross to or from it wait
until it runs again. Either reset may be applied alone, with the behaviour
given in :doc:`interface`.

Port timing
-----------

The interfaces are specified against the mean clock arrival at the block's
port registers:

=============================== ===========================================
interface                       budget outside the block
=============================== ===========================================
``vec_*``                       40% of the ``clk`` period
``ref_*``                       45% of the ``clk`` period
``out_*`` and ``out_ready``     65% of the ``clk`` period
``cfg_*``                       50% of the ``cfg_clk`` period
``scan_*``, ``test_mode``       50% of the clock period in each mode
=============================== ===========================================

Every input is captured in a flip-flop at the block's edge and every output
leaves from one, so the block adds one cycle of latency at each port. Every
output, the scan outputs included, is driven by a buffer at its pin, which
gives at most 0.086 ns of transition into the 10 fF of the constraints at
the slow corner. The east outputs' flip-flops stand within 78 um of their
pins, and the east outputs leave at most 2.50 ns after the edge at the
clock pin. The other outputs leave from flip-flops up to 1.6 mm from their
pins, through drivers within 34 um of them, with at most 0.076 ns of
transition (``make port-report`` on the layout of runs 129 and 130). The
budgets are shares of the period, so they move with the grade; the
constraints of each grade give them in ns.

Test
----

For scan shift, ``test_mode`` and ``scan_en`` are held high and both clocks
run at 40 ns. Chains 0 to 6 are clocked by ``clk`` and hold 1,077 or 1,078
flip-flops each, and chain 7 is clocked by ``cfg_clk`` and holds 133 (release
1.4, run 098; the chains differ from 1.3's, so the patterns must be generated
again from 1.4's netlist). Every
clock gate is open while ``scan_en`` is high. Each
chain runs from ``scan_in[i]`` to ``scan_out[i]`` with no inversion. The
spare flip-flops are in no chain. In the
functional mode both test inputs must be held low.

With ``test_mode`` high the reset pins bypass their synchronizers and reach
every flip-flop of their domain directly. The test program must hold
``rst_n`` and ``cfg_rst_n`` high while the chains shift and capture, and
assert or release them only with both clocks stopped. The constraints rely
on this: in ``shift`` the paths from the reset pins keep only a bound of one
period, without a removal check, so a reset released near a clock edge in
test mode is not covered by timing.

The SRAMs' BIST ports are parked inside the block and are not brought out.

Spare cells and metal-only changes
----------------------------------

The block carries 50 clusters of spare cells for fixes that change only
the metal layers (specification, section Spare cells and metal-only
changes). The clusters stand on a grid of 10 columns and 5 rows in the band
between the macro rows, centred at x = 120.16 + 200k um and y = 240.03 +
181.44j um in the block's coordinates, each three rows high and about 37 um
wide, or 55 um for c5_r0 and c6_r0. None stands in a macro's keep-out, in
the north channel or in the south pin gap. In release 1.4 they hold these
cells, with tie cells that hold every input:

======================= ============= =============== =======
cell                    each cluster  c5_r0, c6_r0    block
                                      also
======================= ============= =============== =======
``sg13g2_sdfrbpq_1``    3             3               156
``sg13g2_slgcp_1``      1                             50
``sg13g2_a22oi_1``      2                             100
``sg13g2_mux2_1``       1                             50
``sg13g2_xor2_1``       1                             50
``sg13g2_o21ai_1``      1                             50
``sg13g2_a21oi_1``      1                             50
``sg13g2_nand2_1``      1                             50
``sg13g2_nor2_1``       1                             50
``sg13g2_buf_4``        1                             50
``sg13g2_inv_4``        1                             50
``sg13g2_inv_1``        1                             50
``sg13g2_tiehi``        1                             50
``sg13g2_tielo``        6             1               302
======================= ============= =============== =======

That is 756 spare cells and 352 tie cells. Release 1.3 held three
flip-flops in every cluster, and a ``buf_1`` and two ``inv_1`` where 1.4
holds the ``buf_4``, the ``inv_4`` and one ``inv_1``. The two clusters
nearest the register port and the strip queue hold six flip-flops because
release 1.3.1 used all of theirs, and the drive-4 cells serve long new
wires. The
1,108 instances are named ``spare_c<column>_r<row>_<n>`` in the final
netlist, the DEF and the hand-off netlist and SPEF, with ``n`` from 1 to 22
for the cells of every cluster and 23 to 26 for the extra cells. Their
outputs are open and their flip-flops are clocked by nothing, so they draw
only leakage.

A metal-only change is written as a patch that names which spare pins
connect to which nets (``flow/eco/README.rst``). ``make metal-eco
ECO_PATCH=...`` applies it to the routed database of the release, rebuilt
by ``make base`` from the release's commit, in a build folder of its own
(``build/eco``), or with ``ECO_BASE_DIR=build/flow`` to the routed
database of the full flow, which has no digest to match: it moves the named pins, removes the wires of the touched
nets only, routes them again, repairs antennas with metal alone, and writes
the GDS, the extraction, the routed timing at both corners and the views.
It fails if a cell is added, removed or resized. The change may alter the
wires and vias of Metal1 to Metal5. The cells and their places, every base
layer, the power grid on Metal5 and TopMetal1 and the pins stay as
released, so the chip can take the new GDS without new base masks and
without a change to its floorplan or grid. A change on release 1.4 is
signed off by a whole run of ``signoff run signoff/lva-eco.toml``, which
holds the result to the released layout for ports, pins, pin order,
outline, placement, base layers and the layers TopVia1 to TopMetal2. As
committed it keeps ``logic`` too, for a function-neutral change such as the
rehearsal of run 094; a functional change takes ``logic`` out and names the
resynthesized netlist of the new RTL as the reference of the equivalence
check. Release 1.3.1 was signed off against the 1.3 base in the same way by
the ``signoff/lva.toml`` of its commit.

Release 1.3.1: the layer mode
-----------------------------

Release 1.3.1 adds ``LAYER_MODE`` in bits 13:12 of ``HYSTERESIS``
(:doc:`interface`, section Registers): 0 gives the records of release 1.3,
1 the layer in front, 2 the foreground and 3 the background, each with the
vector of that layer in ``out_mvx`` and ``out_mvy``. The assignment, the
depth-order state and the timing of the records are those of mode 0 in
every mode. Software writes the mode with the hysteresis after the strip
before it has started and before the last luma words of that strip have
been accepted on both streams; the mode holds for the whole strip. Software of release 1.3 that wrote ones into
bits 15:12 of ``HYSTERESIS`` must write bits 13:12 as zero, or its strips
are shown in another mode. Bits 15:14 stay unused.

Release 1.3.1 is release 1.3's layout with a change of Metal1 to Metal5 and
Via1 to Via4 alone (``flow/eco/layer_mode.eco``): its GDS differs from 1.3's
in those layers only, with the same cells in the same places, the same
pins, the same power grid on Metal5 and TopMetal1 and nothing new above
Metal5. A chip that holds 1.3 takes 1.3.1's GDS, LEF (unchanged pins and
obstructions), Liberty files, netlist, SPEF and SDC, which ``make signoff``
writes into ``build/eco/handoff/``, with no change of its floorplan, grid or
base masks. The views are those of the ECO's layout; the netlist holds the
used spare cells under their spare names.

The change uses 32 of the 750 spare cells, in seven clusters: 12 of the 150
``sdfrbpq_1``, 5 ``a22oi_1``, 4 ``buf_1``, 3 each of ``inv_1`` and
``mux2_1``, 2 each of ``a21oi_1`` and ``nor2_1``, and 1 ``nand2_1``; no
clock gate, ``o21ai_1`` or ``xor2_1``. Left for later changes are 718
spares: 138 ``sdfrbpq_1``, 50 ``slgcp_1``, 95 ``a22oi_1``, 97 ``inv_1``, 50
each of ``o21ai_1`` and ``xor2_1``, 49 ``nand2_1``, 48 each of ``a21oi_1``
and ``nor2_1``, 47 ``mux2_1`` and 46 ``buf_1``. By cluster:

========== ==== ================================================================
cluster    used left
========== ==== ================================================================
c4_r0      1    14: all but its ``buf_1``
c5_r0      10   5: 2 ``inv_1``, ``o21ai_1``, ``xor2_1``, ``slgcp_1``; no flip-flop
c6_r0      9    6: ``a21oi_1``, ``nand2_1``, ``nor2_1``, ``o21ai_1``, ``xor2_1``,
                ``slgcp_1``; no flip-flop
c6_r1      1    14: 2 of its 3 flip-flops and all the rest
c7_r0      4    11: no flip-flop and no ``buf_1``
c8_r0      5    10: 3 flip-flops, ``a22oi_1``, ``inv_1``, ``buf_1``, ``nand2_1``,
                ``o21ai_1``, ``xor2_1``, ``slgcp_1``
c9_r1      2    13: 1 flip-flop and all the rest
the other  0    15 each
43
========== ==== ================================================================

The farthest used spare lies 327 um from the logic that it joins (the strip
entry select of cluster c6_r0, from ``address_strip``), and 603 um from any
pin that it joins (that select's inverter, to ``layer_mode_3`` in cluster
c9_r1). The register port's clusters c5_r0 and c6_r0 have no spare flip-flop left,
so a further register bit there reaches 200 um or more
(``make spare-check SPARE_PATCH=flow/eco/layer_mode.eco`` prints what is
left in each cluster). The 12 new flip-flops are in the scan chains: chain 4
grows to 1,083 flip-flops, chain 5 to 1,079 and the ``cfg_clk`` chain 7 to
133, so the chains of ``clk`` are no longer within one flip-flop of each
other; the chip's scan patterns must take the new lengths from the
hand-off netlist.

Release 1.4
-----------

Release 1.4 is a new layout of the 1.3.1 RTL that the chip takes in place of
1.3 or 1.3.1 with no change of its floorplan or grid. Its outline, ports,
pins (layer, place and shape) and pin order, and the layers TopVia1 to
TopMetal2, are those of release 1.3: the sign-off's frozen check holds them
against the 1.3 base that ``make base`` rebuilds from its commit, and
``make pin-check`` holds the placed pins to ``flow/pins-1.3.tsv``. Every
layer below TopMetal1 is new, so the chip takes 1.4's GDS in every layer
with its new Liberty files, SPEF and netlist, and times the block again.
``make views-compare`` lists what changes in the views against 1.3 (the
views section above). ``LAYER_MODE`` is now built in the base logic, with
the behaviour and register map of 1.3.1 unchanged. The scan chains are
stitched anew (section Test), so the chip's scan patterns must be generated
again from 1.4's netlist.

A metal-only change on 1.4 is made with ``make metal-eco
ECO_BASE_DIR=build/flow ECO_PATCH=...`` on the routed layout of the release
and signed off with ``signoff/lva-eco.toml``, which holds the ports, pins,
pin order, outline, placement, base layers and TopVia1 to TopMetal2 to that
layout. A functional patch takes ``logic`` out of the configuration's
``keep`` and names its resynthesised RTL as ``files.synth``. The spares
left for such a change are all 756 of the mix, by type and cluster in the
section above. The chip can take release 1.3.1 or 1.4 in the same place:
both have the same abstract and register map, and only 1.4 frees the 32
spares that 1.3.1 used.

Release 1.5
-----------

Release 1.5 is one layout for two panels: it is signed off at 144 MHz for a
144 Hz panel (``signoff/lva-144.toml``) and at 120 MHz for a 120 Hz panel
(``signoff/lva.toml``). The chip takes the one block for both, with the
functional constraints of the grade that it runs (``lva_144.sdc`` or
``lva_120.sdc`` in the hand-off, from ``constraints/func-144.sdc`` and
``constraints/func-120.sdc``, which differ only in the period and what
follows from it: the port budgets, the reset bounds and the crossing
bound). The function, the register map, the latencies and the scan
protocol are those of 1.4.

The abstract is that of 1.3 and 1.4: outline, ports, pins with their layers,
places and shapes, pin order, and the layers TopVia1 to TopMetal2. Both
sign-off configurations hold them against the 1.3 base that ``make base``
rebuilds, and ``make pin-check`` holds the placed pins to
``flow/pins-1.3.tsv``. Every layer below TopMetal1 is new, so the chip
takes 1.5's GDS, Liberty files, SPEF and netlist, and times the block again,
at the grade it runs. The Liberty files are written with the 144 MHz
constraints; their arcs do not depend on the period. The chip's clock sees
a buffer at each clock pin and a new insertion delay (section Clocks and
resets), and the scan chains are stitched anew, so the chip's scan patterns
must be generated again from 1.5's netlist.

A metal-only change on 1.5 is made as on 1.4 (``make metal-eco
ECO_BASE_DIR=build/flow``) and signed off with ``signoff/lva-144-eco.toml``
at 144 MHz and ``signoff/lva-eco.toml`` at 120 MHz.

Release 1.6
-----------

Release 1.6 mends two faults of the RTL on a new layout with the settings,
abstract, register map, grades and constraints of 1.5: a block's last
records no longer wait for the next block's depth-order entries, so no
record is missing inside a block while ``out_ready`` is high, and the first
register copy after a short core reset holds every write acknowledged
before the reset ended, at both grades. The chip takes 1.6's GDS, Liberty
files, SPEF and netlist and times the block again; the scan chains are
stitched anew, so the scan patterns are generated again from 1.6's netlist.
After a core reset the first copy is requested 6 ``clk`` cycles later than
in 1.5, since the copy receiver now waits a settle period of 8 cycles
(specification, Clock-domain crossing); no other latency changes, and
software is unchanged. A metal-only change on 1.6 is made and signed off as
on 1.5, with a patch written for the 1.6 layout; the patches in
``flow/eco/`` name nets of earlier layouts.

Margins
-------

Sign-off runs 129 (144 MHz) and 130 (120 MHz) of release 1.6 give, over
both modes and all three corners:

=================================== ========== ================================================
check                               worst      where
=================================== ========== ================================================
setup at 144 MHz, slow corner       +0.435 ns  ``out_ready`` into the enable of the east
                                               queue's ring slot 1 gate
setup at 120 MHz, slow corner       +0.921 ns  the same path
hold, fast corner                   +0.131 ns  the occlusion unit's bottom states into the
                                               depth-order map's write data, in both grades
output hold, fast corner            +0.150 ns  ``cfg_rdata[6]``
setup of the east outputs, slow     +1.283 ns  against the 65% budget at 144 MHz; +1.770 ns
                                               at 120 MHz (flow, ``make loop-report``)
depth-order loop, slow              +4.728 ns  one cycle at 144 MHz; +6.117 ns at 120 MHz
static drop                         0.080%     ``VDD``, at the ``clk`` pin's buffer, 144 MHz
=================================== ========== ================================================

The flow's own routed report reads +0.435 ns of setup at 144 MHz, as the
sign-off does, and +0.127 ns of hold against +0.131 ns, because its timing
is not the sign-off's (runs 020 and 035).

What was checked
----------------

The sign-off command judged the RTL and testbench (bench, coverage,
mutants), the synthesized and final netlists (simulation from random
starts, equivalence with each other and with the RTL, structure, crossings),
the layout (placement, macros, grid, routing, antennas, power and static
drop, the kit's DRC with its main and extra rules, LVS) and timing in both
modes at the slow, typical and fast corners. The project's own checks add
the floorplan and scan targets, the placed pins against release 1.3's,
the spare cells against their plan, equivalence of the placed netlist with
the RTL, a four-state check of the RTL after reset, the register port's
handshake under short resets, the matcher alone with late band moves,
shift through every chain of the final netlist, each mode case alone and
the layer mode written around the copy window on the RTL and the final
netlist, the depth-order loop as a single-cycle path, the driver,
transition and timing of every output, the read-back of the views and
their comparison with release 1.3's, the pins above the maximum transition,
the alternating-layer workload on the RTL and the final netlist, the
block gap and copy reset benches at both grades' periods with the fault
check, and the layer densities (runs 129 and 130 for release 1.6, each
sign-off at its grade; the checks that depend on the period at each
grade).

Not checked here: the density rules (no fill), crosstalk and signal
integrity, current density and electromigration (the static drop run writes
each segment's current, but nothing judges it), dynamic drop, and timing of
the block flat inside the chip.

Software
--------

The register map and the access protocol are in :doc:`interface`. The
registers are copied to the core at the start of every strip, so the driver
writes ``STRIP_X`` and ``BLOCK_ROWS`` (and, when they change, ``HYSTERESIS``
and ``PENALTY``) for strip ``k + 1`` once strip ``k`` has started and before
its last luma words, and uses the strip count in ``STATUS`` to pace itself.
A strip whose ``STRIP_X`` is 0 starts a frame.
