Power by unit, clock gating and idle power of releases 1.0 and 1.1
==================================================================

Release 1.1 draws 59.09 mW on the alternating-layer workload at the typical
corner, against 57.08 mW for release 1.0, although it has 18% fewer cells.
This run splits both figures by unit, by kind of cell and by register group,
measures how many register clock cycles the clock gates stop, measures the
idle power of both layouts, and separates the rise from 1.0 to 1.1 by cause.

``make power-report`` (``scripts/power_report.py``) reads a sign-off power
run (``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``)
and the final netlist. Every instance lands in exactly one row. A cell that
lost its unit's name in synthesis or in the layout (``_12345_``,
``rebuffer*``, ``hold*``, ``fanout*``, port buffers) goes to the unit that
owns most of the distinct flip-flops, clock gates and macros that it reaches
forward through logic. The 121 cells that reach none drive output ports only,
and go to the unit whose registers drive them. Fill and antenna cells form a
row of their own. ``make idle-power`` and ``make workload-power`` simulate the
final netlist, dump its activity and run ``flow/report_power.tcl`` in
OpenROAD with the typical Liberty, the final DEF and the nominal parasitics.
The same Python script then splits that run by unit.

Release 1.1 on the workload
---------------------------

Sign-off run 035, typical corner (1.20 V, 25 C), with the parasitics of the
final layout. The rows add up to 59.090 mW, the sum of the instance table
and the sign-off's ``power_mw``.

=================================== ====== ======= ======= ======= ======= ======= ======= ========
unit                                flops  flops   gates   logic   macros  total   clocked ungated
                                           (mW)    (mW)    (mW)    (mW)    (mW)            flops
=================================== ====== ======= ======= ======= ======= ======= ======= ========
clusterer                            1,052   2.502   0.038   0.115   0.803   3.457   49.3%      516
window array, layer 0 frame 0          792   3.178   0.015   0.584   0       3.777   40.9%        0
window array, layer 0 frame 1          792   3.236   0.017   0.663   0       3.916   40.9%        0
window array, layer 1 frame 0          792   3.185   0.016   0.442   0       3.643   40.9%        0
window array, layer 1 frame 1          792   3.228   0.017   0.356   0       3.601   40.9%        0
matcher, other                         690   4.007   0.031   2.840   0       6.878   80.3%       42
line buffer, read scheduler            798   3.605   0       0.223   0       3.828  100.0%      798
line buffer, previous-frame writer     214   1.057   0       0.127   0       1.184  100.0%      214
line buffer, next-frame writer         214   1.071   0       0.129   0       1.200  100.0%      214
line buffer, own registers, SRAMs      506   2.429   0.032   0.551  11.338  14.349   75.5%      314
occlusion unit                         392   0.391   0.057   0.015   0.073   0.535   20.5%       72
assigner without east queue            203   1.061   0.010   0.063   0       1.134   99.6%       88
east queue                             151   0.400   0.020   0.046   0       0.466   46.7%        7
register port                          197   0.281   0.010   0.003   0       0.294   27.7%       19
strip queue                            105   0.087   0.004   0.001   0       0.091   18.1%       19
reset synchronizers                      4   0.015   0       0       0       0.015   70.8%        2
clock tree buffers (1,425)               0   0       0      10.723   0      10.723
fill and antenna cells (87,528)          0   0       0       0       0       0.000
sum                                  7,694  29.731   0.265  16.880  12.213  59.090   57.3%    2,305
=================================== ====== ======= ======= ======= ======= ======= ======= ========

"Clocked" is the mean over the unit's flip-flops of the transitions at their
CLK pin divided by those of ``clk``, so the clock gates stop 42.7% of all
register clock cycles on the workload. The register port's flip-flops run on
``cfg_clk`` at 41.7% of ``clk``'s rate and are clocked in 60.0% of its own
cycles. From the netlist, 2,305 flip-flops are clocked from ``clk`` through
buffers alone and 5,261 behind a clock gate (``sg13g2_slgcp_1``). On
``cfg_clk`` the counts are 33 and 95. The 2,305 ungated flip-flops draw
11.09 mW and the clock tree ahead of the first gate 5.76 mW. Their register
groups, with counts, are listed in ``runs/reports/043/power-report-1p1.txt``. The
largest are:

============================================ ====== ======= ========
register group                               flops  toggles mW
============================================ ====== ======= ========
``u_linebuf.sram_data``                        192    5.0%    0.916
``u_linebuf.u_next_writer.buffer``             128    4.9%    0.585
``u_linebuf.u_prev_writer.buffer``             128    4.9%    0.583
``u_linebuf.u_scheduler.line``                  96    1.0%    0.447
``u_linebuf.u_scheduler.last_line``             96    0.0%    0.444
``u_linebuf.sram_address``                      54   16.0%    0.323
``u_linebuf.u_scheduler.address``               72    3.2%    0.306
``u_linebuf.tag_pipe``                          42   16.8%    0.235
``u_linebuf.u_next_writer.capture_data``        32   28.4%    0.231
``u_linebuf.u_prev_writer.capture_data``        32   28.4%    0.220
============================================ ====== ======= ========

(toggles: output transitions per ``clk`` cycle.) The band rows of the window
arrays (4 x 352 flip-flops, clocked in 88.3% of cycles, 40.4% toggles) draw
9.66 mW and do work in nearly every cycle that they are clocked.

From 1.0 to 1.1
---------------

Release 1.0 (commit 4e16f81) was rebuilt to GDS in a second clone and its
sign-off power group run on that layout, which gave 57.077 mW, the release's
figure. The rise of 2.013 mW by class:

================ ======== ======== ========
class (mW)       1.0      1.1      change
================ ======== ======== ========
total            57.077   59.090   +2.013
clock            10.137   10.988   +0.851
sequential       27.763   29.731   +1.968
combinational     6.976    6.157   -0.819
macro            12.201   12.213   +0.012
internal         45.472   47.434   +1.962
switching        11.592   11.644   +0.052
leakage           0.013    0.012   -0.001
================ ======== ======== ========

By cause, with each gated clock subtree counted in the unit of its gate (mW):

========================= ======= ======= ======= ======= ======= ==================================
unit                      flops   logic   clock   other   total   change (commit)
                                          subtree
========================= ======= ======= ======= ======= ======= ==================================
window arrays             +8.868  +1.144  +2.530  +0.009  +12.551 band rows turn as the block
                                                                  advances (e000bdc)
matcher, other            -3.217  -1.926  -0.841           -5.984 interpolator pair stage removed,
                                                                  taps fixed (e000bdc)
clusterer                 -2.083  -0.006  -0.001  +0.016   -2.073 edge and seam flags in shift
                                                                  registers, dividers shared
                                                                  (797bc0d, bf17782)
assigner, east queue      -0.614  -0.016  -0.318  -0.002   -0.949 strip values copied once,
                                                                  decisions from one difference
                                                                  (162e235, 7b02950)
occlusion unit            -0.613  -0.004  +0.008  +0.050   -0.559 fetched map data, history and
                                                                  state pairs gated (162e235,
                                                                  9cf3443)
read scheduler            -0.319  +0.022                   -0.297 one preparation datapath
                                                                  (35363ee)
clock tree before gates                   -0.640           -0.640 2,996 to 2,305 ungated sinks
luma writers              -0.006  +0.058                   +0.052 buffer in age order (86c08a8)
line buffer, own          -0.046  -0.093  +0.044  +0.013   -0.082 SRAMs +0.012
register port, strip              +0.002  -0.006  +0.001   -0.003
queue, resets
sum (rows rounded)                                         +2.013
========================= ======= ======= ======= ======= ======= ==================================

The window arrays alone cost 12.55 mW more. Their band rows (1,408
flip-flops) went from 1.36 to 9.66 mW, because they are now clocked in 88.3%
of cycles instead of 11.0% and their outputs move on 40.4% of cycles instead
of 4.9%. The 547 clock buffers behind the arrays' gates draw 2.53 mW more. The logic
of the arrays adds 1.14 mW and the preload rows (16 x 88 flip-flops, clocked in 1.4% of cycles in both releases)
0.51 mW, because their D inputs, which follow the band rows, move more often.
The other changes of the area recovery save 10.54 mW, mostly through
registers that were clocked in every cycle: the interpolators' pair registers
(432 flip-flops, 3.16 mW) and the matcher's logic around them (1.93 mW), the
clusterer's edge map (256, 1.21 mW) and seam flags (135, now clocked in 0.1%
of cycles, 0.69 mW), the occlusion unit's seam states and fetched flags
(96, 0.48 mW) and the assigner's entry and stage registers.

The luma writers' capture registers are not a cause. They were already
loaded in every cycle in release 1.0 (100% clocked, 28.4% toggles in both),
and the two writers together rose by 0.05 mW. The SRAMs draw the same in both
releases (line buffer SRAMs 11.325 and 11.338 mW), so no SRAM access moved.

Idle power
----------

``tb/idle_tb.sv`` resets both domains, writes no register and then runs
``clk`` at 8.333 ns and ``cfg_clk`` at 20 ns with the valids low and
``out_ready`` high for 87,034.7 ns (10,444 cycles of ``clk``), the length of
the workload run. The dump starts 16 cycles after the core reset ends. With
the valids low the data inputs take a new random word in every cycle, as in
the workload testbench, and ``+quiet_data`` holds them at 0.

========================== =========== =========== ===========
figure (mW)                1.0         1.1         1.1, quiet
                                                   data inputs
========================== =========== =========== ===========
total                      30.979      23.203      22.628
clock                       8.987       7.301       7.301
sequential                 21.518      15.372      15.015
combinational               0.168       0.223       0.006
macro                       0.307       0.307       0.307
clocked flip-flops         4,246       3,054       3,054
========================== =========== =========== ===========

At idle release 1.1 draws 39% of its workload power, nearly all of it in
clocking registers whose data do not change. With quiet inputs, 22.63 mW
splits as follows:

=============================== ======= ==============================================
part                            mW      contents
=============================== ======= ==============================================
ungated flip-flops on ``clk``   11.884  2,305 flip-flops
clock tree before any gate       5.765  455 buffers
five gates open in every cycle   4.204  ``u_matcher.g_layer[0,1].u_sample_gate``,
                                        ``u_matcher.u_{fore,back}ground_sum.u_stage_gate``,
                                        ``u_assigner.u_pipeline_gate``: 569 flip-flops
                                        2.935, their subtrees 1.245, the gates 0.024
SRAMs, disabled                  0.307  0.32 pJ a cycle each
the rest                         0.468  register port on ``cfg_clk``, the other 93
                                        gates at their CLK pins, logic
=============================== ======= ==============================================

What still toggles with quiet inputs is the clock network and, of the data,
only the register port's status handshake (``u_regport.u_status_receiver``
and ``u_status_sender``, 0.1 transitions per ``clk`` cycle). Every other
flip-flop output moved only in the first cycles after reset (80 moved at
all). The matcher's sample and SAD stage gates and the assigner's pipeline
gate follow the pipeline's advance, which stays asserted with no data (on
the workload they are open in 99.5% of cycles). With
random data on the idle buses the luma writers' capture registers
(``u_linebuf.u_{prev,next}_writer.capture_data``, 64 flip-flops) load a new
word in every cycle (0.5 transitions per cycle) and add 0.58 mW with the
logic behind them. Release 1.0 drew 7.78 mW more at idle, mostly in the 691
ungated flip-flops that the area recovery removed or put behind gates (15.73
against 12.17 mW) and in the matcher's open subtree (1.86 against 1.00 mW).

Calibration
-----------

The same script on the workload run of ``tb/lva_tb.sv`` (``+test=workload``,
the whole run from time 0, as the sign-off takes it) on each final netlist:

========== ========== ========== ================
layout     sign-off   script     difference
========== ========== ========== ================
1.0        57.077     56.933     -0.144 (-0.25%)
1.1        59.090     58.881     -0.209 (-0.35%)
========== ========== ========== ================

For 1.1 the difference is -0.120 mW sequential, -0.056 combinational, -0.037
macro and +0.004 clock. The dump agrees with the sign-off's activity: the
sign-off's ``activity.tcl`` read into the same session gives 58.874 mW. The
gap sits on the SRAMs' read data. The kit's SRAM Liberty files give
``A_DOUT`` a ``rising_edge`` arc from ``A_CLK``, and OpenROAD then leaves the
256 ``A_DOUT`` pins and the loads on their nets without activity: the 191
read-data registers ``u_linebuf.g_frame[*].g_sram[*].captured`` and about 20
buffers (one of these registers, 3.96 uW against the sign-off's 4.59 uW,
shows its D pin as ``unknown``). The sign-off's power step reads copies of
the three SRAM Liberty files in which that arc is ``combinational``. The
script reads the kit's files unchanged, so it reads 0.2 mW low.

The power runs in OpenROAD. The layout tool, given the same script and dump,
gave 49.42 mW for release 1.1, 9.46 mW below OpenROAD, with the flip-flops'
internal power 9.53 mW lower (with an earlier version of the script that had the same power commands;
that report is not kept).

Candidate changes and their estimated savings
---------------------------------------------

Before any RTL was written, each unit's registers were listed with their
load conditions, and the saving of each candidate change was estimated from
the figures above: about 4.5 uW for a flip-flop clocked in every cycle with
quiet data, about 1 uW of leaf clock tree for each clock sink at full rate,
about 2 uW for a clock gate whose clock runs, and about 0.1 uW per flip-flop
for each percent of cycles in which its D pin toggles. The changes are
specified in doc/specification.rst, section Power.

================================================ ========= ========= ==============
change                                           estimate  cells     measured alone
                                                 (mW)                (mW, run)
================================================ ========= ========= ==============
read scheduler: 29 gates over 797 flip-flops     3.8       about     see its run
that release 1.1 clocked in every cycle                    -390
line buffer's SRAM pin registers, load tags      2.9       about     see its run
and the luma writers: 27 gates                             -530
clusterer and divider: 23 gates, the last-row    2.5       about     2.83 (044)
register removed                                           -150
assigner, east queue, occlusion unit, register   1.4       about     1.68 (045)
port, strip queue                                          -70
matcher: sample and SAD stages loaded only with  0.46      about     see its run
a valid pixel, block and control gates           (2.9 at   -17
                                                 idle)
sum                                              11.1
================================================ ========= ========= ==============

The cell estimates assumed that every hold multiplexer behind a new gate
goes. Together they would have taken about 18,000 um2 of standard cells out
of a fixed outline and left the starting utilization near 52.35%, below the
53% +-0.5 points that the floorplan holds, so the units keep hold
multiplexers in front of registers whose next value keeps changing while
they hold, which also keeps their D pins quiet.

Not taken:

* The reads of a window's last line when its vertical fraction is 0 (about
  6 to 8 reads per such window and block) deliver data that pixel row 7 never
  taps. Leaving them out would hand those SRAM cycles to buffered writes,
  move the writers' commits and with them the luma ready outputs, so the
  block would no longer be cycle-exact at its ports.
* The preload and staging rows draw about 2.6 mW with their clocks nearly
  always off, because the loaders' line data toggle at their D pins in about
  25% of cycles. Holding the line data per layer or per row takes 352 to
  1,408 isolation cells, and forcing them to 0 between writes would raise
  the toggles.
* Every access of the vector pair memory and of the depth-order map is one
  whose data are used, so their chip selects stay as they are.

What was run
------------

================================ =========== ==================================================
step                             time        result
================================ =========== ==================================================
release 1.0 layout               259 s       ``make synth place cts grt route eco gds
                                             NUM_CORES=4`` at 4e16f81, exit 0; flow setup
                                             +0.841 ns slow, hold +0.125 ns fast
release 1.0 sign-off power       211 s       ``signoff run signoff/lva.toml --only power
                                             --out build/power-1p0``: power passed (SIGNOFF
                                             PARTIAL), 57.077 mW
power report, 1.1 and 1.0        9 s each    ``make power-report``: 59.090 and 57.077 mW,
                                             rows equal to the totals
workload power, 1.1 and 1.0      255, 276 s  ``make workload-power``: BENCH PASS, 58.881 and
                                             56.933 mW
idle power, 1.1 and 1.0          88, 114 s   ``make idle-power``: BENCH PASS, 23.203 and
                                             30.979 mW
idle power, 1.1, quiet inputs    102 s       ``IDLE_ARGS=+quiet_data``: BENCH PASS, 22.628 mW
================================ =========== ==================================================

Two runs went side by side, one for each layout. A workload dump is 1.3 GB
and an idle dump 0.4 GB, and both are removed once read. ``make
power-report`` on an ``instances.tsv`` cut off after 4,000,000 bytes
stopped (script exit 1, make exit 2) with ``power_report:
build/power-bad/power/instances.tsv: last line is cut off``.
A table cut at a line end, a ``report.json`` without ``macro_power_mw``, a
missing or cut ``activity.tcl`` and a rate that is not a number each stopped
it with exit 1 as well. The idle testbench, on a copy of the 1.1 netlist
whose ``out_valid`` output buffer was driven from ``rst_n``, reported
``out_valid is 1 with no input offered`` from the first checked cycle and
exited 1.

Not run or not checked: no whole sign-off of either layout, only the power
group of 1.0. Release 1.0 was taken at 4e16f81 (tag ``v1.0``). All figures are at
the typical corner from the kit's typical SRAM Liberty, and glitch power is
not counted (zero-delay simulation, in the sign-off as here), so they are
estimates. The idle testbench ran in the simulator only, and in Verilator
only through a lint of the RTL. Cells without a unit's name go wholly to the
unit that takes the majority of what they reach (no split). The script's
0.2 mW gap on the SRAM read data is explained, not corrected.

Raw reports, in ``runs/reports/043/``: ``power-report-1p1.txt``, ``power-report-1p0.txt``,
``workload-power-1p{0,1}.rpt`` and ``-units.txt``,
``idle-power-1p{0,1}.rpt`` and ``-units.txt``, ``idle-power-1p1-quiet.rpt``,
``compare-1p0-1p1.txt`` (register groups of both releases side by side),
``calibration-probes.txt``, ``power-report-bad-input.txt`` and
``idle-tb-bad-input.txt``.
