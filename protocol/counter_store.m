-- Counter store of one slice, one rule per core clock edge, at the smallest
-- size where requests collide: three entries (prefix 0 classes 0 and 1, prefix 1
-- class 0), a coalescing buffer of two, counters that saturate at 3 and
-- updates of one packet. The model follows the RTL: the op arbiter and buffer
-- of counter_buffer, the read, execute and write stages of counter_store with
-- forwarding from the write register and its retired copy, and ren_in low for
-- an op whose entry is in flight. The write register keeps the sum of a sample
-- and only the macro is written with zero, so forwarding from a sample or init
-- selects no source and gives zero.
--
-- Left out: the byte counter (the same adder and saturation with a wider
-- operand), the sweeper's fold and its baseline macros, and host operations
-- other than the counter init. A sweep samples the three entries in order. As
-- in the RTL, the sequencer sees a grant when the op register holds it, the
-- buffer ignores the request in that cycle, and the request moves on to the
-- next entry at once. A sweep or an init
-- starts only while neither runs, and no update arrives for a prefix from the
-- cycle its init is requested until the init issues.
--
-- Checked: no amount is lost or counted twice (a ghost count of the open window
-- of every entry against the value the state holds for it, and every sampled
-- value against the ghost of the window it closes); no macro address is read
-- and written at one edge; no op uses read data that was not read; a sample or
-- init waits only in a cycle in which an update misses a full buffer, and an
-- update of one entry never does that twice in a row, so a flood on one entry
-- holds a sweep back by at most one cycle; from every state a sweep and an init
-- can still finish.

const
  ENTRY_COUNT : 3;
  DEPTH : 2;
  MAX_COUNT : 3;

type
  entry_t : 0..ENTRY_COUNT-1;
  prefix_t : 0..1;
  slot_t : 0..DEPTH-1;
  count_t : 0..MAX_COUNT;
  next_t : 0..ENTRY_COUNT;
  kind_t : enum { K_UPDATE, K_SAMPLE, K_DRAIN, K_INIT };
  source_t : enum { S_MACRO, S_WRITE, S_RETIRED, S_ZERO };

  slot_rec : record
    valid : boolean;
    tag : entry_t;
    amount : count_t;
  end;

  op_rec : record
    valid : boolean;
    kind : kind_t;
    entry : entry_t;
    prefix : prefix_t;
    amount : count_t;
    expect : count_t;
  end;

  execute_rec : record
    valid : boolean;
    kind : kind_t;
    entry : entry_t;
    prefix : prefix_t;
    amount : count_t;
    expect : count_t;
    source : source_t;
    was_read : boolean;
    read_value : count_t;
  end;

  write_rec : record
    valid : boolean;
    init : boolean;
    cleared : boolean;
    entry : entry_t;
    prefix : prefix_t;
    data : count_t;
  end;

  retired_rec : record
    valid : boolean;
    cleared : boolean;
    data : count_t;
  end;

var
  slots : array [slot_t] of slot_rec;
  slot0_older : boolean;
  op : op_rec;
  execute : execute_rec;
  writing : write_rec;
  retired : retired_rec;
  memory : array [entry_t] of count_t;
  ghost : array [entry_t] of count_t;

  sweep_active : boolean;
  sweep_next : next_t;
  sweep_request : boolean;
  sweep_raise : boolean;

  init_request : boolean;
  init_prefix : prefix_t;

  last_conflict : boolean;
  last_conflict_entry : entry_t;

function prefix_of(e : entry_t) : prefix_t;
begin
  if e = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function class_of(e : entry_t) : 0..1;
begin
  if e = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function saturate(a : 0..2*MAX_COUNT) : count_t;
begin
  if a > MAX_COUNT then
    return MAX_COUNT;
  else
    return a;
  endif;
end;

-- the stages that cover an entry: an init covers every class of its prefix
function op_covers(e : entry_t) : boolean;
begin
  if !op.valid then
    return false;
  elsif op.kind = K_INIT then
    return op.prefix = prefix_of(e);
  else
    return op.entry = e;
  endif;
end;

function execute_covers(e : entry_t) : boolean;
begin
  if !execute.valid then
    return false;
  elsif execute.kind = K_INIT then
    return execute.prefix = prefix_of(e);
  else
    return execute.entry = e;
  endif;
end;

function write_covers(e : entry_t) : boolean;
begin
  if !writing.valid then
    return false;
  elsif writing.init then
    return writing.prefix = prefix_of(e);
  else
    return writing.entry = e;
  endif;
end;

-- value a sample issued now would return, from memory, the stages and the buffer
function held_count(e : entry_t) : count_t;
var
  v : count_t;
begin
  v := memory[e];
  if write_covers(e) then
    if writing.cleared then
      v := 0;
    else
      v := writing.data;
    endif;
  endif;
  if execute_covers(e) then
    if execute.kind = K_SAMPLE | execute.kind = K_INIT then
      v := 0;
    else
      v := saturate(v + execute.amount);
    endif;
  endif;
  if op_covers(e) then
    if op.kind = K_SAMPLE | op.kind = K_INIT then
      v := 0;
    else
      v := saturate(v + op.amount);
    endif;
  endif;
  for s : slot_t do
    if slots[s].valid then
      if slots[s].tag = e then
        v := saturate(v + slots[s].amount);
      endif;
    endif;
  endfor;
  return v;
end;

procedure clear_op();
begin
  undefine op;
  op.valid := false;
end;

startstate
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].valid := false;
  endfor;
  undefine slot0_older;
  clear_op();
  undefine execute;
  execute.valid := false;
  undefine writing;
  writing.valid := false;
  undefine retired;
  retired.valid := false;
  for e : entry_t do
    memory[e] := 0;
    ghost[e] := 0;
  endfor;
  sweep_active := false;
  undefine sweep_next;
  sweep_request := false;
  sweep_raise := false;
  init_request := false;
  undefine init_prefix;
  last_conflict := false;
  undefine last_conflict_entry;
end;

-- update: 0..2 is the entry of this cycle's descriptor, 3 is none
-- start: 0 nothing, 1 a tick starts a sweep, 2 and 3 an init of prefix 0 and 1
ruleset update : 0..ENTRY_COUNT; start : 0..3 do
  rule "core clock edge"
    (update = ENTRY_COUNT | !init_request | prefix_of(update) != init_prefix)
    & (start = 0 | (!sweep_active & !init_request))
  ==>
  var
    update_valid : boolean;
    update_entry : entry_t;
    update_match : array [slot_t] of boolean;
    sample_match : array [slot_t] of boolean;
    init_match : array [slot_t] of boolean;
    oldest : array [slot_t] of boolean;
    first_free : array [slot_t] of boolean;
    take : array [slot_t] of boolean;
    remove : array [slot_t] of boolean;
    join_entry : array [slot_t] of boolean;
    insert_at : array [slot_t] of boolean;
    update_hit : boolean;
    update_miss : boolean;
    full : boolean;
    empty : boolean;
    op_sample : boolean;
    sample_wanted : boolean;
    claim : boolean;
    conflict : boolean;
    issue_sample : boolean;
    issue_init : boolean;
    issue_update : boolean;
    issue_drain : boolean;
    insert : boolean;
    join_taken : boolean;
    free_seen : boolean;
    match_amount : count_t;
    taken_amount : count_t;
    taken_tag : entry_t;
    have_taken : boolean;
    join_amount : count_t;
    hit_execute : boolean;
    hit_write : boolean;
    read_enable : boolean;
    base : count_t;
    result : count_t;
    closing : count_t;
    sample_entry : entry_t;
    new_op : op_rec;
    new_execute : execute_rec;
    new_write : write_rec;
  begin
    -- inputs of this cycle
    update_valid := update != ENTRY_COUNT;
    if update_valid then
      update_entry := update;
    else
      undefine update_entry;
    endif;
    op_sample := false;
    if op.valid then
      op_sample := op.kind = K_SAMPLE;
    endif;
    sample_wanted := sweep_request & !op_sample;
    if sample_wanted then
      sample_entry := sweep_next;
    else
      undefine sample_entry;
    endif;

    -- buffer matches, oldest and first free entry
    for s : slot_t do
      update_match[s] := false;
      sample_match[s] := false;
      init_match[s] := false;
      if slots[s].valid then
        if update_valid then
          update_match[s] := slots[s].tag = update_entry;
        endif;
        if sample_wanted then
          sample_match[s] := slots[s].tag = sample_entry;
        endif;
        if init_request then
          init_match[s] := prefix_of(slots[s].tag) = init_prefix;
        endif;
      endif;
    endfor;
    oldest[0] := slots[0].valid & (!slots[1].valid | slot0_older);
    oldest[1] := slots[1].valid & (!slots[0].valid | !slot0_older);
    free_seen := false;
    for s : slot_t do
      first_free[s] := !slots[s].valid & !free_seen;
      free_seen := free_seen | !slots[s].valid;
    endfor;

    -- op choice, as counter_buffer
    update_hit := update_valid & (update_match[0] | update_match[1]);
    update_miss := update_valid & !(update_match[0] | update_match[1]);
    full := slots[0].valid & slots[1].valid;
    empty := !slots[0].valid & !slots[1].valid;
    claim := sample_wanted | init_request;
    conflict := claim & update_miss & full;
    issue_sample := sample_wanted & !conflict;
    issue_init := init_request & !sample_wanted & !conflict;
    issue_update := update_miss & !claim;
    issue_drain := conflict | (!claim & !update_miss & !empty);
    insert := update_miss & claim;

    for s : slot_t do
      if issue_sample then
        take[s] := sample_match[s];
      elsif issue_drain then
        take[s] := oldest[s];
      else
        take[s] := false;
      endif;
      remove[s] := take[s] | (issue_init & init_match[s]);
      join_entry[s] := update_hit & update_match[s] & !remove[s];
      if conflict then
        insert_at[s] := oldest[s];
      else
        insert_at[s] := insert & first_free[s];
      endif;
    endfor;
    join_taken := update_hit & ((update_match[0] & take[0]) | (update_match[1] & take[1]));

    match_amount := 0;
    taken_amount := 0;
    have_taken := false;
    undefine taken_tag;
    for s : slot_t do
      if update_match[s] then
        match_amount := slots[s].amount;
      endif;
      if take[s] then
        taken_amount := slots[s].amount;
        taken_tag := slots[s].tag;
        have_taken := true;
      endif;
    endfor;
    join_amount := saturate(match_amount + 1);

    -- a sample or init waits only for an update that misses a full buffer
    if sample_wanted & !issue_sample & !conflict then
      error "sample waits without a conflicting update";
    endif;
    if init_request & !issue_init & !sample_wanted & !conflict then
      error "init waits without a conflicting update";
    endif;
    if conflict & last_conflict then
      if last_conflict_entry = update_entry then
        error "an update of one entry misses a full buffer twice in a row";
      endif;
    endif;
    if issue_drain & !have_taken then
      error "drain without an entry";
    endif;

    -- read stage: in-flight hits, read enable, and the write at this edge
    hit_execute := false;
    hit_write := false;
    read_enable := false;
    if op.valid then
      if op.kind != K_INIT then
        -- the RTL compares prefix and class, which for these entries is the entry
        hit_execute := execute_covers(op.entry);
        hit_write := write_covers(op.entry);
        read_enable := !hit_execute & !hit_write;
        if read_enable & write_covers(op.entry) then
          error "counter macro read and written at one address in one cycle";
        endif;
      endif;
    endif;

    -- execute stage: forwarding select and saturating add
    undefine new_write;
    new_write.valid := false;
    if execute.valid then
      if execute.kind != K_INIT then
        switch execute.source
        case S_WRITE:
          if !writing.valid then
            error "forwarded from an empty write register";
          endif;
          if writing.cleared then
            error "forwarded the sum of a cleared write";
          endif;
          base := writing.data;
        case S_RETIRED:
          if !retired.valid then
            error "forwarded from an empty retired register";
          endif;
          if retired.cleared then
            error "forwarded the sum of a cleared retired write";
          endif;
          base := retired.data;
        case S_ZERO:
          base := 0;
        case S_MACRO:
          if !execute.was_read then
            error "read data used without a read";
          endif;
          base := execute.read_value;
        endswitch;
        result := saturate(base + execute.amount);
        if execute.kind = K_SAMPLE & result != execute.expect then
          error "sampled count differs from the closed window";
        endif;
      endif;
      new_write.valid := true;
      new_write.init := execute.kind = K_INIT;
      new_write.prefix := execute.prefix;
      if execute.kind = K_INIT then
        undefine new_write.entry;
      else
        new_write.entry := execute.entry;
      endif;
      new_write.cleared := execute.kind = K_SAMPLE | execute.kind = K_INIT;
      if execute.kind = K_INIT then
        undefine new_write.data;
      else
        new_write.data := result;
      endif;
    endif;

    -- the next execute stage
    undefine new_execute;
    new_execute.valid := false;
    if op.valid then
      new_execute.valid := true;
      new_execute.kind := op.kind;
      new_execute.prefix := op.prefix;
      if op.kind = K_INIT then
        undefine new_execute.entry;
        undefine new_execute.expect;
        undefine new_execute.source;
        new_execute.was_read := false;
      else
        new_execute.entry := op.entry;
        new_execute.amount := op.amount;
        if op.kind = K_SAMPLE then
          new_execute.expect := op.expect;
        else
          undefine new_execute.expect;
        endif;
        if hit_execute then
          if execute.kind = K_SAMPLE | execute.kind = K_INIT then
            new_execute.source := S_ZERO;
          else
            new_execute.source := S_WRITE;
          endif;
        elsif hit_write then
          if writing.cleared then
            new_execute.source := S_ZERO;
          else
            new_execute.source := S_RETIRED;
          endif;
        else
          new_execute.source := S_MACRO;
        endif;
        new_execute.was_read := read_enable;
        if read_enable then
          new_execute.read_value := memory[op.entry];
        endif;
      endif;
    endif;

    -- the next op register
    undefine new_op;
    new_op.valid := issue_sample | issue_init | issue_update | issue_drain;
    if issue_sample then
      new_op.kind := K_SAMPLE;
      new_op.entry := sample_entry;
      new_op.prefix := prefix_of(sample_entry);
    elsif issue_init then
      new_op.kind := K_INIT;
      new_op.prefix := init_prefix;
    elsif issue_update then
      new_op.kind := K_UPDATE;
      new_op.entry := update_entry;
      new_op.prefix := prefix_of(update_entry);
    elsif issue_drain then
      new_op.kind := K_DRAIN;
      new_op.entry := taken_tag;
      new_op.prefix := prefix_of(taken_tag);
    endif;
    if join_taken then
      new_op.amount := join_amount;
    elsif issue_update then
      new_op.amount := 1;
    elsif issue_sample | issue_drain then
      new_op.amount := taken_amount;
    endif;

    -- ghost counts: a sample closes the window of its entry when it issues
    if issue_sample then
      if join_taken then
        closing := saturate(ghost[sample_entry] + 1);
      else
        closing := ghost[sample_entry];
      endif;
      new_op.expect := closing;
      ghost[sample_entry] := 0;
      if update_valid & !join_taken then
        ghost[update_entry] := saturate(ghost[update_entry] + 1);
      endif;
    else
      if issue_init then
        for e : entry_t do
          if prefix_of(e) = init_prefix then
            ghost[e] := 0;
          endif;
        endfor;
      endif;
      if update_valid then
        ghost[update_entry] := saturate(ghost[update_entry] + 1);
      endif;
    endif;

    -- macro write at this edge, then the pipeline moves on
    if writing.valid then
      for e : entry_t do
        if write_covers(e) then
          if writing.cleared then
            memory[e] := 0;
          else
            memory[e] := writing.data;
          endif;
        endif;
      endfor;
    endif;
    if writing.valid then
      retired.valid := true;
      retired.cleared := writing.cleared;
      if writing.init then
        undefine retired.data;
      else
        retired.data := writing.data;
      endif;
    else
      undefine retired;
      retired.valid := false;
    endif;
    writing := new_write;
    execute := new_execute;
    op := new_op;
    if !op.valid then
      clear_op();
    endif;

    -- buffer entries and age
    for s : slot_t do
      if insert_at[s] then
        slots[s].valid := true;
        slots[s].tag := update_entry;
        slots[s].amount := 1;
      elsif remove[s] then
        undefine slots[s];
        slots[s].valid := false;
      elsif join_entry[s] then
        slots[s].amount := join_amount;
      endif;
    endfor;
    if insert_at[0] then
      slot0_older := false;
    elsif insert_at[1] then
      slot0_older := true;
    endif;
    if !slots[0].valid | !slots[1].valid then
      undefine slot0_older;
    endif;

    -- flood bookkeeping
    last_conflict := conflict;
    if conflict then
      last_conflict_entry := update_entry;
    else
      undefine last_conflict_entry;
    endif;

    -- sweep sequencer: one request at a time, moved on when the op register
    -- holds its grant
    if op_sample then
      sweep_next := sweep_next + 1;
      sweep_request := sweep_next < ENTRY_COUNT;
    elsif sweep_raise then
      sweep_request := true;
      sweep_raise := false;
    endif;
    if sweep_active & !sweep_request & !sweep_raise & sweep_next = ENTRY_COUNT then
      sweep_active := false;
      undefine sweep_next;
    endif;

    -- init request held until it issues
    if issue_init then
      init_request := false;
      undefine init_prefix;
    endif;

    -- new work from the environment
    if start = 1 then
      sweep_active := true;
      sweep_next := 0;
      sweep_raise := true;
    elsif start >= 2 then
      init_request := true;
      init_prefix := start - 2;
    endif;
  end;
endruleset;

invariant "no amount lost or counted twice"
  forall e : entry_t do held_count(e) = ghost[e] endforall;

invariant "an entry is buffered at most once"
  !(slots[0].valid & slots[1].valid) | slots[0].tag != slots[1].tag;

liveness "a sweep can always finish"
  !sweep_active;

liveness "an init can always issue"
  !init_request;
