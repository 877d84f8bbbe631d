Placement of the partitions, revision A
========================================

Both partitions were placed with ``make place-dcmp_compressor`` and ``make place-dcmp_stream`` (ORFS with the project's floorplan, power-grid and scan hooks, SS and FF corners, timing-driven global placement).

First placement
---------------

The first runs missed the -50 ps goal on one kind of path only::

    dcmp_compressor (48 entries)  wns max -56.15   Startpoint: scan_en (input port clocked by clk)
    dcmp_stream                   wns max -58.04   Startpoint: scan_en (input port clocked by clk)
    dcmp_compressor (64 entries)  wns max -107.41

The flow's SDC left ``scan_en`` and ``test_mode`` free, as it should, so that shift paths get hold repair, but gave them the partition's 700 ps input budget against the 1 ns functional clock. The ``scan_en`` tree to 3,000 scan flops then set the worst path. ``scan_en`` switches only at the 10 ns shift clock, and sign-off times it in each mode with its own budget, so the flow SDCs now give both pins the whole period. The register-to-register paths were already met, with the dictionary loop at +80 to +89 ps.

Second placement
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells placed
     - Flops
     - Row utilization
     - SS WNS
     - SS TNS
     - SLVT
   * - compressor
     - 124.956 x 98.550
     - 19,692 and 2,114 taps
     - 3,562
     - 49.9% (target 50%)
     - +61.4 ps
     - 0
     - 0%
   * - stream partition
     - 161.028 x 45.360
     - 26,213 and 841 taps
     - 5,070
     - 52.8% (target 54%)
     - +66.2 ps
     - 0
     - 0%

The figures come from the flow's own report (``place_report.tcl``, lines FLW-0931 to FLW-0942 of ``3_5_place_dp.log``). Both worst paths now end at ``scan_out`` ports, where a chain's last flop drives the port directly (297 ps slew) against the 700 ps output budget of functional mode. Port buffering at the tree stage will take that up. The compressor grew from 90.7 to 98.6 um in height for the 64-entry dictionary, keeping its width and north edge, and the stream partition is 161 um wide rather than the planned 90 um, because its storage is larger than planned.

Scan: the compressor has 4 chains of 890 or 891 flops and the stream partition 6 chains of 845. A first stream placement with 4 chains gave 1,268 flops a chain, which the floorplan check rejected, so the stream partition and the top gained scan ports (28 at the top).

Not run yet: clock tree, routing, hold at FF after the tree, and any sign-off check of the placed databases beyond ``signoff run --early``.
