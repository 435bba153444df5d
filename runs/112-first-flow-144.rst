Run 112: the first flow at 144 MHz, with the SRAM lead built as skew
=====================================================================

The plan of commit 95a2cc2 (specification, section Speed grades, subsection
Plan), run as ``make synth place cts grt route eco gds views`` at 8 threads
from an empty build folder, with the fixes below made on the way:

* Synthesis at 144 MHz gave 31,285 cells (1.4: 31,338).
* The first placement stopped in ``flow/port_drivers.tcl``: ``scan_out[1]``
  was driven by ``rebuffer2718``, not a buffer. At 144 MHz the
  timing-driven placement's repairs had replaced that output's port buffer
  by a pair of inverters, which they had not done at 120 MHz. The flow's own
  port buffering is now off (``DONT_BUFFER_PORTS``), and
  ``flow/pre_global_place.tcl`` buffers the ports itself and keeps the output
  buffers from the repairs and the input buffers from the removal of buffers
  ahead of placement; ``flow/port_drivers.tcl`` frees the input buffers
  after global placement.
* The scan output drivers' input transition, assigned for their sizing, needs
  a scene in a session with two; it is now set in each scene. All eight scan
  output drivers became ``sg13g2_buf_2`` (1.4: five ``buf_2``, three
  ``buf_8``).
* The root buffer of ``clk`` could not be inserted behind the pin buffer
  while that was dont-touch (RSZ-3003); ``flow/clock_root.tcl`` frees it for
  the insertion and keeps both after it.

Results
-------

The lead was built as in run 111: a latency of -0.9 ns on the six 512 x 32
SRAMs' clock pins, built as skew by the tree builder
(``-latency_as_skew``).

=========================== ============ ============
figure                      144 MHz      120 MHz
=========================== ============ ============
setup, worst (ns)           +0.294       +0.917
hold, worst, fast (ns)      +0.123       +0.123
power on the workload (mW)  56.37        47.04
clock tree (mW)             9.11         7.60
flip-flops (mW)             24.62        20.55
logic (mW)                  8.01         6.68
SRAMs (mW)                  14.63        12.21
=========================== ============ ============

The figures are from ``signoff run`` with ``--only
power,clocks,slack,electrical,sdc`` on each configuration, each in a folder
of its own; every check run passed. The power at 144 MHz was taken on the
workload at 6.944 ns (``+period_ns=6.944`` in the configuration's
``[power]``). Release 1.4 drew 5.76 mW in its tree at 120 MHz.

The miss: 56.37 mW against the 144 MHz grade's 56.0 mW, 9.11 mW against the
tree's 7.2 mW, and 47.04 mW against the 120 MHz target of 46.8 mW. The cause
is the tree: to make the six SRAMs early, the tree builder made the
registers' clock late. Their latency at the slow corner went from 1.25 to
1.59 ns in 1.4 to 1.61 to 1.97 ns, and the tree took 1,749 buffers (1.4:
1,599) with 345 ``buf_8`` and 92 ``buf_16`` (1.4: 114 and 21) and 8% more
wire. Fix (run 113): build the tree balanced and take the six clock pins
from higher up it (``flow/sram_clock_tap.tcl``).

Other figures of this layout: no setup or hold failure at any corner in
either mode; no pin above the 0.6 ns maximum transition at the slow corner;
the clock pins' capacitance in the views 12.0 fF (``clk``) and 10.8 fF
(``cfg_clk``) at the slow corner.
