Hold repair margins measured on release 1.0
===========================================

Every level repairs hold to ``HOLD_SLACK_MARGIN`` = 15 ps (``flow/backend.mk``), on top of the 10 ps hold uncertainty and the 5% derates that the SDC already carries. A partition's last hold repair runs in the global-route stage on global-route parasitics (ORFS's repair after global routing, with the same margin, and in revision B's compressor once more in ``revb_grt_post.tcl``). A top's last hold repair runs in ``eco_top.tcl`` (revision A) or ``revb_top.tcl`` (revision B) on the routed top's extraction, with placement estimates on the nets that the repairs create. Release 1.0 signed off with 6.7 to 12.6 ps of hold at FF, so sign-off read up to about 8 ps less than the flow had repaired to. That difference was measured per endpoint and path class, and the difference between each partition alone and flat timing, so that the margins can be derived from measurement.

All figures come from one run on the clean rebuild of release 1.0 (commit 3c203b4, build folder ``/var/cache/dcmp/rel_build``, whose databases are byte-identical to those in ``build/``)::

    scripts/hold_differences.py all --build /var/cache/dcmp/rel_build --commit 3c203b4 --work <scratch folder>

Method
------

- Sign-off slack is the hold line of every endpoint in ``signoff/<name>/timing/<mode>/<corner>/sta.tsv``, at FF and SS, in modes func and shift. Both modes give the same hold slack at every endpoint (within 0.1 ps), so each table below holds for both.
- A partition's flow view is ``5_1_grt.odb`` with the SDC that its stage read (``4_cts.sdc``) and global-route parasitics, at the flow's fast and slow corners (``scripts/hold_endpoints.tcl``). It repeats each stage report to 0.1 ps.
- Revision B's compressor is the exception. Its ``5_1_grt.odb`` keeps no global route for the nets that ``revb_grt_post.tcl`` changed (``EST-0026``), so its global-route stage was run again from ``4_cts.odb`` with the release's scripts and listed after its last hook. The rerun inserted the same 18 hold buffers, repeated the stage report, and left the same 25,687 instances at the same locations.
- A top's flow view comes from ``eco_top.tcl`` or ``revb_top.tcl`` of 3c203b4, run again up to its hold repair and listed there. The registers that capture compressor outputs are set back from the repair's 30 ps of hold uncertainty to the SDC's 10 ps first, so the lists give the analysis difference alone. Both runs repeat their logs (357 and 38 hold buffers, worst hold 15.0 ps).
- Flat slack comes from a copy of ``checks/flat_timing.tcl`` that lists every hold endpoint, on the sign-off netlists and FF extraction of each revision. Its worst hold (6.5 ps in A, 7.0 ps in B) is the check's own.
- A path is a boundary path where its startpoint is an input port, its endpoint an output port or, at a top, either one a partition pin. Of the rest, a path into a scan flop's SI is a scan link and any other is functional.
- The difference is flow slack minus sign-off slack, over the endpoints whose flow slack is under 40 ps. The margin that a class supports is its largest difference rounded up to the next ps, so that every such endpoint which the flow left at or above the margin read at least 0 ps at sign-off.

Flow against sign-off at FF
---------------------------

Differences in ps. Partitions are compared in their global-route view, tops in their ECO session.

=============  ==========  =========  ===========  =====  =====  =====  ======  ======
Level          Class       Endpoints  Under 40 ps  Max    99%    95%    Median  Margin
=============  ==========  =========  ===========  =====  =====  =====  ======  ======
Compressor A   scan link   3,558      3,536        11.2   5.4    2.5    0.7     12
Compressor A   functional  3,984      3,207        13.2   9.6    7.0    1.4     14
Compressor A   boundary    285        152          11.4   10.5   8.5    6.2     12
Compressor B   scan link   3,558      3,531        12.1   5.4    2.5    0.6     13
Compressor B   functional  3,984      3,127        12.1   7.3    5.7    1.3     13
Compressor B   boundary    285        154          8.6    7.8    7.2    4.0     9
Stream         scan link   5,047      5,038        7.9    3.8    2.2    0.8     8
Stream         functional  4,731      1,346        4.4    3.1    2.5    1.4     5
Stream         boundary    623        473          4.1    1.4    0.6    -1.1    5
Top A          scan link   4,730      4,339        8.3    2.0    1.0    0.0     9
Top A          functional  3,803      2,353        3.1    0.9    0.4    0.0     4
Top A          boundary    2,022      356          10.7   6.9    4.7    -0.1    11
Top B          scan link   4,730      4,293        11.3   0.7    0.1    0.0     12
Top B          functional  3,801      2,342        1.1    0.2    0.0    0.0     2
Top B          boundary    2,024      307          11.4   7.0    4.7    -4.0    12
=============  ==========  =========  ===========  =====  =====  =====  ======  ======

The largest differences, flow against sign-off in ps:

=============  ==========  ============================================================  =====  ========
Level          Class       Endpoint                                                      Flow   Sign-off
=============  ==========  ============================================================  =====  ========
Compressor A   functional  ``u_lane_control/last_word[0][7]$_DFFE_PP_/D``                27.4   14.2
Compressor A   scan link   ``beat_data[80]$_DFF_P_/SI``                                  39.4   28.2
Compressor B   scan link   ``u_lane_control/released[1]$_SDFF_PP0_/SI``                  22.0   9.9
Compressor B   functional  ``u_oq1/u_macro/wd_in[34]``                                   26.5   14.4
Stream         scan link   ``u_collector/collect_data_q[19]$_DFF_P_/SI``                 31.2   23.3
Stream         functional  ``u_collector/collect_credit[0]$_SDFF_PP0_/D``                32.8   28.3
Top A          boundary    ``u_input_stage/capture_data[3]$_DFF_P_/D``                   22.5   11.8
Top A          scan link   ``u_spine_collect/lane_data_q[1][62]$_DFF_P_/SI``             35.5   27.2
Top B          scan link   ``g_spine_deal[3].u_spine_deal/lane_data[123]$_DFFE_PP_/SI``  28.6   17.3
Top B          boundary    ``u_spine_control/stream_done_bytes[21]$_DFF_P_/D``           38.5   27.0
=============  ==========  ============================================================  =====  ========

The final stage's own view (``6_final.odb`` with ``6_final.spef``) agrees with sign-off to 0.0 ps at every endpoint inside a level, and to within 1.6 ps on boundary paths, whose port budgets the flow's SDC counts from another register near the mean clock arrival. The whole difference therefore lies between the parasitics that the last repair saw (the global-route estimate, or a placement estimate on the top's repaired nets) and the routed extraction. Compressor B's worst sign-off endpoint (``beat_data[101]$_DFF_P_/SI``, 7.1 ps) read 18.9 ps in its global-route view.

At SS the differences are smaller (9 ps at most, on compressor B's scan links) and few endpoints lie under 40 ps, so FF sets every margin. The flow has no typical corner, so TT was not compared. Sign-off's worst hold at TT lies between its FF and SS figures at every level.

Partitions alone against flat timing
------------------------------------

Sign-off slack of the partition alone minus flat slack at FF, in ps, over the partition's endpoints under 40 ps, taking the worst of the four compressor copies. Output ports are left out, since their paths end in the top in flat timing.

=============  ==========  ===========  =====  ======
Level          Class       Under 40 ps  Max    Median
=============  ==========  ===========  =====  ======
Compressor A   scan link   3,545        0.2    0.0
Compressor A   functional  3,348        0.2    0.0
Compressor A   boundary    136          -29.9  -44.7
Compressor B   scan link   3,531        0.1    0.0
Compressor B   functional  3,238        0.1    0.0
Compressor B   boundary    136          -30.9  -46.2
Stream         scan link   5,040        0.0    0.0
Stream         functional  2,569        0.0    0.0
Stream         boundary    332          -8.3   -29.1
=============  ==========  ===========  =====  ======

Inside every partition, flat timing and the partition alone agree within 0.2 ps, so the reason given in ``flow/backend.mk`` for the 15 ps margin (hold inside a block reading a few ps worse in flat timing) is not borne out. Input paths read at least 8 ps better in flat timing than against the partition's own input budget, and at least 30 ps better in the compressors. Taken directly, the flow's global-route view against flat timing gives the same margins as against sign-off. Its largest differences are 11.4 ps (scan links) and 13.4 ps (functional) in compressor A, 12.3 and 12.2 ps in compressor B, and 7.9 and 4.4 ps in the stream partition.

Margins supported
-----------------

The largest difference of each class over both revisions, rounded up:

==========  =========  ==========  ===========================================
Level       Scan link  Functional  Boundary
==========  =========  ==========  ===========================================
Compressor  13 ps      14 ps       12 ps, at the top's 15 ps floor regardless
Stream      8 ps       5 ps        5 ps
Top         12 ps      4 ps        12 ps, at the top's 15 ps floor regardless
==========  =========  ==========  ===========================================

These margins hold for release 1.0's layouts. A new placement and route gives a new sample, and the largest difference is set by a few endpoints (in the compressor's scan links the 99th percentile is 5.4 ps against a largest difference of 11.2 ps).

The repair after the clock tree, on placement parasitics, was not measured, since the repair after it sees every endpoint again.

The whole run took 22 min with 4 threads per tool. Each flow view took 35 to 75 s, revision B's global-route stage 6.5 min, the two top sessions 1.5 and 3 min, and the four flat sessions about 5 min, two at a time. A second run from an empty scratch folder gave the same endpoint lists byte for byte.
