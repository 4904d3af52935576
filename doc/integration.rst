=====================================
Cooma-KVG integration notes
=====================================

.. sectnum::

Cooma-KVG is placed as one block between the fabric and one systolic
array, abutting the array on its south edge. These notes give what the
chip needs to provide and what it can expect. The ports and registers
are in the interface document, and the floorplan and clocking in the
specification.

Placement and pins
==================

The block is a rectangle of 640.44 x 156.60 um, long side south. The
operand buses, the tile request and the AXI4 read port are on the south
edge in the array's column order, with column 0 at the west end, as
listed below. Clocks, resets, AXI4-Lite and scan are on the north edge.

=========================  ===================================================
South edge, west to east   Ports
=========================  ===================================================
under slice 0              ``op0_data[0]`` to ``op0_data[255]``, then
                           ``op0_valid``, ``op0_ready``, ``op0_first``,
                           ``op0_kind``, ``op0_error``
under slice 1              ``op1_*`` in the same order
centre region              ``tile_req_*``, then the AR channel, then the R
                           channel with ``m_axi_rdata`` last
under slices 2 and 3       ``op2_*``, ``op3_*`` in the same order
=========================  ===================================================

The block uses metal up to M7 for signals and M8 and M9 for power. The
chip's power bumps reach it on M9.

Clocks
======

``clk`` runs at 1.06 GHz. ``ctl_clk`` runs at 530 MHz, is divided from
``clk`` by the chip's clock controller, and enters on its own pin with
each rising edge on a rising edge of ``clk``. The block times the two
together and has no synchronizer between them, so the divider must keep
that phase.

Every port delay of the block is counted from the mean arrival of its
clock at the block's own port registers. The fabric and the array must
therefore be clocked with the same insertion delay as those registers.
In T4 with R5 the core registers and SRAMs arrive at 485.1 ps on
average at SS and 325.0 ps at FF, and the control registers at
392.7 ps at SS and 251.0 ps at FF, after the clock pins (clock table
below). The budgets are 470 ps outside the block on the AXI4 read port,
330 ps on the array edge and 1,040 ps on AXI4-Lite.

Power
=====

The block has one supply, VDD at 0.7 V, and ground, VSS. Its supply
pins are its own M9 straps, 2.0 um wide at a 12.5 um pitch across the
whole die, over M8 straps of the same width at a 10.8 um pitch. No
signal of the block uses M8 or M9. The chip's bumps are expected on
those straps on a 25 um checkerboard of the two rails (50 um between
bumps of one rail), with pads of about 16 um. Sign-off takes that bump
pattern as its sources (``signoff/cooma_kvg.bumps.toml``, written from
the floorplan by ``flow/lib/bumps.tcl``), so a package with fewer or
narrower bumps must be analysed again. The static drop is shared as
2.5% in the top and 0.5% in each slice.

Resets
======

Both resets are active low and synchronous to their clocks at the pin.
``rst_n`` must be held for at least 4 cycles of ``clk`` and
``s_axil_aresetn`` for at least 2 cycles of ``ctl_clk``. The fabric must
be reset with ``rst_n``, because reads outstanding at the reset are
dropped inside the block. Software can read STATUS.CORE_RESET to see
when the core domain has left reset.

Scan
====

The block has 20 scan chains with one shared enable. Chains 0 to 15 run
through the slices, four each; chains 16 to 18 through the top's core
flops and chain 19 through its control flops, so no chain crosses
between clocks. Scan shift is timed at 100 MHz. The SRAMs are disabled
while ``scan_en`` is high. Every flop is a scan flop (``SDFH``, whose
scan path inverts), and the chains are stitched by location after
placement and reordered by clock leaf after the clock tree. The chain
lengths are in each level's ``reports/scan_chains_cts.rpt``: 1,706 to
1,708 flops in each slice chain, 2,090 or 2,091 in chains 16 to 18 and
208 in chain 19.

Software
========

A job is written as its token count, block-table base, KV-cache base
and page stride, and started with CONTROL.START. The array may request
tiles before the start; they are held until it. Software that changes
a block-table entry used by an earlier job writes CONTROL.FLUSH before
the next start.

Hand-off views
==============

``make views-slice gds-slice views-top gds-top`` writes the views below
into each level's build folder. Liberty views are written with one
corner loaded in each session and from constraints without a driving
cell on the clock, so the fast view keeps the fast clock-to-output.

==========================  ==================================================
File                        Content
==========================  ==================================================
``final.gds``               layout; the top's holds the slices' own layout
``views/NAME.lef``          abstract with pins and obstructions
``views/NAME_slow.lib``     timing model at SS, 0.63 V, 100 C
``views/NAME_typical.lib``  timing model at TT
``views/NAME_fast.lib``     timing model at FF
``views/NAME.v``            final netlist with scan and clock tree
``views/NAME.spef``         extracted parasitics
``views/NAME.sdc``          constraints of the functional mode as applied
==========================  ==================================================

Slice port budgets
==================

The port budgets of the slice are held in
``constraints/kvg_slice_budget_func.sdc`` and
``constraints/kvg_slice_budget_shift.sdc``. Each is a complete set of
constraints of the slice for its mode: the clock, case analysis,
margins, drivers and loads of the slice's own constraints, then a
maximum and a minimum input or output delay for each port bus. The
delays count from the mean clock arrival at the slice's registers, as
the slice's own do, so either file can stand in for the slice's own
constraints of its mode. One set holds in all four placements at SS and
FF.

The budgets are taken from the routed block, both levels linked flat
with their extracted parasitics, in each mode at SS and FF. For every
port bit of each placement, the worst setup and hold slack of each edge
is read at the first cell inside the slice. A hierarchical pin has no
timing node, so the slice alone is then timed with every port at a
budget of zero from the reference register that the budget file names,
and read at the same cells. A late budget is the slack alone less the
flat slack, and an early budget the flat slack less the slack alone.
The slice alone against its budgets therefore has at each port at most
the slack that the flat block has there. The budget carries what the
slice alone cannot see: the wire and slew that the top gives the port,
the top's part of the clock tree with its variation, and the early or
late clock of the reference register (the register nearest the mean),
from which the timer counts a budget and which lies 24 ps either side
of the mean at SS. A buffer or inverter at a port is read at its far
side, because its delay depends on the slew that the other level gives
it. A bus takes the worst of its bits over the four placements and both
corners, rounded away from the slice to the picosecond.

In scan shift the timer passes only a falling clock edge through the
kit's clock gate (``ICGx1``) while its test enable is held high, so
4,664 of the 6,826 registers of each slice would have no rising clock.
The test enable is therefore left free in shift, where the budgets are
taken and where they are checked, as in flat timing, and every register
is timed. The enable itself carries no budget, since the mode holds it.

``checks/port_budget/run`` writes both files from the routed databases
in ``build/``. ``SLICE_DIR`` and ``TOP_DIR`` name other databases, and
``SLICE_RUN`` and ``TOP_RUN`` name the runs for the header line of the
files. The script fails on a missing file, a figure line that it cannot
read and a port that one level times and the other does not.

The committed budget files were written from slice R5 in top T4. The
margin of each placement against the budget is given below, in ps, as
late / early margin, from ``build/checks/port_budget/budget_margins.rst``
of that run. The late margin is the budget less the placement's latest
figure, and the early margin is the placement's earliest figure less
the budget. Each interface is shown at its worst bus, so a margin near
0 marks the placement that sets a budget.

================  =====  =============  =============  =============  =============
Interface         Mode   u_slice0       u_slice1       u_slice2       u_slice3
================  =====  =============  =============  =============  =============
Staging writes    func   0.1 / 51.9     59.8 / 2.1     103.1 / 0.2    5.3 / 4.6
Tile commands     func   0.1 / 40.7     118.4 / 0.6    69.6 / 16.3    0.1 / 56.9
Credits           func   87.1 / 68.5    228.7 / 0.1    113.8 / 35.0   0.4 / 107.3
Operand stream    func   0.9 / 5.3      3.1 / 0.2      0.9 / 0.1      0.1 / 0.8
Reset             func   93.7 / 68.9    221.3 / 0.2    93.5 / 66.7    0.3 / 112.1
Scan              func   0.3 / 57.6     92.2 / 0.5     83.9 / 17.1    0.5 / 53.1
Staging writes    shift  0.0 / 51.3     59.8 / 2.5     103.1 / 0.1    5.3 / 5.0
Tile commands     shift  0.1 / 40.1     118.4 / 0.0    69.6 / 15.7    0.0 / 56.3
Credits           shift  87.1 / 69.1    228.7 / 0.6    113.8 / 35.5   0.4 / 107.9
Operand stream    shift  0.8 / 5.3      3.0 / 0.3      0.8 / 0.0      0.2 / 0.9
Reset             shift  93.7 / 69.3    221.3 / 0.6    93.5 / 67.1    0.3 / 112.5
Scan              shift  0.2 / 57.7     92.1 / 0.4     83.8 / 17.0    0.7 / 53.2
================  =====  =============  =============  =============  =============

Every margin is at least 0, so each placement meets the budget. The
late staging-write budget is set by slice 0, and the late tile, credit
and reset budgets by slice 3.

Several budgets are easier than the port entries of the slice's sign-off
configuration, which ask for a minimum of at most 0 ps and a maximum of
at least 400 ps on the operand stream and 500 ps elsewhere. For example
``op_data`` has a maximum of 363 ps and a minimum of 9 ps, and every
input has a minimum above 0 ps but ``op_ready`` (-16 ps). Those entries must
follow the budgets before a budget file replaces the slice's own
constraints in sign-off.

Slice against its budgets
-------------------------

``checks/budget_check.tcl`` times the routed slice alone, from its
database and SPEF, against the budget file of one mode at one corner.
It fails on any negative setup or hold slack, on a port that the mode
does not hold constant and that starts or ends no timed path, and on a
port delay that is not in the generated form. ``BUDGET_TIGHTEN_PS``
makes every budget harder by that many ps to test the check, and it
cannot make one easier. Slice R5 against the committed budgets gives
the results below, in ps: the worst slack of the whole run and that of
the worst port group.

==============  ==========  ==========  ============================  ============================
Mode, corner    Setup       Hold        Worst port group, setup       Worst port group, hold
==============  ==========  ==========  ============================  ============================
func, SS        +17.6       +20.6       ``scan_in`` +72.6             ``op_ready`` +50.2
func, FF        +201.4      -2.3 (2)    ``scan_out`` +201.4           ``op_ready`` -2.3
shift, SS       +7,466.7    +20.6       ``scan_in`` +7,466.7          ``op_ready`` +49.1
shift, FF       +7,588.9    +0.3        ``scan_out`` +7,588.9         ``op_ready`` +0.3
==============  ==========  ==========  ============================  ============================

The two failing endpoints lie behind ``op_ready``. Flat timing of T4
with R5 misses hold by 1.0 ps on the same path in slice 3 at FF
(``op3_ready`` to ``u_slice3/op_data[215]_reg``), and the bus budget,
which takes the worse corner and the worse edge, leaves the slice alone
1.3 ps below that. Every other port group holds.

Clock table
===========

``checks/clock_table.tcl`` reads the routed block flat in functional
mode at one corner. It gives the late rising clock arrival at each
slice clock port, at the SRAM clock pins by group (the four bank pairs
of each slice, the page-number cache and the destination table), at the
top's registers by region and domain, and over every core-domain
register and SRAM clock pin of both levels. It also gives the worst hold
path across the boundary each way. It fails when core skew is over
100 ps, core insertion over 595 ps or control insertion over 420 ps,
and when a slice clock port, a bank pair or a crossing path is not
found.

An excerpt of the table at SS for slice R5 in top T4 follows
(``build/checks/clock_table.txt`` of that run). The bank pairs and
registers of slices 1 to 3 lie within 10 ps of those of slice 0 with the
same spread, and they are left out here.

::

    group                                          clock     sinks      min     mean      max   spread
    u_slice0 clock port                            clk           1    188.6    188.6    188.6      0.0
    u_slice1 clock port                            clk           1    192.5    192.5    192.5      0.0
    u_slice2 clock port                            clk           1    189.9    189.9    189.9      0.0
    u_slice3 clock port                            clk           1    196.6    196.6    196.6      0.0
    u_slice0 SRAMs, pair 0 key ping                clk           2    477.9    501.2    524.5     46.6
    u_slice0 SRAMs, pair 1 key pong                clk           2    502.6    503.0    503.4      0.8
    u_slice0 SRAMs, pair 2 value ping              clk           2    480.9    483.0    485.1      4.3
    u_slice0 SRAMs, pair 3 value pong              clk           2    500.4    500.5    500.5      0.0
    top destination table (fakeregfile_128x64)     clk           4    452.0    452.9    454.0      1.9
    top page-number cache (fakeram_256x64)         clk           2    455.9    462.8    469.8     13.9
    top registers, centre region                   clk        5485    445.3    464.5    479.8     34.5
    top registers, north channel                   clk         786    463.0    468.9    480.6     17.6
    u_slice0 registers                             clk        6826    456.2    487.2    514.0     57.8
    top control registers                          ctl_clk     208    389.3    392.7    396.4      7.1

    core domain, registers and SRAMs               clk       33613    445.3    485.1    532.2     86.9
    control domain, registers                      ctl_clk     208    389.3    392.7    396.4      7.1

    hold across the boundary, worst path              slack  start point, end point
    top to slice                                      106.2  stg_data[128]_reg/QN
                                                             u_slice1/staged_data[0]_reg/D
    slice to top                                      100.3  u_slice1/u_read.gen_stream[1].u_stream.command_taken_reg/QN
                                                             u_tile_dispatch.credit_tile_q[3]_reg/D

    check                                             value    limit  result
    core insertion                                    532.2      595  ok
    control insertion                                 396.4      420  ok
    core skew                                          86.9      100  ok

    result                                         PASS

At FF the slice ports arrive at 123.8 to 136.0 ps, the latest core sink
at 377.5 ps, and the core skew is 83.0 ps. The worst crossings at FF are
+29.6 ps from the top's ``stg_data[381]_reg`` into a slice and +43.2 ps
from ``u_slice1/u_read.gen_stream[0].u_stream.command_taken_reg`` to the
top's tile dispatcher.

The top's registers arrive about 25 ps ahead of the slices' at SS
(464.5 ps against 487.2 to 494.9 ps), although the tree builder placed
them with the slices. Routing made the top's own tree faster than the
global-route estimate by 19 ps, and the trunk to the slices did not
change. Core skew stays within its limit, and this offset is an open
item of the flow.

Open items
==========

The block is not signed off. The items below are open in the best
routed pair, slice R5 and top T4, and each stands with its figure and
cause in ``signoff/pending``.

=====================================  =========================================
Item                                   Figure
=====================================  =========================================
top hold at FF, both modes             -0.7 ps at ``op3_ready`` into
                                       ``u_slice3/op_ready`` (1 endpoint)
flat hold at FF, func                  -1.0 ps at ``op3_ready`` into
                                       ``u_slice3/op_data[215]_reg``
slice against its port budgets         hold -2.3 ps at FF on ``op_ready``
=====================================  =========================================

Until they are closed, the top's hand-off views carry its hold miss at
``op3_ready``.
