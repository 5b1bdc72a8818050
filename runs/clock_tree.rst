Clock tree of both levels
=========================

``clk_core`` enters at the north centre of the top, runs down the middle
channel to the trunk buffer at the top of the spine, and splits along the
spine to four taps. Tap m drives the root gate of ``u_module<m>``
(``u_slice<m>.u_power_mgr.u_root_gate``, ``ICGx4``), which drives the copy's
clock pin, and the tree of the top's own registers and holding-queue SRAM in
that slice. Each copy has its own tree below its pin.

The figures are from the build of commit ddb8140, by ``make clock-tree``
(``scripts/clock_tree.tcl``): both levels flat with their extraction, func
mode, one corner a session. Every arrival is the late arrival of the rising
edge with the SDC's 5% derate, counted from the block's ``clk_core`` pin. The
SDC drives that pin through a ``BUFx2`` whose delay into the pin (43.9 ps at
SS, 21.6 ps at FF) is in every arrival that the timer reports, and is taken off
here. ``make flat-timing`` counts it in, so its insertion of 549.8 ps at SS is
505.9 ps from the pin.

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
     - 6,144
     - 450.3 to 499.7
     - 49.4
     - 265.4 to 292.8
     - 27.4
   * - top, SRAMs (est.)
     - 4
     - 475.2 to 505.9
     - 30.7
     - 278.2 to 293.8
     - 15.6
   * - ``u_module0``, flops
     - 9,278
     - 472.8 to 497.1
     - 24.4
     - 271.1 to 289.8
     - 18.7
   * - ``u_module0``, SRAMs (est.)
     - 4
     - 490.7 to 497.3
     - 6.6
     - 287.8 to 292.0
     - 4.1
   * - ``u_module1``, flops
     - 9,278
     - 468.6 to 493.0
     - 24.4
     - 271.8 to 290.5
     - 18.7
   * - ``u_module1``, SRAMs (est.)
     - 4
     - 486.6 to 493.1
     - 6.6
     - 288.6 to 292.7
     - 4.1
   * - ``u_module2``, flops
     - 9,278
     - 477.8 to 502.2
     - 24.4
     - 275.8 to 294.5
     - 18.7
   * - ``u_module2``, SRAMs (est.)
     - 4
     - 495.7 to 502.3
     - 6.6
     - 292.5 to 296.6
     - 4.1
   * - ``u_module3``, flops
     - 9,278
     - 464.0 to 488.4
     - 24.4
     - 267.7 to 286.5
     - 18.7
   * - ``u_module3``, SRAMs (est.)
     - 4
     - 482.0 to 488.5
     - 6.6
     - 284.5 to 288.6
     - 4.1
   * - both levels, flops
     - 43,256
     - 450.3 to 502.2
     - 51.9
     - 265.4 to 294.5
     - 29.1
   * - both levels, all sinks (est.)
     - 43,276
     - 450.3 to 505.9
     - 55.6
     - 265.4 to 296.6
     - 31.2

The block's insertion delay is 505.9 ps at SS and 296.6 ps at FF, both at an
SRAM pin (estimates). Over the flops alone it is 502.2 and 294.5 ps. The
earliest sink at both corners is a top flop (``u_slice1.u_ingress.t0_data[2]``
at SS, ``u_ahb_slave.hrdata[16]`` at FF), and the top's own flops spread twice
as far as a copy's. The copies' trees are one layout, so their internal skew is
the same in all four, and they differ only by the arrival at their pins.

Root gates and partition clock pins
-----------------------------------

The root gate's output is the copy's clock pin, one short wire apart. Its
transition is read at the copy's first clock cell (``clock_root_delay3615``),
at the end of that wire.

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
     - 188.7
     - 222.2
     - 25.2
     - 118.2
     - 134.7
     - 12.7
   * - ``u_module1``
     - 194.5
     - 223.0
     - 15.5
     - 123.7
     - 138.2
     - 7.6
   * - ``u_module2``
     - 196.7
     - 228.7
     - 22.5
     - 124.4
     - 140.2
     - 11.1
   * - ``u_module3``
     - 193.3
     - 219.7
     - 12.6
     - 121.3
     - 134.8
     - 6.1

The transition at each pin is set at the gate's output (24.9, 15.5, 22.3 and
12.6 ps at SS), so it follows the load on each gate's net. ``u_module0`` and
``u_module2`` see about twice the edge of ``u_module3``.

Against the budgets
-------------------

.. list-table:: SS, against the clock budgets of the specification (Clock tree)
   :header-rows: 1

   * - Segment
     - Budget
     - Measured
   * - ``clk_core`` pin to root gate output
     - 220 ps
     - 219.7 to 228.7 ps (three copies 2.2 to 8.7 ps over)
   * - copy's clock pin to its flops and SRAMs, mean
     - the written 236.9 ps, within 20 ps
     - 262.8, 257.8, 261.3 and 256.5 ps (three copies beyond 20 ps)
   * - ``clk_core`` pin to the top's flops and SRAMs
     - 470 ps, balanced to the copies
     - mean 473.7 ps (450.3 to 505.9 ps, est.)
   * - any sink
     - 600 ps at most
     - 505.9 ps (est.), 502.2 ps over the flops
   * - skew across both levels
     - 100 ps at most
     - 55.6 ps (est.), 51.9 ps over the flops

The copies' latency from their pins against the written figure is the open
partition-latency item of ``make flat-timing``, and these figures are the same
as its own. The trunk and root gate take up to 8.7 ps more than their 220 ps,
and the sinks still stay 94 ps inside the 600 ps limit.

Not covered: the TT corner, shift mode (its 10 ns clock runs on the same tree),
and the figures of clock gates inside either level, which are not sinks. The
line-by-line output is in ``runs/excerpts/clock_tree.txt``.
