Run 114: review of the 144 MHz plan
===================================

One reader who had not taken part in the plan read it before the first whole
run, at commits 95a2cc2 and c7038d8: the requirements, the specification's
sections Speed grades (with its trial and plan), SRAM timing, Clocks, Port
drivers and Floorplan, the diff of the plan with its constraints, scripts and
sign-off configurations, both locked limit files, the integration notes, the
earlier review items, and the logs of run 111 and of its tree-stage runs.
The reader ran no sign-off, flow, synthesis or simulation, and said so; what
the review says of the sign-off's behaviour comes from its help text.

Findings, each as an item of ``doc/design_review.rst`` with its fix and the
check or run that covers it:

========= ========== ====================================================== ===========
item      severity   finding                                                answered in
========= ========== ====================================================== ===========
DR-76     serious    nothing ran the 144 MHz sign-off (make target, views   commit
                     constraints file, design file)                         2632964
DR-77     serious    the SRAM lead built as skew inflates the whole tree    runs 112,
                                                                            113
DR-78     moderate   release targets judged by nothing (120 MHz setup and   commit
                     power, 144 MHz tree power, clock pin capacitance)      2632964
DR-79     moderate   144 MHz power measured at 120 MHz activity             commit
                                                                            2632964
DR-80     moderate   chip-facing timing changes; hand-off constraints of    commit
                     one grade; integration notes unchanged                 964083f
DR-81     moderate   the trial's tree runs unrecorded; one claim overstated run 111
DR-82     minor      the SRAM inputs' hold gains the lead only at the slow  plan text
                     corner
DR-83     minor      maximum transition, upsizing and synthesis not costed  runs 112,
                                                                            113
DR-84     minor      scan driver transition set without a scene             run 112
========= ========== ====================================================== ===========

The review found sound: the read data's hold at the fast corner with the
lead; that the grades' constraints differ only in the period and what
follows from it; that the repairs' margin of 0.2 ns at 144 MHz leaves at
least 0.69 ns on every ``clk`` path at 120 MHz; and the ``clk`` pin buffer's
place, 36 um from its pin inside the pin gap's cut-out, in the run then in
progress.

DR-77's finding was confirmed by run 112 before the review's answer was
built: 9.11 mW in the tree at 144 MHz. The answer, the SRAMs' own tree from
the ``clk`` pin's buffer, came after the review and was not read by it.
