=====================================
Cooma-KVG interface
=====================================

.. sectnum::

Cooma-KVG reads the key and value vectors of one attention head from a
paged KV cache over an AXI4 read port and streams them to one systolic
array as BF16 operands on four 256-bit buses, one for each quarter of
the array's columns. Software describes a job through AXI4-Lite
registers and starts it, and the array then requests tiles of 16 tokens
by kind and index. This document gives everything that is seen at the
ports and in the registers. The internal pipeline is in the
specification.

Clocks, resets and scan
=======================

The block has two clocks. ``ctl_clk`` is divided by two from ``clk``
outside the block, so each rising edge of ``ctl_clk`` coincides with a
rising edge of ``clk``. All ports are timed against one of the two
clocks as the table below gives.

==================  =====  ==========  ==============================================
Port                Dir    Clock       Function
==================  =====  ==========  ==============================================
``clk``             in     --          core clock, 1.06 GHz (period 943 ps)
``ctl_clk``         in     --          control clock, 530 MHz (period 1,886 ps)
``rst_n``           in     clk         core reset, active low, synchronous
``s_axil_aresetn``  in     ctl_clk     control reset, active low, synchronous
``scan_en``         in     clk         scan shift enable, low in functional mode
``scan_in[19:0]``   in     clk         scan chain inputs
``scan_out[19:0]``  out    clk         scan chain outputs
==================  =====  ==========  ==============================================

Port delays at the block's pins are referenced to the mean arrival of
the core clock at the block's own port registers. The integrator
delivers the clock of the fabric and of the array with that latency,
which the clock table of the hand-off gives.

Reset behaviour
---------------

Each reset clears its own domain alone. The effects below start at the
edges given and hold until the release, and what is cleared stays
cleared after it.

=====================  ==================================================================
Reset                  Effect
=====================  ==================================================================
``rst_n``              Clears the core domain and all four slices: a running job is
                       abandoned, the staging rings, prefetch queue, page-number cache,
                       status, error capture and counters are cleared. Reads outstanding
                       on the AXI4 port are dropped, because the fabric is reset with the
                       block. From the first ``clk`` edge at which ``rst_n`` is low,
                       ``m_axi_arvalid``, ``m_axi_rready`` and ``tile_req_ready`` are
                       low. Every ``opN_valid`` is low from the second edge after it,
                       and CORE_RESET and the refusal of START take effect from the
                       third: STATUS.CORE_RESET reads 1, and a write of CONTROL.START
                       is answered with SLVERR and has no effect. A START accepted
                       before then is abandoned like a running job. The descriptor
                       registers keep their values.
``s_axil_aresetn``     Clears the registers of the AXI4-Lite slave to their reset values.
                       Its ready and valid outputs are low from the first ``ctl_clk``
                       edge at which ``s_axil_aresetn`` is low. A running job continues
                       on the core domain's copy of its descriptor, and its status, error
                       capture and counters stay readable after the release. No job is
                       started by the reset or by its release.
=====================  ==================================================================

The minimum length of each reset is below. Either reset may be asserted
at any time, alone or together with the other, for at least this long.

===================  ==============================  ==========================================
Reset                Minimum length                  Reason
===================  ==============================  ==========================================
``rst_n``            4 cycles of ``clk``             Two register stages of the reset tree
                                                     reach every core and slice flop, and the
                                                     start and flush toggles on ``ctl_clk``
                                                     need one of its edges (two ``clk`` cycles)
                                                     to clear.
``s_axil_aresetn``   2 cycles of ``ctl_clk``         One register stage at the pin, then one
                                                     edge of ``clk`` for the core ends of the
                                                     toggles.
===================  ==============================  ==========================================

With E0 the first ``clk`` edge that samples ``rst_n`` high,
``tile_req_ready`` and ``m_axi_rready`` are high from edge E0 + 2 and
STATUS.CORE_RESET reads 0 from edge E0 + 3. With E0 the first
``ctl_clk`` edge that samples ``s_axil_aresetn`` high, the AXI4-Lite
slave raises its ready at edge E0 + 1 for a transfer that is already
waiting and accepts it at edge E0 + 2. A transfer presented in the first
cycle after a release waits for the ready and is then served normally.

AXI4 read port
==============

The block reads page lines and block-table lines over an AXI4 read
master port on ``clk``. Every read is a single 64-byte INCR beat
(ARLEN 0, ARSIZE 6, ARBURST INCR, ARPROT 0), so these fields are not on
the port.

==========================  =====  ==========================================================
Port                        Dir    Function
==========================  =====  ==========================================================
``m_axi_arvalid``           out    read address valid
``m_axi_arready``           in     read address ready
``m_axi_araddr[39:0]``      out    byte address, always a multiple of 64
``m_axi_arid[7:0]``         out    tag; at most 256 reads are outstanding, one on each ID
``m_axi_rvalid``            in     read data valid
``m_axi_rready``            out    read data ready; high in every cycle outside reset
``m_axi_rdata[511:0]``      in     the 64-byte line, byte b in bits 8b+7 to 8b
``m_axi_rid[7:0]``          in     ID of the read that the beat answers
``m_axi_rresp[1:0]``        in     OKAY or EXOKAY; SLVERR and DECERR are errors
``m_axi_rlast``             in     always 1 on a single-beat read; not checked
==========================  =====  ==========================================================

The fabric may return beats in any order. It must return exactly one
beat for each read and none for an ID that has no read outstanding. A
beat with an error response is written like any other, so its page
completes, and it is counted in ERROR_COUNT; the first such address
since the last start is kept in ERROR_ADDR. A block-table line with an
error response still gives the job its page numbers. ``m_axi_arvalid``
stays high with a stable address and ID until ``m_axi_arready`` is seen,
as AXI4 requires.

Data formats
============

A page holds 32 tokens of one head with head dimension 64 in FP8 E4M3.
It is 66 consecutive 64-byte lines from its base address, as below.

=============  =========================================================================
Line           Content
=============  =========================================================================
0 to 31        key of token t in line t; byte d is head dimension d
32 to 63       value of token t in line 32 + t; byte d is head dimension d
64             key scales: byte d is the E8M0 scale of head dimension d for all 32 tokens
65             value scales, laid out as line 64
=============  =========================================================================

The base address of logical page n of the job is
``KV_BASE + PN(n) * PAGE_STRIDE``, modulo 2\ :sup:`40`, where PN(n) is
entry n of the job's block table. The block table is an array of 32-bit
little-endian page numbers at BT_BASE, so entry n lies at
``BT_BASE + 4n`` and one 64-byte block-table line holds 16 entries.

Slice q (0 to 3) serves head dimensions 16q to 16q + 15, which are bytes
16q to 16q + 15 of each line and bits 128q + 127 to 128q of
``m_axi_rdata``.

Conversion
----------

Each element x (E4M3: sign s, exponent e of 4 bits with bias 7,
mantissa m of 3 bits) is multiplied by its scale X (E8M0, 2 to the power
X - 127) and delivered as BF16. The product is exact whenever it lies in
the normal range of BF16, because its mantissa has 3 bits. The rules in
the order that they apply are given below.

==========================================  =========================================
Case                                        BF16 result
==========================================  =========================================
X = 255, or e = 15 and m = 7 (NaN)          sign s, exponent 255, mantissa 0x40
e = 0 and m = 0                             signed zero
biased result exponent at least 255         signed infinity
biased result exponent at most 0            signed zero (no BF16 subnormals)
otherwise                                   sign s, biased exponent B, mantissa m
                                            normalised and padded with zeros
==========================================  =========================================

For a normal element (e > 0) the biased result exponent is
B = X + e - 7, and the 3 mantissa bits are the top 3 of the 7 BF16
mantissa bits. For a subnormal element (e = 0, m > 0) the value is
m times 2 to the power -9, so with the leading one of m at bit p,
B = X + p - 9 and the bits of m below p become the top mantissa bits.

Tile request port
=================

The array requests one tile at a time on a valid and ready handshake on
``clk``. A transfer happens in a cycle in which ``tile_req_valid`` and
``tile_req_ready`` are both high. While valid is high without ready,
the kind and index must stay stable.

=========================  =====  ===============================================
Port                       Dir    Function
=========================  =====  ===============================================
``tile_req_valid``         in     request valid
``tile_req_ready``         out    request accepted in this cycle if valid is high
``tile_req_kind``          in     0 for a key tile, 1 for a value tile
``tile_req_index[11:0]``   in     tile index within the job, counted per kind
=========================  =====  ===============================================

Tile i of a kind holds tokens 16i to 16i + 15, in logical page i / 2
(rounded down), half i mod 2. A job of N tokens has T = ceil(N / 16)
tiles of each kind. Tokens at or beyond N in the last tile are delivered
as positive zero.

The block serves the tiles of each kind strictly in order. It keeps for
each kind k the index n(k) of the next unread tile, which is 0 when a job
starts. A request of kind k for index i is handled as follows.

The block takes one request into a holding register and keeps
``tile_req_ready`` low from the cycle after the transfer until that
request has been dealt with. A request, refused or not, waits with
``tile_req_ready`` low until every slice has room for a tile of its
kind. Outside reset ``tile_req_ready`` falls for no other reason.

1. No job is running (idle, or every tile of both kinds served): the
   request is held until a job starts.
2. i = n(k), i < T, and the lead rule holds: the request is held until
   the tile's page of that kind is resident in all four slices, the
   tile is then sent, and n(k) advances by one.
3. Otherwise: the request is answered with a zero tile (16 rows
   of positive zero) marked with ``opN_error`` on every bus. Its lane 0
   follows the request with the latency of a tile of its kind, 7 cycles
   for a value tile and 23 for a key tile, which passes the transpose
   array like any key tile. STATUS.TILE_ERROR is set, TILE_ERROR_COUNT advances and the
   first such request since the start is kept in TILE_ERROR_FIRST. n(k)
   does not change, so the array must request the same index again.

The lead rule limits how far one kind may run ahead of the other: with
the other kind's next tile n(o), page i / 2 must be below
n(o) / 2 + 4 (both rounded down), unless the other kind has served all
its T tiles. So one kind may be served up to 3 pages beyond the other
kind's current page: at most 4 pages, 8 tiles, from the other kind's
next tile onwards, and the reverse.

Operand buses
=============

Each slice q drives one operand bus ``opq_*`` on ``clk`` with a valid
and ready handshake. A transfer happens in a cycle in which
``opq_valid`` and ``opq_ready`` are both high. While valid is high
without ready, every output of the bus holds. Each slice queues 4 tiles
of each kind behind those that it has started, which are at most 3
value tiles and 4 key tiles, those on its bus included, so a stalled
bus lets at most 7 value tiles and 8 key tiles complete on the other
buses ahead of it. While one slice's queue of a kind is full, no tile of
that kind is sent to any bus.

======================  =====  ==========================================================
Port                    Dir    Function
======================  =====  ==========================================================
``opq_data[255:0]``     out    16 lanes of BF16; lane i in bits 16i + 15 to 16i
``opq_valid``           out    at least one lane holds an element
``opq_ready``           in     the array takes the beat
``opq_first``           out    lane 0 holds row 0 of a tile
``opq_kind``            out    kind of that tile (0 key, 1 value), 0 when not first
``opq_error``           out    that tile is a zero tile for a refused request, 0 when not first
======================  =====  ==========================================================

Rows
----

A tile leaves each bus as 16 rows of 16 elements. Tile i of slice q has
the rows below, with token t = 16i + r or 16i + lane and head dimension
d = 16q + lane or 16q + r.

===========  =====================================  ===================================
Kind         Row r, lane l                          Scale
===========  =====================================  ===================================
value        value of token 16i + r, dimension      value scale of dimension 16q + l
             16q + l
key          key of token 16i + l, dimension        key scale of dimension 16q + r
             16q + r
===========  =====================================  ===================================

Skew
----

Lane l is delayed by l transfers. The bus carries a sequence of row
slots S(0), S(1) and so on, each holding one row or empty, and transfer
m carries in lane l element l of slot S(m - l), or positive zero where
that slot is empty or does not exist. ``opq_first``, ``opq_kind`` and
``opq_error`` describe slot S(m), the one in lane 0.

In a cycle with ``opq_valid`` low, outside reset, ``opq_data``,
``opq_first``, ``opq_kind`` and ``opq_error`` are 0.

The 16 rows of a tile fill 16 consecutive slots. Empty slots occur only
between tiles, when the slice has no next row while earlier rows are
still in the higher lanes. ``opq_valid`` is high exactly when one of
S(m - 15) to S(m) holds a row, so after the last row of a burst the bus
stays valid for 15 more transfers, until lane 15 has carried it.

Order
-----

Tiles of one kind leave every bus in the order that their requests were
accepted, zero tiles included. Between the kinds the order is free: a
value tile may leave ahead of an earlier key tile that is still filling
the transpose array, and ``opq_kind`` tells the tiles apart.

Latency
-------

The latencies below hold for a request presented while
``tile_req_ready`` is high, with every bus idle and its ``opq_ready``
high, for a tile whose page is resident. They are counted from the
cycle in which the request is first presented to the cycle in which
lane 0 of row 0 is on the pins.

==================================  ========  ================================
Path                                Cycles    Limit of the specification
==================================  ========  ================================
value tile request to lane 0        7 or 8    8
key tile request to lane 0          23 or 24  24
R transfer to staging-bank write    5         5
==================================  ========  ================================

A slice reads the scale of the page after the one that it last started
ahead of time, in the first cycle after that page's scale line is
written in which the bank pair holding it is free, and a staging write
of that scale line loads it directly. A tile whose scale is held that
way takes 7 cycles (value) or 23 (key). The first tile of a page whose
scale has not been read ahead reads the scale first and takes one cycle
more.

The staging write is inside the block. It is seen at the pins through a
request that waits for its page: lane 0 of a value tile whose request is
waiting when the last line of its page arrives is on the pins exactly
4 cycles after that line's bank write, so 9 cycles after that line's R
transfer, and 25 cycles for a key tile, which adds the fill. This holds
whichever line of the page comes last, its scale line included; a tile
that reads its own scale comes one cycle later.

Throughput
----------

With the prefetch queue ahead of the fabric's latency and every read
returned within 256 outstanding IDs, the block accepts one R beat in
every cycle. With both kinds requested alternately from resident pages,
each bus carries one row in every cycle, 64 BF16 elements a cycle over
the four buses.

AXI4-Lite registers
===================

Software reaches the registers through an AXI4-Lite slave on
``ctl_clk`` with a 12-bit address and 32-bit data.

=========================  =====  =========================================================
Port                       Dir    Function
=========================  =====  =========================================================
``s_axil_awvalid``         in     write address valid
``s_axil_awready``         out    write address ready
``s_axil_awaddr[11:0]``    in     byte address; bits 1:0 are ignored
``s_axil_wvalid``          in     write data valid
``s_axil_wready``          out    write data ready
``s_axil_wdata[31:0]``     in     write data
``s_axil_wstrb[3:0]``      in     byte strobes
``s_axil_bvalid``          out    write response valid
``s_axil_bready``          in     write response ready
``s_axil_bresp[1:0]``      out    OKAY (0) or SLVERR (2)
``s_axil_arvalid``         in     read address valid
``s_axil_arready``         out    read address ready
``s_axil_araddr[11:0]``    in     byte address; bits 1:0 are ignored
``s_axil_rvalid``          out    read data valid
``s_axil_rready``          in     read data ready
``s_axil_rdata[31:0]``     out    read data
``s_axil_rresp[1:0]``      out    OKAY (0) or SLVERR (2)
=========================  =====  =========================================================

The slave takes one write at a time. It accepts the address and the data
in the same cycle, once both are valid, and answers on the B channel.
Reads are taken one at a time too, independently of writes. A write to
a read-only or unmapped offset, and a read of an unmapped offset, is
answered with SLVERR; the write has no effect and the read returns 0.
Byte strobes apply to the read-write registers. When a read and a write
of one register complete in the same cycle, the read returns the value
from before the write. A read accepted at a later ``ctl_clk`` edge than
a write sees the write's effect, so a read after a START sees the new
job's status and counters.

Register map
------------

The registers are listed below. Fields not named read as 0. Counters
and captures are cleared by a start and by ``rst_n``, and counters stop
at their largest value rather than wrap, except LINE_COUNT,
CYCLE_COUNT and QUEUE_EMPTY_COUNT, which wrap.

=======  ======================  =====  =======================================================
Offset   Register                Type   Fields
=======  ======================  =====  =======================================================
0x000    ID                      RO     0x4B564701
0x004    CONTROL                 WO     bit 0 START, bit 1 FLUSH (write 1; reads 0)
0x008    STATUS                  RO     bit 0 BUSY, bit 1 DONE, bit 2 CORE_RESET,
                                        bit 3 READ_ERROR, the valid bit of the error
                                        capture (ERROR_ADDR_HI bit 31),
                                        bit 4 TILE_ERROR, the valid bit of the tile-error
                                        capture (TILE_ERROR_FIRST bit 31)
0x00C    TOKENS                  RW     bits 16:0, tokens in the job, 1 to 65,536
0x010    BT_BASE_LO              RW     bits 31:6, block table address bits 31:6
0x014    BT_BASE_HI              RW     bits 7:0, block table address bits 39:32
0x018    KV_BASE_LO              RW     bits 31:6, KV cache address bits 31:6
0x01C    KV_BASE_HI              RW     bits 7:0, KV cache address bits 39:32
0x020    PAGE_STRIDE             RW     bits 31:6, bytes from one page to the next
0x024    ERROR_COUNT             RO     bits 15:0, R beats with an error response
0x028    ERROR_ADDR_LO           RO     bits 31:6, address bits 31:6 of the first such beat
0x02C    ERROR_ADDR_HI           RO     bits 7:0, address bits 39:32; bit 8, a block-table
                                        read; bit 31, valid
0x030    TILE_ERROR_COUNT        RO     bits 15:0, refused tile requests
0x034    TILE_ERROR_FIRST        RO     bits 11:0 index, bit 12 kind of the first refused
                                        request; bit 31, valid
0x038    LINE_COUNT              RO     R transfers since the start
0x03C    TILE_COUNT              RO     tiles served, both kinds, zero tiles not counted
0x040    CYCLE_COUNT             RO     cycles of ``clk`` while BUSY
0x044    QUEUE_EMPTY_COUNT       RO     cycles of ``clk`` while BUSY in which the read issuer
                                        had no page because the prefetch queue was empty
=======  ======================  =====  =======================================================

Reset values are 0 for every field. TOKENS of 65,536 is written as 0x10000.
QUEUE_EMPTY_COUNT is in release 1.1 only. In release 1.0 offset 0x044
is unmapped, so a read of it is answered with SLVERR and returns 0.

Start and status
----------------

A write of CONTROL with START set starts a job with the descriptor
registers as they are at that write. The core domain takes a copy, so
later writes of the descriptor affect only the next job. BUSY is high
from the start until every tile of both kinds has been served and read
from the staging banks of all four slices, and DONE is then set until
the next start. A start is answered with SLVERR and ignored when any of
the following holds: BUSY is set, CORE_RESET is set, TOKENS is 0 or
above 65,536, or PAGE_STRIDE is below 4,224 bytes.

FLUSH empties the page-number cache. It is answered with SLVERR and
ignored while BUSY is set. A write with both bits set flushes first and
then starts. If either part would be refused, the whole write is
refused and nothing is flushed.

Queue-empty count
-----------------

QUEUE_EMPTY_COUNT shows whether the prefetch queue covers the fabric's
block-table latency on the chip. It counts each cycle of ``clk`` in which
all of the following hold:

* BUSY is set;
* the walker still has pages of the job to place in the prefetch queue,
  which holds from the second cycle after the start until the cycle in
  which it queues the job's last page;
* the read issuer has no page, neither one whose lines it is issuing nor
  one chosen to follow;
* the prefetch queue holds no page for either kind.

The wait for the first page of a job is counted too. A cycle in which
the issuer waits for a tag, for a free ring position in the slices or for
the AR channel is not counted, because the issuer then holds a page or
the queue holds one. The count is cleared by a start and by ``rst_n``.
Apart from the wait for the first page, it is zero for a job whose
block-table reads return within 582 cycles (the specification's section
on sizes).

Count at the pins
~~~~~~~~~~~~~~~~~

The count follows from the read addresses on the AR channel. Cycles are
numbered by the rising edge of ``clk`` at which they begin, and a read
appears in the cycle in which ARVALID first shows its address. A
page-line read is any read that is not a block-table read. The table
below holds while ARREADY is high, fewer than 256 reads are outstanding
and the array takes each tile as soon as it is offered, so that the
issuer never waits for a tag, the AR channel or a ring position.

=========================================================  ==================
Interval                                                   Cycles counted
=========================================================  ==================
from the start to the job's first page-line read at b      b - E - 6
between page-line reads at a and b, with none between      max(0, b - a - 4)
=========================================================  ==================

E is the rising edge of ``ctl_clk`` that ends the control cycle in which
AWVALID, AWREADY, WVALID and WREADY are all high. The constants are the
internal delays. The walker takes the job in cycle E + 2, the first
counted cycle. The last counted cycle of a wait is the cycle p in which
the walker places the next page in the empty queue, and that page's
first line appears in cycle p + 5. The issuer is left without a page from
the cycle in which the last line of its page appears.

A block-table read and a page's first line that are due in the same
cycle go out in that order, one cycle apart, and the page's line then
appears one cycle later than the table gives, so the count is one less.
At the pins this cannot be told from a block-table read one cycle ahead
of a line that was not delayed. Where a block-table read appears in
cycle b - 1, the count for that interval is therefore the table's value
or one less, and never below zero.

An interval between the two kinds of one page counts nothing, whatever
the conditions above. The page stays in the queue until its second kind
is chosen, and it is then the issuer's next page until its first line
appears. The table does not cover an interval in which another page's
lines come between the two kinds of one page, since that page stays
queued meanwhile.

A block-table line that returns in cycle r (RVALID and RREADY high)
puts its first page in the queue in cycle r + 39, and each further page
of the line 29 cycles after the one before while the queue has room.
The walker reads the next block-table line only after it has queued the
last page of the line before.

Page-number cache
-----------------

Block-table entries are cached between jobs. A cached entry is used
only if an earlier job read it from a line without an error response and
the entry was at or below that job's last page. The line that holds the
job's last page is always read again. Within a job each block-table
line is read at most once. Software that changes an entry
that an earlier job used must write FLUSH before the next start. Which
cached line a fill replaces is free, so a later job may read a line
again that an earlier one left in the cache.

Requests that meet
==================

The cases in which requests meet on one address or resource are
settled as below.

=========================================================  ============================================
Case                                                       Outcome
=========================================================  ============================================
two reads on one ID                                        never issued; an ID is reused only after its
                                                           beat's destination has been read
a line for a ring slot whose old page is still unread      never issued; a kind's lines of a page go
                                                           only after its ring position is freed
a staging write and a drain read on one bank pair          the write goes to the other pair of its kind,
                                                           so neither waits
a key request and a value request                          one port; taken one at a time in the order
                                                           presented
a start while BUSY                                         SLVERR, ignored
a descriptor write while BUSY                              accepted; takes effect at the next start
FLUSH while BUSY                                           SLVERR, ignored
a read and a write of one register in one cycle            the read returns the older value
error responses on consecutive beats or ctl_clk phases     every beat counted; the first address kept
=========================================================  ============================================

Array-edge pin order
====================

The block's south edge abuts the array, and its 1,634 pins there follow
the array's column order with column 0 at the west end. Each operand bus
lies under its own slice with lane 0 at the west, and the tile request
and the AXI4 read port lie under the centre region between operand
buses 1 and 2. All of them are on M5 at the die's south edge.

The order is written by ``checks/pin_order.tcl`` from the placed top.
``checks/layout_targets.tcl`` fails on any south-edge pin of a later
placement whose name, layer or x differs from it.

Every pin is listed below from west to east with its layer and the x of
its centre, as placed in run T2.

.. include:: pin_order.rst
