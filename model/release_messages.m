-- Release ordering messages

const
  PARTS : 2;
  PAGES : 1;
  SEGMENTS : 2;

  -- Partition 0 stores to every segment, the others to segment 0 only.
  SEGMENTS_ELSEWHERE : 1;
  EPOCHS : 3;
  REC_CREDITS : 1;
  QUEUE_DEPTH : 1;
  LINK_DEPTH : 1;

  -- A release is accepted only while this many epochs are free.
  FREE_TO_ACCEPT : 2;

  -- Label a record when the merge takes it. False: the partition labels it
  -- with its own copy of the top's epoch, which lags the top.
  LABEL_AT_MERGE : true;

  -- When the queued-record count of an epoch is decremented:
  -- 0 with the last request of the record, 1 with its first request,
  -- 2 with every request.
  QUEUED_DECREMENT : 0;

  -- Completions wait for every earlier release.
  COMPLETE_IN_ORDER : true;

  -- A marker frees its record slot like any record.
  MARKER_RETURNS_CREDIT : true;

  -- Check that no record is counted in a release after its last marker.
  CHECK_CLOSED_RELEASE : true;

type
  part_t : 0..PARTS-1;
  page_t : 0..PAGES-1;
  segment_t : 0..SEGMENTS-1;
  epoch_t : 0..EPOCHS-1;
  count_t : 0..EPOCHS;
  fifo_index_t : 0..REC_CREDITS-1;
  fifo_count_t : 0..REC_CREDITS;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  slot_t : 0..LINK_DEPTH-1;
  link_count_t : 0..LINK_DEPTH;
  records_t : 0..QUEUE_DEPTH;
  requests_t : 0..LINK_DEPTH;

  map_t : array [segment_t] of boolean;

  -- OLD bits were held when the walk began and must leave before its marker.
  bit_t : enum { CLEAN, OLD, NEW };
  segment_mask_t : 1..(1 << SEGMENTS)-1;
  part_mask_t : 1..(1 << PARTS)-1;
  banks_t : array [part_t] of boolean;

  record_t : record
    marker : boolean;
    page : page_t;
    map : map_t;
    label : epoch_t;
  end;

  partition_t : record
    walking : boolean;
    held : array [page_t] of array [segment_t] of bit_t;
    credits : fifo_count_t;
    label_copy : epoch_t;
  end;


  release_t : record
    busy : boolean;
    markers : banks_t;
  end;

  queued_t : record
    page : page_t;
    map : map_t;
    banks : banks_t;
    label : epoch_t;
    started : boolean;
  end;

  -- One store at a time is followed, and one release that must cover it.
  watch_t : record
    status : enum { IDLE, STORED };
    part : part_t;
    page : page_t;
    segment : segment_t;
    requested : array [slot_t] of boolean;
    owed : boolean;
    release : epoch_t;
  end;

  request_t : record
    valid : boolean;
    page : page_t;
    segment : segment_t;
    banks : banks_t;
    epoch : epoch_t;
  end;

var
  -- partitions and their links
  partition : array [part_t] of partition_t;
  command : array [part_t] of boolean;
  fifo : array [part_t] of array [fifo_index_t] of record_t;
  fifo_count : array [part_t] of fifo_count_t;

  -- sequencer
  release : array [epoch_t] of release_t;
  oldest : epoch_t;
  outstanding : count_t;
  walked : count_t;
  completing : boolean;

  -- writeback queue and issue
  queue : array [queue_index_t] of queued_t;
  queue_count : queue_count_t;
  queued_records : array [epoch_t] of records_t;
  issued_requests : array [epoch_t] of requests_t;
  credit : link_count_t;

  -- tag pipeline
  link : array [slot_t] of request_t;

  -- coverage bookkeeping
  watch : watch_t;

-- Epoch arithmetic

function open_epoch() : epoch_t;
begin
  return (oldest + outstanding) % EPOCHS;
end;

function age(e : epoch_t) : 0..EPOCHS-1;
begin
  return (e + EPOCHS - oldest) % EPOCHS;
end;

function is_outstanding(e : epoch_t) : boolean;
begin
  return age(e) < outstanding;
end;

function label_for(p : part_t) : epoch_t;
var e : epoch_t;
begin
  for i : 0..EPOCHS-1 do
    e := (oldest + i) % EPOCHS;
    if i < outstanding & !release[e].markers[p] then
      return e;
    end;
  end;
  return open_epoch();
end;

function bit(mask : 0..255; i : 0..7) : boolean;
begin
  return ((mask >> i) & 1) = 1;
end;

function in_flight() : link_count_t;
var n : link_count_t;
begin
  n := 0;
  for s : slot_t do
    if link[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function map_empty(m : map_t) : boolean;
begin
  return forall s : segment_t do !m[s] end;
end;

function walk_done(p : part_t) : boolean;
begin
  return forall g : page_t do forall s : segment_t do partition[p].held[g][s] != OLD end end;
end;

function all_markers(e : epoch_t) : boolean;
begin
  return forall p : part_t do release[e].markers[p] end;
end;

-- Store ports

procedure clear_watch();
begin
  undefine watch;
  watch.status := IDLE;
end;

ruleset p : part_t; g : page_t; s : segment_t; followed : boolean do
  rule "store accepted"
    (p = 0 | s < SEGMENTS_ELSEWHERE)
    & (followed ? watch.status = IDLE : partition[p].held[g][s] = CLEAN)
  ==>
  begin
    if partition[p].held[g][s] = CLEAN then
      partition[p].held[g][s] := NEW;
    end;
    if followed then
      watch.status := STORED;
      watch.part := p;
      watch.page := g;
      watch.segment := s;
      for k : slot_t do
        watch.requested[k] := false;
      end;
      watch.owed := false;
    end;
  end;
end;

-- Release port

ruleset followed : boolean do
  rule "release accepted"
    EPOCHS - outstanding >= FREE_TO_ACCEPT
    & (!followed | (watch.status = STORED & !watch.owed))
  ==>
  var e : epoch_t;
  begin
    e := open_epoch();
    assert !release[e].busy "release takes a busy epoch";
    release[e].busy := true;
    for p : part_t do
      release[e].markers[p] := false;
    end;
    outstanding := outstanding + 1;
    if followed then
      watch.owed := true;
      watch.release := e;
    end;
  end;
end;

-- Walk command to all partitions

rule "command broadcast"
  walked < outstanding
  & (walked = 0 | all_markers((oldest + walked - 1) % EPOCHS))
  & forall p : part_t do !command[p] & !partition[p].walking end
==>
begin
  for p : part_t do
    command[p] := true;
  end;
  walked := walked + 1;
end;

-- Partition

ruleset p : part_t do
  rule "partition takes command"
    command[p]
  ==>
  begin
    if partition[p].walking then
      error "command while walking";
    end;
    partition[p].walking := true;
    for g : page_t do
      for s : segment_t do
        if partition[p].held[g][s] = NEW then
          partition[p].held[g][s] := OLD;
        end;
      end;
    end;
    command[p] := false;
  end;

  -- Early flushes and walk records both leave a subset of a page's bits.
  ruleset g : page_t; take : segment_mask_t do
    rule "partition sends record"
      partition[p].credits > 0
      & forall s : segment_t do !bit(take, s) | partition[p].held[g][s] != CLEAN end
    ==>
    var r : record_t;
    begin
      r.marker := false;
      r.page := g;
      for s : segment_t do
        r.map[s] := bit(take, s);
      end;
      if LABEL_AT_MERGE then
        undefine r.label;
      else
        r.label := partition[p].label_copy;
      end;
      for s : segment_t do
        if r.map[s] then
          partition[p].held[g][s] := CLEAN;
        end;
      end;
      partition[p].credits := partition[p].credits - 1;
      if fifo_count[p] = REC_CREDITS then
        error "record without a free slot";
      end;
      fifo[p][fifo_count[p]] := r;
      fifo_count[p] := fifo_count[p] + 1;
    end;
  end;

  rule "partition sends marker"
    partition[p].walking & partition[p].credits > 0 & walk_done(p)
  ==>
  var r : record_t;
  begin
    r.marker := true;
    undefine r.page;
    undefine r.map;
    undefine r.label;
    partition[p].walking := false;
    partition[p].credits := partition[p].credits - 1;
    if fifo_count[p] = REC_CREDITS then
      error "marker without a free slot";
    end;
    fifo[p][fifo_count[p]] := r;
    fifo_count[p] := fifo_count[p] + 1;
  end;

  -- The partition copy of the label follows the top with any delay.
  rule "partition label copy follows"
    !LABEL_AT_MERGE & partition[p].label_copy != label_for(p)
  ==>
  begin
    partition[p].label_copy := label_for(p);
  end;
end;

-- Four-way merge

procedure pop_fifo(p : part_t; give_credit : boolean);
begin
  for i : fifo_index_t do
    if i < REC_CREDITS - 1 then
      fifo[p][i] := fifo[p][i + 1];
    end;
  end;
  undefine fifo[p][REC_CREDITS - 1];
  fifo_count[p] := fifo_count[p] - 1;
  if give_credit then
    if partition[p].credits = REC_CREDITS then
      error "credit above the record slots";
    end;
    partition[p].credits := partition[p].credits + 1;
  end;
end;

ruleset p : part_t do
  rule "merge takes marker"
    fifo_count[p] > 0 & fifo[p][0].marker
  ==>
  var e : epoch_t;
  begin
    e := label_for(p);
    if !is_outstanding(e) | age(e) >= walked then
      error "marker for no walk of this partition";
    end;
    release[e].markers[p] := true;
    pop_fifo(p, MARKER_RETURNS_CREDIT);
  end;
end;

-- Heads of equal page and equal label are joined into one record.
function head_label(p : part_t) : epoch_t;
begin
  if LABEL_AT_MERGE then
    return label_for(p);
  else
    return fifo[p][0].label;
  end;
end;

function joinable(take : part_mask_t) : boolean;
begin
  for p : part_t do
    if bit(take, p) then
      if fifo_count[p] = 0 then
        return false;
      end;
      if fifo[p][0].marker then
        return false;
      end;
    end;
  end;
  for p : part_t do
    for o : part_t do
      if bit(take, p) & bit(take, o) then
        if fifo[p][0].page != fifo[o][0].page | head_label(p) != head_label(o) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

ruleset take : part_mask_t do
  rule "merge takes records"
    queue_count < QUEUE_DEPTH & joinable(take)
  ==>
  var q : queued_t;
  var taken : banks_t;
  var first : boolean;
  var e : epoch_t;
  begin
    for p : part_t do
      taken[p] := bit(take, p);
    end;
    first := true;
    for p : part_t do
      if taken[p] then
        e := head_label(p);
        if first then
          q.page := fifo[p][0].page;
          q.map := fifo[p][0].map;
          q.label := e;
          first := false;
        else
          for s : segment_t do
            q.map[s] := q.map[s] | fifo[p][0].map[s];
          end;
        end;
      end;
    end;
    q.banks := taken;
    q.started := false;

    -- A release whose markers have all arrived takes no new records.
    if CHECK_CLOSED_RELEASE & is_outstanding(q.label) & all_markers(q.label) then
      error "record counted in a release after its last marker";
    end;

    for p : part_t do
      if taken[p] then
        pop_fifo(p, true);
      end;
    end;
    queue[queue_count] := q;
    queue_count := queue_count + 1;
    queued_records[q.label] := queued_records[q.label] + 1;
  end;
end;

-- Writeback issue

procedure pop_queue();
begin
  for i : queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure count_down(e : epoch_t);
begin
  if queued_records[e] = 0 then
    error "queued-record count below zero";
  end;
  queued_records[e] := queued_records[e] - 1;
end;

rule "issue request"
  queue_count > 0 & credit > 0
==>
var segment : segment_t;
var last : boolean;
var slot : slot_t;
var found : boolean;
var e : epoch_t;
begin
  -- lowest marked segment
  found := false;
  for s : segment_t do
    if !found & queue[0].map[s] then
      segment := s;
      found := true;
    end;
  end;
  assert found "queued record with an empty map";
  queue[0].map[segment] := false;
  last := map_empty(queue[0].map);
  e := queue[0].label;

  -- first free link slot
  found := false;
  for s : slot_t do
    if !found & !link[s].valid then
      slot := s;
      found := true;
    end;
  end;
  if !found then
    error "request sent beyond the link depth";
  end;
  link[slot].valid := true;
  link[slot].page := queue[0].page;
  link[slot].segment := segment;
  link[slot].banks := queue[0].banks;
  link[slot].epoch := e;
  credit := credit - 1;
  if issued_requests[e] = LINK_DEPTH then
    error "issued-request count overflow";
  end;
  issued_requests[e] := issued_requests[e] + 1;

  -- Any request issued after a store covers it once the request is done.
  if watch.status = STORED then
    if queue[0].banks[watch.part] & queue[0].page = watch.page & segment = watch.segment then
      watch.requested[slot] := true;
    end;
  end;

  switch QUEUED_DECREMENT
  case 0:
    if last then
      count_down(e);
    end;
  case 1:
    if !queue[0].started then
      count_down(e);
    end;
  else
    count_down(e);
  end;
  queue[0].started := true;
  if last then
    pop_queue();
  end;
end;

-- Tag pipeline

rule "link grants credit"
  in_flight() + credit < LINK_DEPTH
==>
begin
  credit := credit + 1;
end;

ruleset s : slot_t do
  rule "link sends done"
    link[s].valid
  ==>
  var e : epoch_t;
  begin
    e := link[s].epoch;
    if issued_requests[e] = 0 then
      error "done for an epoch with nothing outstanding";
    end;
    issued_requests[e] := issued_requests[e] - 1;
    if watch.status = STORED then
      if watch.requested[s] then
        clear_watch();
      end;
    end;
    undefine link[s];
    link[s].valid := false;
  end;
end;

-- Completion

ruleset i : 0..EPOCHS-1 do
  rule "release completes"
    !completing
    & i < walked
    & (COMPLETE_IN_ORDER ? i = 0 : true)
    & all_markers((oldest + i) % EPOCHS)
    & queued_records[(oldest + i) % EPOCHS] = 0
    & issued_requests[(oldest + i) % EPOCHS] = 0
  ==>
  var e : epoch_t;
  begin
    e := (oldest + i) % EPOCHS;
    if e != oldest then
      error "completion out of command order";
    end;
    if watch.status = STORED then
      if watch.owed & watch.release = e then
        error "release completed before a store it covers was written back";
      end;
    end;
    completing := true;
  end;
end;

rule "completion taken"
  completing
==>
begin
  release[oldest].busy := false;
  undefine release[oldest].markers;
  oldest := (oldest + 1) % EPOCHS;
  outstanding := outstanding - 1;
  walked := walked - 1;
  completing := false;
end;

-- Reset state with the link up

startstate "reset"
begin
  for p : part_t do
    partition[p].walking := false;
    for g : page_t do
      for s : segment_t do
        partition[p].held[g][s] := CLEAN;
      end;
    end;
    partition[p].credits := REC_CREDITS;
    if LABEL_AT_MERGE then
      undefine partition[p].label_copy;
    else
      partition[p].label_copy := 0;
    end;
    command[p] := false;
    undefine fifo[p];
    fifo_count[p] := 0;
  end;
  for e : epoch_t do
    release[e].busy := false;
    undefine release[e].markers;
    queued_records[e] := 0;
    issued_requests[e] := 0;
  end;
  oldest := 0;
  outstanding := 0;
  walked := 0;
  completing := false;
  undefine queue;
  queue_count := 0;
  credit := 0;
  for s : slot_t do
    undefine link[s];
    link[s].valid := false;
  end;
  clear_watch();
end;

-- Properties

invariant "busy epochs are the outstanding ones"
  forall e : epoch_t do
    release[e].busy = is_outstanding(e)
  end;

liveness "every release completes"
  outstanding = 0;
