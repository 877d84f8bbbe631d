Revision B top
==============

Revision B's top is revision A's routed top (the ECO variant's ``6_final.odb``) with revision B's compressors on a die 4.86 um shorter at the south, built by a scripted stage, ``make FLOW_VARIANT=revb revb-dcmp`` (``flow/scripts/revb_top.tcl``), and then repaired for transition on its routed extraction (``flow/scripts/revb_extract.tcl`` and ``flow/scripts/revb_eco.tcl``, section Transition repair below). The flow's final report and GDS steps continue from the repair's ``6_1_fill.odb``. The stream partition, the top's own cells and its clock tree keep revision A's places, the clock tree keeps revision A's wires but for one net that the repair routes again on M6 and M7, and every signal net is routed again.

The stage
---------

* Outline. The die's lower edge moves from 0 to 4.86 um and the core with it. No row of the top lies in the strip, since the compressors stand on the south edge.
* Compressors. Revision B's abstract is read into a library of its own and every compressor takes it as its master. It keeps the compressor's own coordinates and has its ``ORIGIN`` at the die's lower-left corner (``flow/scripts/abstract_outline.py``), so each instance keeps its origin, its pins and its GDS, and its outline now starts at the engine's new edge.
* Tracks. Each horizontal track grid keeps its positions and loses the tracks in the strip (``flow/scripts/tracks.tcl``).
* Grid. The supply wires are built again by ``pdngen`` from revision A's grid script on the new die. The straps on layers that the top's signals use (M6 in the rows) keep revision A's positions among the routed wires; the M8 straps follow the new edge, and a second set halves their pitch (below).
* Wires at the compressor pins. Revision B's abstract carries the compressor's own wires near each pin, which differ from revision A's. The router's checker runs along each compressor's north edge, every top net in its markers loses its wire, the top is routed globally again to guide those nets, and the detailed router routes them while every other net keeps its wires.
* Feed points. ``make FLOW_VARIANT=revb bumps`` writes ``signoff/dcmp_revb_bumps.toml`` from the new M9 straps. The bump array stays where it is; the strip takes the lowest row of VDD pad points (y 4.8 um), so VDD has 132 feed points and VSS 144.

Findings and fixes
------------------

A first round put the compressors' abstract at their die's lower-left corner by moving its geometry down by 4.86 um, with a ``FOREIGN`` offset for the GDS, and moved each instance up by as much. Its sign-off (``signoff run``, full) failed three checks:

* ``lvs``: "u_compressor_0 (dcmp_compressor) is not at its place in the GDS" for all four. The merged GDS was right, since KLayout honours the ``FOREIGN`` offset, but the instances' origins had moved. The abstract now keeps the compressor's own coordinates with ``ORIGIN 0 -4.86``, so an instance keeps its origin and only its outline starts higher; ``lvs`` then passed.
* ``routing``: 11 markers on M3 at the compressors' north edges (end-of-line keep-out, end-of-line spacing, spacing and one short) between the top's wires of ``lane_deal_data[392]``, ``[314]`` and ``[94]`` and revision B's pin shapes. The stage now finds such nets with the router's checker and routes them again; ``routing`` then passed with no marker.
* ``ir``: VSS 2.556% at ``u_compressor_0`` (62.478, 28.081), over the top's 2% share (VDD 1.853%). The strip took the lowest row of VDD feed points, and revision A's M8 straps, 21.6 um apart, fed the compressors from far. A second set of M8 straps halves their pitch; ``ir`` then read VDD 1.489% and VSS 1.868%, below revision A's 1.955% and 1.914%.

The second round passed every check but two. ``slack`` failed by 2 ps of hold at FF on one endpoint, ``u_compressor_1/collect_data[118]`` into ``u_spine_collect/lane_data_q[1][118]``, where the stage's session read +1.2 ps: revision B's compressor drives its outputs with other delays than revision A's, and the compressor's fast view reads them early. ``levels`` failed because the compressor's own run had failed ``electrical`` at that time (``runs/revb-compressor.rst``). The stage now repairs hold on the paths out of the compressors as revision A's ECO does (20 ps of extra hold uncertainty at the 580 capturing registers for the repair, the flow's 15 ps margin, 25 ps of setup kept): 233 hold buffers (BUFx2) for 225 endpoints, with fill removed first and placed again, and 465 nets routed again. The repair's own summary says 38 buffers, since its count starts again during the run (its table drops from 92 to 2 at iteration 100); the final DEF against revision A's holds 233 new ``hold*`` cells and no other new cell, and sign-off's ``frozen`` counts 233 cells added, 0 resized and 551 nets routed again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (clean run of 9c0cc98)
     - Revision B, fourth round (sign-off of commit 8a4d34c)
     - Source
   * - Die
     - 515.052 x 174.96 um, 90,113 um2
     - 515.052 x 170.1 um, 87,610 um2
     - sign-off ``goals``
   * - Setup at SS, internal and at the ports
     - +1.7 ps (``scan_out[12]``)
     - +56.8 ps; ports +28.2 ps (``u_compressor_3/scan_out[1]`` to ``scan_out[13]``)
     - sign-off ``slack``
   * - Hold at FF
     - +10.2 ps
     - +12.6 ps (second round: -2 ps on one endpoint)
     - sign-off ``slack``
   * - Static IR drop, VDD and VSS (share 2%)
     - 1.955% and 1.914%
     - 1.489% and 1.868%
     - sign-off ``ir``
   * - Routing markers, DRC, LVS
     - none
     - none
     - sign-off ``routing``, ``drc``, ``lvs``
   * - Kept clock tree, placement, pins and pin order against revision A's routed top
     - 
     - 0 changes
     - sign-off ``frozen``
   * - Boundary skew, SS and FF (bound 30 ps)
     - +0.4 to +23.7 ps, -15.3 to +3.9 ps
     - -3.4 to +19.4 ps, -18.3 to +0.5 ps
     - ``make check-clock-insertion``
   * - Power at TT, workload
     - 190.4 mW
     - 190.8 mW
     - sign-off ``power``

The sign-off summaries of the first and second rounds are ``runs/signoff/dcmp_revb_round1.txt`` and ``runs/signoff/dcmp_revb_round2.txt``. The third round's sign-off run left out ``drc``, the bench and the checks that rest on it (``bench``, ``coverage``, ``mutants``, ``gatesim``, ``rtl``), which the second round had passed on the same netlist less the hold buffers; its summary is ``runs/signoff/dcmp_revb_round3.txt``. Hold passed (+12.6 ps at FF, worst a register to register path of the input stage), setup at SS read +56.5 ps inside the top and +28.5 ps at the ports, IR drop 1.489% (VDD) and 1.868% (VSS), ``frozen`` found 0 changes to the kept clock tree, placement, pins and pin order, ``levels`` passed, and ``routing`` found no marker. ``lvs`` failed on one short in the merged GDS, ``lane_deal_data[61]`` to ``lane_deal_data[94]``, where ``[94]`` is one of the nets that the stage routed again at ``u_compressor_3``'s pins. Neither the router's checker nor the routing trace on the database saw it, so the other side had to be compressor metal that the abstract did not carry. ``slack`` and ``frozen`` failed only because the pending rows that this round cleared were still listed.

Fourth round
------------

The short lay 50 nm inside ``u_compressor_3``'s north edge. Inside the compressor, ``deal_data[61]`` reaches its pin with a jog: an M3 wire one track west of the pin (x 24.561 um in the compressor) up to y 98.505 um, then M2 over to the pin's track::

    NEW M2 ( 24561 98397 ) VIA23
    NEW M3 ( 24561 98397 ) ( * 98505 )
    NEW M2 ( 24561 98505 ) ( 24633 * )

The top's ``lane_deal_data[94]`` came down that same M3 track from the north and turned east on M4 at y 98.508 um to reach ``deal_data[94]``. Both M3 wires overlap from y 98.499 to 98.514 um. The abstract did not show the jog. Its generator leaves a window of 0.1 um around each pin open on M3 to M6, where the pin's own wires lie, and only the wires on the pin's own track become port shapes, so a wire of the pin's net that leaves the track inside the window was neither a port nor an obstruction.

Revision B's abstract now gives every such piece back as an obstruction at its drawn size, off the pin's track column (``flow/scripts/abstract_windows.py``, after ``abstract_outline.py``): 20 M3 pieces at 10 of the 288 pins. Revision A's abstract keeps its open windows, since its views were signed off and its top passed ``lvs``, so no top wire meets such a jog there. The stage then found 466 nets to route again (465 in the third round), and the detailed router ended with no violation after four iterations (773, 107, 95 and 0 violations).

The fourth round's full sign-off run (``make signoff-dcmp_revb SIGNOFF_RECORD=--record``, commit 8a4d34c's content) gave SIGNOFF PASS with 30 checks passed and ``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable: setup +28.2 ps at the ports and +56.8 ps inside at SS, hold +12.6 ps at FF, IR drop 1.489% (VDD) and 1.868% (VSS), ``lvs`` with 0 shorts and 0 opens of 29,597 nets, ``drc`` on 188 of the 936 windows, ``frozen`` with 0 changes, and 190.8 mW at TT. Its summary is ``runs/signoff/dcmp_revb.txt`` and its figures are in ``runs/signoff.csv``. The run took 81 minutes with 14 jobs beside a clean ``make signoff``, 77 of them in ``drc``.

Flat timing on the third round (``make FLOW_VARIANT=revb check-flat-timing``, the partitions from their sign-off extraction, the top from the flow's) passed: setup +20.9 ps, hold +7.0 ps, every compressor path at least 19.0 ps. Scan shift through every chain (the top's 28 on the third round's netlist, the partitions' on their final netlists) and the four-state reset passed on revision B's final netlists.

Transition repair
-----------------

The clean build of commit d3b6238 failed sign-off's ``electrical`` on revision B's top at one pin, ``g_spine_deal[3].u_spine_deal/_696_/A2``, 332 ps against the 320 ps limit at SS in both modes. ``place3454`` (BUFx3) drives 153 um of M2 to M4 with about 40 vias to ``g_spine_deal[2]`` and ``[3]``: 178.6 ps at the driver, 332.0 ps at the far pin. ``revb_top.tcl`` routes every signal net again, so the route is not revision A's, and the stage repaired hold only. An OpenROAD session on that routed top read the pin at 225.2 ps on the global route's estimate and 218.1 ps on the placement estimate, so no margin on an estimate before routing would have caught it: the repair has to read the routed extraction.

The stage now ends with a repair on the routed extraction (``make FLOW_VARIANT=revb revb-dcmp``, second part):

* ``revb_extract.tcl`` extracts ``6_1_revb.odb`` (the output of ``revb_top.tcl``) with the rules of the flow's final step, in a session whose database is not written. It reads the pin at 332.0 ps, as sign-off does.
* ``revb_eco.tcl`` repairs only the nets with an input over 90% of the limit (288 ps): five nets, the four of ``g_spine_deal[3]`` at 291.7 to 332.0 ps and ``u_spine_collect/_1051_/B`` at 290.9 ps. All other nets are held (dont-touch), and the repair (``repair_design``, 25% slew margin, as in revision A's ECO) added 5 buffers and resized no cell, so every cell of revision A's top keeps its place for sign-off's ``frozen``. The same session routes again on M6 and M7 each clock net with a sink over 150 ps on the extraction (below). Every signal net is then routed again in the order of ``revb_top.tcl``, and the database is written with no extraction before it.

An extraction in OpenROAD writes every wire again without its patches (sign-off's ``routing`` check says as much: "extract_parasitics drops them, so write the database and the DEF before it"). That was the cause of the failures on the way, all on the build of commit d3b6238:

* Repair sessions that extracted before routing saw every dropped patch as a violation. Routing only the 10 changed nets reached 283,867 violations a fifth of the way through the first iteration (twice, with and without a full global route first); routing every signal net ended the first iteration at 65,946 violations (``revb_top.tcl``'s ended at 20,530) and broke 49 clock nets (DRT-0206), and again with the fill placed first. All stopped or failed.
* With the extraction moved to its own session (commit 78bca21), the route tracked ``revb_top.tcl``'s (26,694, 1,090, 740, 36, 7, 7 and 0 violations after successive iterations) and the session's own extraction read 0 slew violations. That session extracted once more after routing, for its summary, before writing the database: sign-off then found no patch on any wire and failed ``routing`` (15,014 minimum areas on M2, and corner spacing on M2 to M6) and ``lvs`` (3 wires of the database missing from the GDS), while ``electrical`` passed. The run was stopped there.
* Routing only the changed nets on the kept, patched wires stopped in the first iteration on a pin of an untouched net, ``u_spine_collect/lane_data_q[3][85]$_DFF_P_/SE`` (DRT-1231: no access point), as ``revb_top.tcl``'s own attempt once did.

The repair of commit 59d60ed routed with 0 violations after seven iterations and passed sign-off's ``electrical`` (13 of 13 items; ``runs/make-signoff.rst``). Its project checks then found ``u_compressor_3``'s registers +31.9 ps against the top's at FF (``check-clock-insertion``, bound 30 ps; +31.3 ps before the repair, so the repair did not cause it) and the hold into ``u_compressor_3`` at +14.8 ps at FF against the 15 ps margin at compressor boundaries (``check-flat-timing``). Both are the same late clock.

Clock net to ``u_compressor_3``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A's ECO balanced each compressor by removing delay buffers from its clock branch, and left one, ``u_compressor_3_clock_delay_14461``, on ``u_compressor_3``'s. Its input net, ``net4447``, runs 150 um from ``wire4453`` (BUFx16f) mostly on M3 and M4. On sign-off's FF extraction the wire took 60.0 ps and the buffer's input read 181.6 ps of transition, so the buffer took 41.9 ps (the same BUFx2 stage takes 17.2 ps on ``u_compressor_1``'s branch): 104.6 ps from ``wire4453``'s output to the compressor's clock pin, against 79.4 ps from ``wire4452``'s output to ``u_compressor_0``'s through two such buffers. The wire's delay is the same at both corners while the cells' shrink at FF, so the branch was late at FF (+31.9 ps) and within bound at SS (+19.8 ps). Over all 665 clock nets of the top, ``net4447``'s sink read 187.8 ps at SS, the next 113.0 ps.

Sign-off's ``frozen`` holds the clock tree's cells, places and sinks, so the fix is in the wire. In sessions on the routed top with the net's wire removed and only that net routed globally again, the global route's estimate from ``wire4453``'s output to the buffer's output was 92.5 ps at SS and 70.6 ps at FF on M2 to M7 (M4 to M7 gave the same route), and 70.8 and 50.5 ps on M6 and M7. ``revb_eco.tcl`` now removes the guides and the wire of each clock net with a sink over 150 ps on the extraction (only ``net4447``) and routes it globally on M6 and M7 (``set_routing_layers -clock``), and the detailed router routes it with the signal nets.

The repair of commit 0be7ee0 (15:03 to 16:39 UTC on 2026-12-29, beside a sign-off run) reported ``net4447`` at 183.3 ps in its session, repaired the same five nets with 5 buffers, routed 6 nets globally and ended the detailed route with 0 violations after eight iterations (26,722, 1,114, 759, 22, 8, 4, 4 and 0). On the final extraction ``u_compressor_3``'s clock pin moved from 314.2 to 286.6 ps at SS and from 213.8 to 189.8 ps at FF, and its registers stand -7.8 ps (SS) and +7.9 ps (FF) against the top's; the worst boundary skew of the top is now +15.4 ps (``u_compressor_2`` at SS), and ``check-clock-insertion`` passes.

Its sign-off run (``make signoff-dcmp_revb SIGNOFF_RECORD=--record``) gave SIGNOFF OPEN: 29 checks passed and ``exceptions`` open on its pending row, with ``frozen`` at 0 changes to the kept clock tree, placement, pins and pin order, ``electrical`` 13 of 13 items, ``routing``, ``lvs`` (0 shorts, 0 of 22,487 nets open) and ``drc`` passing, setup +53.1 ps at SS (+60.3 ps at the ports, where commit 59d60ed's top read +31.2 ps on ``u_compressor_3``'s ``scan_out[1]`` to ``scan_out[13]``), hold +1.9 ps at FF (an input port path of the input stage), IR drop 1.481% (VDD) and 1.860% (VSS), and 178.87 mW at TT. Flat timing passes (setup +50.2 ps, hold +4.0 ps, every compressor path at least 22.1 ps, where commit 59d60ed's top read 14.8 ps into ``u_compressor_3``). Its summary is ``runs/signoff/dcmp_revb.txt`` and its picture ``runs/images/dcmp_revb_final.png`` (``runs/make-signoff.rst``, Revision B's clock net repair).
