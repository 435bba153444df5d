Run 079: first whole sign-off of release 1.3.1, views check failed
===================================================================

``make signoff SIGNOFF_FLAGS=--record``, started at commit 9e8680d. The
commits made while it ran changed documents, the retired rehearsal
configuration and the Makefile's picture target only; no input of the run
changed. The build folder was empty but for the release 1.3 base of run
078, which ``make base`` kept after its digest check passed. The target
synthesised the 1.3.1 RTL (31,338 cells by the sign-off's count), held the
committed patch to its script (``make eco-patch-check``), applied it with
``make metal-eco`` (extent check passed: 42,112 unnamed nets, 126,942
components, 185 pins and both special nets unchanged, the 110 named nets'
changed paths on Metal1 to Metal5 and Via1 to Via4), and ran the sign-off
command and the own checks on the ECO in ``build/eco``. Total 79 min.

The sign-off command gave SIGNOFF PASS with 30 checks passed and 4 not
applicable (rebuilt views, hardened blocks, listed faults, recorded figures
written), in 60 min, most of it the DRC deck with the extra rules (862
rules, 0 markers). Report lines are in ``runs/reports/079-signoff.txt``. In
brief: frozen 0 changes in every item (cells added, removed, resized and
moved 0, nets rerouted 110); equiv proved all 7,678 registers' next states,
clocks and resets and all 57 outputs equal to the resynthesised 1.3.1
netlist; rtl passed; crossings passed with the spare holding bits under the
copy's qualified crossing; setup +0.485 ns and hold +0.132 ns in both modes
at every corner; power 47.22 mW; static drop 0.027%; LVS clean; coverage
98.9% of lines and 97.5% of branches; mutants 93.3% and 90.0% (90.0% and
85.0% by the bench alone).

The own checks passed up to the views read-back: the spare check with the
patch, the equivalence checker on the final netlist (equivalent), scan
shift through the eight chains at their new lengths (1,083, 1,079 and 133
on chains 4, 5 and 7), the four-state check, the handshake, matcher and
survivor testbenches, the nine survivor proofs and seven controls, the
model check, and the loop report (+5.708 ns). ``make views-check`` then
failed::

    FAIL setup cfg_*: worst cfg_addr[1] rise to cfg_clk, view 2.312 ns, block 2.310 ns, difference +1.1 ps;
         largest of 40 arcs 25.3 ps (cfg_wdata[12] rise), limit 20 ps

and the checks after it (workload, density, idle power, power report) did
not run. The slow view's setup arc of ``cfg_wdata[12]`` read 0.0825 ns where
the block's own timing gives 0.1079 ns: the view is 25 ps optimistic on the
new input. Its path runs from the pin through a spare buf_1, the write
select's a22oi_1 and an o21ai_1 used as inverter (A1 on the tie high) into
the new register. ``cfg_wdata[13]``, whose path takes an a21oi_1 as
inverter, differed by 11.6 ps. The patch was changed (cbb7859): a nand2_1
with B on the tie high stands in for the o21ai_1, and the mux2_1 of cluster
c6_r0 reads back bit 13 in place of the nand2_1 and xor2_1. A trial of that
patch on the same base gave a largest difference of 12.4 ps
(``cfg_wdata[13]``, VIEWS PASS), the extent check passed and setup was
+0.492 ns. The whole sign-off was run again as run 081.

The new paths of this run's layout, through each spare pin, are in
``runs/reports/079/new-paths.txt``: E's path from ``loop_register[0]``
into the east queue's head keeps +0.484 ns and is the worst of the block;
``layer_mode_3`` into the head +1.652 ns; the strip entries into
``layer_mode_3`` +6.0 ns; the register port's new paths at least +7.26 ns.
Hold on the new paths is at least +0.153 ns (the written mode bit into its
register) at the fast corner.
