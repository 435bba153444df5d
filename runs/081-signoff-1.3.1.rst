Run 081: whole sign-off of release 1.3.1, the layer mode in metal
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
4811572. The target synthesised the 1.3.1 RTL, rebuilt the release 1.3 base
from commit ba811b6 (``make base``, about 4.5 min at the base's 8 threads:
its DEF and GDS matched the committed digest of release run 070), held the
committed patch to its script, applied it, drew the pictures, and ran the
sign-off command and the project's own checks on the ECO's layout in
``build/eco``. Report lines are in ``runs/reports/081-signoff.txt``, the new
paths' slack in ``runs/reports/081/new-paths.txt``, the stage's summary in
``runs/reports/081/eco-summary.txt``, and the picture of the changed nets
over the base in ``doc/eco_layer_mode.png`` and
``doc/eco_layer_mode_zoom.png`` (``make eco-image``, from this run's final
DEF and its base).

ECO stage
---------

``make metal-eco ECO_PATCH=flow/eco/layer_mode.eco`` took 1 min 42 s in
all, its steps in wall time:

=============================================== ==========
step                                            time
=============================================== ==========
digest check of the base                        about 10 s
connect (the patch's 154 pin moves, 32 nets)    0.7 s
incremental global route                        1.2 s
detailed route of the touched nets              2.2 s
antenna check (repair by metal alone)           0.0 s, 0 violations
finish (fill kept, GDS merge, reports)          21 s
extraction and timing of both corners           36 s
timing of the base at both corners              6 s
hand-off views                                  7 s
extent check against the base                   about 10 s
=============================================== ==========

The patch touched 109 nets (75 of them had wires to remove) and 55 cells:
32 spare cells, the 23 design pins that move, and the tie cells whose nets
it emptied (four tie nets are left without loads, their cells unloaded in
place). The extent check passed: 42,112 nets that the patch does not name,
126,942 components, 185 pins, both special nets, the rows, tracks, blockages
and via definitions are unchanged; the 109 named nets' changed paths lie on
Metal1 (324), Metal2 (1,821), Metal3 (1,461), Metal4 (541) and Metal5 (220),
and Via1 to Via4; the pins that joined a named net are exactly the patch's
154.

Sign-off
--------

SIGNOFF PASS with 30 checks passed and 4 not applicable (rebuilt views,
hardened blocks, listed faults, and the record, whose 20 figures were
written to ``runs/signoff.csv``), in about 62 minutes, most of it the DRC
deck with the extra rules. Frozen: ports, pins, pin order, outline,
placement, base layers and TopVia1 to TopMetal2 each with 0 changes; cells
added, removed, resized and moved 0; nets rerouted 109. Equiv: the final
netlist's 7,678 registers (next state, clock and edge, reset) and 57 outputs
proved equal to the resynthesised 1.3.1 netlist, with ``scan_en`` and
``test_mode`` at 0. The rtl check passed against the 1.3.1 sources.
Crossings: 7 of 7, with the two spare holding bits under the copy's
qualified crossing. DRC 0 markers with 862 rules, LVS clean (126,942
instances, 42,941 nets, 185 ports compared), no antenna violation.

Against release 1.3
-------------------

=========================================== ============== ==============
figure                                      run 066 (1.3)  run 081 (1.3.1)
=========================================== ============== ==============
synthesised cells (sign-off's count)        31,220         31,338
registers                                   7,666          7,678
cell area                                   830,897 um2    830,897 um2
cells added, removed, resized, moved        --             0, 0, 0, 0
nets rerouted                               --             109
worst setup, slow corner, both modes        +0.632 ns      +0.493 ns
worst hold, fast corner                     +0.132 ns      +0.132 ns
depth-order loop (flow, slow corner)        +5.710 ns      +5.708 ns
loop result to the east queue (flow)        +2.225 ns      +0.492 ns
power on the workload (mode 0)              47.21 mW       47.22 mW
of it clock, flip-flops, logic, SRAMs       8.12, 20.75,   8.13, 20.75,
                                            6.11, 12.22 mW 6.12, 12.22 mW
static drop, VDD and VSS                    0.024, 0.027%  0.024, 0.027%
signal wire length                          2,186.85 mm    2,196.04 mm
timed endpoints                             47,074         47,146
DRC markers, LVS, antennas                  0, clean, 0    0, clean, 0
coverage, lines and branches                98.9, 97.5%    98.9, 97.5%
mutants, all and control                    93.3, 90.0%    93.3, 90.0%
the same by the bench alone                 90.0, 85.0%    90.0, 85.0%
scan chains (clk; cfg_clk)                  1,076 to 1,077; 1,076 to 1,083;
                                            129            133
=========================================== ============== ==============

The worst setup path is new: from ``loop_register[0]`` through ``F'``, the
spare mux2 and a22oi that form E, the inv_1 and two buf_1 repeaters of E's
far branch to the vector selects about 550 um west, into the east queue's
head register ``out_data[27]``. The other new paths keep more: ``layer_mode_3``
into the head +1.64 ns, the strip entries into ``layer_mode_3`` +6.0 ns,
the register port's new paths +7.4 ns or more (``cfg_clk``). The least hold
slack of a new path is +0.140 ns, from ``cfg_wdata[12]`` into its mode
register at the fast corner; the block's worst stays +0.132 ns. The loop
keeps its slack because ``L'`` and ``F'`` are taken beside the nets that
drive ``loop_register``; the loop's bit 1, whose D net lost its five far
loads, gained 0.31 ns.

Own checks
----------

Every own check of ``make signoff`` passed (89.5 min for the whole target):
the base's digest; the patch equal to its script's output; the ECO's extent;
the spare check with the patch (32 spares used in seven clusters, 718 left,
four tie nets left without loads, the farthest used spare 603 um from a pin
that it joins, the strip entry select to ``layer_mode_3``); the equivalence
checker on the final netlist against the 1.3.1 RTL (equivalent); scan shift
through the eight chains of the final netlist at their new lengths (1,076,
1,077, 1,077, 1,076, 1,083, 1,079 and 1,077 on ``clk``, 133 on ``cfg_clk``);
the four-state check, the handshake testbench, the matcher's unit testbench
and the survivor testbench (three tests) on the RTL; the nine survivor
proofs and the seven controls with their verdicts; the model check (66
locked and 16 mode cases equal to the generator, 17 model tests); the loop
report (loop +5.708 ns, loop result to the east queue +0.492 ns, east queue
to the ports +1.788 ns, ``out_ready`` into the queue +0.630 ns); the views'
read-back (the largest setup arc difference on the register port 12.4 ps,
``cfg_wdata[13]``, limit 20 ps); the workload on the RTL and the final
netlist; the layer densities; the idle power (3.908 mW, 1.3: 3.907 mW) and
the power report (47.215 mW, 69.8% of the register clock cycles stopped by
gates over the 7,666 flip-flops that are not spares; the 12 used spare
flip-flops are behind gates and counted with the spares, 3.6 uW on the
workload).
