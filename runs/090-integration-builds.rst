Run 090: first builds of release 1.4 with all changes
======================================================

Three whole layout flows of the 1.3.1 RTL (``make synth place pin-check cts
grt route eco gds``), each followed by the sign-off command's power group
(``--only power`` with its own output folder) and ``make power-report``:

- build A at commit b58ab72: the 1.3 pins, the spare mix of 1.4 and the
  clock tree's leaf slew aim of 0.15 ns (run 088), at eight threads;
- build B at commit 0d8bd01: as A, with the drivers at every output pin
  (run 089), at eight threads;
- build C: B with the timing repairs' setup margin at 0.6 ns
  (``SETUP_SLACK_MARGIN=0.6`` on the command line), at four threads.

Build B kept only +0.064 ns of setup at the slow corner. The path runs from
the east ready input ``out_ready``, 5.42 ns after the clock under the east
budget of 65%, through a hold delay cell and the input buffer to a
``nor2b_1`` at x = 1740 um, which drives ``u_assigner.record_sent`` at
x = 1034 um over 128 fF with 1.63 ns of transition::

     1    0.005    0.036    0.007    7.107 ^ out_ready (in)
     1    0.004    0.045    0.215    7.322 ^ hold9171/X (sg13g2_dlygate4sd1_1)
     4    0.058    0.114    0.201    7.522 ^ input998/X (sg13g2_buf_4)
     1    0.128    1.632    1.360    8.882 ^ _47140_/Y (sg13g2_nor2b_1)
                   1.633    0.043    8.925 ^ u_assigner.record_sent$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                     0.064   slack (MET)

The register sits beside the clock gate that it drives, in the assigner,
and the repairs leave a path alone while its slack is positive. Run 089's
layouts had the same path at +0.290 and +0.201 ns. The flow now gives the
repairs the release's margin (``SETUP_SLACK_MARGIN = 0.6`` in
``flow/config.mk``, commit 1434acd), and build C keeps +0.771 ns with 34
fewer cells and the same power.

================================= ============ ============ ============
figure                            A            B            C
================================= ============ ============ ============
setup, slow corner (flow), ns     +0.822       +0.064       +0.771
hold, fast corner (flow), ns      +0.079       +0.110       +0.109
layer selection from              +3.034       +3.239       +3.080
``layer_mode_3``, slow, ns
standard cells in the netlist                  41,569       41,535
power on the workload, mW         44.97        45.43        45.41
  clock                           5.86         6.26         6.26
  flip-flops                      20.70        20.67
  logic                           6.19         6.27
  SRAMs                           12.22        12.23
output transitions, worst, ns                  0.088
================================= ============ ============ ============

The flow's routed report of each build gives the setup and hold figures,
and the new line of that report gives the worst slack from the assigner's
layer mode registers (the layer selection of 1.3.1, now in the base
layers). In build B ``make port-report`` passed with the worst output
transition at 0.088 ns, and ``make check-floorplan`` and ``make spare-check``
passed (chains of 1,077 and 1,078 flip-flops on ``clk`` and 133 on
``cfg_clk``, spares 2.50% of the other standard cells). The sign-off's
frozen group on build B, with TopVia1 added to the held layers in a scratch
copy of the configuration, passed all 8 items.

Not run on these builds: the rest of the sign-off, the own checks after
routing other than those named, and power at other thread counts. The
clock tree of B and C is the same (6.26 mW), so the margin changed only the
data paths.
