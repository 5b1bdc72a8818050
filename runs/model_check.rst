Protocol model check
====================

The retry, ack and replay rules and the link-reset, retrain and sleep exchanges were checked in Murphi before their RTL, with two models in ``model/``. ``make -f model/model.mk model`` builds each verifier with rumur 2025.02.02 (Debian package ``rumur``), compiles it with ``-O2 -mcx16`` and runs it with 4 threads and a 300 s limit. Output goes to ``build/model/``. A run passes only on exit 0 with "No error found", so a time-out, a crash or a missing tool fails the target.

Models
------

``link_messages.m`` has two link ends, a lane channel per direction that can lose a flit or deliver it with a bad CRC, and an in-order sideband per direction. Each end has the retry window (cumulative acks, one NAK until a good in-order flit, replay from the oldest unacknowledged flit, a replay timer that may fire at any time), the receiver's sequence check with the duplicate rule, a one-flit staging FIFO drained by the fabric at any time, training (lane test, deskew, frame lock with their messages), retrain that keeps the window, the power manager's sleep and wake handshake, and a module reset with the link-reset exchange. Every message is checked against the state that receives it, and one that the state does not expect stops the run.

* Window 2 flits and sequence modulus 4. The receiver takes a flit 1 behind or 2 behind its expected number as a duplicate and one ahead as a gap. This is the smallest size at which a replay, a duplicate and a gap can meet, and it is tight: the modulus is exactly twice the window. The design's 8-bit numbers with a window of 32 and a duplicate band of 32 map onto it with the modulus eight times the window.
* Each flit carries a ghost identity that the design never sees. The receiver must accept identities in order, each once. A link-reset is the only step allowed to skip identities, namely the resetting end's window, its staging FIFO, and whatever the partner had sent but the resetting end had not accepted.
* Ownership: a flit leaves the retry window only after the partner has accepted it into its staging FIFO.
* Progress: rumur's ``liveness`` property requires that from every state reached after the last fault, a state is reachable in which both ends are active and awake with empty windows, FIFOs and channels. Rumur also stops on any state with no enabled rule.
* Sequence numbers and identities are kept relative to each sender's window (only differences matter), and idle fields are undefined.

``tx_pipeline.m`` steps the partition's TX one clock cycle per rule, with nondeterministic NAK arrival (a CRC0 check in that cycle), ack arrival and ``flit_in_valid`` at X+4. It holds the slot decision at the offer cycle X, the two slots in flight, the window, the single-port retry SRAM (2 entries of 8 beats) and the replay pipeline N0 (X+3), N1 read (X+4+b), N2 data (X+5+b) and the lanes at X+8+b. It checks that the SRAM is never read and written in one cycle, that a write goes only to its own flit's entry, that every acknowledged-not-yet flit stays intact in the SRAM, that every replayed beat is the stored beat of the intended flit, that the first replayed beat leaves 5 cycles after N0, and that the wait from the CRC0 check to N0 is at most 12 cycles.

Runs
----

The whole message model in one run did not end within five minutes (a first attempt was stopped after 30 minutes at 395 million states). We split it into four runs of the same file, which change constants only, and added two bad inputs that must be rejected.

.. list-table::
   :header-rows: 1

   * - run
     - lane faults
     - sleep
     - resets
     - retrains
     - liveness
     - states
     - time
     - result
   * - ``link_messages``
     - yes
     - yes
     - 0
     - 0
     - yes
     - 1,028,716
     - 33 s
     - pass
   * - ``link_messages_reset``
     - yes
     - no
     - 1
     - 0
     - yes
     - 2,459,334
     - 89 s
     - pass
   * - ``link_messages_sleep_reset``
     - no
     - yes
     - 1
     - 0
     - yes
     - 1,467,210
     - 57 s
     - pass
   * - ``link_messages_retrain``
     - no
     - no
     - 0
     - 1
     - no
     - 14,186,294
     - 87 s
     - pass
   * - ``tx_pipeline``
     -
     -
     -
     -
     -
     - 5,902
     - 0 s
     - pass
   * - ``tx_pipeline_t2_write``
     -
     -
     -
     -
     -
     -
     -
     - rejected as required
   * - ``link_messages_short_reset``
     -
     - no
     - 1
     - 0
     -
     -
     -
     - rejected as required

The whole target took 4 min 57 s on the shared machine, compiling included. A retrain in the message model counts both a software request and the CRC error threshold. The retrain run checks safety and stuck states only, since rumur's liveness proof of 14 million states does not end within the limit.

::

   model link_messages: 1028716 states, 5787882 rules fired in 33s.
   model link_messages_reset: 2459334 states, 15407655 rules fired in 89s.
   model link_messages_sleep_reset: 1467210 states, 7125429 rules fired in 57s.
   model link_messages_retrain: 14186294 states, 61949977 rules fired in 87s.
   model tx_pipeline: 5902 states, 11745 rules fired in 0s.
   model tx_pipeline_t2_write: rejected as expected (retry SRAM read and written in the same cycle)
   model link_messages_short_reset: rejected as expected (link-reset reply without a link-reset)

Findings
--------

Findings 1, 3, 4, 5, 7 and 8 are counterexamples that the checker found in the rules as first planned and that were fixed in the model's rules. Findings 2, 6 and 9 are results and rules that we set while writing the models and that the runs then held. Each is given as a testbench case with the run it belongs in.

**1. The retry SRAM write at T2 collides with the replay read.** The planned pipeline writes beat b of the slot offered at X in cycle X+5+b (from the T2 register) and reads replay beat b in X+4+b. A NAK whose CRC0 check falls in the offer cycle of a data slot takes the next slot, so that flit is replayed at X+8 and its read of beat 0 (X+12) meets the write of its beat 7 (X+12)::

   clock, nak: true              phase:1 current.kind:OFFER nak_pending:true
   clock, valid: true            phase:5 current.kind:DATA used:1
   clock                         phase:1 current.kind:REPLAY previous.kind:DATA
   ...                           phase:4 (X+12)
   Assertion failed: retry SRAM read and written in the same cycle

The SRAM must take beat b in cycle X+4+b, that is with address, data and write enable presented while the beat is on ``flit_in`` (the T1 cycle) and captured at the T2 edge. Every slot then uses the port in cycles X+4 to X+11 only, whether it writes or reads, and the run passes. The T2 write is kept in the make target as a bad input. The same move of the write is needed whatever the replay latency, because a later read would break the 5-cycle replay. Note that ``flit_in_data`` then reaches the SRAM pins in the cycle it arrives, inside the 500 ps input budget. Case for ``test=nak_phase``: a NAK whose CRC0 check falls in every cycle of the slot, each time after a data slot, with the replayed flit compared byte for byte.

**2. Wait from CRC0 check to N0.** With the NAK registered once after its CRC0 check, the largest wait is 11 cycles (the check in an offer cycle). The run passes with a limit of 11 and fails with 10, so the stated bound of 12 has one cycle of margin. Case for ``test=nak_phase``: print the largest wait seen.

**3. A second reset before the link-reset was answered.** With a plain LINK_RESET, a message that the partner sent before it took the reset (a SLEEP_NAK, a TEST_DONE of the previous training, the answer to an earlier link-reset) arrives after the reset and is taken as current. The first trace was a SLEEP_NAK reaching a power manager that the reset had returned to awake. The partner must answer every LINK_RESET (reply, for example payload bit 8 set), and the resetting end must discard every partner message except LINK_RESET and the reply until the reply arrives. The reset itself must be held longer than a sideband round trip (2 x 16 cycles plus queueing, 64 partition clocks proposed, against 8 planned), so that the answer to an earlier link-reset of the same end arrives during the reset. Without that hold the run ``link_messages_short_reset`` fails::

   Rule "module reset", i: 1       port[1].state:RESET
   Rule "reset released", i: 1     side[1].slot[0]:LINK_RESET
   Rule "link-reset timeout", i: 1 side[1].slot[1]:LINK_RESET
   Assertion failed: link-reset reply without a link-reset

Case for ``test=soft_reset``: soft reset of module 0 set and cleared twice within 40 cycles, and a soft reset while a sleep request of the same module is pending.

**4. Crossing resets.** When both ends are reset close together, a LINK_RESET can reach the partner during its reset and be lost, so its sender waits for an answer forever. The model resends LINK_RESET once a round trip has passed without an answer, and the sender restarts its own lane test with it, or the two ends leave the lane test at different times and deadlock (found as a stuck state). Case for ``test=soft_reset``: soft reset of ``u_module0`` and of its partner ``u_module1`` a few cycles apart, in both orders.

**5. CRC errors from a parked partner.** The end that answers SLEEP_ACK parks at once, while the requester is still active and now sees all-zero lanes as CRC errors. With a low error threshold it retrained, and the RETRAIN reached the partner after a fabric flit had already woken it into deskew, which is a state that does not expect RETRAIN. From its own SLEEP_REQ or SLEEP_ACK until the link is up after wake, a module counts no CRC errors, sends no NAK and starts no retrain. This is safe because no data flit can be in flight once both ends agreed (each was idle when it asked or answered). A software retrain request is likewise taken only while the power manager is awake. Case for ``test=sleep_wake``: CRC error threshold 1, sleep entry, then check CRC_ERRORS, NAKS_SENT and RETRAINS unchanged.

**6. Wake before the module has parked.** A wake cause (a fabric flit, WAKE_REQ) can arrive after the sleep was agreed but before the own partition parked (for example, the fabric holds ``fab_rx_ready`` low). Waking at once would send the partner into deskew against a partition that is still active. The power manager holds such a wake until ``link_parked`` and then wakes normally. The first version of this rule also kept the partition from parking while a wake was held, and the checker found that stuck state. Case for ``test=sleep_wake``: partner woken by a fabric flit while module 0's fabric holds ``rx_ready`` low with a flit in the staging FIFO.

**7. Wake by a partition-bound message.** A LINK_RESET wakes a sleeping module, which then sent WAKE_REQ to a partner whose power manager the reset had set to awake. A wake caused by a partition-bound message sends no wake message, because its sender is awake or already waking. Case for ``test=soft_reset``: soft reset of the partner while module 0 sleeps (review case 6), and no WAKE_REQ on the sideband.

**8. Sleep request during wake.** The partner can become idle and request sleep before this end's power manager has left ``waking``. Such a request is refused with SLEEP_NAK. Case for ``test=sleep_wake``: IDLE_THRESHOLD 1 on the partner, wake from the fabric side.

**9. Crossing retrain requests.** A RETRAIN received in the lane test is ignored, because restarting would send a second TEST_DONE that the partner no longer expects. The retrain run holds with this rule, and RETRAIN never reached a module in deskew or frame lock. Case for ``test=link_reset``: software retrain on both modules of a pair in the same cycle.

**10. Faults of the model itself.** Several counterexamples were faults of the model and were corrected there: a receiver in frame lock seeing training patterns (frame lock sends good NOPs), a training step ending one step after its last message (it ends in the cycle that completes its exchange), sideband queues that blocked each other, and a link-reset that restarted the receiver's sequence number outside the relative numbering.

No counterexample was found against the duplicate rule, the cumulative ack, the NAK-once rule, the replay timer or the window with the 2-flit modulus margin. The invariant "parked only when idle" holds, so in the checked rules a module never parks with unacknowledged flits, and the window that survives sleep is always empty. Unacknowledged flits survive retrain, which the retrain run covers.

Decisions for the specification
-------------------------------

* LINK_RESET is answered, discarding until the answer, resend after a round trip without one, reset held at least one sideband round trip, and a LINK_RESET cancels the receiver's pending sleep request (findings 3 and 4).
* The retry SRAM is written in the T1 cycle of each beat (finding 1).
* CRC errors are ignored from the own sleep request or ack until link up, and retrain is taken only while awake (finding 5).
* A wake is held until parked, a wake by a partition-bound message sends nothing, a sleep request while waking is refused, and waking ends at link up (findings 6 to 8).
* RETRAIN in the lane test is ignored, and in deskew or frame lock it cannot occur.
* A data flit that arrives in frame lock, after the partner went active first, is dropped and replayed (seen in traces). Taking flits from the moment the own LOCKED is sent would avoid that replay. Either is safe in the model.
* Stale reply rules of the power manager are not needed once the link-reset answer is in place, and every other unexpected message remains an error.

Left out and unchecked
----------------------

* No single run combines lane faults, resets, sleep and retrain, and the retrain run has no liveness proof. Each run allows one reset or one retrain at most.
* One flit in flight per lane direction, a one-flit staging FIFO, and sideband queues of 4 messages (3 in the retrain run). A message that needs an answer waits for room, which stands in for the sideband's bounded latency.
* No timing: the replay timer, the idle threshold, the CRC error threshold and the sideband latency are nondeterministic. The reset hold is modelled as "no answer to an earlier link-reset is outstanding".
* Lane test results, repair maps, deskew failure and unrepairable retries, the holding queue and the fabric side of the top, header and CRC insertion at T3/T4, and the ack piggyback timing of the pipeline are not modelled.
* The pipeline model has 2 SRAM entries and does not model the RX side or the ack delay of the link.
