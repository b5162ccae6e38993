-- Slot protocol of the ring: token, credit, insertion, removal, returned
-- and unclaimed cells, and the token master's rules

const
  NODES : 3;              -- node 0 is the token master
  SLOTS : 4;              -- slots on the ring at start
  MAX_SLOTS : 5;
  LINK_SLOTS : 3;         -- MAX_SLOTS less one slot on each other link
  QUOTA : 1;
  TOKEN_TIMEOUT : 2;      -- rotations
  UNMEASURED_LIMIT : 6;   -- stands in for 4096 slots while R is unknown
  MAX_COUNT : 10;
  MAX_CELLS : 2;          -- cells per source and destination
  MAX_FAULTS : 1;

  -- Fault kinds that a run may use
  FAULT_CRC : true;
  FAULT_SLIP : true;
  FAULT_DISABLE : true;
  FAULT_RESET : true;
  REENABLE : false;       -- a disabled node may be enabled again

  -- After a start-up the master removes every token for UNMEASURED_LIMIT
  -- slots before it starts its own. The interface specification does not
  -- have this rule yet, and the model notes explain it.
  START_PURGE : true;

type
  node_t : 0..NODES - 1;
  dest_t : 0..NODES;       -- NODES is an ID that no node carries
  choice_t : 0..NODES + 1; -- a destination, or NODES + 1 for no cell staged
  seq_t : 0..MAX_CELLS - 1;
  count_t : 0..MAX_COUNT;
  credit_t : 0..QUOTA;
  position_t : 0..LINK_SLOTS - 1;
  fill_t : 0..LINK_SLOTS;
  total_t : 0..NODES * MAX_SLOTS;

  slot_t : record
    full : boolean;
    token : boolean;
    monitor : boolean;
    crc_bad : boolean;
    src : node_t;
    dst : dest_t;
    seq : seq_t;
  end;

  link_t : record
    fill : fill_t;
    slots : array [position_t] of slot_t;
  end;

  cell_state_t : enum { UNUSED, WAITING, ON_RING, DELIVERED, LOST_COUNTED, LOST_IN_RESET };

  master_mode_t : enum { STARTING, MEASURING, RUNNING, PURGING };

var
  -- Link n carries slots from node n to the next node
  links : array [node_t] of link_t;
  enabled : array [node_t] of boolean;
  in_reset : array [node_t] of boolean;
  credit : array [node_t] of credit_t;
  cells : array [node_t] of array [dest_t] of array [seq_t] of cell_state_t;
  faults : 0..MAX_FAULTS;

  master_mode : master_mode_t;
  rotation : count_t;      -- R, zero while unknown
  since_token : count_t;   -- slots sent since the last one with the token
  purge_left : count_t;

-- Traffic: cells that each source sends to each destination
function traffic(source : node_t; dest : dest_t) : 0..MAX_CELLS;
begin
  if source = 0 & dest = 1 then return 1; endif;
  if source = 1 & dest = 2 then return 2; endif;
  if source = 1 & dest = NODES then return 1; endif;
  if source = 2 & dest = 0 then return 1; endif;
  return 0;
end;

function input_link(node : node_t) : node_t;
begin
  if node = 0 then
    return NODES - 1;
  endif;
  return node - 1;
end;

function slot_total() : total_t;
var total : total_t;
begin
  total := 0;
  for n : node_t do
    total := total + links[n].fill;
  endfor;
  return total;
end;

function token_total() : total_t;
var total : total_t;
begin
  total := 0;
  for n : node_t do
    for p : position_t do
      if p < links[n].fill then
        if links[n].slots[p].token & !links[n].slots[p].crc_bad then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

function has_waiting(node : node_t; dest : dest_t) : boolean;
begin
  for s : seq_t do
    if cells[node][dest][s] = WAITING then
      return true;
    endif;
  endfor;
  return false;
end;

function chosen(node : node_t; choice : choice_t) : boolean;
begin
  if choice = NODES + 1 then
    return true;
  endif;
  return has_waiting(node, choice);
end;

function pick(choice0 : choice_t; choice1 : choice_t; choice2 : choice_t; node : node_t) : choice_t;
begin
  if node = 0 then return choice0; endif;
  if node = 1 then return choice1; endif;
  return choice2;
end;

-- Slot helpers
procedure make_empty(var slot : slot_t; token : boolean);
begin
  slot.full := false;
  slot.token := token;
  slot.crc_bad := false;
  undefine slot.monitor;
  undefine slot.src;
  undefine slot.dst;
  undefine slot.seq;
end;

procedure pop_input(node : node_t; var slot : slot_t);
var link : node_t;
begin
  link := input_link(node);
  slot := links[link].slots[0];
  for p : position_t do
    if p + 1 < links[link].fill then
      links[link].slots[p] := links[link].slots[p + 1];
    endif;
  endfor;
  undefine links[link].slots[links[link].fill - 1];
  links[link].fill := links[link].fill - 1;
end;

procedure push_output(node : node_t; slot : slot_t);
begin
  assert links[node].fill < LINK_SLOTS "link overflow";
  links[node].slots[links[node].fill] := slot;
  links[node].fill := links[node].fill + 1;
end;

-- Ghost accounting of a cell that leaves the ring
procedure retire(slot : slot_t; outcome : cell_state_t);
begin
  assert cells[slot.src][slot.dst][slot.seq] = ON_RING "cell that the ring does not hold";
  cells[slot.src][slot.dst][slot.seq] := outcome;
end;

procedure deliver(slot : slot_t);
begin
  assert cells[slot.src][slot.dst][slot.seq] = ON_RING "cell delivered twice";
  for later : seq_t do
    if later > slot.seq then
      assert cells[slot.src][slot.dst][later] != DELIVERED "cells delivered out of order";
    endif;
  endfor;
  cells[slot.src][slot.dst][slot.seq] := DELIVERED;
end;

procedure master_restart();
begin
  rotation := 0;
  since_token := 0;
  if START_PURGE then
    master_mode := PURGING;
    purge_left := UNMEASURED_LIMIT;
  else
    master_mode := STARTING;
    purge_left := 0;
  endif;
end;

-- Token master, on the slot that it is about to send
procedure master_token(var slot : slot_t);
var count : count_t;
begin
  if slot.token then
    count := (since_token < MAX_COUNT) ? since_token + 1 : MAX_COUNT;
    switch master_mode
    case PURGING:
      slot.token := false;
    case STARTING, MEASURING:
      rotation := count;
      since_token := 0;
      master_mode := RUNNING;
    case RUNNING:
      -- One slot of tolerance for an elastic slip
      if count + 1 >= rotation then
        rotation := count;
        since_token := 0;
      else
        slot.token := false;
        purge_left := (2 * rotation <= MAX_COUNT) ? 2 * rotation : MAX_COUNT;
        rotation := 0;
        master_mode := PURGING;
      endif;
    endswitch;
  elsif master_mode = STARTING then
    slot.token := true;
    since_token := 0;
    master_mode := MEASURING;
  endif;

  if !slot.token then
    if since_token < MAX_COUNT then
      since_token := since_token + 1;
    endif;
    if master_mode = PURGING then
      purge_left := purge_left - 1;
      if purge_left = 0 then
        master_mode := STARTING;
      endif;
    elsif master_mode = MEASURING & since_token >= UNMEASURED_LIMIT then
      master_mode := STARTING;
    elsif master_mode = RUNNING & (since_token >= TOKEN_TIMEOUT * rotation | since_token = MAX_COUNT) then
      master_mode := STARTING;
    endif;
  endif;
end;

-- One slot through one node, with the decision cases in the order of the
-- interface specification
procedure step(node : node_t; choice : choice_t; var slot : slot_t);
var
  may_insert : boolean;
  seq : seq_t;
  found : boolean;
begin
  may_insert := false;

  if in_reset[node] then
    -- The transmit register sends zeros, an empty slot with the token clear
    if slot.full then
      retire(slot, LOST_IN_RESET);
    endif;
    make_empty(slot, false);
    return;
  endif;

  if slot.full then
    assert cells[slot.src][slot.dst][slot.seq] = ON_RING "slot with a cell that is not on the ring";
  endif;

  if slot.crc_bad then
    if slot.full then
      retire(slot, LOST_COUNTED);
    endif;
    make_empty(slot, false);
  elsif !slot.full then
    may_insert := true;
  elsif enabled[node] & slot.dst = node then
    deliver(slot);
    make_empty(slot, slot.token);
    may_insert := true;
  elsif enabled[node] & slot.src = node then
    retire(slot, LOST_COUNTED);
    make_empty(slot, slot.token);
    may_insert := true;
  elsif node = 0 & slot.monitor then
    retire(slot, LOST_COUNTED);
    make_empty(slot, slot.token);
  endif;

  if node = 0 then
    master_token(slot);
  endif;

  if enabled[node] & slot.token then
    credit[node] := QUOTA;
  endif;

  if enabled[node] & choice != NODES + 1 & may_insert & credit[node] > 0 then
    found := false;
    for s : seq_t do
      if !found & cells[node][choice][s] = WAITING then
        seq := s;
        found := true;
      endif;
    endfor;
    assert found "insertion without a waiting cell";
    slot.full := true;
    slot.src := node;
    slot.dst := choice;
    slot.seq := seq;
    slot.monitor := false;
    cells[node][choice][seq] := ON_RING;
    credit[node] := credit[node] - 1;
  endif;

  if node = 0 & slot.full then
    slot.monitor := true;
  endif;
end;

-- Start: every slot empty, spread over the links in each possible way
ruleset first : 1..SLOTS - 2; second : 1..SLOTS - 2 do
  startstate "slots on the links"
  begin
    for n : node_t do
      links[n].fill := 0;
      for p : position_t do
        undefine links[n].slots[p];
      endfor;
      enabled[n] := true;
      in_reset[n] := false;
      credit[n] := 0;
      for d : dest_t do
        for s : seq_t do
          cells[n][d][s] := (s < traffic(n, d)) ? WAITING : UNUSED;
        endfor;
      endfor;
    endfor;
    for p : position_t do
      if p < first then
        make_empty(links[0].slots[p], false);
      endif;
      if p < second then
        make_empty(links[1].slots[p], false);
      endif;
      if p + first + second < SLOTS then
        make_empty(links[2].slots[p], false);
      endif;
    endfor;
    links[0].fill := first;
    links[1].fill := second;
    links[2].fill := (first + second < SLOTS) ? SLOTS - first - second : 0;
    faults := 0;
    master_restart();
  end;
endruleset;

-- Every link holds at least one slot, so that all nodes can pass one slot
-- per slot time
assume "links hold a slot"
  forall n : node_t do links[n].fill >= 1 endforall;

-- Every node passes one slot per slot time, as on the ring. The choice is
-- the destination of the staged cell that the node offers.
ruleset choice0 : choice_t; choice1 : choice_t; choice2 : choice_t do
  rule "slot time"
    chosen(0, choice0) & chosen(1, choice1) & chosen(2, choice2)
  ==>
  var passing : array [node_t] of slot_t;
  begin
    for n : node_t do
      pop_input(n, passing[n]);
    endfor;
    for n : node_t do
      step(n, pick(choice0, choice1, choice2, n), passing[n]);
    endfor;
    for n : node_t do
      push_output(n, passing[n]);
    endfor;
  end;
endruleset;

-- Faults
ruleset link : node_t; position : position_t do
  rule "header CRC error"
    FAULT_CRC & faults < MAX_FAULTS & position < links[link].fill
  ==>
  begin
    links[link].slots[position].crc_bad := true;
    faults := faults + 1;
  end;
endruleset;

ruleset node : node_t do
  rule "elastic slip adds an empty slot"
    FAULT_SLIP & faults < MAX_FAULTS & slot_total() < MAX_SLOTS & links[node].fill < LINK_SLOTS
  ==>
  var slot : slot_t;
  begin
    make_empty(slot, false);
    push_output(node, slot);
    faults := faults + 1;
  end;

  rule "elastic slip skips an empty slot"
    FAULT_SLIP & faults < MAX_FAULTS & links[input_link(node)].fill > 1
    & !links[input_link(node)].slots[0].full & !links[input_link(node)].slots[0].token
    & !links[input_link(node)].slots[0].crc_bad
  ==>
  var slot : slot_t;
  begin
    pop_input(node, slot);
    faults := faults + 1;
  end;

  -- Without REENABLE the node stays disabled for the rest of the run, as
  -- when software brings it back under another ID
  rule "configuration reset disables a node"
    FAULT_DISABLE & faults < MAX_FAULTS & node != 0 & enabled[node]
  ==>
  begin
    enabled[node] := false;
    faults := faults + 1;
  end;

  rule "node enabled again"
    REENABLE & !enabled[node]
  ==>
  begin
    enabled[node] := true;
  end;

  rule "ring reset asserted"
    FAULT_RESET & faults < MAX_FAULTS & !in_reset[node]
  ==>
  begin
    in_reset[node] := true;
    credit[node] := 0;
    if node = 0 then
      master_restart();
    endif;
    faults := faults + 1;
  end;

  rule "ring reset released"
    in_reset[node]
  ==>
  begin
    in_reset[node] := false;
  end;
endruleset;

-- Ownership: as many full slots as cells on the ring, each of them on the
-- ring, and no two slots with the same cell
function ownership_holds() : boolean;
var
  full_slots : total_t;
  on_ring : total_t;
  slot : slot_t;
  other : slot_t;
begin
  full_slots := 0;
  for n : node_t do
    for p : position_t do
      if p < links[n].fill & links[n].slots[p].full then
        slot := links[n].slots[p];
        if cells[slot.src][slot.dst][slot.seq] != ON_RING then
          return false;
        endif;
        full_slots := full_slots + 1;
        for m : node_t do
          for q : position_t do
            if (m > n | (m = n & q > p)) & q < links[m].fill & links[m].slots[q].full then
              other := links[m].slots[q];
              if other.src = slot.src & other.dst = slot.dst & other.seq = slot.seq then
                return false;
              endif;
            endif;
          endfor;
        endfor;
      endif;
    endfor;
  endfor;
  on_ring := 0;
  for n : node_t do
    for d : dest_t do
      for s : seq_t do
        if cells[n][d][s] = ON_RING then
          on_ring := on_ring + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return full_slots = on_ring;
end;

invariant "ownership"
  ownership_holds();

-- Every cell is eventually delivered or counted. A disabled node keeps
-- its waiting cells.
liveness "cells settle"
  forall n : node_t do
    forall d : dest_t do
      forall s : seq_t do
        cells[n][d][s] = UNUSED | cells[n][d][s] = DELIVERED
        | cells[n][d][s] = LOST_COUNTED | cells[n][d][s] = LOST_IN_RESET
        | (cells[n][d][s] = WAITING & !enabled[n])
      endforall
    endforall
  endforall;

-- The master always gets back to exactly one token
liveness "one token"
  token_total() = 1 & master_mode = RUNNING;
