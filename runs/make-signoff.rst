Rebuild from a clean checkout
=============================

We ran ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 9c0cc98 with an empty build folder. It built every level from RTL to GDS, wrote the partitions' views, ran the ECO on the routed top, ran ``signoff run`` in full at every level in modes ``func`` and ``shift``, and then ran the project's checks. Nothing was carried over from earlier builds.

Before this run, the signed-off databases had been put together from stage targets run at different times, partly in a second checkout and at thread counts from four to twelve. Commit 9c0cc98 pinned a thread count for each level in the Makefile (compressor 5, stream 9, top 11) and ran the partitions side by side, then the top beside the partitions' sign-off runs.

Result
------

Every level reproduced its earlier build exactly. The final netlist and DEF of each level, the ECO's netlist and DEF at the top, and the partitions' views at every corner and abstracts are byte for byte those of the builds that were signed off before (commits 120802a, 25e697a and b2287e0). The SPEF files differ only in their date line, and the GDS files in their header's time stamp. The ECO made the same repairs as before (192 input buffers, 128 slew buffers on 113 nets, 48 cells resized, 357 hold buffers), and routed them in 22 minutes on 11 threads to no violations.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold at sign-off
     - Power at TT
     - Sign-off run
   * - ``dcmp_compressor``
     - SIGNOFF PASS, 28 checks
     - +15.0 ps, +6.7 ps
     - 39.9 mW
     - 27 minutes, 3 jobs
   * - ``dcmp_stream``
     - SIGNOFF PASS, 26 checks
     - +42.8 ps, +12.2 ps
     - 15.4 mW
     - 20 minutes, 4 jobs
   * - ``dcmp``
     - SIGNOFF PASS, 29 checks
     - +1.7 ps, +10.2 ps
     - 190.4 mW with its partitions
     - 37 minutes, 14 jobs

The figures that ``--record`` wrote match ``runs/signoff.csv`` line for line, so the file did not change. The summaries in ``runs/signoff/`` are those of this run. The compressor's summary now lists three mutant survivors, where the earlier summary listed none. The three are discussed in ``runs/function.rst`` (Mutant survivors).

Time
----

Times count from the start of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Finished after
   * - compressor to GDS and views (5 threads, detailed routing 37 minutes)
     - 56 minutes
   * - stream partition to GDS and views (9 threads, detailed routing 44 minutes)
     - 66 minutes
   * - partitions' sign-off runs, beside the top's build
     - 87 minutes
   * - top to GDS (11 threads, detailed routing 31 minutes)
     - 2 hours 3 minutes
   * - top's ECO, final report and GDS
     - 2 hours 34 minutes
   * - top's sign-off run
     - 3 hours 11 minutes
   * - project checks
     - 3 hours 44 minutes

The project checks
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``
     - PASS: setup +11.3 ps, hold +6.5 ps, compressor boundaries at least 19.1 ps, no pin over its transition limit (10.4 ps to spare)
   * - ``check-scan-shift``
     - PASS: 38 chains, no mismatch, unknown bit or wrong length
   * - ``check-xprop``
     - PASS at every level
   * - ``check-utilization``
     - PASS: compressor 49.9% placed and 56.0% routed, stream 52.2% and 58.6%
   * - ``check-slvt``
     - PASS: compressor 0.1%, stream 0.1%, top 0.3%
   * - ``check-channels``
     - PASS: widest 9.72 um
   * - ``check-clock-insertion``
     - PASS: boundary skew at most 23.7 ps
   * - ``check-ir-split``
     - PASS: worst total 2.774%
   * - ``check-pins``
     - FAIL: no revision B database

Flat timing read each level's sign-off extraction from this run, since the checks now run in a make of their own after the top's sign-off run.

``check-pins`` fails, so ``make signoff`` ends with exit status 2. The check compares the pins of every kept edge with revision B's compressor, and no revision B database exists yet. Named with the trial placement of revision A's netlist in revision B's outline, it passed before (``runs/revb-trial.rst``).

What was not run
----------------

The run used one thread count for each level. The earlier builds that it matched had run some stages at other counts, from four to twelve, but the count of each stage was not recorded. We did not rebuild at other counts on purpose, so it is not known whether every stage repeats at any count.
