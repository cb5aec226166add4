# ------------------------------------------------------------------------------
# rx_steer_model.py : rx_steer transaction-level reference model
# ------------------------------------------------------------------------------
"""Transaction-level reference model of rx_steer.

The model decodes the half flits that the link controller sends, in link
order, and lists what every channel port and the io port must deliver. It
also keeps the register file and the error counters. Timing is not modelled:
the testbench checks the ordering rule and the reset discard rules itself,
from the marks and link-order numbers that every message carries here.
"""

from dataclasses import dataclass, field

# Parameters
TOKEN_WIDTH = 14
TOKEN_MASK = (1 << TOKEN_WIDTH) - 1
BANKS = 4
MAX_WAITING_WRITES = 8
MAX_HEADERS_PER_HALF = 2

GRANT_HEADER = 256
GRANT_CHUNK = 256
GRANT_IO = 64

# Flit types
TYPE_CACHE_MEM = 1
TYPE_IO = 2

# Slot kinds
KIND_EMPTY = 0
KIND_HEADER = 1
KIND_DATA = 2
KIND_RESERVED = 3

# Register map
REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_INJECT = 0x0C
REG_ERR_CORR = 0x10
REG_ERR_UNCORR = 0x20
REG_ERR_IO_PARITY = 0x30
REG_ERR_MALFORMED = 0x34

ID_VALUE = 0x52580001
STATUS_MALFORMED = 1 << 0
STATUS_UNCORR = 1 << 1
STATUS_IO_PARITY = 1 << 2

RESP_OKAY = 0
RESP_SLVERR = 2

# Injection targets
TARGET_CHUNK_DATA = 0
TARGET_CHUNK_TOKEN = 1
TARGET_HEADER = 2
TARGET_IO_SIDEBAND = 3

# Lowest address bit of the bank field for each INTERLEAVE value
INTERLEAVE_LOW_BIT = (6, 8, 12, 14)

COUNTER_MAX = 0xFFFF
MASK96 = (1 << 96) - 1
MASK128 = (1 << 128) - 1


def header_bank(header, interleave):
    """Bank of a header: two address bits; address bit a is header bit a + 2."""
    return (header >> (INTERLEAVE_LOW_BIT[interleave] + 2)) & 3


def header_is_write(header):
    return (header & 0xF) >= 8


def header_mark(header):
    return (header >> 4) & 1


@dataclass
class BankMessage:
    """One header as delivered on a channel port, with its chunk if a write."""
    bank: int
    seq: int
    flit: int
    mark: int
    write: bool
    header: int
    token: int
    header_err: bool = False
    chunk: int = None
    chunk_token: int = None
    chunk_err: bool = False


@dataclass
class IoMessage:
    """One io flit as delivered on the io port."""
    seq: int
    flit: int
    mark: int
    first: int
    second: int
    token: int
    err: bool = False


@dataclass
class Spend:
    """Credits that the link controller spends for one half flit."""
    header: int = 0
    chunk: int = 0
    io: int = 0

    def __add__(self, other):
        return Spend(self.header + other.header, self.chunk + other.chunk,
                     self.io + other.io)


class RxSteerModel:
    """Reference model. Feed it the events of a run in link order."""

    def __init__(self):
        self.bank_out = [[] for _ in range(BANKS)]
        self.io_out = []
        self.seq = 0
        self.ctrl = 0
        self.status = 0
        self.inject_fields = 0
        self.err_corr = [0] * BANKS
        self.err_uncorr = [0] * BANKS
        self.err_io_parity = 0
        self.err_malformed = 0
        self.power_up()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------
    def power_up(self):
        self.axi_reset()
        self.core_reset()
        self.link_reset()

    def link_reset(self):
        """Link side to reset values; CTRL.INTERLEAVE is sampled at the end."""
        self.interleave = self.ctrl & 3
        self.token = 0
        # Marked io flits and headers of each bank since the reset, which
        # give a header's io snapshot and its header lane
        self.io_marked = 0
        self.bank_headers = [0] * BANKS
        self.waiting_writes = []
        self.chunk_slots = []
        self.chunk_owner = None
        self.expect_half = 0
        self.flit_kind = None
        self.io_first = None
        self.io_flit = None
        self.pending_inject = {}
        self.err_malformed = 0
        self.half_slots = False
        self.half_malformed = False

    def core_reset(self):
        """Core-domain counters clear. Buffered messages are the bench's to
        discard; write headers still waiting keep their place in the link
        side's list, so a later chunk pairs with them and is dropped."""
        self.err_corr = [0] * BANKS
        self.err_uncorr = [0] * BANKS
        self.err_io_parity = 0

    def axi_reset(self):
        self.ctrl = 0
        self.status = 0
        self.inject_fields = 0

    # ------------------------------------------------------------------
    # AXI4-Lite registers
    # ------------------------------------------------------------------
    def axi_write(self, addr, data, strb=0xF):
        if addr == REG_CTRL:
            if strb & 1:
                self.ctrl = data & 3
            return RESP_OKAY
        if addr == REG_STATUS:
            if strb & 1:
                self.status &= ~(data & 7)
            return RESP_OKAY
        if addr == REG_INJECT:
            if strb & 1:
                self.inject_fields = data & 0x1F
            if strb & 8 and data >> 31 & 1:
                self._request_injection()
            return RESP_OKAY
        if addr in self._read_only_addresses():
            return RESP_OKAY
        return RESP_SLVERR

    def axi_read(self, addr):
        if addr == REG_ID:
            return ID_VALUE, RESP_OKAY
        if addr == REG_CTRL:
            return self.ctrl, RESP_OKAY
        if addr == REG_STATUS:
            return self.status, RESP_OKAY
        if addr == REG_INJECT:
            return self.inject_fields, RESP_OKAY
        if REG_ERR_CORR <= addr < REG_ERR_CORR + 16 and addr % 4 == 0:
            return self.err_corr[(addr - REG_ERR_CORR) // 4], RESP_OKAY
        if REG_ERR_UNCORR <= addr < REG_ERR_UNCORR + 16 and addr % 4 == 0:
            return self.err_uncorr[(addr - REG_ERR_UNCORR) // 4], RESP_OKAY
        if addr == REG_ERR_IO_PARITY:
            return self.err_io_parity, RESP_OKAY
        if addr == REG_ERR_MALFORMED:
            return self.err_malformed, RESP_OKAY
        return 0, RESP_SLVERR

    @staticmethod
    def _read_only_addresses():
        return [REG_ID] + list(range(REG_ERR_CORR, REG_ERR_MALFORMED + 4, 4))

    def _request_injection(self):
        bank = self.inject_fields & 3
        target = self.inject_fields >> 2 & 3
        double = self.inject_fields >> 4 & 1
        if target == TARGET_IO_SIDEBAND:
            key = "io"
        elif target == TARGET_HEADER:
            key = ("header", bank)
        else:
            key = ("chunk", bank)
        self.pending_inject[key] = (target, double)

    # ------------------------------------------------------------------
    # Counters
    # ------------------------------------------------------------------
    @staticmethod
    def _bump(value):
        return min(value + 1, COUNTER_MAX)

    def _malformed(self):
        self.half_malformed = True
        self.err_malformed = self._bump(self.err_malformed)
        self.status |= STATUS_MALFORMED

    def _corrected(self, bank):
        self.err_corr[bank] = self._bump(self.err_corr[bank])

    def _uncorrectable(self, bank):
        self.err_uncorr[bank] = self._bump(self.err_uncorr[bank])
        self.status |= STATUS_UNCORR

    def _next_seq(self):
        self.seq += 1
        return self.seq

    def _next_token(self):
        token = self.token
        self.token = (self.token + 1) & TOKEN_MASK
        return token

    # ------------------------------------------------------------------
    # Flit input
    # ------------------------------------------------------------------
    def half_flit(self, data, half, flit):
        """Decode one accepted half flit; returns the credits it spends."""
        self.half_slots = False
        self.half_malformed = False
        if half != self.expect_half:
            self._malformed()
            return Spend()

        if half == 0:
            self.expect_half = 1
            self.io_flit = flit
            flit_type = data & 3
            if flit_type == TYPE_IO:
                self.flit_kind = "io"
                self.io_first = data
                return Spend(io=1)
            if flit_type == TYPE_CACHE_MEM:
                self.flit_kind = "cm"
                return self._cache_mem_half(data, flit)
            self.flit_kind = "drop"
            self._malformed()
            return Spend()

        self.expect_half = 0
        if self.flit_kind == "drop":
            return Spend()
        if self.flit_kind == "io":
            self._io_flit(self.io_first, data, flit)
            return Spend()
        if data & 3 != TYPE_CACHE_MEM:
            self._malformed()
            return Spend()
        return self._cache_mem_half(data, flit)

    def _io_flit(self, first, second, flit):
        message = IoMessage(seq=self._next_seq(), flit=flit, mark=first >> 2 & 1,
                            first=first, second=second,
                            token=self._next_token())
        self.io_marked += message.mark
        if self.pending_inject.pop("io", None) is not None:
            message.err = True
            self.err_io_parity = self._bump(self.err_io_parity)
            self.status |= STATUS_IO_PARITY
        self.io_out.append(message)

    def _cache_mem_half(self, data, flit):
        control = data & MASK128
        self.half_slots = True
        spend = Spend()
        malformed = False
        headers = 0
        for slot in range(1, 8):
            kind = control >> (2 * slot + 2) & 3
            content = data >> (128 * slot) & MASK128
            if kind == KIND_RESERVED:
                malformed = True
            elif kind == KIND_HEADER:
                spend.header += 1
                headers += 1
                if headers > MAX_HEADERS_PER_HALF:
                    malformed = True
                elif not self._header(content & MASK96, flit):
                    malformed = True
            elif kind == KIND_DATA:
                if not self.chunk_slots:
                    spend.chunk += 1
                    self.chunk_owner = (self.waiting_writes.pop(0)
                                        if self.waiting_writes else None)
                    if self.chunk_owner is None:
                        malformed = True
                self.chunk_slots.append(content)
                if len(self.chunk_slots) == 4:
                    self._chunk_complete()
        if malformed:
            self._malformed()
        return spend

    def _header(self, header, flit):
        write = header_is_write(header)
        if write and len(self.waiting_writes) >= MAX_WAITING_WRITES:
            return False
        bank = header_bank(header, self.interleave)
        message = BankMessage(bank=bank, seq=self._next_seq(), flit=flit,
                              mark=header_mark(header), write=write,
                              header=header, token=self._next_token())
        injection = self.pending_inject.pop(("header", bank), None)
        if injection is not None:
            if injection[1]:
                message.header_err = True
                self._uncorrectable(bank)
            else:
                self._corrected(bank)
        self.bank_out[bank].append(message)
        self.bank_headers[bank] += 1
        if write:
            self.waiting_writes.append(message)
        return True

    def _chunk_complete(self):
        chunk = 0
        for index, slot in enumerate(self.chunk_slots):
            chunk |= slot << (128 * index)
        owner = self.chunk_owner
        self.chunk_slots = []
        self.chunk_owner = None
        if owner is None:
            return
        owner.chunk = chunk
        owner.chunk_token = owner.token
        injection = self.pending_inject.pop(("chunk", owner.bank), None)
        if injection is None:
            return
        target, double = injection
        if not double:
            self._corrected(owner.bank)
            return
        # Bits 0 and 1 of the data code, or of the token field; an
        # uncorrectable word is delivered as stored, with its flag
        if target == TARGET_CHUNK_DATA:
            owner.chunk ^= 3
        else:
            owner.chunk_token ^= 3
        owner.chunk_err = True
        self._uncorrectable(owner.bank)

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------
    def bank_messages(self):
        """Every bank message in link order (each carries its bank)."""
        messages = [m for queue in self.bank_out for m in queue]
        return sorted(messages, key=lambda m: m.seq)

    def waiting_chunks(self):
        return len(self.waiting_writes) + (1 if self.chunk_slots else 0)

    def data_stream(self):
        """Writes waiting for a chunk start and data slots of the open chunk."""
        return len(self.waiting_writes), len(self.chunk_slots)
