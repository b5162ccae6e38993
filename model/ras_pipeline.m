-- Reassembly context pipeline, cycle by cycle: context and link tables with
-- the macro's read and write timing, open flags, free list, ready list and
-- the list of dropped cells

const
  CONTEXTS : 2;
  CELLS : 3;
  SEQ_SPAN : 2;          -- sequence numbers modulo SEQ_SPAN
  QUEUE_DEPTH : 2;       -- writes that one decision can queue

  -- Use the context decided in the previous frame when it is the same one
  BYPASS : true;

type
  context_t : 0..CONTEXTS - 1;
  cell_t : 0..CELLS - 1;
  seq_t : 0..SEQ_SPAN - 1;
  phase_t : 0..3;
  cell_count_t : 0..CELLS;

  context_word_t : record
    head : cell_t;
    tail : cell_t;
    next_seq : seq_t;
  end;

  -- Port 0 writes either a context or a link
  write_t : record
    to_context : boolean;
    context : context_t;
    cell : cell_t;
    context_word : context_word_t;
    link : cell_t;
  end;

  read_kind_t : enum { READ_CONTEXT, READ_READY, READ_GARBAGE };

  read_t : record
    valid : boolean;
    kind : read_kind_t;
    poisoned : boolean;
    context_word : context_word_t;
    link : cell_t;
    address : cell_t;
  end;

  descriptor_t : record
    valid : boolean;
    has_cell : boolean;
    cell : cell_t;
    context : context_t;
    seq : seq_t;
    first : boolean;
    last : boolean;
    crc_ok : boolean;
    -- outcome by the rules of the interface specification
    expect_accept : boolean;
    expect_drop_open : boolean;
    expect_complete : boolean;
  end;

  -- A list through the link table, with its ends in flip-flops
  list_t : record
    nonempty : boolean;
    head : cell_t;
    tail : cell_t;
    next_ok : boolean;
    next : cell_t;
    in_flight : boolean;
  end;

  cell_state_t : enum { FREE, WRITING, OPEN, READY, OUT, GARBAGE };

var
  phase : phase_t;
  descriptor : descriptor_t;

  -- Tables
  context_ram : array [context_t] of context_word_t;
  link_ram : array [cell_t] of cell_t;
  context_open : array [context_t] of boolean;
  free : array [cell_t] of boolean;

  write_queue : array [0..QUEUE_DEPTH - 1] of write_t;
  write_count : 0..QUEUE_DEPTH;
  read_sampled : read_t;
  read_ready : read_t;

  bypass_valid : boolean;
  bypass_context : context_t;
  bypass_open : boolean;
  bypass_word : context_word_t;

  ready : list_t;
  garbage : list_t;

  egress_valid : boolean;
  egress_cell : cell_t;

  -- Reference: the specification's rules applied at arrival
  cell_state : array [cell_t] of cell_state_t;
  ref_open : array [context_t] of boolean;
  ref_next : array [context_t] of seq_t;
  ref_chain : array [context_t] of array [cell_t] of cell_t;
  ref_chain_count : array [context_t] of cell_count_t;
  ref_ready : array [cell_t] of cell_t;
  ref_ready_count : cell_count_t;

procedure clear_read(var read : read_t);
begin
  read.valid := false;
  undefine read.kind;
  undefine read.poisoned;
  undefine read.context_word;
  undefine read.link;
  undefine read.address;
end;

procedure clear_list(var list : list_t);
begin
  list.nonempty := false;
  list.next_ok := false;
  list.in_flight := false;
  undefine list.head;
  undefine list.tail;
  undefine list.next;
end;

-- A freed cell's link is of no interest until the cell is linked again
procedure free_cell(cell : cell_t; holder : cell_state_t);
begin
  assert cell_state[cell] = holder "freed a cell that is still linked or in use";
  cell_state[cell] := FREE;
  free[cell] := true;
  undefine link_ram[cell];
end;

function next_seq(seq : seq_t) : seq_t;
begin
  return (seq + 1) % SEQ_SPAN;
end;

function queued_link_write(cell : cell_t) : boolean;
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i < write_count then
      if !write_queue[i].to_context & write_queue[i].cell = cell then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure queue_write(write : write_t);
begin
  assert write_count < QUEUE_DEPTH "more writes than the frame has cycles for";
  write_queue[write_count] := write;
  write_count := write_count + 1;
end;

procedure queue_link(cell : cell_t; link : cell_t);
var write : write_t;
begin
  undefine write;
  write.to_context := false;
  write.cell := cell;
  write.link := link;
  queue_write(write);
end;

procedure queue_context(context : context_t; word : context_word_t);
var write : write_t;
begin
  undefine write;
  write.to_context := true;
  write.context := context;
  write.context_word := word;
  queue_write(write);
end;

-- Reference decision, taken when the descriptor arrives
procedure reference(var desc : descriptor_t);
var
  open : boolean;
  accept : boolean;
begin
  open := ref_open[desc.context];
  accept := desc.has_cell & desc.crc_ok & (desc.first | (open & desc.seq = ref_next[desc.context]));
  desc.expect_accept := accept;
  desc.expect_drop_open := open & !(accept & !desc.first);
  desc.expect_complete := accept & desc.last;

  if desc.expect_drop_open then
    for i : cell_t do
      if i < ref_chain_count[desc.context] then
        cell_state[ref_chain[desc.context][i]] := GARBAGE;
      endif;
    endfor;
    ref_chain_count[desc.context] := 0;
  endif;

  if accept then
    if desc.first then
      ref_chain_count[desc.context] := 0;
    endif;
    ref_chain[desc.context][ref_chain_count[desc.context]] := desc.cell;
    ref_chain_count[desc.context] := ref_chain_count[desc.context] + 1;
    cell_state[desc.cell] := OPEN;
    ref_next[desc.context] := next_seq(desc.seq);
    ref_open[desc.context] := !desc.last;
    if desc.last then
      for i : cell_t do
        if i < ref_chain_count[desc.context] then
          ref_ready[ref_ready_count] := ref_chain[desc.context][i];
          ref_ready_count := ref_ready_count + 1;
          cell_state[ref_chain[desc.context][i]] := READY;
        endif;
      endfor;
      ref_chain_count[desc.context] := 0;
    endif;
  else
    ref_open[desc.context] := false;
  endif;

  for i : cell_t do
    if i >= ref_chain_count[desc.context] then
      undefine ref_chain[desc.context][i];
    endif;
  endfor;
end;

-- Decision in phase 3, from the read data or the bypass
procedure decide(read : read_t);
var
  open : boolean;
  word : context_word_t;
  accept : boolean;
  drop_open : boolean;
  complete : boolean;
  new_head : cell_t;
  new_word : context_word_t;
begin
  open := context_open[descriptor.context];
  if BYPASS & bypass_valid & bypass_context = descriptor.context then
    open := bypass_open;
    if open then
      word := bypass_word;
    endif;
  elsif open then
    assert !read.poisoned "context read in the cycle that writes it";
    word := read.context_word;
  endif;

  accept := descriptor.has_cell & descriptor.crc_ok & (descriptor.first | (open & descriptor.seq = word.next_seq));
  drop_open := open & !(accept & !descriptor.first);
  complete := accept & descriptor.last;

  assert accept = descriptor.expect_accept "cell accepted against the rules";
  assert drop_open = descriptor.expect_drop_open "open packet dropped against the rules";
  assert complete = descriptor.expect_complete "packet completed against the rules";

  -- Own cell back to the free list when it is not kept
  if descriptor.has_cell & !accept then
    free_cell(descriptor.cell, WRITING);
  endif;

  -- Dropped chain joins the garbage list
  if drop_open then
    if garbage.nonempty then
      queue_link(garbage.tail, word.head);
      garbage.tail := word.tail;
    else
      garbage.nonempty := true;
      garbage.head := word.head;
      garbage.tail := word.tail;
      garbage.next_ok := false;
    endif;
  endif;

  -- Cell joins its chain
  if accept & !descriptor.first then
    queue_link(word.tail, descriptor.cell);
  endif;

  if accept then
    new_head := descriptor.first ? descriptor.cell : word.head;
  endif;

  -- Complete packet joins the ready list
  if complete then
    if ready.nonempty then
      queue_link(ready.tail, new_head);
      ready.tail := descriptor.cell;
    else
      ready.nonempty := true;
      ready.head := new_head;
      ready.tail := descriptor.cell;
      ready.next_ok := false;
    endif;
  endif;

  -- Context write goes last, so the next frame may read it in flight. A
  -- closed context's word is never used, so the model forgets it.
  context_open[descriptor.context] := accept & !descriptor.last;
  if !(accept & !descriptor.last) then
    undefine context_ram[descriptor.context];
  endif;
  bypass_valid := true;
  bypass_context := descriptor.context;
  bypass_open := accept & !descriptor.last;
  undefine bypass_word;
  if accept & !descriptor.last then
    new_word.head := new_head;
    new_word.tail := descriptor.cell;
    new_word.next_seq := next_seq(descriptor.seq);
    bypass_word := new_word;
    queue_context(descriptor.context, new_word);
  endif;

  descriptor.valid := false;
end;

-- One clock cycle. arrive: a descriptor comes in phase 0; take: the egress
-- takes the offered cell; release: the egress frees its oldest cell.
procedure cycle(arrive : boolean; context : context_t; seq : seq_t; first : boolean;
                last : boolean; crc_ok : boolean; take : boolean; release : boolean);
var
  landing : write_t;
  landing_valid : boolean;
  sample : read_t;
  arrived : read_t;
  ready_wants : boolean;
  garbage_wants : boolean;
  found : boolean;
  cell : cell_t;
  pop : boolean;
  pop_single : boolean;
begin
  -- The write at the head of the queue lands at the end of this cycle
  landing_valid := write_count > 0;
  if landing_valid then
    landing := write_queue[0];
  else
    undefine landing;
  endif;

  -- Data sampled two cycles ago is used in this cycle
  arrived := read_ready;
  read_ready := read_sampled;
  clear_read(read_sampled);

  -- Egress takes the head of the ready list when it holds no other cell
  pop := take & !egress_valid & ready.nonempty & (ready.head = ready.tail | ready.next_ok);
  pop_single := pop & ready.head = ready.tail;
  if pop then
    assert ref_ready_count > 0 & ref_ready[0] = ready.head "cell delivered out of order or not complete";
    assert cell_state[ready.head] = READY "ready cell in the wrong state";
    cell_state[ready.head] := OUT;
    for i : cell_t do
      if i + 1 < ref_ready_count then
        ref_ready[i] := ref_ready[i + 1];
      endif;
    endfor;
    ref_ready_count := ref_ready_count - 1;
    undefine ref_ready[ref_ready_count];
    egress_valid := true;
    egress_cell := ready.head;
    if pop_single then
      clear_list(ready);
    else
      ready.head := ready.next;
      ready.next_ok := false;
      undefine ready.next;
    endif;
  elsif release & egress_valid then
    free_cell(egress_cell, OUT);
    egress_valid := false;
    undefine egress_cell;
  endif;

  -- Link data arriving for the walkers
  if arrived.valid & arrived.kind = READ_READY then
    assert !arrived.poisoned "ready link read in the cycle that writes it";
    ready.in_flight := false;
    if ready.nonempty & ready.head = arrived.address then
      ready.next := arrived.link;
      ready.next_ok := true;
    endif;
  endif;
  if arrived.valid & arrived.kind = READ_GARBAGE then
    assert !arrived.poisoned "garbage link read in the cycle that writes it";
    garbage.in_flight := false;
    free_cell(garbage.head, GARBAGE);
    garbage.head := arrived.link;
  endif;

  -- A lone dropped cell is freed outside the decision cycle
  if phase != 3 & garbage.nonempty & garbage.head = garbage.tail & !garbage.in_flight then
    free_cell(garbage.head, GARBAGE);
    clear_list(garbage);
  endif;

  -- Decision
  if phase = 3 & descriptor.valid then
    assert arrived.valid & arrived.kind = READ_CONTEXT "context data missing";
    decide(arrived);
  endif;

  -- Port 1 sample: context in phase 1, otherwise a walker
  undefine sample;
  sample.valid := false;
  if phase = 1 & descriptor.valid then
    sample.valid := true;
    sample.kind := READ_CONTEXT;
    sample.address := 0;
    if isundefined(context_ram[descriptor.context].head) then
      undefine sample.context_word;
    else
      sample.context_word := context_ram[descriptor.context];
    endif;
    sample.poisoned := landing_valid & landing.to_context & landing.context = descriptor.context;
  else
    ready_wants := ready.nonempty & ready.head != ready.tail & !ready.next_ok & !ready.in_flight
                   & !queued_link_write(ready.head);
    garbage_wants := garbage.nonempty & garbage.head != garbage.tail & !garbage.in_flight
                     & !queued_link_write(garbage.head);
    if ready_wants then
      sample.valid := true;
      sample.kind := READ_READY;
      sample.address := ready.head;
      ready.in_flight := true;
    elsif garbage_wants then
      sample.valid := true;
      sample.kind := READ_GARBAGE;
      sample.address := garbage.head;
      garbage.in_flight := true;
    endif;
    if sample.valid then
      if isundefined(link_ram[sample.address]) then
        undefine sample.link;
      else
        sample.link := link_ram[sample.address];
      endif;
      sample.poisoned := landing_valid & !landing.to_context & landing.cell = sample.address;
    endif;
  endif;
  if sample.valid then
    read_sampled := sample;
  endif;

  -- Landing write
  if landing_valid then
    if landing.to_context then
      context_ram[landing.context] := landing.context_word;
    else
      link_ram[landing.cell] := landing.link;
    endif;
    for i : 0..QUEUE_DEPTH - 1 do
      if i + 1 < write_count then
        write_queue[i] := write_queue[i + 1];
      endif;
    endfor;
    write_count := write_count - 1;
    undefine write_queue[write_count];
  endif;

  -- Arrival in phase 0, with the lowest free cell if there is one
  if arrive then
    assert phase = 0 & !descriptor.valid "descriptor overrun";
    found := false;
    for c : cell_t do
      if !found & free[c] then
        cell := c;
        found := true;
      endif;
    endfor;
    descriptor.valid := true;
    descriptor.has_cell := found;
    if found then
      descriptor.cell := cell;
      free[cell] := false;
      assert cell_state[cell] = FREE "allocated a cell in use";
      cell_state[cell] := WRITING;
    else
      undefine descriptor.cell;
    endif;
    descriptor.context := context;
    descriptor.seq := seq;
    descriptor.first := first;
    descriptor.last := last;
    descriptor.crc_ok := crc_ok;
    reference(descriptor);
  endif;

  phase := (phase + 1) % 4;
end;

startstate
begin
  phase := 0;
  undefine descriptor;
  descriptor.valid := false;
  for c : context_t do
    undefine context_ram[c];
    context_open[c] := false;
    ref_open[c] := false;
    undefine ref_next[c];
    undefine ref_chain[c];
    ref_chain_count[c] := 0;
  endfor;
  for c : cell_t do
    undefine link_ram[c];
    free[c] := true;
    cell_state[c] := FREE;
    undefine ref_ready[c];
  endfor;
  undefine write_queue;
  write_count := 0;
  clear_read(read_sampled);
  clear_read(read_ready);
  bypass_valid := false;
  undefine bypass_context;
  undefine bypass_open;
  undefine bypass_word;
  clear_list(ready);
  clear_list(garbage);
  egress_valid := false;
  undefine egress_cell;
  ref_ready_count := 0;
end;

ruleset take : boolean; release : boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(false, 0, 0, false, false, false, take, release);
  end;
endruleset;

ruleset context : context_t; seq : seq_t; first : boolean; last : boolean; crc_ok : boolean;
        take : boolean; release : boolean do
  rule "cycle with a cell"
    phase = 0 & !descriptor.valid
  ==>
  begin
    cycle(true, context, seq, first, last, crc_ok, take, release);
  end;
endruleset;

-- Free list and reference agree
invariant "free list"
  forall c : cell_t do free[c] = (cell_state[c] = FREE) endforall;

-- Every cell goes back to the free list and every complete packet leaves
liveness "no leak"
  ref_ready_count = 0 & forall c : cell_t do cell_state[c] = FREE endforall;
