-- CONSTANTS

const
  REQUESTS: 3;
  LANES: 2;
  TREE_INPUTS: 2;
  BUFFER_ENTRIES: 2;
  PASS_SLOTS: 2;     -- passes between the issue register and the bank
  RESULT_SLOTS: 1;   -- results between the bank and the return merge
  TAG_SLOTS: 3;      -- returning passes in flight, at most PASS_SLOTS + RESULT_SLOTS
  VALUE_LIMIT: 15;
  EXCHANGE_BASE: 8;  -- exchange operands lie above every add-one count

-- TYPES

type
  macro_t: scalarset(2);
  dword_t: scalarset(4);  -- two rows of two dwords in each macro
  tag_t: 0..REQUESTS - 1;
  lane_t: 0..LANES - 1;
  value_t: 0..VALUE_LIMIT;
  op_t: enum { ADD_ONE, EXCHANGE };  -- non-returning add-one, returning exchange
  lane_mask_t: array [lane_t] of boolean;
  lane_data_t: array [lane_t] of value_t;

  address_t: record
    macro: macro_t;
    dword: dword_t;
  end;

  request_t: record
    tag: tag_t;
    op: op_t;
    returning: boolean;
    mask: lane_mask_t;
    address: array [lane_t] of address_t;
    operand: lane_data_t;
  end;

  pass_t: record
    op: op_t;
    returning: boolean;
    phase: macro_t;
    select: lane_mask_t;
    address: array [lane_t] of address_t;
    operand: lane_data_t;
  end;

  result_t: record
    mask: lane_mask_t;
    data: lane_data_t;
  end;

  tag_entry_t: record
    tag: tag_t;
    last: boolean;
  end;

  waiting_t: record
    open: boolean;       -- returning request not yet closed by ret_last
    lanes: lane_mask_t;  -- lanes not yet returned
    expected: lane_data_t;
  end;

-- STATE

var
  -- vector pipe
  sent: 0..REQUESTS;
  golden: array [macro_t] of array [dword_t] of value_t;
  waiting: array [tag_t] of waiting_t;

  -- input buffer
  buffer: array [0..BUFFER_ENTRIES - 1] of request_t;
  buffer_count: 0..BUFFER_ENTRIES;

  -- serializer
  phase: macro_t;
  busy: boolean;
  current: request_t;
  pending: lane_mask_t;
  quiet: 0..1;  -- cycles without a pass while lanes are pending

  -- issue bus to the bank
  passes: array [0..PASS_SLOTS - 1] of pass_t;
  pass_count: 0..PASS_SLOTS;

  -- bank
  memory: array [macro_t] of array [dword_t] of value_t;

  -- result bus to the return merge
  results: array [0..RESULT_SLOTS - 1] of result_t;
  result_count: 0..RESULT_SLOTS;

  -- return merge
  tags: array [0..TAG_SLOTS - 1] of tag_entry_t;
  tag_count: 0..TAG_SLOTS;

-- FUNCTIONS

function other(m: macro_t): macro_t;
var
  result: macro_t;
begin
  for x: macro_t do
    if x != m then
      result := x;
    endif;
  endfor;
  return result;
end;

function apply(op: op_t; old: value_t; operand: value_t): value_t;
begin
  if op = EXCHANGE then
    return operand;
  else
    return old + 1;
  endif;
end;

function no_lane(mask: lane_mask_t): boolean;
begin
  return forall k: lane_t do !mask[k] endforall;
end;

function lane_in_macro(k: lane_t; m: macro_t): boolean;
begin
  return pending[k] & current.address[k].macro = m;
end;

function all_done(): boolean;
begin
  return sent = REQUESTS & buffer_count = 0 & !busy
         & pass_count = 0 & result_count = 0 & tag_count = 0
         & forall t: tag_t do !waiting[t].open endforall;
end;

-- VECTOR PIPE

procedure send(op: op_t; mask: lane_mask_t; address: array [lane_t] of address_t);
var
  request: request_t;
  returning: boolean;
  old: value_t;
begin
  returning := op = EXCHANGE;
  undefine request;
  request.tag := sent;
  request.op := op;
  request.returning := returning;
  request.mask := mask;

  undefine waiting[sent];
  waiting[sent].open := returning;
  if returning then
    waiting[sent].lanes := mask;
  endif;

  -- golden in lane order
  for k: lane_t do
    if mask[k] then
      request.address[k] := address[k];
      if op = EXCHANGE then
        request.operand[k] := EXCHANGE_BASE + LANES * sent + k;
      else
        request.operand[k] := 1;
      endif;
      old := golden[address[k].macro][address[k].dword];
      golden[address[k].macro][address[k].dword] := apply(op, old, request.operand[k]);
      if returning then
        waiting[sent].expected[k] := old;
      endif;
    endif;
  endfor;

  buffer[buffer_count] := request;
  buffer_count := buffer_count + 1;
  sent := sent + 1;
end;

procedure receive(tag: tag_t; mask: lane_mask_t; data: lane_data_t; last: boolean);
begin
  if !waiting[tag].open then
    error "return beat for a request that is not waiting";
  endif;
  for t: tag_t do
    if t < tag & waiting[t].open then
      error "return beat overtakes an older request";
    endif;
  endfor;

  for k: lane_t do
    if mask[k] then
      assert waiting[tag].lanes[k] "lane returned twice or never requested";
      assert data[k] = waiting[tag].expected[k] "pre-op value differs from the sequential value";
      waiting[tag].lanes[k] := false;
      undefine waiting[tag].expected[k];
    endif;
  endfor;

  if last then
    assert no_lane(waiting[tag].lanes) "ret_last before every lane returned";
    undefine waiting[tag];
    waiting[tag].open := false;
  else
    assert !no_lane(waiting[tag].lanes) "last lane returned without ret_last";
  endif;
end;

ruleset op: op_t; macro_0: macro_t; dword_0: dword_t; macro_1: macro_t; dword_1: dword_t do
  rule "vector pipe sends a two-lane request"
    sent < REQUESTS & buffer_count < BUFFER_ENTRIES
  ==>
  var
    mask: lane_mask_t;
    address: array [lane_t] of address_t;
  begin
    mask[0] := true;
    mask[1] := true;
    address[0].macro := macro_0;
    address[0].dword := dword_0;
    address[1].macro := macro_1;
    address[1].dword := dword_1;
    send(op, mask, address);
  end;
end;

ruleset op: op_t; lane: lane_t; m: macro_t; d: dword_t do
  rule "vector pipe sends a one-lane request"
    sent < REQUESTS & buffer_count < BUFFER_ENTRIES
  ==>
  var
    mask: lane_mask_t;
    address: array [lane_t] of address_t;
  begin
    undefine address;
    for k: lane_t do
      mask[k] := k = lane;
    endfor;
    address[lane].macro := m;
    address[lane].dword := d;
    send(op, mask, address);
  end;
end;

ruleset op: op_t do
  rule "vector pipe sends a request with no lane"
    sent < REQUESTS & buffer_count < BUFFER_ENTRIES
  ==>
  var
    mask: lane_mask_t;
    address: array [lane_t] of address_t;
  begin
    undefine address;
    for k: lane_t do
      mask[k] := false;
    endfor;
    send(op, mask, address);
  end;
end;

-- SERIALIZER

-- The phase is left open between requests, because any number of idle
-- cycles can pass before the next request reaches the serializer.
ruleset m: macro_t do
  rule "serializer takes the next request"
    !busy & buffer_count > 0
  ==>
  begin
    if buffer[0].returning | !no_lane(buffer[0].mask) then
      busy := true;
      current := buffer[0];
      pending := buffer[0].mask;
      phase := m;
      quiet := 0;
    endif;

    for i := 0 to BUFFER_ENTRIES - 1 do
      if i + 1 < BUFFER_ENTRIES then
        buffer[i] := buffer[i + 1];
      else
        undefine buffer[i];
      endif;
    endfor;
    buffer_count := buffer_count - 1;
  end;
end;

rule "serializer cycle"
  busy & pass_count < PASS_SLOTS
==>
var
  pass: pass_t;
  first: lane_t;
  found: boolean;
  taken: 0..LANES;
  last: boolean;
  issue: boolean;
begin
  undefine pass;
  pass.op := current.op;
  pass.returning := current.returning;
  pass.phase := phase;
  for k: lane_t do
    pass.select[k] := false;
  endfor;

  -- an empty returning request issues in any phase
  issue := true;
  if no_lane(current.mask) then
    last := true;
  elsif !exists k: lane_t do lane_in_macro(k, phase) endexists then
    issue := false;
  else
    found := false;
    for k: lane_t do
      if !found & lane_in_macro(k, phase) then
        first := k;
        found := true;
      endif;
    endfor;

    -- one lane if returning, else the next group on that dword
    taken := 0;
    for k: lane_t do
      if lane_in_macro(k, phase) & current.address[k] = current.address[first]
         & taken < TREE_INPUTS & (!current.returning | taken = 0) then
        pass.select[k] := true;
        pass.address[k] := current.address[k];
        pass.operand[k] := current.operand[k];
        pending[k] := false;
        taken := taken + 1;
      endif;
    endfor;
    last := no_lane(pending);
  endif;

  if issue then
    passes[pass_count] := pass;
    pass_count := pass_count + 1;

    if current.returning then
      assert tag_count < TAG_SLOTS "tag queue overflow";
      tags[tag_count].tag := current.tag;
      tags[tag_count].last := last;
      tag_count := tag_count + 1;
    endif;

    quiet := 0;
  else
    assert quiet = 0 "pending lanes wait more than one cycle";
    quiet := 1;
  endif;
  phase := other(phase);

  if issue & last then
    busy := false;
    undefine current;
    undefine pending;
    undefine phase;
  endif;
end;

-- BANK

rule "bank takes a pass"
  pass_count > 0 & (!passes[0].returning | result_count < RESULT_SLOTS)
==>
var
  pass: pass_t;
  result: result_t;
  count: 0..LANES;
  old: value_t;
begin
  pass := passes[0];
  for i := 0 to PASS_SLOTS - 1 do
    if i + 1 < PASS_SLOTS then
      passes[i] := passes[i + 1];
    else
      undefine passes[i];
    endif;
  endfor;
  pass_count := pass_count - 1;

  -- pass rules
  count := 0;
  for k: lane_t do
    if pass.select[k] then
      count := count + 1;
      if pass.address[k].macro != pass.phase then
        error "lane outside the macro of issue_phase";
      endif;
      for j: lane_t do
        if pass.select[j] & pass.address[j] != pass.address[k] then
          error "two dwords of one bank in one pass";
        endif;
      endfor;
    endif;
  endfor;
  if pass.returning & count > 1 then
    error "returning pass with two lanes in one bank";
  endif;
  if !pass.returning & count = 0 then
    error "non-returning pass with no lane";
  endif;
  assert count <= TREE_INPUTS "group larger than the tree";

  -- lanes in lane order
  undefine result;
  result.mask := pass.select;
  for k: lane_t do
    if pass.select[k] then
      old := memory[pass.address[k].macro][pass.address[k].dword];
      memory[pass.address[k].macro][pass.address[k].dword] := apply(pass.op, old, pass.operand[k]);
      result.data[k] := old;
    endif;
  endfor;

  if pass.returning then
    results[result_count] := result;
    result_count := result_count + 1;
  endif;
end;

-- RETURN MERGE

rule "return merge sends a beat"
  result_count > 0
==>
var
  result: result_t;
  entry: tag_entry_t;
begin
  if tag_count = 0 then
    error "result with no returning pass in flight";
  endif;

  result := results[0];
  for i := 0 to RESULT_SLOTS - 1 do
    if i + 1 < RESULT_SLOTS then
      results[i] := results[i + 1];
    else
      undefine results[i];
    endif;
  endfor;
  result_count := result_count - 1;

  entry := tags[0];
  for i := 0 to TAG_SLOTS - 1 do
    if i + 1 < TAG_SLOTS then
      tags[i] := tags[i + 1];
    else
      undefine tags[i];
    endif;
  endfor;
  tag_count := tag_count - 1;

  receive(entry.tag, result.mask, result.data, entry.last);
end;

-- END

-- Every other rule uses up a request, a lane, a message or the one quiet
-- cycle, so the state graph has no cycle and a stuck state is a deadlock. This
-- rule keeps the finished state from being reported as one.
rule "every request done"
  all_done()
==>
begin
end;

-- RESET

startstate "reset"
begin
  sent := 0;
  for x: macro_t do
    for d: dword_t do
      golden[x][d] := 0;
      memory[x][d] := 0;
    endfor;
  endfor;
  for t: tag_t do
    undefine waiting[t];
    waiting[t].open := false;
  endfor;
  undefine buffer;
  buffer_count := 0;
  undefine phase;
  busy := false;
  undefine current;
  undefine pending;
  quiet := 0;
  undefine passes;
  pass_count := 0;
  undefine results;
  result_count := 0;
  undefine tags;
  tag_count := 0;
end;

-- CHECKS

invariant "memory equals golden when every request is done"
  all_done() -> memory = golden;

cover "two requests in flight"
  tag_count >= 2 & tags[0].tag != tags[tag_count - 1].tag;

cover "exchange in flight"
  pass_count > 0 & passes[0].op = EXCHANGE;

cover "request waits on a full buffer"
  buffer_count = BUFFER_ENTRIES & busy;

cover "group of two lanes"
  pass_count > 0 & !passes[0].returning & passes[0].select[0] & passes[0].select[1];

cover "empty returning pass"
  pass_count > 0 & passes[0].returning & no_lane(passes[0].select);
