const
  ENTRIES: 2;           -- retry window in flits (32 in the design)
  BEATS: 8;
  ID_MOD: 8;            -- ghost flit identity, never seen by the design
  WRITE_AGE: 4;         -- cycle after the offer in which beat 0 is presented to the SRAM
  READ_AGE: 4;          -- N1 of beat 0
  DECODE_AGE: 3;        -- N0
  LANE_AGE: 8;          -- first beat on tx_lane
  WAIT_LIMIT: 12;       -- CRC0 check to N0

type
  Entry: 0..ENTRIES-1;
  Beat: 0..BEATS-1;
  Id: 0..ID_MOD-1;
  Phase: 0..7;
  Wait: 0..15;
  SlotKind: enum { IDLE, OFFER, DATA, NOP, REPLAY };

  Slot: record
    kind: SlotKind;
    entry: Entry;
    id: Id;
    first: boolean;     -- first replay slot taken by a nak
  end;

var
  phase: Phase;                 -- cycles since the latest offer
  current: Slot;                -- offered in the latest offer cycle
  previous: Slot;               -- offered 8 cycles earlier

  base: Entry;                  -- SRAM entry of the oldest unacknowledged flit
  used: 0..ENTRIES;             -- flits in the window
  sent: array [Entry] of boolean;   -- last beat of the first send has left
  replaying: boolean;
  replay_next: 0..ENTRIES;

  nak_pending: boolean;
  nak_wait: Wait;               -- cycles since the CRC0 check of the pending nak
  taken_wait: Wait;             -- the same for the nak that the current slot took
  decode_count: 0..8;           -- cycles since N0 of the first replay slot

  sram: array [Entry] of array [Beat] of Id;

-- HELPERS

function entry_of(offset: 0..ENTRIES): Entry;
begin
  return (base + offset) % ENTRIES;
end;

-- Identity of the flit held in entry e of the window, counted from the oldest (0).
function id_of(e: Entry): Id;
begin
  return (e + ENTRIES - base) % ENTRIES;
end;

procedure clear_slot(var s: Slot);
begin
  s.kind := IDLE;
  undefine s.entry;
  undefine s.id;
  s.first := false;
end;

-- Identities count from the oldest flit in the window, so the window moves
-- by turning every stored identity back by one.
procedure release_oldest();
begin
  sent[base] := false;
  base := (base + 1) % ENTRIES;
  used := used - 1;
  if replay_next > 0 then
    replay_next := replay_next - 1;
  end;
  for e: Entry do
    for b: Beat do
      if !isundefined(sram[e][b]) then
        sram[e][b] := (sram[e][b] + ID_MOD - 1) % ID_MOD;
      end;
    end;
  end;
  if current.kind != IDLE & current.kind != NOP then
    current.id := (current.id + ID_MOD - 1) % ID_MOD;
  end;
  if previous.kind != IDLE & previous.kind != NOP then
    previous.id := (previous.id + ID_MOD - 1) % ID_MOD;
  end;
end;

-- SLOT DECISION AT THE OFFER

procedure decide();
begin
  clear_slot(current);

  if nak_pending & used > 0 then
    replaying := true;
    replay_next := 0;
    current.first := true;
    taken_wait := nak_wait;
  end;
  if nak_pending then
    nak_pending := false;
    undefine nak_wait;
  end;

  if replaying & replay_next < used then
    current.kind := REPLAY;
    current.entry := entry_of(replay_next);
    current.id := replay_next;
    replay_next := replay_next + 1;
  else
    replaying := false;
    replay_next := 0;
    if used < ENTRIES then
      current.kind := OFFER;
      current.entry := entry_of(used);
      current.id := used;
    else
      current.kind := NOP;
    end;
  end;
end;

-- SRAM PORT IN ONE CYCLE

procedure slot_port(s: Slot; age: 0..15; var writing: boolean; var write_entry: Entry;
                    var write_beat: Beat; var write_id: Id; var reading: boolean);
begin
  -- Writes of a data slot
  if s.kind = DATA & age >= WRITE_AGE & age < WRITE_AGE + BEATS then
    assert !writing "two writes in one cycle";
    assert id_of(s.entry) < used "write into an entry outside the window";
    assert id_of(s.entry) = s.id "write into an entry of another flit";
    writing := true;
    write_entry := s.entry;
    write_beat := age - WRITE_AGE;
    write_id := s.id;
  end;

  -- Replay reads (N1), data seen at N2
  if s.kind = REPLAY & age >= READ_AGE & age < READ_AGE + BEATS then
    assert !reading "two reads in one cycle";
    reading := true;
    assert !isundefined(sram[s.entry][age - READ_AGE]) "replay reads an unwritten beat";
    assert sram[s.entry][age - READ_AGE] = s.id "replayed beat differs from the stored flit";
  end;
end;

procedure sram_cycle();
var writing: boolean;
var reading: boolean;
var write_entry: Entry;
var write_beat: Beat;
var write_id: Id;
begin
  writing := false;
  reading := false;
  undefine write_entry;
  undefine write_beat;
  undefine write_id;
  slot_port(current, phase, writing, write_entry, write_beat, write_id, reading);
  slot_port(previous, phase + 8, writing, write_entry, write_beat, write_id, reading);
  assert !(writing & reading) "retry SRAM read and written in the same cycle";
  if writing then
    sram[write_entry][write_beat] := write_id;
  end;
end;

-- ONE CLOCK CYCLE

ruleset nak: boolean; ack: boolean; valid: boolean do
  rule "clock"
    (!valid | (phase = 4 & current.kind = OFFER))
      & (!ack | (used > 0 & sent[base]))
      & (!nak | !nak_pending)
  ==>
  begin
    -- Offer and slot decision
    if phase = 0 then
      previous := current;
      decide();
      if previous.kind = REPLAY & previous.first then
        assert decode_count = LANE_AGE - DECODE_AGE "first replayed beat not 5 cycles after N0";
        decode_count := 0;
      end;
    end;

    -- Top answers the offer with data or leaves the slot a NOP
    if phase = 4 & current.kind = OFFER then
      if valid then
        current.kind := DATA;
        used := used + 1;
      else
        current.kind := NOP;
        undefine current.entry;
        undefine current.id;
      end;
    end;

    -- N0 of the first slot taken by a nak
    if phase = DECODE_AGE & current.kind = REPLAY & current.first then
      assert taken_wait <= WAIT_LIMIT "CRC0 check to N0 beyond the limit";
      undefine taken_wait;
      decode_count := 0;
    end;

    sram_cycle();

    -- Last beat of a first send leaves the lanes
    if phase = 7 & previous.kind = DATA then
      sent[previous.entry] := true;
    end;

    -- Counters
    if nak_pending then
      nak_wait := nak_wait + 1;
    end;
    if !isundefined(taken_wait) then
      taken_wait := taken_wait + 1;
    end;
    if decode_count > 0 | (phase = DECODE_AGE & current.kind = REPLAY & current.first) then
      decode_count := decode_count + 1;
    end;

    -- Nak whose CRC0 check is in this cycle, seen from the next cycle on
    if nak then
      nak_pending := true;
      nak_wait := 1;
    end;

    -- Cumulative ack of the oldest flit
    if ack then
      release_oldest();
    end;

    phase := (phase + 1) % 8;
  end;
end;

startstate
begin
  phase := 0;
  clear_slot(current);
  clear_slot(previous);
  base := 0;
  used := 0;
  for e: Entry do
    sent[e] := false;
    for b: Beat do
      undefine sram[e][b];
    end;
  end;
  replaying := false;
  replay_next := 0;
  nak_pending := false;
  undefine nak_wait;
  undefine taken_wait;
  decode_count := 0;
end;

-- PROPERTIES

invariant "window never overfilled"
  used <= ENTRIES & replay_next <= used;

-- A flit written once is held until acked: every beat of every flit in the
-- window whose writes are done holds that flit.
invariant "window entries hold their flits"
  forall k: 0..ENTRIES-1 do
    (k < used & sent[entry_of(k)]) ->
      forall b: Beat do
        isundefined(sram[entry_of(k)][b]) ? false : sram[entry_of(k)][b] = k
      end
  end;
