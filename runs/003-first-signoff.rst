Run 003: first whole sign-off
=============================

The sign-off command ran every check on the layout of run 002 (commit
bc6d53e) in 57 minutes, 56 of them in DRC with the kit's extra rules. It
gave SIGNOFF FAIL: 26 checks passed and four failed. The report's lines are
in ``reports/003-signoff.txt``.

Timing passed in both modes at the slow, typical and fast corners. The
worst setup path at the slow corner is an SRAM read into its capture
register (+0.829 ns), and the worst hold path at the fast corner is the
input of an SRAM (+0.010 ns). Routing, antennas, the grid, IR drop, LVS and
DRC (main and extra rules) passed, and the final netlist was proved equal
to the synthesized one and matched the RTL.

::

    setup/func/slow_1p08V_125C  pass 0.82887 ns, u_linebuf.u_ref_prev_0.u_macro/A_DOUT[15] to u_linebuf.g_frame[0].g_sram[0]...
    hold/func/fast_1p32V_m40C   pass 0.01 ns, u_linebuf.sram_data[0][2][25] to u_linebuf.u_ref_prev_2.u_macro/...
    power_mw=57.267  die_area_um2=2.7889e+06  synth_cells=40580

The failures and what followed:

=========== ================================================= ============================================
check       cause                                             fix
=========== ================================================= ============================================
mutants     the bench failed with no mutant on, in the RTL    the occlusion unit's state words are written
            as Yosys reads it: a variable part-select write   by a decoded write per pair (commit e71f42c
            of a two-bit state came out as a select at a      ); each unit was then read
            negative base, which Verilator reads as zero      by Yosys alone and passed the bench
gatesim     from a random start the bench took an out_valid   the checker starts after the first reset
            left high before the first reset as a record
structure   cfg_wdata[15:12] are read by nothing              listed under [[allow]] with the reason
record      runs/signoff.csv did not exist yet                written by the next whole run with --record
=========== ================================================= ============================================

Once the mutant run could start, 24 of 30 mutants of the general draw were
caught (85% needed). Two survivors were real gaps of the bench: the seam
state of a block store entry could be overwritten, and the front above from
the depth-order map could be lost, without any run failing, because the
cases had clear SAD margins and put block 4 in the same store entry every
row. The ``depth_map`` case and run were added for them (run 004).
