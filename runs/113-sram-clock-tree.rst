Run 113: the SRAMs' own clock tree, and the leaf slew aim
=========================================================

Run 112 met setup at 144 MHz but missed power: the tree builder built the
SRAM lead by making the registers' clock late, and the tree drew 9.11 mW at
144 MHz. This run builds the registers' tree balanced and gives the six
512 x 32 SRAMs a clock of their own ahead of it. Each layout below is the
flow from the clock tree on (``make cts grt route eco gds``), on the
placement of run 112, at 8 threads; figures from ``signoff run --only
power,clocks,slack,electrical`` (and ``sdc``, ``goals``) on each
configuration.

Attempts
--------

============================================== =========== ================ ========= ============
tree                                           SRAM lead   setup at 144 MHz power at  clock tree
                                               (ns, slow)  (ns)             144 MHz   at 144 MHz
                                                                            (mW)      (mW)
============================================== =========== ================ ========= ============
run 112: latency -0.9 ns built as skew         about 0.9   +0.294           56.37     9.11
t16: tap from the root buffer's net, a         0.81 to     +0.577           55.30     7.97
``buf_8`` beside each macro; aim 0.15 ns       0.94
aim 0.2 ns, taps from the root buffer's net,   0.38 to     not routed: the stage failed on its
a ``buf_8`` beside each macro                  0.56        0.7 ns least lead
aim 0.2 ns, taps from the root buffer's net,   0.38 to     not routed
a ``buf_16`` beside the root                   0.56
aim 0.2 ns, one trunk ``buf_16`` at the pin    0.45 to     not routed
buffer, a ``buf_8`` beside each macro          0.95
aim 0.2 ns, a trunk ``buf_16`` for each macro  0.60 to     not routed
at the pin buffer, a ``buf_8`` beside it       0.95
aim 0.2 ns, a trunk ``buf_16`` for each macro  0.68 to     +0.425           53.94     6.83
at the pin buffer, a second ``buf_16``         0.96
halfway (kept)
============================================== =========== ================ ========= ============

In t16 the registers' tree of 1,458 cells was built of buffers alone
(474 ``buf_8``, 455 ``buf_4``, 421 ``buf_2``, 42 ``buf_16``), where 1.4's
held mostly inverters, and the root, loaded with the six taps' wires, made
the registers' clock 0.13 ns later after the tree's repair. On t16's
placement the tree stage alone (placement estimates, the typical corner,
``report_power``'s clock group without activity files) drew:

================================================= ============= =====================
tree builder                                      clock group   tree
                                                  (estimate)
================================================= ============= =====================
aim 0.15 ns (t16)                                 6.33 mW       1,458 cells, 250.6 mm
aim 0.15 ns, no inverters                         6.44 mW       1,443 cells
aim 0.2 ns                                        5.38 mW       1,530 cells, 249.5 mm;
                                                                177.5 ps at the slowest
                                                                register, slow corner
inverters alone (a list of the four inverters)    not measured  636 ps of skew, 390 ps
                                                                of slew: not taken
================================================= ============= =====================

The sign-off's clock power was about 1.26 times the estimate at 144 MHz.

At the aim of 0.2 ns the SRAMs' own leaves came at 1.50 to 1.54 ns, and the
root buffer's net, slowed by the taps hung on it, gave the SRAMs no more than
0.56 ns of lead. The SRAMs' clocks therefore start at the buffer of the
``clk`` pin, ahead of the root buffer, each through a trunk ``buf_16``
beside the pin buffer and a second ``buf_16`` halfway to its macro; one
trunk for all six left the far macros at 0.45 ns. The top-row macros lie
about 1.2 to 1.5 mm from the pin. The stage's least lead is 0.6 ns: the
leads of t16 left the read paths at about the lead less 0.27 ns after the
tree's repair, and this layout's leads of 0.68 to 0.96 ns gave +0.28 to
+0.66 ns on the read paths at that stage.

The kept layout
---------------

=========================== ============ ============
figure                      144 MHz      120 MHz
=========================== ============ ============
setup, worst (ns)           +0.425       +0.964
hold, worst, fast (ns)      +0.127       +0.127
power on the workload (mW)  53.94        45.01
clock tree (mW)             6.83         5.71
flip-flops (mW)             24.49        20.44
logic (mW)                  7.98         6.66
SRAMs (mW)                  14.63        12.21
clock slew, typical (ps)    107.8        107.8
clock latency (ns)          1.624        1.624
=========================== ============ ============

Every check run passed (electrical, slack, power, clocks, sdc). The goals
check failed on its figures of synthesis, the bench and the die, which an
``--only`` run does not measure; the goals on the figures that it had
passed. The registers' clock at the slow corner came at 1.52 to 1.80 ns
after the tree's repair (1.4: 1.25 to 1.59 ns), with the ``clk`` pin's
buffer ahead of the 640 um wire to the root.
