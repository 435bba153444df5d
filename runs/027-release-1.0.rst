Run 027: release 1.0
====================

Commit 4e16f81 was cloned into a new folder, its build folder linked to an
empty one, and ``make signoff SIGNOFF_FLAGS=--release`` was run there, in 32
minutes. The sign-off command applied its release bars, under which nothing
may be open, and ended in SIGNOFF PASS with 30 checks passed and four not
applicable (no frozen layers, rebuilt views, hardened blocks or listed
faults). Its ``record`` check compared 22 figures with ``runs/signoff.csv``
of run 023 and passed. The project's own checks that follow the sign-off
command in ``make signoff`` all passed: floorplan and scan, equivalence of
the placed netlist with the RTL, scan shift through the eight chains of the
final netlist, the four-state check, the handshake testbench, the model,
the depth-order loop report, the read-back of the seven hand-off views, the
alternating-layer workload on the RTL and the final netlist, and the layer
densities.

::

   PASS  drc          3 of 3 items passed, 1311 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lva: 30 passed; not applicable: frozen, rebuilt, levels, faults

================================ ======================= =======================
figure                           run 023                 run 027 (release)
================================ ======================= =======================
commit                           42d1574                 4e16f81
synthesized cells                40,595                  40,595
setup, slow corner               +0.852 ns               +0.852 ns
hold, fast corner                +0.129 ns               +0.129 ns
static drop, VDD / VSS           0.0285% / 0.028%        0.0285% / 0.028%
power on the workload            57.08 mW                57.08 mW
DRC markers                      0 (main and extra)      0 (main rules)
coverage, lines / branches       98.8% / 97.5%           98.8% / 97.5%
mutants, all / control           27 of 30 / 20 of 20     27 of 30 / 20 of 20
================================ ======================= =======================

The commits between run 023 and the release changed scripts that run after
the layout (the density target) and documents only, and the release's final
DEF is byte for byte that of run 023, whose GDS passed the kit's extra DRC
rules. Commit 4e16f81 is tagged ``v1.0``. The report lines are in
``runs/reports/027-release.txt``.

Not checked
-----------

The kit's extra DRC rules were left out by the release bars and rest on run
023. The density rules were not run, since the block carries no fill.
