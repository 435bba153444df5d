Run 001: first synthesis and the choice of W
============================================

The whole design was synthesized at the slow corner for each accepted window
width, at commit c5ac085 (registers kept, every flop a reset flop with a scan
twin, clock gates kept). The counts include buffers.

=== ======= ========= =============== ==================================
W   cells   registers area (um2)      worst path, plain report (ns)
=== ======= ========= =============== ==================================
3   37,586  7,600     1,227,149       -1.07 (clusterer sums)
5   45,189  8,422     1,327,510       -0.77 (clusterer sums)
7   52,806  9,270     1,435,377       -0.77 (clusterer vectors)
=== ======= ========= =============== ==================================

The areas include the eight macros (577,296 um2). The plan's estimate was
24,000 cells at W = 5. The window arrays use an 8:1 tap multiplexer for each
tap instead of a rotating band, and the clusterer holds its neighbour rows
in flip-flops, which together account for most of the difference.

W was set to 3, the value whose count lies nearest 31,000. The synthesis
tool's own layout estimate met the clock at every width, but its plain
report, with ideal clocks and fan-out wires, missed by up to 1.07 ns in the
clusterer. That path was pipelined before the first placement (run 002).
