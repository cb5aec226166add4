#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# extra_cases.py : injection, register crossing and rate cases for rx_steer_tb
# ------------------------------------------------------------------------------
"""Writes tests/cases/<run>.*.hex for inject_kinds, inject_phases,
axi_reset_count, interleave_crossing, malformed_crossing and marked_pairs,
with the case builder and reference model of model/.

The output is deterministic: every run has its own fixed seed.
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as gen  # noqa: E402
import rx_steer_model as rm  # noqa: E402

OP_RESET_WRITE = 20
OP_RESET_READS = 21

GO = 1 << 31
FOLLOW_AT_ONCE = 1 << 88
FIRST_READ = 1 << 32
FIGURE_BOUND = 1 << 32

# Link cycles between an injection request and the message it must hit
# (at most 8 by the interface specification, 8.4)
REQUEST_SETTLE_CYCLES = 20


def inject_word(bank, target, double):
    return bank | target << 2 | double << 4 | GO


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------
class ExtraCase(gen.Case):
    """A case with injection pairs, timed link resets and a rate bound."""

    def inject_pair(self, first, second, settle=REQUEST_SETTLE_CYCLES):
        """Two INJECT writes, the second presented as soon as the first's
        response is taken. Each request is (bank, target, double)."""
        assert not self.data_fifo and self.chunk_position == 0
        self.idle(gen.INJECT_SETTLE_CYCLES)
        self.axi_write(rm.REG_INJECT, inject_word(*first))
        command, data = self.entries[-1]
        self.entries[-1] = (command, data | FOLLOW_AT_ONCE)
        self.axi_write(rm.REG_INJECT, inject_word(*second))
        self.idle(settle)

    def axi_reset_read(self, addr, cycles=5):
        """AXI reset whose first access reads addr, presented from before
        the release."""
        self.model.axi_reset()
        value, _ = self.model.axi_read(addr)
        self._emit(gen.OP_AXI_RESET, cycles | FIRST_READ | addr << 40 | value << 64)

    def reset_write(self, after, lead, addr, value, cycles=8, window_ps=40):
        """Link reset released so that the link edge `after` edges past the
        release follows a clk_axi edge by at most window_ps, with a register
        write presented `lead` clk_axi edges before that clk_axi edge."""
        resp = self.model.axi_write(addr, value)
        self._emit(OP_RESET_WRITE, cycles | after << 32 | lead << 40 | window_ps << 48
                   | addr << 56 | value << 64 | resp << 96)
        self.model.link_reset()
        self._reset_stream()
        self.eager = True

    def reset_reads(self, addr, before_ps, lead, cycles=8):
        """Link reset asserted before_ps ahead of a clk_axi edge while addr is
        read back to back from lead + 1 clk_axi edges before it; each read
        returns the value before the reset or the value after it."""
        before, _ = self.model.axi_read(addr)
        self.model.link_reset()
        after, _ = self.model.axi_read(addr)
        self._emit(OP_RESET_READS, cycles | before_ps << 32 | lead << 40 | addr << 48
                   | before << 64 | after << 96)
        self._reset_stream()
        self.eager = True

    def figure_end_bound(self, thousandths):
        self._emit(gen.OP_FIGURE_END, thousandths | FIGURE_BOUND)

    def write_flit(self, bank, mark=1):
        """A write header and its whole chunk in one half."""
        header = self.header_slot(bank, write=True, mark=mark)
        return [header] + [self.data_slot() for _ in range(4)]

    def malformed_flits(self, count):
        """Flits whose first half has the reserved type 0, each counted once."""
        for _ in range(count):
            self.cm_flit([self.header_slot(0, mark=1)], [self.header_slot(1, mark=1)],
                         first_type=0)

    def steady_header(self, bank, mark):
        """A read header that goes to this bank under INTERLEAVE 1 and 2 and
        to another bank under 0 and 3."""
        others = [b for b in range(rm.BANKS) if b != bank]
        fields = {6: self.rng.choice(others), 8: bank, 12: bank, 14: self.rng.choice(others)}
        address = self.rng.getrandbits(46)
        for low, value in fields.items():
            address = address & ~(3 << (low - 6)) | value << (low - 6)
        header = self.rng.randrange(0, 8) | mark << 4 | address << 8 | self.rng.getrandbits(42) << 54
        for mode in (1, 2):
            assert rm.header_bank(header, mode) == bank
        for mode in (0, 3):
            assert rm.header_bank(header, mode) != bank
        self.stats["headers"] += 1
        self.stats["marked"] += mark
        return ("H", header)

    def steady_traffic(self, flits):
        for _ in range(flits):
            slots = [[self.steady_header(self.rng.randrange(rm.BANKS), self.rng.randrange(2))
                      for _ in range(2)] for _ in range(2)]
            self.cm_flit(*slots)
        self.io_flit(mark=1)

    def write(self, directory):
        super().write(directory)
        for kind in ("stim", "bank", "chunk", "io"):
            path = os.path.join(directory, f"{self.name}.{kind}.hex")
            with open(path) as source:
                lines = source.read().split("\n")
            lines[1] = "// Generated by tb/extra_cases.py from the reference model; do not edit."
            with open(path, "w") as out:
                out.write("\n".join(lines))


def settle(case, flits=6):
    case.traffic(flits, mark_share=0.4)
    case.flush_data()
    case.drain()
    case.check_registers()


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def case_inject_kinds():
    case = ExtraCase("inject_kinds", 301, "injection requests of each kind waiting together")
    case.axi_read(rm.REG_ID)

    # Header and chunk requests for one bank, in both orders, then a write
    for bank in range(rm.BANKS):
        chunk_target = rm.TARGET_CHUNK_DATA if bank % 2 == 0 else rm.TARGET_CHUNK_TOKEN
        for first, second in ((rm.TARGET_HEADER, chunk_target), (chunk_target, rm.TARGET_HEADER)):
            case.inject(bank, first, double=1)
            case.inject(bank, second, double=1)
            case.idle(REQUEST_SETTLE_CYCLES)
            case.cm_flit(case.write_flit(bank), [])
            case.io_flit(mark=1)
            settle(case)

    # An io request, then a bank request of each kind
    for bank, target in ((0, rm.TARGET_CHUNK_DATA), (1, rm.TARGET_CHUNK_TOKEN),
                         (2, rm.TARGET_HEADER), (3, rm.TARGET_HEADER)):
        case.inject(bank, rm.TARGET_IO_SIDEBAND)
        case.inject(bank, target, double=1)
        case.idle(REQUEST_SETTLE_CYCLES)
        case.io_flit(mark=1)
        case.cm_flit(case.write_flit(bank), [case.header_slot(bank, mark=1)])
        settle(case)

    # Two requests of one kind for one bank hit one message with the last
    # request's DOUBLE
    for bank, doubles in ((1, (1, 0)), (2, (0, 1))):
        case.inject(bank, rm.TARGET_HEADER, double=doubles[0])
        case.inject(bank, rm.TARGET_HEADER, double=doubles[1])
        case.idle(REQUEST_SETTLE_CYCLES)
        case.cm_flit([case.header_slot(bank, mark=1), case.header_slot(bank, mark=1)], [])
        settle(case)
    case.end()
    return case


def case_inject_phases():
    case = ExtraCase("inject_phases", 302, "two injection requests three clk_axi cycles apart")
    case.axi_read(rm.REG_ID)

    # The idle cycles move each pair to another phase of clk_axi against clk_link
    pairs = (((1, rm.TARGET_CHUNK_DATA, 1), (2, rm.TARGET_HEADER, 1)),
             ((2, rm.TARGET_CHUNK_DATA, 1), (1, rm.TARGET_HEADER, 1)),
             ((0, rm.TARGET_CHUNK_TOKEN, 1), (3, rm.TARGET_HEADER, 1)),
             ((3, rm.TARGET_CHUNK_DATA, 1), (0, rm.TARGET_HEADER, 1)))
    for step in range(12):
        first, second = pairs[step % len(pairs)]
        case.idle(step * 3)
        case.inject_pair(first, second)
        case.cm_flit(case.write_flit(first[0]), [case.header_slot(second[0], mark=1)])
        case.io_flit(mark=1)
        settle(case, flits=4)
    case.end()
    return case


def case_axi_reset_count():
    case = ExtraCase("axi_reset_count", 303, "ERR_MALFORMED read first after an AXI reset alone")
    case.traffic(10)
    case.flush_data()
    case.drain()
    for _ in range(3):
        case.malformed_flits(2)
        case.drain()
        case.axi_read(rm.REG_ERR_MALFORMED)
        case.idle(20)
        case.axi_reset_read(rm.REG_ERR_MALFORMED)
        case.axi_read(rm.REG_ERR_MALFORMED)
        settle(case)
    case.end()
    return case


def case_interleave_crossing():
    case = ExtraCase("interleave_crossing", 304, "CTRL written as a link reset ends")
    case.axi_write(rm.REG_CTRL, 1)
    case.link_reset()
    case.steady_traffic(4)
    case.drain()

    # CTRL written from 1 to 2 so that it changes just ahead of one of the
    # link edges that follow the release
    for _ in range(2):
        for after in range(1, 7):
            for lead in (2, 3):
                case.axi_write(rm.REG_CTRL, 1)
                case.reset_write(after, lead, rm.REG_CTRL, 2)
                case.steady_traffic(2)
                case.drain()
    case.axi_read(rm.REG_CTRL)
    case.check_registers()
    case.end()
    return case


def case_malformed_crossing():
    case = ExtraCase("malformed_crossing", 306, "ERR_MALFORMED read as a link reset is asserted")
    case.traffic(6)
    case.flush_data()
    case.drain()

    # Read back to back across a link reset asserted just ahead of a clk_axi
    # edge. Counts 2 and 5 are 11 and 111 in Gray code.
    for lead in range(5):
        for before_ps, count in ((40, 2), (80, 5)):
            case.malformed_flits(count)
            case.drain()
            case.axi_read(rm.REG_ERR_MALFORMED)
            case.reset_reads(rm.REG_ERR_MALFORMED, before_ps, lead)
            case.traffic(4, mark_share=0.4)
            case.flush_data()
            case.drain()
    case.check_registers()
    case.end()
    return case


def case_marked_pairs():
    case = ExtraCase("marked_pairs", 305, "every message marked, io and cache/mem alternating")
    case.axi_read(rm.REG_ID)
    case.figure_start()
    for _ in range(1000):
        case.io_flit(mark=1)
        case.cm_flit([case.header_slot(case.rng.randrange(rm.BANKS), mark=1) for _ in range(2)],
                     [case.header_slot(case.rng.randrange(rm.BANKS), mark=1) for _ in range(2)])
    case.figure_end_bound(2000)
    case.end()
    return case


CASES = (case_inject_kinds, case_inject_phases, case_axi_reset_count, case_interleave_crossing,
         case_malformed_crossing, case_marked_pairs)


def main():
    os.makedirs(gen.CASE_DIR, exist_ok=True)
    for build in CASES:
        case = build()
        case.write(gen.CASE_DIR)
        stats = case.stats
        print(f"{case.name:20s} {len(case.entries):5d} commands  {stats['cm']:4d} cache/mem"
              f"  {stats['io']:4d} io  {stats['headers']:5d} headers  {stats['writes']:4d} writes"
              f"  {stats['marked']:4d} marked")


if __name__ == "__main__":
    main()
