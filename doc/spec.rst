=====================================
Cooma-KVG specification
=====================================

.. sectnum::

Cooma-KVG gathers the key and value vectors of one attention head from a
paged KV cache and streams them to one systolic array as BF16 operands.
It is built in ASAP7 at 1.06 GHz as one hardened partition, the slice
``kvg_slice``, placed four times (``u_slice0`` to ``u_slice3``), and the
top level ``cooma_kvg`` around it. Slice q serves head dimensions 16q to
16q + 15 and one quarter of the array's columns. The ports and registers
are in the interface document; this document gives the units, the
pipelines, the memories and the physical plan.

Top-level units
===============

The top holds the units below, in data-flow order. All run on ``clk``
but ``kvg_csr``, which runs on ``ctl_clk``.

=======================  ==================================================================
Unit                     Function
=======================  ==================================================================
``kvg_csr``              AXI4-Lite slave: descriptor, start and flush toggles, reads of
                         status, error capture and counters as levels
``kvg_ctl_bridge``       core ends of the toggles, the core copy of the descriptor, status
                         levels back to ``kvg_csr``
``kvg_walker``           walks the job's logical pages, looks each up in the page-number
                         cache, reads missing block-table lines and fills the cache,
                         computes each page's base address
``kvg_prefetch_queue``   ``PREFETCH_DEPTH`` page descriptors in flip-flops, with one read
                         cursor for each kind
``kvg_read_issue``       turns each page into 33 line reads of each kind, takes a tag,
                         checks the kind's ring position, writes the destination entry and
                         drives the AR channel, one read a cycle
``kvg_tag_pool``         256 tags, freed after the returning beat's destination is read
``kvg_dest_table``       two 128x64 two-port SRAMs, one entry a tag
``kvg_return``           R input register, destination read, split into four quarters,
                         line counts of each ring position and kind
``kvg_tile_dispatch``    request check, residency wait, tile commands to all four slices,
                         queue credits, zero tiles
``kvg_reset_tree``       registered fan-out of ``rst_n`` to the units and slices
=======================  ==================================================================

Return path
-----------

A beat is on the pins in cycle 0. The stages below take it to the
staging bank in 5 cycles.

======  ===================================================================
Edge    Action
======  ===================================================================
1       R input register captures ``rid``, ``rdata``, ``rresp``
2       destination SRAM read with the registered ID; data delayed one stage
3       decoded destination and the four 128-bit quarters registered toward
        the slices (``stg_``), tag freed, line count of the ring position
        and kind advanced, walker line captured for a block-table read
4       the slice's ``stg_`` input register
5       bank write in the pair of the kind that the drain does not read
======  ===================================================================

The destination entry is 64 bits: bits 33:0 the line address (address
bits 39:6), bits 41:34 the ring slot, bit 42 the kind, bit 43 a
block-table read. The line address serves the error capture.

Tile path
---------

A value-tile request is on the pins in cycle 0 and its page is resident.
Lane 0 of row 0 reaches the pins at cycle 7, as below. A key tile adds
the 16 cycles in which its rows fill the transpose array.

======  ===================================================================
Edge    Action
======  ===================================================================
1       request captured
2       request checked against n(k), T, the lead rule and residency;
        tile command registered toward the slices
3       the slice's ``tile_`` input register
4       bank read of row 0
5       row data registered
6       converted row registered
7       slice output register, lane 0 of row 0 on ``op_data``
======  ===================================================================

The check at edge 2 reads the line counts that the return path advances
at its edge 3. A request that waits for its page is therefore checked
at edge 4 of the last line's return path, reads the bank at edge 6, one
edge after the write, and shows lane 0 at cycle 9. The testbench reads
the staging-write latency from this offset.

Staging ring and credits
========================

Each slice holds two rings of 256 line slots, one for each kind. Ring
position p (0 to 6) holds one page: data slots 32p + t for token t, and
scale slot 224 + p. Page n of a job goes to position n mod 7, counting
pages on from the previous job so that the ring wraps across jobs.

Pages are issued to the fabric per kind: the 33 lines of a kind (32 data
lines and its scale line) are issued once every slice has freed that
kind's ring position, and the other kind's lines of the same page go
when its own position is free. A prefetch-queue entry is retired once
both kinds are issued. The issuer takes a whole page of one kind at a
time and prefers the kind whose next page is older, keys on a tie.
Block-table reads of the walker go first.

A slice frees a ring position of a kind when it has read from its banks
the job's last tile of that kind in that page, and pulses
``credit_key`` or ``credit_value``. Pages are read in order within a
kind, so the credits free positions in order. A page that the job does
not fill is freed after its last tile of the job.

The dispatcher holds, for each kind and position, the page held there
and the count of its lines written. The page is the running page count
that picks the position, counted across jobs, and a lap bit of it is
enough because only page g or g - 7 can stand at g's position. The job's
own page index is not: after a job of 7 pages, or 8 one-page jobs, a
stale record of an earlier job would match. A tile is resident when its
position holds its page with all 33 lines of the kind written.

Issue per kind keeps the line rate when one kind leads. With keys 3
pages beyond the value page being read, the most that the lead rule
allows, the value ring can still be issued 7 pages ahead of its own
drain and the key ring 7 pages ahead of its drain, so more lines can be
in flight than the 256 tags. With page issue shared by both kinds only
the 2 or 3 positions left between them could be.

Slice units
===========

=========================  ================================================================
Unit                       Function
=========================  ================================================================
``kvg_slice_write``        ``stg_`` input register, steering of each write to the pair of
                           its kind that the drain does not read, location bit of each slot
``kvg_slice_banks``        eight 256x64 SRAMs: for each kind a ping pair and a pong pair,
                           each pair storing a 128-bit quarter as low and high word
``kvg_slice_read``         a key and a value read stream in the same cycle, each a
                           ``kvg_slice_stream`` with its command queue, reads, scale
                           registers, written flags and credits
``kvg_slice_transpose``    16x16 array of FP8 bytes, written by rows and read by columns,
                           the direction alternating each tile
``kvg_slice_convert``      16 lanes of E4M3 times E8M0 to BF16, each a
                           ``kvg_slice_convert_lane``
``kvg_slice_skew``         lanes delayed 0 to 15 transfers, the valid and ready stream, a
                           two-entry skid register behind the registered ``op_ready``
=========================  ================================================================

Bank access
-----------

Each bank pair is single-ported. In a cycle the drain read of a pair
comes first, a staging write second and a scale read last. A write goes
to the pair of its kind that the drain of that kind is not reading in
that cycle, and the slot's location bit records the pair, so a write is
never delayed. The key and value streams read their own pairs, so a key
tile fills the transpose array while a value tile streams.

Scales
------

Each kind has a current and a next scale register, each tagged with the
ring position whose scale it holds. A written flag per scale slot is set
by the write of slot 224 + p and cleared when position p is freed. The
next-page scale is read in a cycle that leaves its pair free, only once
its flag is set. When a page's first tile starts and no scale register
holds that page's position, the tile reads its own scale first, whatever
the flag says. The read costs one cycle, so such a value tile reaches the
pins at 8 cycles and such a key tile at 24. The next-page register
serves the position after the last one started (position 0 after
``rst_n``), and a staging write of that position's scale line loads it
directly, so a page whose scale line arrives last still needs no read of
its own. This covers a page whose scale line arrives last and a run of
tiles of one kind that leaves no free cycle on the pair.

With no drain of its kind, a staging write avoids the pair that the
scale read wants and otherwise goes by slot parity, so that later drains
alternate pairs and leave cycles free for the scale read. Location bits
are not reset, because every slot is written before it is read.

Output stream
-------------

The slice forms at most one row a cycle, from the value stream or from
the transpose array, and keeps a tile's 16 rows back to back. Tiles of a
kind leave in command order. A value tile may leave ahead of a key tile
that is still filling the transpose array; when tiles of both kinds are
ready they take turns at tile boundaries. A zero tile takes its kind's
normal path without bank reads, so a key zero tile also fills the
transpose array. ``op_ready`` drives only the output register's load
enable and the valid bits; every earlier stage sees the registered skid
state. The skew line advances on
every transfer and in every cycle in which ``op_valid`` is low.

Slice ports
===========

Every slice input is captured by a slice register and every slice
output leaves one. The top's ends of the north ports are registers too,
and the ``op_`` ports run through the south channel to the top's pins,
so one budget holds in all four placements.

===================  =====  ===========  ============================================
Port                 Dir    Width        Function
===================  =====  ===========  ============================================
``clk``              in     1            core clock
``rst_n``            in     1            core reset from the top's reset tree
``scan_en``          in     1            scan shift enable
``scan_in``          in     4            scan chains 4q to 4q + 3
``scan_out``         out    4            scan chains 4q to 4q + 3
``stg_valid``        in     1            staging write
``stg_kind``         in     1            0 key, 1 value
``stg_slot``         in     8            ring slot
``stg_data``         in     128          the slice's quarter of the line
``tile_valid``       in     1            tile command
``tile_kind``        in     1            0 key, 1 value
``tile_position``    in     3            ring position of the tile's page
``tile_half``        in     1            tokens 0 to 15 or 16 to 31 of the page
``tile_tokens``      in     5            tokens of the job in the tile, 1 to 16
``tile_error``       in     1            zero tile for a refused request
``tile_last``        in     1            the job's last tile of this kind in the page
``credit_tile``      out    2            bit k: a command of kind k left its queue
``credit_key``       out    1            a key ring position is freed
``credit_value``     out    1            a value ring position is freed
``op_data``          out    256          operand stream, lane l in bits 16l + 15 to 16l
``op_valid``         out    1            operand beat valid
``op_ready``         in     1            operand beat taken
``op_first``         out    1            lane 0 holds row 0 of a tile
``op_kind``          out    1            kind of that tile
``op_error``         out    1            that tile is a zero tile
===================  =====  ===========  ============================================

Each slice has a command queue of 4 entries for each kind. The
dispatcher keeps a credit count of 4 for each slice and kind, takes one
for each command and gets one back with ``credit_tile``, and sends a
command only when all four slices have a credit for its kind.

Page-number cache
=================

The cache has two ways, one 256x64 SRAM each, of 32 sets of one
block-table line (8 words of two entries). Each line has a tag of the
line address and a count of valid entries, 0 to 16: a fill sets the
count to the entries up to the job's last page in that line, or 0 for an
error response, and a lookup hits only below the count. The line that
holds the job's last page is always read again. FLUSH clears every
count.

Memories
========

The 36 SRAMs are kit macros behind wrappers. The kit's models do not
suit, so the project has its own model of each.

=======================  =====  ===========================  ==========================
Macro                    Count  Wrapper                      Use
=======================  =====  ===========================  ==========================
``fakeram_256x64``       32     ``kvg_sram_256x64``          staging banks, 8 a slice
``fakeram_256x64``       2      ``kvg_sram_256x64``          page-number cache
``fakeregfile_128x64``   2      ``kvg_rf_128x64``            destination table
=======================  =====  ===========================  ==========================

Each wrapper holds the macro's chip enable low while ``scan_en`` is
high. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``kvg_clock_gate``,
with the test enable on ``scan_en``.

Clock domain crossing
=====================

``ctl_clk`` is divided from ``clk`` and timed with it, with no
synchronizers. An event between the domains travels as a level or a
toggle, never a one-cycle pulse. The start and flush toggles flip in
``kvg_csr`` and are copied in ``kvg_ctl_bridge``. Both ends of each
toggle are cleared by either reset, so neither reset alone starts a job.
Status, the error capture and the counters are held in the core domain
and read by ``kvg_csr`` as levels.

Floorplan
=========

The block is a rectangle of 640.44 x 156.60 um (4.1:1, 100,293 um2)
with its long side on the south edge, where it abuts the array. The
four slices stand in one row with the centre region between slices 1
and 2, so each operand bus leaves the die straight under its own slice
and the tile request and AXI4 read port leave under the centre region.
The regions are listed below, as placed by the floorplan script.

==================  ===================  ===============  ==============================================
Region              x (um)               y (um)           Content
==================  ===================  ===============  ==============================================
south channel       0 to 290.20,         0 to 4.86        port buffers of the operand buses, kept free
                    349.92 to 640.44                      of other logic by soft placement blockages
``u_slice0``        0.86 to 142.88       4.86 to 146.88   slice, R0
channel             142.88 to 148.18     4.86 to 146.88   power, spare tracks
``u_slice1``        148.18 to 290.20     4.86 to 146.88   slice, R0
centre region       290.20 to 349.92     0 to 156.60      the four top SRAMs and most top logic, the
                                                          AXI4 and tile-request input stage at the south
                                                          end, the clock roots and ``kvg_csr`` at the
                                                          north end
``u_slice2``        349.92 to 491.94     4.86 to 146.88   slice, R0
channel             491.94 to 497.23     4.86 to 146.88   power, spare tracks
``u_slice3``        497.23 to 639.25     4.86 to 146.88   slice, R0
north channel       0 to 290.20,         146.88 to        fan-out to the slices' north ports, repeaters,
                    349.92 to 640.44     156.60           clock trunk
==================  ===================  ===============  ==============================================

Every channel is at most 10 um wide: 0.86 and 1.19 um at the west and
east die edges, 5.29 um between neighbouring slices, 4.86 um along the
south edge and 9.72 um along the north edge. Slices sit on x steps of
0.432 um, common to the sites and the M5 tracks, so their pins fall on
the top's tracks, which sets these small differences. The centre region
holds macros 16.72 um wide and is not a channel. Its 9,350 um2 take the
four top SRAMs (1,966 um2) and most of the top's own cells.

Slice area
----------

The slice core is sized at 54% utilization, counted as standard cells,
taps and macros over the core, for the cells that the routed slice
holds. The average cell area was measured on a sample of the slice's
datapath (the transpose array, the 16 converters, the skew lines and the
skid register), synthesized with Yosys and ABC onto the ASAP7 library,
whose cell areas are the same in every threshold flavour. The sample
mapped to 28,746 cells in 3,763 um2, 0.131 um2 a cell, with flops making
up 17% of the cells. Counting each flop as a scan flop (``SDFHx1``,
0.3645 um2, in place of ``DFFHQNx1``, 0.2916 um2) raises the average to
0.144 um2, which the first estimate below assumed.

=====================================================  ============
Item                                                   Area (um2)
=====================================================  ============
24,000 cells at 0.144 um2                              3,456
taps and end caps (about 5,500 of 0.029 um2)           about 160
eight ``fakeram_256x64`` of 16.72 x 42 um              5,618
total                                                  9,234
core at 54%                                            17,100
=====================================================  ============

The synthesized slice holds 4,347 um2 of cells with its scan flops. The
clock tree, hold buffers and timing repair added 12.4% to that in the
third routed run, so the floorplan script sizes the core for 1.13 times
the synthesized cells, which gives a core of 140.40 um square. With a
core margin of three rows (0.81 um) the outline is 142.02 um square
(20,170 um2). The placed slice fills 51% of its core and the routed
slice of run R4 54%.

Staging banks
-------------

The eight SRAMs sit in the north part of the slice core, centred east to
west, as two rows of two facing pairs. In each pair the low word is
placed MY and the high word R0, so the pins of both macros, which lie on
one vertical edge, face a shared channel of about 10 um that holds the
pair's address, data and enable registers. The block's size follows
below.

=================================================  ===================
Dimension                                          Size (um)
=================================================  ===================
one pair: 16.72 + 10 + 16.72                       43.44 wide, 42 high
one row of two pairs, back to back                 86.88 wide
two rows                                           84 high
block of eight SRAMs                               about 87 x 84
=================================================  ===================

A single row of four pairs would be 4 x 43.44 = 174 um wide and does not
fit in the 140.40 um core. The transpose array, the converters and the skew
lines fill the south part of the core, next to the operand pins, and a
strip of about 5 um between the banks and the north edge holds the
``stg_`` and ``tile_`` input registers.

North channel
-------------

The return data and the tile commands reach the slices' north ports
through the north channel. Each slice has 165 signal ports on its north
edge (157 inputs and 8 outputs), so the channel carries 330 nets on each
side of the centre region, between the centre region and slice 1 on the
west and slice 2 on the east. Its horizontal tracks over the 10 um
height, taken from the pitches of the ASAP7 technology LEF, are given
below.

=======  =====================================  ================
Layer    Pitch (um)                             Tracks in 10 um
=======  =====================================  ================
M2       0.036, 0.045 next to the cell rails    222 (6 a row)
M4       0.048                                  208
M6       0.064                                  156
total                                           586
=======  =====================================  ================

The 330 nets take 56% of these tracks. M2 is shared with the pins of the
repeaters in the channel, and without it M4 and M6 alone would be 91%
full, so the nets are spread over all three layers. If global routing
overflows there, the tile and credit nets move to a south channel
widened to 10 um.

Pin order
---------

The pins on the south edge follow the array's column order, with
column 0 at the west end. Lane l of bus q faces array column 16q + l.
The groups run from west to east as below, each bus in ascending bit
order.

========================  ===================  =================================================
Group                     x (um)               Pins, west to east
========================  ===================  =================================================
operand bus 0             0.86 to 145.58       ``op0_data[0]`` to ``op0_data[255]``, then
                                               ``op0_valid``, ``op0_ready``, ``op0_first``,
                                               ``op0_kind``, ``op0_error``
operand bus 1             150.77 to 295.49     ``op1_*`` in the same order
tile request              295.49 to 355.54     ``tile_req_valid``, ``tile_req_ready``,
                                               ``tile_req_kind``, ``tile_req_index``
AXI4 read                 295.49 to 355.54     ``m_axi_arvalid``, ``m_axi_arready``,
                                               ``m_axi_araddr``, ``m_axi_arid``,
                                               ``m_axi_rvalid``, ``m_axi_rready``,
                                               ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``,
                                               ``m_axi_rdata``
operand bus 2             355.54 to 500.26     ``op2_*`` in the same order
operand bus 3             505.01 to 649.73     ``op3_*`` in the same order
========================  ===================  =================================================

The 590 pins under the centre region fit on M5 at every second track
(0.096 um), 56.6 um of its 60 um. The 261 pins of an operand bus are
spread over their slice's 142.02 um, and the slice has its ``op_`` pins on
its south edge in the same order, so each bit runs straight south
through the south channel.

All four slices are placed R0. A slice mirrored about the vertical axis
would reverse its lanes against the array's columns, and one mirrored
about the horizontal axis would turn its operand pins away from the
array. With one orientation, every placement also has the same abstract,
the same port budgets and the same clock tree.

Clocking
========

One root buffer at the north end of the centre region drives the top's
own tree and a trunk that runs west and east along the north channel to
the four slice clock ports. The branches to slices 1 and 2, which are
nearer the root, are padded to the delay of those to slices 0 and 3. The
top's flops and SRAMs are balanced to the slice port latency plus the
slice's own insertion delay, as read from the routed slice. The planned
insertion delays are below.

=================================================  ===========  ===========
Path                                               Plan (ps)    Limit (ps)
=================================================  ===========  ===========
root to a slice clock port                         170
slice clock port to its flops and SRAM clock pins  230
root to any core-domain flop or SRAM clock pin     400          595
``ctl_clk`` pin to any control-domain flop         350 to 420   420
=================================================  ===========  ===========

The control tree is built to the core tree's insertion delay within
50 ps and under 420 ps. The two trees share no buffer, so OCV acts on
each in full, and hold repair pads the few hundred bits that cross
between the domains.

The skew limit of 100 ps over every core-domain flop and SRAM clock pin
of both levels is shared as below.

=================================================  ============
Part                                               Skew (ps)
=================================================  ============
inside a slice                                     40
between the trunk's branches at the slice ports    30
across the top, against the slices' registers      30
total                                              100
=================================================  ============

The SRAM clock pins are taken off the macro tree and hung on the
register tree beside the registers that drive and capture them. A macro
clock pin balanced on its own sits at another insertion delay than
those registers, and the difference would fall on the SRAM paths. An
SRAM clock pin loads a net like 50 register clock pins (25 fF), so each
one gets its own buffer, placed beside the leaf buffer whose registers
lie nearest its pin and driven from the same net, so that the SRAM
arrives with those registers.

Inside the slice, each clock gate is moved to the middle of its
registers before the tree is built, and no leaf cluster is wider than
20 um, less than the SRAMs between two pin channels. Placement had left
the gates of the key stream beside their enable logic, up to 100 um
from their registers, and their branches crossed the SRAM block late.

The tree builder balances its branches by buffer levels, so branches
that reach around the SRAM block (the north strip and the pin
channels) arrive up to 60 ps after the rest. After the tree is built,
the clock script pads every branch whose sinks all arrive more than
25 ps before the latest sink, nearest the root first, with buffers of
its driver's kind, as many as keep the branch inside that window. A
branch behind a clock gate is padded ahead of the gate, so that the
gate's enable is timed against the same edge as its registers. Any
register that the tree builder left on an upper tree net moves to the
nearest leaf of its domain first.

At the top, the slice clock ports are left out of the tree builder's
sinks, because it would take the slice's Liberty latency for a sink
and pad every other branch to it. A trunk of its own runs from a buffer
at the ``clk`` pin along the middle of the north channel and down to
each slice port. Every branch of the trunk has the same number of
BUFx12f stages, evenly spaced about 60 um apart, and the branches to
the nearer slices take extra stages at their head until every port is
within one stage delay (about 20 ps) of the latest. The top's own tree
is then padded in the same way as the slice's, counting each slice port
as a sink at its arrival plus the slice's mean register insertion,
which the clock script reads from the routed slice's own clock report.
The control tree is padded toward the core registers' mean, up to
420 ps.

Port delays at the block's pins count from the mean clock arrival at
its own port registers (``at_mean_arrival`` in the constraints), not
from the ``clk`` pin. The integrator delivers the clocks of the fabric
and of the array with that latency, which the clock table of the
hand-off gives. The block then keeps the whole period less the outside
delay and the setup uncertainty for its side of each port, as below.

=========================================  ===========  ===========  ===========  ===========
Interface                                  Period (ps)  Outside      Uncertainty  Inside (ps)
                                                        (ps)         (ps)
=========================================  ===========  ===========  ===========  ===========
AXI4 read (``m_axi_*``)                    943          470          28           445
array edge (``op*``, ``tile_req_*``)       943          330          28           585
AXI4-Lite (``s_axil_*``)                   1,886        1,040        28           818
=========================================  ===========  ===========  ===========  ===========

An AXI4 output thus has 943 - 470 - 28 = 445 ps from the mean arrival
for its register's clock-to-output, buffering and wire. Counted from the
``clk`` pin instead, a 400 ps tree would leave it 45 ps.

Port budgets
============

The slice is timed alone against one set of port budgets, which holds in
all four placements. Every slice is placed R0 with the same pins, each
operand bus runs straight south to its own die pins, and the north
budget is set by the farthest slices, 0 and 3. Like the top's, the
slice's budgets count from the mean clock arrival at its port registers.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 10 38

   * - Ports
     - Mode
     - Max (ps)
     - Min (ps)
     - Outside the slice
   * - ``op_data``, ``op_valid``, ``op_first``, ``op_kind``,
       ``op_error``, ``op_ready``
     - func
     - 400
     - 0
     - 330 ps of the array and about 70 ps of south-channel wire and
       port buffer
   * - ``stg_*``, ``tile_*``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``credit_*``, ``scan_out``
     - func
     - 500
     - 0
     - the top's register and up to about 300 um of north-channel wire
       with its repeaters
   * - every port
     - shift
     - 2,000
     - 0
     - period 10,000 ps

Inside the slice this leaves 943 - 400 - 28 = 515 ps between an ``op_``
register and its pin, and 943 - 500 - 28 = 415 ps between a north pin
and its register. The two sides of a boundary path add up to the period
less the setup uncertainty (330 + 70 + 515 + 28 = 943 and
500 + 415 + 28 = 943), so a path that meets both budgets meets flat
timing. The longest north-channel path runs from the centre region to
the middle of slice 0 or 3, about 210 um along the channel and up to
90 um inside the centre region. A minimum of 0 ps makes each side hold
clean against a change at the mean arrival. The skew between the two
registers of a boundary path is seen only in flat timing, which checks
hold there.

Power
=====

The supply grid uses the layers below. The slice ends at M6 and the top
carries no signal above M7.

=======  =======  ==================================================================
Layer    Level    Use
=======  =======  ==================================================================
M1, M2   both     rails along every cell row
M4       slice    supply pins of the SRAMs, the macros' own stripes
M5       slice    straps every 2.7 um across the slice, every 2.7 um over the SRAMs
                  (joining their M4 stripes to M6) and a pair beside each SRAM edge
                  that faces rows
M5       top      straps every 5.4 um, up to the slices' north and south edges, and a
                  pair beside each centre SRAM edge that faces rows
M6       slice    straps across the slice, which are its supply pins
M6       top      straps every 5.4 um in the channels and the centre region
M7       top      straps joining each slice's M6 pins and the top's lower layers
M8       top      straps
M9       top      straps carrying the bumps
=======  =======  ==================================================================

Power enters through bumps on M9 on a 25 um checkerboard of the two
rails, 50 um apart within a rail and 75 a rail over the die, and
sign-off takes them as the source points.
The slice is fed at its M6 pins, which already sit at the top's drop, so
the two drops add and the 3% limit on static drop is shared between the
levels as below, at the typical corner of 0.7 V.

=======================================  ==========  ===========
Level                                    Share       Drop (mV)
=======================================  ==========  ===========
top, bumps to the slices' M6 pins        2.5%        17.5
slice, M6 pins to the cell rails         0.5%        3.5
total                                    3.0%        21
=======================================  ==========  ===========

For IR analysis each SRAM draws 2.5 mW, so the SRAMs of one slice draw
20 mW and the top's own four SRAMs 10 mW.

In the first routed slice the drop peaked at clock buffers at row ends
beside the SRAM block, where the cell grid's M5 straps stop at the
SRAMs' halo. There the M1 and M2 rails carried 6.2 of the 7.9 mV on
VSS over about 4.4 um to the last strap. The M5 pitch is therefore
halved to 2.7 um in the slice, and every SRAM edge that faces rows gets
a strap pair just outside its halo. On the same cells the drop fell
from 0.70% (VDD) and 1.12% (VSS) to 0.25% and 0.23%.

The top's worst VSS point in its second routed run (2.91%) lay in the
lowest rows of the north channel, where the top's core grid was kept
1 um away from the slices and the first VSS strap of the channel began
1.6 um above the slice. The core grid now reaches the slices' north and
south edges and keeps 1 um only at their east and west edges, and the
centre SRAMs get the slice's edge pairs.

Sizes
=====

The prefetch queue depth moves the top's size most. It is planned at
32 entries, and any depth from 16 to 48 is accepted. The queue must
cover the walker's block-table latency, the time from a missing page to
its entry in the queue, which is the fabric latency plus the walker's
own cache read and fill. The figures below set the depth.

============================================================  ==========
Quantity                                                      Value
============================================================  ==========
cycles to issue one page at line rate (66 lines)              66
page numbers in one block-table line                          16
cycles of issue that one block-table line serves              1,056
entries held back by a lead of 4 pages                        4
============================================================  ==========

The first estimate took a queue of D entries to hide a block-table read
of up to (D - 4) x 66 cycles, 792 cycles at 16 entries. That holds only
for a walker that reads ahead, and this one does not. It reads a
block-table line only after it has queued the 16 pages of the line
before, one every 29 cycles, and a line's first page enters the queue 39
cycles after its beat (the interface's section on the queue-empty
count). When the line's last page enters, the issuer has spent
15 x 29 = 435 of the line's 1,056 cycles of issue, so the pages still
queued cover 621 cycles, and a block-table read is hidden while it
returns within 621 - 39 = 582 cycles. A deeper queue does not raise
this, because the walker's refill, not the queue, sets it. It is still
about three times the fabric latency of 200 cycles that the plan
assumes. The bench's ``slow_table`` run, whose block-table reads take
1,500 cycles, counts 918 queue-empty cycles for each block-table line
after the first, which is 1,500 - 582.

The depth is set to 16 from the first synthesis of the project's flow,
as the table below gives. Every depth leaves the
top above its planned 16,000 cells; the excess is in the walker's cache
directory, the return pipeline and the tag pool, which the function
needs, so nothing is cut or padded.

=======================  ================  ==================
``PREFETCH_DEPTH``       Top cells         Slice cells
=======================  ================  ==================
16 (chosen)              19,523            27,144
20                       19,928            27,144
32                       21,031            27,144
=======================  ================  ==================

The slice is 13% above its planned 24,000 cells for the same reason:
its 6,794 flip-flops (transpose array, skew lines, scale registers and
location bits) are set by the function.

Protocol model
==============

The tag, slot and credit protocol is checked in Murphi by two models
(``make model``, built with rumur). They use the smallest size at which
requests collide: two tags, two ring positions a kind and two data lines
a page.

=========================  ===========================================  ===========================
Model                      Content                                      Left out
=========================  ===========================================  ===========================
messages                   walker read at each start, issuer with a     scale line, credit delay,
                           queue of depth 2, tag pool, destination      resets, cache, error
                           table, a fabric that returns in any order    capture; 2 slices and a
                           with OKAY or error, return, staging write,   command queue of 1
                           dispatcher with holding register, lead rule
                           and zero tiles, slice queues, drain and
                           ring credits, back-to-back jobs of 1 tile,
                           1 page and 2.5 pages; every unexpected
                           message is an error
return pipeline            one rule a clock edge: issue, R register,    key banks (one key position
                           destination read, tag free and line count    read when resident), one
                           at edge 3, ``stg_`` register, bank write     slice, no output
                           at edge 5, dispatcher check, ping and pong   backpressure, refusals
                           pairs with location bits, written flags,
                           current and next scale registers, credits
=========================  ===========================================  ===========================

Both check that a tag and a ring position have one owner, that every row
read is the line written for its page and slot, that tiles of a kind are
read and positions freed in order, and that every job completes. The
messages model reaches 5.7 million states and the return pipeline 8.4
million, each in about three minutes on four threads. A protocol bug was
planted one at a time in scratch copies (a tag freed before its
destination read, a credit one tile early, residency on the count alone,
a write pair chosen by slot parity, a written flag never cleared and
others), and each was reported with a counterexample.

The models settled the points below.

* A tile that waits for its page is its page's first tile, so when no
  scale register holds its scale it reads the scale first and lane 0
  comes one cycle later than the 4 cycles after the last bank write.
* The residency record holds the running page count, as stated above.
* The lead rule prevents a hang only while the lead L satisfies
  L <= R + D, with R ring positions a kind and D the queue depth. With 4
  pages against 7 + 16 the design has a wide margin; without the rule a
  job of more than R + D pages can hang with the array asking for keys
  alone.
* Freeing the tag at edge 3 has one edge of margin (edge 2 passes, edge
  1 fails). Counting lines at edge 3 has none: a count at edge 2 lets a
  tile read a line before it is written.

Design status
=============

The RTL of both levels is frozen at commit 9dea257. The first full pass
of both levels to GDS, its sign-off and flat timing called for no RTL
change: the slice met setup and hold after extraction, and the misses
that remain are in the clock trees and the layout. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit and in the run records.

Version 1.1 has the only RTL change since the freeze: the register
QUEUE_EMPTY_COUNT. Line rate holds only while the prefetch queue covers
the fabric's block-table latency, which the plan assumes at about 200
cycles and which has not been measured on the chip. On a slower fabric the block
would lose line rate with nothing to show it. The counter shows it: it
counts the cycles of a job in which the read issuer had no page because
the queue was empty while the walker still had pages to queue.

=====================  ==================================================================
Unit                   Change
=====================  ==================================================================
``kvg_walker``         output ``walking``, high while pages of the job are still to queue
``kvg_read_issue``     output ``page_idle``, high with no current and no chosen page
``kvg_ctl_bridge``     counter ``queue_empty_count``, cleared with the other counters
``kvg_csr``            register QUEUE_EMPTY_COUNT at offset 0x044
``cooma_kvg``          ``queue_starved`` from the walker, the issuer and the queue
=====================  ==================================================================

The change was made as an ECO on the routed top of release 1.0, and the
slice was not touched. The RTL and bench changes are patches in
``eco/``. The new logic alone (32 registers and 228 gates) is joined to
the released netlist at the pins of named registers, placed in free
sites beside the logic that it reads, clocked from existing leaves of the
core tree and stitched into core chain 17, and only its nets are routed.
Sign-off proves the joined netlist against the 1.1 RTL and compares the
layout with the 1.0 top that it started from.

The ports of ``kvg_eco_queue_count`` are joined as below. Each input is
driven by the QN pin of a register of the 1.0 netlist, so it carries the
inverse of that register's value, and ``control_reset`` is the inverse
of ``kvg_csr``'s registered ``s_axil_aresetn``. The two outputs take
over the D pins of ``kvg_csr``'s read-data and read-response registers,
and ``rdata_next`` and ``rresp_next`` are the nets that drove those pins
in 1.0.

=========================  ================================================  ======================================
Port                       1.0 netlist pin                                   RTL register
=========================  ================================================  ======================================
``bridge_rst_n_qn``        ``bridge_rst_n_reg/QN``                           ``kvg_reset_tree.bridge_q``
``core_reset_qn``          ``core_reset_reg/QN``                             ``kvg_ctl_bridge.core_reset_q``
``start_seen_qn``          ``u_ctl_bridge.start_seen_q_reg/QN``              ``kvg_ctl_bridge.start_seen_q``
``busy_qn``                ``busy_reg/QN``                                   ``kvg_ctl_bridge.busy_q``
``walker_idle_qn``         ``u_walker.state_q[0]_reg/QN``                    ``kvg_walker.state_q``, one-hot IDLE bit
``page_active_qn``         ``u_read_issue.page_active_q_reg/QN``             ``kvg_read_issue.page_active_q``
``next_valid_qn``          ``u_read_issue.next_valid_q_reg/QN``              ``kvg_read_issue.next_valid_q``
``key_pending_qn[4:0]``    ``u_prefetch_queue.key_pending_q[4:0]_reg/QN``    ``kvg_prefetch_queue.key_pending_q``
``value_pending_qn[4:0]``  ``u_prefetch_queue.value_pending_q[4:0]_reg/QN``  ``kvg_prefetch_queue.value_pending_q``
``start_toggle_qn``        ``start_toggle_reg/QN``                           ``kvg_csr.start_toggle_q``
``control_reset``          ``u_csr.aresetn_q_reg/QN``                        ``kvg_csr.aresetn_q``
``read_fire_qn``           ``u_csr.read_fire_reg/QN``                        ``kvg_csr.read_ready_q``
``read_word_qn[9:0]``      ``u_csr.read_word[9:0]_reg/QN``                   ``kvg_csr.read_word``
``rdata_next[31:0]``       net into ``s_axil_rdata[31:0]_reg/D``             ``kvg_csr.rdata_q``, 1.0 input
``rresp_next``             net into ``s_axil_rresp[1]_reg/D``                ``kvg_csr.rresp_q[1]``, 1.0 input
``rdata_next_eco[31:0]``   ``s_axil_rdata[31:0]_reg/D``                      ``kvg_csr.rdata_q``, new input
``rresp_next_eco``         ``s_axil_rresp[1]_reg/D``                         ``kvg_csr.rresp_q[1]``, new input
=========================  ================================================  ======================================
