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

The core domain holds the units below, in data-flow order. Only
``kvg_csr`` runs on ``ctl_clk``.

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
and the count of its lines written. A tile is resident when its
position holds its page with all 33 lines of the kind written.

Issue per kind keeps the line rate when one kind leads: with keys 4
pages ahead, the value ring still has 2 positions free and the key ring
6, so 264 lines can be in flight, more than the 256 tags.

Slice units
===========

=========================  ================================================================
Unit                       Function
=========================  ================================================================
``kvg_slice_write``        ``stg_`` input register, steering of each write to the pair of
                           its kind that the drain does not read, location bit of each slot
``kvg_slice_banks``        eight 256x64 SRAMs: for each kind a ping pair and a pong pair,
                           each pair storing a 128-bit quarter as low and high word
``kvg_slice_read``         command queues, a key and a value read stream in the same
                           cycle, scale registers with a written flag per scale slot,
                           credits
``kvg_slice_transpose``    16x16 array of FP8 bytes, written by rows and read by columns,
                           the direction alternating each tile
``kvg_slice_convert``      16 lanes of E4M3 times E8M0 to BF16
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
the flag says. The read costs one cycle, which the transpose fill hides
for a key tile. This covers a page whose scale line arrives last and a
run of tiles of one kind that leaves no free cycle on the pair.

Output stream
-------------

The slice forms at most one row a cycle, from the value stream or from
the transpose array, and keeps a tile's 16 rows back to back. Tiles of a
kind leave in command order. A value tile may leave ahead of a key tile
that is still filling the transpose array. The skew line advances on
every transfer and in every cycle in which ``op_valid`` is low.

Slice ports
===========

The slice's ports are registered on both sides of the boundary, so one
budget holds in all four placements.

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
