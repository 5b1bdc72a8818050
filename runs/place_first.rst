First placement of both levels
==============================

Both levels were floorplanned, scan-swapped, stitched and placed from the
synthesized netlists (``make pnr``, 8 threads). The partition took about
18 s with its views and the top about 10 s.

Partition
---------

The partition met at once: +31 ps at SS with ideal clocks (commit 1a34e11),
59% utilization placed from 53% at the start, 8 chains of 1,154 to 1,155
flops. Its worst paths are ``u_rx_lanes.lane_data`` into
``u_rx_deskew.latest_offset`` (15 levels) and ``u_rx_remap.beat_data`` into
``u_rx_flit.crc_state``. Both are short of the margin that the clock tree and
routing will take, so they went back to the RTL.

Top
---

The first top placement missed by 1045 ps, and by 822 ps on mission paths
(240 failing endpoints)::

    fab3_tx_valid -> u_slice3.u_power_mgr.state[0]          -822 ps
    u_top_regs.auto_sleep[3] -> u_slice3.u_power_mgr         -648 ps
    core_rst_n -> u_ahb_slave.top_select                     -694 ps
    u_reset_pipe.module_reset[3] -> slice 3                  -484 ps
    u_top_regs.soft_reset[3] -> u_slice3.u_hold_queue        -304 ps

Cause: control signals crossed the 905 um die unregistered. The raw fabric
valid ran through about ten levels into the power manager, and the top's
control registers and the chip reset fanned out combinationally to every
slice. Fix (commit e7ec131): each slice keeps registered copies of its
control bits, the power manager takes only registered inputs, the chip reset
is registered at its pin before it fans out, and the AHB read data is
registered. Module register accesses now take 9 wait states instead of 7.
Mission slack went to -398 ps with 79 failing endpoints.

The rest was a constraint fault. The flow SDCs timed ``scan_out`` and
``scan_en`` at 1 GHz across the die, which made ``u_module3`` into
``scan_out[0]`` the worst end (-1132 ps), and repair, which works from the
worst end, left the mission paths alone. These ports move only in shift,
which sign-off times at 10 ns, so the flow SDCs now give them ten cycles
(commit 65b3787). With that, repair closed the AHB paths and the fabric RX
feedthrough by itself.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - d2d_adapter
     - 1a34e11
     - \-1045 (mission -822)
     - \-1,484,461
     - 5,812 (mission 240)
   * - d2d_adapter
     - e7ec131
     - mission -398
     - mission -9,856
     - mission 79
   * - d2d_adapter
     - 65b3787
     - 0.0
     - 0
     - 0
   * - d2d_module
     - 65b3787
     - \+42.7
     - 0
     - 0

The 0.0 ps ends are lock-up latches borrowing time; the next worst is
``fab1_rx_ready`` at +19.3 ps. A placement region for the AHB slave near the
west edge was tried and did nothing, so the flow has none. Not yet run:
the clock tree, hold, routing and the FF corner.
