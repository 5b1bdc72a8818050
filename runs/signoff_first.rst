First whole sign-off runs
=========================

Partition
---------

The partition routed at commit 467ecb9 (layout of 16:48, RTL with the
LINK_RESET reply) went through two whole runs of ``signoff run
signoff/d2d_module.toml``. The first, started while the RTL was still
changing, failed ``structure`` on 52 unread inputs and could not build the
bench for ``power``, ``ir``, ``gatesim`` and ``mutants`` (a port added to the
partition in the same hour). Its gate-level runs also failed on an assertion
in ``hold_queue``::

    fail synth/test=workload: fails from seed1, seed2: %Error: hold_queue.sv:143:
    Assertion failed in d2d_tb.dut.u_slice1.u_hold_queue

Cause: sign-off starts every register from random values, and the
registered module reset let the check fire on the first edges. Fix (commit
630c9f9): the top's checks also wait for the ``core_rst_n`` pin. The unread
inputs (``test_mode``, ``reg_wdata[31:16]``, ``sb_rx_data[55:21]``) are
listed in the configuration with their reasons.

The second run (bench of commit 7bec532) passed 26 checks and failed two::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for d2d_module

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, second run
   * - setup slack SS / TT / FF
     - 55.6 / 157.9 / 207.1 ps
   * - hold slack FF / TT / SS
     - 10.7 / 21.2 / 37.6 ps
   * - clock latency, skew, clock slew
     - 236 ps, 18 ps, 41 ps
   * - power (workload)
     - 52.7 mW, 31.3 of it in the SRAMs
   * - static IR drop
     - 0.31% (limit 1.0%)
   * - DRC, LVS, routing
     - no violation (17,417 markers of rules that stock blocks break too)
   * - placed cells, utilization
     - 40,615, 62.2%

The five partition survivors sat in ``u_module0``'s lane test, deskew and
frame lock; the bench of commit 7ac1597 catches 29 of 30 and 20 of 20.

Top
---

The top routed at commit 5ecd7b8 went through one whole run. Its first
failures came from the scan output gate added in that commit::

    fail loop: 8 combinational loops ... (load_slew36120, ...)
    fail drivers: 8 nets with drivers that can fight: scan_out[0], ...
    fail macros: 32 of 3676 macro inputs differ from the synthesised netlist:
      u_module3/scan_in[0], ...

Cause: the flow moved each ``scan_out`` port onto a new net behind the gate,
and the port's old net kept the port's name, so the written netlist tied the
gate's output back to its input. Fix (commit 4a76f91): the port keeps its
net, and the chain's end moves to a net of its own ahead of the gate. The
partitions' rewired ``scan_in`` pins are listed as inserted, and the 32
lock-up latches and three unread AHB inputs are allowed with reasons.

Flat timing
-----------

The project's flat timing (``make flat-timing``, both levels' netlists and
SPEF) first ran with ideal clocks and no parasitics because of two faults of
the script, which now stops when a SPEF is missing and always propagates the
clocks. Its next run found, at SS in mission mode::

    scan_out[2] (output)                        -967.5 (VIOLATED)
    u_module0/u_rx_flit.flit_out_data[171]/SI   -952.6 (VIOLATED)
    u_slice3.u_sb_engine.phy_sb_tx_data[41]/SI  -734.3 (VIOLATED)
    u_ahb_slave.access_page[12]/D                -10.5 (VIOLATED)

All but the last are scan shift paths timed at 1 GHz: the chains' last flops
in the east against the scan_out pins on the west edge, and the hops through
the lock-up latches. They move data only in shift, which the shift mode times
at 10 ns. Fix (commit 5ecd7b8): an AND with ``scan_en`` ahead of each
``scan_out`` makes the port constant in mission mode, and the mission SDC
cuts the paths into SI and partition ``scan_in`` pins, with the proof in its
comment. The partition copies' clock latency read 255 to 272 ps at SS against
the partition's own 237 ps; the x1 root gates' slow edge took most of the
difference, and commit 4a76f91 makes them x4.

Not yet run at the time of this record: the top's timing, power and IR
checks on the gated layout, the record row, and the level check, which needs
a passing partition run.
