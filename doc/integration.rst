Dumfries-CMP integration notes
==============================

The engine is delivered as three hardened levels. The top ``dcmp`` holds four copies of the compressor partition ``dcmp_compressor`` and one stream partition ``dcmp_stream`` as macros, and is itself a block for the chip's integration. It comes in two revisions of the same netlist: revision A, and revision B, whose compressor and engine give up a strip of 4.86 um along their south edges. ``make handoff`` collects each level's deliverables under ``build/handoff/<level>/`` from the routed databases, and a make with ``FLOW_VARIANT=revb`` collects revision B's under ``build/handoff/revb/<level>/``. The stream partition is the same in both.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Levels
   * - ``6_final.gds``
     - layout, with the partitions' layouts merged at the top
     - all
   * - ``6_final.v``
     - netlist without physical-only cells
     - all
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics as sign-off extracted them for each corner that it times (one RC rule, so the three carry the same values), handed off only when sign-off's netlist matches the database's
     - all
   * - ``6_final.spef``
     - parasitics extracted by the flow
     - all
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - sign-off constraints of the functional and scan shift modes as plain SDC (below)
     - all
   * - ``scan_chains.txt``
     - scan chain list: each chain's scan input, scan output, length, and its flops in order from ``scan_in`` to ``scan_out``
     - all
   * - ``<level>.lef``
     - abstract with pins, supply pins and obstructions (below)
     - all
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing views at SS, TT and FF, one corner a session, from the functional constraints without a driving cell (``make views-dcmp`` for the engine, ``make handoff-views-<partition>`` for a partition)
     - all

The constraints are the project's SDC of each mode as sign-off read it, written back by ``write_sdc`` from a session that holds the level's final database, sign-off's SS and FF parasitics and the propagated clocks (``flow/scripts/write_handoff_sdc.tcl``). The source files take each port budget from the registers' mean clock arrival through a helper of the sign-off tool. In the written files each budget names the register clock pin nearest that mean at both corners with ``-reference_pin``, so any SDC reader applies it without the helper. The pin is chosen at both corners at once, where sign-off chooses one in each corner's session: on the compressor, read back in an SS session, the written file's port paths came within 0.4 ps of the source file's. They assume propagated clocks, which they set, and the netlist of the same hand-off, since the reference pins are leaf pins of it. Times are in ps and capacitances in fF, the units of the kit's Liberty. The written reasons of the exceptions stay in the source files under ``constraints/``.

Each timing view is written in a session of its own with only its corner loaded, from the routed database with its parasitics, because a session with several corners writes the slow clock-to-output into the fast view as well. The views keep their clock tree path arcs. Every figure that passes through the SRAM is an estimate, because the kit gives ``fakeram_256x128`` a typical view only, so every view of the compressor and of the engine, at every corner, is an estimate on the paths through the compressors' SRAMs.

The engine's views (``make views-dcmp``) are written from the functional constraints with the SDC's driving cell left out and the output loads cleared before the parasitics are read, since ``write_timing_model`` would count a driving cell into every arc, the clock's included, and the timer would keep the SDC's load in each output's arrival. Each input arc is therefore taken with an ideal transition at the pin, and each output arc is a table over the load. ``make check-engine-lib`` holds the engine's slow and fast views to flat timing of the routed engine, port by port, with an ideal input transition and the SDC's 10 fF output load: every input's setup and hold and every output's clock-to-output must agree within 10 ps, the hold uncertainty of the specification. An output arc follows its load only along the driver's table and misses the port wire's resistance times the load, so the view reads the outputs early by up to 8.2 ps at FF and 6.1 ps at SS (``m_axis_*``), 5.9 ps on ``s_axis_tready`` and 3.8 ps on the APB outputs, in both revisions; the inputs agree exactly (the hand-off runs at commit aee1556). From release 1.1 the top's ECO places a BUFx2 3 um inside the die in front of every functional output whose driver stands more than 60 um from its pin (141 ports, every AXI output but six that are already driven from beside their pins), so that the long wire lies inside the view's arcs. On revision A's top of the working build of commit 4de2bd4 the AXI outputs read within 0.8 ps of flat timing and the APB outputs within 3.6 ps (``runs/recovery-trials.rst``, Top ECO after the first clean build). Keep a few ps of margin on the outputs or time them flat. The same check compares each clock's clock tree path arcs with the least and the greatest latency of the clock at the registers in flat timing (see Clock insertion at the engine's pins below).

A partition's hand-off views are written by the same script as the engine's (``flow/scripts/write_handoff_views.tcl``), from its own functional constraints without the driving cell and with the output loads cleared before its parasitics, into ``results/.../handoff/`` beside its final database. ``make check-partition-libs`` holds them to flat timing of the routed partition alone, port by port and on the clock tree path arcs, within the same 10 ps: on the signed-off partitions, revision A's compressor reads within 2.3 ps, the stream partition within 3.0 ps and revision B's compressor within 1.9 ps (``runs/engine-views.rst``, Partition hand-off views). ``make check-partition-libs-bad`` fails on a copy of the compressor's slow view whose ``deal_valid`` setup is raised by 20 ps.

These are not the views that the tops were built and signed off with. The flow's views of each partition (``make views-<partition>``, beside the abstract that the top reads) are written with ``set_drive 0`` on the inputs, which does not take back the SDC's BUFx4 driving cell, so every arc carries it, the clock's included. Held to the same check (``make check-partition-libs`` with ``PARTITION_VIEW_<corner>_<partition>`` set to them), they read the clock tree and the outputs 14 to 15 ps late at SS and 6 to 7 ps late at FF, input setup about 9 ps low and hold about 10 ps high at SS, and fail the 10 ps bound (298 items of the compressor's, 589 of the stream partition's). The tops' flow balanced and repaired against those views; sign-off and ``make check-flat-timing`` time the partitions from their own netlists and parasitics, and passed in both revisions. The flow's views are kept as signed off, since writing them again would change the tops' inputs.

The partitions' views carry no transition limit on their inputs, and their setup and hold arcs hold one value each, taken with an ideal input transition. Each partition was signed off with a BUFx4 driving every input, so the level above must hold the transition at a partition's inputs near that, and the top holds it to 100 ps at SS (the ECO stage, ``runs/eco-top.rst``). A slower input is not seen by the top's sign-off: on one routed top, 626 ps at a compressor scan input reached a hold buffer inside the compressor, over the kit's 320 ps, and the view read the scan input's setup 60 ps better than flat timing did. ``make check-flat-timing`` judges every pin's transition, the partitions' own cells included. The partitions' fast views carry one (late) delay an output arc, so view-based hold at the top reads compressor outputs 6 to 16 ps optimistic (compressor, FF). Both tops keep 20 ps of extra hold margin at the registers that capture compressor outputs.

Abstracts
---------

Every abstract covers M1 to M9 (M1 to M6 for a partition) and the threshold-voltage layers with obstructions, and opens a strip of 0.15 um along each edge that carries pins, where it holds the level's own wires, vias and supply shapes instead. Each pin's port carries the level's own wire on the pin's track within 0.1 um of the pin, so that a router above sees where the line continues. In revision B's compressor abstract and in both engine abstracts, a wire of the pin's own net that leaves the pin's track within that 0.1 um is an obstruction (``flow/scripts/abstract_windows.py``). Revision A's compressor abstract leaves it open, which a top wire can short to: revision A's top passed LVS, but revision B's third round did not (``runs/revb-top.rst``). The engine's abstract has 422 signal pins (144 on M3 north, 131 on M4 west, 147 on M4 east) and ``VDD`` and ``VSS`` on 24 M9 straps each, clipped to the die; the straps run 9 nm past the die's north and south edges in the layout.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Pins
   * - ``dcmp_compressor``
     - 0 0 124.956 98.55
     - 0 0.27 124.956 98.55
     - north edge only, M3
   * - ``dcmp_stream``
     - 0 0 161.028 45.36
     - 0 0.27 161.028 45.36
     - ``in_*`` west and ``out_*`` east on M4, spine ports south on M3
   * - ``dcmp``
     - 0 0 515.052 174.96
     - 0 0 515.052 174.96
     - ``s_axis_*`` west, ``m_axis_*`` east, the rest north
   * - ``dcmp_compressor``, revision B
     - 0 4.86 124.956 98.55
     - 0 5.13 124.956 98.55
     - as revision A
   * - ``dcmp``, revision B
     - 0 4.86 515.052 174.96
     - 0 4.86 515.052 174.96
     - as revision A

The core of each partition starts one row above the die's south edge, because a rail on the die edge loses its vias. The compressors are placed at x = 0, 130.032, 260.064 and 390.096 um on the top's south edge, and the stream partition at (177.012, 129.6) um. ``make check-pins`` writes every level's pin list, measured from the north-west corner, to ``build/checks/check-pins/`` and compares revision A with revision B on every edge of the engine, of each compressor and of the stream partition where each top places them. ``doc/pin_positions.csv`` is that comparison as a table, one row a pin with its edge, layer and position in both revisions, generated by ``make pin-table`` from the final databases; in the fourth round of revision B's top none of its 2,488 pins moved.

Revision B gives up a strip of 18 rows (4.86 um) along the south edge of the compressor and of the engine, and keeps every other coordinate: the north, west and east edges, every pin, the SRAM sites and the stream partition. Its dies therefore start at y = 4.86 um. Revision B's compressor abstract keeps the layout's coordinates and states ``ORIGIN 0 -4.86`` and ``FOREIGN dcmp_compressor 0 4.86``, so that its size is the real outline and an instance placed at its die's lower-left corner has its pins and its GDS where the layout has them. Revision B's engine abstract does the same (``ORIGIN 0 -4.86``, ``FOREIGN dcmp 0 4.86``, ``SIZE 515.052 BY 170.1``). The stream partition is the same in both revisions.

Supplies
--------

Each partition has ``VDD`` and ``VSS`` pins on M6 straps. The top joins them through M7 to an M8 and M9 mesh, whose M9 straps are the engine's supply pins, fed at points that model the controller's bump array. The static drop is shared out as 1% inside each partition and 2% at the top, 3% in all, and ``make check-ir-split`` holds each level to its share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Feed points (sign-off ``power.sources``)
     - 144 VDD, 144 VSS (``signoff/dcmp_bumps.toml``)
     - 132 VDD, 144 VSS (``signoff/dcmp_revb_bumps.toml``); the strip takes the lowest row of VDD points
   * - M8 straps
     - 1.6 um wide at a 21.6 um pitch
     - a second set between them, 10.8 um apart
   * - Static drop at the top, VDD and VSS (share 2%)
     - 1.955% and 1.914%
     - 1.489% and 1.868%
   * - Static drop in the compressor, VDD and VSS (share 1%)
     - 0.82% (worst rail)
     - 0.593% and 0.661%

The figures are sign-off's ``ir`` of the runs recorded in ``runs/signoff.csv`` (revision A: clean run of commit 9c0cc98 and ``runs/revb-compressor.rst``; revision B: the fourth round of its top, ``runs/revb-top.rst``).

Clocks
------

Each partition has one clock pin, ``clk``, and builds its own tree. The mean arrival of ``clk`` at a partition's registers, from the pin, is an interface figure, because revision B rebuilds the compressor's tree under a top whose tree is frozen. The figures below are those of revision A's routed partitions, each measured from the final database with its parasitics, one corner a session, as the midpoint of early and late arrival at each register's active edge. ``checks/clock_figures.txt`` carries the same figures for ``make check-clock-insertion``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - ``dcmp_compressor``
     - SS
     - 321.8
     - 296.2
     - 351.8
   * - ``dcmp_compressor``
     - FF
     - 187.4
     - 168.6
     - 206.9
   * - ``dcmp_stream``
     - SS
     - 238.9
     - 211.4
     - 261.1
   * - ``dcmp_stream``
     - FF
     - 139.1
     - 118.8
     - 156.3

The compressor's tree is longer than the stream partition's because its dictionary bank and lanes sit behind clock gates with more than 2,000 registers on one gate. From release 1.1 the stream partition's storage sits behind 56 clock gates, one for each buffer entry, and its tree is 32 ps longer at SS than in release 1.0 (206.5 ps).

The top balances every partition's registers against its own mean arrival, by delay buffers at the root of its register tree and in front of each partition's clock pin, set at the tree stage and trimmed on the routed parasitics by the ECO stage (``runs/eco-top.rst``). On the routed top of commit b2287e0 the partitions' registers run as follows against the top's (``make check-clock-insertion``, bound 30 ps). The ECO stage routes the clock nets again with every other signal net, and these figures moved by up to 10 ps between the ECO round of commit 0001d69 and this one:

.. list-table::
   :header-rows: 1

   * - Partition
     - SS (ps)
     - FF (ps)
   * - ``u_compressor_0``
     - +7.0
     - +0.7
   * - ``u_compressor_1``
     - +0.4
     - -15.3
   * - ``u_compressor_2``
     - +12.7
     - -4.8
   * - ``u_compressor_3``
     - +18.7
     - +3.3
   * - ``u_stream``
     - +23.7
     - +3.9

A revision B compressor must match the figures above within 10 ps at SS and at FF. Revision B's compressor reads 323.1 ps at SS and 188.3 ps at FF (+1.3 and +0.9 ps), and on revision B's routed top (fourth round) the partitions' registers run -3.4 to +20.1 ps at SS and -18.4 to +1.5 ps at FF against the top's (``make FLOW_VARIANT=revb check-clock-insertion``).

The chip balances its own tree against the engine's insertion delay, from the engine's ``clk`` and ``pclk`` pins to its registers, the partitions' included. The table gives the arrival at the top's registers (the top balances the partitions' registers to them, as above), measured as the partition figures are, on the routed tops with the flow's parasitics. The ``clk`` rows come from the top's sessions of ``make check-clock-insertion`` (revision A: commit b2287e0's routed top, the ECO'd database that was signed off; revision B: its fourth round). The ``pclk`` rows come from the same sessions run with ``INSERTION_CLOCK=pclk INSERTION_PARTITIONS=`` (no partition has ``pclk``, and the judge, which needs a partition to compare, then stops without a verdict). The engine's Liberty views carry the least and the greatest of these arrivals, without derate, as each clock's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. ``write_timing_model`` ends a clock's tree path at the partitions' clock pins and leaves out the partitions' own trees, which their views carry as arcs of their own: on revision A's engine it wrote ``clk`` at 187 to 219 ps at SS, against 472 to 615 ps at the registers in flat timing (``check-engine-lib`` on those views failed with differences of up to 397 ps at SS and 166 ps at FF; ``pclk``, which reaches no partition, agreed). ``flow/scripts/write_engine_views.tcl`` therefore sets each clock's arcs again from ``report_clock_latency`` with the partitions' internal latency, and ``make check-engine-lib`` holds them to flat timing within its 10 ps bound. Written again on the signed-off databases of both revisions (``make views-dcmp``, then ``make check-engine-lib``, in a make of each revision, with the change that brought this script), the arcs read within +4.8 ps of flat timing at SS and +2.8 ps at FF in revision A, and +4.6 and +2.6 ps in revision B; the arcs run 476.6 to 618.6 ps at SS and 283.4 to 374.4 ps at FF for ``clk`` in revision A, and 479.1 to 620.1 ps and 285.7 to 379.3 ps in revision B.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Revision A, mean (min to max) in ps
     - Revision B, mean (min to max) in ps
   * - ``clk``
     - SS
     - 4,653
     - 528.9 (505.1 to 558.4)
     - 534.8 (511.1 to 564.5)
   * - ``clk``
     - FF
     - 4,653
     - 329.0 (310.0 to 356.5)
     - 333.5 (314.7 to 360.9)
   * - ``pclk``
     - SS
     - 87
     - 137.6 (133.9 to 139.4)
     - 138.4 (134.6 to 140.3)
   * - ``pclk``
     - FF
     - 87
     - 79.9 (78.3 to 81.2)
     - 80.3 (78.6 to 81.7)

Scan
----

Every chain holds flops of one clock domain and ends on no synchronizer's first stage. ASAP7's scan flop has only an inverted output, so a bit leaves a chain inverted once per flop. ``test_mode`` and ``scan_en`` are 1 in shift, which runs at 10 ns on both clocks. ``test_mode`` is static and bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` reach every flop directly in scan test; the chip must hold both at 0 in functional mode (``set_case_analysis 0`` in the functional constraints).

.. list-table::
   :header-rows: 1

   * - Level
     - Scan ports
     - Clock
     - Flops a chain
   * - ``dcmp_compressor``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 890, 891, 890, 891
   * - ``dcmp_stream``
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk``
     - 842, 842, 842, 842, 842, 843
   * - ``dcmp``, its own flops
     - ``scan_in[26:22]``, ``scan_out[26:22]``
     - ``clk``
     - 930, 930, 930, 930, 931
   * - ``dcmp``, its own flops
     - ``scan_in[27]``, ``scan_out[27]``
     - ``pclk``
     - 85

At the top, ``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` reach lane i's compressor chains and ``[21:16]`` the stream partition's, so each of the 28 chains runs end to end between the top's ports. The four flops of the reset synchronizers are on no chain. ``make check-scan-shift`` shifts patterns through every chain of every level on the final netlists.

Revisions
---------

The two revisions share the RTL, the netlists of every level, the scan chains, the stream partition and its place, the top's own cells, its clock tree and its wires, the pins of every level and the constraints. Revision B's compressor is placed and routed again in the shorter outline from revision A's netlist after scan stitching, with its clock tree built to revision A's insertion delay, and revision B's top is revision A's routed top with those compressors, a grid rebuilt for the shorter die and a scripted stage of its own (``runs/revb-top.rst``). What differs at the engine's boundary:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Engine die
     - 0 0 515.052 174.96 (90,113 um2)
     - 0 4.86 515.052 174.96 (87,610 um2)
   * - Compressor die
     - 0 0 124.956 98.55 (12,314 um2)
     - 0 4.86 124.956 98.55 (11,707 um2)
   * - Feed points
     - 144 VDD, 144 VSS
     - 132 VDD, 144 VSS
   * - Top-level cells added by the revision's own stage
     - (the ECO stage's)
     - 233 hold buffers on the paths out of the compressors (sign-off's ``frozen``: 233 cells added, none resized or removed, 0 changes to the kept clock tree, placement, pins and pin order)
   * - Setup and hold at sign-off
     - +1.7 ps (``scan_out[12]``), +10.2 ps
     - +28.2 ps (``scan_out[13]``), +12.6 ps
   * - Power at TT, workload
     - 190.4 mW
     - 190.8 mW

