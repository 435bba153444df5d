Run 089: a driver at the pin of every output
============================================

Release 1.4 asks that every output port be driven by a buffer sized for the
constraints' 10 fF port load and placed at its pin, with at most 0.15 ns of
transition at the slow corner. The unchanged flow at commit 6d33d6a (1.3
pins, 1.3.1 RTL) met this only at the east outputs, whose drivers stand
beside their registers at the row ends. The other 28 outputs kept the port
buffers that the flow inserts before global placement, sized ``buf_1`` or
``buf_2`` and left where the placer put them. The register port's outputs
were driven from the top edge of the pin gap's blockage, about 116 um from
their pins, and four scan outputs from their chains' last flip-flops about
1 mm away:

::

    cfg_rdata[14]    south      0.191    1.517   8.984   10.0   18.8    116.4    153.8  sg13g2_buf_1   hold10376      free
    scan_out[5]      south      0.766    2.835   2.665   10.0  110.7    950.8   1007.7  sg13g2_buf_1   rebuffer2216   free
    PORT CHECK FAIL: 65 of 65 output ports reported, worst transition 0.766 ns at scan_out[5], bar 0.150 ns

``flow/port_drivers.tcl`` now also takes every output other than ``out_*``
after global placement, fixes its driver in the core row nearest the pin and
makes it the smallest buffer whose estimated port transition is within
0.10 ns, and holds it from the repairs. The east outputs keep their scheme,
which already met the bar. A firm placement inside the pin gap's hard
blockage was tried first and failed the detailed placer's check on all four
drivers of the trial, so each of the 25 south drivers is cut out of the
blockage by its own outline (one blockage became 19 pieces). The final
layout has no other cell in the blocked area, and the floorplan, spare,
equivalence and early sign-off checks of the placed design passed.

``make port-report`` now reads every output port and fails when a transition
is over the bar or a port cannot be measured. Both layouts were built at
commit 6d33d6a, with release 1.3's spare mix and the tree builder's default
leaf slew aim, one without and one with the drivers, and both with
``make synth place cts grt route eco gds NUM_CORES=4`` side by side, four
threads each, and read with the new report at the slow corner. Sign-off
figures are from ``signoff run signoff/lva.toml --only slack,electrical``
(both PASS).

======================================== ============== ==============
figure                                   before         after
======================================== ============== ==============
outputs over 0.15 ns                     20 of 65       0 of 65
worst transition, east outputs           0.092 ns       0.092 ns
worst transition, ready outputs          0.117 ns       0.087 ns
worst transition, register port outputs  0.191 ns       0.064 ns
worst transition, scan outputs           0.766 ns       0.083 ns
farthest driver from its pin, not east   1066.4 um      35.5 um
least port slack (east, ``out_*``)       1.748 ns       1.763 ns
worst setup (sign-off)                   +0.807 ns      +0.290 ns
worst hold (sign-off)                    +0.117 ns      +0.130 ns
standard cells (no fill, no macros)      41,621         42,143
cell area                                821,985 um2    830,338 um2
hold buffers (CTS, global route, ECO)    2,023, 329,    2,354, 341,
                                         235            224
wire length                              2,169.9 mm     2,179.8 mm
router violations, antenna violations    0, 0           0, 0
======================================== ============== ==============

The worst setup path moved to ``out_ready`` into ``u_assigner.record_sent``
(+1.052 ns before). A ``nor2b_1`` now drives its 105 fF wire with 1.34 ns of
transition, where the earlier layout had a ``nor2b_2``, and a hold buffer
(0.215 ns) stands on ``out_ready``. No port driver is on that path. A trial
with a sizing target of 0.12 ns instead of 0.10 ns, which changes only the
sizes of eight scan drivers, gave +0.573 ns with the flow's timer and passed
the port report (worst 0.115 ns, ``scan_out[1]`` on ``buf_1``). The
unchanged flow with ``PLACE_DENSITY=0.621`` in place of 0.62 gave the same
worst path at +0.201 ns, with the same ``nor2b_1``, 41,995 cells (+374) and
2,244 hold buffers at the clock tree stage. The drop of setup slack and most
of the 522 added cells are therefore the flow's spread between layouts and
not the drivers' cost. The added cells are mostly hold buffers spread over
all units (line buffer +139, matcher +110, occlusion +53). The two layouts
have different clock trees (``clk`` latency at the port registers 1.637 to
1.763 ns before and 1.766 to 1.832 ns after), the draw that runs 088 and 091
show, so the setup and hold-buffer figures compare two draws as much as the
drivers.

Bad inputs. The report failed, with exit 2 from make, on the layout of the
unchanged flow (20 ports over the bar), with the bar lowered on the command
line (``PORT_TRANSITION_LIMIT=0.08``: 7 ports over it), on a copy of the
routed database with every port driver made ``sg13g2_buf_1``
(``out_mvx[0]`` 0.163 ns, ``out_mvx[1]`` 0.152 ns and ``out_y[2]``
0.151 ns), on a copy with ``cfg_ack``'s driver disconnected (``FAIL
cfg_ack: missing from the report, no constrained setup path``, 64 of 65
reported) and with no database at all.

Not checked. One build of each layout, and the spread between builds is
known only from the trial and the one perturbed build of the unchanged
flow. The weak ``nor2b_1`` on ``out_ready`` into ``record_sent`` is left to
the repairs, which do not touch a path with positive slack. The
three scan drivers sized ``buf_8`` were chosen on an estimate made before the
repairs buffered their input nets, and ``buf_2`` would likely have served.
Hold at the ports was read only through the sign-off's slack check, not per
port. The sign-off's placement, routing and antenna checks passed on the
after layout. Its other checks (frozen, DRC, LVS, power, IR and the rest)
were not run, nor were the scan shift and the gate-level simulation. ``make
views views-check`` passed on the after layout, but the views check
compares no arc of ``scan_out``. The cut-outs leave 19 blockage pieces in the DEF in
place of one.
