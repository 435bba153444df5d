Run 111: release 1.4's flow at 144 MHz, through global route
=============================================================

The trial of release 1.5 (specification, section Speed grades, subsection
Trial at 144 MHz). Release 1.4's synthesized netlist (31,338 cells, made
with the 120 MHz constraints) went through the 1.4 flow (commit 350d4f6) with
the constraints at 6.944 ns: ``constraints/flow.sdc`` set to the 144 MHz
grade, the repairs' setup margin still 0.6 ns, ``make place cts grt`` at
8 threads in a build folder of its own. Every other setting was 1.4's.

Global route: no overflow; the flow's own summary gave -0.46 ns of worst
setup and -58.94 ns in total. Hold repair ended at +0.15 ns.

By class
--------

``flow/report_classes.tcl`` timed every setup endpoint of the global route's
database at the slow corner with the wires estimated from the global route,
in the functional mode of ``constraints/func-144.sdc``, and sorted each by
its start and end. Excerpt in ``runs/reports/111/111-classes.txt``.

====================================== ========= ======= ========= ========= ======
class                                  endpoints failing TNS (ns)  worst     stages
                                                                   (ns)
====================================== ========= ======= ========= ========= ======
SRAM access                            591       192     -58.936   -0.461    3
register to register, read scheduler   1,586     0       0         +0.551    26
ports (``out_ready`` to the east       276       0       0         +0.561    5
queue's ring gate)
clock gate enables                     192       0       0         +0.577    28
register to register, next writer      394       0       0         +0.630    30
register to register, line buffer      820       0       0         +0.657    27
register to register, matcher          6,996     0       0         +0.666    21
register to register, assigner         378       0       0         +0.801    34
register to register, clusterer        1,834     0       0         +0.951    23
asynchronous resets (recovery)         7,620     0       0         +3.730    13
depth-order loop                       4         0       0         +4.505    9
====================================== ========= ======= ========= ========= ======

All 192 failing endpoints are the registers that capture the read data of
the six 512 x 32 SRAMs of the line buffer. The worst path, from
``u_linebuf.u_ref_prev_2.u_macro``, spends 6.770 ns from the SRAM's clock
to its data output and 0.134 ns in two inverters of the repairs; the SRAM's
clock arrived at 1.308 ns and the register's at 1.321 ns. The Liberty of the
macro gives 6.27 to 6.69 ns from clock to output at the slow corner, over
its slew and load table, before the 5% derate. The 256 x 48 and 256 x 16
SRAMs read with +0.596 and +0.963 ns. Into the six 512 x 32 SRAMs, setup
slack was +4.65 to +5.07 ns and hold slack +0.34 to +0.43 ns at the slow
corner.

Every other class met within 0.05 ns of the repairs' 0.6 ns margin. The miss
is the macro's access time against the period, not logic depth.

Pictures
--------

``flow/congestion_image.tcl`` read a DEF written from the global route's
database into OpenROAD, which routed it globally with the flow's layers and
reserves and drew the cells and its congestion map
(``runs/reports/111/111-cells.png``, ``111-congestion.png``). The map is
OpenROAD's estimate, not the flow router's. The cells fill the logic band
between the two macro rows, with open patches west of centre, north-west and
above the south pin gap. The map is densest in patches of the band's west
and east halves and lighter over the open patches and the channels beside
the macros. Of 50,091 gcells, 11,506 are above 90% and none above 100%. The
flow's own global route had no overflow. Nothing in the pictures points at
the SRAM paths.

The clock tree at the SRAMs
---------------------------

On the trial's placement (``3_place.odb``), the tree stage with its
post-tree repair (``make cts``, 4 threads) was run again in copies of the
trial's folder with the settings below; figures at the slow corner on
placement estimates, from each copy's ``cts_timing.rpt``. The copies were
not kept.

================================== ====================== ================== ==============
tree builder                       registers' clock       512 x 32 SRAMs'     worst setup
                                   (earliest, latest, ns) clock (ns)          (ns)
================================== ====================== ================== ==============
1.4's (-max_skew 0.15)             1.328, 1.597           1.25 to 1.43        -0.46
-useful_skew 0.8                   1.328, 1.597           1.25 to 1.43        -0.46
-max_skew 0.6                      1.350, 1.639           0.88 to 1.23        -0.331
latency +0.5 on the SRAM clock     1.644, 1.915           2.14 to 2.44        -1.210
pins, -latency_as_skew
latency -0.6, -latency_as_skew     1.470, 1.738           0.87 to 0.98        -0.026
latency -0.8, -latency_as_skew     1.593, 1.876           0.85 to 0.94        +0.177
================================== ====================== ================== ==============

``-useful_skew`` built nothing on purpose: the tree builder printed CTS-0925,
no skew on purpose where hold at a clock gate or a port is not checked.
``-max_skew 0.6`` loosened the whole tree and left the line buffer's
``u_ref_prev_2`` late. A latency set on the clock pins with
``-latency_as_skew`` is built relative to the clock's own and then removed
(CTS-9357): +0.5 ns made the SRAMs late, -0.6 and -0.8 ns early. The
registers' clock came 0.14 to 0.27 ns later with a lead than without, and the
tree's wire grew from 248,377 to 275,035 um at -0.8 ns, so the lead costs
clock power; the flow takes it at 0.9 ns (specification, section Speed
grades, subsection Plan) and the whole runs measure the tree's power.
