Hold on the abutted flit buses
==============================

The flit buses cross between the spine and each partition copy without a
channel, and each level repaired its own hold against a minimum delay of 0 at
its pins. The top's T1 registers, the partition's T2 registers and retry
SRAMs, and the FIFO output register of the RX flit stream sit at different
insertion delays, so hold across the crossing was measured with both levels
flat, with their extraction, at FF. The figures are from a clean build of
commit a6c28e3 in a clone of that commit, by ``make flit-bus-hold``
(``scripts/flit_bus_hold.tcl``, one session for func and one for shift). They
replace those of the layouts of commit ddb8140.

For each copy and bus the script takes the worst hold path, and every
endpoint's worst hold path through the bus. Clock arrivals are those of the
worst path at its launch and capture registers (early at launch, late at
capture, before uncertainty and pessimism removal). The ranges are taken over
all endpoints. A hold buffer is a cell that hold repair inserted (``hold*``)
and that lies on one of these paths.

Buses in func mode
------------------

``flit_in`` (``flit_in_data`` and ``flit_in_valid``) runs from the top's
``u_slice<m>.u_ingress.flit_in_data`` registers to the partition's T2
registers (``u_tx_flit.stage2_data``) and the retry SRAMs' write data, 526
endpoints in each copy.

.. list-table:: ``flit_in``, FF
   :header-rows: 1

   * - Copy
     - Worst hold (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - Launch range (ps)
     - Capture range (ps)
     - Hold buffers, top
     - Hold buffers, partition
   * - ``u_module0``
     - 47.1
     - 243.3
     - 306.3
     - 243.0 to 254.3
     - 285.6 to 317.8
     - 0
     - 1,085, 80.3 um2
   * - ``u_module1``
     - 57.1
     - 249.6
     - 298.2
     - 247.0 to 258.3
     - 280.6 to 312.8
     - 0
     - 1,085, 80.3 um2
   * - ``u_module2``
     - 47.6
     - 244.4
     - 302.6
     - 240.9 to 250.5
     - 282.2 to 314.5
     - 0
     - 1,085, 80.3 um2
   * - ``u_module3``
     - 58.9
     - 243.2
     - 292.2
     - 240.9 to 251.0
     - 272.1 to 304.4
     - 0
     - 1,085, 80.3 um2

On the worst paths the capture end is clocked 49 to 63 ps after the launch
end, and over a whole bus the capture registers stand 21 to 75 ps after the
launch registers. The partition's own hold repair, made against its input
minimum of 0 counted from its own mean clock arrival, placed 1,085 hold cells
on these paths in each copy (968 on the layouts of ddb8140), and the top
needed none. The copies' worst hold is 47.1 to 58.9 ps, 7 to 19 ps less than
on the older layouts, because the top's ``flit_in_data`` registers are now
clocked up to 25 ps earlier (256.0 to 269.6 ps before) while the capture
registers stand within 6 ps of where they were.

``flit_out`` (``flit_out_data`` and ``flit_out_valid``) runs from the
partition's FIFO output register (``u_rx_flit.flit_out_data``) through the
top's buffered wire to the ``fab<m>_rx_*`` ports, 257 port endpoints in each
copy. ``flit_out_valid`` also reaches four registers of the top, among them
the egress beat counter (``u_slice<m>.u_egress.rx_beat``). A port's capture
clock is the
reference register of its output budget (253.3 ps at FF).

.. list-table:: ``flit_out``, FF
   :header-rows: 1

   * - Copy
     - Worst hold (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - Launch range (ps)
     - Register capture range (ps)
     - Hold buffers, top
     - Hold buffers, partition
   * - ``u_module0``
     - 82.1
     - 262.0
     - 253.3 (port)
     - 261.2 to 268.8
     - 278.4 to 278.7
     - 0
     - 0
   * - ``u_module1``
     - 77.6
     - 257.3
     - 253.3 (port)
     - 256.5 to 264.1
     - 287.5 to 288.1
     - 4, 0.23 um2
     - 0
   * - ``u_module2``
     - 78.3
     - 258.7
     - 253.3 (port)
     - 257.9 to 265.5
     - 286.3 to 287.2
     - 0
     - 0
   * - ``u_module3``
     - 70.2
     - 250.3
     - 253.3 (port)
     - 249.5 to 257.2
     - 282.7 to 282.8
     - 2, 0.12 um2
     - 0

The worst ``flit_out`` path of every copy now ends at a port, and the
copies' worst hold is 70.2 to 82.1 ps. The handshakes of both buses hold as
well. ``flit_in_offer``, from the partition to the top's
``u_hold_queue.offer_pending``, holds by 77.7 to 82.5 ps with no hold buffer.
``flit_out_ready``, from the ``fab<m>_rx_ready`` port to the partition's FIFO
control (49 endpoints a copy), holds by 35.2 to 52.5 ps, with no hold cell on
its paths (one in each copy on the older layouts).

Lock-up latches in shift
------------------------

Each top chain k enters copy m through a lock-up latch
(``scan_lockup_<k>_u_module<m>``, ``DLLx1``), clocked by the clock of the
element that launches into it. The table gives the hold slack at FF, in shift,
into each latch's D pin. From the latch into the copy's first scan flop, hold
is 5,052 ps or more on all 32 latches, because the latch passes data on the
low phase of the 10 ns shift clock.

.. list-table:: Hold into each lock-up latch, shift, FF (ps)
   :header-rows: 1

   * - Chain
     - into ``u_module0``
     - into ``u_module1``
     - into ``u_module2``
     - into ``u_module3``
   * - 0
     - 85.6
     - 102.8
     - 92.3
     - 87.1
   * - 1
     - 92.4
     - 104.2
     - 89.0
     - 86.4
   * - 2
     - 116.1
     - 94.8
     - 72.6
     - 70.1
   * - 3
     - 71.6
     - 87.5
     - 66.8
     - 64.2
   * - 4
     - 92.2
     - 91.2
     - 50.0
     - 48.8
   * - 5
     - 62.3
     - 83.0
     - 63.4
     - 64.2
   * - 6
     - 81.8
     - 91.3
     - 70.9
     - 69.6
   * - 7
     - 44.7
     - 117.2
     - 94.8
     - 92.7

The launching flops are clocked at 243.5 to 267.4 ps and the latches at
269.8 to 283.6 ps, so each latch closes 14 to 38 ps after its data leaves, and
the worst latch holds by 44.7 ps (chain 7 into ``u_module0``, launched by the
top's ``u_slice3.u_sb_engine.phy_sb_tx_data[49]``).

The shift constraints hold ``scan_en`` and ``test_mode`` at 1 on the ports.
The timer then passes no rising edge through a clock gate whose test enable is
held at 1, which would leave every gated register, the copies' included,
untimed. The shift session therefore frees both ports and holds the ``SE`` pin
of every scan flop (43,268) at 1 in their place, so that every gate passes the
clock and every scan flop takes its scan input, as in shift.

Not covered: hold at SS and TT, setup on these paths (in ``runs/views_vs_flat.rst``
at SS), and the capture-mode paths of the latches. The hold buffer count takes
the cells on each endpoint's worst path only, so a hold cell on a side branch
of a bus bit is not counted. The line-by-line output is in
``runs/excerpts/flit_bus_hold.txt``.
