Run 082: release 1.3.1
======================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of ea11f07
(outside this working tree, under the same parent folder, so that the
sign-off command finds the locked files) with an empty build folder. The
target synthesised the 1.3.1 RTL, rebuilt the release 1.3 base from commit
ba811b6 (its DEF and GDS matched the committed digest), held the patch to
its script, applied it (extent check passed), and ran the sign-off command
under the release bars and the project's own checks on the ECO.

The sign-off command gave SIGNOFF PASS with 31 checks passed and nothing
open (rebuilt views, hardened blocks and listed faults not applicable), in
about 21 minutes of DRC with the kit's main rules (the release leaves out
the extra rules and the extra bench; run 081 ran both). The record check
found all 22 figures of run 081 again (``runs/signoff.csv``): setup +0.493
ns, hold +0.132 ns, 47.22 mW, 31,338 cells, wire 2,196.0 mm. Frozen: 0
changes in every item, 109 nets rerouted. Equiv and rtl passed. Coverage
98.9% of lines and 97.5% of branches, and the bench alone catches 27 of
30 mutants (90.0%) and 17 of 20 in control (85.0%). Report lines are in
``runs/reports/082-release.txt``.

The own checks of ``make signoff`` passed: base digest, patch equal to its
script, ECO extent, spare check with the patch, the equivalence checker on
the final netlist (equivalent), scan shift at the new chain lengths, the
four-state check, the handshake, matcher and survivor testbenches, the nine
survivor proofs and seven controls, the model check, the loop report, the
views' read-back, the workload on the RTL and the final netlist, the layer
densities, the idle power and the power report. The whole target took 50
min. The ECO's final DEF is the same, byte for byte, as that of run 081, and
the base's as that of run 070.

ea11f07 is tagged ``v1.3.1``. Releases 1.0 to 1.3 keep their tags
(``v1.0`` on 4e16f81, ``v1.1`` on ff1eeb1, ``v1.2`` on 0f6330d, ``v1.3``
on ba811b6), which this checkout had lost again and which were set again
on those commits before the release.

The four testbenches against release 1.3
----------------------------------------

``tb/lva_tb.sv``, ``tb/lva_xcheck_tb.sv``, ``tb/handshake_tb.sv`` and
``tb/scan_shift_tb.sv``, held unchanged by the lock from release 1.0 to 1.3,
were released from it for the layer mode and changed only where the new
field needs it. Every line that differs from release 1.3 (commit ba811b6),
as ``git diff ba811b6 ea11f07`` shows it, is listed below with its reason
(15 places in ``tb/lva_tb.sv``, 2 in ``tb/lva_xcheck_tb.sv``, 6 in
``tb/handshake_tb.sv``, none in ``tb/scan_shift_tb.sv``). Line numbers are
those of the new file. Lines that are not listed are unchanged, and so is
every check that they make. The release leaves the four files as they are
at ea11f07, ready to be locked again.

.. list-table::
   :header-rows: 1
   :widths: 12 8 30 30 30

   * - File
     - Line(s)
     - Old text
     - New text
     - Reason
   * - ``tb/lva_tb.sv``
     - 673
     - ``cfg_write_register(AddrHysteresis, ~strip_value(strip, FieldHysteresis) & 16'h0FFF);``
     - ``... & 16'h3FFF);``
     - The mid-strip decoy of ``+test=regport`` now also inverts
       ``LAYER_MODE``. With the old mask the decoy carried mode 0, the mode of
       every locked case, so a strip that wrongly took the decoy's mode would
       not have been seen.
   * - ``tb/lva_tb.sv``
     - 785
     - ``"workload":``
     - ``"workload", "workload_mode1", "workload_mode2", "workload_mode3":``
     - Sources, sink and rate checks of the new cases, taken from the case
       whose inputs they reuse, so that they can be chained (``+then``). The
       workload cases in modes 1 to 3 keep the full-rate promise and print
       the throughput figures.
   * - ``tb/lva_tb.sv``
     - 787
     - ``"random": begin``
     - ``"random", "random_mode1", "random_mode2", "random_mode3": begin``
     - As line 785, random sources and sink.
   * - ``tb/lva_tb.sv``
     - 793-795
     - ``"extremes", "seam", "short_strips", "strip_registers", "seam_restart": ;``
       and ``"diagonal", "depth_map": begin``
     - the same, with ``"mode_switch", "mode_switch_back", "reset_mode_first",
       "reset_mode_second"`` added to the first item and ``"depth_map_mode1",
       "depth_map_mode2", "depth_map_mode3"`` to the second
     - As line 785. The mode switch cases use the seam inputs, the reset
       pair uses full-rate sources as ``run_reset_core`` does.
   * - ``tb/lva_tb.sv``
     - 799
     - ``"row_transition": begin``
     - ``"row_transition", "row_transition_mode1", "row_transition_mode2",
       "row_transition_mode3": begin``
     - As line 785, luma gaps with the no-stall check.
   * - ``tb/lva_tb.sv``
     - 853
     - ``if (figures)``
     - ``if (figures || throughput)``
     - A chained throughput case (the workload and row transition cases in
       modes 1 to 3) prints ``FIGURE pixels_per_kcycle`` and
       ``FIGURE stall_cycles`` as ``+test=workload`` does. No locked chain
       holds a throughput case, so their output is unchanged.
   * - ``tb/lva_tb.sv``
     - 904-905
     - ``task automatic run_reset_core(input string first_case, input string
       second_case, input int reset_strip);``
     - the same with ``input bit from_power_up = 1'b1`` added
     - The core reset run can follow another case in the same run, because
       the twelve runs are all taken. The default keeps both locked calls as
       they were.
   * - ``tb/lva_tb.sv``
     - 911-923
     - ``start_case(first_case, GapNone, GapNone, SinkAlways);`` and
       ``power_up();``
     - the same two lines under ``if (from_power_up)``, and an ``else`` branch
       that starts the first case after a core reset with its strip 0
       written during that reset, as ``run_next_case`` does
     - As lines 904-905. The mode of the first case's strip 0 is then also
       written during a core reset.
   * - ``tb/lva_tb.sv``
     - 962
     - ``cfg_expect(AddrHysteresis, written[FieldHysteresis] & 16'h0FFF, ...);``
     - ``... & 16'h3FFF, ...);``
     - ``HYSTERESIS`` read back during the core reset includes
       ``LAYER_MODE`` (bits 13:12).
   * - ``tb/lva_tb.sv``
     - 996
     - ``cfg_write_register(AddrHysteresis, ~strip_value(1, FieldHysteresis) & 16'h0FFF);``
     - ``... & 16'h3FFF);``
     - The write that the configuration reset must undo also sets a mode
       other than the reset mode 0, so the run checks that the reset
       restores ``LAYER_MODE``.
   * - ``tb/lva_tb.sv``
     - 1047
     - ``cfg_expect(AddrHysteresis, 16'h0FFF, "HYSTERESIS unused bits");``
     - ``cfg_expect(AddrHysteresis, 16'h3FFF, "HYSTERESIS unused bits");``
     - Bits 13:12 are used, bits 15:14 stay unused.
   * - ``tb/lva_tb.sv``
     - 1099-1100
     - ``cfg_write_register(AddrHysteresis, 16'h0321);`` and
       ``cfg_expect(AddrHysteresis, 16'h0321, ...);``
     - ``16'h3321`` in both
     - The register written during the core reset includes both mode bits,
       which must read back during the reset.
   * - ``tb/lva_tb.sv``
     - 1110
     - ``cfg_expect(AddrHysteresis, 16'h0321, "first cycle after the core reset");``
     - ``cfg_expect(AddrHysteresis, 16'h3321, ...);``
     - As lines 1099-1100: the mode bits are kept across the core reset and
       read in the first ``cfg_clk`` cycle after it.
   * - ``tb/lva_tb.sv``
     - 1164
     - (none)
     - ``void'($value$plusargs("then_cases=%s", case_root));``
     - Chained cases can come from another folder (``tests/mode_cases``)
       than the run's first case.
   * - ``tb/lva_tb.sv``
     - 1176-1189
     - (none)
     - ``+then_reset_core=FIRST,SECOND``: after the chain, ``run_reset_core``
       with these two cases, started from a core reset
     - Runs the core reset in mid-case of the reset pair
       (``reset_mode_first``, ``reset_mode_second``), in which a mode is
       written during the core reset, inside an existing run.
   * - ``tb/lva_xcheck_tb.sv``
     - 112-116
     - (none)
     - comment and ``logic [15:0] strip_hysteresis [0:StripCount - 1] =
       '{16'h0010, 16'h0010, 16'h1010};``
     - Strip 2 runs in layer mode 1, so that its records carry ``F'``. A
       front taken from an unwritten map entry then shows as an unknown
       ``out_layer`` directly. Strips 0 and 1 keep mode 0.
   * - ``tb/lva_xcheck_tb.sv``
     - 234
     - ``cfg_write_register(4'h1, 16'h0010);``
     - ``cfg_write_register(4'h1, strip_hysteresis[strip]);``
     - As lines 112-116.
   * - ``tb/handshake_tb.sv``
     - 14-16
     - ``localparam logic [42:0] ResetSet = {12'h010, ...};``,
       ``FirstSet = {12'h6C9, ...};``, ``SecondSet = ~FirstSet;``
     - ``[44:0]``, with ``2'd0`` and ``2'd2`` as bits 44:43 of ``ResetSet`` and
       ``FirstSet`` (``SecondSet`` then has mode 1)
     - The register copy grows from 43 to 45 bits, ``LAYER_MODE`` in bits
       44:43. Both mode bits change between the two sets.
   * - ``tb/handshake_tb.sv``
     - 92
     - (none)
     - ``wire  [1:0]  copy_layer_mode;``
     - The copy's mode bits, from the register port's new output.
   * - ``tb/handshake_tb.sv``
     - 127
     - (none)
     - ``.copy_layer_mode  (copy_layer_mode),``
     - As line 92.
   * - ``tb/handshake_tb.sv``
     - 169
     - ``logic [42:0] written_set = ResetSet;``
     - ``logic [44:0] written_set = ResetSet;``
     - Copy width 45.
   * - ``tb/handshake_tb.sv``
     - 187-188
     - ``task automatic write_set(input logic [42:0] set);`` and
       ``cfg_write_register(4'h1, 16'(set[42:31]));``
     - ``[44:0]`` and ``16'(set[44:31])``
     - Copy width 45. The mode is written with the hysteresis at 0x1.
   * - ``tb/handshake_tb.sv``
     - 264-265
     - ``logic [42:0] value;`` and ``value = {copy_hysteresis, copy_penalty,
       copy_strip_x, copy_block_rows};``
     - ``logic [44:0] value;`` and ``value = {copy_layer_mode,
       copy_hysteresis, copy_penalty, copy_strip_x, copy_block_rows};``
     - Copy width 45. The copy checks (copy-set, copy-mix) now compare the
       mode bits too.
   * - ``tb/scan_shift_tb.sv``
     - (none)
     - (none)
     - (none)
     - Unchanged. The chain lengths come from the trace of the netlist
       (``scripts/scan_chains.py`` writes them as ``+chain_length_N``
       plusargs for ``make scan-shift``), so the 12 flip-flops that release
       1.3.1 stitches into the chains change the lengths without a change
       of the bench.
