Dumfries-CMP implementation plan
================================

Dumfries-CMP compresses 4 KiB host blocks inline at 15.75 GB/s, the full rate of a PCIe Gen5 x4 host link. Blocks arrive on a 128-bit AXI4-Stream input, are dealt in turn to four identical compressor lanes, and leave on a 128-bit output stream in arrival order, each as an 8-byte header and a payload. The engine is built in ASAP7 with OpenROAD-flow-scripts and runs at 1.0 GHz at the SS corner.

This plan and the interface specification together are the specification of the engine. The interface specification gives what is seen at the ports and registers of the engine and of its partitions, and the code format. This plan gives the structure, the budgets, the floorplan and the clocking.

Rate
----

The host link delivers 15.75 bytes a nanosecond, so a 4,096-byte block arrives every 4,096 / 15.75 = 260.06 ns. At 1.0 GHz the engine must take one block every 260 cycles in aggregate.

* At 16 bytes a beat a block is 256 beats, so the input may stand idle for at most 4 cycles a block.
* Each lane takes every fourth block and so has 4 x 260 = 1,040 cycles a block. A block is 1,024 tuples and stage D searches one tuple a cycle, which leaves each lane 16 cycles of overhead a block.
* A raw block leaves as 8 + 4,096 = 4,104 bytes, which is 256.5 output beats against 260 cycles.

The output therefore has only 3.5 spare cycles a block, and the collector must move from one lane to the next without a bubble. It issues credits to the next lane before the last word of the current block has come back. The dictionary depth does not enter any of these figures.

The testbench measures the rate on a sustained workload and prints two figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``cycles_per_block``
     - mean input cycles a block at steady state
     - at most 260
   * - ``lane_cycles_per_block``
     - longest interval between the accepted first input beats of two successive blocks for one lane, which bounds a lane's time a block
     - at most 1,040

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Contents
   * - top
     - ``dcmp``
     - 1
     - 21,500
     - APB registers and their crossing, lane counters, spine stages, reset synchronizers, clock entry
   * - stream partition
     - ``dcmp_stream``
     - ``u_stream``
     - 27,000
     - dealer, CRC-32C, header queue, collector, byte funnel
   * - compressor partition
     - ``dcmp_compressor``
     - ``u_compressor_0`` to ``u_compressor_3``
     - 20,100 each
     - block buffers, tuple reader, dictionary, encoder, bit packer, output queues

Unique logic is 21,500 + 27,000 + 20,100 = 68,600 cells at synthesis. The placed total is 21,500 + 27,000 + 4 x 20,100 = 128,900 cells and 16 SRAM macros before the buffers and clock trees of placement. The first estimates were 9,000, 18,000 and 22,000 cells (115,000 placed), and the sizes above replace them at RTL freeze (Sizes at RTL freeze, below). Each partition is hardened once, and the compressor is placed four times from one GDS. Every level has its own sign-off configuration, named after its module. All cell counts are estimates until the first synthesis. The top's lane counters count from the done reports at its spine stage, so the compressor has no event port.

Compressor
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - W
     - ``dcmp_block_buffer``
     - writes dealt beats into block buffer 0 or 1, in strict alternation
   * - R0, R1
     - ``dcmp_tuple_reader``
     - reads one word every 4 cycles, holds it and issues one tuple a cycle, bits 31:0 first
   * - D
     - ``dcmp_dictionary``
     - search, best-match select and move-to-front update, in one cycle
   * - E
     - ``dcmp_encoder``
     - run counting, match-type code, phased-binary location, literal bytes
   * - P
     - ``dcmp_bit_packer``
     - packs up to 42 bits a cycle into 128-bit words and counts payload bytes
   * - Q
     - ``dcmp_output_queue``
     - writes words into output queue 0 or 1, in strict alternation, and serves the collector's reads

The search and update rules and the codes are those of the interface specification (Code format). Stage D is the one loop in the design that cannot be pipelined, because each tuple searches the dictionary left by the tuple before it. Everything that can leave the loop does:

* The byte compares run one cycle early. While a tuple is presented by R1, it is compared with every current entry and with the tuple in stage D. The next dictionary holds at location i either entry i or entry i-1, so the match bits registered for location i are picked from those two compares by the shift enable that stage D is computing.
* Each match class (full, three, two) has its own prefix-OR network over the locations. The class select is the last gate before the shift enables fan out to the bank.
* Code lengths, the phased-binary width and run counts are computed in stage E from registered results of stage D.

In the cycle that takes a block's first tuple, every valid entry is masked in the search, and the next state has location 0 alone valid. No entry of the previous block can then match.

The encoder holds a run of full matches at location 0 and writes it when the run breaks, when the count reaches 64 or at the end of the block. A tuple that breaks a run is written in the same cycle as the run code, 8 + 34 = 42 bits at most, and the packer takes that in one cycle so that it never stalls stage D.

The raw cutoff of 4,032 bytes is 252 words of the 256-word output queue. Once a block's code stream passes it the packer stops writing, but the block runs to its last tuple, and only then is it reported done and raw. This keeps the tuple reader sole owner of the block buffer until the collector may read it.

Loop budget at SS
~~~~~~~~~~~~~~~~~

Stage D must close at SS (0.63 V, 100 C). The 30 ps setup uncertainty comes off the 1,000 ps period, and the 5% late derate applies to the launching flop and the logic::

    (t_cq + t_logic) x 1.05 + t_setup <= 970 ps

LVT scan flops at SS have a clock to output of 72 to 94 ps and a setup of 20 to 36 ps. At the slow ends the logic may take 934 / 1.05 - 94 = 795 ps, and at the fast ends 833 ps. The loop is budgeted at 795 ps. Clock skew inside the dictionary bank is not in that figure and comes out of the wire margin below.

With the compares moved out, the loop from the match-bit register back to the bank is about 15 gate levels:

* prefix OR over 48 locations, 6 levels
* class select and shift enable, about 4 levels
* fanout of each shift enable to 35 update muxes (32 entry bits and 3 match bits), about 3 levels at a fanout of four
* update mux, 1 level

At the per-level delays implied by the design review's 23-level figures (DR-11), 29 ps in SLVT and 36 ps in LVT, 15 levels take 440 to 540 ps. That leaves 255 to 355 ps of the 795 ps for wire across the bank, which drives 32 x 48 = 1,536 entry flops. With the compares inside, the same loop was 23 levels and 829 ps in LVT before any wire, which is over the budget. The loop uses LVT flops and SLVT logic, and SLVT is kept to paths that need it.

``DICT_ENTRIES`` is planned at 48 and may be set from 32 to 64. The prefix depth is 5 levels at 32 and 6 at 64, so the logic depth hardly moves over the range, but the bank's area and wire grow with it. After the first synthesis, ``DICT_ENTRIES`` is set within the range to bring the compressor nearest 22,000 cells, and never higher than the largest depth whose loop closes at placement.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis ran through the flow with LVT first in the Vt list and SLVT kept out. The run record on trial synthesis has the reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
   * - compressor, 48 entries
     - 22,000
     - 17,006
   * - compressor, 64 entries
     - 22,000
     - 20,061
   * - stream partition
     - 18,000
     - 27,348
   * - top, own logic
     - 9,000
     - 21,469

``DICT_ENTRIES`` is 64, the depth nearest 22,000 cells. Stage D closed at placement at both depths, with +80 ps at 48 entries and +89 ps at 64 (SS, ideal clocks, 5% derate, 30 ps uncertainty), so the loop does not limit the depth. No SLVT cell was needed at placement at either partition, so the SLVT share is 0% so far against the 35% cap. The stream partition and the top are over their planned sizes, and the top's own logic is over the specification's 18,000 while within the 1.5 times that the size check allows, mostly because every stored bit of their buffers is a flop and a load mux. The compressor outline grew to 124.956 x 98.550 um for 50% row utilization, and the stream partition to 161.028 x 45.360 um for 52.8%.

Sizes at RTL freeze
~~~~~~~~~~~~~~~~~~~

The stream partition and the top's own logic came out of synthesis at 26,698 and 21,464 cells, against the first estimates of 18,000 and 9,000. The breakdown below is from the flow's synthesis of the frozen RTL with every module kept (``make sizes``, which writes ``build/sizes/<level>/synth_stat.txt``), whose totals match the flattened netlists that were placed within 5 cells. Most of the excess is storage. Every stored bit of the beat buffers is a flop with a load multiplexer, and the four beat buffers alone hold 27,780 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Flops
   * - stream partition
     - collector's word buffer (16 words of 129 bits)
     - 10,713
     - 2,062
   * - stream partition
     - input buffer
     - 5,251
     - 1,043
   * - stream partition
     - header queue (16 entries)
     - 4,272
     - 805
   * - stream partition
     - byte funnel
     - 2,249
     - 277
   * - stream partition
     - collector
     - 1,919
     - 499
   * - stream partition
     - CRC-32C
     - 1,404
     - 74
   * - stream partition
     - dealer
     - 611
     - 161
   * - stream partition
     - partition glue and clock gates
     - 279
     - 132
   * - top
     - output stage buffer
     - 6,247
     - 1,174
   * - top
     - input stage buffer
     - 5,569
     - 1,046
   * - top
     - lane counters
     - 4,231
     - 623
   * - top
     - deal spine stages (four lanes)
     - 2,196
     - 520
   * - top
     - collect spine stage
     - 1,037
     - 645
   * - top
     - output stage
     - 933
     - 293
   * - top
     - input stage
     - 586
     - 266
   * - top
     - APB registers, their crossing, spine control, reset synchronizers and glue
     - 670
     - 173

The corrected sizes are the synthesized ones, rounded up: 27,000 cells for the stream partition, 21,500 for the top's own logic and 20,100 for the compressor at 64 dictionary entries. Nothing was padded or cut to meet the first estimates.

Storage clock gating
~~~~~~~~~~~~~~~~~~~~

From release 1.1 each entry of the four beat buffers loads through its own clock gate, enabled by the entry's write select, and the header queue's entries have one gate for the dealer's fields and one for the collector's. The per-bit load multiplexers are gone, and an entry's flops are clocked only in the cycle that writes it, once in 8 or 16 cycles. The pointers, counts and flags stay on the ungated clock. The flow's synthesis of the release 1.1 RTL gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells at 1.0
     - Cells at 1.1
   * - stream partition
     - collector's word buffer
     - 10,713
     - 6,178
   * - stream partition
     - input buffer
     - 5,251
     - 3,243
   * - stream partition
     - header queue
     - 4,272
     - 2,434
   * - top
     - output stage buffer
     - 6,247
     - 3,632
   * - top
     - input stage buffer
     - 5,569
     - 3,243

The stream partition comes to 18,779 cells (goal 23,500) and the top's own logic to 16,464 (goal 19,800). What is left of each buffer is its flops and the read multiplexer at its head.

Stream partition
----------------

The dealer takes beats from the input buffer and sends each block to the next lane in round-robin order. It stalls, and never skips a lane, when that lane holds no block-buffer credit or the header queue is full. CRC-32C is computed 128 bits a cycle as the beats pass, and is pushed into the header queue with the lane number and the framing flag. Framing follows TLAST alone, as the interface specification states (Input stream).

The header queue holds 16 entries, one for every block that the lanes can hold at once (two block buffers and two output queues in each of four lanes). The queue therefore never limits the lanes. The dealer also stalls on a full queue.

The collector takes the lanes in the same order. When a lane reports a block done, the collector builds the header and reads the payload as ``ceil(done_bytes / 16)`` words. The round trip from the stream's ``collect_credit`` port to its ``collect_valid`` port is 1 + 5 + 2 = 8 cycles (one spine stage out, 5 cycles in the lane, two spine stages back). The word buffer of 16 entries is twice that round trip, so credits run on from the last word of one lane to the first word of the next and a word a cycle keeps arriving. Because the collector issues at most one credit a cycle and the latency is the same for every lane and both sources, two lanes never drive the merged collect bus in one cycle.

The byte funnel is a 16-byte rotator with a residue register. It packs headers and payloads back to back, and closes a beat with TLAST on the rule of the interface specification (Beats, TKEEP and TLAST), which is decided when the beat holding a block's last byte is formed.

Spine and partition budgets
---------------------------

Every partition port is driven by a flop or feeds a flop, with at most a buffer between. A boundary path therefore runs from a flop in one level to a flop in the other, and its period is divided between them:

* each partition keeps 30% of the period at its side of a boundary path, which is 300 ps
* the top keeps 70% for its wire and spine, which is 700 ps

Each partition is constrained with 700 ps input and output delays on ``clk`` at every functional port, ``rst_n`` included. In shift mode the same split of the 10 ns period gives 7.0 ns on the scan ports. Inside the partition, 300 ps less the 30 ps of uncertainty leaves 270 ps, ample for an LVT flop's 94 ps clock to output and a buffer. The top's 700 ps covers its own flop and up to about 250 um of wire with repeaters.

No top-level path is longer than about 250 um. The spine stages that the interface specification fixes (Partition interfaces, Spine latencies) are placed to keep to that rule. Distances below are Manhattan, from the floorplan below, to the middle of the stream partition's south edge.

.. list-table::
   :header-rows: 1

   * - Path
     - Longest span without a stage
     - Stages
     - Placement
   * - ``in_*``, west pins to the stream's west edge
     - 212 um
     - 0
     - input stage at the west pins
   * - ``out_*``, stream's east edge to the east pins
     - 212 um
     - 0
     - output buffer in the east band
   * - ``deal_*`` to lane 0
     - about 265 um
     - 1
     - each lane's copy about halfway between the stream and the lane's deal pins
   * - ``collect_*`` from lane 3
     - about 265 um
     - 2
     - a lane stage over each lane's collect pins, then the OR merge, then the merged stage under the stream partition
   * - ``done_*``, ``deal_credit``, ``collect_credit``
     - about 260 um
     - 1
     - about halfway along each path

The OR merge is split, lanes 0 and 1 to the west of the stream partition and lanes 2 and 3 to the east, so at most one merged bus crosses the spine on each side. The worst cross-section of the spine is then about 300 nets (the 131-bit deal broadcast, one 129-bit collect bus, and the done reports and credits of two lanes). The 20 um spine region holds 416 M4 tracks and 312 M6 tracks.

Compressor clock insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compressor's clock insertion delay at SS and FF is an interface figure, because revision B rebuilds the compressor's tree under a top whose tree is frozen. It is taken from revision A's routed compressor and recorded in the integration notes.

* Revision A keeps at least 15 ps of setup and hold slack on every top-level path into and out of the compressors.
* Revision B builds the new compressor tree to revision A's insertion delay within 10 ps, at SS and at FF.

A revision B tree at the edge of its tolerance therefore still leaves 15 - 10 = 5 ps on those paths. Whatever still fails is handled by a scripted top-level buffering step in revision B. Flat timing across the levels is run by the project's own script.

Floorplan
---------

The engine is 515.052 x 174.960 um, close to 3:1. The four compressors sit in a row along the south edge with their pins facing north, and the stream partition sits at the center of the north band. From south to north the height is:

* compressors, 98.55 um (y 0 to 98.55)
* channel, 9.72 um (y 98.55 to 108.27)
* spine region, 21.33 um (y 108.27 to 129.60)
* stream partition and the top's logic beside it, 45.36 um (y 129.60 to 174.96)

The width is 4 x 124.956 + 3 x 5.076 = 515.052 um, so the channels between compressors are 5.076 um. The plan's estimates were 125 x 100 um for a compressor and 90 x 45 um for the stream partition. The stream partition came out 161 um wide at its 54% target because of its storage, which the north band has room for.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Size (um)
     - Orientation
   * - ``u_compressor_0``
     - 0, 0
     - 124.956 x 98.550
     - R0
   * - ``u_compressor_1``
     - 130.032, 0
     - 124.956 x 98.550
     - R0
   * - ``u_compressor_2``
     - 260.064, 0
     - 124.956 x 98.550
     - R0
   * - ``u_compressor_3``
     - 390.096, 0
     - 124.956 x 98.550
     - R0
   * - ``u_stream``
     - 177.012, 129.600
     - 161.028 x 45.360
     - R0

Every compressor is placed in R0, so every lane has its deal pins to the west of its collect pins. The spine region runs the full width under the stream partition, so every horizontal bus of the top (deal broadcast, collect merge, done reports) has its own tracks there and never passes through a channel. The top's logic fills the north band on either side of the stream partition: the input stage and the APB registers, crossing and counters to the west, and the output buffer to the east. Top-level cells stay out of the channels, because tap insertion leaves rows under 14 um beside a block without taps. The channels carry only the short vertical drops to the compressor pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - engine west
     - ``s_axis_*``
     - 131
   * - engine east
     - ``m_axis_*``
     - 147
   * - engine north
     - APB, ``irq``, clocks, resets, test ports, beside the stream partition
     - 128
   * - compressor north
     - deal pins over the west macro channel, collect pins over the east macro channel, done and control pins between
     - 288
   * - stream west
     - ``in_*``
     - 131
   * - stream east
     - ``out_*``
     - 147
   * - stream south
     - lane pins facing the spine, and clock, reset, test and control pins
     - 340

At every second track of M4 or M5 (0.096 um), the largest group on one edge, 340 pins, takes 33 um of the stream's 90 um south edge. The deal group of a compressor (131 pins) takes 12.6 um and so fits over a 15 um macro channel.

Compressor outline
~~~~~~~~~~~~~~~~~~

The compressor is about 125 x 100 um in revision A. The block-buffer pair sits at the west end and the output-queue pair at the east end, each pair facing a common channel of at least 15 um with one macro mirrored, so both macros' pins open into that channel. The address counters, write registers and read capture registers sit in these channels. The macros are flush with the north edge, so that revision B removes only standard-cell rows at the south. The dictionary and the encoder take the center and the rows along the south.

.. list-table::
   :header-rows: 1

   * - Macro
     - x (um)
     - Orientation
   * - ``u_bb0``
     - 0
     - MY
   * - ``u_bb1``
     - 33.46
     - R0
   * - ``u_oq0``
     - 74.776
     - MY
   * - ``u_oq1``
     - 108.236
     - R0

As placed, every macro spans y 14.544 to 98.544, with its top edge 6 nm under the north edge on the placement grid. Each pair's channel is 16.74 um wide, the center column between the pairs 24.6 um, and the rows below the macros run the full width.

Stream partition outline
~~~~~~~~~~~~~~~~~~~~~~~~

The stream partition is about 90 x 45 um, with no macros. CRC and dealer are placed to the west and the funnel to the east, next to their pins.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area of the scan netlist, taps included, over the row area. The row area is the core less the macros and their row halos. The halos are set explicitly in the floorplan script, at the smallest width that keeps the macro pins reachable, and the row area is measured by the project's script after tap insertion.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
   * - compressor, revision A
     - 50%
   * - compressor, revision B
     - 56%
   * - stream partition
     - 54%

For the compressor, the core of 12,500 um2 less four macros of 1,404 um2 leaves 6,882 um2. Halos of 2 um would take about 1,170 um2 more and leave 5,716 um2, so the row area lies between these. At 50% it holds 2,860 to 3,440 um2 of cells, or 0.130 to 0.156 um2 a cell at 22,000 cells. The stream partition's 4,050 um2 at 54% holds 2,190 um2, or 0.122 um2 a cell at 18,000 cells. The first synthesis checks these mean cell areas.

Cell area grows by roughly 10 to 25% through the clock tree, repair and hold buffering, so revision B's routed density is expected near 56% x 1.15, about 65%. Revision A's scan netlist is placed in revision B's outline early to confirm that it legalizes.

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit b1e0d56, the last commit that changed ``rtl/``. The first full pass took every partition to GDS on it, and no report of that pass called for an RTL change. A later change needs a reason from a report, a review finding or a failing test, and is recorded under ``runs/``. The outlines that the utilization targets give are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Row utilization, placed
   * - compressor, revision A
     - 0 0 124.956 98.55
     - 0 0.27 124.956 98.55
     - 49.9% (target 50%)
   * - compressor, revision B
     - 0 4.86 124.956 98.55
     - 0 5.13 124.956 98.55
     - 55.5% (target 56%)
   * - stream partition
     - 0 0 161.028 45.36
     - 0 0.27 161.028 45.36
     - 52.8% (target 54%)
   * - top
     - 0 0 515.052 174.96
     - 0 0 515.052 174.96
     - 12.1% of the rows between the partitions

Revision B
----------

The flash channel controllers to the south take a strip along the whole south edge. The strip is sized to bring the compressor's row area from 50% to 56%. It removes full-width rows only, so its height h follows from revision A's row area R::

    125 um x h = R x (1 - 50 / 56) = 0.107 R

For R from 5,716 to 6,882 um2 this gives h from 4.9 to 5.9 um, so the strip is 5 to 6 um. It is fixed once the halos are set, and is rounded down to whole rows (0.27 um) so that revision B stays at or under 56%. The compressor becomes 125 um wide by about 94 to 95 um. Its width and north edge do not change.

* The RTL and netlists stay frozen, apart from sizing and buffering.
* The compressor is placed and routed again from its frozen scan netlist, and is proved equivalent to it.
* The stream partition and the top keep their placement and clock trees.
* Coordinates are kept, so the engine's lower edge moves up by the strip and every kept pin, cell and tree stays where it was.
* Pins on the north, west and east edges of the engine and of each partition keep their positions, measured from the north-west corner of the engine and of each partition.

The compressor's new tree is built to the insertion delay of revision A (Spine and partition budgets). Cells added by revision B's top-level buffering step are listed as exceptions in the ``[frozen]`` table of revision B's sign-off configuration, which includes the same locked limits as revision A.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.0 ns
     - setup at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C), 5% OCV
   * - ``pclk``
     - 10 ns
     - asynchronous to ``clk``

Uncertainty is 30 ps for setup and 10 ps for hold on every clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0 ns, ``pclk`` at 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

Scan capture is not a signed-off mode. Every clock gate is an ``ICGx*`` cell behind the wrapper ``dcmp_clock_gate``, with SE on ``scan_en``. The gates are:

* the dictionary bank, on tuple valid
* each lane, while it holds no block
* the funnel and the CRC, when idle
* the APB register bank, on a write or a status capture
* each entry of the beat buffers and of the header queue, on its write select

Every gate enable is ORed with its level's registered reset, so that a synchronous reset always reaches the registers behind the gate. The storage gates are the exception: the entries have no reset, and a reset clears only the pointers and counts around them.

Each level builds its own ``clk`` tree of LVT buffers (BUFx4, BUFx8 and BUFx12f). The SRAM clock pins are taken off the clock net before the tree is built and joined afterwards to the nearest leaf of the register tree, because the tree builder otherwise balances the macros on a tree of their own and clocks them early against the logic that reads them. The tree is estimated on M5 resistance, the layer it is routed on, rather than the platform's average. Timing repair waits until the tree is built, since the port budgets follow the tree's mean arrival at the registers. From release 1.1 each SRAM's clock pin is driven by a buffer of its own from the point of the tree that leads the registers' mean by 80 ps at FF, because an SRAM input holds 50 ps after the clock. Hold is repaired in two passes, functional paths and then scan links, each to the margin that the measured difference between the flow's repair session and sign-off supports for that level and class (compressor 14 and 13 ps, stream partition 5 and 8 ps, top 4 and 9 ps, and 12 ps for scan links in revision B's top stage, all at FF). Each partition alone and flat timing agree within 0.2 ps inside the partition. Paths across a partition's edge keep 15 ps of hold at the top, since revision B's compressor tree may land up to 10 ps off revision A's under the frozen top. Scan chains walk the flops behind each clock gate together, so that few scan links cross between the subtrees of different gates. At the top, where the tree has over 200 leaves, each chain's inner flops are taken again leaf by leaf once the tree is built, latest clock first within a leaf, since a scan link between two leaves carries their skew and the derate of their separate tree paths, and a link inside a leaf then needs no hold buffer. The top's extra hold margin at the registers that capture compressor outputs applies to their functional inputs only. Their scan inputs, fed from the register before them on the chain, are repaired with the scan-link margin. The top's ECO balances each partition's clock pin against the top's registers at SS and at FF, on clock wires that it keeps when it routes the other nets again. At the top, each partition's clock pin is a macro sink whose insertion delay comes from its timing view.

Each reset is asserted asynchronously and released through ``dcmp_reset_sync``, whose flops have asynchronous set and reset, are kept off the scan chains and are bypassed by ``test_mode``. Below the synchronizer the reset is a registered signal, and it is registered again inside each partition. Every scanned flop uses a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. What a reset of one clock alone does, and each reset's minimum length, are given in the interface specification (Resets).

Control bits cross through the two-flop synchronizer ``dcmp_sync``. Counter snapshots are held stable under a four-phase request and acknowledge pair, and sticky events are held until acknowledged. Every handshake can be repeated without effect, so either side can be reset alone at any point.

Power and layers
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
     - Static IR drop
   * - partitions
     - M1 to M6
     - pins on M6
     - 1%
   * - top
     - M1 to M7
     - M8 and M9 mesh, joined to the partitions' M6 pins through M7
     - 2%

The drops of the two levels add, so the specification's 3% per rail is divided into 1% inside each partition and 2% at the top. The top's share includes the path from the feed points to the partition pins. The feed points model the controller's bump array over the engine, and their positions are set in the top's sign-off configuration. Each active SRAM counts as 4 mW. At full rate all four macros of a lane can be active at once (one block buffer filling while the tuple reader reads the other, one output queue written while the other is read out), so all 16 count, 64 mW in all.

SLVT cells are at most 35% of the cells at each level, measured by the project's own script. The Vt list names LVT first (flops and clock buffers), then RVT and SLVT.

Power
~~~~~

Sign-off measures power at TT on the workload. In release 1.0 the engine drew 190.4 mW in revision A and 190.8 mW in revision B, of which each compressor drew 39.9 mW (27.3 mW in its four SRAMs, counted at 4 mW each), the stream partition 15.4 mW and the top's own cells 15.4 mW. Registers and the clock tree took 11.9 mW of the stream partition's 15.4 mW and 11.5 mW of the top's, most of it in storage that was clocked in every cycle. Release 1.1 sets goals of 10.0 mW for the stream partition, 11.5 mW for the top's own cells and 182 mW for the engine in both revisions. With the compressors unchanged these give 181.1 and 181.4 mW. The project's recovery figures (``scripts/recovery_figures.py``) split each level's sign-off power list by class: SRAM, registers, clock tree, hold-fixing cells and other logic.

Memories
--------

All 16 macros are the kit's ``fakeram_256x128``, 16.72 x 84 um, single port, with pins on the left edge on M4. Each compressor has block buffers ``u_bb0`` and ``u_bb1`` and output queues ``u_oq0`` and ``u_oq1``, each behind ``dcmp_sram_256x128``. The interface specification states which unit owns each macro in each phase (Compressor ports), and the ping-pong ensures a macro is never read and written in one cycle. The read word is valid only in the cycle after a read with ``ce_in`` high, so every read is captured in a register.

The project uses its own simulation model of the macro, because the kit's model ORs a write into the old data. The kit gives the macro only a typical Liberty view. Every figure that rests on it (timing at SS and FF, power) is therefore an estimate, and the macro's timing and power are derated by 10% toward the worse side.

Test
----

Every flop but those of the reset synchronizers is scanned. A chain holds flops of one clock domain only, and never ends on the first stage of a synchronizer. The scan ports stand in the RTL with outputs tied low and are stitched after placement. Shift runs at 10 ns, with ``test_mode`` and ``scan_en`` at 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Estimated flops
     - Flops a chain
   * - compressor
     - 4
     - about 3,600 (64 entries)
     - about 900
   * - stream partition
     - 6
     - about 5,100
     - about 850
   * - top, ``clk`` domain
     - 5
     - about 4,700
     - about 940
   * - top, ``pclk`` domain
     - 1
     - under 200
     - under 200

That makes 4 x 4 + 6 + 6 = 28 chains and the 28 scan ports of the interface specification, with every chain near the aim of about 1,000 flops. The flop counts are those of the first synthesis. The stream partition's input buffer, collector word buffer and header queue hold most of its flops, and the top's input and output buffers and spine stages most of its own. The dictionary bank's 2,048 entry flops are the largest part of a compressor.

The top's self-checking testbench decodes every output block, compares it with its input, and checks the stream against the reference model. Each partition is tested where it stands, through the top's testbench.
