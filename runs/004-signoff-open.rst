Run 004: whole sign-off from a clean build, SIGNOFF OPEN
========================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from an empty build
folder at commit 95388ff (RTL frozen at e71f42c) in 26 minutes on this
machine, four of them for the layout, and ran the sign-off command and the
project's own checks. The verdict was SIGNOFF OPEN: 28 checks passed, and
the one item open is the general mutant draw, which stands in
``signoff/pending``. The report's lines are in ``reports/004-signoff.txt``,
and ``signoff.csv`` holds the recorded figures.

::

    OPEN  mutants      1 of 2 items passed, 461 s
    PASS  slack        39 of 39 items passed, 305 s
    PASS  drc          3 of 3 items passed, 1320 s
    PASS  lvs          12 of 12 items passed, 1245 s
    SIGNOFF OPEN lva (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

======================================== =============== ===============
figure                                   run 003         run 004
======================================== =============== ===============
synthesized cells                        40,580          40,556
setup slack, slow corner (ns)            +0.829          +0.832
hold slack, fast corner (ns)             +0.010          +0.020
clock skew / latency at slow (ns)        --              0.183 / 1.571
register skew at the ports (ns)          --              0.082
power on the workload (mW)               57.27           57.32
static IR drop (%)                       passed          0.035
wire length (um)                         2,531,913       2,594,293
router violations, DRC markers           0, 0            0, 0
mutants caught, general / control        could not run   25 of 30 / 100%
lines / branches covered (%)             98.8 / 97.5     98.8 / 97.5
======================================== =============== ===============

The worst setup path is still an SRAM read into its capture register, and
the worst hold path is still an SRAM input at the fast corner. The DRC ran
without the extra rules. Run 003 had passed them on the layout from before
the occlusion unit's write decoding changed. The own checks passed: chains 0 to
6 of 1,175 or 1,176 flops and chain 7 of 125 shifted a pattern unchanged on
the final netlist, the placed netlist was proved equal to the RTL, the
four-state run showed no unknown control output, and the floorplan check
measured 53.11% starting utilization.

The static drop is small because the sign-off feeds each rail over all 82
of its TopMetal1 pin shapes, as the chip's grid will. The chip's own drop
comes on top of it.

While this run was in progress, a CI run in a separate checkout wrote its
synthesis and placement into the same build cache, through a link to the
cache that had been committed by mistake. The synthesis is deterministic
(a third synthesis gave an identical netlist) and the final layout files
were not touched, so the figures stand. The link is no longer in the
repository.
