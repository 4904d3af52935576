==================================
Release 1.1 ECO: queue-empty count
==================================

.. sectnum::

Change
======

Release 1.1 adds the register QUEUE_EMPTY_COUNT (interface, register
map and the section on the queue-empty count). It is the only RTL change
since the freeze at 9dea257, and its reason is the change request that
it answers: the fabric's block-table latency is assumed, not measured,
and a slower fabric would cost line rate with nothing in the block to
show it. The change is made on the routed top of release 1.0 as an ECO.
The slice is not touched.

============================================  ==========================================
Item                                          Where
============================================  ==========================================
RTL change, as a patch to a copy of ``rtl/``  ``eco/queue_empty_count_rtl.patch``
bench change, as a patch to a copy of ``tb/`` ``eco/queue_empty_count_bench.patch``
the new logic alone, for joining              ``eco/kvg_eco_queue_count.sv``
join points, clock leaves and chains          ``flow/cooma_kvg_eco/join.tcl``
join, placement, clock and scan               ``flow/lib/eco_join.tcl``
route of the changed nets in a region         ``flow/lib/eco_route_region.tcl``
sign-off of the top with the ECO              ``signoff/cooma_kvg_eco.toml``
============================================  ==========================================

The runs below, E1 and E2, started from T7's routed database (release
1.0, build of commit 948455d). E1 ran the flow of commit 120517a, by
``make join-eco`` and ``make build/cooma_kvg_eco/routed.odb`` on eight
threads, and E2 the route stage of commit a5e9932 on twelve.

Function
========

The bench was extended from the specification, and its runs were made
with ``signoff run signoff/cooma_kvg_eco.toml --only
lock,design,bench,mutants,coverage``:

===============================  ===================================================
Check                            Result
===============================  ===================================================
bench, 12 runs on the 1.1 RTL    all pass; ``slow_table`` counts 3,379 cycles in its
                                 first job (1,543 + 918 + 918)
bench on the 1.0 RTL             every run fails, for example
                                 ``BENCH FAIL cycle 6314: job 0: read of
                                 QUEUE_EMPTY_COUNT answered 2 with 0x00000000``
coverage                         pass (100% lines and branches)
mutants                          pass, 100% of all modules and 90% of control
===============================  ===================================================

The first mutant run left one mutant of the new logic alive: the
issuer's next-page term dropped from its ``page_idle`` output. It
changes the count only when a page's second kind is chosen after a wait
for a ring position, with the queue otherwise empty and the walker
behind. ``slow_table`` got a third job with that case, and the interface
the rule that such an interval counts nothing. The mutant then failed
there:

.. code-block:: text

   BENCH FAIL cycle 12998: job 2: QUEUE_EMPTY_COUNT 2453, expected 2451 from the read addresses

The survivors left are the two of release 1.0. Writing the checks also
showed that the section on sizes overstated what the queue hides (792
cycles at 16 entries). The walker reads a block-table line only after it
has queued the 16 pages of the one before, so the queue hides 582 cycles,
which ``slow_table`` confirms (918 = 1,500 - 582). The specification now
derives that figure.

Netlist and placement
=====================

The new logic alone synthesizes to 260 cells, 32 of them registers
(``make synth-eco``). It reads 30 registers of the released top at
their QN pins, and it takes over the D pins of the 32 read-data
registers and of the read-response register, whose old drivers become
its inputs. Its registers carry the names that the 1.1 RTL gives them
when synthesized whole (``queue_empty_count[N]_reg``), so that
sign-off can prove the joined netlist against it.

Each new cell starts at the centre of the existing cells that it joins.
A first placement took the filler out around those points and left the
legalizer only those sites; it moved no cell more than 5.2 um, but 257
of the 260 new cells then lay under held M2 wires, and routing them left
violations that no pass removed (below). Filler is now taken out only
where held M2 wires and V1 or V2 cuts cover at most 10% of it, and the
window grows until the filler taken out covers the new cells aimed into
it one and a half times:

.. code-block:: text

   eco_join: 1063 filler cells taken out, 2797 left under wires
   eco_join: new cells 28.3 um from their starts at most, queue_empty_count\[22\]_reg
   eco_join: 32 flops into chain 17 after tile_error_count\[9\]_reg, 15.5 um of scan wire added
   eco_join: 340 nets to route

Clock and scan
==============

The 32 new registers hang on 14 existing leaves of the core register
tree. For each register, the leaf with the latest arrival among those
with a register within 15 um and fewer than 12 sinks was taken. Their
arrivals at SS, read on T7's own parasitics before the join, lie between
471.2 and 480.6 ps, inside the window of the top's own core registers
and below the slices' registers, so they cannot widen the core skew of
85.1 ps. The registers join core chain 17 where it adds the least wire,
which takes it from 2,090 to 2,122 flops; the other chains keep their
lengths.

Route
=====

Only the 340 nets of the new cells and the nets that lost a pin to them
are to be routed, with every other wire kept. Three ways were tried on
the joined database.

=====================================  =============  ==============================
Route                                  Time a pass    Violations
=====================================  =============  ==============================
whole die, other nets without guides   21.5 min       1,483 after the first pass
region of 71 x 56 um, other nets held  about 1.5 min  848, 449, 400, ... 145 after
as special wires                                      11 passes, still falling slowly
region of 98 x 57 um, 138 short nets   2 to 4 min     5,061, 1,143, 514, 379, 232,
over the new cells routed again too                   202, 196, 178, 150, 127, 52, 19,
                                                      5 (five passes), 10, 4, 4, 2
                                                      after 21 passes, then 2 again
=====================================  =============  ==============================

The two violations left after the 21st pass of the third way, from the
router's report:

.. code-block:: text

   violation type: Short
           srcs: net:_01545_ net:eco_queue_count_net_142
           bbox = (347.6470, 151.5420) - (347.6750, 151.5600) on Layer M2
   violation type: Metal Spacing
           srcs: inst:u_slice2 net:eco_queue_count_net_119
           bbox = (350.7300, 146.8800) - (350.7630, 146.9440) on Layer M6

One is a new wire against a held net that was not released (its pins
lie more than 20 um apart or it has no wire over a new cell), the other
a new M6 wire beside the top edge of slice 2's obstruction.

Over the whole die each pass visited every slice region, as in the
earlier buffer ECO. In a region, the router works on a scratch copy of
the database whose die is a box around the routed nets' pins, with every
other net's shapes near the box as special wires that it neither routes
nor moves, and the routed wires are copied back into the full database.
With every other wire held, the remaining violations were shorts and
end-of-line spacing on M2 between new wires and held ones over the new
cells, so the new cells' pins had too little free M2 above them. The
third way also routes again the 138 nets shorter than 20 um whose M2
wires or V1 and V2 cuts lie over a new cell, and takes each routed net's
guides as one box a layer around its pins. A global route of the whole
block, with every other wire in place, had sent several of the new nets
down to the south end on M7 past the crowded north channel.

Second route
============

The route stage was then changed at the cause of those two (commit
a5e9932). Held wires within 0.3 um of a new cell, on nets whose pins lie
within 30 um, are released as well, which releases 889 nets; the
guides below M7 keep a micron clear of the slices and SRAMs; and the
router stops after 30 passes, with the stage failing if violations
remain. E2 ran it on E1's joined database, on twelve threads:

.. code-block:: text

   region: 889 nets released over the new cells, 13.1 s
   region: 1229 nets, die 287.280 99.180 385.320 156.600 um

The router's passes, with the time of each:

=====  =========  ==========
Pass   Time       Violations
=====  =========  ==========
0      6 min 15   6,011
1      4 min 54   1,263
2      3 min 03   616
3      3 min 49   303
4      2 min 46   235
5      2 min 40   182
6      2 min 15   172
7      2 min 40   152
8      1 min 57   156
9      2 min 01   99
10     18 min 24  25
11     11 min 33  23
=====  =========  ==========

The passes after the tenth visit larger windows and took far longer.
E2 was stopped during its 13th pass, after about 65 minutes, so that
this record could land; its database was not written.

Open
====

E1 was stopped at two violations during its 24th pass and E2 at 23
during its 13th, so no route of the changed nets has yet ended without
violations. The stages after the route (extraction and threshold swaps,
filler, views, GDS), the sign-off of ``cooma_kvg_eco``, the own checks
on the ECO'd top and the release run of 1.1 were not run. Release 1.1
is not built and not signed off; release 1.0 stays the signed-off
release.

A separate trial of the same region method, on a change of 40 buffers
and 32 XOR gates (144 nets in a 24.5 x 20 um box, four threads), routed
without violations in 1 minute 44 seconds and left the wiring of all
29,887 other nets the same as in the start, compared as DEF text. It
showed three limits that bear on E1 and E2:

* Every ASAP7 flop has M2 in its obstruction, and SDFHx1 also in its D,
  SE and SI pins, so a flop placed under a held M2 wire is a short that
  the router cannot see or mend. 32 SDFHx1 placed that way gave 72
  shorts before any routing. The counter's registers need sites with no
  held M2 at all, or their M2 neighbours released.
* Held clock nets lose their non-default rule in the scratch copy, so a
  new wire may run at plain spacing beside one.
* The router's own checker, run on the full database over the box after
  the copy back, found 15 corner-spacing markers between new and held
  wires and 12 end-of-line markers that the router had not reported.
  Sign-off DRC was not run on it.

The next steps are, in order: run E2's route to its end and read what
remains; if the same short and spacing cases stay, release the held
nets that the router's last report names and route only those again,
which costs one short run; then the post-route stages and the sign-off
of ``cooma_kvg_eco``, whose frozen check is expected to need the removed
filler cells under ``except`` with their reason, and the release run of
1.1 from one commit. The figures the release must give for the review
findings (router lines against the base build's, ``--record`` at both
levels, the new registers in the clock table) come from that run.
