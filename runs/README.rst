Runs
====

One row a run that decided something. Slack is setup at SS, with ideal clocks
before the clock tree and propagated clocks and extracted parasitics after
routing; hold is at FF. The cell column counts placed cells (synthesized cells
for a synthesis run). A dash means the stage did not
produce the figure. Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-depth
     - 0422d3b
     - d2d_module
     - synthesis, DESKEW_DEPTH 2 to 6
     - \+7 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 33,160 at depth 2 (c7859cd)
     - `synthesis and DESKEW_DEPTH <synth_depth.rst>`_
   * - place-1
     - 1a34e11
     - d2d_module
     - detailed placement
     - \+31
     - 0
     - \-
     - \-
     - \-
     - 35,989
     - `first placement <place_first.rst>`_
   * - place-1
     - 1a34e11
     - d2d_adapter
     - detailed placement
     - \-1045 (mission -822)
     - \-1,484,461
     - \-
     - \-
     - \-
     - 32,232
     - `first placement <place_first.rst>`_
   * - place-2
     - e7ec131
     - d2d_adapter
     - detailed placement
     - mission -398
     - mission -9,856
     - \-
     - \-
     - \-
     - \-
     - `first placement <place_first.rst>`_
   * - place-3
     - 65b3787
     - d2d_module
     - detailed placement
     - \+42.7
     - 0
     - \-
     - \-
     - \-
     - 34,635
     - `first placement <place_first.rst>`_
   * - place-3
     - 65b3787
     - d2d_adapter
     - detailed placement
     - 0.0
     - 0
     - \-
     - \-
     - \-
     - 32,841
     - `first placement <place_first.rst>`_
   * - route-1
     - 467ecb9
     - d2d_module
     - routed, GDS, views
     - \+51
     - 0
     - \+11
     - 0
     - 0
     - 40,615
     - `first whole sign-off runs <signoff_first.rst>`_
   * - route-1
     - 467ecb9
     - d2d_adapter
     - routed, GDS
     - \+24
     - 0
     - \+8
     - 0
     - 0
     - 47,288
     - `first whole sign-off runs <signoff_first.rst>`_
   * - signoff-1
     - 7bec532
     - d2d_module
     - whole sign-off, 26 checks pass
     - \+55.6
     - 0
     - \+10.7
     - 0
     - 0
     - 40,615
     - `first whole sign-off runs <signoff_first.rst>`_
   * - route-2
     - 5ecd7b8
     - d2d_adapter
     - routed, GDS (scan_out gated)
     - \+13.4
     - 0
     - \+7.8
     - 0
     - 0
     - 48,017
     - `first whole sign-off runs <signoff_first.rst>`_
   * - route-3
     - 4a76f91
     - d2d_adapter
     - routed, GDS (x4 root gates, gated scan_out)
     - \+32.6
     - 0
     - \+11.1
     - 0
     - 0
     - 47,844
     - `sign-off of the frozen RTL <signoff_final.rst>`_
   * - signoff-2
     - 14f0b17
     - d2d_module
     - whole sign-off: SIGNOFF PASS
     - \+55.6
     - 0
     - \+10.7
     - 0
     - 0
     - 40,615
     - `sign-off of the frozen RTL <signoff_final.rst>`_
   * - signoff-2
     - d129a0f
     - d2d_adapter
     - whole sign-off: 28 pass, ir fails
     - \+36.4
     - 0
     - \+11.4
     - 0
     - 0
     - 47,844
     - `sign-off of the frozen RTL <signoff_final.rst>`_
   * - flat-1
     - d129a0f
     - both
     - flat timing with SPEF, func and shift
     - \+18.0
     - 0
     - \+9.2
     - \-
     - \-
     - \-
     - `sign-off of the frozen RTL <signoff_final.rst>`_
   * - bench-4
     - 79f8255
     - both
     - bench and mutants (``--only lock,design,bench,mutants``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Class 4: tests and mutants <class4_tests.rst>`_
   * - flat-2
     - ddb8140
     - both
     - flat timing with the latency from the clock pin and the new port-budget check
     - \+18.0
     - 0
     - \+9.2
     - \-
     - \-
     - \-
     - `partition latency <partition_latency.rst>`_, `port budgets <port_budgets_flat.rst>`_
   * - grid-1 to grid-8
     - 1ac2f4b
     - d2d_adapter
     - placement, scratch grid analysis of eight grids
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `static IR drop of the top <top_ir.rst>`_
   * - flat-3
     - 388191d
     - both
     - layout of both levels and flat timing with the second budgets
     - \+26.8
     - 0
     - \+1.4
     - 0
     - 0
     - 46,453 (top)
     - `port budgets <port_budgets_flat.rst>`_
   * - analyses-1
     - ddb8140
     - both
     - views against flat timing, flit-bus hold, clock tree, power
     - \+31.1 (views)
     - \-
     - \+12.7 (views)
     - \-
     - \-
     - \-
     - `views against flat <views_vs_flat.rst>`_, `flit buses <flit_bus_hold.rst>`_, `clock tree <clock_tree.rst>`_, `power <power.rst>`_
   * - closure
     - a6c28e3
     - d2d_module
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build: SIGNOFF PASS
     - \+35.7
     - 0
     - \+12.2
     - 0
     - 0
     - 40,595
     - `sign-off of the closure <signoff_closure.rst>`_
   * - closure
     - a6c28e3
     - d2d_adapter
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build: SIGNOFF PASS
     - \+44.9
     - 0
     - \+13.1
     - 0
     - 0
     - 45,813
     - `sign-off of the closure <signoff_closure.rst>`_
   * - closure
     - a6c28e3
     - both
     - own checks of the closure run: flat timing, targets, scan and reset simulation
     - \+4.8 (flat)
     - 0
     - \+12.8 (flat)
     - \-
     - \-
     - \-
     - `sign-off of the closure <signoff_closure.rst>`_
   * - release
     - a6c28e3
     - d2d_module
     - ``signoff run --release`` after the record: SIGNOFF PASS
     - \+35.7
     - 0
     - \+12.2
     - 0
     - 0
     - 40,595
     - `sign-off of the closure <signoff_closure.rst>`_
   * - release
     - a6c28e3
     - d2d_adapter
     - ``signoff run --release`` after the record: SIGNOFF PASS
     - \+44.9
     - 0
     - \+13.1
     - 0
     - 0
     - 45,813
     - `sign-off of the closure <signoff_closure.rst>`_
   * - eco-trial-1
     - work tree before 4315ba7
     - d2d_module
     - first fix of C8 (a kept TEST_DONE), ECO stage and sign-off without the function group: 22 passed; the bench then refuted the fix
     - \+37.0
     - 0
     - \+12.2
     - 0
     - 0
     - 40,600
     - `functional ECO <eco_retrain.rst>`_
   * - eco-trial-2
     - work tree before 4315ba7
     - d2d_module
     - the C8 rule, 68 patch cells without repair: setup missed at extraction, so the stage gained its repair of the new cells
     - \-48.1 (flow)
     - \-264.8
     - \+12.6 (flow)
     - 0
     - 0
     - 40,618
     - `functional ECO <eco_retrain.rst>`_
   * - eco-trial-3
     - work tree before 4315ba7
     - d2d_adapter
     - ECO top with a DEF start for ``[frozen]``: ERROR "frozen.start is the final layout itself", so the start became the released netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - 45,813
     - `functional ECO <eco_retrain.rst>`_
   * - eco-trial-4
     - work tree before 4315ba7
     - d2d_module
     - the C8 rule with the repair of the new cells, sign-off without the function group: 22 passed
     - \+36.2
     - 0
     - \+12.0
     - 0
     - 0
     - 40,661
     - `functional ECO <eco_retrain.rst>`_
   * - release-1.1
     - f150384
     - d2d_module
     - ``make signoff SIGNOFF_FLAGS=--record``, fresh clone, empty build: 1.0 rebuilt, ECO, SIGNOFF PASS of ``d2d_module_eco``
     - \+36.2
     - 0
     - \+12.0
     - 0
     - 0
     - 40,661
     - `functional ECO <eco_retrain.rst>`_
   * - release-1.1
     - f150384
     - d2d_adapter
     - the same run: SIGNOFF PASS of ``d2d_adapter_eco``, the top's layout as released
     - \+44.9
     - 0
     - \+13.1
     - 0
     - 0
     - 45,813
     - `functional ECO <eco_retrain.rst>`_
   * - release-1.1
     - f150384
     - both
     - own checks of the same run on the ECO layouts: flat timing, targets, scan and reset simulation, the top's DEF against the release
     - \+4.8 (flat)
     - 0
     - \+12.8 (flat)
     - \-
     - \-
     - \-
     - `functional ECO <eco_retrain.rst>`_
   * - spine-partition
     - 92b6a53
     - d2d_module
     - ``make pnr-module`` against the plan's budgets, to its finish stage
     - \+35.8
     - 0
     - \+10.8
     - 0
     - 0
     - 39,934
     - `spine revision <spine_revision.rst>`_
   * - spine-signoff-1
     - 624a862
     - both
     - ``make signoff`` on a cached build: partition FAIL on the bench checks only; top FAIL on the bench checks and ``electrical`` (1,088 TX lane ports without a buffer), slack, drc and lvs pass, IR 1.56% on VDD and 1.45% on VSS
     - \+38.9 (partition)
     - 0
     - \-
     - 0
     - 0
     - \-
     - `spine revision <spine_revision.rst>`_
   * - spine-trial-t10
     - 1330e3d
     - both
     - top stages by hand to the finish stage, flat timing in ``func`` at SS and FF: every port budget held, trunk 214.1 to 219.8 ps
     - \+32.7 (flat)
     - 0
     - \+13.2 (flat)
     - \-
     - 0
     - 40,053 (top)
     - `spine revision <spine_revision.rst>`_
   * - spine-trial-t15
     - 4db5ba8
     - both
     - top stages by hand with a port buffer at every port, flat timing in ``func``: every port budget held, trunk 210.9 to 217.2 ps
     - \+18.9 (flat)
     - 0
     - \+14.0 (flat)
     - \-
     - 0
     - 42,607 (top)
     - `spine revision <spine_revision.rst>`_
   * - spine-trial-t13
     - work tree of 721d2dc with port buffers, not committed
     - both
     - a port buffer at every straight net: ``tx_lane`` budget -10.6 ps, trunk up to 257.6 ps
     - \+22.2 (flat)
     - 0
     - \+14.3 (flat)
     - \-
     - 0
     - 43,035 (top)
     - `spine revision <spine_revision.rst>`_
   * - spine-trial-t16
     - work tree of 2af353f, not committed
     - top
     - lock-up latches beside their chain's last top flop and every port buffer fixed in place: a latch borrows 191.5 ps (read as 0.0 ps), the register bus of ``u_slice3`` at -220.6 ps after the repair on global routes
     - \-94.8 (finish stage)
     - \-1,111.4
     - \+6.4 (finish stage)
     - \-
     - 0
     - 42,486 (top)
     - `spine revision <spine_revision.rst>`_
   * - spine-trial-t17e
     - work tree of 2af353f, not committed
     - both
     - the four fabric ``rx_ready`` port buffers fixed at their pins, on the tree of 4db5ba8: ``flit_out_ready`` of ``u_module3`` 2.4 ps over its budget, ``rx_lane`` hold +6.3 ps
     - \+19.8 (flat)
     - 0
     - \+14.3 (flat)
     - \-
     - 0
     - 42,605 (top)
     - `spine revision <spine_revision.rst>`_
   * - spine-trial-t18a
     - work tree of 2af353f, not committed
     - top
     - no time borrowing at the lock-up latches, repair aiming at 10 ps: the register bus of ``u_slice3`` at -270.5 ps after the repair on global routes
     - \-162.0 (finish stage)
     - \-1,065.4
     - \+12.6 (finish stage)
     - \-
     - 0
     - 44,457 (top)
     - `spine revision <spine_revision.rst>`_
   * - spine-trial-t18b
     - work tree of 2af353f, not committed
     - both
     - no time borrowing at the lock-up latches, repair aiming at 20 ps: ``flit_out_ready`` of ``u_module1`` and ``u_module2`` 1.4 and 2.8 ps over its budget
     - \+38.4 (flat)
     - 0
     - \+14.3 (flat)
     - \-
     - 0
     - 42,983 (top)
     - `spine revision <spine_revision.rst>`_
   * - spine-record
     - 2af353f
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone, empty build that is not a link, exit 0 after 211 min: SIGNOFF PASS for ``d2d_module`` (28 checks) and ``d2d_adapter`` (29 checks), ``make ir-goal`` 1.562% and 1.445%, own checks pass with the two margin goals on the pending list; flat ``func`` setup +18.9 ps, hold +14.0 ps
     - \+38.9 (partition), +29.2 (top)
     - 0
     - \+10.5 (partition), +12.8 (top)
     - \-
     - 0
     - 39,934 and 42,607
     - `spine revision <spine_revision.rst>`_
   * - spine-release-module
     - 2af353f
     - d2d_module
     - ``signoff run signoff/d2d_module.toml --release`` on the build of the record: SIGNOFF PASS (29 checks, the record compared)
     - \+38.9
     - 0
     - \+10.5
     - \-
     - 0
     - 39,934
     - `spine revision <spine_revision.rst>`_
   * - spine-release-adapter
     - 2af353f
     - d2d_adapter
     - ``signoff run signoff/d2d_adapter.toml --release`` on the build of the record: SIGNOFF PASS (30 checks, the record compared)
     - \+29.2
     - 0
     - \+12.8
     - \-
     - 0
     - 42,607
     - `spine revision <spine_revision.rst>`_
   * - spares-regbus-trial
     - a480c38
     - d2d_adapter
     - layout to the final stage in a work copy, then ``make flat-timing``: flat setup +30.3 ps SS, three port budgets missed (runs record)
     - \+29.1
     - 0
     - \+11.8
     - \-
     - 0
     - 48,867
     - `spare cells and the register bus <spare_cells.rst>`_
   * - spares-module-signoff
     - a480c38
     - d2d_module
     - ``signoff run signoff/d2d_module.toml`` in a scratch copy, not recorded: SIGNOFF PASS
     - \+41.3
     - 0
     - \+6.6
     - \-
     - 0
     - 40,453
     - `spare cells and the register bus <spare_cells.rst>`_
   * - spares-no-spares
     - a480c38, scratch edit
     - d2d_adapter
     - top without spares, to the final stage, not committed; register bus read at global route
     - \-12.3
     - \-12.3
     - \+12.9
     - \-
     - 0
     - 50,545
     - `spare cells and the register bus <spare_cells.rst>`_
   * - spares-other-pitch
     - a480c38, scratch edit
     - d2d_adapter
     - top with 8 x 2 spare clusters, to the final stage, not committed; register bus read at global route
     - \-13.0
     - \-19.8
     - \+12.6
     - \-
     - 0
     - 49,830
     - `spare cells and the register bus <spare_cells.rst>`_
   * - repairs-e6
     - 55d1356
     - d2d_adapter
     - routed top with the hold and setup stages on its extraction; ``make flat-timing``: func setup +8.8 ps SS, hold +7.9 ps FF
     - \+27.4
     - 0
     - \+12.6
     - \-
     - 0
     - 49,735
     - `repairs <rtl_repairs.rst>`_
   * - record-0875648
     - 0875648
     - both
     - ``make signoff SIGNOFF_FLAGS=--record``: partition SIGNOFF PASS; top failed placement (nested regions) and parasitics (8 nets named like their gate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 40,841 and 49,735
     - `repairs <rtl_repairs.rst>`_
   * - record-6c62352
     - 6c62352
     - both
     - ``make signoff SIGNOFF_FLAGS=--record``, exit 2: SIGNOFF PASS at both levels; own checks fail the partition's spare share (0.999%)
     - \+36.6 (partition), +19.6 (top)
     - 0
     - \+7.6 (partition), +12.7 (top)
     - \-
     - 0
     - 40,841 and 49,735
     - `repairs <rtl_repairs.rst>`_
   * - spares-e7
     - 6c62352, scratch edit
     - d2d_adapter
     - 35 spares a cluster in the partition, top to the final stage, not committed
     - \-227.2
     - \-
     - \-31.7
     - \-
     - \-
     - \-
     - `repairs <rtl_repairs.rst>`_
   * - spares-e8
     - 6c62352, scratch edit
     - d2d_adapter
     - e7 with each chip reset copy's own inverter and its port-side loads split, not committed
     - \-82.4
     - \-
     - \-22.8
     - \-
     - \-
     - \-
     - `repairs <rtl_repairs.rst>`_
   * - reset-chain-c5
     - f533fc4
     - d2d_adapter
     - 35 spares a cluster and the reset chain by plan, to the final stage (setup and hold stages at one corner each)
     - \+10.6
     - 0
     - \+13.2
     - \-
     - 0
     - 52,177
     - `reset chain <reset_chain.rst>`_
   * - reset-chain-c8
     - f533fc4 with the scan-input buffers of f1114ca
     - d2d_adapter
     - c5 with the copies' scan inputs delayed with their clocks; ``make flat-timing``: setup +10.1 ps, hold -1.5 ps SS, insertion 616.3 ps, skew 112.2 ps
     - \+9.2
     - 0
     - \+1.3
     - \-
     - 0
     - 52,181
     - `reset chain <reset_chain.rst>`_
   * - reset-chain-c9
     - f1114ca without the reset pin's own buffer
     - d2d_adapter
     - c8 with the trunk and root gates held on their sites; ``make flat-timing``: clock-pin transition 39.4 ps at ``u_module0``
     - \+5.9
     - 0
     - \-35.0 (both corners in one session)
     - \-
     - 0
     - 52,676
     - `reset chain <reset_chain.rst>`_
   * - record-e6de957
     - e6de957
     - both
     - ``make signoff SIGNOFF_FLAGS=--record``, exit 0: SIGNOFF PASS at both levels (28 and 29 checks); own checks pass with four pending keys; layouts byte for byte those of 6c62352
     - \+36.6 (partition), +19.6 (top)
     - 0
     - \+7.6 (partition), +12.7 (top)
     - \-
     - 0
     - 40,841 and 49,735
     - `reset chain <reset_chain.rst>`_
   * - release13-module
     - e6de957
     - d2d_module
     - ``signoff run signoff/d2d_module.toml --release`` on the build of the record: SIGNOFF PASS (29 checks, the record compared)
     - \+36.6
     - 0
     - \+7.6
     - \-
     - 0
     - 40,841
     - `reset chain <reset_chain.rst>`_
   * - release13-adapter
     - e6de957
     - d2d_adapter
     - ``signoff run signoff/d2d_adapter.toml --release`` on the build of the record: SIGNOFF PASS (30 checks, the record compared)
     - \+19.6
     - 0
     - \+12.7
     - \-
     - 0
     - 49,735
     - `reset chain <reset_chain.rst>`_
   * - mask-n1
     - 1cfc203
     - d2d_adapter
     - the fixed RTL laid out from synthesis, to the final stage; ``make flat-timing``: setup -16.2 ps SS, ``u_module0``'s port budgets short by up to 27.9 ps; sign-off ``slack`` -0.3 ps; not committed
     - \+1.4
     - 0
     - \+13.8
     - \-
     - 0
     - 49,778
     - `partition mask <partition_mask.rst>`_
   * - mask-n2
     - 1cfc203 with the first mask stage
     - d2d_adapter
     - release 1.3's netlist, the mask ECO after the route stage, then the hold and setup stages; ``make flat-timing``: setup +8.0 ps, ``flit_out_ready`` of ``u_module3`` -0.4 ps; not committed
     - \+26.4
     - 0
     - \+12.5
     - \-
     - 0
     - 49,806
     - `partition mask <partition_mask.rst>`_
   * - mask-n3
     - 1cfc203 with the mask stage last
     - d2d_adapter
     - the mask ECO on the setup stage's database; ``make flat-timing``: setup +7.9 ps, ``flit_out_ready`` of ``u_module3`` -0.5 ps; not committed
     - \+26.6
     - 0
     - \+12.5
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - mask-n4
     - e47e925
     - d2d_adapter
     - n3 with the ``fab<m>_rx_ready`` paths' two cells on SLVT; ``make flat-timing``: setup +10.9 ps, tightest port budget +12.1 ps; sign-off ``equiv``, ``rtl``, ``structure``, ``slack``, ``electrical``, ``clocks``, ``routing``, ``placement`` pass (+20.0 / +12.7 ps)
     - \+29.7
     - 0
     - \+12.6
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - record-1c0a26f
     - 1c0a26f
     - both
     - ``make signoff SIGNOFF_FLAGS=--record``, exit 2: partition SIGNOFF PASS; top failed ``equiv``, ``size`` and ``gatesim`` on the synthesis of ``rtl/``, which a clean build did not make, every other check passed
     - \+36.6 (partition), +20.0 (top)
     - 0
     - \+7.6 (partition), +12.7 (top)
     - \-
     - 0
     - 40,841 and 49,763
     - `partition mask <partition_mask.rst>`_
   * - record-30f4314
     - 30f4314
     - both
     - ``make signoff SIGNOFF_FLAGS=--record``, exit 0: SIGNOFF PASS at both levels (28 and 29 checks); own checks pass with four pending keys; top DEF that of mask-n4
     - \+36.6 (partition), +20.0 (top)
     - 0
     - \+7.6 (partition), +12.7 (top)
     - \-
     - 0
     - 40,841 and 49,763
     - `partition mask <partition_mask.rst>`_
   * - trunk-g1
     - 30f4314 with g1
     - d2d_adapter
     - new nets' layers set to M2 to M5 after the session's start; the new nets still on M6, root gate outputs 0.18 to 0.31 ps later (timing of the top alone); not committed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - trunk-g2
     - 30f4314 with g2
     - d2d_adapter
     - the same layers set before the session; the router rewired an east spine trunk net; not committed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - trunk-g3
     - 30f4314 with g3
     - d2d_adapter
     - new cells six rows under the taps' row; ``link_idle`` of ``u_module1`` beside the west spine repeater's net, trunk 0.28 to 0.38 ps later on the west (timing of the top alone); not committed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - trunk-g4
     - 30f4314 with g4
     - d2d_adapter
     - two tracks held beside the whole trunk; trunk nets moved, ``u_module2`` and ``u_module3`` 0.8 ps later (timing of the top alone); not committed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - trunk-g5
     - 30f4314 with g5
     - d2d_adapter
     - one track held beside the whole trunk; an east trunk net moved, 0.8 ps later (timing of the top alone); not committed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - trunk-g6
     - 30f4314 with g6
     - d2d_adapter
     - g3 and g5; ``make flat-timing``: trunk 211.6 to 220.0 ps, setup +10.6 ps, skew 62.4 ps, insertion 549.9 ps, hold port budget +3.7 ps; not committed
     - \+29.3
     - 0
     - \+12.5
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - trunk-g7
     - 30f4314 with g7
     - d2d_adapter
     - the stage's own nets within one track of the trunk routed again; ``make flat-timing``: trunk to ``u_module0`` 220.1 ps, setup +10.9 ps, skew 62.2 ps; not committed
     - \+29.6
     - 0
     - \+12.6
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - trunk-g8
     - 24ea836
     - d2d_adapter
     - as g7 within two tracks; ``make flat-timing``: trunk 211.6 to 220.0 ps, all four within 220 ps, setup +11.0 ps, port budgets +12.3 / +3.8 ps, insertion 549.7 ps, skew 62.3 ps
     - \+29.6
     - 0
     - \+12.6
     - \-
     - 0
     - 49,763
     - `partition mask <partition_mask.rst>`_
   * - record-a6c9377
     - a6c9377
     - both
     - ``make signoff SIGNOFF_FLAGS=--record``, exit 0 after 113 minutes: SIGNOFF PASS at both levels (28 and 29 checks); own checks pass with three pending keys; ``trunk_latency_ss`` met (211.6 to 220.0 ps); DEFs those of trunk-g8
     - \+36.6 (partition), +19.8 (top)
     - 0
     - \+7.6 (partition), +12.7 (top)
     - \-
     - 0
     - 40,841 and 49,763
     - `partition mask <partition_mask.rst>`_
