Run 066: whole sign-off of the 1.3 base
=======================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
8352e31: the RTL without the redundant hold selects (run 065), the spare
cell stage and the blockage of the lower pin gap (runs 063 and 064). It took
85.2 minutes at eight threads, 61 of them the kit's DRC deck. The sign-off
command gave SIGNOFF PASS with 29 checks passed and 5 not applicable (no
frozen layers, rebuilt views, hardened blocks, listed faults or earlier
recorded figures), and renewed ``runs/signoff.csv``. The project's own
checks that ``make signoff`` runs after it all passed: the floorplan check
(52.38% reported, 150 spare scan flip-flops counted apart), the spare check
on the final DEF, equivalence of the placed netlist, scan shift through all
eight chains of the final netlist, the four-state check, the handshake
testbench, the matcher's unit testbench, the survivor testbench with its
mutant copies and the nine proofs and seven refuted controls, the model
check, the loop report, the views read-back, the workload on the RTL and the
final netlist, the layer densities, the idle measurement and the power
report by unit. Report lines are in ``runs/reports/066-signoff.txt``, the
power report in ``runs/reports/066/power-report.txt``, the idle measurement
in ``runs/reports/066/idle-power-units.txt`` and ``idle-power.rpt``, and the
loop report in ``runs/reports/loop-timing.txt``.

Before and after
----------------

==================================== ============ ==============
figure                               release 1.2  1.3 base
                                     (run 053)    (run 066)
==================================== ============ ==============
synthesized cells at W = 3           31,813       31,220
registers, clock gates               7,666, 205   7,666, 205
standard cell area, routed           811,293 um2  830,897 um2
spare and tie cells                  none         1,100, 18,870 um2
starting utilization                 52.60%       52.38%
placed utilization with the spares   ---          54.74%
setup slack, slow corner             +0.689 ns    +0.632 ns
hold slack, fast corner              +0.130 ns    +0.132 ns
hold buffers of the ECO              171          113
power on the workload                46.62 mW     47.21 mW
- clock                              7.28         8.12
- sequential                         20.88        20.75
- combinational                      6.26         6.11
- macro                              12.21        12.22
- internal, switching, leakage       36.67, 9.93, 37.56, 9.64,
                                     0.012        0.012
idle power, own script               3.67 mW      3.91 mW
register clock cycles stopped        69.8%        69.8%
clock tree buffers                   1,453        1,575
depth-order loop, setup slack        +6.20 ns     +5.71 ns
signal wire length                   2,342.7 mm   2,186.8 mm
static drop, VDD and VSS             0.032%       0.024%, 0.027%
coverage, lines and branches         98.9, 95.4%  98.9, 97.5%
mutants, all and control             28/30, 17/20 28/30, 18/20
==================================== ============ ==============

The worst setup path is now the east queue's ring slot 2 gate, whose
enable comes from ``out_ready`` (DR-37 set a bar of 0.3 ns there), and the
worst hold endpoint before the ECO was an SRAM data input. The mutant
check's survivors are the lost resets of the occlusion unit's context 3
background and the read scheduler's strip entry 1 row count, which the
project's proofs cover (run 056). By the locked bench alone the check
catches 27 of 30 and 17 of 20.

The spares draw 0.2 uW, all leakage, on the workload and idle (1.6% and
1.7% of the block's leakage), and none of them is on a clock. The spare
check passed on the final DEF with the farthest control-unit register
(``u_regport.penalty[11]``, in the pin gap) 137.0 um from a cluster, and
the spare and tie cells 2.32% of the other standard cells.

Power rose by 0.59 mW, within the goal of 50.0 mW with 2.79 mW to spare.
The clock tree has 122 buffers more than in release 1.2 and draws 0.84 mW
more on the workload and 0.26 mW more idle. The trial without the hold
selects and without spares (run 065) already had 0.30 mW of clock power
more. The rest was not separated between the spare clusters, the blockage
of the pin gap and the placer's spread.

The east outputs leave with at most 0.085 ns of transition and keep 1.788
ns of setup slack (``make port-report``, flow). The ready output
``ref_prev_ready`` leaves with 0.726 ns of transition (release 1.2: at most
0.307 ns over the ready outputs), within the Liberty and constraint limits
that the electrical check applies and with 2.622 ns of slack. Its driver
is a single buffer beside the luma writer's register, about 700 um from the
pin, and the flow sizes drivers by arrival only for the east outputs.

Not checked: the density rules (no fill, the chip's); glitch power.
