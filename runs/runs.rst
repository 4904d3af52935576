=========================
Cooma-KVG runs
=========================

.. sectnum::

Runs of the flow
================

Each run of the flow that decided something is listed below. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of
setup uncertainty; placed runs use ideal clocks at zero latency, and
R1 the built tree with extracted parasitics, with hold at the fast
corner (FF). Hold, overflow and DRC columns read "not
run" until a run reaches the stage that measures them. Area is the
placed design area (standard cells, taps and macros).

====  ==========  =========  ========  ========  ========  ========  =========  ==========  =====================
Run   Level       Stage      WNS (ps)  TNS (ps)  Hold      Overflow  DRC        Area (um2)  Record
====  ==========  =========  ========  ========  ========  ========  =========  ==========  =====================
P1    kvg_slice   global     -95.6     -2,968.6  not run   not run   not run    10,145      placement.rst
P1    cooma_kvg   global     -126.1    -461.5    not run   not run   not run    83,204      placement.rst
P2    kvg_slice   placed     +3.3      0         not run   not run   not run    10,145      placement.rst
P2    cooma_kvg   placed     +16.7     0         not run   not run   not run    83,204      placement.rst
D1    cooma_kvg   synthesis  --        --        --        --        --         --          prefetch-depth.rst
P3    kvg_slice   placed     +40.2     0         not run   not run   not run    10,128      placement.rst
P3    cooma_kvg   placed     +36.4     0         not run   not run   not run    82,860      placement.rst
R1    kvg_slice   routed     -0.4      -0.4      +2.1 FF   0         0          10,677      slice-route.rst
R2    kvg_slice   routed     -11.0     -77.0     -7.6 FF   0         0          10,708      slice-route.rst
R3    kvg_slice   routed     +15.7     0         +3.3 FF   0         0          10,622      full-pass.rst
T1    cooma_kvg   routed     -0.7      -0.7      -20.7 FF  0         0          90,270      full-pass.rst
R4    kvg_slice   routed     +17.6     0         +5.5 FF   0         0          10,617      closure.rst
T2    cooma_kvg   routed     -7.1      -7.1      +1.7 FF   0         0          not kept    closure.rst
R5    kvg_slice   routed     +17.6     0         +5.5 FF   0         0          10,617      closure.rst
T3    cooma_kvg   routed     +13.7     0         +1.0 FF   0         0          87,120      closure.rst
T4    cooma_kvg   routed     +7.1      0         -0.7 FF   0         0          87,228      closure.rst
T5    cooma_kvg   routed     +3.4      0         -7.8 FF   0         0          87,231      closure.rst
T6    cooma_kvg   routed     +3.4      0         +2.9 FF   0         0          87,231      closure.rst
R6    kvg_slice   routed     +17.6     0         +5.5 FF   0         0          10,617      release-1.0.rst
T7    cooma_kvg   routed     +3.1      0         +4.1 FF   0         0          87,231      release-1.0.rst
E1    cooma_kvg   ECO route  not run   not run   not run   --        2          not run     eco-1.1.rst
E2    cooma_kvg   ECO route  not run   not run   not run   --        23         not run     eco-1.1.rst
E3    cooma_kvg   routed     +9.7      0         +0.6 FF   --        91 / 71    87,263      eco-1.1.rst
E4    cooma_kvg   ECO route  not run   not run   not run   --        0 / 17     not run     eco-1.1.rst
R7    kvg_slice   routed     +15.7     0         +2.9 FF   0         0          10,619      sram-check-derate.rst
T8    cooma_kvg   routed     +9.7      0         +6.7 TT   0         0          87,216      sram-check-derate.rst
R8    kvg_slice   routed     +8.4      0         +7.0 FF   0         0          10,643      sram-check-derate.rst
T9    cooma_kvg   routed     +5.5      0         +5.7 FF   0         0          87,226      sram-check-derate.rst
S1    kvg_slice   slew ECO   not run   not run   not run   --        1,465      not run     slew-repair.rst
S2    kvg_slice   slew ECO   not run   not run   not run   --        684        not run     slew-repair.rst
S3    kvg_slice   slew ECO   not run   not run   not run   --        360        not run     slew-repair.rst
R9    kvg_slice   routed     +8.4      0         +7.0 FF   0         0          10,643      slew-repair.rst
T10   cooma_kvg   routed     +18.0     0         +6.7 SS   0         0          87,308      slew-repair.rst
R10   kvg_slice   routed     +8.4      0         +7.0 FF   0         0          10,643      slew-repair.rst
T11   cooma_kvg   routed     +13.8     0         +7.3 SS   0         0          87,308      slew-repair.rst
====  ==========  =========  ========  ========  ========  ========  =========  ==========  =====================

The top's area includes the four slices as macros, 138.78 um square up
to P3 and 144.72 um square in T1. R3 and T1 ran on the RTL of 9dea257
with the flow of the first full pass, on eight threads; their DRC
column is the router's count, and the sign-off's deck results are in
the record.
R4 ran the flow of commit f930b83 and T2 that of commit acb9c60, on
eight threads. Their slack and hold columns are the sign-off's, after
extraction; R4's area is its 53.86% of the 19,712 um2 core, and T2's
design area was not read before its build folder was lost. R5 is R4's
flow built again from a fresh clone, with the same figures. T3 ran the
top's flow of commit 0445cee around R5; its slack and hold columns are
its sign-off's. T4 and T5 ran the top's flows of commits 17273ec and
627bc34 around R5 in the same way. T6 is T5's routed database through
the post-route stages of commit ec5bb61 (``make -o`` on T5's earlier
files). R6 and T7 are release 1.0, one ``make signoff`` in a fresh clone
that stands for commit 948455d. E1 and E2 are the ECO of release 1.1 on T7's
routed database, with the route stages of commits 120517a and a5e9932;
their DRC column is the router's count in the ECO's region when each was
stopped, and the stages after the route have not run. E3 is the flow of
commit 2491faf on the same database, through every stage and sign-off;
its slack and hold are the sign-off's, and its DRC column gives the
items of sign-off's routing check and the markers of its DRC deck. E4
is the route with held wires as obstructions and the full database's
check, in rounds by hand; its DRC column gives round 4's router count
and the markers between a routed and another net in the router's
checker on the full database (43 after round 1, 18 after round 3).
P1 and P2 ran on the RTL as it stood before the first commit of the
RTL; P3 ran on commit 9dea257, with ``make BUILD=build/rel
place-slice abstract-slice place-top check-floorplan ci-flow`` in 6
minutes 42 seconds on four threads.
R7 and T8 are one ``make signoff`` in a fresh clone of commit 38cd337
on 12 threads, the first with the SRAMs' setup and hold checks derated;
T8's hold column is its worst corner, TT (+7.1 ps at FF). R8 and T9 are
the same for commit e995abe, with the clock tree changes. R9 and T10
are the same for commit ef94450, and R10 and T11 for commit 843b672,
with the slew repair. S1 to S3 are
trials of the slew stage on R9's routed slice with a forced target;
their DRC column is the router's count when each ended.
