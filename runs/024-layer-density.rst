Run 024: layer densities of the block as drawn
==============================================

The block carries no fill. Fill and the density rules belong to the chip,
which fills its whole die, over the block too, so the sign-off runs the
kit's main and extra DRC rules on the block but not its density rules
(``[decks] density`` is left off). The integrator still needs the block's own
densities. ``scripts/layer_density.py`` flattens the merged GDS, combines
each layer as the kit's density deck does (drawing and filler, less slits
on the metals), and reports each layer's density over the die and over the
deck's 800 um windows at a 400 um step, against the rule values that it reads
from the kit's rule tables.

It was run (``make density``) on ``build/flow/final/lva.gds`` of run 023,
which holds the eight SRAMs, 146,965 standard-cell instances and the via
cells, in 182 s on four threads:

========== ======= ============ ============ ================================ =================
layer      die %   window min % window max % rules, %                         as drawn, no fill
========== ======= ============ ============ ================================ =================
Activ      32.19   31.59        36.11        AFil.g >= 35, AFil.g2 >= 25,     misses AFil.g
                                             AFil.g1 <= 55, AFil.g3 <= 65
GatPoly    22.58   --           --           GFil.g >= 15                     meets
Metal1     26.20   24.80        29.67        M1.j >= 35, M1Fil.h >= 25,       misses M1.j,
                                             M1.k <= 60, M1Fil.k <= 75        M1Fil.h
Metal2     12.84   9.72         14.06        as Metal1                        misses M2.j, M2Fil.h
Metal3     15.01   11.35        16.31        as Metal1                        misses M3.j, M3Fil.h
Metal4     15.12   10.98        18.11        as Metal1                        misses M4.j, M4Fil.h
Metal5     12.83   11.34        15.26        as Metal1                        misses M5.j, M5Fil.h
TopMetal1  16.54   --           --           TM1.c >= 25, TM1.d <= 70         misses TM1.c
TopMetal2  0.00    --           --           TM2.c >= 25, TM2.d <= 70         misses TM2.c
========== ======= ============ ============ ================================ =================

GatPoly and the top metals have only whole-die rules in the kit. Metal1
misses its window rule in one window only, at x 0 to 800 um and y 400 to
1200 um (24.80%). No maximum is exceeded anywhere. TopMetal2 is left to the
chip and has no shapes.

As a cross-check, outside the project's targets, the kit's own deck
(``run_drc.py --density_only``) was run once on the same GDS in 994 s: it
flagged the same 13 rules, the same die densities, and the same windows
within 0.005 points.

The script exited 2 on each of seven bad inputs (an unreadable file, a
truncated GDS, two top cells, no top cell, an empty cell under the top cell,
and a kit whose layer map or rule table lacks a value), and agreed with hand
counts on a small layout drawn for the purpose, on every layer and window.

Not checked
-----------

The windows lie on the deck's grid, not at every position, so a window
between grid positions can be sparser (Metal1 is within 0.2 points of its
limit). The chip's windows will straddle the block's edges, where its own
fill and wiring count too. The block's timing views were extracted without
fill, and fill between its wires will add coupling that they do not include.
