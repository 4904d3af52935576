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

The block is a rectangle of 651.24 x 159.30 um, long side south. The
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

