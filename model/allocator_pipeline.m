-- Klamath-RBM allocator, crossbar, egress and memory engine, cycle by cycle
--
-- One rule fires once a clock cycle. Its parameters are the inputs of that
-- cycle: producer and consumer readiness, rready, a B and an R beat from
-- memory, and a disable. Every frame of LINES lines ends with a disable,
-- after the last read or, in frames chosen at enable, at any cycle. The
-- stream is then enabled again with the tags, ready bits and DRAM left as
-- they were. The model has two
-- bank groups (beat 0 and beat 1 of every slot), so reads and writes of
-- different slots contend. One stream only, so the turn between streams is
-- left out, as are register accesses, resets, producer line errors and the
-- committed counts. The ingress holds one unwritten line at a time and the
-- egress two granted lines. A spill holds a line buffer until its line is
-- sent and its entry until its B, and AW and W go out in one cycle. A
-- refetch of a line that is sent and not answered parks in the line's entry
-- and is queued again after the B.
--
-- BUG selects a known wrong rule, 0 is the design:
--   1  a consumer line releases its slot at its allocator grant
--   2  a ready bit is set as the tag command is registered, and a clear
--      of the same slot in that cycle wins
--   3  a retry flag clear wins over a release in the same cycle
--   4  an entry that fails after the drain pulse is kept
--   5  spill AW without the DRAM address check
--   6  a refetch of a line that is sent and has no B reads DRAM at once
--   7  spill_ok counts free entries only, and a spill takes buffer 0 when
--      none is free
--   8  the line buffer is given back with the entry, not at the send
--   9  the B of a copied line keeps the entry
--  10  a refetch waits at the queue head for the B of a line still in its
--      buffer
--  11  a failed entry is freed as its parked refetch is queued again

const
  LINES: 3;
  WINDOW: 2;
  RING: 2;
  ENTRIES: 3;
  BUFFERS: 1;
  QUEUE: 2;
  GRANTED: 2;
  RBUF_BEATS: 4;
  MAX_ERRORS: 1;
  BUG: 0;

type
  LineNum: 0..LINES-1;
  LineCount: 0..LINES;
  SlotNum: 0..WINDOW-1;
  SlotCount: 0..WINDOW;
  EntryNum: 0..ENTRIES-1;
  EntryChoice: 0..ENTRIES;
  BufferNum: 0..BUFFERS-1;
  BufferChoice: 0..BUFFERS;
  Address: 0..RING-1;
  Value: 0..2*LINES;
  Gen: 0..1;
  QueueCount: 0..QUEUE;
  GrantedCount: 0..GRANTED;
  BeatCount: 0..RBUF_BEATS;

  StreamState: enum { IDLE, ACTIVE, DRAINING };
  TagState: enum { TAG_FREE, TAG_READY, TAG_ERROR };
  ProdAnswer: enum { P_NONE, P_SLOT, P_SPILL, P_REFUSE };
  ConsAnswer: enum { C_NONE, C_GRANT, C_REFUSE };
  EntryState: enum { E_FREE, E_FILLING, E_SPILL, E_SENT, E_REFETCH };
  CopyState: enum { COPY_NONE, COPY_PENDING, COPY_DONE };

  Slot: record
    beat0: Value;
    beat1: Value;
    tag_line: LineNum;
    tag_state: TagState;
  end;

  Entry: record
    state: EntryState;
    line: LineNum;
    has_buffer: boolean;
    buffer: BufferNum;
    b_done: boolean;
    failed: boolean;
    copy: CopyState;
    slot: SlotNum;
    beat: 0..1;
    bad: boolean;
    parked: boolean;
    requeued: boolean;
  end;

  Buffer: record
    used: boolean;
    owner: EntryNum;
    value: Value;
  end;

  Place: record
    line: LineNum;
    slot: SlotNum;
  end;

  -- a registered group command, applied to the SRAM one cycle later
  Command: record
    valid: boolean;
    slot: SlotNum;
    beat0: boolean;
    beat1: boolean;
    value: Value;
    tag: boolean;
    tag_line: LineNum;
    tag_state: TagState;
  end;

  ReadStage: record
    valid: boolean;
    slot: SlotNum;
    line: LineNum;
  end;

var
  gen: Gen;
  frame_disabled: boolean;
  abort_allowed: boolean;

  -- stream record
  stream_state: StreamState;
  tail: SlotNum;
  head: SlotNum;
  occupancy: SlotCount;
  unread: SlotCount;
  next_write: LineCount;
  next_read: LineCount;
  spilled: LineCount;
  dram_lines: 0..RING;
  retry: boolean;
  drain_age: 0..4;
  drain_pulse: boolean;

  -- registered allocator answers
  prod_answer: ProdAnswer;
  prod_answer_slot: SlotNum;
  prod_answer_entry: EntryNum;
  prod_answer_line: LineNum;
  cons_answer: ConsAnswer;
  cons_answer_slot: SlotNum;
  rsv_valid: boolean;
  rsv: Place;

  -- ingress
  prod_req_valid: boolean;
  prod_req_line: LineNum;
  prod_next: LineCount;
  prod_stopped: boolean;
  wr_valid: boolean;
  wr_slot: SlotNum;
  wr_line: LineNum;

  -- egress
  cons_req_valid: boolean;
  cons_req_line: LineNum;
  cons_next: LineCount;
  cons_stopped: boolean;
  granted_count: GrantedCount;
  granted: array [0..GRANTED-1] of Place;
  read1: ReadStage;
  read2: ReadStage;
  read2_beat0: Value;
  read2_beat1: Value;
  read2_tag_line: LineNum;
  read2_tag_state: TagState;
  release_valid: boolean;
  release_slot: SlotNum;
  rbuf: BeatCount;

  -- crossbar, tag store and SRAM
  cmd_rwr: Command;
  cmd_copy: Command;
  cmd_wr: Command;
  ready: array [SlotNum] of boolean;
  sram: array [SlotNum] of Slot;

  -- memory engine
  spill_ok: boolean;
  spill_entry: EntryNum;
  refetch_space: boolean;
  tracker: array [EntryNum] of Entry;
  buffers: array [BufferNum] of Buffer;
  queue_count: QueueCount;
  queue: array [0..QUEUE-1] of Place;
  copy_valid: boolean;
  copy_entry: EntryNum;
  copy_slot: SlotNum;
  dram: array [Address] of Value;
  -- W data that memory holds until it returns B
  mem_wdata: array [EntryNum] of Value;

  -- checking state
  errors_left: 0..MAX_ERRORS;
  must_fail: array [LineNum] of boolean;
  may_fail: array [LineNum] of boolean;
  owner_valid: array [SlotNum] of boolean;
  owner: array [SlotNum] of Value;

function value_of(line: LineNum): Value;
begin
  return gen * LINES + line;
end;

function next_slot(slot: SlotNum): SlotNum;
begin
  if slot = WINDOW - 1 then return 0; else return slot + 1; end;
end;

procedure clear_command(var command: Command);
begin
  command.valid := false;
  undefine command.slot;
  undefine command.beat0;
  undefine command.beat1;
  undefine command.value;
  undefine command.tag;
  undefine command.tag_line;
  undefine command.tag_state;
end;

procedure clear_stage(var stage: ReadStage);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.line;
end;

procedure release_buffer(e: EntryNum);
var b: BufferNum;
begin
  b := tracker[e].buffer;
  assert buffers[b].used & buffers[b].owner = e "buffer given back twice";
  buffers[b].used := false;
  undefine buffers[b].owner;
  undefine buffers[b].value;
  tracker[e].has_buffer := false;
  undefine tracker[e].buffer;
end;

procedure free_entry(e: EntryNum);
begin
  if tracker[e].has_buffer then release_buffer(e); end;
  tracker[e].state := E_FREE;
  undefine tracker[e].line;
  tracker[e].has_buffer := false;
  undefine tracker[e].buffer;
  undefine tracker[e].b_done;
  undefine tracker[e].failed;
  undefine tracker[e].copy;
  undefine tracker[e].slot;
  undefine tracker[e].beat;
  undefine tracker[e].bad;
  undefine tracker[e].parked;
  undefine tracker[e].requeued;
end;

function entry_failed(e: EntryNum): boolean;
begin
  return tracker[e].state = E_SENT & tracker[e].failed;
end;

-- enable: the stream starts empty, SRAM, ready bits and DRAM are kept
procedure start_frame();
begin
  frame_disabled := false;
  stream_state := ACTIVE;
  tail := 0;
  head := 0;
  occupancy := 0;
  unread := 0;
  next_write := 0;
  next_read := 0;
  spilled := 0;
  dram_lines := 0;
  retry := true;
  drain_age := 0;
  drain_pulse := false;
  prod_answer := P_NONE;
  undefine prod_answer_slot;
  undefine prod_answer_entry;
  undefine prod_answer_line;
  cons_answer := C_NONE;
  undefine cons_answer_slot;
  rsv_valid := false;
  undefine rsv;
  prod_req_valid := false;
  undefine prod_req_line;
  prod_next := 0;
  prod_stopped := false;
  cons_req_valid := false;
  undefine cons_req_line;
  cons_next := 0;
  cons_stopped := false;
  errors_left := MAX_ERRORS;
  for l: LineNum do must_fail[l] := false; may_fail[l] := false; end;
  for s: SlotNum do owner_valid[s] := false; undefine owner[s]; end;
end;

function free_count(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryNum do
    if tracker[e].state = E_FREE then count := count + 1; end;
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
  return tracker[e].state = E_FILLING | tracker[e].state = E_SPILL
         | tracker[e].state = E_SENT;
end;

-- filling, waiting to send, or sent with a copy from it still pending
function needs_buffer(e: EntryNum): boolean;
begin
  return tracker[e].state = E_FILLING | tracker[e].state = E_SPILL
         | (tracker[e].state = E_SENT & tracker[e].copy = COPY_PENDING);
end;

-- a spill entry of the line that no refetch has found yet
function spill_of(e: EntryNum; line: LineNum): boolean;
begin
  return is_spill(e) & tracker[e].line = line & tracker[e].copy = COPY_NONE;
end;

-- The line can be copied while it is in its buffer or once its write has
-- failed. A line that is sent and not answered is neither, so its refetch
-- parks in the entry.
function spill_holds(e: EntryNum): boolean;
begin
  return tracker[e].failed | (tracker[e].state != E_SENT & BUG != 10);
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
  if rsv_valid & rsv.line % RING = address then return true; end;
  for q := 0 to QUEUE - 1 do
    if q < queue_count & queue[q].line % RING = address then return true; end;
  end;
  return exists f: EntryNum do
    f != e & ((tracker[f].state = E_SENT & !tracker[f].b_done)
              | tracker[f].state = E_REFETCH
              | is_parked(f))
    & tracker[f].line % RING = address
  endexists;
end;

-- the consumer has every line of the frame
function read_out(): boolean;
begin
  return cons_next = LINES & !cons_req_valid & cons_answer = C_NONE
         & granted_count = 0 & !read1.valid & !read2.valid & !release_valid;
end;

function ingress_busy(): boolean;
begin
  return prod_answer = P_SLOT | prod_answer = P_SPILL | wr_valid;
end;

function engine_busy(): boolean;
begin
  return rsv_valid | queue_count > 0 | copy_valid
         | exists e: EntryNum do
             tracker[e].state != E_FREE
             & !(entry_failed(e) & !tracker[e].parked)
           endexists;
end;

function same_slot(a: SlotNum; b: SlotNum): boolean;
begin
  return a = b;
end;

procedure write_slot(slot: SlotNum; value: Value);
begin
  assert owner_valid[slot] & owner[slot] = value
         "write to a slot that its line does not own";
end;

procedure apply_command(command: Command);
begin
  if command.valid then
    if command.beat0 then sram[command.slot].beat0 := command.value; end;
    if command.beat1 then sram[command.slot].beat1 := command.value; end;
    if command.tag then
      sram[command.slot].tag_line := command.tag_line;
      sram[command.slot].tag_state := command.tag_state;
      if BUG != 2 then ready[command.slot] := true; end;
    end;
  end;
end;

procedure cycle(prod_go: boolean; cons_go: boolean; rready: boolean;
                b_entry: EntryChoice; b_bad: boolean;
                r_entry: EntryChoice; r_bad: boolean; disable: boolean);
var
  prod_grant: ProdAnswer;
  cons_grant: ConsAnswer;
  reserve: boolean;
  retry_clear: boolean;
  retry_set: boolean;
  release: boolean;
  dram_releases: 0..2;
  rwr_valid: boolean;
  rwr_slot: SlotNum;
  rwr_beat: 0..1;
  rwr_value: Value;
  rwr_last_bad: boolean;
  copy_request: boolean;
  copy_granted: boolean;
  rd_request: boolean;
  rd_granted: boolean;
  wr_request: boolean;
  wr_request_slot: SlotNum;
  wr_request_line: LineNum;
  wr_granted: boolean;
  new_rwr: Command;
  new_copy: Command;
  new_wr: Command;
  set_slot_valid: array [0..2] of boolean;
  set_slot: array [0..2] of SlotNum;
  read_slot: Slot;
  line: LineNum;
  expected: Value;
  okay: boolean;
  e: EntryNum;
  hit: EntryChoice;
  free_low: EntryChoice;
  buffer: BufferNum;
  served: boolean;
  old_spilled: LineCount;
  idle_now: boolean;
  released_slot: SlotNum;
  again: EntryChoice;
begin
  dram_releases := 0;
  release := release_valid;
  if release then released_slot := release_slot; end;
  for i := 0 to 2 do set_slot_valid[i] := false; undefine set_slot[i]; end;
  clear_command(new_rwr);
  clear_command(new_copy);
  clear_command(new_wr);

  -- allocator decisions on the record as it was at the start of the cycle
  prod_grant := P_NONE;
  if prod_req_valid then
    if stream_state != ACTIVE | prod_req_line != next_write then
      prod_grant := P_REFUSE;
    elsif spilled > 0 | occupancy = WINDOW then
      if spill_ok & dram_lines < RING then prod_grant := P_SPILL; end;
    else
      prod_grant := P_SLOT;
    end;
  end;

  cons_grant := C_NONE;
  if cons_req_valid then
    if stream_state != ACTIVE | cons_req_line != next_read then
      cons_grant := C_REFUSE;
    elsif unread > 0 then
      cons_grant := C_GRANT;
    end;
  end;

  reserve := false;
  retry_clear := false;
  if retry & spilled > 0 & stream_state = ACTIVE then
    if occupancy = WINDOW then
      retry_clear := true;
    elsif refetch_space then
      reserve := true;
    end;
  end;

  -- parked refetch whose B is in, lowest entry first, back to the queue
  -- while it holds at most QUEUE - 2
  again := ENTRIES;
  if queue_count <= QUEUE - 2 then
    for f := ENTRIES - 1 to 0 by -1 do
      if is_parked(f) & tracker[f].b_done & !tracker[f].requeued then
        again := f;
      end;
    end;
  end;

  -- crossbar requests
  rwr_valid := false;
  if r_entry != ENTRIES then
    e := r_entry;
    assert tracker[e].state = E_REFETCH "R beat for an ID with no read";
    rwr_valid := true;
    rwr_slot := tracker[e].slot;
    rwr_beat := tracker[e].beat;
    if r_bad then rwr_value := 2 * LINES;
    else rwr_value := dram[tracker[e].line % RING]; end;
    rwr_last_bad := tracker[e].bad | r_bad;
  end;

  copy_request := copy_valid & tracker[copy_entry].state != E_FILLING;

  rd_request := false;
  if granted_count > 0 & !read1.valid then
    rd_request := ready[granted[0].slot]
                  & rbuf + 2 * (1 + (read2.valid ? 1 : 0)) <= RBUF_BEATS;
  end;

  wr_request := false;
  if wr_valid then
    wr_request := true;
    wr_request_slot := wr_slot;
    wr_request_line := wr_line;
  elsif prod_answer = P_SLOT then
    wr_request := true;
    wr_request_slot := prod_answer_slot;
    wr_request_line := prod_answer_line;
  end;

  -- crossbar grants: memory R, then copy, then consumer read, then producer
  -- write. Beat b of every slot is in group b, the tag in bank slot mod 2.
  copy_granted := copy_request & !rwr_valid;
  rd_granted := rd_request & !rwr_valid & !copy_granted;
  wr_granted := wr_request & !rwr_valid & !copy_granted & !rd_granted;

  if rwr_valid then
    write_slot(rwr_slot, value_of(tracker[r_entry].line));
    new_rwr.valid := true;
    new_rwr.slot := rwr_slot;
    new_rwr.beat0 := rwr_beat = 0;
    new_rwr.beat1 := rwr_beat = 1;
    new_rwr.value := rwr_value;
    new_rwr.tag := rwr_beat = 1;
    if rwr_beat = 1 then
      new_rwr.tag_line := tracker[r_entry].line;
      new_rwr.tag_state := rwr_last_bad ? TAG_ERROR : TAG_READY;
      set_slot_valid[0] := true;
      set_slot[0] := rwr_slot;
    end;
  end;

  if copy_granted then
    e := copy_entry;
    assert tracker[e].state != E_FREE & tracker[e].copy = COPY_PENDING
           "copy from an entry that no longer holds the line";
    write_slot(copy_slot, value_of(tracker[e].line));
    new_copy.valid := true;
    new_copy.slot := copy_slot;
    new_copy.beat0 := true;
    new_copy.beat1 := true;
    if tracker[e].failed then
      new_copy.value := 2 * LINES;
    else
      assert tracker[e].has_buffer & buffers[tracker[e].buffer].owner = e
             "copy from a buffer that no longer holds the line";
      new_copy.value := buffers[tracker[e].buffer].value;
    end;
    new_copy.tag := true;
    new_copy.tag_line := tracker[e].line;
    new_copy.tag_state := tracker[e].failed ? TAG_ERROR : TAG_READY;
    set_slot_valid[1] := true;
    set_slot[1] := copy_slot;
  end;

  if wr_granted then
    write_slot(wr_request_slot, value_of(wr_request_line));
    new_wr.valid := true;
    new_wr.slot := wr_request_slot;
    new_wr.beat0 := true;
    new_wr.beat1 := true;
    new_wr.value := value_of(wr_request_line);
    new_wr.tag := true;
    new_wr.tag_line := wr_request_line;
    new_wr.tag_state := TAG_READY;
    set_slot_valid[2] := true;
    set_slot[2] := wr_request_slot;
  end;

  -- SRAM access of last cycle's commands, read data for the egress
  if read1.valid then
    read_slot := sram[read1.slot];
  end;
  apply_command(cmd_rwr);
  apply_command(cmd_copy);
  apply_command(cmd_wr);
  cmd_rwr := new_rwr;
  cmd_copy := new_copy;
  cmd_wr := new_wr;

  -- egress capture and tag check
  if read2.valid then
    line := read2.line;
    expected := value_of(line);
    assert owner_valid[read2.slot] & owner[read2.slot] = expected
           "slot read after it was given to another line";
    okay := read2_tag_state = TAG_READY & read2_tag_line = line;
    if okay then
      assert read2_beat0 = expected & read2_beat1 = expected
             "wrong data returned with OKAY";
      assert !must_fail[line] "OKAY on a line marked by a memory error";
    else
      assert may_fail[line] "SLVERR on a line with no error injected";
    end;
    rbuf := rbuf + 2;
    owner_valid[read2.slot] := false;
    undefine owner[read2.slot];
    release_valid := BUG != 1;
    release_slot := read2.slot;
  else
    release_valid := false;
    undefine release_slot;
  end;
  if read1.valid then
    read2 := read1;
    read2_beat0 := read_slot.beat0;
    read2_beat1 := read_slot.beat1;
    read2_tag_line := read_slot.tag_line;
    read2_tag_state := read_slot.tag_state;
  else
    clear_stage(read2);
    undefine read2_beat0;
    undefine read2_beat1;
    undefine read2_tag_line;
    undefine read2_tag_state;
  end;
  if rd_granted then
    read1.valid := true;
    read1.slot := granted[0].slot;
    read1.line := granted[0].line;
    for i := 0 to GRANTED - 2 do granted[i] := granted[i + 1]; end;
    undefine granted[GRANTED - 1];
    granted_count := granted_count - 1;
  else
    clear_stage(read1);
  end;
  if rready & rbuf > 0 then rbuf := rbuf - 1; end;

  -- egress sees the registered answer
  if cons_answer = C_GRANT then
    granted[granted_count].slot := cons_answer_slot;
    granted[granted_count].line := cons_next - 1;
    granted_count := granted_count + 1;
  elsif cons_answer = C_REFUSE then
    cons_stopped := true;
  end;

  -- ready bits: set above as the tag bank is written, cleared here by a
  -- registered slot grant
  if BUG = 2 then
    for i := 0 to 2 do
      if set_slot_valid[i] then ready[set_slot[i]] := true; end;
    end;
  end;
  if prod_answer = P_SLOT then ready[prod_answer_slot] := false; end;
  if rsv_valid then ready[rsv.slot] := false; end;

  -- memory engine: R beats
  if r_entry != ENTRIES then
    e := r_entry;
    if r_bad then
      tracker[e].bad := true;
      may_fail[tracker[e].line] := true;
      must_fail[tracker[e].line] := true;
    end;
    if tracker[e].beat = 0 then
      tracker[e].beat := 1;
    else
      free_entry(e);
      dram_releases := dram_releases + 1;
    end;
  end;

  -- memory engine: copy done, a B in the same cycle comes after it
  if copy_granted then
    tracker[copy_entry].copy := COPY_DONE;
    if tracker[copy_entry].state = E_SENT & tracker[copy_entry].has_buffer
       & BUG != 8 then
      release_buffer(copy_entry);
    end;
    copy_valid := false;
    undefine copy_entry;
    undefine copy_slot;
  end;

  -- memory engine: B
  if b_entry != ENTRIES then
    e := b_entry;
    assert tracker[e].state = E_SENT & !tracker[e].b_done "B not expected";
    tracker[e].b_done := true;
    if b_bad then
      may_fail[tracker[e].line] := true;
      if tracker[e].copy != COPY_DONE then
        must_fail[tracker[e].line] := true;
        tracker[e].failed := true;
      end;
    else
      dram[tracker[e].line % RING] := mem_wdata[e];
    end;
    undefine mem_wdata[e];
  end;

  -- memory engine: AW and W, then the spill fill
  for f: EntryNum do
    if tracker[f].state = E_SPILL & (BUG = 5 | !address_busy(f)) then
      tracker[f].state := E_SENT;
      mem_wdata[f] := buffers[tracker[f].buffer].value;
      if tracker[f].copy != COPY_PENDING & BUG != 8 then release_buffer(f); end;
    end;
  end;
  if prod_answer = P_SPILL then
    e := prod_answer_entry;
    assert tracker[e].state = E_FILLING & tracker[e].line = prod_answer_line
           "spill data for an entry it does not own";
    tracker[e].state := E_SPILL;
    buffers[tracker[e].buffer].value := value_of(prod_answer_line);
  end;

  -- memory engine: refetch queue head
  served := false;
  if queue_count > 0 then
    hit := ENTRIES;
    free_low := ENTRIES;
    for f: EntryNum do
      if spill_of(f, queue[0].line) then hit := f; end;
    end;
    if BUG = 6 & hit != ENTRIES then
      if !spill_holds(hit) then hit := ENTRIES; end;
    end;
    for f := ENTRIES - 1 to 0 by -1 do
      if tracker[f].state = E_FREE then free_low := f; end;
    end;
    if hit != ENTRIES then
      if spill_holds(hit) & !copy_valid then
        copy_valid := true;
        copy_entry := hit;
        copy_slot := queue[0].slot;
        tracker[hit].copy := COPY_PENDING;
        tracker[hit].parked := false;
        tracker[hit].requeued := false;
        served := true;
      elsif tracker[hit].state = E_SENT & !tracker[hit].failed then
        tracker[hit].parked := true;
        tracker[hit].slot := queue[0].slot;
        served := true;
      end;
    elsif free_low != ENTRIES & !(prod_grant = P_SPILL & free_low = spill_entry)
    then
      tracker[free_low].state := E_REFETCH;
      tracker[free_low].line := queue[0].line;
      tracker[free_low].slot := queue[0].slot;
      tracker[free_low].beat := 0;
      tracker[free_low].bad := false;
      served := true;
    end;
  end;
  if served then
    for q := 0 to QUEUE - 2 do queue[q] := queue[q + 1]; end;
    undefine queue[QUEUE - 1];
    queue_count := queue_count - 1;
  end;
  if rsv_valid then
    queue[queue_count] := rsv;
    queue_count := queue_count + 1;
  end;
  if again != ENTRIES then
    queue[queue_count].line := tracker[again].line;
    queue[queue_count].slot := tracker[again].slot;
    queue_count := queue_count + 1;
    if tracker[again].failed & BUG != 11 then
      tracker[again].requeued := true;
    else
      free_entry(again);
    end;
  end;

  -- memory engine: entries whose B and copy are both done
  for f: EntryNum do
    if tracker[f].state = E_SENT & tracker[f].b_done then
      if tracker[f].parked then
        -- held until the refetch is queued again or finds the entry
      elsif tracker[f].copy = COPY_DONE & BUG != 9 then
        free_entry(f);
        dram_releases := dram_releases + 1;
      elsif tracker[f].copy = COPY_NONE & !tracker[f].failed then
        free_entry(f);
      elsif tracker[f].copy = COPY_NONE & stream_state != ACTIVE & BUG != 4
      then
        free_entry(f);
      end;
    end;
  end;
  if drain_pulse then
    for f: EntryNum do
      if entry_failed(f) & tracker[f].copy = COPY_NONE & !tracker[f].parked
      then
        free_entry(f);
      end;
    end;
  end;

  -- allocator record update, every event of the cycle adds
  old_spilled := spilled;
  retry_set := release;
  if prod_grant = P_SLOT then
    assert !owner_valid[tail] "slot given out while still owned";
    owner_valid[tail] := true;
    owner[tail] := value_of(next_write);
    prod_answer_slot := tail;
    tail := next_slot(tail);
    occupancy := occupancy + 1;
    unread := unread + 1;
  end;
  if reserve then
    assert !owner_valid[tail] "slot reserved while still owned";
    owner_valid[tail] := true;
    owner[tail] := value_of(next_write - old_spilled);
    rsv.line := next_write - old_spilled;
    rsv.slot := tail;
    tail := next_slot(tail);
    occupancy := occupancy + 1;
    unread := unread + 1;
    spilled := spilled - 1;
  end;
  rsv_valid := reserve;
  if !reserve then undefine rsv; end;
  if prod_grant = P_SPILL then
    assert tracker[spill_entry].state = E_FREE "spill entry not free";
    if BUG = 7 & free_buffer() = BUFFERS then
      buffer := 0;
    else
      assert free_buffer() != BUFFERS "spill with no free line buffer";
      buffer := free_buffer();
    end;
    buffers[buffer].used := true;
    buffers[buffer].owner := spill_entry;
    tracker[spill_entry].state := E_FILLING;
    tracker[spill_entry].line := next_write;
    tracker[spill_entry].has_buffer := true;
    tracker[spill_entry].buffer := buffer;
    tracker[spill_entry].b_done := false;
    tracker[spill_entry].failed := false;
    tracker[spill_entry].copy := COPY_NONE;
    tracker[spill_entry].parked := false;
    tracker[spill_entry].requeued := false;
    prod_answer_entry := spill_entry;
    spilled := spilled + 1;
    dram_lines := dram_lines + 1;
    if old_spilled = 0 then retry_set := true; end;
  end;
  if prod_grant = P_SLOT | prod_grant = P_SPILL then
    prod_answer_line := next_write;
    next_write := next_write + 1;
  end;
  if cons_grant = C_GRANT then
    cons_answer_slot := head;
    head := next_slot(head);
    unread := unread - 1;
    next_read := next_read + 1;
    if BUG = 1 then
      occupancy := occupancy - 1;
      retry_set := true;
    end;
  else
    undefine cons_answer_slot;
  end;
  if release then
    occupancy := occupancy - 1;
  end;
  dram_lines := dram_lines - dram_releases;
  if BUG = 3 then
    if retry_set then retry := true; end;
    if retry_clear then retry := false; end;
  else
    if retry_clear then retry := false; end;
    if retry_set then retry := true; end;
  end;
  prod_answer := prod_grant;
  if prod_grant != P_SLOT then undefine prod_answer_slot; end;
  if prod_grant != P_SPILL then undefine prod_answer_entry; end;
  if prod_grant != P_SLOT & prod_grant != P_SPILL then
    undefine prod_answer_line;
  end;
  cons_answer := cons_grant;

  -- ingress: write port and next request
  if wr_request & !wr_granted then
    wr_valid := true;
    wr_slot := wr_request_slot;
    wr_line := wr_request_line;
  else
    wr_valid := false;
    undefine wr_slot;
    undefine wr_line;
  end;
  if prod_grant = P_REFUSE then prod_stopped := true; end;
  if prod_grant != P_NONE then
    prod_req_valid := false;
    undefine prod_req_line;
  elsif !prod_req_valid & prod_go & !prod_stopped & prod_next < LINES
        & !wr_valid & stream_state = ACTIVE then
    prod_req_valid := true;
    prod_req_line := prod_next;
    prod_next := prod_next + 1;
  end;

  -- egress: next request
  if cons_grant != C_NONE then
    cons_req_valid := false;
    undefine cons_req_line;
  elsif !cons_req_valid & cons_go & !cons_stopped & cons_next < LINES
        & granted_count < GRANTED
        & stream_state = ACTIVE then
    cons_req_valid := true;
    cons_req_line := cons_next;
    cons_next := cons_next + 1;
  end;

  -- engine flags for the next cycle
  spill_ok := free_count() >= 2 & (free_buffer() != BUFFERS | BUG = 7);
  if spill_ok then
    for f: EntryNum do
      if tracker[f].state = E_FREE then spill_entry := f; end;
    end;
  else
    undefine spill_entry;
  end;
  refetch_space := QUEUE - queue_count - (rsv_valid ? 1 : 0) >= 2;

  -- disable, drain and enable
  drain_pulse := false;
  if stream_state = ACTIVE & disable then
    stream_state := DRAINING;
    drain_age := 0;
    drain_pulse := true;
    frame_disabled := true;
  elsif stream_state = DRAINING then
    idle_now := occupancy = unread & !ingress_busy() & !engine_busy()
                & drain_age = 3;
    if drain_age < 3 then drain_age := drain_age + 1; end;
    if idle_now then
      stream_state := IDLE;
      spilled := 0;
      dram_lines := 0;
      for s: SlotNum do owner_valid[s] := false; undefine owner[s]; end;
    end;
  elsif stream_state = IDLE then
    gen := 1 - gen;
    abort_allowed := disable;
    start_frame();
  end;
end;

startstate "reset"
begin
  gen := 0;
  for s: SlotNum do
    ready[s] := false;
    sram[s].beat0 := 2 * LINES;
    sram[s].beat1 := 2 * LINES;
    sram[s].tag_line := 0;
    sram[s].tag_state := TAG_FREE;
  end;
  for a: Address do dram[a] := 2 * LINES; end;
  for e: EntryNum do
    tracker[e].has_buffer := false;
    free_entry(e);
    undefine mem_wdata[e];
  end;
  for b: BufferNum do
    buffers[b].used := false;
    undefine buffers[b].owner;
    undefine buffers[b].value;
  end;
  clear_command(cmd_rwr);
  clear_command(cmd_copy);
  clear_command(cmd_wr);
  spill_ok := true;
  spill_entry := ENTRIES - 1;
  refetch_space := true;
  queue_count := 0;
  for q := 0 to QUEUE - 1 do undefine queue[q]; end;
  copy_valid := false;
  undefine copy_entry;
  undefine copy_slot;
  wr_valid := false;
  undefine wr_slot;
  undefine wr_line;
  granted_count := 0;
  for g := 0 to GRANTED - 1 do undefine granted[g]; end;
  clear_stage(read1);
  clear_stage(read2);
  undefine read2_beat0;
  undefine read2_beat1;
  undefine read2_tag_line;
  undefine read2_tag_state;
  release_valid := false;
  undefine release_slot;
  rbuf := 0;
  gen := 1;
  abort_allowed := false;
  start_frame();
  stream_state := IDLE;
end;

ruleset prod_go: boolean; cons_go: boolean; rready: boolean;
        b_entry: EntryChoice; b_bad: boolean;
        r_entry: EntryChoice; r_bad: boolean; disable: boolean do
  rule "clock"
    (b_entry = ENTRIES
     | (tracker[b_entry].state = E_SENT & !tracker[b_entry].b_done))
    & (r_entry = ENTRIES | tracker[r_entry].state = E_REFETCH)
    & (b_entry != ENTRIES | !b_bad)
    & (r_entry != ENTRIES | !r_bad)
    & (!(b_bad & r_bad))
    & (errors_left > 0 | (!b_bad & !r_bad))
    & (!disable | stream_state = IDLE
       | (stream_state = ACTIVE & (abort_allowed | read_out())))
    & (disable | stream_state != ACTIVE | !read_out())
  ==>
  begin
    if b_bad | r_bad then errors_left := errors_left - 1; end;
    cycle(prod_go, cons_go, rready, b_entry, b_bad, r_entry, r_bad, disable);
  end;
end;

invariant "unread lines are held"
  unread <= occupancy;

invariant "DRAM lines within the ring"
  dram_lines <= RING;

invariant "a refetch read follows the B of its line's write"
  forall e: EntryNum do
    tracker[e].state = E_REFETCH
    -> !exists f: EntryNum do
         is_spill(f) & tracker[f].line = tracker[e].line & !tracker[f].b_done
       endexists
  endforall;

invariant "a spilled line is in its buffer until sent and copied"
  forall e: EntryNum do
    (needs_buffer(e) & !tracker[e].failed)
    -> (tracker[e].has_buffer & buffers[tracker[e].buffer].used
        & buffers[tracker[e].buffer].owner = e
        & (tracker[e].state = E_FILLING
           | buffers[tracker[e].buffer].value = value_of(tracker[e].line)))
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
    -> (tracker[e].state = E_SENT & tracker[e].copy = COPY_NONE
        & stream_state != IDLE & owner_valid[tracker[e].slot]
        & owner[tracker[e].slot] = value_of(tracker[e].line)
        & (tracker[e].requeued -> tracker[e].failed))
  endforall;

invariant "an idle stream holds no tracker entry"
  stream_state != IDLE
  | forall e: EntryNum do tracker[e].state = E_FREE endforall;

liveness "stream returns to idle" stream_state = IDLE;
