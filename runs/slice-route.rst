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
Its RTL was the slice as it stood between commits 0daab2a and 9dea257,
before the location-bit timing change was complete, so its figures
stand for the flow, not for the current RTL. Detailed routing took 51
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
