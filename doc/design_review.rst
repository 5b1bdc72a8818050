Fleabane-D2D design review
==========================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. R1 to R7 are the faults found by the first review,
and S1 to S6 the cases of a second one. Every one of these rows held against
the plan as it then stood. C1 to C7 are faults that the testbench and the
first placements found in the design as built, each answered by a change to
the design or by a bound that the specification now states. C8 was found by
reading the RTL after release 1.0 and is fixed in release 1.1, and C9 is a
first fix for it that the testbench refuted. C12 was found after release 1.3
by tracing a short soft reset through the RTL cycle by cycle. M1 to M7 are
counterexamples that the protocol models found in the planned rules,
numbered as the findings of the run record "Protocol model check". L1 to L4
are faults that the whole sign-off runs and flat timing found in the routed
layouts, and each changed the plan. V1 to V8 are the faults that the review
of the spine revision of release 1.2 found, working its cases on the trial
layouts of the revision. The specification carries every fix. A row is
closed when its covering runs pass.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 16 16

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - high
     - With data flits back to back, a NAK decoded in cycle D wants the slot
       at D+5, but that slot already holds a fabric flit accepted at D-1. Its
       retry buffer writes meet the replay reads on the single-port SRAMs, so
       an accepted flit is lost or goes out corrupted under a good CRC.
     - Slot content is fixed at the offer. A NAK takes the first slot decided
       after its CRC0 check, with N0 5 cycles ahead of that slot, so the
       wait from CRC0 check to N0 is 5 to 12 cycles. Each slot owns the SRAM
       port for its own 8 cycles, and a beat is written while it is on
       ``flit_in`` (M1).
     - ``nak_phase``, ``model/tx_pipeline.m``
     - closed: ``nak_phase`` passes in the whole run, ``tx_pipeline`` passes
   * - R2
     - high
     - After a wake with a full holding queue and the fabric still sending,
       every flit needs 8 writes and 8 reads on the queue's one port. The
       lanes carry one flit every 16 cycles and the queue never empties.
     - While the module is active, ``fab<m>_tx_ready`` is high only for a
       bypass slot with the queue empty. After a wake or retrain the queue
       drains read-only, one flit a slot.
     - ``wake_drain``, ``workload``
     - closed: both runs pass in the whole run
   * - R3
     - high
     - With ready and data registered on both sides of the boundary, the
       stall loop is four registers long. Beats 1 to 3 have left the staging
       FIFO, acked, before the stall reaches it, and one egress register cannot
       hold them.
     - The FIFO output register drives ``fab<m>_rx_*`` through the top as
       buffered wires, and ``fab<m>_rx_ready`` enables it directly. A beat
       leaves the FIFO only when taken. The partition's budget on these
       ports is 650 ps (600 ps in the plan, raised by L3).
     - ``rx_stall``
     - closed: ``rx_stall`` passes in the whole run
   * - R4
     - high
     - Module 0 is reset alone while its partner holds unacknowledged flits
       and expects sequence 38. Each side drops the other's flits and naks a
       number the other never sent. Replay timers fire forever and both
       fabric ports stop.
     - Training after a chip or module reset starts with LINK_RESET. The
       partner drops its window and RX state, restarts at 0 and counts the
       lost flits. Retrain and wake keep the window.
     - ``soft_reset``, ``chip_reset``, ``model/link_messages.m``
     - closed: both runs pass in the whole run, the model runs pass
   * - R5
     - medium
     - A write in the first cycle after ``core_rst_n`` rises is accepted
       with OKAY and lost, because the slave's registered reset still holds.
       An access to a module in soft reset cannot get a legal ERROR with
       ``ahb_hreadyout`` held high.
     - The address phase is captured on a reset taken straight from
       ``core_rst_n``, and the data phase waits until the addressed logic
       has left reset. A module in soft reset answers with the two-cycle
       ERROR.
     - ``chip_reset``, ``soft_reset``, ``ahb``
     - closed: the three runs pass in the whole run
   * - R6
     - medium
     - A soft reset three beats into a ``fab<m>_rx`` flit sends five junk
       beats as part of a good flit. On TX the ingress leaves reset in the
       middle of a flit and takes beat 5 as a new beat 0.
     - The soft reset applies only at a flit boundary on both fabric ports,
       and the ingress beat counter counts out a started flit even in reset.
     - ``soft_reset``
     - closed: ``soft_reset`` passes in the whole run
   * - R7
     - medium
     - About 390 um of trunk to the outer taps plus the root gate comes to
       an estimated 200 to 235 ps at SS, against the 180 ps planned.
     - The trunk budget is 220 ps and the top's sinks are balanced to
       470 ps, 130 ps inside the 600 ps limit.
     - clock latency check of both levels on the first clock tree, flat
     - closed: in the closure run's flat timing every sink lies within
       600 ps (545.2 ps at SS) and the skew is 73.1 ps at SS, and every copy
       holds its written latency (row L2). The trunk and root gate take 217.7
       to 229.4 ps at SS, up to 9.4 ps over their budget, and the top's flops
       run ahead of the copies (runs record "Clock tree of both levels")
   * - S1
     - high
     - A flit waits in the staging FIFO while the fabric holds
       ``fab<m>_rx_ready`` low past the idle threshold. Both ends agree to
       sleep and the gate closes. When ready rises, the stopped output
       register hands beat 0 to the fabric in every cycle.
     - A module is idle only with its RX pipeline, staging FIFO and output
       register empty. The partition parks only while idle, and the gate
       closes only once it has parked.
     - ``sleep_wake`` (a held ``fab1_rx`` keeps the pair awake, and module 0
       with a flit held on ``fab0_rx`` answers SLEEP_NAK and never parks),
       and every run checks that no module parks with
       ``fab<m>_rx_valid`` high
     - closed: ``sleep_wake`` passes in the whole run
   * - S2
     - high
     - A flit accepted during the sleep handshake takes the bypass, and the
       partner has already parked, so the flit is lost. No wake cause sees
       the unacknowledged flit, and the stopped clock also stops the replay
       timer, so the link hangs.
     - From the sleep request until a refusal or a wake, new fabric flits go
       into the holding queue, which is a wake cause. No request or ACK is
       sent while a flit is unacknowledged or in the TX pipeline.
     - ``sleep_wake``, ``model/link_messages.m``
     - closed: ``sleep_wake`` passes in the whole run, the model runs pass
   * - S3
     - high
     - A link-reset from the partner clears the staging FIFO while the
       fabric has taken beats 0 to 2 of a flit. The fabric completes the flit
       with the next flit's beats, and every later flit is shifted.
     - On link-reset, complete flits that passed both CRCs stay in the FIFO
       and are delivered. Only partly received flits and the sequence state
       are dropped. A flit being accepted on ``fab<m>_tx`` finishes first.
     - ``link_reset``
     - closed: ``link_reset`` passes in the whole run
   * - S4
     - medium
     - After a retrain that lost acks, the receiver naks every replayed flit
       that it already holds. The sender replays the following flits too,
       every flit crosses the link twice and the throughput halves for as
       long as traffic lasts.
     - A good flit up to 32 behind the expected sequence number is a
       duplicate. It is dropped and the ack repeated, without a NAK. NAKs are
       sent only for a CRC failure, a gap ahead or a full FIFO.
     - ``link_reset``, ``model/link_messages.m``
     - closed: ``link_reset`` passes in the whole run, the model runs pass
   * - S5
     - medium
     - The top's IR run knows only its own four 256x256 SRAMs. It leaves out
       80 mW of retry SRAM and the power of the four partitions, whose
       current the top's grid carries, so both levels can pass with a real
       drop over 3%.
     - The top's IR run loads every partition instance with the partition's
       own workload power, its 20 mW of SRAM included, at its M6 supply
       pins.
     - sign-off IR drop of the top
     - closed: the closure run's top sign-off loads each partition with its
       own 52.88 mW and passes at 1.84% on VDD and 1.73% on VSS (row L1)
   * - S6
     - high
     - Software sets and clears a sleeping module's soft reset bit. The gate
       stays closed, so the synchronous reset never reaches the partition,
       which keeps its old sequence numbers while the partner restarts at 0.
       No flit is accepted again.
     - A chip or soft reset forces the root gate open and holds the
       partition reset for at least 64 partition clocks (8 in the plan,
       raised by M3). The module's power manager returns to awake, and a
       LINK_RESET reaching a sleeping partner wakes it.
     - ``sleep_wake`` (soft reset of sleeping module 0, which sends its
       LINK_RESET and links up), ``soft_reset`` (soft reset of module 1 while
       both sleep)
     - closed: both runs pass in the whole run

   * - C1
     - high
     - A retrain ends with unacknowledged flits in the window, and the first
       slot decision falls in the cycle the link enters ACTIVE, or a flit was
       accepted from an offer made just before the link left ACTIVE. The
       first slot carries a new flit (sequence 73) ahead of the replay of the
       oldest unacknowledged one (71), which the partner can only drop as a
       gap ahead. Found by the testbench run ``skew``.
     - The replay request is set in every cycle in which the link is not
       ACTIVE and the window is not empty, and held until a replay slot takes
       it, so the first slot after a retrain or a wake replays the oldest
       unacknowledged flit.
     - ``skew``, ``lane_errors``, ``wake_drain``
     - closed: the three runs pass in the whole run
   * - C2
     - high
     - A wake cause arrives right after the sleep agreement. The partner
       has parked, but this end is still ACTIVE and ignores ``pm_wake``
       outside PARK. The ends disagree, and the link recovers only through a
       retrain on CRC errors.
     - The power manager holds a wake cause that comes before its own
       partition has parked until it sees ``link_parked``, and keeps
       ``pm_sleep`` high so that the partition can still park. The
       partition takes ``pm_wake`` in PARK only. The first fix took
       ``pm_wake`` in ACTIVE into DESKEW. It was removed so that a wake has
       the single path from PARK that the message model checks (finding 6),
       where waking before the park would send the parked partner into
       DESKEW against lanes that are still active. A partition-bound
       message still wakes at once (M7).
     - ``sleep_wake`` (a fabric flit at the answering module 0, 2 and 4
       cycles after its SLEEP_ACK, every flit delivered), ``link_messages``
       and ``link_messages_sleep_reset``. The model's own case for finding 6,
       a flit held in the staging FIFO during the hold, cannot occur, because
       such a module is not idle and never agrees to sleep. ``sleep_wake``
       checks that refusal instead.
     - closed: ``sleep_wake`` passes in the whole run, the model runs pass
   * - C3
     - high
     - The partition offers every slot while it is ACTIVE. A ``link_idle``
       that falls for an offered slot drops in every slot, so no idle run
       reaches the threshold and the module never sleeps.
     - An offered slot that carries a NOP never lowers ``link_idle``. A
       data flit lowers it from T2 on, and the top covers the flit from
       acceptance to T1 in its own idle term.
     - ``sleep_wake``, ``wake_drain``
     - closed: both runs pass in the whole run
   * - C4
     - medium
     - The flow constraints timed the scan ports at 1 GHz. The path from
       ``u_module3`` across the die to ``scan_out`` was the top's worst end
       (-1132 ps), and repair, which works from the worst end, left the
       mission paths failing.
     - The scan ports move only in shift, so the flow constraints give
       paths from and to them ten cycles, with that reason written beside
       them. Sign-off's shift mode times the same paths at 10 ns.
     - top placement place-3 (runs record "First placement of both
       levels"), sign-off timing in shift mode
     - closed: shift timing passes in both sign-offs of the closure run
       (setup at SS +3,831.0 ps in the top and +2,694.9 ps in the
       partition), and flat timing in shift gives +3,813.7 ps
   * - C5
     - high
     - Synthesis ties the test enable of the clock gates it infers low (817
       in the partition, 405 in the top), so the registers behind them do
       not shift in scan mode.
     - The layout flow connects every inferred gate's test enable to
       ``scan_en`` when it swaps in the scan flops. The root gates keep
       ``test_mode | scan_en``.
     - scan shift simulation through every chain
     - closed: in the closure run every chain of both levels shifts with 0
       mismatches, over 2,321 edges in the partition and 10,821 in the top
   * - C6
     - high
     - ``SOFT_RESET[m]`` is cleared in the cycle before both fabric ports
       reach a flit boundary. The slice still applies the reset from its copy
       of the bit, one cycle late. The egress block lifts a cycle early, one
       beat leaves the staging FIFO as the partition goes into reset, and
       ``fab<m>_rx`` loses its flit framing for good. An AHB access to module
       m, decided on the cleared bit, starts while the partition goes into
       reset, gets no acknowledge, and every later AHB access hangs. Found by
       the testbench run ``soft_reset`` (short pulses under traffic).
     - The egress block is also requested by the module reset, so it holds
       from the flit boundary until the partition has left reset. The AHB
       slave starts no access to module m while bit m was set in any of the
       last 3 cycles (commit 8ce2d68, top only). The specification gives the
       rule (Resets, Module soft reset).
     - ``soft_reset`` (6-cycle pulses of module 0 at 8 phases in full
       traffic and 8 with spaced flits, an access pipelined behind the
       clearing write, ``fab0_tx`` holding a flit)
     - closed: ``soft_reset`` passes in the closure run, in the bench and in
       the gate-level simulation of the synthesized and final netlists, at
       both levels
   * - C7
     - medium
     - The lane test counts mismatches from cycle 34 of LANE_TEST. When the
       partner enters LANE_TEST a full sideband latency later and the PHY
       adds lane latency on top, the count window can open before the
       checkers have settled on the partner's PRBS, and good lanes see
       mismatches. At a 16-cycle sideband, a lane latency of 6 cycles gives
       mismatches and 8 fails every lane once.
     - No change to the design. The lane test allows at most 21 cycles of
       sideband plus lane latency in one direction, so with the 16-cycle
       sideband the PHY's lane latency must be at most 5 cycles. The
       specification (Link training) and the integration notes state the
       bound.
     - ``link_reset`` (pair 2/3 with a 16-cycle sideband, no PRBS mismatch),
       and runs outside sign-off with ``+late_sideband`` and ``+late_lane``
       (runs record "Class 4: tests and mutants")
     - open: the bound is a requirement on the PHY, which the chip team must
       confirm, and the lane-latency runs are not part of sign-off

   * - M1
     - high
     - A NAK is checked in the offer cycle of a data slot, so the next slot
       replays. The planned write from the T2 register puts beat b of the
       data slot in X+5+b, and its beat 7 (X+12) meets the replay read of
       beat 0 (X+12) on the single-port retry SRAM.
     - The SRAM takes beat b in X+4+b, while the beat is on ``flit_in``,
       and captures it on the edge that loads T2. Every slot then uses the
       port in X+4 to X+11 only. ``flit_in_data`` reaches the SRAM pins
       within the 500 ps input budget.
     - ``tx_pipeline`` (and ``tx_pipeline_t2_write`` rejected),
       ``nak_phase``
     - closed: ``tx_pipeline`` passes, ``tx_pipeline_t2_write`` is rejected,
       ``nak_phase`` passes in the whole run
   * - M3
     - high
     - A module is reset while a message of its partner (a SLEEP_NAK, a
       TEST_DONE of the last training, the answer to an earlier link-reset)
       is on its way. The message arrives after the reset and is taken as
       current, for example a SLEEP_NAK at a power manager that the reset
       returned to awake.
     - The partner answers every LINK_RESET request with a reply (payload
       bit 8 set, bits [7:0] 0), and the reset end discards every other
       partner message until the answer. The partition reset is held at
       least 64 gated edges, longer than a sideband round trip, so an answer
       to an earlier request arrives during the reset.
     - ``link_messages_reset``, ``link_messages_sleep_reset`` (and
       ``link_messages_short_reset`` rejected). A second reset of the same
       end is in no model run. ``soft_reset``: set and cleared twice within
       40 cycles (one request, one training), and reset again before the
       reply (two requests, two replies, one training). ``chip_reset``: a
       stale TEST_DONE ahead of the partner's reply, which must not change
       module 2's TX map or unrepairable flag
     - closed: the model runs pass and the short hold is rejected, both
       testbench runs pass in the whole run
   * - M4
     - high
     - Both ends of a link are reset close together. One LINK_RESET reaches
       the partner while it is in reset and is lost, and its sender waits
       for an answer forever, or the two ends leave the lane test at
       different times and deadlock.
     - A request without an answer is sent again 64 cycles after the last
       one, and its sender restarts its lane test with it.
     - No model run, because each allows one reset. ``soft_reset``: resets
       of modules 0 and 1 3 and 24 cycles apart in both orders and in the
       same cycle (each end trains once, ``LOST_FLITS`` 0). ``chip_reset``:
       the bench partner reset in mid-traffic and as module 2 sends
       RETRAIN
     - closed: both testbench runs pass in the whole run
   * - M5
     - medium
     - The end that answers SLEEP_ACK parks at once, and the requester,
       still ACTIVE, takes the zero lanes as CRC errors. With a low
       threshold it retrains, and its RETRAIN reaches a partner that a
       fabric flit has already woken into DESKEW, where RETRAIN is not
       expected.
     - From its own SLEEP_REQ or SLEEP_ACK until it is awake again, the
       power manager holds ``pm_awake`` low, and the partition counts no CRC
       error, sends no NAK and takes no software retrain meanwhile.
     - ``link_messages``, ``link_messages_sleep_reset``, ``sleep_wake``
       (threshold 1 across sleep entry and wake, ``CRC_ERRORS``,
       ``NAKS_SENT`` and ``RETRAINS`` unchanged at both ends)
     - closed: the model runs pass, ``sleep_wake`` passes in the whole run
   * - M7
     - medium
     - The partner's LINK_RESET wakes a sleeping module, which sends
       WAKE_REQ to a partner whose power manager the reset has just returned
       to awake, where WAKE_REQ is not expected.
     - A wake caused by a partition-bound message sends no WAKE_REQ, because
       the sender is awake or already waking.
     - ``link_messages_sleep_reset``, ``soft_reset`` (module 1 reset while
       both sleep, no WAKE_REQ from either end, both awake with the link
       up)
     - closed: the model run passes, ``soft_reset`` passes in the whole run
   * - C8
     - medium
     - A software retrain taken in LANE_TEST after the partner's TEST_DONE
       has arrived discards that TEST_DONE, while the partner waits in
       TEST_WAIT, which has no timer and ignored RETRAIN. This end then waits
       in TEST_WAIT after its own new TEST_DONE, the partner moves on to
       DESKEW, times out, retrains alone and waits in TEST_WAIT in turn, and
       the two ends take turns every 434 cycles (446 at a 16-cycle sideband)
       until a LINK_RESET. A retrain in the TEST_WAIT cycle that acts on the
       partner's TEST_DONE trains, because the partner has already moved on
       to DESKEW and takes the RETRAIN there.
     - Release 1.1: a RETRAIN received in TEST_WAIT is taken, so the partner
       runs its lane test again and sends a new TEST_DONE. A RETRAIN in
       LANE_TEST is still ignored. Built as a functional ECO on the routed
       partition of 1.0 (``eco/rtl.patch``, runs record "Functional ECO:
       a software retrain in the lane test").
     - ``link_reset,retrain_in_lane_test`` (cases a to d at 4- and 16-cycle
       sideband), the model runs ``link_messages_lane_test`` and
       ``link_messages_lane_test_crossed`` (the rule passes the liveness
       check) and ``link_messages_wait_ignores_retrain`` (the 1.0 rule must
       fail it), the sign-off of ``d2d_module_eco`` and ``d2d_adapter_eco``
     - closed in release 1.1: case a fails on the 1.0 RTL and every case
       passes on the patched RTL, and the model runs give the counterexample
       and the pass
   * - C9
     - medium
     - The first fix proposed for C8 kept a partner's TEST_DONE across a
       software retrain taken in LANE_TEST. With retrains at both ends 10
       cycles apart, the LANE_TEST end first, the partner restarts its own
       lane test, so the kept TEST_DONE is stale: the first end leaves for
       DESKEW inside the partner's count window, the partner's lanes fail as
       unrepairable, and the ends fall into the turns of C8.
     - Not built. The rule of C8 (RETRAIN taken in TEST_WAIT) replaced it,
       and a retrain of its own still discards the partner's TEST_DONE.
     - ``link_reset,retrain_in_lane_test`` case d in both orders, and the
       model's bad input ``link_messages_test_done_kept``, whose
       counterexample takes a retrain in TEST_WAIT
     - closed: case d passes at both sideband latencies with the C8 rule.
       With 11 wait states for a module access (interface document, AHB-Lite
       slave), the two writes of case d are one message apart at the 4-cycle
       sideband and meet in one cycle there, so the crossing of this row is
       taken at the 16-cycle sideband only
   * - C11
     - medium
     - Review of the first fix (C9), which also holds for 1.0. The end that
       finishes its lane test first takes a software retrain in TEST_WAIT
       before the partner's TEST_DONE reaches it. The partner, already in
       DESKEW, takes the RETRAIN and tests again, while its first TEST_DONE,
       still on its way, reaches the restarted end and is kept. That end
       reaches DESKEW inside the partner's count window, the partner's lanes
       fail as unrepairable and it restarts without a message, and from then
       on one end waits in TEST_WAIT, which ignored RETRAIN, while the other
       times out in DESKEW: a loop of 868 cycles (10-cycle sideband between
       the partitions) that never reaches ACTIVE.
     - The C8 fix: a RETRAIN taken in TEST_WAIT breaks the loop at its first
       deskew failure, so the extra round ends as in C10.
     - The first review's sweep of 1.0 and of the first fix, and the second
       review's sweeps of the C8 fix (retrains at every cycle at both ends,
       crossing retrains, a partner's CRC-threshold retrain, link-resets),
       both in scratch harnesses outside the repository. ``retrain_windows``
       takes the retrain in TEST_WAIT at the first, middle and last cycle of
       the window before the partner's TEST_DONE leaves and of the window
       while it is on its way, at 4- and 16-cycle sideband.
     - closed in release 1.1 by the runs outside the bench. ``retrain_windows``
       passes on the RTL of commit 92b6a53: every case trains with the extra
       round in 796 to 852 cycles
   * - C10
     - low
     - Review of the C8 fix. A software retrain taken in LANE_TEST less than
       one sideband latency before the partner sends its TEST_DONE, or while
       that TEST_DONE is on its way: the RETRAIN reaches the partner in
       TEST_WAIT and it runs its lane test again, while this end takes the
       TEST_DONE as current and reaches DESKEW inside the partner's count
       window. At a 16-cycle sideband, takes 544 to 590 with the partner's
       TEST_DONE sent at 568: the partner's lane test fails as unrepairable
       twice, this end's deskew fails, and both ends are ACTIVE 833 cycles
       after the take, against 342 to 411 outside the window. The interface
       document said that both ends train once.
     - No RTL change: training stays within the 2,048-cycle bound, and a
       change that tells an old TEST_DONE from a new one is the kind of fix
       that C9 refuted. The specification (Link training, Retrain) and the
       interface document now describe the extra round.
     - The review's sweep of a retrain at every cycle of the lane test and of
       crossing retrains at both ends (a scratch harness of two partitions,
       outside the repository), the position sweep of case a in the runs
       record, and ``retrain_windows``, which takes the retrain in LANE_TEST
       at the first, middle and last cycle of the window before the
       partner's TEST_DONE leaves and of the window while it is on its way,
       at 4- and 16-cycle sideband.
     - closed: ``retrain_windows`` passes on the RTL of commit 92b6a53, and
       every case trains with the extra round in 780 to 852 cycles
   * - C12
     - high
     - A soft reset applied from the slice's copy of ``SOFT_RESET`` after
       the register file's bit cleared (both fabric ports at a flit boundary
       in W+1) lasts one module reset cycle, while the partition's outputs
       show its state from before the reset until W+4. The power manager's
       status and the holding queue's offer register took them from W+3, the
       queue went back to stream mode, and a flit taken on ``fab<m>_tx`` with
       a bypass ready pulse in W+5 or W+6 was lost.
     - Each slice takes the partition's ``link_up``, ``link_idle``,
       ``link_parked``, ``flit_in_offer`` and ``sb_tx_valid`` as low while
       the module reset or the partition reset is high (specification,
       Module soft reset). The top's layout takes the change as a scripted
       ECO on the routed database of release 1.3.
     - ``short_reset_flits`` (in run ``soft_reset``): 32 cases over the eight
       slot phases, the last ``fab1_rx`` beat in W and W-1, with
       ``fab1_tx`` streaming and with one flit from W+5; 6 fail on the RTL
       of 535ab67
     - closed: ``short_reset_flits`` passes in the bench and the gate-level
       simulation of the recorded run of 30f4314 (SIGNOFF PASS at both
       levels)
   * - L1
     - high
     - The top's power grid. With each partition's own 52.68 mW applied at
       its M6 supply pins, the top draws 301.9 mW, and its static drop is
       10.9% on VDD at ``u_module0`` and 8.6% on VSS at ``u_module3`` against
       the top's 2.0% share. The current of a partition enters its M6 pins
       on its centre line, 3.3 um from the nearest M7 strap of its rail, and
       M8 and M9 straps stood 50 um apart.
     - The grid is built outward from each partition's centre line
       (``flow/d2d_adapter/pdn.tcl``, runs record "Static IR drop of the
       top"): a 0.544 um VDD and VSS pair on M7 0.308 um either side of the
       line on an 11.232 um pitch, 21 V6 cuts a crossing, M8 2.0 um straps
       every 6.0 um per rail, and M9 1.6 um straps every 5.556 um per rail
       under the bumps, each pad feeding three M9 straps at five points
       (``scripts/bump_sources.py``). The specification derives it (Top grid
       derivation).
     - ``ir`` check of the top's whole sign-off run, and ``make targets``
       (the sources against the routed M9 straps)
     - closed: the closure run's ``ir`` gives 1.84% on VDD and 1.73% on VSS
       (runs record "Static IR drop of the top")
   * - L2
     - high
     - The clock budget at the partition pin. The written latency (236.9 ps
       at SS) was taken in the partition's own run from a pin driven by the
       SDC's ``BUFx2``, and flat timing took each copy's late arrival from
       its root gate's output. At SS the copies' latencies were 256.5 to
       262.8 ps, so three copies lay 0.9 to 5.9 ps beyond the 20 ps allowed.
     - Both are taken between the same points, the partition's clock pin
       and its flop and SRAM clock pins, with the mean of early and late
       arrivals. The partition writes its latency for each corner at a stated
       transition at the clock pin (30 ps SS, 20 ps TT, 15 ps FF), and flat
       timing holds each copy's pin edge to it (runs record "Partition clock
       latency in the four copies", and specification, Clock budget at the
       partition pin).
     - ``make flat-timing``, the partition latency and clock pin transition
       checks at SS and FF
     - closed: in the closure run every copy is within, 225.5 to 230.9 ps
       against 233.9 ps at SS and 126.4 to 128.7 ps against 129.9 ps at FF,
       with every pin edge within the stated one
   * - L3
     - medium
     - The partition's port budgets. The plan gave the spine 80 ps for the
       lanes, 100 ps for the fabric wires and 500 ps for the register bus and
       ``park``. Flat timing of the routed top showed about 225 ps across the
       spine for the lanes, up to 560 ps for the register bus to
       ``u_module3``, about 110 ps on the fabric wires and about 540 ps for
       ``park``, so the partition's own timing did not cover what the top
       spent (runs record "Partition port budgets in flat timing").
     - The budgets are set from the spine as built: lanes 680 ps, the
       register bus 650 ps each way, ``flit_out_*`` 650 ps each way,
       ``park`` 600 ps, and in shift ``scan_in`` 7000 ps and ``scan_out``
       6000 ps at the lock-up latches (specification, Boundary budgets, and
       ``constraints/d2d_module_interfaces.sdc``).
     - the port budget check of ``make flat-timing``, and the partition's
       sign-off run
     - closed in release 1.1: in the closure run every group of every copy
       holds its budget in both modes (tightest ``flit_out_ready`` of
       ``u_module3``, +12.0 ps at SS). Release 1.2 restores the plan's
       budgets with a revised spine (rows V1 to V8)
   * - L4
     - high
     - Sign-off's ``electrical`` check wants a buffer at every port that
       switches. The revised spine drives the TX lanes (and, in the later
       trial layout, the RX flit stream, ``park`` and the fabric handshake
       ports) straight from the partition or the handshake gate to the pin,
       and the top's run of commit 624a862 failed with 1,088 TX lane ports
       meeting logic with no buffer.
     - Each such pin gets a port buffer next to it: the PHY pins' in the
       band of rows along the south edge, the fabric pins' in four rows of
       the north margin kept for them. The first trial of this moved the
       trunk into the north rows, since the trunk's row was taken from the
       highest row, and the trunk took up to 257.6 ps; the trunk's row now
       comes from the spine alone (runs record "Spine revision").
     - the top's sign-off ``electrical`` check
     - closed: in the recorded run of release 1.2 (commit 2af353f) the top's
       ``electrical`` check passes, 13 of 13 items
   * - V1
     - high
     - The bump table of the integration notes still gave the columns of
       release 1.1 (VDD at 36.08 + 50k um, VSS at 11.08 + 50k um). Checked
       against the M9 straps of the revised top, every listed VDD bump centre
       lies on a VSS strap and every VSS centre on a VDD strap, so a chip
       built from the notes would short the rails.
     - The table gives the columns that ``scripts/bump_sources.py`` writes:
       VDD at 27.56 + 50k um (18 columns, 3 rows), VSS at 52.56 + 50k um
       (17 columns, 4 rows).
     - ``make targets`` (the sign-off sources against the routed M9 straps);
       the notes' table is read against the script
     - closed: in the recorded run of release 1.2 ``make targets`` finds the
       1,830 feed points of the sign-off configuration on their rails' M9
       straps, and the notes' table gives the same columns
   * - V2
     - high
     - ``flit_out_*`` missed its 600 ps budget in flat timing in all four
       copies (-22.1 to -33.7 ps), and ``park`` of ``u_module1`` its 500 ps
       by 0.6 ps. ``fab1_rx_data[174]`` leaves the partition over the queue
       SRAM, and its eight repair buffers stood beside it (211.6 ps from the
       partition's driver to the fabric pin). ``fab3_rx_ready`` ran 76 um
       unbuffered and then through two buffers and the ready gate, and
       ``park`` through four buffers.
     - ``fab<m>_rx_data`` and ``phy<m>_park`` are straight nets like the TX
       lanes, driven by the partition's port cell with no cell of the top.
       The two handshake gates (``fab<m>_rx_valid``, ``flit_out_ready``) are
       ``AND2x6`` cells (an ``AND2`` ahead of them joins the partition's and the chip reset's blocks) that drive their wires alone, held from repair
       (specification, Spine).
     - the port budget check of ``make flat-timing``
     - closed: in the recorded run of release 1.2 every group of every copy
       holds its budget (``flit_out_ready`` of ``u_module1`` +1.6 ps at SS,
       ``park`` +41.3 ps); the margin goal of 20 ps is on the pending list
   * - V3
     - medium
     - The project's own port budget check stopped on the revised top
       (``u_module0/tx_lane[271] reaches no cell in the top``), because a TX
       lane now reaches a top port with no cell between, so no group was
       judged.
     - The check reads such a budget at the top's output port, and the bad
       case of ``make flat-timing-bad`` has a copy whose ``tx_lane`` drives a
       port directly.
     - ``make flat-timing``, ``make flat-timing-bad``
     - closed: the check judges every group on the trial layouts, and the
       bad case fails as listed
   * - V4
     - medium
     - The check counted an output's setup budget from the copy's early mean
       clock, while the timer takes a reference pin's late arrival for an
       output's external delay (522.1 ps against 452 ps early on the trial
       layout). Every output's use of its budget was read about 75 ps short,
       in release 1.1 as well.
     - The late mean for the setup budget of outputs, as for inputs
       (``scripts/port_budget_procs.tcl``).
     - ``make flat-timing``, ``make flat-timing-bad``
     - closed in the check; the budgets of release 1.1's outputs were never
       judged this way
   * - V5
     - low
     - The register stage's fence began 5 um west of the first ``reg_*``
       pin, which put the partition's clock pin inside it, and detailed
       placement moved every root gate and tap buffer out, 7.3 um west of the
       pin for ``u_module0``.
     - The fence starts 2 um east of the clock pin.
     - the placed top, root gate positions
     - closed: in the recorded run of release 1.2 each root gate stands under
       its partition's clock pin with no buffer after it (``make clock-tree``
       on the same layouts)
   * - V6
     - low
     - The trunk took 223.0 and 222.0 ps at SS to the root gates of
       ``u_module0`` and ``u_module2`` against the 220 ps budget, while the
       limits on insertion, skew and the copies' latency held.
     - Four layouts of the trunk were tried (runs record "Spine revision").
       The one built runs one row below the top of the spine, above the
       SRAMs, on double-width wires, with its row taken from the spine's
       rows alone.
     - ``trunk_latency_ss`` of ``make flat-timing``
     - closed: the trunk one row below the top of the spine takes 210.9 to
       217.2 ps in the recorded run of release 1.2
   * - V7
     - low
     - The spine height did not follow from its parts: 1.08 + 3.24 + 2 + 84 +
       2 + 1.08 um come to 93.40 um, not the 95.04 um built.
     - The specification derives the band from the 95.04 um kept from
       release 1.1: 4.84 um of rows below the SRAM, against the 3.24 um that
       the floorplan requires.
     - the floorplan script's band check
     - closed: the text states the built band
   * - V8
     - low
     - Figures of release 1.1 stood in the documents beside the revision
       (insertion, the buffer after ``u_module0``'s root gate, the partition
       outline, the bump distances of the grid derivation, the budgets in the
       integration notes).
     - The documents take their figures from the recorded run of the
       revision.
     - the recorded run
     - closed: the README, specification, interface document and integration
       notes take their figures from the recorded run of release 1.2
   * - P1
     - high
     - A spare tie net carried its tie cell's name, and sign-off's netlist
       read stopped on it (structure, crossings and equivalence of the
       partition failed in a scratch sign-off run of the 1.3 work).
     - Tie nets are ``spare_tie_net_<c>_<k>``; the floorplan check fails a
       net named like its tie.
     - ``make check-floorplan`` and its bad case; the partition's sign-off
     - closed: the partition gives SIGNOFF PASS with its spares in a sign-off
       run of commit a480c38 that was not recorded
       (``runs/excerpts/spares_module_scratch.txt``)
   * - P2
     - medium
     - The slice control regions took in each power manager's root clock
       gate, which then stood 5 um below the partition's clock pin: trunk
       235.0 ps and a 35.5 ps clock pin transition at ``u_module0``.
     - The root gates stay out of the regions.
     - ``make flat-timing``
     - closed in the trial of a480c38 (clock pin transitions 13.3 to 19.8 ps
       at SS)
   * - P3
     - high
     - In the 1.3 trial three port budgets are missed: ``sb_rx_data`` of
       ``u_module3`` (-54.8 ps), ``flit_out_*`` and ``tx_lane`` of
       ``u_module0`` (-19.7, -3.8 ps); the trunk to ``u_module0`` and
       ``u_module2`` is over 220 ps.
     - The layout of the RTL repairs, with the routed top's ECO stages.
     - ``make flat-timing``
     - budgets closed: every group of every copy holds in the recorded run's
       flat timing (tightest +0.4 ps setup, +3.7 ps hold); trunk closed in
       the recorded run of a6c9377: 211.6 to 220.0 ps, all four branches
       within 220 ps
   * - P4
     - high
     - The top's hold stage on the routed database timed placement
       estimates: an extraction made in the session is not what the timer
       reads until it is written and read back. The stage reported +11.8 ps
       at FF where the extraction gives +4.2 ps.
     - Both routed-top stages write the extraction and read it back.
     - the stages' own start and end lines against ``make flat-timing``
     - closed (runs record "Repairs of the fabric ready, the RX NAK and the
       chip reset", trial e1)
   * - P5
     - high
     - The chip reset copies of the far slices take ``core_rst_n`` across up
       to 780 um in one cycle. Their timing depends on the top's placement:
       the committed layout closes with one clock buffer on ``u_slice3``'s
       copy, while layouts without spares, at another spare pitch or with
       12 more partition spares end 82 to 247 ps short on those paths.
     - Open. A copy's own inverter and its port-side loads alone on its
       output (trial e8) brought the launched paths back but not the input.
       A chain planned on M6 and M7 (trial e9) takes about 340 ps to
       ``u_slice3``'s copy, whose clock then needs about 80 ps of delay, and
       that broke the insertion and skew limits (runs record "Reset chain").
     - the top flow's final stage and ``make flat-timing``
     - open: the committed layout holds; any change that moves the top's
       placement needs the path closed again
   * - P6
     - high
     - Sign-off of the top failed on nets named like their gate
       (``handshake_open_<kind>_<m>``: netlist read, parasitics) and on the
       chip reset copies' regions nested in the slice control regions
       (placement), though the flow's own checks passed.
     - The final database renames such nets and drops the nested regions,
       with no cell or wire moved.
     - sign-off of the top
     - closed: the top gives SIGNOFF PASS in the recorded run of 6c62352
       (``runs/excerpts/release13_d2d_adapter.txt``)
   * - P7
     - medium
     - The partition's spares fell to 0.999% of its routed cells when the
       repairs' RTL and repair cells raised it to 40,841 cells; the target
       is 1%.
     - Open after three attempts with 35 spares a cluster (e7, e8, e9): each
       moved the top's placement, and the chip reset paths or the clock
       limits failed (P5). The miss stands in ``tb/pending``.
     - ``make targets`` (``spare_report``)
     - open, pending

Unless a row names another run, its state comes from the closure run, ``make
signoff SIGNOFF_FLAGS=--record`` at commit a6c28e3 from a fresh clone with an
empty build, on the layouts with the new top grid, the new clock hand-off, the
new port budgets and the soft reset fix. Both levels give SIGNOFF PASS there,
and the project's own checks pass (``runs/excerpts/closure_d2d_module.txt``,
``runs/excerpts/closure_d2d_adapter.txt`` and
``runs/excerpts/closure_own_checks.txt``). "The whole run" is the sign-off of
``d2d_adapter`` in the closure run, whose bench check ran the twelve testbench
runs on the RTL and whose gate simulation ran them again on the synthesized
and the final netlists from three random start states and from all ones, every
one passing. The same runs also passed in the sign-off of ``d2d_adapter`` on
the layouts of commit d129a0f (recorded by commit 6ed76f2). The model runs
are those of ``make model`` in the runs record "Protocol model check". Flat
timing is ``make flat-timing`` within the closure run. Finding 8 of the model
check (a SLEEP_REQ during a wake) was also a counterexample, but the design
as built already refused that request, so it has no row here.
