Functional ECO: a software retrain in the lane test
===================================================

Release 1.0 left design review row C8 open: a software retrain
(``LINK_CTRL[0]``) taken in LANE_TEST after the partner's TEST_DONE had
arrived discarded that TEST_DONE, while the partner waited in TEST_WAIT, which
has no timer and ignored RETRAIN. Release 1.1 fixes it as a functional ECO on
the routed databases of 1.0. This record gives the run that showed the fault,
the rule that fixed it, the model runs, the reviews, the ECO's changes and the
sign-off of both levels.

The failing run
---------------

The bench run ``retrain_in_lane_test`` sets ``LINK_CTRL[0]`` at one end in the
lane test, on pair 0/1 with a 4-cycle sideband and on pair 2/3 with a
16-cycle one: (a) in LANE_TEST after the partner's TEST_DONE has arrived, (b)
in the TEST_WAIT cycle that acts on it, (c) in LANE_TEST before it, and (d)
at both ends 10 cycles apart, in each order. On the 1.0 RTL (``rtl/`` with
the bench patch of ``eco/`` alone), case a fails at both latencies and b, c
and d pass. Case a at 4 cycles, from the bench's trace::

  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1197 module 1 sent TEST_DONE map 42108
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1201 module 0 received TEST_DONE map 42108
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1277 module 0 takes the retrain
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1281 module 0 sent RETRAIN
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1285 module 1 received RETRAIN
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1445 module 0 sent TEST_DONE map 42108
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1475 module 1 LINK_STATUS DESKEW
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1715 module 1 sent RETRAIN
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1883 module 0 received TEST_DONE map 42108
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 1904 module 0 LINK_STATUS DESKEW
  RETRAIN_TRACE case a, 4-cycle sideband: cycle 2149 module 0 sent RETRAIN
  RETRAIN_RESULT case a, 4-cycle sideband: not both ACTIVE within 2048 cycles of the retrain in cycle 1277 (module 0 TEST_WAIT, module 1 DESKEW)

Module 0 took the retrain in cycle 1277 of LANE_TEST with module 1's
TEST_DONE already recorded, and cleared it. Module 1 ignored the RETRAIN in
TEST_WAIT and moved on to DESKEW at 1455 on module 0's new TEST_DONE, while
module 0 waited in TEST_WAIT. Module 1's deskew timed out (module 0 still sent
PRBS), it retrained alone, and module 0 ignored that RETRAIN in TEST_WAIT and
moved to DESKEW on module 1's next TEST_DONE. The ends took these turns every
434 cycles (446 at 16 cycles, modules 3 and 2) until the bench recovered the
pair by a soft reset. Case b trains on 1.0: the partner has already moved to
DESKEW on this end's TEST_DONE and takes the RETRAIN there, so C8's claim for
that cycle was wrong.

The rule
--------

A first fix kept the partner's TEST_DONE across a retrain taken in LANE_TEST.
It passed case a and failed case d with the LANE_TEST end first at both
latencies: the partner restarted its own lane test 10 cycles later, the kept
TEST_DONE was stale, the first end left for DESKEW inside the partner's count
window, the partner's lanes failed as unrepairable, and the ends fell into the
same turns (design review C9). The rule built instead takes a RETRAIN received
in TEST_WAIT: the lane test restarts, the partner's TEST_DONE is discarded,
``RETRAINS`` counts it, and no RETRAIN goes back. A RETRAIN in LANE_TEST is
still ignored, and a retrain of its own still discards a received TEST_DONE.
The RTL change is one line of ``link_fsm.sv`` (``eco/rtl.patch``).

With it every case passes at both latencies, in 342 to 411 cycles from the
retrain to both ends ACTIVE (exact figures from a probe of the state machines
in scratch runs; the bench's own reads give 362 to 418). Two sweeps were run
outside the bench with scratch probes: a second retrain forced at the partner
at offsets -7 to +60 cycles (each cycle) and +61 to +220 (every third) from
case a's retrain, and case a's retrain moved over cycles 60 to 175 of the lane
test. Every run trained at both latencies.

Model runs
----------

The link message model now has a software retrain at either end in every
cycle of LANE_TEST and TEST_WAIT, a deskew failure at any time, and the
timing that brings the ends back into step (runs record "Protocol model
check: software retrain in the lane test"). The runs check the liveness
property, because with deskew failures the 1.0 rule leaves no state stuck:
the ends take turns. From ``make model`` (two verifiers at a time, 4 min
28 s in all)::

  model link_messages_lane_test_crossed: 1625142 states, 6844077 rules fired in 107s.
  model link_messages_lane_test: 30886 states, 94435 rules fired in 2s.
  model link_messages_wait_ignores_retrain: rejected as expected (liveness property .link recovers. violated)
  model link_messages_test_done_kept: rejected as expected (liveness property .link recovers. violated)
  model: 7 runs passed, 4 bad inputs rejected

With the 1.0 rule, the counterexample is the bench's case a: end 1 takes
``LINK_CTRL[0]`` in LANE_TEST after end 0's TEST_DONE, end 0 ignores the
RETRAIN in TEST_WAIT, and from that state the link can never come up. The
first candidate fails too, on a retrain taken in TEST_WAIT. The model passes
only with timing rules that were reasoned from the RTL's timers and not
checked against them, and "can come up" is not "will come up": that the RTL's
fixed timing always gets out of step rests on the bench and the sweeps.

Reviews
-------

Two reviews worked cases through the rules, each in a scratch harness of two
partitions outside the repository. The review of the first fix found that a
software retrain taken in TEST_WAIT before the partner's TEST_DONE arrives
also hangs 1.0 and the first fix (C11). The review of the rule built ran about
30,000 cases (a retrain at every cycle from reset to ACTIVE, crossing
retrains at both ends, a second retrain at the same end, a transient
unrepairable result, link-resets, a deskew failure, repaired lanes) at
sideband delays of 10 and 22 cycles between the partitions, and found no hang,
no livelock and no mismatched maps. Its worst case was 833 cycles with good
lanes and 997 with the unrepairable result, against the bound of 2,048. It
found one fault of the documents (C10): a retrain taken less than one sideband
latency before the partner sends its TEST_DONE, or while it is on its way,
costs one more round through an unrepairable restart and a deskew failure,
where the interface document said that both ends train once. Sleep and wake,
a frame-lock time-out and a CRC-threshold retrain were reasoned through only.

The ECO
-------

``make eco`` applies the patches of ``eco/`` to a copy of ``rtl/`` and
``tb/`` in ``build/eco/src``, synthesizes the partition from it as for 1.0,
and compares the two synthesized netlists formally. The change moves 38
points, all in the link state machine and its register block: the next state
of ``state[1:0]``, ``timer``, ``send``, ``partner_test_done``,
``partner_deskew_done``, ``partner_locked``, ``status_unrepairable`` and
``u_module_regs.retrain_request``, and the enables of 20 clock gates
(``eco/changed_points.txt``). ``scripts/eco_patch.py`` simulates the routed
partition's netlist and the new one on 65,536 vectors, a quarter of them
taken from the proof's witnesses, finds the same 38 points, and rebuilds
their logic from the new netlist while reusing every routed net of the same
function. ``flow/d2d_module/eco.tcl`` applies the edits to the released
routed database, places the new cells at the centre of what they connect
with every start cell locked, repairs slew, setup and hold with every start
cell held, and routes the touched nets again.

The patch added 68 cells and swept 45 that fed only the old logic. Its logic
came out slow where it stands: one new inverter drove the enables of 11 clock
gates with a 126 ps edge, and setup read -48.1 ps at SS on the routed,
extracted partition before any repair. The stage therefore repairs the patch
with every start cell held: 4 slew buffers, 7 setup buffers and resized new
cells, and 32 hold buffers (29 of them delay cells), after which 261 nets
were routed again. From ``build/eco/pnr/d2d_module/eco.log`` of the 1.1 run::

  STAGE eco_start setup SS 22.8 ps tns 0.0 ps, hold FF 15.0 ps tns 0.0 ps
  ECO 68 cells added, 45 nets removed with the swept cells
  STAGE eco_repaired cells 40661 area 6414.7 um2 hold buffers 3685 (3.78 % of area)
  STAGE eco_repaired setup SS 14.7 ps tns 0.0 ps, hold FF 15.0 ps tns 0.0 ps
  ECO start cells moved or resized 0, new cells at most 30.24 um from their connections' centre
  [INFO DRT-0199]   Number of violations = 0.

These figures are placement and global-route estimates, and the setup of 22.8
ps at the start is the same estimate on the released database; with
extraction the partition's flow reads +28.6 ps. Sign-off's ``frozen`` check,
against the released routed DEF, counts the whole change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Goal
     - Top
     - Goal
   * - cells added
     - 111 (68 patch, 43 repair)
     - at most 136
     - 0
     - 0
   * - cells removed
     - 45
     - at most 90
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - not counted (netlist start)
     - \-
   * - nets rerouted
     - 346
     - at most 356
     - not counted (netlist start)
     - \-

The goals were set from the patch before the layout ran, as twice its 68
cells, 45 swept cells and 178 touched nets. The repair then added 43 cells
and, with its own nets and the neighbours that the router moved, took the
rerouted nets to 346, close to the goal. The partition keeps ports, pins, pin
order, outline, clock tree and placement; the removed cells are listed under
``except``. The top's frozen check starts from the released top's netlist,
because the command refuses a start DEF that equals the final DEF
("frozen.start is the final layout itself", seen in a trial run); it keeps
ports, netlist, logic and clock tree, and ``make eco-top-unchanged`` holds the
rest by comparing the DEFs byte for byte, with the partition, whose DEF
changed, as its bad input.

The top's database is the released one. Its ECO folder holds copies of the
released top's files, and only the GDS merge with the partition's new GDS and
the top's Liberty views, which read the partition's new views, are written
again. No report asked for a change to the top's own layout.

Sign-off and own checks
-----------------------

One ``make signoff SIGNOFF_FLAGS=--record`` of commit f150384 ran in a fresh
clone whose ``build/`` was an empty folder, not a link, at 8 layout threads.
It synthesized both levels and laid out release 1.0 from the committed files,
applied the ECO, wrote the 1.1 views, ran the sign-off command on
``d2d_module_eco`` and then ``d2d_adapter_eco``, and ran the own checks on the
ECO layouts beside them. It took 123 minutes and exited 0
(``runs/excerpts/eco_d2d_module.txt``, ``runs/excerpts/eco_d2d_adapter.txt``,
``runs/excerpts/eco_own_checks.txt``)::

  SIGNOFF PASS d2d_module_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS d2d_adapter_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's run found the bench passing on the patched RTL, with the
combined run ``link_reset,retrain_in_lane_test``, the gate-level runs
passing, 30 of 30 mutants and 20 of 20 in control logic caught, 99.6% of
lines and 98.5% of branches covered, both equivalence checks passing against
the resynthesized netlist and the patched RTL, and the frozen check and goals
as in the table above. The top's run found the same on its side: the bench
and gate-level runs passing, 28 of 30 mutants and 17 of 20 in control logic
with the same five survivors as in 1.0, which the specification argues
equivalent, the level check finding the partition's passing run on the same
GDS and RTL, the frozen check and its goals, and setup +44.9 ps and hold
+13.1 ps as in 1.0. The top's power is 302.16 mW, against 302.1 mW in 1.0.

The own checks passed on the ECO layouts: scan shift through every chain of
both levels, the four-state reset simulation, the target scripts, flat timing
in both modes at SS and FF with every copy's latency and every one of 184
port-budget groups checked, and the comparison of the top's DEF with the
released one.

Release
-------

``signoff run signoff/LEVEL_eco.toml --release`` ran on the same build once
the record was written, the partition's at 6 cores into its own folder and
the top's at 8 (``runs/excerpts/release11_d2d_module.txt``,
``runs/excerpts/release11_d2d_adapter.txt``). Each compared its figures with
``runs/signoff.csv`` and found nothing open::

  SIGNOFF PASS d2d_module_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS d2d_adapter_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's release run gives the static drop of the ECO layouts, 1.84% on VDD
and 1.73% on VSS against the top's 2.0% share, and 98.7% of lines and
97.8% of branches covered on the patched RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (closure run, a6c28e3)
     - 1.1 (f150384)
   * - partition setup / hold, sign-off
     - +35.7 / +12.2 ps
     - +36.2 / +12.0 ps
   * - top setup / hold, sign-off
     - +44.9 / +13.1 ps
     - +44.9 / +13.1 ps
   * - partition power, top power
     - 52.88 mW, 302.1 mW
     - 52.89 mW, 302.16 mW
   * - static IR drop, partition (VDD / VSS)
     - 0.28 / 0.37%
     - 0.28 / 0.37%
   * - static IR drop, top (VDD / VSS)
     - 1.84 / 1.73%
     - 1.84 / 1.73%
   * - flat func setup (SS) / hold (FF)
     - +4.8 / +12.8 ps
     - +4.8 / +12.8 ps
   * - flat shift setup (SS) / hold (FF)
     - +3813.7 / +12.8 ps
     - +3813.6 / +12.8 ps
   * - copies' latency at SS, against the written 233.9 ps
     - 225.5 to 230.9 ps
     - 225.5 to 230.9 ps
   * - copies' latency at FF, against the written 129.9 ps
     - 126.4 to 128.7 ps
     - 126.5 to 128.7 ps
   * - partition port budgets in flat timing
     - every group passes, tightest +12.0 ps
     - all 184 groups pass, tightest +12.0 ps
   * - partition cells, placed / synthesized
     - 40,595 / 33,145
     - 40,661 / 33,302 (the patched RTL)
   * - partition hold buffers, share of cell area
     - 3.76%
     - 3.78%

The partition's written clock latency (233.9, 166.9 and 129.9 ps at SS, TT
and FF) and its LEF are unchanged, so the top's tree, balanced against them,
needed nothing.

What failed or was not checked
------------------------------

* No bench run of the repository takes a retrain in the windows of design
  review C10 and C11 (the partner's TEST_DONE leaving less than one sideband
  latency after the retrain, or on its way). They ran in the scratch sweeps
  and the review harnesses only, which trained in all cases, at most 833
  cycles with good lanes.
* The model passes only with timing rules that were reasoned from the RTL's
  timers and not checked against them, and its liveness property says that
  the link can come up, not that it will.
* Sleep and wake, a frame-lock time-out and a CRC-threshold retrain crossing a
  retrain in the lane test were reasoned through in the review of the rule
  built, not simulated there; the review of the first fix simulated them
  with that fix.
* The top's frozen check starts from the released netlist, so the top's
  placement, pins, pin order and outline are held by the byte comparison of
  the DEF, not by the command.
* The patch script matches routed nets by simulation, which is no proof; the
  sign-off equivalence checks of the partition (``equiv`` against the
  resynthesized netlist and ``rtl`` against the patched RTL) passed.
* The rerouted nets (346) came within 10 of their goal (356), which was set
  before the repair of the new cells was added to the stage.
* The ECO stage saves the routed (``5_route``) and filled (``6_final``)
  databases. The edit, the placement of the new cells and their repair run
  in the same session of about 15 s and are not saved as databases of their
  own, so a change there reruns the whole stage.
* ``make analyses`` (views against flat timing, flit-bus hold, clock tree,
  power) was not run on the 1.1 layouts; its records are those of 1.0, whose
  clock tree and top layout the ECO keeps.
