-- Child links, child FIFOs and merge of the second stepping, one rule firing per clock cycle

const
  -- sizes, each far below the hardware's
  CHILDREN : 2;
  DEPTH : 3;
  FLITS : 2;
  PARTICLES : 2;
  SEND_SETS : (1 << CHILDREN) - 1;

  -- Cycles beyond the credits that a masked child is owed, within which they all come back once
  -- the child stops sending. The run with 1 fails, so 2 is the least that holds.
  RETURN_SLACK : 2;

  -- 0 as built, with the board's rule for clearing a mask bit
  -- 1 the board clears a mask bit at any time
  -- 2 the board clears a mask bit once the child holds every credit, wherever child and merge are
  -- 3 a cycle that drains one flit and discards another returns one credit and forgets the other
  -- 4 the board clears a mask bit at a particle boundary, but the merge starts the next particle in
  --   the cycle before the clear takes effect
  FAULT : 0;

type
  child_t : 0..CHILDREN - 1;
  credit_t : 0..DEPTH;
  seq_t : 0..PARTICLES - 1;
  source_seq_t : 0..PARTICLES;
  index_t : 0..FLITS - 1;

  -- Board action in one cycle: nothing, or on one child a mask write, a clear, or a failure
  board_t : enum { NONE, MASK, UNMASK, FAIL };

  -- condemned is a ghost field: the flit was on the link or in the FIFO while the mask was set
  flit_t : record
    seq : seq_t;
    index : index_t;
    condemned : boolean;
  end;

  link_t : record
    -- child chip
    source_seq : source_seq_t;
    source_index : index_t;
    credits : credit_t;
    failed : boolean;
    wire : flit_t;

    -- link input register, FIFO and credit return of this chip
    input : flit_t;
    fifo : array [0..DEPTH - 1] of flit_t;
    count : credit_t;
    issued : credit_t;
    link_credit : boolean;
    mask : boolean;

    -- merge, per child
    enable_held : boolean;

    -- ghost fields: flits of the open particle taken with this child, and whether flit 0 was one
    taken : 0..FLITS;
    first : boolean;
  end;

  node_t : record
    link : array [child_t] of link_t;
    merge_seq : source_seq_t;
    active : boolean;
    flit : index_t;
    interrupted : boolean;
  end;

var
  node : node_t;

-- link helpers

function empty_flit(f : flit_t) : boolean;
begin
  return isundefined(f.seq);
end;

function in_flight(var l : link_t) : 0..DEPTH + 3;
begin
  return (empty_flit(l.wire) ? 0 : 1) + (empty_flit(l.input) ? 0 : 1) + l.count + (l.link_credit ? 1 : 0);
end;

function settled(var l : link_t) : boolean;
begin
  return l.credits = DEPTH & l.count = 0 & empty_flit(l.wire) & empty_flit(l.input) & !l.link_credit
         & l.issued = DEPTH;
end;

-- The board clears a mask bit only with the merge between particles, the child at the boundary of
-- the particle that the merge takes next, and every credit back with the child. No particle may
-- start in the cycle before the clear takes effect, which is the cycle of this rule.
function unmask_allowed(var s : node_t; c : child_t; others : boolean) : boolean;
begin
  if FAULT = 1 then
    return true;
  elsif FAULT = 2 then
    return s.link[c].credits = DEPTH;
  else
    return s.link[c].credits = DEPTH & !s.link[c].failed & !s.active & s.link[c].source_index = 0
           & s.link[c].source_seq = s.merge_seq & (FAULT = 4 | !others);
  end;
end;

function sending(sends : 0..SEND_SETS; c : child_t) : boolean;
begin
  return (sends / (1 << c)) % 2 = 1;
end;

function legal(var s : node_t; sends : 0..SEND_SETS; others : boolean; board : board_t;
               target : child_t) : boolean;
begin
  for c : child_t do
    if sending(sends, c) & (s.link[c].failed | s.link[c].source_seq = PARTICLES
                  | s.link[c].credits + (s.link[c].link_credit ? 1 : 0) = 0) then
      return false;
    end;
  end;
  switch board
    case NONE:
      return target = 0;
    case MASK:
      return !s.link[target].mask;
    case UNMASK:
      return s.link[target].mask & unmask_allowed(s, target, others);
    case FAIL:
      return !s.link[target].failed;
  end;
  return false;
end;

-- one clock edge

-- sends: the children that put their next flit on the link. others: the local head holds flit k,
-- and a start also finds its pid, a retry entry and uplink space.
procedure cycle(var s : node_t; sends : 0..SEND_SETS; others : boolean; board : board_t;
                target : child_t);
var
  push : array [child_t] of boolean;
  discard : array [child_t] of boolean;
  enable_used : array [child_t] of boolean;
  pop : array [child_t] of boolean;
  remove : array [child_t] of boolean;
  credit_next : array [child_t] of boolean;
  issued_next : -2..DEPTH + 1;
  heads_ready : boolean;
  start : boolean;
  take : boolean;
  last_take : boolean;
  interrupt : boolean;
  posted : boolean;
  count_before : credit_t;
  head : flit_t;
  flit : flit_t;
begin
  -- merge control
  heads_ready := others;
  interrupt := false;
  for c : child_t do
    enable_used[c] := (s.active ? s.link[c].enable_held : true) & !s.link[c].mask;
    heads_ready := heads_ready & (s.link[c].count > 0 | !enable_used[c]);
    interrupt := interrupt | (s.active & s.link[c].enable_held & s.link[c].mask);
  end;
  start := !s.active & s.merge_seq < PARTICLES & heads_ready;
  take := start | (s.active & heads_ready);
  last_take := take & s.flit = FLITS - 1;

  for c : child_t do
    alias l : s.link[c] do
      -- link input
      assert !(!empty_flit(l.input) & !l.mask & l.count = DEPTH) "flit arrived at a full FIFO";
      push[c] := !empty_flit(l.input) & !l.mask;
      discard[c] := !empty_flit(l.input) & l.mask;

      -- pop by the merge, or drain of a masked FIFO
      pop[c] := take & enable_used[c];
      assert !(pop[c] & l.mask & l.count > 0) "the merge popped a masked child";
      remove[c] := pop[c] | (l.mask & l.count > 0);

      -- credit return
      credit_next[c] := l.issued != DEPTH | remove[c] | discard[c];
      if FAULT = 3 then
        issued_next := l.issued + (credit_next[c] ? 1 : 0) - ((remove[c] | discard[c]) ? 1 : 0);
      else
        issued_next := l.issued + (credit_next[c] ? 1 : 0) - (remove[c] ? 1 : 0) - (discard[c] ? 1 : 0);
      end;
      assert issued_next >= 0 & issued_next <= DEPTH "credit counter out of range";
      l.issued := issued_next;

      -- flit k of this child
      if pop[c] then
        head := l.fifo[0];
        assert !head.condemned "flit of a masked child reaches the merge";
        assert head.seq = s.merge_seq & head.index = s.flit "heads not positionally aligned";
        if !start then
          assert l.taken = s.flit "child taken back inside a particle";
        end;
      end;
      if start then
        l.taken := 0;
        l.first := pop[c];
      end;
      if pop[c] then
        l.taken := l.taken + 1;
      end;

      -- FIFO
      count_before := l.count;
      if remove[c] then
        for i : 0..DEPTH - 2 do
          if i + 1 < l.count then
            l.fifo[i] := l.fifo[i + 1];
          end;
        end;
        undefine l.fifo[l.count - 1];
        l.count := l.count - 1;
      end;
      if push[c] then
        l.fifo[l.count] := l.input;
        l.count := l.count + 1;
      end;
      if l.mask & count_before > 0 then
        assert l.count = count_before - 1 "masked FIFO did not lose one flit";
      end;
    end;
  end;

  -- particle close: posted exactly when a child of flit 0 was left out of a later flit
  if last_take then
    posted := false;
    for c : child_t do
      posted := posted | (s.link[c].first & s.link[c].taken < FLITS);
    end;
    assert (s.interrupted | interrupt) = posted "post differs from the mask's outcome";
  end;

  -- merge registers
  -- Between particles enable_held and interrupted are not read, so they are cleared to keep the
  -- state space small.
  if start then
    s.active := true;
  elsif last_take then
    s.active := false;
  end;
  for c : child_t do
    if s.active then
      s.link[c].enable_held := (start ? true : s.link[c].enable_held) & !s.link[c].mask;
    else
      s.link[c].enable_held := false;
    end;
    if last_take then
      undefine s.link[c].taken;
      undefine s.link[c].first;
    end;
  end;
  if s.active then
    s.interrupted := !start & (s.interrupted | interrupt);
  else
    s.interrupted := false;
  end;
  if last_take then
    s.flit := 0;
    s.merge_seq := s.merge_seq + 1;
  elsif take then
    s.flit := s.flit + 1;
  end;

  -- child chips: a credit seen at this edge can be spent at once
  for c : child_t do
    alias l : s.link[c] do
      if l.link_credit then
        assert l.credits < DEPTH "child holds more credits than the FIFO depth";
        l.credits := l.credits + 1;
      end;
      l.link_credit := credit_next[c];
      l.input := l.wire;
      undefine l.wire;
      if sending(sends, c) then
        flit.seq := l.source_seq;
        flit.index := l.source_index;
        flit.condemned := false;
        l.wire := flit;
        l.credits := l.credits - 1;
        if l.source_index = FLITS - 1 then
          l.source_index := 0;
          l.source_seq := l.source_seq + 1;
        else
          l.source_index := l.source_index + 1;
        end;
      end;
    end;
  end;

  -- board
  switch board
    case MASK:
      s.link[target].mask := true;
    case UNMASK:
      s.link[target].mask := false;
    case FAIL:
      s.link[target].failed := true;
  end;
  for c : child_t do
    alias l : s.link[c] do
      if l.mask then
        if !empty_flit(l.wire) then
          l.wire.condemned := true;
        end;
        if !empty_flit(l.input) then
          l.input.condemned := true;
        end;
        for i : 0..DEPTH - 1 do
          if i < l.count then
            l.fifo[i].condemned := true;
          end;
        end;
      end;
    end;
  end;

  -- next step, on every chip at once, once this one has merged the step and the children have
  -- sent it
  if s.merge_seq = PARTICLES & !s.active
     & forall c : child_t do s.link[c].source_seq = PARTICLES | s.link[c].failed end then
    s.merge_seq := 0;
    for c : child_t do
      if !s.link[c].failed then
        s.link[c].source_seq := 0;
      end;
    end;
  end;

  -- Every credit is with the child, on its way back, or spent on a flit that the block holds.
  for c : child_t do
    assert s.link[c].issued = s.link[c].credits + in_flight(s.link[c]) "credits not conserved";
  end;
end;

-- Once the children stop sending, a masked child gets back every credit that it is owed within
-- that many cycles and RETURN_SLACK more.
function credits_return(var s : node_t) : boolean;
var
  t : node_t;
  done : boolean;
begin
  for c : child_t do
    if s.link[c].mask then
      t := s;
      done := false;
      for i : 0..DEPTH + RETURN_SLACK do
        if !done then
          if settled(t.link[c]) then
            done := true;
          elsif i >= DEPTH - s.link[c].credits + RETURN_SLACK then
            return false;
          else
            cycle(t, 0, false, NONE, 0);
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- state after power-on or a tree-wide core reset: the block owes each child every credit
startstate "core reset of the tree"
begin
  undefine node;
  for c : child_t do
    node.link[c].source_seq := 0;
    node.link[c].source_index := 0;
    node.link[c].credits := 0;
    node.link[c].failed := false;
    node.link[c].count := 0;
    node.link[c].issued := 0;
    node.link[c].link_credit := false;
    node.link[c].mask := false;
    node.link[c].enable_held := false;
  end;
  node.merge_seq := 0;
  node.active := false;
  node.flit := 0;
  node.interrupted := false;
end;

ruleset
  sends : 0..SEND_SETS;
  others : boolean;
  board : board_t;
  target : child_t
do
  rule "cycle"
    legal(node, sends, others, board, target)
  ==>
  begin
    cycle(node, sends, others, board, target);
  end;
end;

invariant "masked child gets its credits back"
  credits_return(node);

-- From every reachable state the merge can finish its particles and every link can settle.
liveness "links settle"
  !node.active & forall c : child_t do settled(node.link[c]) end;
