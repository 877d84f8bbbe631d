Clock trees and routing, revision A
===================================

The partitions were taken from their placed databases through the clock tree, global and detailed routing, fill and GDS with ``make views-<level>`` (stages ``cts``, ``grt``, ``route``, ``final`` and ``views`` of the Makefile), seven threads each. The top followed on the views of the first routed partitions.

First pass of the partitions
----------------------------

The tree is built with the SRAM clock pins off the net and joined afterwards to the nearest register leaf (``cts_post.tcl``), on an M5 wire estimate, and repair runs after the SDC has been read again with the tree built. Hold is repaired to 15 ps at both corners::

    dcmp_compressor  [INFO RSZ-0046] Found 1977 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 3140 hold buffers.
                     [INFO FLW-0971] stage_report: slow corner setup WNS 33.2 ps, TNS 0.0 ps
                     [INFO FLW-0974] stage_report: clock clk corner slow: 3562 registers, insertion delay mean 344.7 ps, min 320.8, max 364.5, spread 43.7 ps
    dcmp_stream      [INFO RSZ-0046] Found 3101 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 4070 hold buffers.
                     [INFO FLW-0971] stage_report: slow corner setup WNS 52.8 ps, TNS 0.0 ps
                     [INFO FLW-0974] stage_report: clock clk corner slow: 5070 registers, insertion delay mean 221.3 ps, min 212.9, max 229.6, spread 16.7 ps

Most hold endpoints are scan inputs, where a chain's flop drives the next flop's SI directly. Global routing had no overflow on either partition (compressor 24% of routing resources, stream 23%), and detailed routing ended with no violation after 34 minutes (compressor) and about 55 minutes (stream). Setup at global route was +14.4 ps (compressor, an input port through three hold buffers) and +2.6 ps (stream, the CRC path from the input buffer).

The first full ``signoff run`` of the compressor (25 checks passed) failed four:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - ``electrical``
     - ``port_buffers``: ``scan_out[1]`` to ``[3]`` meet logic with no buffer. Port buffers are inserted before the chains are stitched, so a chain's last flop drives its port and its own logic from one QN.
     - ``cts_pre.tcl`` gives every output port a buffer that drives only the port.
   * - ``gatesim``
     - every run failed from random starts on the header queue's assertion, at the first clock edge, before the registered reset had acted
     - the bench turns the design's assertions on when the power-up reset is released; bench and gatesim then passed (20 of 20)
   * - ``structure``
     - ``test_mode`` unread in the compressor, which has no reset synchronizer
     - listed under ``[[allow]]`` with that reason, in both partitions
   * - ``record``
     - no row in ``runs/signoff.csv`` yet
     - recorded with the passing run

Its figures were setup +22.8 ps and hold +8.1 ps at sign-off, 39.9 mW, DRC and LVS passed, and a static drop of 0.82% on VDD and 0.79% on VSS.

Top on the first views
----------------------

The top was placed and its tree built on the views of the first routed partitions. With the tree builder's own balancing, repair stopped at the buffer limit::

    [INFO RSZ-0046] Found 3730 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

A probe of the tree showed the top's registers at 526 ps (SS), the compressors' clock pins at 213 to 260 ps plus their own 322 ps, and the stream partition's pin at 241 ps plus its own 205 ps, so the stream partition's registers ran 80 ps ahead of the top's and the compressors spread over 47 ps. The stream's outputs then needed 40 to 80 ps of hold delay each. ``cts_post.tcl`` now reads each partition's insertion delay from its view, delays the top's register tree at its root until no partition is later, and puts delay buffers in front of every partition clock pin that is still early::

    [INFO FLW-0969] cts_post: u_compressor_0 corner slow: registers at 575.3 ps, the top's at 571.1 ps
    [INFO FLW-0969] cts_post: u_stream corner slow: registers at 568.4 ps, the top's at 571.1 ps
    [INFO FLW-0969] cts_post: u_compressor_3 corner fast: registers at 355.3 ps, the top's at 337.2 ps

Every partition is within 8 ps of the top at SS and within 18 ps at FF, and repair then met setup (+0.7 ps) and hold (15 ps) after 3,477 hold buffers. The same run showed ``scan_en`` paths into the ``pclk`` flops failing the crossing bound by 306 ps, because the input delay carried the ``clk`` tree's latency; the flow SDC no longer times those mode pins into ``pclk``.

Global routing of the top then stopped at pin access::

    [ERROR DRT-0073] No access point for u_compressor_0/clk (dcmp_compressor).

A block with one compressor alone gave the same error, and with ``clk`` left out the next pin failed, so no pin of the abstract could be reached. ``write_abstract_lef -bloat_occupied_layers`` covers every routed layer with one obstruction, pins included. With the M3 and M4 obstruction clipped 0.15 um below the pins every pin was reached, but the routed compressor has its own M4 jogs in that strip (18 segments, such as ``deal_data[103]`` along y = 98.508 um for 4 um), which the top's vias would short. The partitions are therefore routed again from global routing with the two layers above each pin's layer kept free in a 0.2 um strip along every pin edge (``grt_pre.tcl``), and their abstracts replace the blanket in those strips by the partition's own shapes from its DEF (``abstract_pins.py``).

Second pass of the partitions
-----------------------------

The partitions were routed again from global routing with the pin strips, which left the trees and the timing where they were (compressor +14.4 ps and stream +1.8 ps at global route, no overflow). A test block with one partition instance then reached every pin of each abstract (``pin_access``), once the strips took the exact via shapes from the DEF rather than a 0.2 um square for each generated via, which had covered ``deal_credit``.

Two more faults showed at sign-off and were fixed in ``final_pre.tcl``, which runs on the routed database before the final netlist is written, so that the layout stayed as routed:

* The compressor failed ``structure`` on a loop through ``port_buffer_scan_out_0_`` and two drivers on ``scan_out[0]``. The port buffer had moved the port onto a new net and the old net kept the name ``scan_out[0]``, which ``write_verilog`` emits as the port's bit on both sides of the buffer. Every port's net now takes the port's name.
* The stream partition failed ``routing`` on two M5 shorts between ``scan_in[0]`` and the strip obstructions, which only steer the router. They are removed before the final database is written.

The compressor then passed every check::

    SIGNOFF PASS dcmp_compressor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3320.9 wire_length_um=1.3975e+05 power_mw=39.907 period_ns=1 setup_slack_ns=0.014968 hold_slack_ns=0.006728

Its clock insertion delay, measured on the final database with its parasitics one corner a session, is 321.8 ps at SS and 187.4 ps at FF, and the stream partition's 206.5 and 121.9 ps. These are the interface figures of the integration notes (Clocks).

Where a change could not reach a stage (an include line and comments in ``flow/common.mk``, ``flow/backend.mk`` and ``abstract_pins.py``, and the balancing code of ``cts_post.tcl``, which does nothing in a partition), the stage stamps were rewritten with the new content hashes instead of running the stage again. A clean build runs every stage.
