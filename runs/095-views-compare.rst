Run 095: the hand-off views of release 1.4 against those of release 1.3
=======================================================================

Release 1.4 is a new layout of the 1.3.1 RTL behind release 1.3's pins. The
frozen check holds ports, pin shapes, pin order, outline and TopMetal1 to
TopMetal2 to the 1.3 base, but the chip also reads the LEF's antenna values
and obstructions and the Liberty files' arcs and pin capacitances, which are
written anew and were compared with nothing (DR-58, DR-59).

``make views-compare`` now writes the 1.3 base's own views with the base's
make (``make base-views``, called as ``make base`` calls it, followed by the
digest check) and sets ``build/flow/handoff/`` against them in
``build/views-compare/report.txt``. Arcs are read at zero slew and at the
pin's own capacitance plus the constraints' 10 fF load.

The base was rebuilt with ``make base`` at 8 threads alone (5 min 20 s,
digest PASS), then the 1.4 layout of commit 3c29bf1 with ``make synth place
cts grt route eco gds views NUM_CORES=4`` (5 min 28 s; the flow's routed
report gives +0.771 ns setup at slow and +0.109 ns hold at fast), then
``make views-compare`` (26 s, base views written and digest PASS again) and
``make views-check NUM_CORES=4`` (VIEWS PASS, 19 checks).

::

    Pins: 185 of 185 LEF pins with equal direction, shapes and layers.
    slow   clk      max_clock_tree_path  rise     1.624    1.495   -0.129
    north ref_*              clock-to-output, late    slow      4     3.080     2.540         -0.540  ref_prev_ready late rise from clk
    south cfg_*              setup                    slow     37     2.310     1.854         -0.651  cfg_addr[1] late rise from cfg_clk
    ANTENNAGATEAREA               116      19          43        +0.9061  cfg_clk (1.4339 to 2.3400)
    Obstructions: unchanged on every layer (Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1).
    VIEWS COMPARE DONE

=============================================== ================= ================= ==============================
figure, slow corner unless noted                1.3               1.4               largest change of one arc
=============================================== ================= ================= ==============================
``clk`` insertion delay (clock tree path arcs)  1.406 to 1.624 ns 1.260 to 1.495 ns -0.155 ns
``clk`` insertion delay, fast                   0.593 to 0.704 ns 0.564 to 0.657 ns -0.047 ns
``cfg_clk`` insertion delay                     0.522 to 0.607 ns 0.496 to 0.603 ns -0.027 ns
latest clock to output, ``out_*``               2.309 ns          2.184 ns          -0.175 ns (``out_mvy[0]``)
latest clock to output, ``ref_*_ready``         3.080 ns          2.540 ns          -0.540 ns (``ref_prev_ready``)
latest clock to output, ``vec_ready``           2.675 ns          2.672 ns          -0.014 ns
latest clock to output, ``cfg_*``               1.344 ns          1.252 ns          -0.158 ns (``cfg_rdata[7]``)
latest clock to output, ``scan_out``            3.534 ns          3.117 ns          -0.526 ns (``scan_out[0]``)
largest setup, ``ref_*`` / ``vec_*``            1.018 / 1.292 ns  0.878 / 1.450 ns  +0.500 / +0.407 ns
largest setup, ``cfg_*`` / ``scan_in``          2.310 / 0.083 ns  1.854 / 0.106 ns  -0.651 / +0.308 ns
largest hold, fast, all inputs                  0.469 ns          0.440 ns          +0.210 ns (``ref_prev_valid``)
``clk`` pin capacitance                         25.0 fF           81.3 fF           +56.3 fF
``ANTENNAGATEAREA``                              116 pins          19 changed        +0.906 um2 (``cfg_clk``)
``ANTENNADIFFAREA``                              97 pins           50 changed        +2.119 um2 (``scan_out[2]``)
partial metal areas                             181 pins          178 changed       -162.5 um2 (``scan_out[0]``)
=============================================== ================= ================= ==============================

Eight arcs are new in 1.4, setup and hold of ``cfg_wdata[12]`` and
``cfg_wdata[13]`` at both corners: those inputs drove nothing in 1.3 (0 fF).
No arc is removed and the obstructions (one rectangle over the block on each
of Metal1 to TopMetal1) are unchanged. The chip must time the block again
with 1.4's Liberty files, balance its tree against 1.4's insertion delays and
rerun its antenna, DRC and LVS checks with 1.4's LEF and GDS.

The comparison was seen failing (exit 1, ``VIEWS COMPARE FAIL``) on a 1.4
folder without ``lva_fast.lib`` (also through ``make views-compare
HANDOFF=...``, make exit 2), on a LEF with ``out_mvx[0]`` moved by 0.48 um
along its edge, on one with that pin's port layer changed to Metal4, on one
with an extra word on a ``DIRECTION`` line (unread line), on a slow Liberty
with ``vec_valid`` renamed (pin in one release only, both names listed), and
``make base-views`` on a missing base (exit 2). The same inputs unchanged
give exit 0 and the same report.

Not checked: the figures are from this development layout, not the release
run; the arcs are compared at one point of their tables (zero slew), and
output transition tables, ``max_transition``, ``max_capacitance`` and the
rise and fall capacitances are not compared; the 1.3 views are rebuilt from
the base with the installed tools and were not held to views of release run
070, which were not kept; the cause of the ``clk`` pin's 56 fF rise (its
Metal2 and Metal4 partial areas grow from 0.32 and 1.15 um2 to 47.8 and
46.3 um2, so the root wire is longer) was not looked into; the integration
notes' section Clocks and resets still gives run 066's tree latencies
(1.46 to 1.79 ns from the flow's clock tree report), another measure than
the Liberty's clock tree path arcs; no whole sign-off was run.
