Protocol model check: software retrain in the lane test
=======================================================

Release 1.0 ignores RETRAIN in LANE_TEST and TEST_WAIT, and a retrain of its own drops a TEST_DONE already taken from the partner. A software retrain (``LINK_CTRL[0]``) in LANE_TEST after the partner's TEST_DONE has arrived therefore leaves the partner in TEST_WAIT, waiting for a TEST_DONE that does not come again and ignoring every RETRAIN, while this end moves on to DESKEW on the partner's next TEST_DONE and retrains when its deskew fails (design review C8). The message model of release 1.0 had no retrain in the lane test and no deskew failure, so none of its runs could reach this case.

``model/link_messages.m`` now has a software retrain at either end in every cycle of LANE_TEST and TEST_WAIT, and in the TEST_WAIT cycle that acts on the partner's TEST_DONE. After such a retrain the sideband carries messages of abandoned lane tests, and the ends can leave the lane test apart. The design brings them back into step with its timers, so the runs with these retrains also model the following, which the Fleabane-D2D specification lists under Protocol model check: a lane test or deskew ends only after the messages in flight at its start have arrived, a lane test whose partner is out of the lane test during its count window is unrepairable and an unrepairable result restarts both ends without a message, a deskew can fail at any time and then retrains, and late TEST_DONE and DESKEW_DONE messages are recorded as the partition records them. In the runs without such retrains all of this is off, and the five runs of release 1.0 give the same state counts as before.

The fix is the rule now in the model: a RETRAIN received in TEST_WAIT restarts LANE_TEST, clears the partner's TEST_DONE and sends no RETRAIN back, and a RETRAIN received in LANE_TEST is still ignored. A retrain of its own drops the partner's TEST_DONE in every state, as in release 1.0. The rule of release 1.0 is kept as the bad input ``link_messages_wait_ignores_retrain``, and the first candidate fix, which kept the partner's TEST_DONE across a retrain of its own in LANE_TEST and left TEST_WAIT as in release 1.0, as the bad input ``link_messages_test_done_kept``.

What the runs check
-------------------

The lane test runs check progress with rumur's liveness property: from every state after the last fault, a state with both ends active and idle can be reached. A stuck-state check cannot tell the two rules apart. With the rule of release 1.0 the deskew failure keeps both ends moving, so no state is stuck while the ends take turns. Bounding the number of deskew failures turns the turns into a stuck state, but then the new rule can end stuck as well, because some orders of events leave the ends one lane test apart and each round costs a deskew failure. Earlier trial copies with a bound of 1 to 3 deskew failures stopped in such states with the new rule. The liveness property asks only that the link can still come up, which holds with the new rule and fails with the old one.

The lane test runs carry no fabric flits (window 0). With nothing to send the idle link has no enabled rule, so they run with rumur's stuck-state check off, and a stuck state before the link is up fails the liveness property instead. With flits, the liveness proof of one retrain in the lane test did not end within 300 s in an earlier trial copy (window 1, 13.7 million states).

Counterexample with the rule of release 1.0
-------------------------------------------

From ``make model``, run ``link_messages_wait_ignores_retrain`` (software retrains in LANE_TEST only, one thread, so the trace repeats)::

   model link_messages_wait_ignores_retrain: rejected as expected (liveness property .link recovers. violated)
   trying to prove remaining liveness constraints...
        2070 constraints remaining
        liveness property "link recovers" violated:
        4160 states, 10982 rules fired in 0s.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - End 0
     - End 1
     - Sideband 0 to 1
     - Sideband 1 to 0
   * - 1
     - software retrain, end 1
     - ACTIVE
     - LANE_TEST
     -
     - RETRAIN
   * - 2 to 4
     - end 0 counts CRC errors, sends a NOP, end 1 drops it
     - ACTIVE
     - LANE_TEST
     -
     - RETRAIN
   * - 5
     - end 0 takes RETRAIN
     - LANE_TEST
     - LANE_TEST
     -
     -
   * - 6
     - lane test done, end 0
     - TEST_WAIT
     - LANE_TEST
     - TEST_DONE
     -
   * - 7
     - end 1 takes TEST_DONE in LANE_TEST
     - TEST_WAIT
     - LANE_TEST, TEST_DONE held
     -
     -
   * - 8
     - ``LINK_CTRL[0]`` at end 1 in LANE_TEST
     - TEST_WAIT
     - LANE_TEST, TEST_DONE dropped
     -
     - RETRAIN
   * - 9
     - faults end
     - TEST_WAIT
     - LANE_TEST
     -
     - RETRAIN

No state with the link up can be reached from step 9. End 0 ignores the RETRAIN in TEST_WAIT. End 1 ends its lane test and sends TEST_DONE, which moves end 0 to DESKEW, while end 1 waits in TEST_WAIT for a TEST_DONE that end 0 does not send again. End 0's deskew fails, and its RETRAIN is ignored by end 1 in TEST_WAIT. End 0 runs its lane test again and its TEST_DONE moves end 1 to DESKEW, and the two ends take turns in the lane test. With the new rule end 0 takes the RETRAIN of step 8 in TEST_WAIT, both ends run the lane test with no TEST_DONE held, and ``link_messages_lane_test`` passes.

For the testbench this is the case of ``LINK_CTRL[0]`` at the end that holds the partner's TEST_DONE in LANE_TEST. In the trace the end that follows the retrain finishes its lane test first. In the design the end that starts a retrain leads by about one sideband latency, so the case needs a lane test at end 1 that lags, for example after a first ``LINK_CTRL[0]`` at end 1 in LANE_TEST before end 0's TEST_DONE, or end 0 starting the retrain and ``LINK_CTRL[0]`` at end 1 in the few cycles between end 0's TEST_DONE reaching it and its own.

Counterexample with the first candidate fix
-------------------------------------------

Run ``link_messages_test_done_kept`` (software retrains in LANE_TEST and TEST_WAIT, one thread)::

   model link_messages_test_done_kept: rejected as expected (liveness property .link recovers. violated)
        liveness property "link recovers" violated:
        12742 states, 36219 rules fired in 1s.

End 0 retrains from ACTIVE and end 1 follows. End 0 sends TEST_DONE, and end 1 takes it in LANE_TEST. End 0 takes ``LINK_CTRL[0]`` in TEST_WAIT, sends RETRAIN and restarts its lane test. End 1 ignores the RETRAIN in LANE_TEST and keeps the old TEST_DONE, ends its lane test and moves to DESKEW on it. End 0's lane test sees end 1 leave, ends unrepairable, restarts without a message on end 1's TEST_DONE, and ends unrepairable again, and end 0 then waits in TEST_WAIT. End 1's deskew fails and its RETRAIN is ignored by end 0 in TEST_WAIT, and no state with the link up can be reached from there. The kept TEST_DONE is stale because its sender restarted from TEST_WAIT. In a trial copy with the candidate and software retrains in LANE_TEST only, the run passed, so the model finds this fault only with a retrain in TEST_WAIT.

Runs
----

One run of ``make model``, one run at a time, on a shared machine with a load average of 5 to 10::

   model link_messages_retrain: 14186294 states, 61949977 rules fired in 95s.
   model link_messages_reset: 2459334 states, 15407655 rules fired in 103s.
   model link_messages_lane_test_crossed: 1625142 states, 6844077 rules fired in 101s.
   model link_messages_sleep_reset: 1467210 states, 7125429 rules fired in 61s.
   model link_messages: 1028716 states, 5787882 rules fired in 35s.
   model link_messages_lane_test: 30886 states, 94435 rules fired in 1s.
   model tx_pipeline: 5902 states, 11745 rules fired in 0s.
   model: 7 runs passed, 4 bad inputs rejected
   real	7m50.449s

The whole target took 7 min 50 s with compiling, over five minutes, and ``make -j2 model`` took 3 min 50 s (load average 2 to 6), both with exit status 0.

.. list-table::
   :header-rows: 1

   * - Run
     - TEST_WAIT rule
     - Retrains from ACTIVE
     - Lane test retrains
     - Other faults
     - States
     - Result
   * - ``link_messages_wait_ignores_retrain``
     - release 1.0
     - 1
     - 2, in LANE_TEST
     - none
     - 4,160
     - liveness violated, as required
   * - ``link_messages_test_done_kept``
     - release 1.0, TEST_DONE kept in LANE_TEST
     - 1
     - 2
     - none
     - 12,742
     - liveness violated, as required
   * - ``link_messages_lane_test``
     - RETRAIN taken
     - 1
     - 2
     - none
     - 30,886
     - pass
   * - ``link_messages_lane_test_crossed``
     - RETRAIN taken
     - 2 (software or CRC threshold)
     - 4
     - a reset, lost and corrupted NOPs, sleep and wake
     - 1,625,142
     - pass

The five runs of release 1.0 give the state counts of the record "Protocol model check" (1,028,716, 2,459,334, 1,467,210, 14,186,294 and 5,902), and its two bad inputs are still rejected.

Trial copies, not kept in the repository, back some of the statements above. Each probe added an error at one point of the model, and every probe stopped both lane test runs there: a RETRAIN taken in TEST_WAIT, a RETRAIN ignored in LANE_TEST while a TEST_DONE is held, a RETRAIN reaching DESKEW, a deskew failure (also with the partner in DESKEW), an unrepairable result and its restart, a second TEST_DONE taken in LANE_TEST, a TEST_DONE dropped in DESKEW, a DESKEW_DONE dropped in the lane test, a retrain in the TEST_WAIT cycle that acts on TEST_DONE, and the link up again after every lane test retrain. On ``link_messages_lane_test`` with the new rule, a copy without the deskew failure failed the liveness property, a copy without the unrepairable result passed, and a copy without the rule that messages in flight arrive before a lane test ends stopped on an unexpected TEST_DONE.

Failed or unchecked
-------------------

* The new rule passes only with the deskew failure in the model, and the model does not check how long recovery takes. In the design each round costs a lane test or a deskew time-out.
* The lane test and deskew timers are modelled as orders of events, not cycles. The model lets a deskew fail at any time and always fails a lane test whose partner left during the count window, while the design may pass one that the partner leaves in its last cycles.
* The lane test runs carry no fabric flits. The frame lock time-out and a retrain of its own in DESKEW or frame lock other than the deskew failure are in no run. Crossing resets are in no run.
* The bad input for the rule of release 1.0 takes retrains in LANE_TEST only, so that its trace is the case of C8. That the rule of release 1.0 also fails with retrains in TEST_WAIT only is shown by ``link_messages_test_done_kept``, whose failing retrain comes in TEST_WAIT, and by a trial copy.
* Serial ``make model`` takes longer than five minutes on this machine.
