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

A framing event lost through ``presetn``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The presetn sweep of ``+test=sweep_event`` accepted either outcome at every offset: it required delivery only for offsets below the measured latency less 56 cycles, which no offset met, and no second delivery only past the whole handshake. On the RTL of commit 998dd34 the event was lost when ``presetn`` fell in the ``pclk`` cycle before the edge that sets ``IRQ_STATUS``. The register bank's reset was a flop behind the synchronizer, so at that edge the bank still set ``IRQ_STATUS`` and acknowledged the event, the ``clk`` side retired it, and the next edge cleared ``IRQ_STATUS`` under reset.

The sweep now finds that edge (S) in a reference run with the beat launched at a fixed phase against ``pclk``, and makes ``presetn`` fall at its minimum length 0.5 ns off every whole ns from S - 20.5 ns to S + 20.5 ns. Every fall before S must leave ``IRQ_STATUS`` set after the reset, with ``irq`` high once ``IRQ_ENABLE`` is written again, and after the clearing write ``irq`` must stay low. Every fall after S must leave ``IRQ_STATUS`` clear after the reset (the pclk side had acknowledged the event at S), and ``irq`` must stay low for 30 ``pclk`` cycles once ``IRQ_ENABLE`` is written again, with no clearing write in between. The reference run is repeated before every fall, and the test fails if S or the beat's phase moves. Bench runs of ``+test=sweep_event`` (Verilator 5.046 with sign-off's flags, RTL only)::

    commit 998dd34:  ERROR at 53259.370 ns, clk cycle 53259: framing event lost to presetn 9.5 ns before the pclk edge that sets IRQ_STATUS
    commit 34af3eb:  sweep_event: presetn fell 21 times before the edge and 21 times after it
                     BENCH PASS

The bench of commit 149ee2d, for a fall after S, accepted ``IRQ_STATUS`` read as 1 after the reset, and cleared it before watching ``irq``, so an RTL that set it a second time after the release passed. A doctored copy of ``dcmp_apb_regs.sv`` that sets ``IRQ_STATUS`` again at the release for an event captured less than three ``pclk`` edges before the reset (a bench input only, outside the repository) gives, with the same Verilator flags::

    present bench, doctored RTL:       ERROR at 65769.370 ns, clk cycle 65769: framing event set again after presetn 0.5 ns after the pclk edge that set IRQ_STATUS
    present bench, RTL of main:        sweep_event: presetn fell 21 times before the edge and 21 times after it
                                       BENCH PASS
    bench of commit 149ee2d, doctored RTL:  BENCH PASS, FRAME_ERROR read 1 after every fall from 0.5 to 20.5 ns after S

Only ``+test=sweep_event`` was run on the present bench; the other tests and sign-off's ``bench`` check have not run on it yet.

With the failing check turned into a message, the old RTL lost the event for each of the 10 falls from 9.5 to 0.5 ns before S and delivered it for the 11 earlier ones. The mended RTL sets ``IRQ_STATUS`` for every fall before S and leaves it clear for every fall after S. The pclk registers now take the synchronizer's output as well as its registered copy, so none of them acts at an edge after ``presetn`` has fallen, and the ``clk`` side's crossing flops take ``rst_n``'s synchronizer output in the same way. The release is unchanged, since the registered copy still holds the reset for one more edge.

The rst_n sweep of the same test starts its "must be delivered" window at the measured beat-to-irq latency, not at S, and its beat phase is not fixed, so a fall of ``rst_n`` in the about 10 ``clk`` cycles between S and ``irq`` rising accepts either outcome, although the interface specification (Resets) keeps ``IRQ_STATUS`` bits already set. That window is listed, not closed.

Mutant survivors
----------------

The first mutant run of the top caught 25 of 30 (the bar is 26). Two survivors lost the reset of a reset synchronizer's first flop, which releases the reset one cycle early. The interface specification now gives the exact release (``s_axis_tready`` at the eighth ``clk`` edge after ``rst_n`` rises, and exactly two wait states for an APB access right after ``presetn``), the bench checks both, and both mutants are caught. A wrong expected value was seen to fail every run before the figures were set.

The header queue's occupancy with a reserve and a pop in one cycle is now caught, in ``+test=backpressure``. The run deals 48 small blocks, each of which starts one cycle later against the block four places before it, so that a reservation meets that block's header pop in one cycle at least once. It then stalls the output behind 24 more small blocks until the header queue is full. With the mutant the occupancy reads one short, a seventeenth block is dealt, and its header entry overwrites the oldest one::

    backpressure: 24 small blocks taken in while the output stalled
    ERROR at 55986.500 ns, clk cycle 55986: block 112: CRC 0x2eaef1e0, expected 0x0953dbdf

Without the mutant 20 of the 24 are taken in. The run fails if all 24 are taken in, because the header queue has then not filled. That check was seen to fail with 12 small blocks in place of 24.

Survivors of the recorded runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs in ``runs/signoff`` leave eleven survivors. Each of them was worked through against the interface specification, and none can be caught by a port test written from it. Five change no output of the unit that holds them, four change only a latency that the specification leaves free, and two need far more traffic than a bench run can carry. The testbench is therefore unchanged. For four of the first five, SymbiYosys proves that the unit's outputs are equal with and without the mutant. The fifth (top 17) sits in a whole compressor, and for it only the argument is given.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - compressor 4
     - the tuple reader's ``tuple_first`` loses its reset
     - proved to change no output
   * - compressor 103
     - the tuple reader's word address resets to 0x20 (bit 5 of the reset value inverted)
     - proved to change no output
   * - compressor 107, top 29
     - ``start_pointer`` toggles in every cycle in which no block starts
     - listed, a block can finish 4 cycles later
   * - stream 2
     - bit 0 of the collector's word-credit count stuck at 0 in the credit test
     - listed, a payload word can arrive a cycle later
   * - stream 90
     - the CRC's beat-term clock gate with its reset term inverted
     - proved to change no output, power only
   * - stream 109
     - the funnel's output clock gate stuck open
     - proved to change no output, power only
   * - top 3
     - ``u_apb_regs.bytes_high`` loaded on every snapshot
     - listed, needs 2^32 bytes in one lane
   * - top 11
     - bit 23 of a ``LANE_RAW`` counter stuck at 0 in its increment
     - listed, needs 2^23 raw blocks in one lane
   * - top 17
     - the compressors leave reset with the top logic, a cycle early
     - listed, no proof was run
   * - top 98
     - lane 2's clock gate held open (``lane_active`` stuck at 1)
     - listed, a block can finish up to 3 cycles earlier or later

Proofs
~~~~~~

Each proof is a miter of one unit and a copy of it with the mutant applied, in ``formal/``. The mutated module is written by ``formal/mutate.tcl`` into the proof's own work folder under ``build/``, with ``_mutant`` added to its name, so ``rtl/`` is never changed. The script stops the proof if the line it changes no longer holds the expected text. The miter asserts that every output of the unit is equal in every cycle, valid or not. It also asserts that the registers of the two copies are equal, apart from those that the mutant changes, each with the condition under which it may differ. That makes the induction close. The RTL's own assertions are left out, so the unit's inputs are free apart from the assumptions below. Clock gates are modelled by the kit cell's Liberty function, a latch and an AND (``formal/icg_cell.sv``), and those proofs run with ``multiclock on``.

The assumptions are stated in each miter:

* Both copies power up in one state, which can be any state.
* ``scan_en`` is 0, as in functional mode.
* Where a proof needs it, ``rst_n`` is low from power-up and every reset lasts at least a given number of cycles. No proof needs more than 2. The interface specification (Resets) gives ``rst_n`` at least 64 ``clk`` cycles, and each partition's reset follows ``rst_n`` through the top's reset pipeline and a register of the partition's own, so it is never shorter.

Compressor 4. Without its reset ``tuple_first`` takes ``word_valid`` and the word flags at the first reset edge, and from the second one on it is 0 again. The unit is the tuple reader and the dictionary, the only reader of ``tuple_first``. A miter of two dictionaries does not finish with these engines (with the clock gate removed, one BMC step from free states took 3.5 minutes and PDR needed 9.7 minutes), so the proof has two tasks:

* ``reader``, a miter of the tuple reader (k-induction, depth 4). Every output is equal except ``tuple_first``, which differs only in a cycle with the reset high and ``tuple_valid`` low. It needs resets of at least 2 cycles, and it fails with 1.
* ``dictionary``, in which every flop of the dictionary is cut into a pair of ports and every other wire becomes an output. With the reset high and ``tuple_valid`` low, a copy with ``tuple_first`` low is compared with one with it high. The copies share their state ports, so the one step covers every state. Next state, outputs and the bank clock's enable are equal.

Together these give equal dictionary outputs in every cycle.

Compressor 103. The word address is used only while the reader is busy, and every block start loads it with 0. The unit is the tuple reader and the block buffer, with the macros' read data as inputs shared by both copies. The proof is k-induction at depth 4 and needs no assumption on the reset at all.

Stream 90. The beat-term gate now closes in reset and stays open outside it. The CRC's ``push_crc`` output then differs from a reset until the first beat of a block has passed stage 2, and is equal whenever ``push`` is high. The header queue takes it only with ``push``. The CRC and the header queue first ran as one miter, which PDR proved in 342 to 495 seconds, and split it to keep the check short:

* ``crc``, a miter of the CRC (PDR, unbounded). It assumes that the first beat after a reset is the first beat of a block.
* ``dealer``, which proves that assumption on the dealer alone (k-induction, depth 4).
* ``queue``, a miter of two header queues whose pushed CRCs may differ only while ``push`` is low (k-induction, depth 2).

The difference is power only, since the gate now opens in every cycle outside reset.

Stream 109. The funnel's output beat register is loaded in every cycle, so ``out_data``, ``out_keep`` and ``out_last`` at the stream partition's pins change while ``out_valid`` is low. The unit is therefore the funnel with the top's output stage, which takes a beat only with ``out_valid``. ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid`` and ``chunk_accept`` are equal in every cycle (k-induction, depth 4 steps of the multiclock model, which is 2 ``clk`` cycles). The resets of both sides are left free. The difference is power only.

``make check-mutant-proofs`` runs every task, one at a time, and fails on a failed, undecided or timed-out proof or a missing tool. Each task has a limit of 900 seconds. The report is ``build/checks/mutant_proofs/report.txt``. The last run took 306 s in all, with the machine loaded by layout runs:

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
     - Time
   * - ``compressor_4 reader``
     - smtbmc yices, k-induction
     - pass
     - 1 s
   * - ``compressor_4 dictionary``
     - smtbmc yices, one step over every state
     - pass
     - 9 s
   * - ``compressor_103 proof``
     - smtbmc yices, k-induction
     - pass
     - 4 s
   * - ``stream_90 crc``
     - abc pdr
     - pass
     - 15 s
   * - ``stream_90 queue``
     - smtbmc yices, k-induction
     - pass
     - 10 s
   * - ``stream_90 dealer``
     - smtbmc yices, k-induction
     - pass
     - 1 s
   * - ``stream_109 proof``
     - smtbmc yices, k-induction
     - pass
     - 266 s

``make check-mutant-proofs-bad`` runs the miter of compressor 103 against the same constant changed in the branch that starts a block, where the reader then reads from word 32. That miter must fail at the block buffer's address pins, and it does::

    mutant_proofs_bad: PASS, the miter failed as it must:
    summary:   failed assertion compressor_103.outputs at compressor_103.sv:215.5-215.37 step 2

Each of the other tasks was also seen to fail once by hand with a change that its unit shows: ``tuple_valid`` high in the dictionary task, a reset of 1 cycle in the reader task, the beat-term gate enabled by reset alone in the CRC task, pushed CRCs that may differ with ``push`` high in the queue task, the funnel's output gate enabled by reset alone, and the dealer task with the open-block condition taken out of its property.

Survivors left listed
~~~~~~~~~~~~~~~~~~~~~

* ``start_pointer`` (compressor 107 and top 29, which toggle the pointer in every cycle in which no block starts). The mutated pointer matches the correct one in every other cycle. When a block becomes ready to start in a cycle where it does not, it starts one cycle later, and because the reader issues its reads on a free-running phase of four, its first read can then come four cycles later. A lane never starts the newer of its two blocks first, since the newer one can only be ready after the older one has started. The only effect is a later ``done_valid``, and the interface specification fixes no latency from a block's last beat to its report.
* ``lane_active`` stuck at 1 (top 98) is not power only. The tuple reader's phase counter runs on the lane clock, so with the gate open it keeps counting while the lane is idle, and each block's reads fall on another phase. ``done_valid`` then comes up to 3 cycles earlier or later, and no specified rule depends on that.
* Bit 0 of the collector's word-credit count (stream 2). With the bit stuck the collector issues no credit while exactly one word slot is free, so it uses 15 of its 16 slots. After an output stall a payload word can arrive a cycle later. Every run still passes, and the number of blocks taken in behind each stall of ``+test=backpressure`` stays the same (16 and 20). The credit loop is about 12 cycles, so 15 slots still carry a word a cycle. The interface specification gives no output timing or holding capacity that depends on the sixteenth slot.
* ``u_apb_regs.bytes_high`` loaded on every snapshot (top 3). Every other counter's snapshot has a high word of 0, so the mutant shows only once a lane's byte sum passes 2^32, which takes about a million blocks.
* Bit 23 of a ``LANE_RAW`` counter (top 11) needs 8 million raw blocks.
* The compressors leaving reset with the top logic (top 17). The compressor's ``rst_n`` rises one cycle earlier, while its ``deal_valid`` and ``collect_credit`` are still held low by the stream partition's reset and the spine stages. Its registers on ``clk`` stay at their reset values through that cycle. The flops behind the lane clock gate get one reset edge fewer, after at least 63, and by then a further reset edge no longer changes them. No port is expected to show it, but no proof was run. The unit is a whole compressor, and a miter of two of them is out of reach of these engines (two dictionaries alone do not finish), and it has not been split into tasks as for compressor 4.

The two timing claims were checked by simulating one compressor and its mutated copy side by side with Icarus, on a bench that is not kept because it rests on the RTL's own timing. It deals eight blocks with gaps in ``deal_valid``, waits for each block to be read out, and compares every output port in every cycle. With 107 one block of eight reported ``done_valid`` 4 cycles late (seed 4). With 98 blocks reported 1 to 3 cycles earlier or later (seeds 1 and 4). The payload lengths were the same in every run.

What was run and what was not:

* ``make check-mutant-proofs`` and ``make check-mutant-proofs-bad``, with the figures above.
* The side-by-side simulations of 98 and 107.
* The sign-off mutant check was not run again. The testbench, the RTL and the draw are unchanged, so its figures in the table at the top stand.
* No proof was run for 17, and none for 2, 3, 11, 29, 98 and 107, which change outputs.
