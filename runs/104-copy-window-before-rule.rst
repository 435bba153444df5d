Run 104: the copy window bench's rule for a write before the window, on a bad input
=====================================================================================

Run 092 saw the copy window bench (``tb/copy_window_tb.sv``) fail on two bad
inputs, but both set off other rules: the strip queue's wrong copy the rule
of one mode for a whole strip, and the swapped expectations the rule for a
write after the window. The rule that a write acknowledged before the window
must reach the strip was never seen failing. This run gives it a bad input.

Bad input. A copy of the RTL outside the repository, at commit 61e6f77, in
which the register port hands the copy sender the layer mode four
``cfg_clk`` cycles (80 ns) late, and raises the sender's change flag again
when the late value arrives::

  // the copy sees a layer mode write 4 cfg_clk cycles late
  always_ff @(posedge cfg_clk or negedge cfg_reset_n)
    ... write_delay <= {write_delay[6:0], write_enable};
        layer_mode_late[0] <= layer_mode; layer_mode_late[i] <= layer_mode_late[i-1];
  .changed (write_enable || write_delay[3]),
  .data_in ({layer_mode_late[3], hysteresis, penalty, strip_x, block_rows}),

The bench ran on it under the project's simulator, with the cases and
offsets of ``make copy-window`` (``tools/verify.mk``), one run a case, and on
the unchanged RTL for the workload case:

=============== ================= =================================================
case            RTL               bad copy
=============== ================= =================================================
workload        BENCH PASS        BENCH FAIL, only by the rule for a write before
                (2 before, 2 new  the window: ``pass 6 strip 1 took mode 3, but the
                values taken      write before the window asks for mode 2`` and the
                early)            same for strip 2 (mode 0 for 1)
random          (run 092: PASS)   BENCH FAIL, the same rule alone: pass 5 strips 1
                                  and 2
row_transition  (run 092: PASS)   BENCH PASS (no write before the window)
depth_map       (run 092: PASS)   BENCH PASS (no write before the window)
=============== ================= =================================================

With the bad copy no write reached its strip at any place (new value taken:
0 before, 0 early); the bench's rules allow either mode for a write inside
the window, so only the four writes before it fail. Delays of five and six
cycles gave the same two failures of the workload case; a delay of eight
cycles also broke each pass's first strip, whose registers are written just
before the core's reset is released, and ran into the bench's limit of ten
errors on its records.

What this leaves open
---------------------

* Only the workload and random cases place a write before the window. A
  copy that takes writes 80 ns late passes ``row_transition`` and
  ``depth_map``, and would pass a run of the bench on those cases alone.
* The bench does not require an early write to be taken, since the
  interface leaves a write inside the window to either mode; a copy that
  misses every early write is caught only through the writes before the
  window.
* The bad copy was run under the project's simulator alone, not through the
  sign-off's extra bench, which uses the same cases and offsets.
