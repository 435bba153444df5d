# Sidneyia-LVA

Sidneyia-LVA is the layered vector assigner of a 1080p frame-rate converter
for 120 Hz and 144 Hz panels. It splits the block vectors around every
edge-band block into a foreground and a background layer, matches each layer
bidirectionally on the previous and next frames, orders the layers by
occlusion, and gives every pixel of the block the vector of its layer, one
pixel per cycle, at 144 MHz or at 120 MHz on the same layout.
It is one flat block, `lva`, in IHP SG13G2 with eight SRAM macros, delivered
to the chip integrator as GDS, LEF, slow and fast Liberty, netlist, SPEF and
an SDC for each speed grade.

![Routed layout of run 129, release 1.6, with the spare clusters marked](doc/layout.png)

The function, arithmetic, memories, clocks and floorplan are specified in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan with the
runs that cover it in [doc/design_review.rst](doc/design_review.rst), and
what the chip integrator needs in [doc/integration.rst](doc/integration.rst).

## Release 1.6

Version 1.6 mends two faults of the RTL, and the documents say what the
design does; it adds no function. One new layout of the RTL, with every
setting of release 1.5, is signed off at both grades behind the same
chip-facing abstract. Records: [runs 125 and 126](runs/125-mends-1.6.rst),
[runs 127 to 130](runs/127-signoff-1.6.rst), [runs 132 and
133](runs/132-release-1.6.rst).

- Records without a gap inside a block (interface, Valid/ready transfers).
  The assigner's stages 1 to 3, the loop and the push into the east queue
  wait for room in the queue alone; the take of a SAD pair and the matcher
  also wait for the depth-order entries of the next pair's block
  (specification, Units). The depth-order loop
  is one cycle with no timing exception.
- The first register copy after a core reset holds every write
  acknowledged before the reset ended, at both grades. A handshake receiver
  trusts its acknowledge synchronizer only after a settle period, 8 cycles
  for the copy and 2 for status, whose span covers a stale acknowledge of
  the other side (specification, Clock-domain crossing, with the quiet and
  settle periods of both grades).
- Tests. `tb/block_gap_tb.sv` (`make block-gap`, and an extra bench of the
  sign-off) and `tb/copy_reset_tb.sv` (`make copy-reset`) pass on this RTL
  and fail on release 1.5's; `make fault-check` writes each fault back into
  a copy of the RTL (`scripts/mutate_rtl.py`) and requires every run of its
  bench to fail. All three run in CI and in `make signoff`.
- The east port registers and their drivers stay fixed from global
  placement on, so that every east driver stands within the specification's
  75 um of its pin (specification, Port drivers).
- The patches of earlier layouts (`flow/eco/`) stay in the tree, outside
  `make signoff` and CI; section Status names the commit at which each
  runs.

Runs 129 (144 MHz) and 130 (120 MHz), `make signoff SIGNOFF_FLAGS=--record`
with `SIGNOFF_GRADES` of one grade each, in two clones of commit 2fe1bc5
beside the lock with empty build folders, built the same final DEF and gave
SIGNOFF PASS with 30 checks passed each (lock included), and every project
check passed (report lines in [runs/reports/129/](runs/reports/129/) and
[runs/reports/130/](runs/reports/130/)): at 144 MHz setup +0.435 ns and
54.08 mW (clock tree 7.06 mW), at 120 MHz setup +0.921 ns and 45.13 mW,
hold +0.131 ns, static drop at most 0.080%, DRC, LVS and antennas clean, the
frozen items unchanged against the 1.3 base.
Release 1.6 is commit 07a8a6a, tagged `v1.6`: from a clean checkout of it
beside the lock with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS under the release bars for both
configurations, side by side, with 31 checks passed each and nothing open,
the 22 recorded figures of runs 129 and 130 found again, the same final DEF
and netlist, and every project check passed (report lines in
[runs/reports/132/](runs/reports/132/)).

## Release 1.5

Version 1.5 adds a 144 MHz grade for a 144 Hz panel. A panel that doubles a
72 frames/s source shows 72 interpolated frames a second, and the boundary
detector's cap of 90% of an interpolated 1080p stream is then 134.4
Mpixel/s; at one edge-band pixel a cycle that is 144 MHz (6.944 ns), 7%
above the rate, as 120 MHz is above 112 Mpixel/s. The chip takes one block
for both panels, so one layout is closed at 144 MHz and signed off at both
grades: `signoff/lva-144.toml` at 144 MHz on the locked 144 MHz limits and
`signoff/lva.toml` at 120 MHz, each with the same `[frozen]` abstract of
release 1.3. The constraints of the grades are `constraints/func-144.sdc`
and `constraints/func-120.sdc`, made from `constraints/lva.sdc` and differing
only in the period and what follows from it. `make signoff` runs both
configurations, side by side, or one after the other with `--record`;
`SIGNOFF_GRADES=144` (or `120`) selects one, and `GRADE` selects the grade of
the reports, views and power runs. The function, the RTL (1.3.1's), the
eight SRAMs, the outline and the pins stay.

What changed for 144 MHz, and why (specification, section Speed grades):

- Trial ([run 111](runs/111-trial-144.rst)). Release 1.4's netlist and flow
  at 6.944 ns failed only on the read data of the six 512 x 32 SRAMs: 192
  endpoints, -0.461 ns worst, -58.94 ns in total, with every other class,
  the ports and the depth-order loop (+4.505 ns) above +0.55 ns. The
  macros' own access time, 6.70 to 6.88 ns with the derate at the slow
  corner, leaves no room in the period, so no register stage was added and
  the RTL stays.
- SRAM clock lead ([runs 112](runs/112-first-flow-144.rst) and
  [113](runs/113-sram-clock-tree.rst)). Those six SRAMs are clocked 0.68 to
  0.96 ns before their leaves of the registers' tree, by a small tree of
  their own from the `clk` pin's buffer (`flow/sram_clock_tap.tcl`). Built
  as skew by the tree builder instead, the lead made the registers late and
  the tree drew 9.11 mW at 144 MHz (run 112).
- Clock tree. The leaf slew aim is 0.2 ns at the slow corner (1.4: 0.15 ns):
  on the 1.5 placement the 0.15 ns tree, built of buffers alone, drew
  7.97 mW at 144 MHz, and 0.2 ns cut its estimate by 15% with 108 ps of
  clock slew at the typical corner against the sign-off's 150 ps (run 113).
- Clock pins. A `buf_8` at the `clk` and `cfg_clk` pins: 12.1 and 10.7 fF
  in the slow view of run 115 (1.4: 82.1 and 39.5 fF), and `make
  views-check` bars 30 fF.
- Maximum transition. `constraints/lva.sdc` sets 0.6 ns on every net, met
  at every corner: release 1.4 had 1,999 pins above it at the slow corner,
  1.5 has none (`make slew-count`).
- Scan outputs. The port driver rule now takes the driver's input at the
  constraints' maximum transition, and all eight scan output drivers are
  `buf_2` (1.4: three `buf_8`).
- Repairs aim at +0.15 ns at 144 MHz (`SETUP_SLACK_MARGIN` 0.2), which leaves
  at least 0.64 ns on every `clk` path at 120 MHz.
- Ports are buffered ahead of placement by the flow's own hook, so that the
  output buffers stay for the drivers (at 144 MHz the placement's repairs
  had replaced a scan output's buffer by two inverters, run 112).
- Tool paths. Report excerpts, the base digest's command and the scripts no
  longer hold paths of the build machine.

The changed plan was reviewed before the first whole run (DR-76 to DR-84 in
[doc/design_review.rst](doc/design_review.rst), [run 114](runs/114-plan-review.rst)).
Of its two serious items, DR-76 found that nothing ran the 144 MHz
sign-off: `make signoff` now runs both configurations, the views carry both
grades' constraints, and CI runs the early sign-off of both. DR-77 found
that the lead built as skew inflated the tree, which run 112 measured and
run 113 mended with the SRAMs' own tree. The 144 MHz power runs the
workload at 6.944 ns (DR-79), and the release's own targets at 120 MHz and
on the tree's power are goals of the project's configurations (DR-78).

Runs 115 and 116 (`--record` of both configurations on one build from an
empty build folder at commit 2632964, [record](runs/115-signoff-1.5.rst),
report lines in [runs/reports/115/115-signoff-144.txt](runs/reports/115/115-signoff-144.txt)
and [runs/reports/116/116-signoff-120.txt](runs/reports/116/116-signoff-120.txt))
gave SIGNOFF PASS with 29 checks passed each, and the project's own checks
passed: at 144 MHz setup +0.425 ns and 53.94 mW (clock tree 6.83 mW), at
120 MHz setup +0.964 ns and 45.01 mW, hold +0.127 ns, static drop at most
0.081%, DRC, LVS and antennas clean, the frozen items unchanged against the
1.3 base in both. The make's step for the grades' sign-off did nothing at
that commit (a pattern rule for phony targets), so both runs were started
by hand on its build; the rule is mended.
Release 1.5 is commit d8762f5, tagged `v1.5`: from a clean checkout of it
with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS under the release bars for both configurations, side by side,
with 31 checks passed each and nothing open, the 22 recorded figures of runs
115 and 116 found again, and the same final DEF and netlist ([runs 118 and
119](runs/118-release-1.5.rst), report lines in
[runs/reports/118/](runs/reports/118/)). The ECO rehearsal on the 1.5 layout
is [run 117](runs/117-eco-rehearsal-1.5.rst): the 1.4 patch failed the
extent check on the new layout, and the 1.5 patch passed it and the whole
sign-off with `signoff/lva-144-eco.toml` (run 121, SIGNOFF PASS with 30
checks, report lines in
[runs/reports/117/117-eco-signoff-144.txt](runs/reports/117/117-eco-signoff-144.txt)).

## Release 1.4

Version 1.4 lays the 1.3.1 RTL out anew, so that `LAYER_MODE`, built from
spare cells in 1.3.1, is ordinary logic of the base layers, behind the
chip-facing abstract of release 1.3. The outline, the ports, the pins with
their layers, places and shapes, the pin order and the layers TopVia1 to
TopMetal2 are those of 1.3: every signal pin is placed from a table of
1.3's final DEF (`flow/pins-1.3.tsv`, `make pin-check`), and the sign-off's
frozen check holds them against the 1.3 base that `make base` rebuilds.
Every layer below TopMetal1 is new, with the function of 1.3.1 bit for bit,
and the respin mends what the records of 1.3 and 1.3.1 left open:

- Clock tree. Trials at the clock tree stage ([run
  088](runs/088-clock-tree-trials.rst), [run 091](runs/091-clock-tree-draws.rst))
  found the cause of 1.3's rise of 0.84 mW. It was neither the spare clusters
  nor the pin gap's blockage, but the tree builder's own leaf slew aim of 84
  ps: one netlist and configuration, with the placement density moved by a
  thousandth, drew 7.00 to 8.24 mW as the builder met that aim with 505 to
  949 `buf_8` at the leaves. The leaves are now sized for 0.15 ns at the
  slow corner, inside the sign-off's 150 ps at the typical corner (91.7 ps
  measured), and the tree draws 5.76 mW (1.3: 8.12 mW).
- Port drivers. Every output port is driven by a buffer of its own at its
  pin, sized for the constraints' 10 fF and held from the repairs, with at
  most 0.15 ns of transition at the slow corner and the driver within 75 um
  of the pin (`make port-report`, [run 089](runs/089-port-drivers.rst)). The
  drivers of the south outputs stand in spans cut out of the pin gap's
  blockage, one span a row, so that fill closes the gaps between them ([run
  093](runs/093-signoff-1.4-first.rst) failed its DRC on three markers where
  the first version left them open; [run 097](runs/097-south-driver-fill.rst)).
- Spares. 756 spare cells and 352 ties in 50 clusters, 2.49% of the other
  standard cells. Every cluster holds a `buf_4` and an `inv_4` for long nets
  in place of a `buf_1` and one `inv_1`, and c5_r0 and c6_r0, the clusters of
  the register port and the strip queue, six flip-flops each, from what the
  1.3.1 patch needed (`flow/spares.cfg`; specification, section Spare cells
  and metal-only changes). The spare check also holds those two clusters to
  the units they serve and counts the free clock leaves near them ([run
  096](runs/096-spare-checks-bad-inputs.rst)). The metal-only ECO stage works on the
  1.4 layout: a rehearsal with the new drive-4 spares passed the extent,
  spare and frozen checks ([run 094](runs/094-eco-rehearsal-1.4.rst)), and
  `signoff/lva-eco.toml` signs such a change off against the layout (the
  whole sign-off of the rehearsal: SIGNOFF PASS, [run
  107](runs/107-eco-rehearsal-signoff.rst)).
- Timing margin. The repairs aim at 0.6 ns of setup slack, and the hold ECO
  on the routed database repairs setup to it first with the extracted wires,
  which mended the east ready input into `record_sent`, where a weak gate on a
  long net had kept +0.06 to +0.36 ns ([run 090](runs/090-integration-builds.rst),
  run 097). The layer selection's worst path now keeps +3.26 ns (1.3.1:
  +0.493 ns).
- Scan. The chains are stitched anew with the layer mode's registers as
  ordinary logic: seven chains of 1,077 and 1,078 flip-flops on `clk`, one
  of 133 on `cfg_clk`, and no spare on a chain.
- Tests, in new files beside the locked testbench: `copy_window_tb` writes
  `LAYER_MODE` before, inside and after each strip's copy window (DR-54), and
  every mode case runs on its own in two extra benches and in `make
  mode-cases` ([run 092](runs/092-layer-mode-tests.rst)).

The changed plan was reviewed before the first whole run (DR-58 to DR-75 in
[doc/design_review.rst](doc/design_review.rst)). Of its two serious items,
DR-58 found that nothing compared the chip-facing timing with 1.3's: `make
views-compare` now sets 1.4's views against the rebuilt base's, and the
integration notes say that the chip times the block again ([run
095](runs/095-views-compare.rst)). DR-74 found no sign-off configuration for a
metal-only change on 1.4, which `signoff/lva-eco.toml` now is.

Run 098 (`make signoff SIGNOFF_FLAGS=--record` from an empty build folder at
commit 8973229, [record](runs/098-signoff-1.4.rst), report lines in
[runs/reports/098-signoff.txt](runs/reports/098-signoff.txt)) gave SIGNOFF
PASS with 30 checks passed, and the project's own checks passed: setup
+0.705 ns and hold +0.127 ns in both modes at every corner, 44.99 mW on the
workload, static drop 0.032%, DRC, LVS and antennas clean, the frozen items
unchanged against the 1.3 base.
Release 1.4 is commit 200d2ab, tagged `v1.4`: from a clean checkout of it
with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS under the release bars with 31 checks passed and nothing open,
the 22 recorded figures of run 098 found again, the project's own checks
passed, and the same final DEF and netlist as run 098 ([run
099](runs/099-release-1.4.rst), report lines in
[runs/reports/099-release.txt](runs/reports/099-release.txt)).

After the release, with the released layout unchanged, the rule of the copy
window bench for a write before the window was seen failing on an RTL copy
that takes the layer mode 80 ns late ([run
104](runs/104-copy-window-before-rule.rst)), and every case of the bench now
places such a write, so that this copy fails all four ([run
108](runs/108-copy-window-offsets.rst)). `make eco-drive` measured the
`inv_4` spare against the `inv_1` on a 600 um net: 0.149 against 0.386 ns,
and 0.307 ns more setup slack ([run 105](runs/105-spare-drive.rst)). The
1.47 ns that the test input lost with the pin gap open (run 088) came from 44
buffers that global placement strings on the test mode's reset select path,
which the 1.4 flow's repair margin removes ([run
106](runs/106-open-gap-test-input.rst)). The ECO rehearsal passed the whole
sign-off with `signoff/lva-eco.toml` at 21e3968, with the block file and the
bench of the last commit ([run 107](runs/107-eco-rehearsal-signoff.rst),
report lines in
[runs/reports/107-eco-rehearsal-signoff.txt](runs/reports/107-eco-rehearsal-signoff.txt));
no whole sign-off of `signoff/lva.toml` has run since the release.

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
`signoff/lva-eco.toml` (retired in 1.3.1, whose `signoff/lva.toml` did this, and written anew for a change on 1.4) signed such a change off against the release with a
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

The figures of 1.6 come from runs 129 (144 MHz) and 130 (120 MHz), the
sign-off of both grades with `--record` from empty build folders at commit
2fe1bc5, which built the same final DEF (record
[runs/127-signoff-1.6.rst](runs/127-signoff-1.6.rst)); those of 1.5 from runs 115 (144 MHz) and 116 (120 MHz), the
sign-off of both grades with `--record` on one build from an empty build
folder at commit 2632964 (record
[runs/115-signoff-1.5.rst](runs/115-signoff-1.5.rst)); the figures of 1.4 come from run 098, `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder at commit 8973229 (record
[runs/098-signoff-1.4.rst](runs/098-signoff-1.4.rst)); those of 1.3.1 from run 081, `make signoff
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

| figure | release 1.0 (runs 023, 027, 043) | release 1.1 (runs 035, 043) | release 1.2 (run 053) | release 1.3 (run 066) | release 1.3.1 (run 081) | release 1.4 (run 098) | release 1.5 (runs 115, 116) | release 1.6 (runs 129, 130) |
|---|---|---|---|---|---|---|---|---|
| synthesized cells at W = 3 (limit 34,100) | 40,595 | 33,387 | 31,813 | 31,220 | 31,338 (the resynthesised 1.3.1 RTL; the layout keeps 1.3's cells) | 31,338 (the 1.3.1 RTL) | 31,277 (the 1.3.1 RTL, synthesized at 144 MHz) | 31,165 (the release 1.6 RTL, synthesized at 144 MHz) |
| registers | 8,359 | 7,694 | 7,666 | 7,666 | 7,678 (12 spare flip-flops) | 7,678 (the layer mode's 12 in the base logic) | 7,678 | 7,681 (`stage_advance` and the wider settle count of the copy receiver) |
| standard cell area, routed | 920,700 um2 | 818,050 um2 | 811,293 um2 | 830,897 um2, of it 18,870 um2 of spare and tie cells | 830,897 um2, unchanged | 819,274 um2, of it 19,900 um2 of spare and tie cells | 829,560 um2, of it 19,900 um2 of spare and tie cells | 828,992 um2, of it 19,900 um2 of spare and tie cells |
| die | 2112.32 x 1320.32 um, 2,788,938 um2 | 2038.40 x 1274.96 um, 2,598,878 um2 | 2038.40 x 1274.96 um, 2,598,878 um2 | 2038.40 x 1274.96 um, 2,598,878 um2 | unchanged | unchanged (1.3's) | unchanged (1.3's) | unchanged (1.3's) |
| core | 2072.16 x 1277.64 um, 2,647,475 um2 | 1998.24 x 1232.28 um, 2,462,391 um2 | 1998.24 x 1232.28 um, 2,462,391 um2 | 1998.24 x 1232.28 um, 2,462,391 um2 | unchanged | unchanged (1.3's) | unchanged (1.3's) | unchanged (1.3's) |
| starting utilization | 53.10% | 53.09% | 52.60% | 52.38% | unchanged (1.3's placement) | 52.45% | 52.39% | 52.39% |
| worst setup slack, slow corner, both modes | +0.852 ns | +0.834 ns | +0.689 ns | +0.632 ns | +0.493 ns (the new layer selection into the east queue's head) | +0.705 ns (the east ready input into the enable of the east queue's ring slot 1 gate; the layer selection +3.26 ns) | 144 MHz: +0.425 ns (the read data of the 512 x 32 SRAM `u_ref_next_0`); 120 MHz: +0.964 ns (the east ready input into the enable of the east queue's head gate); the layer selection +2.32 ns at 144 MHz | 144 MHz: +0.435 ns (the east ready input into the enable of the east queue's ring slot 1 gate); 120 MHz: +0.921 ns (the same path); the layer selection +2.40 ns at 144 MHz |
| worst hold slack, fast corner | +0.129 ns | +0.132 ns | +0.130 ns | +0.132 ns | +0.132 ns | +0.127 ns | +0.127 ns | +0.131 ns |
| power on the workload (limit 50.0 mW) | 57.08 mW | 59.09 mW | 46.62 mW | 47.21 mW | 47.22 mW (mode 0) | 44.99 mW (mode 0) | 144 MHz: 53.94 mW (limit 56.0 mW); 120 MHz: 45.01 mW | 144 MHz: 54.08 mW (limit 56.0 mW); 120 MHz: 45.13 mW |
| of it clock tree, flip-flops, logic, SRAMs | 10.14, 27.76, 6.98, 12.20 mW | 10.99, 29.73, 6.16, 12.21 mW | 7.28, 20.88, 6.26, 12.21 mW | 8.12, 20.75, 6.11, 12.22 mW | 8.13, 20.75, 6.12, 12.22 mW | 5.76, 20.68, 6.34, 12.22 mW | 144 MHz: 6.83, 24.49, 7.98, 14.63 mW; 120 MHz: 5.71, 20.44, 6.66, 12.21 mW | 144 MHz: 7.06, 24.50, 7.90, 14.62 mW; 120 MHz: 5.89, 20.45, 6.59, 12.20 mW |
| of it internal, switching, leakage | 45.47, 11.59, 0.013 mW | 47.43, 11.64, 0.012 mW | 36.67, 9.93, 0.012 mW | 37.56, 9.64, 0.012 mW | 37.56, 9.65, 0.012 mW | 35.09, 9.89, 0.012 mW | 144 MHz: 42.13, 11.80, 0.012 mW; 120 MHz: 35.16, 9.84, 0.012 mW | 144 MHz: 42.20, 11.87, 0.012 mW; 120 MHz: 35.21, 9.91, 0.012 mW |
| idle power, clock running (own script) | 30.98 mW | 23.20 mW | 3.67 mW | 3.91 mW, of it 0.2 uW in the spare cells | 3.91 mW, of it 0.2 uW in the spare cells | 3.15 mW, of it 1.95 mW in the clock network and 0.2 uW in the spare cells | 3.57 mW with the idle bench at its fixed 8.333 ns, 2.34 mW of it in the clock network; about 4.28 mW at 144 MHz with the same activity a cycle (its dynamic part scaled by 144/120, not simulated) | 3.72 mW with the idle bench at its fixed 8.333 ns, 2.46 mW of it in the clock network; about 4.46 mW at 144 MHz (dynamic part scaled by 144/120, not simulated) |
| register clock cycles stopped by gates | | 42.7% | 69.8% | 69.8% | 69.8% (the 12 used spare flip-flops, all behind gates, counted with the spares) | 69.9% | 69.9% | 69.9% |
| signal wire length | 2,581.8 mm | 2,202.0 mm | 2,342.7 mm | 2,186.8 mm | 2,196.0 mm (+9.2 mm of new and rerouted wire) | 2,185.7 mm | 2,259.3 mm | 2,259.1 mm |
| hold buffers of the ECO on the routed database | 199 | 98 | 171 | 113 | 113, as 1.3 (no cell added) | 141 cells of setup and hold repair | 92 cells of setup and hold repair | 129 cells of setup and hold repair |
| placed utilization, spare cells included | | | | 54.74% (0.77 points of spares) | 54.74%, unchanged | 54.89% | 55.71% | 55.68% |
| spare clusters | none | none | none | 50, on a 10 x 5 grid, 3 rows by about 37 um each | unchanged; 7 clusters touched | 50, on a 10 x 5 grid; c5_r0 and c6_r0 18 spares, the others 15 | as 1.4 | as 1.4 |
| spare cells by type | | | | 150 `sdfrbpq_1`, 50 `slgcp_1`, 100 `a22oi_1`, 100 `inv_1`, 50 each of `o21ai_1`, `a21oi_1`, `nand2_1`, `nor2_1`, `xor2_1`, `buf_1`, `mux2_1`; ties: 50 `tiehi`, 300 `tielo` | 32 used (12 `sdfrbpq_1`, 5 `a22oi_1`, 4 `buf_1`, 3 each of `inv_1` and `mux2_1`, 2 each of `a21oi_1` and `nor2_1`, 1 `nand2_1`), 718 left | 156 `sdfrbpq_1`, 50 `slgcp_1`, 100 `a22oi_1`, 50 each of `buf_4`, `inv_4`, `inv_1`, `o21ai_1`, `a21oi_1`, `nand2_1`, `nor2_1`, `xor2_1`, `mux2_1`; ties: 50 `tiehi`, 302 `tielo` | as 1.4, none used | as 1.4, none used |
| spare and tie cell area | | | | 18,870 um2, 2.32% of the other standard cells | unchanged | 19,900 um2, 2.49% of the other standard cells | 19,900 um2, 2.46% of the other standard cells | 19,900 um2, 2.46% of the other standard cells |
| farthest control-unit register from a cluster | | | | 137.0 um (limit 150) | unchanged; the farthest used spare 327 um from the logic that it joins (the strip entry select, from `address_strip`) and 603 um from any pin that it joins (that select's inverter to `layer_mode_3`) | 133.8 um (limit 150), `u_assigner.strip_both[1]` | 134.5 um (limit 150), `u_linebuf.u_scheduler.g_slot[0].lowest[10]` | 133.7 um (limit 150), `u_clusterer.u_divide.steps_left[2]` |

| target | specification | measured, release 1.6 (runs 129, 130) | status |
|---|---|---|---|
| function | every locked case, in every mode, on the RTL and the final netlist; equivalence of the final netlist with the RTL | the sign-off's bench and netlist simulation (the 12 runs of the locked `lva_tb` with the chained mode cases, and the extra benches with every mode case alone, the copy window and the block gap) passed in both configurations; `make mode-cases` (32 of 32) and `make copy-window` (8 of 8) passed on the RTL and the final netlist; equivalence proved by the sign-off (equiv and rtl checks) and by the equivalence checker on its own (`make equiv-place`) | met |
| records without a gap inside a block | within a block the records follow each other without a gap whenever `out_ready` is high (interface, Valid/ready transfers) | `make block-gap` passed 12 of 12 runs (both widths, both grades' periods, a strip of one block row whose next strip's vectors come late over offsets -40 to 20, random traffic); on the RTL of release 1.5 it fails every run (`make fault-check`, run 126) | met |
| first copy after a core reset | holds every write acknowledged before the reset ended (interface, Where requests meet), at both grades | `make copy-reset` passed 6 of 6 runs at 6.944 and 8.333 ns, with resets of either side of both handshakes; with the copy receiver of release 1.5 it fails every run at 6.944 ns (`make fault-check`, run 126) | met |
| abstract | `[frozen]` unchanged against the rebuilt 1.3 base, in both configurations | frozen check 8 of 8 items in each configuration (ports, pins, pin order, outline, TopVia1 to TopMetal2), base rebuilt to its digest; `make pin-check` passed | met |
| setup at 144 MHz, both modes, every corner | at least 0 with the 0.25 ns uncertainty; repairs aim at +0.15 ns; the worst path named with its class | +0.435 ns, class ports: `out_ready` into the enable of the east queue's ring slot 1 gate; shift mode at least +17.08 ns | met |
| setup at 120 MHz, the same layout | at least +0.55 ns | +0.921 ns, the same path (a goal of `signoff/lva.toml`) | met |
| hold at the fast corner | at least 0 in both configurations | +0.131 ns in both | met |
| depth-order loop | one cycle at 144 MHz, positive slack, no exception, with its slack named | +4.728 ns at 144 MHz, +6.117 ns at 120 MHz, routed at the slow corner, no exception in either mode (flow, `make loop-report`, [excerpt](runs/reports/129/129-loop-timing-144.txt)) | met |
| throughput | 1,000 pixels a kcycle and no stall on the workload, so 144 Mpixel/s at 144 MHz | 1000 pixels per 1000 cycles, 0 stall cycles, bit-exact on the RTL and the final netlist | met |
| power on the workload, mode 0, 144 MHz | at most 56.0 mW, split into clock tree, flip-flops, logic and SRAMs; idle power reported | 54.08 mW at the typical corner with parasitics, the workload run at 6.944 ns: clock tree 7.06, flip-flops 24.50, logic 7.90, SRAMs 14.62 mW; idle 3.72 mW at the idle bench's fixed 8.333 ns, about 4.46 mW scaled to 144 MHz (own script) | met |
| power on the workload, mode 0, 120 MHz, the same layout | at most 46.8 mW | 45.13 mW: clock tree 5.89, flip-flops 20.45, logic 6.59, SRAMs 12.20 mW (a goal of `signoff/lva.toml`) | met |
| clock tree power at 144 MHz | at most 7.2 mW | 7.06 mW (a goal of `signoff/lva-144.toml`; 1.5: 6.83 mW); the leaf slew aim 0.2 ns at the slow corner; 114 ps of clock slew at the typical corner against the sign-off's 150 ps | met |
| `clk` pin | a buffer at the pin; pin capacitance at most 30 fF in the views | a `sg13g2_buf_8` at the pin, 12.3 fF in the slow view (`cfg_clk`: 10.8 fF, also buffered); `make views-check` bars 30 fF | met |
| output transitions | at most 0.15 ns at the slow corner on every output, the scan outputs included, and the driver within 75 um of its pin | worst 0.086 ns (`out_x[6]`), the farthest driver 67.6 um from its pin (`make port-report`, [excerpt](runs/reports/129/129-port-timing-144.txt)) | met |
| data net transitions | the specification's maximum, 0.6 ns, met at the slow corner | no pin above 0.6 ns (`make slew-count`); the sign-off's electrical check passed with the constraints' limit | met |
| spares | at least 750 and 350 ties; every control register within 150 um | 756 and 352, 2.46% of the other standard cells, farthest control register 133.7 um; the rehearsal patch of 1.5 is not run on this layout | met |
| static IR drop; DRC, LVS, antennas | at most 3% per rail; clean | 0.080% on `VDD` and 0.070% on `VSS` at 144 MHz (0.067% and 0.058% at 120 MHz), the largest at the clock pin buffer; 0 DRC markers with the kit's main and extra rules, LVS clean, no antenna violation, in both configurations; density rules not run (no fill) | met |
| `synth_cells` | at most 34,100 | 31,165 | met |
| coverage and mutants | at least 90% of lines and branches; at least 85% of 30 and 70% of 20 in control, with the bench alone's count given | coverage 98.9% and 97.5%; mutants 93.3% (28 of 30) and 90% (18 of 20), by the locked bench alone 90.0% and 85.0% (27 of 30, 17 of 20) | met |
| scan | every functional flip-flop on a chain of its domain, no spare on one, `clk` chains within one; scan check and scan shift | 7 chains on `clk` of 1,078 and 1,079, one of 133 on `cfg_clk`, 156 spare flip-flops on no chain; `make check-floorplan` and `make scan-shift` passed | met |
| release 1.6 | `--record` of both configurations from empty build folders, then `--release` of both from a clean checkout, each SIGNOFF PASS; tagged v1.6, with v1.0 to v1.5 kept | runs 129 and 130 with `--record` from empty build folders, SIGNOFF PASS each; runs 132 and 133 with `--release` from a clean checkout of 07a8a6a, SIGNOFF PASS each, nothing open, every recorded figure found again; tagged `v1.6`; `v1.0` to `v1.5` on their commits | met |

## Status

The block is **signed off as 1.6** at both grades on one layout, by record
runs 129 (144 MHz, `signoff/lva-144.toml`) and 130 (120 MHz,
`signoff/lva.toml`) and release runs 132 and 133 of commit 07a8a6a, tagged
`v1.6`, as section Release 1.6 above gives; of the record runs' checks, 4
were not applicable (rebuilt views, hardened blocks, listed faults, and the
record, which wrote its figures). CI (`.ci/run` in a fresh
clone with an empty HOME) passed at 07a8a6a (run 131, ci 16 passed in 11.6
min), at 7d43f97 (run 134, 7.7 min), after the release record and the
integration notes, at 769010e (run 135, 6.6 min), after a last read
that turned repeated code of the fault check and the copy reset bench into
shared parts, at befbe11 (run 136, 9.4 min), after the interface and
the specification named the whole first block row in the full-rate
exception, and at 2ca978a (run 137, 9.4 min), after a last read that left
the runs of release 1.6 and the earlier patches' commits named once in this
README; only the runs table and this sentence follow it.
Nothing is listed in [tb/pending](tb/pending) or `signoff/pending`, and
`signoff lock` passes with the testbench, the copy window bench, the cases
and the mode cases locked, and both grades' limits.

| release | commit | tag | record run | release run |
|---|---|---|---|---|
| 1.0 | 4e16f81 | `v1.0` | runs 023, 043 | run 027 |
| 1.1 | ff1eeb1 | `v1.1` | run 035 | run 036 |
| 1.2 | 0f6330d | `v1.2` | run 053 | run 054 |
| 1.3 | ba811b6 | `v1.3` | run 066 | run 070 |
| 1.3.1 | ea11f07 | `v1.3.1` | run 081 | run 082 |
| 1.4 | 200d2ab | `v1.4` | run 098 | run 099 |
| 1.5 | d8762f5 | `v1.5` | runs 115, 116 | runs 118, 119 |
| 1.6 | 07a8a6a | `v1.6` | runs 129, 130 | runs 132, 133 |

Each release is built by the flow of its own commit: `make base` rebuilds
1.3 from ba811b6 to the digest of its release run for every sign-off of 1.6;
1.4 and 1.5 were not rebuilt during release 1.6. The patches of earlier
layouts run at the commits that [flow/eco/README.rst](flow/eco/README.rst)
names: `rehearsal-1.5.eco`, with `signoff/lva-144-eco.toml` and
`signoff/lva-eco.toml`, at 9424c5e; `drive-1.eco` and `drive-4.eco` at
33b1888; `rehearsal-1.4.eco` at 200d2ab; `rehearsal.eco` at ba811b6; and
`layer_mode.eco` on the rebuilt 1.3 base at any commit. None of them is in
`make signoff` or CI.

Every target of release 1.6 is met.

Open against the requirements:

- Density. The block carries no fill, and fill and the kit's density rules
  belong to the chip, so the density rules were not run. The block's layer
  densities as drawn, and what the chip's fill must make up over it, are in
  [doc/integration.rst](doc/integration.rst).

Weaknesses that remain are listed with the runs that found them. Of release
1.6: the block gap bench meets the fault only where the next strip's vectors
are all equal and come 2 to 5 cycles after the first record of the ending
block, so its sweep covers -40 to 20 cycles, and it checks positions, not
vectors, against the documents (run 126); the copy reset bench runs the
register port alone, with zero delay, so it shows a holding register load
that meets a capture but not the margins of the specification's tables:
shortening the copy sender's quiet period from 2 to 1 cycles is not caught,
and the status sender's only below 4 cycles, and one branch of its status
order check was never seen failing (run 126); at 144 MHz the status sender's
quiet period, 62.5 ns, exceeds three `cfg_clk` cycles by 2.5 ns; the
interface leaves open what a copy that meets a configuration reset takes
when a write is held across that reset (the reset values with that write,
in simulation); the tree drew 7.06 mW at 144 MHz against 6.83 mW in 1.5 and
the goal's 7.2 mW, on a placement drawn anew; no ECO patch was written or
rehearsed for the 1.6 layout, whose spares are as in 1.5; at full input
rate the east port may lose cycles before any block of the first block row
of a strip that follows a strip of one block row, as the interface and the
specification say, and neither they nor any bench bound that loss. Of release
1.5: the six 512 x 32 SRAMs' clock is a small tree of the project's own from
the `clk` pin's buffer, which the tree builder does not balance; its lead
over their old leaves is 0.68 to 0.96 ns on this layout and the stage fails
below 0.6 ns, so a new placement may need the lead looked at again (run
113); with the pin buffer and that tree, the registers' clock comes 0.2 to
0.35 ns later than in 1.4 at the slow corner, which the port budgets, counted
from the mean arrival, do not see but the chip's tree must balance against;
the tree of buffers alone that the 1.5 placement drew at the 0.15 ns aim
shows that the tree's power still depends on the draw of placement, and the
0.2 ns aim leaves 108 ps of clock slew at the typical corner against the
sign-off's 150 ps (run 113); the idle figure at 144 MHz is the 8.333 ns
idle run's dynamic power scaled by 144/120, since the locked idle bench has
a fixed period, and `make workload-power` also runs at 8.333 ns (the
sign-off's power at 144 MHz runs the workload at 6.944 ns); the Liberty
views are written once, with the 144 MHz constraints, and views written with the 120 MHz constraints on the same layout matched them, the slow view in every value and the fast one within 0.01 ps at one table point;
the hand-off constraints of both grades are written from the same layout,
but only the 144 MHz grade's are the flow's own; the ECO rehearsal of 1.5
takes two `buf_4` spares, since the 1.4 patch's `inv_1` of c6_r0 made the
router move a scan enable net's wires on this layout, so the drive-4
inverters are not rehearsed on 1.5 (run 117), and the rehearsal's views
were not read back nor scan shift run on it (run 121); `signoff/lva-eco.toml` was
not run whole on 1.5, and its recorded figures in `runs/signoff.csv` are
still 1.4's; the project's goals on the 120 MHz setup and power and on the
tree's power are in its own configurations, not in the locked limits.
Of release 1.4: the spare check's leaf rule fails only where a served cluster
reaches no free leaf at all, counts a leaf as reachable by its registers'
distance, and the remedy for a register in the open pin gap is written, not
built (run 096); the drive-4 gain was measured on one 600 um net with the
`inv_4` alone (run 105), not with the `buf_4`; the views comparison reads
each arc at one point of its table and compares against views rebuilt from
the 1.3 base, not those of release run 070 (run 095); the copy window bench
writes only the mode bits, with `cfg_clk` at 20 ns, and the new benches add
no line, branch or caught mutant (run 092); the block's drop bar cannot be
tightened in the project's configuration, since the sign-off command refuses
a second value of a limit that the locked limits set (DR-60).
Earlier weaknesses stay: glitch power is left out of every figure
(zero-delay activity); the window arrays' band rows, about 13 mW on the
workload at 120 MHz, are the largest consumer after the SRAMs and were not
changed (run 043); four lost-reset mutants of the sign-off's draw survive
(two of 30 and two of 20 in control: the occlusion unit's context 3
background, the read scheduler's strip entry 1 row count and held valid, the
clusterer's class valid) and are shown to change no output only by the
project's proofs on their units, which start from zeros (runs 056 and 115);
the locked bench never makes a late band move, which only the matcher's
unit testbench covers (DR-16); the clusterer's `strip_seen` term cannot be
shown by any test, the sign-off bench reads unwritten SRAM as 0, the RTL's
immediate assertions are not held off by reset, and the handshake testbench
has zero delay ([doc/design_review.rst](doc/design_review.rst),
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
| `make ci` | the test command: model check; the sign-off command's bench, coverage and mutant checks (with the extra benches of the mode cases, the copy window and the block gap); synthesis and placement with the placement gate; the floorplan and scan check and the pin check against release 1.3; the spare cell check of the placed design; equivalence of the placed netlist; the four-state check; the register port's handshake testbench; the matcher's unit testbench; the survivor testbench; the block gap and copy reset testbenches and the fault check; the early sign-off of the placed design at both grades |
| `make synth place` | synthesis, starting utilization in the fixed outline, and placement, with the placed DEF, the timing report and the picture |
| `make cts grt route eco gds views image` | clock tree with the SRAMs' own clock tree, global and detailed routing, the setup and hold ECO on the routed database, GDS with extraction and the routed timing report at 144 MHz (with the layer selection's slack), hand-off views in `build/flow/handoff/` with the constraints of both grades, layout picture |
| `make signoff` | release 1.6 from an empty build folder: the whole flow on the RTL, closed at 144 MHz, with the pin check, the views and the picture, the 1.3 base rebuilt or kept by its digest (the start of the frozen check), the sign-off command at each grade of `SIGNOFF_GRADES` (`144 120` by default; `signoff/lva-144.toml` and `signoff/lva.toml` side by side, one after the other with `SIGNOFF_FLAGS=--record`; logs in `build/signoff-144.log` and `build/signoff-120.log`), and the project's own checks, those that depend on the period at each grade |
| `make pin-table pin-check` | the table of release 1.3's signal pins written from the rebuilt base's DEF (`flow/pins-1.3.tsv`, committed); the placed pins held to it |
| `make check-floorplan spare-check equiv-place xcheck handshake-check matcher-check scan-shift model-check` | the project's own checks, one by one (`spare-check` takes `SPARE_DEF`, the final DEF unless given) |
| `make mode-cases copy-window` | each mode case in a run of its own, and the layer mode written around each strip's copy window, on the RTL and on a netlist (`MODE_NETLIST`, `COPY_WINDOW_NETLIST`, the final netlist unless given), with each run's verdict |
| `make block-gap copy-reset fault-check` | the block gap testbench (a strip of one block row whose next strip's vectors come late, over offsets -40 to 20, and random traffic) at both widths and both grades' periods; the copy reset testbench (resets of either side of both handshakes) at both periods, seeds 1 to 3; both on copies of the RTL with the faults of release 1.5 (`scripts/mutate_rtl.py`), where every run must fail |
| `make survivor-bench survivor-check survivor-proof` | the testbench for the mutants that survived the locked bench, on the RTL and on a copy with each change; the proofs that the others change no output of their unit |
| `make loop-report port-report views-check slew-count workload density` | the depth-order loop report and the driver, transition and slack of every output port against the 0.15 ns transition bar, at the grade in `GRADE` (144 unless given); the read-back of the views, with the clock pins' capacitance against 30 fF; the pins above 0.6 ns of transition at the slow corner; the alternating-layer workload on the RTL and the final netlist; the layer densities of the GDS |
| `make power-report idle-power workload-power` | the power by class, unit and register group from the sign-off's power run, with the gating share and the registers with no gate; the idle power and the workload's power of the final netlist by the project's own script |
| `make base base-check eco-extent` | the release 1.3 base rebuilt from the sources of its commit in `build/base/src`, kept when its DEF and GDS already match the committed digest; the digest check alone; the extent of an ECO against its base and patch (`ECO_PATCH`) |
| `make base-views views-compare` | the 1.3 base's own hand-off views, written in its tree, with its digest checked again; release 1.4's views against them, arc by arc, pin by pin and layer by layer, in `build/views-compare/report.txt` (fails on an unreadable view, a pin in one release only, or a pin shape or layer that differs) |
| `make eco-patch eco-patch-check` | the layer mode patch written by its script from the rebuilt base; the committed patch held to the script's output |
| `make metal-eco ECO_PATCH=...` | a metal-only change from spare cells on the rebuilt 1.3 base (`make base`), or on the routed layout named by `ECO_BASE_DIR` such as `build/flow`, in `build/eco`, with GDS, extraction, timing against the base, the paths through each pin that the patch moves, views, and the extent check; `signoff/lva-144-eco.toml` and `signoff/lva-eco.toml` sign a change on the 1.5 layout off against it at 144 and 120 MHz (release 1.3.1's patch is `flow/eco/layer_mode.eco` on the 1.3 base) |
| `make eco-rehearsal` | the function-neutral patch `flow/eco/rehearsal-1.5.eco` through the ECO stage on the routed layout of `build/flow` (`ECO_BASE_DIR`), in `build/eco-rehearsal`, with the extent check and the spare check; `signoff run signoff/lva-144-eco.toml` (or `signoff/lva-eco.toml` at 120 MHz) then signs it off against that layout; written for the release 1.5 layout, it runs at the commit that section Status names |
| `make eco-drive` | the drive measurement: the same register hop through one cluster's `inv_1` and `inv_4` in both orders (`flow/eco/drive-1.eco`, `drive-4.eco`), each through the ECO stage on `build/flow` in `build/eco-drive-1` and `build/eco-drive-4`, with the slack lines of the paths through the moved pin; not a release change; written for the release 1.4 layout, it runs at the commit that section Status names |
| `make eco-image` | the changed nets of a patch over the base, whole die and zoomed (`doc/eco_layer_mode.png`, committed) |
| `make width-count WIDTH=5`, `make unit-counts` | synthesis counts at another width, and by unit |
| `make unit-image power-sources` | the picture of the placed design by unit, and the feed points of the static drop (both committed) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lva.sv` is the top |
| `tb/` | testbench, four-state check, register port handshake testbench and scan shift testbench (locked from 1.0 to 1.3, changed for the layer mode in 1.3.1 and locked again for 1.4 with the idle, matcher and survivor testbenches), the matcher's unit testbench, the survivor testbench (window last lines, a strip past 32 block rows, a core reset with a descriptor held), the copy window testbench of the layer mode, the block gap testbench and the copy reset testbench of release 1.6, and the open items |
| `formal/` | harness of the occlusion unit and the assigner, the models of the depth-order map and the vector pair memory over one shared SRAM model, and the clock gate cell, for the proofs of unobservable mutants |
| `model/` | reference model and the generator of `tests/cases/` and `tests/mode_cases/` |
| `tests/cases/` | generated test cases, checked against their generator in CI |
| `tests/mode_cases/` | generated cases of `LAYER_MODE` (release 1.3.1), checked against their generator in CI |
| `constraints/` | SDC by mode and speed grade: `lva.sdc`, the one source; `func-144.sdc` and `func-120.sdc`, the functional mode of each grade; `shift.sdc`; `flow.sdc`, the flow's, at 144 MHz; `views.sdc` |
| `flow/` | floorplan, power grid, the pin table of release 1.3, scan, spare cells, port buffers and drivers, clock pin buffers, clock tree and the SRAMs' own clock tree, gates, the metal-only ECO stage and its patches (`flow/eco/`), and reports (endpoints by class, congestion pictures, transitions) |
| `scripts/` | floorplan, pin table, spare plan and spare cell, scan chain, views and views comparison, layer-change, density and feed-point scripts, the ECO summary, the mutant copies of the RTL and their proofs, and the copies with the faults of release 1.5 |
| `signoff/` | sign-off configurations of release 1.6 at 144 MHz (`lva-144.toml`) and at 120 MHz (`lva.toml`) and of a metal-only change on the release 1.5 layout at each grade (`lva-144-eco.toml`, `lva-eco.toml`), the block's modes, macros, crossings and extra benches, the feed points, and the locked limits of both grades |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
