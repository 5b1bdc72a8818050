Spare cells and the register bus
================================

Release 1.3 is a base-layer revision of both levels: spare cells in both, so
that a fix found after the base layers are committed can be made in metal
alone, the top's register bus built to a plan, and the lock-up latch
constraint settled from the netlist (specification, Spare cells, Register bus
and Timing exceptions).

Causes in release 1.2
---------------------

* No spare cell at either level: any late fix cost a base-layer revision.
* Register bus. The crossing from each slice's register stage to its bus
  register was left to placement and to the repair on global routes. In the
  spine revision's trials t16 and t18a it came out as a chain of up to 34
  buffers back and forth along the spine (-220.6 and -270.5 ps); the
  committed flow avoided it only because its placement repeated exactly.
* Lock-up latch. The worst func path of 1.2's flat timing (+18.9 ps) ended at
  the D pin of the latch ahead of ``u_module0``'s ``scan_in``, a path that
  carries no mission data.

Spare cells
-----------

The first trial (before this record's runs) put 408 spares in the partition
and 480 in the top and left the partition at setup +38.6 ps and hold +7.4 ps
at its final stage, against +35.8 and +10.8 ps for the 1.2 flow. The top
missed setup by 132 ps there; the paths, read in the first run of this
record, were the AHB read data to its port (-31.0 ps at the same stage of a
rebuild), with the bus registers of ``u_slice3`` spread from x = 351 to 763 um
and pulling the AHB slave's read registers east.

Two faults of the spares came up on the way and are fixed:

* A tie net carried its tie cell's name (``spare_tie_0_0`` both). Sign-off's
  netlist read stopped on it (structure, crossings and equivalence failed in a
  partition sign-off run on a scratch copy). The nets are now
  ``spare_tie_net_<c>_<k>``, and the floorplan check fails a net named like
  its tie (its bad case holds two).
* With the 1,140 register-bus repeaters the top's 480 spares came to 0.98% of
  its routed cells. The top's clusters now hold 22 cells (528 spares).

Register bus
------------

Each attempt was judged at global route and at the final stage of the flow
(setup at SS, hold at FF), with the paths read:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - bus registers of all slices fenced at the west end (x 60 to 100 um),
       ``BUFx4`` repeaters at the stations, first segment held too
     - -198.0 ps at global route: the clock request of ``u_slice3`` and its
       bus read data (-166.1 ps); each 100 to 125 um span took 140 to 155 ps
       at SS, and the driving flop's x1 output drove a held 24 um stub with
       three loads (160 ps)
   * - b
     - ``BUFx8`` repeaters
     - -76.6 ps after the clock tree, the same two paths
   * - c
     - the net from the driving register to the launch station left to
       repair
     - -5.1 ps at global route; after repair the worst paths were the fabric
       ready ports (-47.2 ps), whose held port buffer repair had moved from its
       pin 80 um into the spine
   * - d
     - bus registers in the middle of the spine (x 440 to 480 um), ``BUFx4``
     - -161.8 ps after the clock tree, then -37.2 ps at the final stage on
       the AHB read data port paths: the AHB slave's registers spread east
       after the bus registers
   * - e
     - bus registers just east of the first SRAM (x 180 to 220 um), ``BUFx8``
     - -37.2 ps at the final stage, the AHB read data again
   * - f
     - as c, the top's register file fenced in the middle
     - -640.6 ps at placement, from the register file's read data to the
       AHB slave
   * - g
     - as c, every slice's cells fenced in its stretch of the spine
     - placement stopped (GPL-0301, 393% utilization left for the other
       cells): regions are closed to other cells in global placement
   * - h
     - as c, with held cells fixed during the repair on global routes, the
       ``fab_tx_ready`` port buffers at their pins, and each slice's power
       manager and own registers in a region beside its stage
     - +17.8 ps SS and +10.5 ps FF at the final stage; flat timing then found
       the root gates pulled into those regions (trunk 235.0 ps to
       ``u_module0``, its clock pin transition 35.5 ps), fixed by leaving the
       root gates out

The committed flow is trial h with the root gates out of the regions, 22
spares a cluster in the top, and the flow's hold repair against 50 ps of
uncertainty at the register stages' read-data flops and the sideband
engines' first flops (commit a480c38). Two more attempts on top of it were
judged in flat timing and dropped:

* The sideband engines in the slice control regions too: the top's final
  stage fell to +4.9 ps, and flat timing put the trunk to ``u_module0`` at
  244.1 ps and its ``flit_out_*`` group 95.6 ps over its budget.
* The bus register fence moved 46 um west (x 14 to 54 um), away from
  ``u_module0``'s clock pin: flat setup +8.6 ps, the clock pin transition of
  ``u_module0`` 38.5 ps, trunk 235.7 ps, ``flit_out_*`` of ``u_module0``
  16.9 ps over.

A hold repair at FF alone with a 25 ps margin instead of 10 added 3,957 hold
cells (9.2% of the top's cell area) and left flat timing's two short hold
ends as they were, so it was dropped for the uncertainty at those flops.

Register bus with and without spares
------------------------------------

Read at global route (``5_1_global_route``, the database after the repair on
global routes, global-route parasitics) in a scratch session for each
layout; setup at SS, hold at FF; the count is of repeaters on each path and
in the whole top. The layouts without spares and with spares at another pitch
were built in scratch copies of commit a480c38 and are not committed: one
with the top's spare insertion skipped, one with 8 spare columns instead of 12
(352 spares at a 112.8 um pitch).

.. list-table::
   :header-rows: 1

   * - Layout
     - Repeaters
     - ``u_slice3`` request setup / hold
     - ``u_slice3`` response setup / hold
     - ``u_slice2`` request / response setup
   * - with spares (12 x 2 clusters)
     - 1,140; 7 on each path
     - +24.6 / +328.4 ps
     - +74.7 / +329.0 ps
     - +194.0 / +127.4 ps
   * - without spares
     - 1,140; 7 on each path
     - +13.8 / +323.1 ps
     - +65.2 / +300.6 ps
     - +156.7 / +146.9 ps
   * - spares at 8 x 2 clusters
     - 1,140; 7 on each path
     - +32.3 / +325.6 ps
     - +52.6 / +309.4 ps
     - +179.0 / +144.0 ps

Every layout gets the same repeaters at the same places, since the flow
places them from the floorplan before any cell. The slack moves by up to
19 ps with the placement around the ends: the net from each driving register
to its launch station is left to repair, and the registers' clock arrival
follows the tree. The tightest is the request of ``u_slice3``, whose bus
register is clocked about 75 ps after its stage, against the path. The
layout without spares and the one at the other pitch ended the flow at
-12.3 and -13.0 ps on a path of ``u_slice0``'s power manager into its
holding queue, not on the register bus.

In flat timing of the committed layout (``make flat-timing``, with both
levels' extraction) the register bus of ``u_slice3`` has +134.0 ps of setup at SS on the request and +150.6 ps on the
response, and +293.8 and +292.3 ps of hold at FF, with 7 repeaters on each
path (``REG_BUS`` lines of ``build/gates/flat/func_SS.log`` and
``func_FF.log``). Detailed routing and extraction gave it about 110 ps more
than the global-route estimate.

Register bus again, on the flow of the RTL repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same three layouts were built again from the flow of commit 8d71e5d
(the RTL repairs, the chip reset copies' regions and the routed top's ECO
stages), the two variants in scratch copies that are not committed, and read
the same way at global route (``5_1_global_route``, after the repair on
global routes; setup at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - Layout
     - Repeaters
     - ``u_slice3`` request setup / hold
     - ``u_slice3`` response setup / hold
     - ``u_slice2`` request / response setup
     - Flow final, setup at SS alone after the ECO stages
   * - with spares (12 x 2 clusters), committed
     - 1,140; 7 on each path
     - -21.9 / +336.0 ps
     - +41.1 / +300.7 ps
     - +136.8 / +204.4 ps
     - +27.1 ps
   * - without spares
     - 1,140; 7 on each path
     - -54.1 / +330.4 ps
     - +26.7 / +316.4 ps
     - +132.7 / +220.5 ps
     - -227.9 ps
   * - spares at 8 x 2 clusters
     - 1,140; 7 on each path
     - -64.3 / +345.3 ps
     - +70.2 / +283.3 ps
     - +158.3 / +196.9 ps
     - -247.4 ps

The repeaters are again the same in all three. The register bus request of
``u_slice3`` reads -21.9 to -64.3 ps on the global-route estimate; in flat
timing of the committed layout, with extraction, it has +114.0 ps of setup
at SS (+134.0 ps in the a480c38 layout). The two variants end far short,
but not on the register bus: on ``core_rst_n`` into the chip reset copies of
``u_slice3`` (-227.9 and -247.4 ps) and ``u_slice2`` (-61.4 and -92.3 ps),
and on the fabric ports that those copies gate (``fab3_tx_ready`` -72.4 and
-143.0 ps), which the setup ECO's clock delay cannot mend, since the copies'
launched paths are short as well. The closure of the chip reset copies thus
depends on the placement around the reset wire, as the runs record "Repairs
of the fabric ready, the RX NAK and the chip reset" found for its runs r6 to
r8; the committed layout repeats exactly at 8 threads.

Lock-up latches
---------------

``make lockup-loads`` (``scripts/lockup_loads.py``) reads the routed top's
netlist and lists every lock-up latch with its loads, following buffers and
inverters: on the layout of a480c38 it finds the 32 latches
``scan_lockup_<k>_u_module<m>``, each loading only ``u_module<m>/scan_in[k]``,
and it fails on ``tests/cases/lockup_bad``, where one latch has a second
load and one lies outside the name pattern. So the func constraints take a
false path to the latches' D pins and the flow's constraints a setup-only
one (specification, Timing exceptions). Flat setup at SS in func went from
+18.9 ps (1.2, at the latch ahead of ``u_module0``) to +30.3 ps, so the
``setup_margin_ss`` row left ``tb/pending``.

Before and after
----------------

Release 1.2 from its recorded run (2af353f). The 1.3 trial from the layouts
of commit a480c38 built in a work copy by the committed flow (flow figures,
``make flat-timing``, ``make targets``, one partition sign-off run that was
not recorded; a dash marks what was not measured). Release 1.3 from its
recorded run, ``make signoff SIGNOFF_FLAGS=--record`` of commit 6c62352 from
a fresh clone (sign-off figures and the run's own checks), with the RTL
repairs and the routed top's ECO stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 1.3 trial (a480c38)
     - 1.3 recorded run (6c62352)
   * - partition cells synthesized / placed and routed
     - 33,218 / 39,934
     - 33,218 / 40,453 (408 spares, 36 ties)
     - 33,126 / 40,841 (408 spares, 36 ties)
   * - top cells synthesized / routed
     - 15,156 / 42,607
     - 15,156 / 48,867 (528 spares, 48 ties, 1,140 bus repeaters)
     - 16,504 / 49,735 (528 spares, 48 ties, 1,140 bus repeaters)
   * - spares by type, partition (12 clusters)
     - none
     - 72 ``DFFHQNx1``, 48 ``INVx2``, 48 ``NAND2x1``, 48 ``NOR2x1``,
       36 ``AOI22x1``, 36 ``OAI21x1``, 48 ``XOR2x1``, 24 ``AND2x2``,
       24 ``OR2x2``, 24 ``BUFx4``
     - as the trial
   * - spares by type, top (24 clusters)
     - none
     - 96 ``DFFHQNx1``, 72 ``INVx2``, 96 ``NAND2x1``, 72 ``NOR2x1``,
       48 ``AOI22x1``, 48 ``OAI21x1``, 24 each of ``XOR2x1``, ``AND2x2``,
       ``OR2x2`` and ``BUFx4``
     - as the trial
   * - spares' share of cells, partition / top
     - none
     - 1.01% / 1.08%
     - 0.999% / 1.06% (the partition under 1%)
   * - farthest control register from a cluster, partition / top
     - none
     - 33.7 um / 59.8 um (limits 40 / 65 um)
     - 31.7 um / 59.8 um
   * - partition starting utilization
     - 52.99%
     - 52.99% (spares come after placement)
     - 53.00%
   * - hold-buffer share of cell area (spares left out), partition / top
     - 3.47% / 5.59%
     - 3.44% / 4.42%
     - 3.79% / 5.53%
   * - SLVT share (spares counted)
     - 0% / 0%
     - 0% / 0%
     - 0% / 0%
   * - partition setup SS / hold FF
     - +38.9 / +10.5 ps (sign-off)
     - +41.3 / +6.6 ps (sign-off, not recorded); +38.6 / +7.4 ps (flow)
     - +36.6 / +7.6 ps (sign-off)
   * - top setup SS / hold FF
     - +29.2 / +12.8 ps (sign-off)
     - +29.1 / +11.8 ps (flow, final stage); sign-off -
     - +19.6 / +12.7 ps (sign-off)
   * - flat func setup SS / hold FF
     - +18.9 / +14.0 ps
     - +30.3 / +12.8 ps
     - +8.8 / +7.9 ps
   * - flat func at TT, setup / hold
     - not run
     - setup +128.3 ps, hold +24.9 ps, insertion 398.3 ps, skew 47.0 ps, the copies 167.5 to 169.0 ps against 171.6 written, the register bus of ``u_slice3`` +359.6 / +355.9 ps
     - setup +137.7 ps, hold +23.2 ps, insertion 400.0 ps, skew 46.8 ps, the copies 169.0 to 170.4 ps against 173.0 written, the register bus of ``u_slice3`` +332.9 / +348.9 ps
   * - flat shift setup SS / hold FF
     - +3804.1 / +13.5 ps
     - +3834.3 / +9.3 ps
     - +3938.9 / +7.9 ps
   * - port budget groups, tightest setup at SS (func)
     - +1.6 ps (``flit_out_ready``, ``u_module1``), every group held
     - -54.8 ps (``sb_rx_data`` of ``u_module3``); also over: ``flit_out_*``
       of ``u_module0`` by 19.7 ps and ``tx_lane`` of ``u_module0`` by 3.8 ps
     - +0.4 ps (``flit_out_ready``, ``u_module3``), every group held
   * - port budget groups, tightest hold at FF (func)
     - +7.8 ps (``rx_lane``, ``u_module0``)
     - +13.2 ps (``rx_lane``, ``u_module0``), every group held
     - +3.7 ps (``rx_lane``, ``u_module2``), every group held
   * - trunk at SS
     - 210.9 to 217.2 ps
     - 212.8 to 223.7 ps (over 220 at ``u_module0`` and ``u_module2``)
     - 211.6 to 220.0 ps (``u_module0`` over 220 before rounding)
   * - insertion SS / FF
     - 531.2 / 311.7 ps
     - 543.6 / 318.9 ps
     - 549.7 / 315.9 ps
   * - skew SS / FF
     - 48.2 / 32.8 ps
     - 59.3 / 42.2 ps
     - 62.3 / 37.5 ps
   * - copies' latency SS / FF (written 238.4 / 134.6 ps in 1.3)
     - 229.8 to 230.7 / 130.2 to 130.6 ps (written 236.9 / 133.3)
     - 231.8 to 234.2 / 131.8 to 132.7 ps
     - 233.7 to 235.8 / 133.5 to 134.4 ps (written 239.9 / 136.3)
   * - register bus of ``u_slice3``, flat setup SS (request / response)
     - built by repair; +308.9 ps tightest ``reg_*`` group
     - +134.0 / +150.6 ps, 7 ``BUFx8`` on each path
     - +114.0 / +131.9 ps, 7 ``BUFx8`` on each path
   * - IR drop, partition VDD / VSS
     - 0.341% / 0.284%
     - 0.313% (sign-off ``ir``, not recorded)
     - 0.395% / 0.443%
   * - IR drop, top
     - 1.562% VDD / 1.445% VSS
     - -
     - 1.568% VDD / 1.448% VSS
   * - power, partition / top
     - 52.61 / 301.96 mW
     - 52.58 mW (sign-off, not recorded) / -
     - 52.76 / 307.05 mW

Models and TT
-------------

``make model`` ran on this tree (commit a480c38 with the documents of this
record uncommitted): 7 runs passed and 4 bad inputs were rejected, in 5 min
45 s with two verifiers. The RTL and the models are those of 1.2. Flat timing
at TT in func: setup +128.3 ps, hold +24.9 ps, insertion 398.3 ps, skew 47.0 ps, the copies 167.5 to 169.0 ps against 171.6 written, the register bus of ``u_slice3`` +359.6 / +355.9 ps.

Open
----

* The partition's 408 spares are 0.999% of its 40,841 routed cells in the
  recorded run of 6c62352, under the specification's 1%, after the RTL
  repairs raised the partition's cells from 40,453. Three attempts with 35
  spares a cluster moved the top's placement and broke its chip reset paths
  or its clock limits (runs records "Repairs of the fabric ready, the RX NAK
  and the chip reset", trials e7 and e8, and "Reset chain", e9), so the miss
  stands in ``tb/pending`` under ``spare_report``.
* The trunk to ``u_module0`` is 220.0 ps, over its 220 ps goal before
  rounding (``tb/pending``).
* The top's placement still decides the chip reset copies' paths and the
  register bus's slack at global route; the committed layout repeats exactly
  at 8 threads (above, "Register bus again").
* The top's mutant 21 (``test_enable`` of ``u_slice0``'s root clock gate stuck at 1) survives. A check at the partitions' clock pins caught it but reached inside the design, which sign-off refuses, so it was reverted (specification, Mutants).
* No release run of 1.3.

Pictures
--------

Drawn by ``make pictures`` (``scripts/layout_picture.py``) from the routed
DEFs of the layouts of the recorded run of 6c62352: spares in red, their ties in orange, the register-bus
repeaters in green, SRAMs and partitions dark blue, other cells grey.

.. image:: ../doc/images/d2d_module_spares.png

.. image:: ../doc/images/d2d_adapter_spares.png
