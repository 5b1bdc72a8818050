Repairs of the fabric ready, the RX NAK and the chip reset
==========================================================

Three faults of the RTL and the layouts that carry their repairs. The
figures are the flow's own (final stage, setup at SS and hold at FF) from
layouts built by the committed flow in a work copy. The layouts of the
committed flow (trial e6 with the final database's cleanup, commit 6c62352)
give SIGNOFF PASS at both levels in the recorded run of 6c62352, whose own
checks fail only on the partition's spare share (last section).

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

Run r5 is the flow of 703f50d and reproduces exactly (built twice). Its one
miss, ``core_rst_n`` to ``u_slice3``'s copy, stands because the reset pin is
at the west end of the spine and the copy under ``u_module3``'s fabric pins,
and repair builds the 780 um as a chain of buffers. The ECO stages below
close it on the routed database.

ECO stages on the routed top
----------------------------

The last miss was closed on the routed database, by two scripted stages
that the top's ``6_final`` target runs after the route stage:
``flow/d2d_adapter/hold.tcl`` (hold at FF alone) and then
``flow/d2d_adapter/setup_eco.tcl`` (setup at SS alone). Each reads the routed
wires' extraction, edits, legalizes only the new cells, strips the wires of
every net whose pins changed and routes them again incrementally.

Trial e1 found a fault of the hold stage as committed in 703f50d: an
extraction made in the session, and not written and read back, leaves the
timer on the placement estimates. Read so, the reset path showed -184.6 ps
at SS, against -6.6 ps from the extraction file, and the hold stage had
reported +11.8 ps at FF where the extraction gives +4.2 ps (its margin of
10 ps then added no cell). Both stages now write the extraction and read it
back.

Flat timing sees a top input port path about 18 ps shorter at SS and about
5 ps shorter for hold at FF than the flow, whose port budgets take the
registers' mean clock arrival with the partitions' views, where flat timing
takes it over every register of both levels (reset path: -6.6 ps at SS alone
in the flow, -22.9 ps flat; ``u_slice2``'s T0 register: +4.2 ps at FF alone,
-0.5 ps flat).

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Top setup / hold, flow final (ps)
     - Flat func setup SS / hold FF (ps)
     - Read
   * - e1
     - setup ECO, extraction not read back
     - \-
     - \-
     - the repair worked on estimates (-184.6 ps on the reset path);
       stopped
   * - e2
     - setup ECO, then hold ECO at 20 ps
     - \-
     - \-
     - hold repair added 4,571 cells; dropped
   * - e3
     - setup ECO, then hold ECO at 10 ps
     - -12.5 / +12.6
     - \-
     - 594 hold cells; four ``HB1xp67`` on ``fab3_tx_valid`` into
       ``u_slice3``'s ingress, which a session of FF alone can't weigh
       against SS; order reversed
   * - e4
     - hold ECO at 10 ps, then setup ECO
     - +13.7 / +12.6
     - -4.9 / +7.9
     - 538 hold cells; a hold cell on ``fab1_rx_ready`` put
       ``flit_out_ready`` of ``u_module1`` 13.6 ps over its budget, and
       ``rx_lane`` of ``u_module0`` and ``u_module2`` 5.6 and 3.7 ps over
   * - e5
     - hold ECO at 5 ps, then setup ECO
     - +13.7 / +12.6
     - -4.9 / +7.9
     - 164 hold cells; the lanes' budgets hold, ``flit_out_ready`` of
       ``u_module1`` still 13.6 ps over
   * - e6
     - e5 with the nets of every partition ``rx_lane`` and
       ``flit_out_ready`` path held during hold repair (55d1356)
     - +27.4 / +12.6
     - +8.8 / +7.9
     - 164 hold cells, 49,735 cells in all, no DRC; every port budget
       holds

In e6 the setup stage finds ``u_slice3``'s chip reset copy at -6.6 ps and
puts one ``BUFx4_ASAP7_75t_L`` on its clock pin: its data path then has
+18.4 ps and the paths that it launches +25.0 ps, and a second buffer would
take those under the stage's floor of 20 ps. Setup repair with a 40 ps
margin then raises the worst path at SS alone from -6.8 to +27.1 ps. The
copy's clock stands 41.7 ps after the registers' mean arrival at SS and
21.6 ps at FF, and the top's sign-off configuration lists the copies as
registers clocked apart for pin timing.

``make flat-timing`` on e6: func setup +8.8 ps at SS (``fab3_rx_ready``
through the handshake gate into ``u_module3``), hold +7.9 ps at FF; TT
+137.7 / +23.2 ps; shift +3938.9 / +7.9 ps. Every port budget of every copy
holds, the tightest ``flit_out_ready`` of ``u_module3`` (+0.4 ps, SS setup)
and ``rx_lane`` of ``u_module2`` (+3.7 ps, FF hold). Insertion 549.7 / 315.9
ps and skew 62.3 / 37.5 ps, both at the delayed copy; copies' latency 233.7
to 235.8 ps (SS) and 133.5 to 134.4 ps (FF) against the written 239.9 /
136.3 ps; trunk 211.6 to 220.0 ps (``u_module0`` at the 220 ps goal, which
the check fails). The margin goals stay open (``tb/pending``:
``setup_margin_ss``, ``port_budget_margin``, ``trunk_latency_ss``).

First recorded run, and the partition's spare share
---------------------------------------------------

A recorded run of commit 0875648 (``make signoff SIGNOFF_FLAGS=--record``
from a fresh clone) gave SIGNOFF PASS for the partition, and at the top
failed two checks on the layout that the flow had closed:

* ``placement``: the chip reset copies' regions stand inside the slice
  control regions, and the check of the written layout failed the four
  copies and 8 repair cells within the copies' boxes (12 cells).
* ``parasitics``: 8 nets without parasitics, ``handshake_open_<kind>_<m>``,
  each named like the gate that drives it (the fault of design review P1, on
  new nets).

The top's last stage now drops those four regions and renames nets named
like a cell, on the final database only (commit 6c62352): the written layout
differs from that of 0875648 in its regions, groups and 8 net names, every
cell and wire in place, and ``check_placement`` of it passes.

The same run's own checks found the partition's spares at 1.00% of its
standard cells, under the specification's 1%: 408 of 40,841 routed cells
(0.999%), since the repairs' RTL and repair cells raised the partition from
40,453 cells. Two attempts, not committed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top, flow final setup / hold (ps)
     - Read
   * - e7
     - 35 spares a cluster in the partition (420, 1.03%)
     - -227.2 / -31.7
     - the partition's new views moved the top's placement; ``core_rst_n``
       into ``u_slice3``'s copy -226.8 ps, and from the copy to
       ``fab3_rx_valid`` -97.6 ps through 10 buffers of the copy's own
       reset tree between it and its handshake gate; ``sb_dropped_count``
       of the top registers -13 to -49 ps
   * - e8
     - e7, and each copy with an inverter of its own on ``core_rst_n``
       and only its port-side gates on its output (the other loads behind a
       buffer)
     - -82.4 / -22.8
     - the copies' launched paths recover (+25.8 to +92.4 ps); the input of
       ``u_slice3``'s copy still -86.8 ps after three clock buffers, on 18
       ``BUFx12f`` about 45 um apart; hold at FF misses on the delayed
       copies' scan inputs (-22.8 ps), which the hold stage, run before the
       clock delay, cannot see

Neither closes, so the committed partition keeps 408 spares, the top keeps
its closed layout, and the spare share stays open. The copies' closure
depends on the top's placement (see also "Register bus again" in the runs
record "Spare cells and the register bus").
