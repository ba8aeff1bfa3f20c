-- TIMING AT THE MODEL'S VALUES
-- Counters hold the cycles still to wait after the next edge, so a command
-- loaded with T at edge e is allowed again from edge e + T.

const
  T_RCD: 2;
  T_RAS: 3;
  T_RC: 4;
  T_RP: 2;
  T_RPAB: 3;
  T_RFCAB: 3;
  T_WR: 3;
  T_RTP: 2;
  T_RRD: 2;
  T_FAW: 9;
  T_PPD: 2;
  T_CCD_S: 1;
  T_CCD_L: 2;
  T_WTR_S: 2;
  T_WTR_L: 3;
  T_RTW: 2;
  T_REFI: 12;
  T_AAD: 8;
  AGE_CAP: 3;
  AGED_BATCH: 2;       -- columns an aged batch counts after its first

  WINDOW_DEPTH: 2;
  REQUESTS: 2;         -- requests offered over one run
  AGED_BOUND: 40;      -- cycles an aged request may wait
  REFRESH_BOUND: 26;   -- tREFI + max(tRAS, tWR, tRTP) + tRPab + 8

  -- 0 is the rule set of the block. The others each break one rule, and
  -- model.mk expects every one of them to fail.
  VARIANT: 0;
  NO_GRANT_MASK: 1;
  ACT2_AS_CANDIDATE: 2;
  NO_AGED_PRE_RULE: 3;
  REFRESH_IGNORES_TWR: 4;
  COLUMN_IGNORES_TWTR: 5;
  REFRESH_BEFORE_ACT2: 6;
  AGED_RANKED_BY_PHASE: 7;
  BATCH_HOLDS_TO_CAP: 8;

  MAX_COUNT: 15;
  SEEN_CAP: 9;         -- largest distance that a timing check compares

-- TYPES

type
  bank_t: 0..1;        -- bank b sits in bank group b
  row_t: 0..1;
  slot_t: 0..WINDOW_DEPTH - 1;
  count_t: 0..MAX_COUNT;
  source_t: 0..1;      -- 0 CPU, 1 GPU

  command_t: enum { NONE, ACT, PRE, READ, WRITE, REFAB };
  bank_state_t: enum { IDLE, ACTIVATING, ACTIVE };

  entry_t: record
    row: row_t;
    write: boolean;
    source: source_t;
    wait: 0..AGE_CAP;
    aged_for: 0..AGED_BOUND;
  end;

  window_t: record
    count: 0..WINDOW_DEPTH;
    entry: array [slot_t] of entry_t;    -- in age order, 0 the oldest
  end;

  candidate_t: record
    valid: boolean;
    command: command_t;
    slot: slot_t;
    aged: boolean;
    phase: boolean;
    row: row_t;
  end;

  bank_machine_t: record
    state: bank_state_t;
    row: row_t;
    rcd: count_t;
    ras: count_t;
    rc: count_t;
    rp: count_t;
    wr: count_t;
    rtp: count_t;
  end;

  -- Independent record of the commands sent, for the timing checks.
  history_t: record
    open: boolean;
    row: row_t;
    since_act2: count_t;
    since_pre: count_t;
    since_read: count_t;
    since_write: count_t;
  end;

-- STATE

var
  window: array [bank_t] of window_t;
  candidate: array [bank_t] of candidate_t;
  bank: array [bank_t] of bank_machine_t;

  -- rank counters
  rrd: count_t;
  faw: array [0..3] of count_t;        -- one for each of the last four ACT-2
  ppd: count_t;
  ccd: array [bank_t] of count_t;      -- next column to this group
  wtr: array [bank_t] of count_t;      -- next read to this group
  rtw: count_t;
  rpab: count_t;
  rfc: count_t;
  last_write: boolean;                 -- direction of the last column command
  batch_open: boolean;
  batch_write: boolean;                -- direction of the open batch
  batch_count: 0..AGED_BATCH - 1;      -- columns in the batch, less one
  batch_recent: 0..2;                  -- cycles since a batch column, 0 for none
  last_bank: bank_t;                   -- round-robin pointer

  act2_waiting: boolean;
  act2_bank: bank_t;
  act2_row: row_t;
  act2_left_out: 0..2;

  refi: count_t;
  refresh_due: boolean;
  refresh_step: 0..1;                  -- 0 PREab next, 1 REFab next
  phase: source_t;
  offered: 0..REQUESTS;

  -- checker
  seen: array [bank_t] of history_t;
  since_any_act2: count_t;
  act2_ages: array [0..3] of count_t;
  since_any_pre: count_t;
  since_preab: count_t;
  since_refab: 0..REFRESH_BOUND;
  since_column: array [bank_t] of count_t;
  since_group_write: array [bank_t] of count_t;
  since_any_read: count_t;
  act1_open: boolean;
  since_act1: count_t;
  act1_bank: bank_t;

-- HELPERS

function down(c: count_t): count_t;
begin
  if c = 0 then return 0; else return c - 1; endif;
end;

-- The checker stops counting at SEEN_CAP, so that older history does not
-- multiply the states.
function up(c: count_t): count_t;
begin
  if c >= SEEN_CAP then return SEEN_CAP; else return c + 1; endif;
end;

function later(c: count_t; t: count_t): count_t;
begin
  if c > t then return c; else return t; endif;
end;

-- A counter of 0 allows the command at the next edge. The window looks one
-- cycle further ahead, to the edge where its candidate can be granted.
function allows(c: count_t): boolean;
begin
  return c <= 1;
end;

function faw_free(): boolean;
begin
  return exists i: 0..3 do faw[i] = 0 end;
end;

function next_command(b: bank_t; k: slot_t): command_t;
begin
  switch bank[b].state
  case IDLE: return ACT;
  case ACTIVATING: return NONE;
  case ACTIVE:
    if bank[b].row != window[b].entry[k].row then return PRE; endif;
    if window[b].entry[k].write then return WRITE; else return READ; endif;
  endswitch;
  return NONE;
end;

function ready(b: bank_t; c: command_t): boolean;
begin
  switch c
  case ACT: return allows(bank[b].rp) & allows(bank[b].rc);
  case PRE: return allows(bank[b].ras) & allows(bank[b].wr) & allows(bank[b].rtp);
  case READ: return allows(bank[b].rcd);
  case WRITE: return allows(bank[b].rcd);
  endswitch;
  return false;
end;

function is_column(c: command_t): boolean;
begin
  return c = READ | c = WRITE;
end;

-- WINDOW AND PICKER

function pick(b: bank_t): candidate_t;
var
  best: candidate_t;
  c: command_t;
  aged: boolean;
  phase_hit: boolean;
  better: boolean;
  oldest_aged: 0..WINDOW_DEPTH;
  block_column: boolean;
begin
  undefine best;
  best.valid := false;

  -- Oldest aged entry waiting for a PRE that its bank does not allow yet.
  oldest_aged := WINDOW_DEPTH;
  for k: slot_t do
    if k < window[b].count & oldest_aged = WINDOW_DEPTH
       & window[b].entry[k].wait = AGE_CAP then
      oldest_aged := k;
    endif;
  end;
  block_column := false;
  if oldest_aged < WINDOW_DEPTH & VARIANT != NO_AGED_PRE_RULE then
    c := next_command(b, oldest_aged);
    block_column := c = PRE & !ready(b, PRE);
  endif;

  for k: slot_t do
    if k < window[b].count then
      c := next_command(b, k);
      if c != NONE & ready(b, c) & !(block_column & is_column(c)) then
        aged := window[b].entry[k].wait = AGE_CAP;
        phase_hit := window[b].entry[k].source = phase;
        if !best.valid then
          better := true;
        elsif aged != best.aged then
          better := aged;
        elsif aged & VARIANT != AGED_RANKED_BY_PHASE then
          -- Aged entries go oldest first, whatever their source.
          better := false;
        elsif phase_hit != best.phase then
          better := phase_hit;
        elsif is_column(c) != is_column(best.command) then
          better := is_column(c);
        else
          better := false;
        endif;
        if better then
          best.valid := true;
          best.command := c;
          best.slot := k;
          best.aged := aged;
          best.phase := phase_hit;
          best.row := window[b].entry[k].row;
        endif;
      endif;
    endif;
  end;

  if !best.valid then
    undefine best;
    best.valid := false;
  endif;
  return best;
end;

-- CHECKER

procedure check(c: command_t; b: bank_t; all: boolean; row: row_t);
begin
  if act1_open & c != NONE then
    assert is_column(c) | (c = ACT & b = act1_bank)
      "only column commands may stand between ACT-1 and ACT-2";
  endif;
  if c != NONE then
    assert since_refab >= T_RFCAB "command inside tRFCab";
  endif;

  switch c
  case ACT:
    if !all & !act1_open then
      -- ACT-1
      assert !seen[b].open "ACT-1 to an open bank";
      assert seen[b].since_pre >= T_RP "tRP";
      assert since_preab >= T_RPAB "tRPab";
      assert seen[b].since_act2 >= T_RC "tRC";
      assert since_any_act2 >= T_RRD "tRRD";
      assert act2_ages[3] >= T_FAW "tFAW";
    endif;
  case REFAB:
    assert since_preab >= T_RPAB "tRPab before REFab";
    for x: bank_t do
      assert !seen[x].open "REFab with a bank open";
    end;
  case PRE:
    if all then
      for x: bank_t do
        assert seen[x].since_act2 >= T_RAS "tRAS before PREab";
        assert seen[x].since_write >= T_WR "tWR before PREab";
        assert seen[x].since_read >= T_RTP "tRTP before PREab";
      end;
    else
      assert seen[b].since_act2 >= T_RAS "tRAS";
      assert seen[b].since_write >= T_WR "tWR";
      assert seen[b].since_read >= T_RTP "tRTP";
    endif;
    assert since_any_pre >= T_PPD "tPPD";
  case READ, WRITE:
    assert seen[b].open "column command to a closed bank";
    assert seen[b].row = row "column command to the wrong row";
    assert seen[b].since_act2 >= T_RCD "tRCD";
    assert since_column[b] >= T_CCD_L "tCCD_L";
    assert since_column[1 - b] >= T_CCD_S "tCCD_S";
    if c = READ then
      assert since_group_write[b] >= T_WTR_L "tWTR_L";
      assert since_group_write[1 - b] >= T_WTR_S "tWTR_S";
    else
      assert since_any_read >= T_RTW "tRTW";
    endif;
  endswitch;
end;

procedure advance_history();
begin
  for x: bank_t do
    seen[x].since_act2 := up(seen[x].since_act2);
    seen[x].since_pre := up(seen[x].since_pre);
    seen[x].since_read := up(seen[x].since_read);
    seen[x].since_write := up(seen[x].since_write);
    since_column[x] := up(since_column[x]);
    since_group_write[x] := up(since_group_write[x]);
  end;
  since_any_act2 := up(since_any_act2);
  for i: 0..3 do act2_ages[i] := up(act2_ages[i]); end;
  since_any_pre := up(since_any_pre);
  since_preab := up(since_preab);
  since_any_read := up(since_any_read);
  if act1_open then since_act1 := up(since_act1); endif;
  if since_refab < REFRESH_BOUND then
    since_refab := since_refab + 1;
  else
    error "REFab interval above its bound";
  endif;
end;

procedure record_history(c: command_t; b: bank_t; all: boolean; row: row_t; act2: boolean);
begin
  switch c
  case ACT:
    if act2 then
      seen[b].open := true;
      seen[b].row := row;
      seen[b].since_act2 := 0;
      since_any_act2 := 0;
      for i: 0..2 do act2_ages[3 - i] := act2_ages[2 - i]; end;
      act2_ages[0] := 0;
      act1_open := false;
      undefine since_act1;
      undefine act1_bank;
    else
      act1_open := true;
      since_act1 := 0;
      act1_bank := b;
    endif;
  case PRE:
    if all then
      for x: bank_t do
        seen[x].open := false;
        undefine seen[x].row;
      end;
      since_preab := 0;
    else
      seen[b].open := false;
      undefine seen[b].row;
      seen[b].since_pre := 0;
    endif;
    since_any_pre := 0;
  case READ:
    seen[b].since_read := 0;
    since_column[b] := 0;
    since_any_read := 0;
  case WRITE:
    seen[b].since_write := 0;
    since_column[b] := 0;
    since_group_write[b] := 0;
  case REFAB:
    since_refab := 0;
  endswitch;
  assert !act1_open | since_act1 < 3 "ACT-2 more than 3 cycles after ACT-1";
end;

-- ONE CLOCK CYCLE

ruleset offer: 0..16; flip: 0..1 do
rule "cycle"
  offer = 0
  | (offered < REQUESTS & window[(offer - 1) / 8].count < WINDOW_DEPTH)
==>
var
  granted: command_t;
  grant_bank: bank_t;
  grant_all: boolean;
  grant_act2: boolean;
  grant_row: row_t;
  column_ok: array [bank_t] of boolean;
  col: 0..2;
  aged_other_direction: boolean;
  batch_offered: boolean;
  batch_holding: boolean;
  ok: boolean;
  next: array [bank_t] of candidate_t;
  x: bank_t;
  e: entry_t;
  new_bank: bank_t;
begin
  -- ARBITER
  granted := NONE;
  grant_all := false;
  grant_act2 := false;
  undefine grant_bank;
  undefine grant_row;

  -- column candidates that pass the rank counters
  aged_other_direction := false;
  for b: bank_t do
    column_ok[b] := candidate[b].valid & is_column(candidate[b].command)
                    & !refresh_due & rfc = 0 & ccd[b] = 0;
    if column_ok[b] then
      if candidate[b].command = READ then
        column_ok[b] := wtr[b] = 0 | VARIANT = COLUMN_IGNORES_TWTR;
      else
        column_ok[b] := rtw = 0;
      endif;
    endif;
    if candidate[b].valid & is_column(candidate[b].command) & candidate[b].aged
       & (candidate[b].command = WRITE) != last_write then
      aged_other_direction := true;
    endif;
  end;
  -- aged batches
  batch_offered := batch_recent != 0;
  for b: bank_t do
    if candidate[b].valid & is_column(candidate[b].command)
       & (candidate[b].command = WRITE) = batch_write then
      batch_offered := true;
    endif;
  end;
  batch_holding := batch_open & (batch_offered | VARIANT = BATCH_HOLDS_TO_CAP);
  if batch_holding then
    aged_other_direction := false;
  endif;
  for b: bank_t do
    if column_ok[b] & (candidate[b].command = WRITE) != batch_write & batch_holding then
      column_ok[b] := false;
    endif;
    if column_ok[b] & (candidate[b].command = WRITE) = last_write & aged_other_direction then
      column_ok[b] := false;
    endif;
  end;
  col := 2;
  for i: 0..1 do
    x := (last_bank + 1 + i) % 2;
    if column_ok[x] then
      if col = 2 then
        col := x;
      elsif (candidate[x].aged & !candidate[col].aged)
            | (candidate[x].aged = candidate[col].aged & candidate[x].phase & !candidate[col].phase
               & (!candidate[x].aged | VARIANT = AGED_RANKED_BY_PHASE)) then
        col := x;
      endif;
    endif;
  end;

  if act2_waiting & act2_left_out = 2 & VARIANT != ACT2_AS_CANDIDATE then
    granted := ACT; grant_act2 := true; grant_bank := act2_bank; grant_row := act2_row;
  elsif refresh_due & refresh_step = 0 & rfc = 0 & ppd = 0
        & (!act2_waiting | VARIANT = REFRESH_BEFORE_ACT2)
        & forall b: bank_t do
            bank[b].ras = 0 & (bank[b].wr = 0 | VARIANT = REFRESH_IGNORES_TWR) & bank[b].rtp = 0
          end then
    granted := PRE; grant_all := true;
  elsif refresh_due & refresh_step = 1 & rpab = 0 & rfc = 0 then
    granted := REFAB; grant_all := true;
  elsif col != 2 then
    granted := candidate[col].command; grant_bank := col; grant_row := candidate[col].row;
  elsif act2_waiting & VARIANT != ACT2_AS_CANDIDATE then
    granted := ACT; grant_act2 := true; grant_bank := act2_bank; grant_row := act2_row;
  else
    col := 2;
    for i: 0..1 do
      x := (last_bank + 1 + i) % 2;
      ok := false;
      if candidate[x].valid & rfc = 0 then
        if candidate[x].command = PRE then
          ok := ppd = 0;
        elsif candidate[x].command = ACT then
          ok := !refresh_due & rrd = 0 & faw_free() & rpab = 0;
        endif;
      endif;
      if ok then
        if col = 2 then
          col := x;
        elsif (candidate[x].aged & !candidate[col].aged)
              | (candidate[x].aged = candidate[col].aged & candidate[x].phase & !candidate[col].phase
                 & (!candidate[x].aged | VARIANT = AGED_RANKED_BY_PHASE)) then
          col := x;
        endif;
      endif;
    end;
    if col != 2 then
      granted := candidate[col].command; grant_bank := col; grant_row := candidate[col].row;
    elsif act2_waiting then
      granted := ACT; grant_act2 := true; grant_bank := act2_bank; grant_row := act2_row;
    endif;
  endif;

  -- BATCH STATE
  if batch_recent = 2 then
    batch_recent := 0;
  elsif batch_recent != 0 then
    batch_recent := batch_recent + 1;
  endif;
  if is_column(granted) & (batch_holding | aged_other_direction) then
    batch_recent := 1;
  endif;
  if is_column(granted) & aged_other_direction then
    batch_open := true;
    batch_write := granted = WRITE;
    batch_count := 0;
  elsif is_column(granted) & batch_holding then
    if batch_count = AGED_BATCH - 1 then
      batch_open := false;
      batch_count := 0;
    else
      batch_count := batch_count + 1;
    endif;
  elsif !batch_offered & VARIANT != BATCH_HOLDS_TO_CAP then
    batch_open := false;
    batch_count := 0;
  endif;
  if !batch_open then
    batch_count := 0;
  endif;

  -- CANDIDATES FOR THE NEXT CYCLE
  for b: bank_t do
    next[b] := pick(b);
  end;

  -- CHECK AND RECORD
  advance_history();
  check(granted, grant_bank, grant_all, grant_row);
  record_history(granted, grant_bank, grant_all, grant_row, grant_act2);

  -- COUNTERS
  for b: bank_t do
    bank[b].rcd := down(bank[b].rcd);
    bank[b].ras := down(bank[b].ras);
    bank[b].rc := down(bank[b].rc);
    bank[b].rp := down(bank[b].rp);
    bank[b].wr := down(bank[b].wr);
    bank[b].rtp := down(bank[b].rtp);
    ccd[b] := down(ccd[b]);
    wtr[b] := down(wtr[b]);
  end;
  rrd := down(rrd);
  for i: 0..3 do faw[i] := down(faw[i]); end;
  ppd := down(ppd);
  rtw := down(rtw);
  rpab := down(rpab);
  rfc := down(rfc);
  if act2_waiting & !grant_act2 & act2_left_out < 2 & (granted != NONE) then
    act2_left_out := act2_left_out + 1;
  endif;

  -- GRANT
  if granted != NONE & !grant_all & !grant_act2 then
    last_bank := grant_bank;
  endif;
  switch granted
  case REFAB:
    rfc := T_RFCAB - 1;
    refresh_due := false;
    refresh_step := 0;
    refi := T_REFI - 1;
  case ACT:
    if grant_act2 then
      bank[grant_bank].state := ACTIVE;
      bank[grant_bank].rcd := T_RCD - 1;
      bank[grant_bank].ras := T_RAS - 1;
      bank[grant_bank].rc := T_RC - 1;
      rrd := T_RRD - 1;
      for i: 0..3 do
        if faw[i] = 0 & act2_waiting then
          faw[i] := T_FAW - 1;
          act2_waiting := false;
        endif;
      end;
      assert !act2_waiting "no tFAW counter free at ACT-2";
      undefine act2_bank;
      undefine act2_row;
      undefine act2_left_out;
    else
      assert bank[grant_bank].state = IDLE "ACT-1 granted to a bank that is not idle";
      bank[grant_bank].state := ACTIVATING;
      bank[grant_bank].row := grant_row;
      act2_waiting := true;
      act2_bank := grant_bank;
      act2_row := grant_row;
      act2_left_out := 0;
    endif;
  case PRE:
    if grant_all then
      for b: bank_t do
        bank[b].state := IDLE;
        undefine bank[b].row;
      end;
      rpab := T_RPAB - 1;
      refresh_step := 1;
    else
      assert bank[grant_bank].state = ACTIVE "PRE granted to a bank that is not active";
      bank[grant_bank].state := IDLE;
      undefine bank[grant_bank].row;
      bank[grant_bank].rp := T_RP - 1;
    endif;
    ppd := T_PPD - 1;
  case READ, WRITE:
    assert candidate[grant_bank].slot < window[grant_bank].count "column grant for an empty slot";
    -- An entry aged for a cycle or more was aged when the candidate formed.
    for k: slot_t do
      if k < window[grant_bank].count & window[grant_bank].entry[k].aged_for >= 1
         & forall j: slot_t do j >= k | window[grant_bank].entry[j].aged_for = 0 end then
        assert window[grant_bank].entry[k].row = bank[grant_bank].row
          "column command while the oldest aged request waits for a PRE";
      endif;
    end;
    assert window[grant_bank].entry[candidate[grant_bank].slot].row = grant_row
           & window[grant_bank].entry[candidate[grant_bank].slot].write = (granted = WRITE)
      "column grant does not match its window entry";
    assert bank[grant_bank].state = ACTIVE "column grant to a bank that is not active";
    for b: bank_t do
      if b = grant_bank then
        ccd[b] := later(ccd[b], T_CCD_L - 1);
      else
        ccd[b] := later(ccd[b], T_CCD_S - 1);
      endif;
    end;
    if granted = READ then
      bank[grant_bank].rtp := T_RTP - 1;
      rtw := T_RTW - 1;
      last_write := false;
    else
      bank[grant_bank].wr := T_WR - 1;
      for b: bank_t do
        if b = grant_bank then
          wtr[b] := later(wtr[b], T_WTR_L - 1);
        else
          wtr[b] := later(wtr[b], T_WTR_S - 1);
        endif;
      end;
      last_write := true;
    endif;
    -- free the slot
    for k: slot_t do
      if k >= candidate[grant_bank].slot & k + 1 < window[grant_bank].count then
        window[grant_bank].entry[k] := window[grant_bank].entry[k + 1];
      endif;
    end;
    window[grant_bank].count := window[grant_bank].count - 1;
    undefine window[grant_bank].entry[window[grant_bank].count];
  endswitch;

  -- REGISTER CANDIDATES
  -- The granted bank's new candidate was formed before the grant.
  for b: bank_t do
    candidate[b] := next[b];
    if granted != NONE & !grant_all & !grant_act2 & b = grant_bank
       & VARIANT != NO_GRANT_MASK then
      undefine candidate[b];
      candidate[b].valid := false;
    endif;
  end;

  -- WAIT COUNTERS
  for b: bank_t do
    for k: slot_t do
      if k < window[b].count then
        if window[b].entry[k].wait < AGE_CAP then
          window[b].entry[k].wait := window[b].entry[k].wait + 1;
        elsif window[b].entry[k].aged_for < AGED_BOUND then
          window[b].entry[k].aged_for := window[b].entry[k].aged_for + 1;
        else
          error "aged request not issued within its bound";
        endif;
      endif;
    end;
  end;

  -- REFRESH TIMER
  if refi = 0 then
    refresh_due := true;
  else
    refi := refi - 1;
  endif;

  -- NEW REQUEST AND PHASE
  if offer != 0 then
    new_bank := (offer - 1) / 8;
    undefine e;
    e.row := ((offer - 1) / 4) % 2;
    e.write := ((offer - 1) / 2) % 2 = 1;
    e.source := (offer - 1) % 2;
    e.wait := 0;
    e.aged_for := 0;
    window[new_bank].entry[window[new_bank].count] := e;
    window[new_bank].count := window[new_bank].count + 1;
    offered := offered + 1;
  endif;
  if flip = 1 then phase := 1 - phase; endif;
end;
end;

-- START

startstate "idle"
begin
  undefine window;
  undefine candidate;
  undefine bank;
  undefine seen;
  for b: bank_t do
    window[b].count := 0;
    candidate[b].valid := false;
    bank[b].state := IDLE;
    bank[b].rcd := 0;
    bank[b].ras := 0;
    bank[b].rc := 0;
    bank[b].rp := 0;
    bank[b].wr := 0;
    bank[b].rtp := 0;
    ccd[b] := 0;
    wtr[b] := 0;
    seen[b].open := false;
    seen[b].since_act2 := SEEN_CAP;
    seen[b].since_pre := SEEN_CAP;
    seen[b].since_read := SEEN_CAP;
    seen[b].since_write := SEEN_CAP;
    since_column[b] := SEEN_CAP;
    since_group_write[b] := SEEN_CAP;
  end;
  rrd := 0;
  for i: 0..3 do faw[i] := 0; act2_ages[i] := SEEN_CAP; end;
  ppd := 0;
  rtw := 0;
  rpab := 0;
  rfc := 0;
  last_write := false;
  batch_open := false;
  batch_write := false;
  batch_count := 0;
  batch_recent := 0;
  last_bank := 0;
  act2_waiting := false;
  undefine act2_bank;
  undefine act2_row;
  undefine act2_left_out;
  refi := T_REFI - 1;
  refresh_due := false;
  refresh_step := 0;
  phase := 0;
  offered := 0;
  since_any_act2 := SEEN_CAP;
  since_any_pre := SEEN_CAP;
  since_preab := SEEN_CAP;
  since_refab := T_RFCAB;
  since_any_read := SEEN_CAP;
  act1_open := false;
  undefine since_act1;
  undefine act1_bank;
end;

-- PROPERTIES

invariant "ACT-1 waits for its ACT-2 only while the arbiter holds one"
  act1_open = act2_waiting;
