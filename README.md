# Cooma-KVG

Cooma-KVG is the paged KV-cache gather unit of an LLM inference
accelerator. It walks a sequence's block table, reads the key and value
lines of each page over a 512-bit AXI4 read port with 256 reads
outstanding, converts FP8 (E4M3 with one E8M0 scale per 32 elements) to
BF16, transposes key tiles and streams skewed 256-bit operands to the
four column quarters of one systolic array. It is built in ASAP7 at
1.06 GHz as one hardened partition, `kvg_slice`, placed four times, and
the top level `cooma_kvg` with the walker, the read issuer, the return
path and the control registers: 36 SRAMs and about 129,000 cells at
synthesis.

![Routed top level: four slices and the centre region](doc/images/cooma_kvg_routed.png)

The picture is the routed top of run T11, drawn from its GDS by
`flow/lib/layout_picture.py`. `doc/images/cooma_kvg_eco_cells.png`
shows the 260 cells of the 1.1 ECO (run E3) in black over M2 and M3 of
the centre region, drawn by `flow/lib/eco_picture.py`.

## Status

The block is **signed off** at both levels with the SRAMs' setup and
hold checks derated. Its RTL is that of release 1.0, frozen at commit
9dea257. Release 1.0 (commit 948455d, slice run R6, top run T7,
`runs/release-1.0.rst`) was signed off while the constraints derated
only the SRAMs' delays. The constraints now derate their checks by 10%
as well (`runs/sram-check-derate.rst`).

The figures below come from one `make signoff` in a fresh clone of
commit 843b672 (slice run R10, top run T11, 12 threads). Both levels
gave SIGNOFF PASS, and every one of the project's own checks passed:
the clock table at both corners (core skew 82.3 ps at SS), flat timing
in both modes at both corners, the scan shift through all 20 chains,
the four-state check on the RTL and the netlists, the layout targets
and the slice against its port budgets. `signoff/pending` is empty.

The run before it, T9, had missed the 320 ps data slew limit at FF at
16 loads of one 116 um net behind a BUFx5 (329.3 ps), which the top's
post-route threshold swaps could not repair. The top's repair now splits
nets over 100 um instead of 120 um, and a slew stage after the routed
repair at both levels gives stronger drivers to, or splits, every net
within 2% of the limit at any corner and routes only the changed nets
again (`runs/slew-repair.rst`). In R10 and T11 that stage found no such
net, and the top's worst data slew is 313.5 ps at FF. The stage's own
route has not yet closed on a layout, which the table below keeps open.
Commit d7ab228, after that run, makes the stage fail when the router
writes no report; neither level reached that code.

| Item | Result | State |
|---|---|---|
| slew stage, route of the changed nets | on the routed slice with a forced target (S1 to S3): the router stopped on a pin without an access point with 114 nets repaired (S2), and six legalized cells still left 360 violations in its second pass (S3) | **open**, not reached by R10 or T11 |

The ECO of release 1.1 below is outside `make signoff` and CI.

Version 1.1 is **open**. It adds the read-only register
QUEUE_EMPTY_COUNT at offset 0x044, which counts the cycles of a job in
which the read issuer had no page because the prefetch queue was empty
while the walker still had pages to queue, so that a fabric slower than
the assumed 200 cycles shows itself. It is made as an ECO on the routed
1.0 top: the RTL and bench changes are patches in `eco/`, the new logic
(260 cells) is synthesized alone, joined to the released netlist at
register pins, placed in free sites clear of every wire that stays,
clocked on existing leaves of the core tree and stitched into core chain
17, and only the changed nets and the short nets over the new cells are
routed, in a region. Its stages are in `eco/queue_empty_count.mk`
and they last ran at commit 76096c7, on the build of release 1.0.
`runs/eco-1.1.rst` records it. What stands, from run E3 (flow of commit
2491faf) and the route rounds of E4 (by hand, rounds 3 and 4 with the
scripts of commit d87c7c8):

| Item of 1.1 | State |
|---|---|
| Function: bench (12 runs), coverage, mutants on the 1.1 RTL | pass; lines and branches 100%, mutants 100% / 90% |
| The new checks on the 1.0 RTL | every run fails, as it should |
| Join, placement, clock and scan (E3) | done: 1,031 filler cells taken out, new cells at most 16.3 um from their starts, registers on 14 leaves at 466.8 to 480.6 ps at SS, chain 17 at 2,122 flops |
| Route of the changed nets (E3) | router: 0 violations after 4 passes (996 nets, 10 minutes); all other nets' wiring unchanged from 1.0 |
| Sign-off of `cooma_kvg_eco` on E3 | **FAIL**: 28 checks pass (equiv, rtl, gatesim, frozen, slack at +9.7 / +0.6 ps, IR 1.75%, power 311.6 mW, LVS among them); routing (91 items) and DRC (M2.S.6 15, M3.S.6 50, M4.S.2 6) fail on corner and end-of-line spacing between new and held wires |
| Own checks on the ECO'd top (E3) | all 17 pass; flat hold at FF +0.6 ps, core skew 86.0 ps at SS (1.0: 85.1) |
| Route with held wires as obstructions and a full-database check (E4, rounds by hand) | router 0 in each closed round; markers between routed and other nets 114 (E3), 43 after round 1 (sign-off's routing check: 38; DRC: M4.S.2 10 alone), then 18 and 17 after rounds 3 and 4, mostly beside nets that stay held; **open** |

The router, working on a region's copy in which every other net is a
special wire, does not apply corner and end-of-line rules between its
wires and those; that is the open item. Writing the
count's checks showed that the specification's section on sizes
overstated what a 16-entry queue hides (792 cycles); the walker's
serial refill hides 582, which the bench's `slow_table` run confirms and
the specification now derives.

## Targets and results

The table gives each target of the specification against its figure in
slice run R10 and top run T11 (commit 843b672). Rows marked *estimate*
can have SRAM paths among their worst paths, and the kit gives the SRAMs
a typical timing view only, which every corner reads with a 10% derate
on the SRAMs' delays and checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line rate, R beats per cycle | 100% | 100% | bench `+test=workload` |
| Drain, BF16 elements per cycle | 64 | 64 | bench `+test=workload` |
| Read data to staging-bank write | at most 5 cycles | 5 | bench `+test=latency` |
| Tile request to lane 0, value tile | at most 8 cycles | 7 | bench `+test=latency` |
| Tile request to lane 0, key tile | at most 24 cycles | 23 in the latency test, 24 at most over all tests | bench |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | R10, T11, sign-off |
| Mutants caught, all modules / control | at least 85% / 70% | slice 93% / 100%, top 100% / 90% | R10, T11, sign-off |
| Slice cells | about 24,000 | 27,297 at synthesis | R10 |
| Top cells of its own | about 16,000 | 19,515 at synthesis (`PREFETCH_DEPTH` 16) | T11 |
| Slice outline | at most 20,300 um2 | 20,170 um2 (142.02 um square) | R10 |
| Top outline | at most 100,900 um2 | 100,293 um2 (640.44 x 156.60 um) | T11 |
| Slice utilization | 54% | 53.99% routed | R10, `checks/layout_targets.tcl` |
| Top channels | at most 10 um | 9.72 um widest (north channel) | T11, `checks/layout_targets.tcl` |
| Setup at SS, slice alone | slack at least 0 | +8.4 ps, *estimate* | R10, sign-off |
| Hold at SS and FF, slice alone | slack at least 0 | +7.0 ps at FF, *estimate* | R10, sign-off |
| Setup at SS, top with slice views | slack at least 0 | +13.8 ps, *estimate* | T11, sign-off |
| Hold at SS and FF, top with slice views | slack at least 0 | +7.3 ps at SS, +8.0 ps at FF, *estimate* | T11, sign-off |
| Flat setup at SS, func / shift | slack at least 0 | +8.4 ps / +4,711.4 ps, *estimate* | T11 with R10, `checks/flat_timing.tcl` |
| Flat hold at SS, func / shift | slack at least 0 | +7.3 ps / +7.3 ps, *estimate* | T11 with R10 |
| Flat hold at FF, func / shift | slack at least 0 | +7.0 ps / +7.0 ps, *estimate* | T11 with R10 |
| Worst cross-boundary hold | slack at least 0 | +39.1 ps top to slice, +44.4 ps slice to top (FF), *estimate* | T11 with R10, `checks/clock_table.tcl` |
| Insertion delay, core / control | at most 595 / 420 ps | 540.2 / 395.7 ps at SS | T11 with R10 |
| Skew, all core flops and SRAM clock pins | at most 100 ps | 82.3 ps at SS, 74.2 ps at FF | T11 with R10 |
| Slice port-register skew | at most 47.15 ps | 22.1 ps at SS | R10, sign-off |
| Clock-pin slew at TT | at most 60 ps | 35.2 ps slice, 22.3 ps top | R10, T11, sign-off |
| Data slew, every corner | at most 320 ps | 313.3 ps slice at SS, 313.5 ps top at FF | R10, T11, sign-off |
| Hold buffers | under 10% of cell area | slice 3.04%, top 6.77% | R10, T11, `checks/layout_targets.tcl` |
| Vt mix, SLVT share | at most 25% | slice 11.36%, top 7.72% | R10, T11 |
| Static IR drop, slice / top share | at most 0.5% / 2.5% per rail | 0.26% slice, 1.75% top | R10, T11, sign-off with the bumps |
| Power at TT, workload | none | 66.0 mW a slice, 312.8 mW in all | R10, T11, sign-off |

Every figure meets its target. The top's
slack above is its own sign-off, which times the slices by their
Liberty views, and the flat rows read both levels' netlists and
parasitics. The top's static drop counts each slice at the 66.0 mW of
its own run.

From T3 to T4 the top's pins over the slew limit went from 8 to 0 and
its flat hold in scan shift at FF from -4.1 to +1.5 ps, and from T5 to
T6 its hold at FF went from -7.8 to +2.9 ps, each after a change at the
cause that `runs/closure.rst` records. T6 is T5's routed database
through the post-route stages of commit ec5bb61; T7 gave +4.1 ps on a
route of its own.

Mutants that survive the draws are unchanged from the earlier runs
(top: the destination-table write enable and one `current_position`
compare; slice: a position compare and the other `current_position`
compare). No test at the pins can catch them:

| Mutant | Why it survives |
|---|---|
| position compare bit 2 in the written-flag clear (slice draw) | adds a match only for position 7, which does not exist |
| destination-table write enable stuck at 1 (top draw) | the extra writes repeat the last entry into its own tag, which is rewritten before its next use |
| two `current_position` compares in the scale logic | whenever the current register is valid, the target is the position after it, so the compare never decides |

The cell counts are over plan at both levels with the function
complete; the specification's section on sizes says where the cells go.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `rtl/macros/` the project's models of the two SRAM macros |
| `tb/` | the self-checking top-level bench, which also tests the slice where it stands |
| `eco/` | release 1.1: the RTL and bench patches, applied to copies of `rtl/` and `tb/`, the new logic alone, and the make stages of the ECO |
| `model/` | the Python reference model and the Murphi models of the tag, slot and credit protocol |
| `tests/` | tests of the reference model; `tests/cases/` inputs the project writes, some generated by `model/gen_vectors.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: `flow/lib/` common steps, `flow/kvg_slice/` and `flow/cooma_kvg/` each level's setup, floorplan, clock, layout and ECO files |
| `checks/` | the project's own checks: layout targets, flat timing, clock table, scan shift, the four-state simulation and the ECO's wire copy |
| `signoff/` | sign-off configuration of each level, the specification's limits and the open items (`signoff/pending`) |
| `designs/` | the design description of each level for sign-off |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `runs/signoff.csv`, the sign-off figures that later runs are compared with |

## Building

The flow needs the installed OpenROAD, OpenSTA, Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the
installed `signoff` command, which the project needs and does not
contain.

| Command | Result |
|---|---|
| `make place-slice` | slice synthesis, floorplan and placement in `build/kvg_slice/` |
| `make abstract-slice` | the placed slice's LEF and Liberty views, for early top runs |
| `make gds-slice views-slice` | the slice through scan stitching, clock tree, routing, ECO, GDS and its hand-off views |
| `make gds-top views-top` | the top around the routed slice's views, to GDS and its hand-off views |
| `make signoff` | both levels to GDS, `signoff run` on each (the slice's while the top is built), then the project's own checks; fails on any miss |
| `make own-checks` | the project's own checks alone, on the built levels |
| `make sram-paths` | the worst paths into and out of the SRAMs at each level, mode and corner, with and without the SRAMs' check derate, in `build/checks/sram_paths/` |
| `make -f Makefile -f eco/queue_empty_count.mk synth-eco join-eco route-eco gds-eco views-eco` | the 1.1 ECO on the built top, in `build/cooma_kvg_eco/` |
| `make ci-flow` | the slice through placement with the constraint, macro and supply checks |
| `make check-floorplan` | the placed slice against the floorplan and scan targets |
| `make model` | the Murphi models (needs the Debian package rumur) |

`build/` is where every result goes, and nothing in it is committed.
Stages rerun when the content of their inputs changes. `NUM_THREADS`
sets the thread count (12 by default) and `SIGNOFF_THREADS` that of
the sign-off runs (6); the router's result depends on the first. The placement's mirroring step does not give the same result twice
from the same files (a few inverters flip differently), so two builds'
routes match only when their placements do (`runs/release-1.0.rst`).

## Tests

CI runs `bash .ci/run`: the model's tests, the function checks (lock,
design, bench, mutants and coverage) of the slice and of the top, the
slice through placement, the early sign-off of the slice and of the
top, and the floorplan check.
