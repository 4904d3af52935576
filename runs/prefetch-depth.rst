=========================
Prefetch queue depth
=========================

.. sectnum::

Choice
======

The requirements plan the top at 16,000 cells of its own and accept a
prefetch queue of 16 to 48 entries, chosen at the first synthesis to
come nearest that size. Run D1 synthesised the top with the project's
flow (``make BUILD=build/depth_N synth-top PARAMETERS=PREFETCH_DEPTH=N``)
on one RTL snapshot.

=================  ============  ==================
PREFETCH_DEPTH     Top cells     Change per entry
=================  ============  ==================
16                 19,523        --
20                 19,928        101
32                 21,031        92
=================  ============  ==================

Depth 16 comes nearest and was chosen. The top stays 22% above its
plan at every depth, because the walker's cache directory, the return
pipeline and the tag pool are larger than planned; nothing was cut or
padded. The bench's workload run gives a line rate of 100% at depth 16
with about 200 cycles of fabric latency, as it did at 32.
