-- Credit links, positional merge and retry posts of one node between a child and its parent

const
  -- sizes, each far below the hardware's
  LINK_DEPTH : 2;
  LOCAL_DEPTH : 2;
  OUTPUT_DEPTH : 2;
  FLITS : 2;
  PARTICLES : 2;
  ISSUES : 5;
  RETRY_DEPTH : 1;

  -- 0 as specified, 1 core reset of this chip alone, 2 child mask sampled at flit 0 only,
  -- 3 carry between halves dropped
  FAULT : 0;

  -- child failure and the child mask of the second stepping
  CHILD_MASK : false;

type
  seq_t : 0..ISSUES - 1;
  issue_count_t : 0..ISSUES;
  flit_index_t : 0..FLITS - 1;
  half_t : 0..1;
  pid_t : 0..PARTICLES - 1;
  particle_value_t : 0..3;
  credit_t : 0..LINK_DEPTH;

  flit_t : record
    seq : seq_t;
    index : flit_index_t;
    half : half_t;
  end;

  fifo_t : record
    entry : array [0..LINK_DEPTH - 1] of flit_t;
    count : 0..LINK_DEPTH;
  end;

  source_t : record
    seq : issue_count_t;
    index : flit_index_t;
  end;

  issue_t : record
    pid : pid_t;
    reissue : boolean;
    local_value : particle_value_t;
    child_value : particle_value_t;
    child_included : boolean;
    interrupted : boolean;
  end;

var
  -- board schedule, same on every chip
  issue : array [seq_t] of issue_t;
  issued : issue_count_t;
  flagged : array [pid_t] of boolean;
  resets_left : 0..1;

  -- child chip
  child_source : source_t;
  child_credits : credit_t;
  child_failed : boolean;
  child_wire : flit_t;

  -- this chip
  child_fifo : fifo_t;
  child_credit_return : credit_t;
  local_source : source_t;
  local_fifo : fifo_t;
  mask : boolean;
  merge_seq : seq_t;
  merge_index : flit_index_t;
  merge_carry : half_t;
  merge_child_enable : boolean;
  output_buffer : fifo_t;
  up_credits : credit_t;
  up_wire : flit_t;
  retry_reserved : 0..RETRY_DEPTH;
  retry_posted : 0..RETRY_DEPTH;
  retry_pid : array [0..RETRY_DEPTH - 1] of pid_t;

  -- parent chip
  parent_fifo : fifo_t;
  parent_credit_return : credit_t;
  sink_seq : issue_count_t;
  sink_low : half_t;

-- FIFO helpers

procedure push(var queue : fifo_t; depth : 0..LINK_DEPTH; flit : flit_t);
begin
  assert queue.count < depth "flit arrived without a credit";
  queue.entry[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : fifo_t);
begin
  for i : 0..LINK_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure clear_fifo(var queue : fifo_t);
begin
  undefine queue.entry;
  queue.count := 0;
end;

-- step start and resets

procedure start_step();
begin
  undefine issue;
  for p : pid_t do
    issue[p].pid := p;
    issue[p].reissue := false;
    issue[p].local_value := 0;
    issue[p].child_value := 0;
    issue[p].interrupted := false;
    flagged[p] := false;
  end;
  issued := PARTICLES;
  child_source.seq := 0;
  child_source.index := 0;
  local_source.seq := 0;
  local_source.index := 0;
  sink_seq := 0;
  undefine sink_low;
end;

procedure reset_this_chip();
begin
  clear_fifo(child_fifo);
  undefine child_wire;
  child_credit_return := LINK_DEPTH;
  clear_fifo(local_fifo);
  local_source.seq := 0;
  local_source.index := 0;
  undefine merge_seq;
  undefine merge_index;
  undefine merge_carry;
  undefine merge_child_enable;
  clear_fifo(output_buffer);
  up_credits := 0;
  undefine up_wire;
  retry_reserved := 0;
  retry_posted := 0;
  undefine retry_pid;
end;

procedure reset_tree();
begin
  reset_this_chip();
  child_source.seq := 0;
  child_source.index := 0;
  child_credits := 0;
  clear_fifo(parent_fifo);
  parent_credit_return := LINK_DEPTH;
end;

startstate "power on"
begin
  undefine issue;
  resets_left := 1;
  child_failed := false;
  mask := false;
  reset_tree();
  start_step();
end;

-- board

rule "board resets the core of every chip"
  FAULT != 1 & resets_left > 0
==>
begin
  resets_left := 0;
  reset_tree();
  start_step();
end;

rule "board resets the core of this chip alone"
  FAULT = 1 & resets_left > 0
==>
begin
  resets_left := 0;
  reset_this_chip();
end;

rule "board takes a retry post"
  retry_posted > 0
==>
begin
  flagged[retry_pid[0]] := true;
  for i : 0..RETRY_DEPTH - 1 do
    if i + 1 < retry_posted then
      retry_pid[i] := retry_pid[i + 1];
    end;
  end;
  undefine retry_pid[retry_posted - 1];
  retry_posted := retry_posted - 1;
end;

-- The board reissues flagged particles only once every final sum of the pass is out and the
-- retry queue is empty, because a post can leave the retry port after the sum leaves the root.
rule "board reissues the flagged particles"
  sink_seq = issued & retry_reserved = 0 & retry_posted = 0 & exists p : pid_t do flagged[p] end
==>
begin
  for p : pid_t do
    if flagged[p] then
      assert issued < ISSUES "schedule too short";
      issue[issued].pid := p;
      issue[issued].reissue := true;
      issue[issued].local_value := 0;
      issue[issued].child_value := 0;
      issue[issued].interrupted := false;
      issued := issued + 1;
      flagged[p] := false;
    end;
  end;
end;

rule "board starts the next step"
  sink_seq = issued & retry_reserved = 0 & retry_posted = 0 & forall p : pid_t do !flagged[p] end
==>
begin
  start_step();
end;

-- child chip

ruleset half : half_t do
  rule "child sends a flit"
    !child_failed & child_source.seq < issued & child_credits > 0 & isundefined(child_wire.seq)
    & !(half = 1 & child_source.index = FLITS - 1 & (issue[child_source.seq].reissue | CHILD_MASK))
  ==>
  begin
    child_wire.seq := child_source.seq;
    child_wire.index := child_source.index;
    child_wire.half := half;
    child_credits := child_credits - 1;
    issue[child_source.seq].child_value := issue[child_source.seq].child_value + half * (1 << child_source.index);
    if child_source.index = FLITS - 1 then
      child_source.index := 0;
      child_source.seq := child_source.seq + 1;
    else
      child_source.index := child_source.index + 1;
    end;
  end;
end;

rule "child chip fails"
  CHILD_MASK & !child_failed
==>
begin
  child_failed := true;
end;

rule "child link delivers a flit"
  !isundefined(child_wire.seq)
==>
begin
  if mask then
    child_credit_return := child_credit_return + 1;
  else
    push(child_fifo, LINK_DEPTH, child_wire);
  end;
  undefine child_wire;
end;

rule "child link returns a credit"
  child_credit_return > 0
==>
begin
  child_credit_return := child_credit_return - 1;
  if !child_failed then
    assert child_credits < LINK_DEPTH "credit beyond the FIFO depth";
    child_credits := child_credits + 1;
  end;
end;

-- local source

ruleset half : half_t do
  rule "local source writes a flit"
    local_source.seq < issued & local_fifo.count < LOCAL_DEPTH
    & !(half = 1 & local_source.index = FLITS - 1 & (issue[local_source.seq].reissue | CHILD_MASK))
  ==>
  var flit : flit_t;
  begin
    flit.seq := local_source.seq;
    flit.index := local_source.index;
    flit.half := half;
    push(local_fifo, LOCAL_DEPTH, flit);
    issue[local_source.seq].local_value := issue[local_source.seq].local_value + half * (1 << local_source.index);
    if local_source.index = FLITS - 1 then
      local_source.index := 0;
      local_source.seq := local_source.seq + 1;
    else
      local_source.index := local_source.index + 1;
    end;
  end;
end;

-- child mask

-- A newly set mask bit acts at once, even mid-particle: the waiting merge is released and the
-- interrupted particle is posted for retry. The FIFO then drains one flit at a time, each with
-- its credit.
rule "board sets the child mask"
  CHILD_MASK & !mask
==>
begin
  mask := true;
  if !isundefined(merge_index) then
    issue[merge_seq].interrupted := true;
  end;
end;

rule "masked FIFO drains a flit"
  mask & child_fifo.count > 0
==>
begin
  pop(child_fifo);
  child_credit_return := child_credit_return + 1;
end;

-- merge

rule "merge takes flit k of every enabled head"
  local_fifo.count > 0
  & output_buffer.count < OUTPUT_DEPTH
  & (local_fifo.entry[0].index != 0 | retry_reserved + retry_posted < RETRY_DEPTH)
  & (FAULT = 2 & local_fifo.entry[0].index != 0 -> !merge_child_enable | child_fifo.count > 0)
  & (!(FAULT = 2 & local_fifo.entry[0].index != 0) -> mask | child_fifo.count > 0)
==>
var
  local : flit_t;
  child : flit_t;
  enable : boolean;
  sum : 0..3;
  out : flit_t;
  total : 0..6;
begin
  local := local_fifo.entry[0];

  -- particle start
  if local.index = 0 then
    assert isundefined(merge_index) "merge started inside a particle";
    merge_seq := local.seq;
    merge_index := 0;
    merge_carry := 0;
    merge_child_enable := !mask;
    retry_reserved := retry_reserved + 1;
    issue[local.seq].child_included := !mask;
  end;
  assert merge_seq = local.seq & merge_index = local.index "local head out of step";

  if FAULT = 2 then
    enable := merge_child_enable;
  else
    enable := !mask;
  end;

  -- operands
  sum := local.half + merge_carry;
  if enable then
    child := child_fifo.entry[0];
    assert child.seq = local.seq & child.index = local.index "heads not positionally aligned";
    sum := sum + child.half;
    pop(child_fifo);
    child_credit_return := child_credit_return + 1;
  end;
  pop(local_fifo);

  out.seq := local.seq;
  out.index := local.index;
  out.half := sum % 2;
  push(output_buffer, OUTPUT_DEPTH, out);

  -- particle close
  if local.index = FLITS - 1 then
    total := issue[local.seq].local_value;
    if issue[local.seq].child_included then
      total := total + issue[local.seq].child_value;
    end;
    if !issue[local.seq].interrupted then
      assert (sum >= 2) = (total >= 4) "overflow flag differs from the sum";
    end;
    retry_reserved := retry_reserved - 1;
    if sum >= 2 | issue[local.seq].interrupted then
      retry_pid[retry_posted] := issue[local.seq].pid;
      retry_posted := retry_posted + 1;
    end;
    undefine merge_seq;
    undefine merge_index;
    undefine merge_carry;
    undefine merge_child_enable;
  else
    merge_index := merge_index + 1;
    merge_carry := FAULT = 3 ? 0 : sum / 2;
  end;
end;

-- uplink

rule "uplink sends a flit"
  output_buffer.count > 0 & up_credits > 0 & isundefined(up_wire.seq)
==>
begin
  up_wire := output_buffer.entry[0];
  pop(output_buffer);
  up_credits := up_credits - 1;
end;

rule "parent receives a flit"
  !isundefined(up_wire.seq)
==>
begin
  push(parent_fifo, LINK_DEPTH, up_wire);
  undefine up_wire;
end;

rule "parent merge takes a flit"
  parent_fifo.count > 0
==>
var
  flit : flit_t;
  total : 0..6;
begin
  flit := parent_fifo.entry[0];
  pop(parent_fifo);
  parent_credit_return := parent_credit_return + 1;

  -- order
  assert flit.seq = sink_seq "uplink flit out of particle order";
  if flit.index = 0 then
    assert isundefined(sink_low) "uplink particle started twice";
  else
    assert !isundefined(sink_low) "uplink particle without its low half";
  end;

  -- data
  if flit.index = 0 then
    sink_low := flit.half;
  else
    total := issue[flit.seq].local_value;
    if issue[flit.seq].child_included then
      total := total + issue[flit.seq].child_value;
    end;
    if !issue[flit.seq].interrupted then
      assert sink_low + 2 * flit.half = total % 4 "uplink sum differs from the sum of the sources";
    end;
    undefine sink_low;
    sink_seq := sink_seq + 1;
  end;
end;

rule "parent returns a credit"
  parent_credit_return > 0
==>
begin
  parent_credit_return := parent_credit_return - 1;
  assert up_credits < LINK_DEPTH "credit beyond the FIFO depth";
  up_credits := up_credits + 1;
end;

-- credit accounting

invariant "child link credits conserved"
  FAULT = 1
  | child_failed
  | child_credits + child_fifo.count + child_credit_return + (isundefined(child_wire.seq) ? 0 : 1) = LINK_DEPTH;

invariant "uplink credits conserved"
  FAULT = 1
  | up_credits + parent_fifo.count + parent_credit_return + (isundefined(up_wire.seq) ? 0 : 1) = LINK_DEPTH;

invariant "retry queue within its depth"
  retry_reserved + retry_posted <= RETRY_DEPTH;

-- Every reachable state can still finish its step, which rules out deadlock and livelock.
liveness "step completes"
  sink_seq = issued & retry_reserved = 0 & retry_posted = 0 & forall p : pid_t do !flagged[p] end;
