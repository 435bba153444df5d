Run 086: the checks of the layer mode seen failing on bad inputs
================================================================

Each check that release 1.3.1 added or changed was run once on a bad input
and once on a good one, in clones of this repository with build folders of
their own, between commits 0c7b3a3 and 2bc2e4f. Nothing broken was
committed.

=============================================== ================================================ ===========
check                                           bad input                                        result
=============================================== ================================================ ===========
``make base-check``                             the digest's DEF with one coordinate moved,      FAIL (run
                                                its GDS with one shape byte changed              078)
``make eco-extent``                             an unnamed net's wire moved; a named net's wire  FAIL (run
                                                on TopMetal1; an unknown statement               078)
``make eco-patch-check``                        the committed patch with one select moved        FAIL, exit 2
                                                to the other mode bit
``scripts/eco_layer_mode.py``                   the ECO's own netlist given as the base (the     stops, exit 1
                                                read register's input no longer on a tie cell);
                                                an o21ai_1 named as an inverter
``make spare-check SPARE_PATCH=...``            the ECO's DEF with a used spare pin on another   FAIL
                                                net; the patch with one line changed; the ECO's
                                                DEF without the patch
``make scan-shift SCAN_PATCH=...``              a new flip-flop's scan input put back on its     FAIL (chain
                                                tie; the ECO netlist without the patch; the      trace); SHIFT
                                                ECO netlist with the base's chain lengths        FAIL
``make model-check``                            models with modes 1 and 2 swapped, the mode      FAIL
                                                read from bits 15:14, the shown layer carried
                                                as state, mode 0 showing F'; corrupted case
                                                files
bench runs of ``design.json``                   the release 1.3 RTL (no mode): the read-back of  FAIL
                                                bits 13:12 and every chained mode case
``make handshake-check``                        the two mode bits swapped in a copy of the       FAIL
                                                register port
``make xcheck``                                 the front forced unknown in mode 1               FAIL
``make views-check``                            the layout with the o21ai_1 inverter (run 079)   FAIL, 25.3 ps
=============================================== ================================================ ===========

Each passed on the good input: the rebuilt base, the committed patch, the
layout of run 081, the 1.3.1 RTL and the committed cases (runs 081 and
082). The bench's rate checks in the chained mode cases are those of release
1.3 and were not seen failing on a mode case of their own.
