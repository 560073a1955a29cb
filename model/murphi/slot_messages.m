-- ============================================================================
-- slot_messages.m : slot protocol of the assembler as messages
-- ============================================================================

-- Smallest size at which a late sample, a slot reuse and a read-out can meet:
-- two devices of two channels each, two slots and a window of two, sequence
-- numbers modulo 8. Every step below is atomic and may interleave with every
-- other. Ghost fields (offset, advances, lost) are never read by the protocol.

const
  DEVICES     : 2;
  CHANNELS    : 2;
  SLOTS       : 2;
  WINDOW      : 2;
  SEQS        : 8;
  HALF        : 4;
  LANE_DEPTH  : 1;
  FAULTS      : 2;

  -- Head advances a sample can see in its lane (lane latency over release time)
  MAX_ADVANCE : 2;

  -- Design choices; each one set to false gives a failing model
  RECHECK     : true;
  DRAIN_LATE  : true;
  HELD_TIMER  : true;

type
  device_t  : 0..DEVICES-1;
  channel_t : 0..CHANNELS-1;
  slot_t    : 0..SLOTS-1;
  seq_t     : 0..SEQS-1;
  count_t   : 0..CHANNELS;
  beat_t    : 0..CHANNELS;
  fill_t    : 0..LANE_DEPTH;

  sample_t : record
    seq      : seq_t;
    channel  : channel_t;
    offset   : -SEQS..HALF;
    advances : 0..MAX_ADVANCE;
  end;

  source_t : record
    seq     : seq_t;
    channel : channel_t;
    offset  : -2..HALF;
  end;

  slot_state_t : record
    count      : array [device_t] of count_t;
    incomplete : boolean;
    owned      : array [device_t] of array [channel_t] of boolean;
  end;

var
  source     : array [device_t] of source_t;
  buffer     : array [device_t] of sample_t;
  buffered   : array [device_t] of boolean;
  lane       : array [device_t] of array [0..LANE_DEPTH-1] of sample_t;
  lane_fill  : array [device_t] of fill_t;
  slot       : array [slot_t] of slot_state_t;
  head       : seq_t;
  draining   : boolean;
  beat       : beat_t;
  timed_out  : boolean;
  faults     : 0..FAULTS;
  foreign    : boolean;
  lost       : array [seq_t] of array [device_t] of array [channel_t] of boolean;
  duplicated : array [seq_t] of array [device_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function distance(seq : seq_t) : seq_t;
begin
  return (seq - head + SEQS) % SEQS;
end;

function complete(index : slot_t) : boolean;
begin
  return forall d : device_t do slot[index].count[d] = CHANNELS end;
end;

function timer_runs() : boolean;
begin
  return (exists s : slot_t do exists d : device_t do slot[s].count[d] > 0 end end)
       | (HELD_TIMER & exists d : device_t do
            buffered[d] & distance(buffer[d].seq) >= WINDOW & distance(buffer[d].seq) < HALF
          end);
end;

procedure next_sample(d : device_t);
begin
  if source[d].channel = CHANNELS-1 then
    source[d].channel := 0;
    source[d].seq := (source[d].seq + 1) % SEQS;
    source[d].offset := source[d].offset + 1;
  else
    source[d].channel := source[d].channel + 1;
  end;
end;

procedure lane_pop(d : device_t);
begin
  for i : 0..LANE_DEPTH-1 do
    if i + 1 < LANE_DEPTH then
      lane[d][i] := lane[d][i+1];
    end;
  end;
  undefine lane[d][LANE_DEPTH-1];
  lane_fill[d] := lane_fill[d] - 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- START_SEQ may lie behind the devices' first detections
ruleset first : 0..HALF-1; other : 0..HALF-1 do
startstate "run set"
  head := 0;
  draining := false;
  beat := 0;
  timed_out := false;
  faults := FAULTS;
  foreign := false;
  for d : device_t do
    source[d].channel := 0;
    if d = 0 then
      source[d].offset := first;
    else
      source[d].offset := other;
    end;
    source[d].seq := source[d].offset;
    undefine buffer[d];
    buffered[d] := false;
    undefine lane[d];
    lane_fill[d] := 0;
  end;
  for s : slot_t do
    for d : device_t do
      slot[s].count[d] := 0;
      for c : channel_t do
        slot[s].owned[d][c] := false;
      end;
    end;
    slot[s].incomplete := false;
  end;
  for q : seq_t do
    for d : device_t do
      duplicated[q][d] := false;
      for c : channel_t do
        lost[q][d][c] := false;
      end;
    end;
  end;
end;
end;

-- ============================================================================
-- Devices: send, duplicate or lose the next sample
-- ============================================================================

ruleset d : device_t do

  rule "device sends"
    !buffered[d] & source[d].offset < HALF
  ==>
  begin
    buffer[d].seq := source[d].seq;
    buffer[d].channel := source[d].channel;
    buffer[d].offset := source[d].offset;
    buffer[d].advances := 0;
    buffered[d] := true;
    next_sample(d);
  end;

  rule "device sends a duplicate"
    !buffered[d] & source[d].offset < HALF & faults > 0
  ==>
  begin
    buffer[d].seq := source[d].seq;
    buffer[d].channel := source[d].channel;
    buffer[d].offset := source[d].offset;
    buffer[d].advances := 0;
    buffered[d] := true;
    if source[d].offset >= 0 then
      duplicated[source[d].seq][d] := true;
    end;
    faults := faults - 1;
  end;

  rule "device loses a sample"
    source[d].offset >= 0 & source[d].offset < HALF & faults > 0
  ==>
  begin
    lost[source[d].seq][d][source[d].channel] := true;
    faults := faults - 1;
    next_sample(d);
  end;

end;

-- ============================================================================
-- Ingress window check
-- ============================================================================

ruleset d : device_t do

  rule "ingress passes a sample"
    buffered[d] & distance(buffer[d].seq) < WINDOW & lane_fill[d] < LANE_DEPTH
  ==>
  begin
    assert buffer[d].offset >= 0 & buffer[d].offset < WINDOW "window check on an aliased number";
    lane[d][lane_fill[d]] := buffer[d];
    lane_fill[d] := lane_fill[d] + 1;
    undefine buffer[d];
    buffered[d] := false;
  end;

  rule "ingress drops a stale sample"
    buffered[d] & distance(buffer[d].seq) >= HALF
  ==>
  begin
    assert buffer[d].offset < 0 "current sample taken as stale";
    undefine buffer[d];
    buffered[d] := false;
  end;

end;

-- ============================================================================
-- Write stage recheck
-- ============================================================================

ruleset d : device_t do

  rule "sample reaches its slot"
    lane_fill[d] > 0
  ==>
  var
    sample : sample_t;
    index  : slot_t;
    late   : boolean;
  begin
    sample := lane[d][0];
    index := sample.seq % SLOTS;
    late := false;
    if RECHECK then
      late := distance(sample.seq) >= WINDOW;
    end;
    if DRAIN_LATE & sample.seq = head & draining then
      late := true;
    end;

    if !late then
      assert sample.offset >= 0 & sample.offset < WINDOW "write into another detection's slot";
      if draining & sample.seq = head then
        assert sample.channel >= beat "accepted sample misses its read-out";
      end;
      if slot[index].count[d] = CHANNELS then
        slot[index].incomplete := true;
      elsif slot[index].count[d] < CHANNELS then
        slot[index].count[d] := slot[index].count[d] + 1;
      else
        error "count above the channel count";
      end;
      slot[index].owned[d][sample.channel] := true;
    end;

    lane_pop(d);
  end;

end;

-- ============================================================================
-- Release and read-out of the head slot
-- ============================================================================

rule "head complete, read-out begins"
  !draining & complete(head % SLOTS)
==>
begin
  draining := true;
  beat := 0;
  timed_out := false;
  foreign := false;
end;

rule "slot timeout, read-out begins"
  !draining & !complete(head % SLOTS) & timer_runs()
==>
begin
  draining := true;
  beat := 0;
  timed_out := true;
  foreign := false;
end;

rule "read one beat"
  draining & beat < CHANNELS
==>
var
  index : slot_t;
begin
  index := head % SLOTS;
  for d : device_t do
    -- a word displaced by a duplicate or a lost sample is not defined
    if !slot[index].owned[d][beat] & !lost[head][d][beat] & !duplicated[head][d] then
      foreign := true;
    end;
  end;

  if beat = CHANNELS-1 then
    if !(slot[index].incomplete | timed_out) then
      assert !foreign "complete vector with foreign data";
    end;
  end;

  beat := beat + 1;
end;

rule "slot cleared, head advances"
  draining & beat = CHANNELS
  & (forall d : device_t do
       forall i : 0..LANE_DEPTH-1 do
         i >= lane_fill[d] | lane[d][i].advances < MAX_ADVANCE
       end
     end)
  & (forall d : device_t do !buffered[d] | buffer[d].offset >= 0 end)
==>
var
  index : slot_t;
begin
  index := head % SLOTS;
  for d : device_t do
    slot[index].count[d] := 0;
    duplicated[head][d] := false;
    for c : channel_t do
      slot[index].owned[d][c] := false;
      lost[head][d][c] := false;
    end;
  end;
  slot[index].incomplete := false;

  head := (head + 1) % SEQS;
  draining := false;
  beat := 0;
  timed_out := false;
  foreign := false;

  -- Ghost offsets follow the head
  for d : device_t do
    if source[d].offset = -2 then
      -- the device gives up a detection that left two releases ago
      source[d].seq := (source[d].seq + 1) % SEQS;
      source[d].channel := 0;
    else
      source[d].offset := source[d].offset - 1;
    end;
    if buffered[d] then
      buffer[d].offset := buffer[d].offset - 1;
    end;
    for i : 0..LANE_DEPTH-1 do
      if i < lane_fill[d] then
        lane[d][i].offset := lane[d][i].offset - 1;
        lane[d][i].advances := lane[d][i].advances + 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "count never exceeds the owned words"
  forall s : slot_t do
    forall d : device_t do
      slot[s].count[d] <= CHANNELS
    end
  end;

liveness "a read-out can always begin" draining;
