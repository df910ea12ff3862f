"""Scenario tests of the ring reference model against the interface rules."""

import unittest

from rbm_model import (AHB_ERROR, AHB_OKAY, CTRL, DECERR, ERR_MEM, ERR_PORT,
                       FULL_STRB, LINE_WRAP, OKAY, S_CONS_COUNT, S_CTRL,
                       S_DRAM_HI, S_DRAM_LO, S_LEVEL, S_PROD_COUNT, S_WINDOW,
                       SLVERR, STATUS, ZERO_BEAT, Memory, PortNotReady,
                       RingModel, default_beat, line_address, stream_register,
                       window_word)

DRAM_BASE = 0x12_3456_7000

# spill entries of the default tracker, taken from the top
TOP = RingModel().entries - 1
NEXT = TOP - 1


def enable(model, stream, base=0, size=8, ring_log2=3, dram=None):
    dram = DRAM_BASE + (stream << 20) if dram is None else dram
    model.reg_write(stream_register(stream, S_WINDOW),
                    window_word(base, size, ring_log2))
    model.reg_write(stream_register(stream, S_DRAM_LO), dram & 0xFFFFFFFF)
    model.reg_write(stream_register(stream, S_DRAM_HI), dram >> 32)
    assert model.reg_write(stream_register(stream, S_CTRL), 1) == AHB_OKAY


def line_beats(stream, line, rid=0, last=True):
    return [(rid, default_beat(stream, line, 0), OKAY, False),
            (rid, default_beat(stream, line, 1), OKAY, last)]


def error_beats(rid=0, last=True):
    return [(rid, ZERO_BEAT, SLVERR, False), (rid, ZERO_BEAT, SLVERR, last)]


def level(model, stream):
    value, _ = model.reg_read(stream_register(stream, S_LEVEL))
    return value & 0x3FF, value >> 12


def line_24_held(test):
    """Window 16 and ring 8: line 16 spills with its B held, and line 24, at
    the same DRAM address, spills behind the refetch of line 16 and has both
    its write and its refetch waiting."""
    model = RingModel()
    memory = Memory(model)
    enable(model, 0, size=16, ring_log2=3)
    for line in range(17):
        model.prod_write(1, 0, line, 1)
    for line in range(8):
        model.cons_read(2, 0, line, 1)
    for line in range(17, 25):
        model.prod_write(1, 0, line, 1)
    for line in range(8, 25):
        model.cons_read(2, 0, line, 1)
    test.assertEqual([w[:2] for w in model.mem_writes], [(TOP, DRAM_BASE)])
    test.assertEqual(model.mem_reads, [])
    return model, memory


def line_8_parked_behind_full_queue(test, last_line=16):
    """Nine entries: line 8 of stream 0 is parked with its B out, line 16
    waits to spill to the same DRAM line, and refetches of stream 1 hold
    every other entry and more than two queue places."""
    model = test.model = RingModel(tracker_depth=1)
    memory = test.memory = Memory(model)
    enable(model, 0)
    enable(model, 1, base=8, size=16, ring_log2=5)
    for line in range(27):
        model.prod_write(1, 1, line, 1)
        memory.serve_all()
    for line in range(9):
        model.prod_write(1, 0, line, 1)
    for line in range(8):
        model.cons_read(2, 0, line, 1)
    for line in range(9, last_line + 1):
        model.prod_write(1, 0, line, 1)
    model.cons_read(3, 1, 0, 8)
    model.cons_read(3, 1, 8, 3)
    test.assertEqual([w[:2] for w in model.mem_writes], [(8, DRAM_BASE)])
    test.assertEqual(len(model.tracker), model.entries)
    test.assertGreater(len(model.refetch_queue), 2)
    return model, memory


class RingTest(unittest.TestCase):
    def setUp(self):
        self.model = RingModel()
        self.memory = Memory(self.model)
        enable(self.model, 0)

    def write_lines(self, stream, first, count, awid=1):
        for line in range(first, first + count):
            self.model.prod_write(awid, stream, line % LINE_WRAP, 1)

    def read_lines(self, stream, first, count, arid=2):
        for line in range(first, first + count):
            self.model.cons_read(arid, stream, line % LINE_WRAP, 1)
            self.memory.serve_all()
        beats = self.model.cons_r()
        expected = []
        for line in range(first, first + count):
            expected += line_beats(stream, line % LINE_WRAP, arid)
        return beats, expected


class ProducerPort(RingTest):
    def test_line_written_and_read_back(self):
        self.model.prod_write(5, 0, 0, 2)
        self.assertEqual(self.model.prod_b(), [(5, OKAY)])
        self.model.cons_read(9, 0, 0, 2)
        self.assertEqual(self.model.cons_r(),
                         line_beats(0, 0, 9, last=False) + line_beats(0, 1, 9))
        self.assertEqual(self.model.reg_read(
            stream_register(0, S_PROD_COUNT))[0], 2)
        self.assertEqual(self.model.reg_read(
            stream_register(0, S_CONS_COUNT))[0], 2)

    def test_b_in_aw_order_when_no_line_waits(self):
        self.model.prod_aw(3, line_address(0, 0), 1)
        self.model.prod_aw(3, line_address(0, 1), 1)
        self.model.prod_aw(1, line_address(0, 2), 3)
        for beat in range(8):
            self.model.prod_w(beat, FULL_STRB, beat in (1, 3, 7))
        self.assertEqual(self.model.prod_b(), [(3, OKAY), (3, OKAY),
                                               (1, OKAY)])

    def test_w_beats_before_aw(self):
        self.model.prod_w(0x11, FULL_STRB, False)
        self.model.prod_w(0x22, FULL_STRB, True)
        self.assertEqual(self.model.prod_b(), [])
        self.model.prod_aw(4, line_address(0, 0), 1)
        self.assertEqual(self.model.prod_b(), [(4, OKAY)])
        self.model.cons_read(0, 0, 0, 1)
        self.assertEqual([b[1] for b in self.model.cons_r()], [0x11, 0x22])

    def test_burst_errors_change_nothing(self):
        cases = [
            dict(addr=line_address(0, 0), length=1, size=4),
            dict(addr=line_address(0, 0), length=1, burst=0),
            dict(addr=line_address(0, 0), length=1, burst=2),
            dict(addr=line_address(0, 0), length=2),
            dict(addr=line_address(0, 0), length=17),
            dict(addr=line_address(0, 0) | (1 << 31), length=1),
            dict(addr=line_address(0, 0) | (1 << 30), length=1),
            dict(addr=line_address(0, 0) | (1 << 5), length=1),
            dict(addr=line_address(0, 0) | 4, length=1),
        ]
        for case in cases:
            self.model.prod_aw(7, case["addr"], case["length"],
                               case.get("size", 5), case.get("burst", 1))
            for beat in range(case["length"] + 1):
                self.model.prod_w(beat, FULL_STRB, beat == case["length"])
            self.assertEqual(self.model.prod_b(), [(7, SLVERR)], case)
            self.assertEqual(level(self.model, 0), (0, 0))
            self.assertEqual(self.model.streams[0].next_write, 0)
        self.assertEqual(self.model.reg_read(ERR_PORT)[0], 1)
        self.model.prod_write(1, 0, 0, 1)
        self.assertEqual(self.model.prod_b(), [(1, OKAY)])

    def test_burst_error_sets_bit_of_addressed_stream(self):
        self.model.prod_aw(0, line_address(5, 0) | (1 << 5), 1)
        self.model.prod_w(0, FULL_STRB, False)
        self.model.prod_w(0, FULL_STRB, True)
        self.assertEqual(self.model.prod_b(), [(0, SLVERR)])
        self.assertEqual(self.model.reg_read(ERR_PORT)[0], 1 << 5)

    def test_bad_strobe_discards_rest_of_burst(self):
        self.model.prod_write(2, 0, 0, 3, strb={3: 0xFFFF})
        self.assertEqual(self.model.prod_b(), [(2, SLVERR)])
        self.assertEqual(self.model.streams[0].next_write, 1)
        self.assertEqual(level(self.model, 0), (1, 0))
        self.assertEqual(self.model.reg_read(ERR_PORT)[0], 1)
        self.model.prod_write(2, 0, 1, 2)
        self.assertEqual(self.model.prod_b(), [(2, OKAY)])
        beats, expected = self.read_lines(0, 0, 3)
        self.assertEqual(beats, expected)

    def test_early_wlast_fails_its_line(self):
        self.model.prod_write(2, 0, 0, 2, last_beat=1)
        self.assertEqual(self.model.prod_b(), [(2, SLVERR)])
        self.assertEqual(self.model.streams[0].next_write, 0)

    def test_missing_wlast_fails_last_line(self):
        self.model.prod_write(2, 0, 0, 2, last_beat=99)
        self.assertEqual(self.model.prod_b(), [(2, SLVERR)])
        self.assertEqual(self.model.streams[0].next_write, 1)

    def test_burst_takes_len_plus_one_beats_whatever_wlast(self):
        self.model.prod_write(2, 0, 0, 1, last_beat=0)
        self.model.prod_write(3, 0, 0, 1)
        self.assertEqual(self.model.prod_b(), [(2, SLVERR), (3, OKAY)])

    def test_out_of_order_line_refused(self):
        self.model.prod_write(2, 0, 1, 1)
        self.assertEqual(self.model.prod_b(), [(2, SLVERR)])
        self.assertEqual(level(self.model, 0), (0, 0))

    def test_disabled_stream_refused(self):
        self.model.prod_write(2, 3, 0, 1)
        self.assertEqual(self.model.prod_b(), [(2, SLVERR)])
        self.assertEqual(self.model.reg_read(ERR_PORT)[0], 1 << 3)

    def test_line_number_wraps(self):
        record = self.model.streams[0]
        record.next_write = record.next_read = LINE_WRAP - 1
        self.model.prod_write(2, 0, LINE_WRAP - 1, 2)
        self.assertEqual(self.model.prod_b(), [(2, OKAY)])
        self.assertEqual(record.next_write, 1)
        self.model.cons_read(3, 0, LINE_WRAP - 1, 2)
        self.assertEqual(self.model.cons_r(),
                         line_beats(0, LINE_WRAP - 1, 3, False) +
                         line_beats(0, 0, 3))


class ConsumerPort(RingTest):
    def test_read_waits_until_taken(self):
        self.model.cons_read(4, 0, 0, 1)
        self.assertEqual(self.model.cons_r(), [])
        self.assertEqual(self.model.cons_wait_reason(), "not taken")
        self.write_lines(0, 0, 1)
        self.assertEqual(self.model.cons_r(), line_beats(0, 0, 4))

    def test_read_of_another_id_passes_a_waiting_read(self):
        enable(self.model, 1, base=8)
        self.write_lines(1, 0, 1)
        self.model.cons_read(4, 0, 0, 1)
        self.model.cons_read(5, 1, 0, 1)
        self.assertEqual(self.model.cons_r(), line_beats(1, 0, 5))
        self.write_lines(0, 0, 1)
        self.assertEqual(self.model.cons_r(), line_beats(0, 0, 4))

    def test_read_of_one_id_waits_behind_earlier(self):
        enable(self.model, 1, base=8)
        self.write_lines(1, 0, 1)
        self.model.cons_read(4, 0, 0, 1)
        self.model.cons_read(4, 1, 0, 1)
        self.assertEqual(self.model.cons_r(), [])
        self.write_lines(0, 0, 1)
        self.assertEqual(self.model.cons_r(),
                         line_beats(0, 0, 4) + line_beats(1, 0, 4))

    def test_read_of_one_stream_waits_behind_earlier(self):
        self.model.cons_read(4, 0, 0, 1)
        self.model.cons_read(5, 0, 1, 1)
        self.write_lines(0, 0, 2)
        self.assertEqual(self.model.cons_r(),
                         line_beats(0, 0, 4) + line_beats(0, 1, 5))

    def test_bursts_of_different_ids_interleave_by_line(self):
        enable(self.model, 1, base=8)
        self.write_lines(0, 0, 1)
        self.write_lines(1, 0, 1)
        self.model.cons_read(4, 0, 0, 2)
        self.model.cons_read(5, 1, 0, 1)
        self.assertEqual(self.model.cons_r(),
                         line_beats(0, 0, 4, False) + line_beats(1, 0, 5))
        self.write_lines(0, 1, 1)
        self.assertEqual(self.model.cons_r(), line_beats(0, 1, 4))

    def test_out_of_order_line_refused_with_rest_of_burst(self):
        self.write_lines(0, 0, 3)
        self.model.cons_read(6, 0, 1, 2)
        self.assertEqual(self.model.cons_r(),
                         error_beats(6, False) + error_beats(6))
        self.assertEqual(self.model.streams[0].next_read, 0)
        self.assertEqual(level(self.model, 0), (3, 0))
        self.assertEqual(self.model.reg_read(ERR_PORT)[0], 1 << 16)
        self.model.cons_read(6, 0, 0, 1)
        self.assertEqual(self.model.cons_r(), line_beats(0, 0, 6))

    def test_refusal_keeps_earlier_lines_of_burst(self):
        self.write_lines(0, 0, 1)
        self.model.cons_ar(6, line_address(0, 0), 3)
        self.assertEqual(self.model.cons_r(), line_beats(0, 0, 6, False))
        self.model.reg_write(stream_register(0, S_CTRL), 0)
        self.assertEqual(self.model.cons_r(), error_beats(6))

    def test_burst_error_returns_len_plus_one_error_beats(self):
        self.model.cons_ar(3, line_address(2, 0), 2)
        beats = self.model.cons_r()
        self.assertEqual(beats, [(3, 0, SLVERR, False), (3, 0, SLVERR, False),
                                 (3, 0, SLVERR, True)])
        self.assertEqual(self.model.reg_read(ERR_PORT)[0], 1 << 18)

    def test_disabled_stream_refused(self):
        self.model.cons_read(3, 4, 0, 1)
        self.assertEqual(self.model.cons_r(), error_beats(3))

    def test_two_bursts_of_one_id_in_order(self):
        self.write_lines(0, 0, 2)
        self.model.cons_read(1, 0, 0, 1)
        self.model.cons_read(1, 0, 1, 1)
        self.assertEqual(self.model.cons_r(),
                         line_beats(0, 0, 1) + line_beats(0, 1, 1))


class SpillAndRefetch(RingTest):
    def test_spill_when_window_full(self):
        enable(self.model, 1, base=8)
        self.write_lines(1, 0, 9)
        self.memory.serve_all()
        self.model.prod_b()
        self.write_lines(0, 0, 10)
        self.assertEqual(self.model.prod_b(), [(1, OKAY)] * 10)
        writes = self.model.mem_writes
        self.assertEqual([w[0] for w in writes], [TOP, NEXT])
        self.assertEqual([w[1] for w in writes],
                         [DRAM_BASE + 64 * 0, DRAM_BASE + 64 * 1])
        self.assertEqual(level(self.model, 0), (8, 2))
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.cons_r(), line_beats(0, 0, 2))

        # line 8 has left its buffer, so its reservation parks in the entry
        # until the B, and stream 1's refetch does not wait for it
        self.assertEqual(self.model.mem_reads, [])
        self.model.cons_read(3, 1, 0, 1)
        self.assertEqual(self.model.cons_r(), line_beats(1, 0, 3))
        self.assertEqual(self.model.mem_reads, [(0, DRAM_BASE + (1 << 20))])
        self.memory.serve_all()
        beats, expected = self.read_lines(0, 1, 9)
        self.assertEqual(beats, expected)
        self.assertEqual(level(self.model, 0), (0, 0))

    def test_read_back_only_after_b(self):
        self.write_lines(0, 0, 9)
        self.memory.perform_write(TOP)
        self.model.mem_b(TOP, OKAY)
        self.assertEqual(self.model.mem_reads, [])
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.mem_reads, [(0, DRAM_BASE)])
        self.assertEqual(self.model.cons_wait_reason(), None)
        self.model.cons_read(2, 0, 1, 7)
        self.model.cons_read(2, 0, 8, 1)
        self.assertEqual(self.model.cons_wait_reason(), "not stored")
        self.memory.read(0)
        beats = self.model.cons_r()
        self.assertEqual(beats[-2:], line_beats(0, 8, 2))

    def test_later_lines_spill_while_spilled_lines_remain(self):
        model = RingModel(tracker_depth=2)
        memory = Memory(model)
        enable(model, 0, size=16, ring_log2=5)
        for line in range(32):
            model.prod_write(1, 0, line, 1)
            memory.serve_all()
        self.assertEqual(level(model, 0), (16, 16))
        for line in range(15):
            model.cons_read(2, 0, line, 1)

        # all ten entries read lines back and the queue holds four more
        self.assertEqual(level(model, 0), (15, 2))

        # line 32 must not pass line 31, so it waits for a spill entry
        model.prod_write(1, 0, 32, 1)
        self.assertEqual(model.prod_b(), [(1, OKAY)] * 32)
        self.assertEqual(level(model, 0), (15, 2))
        for _ in range(10):
            memory.serve_all()
        self.assertEqual(model.prod_b(), [(1, OKAY)])
        for line in range(15, 33):
            model.cons_read(2, 0, line, 1)
            memory.serve_all()
        expected = []
        for line in range(33):
            expected += line_beats(0, line, 2)
        self.assertEqual(model.cons_r(), expected)

    def test_spill_disabled_back_pressures(self):
        self.model.reg_write(CTRL, 0)
        self.write_lines(0, 0, 9)
        self.assertEqual(len(self.model.prod_b()), 8)
        self.assertEqual(self.model.mem_writes, [])
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.prod_b(), [(1, OKAY)])
        self.assertEqual(level(self.model, 0), (8, 0))

    def test_spill_disabled_with_spilled_lines_waits_for_refetch(self):
        self.write_lines(0, 0, 10)
        self.memory.serve_all()
        self.model.reg_write(CTRL, 0)
        self.model.cons_read(2, 0, 0, 1)
        self.write_lines(0, 10, 1)
        self.assertEqual(len(self.model.prod_b()), 10)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 1, 1)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 2, 1)
        self.assertEqual(self.model.prod_b(), [(1, OKAY)])
        self.assertEqual(self.model.mem_writes, [])

    def test_no_spill_past_dram_ring(self):
        # ring of 8 lines: line 16 shares its DRAM line with line 8
        self.write_lines(0, 0, 16)
        self.memory.serve_all()
        self.assertEqual(level(self.model, 0), (8, 8))
        self.write_lines(0, 16, 1)
        self.assertEqual(len(self.model.prod_b()), 16)
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.mem_reads, [(0, DRAM_BASE)])

        # the read of line 8 is in flight, so line 16 must still wait
        self.assertEqual(self.model.mem_writes, [])
        self.memory.read(0)
        self.assertEqual(self.model.mem_writes,
                         [(TOP, DRAM_BASE, (default_beat(0, 16, 0),
                                           default_beat(0, 16, 1)))])
        self.assertEqual(self.model.prod_b(), [(1, OKAY)])

    def test_spill_waits_for_read_of_same_dram_line(self):
        self.write_lines(0, 0, 9)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.mem_reads, [(0, DRAM_BASE)])
        for line in range(1, 8):
            self.model.cons_read(2, 0, line, 1)
        self.write_lines(0, 9, 8)
        self.assertEqual(self.model.prod_b(), [(1, OKAY)] * 17)
        self.assertEqual(level(self.model, 0), (8, 1))

        # line 16 shares DRAM line 0 with line 8, whose read is in flight
        self.assertEqual(self.model.mem_writes, [])
        self.memory.read(0)
        self.assertEqual([w[:2] for w in self.model.mem_writes],
                         [(TOP, DRAM_BASE)])
        self.memory.serve_all()
        self.model.cons_r()
        beats, expected = self.read_lines(0, 8, 9)
        self.assertEqual(beats, expected)

    def test_spill_waits_for_b_of_same_dram_line(self):
        self.write_lines(0, 0, 9)
        self.model.cons_read(2, 0, 0, 1)
        for line in range(1, 8):
            self.model.cons_read(2, 0, line, 1)
        self.write_lines(0, 9, 8)
        self.assertEqual([w[:2] for w in self.model.mem_writes],
                         [(TOP, DRAM_BASE)])

        # line 8 is read back after its B, and line 16's write follows
        self.memory.write(TOP)
        self.assertEqual(self.model.mem_writes, [])
        self.assertEqual(self.model.mem_reads, [(0, DRAM_BASE)])
        self.memory.read(0)
        self.assertEqual([w[:2] for w in self.model.mem_writes],
                         [(NEXT, DRAM_BASE)])
        self.memory.serve_all()
        self.model.cons_r()
        beats, expected = self.read_lines(0, 8, 9)
        self.assertEqual(beats, expected)

    def test_parked_line_holds_spill_of_same_dram_line(self):
        model, memory = line_8_parked_behind_full_queue(self)

        # line 16 shares DRAM line 0 with line 8, which is not read back yet
        memory.write(8)
        self.assertEqual(model.mem_writes, [])
        for entry_id in range(7):
            memory.read(entry_id)
        self.assertEqual(model.mem_writes, [])
        memory.serve_all()
        model.cons_r()
        beats, expected = self.read_lines(0, 8, 9)
        self.assertEqual(beats, expected)

    def test_unsent_line_copied_from_its_buffer(self):
        model, memory = line_24_held(self)

        # line 16 is read back after its B, and line 24, whose write still
        # waits for that read, is copied from its buffer with no AR
        memory.write(TOP)
        self.assertEqual(model.mem_reads, [(0, DRAM_BASE)])
        self.assertEqual(model.mem_writes, [])
        memory.read(0)
        self.assertEqual([w[:2] for w in model.mem_writes],
                         [(NEXT, DRAM_BASE)])
        self.assertEqual(model.streams[0].dram_lines, 1)
        memory.write(NEXT)
        self.assertEqual(model.streams[0].dram_lines, 0)
        self.assertEqual(model.mem_reads, [])
        expected = []
        for line in range(16, 25):
            expected += line_beats(0, line, 2)
        self.assertEqual(model.cons_r()[-18:], expected)

    def test_refetch_oldest_first_and_lowest_entries(self):
        self.write_lines(0, 0, 12)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 4)
        self.assertEqual(self.model.mem_reads,
                         [(i, DRAM_BASE + 64 * i) for i in range(4)])

    def test_responses_in_any_order(self):
        self.write_lines(0, 0, 11)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 3)
        self.model.cons_r()
        self.model.mem_r(2, default_beat(0, 10, 0))
        self.model.mem_r(0, default_beat(0, 8, 0))
        self.model.mem_r(2, default_beat(0, 10, 1))
        self.model.mem_r(1, default_beat(0, 9, 0))
        self.model.mem_r(1, default_beat(0, 9, 1))
        self.model.mem_r(0, default_beat(0, 8, 1))
        beats, expected = self.read_lines(0, 3, 8)
        self.assertEqual(beats, expected)

    def test_round_robin_with_paused_stream(self):
        for stream in range(3):
            if stream:
                enable(self.model, stream, base=8 * stream)
            self.write_lines(stream, 0, 10)
        self.memory.serve_all()

        # stream 1 is paused: its window stays full and it is passed over
        self.model.cons_read(2, 0, 0, 1)
        self.model.cons_read(2, 2, 0, 1)
        self.assertEqual([r[1] for r in self.model.mem_reads],
                         [DRAM_BASE, DRAM_BASE + (2 << 20)])
        self.memory.serve_all()
        self.model.cons_read(2, 0, 1, 1)
        self.model.cons_read(2, 2, 1, 1)
        self.memory.serve_all()
        self.assertEqual(level(self.model, 1), (8, 2))
        self.assertEqual(level(self.model, 0), (8, 0))

        # stream 1 resumes and is served once it frees slots
        self.model.cons_read(2, 1, 0, 2)
        self.assertEqual(len(self.model.mem_reads), 2)
        self.memory.serve_all()
        self.assertEqual(level(self.model, 1), (8, 0))
        self.model.cons_r()
        beats, expected = self.read_lines(1, 2, 8)
        self.assertEqual(beats, expected)

    def test_refetch_turns_alternate(self):
        for stream in range(2):
            if stream:
                enable(self.model, stream, base=8)
            self.write_lines(stream, 0, 12)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 2)
        self.model.cons_read(2, 1, 0, 2)
        # both freed two slots in one settle of the second AR
        streams = [self.model.tracker[r[0]].stream for r in
                   self.model.mem_reads]
        self.assertEqual(sorted(streams), [0, 0, 1, 1])


class MemoryErrors(RingTest):
    def test_failed_spill_write_marks_line(self):
        self.write_lines(0, 0, 16)
        self.memory.serve_all()
        for line in range(8):
            self.model.cons_read(2, 0, line, 1)
        self.memory.serve_all()
        self.model.cons_r()
        for line in range(8, 16):
            self.model.cons_read(2, 0, line, 1)
        self.model.cons_r()

        # line 24 fails its write, and DRAM still holds line 8 there
        self.write_lines(0, 16, 9)
        self.assertEqual(self.model.mem_writes[0][1], DRAM_BASE)
        self.memory.write(TOP, SLVERR, perform=False)
        self.assertEqual(self.memory.lines[DRAM_BASE][0],
                         default_beat(0, 8, 0))
        self.assertEqual(self.model.reg_read(ERR_MEM)[0], 1)
        self.model.cons_read(2, 0, 16, 1)
        self.memory.serve_all()
        self.assertEqual(self.model.mem_reads, [])
        self.model.cons_r()
        for line in range(17, 25):
            self.model.cons_read(2, 0, line, 1)
            self.memory.serve_all()
        beats = self.model.cons_r()
        self.assertEqual(beats[-2:], error_beats(2))
        self.assertEqual(self.model.reg_read(
            stream_register(0, S_CONS_COUNT))[0], 25)

    def test_failed_spill_kept_until_read_back(self):
        self.write_lines(0, 0, 9)
        self.model.mem_b(TOP, DECERR)
        self.assertIn(TOP, self.model.tracker)
        self.model.cons_read(2, 0, 0, 1)
        self.assertNotIn(TOP, self.model.tracker)
        self.assertEqual(self.model.mem_reads, [])
        self.model.cons_read(2, 0, 1, 8)
        self.assertEqual(self.model.cons_r()[-4:],
                         line_beats(0, 7, 2, False) + error_beats(2))

    def test_b_error_after_copy_keeps_data(self):
        model, memory = line_24_held(self)
        memory.write(TOP)
        memory.read(0)

        # line 24 was copied from its buffer before its write failed
        memory.write(NEXT, SLVERR)
        self.assertNotIn(NEXT, model.tracker)
        self.assertEqual(model.reg_read(ERR_MEM)[0], 1)
        self.assertEqual(model.cons_r()[-2:], line_beats(0, 24, 2))

    def test_refetch_waiting_for_b_gets_error(self):
        self.write_lines(0, 0, 9)
        self.model.cons_read(2, 0, 0, 1)
        self.assertIn(TOP, self.model.tracker)
        self.model.mem_b(TOP, SLVERR)
        self.assertNotIn(TOP, self.model.tracker)
        self.assertEqual(self.model.mem_reads, [])
        self.model.cons_read(2, 0, 1, 8)
        self.assertEqual(self.model.cons_r()[-4:],
                         line_beats(0, 7, 2, False) + error_beats(2))

    def test_entry_not_reused_before_b(self):
        self.write_lines(0, 0, 9)
        self.model.cons_read(2, 0, 0, 1)
        self.write_lines(0, 9, 1)
        self.assertEqual([w[0] for w in self.model.mem_writes], [TOP, NEXT])
        self.memory.write(TOP)
        self.write_lines(0, 10, 1)
        self.assertEqual([w[0] for w in self.model.mem_writes], [NEXT, TOP])
        self.memory.serve_all()
        self.model.cons_r()
        beats, expected = self.read_lines(0, 1, 10)
        self.assertEqual(beats, expected)

    def test_r_error_marks_line(self):
        self.write_lines(0, 0, 10)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 2)
        self.memory.read(0, (OKAY, SLVERR))
        self.memory.read(1, (DECERR, OKAY))
        self.assertEqual(self.model.reg_read(ERR_MEM)[0], 1)
        self.model.cons_r()
        self.model.cons_read(2, 0, 2, 8)
        self.assertEqual(self.model.cons_r()[-4:],
                         error_beats(2, False) + error_beats(2))

    def test_unknown_id_dropped(self):
        self.write_lines(0, 0, 9)
        self.model.mem_b(5, OKAY)
        self.model.mem_r(6, 0x1, OKAY)
        self.assertEqual(self.model.reg_read(ERR_MEM)[0], 1 << 16)
        self.model.mem_b(TOP, OKAY)
        self.model.mem_b(TOP, OKAY)
        self.assertEqual(self.model.reg_read(ERR_MEM)[0], 1 << 16)
        self.model.reg_write(ERR_MEM, 1 << 16)
        self.assertEqual(self.model.reg_read(ERR_MEM)[0], 0)


class MeetingRequests(RingTest):
    """The outcome table of the interface document, one test a row."""

    def test_producer_and_consumer_same_stream(self):
        self.model.cons_read(2, 0, 0, 1)
        self.write_lines(0, 0, 1)
        self.assertEqual(self.model.cons_r(), line_beats(0, 0, 2))
        self.assertEqual(level(self.model, 0), (0, 0))

    def test_back_to_back_requests_see_each_other(self):
        self.write_lines(0, 0, 8)
        beats, expected = self.read_lines(0, 0, 8)
        self.assertEqual(beats, expected)
        self.assertEqual(self.model.prod_b(), [(1, OKAY)] * 8)

    def test_read_of_reserved_line_waits_for_data(self):
        self.write_lines(0, 0, 9)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 1)
        self.model.cons_r()
        self.model.cons_read(2, 0, 1, 8)
        beats = self.model.cons_r()
        self.assertEqual(len(beats), 14)
        self.assertEqual(self.model.cons_wait_reason(), "not stored")
        self.memory.serve_all()
        self.assertEqual(self.model.cons_r(), line_beats(0, 8, 2))

    def test_refetch_waiting_for_b_holds_no_other_stream(self):
        enable(self.model, 1, base=8)
        self.write_lines(1, 0, 12)
        self.memory.serve_all()
        self.write_lines(0, 0, 9)
        self.model.cons_read(2, 0, 0, 1)
        self.model.cons_read(3, 1, 0, 4)

        # stream 0's line 8 is parked, and stream 1's lines 8 to 11 are
        # read back while its B is still out
        self.assertEqual(self.model.mem_reads,
                         [(i, DRAM_BASE + (1 << 20) + 64 * i)
                          for i in range(4)])
        for entry_id in range(4):
            self.memory.read(entry_id)
        self.assertEqual(level(self.model, 1), (8, 0))
        self.assertEqual(self.model.mem_reads, [])
        self.memory.write(TOP)
        self.assertEqual(self.model.mem_reads, [(0, DRAM_BASE)])
        self.memory.read(0)
        self.model.cons_r()
        beats, expected = self.read_lines(0, 1, 8)
        self.assertEqual(beats, expected)
        beats, expected = self.read_lines(1, 4, 8, arid=3)
        self.assertEqual(beats, expected)

    def test_freed_slot_given_to_next_line(self):
        self.write_lines(0, 0, 8)
        slot_of_line0 = self.model.streams[0].window[0].slot
        self.model.cons_read(2, 0, 0, 1)
        self.write_lines(0, 8, 1)
        self.assertEqual(self.model.streams[0].window[-1].slot, slot_of_line0)
        self.assertEqual(self.model.cons_r(), line_beats(0, 0, 2))
        beats, expected = self.read_lines(0, 1, 8)
        self.assertEqual(beats, expected)

    def test_refetch_and_spill_together(self):
        self.write_lines(0, 0, 9)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 1)
        self.write_lines(0, 9, 1)
        self.assertEqual(level(self.model, 0), (8, 1))
        self.memory.serve_all()
        self.model.cons_r()
        beats, expected = self.read_lines(0, 1, 9)
        self.assertEqual(beats, expected)

    def test_refetch_before_b_waits_for_b(self):
        self.write_lines(0, 0, 9)
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.mem_reads, [])
        self.assertIn(TOP, self.model.tracker)
        self.memory.write(TOP)
        self.assertNotIn(TOP, self.model.tracker)
        self.assertEqual(self.model.mem_reads, [(0, DRAM_BASE)])
        self.memory.read(0)
        self.assertEqual(self.model.streams[0].dram_lines, 0)

    def test_mixed_traffic_loses_nothing(self):
        enable(self.model, 1, base=8)
        for line in range(20):
            for stream in range(2):
                self.write_lines(stream, line, 1)
                self.model.cons_read(3, stream, line, 1)
                self.memory.serve_all()
        expected = []
        for line in range(20):
            for stream in range(2):
                expected += line_beats(stream, line, 3)
        self.assertEqual(self.model.cons_r(), expected)

    def test_b_and_r_of_different_ids_any_order(self):
        enable(self.model, 1, base=8)
        self.write_lines(1, 0, 9)
        self.memory.serve_all()
        self.write_lines(0, 0, 10)
        self.memory.write(NEXT)
        self.model.cons_read(2, 0, 0, 2)
        self.model.cons_read(3, 1, 0, 1)

        # line 8 is parked until its B, and line 9 and stream 1's line 8
        # are read back first
        self.assertEqual(self.model.mem_reads,
                         [(0, DRAM_BASE + 64), (1, DRAM_BASE + (1 << 20))])
        self.memory.write(TOP)
        self.assertEqual(self.model.mem_reads,
                         [(0, DRAM_BASE + 64), (1, DRAM_BASE + (1 << 20)),
                          (2, DRAM_BASE)])
        self.memory.read(2)
        self.memory.read(1)
        self.memory.read(0)
        self.model.cons_r()
        beats, expected = self.read_lines(0, 2, 8)
        self.assertEqual(beats, expected)
        beats, expected = self.read_lines(1, 1, 8, arid=3)
        self.assertEqual(beats, expected)


class PortWaits(RingTest):
    """A line that waits on one port holds only its own stream and ID."""

    def setUp(self):
        super().setUp()
        enable(self.model, 1, base=8)

    def test_write_read_loop_with_spill(self):
        self.model.prod_write(1, 0, 0, 8)
        self.model.prod_write(2, 0, 8, 8)
        self.memory.serve_all()
        self.assertEqual(self.model.prod_b(), [(1, OKAY), (2, OKAY)])
        self.assertEqual(level(self.model, 0), (8, 8))
        self.model.prod_write(3, 0, 16, 1)
        self.assertEqual(self.model.prod_b(), [])
        self.model.cons_read(4, 1, 0, 1)
        self.model.cons_read(5, 0, 0, 8)
        expected = []
        for line in range(8):
            expected += line_beats(0, line, 5, line == 7)
        self.assertEqual(self.model.cons_r(), expected)
        self.model.prod_write(6, 1, 0, 1)
        self.assertEqual(self.model.cons_r(), line_beats(1, 0, 4))
        self.memory.serve_all()
        self.assertEqual(self.model.prod_b(), [(6, OKAY), (3, OKAY)])
        beats, expected = self.read_lines(0, 8, 9)
        self.assertEqual(beats, expected)

    def test_write_read_loop_on_a_full_window(self):
        self.model.reg_write(CTRL, 0)
        self.model.prod_write(1, 0, 0, 8)
        self.model.prod_write(3, 0, 8, 1)
        self.assertEqual(self.model.prod_b(), [(1, OKAY)])
        self.model.cons_read(4, 1, 0, 1)
        self.model.cons_read(4, 0, 0, 8)
        self.model.prod_write(3, 1, 0, 1)
        expected = line_beats(1, 0, 4)
        for line in range(8):
            expected += line_beats(0, line, 4, line == 7)
        self.assertEqual(self.model.cons_r(), expected)
        self.assertEqual(self.model.prod_b(), [(3, OKAY), (3, OKAY)])
        self.assertEqual(self.model.mem_writes, [])

    def test_b_of_another_id_passes_a_waiting_line(self):
        self.model.reg_write(CTRL, 0)
        self.model.prod_write(1, 0, 0, 8)
        self.model.prod_write(2, 0, 8, 1)
        self.model.prod_write(3, 1, 0, 1)
        self.model.prod_write(2, 1, 1, 1)
        self.assertEqual(self.model.prod_b(), [(1, OKAY), (3, OKAY)])
        self.assertEqual(level(self.model, 1), (2, 0))
        self.model.cons_read(4, 0, 0, 1)
        self.assertEqual(self.model.prod_b(), [(2, OKAY), (2, OKAY)])

    def test_nine_waiting_lines_hold_no_other_stream(self):
        self.model.reg_write(CTRL, 0)
        self.model.reg_write(stream_register(1, S_CTRL), 0)
        enable(self.model, 1, base=8, size=32, ring_log2=5)
        self.model.prod_write(1, 0, 0, 8)
        self.model.prod_write(1, 0, 8, 1)
        self.model.prod_write(2, 0, 9, 8)
        self.assertEqual(self.model.prod_w_waiting(), 0)
        line = 0
        for index, lines in enumerate([1, 3, 8, 2, 5, 1, 4, 8]):
            self.model.prod_write(3 + index, 1, line, lines)
            line += lines
        self.assertEqual(self.model.prod_w_waiting(), 0)
        self.assertEqual(len(self.model.prod_b()), 9)
        self.assertEqual(self.model.streams[1].next_write, 32)

    def test_full_w_buffer_holds_the_w_channel(self):
        self.model.reg_write(CTRL, 0)
        self.model.prod_write(1, 0, 0, 8)
        self.model.prod_write(1, 0, 8, 8)
        self.model.prod_write(2, 0, 16, 4)
        self.model.prod_write(3, 1, 0, 1)
        self.assertEqual(self.model.prod_w_waiting(), 2)
        self.assertEqual(self.model.prod_b(), [(1, OKAY)])
        beats, expected = self.read_lines(0, 0, 8)
        self.assertEqual(beats, expected)
        self.assertEqual(self.model.prod_w_waiting(), 0)
        self.assertCountEqual(self.model.prod_b(), [(1, OKAY), (3, OKAY)])

    def test_read_places_full_of_waiting_bursts_hold_the_ar_channel(self):
        for stream in range(2, 6):
            enable(self.model, stream, base=8 * stream)
            self.model.cons_read(stream, stream, 0, 1)
        self.write_lines(1, 0, 1)
        self.model.cons_read(1, 1, 0, 1)
        self.assertEqual(self.model.cons_r(), [])
        self.write_lines(2, 0, 1)
        self.assertEqual(self.model.cons_r(),
                         line_beats(2, 0, 2) + line_beats(1, 0, 1))


class Registers(RingTest):
    def setUp(self):
        self.model = RingModel()
        self.memory = Memory(self.model)

    def test_reset_values(self):
        self.assertEqual(self.model.reg_read(CTRL), (1, AHB_OKAY))
        for addr in (STATUS, ERR_MEM, ERR_PORT, 0x010, 0x0FC, 0x11C, 0x300,
                     stream_register(3, S_CTRL), stream_register(3, S_LEVEL)):
            self.assertEqual(self.model.reg_read(addr), (0, AHB_OKAY))

    def test_ctrl_margin_bits_read_zero(self):
        self.model.reg_write(CTRL, 0xF00)
        self.assertEqual(self.model.reg_read(CTRL)[0], 0)
        self.model.reg_write(CTRL, 0xFFFFFFFF)
        self.assertEqual(self.model.reg_read(CTRL)[0], 1)

    def test_descriptor_fields(self):
        self.model.reg_write(stream_register(2, S_WINDOW), 0xFFFFFFFF)
        self.assertEqual(self.model.reg_read(stream_register(2, S_WINDOW))[0],
                         0xFFFFFF)
        self.model.reg_write(stream_register(2, S_DRAM_LO), 0xFFFFFFFF)
        self.assertEqual(self.model.reg_read(
            stream_register(2, S_DRAM_LO))[0], 0xFFFFFFC0)
        self.model.reg_write(stream_register(2, S_DRAM_HI), 0xFFFFFFFF)
        self.assertEqual(self.model.reg_read(
            stream_register(2, S_DRAM_HI))[0], 0xFF)

    def test_unmapped_ignores_writes(self):
        self.assertEqual(self.model.reg_write(0x040, 5), AHB_OKAY)
        self.assertEqual(self.model.reg_read(0x040), (0, AHB_OKAY))

    def test_size_and_alignment_errors(self):
        self.assertEqual(self.model.reg_write(CTRL, 0, size=1), AHB_ERROR)
        self.assertEqual(self.model.reg_read(0x002), (0, AHB_ERROR))
        self.assertEqual(self.model.reg_read(CTRL)[0], 1)

    def test_invalid_descriptor_refused(self):
        bad = [(0, 7, 3), (0, 513, 3), (500, 16, 3), (0, 8, 2), (0, 8, 20)]
        for base, size, ring in bad:
            self.model.reg_write(stream_register(1, S_WINDOW),
                                 window_word(base, size, ring))
            self.assertEqual(self.model.reg_write(stream_register(1, S_CTRL),
                                                  1), AHB_ERROR)
            self.assertEqual(self.model.reg_read(STATUS)[0], 0)
        for base, size, ring in [(0, 8, 3), (0, 512, 19), (504, 8, 3)]:
            enable(self.model, 1, base, size, ring)
            self.model.reg_write(stream_register(1, S_CTRL), 0)

    def test_enable_and_status(self):
        enable(self.model, 4, base=16)
        self.assertEqual(self.model.reg_read(STATUS)[0], 1 << 4)
        self.assertEqual(self.model.reg_read(stream_register(4, S_CTRL))[0], 3)
        self.assertEqual(self.model.reg_write(stream_register(4, S_WINDOW),
                                              0), AHB_ERROR)
        self.assertEqual(self.model.reg_write(stream_register(4, S_DRAM_LO),
                                              0), AHB_ERROR)
        self.assertEqual(self.model.reg_write(stream_register(4, S_CTRL), 1),
                         AHB_OKAY)

    def test_w1c_error_bits(self):
        self.model.prod_write(0, 2, 0, 1)
        self.model.cons_read(0, 3, 0, 1)
        self.assertEqual(self.model.reg_read(ERR_PORT)[0],
                         (1 << 2) | (1 << 19))
        self.model.reg_write(ERR_PORT, 1 << 2)
        self.assertEqual(self.model.reg_read(ERR_PORT)[0], 1 << 19)

    def test_level_and_counts(self):
        enable(self.model, 0)
        for line in range(10):
            self.model.prod_write(0, 0, line, 1)
        self.assertEqual(self.model.reg_read(stream_register(0, S_LEVEL))[0],
                         8 | (2 << 12))
        self.assertEqual(self.model.reg_read(
            stream_register(0, S_PROD_COUNT))[0], 10)


class DrainAndEnable(RingTest):
    def test_drain_waits_for_spill_b(self):
        self.write_lines(0, 0, 9)
        self.model.reg_write(stream_register(0, S_CTRL), 0)
        self.assertEqual(self.model.reg_read(STATUS)[0], 1 << 16)
        self.assertEqual(self.model.reg_read(stream_register(0, S_CTRL))[0], 4)
        self.assertEqual(self.model.reg_write(stream_register(0, S_CTRL), 1),
                         AHB_ERROR)
        self.assertEqual(self.model.reg_write(stream_register(0, S_CTRL), 0),
                         AHB_OKAY)
        self.write_lines(0, 9, 1)
        self.assertEqual(self.model.prod_b()[-1], (1, SLVERR))
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.cons_r(), error_beats(2))
        self.memory.serve_all()
        self.assertEqual(self.model.reg_read(STATUS)[0], 0)

    def test_drain_lets_granted_read_and_refetch_finish(self):
        self.write_lines(0, 0, 9)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 8)
        self.model.cons_read(2, 0, 8, 1)
        self.model.cons_r()
        self.assertEqual(len(self.model.mem_reads), 1)
        self.model.reg_write(stream_register(0, S_CTRL), 0)
        self.assertEqual(self.model.reg_read(STATUS)[0], 1 << 16)
        self.memory.serve_all()
        self.assertEqual(self.model.cons_r(), line_beats(0, 8, 2))
        self.assertEqual(self.model.reg_read(STATUS)[0], 0)

    def test_reenable_with_refetch_in_flight_gets_fresh_lines(self):
        self.write_lines(0, 0, 12)
        self.memory.serve_all()
        self.model.cons_read(2, 0, 0, 2)
        self.model.cons_r()
        self.model.reg_write(stream_register(0, S_CTRL), 0)
        self.memory.serve_all()
        self.assertEqual(self.model.reg_read(STATUS)[0], 0)
        self.assertEqual(self.model.reg_write(stream_register(0, S_CTRL), 1),
                         AHB_OKAY)
        self.assertEqual(level(self.model, 0), (0, 0))
        self.assertEqual(self.model.reg_read(
            stream_register(0, S_PROD_COUNT))[0], 0)
        data = [(0x5000 + line, 0x6000 + line) for line in range(2)]
        self.model.prod_write(1, 0, 0, 2, data=data)
        self.model.cons_read(2, 0, 0, 2)
        self.assertEqual([b[1] for b in self.model.cons_r()],
                         [0x5000, 0x6000, 0x5001, 0x6001])

    def test_drain_waits_for_parked_refetch(self):
        self.write_lines(0, 0, 9)
        self.model.cons_read(2, 0, 0, 1)
        self.model.reg_write(stream_register(0, S_CTRL), 0)
        self.assertEqual(self.model.reg_read(STATUS)[0], 1 << 16)
        self.model.mem_b(TOP, SLVERR)
        self.assertEqual(self.model.mem_reads, [])
        self.assertEqual(self.model.tracker, {})
        self.assertEqual(self.model.reg_read(STATUS)[0], 0)

    def test_drain_keeps_failed_entry_of_parked_refetch(self):
        model, memory = line_8_parked_behind_full_queue(self, last_line=15)
        model.reg_write(stream_register(0, S_CTRL), 0)
        model.mem_b(8, SLVERR)
        self.assertEqual(model.reg_read(STATUS)[0], (1 << 16) | 2)
        self.assertIn(8, model.tracker)
        memory.serve_all()
        self.assertEqual(model.reg_read(STATUS)[0], 2)
        self.assertEqual(model.tracker, {})

    def test_failed_entries_freed_by_drain(self):
        self.write_lines(0, 0, 9)
        self.model.mem_b(TOP, SLVERR)
        self.assertIn(TOP, self.model.tracker)
        self.model.reg_write(stream_register(0, S_CTRL), 0)
        self.assertEqual(self.model.tracker, {})
        self.assertEqual(self.model.reg_read(STATUS)[0], 0)


class Resets(RingTest):
    def test_core_reset_clears_all_but_descriptors(self):
        self.write_lines(0, 0, 9)
        self.model.reg_write(CTRL, 0)
        self.model.prod_write(0, 5, 0, 1)
        self.model.core_reset()
        self.assertEqual(self.model.reg_read(STATUS), (0, AHB_ERROR))
        with self.assertRaises(PortNotReady):
            self.model.prod_aw(0, 0, 1)
        with self.assertRaises(PortNotReady):
            self.model.cons_ar(0, 0, 1)
        self.model.end_sweep()
        self.assertEqual(self.model.reg_read(CTRL), (1, AHB_OKAY))
        self.assertEqual(self.model.reg_read(STATUS)[0], 0)
        self.assertEqual(self.model.reg_read(ERR_PORT)[0], 0)
        self.assertEqual(self.model.reg_read(stream_register(0, S_WINDOW))[0],
                         window_word(0, 8, 3))
        self.assertEqual(self.model.reg_read(stream_register(0, S_DRAM_HI))[0],
                         DRAM_BASE >> 32)
        self.assertEqual(self.model.tracker, {})

        # old tags must not satisfy a read of the new line 0
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.cons_r(), error_beats(2))
        enable(self.model, 0)
        self.model.cons_read(2, 0, 0, 1)
        self.assertEqual(self.model.cons_r(), [])
        self.assertEqual(self.model.cons_wait_reason(), "not taken")

    def test_core_reset_during_register_access(self):
        access = self.model.reg_begin(stream_register(0, S_CTRL), True, 0)
        self.model.core_reset()
        self.assertTrue(access.done)
        self.assertEqual(access.resp, AHB_ERROR)
        self.assertTrue(access.maybe_applied)
        self.assertEqual(self.model.reg_write(CTRL, 0), AHB_ERROR)
        self.model.end_sweep()
        self.assertEqual(self.model.reg_write(CTRL, 0), AHB_OKAY)
        self.assertEqual(self.model.reg_read(CTRL), (0, AHB_OKAY))

    def test_fabric_reset_aborts_only_the_access(self):
        self.write_lines(0, 0, 3)
        access = self.model.reg_begin(CTRL, True, 0)
        self.model.fabric_reset()
        self.assertIsNone(access.resp)
        self.assertEqual(self.model.reg_read(STATUS)[0], 1)
        self.assertEqual(self.model.reg_read(stream_register(0, S_CTRL))[0], 3)
        beats, expected = self.read_lines(0, 0, 3)
        self.assertEqual(beats, expected)
        self.assertEqual(self.model.reg_write(CTRL, 1), AHB_OKAY)


if __name__ == "__main__":
    unittest.main()
