Run 005: the project's own checks on bad inputs
===============================================

Each check that the project writes was run once on an input made bad on
purpose, in a scratch folder, and failed as it should. The bad inputs were
copies of the placed integrated design and of its RTL, except for the
floorplan check, whose bad DEFs were copies of the flow's development
netlist placed with the same scripts.

=========================== ============================================ ==========================================
check                       bad input                                    result
=========================== ============================================ ==========================================
``check-floorplan``         placed DEF with the vector pair memory       FAIL vector_pairs (MX expected), exit 1
                            turned from MX to R0
``check-floorplan``         placed DEF with ``vec_edge`` on the east     fails on that pin, exit 1
                            edge
placement gate              a port name misspelled in the constraints    4 faults: the unmatched name and
(``flow/check_place.tcl``)  and the east output delays removed           unconstrained endpoints in both modes
placement gate              a macro moved onto its neighbour and one     5 faults: overlap, not fixed,
                            SRAM supply pin disconnected                 check_placement, unconnected pin
route gate                  injected overflow, router violations, a      each fails
(``flow/route_summary.py``) missing log, setup below -0.1 ns
``equiv-place``             placed netlist with one NAND2 made NOR2      not equivalent, exit 1 (229 s)
``xcheck``                  RTL copy with ``intake_active`` unreset      ``vec_ready`` unknown, fails
``scan-shift``              two chain links swapped between chains 5     tracer fails on both chains
                            and 6
``scan-shift``              one scan input tied to 0                     tracer fails: chain 4 ends after 221 flops
``scan-shift``              one scan enable tied low                     simulation fails on chain 0
``model-check``             one line of ``seam/expect.hex`` changed      one case file differs, fails
bench                       one bit of an expected record flipped        fails on exactly that record
=========================== ============================================ ==========================================

On the good inputs all of them pass. The chain tracer found chains 0 to 5
with 1,175 flops each, chain 6 with 1,176 on ``clk``, and chain 7 with 125
on ``cfg_clk``, 8,351 in all. The shift simulation moved a known pattern
through each of them on the placed and on the routed netlist.
