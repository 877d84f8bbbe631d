Dumfries-CMP design review
==========================

The implementation plan was reviewed before design work by working concrete cases through it, and each row DR-1 to DR-13 is a fault that one of those cases showed. Rows R2-1 to R2-4 are cases added later, from a second reading of the plan. Rows R11-1 to R11-4 come from a reading of the plan's release 1.1 changes (storage clock gating and hold repair margins) before that work began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Tuples A, B, A on one lane. The miss rule wrote B over A at location 0, so the second A missed again. The dictionary never grew past one entry and nearly every block went raw.
     - high
     - On a miss the update location is the valid count, or the last location when the dictionary is full, so every miss adds an entry.
     - ``+test=data`` (A, B, A, then ``DICT_ENTRIES`` distinct tuples and the first again, then one more distinct tuple and the first, each payload compared byte for byte with the reference model), and the model's tests of the same cases, which also print the compression ratio of the text workload
   * - DR-2
     - Two all-zero blocks on one lane. The dictionary kept the first block's entry, so the second block's first tuple was coded as a run, which a decoder starting from an empty dictionary cannot follow.
     - high
     - In the cycle of a block's first tuple every valid entry is masked in the search, and the next state has location 0 alone valid.
     - ``+test=data`` (two zero blocks on one lane, and a block whose first tuple is the last tuple of the previous block on its lane, each decoded from an empty dictionary and compared with the reference model)
   * - DR-3
     - Raw block 0 in ``u_bb0`` and compressible block 4 in ``u_bb1`` of lane 0, with the output stalled. ``u_bb1`` was freed first, so block 8 was written into ``u_bb0`` over the unread raw block. The output queues had the same fault.
     - high
     - Each lane uses its block buffers, and its output queues, in strict alternation and returns credits in allocation order.
     - ``+test=backpressure`` (lane 0 takes raw, compressible and raw blocks and lane 1 the reverse, with ``m_axis_tready`` low for 3,000 cycles from before the first done report, every block decoded and its CRC checked)
   * - DR-4
     - A zero block on lane 0, then a random block on lane 1 that passed 4,032 bytes at tuple 949. The early raw report let the collector read the block buffer while the tuple reader still needed words 237 to 255 of the same single-port macro.
     - medium
     - A block is reported done only after its last tuple. The interface specification (Compressor ports) gives the owner of each macro in every phase.
     - ``+test=data`` (a zero block then a random block on the next lane, and code streams of 4,031, 4,032 and 4,033 bytes), with assertions in the block buffers and the compressor that no macro has two requesters in one cycle, active in every run
   * - DR-5
     - Every value repeated three times. Each third tuple ends a run and needs the run code and a miss code in one cycle, more than the packer took. Stalling would cost 341 cycles a block (1,365 a lane), and not stalling loses bits.
     - medium
     - The packer takes the run code and the breaking tuple's code in one cycle. The interface specification (Codes) bounds this at 42 bits.
     - ``+test=data`` (every value repeated twice and three times, decoded), and ``+test=workload``, whose mix holds such blocks, for ``FIGURE lane_cycles_per_block`` against the compressor's goal of 1,040
   * - DR-6
     - ``IRQ_ENABLE`` written to 1, then ``presetn`` alone. The register bank's gated clock had no edge, the synchronous reset was never sampled and the bit still read 1. An idle lane's counters also started from random values after power-up.
     - high
     - Every clock-gate enable is ORed with its level's registered reset, and the APB bank's gate also opens for status capture.
     - ``+test=reset_apb`` (every register written, then ``presetn`` alone at its minimum length and the reset values read back), and ``+test=reset_clk`` (``rst_n`` alone with idle lanes whose counters are not zero). Planned: the four-state simulation checks every register behind a clock gate
   * - DR-7
     - ``rst_n`` alone after beat 100 of a block, with the host going on at beat 101. Framing by beat count put every later block 100 beats off, each with a self-consistent CRC. A single packet of 255 or 257 beats did the same.
     - high
     - Framing is by TLAST. A short packet is padded and a long one truncated, the header carries a framing error flag, ``FRAME_ERRORS`` counts it and ``IRQ_STATUS.FRAME_ERROR`` is set.
     - ``+test=framing`` (packets of 1, 100, 255, 257, 300 and 512 beats among good ones), and ``+test=reset_clk`` (``rst_n`` alone after beats 1, 100 and 256 with the source going on), checking the flags, ``FRAME_ERRORS`` and every later block
   * - DR-8
     - Revision B rebuilds the compressor's clock tree under the frozen top tree. An insertion delay 30 ps off left every deal input or every collect output of all four lanes about 20 ps short of hold or setup.
     - medium
     - The compressor's insertion delay at SS and FF is an interface figure. Revision B builds to it within 10 ps, revision A keeps 15 ps of slack on those paths, and revision B has a scripted top-level buffering step whose cells are listed in its ``[frozen]`` table.
     - run: revision B's routed compressor tree is +1.3 ps at SS and +0.9 ps at FF off revision A's (``make check-clock-insertion`` in a make of revision B); the top's sign-off with revision B's views read -2 ps of hold at FF on one compressor output, which revision B's top stage now repairs with buffers (record revb-top). flat timing on revision B passed with every compressor path at least 19.0 ps (third round), and the repaired top's sign-off gave SIGNOFF PASS with hold +12.6 ps at FF (fourth round, record revb-top)
   * - DR-9
     - ``m_axis_tready`` low from cycle 0 at full input rate. Each lane holds four blocks, so the dealer first stalled at block 16, having pushed 16 CRC entries into a header queue of 8.
     - medium
     - The header queue holds 16 entries, and the dealer also stalls on a full queue.
     - ``+test=backpressure`` (``m_axis_tready`` low for 10,000 cycles at full input rate and then released, every header checked), with an assertion in the header queue that it is never reserved when full
   * - DR-10
     - A 160 um outline with a 95 um compressor and a 60 um stream partition left 5 um for the channel and the spine. About 420 lane nets had to leave sideways under the stream partition against about 215 usable tracks.
     - high
     - The height is compressor, a channel of at most 10 um, a 20 um spine region under the full width, and the stream partition against the north edge. The engine is about 515 x 175 um.
     - planned: the top floorplan with partition abstracts through global route with zero overflow, and the CI floorplan check of nets across each channel against its tracks
   * - DR-11
     - The loop budget used a typical clock to output. At SS the first loop of 23 levels took 1,117 ps of logic in RVT, 829 in LVT and 671 in SLVT, so it closed only in SLVT, close to the SLVT cap.
     - high
     - The compares move one cycle early, leaving about 15 levels. LVT is named first for flops and clock buffers, SLVT is kept to paths that need it, and ``DICT_ENTRIES`` goes no higher than the largest depth that closes.
     - planned: SS timing of the first synthesized and the placed compressor with the chosen Vt list, 5% derate and 30 ps uncertainty, reporting the worst stage D path, and the SLVT share of the same netlist
   * - DR-12
     - The platform cuts rows 2 um around each macro. A 122 x 95 um compressor had 5,972 um2 outside its macros but only about 4,806 um2 of rows, so revision B would have sat at 72% of the real rows before any growth.
     - high
     - Utilization is counted over the row area (core less the macros and their halos), the halos are set explicitly, and the outline and the revision B strip are derived from it.
     - run: the CI floorplan check sums the row area after tap insertion (49.9% in revision A), and revision A's scan netlist placed in revision B's 124.956 x 93.69 um outline gave 55.5% of rows with 0.2 um average and 9.1 um largest legalization displacement, as in revision A (record revb-trial); revision B itself, placed from revision A's database after scan stitching, sits at 55.5% placed and 62.0% routed (``make check-utilization``, record revb-compressor)
   * - DR-13
     - The locked ``cells`` ceilings are twice each planned size, so a compressor of 40,000 cells passes. The output budget on ``s_axis_*`` and the input budget on ``m_axis_*`` fell only on the two ``tready`` ports, for which the requirements give no figure, and ``irq`` had the APB budget.
     - medium
     - The ``tready`` and ``irq`` budgets left the locked limits and are set in the interface specification (Port budgets). The ``cells`` ceilings stay, because every count is an estimate. Size against the plan is held by the count at first synthesis with ``DICT_ENTRIES`` set, and by the utilization and outline goals.
     - planned: the cell count of each level at first synthesis, recorded against its planned size in the implementation plan (Trial synthesis)
   * - R2-1
     - ``rst_n`` alone in the middle of a block's output. The consumer had no sign that the block was cut, read the next header as payload and lost block framing.
     - high
     - After every reset of ``clk`` the first output beat is a marker with TKEEP 0 and TLAST 1, and the consumer discards any incomplete block at a TLAST.
     - ``+test=reset_clk`` (``rst_n`` alone while a block is part way out, checking the marker beat and that parsing resumes at the next header). Every reset run checks the marker
   * - R2-2
     - Output that stops after a block ending exactly on a full beat. Only a partial beat was closed with TLAST, so this beat never carried it.
     - medium
     - TLAST is set on the beat that holds a block's last byte, full or partial, whenever the next block is not ready when that beat is formed.
     - ``+test=data`` (its first block, sent alone, ends the output on a full beat, and the output must stop with TLAST on it)
   * - R2-3
     - A raw block on one lane followed by a compressed block on the next. With different read latencies for lanes or sources, words of the two lanes could meet on the merged collect bus in one cycle.
     - high
     - One fixed latency for every lane and both sources (5 cycles inside a lane, 8 at the stream's ports), and at most one credit a cycle.
     - ``+test=workload`` and ``+test=data`` (raw and compressed blocks on successive lanes at full rate, every byte compared), with an assertion at the merge stage that at most one lane answers in a cycle
   * - R2-4
     - ``rst_n`` during a counter read. The reset could change the value while the ``pclk`` side was taking it, and the read returned a corrupt value with ``apb_pslverr`` low.
     - medium
     - The snapshot register has no reset and is loaded only on a new request. The minimum length of ``rst_n`` covers the ``pclk`` side's capture of a snapshot acknowledged just before the reset.
     - ``+test=sweep_counter`` (``rst_n`` at its minimum length swept across a counter read, every third ``clk`` cycle by default and every cycle with ``+step=1``, each read giving the right value or ``apb_pslverr`` with 0), and ``+test=reset_both``
   * - R11-1
     - A ``collect_`` path from a compressor output flop to the top's merge flop, repaired in revision A to a measured 5 ps of hold, reads -3 ps in revision B when B's compressor tree lands 8 ps early at FF (within its 10 ps tolerance) under the frozen top, on every lane at once. Late by as much, the ``deal_`` inputs fail, and setup fails the same way at SS behind a hold buffer.
     - high
     - Every path across a compressor boundary, scan links included, keeps revision A's floor of 15 ps of hold and setup slack at the top. Only scan-link and in-level margins are derived from measurement. The top's repair stages (``eco_top.tcl``, ``revb_top.tcl``) add the difference between the boundary margin and the level's own margin as hold uncertainty at the partitions' clock pins and at the registers that capture compressor outputs.
     - ``check-flat-timing`` of revision B at SS and FF (boundary paths listed apart), ``check-clock-insertion``, and revision B's top sign-off
   * - R11-2
     - Removing load multiplexers and hold buffers, none on a critical path, raises each level's SLVT share by up to 1.21 times, so a level near 29% would pass 35%.
     - none
     - No fix. Release 1.0 measures 0.1% in both partitions and 0.3% at the top.
     - ``check-slvt`` in ``make signoff``
   * - R11-3
     - A scan link X to Y passes in revision A because Y sits on a leaf 5 ps earlier than X. Revision B places the same chain order again in its shorter outline, Y's new leaf is 5 ps late, and the link fails hold at FF.
     - medium
     - A link met by order or skew in revision A is judged again in revision B, whose compressor repairs its own hold with the same margins, and revision B's hold-cell goal is against its own 1.0 count. The top's chains, taken leaf by leaf after its tree, keep that tree and its clock wires in revision B, whose top stage repairs scan links again to 12 ps.
     - hold-cell counts of both revisions (``check-recovery-goals``) and revision B's compressor sign-off
   * - R11-4
     - With the compressors unchanged at 39.9 and 40.0 mW, a stream partition at 10.5 mW and a top at 12.0 mW of its own give 182.1 and 182.5 mW, over the engine's 182 mW.
     - low
     - Level goals of 10.0 mW for the stream partition and 11.5 mW for the top's own cells, which give 181.1 and 181.4 mW.
     - sign-off ``power`` and its goals at each level, and ``check-recovery-goals`` for the top's own cells
