#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py : stimulus and expected results for rx_steer_tb
# ------------------------------------------------------------------------------
"""Writes tests/cases/<run>.stim.hex, .bank.hex, .chunk.hex and .io.hex.

The output is deterministic: every run has its own fixed seed.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rx_steer_model as rm  # noqa: E402

# ------------------------------------------------------------------------------
# Stimulus encoding
# ------------------------------------------------------------------------------
OP_HALF = 1
OP_IDLE = 2
OP_AXI_WRITE = 3
OP_AXI_READ = 4
OP_READY = 5
OP_DRAIN = 6
OP_LINK_RESET = 7
OP_CORE_RESET = 8
OP_AXI_RESET = 9
OP_WAIT_CORE = 10
OP_FIGURE_START = 11
OP_FIGURE_END = 12
OP_END = 13
OP_WAIT_IO_MID = 14
OP_AHEAD_CHECK = 15
OP_DELIVERED = 16
OP_DISCARD_RESET = 17

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_ONE_BEAT = 3

PORT_IO = 4
ALL_PORTS = 0x1F

STIM_BITS = 1088
BANK_RECORD_BITS = 192
CHUNK_RECORD_BITS = 528
IO_RECORD_BITS = 2112

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "tests", "cases")

INJECT_SETTLE_CYCLES = 16


def half_command(half, start, eager, spend, need, flit, stream):
    return (OP_HALF | half << 8 | start << 9 | eager << 10
            | spend.header << 16 | spend.chunk << 24 | spend.io << 28
            | need.header << 32 | need.chunk << 40 | need.io << 44
            | flit << 48 | stream)


def stream_field(model):
    """Data stream after a half, for the link controller's write-data rule."""
    waiting, position = model.data_stream()
    return (waiting << 11 | int(model.half_malformed) << 15 | position << 29
            | int(model.half_slots) << 31)


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------
class Case:
    """One run: a command list for the bench, checked against the model."""

    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.model = rm.RxSteerModel()
        self.entries = []
        self.flits = 0
        self.eager = True
        self.stats = {"cm": 0, "io": 0, "headers": 0, "writes": 0, "marked": 0}
        self._reset_stream()

    def _reset_stream(self):
        self.data_fifo = []
        self.chunk_position = 0
        self.waiting_writes = 0

    def _emit(self, command, data=0):
        self.entries.append((command, data))

    def _next_flit(self):
        self.flits += 1
        return self.flits

    # ----------------------------------------------------------------------
    # Messages
    # ----------------------------------------------------------------------
    def make_header(self, bank, write=False, mark=0, interleave=None):
        if interleave is None:
            interleave = self.model.interleave
        opcode = self.rng.randrange(8, 16) if write else self.rng.randrange(0, 8)
        low = rm.INTERLEAVE_LOW_BIT[interleave] - 6
        address = self.rng.getrandbits(46) & ~(3 << low) | bank << low
        tag = self.rng.getrandbits(42)
        return opcode | mark << 4 | address << 8 | tag << 54

    def header_slot(self, bank, write=False, mark=0):
        """A header slot; a write queues its four data slots."""
        header = self.make_header(bank, write, mark)
        if write:
            chunk = self.rng.getrandbits(512)
            self.data_fifo.extend((chunk >> (128 * i)) & rm.MASK128 for i in range(4))
            self.waiting_writes += 1
            self.stats["writes"] += 1
        self.stats["headers"] += 1
        self.stats["marked"] += mark
        return ("H", header)

    def data_slot(self):
        if self.chunk_position == 0:
            self.waiting_writes -= 1
        self.chunk_position = (self.chunk_position + 1) % 4
        return ("D", self.data_fifo.pop(0))

    def encode_half(self, slots, flit_type=rm.TYPE_CACHE_MEM, noise=True):
        control = flit_type
        data = 0
        for index, slot in enumerate(slots):
            position = index + 1
            if slot is None:
                kind, content = rm.KIND_EMPTY, self.rng.getrandbits(128) if noise else 0
            elif slot[0] == "H":
                kind, content = rm.KIND_HEADER, slot[1]
            elif slot[0] == "D":
                kind, content = rm.KIND_DATA, slot[1]
            else:
                kind, content = rm.KIND_RESERVED, self.rng.getrandbits(128)
            control |= kind << (2 * position + 2)
            data |= content << (128 * position)
        return data | control

    # ----------------------------------------------------------------------
    # Flits
    # ----------------------------------------------------------------------
    def _decode(self, data, half, flit):
        spend = self.model.half_flit(data, half, flit)
        return spend, stream_field(self.model)

    def send_flit(self, first, second):
        flit = self._next_flit()
        spend0, stream0 = self._decode(first, 0, flit)
        spend1, stream1 = self._decode(second, 1, flit)
        need = spend0 + spend1
        self._emit(half_command(0, 1, int(self.eager), spend0, need, flit, stream0), first)
        self._emit(half_command(1, 0, 0, spend1, rm.Spend(), flit, stream1), second)
        self.eager = False
        return flit

    def send_first_half_only(self, first):
        flit = self._next_flit()
        spend, stream = self._decode(first, 0, flit)
        self._emit(half_command(0, 1, int(self.eager), spend, spend, flit, stream), first)
        self.eager = False

    def send_second_half_only(self, second):
        flit = self.flits
        spend, stream = self._decode(second, 1, flit)
        self._emit(half_command(1, 0, 0, spend, rm.Spend(), flit, stream), second)

    def send_second_half_waiting(self, second):
        """Second half of the open flit, sent once its credits are held."""
        flit = self.flits
        spend, stream = self._decode(second, 1, flit)
        self._emit(half_command(1, 0, 0, spend, spend, flit, stream), second)

    def stray_half(self, data, half):
        flit = self._next_flit()
        spend, stream = self._decode(data, half, flit)
        self._emit(half_command(half, 1, int(self.eager), spend, spend, flit, stream), data)
        self.eager = False

    def cm_flit(self, first_slots, second_slots, first_type=rm.TYPE_CACHE_MEM,
                second_type=rm.TYPE_CACHE_MEM):
        first = self.encode_half(self._pad(first_slots), first_type)
        second = self.encode_half(self._pad(second_slots), second_type)
        self.stats["cm"] += 1
        return self.send_flit(first, second)

    def io_halves(self, mark):
        first = self.rng.getrandbits(1024) & ~0x7 | rm.TYPE_IO | mark << 2
        second = self.rng.getrandbits(1024)
        return first, second

    def io_flit(self, mark=0):
        first, second = self.io_halves(mark)
        self.stats["io"] += 1
        self.stats["marked"] += mark
        return self.send_flit(first, second)

    @staticmethod
    def _pad(slots):
        return list(slots) + [None] * (7 - len(slots))

    # ----------------------------------------------------------------------
    # Random traffic
    # ----------------------------------------------------------------------
    def _random_half(self, banks, write_share, mark_share, header_share):
        # Writes owed a chunk at the start of the half, the one in progress
        # included, bound the writes placed; the edge case has its own test
        owed = self.waiting_writes + (1 if self.chunk_position else 0)
        slots = []
        headers = 0
        starts = 0
        for _ in range(7):
            can_data = bool(self.data_fifo) and (self.chunk_position != 0 or starts < 2)
            can_header = headers < 2
            draw = self.rng.random()
            if can_data and (not can_header or draw < 0.55):
                if self.chunk_position == 0:
                    starts += 1
                slots.append(self.data_slot())
            elif can_header and draw < 0.55 + header_share:
                write = (self.rng.random() < write_share
                         and owed < rm.MAX_WAITING_WRITES)
                owed += write
                mark = int(self.rng.random() < mark_share)
                slots.append(self.header_slot(self.rng.choice(banks), write, mark))
                headers += 1
            else:
                slots.append(None)
        return slots

    def traffic(self, flits, banks=(0, 1, 2, 3), io_share=0.3, write_share=0.5,
                mark_share=0.25, io_mark_share=None, header_share=0.4):
        if io_mark_share is None:
            io_mark_share = mark_share
        for _ in range(flits):
            if self.rng.random() < io_share:
                self.io_flit(int(self.rng.random() < io_mark_share))
            else:
                first = self._random_half(banks, write_share, mark_share, header_share)
                second = self._random_half(banks, write_share, mark_share, header_share)
                self.cm_flit(first, second)

    def flush_data(self):
        """Cache/mem flits carrying only the data still owed."""
        while self.data_fifo:
            halves = []
            for _ in range(2):
                slots = []
                starts = 0
                for _ in range(7):
                    if self.data_fifo and (self.chunk_position != 0 or starts < 2):
                        if self.chunk_position == 0:
                            starts += 1
                        slots.append(self.data_slot())
                    else:
                        slots.append(None)
                halves.append(slots)
            self.cm_flit(*halves)

    # ----------------------------------------------------------------------
    # Commands
    # ----------------------------------------------------------------------
    def idle(self, cycles):
        self._emit(OP_IDLE, cycles)

    def wait_core(self, cycles):
        self._emit(OP_WAIT_CORE, cycles)

    def ready(self, ports, mode, probability=255, duration=0):
        self._emit(OP_READY, ports | mode << 8 | probability << 16 | duration << 32)

    def axi_write(self, addr, value, strb=0xF, aw_lead=0):
        resp = self.model.axi_write(addr, value, strb)
        self._emit(OP_AXI_WRITE, addr | value << 32 | strb << 64 | resp << 72
                   | aw_lead << 80)

    def axi_read(self, addr, mask=0xFFFFFFFF):
        value, resp = self.model.axi_read(addr)
        self._emit(OP_AXI_READ, addr | (value & mask) << 32 | mask << 64 | resp << 104)

    def check_registers(self):
        for bank in range(rm.BANKS):
            self.axi_read(rm.REG_ERR_CORR + 4 * bank)
            self.axi_read(rm.REG_ERR_UNCORR + 4 * bank)
        for addr in (rm.REG_ERR_IO_PARITY, rm.REG_ERR_MALFORMED, rm.REG_STATUS):
            self.axi_read(addr)

    def drain(self):
        assert not self.data_fifo, f"{self.name}: drain with data owed"
        self._emit(OP_DRAIN)

    def inject(self, bank, target, double=0):
        assert not self.data_fifo and self.chunk_position == 0
        self.idle(INJECT_SETTLE_CYCLES)
        self.axi_write(rm.REG_INJECT, bank | target << 2 | double << 4 | 1 << 31)
        self.idle(INJECT_SETTLE_CYCLES)

    def link_reset(self, cycles=8):
        self._emit(OP_LINK_RESET, cycles)
        self.model.link_reset()
        self._reset_stream()
        self.eager = True

    def core_reset(self, picoseconds):
        self._emit(OP_CORE_RESET, picoseconds)
        self.model.core_reset()

    def core_reset_in_discard(self, picoseconds, credits, offset_ps=0, during=True,
                              flit_open=False, outstanding=0):
        """Core reset once the last one has returned this many header credits,
        at an offset after the next link edge and its 100 ps. The bench checks
        that its discard still runs (during), that a flit is open, and that
        this many header entries were out at the last reset."""
        self._emit(OP_DISCARD_RESET, picoseconds | credits << 32 | offset_ps << 64
                   | int(during) << 80 | int(flit_open) << 81 | outstanding << 96)
        self.model.core_reset()

    def axi_reset(self, cycles=6):
        self._emit(OP_AXI_RESET, cycles)
        self.model.axi_reset()

    def wait_io_mid(self):
        self._emit(OP_WAIT_IO_MID)

    def ahead_check(self, flits):
        """At least this many data flits sent ahead since the last check."""
        self._emit(OP_AHEAD_CHECK, flits)

    def expect_delivered(self, ports, flit):
        """Every message of these ports up to this flit delivered by now."""
        self._emit(OP_DELIVERED, ports | flit << 32)

    def figure_start(self):
        self._emit(OP_FIGURE_START)

    def figure_end(self):
        self._emit(OP_FIGURE_END)

    def end(self):
        self.flush_data()
        self.ready(ALL_PORTS, READY_HIGH)
        self.drain()
        self.check_registers()
        self._emit(OP_END)

    # ----------------------------------------------------------------------
    # Output
    # ----------------------------------------------------------------------
    def write(self, directory):
        header = [f"// {self.name}: {self.summary}",
                  "// Generated by model/gen_cases.py from the reference model; do not edit."]
        stim = [len(self.entries)] + [command << 1024 | data for command, data in self.entries]
        self._write_file(directory, "stim", header, stim, STIM_BITS)

        bank_records = []
        chunk_records = []
        for message in self.model.bank_messages():
            index = 0
            if message.chunk is not None:
                chunk_records.append(message.chunk | message.chunk_token << 512
                                     | int(message.chunk_err) << 526)
                index = len(chunk_records)
            bank_records.append(self._bank_record(message, index))
        self._write_file(directory, "bank", header, [len(bank_records)] + bank_records,
                         BANK_RECORD_BITS)
        self._write_file(directory, "chunk", header, [len(chunk_records)] + chunk_records,
                         CHUNK_RECORD_BITS)

        io_records = [self._io_record(m) for m in self.model.io_out]
        self._write_file(directory, "io", header, [len(io_records)] + io_records,
                         IO_RECORD_BITS)

    def _write_file(self, directory, kind, header, words, bits):
        digits = bits // 4
        path = os.path.join(directory, f"{self.name}.{kind}.hex")
        with open(path, "w") as out:
            out.write("\n".join(header) + "\n")
            for word in words:
                out.write(f"{word:0{digits}x}\n")

    @staticmethod
    def _bank_record(m, chunk_index):
        return (m.header
                | m.token << 96
                | int(m.header_err) << 110
                | int(m.write) << 111
                | m.mark << 112
                | m.bank << 114
                | m.flit << 128
                | m.seq << 144
                | chunk_index << 176)

    @staticmethod
    def _io_record(m):
        return (m.first
                | m.second << 1024
                | m.token << 2048
                | int(m.err) << 2062
                | m.mark << 2063
                | m.flit << 2064
                | m.seq << 2080)


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def case_workload():
    case = Case("workload", 101, "sustained mixed traffic, all ports ready")
    case.axi_read(rm.REG_ID)
    case.figure_start()
    case.traffic(480, io_share=0.3, write_share=0.5, mark_share=0.25, header_share=0.45)
    case.flush_data()
    case.figure_end()
    case.end()
    return case


def case_order_channel():
    case = Case("order_channel", 102, "each channel not ready for 700 core cycles under marked io flits")
    case.ready(1 << 2, READY_LOW, duration=700)
    for step in range(240):
        case.io_flit(mark=1)
        if step % 3 == 0:
            first = [case.header_slot(2, write=step % 6 == 0, mark=0),
                     case.header_slot(case.rng.choice((0, 1, 3)), mark=step % 2)]
            case.cm_flit(first, [])
            case.flush_data()
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()

    # Marked bank message stuck behind ch0, io flits after it must wait
    case.ready(1 << 0, READY_LOW, duration=450)
    case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(3, mark=0)])
    for step in range(60):
        case.io_flit(mark=step % 2)
        if step % 4 == 0:
            case.cm_flit([case.header_slot(case.rng.choice((1, 2, 3)), mark=1)], [])
    case.wait_core(460)
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()

    # Unmarked io flit at the io head waiting for a marked header held on
    # ch0. Marked headers of the other banks sent after it lead its
    # snapshots by a few and must be delivered meanwhile.
    case.ready(1 << 0, READY_LOW, duration=500)
    case.cm_flit([case.header_slot(0, mark=1)], [])
    case.io_flit(mark=0)
    for step in range(6):
        last = case.cm_flit([case.header_slot(1 + step % 3, mark=1)],
                            [case.header_slot(1 + (step + 1) % 3, mark=1)])
    case.wait_core(200)
    case.expect_delivered(0xE, last)
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()

    # The first part again for ch0, ch1 and ch3. The other banks take
    # headers in turn throughout, so their heads carry recent io snapshots
    # while the held bank's head keeps an old one. The io path must stop on
    # the held bank's own snapshot: 240 marked io flits past an unstopped
    # head leave it half a window or more behind, and it waits for ever.
    for held in (0, 1, 3):
        others = [bank for bank in range(rm.BANKS) if bank != held]
        case.ready(1 << held, READY_LOW, duration=700)
        for step in range(240):
            case.io_flit(mark=1)
            if step % 3 == 0:
                first = [case.header_slot(held, mark=0),
                         case.header_slot(others[(step // 3) % 3], mark=step % 2)]
                case.cm_flit(first, [])
        case.ready(ALL_PORTS, READY_HIGH)
        case.drain()
    case.end()
    return case


def case_order_io():
    case = Case("order_io", 103, "io port not ready for 700 core cycles under marked bank traffic")
    case.ready(1 << PORT_IO, READY_LOW, duration=700)
    for step in range(190):
        if step % 5 == 0:
            case.io_flit(mark=0)
        slots = [case.header_slot(1, mark=1), case.header_slot(1, mark=1)]
        second = [case.header_slot(1, mark=1),
                  case.header_slot(case.rng.choice((0, 1, 2, 3)), mark=1,
                                   write=step % 7 == 0)]
        case.cm_flit(slots, second)
        case.flush_data()
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()

    # Marked io flit stuck, bank messages after it must wait
    case.ready(1 << PORT_IO, READY_LOW, duration=450)
    case.io_flit(mark=1)
    case.traffic(50, io_share=0.2, mark_share=0.5)
    case.wait_core(460)
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()

    # Bank 1's marked count wraps its 10-bit window under random io ready
    case.ready(1 << PORT_IO, READY_RANDOM, probability=100)
    for step in range(130):
        if step % 6 == 0:
            case.io_flit(mark=step % 12 == 0)
        case.cm_flit([case.header_slot(1, mark=1), case.header_slot(1, mark=1)],
                     [case.header_slot(1, mark=1), case.header_slot(1, mark=step % 2)])
    case.end()
    return case


def case_backpressure():
    case = Case("backpressure", 104, "random ready on every port, writes split across flits")
    case.ready(ALL_PORTS, READY_RANDOM, probability=150)
    case.traffic(200, io_share=0.35, write_share=0.6, mark_share=0.3, header_share=0.3)
    case.flush_data()

    # io flit between a marked write header and its chunk
    for bank in range(rm.BANKS):
        case.cm_flit([None, None, None, case.header_slot(bank, write=True, mark=1)], [])
        case.io_flit(mark=1)
        case.flush_data()

    # Same with the chunk split over two halves and a second write between
    for bank in range(rm.BANKS):
        case.cm_flit([case.header_slot(bank, write=True, mark=1)],
                     [case.header_slot((bank + 1) % 4, write=True, mark=0)])
        case.io_flit(mark=1)
        first = [None, None, None, None, case.data_slot(), case.data_slot(), case.data_slot()]
        second = [case.data_slot()] + [case.data_slot() for _ in range(4)]
        case.cm_flit(first, second)
        case.io_flit(mark=0)

    case.ready(ALL_PORTS, READY_RANDOM, probability=90)
    case.traffic(100, io_share=0.35, write_share=0.6, mark_share=0.3)
    case.end()
    return case


def case_link_reset():
    case = Case("link_reset", 105, "link reset alone in traffic, interleave change")
    case.axi_write(rm.REG_CTRL, 2)
    case.axi_read(rm.REG_CTRL)
    case.ready(ALL_PORTS, READY_RANDOM, probability=140)
    case.traffic(60, io_share=0.35)
    case.flush_data()
    case.stray_half(case.rng.getrandbits(1024) & ~3 | 1, 1)
    case.traffic(40, io_share=0.35)
    case.flush_data()

    # Write whose chunk would follow in the next flit, then the reset
    case.cm_flit([case.header_slot(1, mark=1)], [case.header_slot(2, write=True, mark=1)])
    case.link_reset(cycles=8)

    case.traffic(6, io_share=0.5)
    case.flush_data()
    case.cm_flit([case.header_slot(3, mark=1)], [case.header_slot(0, write=True, mark=1)])
    case.io_flit(mark=1)
    case.flush_data()
    case.traffic(50, io_share=0.35)
    case.flush_data()
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()
    case.check_registers()
    case.axi_read(rm.REG_CTRL)

    # Reset after the first half of a flit
    case.axi_write(rm.REG_CTRL, 3)
    case.ready(ALL_PORTS, READY_RANDOM, probability=140)
    case.traffic(30, io_share=0.35)
    case.flush_data()
    case.send_first_half_only(case.encode_half(
        [case.header_slot(0, mark=1), case.header_slot(1, write=True)]))
    case.link_reset(cycles=6)
    case.traffic(40, io_share=0.35)
    case.flush_data()
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()

    # Link reset between the halves of a flit, then a core reset before any
    # flit: flit_ready must fall with no first half offered
    case.send_first_half_only(case.encode_half([case.header_slot(2, mark=1)]))
    case.link_reset(cycles=6)
    case.idle(200)
    case.core_reset(22000)
    case.idle(120)
    case.traffic(30, io_share=0.35)
    case.end()
    return case


def case_core_reset():
    case = Case("core_reset", 106, "core reset alone with a channel stalled and credits spent")
    case.inject(0, rm.TARGET_HEADER)
    case.traffic(10)
    case.flush_data()
    case.drain()
    case.check_registers()

    # ch1 stalled, bank 1 holds entries, write owes its chunk
    case.ready(1 << 1, READY_LOW)
    case.ready(1 << PORT_IO, READY_RANDOM, probability=120)
    case.traffic(60, io_share=0.25, mark_share=0.3)
    case.flush_data()
    case.cm_flit([case.header_slot(1, mark=1)], [case.header_slot(3, write=True, mark=1)])
    case.core_reset(22000)
    case.flush_data()
    case.traffic(60, io_share=0.3, mark_share=0.3)
    case.flush_data()
    case.wait_core(150)
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()
    case.check_registers()

    # Short core reset after the first half of an io flit
    case.traffic(20)
    case.flush_data()
    first, second = case.io_halves(mark=1)
    case.send_first_half_only(first)
    case.core_reset(3040)
    case.send_second_half_only(second)
    case.traffic(40, mark_share=0.3)
    case.flush_data()
    case.drain()

    # Core reset while the io port holds the second beat of a flit
    case.ready(1 << PORT_IO, READY_ONE_BEAT)
    for step in range(6):
        case.io_flit(mark=step % 2)
    case.cm_flit([case.header_slot(2, mark=1)], [case.header_slot(0)])
    case.wait_io_mid()
    case.core_reset(8000)
    case.ready(ALL_PORTS, READY_HIGH)
    case.traffic(40, mark_share=0.3)
    case.flush_data()
    case.drain()

    # Delivered counts restart from the dispatched counts; marked io flits
    # behind marked headers held on ch0 must wait for them
    case.ready(1 << 0, READY_LOW, duration=300)
    case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(0)])
    case.io_flit(mark=1)
    case.cm_flit([case.header_slot(0)], [case.header_slot(0, mark=1), case.header_slot(0)])
    case.io_flit(mark=1)
    case.cm_flit([case.header_slot(2, mark=1)], [])
    case.io_flit(mark=0)
    case.wait_core(320)
    case.drain()

    # Bank 3 holds the most entries and ends the discard last; the flits
    # that wait for flit_ready to rise again must all arrive
    case.ready(1 << 3, READY_LOW)
    case.traffic(6, mark_share=0.3)
    case.flush_data()
    for step in range(48):
        case.cm_flit([case.header_slot(3, mark=step % 2), case.header_slot(3)],
                     [case.header_slot(3), case.header_slot(3, mark=1)])
    case.core_reset(22000)
    case.ready(ALL_PORTS, READY_HIGH)
    case.idle(4)
    case.cm_flit([case.header_slot(3, mark=1), case.header_slot(0)],
                 [case.header_slot(3, write=True, mark=1), case.header_slot(1, mark=1)])
    case.io_flit(mark=1)
    case.flush_data()
    case.traffic(20, banks=(3,), io_share=0.3, mark_share=0.5)
    case.flush_data()
    case.drain()

    # Short core reset right after a flit for bank 1 alone, which lands once
    # the core side is out of reset and must still be discarded
    case.cm_flit([None, None, None, case.header_slot(1, mark=1)],
                 [None, None, case.header_slot(1, mark=1), case.header_slot(1)])
    case.core_reset(4000)
    case.cm_flit([case.header_slot(1, mark=1)], [case.header_slot(1)])
    case.io_flit(mark=1)
    case.traffic(20, mark_share=0.3)

    core_resets_in_discard(case)
    case.end()
    return case


# Headers that a bank's read stages take from its lanes while the channel is
# not ready. Their credits come back, so a full bank takes this many more.
# This is a property of the design, not of the interface, and was measured.
# The bench fails the run if fewer than GRANT_HEADER - FULL_MARGIN header
# entries are out at the first reset.
READ_STAGE_HEADERS = 12
FULL_MARGIN = 8


def fill_bank(case, bank, headers, writes=False):
    """Headers to one bank, four a flit, every fourth marked. With writes,
    every other header after the first 16 is a write whose chunk follows in a
    flit of its own. The first 16 are reads, so that the read stages take the
    same number as without writes."""
    step = 0
    while headers > 0:
        halves = ([], [])
        for index in range(min(headers, 4)):
            write = writes and step >= 16 and step % 2 == 1
            halves[index // 2].append(case.header_slot(bank, write=write,
                                                       mark=int(step % 4 == 0)))
            step += 1
        headers -= min(headers, 4)
        case.cm_flit(*halves)
        case.flush_data()


def traffic_after_resets(case, bank, flits):
    """A marked write and header held on the bank's channel with a marked io
    flit behind them, then traffic mostly to that bank with random ready."""
    case.ready(ALL_PORTS, READY_HIGH)
    case.ready(1 << bank, READY_LOW, duration=80)
    case.cm_flit([case.header_slot(bank, mark=1), case.header_slot(bank)],
                 [case.header_slot(bank, write=True, mark=1), case.header_slot(bank)])
    case.io_flit(mark=1)
    case.flush_data()
    case.wait_core(90)
    case.ready(1 << bank | 1 << PORT_IO, READY_RANDOM, probability=150)
    case.traffic(flits, banks=(bank, bank, bank, 0, 1, 2, 3), io_share=0.2, mark_share=0.4,
                 header_share=0.5)
    case.flush_data()
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()


def reset_twice(case, bank, lane, credits=1, offset_ps=0, first_ps=4000, second_ps=4000,
                tail=None, writes=False, write_open=False, io_flits=0, gap=0, late=0,
                close_first=False, third=None, during=True):
    """Bank full behind its channel, its last two headers in the first half of
    an open flit, a core reset, and a second one once the discard has returned
    a number of header credits. The second half waits for credits that the
    discard returns."""
    if case.model.bank_headers[bank] % 2 != lane:
        case.cm_flit([case.header_slot(bank, mark=1)], [])
        case.drain()
    case.ready(1 << bank, READY_LOW, duration=3000)
    if io_flits:
        case.ready(1 << PORT_IO, READY_LOW, duration=3000)
        for _ in range(io_flits):
            case.io_flit(mark=0)
    fill_bank(case, bank, rm.GRANT_HEADER + READ_STAGE_HEADERS - 2, writes)

    # Open flit and the first reset
    case.send_first_half_only(case.encode_half(
        [case.header_slot(bank, mark=1), case.header_slot(bank, write=write_open)]))
    if write_open:
        tail = [case.header_slot(bank)] + [case.data_slot() for _ in range(4)]
    elif tail is None:
        tail = [case.header_slot(bank, mark=1), case.header_slot(bank)]
    if gap:
        case.idle(gap)
    case.core_reset(first_ps)
    if close_first:
        case.send_second_half_waiting(case.encode_half(tail))

    # Second reset in the discard, and a third in the discard of the second
    case.core_reset_in_discard(second_ps, credits=credits, offset_ps=offset_ps,
                               during=during, flit_open=not close_first,
                               outstanding=rm.GRANT_HEADER - FULL_MARGIN)
    if third is not None:
        case.core_reset_in_discard(4000, credits=third, flit_open=not close_first)
    if not close_first:
        if late:
            case.idle(late)
        case.send_second_half_waiting(case.encode_half(tail))
    traffic_after_resets(case, bank, 12)


def core_resets_in_discard(case):
    """Core resets in the discard of an earlier one, with a flit open."""
    case.flush_data()
    case.drain()

    # From the first credits of the discard to its last entries, at four
    # phases against the link clock. With a 1.0 ns link clock the rising
    # edges of clk_core lie 10 ps plus a multiple of 20 ps after a link edge
    # and its 100 ps, so no offset here is of that form.
    for index, credits in enumerate((1, 1, 1, 1, 2, 2, 3, 4, 6, 9, 14, 32, 100, 180, 240, 248)):
        reset_twice(case, index % 4, index // 4 % 2, credits=credits,
                    offset_ps=(0, 185, 375, 555)[index % 4],
                    first_ps=(4000, 3040, 22000)[index % 3],
                    second_ps=(4000, 3040)[index % 2])

    # One header in the second half, or one to another bank
    for lane in (0, 1):
        reset_twice(case, 1, lane, tail=[case.header_slot(1, mark=1)])
        reset_twice(case, 2, lane, credits=2,
                    tail=[case.header_slot(2, mark=1), case.header_slot(3)])

    # Second half long after the second reset, and a second reset once the
    # discard is over but the flit is still open
    for late in (20, 150):
        reset_twice(case, 3, late % 2, credits=3, late=late)
    reset_twice(case, 2, 1, credits=rm.GRANT_HEADER, during=False)

    # First reset once the open half's headers are in the lanes, and with the
    # io buffer holding flits behind a port that is not ready. Those are not
    # marked, so that no bank header waits for them.
    reset_twice(case, 0, 0, credits=2, gap=20)
    reset_twice(case, 3, 1, credits=2, io_flits=40)

    # Second half accepted before the second reset
    for credits in (3, 40):
        reset_twice(case, 0, credits % 2, credits=credits, close_first=True)

    # Writes, and a write whose chunk rides in the second half
    for lane in (0, 1):
        reset_twice(case, 2, lane, credits=1 + 60 * lane, writes=True)
    reset_twice(case, 1, 1, credits=2, write_open=True)

    # A third reset in the discard of the second
    reset_twice(case, 3, 0, credits=2, third=2)
    reset_twice(case, 0, 1, credits=60, third=1)

    # The counterexample of the protocol model: bank 2 holds the credits, and
    # the open half's two headers are all that bank 1 holds
    for offset_ps in range(0, 800, 100):
        case.ready(1 << 2, READY_LOW, duration=3000)
        fill_bank(case, 2, rm.GRANT_HEADER + READ_STAGE_HEADERS - 2)
        case.send_first_half_only(case.encode_half(
            [case.header_slot(1, mark=1), case.header_slot(1)]))
        case.core_reset(4000)
        case.core_reset_in_discard(4000, credits=1, offset_ps=offset_ps, flit_open=True,
                                   outstanding=rm.GRANT_HEADER - FULL_MARGIN)
        case.send_second_half_waiting(case.encode_half([case.header_slot(1, mark=1)]))
        traffic_after_resets(case, 1, 6)
    case.check_registers()


def case_axi_reset():
    case = Case("axi_reset", 107, "registers, AXI4-Lite responses and AXI reset alone in traffic")
    case.axi_read(rm.REG_ID)
    case.axi_read(0x38)
    case.axi_read(0xFC)
    case.axi_write(0x40, 0x1234)
    case.axi_write(rm.REG_ID, 0)
    case.axi_read(rm.REG_ID)
    case.axi_write(rm.REG_CTRL, 1, strb=0xE)
    case.axi_read(rm.REG_CTRL)
    case.axi_write(rm.REG_CTRL, 1, strb=0x1)
    case.axi_read(rm.REG_CTRL)
    case.axi_write(rm.REG_INJECT, 0x16)
    case.axi_read(rm.REG_INJECT)
    case.axi_write(rm.REG_INJECT, 0)
    case.axi_write(rm.REG_ERR_CORR, 0xFFFF)
    case.check_registers()

    # INTERLEAVE 1 takes effect at the link reset
    case.link_reset(cycles=8)
    case.traffic(30)
    case.flush_data()
    case.stray_half(case.rng.getrandbits(1024) & ~3 | 1, 1)
    case.inject(2, rm.TARGET_CHUNK_DATA)
    case.cm_flit([case.header_slot(2, write=True, mark=1)], [])
    case.flush_data()
    case.traffic(20)
    case.flush_data()
    case.drain()
    case.check_registers()
    case.axi_write(rm.REG_STATUS, 0)
    case.axi_read(rm.REG_STATUS)
    case.axi_write(rm.REG_STATUS, rm.STATUS_MALFORMED)
    case.axi_read(rm.REG_STATUS)
    case.stray_half(case.rng.getrandbits(1024) & ~3 | 1, 1)
    case.drain()
    case.axi_read(rm.REG_STATUS)
    case.axi_read(rm.REG_ERR_MALFORMED)

    # AXI reset in traffic; the data path keeps INTERLEAVE 1
    case.ready(ALL_PORTS, READY_RANDOM, probability=180)
    case.traffic(40)
    case.axi_reset(cycles=6)
    case.traffic(80)
    case.flush_data()
    case.ready(ALL_PORTS, READY_HIGH)
    case.drain()
    case.axi_read(rm.REG_CTRL)
    case.axi_read(rm.REG_INJECT)
    case.check_registers()
    case.traffic(30)
    case.flush_data()
    case.drain()

    # Write address presented three cycles before its data
    case.axi_write(rm.REG_CTRL, 2, strb=0x1, aw_lead=3)
    case.axi_read(rm.REG_CTRL)
    case.end()
    return case


def case_errors():
    case = Case("errors", 108, "injected single and double errors, sideband parity")

    def status_clear():
        case.axi_write(rm.REG_STATUS, 7)
        case.axi_read(rm.REG_STATUS)

    # Chunk data and chunk token field, single then double
    for bank, target, double in ((0, rm.TARGET_CHUNK_DATA, 0), (1, rm.TARGET_CHUNK_DATA, 1),
                                 (2, rm.TARGET_CHUNK_TOKEN, 0), (3, rm.TARGET_CHUNK_TOKEN, 1)):
        case.inject(bank, target, double)
        case.cm_flit([case.header_slot(bank, mark=1), case.header_slot(bank, write=True, mark=1)],
                     [case.header_slot((bank + 1) % 4, write=True)])
        case.io_flit(mark=1)
        case.flush_data()
        case.traffic(8, mark_share=0.4)
        case.flush_data()
        case.drain()
        case.check_registers()
        status_clear()

    # Header word single
    case.inject(1, rm.TARGET_HEADER)
    case.traffic(12, mark_share=0.4)
    case.flush_data()
    case.drain()
    case.check_registers()

    # Uncorrectable snapshot on a marked header, marked io flit waiting behind it
    case.ready(1 << 0, READY_LOW, duration=250)
    case.cm_flit([case.header_slot(0)], [])
    case.inject(0, rm.TARGET_HEADER, double=1)
    case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(3, mark=1)])
    case.io_flit(mark=1)
    case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(1)])
    case.io_flit(mark=1)
    case.traffic(10, mark_share=0.5)
    case.flush_data()
    case.drain()
    case.check_registers()
    status_clear()

    # Same with the port ready
    case.inject(2, rm.TARGET_HEADER, double=1)
    case.cm_flit([case.header_slot(2, mark=1, write=True)], [])
    case.io_flit(mark=1)
    case.flush_data()
    case.traffic(10, mark_share=0.5)
    case.flush_data()
    case.drain()
    case.check_registers()

    # Sideband parity on a marked io flit, marked bank traffic behind it
    for double in (0, 1):
        case.ready(1 << PORT_IO, READY_LOW, duration=300)
        case.inject(3, rm.TARGET_IO_SIDEBAND, double)
        case.io_flit(mark=1)
        case.cm_flit([case.header_slot(1, mark=1), case.header_slot(2, mark=1)],
                     [case.header_slot(0, mark=1, write=True)])
        case.flush_data()
        case.io_flit(mark=1)
        case.traffic(10, mark_share=0.5)
        case.flush_data()
        case.drain()
        case.check_registers()
        status_clear()

    case.traffic(30, mark_share=0.3)
    case.flush_data()
    case.drain()

    # Single error in the io snapshot of a header that waits for the last of
    # an odd number of marked io flits, held on the io port. The raw snapshot
    # is one lower and must not release the header. Both header lanes.
    for bank, lane in ((1, 0), (1, 1), (2, 0), (2, 1)):
        if case.model.io_marked % 2:
            case.io_flit(mark=1)
        if case.model.bank_headers[bank] % 2 != lane:
            case.cm_flit([case.header_slot(bank)], [])
        case.drain()
        case.ready(1 << PORT_IO, READY_LOW)
        case.io_flit(mark=1)
        case.inject(bank, rm.TARGET_HEADER)
        case.cm_flit([case.header_slot(bank, mark=bank % 2)], [case.header_slot(3)])
        case.wait_core(150)
        case.ready(1 << PORT_IO, READY_HIGH)
        case.drain()
        case.check_registers()
    case.end()
    return case


def case_malformed():
    case = Case("malformed", 109, "malformed half flits of every kind")

    def settle():
        case.traffic(6, mark_share=0.4)
        case.flush_data()
        case.drain()
        case.axi_read(rm.REG_ERR_MALFORMED)
        case.axi_read(rm.REG_STATUS)

    case.traffic(20)
    case.flush_data()

    # Reserved flit types 0 and 3
    for flit_type in (0, 3):
        case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(1, mark=1)],
                     first_type=flit_type)
        settle()

    # Third header in a half
    case.cm_flit([case.header_slot(0, mark=1), case.header_slot(1), case.header_slot(2, mark=1)],
                 [case.header_slot(3, mark=1)])
    settle()

    # Chunk with no write header waiting
    case.data_fifo.extend(case.rng.getrandbits(128) for _ in range(4))
    case.waiting_writes += 1
    case.cm_flit([case.header_slot(2, mark=1)] + [case.data_slot() for _ in range(4)],
                 [case.header_slot(3, mark=1)])
    settle()

    # Reserved slot kind
    case.cm_flit([case.header_slot(1, mark=1), ("K3",), case.header_slot(2)], [])
    settle()

    # Second half out of sequence
    case.stray_half(case.encode_half([case.header_slot(3, mark=1)]), 1)
    settle()

    # Second half of a cache/mem flit with the io type
    case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(1, mark=1)],
                 second_type=rm.TYPE_IO)
    settle()

    # Ninth write header waiting for its chunk
    for _ in range(4):
        case.cm_flit([case.header_slot(case.rng.randrange(4), write=True, mark=1),
                      case.header_slot(case.rng.randrange(4), write=True)], [])
    ninth = case.make_header(3, write=True, mark=1)
    ninth_chunk = [case.rng.getrandbits(128) for _ in range(4)]
    case.cm_flit([("H", ninth)], [])
    case.flush_data()
    case.cm_flit([("D", slot) for slot in ninth_chunk], [])
    settle()
    case.traffic(20)
    case.flush_data()

    # Eight writes waiting; the oldest one's chunk fills slots 1 to 4, so the
    # write header in slot 5 finds seven waiting and is kept
    for _ in range(4):
        case.cm_flit([case.header_slot(case.rng.randrange(4), write=True, mark=1),
                      case.header_slot(case.rng.randrange(4), write=True)], [])
    case.cm_flit([case.data_slot() for _ in range(4)]
                 + [case.header_slot(3, write=True, mark=1), case.header_slot(0, mark=1)], [])
    case.io_flit(mark=1)
    settle()
    case.end()
    return case


def case_wrap():
    case = Case("wrap", 110, "tokens past 16384 and every marked count wrapping")
    case.ready(ALL_PORTS, READY_RANDOM, probability=210)
    case.traffic(4800, io_share=0.12, write_share=0.04, mark_share=0.3, header_share=0.45)
    case.end()
    assert case.model.seq > rm.TOKEN_MASK + 1000
    return case


def case_error_latched():
    case = Case("error_latched", 111,
                "uncorrectable snapshot while the other path holds a marked message on its port")

    def settle():
        case.flush_data()
        case.ready(ALL_PORTS, READY_HIGH)
        case.drain()
        case.check_registers()
        case.axi_write(rm.REG_STATUS, 7)
        case.axi_read(rm.REG_STATUS)

    def one_beat(port, cycles):
        case.ready(1 << port, READY_ONE_BEAT)
        case.wait_core(cycles)

    def chunk():
        return [case.data_slot() for _ in range(4)]

    case.traffic(20, mark_share=0.3)
    settle()

    # Bad header at bank 1's head waits for marked io flit Y1 held on the io port
    case.ready(1 << PORT_IO, READY_LOW)
    case.io_flit(mark=1)
    case.inject(1, rm.TARGET_HEADER, double=1)
    case.cm_flit([case.header_slot(1, write=True, mark=1)] + chunk(),
                 [case.header_slot(1, mark=1)])
    case.io_flit(mark=1)
    case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(1)])
    case.io_flit(mark=1)
    case.wait_core(300)
    one_beat(PORT_IO, 150)
    case.ready(1 << PORT_IO, READY_RANDOM, probability=40)
    case.wait_core(300)
    settle()

    # Good read X at bank 2's head waits for Y1, Y2 waits for X, then the bad
    # write Z; once X has gone, Y2 is held on the io port while Z is the head
    case.ready(1 << PORT_IO, READY_LOW)
    case.io_flit(mark=1)
    case.wait_core(40)
    case.cm_flit([case.header_slot(2, mark=1)], [])
    case.io_flit(mark=1)
    case.inject(2, rm.TARGET_HEADER, double=1)
    case.cm_flit([case.header_slot(2, write=True, mark=1)] + chunk(), [])
    case.io_flit(mark=1)
    case.cm_flit([case.header_slot(2, mark=1)], [case.header_slot(3, mark=1)])
    case.wait_core(200)
    one_beat(PORT_IO, 60)
    one_beat(PORT_IO, 300)
    one_beat(PORT_IO, 60)
    one_beat(PORT_IO, 60)
    settle()

    # Mirror: marked write M held on ch3, parity error on the marked io flit
    # E behind it, bank 3 and bank 0 heads waiting for E
    case.ready(1 << 3, READY_LOW)
    case.cm_flit([case.header_slot(3, write=True, mark=1)] + chunk(), [])
    case.inject(3, rm.TARGET_IO_SIDEBAND)
    case.io_flit(mark=1)
    case.cm_flit([case.header_slot(3, mark=1)], [case.header_slot(0, mark=1)])
    case.io_flit(mark=1)
    case.wait_core(300)
    one_beat(3, 150)
    settle()

    # Marked read H of bank 0 waits for Y0 held on the io port, the bad io
    # flit E follows H; after Y0, H is held on ch0 and E must still wait
    case.ready(1 << PORT_IO | 1 << 0, READY_LOW)
    case.io_flit(mark=1)
    case.wait_core(40)
    case.cm_flit([case.header_slot(0, mark=1)], [])
    case.inject(0, rm.TARGET_IO_SIDEBAND, double=1)
    case.io_flit(mark=1)
    case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(2, mark=1)])
    case.io_flit(mark=1)
    case.wait_core(200)
    one_beat(PORT_IO, 60)
    one_beat(PORT_IO, 300)
    one_beat(0, 150)
    settle()

    # Same with Y0 and up to two unmarked flits leaving back to back, so that
    # E comes up while bank 0 may still report H as waiting
    for gap in range(3):
        case.ready(1 << PORT_IO | 1 << 0, READY_LOW)
        case.io_flit(mark=1)
        for _ in range(gap):
            case.io_flit(mark=0)
        case.cm_flit([case.header_slot(0, mark=1)], [])
        case.inject(0, rm.TARGET_IO_SIDEBAND)
        case.io_flit(mark=1)
        case.cm_flit([case.header_slot(0, mark=1)], [case.header_slot(2, mark=1)])
        case.wait_core(100)
        case.ready(1 << PORT_IO, READY_HIGH)
        case.wait_core(200)
        one_beat(0, 100)
        settle()

    # Marked read X held on ch1 with io flit Y waiting for it, then a bad
    # header behind Y in bank 1, which must not follow X out before Y
    case.ready(1 << 1, READY_LOW)
    case.cm_flit([case.header_slot(1, mark=1)], [])
    case.io_flit(mark=1)
    case.inject(1, rm.TARGET_HEADER, double=1)
    case.cm_flit([case.header_slot(1, mark=1)], [case.header_slot(3, mark=1)])
    case.io_flit(mark=1)
    case.wait_core(300)
    case.ready(1 << 1, READY_HIGH)
    case.wait_core(100)
    settle()

    # Parity error on marked io flit E queued behind two unmarked flits held
    # on the io port, so that the bank counts it captures include the marked
    # header of bank 2 sent after it. Only bank 2's waiting head can release
    # E, and an unmarked beat held on ch2 must not stop that.
    case.ready(1 << 2, READY_LOW)
    case.cm_flit([case.header_slot(2)], [case.header_slot(0)])
    case.ready(1 << PORT_IO, READY_LOW)
    case.io_flit(mark=0)
    case.io_flit(mark=0)
    case.inject(2, rm.TARGET_IO_SIDEBAND)
    bad = case.io_flit(mark=1)
    case.cm_flit([case.header_slot(2, mark=1)], [case.header_slot(1)])
    case.wait_core(100)
    case.ready(1 << PORT_IO, READY_HIGH)
    case.wait_core(300)
    case.expect_delivered(1 << PORT_IO, bad)
    settle()

    # Marked header M held on ch2 in a beat of its own behind an unmarked
    # one, then E with a parity error at the io head and a marked header of
    # bank 2 waiting for E. E must still wait for M.
    case.ready(1 << 2, READY_LOW)
    case.cm_flit([case.header_slot(2)], [case.header_slot(0)])
    case.idle(30)
    case.cm_flit([case.header_slot(2, mark=1)], [])
    case.inject(2, rm.TARGET_IO_SIDEBAND)
    case.io_flit(mark=1)
    case.cm_flit([case.header_slot(2, mark=1)], [case.header_slot(1)])
    case.wait_core(300)
    one_beat(2, 100)
    one_beat(2, 100)
    settle()

    case.traffic(20, mark_share=0.3)
    case.end()
    return case


def case_write_data_first():
    case = Case("write_data_first", 112,
                "write data sent ahead of a flit that waits for a credit")
    case.traffic(20, mark_share=0.3)
    case.flush_data()
    case.drain()

    # io credits spent with the io port not ready, a marked write, then
    # marked io flits. The chunk is owed whole, in part, or with a second
    # write's.
    for bank in range(rm.BANKS):
        case.ready(1 << PORT_IO, READY_LOW, duration=600)
        for _ in range(rm.GRANT_IO):
            case.io_flit(mark=0)
        first = [case.header_slot(bank, write=True, mark=1)]
        second = [case.header_slot((bank + 1) % 4, write=bank >= 2, mark=bank % 2)]
        if bank == 1:
            second += [case.data_slot(), case.data_slot()]
        case.cm_flit(first, second)
        for _ in range(3):
            case.io_flit(mark=1)
        case.flush_data()
        case.cm_flit([case.header_slot((bank + 2) % 4, mark=1)], [])
        case.ahead_check(1)
        case.drain()

    # Header credits spent with every channel not ready; the write's chunk
    # rides in a later flit that itself waits for a header credit
    case.ready(0xF, READY_LOW, duration=700)
    for step in range(63):
        case.cm_flit([case.header_slot((step + k) % 4) for k in range(2)],
                     [case.header_slot((step + k) % 4) for k in range(2, 4)])
    case.cm_flit([case.header_slot(1, write=True, mark=1), case.header_slot(2)],
                 [case.header_slot(3), case.header_slot(0)])
    for step in range(12):
        first = [case.header_slot(step % 4), case.header_slot((step + 1) % 4, mark=1)]
        if step == 11:
            first += [case.data_slot() for _ in range(4)]
        case.cm_flit(first, [case.header_slot((step + 2) % 4), case.header_slot((step + 3) % 4)])
    case.io_flit(mark=1)
    case.ahead_check(1)
    case.drain()

    # Random traffic with the io port mostly not ready, so that io flits wait
    # for credits while data split across flits is owed
    case.ready(0xF, READY_RANDOM, probability=160)
    case.ready(1 << PORT_IO, READY_RANDOM, probability=12)
    case.traffic(300, io_share=0.45, write_share=0.6, mark_share=0.3, header_share=0.3)
    case.flush_data()
    case.ahead_check(1)
    case.end()
    return case


CASES = (case_workload, case_order_channel, case_order_io, case_backpressure,
         case_link_reset, case_core_reset, case_axi_reset, case_errors, case_malformed, case_wrap,
         case_error_latched, case_write_data_first)


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for build in CASES:
        case = build()
        case.write(CASE_DIR)
        stats = case.stats
        print(f"{case.name:16s} {len(case.entries):5d} commands  {stats['cm']:4d} cache/mem"
              f"  {stats['io']:4d} io  {stats['headers']:5d} headers  {stats['writes']:4d} writes"
              f"  {stats['marked']:4d} marked")


if __name__ == "__main__":
    main()
