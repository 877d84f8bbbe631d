First full sign-off, revision A
===============================

Every level was taken to GDS and run through ``signoff run`` in full, in modes ``func`` and ``shift``, with ``--record`` (``runs/signoff.csv``). The summaries are in ``runs/signoff/``. The top was built with ``make final-dcmp`` on the partitions' second pass, and its run started as soon as its GDS existed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Failed or open
   * - ``dcmp_compressor``
     - SIGNOFF PASS
     - +15.0, +6.7
     - none
   * - ``dcmp_stream``
     - SIGNOFF OPEN
     - +25.3, +11.6
     - ``rtl`` (pending)
   * - ``dcmp``
     - SIGNOFF FAIL
     - see below
     - ``structure``, ``electrical``, ``slack``, ``routing``, and what follows below

The top
-------

The top's own logic was placed at 12.2% of the rows between the partitions, its tree balanced against the partitions (every partition within 8 ps of the top at SS in the tree builder's estimate), and 4,098 hold buffers went in at the tree. Global routing had no overflow (10.3% of the resources) and left one endpoint at -1.5 ps. Detailed routing took 36 minutes on ten threads and ended with three violations, all end-of-line keep-outs where the top's M3 wires meet the stream partition's collect pins::

    violation type: Lef58EolKeepOut
        srcs: net:stream_collect_data\[4\] inst:u_stream
        bbox = (297.5940, 129.6380) - (297.6030, 129.6630) on Layer M3

The top's sign-off run passed ``lock``, ``size``, ``design``, ``equiv``, ``placement``, ``grid``, ``bench``, ``corners``, ``crossings``, ``macros``, ``constrained``, ``clocks``, ``exceptions``, ``power``, ``sdc``, ``coverage``, ``gatesim``, ``ir``, ``rtl`` and ``lvs``, and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Next step
   * - ``structure``
     - 33 unread inputs: ``apb_paddr[1:0]`` and ``apb_pwdata[31:1]``. Every register is a word at a word address, and every writable field is bit 0.
     - listed under ``[[allow]]`` in the top's configuration with that reason, after this run
   * - ``electrical``
     - slew on the ``scan_en`` tree of the output buffer: 198 pins over at SS, worst 588 ps at ``u_output_stage/u_buffer/storage[5][116]``'s SE against the 320 ps limit
     - repair the ``scan_en`` tree by ECO on the routed top
   * - ``slack``
     - hold at FF -2.6 ps, ``s_axis_tdata[30]`` to ``u_input_stage/capture_data[30]``, 2 of 10,345 endpoints in both modes
     - hold buffer on those inputs by ECO
   * - ``routing``
     - the three end-of-line keep-outs above
     - reroute the three nets by ECO, and keep the top's M3 clear of the strip's ends

The project's checks (``make project-checks``) on the same databases:

* ``check-utilization`` passed (compressor 49.9% placed and 56.0% routed, stream 52.8% and 59.1%), ``check-slvt`` passed (0.1% at every level), ``check-channels`` passed (widest 9.72 um).
* ``check-pins`` passed against the revision B trial placement: 288 compressor pins on kept edges, none moved. Without a revision B database it fails, as it should.
* ``check-clock-insertion`` failed: the partitions' own figures equal the interface figures, but on the routed top the partitions' registers run 9 to 35 ps after the top's at SS (``u_compressor_3`` +35.4 ps, ``u_stream`` +32.9 ps, bound 30 ps) and -3 to +16 ps at FF. The tree was balanced on the tree builder's M5 estimate (top at 574.8 ps), and the routed tree came out at 529.5 ps. The balance is to be redone on routed parasitics.
* ``check-ir-split`` ran before the top's run had written its report, and failed for that reason.
* ``check-flat-timing``, run again on the sign-off parasitics of all three levels, failed by 0.0007 ps of hold at FF on the same ``s_axis_tdata[30]`` path; setup WNS +14.1 ps at SS, and every compressor boundary path keeps at least 17.7 ps (the plan's 15 ps).
* The top's run passed ``mutants``. Its ``drc`` was still running after 171 windows when the run was stopped at the end of the working session, so ``drc``, ``levels``, ``goals`` and ``record`` have no result, and ``runs/signoff.csv`` has no row for the top.

* ``check-scan-shift`` passed through all 38 chains (4 compressor, 6 stream and 28 top chains end to end) and ``check-xprop`` passed at every level on the final netlists.

Not run: the ECO stage that the top's findings call for.
