Stream partition: register arrays mapped before synthesis
=========================================================

The stream partition's ``rtl`` check failed on every run of revision A: 2 of 285 outputs (``deal_valid[1]``, ``deal_valid[2]``) and 753 of 5,039 registers were unproved, and 21 registers of the RTL had no partner, while ``equiv`` and ``gatesim`` passed on the same netlist.

Cause
-----

Slang reads the dealer's ``credits``, the header queue's entries and the beat FIFOs' storage as memories. Inside synthesis, ``memory_dff`` folds each read-address register into its memory while the register stays for its other loads, and ``memory_map`` later rebuilds the folded one as an unnamed flip-flop. The netlist so held 17 exact copies (same D net, same clock) of named registers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Of
   * - ``u_dealer``
     - 2
     - the lane register
   * - ``u_header_queue``
     - 8
     - ``collect_pointer[3:0]``, ``read_pointer[3:0]``
   * - ``u_word_buffer``
     - 4
     - ``read_pointer[3:0]``
   * - ``u_input_buffer``
     - 3
     - ``read_pointer[2:0]``

Sign-off reads the RTL without ``memory_dff``, so the RTL has no copies, and the comparison could not pair them. The proof then failed through ``deal_valid`` and the collector's take into about 750 registers. Netlists with the copies merged by hand passed ``rtl`` (dealer copies alone or header-queue copies alone merged was enough), and a 12-cycle comparison of the dealer found no difference, so the failure was one of pairing and not of function.

Fix
---

``flow/dcmp_stream/synth.tcl`` maps the arrays to flip-flops before synthesis proper (``proc``, ``memory_collect``, ``memory_map``), so ``memory_dff`` has nothing to fold. Every other flip-flop keeps its name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the mapping
   * - Flip-flops at synthesis
     - 5,070
     - 5,053
   * - Cells at synthesis
     - 27,352
     - 26,698
   * - Setup, hold at sign-off
     - +25.3 ps, +11.6 ps
     - +42.8 ps, +12.2 ps
   * - Power (sign-off, TT)
     - 15.8 mW
     - 15.4 mW
   * - ``rtl``
     - open (pending)
     - passed, 6 of 6 items

The partition was rebuilt with the mapping from synthesis to its views in a second checkout of the repository, with ``make views-dcmp_stream`` on six threads, and run through ``signoff run`` in full there: every check passed but ``record``, which that run was not asked to write. The same build was then taken into this repository's build folder (its inputs have the same content, only the checkout's path differs), its views were written again, and ``make signoff-dcmp_stream SIGNOFF_RECORD=--record`` gave SIGNOFF PASS (``runs/signoff/dcmp_stream.txt``, 26 checks passed, ``runs/signoff.csv``).

``make check-scan-shift check-xprop SIM_LEVELS=dcmp_stream`` passed on the new final netlist (6 chains of 842 and 843 flops).

The top was built and signed off on the partition as it was before the mapping (``runs/eco-top.rst``), so it has to be built again on the new views.
