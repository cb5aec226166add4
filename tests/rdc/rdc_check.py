#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rdc_check.py : structural reset-domain crossing check
# ----------------------------------------------------------------------------
#
# Synthesis has no reset-domain check, so this one reads the flattened netlist
# that Yosys writes as JSON (read_slang, proc, flatten, memory_map).
#
# A register whose asynchronous clear can assert part-way through a cycle of
# its own clock changes its output at a time no timing check bounds. Every
# register reached from it through logic in the same clock (data, load
# enable or clock-gate enable) must be cleared asynchronously by the same
# reset, or it can load a mix of old and new values.

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

REGISTER_TYPES = {
    "$dff": [], "$dffe": [], "$adff": ["ARST"], "$adffe": ["ARST"],
    "$aldff": ["ALOAD", "AD"], "$aldffe": ["ALOAD", "AD"],
    "$sdff": [], "$sdffe": [], "$sdffce": [],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"],
}
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$neg_bitwise"}
ARITH_TYPES = {"$add", "$sub", "$neg"}

# black boxes: pins loaded on a clock, clock pin of each
CLOCK_GATE = {"ICGx1_ASAP7_75t_R": ("CLK", "ENA", "GCLK")}
MACROS = {
    "fakeregfile_128x64": {
        "wen_in": "wclk", "waddr_in": "wclk", "wdata_in": "wclk", "wmask_in": "wclk",
        "ren_in": "rclk", "raddr_in": "rclk",
    },
}
MACRO_OUTPUTS = {"fakeregfile_128x64": {"rdata_out": "rclk"}}


def die(message):
    print(f"rdc-check: {message}", file=sys.stderr)
    sys.exit(2)


def load(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    if top not in netlist["modules"]:
        die(f"module {top} not in {path}")
    return netlist["modules"][top]


class Design:
    def __init__(self, module):
        self.module = module
        self.names = {}
        for name, net in sorted(module["netnames"].items(),
                                key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names[bit] = label
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.inputs[bit] = name

        self.driver = {}            # bit -> ("reg", reg) | ("comb", [bits]) | ("gclk", clk bit)
        self.loads = defaultdict(list)  # bit -> [(kind, payload)]
        self.registers = {}         # reg -> dict(clock, async, q)
        for name, cell in module["cells"].items():
            self.add_cell(name, cell)

    def reg_name(self, name, q_bits):
        # procedural registers are named after the variable they drive
        for pattern in (r"^\$driver\$(.+)$", r"^\$memory\\(.+)\$\d+$", r"^\$\\(.+)\$rdreg\[\d+\]$"):
            match = re.match(pattern, name)
            if match:
                return match.group(1)
        labels = {re.sub(r"\[\d+\]$", "", self.names.get(bit, name)) for bit in q_bits if isinstance(bit, int)}
        return sorted(labels)[0] if labels else name.lstrip("\\")

    def add_register(self, reg, clock_bits, async_bits, q_bits, sinks):
        self.registers[reg] = {"clock": clock_bits, "async": async_bits, "q": q_bits}
        for bit in q_bits:
            if isinstance(bit, int):
                self.driver[bit] = ("reg", reg)
        for kind, bit in sinks:
            if isinstance(bit, int):
                self.loads[bit].append((kind, reg))

    def add_cell(self, name, cell):
        kind = cell["type"]
        conn = cell["connections"]
        if kind in REGISTER_TYPES:
            q_bits = conn["Q"]
            reg = self.reg_name(name, q_bits)
            # one register a Q bit, so that a wide cell keeps its bits apart
            for index, q in enumerate(q_bits):
                label = f"{reg}#{name}#{index}"
                sinks = [("D", conn["D"][index])]
                for pin in ("EN", "SRST", "CE"):
                    sinks += [(pin, bit) for bit in conn.get(pin, [])]
                async_bits = []
                for pin in REGISTER_TYPES[kind]:
                    if pin == "AD":
                        async_bits.append(conn[pin][index])
                    else:
                        async_bits += conn[pin]
                self.add_register(label, conn["CLK"], async_bits, [q], sinks)
            return
        if kind == "$mem_v2":
            memid = cell["parameters"]["MEMID"].lstrip("\\")
            ports = int(cell["parameters"]["WR_PORTS"], 2)
            abits = int(cell["parameters"]["ABITS"], 2)
            width = int(cell["parameters"]["WIDTH"], 2)
            for port in range(ports):
                sinks = [("D", bit) for bit in conn["WR_DATA"][port * width:(port + 1) * width]]
                sinks += [("EN", bit) for bit in conn["WR_EN"][port * width:(port + 1) * width]]
                sinks += [("D", bit) for bit in conn["WR_ADDR"][port * abits:(port + 1) * abits]]
                self.add_register(f"{memid}#{name}#{port}", [conn["WR_CLK"][port]], [], [], sinks)
            for bit in conn["RD_DATA"]:
                if isinstance(bit, int):
                    self.driver[bit] = ("comb", [b for b in conn["RD_ADDR"] if isinstance(b, int)])
            return
        if kind in CLOCK_GATE:
            clock_pin, enable_pin, gated_pin = CLOCK_GATE[kind]
            for bit in conn[gated_pin]:
                self.driver[bit] = ("gclk", conn[clock_pin][0], name)
            for bit in conn[enable_pin]:
                if isinstance(bit, int):
                    self.loads[bit].append(("gate", name))
            return
        if kind in MACROS:
            for pin, clock_pin in MACROS[kind].items():
                sinks = [("D", bit) for bit in conn[pin]]
                self.add_register(f"{name}.{pin}#{name}#0", conn[clock_pin], [], [], sinks)
            for pin, clock_pin in MACRO_OUTPUTS[kind].items():
                self.add_register(f"{name}.{pin}#{name}#1", conn[clock_pin], [], conn[pin], [])
            return
        if kind.startswith("$") and not kind.startswith("$check") and kind not in ("$print", "$assert", "$assume", "$cover"):
            directions = cell["port_directions"]
            inputs = {pin: bits for pin, bits in conn.items() if directions[pin] == "input"}
            for pin, bits in conn.items():
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    self.driver[bit] = ("comb", self.comb_inputs(kind, inputs, index, len(bits)))
            return
        if not kind.startswith("$"):
            die(f"cell {name} of unknown type {kind}")

    @staticmethod
    def comb_inputs(kind, inputs, index, width):
        def pick(bits, at):
            return [bits[at]] if at < len(bits) else []
        if kind in BITWISE_TYPES:
            deps = []
            for bits in inputs.values():
                deps += pick(bits, index)
        elif kind in ("$mux", "$bwmux"):
            deps = pick(inputs["A"], index) + pick(inputs["B"], index) + list(inputs["S"])
        elif kind == "$pmux":
            deps = pick(inputs["A"], index) + inputs["S"]
            for part in range(len(inputs["S"])):
                deps += pick(inputs["B"], part * width + index)
        elif kind in ARITH_TYPES:
            deps = []
            for bits in inputs.values():
                deps += bits[:index + 1]
        else:
            deps = [bit for bits in inputs.values() for bit in bits]
        return [bit for bit in deps if isinstance(bit, int)]

    # ------------------------------------------------------------ clocks
    def clock_root(self, bit, gates=None):
        seen = 0
        while isinstance(bit, int) and bit not in self.inputs and seen < 64:
            driver = self.driver.get(bit)
            if driver is None:
                return f"undriven:{self.names.get(bit, bit)}"
            if driver[0] == "gclk":
                if gates is not None:
                    gates.append(driver[2])
                bit = driver[1]
            elif driver[0] == "comb" and len(driver[1]) == 1:
                bit = driver[1][0]
            else:
                return f"derived:{self.names.get(bit, bit)}"
            seen += 1
        return self.inputs.get(bit, f"const:{bit}")

    # ------------------------------------------------------------ resets
    def reset_sources(self, bits):
        """Registers and ports that reach the given bits through logic."""
        sources, stack, seen = set(), [b for b in bits if isinstance(b, int)], set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                sources.add(("port", self.inputs[bit]))
                continue
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "reg":
                sources.add(("reg", driver[1]))
            elif driver[0] == "comb":
                stack.extend(driver[1])
        return sources


def analyse(design, related):
    clock_of, gates_of = {}, {}
    for reg, info in design.registers.items():
        gates = []
        clock = design.clock_root(info["clock"][0], gates) if info["clock"] else "none"
        clock_of[reg] = related.get(clock, clock)
        gates_of[reg] = gates

    # Roots of each register's asynchronous clear, and whether the clear can
    # assert at a time other than just after an edge of the register's clock.
    roots, hazard = {}, {}

    def resolve(reg, depth=0):
        if reg in roots:
            return roots[reg], hazard[reg]
        roots[reg], hazard[reg] = set(), set()
        info = design.registers[reg]
        if not [bit for bit in info["async"] if isinstance(bit, int)] or depth > 50:
            return roots[reg], hazard[reg]
        mine, async_roots = set(), set()
        for kind, source in design.reset_sources(info["async"]):
            if kind == "port":
                mine.add(source)
                async_roots.add(source)
                continue
            source_roots, source_hazard = resolve(source, depth + 1)
            # A source cleared part-way through a cycle passes its roots on,
            # and so does any register of another clock. A register of the
            # same clock changes just after its edge.
            if source_hazard:
                mine |= source_roots
                async_roots |= source_hazard
            elif clock_of[source] != clock_of[reg]:
                label = f"{clock_of[source]}:{source.split('#')[0]}"
                mine.add(label)
                async_roots.add(label)
            elif source_roots:
                mine |= source_roots
            else:
                mine.add(f"sync:{source.split('#')[0]}")
        roots[reg], hazard[reg] = mine, async_roots
        return mine, async_roots

    for reg in design.registers:
        resolve(reg)
    return clock_of, gates_of, hazard


def clocked_by_gate(gates_of):
    by_gate = defaultdict(list)
    for reg, gates in gates_of.items():
        for gate in gates:
            by_gate[gate].append(reg)
    return by_gate


def build_users(design):
    users = defaultdict(list)
    for bit, driver in design.driver.items():
        if driver[0] == "comb":
            for source in driver[1]:
                users[source].append(bit)
    return users


def reached(design, users, reg):
    hits, stack, seen = [], list(b for b in design.registers[reg]["q"] if isinstance(b, int)), set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for kind, payload in design.loads.get(bit, []):
            hits.append((kind, payload))
        stack.extend(users.get(bit, []))
    return hits


def base(reg):
    return reg.split("#")[0]


def read_allowlist(path):
    entries = []
    if not path:
        return entries
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip() if not line.lstrip().startswith("#") else ""
            if not text:
                continue
            parts = [part.strip() for part in text.split("|")]
            if len(parts) != 4 or not parts[3]:
                die(f"{path}:{number}: want RESET | SOURCE | TARGET | REASON")
            entries.append({"reset": parts[0], "source": parts[1], "target": parts[2],
                            "reason": parts[3], "used": 0, "line": number})
    return entries


def main():
    parser = argparse.ArgumentParser(description="reset-domain crossing check")
    parser.add_argument("--netlist", required=True, help="JSON written by yosys")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", help="allowlist, RESET | SOURCE | TARGET | REASON a line")
    parser.add_argument("--limit", type=int, default=400, help="faults printed at most")
    parser.add_argument("--related", action="append", default=[],
                        help="CLOCK=BASE: edges of CLOCK are edges of BASE")
    args = parser.parse_args()

    related = dict(item.split("=", 1) for item in args.related)
    design = Design(load(args.netlist, args.top))
    clock_of, gates_of, hazard = analyse(design, related)
    by_gate = clocked_by_gate(gates_of)
    users = build_users(design)
    allow = read_allowlist(args.allow)

    # classes: each root whose assertion is asynchronous to some register
    classes = defaultdict(list)
    for reg, async_roots in hazard.items():
        for root in async_roots:
            classes[root].append(reg)

    faults = defaultdict(set)   # (root, source, target, pin, clock)
    for root in sorted(classes):
        sources = classes[root]
        names = sorted({base(reg) for reg in sources})
        print(f"reset {root}: {len(names)} registers cleared part-way through a cycle")
        for name in names:
            print(f"  {name}")
        for reg in sources:
            clock = clock_of[reg]
            for kind, payload in reached(design, users, reg):
                if kind == "gate":
                    targets = [(target, "gate") for target in by_gate.get(payload, [])]
                else:
                    targets = [(payload, kind)]
                for target, pin in targets:
                    if target == reg or clock_of[target] != clock:
                        continue
                    if root in hazard[target]:
                        continue
                    faults[(root, base(target))].add((base(reg), pin, clock))

    failed = 0
    printed = 0
    for (root, target), hits in sorted(faults.items()):
        sources = sorted({source for source, _, _ in hits})
        pins = sorted({pin for _, pin, _ in hits})
        clock = sorted({clock for _, _, clock in hits})[0]
        entry = next((e for e in allow if fnmatch.fnmatchcase(root, e["reset"])
                      and fnmatch.fnmatchcase(target, e["target"])
                      and all(fnmatch.fnmatchcase(source, e["source"]) for source in sources)), None)
        if entry:
            entry["used"] += 1
            continue
        failed += 1
        if printed < args.limit:
            printed += 1
            shown = ", ".join(sources[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
            print(f"FAULT {root} ({clock}): {target} [{'/'.join(pins)}] from {shown}")

    for entry in allow:
        if not entry["used"]:
            print(f"unused allowlist entry, line {entry['line']}: {entry['source']} -> {entry['target']}")
            failed += 1
    allowed = sum(entry["used"] for entry in allow)
    print(f"{len(design.registers)} register bits, {failed} faults, {allowed} allowed")
    print(f"rdc-check {args.top}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        die(f"{type(error).__name__}: {error}")
