-- Memory port protocol between the engine and the NIC's memory agent

-- VARIANT selects a deliberately broken model for `make broken`:
-- 0 is the protocol as specified, 1 lets the agent apply a held record at
-- once, 2 refuses BIST on valid tags alone while a bank operation runs,
-- 3 stops taking the second fill beat once a flush has started.
const
  VARIANT : 0;
  LINES : 2;
  MODULUS : 3;
  RECORD_SLOTS : 2;
  RESETS : 1;

type
  line_t : 0 .. LINES - 1;
  value_t : 0 .. MODULUS - 1;
  count_t : 0 .. RECORD_SLOTS;
  slot_t : 0 .. RECORD_SLOTS - 1;

  fill_state_t : enum { FILL_IDLE, FILL_BEAT0, FILL_BEAT1 };
  buffer_state_t : enum { BUFFER_EMPTY, BUFFER_HALF, BUFFER_FULL };
  evict_state_t : enum { EVICT_EMPTY, EVICT_BEAT0, EVICT_BEAT1 };
  flush_state_t : enum { FLUSH_IDLE, FLUSH_BUSY };

  line_entry_t : record
    line : line_t;
    data : value_t;
    dirty : boolean;
    hits : value_t;
  end;

var
  -- block: one bank, one set, both lines map to it
  tag_valid : boolean;
  tag : line_entry_t;
  pending_valid : boolean;
  pending_line : line_t;
  records : array [slot_t] of line_t;
  record_count : count_t;
  buffer_state : buffer_state_t;
  buffer_line : line_t;
  buffer_data : value_t;
  installing : boolean;
  evict_state : evict_state_t;
  evicting : line_entry_t;
  flush_state : flush_state_t;
  clearing : boolean;
  bist_active : boolean;
  resets_left : 0 .. RESETS;

  -- agent
  memory : array [line_t] of value_t;
  held : array [line_t] of boolean;
  held_records : array [line_t] of value_t;
  fill_state : fill_state_t;
  fill_line : line_t;
  fill_data : value_t;

  -- reference sum of every update that reached memory or a held line
  expected : array [line_t] of value_t;

function block_has(l : line_t) : boolean;
begin
  return (tag_valid & tag.line = l)
       | (buffer_state != BUFFER_EMPTY & buffer_line = l)
       | (evict_state != EVICT_EMPTY & evicting.line = l);
end;

function line_value(l : line_t) : value_t;
begin
  if tag_valid & tag.line = l then
    return tag.data;
  elsif evict_state != EVICT_EMPTY & evicting.line = l then
    if evicting.dirty then
      return evicting.data;
    else
      return memory[l];
    endif;
  elsif buffer_state = BUFFER_FULL & buffer_line = l then
    return buffer_data;
  elsif fill_state != FILL_IDLE & fill_line = l then
    return fill_data;
  else
    return memory[l];
  endif;
end;

function lines_held() : boolean;
begin
  if VARIANT = 2 then
    return tag_valid;
  else
    return tag_valid | buffer_state != BUFFER_EMPTY;
  endif;
end;

procedure add_to_memory(l : line_t);
begin
  memory[l] := (memory[l] + 1) % MODULUS;
end;

startstate "reset done"
begin
  tag_valid := false;
  undefine tag;
  pending_valid := false;
  undefine pending_line;
  undefine records;
  record_count := 0;
  buffer_state := BUFFER_EMPTY;
  undefine buffer_line;
  undefine buffer_data;
  installing := false;
  evict_state := EVICT_EMPTY;
  undefine evicting;
  flush_state := FLUSH_IDLE;
  clearing := false;
  bist_active := false;
  resets_left := RESETS;
  for l : line_t do
    memory[l] := 0;
    held[l] := false;
    held_records[l] := 0;
    expected[l] := 0;
  endfor;
  fill_state := FILL_IDLE;
  undefine fill_line;
  undefine fill_data;
end;

-- ingress
ruleset l : line_t do
  rule "update accepted"
    !pending_valid & !clearing & flush_state = FLUSH_IDLE
  ==>
  begin
    pending_valid := true;
    pending_line := l;
  end;
endruleset;

-- bank grant, with the miss-record credit taken at grant
rule "update granted"
  pending_valid & !clearing & !bist_active & !installing
  & buffer_state != BUFFER_FULL & record_count < RECORD_SLOTS
==>
begin
  if tag_valid & tag.line = pending_line then
    tag.data := (tag.data + 1) % MODULUS;
    tag.hits := (tag.hits + 1) % MODULUS;
    tag.dirty := true;
    expected[pending_line] := (expected[pending_line] + 1) % MODULUS;
  else
    records[record_count] := pending_line;
    record_count := record_count + 1;
  endif;
  pending_valid := false;
  undefine pending_line;
end;

-- update records, taken by the agent whatever its fills do
rule "record taken"
  record_count > 0
==>
var l : line_t;
begin
  l := records[0];
  expected[l] := (expected[l] + 1) % MODULUS;
  if held[l] & VARIANT != 1 then
    held_records[l] := (held_records[l] + 1) % MODULUS;
  else
    add_to_memory(l);
  endif;
  for i : slot_t do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    endif;
  endfor;
  record_count := record_count - 1;
  undefine records[record_count];
end;

-- agent offers a fill
ruleset l : line_t do
  rule "fill offered"
    fill_state = FILL_IDLE & !held[l] & !clearing
  ==>
  begin
    assert held_records[l] = 0 "record held for a line that is not held";
    assert memory[l] = expected[l] "fill reads memory before an earlier record";
    held[l] := true;
    fill_state := FILL_BEAT0;
    fill_line := l;
    fill_data := memory[l];
  end;
endruleset;

-- fill beats into the one-line fill buffer
rule "fill beat 0 taken"
  fill_state = FILL_BEAT0 & buffer_state = BUFFER_EMPTY
  & !clearing & !bist_active & flush_state = FLUSH_IDLE
==>
begin
  assert !block_has(fill_line) "fill of a line that the block holds";
  buffer_state := BUFFER_HALF;
  buffer_line := fill_line;
  fill_state := FILL_BEAT1;
end;

rule "fill beat 1 taken"
  fill_state = FILL_BEAT1 & buffer_state = BUFFER_HALF & !clearing
  & (VARIANT != 3 | flush_state = FLUSH_IDLE)
==>
begin
  assert buffer_line = fill_line "fill beats of two lines";
  buffer_state := BUFFER_FULL;
  buffer_data := fill_data;
  fill_state := FILL_IDLE;
  undefine fill_line;
  undefine fill_data;
end;

-- bank operation: the victim moves to the eviction register, then the line and its tag are written
rule "bank operation starts"
  buffer_state = BUFFER_FULL & !installing
  & !bist_active & !clearing & (!tag_valid | evict_state = EVICT_EMPTY)
==>
begin
  if tag_valid then
    evict_state := EVICT_BEAT0;
    evicting := tag;
  endif;
  tag_valid := false;
  undefine tag;
  installing := true;
end;

rule "line and tag written"
  installing & !clearing
==>
begin
  tag_valid := true;
  tag.line := buffer_line;
  tag.data := buffer_data;
  tag.dirty := false;
  tag.hits := 0;
  installing := false;
  buffer_state := BUFFER_EMPTY;
  undefine buffer_line;
  undefine buffer_data;
end;

-- eviction beats
rule "eviction beat 0 taken"
  evict_state = EVICT_BEAT0 & !clearing
==>
begin
  assert held[evicting.line] "eviction of a line that the agent does not hold";
  evict_state := EVICT_BEAT1;
end;

rule "eviction beat 1 taken"
  evict_state = EVICT_BEAT1 & !clearing
==>
var l : line_t;
begin
  l := evicting.line;
  assert held[l] "eviction of a line that the agent does not hold";
  if evicting.dirty then
    memory[l] := evicting.data;
  endif;
  memory[l] := (memory[l] + held_records[l]) % MODULUS;
  held_records[l] := 0;
  held[l] := false;
  assert memory[l] = expected[l] "eviction loses an update";
  evict_state := EVICT_EMPTY;
  undefine evicting;
end;

-- flush
rule "flush started"
  flush_state = FLUSH_IDLE & !clearing & !bist_active
==>
begin
  flush_state := FLUSH_BUSY;
end;

rule "flush evicts the set"
  flush_state = FLUSH_BUSY & !pending_valid & buffer_state = BUFFER_EMPTY
  & !installing & tag_valid & evict_state = EVICT_EMPTY
==>
begin
  evict_state := EVICT_BEAT0;
  evicting := tag;
  tag_valid := false;
  undefine tag;
end;

rule "flush done"
  flush_state = FLUSH_BUSY & !pending_valid & buffer_state = BUFFER_EMPTY
  & !installing & !tag_valid & evict_state = EVICT_EMPTY & record_count = 0
==>
begin
  for l : line_t do
    assert (memory[l] + held_records[l]) % MODULUS = expected[l]
      "flush done with an update outside memory";
  endfor;
  flush_state := FLUSH_IDLE;
end;

-- BIST, refused while a line is held
rule "BIST started"
  !bist_active & !clearing & flush_state = FLUSH_IDLE & !lines_held()
==>
begin
  bist_active := true;
end;

rule "BIST done"
  bist_active & !installing
==>
begin
  tag_valid := false;
  undefine tag;
  bist_active := false;
end;

-- core reset: mem_clear rises, and the agent takes every line back without data.
-- Resets are counted so that the states after the last one show a deadlock
-- that a reset would otherwise hide from the liveness checks.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for l : line_t do
    if tag_valid & tag.line = l then
      expected[l] := (expected[l] + MODULUS - tag.hits) % MODULUS;
    endif;
    if evict_state != EVICT_EMPTY & evicting.line = l then
      expected[l] := (expected[l] + MODULUS - evicting.hits) % MODULUS;
    endif;
  endfor;
  tag_valid := false;
  undefine tag;
  pending_valid := false;
  undefine pending_line;
  undefine records;
  record_count := 0;
  buffer_state := BUFFER_EMPTY;
  undefine buffer_line;
  undefine buffer_data;
  installing := false;
  evict_state := EVICT_EMPTY;
  undefine evicting;
  flush_state := FLUSH_IDLE;
  bist_active := false;
  clearing := true;

  for l : line_t do
    memory[l] := (memory[l] + held_records[l]) % MODULUS;
    held_records[l] := 0;
    held[l] := false;
  endfor;
  fill_state := FILL_IDLE;
  undefine fill_line;
  undefine fill_data;
end;

rule "tag walk ends"
  clearing
==>
begin
  clearing := false;
end;

-- ownership
invariant "agent and block agree on every held line"
  forall l : line_t do
    held[l] = (block_has(l) | (fill_state != FILL_IDLE & fill_line = l))
  endforall;

invariant "a line has one copy in the block"
  forall l : line_t do
    !((tag_valid & tag.line = l) & (evict_state != EVICT_EMPTY & evicting.line = l))
    & !((tag_valid & tag.line = l) & (buffer_state != BUFFER_EMPTY & buffer_line = l))
  endforall;

invariant "records are held only for held lines"
  forall l : line_t do
    held_records[l] != 0 -> held[l]
  endforall;

-- data
invariant "every line sums to the reference"
  forall l : line_t do
    (line_value(l) + held_records[l]) % MODULUS = expected[l]
  endforall;

-- deadlock and progress
liveness "the port can always drain"
  !pending_valid & record_count = 0 & fill_state = FILL_IDLE
  & buffer_state = BUFFER_EMPTY & !installing & evict_state = EVICT_EMPTY
  & flush_state = FLUSH_IDLE & !clearing & !bist_active;

liveness "every line can return to the agent"
  forall l : line_t do !held[l] endforall & !clearing;
