-- SIZES AND RULE VARIANT

const
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 2;
  WINDOW_DEPTH: 2;
  PORT_DEPTH: 4;       -- mapper register, skid and port register
  IN_FLIGHT: 6;        -- requests held in the block at one time

  -- The drain property takes most of the run time, so model.mk checks it in
  -- a second run with five requests held.
  CHECK_DRAIN: false;

  -- 0 is the rule set of the block. The others each break one rule, and
  -- model.mk expects every one of them to fail.
  VARIANT: 0;
  NO_AGE_ORDER_BETWEEN_PORTS: 1;
  ORDER_FROM_MAPPERS_ONLY: 2;
  BYPASS_IGNORES_READ_ADDRESS: 3;
  WORD_FREED_AT_CLAIM: 4;
  READY_IGNORES_SKID: 5;
  NO_SAME_ADDRESS_BLOCK: 6;

-- TYPES

type
  port_t: 0..1;        -- 0 CPU, 1 GPU
  bank_t: 0..1;
  word_t: 0..QUEUE_DEPTH - 1;
  slot_t: 0..WINDOW_DEPTH - 1;

  -- FIRST and SECOND mark one pair of overlapping requests, FIRST accepted
  -- earlier. All other requests have addresses of their own.
  tag_t: enum { PLAIN, FIRST, SECOND };

  entry_t: record
    bank: bank_t;
    tag: tag_t;
    older_other: 0..PORT_DEPTH;    -- older entries still in the other port
  end;

  port_state_t: record
    ready: boolean;
    port_valid: boolean;
    port_register: entry_t;
    skid_count: 0..SKID_DEPTH;
    skid: array [0..SKID_DEPTH - 1] of entry_t;
    mapper_valid: boolean;
    mapper: entry_t;
  end;

  queue_t: record
    word: array [word_t] of entry_t;
    write_pointer: word_t;
    occupied: 0..QUEUE_DEPTH;      -- words not yet read out
    pending: 0..QUEUE_DEPTH;       -- words not yet claimed by a refill
  end;

  refill_t: record
    address_valid: boolean;        -- read address registered beside the memory
    address: word_t;
    data_valid: boolean;           -- word read out, written to the window next
    data: entry_t;
    waiting: boolean;              -- lost the read port in the last cycle
  end;

  window_t: record
    count: 0..WINDOW_DEPTH;
    entry: array [slot_t] of entry_t;    -- in age order, 0 the oldest
  end;

  action_t: enum { HOLD, BYPASS, WRITE };

-- STATE

var
  port: array [port_t] of port_state_t;
  queue: array [bank_t] of queue_t;
  refill: array [bank_t] of refill_t;
  window: array [bank_t] of window_t;
  write_turn: bank_t;
  read_tie: bank_t;
  tag_phase: 0..2;                 -- 0 free, 1 FIRST held, 2 both held
  tag_bank: bank_t;
  held_count: 0..2 * PORT_DEPTH + 10;

-- HELPERS

function other(p: port_t): port_t;
begin
  return 1 - p;
end;

function port_entries(p: port_t): 0..PORT_DEPTH;
var n: 0..PORT_DEPTH;
begin
  n := port[p].skid_count;
  if port[p].port_valid then n := n + 1; endif;
  if port[p].mapper_valid then n := n + 1; endif;
  return n;
end;

function refill_in_flight(b: bank_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if refill[b].address_valid then n := n + 1; endif;
  if refill[b].data_valid then n := n + 1; endif;
  return n;
end;

function held(): 0..2 * PORT_DEPTH + 10;
var n: 0..2 * PORT_DEPTH + 10;
begin
  n := port_entries(0) + port_entries(1);
  for b: bank_t do
    n := n + queue[b].pending + refill_in_flight(b) + window[b].count;
  end;
  return n;
end;

function eligible(b: bank_t; k: slot_t): boolean;
begin
  if k >= window[b].count then return false; endif;
  if VARIANT = NO_SAME_ADDRESS_BLOCK then return true; endif;
  for j: slot_t do
    if j < k & window[b].entry[j].tag = FIRST & window[b].entry[k].tag = SECOND then
      return false;
    endif;
  end;
  return true;
end;

-- Position of the FIRST request in a port, 0 for the mapper register, or
-- PORT_DEPTH when it is not in that port.
function first_position(p: port_t): 0..PORT_DEPTH;
begin
  if port[p].mapper_valid & port[p].mapper.tag = FIRST then return 0; endif;
  for i: 0..SKID_DEPTH - 1 do
    if i < port[p].skid_count & port[p].skid[i].tag = FIRST then return i + 1; endif;
  end;
  if port[p].port_valid & port[p].port_register.tag = FIRST then
    return port_entries(p) - 1;
  endif;
  return PORT_DEPTH;
end;

function drained(): boolean;
begin
  return tag_phase = 0
       & forall p: port_t do
           !port[p].port_valid & port[p].skid_count = 0 & !port[p].mapper_valid
         end
       & forall b: bank_t do
           queue[b].occupied = 0 & window[b].count = 0
           & !refill[b].address_valid & !refill[b].data_valid
         end;
end;

-- TAGGED PAIR

procedure untag_second();
begin
  for p: port_t do
    if port[p].port_valid & port[p].port_register.tag = SECOND then
      port[p].port_register.tag := PLAIN;
    endif;
    for i: 0..SKID_DEPTH - 1 do
      if i < port[p].skid_count & port[p].skid[i].tag = SECOND then
        port[p].skid[i].tag := PLAIN;
      endif;
    end;
    if port[p].mapper_valid & port[p].mapper.tag = SECOND then
      port[p].mapper.tag := PLAIN;
    endif;
  end;
  for b: bank_t do
    for w: word_t do
      if !isundefined(queue[b].word[w].tag) & queue[b].word[w].tag = SECOND then
        queue[b].word[w].tag := PLAIN;
      endif;
    end;
    if refill[b].data_valid & refill[b].data.tag = SECOND then
      refill[b].data.tag := PLAIN;
    endif;
    for k: slot_t do
      if k < window[b].count & window[b].entry[k].tag = SECOND then
        window[b].entry[k].tag := PLAIN;
      endif;
    end;
  end;
end;

procedure issue(e: entry_t);
begin
  assert e.tag != SECOND "overlapping request issued ahead of an older one";
  if e.tag = FIRST then
    untag_second();
    tag_phase := 0;
    undefine tag_bank;
  endif;
end;

-- WINDOW

procedure window_append(b: bank_t; e: entry_t);
var x: entry_t;
begin
  assert window[b].count < WINDOW_DEPTH "entry written into a full window";
  x := e;
  undefine x.older_other;
  window[b].entry[window[b].count] := x;
  window[b].count := window[b].count + 1;
end;

procedure window_remove(b: bank_t; k: slot_t);
begin
  for j: slot_t do
    if j >= k & j + 1 < window[b].count then
      window[b].entry[j] := window[b].entry[j + 1];
    endif;
  end;
  window[b].count := window[b].count - 1;
  undefine window[b].entry[window[b].count];
end;

-- ONE CLOCK CYCLE

-- TAGGING
-- The pair is marked on requests in the port registers, which are the
-- youngest of their ports.

ruleset p: port_t do
rule "mark FIRST"
  tag_phase = 0 & port[p].port_valid & port[p].port_register.tag = PLAIN
==>
begin
  port[p].port_register.tag := FIRST;
  tag_phase := 1;
  tag_bank := port[p].port_register.bank;
end;

rule "mark SECOND"
  tag_phase = 1 & port[p].port_valid & port[p].port_register.tag = PLAIN
  & port[p].port_register.bank = tag_bank
  & (first_position(other(p)) < port[p].port_register.older_other
     | first_position(other(p)) = PORT_DEPTH)
==>
begin
  port[p].port_register.tag := SECOND;
  tag_phase := 2;
end;
end;

ruleset cpu_input: 0..2; gpu_input: 0..2; grant: 0..4 do
rule "cycle"
  (cpu_input = 0 | port[0].ready & held_count < IN_FLIGHT)
  & (gpu_input = 0 | port[1].ready & held_count + (cpu_input != 0 ? 1 : 0) < IN_FLIGHT)
  & (grant = 0 | eligible((grant - 1) / 2, (grant - 1) % 2))
==>
var
  action: array [port_t] of action_t;
  popped: array [port_t] of boolean;
  write_used: boolean;
  write_bank: bank_t;
  write_word: word_t;
  same_bank: boolean;
  can_bypass: boolean;
  request: array [bank_t] of boolean;
  winner: bank_t;
  has_winner: boolean;
  first: port_t;
  p: port_t;
  o: port_t;
  b: bank_t;
  e: entry_t;
  older_mapper: boolean;
  landed: array [bank_t] of boolean;
  claimed: word_t;
  code: 0..2;
begin
  -- ENQUEUE DECISIONS
  -- The older of the two mapper entries is decided first.
  action[0] := HOLD;
  action[1] := HOLD;
  write_used := false;
  undefine write_bank;
  first := 0;
  if port[0].mapper_valid & port[1].mapper_valid & port[0].mapper.older_other > 0
     | VARIANT = NO_AGE_ORDER_BETWEEN_PORTS then
    first := 1;
  endif;

  for step: 0..1 do
    p := (first + step) % 2;
    o := other(p);
    if port[p].mapper_valid then
      e := port[p].mapper;
      b := e.bank;
      older_mapper := port[o].mapper_valid & e.older_other > 0;

      same_bank := older_mapper & port[o].mapper.bank = b;
      if VARIANT = NO_AGE_ORDER_BETWEEN_PORTS then
        -- The GPU port goes first and only one entry a bank is written.
        same_bank := port[o].mapper_valid & port[o].mapper.bank = b & action[o] != HOLD;
      endif;
      can_bypass := window[b].count < WINDOW_DEPTH
                    & queue[b].pending = 0
                    & !refill[b].data_valid
                    & (!refill[b].address_valid | VARIANT = BYPASS_IGNORES_READ_ADDRESS);
      if same_bank then
        action[p] := HOLD;
      elsif e.older_other >= 2 & VARIANT != ORDER_FROM_MAPPERS_ONLY then
        -- Older entries of the other port sit behind its mapper register,
        -- where their bank is not known yet.
        action[p] := HOLD;
      elsif can_bypass then
        action[p] := BYPASS;
      elsif queue[b].occupied < QUEUE_DEPTH then
        if !write_used then
          action[p] := WRITE;
          write_used := true;
          write_bank := b;
        elsif write_bank != b & write_turn = b then
          -- Round-robin between the two banks of the memory.
          action[o] := HOLD;
          action[p] := WRITE;
          write_bank := b;
        endif;
      endif;
    endif;
  end;

  for x: port_t do
    popped[x] := action[x] != HOLD;
  end;

  if write_used then
    write_word := queue[write_bank].write_pointer;
    write_turn := 1 - write_bank;
  endif;

  -- REFILL REQUESTS
  for x: bank_t do
    request[x] := queue[x].pending > 0
                  & window[x].count + refill_in_flight(x) < WINDOW_DEPTH;
  end;
  has_winner := request[0] | request[1];
  if request[0] & request[1] then
    if refill[0].waiting != refill[1].waiting then
      if refill[0].waiting then winner := 0; else winner := 1; endif;
    else
      winner := read_tie;
      read_tie := 1 - read_tie;
    endif;
  elsif request[0] then
    winner := 0;
  elsif request[1] then
    winner := 1;
  endif;

  -- GRANT
  if grant != 0 then
    b := (grant - 1) / 2;
    e := window[b].entry[(grant - 1) % 2];
    window_remove(b, (grant - 1) % 2);
    issue(e);
  endif;

  -- REFILL PIPELINE
  for x: bank_t do
    landed[x] := refill[x].data_valid;
    if refill[x].data_valid then
      window_append(x, refill[x].data);
      refill[x].data_valid := false;
      undefine refill[x].data;
    endif;

    if refill[x].address_valid then
      assert !(write_used & write_bank = x & write_word = refill[x].address)
        "queue word read and written at one edge";
      assert !isundefined(queue[x].word[refill[x].address].tag)
        "refill read an empty queue word";
      refill[x].data := queue[x].word[refill[x].address];
      refill[x].data_valid := true;
      undefine queue[x].word[refill[x].address];
      if VARIANT != WORD_FREED_AT_CLAIM then
        queue[x].occupied := queue[x].occupied - 1;
      endif;
      refill[x].address_valid := false;
      undefine refill[x].address;
    endif;
  end;

  if has_winner then
    claimed := (queue[winner].write_pointer + QUEUE_DEPTH - queue[winner].pending) % QUEUE_DEPTH;
    refill[winner].address_valid := true;
    refill[winner].address := claimed;
    queue[winner].pending := queue[winner].pending - 1;
    if VARIANT = WORD_FREED_AT_CLAIM then
      queue[winner].occupied := queue[winner].occupied - 1;
    endif;
  endif;
  for x: bank_t do
    refill[x].waiting := request[x] & !(has_winner & winner = x);
  end;

  -- ENQUEUE
  for x: port_t do
    if action[x] = BYPASS then
      b := port[x].mapper.bank;
      assert !landed[b] "bypass and refill written into one window at one edge";
      window_append(b, port[x].mapper);
    elsif action[x] = WRITE then
      b := port[x].mapper.bank;
      assert queue[b].occupied < QUEUE_DEPTH "entry written into a full queue";
      assert isundefined(queue[b].word[write_word].tag) "queue word overwritten";
      e := port[x].mapper;
      undefine e.older_other;
      queue[b].word[write_word] := e;
      queue[b].write_pointer := (write_word + 1) % QUEUE_DEPTH;
      queue[b].occupied := queue[b].occupied + 1;
      queue[b].pending := queue[b].pending + 1;
    endif;
  end;

  -- AGE AGAINST THE OTHER PORT
  for x: port_t do
    if popped[other(x)] then
      if !popped[x] & port[x].mapper_valid & port[x].mapper.older_other > 0 then
        port[x].mapper.older_other := port[x].mapper.older_other - 1;
      endif;
      for i: 0..SKID_DEPTH - 1 do
        if i < port[x].skid_count & port[x].skid[i].older_other > 0 then
          port[x].skid[i].older_other := port[x].skid[i].older_other - 1;
        endif;
      end;
      if port[x].port_valid & port[x].port_register.older_other > 0 then
        port[x].port_register.older_other := port[x].port_register.older_other - 1;
      endif;
    endif;
  end;

  -- PORT PIPELINES
  for x: port_t do
    if popped[x] then
      port[x].mapper_valid := false;
      undefine port[x].mapper;
    endif;
    if !port[x].mapper_valid then
      if port[x].skid_count > 0 then
        port[x].mapper := port[x].skid[0];
        port[x].mapper_valid := true;
        for i: 0..SKID_DEPTH - 2 do
          port[x].skid[i] := port[x].skid[i + 1];
        end;
        port[x].skid_count := port[x].skid_count - 1;
        undefine port[x].skid[port[x].skid_count];
      elsif port[x].port_valid then
        port[x].mapper := port[x].port_register;
        port[x].mapper_valid := true;
        port[x].port_valid := false;
        undefine port[x].port_register;
      endif;
    endif;
    if port[x].port_valid & port[x].skid_count < SKID_DEPTH then
      port[x].skid[port[x].skid_count] := port[x].port_register;
      port[x].skid_count := port[x].skid_count + 1;
      port[x].port_valid := false;
      undefine port[x].port_register;
    endif;
  end;

  -- TRANSFERS, CPU FIRST
  for x: port_t do
    if x = 0 then code := cpu_input; else code := gpu_input; endif;
    if code != 0 then
      undefine e;
      e.bank := code - 1;
      e.tag := PLAIN;
      e.older_other := port_entries(other(x));
      assert !port[x].port_valid "transfer into a full port register";
      port[x].port_register := e;
      port[x].port_valid := true;
    endif;
  end;
  held_count := held();

  for x: port_t do
    port[x].ready := port[x].skid_count + (port[x].port_valid ? 1 : 0) < SKID_DEPTH + 1
                     | VARIANT = READY_IGNORES_SKID;
  end;
end;
end;

-- START

startstate "reset"
begin
  undefine port;
  undefine queue;
  undefine refill;
  undefine window;
  for p: port_t do
    port[p].ready := true;
    port[p].port_valid := false;
    port[p].skid_count := 0;
    port[p].mapper_valid := false;
  end;
  for b: bank_t do
    queue[b].write_pointer := 0;
    queue[b].occupied := 0;
    queue[b].pending := 0;
    refill[b].address_valid := false;
    refill[b].data_valid := false;
    refill[b].waiting := false;
    window[b].count := 0;
  end;
  write_turn := 0;
  read_tie := 0;
  tag_phase := 0;
  undefine tag_bank;
  held_count := 0;
end;

-- PROPERTIES

invariant "one FIRST request while the pair is open"
  (tag_phase = 0) = (forall b: bank_t do forall k: slot_t do
     k >= window[b].count | window[b].entry[k].tag != FIRST end end
   & forall b: bank_t do forall w: word_t do
     isundefined(queue[b].word[w].tag) | queue[b].word[w].tag != FIRST end end
   & forall b: bank_t do !refill[b].data_valid | refill[b].data.tag != FIRST end
   & forall p: port_t do
       (!port[p].port_valid | port[p].port_register.tag != FIRST)
       & (!port[p].mapper_valid | port[p].mapper.tag != FIRST)
       & forall i: 0..SKID_DEPTH - 1 do
           i >= port[p].skid_count | port[p].skid[i].tag != FIRST end
     end);

invariant "older count matches the other port"
  forall p: port_t do
    !port[p].mapper_valid | port[p].mapper.older_other <= port_entries(other(p))
  end;

liveness "every accepted request can be issued" !CHECK_DRAIN | drained();
