Run 107: the whole sign-off of the ECO rehearsal on the 1.4 layout
==================================================================

Run 094 held the rehearsal of the metal-only ECO stage on 1.4 to the
sign-off's frozen group alone (``--only frozen``). This run gives the same
rehearsal the whole sign-off with ``signoff/lva-eco.toml``, the configuration
that a metal-only change on 1.4 is signed off with (DR-74). Recorded, not
released.

Build. The layout of commit 61e6f77 in ``build/flow`` (``make synth place
cts grt route eco gds views``, 8 threads; setup +0.705 ns and hold
+0.089 ns in the flow's report, as run 098), then ``make eco-rehearsal
NUM_CORES=4`` with ``flow/eco/rehearsal-1.4.eco``: the ``buf_4`` of c5_r0
and the ``inv_4`` and ``inv_1`` of c6_r0, 8 nets changed, 5 of them
rerouted, no antenna violation, no cell added, removed, resized or moved;
the extent check passed (0 items failed) and the spare check passed (3 used,
753 left). The stage took 1 min 18 s in all.

Sign-off. The first run, ``signoff run signoff/lva-eco.toml --out
build/signoff-eco-rehearsal``, passed 30 checks and failed only the record
check, since ``runs/signoff.csv`` held no figures for ``lva-eco``: release
1.3.1's record run had left only those of ``lva``. The second run, ``signoff
run signoff/lva-eco.toml --record --out build/signoff-eco-record``, started
at commit 21e3968 with the copy window offsets of run 108, gave SIGNOFF PASS
with 30 checks passed and wrote the 20 figures of ``lva-eco`` into
``runs/signoff.csv`` (committed); it took 70 min, 69 of them in DRC. Report
lines are in ``runs/reports/107-eco-rehearsal-signoff.txt``.

================================== ==========================================
check                              result
================================== ==========================================
frozen                             11 of 11 items against build/flow's final
                                   DEF: ports, pins, pin order, outline,
                                   placement, base layers, logic, TopVia1 to
                                   TopMetal2; cells added, removed, resized,
                                   moved 0; nets rerouted 8
equivalence of the final netlist   passed (6 items), against the synthesized
with the synthesized netlist       netlist
bench, netlist simulation          16 and 24 items passed; the extra benches
                                   (mode cases alone, copy window with the
                                   offsets of run 108) inside coverage and
                                   mutants
setup, hold, both modes, every     +0.705 ns, +0.127 ns, as the base (run
corner                             098)
power on the workload              44.99 mW, clock tree 5.76 mW, as the base
static drop                        0.032%
DRC, LVS, antennas                 0 markers, clean, clean
coverage, mutants                  98.9% and 97.5%; 93.3% and 90.0% (90.0%
                                   and 85.0% by the locked bench alone)
================================== ==========================================

The rehearsal's figures equal those of the base (run 098) to the digits
recorded, except the wire length, 2,185.83 mm against 2,185.69 mm: its three
spares sit on register-to-register nets with nanoseconds of slack and add
no power on the workload that the sign-off resolves. The recorded
``lva-eco`` figures are therefore those of the 1.4 base, and a real
metal-only change on 1.4 is held to them within the record check's 2%.

Not done. The hand-off views of the rehearsal were written by the ECO stage
but not read back (``make views-check``) or compared. The scan shift
testbench was not run on the rehearsal's netlist.
