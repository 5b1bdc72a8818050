Workload power and static IR drop
=================================

The figures below are read from the whole sign-off runs of both levels in the
closure run, ``make signoff SIGNOFF_FLAGS=--record`` at commit a6c28e3 from a
fresh clone with an empty build, each run in its default folder. ``make
power-report`` read them afterwards (``scripts/power_report.py``). The script
reads each run's ``report.json``, ``power/instances.tsv`` and ``ir/`` files and
reruns no check. It stops if a run read another ``6_final.def`` than the one
in the build, if the cells, clock and SRAM parts don't add up to the run's
total, or if a line of the IR items can't be read. Both runs read the layouts
of that build, and both give SIGNOFF PASS. The script's output is in
``runs/excerpts/power.txt``.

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
     - 16.88
     - 4.69
     - 31.31
     - 52.88
   * - four partition copies
     - 67.53
     - 18.77
     - 125.23
     - 211.52
   * - ``d2d_adapter``, its own cells and SRAMs
     - 19.98
     - 3.25
     - 67.36
     - 90.59
   * - block
     - 87.51
     - 22.01
     - 192.59
     - 302.11

Every SRAM figure is an estimate. The abstract models give about 2.8 mW per
SRAM (11.31 mW for the four ``fakeram_256x64`` of a partition, 11.36 mW for
the top's four ``fakeram7_256x256``), and the run adds the power that the
locked limits state for each SRAM (``power.macro_mw``: 5 mW per 256x64, 14 mW
per 256x256). The SRAMs then make up 64% of the block's power, so the block
total moves with these stated figures. At 0.7 V the block draws 431.6 mA on
each rail, and one partition 75.5 mA.

Static IR drop
--------------

The partition's run starts from ideal supplies at its 17 M6 pin shapes per
rail. The top's run feeds each rail at the points of ``[power.sources]``
(810 for VDD and 1,080 for VSS, five on each of the three M9 straps under a
bump) and applies each partition copy's 52.88 mW at its M6 supply pins, so the
top's figure carries the partitions' current.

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
     - 0.282% (2.0 mV)
     - 1.0%
     - ``u_retry_buffer_g_slice_3__u_sram_u_macro_clock`` (191.4, 71.6)
     - pass
   * - ``d2d_module``
     - VSS
     - 0.370% (2.6 mV)
     - 1.0%
     - ``u_retry_buffer_g_slice_3__u_sram_u_macro_clock`` (191.4, 71.8)
     - pass
   * - ``d2d_adapter``
     - VDD
     - 1.837% (12.9 mV)
     - 2.0%
     - ``u_module2`` supply pins (564.8, 132.1)
     - pass
   * - ``d2d_adapter``
     - VSS
     - 1.730% (12.1 mV)
     - 2.0%
     - ``u_module3`` supply pins (789.4, 131.8)
     - pass

The top's drop peaks at the partitions' pins. The table gives the drop at each
copy's pins in the top's run, and that drop with the partition's own worst
drop added, against the 3% of the whole budget. The sum is an estimate,
because the partition's own run assumes ideal pins and the two worst points
need not lie over each other.

.. list-table:: Drop at each partition copy's M6 pins
   :header-rows: 1

   * - Copy
     - VDD at its pins
     - VDD with the partition's 0.282%
     - VSS at its pins
     - VSS with the partition's 0.370%
   * - ``u_module0``
     - 12.6 mV, 1.80%
     - 2.08%
     - 5.2 mV, 0.74%
     - 1.11%
   * - ``u_module1``
     - 7.4 mV, 1.06%
     - 1.34%
     - 12.0 mV, 1.72%
     - 2.09%
   * - ``u_module2``
     - 12.9 mV, 1.84%
     - 2.12%
     - 5.7 mV, 0.82%
     - 1.19%
   * - ``u_module3``
     - 7.5 mV, 1.08%
     - 1.36%
     - 12.1 mV, 1.73%
     - 2.10%

Both levels hold their shares. The partition uses under two fifths of its
1.0%, and the top's worst pin is 0.16 points inside its 2.0% on VDD and
0.27 points on VSS. With the partition's own drop added, every copy lies
between 1.34% and 2.12% on VDD and between 1.11% and 2.10% on VSS, against
3%. The copies under a bump column of a rail see about half the drop of those
between two columns, so ``u_module0`` and ``u_module2`` are worst on VDD and
``u_module1`` and ``u_module3`` on VSS.

.. list-table:: Before and after the top's grid was rebuilt
   :header-rows: 1

   * - Figure
     - Layouts of d129a0f (recorded by 6ed76f2)
     - Closure run (a6c28e3)
   * - block power
     - 301.95 mW
     - 302.11 mW
   * - one partition copy
     - 52.68 mW
     - 52.88 mW
   * - top, VDD
     - 10.905% at ``u_module0``, fail
     - 1.837% at ``u_module2``, pass
   * - top, VSS
     - 8.595% at ``u_module3``, fail
     - 1.730% at ``u_module3``, pass
   * - partition, VDD and VSS
     - 0.297% and 0.311%
     - 0.282% and 0.370%
   * - worst copy with the partition's drop added
     - 11.20% (VDD, ``u_module0``)
     - 2.12% (VDD, ``u_module2``)

The power moved by less than 0.1%. The top's drop fell by a factor of six on
VDD and five on VSS, because the grid now picks up each partition's current
on its centre line and carries it on wide M8 and dense M9 straps to the bumps
(runs record "Static IR drop of the top"). The partition's grid is unchanged,
and its own drop moved by less than 0.06 points on the new layout.

Not covered here: dynamic drop, electromigration limits (the kit gives none),
and the TT corner is the only one with power figures.
