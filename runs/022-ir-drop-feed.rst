Run 022: static drop fed at the chip's TopMetal2 crossings
==========================================================

Up to run 012 the sign-off's static drop fed each rail over the whole length
of the block's 164 TopMetal1 pin stripes, which shows only the drop from the
stripes down to the cells (0.025% on ``VDD``, 0.026% on ``VSS``). The chip
feeds the block from TopMetal2 straps running east to west across those
stripes, so the current now enters only at the crossings.
``scripts/power_sources.py`` takes the stripes of each net from the routed
DEF (82 a net, 25.2 um apart, 22.46 to 1300.54 um high) and places TopMetal2
straps of each net at a chosen pitch, the two nets alternating at half the
pitch and the first strap a quarter pitch in from the stripes' ends. Each
crossing becomes a feed point on TopMetal1 in ``power.sources``.

Three pitches were run with ``signoff run --only power,ir`` on the workload
(57.1 mW at the typical corner). The 200 um run read the layout of commit
100e0ee before the ECO stage, the others the same layout after it, which
changed the power by 0.02 mW.

========= ============== ============== ============= ================
pitch     straps (VDD,   feed points    drop on VDD   drop on VSS
          VSS)           (VDD, VSS)
========= ============== ============== ============= ================
all pins  --             whole stripes  0.025%        0.026%
200 um    7, 6           574, 492       0.0285%       0.028%
800 um    2, 1           164, 82        0.065%        0.1095%
1600 um   1, 1           82, 82         0.173%        0.287%
========= ============== ============== ============= ================

::

   pass drop/VDD: 0.0285 % (at most 3), 0.342 mV at _58918_ (1309.48, 570.38)
   pass drop/VSS: 0.028 % (at most 3), 0.336 mV at _33463_ (1420.91, 317.767)
   note: static, with ideal supplies: VDD at the 574 points of power.sources; VSS at the 492 points of power.sources

The sign-off configuration now takes the feed points at 200 um
(``signoff/lva.sources.toml``, written by ``make power-sources``), and
``doc/integration.rst`` asks the chip for TopMetal2 straps of each net at
200 um or closer, crossing every TopMetal1 stripe. At that pitch the drop in
the block stays at the level of its own grid, and 2.97% of the 3% per rail
is left to the chip's grid and package. The block's share grows as the feed
thins out, but even one strap per net stays under 0.3%, so a sparser chip
grid would pass here as well.

Not checked
-----------

The supplies at the feed points are ideal: the chip's straps, their vias to
TopMetal1 and the package are not modelled. The drop is static, at the
workload's average current. Current density is not judged by the sign-off
command, and no check of the project's own reads ``ir/NET.current.csv``.
