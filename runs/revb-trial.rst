Revision A netlist in the revision B outline
============================================

Revision A's compressor was synthesized and placed once in the outline of revision B, to confirm that it legalizes at the higher density before revision B is taken up (design review, DR-12)::

    make place-dcmp_compressor DCMP_COMPRESSOR_HEIGHT=93.69 FLOW_VARIANT=revb

The strip follows the plan (Revision B). Revision A's row area is 6,045.3 um2 for 3,015.3 um2 of cells, and bringing that to 56% takes 5.29 um of full-width rows. Rounded down to an even number of rows, so that the rails keep their order, the strip is 18 rows or 4.86 um. The die becomes 124.956 x 93.69 um, with its width and north edge unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A outline
     - Revision B outline
   * - Die (um)
     - 124.956 x 98.55
     - 124.956 x 93.69
   * - Row area (um2)
     - 6,045.3
     - 5,438.0
   * - Cells placed, taps
     - 19,692 and 2,114
     - 19,759 and 2,033
   * - Row utilization
     - 49.9%
     - 55.5%
   * - Legalization displacement, total, average, largest (um)
     - 4,651.5, 0.2, 9.2
     - 4,743.8, 0.2, 9.1
   * - SS setup WNS after placement
     - +61.4 ps
     - +78.7 ps
   * - FF hold WNS before the tree
     - -3.3 ps
     - -3.5 ps

The figures are the flow's own (``FLW-0931`` to ``FLW-0944`` and the detailed placer's lines in ``3_5_place_dp.log``). The netlist legalizes in the shorter outline with no more displacement than in revision A's, and the logic under the macros and along the south rows stays where it was (``runs/images/dcmp_compressor_revb_place.png``). In revision A the clock tree, repair and hold buffers took the compressor from 49.9% to 55.9% of its rows (``make check-utilization`` on the first routed database), so revision B's routed density can be expected near 62%.

Not run: the clock tree, routing and sign-off in revision B's outline, which belong to revision B itself.
