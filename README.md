# Dumfries-CMP

Dumfries-CMP is a four-lane dictionary compression engine for the host write path of an enterprise SSD controller. It takes 4 KiB blocks on a 128-bit AXI4-Stream input at the full rate of a PCIe Gen5 x4 link (15.75 GB/s), deals them round-robin to four compressor lanes, and returns each block in arrival order as an 8-byte header (lengths, raw flag, framing-error flag, CRC-32C) and its payload: the compressed code stream, or the raw block when the code stream would exceed 4,032 bytes. Each lane searches a 64-entry move-to-front dictionary of 4-byte tuples once a cycle. The engine is built in ASAP7 at 1.0 GHz at the SS corner, in three levels: the top `dcmp`, the stream partition `dcmp_stream` and four copies of the compressor partition `dcmp_compressor`, with 16 `fakeram_256x128` macros.

![Routed engine: four compressors along the south edge, the stream partition at the centre of the north band](runs/images/dcmp_final.png)

## Status

This is the first full pass of revision A, closed by an ECO on the routed top. Every level is routed, has its GDS and has had a full `signoff run` in modes `func` and `shift`:

| Level | Verdict | Setup, hold at sign-off | Open |
|---|---|---|---|
| `dcmp_compressor` | **SIGNOFF PASS** | +15.0 ps, +6.7 ps | none |
| `dcmp_stream` | **SIGNOFF PASS** | +42.8 ps, +12.2 ps | none |
| `dcmp` | **SIGNOFF PASS** | +1.7 ps, +10.2 ps | none |

The top's run passed every check, `drc` and `lvs` on the merged GDS, `slack`, `electrical`, `ir` and `levels` among them, and the project's own checks pass on it, flat timing across the levels included. The RTL is frozen at commit b1e0d56, with the outline of each level stated in `doc/plan.rst` (RTL freeze and outlines).

Where the figures come from: every figure below, unless its row names another run, comes from `make signoff` on a clean clone of commit 9c0cc98 with an empty build folder (`runs/make-signoff.rst`). It rebuilt every level from RTL in 3 hours 44 minutes, and its netlists, DEF and views are byte for byte those of the builds first signed off at commits 120802a (compressor), 25e697a (stream partition) and b2287e0 (top ECO, `runs/eco-top.rst`). Later commits change only documents, records and the CI script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input cycles a block, sustained | at most 260 | 256 | bench `+test=workload` |
| Lane cycles a block | at most 1,040 | 1,024 | bench `+test=workload` |
| Testbench, coverage, mutants | pass at every level | pass at every level | `runs/function.rst`, `runs/signoff/` |
| `clk` 1.0 GHz, setup and hold at SS and FF with extracted parasitics | 0 ps | compressor +15.0 and +6.7 ps, stream +42.8 and +12.2 ps, top +1.7 ps and +10.2 ps | `runs/signoff/` |
| Flat timing across the levels, at SS and FF in both modes | 0 ps, 15 ps at compressor boundaries (plan), and the kit's transition limit at every pin | PASS: setup +11.3 ps, hold +6.5 ps; every compressor boundary at least 19.1 ps; no pin over its transition limit (10.4 ps to spare) | `make check-flat-timing` |
| Compressor row utilization, revision A | 50% | 49.9% placed, 56.0% routed | `make check-utilization` |
| Stream partition row utilization | 54% | 52.2% placed, 58.6% routed | `make check-utilization` |
| Compressor in revision B's outline | 56% | 55.5% placed, 124.956 x 93.69 um | `runs/revb-trial.rst` |
| SLVT share at each level | at most 35% | compressor 0.1%, stream 0.1%, top 0.3% | `make check-slvt` |
| Static IR drop | 3% a rail, shared 1% a partition and 2% at the top | top 1.96%, compressor 0.82%, stream 0.30%; worst total 2.77% | `make check-ir-split` |
| Channels between partitions | at most 10 um | widest 9.72 um | `make check-channels` |
| Clock skew at the partition boundaries | 30 ps (project's bound) | +0.4 to +23.7 ps at SS, -15.3 to +3.9 ps at FF | `make check-clock-insertion` |
| Pins on kept edges, revision A against B | none moved | 288 compressor pins, none moved (against the trial placement) | `make check-pins` |
| Scan shift and four-state reset on the final netlists | pass | pass at every level, 38 chains | `make check-scan-shift check-xprop` |
| Scan chains | about 1,000 flops at most | compressor 4 x 891, stream 5 x 842 and 1 x 843, top 5 x 931 and 1 x 85 | `doc/integration.rst` |
| Cells (compressor, stream, top's own) | plan 22,000, 18,000, 9,000 | 20,086, 26,698, 21,464 at synthesis | `runs/trial-synthesis.rst`, `runs/signoff.csv` |
| Power at TT, workload | none stated | top 190.4 mW with its partitions | `runs/signoff.csv` |

`make check-pins` fails without a revision B database, as it should, and passed with the trial placement named on the command line (`runs/revb-trial.rst`).

Open items:

- The top's setup margin at sign-off is thin: +1.7 ps at SS on `scan_out[12]`, a path from `u_compressor_3`'s scan output to the port. The ECO repaired setup towards 10 ps and left three endpoints under that in its session (the worst at 3.7 ps, with the extra uncertainty at the partitions), and flat timing reads the same design at +11.3 ps.
- The partitions' views carry no transition limit on their inputs and hold one value for each setup and hold arc, taken with an ideal input transition. The top's sign-off therefore does not see a slow transition into a partition; the ECO holds every partition input to 100 ps at SS, and flat timing judges every pin (`doc/integration.rst`).
- The compressor's fast view carries one (late) delay an output arc, so view-based hold at the top reads compressor outputs 6 to 16 ps optimistic; the ECO keeps 20 ps of extra hold margin at those registers, and flat timing is the check (`doc/integration.rst`).
- `make signoff` ends with a failure, from `check-pins` alone: the check needs revision B's compressor database, which does not exist yet. Every sign-off run and every other check in it passed.
- The clean rebuild ran at one thread count for each level (compressor 5, stream partition 9, top 11, pinned in the Makefile). The earlier builds that it matched had run some stages at other counts, from four to twelve, but which stage ran at which count was not recorded, so it is not known whether every stage repeats at any count.
- Mutant survivors listed in `runs/function.rst` and in the sign-off summaries.
- The stream partition and the top's own logic are larger than planned, mostly flop storage with load muxes (`runs/trial-synthesis.rst`), and the top's own logic is over the 18,000 of the locked `cells` figure while within the size check's 1.5 times.
- Revision B itself; the outlines join the sign-off configurations as goals with it.

## Documents

- `doc/plan.rst`: the implementation plan (rates, levels, pipeline, budgets, floorplan, clocks, power, test).
- `doc/interface.rst`: ports, header and code formats, registers, resets and partition interfaces, fully enough to verify from.
- `doc/integration.rst`: what each level hands to the level above and to chip integration (views, outlines, supplies, clock insertion delays, scan chains).
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout:

    make ci

It runs the model's tests and checks that the testbench vectors regenerate unchanged, runs `signoff run --only lock,design,bench,coverage,mutants` at each level, takes the compressor through placement with a check for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, runs `signoff run --early` at every level, and holds the placed compressor to the floorplan and scan targets (`scripts/check_floorplan.tcl`). It took 25 minutes on this machine for a clean clone of commit 57386ba with an empty HOME and the Debian Verilator first on PATH, at most 12 threads at a time.

Other targets, for `dcmp_compressor`, `dcmp_stream` and `dcmp`: `make place-<level>`, `cts-<level>`, `grt-<level>`, `route-<level>` and `final-<level>` (GDS), `make eco-dcmp` for the top's ECO on its routed database (its final database and GDS), `make views-<level>` for a partition's abstract and timing views, `make image-<level>` and `image-final-<level>` for layout pictures, and `make handoff` for every level's deliverables under `build/handoff/`. The top's stages need the partitions' views and build them first. Results go to `build/flow/<level>/`. A stage is redone when the content of its inputs changes.

`make signoff` builds every level to GDS, runs `signoff run` in full on each partition and then on the top, and runs the project's own checks (`checks/`): scan shift through every chain, a four-state reset simulation, flat timing and transitions across the levels, row utilization, SLVT share, channel widths, clock insertion delay and boundary skew, IR drop split and pin positions. `make check-<name>-bad` shows each of those checks failing on a doctored input. The two partitions are built side by side and the top beside their sign-off runs, on 15 threads at most, and a clean checkout took 3 hours 44 minutes on this machine. Each level has its own pinned thread count (`FLOW_CORES_<level>`), so that a rebuild runs as that one did.

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5.046 (the Debian package's 5.032 writes coverage points that sign-off's coverage check cannot read, and `.ci/run` takes the first suitable one on PATH), Icarus Verilog, and Python 3 with pytest (`.ci/run` installs pytest when it is missing).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `sim/` | SystemVerilog RTL, one module a file, and the SRAM simulation model |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its vectors |
| `model/` | Python reference model, vector generator (`gen_cases.py`) and model tests |
| `constraints/` | SDC for each level in modes `func` and `shift`, and the flow's SDC |
| `flow/`, `Makefile`, `ci.mk` | ORFS configuration and the project's floorplan, power-grid, scan and report scripts |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, and design descriptions |
| `scripts/` | floorplan and scan check, bump source generator |
| `checks/` | the project's own sign-off checks and their make fragments |
