-- CONSTANTS

const
  ROWS: 2;
  HALVES: 2;
  PASS_LIMIT: 8;    -- passes in one run of the model
  WRITE_LIMIT: 3;   -- cycles from a row's last landing to its macro write
  FLUSH_CYCLES: 6;  -- idle cycles after which every row is back in its macro

-- TYPES

type
  macro_t: 0..1;
  row_t: 0..ROWS - 1;
  half_t: 0..HALVES - 1;
  value_t: 0..PASS_LIMIT;
  age_t: 0..WRITE_LIMIT;
  row_data_t: array [half_t] of value_t;
  source_t: enum { FROM_ROW_REGISTER, FROM_WRITE_REGISTER, FROM_MACRO };

  slot_t: record
    valid: boolean;
    row: row_t;
  end;

  pass_t: record
    valid: boolean;
    macro: macro_t;
    row: row_t;
    half: half_t;
    source: source_t;
    expected: row_data_t;  -- golden row when the pass was issued
    new_row: row_data_t;
  end;

  register_t: record
    valid: boolean;
    row: row_t;
    data: row_data_t;
  end;

-- STATE

var
  phase: macro_t;                                 -- macro whose access edge comes next
  access: pass_t;                                 -- sampled at the last edge
  alu: pass_t;                                    -- past ALU 1
  read_data: array [macro_t] of row_data_t;
  row_register: array [macro_t] of register_t;    -- Q
  write_register: array [macro_t] of register_t;  -- W
  last_slot: array [macro_t] of slot_t;           -- pass at A-2
  older_slot: array [macro_t] of slot_t;          -- pass at A-4
  memory: array [macro_t] of array [row_t] of row_data_t;
  golden: array [macro_t] of array [row_t] of row_data_t;
  stale_age: array [macro_t] of array [row_t] of age_t;
  passes: 0..PASS_LIMIT;
  idle: 0..FLUSH_CYCLES;

-- TABLES

function forward_source(m: macro_t; r: row_t): source_t;
begin
  if last_slot[m].valid & last_slot[m].row = r then
    return FROM_ROW_REGISTER;
  elsif older_slot[m].valid & older_slot[m].row = r then
    return FROM_WRITE_REGISTER;
  else
    return FROM_MACRO;
  endif;
end;

function write_due(m: macro_t): boolean;
begin
  if !older_slot[m].valid then
    return false;
  elsif last_slot[m].valid & last_slot[m].row = older_slot[m].row then
    return false;
  else
    return true;
  endif;
end;

-- FUNCTIONS

function other(m: macro_t): macro_t;
begin
  if m = 0 then
    return 1;
  else
    return 0;
  endif;
end;

-- Golden row less the passes still in the pipeline
function landed(m: macro_t; r: row_t): row_data_t;
var
  data: row_data_t;
begin
  data := golden[m][r];
  if access.valid & access.macro = m & access.row = r then
    data[access.half] := data[access.half] - 1;
  endif;
  if alu.valid & alu.macro = m & alu.row = r then
    data[alu.half] := data[alu.half] - 1;
  endif;
  return data;
end;

-- CLOCK EDGE

procedure clock_edge(present: boolean; r: row_t; h: half_t);
var
  p: macro_t;
  q: macro_t;
  old: row_data_t;
  next_alu: pass_t;
  read_enable: array [macro_t] of boolean;
  write_enable: array [macro_t] of boolean;
  landing: boolean;
  landing_row: row_t;
begin
  p := phase;
  q := other(p);

  -- ALU 1 on the pass that macro q sampled at the last edge
  undefine next_alu;
  next_alu.valid := false;
  if access.valid then
    switch access.source
    case FROM_ROW_REGISTER:
      assert row_register[q].valid & row_register[q].row = access.row "row register holds another row";
      old := row_register[q].data;
    case FROM_WRITE_REGISTER:
      assert write_register[q].valid & write_register[q].row = access.row "write register holds another row";
      old := write_register[q].data;
    case FROM_MACRO:
      old := read_data[q];
    endswitch;
    assert old = access.expected "old row differs from the sequential value";
    next_alu := access;
    undefine next_alu.expected;
    next_alu.new_row := old;
    next_alu.new_row[access.half] := old[access.half] + 1;
  endif;
  undefine read_data[q];

  -- macro writes
  for m: macro_t do
    write_enable[m] := write_register[m].valid;
    if write_register[m].valid then
      memory[m][write_register[m].row] := write_register[m].data;
      undefine write_register[m];
      write_register[m].valid := false;
    endif;
  endfor;

  -- W load at the access edge of macro p
  if write_due(p) then
    assert row_register[p].valid & row_register[p].row = older_slot[p].row "row register lost the row of the pass at A-4";
    write_register[p] := row_register[p];
  endif;

  -- ALU 2 lands the pass that macro p sampled two edges ago
  -- Q is dropped when nothing lands, because no rule reads it again before
  -- the next landing. The hardware keeps it, which only adds states here.
  landing := alu.valid;
  if alu.valid then
    landing_row := alu.row;
    row_register[p].valid := true;
    row_register[p].row := alu.row;
    row_register[p].data := alu.new_row;
  else
    undefine row_register[p];
    row_register[p].valid := false;
  endif;

  -- access
  for m: macro_t do
    read_enable[m] := false;
  endfor;
  undefine access;
  access.valid := false;
  if present then
    access.valid := true;
    access.macro := p;
    access.row := r;
    access.half := h;
    access.source := forward_source(p, r);
    access.expected := golden[p][r];
    if access.source = FROM_MACRO then
      read_enable[p] := true;
      read_data[p] := memory[p][r];
    endif;
    golden[p][r][h] := golden[p][r][h] + 1;
    passes := passes + 1;
  endif;

  for m: macro_t do
    assert !(read_enable[m] & write_enable[m]) "macro reads and writes at one edge";
  endfor;

  -- pass history
  older_slot[p] := last_slot[p];
  undefine last_slot[p];
  last_slot[p].valid := present;
  if present then
    last_slot[p].row := r;
  endif;

  alu := next_alu;

  -- rows left only in a register
  for m: macro_t do
    for x: row_t do
      if memory[m][x] = landed(m, x) then
        undefine stale_age[m][x];
      elsif landing & m = p & x = landing_row then
        stale_age[m][x] := 0;
      else
        assert !isundefined(stale_age[m][x]) "row changed without a landing";
        assert stale_age[m][x] + 1 < WRITE_LIMIT "finished row not written within the limit";
        stale_age[m][x] := stale_age[m][x] + 1;
      endif;
    endfor;
  endfor;

  phase := q;
  if present then
    idle := 0;
  elsif idle < FLUSH_CYCLES then
    idle := idle + 1;
  endif;
end;

-- RESET

startstate "reset"
begin
  phase := 0;
  undefine access;
  access.valid := false;
  undefine alu;
  alu.valid := false;
  for m: macro_t do
    undefine read_data[m];
    undefine row_register[m];
    row_register[m].valid := false;
    undefine write_register[m];
    write_register[m].valid := false;
    undefine last_slot[m];
    last_slot[m].valid := false;
    undefine older_slot[m];
    older_slot[m].valid := false;
    for x: row_t do
      undefine stale_age[m][x];
      for y: half_t do
        memory[m][x][y] := 0;
        golden[m][x][y] := 0;
      endfor;
    endfor;
  endfor;
  passes := 0;
  idle := FLUSH_CYCLES;
end;

-- RULES

rule "no pass"
  true
==>
begin
  clock_edge(false, 0, 0);
end;

ruleset r: row_t; h: half_t do
  rule "add-one pass"
    passes < PASS_LIMIT
  ==>
  begin
    clock_edge(true, r, h);
  end;
end;

-- CHECKS

invariant "memory equals golden after the pipeline drains"
  idle = FLUSH_CYCLES
  ->
  (memory = golden & !access.valid & !alu.valid
   & forall m: macro_t do !write_register[m].valid endforall);

cover "old row from Q"
  access.valid & access.source = FROM_ROW_REGISTER;

cover "old row from W"
  access.valid & access.source = FROM_WRITE_REGISTER;

cover "old row from the macro"
  access.valid & access.source = FROM_MACRO;

cover "macro read then write"
  access.valid & access.source = FROM_MACRO & write_register[access.macro].valid;

cover "every pass drained"
  passes = PASS_LIMIT & idle = FLUSH_CYCLES;
