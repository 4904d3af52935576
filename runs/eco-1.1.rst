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

Third route, E3
===============

E1 and E2 came back to one cause, which a separate trial of the region
method had shown: every ASAP7 flop has M2 in its obstruction, and
SDFHx1 also in its D, SE and SI pins, so a new register under a held M2
wire is a short between two fixed shapes, which the router neither
checks nor mends. The join and the route were changed together (commit
2491faf):

* One rule (``flow/lib/eco_release.tcl``) says which held nets the
  route may route again: a signal net without a non-default rule whose
  pins lie within 30 um and reach no port, slice or SRAM.
* The join takes filler out only where no M2 wire or V1 or V2 cut of a
  net that the rule keeps crosses it, where the held M2 of other nets
  covers at most 25% of it, and at least 3 um from a slice or an SRAM.
  A cell's search window grows until the gaps that the removed filler
  leaves, runs of touching filler in one row, hold the cells aimed into
  it, widest first, and the join fails if 60 um is not enough.
* The route releases every net that the rule allows whose M2, V1 or V2
  lies within 0.3 um of a new cell, and fails if a held wire of another
  net lies over one. A round that leaves violations names the held nets
  in them, and the next round, of at most three, releases those too.
* The copy of the routed wires back into the full database is checked:
  each copied wire must decode to the same paths, points, vias, patches
  and pins as the routed one. The first copy of a routed database with
  patches had failed at once: the wire decoder returned a stale rule for
  nets without one, and the patches' offsets cannot be read through its
  Tcl call. The own check ``eco-wires`` copies 1,658 routed wires of the
  1.0 top, 1,458 of them with patches, and finds no difference; with the
  patch offsets swapped, it finds one on each of the 1,458.

E3 is this flow on T7, run by ``make gds-eco views-eco NUM_THREADS=12``
on the build of release 1.0 (slice R6, top T7). The join:

.. code-block:: text

   eco_join: 1031 filler cells taken out, 1316 left under wires
   eco_join: new cells 16.3 um from their starts at most, queue_empty_count\[22\]_reg
   eco_join: 32 flops into chain 17 after line_count\[12\]_reg, 2.1 um of scan wire added
   eco_join: 339 nets to route

The 32 registers hang on 14 leaves of the core register tree whose
arrivals at SS, read on T7's parasitics, lie between 466.8 and 480.6 ps,
and chain 17 goes from 2,090 to 2,122 flops. The route:

.. code-block:: text

   region: 657 nets released over the new cells
   region: 996 nets, die 288.420 99.180 377.340 156.600 um
   region: 10869 nets held as special wires
   region: 25973 cells kept, 64264 removed, 12837 nets
   region: routed with 0 violations, 679.7 s
   region: 0 nets break antenna rules, 0 violations, 680.4 s
   region: 996 nets written back, 686.6 s

=====  =========  ==========
Pass   Time       Violations
=====  =========  ==========
0      4 min 55   2,411
1      2 min 46   286
2      1 min 27   133
3      0 min 47   0
=====  =========  ==========

A join and a route by hand just before the make run, with the same
files and thread count, gave the same join figures and the same four
counts. One earlier route by hand released no net at all: its script
had been edited while it ran, and OpenROAD reads a script in pieces as
it goes (a three-line test script edited during its pause showed it),
so it ran a mix of both versions. It was stopped and is not counted.

Of the top's 30,220 routed nets, 996 were routed again: the 339 that
the change touches and 657 short nets over the new cells. A check of
the counted hand route against T7's
``final.odb`` (a script of the trial, not in the repository) found the
placement legal, no antenna violation on the routed nets or the whole
top, and the DEF text of all 29,224 other nets the same as in T7.

The router's own checker, run on the full database over the routed
nets' extent (80 x 55 um), reports 229 markers. 115 lie between held
shapes alone and come from T7's route, which the router had finished
with none and which passed sign-off. The 114 that touch a routed net
are 81 corner spacings, 25 end-of-line keep-outs, 5 end-of-line
spacings and 3 M2 spacings. The router in the region did not report
them. Sign-off's routing and DRC checks below judge the result.

After the route
===============

The top's own post-route stages followed unchanged. On extracted
parasitics, before the threshold swaps, the ECO'd top had +1.8 ps of
setup at SS and -21.1 ps of hold at FF (TNS -107.5 ps), against +3.1
and -8.1 ps on T7 at the same stage. The swap stage changed 75 cells'
threshold flavour, with no wire changed, and left +9.7 ps of setup at
SS, +14.8 ps of hold at SS and +0.3 ps of hold at FF. Filler, the
netlist, GDS and the hand-off views were then written.

The layout picture of the ECO'd top, with the new cells in black over
M2 and M3 of the centre region, is ``doc/images/cooma_kvg_eco_cells.png``
(``flow/lib/eco_picture.py``).

Sign-off of E3
==============

``signoff run signoff/cooma_kvg_eco.toml -j 8`` on E3 ended in SIGNOFF
FAIL: 28 checks passed, and ``routing`` and ``drc`` failed.

=============  ==============================================================
Check          Result on E3
=============  ==============================================================
equiv          pass: 6,511 registers and 1,132 outputs of the joined netlist
               proved equal to the 1.1 RTL synthesized whole
rtl, gatesim   pass
frozen         pass: placement, pins, pin order, ports and outline unchanged
               from T7; 260 cells added, 0 removed, 0 moved, 21 resized
               (threshold swaps), 909 nets rerouted
slack          pass: setup +9.7 ps at SS, hold +0.6 ps (sign-off's worst,
               over both corners)
bench, goals   pass, with ``bench_queue_empty_cycles`` 3,379
ir, power      pass: 1.75% drop on VDD, 311.6 mW at TT
lvs, grid      pass
routing        **fail**: 91 items, all between a new or released wire and
               a held one: corner spacing 27 on M2, 50 on M3, 2 on M4;
               end-of-line keep-out 9 and end-of-line spacing 3 on M4
drc            **fail**: M2.S.6 15, M3.S.6 50 (corner-to-corner spacing,
               20 nm), M4.S.2 6 (40 nm), in the 208 of the die's 1,040
               windows that the deck ran
=============  ==============================================================

The frozen check does not count filler as a start cell, so the filler
taken out and put back needs no exception, and the configuration names
none. The project's own checks, ``make own-checks`` with the default
``CHECK_TOP`` (the ECO'd top), all 17 passed on E3:

===========================================  ===============================
Own check                                    E3
===========================================  ===============================
flat setup at SS, func / shift               +9.7 / +4,851.0 ps
flat hold at SS / FF, func and shift         +14.8 / +0.6 ps
core insertion, control insertion at SS      535.7 / 398.2 ps
core skew at SS / FF                         86.0 / 84.9 ps
hold buffers, SLVT share                     6.67%, 7.98%
scan shift, every chain (chain 17 at 2,122)  pass
four-state check, RTL and netlists           pass
slice against its port budgets               pass
ECO wire copy (``eco-wires``)                pass
===========================================  ===============================

In the clock table the centre region's registers now reach 487.3 ps at
SS, against 480.7 ps in T7: the new registers' leaves carry more load.
That is still below every slice register and SRAM, so the new registers
set neither end of the core window. The window itself widened from 85.1
to 86.0 ps because the slices' clock ports arrive 0.9 to 1.8 ps later
than in T7 (slice 3's SRAMs, the latest sinks, from 534.3 to 535.7 ps),
and the control clock's registers 1.2 ps later. No clock cell was
changed; the route stage holds clock nets, and the likely cause, not
proved, is coupling to new wires that run beside clock wires at plain
spacing, since a held net loses its non-default rule in the region's
copy.

Fourth route, E4 (trials)
=========================

Every marker of E3's routing check lies between a routed wire and a
held one, and the router in the region had reported none of them: it
does not apply corner and end-of-line rules between its wires and
special wires. Two changes were tried on E3's joined database, each
route by hand with the flow's scripts on twelve threads:

* Each held metal shape is also a routing obstruction of its size in
  the region's copy, widened by the extra spacing of a non-default
  rule (346,690 obstructions). The router then converged to 0
  violations after 7 passes (3,954, 457, 142, 3, 2, 2, 0), in 15
  minutes.
* A new stage, ``flow/lib/eco_route_check.tcl``, runs the router's
  checker on the full database over the routed nets' extent (80 x 55
  um, 1.5 minutes) and passes only without a marker between a routed
  net and another net. For each such marker it names the held net for
  release in the next round where the release rule allows, and its
  spot for a routing obstruction otherwise. Markers on one routed net
  alone (end-of-line keep-outs between its own wires) and markers
  between held shapes alone (115 over the box, all from T7's route) are
  counted apart.

================================  =======  =======  ==============================
Route                             router   checker  markers between a routed net
                                                    and another, by kind
================================  =======  =======  ==============================
E3, held nets as special wires    0        114      corner spacing 81, end-of-line
                                                    keep-out 25 and spacing 5,
                                                    M2 spacing 3
E4 round 1, with obstructions     0        43       corner spacing 22, end-of-line
                                                    keep-out 16 and spacing 5
E4 round 2, 19 held nets          6 after  not run  stopped during its eighth pass
released, 11 spots blocked        7 passes
E4 round 2 again, the 19 nets     6 after  not run  stopped during its eleventh
released, no spot blocked         10                pass
                                  passes
E4 round 3, 20 nets released      0        18       end-of-line keep-out 12 and
                                                    spacing 4 on M4, corner
                                                    spacing 2, at 6 places
E4 round 4, 22 nets released      0        17       end-of-line keep-out 9 and
                                                    spacing 3 on M4, corner
                                                    spacing 5, at 8 places
================================  =======  =======  ==============================

In round 1, 4 of the 43 markers lie between two routed nets, which the
router had also not reported; the others lie between a routed net and a
held one, mostly corner spacing on M2 and end-of-line rules on M4. 35
more lie on one routed net alone. Round 2 (4,291, 510, 152, 15, then 6
three times) stuck at 6 violations from its fifth pass, and was
stopped. Round 1's seven passes took 3 min 37, 3 min 11, 1 min 18,
38 s, 2 min 18, 2 min 28 and 1 min 36, about 15 minutes with pin access.

Round 1 of E4 went through the post-route stages by their recipe
commands (setup +2.2 ps at SS and hold +0.5 ps at FF after 73 swaps)
and ``signoff run signoff/cooma_kvg_eco.toml --only
routing,drc,slack,frozen``: slack (setup +2.2 ps, hold +0.7 ps) and
frozen pass; DRC fails on M4.S.2 alone (10 markers of the 40 nm M4
spacing, at the end-of-line places; no M2.S.6 or M3.S.6 in the 208 of
the die's 1,040 windows that the deck ran); and routing fails on 38
items (corner spacing 15 on M2 and 3 on M4, end-of-line keep-out 15
and end-of-line spacing 5 on M4), against the checker's 43 markers
between two nets, of the same kinds and places for the most part. None
of the checker's 35 markers on one routed net alone appears in
sign-off's routing check, which is why the stage counts them apart.

Round 2 was run again by hand, releasing the 19 held nets that round
1's markers named and blocking no spot; it stuck at 6 router violations, all at
one spot where a released net's pin meets a held wire on M2, and was
stopped during its eleventh pass. Round 3 also released the held net of
that spot, as the route stage does with the nets of the router's own
markers when it fails. The router ended with 0 after five passes
(4,317, 437, 183, 15, 0), and the checker found 18 markers between a
routed net and another, at six places: four end-of-line spots on M4
(one against the port net ``s_axil_wdata[4]``, which the release rule
keeps) and two corner spacings. 36 more lie on one routed net alone.
The rounds were run by hand in the order that the route stage takes
them. Rounds 3 and 4 ran the scripts of commit d87c7c8; rounds 1 and 2
ran earlier versions of them, with the same obstructions, at most 30
passes and, in round 2's first try, blocked spots. Round 4 released the 22 nets that round 3's
markers name; the router ended with 0 after six passes (4,146, 423,
237, 23, 23, 0), and the checker found 17 markers at eight places, 14
of them beside nets that the release rule keeps. Two places stay from
round to round: an end-of-line spot on M4 between ``net4557`` and
``net4563``, and one between the new net ``_00007_`` and the port net
``s_axil_wdata[4]``. The rounds have levelled off: releasing the held
nets beside the markers moves them rather than removing them.

Open
====

Release 1.1 is not signed off, and release 1.0 stays the signed-off
release. What stands:

* Function, netlist, placement, clock and scan of the ECO pass every
  check that judges them (sign-off of E3 above, own checks).
* The route of the changed nets closes in the router but not in the
  full database's check: E3 fails sign-off's routing and DRC checks on
  corner and end-of-line spacing between new and held wires. With the
  held shapes as obstructions and the check's rounds (E4), the markers
  between a routed net and another went from 114 to 43 after round 1,
  and stayed near that level later: 18 after round 3 and 17 (eight
  places) after round 4.
* ``make route-eco`` at this commit runs the region route with
  obstructions and the check in up to four rounds; it fails while
  markers remain, so no database with them goes on.
* The release run of 1.1 (one ``make signoff`` in a fresh clone at one
  commit), ``signoff run --release`` at both levels and the review's
  findings 1, 3 and 4 in the release's figures were not run: the 1.0
  release run took 7 hours on this machine, more than this session had
  left once the route was open. ``signoff run signoff/kvg_slice.toml
  --record`` on R6 at this commit passed and wrote the same 17 figures
  that ``runs/signoff.csv`` held, so the file did not change; the ECO'd
  top has no row yet, since none of its runs has passed.

The next steps: make the router apply the end-of-line and corner rules
to held wires itself, for example by widening each held obstruction at
its line ends by the rule's keep-out, or by letting the release rule
take a net to a port whose pin lies in the region (``s_axil_wdata[4]``);
then the post-route stages, sign-off and own checks of the closed
route, and the release run of 1.1 from one commit, started at the
beginning of a session.
