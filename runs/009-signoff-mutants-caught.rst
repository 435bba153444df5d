Run 009: whole sign-off after the register port fix
===================================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
4c058d1 took 24 minutes. 28 checks passed. The only failure was the pending
row of the mutant check, which no longer had anything to hold open:

::

   FAIL  mutants      2 of 3 items passed, 274 s
           fail pending/all: nothing fails under the pending row lva:mutants:all: remove the row
           note: survivor 1 (all): rtl/read_scheduler.sv:192: u_linebuf.u_scheduler.held_row is never reset
           note: survivor 3 (all): rtl/occlusion.sv:123: u_occlusion.g_context[3].background is never reset
           note: survivor 16 (all): rtl/sram_256x16.sv:15: u_occlusion.u_depth_map.write stuck at 0 in '~write', in the logic of u_occlusion.u_depth_map.read_data
   SIGNOFF FAIL lva (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The general draw caught 27 of 30 (26 needed) and the control draw 20 of 20.
Three of run 004's five survivors were now proved to change no output
(``intake_col`` at a strip take, the request synchronizer's first stage
without reset, and a constant bit in the last-word compare) and were
redrawn. The mutant of the line buffer's SRAM enable was set aside as one
that changes only a RAM's idle pins. The three that remain are the two
registers written before every read and the depth-order map's read enable
during writes, whose read data is never used. The pending row was removed.

============================= ================ ================
figure                        run 004          run 009
============================= ================ ================
setup slack, slow corner      +0.832 ns        +0.861 ns
hold slack, fast corner       +0.020 ns        +0.015 ns
synthesized cells             40,556           40,595
cell area                     915,261 um2      907,300 um2
power on the workload         57.3 mW          57.0 mW
mutants, general draw         25 of 30         27 of 30
============================= ================ ================

The worst hold paths at the fast corner are the inputs of SRAM
``u_ref_next_1`` (address bit 0, +0.0146 ns, and data bit 29, +0.0177 ns).
The flow's own report of the same layout read +0.046 ns there. The project's
own checks after the sign-off command did not run, since the make target
stops when the command fails.
