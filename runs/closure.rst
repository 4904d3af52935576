==========================
Closure of both levels
==========================

.. sectnum::

Runs
====

Run R4 took the slice from synthesis to GDS on the flow of commit
f930b83, and run T2 took the top from synthesis to GDS around R4's
views, on the flow of commit 5e8c7b5 and the commits after it that
changed only the top's settings (listed in the top sections below). Both ran with ``make`` on eight threads in ``build/``, each level
in one invocation from its synthesis on, so no stage was kept from an
earlier run. The RTL is that of 9dea257. Before them, each change below
was tried in a scratch folder on the databases of R3 and T1, and judged
at the clock tree or global route.

Slice outline
=============

The limits now hold the slice's outline at 20,300 um2 or less, the 54%
outline for R3's 10,630 um2 of routed cells, taps and SRAMs. R3 grew
its synthesized cells by 12.4% to routing (4,347 to 4,887 um2), so the
floorplan script now sizes the core for 1.13 times the synthesized
cells. That gives a core of 140.40 um square. A core margin of three
rows (0.81 um) in place of four keeps the outline at 142.02 um
(20,170 um2) with the core on the 0.54 um grid.

Slice clock tree
================

R3's registers spread over 87.8 ps at global route, and its SRAM clock
pins over 86.8 ps. The arrivals at every leaf net were traced to the
root on R3's routed database at SS. Three causes were found.

* The tree builder balances its branches by buffer levels. The leaves
  around the SRAM block (the north strip, the pin channels and the east
  side of the lower row) hang one level deeper than those south of it
  and arrive 40 to 60 ps later (``clknet_leaf_29`` to
  ``clknet_leaf_44`` at 300 to 313 ps against 240 to 270 ps).
* Each SRAM buffer hung on the input of the leaf buffer nearest its pin,
  but was placed beside the pin, so the upper net that fed the leaf ran
  out to it. The pins of pair 2 hung on ``clknet_3_6_0_clk_regs``, a
  third-level net whose leaves were 24 um away, and arrived at 339.7 ps.
* The tree builder left single registers on third-level nets, up to
  44 um from their driver.

The clock script now moves each register on an upper net to the leaf of
its domain with the nearest register, and hangs each SRAM buffer beside
the leaf buffer of the nearest register, on that buffer's input net. It
then pads every branch whose sinks all arrive more than 25 ps before the
latest sink, nearest the root first, with buffers of the branch
driver's kind, as many as keep the branch inside that window, and pads
a gated branch ahead of its gate. Padding a branch below a gate had
made the gate's enable paths 55 ps tighter, and an SRAM buffer on the
leaf's own net had held that leaf's registers early, since the branch
could not be padded without moving the SRAM past the window.

The figures below are the slice's register and SRAM clock arrivals at
global route, at SS.

=========================================  ==========  ==========  ===========  ===========
Slice tree, global route                   Reg. mean   Reg. max    Reg. spread  SRAM pins
                                           (ps)        (ps)        (ps)         (ps)
=========================================  ==========  ==========  ===========  ===========
R3                                         297.4       355.2       87.8         289.3 to 376.1
R4                                         333.7       360.9       54.6         328.8 to 365.9
=========================================  ==========  ==========  ===========  ===========

The padding adds 122 clock buffers (32 um2) and moves the mean
insertion 36 ps later, while the latest sink stays where it was. After
the tree, hold repair inserted 1,244 buffers against R3's 1,598.

Slice power grid
================

R3 dropped 0.70% on VDD and 1.12% on VSS against the slice's 0.5%
share. The grid was rebuilt on copies of R3's routed database and the
sign-off's own IR scripts were run on them, which gave R3's figures
exactly for R3's grid. The worst VSS point, 7.85 mV at
``clkbuf_3_4_0_clk_regs`` (27.32, 105.30), split into 6.24 mV of M1
and M2 rail, 1.17 mV in the M2 to M5 via stack and 0.34 mV above. Rows
that end at the SRAM halo were 3 to 5 um from the last M5 strap, since
the cell grid's straps stop at the halo.

=================================================  ==========  ==========  ===============
Slice grid on R3's cells                           VDD drop    VSS drop    M5 tracks taken
=================================================  ==========  ==========  ===============
R3: M5 every 5.4 um                                0.70%       1.12%       7.9%
pairs at the outer SRAM edges only                 0.70%       0.85%       8.4%
pairs at the pin channel edges only                0.61%       1.12%       8.9%
pairs at every SRAM edge that faces rows           0.42%       0.45%       9.5%
those pairs and M5 every 2.7 um (kept)             0.25%       0.23%       13.7%
=================================================  ==========  ==========  ===============

The flow keeps the last line. The pairs alone left 0.05% of margin on
VSS, and the padded clock tree puts more buffers where the drop is.
Global route of R3 used 10% of the M5 tracks.

Top clock trunk
===============

The tree builder saw each slice clock port as one sink with the slice's
Liberty latency, padded every other branch to it, and fed slice 3 49 ps
after the other three in T1. The slice ports are now left out of its
sinks, and the clock script builds a trunk of its own: a BUFx12f at the
``clk`` pin, and one chain of evenly spaced BUFx12f stages to each port
along the middle of the north channel, every chain with the same number
of stages. The chains to the nearer slices then take extra stages at
their head. On T1's placement the ports arrived at 177.0, 184.6, 175.9
and 183.3 ps after three passes, within 8.7 ps. The top's own tree is
then padded like the slice's, counting each slice port at its arrival
plus the slice's mean register insertion. On T1's placement that put
the top's registers at 416.3 to 445.2 ps, and hold repair after the
tree inserted 1,648 buffers against T1's 4,491.

Top power grid
==============

T1 dropped 3.53% on VDD and 3.42% on VSS against the top's 2.5% share,
with the whole of every M9 strap taken as a source. Of the 24.7 mV at
slice 0, 16.3 mV lay on the slice's own M6 pin strap, because the
analysis draws a slice's current at the middle of each of its supply
pins and the nearest M7 crossing was 4.4 um away, and 7.0 mV on M8,
whose straps were 25 um apart. The top's cells in the centre region
dropped 5.0 mV on M7 and 4.9 mV on M8.

The slices now have an M7 grid of their own with one pair astride the
middle of their M6 pins, and M8 and M9 are 2.0 um wide (the kit's
widest) at pitches of 10.8 and 12.5 um. The specification feeds the
top through bumps at a 50 um pitch for each rail, which sign-off had not
been given. ``flow/lib/bumps.tcl`` now writes them from the floorplan
into ``signoff/cooma_kvg.bumps.toml``, as points on every M9 strap of
the bump's rail under a 16 um pad, on a 25 um checkerboard of both
rails.

=================================================  ==================  ==========  ==========
Top grid on T1's cells                             Sources             VDD drop    VSS drop
=================================================  ==================  ==========  ==========
T1                                                 every M9 strap      3.53%       3.42%
T1                                                 bumps               6.39%       5.70%
slice M7 grid, M8 and M9 2 um wide (kept)          every M9 strap      1.30%       1.22%
the same                                           bumps, pads over    1.54%       1.39%
                                                   two straps
the same                                           bumps, pads over    1.88%       1.67%
                                                   one strap
=================================================  ==================  ==========  ==========

Slice result
============

R4 routed with no router violation after the repair on extracted
parasitics (262 hold buffers, full route again). Its sign-off gave
SIGNOFF PASS with 28 checks passed, slack, clocks and static drop among
them (``signoff run signoff/kvg_slice.toml -j 4 --record``; the first
run of it listed only the four pending rows of R3 as having nothing
left under them, and they were removed). The figures below compare it
with R3.

=========================================  ==============  ==============
Slice, routed                              R3              R4
=========================================  ==============  ==============
outline (um)                               144.72          142.02
utilization (cells, taps, SRAMs)           52.27%          53.86%
setup at SS, sign-off                      +15.7 ps        +17.6 ps
hold at FF, sign-off                       +3.3 ps         +5.5 ps
register clock spread at SS                87.3 ps         57.8 ps
all clock sinks, spread at SS              114.0 ps        68.3 ps
mean register insertion at SS              257.6 ps        294.8 ps
port-register skew (sign-off)              53.7 ps, fail   33.6 ps
clock skew (sign-off)                      not read        53.9 ps
clock-pin slew at TT (sign-off)            140.9 ps, fail  43.4 ps
static drop, worst rail (sign-off)         1.12%, fail     0.24%
hold buffers, share of cell area           3.47%           2.74%
SLVT share of cells                        10.8%           11.40%
power at TT (sign-off)                     65.2 mW         65.8 mW
=========================================  ==============  ==============

The spread is read by the views script at SS on the routed database.
The views script's own slew report at TT reads 69.0 ps on three SRAM
clock pins, where each SRAM buffer (``BUFx4``) drives up to 20 um of
wire from beside its leaf buffer to the pin, while sign-off's clock
check, which passed, reads 43.4 ps as its worst clock-pin slew. Neither
limits SRAM clock pins in the SDC, and a larger SRAM clock buffer would
remove the difference.

Top result
==========

T2 took the top from synthesis to GDS around R4's views. Its die is
640.44 x 156.60 um (100,293 um2, within the 100,900 um2 goal), with the
slices at x = 0.864, 148.176, 349.92 and 497.232 um and y = 4.86 um.
Global route had no overflow, and the router left no violation. The
table compares it with T1.

=========================================  ==============  ==============
Top, routed                                T1              T2
=========================================  ==============  ==============
setup at SS, sign-off (slice views)        +1.6 ps         -7.06 ps, 1 endpoint
hold at FF, sign-off                       -20.7 ps        +1.7 ps
data pins over 320 ps at SS                172             150
worst data slew at SS                      2.79 ns         0.566 ns
static drop, VDD / VSS                     3.53% / 3.42%   under 2.5% / 2.91%
slice clock ports at SS, routed            183 to 232 ps   179.5 to 193.2 ps
core skew, both levels (clock table, SS)   174.6 ps        83.7 ps
core insertion, latest sink (SS)           590.7 ps        527.5 ps
control insertion, latest sink (SS)        418.5 ps        420.4 ps
power at TT (sign-off)                     not read        310.5 mW
=========================================  ==============  ==============

The setup miss is a single path from ``table_read_address[31]_reg`` to
the enable of the walker's tag clock gate (``u_walker.u_tag_gate``).
The enable of a clock gate is captured half a cycle early at its latch,
and the path crosses the centre region from the address register to
the gate.

Every pin over the slew limit lies in the north channel, on the nets
from the top's ``stg_data`` registers and their repeaters to the slices'
staging ports. The repair before routing saw those nets on global-route
parasitics, and detailed routing added the rest. The top's routed
database is not repaired, for the reason given under the ECO below.

The worst VSS point, 2.91% at (423.7, 148.0), lies in the north channel
above slice 2, between two bumps of the rail. VDD passes.

The control tree's latest sink is 0.4 ps over its 420 ps limit at SS,
because the tree is padded at its root toward the core registers' mean
insertion and stops only at the limit, with no margin for routing.

Top ECO
=======

The repair on the top's routed database adds hold and slew buffers,
which need new wires. Routing only the nets that it changed was tried
on T1's routed database with the router's incremental mode, keeping
every other wire. The router still took up every net of the top and
routed it again, and left 4,080 violations after 10 iterations. The
whole-block reroute of the first pass had left 7,269 after 8. The top
therefore keeps its routed database unrepaired (``ECO_REPAIR`` 0), and
its last misses are listed as open.

Threshold swaps after routing
-----------------------------

An ECO that changes no wire is left: a cell swapped for its twin in
another threshold flavour keeps its footprint and pin shapes. The top's
ECO stage now runs ``flow/lib/timing_eco.tcl`` on its routed database
and its extracted parasitics. Cells on the failing setup paths go one
flavour faster, the drivers of pins over the slew limit likewise, and
cells on hold paths under 8 ps one flavour slower. Each swap is kept
only when its own endpoint gains and the worst slack of the other check
stays above its floor, and the swaps are listed in
``reports/timing_eco_swaps.rpt``.

The stage was exercised on the slice's routed database of the clean
rebuild below, before the slice's own ECO, with its setup target raised
to 25 ps from the environment so that it had work to do. The figures
are the stage's own, at SS for setup and slew and at FF for hold.

=========================================  ==========  ==========
Slice routed database, before its ECO      before      after swaps
=========================================  ==========  ==========
setup at SS                                +15.9 ps    +28.3 ps
hold at FF                                 -7.0 ps     -3.4 ps
pins over the slew limit at SS             4           0
cells swapped                              --          113
=========================================  ==========  ==========

Hold gained less than setup, because most cells on the short hold paths
were already of the slowest flavour. The stage has not yet run on a
routed top.

Static drop estimate on the placed top
--------------------------------------

To find the cause of T2's VSS drop before the next routed top, the
drop was estimated on tops placed around the abstract views of the
clean rebuild's placed slice, with the sign-off's layer resistances, the
bump points of ``signoff/cooma_kvg.bumps.toml``, each slice at R4's
65.8 mW and each top SRAM at 2.5 mW, and the top's own cells at 37.3 mW
spread by a vectorless power estimate (the power of each untreed clock
net given to its sinks). The estimate reads higher than sign-off, which
uses the workload's activity, so only its differences between grids are
used. On T2's grid, with the transition limit of the top's SDC, it put
the worst VSS point in the lowest rows of the north channel above slice
2, as T2's sign-off did, and the worst VDD point at a row end beside the
centre SRAMs.

In T2 the slices' grid kept the top's core grid 1 um away on every
side. Above the slices the VSS M5 straps of the north channel then
started at y = 148.5 um, 1.6 um above the slice, and the lowest rows
drew their current along their rails. The halo is now 1 um only at the
slices' east and west edges, where it was needed (PDN-0179), and 0
above and below. Each centre SRAM edge that faces rows also gets an M5
pair, as in the slice.

=========================================  ==========  ==========  ==================
Estimate on the placed top (mV at 0.7 V)   VSS worst   VDD worst   north channel
                                                                   VSS / VDD
=========================================  ==========  ==========  ==================
T2's grid                                  28.3        20.8        28.3 / 17.7
halo 0 above and below the slices          22.7        20.8        18.9 / 17.3
the same and the SRAM edge pairs (kept)    18.9        18.5        17.2 / 14.7
=========================================  ==========  ==========  ==================

With both changes the worst point of both rails is the walker's tag
clock gate in the centre region. The floorplan reported one missing M5
to M6 via (PDN-0110) at the north-east corner of slice 2. No routed top
has been built with the new grid yet.

Clean rebuild
=============

The build folder of R4 and T2 was lost with its machine. ``make
signoff`` was started in a fresh clone at commit cba73ea, on eight
threads, and built the slice again as run R5. The slice's flow is the
same as R4's, and R5 gave R4's figures exactly (setup +17.6 ps at SS,
hold +5.5 ps at FF after its ECO), and its sign-off gave SIGNOFF PASS
with 29 checks passed (``signoff run signoff/kvg_slice.toml -j 4``,
run beside the top's build). R5 took 2 hours 45 minutes from
synthesis to its views, of which detailed routing took 80 minutes and
the ECO's repair and full reroute 70 minutes.

When the run reached the top, it was stopped and started again in the
same clone at commit 0445cee, which changes only the top's flow and
constraints, so every slice stage was kept by its content sums. That
top is run T3.

Top T3
------

T3 ran the top's flow of commit 0445cee around R5 on eight threads: the
transition limit in the top's SDC, the grid that reaches the slices'
north and south edges with the centre SRAM edge pairs, the control tree
padded to 400 ps and the threshold-swap ECO. Placement's repair now
buffered the nets into the slices (969, 465 and 112 buffers in its three
passes), the control tree stopped at a 389.4 ps mean, and hold repair
inserted 4,137 buffers after the tree and 68 after global route. The
router finished with no violation. The swaps changed 50 cells: 41
slower on hold paths and 9 faster at slew misses.

=========================================  ==============  ==============
Top, routed                                T2              T3
=========================================  ==============  ==============
setup at SS, flow after routing            -7.1 ps         +13.7 ps
hold at FF, flow after routing             -0.5 ps         +0.6 ps
hold at FF, after the threshold swaps      --              +4.1 ps
data pins over 320 ps at SS, sign-off      150             8
worst data slew at SS, sign-off            0.566 ns        0.386 ns
flat setup at SS, func                     -7.1 ps         +13.7 ps
flat hold at FF, func / shift              -1.7 / -1.1 ps  +1.2 / -4.1 ps
flat hold at SS, shift                     -0.4 ps         +3.0 ps
slice clock ports at SS                    179.5 to 193.2  184.9 to 194.4 ps
core skew, both levels, SS / FF            83.7 ps / --    80.3 / 81.7 ps
core insertion, latest sink, SS            527.5 ps        528.8 ps
control insertion, latest sink, SS         420.4 ps        395.9 ps
worst hold across the boundary, FF         +22.6 ps        +21.1 ps top to
                                                           slice, +53.4 ps
                                                           slice to top
hold buffers, share of cell area           --              7.09%
SLVT share of cells                        --              7.96%
=========================================  ==============  ==============

The three flat hold misses in shift at FF run from the ``scan_en`` input
to the top's registers ``tile_error_count[2]``, ``[1]`` and ``[4]``
(-4.1, -1.5 and -0.7 ps), through the enable's input buffer alone. An
earlier reading of this record named registers of slice 0 instead.
Every repair stage reads the functional constraints, where ``scan_en``
is held at 0, so these paths are repaired nowhere. The eight pins over
the slew limit are inputs of north-channel repeaters at y = 148 um
(``place4066``, a BUFx3 at x = 164.9 um, is the worst at 386 ps) and
scan-enable pins of some top registers, which global-route parasitics
had put just under the limit; their drivers were already SLVT, so the
swaps could not help them.

T3's sign-off (``signoff run signoff/cooma_kvg.toml -j 6 --record``, with
R5's own sign-off report beside it) gave SIGNOFF OPEN: 28 checks passed
and the electrical check open on the slew rows above. A first sign-off
run in the clone, without the slice's report, counted the slices at no
power and failed its level check, so its drop figure was not used.

Port budgets against the reference register
===========================================

Slice R5 alone missed the budgets taken from T3 with R5 by 11.3 ps of
hold at FF on ``op_ready``, although flat timing passed the same pins
with 3.2 ps. The path report of the slice alone shows the cause:

.. code-block:: text

   153.8   input external delay, from the early clock of the reference register
   217.5   data arrival time at op_data[215]_reg/D
   228.7   data required time
   -11.3   slack (VIOLATED)

The budget file names the register nearest the mean clock arrival, and
the timer counts an input's minimum from that register's early clock
and its maximum from the late one. At SS these lie 24 ps either side of
the mean, and at FF about 9 ps. The figures of the flat block were
counted from the mean, so every budget carried that offset once more
in the slice alone. The bus budget also takes the worse of the two
corners, and the slice's own delay from ``op_ready`` to its first cell
is longer at SS, which cost another 6 ps at FF.

A first correction took the slice alone's figures at a budget of zero
from the same reference register and counted them from its own mean, so
that the difference carried the reference register's offset. R5 alone
then held with +7.7 ps at ``op_ready``, while flat timing of T3 with R5
had +1.2 ps on the same path at FF (``op3_ready`` to
``u_slice3/op_data[215]_reg``). That budget was optimistic by 6.5 ps,
because in the flat block the capturing register's late clock also
carries the variation of the top's part of the tree, which no arrival
seen from the slice contains. It was not kept.

The budgets are now taken from slacks. The slice alone is timed with
every port at a budget of zero from the reference register, and a late
budget is its slack at the port's first cell less the flat slack there
(an early budget the flat slack less its slack). The slice alone against
its budgets then has at each port at most the flat slack, with the
reference register's offset, the top's wire and the top's clock
variation all inside the budget. In scan shift the test enable is left
free where the budgets are taken and checked, as flat timing leaves it,
so that the registers behind clock gates (4,664 of 6,826) are timed and
the three scan ports that reached only those registers get figures.

Budgets taken again from T3 with R5 in each way, and R5 alone against
them:

=========================================  ==============  ==============  ==============
Slice R5 against the budgets of T3         from the mean   reference       slacks
                                                           register
=========================================  ==============  ==============  ==============
func SS, setup / hold                      +17.6 / +20.6   +17.6 / +20.6   +17.6 / +20.6
func FF, hold                              -11.3 (4)       +5.5            -0.3 (1)
shift SS, ports not timed                  3               0               0
shift FF, hold                             -5.7 (4)        +5.5            +2.3
``op_ready`` hold at FF, func              -11.3           +7.7            -0.3
flat ``op_ready`` hold at FF, func         +1.2            +1.2            +1.2
=========================================  ==============  ==============  ==============

The slack budgets leave the slice alone 1.5 ps below flat timing at
``op_ready``, because a bus takes the worse of the two corners' budgets
and both edges take the worse edge's. The miss is the flat hold slack
of 1.2 ps at that pin, which the bus budget passes on. The check was
also seen to fail on a bad input: with every budget of the reference
register form 10 ps harder (``BUDGET_TIGHTEN_PS=10``) it gave -2.3 ps
at ``op_ready``.

Top T4
------

T3's eight slew misses were on nets of 130 to 185 um, each with one
BUFx2 or BUFx3 driver, running mostly on M2 through the north channel
(``net4066``: 126 um of M2, 37 fF and 5.1 kOhm extracted). Global route
had read their slews at 198 to 314 ps, and extraction at 324 to 386 ps,
up to 65% more. Repair at placement and global route now splits every
top net over 120 um and aims 15% under the limit (placement's last pass
inserted 549 buffers in 425 nets, against 112 in 2 in T3). The scan
enable is timed for hold in every repair after the tree. A first try
also timed it for setup at the core clock, where its paths to 2,629
registers missed by up to 22 ps at global route and took the setup
repair from the real paths (setup -22.3 ps). It was stopped before
routing, and the enable is now held out of setup in repair, since its
setup is judged at the shift clock in flat timing.

T4 ran the top's flow of commit 17273ec around R5 on eight threads.

=========================================  ==============  ==============
Top, routed                                T3              T4
=========================================  ==============  ==============
setup at SS, sign-off                      +13.7 ps        +7.1 ps
hold at FF, sign-off                       +1.0 ps         -0.7 ps (1)
data pins over 320 ps at SS, sign-off      8               0
flat setup at SS, func                     +13.7 ps        +7.1 ps
flat hold at FF, func / shift              +1.2 / -4.1 ps  -1.0 / +1.5 ps
core skew, both levels, SS                 80.3 ps         86.9 ps
core insertion, latest sink, SS            528.8 ps        532.2 ps
control insertion, latest sink, SS         395.9 ps        396.4 ps
static drop, top                           1.75%           1.75%
hold buffers, share of cell area           7.09%           6.71%
SLVT share of cells                        7.96%           7.83%
=========================================  ==============  ==============

Sign-off gave SIGNOFF FAIL: 26 checks passed, the electrical check
failed only because the pending slew row had nothing left under it, and
the slack check failed on one hold endpoint at FF, ``op3_ready`` to
``u_slice3/op_ready``, in both modes. Flat timing failed at the same
path (-1.0 ps), and so did the slice alone against the budgets taken
from T4 (-2.3 ps at ``op_ready``).

That input reaches its slice through one input buffer, and its launch
counts from the early clock of the top's reference register. At global
route the path had +22.5 ps of hold at FF, from ``table_line_data[129]``
at 289.3 ps. After routing the reference was ``u_walker.tag_q[1386]`` at
264.1 ps, 25 ps earlier, while the clock at ``u_slice3/clk`` stayed at
136 ps. The top's registers came out 19 ps earlier at SS than global
route had estimated them (mean 482.0 to 462.7 ps), and the trunk to the
slices did not, so the top's registers now sit about 25 ps ahead of the
slices' (464.5 against 487 to 495 ps at SS), which also widens core
skew. T3 had the same shift (481.2 to 462.2 ps).

A repair of the routed database was tried on a copy: ``repair_timing
-hold`` with extracted parasitics inserted 3 buffers, and only their 6
nets lost their wires. The router still assigned tracks for every net
again (125,433 vertical wires) and was stopped at 30% of its first pass
after 6 minutes, at 13 GB, on the way to a full route. So the fix is
made before routing: repair after the tree and after global route pads
the four ``op*_ready`` inputs for 35 ps more than their constraint asks
(T5). Matching the top's tree to the slices after routing, by an
estimate of the clock wires closer to extraction, is left open.

Top T5
------

T5 ran the top's flow of commit 627bc34 around R5 on eight threads,
with the four ``op*_ready`` inputs padded for 35 ps more in repair after
the tree and after global route (4 endpoints and 9 buffers more than
T4). Its sign-off (``signoff run signoff/cooma_kvg.toml -j 6``) gave
SIGNOFF FAIL with 27 checks passed: the slack check failed at FF in both
modes on one endpoint, and the electrical check passed with no slew
miss.

.. code-block:: text

   fail hold/func/FF: -0.007848 ns (at least 0), u_walker.tag_q[163]_reg/QN
        to u_read_issue.page_high_next_q[33]_reg/SI; 1 of 13873 endpoints miss

The ``op3_ready`` path no longer appears among the misses.

=========================================  ==============  ==============
Top, routed                                T4              T5
=========================================  ==============  ==============
setup at SS, sign-off                      +7.1 ps         +3.4 ps
hold at FF, sign-off                       -0.7 ps (1)     -7.8 ps (1)
data pins over 320 ps at SS, sign-off      0               0
flat hold at FF, func / shift              -1.0 / +1.5 ps  -7.8 / -7.8 ps
slice R5 against budgets of the run, FF    -2.3 ps         +5.5 ps
``op_ready`` group hold at FF, budgets     -2.3 ps         +25.7 ps
core skew, both levels, SS                 86.9 ps         85.8 ps
core insertion, latest sink, SS            532.2 ps        534.5 ps
hold buffers, share of cell area           6.71%           6.72%
=========================================  ==============  ==============

The budgets of T5 were taken in its own build folder and are not
committed, since T4 stays the best top. The new miss
is a scan hop from the walker's gated tag tree to the read issuer's
register tree, whose clocks lie 58 ps apart at FF. At global route it
held with +2.6 ps, already under the 6 ps margin, because the nets that
the repair changed were routed again after it. Routing then took
another 10.4 ps: both clocks came out about 11 ps earlier, and the
launching register's clock-to-output fell from 46.2 to 40.5 ps on
extracted parasitics. The same hop held with +1.5 ps in T4.

Both T4 and T5 thus lose 10 to 28 ps of hold between global route and
sign-off on single paths: the hold margin of repair after global route
does not cover the difference between its estimate and extraction on
the top. The next run answers that with a larger hold margin for the
top after global route, or an estimate of the top's clock and short
data wires brought closer to extraction.


Top T6
------

T5's miss was on a path of two registers with no cell between them,
``u_walker.tag_q[163]_reg/QN`` straight into
``u_read_issue.page_high_next_q[33]_reg/SI``, and the threshold swaps
after routing had left it at -7.8 ps although the launching register
had a slower twin. The swap stage took each failing path's cells from
the timer and looked them up in the database by the timer's name. The
database keeps a register's bus index escaped (``tag_q\[163\]_reg``)
and the timer gives it plain, so the lookup failed for every register
and only buffers and gates were ever tried. The stage now takes the
database instance from the timer's cell (commit ec5bb61).

T6 is T5's routed database through the post-route stages of ec5bb61,
built with ``make -o`` on every earlier file of T5's build folder, so
placement, tree and wires are T5's. The swap stage changed 98 cells, 70
of them registers from LVT to RVT, and moved hold at FF from -7.8 to
+0.4 ps with setup at SS unchanged:

.. code-block:: text

   timing_eco: hold round 1, 96 cells one flavour slower
   timing_eco: hold round 2, 2 cells one flavour slower
   timing_eco: hold round 3, 0 cells one flavour slower
   timing_eco: setup at SS 3.4 to 3.4 ps, hold at FF -7.8 to 0.4 ps, 98 cells swapped

The worst hold endpoint is now ``stg_data[134]_reg/SI`` from
``scan_in[16]`` (+0.35 ps at FF in the flow's timing), whose three buffers and register are
already RVT, so no swap is left on it. The hop of T5 holds with
+5.5 ps.

Buffers on the routed database were also tried on a copy of T5, with the
nets of the new buffers routed alone. ``repair_timing -hold`` with a
margin of 10 ps on extracted parasitics added 122 buffers and changed
244 nets. Every net in the database still had its guides from global
route, and the router routes again each net that has guides, which is
why the earlier try assigned tracks for every net. With the guides
cleared on the 29,792 untouched routed nets, track assignment took only
the changed nets (807 vertical wires), but each pass of the router still
visited the whole die, about 26 minutes a pass at six threads, most of
it on the four slice regions:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 525.    (first pass, 26 min 32 s)
   [INFO DRT-0199]   Number of violations = 265.    (second pass)

It was stopped there, since the swaps had closed the miss without a new
wire, and the buffer stage is not in the flow.

Sign-off of T6 (``signoff run signoff/cooma_kvg.toml -j 5``) gave
SIGNOFF FAIL with 28 checks passed. The slack check failed only on the
pending hold row, under which nothing failed any more, and every timing
item passed, the worst being hold at FF from ``scan_in[16]`` to
``stg_data[134]_reg/SI``. With the pending rows removed, ``signoff run
--only slack`` on the same database passed the slack check.

.. code-block:: text

   pass hold/func/FF: 0.002901 ns (at least 0), scan_in[16] to stg_data[134]_reg/SI
   fail pending/hold/*: nothing fails under the pending row cooma_kvg:slack:hold/*: remove the row

=========================================  ==============  ==============
Top, routed                                T5              T6
=========================================  ==============  ==============
setup at SS, sign-off                      +3.4 ps         +3.4 ps
hold at FF, sign-off                       -7.8 ps (1)     +2.9 ps
flat setup at SS, func                     +3.4 ps         +3.4 ps
flat hold at FF, func / shift              -7.8 / -7.8 ps  +5.4 / +5.4 ps
worst cross-boundary hold at FF            not kept        +32.0 / +34.2 ps
core skew, both levels, SS / FF            85.8 ps         85.8 / 85.0 ps
core insertion, latest sink, SS            534.5 ps        534.5 ps
static drop, top, VDD / VSS                1.75 / 1.48%    1.75 / 1.48%
power at TT, workload                      311.5 mW        311.5 mW
slice R5 against the budgets of T6         not committed   all pass
hold buffers, share of cell area           6.72%           6.72%
SLVT share of cells                        7.83%           7.82%
=========================================  ==============  ==============

The cross-boundary pair is top to slice and slice to top. Slice R5
against the budgets taken from R5 in T6 passes in both modes at both
corners: hold at FF +5.5 ps over the whole slice and +25.7 ps at
``op_ready``, setup at SS +17.6 ps.
