Runs 132 and 133: release 1.6
=============================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 07a8a6a
placed beside the lock, with an empty build folder. The make built the
whole flow, the views, the picture and the 1.3 base, then ran
``signoff/lva-144.toml`` (run 132) and ``signoff/lva.toml`` (run 133) side
by side under the release bars, then every project check and the grades'
loop, port and power reports.

Both gave SIGNOFF PASS with 31 checks passed, the lock and the record (22
of 22 recorded figures found again) among them, and nothing open; not
applicable: rebuilt views, hardened blocks, listed faults. The final DEF
and netlist have the digests of record runs 129 and 130 (DEF 3db3ccef...,
netlist 72ecf464...): setup +0.435 ns and 54.08 mW at 144 MHz, +0.921 ns
and 45.13 mW at 120 MHz, hold +0.131 ns. The make ended with exit 0: the
block gap (12 of 12) and copy reset (6 of 6) benches passed and the fault
check saw both fail on every run with the faults of release 1.5, the mode
cases (32 of 32) and the copy window (8 of 8) passed on the RTL and the
final netlist, scan shift passed, and the port report gave 0.086 ns and
67.6 um at both grades. Commit 07a8a6a is tagged ``v1.6``. Report lines in
``runs/reports/132/``.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at 07a8a6a
(run 131, ci 16 passed in 11.6 min).
