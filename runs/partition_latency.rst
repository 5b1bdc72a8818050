Partition clock latency in the four copies
==========================================

The partition writes its clock latency for the top (``clock_latency.txt``),
and flat timing checks that every copy lies within 20 ps of it at SS and FF.
All figures below come from the layouts of commit ddb8140, as built in a clone
of that commit; neither level was laid out again for this work.

Report
------

``make flat-timing`` before the change (``runs/excerpts/flat_timing.txt``)::

    FAIL partition_latency u_module0 mean 262.8 ps (250.6 to 275.1 over 9282 sinks), written 236.9 +- 20 ps
    FAIL partition_latency u_module1 mean 257.8 ps (245.6 to 270.1 over 9282 sinks), written 236.9 +- 20 ps
    FAIL partition_latency u_module2 mean 261.3 ps (249.1 to 273.5 over 9282 sinks), written 236.9 +- 20 ps
    PASS partition_latency u_module3 mean 256.5 ps (244.3 to 268.8 over 9282 sinks), written 236.9 +- 20 ps

Cause
-----

The two figures were taken differently in three ways:

* Points. The copies were measured from the root gate's output, the written
  figure from the partition's port.
* Edge. The written figure had the SDC's ``BUFx2`` driving cell on the clock
  port, the copies the edge that the top's x4 root gate and its net deliver.
* Arrival. The written figure is the mean of the early and late arrivals
  (``flow/common/clock.tcl``), and flat timing took the late arrival alone.
  With the 5% derates on cells and nets, the late arrival of a 240 ps tree is
  about 23 ps above the mean of the two.

A flat session at each corner split the old figure into these parts (late
arrivals unless marked):

.. list-table::
   :header-rows: 1

   * - Copy
     - SS from root gate
     - SS from clock pin
     - SS from clock pin, mid
     - FF from root gate
     - FF from clock pin
     - FF from clock pin, mid
   * - ``u_module0``
     - 262.8
     - 261.2
     - 238.3
     - 147.4
     - 145.7
     - 134.0
   * - ``u_module1``
     - 257.8
     - 257.3
     - 234.7
     - 144.6
     - 144.1
     - 132.5
   * - ``u_module2``
     - 261.3
     - 260.0
     - 237.3
     - 146.5
     - 145.2
     - 133.6
   * - ``u_module3``
     - 256.5
     - 256.2
     - 233.8
     - 143.9
     - 143.6
     - 132.0

The wire from the root gate to the pin is worth 0.3 to 1.6 ps, and the edge
about 2 ps. The rest of the 20 to 26 ps was the late arrival compared with a
mean of early and late, so the copies never were far from the partition.

Fix
---

* The partition's finish stage writes the hand-off file from one session a
  corner (SS, TT and FF), with the SDC's driving cell taken off the clock port
  and a stated input transition put on it, so that the latency counts from the
  pin itself. Each line keeps the old seven columns, and a ``transition`` line
  for each corner gives the stated edge. The top's tree step reads the file as
  before.
* The stated edge comes from the top's routed layout with extraction, where
  each copy's clock pin is a pin of the timer (``scripts/clock_pin_transition.tcl``):

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``u_module0``
       - ``u_module1``
       - ``u_module2``
       - ``u_module3``
       - Stated
     * - SS
       - 25.2
       - 15.5
       - 22.4
       - 12.6
       - 30
     * - TT
       - 16.8
       - 10.2
       - 14.8
       - 8.2
       - 20
     * - FF
       - 12.6
       - 7.5
       - 11.0
       - 6.0
       - 15

  The stated figure is the worst copy rounded up to the next 5 ps, so that a
  rebuilt top tree stays within it. The partition's latency rises by about
  0.4 ps for each ps of edge (229.6 ps at an ideal edge, 240.6 at 30 ps, SS).
* Flat timing measures each copy from its clock pin, with mean arrivals as
  the written figure has them, and holds the rising edge at each copy's pin to
  the stated one. The pin is hierarchical in the flat netlist and has no
  timing node, so both are read at its one load, the entry buffer 2 um inside
  (0.06 to 0.07 ps of wire in the partition's own run). The flat-timing target
  also reads the edge at the pin itself, on the top's own layout, at all three
  corners.

Result
------

Hand-off file after the change::

    SS transition 1 30.0 30.0 30.0 0.0
    SS all 9282 240.6 230.9 253.7 22.8
    TT transition 1 20.0 20.0 20.0 0.0
    TT all 9282 172.6 163.0 181.4 18.4
    FF transition 1 15.0 15.0 15.0 0.0
    FF all 9282 135.0 125.4 144.8 19.5

.. list-table::
   :header-rows: 1

   * - Copy
     - SS before (late, root gate)
     - SS after
     - Pin edge SS
     - FF before (late, root gate)
     - FF after
     - Pin edge FF
   * - written
     - 236.9
     - 240.6
     - 30 stated
     - 133.6
     - 135.0
     - 15 stated
   * - ``u_module0``
     - 262.8 (+25.9)
     - 238.3 (-2.3)
     - 25.2
     - 147.4 (+13.8)
     - 134.0 (-1.0)
     - 12.7
   * - ``u_module1``
     - 257.8 (+20.9)
     - 234.7 (-5.9)
     - 15.5
     - 144.6 (+11.0)
     - 132.5 (-2.5)
     - 7.6
   * - ``u_module2``
     - 261.3 (+24.4)
     - 237.3 (-3.3)
     - 22.5
     - 146.5 (+12.9)
     - 133.6 (-1.4)
     - 11.1
   * - ``u_module3``
     - 256.5 (+19.6)
     - 233.8 (-6.8)
     - 12.6
     - 143.9 (+10.3)
     - 132.0 (-3.0)
     - 6.1

As a cross-check, late arrivals on both sides also agree: the partition's own
run gives 263.3 ps (SS, 30 ps edge) and 146.7 ps (FF, 15 ps edge) against the
copies' 256.2 to 261.2 and 143.6 to 145.7 from the pin. Rebuilding the top's
tree against the new file changed no byte of its routed layout; only its
level report moved.

Failed attempts and open points
-------------------------------

* The first guess, that the root gate's net explained the gap, was wrong: it
  is worth at most 1.6 ps (table above).
* The copies' latency is not checked at TT in flat timing (only the pin edge
  is, on the top's own layout).
* The stated edges rest on today's top tree. If a rebuilt top delivers more
  than 30, 20 or 15 ps, the check fails and the figure in
  ``flow/d2d_module/finish.tcl`` needs a new reason.
* The specification's clock budget and the integration notes do not yet give
  the stated edge.

Closure run
-----------

A clean build of commit a6c28e3 laid both levels out again, and ``make
flat-timing`` ran on those layouts within ``make signoff``
(``runs/excerpts/flat_func_SS.txt`` and ``runs/excerpts/flat_func_FF.txt``).
The partition's hand-off file of that build gives 233.9 ps at SS, 166.9 ps at
TT and 129.9 ps at FF, at a stated edge of 30, 20 and 15 ps.

.. list-table::
   :header-rows: 1

   * - Copy
     - SS mean (ps)
     - SS against 233.9
     - Pin edge SS
     - FF mean (ps)
     - FF against 129.9
     - Pin edge FF
   * - ``u_module0``
     - 225.5
     - \-8.4
     - 8.1
     - 126.4
     - \-3.5
     - 4.4
   * - ``u_module1``
     - 229.8
     - \-4.1
     - 20.8
     - 128.2
     - \-1.7
     - 10.4
   * - ``u_module2``
     - 230.9
     - \-3.0
     - 23.6
     - 128.7
     - \-1.2
     - 11.9
   * - ``u_module3``
     - 227.0
     - \-6.9
     - 12.4
     - 126.9
     - \-3.0
     - 6.0

Every copy passes at both corners, with 11.6 ps or more to spare. Each copy
lies below the written figure by about what its faster edge is worth at 0.4 ps
for each ps (2.6 to 8.8 ps at SS). ``u_module0`` has the sharpest edge because
the top's tree now drives its pin through one more buffer after the root gate.
On the top's own layout the pin edges are 4.3 to 23.5 ps (rise) at the three
corners, 5.6 to 15.6 ps at TT against the stated 20 ps, and all pass.
