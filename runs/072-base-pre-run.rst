Run 072: layout and partial sign-off of the 1.3 base before its whole run
=========================================================================

Before the whole sign-off of run 066, the 1.3 base (RTL without the
redundant hold selects, spare stage, pin gap blockage) was built through
the layout flow in ``build/flow`` at commit 88be0f2 with the later flow
commits of fb9d856 to 543ddd2 in place, and judged by the checks most
likely to trip on the spares. Global routing had no overflow and +0.65 ns
of setup, detailed routing no violation, and the flow's routed timing read
+0.632 ns of setup and +0.128 ns of hold.

``signoff run signoff/lva.toml --only structure,equiv,rtl,crossings,placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``
with an output folder of its own gave 17 passed (SIGNOFF PARTIAL): setup
+0.632 ns, hold +0.132 ns, the spares accepted by structure, equivalence
and the RTL check without any entry.

Of the project's own checks, equivalence of the placed netlist passed with
the spares in it, but scan shift failed before its simulation::

    scan chains: 150 scan flops on no chain, such as spare_c0_r0_1

The chain trace counted the spare flip-flops, which are in no chain by
design, as unstitched. It now takes the spare prefix, prints their number
and fails if one of them is on a chain (commits a88a50f and 76dc1e0); run
again, all eight chains shifted (SHIFT PASS), and the spare check and the
floorplan check passed on the same build. The metal-only ECO stage with the
rehearsal patch of this base then rerouted 3 nets and changed no cell.
