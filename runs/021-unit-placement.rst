Run 021: where the placer put the units
=======================================

The specification described the units' places in the band, but no script
sets them. ``flow/unit_image.tcl`` colours the standard cells of the placed
DEF by unit and prints each unit's cells, centroid and the half-perimeter
wire length (HPWL) of its nets to each SRAM and pin group. Only registers,
clock gates, tie cells and macros keep their unit's name after synthesis,
so every other cell is counted with the unit of the registers it feeds.
Cells that feed only clock, reset or scan pins are counted as shared. The
run read ``build/flow/placed.def`` and ``build/flow/final/lva.def`` of the
layout built from commit 100e0ee (before the ECO stage existed), and timed
the connections in two sessions: at placement with estimated wires, and
routed with the flow's extraction of that time, propagated clocks and mode
``func``, both at the slow corner.

Units against the text
----------------------

=============== ============================== ================================================ ========
unit            text said                      placed (centroid, um; core centre 1056, 660)     agrees
=============== ============================== ================================================ ========
clusterer       west, at the vector pins and   (284, 483); nets to the pins 45 um and to the    yes
                the vector pair memory         memory 90 um mean
matcher, prev   west of the centre             (905, 865)                                       yes
matcher, next   east of the centre             (1638, 805)                                      yes
SAD pipelines   centre                         foreground (1247, 983), background (1310, 443)   partly
occlusion       east, at the depth-order map   (1631, 302); map nets 103 um mean; its vector    partly
                                               context registers at x 520 to 770
assigner        east, at the map and the       loop register (1768, 319); queue bits 0 to 22    partly
                east queue                     at x 1446 to 1872, vector bits at x 651 to 829
line buffer     (not stated)                   SRAM registers beside each macro; luma writers   --
                                               at (524, 896) and (1517, 464)
register port   south gap                      (1175, 134)                                      yes
=============== ============================== ================================================ ========

Cost of the long connections
----------------------------

================================ ===== ==================== ========= ========
connection                       nets  HPWL total / mean    placed    routed
                                                            slack, ns slack, ns
================================ ===== ==================== ========= ========
assigner to east pins            38    24.1 mm / 635 um     1.178     1.018
of these, the 13 vector bits     13    1.39 mm to register  1.191     1.403
line buffer to north pins        68    50.0 mm / 735 um     1.056     1.517
line buffer to reference SRAMs   108   45 to 60 um mean     0.825     0.855
clusterer to vector pairs        147   13.3 mm / 90 um      1.759     1.884
occlusion to depth-order map     59    6.1 mm / 103 um      2.274     2.353
================================ ===== ==================== ========= ========

The design's worst setup slack in the same sessions was 0.159 ns at
placement and 0.855 ns routed, on an SRAM read. The two long groups hold
about 74 mm of HPWL against 2,580 mm of routed signal wire and keep over
1 ns of slack. The vector crosses the block from the context registers
beside prev 2 to the east edge wherever the queue's registers stand, and a
luma writer drives three SRAMs over about 130 nets against 34 from its pins,
so a region would move these wires rather than shorten them. No region was
set, and the specification's floorplan section now describes what the
placer did.

Not checked
-----------

The attribution of unnamed cells is inferred from connectivity. HPWL covers
only the net that touches the SRAM or pin, so a buffered connection is
measured by its last net. Hold, the fast corner and the shift mode were not
looked at. The picture has eight highlight groups for nine units, so the two
reset synchronizers share one colour.
