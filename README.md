# Dumfries-CMP

Dumfries-CMP is a four-lane dictionary compression engine for the host write path of an enterprise SSD controller. It takes 4 KiB blocks on a 128-bit AXI4-Stream input at the full rate of a PCIe Gen5 x4 link (15.75 GB/s), deals them round-robin to four compressor lanes, and returns each block in arrival order as an 8-byte header (lengths, raw flag, framing-error flag, CRC-32C) and its payload: the compressed code stream, or the raw block when the code stream would exceed 4,032 bytes. Each lane searches a 64-entry move-to-front dictionary of 4-byte tuples once a cycle. The engine is built in ASAP7 at 1.0 GHz at the SS corner, in three levels: the top `dcmp`, the stream partition `dcmp_stream` and four copies of the compressor partition `dcmp_compressor`, with 16 `fakeram_256x128` macros.

![Routed engine of release 1.0: four compressors along the south edge, the stream partition at the centre of the north band](runs/images/dcmp_final.png)

## Status

Release 1.0 is commit 3c203b4 (section Release 1.0 below): both revisions signed off at every level with `signoff run --release`, and every project check passing. That commit stays buildable from its own checkout.

Main holds release 1.1's power and area recovery (storage clock gating of the beat buffers and the header queue, hold repair margins per level and path class, scan chains walked gate by gate and taken again leaf by leaf at the top, SRAM clocks that lead the registers, every layout inside its die, and the top ECO that balances the partitions on kept clock wires and keeps the wires of near-critical paths) and, from commits 34af3eb to d3b6238:

- the pclk registers and the clk side's crossing flops take reset at the first edge after their reset falls, so a framing event that the pclk side has not yet acknowledged is delivered after a `presetn` (interface specification, Resets); the testbench's presetn sweep over that edge fails on the earlier RTL and passes on this one (`runs/function.rst`, A framing event lost through presetn)
- `scan_en` timed in shift mode at its budget at every level (4.0 ns on each shift clock at the top, its pclk branch included, and 7.0 ns at the partitions), where it was held by case analysis, and the flow's exceptions for it and `test_mode` with true reasons
- the SRAM's setup and hold checks derated by 10% toward the worse side with its delays, in every SDC that times the macro (flat timing included)
- hand-off constraints written as plain SDC, each port budget with its reference pin (`doc/integration.rst`)
- the interface specification's statements on resets, counters, events and ports made exact

and, from commits 3c737f9 to 0be7ee0, a repair of revision B's top on its routed extraction (`flow/scripts/revb_extract.tcl`, `flow/scripts/revb_eco.tcl`; `runs/revb-top.rst`, Transition repair): the nets with an input over 90% of the transition limit are buffered, and the one clock net of the top with a sink over 150 ps, the long wire to `u_compressor_3`'s clock delay buffer, is routed again on M6 and M7, which takes `u_compressor_3`'s boundary skew at FF from +31.9 ps to +7.9 ps.

Commit 149ee2d corrects the interface specification's sentence on a counter read with clk stopped (Resets), and commit e7a8ca4 makes the testbench's presetn sweep require that an event the pclk side had acknowledged before presetn fell is not set again after the reset (`runs/function.rst`, A framing event lost through presetn). Only `+test=sweep_event` has run on that bench: the sign-off runs in the table below ran the bench of their own commits.

The figures below come from one build (README figures from commits d3b6238 and 0be7ee0) of both revisions on a fresh clone of commit d3b6238 with an empty build folder, run as the phases of `make signoff SIGNOFF_RECORD=--record` (`runs/make-signoff.rst`, Reset crossings and scan enable: clean build of commit d3b6238). Revision A's late checks and hand-off folders ran on that build at commit 3f20f6d, whose changes touch no stage input. A copy of the build then served a clone of commit 0be7ee0 at the same path: every stage reported up to date but revision B's top's repair, and only that repair, its final steps, its sign-off run, revision B's project checks and hand-off folders ran (`runs/make-signoff.rst`, Revision B's transition repair, and Revision B's clock net repair). Every figure that rests on the compressors' SRAMs, the compressor's and the engine's timing and power, is an estimate, since the kit gives `fakeram_256x128` a typical view only (derated by 10%).

| Level | Verdict (`--record`) | Setup, hold | Power at TT (estimate) |
|---|---|---|---|
| `dcmp_compressor` (d3b6238) | **SIGNOFF PASS**, 28 checks | +21.1 ps, +11.1 ps (estimate) | 39.80 mW |
| `dcmp_stream` (d3b6238) | **SIGNOFF PASS**, 27 checks | +31.8 ps, +2.0 ps | 7.96 mW |
| `dcmp` (d3b6238) | **SIGNOFF FAIL**: 28 passed, `exceptions` failed (listed as a fault of the command, below) | +27.6 ps, +2.2 ps (estimate) | 178.61 mW |
| `dcmp_compressor_revb` (d3b6238) | **SIGNOFF PASS**, 29 checks | +17.1 ps, +10.2 ps (estimate) | 39.84 mW |
| `dcmp_revb` (0be7ee0) | **SIGNOFF OPEN**: 29 passed, `exceptions` open on its pending row (a fault of the command, below) | +53.1 ps, +1.9 ps (estimate) | 178.87 mW |

The design is not signed off. Open items:

- Both tops fail sign-off's `exceptions` check, which reports that the two `scan_en` bounds of the shift SDC match no path. On revision A's routed top they set the required time of 86 endpoints from clk to pclk and 4,666 from pclk to clk, and without them those paths read -4,425 ps against the 1 ns crossing bound. This is listed in `signoff/pending` as a fault of the command, and `make check-scan-en-bounds` stands in (PASS on both revisions: revision B's top from 86 endpoints at +4,565.9 ps and 4,666 at +5,051.9 ps; `make check-scan-en-bounds-bad` fails on the SDC without the bounds). Run again with signoff 1.6d, on revision A's top (`signoff run signoff/dcmp.toml --only exceptions`) and in revision B's full sign-off runs at commits 59d60ed and 0be7ee0, the check gave the same finding, shown as open against its pending row.
- `make check-utilization`: the stream partition is placed at 43.3% against the plan's 54% (listed).
- `make FLOW_VARIANT=revb check-recovery-goals`: revision B's top holds 3,016 hold-fixing cells against release 1.1's goal of at most 2,937 and 11.556 mW outside the partitions against at most 11.5 mW (revision A: 2,728 and 11.437 mW, passing). Listed, not repaired.
- Project checks on this build: revision A's all pass but `check-utilization`; revision B's database checks all pass but `check-utilization` (`check-clock-insertion` PASS, worst boundary skew 15.4 ps); revision B's late checks all pass but `check-recovery-goals` (`check-flat-timing` setup +50.2 ps, hold +4.0 ps, compressor paths at least 22.1 ps; `check-ir-split` worst total 2.319%); `make handoff` of both revisions passed (exit status 0). The hand-off SDC of revision A's top, read with `read_sdc` alone, gives every port path within 0.3 ps of the source SDC read with sign-off's helper at SS (`runs/make-signoff.rst`).
- The rst_n sweep of `+test=sweep_event` accepts either outcome for a fall in the about 10 clk cycles between the edge that sets IRQ_STATUS and irq rising (`runs/function.rst`).
- The top ECO's session reads its own setup at -81.8 ps after its edits. The endpoint is `u_compressor_3/scan_en`: the flow SDC gives scan enable's clk tree the whole 1 ns period, which the tree to the compressor's scan flops exceeds, while sign-off times it at its 4.0 ns budget on the 10 ns shift clock and passes. The ECO's setup repair spent 72 resizes on it, and kept only 2 near-critical nets' wires; sign-off reads +27.6 ps. Left as it is.
- `doc/integration.rst`'s figures that follow the tops are still release 1.0's, as before.
- The release 1.0 open items below stand, except that the top's M9 straps are cut back to the die.

CI (`.ci/run`) on a clean clone of commit e7a8ca4 with an empty HOME: `ci: 5 passed, 0 failed` in 26 minutes (20:02 to 20:28 UTC on 2026-12-29, nothing else running), with the new presetn sweep in each level's bench, coverage and mutant runs; commit 0be7ee0 passed the same way in 45 minutes beside revision B's sign-off run. The commit after e7a8ca4 changes only this README.

### Release 1.0 figures

Release 1.0 is commit 3c203b4 (section Release 1.0 below). Both revisions are signed off at every level: `signoff run --release` gives SIGNOFF PASS for `dcmp_compressor`, `dcmp_stream` and `dcmp` in revision A and for `dcmp_compressor_revb` and `dcmp_revb` in revision B, and the project's own checks pass in both. Revision B is the second outline of the plan: a strip of 18 rows (4.86 um) given up along the south edge of the compressor and of the engine, built from revision A's frozen netlists and routed databases.

| Level | Revision A | Revision B |
|---|---|---|
| `dcmp_compressor` | **SIGNOFF PASS**, 29 checks, setup +15.0 ps, hold +6.7 ps | **SIGNOFF PASS**, 30 checks, setup +10.8 ps, hold +7.1 ps |
| `dcmp_stream` | **SIGNOFF PASS**, 28 checks, setup +42.8 ps, hold +12.2 ps | the same partition serves both revisions |
| `dcmp` | **SIGNOFF PASS**, 30 checks, setup +1.7 ps, hold +10.2 ps | **SIGNOFF PASS**, 31 checks, setup +28.2 ps, hold +12.6 ps |

Where the figures come from: `make signoff SIGNOFF_RECORD=--release` on a clean clone of commit 796767d with an empty build folder, which rebuilt every level of both revisions from RTL, ran `signoff run --release` on each and every project check of both revisions, and wrote the hand-off folders, in 6 hours 0 minutes with exit status 0 (`runs/make-signoff.rst`, Release 1.0). Every database that it built is byte for byte the one first signed off (revision A at commits 120802a, 25e697a and b2287e0; revision B's compressor at commit dc2d1ec and its top from the content of commit 8a4d34c, `runs/revb-compressor.rst`, `runs/revb-top.rst`), and every sign-off figure is the same. The figures of the hand-off views come from the release step at commit 3c203b4 in the same clone and build, which rebuilt only those views (`runs/engine-views.rst`).

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Input cycles a block, sustained | at most 260 | 256 | 256 (same RTL) | bench `+test=workload` |
| Lane cycles a block | at most 1,040 | 1,024 | 1,024 (same RTL) | bench `+test=workload` |
| Testbench, coverage, mutants | pass at every level | pass at every level | pass at every level | `runs/function.rst`, `runs/release/` |
| `clk` 1.0 GHz, setup and hold at SS and FF with extracted parasitics | 0 ps | compressor +15.0 and +6.7 ps, stream +42.8 and +12.2 ps, top +1.7 and +10.2 ps | compressor +10.8 and +7.1 ps, top +28.2 ps (ports, +56.8 ps inside) and +12.6 ps | `runs/release/` |
| Flat timing across the levels, at SS and FF in both modes | 0 ps, 15 ps at compressor boundaries (plan), the kit's transition limit | PASS: setup +11.3 ps, hold +6.5 ps, boundaries at least 19.1 ps, 10.4 ps of transition to spare | PASS: setup +23.5 ps, hold +7.0 ps, boundaries at least 19.0 ps | `make check-flat-timing` |
| Die area (outline goal) | compressor 12,310 to 12,315 and 11,670 to 11,708 um2, top 90,100 to 90,114 and 87,470 to 87,611 um2 | 12,314 and 90,113 um2 | 11,707 and 87,610 um2 | sign-off `goals` |
| Compressor row utilization | 50% in A, 56% in B | 49.9% placed, 56.0% routed | 55.5% placed, 62.0% after the tree | `make check-utilization` |
| Stream partition row utilization | 54% | 52.2% placed, 58.6% routed | the same | `make check-utilization` |
| SLVT share at each level | at most 35% | compressor 0.1%, stream 0.1%, top 0.3% | compressor 0.1%, stream 0.1%, top 0.3% | `make check-slvt` |
| Static IR drop | 3% a rail, shared 1% a partition and 2% at the top | top 1.96%, compressor 0.82%, stream 0.30%; worst total 2.77% | top 1.49% (VDD) and 1.87% (VSS), compressor 0.59% and 0.66%; worst total 2.53% | sign-off `ir`, `make check-ir-split` |
| Compressor clock insertion against revision A's | within 10 ps at SS and FF | interface figures 321.8 and 187.4 ps | 323.1 and 188.3 ps, +1.3 and +0.9 ps off | `make check-clock-insertion` |
| Clock skew at the partition boundaries | 30 ps (project's bound) | +0.4 to +23.7 ps at SS, -15.3 to +3.9 ps at FF | -3.4 to +20.1 ps at SS, -18.4 to +1.5 ps at FF | `make check-clock-insertion` |
| Pins on kept edges, revision A against B | none moved | (the reference) | PASS: 2,488 ports in 7 comparisons (engine, compressors and stream partition where each top places them), none moved (`doc/pin_positions.csv`) | `make check-pins` |
| Engine Liberty against flat timing, port by port and clock tree path arcs at SS and FF | 10 ps (hold uncertainty) | PASS: at most 8.2 ps (outputs), clock tree arcs +4.8 ps | PASS: at most 8.2 ps (outputs), clock tree arcs +4.6 ps | `make check-engine-lib`, runs/engine-views.rst |
| Partitions' hand-off Liberty against flat timing of each partition | 10 ps | PASS: compressor 2.3 ps, stream 3.0 ps | PASS: compressor 1.9 ps | `make check-partition-libs`, runs/engine-views.rst |
| Channels between partitions | at most 10 um | widest 9.72 um | the same placement | `make check-channels` |
| Scan shift and four-state reset on the final netlists | pass | pass at every level, 38 chains | pass at every level, 38 chains | `make check-scan-shift check-xprop` |
| Scan chains | about 1,000 flops at most | compressor 4 x 891, stream 5 x 842 and 1 x 843, top 5 x 931 and 1 x 85 | the same chains | `doc/integration.rst` |
| Cells (compressor, stream, top's own) | plan 20,100, 27,000, 21,500 (first estimates 22,000, 18,000, 9,000) | 20,086, 26,698, 21,464 at synthesis | the same netlists | `doc/plan.rst` (Sizes at RTL freeze), `make sizes` |
| Power at TT, workload | none stated | top 190.4 mW with its partitions | top 190.8 mW with its partitions, compressor 39.97 mW | `runs/signoff.csv` |

Open items of release 1.0:

- Revision B's `[frozen]` table lists only the four compressors, whose outlines move. The 233 hold buffers that revision B's top stage adds are no change to the kept clock tree, placement, pins or pin order (sign-off counts them as `cells_added`), and an `except` entry that matches no change fails, so they are listed in `runs/revb-top.rst` instead.
- Revision A's compressor abstract leaves a wire of a pin's own net that leaves the pin's track within 0.1 um of the pin open, where a top wire can short to it. Revision A's top passed LVS, so none does; revision B's and the engine's abstracts close such wires (`doc/integration.rst`, Abstracts). Revision A's views are kept as signed off.
- The partitions' flow views, which both tops were built and signed off with, are written with `set_drive 0`, which does not take back the SDC's BUFx4 driving cell: against flat timing of each partition alone they read the clock tree and the outputs 14 to 15 ps late at SS (6 to 7 ps at FF), and fail `make check-partition-libs`'s 10 ps bound. They are kept, since the tops read them; sign-off and flat timing time the partitions' own netlists and pass in both revisions. The partitions' hand-off views are written without the driving cell and pass within 3.0 ps (`runs/engine-views.rst`).
- The partitions' views carry no transition limit on their inputs and hold one value for each setup and hold arc, taken with an ideal input transition, and their fast views one (late) delay an output arc. The tops hold every partition input to 100 ps at SS and keep 20 ps of extra hold margin at the registers that capture compressor outputs, and flat timing judges every pin (`doc/integration.rst`).
- Revision A's top setup margin at sign-off is thin: +1.7 ps at SS on `scan_out[12]`, from `u_compressor_3`'s scan output to the port; flat timing reads +11.3 ps. In revision B the same port paths read +28.2 ps, since revision B's compressor drives `scan_out` faster.
- The boundary-register walk of revision B's top stage repeats the one in revision A's ECO script, which stays as it was signed off.
- Thread-count dependence of a rebuild is not known; each level keeps its pinned count in both revisions.
- Eleven mutant survivors in the sign-off summaries. None can be caught by a port test written from the specification: four are proved to change no output of their unit (`make check-mutant-proofs`), and seven stay listed with their arguments (`runs/function.rst`, Mutant survivors).
- The top's M9 supply straps run 9 nm past the die's north and south edges in both revisions (a global router warning); the engine's abstract clips its supply pins to the die.

## Release 1.0

Release 1.0 is commit 3c203b4. It holds the RTL frozen at commit b1e0d56 and both revisions of the engine, each signed off at every level with `signoff run --release` (SIGNOFF PASS at `dcmp_compressor`, `dcmp_stream`, `dcmp`, `dcmp_compressor_revb` and `dcmp_revb`, summaries in `runs/release/`), and what chip integration receives from `make handoff` and `make FLOW_VARIANT=revb handoff`: for the engine and each partition, the GDS, the netlist, an abstract LEF, Liberty views at SS, TT and FF written without a driving cell, sign-off's SPEF at each corner, the SDC of each mode and the scan chain list (`doc/integration.rst`, with `doc/pin_positions.csv`).

It was made in two steps on one clone and build (`runs/make-signoff.rst`, Release 1.0). `make signoff SIGNOFF_RECORD=--release` ran on a clean clone of commit 796767d with an empty build folder to its end, with exit status 0. The clone then moved to commit 3c203b4, whose changes after 796767d touch only the hand-off views' writer, their checks and documents: every stage of both revisions reported up to date, and only the engine's views, the partitions' hand-off views, `check-engine-lib`, `check-partition-libs` and the hand-off folders of both revisions ran again, all passing. The open items above stand in release 1.0.

## Release 1.1

Release 1.1 has no commit yet. It will hold the RTL with storage clock gating and the mended reset crossings and both revisions rebuilt from it, with the hold margins, chain order, SRAM clocks and die-bound layouts above, once a clean `make signoff` gives SIGNOFF PASS at all five configurations.

## Documents

- `doc/plan.rst`: the implementation plan (rates, levels, pipeline, budgets, floorplan, clocks, power, test).
- `doc/interface.rst`: ports, header and code formats, registers, resets and partition interfaces, fully enough to verify from.
- `doc/integration.rst`: what each level hands to the level above and to chip integration (views, outlines, supplies, clock insertion delays, scan chains).
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout:

    make ci

It runs the model's tests and checks that the testbench vectors regenerate unchanged, runs `signoff run --only lock,design,bench,coverage,mutants` at each level, takes the compressor through placement with a check for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, runs `signoff run --early` at every level of both revisions (revision B's compressor floorplanned for it from revision A's placement), and holds the placed compressor to the floorplan and scan targets (`scripts/check_floorplan.tcl`). It took 25 minutes on this machine for a clean clone of commit 57386ba with an empty HOME and the Debian Verilator first on PATH, 21 minutes for a clean clone of commit e77bc39 with an empty HOME, beside other runs, at most 12 threads at a time, 36 minutes for a clean clone of commit 9ce18bc (with revision B's early checks) with an empty HOME, beside a clean `make signoff` and other runs, 49 minutes for a clean clone of commit 3c203b4 with an empty HOME at `nice` 19 beside the release's `make signoff`, 45 and 42 minutes for clean clones of commits 8a3ea4f and cb926b4 (release 1.1 work) with an empty HOME at `nice` 19 beside the working build, and 27 minutes for a clean clone of commit 328c935 with an empty HOME and nothing else running (`ci: 5 passed, 0 failed` each time).

Other targets, for `dcmp_compressor`, `dcmp_stream` and `dcmp`: `make place-<level>`, `cts-<level>`, `grt-<level>`, `route-<level>` and `final-<level>` (GDS), `make eco-dcmp` for the top's ECO on its routed database (its final database and GDS), `make views-<level>` for a partition's abstract and timing views, `make image-<level>` and `image-final-<level>` for layout pictures, `make views-dcmp` for the engine's abstract and timing views, `make handoff-views-<partition>` for a partition's hand-off timing views, `make handoff` for every level's deliverables under `build/handoff/` (revision B's under `build/handoff/revb/`), `make pin-table` for the pin position table, and `make sizes` for the cell counts by unit. The top's stages need the partitions' views and build them first. Results go to `build/flow/<level>/`. A stage is redone when the content of its inputs changes. With `FLOW_VARIANT=revb` the same targets build revision B: the compressor from revision A's placed database (`make FLOW_VARIANT=revb views-dcmp_compressor`) and the top from revision A's routed top with a transition repair on its routed extraction (`make FLOW_VARIANT=revb revb-dcmp`), each building what it needs of revision A first. `make FLOW_VARIANT=revb bumps` writes revision B's feed points.

`make signoff` builds both revisions to GDS, runs `signoff run` in full on every level of both (`signoff/dcmp_compressor_revb.toml` and `signoff/dcmp_revb.toml` for revision B), and runs the project's own checks (`checks/`) for each revision, revision B's under `build/checks/revb/`: scan shift through every chain, a four-state reset simulation, flat timing and transitions across the levels, row utilization, SLVT share, channel widths, clock insertion delay and boundary skew, IR drop split, pin positions, the engine's and the partitions' hand-off Liberty against flat timing, the proofs that four mutant survivors change no output, that no shape of any level's GDS lies past its die (`check-outline`), and release 1.1's goals that sign-off does not measure: the engine's power outside its partitions and each level's hold-fixing cells (`check-recovery-goals`, from `scripts/recovery_figures.py`; `make recovery-figures` prints each level's power and hold-fixing cells by class). `make check-<name>-bad` shows each of those checks failing on a doctored input. Revision A's partitions and revision B's compressor are built side by side and the tops beside the partitions' sign-off runs, and revision B's top is built and signed off beside revision A's top-level sign-off run; `make signoff` then writes the hand-off folders of both revisions. On a clean checkout both revisions took 6 hours 0 minutes on this machine (revision A alone 3 hours 44 minutes, in an earlier run). Each level has its own pinned thread count (`FLOW_CORES_<level>`), the same in both revisions, so that a rebuild runs as that one did.

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5.046 (the Debian package's 5.032 writes coverage points that sign-off's coverage check cannot read, and `.ci/run` takes the first suitable one on PATH), Icarus Verilog, SymbiYosys with yosys-smtbmc and Yices for the mutant proofs, and Python 3 with pytest (`.ci/run` installs pytest when it is missing).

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
