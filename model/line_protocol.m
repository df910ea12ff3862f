-- Klamath-RBM line protocol: one stream, its window, the tracker and DRAM
--
-- Each rule is one message or one decision of the allocator. Lines 0 to
-- LINES-1 of one frame are written and read once, then the frame starts
-- again with DRAM holding whatever the last frame left there. Memory
-- performs outstanding transfers in any order, so a write may overtake an
-- earlier read of another ID. At most MAX_ERRORS error responses are
-- injected in a frame. Registers, resets and the cycle timing are left out.
-- A spill holds a line buffer until its line is sent and its entry until
-- its B. A refetch of a line that is sent and not answered parks in the
-- line's entry and is queued again after the B.
--
-- BUG selects a known wrong rule, 0 is the design:
--   1  spill AW without the DRAM address check (the count rule alone)
--   2  a spill entry is freed by a B with an error
--   3  a B frees a spill entry while its copy is pending
--   4  as 1, with the address ownership invariant, which fails first
--   5  a refetch of a line that is sent and has no B reads DRAM at once
--   6  the send gives the line buffer back while a copy from it is pending
--   7  a copy that ends after the send keeps the line buffer
--   8  a copy that ends after the B keeps the entry
--   9  a refetch waits at the queue head for the B of a line still in its
--      buffer
--  10  a parked entry is left out of the DRAM address check
--  11  a failed entry is freed as its parked refetch is queued again

const
  LINES: 6;
  WINDOW: 2;
  RING: 2;
  ENTRIES: 3;
  BUFFERS: 1;
  MAX_ERRORS: 1;
  BUG: 0;

type
  LineNum: 0..LINES-1;
  LineCount: 0..LINES;
  SlotNum: 0..WINDOW-1;
  SlotCount: 0..WINDOW;
  EntryNum: 0..ENTRIES-1;
  BufferNum: 0..BUFFERS-1;
  BufferChoice: 0..BUFFERS;
  Address: 0..RING-1;
  RingCount: 0..RING;
  -- line data is its line number, GARBAGE is anything else
  Data: 0..LINES;

  SlotState: enum { SLOT_FREE, SLOT_WRITING, SLOT_RESERVED, SLOT_FULL };
  Slot: record
    state: SlotState;
    line: LineNum;
    data: Data;
    marked: boolean;
  end;

  EntryState: enum { ENTRY_FREE, ENTRY_FILLING, ENTRY_SPILL, ENTRY_SENT,
                     ENTRY_REFETCH };
  CopyState: enum { COPY_NONE, COPY_PENDING, COPY_DONE };
  Entry: record
    state: EntryState;
    line: LineNum;
    has_buffer: boolean;
    buffer: BufferNum;
    b_done: boolean;
    failed: boolean;
    copy: CopyState;
    target: SlotNum;
    parked: boolean;
    requeued: boolean;
  end;

  Buffer: record
    used: boolean;
    owner: EntryNum;
    data: Data;
  end;

  RequestKind: enum { MEM_IDLE, MEM_WRITE, MEM_READ, MEM_B, MEM_R };
  Transfer: record
    kind: RequestKind;
    address: Address;
    data: Data;
    bad: boolean;
  end;

var
  -- stream record
  next_write: LineCount;
  next_read: LineCount;
  occupancy: SlotCount;
  unread: SlotCount;
  spilled: LineCount;
  dram_lines: RingCount;
  tail: SlotNum;
  head: SlotNum;
  granted: boolean;

  -- refetch queue, one place, and the copy it may start
  queue_valid: boolean;
  queue_line: LineNum;
  queue_slot: SlotNum;
  copy_valid: boolean;
  copy_entry: EntryNum;
  copy_slot: SlotNum;

  window: array [SlotNum] of Slot;
  tracker: array [EntryNum] of Entry;
  buffers: array [BufferNum] of Buffer;
  channel: array [EntryNum] of Transfer;
  dram: array [Address] of Data;

  -- checking state
  errors_left: 0..MAX_ERRORS;
  must_fail: array [LineNum] of boolean;
  may_fail: array [LineNum] of boolean;

function next_slot(slot: SlotNum): SlotNum;
begin
  if slot = WINDOW - 1 then return 0; else return slot + 1; end;
end;

procedure clear_slot(slot: SlotNum);
begin
  window[slot].state := SLOT_FREE;
  undefine window[slot].line;
  undefine window[slot].data;
  undefine window[slot].marked;
end;

procedure release_buffer(e: EntryNum);
var b: BufferNum;
begin
  b := tracker[e].buffer;
  assert buffers[b].used & buffers[b].owner = e "buffer given back twice";
  buffers[b].used := false;
  undefine buffers[b].owner;
  undefine buffers[b].data;
  tracker[e].has_buffer := false;
  undefine tracker[e].buffer;
end;

procedure free_entry(e: EntryNum);
begin
  if tracker[e].has_buffer then release_buffer(e); end;
  tracker[e].state := ENTRY_FREE;
  undefine tracker[e].line;
  tracker[e].has_buffer := false;
  undefine tracker[e].buffer;
  undefine tracker[e].b_done;
  undefine tracker[e].failed;
  undefine tracker[e].copy;
  undefine tracker[e].target;
  undefine tracker[e].parked;
  undefine tracker[e].requeued;
end;

procedure clear_channel(e: EntryNum);
begin
  channel[e].kind := MEM_IDLE;
  undefine channel[e].address;
  undefine channel[e].data;
  undefine channel[e].bad;
end;

procedure start_frame();
begin
  next_write := 0;
  next_read := 0;
  occupancy := 0;
  unread := 0;
  spilled := 0;
  dram_lines := 0;
  tail := 0;
  head := 0;
  granted := false;
  queue_valid := false;
  undefine queue_line;
  undefine queue_slot;
  copy_valid := false;
  undefine copy_entry;
  undefine copy_slot;
  for s: SlotNum do clear_slot(s); end;
  for e: EntryNum do
    tracker[e].has_buffer := false;
    free_entry(e);
    clear_channel(e);
  end;
  for b: BufferNum do
    buffers[b].used := false;
    undefine buffers[b].owner;
    undefine buffers[b].data;
  end;
  errors_left := MAX_ERRORS;
  for l: LineNum do must_fail[l] := false; may_fail[l] := false; end;
end;

function free_entry_count(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryNum do
    if tracker[e].state = ENTRY_FREE then count := count + 1; end;
  end;
  return count;
end;

function free_buffer(): BufferChoice;
begin
  for b: BufferNum do
    if !buffers[b].used then return b; end;
  end;
  return BUFFERS;
end;

function is_spill(e: EntryNum): boolean;
begin
  return tracker[e].state = ENTRY_FILLING | tracker[e].state = ENTRY_SPILL
         | tracker[e].state = ENTRY_SENT;
end;

-- filling, waiting to send, or sent with a copy from it still pending
function needs_buffer(e: EntryNum): boolean;
begin
  return tracker[e].state = ENTRY_FILLING | tracker[e].state = ENTRY_SPILL
         | (tracker[e].state = ENTRY_SENT & tracker[e].copy = COPY_PENDING);
end;

-- a spill entry of the line that no refetch has found yet
function spill_of(e: EntryNum; line: LineNum): boolean;
begin
  return is_spill(e) & tracker[e].line = line & tracker[e].copy = COPY_NONE;
end;

-- The line can be copied while it is in its buffer or once its write has
-- failed. A line that is sent and not answered is neither, so its refetch
-- parks in the entry.
function spill_holds(e: EntryNum; line: LineNum): boolean;
begin
  return spill_of(e, line)
         & (tracker[e].failed | (tracker[e].state != ENTRY_SENT & BUG != 9));
end;

function spill_parks(e: EntryNum; line: LineNum): boolean;
begin
  return spill_of(e, line) & tracker[e].state = ENTRY_SENT
         & !tracker[e].b_done;
end;

function is_parked(e: EntryNum): boolean;
begin
  return is_spill(e) & tracker[e].parked;
end;

-- another transfer to the same DRAM line is outstanding, parked or queued
function address_busy(e: EntryNum): boolean;
var address: Address;
begin
  address := tracker[e].line % RING;
  if queue_valid & queue_line % RING = address then return true; end;
  return exists f: EntryNum do
    f != e
    & ((tracker[f].state = ENTRY_SENT & !tracker[f].b_done)
       | tracker[f].state = ENTRY_REFETCH
       | (is_parked(f) & BUG != 10))
    & tracker[f].line % RING = address
  endexists;
end;

-- spill writes leave in grant order, which is line order
function older_spill_waiting(e: EntryNum): boolean;
begin
  return exists f: EntryNum do
    (tracker[f].state = ENTRY_FILLING | tracker[f].state = ENTRY_SPILL)
    & tracker[f].line < tracker[e].line
  endexists;
end;

function spill_hit(line: LineNum): boolean;
begin
  if BUG = 5 then
    return exists e: EntryNum do spill_holds(e, line) endexists;
  end;
  return exists e: EntryNum do spill_of(e, line) endexists;
end;

procedure dram_release();
begin
  assert dram_lines > 0 "DRAM line count underflow";
  dram_lines := dram_lines - 1;
end;

startstate "reset"
begin
  for a: Address do dram[a] := LINES; end;
  start_frame();
end;

-- producer line taken into the window
rule "producer takes slot"
  next_write < LINES & spilled = 0 & occupancy < WINDOW
==>
begin
  assert window[tail].state = SLOT_FREE "slot given out twice";
  window[tail].state := SLOT_WRITING;
  window[tail].line := next_write;
  tail := next_slot(tail);
  occupancy := occupancy + 1;
  unread := unread + 1;
  next_write := next_write + 1;
end;

ruleset s: SlotNum do
  rule "producer writes slot"
    window[s].state = SLOT_WRITING
  ==>
  begin
    window[s].state := SLOT_FULL;
    window[s].data := window[s].line;
    window[s].marked := false;
  end;
end;

-- producer line spilled
ruleset e: EntryNum do
  rule "producer takes spill entry"
    next_write < LINES & (spilled > 0 | occupancy = WINDOW)
    & dram_lines < RING & tracker[e].state = ENTRY_FREE
    & channel[e].kind = MEM_IDLE & free_entry_count() >= 2
    & free_buffer() != BUFFERS
  ==>
  var b: BufferNum;
  begin
    b := free_buffer();
    buffers[b].used := true;
    buffers[b].owner := e;
    tracker[e].state := ENTRY_FILLING;
    tracker[e].line := next_write;
    tracker[e].has_buffer := true;
    tracker[e].buffer := b;
    tracker[e].b_done := false;
    tracker[e].failed := false;
    tracker[e].copy := COPY_NONE;
    tracker[e].parked := false;
    tracker[e].requeued := false;
    spilled := spilled + 1;
    dram_lines := dram_lines + 1;
    next_write := next_write + 1;
  end;

  rule "producer fills spill entry"
    tracker[e].state = ENTRY_FILLING
  ==>
  begin
    tracker[e].state := ENTRY_SPILL;
    buffers[tracker[e].buffer].data := tracker[e].line;
  end;

  rule "spill AW and W"
    tracker[e].state = ENTRY_SPILL & !older_spill_waiting(e)
    & (BUG = 1 | BUG = 4 | !address_busy(e))
  ==>
  begin
    assert channel[e].kind = MEM_IDLE "ID reused while outstanding";
    tracker[e].state := ENTRY_SENT;
    channel[e].kind := MEM_WRITE;
    channel[e].address := tracker[e].line % RING;
    channel[e].data := buffers[tracker[e].buffer].data;
    channel[e].bad := false;
    if tracker[e].copy != COPY_PENDING | BUG = 6 then release_buffer(e); end;
  end;
end;

-- refetch reservation and service
rule "refetch reserves slot"
  spilled > 0 & occupancy < WINDOW & !queue_valid
==>
begin
  assert window[tail].state = SLOT_FREE "reserved slot not free";
  window[tail].state := SLOT_RESERVED;
  window[tail].line := next_write - spilled;
  queue_valid := true;
  queue_line := next_write - spilled;
  queue_slot := tail;
  tail := next_slot(tail);
  occupancy := occupancy + 1;
  unread := unread + 1;
  spilled := spilled - 1;
end;

ruleset e: EntryNum do
  rule "refetch hits spill buffer"
    queue_valid & !copy_valid & spill_holds(e, queue_line)
  ==>
  begin
    tracker[e].copy := COPY_PENDING;
    tracker[e].parked := false;
    tracker[e].requeued := false;
    copy_valid := true;
    copy_entry := e;
    copy_slot := queue_slot;
    queue_valid := false;
    undefine queue_line;
    undefine queue_slot;
  end;

  rule "refetch parks in spill entry"
    queue_valid & spill_parks(e, queue_line)
  ==>
  begin
    tracker[e].parked := true;
    tracker[e].target := queue_slot;
    queue_valid := false;
    undefine queue_line;
    undefine queue_slot;
  end;

  -- An answered entry is freed as its refetch goes back, so the refetch
  -- reads DRAM. A failed one stays until the refetch finds it again.
  rule "parked refetch queued again"
    is_parked(e) & tracker[e].b_done & !tracker[e].requeued & !queue_valid
  ==>
  begin
    queue_valid := true;
    queue_line := tracker[e].line;
    queue_slot := tracker[e].target;
    if tracker[e].failed & BUG != 11 then
      tracker[e].requeued := true;
    else
      free_entry(e);
    end;
  end;

  rule "refetch AR"
    queue_valid & !spill_hit(queue_line) & tracker[e].state = ENTRY_FREE
    & channel[e].kind = MEM_IDLE
  ==>
  begin
    assert channel[e].kind = MEM_IDLE "ID reused while outstanding";
    tracker[e].state := ENTRY_REFETCH;
    tracker[e].line := queue_line;
    tracker[e].target := queue_slot;
    channel[e].kind := MEM_READ;
    channel[e].address := queue_line % RING;
    undefine channel[e].data;
    channel[e].bad := false;
    queue_valid := false;
    undefine queue_line;
    undefine queue_slot;
  end;

end;

rule "copy from spill buffer"
  copy_valid & tracker[copy_entry].state != ENTRY_FILLING
==>
var e: EntryNum;
    slot: SlotNum;
begin
  e := copy_entry;
  slot := copy_slot;
  assert window[slot].state = SLOT_RESERVED "copy to a slot it does not own";
  assert tracker[e].state != ENTRY_FREE & tracker[e].line = window[slot].line
         "copy from an entry that no longer holds the line";
  window[slot].state := SLOT_FULL;
  window[slot].marked := tracker[e].failed;
  if tracker[e].failed then
    window[slot].data := LINES;
  else
    assert tracker[e].has_buffer & buffers[tracker[e].buffer].owner = e
           "copy from a buffer that no longer holds the line";
    window[slot].data := buffers[tracker[e].buffer].data;
  end;
  tracker[e].copy := COPY_DONE;
  copy_valid := false;
  undefine copy_entry;
  undefine copy_slot;
  if tracker[e].state = ENTRY_SENT & tracker[e].has_buffer & BUG != 7 then
    release_buffer(e);
  end;
  if tracker[e].b_done & BUG != 8 then
    free_entry(e);
    dram_release();
  end;
end;

-- memory performs a transfer, in any order across IDs
ruleset e: EntryNum; fail: boolean do
  rule "memory performs write"
    channel[e].kind = MEM_WRITE & (!fail | errors_left > 0)
  ==>
  begin
    if fail then
      errors_left := errors_left - 1;
    else
      dram[channel[e].address] := channel[e].data;
    end;
    channel[e].kind := MEM_B;
    undefine channel[e].data;
    channel[e].bad := fail;
  end;

  rule "memory performs read"
    channel[e].kind = MEM_READ & (!fail | errors_left > 0)
  ==>
  begin
    if fail then
      errors_left := errors_left - 1;
      channel[e].data := LINES;
    else
      channel[e].data := dram[channel[e].address];
    end;
    channel[e].kind := MEM_R;
    channel[e].bad := fail;
  end;
end;

-- responses reach the engine
ruleset e: EntryNum do
  rule "B"
    channel[e].kind = MEM_B
  ==>
  var line: LineNum;
  begin
    assert tracker[e].state = ENTRY_SENT & !tracker[e].b_done "B not expected";
    line := tracker[e].line;
    tracker[e].b_done := true;
    if channel[e].bad then
      may_fail[line] := true;
      if tracker[e].copy != COPY_DONE then
        must_fail[line] := true;
        tracker[e].failed := true;
      end;
    end;
    clear_channel(e);
    if tracker[e].copy = COPY_DONE then
      free_entry(e);
      dram_release();
    elsif tracker[e].parked then
      -- the refetch is queued again, and the entry is freed then
    elsif tracker[e].copy = COPY_NONE & !tracker[e].failed then
      free_entry(e);
    elsif BUG = 2 & tracker[e].copy = COPY_NONE then
      free_entry(e);
    elsif BUG = 3 & !tracker[e].failed then
      free_entry(e);
    end;
  end;

  rule "R"
    channel[e].kind = MEM_R
  ==>
  var slot: SlotNum;
  begin
    assert tracker[e].state = ENTRY_REFETCH "R not expected";
    slot := tracker[e].target;
    assert window[slot].state = SLOT_RESERVED
           & window[slot].line = tracker[e].line "R for a slot it does not own";
    if channel[e].bad then
      may_fail[tracker[e].line] := true;
      must_fail[tracker[e].line] := true;
    end;
    window[slot].state := SLOT_FULL;
    window[slot].data := channel[e].data;
    window[slot].marked := channel[e].bad;
    clear_channel(e);
    free_entry(e);
    dram_release();
  end;
end;

-- consumer
rule "consumer granted"
  next_read < LINES & unread > 0 & !granted
==>
begin
  assert window[head].state != SLOT_FREE "granted line has no slot";
  assert window[head].line = next_read "granted line out of order";
  granted := true;
  unread := unread - 1;
end;

rule "consumer reads and releases"
  granted & window[head].state = SLOT_FULL
==>
var line: LineNum;
begin
  line := window[head].line;
  assert line = next_read "line read out of order";
  if window[head].marked then
    assert may_fail[line] "SLVERR on a line with no error injected";
  else
    assert window[head].data = line "stale data returned with OKAY";
    assert !must_fail[line] "OKAY on a line marked by a memory error";
  end;
  clear_slot(head);
  head := next_slot(head);
  granted := false;
  occupancy := occupancy - 1;
  next_read := next_read + 1;
end;

rule "frame done"
  next_read = LINES
  & forall e: EntryNum do
      tracker[e].state = ENTRY_FREE & channel[e].kind = MEM_IDLE
    endforall
==>
begin
  assert occupancy = 0 & spilled = 0 & dram_lines = 0 & !queue_valid
         & !copy_valid & forall b: BufferNum do !buffers[b].used endforall
         "frame ended with lines held";
  start_frame();
end;

invariant "a refetch read follows the B of its line's write"
  forall e: EntryNum do
    tracker[e].state = ENTRY_REFETCH
    -> !exists f: EntryNum do
         is_spill(f) & tracker[f].line = tracker[e].line & !tracker[f].b_done
       endexists
  endforall;

invariant "a spilled line is in its buffer until sent and copied"
  forall e: EntryNum do
    (needs_buffer(e) & !tracker[e].failed)
    -> (tracker[e].has_buffer & buffers[tracker[e].buffer].used
        & buffers[tracker[e].buffer].owner = e
        & (tracker[e].state = ENTRY_FILLING
           | buffers[tracker[e].buffer].data = tracker[e].line))
  endforall;

invariant "no line buffer leak"
  forall b: BufferNum do
    buffers[b].used
    -> (needs_buffer(buffers[b].owner)
        & tracker[buffers[b].owner].has_buffer
        & tracker[buffers[b].owner].buffer = b)
  endforall;

invariant "no tracker entry leak"
  forall e: EntryNum do
    (is_spill(e) & tracker[e].b_done)
    -> (tracker[e].copy = COPY_PENDING
        | ((tracker[e].failed | tracker[e].parked)
           & tracker[e].copy = COPY_NONE))
  endforall;

invariant "a parked refetch holds its slot"
  forall e: EntryNum do
    is_parked(e)
    -> (tracker[e].state = ENTRY_SENT & tracker[e].copy = COPY_NONE
        & window[tracker[e].target].state = SLOT_RESERVED
        & window[tracker[e].target].line = tracker[e].line
        & (tracker[e].requeued
           -> (tracker[e].failed & queue_valid
               & queue_line = tracker[e].line)))
  endforall;

invariant "one owner per DRAM line"
  BUG = 1 | forall e: EntryNum do forall f: EntryNum do
    (e != f & (channel[e].kind = MEM_WRITE | channel[e].kind = MEM_READ)
     & (channel[f].kind = MEM_WRITE | channel[f].kind = MEM_READ))
    -> channel[e].address != channel[f].address
  endforall endforall;

invariant "one entry per spilled line"
  forall e: EntryNum do forall f: EntryNum do
    (e != f & tracker[e].state != ENTRY_FREE & tracker[f].state != ENTRY_FREE)
    -> tracker[e].line != tracker[f].line
  endforall endforall;

invariant "counts agree"
  occupancy + spilled = next_write - next_read;

liveness "frame completes" next_read = LINES;
