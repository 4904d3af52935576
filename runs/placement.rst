=========================
Placement of both levels
=========================

.. sectnum::

First placement
===============

Run P1 placed the slice and then the top with the slice's abstract,
with ``repair_design`` as the only repair after global placement. The
slow corner missed at both levels.

====================  ==============  ==============
Figure                kvg_slice       cooma_kvg
====================  ==============  ==============
WNS (ps)              -95.6           -126.1
TNS (ps)              -2,968.6        -461.5
failing endpoints     75              7
====================  ==============  ==============

The slice's worst path ran from a command-queue valid bit of the value
stream to the slot location bits of the write unit, about 12 logic
levels and then a four-buffer fan-out tree of about 300 ps to some 170
location bits::

  Startpoint: u_read.gen_stream[1].u_stream.queue_valid[0]_reg
  Endpoint: location[448]_reg
  21   21.1  139.7   69.4  575.7 ^ place2643/Y (BUFx2_ASAP7_75t_L)
  57   46.4  113.1   91.1  666.8 ^ place2642/Y (BUFx5_ASAP7_75t_SL)
  36   28.3  176.4  128.3  795.1 ^ place2639/Y (BUFx2_ASAP7_75t_L)

The drain's pair choice was made and fanned out to the location bits in
the same cycle. The top's worst path was the all-ones carry of the
34-bit line-address increment in ``kvg_read_issue``, a ripple of nine
OR gates of about 100 ps each.

Timing repair
=============

Run P2 added ``repair_timing -setup`` after ``repair_design`` at both
levels and met the slow corner: the slice at +3.3 ps and the top at
+16.7 ps, with TNS 0. The slice's path to the location bits was left
with 3 ps, which a clock tree and routing would not keep, so the RTL
was changed: the location bits now follow the drain's pair request,
and the late issue decision reaches only the SRAM chip enable.

Run P3 is the same flow on that RTL (commit 9dea257), with
``PREFETCH_DEPTH`` at 16.

======================  =========  =========  =========  =========
Figure                  P2 slice   P3 slice   P2 top     P3 top
======================  =========  =========  =========  =========
WNS after global (ps)   -95.6      +49.2      -126.1     +34.1
WNS placed (ps)         +3.3       +40.2      +16.7      +36.4
TNS placed (ps)         0          0          0          0
utilization             54%        54%        --         --
SLVT share              7.6%       7.2%       4.2%       3.2%
======================  =========  =========  =========  =========

The slice's worst placed path in P3 is inside the transpose array
(``u_transpose.across_reg`` to ``u_transpose.array_row[482]_reg``), and
the top's runs from the destination-table read to a line counter of
``kvg_return``::

  u_dest_table.u_lower.u_macro/rdata_out[39] (fakeregfile_128x64)  239.8
  u_return.line_count_q[82]_reg/D (SDFHx1_ASAP7_75t_L)             850.4
  slack (MET)                                                        36.4

What was not run: clock trees, hold, routing, the fast corner and
extraction. The ideal clock at zero latency leaves out the SRAM clock
pins' insertion delay and the skew, so these figures are estimates for
the layout to come. A scratch global route on the P2 top showed no
overflow in the north channel and 7 gcell edges over by one track in
the south channel east of the centre region, where the port buffers of
``m_axi_rdata`` spill under slice 2; it was not repeated on P3.
