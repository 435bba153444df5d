Run 012: whole sign-off with the kit's extra DRC rules
======================================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
6524e59, the first whole run with the extra DRC rules, took 72 minutes: 67
for the sign-off command, most of it in the extra rules on one core, and the
rest for the build and the project's own checks, which all passed.

::

   PASS  drc          3 of 3 items passed, 4025 s
           note: density was not checked
   SIGNOFF PASS lva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout and every figure equal those of run 010 (setup +0.852 ns, hold
+0.029 ns, 40,595 cells, 57.1 mW, mutants 27 of 30 and 20 of 20), since the
build is repeatable and only the configuration of the DRC changed. The
kit's density rules were not run.
