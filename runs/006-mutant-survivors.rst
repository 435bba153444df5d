Run 006: the surviving mutants
==============================

The mutant check draws 30 mutants over all modules and needs 26 caught. At
the frozen RTL the bench catches 25, and one more was proved equivalent and
replaced. Each survivor was read against the RTL:

====== ================================================ ==============================================
number change                                           why no run can fail on it
====== ================================================ ==============================================
0      ``intake_col`` bit 1 held at 0 in the strip-take  ``intake_col`` is always 0 at a strip take: it
       branch of the clusterer                           wraps to 0 after each row and resets to 0
1      ``held_row`` of the read scheduler not reset      read only while its valid flag, which is reset,
                                                         is set, and written whenever that flag is set
3      one block store entry's background not reset      written by the descriptor that makes the entry
                                                         valid, before any read
16     the depth-order map reads during its writes       the read data is captured one cycle after a
                                                         read and never in the cycle after a write
21     first stage of the copy request synchronizer      after a configuration reset a stale request
       not reset                                         raises the acknowledge for two cycles, while
                                                         the core waits for it to fall
====== ================================================ ==============================================

Two earlier survivors were real gaps and were caught by new tests (run 003
and the ``depth_map`` run). A run with ``patience = 4``, which lengthens the
mutant tool's proofs fourfold, left the same five undecided (2 min 54 s),
so the item stays open in ``signoff/pending`` at 25 of 30. The control draw
is caught in full.
