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
In T3 with R5 the core registers and SRAMs arrive at 484.2 ps on
average at SS and 324.4 ps at FF, and the control registers at
393.1 ps at SS and 251.2 ps at FF, after the clock pins (clock table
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
port bit of each placement, the arrival of an input or the required
time of an output is read at the first cell inside the slice and
counted from that placement's own mean register clock arrival, midway
between early and late. A hierarchical pin has no timing node, so the
slice alone is then timed with every port at zero delay, and the
difference moves each figure to the port. A buffer or inverter at a
port is read at its far side, because its delay depends on the slew
that the other level gives it. Bit 65 of ``stg_data``, for example,
reaches slice 0 over 60 fF of north-channel wire with 385 ps of slew,
and the slice's first buffer on it takes 427 ps at SS. A bus takes the
worst of its bits over the four placements and both corners, rounded
away from the slice to the picosecond.

``checks/port_budget/run`` writes both files from the routed databases
in ``build/``. ``SLICE_DIR`` and ``TOP_DIR`` name other databases, and
``SLICE_RUN`` and ``TOP_RUN`` name the runs for the header line of the
files. The script fails on a missing file, a figure line that it cannot
read and a port that one level times and the other does not.

The committed budget files were written from slice R5 in top T3. The
margin of each placement against the budget is given below, in ps, as
late / early margin, from ``build/checks/port_budget/budget_margins.rst``
of that run. The late margin is the budget less the placement's latest
figure, and the early margin is the placement's earliest figure less
the budget. Each interface is shown at its worst bus, so a margin near
0 marks the placement that sets a budget.

================  =====  =============  =============  =============  =============
Interface         Mode   u_slice0       u_slice1       u_slice2       u_slice3
================  =====  =============  =============  =============  =============
Staging writes    func   0.1 / 48.2     97.3 / 0.4     108.8 / 0.1    6.0 / 9.3
Tile commands     func   0.9 / 39.5     100.6 / 0.3    42.9 / 16.3    0.2 / 31.0
Credits           func   57.3 / 75.6    223.3 / 0.3    134.5 / 26.5   0.1 / 104.9
Operand stream    func   0.5 / 7.6      6.7 / 0.5      0.9 / 0.0      0.1 / 5.8
Reset             func   71.3 / 65.3    175.4 / 0.4    91.6 / 56.9    0.1 / 109.2
Scan              func   0.1 / 50.0     99.6 / 0.2     83.7 / 0.6     1.1 / 52.1
Staging writes    shift  0.4 / 48.2     97.6 / 0.4     109.1 / 0.1    6.4 / 9.2
Tile commands     shift  0.2 / 39.4     99.9 / 0.3     42.1 / 16.2    0.0 / 30.9
Credits           shift  58.0 / 75.6    224.0 / 0.3    135.2 / 26.5   0.0 / 104.9
Operand stream    shift  0.5 / 4.9      2.8 / 0.7      0.9 / 0.1      0.3 / 2.9
Reset             shift  71.6 / 65.3    175.7 / 0.4    91.9 / 56.9    0.4 / 109.1
Scan              shift  1.0 / 49.9     99.5 / 0.1     83.7 / 9.2     0.8 / 52.0
================  =====  =============  =============  =============  =============

Every margin is at least 0, so each placement meets the budget. The
late staging-write budget is set by slice 0, and the late tile, credit
and reset budgets by slice 3.

Several budgets are easier than the port entries of the slice's sign-off
configuration, which ask for a minimum of at most 0 ps and a maximum of
at least 400 ps on the operand stream and 500 ps elsewhere. For example
``op_data`` has a maximum of 364 ps and a minimum of 9 ps, and every
input has a minimum above 0 ps but ``op_ready``. Those entries must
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
cannot make one easier. Slice R3 against the budgets of R3 in T1 gives
the results below, followed by those of slice R5 against the committed
budgets of R5 in T3.

==============  ==============  ============  ===============================================
Mode, corner    Setup (ps)      Hold (ps)     Worst port group
==============  ==============  ============  ===============================================
func, SS        -60.4 (108)     +19.8         ``stg_data`` setup
func, FF        +125.4          -23.6 (26)    ``op_ready`` hold
shift, SS       +7,359.3        +37.4         ``scan_in[3]``, ``scan_out[2]`` and
                                              ``scan_out[3]`` not timed
shift, FF       +7,528.7        -14.1 (20)    ``op_ready`` hold, the same three ports not
                                              timed
==============  ==============  ============  ===============================================

==============  ==============  ============  ===============================================
R5, mode        Setup (ps)      Hold (ps)     Worst port group
==============  ==============  ============  ===============================================
func, SS        +17.6           +20.6         none
func, FF        +202.6          -11.3 (4)     ``op_ready`` hold
shift, SS       +7,460.7        +35.4         ``scan_in[3]``, ``scan_out[2]`` and
                                              ``scan_out[3]`` not timed
shift, FF       +7,592.2        -5.7 (4)      ``op_ready`` hold, the same three ports not
                                              timed
==============  ==============  ============  ===============================================

Failing endpoints are in brackets. The staging-data miss comes from the
bus budget of 641 ps, which bit 65 of slice 0 sets and which bits with
longer paths inside the slice cannot meet. With a budget for each bit
the worst is bit 65 at -33.5 ps, against -7.4 ps on the same path in
flat timing. The slice alone is more pessimistic than flat timing by
about 26 ps there, because it launches the input from the late arrival
of its reference register (10.8 ps), has no clock reconvergence credit
across the boundary (5.3 ps), and applies the worse of the rising and
falling budget to both edges. The ``op_ready`` hold miss is the flat
hold miss at the ``op3_ready`` input into slice 3. In R5 every setup
budget holds. Its ``op_ready`` hold miss stands although flat hold
passes in T3 with R5 (+1.2 ps at FF), so it is the slice alone's extra
pessimism at that input, for the reasons above.

In scan shift the timer passes only a falling clock edge through the
kit's clock gate (``ICGx1``). With the test enable held high, the
gate's conditional arc, which is falling only, takes the place of its
unconditional one. So 4,664 of the 6,826 registers of each slice have
no rising clock in shift, in flat timing as in the slice alone, and are
not timed there. They are left out of the mean as the constraints leave
them out, and the three scan ports above reach only such registers.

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

An excerpt of the table at SS for slice R5 in top T3 follows
(``build/checks/clock_table.txt`` of that run). The bank pairs and
registers of slices 1 to 3 lie within 10 ps of those of slice 0 with the
same spread, and they are left out here.

::

    group                                          clock     sinks      min     mean      max   spread
    u_slice0 clock port                            clk           1    191.5    191.5    191.5      0.0
    u_slice1 clock port                            clk           1    194.4    194.4    194.4      0.0
    u_slice2 clock port                            clk           1    184.9    184.9    184.9      0.0
    u_slice3 clock port                            clk           1    193.1    193.1    193.1      0.0
    u_slice0 SRAMs, pair 0 key ping                clk           2    480.3    503.6    526.9     46.6
    u_slice0 SRAMs, pair 1 key pong                clk           2    505.1    505.5    505.9      0.8
    u_slice0 SRAMs, pair 2 value ping              clk           2    483.3    485.5    487.6      4.3
    u_slice0 SRAMs, pair 3 value pong              clk           2    502.9    502.9    502.9      0.0
    top destination table (fakeregfile_128x64)     clk           4    462.7    463.6    464.2      1.4
    top page-number cache (fakeram_256x64)         clk           2    450.5    452.3    454.2      3.7
    top registers, centre region                   clk        5485    448.5    464.7    481.2     32.7
    top registers, north channel                   clk         786    452.9    463.2    479.3     26.4
    u_slice0 registers                             clk        6826    458.6    489.7    516.4     57.8
    top control registers                          ctl_clk     208    389.8    393.1    395.9      6.2

    core domain, registers and SRAMs               clk       33613    448.5    484.2    528.8     80.3
    control domain, registers                      ctl_clk     208    389.8    393.1    395.9      6.2

    hold across the boundary, worst path              slack  start point, end point
    top to slice                                       92.8  stg_data[128]_reg/QN
                                                             u_slice1/staged_data[0]_reg/D
    slice to top                                      112.1  u_slice1/u_read.gen_stream[1].u_stream.command_taken_reg/QN
                                                             u_tile_dispatch.credit_tile_q[3]_reg/D

    check                                             value    limit  result
    core insertion                                    528.8      595  ok
    control insertion                                 395.9      420  ok
    core skew                                          80.3      100  ok

    result                                         PASS

At FF the slice ports arrive at 119.9 to 133.6 ps, the latest core sink
at 375.1 ps, and the core skew is 81.7 ps. The worst crossings at FF are
+21.1 ps from the top's ``stg_data[242]_reg`` into a slice and +53.4 ps from
``u_slice1/u_read.gen_stream[0].u_stream.command_taken_reg`` to the
top's tile dispatcher.

Open items
==========

The block is not signed off. The items below are open in the last
routed pair, slice R5 and top T3, and each stands with its figure and
cause in ``signoff/pending``.

=====================================  =========================================
Item                                   Figure
=====================================  =========================================
top data slew at SS                    8 pins over 320 ps in the north channel
                                       and at scan-enable pins, worst 0.386 ns
flat hold at FF, shift                 -4.1 ps on three paths from ``scan_en``
                                       into slice 0
slice against its port budgets         hold -11.3 ps at FF on ``op_ready``,
                                       three scan ports untimed in shift
=====================================  =========================================

Until they are closed, the top's hand-off views carry its slew misses.
