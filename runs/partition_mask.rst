Partition outputs after a short soft reset
==========================================

A soft reset that is applied from the slice's copy of ``SOFT_RESET`` after
the register file's bit has cleared lasts a single module reset cycle. The
partition registers its reset once more on the way to its flops, so its
``link_up``, ``link_idle``, ``link_parked``, ``flit_in_offer`` and
``sb_tx_valid`` still showed the state from before the reset in the first
two cycles of the partition reset. The power manager's status registers and
the holding queue's offer register, which only the module reset clears, took
them again from the next cycle. The queue went back to stream mode and took
a ``fab<m>_tx`` flit with a bypass ready pulse toward a partition that was
going into reset, and the flit was lost.

Fix and test
------------

Each spine slice now takes those five outputs as low while the module reset
or the partition reset is high (``rtl/top/spine_slice.sv``, commit 1cfc203).
The bench run ``short_reset_flits`` (in run ``soft_reset``, commit ea5a547)
clears the bit of module 1 at each of the eight slot phases, with the
fabric's last ``fab1_rx`` beat in W and in W-1, with ``fab1_tx`` streaming
and with one flit presented from W+5: 32 cases, every one of which applies
the reset and retrains. Sign-off's bench (``--only lock,design,bench``):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``d2d_adapter``
     - ``d2d_module``
   * - before the fix (535ab67)
     - 14 of 15 items, ``short_reset_flits`` fails 6 of 32 cases (W four or
       five cycles after an offer of module 1)
     - not run
   * - with the fix
     - 15 of 15
     - 15 of 15

One failing case prints::

   BENCH FAIL cycle 31227: soft reset 1 cleared in W = X+4, fab1_tx streaming,
   fab1_rx beat 7 taken in W: flit 1715 taken on fab1_tx in W+6 never reached fab0_rx

Layouts
-------

The top of release 1.3 held its port budgets by fractions of a picosecond
(``flit_out_ready`` of ``u_module3`` +0.4 ps at SS in flat timing), and its
placement moves with any change of the netlist. The figures below are the
flow's final stage (setup at SS, hold at FF) and ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - Flow setup / hold (ps)
     - Flat timing
   * - n1
     - the fixed RTL synthesized and laid out anew
     - +1.4 / +13.8
     - setup -16.2 ps; ``u_module0``'s port budgets short by up to 27.9 ps
       (``rx_lane``), hold -10.3 ps on its ``rx_lane``, trunk to
       ``u_module0`` 236.3 ps, clock pin transition 15.1 ps against 15;
       sign-off's setup slack -0.3 ps
   * - n2
     - release 1.3's netlist laid out, the mask added on the route stage's
       database, then the hold and setup stages
     - +26.4 / +12.5
     - setup +8.0 ps, ``flit_out_ready`` of ``u_module3`` -0.4 ps
   * - n3
     - as n2, with the mask added last, on the setup stage's database
     - +26.6 / +12.5
     - setup +7.9 ps, ``flit_out_ready`` of ``u_module3`` -0.5 ps
   * - n4
     - n3, with the port buffer and handshake gate of each
       ``fab<m>_rx_ready`` swapped to SLVT
     - +29.7 / +12.6
     - setup +10.9 ps, hold +7.9 ps; tightest port budgets +12.1 ps setup
       (``flit_out_ready`` of ``u_module3``) and +3.8 ps hold (``rx_lane`` of
       ``u_module2``); trunk 211.6 to 220.2 ps

In n1 the new placement put ``u_module0``'s clock 16 ps later than the
others at SS and moved its lane and fabric paths. The committed flow
therefore builds the top from the netlist of release 1.3 (the RTL that
``flow/d2d_adapter/base_rtl.patch`` makes of ``rtl/``, which synthesizes to
the same netlist), so that the placement, tree, route, hold and setup stages
repeat that layout (49,735 cells), and then adds the change as a scripted
ECO on the routed database (``flow/d2d_adapter/mask_eco.tcl``): one
``AND2x2`` beside each of the five partition pins, and an ``AND2x2`` with an
``INVx1`` that make the enable from the slice's module reset and partition
reset registers, 28 cells in all. New cells are used rather than the top's
spares, because the 28 cells' function would take about 48 spares (the
clusters hold one ``AND2x2`` each), and 480 spares of 49,763 cells would be
under the 1% target.

The new cells stand beside the handshake gates and the clock taps, since the
partition pins they serve are there. The router's changes around them moved
the capacitance of 3,820 nets, all within about 50 um of the four sites
(n3, against the setup stage's extraction), the trunk among them. The path
from ``fab3_rx_ready`` to ``flit_out_ready`` of ``u_module3`` gained 0.4 fF
on its 76 um wire and lost 0.9 ps. In n4 the stage swaps that path's two
cells in each slice (``BUFx6f`` port buffer and ``AND2x6`` gate) to their
SLVT versions, which keep the footprint and pins, so no wire moves. Their
hold budgets at FF had 30.5 to 38.0 ps.

Clock trunk beside the ECO's wires
----------------------------------

In trial n4 the trunk (``clk_core`` pin to each root gate output, at most
220 ps at SS) took 220.2, 212.3, 220.0 and 211.6 ps to ``u_module0`` to
``u_module3`` in flat timing, against 220.0, 212.1, 219.9 and 211.6 ps in
release 1.3. The stage's cells stand in the trunk's rows beside the taps and
the spine repeaters, and its nets are routed there. Comparing the finish
stage's extraction of n4 with that of release 1.3's layout (the setup
stage's database before the mask stage), the only trunk net whose
capacitance moved by more than 0.01 fF is the west spine repeater's net,
14.43 to 14.58 fF: the net from ``u_module1``'s mask gate on ``link_parked``
to its load runs 2.2 um on M6 one track (64 nm) from that trunk wire and
couples 0.23 fF onto it. That net feeds the taps of ``u_module0`` and
``u_module1``. The root gate output of ``u_module0``, which the router moved
to make room for the new cells, gained 0.02 fF.

The stage therefore checks its own nets after the route: every net that it
routed with a wire within two tracks of a trunk wire on M6 or M7 (the
trunk's long layers) loses its wire, the free stretches of those tracks
beside the trunk are held by obstructions, and the router takes the nets
again, for at most three rounds, after which the stage stops with an error.
The obstructions are removed before the database is saved. With the limit
set to 0 rounds on this layout, the stage stops (exit 1) with ``MASK_ECO:
nets still beside the trunk after 0 rounds`` and writes no database.

The trials below start from release 1.3's routed top. Trials g1 to g5 were
judged on the root gate output arrivals in a timing session of the top alone
(partition Liberty views, the finish stage's extraction, flow constraints),
against the same session on release 1.3's layout; g6 to g8 also by ``make
flat-timing``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the mask stage
     - Result
   * - g1
     - signal layers M2 to M5 set for the global route's session after its
       start
     - the new nets still run on M6; the four root gate outputs 0.18 to
       0.31 ps later than in release 1.3
   * - g2
     - the same layers set before the session
     - the new nets still run on M6, and the router rewired the east spine
       branch's trunk net
   * - g3
     - new cells six rows under the tap's row, below the root gates
     - ``link_idle`` of ``u_module1`` one track from the west spine
       repeater's net (+0.45 fF); ``u_module0`` 0.38 ps and ``u_module1``
       0.28 ps later
   * - g4
     - two tracks held beside the whole trunk during the route
     - the router moved wires of both east spine nets of the trunk and of
       four tree nets to make room; ``u_module2`` and ``u_module3`` 0.8 ps
       later
   * - g5
     - one track held beside the whole trunk
     - the east spine repeater's net took a jog by the new cells of
       ``u_module2`` (+0.14 fF); ``u_module2`` and ``u_module3`` 0.8 ps later
   * - g6
     - g3 and g5 together
     - trunk 220.0, 212.1, 219.9, 211.6 ps; flat setup +10.6 ps, insertion
       549.9 ps, skew 62.4 ps, hold port budget +3.7 ps: the register at the
       mean clock arrival that the interface constraints take as reference
       changed, and the cells' new wires added 0.2 fF on the path from
       ``fab3_tx_valid``; flow +29.3 / +12.5 ps
   * - g7
     - the stage's own nets within one track of the trunk routed again,
       after the first route
     - ``link_parked`` of ``u_module1`` alone routed again; trunk 220.1,
       212.2, 220.0, 211.6 ps; flat setup +10.9 ps, port budgets +12.2 /
       +3.8 ps, insertion 549.7 ps, skew 62.2 ps; flow +29.6 / +12.6 ps
   * - g8
     - as g7 within two tracks (committed, 24ea836)
     - three rounds: ``link_parked`` of ``u_module1`` and ``link_idle`` of
       ``u_module2`` routed again, and five other nets moved by the router
       (``u_module1``'s mask enable, two repair buffers' nets, a tree net
       below the tap of ``u_module1`` and one behind the root gate of
       ``u_module2``); trunk 220.0, 212.1,
       219.9, 211.6 ps, all four within 220 ps; flat setup +11.0 ps, port
       budgets +12.3 / +3.8 ps, insertion 549.7 ps, skew 62.3 ps; flow
       +29.6 / +12.6 ps

In g8 the branches to ``u_module0`` and ``u_module1`` are 0.2 ps faster than
in n4, as in release 1.3. The earliest sink of both levels, a flop of
``u_slice1``'s ingress on the tap of ``u_module1``, moves with them from
487.6 to 487.4 ps at SS, so the skew is 62.3 ps, release 1.3's figure, where
n4 had 62.1 ps. The latest sink is ``u_slice3``'s delayed chip reset copy at
549.7 ps in both. The stage's cells stay beside the pins, where n4 had them:
the cells themselves load no trunk net, and moving them (g3, g6) moved other
figures.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` of commit 30f4314 from a fresh
clone with an empty ``build/`` that is not a link, exit 0 after 108 minutes.
Its top DEF is byte for byte that of trial n4. The partition's sources and
flow are those of release 1.3, and its figures equal that release's record
(its DEF was not compared with release 1.3's). ``runs/excerpts/mask_*.txt`` hold the verdict lines.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Power, IR drop
     - Mutants
   * - ``d2d_module``
     - SIGNOFF PASS, 28 checks
     - +36.6 / +7.6
     - 52.76 mW, 0.395% / 0.443%
     - 30/30, 20/20
   * - ``d2d_adapter``
     - SIGNOFF PASS, 29 checks (``gatesim`` 24 of 24, ``equiv`` and ``rtl``
       6 of 6)
     - +20.0 / +12.7
     - 307.05 mW, 1.568% / 1.448%
     - 27/30, 18/20 (survivors 21, 26, 27, 97, 108)

The own checks pass with four pending keys: ``spare_report`` (the
partition's 0.999%), ``setup_margin_ss`` (+10.9 ps), ``port_budget_margin``
(+12.1 ps setup, +3.8 ps hold) and ``trunk_latency_ss`` (220.2 ps to
``u_module0``, 220.0 ps in release 1.3). The first recorded run, of 1c0a26f,
failed the top's ``equiv``, ``size`` and ``gatesim`` because a clean build made
only the layout base's synthesis; ``pnr-adapter`` now builds the synthesis of
``rtl/`` too (30f4314). No release run, ``make analyses``, ``make model`` or
TT flat timing beyond the own checks was run on this build.

A second ``make signoff SIGNOFF_FLAGS=--record``, of commit a6c9377 (trial
g8) from a fresh clone with an empty ``build/`` that is not a link, ended
with exit 0 after 113 minutes. Both DEFs are byte for byte those of the
trial build. Both levels give SIGNOFF PASS (28 and 29 checks), with the
figures of the table above but for the top's setup slack at SS, +19.8 ps
(``runs/signoff.csv``; release 1.3 +19.6 ps): its path, from
``fab3_tx_valid`` into ``u_slice3``'s holding queue, is captured on the tap
of ``u_module1``, whose branch is 0.2 ps faster again. The own checks pass
with three pending keys: ``spare_report`` (0.999%), ``setup_margin_ss``
(+11.0 ps) and ``port_budget_margin`` (+12.3 ps setup, +3.8 ps hold).
``trunk_latency_ss`` passes on all four branches (220.0, 212.1, 219.9 and
211.6 ps) and has left ``tb/pending``. Flat skew is 62.3 ps at SS and
37.5 ps at FF, insertion 549.7 and 315.9 ps, partition latency within
1.9 to 6.2 ps of the written latency. Verdict lines:
``runs/excerpts/trunk_guard_*.txt``. No release run, ``make analyses`` or
``make model`` was run on this build.
