Run 002: first layout of the integrated design
==============================================

The RTL of commit bc6d53e (W = 3) was taken from synthesis to GDS with the
flow's stages on 8 threads, in 4 minutes in all.

Synthesis gave 40,588 cells with 8,351 registers. With every flop counted as
a scan flop the standard cells take 827,778 um2 and the macros 577,296 um2,
so 53% starting utilization gives a core of 2072.16 x 1277.64 um in a die of
2112.32 x 1320.32 um (1.600 to 1). The outline script measured 53.07%.

At placement the worst setup slack at the slow corner was -0.188 ns, on the
asynchronous-reset recovery group: the reset net of the SRAM capture
registers had not yet been buffered. The ``clk`` group had +0.606 ns, on an
SRAM read capture register. The depth-order loop, timed from
``u_assigner.loop_register`` to itself as a single-cycle path, had +6.149 ns.

::

    u_linebuf.g_frame[1].g_sram[1].captured[30]/RESET_B   7.819   8.007   -0.188 (VIOLATED)
    u_linebuf.g_frame[0].g_sram[2].captured[2]/SCE        7.551   6.945    0.606 (MET)

After the clock tree, global and detailed routing, the flow's own report at
the slow corner gave +0.841 ns of setup and at the fast corner +0.033 ns of
hold, with no global-route overflow, no router violations and no antenna
violations after three diodes. Clock insertion at the slow corner was 1.315
to 1.626 ns at the 8,226 flops and 1.293 to 1.499 ns at the eight SRAM clock
pins. The flow extracts with one rule set for both corners, so these figures
are the flow's estimate. Sign-off extracts again (run 003).

======================= ============ ============ ========
stage                   setup (ns)   hold (ns)    overflow
======================= ============ ============ ========
placement               -0.188       -0.467       --
global route            +0.79        +0.10        0
routed                  +0.841       +0.033       0
======================= ============ ============ ========
