Run 117: ECO rehearsal on the 1.5 layout
========================================

``make eco-rehearsal`` on the routed layout of run 113 in ``build/flow``,
whose routed DEF is that of runs 115 and 116, at 8 threads.

First attempt: release 1.4's patch (``flow/eco/rehearsal-1.4.eco``: the
``buf_4`` of c5_r0, and the ``inv_4`` and ``inv_1`` of c6_r0 in series).
The ECO stage, the views and the spare check passed, but the extent check
failed: of 42,987 nets that the patch does not name, one changed,
``net13535``, a scan enable net from ``rebuffer13543`` to five scan enable
pins of the strip queue, whose Metal2 and Metal3 wires pass over the
``inv_1`` of c6_r0 at (1323.36, 241.92) um. The router moved them to reach
that spare's pins; the stage destroys the wires of the named nets only, and
holding the other nets does not stop the detailed router (a weakness of
release 1.3.1's record).

Fix: ``flow/eco/rehearsal-1.5.eco`` takes the ``buf_4`` of c6_r0
(``spare_c6_r0_3``) for the second hop in place of the inverter pair, on the
same nets. ``REHEARSAL_PATCH`` names it.

Second attempt, passed:

* ECO stage: 6 nets touched and rerouted (the two new nets, the two tie nets
  that gave up a spare input, the two register outputs), no cell added,
  removed, moved or resized; connect 0.7 s, global route 1.2 s, detailed
  route 1.9 s, no antenna violation.
* Extent check: every one of the 42,988 other nets unchanged; the rows,
  tracks, blockages, vias, components, pins and supply nets unchanged.
* Spare check: passed, 2.46% of the other standard cells.
* Timing at 144 MHz with extracted wires, base against ECO: setup +0.417
  and +1.528 ns at the slow and fast corners in both, hold +0.332 and
  +0.116 ns in both.
* ``signoff run signoff/lva-144-eco.toml --only frozen``: 11 of 11 items
  passed (ports, pins, pin order, outline, placement, base layers, logic,
  TopVia1 to TopMetal2).

WHOLE_SIGNOFF_PLACEHOLDER
