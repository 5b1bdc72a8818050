The top on the partition's views against flat timing
====================================================

Chip integration times the block from its views, so the top was timed with
each partition copy read as the partition's Liberty view and the result set
against flat timing of both levels. The figures are from the build of commit
ddb8140 (the routed layouts of both levels, their extraction and the
partition's views as ``make views`` writes them), by ``make views-vs-flat``.

* Views: the top's layout netlist and SPEF, with each copy as
  ``d2d_module_CORNER.lib``. The views are written from the routed partition
  with its extraction, one corner a session, and with the SDC's
  ``set_driving_cell`` lines passed over, so that the clock port's driver is
  not counted into the model's arcs.
* Flat: both levels' layout netlists, the top's SPEF and the partition's SPEF
  read under each copy's path, as ``make flat-timing`` reads them.

Both run in the timer of ``make flat-timing``, func mode, one corner a session,
with propagated clocks (``scripts/views_timing.tcl``). The flat sessions give
the same worst slacks as ``make flat-timing`` on the same build (setup +18.0 ps
at SS, hold +9.2 ps at FF). Setup is judged at SS and hold at FF.

Whole design
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Views (ps)
     - Flat (ps)
     - Worst path, the same in both
   * - setup, SS
     - \+31.1
     - \+18.0
     - ``fab2_rx_ready`` to ``u_slice2.u_egress.rx_beat[0]``
   * - hold, FF
     - \+12.7
     - \+9.2
     - ``fab0_tx_data[17]`` to ``u_slice0.u_ingress.t0_data[17]``

Setup at FF is +222.7 ps in both, and hold at SS +50.7 ps on the views against
+36.9 ps flat. No endpoint fails in either.

Paths across each copy's pins
-----------------------------

For every copy and pin group, the worst path through the copy's pins (views
over flat, ps):

.. list-table:: Setup at SS
   :header-rows: 1

   * - Pins
     - ``u_module0``
     - ``u_module1``
     - ``u_module2``
     - ``u_module3``
     - Flat less views
   * - ``flit_in_data``, ``flit_in_valid``
     - 357.3 / 357.6
     - 337.4 / 337.3
     - 368.7 / 369.2
     - 349.3 / 349.6
     - \-0.1 to +0.5
   * - ``flit_in_offer``
     - 602.1 / 602.4
     - 596.8 / 597.2
     - 596.1 / 596.5
     - 621.4 / 621.7
     - \+0.3 to +0.4
   * - ``sb_*``
     - 504.6 / 504.7
     - 531.3 / 531.5
     - 560.9 / 561.1
     - 335.5 / 335.5
     - 0.0 to +0.2
   * - ``reg_*``
     - 148.4 / 148.7
     - 394.7 / 394.7
     - 159.0 / 159.4
     - 121.7 / 122.2
     - 0.0 to +0.5
   * - ``core_rst_n``
     - 510.6 / 510.6
     - 595.9 / 595.9
     - 583.7 / 583.7
     - 550.0 / 550.0
     - 0.0
   * - ``flit_out_data``, ``flit_out_valid`` (to ``fab<m>_rx_*``)
     - 161.8 / 175.2
     - 166.6 / 180.1
     - 158.2 / 171.7
     - 174.1 / 187.7
     - \+13.4 to +13.6
   * - ``tx_lane`` (to ``phy<m>_tx_lane``)
     - 124.0 / 137.5
     - 126.2 / 139.9
     - 127.6 / 141.2
     - 124.4 / 138.0
     - \+13.5 to +13.7
   * - ``pm_*``, ``link_*``, ``park`` (worst to ``phy<m>_park``)
     - 191.3 / 204.7
     - 171.0 / 184.6
     - 202.3 / 215.8
     - 208.8 / 222.2
     - \+13.4 to +13.6
   * - ``flit_out_ready`` (from ``fab<m>_rx_ready``)
     - 53.6 / 40.5
     - 48.0 / 35.0
     - 54.5 / 41.4
     - 42.8 / 29.7
     - \-13.0 to -13.1
   * - ``rx_lane`` (from ``phy<m>_rx_lane``)
     - 81.4 / 68.4
     - 81.6 / 68.5
     - 80.0 / 67.0
     - 85.7 / 72.7
     - \-13.0 to -13.1

.. list-table:: Hold at FF
   :header-rows: 1

   * - Pins
     - ``u_module0``
     - ``u_module1``
     - ``u_module2``
     - ``u_module3``
     - Flat less views
   * - ``flit_in_data``, ``flit_in_valid``
     - 56.5 / 56.5
     - 63.7 / 63.7
     - 66.4 / 66.4
     - 76.2 / 76.2
     - 0.0
   * - ``flit_in_offer``
     - 71.9 / 72.0
     - 77.4 / 77.5
     - 76.6 / 76.6
     - 64.9 / 65.0
     - 0.0 to +0.1
   * - ``sb_*``
     - 52.3 / 52.3
     - 57.1 / 57.1
     - 51.4 / 51.4
     - 52.8 / 52.9
     - 0.0 to +0.1
   * - ``reg_*``
     - 66.7 / 66.8
     - 47.5 / 47.5
     - 52.7 / 52.8
     - 47.5 / 47.6
     - 0.0 to +0.1
   * - ``pm_*``, ``link_*``, ``park`` (worst from ``link_parked``)
     - 56.1 / 56.1
     - 55.2 / 55.2
     - 55.3 / 55.3
     - 44.9 / 44.9
     - 0.0
   * - ``core_rst_n``
     - 125.7 / 125.7
     - 90.8 / 90.8
     - 97.3 / 97.4
     - 112.4 / 112.4
     - 0.0 to +0.1
   * - ``flit_out_data``, ``flit_out_valid``
     - 76.0 / 79.7
     - 79.6 / 83.3
     - 80.9 / 84.6
     - 78.4 / 78.4
     - 0.0 to +3.7
   * - ``tx_lane``
     - 105.2 / 108.9
     - 104.1 / 107.6
     - 107.0 / 110.7
     - 103.7 / 107.3
     - \+3.5 to +3.7
   * - ``flit_out_ready``
     - 53.0 / 49.6
     - 53.2 / 49.8
     - 50.0 / 46.6
     - 58.0 / 54.6
     - \-3.4
   * - ``rx_lane``
     - 44.3 / 40.7
     - 42.9 / 39.4
     - 40.2 / 36.6
     - 46.3 / 42.8
     - \-3.5 to -3.6

The worst ``flit_out`` hold path of ``u_module3`` ends on a top register
(``u_slice3.u_egress.rx_beat[1]``), not on a port, and agrees to the tenth.

Why the two differ
------------------

Every path from a register on one level to a register on the other agrees to
within 0.5 ps at SS and 0.1 ps at FF. The views therefore give the top the
partition's launch and capture as the flops inside do, and no driver of the
clock port is counted into their arcs.

The whole difference lies in the paths that start or end at a port of the
top, and it is the same in every copy: 13.0 to 13.7 ps at SS and 3.4 to 3.7 ps
at FF, inputs worse and outputs better in flat timing at SS. The top's port
budgets count from the register nearest the mean clock arrival, which the SDC
picks when it is read. On the views the partitions hold no registers, so the
mean is that of the top's own registers. Flat timing adds the four copies'
registers, six times as many, and the reference register moves into a copy.
The arrivals below are those that the worst paths use (late at SS for setup,
early at FF for hold):

.. list-table::
   :header-rows: 1

   * - Corner
     - Views: reference register, arrival
     - Flat: reference register, arrival
   * - SS
     - ``u_slice2.u_ingress.flit_in_data[76]``, 519.8 ps
     - ``u_module2/u_rx_lanes.g_lane[34].run_length[0]``, 532.9 ps
   * - FF
     - ``u_slice2.u_sb_engine.u_inbound.entry[1][48]``, 263.8 ps
     - ``u_module0/u_rx_lanes.g_lane[14].error_count[0]``, 260.2 ps

At SS every input budget then starts 13.1 ps later in flat timing and every
output budget ends 13.1 ps later. At FF the flat reference is 3.6 ps earlier,
and hold on input ports loses that much. Both worst paths of the design are
such port paths, so the worst slacks differ by the same amounts (31.1 against
18.0 ps, 12.7 against 9.2 ps).

Every session that reads the copies as views counts the top's ports from the
top's own registers: the block's sign-off does (its timing runs reference
registers of ``u_slice2`` and ``u_slice3``), and so does the func SDC
written into the views (``d2d_adapter_func.sdc``, whose reference is
``u_slice2.u_sb_engine.u_inbound.entry[3][35]``, picked over all three
corners). The chip therefore sees the views' figures. Flat timing is the more
pessimistic by 13 ps on input setup at SS and by 3.5 ps on input hold at FF,
and it stays positive.

Not compared here: paths inside the partition, which the views don't carry
(the partition's sign-off and flat timing cover them), the TT corner, shift
mode, and the top's own Liberty views, which were written by ``make views``
but not timed in a chip context. The copies' latency check of ``make
flat-timing``, which fails at SS in three copies, doesn't touch these
figures. The line-by-line output is in ``runs/excerpts/views_vs_flat.txt``.
