Testbench, coverage and mutants
===============================

All three levels run the top's self-checking testbench (ten runs, ``tb/dcmp_tb.sv``), with the partitions tested where they stand. The runs below were made with ``signoff run signoff/<level>.toml --only ...`` on the RTL of this record's commit, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Check
     - dcmp
     - dcmp_compressor
     - dcmp_stream
   * - bench
     - 14 of 14 items, 61 s (7.4 s of simulation)
     - 13 of 13
     - 13 of 13
   * - coverage (lines, branches)
     - pass
     - 100%, 100%
     - 100%, 100%
   * - mutants caught (all, control)
     - 86.7%, 95%
     - 96.7%, 90%
     - 96.7%, 90%

Figures of the sustained workload (``+test=workload``, 64 mixed blocks, input always valid and output always ready)::

    figures: bench_cycles_per_block=256 bench_lane_cycles_per_block=1024

Both are set by the input rate: at full rate a lane's blocks arrive 4 x 256 beats apart, so the lane figure shows that the lanes keep up rather than how fast a lane is alone. Each lane takes exactly 1,024 cycles a block in the compressor's own scratch runs.

Bench misses found and fixed
----------------------------

``+test=sweep_event`` failed on the RTL of that time, for two reasons:

* A framing event that arrived while the previous one was being acknowledged was dropped by the ``clk`` side. The counters now hold such an event pending until a new handshake can start.
* The bench expected an event raised before a reset of ``clk`` to survive it. The interface specification (Resets) now states that a reset of ``clk`` clears an event that the ``pclk`` side has not yet taken, with the rest of the ``clk`` domain, and the bench checks that rule.

Mutant survivors
----------------

The first mutant run of the top caught 25 of 30 (the bar is 26). Two survivors lost the reset of a reset synchronizer's first flop, which releases the reset one cycle early. The interface specification now gives the exact release (``s_axis_tready`` at the eighth ``clk`` edge after ``rst_n`` rises, and exactly two wait states for an APB access right after ``presetn``), the bench checks both, and both mutants are caught. A wrong expected value was seen to fail every run before the figures were set.

The survivors that remain, with why the bench does not see them:

* ``u_apb_regs.bytes_high`` loaded on every snapshot, not only on ``LANE_BYTES_LO``: the high word of every other counter is 0, and a byte sum above 2^32 needs a million blocks.
* Bit 23 of a ``LANE_RAW`` counter stuck at 0: needs 8 million raw blocks.
* The compressors leaving reset with the top logic rather than a cycle later: no port shows the difference.
* ``lane_active`` stuck at 1: the lane's clock gate stays open, which costs power and changes no output. The proof that would replace it did not finish on this design.
* ``start_pointer`` in ``dcmp_lane_control`` (two mutants, one at each level, both of which toggle the pointer in every cycle in which no block starts). The backpressure run now stalls the output with every lane full for 1, 2, 5, 64, 255, 256, 1,023 and 1,024 cycles, and neither mutant is caught. From the RTL we do not expect a port test to catch them. A lane's buffers fill in strict alternation, and the newer of two filled buffers can only become ready to start after the older block's output queue has been freed, by which time the older block has started. The mutated pointer therefore starts the same buffer as the correct one, at most one cycle later, and the interface specification fixes no latency that would show that cycle.
* In the stream partition's draw: the CRC's clock-gate enable with its reset term inverted and the funnel's output gate stuck open (power only), and bit 0 of the collector's word-credit count stuck at 0. With that bit stuck the collector issues no credit while exactly one word slot is free, so it uses 15 of its 16 slots. After an output stall a payload word can then arrive a cycle later. Every run still passes with it, and the number of blocks taken in behind each stall of ``+test=backpressure`` stays the same (16 and 20). The interface specification gives no output timing or holding capacity that depends on the sixteenth slot.
* In the compressor's draw: the reset of the tuple reader's ``tuple_first`` lost, and bit 5 of its word address's reset value inverted. From the RTL we expect neither to be visible at any port, and no proof was run. The compressor's clock runs while it is in reset, and its reset lasts as long as ``rst_n`` is low (at least 64 cycles, the interface specification, Resets). Without its reset ``tuple_first`` takes ``word_valid`` and the word flags for one more cycle, and from the second cycle of reset on ``word_valid`` is 0, so the flag is 0 at release as in the correct design. The word address leaves reset with the reader idle, is not used while the reader is idle (no read request is issued), and is loaded with 0 when the next block starts, so its reset value is never read.

The header queue's occupancy with a reserve and a pop in one cycle is now caught, in ``+test=backpressure``. The run deals 48 small blocks, each of which starts one cycle later against the block four places before it, so that a reservation meets that block's header pop in one cycle at least once. It then stalls the output behind 24 more small blocks until the header queue is full. With the mutant the occupancy reads one short, a seventeenth block is dealt, and its header entry overwrites the oldest one::

    backpressure: 24 small blocks taken in while the output stalled
    ERROR at 55986.500 ns, clk cycle 55986: block 112: CRC 0x2eaef1e0, expected 0x0953dbdf

Without the mutant 20 of the 24 are taken in. The run fails if all 24 are taken in, because the header queue has then not filled. That check was seen to fail with 12 small blocks in place of 24.
