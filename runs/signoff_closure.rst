Sign-off of the closure
=======================

The closure run is one ``make signoff SIGNOFF_FLAGS=--record`` of commit
a6c28e3 in a fresh clone with an empty ``build/``, at 8 layout threads. It
synthesized both levels, laid them out to GDS, wrote the views, ran
``signoff run`` on the partition and then on the top with ``--record``, and
beside them the project's own scripts. It took 112 minutes. The release runs
of both levels followed on the same build, after the record was written.

Three earlier starts did not count. The first, at commit 4147654, was stopped
when a trial of the partition's run on the same layouts failed ``sdc``: the
scan ports' entries had lost their driver and load. The second, at 3b22452,
asked for ``--release`` and ``--record`` together, which the command refuses
("CI and releases compare figures with the record; write it in a run of its
own"), and its flat timing failed the scan outputs' budget in ``shift``
against the lock-up latch after them. Commit a6c28e3 gave those outputs their
shift budget, and the third start was stopped for it before its top run had
finished.

Partition
---------

``runs/excerpts/closure_d2d_module.txt``::

    PASS  slack        36 of 36 items passed, 158 s
    PASS  ir           2 of 2 items passed, 684 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +35.7 ps at SS and hold +12.2 ps at FF with the new port budgets,
52.88 mW on the workload, 0.28% (VDD) and 0.37% (VSS) of static drop against
its 1.0% share, 30 of 30 mutants and 20 of 20 in control logic, 33,145
synthesized cells, 15,577 um2 of outline.

Top
---

``runs/excerpts/closure_d2d_adapter.txt``::

    PASS  slack        36 of 36 items passed, 3024 s
    PASS  ir           2 of 2 items passed, 3423 s
    PASS  routing      6 of 6 items passed, 5810 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +44.9 ps at SS and hold +13.1 ps at FF, 302.1 mW with the four
partitions' own 211.5 mW, 1.84% (VDD) and 1.73% (VSS) of static drop against
its 2.0% share, 28 of 30 mutants and 17 of 20 in control logic (the survivors
are argued equivalent in the specification), 98.7% of lines and 97.8% of
branches covered, 14,679 synthesized cells, 154,795 um2 of outline. The level
check found the partition's passing run on the same GDS and RTL.

Own checks
----------

``runs/excerpts/closure_own_checks.txt`` (``build/own_checks.log``):

* scan shift through every chain, 0 mismatches over 2,321 edges in the
  partition and 10,821 in the top; the four-state reset simulation, 19
  outputs known, the partition reset held 64 cycles;
* SLVT 0% at both levels, hold buffers 3.76% and 6.80% of cell area, starting
  utilization 53.00%, channels 10.962 um, the bump feed points on their
  rails' M9 straps;
* flat timing with extraction, func: setup +4.8 ps at SS, hold +12.8 ps at
  FF; shift: setup +3813.7 ps, hold +12.8 ps; insertion 545.2 ps and skew
  73.1 ps at SS; every copy within 20 ps of the written latency and within
  the stated clock-pin edge; every port-budget group of every copy within
  its budget in both modes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole runs (d129a0f)
     - Closure run (a6c28e3)
   * - partition verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top verdict
     - SIGNOFF FAIL (``ir``)
     - SIGNOFF PASS
   * - top static drop, VDD / VSS
     - 10.9% / 8.6%
     - 1.84% / 1.73%
   * - partition setup / hold
     - +55.6 / +10.7 ps
     - +35.7 / +12.2 ps
   * - top setup / hold
     - +36.4 / +11.4 ps
     - +44.9 / +13.1 ps
   * - flat func setup (SS) / hold (FF)
     - +18.0 / +9.2 ps
     - +4.8 / +12.8 ps
   * - copies' latency at SS against the written figure
     - 256.5 to 262.8 against 236.9 ps (three out)
     - 225.5 to 230.9 against 233.9 ps
   * - partition port budgets in flat timing
     - not checked
     - every group passes, tightest +12.0 ps
   * - partition mutants
     - 29 of 30
     - 30 of 30

The partition's setup slack fell by the time its inputs and outputs gave to
the spine, and flat setup fell because the top's registers now clock ahead of
the copies' (runs record "The top on the partition's views against flat
timing").

Release
-------

``signoff run signoff/LEVEL.toml --release`` ran on the same build once the
record was written, the partition's at 6 cores and the top's at 8
(``runs/excerpts/release_d2d_module.txt``, ``runs/excerpts/release_d2d_adapter.txt``).
Each compared its figures with ``runs/signoff.csv`` and found nothing open:
SIGNOFF PASS for ``d2d_module`` and SIGNOFF PASS for ``d2d_adapter``.

A clean build of release 1.0
----------------------------

The closure run's ``build/`` was empty but had been used before, which hid a
fault of the make file. A later ``make signoff`` of a fresh clone of the
release commit 5207ee6, with an empty ``build/`` that was not a link, gave
SIGNOFF PASS for both levels, the record check passed and every figure
equalled the README's, and it then exited 1 on ``FAIL own checks``. The
target ``targets`` wrote ``build/gates/clock_insertion.log``,
``clock_skew.log`` and ``partition_latency.log`` before anything had made
``build/gates``, so those three scripts did not run on the partition. So a
clean ``make signoff`` of release 1.0 fails for this reason. The target now
makes the folder that it writes (release 1.1), and the 1.1 run was made in a
fresh clone whose ``build/`` was empty and not a link to a folder used
before.
