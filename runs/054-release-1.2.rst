Run 054: release 1.2
====================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
0f6330d, with an empty build folder, rebuilt the block from the committed
files and gave SIGNOFF PASS under the release bars: 30 checks passed, 4 not
applicable (no frozen layers, rebuilt views, hardened blocks or listed
faults), nothing open. The ``record`` check found all 22 recorded figures
of run 053 again within 2%, and in fact equal. The project's own checks
passed as in run 053, the idle measurement again at 3.666 mW. The commit is
tagged ``v1.2``; ``v1.1`` stays on ff1eeb1 and ``v1.0`` on 4e16f81. Report
lines: ``runs/reports/054-release.txt``. The run took 46 minutes.

================================ ============== ============== ==============
figure                           run 027 (1.0)  run 036 (1.1)  run 054 (1.2)
================================ ============== ============== ==============
checks passed                    30             30             30
synthesized cells                40,595         33,387         31,813
die                              2,788,938 um2  2,598,878 um2  2,598,878 um2
worst setup, slow                +0.852 ns      +0.834 ns      +0.689 ns
worst hold, fast                 +0.129 ns      +0.132 ns      +0.130 ns
power on the workload            57.08 mW       59.09 mW       46.62 mW
idle power (own script, run 043  30.98 mW       23.20 mW       3.67 mW
for 1.0 and 1.1)
signal wire length               2,581.8 mm     2,202.0 mm     2,342.7 mm
coverage, lines and branches     98.8, 97.5%    98.9, 97.7%    98.9, 95.4%
mutants, all and control         27/30, 20/20   26/30, 20/20   27/30, 17/20
================================ ============== ============== ==============

At a release only the locked bench counts for coverage and mutants, so the
survivor testbench's catches (runs 056, 057) do not show here: its bit-5
row counter mutant and the reach mutant stay survivors beside the four lost
resets that the project's proofs show unobservable. At a release the
command also leaves out the kit's extra DRC rules for a block of over 10,000
cells; they passed in run 053 on the same final layout (identical figures).
The density rules were not run (no fill, the chip's).
