Run 105: what a drive-4 spare gains over a drive-1 spare on a 600 um net
========================================================================

Release 1.4 holds a ``buf_4`` and an ``inv_4`` in every spare cluster, in
place of release 1.3's ``buf_1`` and second ``inv_1``, because release 1.3.1
drove the layer selection about 550 um with drive-1 cells (specification,
section Spare cells and metal-only changes). The rehearsal of run 094 drove
nets of about 10 and 170 um only, so the gain on a long net was not
measured. This run measures it on the 1.4 layout.

Patches. ``flow/eco/drive-1.eco`` and ``flow/eco/drive-4.eco`` take the
assigner's ``x_2[10]`` to ``x_3[10]`` hop, a register-to-register net of
447.5 um in the base with 6.85 ns of setup slack, through the ``inv_1`` and
the ``inv_4`` of cluster c6_r0, about 145 um west of ``x_2[10]``. The second
inverter drives the rest of the hop to ``x_3[10]``: 609 um of routed wire
and 76 fF at the slow corner. The two patches differ only in the order of
the two inverters, so the long net is driven by the ``inv_1`` in one and by
the ``inv_4`` in the other. Both are function-neutral.

Run. The layout of commit 61e6f77 (``make synth place cts grt route eco gds
views``, 8 threads, setup +0.705 ns and hold +0.089 ns in the flow's
report, as run 098), then ``make eco-drive NUM_CORES=4`` with the files of
commit 33b1888, which applies each patch by ``make metal-eco`` with
``ECO_BASE_DIR=build/flow`` and reports the paths through the moved pin with
``flow/report_eco_paths.tcl``, new in this run, on the base and on each
ECO. Each ECO took about 1 min 35 s; both
changed 5 nets, 3 of them rerouted, with no antenna violation, no cell
added, removed or resized, and the extent check passing. The worst slack of
the block stayed +0.705 / +1.889 ns (setup, slow / fast) and +0.265 /
+0.089 ns (hold).

Path ``x_2[10]`` to ``x_3[10]``, extracted parasitics, one corner a session:

=============================== ============= ============= =============
figure                          base          long net on   long net on
                                              ``inv_1``     ``inv_4``
=============================== ============= ============= =============
wire driven by the last cell    447.5 um      609.6 um      608.9 um
                                (the flop)
load of that cell, slow         87 fF         76 fF         76 fF
its delay, slow                 0.728 ns      0.386 ns      0.149 ns
                                (clock to Q)
transition at ``x_3[10]/D``,    0.558 ns      0.481 ns      0.151 ns
slow
setup slack, slow               6.847 ns      6.571 ns      6.878 ns
setup slack, fast               7.642 ns      7.543 ns      7.626 ns
arrival at ``x_3[10]/D``, slow  2.269 ns      2.561 ns      2.367 ns
setup time of ``x_3[10]``, slow 0.484 ns      0.466 ns      0.352 ns
hold slack, slow                0.845 ns      1.060 ns      0.849 ns
hold slack, fast                0.264 ns      0.342 ns      0.288 ns
=============================== ============= ============= =============

On about 600 um the ``inv_4`` drives the wire in 0.149 ns against 0.386 ns
for the ``inv_1``, with a third of its transition (0.151 against 0.481 ns).
The data arrive 0.194 ns earlier, the sharper edge shortens the capturing
flip-flop's setup time by 0.114 ns, and the path has 0.307 ns more setup
slack at the slow corner. Against the base, where the register drove the
whole hop itself (0.728 ns, 0.558 ns of transition), the two inverters and
the 145 um back to the cluster make the data 0.098 ns later, and the
sharper edge wins back more than that in setup time: the slack is 0.031 ns
above the base's. The hold slack falls by 0.054 ns at
the fast corner from the ``inv_1`` order to the ``inv_4`` order, and stays
above the base's.

Not measured. The ``buf_4`` was not put on a long net; it was seen only on
the 10 um net of run 094. One net at one place was measured, rising and
falling edges as the worst path gives them. Release 1.3.1's repeater chain
(an ``inv_1`` and two ``buf_1``) cannot be built on 1.4, whose clusters hold
no ``buf_1``, so it was not put beside these figures. Neither ECO was signed
off.
