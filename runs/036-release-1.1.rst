Run 036: release 1.1
====================

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` in a clean checkout of
commit ff1eeb1, with an empty build folder, rebuilt the block from the
committed files and gave SIGNOFF PASS under the release bars: 30 checks
passed, 4 not applicable (no frozen layers, rebuilt views, hardened blocks
or listed faults), nothing open. The ``record`` check found all 22 recorded
figures of run 035 again within 2%, and in fact equal. The project's own
checks passed as in run 035. The commit is tagged ``v1.1``; ``v1.0`` stays
on 4e16f81. Report lines: ``runs/reports/036-release.txt``. The run took
33 minutes.

================================ ================= =================
figure                           run 027 (1.0)     run 036 (1.1)
================================ ================= =================
checks passed                    30                30
synthesized cells                40,595            33,387
die                              2,788,938 um2     2,598,878 um2
worst setup, slow                +0.852 ns         +0.834 ns
worst hold, fast                 +0.129 ns         +0.132 ns
power on the workload            57.08 mW          59.09 mW
signal wire length               2,581.8 mm        2,202.0 mm
coverage, lines and branches     98.8, 97.5%       98.9, 97.7%
mutants, all and control         27/30, 20/20      26/30, 20/20
================================ ================= =================

At a release the command leaves out the kit's extra DRC rules for a block
of over 10,000 cells; they passed in run 035 on the same final layout
(identical figures). The density rules were not run (no fill, the chip's).
