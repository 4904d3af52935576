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
In T6 with R5 the core registers and SRAMs arrive at 485.6 ps on
average at SS and 325.3 ps at FF, and the control registers at
392.3 ps at SS and 250.8 ps at FF, after the clock pins (clock table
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
208 in chain 19. In release 1.1 the 32 registers of QUEUE_EMPTY_COUNT
join chain 17, which then holds 2,122 flops; every other chain keeps
its length. A test program for 1.1 shifts chain 17 for 2,122 cycles.

Software
========

A job is written as its token count, block-table base, KV-cache base
and page stride, and started with CONTROL.START. The array may request
tiles before the start; they are held until it. Software that changes
a block-table entry used by an earlier job writes CONTROL.FLUSH before
the next start.

Hand-off views
==============

Each level's views are written into its build folder by the make
targets below. Liberty views are written with one corner loaded in each
session and from constraints without a driving cell on the clock, so
the fast view keeps the fast clock-to-output.

==========================  ==========================  ==================================================
File                        Make target                 Content
==========================  ==========================  ==================================================
``final.gds``               ``gds-slice``, ``gds-top``  layout; the top's holds the slices' own layout,
                                                        so it is the assembled block
``views/NAME.lef``          ``views-slice``,            abstract with pins and obstructions
                            ``views-top``
``views/NAME_slow.lib``     same                        timing model at SS, 0.63 V, 100 C
``views/NAME_typical.lib``  same                        timing model at TT
``views/NAME_fast.lib``     same                        timing model at FF
``views/NAME.v``            same                        final netlist with scan and clock tree
``views/NAME.spef``         same                        extracted parasitics
``views/NAME.sdc``          same                        constraints of the functional mode as applied
==========================  ==========================  ==================================================

NAME is ``kvg_slice`` in ``build/kvg_slice/`` and ``cooma_kvg`` in
``build/cooma_kvg/``. The figures in these notes come from slice R5 and
top T6, whose views are rebuilt by the same targets from the committed
files.

Some views are estimates. The kit gives the two SRAM macros a typical
timing view only, which every corner reads, so every path through an
SRAM in the slow and fast views of both levels is an estimate on that
view with a 10% derate: the macros' delays take 0.90 early and 1.10
late, and their setup and hold checks 1.10. The top's netlist, SPEF
and Liberty views treat each slice as a block and take its timing from
the slice's own Liberty views, so the top's views hold the slices only
as abstracts; flat timing reads both levels' netlists and SPEF
instead. Power and static drop count each SRAM at the 2.5 mW that the
specification gives.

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

The committed budget files were written from slice R5 in top T6. The
margin of each placement against the budget is given below, in ps, as
late / early margin, from ``build/checks/port_budget/budget_margins.rst``
of that run. The late margin is the budget less the placement's latest
figure, and the early margin is the placement's earliest figure less
the budget. Each interface is shown at its worst bus, so a margin near
0 marks the placement that sets a budget.

================  =====  =============  =============  =============  =============
Interface         Mode   u_slice0       u_slice1       u_slice2       u_slice3
================  =====  =============  =============  =============  =============
Staging writes    func   0.0 / 57.0     52.7 / 7.4     107.4 / 0.0    17.3 / 3.3
Tile commands     func   0.9 / 41.7     99.2 / 0.2     67.6 / 19.7    0.0 / 57.5
Credits           func   85.6 / 76.9    245.5 / 0.3    152.9 / 36.5   0.2 / 121.0
Operand stream    func   10.5 / 0.1     7.0 / 2.4      3.6 / 0.6      0.0 / 1.1
Reset             func   63.8 / 59.9    179.1 / 0.4    88.9 / 50.3    0.4 / 90.5
Scan              func   0.1 / 51.6     109.2 / 0.7    100.6 / 14.3   0.1 / 51.0
Staging writes    shift  0.0 / 57.4     52.7 / 7.8     107.4 / 0.4    17.2 / 3.7
Tile commands     shift  0.8 / 41.1     99.2 / 0.1     67.6 / 20.1    0.0 / 57.9
Credits           shift  85.7 / 76.5    245.5 / 0.0    152.9 / 36.0   0.3 / 120.6
Operand stream    shift  10.1 / 0.6     7.3 / 1.9      4.0 / 0.1      0.0 / 1.6
Reset             shift  63.8 / 60.3    179.1 / 0.8    88.9 / 50.8    0.4 / 90.9
Scan              shift  0.7 / 51.1     109.9 / 0.2    101.2 / 13.8   0.5 / 50.4
================  =====  =============  =============  =============  =============

Every margin is at least 0, so each placement meets the budget. The
late staging-write budget is set by slice 0, and the late tile, credit
and reset budgets by slice 3.

Several budgets are easier than the port entries of the slice's sign-off
configuration, which ask for a minimum of at most 0 ps and a maximum of
at least 400 ps on the operand stream and 500 ps elsewhere. For example
``op_data`` has a maximum of 365 ps and a minimum of 7 ps, and every
input has a minimum above 0 ps, the lowest being ``op_ready`` (12 ps). Those entries must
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
func, SS        +17.6       +20.6       ``op_ready`` +38.4            ``scan_in`` +66.7
func, FF        +189.7      +5.5        ``op_ready`` +189.7           ``op_ready`` +25.7
shift, SS       +7,430.4    +20.6       ``op_ready`` +7,430.4         ``scan_in`` +66.5
shift, FF       +7,574.2    +5.5        ``op_ready`` +7,574.2         ``credit_tile`` +25.8
==============  ==========  ==========  ============================  ============================

Every mode and corner passes. The whole-slice hold figures at FF are
internal paths of the slice, which its own sign-off also reads
(+5.5 ps). Against the budgets taken earlier from T4, the same slice
missed hold by 2.3 ps behind ``op_ready`` at FF, the path at
``op3_ready`` that T4 missed in flat timing.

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

An excerpt of the table at SS for slice R5 in top T6 follows
(``build/checks/clock_table.txt`` of that run). The bank pairs and
registers of slices 1 to 3 lie within 11 ps of those of slice 0 with the
same spread, and they are left out here.

::

    group                                          clock     sinks      min     mean      max   spread
    u_slice0 clock port                            clk           1    188.1    188.1    188.1      0.0
    u_slice1 clock port                            clk           1    192.7    192.7    192.7      0.0
    u_slice2 clock port                            clk           1    188.2    188.2    188.2      0.0
    u_slice3 clock port                            clk           1    198.9    198.9    198.9      0.0
    u_slice0 SRAMs, pair 0 key ping                clk           2    477.5    500.7    524.0     46.6
    u_slice0 SRAMs, pair 1 key pong                clk           2    502.2    502.6    503.0      0.8
    u_slice0 SRAMs, pair 2 value ping              clk           2    480.4    482.6    484.7      4.3
    u_slice0 SRAMs, pair 3 value pong              clk           2    500.0    500.0    500.0      0.0
    top destination table (fakeregfile_128x64)     clk           4    455.9    456.7    457.4      1.6
    top page-number cache (fakeram_256x64)         clk           2    457.6    463.9    470.2     12.6
    top registers, centre region                   clk        5485    448.8    466.4    481.4     32.7
    top registers, north channel                   clk         786    463.4    472.9    486.0     22.6
    u_slice0 registers                             clk        6826    455.7    486.8    513.5     57.8
    top control registers                          ctl_clk     208    389.4    392.3    396.3      6.9

    core domain, registers and SRAMs               clk       33613    448.8    485.6    534.5     85.8
    control domain, registers                      ctl_clk     208    389.4    392.3    396.3      6.9

    hold across the boundary, worst path              slack  start point, end point
    top to slice                                      113.9  stg_data[128]_reg/QN
                                                             u_slice1/staged_data[0]_reg/D
    slice to top                                       90.9  u_slice1/u_read.gen_stream[1].u_stream.command_taken_reg/QN
                                                             u_tile_dispatch.credit_tile_q[3]_reg/D

    check                                             value    limit  result
    core insertion                                    534.5      595  ok
    control insertion                                 396.3      420  ok
    core skew                                          85.8      100  ok

    result                                         PASS

At FF the slice ports arrive at 122.1 to 138.2 ps, the latest core sink
at 379.7 ps, and the core skew is 85.0 ps. The worst crossings at FF are
+32.0 ps from the top's ``stg_data[381]_reg`` into slice 2 and +34.2 ps
from ``u_slice1/u_read.gen_stream[0].u_stream.command_taken_reg`` to the
top's tile dispatcher.

The top's registers arrive about 20 to 30 ps ahead of the slices' at SS
(466.4 ps in the centre region against 485.5 to 497.3 ps), although the tree builder placed
them with the slices. Routing made the top's own tree faster than the
global-route estimate by 19 ps, and the trunk to the slices did not
change. Core skew stays within its limit, and this offset is an open
item of the flow.

Open items
==========

No miss is left in the best routed pair, slice R5 and top T6. The slice
gave SIGNOFF PASS, and the top's sign-off passed every check but one
pending row that had nothing left under it, which is now removed.
Flat timing, the clock table, the scan shift, the four-state check, the
layout targets and the port budgets pass on the pair. The block is
signed off only by a run of ``make signoff`` from a clean checkout, and
the README gives the state of that run.
