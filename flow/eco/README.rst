Metal-only ECO patches
======================

A patch names the spare cell pins and the nets that a metal-only change
connects. ``make metal-eco ECO_PATCH=flow/eco/NAME.eco`` applies it with
``flow/metal_eco.tcl`` to the routed database of the release 1.3 base and
writes the changed layout, its extraction, timing reports and hand-off views
to ``build/eco``. ``flow/report_eco_paths.tcl`` reports the worst setup and
hold path through each design pin that a ``connect`` line moves, with each
stage's slew, load and delay, on the base and on the ECO's layout at both
corners, one corner a session (``eco_paths_base_CORNER.rpt``,
``eco_paths_eco_CORNER.rpt``, and their slack lines in ``eco_paths.txt``).
The base is rebuilt first by ``make base`` from the sources of the release
commit, in ``build/base/src`` with its flow folder
``build/base/src/build/flow``, because the working tree's RTL is that of the
next release. ``make metal-eco`` stops when a file of the base is missing or
its DEF and GDS do not match the committed digest.

``ECO_BASE_DIR`` names another routed layout as the base, such as
``build/flow`` after ``make synth place cts grt route eco gds`` of release
1.4. The digest check then does not apply, since the digest holds the 1.3
base alone, and every other step is the same. ``make eco-extent`` and ``make
eco-image`` take the base's DEF from the same variable.

A patch is plain text with one change a line, applied in order. Words are
separated by blanks, and ``#`` starts a comment.

=============================== =============================================
line                            effect
=============================== =============================================
``net NAME``                    creates the net NAME, with no pins
``connect INSTANCE PIN NET``    takes the pin off its net and connects it to
                                NET, which must exist or be created above
=============================== =============================================

An input of a spare cell leaves its tie net, and an output of a spare cell
starts unconnected. A load pin of the design can also be moved to a new net,
which is how a spare buffer takes over part of a net. A clock pin may join a
leaf net of the clock tree; every other pin joins a signal net. The stage
fails when a named instance, pin or net is missing, when an output is
connected to a net that already has a driver, when a touched net ends with
other than one driver or with no load, and when the change adds, removes or
resizes a cell or leaves an antenna violation. The one exception to the load
rule is a tie net of a spare cluster whose loads the patch all took away:
its tie cell stays in place, unloaded, and the stage report lists it.

Only the nets whose pins change lose their wires and are routed again. The
router may still move a wire of another net where the new pins are hard to
reach; ``make eco-extent`` finds that (below), and the patch then takes
another spare of the same function. Every other wire, cell and fill cell of
the base is kept, so the base layers stay unchanged. ``signoff/lva.toml``
signs the change of release 1.3.1 off against the base.

``layer_mode.eco`` is release 1.3.1's change, ``LAYER_MODE`` (specification,
section Assigner and the depth-order loop, subsection Layer mode in metal).
``scripts/eco_layer_mode.py`` writes it from the rebuilt base's final
netlist and DEF (``make eco-patch``), and ``make eco-patch-check`` holds the
committed file to what the script writes. The script fixes which spare of
which cluster takes each part, finds the base's nets from registers of the
RTL and checks their cell types, and chooses for each new flip-flop the
nearest leaf of its group's gated clock with room for one more sink, the
group's reset net, and a scan chain link on that leaf. Where a spare of the
kind was hard to reach, it takes another cell as an inverter: an a21oi_1
with A1 and A2 tied low inverts B1, and a nand2_1 with B on the tie high
inverts A. An o21ai_1 with A1 on the tie high also inverts B1, but in front
of a register it made the hand-off view's setup arc differ from the block's
timing by more than ``make views-check`` allows (run 079), so the script
does not use it. Its header lists every spare by role and each new flip-flop's
clock, reset and chain link.

``rehearsal.eco`` is a function-neutral change that exercised the stage in
release 1.3: one spare buffer is put into a net of a control unit with
several nanoseconds of setup slack.

``rehearsal-1.4.eco`` does the same on the release 1.4 layout with the
spares of its mix: the ``buf_4`` of c5_r0 goes between ``HYSTERESIS`` bit 2
and its copy in the sender's holding register, and the ``inv_4`` and
``inv_1`` of c6_r0, in series, between the received copy and strip entry 0.
On the release 1.5 layout that patch made the router move a scan enable
net's wires beside the ``inv_1`` (run 117), so ``rehearsal-1.5.eco`` takes
the ``buf_4`` of c6_r0 for the second hop. ``make eco-rehearsal`` applies
``rehearsal-1.5.eco`` to ``build/flow`` in ``build/eco-rehearsal`` and runs
the extent check and the spare check on the result. It is recorded, not
released.

``drive-1.eco`` and ``drive-4.eco`` measure what a drive-4 spare gains over
a drive-1 spare on a long net. Both take the assigner's ``x_2[10]`` to
``x_3[10]`` hop, a register-to-register net of about 430 um, through the
``inv_1`` and ``inv_4`` of c6_r0, so that the second inverter drives about
575 um to ``x_3[10]``; they differ only in the order of the two inverters.
``make eco-drive`` applies each to ``build/flow`` in
``build/eco-drive-1`` and ``build/eco-drive-4`` and prints the slack lines
of both path reports. It is a measurement, not a change of any release.

Release 1.6 is a new layout of new RTL and needs none of these patches.
They stay in the tree, outside ``make signoff`` and CI, and each runs on
the layout of the commit named here, built by that commit's own ``make``:

======================= ==================================================
patch                   layout and commit
======================= ==================================================
``layer_mode.eco``      the release 1.3 base, which ``make base`` rebuilds
                        from ba811b6 at any later commit
``rehearsal.eco``       release 1.3, commit ba811b6
``rehearsal-1.4.eco``   release 1.4, commit 200d2ab
``drive-1.eco``,        release 1.4's flow, commit 33b1888 (run 105)
``drive-4.eco``
``rehearsal-1.5.eco``   release 1.5, commit 9424c5e (release 1.5 is
                        d8762f5), with ``signoff/lva-144-eco.toml`` and
                        ``signoff/lva-eco.toml``
======================= ==================================================

Base rebuild and checks
-----------------------

``make base`` extracts the tree of the release commit (``BASE_COMMIT`` in the
Makefile) with ``git archive`` into ``build/base/src`` and runs ``make synth
place cts grt route eco gds`` there, with the release's own Makefile and its
8 threads. Runs 066 and 070 gave the same DEF at that thread count, and no
other count has been compared, so no variable of the calling make is passed
down. The log is
``build/base/make.log``. A base that was extracted from the same commit, has
every file that ``make metal-eco`` reads and matches the digest is kept, and
anything else is removed and built again.

``flow/eco/base-1.3.digest`` is written by ``scripts/base_digest.py`` from the
final DEF and GDS of release run 070. The digest is a SHA-256 over every byte
of the GDS and every line of the DEF, except for two things. In the GDS, the
24 data bytes of each BGNLIB and BGNSTR record (the modification and access
dates) are left out, while the record headers stay in. In the DEF, a comment
line that holds a date or a time of day is left out, and release 1.3 has
none. The GDS of sign-off run 066 differs from that of run 070 in 1,662 bytes,
all of them in those dates, and both runs give the same digest. ``make
base-check`` compares the rebuilt base with the digest and prints PASS or
FAIL for each file. ``BASE_DEF`` and ``BASE_GDS`` point it at other files. A
GDS whose records do not parse up to ENDLIB, or a DEF without its VERSION,
DESIGN and END DESIGN lines, fails as unreadable.

``make eco-extent ECO_PATCH=...`` holds the final DEF of an ECO to that of
its base and to its patch, and ``make metal-eco`` runs it as its last step
into ``build/eco/eco_extent.txt``. The nets named by the patch are those of
its ``net`` and ``connect`` lines, together with the net that each connected
pin leaves in the base, such as the tie net of a spare input. Both groups are
printed.

===================================== ============================================================
item                                  passes when
===================================== ============================================================
header, die area, rows, tracks, grid  every statement is unchanged, the GCell grid included
blockages, nondefault rules, others   every statement is unchanged
via definitions                       none is changed or removed; one that is added counts only
                                      through the layers of the named nets that use it
components                            master, place, orientation and status of every cell are
                                      unchanged, and none is added or removed
pins                                  every statement of the PINS section is unchanged
special nets                          pins and shapes are unchanged, power grid included
nets not named by the patch           pins, wire paths and options are unchanged, and none is
                                      added or removed
named nets                            every wire path or via that was added or removed lies on
                                      Metal1 to Metal5 and Via1 to Via4
pin moves                             the pins that join or leave a named net are exactly those
                                      of the ``connect`` lines
===================================== ============================================================

Via names are resolved through the DEF's VIAS section and the VIA
definitions of the kit's technology LEF. Pins and wire paths are compared as
sets, so a net whose statement only lists them in another order passes. A
changed option of a named net, such as its NONDEFAULTRULE, is printed but does
not fail the check. The check reads the DEF alone, and the GDS layers are held
to the base by the sign-off of the ECO. A line that does not parse, a section
count that does not match its statements or a missing section fails it.
