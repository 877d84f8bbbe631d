Engine views: clock tree path arcs
==================================

What was seen
-------------

The engine's Liberty views (``make views-dcmp``) carry a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on ``clk`` and on ``pclk``, which a chip's clock tree builder reads as the engine's insertion delay. Until now ``make check-engine-lib`` compared only the port arcs, and the integration notes said that these arcs had not been compared with the measured insertion delay.

The arcs were read from the views written at commit aee1556 from revision A's signed-off top, and timed the same top with ``report_clock_latency -include_internal_latency`` in a session that loads the views' own inputs (the partitions as their Liberty views, the top's routed parasitics, the functional constraints). At SS the views gave ``clk`` 187.1 to 209.9 ps (rise) and 195.2 to 218.7 ps (fall). The session gave a network latency of 185.5 ps at ``u_compressor_1/clk`` and 313.6 ps of internal latency behind it, and 456.1 to 577.8 ps at the top's registers (with the constraints' derate). ``write_timing_model`` therefore ends the clock's tree path at the partitions' clock pins and leaves out the partitions' own trees, which their views carry as clock tree path arcs. At FF its maximum arc (374.4 ps) matched flat timing, and its minimum (117.9 ps) did not. ``pclk`` reaches no partition, and its arcs matched.

The check
---------

``checks/engine_lib.tcl`` now records each clock's least and greatest latency at the registers, rise and fall, in both of its sessions, from ``report_clock_latency -include_internal_latency`` (``flow/scripts/clock_latency.tcl``, which stops on any line of the report that it does not understand). On the flat side these are the registers' own arrivals; on the view side they are the view's clock tree path arcs, which the timer takes as the internal latency of the view's cell. The comparison and its 10 ps bound are those of the port arcs.

On the views of commit aee1556 (copies of revision A's slow and fast views, ``make -o views-dcmp check-engine-lib`` with ``ENGINE_VIEW_slow`` and ``ENGINE_VIEW_fast`` pointed at them), the check failed as it must::

    slow   tree    latency_max        4      -396.6   clk latency_max clk fall, 615.3 and 218.7
    slow   tree    latency_min        4      -308.8   clk latency_min clk fall, 504.1 and 195.2
    fast   tree    latency_max        4        +0.0   clk latency_max clk fall, 374.4 and 374.4
    fast   tree    latency_min        4      -166.3   clk latency_min clk fall, 288.6 and 122.3
    engine_lib: FAIL 6 failures, largest difference 396.6 ps against a bound of 10 ps at slow and fast

The fix
-------

``flow/scripts/write_engine_views.tcl`` (now ``write_handoff_views.tcl``) writes the view as before, takes the derate off, reads each clock's least and greatest latency at the registers with the partitions' internal latency, and sets the four values of each clock's two arcs in the written file. Each change is printed as FLW-0958. The port arcs do not change.

Figures after
-------------

``make views-dcmp`` then ``make check-engine-lib``, in a make of each revision, on the signed-off databases in this checkout's build folder (``clk``, ps):

.. list-table::
   :header-rows: 1

   * - Revision
     - Arcs at SS (min rise/fall, max rise/fall)
     - Arcs at FF
     - Worst difference from flat timing
     - Check
   * - A
     - 476.6 / 508.8, 566.3 / 618.6
     - 283.4 / 291.1, 355.5 / 374.4
     - +4.8 ps at SS, +2.8 ps at FF
     - PASS, largest difference 8.2 ps (outputs, unchanged)
   * - B
     - 479.1 / 511.3, 568.5 / 620.1
     - 285.7 / 293.5, 359.8 / 379.3
     - +4.6 ps at SS, +2.6 ps at FF
     - PASS, largest difference 8.2 ps (outputs, unchanged)

The arcs run a few ps above flat timing, since each partition's view gives its internal latency with an ideal transition at its clock pin. The typical views were written the same way and are not compared, since the check times SS and FF only.

Partition hand-off views
------------------------

The partitions' flow views (``make views-<partition>``), which the tops were built and signed off with, are written with ``set_drive 0``, which does not take back the SDC's BUFx4 driving cell. The script above now writes every level's hand-off views (``flow/scripts/write_handoff_views.tcl``): for a partition, from its own functional constraints with the driving cell left out and the output loads cleared before its parasitics, into a ``handoff`` folder beside its final database (``make handoff-views-<partition>``), which ``make handoff`` hands off. The flow's views stay as they were, since the tops read them.

``make check-partition-libs`` runs the engine check's sessions and comparison on each partition alone: flat timing of its own netlist and parasitics (sign-off's extraction, as ``check-flat-timing`` chooses it) against its hand-off views at SS and FF, port by port and on the clock tree path arcs, bound 10 ps. On the signed-off partitions of this checkout's build:

.. list-table::
   :header-rows: 1

   * - Views
     - Compressor, revision A
     - Stream partition
     - Compressor, revision B
   * - hand-off views (``make check-partition-libs``, and ``FLOW_VARIANT=revb``)
     - PASS, at most 2.3 ps (outputs)
     - PASS, at most 3.0 ps (outputs)
     - PASS, at most 1.9 ps (outputs)
   * - flow views, which the tops were built with (the same check with ``PARTITION_VIEW_<corner>_<partition>`` set to them, revision A)
     - FAIL, 298 items: clock tree +14.0 and +15.3 ps, outputs up to +15.1 ps, setup -9.5 ps, hold +10.7 ps at SS; about half that at FF
     - FAIL, 589 items: clock tree +14.2 and +14.9 ps, outputs up to +14.8 ps, setup -9.2 ps, hold +10.3 ps at SS
     - not run

Every arc of a flow view moves together by about the BUFx4's delay at the clock pin (14 ps at SS, 6 to 7 ps at FF), so the tops' flow saw each partition's registers that much later than they are. Sign-off and ``check-flat-timing`` time the partitions from their own netlists and passed. ``make check-partition-libs-bad`` raises the compressor's ``deal_valid`` setup by 20 ps in a copy of its slow hand-off view, and the check fails on it (1 failure, 20.0 ps).
