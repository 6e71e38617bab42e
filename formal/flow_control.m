-- Link flow-control round trip

-- The eight links are merged into one stream of at most one cell per
-- cycle, the rate at which dispatch takes headers, and every cell waits the
-- longest read phase and header phase.

const
  -- Longest wait for a read phase or a header phase, 7 at full size
  PHASE_WAIT: 3;

  -- Stages a cell passes, in cycles from the upstream take
  SCHEDULER_CYCLES: 3 + PHASE_WAIT;
  EGRESS_CYCLES: 5;
  HEADER_CYCLES: 1 + PHASE_WAIT;

  -- Slots taken after the occupancy that raised level 15
  ROUND_TRIP: SCHEDULER_CYCLES + EGRESS_CYCLES + 1 + HEADER_CYCLES + 4;

  -- 32 slots against a round trip of 28 at full size
  RESERVE: 22;
  STOP_OCCUPANCY: 2;
  SLOTS: STOP_OCCUPANCY + RESERVE;

type
  count_t: 0..SLOTS;
  level_t: enum { GO, STOP };
  message_t: enum { NONE, CELL };

var
  -- This element
  occupancy: count_t;
  occupancy_seen: count_t;
  fill_reg: level_t;
  ingress_reg: message_t;
  header_wait: array [1..HEADER_CYCLES] of message_t;

  -- Upstream element
  upstream_fill_reg: level_t;
  upstream_fill_west: level_t;
  scheduler: array [1..SCHEDULER_CYCLES] of message_t;
  egress_pipe: array [1..EGRESS_CYCLES] of message_t;

startstate "reset"
begin
  occupancy := 0;
  occupancy_seen := 0;
  fill_reg := STOP;
  upstream_fill_reg := STOP;
  upstream_fill_west := STOP;
  ingress_reg := NONE;
  for i: 1..HEADER_CYCLES do
    header_wait[i] := NONE;
  endfor;
  for i: 1..SCHEDULER_CYCLES do
    scheduler[i] := NONE;
  endfor;
  for i: 1..EGRESS_CYCLES do
    egress_pipe[i] := NONE;
  endfor;
end;

function InFlight(): boolean;
begin
  return ingress_reg = CELL
    | exists i: 1..HEADER_CYCLES do header_wait[i] = CELL endexists
    | exists i: 1..SCHEDULER_CYCLES do scheduler[i] = CELL endexists
    | exists i: 1..EGRESS_CYCLES do egress_pipe[i] = CELL endexists;
end;

-- One cycle. The upstream element may take a cell only while the west copy
-- of its fill register shows GO, which its dispatch reads for the bypass,
-- and starts a taken cell whatever the level.
-- This element may free one slot per cycle, as its egress links drain.

ruleset take: 0..1; free: 0..1 do
rule "cycle"
  (take = 0 | upstream_fill_west = GO) & (free = 0 | occupancy > 0)
==>
var
  allocated: 0..1;
begin
  -- Dispatch the header in the route lookup register
  allocated := 0;
  if header_wait[HEADER_CYCLES] = CELL then
    assert occupancy < SLOTS "committed cell found no free slot";
    allocated := 1;
  endif;

  -- Send the fill level over the hop
  upstream_fill_west := upstream_fill_reg;
  upstream_fill_reg := fill_reg;
  if occupancy_seen >= STOP_OCCUPANCY then
    fill_reg := STOP;
  else
    fill_reg := GO;
  endif;
  occupancy_seen := occupancy;
  occupancy := occupancy + allocated - free;

  -- Move the cells one stage on
  for i := HEADER_CYCLES to 2 by -1 do
    header_wait[i] := header_wait[i - 1];
  endfor;
  header_wait[1] := ingress_reg;
  ingress_reg := egress_pipe[EGRESS_CYCLES];
  for i := EGRESS_CYCLES to 2 by -1 do
    egress_pipe[i] := egress_pipe[i - 1];
  endfor;
  egress_pipe[1] := scheduler[SCHEDULER_CYCLES];
  for i := SCHEDULER_CYCLES to 2 by -1 do
    scheduler[i] := scheduler[i - 1];
  endfor;
  if take = 1 then
    scheduler[1] := CELL;
  else
    scheduler[1] := NONE;
  endif;
endrule;
endruleset;

liveness "stop released"
  fill_reg = GO;

liveness "upstream takes cells again"
  upstream_fill_reg = GO;

liveness "every committed cell dispatched"
  !InFlight();

invariant "occupancy within the round trip of the stop"
  occupancy <= STOP_OCCUPANCY + ROUND_TRIP;

cover "occupancy reaches the stop plus the round trip"
  occupancy = STOP_OCCUPANCY + ROUND_TRIP;

cover "upstream stopped with cells in flight"
  upstream_fill_reg = STOP & InFlight();
