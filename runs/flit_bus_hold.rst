Hold on the abutted flit buses
==============================

The flit buses cross between the spine and each partition copy without a
channel, and each level repaired its own hold against a minimum delay of 0 at
its pins. The top's T1 registers, the partition's T2 registers and retry
SRAMs, and the FIFO output register of the RX flit stream sit at different
insertion delays, so hold across the crossing was measured with both levels
flat, with their extraction, at FF. The figures are from the build of commit
ddb8140, by ``make flit-bus-hold`` (``scripts/flit_bus_hold.tcl``, one session
for func and one for shift).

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
     - 56.5
     - 257.0
     - 303.6
     - 256.0 to 260.5
     - 281.7 to 313.5
     - 0
     - 968, 74.5 um2
   * - ``u_module1``
     - 63.7
     - 260.1
     - 310.2
     - 256.3 to 263.3
     - 282.4 to 314.3
     - 0
     - 968, 74.5 um2
   * - ``u_module2``
     - 66.4
     - 269.1
     - 307.2
     - 263.7 to 269.6
     - 286.4 to 318.2
     - 0
     - 968, 74.5 um2
   * - ``u_module3``
     - 76.2
     - 268.2
     - 300.3
     - 265.1 to 268.9
     - 278.3 to 310.2
     - 0
     - 968, 74.5 um2

On the worst paths the capture end is clocked 32 to 50 ps after the launch
end, and over a whole bus the capture registers stand 9 to 58 ps after the
launch registers. The partition's
own hold repair, made against its input minimum of 0 counted from its own mean
clock arrival, placed 968 hold cells on these paths in each copy, and the top
needed none. The copies' worst hold is 56.5 to 76.2 ps.

``flit_out`` (``flit_out_data`` and ``flit_out_valid``) runs from the
partition's FIFO output register (``u_rx_flit.flit_out_data``) through the
top's buffered wire to the ``fab<m>_rx_*`` ports, 257 port endpoints in each
copy. ``flit_out_valid`` also reaches four registers of the top, among them
the egress beat counter (``u_slice<m>.u_egress.rx_beat``). A port's capture
clock is the
reference register of its output budget (260.2 ps at FF).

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
     - 79.7
     - 256.4
     - 260.2 (port)
     - 255.5 to 263.7
     - 295.8 to 296.8
     - 0
     - 0
   * - ``u_module1``
     - 83.3
     - 256.3
     - 260.2 (port)
     - 256.2 to 264.4
     - 297.0 to 297.4
     - 2, 0.12 um2
     - 0
   * - ``u_module2``
     - 84.6
     - 261.0
     - 260.2 (port)
     - 259.9 to 268.1
     - 303.4 to 305.9
     - 6, 0.35 um2
     - 0
   * - ``u_module3``
     - 78.4
     - 259.0
     - 303.2 (``rx_beat[1]``)
     - 252.9 to 261.1
     - 303.0 to 303.3
     - 12, 0.70 um2
     - 0

The handshakes of both buses hold as well. ``flit_in_offer``, from the
partition to the top's ``u_hold_queue.offer_pending``, holds by 65.0 to
77.5 ps with no hold buffer. ``flit_out_ready``, from the ``fab<m>_rx_ready``
port to the partition's FIFO control (49 endpoints a copy), holds by 46.6 to
54.6 ps, with one hold cell of the partition on its paths.

Lock-up latches in shift
------------------------

Each top chain k enters copy m through a lock-up latch
(``scan_lockup_<k>_u_module<m>``, ``DLLx1``), clocked by the clock of the
element that launches into it. The table gives the hold slack at FF, in shift,
into each latch's D pin. From the latch into the copy's first scan flop, hold
is 5,071 ps or more on all 32 latches, because the latch passes data on the
low phase of the 10 ns shift clock.

.. list-table:: Hold into each lock-up latch, shift, FF (ps)
   :header-rows: 1

   * - Chain
     - into ``u_module0``
     - into ``u_module1``
     - into ``u_module2``
     - into ``u_module3``
   * - 0
     - 66.0
     - 88.5
     - 97.8
     - 99.6
   * - 1
     - 53.5
     - 89.6
     - 79.0
     - 81.3
   * - 2
     - 106.4
     - 63.3
     - 69.8
     - 69.7
   * - 3
     - 71.9
     - 50.6
     - 64.7
     - 66.7
   * - 4
     - 120.2
     - 45.8
     - 66.6
     - 52.6
   * - 5
     - 65.9
     - 49.1
     - 57.8
     - 58.9
   * - 6
     - 83.0
     - 63.4
     - 71.0
     - 71.8
   * - 7
     - 101.4
     - 103.7
     - 109.0
     - 109.2

The launching flops are clocked at 255.8 to 268.6 ps and the latches at
279.4 to 298.2 ps, so each latch closes 15 to 36 ps after its data leaves, and
the worst latch holds by 45.8 ps (chain 4 into ``u_module1``).

The shift constraints hold ``scan_en`` and ``test_mode`` at 1 on the ports.
The timer then passes no rising edge through a clock gate whose test enable is
held at 1, which would leave every gated register, the copies' included,
untimed. The shift session therefore frees both ports and holds the ``SE`` pin
of every scan flop (43,256) at 1 in their place, so that every gate passes the
clock and every scan flop takes its scan input, as in shift.

Not covered: hold at SS and TT, setup on these paths (in ``runs/views_vs_flat.rst``
at SS), and the capture-mode paths of the latches. The hold buffer count takes
the cells on each endpoint's worst path only, so a hold cell on a side branch
of a bus bit is not counted. The line-by-line output is in
``runs/excerpts/flit_bus_hold.txt``.
