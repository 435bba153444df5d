Run 108: a write before the copy window in every case of the window bench
==========================================================================

Run 104 found that only the workload and random cases of the copy window
bench place a write before the window, so an RTL copy that hands the copy
sender the layer mode 80 ns late passed ``row_transition`` and
``depth_map``. Each of the two now gets two more offsets in the sign-off's
extra bench (``signoff/lva.block.toml``), which ``make copy-window`` reads
its cases and offsets from since commit c59adb3 (before it, it held a copy
of them), with the bench file unchanged:

=============== ========================== ==================================
case            offsets before             offsets now
=============== ========================== ==================================
row_transition  -17,-11,-5,-1,3            -17,-11,-5,-1,3,6,9
depth_map       -13,-7,-3,1                -13,-7,-3,1,5,8
=============== ========================== ==================================

With offsets 6 and 9 (row_transition) and 5 and 8 (depth_map), the write is
acknowledged 28, 51, 18 and 43 ns before the window opens.

``make copy-window NUM_CORES=4`` on the RTL and on the final netlist of the
layout of run 105 (commit 61e6f77) gave 8 of 8 runs passed: 39 writes in 26
passes (35 in 22 before), 249,600 records checked, windows of 133.3 to
150.0 ns as before.

================ ======= ======== ======= ======= ======= ===================
case             before  early    middle  late    after   new mode taken
================ ======= ======== ======= ======= ======= ===================
workload         2       2        3       4       3       4 (before, early)
random           2       4        5       1       0       6 (before, early)
row_transition   2       2        1       1       1       4 (before, early)
depth_map        2       1        2       1       0       3 (before, early)
total            8       9        11      7       4       17
================ ======= ======== ======= ======= ======= ===================

On the bad copy of run 104, ``make copy-window RTL_FILES=...`` failed all
four RTL runs, each by the rule for a write before the window alone, for
example ``pass 5 strip 1 took mode 0, but the write before the window asks
for mode 1`` (row_transition) and ``pass 4 strip 1 took mode 2, but the
write before the window asks for mode 3`` (depth_map); the netlist runs,
on the unchanged final netlist, passed.

The sign-off ran the extra bench with these offsets inside its coverage and
mutant checks in run 107 (``signoff/lva-eco.toml``, which includes the same
``signoff/lva.block.toml``): both passed with the figures of run 098, and
its own simulator's runs of the bench gave the same places (2 writes before
the window in each case). No whole sign-off of ``signoff/lva.toml`` was run
with them; release 1.4's run 099 used the offsets of run 092.
