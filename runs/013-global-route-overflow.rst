Runs 013 and 014: global route overflow after the register port fix
===================================================================

The first layout of the RTL with the senders' quiet period (commit 43b071a,
eight more flip-flops) stopped at the route gate, which refuses detailed
routing while the global route leaves overflow:

::

   overflow (gcell edges over capacity)          1
   setup worst slack, ns                         0.81

   violation type: Vertical congestion
     comment: capacity:14 usage:15 congestion:1
     bbox = (309.6000, 547.2000) - (316.8000, 554.4000) on Layer -

The one edge lies on Metal2 in the clusterer's area, west of the centre. It
was over the capacity left after the global route's Metal2 reserve of 65%,
with physical tracks free, and Metal2 was used to 35% over the whole block.
The small change in the netlist had moved the placement enough to crowd this
one gcell.

The Metal2 reserve was lowered to 60% (commit c2dd5d5). The reserve is read
at the floorplan, so the layout was rebuilt from placement on.

=================================== ============ ============
figure                              run 013      run 014
=================================== ============ ============
global route overflow (edges)       1            0
setup slack after global route      +0.81 ns     +0.81 ns
router violations                   not run      0
routed setup / hold (flow)          not run      +0.867 / +0.046 ns
=================================== ============ ============

The placement was not compared cell by cell between the two runs.
