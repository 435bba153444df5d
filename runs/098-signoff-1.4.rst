Run 098: whole sign-off of release 1.4
======================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
8973229: the whole flow on the 1.3.1 RTL with the pin check, the 1.3 base
rebuilt to its digest, the sign-off command, and the project's own checks.
It took 103 minutes: the flow about 8, the base 5, the sign-off command 70
(the DRC with the kit's main and extra rules alone 66), and the own checks
20. The sign-off gave SIGNOFF PASS with 30 checks passed and 4 with nothing
to judge, and every own check passed. The recorded figures are in
``runs/signoff.csv`` (commit 200d2ab), and the report lines in
``runs/reports/098-signoff.txt``.

=========================================== ============ ============ ============
figure                                      1.3 (066)    1.3.1 (081)  1.4 (098)
=========================================== ============ ============ ============
worst setup, slow corner, both modes        +0.632 ns    +0.493 ns    +0.705 ns
worst hold, fast corner                     +0.132 ns    +0.132 ns    +0.127 ns
layer selection, worst setup (flow)                      +0.493 ns    +3.260 ns
depth-order loop, slow corner (flow)        +5.71 ns     +5.71 ns     +6.12 ns
power on the workload, mode 0               47.21 mW     47.22 mW     44.99 mW
  clock tree                                8.12         8.13         5.76
  flip-flops                                20.75        20.75        20.68
  logic                                     6.11         6.12         6.34
  SRAMs                                     12.22        12.22        12.22
idle power (own script)                     3.91 mW      3.91 mW      3.15 mW
clock slew, typical corner                               68.1 ps      91.7 ps
clock skew (sign-off)                                    0.127 ns     0.201 ns
worst output transition, slow corner        0.726 ns     0.726 ns     0.087 ns
static drop, worst rail                     0.027%       0.027%       0.032%
standard cell area, routed                  830,897 um2  830,897 um2  819,274 um2
signal wire length                          2,186.8 mm   2,196.0 mm   2,185.7 mm
synthesized cells                           31,220       31,338       31,338
=========================================== ============ ============ ============

The worst setup path is the east ready input ``out_ready`` into the enable
of the east queue's ring slot 1 gate, against the east budget of 65%. The
routed ECO repaired setup first with the extracted wires (run 097) and took
the flow's worst from +0.356 to +0.705 ns, with 141 cells of setup and hold
repair. The layer selection, the new logic of 1.3.1 that the spares carried
at +0.493 ns, keeps +3.26 ns from ``layer_mode_3`` and +5.60 ns into it.

The clock tree draws 5.76 mW with its leaves sized for 0.15 ns (runs 088
and 091); the part before any gate 1.56 mW (1.3: 2.27), the parts behind the
window arrays' gates 0.56 to 0.59 mW each (1.3: 0.72 to 0.94). The tree
builder reports a latency of 1.42 to 1.57 ns for ``clk`` and 0.58 to 0.62 ns
for ``cfg_clk`` at the slow corner. It left no buffer at the ``clk`` pin,
which drives the root buffer over about 640 um, so the pin's capacitance in
the views rose from 25 to 82 fF. Gates stop 69.9% of the register clock
cycles (1.3: 69.8%).

Own checks: ``check-floorplan`` (7,678 scan flip-flops in 8 chains of 1,077
to 1,078 on ``clk`` and 133 on ``cfg_clk``, 156 spare flip-flops in none),
``pin-check``, ``spare-check`` (756 spares and 352 ties as planned, 2.49% of
the other standard cells, the farthest control register 133.8 um from a
cluster, the register port's 204 registers all nearest c5_r0 or c6_r0 and
82 of the strip queue's 109, free clock leaves near both), ``equiv-place``
(equivalent), ``scan-shift`` (every chain shifts on the final netlist),
``xcheck``, ``handshake-check``, ``matcher-check``, ``survivor-check`` with
its proofs, ``model-check``, ``mode-cases`` (32 of 32 runs), ``copy-window``
(8 of 8), ``loop-report``, ``port-report`` (65 of 65 outputs, the worst
transition 0.087 ns, the farthest driver 69.5 um from its pin),
``views-check``, ``views-compare``, ``workload`` (84.1% of pixels change
layer from the one above, bit-exact on the RTL and the final netlist),
``density``, ``idle-power`` and ``power-report``. Excerpts are in
``runs/reports/098/``.

``make views-compare`` finds every pin's direction, shapes and layers equal
to the 1.3 base's, eight new arcs (setup and hold of ``cfg_wdata[12]`` and
``[13]`` at both corners), ``clk``'s insertion delay 0.22 to 0.29 ns lower at
the slow corner, clock-to-output up to 0.74 ns earlier (``scan_out[0]``;
``ref_prev_ready`` 0.72 ns), antenna values changed at most pins, and the
obstructions unchanged.

The project's power report read the inverter pairs of the new tree as off
every clock tree, since the library writes an inverter's function as
``!(A)``; the report script was corrected (commit 8f3fc74) and the figures
above come from it run again on this run's files. The sign-off's class
figures were not affected.

Not checked: the density rules (no fill, the chip's); glitch power; the
slow and fast corners of power; the gain of the drive-4 spares on a long
net. The figures of the 1.3 and 1.3.1 columns come from their runs' records.
