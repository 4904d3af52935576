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
therefore be clocked with the same insertion delay as those registers,
which the clock table of the hand-off gives once the clock tree is
built. The budgets are 470 ps outside the block on the AXI4 read port,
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

The committed budget files were written from slice R4 in top T2. The
margin of each placement against the budget is given below for the
earlier budgets of slice R3 in top T1, in ps, as late / early margin;
the table of R4 in T2 was not kept when that build folder was lost. The late margin is
the budget less the placement's latest figure, and the early margin is
the placement's earliest figure less the budget. Each interface is shown
at its worst bus, so a margin near 0 marks the placement that sets a
budget.

================  =====  =============  =============  =============  =============
Interface         Mode   u_slice0       u_slice1       u_slice2       u_slice3
================  =====  =============  =============  =============  =============
Staging writes    func   0.1 / 42.2     55.3 / 0.2     49.6 / 0.9     31.5 / 0.3
Tile commands     func   0.3 / 10.8     49.3 / 0.2     41.3 / 0.4     0.2 / 0.2
Credits           func   114.2 / 96.5   306.3 / 0.2    178.0 / 47.1   0.1 / 212.5
Operand stream    func   0.7 / 15.7     0.5 / 0.2      1.9 / 5.1      0.5 / 0.1
Reset             func   0.5 / 29.1     50.1 / 0.8     24.6 / 20.4    11.2 / 20.7
Scan              func   0.3 / 45.6     116.1 / 0.5    110.6 / 1.4    0.9 / 0.9
Staging writes    shift  0.4 / 42.2     54.0 / 0.8     49.3 / 0.6     31.1 / 0.1
Tile commands     shift  0.0 / 9.8      49.0 / 0.4     40.0 / 0.1     0.2 / 0.0
Credits           shift  114.8 / 97.5   307.6 / 0.0    179.2 / 46.4   0.4 / 213.7
Operand stream    shift  0.6 / 16.8     0.9 / 0.7      2.6 / 5.6      0.9 / 0.8
Reset             shift  1.0 / 28.2     49.8 / 0.4     24.4 / 20.1    11.9 / 19.5
Scan              shift  0.4 / 45.5     115.5 / 0.6    110.0 / 1.9    0.4 / 0.5
================  =====  =============  =============  =============  =============

Every margin is at least 0, so each placement meets the budget. The
late staging-write budget is set by slice 0, and the late credit budget
by slice 3, whose clock port is 37 to 49 ps later than the others.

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
the results below, followed by those of slice R5, the clean rebuild of
R4, against the committed budgets of R4 in T2.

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
func, SS        -0.4 (1)        +20.6         ``scan_in`` setup
func, FF        +138.6          -11.3 (4)     ``op_ready`` hold
shift, SS       +7,392.7        +35.4         ``scan_in[3]``, ``scan_out[2]`` and
                                              ``scan_out[3]`` not timed
shift, FF       +7,524.2        -8.7 (4)      ``op_ready`` hold, the same three ports not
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
hold miss at the ``op3_ready`` input into slice 3. In R5 the
staging-data budget holds, and the one setup miss is at ``scan_in`` in
functional mode, a bus again set by one bit.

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

For slice R4 in top T2 at SS, the slice clock ports arrive at 179.5,
193.2, 181.3 and 188.7 ps, the latest core sink at 527.5 ps, and the
core skew over both levels is 83.7 ps. The latest control sink is at
420.4 ps, 0.4 ps over its limit. The worst hold across the boundary at
FF is +22.6 ps from top to slice and +52.3 ps from slice to top, and
+96.5 ps and +109.1 ps at SS. The full table of that run was not kept,
so the excerpt below is the earlier one of slice R3 in top T1, at SS. The bank
pairs of slices 0 to 2 lie 53 to 61 ps before those of slice 3 with the
same spread, and they are left out here with the top's smaller regions.

::

    group                                          clock     sinks      min     mean      max   spread
    u_slice0 clock port                            clk           1    183.1    183.1    183.1      0.0
    u_slice1 clock port                            clk           1    187.4    187.4    187.4      0.0
    u_slice2 clock port                            clk           1    194.8    194.8    194.8      0.0
    u_slice3 clock port                            clk           1    232.0    232.0    232.0      0.0
    u_slice3 SRAMs, pair 0 key ping                clk           2    550.7    550.9    551.2      0.6
    u_slice3 SRAMs, pair 1 key pong                clk           2    572.5    573.3    574.2      1.7
    u_slice3 SRAMs, pair 2 value ping              clk           2    590.6    590.7    590.7      0.1
    u_slice3 SRAMs, pair 3 value pong              clk           2    506.9    507.0    507.0      0.2
    top destination table (fakeregfile_128x64)     clk           4    505.6    506.9    508.0      2.4
    top page-number cache (fakeram_256x64)         clk           2    518.2    518.8    519.4      1.1
    top registers, centre region                   clk        5551    447.2    495.1    536.8     89.6
    top registers, north channel                   clk         717    487.9    497.7    553.1     65.2
    top control registers                          ctl_clk     208    411.7    415.2    418.5      6.8

    core domain, registers and SRAMs               clk       33613    416.1    471.6    590.7    174.6
    control domain, registers                      ctl_clk     208    411.7    415.2    418.5      6.8

    hold across the boundary, worst path              slack  start point, end point
    top to slice                                      204.3  stg_data[369]_reg/QN
                                                             u_slice2/staged_data[113]_reg/D
    slice to top                                       75.9  u_slice1/u_read.gen_stream[1].u_stream.command_taken_reg/QN
                                                             u_tile_dispatch.credit_tile_q[3]_reg/D

    check                                             value    limit  result
    core insertion                                    590.7      595  ok
    control insertion                                 418.5      420  ok
    core skew                                         174.6      100  FAIL

At FF the core skew is 155.1 ps and the latest sink is at 435.7 ps. The
worst crossings at FF are +61.3 ps from the top's ``stg_data[411]_reg``
to ``u_slice3/staged_data[27]_reg`` and +32.8 ps from
``u_slice1/u_read.gen_stream[1].u_stream.command_taken_reg`` to
``u_tile_dispatch.credit_tile_q[3]_reg``.

Open items
==========

The block is not signed off. The items below are open in the last
routed pair, slice R4 and top T2, and each stands with its figure and
cause in ``signoff/pending``.

=====================================  =========================================
Item                                   Figure
=====================================  =========================================
top setup at SS                        -7.06 ps on one path into the walker's
                                       tag clock gate
top data slew at SS                    150 pins over 320 ps in the north
                                       channel, worst 0.566 ns
top static drop on VSS                 2.91% against the top's 2.5% share
flat hold at FF, func and shift        -1.7 ps and -1.1 ps
flat hold at SS, shift                 -0.4 ps on two paths
control-domain insertion delay         420.4 ps against 420 ps
slice against its port budgets         setup -0.4 ps at SS, hold -11.3 ps at
                                       FF, three scan ports untimed in shift
=====================================  =========================================

Until they are closed, the top's hand-off views from the committed flow
carry its setup and slew misses.
