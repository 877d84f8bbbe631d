Layout outline: shapes past the die
===================================

The check
---------

``make check-outline`` reads the final GDS of every level of the make's revision (``checks/layout_outline.py`` in KLayout's Python module) and holds each one to the die of the level's final DEF (``DIEAREA``), with no tolerance. A shape on the die edge is inside, and one database unit (0.25 nm) past it is outside. The extent of every layer and datatype is taken from the top cell through the hierarchy, and for each layer that sticks out the shapes past each edge are listed by the cell and instance they come from. The engine's GDS holds the partitions as sub-cells, so a partition that reaches the engine's edge is caught there too. The layer names come from the kit's KLayout layer properties (``asap7.lyp``). A file that cannot be read, a missing DEF, die or top cell, or any error fails the check.

Revision A checks ``dcmp_compressor/base``, ``dcmp_stream/base`` and ``dcmp/eco``, and revision B (``FLOW_VARIANT=revb``) checks ``dcmp_compressor/revb``, ``dcmp_stream/base`` and ``dcmp/revb``, as the other layout checks do. The report goes to ``build/checks/check-outline/report.txt`` (``build/checks/revb/...`` for revision B), and ``check-outline`` is one of the project checks.

``make check-outline-bad`` writes a copy of the stream partition's GDS with one M1 box (18 nm wide) that runs from 36 nm inside the west edge to 4 nm past it. Release 1.0's stream partition already fails at its north edge, so the target passes only when the check fails and its report lists M1 4.00 nm past the west edge.

Release 1.0
-----------

The check ran, as written in this change on top of commit 92133eb, on the GDS of release 1.0 (commit 3c203b4) in ``/var/cache/dcmp/rel_build``, with the ``LAYOUT_RESULTS_*`` variables pointed at its ``flow/<level>/results/asap7/<level>/<variant>`` folders and ``CHECKS_OUT`` under ``/var/cache/dcmp/helpers/outline``. The hand-off folders (``handoff`` and ``handoff/revb``) hold byte-identical copies of the same GDS files, and the check run directly on them, with the dies from the flow's DEF files, gave the same report. It fails at every level of both revisions. Nothing lies past a west or an east edge, and only the engine's M9 straps lie past a south edge.

Every partition's top row of standard cells sits on the die's north edge, so the cells' own layers, the M1 rail and its via arrays, and the supply via stacks up to M5 run past it. The stream partition is placed against the engine's north edge, and the engine's own top row of standard cells and its via stacks meet the same edge, so the engine carries the stream partition's overhang and its own. Nanometres past the north edge:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Compressor A
     - Compressor B
     - Stream
     - Engine A
     - Engine B
     - Shapes past the edge
   * - Gate
     - 7/0
     - 5.0
     - 5.0
     - 5.5
     - 5.5
     - 5.5
     - top-row standard cells
   * - GCut
     - 10/0
     - 22.0
     - 22.0
     - 22.0
     - 22.0
     - 22.0
     - top-row standard cells (decaps, buffers, tap cells, fillers)
   * - LIG
     - 16/0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - top-row standard cells
   * - V0
     - 18/0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - top-row standard cells
   * - M1
     - 19/0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - north rail, top-row standard cells
   * - M1 pin
     - 19/251
     -
     -
     - 9.0
     - 9.0
     - 9.0
     - rail supply pin, pins of top-row NOR2x1 (3.0) and tap cells (1.0)
   * - M2
     - 20/0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - rail, via1 arrays, VIA23
   * - M2 pin
     - 20/251
     -
     -
     - 9.0
     - 9.0
     - 9.0
     - rail supply pin
   * - V1
     - 21/0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - via1 arrays on the north rail
   * - V2
     - 25/0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - 9.0
     - VIA23 of the supply stacks
   * - M3
     - 30/0
     - 17.0
     - 17.0
     - 17.0
     - 17.0
     - 17.0
     - VIA34, M3 supply straps
   * - V3, M4, V4
     - 35/0, 40/0, 45/0
     - 12.0
     - 12.0
     - 12.0
     - 12.0
     - 12.0
     - VIA34, VIA45
   * - M5
     - 50/0
     - 23.0
     - 23.0
     - 23.0
     - 23.0
     - 23.0
     - VIA45, M5 supply straps
   * - M9, M9 pin
     - 90/0, 90/251
     -
     -
     -
     - 9.0
     - 9.0
     - the engine's 48 M9 supply straps
   * - Layers past the die
     -
     - 13 of 36
     - 13 of 36
     - 15 of 38
     - 17 of 49
     - 17 of 49
     -

The M9 straps also run 9.0 nm past the engine's south edge, from -0.009 um in revision A and from 4.851 um in revision B, whose die starts at 4.86 um. Revision B's compressor keeps nothing below its own south edge (4.86 um). The stream partition's GDS serves both revisions. Lines from revision A's report::

    50/0 M5 drawing north 23.00 nm, 60 shapes, worst (157.032 0.517 157.152 45.383) at -
    10/0 GCut drawing north 22.00 nm, 149 shapes, worst (62.424 98.528 62.694 98.572) at hold3735
    90/0 M9 drawing south 9.00 nm, 48 shapes, worst (503.200 -0.009 504.800 174.969) at -
    miss: dcmp: 17 of 49 layers lie past the die, at most 23.00 nm (50/0)
    check-outline: FAIL

Two figures are larger than the cell layers' 5 to 9 nm. The GCut shapes of the standard cells reach 22 nm past the cell boundary, and the M1 pin shapes of some cells (NOR2x1, tap cells) reach past the edge too.

Runs
----

Each run was made from ``/work/main`` at nice 10. The current build (``/work/main/build``) holds the same databases as the release, and its reports match those on the release apart from the paths.

.. list-table::
   :header-rows: 1

   * - Command
     - GDS
     - Result
     - Time
   * - ``make check-outline`` with ``LAYOUT_RESULTS_*`` on the release
     - ``rel_build/flow``, revision A
     - FAIL at every level
     - 10.5 s
   * - ``make FLOW_VARIANT=revb check-outline`` with ``LAYOUT_RESULTS_*`` on the release
     - ``rel_build/flow``, revision B
     - FAIL at every level
     - 8.8 s
   * - ``checks/layout_outline.py check`` on the hand-off folders
     - ``rel_build/handoff``, ``rel_build/handoff/revb``
     - FAIL at every level, both revisions
     - 8.0 s, 8.7 s
   * - ``make check-outline``
     - ``build``, revision A
     - FAIL at every level
     - 8.7 s
   * - ``make FLOW_VARIANT=revb check-outline``
     - ``build``, revision B
     - FAIL at every level
     - 9.2 s
   * - ``make check-outline-bad``
     - doctored copy of ``build``'s stream partition
     - PASS, the check failed on the M1 box
     - 5.2 s

The doctored copy's report gives the box as expected::

    19/0 M1 drawing west 4.00 nm, 1 shape, worst (-0.004 22.671 0.036 22.689) at -

What was not checked
--------------------

The check compares each GDS with its own die only. A partition's shapes past its die but inside the engine are not caught by the engine's run, since that is the partition's own run's job. The abstracts (LEF) and the DEF files were not checked, and the kit's DRC was not run on the overhang. The floorplans were not changed here, so ``make signoff`` and ``project-checks`` will fail at this check until they are.
