Dumfries-CMP interface specification
====================================

Dumfries-CMP takes 4 KiB blocks on a 128-bit AXI4-Stream input and returns each block as an 8-byte header and a payload on a 128-bit AXI4-Stream output, in arrival order. The payload is the block's code stream, or the raw block when the code stream would exceed 4,032 bytes. This document gives what is seen at the ports and registers of the engine and of its two partitions, fully enough to build a testbench from. Timing budgets and the floorplan are in the implementation plan.

Top-level ports
---------------

All ports of ``dcmp`` are listed below. Widths are in bits. Byte k of a 128-bit data bus is bits ``[8k+7:8k]``, and byte 0 is the first byte in stream order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the ``pclk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - input stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat accepted; driven by a flop
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet (one block)
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - output stream data
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``clk``
     - valid bytes of a beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid; driven by a flop
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output beat taken
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - end of a burst of whole blocks
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - APB3 byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid when ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access failed, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high, level; driven by a flop
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 28
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 28
     - shift
     - scan chain outputs

In functional mode ``test_mode`` and ``scan_en`` are 0, and ``scan_out`` has no defined value. The scan chains are listed in the hand-off chain list of each level, and the scan ports are shared out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - 3:0, 7:4, 11:8, 15:12
     - compressor lanes 0 to 3, four chains each
   * - 21:16
     - stream partition, six chains
   * - 26:22
     - the top's own ``clk`` flops, five chains
   * - 27
     - the top's own ``pclk`` flops, one chain

Every chain stays within one clock domain and holds at most about 1,000 flops.

Port budgets
~~~~~~~~~~~~

The requirements fix the input delay of the input stream (400 ps), the output delay of the output stream (450 ps) and the APB delays (4.0 ns each way). The remaining budgets are set here.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget outside the engine
   * - ``s_axis_tready``
     - output delay 450 ps on ``clk``, as for the output stream
   * - ``m_axis_tready``
     - input delay 400 ps on ``clk``, as for the input stream
   * - ``irq``
     - output delay 4.0 ns on ``pclk``, as for APB
   * - ``scan_in``, ``scan_en``
     - input delay 4.0 ns on the 10 ns shift clock; ``scan_en`` is 0 by case analysis in functional mode
   * - ``scan_out``
     - output delay 4.0 ns on the 10 ns shift clock
   * - ``test_mode``
     - static; 0 in functional mode and 1 in shift mode by case analysis
   * - ``rst_n``, ``presetn``
     - asynchronous; released through the reset synchronizers

Input stream
------------

The engine accepts a beat in every cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tkeep`` does not exist: every input beat carries 16 bytes. A packet is the sequence of beats up to and including the beat with ``s_axis_tlast`` high, and a correct packet is exactly 256 beats (4,096 bytes), which form one block.

Framing is by ``s_axis_tlast`` alone.

* A packet that ends before beat 256 is padded with zero beats to 256 beats.
* A packet longer than 256 beats is truncated to its first 256 beats, and the beats after beat 256 are dropped up to and including its ``s_axis_tlast`` beat.

In both cases the block's header has the framing error flag set, the ``FRAME_ERRORS`` counter counts one, and ``IRQ_STATUS.FRAME_ERROR`` is set. The next packet starts a new block, so one bad packet damages only its own block. After a reset of ``clk``, the next accepted beat starts a new block.

Blocks are dealt to lanes 0, 1, 2 and 3 in turn, starting with lane 0 after a reset of ``clk`` and running on across changes of ``CTRL.ENABLE``. ``s_axis_tready`` is low while the ``clk`` domain is in reset, and while ``CTRL.ENABLE`` is 0 once 16 beats of the next block wait in the input buffers. The dealer reads ``CTRL.ENABLE`` only at a block boundary, so a block in progress, the dropped tail of a long packet included, is always completed.

Output stream
-------------

Each block leaves as an 8-byte header followed by its payload. Blocks leave in the order in which they arrived, packed back to back at byte granularity: the header of a block starts in the byte after the last payload byte of the block before it.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Description
   * - 0 to 1
     - ``LENGTH``
     - payload length in bytes, little-endian, 1 to 4,096
   * - 2
     - ``FLAGS``
     - bit 0 ``RAW``: the payload is the raw block; bit 1 ``FRAME_ERROR``: the packet was padded or truncated; bits 7:2 are 0
   * - 3
     - reserved
     - 0
   * - 4 to 7
     - ``CRC``
     - CRC-32C of the 4,096 raw bytes of the block after padding or truncation, little-endian

``LENGTH`` is 4,096 exactly when ``RAW`` is 1. The CRC is the Castagnoli polynomial 0x1EDC6F41 in its reflected form 0x82F63B78, with an initial value of 0xFFFFFFFF and a final XOR with 0xFFFFFFFF, over the bytes in stream order (the check value of the ASCII string "123456789" is 0xE3069283).

Beats, TKEEP and TLAST
~~~~~~~~~~~~~~~~~~~~~~

A beat is taken in every cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high, the beat's data, keep and last values do not change until it is taken, except through a reset of ``clk``. While ``m_axis_tvalid`` is low, data, keep and last have no defined value and may be unknown in simulation after a reset.

* A beat with ``m_axis_tlast`` low is full: ``m_axis_tkeep`` is 0xFFFF.
* A beat with ``m_axis_tlast`` high carries bytes 0 to n-1, where ``m_axis_tkeep`` has its low n bits set (n from 0 to 16). Bytes outside ``m_axis_tkeep`` are 0.
* ``m_axis_tlast`` is set on a beat that holds the last byte of a block when, at the time that beat is formed, the next block in order is not ready to be sent, that is, its lane has not yet reported it done to the collector. The beat is then closed, full or partial, and the next block starts in a new beat. So every TLAST ends on a block boundary, and output that stops always ends with TLAST.
* After every reset of ``clk``, power-up included, the first output beat is a marker: ``m_axis_tkeep`` is 0 and ``m_axis_tlast`` is 1.

The consumer locates blocks by the ``LENGTH`` of each header. A TLAST always falls at a block boundary in normal operation. The consumer discards any incomplete block when it sees a TLAST, so a block that was cut by a reset of ``clk`` is discarded at the reset marker, and parsing resumes with the next header.

Code format
-----------

The payload of a compressed block is a bit string. Bit j of the string is bit ``7 - (j mod 8)`` of payload byte ``j / 8``, so the string is read from the most significant bit of each byte. Every field below is written most significant bit first. The last byte is padded with zero bits, and the payload length is the number of bits rounded up to whole bytes.

Tuples and the dictionary
~~~~~~~~~~~~~~~~~~~~~~~~~

The block is read as 1,024 tuples of 4 bytes. Tuple k is block bytes 4k to 4k+3, and its byte 0 is block byte 4k. Within a 128-bit word, tuple 0 is bits 31:0.

The dictionary holds ``DICT_ENTRIES`` entries (64 in this design, see the plan) at locations 0 to ``DICT_ENTRIES``-1. The valid entries always occupy locations 0 to V-1, where V is the valid count. Each tuple T is searched against the valid entries:

.. list-table::
   :header-rows: 1

   * - Match
     - Condition on a valid entry
     - Score
   * - full
     - bytes 0 to 3 equal
     - 3
   * - three
     - bytes 0 to 2 equal, byte 3 differs
     - 2
   * - two
     - bytes 0 and 1 equal, byte 2 differs
     - 1
   * - none
     - byte 0 or byte 1 differs
     - 0

The best match is the highest score at the lowest location. A score of 0 everywhere is a miss. The first tuple of every block searches an empty dictionary (V = 0), so it is always a miss.

After the search the dictionary is updated with the location L: the match location on a match, and on a miss the valid count V, or ``DICT_ENTRIES``-1 when the dictionary is full. Entries 0 to L-1 move to locations 1 to L, T is written at location 0, and locations above L are unchanged. So a full match moves the entry to the front, and a miss adds one entry (dropping the last one when full). After the first tuple of a block only location 0 is valid.

Codes
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Code
     - Bits
   * - full match at location L > 0
     - ``00``, location
     - 2 + loc
   * - miss
     - ``01``, byte 0, byte 1, byte 2, byte 3
     - 34
   * - run of c full matches at location 0
     - ``10``, c - 1 in 6 bits
     - 8
   * - three-byte match at L
     - ``110``, location, byte 3
     - 11 + loc
   * - two-byte match at L
     - ``111``, location, byte 2, byte 3
     - 19 + loc

The location is coded in phased binary over the V valid entries that the search saw. With k = floor(log2 V) and u = 2^(k+1) - V, a location L < u is written in k bits, and any other location as L + u in k + 1 bits. With V = 1 the location takes no bits. The decoder reads k bits as x, and when x >= u reads one more bit b and takes L = 2x + b - u.

A full match at location 0 repeats the tuple before it. Such tuples are counted as a run instead of being coded one by one:

* A full match at location 0 adds one to the run count. When the count reaches 64, the run code for 64 is written and the count restarts at 0.
* Any other tuple writes the run code for the pending count first, if it is not 0, and then its own code.
* After the last tuple of the block the pending run is written.

The longest output of one tuple is therefore a run code and a miss, 42 bits. A run does not change the dictionary.

Raw cutoff
~~~~~~~~~~

A block whose payload would exceed 4,032 bytes (32,256 bits) leaves raw: its header has ``RAW`` set and ``LENGTH`` 4,096, and its payload is the 4,096 raw bytes. A block whose code stream is exactly 4,032 bytes leaves compressed.

Registers
---------

The registers are 32 bits wide and are reached over APB3 on ``pclk``. Addresses are byte addresses. Every access other than a counter read completes without wait states. An access to an address not in the table completes with ``apb_pslverr`` high, reads 0 and writes nothing. A write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x44434D50
     - identification ("DCMP")
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``: 1 lets the dealer start new blocks
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - bit 0 enables ``FRAME_ERROR``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - bit 0 ``FRAME_ERROR``: a framing error was seen
   * - 0x010
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``CLK_RESET``: the ``clk`` domain is in reset
   * - 0x020
     - ``FRAME_ERRORS``
     - RO, counter
     - 0
     - packets padded or truncated
   * - 0x100 + 0x10 i
     - ``LANE_BLOCKS[i]``
     - RO, counter
     - 0
     - blocks that lane i has finished
   * - 0x104 + 0x10 i
     - ``LANE_RAW[i]``
     - RO, counter
     - 0
     - of those, blocks that left raw
   * - 0x108 + 0x10 i
     - ``LANE_BYTES_LO[i]``
     - RO, counter
     - 0
     - bits 31:0 of the 64-bit sum of the payload lengths of lane i's blocks
   * - 0x10C + 0x10 i
     - ``LANE_BYTES_HI[i]``
     - RO
     - 0
     - bits 63:32 of the sum, as captured by the last ``LANE_BYTES_LO`` read

Lane i is 0 to 3. Unused bits read 0. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. Unused bits of the W1C register ignore writes.

Counters
~~~~~~~~

The counters live in the ``clk`` domain, count from 0 after a reset of ``clk`` and wrap at their width. A lane's counters move when the lane reports a block done (payload length and raw flag). ``FRAME_ERRORS`` moves once for each padded or truncated packet.

A read of a counter (every counter register except ``LANE_BYTES_HI``) takes a snapshot across the crossing. The APB access is held with ``apb_pready`` low while the ``pclk`` side requests the counter, the ``clk`` side copies it into a snapshot register and acknowledges, and the ``pclk`` side takes the value. Such a read completes within 12 ``pclk`` cycles of the start of its setup phase when ``clk`` runs. A read of ``LANE_BYTES_LO[i]`` copies all 64 bits, and the high word is held for later reads of ``LANE_BYTES_HI`` of any lane. The value returned is the counter as it stood in the ``clk`` cycle in which the snapshot was taken; an increment in that same cycle is not included.

A counter read completes with ``apb_pslverr`` high and ``apb_prdata`` 0 if the ``clk`` domain is in reset when it starts. A reset of ``clk`` during the read ends it with that error, or with a value that the counter held before the reset. The snapshot register has no reset and is loaded only on a new request, so a reset of ``clk`` cannot change a value that the ``pclk`` side is taking.

Interrupt status
~~~~~~~~~~~~~~~~

A framing error in the ``clk`` domain is held there as a pending event until the ``pclk`` side acknowledges it through a four-phase handshake. The ``pclk`` side acknowledges an event at the ``pclk`` edge at which it sets ``IRQ_STATUS.FRAME_ERROR`` for it. ``IRQ_STATUS.FRAME_ERROR`` is set within 4 ``pclk`` cycles plus 4 ``clk`` cycles of the event. The event is the dealer's taking of the beat that decides it (the TLAST beat of a short packet, beat 256 of a long one), 5 ``clk`` cycles after the input takes that beat when no earlier beat is waiting. A write of 1 in the same cycle as a new event leaves the bit set. Events that arrive while a handshake is in progress are merged into one new handshake, which starts once that one has ended, so ``IRQ_STATUS.FRAME_ERROR`` is set again even if software cleared it in between.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock. Below the synchronizer every register uses a synchronous reset. A port may still complete one transfer at the first rising edge of its clock after its reset falls (an input beat taken then is dropped), and ``irq`` is low from the second rising edge of ``pclk`` after ``presetn`` falls.

At power-up both resets are asserted with both clocks running. Until ``rst_n`` has acted, ``STATUS.CLK_RESET`` and ``IRQ_STATUS`` may show the ``clk`` domain's power-up state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - clears the ``clk`` domain: every block in flight is dropped, all buffers are freed, counters return to 0, and the first output beat after release is the reset marker. ``s_axis_tready`` stays low until the reset pipeline has finished and rises at the eighth rising edge of ``clk`` after ``rst_n`` rises. APB registers keep their values
   * - ``presetn``
     - 4 ``pclk`` cycles and 4 ``clk`` cycles
     - returns every APB register to its reset value and clears ``irq``. The ``clk`` side follows the new ``CTRL`` value through its synchronizer. A framing event that the ``clk`` side raised and the ``pclk`` side had not yet acknowledged is delivered after the reset

The ``pclk`` side sees a reset of ``clk`` only while ``clk`` runs. With ``clk`` stopped, ``STATUS.CLK_RESET`` keeps its value. A counter read that starts while it reads 1 completes without wait states with the error, and one that starts while it reads 0 waits until ``clk`` runs and ends with the error if ``rst_n`` fell meanwhile. ``STATUS.CLK_RESET`` reads 1 from at most 3 ``pclk`` cycles after ``rst_n`` falls until at most 3 ``pclk`` cycles after the ``clk`` reset pipeline has finished. ``apb_pready`` is low at the first three rising edges of ``pclk`` after ``presetn`` rises, so an access whose setup phase is the ``pclk`` cycle in which ``presetn`` rises is held with exactly 2 wait states and then completes normally. The minimum length of ``rst_n`` covers the reset pipeline, the spine stages and the ``pclk`` side's capture of a snapshot that was acknowledged just before the reset.

Either reset can be applied alone at any point, during a crossing handshake too. A handshake that a reset cuts is restarted or ended as follows:

* A counter read ends as given in Counters.
* A framing event that the ``clk`` side holds pending is kept through a reset of ``pclk`` and delivered after it. A reset of ``clk`` clears the event with the rest of the ``clk`` domain, so an event that the ``pclk`` side has not yet taken may be lost. It is never delivered twice, and ``IRQ_STATUS`` bits already set are kept.
* ``CTRL`` is passed again by its synchronizer.

``pclk`` may stop between APB accesses. Framing events are then delivered once it runs again.

Partition interfaces
--------------------

The top registers every signal between the partitions once in the spine, and the collect data twice. These latencies are fixed, so that the collector's credits and buffer depths can be derived.

Compressor ports
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous active-low reset from the top's reset pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains; ``scan_out`` is tied low in the RTL
   * - ``deal_data``
     - in
     - 128
     - block beat
   * - ``deal_valid``
     - in
     - 1
     - a beat for this lane
   * - ``deal_last``
     - in
     - 1
     - the block's 256th beat
   * - ``deal_credit``
     - out
     - 1
     - one-cycle pulse: a block buffer was freed
   * - ``done_valid``
     - out
     - 1
     - one-cycle pulse: a block is finished
   * - ``done_bytes``
     - out
     - 13
     - its payload length, 1 to 4,096
   * - ``done_raw``
     - out
     - 1
     - it leaves raw
   * - ``collect_credit``
     - in
     - 1
     - request for the next payload word
   * - ``collect_data``
     - out
     - 128
     - payload word
   * - ``collect_valid``
     - out
     - 1
     - ``collect_data`` holds a word; 0 data otherwise

Every output is driven by a flop and every input feeds a flop, with at most a buffer between.

A lane owns two block buffers and two output queues and uses each pair in strict alternation, starting with buffer 0 and queue 0 after reset. The dealer holds two credits for each lane after reset, and a deal beat may arrive in the first cycle in which ``rst_n`` is high. Each block arrives as exactly 256 beats, with ``deal_last`` on the last, possibly with gaps between beats. ``deal_credit`` pulses once for each freed block buffer, in allocation order.

``done_valid`` pulses once for each block, in the order of arrival at the lane, after the block's last tuple has been searched and its last code word written. ``done_bytes`` and ``done_raw`` are read only with ``done_valid`` and have no defined value otherwise. A lane holds at most two finished blocks that have not been read out.

The collector reads a finished block as ``ceil(done_bytes / 16)`` payload words (256 for a raw block), one ``collect_credit`` pulse a word. For a credit high at the compressor's port in cycle n, ``collect_valid`` is high with the word in cycle n + 5, whether the word comes from an output queue or from a block buffer. The lane tells blocks apart by count: the credits that follow the last word of a block belong to the next finished block. A compressed block's block buffer is freed when the block is reported done, and its output queue when its last word is read. A raw block's output queue is freed when it is reported done, and its block buffer when its last word is read. Words past ``done_bytes`` in the last word of a compressed block are 0. The collector sends credits only for blocks that have been reported done, and a credit may follow ``done_valid`` in the next cycle.

Each macro has one owner at a time, so no macro is read and written in one cycle:

.. list-table::
   :header-rows: 1

   * - Macro
     - Phase
     - Owner
   * - block buffer
     - filling
     - dealer writes (``dcmp_block_buffer``)
   * - block buffer
     - compressing
     - tuple reader reads one word every 4 cycles
   * - block buffer
     - raw read-out
     - collector reads, after the block is reported done
   * - output queue
     - compressing
     - bit packer writes
   * - output queue
     - read-out
     - collector reads, after the block is reported done

Stream partition ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - as for the compressor
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - scan chains; ``scan_out`` is tied low in the RTL
   * - ``ctrl_enable``
     - in
     - 1
     - ``CTRL.ENABLE``, synchronized to ``clk`` in the top
   * - ``in_data``, ``in_last``, ``in_valid``
     - in
     - 128, 1, 1
     - input beats from the top's input buffer
   * - ``in_credit``
     - out
     - 1
     - pulse: one entry of the stream's input buffer was freed
   * - ``out_data``, ``out_keep``, ``out_last``, ``out_valid``
     - out
     - 128, 16, 1, 1
     - output beats to the top's output buffer
   * - ``out_credit``
     - in
     - 1
     - pulse: one entry of the top's output buffer was freed
   * - ``deal_data``, ``deal_last``
     - out
     - 128, 1
     - block beat, broadcast to all lanes
   * - ``deal_valid``
     - out
     - 4
     - the beat is for lane i
   * - ``deal_credit``
     - in
     - 4
     - block buffer credit from lane i
   * - ``done_valid``, ``done_raw``
     - in
     - 4 each
     - done report of lane i
   * - ``done_bytes``
     - in
     - 52
     - lane i's payload length in bits ``[13i+12:13i]``
   * - ``collect_credit``
     - out
     - 4
     - word request to lane i; at most one bit high in a cycle
   * - ``collect_data``, ``collect_valid``
     - in
     - 128, 1
     - merged payload words from the lanes
   * - ``event_frame_error``
     - out
     - 1
     - pulse: a packet was padded or truncated

The stream partition holds an input buffer of 8 beats, and the top starts with 8 input credits. The top holds an output buffer of 8 beats, and the stream starts with 8 output credits. The header queue holds 16 entries, and the dealer does not start a block while it is full. The collector keeps a word buffer of 16 entries and issues a credit only for a free entry, so it never overflows.

Spine latencies
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Register stages in the top
   * - ``deal_*``, stream to each lane
     - 1 (one copy a lane)
   * - ``deal_credit``, ``done_*``, lane to stream
     - 1
   * - ``collect_credit``, stream to lane
     - 1
   * - ``collect_data``, ``collect_valid``, lanes to stream
     - 2 (a stage a lane, the OR merge, a merged stage)
   * - ``in_*``, ``out_*``
     - 0; the top's buffers drive and take them from flops

A credit high at the stream's ``collect_credit`` port in cycle c therefore returns its word at the stream's ``collect_valid`` port in cycle c + 8. Since the collector issues at most one credit a cycle, and the latency is the same for every lane and source, two lanes never drive the merged bus in one cycle. The top counts each lane's blocks, raw blocks and bytes from the ``done_*`` reports at its spine stage, so the compressor has no separate event port.
