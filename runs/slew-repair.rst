=====================================
Slew repair after routing, R9 to T11
=====================================

.. sectnum::

Cause
=====

Top run T9 missed the 320 ps data slew limit at FF at 16 pins, all
loads of ``net3061`` (57 loads, 116 um on M2 to M4) behind the BUFx5
placement buffer ``place3062``. The far loads read 319.8 ps at SS and
329.3 ps at FF on the extracted parasitics, while placement and global
route, which estimate the wires from layer resistance and capacitance,
had brought the net within the repair's target of 15% under the limit.
The top's repair splits every net over a maximum wire length, and this
net lay just under the 120 um that it used. After routing, the top only
swapped thresholds, and the driver was already SLVT, so nothing in the
flow could repair the net once it was routed. A BUFx10 driver alone
gives 315.8 ps at FF.

Fix
===

Two changes answer it, one before routing and one after.

* The top's repair at placement, the tree and global route splits every
  net over 100 um (``flow/cooma_kvg/setup.tcl``). At that length the wire
  term of a net like ``net3061`` falls to about three quarters.
* A slew stage follows the routed database's repair at both levels
  (``flow/lib/slew_route.tcl``). The parasitics are extracted in a
  session of their own (``flow/lib/extract.tcl``), since extraction
  drops the router's patches from the database in memory. The stage
  takes every signal net with a pin within 2% of the limit at any corner
  and gives its driver the smallest stronger cell of its family and
  flavour that brings the net within that target with neither worst
  slack worse. A net that no size brings there is split, the farther
  half of its loads behind a BUFx6f at their centre. Only the changed
  cells are legalized. Their nets, and every signal net with an M1 or
  M2 wire or a V1 or V2 cut within 0.3 um of a changed cell, lose their
  wires and are routed on their own guides, while every other net loses
  its guides and keeps its wires. The stage fails on any router
  violation or antenna net that is left, and extracts again.
* The top's threshold swaps after that read the new parasitics and count
  slew at every corner instead of SS alone.

Trials of the stage
===================

The stage's route was tried on R9's routed slice (before its own
repair), with the target forced down through ``ECO_SLEW_TARGET_PS`` and
on three threads beside the runs below. S1 ran the stage of commit
ef94450, which routes the nets of the changed cells alone; S2 and S3 ran
that of commit 843b672, which also routes the nets over them.

=====  =======  ==============================  ==============  ============================================
Trial  Target   Nets taken                      Nets routed     Router
=====  =======  ==============================  ==============  ============================================
S1     200 ps   114 (70 stronger drivers,       the changed     1,465 violations at 30% of the first pass;
                39 splits, 5 kept)              cells' nets     stopped by hand at 40% to start S2
S2     200 ps   the same 114                    and 868 over    9,051 after the first pass, 737 after the
                                                the cells       second, 684 at 50% of the third, where
                                                                the router stopped
S3     300 ps   12 pins, 6 cells legalized      and 39 over     984 after the first pass, 360 at 80% of the
                                                the cells       second; stopped by hand to free its cores
=====  =======  ==============================  ==============  ============================================

In S2 the router stopped with an error, so the stage failed and wrote
no database:

.. code-block:: text

   [ERROR DRT-1231] Pin u_transpose.array_row\[407\]_reg/SI does not have access point
   Error: slew_route.tcl, 398 DRT-1231

Each pass of the router visits the whole block, about 25 minutes on
three threads for the slice. Legalizing the changed cells moved them by
17.4 um at most in every trial (113 cells in S1 and S2, 6 in S3). S3 was stopped before
its report was written, so its nets are known only by count. Even six
changed cells left several hundred violations after a pass, so the
stage's route has not closed on any layout. The report of the router's
violations was not read in any trial, since each ended before writing
it, and their kind is not known. Neither level reached the route in R9
to T11.

Runs R9 and T10
===============

``make signoff`` in a fresh clone of commit ef94450 ran from 20:31 to
23:12 UTC on 12 threads. The slice repeated R8, and the slew stage found
nothing at either level:

.. code-block:: text

   kvg_slice  slew: limit 320.0 ps, target 313.6 ps, 0 pins over the limit, 0 over the target
   cooma_kvg  slew: limit 320.0 ps, target 313.6 ps, 0 pins over the limit, 0 over the target
   cooma_kvg  timing_eco: setup at SS 18.0 to 18.0 ps, hold at FF 2.0 to 8.0 ps, 89 cells swapped

The slice gave SIGNOFF PASS with the figures of R8 to the femtosecond
(setup +8.399 ps, hold +6.986 ps). The top met the slew limit at every
corner (worst 297.4 ps at SS at ``u_slice2/stg_data[28]``, 290.6 ps at
FF) and failed only on the row that ``signoff/pending`` still held:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 115 s
           fail pending/slew/*: nothing fails under the pending row cooma_kvg:electrical:slew/*: remove the row
   SIGNOFF FAIL cooma_kvg (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Every own check passed. The row was removed in commit 843b672.

===================================  ===================  ===================
Top figure                           T9                   T10
===================================  ===================  ===================
data slew at SS / FF, worst          319.8 / 329.3 ps     297.4 / 290.6 ps
pins over 320 ps                     16 at FF             0
setup at SS (sign-off)               +5.5 ps              +18.0 ps
hold at FF (sign-off)                +5.7 ps              +8.0 ps
core skew at SS / FF                 79.2 / 71.2 ps       82.1 / 73.2 ps
core insertion at SS                 535.6 ps             539.9 ps
flat hold at SS / FF, func           +7.6 / +6.6 ps       +6.7 / +7.0 ps
hold buffers / SLVT share            6.74% / 7.89%        6.77% / 7.71%
power at TT, workload                312.3 mW             312.8 mW
static drop                          1.75%                1.75%
===================================  ===================  ===================

Runs R10 and T11
================

``make signoff`` in a fresh clone of commit 843b672, which empties
``signoff/pending`` and routes the nets over the changed cells in the
slew stage, ran from 23:01 to 02:19 UTC on 12 threads, beside the
trials and CI. The slice is R9 again (the same final database and
netlist, its SPEF differing only in its date line). The top's placement
came out different from T10's, as the placement's mirroring step does,
so T11 is a layout of its own. The slew stage found nothing at either
level again:

.. code-block:: text

   kvg_slice  limit 320.0 ps, target 313.6 ps, 0 pins over the limit, 0 over the target, 0 nets
   cooma_kvg  limit 320.0 ps, target 313.6 ps, 0 pins over the limit, 0 over the target, 0 nets
   cooma_kvg  timing_eco: setup at SS 13.8 to 13.8 ps, hold at FF 1.7 to 8.1 ps, 98 cells swapped
   SIGNOFF PASS cooma_kvg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kvg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed (16 of 16), and the record check passed at both
levels.

===================================  ===================  ===================
Top figure                           T10                  T11
===================================  ===================  ===================
data slew at SS / FF, worst          297.4 / 290.6 ps     297.3 / 313.5 ps
setup at SS (sign-off)               +18.0 ps             +13.8 ps
hold at SS / FF (sign-off)           +6.7 / +8.0 ps       +7.3 / +8.0 ps
core skew at SS / FF                 82.1 / 73.2 ps       82.3 / 74.2 ps
core insertion at SS                 539.9 ps             540.2 ps
flat setup at SS, func               +8.4 ps              +8.4 ps
flat hold at SS / FF, func           +6.7 / +7.0 ps       +7.3 / +7.0 ps
cross-boundary hold at FF            +39.7 / +43.7 ps     +39.1 / +44.4 ps
hold buffers / SLVT share            6.77% / 7.71%        6.77% / 7.72%
power at TT, workload                312.8 mW             312.8 mW
===================================  ===================  ===================

T11's worst slew at FF, 313.5 ps at ``_25027_/C``, lies 0.1 ps under the
stage's target, so a layout like it can reach the stage's route.

SRAM paths before and after
===========================

``make sram-paths`` timed R10 and T11, the layout that signs off, at
each level (the slice alone, the top with the slice's views, and both
flat), mode and corner twice: with the constraints as they are (after)
and with the SRAMs' check derate set back to 1.0 (before). Each row is
the worst path into an SRAM (its setup or hold check) or out of it
(from its clock), in ps.

.. code-block:: text

   =====  =====  ======  =====  ======  ======  ======  ==================================================================
   Level  Mode   Corner  Check  Path    Before  After   Endpoint after                                                    
   =====  =====  ======  =====  ======  ======  ======  ==================================================================
   slice  func   SS      setup  into    91.2    86.2    u_banks.gen_pair[3].gen_word[1].u_bank.u_macro/addr_in[2]         
   slice  func   SS      setup  out of  247.9   247.9   info_scale[25]_reg/D                                              
   slice  func   SS      hold   into    67.5    62.5    u_banks.gen_pair[3].gen_word[0].u_bank.u_macro/wd_in[34]          
   slice  func   SS      hold   out of  194.8   194.8   u_read.gen_stream[0].u_stream.next_scale[45]_reg/D                
   slice  func   FF      setup  into    434.8   429.8   u_banks.gen_pair[2].gen_word[0].u_bank.u_macro/ce_in              
   slice  func   FF      setup  out of  422.3   422.3   info_scale[116]_reg/D                                             
   slice  func   FF      hold   into    14.7    9.7     u_banks.gen_pair[0].gen_word[1].u_bank.u_macro/wd_in[53]          
   slice  func   FF      hold   out of  178.7   178.7   u_read.gen_stream[0].u_stream.next_scale[45]_reg/D                
   top    func   SS      setup  into    231.6   226.6   u_walker.g_way[1].u_way.u_macro/wd_in[11]                         
   top    func   SS      setup  out of  19.1    19.1    u_return.line_count_q[47]_reg/D                                   
   top    func   SS      hold   into    66.6    61.6    u_dest_table.u_lower.u_macro/wdata_in[38]                         
   top    func   SS      hold   out of  232.5   232.5   error_event_address[1]_reg/D                                      
   top    func   FF      setup  into    516.4   511.4   u_walker.g_way[1].u_way.u_macro/wd_in[11]                         
   top    func   FF      setup  out of  325.6   325.6   u_return.line_count_q[41]_reg/D                                   
   top    func   FF      hold   into    13.1    8.1     u_dest_table.u_lower.u_macro/wdata_in[30]                         
   top    func   FF      hold   out of  201.3   201.3   error_event_address[1]_reg/D                                      
   flat   func   SS      setup  into    91.2    86.2    u_slice0/u_banks.gen_pair[3].gen_word[1].u_bank.u_macro/addr_in[2]
   flat   func   SS      setup  out of  19.1    19.1    u_return.line_count_q[47]_reg/D                                   
   flat   func   SS      hold   into    66.6    61.6    u_dest_table.u_lower.u_macro/wdata_in[38]                         
   flat   func   SS      hold   out of  194.6   194.6   u_slice1/u_read.gen_stream[0].u_stream.next_scale[45]_reg/D       
   flat   func   FF      setup  into    434.8   429.8   u_slice0/u_banks.gen_pair[2].gen_word[0].u_bank.u_macro/ce_in     
   flat   func   FF      setup  out of  325.6   325.6   u_return.line_count_q[41]_reg/D                                   
   flat   func   FF      hold   into    13.1    8.1     u_dest_table.u_lower.u_macro/wdata_in[30]                         
   flat   func   FF      hold   out of  178.7   178.7   u_slice1/u_read.gen_stream[0].u_stream.next_scale[45]_reg/D       
   =====  =====  ======  =====  ======  ======  ======  ==================================================================

In scan shift every hold row is the same but the slice's worst hold
path out of an SRAM, which ends at
``u_read.gen_stream[1].u_stream.row_tail[75]_reg/D`` with 212.1 ps at
SS and 192.3 ps at FF. The shift setup rows are timed at the 100 MHz
shift clock, from 5,937.3 ps up. Every check into an SRAM lost 5.0 ps,
and none failed. The derated check values stand in the report lines,
before and after (functional mode, into an SRAM):

.. code-block:: text

   slice SS, before    -50.0 1166.3   library setup time
   slice SS, after     -55.0 1161.3   library setup time
   slice SS, before     50.0  377.1   library hold time
   slice SS, after      55.0  382.1   library hold time
   top FF, before      -50.0 1165.2   library setup time
   top FF, after       -55.0 1160.2   library setup time
   top FF, before       50.0  343.2   library hold time
   top FF, after        55.0  348.2   library hold time

Paths out of an SRAM keep their check values (for example -25.8 ps at a
register's D pin), since the derate reaches only the SRAMs' own checks.
The same tables on R9 and T10 differ only in the rows that the top
sets, by at most 6.8 ps.

Not run
=======

* The stage's route has not closed on any layout (section 3), and
  neither level reached it in a run of ``make signoff``.
* The route's violation count read a missing router report as no
  violation. Commit d7ab228, after these runs, makes a missing report
  an error, and the stage's own procedure was run on three inputs (two
  violations give 2, an empty report 0, a missing one an error). The
  change lies after the early exit that both levels took.
* The count checks that compare the pins read from the slew report with
  the checker's tally, in the stage and in the top's threshold swaps,
  were not seen to fail on a bad input.
* The ECO of release 1.1 (``eco/queue_empty_count.mk``) gained an
  extraction before its threshold swaps, which now read ``eco.spef``.
  Its stages were not run at this commit and last ran at 76096c7.
* ``signoff run --release`` was not run, nor ``--record``: the record
  check passed at both levels in every run above.
