Run 088: clock tree trials
==========================

Release 1.3's clock tree drew 8.12 mW on the workload against 7.28 mW in
release 1.2, with 122 buffers more (runs 053 and 066). The candidates were
the spare clusters, the blockage in the lower 90.72 um of the south pin gap
and the placer's spread. Each trial below is the whole layout flow on the
1.3.1 RTL (synthesis, placement with the pins of release 1.3, clock tree,
routing, hold ECO and GDS, at four threads), followed by the sign-off
command's power group (``signoff run signoff/lva.toml --only power`` with an
output folder of its own) and ``make power-report``. A trial changes one
thing against the flow of commit 6d33d6a: ``PRE_RESIZE_TCL`` left empty (no
spares), the blockage taken out of ``flow/macros.tcl`` (no blockage), or the
tree builder's leaf slew aim set on its command line, rebuilt from the
clock tree on the trial's own placement.

Two controls come first. Release 1.3's netlist through its own flow at four
threads gives the tree of release run 070 exactly (1,532 buffers from the
tree builder, skew 166.5 ps), and trial t0 at eight threads gives t0's tree
exactly, so the thread count is not a cause and each row below repeats.

Cause
-----

With the tree builder's default aim, the three placements of the same
netlist give 7.00, 8.07 and 8.21 mW of clock power. Taking the spares out
raises it by 1.07 mW and taking the blockage out by 1.21 mW, so neither adds
power by itself. What moves is the size of the leaf cells: the builder
aims at a slew of 83.6 ps at the registers (its report, from the libraries'
pace), and whether a placement lets it reach that with ``buf_4`` or makes it
take ``buf_8`` and ``buf_16`` decides about 1 mW. Release 1.2 and t0 came out
with about 500 ``buf_8``, release 1.3, t1 and t2 with 780 to 930. The parts of
the tree behind the window arrays' and the matcher's gates grow most (0.65
to 0.68 mW each in t0, 0.75 to 0.86 mW in t1 and t2). The 1.3 rise is
therefore the placer's spread of that draw meeting a slew aim that is far
tighter than the sign-off asks (150 ps at the typical corner; release 1.3
had 68 ps), not the spares or the blockage.

Recovery
--------

The aim is set on the tree builder's command line (``-max_slew 0.15``,
tools/tools.mk, commit b58ab72). The leaves are then sized for what the
sign-off allows, the builder uses inverter pairs of drive 2 and 4 where it
used ``buf_8``, and the tree draws 5.68 to 5.97 mW on all three placements.
Flip-flop power does not rise with the slower clock edge (20.60 to 20.70
mW against 20.71 to 20.77). An aim of 0.12 ns gave 6.68 to 7.16 mW. On t0
with 0.15 ns the sign-off's clocks, slack and electrical groups passed
(``--only clocks,slack,electrical``): clock slew 89.5 ps at the typical
corner, skew 0.184 ns, setup +0.759 ns, hold +0.124 ns.
The sign-off's frozen group on t0 with the default aim (``--only frozen``,
against the rebuilt 1.3 base) passed all 7 items: placed from the table of
release 1.3's pins, the layout keeps its ports, pins, pin order, outline and
TopMetal1 to TopMetal2.

======== ====== ======== ======= ======================================= ======= ======= ======== ======= ======
trial    spares blockage aim     clock cells, final                      clock   total   flip-    setup   hold
                                                                         mW      mW      flops mW ns (1)  ns (1)
======== ====== ======== ======= ======================================= ======= ======= ======== ======= ======
1.2 (2)  no     no       default 1,452: 490 buf_8, 69 buf_16             7.28    46.62   20.88
1.3 (2)  yes    yes      default 1,574: 782 buf_8, 88 buf_16             8.12    47.21   20.75
t0       yes    yes      default 1,525: 505 buf_8, 54 buf_16             7.00    46.19   20.73    +0.802  +0.100
t1       no     yes      default 1,580: 910 buf_8, 74 buf_16             8.07    47.31   20.77    +0.748  +0.130
t2       yes    no       default 1,543: 929 buf_8, 76 buf_16             8.21    47.37   20.71    +0.268  +0.098
t0       yes    yes      0.12 ns 1,639: 342 buf_8, 51 buf_16             7.16    46.43   20.72    +0.703  +0.096
t1       no     yes      0.12 ns 1,550: 453 buf_8, 60 buf_16             6.76    46.00   20.72    +0.629  +0.074
t2       yes    no       0.12 ns 1,596: 448 buf_8, 32 buf_16             6.68    45.80   20.64    +0.495  +0.122
t0       yes    yes      0.15 ns 1,603: 109 buf_8, 505 inv_2, 661 inv_4  5.76    44.89   20.69    +0.749  +0.124
t1       no     yes      0.15 ns 1,623: 126 buf_8, 458 inv_2, 670 inv_4  5.97    45.12   20.70    +0.767  +0.089
t2       yes    no       0.15 ns 1,645: 112 buf_8, 576 inv_2, 582 inv_4  5.68    44.70   20.60    +0.729  +0.105
======== ====== ======== ======= ======================================= ======= ======= ======== ======= ======

(1) the flow's routed timing at the slow (setup) and fast (hold) corners
after the hold ECO; (2) release runs 053 and 066, sign-off figures.

Without the blockage, global route ended at -1.47 ns of setup on paths
from the test inputs (``test_mode``, ``scan_en``), and the routed layout kept
+0.268 ns. The blockage stays. Why the open gap slows those paths was not
traced here; run 106 traced it to a chain of 44 buffers that global
placement puts on the test mode's reset select path.

The trials use release 1.3's spare mix. The spread of about 0.3 mW that
remains between placements with the 0.15 ns aim is not resolved further.
Glitch power is not counted.
