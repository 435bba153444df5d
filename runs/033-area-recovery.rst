Run 033: area recovery to the planned size
==========================================

Release 1.0 synthesized to 40,603 cells at W = 3 (40,595 standard cells),
31% over the planned size of about 31,000 (run 031). The RTL was reopened
and changed unit by unit, each change landing in its own commit with the
flat synthesis count of ``make width-count WIDTH=3`` (cells include the
eight macros). The structure of each change is in the specification
(sections Window arrays to Luma write buffers) and its review in DR-12 to
DR-24.

Counts
------

========= ================================================ ======= =========
commit    change                                           cells   registers
========= ================================================ ======= =========
2387321   release 1.0 RTL                                  40,603  8,359
e000bdc   window arrays turn their band rows, taps fixed;  38,068  7,914
          interpolator pair stage removed
797bc0d   clusterer edge flags in row shift registers,     36,613  7,916
          one look-ahead read, seam flags shifted
35363ee   read scheduler: one preparation datapath, one    35,671  7,840
          update per frame, release point by a tree
162e235   occlusion fetch registers gated, assigner's      35,384  7,793
          strip values copied once
7b02950   assigner decisions at stage 2 from one           34,453  7,730
          difference
9cf3443   occlusion history and state pairs gated          34,188  7,730
bf17782   clusterer shared selection and distance unit,    34,845  7,692
          dividers share one step counter
5fc8d07   SAD trees take borrows as carries                33,881  7,702
86c08a8   luma write buffers in age order (frozen)         33,395  7,694
========= ================================================ ======= =========

The synthesized count at W = 3 is 33,387 standard cells, within the limit of
34,100, and 7,694 registers. The same RTL gives 39,515 cells at W = 5 and
44,622 at W = 7 (48,290 and 55,234 for release 1.0), so W = 3 still lies
nearest 31,000. By unit (``make unit-counts``, units kept apart, 34,835
cells in all):

=============== =============== ===============
unit            release 1.0     frozen RTL
=============== =============== ===============
window arrays   10,505 / 3,168  8,104 / 3,168
interpolators   4,824 / 444     4,577 / 0
read scheduler  7,757 / 874     6,096 / 798
clusterer       6,611 / 1,088   4,808 / 1,052
line buffer     4,225 / 942     3,874 / 934
occlusion unit  1,532 / 392     1,260 / 392
assigner        1,360 / 464     1,085 / 354
SAD trees       1,688 / 158     1,662 / 168
=============== =============== ===============

(cells / registers; the units not listed moved by less than 120 cells.)

The count moves by several hundred cells between changes that leave a unit
untouched, because synthesis spends any slack it gains on smaller cells
elsewhere and the reverse. The clusterer and divider commit measured +657 cells
on its own and the SAD carries -964; the line buffer's gated SRAM address
and data registers measured -104 alone but +211 together with the write
buffer change, so they were not taken. The window arrays saved 2,401 cells
against an estimate of about 4,300: each band bit's three-way choice costs
about three cells, not two. The interpolators saved only 247, since forming
both adds in one cycle cost 236 of the 444 registers' worth.

Each change was checked against the module of release 1.0 or of the commit
before it, outside the repository:

* read scheduler: an unbounded proof that every output is equal in every
  cycle, from any inputs with descriptor rows in order (ABC's ``dprove`` on a
  miter, with a proved correspondence of the two states), and 50 million
  cycles of random side-by-side simulation at W = 3 and 12.5 million each at
  W = 5 and 7; a broken copy fails at frame 8;
* clusterer: a bounded proof of 43 cycles, which no descriptor reaches
  (a row of 32 vectors must be written first), so 100 million cycles of
  random side-by-side simulation with resets in mid-traffic carry the
  emitter logic, 0 mismatches; three broken copies fail;
* occlusion unit and assigner (first change): unbounded k-induction of the
  outputs and registers, a bounded check of 45 cycles (occlusion) and 32
  cycles (assigner, stopped), and 10 million random cycles each;
* the later assigner, occlusion, clusterer, divider and SAD tree changes
  and the matcher: random side-by-side simulation only (5 million cycles a
  module, the matcher 200,000 cycles at W = 3, 5 and 7 in nine mixes), each
  failing on a deliberately broken copy;
* the luma writer: a proof by k-induction that every output is equal in
  every cycle (the write data where a write is requested), under the line
  buffer's grant rule; a broken copy fails at step 8. The line buffer's
  gated SRAM pin registers, not taken, had 23 million random cycles inside
  the whole block with every SRAM pin compared.

After every change all 16 items of the sign-off command's bench passed with
the figures of release 1.0 but one: ``bench_cycles`` is 10,097 for 10,098,
since a block's records leave one cycle earlier. The four-state check
passed after each step. The matcher's new unit testbench
(``make matcher-check``, DR-16) passed at W = 3, 5 and 7 with 716 late band
moves in 300 blocks at W = 3, and failed as it should on three broken copies
(a moved row turned by W: SAD 668 for 674 at pair 8; the late move dropped:
block 0 hangs; a turn while waiting: SAD 615 for 674).

The time from a block's map fetch to its first pair, which the shorter
matcher pipeline shortens by a cycle, was at least 54 cycles in a probe of
the bench runs on the new matcher (counters in a scratch copy, not kept).

Tried and not taken: removing the matcher's sample stage as well saved 568
cells, but synthesis put its latest path from ``fraction_x`` through the
interpolation and the absolute differences at -1.21 ns; a smaller variant
of the read scheduler (down to 5,759 cells) was not proved in time.

The count also depends on synthesis's own draw: on RTL close to the frozen
one, nine seeds of synthesis gave counts spread over about 1,000 cells in
two groups. The flow uses the default draw, which gives 33,395; the margin of
713 cells to the limit is smaller than that spread.

Weaknesses: the locked bench never makes a late band move (DR-16, covered
by the matcher's unit testbench only); a mutant on the reach of a
previous-frame window's last line (``read_scheduler.sv``, preparation)
survives the bench, because no run checks that a block waits exactly for
that line, a gap of release 1.0's bench; the equivalence evidence for the
later small changes is random simulation, not proof, and none of the
harnesses is committed. Coverage and mutants on the frozen RTL are those of
the sign-off run (run 035).
