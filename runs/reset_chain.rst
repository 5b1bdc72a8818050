Reset chain
===========

The partition's 408 spare cells are 0.999% of its 40,841 routed cells in the
recorded run of 6c62352, under the specification's 1% (design review P7).
Twelve more spares (35 a cluster, 420 in all, 1.03%) change the partition's
views, and the top's placement moves with them. Its weakest paths are then
``core_rst_n`` into the far slices' chip reset copies, up to 780 um from the
west reset pin in one cycle, and the paths that the copies launch into the
fabric ports (P5). Trials e7 and e8 (runs record "Repairs of the fabric
ready, the RX NAK and the chip reset") ended 227.2 and 82.4 ps short. This
record is the third attempt, e9: the reset path built to a plan, so that the
spares could go in. It failed, and the flow of 0df0beb stands.

Cause
-----

Left to repair, the 780 um to ``u_slice3``'s copy is built as 20 to 27
small buffers (``BUFx12f`` and ``BUFx6f`` with 2 to 16 fF each), about 25 ps
apiece, and the count changes with every placement. The copy's clock comes
from a leaf 67 to 75 ps ahead of the registers' mean arrival, so the path
has about 375 ps from the pin at SS. The setup stage on the routed top can
delay the copy's clock, but each ``BUFx4`` adds about 26 ps to the insertion
delay, whose limit is 600 ps.

Trials
------

Every trial has 35 spares a cluster in the partition and runs the top's
whole flow at 8 threads (c4 at 6). The flow figures are the setup stage's
end at SS alone and the hold stage's end at FF alone (``flow/d2d_adapter``).
c5 is the flow of f533fc4 and c11 that of f1114ca; the others were scratch
edits of these and were not committed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow setup / hold (ps)
     - Read
   * - c1
     - the nets of ``core_rst_n`` and the buffers behind it held to M6 and
       M7 (12 ohm/um) by a routing hook
     - -246.2 / -3.0
     - repair still built 23 buffers of about 25 ps each to ``u_slice3``'s
       copy
   * - c2
     - c1, and each copy's loads other than its handshake gates behind one
       buffer
     - -65.3 / +4.0
     - the inverter ahead of the ``fab<m>_tx_ready`` gate went behind the
       buffer, and repair put it 10 buffers deep (``fab2_tx_ready``)
   * - c3
     - c1, and only the loads that reach no top output behind a buffer
     - -223.2 / +2.7
     - repair on global routes took the worst path from -77.0 to -308.9 ps
   * - c4
     - c3 without the routing hook, 6 threads
     - +0.6 / +9.0
     - one clock buffer on ``u_slice3``'s copy; not repeatable at 8 threads
   * - c5
     - chain by plan: an ``INVx8`` at the reset pin and a held ``BUFx12f``
       10 um east of each of the first three queue SRAMs' halos, 30 um above
       the core's edge, on M6 and M7; each copy on the last stage west of it;
       port-side loads as c3
     - +10.6 / +13.2
     - stages of 225 um of M6 and 57 um of M7 take 94 to 115 ps; 57 ps of
       hold buffers on the pin's net ahead of the chain; three clock buffers
       on ``u_slice3``'s copy, after which its scan input misses hold at FF
       by 15.8 ps
   * - c6
     - c5, the pin's net held and ``BUFx16f`` stages
     - -289.4 / -6.5
     - the repair on global routes reached -86.8 ps and was then taken back
       whole for its cost in hold (-600.3 ps left)
   * - c7
     - c5 and a second hold stage after the setup stage
     - -7.9 / +6.6 (final)
     - hold mended; the reroute of 6 nets took ``u_slice3``'s copy to -5.7
       ps and ``u_slice2``'s ready register to -8.2 ps
   * - c8
     - c5, and the setup stage puts as many buffers on a delayed copy's scan
       input as on its clock
     - +9.2 / +1.3 (final)
     - flat timing below
   * - c9
     - c8 with the trunk's buffers, taps and root gates held on their planned
       sites
     - +5.8 / -35.0 (final, both corners in one session)
     - the partitions' clock pins at 253 ps after the tree and 254 to 271
       ps routed; clock-pin transition 39.4 ps at ``u_module0``, against 30
   * - c10
     - c9 with each root gate's branch buffer held beside the gate
     - stopped
     - repair on global routes left -730.0 ps after ``repair_design``,
       61,501 cells, and extraction faults
   * - c11
     - c9 with the pin's other loads behind a buffer of their own
     - -219.2 / -12.3
     - repair on global routes left -746.3 ps after ``repair_design``

``make flat-timing`` on c8 failed these checks, all of which the recorded
layout of 6c62352 meets:

* clock insertion 616.3 ps at SS at ``u_slice3``'s copy, against 600, and
  skew 112.2 ps, against 100 (three clock buffers on the copy);
* func hold -1.5 ps at SS into ``u_slice0``'s copy, from ``core_rst_n``;
* trunk 226.8 to 248.4 ps, and ``u_module0``'s clock pin 30.6 ps slew at
  SS against the 30 ps that its views state: tap 0 and ``u_slice0``'s root
  gate were legalized 18 and 13 um from the partition's clock pin;
* ``u_module0``'s port budgets, short by up to 110.8 ps (``sb_tx_data``)
  with its late clock.

Holding the trunk on its sites (c9) mended the pins' latency after the tree
but not after routing: each root gate's net runs to the buffer of the
lock-up latches into the next partition, which the placer put up to 70 um
away. Moving that buffer to the gate (c10, c11) made the repair on global
routes fail outright, for a reason not found.

Outcome
-------

The three commits of the trial (f533fc4, its tools hook b39386e and
f1114ca) are reverted (d53aee2, fec1056). The partition keeps 408 spares,
and its spare share stands in ``tb/pending`` under ``spare_report`` with
the three attempts. What the trial showed:

* The path is limited by wire. On M6 the chain takes about 0.43 ps/um,
  340 ps from the inverter to ``u_slice3``'s copy, so the far copy needs its
  clock about 80 ps later than its leaf at SS in any of these layouts.
* A copy's port-side loads (the handshake gates and the inverter ahead of
  the ``fab<m>_tx_ready`` gate) must stay on its output.
* The taps and root gates move with the legalizer, and a root gate's net
  follows the lock-up latches' placement. The recorded layout meets its
  limits with both where the placement left them.

Not run: sign-off on any layout of the trial; scan and reset simulation;
``make targets`` at the final stage (at placement it gave 1.19% spares).
