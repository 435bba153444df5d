Runs 044 to 049: routed trials of the clock gating, unit by unit
================================================================

Each unit's clock gating (specification, section Power) was first built
alone on the RTL of release 1.1, in a scratch copy, and taken through the
whole layout flow to a routed and extracted layout at four threads. The
sign-off command's power group (``signoff run signoff/lva.toml --only power``
with its own output folder) then gave the power of that layout on the
alternating-layer workload. Run 048 put the first three changes together on
main. In every trial the bench (12 runs), the four-state check and the
workload on the RTL and on the final netlist passed, bit-exact with 10,097
bench cycles, and coverage and the mutant check passed on the trial's RTL.

Before and after
----------------

Power in mW at the typical corner, with the parasitics of each trial's own
layout. Setup and hold are the flow's routed figures after the hold ECO, at
the slow and fast corners.

==== ============================== ======= ======= ======= ======= ======= ====== ====== =======
run  change                         total   clock   seq.    comb.   macro   setup  hold   cells
==== ============================== ======= ======= ======= ======= ======= ====== ====== =======
035  release 1.1 (sign-off)         59.09   10.99   29.73   6.16    12.21   0.834  0.132  33,395
044  clusterer and divider          56.26   10.14   27.64   6.27    12.21   0.815  0.100  33,304
045  assigner, east queue,          57.41   10.52   28.40   6.26    12.22   0.569  0.121  33,359
     occlusion unit, register
     port, strip queue
046  read scheduler                 54.45    9.58   26.61   6.05    12.22   0.680  0.116  33,352
047  matcher                        58.98   11.06   29.39   6.31    12.22   0.755  0.131  33,477
049  line buffer and luma writers   56.17   10.21   27.60   6.15    12.21   0.736  0.115  33,146
048  044, 045 and 046 together      50.22    8.57   23.22   6.21    12.22   0.793  0.066  32,202
==== ============================== ======= ======= ======= ======= ======= ====== ====== =======

(cells: synthesized cells at W = 3 with the eight macros.) The savings of
the single changes add up: 2.83, 1.68 and 4.64 mW give 9.15 mW, and run 048
measured 8.87 mW for the three together. The matcher's change saved 0.33 mW
in its own flip-flops on the workload, of which the rebuilt clock tree and
logic of its layout took back 0.22 mW; its purpose is the idle stream, in
which its pipeline no longer clocks. Three trials of nearly the same line
buffer RTL gave 55.74, 56.49 and 56.17 mW, so a single trial is good to
about 0.4 mW, mostly through the clock tree that each layout builds anew.

================================ =========== ============ ==================
unit                             estimate    measured     its flip-flops
                                 (run 043)   alone        and gates
================================ =========== ============ ==================
read scheduler                   3.8         4.64         3.61 to 0.48
line buffer and luma writers     2.9         2.92         4.59 to 2.56
clusterer and divider            2.5         2.83         2.54 to 0.50
assigner side                    1.4         1.68         2.32 to 1.17
matcher                          0.46        0.11         0.33 less
================================ =========== ============ ==================

Timing
------

Every new gate's enable was timed on its trial's routed database at both
corners. The least setup slack into a new enable was 0.793 ns, from
``out_ready`` into the gate of the east queue's slot 2 (run 045), against a
stated bar of 0.3 ns, and the least hold slack 0.268 ns (run 046). The worst
setup path of each trial is still a reference SRAM's read into its capture
register, whose slack moves with the clock tree by up to 0.25 ns between
layouts (0.569 ns in run 045). The depth-order loop kept 5.61 ns in run 045.

Mutants
-------

The mutant check passed in every trial at 26 of 30 and 18 to 20 of 20. New
survivors appeared in two units: the clusterer's ``class_valid`` without
reset and bit 5 of its intake row counter stuck at 0 (run 044), and the
read scheduler's ``held_valid`` without reset and a strip queue entry's
row count without reset (run 046). They are answered in the survivor
testbench or by proofs (see the release record). In the line buffer's trial
the removal of ``sram_reading`` left a survivor, a chip select stuck high
after a write, which repeats the same write at the same address and which
no output shows. That removal saved about 0.05 mW and was not kept, so the
line buffer keeps release 1.1's register there.

Failed or not run
-----------------

An earlier variant of the line buffer's change stopped at global route on
one Metal2 edge over capacity in the clusterer's area, and its power was
taken from a layout routed past that gate by hand. The trials ran no
equivalence check, no gate-level simulation with the sign-off's random
starts and no whole sign-off. Each trial's figures come from one placement
and clock tree; run 048 is the first with several changes together.
