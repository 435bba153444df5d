Run 020: the hold gap between the flow and sign-off, and the ECO stage
======================================================================

Sign-off run 012 read +0.029 ns of hold at the fast corner, into
``A_ADDR[0]`` of ``u_linebuf.u_ref_next_1``, where the flow's routed report of
the same layout read +0.072 ns. A layout rebuilt from an empty build folder
at commit 100e0ee gave both figures again, and the gap was taken apart on
that database, timing the fast corner alone in the layout tool's timer with
one set of parasitics at a time:

=============================================================== ================
parasitics of the fast-corner session                           worst hold, ns
=============================================================== ================
stock flow's ``6_final.spef`` (layout tool's extractor)          +0.072
the same, with both corners loaded, as the old report did        +0.072
layout tool's extractor, LEF layer values, capacitance x 0.88    +0.048
sign-off's typical SPEF (OpenROAD's extractor, nominal)          +0.061
sign-off's fast SPEF (capacitance x 0.88)                        +0.029
``flow/extract.tcl`` (OpenROAD's extractor, x 0.88)              +0.029
=============================================================== ================

The gap comes from the parasitics alone. Sign-off extracts with OpenROAD's
extractor and scales the capacitance to 0.88 of nominal at the fast corner
(its SPEF header reads ``*C_UNIT 0.88 PF``, and 1.12 at the slow corner). The
flow extracted once with the layout tool's own extractor and used the
nominal figure at both corners. On the worst path the flip-flop's output net
(``u_linebuf.sram_address[1][1][0]``) holds 0.130 pF in the layout tool's
extraction and 0.115 pF in OpenROAD's. The extractors account for 11 ps of
the gap and the corner scaling for 32 ps. The other suspects contribute
nothing: both read the SRAM's only fast view (1.32 V, -55 C) beside the
cells' -40 C view, the derates come from the same SDC, and the clock tree is
the same database. Loading both corners in one session changed nothing.

The flow now extracts with ``flow/extract.tcl`` in OpenROAD from a DEF, and
writes slow and fast copies of the SPEF at 1.12 and 0.88 of the nominal
capacitance. The routed report and the timing views load one corner a
session, with the parasitics read before the constraints. On the same
database OpenROAD's timer then gives exactly sign-off's figures (+0.852 ns
setup at slow, +0.129 ns hold at fast after the ECO below). The layout
tool's timer, which writes the flow's reports, reads 11 ps less setup at the
slow corner (+0.841 ns, on the same SRAM read path) and 4 ps less hold at
the fast one, so the flow now errs on the safe side of sign-off.

ECO stage
---------

``make eco`` (``flow/eco.tcl``) starts from the routed database with its
fill cells (``5_3_fillcell.odb``), reads both corners' parasitics extracted
as above, removes the fill cells, locks every placed cell, and runs the hold
repair with a margin of 0.08 ns and no setup loss allowed. New cells are
legalized alone, the wires of every net on a new or moved cell are removed,
and the incremental global route, the detailed route and the fill cells
follow. It writes ``5_4_eco.odb``, which the final stage takes as the routed
database, and its report ``eco.rpt`` with the figures before and after (the
after figures from a fresh extraction of the patched layout).

Run at commit 3f8e9ff from an empty build folder (``make synth place cts grt
route eco gds``):

::

   before hold  corner fast worst slack   0.029 ns at u_linebuf.u_ref_next_1.u_macro/A_ADDR[0]
   before setup corner slow worst slack   0.841 ns at u_linebuf.g_frame[0].g_sram[1].captured[4]$_DFF_PP0_/D
   eco    347 nets routed again
   [INFO RSZ-0032] Inserted 199 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

=============================================== ============ ============
figure                                          before ECO   after ECO
=============================================== ============ ============
hold, fast corner, flow report                  +0.029 ns    +0.125 ns
setup, slow corner, flow report                 +0.841 ns    +0.841 ns
hold, fast corner, sign-off (``--only slack``)  +0.029 ns    +0.129 ns
setup, slow corner, sign-off                    +0.852 ns    +0.852 ns
hold buffers added, cells resized               --           199, 4
standard cell area                              --           +0.1%
router violations, antenna violations           0, 0         0, 0
=============================================== ============ ============

The sign-off figures come from ``signoff run --only slack`` before the ECO
and ``--only slack,clocks,electrical`` after it, both of which passed. The
ECO took 84 s, most of it in the extractions. Its worst hold after repair is
the output ``cfg_rdata[9]``, a port path that it cannot lengthen; the worst
internal endpoint at sign-off is ``A_REN`` of ``u_linebuf.u_ref_next_0``.

The first ``make eco`` on the layout of commit 100e0ee stopped before the
repair, on a script error (a procedure read a variable of the script's own
scope). It was mended before any result was taken, and the next run inserted
198 buffers, one fewer than above, before the parasitics came to be read
ahead of the constraints.

Not checked
-----------

The repair runs in the functional constraints with ``scan_en`` free, as the
flow's earlier repairs do, and the shift mode is judged only by sign-off.
The stock flow's own ``6_final.spef`` is still written and no longer read.
