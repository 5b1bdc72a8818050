Clock tree of both levels
=========================

``clk_core`` enters at the north centre of the top, runs down the middle
channel to the trunk buffer at the top of the spine, and splits along the
spine to four taps. Tap m drives the root gate of ``u_module<m>``
(``u_slice<m>.u_power_mgr.u_root_gate``, ``ICGx4``), which drives the copy's
clock pin, and the tree of the top's own registers and holding-queue SRAM in
that slice. On these layouts the tree builder put one ``BUFx6f`` of the top's
tree (``clkbuf_leaf_0__07620_``) between the root gate of ``u_module0`` and its
pin, and the other three gates drive their pins directly. Each copy has its own
tree below its pin.

The figures are from a clean build of commit a6c28e3 in a clone of that
commit, by ``make clock-tree`` (``scripts/clock_tree.tcl``): both levels flat
with their extraction, func mode, one corner a session. They replace those of
the layouts of commit ddb8140. Every arrival is the late arrival of the rising
edge with the SDC's 5% derate, counted from the block's ``clk_core`` pin. The
SDC drives that pin through a ``BUFx2`` whose delay into the pin (41.1 ps at
SS, 21.0 ps at FF) is in every arrival that the timer reports, and is taken off
here. ``make flat-timing`` counts it in, so its insertion of 545.2 ps at SS is
504.1 ps from the pin.

Insertion and skew
------------------

Every flop and SRAM clock pin of both levels is counted (clock gates and the
lock-up latches are not sinks). SRAM clock pins load their last stage with the
pin capacitance of the typical-only SRAM models, so every figure taken at an
SRAM pin is an estimate (marked *est.*).

.. list-table:: Clock arrival from the ``clk_core`` pin (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - SS earliest to latest
     - SS skew
     - FF earliest to latest
     - FF skew
   * - top, flops
     - 6,156
     - 431.0 to 470.3
     - 39.3
     - 252.5 to 277.5
     - 25.1
   * - top, SRAMs (est.)
     - 4
     - 443.4 to 454.2
     - 10.8
     - 263.6 to 270.2
     - 6.6
   * - ``u_module0``, flops
     - 9,278
     - 476.1 to 503.7
     - 27.6
     - 276.4 to 293.3
     - 16.9
   * - ``u_module0``, SRAMs (est.)
     - 4
     - 498.8 to 504.1
     - 5.3
     - 293.1 to 296.9
     - 3.8
   * - ``u_module1``, flops
     - 9,278
     - 468.6 to 496.1
     - 27.6
     - 271.4 to 288.3
     - 16.9
   * - ``u_module1``, SRAMs (est.)
     - 4
     - 491.3 to 496.6
     - 5.3
     - 288.1 to 291.9
     - 3.8
   * - ``u_module2``, flops
     - 9,278
     - 471.7 to 499.3
     - 27.6
     - 273.0 to 289.9
     - 16.9
   * - ``u_module2``, SRAMs (est.)
     - 4
     - 494.4 to 499.7
     - 5.3
     - 289.7 to 293.5
     - 3.8
   * - ``u_module3``, flops
     - 9,278
     - 454.6 to 482.2
     - 27.6
     - 262.9 to 279.8
     - 16.9
   * - ``u_module3``, SRAMs (est.)
     - 4
     - 477.3 to 482.6
     - 5.3
     - 279.6 to 283.4
     - 3.8
   * - both levels, flops
     - 43,268
     - 431.0 to 503.7
     - 72.7
     - 252.5 to 293.3
     - 40.8
   * - both levels, all sinks (est.)
     - 43,288
     - 431.0 to 504.1
     - 73.1
     - 252.5 to 296.9
     - 44.4

The block's insertion delay is 504.1 ps at SS and 296.9 ps at FF, both at a
retry SRAM pin of ``u_module0`` (estimates). Over the flops alone it is 503.7
and 293.3 ps. The earliest sink at both corners is a top flop
(``u_ahb_slave.hrdata[29]`` at SS, ``u_ahb_slave.access_wdata[31]`` at FF).
The top's own flops spread about half as far again as a copy's. The copies'
trees are one layout, so their internal skew is the same in all four, and they
differ only by the arrival at their pins.

The skew across both levels has grown from 55.6 to 73.1 ps at SS since the
layouts of ddb8140. The top's sinks now run ahead of the copies' (mean
443.4 ps against 466.3 to 487.8 ps for the copies), and the copies' pins lie
23 ps apart (217.6 to 240.8 ps, below), so the skew spans from the top's
earliest flop to the latest sink of ``u_module0``.

Root gates and partition clock pins
-----------------------------------

The copy's clock pin is one short wire after its root gate, or after the
buffer behind the gate for ``u_module0``. Its transition is read at the copy's
first clock cell (``clock_root_delay3689``), at the end of that wire.

.. list-table:: Root gates (ps from the ``clk_core`` pin)
   :header-rows: 1

   * - Copy
     - SS gate in
     - SS gate out
     - SS transition at the pin
     - FF gate in
     - FF gate out
     - FF transition at the pin
   * - ``u_module0``
     - 194.9
     - 222.8
     - 8.1
     - 124.0
     - 138.4
     - 4.4
   * - ``u_module1``
     - 195.4
     - 227.8
     - 20.8
     - 124.1
     - 140.5
     - 10.4
   * - ``u_module2``
     - 195.6
     - 229.4
     - 23.6
     - 124.2
     - 141.4
     - 11.9
   * - ``u_module3``
     - 191.3
     - 217.7
     - 12.4
     - 120.7
     - 134.2
     - 6.0

The arrival at each copy's first clock cell, as ``make views-vs-flat`` reports
it for the flat design less the ``BUFx2`` into the pin, is 240.8, 227.7, 229.4
and 217.6 ps at SS and 148.2, 140.5, 141.3 and 134.2 ps at FF. For
``u_module1`` to ``u_module3`` that is the gate's output to within 0.1 ps. The
buffer of ``u_module0`` adds 18.0 ps at SS and 9.8 ps at FF.

The transition at the pins of ``u_module1`` to ``u_module3`` is set at the
gate's output (20.6, 23.4 and 12.4 ps at SS), so it follows the load on each
gate's net, and ``u_module1`` and ``u_module2`` see close to twice the edge of
``u_module3``. The buffer of ``u_module0`` sharpens its edge from 14.1 ps at
the gate to 8.1 ps at the pin. Every pin stays within the stated 30 ps at SS
and 15 ps at FF.

Against the budgets
-------------------

.. list-table:: SS, against the clock budgets of the specification (Clock tree)
   :header-rows: 1

   * - Segment
     - Budget
     - Measured
   * - ``clk_core`` pin to root gate output
     - 220 ps
     - 217.7 to 229.4 ps (three copies 2.8 to 9.4 ps over), and 240.8 ps to
       the pin of ``u_module0`` behind its buffer (20.8 ps over)
   * - copy's clock pin to its flops and SRAMs, mean
     - the written 233.9 ps, within 20 ps
     - 225.5, 229.8, 230.9 and 227.0 ps (``make flat-timing``, mean of early
       and late at the pin's own edge, all within 20 ps)
   * - ``clk_core`` pin to the top's flops and SRAMs
     - 470 ps, balanced to the copies
     - mean 443.4 ps (431.0 to 470.3 ps), 23 to 44 ps ahead of the copies'
       means
   * - any sink
     - 600 ps at most
     - 504.1 ps (est.), 503.7 ps over the flops
   * - skew across both levels
     - 100 ps at most
     - 73.1 ps (est.), 72.7 ps over the flops

The copies' latency from their pins passes the partition-latency check of
``make flat-timing``. Taken as late arrivals, as this analysis takes them, it
is 247.0, 252.5, 253.9 and 248.7 ps. The trunk and root gate take up to 9.4 ps
more than their 220 ps (8.7 ps on the older layouts), and the pin of
``u_module0`` 20.8 ps more behind its buffer. The top's registers are no
longer balanced to the copies, and this is what moves the flat reference
register in ``runs/views_vs_flat.rst``. The sinks still stay 96 ps inside the
600 ps limit, and the skew 27 ps inside its 100 ps.

Not covered: the TT corner, shift mode (its 10 ns clock runs on the same tree),
and the figures of clock gates inside either level, which are not sinks. The
line-by-line output is in ``runs/excerpts/clock_tree.txt``.
