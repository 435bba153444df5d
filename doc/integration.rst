Integration notes
=================

The block is delivered as a hard macro, ``lva``, of 2112.32 x 1320.32 um.
``make views`` writes its views into ``build/flow/handoff/``:

================ =========================================================
file             contents
================ =========================================================
``lva.gds``      layout, Metal1 to TopMetal1
``lva.lef``      abstract, class BLOCK, pins and obstructions
``lva_slow.lib`` timing at slow 1.08 V 125 C
``lva_fast.lib`` timing at fast 1.32 V -40 C
``lva.v``        final netlist, scan chains stitched
``lva.spef``     parasitics of the final layout
``lva.sdc``      the block's functional constraints as timed
================ =========================================================

The views are not kept in the repository. They are rebuilt from it, and
each Liberty file is written in a session of its own, from constraints
without the port driver, so that neither carries the other corner's delays
or the driver's delay.

Placement and power
-------------------

The block's supply pins, ``VDD`` and ``VSS``, are stripes on TopMetal1
running north to south. The chip's grid joins them from TopMetal2, which the
block leaves free. Static drop inside the block was 0.025% on ``VDD`` and
0.026% on ``VSS`` when fed over all of its TopMetal1 pins (sign-off run 010),
so nearly all of the 3% allowed for the rails is left to the chip's grid.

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

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` each enter a clock tree of the block. At the slow
corner the tree of ``clk`` reaches the flip-flops after 1.33 to 1.66 ns and
the SRAM clock pins after 1.32 to 1.52 ns (flow report of run 010). The
Liberty files carry these latencies in their arcs, so the chip's tree must
be balanced against them, not against zero.

``rst_n`` and ``cfg_rst_n`` may be asserted at any time, with no relation to
their clocks. Each is released through a two-stage synchronizer in its own
domain. The clocks must run while a reset is held for at least three cycles
of its domain, so that the released state reaches every flip-flop.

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
leaves from one, so the block adds one cycle of latency at each port.

Test
----

For scan shift, ``test_mode`` and ``scan_en`` are held high and both clocks
run at 40 ns. Chains 0 to 6 are clocked by ``clk`` and hold 1,175 or 1,176
flip-flops each, and chain 7 is clocked by ``cfg_clk`` and holds 128. Each
chain runs from ``scan_in[i]`` to ``scan_out[i]`` with no inversion. In the
functional mode both test inputs must be held low.

With ``test_mode`` high the reset pins bypass their synchronizers and reach
every flip-flop of their domain directly. The test program must hold
``rst_n`` and ``cfg_rst_n`` high while the chains shift and capture, and
assert or release them only with both clocks stopped. The constraints rely
on this: in ``shift`` the paths from the reset pins keep only a bound of one
period, without a removal check, so a reset released near a clock edge in
test mode is not covered by timing.

The SRAMs' BIST ports are parked inside the block and are not brought out.

Software
--------

The register map and the access protocol are in :doc:`interface`. The
registers are copied to the core at the start of every strip, so the driver
writes ``STRIP_X`` and ``BLOCK_ROWS`` (and, when they change, ``HYSTERESIS``
and ``PENALTY``) for strip ``k + 1`` once strip ``k`` has started and before
its last luma words, and uses the strip count in ``STATUS`` to pace itself.
A strip whose ``STRIP_X`` is 0 starts a frame.
