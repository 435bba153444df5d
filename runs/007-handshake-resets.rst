Run 007: register port handshakes under short resets
====================================================

The register port was simulated alone, with a reset synchronizer in front of
each reset as in the block, ``clk`` at 8.333 ns and ``cfg_clk`` at 20 ns.
Short configuration resets (1 to 64 ns) were placed around the rise of the
copy acknowledge, and short core resets (1 to 33 ns) around the rise of the
status acknowledge, in steps of 1.37 and 1.73 ns. The testbench is
``tb/handshake_tb.sv`` (``make handshake-check``).

Cause
-----

On the frozen RTL (commit e71f42c) the status holding register reloaded one
``clk`` edge after the core's reset synchronizer released, 19 to 37 ns after
the reset fell. The configuration side captures two to three ``cfg_clk``
cycles after the acknowledge rises, so a receiver that had synchronized the
acknowledge before the reset captured the reloaded value:

::

   status-hold: capture at 160273.710 ns, holding register changed at 160266.987 ns, after the acknowledge rise at 160225.317 ns
   status-value: STATUS took 000, the acknowledge at 160225.317 ns presented 10c
   status-keep: STATUS took 000 after the core reset at 160235.283 ns, the last value presented before it was 10c

In the worst case the reload came 0.09 ns before the capture edge, which in
silicon can give a mix of old and new bits. The copy direction passed: its
sender runs on the slower clock, and its first reload after a reset comes at
least 40 ns after the acknowledge falls, against at most 25 ns to the core's
capture.

Fix
---

After a reset each sender now keeps its holding register for a quiet period
longer than three cycles of the receiving clock (3 ``cfg_clk`` cycles for the
copy, 9 ``clk`` cycles for status), and answers no request before the
register has loaded once after it.

=============================== ================= =================
figure                          frozen RTL        with the fix
=============================== ================= =================
copy captures checked           700               700
copy resets inside the window   140               141
copy failures                   0                 0
status captures checked         1,751             1,757
status resets inside the window 212               212
status failures (value, keep,   41, 41, 41        0, 0, 0
hold)
=============================== ================= =================

Bad inputs
----------

Each check of the testbench was seen to fail on a scratch copy of the RTL.

================================================ ===============================================
bad input                                        checks that failed
================================================ ===============================================
holding register cleared by the sender's reset   copy-set, copy-mix, copy-hold, status-value,
                                                 status-keep, status-hold
low four bits of the holding register loaded     status-mix, copy-set, copy-mix, copy-hold
on every edge
request synchronizer without reset, and the      copy-hang
sender waiting for a low request after reset
status sender's enable tied to 1                 status-keep
status sender's enable tied to 0                 status-hang, status-settle, status-window
resets aimed away from the window                copy-window, status-window
(``+reset_shift_ns=400``)
status receiver leaving its release state only   bench-time
once
================================================ ===============================================

Not checked
-----------

The simulation has zero delay, so synchronizers always resolve cleanly and
the copy direction's margin of at least 15 ns is reasoned from the RTL, not
simulated with delays. The two clocks nearly repeat every 100 ns, and their
phase drifted by about 6.6 ns over the run, so not every phase between them
was visited. STATUS is read from the register inside the port, not through
``cfg_rdata``. The block-level testbench was rerun on the fixed RTL and
passed all 12 runs.
