Workload power and static IR drop
=================================

The figures below are read from the whole sign-off runs of both levels on the
routed layouts of commit ddb8140 (``signoff run signoff/d2d_module.toml`` and
``signoff run signoff/d2d_adapter.toml``, each in its default folder), by
``make power-report SIGNOFF_RUNS=DIR``. The script reads each run's
``report.json``, ``power/instances.tsv`` and ``ir/`` files and reruns no check.
It stops if a run read another ``6_final.def`` than the one in the build, if
the cells, clock and SRAM parts don't add up to the run's total, or if a line
of the IR items can't be read. Both runs read the layouts that are in the build
of ddb8140, so the figures are from that build.

Power
-----

The workload is the bench's ``test=workload`` run (3,202 ns, all four modules
both ways), in func mode at TT, with activity from a run without cell delays,
so glitch power is left out. The top's run counts each partition copy with the
total of the partition's own run. Cells are the sequential and combinational
groups of the power report, the flops' clock pins included. Clock is the clock
network (tree buffers and clock gates).

.. list-table:: Workload power (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Clock
     - SRAMs (estimate)
     - Total
   * - ``d2d_module``, one copy
     - 16.94
     - 4.43
     - 31.31
     - 52.68
   * - four partition copies
     - 67.76
     - 17.70
     - 125.25
     - 210.71
   * - ``d2d_adapter``, its own cells and SRAMs
     - 20.33
     - 3.55
     - 67.36
     - 91.23
   * - block
     - 88.09
     - 21.25
     - 192.61
     - 301.95

Every SRAM figure is an estimate. The abstract models give 2.83 mW per SRAM
(11.31 mW for the four ``fakeram_256x64`` of a partition, 11.36 mW for the
top's four ``fakeram7_256x256``), and the run adds the power that the locked
limits state for each SRAM (``power.macro_mw``: 5 mW per 256x64, 14 mW per
256x256). The SRAMs then make up 64% of the block's power, so the block total
moves with these stated figures.

Static IR drop
--------------

The partition's run starts from ideal supplies at its 17 M6 pin shapes per
rail. The top's run feeds each rail at the bumps of ``[power.sources]`` and
applies each partition copy's 52.68 mW at its M6 supply pins, so the top's
figure carries the partitions' current.

.. list-table:: Worst static drop per rail
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Share
     - Worst at
     - Check
   * - ``d2d_module``
     - VDD
     - 0.297% (2.1 mV)
     - 1.0%
     - ``clkbuf_leaf_195_clk_core`` (112.2, 32.1)
     - pass
   * - ``d2d_module``
     - VSS
     - 0.311% (2.2 mV)
     - 1.0%
     - ``u_retry_buffer_g_slice_3__u_sram_u_macro_clock`` (191.6, 71.8)
     - pass
   * - ``d2d_adapter``
     - VDD
     - 10.905% (76.3 mV)
     - 2.0%
     - ``u_module0`` supply pins (115.6, 132.1)
     - fail
   * - ``d2d_adapter``
     - VSS
     - 8.595% (60.2 mV)
     - 2.0%
     - ``u_module3`` supply pins (789.5, 131.8)
     - fail

The top's drop peaks at the partitions' pins. The table gives the drop at each
copy's pins in the top's run, and that drop with the partition's own worst
drop added, against the 3% of the whole budget. The sum is an estimate,
because the partition's own run assumes ideal pins and the two worst points
need not lie over each other.

.. list-table:: Drop at each partition copy's M6 pins
   :header-rows: 1

   * - Copy
     - VDD at its pins
     - VDD with the partition's 0.297%
     - VSS at its pins
     - VSS with the partition's 0.311%
   * - ``u_module0``
     - 76.3 mV, 10.91%
     - 11.20%
     - 44.9 mV, 6.41%
     - 6.72%
   * - ``u_module1``
     - 57.6 mV, 8.23%
     - 8.53%
     - 59.4 mV, 8.49%
     - 8.80%
   * - ``u_module2``
     - 72.7 mV, 10.39%
     - 10.69%
     - 36.5 mV, 5.22%
     - 5.53%
   * - ``u_module3``
     - 65.6 mV, 9.37%
     - 9.66%
     - 60.2 mV, 8.60%
     - 8.91%

The partition holds its 1.0% share with a wide margin. The top misses its
2.0% share by five times on VDD and four times on VSS, and every copy's pins
are beyond the whole 3% budget before the partition's own drop is added. This
is the top's open IR class, for which the top grid is being rebuilt. Once the
new layouts have whole sign-off runs, ``make power-report`` rebuilds these
tables from them.

Not covered here: dynamic drop, electromigration limits (the kit gives none),
and the TT corner is the only one with power figures.
