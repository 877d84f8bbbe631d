# Dumfries-CMP

Dumfries-CMP is a four-lane dictionary compression engine for the host write path of an enterprise SSD controller. It takes 4 KiB blocks on a 128-bit AXI4-Stream input at the full rate of a PCIe Gen5 x4 link (15.75 GB/s), deals them round-robin to four compressor lanes, and returns each block in arrival order as an 8-byte header (lengths, raw flag, framing-error flag, CRC-32C) and its payload: the compressed code stream, or the raw block when the code stream would exceed 4,032 bytes. Each lane searches a 64-entry move-to-front dictionary of 4-byte tuples once a cycle. The engine is built in ASAP7 at 1.0 GHz at the SS corner, in three levels: the top `dcmp`, the stream partition `dcmp_stream` and four copies of the compressor partition `dcmp_compressor`, with 16 `fakeram_256x128` macros.

![Routed engine: four compressors along the south edge, the stream partition at the centre of the north band](runs/images/dcmp_final.png)

## Status

This is the first full pass of revision A. Every level is routed, has its GDS and has had a full `signoff run` in modes `func` and `shift`:

| Level | Verdict | Setup, hold at sign-off | Open |
|---|---|---|---|
| `dcmp_compressor` | **SIGNOFF PASS** | +15.0 ps, +6.7 ps | none |
| `dcmp_stream` | SIGNOFF OPEN | +25.3 ps, +11.6 ps | `rtl` (in `signoff/pending`) |
| `dcmp` | SIGNOFF FAIL | hold -2.6 ps at FF on two input ports | `structure` (fixed in the configuration after the run), `electrical` (`scan_en` slew), `slack`, `routing` (three end-of-line markers) |

So the engine as a whole is **not signed off**. The RTL is frozen at commit b1e0d56, with the outline of each level stated in `doc/plan.rst` (RTL freeze and outlines). The figures below come from the runs recorded under `runs/` (`runs/signoff-a.rst`, `runs/route-a.rst`, `runs/revb-trial.rst`), on the flow, constraints and RTL of commit b6320b5 (the top's configuration then lacked the `[[allow]]` for the APB bits, added in 9068fc6).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input cycles a block, sustained | at most 260 | 256 | bench `+test=workload` |
| Lane cycles a block | at most 1,040 | 1,024 | bench `+test=workload` |
| Testbench, coverage, mutants | pass at every level | pass at every level | `runs/function.rst`, `runs/signoff/` |
| `clk` 1.0 GHz, setup and hold at SS and FF with extracted parasitics | 0 ps | compressor +15.0 and +6.7 ps, stream +25.3 and +11.6 ps, top hold -2.6 ps | `runs/signoff/` |
| Compressor row utilization, revision A | 50% | 49.9% placed, 56.0% routed | `make check-utilization` |
| Stream partition row utilization | 54% | 52.8% placed, 59.1% routed | `make check-utilization` |
| Compressor in revision B's outline | 56% | 55.5% placed, 124.956 x 93.69 um | `runs/revb-trial.rst` |
| SLVT share at each level | at most 35% | 0.1% at every level | `make check-slvt` |
| Static IR drop | 1% a partition, 2% at the top | compressor 0.82%, stream and top passed sign-off's `ir` | `runs/signoff/` |
| Channels between partitions | at most 10 um | widest 9.72 um | `make check-channels` |
| Clock skew at the partition boundaries | 30 ps (project's bound) | up to 35.4 ps at SS on the routed top | `make check-clock-insertion` |
| Pins on kept edges, revision A against B | none moved | 288 compressor pins, none moved (against the trial placement) | `make check-pins` |
| Scan shift and four-state reset on the final netlists | pass | pass at every level, 38 chains | `make check-scan-shift check-xprop` |
| Scan chains | about 1,000 flops at most | compressor 4 x 891, stream 6 x 845, top 5 x 931 and 1 x 85 | `doc/integration.rst` |
| Cells (compressor, stream, top's own) | plan 22,000, 18,000, 9,000 | 20,089, 27,354, 21,469 at synthesis | `runs/trial-synthesis.rst` |

Open items:

- The top: an ECO stage on the routed database for the `scan_en` slew, the two hold endpoints and the three end-of-line markers, and the partition clock balance redone on routed parasitics.
- The stream partition's `rtl` check (pending row with its figures); `equiv` and `gatesim` pass on the same netlist.
- Flat timing (`make check-flat-timing`) fails by 0.0007 ps of hold on the same input path as the top's sign-off, with every compressor boundary path at 17.7 ps or more; the IR split was not judged on the top's report. The top's sign-off run was stopped during `drc` (171 windows done), so `drc`, `levels`, `goals` and `record` have no result yet. The scan shift through all 38 chains and the four-state reset simulation passed at every level on the final netlists (`make check-scan-shift check-xprop`).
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

It runs the model's tests and checks that the testbench vectors regenerate unchanged, runs `signoff run --only lock,design,bench,coverage,mutants` at each level, takes the compressor through placement with a check for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, runs `signoff run --early` at every level, and holds the placed compressor to the floorplan and scan targets (`scripts/check_floorplan.tcl`). It took 28 minutes on this machine, at most 12 threads at a time.

Other targets, for `dcmp_compressor`, `dcmp_stream` and `dcmp`: `make place-<level>`, `cts-<level>`, `grt-<level>`, `route-<level>` and `final-<level>` (GDS), `make views-<level>` for a partition's abstract and timing views, `make image-<level>` and `image-final-<level>` for layout pictures, and `make handoff` for every level's deliverables under `build/handoff/`. The top's stages need the partitions' views and build them first. Results go to `build/flow/<level>/`. A stage is redone when the content of its inputs changes.

`make signoff` builds every level to GDS, runs `signoff run` in full on each partition and then on the top, and runs the project's own checks (`checks/`): scan shift through every chain, a four-state reset simulation, flat timing across the levels, row utilization, SLVT share, channel widths, clock insertion delay and boundary skew, IR drop split and pin positions. `make check-<name>-bad` shows each of those checks failing on a doctored input.

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, and Python 3 with pytest (`.ci/run` installs pytest when it is missing).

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
