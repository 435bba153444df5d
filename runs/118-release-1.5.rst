Runs 118 and 119: release 1.5
=============================

A clean checkout of commit d8762f5 beside the lock, with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--release``. The make built the whole
flow, the views, the picture and the 1.3 base, and ran the two grades'
sign-offs side by side: ``signoff run signoff/lva-144.toml --release`` (run
118) and ``signoff run signoff/lva.toml --release`` (run 119).

Both gave SIGNOFF PASS under the release bars with 31 checks passed and
nothing open; not applicable: rebuilt views, hardened blocks and listed
faults. The lock check passed (3 of 3), the frozen check 8 of 8 against the
rebuilt 1.3 base, the goals 8 of 8 and 9 of 9, and the record check 22 of 22
in each: every recorded figure of runs 115 and 116 found again. DRC took 26
minutes in each. Report lines in ``runs/reports/118/118-release-144.txt`` and
``118-release-120.txt``.

The final DEF and netlist have the digests of runs 115 and 116; the GDS
differs in its dates only, as before.

========================= ============ ============
figure                    run 118      run 119
                          (144 MHz)    (120 MHz)
========================= ============ ============
setup slack               +0.425 ns    +0.964 ns
hold slack                +0.127 ns    +0.127 ns
power on the workload     53.94 mW     45.01 mW
synth_cells               31,277       31,277
wire length               2,259.3 mm   2,259.3 mm
========================= ============ ============

Commit d8762f5 is tagged ``v1.5``. The make's own checks then all
passed on that build: floorplan and scan, spares, equivalence of the placed
netlist, scan shift, the four-state check, the handshake, matcher and
survivor benches, the model, the 32 mode case runs and 8 copy window runs
on the RTL and the final netlist, the views check and the comparison with
the 1.3 base, no pin above 0.6 ns, the workload, the densities, the idle
power (3.567 mW at 8.333 ns), and at each grade the loop, port and power
reports (53.938 and 45.011 mW by unit, as the sign-off).
