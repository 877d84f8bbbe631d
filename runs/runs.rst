Runs
====

One row for each run that decided something. WNS and TNS are setup at SS after the stage reached, with ideal clocks before the clock tree. Hold, overflow and DRC are filled in once a run reaches the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first placement, 48 entries
     - dcmp_compressor
     - detailed placement
     - -56.2
     - -53,413
     - not run
     - not run
     - not run
     - 17,006 cells at synthesis
     - placement-a
   * - placement at 64 entries, trial outline
     - dcmp_compressor
     - detailed placement
     - -107.4 (+88.6 register to register)
     - -151,136
     - not run
     - not run
     - not run
     - 20,061 cells, 59.3% of rows
     - trial-synthesis
   * - first placement
     - dcmp_stream
     - detailed placement
     - -58.0
     - -99,267
     - not run
     - not run
     - not run
     - 27,348 cells at synthesis
     - placement-a
   * - second placement
     - dcmp_compressor
     - detailed placement
     - +61.4
     - 0
     - not run
     - not run
     - not run
     - 19,692 cells, 49.9% of rows
     - placement-a
   * - second placement
     - dcmp_stream
     - detailed placement
     - +66.2
     - 0
     - not run
     - not run
     - not run
     - 26,213 cells, 52.8% of rows
     - placement-a
   * - first placement
     - dcmp
     - detailed placement
     - -8.8
     - -8.8
     - not run
     - not run
     - not run
     - 21,827 cells of its own
     - placement-top
   * - first routing (no port buffers)
     - dcmp_compressor
     - GDS, full sign-off
     - +22.8 (sign-off)
     - 0
     - +8.1 ps (sign-off)
     - 0
     - 0 routing violations, DRC passed
     - 55.9% of rows
     - route-a
   * - first routing
     - dcmp_stream
     - GDS
     - +2.6 (global route)
     - 0
     - +15.0 ps (flow)
     - 0
     - 0 routing violations
     - 59.1% of rows
     - route-a
   * - first top, tree builder's balancing
     - dcmp
     - clock tree (stopped, RSZ-0060)
     - not reached
     - not reached
     - 3,730 endpoints failing
     - not run
     - not run
     - 21,471 cells of its own
     - route-a
   * - top with partition balancing
     - dcmp
     - global route (stopped, DRT-0073)
     - +0.7 (after the tree)
     - 0
     - +15.0 ps (flow)
     - not reached
     - not run
     - 3,477 hold buffers added
     - route-a
   * - top routed on the partitions' second pass
     - dcmp
     - GDS, full sign-off (drc stopped)
     - +10.3 (flow, extracted)
     - 0
     - -2.6 ps (sign-off, FF)
     - 0
     - 3 end-of-line markers
     - 4,098 hold buffers at the tree
     - signoff-a
   * - top ECO, first round
     - dcmp
     - GDS, sign-off stopped after slack
     - -6.4 (sign-off)
     - -82
     - passed (sign-off)
     - 0
     - 3 end-of-line markers
     - 173 hold and 35 slew buffers
     - eco-top
   * - top ECO, hold buffers keep 25 ps of setup
     - dcmp
     - GDS, full sign-off
     - +21.5 (sign-off)
     - 0
     - +5.6 ps (sign-off, FF)
     - 0
     - 3 end-of-line markers
     - 172 hold and 35 slew buffers
     - eco-top
   * - register arrays mapped before synthesis
     - dcmp_stream
     - GDS, full sign-off, SIGNOFF PASS
     - +42.8 (sign-off)
     - 0
     - +12.2 ps (sign-off)
     - 0
     - 0 routing violations, DRC passed
     - 4,227 um2 of cells
     - stream-arrays
   * - top rebuilt on the array-mapped stream (stub ports)
     - dcmp
     - GDS, full sign-off, SIGNOFF OPEN
     - +3.1 (sign-off)
     - 0
     - +15.0 ps (sign-off, FF)
     - 0
     - 1 end-of-line marker
     - 442 hold and 32 slew buffers
     - eco-top
   * - top on clipped ports, ECO routed in full
     - dcmp
     - GDS, full sign-off, SIGNOFF OPEN
     - +18.6 (sign-off)
     - 0
     - +14.2 ps (sign-off, FF)
     - 0
     - 0 routing violations, DRC passed
     - 1,053 hold and 25 slew buffers
     - eco-top
   * - top ECO, new nets estimated
     - dcmp
     - GDS, full sign-off, SIGNOFF FAIL on a stale pending row
     - +2.2 (sign-off)
     - 0
     - +9.5 ps (sign-off, FF)
     - 0
     - 0 routing violations, DRC passed
     - 345 hold and 25 slew buffers
     - eco-top
   * - top ECO, partition inputs buffered
     - dcmp
     - GDS, full sign-off, SIGNOFF FAIL
     - -0.4 (sign-off)
     - -0.4
     - +9.0 ps (sign-off, FF)
     - 0
     - 0 routing violations, DRC passed
     - 192 input, 345 hold and 28 slew buffers
     - eco-top
   * - top ECO, constraints read again, 25% slew margin
     - dcmp
     - GDS, full sign-off, SIGNOFF PASS
     - +1.7 (sign-off)
     - 0
     - +10.2 ps (sign-off, FF)
     - 0
     - 0 routing violations, DRC passed
     - 192 input, 357 hold and 128 slew buffers
     - eco-top
   * - revision A netlist in revision B outline
     - dcmp_compressor
     - detailed placement
     - +78.7
     - 0
     - -3.5 ps before the tree
     - not run
     - not run
     - 55.5% of rows
     - revb-trial
   * - second routing, pin strips
     - dcmp_compressor
     - GDS, full sign-off, SIGNOFF PASS
     - +15.0 (sign-off)
     - 0
     - +6.7 ps (sign-off)
     - 0
     - 0 routing violations, DRC passed
     - 3,320.9 um2 of cells
     - route-a
   * - second routing, pin strips
     - dcmp_stream
     - GDS, full sign-off, rtl failed
     - +25.3 (sign-off)
     - 0
     - +11.6 ps (sign-off)
     - 0
     - 0 after the strip obstructions were removed, DRC passed
     - 4,263 um2 of cells
     - route-a
   * - clean checkout, ``make signoff`` of 9c0cc98
     - dcmp_compressor
     - GDS, full sign-off, SIGNOFF PASS
     - +15.0 (sign-off)
     - 0
     - +6.7 ps (sign-off)
     - 0
     - 0 routing violations, DRC passed
     - 3,320.9 um2 of cells, same layout as route-a
     - make-signoff
   * - clean checkout, ``make signoff`` of 9c0cc98
     - dcmp_stream
     - GDS, full sign-off, SIGNOFF PASS
     - +42.8 (sign-off)
     - 0
     - +12.2 ps (sign-off)
     - 0
     - 0 routing violations, DRC passed
     - 4,227.1 um2 of cells, same layout as stream-arrays
     - make-signoff
   * - clean checkout, ``make signoff`` of 9c0cc98
     - dcmp
     - GDS, full sign-off, SIGNOFF PASS
     - +1.7 (sign-off)
     - 0
     - +10.2 ps (sign-off, FF)
     - 0
     - 0 routing violations, DRC passed
     - same layout as the last eco-top round
     - make-signoff
   * - revision B, first routing
     - dcmp_compressor
     - GDS, full sign-off, ``ir`` failed
     - +11.2 (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - 0 routing violations, DRC passed
     - 62.0% of rows routed, VDD drop 1.294%
     - revb-compressor
   * - revision B, SRAM grid halo
     - dcmp_compressor
     - GDS, full sign-off, ``electrical`` failed
     - +12.7 (sign-off)
     - 0
     - +9.4 ps (sign-off)
     - 0
     - 0 routing violations, DRC passed
     - 14 pins at 331 ps against 320 ps
     - revb-compressor
   * - revision B, slew margin after global routing
     - dcmp_compressor
     - GDS, full sign-off, SIGNOFF PASS
     - +10.8 (sign-off)
     - 0
     - +7.1 ps (sign-off)
     - 0
     - 0 routing violations, DRC passed
     - 3,311.8 um2 of cells, 62.0% of rows
     - revb-compressor
   * - revision B top, first round
     - dcmp
     - GDS, full sign-off, ``lvs``, ``routing``, ``ir`` failed
     - +25.8 (sign-off)
     - 0
     - +2.0 ps (sign-off)
     - 0
     - 11 markers at the compressors' pins
     - VSS drop 2.556%
     - revb-top
   * - revision B top, second round
     - dcmp
     - GDS, full sign-off, ``slack`` and ``levels`` failed
     - +32.0 (sign-off, ports)
     - 0
     - -2 ps (sign-off, FF, 1 endpoint)
     - 0
     - 0 routing violations, DRC and LVS passed
     - 87,610 um2 die, 190.7 mW
     - revb-top
   * - revision B top, third round (boundary hold repair)
     - dcmp
     - GDS, sign-off without ``drc`` and the bench, ``lvs`` failed
     - +28.5 (sign-off, ports)
     - 0
     - +12.6 ps (sign-off, FF)
     - 0
     - 0 routing violations, 1 short in the merged GDS
     - 87,610 um2 die
     - revb-top
   * - revision B top, fourth round (pin jogs closed in the compressor's abstract)
     - dcmp
     - GDS, full sign-off, SIGNOFF PASS
     - +28.2 (sign-off, ports)
     - 0
     - +12.6 ps (sign-off, FF)
     - 0
     - 0 routing violations, DRC and LVS passed
     - 87,610 um2 die, 190.8 mW
     - revb-top
   * - engine views, clock tree path arcs set from the registers' latency (both revisions)
     - dcmp
     - Liberty views at SS, FF and typical
     - -
     - -
     - -
     - -
     - -
     - -
     - engine-views
   * - release 1.0: make signoff with --release on a clean clone of 796767d, both revisions, then the hand-off views at 3c203b4
     - all levels, both revisions
     - GDS, full sign-off at the release bars, SIGNOFF PASS at all five levels, every project check, hand-off folders
     - +1.7 (A top), +28.2 (B top)
     - 0
     - +10.2 (A top), +12.6 (B top)
     - 0
     - 0 routing violations, DRC and LVS passed
     - 90,113 and 87,610 um2 dies
     - make-signoff
   * - release 1.1 working build: gated storage, hold margins by class, chains by gate, SRAM clock lead, north row removed
     - dcmp_compressor
     - GDS, full sign-off with --record, SIGNOFF PASS
     - +21.1
     - 0
     - +11.1
     - 0
     - 0 routing violations, DRC and LVS passed
     - 1,378 hold-fixing cells (3,178), 39.80 mW
     - recovery-trials
   * - release 1.1 working build
     - dcmp_stream
     - GDS, full sign-off with --record, SIGNOFF PASS
     - +31.8
     - 0
     - +2.0
     - 0
     - 0 routing violations, DRC and LVS passed
     - 18,779 cells at synthesis, 1,555 hold-fixing cells (4,297), 7.96 mW
     - recovery-trials
   * - release 1.1 working build, revision B
     - dcmp_compressor_revb
     - GDS, full sign-off with --record, SIGNOFF PASS
     - +17.1
     - 0
     - +10.2
     - 0
     - 0 routing violations, DRC and LVS passed
     - 1,335 hold-fixing cells (3,030), 39.84 mW
     - recovery-trials
   * - release 1.1 working build, ECO with repeaters on wires over 250 um
     - dcmp
     - GDS, full sign-off: FAIL on clocks (127.5 ps clock slew at TT on three registers)
     - +29.1
     - 0
     - +7.2
     - 0
     - 0 routing violations, LVS passed
     - 16,464 cells at synthesis, 4,237 hold-fixing cells (5,641), own cells 11.37 mW, engine 178.5 mW
     - recovery-trials
   * - release 1.1 tree-stage trial, chains ordered by clock arrival in 5 and 15 ps steps
     - dcmp
     - clock tree stage alone
     - 
     - 
     - -35.4 (15 ps steps)
     - 
     - not routed
     - scan pass 2,148 endpoints and 2,680 buffers (5 ps), 2,386 and 717 with the repair stopped (15 ps)
     - recovery-trials
   * - release 1.1 tree-stage trial, chains leaf by leaf
     - dcmp
     - clock tree stage alone
     - 
     - 
     - 
     - 
     - not routed
     - links between leaves 2,519 -> 521, scan pass 438 endpoints and 306 buffers (681 and 586)
     - recovery-trials
   * - release 1.1 clean make signoff, commit f2c3b9f
     - dcmp_compressor
     - GDS, full sign-off with --release, SIGNOFF PASS
     - +21.1
     - 0
     - +11.1
     - 0
     - 0 routing violations, DRC and LVS passed
     - 1,378 hold-fixing cells, 39.80 mW
     - make-signoff
   * - release 1.1 clean make signoff, commit f2c3b9f
     - dcmp_stream
     - GDS, full sign-off with --release, SIGNOFF PASS
     - +31.8
     - 0
     - +2.0
     - 0
     - 0 routing violations, DRC and LVS passed
     - 1,555 hold-fixing cells, 7.96 mW
     - make-signoff
   * - release 1.1 clean make signoff, commit f2c3b9f, revision B
     - dcmp_compressor_revb
     - GDS, full sign-off with --release, SIGNOFF PASS
     - +17.1
     - 0
     - +10.2
     - 0
     - 0 routing violations, DRC and LVS passed
     - 1,335 hold-fixing cells, 39.84 mW
     - make-signoff
   * - release 1.1 clean make signoff, commit f2c3b9f
     - dcmp
     - GDS, full sign-off with --release: FAIL on clocks (stale pending row) and record (moved figures)
     - +19.1
     - 0
     - +1.1
     - 0
     - 0 routing violations, DRC and LVS passed
     - 2,930 hold-fixing cells (5,641), own cells 11.29 mW, engine 178.46 mW; boundary skew +38.4 ps at u_compressor_0 (FF)
     - make-signoff
   * - release 1.1 clean build, revision B's top stage from commit 0ab44ce
     - dcmp_revb
     - GDS, full sign-off with --record, SIGNOFF PASS
     - +43.8
     - 0
     - +5.6
     - 0
     - 0 routing violations, DRC and LVS passed
     - 3,330 hold-fixing cells (5,874), engine 178.71 mW; boundary skew at most 19.9 ps
     - make-signoff
   * - top tree stage with the kit's hold buffers allowed (HB1xp67, HB2xp67, HB1xp67 to HB4xp67)
     - dcmp
     - clock tree (HB4xp67 to global route)
     - +0.7, +4.3, +1.9
     - 0
     - -18.7, +9.0, -13.9 ps (HB4xp67 -25.6 ps at SS at global route)
     - not run
     - not run
     - 832, 1,428 and 535 hold-fixing cells at the tree (1,048 with BUFx2)
     - recovery-trials
   * - top ECO alone on the clean build's routed top, balance at both corners, clock wires kept
     - dcmp
     - GDS database, no sign-off
     - not run
     - not run
     - not run
     - 0
     - 0 routing violations
     - boundary skew 21.9 ps (38.4)
     - recovery-trials
   * - top from its tree stage, commit 4de2bd4 (working build)
     - dcmp
     - GDS, sign-off with --record: FAIL on one output budget
     - -2.4 (``scan_out[13]``, func SS)
     - -2.4
     - +5.7
     - 0
     - 0 routing violations
     - 2,316 hold-fixing cells (2,930); boundary skew 22.0 ps
     - recovery-trials
   * - revision B's top stage on that top, commit 4de2bd4 (working build)
     - dcmp_revb
     - GDS; sign-off started with ``--record`` and stopped with the machine before ``drc`` ended, no verdict
     - +34.6 (flat timing)
     - 0
     - +3.3 (flat timing)
     - 0
     - 0 routing violations
     - 2,642 hold-fixing cells (3,330); boundary skew 20.1 ps
     - recovery-trials
   * - revision B's top, transition repair on its routed extraction, commit 78bca21 (build of commit d3b6238)
     - dcmp_revb
     - GDS without wire patches (extracted before writing); sign-off stopped after ``routing`` and ``lvs`` failed
     - not read
     - not read
     - not read
     - 0
     - 0 router violations; sign-off 15,014 minimum areas on M2
     - 5 buffers added
     - revb-top
   * - revision B's top, repair routing only the changed nets, commit 6444cec
     - dcmp_revb
     - stopped in the first detailed route iteration (DRT-1231)
     - not run
     - not run
     - not run
     - not read
     - not run
     - 5 buffers added
     - revb-top
   * - revision B's top, transition repair, commit 59d60ed
     - dcmp_revb
     - GDS, sign-off with --record: OPEN (``exceptions`` only, pending)
     - +31.2
     - 0
     - +1.1
     - 0
     - 0 routing violations
     - boundary skew 31.9 ps at FF (bound 30 ps); flat hold into ``u_compressor_3`` 14.8 ps (margin 15 ps)
     - make-signoff
   * - revision B's top, transition repair and ``net4447`` on M6 and M7, commit 0be7ee0
     - dcmp_revb
     - GDS, sign-off with --record: OPEN (``exceptions`` only, pending)
     - +53.1
     - 0
     - +1.9
     - 0
     - 0 routing violations
     - boundary skew 15.4 ps
     - make-signoff
