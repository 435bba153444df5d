Run 077: trials of the layer mode patch on the 1.3 base
========================================================

Five trials of ``make metal-eco`` with drafts of ``flow/eco/layer_mode.eco``
(release 1.3.1's ``LAYER_MODE``), each at 8 threads on the routed database
of run 066's base, whose final DEF is that of release run 070 byte for byte,
into build folders of their own. Each trial's patch was written by
``scripts/eco_layer_mode.py`` as it then stood. The stage itself took about
6 s (connect, global route, detailed route, antennas) and the whole target
about 1 min 40 s. The extent was judged by a comparison of the two final
DEFs, net by net, against the nets that the patch names or that its moved
pins leave.

=========== ======================================== ============ ============ =========================================
trial       change against the one before            setup, slow  hold, fast   nets of the base moved that the patch
                                                                               does not name
=========== ======================================== ============ ============ =========================================
1           first draft: inv_1 cells as inverters,   +0.631 ns    +0.127 ns    ``_01789_`` (cluster c5_r0) and
            E's two drivers inv_1                                              ``net8891`` (cluster c8_r0)
2           every other net held dont_touch in the   +0.631 ns    +0.127 ns    the same two: the router does not keep
            stage before the route                                             held nets' wires, so the hold was taken
                                                                               out again
3           a21oi_1 (A1, A2 tied low) for the        (not read)   (not read)   ``_01789_`` alone; it now jogs past
            second inverter of c5_r0 and of c8_r0                              the pin of the first inv_1 of c5_r0
4           o21ai_1 (A1 tied high) for the first     +0.202 ns    +0.126 ns    none
            inverter of c5_r0; E's far driver the
            a21oi_1
5           E's far branch: inv_1 and two buf_1      +0.484 ns    +0.126 ns    none
            repeaters (clusters c7_r0, c6_r0)
=========== ======================================== ============ ============ =========================================

Both moved nets of trials 1 to 3 run a vertical Metal2 wire over the input
pin of an inv_1 spare; to reach that pin, the router moved the other net's
wire by a jog of 0.48 um. Holding the other nets dont_touch changed nothing,
so the patch uses other spares of the same function instead, and the stage
stays as it was apart from the rule for emptied tie nets.

Trial 4's worst setup path (+0.202 ns) runs from ``loop_register[0]`` through
``F'``, the spare mux2 and a22oi of E, and the a21oi_1 that drove E's five
far loads about 550 um west (by the vector selects, x = 1167 to 1177 um) on
a 0.136 pF net with a 1.3 ns edge, into the east queue's head register
``out_data[27]``. The a21oi_1's rising edge is the weak one, and the slow
edge also slowed the nor2 it drove (0.68 ns). Trial 5 drives that branch
with the cluster's inv_1 and two buf_1 repeaters about 200 um apart, which
leaves 0.35 ns edges at the loads: the same path then keeps +0.484 ns and is
still the worst of the block. In the base that path kept more than 2 ns. The
depth-order loop kept +5.707 ns in trial 5 (base +5.710 ns), since ``L'``
and ``F'`` are taken beside the nets that drive ``loop_register``.

On trial 5, the equivalence checker proved the final netlist equal to the
1.3.1 RTL in functional mode (``make equiv-place``, with the stages of the
1.3.1 synthesis as hints): equivalent, exit 0, registers free, ``scan_en``
and ``test_mode`` held at 0, the eight SRAMs compared at their pins. Trial
5's patch is the one committed (c474364), and its stage and extent were
repeated on the rebuilt base in the sign-off run 079.
