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
specification (Fleabane-D2D specification). These notes cover what the chip
team receives and what it must provide.

Hand-off views
--------------

The Makefile builds every view under ``build/``. ``make synth`` writes the
synthesized netlists, and ``make pnr`` runs the layout flow of both levels.
For the partition ``make pnr`` runs floorplan, placement, clock tree,
routing and fill, then extraction, the partition's views and its GDS. For the
top it runs the same stages through routing, extraction and the GDS, with the
partitions' GDS merged in.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - File under ``build/``
     - Make target
   * - netlist, synthesized
     - both
     - ``synth/LEVEL/synth.v``
     - ``synth``
   * - netlist, from layout
     - partition
     - ``pnr/d2d_module/d2d_module.v``
     - ``pnr-module``
   * - SPEF
     - partition
     - ``pnr/d2d_module/d2d_module.spef``, and one copy per corner
       (``_SS``, ``_TT``, ``_FF``)
     - ``pnr-module``
   * - Liberty, SS, TT and FF
     - partition
     - ``pnr/d2d_module/d2d_module_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``pnr-module-views``
   * - LEF abstract
     - partition
     - ``pnr/d2d_module/d2d_module.lef``
     - ``pnr-module-views``
   * - GDS
     - partition
     - ``pnr/d2d_module/d2d_module.gds``
     - ``pnr-module-gds``
   * - SDC, as written by layout
     - partition
     - ``pnr/d2d_module/d2d_module.sdc``
     - ``pnr-module``
   * - clock latency per corner
     - partition
     - ``pnr/d2d_module/clock_latency.txt``
     - ``pnr-module``
   * - placed DEF
     - both
     - ``pnr/LEVEL/3_place.def``
     - ``pnr``

The source constraints are in ``constraints/``: for each level one SDC per
mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``), the port budgets in
``LEVEL_interfaces.sdc``, and the constraints that synthesis and layout read
(``LEVEL_flow.sdc``). The partition's port budgets are the ones in
``d2d_module_interfaces.sdc``, and its written clock latency is 250 ps.

A few properties of the views matter for their use:

* The kit has one set of extraction rules, so the three SPEF files of the
  partition hold the same extraction.
* The partition's Liberty views are written from the routed database with
  its extracted parasitics, one corner per session and without the driving
  cell of the clock port, so that the port's driver is not counted into every
  arc.
* The SRAM models are abstracts without layout. In the GDS the SRAMs are
  empty cells, and every timing or power figure that rests on them is an
  estimate.

Boundary budgets
----------------

The top's ports are constrained with these budgets, minimum 0, a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The chip's timing must leave
the block at least this much of the cycle:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Die edge
   * - ``phy<m>_*``
     - 400 ps
     - south, under module m, in the PHY's lane-to-bump order
   * - ``fab<m>_*``
     - 500 ps
     - north, above module m, in the partition's flit pin order
   * - ``ahb_*``
     - 550 ps
     - west
   * - ``core_rst_n``
     - 500 ps
     - west
   * - ``scan_*``, ``test_mode``
     - 500 ps, moved only in ``shift`` (10 ns clock)
     - west

``fab<m>_rx_data``, ``fab<m>_rx_valid`` and ``fab<m>_rx_ready`` pass the
top without a register, between the fabric and the partition's FIFO output
register. Their 500 ps outside the block and 100 ps of buffered wire inside
it leave the partition 600 ps, so the fabric side of this interface must
hold its budget exactly. The partition's own boundary budgets, and how they
are derived, are in the specification (Boundary budgets).

Clocking
--------

``clk_core`` enters at the north centre of the top, over the channel between
``u_module1`` and ``u_module2``. The same pin carries the 10 ns scan clock in
``shift``. Each partition's clock passes a root clock gate in the top
(``u_slice<m>/u_power_mgr/u_root_gate``), which closes while the module
sleeps. Its test enable is ``test_mode | scan_en``, so test mode and scan
shift hold every partition clock on.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - ``clk_core`` pin to root gate output (trunk)
     - 220 ps
   * - partition clock pin to its flops and SRAMs (written latency)
     - 250 ps, all four instances within 20 ps
   * - ``clk_core`` pin to the top's flops and SRAMs (balance)
     - 470 ps
   * - any sink
     - 600 ps at most
   * - skew across both levels
     - 100 ps at most

The chip's clock tree ends at the block's ``clk_core`` pin. Inside the block
every sink is budgeted at 470 ps at SS, which is the insertion delay the chip
must balance against until a top clock tree has been built and measured.

Reset and power-up
------------------

``core_rst_n`` is synchronous and active low, so the clock must run while it
is low. ASAP7 scan flops have no asynchronous reset. Hold ``core_rst_n`` low
for at least 16 cycles of ``clk_core``, which the four-state reset
simulation needs before every control output is known (specification, Chip
reset). The fabric ingress beat counter is cleared outright after 8 cycles
of chip reset. The root gates are forced open during the reset, so every
partition sees it.

After ``core_rst_n`` is sampled high, the top leaves reset at once, and the
partitions after the 64 gated edges that follow. Each partition then sends a
LINK_RESET request to its partner and trains the link without software.
Training takes about 400 cycles (an estimate from the state machine's
timers) after the partitions leave reset. Until a module's link is up, fabric flits for it fill its holding
queue. The AHB slave accepts a transfer in the first cycle after the reset,
and its data phase waits until the addressed logic has left reset.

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

Scan hookup
-----------

The block has 8 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, shifted
with ``scan_en`` high and ``test_mode`` high at 100 MHz. Top chain k runs
through the top's own flops and then through chain k of ``u_module0`` to
``u_module3``, with a lock-up latch (``DLLx1_ASAP7_75t_R``) at each entry
into a partition. No latch stands before ``scan_out[k]``. The last element
of each chain is a flop of ``u_module3`` on its gated clock, and the tester
captures the port directly, so the chip must route ``scan_out`` to the tester
without an intermediate flop of another clock edge.

The scan flops (``SDFH``) have only an inverted output, so a chain with an
odd number of flops inverts. The layout flow writes each level's chains,
their lengths and whether they invert to ``build/pnr/LEVEL/scan_chains.txt``,
which is the input for pattern generation. Capture uses mission-mode timing.

Power
-----

The static IR-drop limit of 3% per rail is split between the levels: 1.0% in
the partition, from its M6 supply pins to every cell, and 2.0% in the top, from
the bumps to every supply pin, the partitions' pins included. The top's power
grid uses M8 and M9 straps fed at the bumps, VDD and VSS each on a 50 um
pitch. The chip must deliver the supply at these bumps with its own drop kept
outside the 3%.

SRAM power is taken as 5 mW per ``fakeram_256x64`` (four in each partition)
and 14 mW per ``fakeram7_256x256`` (four in the top), figures for the abstract
models and therefore estimates. The top's IR-drop run counts each partition
copy with the power of the partition's own run, its 20 mW of SRAM included,
applied at the partition's M6 supply pins. The top's own cells and its four
SRAMs come on top. The partition's own run gave 52.7 mW on the bench's
workload (31.3 mW of it in the SRAMs, from the abstract models, so an
estimate) and 0.31% of static drop against its 1.0% share.

Not yet delivered
-----------------

* The partition passed sign-off (``signoff run signoff/d2d_module.toml``,
  SIGNOFF PASS, figures in ``runs/signoff.csv``). The top's state is given in
  the README with the run behind it.
* In flat timing at SS three of the four partition copies sit 0.9 to 5.9 ps
  beyond the 20 ps allowed around the partition's written latency of
  236.9 ps. The written figure is measured from the partition's pin without
  the port driver, and the copies from the root gate's output, so the chip
  team should take the copies' figure (256.5 to 262.8 ps at SS, 143.9 to
  147.4 ps at FF) when it balances other blocks against this one.
* The partition's cell count (33,142 against the plan's estimate of 24,000)
  stays open, as the specification lists.
