=========================
First routed slice
=========================

.. sectnum::

Run
===

Run R1 took the slice from placement through scan stitching, clock
tree, repair, routing, fill and GDS (``make BUILD=build/full_route
gds-slice views-slice``, four threads). The layout scripts were
committed only after the run, and some of them were still being changed
for the top while it ran.
Its RTL was that of commit 2ee2005, before the location-bit timing
change, so its figures stand for the flow, not for the current RTL. Detailed routing took 51
minutes.

Stages
======

The slack at each stage is below, from the flow's own reports. The
global-route figures use estimated parasitics of the routed guides, and
the final figures extracted ones.

======================  ==========  ==========  ==========  ==========
Stage                   Setup SS    Hold SS     Setup FF    Hold FF
======================  ==========  ==========  ==========  ==========
clock tree built        -195.8      -62.6       +293.7      -47.6
after repair            +10.1       +19.3       +280.7      +6.0
global route            -57.9       -16.9       +237.0      -32.0
final, extracted        -0.4        -0.0        +231.0      +2.1
======================  ==========  ==========  ==========  ==========

The tree was built with the eight SRAM clock pins taken off and hung on
the register tree; hold repair after it inserted 1,393 hold buffers for
666 endpoints, and 293 more after global route. The four scan chains
hold 1,708, 1,706, 1,706 and 1,706 flops.

The global route had no overflow (usage 20.18%), and the router ended
with 0 violations and the antenna check with 0. The design area is
10,677 um2, 57% of the core, against 54% at placement.

Clock
=====

Insertion delay at the slow corner is below, from the final report.

=============  ======  ========  ========  ========  ==========
Sinks          Pins    Min (ps)  Mean      Max       Spread
=============  ======  ========  ========  ========  ==========
registers      6,826   250.6     277.0     325.1     74.4
SRAM clocks    8       304.0     312.1     326.1     22.1
clock gates    40      138.2     170.8     197.9     59.7
all sinks      6,834   250.6     --        326.1     75.4
=============  ======  ========  ========  ========  ==========

The mean of 277 ps is 47 ps over the 230 ps planned inside the slice,
and the spread of 75 ps is over the slice's 40 ps share of the skew
budget, though within the 100 ps of the whole. The worst clock-pin slew
at the typical corner is 89.6 ps, over the 60 ps limit on 4 register
pins.

Open after this run
===================

* Setup at SS misses by 0.4 ps on a clock-gate enable path
  (``row_valid_reg`` to ``u_info_gate0``).
* Skew and insertion inside the slice are over their budgets, and 4
  clock pins are over the slew limit.
* Utilization rose 3 points with the tree and hold repair; the
  floorplan check holds only the placed database to 54%.
* The run was not repeated on the current RTL before this record, and
  the sign-off command has not read its GDS.

Second routed slice
===================

Run R2 repeated R1 on the RTL of commit 9dea257, the current slice, in
``build/full_route2`` with the layout scripts as committed after R1.
The router again ended with 0 violations.

======================  ==========  ==========  ==========  ==========
Stage                   Setup SS    Hold SS     Setup FF    Hold FF
======================  ==========  ==========  ==========  ==========
clock tree built        -176.7      -64.0       +282.7      -53.2
after repair            +6.3        +16.9       +256.2      +5.7
global route, before    -249.8      -122.0      +106.3      -149.5
repair
global route, after     -20.8       +17.8       +225.1      -2.2
repair
final, extracted        -11.0       +11.9       +219.6      -7.6
======================  ==========  ==========  ==========  ==========

The worst final setup path is inside the transpose array
(``u_transpose.across_reg`` to ``u_transpose.array_row[346]_reg``), the
same place as the worst placed path of P3, and fast-corner hold misses
by 7.6 ps (TNS -35 ps). The register sinks now spread from 264.5 to
431.7 ps, 167 ps, and two SRAM clock pins sit 40 ps later than the
others; the typical clock-pin slew reaches 113.5 ps on 4 pins. The
large miss at global route before repair and the late sinks were not
diagnosed before this record. Area is 10,708 um2, 57% of the core.

Sign-off on the routed slices
=============================

Timing, layout, decks and equivalence of ``signoff run`` were run on
both routed slices from scratch copies of the configuration, with
their own output folders. Placement, grid, LVS, equivalence (with
``scan_en`` held at 0), macros, parasitics, corners, constrained,
exceptions, SDC, routing, power and DRC (0 markers on 40 of 196
windows) passed on both. The checks that failed are below.

=====================  ===========================  ===============================
Check                  R1                           R2
=====================  ===========================  ===============================
slack                  setup -0.44 ps at a clock    16 setup endpoints, worst
                       gate enable; hold -0.77 ps   -11.0 ps; 12 hold endpoints on
                       on ``scan_in[3]``            SRAM ``wd_in`` at FF
clocks                 slew 89.6 ps (limit 60)      slew 113.5 ps; port skew
                                                    54.4 ps (limit 47.15)
electrical             passed                       data slew on 39 pins, up to
                                                    341 ps (limit 320)
ir                     0.518% (limit 0.5%)          passed, 0.495%
=====================  ===========================  ===============================

The sign-off's clock figures are a mean insertion of 256 ps (R1) and
265 ps (R2) and skew of 72.7 ps and 155.5 ps. Hold buffers are 2.5% and
3.7% of cell area.

The late clock branches have one cause in both runs. The four clock
gates of the key stream sit in the SRAM pin channel at about (87, 100)
um, and their gated branches cross the block of SRAMs, so the routed
latency of those leaves reaches 390 to 430 ps against about 270 ps
estimated; one such leaf carries 5 sinks about 40 um from its buffer.
Splitting clock wires over 25 um made skew worse (292 ps), and balancing
around the SRAMs gave 65 pins over the slew limit, so both were dropped.
The fix is in placement: keep the scale registers beside their gates, or
drive them from a stronger gate. The data slew misses of R2 come from a
placement buffer at (51, 98) um driving 48 loads across the SRAMs.

Top after the tree
==================

The top was placed, stitched and given its clock tree with R1's slice
views: chains 16 to 18 hold 2,090, 2,090 and 2,091 core flops (the odd
one with an inverter) and chain 19 holds 208 control flops. The slice
clock ports arrive at 196 to 215 ps and the top's own flops at 482 to
545 ps, mean 515 ps, far above the planned 400 ps. Padding ``ctl_clk``
to the core's mean would take it to 521 ps, over its own 420 ps limit,
so the padding now stops at 420 ps. Global route overflowed by 5 tracks
in the south channel under slice 2, beside the east end of
``m_axi_rdata``, where top logic was placed in the 5 um channel; with
a smaller layer adjustment it had no overflow, but the incremental
route after hold repair made no progress in 45 minutes and was
stopped. The top has no routed database. The next step is a placement
blockage over the south channel that leaves room only for the port
buffers, and a shorter core tree at the top.
