===========
Release 1.0
===========

.. sectnum::

Run
===

Release 1.0 was built by one ``make signoff`` on eight threads
(``NUM_THREADS=8``, the default) in a fresh clone with an empty build
folder. It started at 06:51 UTC on 2026-12-25 from commit 39c90ae and
ended at 13:51 UTC with exit status 0. While make was still in the slice's stages, the
clone was brought forward twice with ``git pull``: to ec5bb61 at 08:04,
during the slice's detailed route, and to 948455d at 09:06, during the
slice's repair after routing. Make takes each stage's inputs through
content sums when it reaches the stage, so every stage after a pull
read the newer files. The pulls changed ``flow/lib/timing_eco.tcl``,
which only the top's post-route stage reads (it ran at 11:58),
``signoff/pending`` and the two budget files, which only the sign-off
and the own checks read, and documents. The Makefile and every file
that the slice's stages read are the same at the three commits, so
the release stands for commit 948455d. The slice is run R6 and the top
run T7.

R6 repeats R5 exactly: its final DEF is the same file, byte for byte.
The top does not repeat T5. Its stage reports are the same as T5's up
to global route, and both routes ran on eight threads, but detailed
route came out differently, as the router's own lines show:

.. code-block:: text

   T5  [INFO DRT-0186] Done with 19246 vertical wires in 23 frboxes and 30577 horizontal wires in 6 frboxes.
   T7  [INFO DRT-0186] Done with 19289 vertical wires in 23 frboxes and 30545 horizontal wires in 6 frboxes.
   T5  [INFO DRT-0199]   Number of violations = 15441.    (first pass)
   T7  [INFO DRT-0199]   Number of violations = 15804.    (first pass)

This record first said that T7 routed the same global route as T5. That
was wrong, and the cause was found later by comparing the two builds
stage by stage. T5's inputs, thread counts and stage commands equal
T7's: its synthesized netlist and floorplan (taken from T3 with
``make -o``) are byte-identical to T7's, and so are the slice views. The
first stage that differs is the top's placement. From the same files,
``optimize_mirroring`` flipped four different inverters, and the place
log differs in one line:

.. code-block:: text

   T5  [INFO DPL-0022] HPWL after           261791.1 u
   T7  [INFO DPL-0022] HPWL after           261791.0 u

The stitch stage's legalization put those cells back alike, and every
cell, net and global-route guide is then the same in both builds, but
the clock tree builder stored a few leaf buffers of ``clk`` and their
nets in another order in the database. Track assignment follows that
order: run alone on each build's global-routed database, it repeats that
build's line exactly, at four threads as well as eight. Two further
placements of the top from T7's floorplan, run one after the other on
eight threads while other jobs ran on the machine, gave a third and a
fourth result (``Mirrored 9256 instances``, HPWL 261791.1 and 261791.3
um, six cells flipped differently between them). The place stage, not
the router, is what does not repeat, and a build's route repeats only
when its placement happens to. The slice shows the same effect (R5 and
R6 placements differ in three cells), which its stitch stage removes
entirely.

T7's route ended with no violation after 12 passes. Its hold at FF was
-8.1 ps before the threshold swaps and +0.4 ps after them (115 cells,
80 of them registers to RVT), against -7.8 and +0.4 ps for T6, and setup
at SS +3.1 ps against +3.4 ps.

Verdicts
========

The verdicts that ``make signoff`` wrote in ``build/checks/`` are
below.

==========================  ================================================
Check                       Verdict
==========================  ================================================
``signoff_kvg_slice``       SIGNOFF PASS kvg_slice: 28 passed; not
                            applicable: lock, frozen, antenna, rebuilt,
                            levels, faults
``signoff_cooma_kvg``       SIGNOFF PASS cooma_kvg: 29 passed; not
                            applicable: lock, frozen, antenna, rebuilt,
                            faults
``layout_kvg_slice``        pass
``layout_cooma_kvg``        pass
``scan_kvg_slice``          pass
``scan_cooma_kvg``          pass
``x_rtl``, ``x_netlist``    pass
``flat_func-slow``          pass
``flat_func-fast``          pass
``flat_shift-slow``         pass
``flat_shift-fast``         pass
``clock_slow``              pass
``clock_fast``              pass
``budget_func-slow``        pass
``budget_func-fast``        pass
``budget_shift-slow``       pass
``budget_shift-fast``       pass
==========================  ================================================

``signoff run NAME.toml --release`` was run at each level on the same
build folder, each with its own output folder, once make had built and
signed off that level (the slice at 09:57, the top at 12:23, beside
make's own sign-off of the top). Its verdicts are below.

========================================================  ===================================
Run                                                       Verdict
========================================================  ===================================
``signoff run signoff/kvg_slice.toml --release -j 4``     SIGNOFF PASS kvg_slice: 28 passed
``signoff run signoff/cooma_kvg.toml --release -j 6``     SIGNOFF PASS cooma_kvg: 29 passed
========================================================  ===================================

The lock check was not applicable in the clone, since no locked limits
stand beside it.

Figures
=======

The README's table gives the release's figures against the targets.
The sign-off figures of the two levels are below.

==============================  ==============  ==============
Sign-off figure                 R6, slice       T7, top
==============================  ==============  ==============
setup at SS                     +17.6 ps        +3.1 ps
hold at FF                      +5.5 ps         +4.1 ps
static drop, VDD / VSS          0.24 / 0.21%    1.75 / 1.48%
clock-pin slew at TT            43.4 ps         21.1 ps
worst data slew at SS           within 320 ps   273.8 ps
power at TT, workload           65.8 mW         311.5 mW in all
mutants, all / control          90% / 100%      100% / 90%
==============================  ==============  ==============

The own checks of T7 with R6 gave the figures below, in ps.

===================================  ==================  ==============
Flat timing and clock table          SS                  FF
===================================  ==================  ==============
setup, func / shift                  +3.1 / +4,839.0     not judged
hold, func / shift                   +14.9 / +14.9       +5.2 / +5.2
cross-boundary hold, top to slice    +114.7              +31.8
cross-boundary hold, slice to top    +90.1               +33.6
core insertion, latest sink          534.3               379.4
control insertion, latest sink       395.8               254.2
core skew, both levels               85.1                84.4
===================================  ==================  ==============

R6 against the committed budgets (taken from R5 in T6) gave the same
slacks as R5 did: setup at SS +17.6 ps, hold at FF +5.5 ps over the
slice and +25.7 ps at ``op_ready``.

Not run
=======

``make model`` (the Murphi models) is outside ``make signoff`` and was
not run for the release. ``signoff run --record`` was not run, so
``runs/signoff.csv`` still holds the figures of R4 (which R5 and R6
repeat) and T4, which the record check of the release compared
against.
