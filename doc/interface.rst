Fleabane-D2D interface
======================

This document gives what is seen at the ports and registers of
``d2d_adapter`` and of its partition ``d2d_module``, fully enough to verify
from. The behaviour behind it is in the specification (Fleabane-D2D
specification). All times are in cycles of ``clk_core`` (1 ns) unless stated.
Cycle X+n means n rising edges after cycle X. Every output of both levels comes
from a flop, except where a table says otherwise.

Top level ports
---------------

The index m is the module number, 0 to 3, and every per-module port exists
four times with the number in its name (``phy0_tx_lane`` to
``phy3_tx_lane``). The port list is flat.

PHY, per module
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``phy<m>_tx_lane``
     - out
     - 272
     - TX lanes. Bit 4p+t is physical lane p, time slot t (t = 0 first).
       Driven by the partition's lane output register through the spine
       without a register.
   * - ``phy<m>_rx_lane``
     - in
     - 272
     - RX lanes, same numbering. Registered in the partition.
   * - ``phy<m>_sb_tx_data``
     - out
     - 64
     - sideband message to the partner, opcode in [63:56]
   * - ``phy<m>_sb_tx_valid``
     - out
     - 1
     - one cycle per message
   * - ``phy<m>_sb_rx_data``
     - in
     - 64
     - sideband message from the partner
   * - ``phy<m>_sb_rx_valid``
     - in
     - 1
     - one cycle per message, any rate up to one a cycle
   * - ``phy<m>_park``
     - out
     - 1
     - high while the module's lanes are parked (sleep). From the partition's
       ``park`` register without a register in the top.

Fabric, per module
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fab<m>_tx_data``
     - in
     - 256
     - TX flit beat, byte b of the flit in beat b/32 at bits
       [8(b mod 32)+7 : 8(b mod 32)]
   * - ``fab<m>_tx_valid``
     - in
     - 1
     - beat valid
   * - ``fab<m>_tx_ready``
     - out
     - 1
     - flit accepted when high together with valid (per-flit handshake)
   * - ``fab<m>_rx_data``
     - out
     - 256
     - RX flit beat. Buffered wire from the partition's FIFO output register.
   * - ``fab<m>_rx_valid``
     - out
     - 1
     - beat valid. Buffered wire from the partition, gated only by the soft
       reset block.
   * - ``fab<m>_rx_ready``
     - in
     - 1
     - beat taken when high together with valid. Reaches the partition
       without a register.

AHB-Lite, clock, reset and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 32
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - low while the slave extends the data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, valid with ``ahb_hreadyout`` high and OKAY
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``clk_core``
     - in
     - 1
     - 1.0 GHz functional clock, 10 ns scan clock in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - synchronous chip reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - holds every clock gate open
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs. Tied 0 in the RTL and connected when the chains are
       stitched.

Port budgets
~~~~~~~~~~~~

Every port is constrained against ``clk_core`` in ``func`` with an input and
output delay of 0 minimum and this maximum, a ``BUFx2_ASAP7_75t_R`` driver and
a 5 fF load:

.. list-table::
   :header-rows: 1

   * - Ports
     - Max delay
     - Edge of the die
   * - ``phy<m>_*``
     - 400 ps
     - south, under module m, in the PHY's lane-to-bump order
   * - ``fab<m>_*``
     - 500 ps
     - north, above module m, in the partition's flit pin order
   * - ``ahb_*``
     - 550 ps
     - west
   * - ``core_rst_n``
     - 500 ps
     - west
   * - ``clk_core``
     -
     - north centre
   * - ``scan_*``, ``test_mode``
     - shift mode only
     - west

Fabric TX protocol
------------------

A flit is 8 beats. The transfer starts in a cycle with ``fab<m>_tx_valid``
and ``fab<m>_tx_ready`` high, which carries beat 0. Beats 1 to 7 follow in the
next seven cycles with valid high, and ready is not looked at for them. The
fabric's bytes 0 to 3, 126, 127, 254 and 255 are overwritten.

When ``fab<m>_tx_ready`` is high depends on the holding queue's mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Condition
     - ``fab<m>_tx_ready``
   * - bypass
     - power manager awake, ``link_up`` high (both as registered in the
       top), queue empty
     - high for exactly one cycle per offer, X+2 for an offer at X
   * - drain
     - awake, ``link_up`` high, queue not empty
     - low
   * - queue
     - power manager not awake, or ``link_up`` low
     - high while fewer than 32 flits are queued, no flit is in progress on
       the port and no drain is active
   * - soft reset
     - ``SOFT_RESET[m]`` set, from the third cycle after the write (a+5
       for an address phase in a)
     - low
   * - chip reset
     - from the cycle after the edge that first samples ``core_rst_n`` low
       (cycle 1) until the reset pipeline has released the top
     - low

Queue mode's ready follows the mode of its own cycle: it may be high from
the first cycle of queue mode and is low from the first cycle of bypass or
drain mode, where only a bypass pulse raises ready.
In queue mode ready may rise in the cycle after beat 7, so the fabric can
send flits back to back into the queue. In bypass a flit accepted in cycle A
has its first beat on ``phy<m>_tx_lane`` in cycle A+6. A flit presented while
ready is low waits, and valid may stay high for any number of cycles. The
adapter never drops a flit that it has accepted, except at a chip or soft
reset as the specification lists.

Fabric RX protocol
------------------

``fab<m>_rx`` is a per-beat valid and ready stream. A beat moves in a cycle
with both high. Bytes 0 to 3, 126, 127, 254 and 255 are delivered as 0.
Valid does not depend on ready. Ready may be low for any number of cycles.
While it is low the staging FIFO fills, and a flit arriving without room is
dropped and replayed by the partner, which the fabric does not see.

The port carries no start or end marker. The fabric frames flits by counting
beats taken, modulo 8, from 0 at its own reset, and the adapter keeps that
count aligned: every beat taken is one of beats 0 to 7 of a flit in order, and
beat 7 of a flit is always taken before beat 0 of the next. This holds across
every event:

* A LINK_RESET request received from the partner keeps the complete flits in the
  staging FIFO and delivers them, the flit in delivery included.
* A soft reset of module m blocks ``fab<m>_rx_valid`` only at a flit boundary
  of the beats taken, so a flit that the fabric has started finishes before
  the block, and the first flit after the reset starts at beat 0.
* A chip reset blocks ``fab<m>_rx_valid`` from its start until the partition
  has left reset, and may cut a flit in delivery. The fabric must reset its
  beat count with ``core_rst_n``.

``fab<m>_rx_valid`` is low while the module is in chip or soft reset, in a
chip reset from the cycle after the edge that first samples ``core_rst_n``
low (cycle 1).

Ready reaches the partition's FIFO output register through the top without a
register, with a budget of 500 ps at the top port and 600 ps at the partition
pin.

AHB-Lite slave
--------------

The slave is a 32-bit AHB-Lite slave on ``clk_core``. It takes an address
phase in a cycle with ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1]`` and its
own ``ahb_hreadyout`` high. IDLE and BUSY get a zero-wait OKAY.
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are registered.

Address decode:

* ``ahb_haddr[31:10]`` = 0 selects the top registers, with the word index in
  ``ahb_haddr[9:2]``,
* ``ahb_haddr[31:13]`` = 0 and ``ahb_haddr[12:10]`` = m+1 selects module m,
  with the register index in ``ahb_haddr[9:2]``,
* every other address is unmapped,
* ``ahb_haddr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - Access
     - Data phase
   * - top register, or an unmapped address (reads 0, write ignored)
     - 2 wait states, then OKAY
   * - module register, with the module's gate open or closed
     - 11 wait states, then OKAY
   * - module register while the partition is held in reset after a chip
       reset, or after its soft reset bit was cleared (a word access; a
       non-word access gets the ERROR at once)
     - waits until the partition has left reset, then as above, and never
       ERROR
   * - module register while ``SOFT_RESET[m]`` is set in the first wait
       state, or any ``ahb_hsize`` other than word at any address
     - 1 wait state with OKAY, then ``ahb_hresp`` high with
       ``ahb_hreadyout`` low, then both high

The slave decides between ERROR and an access in the first wait state, from
the ``SOFT_RESET`` bit of the register file itself, not from the slice's
delayed copy. A write that clears the bit takes effect at the end of its
second wait state, so every later access to module m sees the bit clear. A
word access then waits while the partition is still held in reset (at least
until 3 cycles after the clearing write, longer while the 64 gated reset
edges have not passed) and completes with OKAY after the usual wait states.
It gets ERROR only while the bit is set.

A read returns ``ahb_hrdata`` in the cycle ``ahb_hreadyout`` returns high.
``ahb_hwdata`` is registered in the first data phase cycle and written in the
second, so a write to a top register takes effect at the end of the second
wait state. A write that ends in ERROR changes nothing.

The address phase registers and the data phase state machine are reset by
``core_rst_n`` itself, so a transfer in the first cycle after the reset ends
is accepted and takes effect. During reset ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY.

One register bus access to a partition is outstanding at a time, so accesses
complete in order.

Register map
------------

Byte addresses, 32-bit words. Bits not listed read 0 and ignore writes. RW
fields read back what was written. WC means a write of any value clears the
register. ``SOFT_RESET``, ``PM_CTRL``, ``IDLE_THRESHOLD`` and ``PM_WAKE`` act
through a registered copy in each module's spine slice, so a write takes
effect in the module one cycle after it reads back.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xD2D0_0001
     - identification
   * - 0x004
     - ``SOFT_RESET``
     - RW
     - 0
     - [3:0] soft reset of module m in bit m
   * - 0x008
     - ``PM_CTRL``
     - RW
     - 0
     - [3:0] auto-sleep enable of module m in bit m
   * - 0x00C
     - ``PM_WAKE``
     - WO
     - 0
     - [3:0] write 1 to wake module m, reads 0
   * - 0x010
     - ``IDLE_THRESHOLD``
     - RW
     - 0x0100
     - [15:0] SLEEP_REQ is sent after this number + 1 consecutive idle
       cycles. A new value applies from the next idle run.
   * - 0x014
     - ``PM_STATUS``
     - RO
     - 0x0404_0404
     - byte m: [1:0] power state (0 awake, 1 requesting, 2 asleep,
       3 waking), [2] root gate enabled, [3] ``link_up``, [4]
       ``link_parked``, as registered in the top
   * - 0x018
     - ``QUEUE_STATUS``
     - RO
     - 0
     - byte m: [5:0] flits in module m's holding queue, 0 to 32
   * - 0x01C
     - ``SB_DROPPED``
     - RO, WC
     - 0
     - [15:0] sideband messages dropped, for an unknown opcode or a full
       inbound queue, on any module, up to four a cycle, saturating

Module registers
~~~~~~~~~~~~~~~~

Module m's registers are at 0x400 x (m+1) + 4 x index, so module 0 starts at
0x400 and module 3 at 0x1000. The top forwards them over the register bus,
where ``reg_addr`` is the index.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``LINK_CTRL``
     - RW
     - 0x0000_0800
     - [0] retrain request, set by writing 1, cleared by hardware when taken,
       a write of 0 has no effect. [15:8] number of consecutive flits with a
       CRC failure in ACTIVE that starts a retrain (8, 0 disables).
   * - 1
     - ``REPLAY_TIMEOUT``
     - RW
     - 512
     - [15:0] cycles with a non-empty window and no ack progress before a
       timer replay, 0 disables the timer
   * - 2
     - ``LINK_STATUS``
     - RO
     - 0
     - [3:0] link state (0 RESET, 1 LANE_TEST, 2 TEST_WAIT, 3 DESKEW,
       4 DESKEW_WAIT, 5 FRAME_LOCK, 6 LOCK_WAIT, 7 ACTIVE, 8 PARK), [4] link
       up, [5] unrepairable, from the last TEST_DONE exchange, [6] deskew
       failed, cleared when DESKEW_DONE is sent, [7] replaying
   * - 3
     - ``RX_REPAIR_MAP``
     - RO
     - 0x42108
     - [19:0] RX map from the last lane test, group g in [5g+4:5g], 8 = no
       repair. A group with two or more failed lanes reads 8 and sets
       ``LINK_STATUS[5]``.
   * - 4
     - ``TX_REPAIR_MAP``
     - RO
     - 0x42108
     - [19:0] TX map, as received in the partner's TEST_DONE
   * - 5
     - ``LOST_FLITS``
     - RO, WC
     - 0
     - [15:0] loaded when a received LINK_RESET request drops the TX
       window, at the next slot decision: the flits in the window (sequence number
       assigned, not yet acked, a flit in delivery on ``flit_in``
       included) plus 1 if a data flit was partly received when the
       message was taken. Flits that the partner accepted or delivered
       but had not acked yet count too. Holding queue flits never count.
   * - 6
     - ``CRC_ERRORS``
     - RO, WC
     - 0
     - [15:0] flits with a CRC failure, NOPs included
   * - 7
     - ``NAKS_SENT``
     - RO, WC
     - 0
     - [15:0] NAK flags sent
   * - 8
     - ``NAKS_RECEIVED``
     - RO, WC
     - 0
     - [15:0] NAK flags in headers with a good CRC0, in LOCK_WAIT and
       ACTIVE
   * - 9
     - ``REPLAYS``
     - RO, WC
     - 0
     - [15:0] replays started by a NAK, the timer, or the end of a retrain
       that kept flits in the window
   * - 10
     - ``FLITS_SENT``
     - RO, WC
     - 0
     - [15:0] data flits sent for the first time
   * - 11
     - ``FLITS_RECEIVED``
     - RO, WC
     - 0
     - [15:0] data flits accepted into the staging FIFO
   * - 12
     - ``RETRAINS``
     - RO, WC
     - 0
     - [15:0] retrains of its own and RETRAIN messages received
   * - 13
     - ``DUPLICATES``
     - RO, WC
     - 0
     - [15:0] good data flits dropped as duplicates
   * - 128 to 195
     - ``LANE_ERRORS[p]``
     - RO
     - 0
     - [9:0] PRBS mismatches of physical lane p = index - 128, counted in
       the count window of a lane test and kept until the next one (at most
       512)

The counters at indices 6 to 13 are 16 bits and saturate. Unmapped indices
read 0 and ignore writes.

Register timing
~~~~~~~~~~~~~~~

No register changes when it is read, so a read never clears a counter. A
counter counts an event at the end of one cycle, and a clearing write that
lands at the end of the same cycle wins, so that event is lost. Events from
the next cycle on are counted. The cycles below are counted from the cycle a
in which the AHB address phase is taken, with the module's root gate open or
opened by the access.

.. list-table::
   :header-rows: 1

   * - Access or event
     - Cycle
   * - write to a top register lands
     - end of a+2 (second wait state)
   * - read of a top register returns the value held in
     - a+1 (first wait state)
   * - write to a module register lands
     - end of a+7 (seventh wait state)
   * - read of a module register returns the value held in
     - a+7 (seventh wait state)
   * - a message with an unknown opcode at ``phy<m>_sb_rx`` in cycle C is
       counted in ``SB_DROPPED``
     - end of C+3
   * - a flit whose beat 7 arrives on ``rx_lane`` of the latest lane in
       cycle r is counted in ``FLITS_RECEIVED``
     - end of r+4, with its CRC1 check and sequence decision

Partition ports
---------------

``d2d_module #(parameter DESKEW_DEPTH = 2)``. The top instantiates it four
times without a parameter override.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - gated partition clock from the top's root gate
   * - ``core_rst_n``
     - in
     - 1
     - synchronous active-low reset of the whole partition, from a top
       register. Low for a chip reset or this module's soft reset, for at
       least 64 partition clocks with the root gate forced open.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - tied 0 in the RTL, stitched in the layout
   * - ``tx_lane``
     - out
     - 272
     - lane output register (T5)
   * - ``rx_lane``
     - in
     - 272
     - registered at the partition edge (lane input register)
   * - ``park``
     - out
     - 1
     - registered, 1 while the link is parked
   * - ``flit_in_data``
     - in
     - 256
     - flit beat from the top's T1 register, captured at T2
   * - ``flit_in_valid``
     - in
     - 1
     - high on each of the 8 beats of a delivered flit
   * - ``flit_in_offer``
     - out
     - 1
     - registered one-cycle pulse, one per data slot offered
   * - ``flit_out_data``
     - out
     - 256
     - staging FIFO output register, straight to ``fab<m>_rx_data``
   * - ``flit_out_valid``
     - out
     - 1
     - straight to ``fab<m>_rx_valid``
   * - ``flit_out_ready``
     - in
     - 1
     - from ``fab<m>_rx_ready`` without a register, enables the output
       register directly. A beat moves when valid and ready are high.
   * - ``sb_tx_data``
     - out
     - 64
     - message to the partner, registered
   * - ``sb_tx_valid``
     - out
     - 1
     - one-cycle pulse per message, at most one message every 4 cycles
   * - ``sb_rx_data``
     - in
     - 64
     - partner message for the partition (opcodes 0x10 to 0x1F), from a top
       register
   * - ``sb_rx_valid``
     - in
     - 1
     - one-cycle pulse, delivered only while the partition clock runs
   * - ``pm_sleep``
     - in
     - 1
     - level from the power manager: park when idle
   * - ``pm_wake``
     - in
     - 1
     - one-cycle pulse: leave PARK and retrain from DESKEW with the stored
       maps. Ignored in every other state.
   * - ``pm_awake``
     - in
     - 1
     - level from the power manager, 1 while it is awake. While it is 0 the
       partition neither counts nor naks CRC failures and holds a software
       retrain.
   * - ``link_up``
     - out
     - 1
     - registered, 1 while ACTIVE with no replay pending or running (0 during
       training, replay and park)
   * - ``link_idle``
     - out
     - 1
     - registered, 1 in ACTIVE with no unacknowledged flit, no replay
       pending or running, no replay slot in N0 to N2, no data or replayed
       flit in T2 to T5, an empty staging FIFO (committed and partly
       written) and output register, no data flit at the check stage, and no
       NAK or ack owed. An offered slot that carries a NOP never lowers it,
       and a data flit lowers it from T2 on.
   * - ``link_parked``
     - out
     - 1
     - registered, 1 in PARK
   * - ``reg_req``
     - in
     - 1
     - one-cycle request pulse, from a top register
   * - ``reg_write``
     - in
     - 1
     - write when 1, valid with ``reg_req``
   * - ``reg_addr``
     - in
     - 8
     - register index, valid with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - write data, valid with ``reg_req``
   * - ``reg_rdata``
     - out
     - 32
     - registered read data, valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - registered one-cycle pulse, exactly 2 cycles after ``reg_req`` at the
       pin (request in R, ack in R+2)

All partition outputs come from flops. ``flit_out_*`` come straight from the
staging FIFO output register. All inputs are registered at the partition
edge, except ``flit_out_ready``, which drives the output register's enable.
``flit_in_data`` is also taken straight to the data inputs of the retry SRAMs,
which write it on the same edge that loads T2, so this path must also meet the
500 ps input budget.

Boundary timing
~~~~~~~~~~~~~~~

The partition's SDC uses these budgets, counted from the clock arrival at the
register nearest the partition's mean clock arrival, with minimum delays of
0. The derivation is in the specification (Boundary budgets). These are the
plan's figures, which release 1.2 restores. Release 1.1 had given the lanes
680 ps, the register bus, ``flit_out_ready`` and ``flit_out_*`` 650 ps and
``park`` 600 ps, so a partition view of 1.1 carries those.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input max
     - Output max
   * - ``rx_lane``
     - 480 ps
     -
   * - ``tx_lane``
     -
     - 480 ps
   * - ``flit_in_*``, ``sb_rx_*``, ``pm_*``, ``core_rst_n``
     - 500 ps
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 500 ps
     -
   * - ``flit_in_offer``, ``sb_tx_*``, ``link_*``, ``park``
     -
     - 500 ps
   * - ``reg_rdata``, ``reg_ack``
     -
     - 500 ps
   * - ``flit_out_ready``
     - 600 ps
     -
   * - ``flit_out_data``, ``flit_out_valid``
     -
     - 600 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 7000 ps
     - 6000 ps

The partition's written clock latency runs from its ``clk_core`` pin to every
flop and SRAM, midway between the early and late arrivals, with a stated
rising transition at the pin: 236.9 ps at 30 ps (SS), 170.3 ps at 20 ps (TT)
and 133.3 ps at 15 ps (FF), in the partition's layout of the recorded run of
release 1.2 at commit 2af353f (``clock_latency.txt`` of the partition's
views). The top delivers an edge no slower than the stated one, and every copy
lies within 20 ps of the written figure in flat timing.

TX slot timing
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Partition pin
     - Top
   * - X
     - ``flit_in_offer`` pulse
     -
   * - X+1
     -
     - offer registered
   * - X+2
     -
     - ``fab<m>_tx_ready`` high (bypass), beat 0 accepted
   * - X+3
     -
     - T0 ingress register
   * - X+4 to X+11
     - ``flit_in_data`` beat 0 to 7 with ``flit_in_valid`` high, or
       ``flit_in_valid`` low in X+4 (the slot carries a NOP)
     - T1
   * - X+8
     - first beat on ``tx_lane``
     - first beat on ``phy<m>_tx_lane``

A drained flit from the holding queue appears on ``flit_in`` in X+4 to X+11
exactly like a bypassed one, with ``fab<m>_tx_ready`` low. The slot's content
is decided by ``flit_in_valid`` in X+4. ``flit_in_valid`` is either high in
all of X+4 to X+11 or low in all of them.

Register bus
~~~~~~~~~~~~

The top sends one request at a time on ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and waits for ``reg_ack`` two cycles later.
The partition registers the request at its edge, so for a request in cycle R
a write takes effect at the end of R+1, and ``reg_rdata`` in R+2 holds the
register's value in R+1. Counter increments in R+1 are lost to a clearing
write, as the register map says.

The top drives every register bus pin from a stage of flops in the spine
next to the partition, and registers ``reg_ack`` and ``reg_rdata`` there on
their way back. The stage adds one cycle each way between the AHB slave and
the partition, and the partition's contract above is unchanged. For an AHB
address phase in cycle a, ``reg_req`` is at the partition in a+6 and
``reg_ack`` in a+8.

The top raises its clock request for the module one cycle after the access
starts. ``reg_req`` leaves the register bus one cycle later and reaches the
partition through the stage one cycle after that, inside the gate's open
window. ``reg_ack`` passes the stage and is registered once more in the top,
and the clock request falls one cycle after that. The gate enable is high
from R-1 to R+5, so an access to a sleeping module opens its gate for 7
cycles and the partition sees the edges that end R-1 to R+5.

Power management signals
~~~~~~~~~~~~~~~~~~~~~~~~

* ``pm_sleep`` high: the partition enters PARK as soon as it is ACTIVE and
  ``link_idle`` holds. From the next cycle its lanes are driven 0 and
  ``park`` is 1, and ``link_parked`` follows ``park``. ``link_parked``
  therefore implies that ``link_idle`` held when the partition parked.
* While ``pm_sleep`` is high the partition offers no data slot.
* ``pm_awake`` is 1 while the power manager is awake. It falls with the
  power manager's own SLEEP_REQ or SLEEP_ACK and rises on a refusal, or at
  link up after the wake. The partition registers it, and while the
  registered copy is 0 it neither counts nor naks CRC failures, so the
  threshold starts no retrain, and it holds ``LINK_CTRL[0]``.
* ``pm_wake`` pulses for one cycle 2 cycles after the root gate opens, and
  ``pm_sleep`` falls in the same cycle. In PARK the partition goes to DESKEW
  with its stored maps and lowers ``park`` and ``link_parked``. A
  ``pm_wake`` in any other state is ignored. The power manager sends it to a
  partition that has not parked only after a partition-bound message, which
  takes the partition to LANE_TEST.
* The gate enable is reported in ``PM_STATUS``. The partition sees no edge
  while it is parked and the gate is closed.

Sideband messages
-----------------

A message is 64 bits with the opcode in [63:56] and the payload in [55:0]. It
appears on ``phy<m>_sb_*`` and, for the partition's own messages, on the
partition's ``sb_*``. The top's sideband engine sends partner messages with
opcodes 0x10 to 0x1F to the partition and 0x20 to 0x2F to the power
manager, and drops and counts any other opcode in ``SB_DROPPED``. Payload bits
not listed are 0 when sent and ignored when received.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - From
     - Payload
     - Meaning
   * - 0x10
     - LINK_RESET
     - partition
     - [8] 0 for a request, 1 for a reply. [7:0] 0 in both. Each end
       counts its own losses in ``LOST_FLITS``.
     - Request: the sender was reset. The receiver drops its window, sends
       the reply and trains. Reply: the answer to a request.
   * - 0x11
     - RETRAIN
     - partition
     - none
     - the receiver retrains too, keeping its window
   * - 0x12
     - TEST_DONE
     - partition
     - [19:0] sender's RX map, [20] unrepairable
     - the receiver applies [19:0] as its TX map
   * - 0x13
     - DESKEW_DONE
     - partition
     - none
     - the sender's RX is aligned
   * - 0x14
     - LOCKED
     - partition
     - none
     - the sender's RX has frame lock
   * - 0x20
     - SLEEP_REQ
     - power manager
     - none
     - request to sleep
   * - 0x21
     - SLEEP_ACK
     - power manager
     - none
     - sleep agreed
   * - 0x22
     - SLEEP_NAK
     - power manager
     - none
     - sleep refused
   * - 0x23
     - WAKE_REQ
     - power manager
     - none
     - request to wake
   * - 0x24
     - WAKE_ACK
     - power manager
     - none
     - wake agreed

The partition sends at most one message every 4 cycles. The top registers
it and queues it 4 deep toward the PHY. A power manager message has the PHY
register in its own cycle, and a queued partition message waits one cycle for
it, so the queue never overflows and no outgoing message is dropped.

Incoming messages are registered and routed by opcode. Partition messages go
into a 4-entry inbound queue, from which they are delivered one a cycle while
the root gate is enabled. The gate is held open while the queue is not empty,
and a partition-bound message for a sleeping module wakes it without a
WAKE_REQ. A LINK_RESET request (bit 8 clear) that enters the inbound queue is
also signalled to the power manager, which then cancels a pending SLEEP_REQ.

The partition answers every LINK_RESET request with a reply at its next free
message slot. After its own reset the partition sends a request and, until
a reply or a request from the partner arrives, discards every other partner
message. With no answer 64 cycles after a request it sends the request again
and restarts its lane test. A reply that arrives while none is awaited is
ignored. A message for a
full inbound queue is dropped and counted in ``SB_DROPPED``. SLEEP_REQ,
SLEEP_ACK, SLEEP_NAK and WAKE_REQ go to the power manager. WAKE_ACK and the
opcodes 0x25 to 0x2F reach the power manager and are ignored without a count.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - ``phy<m>_sb_rx_valid`` to ``sb_rx_valid`` at the partition, gate open
     - 3 cycles
   * - ``phy<m>_sb_rx_valid`` to the power manager
     - 2 cycles
   * - ``sb_tx_valid`` at the partition to ``phy<m>_sb_tx_valid``
     - 3 cycles
   * - power manager decision to ``phy<m>_sb_tx_valid``
     - 2 cycles

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter (``CRC_ERRORS`` to ``DUPLICATES``, ``SB_DROPPED``) is
       written and incremented in the same cycle
     - The write clears it and the increment of that cycle is lost, four
       for ``SB_DROPPED`` when all four modules drop in that cycle. The
       increments of the following cycles are counted (Register timing). The
       design has no register that clears on a read.
   * - A retrain of the partition's own and a RETRAIN from the partner
       taken in the same cycle
     - The RETRAIN is taken. The partition goes to LANE_TEST without
       sending RETRAIN, and ``RETRAINS`` counts one. A software retrain due
       in that cycle is taken and ``LINK_CTRL[0]`` clears. A deskew failure
       in that cycle does not set ``LINK_STATUS[6]``.
   * - A NAK and a replay timer expiry in the same cycle
     - One replay. ``REPLAYS`` counts one and ``NAKS_RECEIVED`` counts the
       NAK. Every NAK and timer expiry up to and including the cycle of the
       slot decision that starts a replay is taken by that one replay.
   * - ``LOST_FLITS`` is written in the cycle a link-reset loads it
     - The load wins, so a new count is never lost.
   * - A second LINK_RESET request drops the window before ``LOST_FLITS``
       was read
     - Each load replaces the register, and the first count is lost. The
       second load counts its own drop only, which is 0 when no flit has
       entered the window since the first drop and no data flit is partly
       received. Requests taken before one slot decision give a single load.
   * - ``LANE_ERRORS[p]`` is read while a lane test runs
     - The read returns the running count. With the lane test's first cycle
       counted as 0, the value held in cycle 0 or 1 is still the previous one,
       in cycles 2 to 34 it is 0, in 35 to 161 the mismatches counted so far,
       and from 162 on the final count. Every restart of the lane test is a
       new cycle 0.
   * - ``LINK_CTRL[0]`` is written with 1 in the cycle the hardware takes an
       earlier request
     - The bit stays set and a second retrain follows.
   * - ``LINK_CTRL[0]`` is set while the module's power manager is not awake
       (``pm_awake`` low), or while the partition awaits the answer to its
       own LINK_RESET
     - The bit stays set, and the retrain starts once both conditions have
       cleared.
   * - ``LINK_CTRL[0]`` rises in the cycle the partition takes a LINK_RESET
       request from the partner, or while its reply has not yet been sent
     - The request is taken first and the reply is sent. The bit stays set
       until RETRAIN can follow the reply, 4 cycles later at the partition's
       ``sb_tx``. Then RETRAIN is sent, the lane test restarts with it,
       ``RETRAINS`` counts one and the bit clears. The partner, itself in
       LANE_TEST, ignores the RETRAIN.
   * - A LINK_RESET request is taken in the cycle a retrain of the
       partition's own would start on the CRC threshold, a deskew failure or
       a frame lock time-out
     - The request wins. The partition replies and restarts LANE_TEST, and
       sends no RETRAIN. ``RETRAINS`` does not count, and the deskew failure
       does not set ``LINK_STATUS[6]``. The cause lapses, because each one
       applies only in its own state (ACTIVE, DESKEW, FRAME_LOCK).
   * - ``LINK_CTRL[0]`` is set while the partition is in LANE_TEST, before
       the partner's TEST_DONE has arrived
     - Taken at the next free message slot, as in the other states. RETRAIN
       is sent, ``RETRAINS`` counts one, the bit clears and the lane test
       restarts from its first cycle. A partner that is still in its own lane
       test when the RETRAIN arrives ignores it and sends its TEST_DONE when
       its test ends, and both ends train once. If the partner's TEST_DONE
       leaves less than one sideband latency after the retrain, the RETRAIN
       reaches the partner in TEST_WAIT and the partner runs its lane test
       again, while this end takes that TEST_DONE as current. Training then
       recovers through the partner's unrepairable restart and this end's
       deskew failure, within the bound of the specification (Retrain).
   * - ``LINK_CTRL[0]`` is set while the partition is in LANE_TEST after the
       partner's TEST_DONE has arrived, or in TEST_WAIT, including the cycle
       that acts on the partner's TEST_DONE
     - Taken as above, and a TEST_DONE already taken from the partner is
       discarded. The partner, in TEST_WAIT or beyond, takes the RETRAIN,
       counts it in ``RETRAINS`` and runs its lane test again, so both ends
       send a new TEST_DONE and train. A partner still in its own lane test
       ignores the RETRAIN and sends its TEST_DONE when its test ends. A
       partner's TEST_DONE that is on its way is taken as current, as in the
       row above.
   * - ``LINK_CTRL[0]`` is set at both ends during the lane test, within a
       few cycles
     - Each end takes its own retrain. A RETRAIN that reaches the other end
       in LANE_TEST is ignored, and one that reaches it in TEST_WAIT restarts
       its lane test once more. Both ends train, after one more round through
       an unrepairable restart and a deskew failure where a TEST_DONE was on
       its way, as in the rows above.
   * - A partner's DESKEW_DONE or LOCKED arrives before this end enters
       DESKEW, for example one the partner sent just before it took this
       end's RETRAIN
     - Discarded. The partition clears its record of both messages in the
       cycle it enters DESKEW, from TEST_WAIT or from PARK on a wake, and
       counts them only from the next cycle. Both ends then enter ACTIVE on
       the messages of the new training: an end in LOCK_WAIT waits there for
       the partner's new LOCKED. In a training after a reset or retrain no
       message of the current training is discarded: the partner sends its
       DESKEW_DONE at least 64 cycles after it enters DESKEW, and it enters
       DESKEW only after its TEST_DONE of that training has left, so that
       DESKEW_DONE arrives after this end has taken the TEST_DONE and
       entered DESKEW.
   * - ``LINK_CTRL[15:8]`` or ``REPLAY_TIMEOUT`` is written while the count
       of CRC-failed flits or the replay timer runs
     - From the cycle after the write lands, the running count or timer is
       compared with the new value, and neither is restarted. A threshold
       at or below the count starts a retrain at the next free message slot,
       and a timeout at or below the timer expires it in that cycle. A value
       of 0 stops the comparison while the count and the timer keep running.
       Every write to ``LINK_CTRL`` loads [15:8], a write that sets [0]
       included.
   * - ``PM_WAKE`` is written for a module that is awake, requesting or
       waking
     - Awake or waking: no effect. Requesting: the wake is remembered and
       wakes the module as soon as it is asleep. On SLEEP_NAK it is dropped,
       because the module is awake.
   * - ``PM_CTRL`` auto-sleep is cleared while a request is pending
     - The pending request completes. Only new requests stop, and later
       partner requests are refused.
   * - ``IDLE_THRESHOLD`` is written while the idle count runs
     - The running count is not changed. The new value is loaded at the
       start of the next idle run.
   * - ``PM_CTRL``, ``IDLE_THRESHOLD`` or ``PM_WAKE`` is written while
       ``SOFT_RESET[m]`` holds module m's power manager in reset
     - ``PM_CTRL`` and ``IDLE_THRESHOLD`` take the new value, and the power
       manager uses it once it has left reset, the threshold from the first
       idle run. ``PM_WAKE`` has no effect, because the power manager is
       held awake and leaves reset awake.
   * - An AHB access to a sleeping module's registers
     - The root gate opens for 7 cycles and the access completes with OKAY
       after 11 wait states, as for an awake module. The link stays asleep
       and ``PM_STATUS`` keeps the asleep state.
   * - An AHB access to a module whose ``SOFT_RESET`` bit is set
     - Two-cycle ERROR. Nothing is written.
   * - An AHB word access to a module after its ``SOFT_RESET`` bit was
       cleared, the first access after the clearing write included
     - Never ERROR. It waits until the partition has left reset, then
       completes with OKAY.
   * - An AHB word access in the first cycle after ``core_rst_n`` rises
     - Accepted. ``ahb_hreadyout`` stays low until the addressed logic has
       left reset.
   * - A wake cause while the module's own SLEEP_REQ is pending
     - Flits keep going to the queue, and a partition-bound message or
       software wake is remembered. On SLEEP_NAK the module is awake and
       drains. On SLEEP_ACK the module enters the asleep state. A remembered
       partition-bound message then wakes it at once without WAKE_REQ, and
       any other cause wakes it with WAKE_REQ once the partition has parked.
   * - A LINK_RESET request from the partner while the module's own
       SLEEP_REQ is pending
     - The request is cancelled and the power manager returns to awake,
       because the reset partner will not answer. The partition answers the
       LINK_RESET and trains, and queued flits drain after link up.
   * - WAKE_REQ while the module's own SLEEP_REQ is pending
     - The partner has already left sleep. The module goes to waking and
       answers WAKE_ACK.
   * - A wake cause after the sleep agreement but before the partition has
       parked (a flit for the holding queue, WAKE_REQ, ``PM_WAKE``)
     - The wake is held. ``pm_sleep`` stays high, the partition parks, and
       the power manager wakes the module once it sees ``link_parked``. The
       partner never deskews against lanes that are still active. The hold
       lasts only until the park, because a module with a flit in its
       staging FIFO or output register is not idle and never agrees to
       sleep.
   * - A partition-bound message (LINK_RESET, RETRAIN) reaching a sleeping
       module, parked or not
     - The module wakes at once and sends no WAKE_REQ, because the sender is
       awake or already waking (WAKE_ACK only if a WAKE_REQ came too). The
       message takes the partition to LANE_TEST, and the ``pm_wake`` that
       follows is ignored unless the partition is in PARK.
   * - WAKE_REQ arriving in the waking state
     - Before its own WAKE_REQ has gone, the module answers WAKE_ACK instead.
       After it, the WAKE_REQ is taken as the answer and nothing is sent.
       Crossing WAKE_REQs therefore both wake the link without a WAKE_ACK.
   * - WAKE_REQ and a wake cause of the module's own (a flit for the holding
       queue, ``PM_WAKE``, a partition-bound message) in the same cycle in
       the asleep state
     - The module answers WAKE_ACK and sends no WAKE_REQ, as for a WAKE_REQ
       at any time before it enters waking. It wakes at once for a
       partition-bound message and otherwise once ``link_parked`` is seen.
   * - SLEEP_REQ crossing SLEEP_REQ
     - Each end takes the other's request as the ACK and sends no answer.
       Both ends sleep.
   * - SLEEP_REQ reaches the power manager in the cycle its own idle count
       reaches the threshold
     - The partner's request is decided first. The module answers SLEEP_ACK
       and goes to asleep without sending SLEEP_REQ.
   * - SLEEP_REQ arriving at an awake module that is not idle, has flits
       queued or has auto-sleep off
     - SLEEP_NAK.
   * - SLEEP_REQ arriving in the asleep or waking state
     - SLEEP_NAK, in the first cycle without another message.
   * - SLEEP_REQ reaches the power manager in the cycle after an offer at
       X or in the cycle of its bypass ready pulse (X+1 or X+2)
     - It waits for the slot's flit to reach T0, and is decided in X+3 when
       the offer got a bypass ready pulse in X+2, otherwise in X+2. The
       answer is therefore at most two cycles late. A flit accepted on the
       pulse is in T0 in X+3, and the answer is then SLEEP_NAK.
   * - A fabric flit arriving during the sleep handshake
     - It goes to the holding queue, which wakes the module once it sleeps.
       The bypass is closed from the request until a refusal or a wake.
   * - The holding queue is full
     - ``fab<m>_tx_ready`` stays low and the fabric waits. No flit is
       dropped.
   * - A drain and a new fabric flit for the same queue
     - The drain has the port. ``fab<m>_tx_ready`` stays low until the queue
       is empty.
   * - An offer while a flit is still being written into the queue
     - The drain does not start. The slot carries a NOP.
   * - ``SOFT_RESET[m]`` set in the middle of a flit on ``fab<m>_tx`` or
       ``fab<m>_rx``
     - The started flit finishes on both ports, the reset applies at the
       flit boundary. If the fabric stalls ``fab<m>_rx``, the reset waits.
   * - ``SOFT_RESET[m]`` set and cleared before both fabric ports have
       reached a flit boundary
     - No effect. The reset is never applied. ``fab<m>_tx_ready`` is low and
       ``fab<m>_rx`` may be blocked at a flit boundary only until 2 cycles
       after the clearing write lands, word accesses to module m get ERROR
       only while the bit is set, and the partition, holding queue,
       sideband engine and power manager keep their state. No flit is lost
       and no LINK_RESET is sent.
   * - ``SOFT_RESET[m]`` cleared by a write that lands at the end of cycle
       W, with both fabric ports reaching a flit boundary in cycle W+1
     - The reset is applied, because the slice acts on its copy of the bit,
       which is still set in W+1. It then runs as a full soft reset: the
       partition is held for 64 gated edges, ``fab<m>_rx`` stays blocked
       until the partition has left reset, and a LINK_RESET request follows.
       A word access to module m whose address phase is in W+1 or later gets
       OKAY after the partition has left reset and reads reset values. The
       holding queue stays in queue mode until the link is up again, so a
       flit taken on ``fab<m>_tx`` after the reset was applied waits in the
       queue and is delivered after the training.
   * - ``SOFT_RESET[m]`` set while module m sleeps
     - The root gate is forced open, the partition is reset for at least 64
       gated edges and the power manager returns to awake. The partner is
       woken by the LINK_RESET request that follows and sends no WAKE_REQ.
   * - A module is reset again before its LINK_RESET request was answered
     - The reply to the first request arrives during the 64-edge hold of the
       second reset and is lost. The request sent after the second reset
       gets its own reply.
   * - A partner message other than LINK_RESET while the partition awaits
       the answer to its own request
     - Discarded, because it may have been sent before the partner saw the
       reset.
   * - A partition-bound message arriving while the partition is held in
       reset
     - Lost. The partition starts with its own LINK_RESET.
   * - A partition-bound message for a full inbound queue
     - Dropped and counted in ``SB_DROPPED``. The queue is full when it holds
       4 messages in the cycle after ``phy<m>_sb_rx_valid``. A message that
       leaves the queue in that cycle makes room only from the next cycle.
   * - A data beat reaches the staging FIFO with 10 beats held (the output
       register not counted), in the cycle the fabric takes a beat from
       ``fab<m>_rx``
     - No room. The room test counts the beats held at the start of the
       cycle (committed ones and those already written of the arriving
       flit), and the entry that moves to the output register in that cycle
       is free only from the next cycle. The beat is not written and the
       flit is dropped at its beat 7, as for any flit without room.
   * - LINK_RESET request received while the fabric stalls ``fab<m>_rx``
       in the middle of a flit
     - The flit in delivery and every other complete flit in the staging FIFO
       are delivered. A partly received flit is dropped. New flits follow on
       a flit boundary after training.
   * - LINK_RESET requests crossing (both ends reset close together)
     - Each end takes the partner's request as the answer to its own,
       replies and restarts LANE_TEST. The replies that follow are ignored.
       A request that arrived while the partner was still held in reset is
       lost, and its sender sends it again 64 cycles after the last one and
       restarts its lane test, so both ends leave the lane test together.
       Training completes once.
   * - RETRAIN received in LANE_TEST, for example two retrains started in
       the same cycle at both ends
     - Ignored and not counted in ``RETRAINS``. Each end runs its own lane
       test once and the link trains once.
   * - RETRAIN received in TEST_WAIT, from a partner that restarted its lane
       test after this end's TEST_DONE
     - Taken and counted in ``RETRAINS``. The lane test restarts, the
       partner's earlier TEST_DONE, if any, is discarded, and no RETRAIN is
       sent back.
   * - A partition message and a power manager message for
       ``phy<m>_sb_tx`` in the same cycle
     - The power manager's message goes first and the partition's follows a
       cycle later. Each stream keeps its own order.
   * - Two messages of the partition due in the same cycle, or a LINK_RESET
       reply owed while another message is due
     - One message goes at each free slot, at least 4 cycles apart on
       ``sb_tx_valid``, in this order: the LINK_RESET request after its own
       reset, the LINK_RESET reply, the request sent again after 64 cycles,
       RETRAIN, and the step message of the state (TEST_DONE, DESKEW_DONE,
       LOCKED). The reply is on the partition's ``sb_tx_valid`` 3 cycles
       after the request's ``sb_rx_valid`` at the earliest. A LINK_RESET
       request taken, a RETRAIN taken and a RETRAIN of its own all restart
       LANE_TEST, so a step message that has not gone by then is never
       sent.
   * - A retry SRAM write and a replay read
     - Cannot meet. Each slot owns the port for its own cycles X+4 to X+11,
       and a first send writes beat b in X+4+b while the beat is on
       ``flit_in``.
   * - A NAK received while a replay runs
     - The replay restarts from the oldest unacknowledged flit.
   * - The replay timer expires in the cycle an ack moves the window
     - Both are taken. The timer restarts at 0, and the expiry starts a
       replay at the first slot decision after that cycle, unless a replay
       starts in that very cycle and takes it. The replay starts from the
       oldest flit of the window snapshot, so it can resend flits acked in
       that cycle, which the partner drops as duplicates. If the snapshot
       window is empty, no replay starts and ``REPLAYS`` does not count.
   * - An ack whose CRC0 check is in X-3 or later, for the slot with its
       offer point at X
     - The decision uses the window snapshot of the cycle before it, so a
       replay can resend one or two flits that have just been acked. The
       partner drops them as duplicates.
   * - A retrain, or a sleep, ends with flits in the window
     - The first slot decided in ACTIVE replays the oldest unacknowledged
       flit, also when that decision falls in the cycle ACTIVE is entered,
       and data offers follow the last replayed flit.
   * - LINK_RESET request received while a flit is on ``flit_in``
     - The window is dropped at the next slot decision. The top's delivery
       on ``flit_in`` is never cut, and the flit counts in the dropped
       window.
