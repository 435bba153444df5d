Run 056: tests and proofs for the mutants that survived the locked bench
========================================================================

``make survivor-check NUM_CORES=4`` at commit db0196e, on the RTL of release
1.2: the survivor testbench (``tb/survivor_tb.sv``) on the RTL, then on a
copy of the RTL with each change made by ``scripts/mutate_rtl.py``, then the
proofs of ``make survivor-proof``. It passed (exit 0) in about 20 minutes.
The testbench's three runs are an extra bench of the sign-off, so its
mutant check uses them, and CI runs them (``make survivor-bench``). An
earlier run of the check on main (run 059) failed before any verdict on the
read scheduler's two proofs, whose harness did not yet read the clock gates
that the gated scheduler instantiates. After the two macro models were
merged into one shared model, the nine proofs and controls that use them
gave the same verdicts again (run 060).

Survivors and their answers
---------------------------

========================================== ========================== ==================================
mutant                                     answer                     result
========================================== ========================== ==================================
read scheduler, bit 0 of the reach 7       ``+test=last_line``:       all four layer and frame copies
held at 1 (run 035, mutant 28)             no record before a         fail (no record 200 cycles after
                                           block's last line, all     the last line); passes on the
                                           64 within 200 cycles       design
                                           after it
read scheduler, the previous frame's       ``+test=last_line``        two readings (reach without its
reach of its last line (run 033)                                      vertical half, one line short)
                                                                      both fail: a record comes before
                                                                      the last line was given
clusterer, bit 5 of the intake row         ``+test=long_strip``: a    fails (mvy -2 where 0 is
counter stuck at 0 (1.2's draw)            strip of 33 block rows,    expected); sign-off mutant 111
                                           then three short strips    caught in the extra bench
read scheduler, ``held_row`` never reset   proof on the read          proved, 115 s (held through
(run 035, mutant 1)                        scheduler, both forms      reset) and 118 s (reset dropped)
occlusion unit, context 3's background     proof on the occlusion     proved, 44 s and 49 s
never reset (run 035, mutant 2)            unit with the assigner
depth-order map's read enable high during  proof on the occlusion     proved, 11 s
writes (run 035, mutant 14)                unit
read scheduler, ``held_valid`` never       proof, reset dropped       proved, 122 s; ``+test=held_reset``
reset (1.2's draw)                                                    catches the form held through
                                                                      reset
read scheduler, strip entry 1's row count  proof, reset dropped       proved, 135 s
never reset (1.2's draw)
clusterer, ``class_valid`` never reset     proof, reset dropped       proved, 58 s
(1.2's draw)
clusterer, bit 1 of the intake column      proof, with the lemma      proved, 44 s
cleared at a strip take (an earlier draw)  that the column is 0 while
                                           no strip is open
========================================== ========================== ==================================

Each proof compares the unit with its mutant copy in a miter, from a start
of zeros with the reset as a free input, and is paired with an observable
change to the same unit that the same proof must refute: ``held_valid``
held through reset (2 steps, and 3 from a start of 0), context 0's
background without the matcher's order (7), the map's read enable stuck
low (3), the strip queue's tail without reset (1), the clusterer's input
count without reset (2) and ``intake_active`` without reset (1). All seven
were refuted.

The sign-off's mutant check makes a lost reset by dropping the register's
asynchronous reset, so the register keeps loading while the core is held
in reset. The first proofs of ``held_row`` and the background held the
value through reset instead, which is the stronger change; both forms are
now proved.

Sign-off figures
----------------

With the three runs of the survivor testbench as an extra bench, the
mutant check on the RTL of 1.2 caught 28 of 30 and 18 of 20 in control
logic (run 057, ``--only design,bench,coverage,mutants``); without
``+test=long_strip`` it was 17 of 20 (run 053). On the RTL of 1.1 the
first test alone took the count from 26 to 27 of 30 (run 055). The
lost resets above stay survivors in the sign-off's own count, because its
proof on the whole block does not finish within its time limit. At a
release only the locked bench counts, which caught 27 of 30.

Limits
------

The proofs start from zeros, as the sign-off's own proofs do, while the
sign-off's benches also start from all ones and random states. The
background proof assumes that the matcher offers a pair only for a block
context written since the reset, as the specification's Internal
interfaces section requires; that rule itself is not proved here. The
depth-order map is modelled without its array (the word read is a free
value, the same in both copies, and the accesses are compared), and the
clock gates as enables on the root clock with ``scan_en`` low. Only W = 3
is covered. ``+test=held_reset`` catches no mutant of the sign-off's draw.
