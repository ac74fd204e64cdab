-- Bank pipeline G T H A1 A2 W, one rule firing per core_clk cycle

-- VARIANT selects a deliberately broken model for `make broken`:
-- 0 is the pipeline as planned, 1 forwards without the write history,
-- 2 grants at distance 1, 3 drops the dirty-bit bypass, 4 keeps the
-- history across a bank operation, 5 starts a bank operation while W is busy,
-- 6 also waits for the queue head before a bank operation.
const
  VARIANT : 0;
  LINES : 2;
  ELEMENTS : 2;
  MODULUS : 3;
  CREDITS : 4;
  HISTORY : 3;

type
  line_t : 0 .. LINES - 1;
  element_t : 0 .. ELEMENTS - 1;
  value_t : 0 .. MODULUS - 1;
  credit_t : 0 .. CREDITS;
  history_t : 0 .. HISTORY - 1;

  source_t : enum { FROM_ARRAY, FROM_RESULT, FROM_HISTORY0, FROM_HISTORY1, FROM_HISTORY2 };
  operation_t : enum { OPERATION_NONE, OPERATION_FILL, OPERATION_FLUSH };

  tag_t : record
    valid : boolean;
    line : line_t;
    dirty : boolean;
  end;

  -- One record serves every stage. Fields that a stage does not use yet are undefined.
  stage_t : record
    valid : boolean;
    line : line_t;
    element : element_t;
    expected : value_t;
    tag : tag_t;
    data : value_t;
    hit : boolean;
    source : source_t;
  end;

  write_t : record
    valid : boolean;
    line : line_t;
    element : element_t;
    data : value_t;
  end;

var
  -- macros
  tag_macro : tag_t;
  data_macro : array [element_t] of value_t;

  -- pipeline
  head : stage_t;
  g : stage_t;
  t : stage_t;
  h : stage_t;
  a1 : stage_t;
  a2 : stage_t;
  w : stage_t;
  history : array [history_t] of write_t;

  -- withheld grants
  credits : credit_t;
  record_count : credit_t;
  tag_write_pending : boolean;
  tag_written_last_cycle : boolean;
  operation : operation_t;
  fill_line : line_t;
  fill_value : value_t;

  -- reference: running sum of the granted hits to each element, and whether the line was written
  reference : array [element_t] of value_t;
  line_written : boolean;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

function same_element(s : stage_t; l : line_t; e : element_t) : boolean;
begin
  return s.valid & s.line = l & s.element = e;
end;

function same_write(x : write_t; l : line_t; e : element_t) : boolean;
begin
  return x.valid & x.line = l & x.element = e;
end;

startstate "tag walk done"
begin
  tag_macro.valid := false;
  tag_macro.line := 0;
  tag_macro.dirty := false;
  for e : element_t do
    data_macro[e] := 0;
    reference[e] := 0;
  endfor;
  clear_stage(head);
  clear_stage(g);
  clear_stage(t);
  clear_stage(h);
  clear_stage(a1);
  clear_stage(a2);
  clear_stage(w);
  for k : history_t do
    undefine history[k];
    history[k].valid := false;
  endfor;
  credits := CREDITS;
  record_count := 0;
  tag_write_pending := false;
  tag_written_last_cycle := false;
  operation := OPERATION_NONE;
  undefine fill_line;
  undefine fill_value;
  line_written := false;
end;

-- One core_clk cycle. The inputs are the next queue head, mem_upd_ready and
-- a bank operation that arrives (a fill of line fl with every element fv, or
-- a flush).
ruleset arrive : boolean; al : line_t; ae : element_t; ready : boolean;
        op : operation_t; fl : line_t; fv : value_t do
rule "cycle"
  (arrive | (al = 0 & ae = 0))
  & (op = OPERATION_FILL | (fl = 0 & fv = 0))
  & (op = OPERATION_NONE | operation = OPERATION_NONE)
  & !(op = OPERATION_FILL & tag_macro.valid & tag_macro.line = fl)
==>
var
  grant : boolean;
  pipeline_empty : boolean;
  write_now : boolean;
  view : array [history_t] of write_t;
  next_g : stage_t;
  next_t : stage_t;
  next_h : stage_t;
  next_a1 : stage_t;
  next_a2 : stage_t;
  next_w : stage_t;
  operand : value_t;
  dirty : boolean;
  request_tag_write : boolean;
  old_data : array [element_t] of value_t;
  pending_before : boolean;
begin
  old_data := data_macro;
  pending_before := tag_write_pending;
  pipeline_empty := !g.valid & !t.valid & !h.valid & !a1.valid & !a2.valid & !w.valid;
  request_tag_write := false;

  -- grant
  grant := head.valid & operation = OPERATION_NONE & credits > 0 & !tag_write_pending
         & (VARIANT = 2 | !same_element(g, head.line, head.element));
  clear_stage(next_g);
  if grant then
    next_g.valid := true;
    next_g.line := head.line;
    next_g.element := head.element;
    credits := credits - 1;
    if tag_macro.valid & tag_macro.line = head.line then
      reference[head.element] := (reference[head.element] + 1) % MODULUS;
      next_g.expected := reference[head.element];
    endif;
  endif;

  -- G to T: macros take the read address. A read on the write edge returns the old word.
  clear_stage(next_t);
  if g.valid then
    next_t := g;
    next_t.tag := tag_macro;
    next_t.data := data_macro[g.element];
  endif;

  -- T to H
  next_h := t;

  -- H: tag compare, dirty bypass, forwarding match against the sources as they will stand at A1
  clear_stage(next_a1);
  write_now := w.valid & w.hit;
  if write_now then
    view[0].valid := true;
    view[0].line := w.line;
    view[0].element := w.element;
    view[0].data := w.data;
    view[1] := history[0];
    view[2] := history[1];
  else
    view := history;
  endif;
  if h.valid then
    next_a1 := h;
    next_a1.hit := h.tag.valid & h.tag.line = h.line;
    if next_a1.hit then
      credits := credits + 1;
      dirty := h.tag.dirty;
      if VARIANT != 3 then
        dirty := dirty | tag_write_pending | tag_written_last_cycle;
      endif;
      if !dirty then
        assert !tag_write_pending & !tag_macro.dirty "second tag write for one set";
        request_tag_write := true;
      endif;
      if same_element(a2, h.line, h.element) then
        next_a1.source := FROM_RESULT;
      elsif VARIANT != 1 & same_write(view[0], h.line, h.element) then
        next_a1.source := FROM_HISTORY0;
      elsif VARIANT != 1 & same_write(view[1], h.line, h.element) then
        next_a1.source := FROM_HISTORY1;
      elsif VARIANT != 1 & same_write(view[2], h.line, h.element) then
        next_a1.source := FROM_HISTORY2;
      else
        next_a1.source := FROM_ARRAY;
      endif;
    else
      assert record_count < CREDITS "miss with no record slot";
      record_count := record_count + 1;
      undefine next_a1.data;
    endif;
    undefine next_a1.tag;
    undefine next_a1.expected;
    if next_a1.hit then
      next_a1.expected := h.expected;
    endif;
  endif;

  -- A1: operand multiplexer and the first adder stage
  clear_stage(next_a2);
  if a1.valid then
    next_a2 := a1;
    undefine next_a2.source;
    if a1.hit then
      switch a1.source
      case FROM_RESULT: operand := w.data;
      case FROM_HISTORY0: operand := history[0].data;
      case FROM_HISTORY1: operand := history[1].data;
      case FROM_HISTORY2: operand := history[2].data;
      else operand := a1.data;
      endswitch;
      next_a2.data := (operand + 1) % MODULUS;
    endif;
  endif;

  -- A2 to W: the sum moves into the A2 result register
  next_w := a2;

  -- W: array write and history
  if write_now then
    assert w.data = w.expected "array write loses an update";
    data_macro[w.element] := w.data;
    line_written := true;
    history[2] := history[1];
    history[1] := history[0];
    history[0] := view[0];
  endif;

  -- dirty tag write in a cycle whose grant was withheld
  tag_written_last_cycle := false;
  if tag_write_pending & !g.valid then
    tag_macro.dirty := true;
    tag_write_pending := false;
    tag_written_last_cycle := true;
  endif;
  if request_tag_write then
    tag_write_pending := true;
  endif;

  -- bank operation, once G to W is empty and no tag write is pending.
  -- Its victim read takes the words from before this edge, as the macro does.
  if operation != OPERATION_NONE & !pending_before & (VARIANT != 6 | !head.valid)
     & (pipeline_empty | (VARIANT = 5 & !g.valid & !t.valid & !h.valid & !a1.valid & !a2.valid)) then
    if tag_macro.valid then
      for e : element_t do
        assert old_data[e] = reference[e] "eviction reads a stale word";
      endfor;
      assert tag_macro.dirty | !line_written "eviction loses the dirty flag";
    endif;
    if operation = OPERATION_FILL then
      assert !write_now "array written twice on one edge";
      tag_macro.valid := true;
      tag_macro.line := fill_line;
      tag_macro.dirty := false;
      for e : element_t do
        data_macro[e] := fill_value;
        reference[e] := fill_value;
      endfor;
    else
      tag_macro.valid := false;
    endif;
    line_written := false;
    if VARIANT != 4 then
      for k : history_t do
        undefine history[k];
        history[k].valid := false;
      endfor;
    endif;
    operation := OPERATION_NONE;
    undefine fill_line;
    undefine fill_value;
  endif;
  if op != OPERATION_NONE then
    operation := op;
    if op = OPERATION_FILL then
      fill_line := fl;
      fill_value := fv;
    endif;
  endif;

  -- update records leave when the agent takes them
  if ready & record_count > 0 then
    record_count := record_count - 1;
    credits := credits + 1;
  endif;

  -- next queue head
  if grant | !head.valid then
    clear_stage(head);
    if arrive then
      head.valid := true;
      head.line := al;
      head.element := ae;
    endif;
  endif;

  g := next_g;
  t := next_t;
  h := next_h;
  a1 := next_a1;
  a2 := next_a2;
  w := next_w;
end;
endruleset;

-- credits
invariant "credits account for every update before H and every record"
  credits + (g.valid ? 1 : 0) + (t.valid ? 1 : 0) + (h.valid ? 1 : 0) + record_count = CREDITS;

-- deadlock and progress
liveness "the bank can always go idle"
  !head.valid & !g.valid & !t.valid & !h.valid & !a1.valid & !a2.valid & !w.valid
  & operation = OPERATION_NONE & !tag_write_pending & record_count = 0;
