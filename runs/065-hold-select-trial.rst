Run 065: routed trial without the redundant hold selects
========================================================

Release 1.2 kept some hold selects in front of registers whose clock gate
already opens only when the select takes the new value, partly to hold the
starting utilization near 53% (DR-41). This trial removes every such select
and judges the change on power alone.

The change removes 14 selects: in the clusterer the seed, seed vector,
seed sums, centre sums, mean difference, product, dot, layers, divisors and
block descriptor groups and the emitter's scan states, in the line buffer
the SRAM address and the writers' buffer entry 3, and in the occlusion unit
the idle state's start test. Selects narrower than their gate's enable stay
(the clusterer's intake and engine control and the emitter's row end, the
read scheduler's control, line and address groups, the matcher's control
registers). The trial was built on the RTL of release 1.2 with only these
commits (7a9526f, 8189610, 88be0f2 on main), through the whole layout flow
at eight threads, then the sign-off command's power group
(``signoff run signoff/lva.toml --only power`` with an output folder of its
own) and ``make idle-power``.

=================================== ============ ============
figure                              run 053      run 065
                                    (1.2)        (no selects)
=================================== ============ ============
synthesized cells at W = 3          31,813       31,220
registers, clock gates              7,666, 205   7,666, 205
starting utilization                52.60%       52.38%
power on the workload, mW           46.62        46.79
  clock                             7.28         7.58
  sequential                        20.88        20.89
  combinational                     6.26         6.11
  macro                             12.21        12.21
idle power, project's script, mW    3.67         3.83
routed setup, slow corner, ns       +0.689 (1)   +0.349 (2)
routed hold, fast corner, ns        +0.130 (1)   +0.079 (2)
=================================== ============ ============

(1) sign-off; (2) the flow's own timing after the hold ECO.

The differences, +0.17 mW on the workload and +0.16 mW idle, lie within the
0.4 mW that a single routed trial resolves (runs 044 to 049), and most of
them is the clock tree of a new layout (+0.30 mW of clock against -0.15 mW
of combinational logic). Release 1.3 therefore keeps the smaller netlist,
without the selects.

On the RTL of the change the sign-off command's function groups (``--only
lock,design,bench,coverage,mutants``) passed: coverage 98.92% of lines and
97.48% of branches (1.2: 98.9 and 95.4%), the 16 hold arms that no cycle
with the gate shut could reach being gone, and mutants 28 of 30 and 18 of
20 in control logic. The four-state check, the handshake testbench, the
matcher's unit testbench and the survivor testbench passed, and ``make
survivor-proof`` gave the nine proofs and seven refuted controls of run 056
with the same step counts (13 min 49 s). Each changed module was shown
equivalent to its release 1.2 version in functional mode by the
equivalence checker, in under a minute each, with a harness outside the
repository. The lock group had no lock to compare in that scratch copy.
