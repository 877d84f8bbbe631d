Rebuild from a clean checkout
=============================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit 9c0cc98 with an empty build folder. It built every level from RTL to GDS, wrote the partitions' views, ran the ECO on the routed top, ran ``signoff run`` in full at every level in modes ``func`` and ``shift``, and then ran the project's checks. Nothing was carried over from earlier builds.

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

The run used one thread count for each level. The earlier builds that it matched had run some stages at other counts, from four to twelve, but the count of each stage was not recorded. No rebuild at other counts was made, so it is not known whether every stage repeats at any count.

Both revisions, commit 8a4d34c
------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran again on a fresh clone of commit 8a4d34c with an empty build folder, now over both revisions. It started at 22:06 UTC beside other runs of this checkout's build (revision B's top stage and sign-off, the CI rehearsal and the hand-off work), so its times are longer than the first run's.

After revision A's ECO, the make's top-level recipe was stopped and its last phases were started by hand in the same clone, side by side instead of one after another, to save time: ``make signoff-dcmp`` then ``make project-checks-base``, beside ``make revb-dcmp-build`` then ``make signoff-dcmp_revb`` with revision B's project checks (``check-ir-split`` after the sign-off run, and the flat timing check with the top from the flow's extraction, ``FLAT_SOURCE_dcmp=flow``). Before these phases the clone was moved to commit e3a01f9, whose later commits change no stage's inputs: every stage of both revisions reported up to date, and the checks of that commit (the engine's Liberty and the mutant proofs) ran too.

Every level of both revisions reproduced this checkout's build exactly: the final netlist, DEF and database of each level, revision A's ECO'd top and revision B's top included, are byte for byte those that were signed off, the partitions' abstracts too, the GDS files differ only in their date fields and the SPEF files in their date line.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in the clean run
     - Setup, hold
     - Power at TT
   * - ``dcmp_compressor``
     - SIGNOFF PASS, 27 checks (``lock`` not applicable outside this checkout)
     - +15.0 ps, +6.7 ps
     - 39.9 mW
   * - ``dcmp_stream``
     - SIGNOFF PASS, 26 checks
     - +42.8 ps, +12.2 ps
     - 15.4 mW
   * - ``dcmp_compressor_revb``
     - SIGNOFF PASS, 28 checks
     - +10.8 ps, +7.1 ps
     - 40.0 mW
   * - ``dcmp``
     - SIGNOFF PASS, 28 checks
     - +1.7 ps, +10.2 ps
     - 190.4 mW
   * - ``dcmp_revb``
     - not finished: 26 checks passed (``slack``, ``lvs``, ``ir``, ``frozen``, ``routing``, ``mutants`` and the rest), ``drc``, ``levels`` and ``goals`` still running when the run was stopped
     - the database is byte for byte the one signed off in ``runs/revb-top.rst`` (SIGNOFF PASS, +28.2 ps, +12.6 ps)
     - 190.8 mW

The figures that ``--record`` wrote match ``runs/signoff.csv``, which did not change.

.. list-table::
   :header-rows: 1

   * - Phase
     - Finished after
   * - revision A's compressor to GDS and views (5 threads, detailed routing 63 minutes)
     - 1 hour 29 minutes
   * - revision B's compressor to GDS and views (5 threads, detailed routing 82 minutes)
     - 1 hour 56 minutes
   * - stream partition to GDS and views (9 threads, detailed routing 92 minutes)
     - 2 hours 7 minutes
   * - the partitions' sign-off runs
     - 2 hours 33 minutes
   * - revision A's top to GDS (11 threads, detailed routing 37 minutes)
     - 3 hours 19 minutes
   * - revision A's ECO, final report and GDS
     - 4 hours 2 minutes
   * - revision B's top stage, final report and GDS
     - 4 hours 46 minutes
   * - revision A's top sign-off run
     - 4 hours 55 minutes
   * - revision B's top sign-off run, ``drc`` not finished
     - (stopped at 5 hours 30 minutes)

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``check-utilization``, ``check-slvt``, ``check-channels``
     - PASS (compressor 49.9% placed, 56.0% routed)
     - PASS (compressor 55.5% placed, 62.0% routed)
   * - ``check-clock-insertion``
     - PASS, worst boundary skew 23.7 ps
     - PASS, worst boundary skew 20.1 ps
   * - ``check-pins``
     - PASS, 2,488 ports unchanged
     - PASS, 2,488 ports unchanged
   * - ``check-flat-timing``
     - PASS: setup +11.3 ps, hold +6.5 ps, boundaries at least 19.1 ps
     - PASS: setup +23.5 ps, hold +7.0 ps, boundaries at least 19.0 ps
   * - ``check-ir-split``
     - PASS, worst total 2.774%
     - not run (it reads the top's sign-off run)
   * - ``check-scan-shift``
     - still running when the run was stopped
     - PASS, 38 chains
   * - ``check-xprop``, ``check-engine-lib``, ``check-mutant-proofs``
     - not reached
     - not reached

The run was stopped before revision B's top sign-off run and the last project checks finished, so this run is not the full ``make signoff`` that the release needs. What it shows is that a clean checkout rebuilds both revisions to exactly the databases that were signed off, and that every check it reached passed. The checks it did not reach passed on this checkout's build of the same databases: revision B's project checks after its fourth round (every one, ``check-engine-lib`` within 8.2 ps), revision B's top sign-off (``runs/revb-top.rst``), and ``make check-mutant-proofs`` (318 s, every proof passed, and ``check-mutant-proofs-bad`` failed as it must).

Release 1.0: both revisions, commit 796767d
-------------------------------------------

``make signoff SIGNOFF_RECORD=--release`` ran on a fresh clone of commit 796767d beside this checkout, so that sign-off's ``lock`` check compared the locked files, with its build folder a link to an empty cache folder. It started at 04:15:56 UTC and ran to its end without a stop or a hand-started phase. Commit 796767d changed only the order of ``make signoff``'s phases against commit 8a4d34c: revision B's top line no longer waits for revision A's top-level sign-off run, the checks that need only their own revision's databases run beside the top-level sign-off runs, and the runs off that line run at ``nice`` 10. The thread counts were the pinned ones: 5 for each compressor, 9 for the stream partition, 11 for the top; sign-off ran 3 jobs on a compressor, 4 on the stream partition and 14 on a top. Other runs shared the machine for part of the time: the engine and partition view work of commits 59eec1e and 3c203b4 on this checkout's build (at ``nice`` 15, 04:40 to 06:30) and two CI rehearsals (at ``nice`` 19, 04:38 to 06:03 and 06:29 to 07:19).

Every level of both revisions reproduced this checkout's build exactly: the final netlist, DEF and database of each partition of both revisions, their abstracts and their flow views, revision A's ECO'd top and revision B's top are byte for byte those that were signed off.

.. list-table::
   :header-rows: 1

   * - Phase
     - Finished after
   * - revision A's compressor placed
     - 10 minutes
   * - revision A's compressor to GDS and views (detailed routing 47 minutes)
     - 1 hour 14 minutes
   * - stream partition to GDS and views (detailed routing 58 minutes)
     - 1 hour 40 minutes
   * - revision A's compressor sign-off run
     - 1 hour 55 minutes
   * - revision B's compressor to GDS and views (``nice`` 10, detailed routing 79 minutes)
     - 2 hours 1 minute
   * - stream partition sign-off run
     - 2 hours 10 minutes
   * - revision B's compressor sign-off run
     - 2 hours 47 minutes
   * - revision A's top to GDS (detailed routing 38 minutes)
     - 2 hours 52 minutes
   * - revision A's ECO, final report and GDS
     - 3 hours 34 minutes
   * - revision B's top stage, final report and GDS
     - 4 hours 12 minutes
   * - revision A's top sign-off run (``nice`` 10, ``drc`` 73 minutes)
     - 4 hours 47 minutes
   * - revision B's top sign-off run (``drc`` 50 minutes)
     - 5 hours 11 minutes
   * - revision A's checks that read the extraction, and the pin comparison
     - 5 hours 34 minutes
   * - revision B's checks that read the extraction, and the pin comparison
     - 6 hours 0 minutes
   * - hand-off folders of both revisions, end of the run (exit status 0)
     - 6 hours 0 minutes

Each sign-off run gave SIGNOFF PASS with ``--release``, with the figures of ``runs/signoff.csv`` (its ``record`` check passed at every level). The summaries are in ``runs/release/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Power at TT
   * - ``dcmp_compressor``
     - SIGNOFF PASS, 29 checks
     - +15.0 ps, +6.7 ps
     - 39.9 mW
   * - ``dcmp_stream``
     - SIGNOFF PASS, 28 checks
     - +42.8 ps, +12.2 ps
     - 15.4 mW
   * - ``dcmp``
     - SIGNOFF PASS, 30 checks (``drc`` 73 minutes at ``nice`` 10 beside revision B's top)
     - +1.7 ps, +10.2 ps
     - 190.4 mW
   * - ``dcmp_compressor_revb``
     - SIGNOFF PASS, 30 checks
     - +10.8 ps, +7.1 ps
     - 40.0 mW
   * - ``dcmp_revb``
     - SIGNOFF PASS, 31 checks
     - +28.2 ps, +12.6 ps
     - 190.8 mW

Every project check passed in both revisions. Each revision's flat timing and IR split read that revision's sign-off extraction of this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``check-utilization``, ``check-slvt``, ``check-channels``
     - PASS (compressor 49.9% placed, 56.0% routed; widest channel 9.72 um)
     - PASS (compressor 55.5% placed, 62.0% routed; widest channel 9.72 um)
   * - ``check-clock-insertion``
     - PASS, worst boundary skew 23.7 ps
     - PASS, worst boundary skew 20.1 ps
   * - ``check-scan-shift``, ``check-xprop``
     - PASS, 38 chains; every level's reset flops at their values
     - PASS, 38 chains; the same
   * - ``check-mutant-proofs``
     - PASS
     - PASS
   * - ``check-flat-timing``
     - PASS: setup +11.3 ps, hold +6.5 ps, boundaries at least 19.1 ps
     - PASS: setup +23.5 ps, hold +7.0 ps, boundaries at least 19.0 ps
   * - ``check-engine-lib``
     - PASS, at most 8.2 ps (port arcs only at commit 796767d)
     - PASS, at most 8.2 ps (the same)
   * - ``check-ir-split``
     - PASS, worst total 2.774%
     - PASS, worst total 2.530%
   * - ``check-pins``
     - PASS, 2,488 ports unchanged in 7 comparisons
     - PASS, the same comparison

Release step at commit 3c203b4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the run went on, two faults in the hand-off views were found and fixed on this checkout's build (``runs/engine-views.rst``): the engine's clock tree path arcs (commit 59eec1e) and the partitions' Liberty views, which carried the SDC's driving cell (commit 3c203b4). Neither commit changes a stage's inputs or a sign-off configuration. After the run ended, the same clone was moved to commit 3c203b4 and only the hand-off views, their checks and the hand-off folders were made again (``make handoff-views-<partition>``, ``make views-dcmp``, ``make check-engine-lib``, ``make check-partition-libs`` and ``make handoff``, in a make of each revision).

The step ran from 10:16 to 10:33 UTC. Every stage of both revisions reported up to date (synthesis to the final GDS of every level, revision A's ECO, revision B's top stage and the partitions' flow views), and every make in it ended with status 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``check-engine-lib``, now with the clock tree path arcs
     - PASS, at most 8.2 ps; clock tree arcs +4.8 ps at SS, +2.8 ps at FF
     - PASS, at most 8.2 ps; clock tree arcs +4.6 ps at SS, +2.6 ps at FF
   * - ``check-partition-libs`` on the hand-off views
     - PASS: compressor 2.3 ps, stream partition 3.0 ps
     - PASS: compressor 1.9 ps, stream partition 3.0 ps

The hand-off folders (``build/handoff/`` and ``build/handoff/revb/``) were written again from this build. Their Liberty views and the engine's abstract are byte for byte those that this checkout's build wrote at the same commit.

Release 1.1: first clean run, commit f2c3b9f
--------------------------------------------

``make signoff SIGNOFF_RECORD=--release`` ran on a fresh clone of commit f2c3b9f with an empty build folder, from 21:02:50 UTC on 2026-12-27. The clone stood beside a link to the locked files, so that sign-off's ``lock`` check compared them (PASS, 3 of 3, at every level that reached it). The thread counts were the pinned ones. A CI rehearsal of commit bd0c4a0 ran beside it at ``nice`` 19 from 21:03 to 21:56 (``ci: 5 passed, 0 failed``), and short OpenROAD sessions of 2 threads read the top's final database (scan links, hold-fixing cells) after 23:45.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with ``--release``
     - Setup, hold
     - Power at TT
     - Sign-off run ended
   * - ``dcmp_compressor``
     - SIGNOFF PASS, 29 checks
     - +21.1 ps, +11.1 ps
     - 39.80 mW
     - 22:24
   * - ``dcmp_stream``
     - SIGNOFF PASS, 28 checks
     - +31.8 ps, +2.0 ps
     - 7.96 mW
     - 22:37
   * - ``dcmp_compressor_revb``
     - SIGNOFF PASS, 30 checks
     - +17.1 ps, +10.2 ps
     - 39.84 mW
     - 22:52
   * - ``dcmp``
     - SIGNOFF FAIL: 28 checks passed, ``clocks`` and ``record`` failed
     - +19.1 ps, +1.1 ps
     - 178.46 mW with its partitions
     - 00:19
   * - ``dcmp_revb``
     - not run: revision B's top stage stopped (below)
     -
     -
     -

The partitions' figures equal those of the working build (``runs/recovery-trials.rst``), which ``runs/signoff.csv`` holds, so their ``record`` checks passed. The top's ``clocks`` check failed only on a pending row under which nothing failed any more: the clock slew at the three registers that the working build's tree had left 47 um from their leaf is within its limit, since those registers join the nearest leaf (commit 43d6c4c). ``record`` failed on the figures that release 1.1 moves (cell area 3,235.6 against 3,791.2 um2, power 178.46 against 190.44 mW, synthesized cells 16,459 against 21,464), which ``runs/signoff.csv`` still held from release 1.0. The top's worst hold at sign-off, +1.1 ps at FF in both modes, is ``u_input_stage/capture_data[35]`` into the entry of the input stage's buffer behind its storage gate (functional margin 4 ps); setup +19.1 ps.

The top's tree stage took each chain leaf by leaf (links between leaves 2,519 to 521) and repaired 603 functional endpoints with 742 buffers and 438 scan links with 306; global route added 56 and 130. The ECO read -8.2 ps of hold and 163 slew misses on the extraction, put 84 hold buffers on functional paths and 768 on 971 scan links, and ended at +5.8 ps setup and +9.0 ps hold in its session. The final database holds 2,930 hold-fixing cells against the goal's 2,820. Of its 4,724 scan links between registers, 4,203 run inside one leaf and 521 between leaves; 490 of the first (972 buffers) and 96 of the second (162 buffers) carry hold buffers. At the tree none of the links inside a leaf needed one, so the routed leaf wires and the ECO's extraction decide them.

Revision B's top stage stopped in its detailed route (``DRT-1231``: ``u_spine_collect/lane_data_q[0][35]$_DFF_P_/SE`` has no access point), 60% through the first iteration of an incremental route of the changed nets, on a pin of a net that the stage had not touched. Commit 0ab44ce routes every signal net again on its global route, as revision A's ECO does. Revision B's project checks then failed for want of its top, and the make's later calls to the stage would have stopped the same way, so the make was stopped at 00:30 (3 hours 27 minutes), after revision A's sign-off runs and project checks had started; revision A's late checks ran on to their end.

``runs/images/dcmp_1_1_final.png`` is revision A's top of this build after its ECO (``make image-final-dcmp``, reduced to 256 colours).

Project checks of revision A:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift``
     - PASS: 38 chains, no mismatch, unknown bit or wrong length
   * - ``check-xprop``
     - PASS at every level
   * - ``check-outline``
     - PASS at every level of revision A
   * - ``check-slvt``
     - PASS: compressor 0.1%, stream 0.5%, top 0.5%
   * - ``check-channels``
     - PASS: widest 9.72 um
   * - ``check-ir-split``
     - PASS: worst total 2.664%
   * - ``check-utilization``
     - FAIL: stream partition 43.3% placed, 47.9% final, against 54% (compressor 50.0% and 53.9%)
   * - ``check-clock-insertion``
     - FAIL: ``u_compressor_0``'s registers +38.4 ps after the top's at FF (bound 30 ps) and +28.3 ps at SS; the other partitions +12.3 to +19.4 ps at FF and +13.2 to +23.2 ps at SS. The compressor's own tree matches its interface figures (+3.2 and +1.0 ps), and the stream partition's exactly
   * - ``check-flat-timing``
     - FAIL: hold into ``u_compressor_0`` 10.1 ps at FF, under the plan's 15 ps at a compressor boundary; setup +28.0 ps, hold +1.1 ps overall
   * - ``check-mutant-proofs``
     - PASS: every proof
   * - ``check-partition-libs``
     - PASS: hand-off views within 2.7 ps (compressor) and 3.6 ps (stream partition) of flat timing
   * - ``check-engine-lib``
     - FAIL: 35 output arcs (``m_axis_tdata``, ``s_axis_tready``) 10.2 to 13.9 ps earlier in the engine's views than in flat timing, nearly all at FF; clock tree arcs within 5.0 ps
   * - ``check-recovery-goals``
     - FAIL: top 2,930 hold-fixing cells against 2,820; compressor 1,378 and stream partition 1,555 within their bounds; 11.293 mW outside the partitions (goal 11.5)
   * - ``check-pins``
     - FAIL: revision B's top missing (PASS once it was built, below)

Both failures come from ``u_compressor_0``'s clock pin. The ECO's session set its two delay buffers to SLVT to bring the compressor from +27.3 to +16.9 ps against the top at SS, which left it at +30.4 ps at FF, since the ECO judges the skew at the slow corner alone; routing every net again then moved it by about 10 ps more at both corners, as it did in release 1.0 (``doc/integration.rst``, Clocks).

Revision B's top, commit 0ab44ce
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone was moved to commit 0ab44ce at 00:30, where every stage but revision B's top stage reported up to date, and ``make FLOW_VARIANT=revb revb-dcmp`` ran that stage again (00:30 to 01:17, 11 threads): the hold repair of its session put 2 buffers on functional paths and 47 on scan links (12 ps), 400 cells were added or resized, and every signal net (21,732) was routed again on its global route, to no violation in 35 minutes 44 seconds. Beside it, revision A's top sign-off ran again with ``--record`` into a folder of its own (5 jobs), since the make's run had failed only on the stale pending row and the record.

Revision B's project checks on the clone's build (``make FLOW_VARIANT=revb`` with the checks named, beside revision B's sign-off run): ``check-outline`` PASS (no shape past any level's die), ``check-pins`` PASS (2,488 ports on kept edges unchanged in 7 comparisons of both revisions' final databases), ``check-slvt`` PASS (0.1%, 0.5%, 0.5%), ``check-channels`` PASS (9.72 um), ``check-xprop`` PASS, ``check-clock-insertion`` PASS (worst boundary skew 19.9 ps at the stream partition, FF; ``u_compressor_0`` +0.4 ps at SS and +14.9 ps at FF), ``check-utilization`` FAIL on the stream partition only (revision B's compressor 55.7% placed, 60.0% final).

Revision B's top keeps revision A's clock tree cells and places, and only its wires were routed again, yet ``u_compressor_0``'s clock pin arrives 26.6 ps earlier at SS and 24.5 ps earlier at FF than in revision A's top (285.2 against 311.8 ps, 190.8 against 215.3 ps). The route of that clock net decides the boundary skew that revision A's check failed on; the ECO measures the skew before it routes every net again.

``make signoff-dcmp_revb SIGNOFF_RECORD=--record`` then ran on that top (01:17 to 01:48, 14 jobs): SIGNOFF PASS, 30 checks (``frozen``, ``drc``, ``lvs``, ``ir``, ``levels`` and ``goals`` among them; ``record`` not applicable to a run that records), setup +43.8 ps, hold +5.6 ps, engine 178.71 mW (own cells 11.39 mW against the partitions' runs), 16,459 cells at synthesis. Its final database holds 3,330 hold-fixing cells against the goal's 2,937 (counted by name as ``make recovery-figures`` counts them; 1.0: 5,874). The summaries of this run's sign-off runs are in ``runs/signoff/``.

After that run, ``make FLOW_VARIANT=revb check-recovery-goals check-ir-split check-flat-timing``: ``check-recovery-goals`` FAIL on the top (3,330 against 2,937; compressor 1,335 and stream partition 1,555 pass; 11.398 mW outside the partitions, goal 11.5), ``check-ir-split`` PASS (worst total 2.319%), ``check-flat-timing`` FAIL on one boundary path: hold out of ``u_compressor_1`` 14.66 ps at FF against the plan's 15 ps (setup +33.7 ps, hold +4.1 ps overall, compressor paths at least 14.7 ps). ``check-scan-shift`` PASS on revision B (38 chains, no mismatch, unknown bit or wrong length). ``make FLOW_VARIANT=revb check-engine-lib``: FAIL, 47 output arcs (41 ``m_axis_tdata``, 3 ``m_axis_tkeep``, 2 ``s_axis_tready`` at FF, 1 ``m_axis_tdata`` at SS) up to 13.8 ps earlier in the views than in flat timing; clock tree arcs within 5.9 ps. ``make FLOW_VARIANT=revb check-partition-libs``: PASS (revision B's compressor within 2.2 ps, stream partition 3.6 ps).

Revision A's top sign-off ran again on the same database from commit 0ab44ce with ``--record`` (00:30 to 02:00, 5 jobs, into a folder of its own): SIGNOFF PASS, 29 checks, with the figures of the make's run (+19.1 ps, +1.1 ps, 178.46 mW). ``runs/signoff.csv`` now holds the figures of both tops of this build; its summary is ``runs/signoff/dcmp.txt``.
Reset crossings and scan enable: clean build of commit d3b6238
---------------------------------------------------------------

This build lays out the RTL of commit 34af3eb (the pclk registers and the ``clk`` side's crossing flops take their synchronizer's output, ``runs/function.rst``) and the constraints of commit b951a26 (``scan_en`` timed in shift mode, the flow's exceptions for it, the SRAM's checks derated) in both revisions, with the hand-off constraints of commit d3b6238. It ran on a fresh clone with an empty build folder, beside a link to the locked files so that sign-off's ``lock`` check compared them, at the pinned thread counts.

The clone was made at commit 998dd34 at 19:11 UTC on 2026-12-28, and the partitions of both revisions were built from it (``make place-dcmp_compressor``, then ``make final-<partition> views-<partition>`` for each of revision A's partitions and ``make FLOW_VARIANT=revb views-dcmp_compressor``). The later commits change no partition's stage input: the compressor's RTL and flow constraints, the stream partition's and the flow scripts are those of commit 998dd34. The clone was moved to commit d3b6238 at 20:37, while the stream partition and revision B's compressor were still routing, and every later make reported each partition stage up to date. From 21:08 the phases of ``make signoff SIGNOFF_RECORD=--record`` ran as its recipe runs them, except that revision A's top and the partitions' sign-off runs started as soon as revision A's partitions were built, without waiting for revision B's compressor (``signoff-dcmp_compressor_revb`` followed it at 21:17). The make's recipe itself was not run, so this is not one ``make signoff`` of one commit, and the release needs that run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with ``--record``
     - Setup, hold
     - Power at TT (estimate)
     - Sign-off run ended (UTC)
   * - ``dcmp_compressor``
     - SIGNOFF PASS, 28 checks
     - +21.1 ps, +11.1 ps
     - 39.80 mW
     - 22:00
   * - ``dcmp_stream``
     - SIGNOFF PASS, 27 checks
     - +31.8 ps, +2.0 ps
     - 7.96 mW
     - 21:46
   * - ``dcmp_compressor_revb``
     - SIGNOFF PASS, 29 checks
     - +17.1 ps, +10.2 ps
     - 39.84 mW
     - 22:07
   * - ``dcmp``
     - SIGNOFF FAIL: 28 checks passed, ``exceptions`` failed
     - +27.6 ps, +2.2 ps
     - 178.61 mW with its partitions
     - 01:42
   * - ``dcmp_revb``
     - SIGNOFF FAIL: 28 checks passed, ``electrical`` and ``exceptions`` failed
     - +33.1 ps, +1.1 ps
     - 178.87 mW with its partitions
     - 01:42

The partitions came out with exactly the figures of release 1.1's earlier clean builds, so the SRAM check derate changed no repair in the compressor. With the derate, the worst hold at an SRAM input of revision A's compressor is +51.5 ps at FF (``u_oq1/u_macro/wd_in[53]``, 55 ps hold time), read in an OpenROAD session on sign-off's FF extraction. Both partitions pass in shift mode with ``scan_en`` timed (compressor setup +2,273.7 ps at SS, stream partition +2,357.4 ps).

Both tops fail ``exceptions`` on the same item::

    fail paths: 2 of 17 exceptions match no path in any mode: set_max_delay at constraints/dcmp_shift.sdc:102, set_max_delay at constraints/dcmp_shift.sdc:104

Those are the bounds of ``scan_en`` counted from the other shift clock. In an OpenROAD session on revision A's routed top at SS with the shift SDC, the path from ``scan_en`` (clk) to ``u_apb_regs/read_value[31]`` is required at 9,931.9 ps by ``max_delay`` 10,000 with them, slack +4,575.0 ps, and at 931.9 ps by the crossing bound without them, slack -4,425.0 ps. They match real paths, so the item is listed as a fault of the sign-off command, and ``make check-scan-en-bounds`` stands in: it requires each of the two pairs to have paths whose worst is required by the 10 ns bound and met (revision A: 86 endpoints from clk to pclk, slack +4,574.8 ps, and 4,666 from pclk to clk, +5,048.9 ps; PASS), and ``make check-scan-en-bounds-bad`` fails on the SDC without the two lines (4 misses, -4,425.2 and -3,951.1 ps). It was run from the checkout on this build's databases; revision B's top was not run through it.

Revision B's top also fails ``electrical``: one pin at 332 ps against the 320 ps slew limit at SS, ``g_spine_deal[3].u_spine_deal/_696_/A2``, in both modes. Revision B's top stage repairs hold and routes again but repairs no slew, and no ECO was run on it in this session. Both are listed in ``signoff/pending``.

The top's ECO session read its own setup at -59.3 ps after buffering the partitions' inputs and the engine's outputs and repairing slew, and at -81.8 ps after repair (with 70 ps of extra setup uncertainty at the partitions' clock pins). On the base run's final database with the flow SDC the worst setup was +31.7 ps (``scan_out[13]``), so the ECO's edits made the flow-only path go negative; which path it is was not traced. Sign-off reads +27.6 ps of setup on the ECO'd top. Only 2 nets kept their wires as near-critical (89 in the release run of commit fcd4b03).

Project checks of revision A that had ended when the session's time ran out: ``check-utilization`` FAIL (stream partition 43.3% placed against 54%, listed), ``check-slvt`` PASS (0.1%, 0.5%, 0.5%), ``check-channels`` PASS (9.72 um), ``check-clock-insertion`` PASS (worst boundary skew 23.9 ps), ``check-scan-shift`` PASS (38 chains), ``check-xprop`` PASS, ``check-mutant-proofs`` PASS, ``check-outline`` PASS. The late checks of revision A (flat timing, engine and partition Liberty, IR split, pins, recovery goals) were running and were cut off. Revision B's project checks, both revisions' late checks and ``make handoff`` (with the new hand-off SDC writer) did not run. The hand-off SDC writer was run by hand on revision A's compressor only (``doc/integration.rst``).

A CI rehearsal of commit d3b6238 on a clean clone with an empty HOME at ``nice`` 19 beside this build gave ``ci: 5 passed, 0 failed`` (21:20 to 21:45).

Revision B's transition repair: commit 59d60ed on the clone of commit d3b6238
-----------------------------------------------------------------------------

The clone of the section above moved on from 04:58 UTC on 2026-12-29. Revision A's late checks and ``make handoff`` ran at commit 3f20f6d, whose changes after d3b6238 touch no stage input (the clone moved to commit 3c737f9, which changes revision B's stage only, while ``make handoff`` ran). Revision B's top stage was then split: ``revb_top.tcl`` writes ``6_1_revb.odb``, and ``revb_extract.tcl`` and ``revb_eco.tcl`` follow it (``runs/revb-top.rst``, Transition repair). At each later commit ``make FLOW_VARIANT=revb revb-dcmp`` reported ``revb_top.tcl``'s stage up to date (its content hash equal to the stamp of the d3b6238 build; ``6_1_revb.odb`` is a copy of that build's ``6_1_fill.odb``, the file that the stage now writes under the new name) and ran the repair and the final steps.

Revision A, late checks (``make FLOW_VARIANT=base project-checks-late``, exit status 0): ``check-ir-split`` PASS (worst total 2.664% against 3%), ``check-pins`` PASS (2,488 ports on kept edges unchanged in 7 comparisons, against revision B's top of the d3b6238 build, whose pins the repair does not move), ``check-flat-timing`` PASS (setup +39.1 ps, hold +4.0 ps, compressor paths at least 18.8 ps), ``check-engine-lib`` PASS (4.5 ps against 10 ps), ``check-partition-libs`` PASS (compressor 2.7 ps, stream partition 3.6 ps), ``check-recovery-goals`` PASS.

Revision A, ``make handoff`` (exit status 0): every level's folder under ``build/handoff/``, with the constraints of both modes written by ``flow/scripts/write_handoff_sdc.tcl``. Each written SDC holds no ``source`` line, no helper call and no Tcl global, and carries ``-reference_pin`` on every port budget (the top's functional SDC 832 of them). In two OpenROAD sessions on revision A's routed top with sign-off's SS extraction, one reading ``constraints/dcmp_func.sdc`` with sign-off's SDC helper and ``clock_tree_built`` set and one reading the written ``dcmp_func.sdc`` with ``read_sdc`` alone, the worst setup and hold slack of each of the 768 port and direction pairs agree within 0.3 ps, and the worst setup slack is +27.6 ps in both, as at sign-off.

Revision A's ``exceptions`` check run again with signoff 1.6d (``signoff run signoff/dcmp.toml --only exceptions`` into a folder of its own): the same finding, 2 of 17 exceptions match no path (``dcmp_shift.sdc`` lines 102 and 104), now shown against its pending row.

The repair at commit 78bca21 (07:15 to 08:36) left a database without wire patches; its sign-off run was stopped after ``routing`` and ``lvs`` had failed on them (``runs/revb-top.rst``). The repair at commit 6444cec stopped on DRT-1231 in 6 minutes. The repair at commit 59d60ed ran from 09:12 to 10:25 (73 minutes): on the routed extraction with the flow SDC, setup +10.5 ps, hold +7.2 ps and 1 slew violation at the start; five nets over 288 ps repaired with 5 buffers and no resized cell; the router ended with 0 violations after seven iterations (26,694, 1,090, 740, 36, 7, 7 and 0). The session time ran out before anything else ran on it.

Revision B's top at commit 59d60ed, the runs of 14:43 to 16:08 UTC on 2026-12-29 (a new session; the clone and build were still in place), in the order of ``make signoff``'s recipe for revision B, with revision B's late checks started once the database checks had ended:

* ``make signoff-dcmp_revb SIGNOFF_RECORD=--record`` reported every stage up to date and gave SIGNOFF OPEN: 29 checks passed, ``exceptions`` open on its pending row (the same two ``scan_en`` bounds, tried again with signoff 1.6d), ``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable. ``electrical`` passed 13 of 13 items. Setup +31.2 ps (``u_compressor_3/scan_out[1]`` to ``scan_out[13]``, func SS), hold +1.1 ps (``s_axis_tdata[26]`` to ``u_input_stage/capture_data[26]``, func FF), 178.87 mW at TT with the partitions; ``routing``, ``lvs``, ``drc``, ``ir`` and ``frozen`` passed. The run ended 52 minutes after its start, ``drc`` last.
* ``make FLOW_VARIANT=revb project-checks-db`` (exit status 2): ``check-utilization`` FAIL (the stream partition, listed), ``check-clock-insertion`` FAIL (``u_compressor_3`` +31.9 ps against the top's registers at FF, bound 30 ps), and ``check-slvt``, ``check-channels``, ``check-scan-en-bounds`` (86 endpoints at +4,565.5 ps and 4,666 at +5,051.1 ps), ``check-scan-shift``, ``check-xprop``, ``check-mutant-proofs`` and ``check-outline`` PASS.
* ``make FLOW_VARIANT=revb project-checks-late`` (exit status 2): ``check-flat-timing`` FAIL, one failure: hold into ``u_compressor_3`` +14.8 ps at FF (``g_spine_deal[3].u_spine_deal/lane_last`` to ``u_compressor_3/beat_last``) against the 15 ps margin at compressor boundaries, the late clock of the item above; setup +33.3 ps, hold +4.1 ps elsewhere. ``check-recovery-goals`` FAIL: 3,016 hold-fixing cells in revision B's top against at most 2,937, and 11.559 mW outside the partitions against at most 11.5 mW. ``check-pins``, ``check-engine-lib`` (4.7 ps) and ``check-partition-libs`` PASS. ``check-ir-split`` FAIL because it ran before the sign-off run had written its report (no total read): an error of this session's ordering of the runs, not a reading.
* ``make FLOW_VARIANT=revb handoff`` and ``image-final-dcmp`` exit status 0.

Revision B's clock net repair: commit 0be7ee0 on a copy of the build
---------------------------------------------------------------------

Commit 0be7ee0 changes ``flow/scripts/revb_eco.tcl`` only (``runs/revb-top.rst``, Clock net to ``u_compressor_3``). So that the build above stayed as it was while its sign-off run went on, a clone of commit 0be7ee0 took a copy of its build folder (hard links, and real copies of revision B's top folders); the partitions' sign-off folders were copied into it later, below. Every stage's content hash includes the clone's path, so each command ran in a mount namespace in which the copy stands at the build's own path. Runs of 15:03 to 19:14 UTC on 2026-12-29:

* ``make FLOW_VARIANT=revb revb-dcmp`` (15:03 to 16:39, beside the sign-off run above): every stage up to date but the repair, which ran with its final steps, exit status 0.
* ``make signoff-dcmp_revb SIGNOFF_RECORD=--record`` (16:50 to 17:53): SIGNOFF FAIL, ``power``, ``ir``, ``levels`` and ``goals`` failing because the copy had no sign-off folders of the partitions (``there is no file build/signoff/dcmp_compressor_revb/report.json``), an error of the copy; every other check as in the run below. Beside it, ``make FLOW_VARIANT=revb project-checks-db`` (exit status 2): ``check-utilization`` FAIL (listed), ``check-clock-insertion`` PASS (worst boundary skew 15.4 ps, ``u_compressor_3`` -7.8 ps at SS and +7.9 ps at FF), ``check-scan-en-bounds`` PASS (86 endpoints at +4,565.9 ps, 4,666 at +5,051.9 ps), and ``check-slvt``, ``check-channels``, ``check-scan-shift``, ``check-xprop``, ``check-mutant-proofs`` and ``check-outline`` PASS. The late checks that followed it were stopped, since they read the partitions' sign-off extraction.
* With the partitions' sign-off folders copied in, ``make signoff-dcmp_revb SIGNOFF_RECORD=--record`` again (18:04 to 18:47): SIGNOFF OPEN, 29 checks passed, ``exceptions`` open on its pending row, ``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable; setup +53.1 ps, hold +1.9 ps, 178.87 mW at TT, IR drop 1.481% (VDD) and 1.860% (VSS). Summary ``runs/signoff/dcmp_revb.txt``, figures in ``runs/signoff.csv``.
* ``make FLOW_VARIANT=revb project-checks-late`` (exit status 2): ``check-ir-split`` PASS (worst total 2.319%), ``check-pins`` PASS (2,488 ports in 7 comparisons), ``check-flat-timing`` PASS (setup +50.2 ps, hold +4.0 ps, compressor paths at least 22.1 ps), ``check-engine-lib`` and ``check-partition-libs`` PASS (at most 3.6 ps), ``check-recovery-goals`` FAIL (3,016 hold-fixing cells against at most 2,937, 11.556 mW outside the partitions against at most 11.5 mW; listed).
* ``make FLOW_VARIANT=revb handoff`` and ``image-final-dcmp``: exit status 0 (``runs/images/dcmp_revb_final.png``).

A CI rehearsal of commit 0be7ee0 on a clean clone with an empty HOME at ``nice`` 19 beside the second sign-off run gave ``ci: 5 passed, 0 failed`` (18:04 to 18:49).