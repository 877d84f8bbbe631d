Top ECO on the routed database
==============================

The first sign-off of the routed top (``runs/signoff-a.rst``) left three kinds of miss that belong to the routed database rather than to the plan: slew on the ``scan_en`` tree of the output buffer, hold at FF on two input ports, and partition clock pins that ran up to 35.4 ps after the top's registers at SS. They were repaired in a scripted stage, ``make eco-dcmp`` (``flow/scripts/eco_top.tcl``), which starts from the base run's ``6_final.odb`` with its extracted parasitics and writes ``6_1_fill.odb`` of the flow variant ``eco``. The flow's final report and GDS steps then continue from there, and sign-off, hand-off, pictures and the project's checks read the top from that variant.

Causes
------

* Slew. The tree that drives SE of the output buffer's 1,024 storage flops was built at placement and passed the flow's repair at global routing. Detailed routing put its last nets on resistive wires: ``place5162`` (BUFx10, 113 loads, 139 fF) switches in 92 ps, but the wire adds 189 ps and SE sees 571 ps. The flow's own extraction showed the same 198 pins, so the miss came from routing, not from the sign-off extraction.
* Hold. The top's routed clock tree came out 45 ps faster than the tree builder's estimate, which moved the reference register of the input budgets against the capture registers of ``s_axis_tdata``.
* Skew. The same faster tree left the partitions late, since their insertion is fixed by their views.

The stage
---------

* Clock balance. A delay buffer between two others in a partition's chain is taken out, which saves exactly its own delay because the chain's buffers stand together. The first and the last buffer drive long wires and stay, and are made SLVT where no middle buffer is left. Two trials failed first: taking out the first or last buffer moved the arrival by up to 85 ps in an estimate without parasitics on the changed net, and a BUFx4 in place of the last BUFx2 was slower, since its input loads the tree's leaf.
* ``repair_design`` with 10% slew and capacitance margins on the extracted parasitics: 35 buffers on 34 nets.
* ``repair_timing -hold`` with the flow's 15 ps margin, leaving 25 ps of setup slack: 172 hold buffers.
* Only new and resized cells are legalized (average displacement 0.0 um, largest 17.4 um), their nets and the three collect nets of the routing markers are rerouted (211 nets), and detailed routing runs to its end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - Pins over the slew limit at SS
     - 198, worst 588 ps
     - 0
     - sign-off ``electrical``
   * - Hold at FF
     - -2.6 ps, 2 endpoints
     - passed
     - sign-off ``slack``
   * - Worst boundary skew at SS
     - +35.4 ps (``u_compressor_3``)
     - +23.1 ps (``u_compressor_3``)
     - ``make check-clock-insertion``
   * - Boundary skew at FF
     - -3.3 to +16.1 ps
     - -10.3 to +10.9 ps
     - ``make check-clock-insertion``
   * - Routing violations
     - 3 end-of-line keep-outs
     - the same 3
     - detailed routing, 36 minutes on eight threads

A first round without the setup margin on hold repair passed slew and hold at sign-off but missed setup by 6.4 ps at SS on ``m_axis_tready`` (21 endpoints, 82 ps in all): its hold buffer at the port cost 42 ps, while the ECO session, which has no parasitics on new nets, read that path 20 ps better than sign-off. The margin of 25 ps comes from that difference.

The end-of-line markers stayed because they come from the stream partition's abstract. Each pin there is only its 38 nm stub at the partition's edge, so the top's router reads the end of its wire on the stub as a line end beside the partition's next wire, while in the layout the partition's own wire carries the line on. Carrying the pin's own wires was tried in its port, in three steps:

.. list-table::
   :header-rows: 1

   * - Port
     - Result
   * - stub plus every wire of the pin's net in the 0.1 um window around it
     - a three-iteration detailed routing of the ECO'd top's DEF with the stream's abstract so rewritten (scratch session) ended with no violation; the top's rebuild on such views stopped in macro placement (MPL-0005 at ``u_compressor_0/deal_data[117]``, whose port took a wire on the next track)
   * - the same, on the pin's own track only
     - floorplan and placement passed, global routing failed with 880 overflow on M2 and M3 over the compressors (y 91 to 98 um, GRT-0116): a port could reach 7 um into the block (``deal_data[1]``, 91.71 to 98.55 um), and the router took such pins in the block's covered gcells
   * - stub only (as before)
     - back in place, since it routes with the three markers
   * - on-track wires clipped to the window (scratch script, not in the flow)
     - the same scratch routing of the ECO'd top's DEF ended with no violation; macro placement and global routing of a rebuild have not been run with it

A rebuild of the top on the array-mapped stream partition with stub-only abstracts reached detailed routing at the end of this work (0 global-route overflow, setup +1.4 ps at global route, 26.6 minutes of detailed routing on twelve threads) with one marker left, at ``stream_collect_data[4]``. It has not been through the ECO stage or sign-off.

Sign-off and the project's checks
---------------------------------

The full ``signoff run`` of the ECO'd top (``runs/signoff/dcmp.txt``, with ``--record``) ended SIGNOFF OPEN: 27 checks passed, among them ``slack`` (setup +21.5 ps at SS on ``scan_out[13]``, hold +5.6 ps at FF on a scan input of the spine), ``electrical``, ``ir``, ``lvs`` and ``drc`` (55 minutes, 188 windows). Open were ``routing`` (the three markers, pending) and ``levels``, because the stream partition's own run on the netlist that the top was built on was OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clock-insertion``
     - PASS, worst boundary skew +23.1 ps at SS
   * - ``check-scan-shift``, ``check-xprop``
     - PASS, 38 chains on the ECO's netlist
   * - ``check-ir-split``
     - PASS, VDD 1.96% at the top plus 0.82% in the compressor, 2.77% of 3%
   * - ``check-utilization``, ``check-slvt``, ``check-channels``
     - PASS (top SLVT 0.2%)
   * - ``check-flat-timing``
     - FAIL: every path meets (setup +11.0 ps, hold +5.6 ps), but hold out of ``u_compressor_1`` is 11.2 ps at FF, under the plan's 15 ps at compressor boundaries (16 endpoints, ``done_raw`` to ``u_spine_control/stream_done_raw[1]`` the worst)

The flat miss follows from the clock balance: taking a delay buffer out in front of ``u_compressor_1`` made its registers 18 ps earlier at SS and 10 ps at FF, and its outputs reach the top's registers that much earlier. The ECO's hold repair reads the compressor through its timing view, with the flow's 15 ps margin, in a session without parasitics on its new nets; flat timing, on the sign-off parasitics of both levels, reads the path at 11.2 ps. Which part of the difference comes from the view and which from the parasitics was not measured. The next build of the top is to repair hold at the compressor boundaries with a margin that covers that difference.

Rebuild on the array-mapped stream partition (commit 3ef7854)
-------------------------------------------------------------

The top was rebuilt from synthesis on the stream partition's new views (stub-only abstracts), through the flow to detailed routing on twelve threads, and put through the ECO stage with 10 ps of extra hold margin at the 580 registers that capture compressor outputs. The ECO session read setup -7.1 ps and hold -16.0 ps at its start, inserted 32 slew buffers and 442 hold buffers, took out one partition clock delay buffer (before ``u_compressor_1``), rerouted 470 nets and ended with one routing violation, the end-of-line marker at ``stream_collect_data[4]``.

Its full ``signoff run`` (``runs/signoff/dcmp.txt`` as of that commit's record, 50 minutes of ``drc``) ended SIGNOFF OPEN with 28 checks passed, ``levels`` among them; setup +3.1 ps at SS, hold +15.0 ps at FF, power 190.4 mW at TT. Only ``routing`` was open, on the one marker.

``make check-flat-timing`` on it: every path met (setup +9.6 ps, hold +6.5 ps), and hold out of ``u_compressor_1`` rose to 16.3 ps, but two paths out of ``u_compressor_2`` read 13.9 ps (``collect_data[26]`` to ``u_spine_collect/lane_data_q[2][26]``, no hold buffer on it), so the check failed on the plan's 15 ps. That path has no buffer because the ECO read it above its 25 ps. The cause is in the compressor's fast view: a scratch session on the compressor's routed database at FF, with one corner loaded, timed each of its 149 outputs from ``clk``. The view's arc for ``collect_data[26]`` (about 250 ps at the load it sees) equals the late arrival without derate (249.3 ps), while the early arrival with the partition's 0.95 derate is 229.8 ps; the top derates the view's single arc by 0.95 for hold, 236.8 ps, so it reads that output 7 ps late. Over the 149 outputs the difference is 5.8 to 15.8 ps (median 7.1), and the parasitics of sign-off's FF extraction add the rest of the 11 ps seen. The ECO's extra margin at those registers is raised from 10 to 20 ps.

Clipped ports and the ECO with full routing (commits bb8cfcb and 0001d69)
--------------------------------------------------------------------------

The port clipped to the pin's window went into the abstract script (``flow/scripts/abstract_pins.py``): each port now holds the pin's stub and the partition's own wires on the pin's track within 0.1 um of it (357 port shapes on 287 compressor pins, 807 on 625 stream pins). The top was rebuilt on those views from synthesis in a second checkout of the same content on four threads: macro placement passed, global routing had no overflow (M2 24.7%, M3 9.2%, M4 16.5% used), and detailed routing ended with no violation after five iterations (55 minutes). The partitions' views were then regenerated in this checkout and were byte-identical to the second checkout's, so the top's build was carried over.

The ECO stage on it, with the extra hold margin at compressor outputs raised to 20 ps, ran twice:

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - incremental routing of the changed nets
     - 25 slew buffers, 1,053 hold buffers on 875 endpoints, 1,021 nets to route; detailed routing stopped in its third iteration with DRT-1231 on ``u_apb_regs/event_ack$_SDFFE_PP0P_/SI``, a pin of an untouched net with no new cell near it (a scratch session that stopped after legalization put no new cell near it, and the fully routed database gives the pin a preferred access point). A second ``detailed_route`` in the same session on all nets stalled at 202 violations and was discarded
   * - setup repair ahead of hold repair, then every signal net routed again on the kept global routes
     - session setup -6.3 ps and hold -7.6 ps at its start, +7.2 ps and 15.0 ps after repair (4 cells resized for setup); SLVT delay buffers before ``u_compressor_0`` and ``u_compressor_2``, one delay buffer out before ``u_compressor_1``; largest legalization move 29.1 um; 27,004 nets routed in 20.7 minutes on twelve threads to no violation; wire 295,284 um, 251,975 vias

The sign-off of that database (below) failed ``electrical`` on one pin. A buffer that the ECO's slew repair inserted (``wire9769``, BUFx2) drives a 114 um route with 31.9 fF of wire to ``g_spine_deal[3].u_spine_deal/_718_/A2``, where the slew is 363 ps at SS against the limit of 320: the ECO session reads new nets without parasitics. In a scratch session on the routed ECO's extraction, a BUFx6f there gave 281 ps and a BUFx4 301 ps; an SLVT BUFx2 gave 343 ps. A second session that repairs slew on the ECO's own extraction (8 buffers on 8 nets, 16 nets to route) stopped in incremental routing with DRT-1231 on the same pin, ``u_apb_regs/event_ack$_SDFFE_PP0P_/SI``, after 18 minutes, so it is not part of the flow; the miss is pending. A repair of the slew ahead of the full routing, on placement estimates of the new nets, is the next step.

Sign-off of the top on clipped ports (commit 0001d69)
------------------------------------------------------

The full ``signoff run`` of that database (``runs/signoff/dcmp.txt``, recorded in ``runs/signoff.csv``; 37 minutes of ``drc`` on twelve jobs) ended SIGNOFF OPEN: 28 checks passed, among them ``routing`` (no marker left, so its pending row was removed), ``slack`` (setup +18.6 ps at SS, hold +14.2 ps at FF), ``lvs``, ``drc`` (188 windows), ``ir`` and ``levels``. Open is ``electrical``, on the one pin described above. Power 190.4 mW at TT.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clock-insertion``
     - PASS, boundary skew +2.9 to +14.2 ps at SS and -13.1 to +3.5 ps at FF (bound 30 ps); both partitions within 0.1 ps of their interface figures
   * - ``check-scan-shift``, ``check-xprop``
     - PASS, 38 chains on the ECO's netlist
   * - ``check-ir-split``
     - PASS, VDD 1.96% at the top plus 0.82% in the compressor, 2.77% of 3%
   * - ``check-utilization``, ``check-slvt``, ``check-channels``
     - PASS (top SLVT 0.2%, widest channel 9.72 um)
   * - ``check-flat-timing``
     - FAIL: setup -7.6 ps at SS in ``func`` (TNS -12.0 ps), from ``scan_in[12]`` to scan inputs of ``u_compressor_3`` (``u_dictionary/entry[1][294]`` the worst); hold +6.5 ps; every compressor boundary at least 19.9 ps (``u_compressor_2`` out of, the lowest), so the plan's 15 ps is met

The setup miss runs through ``wire9779``, another buffer that the ECO's slew repair inserted, whose output slew is 120.7 ps at SS on its new route, and then through two hold buffers inside the compressor on its scan input. The top's own run, which reads the compressor through its view, passes the same path. Both this miss and the slew miss come from the ECO reading new nets without parasitics.

Parasitics of new nets and partition input transitions (commits fdd4b1f, 34ada9b and b2287e0)
-----------------------------------------------------------------------------------------------

The ECO session read every net that a repair created without parasitics, so its slew repair could buffer a long route into a miss. From commit fdd4b1f each net that a repair creates or changes gets a placement estimate, while the others keep the base run's extraction (``est::set_parasitics_src placement`` once the clock edits are done; set before them, the repair stopped with EST-0104 on their nets). The first ECO of that kind left no slew violation in its session, needed 345 hold buffers on 877 endpoints instead of 1,053 and routed 27,043 nets to no violation in 20.3 minutes on twelve threads. Its sign-off passed every check but one: ``electrical`` failed only because the pending row for the old slew pin had nothing left under it. Setup was +2.2 ps at SS on ``scan_out[13]``, hold +9.5 ps at FF on ``scan_in[22]``.

Flat timing of that database still missed setup by 2.8 ps on ``scan_in[12]`` into ``u_compressor_3``, and its new transition check failed on three pins inside ``u_compressor_2``::

    Pin                                   Limit   Slew  Slack
    u_compressor_2/hold5619/A             320.0  626.2 -306.2 (VIOLATED)
    u_compressor_2/hold5225/A             320.0  480.2 -160.2 (VIOLATED)
    u_compressor_2/hold5272/A             320.0  433.7 -113.7 (VIOLATED)

These are the compressor's own hold buffers behind its scan inputs, fed from the top over long routes. The partitions' views carry no transition limit on their inputs, so neither the top's flow nor its sign-off sees them, and the views' setup arcs, taken with an ideal input transition, read the ``scan_in[12]`` path with 57.2 ps of slack where flat timing reads -2.8 ps. Of the partitions' 892 data inputs, 193 were over 100 ps at SS on that database. The ECO stage now puts a BUFx4 (the driver that each partition was signed off with) 1.5 um outside the partition's edge in front of each input over 100 ps, and gives the partitions' clock pins 70 ps more setup uncertainty for its repair, so that scan inputs keep what the views overstate.

The first round with those changes (commit 34ada9b) buffered 192 inputs and routed to no violation, and its flat timing met setup (+6.9 ps) with every compressor boundary at least 21.3 ps. Its sign-off missed setup by 0.4 ps on ``scan_out[13]`` and slew on two pins by up to 4.8 ps (``partition_input9903/A`` at 324.8 ps, a new net that the placement estimate had read more than 10% low). Two causes were found and fixed for the next round:

* The port budgets count from the register nearest the mean clock arrival, and the ECO session used the base run's choice, made before the tree was routed. The session read ``scan_out[13]`` at least 27 ps better than sign-off did. The ECO now reads the constraints again on the extraction, as sign-off does, which moved its starting setup from -6.3 to -0.8 ps.
* The slew repair keeps a 25% margin instead of 10% (113 nets repaired instead of 28), and setup is repaired to 10 ps.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Session after repair
     - Sign-off
     - Flat timing
   * - new nets estimated (fdd4b1f)
     - setup +29.2 ps, hold 15.0 ps, 0 slew violations; 25 slew and 345 hold buffers
     - OPEN only on the stale pending row; setup +2.2 ps, hold +9.5 ps, 190.4 mW
     - setup -2.8 ps, hold +4.8 ps; 3 pins over the transition limit inside ``u_compressor_2``
   * - partition inputs buffered (34ada9b)
     - setup +9.3 ps with 70 ps extra at the partitions, hold 15.0 ps; 192 input, 28 slew and 345 hold buffers; 0 routing violations after 30.5 minutes of routing beside a sign-off run
     - FAIL: setup -0.4 ps (``scan_out[13]``), 2 slew pins over by up to 4.8 ps; hold +9.0 ps; ``drc`` passed (60 minutes); 190.4 mW
     - setup +6.9 ps, hold +2.8 ps (``scan_in[22]``), compressor boundaries at least 21.3 ps; 2 pins over the transition limit by up to 4.8 ps

The round of commit b2287e0 started its session at setup -0.8 ps and hold -2.7 ps on the constraints read again (the base run's choice of reference register had given -6.3 ps). It buffered 192 partition inputs, inserted 128 slew buffers on 113 nets, resized 48 cells and inserted 2 buffers for setup, and 357 hold buffers on 844 endpoints. Setup ended at 3.7 ps in the session, with three endpoints left under the 10 ps target, the worst a path into ``u_compressor_3/scan_en`` that carries the 70 ps of extra uncertainty. The largest legalization move was 28.2 um, and 26,797 nets were routed in 33.9 minutes on eight threads to no violation (wire 296,536 um, 253,248 vias).

.. list-table::
   :header-rows: 1

   * - Check on the round of commit b2287e0
     - Result
   * - ``signoff run`` in full (``runs/signoff/dcmp.txt``)
     - SIGNOFF PASS, 29 checks passed (``drc`` 46 minutes on ten jobs); setup +1.7 ps at SS (``scan_out[12]`` from ``u_compressor_3``), hold +10.2 ps at FF (``scan_in[22]``); power 190.4 mW at TT
   * - ``check-flat-timing``
     - PASS: setup +11.3 ps, hold +6.5 ps; no pin over its transition limit (10.4 ps to spare at SS); every compressor boundary at least 19.1 ps (``u_compressor_2`` out of, the lowest)
   * - ``check-clock-insertion``
     - PASS, boundary skew +0.4 to +23.7 ps at SS and -15.3 to +3.9 ps at FF (bound 30 ps); both partitions within 0.1 ps of their interface figures
   * - ``check-scan-shift``, ``check-xprop``
     - PASS, 38 chains on the ECO's netlist, outputs known and reset flops at their reset values
   * - ``check-ir-split``
     - PASS, VDD 1.96% at the top plus 0.82% in the compressor, 2.77% of 3%
   * - ``check-utilization``, ``check-slvt``, ``check-channels``
     - PASS (top SLVT 0.3%, widest channel 9.72 um)

The first sign-off of this database was stopped during ``drc``, after every other check had passed but ``electrical``, which failed only on the pending row of the old slew pin, now with nothing under it. The row was removed and the run repeated in full. Flat timing and the checks above read the extraction and netlist of that first run, which came from the same database.
