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
     - 14 of 14 items, 42 to 51 s
     - 13 of 13
     - 13 of 13
   * - coverage (lines, branches)
     - pass
     - 100%, 100%
     - 100%, 100%
   * - mutants caught (all, control)
     - 86.7%, 95%
     - 96.7%, 90%
     - 96.7%, 85%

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
* ``start_pointer`` in ``dcmp_lane_control`` (two mutants, one at each level): the block buffer that a lane starts after a reset or a long stall. These need a directed case that stalls a lane with both buffers full for an odd and an even number of cycles, which is not written yet.
* In the stream partition's draw: the CRC's clock-gate enable with its reset term inverted and the funnel's output gate stuck open (power only), bit 0 of the collector's word-credit count stuck at 0, and the header queue's occupancy when a reserve and a pop fall in one cycle. Why the runs miss the last two has not been analysed, and they are open for better tests.
* In the compressor's draw: the reset of the tuple reader's ``tuple_first`` lost, and bit 5 of its word address's reset value inverted. Not analysed yet.
