The top on the partition's views against flat timing
====================================================

Chip integration times the block from its views, so the top was timed with
each partition copy read as the partition's Liberty view and the result set
against flat timing of both levels. The figures are from a clean build of
commit a6c28e3 in a clone of that commit (the routed layouts of both levels,
their extraction and the partition's views as ``make views`` writes them), by
``make views-vs-flat``. They replace those of the layouts of commit ddb8140.

* Views: the top's layout netlist and SPEF, with each copy as
  ``d2d_module_CORNER.lib``. The views are written from the routed partition
  with its extraction, one corner a session, and with the SDC's
  ``set_driving_cell`` lines passed over, so that the clock port's driver is
  not counted into the model's arcs.
* Flat: both levels' layout netlists, the top's SPEF and the partition's SPEF
  read under each copy's path, as ``make flat-timing`` reads them.

Both run in the timer of ``make flat-timing``, func mode, one corner a session,
with propagated clocks (``scripts/views_timing.tcl``). The flat sessions give
the same worst slacks as ``make flat-timing`` on the same build (setup +4.8 ps
at SS, hold +12.8 ps at FF). Setup is judged at SS and hold at FF.

Whole design
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Views (ps)
     - Flat (ps)
     - Worst path
   * - setup, SS
     - \+44.2
     - \+4.8
     - ``fab3_rx_ready`` to ``u_slice3.u_egress.rx_blocked``, the same in both
   * - hold, FF
     - \+17.5
     - \+12.8
     - views: ``u_slice2.u_hold_queue.sram_address[2]`` to the holding-queue
       SRAM's ``addr_in[2]``; flat: ``u_module0/u_retry_buffer.access_address[5]``
       to the retry SRAM's ``addr_in[5]``

Setup at FF is +229.0 ps on the views against +217.5 ps flat, and hold at SS
+53.8 ps against +38.9 ps. No endpoint fails in either. The worst hold paths at
FF now lie inside one level and end on an SRAM address pin, so both rest on
the typical-only SRAM models. The flat one lies inside a copy, where the views
carry no path. The flat worst hold at SS is inside ``u_module0`` as well
(``u_rx_lanes.g_lane[41].mismatch_delayed[0]`` to
``u_rx_lanes.g_lane[43].error_count[3]``), and the flat worst setup at FF
starts at the ``ahb_hsel`` port (both in the logs of ``make flat-timing``).
The views sessions print no path for these two checks.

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
     - 376.7 / 376.7
     - 374.8 / 374.8
     - 368.5 / 368.4
     - 368.5 / 368.5
     - \-0.1 to 0.0
   * - ``flit_in_offer``
     - 591.1 / 591.5
     - 600.9 / 601.4
     - 599.2 / 599.7
     - 607.9 / 608.4
     - \+0.4 to +0.5
   * - ``sb_*``
     - 579.2 / 579.2
     - 581.1 / 581.5
     - 601.4 / 601.8
     - 383.9 / 383.8
     - \-0.1 to +0.4
   * - ``reg_*``
     - 201.6 / 201.9
     - 599.2 / 599.1
     - 374.9 / 375.6
     - 165.4 / 165.4
     - \-0.1 to +0.7
   * - ``core_rst_n``
     - 461.4 / 461.4
     - 547.8 / 547.8
     - 562.9 / 562.9
     - 473.3 / 473.2
     - \-0.1 to 0.0
   * - ``flit_out_data``, ``flit_out_valid`` (to ``fab<m>_rx_*``)
     - 128.7 / 168.6
     - 130.5 / 170.5
     - 127.1 / 167.0
     - 146.2 / 186.1
     - \+39.9 to +40.0
   * - ``tx_lane`` (to ``phy<m>_tx_lane``)
     - 97.1 / 136.6
     - 113.5 / 153.4
     - 95.0 / 134.6
     - 106.2 / 145.9
     - \+39.5 to +39.9
   * - ``pm_*``, ``link_*``, ``park`` (worst to ``phy<m>_park``)
     - 157.4 / 197.3
     - 180.1 / 220.5
     - 150.7 / 190.6
     - 210.3 / 250.4
     - \+39.9 to +40.4
   * - ``flit_out_ready`` (from ``fab<m>_rx_ready``)
     - 92.4 / 53.0
     - 87.1 / 47.6
     - 83.6 / 44.2
     - 59.7 / 20.3
     - \-39.5 to -39.4
   * - ``rx_lane`` (from ``phy<m>_rx_lane``)
     - 127.3 / 87.9
     - 141.4 / 102.0
     - 101.2 / 61.9
     - 124.3 / 84.9
     - \-39.4 to -39.3

.. list-table:: Hold at FF
   :header-rows: 1

   * - Pins
     - ``u_module0``
     - ``u_module1``
     - ``u_module2``
     - ``u_module3``
     - Flat less views
   * - ``flit_in_data``, ``flit_in_valid``
     - 47.1 / 47.1
     - 57.2 / 57.1
     - 47.6 / 47.6
     - 58.9 / 58.9
     - \-0.1 to 0.0
   * - ``flit_in_offer``
     - 82.4 / 82.5
     - 78.3 / 78.4
     - 81.0 / 81.1
     - 77.6 / 77.7
     - \+0.1
   * - ``sb_*``
     - 42.8 / 42.8
     - 38.7 / 38.8
     - 41.9 / 41.9
     - 38.9 / 39.0
     - 0.0 to +0.1
   * - ``reg_*``
     - 53.6 / 53.6
     - 45.2 / 45.3
     - 42.5 / 42.6
     - 86.7 / 86.8
     - 0.0 to +0.1
   * - ``pm_*``, ``link_*``, ``park``
     - 57.3 / 57.3
     - 57.1 / 57.1
     - 59.2 / 59.3
     - 52.2 / 52.2
     - 0.0 to +0.1
   * - ``core_rst_n``
     - 139.4 / 139.5
     - 103.9 / 104.0
     - 95.9 / 96.0
     - 143.5 / 143.6
     - \+0.1
   * - ``flit_out_data``, ``flit_out_valid``
     - 88.4 / 82.1
     - 83.8 / 77.6
     - 84.6 / 78.3
     - 76.4 / 70.2
     - \-6.3 to -6.2
   * - ``tx_lane``
     - 111.0 / 104.8
     - 105.2 / 98.9
     - 105.8 / 99.6
     - 102.4 / 96.2
     - \-6.3 to -6.2
   * - ``flit_out_ready``
     - 28.8 / 35.2
     - 33.1 / 39.5
     - 33.0 / 39.4
     - 46.1 / 52.5
     - \+6.4
   * - ``rx_lane``
     - 25.0 / 31.3
     - 30.0 / 36.3
     - 29.6 / 35.9
     - 39.0 / 45.3
     - \+6.3

Why the two differ
------------------

Every path from a register on one level to a register on the other agrees to
within 0.7 ps at SS and 0.1 ps at FF. The views therefore give the top the
partition's launch and capture as the flops inside do, and no driver of the
clock port is counted into their arcs.

The whole difference lies in the paths that start or end at a port of the
top, and it is the same in every copy: 39.3 to 40.4 ps at SS and 6.2 to
6.4 ps at FF. At SS inputs are worse and outputs better in flat timing, and at
FF the other way round. The top's port budgets count from the register nearest
the mean clock arrival, which the SDC picks when it is read. On the views the
partitions hold no registers, so the mean is that of the top's own registers.
Flat timing adds the four copies' registers, six times as many, and the
reference register moves into a copy. The arrivals below are those that the
worst paths use (late at SS for setup, early at FF for hold):

.. list-table::
   :header-rows: 1

   * - Corner
     - Views: reference register, arrival
     - Flat: reference register, arrival
   * - SS
     - ``u_slice3.u_ingress.flit_in_data[159]``, 480.0 ps
     - ``u_module1/u_rx_deskew.deskewed_data[147]``, 519.4 ps
   * - FF
     - a top register, 247.0 ps
     - a register of a copy, 253.3 ps

The sessions name the reference register only in the printed SS setup path,
so the FF registers are not named here. At SS every input budget starts
39.4 ps later in flat timing and every output budget ends 39.4 ps later. At FF
the flat reference is 6.3 ps later, so hold on input ports gains that much
and hold on output ports loses it. The SS worst path of the design is such a
port path, so the worst setup slacks differ by the same amount (44.2 against
4.8 ps).

The gap at SS has tripled since the layouts of ddb8140 (13.1 ps then), and at
FF it has changed sign (the flat reference was 3.6 ps earlier then). The clock
tree explains both: on these layouts the top's registers sit ahead of the
copies' at both corners (late arrivals from the ``clk_core`` pin, mean 443.4 ps
against 466.3 to 487.8 ps for the copies at SS, and 263.9 ps against 272.3 to
285.7 ps at FF, ``runs/clock_tree.rst``). At SS adding the copies moves the
mean 30.9 ps later (to 474.3 ps), and the register nearest it 39.4 ps later.

Every session that reads the copies as views counts the top's ports from the
top's own registers, and so does the func SDC written into the views
(``d2d_adapter_func.sdc``, whose reference is
``u_slice2.u_reg_bus.reg_wdata[17]``). The chip
therefore sees the views' figures. Flat timing is the more pessimistic by
39 ps on input setup at SS and by 6 ps on output hold at FF, and it stays
positive, though the input setup of ``fab3_rx_ready`` keeps only 4.8 ps flat.

Not compared here: paths inside the partition, which the views don't carry
(the partition's sign-off and flat timing cover them), the TT corner, shift
mode, and the top's own Liberty views, which were written by ``make views``
but not timed in a chip context. The reference registers of the block's
sign-off sessions were not read for this build. The whole-design lines, the
clock pins and the paths of ``u_module3`` are in
``runs/excerpts/views_vs_flat.txt``, and the target writes the rest to
``build/analyses/views_vs_flat.txt``.
