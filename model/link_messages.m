const
  WINDOW: 2;            -- retry window in flits (32 in the design)
  SEQ_MOD: 4;           -- sequence number modulus (256 in the design)
  ID_MOD: 4;            -- ghost flit identity, never seen by the design
  LANE_DEPTH: 1;        -- flits in flight per direction
  LANE_FAULTS: true;    -- flits lost or corrupted on the lanes
  SLEEP: true;          -- sleep requests
  RESETS: 0;            -- module resets in one run
  RETRAINS: 0;          -- retrains (software or CRC error threshold) in one run
  TEST_RETRAINS: 0;     -- software retrains in LANE_TEST or TEST_WAIT in one run
  SIDE_DEPTH: 4;        -- sideband messages queued or in flight per direction

type
  LinkEnd: 0..1;
  Seq: 0..SEQ_MOD-1;
  Id: 0..ID_MOD-1;
  Count: 0..WINDOW;

  LinkState: enum { RESET, LANE_TEST, DESKEW, FRAME_LOCK, ACTIVE, PARK };
  PowerState: enum { AWAKE, REQUESTING, ASLEEP, WAKING };
  Message: enum { LINK_RESET, LINK_RESET_REPLY, RETRAIN, TEST_DONE, TEST_UNREPAIRABLE,
                  DESKEW_DONE, LOCKED,
                  SLEEP_REQ, SLEEP_ACK, SLEEP_NAK, WAKE_REQ, WAKE_ACK };

  Flit: record
    data: boolean;
    seq: Seq;
    id: Id;
    ack_valid: boolean;
    ack: Seq;
    nak: boolean;
  end;

  LaneQueue: record
    count: 0..LANE_DEPTH;
    slot: array [0..LANE_DEPTH-1] of Flit;
  end;

  SideQueue: record
    count: 0..SIDE_DEPTH;
    slot: array [0..SIDE_DEPTH-1] of Message;
  end;

  Port: record
    state: LinkState;
    sent: boolean;          -- own message of this training step sent
    got: boolean;           -- partner's message of this training step received
    restart: boolean;       -- own or partner's lane test result unrepairable
    absent: boolean;        -- partner out of the lane test during this one
    await_reply: boolean;   -- own link-reset not yet answered
    early_in: 0..SIDE_DEPTH;   -- messages to this end in flight as the step began
    early_out: 0..SIDE_DEPTH;  -- messages from this end in flight as the step began

    base: Seq;              -- oldest unacknowledged sequence number
    used: Count;            -- flits in the retry window
    next_send: Count;       -- window index of the next flit to send
    next_id: Id;            -- ghost identity of the next fabric flit

    expected: Seq;
    ack_valid: boolean;
    ack_owed: boolean;
    nak_owed: boolean;
    nak_sent: boolean;
    fifo_full: boolean;     -- staging FIFO holds a complete flit
    accept_id: Id;          -- ghost identity the receiver must accept next

    power: PowerState;
    wake_pending: boolean;
  end;

var
  port: array [LinkEnd] of Port;
  lane: array [LinkEnd] of LaneQueue;     -- indexed by sender
  side: array [LinkEnd] of SideQueue;     -- indexed by sender
  faults: boolean;                    -- loss, corruption, resets and retrains still possible
  resets_left: 0..RESETS;
  retrains_left: 0..RETRAINS;
  test_retrains_left: 0..TEST_RETRAINS;

-- HELPERS

function partner(i: LinkEnd): LinkEnd;
begin
  return 1 - i;
end;

function idle(i: LinkEnd): boolean;
begin
  return port[i].state = ACTIVE & port[i].used = 0 & !port[i].fifo_full
       & !port[i].ack_owed & !port[i].nak_owed;
end;

function quiescent(): boolean;
begin
  for i: LinkEnd do
    if port[i].state != ACTIVE | port[i].power != AWAKE | port[i].await_reply
       | port[i].used != 0 | port[i].fifo_full | port[i].ack_owed | port[i].nak_owed
       | lane[i].count != 0 | side[i].count != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure send_message(i: LinkEnd; m: Message);
begin
  assert side[i].count < SIDE_DEPTH "sideband queue overflow";
  side[i].slot[side[i].count] := m;
  side[i].count := side[i].count + 1;
end;

procedure pop_message(i: LinkEnd);
begin
  for k := 0 to SIDE_DEPTH - 2 do
    if k + 1 < side[i].count then
      side[i].slot[k] := side[i].slot[k + 1];
    end;
  end;
  undefine side[i].slot[side[i].count - 1];
  side[i].count := side[i].count - 1;

  if port[i].early_out > 0 then
    port[i].early_out := port[i].early_out - 1;
  end;
  if port[partner(i)].early_in > 0 then
    port[partner(i)].early_in := port[partner(i)].early_in - 1;
  end;
end;

procedure push_flit(i: LinkEnd; f: Flit);
begin
  assert lane[i].count < LANE_DEPTH "lane queue overflow";
  lane[i].slot[lane[i].count] := f;
  lane[i].count := lane[i].count + 1;
end;

procedure pop_flit(i: LinkEnd);
begin
  for k := 1 to LANE_DEPTH do
    if k < lane[i].count then
      lane[i].slot[k - 1] := lane[i].slot[k];
    end;
  end;
  undefine lane[i].slot[lane[i].count - 1];
  lane[i].count := lane[i].count - 1;
end;

procedure clear_lane(i: LinkEnd);
begin
  for k := 0 to LANE_DEPTH - 1 do
    undefine lane[i].slot[k];
  end;
  lane[i].count := 0;
end;

-- Only a retrain in the lane test leaves messages of an abandoned lane test
-- on the sideband. The timing rules for that case apply only in its runs, so
-- the other runs keep their checks and state counts.
function stale_training(): boolean;
begin
  return TEST_RETRAINS > 0;
end;

-- A lane test (163 cycles) and a deskew search (66 cycles at least) outlast
-- any sideband latency, so every message in flight as one begins arrives
-- before it ends.
procedure enter_training(i: LinkEnd; step: LinkState);
begin
  port[i].state := step;
  port[i].sent := false;
  port[i].got := false;
  port[i].restart := false;
  port[i].absent := false;
  if stale_training() & (step = LANE_TEST | step = DESKEW) then
    port[i].early_in := side[partner(i)].count;
    port[i].early_out := side[i].count;
  else
    port[i].early_in := 0;
    port[i].early_out := 0;
  end;
end;

-- A training step ends in the cycle that completes its exchange.
procedure advance(i: LinkEnd);
begin
  if port[i].sent & port[i].got then
    switch port[i].state
    case LANE_TEST:
      if port[i].restart then
        enter_training(i, LANE_TEST);
      else
        enter_training(i, DESKEW);
      end;
    case DESKEW:
      enter_training(i, FRAME_LOCK);
    case FRAME_LOCK:
      port[i].state := ACTIVE;
      port[i].sent := false;
      port[i].got := false;
      port[i].next_send := 0;
    end;
  end;
end;

-- TX SIDE

procedure fill_ack(i: LinkEnd; var f: Flit);
begin
  f.ack_valid := port[i].ack_valid;
  if port[i].ack_valid then
    f.ack := (port[i].expected + SEQ_MOD - 1) % SEQ_MOD;
  else
    undefine f.ack;
  end;
  f.nak := port[i].nak_owed;
  port[i].nak_owed := false;
  port[i].ack_owed := false;
end;

procedure release(i: LinkEnd; ack: Seq);
var count: 0..SEQ_MOD-1;
var past: Id;
begin
  count := (ack + 1 + SEQ_MOD - port[i].base) % SEQ_MOD;
  assert count <= port[i].used "ack outside the retry window";

  -- Ownership: every released flit was accepted by the partner.
  if count > 0 then
    past := (port[i].next_id + ID_MOD - port[i].used + count) % ID_MOD;
    assert (port[partner(i)].accept_id + ID_MOD - past) % ID_MOD <= WINDOW
      "flit released before the partner accepted it";
  end;

  port[i].base := (port[i].base + count) % SEQ_MOD;
  port[i].used := port[i].used - count;
  if port[i].next_send > count then
    port[i].next_send := port[i].next_send - count;
  else
    port[i].next_send := 0;
  end;
end;

-- RX SIDE

procedure crc_error(i: LinkEnd);
begin
  if !port[i].nak_sent then
    port[i].nak_owed := true;
    port[i].nak_sent := true;
  end;
end;

procedure retrain(i: LinkEnd);
begin
  send_message(i, RETRAIN);
  enter_training(i, LANE_TEST);
end;

-- In LANE_TEST this end's TEST_DONE is still to come, so a RETRAIN is ignored.
-- In TEST_WAIT it comes from a partner that restarted its lane test after
-- this end's TEST_DONE and now waits for a new one.
function takes_retrain(i: LinkEnd): boolean;
begin
  return port[i].state != LANE_TEST | port[i].sent;
end;

procedure receive_good(i: LinkEnd; f: Flit);
var distance: 0..SEQ_MOD-1;
begin
  if f.ack_valid then
    release(i, f.ack);
  end;
  if f.nak then
    port[i].next_send := 0;
  end;

  if f.data then
    distance := (f.seq + SEQ_MOD - port[i].expected) % SEQ_MOD;
    if distance = 0 then
      if port[i].fifo_full then
        crc_error(i);
      else
        assert f.id = port[i].accept_id "flit accepted out of order or twice";
        port[i].fifo_full := true;
        port[i].accept_id := (port[i].accept_id + 1) % ID_MOD;
        port[i].expected := (port[i].expected + 1) % SEQ_MOD;
        port[i].ack_valid := true;
        port[i].ack_owed := true;
        port[i].nak_sent := false;
      end;
    elsif distance >= SEQ_MOD - WINDOW then
      assert port[i].ack_valid "duplicate before any accepted flit";
      port[i].ack_owed := true;
    else
      crc_error(i);
    end;
  end;
end;

-- LINK RESET

procedure drop_link_state(i: LinkEnd);
begin
  port[i].base := 0;
  port[i].used := 0;
  port[i].next_send := 0;
  port[i].expected := 0;
  port[i].ack_valid := false;
  port[i].ack_owed := false;
  port[i].nak_owed := false;
  port[i].nak_sent := false;
end;

procedure own_reset(i: LinkEnd);
begin
  drop_link_state(i);
  port[i].fifo_full := false;
  port[i].power := AWAKE;
  port[i].wake_pending := false;
  port[i].await_reply := true;
  enter_training(i, RESET);
end;

function queued(i: LinkEnd; m: Message): boolean;
begin
  for k := 0 to SIDE_DEPTH - 1 do
    if k < side[i].count then
      if side[i].slot[k] = m then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The reset is held for longer than a sideband round trip, so an answer to an
-- earlier link-reset of this end arrives during the reset and is discarded.
function round_trip_over(i: LinkEnd): boolean;
begin
  return !queued(i, LINK_RESET) & !queued(partner(i), LINK_RESET_REPLY);
end;

-- Lost at a link-reset: the partner's window and whatever it sent that this
-- end had not yet accepted, in both directions.
procedure take_link_reset(i: LinkEnd);
var j: LinkEnd;
begin
  j := partner(i);
  port[i].accept_id := port[j].next_id;
  port[j].accept_id := port[i].next_id;
  drop_link_state(i);

  -- The partner restarted its receiver at 0 when it was reset and has taken
  -- no flit since. Its 0 is this end's new 0 in the turned numbering.
  assert port[j].state != ACTIVE & port[j].state != PARK "link-reset from an active partner";
  port[j].expected := 0;
  enter_training(i, LANE_TEST);
  if port[i].power = REQUESTING then
    port[i].power := AWAKE;
  end;
  send_message(i, LINK_RESET_REPLY);
end;

-- POWER MANAGER

type WakeCause: enum { LOCAL, PARTNER_WAKE, PARTNER_LINK };

-- A partition-bound message comes only from a partner that is awake (reset)
-- or already waking, so that wake sends nothing.
procedure wake(i: LinkEnd; cause: WakeCause);
begin
  if port[i].state = ACTIVE & cause != PARTNER_LINK then
    port[i].wake_pending := true;
  else
    port[i].power := WAKING;
    port[i].wake_pending := false;
    if port[i].state = PARK then
      enter_training(i, DESKEW);
    end;
    switch cause
    case LOCAL:
      send_message(i, WAKE_REQ);
    case PARTNER_WAKE:
      send_message(i, WAKE_ACK);
    else
    end;
  end;
end;

-- MESSAGES

function answered(i: LinkEnd; m: Message): boolean;
begin
  if port[i].state = RESET then
    return false;
  end;
  return m = LINK_RESET | (!port[i].await_reply & (m = SLEEP_REQ | m = WAKE_REQ));
end;


procedure take_message(i: LinkEnd; m: Message);
begin
  -- Until the partner answers a link-reset, what it sent before is stale.
  if port[i].state = RESET then
    return;
  end;
  if port[i].await_reply & m != LINK_RESET & m != LINK_RESET_REPLY then
    return;
  end;

  switch m
  case LINK_RESET:
    take_link_reset(i);

  case LINK_RESET_REPLY:
    assert port[i].await_reply "link-reset reply without a link-reset";
    port[i].await_reply := false;

  case RETRAIN:
    if takes_retrain(i) then
      switch port[i].state
      case ACTIVE, PARK, LANE_TEST:
        enter_training(i, LANE_TEST);
      case DESKEW:
        if !stale_training() then
          error "RETRAIN during deskew";
        end;
        enter_training(i, LANE_TEST);
      else
        error "RETRAIN during frame lock";
      end;
    end;

  -- The partition records TEST_DONE and DESKEW_DONE in every state and
  -- clears each as it enters the step. One sent before its sender restarted
  -- can so arrive a step late, or in LANE_TEST while another TEST_DONE is
  -- held, which is then taken as current. Without retrains in the lane test
  -- these cases stay errors.
  case TEST_DONE, TEST_UNREPAIRABLE:
    switch port[i].state
    case LANE_TEST:
      if port[i].got & !stale_training() then
        error "unexpected TEST_DONE";
      end;
      port[i].got := true;
      port[i].restart := (port[i].sent & port[i].restart) | m = TEST_UNREPAIRABLE;
      advance(i);
    case DESKEW:
      if !stale_training() then
        error "unexpected TEST_DONE";
      end;
    else
      error "unexpected TEST_DONE";
    end;

  case DESKEW_DONE:
    if port[i].state != LANE_TEST | !stale_training() then
      assert port[i].state = DESKEW & !port[i].got "unexpected DESKEW_DONE";
      port[i].got := true;
      advance(i);
    end;

  case LOCKED:
    assert port[i].state = FRAME_LOCK & !port[i].got "unexpected LOCKED";
    port[i].got := true;
    advance(i);

  case SLEEP_REQ:
    switch port[i].power
    case AWAKE:
      if idle(i) then
        port[i].power := ASLEEP;
        send_message(i, SLEEP_ACK);
      else
        send_message(i, SLEEP_NAK);
      end;
    case REQUESTING:
      port[i].power := ASLEEP;
    case WAKING:
      send_message(i, SLEEP_NAK);
    else
      error "unexpected SLEEP_REQ";
    end;

  case SLEEP_ACK:
    assert port[i].power = REQUESTING "unexpected SLEEP_ACK";
    port[i].power := ASLEEP;

  case SLEEP_NAK:
    assert port[i].power = REQUESTING "unexpected SLEEP_NAK";
    port[i].power := AWAKE;

  case WAKE_REQ:
    switch port[i].power
    case ASLEEP:
      wake(i, PARTNER_WAKE);
    case WAKING:
    else
      error "unexpected WAKE_REQ";
    end;

  case WAKE_ACK:
    assert port[i].power = WAKING "unexpected WAKE_ACK";
  end;

  -- A partition-bound message wakes a sleeping module.
  switch m
  case LINK_RESET, LINK_RESET_REPLY, RETRAIN, TEST_DONE, TEST_UNREPAIRABLE, DESKEW_DONE, LOCKED:
    if port[i].power = ASLEEP then
      wake(i, PARTNER_LINK);
    end;
  end;
end;

-- Only differences of sequence numbers and identities matter, so each
-- direction is turned to start its window at 0 after every step.
procedure normalize();
var j: LinkEnd;
var seq_shift: Seq;
var id_shift: Id;
begin
  for i: LinkEnd do
    j := partner(i);
    seq_shift := port[i].base;
    id_shift := port[i].next_id;
    port[i].base := 0;
    port[i].next_id := 0;
    port[j].expected := (port[j].expected + SEQ_MOD - seq_shift) % SEQ_MOD;
    port[j].accept_id := (port[j].accept_id + ID_MOD - id_shift) % ID_MOD;
    for k := 0 to LANE_DEPTH - 1 do
      if k < lane[i].count then
        if lane[i].slot[k].data then
          lane[i].slot[k].seq := (lane[i].slot[k].seq + SEQ_MOD - seq_shift) % SEQ_MOD;
          lane[i].slot[k].id := (lane[i].slot[k].id + ID_MOD - id_shift) % ID_MOD;
        end;
      end;
      if k < lane[j].count then
        if lane[j].slot[k].ack_valid then
          lane[j].slot[k].ack := (lane[j].slot[k].ack + SEQ_MOD - seq_shift) % SEQ_MOD;
        end;
      end;
    end;
  end;

  -- A lane test counts errors from cycle 33 on, once the messages in flight
  -- at its start have arrived. A partner out of the lane test from then on
  -- makes it unrepairable.
  if stale_training() then
    for i: LinkEnd do
      if port[i].state = LANE_TEST & !port[i].sent & port[i].early_in = 0
         & port[i].early_out = 0 & port[partner(i)].state != LANE_TEST then
        port[i].absent := true;
      end;
    end;
  end;
end;

-- RULES

ruleset i: LinkEnd do

  -- Training steps
  -- Both ends see both results, so an unrepairable one restarts the lane test
  -- at both without a message.
  rule "lane test done"
    port[i].state = LANE_TEST & !port[i].sent
      & port[i].early_in = 0 & port[i].early_out = 0 & side[i].count < SIDE_DEPTH
      & (port[partner(i)].state = LANE_TEST | port[i].absent)
  ==>
  begin
    port[i].sent := true;
    if port[i].absent then
      port[i].restart := true;
      send_message(i, TEST_UNREPAIRABLE);
    else
      send_message(i, TEST_DONE);
    end;
    advance(i);
    normalize();
  end;

  rule "deskew done"
    port[i].state = DESKEW & !port[i].sent & port[partner(i)].state = DESKEW
      & port[i].early_in = 0 & port[i].early_out = 0 & side[i].count < SIDE_DEPTH
  ==>
  begin
    port[i].sent := true;
    send_message(i, DESKEW_DONE);
    advance(i);
    normalize();
  end;

  rule "frame lock"
    port[i].state = FRAME_LOCK & !port[i].sent
      & (port[partner(i)].state = FRAME_LOCK | port[partner(i)].state = ACTIVE)
      & side[i].count < SIDE_DEPTH
  ==>
  begin
    -- Four good NOPs in a row follow every older flit on the lanes.
    clear_lane(partner(i));
    port[i].sent := true;
    send_message(i, LOCKED);
    advance(i);
    normalize();
  end;

  -- Transmit
  rule "send replayed flit"
    port[i].state = ACTIVE & port[i].next_send < port[i].used & lane[i].count < LANE_DEPTH
  ==>
  var f: Flit;
  begin
    f.data := true;
    f.seq := (port[i].base + port[i].next_send) % SEQ_MOD;
    f.id := (port[i].next_id + ID_MOD - port[i].used + port[i].next_send) % ID_MOD;
    fill_ack(i, f);
    push_flit(i, f);
    port[i].next_send := port[i].next_send + 1;
    normalize();
  end;

  rule "send new flit"
    port[i].state = ACTIVE & port[i].power = AWAKE & port[i].next_send = port[i].used
      & port[i].used < WINDOW & lane[i].count < LANE_DEPTH
  ==>
  var f: Flit;
  begin
    f.data := true;
    f.seq := (port[i].base + port[i].used) % SEQ_MOD;
    f.id := port[i].next_id;
    fill_ack(i, f);
    push_flit(i, f);
    port[i].next_id := (port[i].next_id + 1) % ID_MOD;
    port[i].used := port[i].used + 1;
    port[i].next_send := port[i].used;
    normalize();
  end;

  rule "send NOP"
    port[i].state = ACTIVE & (port[i].ack_owed | port[i].nak_owed) & lane[i].count < LANE_DEPTH
  ==>
  var f: Flit;
  begin
    f.data := false;
    undefine f.seq;
    undefine f.id;
    fill_ack(i, f);
    push_flit(i, f);
    normalize();
  end;

  rule "replay timer"
    port[i].state = ACTIVE & port[i].used > 0 & port[i].next_send = port[i].used
  ==>
  begin
    port[i].next_send := 0;
    normalize();
  end;

  -- Receive (i receives what its partner sent)
  rule "receive flit"
    lane[partner(i)].count > 0
  ==>
  var f: Flit;
  begin
    f := lane[partner(i)].slot[0];
    pop_flit(partner(i));
    if port[i].state = ACTIVE then
      receive_good(i, f);
    end;
    normalize();
  end;

  rule "lose flit"
    faults & LANE_FAULTS & lane[partner(i)].count > 0
  ==>
  begin
    pop_flit(partner(i));
    normalize();
  end;

  ruleset threshold: boolean do
    -- From its own sleep request or ack until the link is up after wake, a
    -- module ignores CRC errors, since the partner may have parked its lanes.
    rule "corrupted flit"
      faults & LANE_FAULTS & lane[partner(i)].count > 0
        & (!threshold | (retrains_left > 0 & port[i].state = ACTIVE
                         & port[i].power = AWAKE & side[i].count < SIDE_DEPTH))
    ==>
    begin
      pop_flit(partner(i));
      if port[i].state = ACTIVE & port[i].power = AWAKE then
        crc_error(i);
        if threshold then
          retrains_left := retrains_left - 1;
          retrain(i);
        end;
      end;
      normalize();
    end;

    -- Reset, lane test and deskew patterns and parked lanes fail both CRCs.
    -- Frame lock sends good NOPs.
    rule "lanes not carrying flits"
      port[i].state = ACTIVE & port[i].power = AWAKE
        & port[partner(i)].state != ACTIVE & port[partner(i)].state != FRAME_LOCK
        & (!threshold | (faults & retrains_left > 0 & side[i].count < SIDE_DEPTH))
    ==>
    begin
      crc_error(i);
      if threshold then
        retrains_left := retrains_left - 1;
        retrain(i);
      end;
      normalize();
    end;
  end;

  rule "staging FIFO to fabric"
    port[i].fifo_full
  ==>
  begin
    port[i].fifo_full := false;
    normalize();
  end;

  -- Sideband
  -- A message that needs an answer waits for room in the own queue, which
  -- stands in for the sideband's bounded latency.
  rule "receive message"
    side[partner(i)].count > 0
      & (side[i].count < SIDE_DEPTH | !answered(i, side[partner(i)].slot[0]))
  ==>
  var m: Message;
  begin
    m := side[partner(i)].slot[0];
    pop_message(partner(i));
    take_message(i, m);
    normalize();
  end;

  -- Power
  rule "sleep request"
    SLEEP & port[i].power = AWAKE & idle(i) & side[i].count < SIDE_DEPTH
  ==>
  begin
    port[i].power := REQUESTING;
    send_message(i, SLEEP_REQ);
    normalize();
  end;

  rule "park"
    port[i].power = ASLEEP & idle(i)
  ==>
  begin
    port[i].state := PARK;
    normalize();
  end;

  rule "deferred wake"
    port[i].power = ASLEEP & port[i].wake_pending & port[i].state != ACTIVE
      & side[i].count < SIDE_DEPTH
  ==>
  begin
    wake(i, LOCAL);
    normalize();
  end;

  rule "fabric flit or software wake"
    port[i].power = ASLEEP & !port[i].wake_pending & side[i].count < SIDE_DEPTH
  ==>
  begin
    wake(i, LOCAL);
    normalize();
  end;

  rule "link up after wake"
    port[i].power = WAKING & port[i].state = ACTIVE
  ==>
  begin
    port[i].power := AWAKE;
    normalize();
  end;

  -- Faults
  rule "software retrain"
    faults & retrains_left > 0 & port[i].state = ACTIVE & port[i].power = AWAKE
      & side[i].count < SIDE_DEPTH
  ==>
  begin
    retrains_left := retrains_left - 1;
    retrain(i);
    normalize();
  end;

  -- TEST_WAIT acts on the partner's TEST_DONE in the cycle after taking it,
  -- and a retrain in either cycle discards the message.
  ruleset acting: boolean do
    rule "software retrain in the lane test"
      faults & test_retrains_left > 0 & port[i].state = LANE_TEST & port[i].power = AWAKE
        & !port[i].await_reply & side[i].count < SIDE_DEPTH
        & (!acting | (port[i].sent & side[partner(i)].count > 0
                      & (side[partner(i)].slot[0] = TEST_DONE
                         | side[partner(i)].slot[0] = TEST_UNREPAIRABLE)))
    ==>
    begin
      if acting then
        pop_message(partner(i));
      end;
      test_retrains_left := test_retrains_left - 1;
      retrain(i);
      normalize();
    end;
  end;

  -- A deskew can fail at any time, by its time-out or by a spread failure.
  rule "deskew failure"
    stale_training() & port[i].state = DESKEW & !port[i].sent & side[i].count < SIDE_DEPTH
  ==>
  begin
    retrain(i);
    normalize();
  end;

  rule "module reset"
    faults & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    own_reset(i);
    normalize();
  end;

  rule "reset released"
    port[i].state = RESET & round_trip_over(i) & side[i].count < SIDE_DEPTH
  ==>
  begin
    enter_training(i, LANE_TEST);
    send_message(i, LINK_RESET);
    normalize();
  end;

  -- The partner's reset discarded the link-reset, so no answer will come.
  -- Training restarts with the repeated link-reset, as the partner's will.
  rule "link-reset timeout"
    port[i].await_reply & port[i].state != RESET & round_trip_over(i)
      & side[i].count < SIDE_DEPTH
  ==>
  begin
    enter_training(i, LANE_TEST);
    send_message(i, LINK_RESET);
    normalize();
  end;

end;

rule "faults end"
  faults
==>
begin
  faults := false;
  normalize();
end;

startstate
begin
  for i: LinkEnd do
    port[i].state := ACTIVE;
    port[i].sent := false;
    port[i].got := false;
    port[i].restart := false;
    port[i].absent := false;
    port[i].await_reply := false;
    port[i].early_in := 0;
    port[i].early_out := 0;
    drop_link_state(i);
    port[i].next_id := 0;
    port[i].fifo_full := false;
    port[i].accept_id := 0;
    port[i].power := AWAKE;
    port[i].wake_pending := false;
    clear_lane(i);
    for k := 0 to SIDE_DEPTH - 1 do
      undefine side[i].slot[k];
    end;
    side[i].count := 0;
  end;
  normalize();
  faults := true;
  resets_left := RESETS;
  retrains_left := RETRAINS;
  test_retrains_left := TEST_RETRAINS;
end;

-- PROPERTIES

invariant "parked only when idle"
  forall i: LinkEnd do
    port[i].state = PARK -> (port[i].used = 0 & !port[i].fifo_full)
  end;

invariant "replay pointer inside the window"
  forall i: LinkEnd do
    port[i].next_send <= port[i].used
  end;

-- After the last fault the link returns to an idle, awake, active state.
liveness "link recovers"
  faults | quiescent();
