-- Ledger and owes messages between one tile and the allocator, for one port.
--
-- One rule firing is one clock cycle. Every message crosses the partition
-- boundary through one register, so it is seen one cycle after it is sent.
-- The tile's pool updates and the allocator's ledger operations are taken as
-- atomic here; ledger_pipe.m has their pipelines.

const
  PLANES: 3;
  BALANCE: 2;
  FLOOR: 0;
  LOAN_MAX: 1;
  QUEUE_DEPTH: 2;
  OPS_DEPTH: 4;
  READY_ROOM: 3;
  CREDITS: PLANES * BALANCE;

  -- deliberate faults, each one a design that the checks must reject
  GRANT_BEFORE_RECORD: false;
  REPAY_OWES_LATE: false;

  -- the directed case: plane 0 owes plane 1, a return repays it, and the
  -- tile borrows for plane 0 again in the next cycle
  DIRECTED: false;

type
  Plane: 0..PLANES-1;
  PickChoice: 0..PLANES;
  Credit: 0..CREDITS;
  Loan: 0..LOAN_MAX;
  OpKind: enum { BORROW, REPAY };
  Op: record
    kind: OpKind;
    plane: Plane;
    lender: Plane;
  end;
  OpIndex: 0..OPS_DEPTH-1;
  Amounts: array[Plane] of Loan;
  Mask: 0..(1 << PLANES) - 1;
  Phase: enum { FREE, RETURN_QUEUED, BORROW_NEXT, SETTLING, SETTLED };

var
  -- tile pools and owes bits
  balance: array[Plane] of Credit;
  loaned: array[Plane] of Loan;
  owes: array[Plane] of boolean;
  queued: array[Plane] of 0..QUEUE_DEPTH;
  repaying: array[Plane] of Credit;

  -- tile to allocator
  res_valid: boolean;
  res_plane: Plane;
  res_borrowed: boolean;
  res_lender: Plane;
  rpq_valid: boolean;
  rpq_plane: Plane;

  -- allocator
  ledger: array[Plane] of array[Plane] of Loan;
  ops: array[OpIndex] of Op;
  ops_count: 0..OPS_DEPTH;
  lend_ready: boolean;
  rpq_ready: boolean;

  -- allocator to tile
  owes_valid: boolean;
  owes_plane: Plane;
  owes_value: boolean;
  late_valid: boolean;
  late_plane: Plane;
  late_value: boolean;
  slow_valid: boolean;
  slow_plane: Plane;
  slow_value: boolean;
  rpy_valid: boolean;
  rpy_plane: Plane;
  rpy_rest: 0..1;
  rpy_amount: Amounts;

  -- grants outside the block
  leaving: array[Plane] of Credit;
  fabric: array[Plane] of Credit;

  phase: Phase;
  draining: boolean;

function arriving(mask: Mask; plane: Plane): boolean;
begin
  return ((mask >> plane) & 1) = 1;
end;

function can_lend(plane: Plane): boolean;
begin
  return balance[plane] > FLOOR & loaned[plane] < LOAN_MAX;
end;

function owed(plane: Plane): boolean;
begin
  return exists lender: Plane do ledger[plane][lender] > 0 end;
end;

function records_for(lender: Plane): 0..OPS_DEPTH;
var count: 0..OPS_DEPTH;
begin
  count := 0;
  for index: OpIndex do
    if index < ops_count then
      if ops[index].kind = BORROW & ops[index].lender = lender then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ops_of(kind: OpKind): 0..OPS_DEPTH;
var count: 0..OPS_DEPTH;
begin
  count := 0;
  for index: OpIndex do
    if index < ops_count then
      if ops[index].kind = kind then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function cells(): 0..4 * CREDITS;
var count: 0..4 * CREDITS;
begin
  count := 0;
  for plane: Plane do
    count := count + balance[plane] + leaving[plane] + fabric[plane] + queued[plane];
  end;
  return count;
end;

function owed_to(lender: Plane): 0..PLANES * LOAN_MAX;
var count: 0..PLANES * LOAN_MAX;
begin
  count := 0;
  for plane: Plane do
    count := count + ledger[plane][lender];
  end;
  return count;
end;

function rpy_credits(): 0..PLANES;
var count: 0..PLANES;
begin
  count := 0;
  if rpy_valid then
    count := rpy_rest;
    for plane: Plane do
      count := count + rpy_amount[plane];
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return !res_valid & !rpq_valid & !owes_valid & !late_valid & !slow_valid & !rpy_valid & ops_count = 0
    & forall plane: Plane do
        queued[plane] = 0 & repaying[plane] = 0 & leaving[plane] = 0 & fabric[plane] = 0
      end;
end;

procedure push(kind: OpKind; plane: Plane; lender: Plane);
begin
  assert ops_count < OPS_DEPTH "ledger operation queue overflows";
  ops[ops_count].kind := kind;
  ops[ops_count].plane := plane;
  if kind = BORROW then
    ops[ops_count].lender := lender;
  else
    undefine ops[ops_count].lender;
  end;
  ops_count := ops_count + 1;
end;

procedure pop();
begin
  for index: OpIndex do
    if index + 1 < ops_count then
      ops[index] := ops[index + 1];
    end;
  end;
  ops_count := ops_count - 1;
  undefine ops[ops_count];
end;

procedure add_balance(plane: Plane; amount: Credit);
begin
  -- every credit here was granted by this block, so a clip means a credit was made up
  assert balance[plane] + amount <= BALANCE "a balance passes its swept value";
  balance[plane] := balance[plane] + amount;
end;

-- One clock cycle. pick is the plane of the request that the tile picks
-- (PLANES for none), lender the plane it borrows from when it must,
-- arrive[k] says whether a return reaches the queue of plane k, and
-- repay_first orders a repay request ahead of a borrow record that reach
-- the allocator in the same cycle.
procedure cycle(pick: PickChoice; lender: Plane; arrive: Mask; repay_first: boolean);
var
  in_res_valid: boolean;
  in_res_plane: Plane;
  in_res_borrowed: boolean;
  in_res_lender: Plane;
  in_rpq_valid: boolean;
  in_rpq_plane: Plane;
  in_owes_valid: boolean;
  in_owes_plane: Plane;
  in_owes_value: boolean;
  in_late_valid: boolean;
  in_late_plane: Plane;
  in_late_value: boolean;
  in_rpy_valid: boolean;
  in_rpy_plane: Plane;
  in_rpy_rest: 0..1;
  in_rpy_amount: Amounts;
  was_lend_ready: boolean;
  was_rpq_ready: boolean;
  sent_rpq: boolean;
  rest: 0..1;
  share: Loan;
  target: Plane;
  head_kind: OpKind;
  head_plane: Plane;
  head_lender: Plane;
begin
  -- registers as they stand at the start of the cycle
  in_res_valid := res_valid;
  in_rpq_valid := rpq_valid;
  in_owes_valid := owes_valid;
  in_late_valid := late_valid;
  in_rpy_valid := rpy_valid;
  if res_valid then
    in_res_plane := res_plane;
    in_res_borrowed := res_borrowed;
    if res_borrowed then
      in_res_lender := res_lender;
    end;
  end;
  if rpq_valid then
    in_rpq_plane := rpq_plane;
  end;
  if owes_valid then
    in_owes_plane := owes_plane;
    in_owes_value := owes_value;
  end;
  if late_valid then
    in_late_plane := late_plane;
    in_late_value := late_value;
  end;
  if rpy_valid then
    in_rpy_plane := rpy_plane;
    in_rpy_rest := rpy_rest;
    in_rpy_amount := rpy_amount;
  end;
  was_lend_ready := lend_ready;
  was_rpq_ready := rpq_ready;

  res_valid := false;
  undefine res_plane;
  undefine res_borrowed;
  undefine res_lender;
  rpq_valid := false;
  undefine rpq_plane;
  owes_valid := false;
  undefine owes_plane;
  undefine owes_value;
  late_valid := false;
  undefine late_plane;
  undefine late_value;
  rpy_valid := false;
  undefine rpy_plane;
  undefine rpy_rest;
  undefine rpy_amount;

  -- the faulty late path: a second register in front of the owes output
  if slow_valid then
    late_valid := true;
    late_plane := slow_plane;
    late_value := slow_value;
  end;
  slow_valid := false;
  undefine slow_plane;
  undefine slow_value;

  -- fabric: cells that left last cycle are out, and some come back
  for plane: Plane do
    fabric[plane] := fabric[plane] + leaving[plane];
    leaving[plane] := 0;
  end;

  -- tile: queue heads go to the pool or, while the owes bit is set, to the allocator
  sent_rpq := false;
  for plane: Plane do
    if queued[plane] > 0 then
      if !owes[plane] then
        add_balance(plane, 1);
        queued[plane] := queued[plane] - 1;
      elsif !sent_rpq & was_rpq_ready then
        rpq_valid := true;
        rpq_plane := plane;
        sent_rpq := true;
        queued[plane] := queued[plane] - 1;
        repaying[plane] := repaying[plane] + 1;
      end;
    end;
  end;

  -- tile: the pick takes its own credit or borrows one
  if pick < PLANES then
    if balance[pick] > 0 then
      balance[pick] := balance[pick] - 1;
      res_valid := true;
      res_plane := pick;
      res_borrowed := false;
    elsif was_lend_ready & lender != pick & can_lend(lender) then
      balance[lender] := balance[lender] - 1;
      loaned[lender] := loaned[lender] + 1;
      res_valid := true;
      res_plane := pick;
      res_borrowed := true;
      res_lender := lender;
    end;
  end;

  -- tile: owes updates and repay results from the allocator
  if in_owes_valid then
    owes[in_owes_plane] := in_owes_value;
  end;
  if in_late_valid then
    owes[in_late_plane] := in_late_value;
  end;
  if in_rpy_valid then
    assert repaying[in_rpy_plane] > 0 "repay result that the tile did not ask for";
    repaying[in_rpy_plane] := repaying[in_rpy_plane] - 1;
    for plane: Plane do
      if plane != in_rpy_plane then
        assert loaned[plane] >= in_rpy_amount[plane] "repay to a plane beyond what it lent";
        loaned[plane] := loaned[plane] - in_rpy_amount[plane];
        add_balance(plane, in_rpy_amount[plane]);
      else
        assert in_rpy_amount[plane] = 0 "repay to the borrowing plane itself";
      end;
    end;
    add_balance(in_rpy_plane, in_rpy_rest);
  end;

  -- allocator: reconcile the result, queue ledger operations
  if in_res_valid then
    if !in_res_borrowed | GRANT_BEFORE_RECORD then
      leaving[in_res_plane] := leaving[in_res_plane] + 1;
    end;
  end;
  if in_rpq_valid & repay_first then
    push(REPAY, in_rpq_plane, 0);
  end;
  if in_res_valid then
    if in_res_borrowed then
      push(BORROW, in_res_plane, in_res_lender);
    end;
  end;
  if in_rpq_valid & !repay_first then
    push(REPAY, in_rpq_plane, 0);
  end;

  -- allocator: one ledger operation a cycle, in queue order
  if ops_count > 0 then
    head_kind := ops[0].kind;
    head_plane := ops[0].plane;
    if head_kind = BORROW then
      head_lender := ops[0].lender;
    end;
    pop();
    if head_kind = BORROW then
      assert ledger[head_plane][head_lender] < LOAN_MAX "ledger count wraps";
      ledger[head_plane][head_lender] := ledger[head_plane][head_lender] + 1;
      if !GRANT_BEFORE_RECORD then
        leaving[head_plane] := leaving[head_plane] + 1;
      end;
      owes_valid := true;
      owes_plane := head_plane;
      owes_value := true;
    else
      rest := 1;
      rpy_valid := true;
      rpy_plane := head_plane;
      for distance: 1..PLANES-1 do
        target := (head_plane + distance) % PLANES;
        share := 0;
        if rest > 0 & ledger[head_plane][target] > 0 then
          share := 1;
          rest := 0;
          ledger[head_plane][target] := ledger[head_plane][target] - 1;
        end;
        rpy_amount[target] := share;
      end;
      rpy_amount[head_plane] := 0;
      rpy_rest := rest;
      if REPAY_OWES_LATE then
        slow_valid := true;
        slow_plane := head_plane;
        slow_value := owed(head_plane);
      else
        owes_valid := true;
        owes_plane := head_plane;
        owes_value := owed(head_plane);
      end;
    end;
  end;

  -- Registered levels. A source may have one message in its register and
  -- send one more in the cycle that the level falls, so the level needs
  -- room for two from each source, less the operation done meanwhile.
  lend_ready := ops_count + READY_ROOM <= OPS_DEPTH;
  rpq_ready := ops_count + READY_ROOM <= OPS_DEPTH;

  -- returns that reach the tile this cycle are queued at its end
  for plane: Plane do
    if arriving(arrive, plane) then
      fabric[plane] := fabric[plane] - 1;
      queued[plane] := queued[plane] + 1;
    end;
  end;
end;

function arrivals_possible(arrive: Mask): boolean;
begin
  return forall plane: Plane do
    !arriving(arrive, plane) | (fabric[plane] + leaving[plane] > 0 & queued[plane] < QUEUE_DEPTH)
  end;
end;

function lender_choice_needed(pick: PickChoice; lender: Plane): boolean;
begin
  -- keep one lender value when no loan is tried, and only lenders that can lend otherwise
  if pick = PLANES then
    return lender = 0;
  elsif balance[pick] > 0 | !lend_ready then
    return lender = 0;
  elsif exists other: Plane do other != pick & can_lend(other) end then
    return lender != pick & can_lend(lender);
  else
    return lender = 0;
  end;
end;

function directed_allows(pick: PickChoice; arrive: Mask): boolean;
begin
  if !DIRECTED then
    return true;
  end;
  switch phase
  case RETURN_QUEUED:
    return pick = PLANES & arrive = 0;
  case BORROW_NEXT:
    return pick = 0 & arrive = 0;
  case SETTLING:
    return pick = PLANES & arrive = 0;
  else
    return true;
  end;
end;

procedure advance_phase();
begin
  switch phase
  case RETURN_QUEUED:
    phase := BORROW_NEXT;
  case BORROW_NEXT:
    phase := SETTLING;
  case SETTLING:
    if !res_valid & !rpq_valid & !owes_valid & !late_valid & !slow_valid & !rpy_valid & ops_count = 0 then
      phase := SETTLED;
    end;
  case SETTLED:
    phase := FREE;
  else
  end;
end;

-- the two orders differ only when a repay request and a borrow record meet
function order_matters(): boolean;
begin
  return rpq_valid & res_valid & (res_valid -> res_borrowed);
end;

function all_arrivals(): Mask;
var mask: Mask;
begin
  mask := 0;
  for plane: Plane do
    if fabric[plane] + leaving[plane] > 0 & queued[plane] < QUEUE_DEPTH then
      mask := mask + (1 << plane);
    end;
  end;
  return mask;
end;

ruleset pick: PickChoice; lender: Plane; arrive: Mask; repay_first: boolean do
  rule "clock"
    !draining
    & lender_choice_needed(pick, lender)
    & arrivals_possible(arrive)
    & directed_allows(pick, arrive)
    & (repay_first -> order_matters())
  ==>
  begin
    cycle(pick, lender, arrive, repay_first);
    if DIRECTED then
      advance_phase();
    end;
  end;
endruleset;

-- Drain: no new requests, and every return comes back as soon as it can.
-- A state that is not quiet and that this rule leaves unchanged is reported
-- as a deadlock by the checker's stuttering detection.
rule "start draining"
  !draining & !DIRECTED
==>
begin
  draining := true;
end;

ruleset repay_first: boolean do
  rule "drain"
    draining & !quiet() & (repay_first -> order_matters())
  ==>
  begin
    cycle(PLANES, 0, all_arrivals(), repay_first);
  end;
endruleset;

rule "drained"
  draining & quiet()
==>
begin
  draining := false;
end;

startstate "swept"
begin
  for plane: Plane do
    balance[plane] := BALANCE;
    loaned[plane] := 0;
    owes[plane] := false;
    queued[plane] := 0;
    repaying[plane] := 0;
    leaving[plane] := 0;
    fabric[plane] := 0;
    for lender: Plane do
      ledger[plane][lender] := 0;
    end;
  end;
  res_valid := false;
  rpq_valid := false;
  owes_valid := false;
  late_valid := false;
  slow_valid := false;
  rpy_valid := false;
  ops_count := 0;
  lend_ready := true;
  rpq_ready := true;
  phase := FREE;
  draining := false;

  if DIRECTED then
    -- plane 0 spent its own credits and borrowed one from plane 1; one of its
    -- returns is at the head of its queue
    balance[0] := 0;
    balance[1] := BALANCE - 1;
    loaned[1] := 1;
    ledger[0][1] := 1;
    owes[0] := true;
    fabric[0] := BALANCE;
    queued[0] := 1;
    phase := RETURN_QUEUED;
  end;
end;

-- credits are neither made nor lost
invariant "conservation"
  cells() + (res_valid ? 1 : 0) + (rpq_valid ? 1 : 0) + ops_count + rpy_credits()
  = CREDITS + (GRANT_BEFORE_RECORD ? ops_of(BORROW) : 0);

-- what a lender has lent is in the ledger or on its way there or back
invariant "ownership"
  forall lender: Plane do
    loaned[lender] =
      owed_to(lender)
      + ((res_valid & res_borrowed) ? (res_lender = lender ? 1 : 0) : 0)
      + records_for(lender)
      + (rpy_valid ? rpy_amount[lender] : 0)
  end;

-- the tile's owes bit follows the ledger, one register behind
invariant "owes follows the ledger"
  forall plane: Plane do
    (owes_valid & owes_plane = plane) | (late_valid & late_plane = plane)
    | (slow_valid & slow_plane = plane) | owes[plane] = owed(plane)
  end;

invariant "quiet block is clean"
  quiet() ->
    forall plane: Plane do
      balance[plane] = BALANCE & loaned[plane] = 0 & !owes[plane]
      & forall lender: Plane do ledger[plane][lender] = 0 end
    end;

invariant "directed case: owes set again and plane 1 repaid"
  phase = SETTLED ->
    owes[0] & ledger[0][1] + ledger[0][2] = 1 & ledger[0][1] = loaned[1];
