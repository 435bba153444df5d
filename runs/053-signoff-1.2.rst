Run 053: whole sign-off of release 1.2
======================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
3dd41ba, the RTL of release 1.2 frozen at 7faeeee with the flow's padding
beside the clusterer's edge-flag rows. It took 73.6 minutes at eight threads.
The sign-off command gave SIGNOFF PASS with 29 checks passed and 5 not
applicable (no frozen layers, rebuilt views, hardened blocks, listed faults
or earlier recorded figures), and renewed ``runs/signoff.csv``. The project's
own checks that ``make signoff`` runs after it all passed: the floorplan
check (52.60%), equivalence of the placed netlist, scan shift through all
eight chains of the final netlist, the four-state check, the handshake
testbench, the matcher's unit testbench, the survivor testbench with its
mutant copies and proofs, the model check, the loop report, the views
read-back, the workload on the RTL and the final netlist, the layer
densities, the idle measurement and the power report by unit. Report lines
are in ``runs/reports/053-signoff.txt``, the power report in
``runs/reports/053/power-report.txt`` and the idle measurement in
``runs/reports/053/idle-power-units.txt`` and ``idle-power.rpt``.

Before and after
----------------

================================== ============ ============
figure                             release 1.1  release 1.2
                                   (run 035)    (run 053)
================================== ============ ============
synthesized cells at W = 3         33,387       31,813
registers                          7,694        7,666
clock gates                        98           205
standard cell area, routed         818,050 um2  811,293 um2
starting utilization               53.09%       52.60%
setup slack, slow corner           +0.834 ns    +0.689 ns
hold slack, fast corner            +0.132 ns    +0.130 ns
hold buffers of the ECO            98           171
power on the workload              59.09 mW     46.62 mW
- clock                            10.99        7.28
- sequential                       29.73        20.88
- combinational                    6.16         6.26
- macro                            12.21        12.21
- internal                         47.43        36.67
- switching                        11.64        9.93
- leakage                          0.012        0.012
idle power, own script             23.20 mW     3.67 mW
register clock cycles stopped      42.7%        69.8%
flip-flops with no gate on clk     2,305        79
depth-order loop, setup slack      +5.23 ns     +6.20 ns
signal wire length                 2,202.0 mm   2,342.7 mm
static drop, worst rail            0.026%       0.032%
================================== ============ ============

The power goal of at most 50.0 mW is met with 3.38 mW to spare. The
sequential power fell by 8.85 mW and the clock tree's by 3.71 mW, since
7,573 of the 7,666 flip-flops now sit behind a gate (7,458 on ``clk`` and
115 on ``cfg_clk``) and the gates stop 69.8% of the register clock
cycles. The SRAMs draw the same, since every
access is one whose data are used and none was removed. The window arrays
still draw 15.1 mW, their band rows turning in every cycle that a pixel is
tapped, and are now the largest consumer after the SRAMs.

At idle (``make idle-power``: clock running, no vectors, no luma, random
words on the idle data inputs, as long as the workload) the block draws
3.67 mW, of which the clock network takes 2.45 mW and the disabled SRAMs
0.31 mW. What still toggles is the
clock tree to the gates, the 79 flip-flops on ``clk`` with no gate (SRAM
enables, handshake and synchronizer stages, pointers and counters), the
register port's status handshake, and the input buffers and hold buffers of
the data inputs, whose random words reach the D pins of the luma writers'
capture registers behind their shut gates (0.23 mW for the two writers).

Timing
------

The worst setup path is still a reference SRAM's read into its capture
register, with +0.689 ns at the slow corner. Hold at the fast corner keeps
+0.130 ns after 171 hold buffers of the ECO on the routed database (98 in
release 1.1); where the added buffers sit was not analysed. The depth-order loop keeps
+6.20 ns (``runs/reports/loop-timing.txt``), with no exception in either
mode, and gained no logic.

Mutants and coverage
--------------------

Coverage is 98.9% of lines and 95.4% of branches; the branches fell from
97.7% because the hold selects kept inside gates have arms that no cycle
with the gate shut can reach. The mutant check caught 28 of 30 (93.3%)
and 17 of 20 in control logic (85%), 27 of 30 by the locked bench alone,
which is what binds at a release. Its survivors here were a block
context's background without reset in the occlusion unit, a strip queue
entry's row count without reset and ``held_valid`` without reset in the
read scheduler, and ``class_valid`` without reset and bit 5 of the intake
row counter stuck at 0 in the clusterer. The survivor testbench as run here
had only its first test. The later commit db0196e adds a strip of 33 block
rows, which catches the row counter mutant, and proofs that the four lost
resets change no output of their units (run 056).

Not run or not judged
---------------------

The kit's density rules (the block carries no fill). Glitch power, which
the sign-off leaves out of its activity (zero-delay simulation). Operand
isolation was not applied anywhere, so no change depends on glitches, but
the gated registers' hold selects that were removed could change the
glitch activity of the logic in front of them, which no run shows. Current
density, which the sign-off does not judge.
