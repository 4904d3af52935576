==============================
First full pass of both levels
==============================

.. sectnum::

Runs
====

Run R3 took the slice of commit 9dea257's RTL from synthesis to GDS, and
run T1 took the top from synthesis to GDS around R3's views. Both ran
with ``make`` on eight threads in ``build/``. Before them, the clock tree
and global route of both levels were tried in scratch folders, and the
causes found there are below with the fixes that went into the flow.

Slice clock tree
================

R2 had left the slice's register clocks spread over 167 ps after
extraction. The late sinks were read at global route, where the spread
already showed, by tracing each late leaf back to the root with its
arrival at every buffer. Three causes were found.

* The clock gates of the key stream and the transpose's scale gate sat
  beside their enable logic, up to 100 um from their registers, and
  their branches crossed the SRAM block.
* The tree builder clustered leaves up to 50 um wide, so one leaf buffer
  in one SRAM pin channel drove registers in the next channel, 43 um
  away across the SRAMs.
* An SRAM clock pin loads 25 fF, as much as 50 register clock pins. A
  leaf that took two SRAMs rose to 107 ps of slew and 110 ps of delay
  (``clkbuf_leaf_35_clk_regs``, 69 fF), and one SRAM pair had been hung
  on a net above the leaves, which made every leaf below it late.

Each fix was judged at global route, on the register sinks, as below.

=========================================================  ==========  ==========  ===========
Slice tree, global route                                   Reg. min    Reg. max    Reg. spread
                                                           (ps)        (ps)        (ps)
=========================================================  ==========  ==========  ===========
R2 flow, core 138.78 um                                    295.4       491.3       195.9
gates moved to their registers, clusters at most 20 um     269.1       370.6       101.5
the same on a core of 142.56 um (sized for routed cells)   264.3       401.8       137.6
an own buffer for each SRAM clock pin on its leaf          262.4       359.1       96.8
that buffer on the leaf buffer's input instead             267.4       355.2       87.8
obstruction-aware tree instead of the last                 259.7       384.3       124.6
=========================================================  ==========  ==========  ===========

The flow keeps the fifth line. The remaining late leaves drive the
registers north of the SRAM block, through one third-level buffer in a
pin channel whose wires to its leaves run 37 to 67 um; that part is not
fixed.

The larger core follows the utilization target. R2 ended at 57% of its
core, against the 54% of the specification, because its core had been
sized for the synthesized cells. The floorplan now sizes it for 1.20
times those cells, the growth that R2 showed.

Top clock tree
==============

The top's tree was first built around R2's and then around R3's views
taken at global route. Every attempt stopped in hold repair with the
buffer limit reached (RSZ-0060, about 5,700 buffers), because the top's
registers sat 100 to 160 ps after the control tree's 411 ps. Tracing
the top's registers and slice ports showed why. The tree builder had
balanced each branch to the latest slice port (151 ps) plus the slice's
latest sink from its Liberty view (``max_clock_tree_path``, 368 ps), and
built that delay from chains of up to 16 ``delaybuf`` cells at the root
of the register tree and in front of each clock gate. The plan balances
the top's registers to the slices' mean register arrival instead.

The clock script now takes those delay buffers out again, nearest the
root first, wherever every sink below stays at or after the earliest
slice port plus the slice's mean register insertion, read from the
routed slice's own clock report.

=========================================================  ==========  ==========  ==============
Top tree, built on R3's views at global route              Reg. mean   Reg. max    Hold buffers
                                                           (ps)        (ps)        after the tree
=========================================================  ==========  ==========  ==============
tree builder as it is                                      567.1       625.6       limit reached
                                                                                   at 5,733
26 delay buffers taken out against 459.8 ps                507.7       569.4       4,901
=========================================================  ==========  ==========  ==============

Most of the 4,901 hold buffers pad scan paths between the prefetch
queue's 16 gated entries, whose gates arrive 121 ps apart, and the
descriptor registers between ``ctl_clk`` and ``clk``.

Top global route
================

With the soft blockages over the south channel, the top's logic left it
(32 logic cells and registers in the 20 um of channel east of the
centre region, against 127 before, beside the port buffers). Global route at a layer adjustment of 0.15 still overflowed by
one track in two places beside the east end of the AXI4 read pins, 10
in all, at 20% usage over the die. At 0.10 it routed with no overflow
and 17.4% usage, and after repair the top met setup by 12.9 ps at SS
and hold by 6.0 ps at FF, with estimated parasitics.

The project's own checks
========================

Each of the project's own checks was run once on a bad input, in a
scratch folder, and failed as below. None of the bad inputs is kept.

=========================  ============================================  ============================================
Check                      Bad input                                     What it printed
=========================  ============================================  ============================================
layout targets, channels   a copy of the top with ``u_slice1`` moved     FAIL channel u_slice0 to u_slice1 is
                           10 um east                                    14.968 um, above 10 um
layout targets, hold       a copy with every hold buffer swapped to      FAIL hold buffers take 14.52% of cell
buffers                    ``BUFx16f``                                   area, not under 10%
layout targets, Vt mix     a copy with every RVT cell swapped to SLVT    FAIL SLVT cells are 72.56%, above 25%
layout targets,            R2's routed slice, sized for its synthesized  FAIL utilization 57.37%, above 54%
utilization                cells
scan shift                 a slice netlist with one flop's scan input    chain 2 measured 921 flops of 1,706,
                           tied to 0                                     then scan_shift: FAIL
scan shift                 chain reports that disagree with the          netlist holds 6826 scan flops, the chains
                           netlist by one flop                           plan 6825
four-state                 a copy of ``kvg_csr`` with the reset of       cycle 2 s_axil_bvalid is unknown (X),
                           ``bvalid_q`` removed                          686 unknown outputs, FAIL
four-state                 a copy of ``kvg_read_issue`` with the reset   m_axi_arvalid is unknown, FAIL
                           of ``ar_valid_q`` removed
flat timing                a top without its SPEF                        SPEF missing, its nets are timed without
                                                                         wires, exit 1
flat timing                T1's SPEF with the parasitics of one loaded   FAIL flat func slow: 1 drivers without
                           net removed                                   parasitics
flat timing                a top netlist written after the clock tree,   FAIL flat func slow: setup WNS -10.9 ps,
                           with the routed R2 slice                      60 endpoints failing
clock table                the same, with the core insertion limit       FAIL clock slow: core insertion 569.2 ps
                           lowered to 500 ps for the test                over its limit of 500 ps
=========================  ============================================  ============================================

The four-state check first held the ready inputs high, and then missed
the removed reset of ``bvalid_q``, because the ready cleared the valid
register on the first edge. The ready inputs are now held low at idle;
another missing reset could still be hidden in the same way by an input
that clears its register.

Stages of R3 and T1
===================

The slack at each stage is below, from the flow's own reports (estimated
parasitics up to global route, extracted ones after routing).

=====================================  ==========  ==========  ==========  ==========
Stage                                  R3 setup    R3 hold     T1 setup    T1 hold
                                       SS (ps)     FF (ps)     SS (ps)     FF (ps)
=====================================  ==========  ==========  ==========  ==========
clock tree built                       -192.5      -58.1       -51.2       -68.8
after repair                           +12.0       +6.0        +19.2       +6.0
global route, before repair            -73.5       -39.6       -56.8       -43.1
global route, after repair             -14.8       -9.8        +3.4        -1.6
routed, extracted                      +5.2        -5.3        -0.7        -20.7
final, after the ECO stage             +15.7       +3.3        -0.7        -20.7
=====================================  ==========  ==========  ==========  ==========

R3's ECO stage added 3 slew buffers and 114 hold buffers and routed
the slice again with 0 violations. T1's added 18 and 673, but the
reroute of the whole top still had 7,269 violations after 8 iterations
(against 50 after 5 in its first route), and was stopped, so T1's final
database is its routed one, unrepaired. The router ended T1's first
route with 0 violations and no antenna violation. Hold repair inserted
1,598 and 617 buffers in R3 (tree and global route) and 4,491 and
1,122 in T1; hold buffers are 3.5% of the slice's cell area and 9.4%
of the top's own.

Sign-off
========

``signoff run`` was run on R3 (``signoff/kvg_slice.toml``) and on T1
(``signoff/cooma_kvg.toml``), every check, with ``--record``. The slice
passes 25 checks, slack among them (setup +15.7 ps at SS, hold +3.3 ps
at FF), and fails these.

====================  ==========================================================
Check                 Figure
====================  ==========================================================
clocks, port skew     53.7 ps at SS against 47.15 ps, 71 of 422 port registers
clocks, slew          140.9 ps at TT on 8 of 6,826 clock pins, against 60 ps
ir                    0.70% on VDD and 1.12% on VSS, against 0.5%
====================  ==========================================================

The causes are in ``signoff/pending``, one row each. The top's results
are in the next section.

Flat timing and the clock table
===============================

``checks/flat_timing.tcl`` and ``checks/clock_table.tcl`` were run on
T1 with R3 inside it, in OpenSTA, each slice instance's SPEF read with
``-path``.

==============  ============  ============  =================  =================
Mode, corner    Setup (ps)    Hold (ps)     Hold top to slice  Hold slice to top
==============  ============  ============  =================  =================
func, SS        -24.7 (3)     -1.7 (1)      +204.3             +75.9
func, FF        not judged    -21.0 (221)   +61.3              +32.8
shift, SS       +7,372.7      +9.1          +204.3             +75.9
shift, FF       not judged    -10.2 (12)    +61.3              +32.8
==============  ============  ============  =================  =================

Failing endpoints are in brackets. The worst cross-boundary hold path
runs from the top's ``stg_data[411]_reg`` to
``u_slice3/staged_data[27]_reg`` (+61.3 ps at FF), and the other way
from ``u_slice1/u_read.gen_stream[1].u_stream.command_taken_reg`` to
``u_tile_dispatch.credit_tile_q[3]_reg`` (+32.8 ps). The three setup
misses at SS are the array-edge output ``tile_req_ready`` and two
paths from the top's ``stg_data`` registers into slice 0, and the
worst misses at FF run from the ``op3_ready`` input into slice 3 and
from ``table_line_data`` to the walker's ``line_q``. In the flat run the port budgets count from the
mean arrival over the registers of both levels, which differs from the
top's own, so the port paths are judged differently there than at the
top alone (-0.7 ps setup).

The clock table at SS is below (``build/checks/clock_table.txt``).

================================================  ======  ==========  ==========  ==========
Group                                             Sinks   Min (ps)    Mean (ps)   Max (ps)
================================================  ======  ==========  ==========  ==========
slice clock ports 0, 1, 2, 3                      4       183.1       199.3       232.0
slice SRAMs, four slices                          32      446.2       513.5       590.7
top destination table (``fakeregfile_128x64``)    4       505.6       506.9       508.0
top page-number cache (``fakeram_256x64``)        2       518.2       518.8       519.4
top registers, centre region                      5,551   447.2       495.1       536.8
top registers, north channel                      717     487.9       497.7       553.1
slice registers, four slices                      27,304  416.1       466.1       564.1
control-domain registers                          208     411.7       415.2       418.5
core domain, all registers and SRAMs              33,613  416.1       471.6       590.7
================================================  ======  ==========  ==========  ==========

Core insertion (590.7 ps) and control insertion (418.5 ps) are within
595 and 420 ps; core skew is 174.6 ps against 100 ps (155.1 ps at FF).
Slice 3's port arrives 49 ps after the others, its trunk branch was not
padded to theirs, and each slice adds its own 87 ps of register spread
and SRAM pins up to 27 ps after its latest register.

Review finding R9 asked for the hold between ``ctl_clk`` and ``clk``
and the insertion delays. The control tree reaches 411.7 to 418.5 ps,
56 ps before the core's mean of 471.6 ps, and hold repair padded the
crossing bits after the tree. The worst paths that the flat run at FF reports (42, setup and hold)
were read: the paths between the two clocks among them are setup paths
with more than 460 ps to spare, and none of its hold misses crosses
between the clocks. The full list of failing endpoints was not read.

The top's own sign-off run passes 24 checks, routing, DRC and LVS among
them, and fails slack (hold -20.7 ps at FF, 196 endpoints), electrical
(172 pins over the slew limit at SS, up to 2.79 ns, left by the ECO
that was not kept), clocks (134.9 ps of clock-pin slew on one register
at TT), ir (3.53% on VDD and 3.42% on VSS against 2.5%, worst inside
slices 0 and 2) and levels (the slice's own run is not PASS). Its first
run read a final database written after extraction, without the
router's patches, and failed routing, DRC and LVS on min-area and via
enclosure rules; the database is now copied instead.

Build notes
===========

R3 and T1 were built stage by stage with ``make`` in one build folder,
not by ``make signoff`` from a clean checkout. After R3's clock tree,
the top-only section that takes delay buffers back was added to
``flow/lib/cts.tcl``, and after R3's ECO stage its pass-through branch
was changed; neither runs for the slice. The later ``make`` commands
therefore held R3's clock-tree and ECO databases with
``-o build/kvg_slice/cts.odb -o build/kvg_slice/eco.odb``. The sign-off
figures were taken with ``signoff run signoff/kvg_slice.toml -j 4
--record`` and ``signoff run signoff/cooma_kvg.toml -j 8 --record``, the
project's own checks with the ``make`` targets of ``make own-checks``.
