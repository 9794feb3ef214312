-- Quinault-SQP read requests and completions between the block and the host read engine

const
  NUM_TAGS: 2;
  NUM_QPS: 2;
  NUM_SLOTS: 3;
  MAX_PIECES: 2;
  MAX_BEATS: 2;
  NUM_RESETS: 1;

  -- Fault switches, false in the design
  FREE_AT_REPORT: false;
  ENGINE_TAKES_BEFORE_RESET: false;
  OUTSTANDING_AT_ALLOCATION: false;

type
  Tag: scalarset(NUM_TAGS);
  QP: scalarset(NUM_QPS);
  SlotIndex: scalarset(NUM_SLOTS);
  AgeIndex: 0..NUM_SLOTS-1;
  AgeCount: 0..NUM_SLOTS;
  Piece: 0..MAX_PIECES-1;
  PieceCount: 0..MAX_PIECES;

  -- Ghost identity of one read: the command's slot and its generation there, the piece,
  -- and the reset epoch in which the block issued it
  ReadId: record
    slot: SlotIndex;
    generation: boolean;
    piece: Piece;
    epoch: boolean;
  end;

  Slot: record
    valid: boolean;
    qp: QP;
    generation: boolean;
    pieces: PieceCount;
    issued: PieceCount;
    failed: boolean;
    tags: array [Piece] of Tag;
  end;

  TagState: enum { TagFree, TagIssued, TagWait, TagDone, TagError };

  TagEntry: record
    state: TagState;
    slot: SlotIndex;
    piece: Piece;
    discard: boolean;
    beats: 0..MAX_BEATS;
    data: ReadId;
  end;

  Request: record
    valid: boolean;
    tag: Tag;
    id: ReadId;
  end;

  EngineEntry: record
    valid: boolean;
    id: ReadId;
    sent: 0..MAX_BEATS;
  end;

  BeatKind: enum { BeatMore, BeatLast, BeatError };

var
  slots: array [SlotIndex] of Slot;
  age: array [AgeIndex] of SlotIndex;
  age_count: AgeCount;
  tags: array [Tag] of TagEntry;
  rdreq: Request;
  epoch: boolean;
  resets_left: 0..NUM_RESETS;

  -- The engine holds one read a tag and epoch, since a second read of one tag in one
  -- epoch fails the take check first
  engine: array [boolean] of array [Tag] of EngineEntry;
  engine_draining: boolean;

-- Functions

procedure ClearTag(t: Tag);
begin
  tags[t].state := TagFree;
  tags[t].discard := false;
  undefine tags[t].slot;
  undefine tags[t].piece;
  undefine tags[t].beats;
  undefine tags[t].data;
end;

procedure ClearSlot(s: SlotIndex);
begin
  slots[s].valid := false;
  undefine slots[s].qp;
  undefine slots[s].pieces;
  undefine slots[s].issued;
  undefine slots[s].failed;
  undefine slots[s].tags;
end;

procedure ClearBlock();
begin
  for s: SlotIndex do
    ClearSlot(s);
    slots[s].generation := false;
  end;
  undefine age;
  age_count := 0;
  for t: Tag do
    ClearTag(t);
  end;
  rdreq.valid := false;
  undefine rdreq.tag;
  undefine rdreq.id;
end;

procedure ClearEngineEntry(k: boolean; t: Tag);
begin
  engine[k][t].valid := false;
  undefine engine[k][t].id;
  undefine engine[k][t].sent;
end;

function Ended(t: Tag): boolean;
begin
  return tags[t].state = TagDone | tags[t].state = TagError;
end;

-- Remove slot s from the acceptance order
procedure AgeRemove(s: SlotIndex);
var
  j: AgeCount;
begin
  j := 0;
  for i: AgeIndex do
    if i < age_count & age[i] != s then
      age[j] := age[i];
      j := j + 1;
    end;
  end;
  age_count := j;
  for i: AgeIndex do
    if i >= age_count then
      undefine age[i];
    end;
  end;
end;

-- The allocator serves the oldest command that still needs a read
function AllocatorBusy(): boolean;
begin
  return exists i: AgeIndex do
    i < age_count & !slots[age[i]].failed & slots[age[i]].issued < slots[age[i]].pieces
  end;
end;

function AllocatorCurrent(): SlotIndex;
begin
  for i: AgeIndex do
    if i < age_count then
      if !slots[age[i]].failed & slots[age[i]].issued < slots[age[i]].pieces then
        return age[i];
      end;
    end;
  end;
  error "allocator idle";
end;

-- The oldest command of queue pair q
function QueueBusy(q: QP): boolean;
begin
  return exists i: AgeIndex do i < age_count & slots[age[i]].qp = q end;
end;

function QueueHead(q: QP): SlotIndex;
begin
  for i: AgeIndex do
    if i < age_count then
      if slots[age[i]].qp = q then
        return age[i];
      end;
    end;
  end;
  error "queue pair empty";
end;

-- Mark a failed command's tags for discard and free those whose completion has ended
procedure FailSlot(s: SlotIndex);
begin
  slots[s].failed := true;
  if FREE_AT_REPORT then
    return;
  end;
  for p: Piece do
    if p < slots[s].issued then
      tags[slots[s].tags[p]].discard := true;
      if Ended(slots[s].tags[p]) then
        ClearTag(slots[s].tags[p]);
      end;
    end;
  end;
end;

startstate "reset released"
begin
  ClearBlock();
  epoch := false;
  resets_left := NUM_RESETS;
  for k: boolean do
    for t: Tag do
      ClearEngineEntry(k, t);
    end;
  end;
  engine_draining := false;
end;

-- Command accepted into a free slot

ruleset s: SlotIndex; q: QP; n: 1..MAX_PIECES do
  rule "accept command"
    !slots[s].valid
  ==>
  begin
    slots[s].valid := true;
    slots[s].generation := !slots[s].generation;
    slots[s].qp := q;
    slots[s].pieces := n;
    slots[s].issued := 0;
    slots[s].failed := false;
    age[age_count] := s;
    age_count := age_count + 1;
  end;
end;

-- Tag allocation into the rdreq register

ruleset t: Tag do
  rule "allocate tag"
    !rdreq.valid & tags[t].state = TagFree & AllocatorBusy()
  ==>
  var
    s: SlotIndex;
    p: Piece;
  begin
    s := AllocatorCurrent();
    p := slots[s].issued;
    slots[s].tags[p] := t;
    slots[s].issued := p + 1;
    tags[t].state := OUTSTANDING_AT_ALLOCATION ? TagWait : TagIssued;
    tags[t].slot := s;
    tags[t].piece := p;
    tags[t].beats := 0;
    rdreq.valid := true;
    rdreq.tag := t;
    rdreq.id.slot := s;
    rdreq.id.generation := slots[s].generation;
    rdreq.id.piece := p;
    rdreq.id.epoch := epoch;
  end;
end;

-- Host read engine takes the request

rule "engine takes request"
  rdreq.valid & (!engine_draining | ENGINE_TAKES_BEFORE_RESET)
==>
begin
  assert !engine[rdreq.id.epoch][rdreq.tag].valid "tag reissued while outstanding";
  engine[rdreq.id.epoch][rdreq.tag].valid := true;
  engine[rdreq.id.epoch][rdreq.tag].id := rdreq.id;
  engine[rdreq.id.epoch][rdreq.tag].sent := 0;
  if tags[rdreq.tag].state = TagIssued then
    tags[rdreq.tag].state := TagWait;
  end;
  rdreq.valid := false;
  undefine rdreq.tag;
  undefine rdreq.id;
end;

-- Completion beat from the engine, any outstanding read in any order

ruleset k: boolean; t: Tag; kind: BeatKind do
  rule "completion beat"
    engine[k][t].valid & (kind != BeatMore | engine[k][t].sent < MAX_BEATS - 1)
  ==>
  var
    ends: boolean;
  begin
    ends := kind != BeatMore;

    -- Block side
    if tags[t].state = TagFree | tags[t].state = TagIssued then
      assert engine[k][t].id.epoch != epoch "completion for a tag that is not outstanding";
    elsif tags[t].state = TagWait then
      assert tags[t].beats < MAX_BEATS "too many beats";
      tags[t].beats := tags[t].beats + 1;
      if tags[t].discard then
        if ends then
          ClearTag(t);
        end;
      else
        assert engine[k][t].id.epoch = epoch "stale completion landed in a reused tag";
        assert engine[k][t].id.slot = tags[t].slot
             & engine[k][t].id.generation = slots[tags[t].slot].generation
             & engine[k][t].id.piece = tags[t].piece
          "completion landed in a tag of another command";
        tags[t].data := engine[k][t].id;
        if kind = BeatError then
          tags[t].state := TagError;
          FailSlot(tags[t].slot);
        elsif kind = BeatLast then
          tags[t].state := TagDone;
        end;
      end;
    else
      error "completion beat after its tag ended";
    end;

    -- Engine side
    if ends then
      ClearEngineEntry(k, t);
    else
      engine[k][t].sent := engine[k][t].sent + 1;
    end;
  end;
end;

-- Release of the head of a queue pair: capsule or error report

ruleset q: QP do
  rule "release capsule"
    QueueBusy(q)
    & !slots[QueueHead(q)].failed
    & slots[QueueHead(q)].issued = slots[QueueHead(q)].pieces
    & forall p: Piece do
        p >= slots[QueueHead(q)].pieces | tags[slots[QueueHead(q)].tags[p]].state = TagDone
      end
  ==>
  var
    s: SlotIndex;
    t: Tag;
  begin
    s := QueueHead(q);

    -- Read the rows and free each tag after its last row
    for p: Piece do
      if p < slots[s].pieces then
        t := slots[s].tags[p];
        assert tags[t].slot = s & tags[t].piece = p "capsule reads a tag it does not own";
        assert tags[t].data.slot = s & tags[t].data.generation = slots[s].generation
             & tags[t].data.piece = p & tags[t].data.epoch = epoch
          "capsule carries data of another command";
        ClearTag(t);
      end;
    end;
    AgeRemove(s);
    ClearSlot(s);
  end;

  rule "release error report"
    QueueBusy(q) & slots[QueueHead(q)].failed
  ==>
  var
    s: SlotIndex;
  begin
    s := QueueHead(q);

    -- The design leaves discarded tags to their completions
    if FREE_AT_REPORT then
      for p: Piece do
        if p < slots[s].issued then
          ClearTag(slots[s].tags[p]);
        end;
      end;
    end;
    AgeRemove(s);
    ClearSlot(s);
  end;
end;

-- Reset of the block, with the host read engine reset in the same window.
-- The engine still holds its old reads until its own reset takes effect, and may send
-- their beats to the block before that, so those are the stale completions.

rule "block reset"
  resets_left > 0
==>
begin
  ClearBlock();
  epoch := !epoch;
  resets_left := resets_left - 1;
  engine_draining := true;
end;

rule "engine reset"
  engine_draining
==>
begin
  for t: Tag do
    ClearEngineEntry(!epoch, t);
  end;
  engine_draining := false;
end;

-- Properties

invariant "tag table matches its slot"
  forall t: Tag do
    tags[t].state = TagFree | tags[t].discard
    | (slots[tags[t].slot].valid
       & slots[tags[t].slot].tags[tags[t].piece] = t
       & tags[t].piece < slots[tags[t].slot].issued)
  end;

invariant "a tag held by the engine is never free in its epoch"
  FREE_AT_REPORT | ENGINE_TAKES_BEFORE_RESET
  | forall t: Tag do
      !engine[epoch][t].valid | tags[t].state = TagWait
    end;

liveness "every command leaves"
  resets_left = 0 & age_count = 0;
