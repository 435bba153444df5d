Run 011: DRC with the kit's extra rules
=======================================

The layout of run 010 was checked again by the sign-off command's DRC alone
(``signoff run signoff/lva.toml --only drc``), this time with the kit's
extra rules, which run 010 had left out as a release does above 10,000
cells. The configuration no longer sets ``extra_rules = false``.

::

   PASS  drc          3 of 3 items passed, 3390 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The main and the extra rules gave no marker. The extra rules ran on one core
and took 57 minutes, most of the run. The density rules were not run, and
the SRAMs are checked only at their edges, as the kit's black boxes.
