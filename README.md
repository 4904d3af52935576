# Cooma-KVG

Cooma-KVG is the paged KV-cache gather unit of an LLM inference
accelerator. It walks a sequence's block table, reads the key and value
lines of each page over a 512-bit AXI4 read port with 256 reads
outstanding, converts FP8 (E4M3 with one E8M0 scale per 32 elements) to
BF16, transposes key tiles and streams skewed 256-bit operands to the
four column quarters of one systolic array. It is built in ASAP7 at
1.06 GHz as one hardened partition, `kvg_slice`, placed four times, and
the top level `cooma_kvg` with the walker, the read issuer, the return
path and the control registers: 36 SRAMs and about 130,000 cells.

![Placed top level: four slices and the centre region](doc/images/cooma_kvg_placed.png)

The picture is the placed top of run P3 (commit 9dea257), drawn by
`flow/lib/picture.py`: the four slices as abstracts, the centre region
with the page-number cache and destination-table SRAMs, and the port
buffers along the south edge.

## Status

The design is **not signed off**. The RTL of both levels is complete at
full size and passes its bench, both levels are placed on the planned
floorplan and meet the slow corner at placement with ideal clocks, and
the early sign-off passes at both levels. Two runs have taken the slice
through scan stitching, clock tree, routing and GDS with no overflow
and no router violations: R1 on a slightly older RTL, 0.4 ps short of
setup at SS, and R2 on the current RTL, 11.0 ps short of setup at SS
and 7.6 ps of hold at FF, with a clock spread of 167 ps still to be
diagnosed. The top
has not been routed, and the full `signoff run`, flat timing and the
project's own layout checks have not been run, so every layout target
below is open. The RTL is not frozen.

## Targets and results

The table gives each target of the specification against its measured
figure, with the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Line rate, R beats per cycle | 100% | 100% | bench `+test=workload`, 9dea257 |
| Drain, BF16 elements per cycle | 64 | 64 | bench `+test=workload`, 9dea257 |
| Read data to staging-bank write | at most 5 cycles | 5 | bench `+test=latency`, 9dea257 |
| Tile request to lane 0, value tile | at most 8 cycles | 7 | bench `+test=latency`, 9dea257 |
| Tile request to lane 0, key tile | at most 24 cycles | 23 | bench `+test=latency`, 9dea257 |
| Slice cells | about 24,000 | 27,305 at synthesis | P3, 9dea257 |
| Top cells of its own | about 16,000 | 19,523 at synthesis (`PREFETCH_DEPTH` 16) | P3, 9dea257 |
| Slice utilization | 54% | 54% | P3, 9dea257 |
| Top channels | at most 10 um | 9.72 um widest | P3, 9dea257 |
| Setup at SS, placed, ideal clocks | slack at least 0 | slice +40.2 ps, top +36.4 ps | P3, 9dea257 |
| Vt mix, SLVT share | at most 25% | slice 7.2%, top 3.2% (placed) | P3, 9dea257 |
| Setup and hold, flat, both modes and corners | slack at least 0 | not run; slice alone: setup -11.0 ps SS, hold -7.6 ps FF | R2, 9dea257 |
| Insertion delay, core / control | at most 595 / 420 ps | not run at the top; 286.6 ps mean inside the slice | R2, 9dea257 |
| Skew, all core flops and SRAM clock pins | at most 100 ps | not run at the top; 167 ps inside the slice | R2, 9dea257 |
| Clock-pin slew at typical | at most 60 ps | 113.5 ps on 4 slice pins | R2, 9dea257 |
| Hold buffers | under 10% of cell area | not measured as a share; 1,224 inserted at global route of the slice | R2, 9dea257 |
| Static IR drop | at most 3% per rail | not run | -- |
| Mutants, top / slice | 26 of 30 and 14 of 20 caught | top 30 and 18, slice 28 and 20 | CI run of f2d33a0 |

Mutants that survived a draw of the bench are listed below with the
reason that no test at the pins can catch them; the CI run of f2d33a0 left
four of them (top: the destination-table write enable and one
``current_position`` compare; slice: the position compare and the other
``current_position`` compare).

| Mutant | Why it survives |
|---|---|
| location bit of slot 231 stuck at 1 (top draw) | slot 231 would be the scale slot of ring position 7, which does not exist |
| position compare bit 2 in the written-flag clear (slice draw) | adds a match only for position 7 |
| destination-table write enable stuck at 1 (top draw) | the extra writes repeat the last entry into its own tag, which is rewritten before its next use |
| two `current_position` compares in the scale logic | whenever the current register is valid, the target is the position after it, so the compare never decides |
| the walker's cache-hit turn (top draw) | it moves a hit one cycle later and changes only the replacement choice, which the interface leaves free |

The review case on the AXI4 output path (S6 in the design review) stays
open: the port budgets count from the mean clock arrival at the port
registers, and only flat timing of the routed top can show the path.

The cell counts are over plan at both levels with the function
complete; the specification's section on sizes says where the cells go.
The runs are recorded in `runs/`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `rtl/macros/` the project's models of the two SRAM macros |
| `tb/` | the self-checking top-level bench, which also tests the slice where it stands |
| `model/` | the Python reference model and the Murphi models of the tag, slot and credit protocol |
| `tests/` | tests of the reference model; `tests/cases/` inputs the project writes, some generated by `model/gen_vectors.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: `flow/lib/` common steps, `flow/kvg_slice/` and `flow/cooma_kvg/` each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration of each level and the specification's limits |
| `designs/` | the design description of each level for sign-off |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The flow needs the installed OpenROAD, Yosys (with its built-in
`read_slang`), Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed
`signoff` command, which the project needs and does not contain.

| Command | Result |
|---|---|
| `make place-slice` | slice synthesis, floorplan and placement in `build/kvg_slice/` |
| `make abstract-slice` | the placed slice's LEF and Liberty views |
| `make gds-slice views-slice` | the slice on through scan stitching, clock tree, routing, GDS and its hand-off views |
| `make place-top` | top synthesis, floorplan and placement in `build/cooma_kvg/` |
| `make ci-flow` | the slice through placement with the constraint, macro and supply checks |
| `make check-floorplan` | the placed slice against the floorplan and scan targets |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `signoff run signoff/cooma_kvg.toml --only lock,design,bench` | the bench on the RTL |

`build/` is where every result goes, and nothing in it is committed.
Stages rerun when the content of their inputs changes. `NUM_THREADS`
sets the thread count (4 by default).

## Tests

CI runs `bash .ci/run`: the model's tests, the function checks of both
levels (lock, design, bench and mutants), the slice through placement,
the early sign-off of both levels and the floorplan check.
