Run 008: directed runs for the depth-order map and the seam rule
================================================================

Three bench runs were added for DR-9 and DR-10 and run at commit d2d2d6d
(RTL of commit 43b071a) in the sign-off command's bench, together with the
four-state check.

======================================================================== ====== ==========================================
run                                                                      result figures
======================================================================== ====== ==========================================
``+test=sparse_edge``                                                    pass   13,248 cycles, 9 blocks right after the
                                                                                block above, 3 block-4 blocks right after
                                                                                block 27
``+test=seam_restart``                                                   pass   6,642 cycles
``+test=reset_core +case=seam +reset_strip=3 +second_case=seam_restart`` pass   reset after 5,767 of 6,912 records, in
                                                                                strip 3, block row 1
four-state check, first strip at origin 1472                             pass   1,920 records
======================================================================== ====== ==========================================

The sign-off command allows at most 12 bench runs, so the cases extremes,
short_strips, strip_registers and diagonal now run in one
(``+test=extremes +then=short_strips,strip_registers,diagonal``), each later
case after a core reset between strips. All 12 runs pass.

Bad designs
-----------

Each run was also made on a copy of the RTL with one fault, outside the
repository.

============================================== ============================================= =====================================================
fault                                          runs that fail                                first failing line
============================================== ============================================= =====================================================
``new_above_bypass`` tied to 0 (occlusion)     ``sparse_edge``                               east record 65 (strip 0) is mvx -6 mvy 2 layer 1 x 49
                                                                                             y 8, expected mvx 6 mvy 0 layer 0 x 49 y 8
``new_seam_bypass`` tied to 0 (occlusion)      ``sparse_edge``, the chained run,             east record 704 (strip 2) is mvx 6 mvy 0 layer 0 x
                                               ``reset_cfg``                                 384 y 0, expected mvx -6 mvy 2 layer 1 x 384 y 0
seam rule without the row count (clusterer)    ``seam_restart``, the new reset run, the      east record 4520 (strip 2) is mvx 5 mvy 0 layer 1 x
                                               chained run, ``reset_cfg``                    960 y 21, expected mvx -3 mvy 0 layer 0 x 960 y 21
seam state kept across a core reset            the new reset run                             east record 40 (strip 0) is mvx 5 mvy 0 layer 1 x 576
(clusterer's row flags, row count and first                                                  y 5, expected mvx -3 mvy 0 layer 0 x 576 y 5
strip flag left unreset)
front above taken one result too late          every run but ``row_transition``              a record of ``sparse_edge`` at x 49 y 2
seam rule on ``STRIP_X`` alone                 four-state check (the previous version of     288 unknown records with ``out_valid`` high
                                               that testbench passed it)
seam rule without ``strip_seen``               none                                          --
============================================== ============================================= =====================================================

The last fault can't fail any run: the previous strip's row count is 0 from
the core reset until the first strip ends, in the same cycle as
``strip_seen`` is set, so the row-count term already holds every seam read
that ``strip_seen`` would.

Not checked
-----------

The sign-off bench reads unwritten SRAM contents as 0, the default state, so
a read of an unwritten entry shows only in the four-state check, or in the
bench with random memory contents. Five seeds of the new runs with random
initial contents passed on the RTL. The RTL's immediate assertions are not
held off by reset and fire before the first reset from a random start state,
so those seeds ran with assertions off.
