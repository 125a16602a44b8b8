const
  inputs: 2;
  outputs: 2;
  depth: 2;
  arrivals: 2;
  history: 5;
  refusal_window: 4;
  credit_limit: 1;

  -- 1 restores the earlier cancel and rewind rules
  plan_rules: 0;
  static_words: 1;

  -- 1 skips a cancelled queue in the cycle of the cancel, as releases 1.0 to 2.0 do
  cancel_skip: 0;

  -- static-free slots in a row that a ready queue may be passed over, 0 for no check
  pass_limit: 2;

type
  input_t: 0..inputs - 1;
  output_t: 0..outputs - 1;
  count_t: 0..depth;
  position_t: -depth..depth;
  age_t: 0..history - 1;
  kind_t: enum { idle, static_word, packet };

  -- rx word in stage 1: 0 idle, 1 static word, 2 + q packet flit for queue q
  word_t: 0..outputs + 1;

  queue_t: record
    count: count_t;
    inflight: count_t;
    granted: count_t;
    arrivals: 0..arrivals;
  end;

  record_t: record
    valid: boolean;
    queue: output_t;
    position: position_t;
  end;

  row_t: record
    kind: kind_t;
    queue: output_t;
    position: position_t;
  end;

var
  queues: array [input_t] of array [output_t] of queue_t;
  records: array [input_t] of array [age_t] of record_t;
  read: array [input_t] of row_t;
  row: array [input_t] of row_t;
  entry: array [input_t] of row_t;
  grant: array [input_t] of boolean;
  grant_return: array [input_t] of boolean;
  -- output 1 is never short of credit
  credit: 0..credit_limit;
  last_grant: array [output_t] of input_t;
  window: array [output_t] of array [input_t] of 0..refusal_window;
  pref: 0..1;

  -- ready queue passed over
  passed: array [input_t] of array [output_t] of boolean;
  passes: array [input_t] of array [output_t] of 0..pass_limit;

function has_queue(i: input_t; q: output_t): boolean;
begin
  return i = 0 | q = 0;
end;

function word_allowed(i: input_t; w: word_t): boolean;
begin
  if w = 0 then
    return true;
  elsif w = 1 then
    return static_words = 1 & i = 0;
  else
    return queues[i][w - 2].arrivals > 0 & queues[i][w - 2].count < depth;
  end;
end;

-- one-bit port and count, so the sum modulo 2 is their XOR
function preferred(i: input_t; k: output_t): output_t;
begin
  return (i + pref + k) % outputs;
end;

procedure clear_row(var r: row_t);
begin
  r.kind := idle;
  undefine r.queue;
  undefine r.position;
end;

procedure clear_record(var r: record_t);
begin
  r.valid := false;
  undefine r.queue;
  undefine r.position;
end;

procedure shift_row(var r: row_t; q: output_t);
begin
  if r.kind = packet then
    if r.queue = q then
      r.position := r.position - 1;
    end;
  end;
end;

startstate
begin
  for i: input_t do
    for q: output_t do
      queues[i][q].count := 0;
      queues[i][q].inflight := 0;
      queues[i][q].granted := 0;
      queues[i][q].arrivals := has_queue(i, q) ? arrivals : 0;
    end;
    for a: age_t do
      clear_record(records[i][a]);
    end;
    clear_row(read[i]);
    clear_row(row[i]);
    clear_row(entry[i]);
    grant[i] := false;
    grant_return[i] := false;
    for q: output_t do
      passed[i][q] := false;
      passes[i][q] := 0;
    end;
  end;
  for o: output_t do
    last_grant[o] := inputs - 1;
    for i: input_t do
      window[o][i] := 0;
    end;
  end;
  credit := credit_limit;
  pref := 0;
end;

ruleset word0: word_t; word1: word_t; idle1: boolean; credit_return: boolean do
rule "cycle"
  word_allowed(0, word0) & word_allowed(1, word1)
  & (!credit_return | credit < credit_limit)
==>
var
  word: array [input_t] of word_t;
  slot_idle: array [output_t] of boolean;
  start: array [input_t] of array [output_t] of queue_t;
  granted_now: array [input_t] of boolean;
  advance: array [output_t] of boolean;
  blocked: array [output_t] of boolean;
  cancelled: array [output_t] of boolean;
  next_entry: array [output_t] of count_t;
  ready: array [output_t] of boolean;
  next_window: array [output_t] of array [input_t] of 0..refusal_window;
  nomination: row_t;
  oldest: record_t;
  found: boolean;
  winner: input_t;
  candidate: input_t;
  chosen: output_t;
  returned: boolean;
  refused: boolean;
  cancel: boolean;
begin
  word[0] := word0;
  word[1] := word1;
  slot_idle[0] := true;
  slot_idle[1] := idle1;

  start := queues;

  -- arbitration of the row entries
  for i: input_t do
    granted_now[i] := false;
  end;
  for o: output_t do
    found := false;
    for k := 1 to inputs do
      candidate := (last_grant[o] + k) % inputs;
      if !found & entry[candidate].kind = packet then
        if entry[candidate].queue = o & window[o][candidate] = 0 & (o != 0 | credit > 0) then
          found := true;
          winner := candidate;
        end;
      end;
    end;

    if found then
      assert entry[winner].position = queues[winner][o].granted "granted row does not hold the head of its queue";
      queues[winner][o].granted := queues[winner][o].granted + 1;
      granted_now[winner] := true;
      last_grant[o] := winner;
    end;

    -- only a refusal outside the window opens it
    for i: input_t do
      if window[o][i] > 0 then
        next_window[o][i] := window[o][i] - 1;
      else
        next_window[o][i] := 0;
      end;
      if entry[i].kind = packet then
        if entry[i].queue = o & !granted_now[i] & window[o][i] = 0 then
          next_window[o][i] := refusal_window;
        end;
      end;
    end;

    if o = 0 then
      credit := credit - (found ? 1 : 0) + (credit_return ? 1 : 0);
    end;
  end;
  window := next_window;

  for i: input_t do
    for q: output_t do
      advance[q] := false;
      blocked[q] := false;
      cancelled[q] := false;
    end;

    -- slot of the last nomination, free of a static word
    if word[i] != 1 then
      for q: output_t do
        if passed[i][q] & passes[i][q] < pass_limit then
          passes[i][q] := passes[i][q] + 1;
        end;
      end;
      if read[i].kind = packet then
        passes[i][read[i].queue] := 0;
      end;
    end;

    -- result of the nomination five cycles back
    oldest := records[i][history - 1];
    returned := false;
    refused := false;
    if oldest.valid then
      returned := grant_return[i];
      refused := !grant_return[i];
    end;
    if grant_return[i] & !returned then
      error "grant returned for a void or missing nomination";
    end;
    cancel := word[i] = 1 & read[i].kind = packet;
    if refused then
      blocked[oldest.queue] := true;
    end;

    -- static cancel of the previous nomination
    -- a void record is cleared instead of flagged, because nothing reads it again and the
    -- merged states keep the run well inside five minutes
    if cancel & plan_rules = 0 then
      cancelled[read[i].queue] := true;
      clear_record(records[i][0]);
      queues[i][read[i].queue].inflight := queues[i][read[i].queue].inflight - 1;
    end;

    -- the cancelled entry is the next one again
    for q: output_t do
      next_entry[q] := start[i][q].inflight - (cancelled[q] ? 1 : 0);
      ready[q] := has_queue(i, q) & slot_idle[q] & !blocked[q] & start[i][q].count > next_entry[q];
    end;

    -- nomination
    found := false;
    for k := 0 to outputs - 1 do
      chosen := preferred(i, k);
      if !found & ready[chosen] & !(cancel_skip = 1 & cancelled[chosen]) then
        found := true;
        nomination.kind := packet;
        nomination.queue := chosen;
        nomination.position := next_entry[chosen];
        queues[i][chosen].inflight := queues[i][chosen].inflight + 1;
      end;
    end;
    if !found then
      clear_row(nomination);
    end;
    for q: output_t do
      passed[i][q] := pass_limit > 0 & ready[q] & !found;
    end;

    -- grant or refusal back at the input
    if returned then
      alias head: queues[i][oldest.queue] do
        assert head.granted > 0 "queue head freed without a grant";
        head.count := head.count - 1;
        head.inflight := head.inflight - 1;
        head.granted := head.granted - 1;
      end;
      advance[oldest.queue] := true;
    end;
    if refused then
      if plan_rules = 1 then
        queues[i][oldest.queue].inflight := oldest.position;
      else
        queues[i][oldest.queue].inflight := 0;
        for a := 0 to history - 2 do
          if records[i][a].valid then
            if records[i][a].queue = oldest.queue then
              clear_record(records[i][a]);
            end;
          end;
        end;
      end;
    end;

    -- pipeline registers
    for a := history - 1 to 1 by -1 do
      records[i][a] := records[i][a - 1];
    end;
    if found then
      records[i][0].valid := true;
      records[i][0].queue := nomination.queue;
      if plan_rules = 1 then
        records[i][0].position := nomination.position;
      else
        undefine records[i][0].position;
      end;
    else
      clear_record(records[i][0]);
    end;
    entry[i] := row[i];
    if word[i] = 1 then
      row[i].kind := static_word;
      undefine row[i].queue;
      undefine row[i].position;
    else
      row[i] := read[i];
    end;
    read[i] := nomination;
    grant_return[i] := grant[i];
    grant[i] := granted_now[i];

    -- positions follow the queue head
    for q: output_t do
      if advance[q] then
        shift_row(read[i], q);
        shift_row(row[i], q);
        shift_row(entry[i], q);
        if plan_rules = 1 then
          for a: age_t do
            if records[i][a].valid then
              if records[i][a].queue = q then
                records[i][a].position := records[i][a].position - 1;
              end;
            end;
          end;
        end;
      end;
    end;

    -- queue write from stage 1
    if word[i] >= 2 then
      queues[i][word[i] - 2].count := queues[i][word[i] - 2].count + 1;
      queues[i][word[i] - 2].arrivals := queues[i][word[i] - 2].arrivals - 1;
    end;
  end;

  pref := 1 - pref;
end;
end;

invariant "no more nominated than queued"
  forall i: input_t do forall q: output_t do
    queues[i][q].granted <= queues[i][q].inflight & queues[i][q].inflight <= queues[i][q].count
  end end;

invariant "a ready queue is not passed over repeatedly"
  pass_limit = 0 | forall i: input_t do forall q: output_t do passes[i][q] < pass_limit end end;

liveness "every queue can drain"
  forall i: input_t do forall q: output_t do queues[i][q].count = 0 end end;
