-- Slot and selection pipeline

const
  PHASES: 8;

  -- Link numbers of the two modeled ingress and egress links. The ingress
  -- links must not be adjacent, so that a header load and a dispatch never
  -- fall in one cycle.
  INGRESS_FIRST: 0;
  INGRESS_SECOND: 2;
  EGRESS_FIRST: 0;
  EGRESS_SECOND: 1;

  BANKS: 2;
  SLOTS: 4;
  STAMPS: 4;
  FILL_STOP: 15;

  -- Repeater stations between the winner register and the bank clear input
  LOOP_STATIONS: 0;

  -- The order bookkeeping multiplies the states by about 12, so a run
  -- checks order or the liveness property, not both.
  ORDER_CHECKS: true;

  -- A cell dispatched at least 10 cycles before a read issue on its link
  -- must not be passed by a younger cell. The check runs in the cycle
  -- before the issue, when such a cell has been held for 9 cycles.
  ORDER_AGE: 9;

type
  phase_t: 0..PHASES-1;
  port_t: 0..1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  stamp_t: 0..STAMPS-1;
  count_t: 0..SLOTS;
  age_t: 0..ORDER_AGE;
  mask_t: 0..3;
  fill_t: 0..2;
  level_t: 0..FILL_STOP;
  load_t: 0..511;
  life_t: enum { FREE, ALLOCATED, ELIGIBLE, SELECTED, HELD };

  slot_reg_t: record
    valid: boolean;
    slot: slot_t;
  end;

  lookup_t: record
    valid: boolean;
    mask: mask_t;
    stamp: stamp_t;
  end;

  header_t: record
    valid: boolean;
    slot: slot_t;
    link: port_t;
    stamp: stamp_t;
    eligible: boolean;
  end;

  entry_t: record
    eligible: boolean;
    link: port_t;
    stamp: stamp_t;
  end;

  candidate_t: record
    valid: boolean;
    slot: slot_t;
    stamp: stamp_t;
  end;

  -- Reference state of each slot, not hardware
  cell_t: record
    life: life_t;
    link: port_t;
    stamp: stamp_t;
    ingress: port_t;
    age: age_t;
    earlier: array [slot_t] of boolean;
  end;

var
  phase: phase_t;
  lookup_reg: lookup_t;
  free_map: array [slot_t] of boolean;
  queued: array [port_t] of count_t;
  dispatch_reg: header_t;
  header_reg: header_t;
  slot_table: array [slot_t] of entry_t;
  write_reg: array [port_t] of slot_reg_t;
  candidate: array [port_t] of array [bank_t] of candidate_t;
  winner: array [port_t] of slot_reg_t;
  clear_reg: array [port_t] of slot_reg_t;
  scheduler: array [port_t] of slot_reg_t;
  read_reg: array [port_t] of slot_reg_t;
  sram_live: array [bank_t] of array [slot_t] of boolean;
  cell: array [slot_t] of cell_t;

-- Link numbers and phases

function IngressLink(k: port_t): phase_t;
begin
  if k = 0 then
    return INGRESS_FIRST;
  else
    return INGRESS_SECOND;
  endif;
end;

function EgressLink(k: port_t): phase_t;
begin
  if k = 0 then
    return EGRESS_FIRST;
  else
    return EGRESS_SECOND;
  endif;
end;

function IngressAt(k: port_t; offset: 0..31): boolean;
begin
  return phase = (IngressLink(k) + offset) % PHASES;
end;

function EgressAt(k: port_t; offset: 0..31): boolean;
begin
  return phase = (EgressLink(k) + offset) % PHASES;
end;

function HeaderLoading(): boolean;
begin
  return phase = (INGRESS_FIRST + 5) % PHASES
       | phase = (INGRESS_SECOND + 5) % PHASES;
end;

function Dispatching(): boolean;
begin
  return phase = (INGRESS_FIRST + 6) % PHASES
       | phase = (INGRESS_SECOND + 6) % PHASES;
end;

function Merging(): boolean;
begin
  return phase = (EGRESS_FIRST + 5) % PHASES
       | phase = (EGRESS_SECOND + 5) % PHASES;
end;

function DispatchPort(): port_t;
begin
  if IngressAt(0, 6) then
    return 0;
  else
    return 1;
  endif;
end;

-- Timestamps, masks and fills

function Older(a: stamp_t; b: stamp_t): boolean;
var
  distance: 0..STAMPS-1;
begin
  distance := (b + STAMPS - a) % STAMPS;
  return distance >= 1 & distance < STAMPS / 2;
end;

function WithinAgeBound(a: stamp_t; b: stamp_t): boolean;
begin
  return a = b | Older(a, b) | Older(b, a);
end;

function Allows(mask: mask_t; k: port_t): boolean;
begin
  if k = 0 then
    return mask % 2 = 1;
  else
    return mask >= 2;
  endif;
end;

function Level(f: fill_t): level_t;
begin
  if f = 2 then
    return FILL_STOP;
  else
    return f;
  endif;
end;

function BankOf(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function Held(s: slot_t): boolean;
begin
  return cell[s].life != FREE;
end;

function HeldFor(j: port_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for s: slot_t do
    if Held(s) then
      if cell[s].link = j then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- Environment choices that matter in a cycle

-- A new header is at most one tick from every held cell, which is the
-- 2047-tick age bound at two bits. With no cell held only 0 is tried.
function StampAllowed(mask: mask_t; stamp: stamp_t): boolean;
begin
  if mask = 0 | forall s: slot_t do !Held(s) endforall then
    return stamp = 0;
  endif;
  return forall s: slot_t do
    !Held(s) | WithinAgeBound(stamp, cell[s].stamp)
  endforall;
end;

-- Levels 0 and 1 only order two allowed links, so one link sees 0 or 15
function FillAllowed(accepted: boolean; j: port_t; fill: fill_t): boolean;
begin
  if accepted & lookup_reg.mask = 3 then
    return true;
  elsif (accepted & Allows(lookup_reg.mask, j)) | EgressAt(j, 5) then
    return fill != 1;
  else
    return fill = 0;
  endif;
end;

function DispatchAllowed(choice: slot_t; fill_first: fill_t;
                         fill_second: fill_t): boolean;
var
  accepted: boolean;
begin
  accepted := lookup_reg.valid & exists s: slot_t do free_map[s] endexists;
  if accepted then
    if !free_map[choice] then
      return false;
    endif;
  elsif choice != 0 then
    return false;
  endif;
  return FillAllowed(accepted, 0, fill_first)
       & FillAllowed(accepted, 1, fill_second);
end;

-- Undefine every field that nothing reads

procedure ClearSlotReg(var r: slot_reg_t);
begin
  r.valid := false;
  undefine r.slot;
end;

procedure Tidy();
begin
  if !lookup_reg.valid then
    undefine lookup_reg;
    lookup_reg.valid := false;
  endif;
  if !dispatch_reg.valid then
    undefine dispatch_reg;
    dispatch_reg.valid := false;
  endif;
  if !header_reg.valid then
    undefine header_reg;
    header_reg.valid := false;
  endif;
  for k: port_t do
    if !write_reg[k].valid then ClearSlotReg(write_reg[k]); endif;
    if !winner[k].valid then ClearSlotReg(winner[k]); endif;
    if !clear_reg[k].valid then ClearSlotReg(clear_reg[k]); endif;
    if !scheduler[k].valid then ClearSlotReg(scheduler[k]); endif;
    if !read_reg[k].valid then ClearSlotReg(read_reg[k]); endif;
    for b: bank_t do
      if !candidate[k][b].valid then
        undefine candidate[k][b];
        candidate[k][b].valid := false;
      endif;
    endfor;
  endfor;
  for s: slot_t do
    if !slot_table[s].eligible then
      undefine slot_table[s];
      slot_table[s].eligible := false;
    endif;
    if !Held(s) then
      undefine cell[s];
      cell[s].life := FREE;
      for t: slot_t do
        if ORDER_CHECKS & Held(t) then
          cell[t].earlier[s] := false;
        endif;
      endfor;
    endif;
  endfor;
end;

-- Shift every timestamp so that the oldest held cell has timestamp 0. The
-- compare is modulo STAMPS, so the shift changes no decision and only merges
-- states that differ by a constant offset.

procedure Shift(var stamp: stamp_t; base: stamp_t);
begin
  stamp := (stamp + STAMPS - base) % STAMPS;
end;

procedure Normalize();
var
  base: stamp_t;
  found: boolean;
begin
  found := false;
  if lookup_reg.valid then
    found := true;
    base := lookup_reg.stamp;
  endif;
  for s: slot_t do
    if Held(s) then
      if !found | Older(cell[s].stamp, base) then
        found := true;
        base := cell[s].stamp;
      endif;
    endif;
  endfor;
  if !found | base = 0 then
    return;
  endif;

  if lookup_reg.valid then
    Shift(lookup_reg.stamp, base);
  endif;
  if dispatch_reg.valid then
    Shift(dispatch_reg.stamp, base);
  endif;
  if header_reg.valid then
    Shift(header_reg.stamp, base);
  endif;
  for s: slot_t do
    if Held(s) then
      Shift(cell[s].stamp, base);
    endif;
    if slot_table[s].eligible then
      Shift(slot_table[s].stamp, base);
    endif;
  endfor;
  for k: port_t do
    for b: bank_t do
      if candidate[k][b].valid then
        Shift(candidate[k][b].stamp, base);
      endif;
    endfor;
  endfor;
end;

startstate "reset"
begin
  phase := 0;
  lookup_reg.valid := false;
  dispatch_reg.valid := false;
  header_reg.valid := false;
  for s: slot_t do
    free_map[s] := true;
    cell[s].life := FREE;
    slot_table[s].eligible := false;
    for b: bank_t do
      sram_live[b][s] := false;
    endfor;
  endfor;
  for k: port_t do
    queued[k] := 0;
    write_reg[k].valid := false;
    winner[k].valid := false;
    clear_reg[k].valid := false;
    scheduler[k].valid := false;
    read_reg[k].valid := false;
    for b: bank_t do
      candidate[k][b].valid := false;
    endfor;
  endfor;
  Tidy();
end;

-- One core clock cycle. The arguments are the header that the route lookup
-- register loads at the end of the cycle (mask 0 for no cell or an
-- unroutable one), the free slot that dispatch picks, and the egress fill
-- levels seen in the cycle.

procedure Cycle(mask: mask_t; stamp: stamp_t; choice: slot_t;
                fill_first: fill_t; fill_second: fill_t);
var
  old_free: array [slot_t] of boolean;
  old_queued: array [port_t] of count_t;
  old_scheduler: array [port_t] of slot_reg_t;
  old_dispatch: header_t;
  level: array [port_t] of level_t;
  write_slot: array [bank_t] of slot_reg_t;
  read_slot: array [bank_t] of slot_reg_t;
  cleared: array [slot_t] of boolean;
  loaded: array [port_t] of boolean;
  best: candidate_t;
  taken: slot_t;
  k: port_t;
  link: port_t;
  load: load_t;
  best_load: load_t;
  bypass: boolean;
begin
  old_free := free_map;
  old_queued := queued;
  old_scheduler := scheduler;
  old_dispatch := dispatch_reg;
  level[0] := Level(fill_first);
  level[1] := Level(fill_second);

  -- Write and read the SRAMs at the end of each bank input cycle
  for b: bank_t do
    write_slot[b].valid := false;
    read_slot[b].valid := false;
    for i: port_t do
      if write_reg[i].valid & IngressAt(i, b + 1) then
        write_slot[b] := write_reg[i];
      endif;
      if read_reg[i].valid & EgressAt(i, b + 1) then
        read_slot[b] := read_reg[i];
      endif;
    endfor;
    if write_slot[b].valid & read_slot[b].valid then
      assert write_slot[b].slot != read_slot[b].slot
        "read and write of one address share an edge";
    endif;
    if read_slot[b].valid then
      assert sram_live[b][read_slot[b].slot] "read before its write";
      sram_live[b][read_slot[b].slot] := false;
    endif;
    if write_slot[b].valid then
      assert !sram_live[b][write_slot[b].slot] "write before the old read";
      sram_live[b][write_slot[b].slot] := true;
    endif;
  endfor;
  for i: port_t do
    if IngressAt(i, BANKS) then
      write_reg[i].valid := false;
    endif;
    if EgressAt(i, BANKS) then
      read_reg[i].valid := false;
    endif;
  endfor;

  -- Sample the slot table for link j in phase j + 1
  for j: port_t do
    if EgressAt(j, 1) then
      for b: bank_t do
        candidate[j][b].valid := false;
        for s: slot_t do
          if BankOf(s) = b & slot_table[s].eligible then
            if slot_table[s].link = j then
              if !candidate[j][b].valid
                 | Older(slot_table[s].stamp, candidate[j][b].stamp) then
                candidate[j][b].valid := true;
                candidate[j][b].slot := s;
                candidate[j][b].stamp := slot_table[s].stamp;
              endif;
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endfor;

  -- Merge in phase j + 5, taken only on a request
  for j: port_t do
    if EgressAt(j, 5) then
      best := candidate[j][0];
      if candidate[j][1].valid then
        if !best.valid | Older(candidate[j][1].stamp, best.stamp) then
          best := candidate[j][1];
        endif;
      endif;
      if best.valid & !scheduler[j].valid & level[j] < FILL_STOP then
        taken := best.slot;
        assert cell[taken].life = ELIGIBLE "slot selected twice";
        cell[taken].life := SELECTED;
        winner[j].valid := true;
        winner[j].slot := taken;
        clear_reg[j] := winner[j];
      endif;
      for b: bank_t do
        candidate[j][b].valid := false;
      endfor;
    endif;
  endfor;

  -- Issue the read in phase j from the cell held one cycle earlier
  for j: port_t do
    if EgressAt(j, 7) & old_scheduler[j].valid then
      taken := old_scheduler[j].slot;
      assert cell[taken].life = HELD & !free_map[taken] "slot freed twice";
      for a: slot_t do
        if ORDER_CHECKS & a != taken & Held(a) then
          if cell[a].link = j & cell[a].age = ORDER_AGE then
            assert !Older(cell[a].stamp, cell[taken].stamp)
              "younger cell passed an older one";
          endif;
          assert !cell[taken].earlier[a] "cells of one flow out of order";
        endif;
      endfor;
      cell[taken].life := FREE;
      free_map[taken] := true;
      read_reg[j] := old_scheduler[j];
      scheduler[j].valid := false;
    endif;
  endfor;

  -- Load a scheduler from its winner or from a bypass
  for j: port_t do
    loaded[j] := false;
    if EgressAt(j, 6) & winner[j].valid then
      assert !old_scheduler[j].valid "scheduler overrun";
      taken := winner[j].slot;
      assert cell[taken].life = SELECTED "scheduler took an unselected slot";
      cell[taken].life := HELD;
      scheduler[j] := winner[j];
      winner[j].valid := false;
      loaded[j] := true;
    endif;
  endfor;
  if old_dispatch.valid & !old_dispatch.eligible then
    link := old_dispatch.link;
    assert !old_scheduler[link].valid "scheduler overrun";
    assert !loaded[link] "bypass and winner meet";
    taken := old_dispatch.slot;
    assert cell[taken].life = ALLOCATED "bypass of a slot not allocated";
    cell[taken].life := HELD;
    scheduler[link].valid := true;
    scheduler[link].slot := taken;
  endif;

  -- Decrement a queued count one cycle after its read issue
  for j: port_t do
    if EgressAt(j, 0) & read_reg[j].valid then
      queued[j] := queued[j] - 1;
    endif;
  endfor;

  -- Update the slot table, clears first
  for s: slot_t do
    cleared[s] := false;
  endfor;
  for j: port_t do
    if clear_reg[j].valid & EgressAt(j, 7 + LOOP_STATIONS) then
      taken := clear_reg[j].slot;
      assert slot_table[taken].eligible "clear of an ineligible slot";
      slot_table[taken].eligible := false;
      cleared[taken] := true;
      clear_reg[j].valid := false;
    endif;
  endfor;
  if header_reg.valid then
    taken := header_reg.slot;
    assert !cleared[taken] "header and clear of one slot in a cycle";
    assert !slot_table[taken].eligible "header for an eligible slot";
    if header_reg.eligible then
      assert cell[taken].life = ALLOCATED "header for a slot not allocated";
      cell[taken].life := ELIGIBLE;
      slot_table[taken].eligible := true;
      slot_table[taken].link := header_reg.link;
      slot_table[taken].stamp := header_reg.stamp;
    endif;
  endif;
  header_reg := old_dispatch;

  -- Dispatch in phase i + 6 to the allowed link with the least load
  dispatch_reg.valid := false;
  if Dispatching() & lookup_reg.valid
     & exists s: slot_t do old_free[s] endexists then
    k := DispatchPort();
    best_load := 511;
    for j: port_t do
      if Allows(lookup_reg.mask, j) then
        load := 16 * level[j] + old_queued[j];
        if load < best_load then
          best_load := load;
          link := j;
        endif;
      endif;
    endfor;
    taken := choice;
    assert cell[taken].life = FREE "slot allocated twice";
    bypass := old_queued[link] = 0 & level[link] < FILL_STOP;
    if ORDER_CHECKS then
      for a: slot_t do
        cell[taken].earlier[a] := Held(a)
          & cell[a].ingress = k & cell[a].link = link
          & Older(cell[a].stamp, lookup_reg.stamp);
      endfor;
      cell[taken].ingress := k;
      cell[taken].age := 0;
    endif;
    cell[taken].life := ALLOCATED;
    cell[taken].link := link;
    cell[taken].stamp := lookup_reg.stamp;
    free_map[taken] := false;
    queued[link] := queued[link] + 1;
    dispatch_reg.valid := true;
    dispatch_reg.slot := taken;
    dispatch_reg.link := link;
    dispatch_reg.stamp := lookup_reg.stamp;
    dispatch_reg.eligible := !bypass;
    write_reg[k].valid := true;
    write_reg[k].slot := taken;
  endif;

  -- Load the route lookup register in phase i + 5
  lookup_reg.valid := mask != 0;
  lookup_reg.mask := mask;
  lookup_reg.stamp := stamp;

  -- Age every held cell
  if ORDER_CHECKS then
    for s: slot_t do
      if Held(s) & cell[s].age < ORDER_AGE then
        cell[s].age := cell[s].age + 1;
      endif;
    endfor;
  endif;

  phase := (phase + 1) % PHASES;
  Tidy();
  Normalize();
end;

rule "idle cycle"
  !HeaderLoading() & !Dispatching() & !Merging()
==>
begin
  Cycle(0, 0, 0, 0, 0);
endrule;

ruleset stop: 0..1 do
rule "merge cycle"
  !HeaderLoading() & !Dispatching() & Merging()
==>
begin
  if EgressAt(0, 5) then
    Cycle(0, 0, 0, 2 * stop, 0);
  else
    Cycle(0, 0, 0, 0, 2 * stop);
  endif;
endrule;
endruleset;

ruleset mask: mask_t; stamp: stamp_t; stop: 0..1 do
rule "header cycle"
  HeaderLoading() & !Dispatching()
  & (stop = 0 | Merging()) & StampAllowed(mask, stamp)
==>
begin
  if EgressAt(0, 5) then
    Cycle(mask, stamp, 0, 2 * stop, 0);
  else
    Cycle(mask, stamp, 0, 0, 2 * stop);
  endif;
endrule;
endruleset;

ruleset choice: slot_t; fill_first: fill_t; fill_second: fill_t do
rule "dispatch cycle"
  Dispatching() & !HeaderLoading()
  & DispatchAllowed(choice, fill_first, fill_second)
==>
begin
  Cycle(0, 0, choice, fill_first, fill_second);
endrule;
endruleset;

-- Ownership and counts

invariant "header load and dispatch phases differ"
  !(HeaderLoading() & Dispatching());

invariant "free map matches the slot owners"
  forall s: slot_t do
    free_map[s] = !Held(s)
  endforall;

invariant "queued count is exact"
  forall j: port_t do
    queued[j] = HeldFor(j) + (EgressAt(j, 0) & read_reg[j].valid ? 1 : 0)
  endforall;

ruleset s: slot_t do
  liveness "every cell leaves" ORDER_CHECKS | !Held(s);
endruleset;

-- Cases the run must reach

cover "bypass cell in the dispatch register"
  dispatch_reg.valid & !dispatch_reg.eligible;

cover "two banks offer a candidate"
  Merging() & exists j: port_t do
    EgressAt(j, 5) & candidate[j][0].valid & candidate[j][1].valid
  endexists;

cover "read issued while its write is in flight"
  exists j: port_t do exists i: port_t do
    read_reg[j].valid & write_reg[i].valid
    & read_reg[j].slot = write_reg[i].slot
  endexists endexists;

cover "slot allocated while its old read is in flight"
  exists j: port_t do
    read_reg[j].valid & dispatch_reg.valid
    & read_reg[j].slot = dispatch_reg.slot
  endexists;

cover "every slot held"
  forall s: slot_t do Held(s) endforall;
