-- Partition pipeline, cycle by cycle

const
  SETS : 2;
  TAGS : 2;
  PAGES : 3;
  WAYS : 1;
  CB_DEPTH : 2;
  VB_DEPTH : 2;
  INPUT_REGS : 2;

  -- Let the record path refuse records in some cycles.
  RECORD_STALLS : false;

  -- Mark a set when its update issues. False: when its fill is written.
  MARK_AT_ISSUE : true;

  -- Forward a walker's emptying of a set to updates that have read it,
  -- and let their mark override the walker's clear.
  FORWARD_EMPTYING : true;

  -- The first pass emits both input registers. False: only the head.
  PASS_BOTH_REGISTERS : true;

  -- A migration frees a buffer entry only without a same-cycle merge.
  FREE_WITHOUT_MERGE : true;

  -- The first pass clears only the bits that it emitted.
  CLEAR_ONLY_EMITTED : true;

  -- A store waiting when the walk begins is held until the pass emits it.
  HOLD_WAITING_STORES : true;

  -- An update of a set drops a walker write of that set still waiting for
  -- the port. False: the older walker row is written after the update.
  DROP_OLDER_WRITE : true;

  -- An entry forgets what the pass sent when it is reallocated.
  SENT_CLEARED_ON_ALLOCATE : true;

  -- A displaced way of a buffered page folds into its entry instead of
  -- leaving as an early flush, and is trimmed by the sent flags in a walk.
  FOLD_DISPLACED : true;

  -- During a walk a way that the walk owes folds only into an entry that the
  -- pass will still emit. False: into any entry of the page.
  FOLD_OWED_ONLY_AHEAD_OF_PASS : true;

type
  set_t : 0..SETS-1;
  tag_t : 0..TAGS-1;
  page_t : 0..PAGES-1;
  way_t : 0..WAYS-1;
  cb_t : 0..CB_DEPTH-1;
  vb_t : 0..VB_DEPTH-1;
  vb_count_t : 0..VB_DEPTH;
  in_t : 0..INPUT_REGS-1;
  in_count_t : 0..INPUT_REGS;

  -- One segment per page. WATCHED is a dirty bit that holds the followed store.
  map_t : enum { CLEAN, DIRTY, WATCHED };

  op_t : enum { SCOPE, RANGE, MIGRATE };

  entry_t : record
    valid : boolean;
    page : page_t;
    map : map_t;
  end;

  way_state_t : record
    valid : boolean;
    tag : tag_t;
    stamp : boolean;
    map : map_t;
  end;

  row_t : array [way_t] of way_state_t;

  -- first pass positions: buffer entries, victim entries, input registers
  pass_t : 0..CB_DEPTH+VB_DEPTH+INPUT_REGS;

  update_t : record
    valid : boolean;
    set : set_t;
    page : page_t;
    map : map_t;
    stamp : boolean;
    fill : boolean;
    stale : boolean;
    row : row_t;
  end;

  walker_stage_t : record
    valid : boolean;
    set : set_t;
    stale : boolean;
    changed : boolean;
    row : row_t;
  end;

  watch_t : enum { IDLE, HELD, OWED };

var
  -- store input
  ready : boolean;
  input : array [in_t] of entry_t;
  input_count : in_count_t;

  -- coalescing buffer and victim buffer
  buffer : array [cb_t] of entry_t;
  sent : array [cb_t] of boolean;
  sent_covers : array [cb_t] of boolean;
  victim : cb_t;
  victims : array [vb_t] of entry_t;
  victim_count : vb_count_t;
  victim_sent : array [page_t] of boolean;
  victim_sent_covers : array [page_t] of boolean;

  -- summary
  row : array [set_t] of row_t;
  current : array [set_t] of row_t;
  pending : array [set_t] of 0..2;
  marked : array [set_t] of boolean;
  epoch : boolean;

  -- summary update
  update2 : update_t;
  update3 : update_t;
  walker_read_last : boolean;

  -- walk
  walking : boolean;
  op : op_t;
  window : page_t;
  passing : boolean;
  pass : pass_t;
  covered : in_count_t;
  searching : boolean;
  search_from : 0..SETS;
  walker2 : walker_stage_t;
  walker3 : walker_stage_t;

  -- fold decided in the merge stage, written in the next cycle
  fold_entry : 0..CB_DEPTH;
  fold_map : map_t;

  -- followed store
  watch : watch_t;
  watched_page : page_t;

-- Address fields

function set_of(p : page_t) : set_t;
begin
  return p / TAGS;
end;

function tag_of(p : page_t) : tag_t;
begin
  return p % TAGS;
end;

function page_of(s : set_t; t : tag_t) : page_t;
begin
  return s * TAGS + t;
end;

function in_window(p : page_t) : boolean;
begin
  return op = SCOPE | p = window;
end;

function set_in_window(s : set_t) : boolean;
begin
  return op = SCOPE | s = set_of(window);
end;

function join(a : map_t; b : map_t) : map_t;
begin
  if a = WATCHED | b = WATCHED then
    return WATCHED;
  elsif a = DIRTY | b = DIRTY then
    return DIRTY;
  else
    return CLEAN;
  end;
end;

-- Emit one record; a record that holds the followed store covers it.
procedure emit(m : map_t);
begin
  if m = WATCHED then
    watch := IDLE;
    undefine watched_page;
  end;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_way(var w : way_state_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_update(var u : update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_walker(var w : walker_stage_t);
begin
  undefine w;
  w.valid := false;
end;

-- Read a set: a clear mark means that its rows hold nothing valid.
function read_row(s : set_t) : row_t;
var r : row_t;
begin
  if marked[s] then
    return row[s];
  end;
  for w : way_t do
    clear_way(r[w]);
  end;
  return r;
end;

function empty_row(r : row_t) : boolean;
begin
  return forall w : way_t do !r[w].valid end;
end;

-- An evaluation of a set makes every other read of it in flight stale.
procedure make_stale(s : set_t; by_walker_emptying : boolean);
begin
  if by_walker_emptying & !FORWARD_EMPTYING then
    return;
  end;
  if update2.valid & update2.set = s then
    update2.stale := true;
  end;
  if walker2.valid & walker2.set = s then
    walker2.stale := true;
    walker2.changed := true;
  end;
end;

-- Buffer entry whose bit the pass of this walk has sent for page p
function sent_entry(p : page_t) : 0..CB_DEPTH;
begin
  for b : cb_t do
    if sent[b] & buffer[b].page = p then
      return b;
    end;
  end;
  return CB_DEPTH;
end;

-- Forget what the pass sent from entry b
procedure clear_sent(b : cb_t);
begin
  sent[b] := false;
  undefine sent_covers[b];
end;

-- Forget what the pass sent from the victim buffer
procedure clear_victim_sent();
begin
  for p : page_t do
    victim_sent[p] := false;
    undefine victim_sent_covers[p];
  end;
end;

-- Dirty bit of the followed store is somewhere
function watched_present() : boolean;
begin
  for i : in_t do
    if i < input_count & input[i].map = WATCHED then
      return true;
    end;
  end;
  for b : cb_t do
    if buffer[b].valid & buffer[b].map = WATCHED then
      return true;
    end;
  end;
  for v : vb_t do
    if v < victim_count & victims[v].map = WATCHED then
      return true;
    end;
  end;
  if update2.valid & update2.map = WATCHED then
    return true;
  end;
  if fold_entry < CB_DEPTH & fold_map = WATCHED then
    return true;
  end;
  for w : way_t do
    if update3.valid & update3.row[w].valid & update3.row[w].map = WATCHED then
      return true;
    end;
    if walker3.valid & walker3.row[w].valid & walker3.row[w].map = WATCHED then
      return true;
    end;
  end;
  for s : set_t do
    for w : way_t do
      if marked[s] & row[s][w].valid & row[s][w].map = WATCHED then
        return true;
      end;
    end;
  end;
  return false;
end;

-- First pass positions

function input_start() : pass_t;
begin
  return 0;
end;

function buffer_start() : pass_t;
begin
  return INPUT_REGS;
end;

function victim_start() : pass_t;
begin
  return buffer_start() + CB_DEPTH;
end;

function is_input(k : pass_t) : boolean;
begin
  return k >= input_start() & k < input_start() + INPUT_REGS;
end;

function is_buffer(k : pass_t) : boolean;
begin
  return k >= buffer_start() & k < buffer_start() + CB_DEPTH;
end;

function is_victim(k : pass_t) : boolean;
begin
  return k >= victim_start() & k < victim_start() + VB_DEPTH;
end;

function pass_item(k : pass_t) : boolean;
begin
  if is_buffer(k) then
    return buffer[k - buffer_start()].valid
           & buffer[k - buffer_start()].map != CLEAN
           & in_window(buffer[k - buffer_start()].page);
  elsif is_victim(k) then
    return k - victim_start() < victim_count
           & in_window(victims[k - victim_start()].page);
  elsif is_input(k) then
    return k - input_start() < covered
           & input[k - input_start()].map != CLEAN
           & in_window(input[k - input_start()].page);
  else
    return false;
  end;
end;

function next_pass(k : pass_t) : pass_t;
var n : pass_t;
begin
  n := k;
  while n < CB_DEPTH + VB_DEPTH + INPUT_REGS & !pass_item(n) do
    n := n + 1;
  end;
  return n;
end;

function buffer_hit(p : page_t) : 0..CB_DEPTH;
begin
  for b : cb_t do
    if buffer[b].valid & buffer[b].page = p then
      return b;
    end;
  end;
  return CB_DEPTH;
end;

procedure pop_victim(k : vb_t);
begin
  for v : vb_t do
    if v >= k & v < VB_DEPTH - 1 then
      victims[v] := victims[v + 1];
    end;
  end;
  clear_entry(victims[VB_DEPTH - 1]);
  victim_count := victim_count - 1;
end;

procedure pop_input();
begin
  for i : in_t do
    if i < INPUT_REGS - 1 then
      input[i] := input[i + 1];
    end;
  end;
  clear_entry(input[INPUT_REGS - 1]);
  input_count := input_count - 1;
  if covered > 0 then
    covered := covered - 1;
  end;
end;

-- A walk owes a displaced way of page p with stamp t
function owed(p : page_t; t : boolean) : boolean;
begin
  return walking & (op = SCOPE ? t != epoch : in_window(p));
end;

-- Buffer entry that may take the fold of a displaced way of page p
function fold_buffer_entry(p : page_t; t : boolean) : 0..CB_DEPTH;
var b : 0..CB_DEPTH;
begin
  b := buffer_hit(p);
  if b = CB_DEPTH then
    return CB_DEPTH;
  end;
  if owed(p, t) & FOLD_OWED_ONLY_AHEAD_OF_PASS
     & !(passing & buffer_start() + b >= pass & pass_item(buffer_start() + b)) then
    return CB_DEPTH;
  end;
  return b;
end;

-- Victim entry that may take the fold of a displaced way of page p
function fold_victim_entry(p : page_t; t : boolean) : 0..CB_DEPTH;
begin
  for v : vb_t do
    if v < victim_count & victims[v].page = p
       & (!owed(p, t) | !FOLD_OWED_ONLY_AHEAD_OF_PASS
          | (passing & victim_start() + v >= pass & pass_item(victim_start() + v))) then
      return v;
    end;
  end;
  return CB_DEPTH;
end;

-- Send a displaced way during a walk without what the pass sent for its page
procedure trim_flush(p : page_t; m : map_t);
var b : 0..CB_DEPTH;
begin
  b := sent_entry(p);
  if b < CB_DEPTH | victim_sent[p] then
    if m = WATCHED
       & ((b < CB_DEPTH & sent_covers[b]) | (victim_sent[p] & victim_sent_covers[p])) then
      emit(WATCHED);
    end;
  else
    emit(m);
  end;
end;

-- One clock cycle

ruleset store : 0..PAGES; follow : boolean; command : 0..2*PAGES+1; stall : boolean do
  rule "clock"
    (!follow | (store < PAGES & ready & watch = IDLE))
    & (!stall | RECORD_STALLS)
    & (command = 0 | !walking)
  ==>
  var port_busy : boolean;
  var r : row_t;
  var m : map_t;
  var hit : 0..CB_DEPTH;
  var found : boolean;
  var s : set_t;
  var b : cb_t;
  var k : pass_t;
  var merged : 0..CB_DEPTH;
  var merge_map : map_t;
  var emitted_entry : 0..CB_DEPTH;
  var b_sent : 0..CB_DEPTH;
  var p_sent : boolean;
  var p : page_t;
  var keep : boolean;
  var walker_clears : boolean;
  var cleared_set : set_t;
  var update_marks : boolean;
  var issued_set : set_t;
  var accepted : boolean;
  var update_wants : boolean;
  var merging : boolean;
  var writing_fold : boolean;
  var v_sent : 0..CB_DEPTH;
  begin
    merging := update2.valid;

    -- Write the fold decided in the cycle before
    writing_fold := fold_entry < CB_DEPTH;
    if writing_fold then
      buffer[fold_entry].map := join(buffer[fold_entry].map, fold_map);
      fold_entry := CB_DEPTH;
      undefine fold_map;
    end;
    port_busy := false;
    walker_clears := false;
    update_marks := false;
    undefine cleared_set;
    undefine issued_set;

    -- Write the update result
    if update3.valid then
      row[update3.set] := update3.row;
      pending[update3.set] := pending[update3.set] - 1;
      if !MARK_AT_ISSUE & update3.fill then
        marked[update3.set] := true;
      end;
      clear_update(update3);
      port_busy := true;
    end;

    -- Write the walker result when the port is free
    if walker3.valid & !port_busy then
      row[walker3.set] := walker3.row;
      pending[walker3.set] := pending[walker3.set] - 1;
      clear_walker(walker3);
      port_busy := true;
    end;

    -- Merge the update into its row
    if update2.valid & !update3.valid then
      if update2.stale then
        r := current[update2.set];
      else
        r := update2.row;
      end;
      found := false;
      for w : way_t do
        if !found & r[w].valid & r[w].tag = tag_of(update2.page) then
          r[w].map := join(r[w].map, update2.map);
          found := true;
          update2.fill := false;
        end;
      end;
      for w : way_t do
        if !found & !r[w].valid then
          r[w].valid := true;
          r[w].tag := tag_of(update2.page);
          r[w].stamp := update2.stamp;
          r[w].map := update2.map;
          found := true;
          update2.fill := true;
        end;
      end;
      if !found then
        -- Displace way 0: fold it into an entry of its page, trim it, or flush it
        p := page_of(update2.set, r[0].tag);
        if FOLD_DISPLACED then
          fold_entry := fold_buffer_entry(p, r[0].stamp);
          if fold_entry < CB_DEPTH then
            fold_map := r[0].map;
          else
            v_sent := fold_victim_entry(p, r[0].stamp);
            if v_sent < CB_DEPTH then
              victims[v_sent].map := join(victims[v_sent].map, r[0].map);
            elsif walking then
              trim_flush(p, r[0].map);
            else
              emit(r[0].map);
            end;
          end;
        else
          emit(r[0].map);
        end;
        r[0].tag := tag_of(update2.page);
        r[0].stamp := update2.stamp;
        r[0].map := update2.map;
        update2.fill := true;
      end;
      current[update2.set] := r;
      pending[update2.set] := pending[update2.set] + 1;

      -- Drop a waiting walker write of this set, because this row includes it.
      if DROP_OLDER_WRITE & walker3.valid & walker3.set = update2.set then
        clear_walker(walker3);
        pending[update2.set] := pending[update2.set] - 1;
      end;
      make_stale(update2.set, false);
      update3 := update2;
      update3.row := r;
      update3.stale := false;
      clear_update(update2);
    end;

    -- Evaluate the set that the walker read
    if walker2.valid & !walker3.valid & !stall then
      if walker2.stale then
        r := current[walker2.set];
      else
        r := walker2.row;
      end;
      for w : way_t do
        if r[w].valid then
          if (op = SCOPE ? r[w].stamp != epoch
                         : in_window(page_of(walker2.set, r[w].tag))) then
            b_sent := sent_entry(page_of(walker2.set, r[w].tag));
            p_sent := victim_sent[page_of(walker2.set, r[w].tag)];
            if !walker2.changed & (b_sent < CB_DEPTH | p_sent) then
              -- The pass record covers the followed bit only if it came after the store.
              if r[w].map = WATCHED
                 & ((b_sent < CB_DEPTH & sent_covers[b_sent])
                    | (p_sent & victim_sent_covers[page_of(walker2.set, r[w].tag)])) then
                emit(WATCHED);
              end;
            else
              emit(r[w].map);
            end;
            clear_way(r[w]);
          end;
        end;
      end;
      current[walker2.set] := r;
      if empty_row(r) then
        walker_clears := true;
        cleared_set := walker2.set;
        make_stale(walker2.set, true);
      else
        make_stale(walker2.set, false);
        walker3.valid := true;
        walker3.set := walker2.set;
        walker3.row := r;
        undefine walker3.stale;
        pending[walker2.set] := pending[walker2.set] + 1;
      end;
      clear_walker(walker2);
    end;

    -- Issue the next walker read; it alternates with the update
    update_wants := !passing & victim_count > 0 & !update2.valid;
    if walking & searching & !walker2.valid then
      found := false;
      for t : set_t do
        if !found & t >= search_from & marked[t] & set_in_window(t) then
          s := t;
          found := true;
        end;
      end;
      if !found then
        searching := false;
      elsif pending[s] > 0 | (!port_busy & (!walker_read_last | !update_wants)) then
        walker2.valid := true;
        walker2.set := s;
        walker2.stale := pending[s] > 0;
        walker2.changed := false;
        walker2.row := read_row(s);
        if pending[s] = 0 then
          port_busy := true;
          walker_read_last := true;
        end;
        search_from := s + 1;
      end;
    end;

    -- Issue the next summary update from the victim buffer
    if !passing & victim_count > 0 & !update2.valid then
      s := set_of(victims[0].page);
      if pending[s] > 0 | !port_busy then
        update2.valid := true;
        update2.set := s;
        update2.page := victims[0].page;
        update2.map := victims[0].map;
        update2.stamp := epoch;
        update2.fill := false;
        update2.stale := pending[s] > 0
                         | (FORWARD_EMPTYING & walker_clears & cleared_set = s);
        update2.row := read_row(s);
        if MARK_AT_ISSUE then
          update_marks := true;
          issued_set := s;
        end;
        if pending[s] = 0 then
          port_busy := true;
          walker_read_last := false;
        end;
        pop_victim(0);
      end;
    end;

    -- Settle the set-dirty vector
    if walker_clears then
      if !(FORWARD_EMPTYING
           & ((update_marks & issued_set = cleared_set)
              | (update2.valid & update2.set = cleared_set))) then
        marked[cleared_set] := false;
      end;
    end;
    if update_marks then
      marked[issued_set] := true;
    end;

    -- Take the head store: hit, or allocate outside the first pass
    merged := CB_DEPTH;
    undefine merge_map;
    -- The head waits while a fold is written into the buffer.
    if input_count > 0 & !(HOLD_WAITING_STORES & passing & covered > 0) & !writing_fold then
      hit := buffer_hit(input[0].page);
      if hit < CB_DEPTH then
        merged := hit;
        merge_map := input[0].map;
        pop_input();
      elsif !passing then
        found := false;
        for e : cb_t do
          if !found & !buffer[e].valid then
            b := e;
            found := true;
          end;
        end;
        if !found then
          b := victim;
          if buffer[b].map = CLEAN then
            found := true;
          elsif victim_count < VB_DEPTH then
            victims[victim_count] := buffer[b];
            if b = fold_entry then
              victims[victim_count].map := join(buffer[b].map, fold_map);
            end;
            victim_count := victim_count + 1;
            found := true;
            clear_victim_sent();
          end;
          -- A fold decided for an entry that is reallocated leaves with its victim, or is lost
          -- if the entry had no bits.
          if found & b = fold_entry then
            fold_entry := CB_DEPTH;
            undefine fold_map;
          end;
          if found then
            victim := (victim + 1) % CB_DEPTH;
          end;
        end;
        if found then
          buffer[b].valid := true;
          buffer[b].page := input[0].page;
          buffer[b].map := input[0].map;
          if SENT_CLEARED_ON_ALLOCATE then
            clear_sent(b);
          end;
          pop_input();
        end;
      end;
    end;

    -- Emit one first-pass record
    emitted_entry := CB_DEPTH;
    if walking & passing & !stall & !merging & !writing_fold then
      k := next_pass(pass);
      if is_buffer(k) then
        b := k - buffer_start();
        sent[b] := true;
        sent_covers[b] := watch != IDLE & watched_page = buffer[b].page;
        emit(buffer[b].map);
        emitted_entry := b;
        pass := k + 1;
      elsif is_victim(k) then
        p := victims[k - victim_start()].page;
        victim_sent_covers[p] := (victim_sent[p] & victim_sent_covers[p])
                                 | (watch != IDLE & watched_page = p);
        victim_sent[p] := true;
        emit(victims[k - victim_start()].map);
        pop_victim(k - victim_start());
        pass := k;
      elsif is_input(k) then
        -- The emitted store retires without allocating.
        emit(input[k - input_start()].map);
        input[k - input_start()].map := CLEAN;
        pass := input_start();
      else
        passing := false;
      end;
    end;

    -- Update the buffer entry that the store hit
    for e : cb_t do
      if e = emitted_entry then
        keep := e = merged & (FREE_WITHOUT_MERGE | op != MIGRATE);
        if op = MIGRATE & !keep then
          clear_entry(buffer[e]);
          clear_sent(e);
        elsif e = merged & CLEAR_ONLY_EMITTED then
          buffer[e].map := merge_map;
        else
          buffer[e].map := CLEAN;
        end;
      elsif e = merged then
        buffer[e].map := join(buffer[e].map, merge_map);
      end;
    end;

    -- Drop retired input registers at the head
    while input_count > 0 & input[0].map = CLEAN do
      pop_input();
    end;

    -- Send the marker
    if walking & !passing & !searching & !walker2.valid & !walker3.valid & !stall then
      if watch = OWED then
        error "walk ended without a dirty bit accepted before it began";
      end;
      walking := false;
      undefine op;
      undefine window;
      undefine pass;
      undefine search_from;
      covered := 0;

      -- Nothing reads the sent flags until the next walk clears them.
      for e : cb_t do
        clear_sent(e);
      end;
      clear_victim_sent();
    end;

    -- Start a walk
    if command > 0 then
      walking := true;
      if command = 1 then
        op := SCOPE;
        undefine window;
        epoch := !epoch;
      elsif command <= PAGES + 1 then
        op := RANGE;
        window := command - 2;
      else
        op := MIGRATE;
        window := command - PAGES - 2;
      end;
      passing := true;
      pass := 0;
      for e : cb_t do
        clear_sent(e);
      end;
      clear_victim_sent();
      if PASS_BOTH_REGISTERS | input_count = 0 then
        covered := input_count;
      else
        covered := 1;
      end;
      searching := true;
      search_from := 0;
      if watch = HELD & in_window(watched_page) then
        watch := OWED;
      end;
    end;

    -- Accept a store
    accepted := ready & store < PAGES;
    if accepted then
      input[input_count].valid := true;
      input[input_count].page := store;
      if follow then
        input[input_count].map := WATCHED;
        watch := HELD;
        watched_page := store;
      else
        input[input_count].map := DIRTY;
      end;
      input_count := input_count + 1;
    end;
    ready := input_count < INPUT_REGS;

    -- Forget rows that a clear mark makes invalid, and idle copies
    for t : set_t do
      if !marked[t] & pending[t] = 0 then
        for w : way_t do
          clear_way(row[t][w]);
        end;
      end;
      if pending[t] = 0
         & !(update2.valid & update2.stale & update2.set = t)
         & !(walker2.valid & walker2.stale & walker2.set = t) then
        undefine current[t];
      end;
    end;

    if watch != IDLE & !watched_present() then
      error "dirty bit lost";
    end;
  end;
end;

startstate "reset"
begin
  ready := false;
  undefine input;
  for i : in_t do
    input[i].valid := false;
  end;
  input_count := 0;
  for b : cb_t do
    clear_entry(buffer[b]);
    clear_sent(b);
  end;
  victim := 0;
  clear_victim_sent();
  for v : vb_t do
    clear_entry(victims[v]);
  end;
  victim_count := 0;
  undefine current;
  for s : set_t do
    for w : way_t do
      clear_way(row[s][w]);
    end;
    pending[s] := 0;
    marked[s] := false;
  end;
  epoch := false;
  clear_update(update2);
  clear_update(update3);
  walker_read_last := false;
  walking := false;
  undefine op;
  undefine window;
  passing := false;
  undefine pass;
  covered := 0;
  searching := false;
  undefine search_from;
  clear_walker(walker2);
  clear_walker(walker3);
  watch := IDLE;
  undefine watched_page;
  fold_entry := CB_DEPTH;
  undefine fold_map;
end;

liveness "every walk ends"
  !walking;
