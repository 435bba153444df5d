Run 031: where the cells of release 1.0 are
===========================================

Release 1.0 synthesizes to 40,595 cells at W = 3 (flat, macros left out),
31% over the planned size of about 31,000. To find where the excess lies,
``make unit-counts`` synthesized the RTL of release 1.0 (commit 2387321,
whose RTL equals that of 4e16f81) with the units kept apart
(``tools/unit_counts.py`` adds up the modules of each unit). Kept apart,
the units cannot be optimized across their borders, so the total is 41,991
cells rather than the flat 40,595, and the register count is the same
8,359. The share of the excess is each unit's share of all cells applied to
the 10,991 cells by which this count exceeds 31,000. The specification
gives no planned size by unit, so the share says how large a unit is, not
how far it is from a plan.

=============== ====== ========= ========= ====== ======
unit            cells  registers area um2  share  excess
=============== ====== ========= ========= ====== ======
register port      448       197    11,942   1.1%    117
strip queue        193       105     6,078   0.5%     51
clusterer        6,611     1,088   103,622  15.7%  1,730
line buffer      4,225       942    75,692  10.1%  1,106
read scheduler   7,757       874   105,018  18.5%  2,030
window arrays   10,505     3,168   219,862  25.0%  2,750
window loaders   2,144       192    26,889   5.1%    561
interpolators    4,824       444    64,151  11.5%  1,263
SAD trees        1,688       158    23,678   4.0%    442
matcher, rest      665       331    18,926   1.6%    174
occlusion unit   1,532       392    29,413   3.6%    401
assigner         1,360       464    31,582   3.2%    356
top                 39         4       477   0.1%     10
total           41,991     8,359   717,329 100.0% 10,991
=============== ====== ========= ========= ====== ======

The line buffer row holds its control and both luma writers, and the
assigner row its east queue. Area is that of the cells as synthesized,
before the scan swap.

Where the excess comes from
---------------------------

Window arrays. Each array is 2,626 cells, of which 792 are registers (four
band rows, four preload rows and a staging row of 11 pixels at W = 3). Of
its 1,834 logic cells, about 1,480 select the 16 taps of eight bits from 8
column positions (676 ``a22oi``, 93 ``a221oi``, 157 ``o21ai``, 616
inverters and 213 buffers for the column select's fan-out), and about 350
choose between the preload and the row below for each band bit.

Read scheduler. Each of its eight windows (two slots, two layers, two
frames) has its own preparation arithmetic (divisions by three, the
slot-times-21 product, the word and line sums), its own next-line
incrementers and its own preparation temporaries, and the release point
compares every pair of four candidates in each slot (24 subtractions of 12
bits).

Clusterer. The 256-bit edge map is read at five places (the engine's scan,
three look-ahead reads of the emitter, the descriptor's left and above
flags), each a 256-to-1 selection of about 330 cells.

Interpolators. Each holds a register stage of 108 horizontal pair sums that
the tap selection needed for timing.

Estimated savings
-----------------

Each estimate was made from the figures above before the RTL was changed.

====================================================== ============= ==========
change                                                 unit          estimate
====================================================== ============= ==========
band rows turn as the block advances, taps fixed:      window arrays about -4,300
tap selection gone, each band bit a three-way choice
(about 2 cells a bit, 352 bits an array)
pair stage removed, samples formed in the tap cycle    interpolators -444
one preparation datapath for the slot in preparation,  read          about -1,460
one next-line update for the issued window, release    scheduler
point by three compares a slot
left flag from a register, one look-ahead read         clusterer     about -660
total                                                                about -6,860
====================================================== ============= ==========

The total would bring the flat count to about 33,700 cells, within the
limit of 34,100 but with little to spare, so each change is counted by
synthesis as it lands.
