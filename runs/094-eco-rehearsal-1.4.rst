Run 094: rehearsal of the metal-only ECO on the 1.4 layout
==========================================================

The metal-only ECO stage must still work on the base of release 1.4. The
rehearsal patch ``flow/eco/rehearsal-1.4.eco`` makes two function-neutral
changes with spares of the new mix: the ``buf_4`` of cluster c5_r0 between
the register file's ``HYSTERESIS`` bit 2 and its copy in the sender's
holding register (``cfg_clk``), and the ``inv_4`` and ``inv_1`` of c6_r0 in
series between the received copy's bit 41 and strip entry 0's
``hysteresis[10]`` (``clk``). ``make eco-rehearsal NUM_CORES=4`` ran on the
routed layout of run 093 (commit fa5d266, in ``build/flow``) while that
run's sign-off went on, and then ``signoff run signoff/lva-eco.toml --only
frozen`` with an output folder of its own. Not released.

The stage connected the three spares by name, destroyed the wires of the 5
nets whose pins changed, and rerouted them by incremental global and
detailed routing in metal alone (connect 1.2 s, global route 2.0 s,
detailed route 2.7 s, no antenna violation). The whole target took 2 min
23 s: stage 9 s, finish 28 s, extraction and timing 40 s, base timing 8 s,
views 17 s, then the extent and spare checks.

================================== ==========================================
check                              result
================================== ==========================================
cells added, removed, resized,     0, 0, 0, 0
moved (stage and ECO summary)
extent check (``make eco-extent``)  PASS, 0 items failed: 126,552
                                   components, 185 pins, 364 rows, both
                                   special nets and 41,148 nets that the
                                   patch does not name unchanged; the 8
                                   named nets rerouted on Metal1 to Metal5
                                   and Via1 to Via4
spare check with the patch         all passed: 3 used (``buf_4``, ``inv_4``,
                                   ``inv_1``), 753 left, 2 of 50 clusters
                                   touched, no tie net left without loads
sign-off frozen (``lva-eco.toml``) PASS, 11 of 11 items: ports, pins, pin
                                   order, outline, placement, base layers,
                                   logic and TopVia1 to TopMetal2 unchanged;
                                   cells added, removed, resized and moved
                                   0, nets rerouted 8
setup, slow / fast (flow)          +0.771 / +1.918 ns, as the base
hold, slow / fast (flow)           +0.329 / +0.109 ns, as the base
================================== ==========================================

The farthest used spare, the ``inv_4`` of c6_r0, stands 107 um from the
farthest pin of its input net. Neither net is long enough to show the gain
of the drive-4 cells over release 1.3.1's drive-1 repeaters on a net of
500 um, which stays unmeasured.

Not run on the rehearsal: the rest of the sign-off (DRC, LVS, static drop,
timing by the sign-off), the scan shift and the views read-back. The
project does not test the sign-off's own frozen check on a bad input.
