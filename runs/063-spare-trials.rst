Runs 063 and 064: routed trials of the spare cell stage
=======================================================

The spare cell stage (``flow/spares.tcl``, the plan of ``flow/spares.cfg``)
and the blockage in the lower south pin gap were first taken through the
layout flow on the RTL of release 1.2, in a build folder of their own at
eight threads, to see what they do to placement, routing and timing before
the RTL of release 1.3 was changed.

Run 063: grid rows at a pitch of 52 core rows
---------------------------------------------

The stage placed 1,100 cells (750 spares and 350 tie cells, 18,870 um2) in
50 clusters. The placement gate then stopped the flow::

    Warning: There are 150 unclocked register/latch pins.
      spare_c0_r0_1/CLK
    FAIL func: check_setup found unconstrained or unclocked points

The spare flip-flops' clock pins are tied low by design. The gate now
counts them apart and still fails on any other register without a clock
(``flow/check_place.tcl``); run again, it passed with 150 tied clock pins in
each mode. On a copy of the placed database in which the clock pin of
``u_regport.cfg_ack`` was moved onto a tie net, it fails as it should::

    FAIL func: 1 register clock pins without a clock: {u_regport.cfg_ack$_DFF_PP0_/CLK}
    FAIL shift: 1 register clock pins without a clock: {u_regport.cfg_ack$_DFF_PP0_/CLK}

Global routing then had no overflow and +0.44 ns of setup, but one antenna
violation survived its repair (17 diodes inserted), on the luma input net
``ref_prev_data[3]``, whose input buffer stands in the band's top rows far
from its pin in the north channel::

    Net: ref_prev_data[3]
      Cumulative area ratio:  413.24
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The last grid row stood at core rows 264 to 266, at the band's top edge,
where the buffers of the luma inputs, their hold buffers and the antenna
diodes crowd (release 1.2 had 11 of its 17 diodes there). The grid's row
pitch was cut to 48 core rows, which keeps the reach inside the band under
135 um and ends the last row 70.72 um below the band's top edge.

Run 064: grid rows at a pitch of 48 core rows
---------------------------------------------

============================================ ================ ================
figure                                       release 1.2      run 064
                                             (run 053)
============================================ ================ ================
starting utilization                         52.60%           52.60%
global route overflow                        0                0
global route setup, ns                       ---              +0.77
antenna violations after global route        0                0 (20 diodes)
router violations                            0                0
wire length, mm                              2,342.7          2,268.1
hold ECO buffers                             171              122
setup, slow corner, ns (flow / sign-off)     +0.689           +0.768 (flow)
hold, fast corner, ns (flow / sign-off)      +0.130           +0.105 (flow)
idle power, project's script, mW             3.67             3.488
============================================ ================ ================

``make spare-check`` on the routed DEF passed: 1,100 cells with their
planned masters, each cluster on its grid point and firm, no spare in a
keep-out or a pin channel, every input on a tie net of its cluster with at
most 8 pins a tie cell, every output open, and the spares 2.34% of the
other 806,633 um2 of standard cells. The farthest register of the control
units lies 131.6 um from a cluster centre (``u_clusterer.emit_row[1]``).
The floorplan check passed with 150 spare scan flip-flops counted apart
from the chains. On the idle stream the spares draw 0.2 uW, all of it
leakage (1.7% of the block's leakage), and none of them is on a clock.

Not run on these trials: the sign-off command, the equivalence check of the
placed netlist, the scan shift simulation and the workload power. The
release flow of run 066 runs them.
