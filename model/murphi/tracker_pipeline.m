-- ============================================================================
-- tracker_pipeline.m : tracker, reorder buffer and egress, cycle by cycle
-- ============================================================================

-- One rule is one rising edge of clk. The inputs of the cycle (what each
-- device does, egr_tready, the timeout expiring) are the rule's parameters;
-- every register takes its next value from the values before the edge.
-- Ghost fields (offset, fault, the expected output) are never read by the
-- design part.

const
  DEVICES      : 2;
  CHANNELS     : 2;
  SLOTS        : 2;
  WINDOW       : 2;
  SEQS         : 8;
  HALF         : 4;
  LANE_STAGES  : 1;
  BUFFER_DEPTH : 3;
  FAULTS       : 1;

  -- Design choices; each one set to false gives a failing model
  FORWARD      : true;
  DRAIN_LATE   : true;
  COUNT_FLIGHT : true;

type
  device_t  : 0..DEVICES-1;
  channel_t : 0..CHANNELS-1;
  slot_t    : 0..SLOTS-1;
  seq_t     : 0..SEQS-1;
  count_t   : 0..CHANNELS;
  beat_t    : 0..CHANNELS;
  stage_t   : 0..LANE_STAGES-1;
  fill_t    : 0..BUFFER_DEPTH;

  -- idle, send, send a duplicate, lose a sample
  action_t  : 0..3;

  sample_t : record
    seq     : seq_t;
    channel : channel_t;
    offset  : -HALF..HALF;
  end;

  source_t : record
    seq     : seq_t;
    channel : channel_t;
    offset  : -2..HALF;
  end;

  beat_info_t : record
    seq        : seq_t;
    index      : channel_t;
    incomplete : boolean;
    bad        : boolean;
  end;

  slot_state_t : record
    count      : array [device_t] of count_t;
    incomplete : boolean;
    owned      : array [device_t] of array [channel_t] of boolean;
  end;

var
  -- Devices and ingress
  source     : array [device_t] of source_t;
  held       : array [device_t] of sample_t;
  holding    : array [device_t] of boolean;
  faults     : 0..FAULTS;

  -- Lanes
  lane       : array [device_t] of array [stage_t] of sample_t;
  lane_valid : array [device_t] of array [stage_t] of boolean;

  -- Tracker
  slot       : array [slot_t] of slot_state_t;
  head       : seq_t;
  draining   : boolean;
  beat       : beat_t;
  timed_out  : boolean;
  expired    : boolean;

  -- Read pipeline and egress buffer
  issued     : beat_info_t;
  issued_ok  : boolean;
  loaded     : beat_info_t;
  loaded_ok  : boolean;
  buffer     : array [0..BUFFER_DEPTH-1] of beat_info_t;
  occupancy  : fill_t;

  -- Ghost
  fault      : array [seq_t] of array [device_t] of boolean;
  out_seq    : seq_t;
  out_index  : channel_t;
  out_bad    : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function distance(seq : seq_t) : seq_t;
begin
  return (seq - head + SEQS) % SEQS;
end;

function action_of(code : 0..15; d : device_t) : action_t;
begin
  if d = 0 then
    return code % 4;
  else
    return code / 4;
  end;
end;

function timer_runs() : boolean;
begin
  return (exists s : slot_t do exists d : device_t do slot[s].count[d] > 0 end end)
       | (exists d : device_t do holding[d] end);
end;

procedure next_sample(var src : source_t);
begin
  if src.channel = CHANNELS-1 then
    src.channel := 0;
    src.seq := (src.seq + 1) % SEQS;
    src.offset := src.offset + 1;
  else
    src.channel := src.channel + 1;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "run set"
  head := 0;
  draining := false;
  beat := 0;
  timed_out := false;
  expired := false;
  faults := FAULTS;
  for d : device_t do
    source[d].channel := 0;
    source[d].offset := 0;
    source[d].seq := source[d].offset;
    undefine held[d];
    holding[d] := false;
    for i : stage_t do
      undefine lane[d][i];
      lane_valid[d][i] := false;
    end;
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
  undefine issued;
  issued_ok := false;
  undefine loaded;
  loaded_ok := false;
  undefine buffer;
  occupancy := 0;
  for q : seq_t do
    for d : device_t do
      fault[q][d] := false;
    end;
  end;
  out_seq := 0;
  out_index := 0;
  out_bad := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset code : 0..15; ready : boolean; expire : boolean do
rule "clock edge"
  (forall d : device_t do
     (action_of(code, d) != 2 | faults > 0)
     & (action_of(code, d) != 3 | (faults > 0 & source[d].offset >= 0 & source[d].offset < HALF))
     & (action_of(code, d) = 0 | action_of(code, d) = 3
        | (!holding[d] & source[d].offset < HALF))
   end)
  & (!expire | (!expired & !draining & timer_runs()))
  & (action_of(code, 0) < 2 | action_of(code, 1) < 2 | faults >= 2)
==>
var
  head_slot  : slot_t;
  index      : slot_t;
  late       : boolean;
  writing    : array [device_t] of boolean;
  counted    : array [device_t] of boolean;
  target     : array [device_t] of slot_t;
  complete   : boolean;
  can_issue  : boolean;
  release    : boolean;
  issuing    : boolean;
  next_index : beat_t;
  read_beat  : beat_info_t;
  present    : beat_info_t;
  present_ok : boolean;
  taken      : boolean;
  bypassed   : boolean;
  advance    : boolean;
  sample     : sample_t;
  judged     : boolean;
  distance_n : seq_t;
begin
  head_slot := head % SLOTS;

  -- Write stage: last lane stage, judged against the registered head
  for d : device_t do
    writing[d] := false;
    counted[d] := false;
    target[d] := 0;
    if lane_valid[d][LANE_STAGES-1] then
      sample := lane[d][LANE_STAGES-1];
      index := sample.seq % SLOTS;
      late := distance(sample.seq) >= WINDOW;
      if DRAIN_LATE & sample.seq = head & draining then
        late := true;
      end;
      if !late then
        assert sample.offset >= 0 & sample.offset < WINDOW "write into another detection's slot";
        if draining & sample.seq = head then
          assert sample.channel >= beat "accepted sample misses its read-out";
        end;
        writing[d] := true;
        target[d] := index;
        counted[d] := slot[index].count[d] < CHANNELS;
      end;
    end;
  end;

  -- Completion loop, including this cycle's counted writes
  complete := forall d : device_t do
                slot[head_slot].count[d] = CHANNELS
                | (slot[head_slot].count[d] = CHANNELS-1 & counted[d] & target[d] = head_slot)
              end;

  -- Read issue
  if COUNT_FLIGHT then
    can_issue := occupancy + (issued_ok ? 1 : 0) + (loaded_ok ? 1 : 0) < BUFFER_DEPTH;
  else
    can_issue := occupancy < BUFFER_DEPTH;
  end;
  release := !draining & (complete | expired) & can_issue;
  issuing := release | (draining & beat < CHANNELS & can_issue);
  if release then
    next_index := 0;
  else
    next_index := beat;
  end;

  undefine read_beat;
  if issuing then
    read_beat.seq := head;
    read_beat.index := next_index;
    read_beat.bad := false;
    for d : device_t do
      if writing[d] & target[d] = head_slot & lane[d][LANE_STAGES-1].channel = next_index then
        -- same word written and read at this edge
        if !FORWARD then
          read_beat.bad := true;
        end;
      elsif !slot[head_slot].owned[d][next_index] & !fault[head][d] then
        read_beat.bad := true;
      end;
    end;
    if next_index = CHANNELS-1 then
      if release then
        read_beat.incomplete := slot[head_slot].incomplete | !complete;
      else
        read_beat.incomplete := slot[head_slot].incomplete | timed_out;
      end;
    else
      read_beat.incomplete := false;
    end;
  end;

  -- Egress: the buffer head, or the arriving beat when the buffer is empty
  undefine present;
  present_ok := false;
  if occupancy > 0 then
    present := buffer[0];
    present_ok := true;
  elsif loaded_ok then
    present := loaded;
    present_ok := true;
  end;
  taken := present_ok & ready;

  if taken then
    assert present.seq = out_seq & present.index = out_index "beat out of order";
    out_bad := out_bad | present.bad;
    if present.index = CHANNELS-1 then
      if !present.incomplete then
        assert !out_bad "complete vector with foreign data";
      end;
      out_seq := (out_seq + 1) % SEQS;
      out_index := 0;
      out_bad := false;
    else
      out_index := out_index + 1;
    end;
  end;

  -- A beat not taken in its arrival cycle enters the buffer
  bypassed := occupancy = 0 & taken;
  if occupancy > 0 & taken then
    for i : 0..BUFFER_DEPTH-1 do
      if i + 1 < BUFFER_DEPTH then
        buffer[i] := buffer[i+1];
      end;
    end;
    undefine buffer[BUFFER_DEPTH-1];
    occupancy := occupancy - 1;
  end;
  if loaded_ok & !bypassed then
    if occupancy = BUFFER_DEPTH then
      error "egress buffer overflow";
    end;
    buffer[occupancy] := loaded;
    occupancy := occupancy + 1;
  end;

  -- Read pipeline: SRAM read edge, then the read-data register
  loaded := issued;
  loaded_ok := issued_ok;
  issued := read_beat;
  issued_ok := issuing;

  -- Slot writes
  for d : device_t do
    if writing[d] then
      index := target[d];
      slot[index].owned[d][lane[d][LANE_STAGES-1].channel] := true;
      if counted[d] then
        slot[index].count[d] := slot[index].count[d] + 1;
      else
        slot[index].incomplete := true;
      end;
    end;
  end;

  -- Read-out state; the slot clears one cycle after its last read
  advance := draining & beat = CHANNELS;
  if release then
    draining := true;
    timed_out := !complete;
    expired := false;
    beat := 1;
  elsif issuing then
    beat := beat + 1;
  end;

  if advance then
    for d : device_t do
      slot[head_slot].count[d] := 0;
      fault[head][d] := false;
      for c : channel_t do
        slot[head_slot].owned[d][c] := false;
      end;
    end;
    slot[head_slot].incomplete := false;
    draining := false;
    timed_out := false;
    expired := false;
    beat := 0;
  end;

  if expire then
    expired := true;
  end;

  -- Lanes shift
  for d : device_t do
    for i : 0..LANE_STAGES-1 do
      if LANE_STAGES-1-i > 0 then
        lane[d][LANE_STAGES-1-i] := lane[d][LANE_STAGES-2-i];
        lane_valid[d][LANE_STAGES-1-i] := lane_valid[d][LANE_STAGES-2-i];
      end;
    end;
    undefine lane[d][0];
    lane_valid[d][0] := false;
  end;

  -- Devices and the ingress window check against the registered head
  for d : device_t do
    undefine sample;
    judged := false;
    if holding[d] then
      sample := held[d];
      judged := true;
    end;
    if action_of(code, d) = 1 | action_of(code, d) = 2 then
      if source[d].offset >= 0 & action_of(code, d) = 2 then
        fault[source[d].seq][d] := true;
      end;
      sample.seq := source[d].seq;
      sample.channel := source[d].channel;
      sample.offset := source[d].offset;
      judged := true;
    end;
    if action_of(code, d) = 1 | action_of(code, d) = 3 then
      if action_of(code, d) = 3 then
        fault[source[d].seq][d] := true;
      end;
      next_sample(source[d]);
    end;
    if action_of(code, d) >= 2 then
      faults := faults - 1;
    end;

    if judged then
      distance_n := distance(sample.seq);
      undefine held[d];
      holding[d] := false;
      if distance_n < WINDOW then
        assert sample.offset >= 0 & sample.offset < WINDOW "window check on an aliased number";
        lane[d][0] := sample;
        lane_valid[d][0] := true;
      elsif distance_n < HALF then
        held[d] := sample;
        holding[d] := true;
      else
        assert sample.offset < 0 "current sample taken as stale";
      end;
    end;
  end;

  -- Head advance; ghost offsets follow it
  if advance then
    head := (head + 1) % SEQS;
    for d : device_t do
      if source[d].offset = -2 then
        source[d].seq := (source[d].seq + 1) % SEQS;
        source[d].channel := 0;
      else
        source[d].offset := source[d].offset - 1;
      end;
      if holding[d] then
        held[d].offset := held[d].offset - 1;
      end;
      for i : stage_t do
        if lane_valid[d][i] then
          lane[d][i].offset := lane[d][i].offset - 1;
        end;
      end;
    end;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "a read-out can always begin" draining;
