Run 097: fill between the south port drivers, and setup repaired on the extracted wires
========================================================================================

Run 093 failed the DRC on one NW.b and two pSD.b markers between drivers
of the register port's outputs in the lowest core row of the south pin gap.
Each driver had been cut out of the gap's placement blockage by its own
outline, so the gaps of one and two sites between neighbours stayed
blocked, took no fill cell, and left the two cells' NWell and pSD closer
than the rules allow. The flow now cuts one span a row out of the
blockage, from the row's first driver to its last (commit fac426f), so that
the fill step closes the gaps.

The whole flow at commit 8973229's layout files, at four threads in a
scratch clone (``make synth place cts grt route eco gds``), gave a layout
whose clip around the gap (x = 1050 to 1350 um, y = 0 to 60 um, taken from
the final GDS with KLayout and run through the kit's ``run_drc.py`` with
the extra rules and without density) has no NW.b or pSD.b marker. The same
clip of run 093's GDS had both:

=================================== ============== ==============
marker in the clip                  run 093        this run
=================================== ============== ==============
NW.b                                1              0
pSD.b                               2              0
M3.d                                1              0
TV1.a, TV1.c, TV1.d (clip's edge)   1, 1, 3        1, 1, 3
=================================== ============== ==============

The TopVia1 markers lie where the clip's edge cuts the grid's via arrays,
and the Metal3 marker of run 093 where it cut a wire; the whole GDS has
neither (run 093's DRC found only the three markers).

The new placement moved the weak path of run 090 again: ``out_ready`` into
``u_assigner.record_sent`` through a ``nor2b_1`` with 1.37 ns of transition
read +0.73 ns at global route, above the repairs' margin, and +0.357 ns
with extracted wires after routing. The hold ECO on the routed database,
which already reads the extracted parasitics, now repairs setup to the
flow's margin before it repairs hold (commit a4f9444). Run again on this
layout, it took the path to +0.705 ns:

========================================= ============ ============
figure (flow, extracted)                  before ECO   after ECO
========================================= ============ ============
setup, slow corner                        +0.356 ns    +0.705 ns
hold, fast corner                         +0.062 ns    +0.089 ns
instances                                 127,616      127,757
nets routed again                                      321
========================================= ============ ============

Not checked on this layout: the rest of the DRC (only the clip was run),
the sign-off, and power. Slews over 0.6 ns remain on about 2,000 pins of
the design, all within the Liberty limits that the sign-off applies; a
flow-wide slew limit was judged too large a change for this release.
