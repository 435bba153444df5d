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

Whole sign-off (run 121): ``signoff run signoff/lva-144-eco.toml --record``
on that rehearsal in the main checkout, after the release runs had ended,
gave SIGNOFF PASS with 30 checks passed; not applicable: rebuilt views,
hardened blocks, listed faults, and the record, which wrote the 20 figures
of ``lva-144-eco`` to ``runs/signoff.csv``. The frozen check held 11 of 11
items to the layout of ``build/flow``: cells added, removed, resized and
moved 0, nets rerouted 6. Setup +0.425 ns, hold +0.127 ns and 53.94 mW at
144 MHz, as the base; wire length 2,259.5 mm against 2,259.3 mm. DRC took 61
minutes. Report lines in ``runs/reports/117/117-eco-signoff-144.txt``. The
rehearsal's views were written by the stage and not read back, and scan
shift was not run on it. ``signoff/lva-eco.toml`` (120 MHz) was not run
whole on it; its rows in ``runs/signoff.csv`` are still release 1.4's.
