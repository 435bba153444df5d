Run 093: first whole sign-off of release 1.4
============================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
fa5d266, with the 1.3 base rebuilt by ``make base`` (digest passed). The
flow took about 5 minutes, the base 5 and the sign-off command 63, most of
it the DRC with the kit's main and extra rules. The verdict was SIGNOFF
FAIL: 29 checks passed, 4 had nothing to judge, and the DRC found three
markers. The project's own checks did not run, since the make target stops
at the sign-off's failure.

::

    FAIL  drc          3 of 5 items passed, 3767 s
            fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (1148.16, 25.64) in lva
            fail rule/pSD.b: 2 of 'Min. pSD space or notch ...' at (1140.81, 22.68) in lva, (1140.77, 25.36) in lva
    SIGNOFF FAIL lva (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

The three markers lie in the lowest core row of the south pin gap, among
the drivers of the register port's outputs. ``flow/port_drivers.tcl`` cut
each driver out of the gap's placement blockage by its own outline, so the
gaps of one and two sites between neighbouring drivers stayed under the
blockage and took no fill cell. The NWell and pSD of the two cells then end
closer than the rules allow (0.62 and 0.31 um), where a fill cell would have
joined them. Run 089 had checked its layout with the sign-off's placement,
routing and antenna groups, not with the DRC.

The kit's deck run on a clip of the final GDS around the gap (x = 1050 to
1350 um, y = 0 to 60 um, ``run_drc.py`` with and without the extra rules)
found the same NW.b and pSD.b markers in 70 s, besides markers on TopVia1
and Metal3 that the clip's edges cut. The flow now cuts one span a row out
of the blockage, from the row's first driver to its last, so that the fill
step fills the gaps between them (run 097 checks the clip of the new
layout before the next whole sign-off).

The other figures of this run, which the next whole run must give again:
setup +0.780 ns and hold +0.122 ns in both modes at every corner, power on
the workload 45.41 mW (clock tree 6.26 mW, flip-flops 20.67, logic 6.26,
SRAMs 12.22), static drop 0.025%, clock slew 93.1 ps at the typical corner
and skew 0.177 ns, coverage 98.9 and 97.5%, mutants 93.3 and 90.0%, frozen
8 of 8 items against the 1.3 base, equivalence and rtl passed, LVS clean,
no antenna violation. Report lines are in ``runs/reports/093-signoff.txt``.
