Run 096: the spare check's new items on a 1.4 layout and on bad inputs
=======================================================================

The review of the 1.4 plan asked the spare check to hold the clusters with
extra flip-flops to the units that they serve (DR-69), to show the control
registers in the open part of the south pin gap (DR-70) and to count the
clock leaves with room for one more sink (DR-71). ``flow/spares.cfg`` now
names the served units (``serves u_regport u_strips``), and
``scripts/check_spares.py`` counts each served unit's registers by nearest
cluster, prints the farthest control register in the gap, and writes a
table of clock leaves by cluster and gate group from the final DEF
(``SPARE_LEAVES``), failing where c5_r0 or c6_r0 reaches no free leaf of a
unit that it serves.

On a layout of commit 3c29bf1 (``make synth place cts grt route eco gds
NUM_CORES=4``; setup +0.771 ns, hold +0.109 ns in the flow's report),
``make spare-check`` passed all 29 items:

================================== ==========================================
item                               result
================================== ==========================================
cells                              1,108 (756 spares, 352 ties), every tie
                                   net 1 to 8 pins
area                               19,900 um2, 2.50% of the other 797,458 um2
farthest control register          134.6 um (``u_linebuf.u_scheduler``)
register port, nearest cluster     c5_r0 186, c6_r0 18 (204 of 204)
strip queue, nearest cluster       c6_r0 58, c5_r0 24 (82 of 109)
control registers in the pin gap   141, the farthest 124.5 um from a centre
clock leaves                       1,164 in 207 groups, 583 with a free sink
free leaves near c5_r0             register port 25 of 31, strip queue 9 of 10
free leaves near c6_r0             register port 7 of 11, strip queue 11 of 11
================================== ==========================================

Bad inputs, each on a copy outside the repository:

============================================== ================================
input                                          result
============================================== ================================
plan with the extra cells at c0_r4, placed by  FAIL on the two new items:
the flow                                       register port 0 of 204, strip
                                               queue 0 of 109
a register moved to (1218.5, 115.3) in the gap FAIL: 158.8 um, the register
                                               named in the gap line
every free register port leaf near c6_r0       FAIL: c6_r0 reaches no free leaf
given 8 sinks                                  of ``u_regport`` (0 of 11)
a tie net with 9 pins                          FAIL on the tie fanout item
the placed DEF with the leaf table asked for   FAIL: no clock tree
============================================== ================================

One leaf given 8 sinks leaves the check passing (free leaves 583 to 582):
the rule fails only where a served cluster reaches no free leaf at all, and
the counts by group vary between layouts and are reported, not judged.
Leaf reach counts a leaf as reachable when any of its registers is within
150 um of the cluster centre. The remedy for a register in the open gap (a
placement blockage over that patch) is written in the specification and
not built into the flow.
