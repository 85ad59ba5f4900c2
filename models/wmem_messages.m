-- Working memory bank: messages between core threads, DMA and host

const
  -- switches for the rule variants that were checked
  USE_MARK: true;
  MARK_HELD: true;
  HOST_CREDIT: true;
  MARK_ON_WRITE: true;
  HOST_MARK: true;
  USE_URGENT: true;

  HOST_DEPTH: 2;
  SEQ_COUNT: 4;
  DMA_WORDS: 2;
  STORE_WRITES: 1;
  URGENT_LIMIT: 2;
  MAX_HOST_LOSSES: HOST_MARK ? 2 : 1;
  MAX_ATTEMPTS: 1 + MAX_HOST_LOSSES + DMA_WORDS + STORE_WRITES;
  BASE_HOST_WAIT: 3;
  MAX_HOST_WAIT: BASE_HOST_WAIT + 2 * URGENT_LIMIT + DMA_WORDS;

type
  -- the writer of each lane: 0 reset, 1 store, 2 DMA, 3 host
  tag_t: 0..3;

  -- low is the store's own lane, high the bytes that its merge keeps
  word_t: record
    low: tag_t;
    high: tag_t;
  end;

  thread_t: enum { LOADER, STORER };
  thread_state_t: enum { READY, SENT, REPLAYED, MERGING, DONE };
  reply_kind_t: enum { NO_REPLY, REPLAY, GRANT };
  winner_t: enum { NOBODY, WRITE_BACK, DMA, URGENT_CORE, MARKED_HOST, MARKED_CORE, HOST, CORE };
  op_t: enum { READ, WRITE };
  dma_t: enum { DMA_WRITE, DMA_READ };
  dma_state_t: enum { DMA_IDLE, DMA_ASKED, DMA_READING, DMA_DONE };

  seq_t: 0..SEQ_COUNT-1;
  host_slot_t: 0..HOST_DEPTH-1;
  host_count_t: 0..HOST_DEPTH;
  attempt_t: 0..MAX_ATTEMPTS+1;
  host_wait_t: 0..MAX_HOST_WAIT+1;
  urgent_count_t: 0..URGENT_LIMIT;
  dma_wait_t: 0..2;

  core_request_t: record
    valid: boolean;
    thread: thread_t;
  end;

  core_reply_t: record
    kind: reply_kind_t;
    data: word_t;
  end;

  data_message_t: record
    valid: boolean;
    seq: seq_t;
    data: word_t;
  end;

  host_request_t: record
    op: op_t;
    seq: seq_t;
  end;

var
  -- bank
  memory: word_t;
  reserved: boolean;
  mark: array[thread_t] of boolean;
  urgent: array[thread_t] of boolean;
  host_mark: boolean;

  -- core threads
  thread_state: array[thread_t] of thread_state_t;
  attempts: array[thread_t] of attempt_t;
  host_losses: array[thread_t] of 0..MAX_HOST_LOSSES+1;
  lost_to_write: array[thread_t] of boolean;
  host_after_write: array[thread_t] of boolean;

  -- core and store messages
  core_request: core_request_t;
  core_reply: array[thread_t] of core_reply_t;
  write_back: data_message_t;

  -- DMA engine, one word each way
  dma_state: array[dma_t] of dma_state_t;
  dma_wait: array[dma_t] of dma_wait_t;
  dma_reply: data_message_t;

  -- host interface: request queue, read data in flight, response register
  host_queue: array[host_slot_t] of host_request_t;
  host_count: host_count_t;
  host_flight: data_message_t;
  host_response: data_message_t;
  host_wait: host_wait_t;
  host_urgent: urgent_count_t;
  host_dma_words: 0..DMA_WORDS;
  host_next_seq: seq_t;
  host_expect_seq: seq_t;
  host_expect_data: array[seq_t] of word_t;


-- functions

function host_presented(): boolean;
begin
  if host_count = 0 then
    return false;
  endif;
  if host_queue[0].op = WRITE | !HOST_CREDIT then
    return true;
  endif;
  return !host_flight.valid & !host_response.valid;
end;

function dma_asking(): boolean;
begin
  return dma_state[DMA_WRITE] = DMA_ASKED | dma_state[DMA_READ] = DMA_ASKED;
end;

function core_marked(): boolean;
begin
  return core_request.valid & mark[core_request.thread];
end;

function core_urgent(): boolean;
begin
  return core_request.valid & urgent[core_request.thread];
end;

function urgent_count(): urgent_count_t;
var
  count: urgent_count_t;
begin
  count := 0;
  for thread: thread_t do
    if urgent[thread] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure pop_host();
begin
  for i: host_slot_t do
    if i < HOST_DEPTH - 1 then
      host_queue[i] := host_queue[i + 1];
    endif;
  endfor;
  host_count := host_count - 1;
  undefine host_queue[host_count];
end;

-- The counts of an access that won were checked in every state before, and are cleared to keep
-- the state space small.
procedure clear_losses(thread: thread_t);
begin
  attempts[thread] := 0;
  host_losses[thread] := 0;
  lost_to_write[thread] := false;
  host_after_write[thread] := false;
end;

procedure send_core_reply(thread: thread_t; kind: reply_kind_t);
begin
  assert core_reply[thread].kind = NO_REPLY "second reply to one core request";
  core_reply[thread].kind := kind;
  if kind = GRANT then
    core_reply[thread].data := memory;
  endif;
end;


-- core threads: a single access each, replayed until it wins

ruleset thread: thread_t do
  rule "core sends access"
    (thread_state[thread] = READY | thread_state[thread] = REPLAYED)
    & !core_request.valid
  ==>
  begin
    -- one pick per cycle, so one core access reaches MA per cycle
    core_request.valid := true;
    core_request.thread := thread;
    thread_state[thread] := SENT;
    if attempts[thread] <= MAX_ATTEMPTS then
      attempts[thread] := attempts[thread] + 1;
    endif;
  end;

  rule "core takes reply"
    core_reply[thread].kind != NO_REPLY
  ==>
  begin
    assert thread_state[thread] = SENT "core reply in a state that sent nothing";
    if core_reply[thread].kind = REPLAY then
      thread_state[thread] := REPLAYED;
    elsif thread = LOADER then
      thread_state[thread] := DONE;
    else
      -- merge beside the bank: own lane new, the rest from the read
      assert !write_back.valid "second write-back";
      write_back.valid := true;
      write_back.data.low := 1;
      write_back.data.high := core_reply[thread].data.high;
      thread_state[thread] := MERGING;
    endif;
    core_reply[thread].kind := NO_REPLY;
    undefine core_reply[thread].data;
  end;
end;


-- DMA engine

ruleset word: dma_t do
  rule "DMA asks for bank"
    dma_state[word] = DMA_IDLE
  ==>
  begin
    dma_state[word] := DMA_ASKED;
    dma_wait[word] := 0;
  end;
end;

rule "DMA takes read data"
  dma_reply.valid
==>
begin
  assert dma_state[DMA_READ] = DMA_READING "DMA read data not expected";
  dma_state[DMA_READ] := DMA_DONE;
  undefine dma_wait[DMA_READ];
  undefine dma_reply;
  dma_reply.valid := false;
end;


-- host side

rule "host sends read"
  host_count < HOST_DEPTH
==>
begin
  host_queue[host_count].op := READ;
  host_queue[host_count].seq := host_next_seq;
  host_count := host_count + 1;
  host_next_seq := (host_next_seq + 1) % SEQ_COUNT;
end;

rule "host sends write"
  host_count < HOST_DEPTH
==>
begin
  host_queue[host_count].op := WRITE;
  undefine host_queue[host_count].seq;
  host_count := host_count + 1;
end;

rule "read data enters response register"
  host_flight.valid
==>
begin
  assert !host_response.valid "read data while the response register is full";
  host_response := host_flight;
  undefine host_flight;
  host_flight.valid := false;
end;

rule "host takes response"
  host_response.valid
==>
begin
  assert host_response.seq = host_expect_seq "response out of order";
  assert host_response.data = host_expect_data[host_response.seq] "response data";
  undefine host_expect_data[host_response.seq];
  host_expect_seq := (host_expect_seq + 1) % SEQ_COUNT;
  undefine host_response;
  host_response.valid := false;
end;


-- bank: one access per cycle, by priority

rule "bank cycle"
  (core_request.valid | reserved | dma_asking() | host_presented())
  & (!reserved | write_back.valid)
==>
var
  winner: winner_t;
  core_thread: thread_t;
begin
  -- arbitration
  if reserved then
    winner := WRITE_BACK;
  elsif dma_asking() then
    winner := DMA;
  elsif core_urgent() then
    winner := URGENT_CORE;
  elsif host_presented() & host_mark then
    winner := MARKED_HOST;
  elsif core_marked() then
    winner := MARKED_CORE;
  elsif host_presented() then
    winner := HOST;
  elsif core_request.valid then
    winner := CORE;
  else
    winner := NOBODY;
  endif;

  -- waiting requesters
  for word: dma_t do
    if dma_state[word] = DMA_ASKED & winner != DMA then
      assert dma_wait[word] < 1 "DMA word waited more than one cycle";
      dma_wait[word] := dma_wait[word] + 1;
    endif;
  endfor;
  if host_presented() & winner != HOST & winner != MARKED_HOST then
    -- u and d of the wait bound. Urgent bits change only in a bank cycle, so u counted at the
    -- request's first loss is u when it was first presented.
    if host_wait = 0 then
      host_urgent := urgent_count();
      host_dma_words := 0;
    endif;
    if host_wait <= MAX_HOST_WAIT then
      host_wait := host_wait + 1;
    endif;
    if winner = DMA then
      host_dma_words := host_dma_words + 1;
    endif;
    if (winner = URGENT_CORE | winner = MARKED_CORE) & HOST_MARK then
      host_mark := true;
    endif;
  endif;

  -- the access
  switch winner
  case WRITE_BACK:
    assert write_back.data.high = memory.high "merge lost a write to the other bytes";
    memory := write_back.data;
    reserved := false;
    thread_state[STORER] := DONE;
    undefine write_back;
    write_back.valid := false;

  case DMA:
    if dma_state[DMA_WRITE] = DMA_ASKED then
      memory.low := 2;
      memory.high := 2;
      dma_state[DMA_WRITE] := DMA_DONE;
      undefine dma_wait[DMA_WRITE];
    else
      assert !dma_reply.valid "second DMA read data";
      dma_reply.valid := true;
      dma_reply.data := memory;
      dma_state[DMA_READ] := DMA_READING;
    endif;

  case URGENT_CORE, MARKED_CORE, CORE:
    core_thread := core_request.thread;
    send_core_reply(core_thread, GRANT);
    mark[core_thread] := false;
    urgent[core_thread] := false;
    clear_losses(core_thread);
    if core_thread = STORER then
      reserved := true;
    endif;

  case MARKED_HOST, HOST:
    host_wait := 0;
    undefine host_urgent;
    undefine host_dma_words;
    host_mark := false;
    if host_queue[0].op = WRITE then
      memory.low := 3;
      memory.high := 3;
    else
      assert !host_flight.valid "second read in flight";
      host_flight.valid := true;
      host_flight.seq := host_queue[0].seq;
      host_flight.data := memory;
      host_expect_data[host_queue[0].seq] := memory;
    endif;
    pop_host();
  endswitch;

  -- losing core access is replayed, marked if the host or a store's write won, and urgent if
  -- a marked host request won
  if core_request.valid & winner != URGENT_CORE & winner != MARKED_CORE & winner != CORE then
    core_thread := core_request.thread;
    send_core_reply(core_thread, REPLAY);
    if winner = HOST | winner = MARKED_HOST then
      if host_losses[core_thread] <= MAX_HOST_LOSSES then
        host_losses[core_thread] := host_losses[core_thread] + 1;
      endif;
      if lost_to_write[core_thread] & winner = HOST then
        host_after_write[core_thread] := true;
      endif;
      mark[core_thread] := USE_MARK;
      if winner = MARKED_HOST & USE_URGENT then
        urgent[core_thread] := true;
      endif;
    elsif winner = WRITE_BACK then
      lost_to_write[core_thread] := true;
      if MARK_ON_WRITE then
        mark[core_thread] := USE_MARK;
      elsif !MARK_HELD then
        mark[core_thread] := false;
        urgent[core_thread] := false;
      endif;
    elsif !MARK_HELD then
      mark[core_thread] := false;
      urgent[core_thread] := false;
    endif;
  endif;
  core_request.valid := false;
  undefine core_request.thread;
end;


startstate
begin
  memory.low := 0;
  memory.high := 0;
  reserved := false;
  host_mark := false;
  for thread: thread_t do
    mark[thread] := false;
    urgent[thread] := false;
    thread_state[thread] := READY;
    clear_losses(thread);
    core_reply[thread].kind := NO_REPLY;
    undefine core_reply[thread].data;
  endfor;
  core_request.valid := false;
  undefine core_request.thread;
  undefine write_back;
  write_back.valid := false;
  for word: dma_t do
    dma_state[word] := DMA_IDLE;
    undefine dma_wait[word];
  endfor;
  undefine dma_reply;
  dma_reply.valid := false;
  undefine host_queue;
  host_count := 0;
  undefine host_flight;
  host_flight.valid := false;
  undefine host_response;
  host_response.valid := false;
  host_wait := 0;
  undefine host_urgent;
  undefine host_dma_words;
  host_next_seq := 0;
  host_expect_seq := 0;
  undefine host_expect_data;
end;


-- ownership and data

invariant "reservation belongs to the store"
  reserved -> (thread_state[STORER] = MERGING
               | (thread_state[STORER] = SENT & core_reply[STORER].kind = GRANT));

-- progress

invariant "core access loses to the host a bounded number of times"
  host_losses[LOADER] <= MAX_HOST_LOSSES & host_losses[STORER] <= MAX_HOST_LOSSES;

invariant "core access does not lose to an unmarked host request after a loss to a store's write"
  !host_after_write[LOADER] & !host_after_write[STORER];

invariant "core access completes within bounded attempts"
  attempts[LOADER] <= MAX_ATTEMPTS & attempts[STORER] <= MAX_ATTEMPTS;

-- 3 + 2u + d of "Working memory"
invariant "host waits a bounded time"
  host_wait > 0 -> host_wait <= BASE_HOST_WAIT + 2 * host_urgent + host_dma_words;

liveness "core and DMA accesses complete"
  thread_state[LOADER] = DONE & thread_state[STORER] = DONE
  & dma_state[DMA_WRITE] = DMA_DONE & dma_state[DMA_READ] = DMA_DONE;
