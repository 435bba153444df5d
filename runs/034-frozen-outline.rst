Run 034: the frozen RTL in its new outline
==========================================

With the RTL frozen at commit 86c08a8, ``flow/start_utilization.tcl``
measured 729,926 um2 of standard cells (registers counted as scan flops) and
577,296 um2 of macros, and ``scripts/outline.py`` derived a die of
2038.40 x 1274.96 um with a core of 1998.24 x 1232.28 um at 53.09% (the
specification's Size section). A trial layout of commit 6bc344d, with
8 threads in the main build folder, went through every stage before the
whole sign-off run was started:

=============================== =========================
figure                          value
=============================== =========================
starting utilization            53.09% (check passed)
utilization of the floorplan    52.76%
DEF, synthesis buffers removed
global route overflow           0 (10 antenna diodes)
setup after global route, slow  +0.83 ns
routed setup, slow (flow)       +0.819 ns
routed hold, fast, after ECO    +0.086 ns (flow's timer)
=============================== =========================

The macro rows, pin edges, channel and pin gap were kept as in release 1.0;
the channel and gap are 311.5 um wide and the macros' keep-outs stay at 10
um to the side and 20 um toward the band (Size). At placement, with ideal
clocks, the east port registers' reset pins read -2.5 ns behind the reset
buffer chain (run 032); the tree's repair clears it. The layout was then
discarded, and the sign-off run 035 rebuilt everything from an empty build
folder. Only the flow's own reports were read here.

Before the freeze, a layout of the RTL of that hour (33,856 cells, with an
earlier and smaller read scheduler that was later replaced) was taken
through every stage in a scratch copy, in an outline derived the same way
(53.10%): global route without overflow, routed setup +0.648 ns and hold
+0.123 ns in the flow's reports (row 038 of ``runs/runs.csv``). It showed
that the hooks and the port placement work in a smaller outline before the
RTL was frozen.
