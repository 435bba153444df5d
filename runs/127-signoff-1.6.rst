Runs 127 to 130: release 1.6 signed off at 144 MHz and at 120 MHz
=================================================================

Runs 127 and 128: the first record builds
-----------------------------------------

``make signoff SIGNOFF_GRADES=144 SIGNOFF_FLAGS=--record`` (run 127) and
``make signoff SIGNOFF_GRADES=120 SIGNOFF_FLAGS=--record`` (run 128) ran in
two clones of commit d93ec03 placed beside the lock, each with an empty
build folder, so that each wrote only its own grade's rows of
``runs/signoff.csv``; their final DEFs had the same digest. Both sign-offs
gave SIGNOFF PASS with 30 checks passed (the lock check applied): setup
+0.457 ns and 54.07 mW at 144 MHz, +0.990 ns and 45.12 mW at 120 MHz, hold
+0.128 ns. The project's checks passed up to ``make port-report``, which
failed at 144 MHz: the driver of ``out_mvy[4]`` stood 84.3 um from its pin,
against the specification's 75 um (section Floorplan, Port drivers;
``runs/reports/127/127-port-timing-144-fail.txt``).

``flow/port_registers.tcl`` had fixed that east queue register 76.2 um from
the pin before global placement, and ``flow/port_drivers.tcl`` then placed
the driver beside it on the pin side but set both to PLACED, so that the
detailed placer's improvement could move them: the register ended a row up
and 13 um west (93.9 um from the pin) with its driver beside it. In release
1.5's placement no driver had ended farther than 70.8 um from its pin. The register and
the driver now stay fixed (commit 2fe1bc5); the flow rebuilt from
placement in the main checkout gave the farthest driver at 67.6 um and
setup +0.435 ns at 144 MHz. The records of runs 127 and 128 were not kept.

Runs 129 and 130: the record
----------------------------

The same two makes in the same clones, pulled to commit 2fe1bc5, with the
build folders emptied. Both final DEFs have the digest of the main
checkout's rebuild (3db3ccef...). Both sign-offs gave SIGNOFF PASS with 30
checks passed and 4 not applicable (rebuilt views, hardened blocks, listed
faults, and the record, which wrote its 20 figures), and every project
check of the make passed at each grade, among them the floorplan and scan
check, the spare check, equivalence of the placed netlist, scan shift, the
four-state check, the handshake, matcher, survivor (with its proofs), block
gap and copy reset benches and the fault check, the 32 mode case runs and
the 8 copy window runs on the RTL and the final netlist, the views check,
the views comparison with the 1.3 base, the transition count, the workload,
the densities, idle power, and the loop, port and power reports of the
grade. Report lines in ``runs/reports/129/`` and ``runs/reports/130/``.

================================= ================= =================
figure                            144 MHz (run 129) 120 MHz (run 130)
================================= ================= =================
setup slack, worst                +0.435 ns         +0.921 ns
where                             ``out_ready`` into the enable of the
                                  east queue's ring slot 1 gate, both
hold slack, worst                 +0.131 ns         +0.131 ns
power on the workload             54.08 mW          45.13 mW
of it clock tree                  7.06 mW           5.89 mW
flip-flops                        24.50 mW          20.45 mW
logic                             7.90 mW           6.59 mW
SRAMs                             14.62 mW          12.20 mW
static drop, VDD                  0.080%            0.067%
depth-order loop (flow)           +4.728 ns         +6.117 ns
port drivers (flow)               0.086 ns, 67.6 um 0.086 ns, 67.6 um
synthesized cells                 31,165            31,165
registers                         7,681             7,681
cell area                         828,992 um2       828,992 um2
wire length                       2,259.1 mm        2,259.1 mm
goals                             8 of 8            9 of 9
================================= ================= =================

Idle power (``make idle-power``, the idle bench at 8.333 ns): 3.72 mW, of it
2.46 mW in the clock network. The clock pins read 12.3 fF (``clk``) and
10.8 fF (``cfg_clk``) in the slow view; no pin is above 0.6 ns of
transition at the slow corner; the scan chains hold 1,078 and 1,079
flip-flops on ``clk`` and 133 on ``cfg_clk``; the farthest control register
stands 133.7 um from a spare cluster. The tree drew 7.06 mW at 144 MHz
against 6.83 mW in release 1.5, with 114 ps of clock slew at the typical
corner (1.5: 108 ps). The ECO stage on the routed database added 129 cells.
