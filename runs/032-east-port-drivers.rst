Run 032: east port registers at their pins
==========================================

In release 1.0 the east queue's head registers, which drive the east
outputs, stood where the placer put them, up to 1.47 mm from the pins, and
drove them through ``sg13g2_buf_1`` or ``sg13g2_buf_2`` port buffers. At the
slow corner ``out_mvx[2]`` had a 0.96 ns transition at the port and
``out_x[10]`` 0.84 ns, which a chip integrator would have to absorb in the
interpolator's 65% of the period.

``flow/port_registers.tcl`` (before global placement) traces each ``out_*``
port back through buffers to its register and fixes that register at the
end of the row nearest its pin, with room on the pin side for the driver.
The queue's other logic is then placed around it. ``flow/port_drivers.tcl``
(after global placement) releases the registers for legalization, puts each
port driver beside its register, moves the register's other loads (mostly
the scan input of a chain neighbour) behind a buffer of their own, and
chooses for each driver the buffer with the earliest arrival at the port
under the constraints' 10 fF load. All 37 became ``sg13g2_buf_2``. Drivers
and those buffers are kept from later repairs, because the repair after the
clock tree removed 19 of the 37 buffers in a first build and left
``out_mvx[7]`` at 2.71 ns clock to output.

Both layouts were built from the RTL of release 1.0 (the area recovery
had not landed) with 4 threads, the second from placement on, and read by
``make port-report`` on the routed database with the flow's slow-corner
parasitics. Full reports: ``runs/reports/032-ports-before.txt`` and
``runs/reports/032-ports-after.txt``.

================== ============== ============== ============ ================
port               transition ns  clock to       slack ns     register to
                                  output ns                   pin um
================== ============== ============== ============ ================
``out_x[10]``      0.840 -> 0.078 2.955 -> 2.290 1.276 -> 1.889 684 -> 73
``out_mvx[2]``     0.959 -> 0.077 2.893 -> 2.267 1.338 -> 1.912 1395 -> 90
``out_valid``      0.129 -> 0.074 2.483 -> 2.336 1.747 -> 1.843 509 -> 71
all 37 east, worst 0.959 -> 0.084 2.955 -> 2.361 1.276 -> 1.818 1473 -> 90
``ref_prev_ready`` 0.107 -> 0.117 4.115 -> 3.488 1.782 -> 2.358 958 -> 950
``ref_next_ready`` 0.164 -> 0.194 3.493 -> 3.492 2.404 -> 2.353 1046 -> 1078
``vec_ready``      0.100 -> 0.123 2.920 -> 2.799 3.393 -> 3.464 453 -> 416
================== ============== ============== ============ ================

The ready outputs of the north and west ports were checked the same way and
left as they are: their worst transition is 0.19 ns and their slack at least
1.78 ns.

Inside the block the paths now travel to the east edge before the queue's
head registers. The loop registers to the port registers keep 2.009 ns
(2.693 before), the queue's own registers 1.897 ns, and ``out_ready`` to
``out_valid`` 0.974 ns (1.347 before; the register now sits beside the
``out_ready`` pin and that short path took two hold buffers).

================================= ========== ==========
flow figure                       before     after
================================= ========== ==========
worst setup, slow, routed         +0.841 ns  +0.723 ns
worst hold, fast, after the ECO   +0.125 ns  +0.127 ns
global route overflow             0          0
router and antenna violations     0, 0       0, 0
wire length                       2,579.9 mm 2,563.1 mm
================================= ========== ==========

On the after build the sign-off command's ``slack``, ``electrical``,
``constrained``, ``sdc`` and ``clocks`` checks passed (setup +0.733 ns, hold
+0.127 ns, port register skew 0.117 ns), as did the early sign-off of the
placed DEF, the floorplan check, the scan shift and the equivalence of the
placed netlist. The other sign-off checks were not run on this build.

Weaknesses. The worst setup path is an SRAM read (prev 2 and next 2 into
their capture registers), 0.12 ns worse because the rebuilt clock tree
reaches those SRAMs later than their capture registers; one build only, so
the tree-to-tree spread is not known. The hold repair put one buffer on
each of the 37 east paths (0.12 to 0.15 ns of clock to output each; east
hold at the fast corner is +0.139 ns). At placement, with ideal clocks, the
moved registers' reset pins read -2.47 ns behind a chain of about 60 reset
buffers; the repair after the clock tree clears it (+4.95 ns routed), and
CI does not gate on that figure. The scan chains were stitched before the
move, so the moved registers' chain neighbours stay far away (shift mode
keeps 16.46 ns). The hooks and the report each stop with an error on an
``out_*`` port driven through logic, a database without port buffers,
registers that were never fixed, and a database without pins.

On the frozen RTL of release 1.1 in its new outline (run 035) the same
hooks give the 37 east outputs at most 0.084 ns of transition, at most
2.376 ns from the clock source to the port and at least 1.774 ns of slack,
with every register within 91 um of its pin; the ready outputs keep at least
2.870 ns (``runs/reports/035-ports.txt``).
