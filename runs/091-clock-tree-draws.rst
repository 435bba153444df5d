Run 091: clock tree trials, repeats of one configuration
========================================================

Run 088 placed each configuration once, so its cause (the leaf slew aim
against each placement's spread) rested on three different configurations
(DR-64). This run repeats trial t0 of run 088, spares and pin gap blockage
as in release 1.3, with the placement density moved by one thousandth each
way (``PLACE_DENSITY=0.621`` and ``0.619`` in place of 0.62), at commit
2daea39, whose flow files are those of 6d33d6a, at four threads. It also
builds release 1.3's own netlist (commit ba811b6, trial t5 of run 088) with
the 0.15 ns aim from the clock tree on. Each layout went through the whole
flow and the sign-off command's power group, as in run 088.

============================ ======= ===================== ======= ======= ======== ======= ======
layout                       aim     clock cells, final    clock   total   flip-    setup   hold
                                                           mW      mW      flops mW ns (1)  ns (1)
============================ ======= ===================== ======= ======= ======== ======= ======
t0, density 0.620 (run 088)  default 505 buf_8, 54 buf_16  7.00    46.19   20.73    +0.802  +0.100
t0, density 0.621            default 949 buf_8, 92 buf_16  8.24    47.42   20.76    +0.201  +0.103
t0, density 0.619            default 551 buf_8, 49 buf_16  7.29    46.41   20.85    +0.487  +0.094
1.3 netlist (run 070)        default 782 buf_8, 88 buf_16  8.12    47.21   20.75
1.3 netlist                  0.15 ns 108 buf_8, 701 inv_4  5.90    44.89   20.69    +0.696  +0.122
============================ ======= ===================== ======= ======= ======== ======= ======

(1) the flow's routed timing at the slow (setup) and fast (hold) corners.

One configuration, moved by a thousandth of density, draws 7.00 to 8.24 mW
of clock power, with 505 to 949 ``buf_8`` at the leaves. The spread is as
wide as what runs 088 put down to the spares and the blockage, so these two
are not its cause, and 1.3's 8.12 mW is a draw within it. With the aim at
0.15 ns, release 1.3's own netlist draws 5.90 mW, inside the band of the
1.3.1 trials (5.68 to 5.97 mW). The run also shows how far setup moves
between such draws (+0.201 to +0.802 ns), which run 090 answers with the
repairs' setup margin.

Not run: further draws with the 0.15 ns aim at other densities; the spread
of 0.3 mW that remains there is not resolved.
