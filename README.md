# Dumfries-CMP

Dumfries-CMP is a four-lane dictionary compression engine for the host write path of an enterprise SSD controller. It takes 4 KiB blocks on a 128-bit AXI4-Stream input at the full rate of a PCIe Gen5 x4 link (15.75 GB/s), deals them round-robin to four compressor lanes, and returns each block in arrival order as an 8-byte header (lengths, raw flag, framing-error flag, CRC-32C) and its payload: the compressed code stream, or the raw block when the code stream would exceed 4,032 bytes. Each lane searches a 64-entry move-to-front dictionary of 4-byte tuples once a cycle. The engine is built in ASAP7 at 1.0 GHz at the SS corner, in three levels: the top `dcmp`, the stream partition `dcmp_stream` and four copies of the compressor partition `dcmp_compressor`, with 16 `fakeram_256x128` macros.

![Placed engine: four compressors along the south edge, the stream partition at the centre of the north band](runs/images/dcmp_place.png)

## Status

This is the trial netlist stage of revision A: specification, reference model, RTL, testbench, constraints by mode, and every level taken through detailed placement on its own floorplan. Clock trees, routing, GDS, hand-off views, the full sign-off run and revision B are not done yet, so **nothing is signed off**. The figures below come from the runs recorded under `runs/` and from a clean-checkout run of `make ci` on commit 77a41e2, whose RTL is unchanged since b1e0d56.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input cycles a block, sustained | at most 260 | 256 | bench `+test=workload` |
| Lane cycles a block | at most 1,040 | 1,024 | bench `+test=workload` |
| Testbench, coverage, mutants | pass at every level | pass at every level | `runs/function.rst` |
| `clk` 1.0 GHz at SS, placed WNS (goal -50 ps at this stage) | 0 ps at sign-off | compressor +61.4 ps, stream +66.2 ps, top -8.8 ps (one scan port) | `runs/placement-a.rst`, `runs/placement-top.rst` |
| Compressor row utilization, revision A | 50% | 49.9% | `runs/placement-a.rst` |
| Stream partition row utilization | 54% | 52.8% | `runs/placement-a.rst` |
| SLVT share at each level | at most 35% | 0% after placement | `runs/placement-a.rst` |
| Cells (compressor, stream, top's own) | plan 22,000, 18,000, 9,000 | 20,089, 27,354, 21,469 at synthesis | `runs/trial-synthesis.rst` |
| Channels between partitions | at most 10 um | 5.076 um between compressors, 9.72 um above them | `runs/placement-top.rst` |
| Scan chains | about 1,000 flops at most | compressor 4 x 891, stream 6 x 845, top 5 x 930 and 1 x 85 | `runs/placement-a.rst` |
| Setup and hold at SS and FF with parasitics, IR drop, DRC, LVS | sign-off | not run | |

Open items, in the order we expect to take them:

- Clock trees, routing, antenna repair and GDS at every level, the partitions' hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) and a full `signoff run` in both modes.
- The project's own sign-off scripts (flat timing across the hierarchy, scan shift simulation, four-state reset simulation, insertion delay and clock-pin slew, IR split, pin positions).
- Mutant survivors listed in `runs/function.rst`.
- The stream partition and the top's own logic are larger than planned, mostly flop storage with load muxes (see `runs/trial-synthesis.rst`), and the top's own logic is over the 18,000 of the locked `cells` figure while within the size check's 1.5 times.
- The top's one failing endpoint at placement (a lane's scan output to the top's `scan_out` pin, -8.8 ps) and hold at FF before the clock tree (-5.8 ps).
- Revision B and the pin comparison between revisions.

## Documents

- `doc/plan.rst`: the implementation plan (rates, levels, pipeline, budgets, floorplan, clocks, power, test).
- `doc/interface.rst`: ports, header and code formats, registers, resets and partition interfaces, fully enough to verify from.
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs from `.ci/run` on a clean checkout:

    make ci

It runs the model's tests and checks that the testbench vectors regenerate unchanged, runs `signoff run --only lock,design,bench,coverage,mutants` at each level, takes the compressor through placement with a check for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, runs `signoff run --early` at every level, and holds the placed compressor to the floorplan and scan targets (`scripts/check_floorplan.tcl`). It took 28 minutes on this machine, at most 12 threads at a time.

Other targets: `make place-<level>` for `dcmp_compressor`, `dcmp_stream` and `dcmp` (the top needs the partitions' views, which `make views-<level>` writes), and `make image-<level>` for a layout picture. Results go to `build/flow/<level>/`. A stage is redone when the content of its inputs changes.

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
