"""Transaction-level reference model of the Klamath-RBM frame ring.

The model works on whole transfers: an AW burst with its W beats, an AR burst,
one memory response, one register access. After every call it settles, so
every line that can move has moved. It does not count cycles, so where the
block may take a decision early or late (a refetch, a grant just before a
disable) the model takes it as early as the rules allow. Where several bursts
can move at once it serves them oldest first. R data is never back-pressured
here, the R buffer is not modelled.
"""

from collections import deque

OKAY = 0
EXOKAY = 1
SLVERR = 2
DECERR = 3

LINE_WRAP = 1 << 20
FULL_STRB = (1 << 32) - 1
ZERO_BEAT = 0

IDLE = "idle"
ACTIVE = "active"
DRAINING = "draining"

STREAMS = 16
SLOTS = 512
REFETCH_QUEUE_PLACES = 4

# a tracker of depth D has D line buffers and D + 8 entries (memory IDs)
TRACKER_EXTRA_ENTRIES = 8

# port capacities: lines in the W buffer, bursts from AW to B, bursts from AR
# to their last answered line
W_BUFFER_LINES = 12
WRITE_BURST_PLACES = 8
READ_BURST_PLACES = 4

# register addresses
CTRL = 0x000
STATUS = 0x004
ERR_MEM = 0x008
ERR_PORT = 0x00C
S_BASE = 0x100
S_STRIDE = 0x20
S_CTRL = 0x00
S_WINDOW = 0x04
S_DRAM_LO = 0x08
S_DRAM_HI = 0x0C
S_LEVEL = 0x10
S_PROD_COUNT = 0x14
S_CONS_COUNT = 0x18

AHB_OKAY = "OKAY"
AHB_ERROR = "ERROR"


def stream_register(stream, offset):
    return S_BASE + S_STRIDE * stream + offset


def window_word(base, size, ring_log2):
    return (base & 0x1FF) | ((size & 0x3FF) << 9) | ((ring_log2 & 0x1F) << 19)


def line_address(stream, line, beat=0):
    return (stream << 26) | ((line % LINE_WRAP) << 6) | (beat << 5)


class PortNotReady(Exception):
    """A transfer was offered while the core is in reset or sweeping."""


class ModelError(Exception):
    """The caller broke a rule that the block may assume (AXI protocol)."""


class WindowLine:
    """One line in a stream's window, from the moment its slot is given out."""

    def __init__(self, stream, number, slot, beats=None, state="ready"):
        self.stream = stream
        self.number = number
        self.slot = slot
        self.beats = beats
        self.state = state  # reserved, ready or error

    @property
    def stored(self):
        return self.state != "reserved"


class Stream:
    def __init__(self, number):
        self.number = number
        self.state = IDLE
        self.base = 0
        self.size = 0
        self.ring_log2 = 0
        self.dram_base = 0
        self.clear()

    def clear(self):
        self.next_write = 0
        self.next_read = 0
        self.window = deque()
        self.granted = 0
        self.spilled = deque()
        self.dram_lines = 0
        self.tail = self.base
        self.prod_count = 0
        self.cons_count = 0

    @property
    def occupancy(self):
        return len(self.window)

    @property
    def unread(self):
        return len(self.window) - self.granted

    def next_slot(self):
        slot = self.tail
        self.tail = self.base if slot == self.base + self.size - 1 else slot + 1
        return slot


class TrackerEntry:
    def __init__(self, kind, stream, line, address, beats=None):
        self.kind = kind  # spill or refetch
        self.stream = stream
        self.line = line
        self.address = address
        self.beats = beats
        self.sent = False
        self.b_done = False
        self.failed = False
        self.copy_done = False
        self.r_beats = []
        self.r_error = False
        self.target = None  # window line a refetch fills
        self.parked = None  # reservation of a sent line, waiting for B
        self.requeued = False


class WriteBurst:
    def __init__(self, awid, addr, length, size, burst):
        self.awid = awid
        self.stream = (addr >> 26) & 0xF
        self.first_line = (addr >> 6) & (LINE_WRAP - 1)
        self.beat_count = length + 1
        self.burst_error = (size != 5 or burst != 1 or length % 2 == 0
                            or length > 15 or (addr >> 30) != 0
                            or (addr & 0x3F) != 0)
        self.lines = self.beat_count // 2 if not self.burst_error else 0
        self.beats = []
        self.next_line = 0
        self.failed = False
        self.done = False
        self.resp = None

    @property
    def complete(self):
        return len(self.beats) == self.beat_count

    @property
    def buffered_lines(self):
        """Lines of this burst whose beats are in the W buffer, not yet taken."""
        if self.burst_error or self.failed or self.done:
            return 0
        return (len(self.beats) + 1) // 2 - self.next_line

    def opens_line(self):
        """The next beat needs a new line in the W buffer."""
        if self.burst_error:
            return len(self.beats) == self.beat_count - 1
        return len(self.beats) % 2 == 0


class ReadJob:
    """One line of a consumer burst."""

    def __init__(self, arid, stream, line, last):
        self.arid = arid
        self.stream = stream
        self.line = line
        self.last = last


class ReadBurst:
    """One AR burst, from its AR until its last line is answered."""

    def __init__(self, arid, stream, burst_error_beats=0):
        self.arid = arid
        self.stream = stream
        self.burst_error_beats = burst_error_beats
        self.jobs = deque()

    def must_follow(self, older):
        """Responses of one ID, and lines of one stream, keep AR order."""
        return (older.arid == self.arid
                or (not older.burst_error_beats and not self.burst_error_beats
                    and older.stream == self.stream))


class RegisterAccess:
    def __init__(self, addr, write, value, size):
        self.addr = addr
        self.write = write
        self.value = value
        self.size = size
        self.resp = None
        self.rdata = 0
        self.maybe_applied = False
        self.done = False


class RingModel:
    def __init__(self, tracker_depth=32):
        self.tracker_depth = tracker_depth
        self.entries = tracker_depth + TRACKER_EXTRA_ENTRIES
        self.streams = [Stream(s) for s in range(STREAMS)]
        self.core_ready = True
        self.pending_access = None
        self.reset_core_state()

    # ------------------------------------------------------------------
    # reset

    def reset_core_state(self):
        for stream in self.streams:
            stream.state = IDLE
            stream.clear()
        self.spill_enable = 1
        self.err_mem = 0
        self.err_port = 0
        self.tracker = {}
        self.spill_order = deque()
        self.refetch_queue = deque()
        self.refetch_turn = 0
        self.write_bursts = deque()
        self.w_beats = deque()
        self.b_out = deque()
        self.read_bursts = deque()
        self.read_order = deque()
        self.r_out = deque()
        self.mem_writes = []
        self.mem_reads = []

    def core_reset(self):
        """rst_n asserted: everything in the core returns to reset."""
        if self.pending_access is not None and not self.pending_access.done:
            access = self.pending_access
            access.resp = AHB_ERROR
            access.maybe_applied = access.write
            access.done = True
        self.reset_core_state()
        self.core_ready = False

    def end_sweep(self):
        """The 256-cycle sweep after rst_n rises has ended."""
        self.core_ready = True

    def fabric_reset(self):
        """hresetn asserted: only the AHB access in progress is aborted."""
        if self.pending_access is not None and not self.pending_access.done:
            access = self.pending_access
            access.resp = None
            access.maybe_applied = access.write
            access.done = True
        self.pending_access = None

    def _require_ready(self):
        if not self.core_ready:
            raise PortNotReady("core in reset or sweeping")

    # ------------------------------------------------------------------
    # producer port

    def prod_aw(self, awid, addr, length, size=5, burst=1):
        self._require_ready()
        burst_record = WriteBurst(awid, addr, length, size, burst)
        if burst_record.burst_error:
            self.err_port |= 1 << burst_record.stream
        self.write_bursts.append(burst_record)
        self._settle()

    def prod_w(self, data, strb=FULL_STRB, last=False):
        self._require_ready()
        self.w_beats.append((data, strb, last))
        self._settle()

    def prod_write(self, awid, stream, line, lines, data=None, strb=None,
                   last_beat=None):
        """One whole well-formed burst. data is a list of (beat0, beat1)."""
        length = 2 * lines - 1
        self.prod_aw(awid, line_address(stream, line), length)
        for index in range(2 * lines):
            beat = data[index // 2][index % 2] if data else default_beat(
                stream, (line + index // 2) % LINE_WRAP, index % 2)
            beat_strb = FULL_STRB if strb is None else strb.get(index,
                                                                 FULL_STRB)
            beat_last = index == length if last_beat is None else \
                index == last_beat
            self.prod_w(beat, beat_strb, beat_last)

    def prod_w_waiting(self):
        """W beats that the port has not accepted yet."""
        return len(self.w_beats)

    def prod_b(self):
        """B responses given so far, oldest first, as (bid, bresp)."""
        out = list(self.b_out)
        self.b_out.clear()
        return out

    # ------------------------------------------------------------------
    # consumer port

    def cons_ar(self, arid, addr, length, size=5, burst=1):
        self._require_ready()
        stream = (addr >> 26) & 0xF
        first = (addr >> 6) & (LINE_WRAP - 1)
        burst_error = (size != 5 or burst != 1 or length % 2 == 0
                       or length > 15 or (addr >> 30) != 0
                       or (addr & 0x3F) != 0)
        if burst_error:
            self.err_port |= 1 << (16 + stream)
            self.read_bursts.append(ReadBurst(arid, stream, length + 1))
        else:
            read_burst = ReadBurst(arid, stream)
            lines = (length + 1) // 2
            for index in range(lines):
                read_burst.jobs.append(ReadJob(arid, stream,
                                               (first + index) % LINE_WRAP,
                                               index == lines - 1))
            self.read_bursts.append(read_burst)
        self._settle()

    def cons_read(self, arid, stream, line, lines):
        self.cons_ar(arid, line_address(stream, line), 2 * lines - 1)

    def cons_r(self):
        """R beats given so far, oldest first, as (rid, data, rresp, rlast)."""
        out = list(self.r_out)
        self.r_out.clear()
        return out

    def cons_wait_reason(self):
        """Why the oldest unanswered consumer line waits, or None."""
        if self.read_order and self.read_order[0][0] == "line":
            return "not stored"
        if not self.read_bursts:
            return None
        job = self.read_bursts[0].jobs[0]
        stream = self.streams[job.stream]
        if stream.unread > 0:
            return None
        if stream.spilled:
            return "spilled"
        if any(e.kind == "spill" and e.stream == job.stream and
               e.line == job.line for e in self.tracker.values()):
            return "spilled"
        return "not taken"

    # ------------------------------------------------------------------
    # memory port

    def mem_b(self, bid, bresp=OKAY):
        self._require_ready()
        entry = self.tracker.get(bid)
        if (entry is None or entry.kind != "spill" or entry.b_done
                or not entry.sent):
            self.err_mem |= 1 << 16
            return
        self.mem_writes = [w for w in self.mem_writes if w[0] != bid]
        entry.b_done = True
        if bresp in (SLVERR, DECERR):
            self.err_mem |= 1 << entry.stream
            if not entry.copy_done:
                entry.failed = True
        self._retire(bid)
        self._settle()

    def mem_r(self, rid, data, rresp=OKAY):
        self._require_ready()
        entry = self.tracker.get(rid)
        if entry is None or entry.kind != "refetch":
            self.err_mem |= 1 << 16
            return
        entry.r_beats.append(data)
        if rresp in (SLVERR, DECERR):
            entry.r_error = True
            self.err_mem |= 1 << entry.stream
        if len(entry.r_beats) == 2:
            self.mem_reads = [r for r in self.mem_reads if r[0] != rid]
            line = entry.target
            if entry.r_error:
                line.state = "error"
                line.beats = (ZERO_BEAT, ZERO_BEAT)
            else:
                line.state = "ready"
                line.beats = tuple(entry.r_beats)
            del self.tracker[rid]
            self.streams[entry.stream].dram_lines -= 1
        self._settle()

    def _retire(self, entry_id):
        entry = self.tracker[entry_id]
        if entry.parked is not None:
            return
        if entry.kind == "spill" and entry.b_done and entry.copy_done:
            del self.tracker[entry_id]
            self.streams[entry.stream].dram_lines -= 1
        elif entry.kind == "spill" and entry.b_done and not entry.failed:
            del self.tracker[entry_id]

    def dram_address(self, stream, line):
        record = self.streams[stream]
        offset = 64 * (line % (1 << record.ring_log2))
        return (record.dram_base + offset) % (1 << 40)

    # ------------------------------------------------------------------
    # registers

    def reg_write(self, addr, value, size=2):
        access = self.reg_begin(addr, True, value, size)
        return self.reg_complete(access).resp

    def reg_read(self, addr, size=2):
        access = self.reg_begin(addr, False, 0, size)
        self.reg_complete(access)
        return access.rdata, access.resp

    def reg_begin(self, addr, write, value=0, size=2):
        """An AHB access taken at the slave, now waiting for the core."""
        access = RegisterAccess(addr, write, value, size)
        self.pending_access = access
        return access

    def reg_complete(self, access):
        if access.done:
            return access
        access.done = True
        self.pending_access = None
        if access.size != 2 or access.addr % 4 != 0 or not self.core_ready:
            access.resp = AHB_ERROR
            return access
        if access.write:
            access.resp = self._register_write(access.addr, access.value)
        else:
            access.rdata = self._register_read(access.addr)
            access.resp = AHB_OKAY
        self._settle()
        return access

    def _register_read(self, addr):
        if addr == CTRL:
            return self.spill_enable
        if addr == STATUS:
            value = 0
            for record in self.streams:
                if record.state == ACTIVE:
                    value |= 1 << record.number
                if record.state == DRAINING:
                    value |= 1 << (16 + record.number)
            return value
        if addr == ERR_MEM:
            return self.err_mem
        if addr == ERR_PORT:
            return self.err_port
        decoded = self._decode_stream(addr)
        if decoded is None:
            return 0
        record, offset = decoded
        if offset == S_CTRL:
            active = int(record.state == ACTIVE)
            return active | (active << 1) | (int(record.state == DRAINING) << 2)
        if offset == S_WINDOW:
            return window_word(record.base, record.size, record.ring_log2)
        if offset == S_DRAM_LO:
            return record.dram_base & 0xFFFFFFC0
        if offset == S_DRAM_HI:
            return (record.dram_base >> 32) & 0xFF
        if offset == S_LEVEL:
            return (record.occupancy & 0x3FF) | (len(record.spilled) << 12)
        if offset == S_PROD_COUNT:
            return record.prod_count % LINE_WRAP
        if offset == S_CONS_COUNT:
            return record.cons_count % LINE_WRAP
        return 0

    def _register_write(self, addr, value):
        if addr == CTRL:
            self.spill_enable = value & 1
            return AHB_OKAY
        if addr == ERR_MEM:
            self.err_mem &= ~value
            return AHB_OKAY
        if addr == ERR_PORT:
            self.err_port &= ~value
            return AHB_OKAY
        decoded = self._decode_stream(addr)
        if decoded is None:
            return AHB_OKAY
        record, offset = decoded
        if offset == S_CTRL:
            return self._write_enable(record, value & 1)
        if offset in (S_WINDOW, S_DRAM_LO, S_DRAM_HI):
            if record.state != IDLE:
                return AHB_ERROR
            if offset == S_WINDOW:
                record.base = value & 0x1FF
                record.size = (value >> 9) & 0x3FF
                record.ring_log2 = (value >> 19) & 0x1F
            elif offset == S_DRAM_LO:
                record.dram_base = (record.dram_base & ~0xFFFFFFFF) | \
                    (value & 0xFFFFFFC0)
            else:
                record.dram_base = (record.dram_base & 0xFFFFFFFF) | \
                    ((value & 0xFF) << 32)
        return AHB_OKAY

    def _decode_stream(self, addr):
        if addr < S_BASE or addr >= S_BASE + S_STRIDE * STREAMS:
            return None
        return (self.streams[(addr - S_BASE) // S_STRIDE],
                (addr - S_BASE) % S_STRIDE)

    def _write_enable(self, record, enable):
        if enable and record.state == DRAINING:
            return AHB_ERROR
        if enable and record.state == IDLE:
            valid = (8 <= record.size <= 512 and record.base + record.size <= 512
                     and 3 <= record.ring_log2 <= 19)
            if not valid:
                return AHB_ERROR
            record.state = ACTIVE
            record.clear()
        elif not enable and record.state == ACTIVE:
            record.state = DRAINING
        return AHB_OKAY

    # ------------------------------------------------------------------
    # settling

    def _settle(self):
        moved = True
        while moved:
            moved = False
            moved |= self._producer_step()
            moved |= self._refetch_step()
            moved |= self._requeue_parked()
            moved |= self._refetch_service()
            moved |= self._issue_spill_writes()
            moved |= self._consumer_step()
            moved |= self._drain_step()

    def _free_entries(self):
        return [e for e in range(self.entries) if e not in self.tracker]

    def _free_buffers(self):
        unsent = sum(1 for e in self.tracker.values()
                     if e.kind == "spill" and not e.sent)
        return self.tracker_depth - unsent

    def _write_places(self):
        """Bursts the port holds, from AW until B, oldest first."""
        return list(self.write_bursts)[:WRITE_BURST_PLACES]

    def _accept_w_beats(self):
        # W beats go to bursts in AW order, and a beat that opens a line
        # waits while the W buffer is full
        moved = False
        places = self._write_places()
        for burst in places:
            while self.w_beats and not burst.complete:
                if burst.opens_line() and sum(
                        b.buffered_lines for b in places) >= W_BUFFER_LINES:
                    return moved
                burst.beats.append(self.w_beats.popleft())
                moved = True
            if not burst.complete:
                return moved
        return moved

    def _producer_step(self):
        moved = self._accept_w_beats()

        # Lines of a stream are taken in order. A line that must wait holds
        # the later lines of its stream only.
        held = set()
        for burst in self._write_places():
            if burst.done:
                continue
            if burst.burst_error or burst.failed:
                if burst.complete:
                    self._finish_burst(burst, SLVERR)
                    moved = True
                elif burst.failed:
                    held.add(burst.stream)
                continue
            if burst.stream in held:
                continue
            while burst.next_line < burst.lines:
                index = burst.next_line
                if len(burst.beats) < 2 * index + 2:
                    break
                decision = self._producer_line(burst, index)
                if decision == "wait":
                    break
                moved = True
                if decision == "refused":
                    burst.failed = True
                    self.err_port |= 1 << burst.stream
                    if burst.complete:
                        self._finish_burst(burst, SLVERR)
                    break
                burst.next_line += 1
            else:
                self._finish_burst(burst, OKAY)
            if not burst.done:
                held.add(burst.stream)

        # B responses of one ID in AW order
        waiting_ids = set()
        for burst in list(self.write_bursts):
            if burst.done and burst.awid not in waiting_ids:
                self.write_bursts.remove(burst)
                self.b_out.append((burst.awid, burst.resp))
                moved = True
            else:
                waiting_ids.add(burst.awid)
        return moved

    def _finish_burst(self, burst, resp):
        burst.done = True
        burst.resp = resp

    def _producer_line(self, burst, index):
        record = self.streams[burst.stream]
        line = (burst.first_line + index) % LINE_WRAP
        beats = burst.beats[2 * index:2 * index + 2]
        last_index = burst.beat_count - 1
        beats_good = all(strb == FULL_STRB for _, strb, _ in beats)
        for position, (_, _, last) in enumerate(beats):
            if last != (2 * index + position == last_index):
                beats_good = False
        if (not beats_good or record.state != ACTIVE
                or line != record.next_write):
            return "refused"

        data = (beats[0][0], beats[1][0])
        if not record.spilled and record.occupancy < record.size:
            record.window.append(WindowLine(record.number, line,
                                            record.next_slot(), data))
        else:
            if not self.spill_enable:
                return "wait"
            if len(self._free_entries()) < 2 or self._free_buffers() < 1:
                return "wait"
            if record.dram_lines >= 1 << record.ring_log2:
                return "wait"
            entry_id = max(self._free_entries())
            address = self.dram_address(record.number, line)
            self.tracker[entry_id] = TrackerEntry("spill", record.number, line,
                                                  address, data)
            self.spill_order.append(entry_id)
            record.spilled.append(line)
            record.dram_lines += 1
        record.next_write = (record.next_write + 1) % LINE_WRAP
        record.prod_count += 1
        return "taken"

    def _address_busy(self, entry_id):
        entry = self.tracker[entry_id]
        for other_id, other in self.tracker.items():
            if other_id == entry_id or other.address != entry.address:
                continue
            if other.kind == "refetch" or other.parked is not None:
                return True
            if other.sent and not other.b_done:
                return True
        return any(self.dram_address(t.stream, t.number) == entry.address
                   for t in self.refetch_queue)

    def _issue_spill_writes(self):
        # AW and W leave in grant order, and wait while another transfer to
        # the same DRAM line is outstanding or queued for refetch
        moved = False
        while self.spill_order:
            entry_id = self.spill_order[0]
            if self._address_busy(entry_id):
                break
            entry = self.tracker[entry_id]
            entry.sent = True
            self.mem_writes.append((entry_id, entry.address, entry.beats))
            self.spill_order.popleft()
            moved = True
        return moved

    def _refetch_eligible(self, record):
        return (record.state == ACTIVE and record.spilled
                and record.occupancy < record.size)

    def _refetch_step(self):
        if len(self.refetch_queue) >= REFETCH_QUEUE_PLACES:
            return False
        for offset in range(STREAMS):
            number = (self.refetch_turn + offset) % STREAMS
            record = self.streams[number]
            if self._refetch_eligible(record):
                line = record.spilled.popleft()
                target = WindowLine(number, line, record.next_slot(), None,
                                    "reserved")
                record.window.append(target)
                self.refetch_queue.append(target)
                self.refetch_turn = (number + 1) % STREAMS
                return True
        return False

    def _requeue_parked(self):
        # Parked reservations whose B is in go back to the queue, lowest
        # entry first, while it holds at most two, so that an allocator push
        # still fits. An answered entry is freed then, so the line is read
        # back. A failed one stays parked until the search finds it, so that
        # a drain cannot drop it first.
        moved = False
        for entry_id in sorted(self.tracker):
            entry = self.tracker[entry_id]
            if entry.parked is None or not entry.b_done or entry.requeued:
                continue
            if len(self.refetch_queue) > REFETCH_QUEUE_PLACES - 2:
                break
            self.refetch_queue.append(entry.parked)
            entry.requeued = True
            if not entry.failed:
                entry.parked = None
                self._retire(entry_id)
            moved = True
        return moved

    def _refetch_service(self):
        if not self.refetch_queue:
            return False
        target = self.refetch_queue[0]
        for entry_id, entry in self.tracker.items():
            if (entry.kind == "spill" and entry.stream == target.stream
                    and entry.line == target.number and not entry.copy_done):
                # a line that has left its buffer parks its reservation in
                # the entry until the B, and the queue moves on
                if entry.sent and not entry.b_done:
                    entry.parked = target
                    self.refetch_queue.popleft()
                    return True
                target.beats = entry.beats if not entry.failed else \
                    (ZERO_BEAT, ZERO_BEAT)
                target.state = "error" if entry.failed else "ready"
                entry.copy_done = True
                entry.parked = None
                self.refetch_queue.popleft()
                self._retire(entry_id)
                return True
        free = self._free_entries()
        if not free:
            return False
        entry_id = min(free)
        address = self.dram_address(target.stream, target.number)
        entry = TrackerEntry("refetch", target.stream, target.number, address)
        entry.target = target
        self.tracker[entry_id] = entry
        self.mem_reads.append((entry_id, address))
        self.refetch_queue.popleft()
        return True

    def _consumer_step(self):
        moved = False

        # Lines are granted or refused burst by burst. A burst waits behind
        # every older burst of its ID or stream, and one that waits lets
        # the others by. The port holds READ_BURST_PLACES bursts.
        progress = True
        while progress:
            progress = False
            older = []
            for burst in list(self.read_bursts)[:READ_BURST_PLACES]:
                if not any(burst.must_follow(o) for o in older):
                    progress |= self._answer_burst(burst)
                if burst.jobs or burst.burst_error_beats:
                    older.append(burst)
                else:
                    self.read_bursts.remove(burst)
            moved |= progress

        # read out in answer order
        while self.read_order:
            item = self.read_order[0]
            if item[0] == "beat":
                self.r_out.append(item[1:])
                self.read_order.popleft()
                moved = True
                continue
            _, job, record, line = item
            if not line.stored:
                break
            assert record.window[0] is line
            record.window.popleft()
            record.granted -= 1
            record.cons_count += 1
            if line.state == "error":
                self.r_out.append((job.arid, ZERO_BEAT, SLVERR, False))
                self.r_out.append((job.arid, ZERO_BEAT, SLVERR, job.last))
            else:
                self.r_out.append((job.arid, line.beats[0], OKAY, False))
                self.r_out.append((job.arid, line.beats[1], OKAY, job.last))
            self.read_order.popleft()
            moved = True
        return moved

    def _answer_burst(self, burst):
        if burst.burst_error_beats:
            for beat in range(burst.burst_error_beats):
                self.read_order.append(
                    ("beat", burst.arid, ZERO_BEAT, SLVERR,
                     beat == burst.burst_error_beats - 1))
            burst.burst_error_beats = 0
            return True
        moved = False
        while burst.jobs:
            job = burst.jobs[0]
            record = self.streams[job.stream]
            if record.state != ACTIVE or job.line != record.next_read:
                self._refuse_rest_of_burst(burst)
                return True
            if record.unread == 0:
                break
            line = record.window[record.granted]
            record.granted += 1
            record.next_read = (record.next_read + 1) % LINE_WRAP
            self.read_order.append(("line", job, record, line))
            burst.jobs.popleft()
            moved = True
        return moved

    def _refuse_rest_of_burst(self, burst):
        self.err_port |= 1 << (16 + burst.stream)
        while burst.jobs:
            current = burst.jobs.popleft()
            self.read_order.append(("beat", current.arid, ZERO_BEAT, SLVERR,
                                    False))
            self.read_order.append(("beat", current.arid, ZERO_BEAT, SLVERR,
                                    current.last))

    def _drain_step(self):
        moved = False
        for record in self.streams:
            if record.state != DRAINING:
                continue
            if record.granted:
                continue
            if any(t.stream == record.number for t in self.refetch_queue):
                continue
            if any(e.stream == record.number
                   and (not e.failed or e.parked is not None)
                   for e in self.tracker.values()):
                continue
            for entry_id in [i for i, e in self.tracker.items()
                             if e.stream == record.number]:
                del self.tracker[entry_id]
                if entry_id in self.spill_order:
                    self.spill_order.remove(entry_id)
            record.state = IDLE
            record.window.clear()
            record.spilled.clear()
            record.dram_lines = 0
            moved = True
        return moved


def default_beat(stream, line, beat):
    """A data pattern that names its stream, line and beat."""
    return (stream << 40) | (line << 8) | (beat << 4) | 0xA


class Memory:
    """A DRAM behind the memory port that the testbench or a test drives."""

    def __init__(self, model):
        self.model = model
        self.lines = {}

    def perform_write(self, entry_id):
        for wid, address, data in self.model.mem_writes:
            if wid == entry_id:
                self.lines[address] = data
                return address
        raise ModelError("no write outstanding with ID %d" % entry_id)

    def write(self, entry_id, bresp=OKAY, perform=True):
        if perform:
            self.perform_write(entry_id)
        self.model.mem_b(entry_id, bresp)

    def read(self, entry_id, rresp=(OKAY, OKAY)):
        for rid, address in list(self.model.mem_reads):
            if rid == entry_id:
                data = self.lines.get(address, (0xDEAD, 0xDEAD))
                self.model.mem_r(rid, data[0], rresp[0])
                self.model.mem_r(rid, data[1], rresp[1])
                return address
        raise ModelError("no read outstanding with ID %d" % entry_id)

    def serve_all(self):
        """Perform and answer every outstanding transfer, writes first."""
        served = True
        while served:
            served = False
            for entry_id, _, _ in list(self.model.mem_writes):
                self.write(entry_id)
                served = True
            for entry_id, _ in list(self.model.mem_reads):
                self.read(entry_id)
                served = True
