Run 067: rehearsal of the metal-only ECO on the 1.3 base
========================================================

The rehearsal puts one spare buffer, ``spare_c2_r1_18`` of cluster c2_r1,
between two stages of the clusterer's seam edge shift register
(``flow/eco/rehearsal.eco``): its input takes the net
``u_clusterer.seam_edge[79]`` off its tie net, and its output drives a new
net, ``eco_rehearsal_seam_edge_80``, which takes over the D pin of
``seam_edge[80]`` alone. The change is function-neutral and is not
released. At commit 8352e31, right after the whole sign-off of the base
(run 066), ``make metal-eco ECO_PATCH=flow/eco/rehearsal.eco NUM_CORES=4``
applied it to the base's routed database in ``build/eco``, and
``signoff run signoff/lva-eco.toml --record`` judged the result against
that base. It gave SIGNOFF PASS with 30 checks passed and 4 not applicable
(rebuilt views, hardened blocks, listed faults, earlier recorded figures of
this configuration) in 59 minutes, 59 of them in the DRC deck run beside
the others. Report lines are in ``runs/reports/067-eco-signoff.txt`` and
the stage's summary in ``runs/reports/067-eco-summary.txt``.

Frozen check
------------

The configuration holds ports, pins, pin order, outline, placement, base
layers and logic to the base's final DEF, and the layers above Metal5
(TopVia1, TopMetal1, TopVia2, TopMetal2). Every item had 0 changes::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

The three rerouted nets are ``u_clusterer.seam_edge[79]``, the new net and
the tie net ``spare_c2_r1_21_tie``. A comparison of the two final DEFs
finds no other net changed, and the three nets' wires lie on Metal1 to
Metal3 and Via1 to Via2, the layers that changed; Metal4, Metal5 and the
layers above are as in the base.

Timing against the base
-----------------------

=============================== ============ ============
figure                          base         ECO
                                (run 066)    (run 067)
=============================== ============ ============
setup, slow corner, sign-off    +0.632 ns    +0.632 ns
hold, fast corner, sign-off     +0.132 ns    +0.132 ns
setup into seam_edge[80], slow  +7.328 ns    +7.211 ns
hold into seam_edge[80], fast   +0.185 ns    +0.227 ns
power on the workload           47.21 mW     47.21 mW
signal wire length              2,186.85 mm  2,186.86 mm
=============================== ============ ============

The slack into ``seam_edge[80]`` comes from a timing session of the
project's own on each final netlist with its extracted parasitics (one
corner a session, functional constraints). The buffer takes 0.12 ns of
setup and adds 0.04 ns of hold on that path, and the block's worst paths
are those of the base.

Run times
---------

================================ ============
step                             wall time
================================ ============
pins reconnected                 0.9 s
incremental global route         1.5 s
detailed route                   2.5 s
antenna check and repair         0.0 s
stage in all                     7 s
final DEF, GDS merge             27 s
extraction and ECO timing        43 s
base timing                      7 s
views                            9 s
``make metal-eco`` in all        1 min 41 s
sign-off of the ECO              59 min
================================ ============

No step failed on the 1.3 base. On the trial base of run 064 the stage
was first developed with a rehearsal that named two gates by the names
synthesis gave them; those names do not hold in another build, so the
patch of this run names registers and spares only. In that development the
frozen table first listed Metal1 to Metal5 as frozen layers and failed on
the layers the ECO had to change, and the sign-off command refused the
layout tool's database as the start (a newer schema), so the base's final
DEF is the start. The stage's own guards were seen to fail on three bad
patches (an output onto a net that has a driver, a malformed line, a new
net with no load); the guards on an added or resized cell and on an
antenna violation were not set off by any input.
