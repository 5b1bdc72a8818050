Class 4: tests and mutants
==========================

We added five directed cases to the bench, all inside existing runs because
sign-off allows twelve. The figures below come from the bench and RTL that
this record comes with, on top of commit ddb8140, and these sign-off runs:

* ``signoff run signoff/d2d_adapter.toml --only lock,design,bench,mutants -j 4
  --out build/signoff/mut_a``
* ``signoff run signoff/d2d_module.toml --only lock,design,bench,mutants -j 4
  --out build/signoff/mut_m``

Both give bench PASS on all twelve runs. The twelve runs take 17.6 s of
simulation in Verilator 5.046 (15.7 s before). One of the new cases found a
fault in the top's soft reset, and the runs above include the RTL fix
described below.

What was added
--------------

* ``ahb``: counters written in the cycle of an increment. ``SB_DROPPED`` is
  cleared and read while all four sideband inputs drop an unknown opcode in
  every cycle, so four drops meet the clearing write. Module 1's
  ``FLITS_RECEIVED`` is cleared at each of the eight cycles of a slot while
  module 0 sends a flit in every slot. The reference model gets a counter
  model that predicts each read from the event cycles at the pins and the
  register timing now in the interface document (Register timing). The
  design has no register that clears on a read.
* ``soft_reset``: soft reset pulses of module 0 of 6 cycles, at eight phases
  in full traffic and eight with spaced flits, both directions busy. An
  access to module 0 is pipelined behind the clearing write, so its address
  phase is the first cycle after the bit clears, and ``fab0_tx`` holds a
  flit throughout. A pulse without effect must lose no flit and keep module
  0's registers; one with effect must be followed by a link-reset and reset
  values.
* ``repair``: lane 34 into module 0 and lane 33 into module 2 held at 0 for
  24 bits in one count window, so the run-length counter saturates.
* ``link_reset``: pair 2/3 with a 16-cycle sideband each way, through a
  software retrain of each end, a soft reset of each end, and crossing soft
  resets 40 cycles apart with a resent LINK_RESET. Each lane test must see no
  PRBS mismatch on lanes 0, 33 and 67 at both ends.
* ``link_reset``: module 0's ``LINK_CTRL[0]`` rising in the cycle its
  partition takes module 1's LINK_RESET request, and one cycle later. One
  RETRAIN must follow the reply, and ``RETRAINS`` must rise by one.

Soft reset fault
----------------

The ``soft_reset`` run on the frozen RTL, built outside sign-off with the
same Verilator options, fails at the eighth phase in full traffic::

    ERROR cycle 10437: AHB transfer to 00000404 never completed
    ERROR cycle 10696: stream 1->0: flit 631 corrupt, byte 64 expected a9 got 00
    ERROR cycle 10788: AHB transfer to 00000014 never completed

The slice applies its soft reset from its own copy of ``SOFT_RESET``, one
cycle behind the register file. With the clearing write landing at the end of
cycle W and both fabric ports at a flit boundary in W+1, the reset is still
applied in W+1. The egress block then lifts in W+2, because neither the copy
nor the partition reset is set in W+1, and one beat leaves the staging FIFO
as the partition goes into reset. The egress beat count stays at 1, so the
fabric's flit framing is lost. The AHB slave had decided the next access to
module 0 on the cleared bit and started it, because its copy of the partition
reset is one cycle late. The request met a partition in reset, no
acknowledge came back, and every later AHB access waited for ever.

The fix is two terms, both from flops, in the top only:

* ``spine_slice``: the egress block also holds while ``module_reset`` is set,
* ``ahb_slave``: a module access does not start while the module's
  ``SOFT_RESET`` bit was set in any of the last 3 cycles, after which the
  copy of the partition reset shows any reset that was applied.

With it all sixteen pulses pass. Five of eight took effect in full traffic
and six of eight with spaced flits, where the specification expects a short
pulse in full traffic to have no effect nearly always. The partition's RTL
does not change, and the top needs a new layout.

Counters, lane test margin and retrain
--------------------------------------

The counter cases pass::

    INFO SB_DROPPED cleared in cycle 20187 with 4 drops in that cycle, then read 4, 16 and 48
    INFO module 1 FLITS_RECEIVED cleared in 8 cycles of a slot, 1 of them with a flit taken

To see the check fail, the counter model was changed in a scratch copy to
count an event of the write's own cycle, and ``ahb`` failed with
``SB_DROPPED read 4 ... expected 8`` and ``FLITS_RECEIVED read 1 ... expected
2``.

At a 16-cycle sideband every lane test of pair 2/3 sees no mismatch. The
same run outside sign-off with ``+late_sideband=21`` still sees none, and
with 22 it sees 1 or 2 mismatches on each lane checked after a software
retrain. With the sideband at 16, ``+late_lane=5`` passes, 6 gives mismatches
and 8 fails every lane once. The lane test therefore holds while the sideband and lane latencies of
one direction add up to at most 21 cycles. The specification bounds only the
sideband (16 cycles), so the bound for the lane latency is open.

The retrain case shows the frozen rule at work: the request is taken, the
reply is sent, and RETRAIN follows 4 cycles later. A scratch copy with the
partition mutant that lets ``steps_open`` ignore a pending LINK_RESET fails
with ``RETRAIN messages of module 0 = 0, expected 1 to 1``.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Bench of 7bec532
     - This bench
     - Limit
   * - top, whole design
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
     - 85%
   * - top, control logic
     - 17 of 20, 85.0%
     - 17 of 20, 85.0%
     - 70%
   * - partition, whole design
     - 29 of 30
     - 30 of 30, 100%
     - 85%
   * - partition, control logic
     - 20 of 20
     - 20 of 20, 100%
     - 70%

The draw of the top is the same as before, and so are its survivors: 25,
26, 97, 107 and 110. The saturating runs reach exactly the lanes of 97 and
110, and both still survive, because neither changes an output. The run
length is read only through the sticky ``run_failed``, which is already set
whenever the counter holds 8, so what the counter does after 8 is never
seen. A proof on a hand copy of one lane's run-length logic (SymbiYosys with
abc pdr, from reset, not kept in the repository) finds ``run_failed`` the
same with and without each mutant, at each of the four bit steps, and
rejects a changed design. Mutants 25, 26 and 107
are equivalent as well, with the readings given in the specification.
In the partition's draw, mutant 17 (``steps_open`` stuck open, so that a
retrain is counted and its bit cleared while a LINK_RESET is taken or
answered, and no RETRAIN is sent) survived before and is now caught by
``link_reset``.

What stays open
---------------

* The RTL fix of the soft reset needs a new top layout. Without it
  ``soft_reset`` fails at both levels.
* The lane latency that the lane test allows (at most 5 cycles at a 16-cycle
  sideband) is not in the specification or the integration notes.
* The load of ``LOST_FLITS`` against a clearing write in the same cycle is
  not run, because the load's cycle is not visible at the pins.
* The top's mutant score cannot rise: its five survivors are equivalent.
