Run 026: the new own checks on bad inputs
=========================================

Each check that the project added for the closure and the hand-off was run
once on a bad input, made by copying a good file from the build of run 023
(or of the build just before it) and changing one thing. The layer-change
and density scripts have their bad inputs in runs 019 and 024.

============================ ================================================ ===============================================================
check                        bad input                                        result
============================ ================================================ ===============================================================
``check-floorplan``          placed DEF with the die one site (0.48 um)       exit 1: ``FAIL die of the placed design 0.00 0.00 2112.80
                             wider                                            1320.32 um equals the frozen 0.00 0.00 2112.32 1320.32 um``
``check-floorplan``          utilization log reading 53.62%                   exit 1: ``FAIL starting utilization 53.62% (53.0% +-0.5 points)``
``views-check``              LEF with ``vec_valid`` as an output              exit 1: ``FAIL pins: ... direction vec_valid LEF output netlist
                                                                              input`` (also against the DEF and both Liberty files), ``VIEWS FAIL``
``views-check``              slow Liberty file without ``out_valid``          ``FAIL pins: ... missing_port_slow.lib 182; missing out_valid``,
                                                                              ``VIEWS FAIL``
``views-check``              slow Liberty setup of ``vec_valid`` 30 ps        ``FAIL setup vec_*: ... view 1.174 ns, block 1.144 ns, difference
                             higher                                           +29.8 ps``, ``VIEWS FAIL``
``views-check``              fast Liberty file without the hold arc of        ``FAIL hold: 107 of 108 inputs ... missing vec_valid to clk``,
                             ``vec_valid``                                    ``VIEWS FAIL``
``loop-report``              func SDC with ``set_multicycle_path 2 -setup     exit 1: ``mode func: 11 problems``, the report naming
                             -to`` the loop registers                         ``exception touches the loop: set_multicycle_path -setup ...``
``loop-report``              a false path from ``next_3``, a false path to    each exit 1, with 1 to 22 problems listed
                             the queue, ``set_disable_timing`` on a loop
                             gate, a hold false path between the clocks,
                             case analysis on the column-0 flag
============================ ================================================ ===============================================================

The views read-back also failed on a truncated Liberty file, a truncated
GDS, a SPEF warning that names a logic net and an unknown line in the port
report. The loop report's five further bad inputs were run on the version
that read the stock flow's SPEF. Only the parasitics it reads have changed
since, and the multicycle case was run again on the current version.

Not checked
-----------

``scripts/power_sources.py`` writes the feed points and judges nothing. On
a copy of the final DEF whose TopMetal1 stripes were renamed to Metal5 it
stopped with exit 1 (``fewer than two TopMetal1 stripes on VDD``).
