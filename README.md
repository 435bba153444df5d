# Sidneyia-LVA

Sidneyia-LVA is the layered vector assigner of a 1080p, 120 Hz frame-rate
converter. It splits the block vectors around every edge-band block into a
foreground and a background layer, matches each layer bidirectionally on the
previous and next frames, orders the layers by occlusion, and gives every
pixel of the block the vector of its layer, one pixel per cycle at 120 MHz.
It is one flat block, `lva`, in IHP SG13G2 with eight SRAM macros, delivered
to the chip integrator as GDS, LEF, slow and fast Liberty, netlist, SPEF and
SDC.

![Routed layout of run 081, release 1.3.1](doc/layout.png)

The function, arithmetic, memories, clocks and floorplan are specified in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan with the
runs that cover it in [doc/design_review.rst](doc/design_review.rst), and
what the chip integrator needs in [doc/integration.rst](doc/integration.rst).

## Release 1.3.1

Version 1.3.1 adds `LAYER_MODE`, bits 13:12 of `HYSTERESIS`, which selects
the layer that each east record carries: 0 the assigned layer as in 1.3, 1
the layer in front, 2 the foreground and 3 the background, each with that
layer's vector. The assignment, the depth-order state, the SRAM accesses and
the timing of the records are those of mode 0 in every mode (specification,
section Assigner and the depth-order loop, subsection Layer mode in metal;
[doc/interface.rst](doc/interface.rst), section Registers). The change was
specified first, reviewed before its RTL (DR-42 to DR-57 in
[doc/design_review.rst](doc/design_review.rst); DR-42, the one serious item,
found that the text named no register for the read-back of bits 13:12, which
the 1.3 netlist has with its input tied low), modelled (the model writes the
66 locked case files unchanged in mode 0, and 16 new cases in
`tests/mode_cases/`), and tested on the RTL with the four released
testbenches changed only where the new field needs it.

It is built in metal alone on the base layers of release 1.3: `make base`
rebuilds the 1.3 base from its commit and holds it to a committed digest of
release run 070's DEF and GDS, and the patch `flow/eco/layer_mode.eco`,
written by `scripts/eco_layer_mode.py`, connects 32 spare cells in seven
clusters: 12 flip-flops for the register file, the copy, the strip queue's
two entries and the assigner, each on a leaf of its group's gated clock, on
its group's reset and stitched into a scan chain, and the selects around
them. No cell is added, removed, resized or moved, and only the 109 nets that
the patch names or leaves are rerouted, on Metal1 to Metal5 and Via1 to
Via4 (`make eco-extent`). ![Changed nets over the base](doc/eco_layer_mode.png)

Run 081 (`make signoff SIGNOFF_FLAGS=--record` from an empty build folder
at commit 4811572, [record](runs/081-signoff-1.3.1.rst), report lines in
[runs/reports/081-signoff.txt](runs/reports/081-signoff.txt)) gave SIGNOFF
PASS with 30 checks passed, and release run 082 from a clean checkout of
ea11f07 (tag `v1.3.1`) gave SIGNOFF PASS under the release bars
([record](runs/082-release-1.3.1.rst)): the final netlist is proved equal to
the resynthesised 1.3.1 RTL, and the frozen check finds ports, pins, pin order,
outline, placement, base layers and the layers above Metal5 unchanged
against the rebuilt base. The new path from the loop's result through the
mode selection into the east queue is the block's worst at +0.493 ns; the
depth-order loop keeps +5.71 ns; power on the workload is 47.22 mW.

## Release 1.3

Version 1.3 carries spare cells in its base layers and a metal-only ECO
path that has been tried on them, so that a fault found after the base
layers are made can be fixed in the metal layers alone. The function, the
die and the power goal of 1.2 stay. The layout holds 50 clusters of spare
cells on a grid over the logic band, 750 spare cells and 350 tie cells
with 18,870 um2 of area, and every register of the control units lies
within 150 um of a cluster (specification, section Spare cells and
metal-only changes). A stage after global placement places them and holds
them through every later stage, and `make spare-check` holds the layout to
the plan. `make metal-eco` applies a patch file of spare connections to
the released routed database in a build folder of its own, and
`signoff/lva-eco.toml` (retired in 1.3.1, whose `signoff/lva.toml` does this) signed such a change off against the release with a
frozen table (ports, pins, pin order, outline, placement, base layers and
logic). A function-neutral rehearsal, a spare buffer put between two
registers of the clusterer, passed its whole sign-off run with that
configuration (run 067).

A review of 1.2 found that the floorplan check held the starting
utilization to 53% within the fixed outline, and that 1.2 had kept hold
selects made redundant by its clock gates partly to stay inside that
window (DR-41). The window now applies only where `scripts/outline.py`
derives an outline, and the check reports the utilization. Without those
selects a routed trial drew 0.17 mW more on the workload and 0.16 mW more
idle, within the 0.4 mW that a trial resolves, so 1.3 keeps the smaller
netlist, 593 cells less ([run 065](runs/065-hold-select-trial.rst)).

Run 066 (`make signoff SIGNOFF_FLAGS=--record` from an empty build folder
at commit 8352e31) gave SIGNOFF PASS with 29 checks passed, and the
project's own checks passed ([record](runs/066-signoff-1.3.rst), report
lines in [runs/reports/066-signoff.txt](runs/reports/066-signoff.txt)). It
draws 47.21 mW on the workload and 3.91 mW idle; the clock tree has 122
buffers and 0.84 mW more than in 1.2, which the record discusses. The
rehearsal of the metal-only ECO on that base is run 067
([record](runs/067-eco-rehearsal.rst)). Release 1.3 is commit ba811b6,
tagged `v1.3`: from a clean checkout of it with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS under the release
bars, with 30 checks passed and nothing open, the recorded figures of run
066 found again, and the project's own checks passed ([run
070](runs/070-release-1.3.rst), report lines in
[runs/reports/070-release.txt](runs/reports/070-release.txt)).

## Release 1.2

Version 1.2 cuts the block's power on the alternating-layer workload from
59.09 to 46.62 mW, under the goal of 50.0 mW, and its idle power from 23.20
to 3.67 mW, in the same die and without changing the function. Release 1.1
clocked about 2,300 flip-flops in every cycle although they held, and its
pipeline stages moved with the pipeline's enable also without a pixel
([run 043](runs/043-power-by-unit.rst) gives the power by class, unit and
register group, the rise from 1.0 by cause and the estimate of each
change). In 1.2 every register group of the read scheduler, the line buffer
and its luma writers, the clusterer, the matcher's pipeline, the assigner,
the east queue, the occlusion unit, the register port and the strip queue
is clocked through a gate that opens only when the group loads a value that
is used: 205 gates, 7,573 of 7,666 flip-flops behind one, 69.8% of the
register clock cycles stopped. Ports, SRAM accesses and every cycle of the
processing order are those of 1.1. The changes were specified first
(specification, section Power), reviewed before their RTL (DR-25 to DR-40
in [doc/design_review.rst](doc/design_review.rst)), and each was built and
measured alone in a routed trial ([runs 044 to
049](runs/044-clock-gating-trials.rst)). The flow pads the clusterer's
edge-flag rows, whose wires crowded Metal2 once all the gates were in (runs
050 to 052). Tests in a survivor testbench and proofs on their units
answer the mutants that survived the locked bench (runs 053, 056).

Run 053 (`make signoff SIGNOFF_FLAGS=--record` from an empty build folder
at commit 3dd41ba) gave SIGNOFF PASS with 29 checks passed, and the
project's own checks passed ([record](runs/053-signoff-1.2.rst), report
lines in [runs/reports/053-signoff.txt](runs/reports/053-signoff.txt)).
Release 1.2 is commit 0f6330d, tagged `v1.2`: from a clean checkout of it
with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS under the release bars, with 30 checks passed and nothing
open, the recorded figures of run 053 found again, and the project's own
checks passed ([run 054](runs/054-release-1.2.rst), report lines in
[runs/reports/054-release.txt](runs/reports/054-release.txt)).

## Release 1.1

Version 1.1 recovers the area that release 1.0 spent over the planned size
of about 31,000 cells, without changing the function. The window arrays turn
their band rows as the block advances, so every tap is a fixed register,
the matcher has one pipeline stage less, and the read scheduler, the
clusterer, the occlusion unit, the assigner, the SAD trees and the luma
writers build once what they built for each use
([run 033](runs/033-area-recovery.rst)). The RTL was frozen again at commit
86c08a8 and the outline re-derived from its netlist at 53% starting
utilization: the die is 7% smaller. The east port's output registers now
stand at their pins and drive them through sized buffers
([run 032](runs/032-east-port-drivers.rst)). The specification's changed
sections were reviewed twice (DR-12 to DR-24 in
[doc/design_review.rst](doc/design_review.rst)), and a unit testbench of the
matcher covers the band moves that the locked bench never makes.

Run 035 (`make signoff SIGNOFF_FLAGS=--record` from an empty build folder)
gave SIGNOFF PASS with 29 checks passed, and the project's own checks
passed. Release 1.1 is commit ff1eeb1, tagged `v1.1`: from a clean
checkout of it with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS under the release bars, with 30
checks passed and nothing open, and the project's own checks passed
([run 036](runs/036-release-1.1.rst), report lines in
[runs/reports/036-release.txt](runs/reports/036-release.txt)). At a release
the command leaves out the kit's extra DRC rules for a block of this size;
they passed in run 035 on the same final layout.

Release 1.0 is commit 4e16f81, tagged `v1.0` (run 027).

## Targets and results

The figures of 1.3.1 come from run 081, `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder at commit 4811572 (record
[runs/081-signoff-1.3.1.rst](runs/081-signoff-1.3.1.rst)); those of 1.3
from run 066, `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder at commit 8352e31 (record
[runs/066-signoff-1.3.rst](runs/066-signoff-1.3.rst)); those of 1.2 from
run 053 at commit 3dd41ba ([runs/053-signoff-1.2.rst](runs/053-signoff-1.2.rst)); those of 1.1 from
run 035 at commit df84134 ([runs/035-signoff-1.1.rst](runs/035-signoff-1.1.rst))
and run 043 (idle and by class); those of 1.0 from runs 023, 027 and 043.
Idle power comes from the project's own script (`make idle-power`), the
other power figures from the sign-off. Rows marked "flow" are the layout
flow's own reports of the same build.

| figure | release 1.0 (runs 023, 027, 043) | release 1.1 (runs 035, 043) | release 1.2 (run 053) | release 1.3 (run 066) | release 1.3.1 (run 081) |
|---|---|---|---|---|---|
| synthesized cells at W = 3 (limit 34,100) | 40,595 | 33,387 | 31,813 | 31,220 | 31,338 (the resynthesised 1.3.1 RTL; the layout keeps 1.3's cells) |
| registers | 8,359 | 7,694 | 7,666 | 7,666 | 7,678 (12 spare flip-flops) |
| standard cell area, routed | 920,700 um2 | 818,050 um2 | 811,293 um2 | 830,897 um2, of it 18,870 um2 of spare and tie cells | 830,897 um2, unchanged |
| die | 2112.32 x 1320.32 um, 2,788,938 um2 | 2038.40 x 1274.96 um, 2,598,878 um2 | 2038.40 x 1274.96 um, 2,598,878 um2 | 2038.40 x 1274.96 um, 2,598,878 um2 | unchanged |
| core | 2072.16 x 1277.64 um, 2,647,475 um2 | 1998.24 x 1232.28 um, 2,462,391 um2 | 1998.24 x 1232.28 um, 2,462,391 um2 | 1998.24 x 1232.28 um, 2,462,391 um2 | unchanged |
| starting utilization | 53.10% | 53.09% | 52.60% | 52.38% | unchanged (1.3's placement) |
| worst setup slack, slow corner, both modes | +0.852 ns | +0.834 ns | +0.689 ns | +0.632 ns | +0.493 ns (the new layer selection into the east queue's head) |
| worst hold slack, fast corner | +0.129 ns | +0.132 ns | +0.130 ns | +0.132 ns | +0.132 ns |
| power on the workload (limit 50.0 mW) | 57.08 mW | 59.09 mW | 46.62 mW | 47.21 mW | 47.22 mW (mode 0) |
| of it clock tree, flip-flops, logic, SRAMs | 10.14, 27.76, 6.98, 12.20 mW | 10.99, 29.73, 6.16, 12.21 mW | 7.28, 20.88, 6.26, 12.21 mW | 8.12, 20.75, 6.11, 12.22 mW | 8.13, 20.75, 6.12, 12.22 mW |
| of it internal, switching, leakage | 45.47, 11.59, 0.013 mW | 47.43, 11.64, 0.012 mW | 36.67, 9.93, 0.012 mW | 37.56, 9.64, 0.012 mW | 37.56, 9.65, 0.012 mW |
| idle power, clock running (own script) | 30.98 mW | 23.20 mW | 3.67 mW | 3.91 mW, of it 0.2 uW in the spare cells | 3.91 mW, of it 0.2 uW in the spare cells |
| register clock cycles stopped by gates | | 42.7% | 69.8% | 69.8% | 69.8% (the 12 used spare flip-flops, all behind gates, counted with the spares) |
| signal wire length | 2,581.8 mm | 2,202.0 mm | 2,342.7 mm | 2,186.8 mm | 2,196.0 mm (+9.2 mm of new and rerouted wire) |
| hold buffers of the ECO on the routed database | 199 | 98 | 171 | 113 | 113, as 1.3 (no cell added) |
| placed utilization, spare cells included | | | | 54.74% (0.77 points of spares) | 54.74%, unchanged |
| spare clusters | none | none | none | 50, on a 10 x 5 grid, 3 rows by about 37 um each | unchanged; 7 clusters touched |
| spare cells by type | | | | 150 `sdfrbpq_1`, 50 `slgcp_1`, 100 `a22oi_1`, 100 `inv_1`, 50 each of `o21ai_1`, `a21oi_1`, `nand2_1`, `nor2_1`, `xor2_1`, `buf_1`, `mux2_1`; ties: 50 `tiehi`, 300 `tielo` | 32 used (12 `sdfrbpq_1`, 5 `a22oi_1`, 4 `buf_1`, 3 each of `inv_1` and `mux2_1`, 2 each of `a21oi_1` and `nor2_1`, 1 `nand2_1`), 718 left |
| spare and tie cell area | | | | 18,870 um2, 2.32% of the other standard cells | unchanged |
| farthest control-unit register from a cluster | | | | 137.0 um (limit 150) | unchanged; the farthest used spare 327 um from the logic that it joins (the strip entry select, from `address_strip`) and 603 um from any pin that it joins (that select's inverter to `layer_mode_3`) |

| target | specification | measured, release 1.3.1 (run 081) | status |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 5% OCV, 0.25 ns setup uncertainty | 8.333 ns | worst setup slack +0.493 ns, in both modes at all three corners, on the new path from the loop's result through the layer selection into the east queue's head (1.3: +0.632 ns on `out_ready`) | met |
| hold at the fast corner, 50 ps uncertainty | no negative slack | worst hold slack +0.132 ns, as in 1.3; the new paths keep at least +0.153 ns | met |
| configuration clock | 50 MHz, asynchronous | 20 ns, crossings by four-phase handshake, crossings check passed | met |
| port budgets | luma in 45%, vectors 40%, east port 65%, register port 50% of `cfg_clk` | sdc, constrained and slack checks passed; east outputs leave with at most 0.085 ns transition and keep 1.788 ns (flow, `make port-report` on the layout of run 081, run 085, [excerpt](runs/reports/085-ports.txt)); `ref_prev_ready` leaves with 0.726 ns transition, within the limits, and keeps 2.623 ns | met |
| depth-order loop | one cycle, positive slack, no exception | +5.71 ns routed at the slow corner, no exception in either mode (1.3: +5.71 ns; flow, `make loop-report` on the ECO, [excerpt](runs/reports/loop-timing.txt)) | met |
| throughput on alternating layers | one edge-band pixel per cycle | 1000 pixels per 1000 cycles, 0 stall cycles, in every layer mode, bit-exact on the RTL and the final netlist; 84.1% of pixels change layer from the one above | met |
| power on the workload | at most 50.0 mW (goal of release 1.2) | 47.22 mW at the typical corner with parasitics, in mode 0; idle 3.91 mW (own script), of it 0.2 uW in the spare cells | met |
| modes | functional, and scan shift at 25 MHz | both timed at slow, typical and fast | met |
| full scan and clock gating | every flop a scan flop | 8 chains: on `clk` 1,076 to 1,083 flops (chains 4 and 5 grew by 6 and 2), on `cfg_clk` 133 (grew by 4), all shifting on the final netlist; the 12 new flip-flops stitched into them, 138 unused spare flip-flops outside; 205 clock gates, open in scan shift | met |
| outline | 1.6 to 1, 53% starting utilization where the outline is derived, 1.1's die | die and core fixed at 2038.40 x 1274.96 um and 1998.24 x 1232.28 um (goal met); 52.38% measured in the fixed core and reported | met |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, supply pins on TopMetal1, nothing on TopMetal2 | met |
| static IR drop | 3% per rail | 0.0242% on `VDD` and 0.0272% on `VSS`, fed only where TopMetal2 straps at 200 um cross the TopMetal1 stripes | met |
| DRC, LVS, antennas | clean | 0 markers with the kit's rules (862 rules, main and extra), LVS clean, no antenna violation; density rules not run (no fill, see below) | met |
| size | about 31,000 cells, synthesized count within 10% (34,100) | 31,338 cells at W = 3 for the resynthesised 1.3.1 RTL; the layout keeps 1.3's 31,220 and uses 32 spares | met |
| macros | eight SRAMs, 577,296 um2 | eight placed, 577,296 um2 | met |
| coverage | 90% of lines and branches | 98.9% and 97.5% | met |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 90% (18 of 20); 90.0% and 85.0% (27 of 30, 17 of 20) by the bench alone | met |
| hand-off views | GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC | all seven built by `make views`, read back without a mismatch (`make views-check`) | met |
| spare cells | at least 1% of the standard-cell area, a cluster within 150 um of every control-unit register, the listed kinds | 2.32%, farthest register 137.0 um, 13 kinds in 50 clusters; 32 used by 1.3.1, 718 left (`make spare-check SPARE_PATCH=flow/eco/layer_mode.eco`) | met |
| metal-only ECO | a scripted stage, signed off against the release | `LAYER_MODE` in Metal1 to Metal5 and Via1 to Via4 alone on the rebuilt 1.3 base: frozen ports, pins, pin order, outline, placement, base layers and the layers above Metal5 unchanged, cells added, removed, resized and moved 0, 109 nets rerouted, no other net changed (`make eco-extent`), final netlist proved equal to the resynthesised RTL (run 081) | met |
| layer mode (release 1.3.1) | `LAYER_MODE` in `HYSTERESIS` bits 13:12, built from the 1.3 spares | the 66 locked cases unchanged and passing in mode 0, the 16 cases of modes 1 to 3, mode changes and a mode written during a core reset bit-exact on the RTL and the final netlist (sign-off bench and netlist simulation) | met |
| equivalence of the ECO | final netlist against the resynthesised 1.3.1 RTL | proved by the sign-off (7,678 registers, 57 outputs) and by the equivalence checker on its own (`make equiv-place` on the final netlist) | met |

## Status

The block is **signed off as 1.3.1**: the whole run 081 gives SIGNOFF PASS
against the locked limits with all 30 checks passed and 4 not applicable
(rebuilt views, hardened blocks, listed faults, earlier recorded figures),
and the project's own checks in `make signoff` passed. Release 1.3.1 is
commit ea11f07, tagged `v1.3.1`: from a clean checkout of it with an empty
build folder, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS
under the release bars with 31 checks passed and nothing open, the 22
recorded figures of run 081 found again, the project's own checks passed,
and the same ECO layout as run 081 ([run 082](runs/082-release-1.3.1.rst),
report lines in [runs/reports/082-release.txt](runs/reports/082-release.txt)).
Release 1.3 (tag `v1.3`, commit ba811b6) is the base of 1.3.1 and still
builds from its commit: `make base` rebuilds it and its DEF and GDS match
those of its release run 070 (runs 078 and 081). Releases 1.2 (tag `v1.2`),
1.1 (tag `v1.1`) and 1.0 (tag `v1.0`) are the earlier signed-off releases.
Nothing is listed in [tb/pending](tb/pending).

The review of the layer mode (DR-42 to DR-57) found one serious item, DR-42:
the text named no register for the read-back of `HYSTERESIS` bits 13:12.
The 1.3 netlist has them, with their input tied low, and the patch gives
them their select; `+test=regport` reads the field back on the RTL and the
final netlist.

Open against the requirements:

- Density. The block carries no fill, and fill and the kit's density rules
  belong to the chip, so the density rules were not run. The block's layer
  densities as drawn, and what the chip's fill must make up over it, are in
  [doc/integration.rst](doc/integration.rst).

Weaknesses that remain are listed with the runs that found them. Of release
1.3.1: the new path through the layer selection into the east queue keeps
+0.493 ns where 1.3's path from the loop's result kept more than 2 ns, since
spare cells of drive strength 1 and two repeaters carry it about 550 um; the
register port's clusters c5_r0 and c6_r0 have no spare flip-flop left; the
chains of `clk` are no longer balanced (1,076 to 1,083 flops); the router
moved wires of other nets at two `inv_1` spares, which the patch therefore
avoids, and holding other nets does not stop that, so a later patch must be
checked by `make eco-extent`; an `o21ai_1` used as an inverter made the
hand-off view's setup arc of `cfg_wdata[12]` 25 ps optimistic (run 079), so
the script does not use it, and `cfg_wdata[13]`'s arc still differs by
12.4 ps (limit 20); the locked bench chains the mode cases onto four of
the twelve runs of `design.json`, where a failing case hides the later cases
of its chain, so each case also runs alone in an extra bench of release 1.4;
the copy window bench of release 1.4 (DR-54) writes only the mode bits, so a
copy that joined an old hysteresis to a new mode would not be seen; the spare check accepts emptied tie nets in any cluster that the
patch touches, without the base at hand; the base's reproduction is shown at
8 threads only. Of release 1.3: the
clock tree of 1.3 has 122 buffers more than that of 1.2 and draws 0.84 mW
more on the workload, and what the spare clusters, the blockage of the pin
gap and the placer's spread each add is not separated (run 066); the ready
output `ref_prev_ready` leaves with 0.726 ns of transition, within the
limits, because only the east outputs' drivers are sized by arrival (run
066); the rehearsal patch names registers of the 1.3 RTL, so a change of
the RTL may need its net picked again; the frozen check of the ECO
configuration takes the base as DEF, since the sign-off command cannot read
the layout tool's database; glitch power is left out of every figure
(zero-delay activity), and no run shows how the removed hold selects change
the glitches of the logic in front of the gated registers (runs 053, 065);
the window arrays' band rows, about 15 mW on the workload, are the largest
consumer after the SRAMs and were not changed (run 043); a single routed
trial is good to about 0.4 mW (runs 044 to 049); two lost-reset mutants
survive the sign-off's own proof in run 066 (four of that kind over the
draws seen), and are shown to change no output only by the project's
proofs on their units, which start from zeros (run 056); the locked bench
never makes a late band move, which only the matcher's unit testbench
covers (DR-16); the clusterer's `strip_seen` term cannot be shown by any
test, the sign-off bench reads unwritten SRAM as 0, the RTL's immediate
assertions are not held off by reset, and the handshake testbench has zero
delay ([doc/design_review.rst](doc/design_review.rst),
[runs/008](runs/008-depth-map-runs.rst)); the static drop is fed from ideal
supplies and current density is not judged ([run
022](runs/022-ir-drop-feed.rst)).

## Building and checking

The synthesis, layout, simulation and equivalence tools are named in
[tools/README.rst](tools/README.rst), with their versions and the step that
each one runs. OpenROAD, KLayout and Python with the `klayout` module are
used beside them, and the sign-off command `signoff` is also needed.
Everything is built into `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: model check; the sign-off command's bench, coverage and mutant checks; synthesis and placement with the placement gate; the floorplan and scan check; the spare cell check of the placed design; equivalence of the placed netlist; the four-state check; the register port's handshake testbench; the matcher's unit testbench; the survivor testbench; the early sign-off of the placed design |
| `make synth place` | synthesis, starting utilization in the fixed outline, and placement, with the placed DEF, the timing report and the picture |
| `make cts grt route eco gds views image` | clock tree, global and detailed routing, the hold ECO on the routed database, GDS with extraction and the routed timing report, hand-off views in `build/flow/handoff/`, layout picture |
| `make signoff` | release 1.3.1 from an empty build folder: synthesis of the 1.3.1 RTL (the reference of the equivalence check), the 1.3 base rebuilt or kept by its digest, the patch held to its script and applied in metal, the pictures, the sign-off command and the project's own checks on the ECO in `build/eco` |
| `make check-floorplan spare-check equiv-place xcheck handshake-check matcher-check scan-shift model-check` | the project's own checks, one by one (`spare-check` takes `SPARE_DEF`, the final DEF unless given) |
| `make mode-cases copy-window` | each mode case in a run of its own, and the layer mode written around each strip's copy window, on the RTL and on a netlist (`MODE_NETLIST`, `COPY_WINDOW_NETLIST`, the final netlist unless given), with each run's verdict |
| `make survivor-bench survivor-check survivor-proof` | the testbench for the mutants that survived the locked bench, on the RTL and on a copy with each change; the proofs that the others change no output of their unit |
| `make loop-report port-report views-check workload density` | the depth-order loop report, the driver, transition and slack of every output port against the 0.15 ns transition bar, the read-back of the views, the alternating-layer workload on the RTL and the final netlist, the layer densities of the GDS |
| `make power-report idle-power workload-power` | the power by class, unit and register group from the sign-off's power run, with the gating share and the registers with no gate; the idle power and the workload's power of the final netlist by the project's own script |
| `make base base-check eco-extent` | the release 1.3 base rebuilt from the sources of its commit in `build/base/src`, kept when its DEF and GDS already match the committed digest; the digest check alone; the extent of an ECO against its base and patch (`ECO_PATCH`) |
| `make base-views views-compare` | the 1.3 base's own hand-off views, written in its tree, with its digest checked again; release 1.4's views against them, arc by arc, pin by pin and layer by layer, in `build/views-compare/report.txt` (fails on an unreadable view, a pin in one release only, or a pin shape or layer that differs) |
| `make eco-patch eco-patch-check` | the layer mode patch written by its script from the rebuilt base; the committed patch held to the script's output |
| `make metal-eco ECO_PATCH=flow/eco/layer_mode.eco` | a metal-only change from spare cells on the rebuilt release base (`make base`), in `build/eco`, with GDS, extraction, timing against the base, views, and the extent check; `signoff run signoff/lva.toml` signs release 1.3.1 off against the base |
| `make eco-rehearsal` | the function-neutral patch `flow/eco/rehearsal-1.4.eco` through the ECO stage on the routed layout of `build/flow` (`ECO_BASE_DIR`), in `build/eco-rehearsal`, with the extent check and the spare check |
| `make eco-image` | the changed nets of a patch over the base, whole die and zoomed (`doc/eco_layer_mode.png`, committed) |
| `make width-count WIDTH=5`, `make unit-counts` | synthesis counts at another width, and by unit |
| `make unit-image power-sources` | the picture of the placed design by unit, and the feed points of the static drop (both committed) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lva.sv` is the top |
| `tb/` | testbench, four-state check, register port handshake testbench and scan shift testbench (locked from 1.0 to 1.3, changed for the layer mode in 1.3.1), the matcher's unit testbench, the survivor testbench (window last lines, a strip past 32 block rows, a core reset with a descriptor held), the copy window testbench of the layer mode, and the open items |
| `formal/` | harness of the occlusion unit and the assigner, the models of the depth-order map and the vector pair memory over one shared SRAM model, and the clock gate cell, for the proofs of unobservable mutants |
| `model/` | reference model and the generator of `tests/cases/` and `tests/mode_cases/` |
| `tests/cases/` | generated test cases, checked against their generator in CI |
| `tests/mode_cases/` | generated cases of `LAYER_MODE` (release 1.3.1), checked against their generator in CI |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, pins, scan, spare cells, clock tree, gates, the metal-only ECO stage and its patches (`flow/eco/`), and reports |
| `scripts/` | floorplan, spare cell, scan chain, views, layer-change, density and feed-point scripts, the ECO summary, the mutant copies of the RTL and their proofs |
| `signoff/` | sign-off configuration of release 1.3.1, the block's modes, macros and crossings, the feed points, and the locked limits |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
