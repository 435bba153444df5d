Run 099: release 1.4
====================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
200d2ab under ``/work`` with an empty build folder: the whole flow, the 1.3
base rebuilt to its digest, the sign-off command under the release bars,
and the project's own checks, in 57 minutes. The sign-off gave SIGNOFF PASS
with 31 checks passed, nothing open, and the 22 recorded figures of run 098
found again (``record`` 22 of 22); at a release the command leaves out the
kit's extra DRC rules, which passed in run 098 on the same layout. Every own
check passed: floorplan and scan, spares, placed equivalence (equivalent),
scan shift, four-state, handshake, matcher, survivor bench with its proofs,
model, 32 of 32 mode case runs, 8 of 8 copy window runs, loop, ports (65 of
65, worst 0.087 ns), views read-back and comparison, workload, density,
idle power and the power report. The final DEF and netlist are byte for byte
those of run 098. Report lines are in ``runs/reports/099-release.txt``.

Commit 200d2ab is tagged ``v1.4``. The tags ``v1.0`` to ``v1.3.1`` were set
again on 4e16f81, ff1eeb1, 0f6330d, ba811b6 and ea11f07, since this checkout
had lost them.

The checkout's power report script predates commit 8f3fc74, so the table of
clock tree cells by gate in its report reads the inverter pairs as off every
tree; the class and unit figures are the same as run 098's (44.992 mW).
