-- Exponent pipeline of the root node, one rule firing per clock cycle

const
  -- Each run takes one half of the board's traffic: host writes and a core reset, or flags and
  -- retry posts. Swaps, root writes and reservations are in both.
  HOST_WRITES : true;
  FLAGS : false;

  -- sizes, each far below the hardware's
  PIDS : 2;
  WORD_MAX : 1;
  HEADER_DEPTH : 2;
  PID_DEPTH : HOST_WRITES ? 1 : 2;
  RETRY_DEPTH : 2;
  MERGE_FLITS : 2;
  DRAIN_CYCLES : 40;

  -- 0 as specified
  -- 1 swap waits only for the header queue and the lanes
  -- 2 no retry reservations, a particle starts while the queue is not full
  -- 3 a host write does not update a prefetch word still in its capture register
  -- 4 headers accepted while a swap is pending
  -- 5 board writes a this-step word while its particle is in flight
  -- 6 board restarts after a core reset without rewriting the this-step bank
  -- 7 a particle opens while a host write to its pid waits for the bank
  FAULT : 0;

  -- Board actions in one cycle: a host write to the this-step word of a pid, a swap command, or
  -- nothing. Host writes to the next-step bank are left out, since no check reads that bank.
  BOARD_SWAP : PIDS;
  BOARD_NONE : PIDS + 1;

  -- lane events
  LANE_IDLE : 0;
  LANE_CLOSE : 1;
  LANE_CLOSE_FLAGGED : 2;

type
  pid_t : 0..PIDS - 1;
  word_t : 0..WORD_MAX;
  bank_t : 0..1;
  fetch_t : enum { ISSUED, CAPTURED, READY };
  read_t : enum { WAITING, CAPTURED_READ, DONE };

  -- step is the parity of the board's step count, a ghost field
  header_t : record
    pid : pid_t;
    fetch : fetch_t;
    word : word_t;
    step : bank_t;
  end;

  particle_t : record
    pid : pid_t;
    word : word_t;
    step : bank_t;
    flag : boolean;
  end;

  -- base is the word the lanes aligned with, a ghost field
  merge_t : record
    pid : pid_t;
    base : word_t;
    step : bank_t;
    flits_left : 0..MERGE_FLITS - 1;
    read : read_t;
    word : word_t;
  end;

  post_t : record
    pid : pid_t;
    word : word_t;
  end;

  -- the physical bank is resolved when the access is accepted
  host_t : record
    pid : pid_t;
    bank : bank_t;
    data : word_t;
  end;

  node_t : record
    -- exponent banks
    bank : array [bank_t] of array [pid_t] of word_t;
    role : bank_t;
    swap_pending : boolean;
    host_wait : host_t;

    -- lane control
    header : array [0..HEADER_DEPTH - 1] of header_t;
    header_count : 0..HEADER_DEPTH;
    lanes : particle_t;
    accumulator : particle_t;
    pid_fifo : array [0..PID_DEPTH - 1] of particle_t;
    pid_count : 0..PID_DEPTH;

    -- merge and detector
    merge : merge_t;
    root_write : particle_t;

    -- retry queue
    retry_reserved : 0..RETRY_DEPTH;
    retry_post : array [0..RETRY_DEPTH - 1] of post_t;
    retry_count : 0..RETRY_DEPTH;

    -- board view, ghost fields
    board_step : bank_t;
    core_step : bank_t;
    intended : array [pid_t] of word_t;
    rewrite_pending : array [pid_t] of boolean;
  end;

var
  node : node_t;
  resets_left : 0..1;

-- stage occupancy

function lanes_open(var s : node_t) : boolean;
begin
  return !isundefined(s.lanes.pid);
end;

function accumulator_busy(var s : node_t) : boolean;
begin
  return !isundefined(s.accumulator.pid);
end;

function merge_busy(var s : node_t) : boolean;
begin
  return !isundefined(s.merge.pid);
end;

function root_write_busy(var s : node_t) : boolean;
begin
  return !isundefined(s.root_write.pid);
end;

function host_waiting(var s : node_t) : boolean;
begin
  return !isundefined(s.host_wait.pid);
end;

-- A particle of the pid is in flight from its open in the lanes until its merge read is captured.
function in_flight(var s : node_t; pid : pid_t) : boolean;
begin
  if lanes_open(s) & s.lanes.pid = pid then return true; end;
  if accumulator_busy(s) & s.accumulator.pid = pid then return true; end;
  for i : 0..PID_DEPTH - 1 do
    if i < s.pid_count & s.pid_fifo[i].pid = pid then return true; end;
  end;
  if merge_busy(s) & s.merge.pid = pid & s.merge.read != DONE then return true; end;
  return false;
end;

-- handshakes

function retry_free_entries(var s : node_t) : 0..RETRY_DEPTH;
begin
  if FAULT = 2 then
    return RETRY_DEPTH - s.retry_count;
  end;
  return RETRY_DEPTH - s.retry_reserved - s.retry_count;
end;

function merge_starts(var s : node_t; merge_go : boolean) : boolean;
begin
  return merge_go & !merge_busy(s) & s.pid_count > 0 & retry_free_entries(s) > 0;
end;

-- The merge takes the last free retry entry first when both ask in one cycle.
function can_open(var s : node_t; merge_go : boolean) : boolean;
begin
  if lanes_open(s) | s.header_count = 0 then return false; end;
  if s.header[0].fetch != READY then return false; end;
  if s.pid_count + (accumulator_busy(s) ? 1 : 0) >= PID_DEPTH then return false; end;
  if retry_free_entries(s) <= (merge_starts(s, merge_go) ? 1 : 0) then return false; end;
  if FAULT != 7 & host_waiting(s) then
    if s.host_wait.bank = s.role & s.host_wait.pid = s.header[0].pid then return false; end;
  end;
  return true;
end;

function tgt_ready(var s : node_t) : boolean;
begin
  return s.header_count < HEADER_DEPTH & (FAULT = 4 | !s.swap_pending);
end;

function prefetch_request(var s : node_t) : boolean;
begin
  return exists i : 0..HEADER_DEPTH - 1 do i < s.header_count & s.header[i].fetch = ISSUED end;
end;

function merge_read_request(var s : node_t) : boolean;
begin
  return merge_busy(s) & s.merge.read = WAITING;
end;

function bank_free_for_host(var s : node_t; bank : bank_t) : boolean;
begin
  if bank = s.role then
    return !prefetch_request(s) & !merge_read_request(s);
  end;
  return !root_write_busy(s);
end;

-- The merge closes after its last flit once the exponent word is back.
function close_ready(var s : node_t) : boolean;
begin
  return merge_busy(s) & s.merge.flits_left = 0 & s.merge.read = DONE;
end;

function block_idle(var s : node_t) : boolean;
begin
  if FAULT = 1 then
    return s.header_count = 0 & !lanes_open(s);
  end;
  return s.header_count = 0 & !lanes_open(s) & !accumulator_busy(s) & s.pid_count = 0
    & !merge_busy(s) & !root_write_busy(s)
    & s.retry_reserved = 0 & s.retry_count = 0;
end;

-- inputs that the environment may apply in a cycle
function legal(var s : node_t; tgt : 0..PIDS; lane : 0..2; merge_go : boolean; merge_flag : boolean;
               retry_ready : boolean; board : 0..BOARD_NONE) : boolean;
var
  pid : pid_t;
begin
  -- merge and retry inputs only where they matter
  if merge_go & (merge_busy(s) ? s.merge.flits_left = 0 : s.pid_count = 0) then return false; end;
  if merge_flag & !(FLAGS & close_ready(s)) then return false; end;
  if retry_ready & s.retry_count = 0 then return false; end;

  -- lanes
  if lane != LANE_IDLE & !lanes_open(s) then return false; end;
  if lane = LANE_CLOSE_FLAGGED & !FLAGS then return false; end;

  -- header only when ready, and not before the rewrite after a core reset
  if tgt != PIDS then
    if !tgt_ready(s) then return false; end;
    if exists p : pid_t do s.rewrite_pending[p] end then return false; end;
  end;

  -- host write when no earlier one waits, and never for a pid in flight
  if board < BOARD_SWAP then
    if !HOST_WRITES | host_waiting(s) then return false; end;
    pid := board;
    if FAULT != 5 then
      if in_flight(s, pid) then return false; end;
      if can_open(s, merge_go) & s.header[0].pid = pid then return false; end;
    end;
  end;

  -- one swap command per step
  if board = BOARD_SWAP & (s.swap_pending | s.board_step != s.core_step) then return false; end;

  return true;
end;

-- retry queue

procedure post(var s : node_t; pid : pid_t; word : word_t);
begin
  assert s.retry_count < RETRY_DEPTH "retry lost, no free entry";
  s.retry_post[s.retry_count].pid := pid;
  s.retry_post[s.retry_count].word := word;
  s.retry_count := s.retry_count + 1;
end;

-- A field already at its maximum is left alone and no retry is posted.
procedure release(var s : node_t; pid : pid_t; word : word_t; flag : boolean);
begin
  if FAULT != 2 then
    s.retry_reserved := s.retry_reserved - 1;
  end;
  if flag & word < WORD_MAX then
    post(s, pid, word + 1);
  end;
end;

-- one clock cycle

procedure cycle(var s : node_t; tgt : 0..PIDS; lane : 0..2; merge_go : boolean; merge_flag : boolean;
                retry_ready : boolean; board : 0..BOARD_NONE);
var
  opening : boolean;
  start_merge : boolean;
  merge_grant : boolean;
  swap_now : boolean;
  host : host_t;
  host_issue : boolean;
  entry : particle_t;
begin
  -- decisions on the state at the start of the cycle
  opening := can_open(s, merge_go);
  start_merge := merge_starts(s, merge_go);
  merge_grant := !prefetch_request(s) & merge_read_request(s);
  swap_now := s.swap_pending & block_idle(s);

  -- A host access issues once its bank is free. A write flips the stored word, since a write of
  -- the same value shows nothing.
  if host_waiting(s) then
    host := s.host_wait;
  elsif board < BOARD_SWAP then
    host.pid := board;
    host.bank := s.role;
    host.data := WORD_MAX - s.bank[host.bank][host.pid];
  else
    undefine host;
  end;
  host_issue := !isundefined(host.pid);
  if host_issue then
    host_issue := bank_free_for_host(s, host.bank);
  end;

  -- retry port
  if retry_ready then
    for i : 0..RETRY_DEPTH - 1 do
      if i + 1 < s.retry_count then
        s.retry_post[i] := s.retry_post[i + 1];
      end;
    end;
    undefine s.retry_post[s.retry_count - 1];
    s.retry_count := s.retry_count - 1;
  end;

  -- detector write into the next-step bank
  if root_write_busy(s) then
    assert s.root_write.step = s.core_step "root write reached the bank of another step";
    s.bank[1 - s.role][s.root_write.pid] := s.root_write.word;
    undefine s.root_write;
  end;

  -- merge close: raise or free, detector proposal
  if close_ready(s) then
    release(s, s.merge.pid, s.merge.word, merge_flag);
    s.root_write.pid := s.merge.pid;
    s.root_write.word := s.merge.word;
    s.root_write.step := s.merge.step;
    undefine s.merge;
  end;

  -- merge read and flits
  if merge_busy(s) then
    if s.merge.read = CAPTURED_READ then
      s.merge.read := DONE;
    end;
    if merge_grant then
      assert s.merge.step = s.core_step "merge read from the bank of another step";
      assert s.bank[s.role][s.merge.pid] = s.merge.base "merge read differs from the word the lanes aligned with";
      s.merge.word := s.bank[s.role][s.merge.pid];
      s.merge.read := CAPTURED_READ;
    end;
    if merge_go & s.merge.flits_left > 0 then
      s.merge.flits_left := s.merge.flits_left - 1;
    end;
  end;

  -- merge start, flit 0 with a retry entry reserved
  if start_merge then
    s.merge.pid := s.pid_fifo[0].pid;
    s.merge.base := s.pid_fifo[0].word;
    s.merge.step := s.pid_fifo[0].step;
    s.merge.read := WAITING;
    s.merge.flits_left := MERGE_FLITS - 1;
    for i : 0..PID_DEPTH - 1 do
      if i + 1 < s.pid_count then
        s.pid_fifo[i] := s.pid_fifo[i + 1];
      end;
    end;
    undefine s.pid_fifo[s.pid_count - 1];
    s.pid_count := s.pid_count - 1;
    if FAULT != 2 then
      s.retry_reserved := s.retry_reserved + 1;
    end;
  end;

  -- accumulator closing sum: post or free, partial into the pid FIFO
  if accumulator_busy(s) then
    release(s, s.accumulator.pid, s.accumulator.word, s.accumulator.flag);
    entry := s.accumulator;
    undefine entry.flag;
    assert s.pid_count < PID_DEPTH "pid FIFO overrun";
    s.pid_fifo[s.pid_count] := entry;
    s.pid_count := s.pid_count + 1;
    undefine s.accumulator;
  end;

  -- lanes close
  if lane != LANE_IDLE then
    s.accumulator := s.lanes;
    s.accumulator.flag := lane = LANE_CLOSE_FLAGGED;
    undefine s.lanes;
  end;

  -- lanes open with the head header's word, or with a this-step write issuing now
  if opening then
    s.lanes.pid := s.header[0].pid;
    s.lanes.word := s.header[0].word;
    s.lanes.step := s.header[0].step;
    if host_issue & host.bank = s.role & host.pid = s.lanes.pid then
      s.lanes.word := host.data;
    end;
    for i : 0..HEADER_DEPTH - 1 do
      if i + 1 < s.header_count then
        s.header[i] := s.header[i + 1];
      end;
    end;
    undefine s.header[s.header_count - 1];
    s.header_count := s.header_count - 1;
    if FAULT != 2 then
      s.retry_reserved := s.retry_reserved + 1;
    end;
  end;

  -- A this-step write also goes to every queued header of its pid, the capture register included.
  if host_issue then
    s.bank[host.bank][host.pid] := host.data;
    if host.bank = s.role then
      s.intended[host.pid] := host.data;
      s.rewrite_pending[host.pid] := false;
      for i : 0..HEADER_DEPTH - 1 do
        if i < s.header_count & s.header[i].pid = host.pid then
          if s.header[i].fetch = READY | (s.header[i].fetch = CAPTURED & FAULT != 3) then
            s.header[i].word := host.data;
          end;
        end;
      end;
    end;
    undefine s.host_wait;
  elsif !isundefined(host.pid) then
    s.host_wait := host;
  end;

  -- prefetch read and capture
  for i : 0..HEADER_DEPTH - 1 do
    if i < s.header_count then
      if s.header[i].fetch = CAPTURED then
        s.header[i].fetch := READY;
      elsif s.header[i].fetch = ISSUED then
        s.header[i].word := s.bank[s.role][s.header[i].pid];
        s.header[i].fetch := CAPTURED;
      end;
    end;
  end;

  -- the open is checked against the board's words after this cycle's write
  if opening then
    assert s.lanes.step = s.core_step "particle opened in the wrong step";
    assert s.lanes.word = s.intended[s.lanes.pid] "particle aligned with a stale exponent word";
  end;

  -- new header
  if tgt != PIDS then
    s.header[s.header_count].pid := tgt;
    s.header[s.header_count].fetch := ISSUED;
    s.header[s.header_count].step := s.board_step;
    s.header_count := s.header_count + 1;
  end;

  -- bank swap once the block is idle
  if swap_now then
    s.role := 1 - s.role;
    s.swap_pending := false;
    s.core_step := 1 - s.core_step;
    for p : pid_t do
      s.intended[p] := s.bank[s.role][p];
    end;
  end;
  if board = BOARD_SWAP then
    s.swap_pending := true;
    s.board_step := 1 - s.board_step;
  end;
end;

-- The force unit closes particles as fast as it can, without flags, retry_ready is high and the
-- board is quiet. The block must then reach idle with no swap or host write pending.
function drains(var s : node_t) : boolean;
var
  t : node_t;
  lane : 0..2;
  merge_go : boolean;
begin
  t := s;
  for i : 0..DRAIN_CYCLES do
    if block_idle(t) & t.header_count = 0 & !t.swap_pending & !host_waiting(t) then
      return true;
    end;
    lane := lanes_open(t) ? LANE_CLOSE : LANE_IDLE;
    merge_go := merge_busy(t) ? t.merge.flits_left > 0 : t.pid_count > 0;
    cycle(t, PIDS, lane, merge_go, false, t.retry_count > 0, BOARD_NONE);
  end;
  return false;
end;

-- reset

procedure clear_pipeline(var s : node_t);
begin
  undefine s.header;
  s.header_count := 0;
  undefine s.lanes;
  undefine s.accumulator;
  undefine s.pid_fifo;
  s.pid_count := 0;
  undefine s.merge;
  undefine s.root_write;
  undefine s.host_wait;
  s.retry_reserved := 0;
  undefine s.retry_post;
  s.retry_count := 0;
  s.role := 0;
  s.swap_pending := false;
end;

startstate "power on"
begin
  undefine node;
  for b : bank_t do
    for p : pid_t do
      node.bank[b][p] := 0;
    end;
  end;
  clear_pipeline(node);
  node.board_step := 0;
  node.core_step := 0;
  for p : pid_t do
    node.intended[p] := 0;
    node.rewrite_pending[p] := false;
  end;
  resets_left := HOST_WRITES ? 1 : 0;
end;

-- The SRAM contents survive a core reset while the role bit returns to bank0. The board then
-- rewrites the this-step word of every pid before it sends the first header of the restarted step.
rule "core reset"
  resets_left > 0 & !node.swap_pending
==>
begin
  resets_left := 0;
  clear_pipeline(node);
  if FAULT != 6 then
    for p : pid_t do
      node.rewrite_pending[p] := true;
    end;
  end;
end;

ruleset
  tgt : 0..PIDS;
  lane : 0..2;
  merge_go : boolean;
  merge_flag : boolean;
  retry_ready : boolean;
  board : 0..BOARD_NONE
do
  rule "cycle"
    legal(node, tgt, lane, merge_go, merge_flag, retry_ready, board)
  ==>
  begin
    cycle(node, tgt, lane, merge_go, merge_flag, retry_ready, board);
  end;
end;

invariant "every particle in flight holds one retry entry"
  FAULT = 2
  | node.retry_reserved = (lanes_open(node) ? 1 : 0) + (accumulator_busy(node) ? 1 : 0)
                          + (merge_busy(node) ? 1 : 0);

-- A bounded drain from every reachable state, which also covers retry_ready held low for any time.
invariant "block drains"
  drains(node);
