Run 070: release 1.3
====================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
ba811b6, with an empty build folder, rebuilt the block from the committed
files and gave SIGNOFF PASS under the release bars: 30 checks passed, 4 not
applicable (no frozen layers, rebuilt views, hardened blocks or listed
faults), nothing open. The ``record`` check found all 22 recorded figures
of run 066 again within 2%, and in fact equal. At a release the sign-off
runs the kit's main DRC rules only (over 10,000 cells), and run 066 ran the
extra rules on the same layout. The project's own checks passed as in run
066, the spare check again with the farthest register 137.0 um from a
cluster. The commit is tagged ``v1.3``; ``v1.2`` stays on 0f6330d, ``v1.1``
on ff1eeb1 and ``v1.0`` on 4e16f81, and v1.2 still builds from its tag
(run 068). Report lines: ``runs/reports/070-release.txt``. The run took
44 minutes.

================================ ============== ============== ==============
figure                           run 036 (1.1)  run 054 (1.2)  run 070 (1.3)
================================ ============== ============== ==============
checks passed                    30             30             30
synthesized cells                33,387         31,813         31,220
spare and tie cells              none           none           1,100
die                              2,598,878 um2  2,598,878 um2  2,598,878 um2
worst setup, slow                +0.834 ns      +0.689 ns      +0.632 ns
worst hold, fast                 +0.132 ns      +0.130 ns      +0.132 ns
power on the workload            59.09 mW       46.62 mW       47.21 mW
idle power (own script, run 043  23.20 mW       3.67 mW        3.91 mW
for 1.1)
signal wire length               2,202.0 mm     2,342.7 mm     2,186.8 mm
mutants by the locked bench      26/30, 20/20   27/30, 17/20   27/30, 17/20
================================ ============== ============== ==============

The locked bench alone leaves five mutants of the release draw: the lost
resets of the occlusion unit's context 3 background, the read scheduler's
strip entry 1 row count and ``held_valid``, and the clusterer's
``class_valid``, which the project's proofs show change no output of their
units (run 056), and bit 0 of the read scheduler's reach and bit 5 of the
clusterer's intake row, which the survivor testbench kills (its
``last_line`` and ``long_strip`` tests).
