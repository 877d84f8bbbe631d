Release 1.1 trials at the clock tree
====================================

The release 1.1 changes were judged at the clock tree and global route of each partition before any routing, in the working build at commits 4bdfb04 to 8a3ea4f (``make grt-<level>``; compressor 5 threads, stream partition 9). The figures are the resizer's own lines (``RSZ-0046``, ``RSZ-0032``) and the stage reports (``FLW-0974``) of ``4_1_cts.log`` and ``5_1_grt.log``, and hold-fixing cells counted in ``5_1_grt.odb``.

Floorplans
----------

With the north row removed, the floorplans of the compressor and the top were run on release 1.0's synthesized netlists. No supply shape and no instance lies past the die in either, except the top's 48 M9 straps, 9 nm past both edges, which pdngen runs past the core on every side. ``grid_clip.tcl`` cuts them back (``FLW-0926``, 48 shapes). A core area one row short of the die was tried first and failed, since a macro flush with the die's north edge then lies outside the core::

    [ERROR MPL-0034] Cannot place u_bb0/u_macro at (0, 14.544) (16.72, 98.544), outside of the core (0, 0.27) (124.956, 98.28).

The compressor's row area fell from 6,045.3 to 6,031.4 um2 and its row utilization after floorplan rose from 49.9% to 50.4%.

Stream partition
----------------

Storage clock gating put 56 clock gates under the stream partition's root, and the tree's spread at FF grew from 13.7 ps (release 1.0) to 33.6 ps. With the margins of the measurement (functional 5 ps, scan links 8 ps) and the chains stitched as in 1.0, three of every four scan links needed a hold buffer. Walking each gate's flops together in the chain order left 218 scan links to repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Functional pass at the tree
     - Scan pass at the tree
     - Hold cells at global route
   * - release 1.0 (15 ps, one pass)
     - 3,254 endpoints, 4,231 buffers
     -
     - 4,297 in the final database
   * - gated storage, margins 5 and 8 ps, 1.0 chain order
     - 326 endpoints, 1,261 buffers
     - 3,804 endpoints, 4,227 buffers
     - not counted
   * - chains walk each gate's flops together
     - 326 endpoints, 1,248 buffers
     - 218 endpoints, 227 buffers
     - 1,555

The functional pass is nearly all input port paths (``in_data_q``, ``collect_data_q``, ``done_bytes_q``), whose registers sit late against the mean arrival from which the port budgets count. Setup at global route is +9.1 ps at SS.

Compressor
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Functional pass at the tree
     - Scan pass at the tree
     - Hold cells at global route
   * - release 1.0 (15 ps, one pass)
     - 1,977 endpoints, 3,141 buffers
     -
     - 3,178 in the final database
   * - margins 14 and 12 ps, SRAMs on their nearest leaf
     - 704 endpoints, 1,707 buffers
     - 710 endpoints, 860 buffers
     - not counted
   * - SRAM pins hung directly on the net 80 ps ahead
     - 722 endpoints, 2,134 buffers
     - 720 endpoints, 877 buffers
     - not counted
   * - own SRAM clock buffer, chains by gate, margins 14 and 13 ps
     - 172 endpoints, 704 buffers
     - 648 endpoints, 654 buffers
     - 1,378

In release 1.0 the SRAMs sat on leaves of the ungated tree 45 ps behind the lane's registers at FF, so that every write, address and enable pin, which holds 50 ps after the clock, needed four to six hold buffers. The second trial hung all four SRAM clock pins on one net of the tree's delay chain, 45 to 63 um away: the wire added 101 ps and clocked the SRAMs later than before. With a BUFx8 of its own beside each SRAM's clock pin, fed from the tree net that brings the pin nearest to 80 ps ahead of the registers' mean, the pins land at 112.4 to 119.1 ps at FF against the aim of 118.6 ps. Setup at global route is +12.4 ps at SS, hold +13.0 ps at FF.

Top
---

The top's first clock tree stopped in its legalization::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  clkload158
    [INFO DPL-0035]  clkbuf_leaf_28_clk_regs
    [INFO DPL-0035]  delaybuf_50_clk
    [INFO DPL-0035]  delaybuf_49_clk
    [ERROR DPL-0036] Detailed placement failed.

The 16 clock gates of the input and output stage buffers joined the partitions' five clock pins on the macro tree, and the tree builder put two of its 55 delay buffers, a leaf buffer and that leaf's dummy load on the die's north edge over the stream partition, 30 to 55 um from the nearest row. Fixing the partitions' placement before the tree (``flow/dcmp/cts_pre.tcl``) made the builder see them as two blockages but left those four cells where they were. The legalizer of the clock tree stage now reaches 100 um, and it moved them by up to 47 um. The leaf that moved clocks its registers up to 90 ps after the top's mean at SS, and the tree's spread at SS is 115.4 ps against release 1.0's 60.7 ps.

At the tree the functional pass repaired 559 endpoints with 739 buffers and the scan pass 1,884 endpoints with 1,694 buffers. At global route 15 and 197 more went in, and setup was +0.3 ps at SS.

The top's first ECO round read -64 ps of setup on the extraction and left -22.5 ps after its setup repair, all on one path: ``u_compressor_3``'s scan output to the ``scan_out[12]`` port (release 1.0's thinnest path, +1.7 ps at sign-off). A BUFx16f beside the compressor drove 320 um of wire to a BUFx12f at the port, 229 ps::

    558.3  925.6 v u_compressor_3/scan_out[0] (dcmp_compressor)
     32.9  958.5 v place3975/Y (BUFx16f_ASAP7_75t_SL)
    229.5 1188.1 v place2089/Y (BUFx12f_ASAP7_75t_SL)
    -22.7   slack (VIOLATED)

The next path had +23.3 ps. The ECO's slew repair now puts repeaters on every wire over 250 um.

Sign-off of the working build
-----------------------------

Each level was signed off on its final database of this build (``make signoff-<level>`` with ``SIGNOFF_RECORD=--record`` for the partitions, ``runs/signoff/``). The power and hold-fixing cells by class are ``make recovery-figures`` on the same runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Power (1.0)
     - Registers, clock tree (1.0)
     - Hold-fixing cells: scan link, functional, boundary, total (1.0)
   * - ``dcmp_compressor``
     - SIGNOFF PASS, 28 checks
     - +21.1, +11.1 ps
     - 39.80 mW (39.91)
     - 5.26, 4.42 mW (5.26, 4.40)
     - 661, 34, 683, 1,378 (1,193, 1,424, 561, 3,178)
   * - ``dcmp_stream``
     - SIGNOFF PASS, 27 checks
     - +31.8, +2.0 ps
     - 7.96 mW (15.43)
     - 2.90, 1.90 mW (6.49, 5.36)
     - 172, 7, 1,376, 1,555 (3,057, 5, 1,235, 4,297)
   * - ``dcmp_compressor_revb``
     - SIGNOFF PASS, 29 checks
     - +17.1, +10.2 ps
     - 39.84 mW (39.97)
     - 5.29, 4.37 mW (5.29, 4.35)
     - 639, 26, 670, 1,335 (1,018, 1,410, 602, 3,030)
   * - ``dcmp``
     - SIGNOFF FAIL on ``clocks``
     - +29.1, +7.2 ps
     - engine 178.5 mW (190.44), own cells 11.37 mW (15.38)
     - not split
     - 4,237 in all (5,641)

The top failed one check::

    FAIL  clocks       14 of 16 items passed, 356 s
            fail slew/func/TT: 127.51 ps (at most 60), u_input_stage/in_data[66]$_DFF_P_/CLK; 3 of 4734 pins over

These are the three registers of the leaf that the tree stage's legalizer moved 47 um. Commit 43d6c4c gives each register more than 40 um from its leaf buffer to the nearest leaf of the same tree after legalization. On a run of the tree stage alone it moved 5 registers, removed the empty leaf, and brought the tree's spread at SS from 119.8 to 61.3 ps and at FF from 92.8 to 49.2 ps, but the hold repair at the tree changed little (functional pass 557 endpoints and 698 buffers, scan pass 1,887 and 1,678). The top was not built again in this session.

The top's worst hold at sign-off, +7.2 ps, is at ``u_compressor_0/deal_data[64]``, where the top reads the compressor's fast view. ``make check-flat-timing``, which holds boundary paths to 15 ps, did not run on this build. ``make check-clock-insertion`` failed on it: the top's registers ran 53 to 73 ps ahead of the compressors at SS (bound 30 ps), although the tree stage had brought every partition within 9 ps of the top's mean. That is left to be judged on the rebuilt top.

Project checks on revision A of this build: ``check-scan-shift`` PASS (38 chains), ``check-slvt`` PASS (0.1%, 0.5%, 0.5%), ``check-channels`` PASS (9.72 um), ``check-mutant-proofs`` PASS (all seven proofs, 2.7 minutes), ``check-xprop`` PASS after the fix below, ``check-utilization`` FAIL (stream partition 43.3% placed against 54%), ``check-clock-insertion`` and ``check-flat-timing`` FAIL (above), ``check-outline`` FAIL on the top's M9 supply pins only. ``check-xprop`` first failed on the stream partition, expecting the header queue's entries at a reset value: its analysis let a gated flop take its D in reset, as every gate but the storage gates opens in reset. A flop behind gates now settles only once every gate in front of it is open; the check then passed at every level, with the compressor's 759 reset flops as before, and ``check-xprop-bad`` still failed.

Not run on this build: revision B's top sign-off to its end, the project checks of revision B, the engine and partition Liberty checks, IR split, pin comparison and the hand-off folders.

The top's scan links were repaired to 12 ps in that build, the margin that revision B's top session needs (11.3 ps measured on release 1.0) and more than revision A's top session needs (8.3 ps). Revision A's top now takes 9 ps and revision B's top stage keeps 12 ps (``flow/dcmp/backend.mk``, ``variant_settings_dcmp`` in the Makefile). A run of the tree stage alone with 9 ps and the stray sinks moved:

.. list-table::
   :header-rows: 1

   * - Trial of the top's tree stage
     - Functional pass
     - Scan pass
     - Spread at SS and FF
   * - working build (scan links 12 ps, displaced leaf)
     - 559 endpoints, 739 buffers
     - 1,884 endpoints, 1,694 buffers
     - 119.8 and 92.8 ps
   * - stray sinks moved, scan links 12 ps
     - 557 endpoints, 698 buffers
     - 1,887 endpoints, 1,678 buffers
     - 61.3 and 49.2 ps
   * - stray sinks moved, scan links 9 ps
     - 557 endpoints, 698 buffers
     - 681 endpoints, 586 buffers
     - 61.3 and 49.2 ps

The route, the ECO and sign-off of that tree have not run.

Scan order after the tree
-------------------------

In the final database of the working build, scan links held 2,543 of the top's 4,237 hold-fixing cells (``make recovery-figures``). On the tree stage of the last trial above (9 ps, stray sinks moved), a count of the top's 4,730 scan links by the clock nets of their two registers gave: 2,205 links inside one leaf, none of them buffered by the repair, and 2,519 between two leaves, 333 of them buffered (the other six start at a port). A link between leaves carries the two leaves' skew and the 5% derate on their separate tree paths, while a link inside a leaf carries neither; its launch register's clock-to-output at FF (31 ps) covers the SI pin's hold (5.5 ps), the 10 ps uncertainty and the 9 ps margin. On one buffered link the capture clock was 47 ps later on the late path than the launch clock on the early one, of which reconvergence gave back 39 ps.

Two orders were tried on the same placement, each on a run of the tree stage alone (4 threads):

.. list-table::
   :header-rows: 1

   * - Order of each chain's inner registers after the tree
     - Links between leaves
     - Functional pass
     - Scan pass
   * - stitch order (the trial above)
     - 2,519
     - 557 endpoints, 698 buffers
     - 681 endpoints, 586 buffers
   * - by clock arrival at FF, latest first, in 5 ps steps, each step in the stitch's serpentine
     - not counted
     - 601, 741
     - 2,148, 2,680
   * - the same in 15 ps steps
     - not counted
     - 600, 166 (repair stopped, RSZ-0064)
     - 2,386, 717; hold -35.4 ps left
   * - leaf by leaf, the leaves in the order in which the chain first reaches them (commit f2c3b9f)
     - 521
     - 603, 742
     - 438, 306

Ordering by arrival made each step's walk cross the chain's whole region, so that a register's QN drove links of up to the region's width; the hold repair then needed more buffers, and at 15 ps it could not meet hold within setup. Taking the chain leaf by leaf keeps the links short and leaves one link between leaves for each leaf that a chain visits. That order is now part of the top's tree stage (``flow/dcmp/cts_post.tcl``), which traces each chain in the database, keeps its first and last register and writes the chain list again; ``scan_check.tcl`` traced all six chains of the trial's database as listed. The functional pass grew by 44 endpoints, since the scan inputs moved between QN nets. The route, the ECO and sign-off of this order run in the clean ``make signoff`` of release 1.1.

Layout pictures of the working build's final databases, written by ``flow/scripts/save_image.tcl`` and reduced to 256 colours: ``runs/images/dcmp_compressor_1_1_final.png``, ``runs/images/dcmp_stream_1_1_final.png`` and ``runs/images/dcmp_1_1_final.png`` (revision A's top after its ECO; since replaced by the top of the first clean build of release 1.1, ``runs/make-signoff.rst``). The release 1.0 pictures stay beside them.

The top's sign-off then ran to its end: 28 checks passed, ``drc``, ``lvs`` and ``goals`` among them (engine 178.54 mW against 182, 16,459 cells against 19,800), and it failed ``clocks`` and ``record``. Revision B's top sign-off was stopped after 26 checks, with ``clocks`` failed on the same three registers (setup +28.7 ps, hold +2.3 ps, own cells 11.41 mW, 4,486 hold-fixing cells).

``make check-flat-timing`` on revision A failed::

    fail: setup slack is -10.473 ps in func_slow
    fail: hold slack is -0.302 ps in func_fast
    fail: hold slack into u_compressor_0 is -0.302 ps, under the 15 ps margin
    fail: hold slack into u_compressor_1 is 14.300 ps, under the 15 ps margin

The setup miss is ``m_axis_tready`` into ``u_output_stage/m_axis_tdata[29]``, +29.1 ps at the top's own sign-off, whose port budgets count from the mean of the top's registers; flat timing counts them from the mean of every register of the engine, which the late compressors pulled 40 ps later. ``make check-clock-insertion`` gave the cause: the compressors' registers stood 53 to 73 ps after the top's at SS. The top had balanced each compressor's clock pin against the middle of its view's clock tree path arcs, whose early end is now the SRAMs (109.5 to 206.0 ps at FF and 190.5 to 354.1 ps at SS in the view, against a register mean of 188.4 and 325.0 ps). Commit c32a91f balances against the interface figures instead. None of these was run again on a rebuilt top.

Kit hold buffers at the top
---------------------------

After the first clean build of release 1.1 the top still held 2,930 hold-fixing cells against its bound of 2,820, and revision B's top 3,330 against 2,937. Most of them came in the ECO (``RSZ-0046``: 971 scan inputs to repair on the routed clock), about two BUFx2 on each link that it mended. The kit's hold buffers, HB1xp67 to HB4xp67, give more delay than a BUFx2 for less area, and the platform's ``*xp*`` pattern bars them. The tree stage of the top was run again on the clean build's placement with one of them allowed at a time (a trial dont-use list, not committed; 4 threads, commit f30ec9f otherwise). With all four allowed, the resizer chose HB4xp67, and that run went on to global route in the working build before it was stopped.

.. list-table::
   :header-rows: 1

   * - Hold buffer allowed
     - Functional pass, endpoints
     - Scan pass, endpoints
     - Hold-fixing cells after the tree
     - Hold after the tree (FF, SS)
     - Register spread at SS and FF
   * - none (clean build)
     - 603
     - 438
     - 1,048 BUFx2
     - +9.0, +14.1 ps
     - 61.3, 49.2 ps
   * - HB1xp67
     - 603
     - 410
     - 831 HB1xp67, 1 BUFx2
     - -7.4, -18.7 ps (``RSZ-0064``)
     - 61.3, 49.2 ps
   * - HB2xp67
     - 861
     - 374
     - 1,427 HB2xp67, 1 BUFx2
     - +9.0, +14.1 ps
     - 110.6, 66.3 ps
   * - HB1xp67 to HB4xp67 (HB4xp67 chosen)
     - 910
     - 204
     - 534 HB4xp67, 1 BUFx2
     - -4.6, -13.9 ps (``RSZ-0064``)
     - 78.3, 49.2 ps

With HB4xp67 the global route stage added 100 more and left hold at -25.6 ps at SS (634 hold-fixing cells, against 1,234 BUFx2 in the clean build at the same stage). The repair stopped at the scan enable input of ``u_input_stage/in_credit_q``, a port path that no hold buffer lies on, and the SS miss grew with each stage. With HB2xp67 the functional pass started from 861 endpoints instead of 603, and the spread of the register clocks at SS grew from 61.3 to 110.6 ps. The cells that moved the tree were not traced. None of the three gave fewer cells and met hold, so the kit's hold buffers stay barred, and their pin access was not judged on a routed database.

Top ECO after the first clean build
-----------------------------------

The first clean build of release 1.1 (``runs/make-signoff.rst``) left four items at the top: ``u_compressor_0``'s registers +38.4 ps after the top's at FF (bound 30 ps), 10.1 ps of hold into it in flat timing against the plan's 15 ps, 35 output arcs of the engine's views 10.2 to 13.9 ps early, and 2,930 hold-fixing cells against the bound of 2,820. Each was traced on that build and changed in commit 4de2bd4. The runs below were made in the working build, a copy of the clean build in the same clone (``/var/cache/dcmp/clean11``, 11 threads for the top, 4 for the trial of the ECO alone).

Boundary skew. The ECO balanced each partition's clock pin at SS alone. Its SLVT swaps brought ``u_compressor_0`` to +16.9 ps at SS and left +30.4 ps at FF in its own session, and the clock path to that pin is heavier in wire than the others, so it stands later at FF. The ECO now judges both corners, may take out any delay buffer of a chain but the last, and keeps the clock nets' wires when it routes the other nets again. A trial of the ECO alone on the clean build's routed top took out ``u_compressor_0``'s first delay buffer (-5.1 ps at SS and +16.0 ps at FF in its session), and ``make check-clock-insertion`` on its routed result passed with a worst boundary skew of 21.9 ps (``u_compressor_0`` +11.7 ps at SS and +21.9 ps at FF). The session still reads a partition's pin 4 to 17 ps earlier against the top's registers than the check does on the routed result. That difference was not traced.

Engine outputs. The engine's views time an output along its driver's table at the load and leave out the resistance of the wire from the driver to the pin. At zero load the view and flat timing agree exactly (``m_axis_tdata[48]``, 447.2 ps at FF on both sides). With the check's 10 fF load the view adds 10.3 ps from the driver's table and flat timing 24.2 ps, 23.5 of them in 2.76 kohm of M2 from a port buffer 85 um away. Over the 147 AXI outputs the difference follows the port wire's resistance, about -5.3 ps a kohm at FF. In release 1.1 the output stage shrank under storage clock gating and its registers and port buffers sit 26 um further from the east edge than in release 1.0 (median port wire 83 um against 56 um). Every driver stands either within 4.5 um or more than 77 um from its pin. The ECO now places a BUFx2 3 um inside the die in front of each functional output whose driver is more than 60 um away, 141 ports in both revisions. On a copy of the clean build's top with those buffers, timed on a placement estimate at FF, the worst output arc of the view came within 0.5 ps of flat timing, against 10.5 to 20.6 ps before on the same estimate.

Scan order inside a leaf. At the tree stage the chains are now taken leaf by leaf with each leaf's registers latest clock first at FF. On the clean build's placement the scan pass repaired 410 scan inputs with 317 buffers at the tree (438 and 306 before) and 56 with 54 at global route (131 and 130), and the routed top before its ECO had no buffered link inside a leaf in either order.

Boundary margin at scan inputs. On the routed top before its ECO, timed with its own extraction and the flow's constraints, every one of the 4,201 scan links inside a leaf had at least 9 ps of hold at FF (median 15.9 ps), yet the clean build's ECO put 972 buffers on 490 of them. Its scan pass started from 971 scan inputs, led by ``u_spine_collect/lane_data_q``. Those are the registers that capture compressor outputs, whose clock pins carry 31 ps of extra hold uncertainty for the functional repair, and a pin's uncertainty reaches its scan input too. The ECO now sets those registers back to the specification's uncertainty after the functional pass, and a register whose scan input a partition drives keeps the boundary margin. Revision B's top stage does the same.

Stream partition outputs. With the scan inputs repaired apart, the rebuilt top's ECO left flat timing (``make check-flat-timing`` on the ECO's own extraction) at -9.1 ps of hold from ``u_stream/u_byte_funnel/out_keep[5]`` into ``u_output_stage/capture_keep[5]``, over 330 endpoints under 15 ps, and 12.6 ps out of ``u_compressor_2``. The stream partition's clock pin had landed 13 ps earlier against the top's registers than in the clean build, and its fast view reads its outputs early as the compressor's does, so its capturing registers had been repaired with the level's own 4 ps margin. The registers that capture any partition's outputs now get the boundary margin and 25 ps of extra hold uncertainty for the repair (20 ps before), in revision A's ECO and revision B's top stage.

.. list-table::
   :header-rows: 1

   * - Top ECO (revision A)
     - Scan pass, endpoints
     - Hold-fixing cells
     - Worst boundary skew
     - Flat timing
   * - clean build, commit f2c3b9f
     - 971
     - 2,930
     - 38.4 ps (FAIL)
     - hold into ``u_compressor_0`` 10.1 ps (FAIL)
   * - tree latest first, balance at both corners, kept clock wires, engine outputs buffered (stopped in its route)
     - 858
     - not counted
     - not measured
     - not run
   * - the same, scan inputs of the capturing registers at the specification's uncertainty
     - 198
     - 1,653
     - 20.6 ps (PASS)
     - hold -9.1 ps out of ``u_stream`` (FAIL)
   * - the same, stream outputs in the boundary, 25 ps extra (commit 4de2bd4)
     - 195
     - 2,316
     - 22.0 ps (PASS)
     - PASS, setup +7.7 ps, hold +4.1 ps, compressor paths at least 23.5 ps

The flat timing of the third row comes from the ECO's own extraction (``6_final.spef``), since sign-off did not run on it. No link inside a leaf carries a hold buffer in the last two, and 82 of the 521 links between leaves carry 95.

Sign-off of the last row (``make signoff-dcmp SIGNOFF_RECORD=--record``, ``runs/signoff/dcmp.txt``) passed 28 checks, DRC, LVS, IR (1.90%) and goals among them, and failed ``slack`` on one output budget::

    fail output_setup/func/SS: -0.002431 ns (at least 0), u_compressor_3/scan_out[1] to scan_out[13]; 1 of 210 endpoints miss

Hold is +5.7 ps at FF and the engine draws 178.49 mW. In the first clean build the same path read +19.1 ps. Its four buffers (``place3970`` to ``place3972``, ``place2088``) are the base run's, and their wires, routed again in the ECO, came out 25.6 ps slower. The ECO's session does not see that, since it reads the wires before it routes them again. Flat timing, which times the compressor's own netlist, reads +7.7 ps of setup at worst. The late checks of revision A on this build, on sign-off's extraction, all passed: ``check-flat-timing`` (as above), ``check-engine-lib`` (within 3.6 ps, every AXI output within 0.8 ps), ``check-ir-split`` (2.664%) and ``check-recovery-goals`` (2,316 hold-fixing cells, 11.32 mW outside the partitions). The database checks passed too, but for ``check-utilization`` on the stream partition: ``check-clock-insertion`` (22.0 ps), ``check-scan-shift``, ``check-xprop``, ``check-outline``, ``check-slvt``, ``check-channels`` and ``check-mutant-proofs``.

The working build's ECO ran three times on this commit. The make that built it wrote its stamp at 05:42. A make of the database checks that had started before the change, and so held the older script's hash, found the stamp stale and ran the ECO again with the file as it then stood (the new script), and a make of revision B then started a third run, which was stopped; the stamp was written again by hand with the new hash. Sign-off read the first run's database, and the late checks and revision B's top the second's (the engine's views were written while the second run ended, and ``check-engine-lib`` held them to flat timing of the second within 3.6 ps). Both give 2,316 hold-fixing cells and a netlist of the same size; they were not compared byte for byte. The tree stage ran with ``flow/dcmp/cts_post.tcl`` as committed but for the wording of one comment.

Revision B's top stage ran on that top (``make FLOW_VARIANT=revb revb-dcmp``, commit 4de2bd4, 11 threads). Its boundary repair counted 1,252 registers that capture partition outputs, and its passes repaired 199 functional endpoints and 126 scan inputs (12 ps). It routed every signal net but the clock nets again (20,677 nets) in five iterations to 0 violations (26,396, 1,091, 699, 12, 0). Its final database holds 2,642 hold-fixing cells against the bound of 2,937 (3,330 in the first clean build, 5,874 in release 1.0), counted by name. On its own extraction ``make FLOW_VARIANT=revb check-flat-timing`` passed (setup +34.6 ps, hold +3.3 ps, compressor boundaries at least 18.8 ps), and ``check-clock-insertion`` (worst boundary skew 20.1 ps), ``check-engine-lib`` (within 3.7 ps), ``check-outline`` and ``check-pins`` (2,488 ports, none moved) passed. A first run of this stage was stopped by the kernel's out-of-memory killer while revision A's sign-off and two makes of its checks ran beside it.
Its sign-off (``make signoff-dcmp_revb SIGNOFF_RECORD=--record``) had passed every check but ``drc``, which was still running, when the machine that held the working build stopped. It gave no verdict, and the working build was lost with that machine.
