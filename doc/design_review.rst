=====================================
Cooma-KVG design review
=====================================

.. sectnum::

The architecture plan was reviewed before design work in passes that
were given only the requirements and the plan. Each pass worked concrete
cases through it step by step, one pass for ordinary operation, one for
limits and mode changes and one for budgets. A second review then worked
cases through the plan as fixed. Every fault that a failing case showed
is listed below with its severity, the fix, and the test or run that
covers it. Testbench runs are named by their plusarg.

Plan review
===========

The first review found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - critical
     - Fill and drain shared single-port bank pairs, with the token
       parity fixing the pair. In-order returns in step with a drain of
       the same kind met a read on every write, so lines landed at edge 6
       or 7, past the 5-cycle limit. Five returns in a row to one pair
       overflowed the two-entry hold register.
     - A write goes to the pair of its kind that the drain is not
       reading, and a location bit per slot records it. The ring holds
       256 slots (7 pages) a kind. Drain comes first, then the write,
       then a scale read. The hold register is removed.
     - ``+test=out_of_order`` (even tokens first during a drain of the
       same kind, both phase alignments, both latencies measured),
       Murphi model of the return pipeline
   * - R2
     - major
     - With one read stream per slice, a key tile after a value tile
       started its 16 reads only after the value tile's. Lane 0 came 37
       cycles after the request (limit 24), and a K, K, V, V order per
       page gave 52 elements a cycle.
     - Key pairs and value pairs are read as two streams in the same
       cycle.
     - ``+test=workload`` (alternating kinds from full buffers),
       ``+test=latency`` (key tile right after a value tile)
   * - R3
     - critical
     - A page was freed only after its token 31 was read. A 40-token job
       never reads page 1's last tiles, so the issuer stopped 15 pages
       later. A tile beyond the job waited for a page that never came,
       and a keys-first schedule held position 0 of the value ring
       forever.
     - A credit is returned after the job's last tile of each kind in the
       page. Dispatch checks the page held at the ring position. One kind
       may lead the other by at most 4 pages, and a request past that
       bound or past the job is answered at once with a zero tile and an
       error.
     - ``+test=partial`` (40 tokens, token counts that are not multiples
       of 16 or 32, jobs back to back until the ring wraps),
       ``+test=refusals``, Murphi model of the messages
   * - R4
     - major
     - The next page's scale was read as soon as the drain allowed, but
       its scale line is written 33 cycles after the previous page
       drains. The register took the old page's scale or an unwritten
       word.
     - A written flag per scale slot. The next-page read waits for it,
       and a page's first tile reads its own scale if the flag is clear
       (widened by S2).
     - ``+test=out_of_order`` (scale lines returned last, every element
       checked against the reference model)
   * - R5
     - major
     - ``kvg_csr`` on ``ctl_clk`` sampled one-cycle pulses of the core
       domain. An error beat on the wrong core edge was never recorded,
       and a per-cycle counter read half its count.
     - Events cross in both directions as levels or toggles. Status,
       error capture and counters are held in the core domain and read
       as levels.
     - ``+test=errors`` (error responses on consecutive beats and on both
       phases of ``ctl_clk``)
   * - R6
     - major
     - After ``s_axil_aresetn`` alone, the cleared start toggle differed
       from the core's copy and started a job with a zero descriptor.
       After ``rst_n`` alone, the last job ran again. A start written
       during ``rst_n`` was kept or lost by the parity of earlier jobs.
     - Both ends of each toggle are cleared by either reset. A start is
       answered with SLVERR while the core domain reports reset.
     - ``+test=resets``
   * - R7
     - major
     - A cached block-table line kept an entry that software later
       rewrote for a new page, so a grown sequence read another page's
       lines with no error.
     - The line that holds the job's last page is always read again, and
       CONTROL.FLUSH empties the cache. The rule is given in the
       interface document (section Page-number cache).
     - ``+test=cache`` (a sequence grown by one page between jobs, an
       entry changed and then flushed)
   * - R8
     - minor
     - The kit's model of ``fakeram_256x64`` ORs a write into the old
       word, so every ring lap after the first read wrong data.
     - The project's own models of both macros stand behind the
       wrappers.
     - ``+test=workload`` (each ring lapped at least twice)
   * - R9
     - minor
     - The core tree was planned at 450 ps, above the control tree's
       420 ps cap. The trees share no buffer, so hold from ``ctl_clk`` to
       ``clk`` missed by about 27 to 60 ps at SS with OCV.
     - Core insertion is aimed at about 400 ps (170 ps to the slice
       port, 230 ps inside). Hold repair pads the bits that cross.
     - Flat timing, hold between ``ctl_clk`` and ``clk``, both corners,
       and the insertion-delay report; run on T6 with R5: core 534.5 ps
       and control 396.3 ps at SS, and no hold miss crosses between the
       clocks (run record of the closure)

The passes also checked the following and found them sound:

* the stage counts of both fixed-latency paths
* the two-port destination table, with tags freed after the lookup
* the slice area at 54% and the die of 612 x 150 um
* the 590 south pins under the centre region
* the boundary paths at SS, the skew split and the slice's share of the
  static drop
* the hold cost at the SRAM inputs
* port budgets counted from the mean clock arrival at the port registers

Second review
=============

The second review found the faults below in the fixed plan. S6 was
judged partly wrong, and the table gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - S1
     - major
     - The page-number cache returned stale entries after a sequence
       grew past a cached line. Job A covers 10 pages and caches line 0
       while entries 10 to 15 are not yet allocated. The sequence grows
       to 20 pages, and job B reads again only line 1, which holds its
       last page, so pages 10 to 15 use old entries without an error. A
       line from an error response was cached as well.
     - Each cached line keeps a count of valid entries. A fill sets it to
       the entries up to the job's last page in that line, or to 0 for an
       error response, and a lookup hits only below the count. The last
       page's line is still always read again.
     - ``+test=cache``
   * - S2
     - major
     - A page was converted with another page's scale when its scale
       prefetch found no free cycle. With an idle array and every key
       line in one pair, key tiles 0 to 7 back to back keep that pair
       busy. Page 2's flag is already set, so the fallback read is
       skipped.
     - A page's first tile reads its own scale whenever no scale register
       holds its ring position, whatever the flag says.
     - ``+test=review`` (key-only burst from full buffers)
   * - S3
     - critical
     - A refused, skipped or repeated tile request hung the ring. A
       refused key tile 9 is never read, so its ring position is never
       freed, and skipping or repeating an index does the same.
     - Only the next unread tile of each kind is served. Any other
       index, one beyond the job or one beyond the lead rule is answered
       at once with a zero tile flagged by ``opq_error``. The index does
       not advance, and the array requests it again.
     - ``+test=refusals``, Murphi model of the messages
   * - S4
     - major
     - The operand stream showed neither where a skewed tile starts nor
       which kind it is, and valid did not stay high while the tail of
       lane 15 drained.
     - ``opq_first``, ``opq_kind`` and ``opq_error`` describe the row in
       lane 0. A tile's 16 rows are back to back, and ``opq_valid`` stays
       high until lane 15 has carried the last row. Tiles keep their
       order within a kind, and a value tile may pass a key tile that is
       still filling the transpose array.
     - Every run checks the buses, ``+test=latency`` for the passing case
   * - S5
     - major
     - The line rate halved when keys led values by the permitted
       4 pages, because both kinds shared page issue. Only 2 pages could
       be in flight against 200 cycles of fabric latency.
     - Each kind's 33 lines of a page are issued when that kind's ring
       position is free, and a queue entry retires once both kinds are
       issued. Up to 264 lines can then be in flight.
     - ``+test=review`` (keys leading by 4 pages, fabric latency 200
       cycles, line rate measured)
   * - S6
     - major, judged partly wrong
     - With port delays counted from the ``clk`` pin, the planned 400 ps
       tree leaves 943 - 28 - 470 - 400 = 45 ps on the AXI4 output path
       for the register's clock-to-output, buffering and wire.
     - The port budgets count from the mean clock arrival at the block's
       port registers (``at_mean_arrival`` in the constraints), and the
       integrator delivers the clocks of the fabric and the array with
       that latency, as the clock table of the hand-off states. The tree
       stays aimed at about 400 ps, within the 595 ps limit.
     - Flat timing of the routed design at both corners; run on T6
       with R5: setup and hold are met at both corners in both modes
       (run record of the closure)

Queue-empty count review
========================

Release 1.1 adds the register QUEUE_EMPTY_COUNT. Its bench checks were
written from the specification by someone who had not written the RTL,
working each stated delay through cases at the pins, and the faults
below were found in the specification that way. The fixes are in the
specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - Q1
     - major
     - The section on sizes took 16 entries to hide a block-table read of
       792 cycles, (16 - 4) x 66. The walker reads a line only after it
       has queued the 16 pages of the one before, 29 cycles apart, so at
       1,500 cycles each line after the first counted 918 cycles, not
       708.
     - The section on sizes derives 582 cycles from the walker's refill
       and says that a deeper queue does not raise it.
     - ``+test=slow_table``
   * - Q2
     - minor
     - The start edge E could be read as either edge of the control
       cycle in which the write is taken, 2 ``clk`` cycles apart.
     - E is the edge that ends that cycle.
     - ``+test=workload``, ``+test=slow_table`` (exact count)
   * - Q3
     - minor
     - The interval was defined from the last line of a page, but the
       issuer takes a page one kind at a time, so the wording left open
       whether a page meant one kind's 33 lines or all 66.
     - The interval runs between consecutive page-line reads.
     - ``+test=workload``, ``+test=slow_table``
   * - Q4
     - minor
     - The rule for a block-table read in cycle b - 1 did not say whether
       it holds for the first interval or below zero.
     - It holds for every interval, and the count is never below zero.
     - No run produced the case; the bench accepts it as stated
   * - Q5
     - minor
     - The conditions for the table (a free tag, a free ring position)
       could not be seen at the pins.
     - They are stated at the pins: ARREADY high, fewer than 256 reads
       outstanding, every tile taken when offered.
     - The bench asserts them in every checked job
   * - Q6
     - minor
     - It was not said whether the cycle in which a page enters the
       queue is counted.
     - That cycle is the last counted cycle of the wait.
     - ``+test=workload``, ``+test=slow_table``

The bench runs named in the three tables run in CI. The layout runs were
first made in the first full pass of both levels, whose run record gives
their figures.
