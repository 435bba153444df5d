Run 085: ports of the release 1.3.1 layout
==========================================

``make FLOW_DIR=build/eco FLOW_VARIANT=eco port-report`` at commit 2bc2e4f on
the ECO layout of run 081 (the same DEF as release run 082), slow corner,
with the flow's extraction in sign-off's manner. The east outputs leave with
at most 0.085 ns of transition (``out_mvx[1]``) and keep at least 1.788 ns
of slack, as in release 1.3 (run 074): the patch moved no output driver and
no register that launches a port. ``ref_prev_ready`` still leaves with
0.726 ns of transition and keeps 2.623 ns (run 074: 2.622 ns). The report
is ``runs/reports/085-ports.txt``.
