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
