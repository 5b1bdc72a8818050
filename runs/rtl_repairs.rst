Repairs of the fabric ready, the RX NAK and the chip reset
==========================================================

Three faults of the RTL and the layouts that carry their repairs. The
figures are the flow's own (final stage, setup at SS and hold at FF) from
layouts built by the committed flow in a work copy; none of these layouts has
been signed off.

Faults
------

* Sleep answer after a refusal. The holding queue registered
  ``fab<m>_tx_ready`` from the queue mode of the cycle before, so in the
  first cycle of stream mode (after a refused SLEEP_REQ, after a wake, at
  link up) ready still stood high, and the power manager, which takes no
  sleep decision while ready is high, refused a partner's SLEEP_REQ although
  the module was idle. Queue ready now takes the power manager's next state
  and the partition's ``link_up``, and leaves out a drain that starts in the
  same cycle (the drain and a queue write would otherwise meet in the SRAM).
* NAK after a stall. ``rx_flit`` cleared its NAK block only on an accepted
  flit, so a good in-order flit dropped for want of FIFO room after a NAK got
  no NAK, and the link waited for the partner's replay timer, or hung with
  the timer off. Such a flit now lifts the block and is naked.
* Fabric ports in a chip reset. ``fab<m>_tx_ready`` fell with the module
  reset (cycle 3) and ``fab<m>_rx_valid`` was blocked from cycle 2. Both, and
  the ready to the partition, are now gated by a copy of the registered chip
  reset in each slice, from cycle 1.

The bench's twelve runs pass in Poppy with the repairs (commit 7ffe557). The
bench's tests of the three faults are not in this record.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Top setup / hold (ps)
     - Cells (top)
     - Worst path, read
   * - r1
     - 5fadcbf
     - repairs, one chip reset register for all slices
     - floorplan stopped
     - \-
     - the handshake gates are AND3 now; the floorplan wanted AND2
   * - r2
     - 5fadcbf + AND3x4 gates
     - handshake gates AND3x4
     - -67.0 / +10.2
     - 52,198
     - ``chip_reset`` to ``fab0_tx_ready``, 500 um of rebuffered wire;
       ``fab0_tx_valid`` into the ready register -49.1
   * - r3
     - 7ffe557
     - a chip reset copy for each slice, ready decision with ``port_free``
       last
     - +3.8 / +11.8
     - 50,028
     - ``slice_chip_reset[2]`` to ``fab2_rx_valid``; flat timing: func +8.7
       ps SS (``phy2_sb_rx_data`` behind hold buffers), hold +7.9 ps FF,
       ``flit_out_*`` of ``u_module0`` 12.9 ps and of ``u_module2`` 9.3 ps
       over their 600 ps budgets, trunk to ``u_module0`` 221.5 ps
   * - r4
     - r3 + split gates
     - handshake gates split into an AND2x6 on the stream signal and an
       AND2 of the blocks
     - -55.8 / +9.2
     - 48,651
     - three of four chip reset copies by the reset pin on the west edge:
       ``slice_chip_reset[2]`` to ``fab2_tx_ready`` -54.1
   * - r5
     - 703f50d
     - copies in regions under each partition's ``flit_out_valid`` pin
     - -4.1 / +4.4
     - 49,570
     - ``core_rst_n`` to ``u_slice3``'s copy, 780 um from the reset pin
   * - r6
     - r5, regions 24 um west
     - to shorten the reset pin's path
     - -157.5 / -23.9
     - 49,674
     - placement moved: the reset wire to ``u_slice3``'s copy rebuilt as a
       chain of 22 buffers; dropped
   * - r7
     - r5, ``core_rst_n`` beside ``clk_core``
     - reset pin in the middle channel
     - -522.3 at global route, 201 DRC
     - 61,616
     - repair could not buffer the wire down the channel, which has no
       rows; dropped

``make flat-timing`` on r5: func setup -22.9 ps at SS (``core_rst_n`` to
``u_slice3``'s chip reset copy), hold -0.5 ps at FF (``fab2_tx_data[159]`` into
``u_slice2``'s T0 register); every port budget of every copy holds, the
tightest ``flit_out_ready`` of ``u_module3`` by +0.4 ps (SS setup) and
``rx_lane`` of ``u_module2`` by +3.7 ps (FF hold); trunk 220.0 ps to
``u_module0`` (goal at most 220); shift setup +3939.0 ps, hold +5.0 ps.

Run r8 (not committed) put the inverted reset on a chain of the register
bus's repeaters, one at each bus station along the spine (186.8 to 736.1 um),
placed and held, with each copy on the chain at the last station west of it:
the placement moved, ``core_rst_n`` to ``u_slice3``'s copy missed by 130.8 ps
and ``fab2_tx_valid`` into the ready register by 80.3 ps, so it was dropped.

Run r5 is the committed flow (703f50d) and reproduces exactly (built twice).
Its one miss, ``core_rst_n`` to ``u_slice3``'s copy, is open: the reset pin
stands at the west end of the spine, the copy under ``u_module3``'s fabric
pins, and repair builds the 780 um as a chain of buffers.
