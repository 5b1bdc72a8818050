Fleabane-D2D integration notes
==============================

``d2d_adapter`` is delivered as one hard block for one long die edge of the
chiplet. It holds four copies of the hardened partition ``d2d_module``
(``u_module0`` to ``u_module3``, west to east), one per UCIe module, above a
spine with the top's logic and the four holding-queue SRAMs. The chip places
two of these blocks, one per long edge. The block has one functional clock
(``clk_core``, 1.0 GHz), one synchronous reset (``core_rst_n``) and no
asynchronous crossing. Ports and registers are specified in the interface
document (Fleabane-D2D interface), and behaviour, floorplan and budgets in the
specification (Fleabane-D2D specification).

Release 1.1 changed one rule of the partition's link state machine: a
RETRAIN received in TEST_WAIT is taken, so software may set ``LINK_CTRL[0]``
in any state, the lane test included (design review C8). It was built as a
functional ECO on the routed partition of release 1.0 and kept the top's
layout of 1.0 (runs record "Functional ECO: a software retrain in the lane
test").

Release 1.2 rebuilds both levels from RTL that contains the 1.1 rule, with a
revised spine (specification, Spine, and runs record "Spine revision"). Each
lane crosses the spine on one straight M5 wire, the queue SRAMs stand at the
top of the spine, and a register stage in each spine slice sits on the
register bus, so a module register access now takes 11 wait states
(interface document, AHB-Lite slave). The trunk runs above the SRAMs on
double-width wires, and each root gate is an ``ICGx4`` directly under its
partition's clock pin with no buffer after it. Every port that switches has a
port buffer, the PHY pins' in a band of rows along the south edge and the
fabric pins' in four rows of the north margin. The bump columns stand midway
between the partitions' centre lines, and a hold repair at FF alone follows
the routing of the top. The partition's port budgets return to the plan's
split (Partition port budgets). Its outline, pins, written clock latency and
scan chains differ from those of 1.1, so the views of the two releases must
not be mixed.

Unless a figure names another run, it comes from the recorded run of release
1.2, ``make signoff SIGNOFF_FLAGS=--record`` at commit 2af353f from a fresh
clone with an empty build. That run builds both levels to GDS and runs the
whole sign-off of each level, ``make flat-timing``, ``make targets``,
``make ir-goal`` and the scan and reset simulations on the routed layouts,
and it exited 0 after 211 minutes. Both levels give SIGNOFF PASS, the
partition with all 28 checks that apply and the top with all 29, among them
``electrical`` (a port buffer at every port that switches), IR drop and
``slack`` in both modes at every corner. The project's
own checks pass with three misses that stand on the pending list with their
figures: flat timing holds every port budget in all four copies but misses
the revision's goal of 20 ps of margin on the budgets and on the flat setup
slack at SS (Partition port budgets). Their lines are in
``runs/excerpts/spine_own_checks.txt`` and ``runs/excerpts/spine_flat_*.txt``.
Figures that this run did not measure are marked with the run that gave them,
mostly the closure run of release 1.0 (``make signoff
SIGNOFF_FLAGS=--record`` at commit a6c28e3), whose top layout release 1.1
kept.

Outline and pins
----------------

The block is 904.500 x 171.180 um (154,832 um^2) and is placed R0 with its
south edge toward the PHYs. The partitions (213.894 x 72.900 um each, 15,593
um^2) stand at y = 95.04 um and x = 8.64, 233.28, 457.92 and 682.56 um, with
channels of 10.746 um. The spine below them is 95.04 um tall. Every pin lies
on the die edge, on a routing track of its layer, and is 0.5 um deep.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Placement
   * - ``phy<m>_tx_lane``, ``phy<m>_rx_lane``
     - 544 a module
     - south
     - M5
     - under module m, each bit straight below the partition pin that it
       comes from or goes to, so in the PHY's lane-to-bump order with the
       repair lanes interleaved
   * - ``phy<m>_sb_*``, ``phy<m>_park``
     - 131 a module
     - south
     - M3
     - under module m, below the partition's sideband pins near its middle
   * - ``fab<m>_tx_*``, ``fab<m>_rx_*``
     - 516 a module
     - north
     - M7
     - above module m, each bit over the partition's own flit pin
   * - ``clk_core``
     - 1
     - north
     - M7
     - x = 452.56 um, over the channel between ``u_module1`` and
       ``u_module2``
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``ahb_*``
     - 125
     - west
     - M4
     - one column on the spine's edge, 0.192 um apart, centred at
       y = 47.5 um, in that order

The block has 4,890 signal pins. The pin placement is written by
``flow/d2d_adapter/floorplan.tcl``, and the LEF view holds the positions.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the top
     - Use in the partitions
   * - M1, M2
     - cell rails, M2 signals
     - cell rails, M2 signals
   * - M3 to M6
     - signals, M5 and M6 power straps over the spine
     - signals, M5 and M6 power straps, supply pins on M6
   * - M7
     - signals (the fabric buses run straight over each partition), and a
       VDD and VSS pair of 0.544 um power straps on an 11.232 um pitch
     - not used
   * - M8
     - power alone, 2.0 um straps every 6.0 um per rail
     - not used
   * - M9
     - power alone, 1.6 um straps every 5.556 um per rail, under the bumps
     - not used

The layout flow routes the top's signals on M1 to M7 and the partition's on
M1 to M6. The partition's sign-off finds no signal wire above M6, and the
top's finds none above M7 and no supply wire above M9, with no open, short
or router violation among its 48,655 signal nets. The chip must not route
across the block on M1 to M7. The grid covers two thirds of M8 and 58% of M9,
so no layer is left for routing over the block.

Boundary budgets
~~~~~~~~~~~~~~~~

The top's ports are constrained with these budgets, minimum 0, a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The chip's timing must leave
the block at least this much of the cycle:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``phy<m>_*``
     - 400 ps
   * - ``fab<m>_*``
     - 500 ps
   * - ``ahb_*``
     - 550 ps
   * - ``core_rst_n``
     - 500 ps
   * - ``scan_*``, ``test_mode``
     - 500 ps, moved only in ``shift`` (10 ns clock)

The budgets count from the block's mean clock arrival at its registers, not
from the ``clk_core`` pin (SDC by mode). The top's sign-off gives that
arrival as 471.3 ps at SS, 346.9 ps at TT and 277.7 ps at FF in both modes.
``fab<m>_rx_data``,
``fab<m>_rx_valid`` and ``fab<m>_rx_ready`` pass the top without a register,
between the fabric and the partition's FIFO output register. Their 500 ps
outside the block and 100 ps of wire inside it make up the partition's
600 ps, so the fabric side of this interface must hold its budget exactly.
``fab<m>_rx_data`` is one straight wire from the partition's pin to a port
buffer next to the fabric pin. ``phy<m>_tx_lane`` and ``phy<m>_park`` are
driven by the partition's port cells straight across the spine to a port
buffer next to the PHY pin, and ``phy<m>_rx_lane`` passes one buffer next to
the PHY pin and is registered at the partition's edge.

The top's own sign-off times the partitions by their Liberty views and passes
in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - ``func``
     - SS
     - +29.2 ps
     - +50.5 ps
   * - ``func``
     - TT
     - +157.6 ps
     - +27.3 ps
   * - ``func``
     - FF
     - +210.3 ps
     - +12.8 ps
   * - ``shift``
     - SS
     - +3,834.2 ps
     - +39.9 ps
   * - ``shift``
     - TT
     - +4,185.4 ps
     - +25.5 ps
   * - ``shift``
     - FF
     - +4,384.9 ps
     - +12.8 ps

The worst setup path in ``func`` is the scan path from
``u_slice2.u_sb_engine.rx_data[57]`` to the lock-up latch
``scan_lockup_4_u_module0``, which flat timing gives +18.9 ps. The worst hold
path at FF, in both modes, runs from ``u_slice2.u_reg_bus.reg_wdata[31]`` into
the register stage of the same slice. Flat timing of both levels is given
under Partition port budgets.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's views carry its own port budgets, for a chip that times the
block with the partition's views in place of its copies. They count from the
partition's mean clock arrival at its registers, with minimum 0, a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load, and they are the same in
``constraints/d2d_module_interfaces.sdc`` and in the ``[[timing.port]]``
entries of ``signoff/d2d_module.toml``. Each is the part of the cycle spent
outside the partition, the plan's split (specification, Boundary budgets):

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (max)
     - Output (max)
   * - ``rx_lane``, ``tx_lane``
     - 480 ps (PHY 400, spine 80)
     - 480 ps (PHY 400, spine 80)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, and
       ``reg_rdata``, ``reg_ack``
     - 500 ps
     - 500 ps
   * - ``flit_out_ready``, and ``flit_out_data``, ``flit_out_valid``
     - 600 ps (fabric 500, top wire 100)
     - 600 ps (fabric 500, top wire 100)
   * - ``flit_in_*``, ``sb_*``, ``pm_*``, ``link_*``, ``park``,
       ``core_rst_n``, ``test_mode``
     - 500 ps
     - 500 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 7000 ps
     - 6000 ps
   * - ``scan_in``, ``scan_out`` in ``func``, ``scan_en``
     - 500 ps
     - 500 ps

In ``shift`` the top's lock-up latch ahead of each partition scan input
passes its bit on the falling edge of the 10 ns clock, so the scan inputs
arrive at up to about 6.2 ns. ``make views`` writes the budgets of the
partition's written ``func`` SDC as a table,
``build/views/d2d_module/d2d_module_port_budgets.txt``
(``scripts/port_budgets.py``), and the ``shift`` figure of ``scan_in`` is in
the partition's ``shift`` SDC view. Flat timing (``make flat-timing``) checks
every copy in the block against these budgets in both modes, setup at SS and
hold at FF. In ``func`` it prints the scan group without judging it, because
``scan_en`` holds every scan flop on D there, and ``shift`` times the scan
pins. Every copy holds every budget that is judged. The tightest group
in setup is ``flit_out_ready`` of ``u_module1``, 1.6 ps inside its 600 ps at
SS, and in hold ``rx_lane`` of ``u_module0``, +7.8 ps at FF in ``func`` and
+5.4 ps in ``shift``. Both stay below the revision's goal of 20 ps of margin
on every group, and are on the pending list with their causes (runs record
"Spine revision"). With these budgets the partition's own sign-off gives a
worst setup slack of +38.9 ps at SS (``flit_in_data`` into a retry SRAM, an
estimate) and a worst hold slack of +10.5 ps at FF. Flat timing of both
levels gives +18.9 ps of setup at SS and +14.0 ps of hold at FF in ``func``.
The worst setup path is a scan path from a top flop of chain 4 to the lock-up
latch ahead of ``u_module0``, timed in ``func`` against the latch's half
cycle, and it misses the revision's goal of 20 ps by 1.1 ps.

PHY latency
~~~~~~~~~~~

The sideband between the two adapters of a link may take at most 16 cycles
of ``clk_core`` each way, from one adapter's ``phy<m>_sb_tx_*`` pins to the
partner's ``phy<m>_sb_rx_*`` pins. The lane test allows at most 21 cycles of
sideband latency and lane latency together in one direction, so with a
16-cycle sideband the lanes may take at most 5 cycles from one adapter's
``phy<m>_tx_lane`` pins to the partner's ``phy<m>_rx_lane`` pins, through
both PHYs and the channel. At 6 cycles the lane test sees mismatches on good
lanes, and at 8 it fails every lane once (runs record "Class 4: tests and
mutants", runs outside sign-off). A slower PHY needs a later start of the
lane test's count window, which is an RTL change.

Power
-----

Bumps and sources
~~~~~~~~~~~~~~~~~

The block takes VDD and VSS at bumps on its own M9 straps, each rail on a
50 um pitch with the VSS array half a pitch south-east of the VDD one. The
columns stand midway between the partitions' centre lines, so each centre
line lies about 12.5 um from a column of each rail. Each
16 um pad lands on three M9 straps of its rail, one under its centre and one
5.556 um to either side, and feeds each of them at five points 3.6 um apart.
``scripts/bump_sources.py`` writes these points into the sign-off
configuration (``[power.sources]`` in ``signoff/d2d_adapter.toml``), and the
IR run takes them as ideal sources. ``make targets`` checks that the table is
the script's and that every point lies on an M9 strap of its own rail in the
routed layout, and all 1,830 points pass.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns (x, um)
     - Rows (y, um)
   * - VDD
     - 54
     - 18, at 27.56 + 50k
     - 36.08, 86.08, 136.08
   * - VSS
     - 68
     - 17, at 52.56 + 50k
     - 11.08, 61.08, 111.08, 161.08

The chip must deliver the supply at these bumps, with its own drop kept
outside the 3% static budget of the block.

Top power grid
~~~~~~~~~~~~~~

``flow/d2d_adapter/pdn.tcl`` builds the top's grid outward from each
partition's vertical centre line, where the partition's current enters its
M6 supply pins. The specification derives each layer from the current (Top
grid derivation).

.. list-table::
   :header-rows: 1

   * - Layer
     - Built as
   * - M1, M2
     - cell rails over the spine
   * - M5, M6
     - 0.12 um and 0.288 um straps on a 4.32 um pitch over the spine, M5
       straps on a 2.16 um pitch over the queue SRAMs
   * - M7
     - a VDD and a VSS strap of 0.544 um, 0.308 um either side of each
       partition's centre line, repeated on an 11.232 um pitch (a twentieth
       of the partition pitch), which pick up the partitions' M6 pins
   * - V6
     - 21 cuts at 0.08 um pitch at each crossing of M6 and M7
   * - M8
     - 2.0 um straps every 6.0 um per rail
   * - M9
     - 1.6 um straps every 5.556 um per rail (a ninth of the bump pitch), so
       that a strap of each rail lies under the centre of every bump of that
       rail and three under each pad

Current on each rail
~~~~~~~~~~~~~~~~~~~~

The sign-off of each level takes the power of the testbench's ``workload`` run
(all four modules at full rate in both directions) at TT, 0.7 V, in ``func``,
without glitch power. Each rail carries the power over 0.7 V. Every figure
with an SRAM in it rests on the abstract SRAM models and is an estimate.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current per rail
   * - one partition, at its M6 supply pins
     - 52.61 mW
     - 75.2 mA
   * - four partitions
     - 210.43 mW
     - 300.6 mA
   * - spine (the top's cells and its four 256x256 SRAMs)
     - 91.53 mW
     - 130.8 mA
   * - block
     - 301.96 mW
     - 431.4 mA

The block total is the top's sign-off figure, and the spine's share of it
comes from ``make power-report`` on the layouts and sign-off runs of the
recorded run.

The static drop limit of 3% per rail is split between the levels: 1.0% in
the partition, from its M6 supply pins to every cell, and 2.0% in the top,
from the bumps to every supply pin, the partitions' pins included. The
partition holds 0.34% on VDD and 0.28% on VSS, both worst at the last retry
SRAM (``g_slice[3]``) near its north-east corner. The top holds 1.56% on
VDD (10.9 mV, at the supply pins of ``u_module2``) and 1.45% on VSS
(10.1 mV, at those of ``u_module0``), within its share and under the
revision's goal of 1.8% on each rail (``make ir-goal``, runs record "Spine
revision"). With the partition's own drop added at each copy's pins, the
copies come to 1.81% to 1.90% on VDD and 1.59% to 1.73% on VSS against 3%
(``make power-report`` on the layouts and sign-off runs of the recorded
run). In release 1.0, with the bump columns of then, the top held 1.84% on
VDD and 1.73% on VSS and the worst copy came to 2.12% and 2.10% (runs record
"Workload power and static IR drop"). The top's first grid, with M8 and M9
straps 50 um apart, gave 10.9% on VDD and 8.6% on VSS on the layouts of
commit d129a0f, and the grid above replaced it (runs record "Static IR drop
of the top").

Clocking
--------

``clk_core`` enters at the north centre of the top. The same pin carries the
10 ns scan clock in ``shift``. The chip's clock tree ends at this pin, and the
block's constraints assume a ``BUFx2_ASAP7_75t_R`` driving it. From the pin a
hand-built trunk runs down the middle channel and along the spine to four
taps, one under each partition. Each partition's clock passes a root clock
gate in the top (``u_slice<m>/u_power_mgr/u_root_gate``), which closes while
the module sleeps. Its test enable is ``test_mode | scan_en``, so test mode
and scan shift hold every partition clock on.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - SS
     - FF
   * - ``clk_core`` pin to the partitions' clock pins (trunk and root gate)
     - 220 ps
     - 210.9 to 217.2 ps
     - 129.1 to 133.2 ps
   * - partition clock pin to its flops and SRAMs (written latency)
     - 250 ps, all four copies within 20 ps
     - 236.9 ps written, copies 229.8 to 230.7 ps
     - 133.3 ps written, copies 130.2 to 130.6 ps
   * - ``clk_core`` pin to the top's flops and SRAMs
     - 470 ps
     - 456.9 ps mean (442.3 to 490.4 ps)
     - 267.8 ps mean (258.1 to 290.9 ps)
   * - ``clk_core`` pin to any sink (insertion delay), with the ``BUFx2``
       into the pin
     - 600 ps at most
     - 483.0 to 531.2 ps
     - 278.9 to 311.7 ps
   * - skew across both levels
     - 100 ps at most
     - 48.2 ps
     - 32.8 ps

The insertion delay and skew come from ``make flat-timing`` with each
corner's extraction. Its arrivals include the delay of the ``BUFx2`` that the
constraints put in front of ``clk_core`` (40.8 ps at SS, 20.8 ps at FF). The
trunk and the top's flops and SRAMs are counted from the pin itself. The
trunk at SS comes from the same flat timing session, and the trunk at FF and
the top's sinks from ``make clock-tree``, which ran on a copy of the recorded
run's build after that run (``make analyses``). The written latency and the
copies' latency are taken from the partition's clock pin as described below.
The clock transition at any register clock pin is at most 43.0 ps (TT) in the
sign-off of each level.

The trunk meets its budget with 2.8 ps to spare at ``u_module0``, every sink
lies within 600 ps with 68.8 ps to spare at SS, and the skew stays within
100 ps. At SS the top's mean lies 4.9 to 12.2 ps ahead of the copies' means
(461.8 to 469.1 ps from the pin) and within its 470 ps, but its latest sinks
pass it: a holding-queue SRAM clock pin at 490.4 ps (an estimate on the
typical-only SRAM model) and register bus flops of ``u_slice3`` at 476.8 ps.
That SRAM pin is the latest sink of the block at SS, and an ingress flop the
latest at FF. The chip should balance other blocks against the
block's insertion delay, 442.3 to 490.4 ps at SS and 258.1 to 290.9 ps at FF
from the pin, or 483.0 to 531.2 ps and 278.9 to 311.7 ps with the ``BUFx2``
counted.

Clock budget at the partition pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block, each partition's ``clk_core`` pin is driven by its root
gate. Whatever drives that pin, the top's tree as built or a rebuilt one,
must deliver a rising edge no slower than the stated transition of the
corner. The partition's written latency holds only for such an edge, and it
rises by about 0.4 ps for each ps of slower edge (measured on the partition
layout of commit ddb8140, specification, Clock budget at the partition pin).

.. list-table::
   :header-rows: 1

   * - Corner
     - Stated transition at the pin
     - Written latency, mean over 9,282 sinks
   * - SS
     - 30 ps
     - 236.9 ps
   * - TT
     - 20 ps
     - 170.3 ps
   * - FF
     - 15 ps
     - 133.3 ps

The latency is the mean over every flop and SRAM clock pin of the partition,
each taken midway between its early and late arrival, from the clock pin with
the stated transition on it and no driving cell. The SRAM clock pins alone
lie at 246.1 ps at SS and 140.1 ps at FF, so every figure with them rests on
the typical-only SRAM model. On the top's own layout the tree delivers
rising edges of 11.7 to 14.6 ps at SS, 7.6 to 9.5 ps at TT and 5.6 to 7.0 ps
at FF to the four copies' pins, worst at ``u_module2``
(``runs/excerpts/spine_own_checks.txt``). In flat timing each copy's mean
lies 6.2 to 7.1 ps under the written figure at SS and 2.7 to 3.1 ps under it
at FF (``runs/excerpts/spine_flat_func_SS.txt`` and
``runs/excerpts/spine_flat_func_FF.txt``). Flat timing allows 20 ps around
the written latency and holds the edge at each copy's pin to the stated one.

The partition's finish stage (``flow/d2d_module/finish.tcl``) writes the
budget to ``build/pnr/d2d_module/clock_latency.txt``, and ``make views``
copies it as ``build/views/d2d_module/d2d_module_clock_latency.txt``. Lines
that begin with ``#`` are comments. Every other line has seven fields:
corner, group, count, mean, minimum, maximum and spread, in ps. For each
corner a ``transition`` line gives the stated edge in the mean, minimum and
maximum columns, with count 1 and spread 0, and then ``registers``,
``macros`` (the SRAMs) and ``all`` give the latency of each group of clock
pins. From the recorded run of release 1.2::

    SS transition 1 30.0 30.0 30.0 0.0
    SS all 9282 236.9 223.6 254.1 30.6
    TT transition 1 20.0 20.0 20.0 0.0
    TT all 9282 170.3 160.0 184.9 25.0
    FF transition 1 15.0 15.0 15.0 0.0
    FF all 9282 133.3 123.9 146.4 22.5

The ``registers`` and ``macros`` lines of each corner stand between its
``transition`` and ``all`` lines and are left out here.

Reset and power-up
------------------

``core_rst_n`` is synchronous and active low, so the clock must run while it
is low. ASAP7 scan flops have no asynchronous reset. Hold ``core_rst_n`` low
for at least 16 cycles of ``clk_core``. The four-state reset simulation on
the routed netlists, which hold the partition reset for 64 edges, found all
19 control outputs known by the fifth cycle of a 16-cycle pulse and through
the 64 cycles that follow (specification, Chip reset). The fabric
ingress beat counter is cleared outright after 8 cycles of chip reset. The
root gates are forced open during the reset, so every partition sees it.

After ``core_rst_n`` is sampled high, the top leaves reset at once, and the
partitions after the 64 gated edges that follow. Each partition then sends a
LINK_RESET request to its partner and trains the link without software.
Training takes about 400 cycles (an estimate from the state machine's timers)
after the partitions leave reset. Until a module's link is up, fabric flits
for it fill its holding queue. The AHB slave accepts a transfer in the first
cycle after the reset, and its data phase waits until the addressed logic has
left reset.

The fabric must reset its own beat count on ``fab<m>_rx`` with
``core_rst_n``, because a chip reset may cut a flit in delivery. The partner
chiplet's adapter needs no action, since the LINK_RESET request makes it drop
its window, answer with a LINK_RESET reply and restart with the new link. The
partner must answer every request. A request has payload bit 8 clear and a
reply has it set, and both carry 0 in bits [7:0]. An end that gets no answer
sends the request again every 64 cycles and never leaves the lane test, so both
chiplets must carry this adapter's link-reset rules (interface document,
Sideband messages).

Auto-sleep is off after reset (``PM_CTRL`` = 0). Software enables it per
module once the link is up.

Test
----

Test pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Mission mode
     - Scan shift
   * - ``test_mode``
     - 0
     - 1, holds every clock gate open
   * - ``scan_en``
     - 0
     - 1, every scan flop takes its scan input
   * - ``scan_in[7:0]``
     - don't care
     - chain inputs
   * - ``scan_out[7:0]``
     - 0 (gated with ``scan_en``)
     - chain outputs
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz scan clock

Capture uses mission-mode timing with ``test_mode`` high.

Scan chains
~~~~~~~~~~~

The block has 8 chains, from ``scan_in[k]`` to ``scan_out[k]``. Top chain k
runs through the top's own segment and then through chain k of ``u_module0``
to ``u_module3``. The layout flow stitches the chains by placement and writes
each level's chains, with their order, length and polarity, to
``build/pnr/LEVEL/scan_chains.txt``, which is the input for pattern
generation. These are the chains of the recorded run of release 1.2:

.. list-table::
   :header-rows: 1

   * - Chains
     - Top segment
     - Partition chain k (each copy)
     - Lock-up latches
     - Flops, scan_in to scan_out
     - Inverts
   * - 0, 4
     - 807 (inverting)
     - 1,159 (inverting)
     - 4
     - 5,443
     - yes
   * - 1, 2, 3, 5, 6, 7
     - 807 (inverting)
     - 1,160
     - 4
     - 5,447
     - yes

A full load takes 5,447 shift cycles, 54.5 us at 100 MHz. The scan flops
(``SDFH``) have only an inverted output, so a segment with an odd number of
flops inverts. Partition chains 0 and 4 invert, and each full chain passes
four of them, which cancel. Every top segment has 807 flops, so all eight
chains invert from ``scan_in`` to ``scan_out``. The segment lengths change
with the netlist and the placement (in releases 1.0 and 1.1 only chains 0, 2,
4 and 6 inverted), so the polarity of each chain must be read from
``scan_chains.txt`` of the build that is handed over. The scan shift
simulation (``make scan-sim``) shifted every chain of both levels with no
mismatch, over 2,321 edges in the partition and 10,895 in the top.

A lock-up latch (``DLLx1_ASAP7_75t_R``, named ``scan_lockup_<k>_u_module<m>``)
stands at each entry of a chain into a partition, 32 in all. It is clocked by
the clock of the element that launches into it, so that a shift survives the
skew between the top's tree and the partitions' gated clocks. No latch stands
before ``scan_out[k]``, because the last element of each chain is a flop of
``u_module3`` on its gated clock and the tester captures the port directly.
The chip must route ``scan_out`` to the tester without an intermediate flop of
another clock edge. In ``shift`` the top's own sign-off gives +3,834.2 ps of
setup slack at SS (the lock-up latch ``scan_lockup_7_u_module0`` into
``u_module0``) and +12.8 ps of hold at FF (Boundary budgets). Flat timing of
both levels gives +3,804.1 ps on the same path and +13.5 ps of hold at FF.

SDC by mode
-----------

Each level has one SDC per mode in ``constraints/``, and both modes read the
level's port budgets from ``LEVEL_interfaces.sdc``:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Content
   * - ``d2d_adapter_func.sdc``
     - ``func``
     - ``clk_core`` at 1000 ps, 30 ps setup and 10 ps hold uncertainty,
       ``scan_en`` and ``test_mode`` held at 0, no timing into scan inputs
       (the scan flops take D while ``scan_en`` is 0), port budgets
   * - ``d2d_adapter_shift.sdc``
     - ``shift``
     - ``clk_core`` at 10,000 ps, ``SE`` of every scan flop held at 1 with
       ``scan_en`` and ``test_mode`` free, so that every clock gate passes
       the clock, port budgets
   * - ``d2d_module_func.sdc``, ``d2d_module_shift.sdc``
     - ``func``, ``shift``
     - the same for the partition, with its own port budgets
   * - ``LEVEL_interfaces.sdc``
     - both
     - 5% early and late derates on cells and nets (10% on the typical-only
       SRAMs), ``BUFx2_ASAP7_75t_R`` on every input and on ``clk_core``,
       5 fF on every output, input and output delays by port group
   * - ``LEVEL_flow.sdc``
     - synthesis and layout
     - the mission clock with ``scan_en`` and ``test_mode`` free, and ten
       cycles on scan-only paths, each with its reason

The port delays are counted from the level's mean clock arrival at its
registers. The interface files take that arrival from the sign-off command's
SDC helper (``source /opt/signoff/sdc.tcl``, ``at_mean_arrival``), so a timer
outside this machine must provide the same procedure or use the SDC that
``make views`` writes for each mode. Every timing exception carries its
reason beside it.

Views
-----

``make views`` gathers the hand-off views of both levels from the routed
databases into ``build/views/<level>/``, building whatever is missing, and
``make signoff`` runs it too. ``scripts/gather_views.py`` fails if a view is
missing or empty, and writes ``build/views/manifest.txt`` with one line a
file: level, view, corner or mode, file, size, SHA-256, the build file it was
copied from and the make target that built it, under a header that names the
commit.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/<level>/``
     - Built by
   * - GDS
     - ``<level>.gds``
     - ``pnr-module-gds``, ``pnr-adapter-gds``
   * - LEF abstract
     - ``<level>.lef``
     - ``pnr-module-views``, ``pnr-adapter-views``
   * - Liberty, SS, TT and FF
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - ``pnr-module-views``, ``pnr-adapter-views``
   * - netlist from the layout
     - ``<level>.v``
     - ``pnr-module``, ``pnr-adapter-finish``
   * - SPEF, SS, TT and FF
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - ``pnr-module``, ``pnr-adapter-finish``
   * - SDC, ``func`` and ``shift``
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``pnr-mode-sdc``
   * - partition clock budget (Clock budget at the partition pin)
     - ``d2d_module_clock_latency.txt``
     - ``pnr-module``
   * - partition port budgets (Partition port budgets)
     - ``d2d_module_port_budgets.txt``
     - ``views``
   * - scan chains
     - ``build/pnr/<level>/scan_chains.txt`` (not gathered)
     - ``pnr``

The level is ``d2d_module`` or ``d2d_adapter``, and the clock budget and port
budget files are written for the partition only. The views come from the
stages that ``make pnr`` runs: floorplan, placement, clock tree, routing and
fill, extraction, then the views and the GDS, the partition first. The top's
GDS has the partitions' GDS merged in.

A few properties of the views matter for their use:

* The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction.
* The Liberty views are written from the routed database with its extracted
  parasitics, one corner per session and without the driving cell of the
  clock port, so that the port's driver is not counted into every arc.

Spare cells (release 1.3 work, not signed off)
----------------------------------------------

The 1.3 layouts carry spare cells for metal-only changes: 408 in the
partition (so each of the four copies holds the same 408) and 528 in the
top's spine, each cluster's inputs tied low by its own tie cells and its
outputs open (specification, Spare cells). They need nothing from the
integrator: they have no scan, no reset and no clock until an ECO connects
them, they are outside the scan chains, and the partition's Liberty and LEF
views are unchanged by them apart from the cell count and area. The top's
register bus is built with fixed repeaters (specification, Register bus); its
access timing (11 wait states) is that of release 1.2. The partition's 408
spares are 0.999% of its routed cells in the layout with the RTL repairs,
under the specification's 1% (missed after three attempts, pending). The top's routed layout has one clock
buffer on the chip reset copy of ``u_slice3``, which the sign-off
configuration lists as a register clocked apart for pin timing; it adds no
port and changes no budget. The figures of this document remain those of
release 1.2's recorded run.

Partition output mask (after release 1.3)
-----------------------------------------

Each spine slice takes its partition's ``link_up``, ``link_idle``,
``link_parked``, ``flit_in_offer`` and ``sb_tx_valid`` as low while the module
reset or the partition reset is high (specification, Module soft reset). At
the pins this changes one case: a soft reset that is applied after its bit
has cleared keeps the holding queue in queue mode, and a flit taken on
``fab<m>_tx`` after the reset was applied is delivered after the training
(interface document, Requests that meet). The top's layout is that of
release 1.3 with 28 cells added beside the partitions' pins and 8 cells of the
``fab<m>_rx_ready`` paths on SLVT (specification, Layout base of the top).
The partition and its views are unchanged, and the top's ports, pins and
budgets are those of release 1.3. The new nets keep off the tracks beside
the clock trunk, which takes 211.6 to 220.0 ps at SS as in release 1.3. The
recorded run of commit a6c9377 gives SIGNOFF PASS for both levels (28 and 29
checks), with the top's setup at +19.8 ps and hold at +12.7 ps. The figures
of this document remain those of release 1.2's recorded run.

What rests on the abstract SRAM views
-------------------------------------

Both SRAMs, ``fakeram_256x64`` (four in each partition) and
``fakeram7_256x256`` (four in the top), are abstract views of the kit: a LEF,
a typical-only Liberty and, for simulation, the behavioural models in
``tb/models/``. They have no layout. These results rest on them:

* Every timing path into or out of an SRAM, at every corner, because the same
  typical model stands for SS and FF. The constraints give the SRAMs 10% of
  derate in place of 5% for this reason. Flat timing reads the retry SRAMs'
  derate from the partition's constraints, and fails if any instance of
  either SRAM is derated less than 10%, early or late (``macro_derate``).
* The partition's written latency and the copies' latency, whose SRAM clock
  pins are part of the measured sinks, and the hold on the retry SRAMs'
  ``flit_in_data`` inputs.
* Power, current and IR drop. The SRAMs' power is the requirements' figure
  (5 mW a 256x64, 14 mW a 256x256) together with what their Liberty gives,
  and they draw 31.3 mW in each partition and 67.4 mW in the top, so all 20
  draw 192.6 mW, about 64% of the block's 301.96 mW.
* The GDS, in which the SRAMs are empty cells, so DRC and LVS see only their
  outlines and pins.
* Area, outline and placement, which use the LEF sizes (16.72 x 42 um and
  33.25 x 84 um).

The chip team must take these figures as estimates until real SRAM views
replace the abstracts, and repeat timing, power and IR drop then.

Open items
----------

The recorded run of release 1.2 leaves these items open:

* The revision's margin goals. Every port budget and every slack holds, but
  flat setup at SS is +18.9 ps and the tightest port budget groups are
  +1.6 ps of setup (``flit_out_ready`` of ``u_module1``) and +7.8 ps of hold
  (``rx_lane`` of ``u_module0``), each against a goal of 20 ps. Both keys
  stand on the pending list, and the runs record "Spine revision" gives
  their causes and the attempts at them.
* The top's own Liberty views have not been timed in a chip context.
* The lane latency bound of 5 cycles (PHY latency) is a requirement on the
  chip's PHY, which the chip team must confirm.
* Flat timing checks the copies' latency at SS and FF, and at TT only the
  edge at each copy's pin.
