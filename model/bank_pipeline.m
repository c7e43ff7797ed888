-- one bank's operation pipeline, cycle by cycle
--
-- Stages follow the bank loop of the specification: the bank's input
-- register (compare), issue (edge 0), read latched (edge 1), data register
-- (edge 2), sum register (edge 3), write register (edge 4), history. Every
-- operation adds 1 modulo VALUES, so a lost or doubled update changes the
-- value; saturation is left to the testbench. Columns are a scalarset.

const
  COLUMNS : 3;
  VALUES : 4;
  DEPTH : 4;

type
  column_t : scalarset(COLUMNS);
  value_t : 0..VALUES-1;
  select_t : 0..4;

  operation_t : record
    valid : boolean;
    first : boolean;
    col : column_t;
    near : boolean;
    older : select_t;
    data : value_t;
  end;

  sum_t : record
    valid : boolean;
    col : column_t;
    value : value_t;
  end;

var
  incoming : operation_t;
  issued : operation_t;
  latched : operation_t;
  loaded : operation_t;
  summed : sum_t;
  writing : sum_t;
  history : sum_t;
  memory : array [column_t] of value_t;
  read_out : value_t;
  expected : array [column_t] of value_t;

function increment(value : value_t) : value_t;
begin
  if value = VALUES-1 then
    return 0;
  end;
  return value + 1;
end;

procedure clear_operation(var stage : operation_t);
begin
  stage.valid := false;
  undefine stage.first;
  undefine stage.col;
  undefine stage.near;
  undefine stage.older;
  undefine stage.data;
end;

procedure clear_sum(var stage : sum_t);
begin
  stage.valid := false;
  undefine stage.col;
  undefine stage.value;
end;

procedure clock(next_valid : boolean; next_first : boolean; next_col : column_t);
var
  operand : value_t;
  result : value_t;
  forwarded : value_t;
  dout : value_t;
  reads : boolean;
  m1 : boolean;
  m2 : boolean;
  m3 : boolean;
  m4 : boolean;
  new_issued : operation_t;
  new_latched : operation_t;
  new_loaded : operation_t;
  new_summed : sum_t;
begin
  -- macro edge: read latched from the issue register, write from the write register
  reads := issued.valid & !issued.near & issued.older = 0;
  if reads & writing.valid then
    assert issued.col != writing.col "read and write on one address in one cycle";
  end;
  if latched.valid & !latched.near & latched.older = 0 then
    dout := read_out;
  end;
  if reads then
    read_out := memory[issued.col];
  else
    undefine read_out;
  end;
  if writing.valid then
    memory[writing.col] := writing.value;
  end;

  -- loop: sum register of the operation one cycle older, else the data register
  clear_sum(new_summed);
  if loaded.valid then
    if loaded.near then
      assert summed.valid "near match without its sum";
      assert summed.col = loaded.col "near match on another column";
      operand := summed.value;
    else
      operand := loaded.data;
    end;
    assert operand = expected[loaded.col] "old word misses an earlier update";
    if loaded.first then
      result := 1;
    else
      result := increment(operand);
    end;
    expected[loaded.col] := result;
    new_summed.valid := true;
    new_summed.col := loaded.col;
    new_summed.value := result;
  end;

  -- data register: forwarded sum two to four operations back, else dout
  clear_operation(new_loaded);
  if latched.valid then
    new_loaded := latched;
    if latched.older = 2 then
      forwarded := summed.value;
    elsif latched.older = 3 then
      forwarded := writing.value;
    elsif latched.older = 4 then
      forwarded := history.value;
    end;
    if latched.older != 0 then
      new_loaded.data := forwarded;
    elsif latched.near then
      undefine new_loaded.data;
    else
      new_loaded.data := dout;
    end;
  end;

  clear_operation(new_latched);
  if issued.valid then
    new_latched := issued;
  end;

  -- compare one cycle before issue
  clear_operation(new_issued);
  if incoming.valid then
    new_issued := incoming;
    m1 := false;
    if issued.valid then
      m1 := issued.col = incoming.col;
    end;
    m2 := false;
    if latched.valid then
      m2 := latched.col = incoming.col;
    end;
    m3 := false;
    if loaded.valid then
      m3 := loaded.col = incoming.col;
    end;
    m4 := false;
    if summed.valid & DEPTH >= 4 then
      m4 := summed.col = incoming.col;
    end;
    new_issued.near := m1;
    if m2 then
      new_issued.older := 2;
    elsif m3 then
      new_issued.older := 3;
    elsif m4 then
      new_issued.older := 4;
    else
      new_issued.older := 0;
    end;
    undefine new_issued.data;
  end;

  -- shift
  history := writing;
  writing := summed;
  summed := new_summed;
  loaded := new_loaded;
  latched := new_latched;
  issued := new_issued;

  clear_operation(incoming);
  if next_valid then
    incoming.valid := true;
    incoming.first := next_first;
    incoming.col := next_col;
    incoming.near := false;
    incoming.older := 0;
  end;
end;

startstate "empty pipeline"
begin
  clear_operation(incoming);
  clear_operation(issued);
  clear_operation(latched);
  clear_operation(loaded);
  clear_sum(summed);
  clear_sum(writing);
  clear_sum(history);
  for column : column_t do
    memory[column] := 0;
    expected[column] := 0;
  end;
  undefine read_out;
end;

ruleset column : column_t do
  rule "idle cycle"
    true
  ==>
  begin
    clock(false, false, column);
  end;

  rule "update"
    true
  ==>
  begin
    clock(true, false, column);
  end;

  rule "first touch or sweep"
    true
  ==>
  begin
    clock(true, true, column);
  end;
end;
