-- The tile's stage pool pipelines for one port, cycle by cycle, with loans,
-- returns and repay results, against an allocator that keeps the ledger.
--
-- Each plane has its own stage macro. A read issued at an edge returns the
-- word as it was before the write at that edge, so a read right behind a
-- write of the same word takes the forwarded word. One rule firing is one
-- clock cycle, ending at an edge.

const
  PLANES: 3;
  BALANCE: 2;
  FLOOR: 0;
  LOAN_MAX: 1;
  QUEUE_DEPTH: 1;
  HOLD_DEPTH: 2;
  OPS_DEPTH: 3;
  READY_ROOM: 3;
  CREDITS: PLANES * BALANCE;
  OUTSIDE_MAX: 4;

  -- deliberate faults
  NO_FORWARD: false;
  TRUST_CAN_LEND: false;
  NO_PICK_STALL: false;

  DIRECTED: false;

type
  Plane: 0..PLANES-1;
  PickChoice: 0..PLANES;
  Credit: 0..CREDITS;
  Loan: 0..LOAN_MAX;
  Mask: 0..(1 << PLANES) - 1;
  Kind: enum { IDLE, TAKE, LEND, ADD, REPAID };
  Slot: record
    kind: Kind;
    borrower: Plane;
    amount: 0..1;
    balance: 0..BALANCE;
    loaned: Loan;
  end;
  Held: record
    amount: 0..1;
    lent: boolean;
  end;
  HoldIndex: 0..HOLD_DEPTH-1;
  OpKind: enum { BORROW, REPAY };
  Op: record
    kind: OpKind;
    plane: Plane;
    lender: Plane;
  end;
  OpIndex: 0..OPS_DEPTH-1;
  Amounts: array[Plane] of Loan;
  Phase: enum { FREE, RETURN_QUEUED, BORROW_NEXT, SETTLING, SETTLED };

var
  -- stage macros and their pipelines
  stored_balance: array[Plane] of 0..BALANCE;
  stored_loaned: array[Plane] of Loan;
  slot: array[Plane] of Slot;
  can_lend: array[Plane] of boolean;
  held: array[Plane] of array[HoldIndex] of Held;
  held_count: array[Plane] of 0..HOLD_DEPTH;
  pick_valid: boolean;
  pick_plane: Plane;

  -- returns and owes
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
  rpy_valid: boolean;
  rpy_plane: Plane;
  rpy_rest: 0..1;
  rpy_amount: Amounts;

  leaving: array[Plane] of Credit;
  fabric: array[Plane] of Credit;

  phase: Phase;
  draining: boolean;

function arriving(mask: Mask; plane: Plane): boolean;
begin
  return ((mask >> plane) & 1) = 1;
end;

function owed(plane: Plane): boolean;
begin
  return exists lender: Plane do ledger[plane][lender] > 0 end;
end;

function lends(balance: 0..BALANCE; loaned: Loan): boolean;
begin
  return balance > FLOOR & loaned < LOAN_MAX;
end;

procedure clear_slot(plane: Plane);
begin
  slot[plane].kind := IDLE;
  undefine slot[plane].borrower;
  undefine slot[plane].amount;
  undefine slot[plane].balance;
  undefine slot[plane].loaned;
end;

procedure hold(plane: Plane; amount: 0..1; lent: boolean);
begin
  assert held_count[plane] < HOLD_DEPTH "holding register overflows";
  held[plane][held_count[plane]].amount := amount;
  held[plane][held_count[plane]].lent := lent;
  held_count[plane] := held_count[plane] + 1;
end;

procedure unhold(plane: Plane);
begin
  for index: HoldIndex do
    if index + 1 < held_count[plane] then
      held[plane][index] := held[plane][index + 1];
    end;
  end;
  held_count[plane] := held_count[plane] - 1;
  undefine held[plane][held_count[plane]];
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

function quiet(): boolean;
begin
  return !res_valid & !rpq_valid & !owes_valid & !rpy_valid & ops_count = 0 & !pick_valid
    & forall plane: Plane do
        queued[plane] = 0 & repaying[plane] = 0 & leaving[plane] = 0 & fabric[plane] = 0
        & held_count[plane] = 0 & slot[plane].kind = IDLE
      end;
end;

function pooled(): Credit;
var count: Credit;
begin
  count := 0;
  for plane: Plane do
    count := count + stored_balance[plane];
  end;
  return count;
end;

function pick_allowed(pick: PickChoice): boolean;
begin
  if pick = PLANES then
    return true;
  end;
  -- the scheduler keeps at most OUTSIDE_MAX credits out of the pools
  if pooled() + OUTSIDE_MAX <= CREDITS then
    return false;
  end;
  -- returns and held repay results go ahead of picks on their macro
  if held_count[pick] > 0 | (queued[pick] > 0 & !owes[pick]) then
    return false;
  end;
  -- the read that issues at this edge may find its entry empty and borrow
  -- from any other plane at the next edge, so only its own plane is safe
  if pick_valid & pick_plane != pick & !NO_PICK_STALL then
    return false;
  end;
  return true;
end;

-- One clock cycle. pick is the plane picked at the closing edge, lender the
-- plane tried when a read finds the entry empty, arrive the lanes whose
-- returns reach the tile, repay_first the order of a repay request and a
-- borrow record that reach the allocator together.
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
  in_rpy_valid: boolean;
  in_rpy_plane: Plane;
  in_rpy_rest: 0..1;
  in_rpy_amount: Amounts;
  was_lend_ready: boolean;
  was_rpq_ready: boolean;
  old_balance: array[Plane] of 0..BALANCE;
  old_loaned: array[Plane] of Loan;
  wrote: array[Plane] of boolean;
  lend_valid: boolean;
  lend_plane: Plane;
  lend_borrower: Plane;
  issue: array[Plane] of boolean;
  sent_rpq: boolean;
  kind: Kind;
  balance: 0..BALANCE;
  loaned: Loan;
  amount: 0..1;
  rest: 0..1;
  share: Loan;
  target: Plane;
  head_kind: OpKind;
  head_plane: Plane;
  head_lender: Plane;
begin
  -- messages in the boundary registers
  in_res_valid := res_valid;
  in_rpq_valid := rpq_valid;
  in_owes_valid := owes_valid;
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
  rpy_valid := false;
  undefine rpy_plane;
  undefine rpy_rest;
  undefine rpy_amount;

  for plane: Plane do
    fabric[plane] := fabric[plane] + leaving[plane];
    leaving[plane] := 0;
  end;

  -- update stage: each slot computes from the word it read and writes at the edge
  lend_valid := false;
  for plane: Plane do
    old_balance[plane] := stored_balance[plane];
    old_loaned[plane] := stored_loaned[plane];
    wrote[plane] := false;
    kind := slot[plane].kind;
    if kind != IDLE then
      balance := slot[plane].balance;
      loaned := slot[plane].loaned;
    end;
    if kind = TAKE then
      if balance > 0 then
        stored_balance[plane] := balance - 1;
        wrote[plane] := true;
        res_valid := true;
        res_plane := plane;
        res_borrowed := false;
      elsif was_lend_ready & lender != plane & can_lend[lender] then
        lend_valid := true;
        lend_plane := lender;
        lend_borrower := plane;
      end;
    elsif kind = LEND then
      if lends(balance, loaned) | TRUST_CAN_LEND then
        assert balance > FLOOR "a lender passes its floor";
        assert loaned < LOAN_MAX "a lender passes its loan bound";
        stored_balance[plane] := balance - 1;
        stored_loaned[plane] := loaned + 1;
        wrote[plane] := true;
        res_valid := true;
        res_plane := slot[plane].borrower;
        res_borrowed := true;
        res_lender := plane;
      end;
    elsif kind = ADD then
      assert balance + slot[plane].amount <= BALANCE "a balance passes its swept value";
      stored_balance[plane] := balance + slot[plane].amount;
      wrote[plane] := true;
    elsif kind = REPAID then
      assert loaned >= slot[plane].amount "repay to a plane beyond what it lent";
      assert balance + slot[plane].amount <= BALANCE "a balance passes its swept value";
      stored_balance[plane] := balance + slot[plane].amount;
      stored_loaned[plane] := loaned - slot[plane].amount;
      wrote[plane] := true;
    end;
    if wrote[plane] then
      can_lend[plane] := lends(stored_balance[plane], stored_loaned[plane]);
    end;
    clear_slot(plane);
  end;

  -- read stage: one read per macro at the edge, in priority order
  sent_rpq := false;
  for plane: Plane do
    issue[plane] := false;
    if lend_valid & lend_plane = plane then
      assert !(pick_valid & pick_plane = plane) "a loan meets a picked read on one macro";
      slot[plane].kind := LEND;
      slot[plane].borrower := lend_borrower;
      issue[plane] := true;
    elsif pick_valid & pick_plane = plane then
      slot[plane].kind := TAKE;
      issue[plane] := true;
    elsif held_count[plane] > 0 then
      if held[plane][0].lent then
        slot[plane].kind := REPAID;
      else
        slot[plane].kind := ADD;
      end;
      slot[plane].amount := held[plane][0].amount;
      unhold(plane);
      issue[plane] := true;
    elsif queued[plane] > 0 & !owes[plane] then
      slot[plane].kind := ADD;
      slot[plane].amount := 1;
      queued[plane] := queued[plane] - 1;
      issue[plane] := true;
    end;
    if issue[plane] then
      if wrote[plane] & !NO_FORWARD then
        slot[plane].balance := stored_balance[plane];
        slot[plane].loaned := stored_loaned[plane];
      else
        slot[plane].balance := old_balance[plane];
        slot[plane].loaned := old_loaned[plane];
      end;
    end;
  end;

  -- queue heads of planes that owe go to the allocator without a macro slot
  for plane: Plane do
    if queued[plane] > 0 & owes[plane] & !sent_rpq & was_rpq_ready then
      rpq_valid := true;
      rpq_plane := plane;
      sent_rpq := true;
      queued[plane] := queued[plane] - 1;
      repaying[plane] := repaying[plane] + 1;
    end;
  end;

  -- pick register for the next edge
  if pick < PLANES then
    pick_valid := true;
    pick_plane := pick;
  else
    pick_valid := false;
    undefine pick_plane;
  end;

  -- messages from the allocator, accepted in the cycle they arrive
  if in_owes_valid then
    owes[in_owes_plane] := in_owes_value;
  end;
  if in_rpy_valid then
    assert repaying[in_rpy_plane] > 0 "repay result that the tile did not ask for";
    repaying[in_rpy_plane] := repaying[in_rpy_plane] - 1;
    for plane: Plane do
      if plane != in_rpy_plane & in_rpy_amount[plane] > 0 then
        hold(plane, in_rpy_amount[plane], true);
      end;
    end;
    if in_rpy_rest > 0 then
      hold(in_rpy_plane, in_rpy_rest, false);
    end;
  end;

  -- allocator
  if in_res_valid then
    if !in_res_borrowed then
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
      leaving[head_plane] := leaving[head_plane] + 1;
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
      owes_valid := true;
      owes_plane := head_plane;
      owes_value := owed(head_plane);
    end;
  end;
  lend_ready := ops_count + READY_ROOM <= OPS_DEPTH;
  rpq_ready := ops_count + READY_ROOM <= OPS_DEPTH;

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

-- a lender choice matters only when a read this cycle may borrow
function lender_choice_needed(lender: Plane): boolean;
begin
  if exists plane: Plane do slot[plane].kind = TAKE end then
    if exists plane: Plane do
         slot[plane].kind = TAKE & slot[plane].balance = 0
         & exists other: Plane do other != plane & can_lend[other] end
       end then
      return exists plane: Plane do
        slot[plane].kind = TAKE & lender != plane & can_lend[lender]
      end;
    end;
  end;
  return lender = 0;
end;

function order_matters(): boolean;
begin
  return rpq_valid & res_valid & (res_valid -> res_borrowed);
end;

function directed_allows(pick: PickChoice; arrive: Mask): boolean;
begin
  if !DIRECTED then
    return true;
  end;
  switch phase
  case RETURN_QUEUED:
    return pick = 0 & arrive = 0;
  case BORROW_NEXT:
    return pick = PLANES & arrive = 0;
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
    if !res_valid & !rpq_valid & !owes_valid & !rpy_valid & ops_count = 0 & !pick_valid
       & forall plane: Plane do slot[plane].kind = IDLE & held_count[plane] = 0 end then
      phase := SETTLED;
    end;
  case SETTLED:
    phase := FREE;
  else
  end;
end;

ruleset pick: PickChoice; lender: Plane; arrive: Mask; repay_first: boolean do
  rule "clock"
    !draining
    & pick_allowed(pick)
    & lender_choice_needed(lender)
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

rule "start draining"
  !draining & !DIRECTED
==>
begin
  draining := true;
end;

ruleset lender: Plane; repay_first: boolean do
  rule "drain"
    draining & !quiet() & lender_choice_needed(lender) & (repay_first -> order_matters())
  ==>
  begin
    cycle(PLANES, lender, all_arrivals(), repay_first);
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
    stored_balance[plane] := BALANCE;
    stored_loaned[plane] := 0;
    clear_slot(plane);
    can_lend[plane] := lends(BALANCE, 0);
    held_count[plane] := 0;
    for index: HoldIndex do
      undefine held[plane][index];
    end;
    owes[plane] := false;
    queued[plane] := 0;
    repaying[plane] := 0;
    leaving[plane] := 0;
    fabric[plane] := 0;
    for other: Plane do
      ledger[plane][other] := 0;
    end;
  end;
  pick_valid := false;
  undefine pick_plane;
  res_valid := false;
  rpq_valid := false;
  owes_valid := false;
  rpy_valid := false;
  for index: OpIndex do
    undefine ops[index];
  end;
  ops_count := 0;
  lend_ready := true;
  rpq_ready := true;
  phase := FREE;
  draining := false;

  if DIRECTED then
    -- plane 0 owes plane 1 one credit, and one of its returns heads queue 0;
    -- the return leaves for the allocator at the first edge and the tile
    -- picks a request of plane 0 at the same edge
    stored_balance[0] := 0;
    can_lend[0] := false;
    stored_balance[1] := BALANCE - 1;
    stored_loaned[1] := 1;
    can_lend[1] := lends(BALANCE - 1, 1);
    ledger[0][1] := 1;
    owes[0] := true;
    fabric[0] := BALANCE;
    queued[0] := 1;
    phase := RETURN_QUEUED;
  end;
end;

function credits(): 0..8 * CREDITS;
var count: 0..8 * CREDITS;
begin
  count := (res_valid ? 1 : 0) + (rpq_valid ? 1 : 0) + ops_count;
  for plane: Plane do
    count := count + stored_balance[plane] + leaving[plane] + fabric[plane] + queued[plane];
    for index: HoldIndex do
      if index < held_count[plane] then
        count := count + held[plane][index].amount;
      end;
    end;
    if slot[plane].kind = ADD | slot[plane].kind = REPAID then
      count := count + slot[plane].amount;
    end;
  end;
  if rpy_valid then
    count := count + rpy_rest;
    for plane: Plane do
      count := count + rpy_amount[plane];
    end;
  end;
  return count;
end;

function lent_by(lender: Plane): 0..8 * CREDITS;
var count: 0..8 * CREDITS;
begin
  count := 0;
  for plane: Plane do
    count := count + ledger[plane][lender];
  end;
  for index: OpIndex do
    if index < ops_count then
      if ops[index].kind = BORROW & ops[index].lender = lender then
        count := count + 1;
      end;
    end;
  end;
  if res_valid then
    if res_borrowed & res_lender = lender then
      count := count + 1;
    end;
  end;
  if rpy_valid then
    count := count + rpy_amount[lender];
  end;
  for index: HoldIndex do
    if index < held_count[lender] then
      if held[lender][index].lent then
        count := count + held[lender][index].amount;
      end;
    end;
  end;
  if slot[lender].kind = REPAID then
    count := count + slot[lender].amount;
  end;
  return count;
end;

invariant "conservation"
  credits() = CREDITS;

invariant "ownership"
  forall lender: Plane do stored_loaned[lender] = lent_by(lender) end;

invariant "owes follows the ledger"
  forall plane: Plane do
    (owes_valid & owes_plane = plane) | owes[plane] = owed(plane)
  end;

invariant "quiet block is clean"
  quiet() ->
    forall plane: Plane do
      stored_balance[plane] = BALANCE & stored_loaned[plane] = 0 & !owes[plane]
      & forall other: Plane do ledger[plane][other] = 0 end
    end;

invariant "directed case: owes set again and plane 1 repaid"
  phase = SETTLED ->
    owes[0] & ledger[0][1] + ledger[0][2] = 1 & ledger[0][1] = stored_loaned[1];
