Runs 115 and 116: release 1.5 signed off at 144 MHz and at 120 MHz
===================================================================

``make signoff SIGNOFF_GRADES=144 SIGNOFF_FLAGS=--record`` in a clone of
commit 2632964 with an empty build folder built the whole flow, the views,
the picture and the 1.3 base. That commit's rule for the grades' sign-off
runs was a pattern rule for phony targets, for which make looks up no rule,
so the step did nothing and the make went on to the project's checks; the
rule is a static pattern rule from commit 964083f, which ``make -n
signoff-grades`` shows. The two sign-off runs were then started on that
build: ``signoff run signoff/lva-144.toml --record`` (run 115) and, four
minutes later, ``signoff run signoff/lva.toml --record`` (run 116), side by
side. Each wrote its 20 figures to ``runs/signoff.csv``, which afterwards
held the rows of ``lva``, ``lva-144`` and ``lva-eco``. The routed DEF of the
ECO stage had the same digest as that of run 113, so the layout is run
113's.

Both gave SIGNOFF PASS with 29 checks passed; not applicable: lock (the
clone had no lock folder beside it; ``signoff lock`` passes in the
main checkout), rebuilt views, hardened blocks, listed faults and the record,
which wrote its figures. Report lines in
``runs/reports/115/115-signoff-144.txt`` and
``runs/reports/116/116-signoff-120.txt``; DRC took 71 minutes in each.

============================= ================= =================
figure                        144 MHz (run 115) 120 MHz (run 116)
============================= ================= =================
setup slack, worst            +0.425 ns         +0.964 ns
hold slack, worst             +0.127 ns         +0.127 ns
power on the workload         53.94 mW          45.01 mW
of it clock tree              6.83 mW           5.71 mW
flip-flops                    24.49 mW          20.44 mW
logic                         7.98 mW           6.66 mW
SRAMs                         14.63 mW          12.21 mW
synthesized cells             31,277            31,277
cell area                     829,560 um2       829,560 um2
wire length                   2,259.3 mm        2,259.3 mm
goals                         8 of 8            9 of 9
============================= ================= =================

The goals include the project's own: ``clock_power_mw`` at most 7.2 in
``signoff/lva-144.toml``, and ``setup_slack_ns`` at least 0.55 and
``power_mw`` at most 46.8 in ``signoff/lva.toml``. Synthesis's own log
counts 31,285 cells; the sign-off's ``synth_cells`` counts 31,277.

The worst setup path at 144 MHz is of the SRAM access class, the read data
of ``u_linebuf.u_ref_next_0`` into its capture register; at 120 MHz it is a
port path, ``out_ready`` into the enable of the east queue's head gate
(``flow/report_classes.tcl`` on this build, excerpts
``runs/reports/115/115-classes-144.txt`` and
``runs/reports/116/116-classes-120.txt``; the flow's timing reads +0.417
and +0.964 ns).

The project's own checks in that make, on the same build: floorplan and scan
(chains of 1,077 and 1,078 on ``clk``, 133 on ``cfg_clk``), spares (756 and
352, 2.46%, farthest control register 134.5 um), equivalence of the placed
netlist, scan shift, the four-state check, the handshake, matcher and
survivor benches, the model, every mode case alone and the copy window on the
RTL and the final netlist (40 runs passed), the views check (with the clock
pins at 12.1 and 10.7 fF in the slow view, 12.5 and 11.4 fF in the fast
one), the views comparison with the 1.3 base, the workload on the RTL and
the final netlist, and the layer densities all passed. The make had read
its recipe before ``make slew-count`` existed; run afterwards on the same
build, it found no pin above 0.6 ns at the slow corner. The idle power run stopped: the power
script needs the grade, which the make include did not pass (commit
e11b664); run again on the same build it gave 3.567 mW at 8.333 ns, the idle
bench's fixed period, 2.34 mW of it in the clock network. The depth-order
loop report, the port report and the power report were run for each grade
on the same build after the sign-off runs:

* loop: +4.980 ns at 144 MHz and +6.369 ns at 120 MHz, one cycle, no
  exception in either mode;
* ports: every output at most 0.090 ns (``out_y[6]``), the farthest driver
  70.8 um from its pin; east outputs at least +1.303 ns at 144 MHz;
* power by unit: gates stop 69.9% of the register clock cycles.
