Trial synthesis and the dictionary depth
=========================================

The first synthesis of each level ran through the committed flow (``make synth-<level>``, ORFS with LVT first in the Vt list and SLVT kept out of synthesis). The compressor was synthesized at the planned depth of 48 entries, and once more at 64 with ``VERILOG_TOP_PARAMS="DICT_ENTRIES 64"`` and its own ``FLOW_WORK``, then both were placed in the same 125 x 90.7 um outline to judge stage D.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Note
   * - compressor, 48 entries
     - 22,000
     - 17,006
     - macros included
   * - compressor, 64 entries
     - 22,000
     - 20,061
     - chosen
   * - stream partition
     - 18,000
     - 27,348
     - about 6,000 are load-enable muxes of buffer storage
   * - top, own logic
     - 9,000
     - 21,469
     - partitions as black boxes

Stage D after detailed placement at SS, ideal clocks, 5% derate and 30 ps uncertainty (from ``3_detailed_place.rpt``)::

    48 entries: u_dictionary/match_full[16] -> u_dictionary/entry[2][18]      79.54 slack (MET)
    64 entries: u_dictionary/match_three[53] -> u_dictionary/entry[1][319]    88.62 slack (MET)

The loop closes at 64 with as much margin as at 48, because the extra prefix level is small against the fanout buffering that both depths need. ``DICT_ENTRIES`` was set to 64, the depth nearest the planned 22,000 cells that the plan allows. Throughput does not depend on it.

The stream partition and the top are over their planned sizes. The stream partition is under the specification's ceiling of 36,000 cells, and the top's own logic is over its 18,000 while within the 1.5 times that the size check allows. Most of the excess is storage: the 8-beat input and output buffers, the collector's 16-word buffer and the header queue. ASAP7 has no enable flop, so every stored bit costs a flop and a mux. Per-entry clock gates would remove most of the muxes, and are left for a later pass.

Not run: SLVT is not used at synthesis, so the SLVT share at this stage is 0%. Timing repair at placement also added none (see the placement record).
