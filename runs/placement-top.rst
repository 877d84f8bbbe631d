Placement of the top, revision A
================================

The top was placed with ``make place-dcmp FLOW_CORES=8``, which rebuilt both partitions and their views first. The partitions are macros at fixed sites, from abstracts and Liberty views written after their placement, one corner a session. Their clock trees are not built yet, so the views' clock-tree arcs are removed and the top times them with ideal clocks. Figures that rest on these views are estimates.

::

    [INFO FLW-0931] area: die 515.052 x 174.960 um, rows 26770.4 um2, macros 5 (56561.9 um2)
    [INFO FLW-0932] area: 21827 cells (4740 flops, 0 SLVT = 0.0%), 2820 taps, cell area 3275.0 um2
    [INFO FLW-0941] place_report: slow corner setup WNS -8.8 ps, TNS -8.8 ps
    [INFO FLW-0944] place_report: fast corner hold WNS -5.8 ps, TNS -5.8 ps, before the clock tree

The one failing endpoint is ``scan_out[13]``, driven by lane 3's ``scan_out[1]`` across about 300 um to the scan pins on the north edge, against the 450 ps output budget that the flow gives the ``clk`` chains in functional mode. Shift runs at 10 ns, so this is a budget question rather than a shift failure, and it is left for port buffering after the clock tree. The functional paths between the spine stages and the partitions meet.

Floorplan as placed:

* compressors at x = 0, 130.032, 260.064 and 390.096 um, y = 0, channels of 5.076 um between them
* a 9.72 um channel above them with no rows, then the 21.33 um spine region, then the stream partition at (177.012, 129.600)
* input pins on the west edge and output pins on the east edge level with the spine, APB and ``irq`` on the north edge east of the stream partition, clocks, resets and test pins west of it

The picture (``runs/images/dcmp_place.png``) shows the input stage and APB registers west of the stream partition, the output buffer east of it, and the spine stages along the band above the compressors. A trial global route of the compressor and of the top gave no overflow.

Scan: five ``clk`` chains of about 930 flops and one ``pclk`` chain of 85, with the four reset-synchronizer flops left off.

Size: the top's own logic is 21,469 cells at synthesis against 9,000 planned and the specification's ceiling of 18,000, which the size check allows up to 1.5 times (27,000). The input and output buffers (about 5,600 and 6,200 cells) and the counters (about 4,200) are most of it.

Not run: clock trees, routing, sign-off timing with parasitics, IR drop, and the flat timing across the levels.
