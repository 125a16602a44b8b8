const
  queue_count: 2;
  capacity: 2;
  wire_depth: 4;
  sequence_modulus: 4;
  reset_limit: 2;

  -- 1 lets either end take rst_n alone
  single_end_reset: 0;

type
  queue_t: 0..queue_count - 1;
  level_t: 0..capacity;
  slot_t: 0..wire_depth - 1;
  fill_t: 0..wire_depth;
  sequence_t: 0..sequence_modulus - 1;
  end_t: enum { sender, receiver };

  flit_t: record
    queue: queue_t;
    sequence: sequence_t;
  end;

  flit_wire_t: record
    fill: fill_t;
    slots: array [slot_t] of flit_t;
  end;

  credit_wire_t: record
    fill: fill_t;
    slots: array [slot_t] of queue_t;
  end;

var
  counter: array [queue_t] of level_t;
  occupancy: array [queue_t] of level_t;
  next_sequence: array [queue_t] of sequence_t;
  expected_sequence: array [queue_t] of sequence_t;
  flits: flit_wire_t;
  credits: credit_wire_t;
  in_reset: array [end_t] of boolean;
  overlap: boolean;
  resets_left: 0..reset_limit;
  credit_error: boolean;
  drop_error: boolean;

function flits_in_flight(q: queue_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for s: slot_t do
    if s < flits.fill then
      if flits.slots[s].queue = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function credits_in_flight(q: queue_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for s: slot_t do
    if s < credits.fill then
      if credits.slots[s] = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure pop_flit();
begin
  for s: slot_t do
    if s + 1 < flits.fill then
      flits.slots[s] := flits.slots[s + 1];
    end;
  end;
  flits.fill := flits.fill - 1;
  undefine flits.slots[flits.fill];
end;

procedure pop_credit();
begin
  for s: slot_t do
    if s + 1 < credits.fill then
      credits.slots[s] := credits.slots[s + 1];
    end;
  end;
  credits.fill := credits.fill - 1;
  undefine credits.slots[credits.fill];
end;

procedure reset_end(e: end_t);
begin
  in_reset[e] := true;
  if e = sender then
    for q: queue_t do
      counter[q] := capacity;
      next_sequence[q] := 0;
    end;
  else
    for q: queue_t do
      occupancy[q] := 0;
      expected_sequence[q] := 0;
    end;
  end;
end;

startstate
begin
  for q: queue_t do
    counter[q] := capacity;
    occupancy[q] := 0;
    next_sequence[q] := 0;
    expected_sequence[q] := 0;
  end;
  flits.fill := 0;
  undefine flits.slots;
  credits.fill := 0;
  undefine credits.slots;
  for e: end_t do
    in_reset[e] := false;
  end;
  overlap := false;
  resets_left := reset_limit;
  credit_error := false;
  drop_error := false;
end;

-- link traffic

ruleset q: queue_t do
rule "send flit"
  !in_reset[sender] & counter[q] > 0 & flits.fill < wire_depth
  & (single_end_reset = 1 | !in_reset[receiver])
==>
begin
  counter[q] := counter[q] - 1;
  flits.slots[flits.fill].queue := q;
  flits.slots[flits.fill].sequence := next_sequence[q];
  flits.fill := flits.fill + 1;
  next_sequence[q] := (next_sequence[q] + 1) % sequence_modulus;
end;

rule "forward flit and return its credit"
  !in_reset[receiver] & occupancy[q] > 0 & credits.fill < wire_depth
==>
begin
  occupancy[q] := occupancy[q] - 1;
  credits.slots[credits.fill] := q;
  credits.fill := credits.fill + 1;
end;
end;

rule "flit arrives"
  flits.fill > 0
==>
var flit: flit_t;
begin
  flit := flits.slots[0];
  pop_flit();
  if !in_reset[receiver] then
    if occupancy[flit.queue] = capacity then
      drop_error := true;
    else
      assert flit.sequence = expected_sequence[flit.queue] "flit lost or out of order on the link";
      occupancy[flit.queue] := occupancy[flit.queue] + 1;
      expected_sequence[flit.queue] := (expected_sequence[flit.queue] + 1) % sequence_modulus;
    end;
  end;
end;

rule "credit arrives"
  credits.fill > 0
==>
var q: queue_t;
begin
  q := credits.slots[0];
  pop_credit();
  if !in_reset[sender] then
    if counter[q] = capacity then
      credit_error := true;
    else
      counter[q] := counter[q] + 1;
    end;
  end;
end;

-- link reset

ruleset e: end_t do
rule "assert rst_n"
  !in_reset[e]
  & (resets_left > 0 & (single_end_reset = 1 | !in_reset[sender] & !in_reset[receiver])
     | single_end_reset = 0 & (in_reset[sender] | in_reset[receiver]) & !overlap)
==>
begin
  if single_end_reset = 0 & (in_reset[sender] | in_reset[receiver]) then
    overlap := true;
  else
    resets_left := resets_left - 1;
  end;
  reset_end(e);
end;

-- the minimum reset length covers the link pipeline, so a release waits for an empty wire
rule "release rst_n"
  in_reset[e] & flits.fill = 0 & credits.fill = 0
  & (single_end_reset = 1 | overlap)
==>
begin
  in_reset[e] := false;
  if !in_reset[sender] & !in_reset[receiver] then
    overlap := false;
  end;
end;
end;

invariant "credit counter never exceeds capacity"
  !credit_error;

invariant "no flit dropped for a full queue"
  !drop_error;

invariant "credits are conserved"
  in_reset[sender] | in_reset[receiver]
  | forall q: queue_t do
      counter[q] + flits_in_flight(q) + occupancy[q] + credits_in_flight(q) = capacity
    end;
