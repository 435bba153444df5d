# Sidneyia-LVA

Sidneyia-LVA is the layered vector assigner of a 1080p, 120 Hz frame-rate
converter. It splits the block vectors around every edge-band block into a
foreground and a background layer, matches each layer bidirectionally on the
previous and next frames, orders the layers by occlusion, and gives every
pixel of the block the vector of its layer, one pixel per cycle at 120 MHz.
It is one flat block, `lva`, in IHP SG13G2 with eight SRAM macros, delivered
to the chip integrator as GDS, LEF, slow and fast Liberty, netlist, SPEF and
SDC.

![Routed layout](doc/layout.png)

The function, arithmetic, memories, clocks and floorplan are specified in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan with the
runs that cover it in [doc/design_review.rst](doc/design_review.rst), and
what the chip integrator needs in [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL was frozen at commit e71f42c with W = 3 and changed once since, in
the register port (commit 43b071a, for a reset hazard of the status
handshake). The figures come from run 012 in [runs/](runs/runs.csv):
`make signoff` from an empty build folder at commit 6524e59, whose report
lines are in [runs/reports/012-signoff.txt](runs/reports/012-signoff.txt).
Rows marked "flow" are the layout flow's own report of the same build, which
extracts with one rule set for both corners.

| target | specification | measured (run 012) | status |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 5% OCV, 0.25 ns setup uncertainty | 8.333 ns | worst setup slack +0.852 ns, in both modes at all three corners | met |
| hold at the fast corner, 50 ps uncertainty | no negative slack | worst hold slack +0.029 ns | met |
| configuration clock | 50 MHz, asynchronous | 20 ns, crossings by four-phase handshake, crossings check passed | met |
| port budgets | luma in 45%, vectors 40%, east port 65%, register port 50% of `cfg_clk` | sdc, constrained and slack checks passed; register skew at the ports 0.093 ns | met |
| depth-order loop | one cycle, positive slack, no exception | +6.09 ns at placement, +6.38 ns routed (flow) | met |
| throughput | one edge-band pixel per cycle | 1000 pixels per 1000 cycles, 0 stall cycles (`+test=workload`); 0 stalls with gapped luma (`+test=row_transition`) | met |
| modes | functional, and scan shift at 25 MHz | both timed at slow, typical and fast | met |
| full scan and clock gating | every flop a scan flop | 8 chains of 1,175 to 1,176 flops on `clk` and 128 on `cfg_clk`, all shifting on the final netlist | met |
| outline | 1.6 to 1, 53% starting utilization | die 2112.32 x 1320.32 um, 53.10% | met |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, supply pins on TopMetal1, nothing on TopMetal2 | met |
| static IR drop | 3% per rail | 0.025% on `VDD` and 0.026% on `VSS` (0.31 mV), fed over the TopMetal1 pins | met |
| DRC, LVS, antennas | clean | 0 markers with the kit's main and extra rules (density rules not run), LVS clean, no antenna violation | met |
| size | about 31,000 cells, W nearest to it | 40,595 cells at W = 3 (37,586 to 52,806 over W = 3 to 7 at first synthesis) | missed |
| macros | eight SRAMs, 577,296 um2 | eight placed, 577,296 um2 | met |
| coverage | 90% of lines and branches | 98.8% and 97.5% | met |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | met |
| power on the workload | (reported) | 57.1 mW | -- |

## Status

The block is **signed off**: the whole run 012 gives SIGNOFF PASS, with all
29 checks passed and 5 not applicable (no frozen layers, rebuilt views,
hardened blocks, listed faults or reference figures). The project's own
checks that follow it in `make signoff` pass as well.

Open against the requirements:

- Size. The smallest window, W = 3, gives 40,595 cells against about
  31,000, because the window arrays select their taps with multiplexers
  instead of rotating their bands and the clusterer keeps its rows in
  flip-flops. The locked limits set `cells = 62000`, which the sign-off
  command reads as the planned size and allows up to 93,000, so its size
  check passes although the requirement is missed. This is listed in
  [signoff/pending](signoff/pending).
- Hold at the fast corner has 29 ps of margin, on the SRAM inputs.
- The kit's density rules were not run.

The cases of the second review of the plan (DR-9 to DR-11 in
[doc/design_review.rst](doc/design_review.rst)) each have a run. The RTL
already handled two of them, and the third, a reset hazard of the status
handshake, was fixed (run 007).

## Building and checking

The synthesis, layout, simulation and equivalence tools are named in
[tools/README.rst](tools/README.rst), with their versions and the step that
each one runs. The sign-off command `signoff` is also needed. Everything is
built into `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: model check; the sign-off command's bench, coverage and mutant checks; synthesis and placement with the placement gate; the floorplan and scan check; equivalence of the placed netlist; the four-state check; the register port's handshake testbench; the early sign-off of the placed design |
| `make synth place` | synthesis and placement, with the placed DEF, the timing report and the picture |
| `make cts grt route gds views image` | clock tree, global and detailed routing, GDS, hand-off views in `build/flow/handoff/`, layout picture |
| `make signoff` | the whole block from an empty build folder, the sign-off command and the project's own checks |
| `make check-floorplan equiv-place xcheck handshake-check scan-shift model-check` | the project's own checks, one by one |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lva.sv` is the top |
| `tb/` | testbench, four-state check, register port handshake testbench and scan shift testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test cases, checked against their generator in CI |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, pins, scan, clock tree, gates and reports |
| `scripts/` | floorplan and scan chain checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
