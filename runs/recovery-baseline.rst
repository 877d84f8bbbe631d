Release 1.0: power and hold-fixing cells
========================================

Release 1.1 recovers power and area that release 1.0 spends without need (Architecture, "Release 1.1: power and area recovery"). Its goals that sign-off does not measure are held in ``checks/recovery_goals.toml`` and judged by ``make check-recovery-goals``. This note records the baseline that those goals are set against.

The run
-------

``scripts/recovery_figures.py`` ran through ``make recovery-figures`` on the sign-off runs of the clean rebuild of release 1.0 (commit 3c203b4, build folder ``/var/cache/dcmp/rel_build``), once for each revision::

    make recovery-figures SIGNOFF_OUT=/var/cache/dcmp/rel_build/signoff RECOVERY_OUT=<scratch folder>
    make recovery-figures SIGNOFF_OUT=/var/cache/dcmp/rel_build/signoff RECOVERY_OUT=<scratch folder> FLOW_VARIANT=revb

Each make took 21 to 26 s. The same targets on this checkout's build folder, which holds the release's databases, gave the same figures file value for value and the same list of hold-fixing cells.

The script reads each level's sign-off power list (``power/instances.tsv``, TT, the workload) and the database that the power run read (``layout/final.odb``). It works as follows:

* Sign-off adds ``power.macro_mw`` (4 mW) to each SRAM. At the top, the list holds each partition as one instance at 0 W, and sign-off adds that partition's own power_mw. With the same additions the classes sum to sign-off's power_mw at every level, and the script stops if they differ by more than 0.1%.
* Registers are the kit's flip-flops and latches by master name (``DFF*``, ``SDF*``, ``ASYNC_DFF*``, ``DHL*``, ``DLL*``). Release 1.0 has only ``SDFHx1`` and, at the top, four ``DFFASRHQNx1``. Each count equals sign-off's registers figure.
* The clock tree is every cell whose output drives a net that leads from ``clk`` or ``pclk`` to a clock pin of a register, an SRAM or a partition, together with the tree's dummy loads and the clock gates (``ICG*``). At every level this set is exactly sign-off's own clock group.
* Hold-fixing cells are the ``hold<N>`` buffers of ``repair_timing -hold``, in the flow and in the top's ECO and revision B stages. A buffer that the resizer placed in a kept module carries the module's path (``u_bit_packer/hold1234``).
* Each hold-fixing cell is followed back through buffers and inverters to its driver, and forward to the pins that it finally drives. It is a partition boundary cell if either end meets a port of the level or, at the top, a pin of a partition. Otherwise it is a scan link if every end is a scan input (SI) and the driver is a register, and functional if not. A trunk buffer shared by a scan link and a data path is therefore functional.

Figures
-------

Power is in mW. The share counts standard cells of LEF class CORE (fill, decap and tap cells are left out).

dcmp_compressor (revision A)

=============================  ================
Power: SRAM                    27.338
Power: registers               5.258
Power: clock tree              4.396
Power: other logic             2.607
Power: hold-fixing cells       0.308
Power: total                   39.907
Hold: scan link                1,193
Hold: functional               1,424
Hold: partition boundary       561
Hold: total                    3,178
Hold: share of standard cells  13.4% of 23,739
Hold: area                     231.7 um2
Synthesized cells              20,086
Registers                      3,562
=============================  ================

dcmp_stream (both revisions)

=============================  ================
Power: SRAM                    0
Power: registers               6.486
Power: clock tree              5.356
Power: other logic             3.183
Power: hold-fixing cells       0.410
Power: total                   15.434
Hold: scan link                3,057
Hold: functional               5
Hold: partition boundary       1,235
Hold: total                    4,297
Hold: share of standard cells  13.9% of 30,918
Hold: area                     313.3 um2
Synthesized cells              26,698
Registers                      5,053
=============================  ================

dcmp (revision A top, after the ECO)

=============================  ================
Power: registers               6.366
Power: clock tree              5.172
Power: other logic             3.367
Power: hold-fixing cells       0.476
Power: outside partitions      15.381
Power: partitions              175.061
Power: total                   190.443
Hold: scan link                3,745
Hold: functional               11
Hold: partition boundary       1,885
Hold: total                    5,641
Hold: share of standard cells  19.7% of 28,621
Hold: area                     411.2 um2
Synthesized cells              21,464
Registers                      4,740
=============================  ================

dcmp_compressor_revb

=============================  ================
Power: SRAM                    27.346
Power: registers               5.294
Power: clock tree              4.349
Power: other logic             2.683
Power: hold-fixing cells       0.304
Power: total                   39.974
Hold: scan link                1,018
Hold: functional               1,410
Hold: partition boundary       602
Hold: total                    3,030
Hold: share of standard cells  12.8% of 23,650
Hold: area                     220.9 um2
Synthesized cells              20,086
Registers                      3,562
=============================  ================

dcmp_revb

=============================  ================
Power: registers               6.367
Power: clock tree              5.182
Power: other logic             3.378
Power: hold-fixing cells       0.494
Power: outside partitions      15.421
Power: partitions              175.331
Power: total                   190.752
Hold: scan link                3,794
Hold: functional               11
Hold: partition boundary       2,069
Hold: total                    5,874
Hold: share of standard cells  20.4% of 28,854
Hold: area                     428.2 um2
Synthesized cells              21,464
Registers                      4,740
=============================  ================

The partitions at the top are the four compressors at 39.907 mW each (39.974 in revision B) and the stream partition at 15.434 mW. The engine's power outside its partitions is therefore 15.381 mW in revision A and 15.421 mW in revision B, against the goal of 11.5 mW.

Notes
-----

* The hold-fixing counts are higher than the figures first quoted for release 1.0 (2,907, 4,288, 5,629, 2,748 and 5,859). Those counted only the buffers in each level's top module and missed the 271, 9, 12, 282 and 15 that sit in kept modules. The goals use the full counts, so the bounds are 1,589, 2,148, 2,820, 1,515 and 2,937.
* In the compressor most hold-fixing cells are not on scan links. 1,254 of them drive SRAM inputs, mostly write data (``wd_in``), and 492 of these sit on a trunk that also feeds a scan input. In the stream partition and at the top, about two thirds are scan links and most of the rest sit on input ports or on partition outputs.
* ``make check-recovery-goals`` fails on release 1.0 in both revisions, as it must. Revision A reads::

      miss: dcmp_compressor: 3178 hold-fixing cells, at most 1589 (release 1.0: 3178)
      miss: dcmp_stream: 4297 hold-fixing cells, at most 2148 (release 1.0: 4297)
      miss: dcmp: 5641 hold-fixing cells, at most 2820 (release 1.0: 5641)
      miss: dcmp: 15.381 mW outside the partitions, at most 11.5 mW
      check-recovery-goals: FAIL

* ``make check-recovery-goals-bad`` sets every figure of a fresh measurement to its goal and the compressor's hold count one over its bound. It failed on that one miss in both revisions. A copy with every figure at its goal passed.
* Power is sign-off's TT figure on a workload simulated without cell delays, so glitch power is left out. The SRAM power stands on the 4 mW per macro given in the sign-off configuration.
