Run 092: layer mode written in the copy window, and the mode cases one by one
==============================================================================

Release 1.4 keeps the RTL of release 1.3.1, and its locked testbench left two
gaps in the tests of ``LAYER_MODE``. No run wrote the mode while a strip's
register copy was in flight (DR-54), and the 16 mode cases were chained onto
four runs of ``lva_tb``, so a failing case hid the later cases of its chain.
Three new benches of the sign-off close them, in new files and in
``signoff/lva.block.toml``, with the locked files unchanged (``signoff lock``
passed, 170 files).

Copy window
-----------

``tb/copy_window_tb.sv`` gives every strip a mode with its registers, holds
the last luma word of the strip before, and writes ``HYSTERESIS`` again with
the same hysteresis and the other mode of the strip's pair. An offset in core
cycles between the write's request and the release of that word moves the
write across the window, which the interface defines from the last luma
transfer of strip ``k`` to the first input transfer of strip ``k + 1``. The
records of each mode are the model's, from the plain case (mode 0) and its
three mode cases, which the bench holds to the same inputs. Four runs on the
cases ``workload``, ``random``, ``row_transition`` and ``depth_map`` make 35
writes in 22 passes and check 203,008 records. ``make copy-window`` on the
RTL and on the synthesized netlist (``make synth NUM_CORES=4``, 31,346
cells, no final netlist in this build), at commits 498e3f3 and f10cd63, gave
8 of 8 runs passed, with the same places and modes on both:

================ ======= ======== ======= ======= ======= ===================
case             before  early    middle  late    after   new mode taken
================ ======= ======== ======= ======= ======= ===================
workload         2       2        3       4       3       4 (before, early)
random           2       4        5       1       0       6 (before, early)
row_transition   0       2        1       1       1       2 (early)
depth_map        0       1        2       1       0       1 (early)
total            4       9        11      7       4       13
================ ======= ======== ======= ======= ======= ===================

The window lasted 133.3 to 150.0 ns (16 to 18 core cycles). Every write in
its first third reached the strip and every later one did not, so the copy
is frozen within about the first 50 ns, which fits the request's two-stage
synchronizer on ``cfg_clk``. No strip changed mode part way, and the
strip before each boundary, still in the assigner while the copy was taken,
kept its own mode.

Bad inputs. A copy of the RTL outside the repository whose strip queue hands
the assigner the newest copy's mode (``entry_layer_mode`` driven by
``copy_layer_mode``) failed all four runs of ``make copy-window``, for
example::

  east record 224 (strip 0) is mvx 13 mvy 0 layer 0 x 24 y 4, which no mode
  left to the strip gives: mode 0 mvx -7 mvy 0 layer 1 x 24 y 4, ...

The same copy passes 12 of the 16 mode cases when each runs alone, and fails
only those with strips in different modes (``mode_switch``,
``mode_switch_back``, ``reset_mode_first``, ``reset_mode_second``). The
expectations of modes 2 and 3 swapped, in a copy of ``tests/mode_cases``
given by ``+mode_cases``, failed the workload run::

  pass 0 strip 1 took mode 3, but the write after the window asks for mode 2

A missing netlist fails each make target with "not found, its runs FAILED".

Mode cases one by one
---------------------

``lva_tb`` runs a mode case alone from power-up with
``+test=NAME +cases=tests/mode_cases``. Two extra benches of the sign-off
hold eight such runs each, and ``make mode-cases`` runs all 16 on the RTL and
on a netlist. On the RTL and the synthesized netlist it gave 32 of 32 runs
passed at commit f10cd63. On the bad RTL above it listed 12 passed and 4
FAILED on the RTL and failed the target.

Coverage and mutants
--------------------

``signoff run signoff/lva.toml --only coverage,mutants --out build/signoff-cov``
at commit 498e3f3, and the same on a scratch copy of the configuration
without the three new extra benches, that is with the locked ``lva_tb`` runs
and ``survivor_tb`` (``--out build/signoff-cov-own``), both passed:

======================== ===== ====================== ======================
figure                   bar   with new runs          without
======================== ===== ====================== ======================
lines                    90%   98.9% (1,840 of 1,860) 98.9% (1,840 of 1,860)
branches                 90%   97.5% (662 of 679)     97.5% (662 of 679)
mutants caught, of 30    85%   93.3% (28)             93.3% (28)
control mutants, of 20   70%   90.0% (18)             90.0% (18)
======================== ===== ====================== ======================

The new runs add no line, branch or caught mutant: all 20 lines and 17
branches left out are the same in both runs, and the same 50 mutants were
drawn (mutants 25 and 110 are caught by ``survivor_tb``, every other caught
mutant by a run of ``lva_tb``'s own list). The sign-off's figure for the
design's own bench alone, which binds at a release, is 90.0% (27 of 30) and
85.0% (17 of 20) in both runs. The four survivors are the lost resets of
``u_occlusion.g_context[3].background``, ``u_linebuf.u_scheduler.g_entry[1].rows``,
``u_clusterer.class_valid`` and ``u_linebuf.u_scheduler.held_valid``, the
same kind that the unit proofs of ``make survivor-proof`` answer; they were
not taken up here. The coverage run took 182 s and the mutant run 643 s with
the new runs, against 110 s and 535 s without them. Under Verilator with line
coverage the eight runs of each mode-case bench took 1.9 and 2.2 s and the
four runs of the window bench 3.7 s. ``signoff run signoff/lva.toml --only
lock,design,bench --out build/signoff-bench`` passed (16 of 16 bench items).

Not checked
-----------

* The window bench writes only the mode bits, with the hysteresis unchanged,
  so a copy that joined an old hysteresis to a new mode would not be seen.
* ``cfg_clk`` keeps 20 ns in every run, as in ``lva_tb``. Only the phase of
  the write against the core clock is swept, and no other clock ratio is run.
* The window is measured at the ports. The bench cannot see the handshake's
  own request and capture, so "in flight" is inferred from the cut-off
  between new and old modes.
* A write before the window was not seen failing on a bad input here. The bad
  expectations fired the rule for a write after the window, and the bad RTL
  the rule of one mode for a whole strip. Run 104 later gave that rule a bad
  input of its own.
* No final netlist existed in this build, so the netlist runs used the
  synthesized netlist. The runs on the final netlist and in the sign-off's
  netlist simulation (gatesim) were not made.
* The places and modes above are the same under the project's simulator
  and under the sign-off's Verilator runs. Commit f10cd63 only shortens the
  bench's comments and drops an unused function; ``make copy-window`` gave
  the same 8 of 8 results on it.
* The new runs raise neither coverage nor the mutant score. No mutant was
  designed or drawn for the copy window, and the four lost-reset survivors
  remain.
