Run 035: whole sign-off of release 1.1
======================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` from an empty build
folder at commit df84134 (RTL frozen at 86c08a8, outline of run 034) rebuilt
the block from synthesis to GDS, ECO included, in about 6 minutes, and the
sign-off command gave SIGNOFF PASS with 29 checks passed and 5 not
applicable (no frozen layers, rebuilt views, hardened blocks, listed faults
or recorded figures before this run). The project's own checks that follow
it passed: the floorplan and scan check, equivalence of the placed netlist,
shift through every chain of the final netlist, the four-state check, the
register port's handshake testbench, the matcher's unit testbench, the
model check, the loop report, the views read-back, the workload on the RTL
and the final netlist, and the layer densities. The run took 69 minutes,
54 of them in the kit's DRC with its extra rules. Report lines:
``runs/reports/035-signoff.txt``; the command wrote its figures to
``runs/signoff.csv``.

==================================== =============== ===============
figure                               run 023 (1.0)   run 035 (1.1)
==================================== =============== ===============
synthesized cells                    40,595          33,387
registers                            8,359           7,694
standard cell area, routed           920,700 um2     818,050 um2
die                                  2,788,938 um2   2,598,878 um2
core                                 2,647,475 um2   2,462,391 um2
starting utilization                 53.10%          53.09%
worst setup, slow corner             +0.852 ns       +0.834 ns
worst hold, fast corner              +0.129 ns       +0.132 ns
worst output hold, fast corner       +0.148 ns       +0.154 ns
east outputs, setup, slow            +1.386 ns       +1.888 ns
power on the workload                57.08 mW        59.09 mW
signal wire length                   2,581.8 mm      2,202.0 mm
hold buffers of the ECO              199             98
static drop, VDD and VSS             0.0285, 0.028%  0.0258, 0.0259%
coverage, lines and branches         98.8, 97.5%     98.9, 97.7%
mutants, all and control             27/30, 20/20    26/30, 20/20
DRC markers, main and extra rules    0               0
depth-order loop, setup (flow)       +6.40 ns        +5.23 ns
==================================== =============== ===============

The worst setup path is an SRAM read (``u_ref_next_2`` ``A_DOUT[12]`` to its
capture register), as in release 1.0. The worst hold path at the fast
corner runs from a preload register into the scan input of a band
register, and the worst output hold is ``cfg_rdata[3]``. The east outputs
gained 0.5 ns from their registers at the pins (run 032); in the flow's
report they leave with at most 0.084 ns of transition.

Power rose by 2.0 mW although the cells fell by 18%. Two changes load
registers more often than before: the luma writers' input registers now
load in every cycle, and the band rows of the window arrays turn on every
pixel instead of moving once a row. They are the likely causes, but no run
separates them. The depth-order loop lost 1.2 ns of its margin, because the loop's
result now drives the occlusion unit's sixteen state-pair registers
directly behind their clock gates; it keeps 5.23 ns with no exception.

Global routing had no overflow. The ECO added 98 hold buffers on the routed
database. The flow's routed report read setup 15 ps and hold 46 ps below sign-off on
the same layout; at release 1.0 the gaps were 11 and 4 ps (run 020). The
flow is the more pessimistic on both, so no miss is hidden.

Not run: the density rules (no fill, the chip's); layer densities as drawn
are in ``doc/integration.rst``.
