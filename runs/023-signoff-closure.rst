Run 023: sign-off against the corrected limits, with the hold ECO and the TopMetal2 feed
========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder at
commit 42d1574, in 71 minutes, most of them in the kit's extra DRC rules.
The run took the locked limits with the planned size of 40,600 cells and the
die area goal, the outline as fixed figures, the routed timing on
sign-off's extraction, the ECO stage, and the static drop fed at the
TopMetal2 crossings at 200 um. It ended in SIGNOFF PASS with 29 checks
passed and five not applicable, and the project's own checks that follow
(floorplan and scan, equivalence of the placed netlist, scan shift, the
four-state check, the handshake testbench, the model, the loop report, the
views read-back and the workload on the RTL and the final netlist) all
passed. The report lines are in ``runs/reports/023-signoff.txt``.

::

   PASS  slack        39 of 39 items passed, 209 s
   PASS  ir           2 of 2 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 3862 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================== ======================== ==========================
figure                             run 012                  run 023
================================== ======================== ==========================
commit                             6524e59                  42d1574
synthesized cells (size check)     40,595 of 93,000         40,595 of 60,900
die, from the flow                 derived from the netlist fixed, 2112.32 x 1320.32 um
die area                           2,788,938 um2            2,788,938 um2 (goal met)
starting utilization               53.10%                   53.10% (53% +-0.5 held)
setup, slow corner                 +0.852 ns                +0.852 ns
hold, fast corner                  +0.029 ns                +0.129 ns
hold, flow report at fast corner   +0.072 ns                +0.125 ns
hold buffers added by the ECO      --                       199
standard cell area                 919,229 um2              920,699 um2
signal wire                        2,579,900 um             2,581,753 um
static drop, VDD / VSS             0.025% / 0.026%          0.0285% / 0.028%
drop fed at                        all TopMetal1 pins       TopMetal2 crossings, 200 um
power on the workload              57.06 mW                 57.08 mW
DRC markers (main and extra)       0                        0
coverage, lines / branches         98.8% / 97.5%            98.8% / 97.5%
mutants, all / control             27 of 30 / 20 of 20      27 of 30 / 20 of 20
================================== ======================== ==========================

The RTL is unchanged since run 012, and synthesis and placement gave the
same netlist and placement, so everything up to the routed database is as
before. The hold ECO and the sparser feed of the static drop are the only
changes to the layout and its judgement. The flow's routed report now reads
hold within 4 ps and setup within 11 ps of sign-off, on the safe side
(run 020).

Not checked
-----------

The kit's density rules were not run, since the block carries no fill (run
024 gives its densities as drawn). The static drop is fed from ideal
supplies at the crossings. The size check counts 38,480 cells, buffers and
ties aside, against the 40,595 that synthesis writes.
