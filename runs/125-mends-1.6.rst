Runs 125 and 126: the two RTL mends of release 1.6 through the layout, and their benches
========================================================================================

Run 125: the mended RTL through the flow
----------------------------------------

The RTL of commit f15c4dc (the assigner's ``stage_advance`` and the copy
receiver's settle period) went through ``make synth place cts grt route eco
gds`` at 8 threads in an empty build folder, with every setting of release
1.5, then ``make views image`` and ``signoff run signoff/lva-144.toml --only
slack,electrical,clocks,power``:

=============================== ============================ ==================
figure                          run 125                      release 1.5 (115)
=============================== ============================ ==================
setup, slow corner, flow         +0.456 ns (SRAM read data   +0.417 ns (run 123)
                                 captured in the line
                                 buffer)
hold, fast corner, flow          +0.128 ns                    +0.116 ns
ECO stage                        88 nets routed again         92 cells
sign-off setup at 144 MHz        +0.457 ns                    +0.425 ns
sign-off hold                    +0.128 ns                    +0.127 ns
power at 144 MHz                 54.08 mW                     53.94 mW
electrical, slack, clocks,       passed                       passed
power
=============================== ============================ ==================

The flow took about three minutes from synthesis to GDS. Nothing in the
layout's settings changed, so the whole sign-off runs followed (runs 127
and 128).

Run 126: the benches before and after the mends
-----------------------------------------------

``tb/block_gap_tb.sv`` and ``tb/copy_reset_tb.sv`` were written from the
interface and the specification and run on the RTL of commit 9424c5e
(release 1.5's RTL) and on the mended RTL.

Block gap bench, named case (``+case=named +offsets=3:10``: strip 0 of one
block row with every active block edge-band, strip 1's vectors released 3
to 10 cycles after the first record of strip 0's last block) and random
case (``+case=random +seed=1``, 100 strips):

======================== ========== ============== ===============
case                     W, period  RTL of 9424c5e mended RTL
======================== ========== ============== ===============
named, offsets 3 to 10   3, 6.944   FAIL, 3 gaps   PASS
named, offsets 3 to 10   3, 8.333   FAIL, 3 gaps   PASS
named, offsets 3 to 10   7, 6.944   FAIL, 3 gaps   PASS
named, offsets 3 to 10   7, 8.333   FAIL, 3 gaps   PASS
random, seed 1           3, 6.944   FAIL, 8 gaps   PASS
random, seed 1           3, 8.333   FAIL, 8 gaps   PASS
random, seed 1           7, 6.944   FAIL, 7 gaps   PASS
random, seed 1           7, 8.333   FAIL, 7 gaps   PASS
======================== ========== ============== ===============

At offset 5 the old RTL gave the fault's pattern: block 27 of strip 0
started in cycle 2035 (counted from the core reset's release), record 62
left in cycle 2097, cycles 2098 and 2099 had no record with ``out_ready``
high, and record 63 left in cycle 2100. The gaps come only where strip 1's
first block is fetched while strip 0's last block ends, which needs strip
1's vectors all equal (the clusterer then skips its steps 4 to 7); over
offsets -40 to 20 the old RTL gaps at offsets 2 to 5 alone, so ``make
block-gap`` and the sign-off's extra bench sweep -40 to 20. The random
runs also gap inside strips at block row boundaries. The bench was seen
failing on copies with one record's ``out_x`` flipped, one record hidden at
the port, and one record that never leaves (watchdog), and with an unknown
case (no check evaluated). On the mended RTL strip 0 starts about 6 cycles
later than on the old one after a core reset, the difference of the copy
receiver's settle periods (8 cycles against 2); that cause was not traced
further.

Copy reset bench (``+period_ns=P +seed=N``): 105 core resets against a copy
request just seen by the configuration side, with writes acknowledged from
the cycle before that edge to five cycles after it, ``rst_n`` falling 0.2 to
2 ns after it and held 3 ``clk`` periods plus 0.02 to 1.7 ns; 96
configuration resets of the status receiver; 84 core resets of the status
sender and 84 configuration resets of the copy sender against the
acknowledge's rise:

========== ===================================== ================
period     RTL of 9424c5e, seeds 1 to 3          mended RTL, seeds
                                                 1 to 5
========== ===================================== ================
6.944 ns   FAIL: the first copy after the reset  PASS
           lacks a write in effect before the
           reset ended in 19, 14 and 20 of 105
           resets; a capture on an acknowledge
           older than its request in 56, 57 and
           66 of 463 copies
8.333 ns   PASS                                  PASS
========== ===================================== ================

At 8.333 ns the old receiver's first trusted sample came at least 16.7 ns
after the stale acknowledge reached its synchronizer, so it waited for the
acknowledge to fall and captured nothing on it; at 6.944 ns it left its
wait before the stale acknowledge arrived in 56 of 105 resets. A stale
acknowledge followed every core reset at both periods, and every
configuration reset of the status receiver, where it was never captured:
that receiver's first trusted sample comes at least 100 ns after its reset
began. Each check of the bench was seen failing on a bad input (RTL copies
outside the repository, or a change of the bench's stimulus for its
coverage checks), except the branch of the status order check for an older
value after a newer one, which no single change reaches; the table is
``runs/reports/126/copy-reset-bad-inputs.txt``. Shortening the copy
sender's quiet period from 2 to 1 cycles is not caught, and the status
sender's is caught only at 1 to 3 cycles: zero-delay simulation shows a
load that meets a capture, not the margin of the specification's table.

``make fault-check`` writes both faults back into copies of the RTL
(``scripts/mutate_rtl.py stages_wait_for_entries`` and
``copy_settle_short``): the block gap target failed 12 of 12 runs (both
widths, both periods, the named sweep and random seeds 1 and 2) and the copy
reset target 3 of 3 at 6.944 ns. On the RTL of commit d93ec03 ``make
block-gap`` passed 12 of 12 and ``make copy-reset`` 6 of 6, and ``signoff
run signoff/lva.toml --only lock,design,bench,coverage,mutants`` passed with
the block gap bench as an extra bench: coverage 98.9% and 97.5%, mutants
93.3% (28 of 30) and 90.0% (18 of 20), by the locked bench alone 90.0% and
85.0%, the same four lost-reset survivors as release 1.5.

``make survivor-check`` on the mended RTL: the survivor bench passed its
three tests and caught all 8 of its mutants, the 9 proofs that a mutant
changes no output of its unit held (the two of the occlusion unit with the
assigner among them, on the harness of both units with ``stage_advance``),
and the 7 controls were refuted as they must be.
