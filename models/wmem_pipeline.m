-- Working memory arbitration pipeline, one rule per clock cycle

const
  -- switches for the rule variants that were checked
  USE_MARK: true;
  HOST_CREDIT: true;
  DMA_BUFFER: 2;
  STORE_RULE: true;
  REFUSE_MARKED: false;
  MARK_REFUSED: true;
  HOST_MARK: true;
  USE_URGENT: true;
  USE_DMA: true;

  THREADS: 2;
  BANKS: 2;
  REISSUE: 2;
  HOST_DEPTH: 1;
  SEQ_COUNT: 4;
  DMA_WORDS: 2;
  MAX_HOST_WAIT: 3 + 2 * THREADS + (USE_DMA ? DMA_WORDS / BANKS : 0);
  MAX_DMA_CYCLES: 2 * DMA_WORDS + 3;
  MAX_HOST_LOSSES: 2;
  MAX_LOSSES: 4;
  MAX_REFUSALS: 1 + (USE_DMA ? DMA_WORDS / BANKS : 0);
  MARKED_REFUSALS: 1;

type
  thread_t: 0..THREADS-1;
  bank_t: 0..BANKS-1;
  countdown_t: 0..REISSUE-1;
  kind_t: enum { OTHER, LOAD, STORE };
  op_t: enum { READ, WRITE };
  direction_t: enum { TO_MEMORY, FROM_MEMORY };
  winner_t: enum { NOBODY, WRITE_BACK, DMA, MARKED_CORE, HOST, CORE };
  seq_t: 0..SEQ_COUNT-1;
  host_slot_t: 0..HOST_DEPTH-1;
  host_count_t: 0..HOST_DEPTH;
  word_count_t: 0..DMA_WORDS;
  beat_count_t: 0..2*DMA_WORDS;
  fill_t: 0..DMA_BUFFER;
  choice_t: 0..2*BANKS;

  instruction_t: record
    kind: kind_t;
    bank: bank_t;
  end;

  -- registered core request, EX to MA and MA to MD
  core_stage_t: record
    valid: boolean;
    thread: thread_t;
    kind: kind_t;
    bank: bank_t;
  end;

  thread_record_t: record
    running: boolean;
    countdown: countdown_t;
    replay: boolean;
    mark: boolean;
    urgent: boolean;
    instruction: instruction_t;
    host_losses: 0..MAX_HOST_LOSSES+1;
    dma_losses: 0..DMA_WORDS+1;
    write_losses: 0..MAX_LOSSES+DMA_WORDS+1;
    refusals: 0..MAX_REFUSALS+1;
  end;

  host_request_t: record
    op: op_t;
    bank: bank_t;
    seq: seq_t;
  end;

  host_read_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- dispatcher, replay and mark tables
  threads: array[thread_t] of thread_record_t;
  last_picked: thread_t;

  -- pipeline registers
  execute: core_stage_t;
  memory_data: core_stage_t;

  -- a bank that was accessed after a store read it and before its write
  touched: array[bank_t] of boolean;

  -- host interface
  host_queue: array[host_slot_t] of host_request_t;
  host_count: host_count_t;
  host_in_md: host_read_t;
  host_response: host_read_t;
  host_wait: 0..MAX_HOST_WAIT+1;
  host_mark: array[bank_t] of boolean;
  host_next_seq: seq_t;
  host_expect_seq: seq_t;

  -- DMA engine, one descriptor
  dma_active: boolean;
  dma_done: boolean;
  dma_direction: direction_t;
  dma_bank: bank_t;
  dma_to_access: word_count_t;
  dma_beats: beat_count_t;
  dma_fill: fill_t;
  dma_half: boolean;
  dma_in_md: boolean;
  dma_wait: 0..2;
  dma_cycles: 0..MAX_DMA_CYCLES+1;


-- functions

function word_ready(): boolean;
begin
  -- the head word of the write buffer has both of its beats
  return dma_fill >= 2 | (dma_fill = 1 & !dma_half);
end;

function dma_wants(bank: bank_t): boolean;
begin
  if !dma_active | dma_to_access = 0 | dma_bank != bank then
    return false;
  endif;
  if dma_direction = TO_MEMORY then
    return word_ready();
  endif;
  -- a read needs a buffer entry for its data, counting the read in MD
  return dma_fill + (dma_in_md ? 1 : 0) < DMA_BUFFER;
end;

function host_presented(bank: bank_t): boolean;
begin
  if host_count = 0 then
    return false;
  endif;
  if host_queue[0].bank != bank then
    return false;
  endif;
  if host_queue[0].op = WRITE | !HOST_CREDIT then
    return true;
  endif;
  return !host_in_md.valid & !host_response.valid;
end;

function decode(choice: choice_t): instruction_t;
var
  result: instruction_t;
begin
  if choice = 0 then
    result.kind := OTHER;
    undefine result.bank;
  elsif choice <= BANKS then
    result.kind := LOAD;
    result.bank := choice - 1;
  else
    result.kind := STORE;
    result.bank := choice - 1 - BANKS;
  endif;
  return result;
end;

function start_allowed(start: 0..THREADS+1): boolean;
begin
  if start = 1 then
    return USE_DMA & !dma_active & !dma_done;
  elsif start >= 2 then
    return !threads[start - 2].running;
  endif;
  return true;
end;

-- the thread that the round robin picks next, or THREADS if none has waited out its reissue time
function next_pick(): 0..THREADS;
var
  pick: 0..THREADS;
begin
  pick := THREADS;
  for offset: 1..THREADS do
    if pick = THREADS & threads[(last_picked + offset) % THREADS].running
       & threads[(last_picked + offset) % THREADS].countdown = 0 then
      pick := (last_picked + offset) % THREADS;
    endif;
  endfor;
  return pick;
end;

-- inputs that change nothing: a skip with no thread to pick, a choice of instruction for a replay
function skip_used(): boolean;
begin
  return next_pick() != THREADS;
end;

function pick_choice_used(skip: boolean; start: 0..THREADS+1): boolean;
var
  pick: 0..THREADS;
begin
  pick := next_pick();
  if start = 1 then
    return true;
  elsif skip | pick = THREADS then
    return false;
  endif;
  return !threads[pick].replay;
end;

procedure clear_losses(thread: thread_t);
begin
  threads[thread].host_losses := 0;
  threads[thread].dma_losses := 0;
  threads[thread].write_losses := 0;
  threads[thread].refusals := 0;
end;


-- one clock cycle; the ruleset gives every combination of inputs

ruleset
  pick_choice: choice_t;
  host_choice: choice_t;
  host_take: boolean;
  start: 0..THREADS+1;
  skip: boolean
do
  rule "clock"
    -- inputs that would change nothing are not enumerated
    (host_choice = 0 | host_count < HOST_DEPTH)
    & (!host_take | host_response.valid)
    & start_allowed(start)
    & (!skip | skip_used())
    & (pick_choice = 0 | pick_choice_used(skip, start))
  ==>
  var
    winner: array[bank_t] of winner_t;
    thread: thread_t;
    picked: boolean;
    pick: thread_t;
    new_instruction: instruction_t;
    incoming: core_stage_t;
    refused: boolean;
    held_response: boolean;
    host_marked: array[bank_t] of boolean;
  begin
    held_response := host_response.valid;

    -- PK to EX: one thread that has waited out its reissue time, unless a thread that the model
    -- leaves out, and that never accesses the memory, takes the slot
    picked := !skip & next_pick() != THREADS;
    if picked then
      pick := next_pick();
    endif;
    undefine incoming;
    incoming.valid := false;
    if picked then
      assert !execute.valid | execute.thread != pick "thread picked while its access is at MA";
      if threads[pick].replay then
        new_instruction := threads[pick].instruction;
      else
        new_instruction := decode(pick_choice);
      endif;
      if new_instruction.kind != OTHER then
        incoming.valid := true;
        incoming.thread := pick;
        incoming.kind := new_instruction.kind;
        incoming.bank := new_instruction.bank;
      endif;
    endif;

    -- store refusal: a store at MA does not request the bank of a marked access in EX
    refused := STORE_RULE & execute.valid & execute.kind = STORE
               & (REFUSE_MARKED | !threads[execute.thread].mark)
               & incoming.valid & threads[incoming.thread].mark & incoming.bank = execute.bank;

    -- MA arbitration per bank, from the registers at the start of the cycle
    for bank: bank_t do
      if memory_data.valid & memory_data.kind = STORE & memory_data.bank = bank then
        winner[bank] := WRITE_BACK;
      elsif dma_wants(bank) then
        winner[bank] := DMA;
      elsif execute.valid & !refused & execute.bank = bank & threads[execute.thread].urgent then
        winner[bank] := MARKED_CORE;
      elsif host_presented(bank) & host_mark[bank] then
        winner[bank] := HOST;
      elsif execute.valid & !refused & execute.bank = bank & threads[execute.thread].mark then
        winner[bank] := MARKED_CORE;
      elsif host_presented(bank) then
        winner[bank] := HOST;
      elsif execute.valid & !refused & execute.bank = bank then
        winner[bank] := CORE;
      else
        winner[bank] := NOBODY;
      endif;
    endfor;

    -- host and DMA requests that lost; a loss to a marked core access marks the host's bank
    host_marked := host_mark;
    for bank: bank_t do
      if host_presented(bank) & winner[bank] != HOST then
        if host_wait <= MAX_HOST_WAIT then
          host_wait := host_wait + 1;
        endif;
        if winner[bank] = MARKED_CORE & HOST_MARK then
          host_mark[bank] := true;
        endif;
      endif;
      if dma_wants(bank) & winner[bank] != DMA then
        assert winner[bank] = WRITE_BACK "DMA lost to a requester below it";
        assert dma_wait = 0 "DMA word lost two cycles in a row";
        dma_wait := 1;
      endif;
    endfor;

    -- MD: store write-back, load return, read data into their buffers
    if memory_data.valid & memory_data.kind = STORE then
      assert !touched[memory_data.bank] "bank accessed between a store's read and its write";
    endif;
    undefine memory_data;
    memory_data.valid := false;
    if host_in_md.valid then
      assert !host_response.valid "host read data with the response register full";
      host_response := host_in_md;
      undefine host_in_md;
      host_in_md.valid := false;
    endif;
    if dma_in_md then
      assert dma_fill < DMA_BUFFER "DMA read data with the buffer full";
      dma_fill := dma_fill + 1;
      dma_in_md := false;
    endif;

    -- MA: accesses of the winners
    for bank: bank_t do
      switch winner[bank]
      case WRITE_BACK:
        touched[bank] := false;

      case DMA:
        touched[bank] := true;
        dma_to_access := dma_to_access - 1;
        dma_bank := (dma_bank + 1) % BANKS;
        dma_wait := 0;
        if dma_direction = TO_MEMORY then
          dma_fill := dma_fill - 1;
          if dma_to_access = 0 then
            dma_active := false;
            dma_done := true;
          endif;
        else
          dma_in_md := true;
        endif;

      case MARKED_CORE, CORE:
        thread := execute.thread;
        memory_data := execute;
        threads[thread].replay := false;
        threads[thread].mark := false;
        threads[thread].urgent := false;
        undefine threads[thread].instruction;
        clear_losses(thread);
        if execute.kind = STORE then
          touched[bank] := false;
        endif;

      case HOST:
        touched[bank] := true;
        host_wait := 0;
        host_mark[bank] := false;
        if host_queue[0].op = READ then
          assert !host_in_md.valid "second host read in MD";
          host_in_md.valid := true;
          host_in_md.seq := host_queue[0].seq;
        endif;
        for slot: host_slot_t do
          if slot < HOST_DEPTH - 1 then
            host_queue[slot] := host_queue[slot + 1];
          endif;
        endfor;
        host_count := host_count - 1;
        undefine host_queue[host_count];

      case NOBODY:
      endswitch;
    endfor;

    -- replay of a losing core access, with its mark
    if execute.valid then
      thread := execute.thread;
      if refused then
        threads[thread].replay := true;
        if MARK_REFUSED then
          threads[thread].mark := true;
        endif;
        if threads[thread].refusals <= MAX_REFUSALS then
          threads[thread].refusals := threads[thread].refusals + 1;
        endif;
      else
        switch winner[execute.bank]
        case MARKED_CORE, CORE:
        case HOST:
          threads[thread].replay := true;
          threads[thread].mark := USE_MARK;
          if host_marked[execute.bank] & USE_URGENT then
            threads[thread].urgent := true;
          endif;
          if threads[thread].host_losses <= MAX_HOST_LOSSES then
            threads[thread].host_losses := threads[thread].host_losses + 1;
          endif;
        case DMA:
          threads[thread].replay := true;
          if threads[thread].dma_losses <= DMA_WORDS then
            threads[thread].dma_losses := threads[thread].dma_losses + 1;
          endif;
        case WRITE_BACK:
          threads[thread].replay := true;
          if STORE_RULE then
            threads[thread].mark := true;
          endif;
          if threads[thread].write_losses <= MAX_LOSSES + DMA_WORDS then
            threads[thread].write_losses := threads[thread].write_losses + 1;
          endif;
        endswitch;
      endif;
    endif;
    undefine execute;
    execute.valid := false;

    -- host side
    if host_take then
      assert held_response "host took a response that was not there";
      assert host_response.seq = host_expect_seq "host response out of order";
      host_expect_seq := (host_expect_seq + 1) % SEQ_COUNT;
      undefine host_response;
      host_response.valid := false;
    endif;
    if host_choice != 0 then
      host_queue[host_count].op := (host_choice <= BANKS) ? READ : WRITE;
      host_queue[host_count].bank := (host_choice - 1) % BANKS;
      if host_choice <= BANKS then
        host_queue[host_count].seq := host_next_seq;
        host_next_seq := (host_next_seq + 1) % SEQ_COUNT;
      else
        undefine host_queue[host_count].seq;
      endif;
      host_count := host_count + 1;
    endif;

    -- DRAM side at one beat per cycle
    if dma_active then
      if dma_cycles <= MAX_DMA_CYCLES then
        dma_cycles := dma_cycles + 1;
      endif;
      if dma_direction = TO_MEMORY then
        if dma_beats > 0 then
          -- read data ready is low only while the buffer is full
          assert dma_half | dma_fill < DMA_BUFFER "DRAM read beat refused with the buffer full";
          dma_beats := dma_beats - 1;
          if dma_half then
            dma_half := false;
          else
            dma_fill := dma_fill + 1;
            dma_half := true;
          endif;
        endif;
      else
        if dma_fill > 0 then
          dma_beats := dma_beats - 1;
          if dma_half then
            dma_half := false;
            dma_fill := dma_fill - 1;
          else
            dma_half := true;
          endif;
          if dma_beats = 0 then
            dma_active := false;
            dma_done := true;
          endif;
        endif;
      endif;
    endif;
    if !dma_active then
      undefine dma_direction;
      undefine dma_bank;
      undefine dma_to_access;
      undefine dma_beats;
      undefine dma_fill;
      undefine dma_half;
      undefine dma_wait;
      undefine dma_cycles;
    endif;
    if start = 1 then
      dma_active := true;
      dma_direction := (pick_choice % 2 = 0) ? TO_MEMORY : FROM_MEMORY;
      dma_bank := (pick_choice / 2) % BANKS;
      dma_to_access := DMA_WORDS;
      dma_beats := 2 * DMA_WORDS;
      dma_fill := 0;
      dma_half := false;
      dma_in_md := false;
      dma_wait := 0;
      dma_cycles := 0;
    endif;

    -- dispatcher: reissue countdowns, the picked thread's access into EX to MA
    for t: thread_t do
      if threads[t].running & threads[t].countdown > 0 then
        threads[t].countdown := threads[t].countdown - 1;
      endif;
    endfor;
    if picked then
      last_picked := pick;
      threads[pick].countdown := REISSUE - 1;
      if incoming.valid then
        threads[pick].instruction := new_instruction;
        execute := incoming;
      else
        undefine threads[pick].instruction;
      endif;
    endif;
    if start >= 2 then
      threads[start - 2].running := true;
      threads[start - 2].countdown := 0;
    endif;

    -- Two cuts of the state space. A bank's flag matters only from a store's read to its write, and
    -- read numbers only relative to the next expected one.
    for bank: bank_t do
      if !memory_data.valid | memory_data.kind != STORE | memory_data.bank != bank then
        touched[bank] := false;
      endif;
    endfor;
    for slot: host_slot_t do
      if slot < host_count & host_queue[slot].op = READ then
        host_queue[slot].seq := (host_queue[slot].seq + SEQ_COUNT - host_expect_seq) % SEQ_COUNT;
      endif;
    endfor;
    if host_in_md.valid then
      host_in_md.seq := (host_in_md.seq + SEQ_COUNT - host_expect_seq) % SEQ_COUNT;
    endif;
    if host_response.valid then
      host_response.seq := (host_response.seq + SEQ_COUNT - host_expect_seq) % SEQ_COUNT;
    endif;
    host_next_seq := (host_next_seq + SEQ_COUNT - host_expect_seq) % SEQ_COUNT;
    host_expect_seq := 0;
  end;
end;


startstate
begin
  for t: thread_t do
    threads[t].running := false;
    undefine threads[t].countdown;
    threads[t].replay := false;
    threads[t].mark := false;
    threads[t].urgent := false;
    undefine threads[t].instruction;
    clear_losses(t);
  endfor;
  last_picked := 0;
  undefine execute;
  execute.valid := false;
  undefine memory_data;
  memory_data.valid := false;
  for bank: bank_t do
    touched[bank] := false;
  endfor;
  undefine host_queue;
  host_count := 0;
  undefine host_in_md;
  host_in_md.valid := false;
  undefine host_response;
  host_response.valid := false;
  host_wait := 0;
  for bank: bank_t do
    host_mark[bank] := false;
  endfor;
  host_next_seq := 0;
  host_expect_seq := 0;
  dma_active := false;
  dma_done := false;
  undefine dma_direction;
  undefine dma_bank;
  undefine dma_to_access;
  undefine dma_beats;
  undefine dma_fill;
  undefine dma_half;
  dma_in_md := false;
  undefine dma_wait;
  undefine dma_cycles;
end;


-- progress

invariant "core access loses to the host a bounded number of times"
  forall t: thread_t do threads[t].host_losses <= MAX_HOST_LOSSES endforall;

invariant "core access waits for the DMA at most once per word"
  forall t: thread_t do threads[t].dma_losses <= DMA_WORDS / BANKS endforall;

invariant "core access loses to the host and to store writes a bounded number of times"
  forall t: thread_t do
    threads[t].host_losses + threads[t].write_losses <= MAX_LOSSES + threads[t].dma_losses
  endforall;

invariant "store is refused a bounded number of times"
  forall t: thread_t do threads[t].refusals <= MAX_REFUSALS endforall;

invariant "a refused store, marked, is not refused again"
  MARK_REFUSED -> forall t: thread_t do threads[t].refusals <= MARKED_REFUSALS endforall;

invariant "host waits a bounded time"
  host_wait <= MAX_HOST_WAIT;

invariant "DMA transfer at full DRAM rate finishes in time"
  dma_active -> dma_cycles <= MAX_DMA_CYCLES;
