-- Quinault-SQP ordering pipeline, one rule firing per clock cycle

const
  NUM_TAGS: 2;
  NUM_QPS: 2;
  NUM_SLOTS: 3;
  RING_SIZE: 2;
  MAX_PIECES: 3;
  MAX_DESC: 2;
  RDREQ_DEPTH: 2;
  OUT_DEPTH: 2;

  -- Doorbell batch, 8 in the design
  BATCH: 2;

  -- Commands offered between two idle points, 0 for no limit
  COMMAND_BUDGET: 0;

  -- Rumur's liveness proof is slow, so the larger runs rely on its deadlock check
  CHECK_LIVENESS: true;

  -- Commands, completion errors and back-pressure offered by the environment
  OFFER_PLAIN: true;
  OFFER_BAD: true;
  OFFER_INLINE_1: true;
  OFFER_INLINE_2: true;
  OFFER_INLINE_3: true;
  OFFER_LIST_KEYED_1: true;
  OFFER_LIST_KEYED_2: true;
  OFFER_LIST_INLINE_1: true;
  OFFER_LIST_INLINE_2: true;
  OFFER_LIST_KEYED_SPLIT: true;
  OFFER_LIST_INLINE_SPLIT: true;
  WITH_ERRORS: true;
  WITH_DOORBELL: true;
  WITH_RDREQ_STALL: true;
  WITH_CAP_STALL: true;
  WITH_ELEMENT_STALL: true;

  -- Fault switches, false in the design
  EXCEPTION_WITHOUT_ALL_TAGS: false;
  FREE_AT_REPORT: false;
  LIST_WITHOUT_RESERVE: false;

type
  Tag: 0..NUM_TAGS-1;
  TagCount: 0..NUM_TAGS;
  QP: 0..NUM_QPS-1;
  SlotIndex: 0..NUM_SLOTS-1;
  AgeCount: 0..NUM_SLOTS;
  Piece: 0..MAX_PIECES-1;
  PieceCount: 0..MAX_PIECES;
  RingIndex: 0..RING_SIZE-1;
  RingCount: 0..RING_SIZE;
  DescCount: 0..MAX_DESC;
  OutIndex: 0..OUT_DEPTH-1;
  OutCount: 0..OUT_DEPTH;
  RdreqIndex: 0..RDREQ_DEPTH-1;
  RdreqCount: 0..RDREQ_DEPTH;
  BatchCount: 0..BATCH;
  Flight: 0..OUT_DEPTH+1;
  Announce: 0..2*BATCH;

  Kind: enum { KindPlain, KindBad, KindInline, KindListKeyed, KindListInline };
  ListState: enum { ListWait, ListHalf, ListRead, ListDone };

  -- Command input of one cycle
  Command: enum {
    CmdNone, CmdPlain, CmdBad, CmdInline1, CmdInline2, CmdInline3,
    CmdListKeyed1, CmdListKeyed2, CmdListInline1, CmdListInline2,
    CmdListKeyedSplit, CmdListInlineSplit
  };

  -- Completion input of one cycle: none, or tag 0..NUM_TAGS-1 ending well or with cpl_err
  Completion: 0..2*NUM_TAGS;

  -- Ready inputs of one cycle, 1 for ready. A stall that is switched off leaves only 1, which
  -- keeps the rule set small.
  ElementInput: (WITH_ELEMENT_STALL ? 0 : 1)..1;
  RdreqInput: (WITH_RDREQ_STALL ? 0 : 1)..1;
  CapInput: (WITH_CAP_STALL ? 0 : 1)..1;
  DoorbellInput: (WITH_DOORBELL ? 0 : 1)..1;

  Slot: record
    valid: boolean;
    qp: QP;
    kind: Kind;
    pieces: PieceCount;
    descriptors: DescCount;
    split: boolean;
    list: ListState;
    ring_first: RingIndex;
    walked: boolean;
    alloc_done: boolean;
    first_tag: Tag;
    first_valid: boolean;
    failed: boolean;
    next: SlotIndex;
  end;

  -- Ghost contents of a reorder-buffer row
  RowData: record
    slot: SlotIndex;
    piece: Piece;
    list: boolean;
  end;

  TagEntry: record
    busy: boolean;
    owner: SlotIndex;
    started: boolean;
    list: boolean;
    piece: Piece;
    link: Tag;
    link_valid: boolean;
    discard: boolean;
    done: boolean;
    failed: boolean;
    at_host: boolean;
    copying: boolean;
  end;

  Allocator: record
    valid: boolean;
    slot: SlotIndex;
    started: boolean;
    left: PieceCount;
    next_piece: PieceCount;
    last_tag: Tag;
  end;

  EngineState: enum { EngineIdle, EngineRows, EngineDescriptors, EngineReport };

  Engine: record
    state: EngineState;
    qp: QP;
    slot: SlotIndex;
    early: boolean;
    pieces: PieceCount;
    read: PieceCount;
    tag: Tag;
    tag_valid: boolean;
    descriptors: DescCount;
    ring_next: RingIndex;
  end;

  RingState: enum { RingFree, RingReserved, RingFilled };

  RingEntry: record
    state: RingState;
    owner: SlotIndex;
  end;

  CopyEngine: record
    valid: boolean;
    slot: SlotIndex;
    tag: Tag;
    staged: boolean;
    left: DescCount;
  end;

  -- Only the end of an output item matters to the batcher
  OutMark: enum { OutMiddle, OutEnd, OutCountedEnd };

  OutItem: record
    mark: OutMark;
    qp: QP;
  end;

  Batcher: record
    count: BatchCount;
    pending: boolean;
    rung: boolean;
    pending_wait: Flight;
    in_flight: Flight;
    unannounced: Announce;
  end;

  Doorbell: record
    valid: boolean;
    qp: QP;
    count: BatchCount;
  end;

  CompletionReg: record
    valid: boolean;
    tag: Tag;
    err: boolean;
  end;

  State: record
    slots: array [SlotIndex] of Slot;
    age: array [SlotIndex] of SlotIndex;
    age_count: AgeCount;
    qp_head: array [QP] of SlotIndex;
    qp_tail: array [QP] of SlotIndex;
    qp_valid: array [QP] of boolean;
    tags: array [Tag] of TagEntry;
    rows: array [Tag] of RowData;
    rdreq: array [RdreqIndex] of Tag;
    rdreq_count: RdreqCount;
    cpl: CompletionReg;
    alloc: Allocator;
    engine: Engine;
    round_robin: SlotIndex;
    ring: array [RingIndex] of RingEntry;
    ring_head: RingIndex;
    ring_used: RingCount;
    copy: CopyEngine;
    out: array [OutIndex] of OutItem;
    out_count: OutCount;
    batch: array [QP] of Batcher;
    db: Doorbell;
    budget: 0..COMMAND_BUDGET;
  end;

var
  s: State;

-- Table functions, all on the next state

procedure ClearTag(t: Tag);
begin
  s.tags[t].busy := false;
  undefine s.tags[t].owner;
  undefine s.tags[t].started;
  undefine s.tags[t].list;
  undefine s.tags[t].piece;
  undefine s.tags[t].link;
  s.tags[t].link_valid := false;
  s.tags[t].discard := false;
  s.tags[t].done := false;
  s.tags[t].failed := false;
  s.tags[t].copying := false;
  undefine s.rows[t];
end;

procedure ClearSlot(c: SlotIndex);
begin
  undefine s.slots[c];
  s.slots[c].valid := false;
end;

procedure ClearAllocator();
begin
  undefine s.alloc;
  s.alloc.valid := false;
end;

procedure ClearEngine();
begin
  undefine s.engine;
  s.engine.state := EngineIdle;
end;

procedure ClearCopy();
begin
  undefine s.copy;
  s.copy.valid := false;
end;

procedure FreeRingEntry(r: RingIndex);
begin
  s.ring[r].state := RingFree;
  undefine s.ring[r].owner;
end;

-- Advance the ring head over entries already freed
procedure RingRetire();
begin
  for i: RingIndex do
    if s.ring_used > 0 then
      if s.ring[s.ring_head].state = RingFree then
        s.ring_head := (s.ring_head + 1) % RING_SIZE;
        s.ring_used := s.ring_used - 1;
      end;
    end;
  end;
  if s.ring_used = 0 then
    s.ring_head := 0;
  end;
end;

procedure AgeRemove(c: SlotIndex);
var
  j: AgeCount;
begin
  j := 0;
  for i: SlotIndex do
    if i < s.age_count & s.age[i] != c then
      s.age[j] := s.age[i];
      j := j + 1;
    end;
  end;
  s.age_count := j;
  for i: SlotIndex do
    if i >= s.age_count then
      undefine s.age[i];
    end;
  end;
end;

procedure PushOut(mark: OutMark; q: QP);
begin
  assert s.out_count < OUT_DEPTH "output storage overrun";
  s.out[s.out_count].mark := mark;
  if mark = OutCountedEnd then
    s.out[s.out_count].qp := q;
  end;
  s.out_count := s.out_count + 1;
end;

-- Tag ownership seen by the hardware: slot index and the started bit
function OwnedBySlot(var o: State; t: Tag; c: SlotIndex): boolean;
begin
  return o.tags[t].busy & !o.tags[t].discard & !o.tags[t].list
       & o.tags[t].owner = c & !o.tags[t].started;
end;

function OwnedByStarted(var o: State; t: Tag; c: SlotIndex): boolean;
begin
  return o.tags[t].busy & !o.tags[t].discard & !o.tags[t].list
       & o.tags[t].owner = c & o.tags[t].started;
end;

function TagsHeld(var o: State; c: SlotIndex): TagCount;
var
  n: TagCount;
begin
  n := 0;
  for t: Tag do
    if OwnedBySlot(o, t, c) then
      n := n + 1;
    end;
  end;
  return n;
end;

function IsListOf(var o: State; t: Tag; c: SlotIndex): boolean;
begin
  return o.tags[t].busy & !o.tags[t].discard & o.tags[t].list & o.tags[t].owner = c;
end;

function ListReadsIn(var o: State; c: SlotIndex): boolean;
begin
  return forall t: Tag do !(IsListOf(o, t, c) & !o.tags[t].done) end;
end;

function ListTag(var o: State; c: SlotIndex; p: Piece): Tag;
begin
  for t: Tag do
    if IsListOf(o, t, c) then
      if o.tags[t].piece = p then
        return t;
      end;
    end;
  end;
  error "list read missing";
end;

function IsCapsule(var o: State; c: SlotIndex): boolean;
begin
  return o.slots[c].kind != KindBad & !o.slots[c].failed;
end;

function Ready(var o: State; c: SlotIndex): boolean;
var
  q: QP;
begin
  q := o.slots[c].qp;
  if !(o.qp_valid[q] & o.qp_head[q] = c) then
    return false;
  end;
  if IsCapsule(o, c) & o.batch[q].count = BATCH & o.batch[q].pending then
    return false;
  end;
  if !IsCapsule(o, c) then
    -- Error report once its allocation has stopped and its list reads have all gone out
    if o.slots[c].split then
      if o.slots[c].list = ListHalf then
        return false;
      end;
    end;
    return !(o.alloc.valid & o.alloc.slot = c & !o.alloc.started);
  end;
  switch o.slots[c].kind
  case KindPlain:
    return true;
  case KindListKeyed:
    return o.slots[c].walked;
  else
    if o.slots[c].walked & o.slots[c].alloc_done
       & forall t: Tag do !(OwnedBySlot(o, t, c) & !o.tags[t].done) end then
      return true;
    end;

    -- Early start of the allocator's own command
    return o.alloc.valid & o.alloc.slot = c & !o.alloc.started
         & (EXCEPTION_WITHOUT_ALL_TAGS | TagsHeld(o, c) = NUM_TAGS);
  end;
end;

-- Oldest slot of queue pair q by acceptance order, to check the per-QP lists against
function OldestOf(var o: State; q: QP): SlotIndex;
begin
  for i: SlotIndex do
    if i < o.age_count then
      if o.slots[o.age[i]].qp = q then
        return o.age[i];
      end;
    end;
  end;
  error "queue pair list not empty but no slot";
end;

-- Mark the remaining tags of a failed command for discard, freeing those already ended
procedure SweepFailed(var o: State; c: SlotIndex; started: boolean);
begin
  for t: Tag do
    if s.tags[t].busy & !s.tags[t].discard & !s.tags[t].list
       & s.tags[t].owner = c & s.tags[t].started = started then
      if FREE_AT_REPORT | s.tags[t].done | s.tags[t].failed then
        ClearTag(t);
      else
        s.tags[t].discard := true;
      end;
    end;
  end;
end;

function Idle(var o: State): boolean;
begin
  return o.age_count = 0 & o.engine.state = EngineIdle & !o.alloc.valid & !o.copy.valid
       & !o.cpl.valid & o.rdreq_count = 0 & o.out_count = 0 & !o.db.valid
       & o.ring_used = 0
       & forall t: Tag do !o.tags[t].busy end
       & forall q: QP do o.batch[q].count = 0 & !o.batch[q].pending end;
end;

function Offered(cmd: Command): boolean;
begin
  switch cmd
  case CmdNone: return true;
  case CmdPlain: return OFFER_PLAIN;
  case CmdBad: return OFFER_BAD;
  case CmdInline1: return OFFER_INLINE_1;
  case CmdInline2: return OFFER_INLINE_2;
  case CmdInline3: return OFFER_INLINE_3;
  case CmdListKeyed1: return OFFER_LIST_KEYED_1;
  case CmdListKeyed2: return OFFER_LIST_KEYED_2;
  case CmdListInline1: return OFFER_LIST_INLINE_1;
  case CmdListInline2: return OFFER_LIST_INLINE_2;
  case CmdListKeyedSplit: return OFFER_LIST_KEYED_SPLIT;
  case CmdListInlineSplit: return OFFER_LIST_INLINE_SPLIT;
  end;
end;

startstate "reset released"
begin
  undefine s;
  for c: SlotIndex do
    s.slots[c].valid := false;
  end;
  s.age_count := 0;
  for q: QP do
    s.qp_valid[q] := false;
    s.batch[q].count := 0;
    s.batch[q].pending := false;
    s.batch[q].rung := false;
    s.batch[q].pending_wait := 0;
    s.batch[q].in_flight := 0;
    s.batch[q].unannounced := 0;
  end;
  for t: Tag do
    s.tags[t].at_host := false;
    ClearTag(t);
  end;
  s.rdreq_count := 0;
  s.cpl.valid := false;
  ClearAllocator();
  ClearEngine();
  s.round_robin := 0;
  for r: RingIndex do
    FreeRingEntry(r);
  end;
  s.ring_head := 0;
  s.ring_used := 0;
  ClearCopy();
  s.out_count := 0;
  s.db.valid := false;
  s.budget := COMMAND_BUDGET;
end;

-- One clock cycle. Every unit decides from the registered state o and writes s.

procedure Cycle(cmd: Command; cmd_qp: QP; completion: Completion; element_ready: boolean;
                rdreq_ready: boolean; cap_ready: boolean; db_choice: boolean);
var
  o: State;
  q: QP;
  c: SlotIndex;
  t: Tag;
  found: boolean;
  error_now: boolean;
  accepted_end: array [QP] of boolean;
  counted: array [QP] of boolean;
  rung: array [QP] of BatchCount;
  rung_pending: array [QP] of boolean;
  taken: array [QP] of boolean;
  new_tag: Tag;
  new_valid: boolean;
  new_started: boolean;
  new_slot: SlotIndex;
  free_count: TagCount;
  list_found: boolean;
  list_slot: SlotIndex;
  partial: boolean;
  issue_data: boolean;
  issue_list: boolean;
  stop_alloc: boolean;
  rob_busy: boolean;
  ring_busy: boolean;
  credit: boolean;
  picked: SlotIndex;
  pick_found: boolean;
  n: 0..NUM_SLOTS*2;
begin
  o := s;
  for p: QP do
    accepted_end[p] := false;
    counted[p] := false;
    rung[p] := 0;
    rung_pending[p] := false;
    taken[p] := false;
  end;
  stop_alloc := false;
  rob_busy := false;
  ring_busy := false;
  new_valid := false;
  credit := o.out_count < OUT_DEPTH;

  -- Capsule port
  if o.out_count > 0 & cap_ready then
    if o.out[0].mark = OutCountedEnd then
      accepted_end[o.out[0].qp] := true;
    end;
    for i: OutIndex do
      if i + 1 < o.out_count then
        s.out[i] := o.out[i + 1];
      end;
    end;
    s.out_count := o.out_count - 1;
    undefine s.out[s.out_count];
  end;

  -- Doorbell port, lowest queue pair first
  -- A full batch stays pending until its doorbell is taken
  if o.db.valid & db_choice then
    if o.batch[o.db.qp].rung & o.db.count = BATCH then
      taken[o.db.qp] := true;
    end;
    undefine s.db;
    s.db.valid := false;
  end;
  if !o.db.valid then
    found := false;
    for p: QP do
      if !found then
        if o.batch[p].pending & !o.batch[p].rung & o.batch[p].pending_wait = 0 then
          found := true;
          rung_pending[p] := true;
          s.db.valid := true;
          s.db.qp := p;
          s.db.count := BATCH;
        elsif db_choice & !o.batch[p].pending & o.batch[p].count > 0 & o.batch[p].in_flight = 0 then
          -- Idle timeout: db_choice stands for the queue pair having aged
          found := true;
          rung[p] := o.batch[p].count;
          s.db.valid := true;
          s.db.qp := p;
          s.db.count := o.batch[p].count;
        end;
      end;
    end;
  end;

  -- Completion register to reorder buffer, done and error bits
  error_now := false;
  if o.cpl.valid then
    t := o.cpl.tag;
    assert o.tags[t].busy & !o.tags[t].done & !o.tags[t].failed "completion for a tag that is not outstanding";
    if o.tags[t].discard then
      ClearTag(t);
    else
      s.rows[t].slot := o.tags[t].owner;
      s.rows[t].piece := o.tags[t].piece;
      s.rows[t].list := o.tags[t].list;
      if o.cpl.err then
        s.tags[t].failed := true;
        error_now := true;
        c := o.tags[t].owner;
        if o.tags[t].list then
          -- A failed list read returns its ring room and its tag at once, and the list's other
          -- read is freed now or discarded at its completion
          s.slots[c].failed := true;
          for r: RingIndex do
            if o.ring[r].state = RingReserved & o.ring[r].owner = c then
              FreeRingEntry(r);
            end;
          end;
          for u: Tag do
            if u != t & IsListOf(o, u, c) then
              if o.tags[u].done then
                ClearTag(u);
              else
                s.tags[u].discard := true;
              end;
            end;
          end;
          ClearTag(t);
        elsif !o.tags[t].started then
          s.slots[c].failed := true;
          if o.alloc.valid & o.alloc.slot = c & !o.alloc.started then
            stop_alloc := true;
          end;
        end;
      else
        s.tags[t].done := true;
      end;
    end;
  end;

  -- Completion input
  if completion > 0 then
    t := (completion - 1) / 2;
    assert o.tags[t].at_host "completion without a request";
    s.tags[t].at_host := false;
    s.cpl.valid := true;
    s.cpl.tag := t;
    s.cpl.err := (completion - 1) % 2 = 1;
  else
    undefine s.cpl;
    s.cpl.valid := false;
  end;

  -- Read-request port
  if o.rdreq_count > 0 & rdreq_ready then
    t := o.rdreq[0];
    assert !o.tags[t].at_host "tag reissued while outstanding";
    s.tags[t].at_host := true;
    for i: RdreqIndex do
      if i + 1 < o.rdreq_count then
        s.rdreq[i] := o.rdreq[i + 1];
      end;
    end;
    s.rdreq_count := o.rdreq_count - 1;
    undefine s.rdreq[s.rdreq_count];
  end;

  -- Tag allocator: data tags of the current command first, then list reads
  found := false;
  free_count := 0;
  for u: Tag do
    if !o.tags[u].busy then
      if !found then
        found := true;
        t := u;
      end;
      free_count := free_count + 1;
    end;
  end;

  -- List reads go in acceptance order, each list with its ring room reserved at its first read
  list_found := false;
  for i: SlotIndex do
    if !list_found & i < o.age_count then
      c := o.age[i];
      if o.slots[c].kind = KindListKeyed | o.slots[c].kind = KindListInline then
        if o.slots[c].list = ListWait | o.slots[c].list = ListHalf then
          list_found := true;
          list_slot := c;
        end;
      end;
    end;
  end;
  partial := list_found & o.slots[list_slot].list = ListHalf;

  -- A split list holds its first tag until its second read is in. Its first read therefore waits
  -- for two free tags, and while its second waits, data leaves it the last one. Otherwise a
  -- command of NUM_TAGS or more reads can hold every other tag and wait for the list's.
  issue_data := found & o.rdreq_count < RDREQ_DEPTH & o.alloc.valid & element_ready
              & (LIST_WITHOUT_RESERVE | !partial | free_count >= 2);
  issue_list := found & o.rdreq_count < RDREQ_DEPTH & !issue_data & list_found;
  if issue_list & !partial then
    issue_list := RING_SIZE - o.ring_used >= o.slots[list_slot].descriptors
                & (LIST_WITHOUT_RESERVE | !o.slots[list_slot].split | free_count >= 2);
  end;

  if issue_data then
    s.tags[t].busy := true;
    s.tags[t].owner := o.alloc.slot;
    s.tags[t].started := o.alloc.started;
    s.tags[t].list := false;
    s.tags[t].piece := o.alloc.next_piece;
    s.rdreq[s.rdreq_count] := t;
    s.rdreq_count := s.rdreq_count + 1;
    if o.alloc.next_piece = 0 then
      if !o.alloc.started then
        s.slots[o.alloc.slot].first_tag := t;
        s.slots[o.alloc.slot].first_valid := true;
      end;
    elsif o.alloc.started then
      if OwnedByStarted(o, o.alloc.last_tag, o.alloc.slot) then
        s.tags[o.alloc.last_tag].link := t;
        s.tags[o.alloc.last_tag].link_valid := true;
      end;
    elsif OwnedBySlot(o, o.alloc.last_tag, o.alloc.slot) then
      s.tags[o.alloc.last_tag].link := t;
      s.tags[o.alloc.last_tag].link_valid := true;
    end;
    new_valid := true;
    new_tag := t;
    new_started := o.alloc.started;
    new_slot := o.alloc.slot;
    s.alloc.last_tag := t;
    s.alloc.next_piece := o.alloc.next_piece + 1;
    s.alloc.left := o.alloc.left - 1;
    if o.alloc.left = 1 then
      if !o.alloc.started then
        s.slots[o.alloc.slot].alloc_done := true;
      end;
      ClearAllocator();
    end;
  end;

  if issue_list then
    c := list_slot;
    s.tags[t].busy := true;
    s.tags[t].owner := c;
    s.tags[t].started := false;
    s.tags[t].list := true;
    s.rdreq[s.rdreq_count] := t;
    s.rdreq_count := s.rdreq_count + 1;
    if partial then
      -- The second read of a list failing in this cycle is discarded too
      s.tags[t].piece := 1;
      s.tags[t].discard := s.slots[c].failed;
      s.slots[c].list := ListRead;
    else
      s.tags[t].piece := 0;
      s.slots[c].list := o.slots[c].split ? ListHalf : ListRead;
      s.slots[c].ring_first := (o.ring_head + o.ring_used) % RING_SIZE;
      for k: RingIndex do
        if k < o.slots[c].descriptors then
          s.ring[(o.ring_head + o.ring_used + k) % RING_SIZE].state := RingReserved;
          s.ring[(o.ring_head + o.ring_used + k) % RING_SIZE].owner := c;
        end;
      end;
      s.ring_used := o.ring_used + o.slots[c].descriptors;
    end;
  end;

  -- Release engine
  pick_found := false;
  switch o.engine.state
  case EngineIdle:
    if credit then
      for k: 1..NUM_SLOTS do
        if !pick_found then
          c := (o.round_robin + k) % NUM_SLOTS;
          if o.slots[c].valid then
            if Ready(o, c) then
              pick_found := true;
              picked := c;
            end;
          end;
        end;
      end;
    end;
    if pick_found then
      c := picked;
      q := o.slots[c].qp;
      assert OldestOf(o, q) = c "queue pair order";
      s.round_robin := c;

      -- Pop the queue pair list and free the slot
      if o.qp_tail[q] = c then
        s.qp_valid[q] := false;
        undefine s.qp_head[q];
        undefine s.qp_tail[q];
      else
        s.qp_head[q] := o.slots[c].next;
      end;
      AgeRemove(c);
      ClearSlot(c);

      if !IsCapsule(o, c) then
        PushOut(OutEnd, q);
        SweepFailed(o, c, false);
      else
        s.engine.qp := q;
        s.engine.slot := c;
        switch o.slots[c].kind
        case KindPlain:
          PushOut(OutCountedEnd, q);
          counted[q] := true;
        case KindListKeyed:
          PushOut(OutMiddle, q);
          counted[q] := true;
          s.engine.state := EngineDescriptors;
          s.engine.descriptors := o.slots[c].descriptors;
          s.engine.ring_next := o.slots[c].ring_first;
        else
          PushOut(OutMiddle, q);
          s.engine.state := EngineRows;
          s.engine.pieces := o.slots[c].pieces;
          s.engine.read := 0;
          s.engine.tag_valid := o.slots[c].first_valid;
          if o.slots[c].first_valid then
            s.engine.tag := o.slots[c].first_tag;
          end;
          -- The command's tags now belong to the engine, whose slot is free for reuse
          for u: Tag do
            if OwnedBySlot(o, u, c) then
              s.tags[u].started := true;
            end;
          end;
          if new_valid & new_slot = c & !new_started then
            s.tags[new_tag].started := true;
            if o.alloc.next_piece = 0 then
              s.engine.tag := new_tag;
              s.engine.tag_valid := true;
            end;
          end;
          s.engine.early := o.alloc.valid & o.alloc.slot = c & !o.alloc.started;
          if s.engine.early then
            -- The allocator keeps serving the command after its slot is freed
            if s.alloc.valid then
              s.alloc.started := true;
            end;
          else
            counted[q] := true;
          end;
        end;
      end;
    end;

  case EngineRows:
    q := o.engine.qp;
    if o.engine.tag_valid then
      t := o.engine.tag;
      assert OwnedByStarted(o, t, o.engine.slot) "engine follows a tag it does not own";
      if o.tags[t].failed then
        if credit then
          -- Abort beat, then the error report in the next cycle
          PushOut(OutEnd, q);
          s.engine.state := EngineReport;
          if o.alloc.valid & o.alloc.started then
            stop_alloc := true;
          end;
        end;
      elsif o.tags[t].done & credit then
        rob_busy := true;
        assert o.cpl.valid -> o.cpl.tag != t "row read and written in one cycle";
        assert !isundefined(o.rows[t].slot) "row read before it was written";
        assert o.rows[t].slot = o.engine.slot & o.rows[t].piece = o.engine.read & !o.rows[t].list
          "capsule carries data of another command";
        ClearTag(t);
        s.engine.read := o.engine.read + 1;
        if o.engine.read + 1 = o.engine.pieces then
          PushOut(OutCountedEnd, q);
          if o.engine.early then
            counted[q] := true;
          end;
          ClearEngine();
        else
          PushOut(OutMiddle, q);
          if o.tags[t].link_valid then
            s.engine.tag := o.tags[t].link;
          elsif new_valid & new_started & new_slot = o.engine.slot then
            s.engine.tag := new_tag;
          else
            s.engine.tag_valid := false;
            undefine s.engine.tag;
          end;
        end;
      end;
    elsif new_valid & new_started & new_slot = o.engine.slot then
      s.engine.tag := new_tag;
      s.engine.tag_valid := true;
    end;

  case EngineReport:
    if credit then
      PushOut(OutEnd, o.engine.qp);
      SweepFailed(o, o.engine.slot, true);
      ClearEngine();
    end;

  case EngineDescriptors:
    if credit then
      ring_busy := true;
      assert o.ring[o.engine.ring_next].state = RingFilled
           & o.ring[o.engine.ring_next].owner = o.engine.slot
        "descriptor read from a ring entry of another command";
      FreeRingEntry(o.engine.ring_next);
      s.engine.descriptors := o.engine.descriptors - 1;
      s.engine.ring_next := (o.engine.ring_next + 1) % RING_SIZE;
      if o.engine.descriptors = 1 then
        PushOut(OutCountedEnd, o.engine.qp);
        ClearEngine();
      else
        PushOut(OutMiddle, o.engine.qp);
      end;
    end;
  end;

  -- Walker, in acceptance order
  found := false;
  for i: SlotIndex do
    if !found & i < o.age_count then
      c := o.age[i];
      if o.slots[c].kind != KindPlain & o.slots[c].kind != KindBad
         & !o.slots[c].walked & !o.slots[c].failed then
        found := true;
      end;
    end;
  end;
  if found & s.slots[c].valid then
    switch o.slots[c].kind
    case KindInline:
      if !o.alloc.valid then
        s.slots[c].walked := true;
        s.alloc.valid := true;
        s.alloc.slot := c;
        s.alloc.started := false;
        s.alloc.left := o.slots[c].pieces;
        s.alloc.next_piece := 0;
      end;
    case KindListInline:
      if o.slots[c].list = ListDone & !o.alloc.valid & !ring_busy then
        ring_busy := true;
        s.slots[c].walked := true;
        for k: RingIndex do
          if k < o.slots[c].descriptors then
            FreeRingEntry((o.slots[c].ring_first + k) % RING_SIZE);
          end;
        end;
        s.alloc.valid := true;
        s.alloc.slot := c;
        s.alloc.started := false;
        s.alloc.left := o.slots[c].pieces;
        s.alloc.next_piece := 0;
      end;
    case KindListKeyed:
      if o.slots[c].list = ListDone & !ring_busy then
        ring_busy := true;
        s.slots[c].walked := true;
      end;
    end;
  end;

  -- Copy engine: list row into staging, then one descriptor a cycle into the ring
  -- A split list is copied once both its reads are in, a row and a descriptor from each.
  if !o.copy.valid then
    found := false;
    for u: Tag do
      if !found & o.tags[u].busy & o.tags[u].list & o.tags[u].done & !o.tags[u].copying then
        c := o.tags[u].owner;
        if o.tags[u].piece = 0 & o.slots[c].list = ListRead & ListReadsIn(o, c) then
          found := true;
          t := u;
        end;
      end;
    end;
    if found & !rob_busy then
      assert o.rows[t].slot = c & o.rows[t].list & o.rows[t].piece = 0
        "list copy reads another command's row";
      s.tags[t].copying := true;
      s.copy.valid := true;
      s.copy.slot := c;
      s.copy.tag := t;
      s.copy.staged := true;
      s.copy.left := o.slots[c].descriptors;
    end;
  elsif !o.copy.staged then
    if !rob_busy then
      t := ListTag(o, o.copy.slot, 1);
      assert o.rows[t].slot = o.copy.slot & o.rows[t].list & o.rows[t].piece = 1
        "list copy reads another command's row";
      s.tags[t].copying := true;
      s.copy.tag := t;
      s.copy.staged := true;
    end;
  elsif !ring_busy then
    c := o.copy.slot;
    n := o.slots[c].descriptors - o.copy.left;
    assert o.ring[(o.slots[c].ring_first + n) % RING_SIZE].state = RingReserved
         & o.ring[(o.slots[c].ring_first + n) % RING_SIZE].owner = c
      "copy writes a ring entry it has not reserved";
    s.ring[(o.slots[c].ring_first + n) % RING_SIZE].state := RingFilled;
    s.copy.left := o.copy.left - 1;
    if o.copy.left = 1 then
      for u: Tag do
        if IsListOf(o, u, c) then
          assert o.tags[u].copying "list tag freed before its row was copied";
          ClearTag(u);
        end;
      end;
      s.slots[c].list := ListDone;
      ClearCopy();
    elsif o.slots[c].split then
      -- Next row read in the same cycle when the release engine leaves the port free
      if rob_busy then
        s.copy.staged := false;
      else
        t := ListTag(o, c, 1);
        assert o.rows[t].slot = c & o.rows[t].list & o.rows[t].piece = 1
          "list copy reads another command's row";
        s.tags[t].copying := true;
        s.copy.tag := t;
      end;
    end;
  end;
  RingRetire();

  -- Allocation stops once its command has failed
  if stop_alloc then
    ClearAllocator();
  end;

  -- Command accepted into the lowest free slot and appended to its lists
  if cmd != CmdNone then
    found := false;
    for i: SlotIndex do
      if !found & !o.slots[i].valid then
        found := true;
        c := i;
      end;
    end;
    assert found "command accepted without a free slot";
    q := cmd_qp;
    s.slots[c].valid := true;
    s.slots[c].qp := q;
    s.slots[c].walked := false;
    s.slots[c].alloc_done := false;
    s.slots[c].first_valid := false;
    s.slots[c].failed := false;
    s.slots[c].pieces := 0;
    s.slots[c].descriptors := 0;
    -- A split list has two descriptors, read in two requests
    s.slots[c].split := cmd = CmdListKeyedSplit | cmd = CmdListInlineSplit;
    switch cmd
    case CmdPlain:
      s.slots[c].kind := KindPlain;
    case CmdBad:
      s.slots[c].kind := KindBad;
      s.slots[c].failed := true;
    case CmdInline1, CmdInline2, CmdInline3:
      s.slots[c].kind := KindInline;
      s.slots[c].pieces := (cmd = CmdInline1) ? 1 : ((cmd = CmdInline2) ? 2 : 3);
    case CmdListKeyed1, CmdListKeyed2, CmdListKeyedSplit:
      s.slots[c].kind := KindListKeyed;
      s.slots[c].descriptors := (cmd = CmdListKeyed1) ? 1 : 2;
      s.slots[c].list := ListWait;
    case CmdListInline1, CmdListInline2, CmdListInlineSplit:
      s.slots[c].kind := KindListInline;
      s.slots[c].pieces := (cmd = CmdListInline1) ? 1 : 2;
      s.slots[c].descriptors := s.slots[c].pieces;
      s.slots[c].list := ListWait;
    end;
    if s.qp_valid[q] then
      s.slots[s.qp_tail[q]].next := c;
    else
      s.qp_valid[q] := true;
      s.qp_head[q] := c;
    end;
    s.qp_tail[q] := c;
    s.age[s.age_count] := c;
    s.age_count := s.age_count + 1;
    if COMMAND_BUDGET > 0 then
      s.budget := o.budget - 1;
    end;
  end;

  -- A new budget of commands once everything has drained
  if COMMAND_BUDGET > 0 & o.budget = 0 & Idle(o) then
    s.budget := COMMAND_BUDGET;
  end;

  -- Batcher
  for p: QP do
    if !WITH_DOORBELL then
      accepted_end[p] := false;
      counted[p] := false;
    end;
    if accepted_end[p] then
      s.batch[p].in_flight := s.batch[p].in_flight - 1;
      if s.batch[p].pending_wait > 0 then
        s.batch[p].pending_wait := s.batch[p].pending_wait - 1;
      end;
      s.batch[p].unannounced := s.batch[p].unannounced + 1;
    end;
    if taken[p] then
      s.batch[p].pending := false;
      s.batch[p].rung := false;
    end;
    if rung_pending[p] then
      s.batch[p].rung := true;
      assert s.batch[p].unannounced >= BATCH "doorbell counts a capsule not yet accepted";
      s.batch[p].unannounced := s.batch[p].unannounced - BATCH;
    end;
    if rung[p] > 0 then
      s.batch[p].count := s.batch[p].count - rung[p];
      assert s.batch[p].unannounced >= rung[p] "doorbell counts a capsule not yet accepted";
      s.batch[p].unannounced := s.batch[p].unannounced - rung[p];
    end;
    if counted[p] then
      assert s.batch[p].count < BATCH "batch count overrun";
      s.batch[p].count := s.batch[p].count + 1;
      s.batch[p].in_flight := s.batch[p].in_flight + 1;
    end;
    if s.batch[p].count = BATCH & !s.batch[p].pending then
      s.batch[p].pending := true;
      s.batch[p].pending_wait := s.batch[p].in_flight;
      s.batch[p].count := 0;
    end;
  end;
end;

-- Inputs of a cycle. Each ready input is offered low only when it matters, and
-- db_choice means db_ready while a doorbell is waiting and an aged queue pair otherwise.
-- element_ready low holds back the allocator's next read, as when the walker falls behind.

ruleset cmd: Command; cmd_qp: QP; completion: Completion; element_ready: ElementInput;
        rdreq_ready: RdreqInput; cap_ready: CapInput; db_choice: DoorbellInput do
  rule "cycle"
    (element_ready = 0 -> s.alloc.valid & s.rdreq_count < RDREQ_DEPTH
                          & exists u: Tag do !s.tags[u].busy end)
    & (rdreq_ready = 0 -> s.rdreq_count > 0)
    & (cap_ready = 0 -> s.out_count > 0)
    & (cmd = CmdNone -> cmd_qp = 0)
    & Offered(cmd)
    & (cmd != CmdNone -> (COMMAND_BUDGET = 0 | s.budget > 0)
                         & exists i: SlotIndex do !s.slots[i].valid end)
    & (completion > 0 -> s.tags[(completion - 1) / 2].at_host)
    & (completion > 0 & (completion - 1) % 2 = 1 -> WITH_ERRORS)
    & (db_choice = 1 | s.db.valid
       | exists p: QP do !s.batch[p].pending & s.batch[p].count > 0 & s.batch[p].in_flight = 0 end)
  ==>
  begin
    Cycle(cmd, cmd_qp, completion, element_ready = 1, rdreq_ready = 1, cap_ready = 1, db_choice = 1);
  end;
end;

-- Properties

invariant "tag owned by a live command"
  forall t: Tag do
    !s.tags[t].busy | s.tags[t].discard
    | (s.tags[t].started & s.engine.state != EngineIdle & s.engine.slot = s.tags[t].owner)
    | (!s.tags[t].started & s.slots[s.tags[t].owner].valid)
  end;

invariant "ring accounting"
  s.ring_used <= RING_SIZE
  & forall r: RingIndex do
      s.ring[r].state = RingFree | s.slots[s.ring[r].owner].valid
      | (s.engine.state = EngineDescriptors & s.engine.slot = s.ring[r].owner)
    end;

liveness "every command leaves and every doorbell rings"
  !CHECK_LIVENESS | Idle(s);
