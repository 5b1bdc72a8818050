Sign-off of the frozen RTL
==========================

Both levels were laid out again from the frozen RTL (commit 630c9f9) with the
flow of commit 4a76f91 (scan outputs gated, x4 root gates), at the default 8
threads, and the partition's layout came out the same as before (same clock
latency to the tenth of a picosecond). Then ``signoff run`` ran whole on the
partition and on the top, one at a time, with ``--record``.

Partition
---------

``signoff run signoff/d2d_module.toml -j 8 --record`` (bench of 7ac1597)::

    PASS  mutants      2 of 2 items passed, 860 s
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS d2d_module: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

The figures (``runs/signoff.csv``): setup slack +55.6 ps at SS, hold +10.7 ps
at FF, clock latency 236 ps and skew 18 ps, 52.7 mW on the workload, 0.31%
static drop, 29 of 30 mutants and 20 of 20 in control logic, 99.6% of lines
and 98.2% of branches covered. The full list of verdicts is in
``runs/excerpts/d2d_module.txt``.

Top
---

``signoff run signoff/d2d_adapter.toml -j 10 --record`` on the top routed from
the frozen RTL took 82 minutes and passed 28 checks, the level check among
them (the partition's passing run on the same GDS and RTL), and failed one
(``runs/excerpts/d2d_adapter.txt``)::

    PASS  slack        36 of 36 items passed, 2112 s
    PASS  power        3 of 3 items passed, 4248 s
    FAIL  ir           0 of 2 items passed, 4904 s
            fail drop/VDD: 10.905 % (at most 2), 76.3 mV at u_module0 (115.587, 132.144)
            fail drop/VSS: 8.5951 % (at most 2), 60.2 mV at u_module3 (789.507, 131.76)
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL d2d_adapter (not signed off): 28 passed; failed: ir

Setup slack is +36.4 ps at SS and hold +11.4 ps at FF. The workload draws
302 mW, 278 mW of it in the four partitions, whose own run's power the check
applies at their supply pins, so the top's grid carries the partitions'
current as the review case on the IR split asks. The drop peaks at the
partitions' pins: the top's M8 and M9 straps and their joins down to the
partitions' M6 pins were sized without this current. No fix has been tried
yet; the item stands in ``tb/pending`` with its figure. The equivalence checks
hold the partitions' scan_in pins at 0 for the comparison, because the chains
reach them through lock-up latches that the RTL doesn't have, and with
scan_en at 0 they reach only SI pins that select nothing.

Flat timing and own checks
--------------------------

``make flat-timing`` on both routed levels, each corner with its own SPEF
(``runs/excerpts/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func SS
     - \\+18.0
     - \\+36.9
     - 549.8
     - 55.6
   * - func FF
     - \\+222.7
     - \\+9.2
     - 318.2
     - 31.2
   * - shift SS
     - \\+4629.5
     - \\+42.9
     - \\-
     - \\-
   * - shift FF
     - \\+4800.3
     - \\+8.1
     - \\-
     - \\-

The partition copies' mean latency at SS is 262.8, 257.8, 261.3 and 256.5 ps
against the partition's written 236.9 ps, so three copies miss the 20 ps
allowed by 0.9 to 5.9 ps; at FF all four lie within (143.9 to 147.4 against
133.6). The written figure is taken from the partition's pin without the port
driver, and the copies from the root gate's output. The partition alone,
measured the way the copies are, gives 259.8 ps (``make targets``), so the
difference lies in the reference point rather than in the copies. Moving the
root gates from x1 to x4 took the copies from 255.1 to 271.8 ps down to 256.5
to 262.8 ps. The item stays open in ``tb/pending``.

``make targets`` on the routed layouts: SLVT 0% at both levels, hold buffers
3.99% (partition) and 6.73% (top) of cell area, starting utilization 52.99%,
channels 10.746 um. ``make scan-sim`` flushed all 8 chains of both levels
(partition chains of 1,159 and 1,160 flops; top chains up to 5,405 flops
through the lock-up latches and the scan_out gates), and ``make reset-sim``
found all 19 held control outputs known after a 16-cycle chip reset.
