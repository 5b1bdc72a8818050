Fleabane-D2D specification
==========================

Fleabane-D2D is the die-to-die adapter between the accelerator fabric and
four UCIe advanced-package modules on one long edge of the chiplet. Each
module has 64 data lanes and 4 repair lanes at 4 GT/s. With ``clk_core`` at
1.0 GHz every lane moves 4 bits a cycle, so the 64 data lanes carry 256 bits a
cycle and a flit of 256 bytes takes 8 cycles. Each module therefore moves 256
bits a cycle in each direction, which is also the fabric's beat width.

The design is built in ASAP7 at two levels. The partition ``d2d_module``
holds everything that belongs to one module's link and is placed four times.
The top ``d2d_adapter`` holds the four partitions, the wake holding queues,
the sideband engines, the link power manager and the AHB-Lite register slave.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, estimate
     - Own cells, synthesized
     - Memories
   * - partition
     - ``d2d_module``
     - ``u_module0`` to ``u_module3``, west to east
     - 24,000 (planned), corrected to 33,000
     - 33,218 at ``DESKEW_DEPTH`` 2
     - 4 x ``fakeram_256x64`` (retry buffer)
   * - top
     - ``d2d_adapter``
     - one
     - 14,000
     - 15,156
     - 4 x ``fakeram7_256x256`` (holding queues)

In this document the recorded run of release 1.2 is ``make signoff
SIGNOFF_FLAGS=--record`` at commit 2af353f from a fresh clone with an empty
build, and every figure without another source comes from it. It builds both
levels to GDS, runs the whole sign-off of each level and runs the project's
own checks, and it exited 0 after 211 minutes. Its verdict lines are in
``runs/excerpts/release12_d2d_module.txt``,
``runs/excerpts/release12_d2d_adapter.txt`` and
``runs/excerpts/spine_own_checks.txt``. Both levels give SIGNOFF PASS, the
partition with 28 checks and the top with 29, and the own checks pass except
for two goals of flat timing that miss and stand on the pending list (Open
points). Figures marked as release 1.0's come from its closure run, the same
command at commit a6c28e3.

The synthesized counts are standard cells without the SRAMs and the
partitions, as the size check of each level's sign-off gives them (the top's
synthesis report lists 15,164 cells with the four SRAMs and the four
partitions). Buffers and ties aside, the size checks count 33,209 in the
partition and 15,154 in the top, or 147,990 for the block with its four
partitions. ``DESKEW_DEPTH`` (2 to 6) is the parameter that moves the
partition's size most, and the default is 2.
The planned 24,000 cells was an estimate, which synthesis corrected to about
33,000 (Cell count).

The ports, registers, sideband messages and the outcome of colliding
requests are specified in the interface document (Fleabane-D2D interface).
This document gives the behaviour, the sizes and the budgets, and the
integration notes (Fleabane-D2D integration notes) list the hand-off views.

Normal operation
----------------

TX path
~~~~~~~

The fabric sends a flit as 8 beats of 256 bits with one handshake per flit.
The transfer starts on a cycle with ``fab<m>_tx_valid`` and
``fab<m>_tx_ready`` both high, and beats 1 to 7 follow on the next seven
cycles. The top registers the beats, passes them to the partition (bypass) or
writes them into the holding queue, and the partition stores each flit in its
retry buffer as it arrives, writes the header and CRCs and stripes the flit
onto the lanes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Work
     - Beat 0 in cycle (offer at X)
   * - offer
     - partition
     - slot offered on ``flit_in_offer``
     - X
   * - ready
     - top
     - ``fab<m>_tx_ready`` high, beat 0 accepted
     - X+2
   * - T0
     - top
     - ingress register
     - X+3
   * - T1
     - top
     - queue bypass mux, register toward the partition (``flit_in``)
     - X+4
   * - T2
     - partition
     - capture of ``flit_in``, retry buffer write
     - X+5
   * - T3
     - partition
     - header bytes, CRC accumulate
     - X+6
   * - T4
     - partition
     - CRC insert
     - X+7
   * - T5
     - partition
     - stripe to lanes, repair remap, lane output register
     - X+8

A beat accepted in cycle X+2 is on ``phy<m>_tx_lane`` in cycle X+8, so the
latency from acceptance to the first beat on the pins is 6 cycles against the
7 that the requirements allow. The lane buses pass the spine without a
register, so the partition's lane output register drives the top's pins.

Slots
~~~~~

After training the lanes run without a pause. Every 8 cycles a slot starts,
and a slot carries a data flit, a replayed flit, a NOP or a training pattern.
The content of a slot is decided once and never changed afterwards:

* A free-running slot counter, 0 to 7 from reset, gives the beat index on the
  lane output register. The partition decides between a replay, an offer and
  a NOP in the cycle before the offer point X (count 7) and pulses
  ``flit_in_offer`` in cycle X for an offer. The decision works from a
  snapshot of the retry window taken in X-2 (count 6), to keep the path from
  the ack to the decision short. It holds the acks whose CRC0 check was in
  X-4 or earlier.
* The top answers an offer with a flit on ``flit_in`` in cycles X+4 to X+11,
  taken from the bypass or from the holding queue, or with
  ``flit_in_valid`` low in cycle X+4. A slot without a flit carries a NOP.
  The sequence number is assigned in X+4 when ``flit_in_valid`` is seen.
* The partition offers a slot only while it is ACTIVE, not replaying and
  ``pm_sleep`` is low, and only while fewer than 32 flits are in its window.
  A flit enters the window when its sequence number is assigned in X+4,
  before the next snapshot, so an offer can always be filled.

In bypass the top raises ``fab<m>_tx_ready`` for exactly one cycle per offer
(X+2). A fabric that has a flit valid in that cycle sends one flit per slot,
which is the full 256 bits a cycle. A flit presented later waits for the next
offer, at most 8 cycles.

Retry buffer
~~~~~~~~~~~~

The retry buffer holds 32 flits in four ``fakeram_256x64``. SRAM k holds beat
bits [64k+63:64k], and beat b of the flit with sequence number s is at address
8(s mod 32)+b. The SRAMs have one port. We give each slot the port for the
eight cycles X+4 to X+11 after its offer point:

* an offered slot writes beat b in cycle X+4+b, while the beat is on
  ``flit_in``. The write enable and address come from flops, the data
  straight from the ``flit_in_data`` pins, and the SRAM captures the beat on
  the edge that loads T2,
* a replay slot reads beat b in cycle X+4+b (N1) and has the data in
  X+5+b (N2),
* a slot decided as a NOP leaves the port idle.

Consecutive slots own disjoint cycles, so the port is never asked to read
and write in the same cycle, and a slot's last write comes before the next
slot's first replay read. The plan wrote each beat one cycle later, from the
T2 register. The pipeline model showed that the write of beat 7 of a data
slot then meets the replay read of beat 0 in the next slot (Protocol model
check, finding 1).

The retry buffer stores each flit as the fabric sent it. Header, ack, flags
and both CRCs are written at T3 and T4 for every slot, for a first send and a
replay alike, so a replayed flit never carries a stale ack or nak.

RX path
~~~~~~~

The RX path has four registers before the decision:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Content
   * - 1
     - lane input register
     - ``rx_lane`` as it arrived
   * - 2
     - deskew output register
     - each lane delayed by its own 0 to 4 x ``DESKEW_DEPTH`` + 2 bits
   * - 3
     - beat register
     - RX repair remap and unstripe
   * - 4
     - check register
     - beat with header and CRC bytes zeroed, CRC state, header fields

Let r be the cycle in which the last bit of a beat arrives on ``rx_lane`` of
the latest lane. The beat is in the check register in r+4. CRC0 covers beats
0 to 3 and is checked in the cycle the check register holds beat 3, and the ack
and NAK of the header are taken from that check. CRC1 covers beats 4 to 7. The
flit decision (CRC1, sequence and FIFO room) is made when the check register
holds beat 7. With an empty staging FIFO, beat 0 is on ``flit_out_valid`` 2
cycles later, which is 13 cycles after beat 0 arrived and 6 cycles after the
CRC0 check. Data is released to the fabric only after both CRCs have passed.

The staging FIFO has 10 entries of flops and the output register. The beats
of a data flit are written as they arrive and committed with the decision at
beat 7, or discarded. The output register drives ``flit_out_*``, which the top
passes to ``fab<m>_rx_data`` and ``fab<m>_rx_valid`` as buffered wires without
a register. ``fab<m>_rx_ready`` comes back the same way, unregistered in the
top, and enables the output register directly. A beat moves on a cycle with
valid and ready high, so a beat leaves the FIFO only when the fabric takes it
and no released beat can be lost. ``fab<m>_rx`` carries no start or end
marker, so the fabric finds flit boundaries by counting beats, and the adapter
must deliver whole flits only, across every reset and link-reset. The framing
rule is given in the interface document (Fleabane-D2D interface, Fabric RX
protocol).

Acks
~~~~

Every flit, data or NOP, carries in byte 1 the sequence number of the last
good in-order flit that its sender accepted into its staging FIFO. The ACK
valid flag is set once a flit has been accepted since the last link-reset.
Acks are cumulative. A flit is acked only once it has been committed to the
FIFO, so an acked flit can no longer be dropped for lack of room. The TX samples the header for a slot in X+5 and releases a flit from its
window when an ack covers it.

The window of 32 flits is 256 cycles of traffic. A flit enters the window at
its offer X and leaves it when the partner's ack has passed its CRC0 check.
Beat 7 leaves the lanes in X+15 and the partner decides on the flit 4 cycles
after it arrives. The partner's next header sample follows within 8 cycles,
and that flit's beat 3 is checked 15 cycles after its offer point. The ack is
seen by the TX 31 to 38 cycles after the offer, plus the two PHY crossings,
so the crossings together may take up to 218 cycles before the window limits
the throughput.

Sideband
~~~~~~~~

Each module has a 64-bit sideband message port to its PHY
(``phy<m>_sb_*``). A message is one cycle with valid high, with the opcode in
bits [63:56] and the payload in [55:0]. The partition uses the sideband for
training and link-reset, the power manager for the sleep and wake handshakes.
The top's sideband engine routes each incoming message by opcode to the
partition or the power manager, and queues messages in both directions so that
none is lost while the partition's clock is stopped. The message table and the
latencies through the top are in the interface document. We take the sideband
latency between partners as at most 16 cycles. The testbench uses 4 cycles,
and 16 on pair 2/3 in one part of ``link_reset``, in
``retrain_in_lane_test`` and in ``retrain_windows``.

Flit format
-----------

A flit is 256 bytes in 8 beats of 256 bits. Byte b is in beat b/32 at bits
[8(b mod 32)+7 : 8(b mod 32)].

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - sequence number
   * - 1
     - acknowledged sequence number (last good in-order flit received)
   * - 2
     - [1:0] type (0 NOP, 1 DATA, 2 and 3 reserved), [4] ACK valid, [5] NAK,
       other bits 0
   * - 3
     - reserved, 0
   * - 4 to 125
     - payload
   * - 126, 127
     - CRC0 over bytes 0 to 125, byte 126 = CRC[15:8], byte 127 = CRC[7:0]
   * - 128 to 253
     - payload
   * - 254, 255
     - CRC1 over bytes 128 to 253, same byte order

The CRC is CRC-16 with polynomial 0x8005 (x^16+x^15+x^2+1), initial value
0xFFFF, no reflection and no final XOR, with the bytes taken in increasing
order and each byte MSB first. This is the catalogued CRC-16/CMS, whose check
value over the ASCII string "123456789" is 0xAEE7. An all-zero half gives
0xD558, so lanes driven to 0 never pass as a flit.

The fabric's bytes 0 to 3, 126, 127, 254 and 255 are overwritten on TX and
delivered as 0 on RX, which leaves 248 bytes for the fabric in each flit.

A NOP carries sequence number 0 and is never stored, acked or checked for its
sequence. It carries the ack and the NAK flag like any flit.

Lanes and repair
----------------

Lane bus bit 4p+t is physical lane p in time slot t, and t = 0 leaves first.
Logical beat bit b travels on logical lane b/4 in slot b mod 4. The 68
physical lanes form 4 groups of 17, and each group has its repair lane in the
middle (physical lanes 8, 25, 42 and 59). Logical lane l belongs to group
l/16 as lane j = l mod 16 of the group.

By default logical lane j uses group position j for j < 8 and j+1 for j >= 8,
and the repair lane is unused. One failed lane per group is repaired by
shifting the lanes between it and the repair lane by one position toward the
repair lane:

* failed position f < 8: logical lanes j with f <= j < 8 use position j+1,
* failed position f > 8: logical lanes j with 8 <= j <= f-1 use position j.

The repair map of a group is the 5-bit position (0 to 16) of its failed lane,
and the value 8, the repair lane itself, means no repair. A full map is 20
bits, with group g in bits [5g+4:5g]. Unused physical lanes (the repair lane
without a fault, and the failed lane) are driven 0. Two or more failed lanes
in one group cannot be repaired.

TX and RX have separate maps, because the two directions are different
wires. The RX map follows from the local lane test. The TX map is the
partner's RX map, received in its TEST_DONE message.

Link training
-------------

The link state machine in the partition runs the sequence below after every
reset and retrain, and from DESKEW on after a wake. Each step ends with a
sideband message to the partner and waits for the partner's message of the
same step, so both ends enter ACTIVE together. The partition spaces its
messages at least 4 cycles apart, and a transition that sends a message
waits for that. ``LINK_STATUS[3:0]`` shows the state with the code in the
first column.

.. list-table::
   :header-rows: 1
   :widths: 5 15 80

   * - Code
     - State
     - Work
   * - 0
     - RESET
     - The partition leaves reset (its ``core_rst_n`` is registered once
       inside), sends a LINK_RESET request and enters LANE_TEST, where it
       waits for the partner's answer (see Link-reset).
   * - 1
     - LANE_TEST
     - All 68 lanes send PRBS-7 (x^7+x^6+1, 4 bits a cycle, slot 0 first),
       each seeded with its lane number + 1, so that lane 0 does not start at
       0. The checkers synchronize on the received bits. Cycle 0 is the
       cycle of the LINK_RESET request or RETRAIN on ``sb_tx_valid``. When
       the partner's LINK_RESET request or RETRAIN starts the test, cycle 0
       is 2 cycles after that message's ``sb_rx_valid``, and after an
       unrepairable result it is the cycle after the decision in TEST_WAIT.
       The error counters are cleared in cycle 1, count in cycles 34 to 161
       (128 cycles, each cycle's mismatches registered before they are
       added), and the RX map is registered in cycle 162. TEST_DONE with
       the RX map and the unrepairable flag is on ``sb_tx_valid`` in cycle
       164, or later when the sideband is busy.
   * - 2
     - TEST_WAIT
     - The PRBS continues until the partner's TEST_DONE. If either end is
       unrepairable, ``LINK_STATUS[5]`` is set and both ends restart
       LANE_TEST without a message. Otherwise the TX map is taken from the
       partner's message.
   * - 3
     - DESKEW
     - Every used TX lane sends 4'b1111 in its cycle of beat 0 of every
       second slot (every 16 cycles) and 0 otherwise. The receiver waits 64
       cycles, so that the partner has left the PRBS, and then waits for 8
       cycles without a marker on any used lane, so that it starts at the head
       of a marker group. Each lane records the bit position of its marker,
       and once every used lane has seen one, the lanes are delayed to the
       latest lane with the marker on slot 0. When the aligned marker is seen
       on every used lane at the deskew output, the RX beat counter is framed
       on it and DESKEW_DONE is sent.
   * - 4
     - DESKEW_WAIT
     - The pattern continues until the partner's DESKEW_DONE.
   * - 5
     - FRAME_LOCK
     - The TX sends NOPs. Four good NOPs in a row (both CRCs good, type NOP)
       send LOCKED.
   * - 6
     - LOCK_WAIT
     - The RX already processes flits fully, because the partner can be
       ACTIVE up to one sideband latency earlier. The partner's LOCKED moves
       to ACTIVE.
   * - 7
     - ACTIVE
     - A non-empty window is replayed first, then data slots are offered.
       ``link_up`` is 1 while ACTIVE with no replay pending or running.
   * - 8
     - PARK
     - Entered from ACTIVE when ``pm_sleep`` is high and ``link_idle``
       holds. The lanes are driven 0 and ``park`` is 1 from the next cycle,
       and ``link_parked`` follows ``park``. ``pm_wake`` leads to DESKEW with
       the stored maps, without a lane test. ``pm_wake`` is ignored in every
       other state.

A lane fails the lane test with 8 or more bit mismatches in the count window,
or with a run of 8 equal bits, which PRBS-7 never sends. The run rule is
needed because a self-synchronizing checker fed a constant predicts that
constant and sees no mismatches. One bit error on the channel gives 3
mismatches in a checker with two taps, so a lane with a single error passes
unless the error makes a run of 8 equal bits.
``LANE_ERRORS`` keeps the mismatches of each lane.

The 34 cycles before the count window cover a partner that enters LANE_TEST
one full 16-cycle sideband latency later, with 5 cycles to spare. The
sideband latency and the lanes' own latency of one direction must together
stay within 21 cycles, so with the 16-cycle sideband the PHY's lane latency
may be at most 5 cycles. The runs record "Class 4: tests and mutants" gives
the runs behind this bound: ``link_reset`` with pair 2/3 on a 16-cycle
sideband sees no PRBS mismatch, and the same run outside sign-off sees none
with a sideband of 21 cycles (``+late_sideband=21``), 1 or 2 mismatches a
lane after a retrain with 22, and, at a 16-cycle sideband, none with a lane
latency of 5 cycles (``+late_lane=5``), mismatches with 6, and every lane
failed once with 8.

The deskew pattern repeats every 64 bits. The lanes can be delayed by 0 to
4 x ``DESKEW_DEPTH`` + 2 bits, because landing the latest marker on slot 0
can add up to 3 bits to the spread, while the spread between the earliest and
the latest marker is limited to 4 x ``DESKEW_DEPTH`` - 1 bits. At the default
depth of 2 that is a delay of 0 to 10 bits and a spread of at most 7 bits.
The marker is found without ambiguity while the spread stays under half the
period (32 bits). At ``DESKEW_DEPTH`` 6, the largest value allowed, it is at
most 23 bits.

Failures in training:

* A spread above 4 x ``DESKEW_DEPTH`` - 1 bits, or no alignment 256 cycles
  after entering DESKEW, is a deskew failure. ``LINK_STATUS[6]`` is set,
  RETRAIN is sent and LANE_TEST restarts.
* No frame lock 1023 cycles after entering FRAME_LOCK sends RETRAIN and
  restarts LANE_TEST.
* An unrepairable map restarts LANE_TEST at both ends without a message.

From reset, training takes about 170 cycles of lane test, about 100 of
deskew, 4 NOP slots and three sideband exchanges, about 400 cycles in all. A
wake skips the lane test and takes about 200 cycles. Both are estimates from
the timers above.

These events interrupt the sequence:

* A LINK_RESET request received, in any state: the RX sequence state is
  reset at once, the TX window is dropped at the next slot decision,
  ``LOST_FLITS`` is loaded, the reply is sent and the partition goes to
  LANE_TEST (see Link-reset).
* RETRAIN received in any state but RESET and LANE_TEST: LANE_TEST, keeping
  the window. In LANE_TEST the message is ignored and not counted, because
  this end's TEST_DONE is still to come. When both ends start a retrain
  together, each ignores the other's RETRAIN and the link trains once. In
  TEST_WAIT the RETRAIN comes from a partner that restarted its lane test at
  most one sideband latency before this end's TEST_DONE left, or after it,
  so this end runs its lane test again and sends a new TEST_DONE.
* A retrain of its own: send RETRAIN, then LANE_TEST keeping the window. A
  TEST_DONE already received from the partner is discarded, because the
  partner sends a new one after its next lane test.
* While its own LINK_RESET request is unanswered, the partition discards
  every partner message other than LINK_RESET.

Retrain
~~~~~~~

A retrain runs the sequence from LANE_TEST and keeps the retry window and the
RX sequence state. A partition starts a retrain of its own on the software
retrain bit (``LINK_CTRL[0]``), when consecutive CRC-failed flits in ACTIVE
reach the threshold (``LINK_CTRL[15:8]``, default 8, 0 disables it), on a
deskew failure and on a frame lock timeout. It then sends RETRAIN, and the
partner retrains too. ``RETRAINS`` counts the retrains of its own and the
RETRAIN messages taken. After the retrain the TX replays from the oldest
unacknowledged flit.

The software bit may be set in any state, the lane test included. With good
lanes, both ends are ACTIVE within 2,048 cycles of the cycle in which a
software retrain is taken. The longest sequence that the rules allow is one
lane test at each end started up to 21 cycles apart (a sideband latency and
the message's 5 cycles), 166 cycles each with its TEST_DONE, 21 cycles for
the TEST_DONEs to cross, a deskew failure after 256 cycles where a partner's
TEST_DONE that was already on its way is taken as current (see below), and
then a whole second training of about 550 cycles with its three exchanges,
about 1,050 cycles in all. The bound leaves twice that. The testbench
measures 342 to 411 cycles in ``retrain_in_lane_test``.

A partner's TEST_DONE that is on its way when this end restarts its lane
test, or that leaves less than one sideband latency after the restart,
arrives after the restart and is taken as current. Its map is still the
partner's measurement of this end's lanes, but the partner takes the RETRAIN
in TEST_WAIT and runs its own lane test again, and this end can reach DESKEW
before the partner's test ends. The partner's lanes then fail in its count
window as unrepairable, and training recovers through the partner's
unrepairable restart and this end's deskew failure, which the bound above
allows for once. Such a retrain trains in about 790 to 850 cycles. Moving the
retrain of ``retrain_in_lane_test`` case a over cycles 60 to 175 of the lane
test, which covers this window, trained within the bound at every position
(runs record "Functional ECO: a software retrain in the lane test").

Counted from the cycle d in which the partner decides its TEST_DONE, at a
sideband latency of L cycles between the PHY pins, the partner takes this
end's RETRAIN in TEST_WAIT for a retrain from d - L - 7 on, and this end still
lacks that TEST_DONE up to d + L + 7. The testbench run ``retrain_windows``
takes a retrain at the first, middle and last cycle of the window before the
send (d - L - 7 to d - 1) and of the window with the TEST_DONE on its way (d
to d + L + 7), with this end in LANE_TEST and in TEST_WAIT, at 4 and 16
cycles. In TEST_WAIT this end sent its own TEST_DONE L + 8 cycles before d,
so its first retrain in the window before the send is at d - L - 4. Every
case takes the extra round and trains in 780 to 852 cycles (bench check of
``d2d_adapter`` on the RTL of commit 92b6a53).

The software bit is taken only while ``pm_awake`` is high and no answer to
the partition's own LINK_RESET is awaited. Otherwise it stays set and is
taken later. While ``pm_awake`` is low, CRC failures are not counted (see
Retry and replay), so the threshold cannot start a retrain either. A deskew
failure or a lock timeout still retrains during a wake, because nothing else
would recover a wake whose deskew fails.

Retry and replay
----------------

Sequence numbers are 8 bits and run from 0 after each link-reset. The window
of 32 flits is far inside half the number space. The receiver keeps the next
expected sequence number E and classifies every data flit whose CRCs both
pass by d = (E - s) mod 256:

.. list-table::
   :header-rows: 1

   * - Received flit
     - Action
   * - DATA, CRCs good, d = 0
     - commit to the staging FIFO, E = E+1, ack it
   * - DATA, CRCs good, 1 <= d <= 32 (duplicate)
     - drop, owe an ack so the current ack is repeated, no NAK, count in
       ``DUPLICATES``
   * - DATA, CRCs good, any other d (gap ahead)
     - drop, NAK
   * - DATA, CRCs good, d = 0, a beat found no room in the FIFO
     - drop, NAK
   * - any flit with a CRC failure, NOPs included, while ``pm_awake`` is
       high
     - drop, NAK, count in ``CRC_ERRORS``
   * - any flit with a CRC failure while ``pm_awake`` is low, which is
       from the power manager's own SLEEP_REQ or SLEEP_ACK until it is awake
       again (after a refusal, or at link up after the wake)
     - drop, neither counted nor naked, because the partner may already
       have parked its lanes
   * - NOP, CRCs good
     - act on its ack and NAK flag only

A NAK is sent once, as the NAK flag in the next slot's header with byte 1
naming the last good flit. No second NAK is sent until a good in-order flit
has arrived; a good in-order flit dropped for want of room is itself naked,
so each stall that overflows the FIFO costs one replay round trip.

A data flit can fail its CRC while ``pm_awake`` is low only before the sleep
is agreed, when the partner has not yet seen the SLEEP_REQ. The partner then
refuses the request, because the flit is unacknowledged, and its replay timer
resends the flit.

The duplicate rule matters after a retrain that lost acks. Without it, the
receiver would nak every replayed flit that it already holds, the sender would
replay the following flits as well, and every flit would cross the link twice
(128 bits a cycle) for as long as traffic lasts.

On a NAK, or when the replay timer expires, the TX replays every
unacknowledged flit, oldest first and back to back, and offers data slots
again after the last replayed flit. A NAK during a replay restarts it from the
oldest flit.

A window kept through a retrain or a sleep is replayed before any data offer.
The replay request is set in every cycle in which the link is not ACTIVE and
the window is not empty, and held until a replay slot takes it, so the first
slot decided in ACTIVE replays the oldest unacknowledged flit even when that
decision falls in the very cycle ACTIVE is entered. The request also covers a
flit accepted from an offer made just before the link left ACTIVE, whose slot
on the lanes was cut by the change to the lane test pattern.

The slot decision works from the window snapshot of the cycle before it
(count 6). Only acks change the window in between, so a replay can resend one
or two flits that were acked in that cycle. The receiver drops them as
duplicates.

The replay timer counts cycles in ACTIVE with a non-empty window and no ack
progress, paused while a replay runs, against ``REPLAY_TIMEOUT`` (default
512, 0 disables it). It recovers a lost NAK or ack.

Replay timing
~~~~~~~~~~~~~

Because slot content is fixed at the offer, a NAK (or the timer) takes the
first slot whose slot decision comes after the CRC0 check of the flit that
carries the NAK. The replay pipeline is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Cycle (slot with its offer point at X)
   * - decision
     - slot decided as a replay
     - X-1
   * - N0
     - replay read address formed
     - X+3
   * - N1
     - retry SRAM address
     - X+4
   * - N2
     - retry SRAM data
     - X+5 (in place of T2)
   * - T3, T4, T5
     - header and CRC, CRC insert, lane output register
     - X+6 to X+8

The first replayed beat is on the pins 5 cycles after N0. Let K be the cycle
of the CRC0 check of the flit that carries the NAK. The NAK is registered and
visible in K+1, and is taken by the first slot decision in K+1 or later. The
decision for the offer point X is made in X-1, so the earliest replay slot has
X = K+2 and the latest X = K+9, and N0 = X+3. The wait from the CRC0 check to
N0 is therefore 5 to 12 cycles. On one trained link the phase between the
partner's slots and ours is fixed, so a link sees a single value, which can
change across a retrain.

The testbench run ``nak_phase`` steps the NAK's arrival through all eight
phases of the slot and sees every wait from 5 to 12 cycles (``FIGURE
crc0_to_n0_max_cycles 12`` at commit 7bec532), so the RTL reaches the bound
and never exceeds it. The pipeline model found at most 11, one cycle less,
because it takes the slot decision in the offer cycle itself. The RTL decides
in X-1 and registers the decision into ``flit_in_offer``, so between the CRC0
check and the offer a NAK passes two registers in the RTL and one in the
model (Protocol model check, finding 2).

The CRC0 check comes exactly 4 cycles after the flit's beat 3 reaches the
pins: with beat 3 on ``phy<m>_rx_lane`` in cycle A (the cycle in which its
last bit arrives on the latest lane), K = A+4. A testbench that sees only the
pins takes N0 and the figure ``replay_latency_cycles`` from these rules:

#. A is the cycle in which beat 3 of the flit that carries the NAK is on
   ``phy<m>_rx_lane``, and K = A+4.
#. The offer points X of module m are the cycles 8 before the first beat of
   each of its slots on ``phy<m>_tx_lane``. The replay slot is the first one
   with X >= K+2.
#. N0 = X+3. ``replay_latency_cycles`` is the cycle of the first replayed beat
   on ``phy<m>_tx_lane`` less N0, and must be 5. A replay that starts a slot
   later than the rule gives reads 13.

The first replayed beat therefore follows the NAK's beat 3 at the pins by 14
to 21 cycles.

Sleep and wake
--------------

The top's link power manager runs one instance per module with four states,
which ``PM_STATUS`` reports: awake, requesting, asleep and waking. It takes
only registered inputs: ``link_up``, ``link_idle`` and ``link_parked`` as
registered in the top, and its module's own copies of ``PM_CTRL``,
``IDLE_THRESHOLD``, ``PM_WAKE`` and ``SOFT_RESET``. Each spine slice
registers these copies one cycle behind the register file, because the
control bits would otherwise cross the 905 um die in one cycle. A register
write therefore reaches the power manager, the holding queue and the reset
logic of its module one cycle later than the register reads back.

Idle
~~~~

A module is idle in a cycle when all of the following hold:

* the partition reports ``link_idle``, which is registered and is 1 in
  ACTIVE when its TX has no unacknowledged flit, no replay pending or
  running, no replay slot in N0 to N2 and no data or replayed flit in T2 to
  T5, and its RX has an empty staging FIFO (committed and partly written),
  an empty output register, no data flit at the check stage, no NAK owed and
  no ack owed (a flit accepted or a duplicate dropped since the last header
  sent),
* the holding queue is empty,
* no fabric flit is being accepted, in progress, in T0 or in T1,
* no partition-bound sideband message waits in the top.

An offered slot that carries a NOP never lowers ``link_idle``, and a data
flit lowers it from T2 on. A flit exists only from its acceptance in X+2,
and the top covers it from there (ready pulse, T0, T1). The partition offers
every slot while it is active, so a ``link_idle`` that counted offers would
fall in every slot and no idle run would reach the threshold.

Entry
~~~~~

With auto-sleep enabled (``PM_CTRL``), the power manager counts consecutive
idle cycles in a 16-bit timer and sends SLEEP_REQ after ``IDLE_THRESHOLD`` + 1
of them (the default 256 gives 257). The timer is loaded from the threshold
whenever the module is not idle, not awake or has auto-sleep off, so a new
threshold applies from the next idle run. The power manager takes no sleep
decision while ``fab<m>_tx_ready`` is high, nor in the cycle after an offer,
because the bypass ready pulse for that offer is decided in that cycle. Queue mode's ready is registered from the mode of the cycle it stands in, so
ready is low from the first cycle of stream mode (after a refusal, a wake or
at link up) unless it is a bypass pulse, and an idle module answers a
request in that cycle with SLEEP_ACK. An
offer that the fabric leaves unused does not end the idle run. From the
request until a refusal or a wake, new fabric flits go into the holding queue
and not to the bypass.

A module that receives SLEEP_REQ while awake answers SLEEP_ACK if it is idle
and has auto-sleep enabled, and SLEEP_NAK otherwise. A request that reaches
the power manager in the cycle after an offer at X (X+1) or in the cycle of
its bypass ready pulse (X+2) waits until the slot's flit, if any, is in T0. It
is decided in X+3 when the offer got a bypass ready pulse and in X+2
otherwise, at most two cycles late. The transitions are:

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Next state and action
   * - awake
     - idle count reached
     - requesting, send SLEEP_REQ
   * - awake
     - SLEEP_REQ, module idle, auto-sleep on
     - asleep, send SLEEP_ACK
   * - awake
     - SLEEP_REQ otherwise
     - awake, send SLEEP_NAK
   * - requesting
     - SLEEP_ACK, or a crossing SLEEP_REQ (not answered)
     - asleep
   * - requesting
     - SLEEP_NAK
     - awake, the queue drains if it holds flits
   * - requesting
     - LINK_RESET request from the partner
     - awake, because the reset partner will not answer the request
   * - requesting
     - WAKE_REQ
     - waking, answer WAKE_ACK
   * - requesting
     - partition-bound message or software wake
     - remembered, wakes the module once it is asleep as below
   * - asleep
     - partition-bound message, now or remembered
     - waking at once, no WAKE_REQ
   * - asleep
     - any other wake cause, partition parked
     - waking
   * - asleep
     - any other wake cause, partition not yet parked
     - remembered, ``pm_sleep`` stays high, waking once ``link_parked``
       is seen
   * - asleep or waking
     - SLEEP_REQ
     - send SLEEP_NAK in the next cycle without another message
   * - waking
     - ``link_up`` high
     - awake

In the asleep state the power manager raises ``pm_sleep``. The partition
parks when it is ACTIVE and idle: it drives its lanes to 0, raises ``park``
and reports ``link_parked``. The root gate closes only once ``link_parked``
is high, so it can never stop a partition that still holds a flit. The retry
SRAMs stay powered and all partition state is kept.

The gate is open unless the module is asleep with its partition parked. It is
also held open while the partition is in reset, during a register access and
while a partition-bound message waits.

Both ends are idle when they agree, so after the agreement the lanes carry
only NOPs in both directions, and the partition makes no data offer while
``pm_sleep`` is high. One end can park up to one sideband latency before the
other, and the later end then receives lanes at 0. The power manager holds
``pm_awake`` low from its own SLEEP_REQ or SLEEP_ACK until it is awake again,
and meanwhile the RX neither counts nor naks CRC failures and a software
retrain waits, so the parked lanes cause no error and no retrain.
``pm_awake`` is a register loaded with "next state is awake", and the
partition registers it once more.

Wake
~~~~

Any of these wakes a sleeping module:

* a flit in its holding queue,
* WAKE_REQ from the partner,
* a partition-bound message (opcodes 0x10 to 0x1F) from the partner, such as
  LINK_RESET,
* the software wake bit (``PM_WAKE``),
* a partition-bound message or software wake remembered from the requesting
  state.

The gate opens on entry to the waking state. Two cycles later ``pm_wake``
pulses for one cycle, ``pm_sleep`` falls in the same cycle, and the power
manager sends WAKE_REQ, or WAKE_ACK when it is answering the partner's
WAKE_REQ. A WAKE_REQ that arrives after its own WAKE_REQ has gone is taken as
the answer, and no WAKE_ACK is sent. The partition leaves PARK for DESKEW with
its stored maps, without a new lane test, and after FRAME_LOCK replays from the
oldest unacknowledged flit. The window therefore survives sleep. The module is
awake again once ``link_up`` is high.

A wake cause can arrive after the sleep was agreed but before the module's
own partition has parked, for example a fabric flit for the holding queue in
the cycles between a SLEEP_ACK and the park. Waking at once would send the
parked partner into DESKEW against lanes that are still active. The power
manager therefore holds such a wake until it sees ``link_parked``, and keeps
``pm_sleep`` high meanwhile, so that the partition can still park. The
partition takes ``pm_wake`` in PARK only. The hold is short, because both
ends were idle when they agreed and no data flit can reach the partition
afterwards. A flit waiting in the staging FIFO behind a stalled
``fab<m>_rx_ready`` cannot delay the park, because it clears ``link_idle``
and the module then neither asks to sleep nor agrees.

A partition-bound message is the exception. It wakes the module at once,
because its sender is awake or already waking, and the wake sends no
WAKE_REQ (only WAKE_ACK if a WAKE_REQ came too). The message itself (a
LINK_RESET request or RETRAIN) takes the partition to LANE_TEST, so a
``pm_wake`` that reaches it outside PARK is ignored.

An AHB access to a sleeping module's registers opens its gate for 7 cycles
and changes neither the power state nor the link.

Holding queue
-------------

Each module has a holding queue of 32 flits in one ``fakeram7_256x256``
(256 entries of one beat). The top takes the mode from registered state, with
stream mode meaning the power manager is awake and ``link_up`` is high:

.. list-table::
   :header-rows: 1

   * - Mode
     - When
     - ``fab<m>_tx_ready``
   * - queue
     - not in stream mode (requesting, asleep, waking, training, replay)
     - high while fewer than 32 flits are queued, no flit is in progress on
       the port and no drain is active
   * - drain
     - stream mode, queue not empty
     - low, the oldest queued flit answers each offer
   * - bypass
     - stream mode, queue empty
     - high for one cycle per offer (X+2)

In queue mode ready may rise in the cycle after beat 7, so flits can follow
back to back. The beats are written from T0. In drain mode the SRAM is
addressed in X+2 to X+9 for the offer at X, its data is valid in X+3 to X+10,
and T1 holds the beats in X+4 to X+11, the same cycles as a bypassed flit.
The count includes a queued flit from A+2 for its acceptance in A, and drops
a drained flit from X+9 for the offer at X. ``QUEUE_STATUS`` shows it.

The single port is never asked to read and write in the same slot. A drain
starts only in a cycle with no beat for the queue at the port, and ready for
queue writes stays low while a drain is active. An offer that meets a write
still in progress, or that arrives when neither bypass nor drain applies, gets
no ready and no data and carries a NOP. The fabric waits while the queue
drains. Sharing the port between drain and new writes would halve the
throughput after a wake with a full queue (one flit every 16 cycles), and the
queue would never empty.

At full rate the fabric fills an empty queue in 256 cycles, which is longer
than a wake (about 200 cycles, see Link training). When the queue is
full, ``fab<m>_tx_ready`` stays low and the fabric waits. No flit is dropped.
After a wake with a full queue the fabric is held for 32 slots (256 cycles)
while the queue drains.

RX staging and backpressure
---------------------------

The staging FIFO must hold a whole flit, because a flit is released only
after its CRC1 check while the next flit keeps arriving. It has 10 entries and
the output register. A beat of an arriving flit finds room while the committed
beats and the written beats of that flit are fewer than 10. With
``fab<m>_rx_ready`` high the FIFO holds 8 beats in steady state, so full rate
needs no NAK, and the 2 spare entries absorb a short stall.

When the fabric holds ``fab<m>_rx_ready`` low for longer, the FIFO fills. A
flit with a beat that finds no room is dropped and naked, so fabric
backpressure becomes replay and no acked flit is ever dropped. The cost is one
replay round trip for each stall that overflows the FIFO.

Resets
------

All resets are synchronous and active low. ``core_rst_n`` is timed like a
fabric input. The top registers it in its reset pipeline and sends a
registered copy to each partition, so no reset path is long. ASAP7 scan flops
have no asynchronous reset, which is a second reason to keep every reset
synchronous. No port accepts a transfer while the logic behind it is in
reset.

A partition's reset needs clock edges. The top therefore forces the module's
root gate open before a chip or soft reset reaches the partition, and holds
the partition's ``core_rst_n`` low for at least 64 edges that pass the root
gate. The power manager of that module is reset to awake with its gate open.
Without the open gate, a module asleep would keep its old sequence numbers
through a soft reset, while the partner restarts at 0 after the link-reset,
and no flit would ever be accepted again.

The hold of 64 edges is longer than a sideband round trip (twice 16 cycles
plus the queues and registers of both tops). The answer to an earlier
LINK_RESET of the same end therefore arrives while the partition is in reset
and is lost there, and it is never taken as the answer to the request that
follows the new reset. The plan had 8 edges, and the message model found the
failure (Protocol model check, finding 3).

Chip reset
~~~~~~~~~~

``core_rst_n`` resets the whole adapter: the four partitions, the holding
queues, the power managers, the sideband engines, the register file and the
AHB slave. The root gates reset to open, so the partitions see the reset on
every edge.

``core_rst_n`` must be held low for at least 16 cycles. The top's reset
pipeline and the partition hold counter need about 9 edges to settle from an
unknown power-up state, and the four-state netlist simulation (``make
reset-sim``) found ``fab<m>_tx_ready`` still unknown 62 cycles after a pulse
of 8 cycles, and every control output known after a pulse of 16. In the
recorded run of release 1.2 it read the netlists with the partition reset
hold of 64 edges: with ``core_rst_n`` low for 16 cycles, all 19 held control
outputs were known from cycle 4 of the reset at the latest (``phy<m>_park``)
and stayed known through the 64 cycles checked after the release.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``core_rst_n`` sampled high (AHB data phase state machine out of
       reset)
     - edge E
   * - registered chip reset low, top logic out of reset
     - after edge E
   * - module resets low
     - after edge E+1
   * - partition ``core_rst_n`` high, after the 64 gated edges E+1 to
       E+64
     - after edge E+64
   * - partition's own registered reset high
     - after edge E+65
   * - LINK_RESET request on ``sb_tx_valid``, partition in LANE_TEST
     - after edge E+66

A chip reset loses every flit inside the adapter:

* flits in the four holding queues and the ingress registers,
* flits in the retry windows, which the partner has not acknowledged,
* flits in the RX pipelines and staging FIFOs, which the adapter may already
  have acknowledged, including a flit partly delivered on ``fab<m>_rx``.

A fabric transfer on ``fab<m>_tx`` that started before the reset is counted
out by the ingress beat counter, which keeps counting in reset, so the first
transfer after the reset starts on a flit boundary. After 8 cycles of chip
reset the counter is cleared outright, which is later than any started flit
can last. ``fab<m>_tx_ready``, ``fab<m>_rx_valid`` and the ready to the
partition's FIFO are low from the cycle after the edge that first samples
``core_rst_n`` low (cycle 1, the first cycle of the registered chip reset),
and ``fab<m>_rx_valid`` stays blocked until the partition has left reset. The fabric is expected to reset its own beat count on
``fab<m>_rx`` with the same reset.

The AHB slave's address phase registers and its data phase state machine are
reset by ``core_rst_n`` directly, and every other top flop by the registered
chip reset. Each spine slice takes its own copy of that register, which
stands by the slice's fabric pins, since one register could not reach the
ports of all four slices in the first cycle of the reset. Each copy is
loaded from ``core_rst_n`` at the west reset pin within one cycle; for
``u_slice3``'s copy, 780 um away, the top's clock delays the copy's edge
(Clock tree). A word transfer in the first cycle after the reset is
therefore accepted and takes effect, and its data phase holds
``ahb_hreadyout`` low until the addressed logic has left reset.

Module soft reset
~~~~~~~~~~~~~~~~~

Bit m of ``SOFT_RESET`` resets partition m and module m's holding queue,
sideband engine and power manager in the top, and leaves the AHB slave, the
register file and the other three modules running. It takes effect only at a
flit boundary on both fabric ports:

#. Setting the bit lowers ``fab<m>_tx_ready`` from the third cycle after
   the write (a+5 for an address phase in a), in every queue mode, because
   the slice acts on its registered copy of the bit. A transfer already
   started on ``fab<m>_tx`` finishes.
#. The top counts beats taken on ``fab<m>_rx`` modulo 8. At the next flit
   boundary it blocks ``fab<m>_rx_valid`` and ``flit_out_ready`` with an AND
   gate in the feedthrough, before the next beat can move, so the fabric
   never sees part of a flit.
#. Once ``fab<m>_rx`` is blocked, ``fab<m>_tx_ready`` is low, no ingress flit
   is in progress and T0 is empty, the top applies the module reset. It
   empties the holding queue, resets the sideband engine and the power
   manager (awake, gate open) and pulls the partition's ``core_rst_n`` low.
#. The partition reset stays low while the bit is set and for at least 64
   gated edges. Clearing the bit at write edge W releases the partition's
   ``core_rst_n`` after edge W+3 when the 64 edges have passed (slice copy,
   module reset and reset register), and otherwise once they have.
   ``fab<m>_rx`` stays blocked until the partition has left reset. The
   partition then sends its LINK_RESET request and trains.

A bit that is cleared before step 3 has been reached has no effect, and the
reset is never applied. Clearing the bit lifts the block on ``fab<m>_rx``, and
``fab<m>_tx_ready`` follows its queue mode again. The partition, the holding
queue, the sideband engine and the power manager are untouched, no flit is
lost and no LINK_RESET is sent. Word accesses to module m get ERROR only while
the bit is set.

The slice acts on its own copy of the bit, one cycle behind the register
file. A bit cleared by a write that lands at the end of cycle W therefore
still applies the reset when both ports reach their flit boundary in W+1.
That reset then runs in full: ``fab<m>_rx`` stays blocked until the partition
has left reset, and a word access to module m waits for it and reads reset
values. Software that sets and clears the bit within a few cycles while flits
are in progress cannot tell in advance which of the two cases it gets. In the
testbench run ``soft_reset``, 5 of 8 pulses of 6 cycles took effect in full
traffic and 6 of 8 with spaced flits (runs record "Class 4: tests and
mutants"). A pulse that took effect is seen as a LINK_RESET request and a new
training. Software that needs the reset must keep the bit set until the
fabric has finished its flits on both ports.

Because a reset can still be applied from the slice's copy after the register
file's bit has cleared, the top holds two paths while that can happen:

* The egress block on ``fab<m>_rx_valid`` and ``flit_out_ready`` is requested
  by the slice's copy of the bit, by the module reset and by the partition
  reset. The block therefore holds without a gap from the flit boundary
  until the partition has left reset, and no beat leaves the staging FIFO as
  the partition goes into reset.
* The AHB slave starts no access to module m while bit m was set in any of the
  last 3 cycles. A reset applied from the slice's copy reaches the partition
  at most 3 cycles after the bit cleared in the register file, and from then
  on the slave's registered copy of the partition reset shows it. The first
  access after a clearing write can wait up to 3 cycles longer, which the
  interface document allows.

Both terms come from flops (the module reset register, and a three-cycle
history of ``SOFT_RESET`` in the AHB slave), so no long path is added.
The frozen RTL had neither. Its egress block lifted one cycle too early, one
beat left the staging FIFO as the partition went into reset, and the egress
beat count was left at 1, so the fabric's flit framing was lost for good. An
access to module m decided on the cleared bit started while the partition
went into reset, got no acknowledge, and every later AHB access waited for
ever. ``soft_reset`` found the fault, and the fix is in commit 8ce2d68
(design review, C6).

The slice takes the partition's ``link_up``, ``link_idle``,
``link_parked``, ``flit_in_offer`` and ``sb_tx_valid`` as low from the module
reset until the partition has left reset. The partition registers its reset
once more, so its outputs show its state from before the reset for the first
two cycles of the partition reset, and a module reset applied from the slice's
copy can last a single cycle. The holding queue therefore stays in queue mode
through the reset, and a flit that the fabric hands over after the reset was
applied waits in the queue and is delivered after the training.

If the fabric holds ``fab<m>_rx_ready`` low in the middle of a flit, the soft
reset waits for it. Sideband messages for the partition that arrive while it
is held in reset are lost, which is harmless because it starts with its own
LINK_RESET, and the hold of 64 edges makes sure that a reply to an earlier
request is among them. A soft reset of module m loses:

* flits in module m's holding queue and the flit that finished on
  ``fab<m>_tx`` after the bit was set,
* flits in partition m's retry window,
* flits in partition m's RX pipeline and staging FIFO that were not delivered
  before the flit boundary, although the partner may already have seen them
  acked.

The AHB slave decides between ERROR and an access in the first wait state,
from the register file's own ``SOFT_RESET`` bit. A word access to module m
gets the ERROR only if the bit is set in that cycle. Once the bit is clear, a
word access waits for the 3 cycles above and until the partition has left
reset, and then completes with OKAY, so the first word access after the
clearing write never gets an ERROR.

Link-reset
~~~~~~~~~~

After any reset, chip or module, training starts with a LINK_RESET request
to the partner (payload bit 8 clear, bits [7:0] 0, because the reset end has
no count left). The partner answers every request with a LINK_RESET reply
(payload bit 8 set) at its next free message slot. The answer is needed
because a message that the partner sent before it saw the reset (a
SLEEP_NAK, a TEST_DONE of the previous training, the reply to an earlier
request) can arrive after the reset and would otherwise be taken as current.

The end that was reset:

* discards every partner message other than LINK_RESET until the answer
  arrives, which is a reply or a crossing request,
* stays in LANE_TEST while it waits,
* sends the request again 64 cycles after the last one when no answer has
  come, and restarts its lane test with it. A request that reached the
  partner while the partner was itself held in reset was lost, and the
  restart keeps the two lane tests together,
* takes a software retrain only after the answer,
* ignores a reply that arrives while it awaits none.

The end that receives a request, in any state:

* resets its RX sequence state at once and drops a partly received flit,
* keeps the flits already committed to its staging FIFO and delivers them,
  so a flit that the fabric has started to take finishes and the next flit
  starts on a flit boundary,
* drops its retry window at the next slot decision. The top's delivery on
  ``flit_in`` is never cut, so its ingress stays aligned, and a flit in
  delivery counts in the dropped window,
* loads ``LOST_FLITS`` as described below,
* restarts both sequence numbers at 0 and sends ACK valid 0 until it has
  accepted a flit,
* sends the reply,
* goes to LANE_TEST,
* in the top, returns its power manager from requesting to awake, because the
  reset partner will not answer a pending SLEEP_REQ, or is woken at once if
  it sleeps, without a WAKE_REQ.

``LOST_FLITS`` is loaded in the cycle the window is dropped, with the number
of flits in the TX window at that moment plus 1 if a data flit was partly
received in the cycle the LINK_RESET was taken. The TX window holds every
flit whose sequence number was assigned (in X+4 of its slot) and that no ack
has yet covered, so it includes a flit still in delivery on ``flit_in`` and
flits that the reset end had already accepted or even delivered but whose ack
had not come back. The count is therefore the flits whose delivery this end
cannot confirm, not the flits certainly lost. It never includes flits in the
holding queue, and a link-reset that finds the window empty and no flit
arriving loads 0. The load wins over a clearing write in the same cycle.

Flits in the partner's holding queue are kept and sent after training. When
both ends are reset close together, each takes the other's request as its
answer, replies and restarts LANE_TEST, and the extra replies are ignored. If
one request arrived while the other end was still held in reset, it was lost,
and its sender resends it after 64 cycles. Retrain and wake send no LINK_RESET
and keep the window.

Clocks, modes and test
----------------------

``clk_core`` is the only functional clock, 1000 ps, with 30 ps setup and
10 ps hold uncertainty and 5% OCV. Nothing is asynchronous, so there is no
clock-domain crossing. There are two modes. In ``func`` the design runs at
1.0 GHz. In ``shift`` the same port carries a 10 ns scan clock and
``scan_en`` is 1. Capture uses ``func`` timing. Both modes are timed at SS
(0.63 V, 100 C, max RC) and FF (min RC).

Each partition's clock passes a root clock gate (``clock_gate`` over
``ICGx1_ASAP7_75t_R``) in the top, whose test enable is
``test_mode | scan_en``. RTL clock gates take the same test enable.

Full scan. Flops become ``SDFH`` scan flops after the floorplan, and the
chains are stitched by placement, 8 chains in each partition and 8 in the top.
Top chain k starts at ``scan_in[k]``, runs through the top's own segment and
then through chain k of ``u_module0``, ``u_module1``, ``u_module2`` and
``u_module3``, and ends on ``scan_out[k]``. A lock-up latch
(``DLLx1_ASAP7_75t_R``) stands at each entry into a partition, clocked by the
clock of the element that launches into it, so that a shift survives the skew
between the top's tree and the partitions' gated clocks. No latch stands
before ``scan_out[k]``, because the tester captures that port and no flop of
another clock edge follows it. A latch there would only turn the port into a
half-cycle path. ``SDFH`` has only an inverted output, so a chain with an odd
number of flops inverts, and the scan shift simulation accounts for it.

Synthesis ties the test enable of the clock gates that it infers low. The
layout flow connects every such test enable to ``scan_en`` when it swaps in
the scan flops, because the registers behind these gates would otherwise not
shift. The root gates keep ``test_mode | scan_en`` from the RTL.

The scan ports (``scan_in``, ``scan_en``, ``test_mode`` and ``scan_out``) move
only in ``shift``, which sign-off times with its 10 ns clock. The flow's own
constraints, which synthesis and layout read with the mission clock, give
paths from and to these ports ten cycles (hold at the launch edge), with that
reason written beside them. Sign-off's ``shift`` mode timing of the same paths
at 10 ns is the check that the exception is safe. At one cycle the path from
``u_module3`` to ``scan_out`` across the die was the worst end of the top and
kept repair off the mission paths (runs record "First placement of both
levels").

The shift constraints hold ``SE`` at 1 on every scan flop, those of the
partitions included, and leave ``scan_en`` and ``test_mode`` free. Holding
the ports instead would hold the test enable of every clock gate at 1, and
the timer passes no clock edge through such a gate, so the partitions, the
lock-up latches and every register behind a gate would go untimed. Free, the
gates pass the clock as they do in shift. ``make shift-clocks`` reads each
level's routed layout with its shift constraints and fails if any flop,
latch, SRAM or partition clock pin has no clock edge or if any endpoint is
unconstrained.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception of the constraints, with its reason (the reasons are written
beside each in ``constraints/``):

* ``func``, both levels: ``scan_en`` and ``test_mode`` at 0 by case
  analysis. Scan shift and test mode are off in mission mode.
* ``shift``, both levels: ``SE`` of every scan flop at 1 by case analysis.
  Every scan flop takes ``SI`` in shift, and the ports stay free so that the
  clock gates pass the clock.
* ``func``, top: false paths to every ``SI`` pin and through every
  partition's ``scan_in``. With ``scan_en`` at 0 no scan flop captures
  ``SI``, so these paths carry no mission data; ``shift`` times them.
* ``func``, top: false path to the D pin of every lock-up latch
  (``scan_lockup_*``). Each latch's only load is one partition's
  ``scan_in``, which the partition never captures with ``scan_en`` at 0.
  ``make lockup-loads`` (``scripts/lockup_loads.py``) checks on the routed
  netlist that each of the 32 latches loads nothing else, and fails on a
  netlist in which a latch has a second load. Timed, the path was a
  half-cycle path against the latch's opening edge and the worst func path
  of release 1.2 (+18.9 ps, with no mission data on it). ``shift`` keeps
  timing it.
* Flow constraints (synthesis and layout), both levels: ten cycles for
  setup, and hold at the launch edge, on paths from ``scan_in``,
  ``scan_en`` and ``test_mode`` and to ``scan_out``, since these ports move
  only in ``shift``, whose clock is 10 ns. In the top the same on paths to
  the partitions' ``scan_in``, and no setup into the lock-up latches (hold
  stays timed, so that the layout repairs hold into them for shift).

None of them lies on a mission path within one clock: each rests on the
case analysis of ``scan_en``, which sign-off's ``func`` mode applies, and
sign-off's ``shift`` mode times the same paths at 10 ns.

Floorplan and sizes
-------------------

The plan's sizes were derived from the kit's LEF sizes and the planned cell
counts. The outlines below are the ones the floorplan scripts built, frozen
since RTL freeze, and each figure names the run it comes from. Every figure
that uses the abstract SRAM models is an estimate.

Cell count
~~~~~~~~~~

The plan gave the partition about 24,000 cells. That was an estimate, made
before any RTL, and synthesis corrected it. The RTL of release 1.2
synthesizes to 33,218 standard cells at ``DESKEW_DEPTH`` 2 (the size check of
the partition's sign-off, and the synthesis report's 33,222 less the four
SRAMs). Every allowed depth lies between about
33,000 and 36,000: the sweep of the runs record "Synthesis and DESKEW_DEPTH"
gave 33,160, 33,768, 34,782, 35,228 and 35,703 cells for depths 2 to 6 (SRAMs
included). The depth is therefore 2, and the partition's planned size is
corrected to about 33,000 cells, about 148,000 for the block. No function was
padded or cut to move the count.

The count by unit shows where the estimate fell short. Synthesis keeps the
RTL instance path of every register and SRAM but not of the logic between
them, so ``scripts/cell_breakdown.py`` derives the breakdown from the
netlist: a register or SRAM counts in the unit its name gives, and every other
cell in the unit whose registers, SRAMs or clock gates it feeds. The table is
that script's output on the partition's synthesized netlist
(``python3 scripts/cell_breakdown.py --netlist build/synth/d2d_module/synth.v
--top d2d_module``), on the synthesis that the sign-off of release 1.2 read.
The script counts the four SRAMs in ``u_retry_buffer`` and gives 33,222 in
all. The table leaves the SRAMs out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Registers
     - Clock gates
     - Other cells
     - Total
   * - ``u_rx_lanes``
     - lane input register, 68 PRBS checkers with run detectors, error
       counters, RX repair map
     - 1,995
     - 186
     - 8,235
     - 10,416
   * - ``u_rx_deskew``
     - 68 per-lane delay lines and marker search
     - 1,507
     - 1
     - 4,590
     - 6,098
   * - ``u_rx_flit``
     - CRC and sequence checks, ack and NAK, staging FIFO, output register
     - 3,184
     - 485
     - 2,402
     - 6,071
   * - ``u_tx_lanes``
     - striping, TX repair remap, PRBS and deskew patterns, lane output
       register
     - 885
     - 0
     - 2,159
     - 3,044
   * - ``u_tx_flit``
     - slot decision, window, header and CRC insertion
     - 882
     - 15
     - 1,778
     - 2,675
   * - ``u_rx_remap``
     - RX repair remap and the beat's CRC data term
     - 337
     - 0
     - 1,407
     - 1,744
   * - ``u_module_regs``
     - register slice
     - 228
     - 38
     - 1,187
     - 1,453
   * - ``u_link_fsm``
     - link state machine
     - 249
     - 24
     - 398
     - 671
   * - ``u_retry_buffer``
     - retry buffer control (the four SRAMs are not counted here)
     - 10
     - 2
     - 41
     - 53
   * - shared
     - logic that feeds more than one unit
     - 0
     - 0
     - 984
     - 984
   * - other
     - the partition's registered reset (1), ``scan_out`` buffers (8)
     - 1
     - 0
     - 8
     - 9
   * - total
     -
     - 9,278
     - 751
     - 23,189
     - 33,218

The per-lane logic (``u_rx_lanes``, ``u_rx_deskew``, ``u_rx_remap`` and
``u_tx_lanes``) takes 64% of the partition, and the RX flit path with its
10-beat staging FIFO another 18%. The plan sized none of these from RTL.

Partition outline
~~~~~~~~~~~~~~~~~

The floorplan script sizes the core from the synthesized netlist: cells and
macros at 53% of the core, three times as wide as tall, snapped to whole rows
and sites, with a margin of 1.08 um (four rows) to the die edge. The method
was frozen at RTL freeze, so the outline follows the synthesized area to the
site, and the locked limits hold the partition's die to at most 15,600 um^2
and the top's to at most 155,500 um^2.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built
   * - cells
     - 24,000 at 0.18 um^2 (estimate)
     - 33,218 at ``DESKEW_DEPTH`` 2
   * - core
     - 200.02 x 66.96 um
     - 211.734 x 70.740 um (3,921 sites by 262 rows)
   * - utilization at the start
     - 53.2%
     - 52.99%
   * - die
     - about 200 x 67 um
     - 213.894 x 72.900 um (15,592.9 um^2)
   * - cells placed, utilization after placement and repair
     -
     - 39,934 cells, 61.8%

The built column comes from the partition's sign-off in the recorded run of
release 1.2 (die, core, placed cells and utilization) and from ``make
targets`` in the same run (starting utilization,
``scripts/start_utilization.py``, 7,937.4 um^2 of cells and macros over
14,978.1 um^2 of rows). The core is four sites wider than the 211.518 um of
release 1.0, whose netlist held 7,930.2 um^2 of cells and macros (closure run
of release 1.0). The synthesized cells average 0.155 um^2 against the 0.18
assumed (runs record "Synthesis and DESKEW_DEPTH"), so the core came out 12%
above the plan while the count came out 38% above it. The scan swap replaces
every ``DFFHQNx1`` (20 sites) by ``SDFHx1`` (25 sites), and the clock tree,
port buffers and hold repair add the rest of the 39,934 placed cells.

Partition placement
~~~~~~~~~~~~~~~~~~~

* Long side south, M1 to M6. Every wide interface is on the south edge,
  because the PHY sits directly below. The edge is bit-sliced: for each
  physical lane, west to east in the PHY's lane-to-bump order, its
  ``tx_lane`` and ``rx_lane`` pins, then the ``flit_in_data`` and
  ``flit_out_data`` bits of the logical lane that the default map places
  there. The repair lanes are interleaved in their physical positions.
* The control pins, the register bus, the sideband and the scan ports sit on
  the south edge near the middle, and ``clk_core`` at its centre.
* Per-lane logic (lane registers, PRBS, counters, deskew) stands above its
  pins.
* SRAM k stands at the north edge above lane group k (about 53 um of edge
  per group), with its pin edge facing the group's logic, and a halo.

The south edge carries 1,291 pins (1,056 lane and flit bits and 235 others) on
the 211.7 um core edge, one pin per 0.164 um, or one in three tracks of M5
(0.048 um pitch).

Top
~~~

The partitions stand in a row, all R0, with channels of at most 12 um. The
spine below them runs along the PHY row and holds the top's logic and the four
``fakeram7_256x256`` (33.25 x 84 um), each under its own partition.

* Spine height. The spine keeps the 352 rows (95.04 um) of release 1.1, so
  the partitions stand at y = 95.04 um and the die keeps its height. The SRAM
  (84 um) stands under the partition's 1.08 um halo with a 2 um halo of its
  own, at y = 7.92 um once its pins are put on their tracks. That leaves
  4.84 um of rows between the 1.08 um core margin and the SRAM's lower halo,
  the band along the die's south edge for the RX lane buffers, against the
  3.24 um that the floorplan script requires.
* Die width. The partitions are placed from an 8 um margin on a 1.728 um grid
  (a common multiple of the site and the M3, M5 and M7 pitches), at x = 8.64,
  233.28, 457.92 and 682.56 um. The partition of release 1.2 is 213.894 um
  wide, so the channels come to 10.746 um and the die is 904.5 um wide.
* Die height. The spine, the partition's 72.9 um and 3.24 um above it for the
  fabric pins and their port buffers give 171.18 um. The die is
  904.5 x 171.18 um (154,832 um^2).
* Pins. PHY buses enter on the south edge under each module, each bit
  straight below the partition pin that it comes from or goes to (675 pins a
  module), fabric ports on the north edge above each module in the
  partition's flit pin order (516 a module), AHB-Lite on the west, and
  ``clk_core`` at the north centre over the channel between ``u_module1``
  and ``u_module2``.
* The fabric buses run on M7 straight over each partition from the north
  edge to the spine. The 516 nets of a module take 15% of the 3,338 M7 tracks
  (0.064 um pitch) over the partition's 213.9 um.
* M1 to M7 carry signals, M8 and M9 carry power.

Spine
~~~~~

The first layout put each queue SRAM on the south edge of the spine just
east of its partition's clock pin. The lanes under it could not be buffered
there, so the router took them round the SRAM through about six repair
buffers, and the register bus crossed up to 700 um of die from the AHB
registers to ``u_module3`` with no register. The spine took about 205 ps
from a PHY pin to a partition's lane pin where the plan gave it 80 ps, and
the partition's port budgets were widened to what the top spent (runs
record "Partition port budgets in flat timing"). The revised spine gives the
partition the plan's budgets back (Boundary budgets):

* Lanes. Every lane runs straight from its PHY pin to the partition pin
  above it, one wire on M5 across the 95 um spine. The ``fakeram7_256x256``
  obstructs M1 to M4 only, so the lanes pass over an SRAM on M5 with no
  detour. The lane nets are held from repair, because a repair buffer can't
  stand over the SRAM. An RX lane has one port buffer (``BUFx6f``) in the
  band of rows along the south edge, next to its PHY pin, so that the PHY's
  driver sees only a short stub and the buffer drives the 95 um wire. A TX
  lane's port buffer stands there too, and the partition's port cell drives
  the wire down to it. Sign-off wants a buffer at every port that switches
  (design review L4).
* Fabric and park. The partition's RX flit stream (``fab<m>_rx_data``) and
  its park request (``phy<m>_park``) leave it for a pin of the top with no
  logic between, and run the same way as a TX lane: on M7 over the partition
  to a port buffer in the rows of the north margin, or straight down to one
  in the south band. The four rows of the north margin (169.02 to 170.10 um)
  hold the fabric pins' port buffers alone: a soft blockage keeps the
  placer's cells out, and each buffer is put next to its pin by hand. The two gates that
  block the fabric handshake during a partition or chip reset (``fab<m>_rx_valid``
  and ``flit_out_ready``) are ``AND2x6`` cells held from repair, with the
  partition's and the top's reset blocks joined by an ``AND2`` ahead of them, each driving
  its wire alone, because repair buffers ahead of and after them took about
  70 ps of the 100 ps that the fabric wires have. The ready gate and the
  port buffer of ``fab<m>_rx_ready`` are SLVT cells, since the 76 um from
  the north pin to the gate leave ``flit_out_ready`` the least setup margin
  of the partition's inputs.
* Queue SRAMs. Each SRAM stands at the top of the spine under its partition,
  24 um east of the partition's middle, clear of the partition's control
  pins (which span about 17 um either side of the middle on M3) and of the
  register stage below them. Its pin edge (west) faces the control pins and
  the queue logic. Below it the band of rows for the lane buffers runs along
  the whole die.
* Register stage. Each spine slice registers the register bus once more
  (``u_slice<m>/u_reg_stage``, one flop on each request and response bit),
  and the layout fences the stage into a region of the spine right under the
  partition's ``reg_*`` pins, 6.48 um deep and 5 um wider than the pins on
  each side. The wire across the die then runs between the top's own flops,
  which have the whole cycle, and the stage reaches the partition's pins in a
  few microns. The stage costs one cycle each way (interface document,
  AHB-Lite slave and Register bus).
* Root gates. Each root gate stands under its partition's clock pin, three
  rows below the trunk, and the register stage's fence starts 2 um east of
  the clock pin so that it doesn't push the gate aside. Besides the pin it clocks the lock-up latches into
  the next partition's scan chains, which stand beside that partition, so
  those latches hang on a buffer of their own next to them, and the net to
  the pin carries no tree buffer.

The top's 15,156 synthesized cells (the register stages add 300 flops) and
the four SRAMs (11,172 um^2) cover about a fifth of the area outside the
partitions. The spine is set by the SRAM height and the die width by the
partitions, not by the top's logic.

Register bus
~~~~~~~~~~~~

Release 1.2 left the crossing between each slice's bus register
(``u_slice<m>/u_reg_bus``) and its register stage to the placer and to the
repair on global routes. Its flops were spread over up to 440 um of spine,
and in two trials of the spine revision the repair built the crossing of
``u_slice3`` as a chain of up to 34 buffers running back and forth along the
spine (-220.6 and -270.5 ps, runs record "Spine revision"). From release 1.3
the top's flow builds the crossing to this plan, from the floorplan alone
(``flow/d2d_adapter/reg_bus.tcl``):

* Ends. The bus registers of all four slices stand in one fence at the west
  end of the spine, x 60 to 100 um and y 38 to 50 um, between the AHB-Lite
  pins (x = 0, y 35 to 60 um) and ``u_slice0``'s register stage, so that the
  AHB slave's registers, its read multiplexer and the bus registers stand
  within about 100 um of each other and of the pins. Each register stage
  keeps its fence under its partition's ``reg_*`` pins (Spine). The fences
  take the cells that synthesis put around the named flops: a cell whose
  every input comes from one end belongs to it (the inverter behind a flop's
  inverted output), then a cell whose every load lies in one end (an enable
  multiplexer, a reset gate or a clock gate).
* Nets. Each slice has 42 request nets from the bus register to the stage
  (``reg_req``, ``reg_write``, 8 address and 32 data bits), 33 response nets
  back (``reg_ack`` and 32 read-data bits), and the clock request from the
  bus register to the slice's power manager, which rides with the request
  bits. The flow stops if it finds another number.
* Distance. From the fence's east edge (x = 100 um) to the west edge of the
  stage fences: 17.6 um for ``u_slice0``, 242.2 um for ``u_slice1``,
  466.9 um for ``u_slice2`` and 691.5 um for ``u_slice3``, plus up to 50 um
  up the spine. The crossing passes over the queue SRAMs of the slices
  between (33.25 um each, 41.25 um with their halos), which block M1 to M4.
* Repeaters. ``BUFx8_ASAP7_75t_R`` (RVT, 0.648 um wide). Stations stand at
  10 um and 110 um east of each SRAM's halo (x = 186.8, 286.8, 411.5, 511.5,
  636.1 and 736.1 um), so that no repeater has to stand over an SRAM and the
  spans alternate between 100 um of open spine and about 125 um with an SRAM
  in it. A slice uses every station that lies more than 20 um from either
  fence, plus a launch station at the driving end: for the request bits
  1 um east of the bus register fence, for the response bits just under the
  stage's fence. A slice whose stage lies within 125 um of the fence with no
  station between (``u_slice0``) gets no repeater. Each station holds one
  repeater for each net, 15 to a row at a 1.296 um pitch; each slice's
  request repeaters use their own rows (``u_slice1`` from y = 54 um,
  ``u_slice2`` from 60 um, ``u_slice3`` from 66 um) and its response
  repeaters the three rows above. That gives 3, 5 and 7 repeaters on every
  net of ``u_slice1``, ``u_slice2`` and ``u_slice3``: 228, 380 and 532
  repeaters, 1,140 in all. The floorplan check holds these counts, the
  master, the fixed status, the chaining and each station's spread.
* Placement and holding. The repeaters are placed on free sites found by
  query in the floorplan, before any cell is placed, and fixed. The
  repeaters and the nets between them are held from repair and resizing, and
  the flow fixes every held cell while the repair on global routes runs. The
  net from the driving register to its launch station stays free, so repair
  may size that register's output stage. Placement, the clock tree and
  repair can change only the first few microns of each crossing.
* Layer. The router chooses the layer: OpenROAD's own commands have no
  per-net layer range, so the plan names none. The router takes the long
  horizontal spans on M4 and M6, and M6 over the SRAMs, which block M1 to
  M4. The delays below are those the timer measured on the layout.
* Delay and slack. At SS one ``BUFx8`` stage with its 100 to 125 um span
  takes 85 to 125 ps on global-route estimates (18 to 22 fF, 35 to 38 ps
  transition), so the seven spans of ``u_slice3`` take about 720 ps of the
  cycle, after the register's clock-to-output (about 100 ps) and before the
  stage's setup (30 to 50 ps) and 30 ps of uncertainty. At FF the same path
  is about half as long, and its hold slack is over 300 ps. The figures of
  the routed layout are in the runs record "Spare cells and the register
  bus", with the path's slack in the layouts with and without spares and in
  one with the spares at another pitch.
* Slice control. A slice's power manager and its own registers (the local
  copies of the top's settings) stand in a region beside the register
  stage, from 60 um west of the stage's fence to the SRAM's halo and from
  y = 52 um up to the fence. Without it, moving the bus registers west drew
  ``u_slice3``'s idle counter and threshold copy 600 um west, and their paths
  from the holding queue missed by 254 ps at placement. The power manager's
  root clock gate stays out of the region, under the partition's clock pin.

Layout base of the top
~~~~~~~~~~~~~~~~~~~~~~

The top is placed and routed from the netlist of release 1.3, which
``flow/d2d_adapter/base_rtl.patch`` makes of the RTL, so that placement,
clock tree, route and the hold and setup stages repeat that release's
layout (49,735 cells). The RTL's later change, the mask of the partition's
outputs during its reset (Module soft reset), then goes in as a scripted
ECO on the setup stage's routed database (``flow/d2d_adapter/mask_eco.tcl``).
Every start cell stays where it is. Each slice gets one ``AND2x2`` beside
each of the five partition pins and an ``AND2x2`` and ``INVx1`` that make the
enable from its module reset and partition reset registers, 28 cells in
all, and the nets whose pins changed are routed again. These nets keep off
the two tracks on each side of the clock trunk's wires on M6 and M7: one
routed there is routed again with those tracks held, since a wire beside the
trunk adds coupling capacitance to it (2.2 um of M6 beside the west spine
repeater's net makes the trunk to ``u_module0`` 0.2 ps later at SS). The
same stage puts the ``fab<m>_rx_ready`` path's two cells on SLVT (Spine).
New cells are used
rather than spares, so that the top keeps its spares for a later fix.
Sign-off proves the routed top equal to the synthesis of the RTL as it is
(``equiv``, ``rtl``). The placement of the top moves with any change to its
netlist, and a layout of the new RTL from synthesis on missed the port
budgets of ``u_module0`` by up to 27.9 ps (runs record "Partition outputs
after a short soft reset").

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fix found after the base layers are
committed can be made in the metal layers alone
(``flow/common/spares.tcl``).

* Mix. Each level's mix follows the logic that a late fix is likely to
  touch. In the partition that is the link state machine, the error counters
  and the PRBS checkers: state and counter bits (flops), their next-state
  and compare terms (NAND2, NOR2, AOI22, OAI21), and the XOR2 of the PRBS
  and CRC compares, in 12 clusters of 34: 6 ``DFFHQNx1``, 4 ``INVx2``,
  4 ``NAND2x1``, 4 ``NOR2x1``, 3 ``AOI22x1``, 3 ``OAI21x1``, 4 ``XOR2x1``,
  2 ``AND2x2``, 2 ``OR2x2`` and 2 ``BUFx4``. In the top it is the power
  managers, the sideband engines, the holding-queue control and the AHB
  slave, state machines and handshakes with few arithmetic terms, in 24
  clusters of 22: 4 ``DFFHQNx1``, 3 ``INVx2``, 4 ``NAND2x1``, 3 ``NOR2x1``,
  2 ``AOI22x1``, 2 ``OAI21x1``, and one each of ``XOR2x1``, ``AND2x2``,
  ``OR2x2`` and ``BUFx4``. All are RVT (``_R``) cells.
* Count. At least 1% of each level's standard cells, counted on the routed
  layout with the spares and their ties in and the tap and fill cells out:
  408 spares in the partition and 528 in the top. The top had 20 a cluster
  until the register-bus repeaters raised its cell count, which left it at
  0.98%. The partition's 408 are 0.999% of the 40,841 cells of the layout
  with the RTL repairs, under the 1% (open: design review P7).
* Clusters and pitch. The partition's clusters stand on a 6 x 2 grid over
  the core, at a pitch of 35.289 x 35.370 um; the top's on a 12 x 2 grid over
  the spine, from the core's south edge to the partitions' halo, at
  75.195 x 46.440 um. A register then lies within half a pitch in each
  direction of a cluster's centre, at most 35.3 um of wire in the partition
  and 60.8 um in the top (Manhattan), where the legal sites let the cluster
  stand at its grid point. ``make targets`` holds the farthest control
  register to 40 um in the partition and 65 um in the top
  (``scripts/spare_report.py``). At SS, 40 um of signal wire driven by a x1
  cell costs about 5 ps, and 65 um about 12 ps (0.38 r c L^2 with the
  platform's signal estimate of 32.3 ohm/um and 0.173 fF/um, plus the
  driver's resistance into the wire's capacitance): a fix built from a spare
  pays about one gate delay more than one built beside the register.
* Ties. Every input of a spare is tied low by a ``TIELOx1`` of its own
  cluster, each tie driving at most 24 pins. Outputs stay open.
* Kept through the flow. The gates, ties and tie nets are held
  (dont_touch) from the moment they are wired, so repair, resizing and
  buffering leave them as they are, and the flow fixes every held cell while
  the repair on global routes runs. The spare flops are not held, because
  the tree builder stops on a held flop. They are on no clock net, so the
  tree doesn't touch them, and nothing reads their outputs, so repair has
  nothing to do with them. Fill goes round them like any placed cell. The
  ECO stage (``flow/d2d_module/eco.tcl``) locks every start cell, spares
  included. The floorplan check (``scripts/check_floorplan.py``) holds the
  count, mix, pitch, ties, open outputs and scan exclusion of both levels.
* Scan, reset and clock. Spare flops are ``DFFHQNx1``: no scan and no reset,
  so they are outside the chains, and their clock pins are tied low like
  every other input. An ECO that uses one connects its clock pin to the
  nearest leaf net of the clock tree and its data pin to the fix; a flop
  that needs a reset takes it through a spare gate. The timing scripts leave
  spare flops out of the clock sinks (``clock_sinks`` in
  ``scripts/timing_load.tcl``).
* Metal-only ECO. On the routed database: an incremental global route, the
  spares' ties disconnected from the pins the fix uses and the pins
  connected, the touched nets' wires removed, the incremental route ended and
  a detailed route of the changed nets, then fill and the final stages as
  for any layout. Only metal and via shapes change. No such ECO has been run
  on release 1.3.

The spares are inserted after the legal placement, at free sites found by
query nearest each cluster's centre, and the four partition copies share the
one partition layout. The starting utilization stays that of the
synthesized netlist (spares come later), the hold-buffer share is given with
the spares left out of the standard-cell area, and the SLVT share and the
cell counts include them.

Clock tree
----------

The trunk enters at the north centre, runs down the middle channel into the
spine, and splits along it to four taps, one under each partition's clock pin.
Each tap drives the module's root gate and the module's top-level flops and
SRAM. SRAM clock pins hang on the register tree, not on a tree of their own.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - ``clk_core`` pin to root gate output (trunk)
     - 220 ps
   * - partition clock pin to its flops and SRAMs (written latency)
     - 250 ps, all four instances within 20 ps
   * - ``clk_core`` pin to top flops and SRAMs
     - 470 ps, balanced to the partitions' sinks
   * - any sink
     - 600 ps at most
   * - skew across both levels
     - 100 ps at most

The partitions' sinks are at 220 + 250 = 470 ps, the same as the top's, which
leaves 130 ps to the 600 ps limit. A trunk of about 390 um plus the root gate
was estimated at 200 to 235 ps at SS, so its budget is 220 ps.

Built tree
~~~~~~~~~~

The top's clock tree script places the trunk by hand and leaves the rest to
the tree builder. One buffer (``BUFx12f_ASAP7_75t_L``) stands at the top of the
spine under the clock pin, and an H along the spine reaches the four taps
through a repeater and a branch buffer on each side, so that every tap sees
four buffers and about 336 um of spine wire after the channel. The trunk runs
one row below the top of the spine, above the queue SRAMs and clear of their
pins and grid, on a rule of double width and spacing that the router lays on
M6 and M7. The taps stand at x = 115.6, 340.3, 564.9 and 789.5 um, under the
partitions' clock pins, and each root gate stands three rows below its tap.
Each root gate is an ``ICGx4_ASAP7_75t_R``: at the x1 size that synthesis
chose, its slow edge added 18 to 35 ps to the copies' latency. The lock-up
latches that a root gate clocks stand beside the next partition and hang on a
buffer of their own, so the net to the partition's pin gets no tree buffer.
The tree builder then balances the gated branches, the partitions' written
latency and the top's registers below the taps.

One register is clocked apart on purpose. After routing, the setup stage on
the routed top (``flow/d2d_adapter/setup_eco.tcl``) puts clock buffers on a
slice's chip reset copy while the copy's data path from ``core_rst_n`` is
short of its 40 ps aim and the paths that the copy launches keep 20 ps at SS.
In the layout of the repairs only ``u_slice3``'s copy takes one, a
``BUFx4_ASAP7_75t_L``, and its clock stands 41.7 ps after the registers' mean
arrival at SS and 21.6 ps at FF. The top's sign-off configuration lists the
four copies as registers clocked apart for pin timing.

In release 1.2 the trunk takes 210.9 to 217.2 ps at SS from the clock pin to
the root gate outputs, against the 220 ps budget. About 145 ps of it is its
four buffers and 30 ps the root gate, and the wires take the rest. No buffer
stands between a root gate and its partition's pin. The runs record "Spine
revision" gives the trunk layouts that were tried. In the recorded run of
a6c9377 (release 1.3's top with the partition output mask) the trunk takes
220.0, 212.1, 219.9 and 211.6 ps at SS to ``u_module0`` to ``u_module3``, and
the skew across both levels is 62.3 ps at SS and 37.5 ps at FF
(``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - insertion delay, latest sink of both levels
     - 531.2 ps (a holding-queue SRAM clock pin of ``u_slice1``, estimate)
     - 311.7 ps (an ingress flop of ``u_slice0``)
     - flat timing
   * - earliest sink
     - 483.0 ps (a top register flop)
     - 278.9 ps (a flop of the AHB slave)
     - flat timing
   * - skew across both levels
     - 48.2 ps
     - 32.8 ps
     - flat timing
   * - partition written latency, at the stated edge on its clock pin
     - 236.9 ps
     - 133.3 ps
     - partition layout, finish stage
   * - copies' mean latency from their clock pins
     - 229.8 to 230.7 ps
     - 130.2 to 130.6 ps
     - flat timing
   * - ``clk_core`` pin to the root gate outputs
     - 210.9 to 217.2 ps
     - 129.1 to 133.2 ps
     - flat timing (SS), clock-tree analysis (FF)
   * - top flops, earliest to latest (mean)
     - 442.3 to 476.8 ps (456.9 ps)
     - 258.1 to 290.9 ps (267.8 ps)
     - clock-tree analysis

Flat timing is ``make flat-timing`` in the recorded run of release 1.2 (commit
2af353f), with each corner's extraction (``runs/excerpts/spine_flat_func_SS.txt``
and ``runs/excerpts/spine_flat_func_FF.txt``). Its arrivals include the delay
of the SDC's ``BUFx2`` into the ``clk_core`` pin (40.8 ps at SS); the trunk
figure is counted from the pin itself. The clock-tree analysis is ``make
clock-tree`` (within ``make analyses``) on a copy of the same build, whose
figures are late arrivals counted from the pin itself, so its latest sink is
490.4 ps at SS. Its runs record "Clock tree of both levels" is release 1.1's.
The written latency is the partition's hand-off file of the same build.

Every sink lies within 600 ps at SS, by 68.8 ps with the driving buffer
counted, and the skew is 48.2 ps inside its 100 ps. The trunk meets its 220 ps
with 2.8 ps to spare at ``u_module0``. The top's flops are not quite balanced
to the partitions' sinks, and their mean lies 4.9 to 12.2 ps ahead of the
copies' flop means at SS (461.8 to 469.1 ps) and 2.5 to 7.0 ps ahead at FF.

Clock budget at the partition pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition hands the top its clock budget as a written latency for each
corner, taken at a stated input transition on its clock pin. The top must
deliver an edge at each copy's pin that is no slower than the stated one, and
each copy's mean latency must then lie within 20 ps of the written figure.

.. list-table::
   :header-rows: 1

   * - Corner
     - Stated transition at the clock pin
     - Written latency, mean (range over 9,282 sinks)
   * - SS
     - 30 ps
     - 236.9 ps (223.6 to 254.1)
   * - TT
     - 20 ps
     - 170.3 ps (160.0 to 184.9)
   * - FF
     - 15 ps
     - 133.3 ps (123.9 to 146.4)

The partition's finish stage (``flow/d2d_module/finish.tcl``) writes the
figures into ``clock_latency.txt``, from one timing session a corner on the
routed layout with its extraction. The SDC's driving cell is taken off the
clock port in that session and the stated transition is put on it, so the
latency counts from the pin itself. The latency of a sink is the mean of its
early and late arrivals, and the written figure is the mean over every flop
and SRAM clock pin. The figures above are the partition's hand-off file in
the recorded run of release 1.2 (``build/pnr/d2d_module/clock_latency.txt``).
The SRAM clock pins alone lie at 246.1 ps at SS and 140.1 ps at FF, and every
figure that includes them rests on the typical-only SRAM model.

The stated transition is the worst rising edge that the top's root gate and
its net deliver to a copy's pin in the top's routed layout with extraction,
rounded up to the next 5 ps, so that a rebuilt top tree stays within it. It
was set on the top's layout of commit ddb8140, where that edge was 25.2 ps at
SS, 16.8 ps at TT and 12.6 ps at FF, all at ``u_module0`` (runs record
"Partition clock latency in the four copies"). In the recorded run of
release 1.2, where each root gate is an ``ICGx4`` under its partition's pin,
the top's own layout gives 11.7 to 14.6 ps at SS, 7.6 to 9.5 ps at TT and
5.6 to 7.0 ps at FF, worst at ``u_module2``. The
partition's latency rises by about 0.4 ps for each ps of edge (229.6 ps at an
ideal edge and 240.6 ps at 30 ps, SS, on the layout of ddb8140), so a copy
with a sharper edge comes in
slightly early.

Flat timing (``make flat-timing``) measures each copy between the same two
points, from its clock pin to its own flop and SRAM clock pins, with the mean
of early and late arrivals. It holds the rising transition at each copy's pin
to the stated figure and allows 20 ps around the written latency, at SS and at
FF. The pin is hierarchical in the flat netlist and has no timing node, so
both figures are read at its one load, the entry buffer about 2 um inside
(0.06 to 0.07 ps of wire in the partition's own run). The same target also
reads the edge at each copy's pin on the top's own layout at all three
corners (``scripts/clock_pin_transition.tcl``). In the recorded run of
release 1.2 every copy passes at both corners, with 12.9 ps or more to spare:

.. list-table::
   :header-rows: 1

   * - Copy
     - SS latency
     - SS edge at the pin
     - FF latency
     - FF edge at the pin
   * - written and stated
     - 236.9 ps
     - 30 ps
     - 133.3 ps
     - 15 ps
   * - ``u_module0``
     - 230.6 ps (-6.3)
     - 14.1 ps
     - 130.6 ps (-2.7)
     - 6.9 ps
   * - ``u_module1``
     - 230.6 ps (-6.3)
     - 14.2 ps
     - 130.6 ps (-2.7)
     - 6.9 ps
   * - ``u_module2``
     - 230.7 ps (-6.2)
     - 14.6 ps
     - 130.6 ps (-2.7)
     - 7.1 ps
   * - ``u_module3``
     - 229.8 ps (-7.1)
     - 11.7 ps
     - 130.2 ps (-3.1)
     - 5.6 ps

Each copy lies below the written figure by about what its sharper edge is
worth at 0.4 ps for each ps (6.2 to 7.1 ps at SS).

The first hand-off took the written figure from a pin driven by the SDC's
``BUFx2``, and flat timing took each copy's late arrival from the root gate's
output. The late arrival of a tree of about 240 ps lies about 23 ps above the
mean of early and late with the 5% derates, and that accounted for most of the
20 to 26 ps between the two. The wire from the root gate to the pin is worth
0.3 to 1.6 ps and the edge about 2 ps. The copies' latency is not checked at
TT in flat timing, and a rebuilt top that delivers a slower edge than the
stated one fails the check and needs a new stated figure with its reason.

Boundary budgets
----------------

The partition's SDC gives its ports these delays, counted from the clock
arrival at the register nearest the level's mean clock arrival (the ideal
clock before the tree):

.. list-table::
   :header-rows: 1

   * - Signals
     - Input delay max / min
     - Output delay max / min
   * - ``rx_lane``
     - 480 ps (PHY 400, spine 80) / 0
     -
   * - ``tx_lane``
     -
     - 480 ps (PHY 400, spine 80) / 0
   * - ``flit_in_data``, ``flit_in_valid``, ``sb_rx_*``, ``pm_sleep``,
       ``pm_wake``, ``pm_awake``, ``core_rst_n``
     - 500 ps / 0
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 500 ps / 0
     -
   * - ``flit_in_offer``, ``sb_tx_*``, ``link_*``, ``park``
     -
     - 500 ps / 0
   * - ``reg_rdata``, ``reg_ack``
     -
     - 500 ps / 0
   * - ``flit_out_ready``
     - 600 ps (fabric 500, top wire 100) / 0
     -
   * - ``flit_out_*`` (to ``fab<m>_rx_*``)
     -
     - 600 ps (fabric 500, top wire 100) / 0
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 7000 ps / 0
     - 6000 ps / 0

These are the plan's figures. Release 1.1 had widened the lanes to 680 ps,
the register bus, ``flit_out_ready`` and ``flit_out_*`` to 650 ps and
``park`` to 600 ps, the top's spending in the first routed spine (runs record
"Partition port budgets in flat timing"). The revised spine (Spine) holds
the plan's split: the lanes cross the spine on one straight M5 wire, the
register bus meets a register of the top next to the partition, and the
fabric wires and the park request keep within their shares. The record
"Spine revision" (``runs/spine_revision.rst``) gives the trials and every
group's slack in the four copies. In ``shift`` the top's lock-up latches at
the level crossings pass their bit at the falling edge, half way through the
10 ns period: the scan inputs arrive at up to about 6.2 ns, and the latch
after each scan output takes its bit from 5 ns on.

With 30 ps of setup uncertainty, a path inside the partition has 490 ps from
its clock to a lane pin or from a lane pin to its register, 370 ps on the
RX flit stream and 470 ps on the register bus and the other registered
boundary signals. ``flit_out_ready`` drives the enable of the FIFO output
register within its 370 ps. ``flit_in_data`` also goes straight to the data inputs of
the retry SRAMs at the north edge, because the SRAM takes each beat on the
edge that loads T2 (Retry buffer). That leaves about 420 ps of the 500 ps input
budget for some 60 um of wire after the SRAM's setup of about 50 ps.

Both sides register every boundary signal except the lanes and the RX flit
stream, which the partition registers at its own edge. The flit buses abut the
spine, and once the trees are balanced for setup they become hold-critical at
FF. Hold is fixed inside each level against the minimum delays of 0, and the
hold buffer share (under 10% of standard-cell area) is counted per level. In
the recorded run of release 1.2 hold buffers take 3.47% of the partition's
cell area and 5.59% of the top's (``make targets``).

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add:

* 1.0% in the partition, from its M6 supply pins to every cell,
* 2.0% in the top, from the bumps to every supply pin, the partitions' M6
  pins included.

The partition's grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7 straps and M8 and M9 straps fed at the bumps (VDD
and VSS, each on a 50 um pitch). SRAM supply pins are on M4 and get M5 straps.

The top's grid carries the current of the four partitions to their M6 pins,
so the top's IR run must load every partition instance. It takes each
instance's power from the partition's own workload run, 20 mW of retry SRAM
(4 x 5 mW) included, which is the sign-off's default for a hardened block.
The top's own cells and its four 256x256 SRAMs (4 x 14 mW = 56 mW) come on
top. A run that sees only the top's macros leaves out at least 80 mW of retry
SRAM and the power of the four partitions' cells, and both levels could pass
while the total drop exceeds 3%. The partition's own run starts from ideal M6
pins and does not cover this drop. The SRAM powers are the requirements'
figures for abstract models and are estimates.

Power and drop as built
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of each level takes the power of the testbench's ``workload``
run at TT (0.7 V) in ``func``, with activity from a run without cell delays,
so glitch power is left out. The current on each rail is that power over
0.7 V. Every figure that includes an SRAM is an estimate. ``make
power-report`` splits the two runs' figures (runs record "Workload power and
static IR drop"). The rows below are its split on the layouts and sign-off
runs of the recorded run of release 1.2, whose top sign-off gives the block
301.96 mW.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current per rail
   * - one partition (its own run), cells and clock
     - 21.3 mW
     - 30.4 mA
   * - one partition, four retry SRAMs
     - 31.3 mW
     - 44.7 mA
   * - one partition, total
     - 52.6 mW
     - 75.2 mA
   * - four partitions in the top's run
     - 210.4 mW
     - 300.6 mA
   * - top's four holding-queue SRAMs
     - 67.4 mW
     - 96.2 mA
   * - top's own cells and clock
     - 24.2 mW
     - 34.5 mA
   * - block total
     - 302.0 mW
     - 431.4 mA

The partition's run reports 31.3 mW in its four 256x64 SRAMs. The top's run
reports 277.8 mW in its macros, of which the four partitions take 210.4 mW
(the partition run's figure) and the four 256x256 SRAMs the rest, 67.4 mW.
In each level 11.3 mW of the SRAMs' power comes from their Liberty models and
the rest is the requirements' figure (4 x 5 mW and 4 x 14 mW). In release
1.0 the block drew 302.1 mW.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Worst static drop
     - Where
     - Share
   * - partition, VDD
     - 0.341% (2.39 mV)
     - the clock buffer of retry SRAM 3 at (191.6, 71.6) um
     - 1.0%
   * - partition, VSS
     - 0.284% (1.99 mV)
     - the clock buffer of retry SRAM 3 at (191.6, 71.8) um
     - 1.0%
   * - top, VDD
     - 1.562% (10.9 mV)
     - the supply pins of ``u_module2`` at (564.9, 132.1) um
     - 2.0%
   * - top, VSS
     - 1.445% (10.1 mV)
     - the supply pins of ``u_module0`` at (115.6, 131.8) um
     - 2.0%

The partition's drop is taken from its 17 M6 pin shapes of each rail. The
top's is taken from the bumps, 54 for VDD and 68 for VSS, each feeding the
three M9 straps of its rail under its pad at five points (810 and 1,020
points). Both levels hold their shares, and the top also holds the spine
revision's goal of 1.8% on each rail (``make ir-goal`` in the same run). The
sign-off of commit 624a862, the first layout of the revision with the same
grid and bumps, had given 1.56% on VDD and 1.45% on VSS (runs record "Spine
revision"). ``make power-report`` on the layouts and sign-off runs of the
recorded run adds the partition's own worst drop to the top's drop at each
copy's pins:

.. list-table::
   :header-rows: 1

   * - Copy
     - VDD, top at the pins
     - VDD with the partition's 0.341%
     - VSS, top at the pins
     - VSS with the partition's 0.284%
   * - ``u_module0``
     - 1.47% (10.3 mV)
     - 1.81%
     - 1.45% (10.1 mV)
     - 1.73%
   * - ``u_module1``
     - 1.50% (10.5 mV)
     - 1.84%
     - 1.31% (9.1 mV)
     - 1.59%
   * - ``u_module2``
     - 1.56% (10.9 mV)
     - 1.90%
     - 1.36% (9.5 mV)
     - 1.64%
   * - ``u_module3``
     - 1.48% (10.4 mV)
     - 1.82%
     - 1.39% (9.7 mV)
     - 1.68%

Every copy stays under the 3% of the whole budget. That sum is an estimate,
because the partition's run assumes ideal pins and the two worst points need
not lie over each other. In release 1.0, with the bump columns of then, the
same sum was 1.34% to 2.12% on VDD and 1.11% to 2.10% on VSS. The top's
first grid, on the layouts of d129a0f, gave 10.9% on VDD and 8.6% on VSS, so
the grid was derived again from the partitions' current.

Top grid derivation
~~~~~~~~~~~~~~~~~~~

The top's share is 2.0% of 0.7 V, 14 mV on each rail from a bump to every
supply pin. In the recorded run of release 1.2 each partition draws 75.2 mA on
each rail and the spine 130.8 mA (its cells and clock 34.5 mA and its SRAMs
96.2 mA). The grid analysis that the sign-off uses attaches a hardened
partition to its M6 pins on the partition's vertical centre line, so the
whole 75 mA enters there, about 4.4 mA on each of the 17 pins of a rail on
average. The first grid carried this current on 0.544 um M7 straps with the
nearest one 3.3 um from the centre line, and on M8 and M9 straps every 50 um,
which gave 10.9% on VDD and 8.6% on VSS. The grid is therefore built outward
from that line.

Every layer from M6 up is taken at 0.40 ohm a square and every V6 or V7 cut at
8.2 ohm (V8 6.3 ohm). The drop column is release 1.0's, not rerun for 1.2:
the split of the worst VDD path in the closure run's top sign-off (commit
a6c28e3), read from its current file with ``scripts/ir_path.py``, with the
bump columns of that release. Its worst copy is ``u_module2``, whose centre
line lay 21 um and 29 um from the nearest VDD bump columns:

.. list-table::
   :header-rows: 1

   * - Layer
     - Built as
     - Resistance on the path
     - Drop
   * - M6 pin
     - the partition's 0.288 um pin, from the node where the analysis
       attaches the partition to the V6 array of the M7 strap of its rail,
       0.308 um away
     - 0.41 ohm
     - 2.0 mV (the rest of the 12.9 mV below)
   * - V6
     - 21 cuts (3 x 7 at 0.08 um pitch) at each pin and M7 strap crossing
     - 0.39 ohm
     - 1.0 mV
   * - M7
     - a VDD and a VSS strap of 0.544 um either side of each centre line, on a
       pitch of 11.232 um (a twentieth of the partition pitch)
     - 0.74 ohm/um, up to 3 um to the nearest M8 strap of the rail
     - 1.5 mV
   * - M8
     - 2.0 um straps every 6.0 um per rail (a third of M8 per rail)
     - 1.2 ohm a square across the straps, 20 to 30 um to the bump columns
     - 7.9 mV
   * - M9
     - 1.6 um straps every 5.556 um per rail (a ninth of the bump pitch), so
       that each bump has a strap of its rail under its centre and three
       under its 16 um pad
     - 0.25 ohm/um
     - 0.5 mV
   * - V7, V8
     - 182 and 187 or more cuts a crossing
     - under 0.06 ohm
     - under 0.1 mV

That run gave 12.9 mV (1.84%) on VDD at ``u_module2`` and 12.1 mV (1.73%) on
VSS at ``u_module3``, against 14 mV. ``u_module1`` and ``u_module3`` lay
within 4 um of a VDD bump column and saw about 1.1% on VDD. VSS was the mirror
image, and there M7, M8 and M9 shared the drop about equally (3.4, 2.9 and 2.7
mV). M8 takes the largest part, and M8 is at its widest strap (2 um) and
closest spacing (1 um for wide metal), so the grid has no cheaper step left.
Release 1.2 keeps the grid and moves the bump columns of each rail midway
between the partitions' centre lines, so that every centre line lies about
12.5 um from a column of each rail, with 54 VDD and 68 VSS bumps. With them
the recorded run of release 1.2 gives 10.9 mV (1.56%) on VDD at ``u_module2``
and 10.1 mV (1.45%) on VSS at ``u_module0``, the same percentages as the
sign-off of commit 624a862 (runs record "Spine revision"). M8 and M9 carry
only power. M7 carries the fabric buses over the partitions as well, and its
straps take two 0.544 um tracks in 11.232 um, less than the first grid's two
in 10.8 um. The record "Static IR drop of
the top" (``runs/top_ir.rst``) gives the runs and the attempts.

Threshold voltage
-----------------

RVT and LVT are used by default. SLVT is used only where a repair needs it,
for at most 25% of cells. The partition holds no SLVT cell. The top holds
eight: the port buffer and the handshake gate on each ``fab<m>_rx_ready``
path (Spine), whose ``flit_out_ready`` budget has the least setup margin of
the partition's inputs (``make targets``).

Protocol model check
--------------------

The retry, ack and replay rules and the link-reset, retrain and sleep
exchanges were checked in Murphi before their RTL, with two models at the
smallest size at which requests collide. A software retrain in LANE_TEST and
TEST_WAIT was added to the message model after release 1.0, together with
the deskew failure and the unrepairable restart that bring two ends back
into step. ``make model`` runs them outside CI with rumur, compiled with
``-O2 -mcx16``, 4 threads and a limit of 300 s per run. A run passes only on
"No error found", so a time-out, a crash or a missing tool fails. The runs
and traces are in the run records "Protocol model check" and "Protocol model
check: software retrain in the lane test" in runs/.

Models
~~~~~~

``model/link_messages.m`` has two link ends, a lane channel in each direction
that can lose a flit or deliver it with a bad CRC, and an in-order sideband
in each direction. Each end has the retry window with cumulative acks, one
NAK until a good in-order flit, replay from the oldest unacknowledged flit
and a replay timer that can fire at any time, the receiver's sequence check
with the duplicate rule, a one-flit staging FIFO that the fabric drains at any
time, training with its messages, retrain keeping the window, a software
retrain at either end in LANE_TEST and TEST_WAIT, the power manager's sleep
and wake handshakes, and a module reset with the link-reset exchange. A
message that the receiving state does not expect stops the run. It checks:

* order and data: every flit carries an identity that the design never sees,
  and the receiver must accept the identities in order, each once. Only a
  link-reset may skip identities, namely the reset end's window and staging
  FIFO and what the partner had sent but the reset end had not accepted,
* ownership: a flit leaves the retry window only after the partner has
  accepted it into its staging FIFO,
* progress: from every state reached after the last fault, a state with both
  ends active and awake and every window, FIFO and channel empty can be
  reached (rumur's liveness property), and no state is without an enabled
  rule.

The window is 2 flits and the sequence modulus 4, so a flit 1 or 2 behind
the expected number is a duplicate and 1 ahead a gap. This is the smallest
size at which a replay, a duplicate and a gap can meet, and it is tight, with
the modulus exactly twice the window. The design's window of 32 and duplicate
band of 32 in 8-bit numbers leave a margin of eight times the window.

In the model TEST_WAIT is LANE_TEST after the own TEST_DONE. A software
retrain in the lane test is taken only while the end's power manager is
awake and no answer to its own LINK_RESET is awaited. It can come in any
cycle of LANE_TEST or TEST_WAIT, and in the TEST_WAIT cycle that acts on the
partner's TEST_DONE, which the model takes together with the retrain in one
step. It sends RETRAIN and restarts LANE_TEST, and drops a TEST_DONE already
taken from the partner. A RETRAIN received in TEST_WAIT restarts LANE_TEST
without a message back, and one received in LANE_TEST is ignored (finding
11).

After such a retrain the sideband can carry messages of a lane test that
its sender has abandoned, and the two ends can leave the lane test apart.
The design brings them back into step with its training timers, so the lane
test runs model these parts of them:

* A lane test or a deskew ends only once every message that was in flight
  as it began has arrived. A lane test takes 163 cycles and a deskew at
  least 66, and such a message arrives within the 34 cycles before the count
  window (Link training).
* A lane test whose partner is out of the lane test after that point, or
  leaves it before the test ends, is unrepairable, because its count window
  sees no PRBS. TEST_DONE carries the flag, and an end that sees its own or
  the partner's unrepairable result restarts LANE_TEST without a message
  when its TEST_WAIT acts.
* A deskew can fail at any time, which stands for both the 256-cycle time-out
  and a spread failure. The end sends RETRAIN and restarts LANE_TEST.
* TEST_DONE and DESKEW_DONE are recorded as the partition records them. A
  TEST_DONE that arrives in LANE_TEST while another is held is taken as
  current, one that arrives in DESKEW is dropped, and a DESKEW_DONE that
  arrives in the lane test is dropped. A RETRAIN that reaches DESKEW
  restarts LANE_TEST.

In the runs without a retrain in the lane test these parts are off. A
RETRAIN in DESKEW and the late messages are then still errors, so those runs
keep their checks and their state counts.

``model/tx_pipeline.m`` steps the partition's TX one cycle per rule, with NAK
arrival (a CRC0 check in that cycle), ack arrival and ``flit_in_valid`` in
X+4 chosen freely. It holds the slot decision, two slots in flight, the
window, the single-port retry SRAM with 2 entries of 8 beats, and the replay
pipeline with N0 in X+3, N1 in X+4+b, N2 in X+5+b and the lanes in X+8+b. It
checks that the SRAM is never read and written in one cycle, that a write goes
only to its own flit's entry, that every flit not yet acknowledged stays intact
in the SRAM, that every replayed beat is the stored beat of the intended flit,
that the first replayed beat leaves 5 cycles after N0, and that the wait from
the CRC0 check to N0 stays within its bound.

What the models leave out:

* No run combines fabric traffic with lane faults, resets, sleep and
  retrain, and each run with traffic allows at most one reset or one retrain.
  Crossing resets and a second reset of the same end (findings 3 and 4) are
  therefore in no passing run, although the resend of finding 4 is in the
  model's rules. The testbench checks both in ``soft_reset``.
* The lane test runs carry no fabric flits (window 0) and lose or corrupt
  NOPs only. The window across a retrain is checked in
  ``link_messages_retrain``, whose retrain comes from ACTIVE only.
* One flit in flight per lane direction, a one-flit staging FIFO, and
  sideband queues of 4 messages (3 in ``link_messages_retrain`` and
  ``link_messages_lane_test_crossed``). A message that needs an answer waits
  for room, which stands in for the sideband's bounded latency.
* No timing. The replay timer, the idle threshold, the CRC error threshold
  and the sideband latency fire at any time, and the reset hold is modelled
  as "no answer to an earlier link-reset is outstanding". The lane test and
  deskew timers appear only as the orders listed above, so a retrain in the
  lane test is checked against every order of events, also those that the
  design's timers exclude, except the ones ruled out there.
* The frame lock time-out, and a retrain of its own in DESKEW or frame lock
  other than the deskew failure, are in no run. A RETRAIN that reaches frame
  lock is still an error, and no run reaches one.
* A partner that leaves the lane test in the last cycles of the count window
  always makes the model's lane test unrepairable, while the design may still
  pass it. Lane faults do not make a lane test unrepairable in the model.
* Repair maps, the holding queue and the fabric side of the top, header and
  CRC insertion at T3 and T4, and the ack timing of the pipeline.
* The pipeline model has 2 SRAM entries and no RX side or link delay.

Runs
~~~~

The whole message model did not finish within the limit (a first attempt was
stopped after 30 minutes at 395 million states), so it runs as six runs of
the same file that differ in constants only. Four bad inputs must be
rejected: the pipeline with the planned write from the T2 register, the
message model with a reset hold shorter than a sideband round trip,
``link_messages_lane_test`` with the TEST_WAIT rule of release 1.0 and
software retrains in LANE_TEST only (``link_messages_wait_ignores_retrain``,
finding 11), and ``link_messages_lane_test`` with the first candidate fix
(``link_messages_test_done_kept``, finding 12). The last two run on one
thread, so that their traces repeat.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane faults
     - Sleep
     - Resets
     - Retrains
     - Lane test retrains
     - Liveness
     - States
     - Time
     - Result
   * - ``link_messages``
     - yes
     - yes
     - 0
     - 0
     - 0
     - yes
     - 1,028,716
     - 35 s
     - pass
   * - ``link_messages_reset``
     - yes
     - no
     - 1
     - 0
     - 0
     - yes
     - 2,459,334
     - 103 s
     - pass
   * - ``link_messages_sleep_reset``
     - no
     - yes
     - 1
     - 0
     - 0
     - yes
     - 1,467,210
     - 61 s
     - pass
   * - ``link_messages_retrain``
     - no
     - no
     - 0
     - 1
     - 0
     - no
     - 14,186,294
     - 95 s
     - pass
   * - ``link_messages_lane_test``
     - no
     - no
     - 0
     - 1
     - 2
     - yes
     - 30,886
     - 1 s
     - pass
   * - ``link_messages_lane_test_crossed``
     - NOPs
     - yes
     - 1
     - 2
     - 4
     - yes
     - 1,625,142
     - 101 s
     - pass
   * - ``tx_pipeline``
     -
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
     -
     - rejected as required
   * - ``link_messages_short_reset``
     -
     - no
     - 1
     - 0
     - 0
     -
     -
     -
     - rejected as required
   * - ``link_messages_wait_ignores_retrain``
     - no
     - no
     - 0
     - 1
     - 2, in LANE_TEST
     - yes
     - 4,160
     - 0 s
     - rejected as required
   * - ``link_messages_test_done_kept``
     - no
     - no
     - 0
     - 1
     - 2
     - yes
     - 12,742
     - 1 s
     - rejected as required

The states and times are from one run of ``make model``, one run at a time,
on a shared machine whose load average was 5 to 10. The bad inputs stop at
their counterexample, and their states are those explored until then. The
whole target took 7 min 50 s one run at a time, compiling included, which is
over five minutes, so ``make model`` runs two verifiers at a time
(``MODEL_JOBS``). Run so, it took 3 min 50 s on the same machine (load
average 2 to 6), and 4 min 28 s in a later run with a whole sign-off run
beside it.

A retrain from ACTIVE stands for both a software request and the CRC error
threshold. The retrain run checks safety and stuck states only, because the
liveness proof over its 14 million states did not finish within the limit.
With fabric flits, the liveness proof of even one retrain in the lane test
did not finish within the limit in a trial copy, so the lane test runs have
no fabric flits. With nothing to send
their idle link has no enabled rule, so they run without rumur's stuck-state
check, and the liveness property stands in for it: a state without an
enabled rule before the link is up fails it. The liveness property is the
check that tells the two TEST_WAIT rules apart. With the rule of release 1.0
the deskew failure still lets both ends move, so no state is stuck, but
from some states the link can no longer come up.

Findings
~~~~~~~~

The models found counterexamples in the rules as first planned (findings 1,
3, 4, 5, 7 and 8) and in the lane test rules of release 1.0 and of a first
candidate fix (findings 11 and 12). The other findings are rules that were
settled while the models were written and that the runs then held. Findings
1 to 10 are rules of this specification and are built in the RTL of release
1.0. The rule of finding 11 changes the link state machine of release 1.0:

#. The retry SRAM takes beat b in cycle X+4+b, while the beat is on
   ``flit_in``, and captures it on the edge that loads T2 (Retry buffer). The
   planned write from the T2 register met the replay read of the next slot.
#. The model's largest wait from the CRC0 check to N0 is 11 cycles, and the
   run fails with a bound of 10. The model registers the NAK once and takes
   it in a slot decision made in the offer cycle. The RTL registers the NAK
   once too, but decides a cycle ahead of the offer and registers the
   decision into ``flit_in_offer``, which adds one cycle at every phase and
   gives 12 (Replay timing). The testbench measures 12 on the RTL. Both lie
   within the bound of 12, which stands.
#. LINK_RESET is answered with a reply, and the reset end discards other
   partner messages until the answer. The partition reset is held at least
   64 gated edges, longer than a sideband round trip. Without the answer, a
   SLEEP_NAK sent before the reset reached a power manager that the reset
   had returned to awake, and the run with a short hold fails.
#. An unanswered LINK_RESET request is sent again after 64 cycles, and its
   sender restarts its lane test with it. With crossing resets a request can
   reach the partner while it is in reset, and without the resend or without
   the restart the two ends deadlocked.
#. From its own SLEEP_REQ or SLEEP_ACK until it is awake again, a module
   counts no CRC error, sends no NAK and takes no software retrain
   (``pm_awake`` low). The end that answers SLEEP_ACK parks at once, and the
   requester saw the zero lanes as CRC errors, retrained, and sent a RETRAIN
   that reached a partner already in DESKEW after a wake.
#. A wake that comes after the sleep was agreed and before the own partition
   has parked is held until ``link_parked``, with ``pm_sleep`` kept high.
   This replaces the planned wake from ACTIVE to DESKEW (design review C2). A
   first version of the rule also stopped the partition from parking while a
   wake was held, and the checker found that stuck state.
#. A wake caused by a partition-bound message sends no WAKE_REQ. A
   LINK_RESET woke a sleeping module, which then sent WAKE_REQ to a partner
   whose power manager the reset had returned to awake.
#. A SLEEP_REQ that arrives while the power manager is waking is refused with
   SLEEP_NAK.
#. A RETRAIN received in LANE_TEST is ignored, because this end's TEST_DONE
   is still to come and a restart would make it send a second one. Release
   1.0 ignored RETRAIN in TEST_WAIT as well (finding 11). With retrains from
   ACTIVE only, RETRAIN never reached a module in DESKEW or frame lock.
#. Several counterexamples were faults of the model and were corrected
   there.
#. A RETRAIN received in TEST_WAIT restarts LANE_TEST, clears the
   partner's TEST_DONE, counts in ``RETRAINS`` and sends no RETRAIN back.
   It comes from a partner that restarted its lane test after this end's
   TEST_DONE and now waits for a new one. A retrain of its own still drops
   a TEST_DONE taken from the partner, in every state. With the rule of
   release 1.0, which ignored RETRAIN in TEST_WAIT, the run
   ``link_messages_wait_ignores_retrain`` reaches a state from which the link
   cannot come up (design review C8). End 1 retrains from ACTIVE and end 0
   follows on the RETRAIN. End 0 finishes its lane test first and sends
   TEST_DONE, which end 1 takes in LANE_TEST. End 1 then takes
   ``LINK_CTRL[0]``, drops that TEST_DONE, sends RETRAIN and restarts its
   lane test, and end 0 ignores the RETRAIN in TEST_WAIT. No state with the
   link up can be reached from there. End 1's next TEST_DONE moves end 0 to
   DESKEW while end 1 waits in TEST_WAIT for a TEST_DONE that end 0 does not
   send again, the RETRAIN of end 0's deskew failure is ignored in TEST_WAIT
   too, and the two ends take turns in the lane test. With the rule above, ``link_messages_lane_test`` and
   ``link_messages_lane_test_crossed`` pass with a retrain in any cycle of
   LANE_TEST and TEST_WAIT at either end. A TEST_DONE that its sender has
   abandoned can still be taken as current, and the ends can still leave the
   lane test apart. The unrepairable restart and the deskew failure then
   bring them back into step, each turn costing a lane test (163 cycles) or a
   deskew time-out (256 cycles) in the design. A trial copy without the
   deskew failure fails the liveness property with this rule too.
#. The first candidate fix kept a TEST_DONE already taken from the partner
   across a retrain of its own in LANE_TEST, and left TEST_WAIT as in
   release 1.0. The kept message is stale once the partner restarts its own
   lane test from TEST_WAIT, and the run ``link_messages_test_done_kept``
   reaches a state from which the link cannot come up. End 0 retrains from
   ACTIVE and end 1 follows and takes end 0's TEST_DONE in LANE_TEST. End 0
   takes ``LINK_CTRL[0]`` in TEST_WAIT and restarts, and end 1 ignores its
   RETRAIN in LANE_TEST and moves to DESKEW on the old TEST_DONE. End 0's
   lane test then ends unrepairable twice, and end 0 waits in TEST_WAIT,
   where it ignores the RETRAIN of end 1's deskew failure.

Besides these, a LINK_RESET request cancels the receiver's pending sleep
request, and the power manager needs no rules for stale answers once the
link-reset answer is in place. Every other unexpected message stays an
error. In the model, a data flit that arrives before an end has finished
frame lock is dropped and replayed. The RTL accepts flits from LOCK_WAIT on,
once its own LOCKED has gone. The run record holds both choices safe, and no
model run checks the one that is built. The testbench checks it in every run
instead: no DATA flit may leave a module earlier than 11 cycles after the
partner's LOCKED of the current training reaches ``phy<m>_sb_rx`` (3 cycles
to the partition and 8 from the offer to beat 0), and every delivered flit is
compared with the reference model. The shortest gap in the twelve runs at
commit 7bec532 is 15 cycles (``nak_phase`` and ``skew``).

No counterexample was found against the duplicate rule, the cumulative ack,
the NAK-once rule, the replay timer or the window. A module parks only when
idle, so in the checked rules the window that survives a sleep is always
empty. Unacknowledged flits survive a retrain, which the retrain run covers.

Each finding is a testbench case. At commit 7bec532 the testbench has all of
findings 1 to 9 except finding 6, whose case cannot occur as it is worded.
Findings 11 and 12 came later and have no row below. Their cases are
``LINK_CTRL[0]`` at the end that holds the partner's TEST_DONE in LANE_TEST
(finding 11), and at the end whose TEST_DONE the partner holds, while it is
in TEST_WAIT (finding 12):

.. list-table::
   :header-rows: 1
   :widths: 8 14 34 44

   * - Finding
     - Run
     - Case
     - Check in the testbench
   * - 1
     - ``nak_phase``
     - A NAK whose CRC0 check falls in every cycle of the slot, each time
       after a data slot, with the replayed flit compared byte for byte.
     - NAK arrival delayed by 0 to 7 cycles in full traffic on modules 0
       and 2, replay 5 cycles after N0 at every delay, every delivered flit
       compared with the reference model.
   * - 2
     - ``nak_phase``
     - Print the largest wait from the CRC0 check to N0.
     - Every wait is checked against 5 to 12, and the run prints ``FIGURE
       crc0_to_n0_max_cycles 12``. At commit 7bec532 the eight delays give
       the eight waits 5 to 12.
   * - 3
     - ``soft_reset``, ``chip_reset``
     - Soft reset of module 0 set and cleared twice within 40 cycles, and a
       soft reset while a sleep request of the same module is pending.
     - Set and cleared twice within 40 cycles, module 0 sends one LINK_RESET
       request and the pair trains once. Reset again after the request left
       and before the reply, it sends two requests, gets two replies and
       trains once. Reset with its own SLEEP_REQ pending, it comes back awake
       with the link up and does not ask again. In
       ``chip_reset`` the bench partner sends an old TEST_DONE (unrepairable,
       another map) ahead of its reply, and module 2's TX map and
       unrepairable flag must stay clean.
   * - 4
     - ``soft_reset``, ``chip_reset``
     - Soft reset of ``u_module0`` and of its partner ``u_module1`` a few
       cycles apart, in both orders.
     - Resets 3 and 24 cycles apart in both orders, and both together. Each
       end trains once and reads ``LOST_FLITS`` 0, and when both are released
       together each end replies once. In ``chip_reset`` the bench partner is reset in
       mid-traffic and as module 2 sends RETRAIN, which it must discard, and
       module 2 sends one reply and no request.
   * - 5
     - ``sleep_wake``
     - CRC error threshold 1, sleep entry, then ``CRC_ERRORS``,
       ``NAKS_SENT`` and ``RETRAINS`` unchanged.
     - The three counters of both modules unchanged across sleep entry and
       across the wake, with threshold 1.
   * - 6
     - ``sleep_wake``
     - The partner woken by a fabric flit while module 0's fabric holds
       ``fab0_rx_ready`` low with a flit in the staging FIFO.
     - Cannot occur. A flit in the staging FIFO or output register clears
       ``link_idle``, so the module neither asks to sleep nor agrees, and a
       sleep is never agreed while it holds one. The run checks that module
       0 with a flit held on ``fab0_rx`` answers SLEEP_NAK, never parks while
       ``fab0_rx_valid`` is high, and delivers every flit once. The held wake
       itself is covered by a fabric flit sent to the module that answered
       SLEEP_ACK 0, 2 and 4 cycles after its SLEEP_ACK, before it has
       parked.
   * - 7
     - ``soft_reset``
     - Soft reset of the partner while module 0 sleeps, and no WAKE_REQ on
       the sideband.
     - Module 1 is reset while both sleep. Neither end sends WAKE_REQ, module
       1 sends its LINK_RESET request, both are awake with the link up, and
       module 0 reads ``LOST_FLITS`` 0.
   * - 8
     - ``sleep_wake``
     - ``IDLE_THRESHOLD`` 1 on the partner, wake from the fabric side.
     - Every SLEEP_REQ of module 1 during module 0's wake from ``fab0_tx``
       is refused (two at commit 7bec532). A run in which module 1 does not
       ask only logs a note.
   * - 9
     - ``link_reset``
     - Software retrain on both modules of a pair in the same cycle.
     - The AHB slave takes one access at a time, so the two requests cannot
       start in one cycle. Pair 0/1 sets both bits while asleep, and the wake
       lets both ends take them 6 cycles apart. The RETRAINs cross,
       ``RETRAINS`` rises by 1 at each end and the link trains once. Pair 2/3
       gets back-to-back writes and sends its RETRAINs 10 cycles apart, which
       do not cross, and the link trains once.

Verification plan
-----------------

The self-checking top-level testbench has ``d2d_adapter`` as its dut and is
written from this specification by someone other than the RTL's author. It
pairs ``u_module0`` with ``u_module1`` and ``u_module2`` with ``u_module3``
through a lane channel model (per-lane skew up to 4 x ``DESKEW_DEPTH`` - 1
bits, bit errors, dead lanes) and a sideband link with 4 cycles of delay (16
on pair 2/3 in part of ``link_reset``, in ``retrain_in_lane_test`` and in
``retrain_windows``, 7 in ``sleep_after_refusal``), and checks every delivered flit against a transaction-level reference model. In
``chip_reset`` a bench model of the partner chiplet's adapter stands in for
``u_module3``. It answers LINK_RESET requests, ignores stray replies, can be
reset, and after its own reset requests a link-reset, discards other
messages until the answer and resends after 64 cycles, as the partition
does. Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

These checks hold in every run, outside the loss window that a reset opens:

* every flit accepted on ``fab<m>_tx`` is delivered once and in order on the
  partner's ``fab<m>_rx``, and ``fab<m>_rx`` ends each run on a flit
  boundary,
* a beat on ``fab<m>_rx`` is neither withdrawn nor changed while ready is
  low, and ``fab<m>_rx_valid`` is never unknown,
* ``fab<m>_tx_ready`` and ``fab<m>_rx_valid`` stay low while module m is in
  reset, and no module parks with ``fab<m>_rx_valid`` high,
* every DATA flit framed on ``phy<m>_tx_lane`` carries the next sequence
  number, a replay repeats the first send's number, byte 3 is 0, and no flit
  of a window dropped by a link-reset is sent again,
* no DATA flit leaves a module earlier than 11 cycles after the partner's
  LOCKED of the current training has reached ``phy<m>_sb_rx``,
* a LINK_RESET request (payload bit 8 clear) starts a new epoch for the pair,
  and a reply only counts,
* every AHB transfer takes the wait states of the interface document
  (AHB-Lite slave), and a module access that waits for its partition to
  leave a chip or soft reset ends at most 72 cycles plus its wait states
  after the reset ends.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - Covers
   * - ``workload``
     - Sustained traffic on all four modules both ways from reset, with the
       activity for power. Prints ``FIGURE link_bits_per_cycle`` (lowest of
       the eight streams over 2048 cycles after the link is up and the queues
       have drained, exactly 256), ``FIGURE tx_latency_cycles`` (acceptance to
       first beat on ``phy<m>_tx_lane`` with the queue empty, at most 7) and
       ``FIGURE replay_latency_cycles`` after one bit error (N0 to the first
       replayed beat, taken from the pins as Replay timing defines it,
       exactly 5).
   * - ``nak_phase``
     - NAK arrival delayed by 0 to 7 cycles in full traffic on modules 0 and
       2, so that the CRC0 check falls in every cycle of the slot after a data
       slot. Replay latency 5 at every delay, the first replayed beat 14 to
       21 cycles after the NAK's beat 3 at the pins (no phase waits a slot
       longer), each wait from the CRC0 check to N0 within 5 to 12, and
       ``FIGURE crc0_to_n0_max_cycles``.
   * - ``wake_drain``
     - Pair 0/1 sleeps and is woken by fabric traffic, with at least 8 flits
       in the holding queue during the wake. Then a software retrain in
       mid-traffic. ``link_bits_per_cycle`` is 256 after each drain, and
       ``RETRAINS`` counts the retrain.
   * - ``rx_stall``
     - ``fab<m>_rx_ready`` held low for 1 to 12 cycles from every beat of a
       flit in full traffic and from idle between spaced flits, random ready
       on modules 2 and 3, and a 300-cycle stall that must overflow the FIFO
       into a NAK and a replay.
   * - ``nak_after_stall``
     - Pair 0/1 with 1-cycle lanes. With every replay timer off,
       ``fab1_rx_ready`` is held low for 400 cycles while 40 flits are
       offered on ``fab0_tx`` from its first cycle. Every flit must be
       delivered in order within one replay round trip (47 cycles from an
       in-order flit's beat 7 at ``phy1_rx_lane`` to that of its replay) and
       one flit every 8 cycles after ``fab1_rx_ready`` rises. ``NAKS_SENT``
       of module 1 must equal the in-order flits that reached it without
       room (each arrival of that flit seen on ``phy0_tx_lane`` during the
       stall, plus one where an arrival overlaps its end) and the NAK flags on
       ``phy1_tx_lane``, and module 0's ``NAKS_RECEIVED`` and ``REPLAYS``
       must equal it. Then module 0's timer at 512 cycles with
       ``fab1_rx_ready`` low for 200 cycles of every 300 and 60 flits: all
       delivered within ten periods and one stall, since each 100-cycle
       window moves at least 6 flits, the same counts per stall, and no
       replay by the timer. It runs after ``rx_stall``
       (``+test=rx_stall,nak_after_stall``).
   * - ``soft_reset``
     - Module 0's soft reset at each of the 8 beat offsets of a
       ``fab0_rx`` flit in mid-traffic, and each other module's once. While
       the bit is set: ``fab<m>_tx_ready`` low, ``fab<m>_rx_valid`` blocked
       from the flit boundary, ERROR for an access to the module, OKAY for
       the partner and the top. An access in cycle 0 or 1 after the clearing
       write, or pipelined behind it, reads reset values. The run accepts
       ERROR there for up to 40 cycles and saw none. The partner's
       ``LOST_FLITS`` is checked against the window seen on the pins (up to 4
       more). Then each module's soft reset twice more, with a read, and with
       a write and its read-back, in the first cycle after the bit clears.
       Soft reset pulses of module 0 of 6 cycles at 8 phases in full
       traffic and 8 with spaced flits, both directions busy, with an access
       to module 0 pipelined behind the clearing write (its address phase is
       the first cycle after the bit clears) and ``fab0_tx`` holding a flit.
       A pulse without effect loses no flit and keeps module 0's registers,
       and one with effect is followed by a link-reset and reset values.
       Then, with pair 0/1's fabric ports quiet, the protocol model's cases
       3, 4 and 7 (Protocol model check).
   * - ``short_reset_flits``
     - Module 1's ``SOFT_RESET`` bit cleared by a write that lands in W,
       while the fabric holds beat 7 of a ``fab1_rx`` flit and takes it in W
       or in W-1, so that the reset is applied from the slice's copy of the
       bit. The write is placed at each of the eight phases of module 1's
       slots, with ``fab1_tx`` streaming and with ``fab1_tx`` idle until one
       flit is presented from W+5: 32 cases. Each case checks
       ``fab1_tx_ready`` low from a+5 of the setting write to W+2,
       ``fab1_rx_valid`` blocked from the flit boundary to the LINK_RESET
       request, the request and one new training of the pair, and that every
       flit taken on ``fab1_tx`` after W reaches ``fab0_rx``. It runs after
       ``soft_reset`` (``+test=soft_reset,short_reset_flits``).
   * - ``chip_reset``
     - ``core_rst_n`` twice in mid-traffic, with an access in cycle 0 and in
       cycle 1 after the reset ends to top and partition registers, and
       register reset values. Module 2's partner is the bench model, which
       keeps running through the chip reset, sends a stale TEST_DONE ahead of
       its reply once, and is then reset itself, in mid-traffic and as module
       2 sends RETRAIN. Module 2 must answer with one reply and no request and
       load ``LOST_FLITS``, which is read once the reply has gone, and the
       partner trains 5 times in all.
   * - ``chip_reset_ports``
     - With cycle 0 the cycle whose rising edge first samples ``core_rst_n``
       low, ``fab<m>_tx_ready`` must be low on every module in cycles 1 to
       L+2 and ``fab<m>_rx_valid`` in cycles 1 to L+66, where L is the last
       cycle with ``core_rst_n`` low. Three cases: every module in queue
       mode with ready high during training after a first reset, with a
       flit presented on ``fab0_tx`` from cycle 1 that must be taken only
       after the reset, traffic both ways with ``fab<m>_rx_ready`` high 70%
       of the time and a beat waiting on ``fab0_rx`` or ``fab3_rx`` in
       cycle 0, and pair 0/1 asleep in queue mode. It runs after
       ``chip_reset`` (``+test=chip_reset,chip_reset_ports``) with the bench
       partner disconnected.
   * - ``ahb``
     - The register map: reset values of every register, writable fields,
       unmapped indices, read-only registers, non-word ``hsize`` (ERROR),
       counters after traffic and their clearing writes, ``SB_DROPPED`` up to
       saturation, and an access to a module held in soft reset and after
       it. A clearing write to ``SB_DROPPED`` while all four sideband inputs
       drop a message in every cycle, and to each module's ``FLITS_RECEIVED``
       at each of the 8 cycles of a slot in full traffic. Before these, eight
       chip resets, each followed in its first cycle by a write to one module
       with its read-back or by a read and a write. The reference model
       predicts every read from the event cycles and the register timing of
       the interface document, and one clearing write in 8 meets a flit
       increment.
   * - ``lane_errors``
     - Bit errors in both CRC halves of data flits (``CRC_ERRORS``,
       ``NAKS_SENT``, ``NAKS_RECEIVED`` and ``REPLAYS`` exactly 5 for 5
       errors), errors in NOPs, a lost NAK recovered by the replay timer, 16
       consecutive errors at threshold 8 leading to a retrain that keeps the
       window, and random errors both ways.
   * - ``repair``
     - Dead lanes stuck at 0 and at 1 in every group, forced runs of equal
       bits that fail a lane by the run rule alone, a group made unrepairable
       in the first lane test and repaired in the next, both maps checked
       against the channel, a lane dying in mid-traffic, and a second dead
       lane in one group (unrepairable, the holding queue fills to 32 with
       ``fab0_tx_ready`` low, training resumes once the lane is mended).
       Lane 34 into module 0 and lane 33 into module 2 held at 0 for 24 bits
       in one count window, so that the run-length counter saturates, both
       failed and repaired.
   * - ``skew``
     - The largest skew (4 x ``DESKEW_DEPTH`` - 1 bits, 7 at the default
       depth) and a spread beyond it (deskew failure, training retried),
       lanes in two skew classes with the deskew search starting at every
       phase of the marker period (one retrain each, no deskew failure), and
       traffic across the retrains, so that the first slot after each retrain
       replays the oldest unacknowledged flit.
   * - ``sleep_wake``
     - Sleep and wake by queued flits, register access while asleep (the
       link stays parked), CRC threshold 1 across sleep entry and wake, a
       held ``fab1_rx`` that keeps the pair awake, a held ``fab0_rx`` whose
       module refuses sleep and never parks while its flit waits,
       ``IDLE_THRESHOLD`` 1 with a wake from ``fab0_tx`` (the partner's
       requests refused), a sleep request refused for an unacknowledged
       flit, a flit at the requesting module 0, 4 and 8 cycles after its
       SLEEP_REQ, a flit at the answering module 0, 2 and 4 cycles after its
       SLEEP_ACK (the held wake), crossing SLEEP_REQs, a full holding queue
       while the wake cannot finish, and a soft reset of a sleeping module.
   * - ``sleep_after_refusal``
     - Module 0 idle with auto-sleep on and ``IDLE_THRESHOLD`` 30. The bench
       holds its SLEEP_REQ back from module 1, refuses it with SLEEP_NAK at
       ``phy0_sb_rx`` one cycle ahead of module 1's own SLEEP_REQ, and
       module 0 must answer SLEEP_ACK 4 to 6 cycles after that request,
       after which both sleep. Module 1's request is stepped over the eight
       phases of module 0's slots. Then pair 2/3 on a 7-cycle sideband and
       4-cycle lanes, ``IDLE_THRESHOLD`` 0 and every module on auto-sleep:
       12 flits on ``fab3_tx`` and ``fab0_tx`` wake all four modules, and
       every module must park again within 1,000 cycles of the last
       delivery, at four start offsets. It runs after ``sleep_wake``
       (``+test=sleep_wake,sleep_after_refusal``).
   * - ``link_reset``
     - The partner's soft reset while ``fab1_rx`` is stalled in the middle of
       a flit (three offsets), duplicates after lost acks on both pairs
       (``DUPLICATES`` rises, no NAK), software retrains on both modules of
       each pair (on pair 2/3 back to back, so that module 2's bit meets
       module 3's RETRAIN in one cycle, and module 2 sends none), and
       ``link_bits_per_cycle`` 256 after a retrain in mid-traffic. Pair 2/3
       with a 16-cycle sideband each way: a software retrain of each end, a
       soft reset of each end, and crossing soft
       resets 40 cycles apart with a resent LINK_RESET, each lane test with no
       PRBS mismatch at either end. Module 0's ``LINK_CTRL[0]`` rising in the
       cycle its partition takes module 1's LINK_RESET request, and one cycle
       later, which must give one RETRAIN after the reply and ``RETRAINS``
       +1. For these two cases the sideband from module 1 to module 0 takes
       5 cycles, so that the earliest write after the request reaches the
       partition in the cycle it takes the request.
   * - ``retrain_in_lane_test``
     - A software retrain of one end in the lane test, on pair 0/1 with a
       4-cycle sideband and on pair 2/3 with a 16-cycle one, in traffic: (a)
       in LANE_TEST after the partner's TEST_DONE has arrived, (b) in the
       TEST_WAIT cycle that acts on it, (c) in LANE_TEST before it, and (d)
       at both ends one module access (12 cycles) apart, in each order. At
       the 16-cycle sideband the RETRAINs of (d) cross. At the 4-cycle
       sideband the second end's bit meets the first end's RETRAIN in one
       cycle, where an end in TEST_WAIT takes the RETRAIN and sends none, and
       an end in LANE_TEST ignores it. Each case enters the lane test by a
       retrain from ACTIVE and takes its retrain at a cycle found from the
       pins. Both ends must be ACTIVE within 2,048 cycles of
       the retrain, with the RETRAIN and TEST_DONE messages, the maps, the
       ``RETRAINS`` counts and the window that the rules give, and traffic
       must then flow both ways with every flit delivered once and in order.
       It runs after ``link_reset`` in the same simulation, and
       ``retrain_windows`` after it
       (``+test=link_reset,retrain_in_lane_test,retrain_windows``), because
       the bench check takes at most twelve runs.
   * - ``retrain_windows``
     - A software retrain of one end while the partner's TEST_DONE is close
       (design review C10 and C11), on pair 0/1 with a 4-cycle sideband and
       on pair 2/3 with a 16-cycle one, in traffic: in the window before the
       partner sends its TEST_DONE and in the window with the TEST_DONE on
       its way (Retrain), with the retrain at the first, middle and last
       cycle of each window, once with this end in LANE_TEST one message
       behind the partner and once in TEST_WAIT one message ahead, 24 cases.
       The retrain is placed from the partner's lane test start seen at the
       pins, and the case checks the window again from the partner's
       TEST_DONE and the RETRAIN at the pins. Both ends must be ACTIVE
       within 2,048 cycles of the retrain, after the extra round that the
       rules give: exactly the RETRAIN, TEST_DONE and LOCKED messages of it,
       two TEST_DONEs of the partner that fail every lane, this end's
       deskew failure 256 cycles into DESKEW, the last lane tests started by
       its RETRAIN, the maps in both TEST_DONEs and registers, ``RETRAINS``
       +3 at both ends and a window in use, and then traffic both ways with
       every flit delivered once and in order.

In the recorded run of release 1.2 the testbench of commit 9a7676e passes at
both levels. The bench check runs the twelve runs on the RTL, with
``link_reset,retrain_in_lane_test,retrain_windows`` as the twelfth, and the
gate-level check runs them again on the synthesized and the final netlists
from three random start states and from all ones. Every run passes and
prints ``FIGURE link_bits_per_cycle 256``, ``FIGURE tx_latency_cycles 6``,
``FIGURE replay_latency_cycles 5`` (``workload``) and ``FIGURE
crc0_to_n0_max_cycles 12`` (``nak_phase``). In the recorded run of release
1.3 the runs ``sleep_after_refusal``, ``nak_after_stall`` and
``chip_reset_ports`` pass as well, and in the recorded run of 30f4314 so
does ``short_reset_flits``. The twelve runs take 45 s of
simulation in the partition's run and 55 s in the top's, and sign-off notes
that more than 40 s slows its gate-level and mutant checks. Its coverage
check gives 99.6% of lines and 98.8% of branches in the partition and 98.2%
of lines (1,105 of 1,125) and 97.7% of branches (500 of 512) in the top,
against 90% each.

The earlier testbenches passed the same way: that of commit 7bec532 in the
team's simulator (tools/README.rst) and in the whole sign-off runs on the
layouts of d129a0f (recorded by commit 6ed76f2), that of commit 79f8255 with
the RTL of commit 8ce2d68 in the runs of the record "Class 4: tests and
mutants" (``signoff run signoff/d2d_adapter.toml --only
lock,design,bench,mutants -j 4 --out build/signoff/mut_a``, and the same for
``d2d_module`` into ``build/signoff/mut_m``) and in the closure run of
release 1.0, and that of release 1.1 (commit f150384) on the patched RTL and
the netlists of the ECO, each with the same four figures.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants over the whole design and 20 in its
control logic at each level. The scores of the recorded run of release 1.2
(testbench of commit 9a7676e) are given beside those of the earlier
testbenches. Those of the testbench of commit 79f8255 come from the runs of
the record "Class 4: tests and mutants" (``build/signoff/mut_a`` and
``build/signoff/mut_m``), and those of commit 7bec532 are the same as in the
whole sign-off runs recorded by commit 6ed76f2:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Testbench of 7bec532
     - Testbench of 79f8255
     - Release 1.2
     - Limit
   * - top, whole design
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
     - 85%
   * - top, control logic
     - 17 of 20, 85.0%
     - 17 of 20, 85.0%
     - 17 of 20, 85.0%
     - 70%
   * - partition, whole design
     - 29 of 30
     - 30 of 30, 100%
     - 30 of 30, 100%
     - 85%
   * - partition, control logic
     - 20 of 20
     - 20 of 20, 100%
     - 20 of 20, 100%
     - 70%

The closure run of release 1.0, with the testbench of 79f8255, gives the same
scores as that column at both levels, and the run of release 1.1 draws the
same mutants from the patched RTL with the same scores. The top's draw is the
same in those runs, and so are its five survivors. Release 1.2 draws from the
RTL with the register stage and the merged TEST_WAIT rule. Sign-off proves
one more mutant of each top draw equivalent and leaves it out of the score
(4, a module reset term of the sideband engine, and 108, a constant in the
power manager's reset branch), and the same five survivors remain, the two
of the whole-design draw now numbered 26 and 27. Each is equivalent:

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - Mutant
     - Draw
     - Change
     - Why it survives
   * - 26 (25 in releases 1.0 and 1.1)
     - whole design
     - write enable of holding queue 1's SRAM stuck at 1 at the macro pin
     - Equivalent. The enable is high only for a queue write or a drain
       read, and a queue write writes anyway. A drain read of beat b of the
       oldest flit also writes T0's data into that entry, which has been
       read once and is dead from then on: the drain never stops inside a
       flit, a module reset empties the queue, and the entry is read again
       only after the ingress has rewritten all 8 of its beats, because a
       drain never starts while a queue write is due. The read returns the
       old content, because the SRAM reads before it writes.
   * - 27 (26 in releases 1.0 and 1.1)
     - whole design
     - bit 0 of ``data_failed - 1`` stuck at 0 in the unrepairable test of
       ``rx_lanes``
     - Equivalent, because bit 0 of x & (x - 1) is x[0] & ~x[0] = 0.
   * - 97, 110
     - control logic
     - a lane's run-length counter at saturation keeps 12 instead of 8 (97)
       or counts past 8 (110)
     - Equivalent. The counter is read only through ``run_hit``, which sets
       the sticky ``run_failed``. The saturated value 8 is reached only in a
       counted cycle in which ``run_hit`` is already true, or held from such
       a cycle, so ``run_failed`` is 1 from then on until ``test_clear``
       clears both, and what the counter does after 8 is never seen. The
       forced runs of 24 bits in ``repair`` saturate the counter on exactly
       the mutated lanes, and both mutants still survive. A proof on a hand
       copy of one lane's run-length logic (SymbiYosys with abc pdr,
       unbounded, from reset) finds ``run_failed`` the same with and without
       each mutant at each of the 4 bit steps, and rejects a changed design.
       The proof is not kept in the repository.
   * - 107
     - control logic
     - ``reset_n`` stuck at 1 in a lane's ``run_failed`` flag
     - Equivalent. ``run_failed`` reaches an output only through ``rx_map``
       and ``unrepairable``, which are loaded at ``test_finish`` (LANE_TEST
       timer 160). Every entry into LANE_TEST sets the timer to 0, and
       ``test_clear`` (timer 0) clears ``run_failed`` before any
       ``test_finish``. After a reset the state machine enters LANE_TEST from
       RESET with the timer at 0, so a flag kept through the reset is cleared
       before it is used.

The top's draw in release 1.3, from the repaired RTL, keeps these survivors
(107 is numbered 108) and adds 21, ``test_enable`` of ``u_slice0``'s root
clock gate stuck at 1. The gate then passes every edge to ``u_module0``,
also while module 0 sleeps. A sleeping partition gets no sideband message,
register access or flit without its gate opening in the design as well, so
we expect its registers to hold and only its power to differ, but this is
not proven. A check at the partition's clock pin in ``sleep_wake`` caught
the mutant (30 edges in 30 sleeping cycles), but it reached inside the
design, which sign-off's bench may not do, so it was taken out again.

The partition's survivor 17 (``steps_open`` stuck at 1) is now caught by
``link_reset``, where module 0's retrain bit rises in the cycle its partition
takes its partner's LINK_RESET request. The mutant let the retrain be counted
and the bit cleared without a RETRAIN being sent.

Besides the testbench, the project's own scripts run a scan shift simulation
through every chain, a short four-state simulation in which no control output
is unknown after reset, flat timing across both levels, and the clock latency
check of both levels.

RTL freeze
----------

The RTL was frozen at commit 630c9f9. From there an RTL change needs a reason
from a report, a review or a failing test, and CI runs sign-off's coverage
check with the mutants. Three changes have been made since:

* commit 8ce2d68 holds the egress block and module accesses after a soft
  reset bit clears (Module soft reset), in the top only, for a failing test,
* the link state machine takes a RETRAIN received in TEST_WAIT (Retrain,
  design review C8), which release 1.1 brought in as a functional ECO and
  release 1.2 merges into the RTL (commit c55c011),
* each spine slice registers the register bus once more (Spine, commits
  a4c6b5b and f714aca), because the unregistered bus took up to 560 ps
  across the die (runs record "Partition port budgets in flat timing").

The way the flow derives the outlines from the partition's 53% starting
utilization (runs record "First placement of both levels") is frozen with
it, and the locked limits carry the results as goals on the die area (at
most 15,600 um^2 and 155,500 um^2). The recorded run of release 1.2 builds:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Starting utilization
   * - ``d2d_module``
     - 213.894 x 72.900
     - 211.734 x 70.740
     - 52.99%
   * - ``d2d_adapter``
     - 904.500 x 171.180
     - four partitions, channels of 10.746 um, spine below
     - not a target at this level

Open points
-----------

The recorded run of release 1.2 gives SIGNOFF PASS at both levels, and the
project's own checks pass on its layouts except for the two goals of flat
timing below. The top's static drop is 1.56% on VDD and 1.45% on VSS,
against its 2.0% share and the spine revision's goal of 1.8% (``make
ir-goal``). The top's own sign-off, with the partitions timed by their
Liberty views, gives a worst setup slack of +29.2 ps at SS and a worst hold
slack of +12.8 ps at FF in ``func``, and +3,834.2 ps and +12.8 ps in
``shift``. Every copy's latency lies within 20 ps of the written figure
(229.8 to 230.7 ps against 236.9 ps at SS, 130.2 to 130.6 ps against
133.3 ps at FF), and every copy
holds its port budgets in both modes, the tightest by 1.6 ps of setup at SS
(``flit_out_ready`` of ``u_module1`` in ``func``) and by 5.4 ps of hold at FF
(``rx_lane`` of ``u_module0`` in ``shift``, 7.8 ps in ``func``). Flat timing
passes with setup +18.9 ps at SS and hold +14.0 ps at FF in ``func``, and
+3,804.1 ps and +13.5 ps in ``shift``. The twelve testbench runs pass on the
RTL and on both netlists of each level. The scan shift simulation shifts every
chain of both levels with no mismatch (2,321 edges in the partition, 10,895 in
the top), and the reset simulation, on netlists that hold the partition reset
for 64 edges, finds all 19 control outputs known. Before it, release 1.0 (the
closure run at a6c28e3) and release 1.1 (commit f150384, a functional ECO)
each gave SIGNOFF PASS at both levels.

These points stay open:

* The lane test holds while the sideband and lane latencies of one direction
  add up to at most 21 cycles (Link training). The specification bounds the
  sideband at 16 cycles, so the PHY's lane latency must be at most 5 cycles,
  and the integration notes state that bound for the chip team. The bench runs
  in sign-off cover a 16-cycle sideband, and the lane-latency figures come
  from runs outside sign-off. A later start of the count window
  (``TEST_SETTLE`` in ``link_fsm``) would widen the margin, which is an RTL
  change that has not been made.
* A retrain taken less than one sideband latency before the partner's
  TEST_DONE leaves, or while it is on its way, costs one more round within
  the 2,048-cycle bound (Retrain). The bench run ``retrain_windows`` takes
  such a retrain at the first, middle and last cycle of each window and
  passes in the recorded run of release 1.2. The cycles between ran only in
  sweeps outside the bench (runs record "Functional ECO: a software retrain
  in the lane test").
* No run checks the load of ``LOST_FLITS`` against a clearing write in the
  same cycle, because the cycle of the load is not visible at the pins.
* No model run combines lane faults, resets, sleep and retrain, and no
  passing model run has two resets. The crossing resets and the second reset
  of findings 3 and 4 are checked by the testbench only.
* ``make views`` writes the top's Liberty views, but they have not been timed
  in a chip context. The top was timed only with the partition's Liberty
  views in place of its copies (runs record "The top on the partition's views
  against flat timing"). On a copy of the build of release 1.2 (``make
  views-vs-flat``) the views give the same worst setup slack as flat timing
  at SS (+18.9 ps) and the same worst hold slack at FF (+14.0 ps) in
  ``func``.
* Flat timing checks the copies' latency at SS and FF only. At TT it reads
  only the edge at each copy's pin, on the top's own layout.
* Two goals that the spine revision set itself miss in flat timing, and
  both stand on the pending list with their causes after three attempts
  (runs record "Spine revision"). The worst setup slack at SS is +18.9 ps
  against 20 ps, on the scan path from the last top flop of chain 4 in
  ``u_slice2`` to the lock-up latch ahead of ``u_module0``, timed in
  ``func``. The port budget margin is +1.6 ps of setup at SS
  (``flit_out_ready`` of ``u_module1``) and +7.8 ps of hold at FF
  (``rx_lane`` of ``u_module0``) against 20 ps. The budgets and limits
  themselves hold.
* The partition's equivalence with its RTL in sign-off is not a full proof.
  32 of 28,766 compare points (``u_rx_remap.beat_term`` and others) rest on
  20,000 random cycles, in which no difference was found.
* Sign-off's DRC runs its deck on a sample of windows (36 of 176 in the
  partition and 328 of 1,638 in the top in the recorded run of release 1.2).
  The kit has no LVS deck, so LVS traces the metal to the cells' pins and
  extracts no device. The SRAMs are black
  boxes in both.
* Every figure that rests on the abstract SRAM models (timing into and out of
  the SRAMs, the SRAM clock pins, power and IR drop) stays an estimate until
  real SRAM views replace them.

These are properties of the design, which the integration notes repeat for
the chip team:

* A soft reset waits for a fabric that stalls ``fab<m>_rx`` in the middle of
  a flit. A bit cleared before the flit boundary has no effect, unless both
  ports reach the boundary in the cycle after the clearing write, when the
  reset still runs in full. No status bit shows whether a reset is still
  pending or was applied.
* With a 16-cycle sideband the PHY's lane latency must be at most 5 cycles,
  or the lane test can fail lanes that are good.
* The end that is reset loses flits that it had already committed to its
  staging FIFO and acked, and neither end counts them. The testbench allows
  for this loss.
* A chip reset assumes that the fabric resets its own beat count on
  ``fab<m>_rx``.
