Run 106: why the test input lost 1.47 ns with the pin gap open
==============================================================

Trial t2 of run 088 took the blockage out of the lower 90.72 um of the south
pin gap. Its global route ended at -1.47 ns of setup on paths from the test
inputs, and the cause was not traced. This run repeats the trial and its
control to global route and follows the worst path through each stage.

Builds, each ``make synth place cts grt NUM_CORES=4`` in a clone of its own
with an empty build folder:

* 1.3.1 flow, gap open: commit 6d33d6a (the flow of run 088's trials) with
  the blockage's one ``odb::dbBlockage_create`` taken out of
  ``flow/macros.tcl``, as in t2;
* 1.3.1 flow, control: commit 6d33d6a unchanged, as t0;
* 1.4 flow, gap open: commit 61e6f77 with the same line taken out;
* 1.4 flow, control: the layout of run 105 (commit 61e6f77, 8 threads).

The 1.3.1 trial gave the same figures as t2: no overflow, -1.47 ns of worst
setup and -139.49 ns in total at global route. The 1.4 control gave
+0.73 ns.

The path
--------

The worst path starts at ``test_mode``, which selects the reset of the
assigner's registers in the reset bypass multiplexer ``_27457_``
(``mux2``), and ends at the recovery check of
``u_assigner.u_east_queue.out_data[3]`` at the die's east end. It was timed
with the stage's own constraints and estimated wires (``read_db``,
``read_sdc``, ``estimate_parasitics``) after each stage, with a scratch
script kept outside the repository; ``scan_en``'s worst path met by
+0.91 ns and is not part of the miss.

========================= ============ ========================== ================== ================
build                     stage        multiplexer at (um)        buffers on the     slack of the
                                                                  path (1)           path, slow
========================= ============ ========================== ================== ================
1.3.1 flow, gap open      placement    (1088.1, 29.5)             44                 -1.588 ns
                          clock tree   (1086.7, 30.2)             44                 -1.552 ns
                          global route (1086.7, 30.2)             44                 -1.472 ns
1.3.1 flow, control       placement    (1096.0, 120.4)            7                  +1.998 ns
                          clock tree   (1108.8, 117.2)            6                  +1.602 ns
                          global route (1108.8, 117.2)            6                  +1.616 ns
1.4 flow, gap open        placement    (1088.1, 29.5)             44                 -1.588 ns
                          clock tree   (1088.2, 22.7)             6                  +1.995 ns
                          global route (1088.2, 22.7)             6                  +2.122 ns
1.4 flow, control         placement    (1096.0, 120.4)            7                  +1.998 ns
                          global route (1114.1, 124.7)            8                  +1.575 ns
========================= ============ ========================== ================== ================

(1) cells named ``rebuffer*``, which the placer's timing repair inserts;
placement is the global placement's database.

Cause. With the gap open, global placement puts the multiplexer at the foot
of the gap, 30 um from the die's edge, and its timing repair strings 44
buffers (``buf_8`` and ``buf_16``) on the reset net from there to the east
queue: up the gap to y = 166 um and about 900 um east along the band, a
buffer every 20 um or so, each adding 0.10 ns, about 4.4 ns in all. With
the blockage, the multiplexer stands at y = 120 um and the repair puts 7
buffers on the same path. The chain, not the wire, costs the time.

Why it stayed in 1.3.1 and not in 1.4. In the 1.3.1 flow the repair after
the clock tree, with no setup margin, found 1,776 failing endpoints, judged
its target out of reach from the pace of its first steps, took fewer steps
and removed no buffer; the chain went on to global route and to the routed
layout of t2 (+0.268 ns after the routed ECO). The 1.4 flow repairs with a
setup margin of 0.6 ns (``SETUP_SLACK_MARGIN``, run 090). Its repair after
the tree removed 968 buffers, the chain among them, and the path holds 6.
With the gap open the 1.4 flow reaches global route with no overflow and
+0.71 ns of worst setup, against +0.73 ns with the blockage.

The blockage stays in release 1.4 for the reason it was put in: the control
registers in the gap stay within the spare clusters' reach (specification,
section Spare cells and metal-only changes). The chain forms in global
placement in both flows, and only the later repair takes it out; a flow
whose later repair keeps no margin would keep it again. No routed layout
with the gap open was built in the 1.4 flow, and no sign-off was run on one.
