Run 010: whole sign-off passes
==============================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
dddca43 took 25 minutes for the sign-off command, followed by the project's
own checks (floorplan and scan, equivalence of the placed netlist, scan
shift, four-state check, handshake testbench, model check), all of which
passed.

::

   PASS  mutants      2 of 2 items passed, 276 s
   PASS  slack        39 of 39 items passed, 183 s
   PASS  drc          3 of 3 items passed, 1264 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF PASS lva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against run 009 the only change is the flow's hold repair margin, 0.15 ns
instead of 0.1 ns, and the removed pending row.

============================= ================ ================
figure                        run 009          run 010
============================= ================ ================
setup slack, slow corner      +0.861 ns        +0.852 ns
hold slack, fast corner       +0.015 ns        +0.029 ns
cell area                     907,300 um2      919,230 um2
power on the workload         57.0 mW          57.1 mW
static drop, VDD and VSS      not kept         0.025%, 0.026%
mutants, general draw         27 of 30         27 of 30
verdict                       FAIL (pending)   PASS
============================= ================ ================

The worst hold paths are still the SRAM inputs at the fast corner. The
flow's routed report read +0.072 ns where sign-off reads +0.029 ns.

Not run: the kit's extra DRC rules (left out above 10,000 cells, as at a
release) and its density rules. The depth-order loop had +6.088 ns at
placement and +6.384 ns after routing in the flow's reports.
