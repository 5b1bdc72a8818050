Spine revision
==============

Release 1.1 signed off with the partition's port budgets set from the spine as
built (runs record "Partition port budgets in flat timing"): lanes 680 ps,
the register bus, ``flit_out_ready`` and ``flit_out_*`` 650 ps, ``park``
600 ps. Release 1.2 rebuilds both levels against the plan's split (lanes
480 ps, ``flit_out_*`` 600 ps, the rest 500 ps) with a revised spine
(specification, Spine), and merges the 1.1 patch into the RTL and bench.

Causes in the 1.1 top
---------------------

* Lanes. Each queue SRAM stood on the south edge of the spine. The PHY pins
  under it had no rows next to them, so the port buffer and the repair
  buffers (``rebuffer``, ``load_slew``, ``max_length``) of those lanes stood
  beside the SRAM, and the router took the lanes round it. The worst lane
  spent about 205 ps in the spine where the plan gave 80 ps.
* Register bus. The bus ran unregistered across up to 700 um of die from the
  AHB registers on the west edge to ``u_module3``, up to 560 ps each way.
* Fabric ready. ``fab<m>_rx_ready`` reaches the partition through the top's
  gate that blocks the stream during a partition reset, and the repair put two
  buffers ahead of that gate.
* Park. About 540 ps from the partition pin to the PHY pin and the power
  manager.

Revision
--------

* The partition is rebuilt from the merged RTL against the plan's budgets in
  its SDC and sign-off entries, at 53% starting utilization. Its die is
  213.894 x 72.900 um (15,593 um^2, within the locked 15,600 um^2).
* Each lane is one straight M5 wire from its PHY pin to the partition pin
  above it, held from repair. The queue SRAMs stand at the top of the spine,
  24 um east of each partition's middle, and a band of 3.24 um of rows runs
  along the south edge, where each RX lane gets one ``BUFx6f`` next to its PHY
  pin. TX lanes are driven by the partition's port cell alone.
* A register stage in each spine slice (RTL ``reg_stage``), fenced into a
  region under the partition's ``reg_*`` pins.
* Root gates under the partition clock pins; the lock-up latches that a root
  gate clocks hang on a buffer of their own beside the next partition.
* Trunk one row below the top of the spine on a double-width rule.
* Bump columns of each rail midway between the partitions' centre lines, so
  that every centre line lies about 12.5 um from a column of each rail, where
  two of the four lay 21 um from the nearest (specification, Top grid
  derivation).
* The partition's RX flit stream (``fab<m>_rx_data``) and park request
  (``phy<m>_park``) run straight from its port cells to the top's pins, and
  the two fabric handshake gates are ``AND2x6`` cells held from repair.
* Hold repair in the route stage keeps 25 ps of setup slack, the route
  stage's repair aims at 10 ps of setup, and a hold repair at FF alone on the
  routed top follows it (``flow/d2d_adapter/hold.tcl``).

The placed top of the trial layout after its clock tree, drawn by
``flow/common/save_image.tcl`` from the trial's ``4_cts.def``: the queue SRAMs
at the top of the spine east of each partition's middle, the top's logic
gathered under the partitions' control pins, and the band of rows along the
south edge.

.. image:: ../doc/images/d2d_adapter_spine_trial.png

Trials
------

Each idea was judged on the placed or routed top with the partition of this
revision, before any sign-off run. The figures are late arrivals at SS from a
scratch timing session on the top's own layout with its extraction (or the
placement estimate where said), and flat timing from ``scripts/flat_timing.tcl``
in ``func``; the scratch scripts are not kept in the repository, so these are
the readings of those sessions.

.. list-table::
   :header-rows: 1

   * - Trial
     - Reading
     - Decision
   * - lanes unbuffered, SRAMs where 1.1 had them (placement estimate)
     - an RX lane's spine share 77.5 ps, 50.7 ps of it the PHY's driver on the
       95 um wire
     - a port buffer next to each PHY pin
   * - SRAMs at the top of the spine, RX port buffers in the band
       (placement estimate)
     - 57.6 ps; routed and extracted 41.6 ps median, 50.1 ps worst
     - kept
   * - root gate nets held from the tree builder
     - the builder no longer balanced the partitions against the top's
       registers: setup -63.6 ps, hold -59.6 ps after the tree
     - dropped; the lock-up latches get a buffer of their own instead
   * - trunk: the 1.1 H on the new floorplan
     - 233.4 to 247.8 ps, pin to root gate outputs
     -
   * - trunk: the H with wires of double width and spacing
     - 223.9 to 248.1 ps
     - kept, 3 to 10 ps on three of four
   * - trunk: two buffers, each branch driving its two root gates directly
     - 225.3 to 236.5 ps, but the top's registers came 115 ps ahead of the
       partitions' sinks and hold buffers rose to 10.97% of the top's area
     - dropped
   * - trunk: one trunk buffer a side, ``BUFx16f`` and ``BUFx24`` branches
     - 245.4 to 262.2 ps: the large cells are slower at SS with the edges
       they get
     - dropped
   * - trunk one row below the top of the spine, above the SRAMs
     - 220.2 to 231.9 ps
     - kept
   * - queue SRAMs of ``u_module0`` and ``u_module2`` west of the middle,
       away from the trunk wire
     - trunk unchanged within 3 ps, top setup -40.4 ps
     - dropped
   * - flat timing, first complete layout
     - setup +14.8 ps at SS (``fab0_tx_data`` into the ingress register),
       hold -4.3 ps at FF (``fab2_tx_data`` into the ingress register)
     -
   * - with the trunk row moved
     - setup -0.8 ps, hold +14.3 ps: six hold cells (about 370 ps at SS) on a
       fabric input, whose hold slack at FF alone is +85 ps
     - hold repair keeps 25 ps of setup slack
   * - with hold repair keeping setup slack
     - setup +16.6 ps (``fab3_rx_ready`` through the ready gate into
       ``u_module3``), hold +14.3 ps
     -
   * - repair at global route aiming at 10 ps
     - setup +29.1 ps, hold -6.3 ps (``fab0_tx_data`` into the ingress
       register); that session read hold at FF 24 ps worse than FF alone
     - a hold stage at FF alone on the routed top
   * - hold stage at FF alone
     - 33 cells, 66 nets rerouted; setup +29.1 ps, hold -0.6 ps; with the
       check's output setup counted from the late mean (review row V4),
       ``flit_out_*`` misses by up to 17.7 ps and the FF hold of
       ``reg_rdata`` of ``u_module0`` by 20.6 ps
     - straight RX flit and park nets, handshake gates driving alone
   * - straight RX flit and park nets, ``AND2x6`` handshake gates, fence
       east of the clock pin (commit 1330e3d)
     - setup +32.7 ps, hold +13.2 ps, trunk 214.1 to 219.8 ps, every port
       budget held; the tightest group is ``rx_lane`` of ``u_module2`` at
       +5.7 ps of hold at FF (``flit_out_ready`` of ``u_module3`` +21.7 ps of
       setup at SS)
     - kept; the hold stage adds no cell on this layout
   * - a port buffer at every held pin (sign-off's ``electrical`` check wants
       one at each port that switches): PHY pins' buffers in the south band,
       fabric pins' buffers in four new rows of the north margin
     - setup +22.2 ps, hold +14.3 ps, but ``tx_lane`` of ``u_module0`` misses
       its budget by 10.6 ps, ``flit_out_*`` by up to 5.9 ps, ``reg_rdata``
       hold by 6.1 ps, and the trunk takes 230.9 to 257.6 ps with a tree
       buffer after three root gates
     - the trunk's row had been taken from the highest row, which was now in
       the north margin, so the trunk ran there; its row now comes from the
       spine
   * - port buffers at every port, trunk row from the spine, the clock
       port's net held after the tree (commit 4db5ba8)
     - setup +18.9 ps (a scan path into the lock-up latch ahead of
       ``u_module0``), hold +14.0 ps, trunk 210.9 to 217.2 ps, every port
       budget held; tightest group ``flit_out_ready`` of ``u_module1`` +1.6 ps
       of setup, ``rx_lane`` of ``u_module0`` +7.8 ps of hold
     - kept, since sign-off wants the port buffers; the margins go on the
       pending list
   * - third attempts at the margins, from the work tree of 2af353f (not
       committed; run t16): each lock-up latch into ``u_module0`` moved
       beside the last top flop of its chain after placement, and every
       port buffer and handshake gate fixed in place after the tree
     - the path of chain 4 into its latch went from +18.9 ps to +381.7 ps,
       but the latch of chain 7 now stood behind 14 buffers of its flop's
       functional net and borrowed 191.5 ps, which the timer reads as
       0.0 ps of slack; with the port buffers fixed, the repair on global
       routes built the register bus of ``u_slice3`` (445 um from the stage
       to the bus register) as a chain of 34 buffers that runs back and
       forth along the spine: -220.6 ps, -94.8 ps at the finish stage
     - dropped
   * - (t17e) only the four ``fab*_rx_ready`` port buffers fixed at their
       pins, on the tree of 4db5ba8
     - the repair no longer moved them to the handshake gate, but hold
       repair put a buffer on the pin's net: ``flit_out_ready`` of
       ``u_module3`` 2.4 ps over its 600 ps budget, flat setup +19.8 ps,
       ``rx_lane`` hold +6.3 ps
     - dropped
   * - (t18a, t18b) the lock-up latches may not borrow time
       (``set_max_time_borrow 0`` in the layout's constraints), with the
       repair aiming at 10 ps (t18a) and at 20 ps (t18b) after the tree
       and on global routes
     - t18a: the repair on global routes left the register bus of
       ``u_slice3`` at -270.5 ps (-162.0 ps at the finish stage). t18b:
       flat setup +38.4 ps, hold +14.3 ps, but ``flit_out_ready`` of
       ``u_module1`` and ``u_module2`` 1.4 and 2.8 ps over its budget (a
       repair buffer at the fabric pin and the port buffer moved to the
       handshake gate), ``rx_lane`` hold +7.6 ps
     - dropped: a budget held counts before a margin; 4db5ba8 stays the
       best routed database, and both margins stay on the pending list

Before and after
----------------

Release 1.1 from its closure and record runs. Release 1.2 from its recorded
run, ``make signoff SIGNOFF_FLAGS=--record`` at commit 2af353f from a fresh
clone with an empty build that is not a link, whose top layout is the one of
the trial of 4db5ba8 cell for cell (42,607 cells, the same finish-stage
slacks). Flat timing is ``make flat-timing`` in that run; where the layout
without port buffers (1330e3d) differs, it is given in brackets. The RX lane
delay was read in a scratch session on the trial's own extraction and was not
measured again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition port budgets (lanes, reg, ``flit_out``, park)
     - 680, 650, 650, 600 ps
     - 480, 500, 600, 500 ps
   * - RX lane, PHY pin to partition pin (top's own extraction)
     - about 205 ps worst
     - 41.6 ps median, 50.1 ps worst (trial)
   * - tightest port budget group, setup at SS
     - +12.0 ps (``flit_out_ready``, 650 ps)
     - +1.6 ps (``flit_out_ready`` of ``u_module1``, 600 ps) [+21.7 ps]
   * - tightest port budget group, hold at FF in ``func``
     - not negative
     - +7.8 ps (``rx_lane`` of ``u_module0``) [+5.7 ps]
   * - register bus, tightest setup at SS
     - about 560 ps of 650 ps to ``u_module3``
     - +308.9 ps inside 500 ps (``reg_rdata`` of ``u_module1``)
   * - trunk, pin to root gate outputs at SS / FF
     - 217.7 to 229.4 ps (240.8 ps to ``u_module0``'s pin) / 134.2 to 141.4 ps
     - 210.9 to 217.2 ps [214.1 to 219.8 ps] / 129.1 to 133.2 ps, no buffer after any root gate
   * - insertion at SS / FF (driving cell counted)
     - 545.2 / 317.8 ps
     - 531.2 / 311.7 ps
   * - skew across both levels at SS / FF
     - 73.1 / 44.4 ps
     - 48.2 / 32.8 ps
   * - copies' latency against the written figure at SS / FF
     - 225.5 to 230.9 ps against 233.9 ps / 126.5 to 128.7 ps against 129.9 ps
     - 229.8 to 230.7 ps against 236.9 ps / 130.2 to 130.6 ps against 133.3 ps
   * - flat setup at SS / hold at FF, ``func``
     - +4.8 / +12.8 ps
     - +18.9 / +14.0 ps [+32.7 / +13.2 ps]
   * - flat setup at SS / hold at FF, ``shift``
     - +3,813.6 / +12.8 ps
     - +3,804.1 / +13.5 ps
   * - top setup SS / hold FF, sign-off
     - +44.9 / +13.1 ps
     - +29.2 / +12.8 ps
   * - partition setup SS / hold FF, sign-off
     - +36.2 / +12.0 ps
     - +38.9 / +10.5 ps
   * - static IR drop of the top, VDD / VSS
     - 1.84% / 1.73%
     - 1.562% / 1.445%
   * - static IR drop of the partition, VDD / VSS
     - 0.28% / 0.37%
     - 0.341% / 0.284%
   * - power, block / one partition
     - 302.16 / 52.89 mW
     - 301.96 / 52.61 mW
   * - hold buffers, share of cell area, top / partition
     - 6.80% / 3.78%
     - 5.59% / 3.47%
   * - cells, synthesized top / partition
     - 14,679 / 33,302
     - 15,156 / 33,218 (placed 42,607 / 39,934)
   * - partition die
     - 213.678 x 72.900 um
     - 213.894 x 72.900 um (15,593 um^2)
   * - top die, channels
     - 904.284 x 171.18 um, 10.962 um
     - 904.5 x 171.18 um (154,832 um^2), 10.746 um
   * - mutants caught, top; coverage of the whole design
     - 28/30 and 17/20; 98.7% lines, 97.8% branches
     - 28/30 and 17/20; 98.2% lines, 97.7% branches

Sign-off and what was not run
-----------------------------

The recorded run gives SIGNOFF PASS at both levels
(``runs/excerpts/release12_d2d_module.txt`` and
``runs/excerpts/release12_d2d_adapter.txt``), and the project's own checks
pass (``runs/excerpts/spine_own_checks.txt``): scan shift through all eight
chains of both levels, the four-state reset simulation, ``make targets``,
flat timing in both modes at SS and FF, and ``make ir-goal``. Three goal
lines of flat timing fail and stand on the pending list
(``setup_margin_ss``, and ``port_budget_margin`` at SS setup and FF hold), each
with its best figure, its cause and the three attempts above. The release
runs on the same build follow the record, and both give SIGNOFF PASS with
the record compared (``runs/excerpts/release12_release_d2d_module.txt``,
``runs/excerpts/release12_release_d2d_adapter.txt``).

``make analyses`` ran on a copy of the record's build (views against flat,
flit-bus hold, clock tree, and the power report once both sign-off reports
were there); the trunk at FF and the root gates without a buffer after them
come from its clock-tree analysis. The first sign-off of the revision, a
``make signoff`` of commit 624a862 on a cached build, had failed the top's
``electrical`` check (1,088 TX lane ports with no buffer, design review L4);
its verdict lines are in ``runs/excerpts/spine_signoff_624a862.txt``. The
protocol models (``make model``) and TT flat timing were not run for 1.2.
