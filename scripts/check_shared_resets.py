#!/usr/bin/env python3
# Shared-register reset check

import argparse
import glob
import os
import re
import sys
import time

NAME = "check_shared_resets"
DEFAULT_LIBERTY = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*slow*.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/*slow*.lib",
]
DESTINATIONS_LISTED = 4

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(\w+)\s*\(([^)]*)\)\s*;'
    r'|(\})'
)
VERILOG_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


def report(message):
    print(f"{NAME}: {message}", flush=True)


def give_up(message):
    report(f"cannot check: {message}")
    sys.exit(2)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "comb"
        self.state_clock = None
        self.clears = []
        self.gate_clock = None
        self.gate_output = None


# Liberty cells

def expression_pins(expression):
    return [name for name in IDENTIFIER.findall(expression) if name not in ("true", "false")]


def inactive_level(expression):
    """Level of the pin that keeps a clear or preset expression false."""
    text = expression.replace(" ", "")
    match = re.fullmatch(r"!\(?(\w+)\)?|\(?(\w+)\)?'", text)
    if match:
        return (match.group(1) or match.group(2)), "1"
    if IDENTIFIER.fullmatch(text):
        return text, "0"
    return None


def read_liberty(path, cells):
    with open(path, errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group_type, group_name, attribute, value, _, _, closing = match.groups()
        if group_type:
            name = group_name.strip().strip('"')
            stack.append((group_type, name))
            if group_type == "cell" and len(stack) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif group_type in ("ff", "latch") and cell is not None:
                cell.kind = group_type
            continue
        if closing:
            if stack:
                group_type, _ = stack.pop()
                if group_type == "cell":
                    cell = None
            continue
        if attribute is None or cell is None or not stack:
            continue
        value = value.strip().strip('"').strip()
        group_type, group_name = stack[-1]
        direct_pin = group_type in ("pin", "bus") and len(stack) == 3
        if direct_pin and attribute == "direction":
            cell.directions[group_name] = value
        elif direct_pin and attribute == "function":
            cell.functions[group_name] = value
        elif direct_pin and attribute == "clock" and value == "true":
            cell.clock_pins.add(group_name)
        elif direct_pin and attribute == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock = group_name
        elif direct_pin and attribute == "clock_gate_out_pin" and value == "true":
            cell.gate_output = group_name
        elif group_type == "cell" and attribute == "clock_gating_integrated_cell":
            cell.kind = "gate"
        elif group_type in ("ff", "latch") and attribute in ("clocked_on", "enable"):
            cell.state_clock = value
        elif group_type in ("ff", "latch") and attribute in ("clear", "preset"):
            cell.clears.append(value)


def classify(cells):
    for cell in cells.values():
        inputs = [pin for pin, way in cell.directions.items() if way == "input"]
        outputs = [pin for pin, way in cell.directions.items() if way == "output"]
        cell.inputs = inputs
        cell.outputs = outputs
        if cell.kind in ("ff", "latch"):
            cell.kind = "flop"
            cell.clock_pins = set(expression_pins(cell.state_clock or ""))
            cell.reset_pins = []
            for expression in cell.clears:
                level = inactive_level(expression)
                if level is None:
                    cell.reset_pins.extend((pin, None) for pin in expression_pins(expression))
                else:
                    cell.reset_pins.append(level)
        elif cell.kind == "gate":
            if not cell.gate_clock or not cell.gate_output:
                cell.kind = "macro"
        elif outputs and all(cell.functions.get(pin) in ("0", "1") for pin in outputs) and not inputs:
            cell.kind = "tie"
        elif outputs and all(pin in cell.functions for pin in outputs):
            cell.kind = "comb"
            function = cell.functions[outputs[0]].replace(" ", "").replace("(", "").replace(")", "")
            if len(inputs) == 1 and len(outputs) == 1 and function == inputs[0]:
                cell.kind = "buffer"
            elif len(inputs) == 1 and len(outputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                cell.kind = "inverter"
        else:
            cell.kind = "macro"


# Netlist reading

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]


def parse_constant(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        text = bin(int(digits))[2:]
    else:
        text = "".join(
            character * bits_per_digit if character.lower() in "xz?" else format(int(character, 16), f"0{bits_per_digit}b")
            for character in digits)
    size = int(width) if width else len(text)
    text = text.rjust(size, "0")[-size:]
    return ["$" + character.lower() if character in "01" else "$x" for character in text]


class Parser:
    def __init__(self, text):
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            give_up(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            give_up(f"netlist: expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take()
            low = self.number()
        self.take("]")
        return high, low

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression(netlist)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(netlist))
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if "'" in token:
            self.take()
            return parse_constant(token)
        if token.isdigit():
            self.take()
            return parse_constant(f"32'd{token}")
        name = self.take()
        if self.peek() == "[":
            return netlist.bits(name, self.range())
        return netlist.bits(name)

    def declaration(self, netlist, kind):
        select = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if select is not None:
                netlist.ranges[name] = select
            if kind == "input":
                netlist.inputs.add(name)
            elif kind == "output":
                netlist.outputs.add(name)
            if self.take() == ";":
                return

    def instance(self, netlist, cell_name):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                give_up(f"netlist: instance {name} connects its pins by position")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(netlist) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        netlist.instances.append(Instance(name, cell_name, pins))

    def module(self, top):
        netlist = Netlist()
        while self.peek() and self.peek() != "module":
            self.take()
        if not self.peek():
            return None
        self.take("module")
        name = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if not token:
                give_up(f"netlist: module {name} has no endmodule")
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.take()
                self.declaration(netlist, token)
            elif token == "assign":
                self.take()
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    right = (["$0"] * len(left) + right)[-len(left):]
                netlist.assigns.extend(zip(left, right))
            else:
                self.take()
                self.instance(netlist, token)
        if top is not None and name.lstrip("\\") != top:
            return self.module(top)
        return netlist


def read_netlist(path, top):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    netlist = Parser(text).module(top)
    if netlist is None:
        give_up(f"netlist: no module {top or ''} in {path}")
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        missing = sorted({instance.cell for instance in netlist.instances if instance.cell not in cells})
        if missing:
            give_up("no Liberty view of " + ", ".join(missing))
        for index, instance in enumerate(netlist.instances):
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    give_up(f"{instance.name}: {instance.cell} has no pin {pin}")
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (index, pin)
                    else:
                        self.loads.setdefault(bit, []).append((index, pin))
        self.aliases = {}
        for left, right in netlist.assigns:
            self.aliases[left] = right
            self.loads.setdefault(right, []).append((-1, left))

    def port_of(self, bit):
        name = bit.split("[")[0] if not bit.startswith("\\") else bit
        return name if name in self.netlist.inputs else None

    def kind(self, index):
        return self.cells[self.netlist.instances[index].cell].kind

    def source(self, bit):
        """Follow a net back through buffers, inverters and assignments."""
        inverted = False
        for _ in range(10000):
            if bit in self.aliases:
                bit = self.aliases[bit]
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                return bit, inverted, None
            index, _ = driver
            cell = self.cells[self.netlist.instances[index].cell]
            if cell.kind not in ("buffer", "inverter"):
                return bit, inverted, driver
            bits = self.netlist.instances[index].pins.get(cell.inputs[0], [])
            if not bits:
                return bit, inverted, driver
            inverted ^= cell.kind == "inverter"
            bit = bits[0]
        give_up(f"loop of buffers at {bit}")

    def constant(self, bit):
        bit, inverted, driver = self.source(bit)
        value = None
        if bit in ("$0", "$1"):
            value = bit[1]
        elif driver is not None and self.kind(driver[0]) == "tie":
            value = self.cells[self.netlist.instances[driver[0]].cell].functions[driver[1]]
        if value is not None and inverted:
            value = "1" if value == "0" else "0"
        return value

    def domain(self, index, memo):
        """Clock port that reaches a sequential cell through buffers, inverters and clock gates."""
        instance = self.netlist.instances[index]
        cell = self.cells[instance.cell]
        if cell.kind == "gate":
            pins = [cell.gate_clock]
        else:
            pins = sorted(cell.clock_pins)
        found = set()
        for pin in pins:
            bits = instance.pins.get(pin, [])
            if not bits or self.constant(bits[0]) is not None:
                continue
            bit = bits[0]
            path = []
            while True:
                if bit in memo:
                    result = memo[bit]
                    break
                path.append(bit)
                bit, _, driver = self.source(bit)
                if driver is None:
                    port = self.port_of(bit)
                    result = port if port else f"undriven net {bit}"
                    break
                driver_instance = self.netlist.instances[driver[0]]
                driver_cell = self.cells[driver_instance.cell]
                if driver_cell.kind == "gate" and driver[1] == driver_cell.gate_output:
                    bit = driver_instance.pins[driver_cell.gate_clock][0]
                    continue
                result = f"{driver_instance.cell} {driver_instance.name}"
                break
            for step in path:
                memo[step] = result
            found.add(result)
        if len(found) > 1:
            return "several clocks: " + ", ".join(sorted(found))
        return found.pop() if found else None


# The check

def main():
    parser = argparse.ArgumentParser(description="Fail when a flip-flop read by another clock domain has a live asynchronous reset.")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--top", help="module to check (default: the first)")
    parser.add_argument("--liberty", action="append", help="Liberty file of the cells (default: the kit's slow corner)")
    arguments = parser.parse_args()
    start = time.time()

    # Read the cell views
    paths = arguments.liberty
    if not paths:
        root = os.environ.get("PDK_ROOT")
        if not root:
            give_up("PDK_ROOT is not set and no --liberty was given")
        paths = sorted(path for pattern in DEFAULT_LIBERTY for path in glob.glob(os.path.join(root, pattern)))
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            give_up(f"no Liberty file {path}")
        read_liberty(path, cells)
    classify(cells)
    report(f"read {len(cells)} cells from {len(paths)} Liberty files")

    # Read the netlist
    if not os.path.isfile(arguments.netlist):
        give_up(f"no netlist {arguments.netlist}")
    netlist = read_netlist(arguments.netlist, arguments.top)
    design = Design(netlist, cells)
    sequential = [index for index, instance in enumerate(netlist.instances)
                  if cells[instance.cell].kind in ("flop", "gate", "macro")]
    flops = [index for index in sequential if design.kind(index) == "flop"]
    report(f"read {len(netlist.instances)} instances, {len(flops)} flip-flops")

    # Find each clock domain
    memo = {}
    domains = {}
    unresolved = []
    for index in sequential:
        domain = design.domain(index, memo)
        domains[index] = domain
        if design.kind(index) == "flop" and (domain is None or domain not in netlist.inputs):
            unresolved.append(f"{netlist.instances[index].name} ({domain or 'no clock'})")
    if unresolved:
        for line in unresolved[:20]:
            report(f"clock not traced to a port: {line}")
        give_up(f"{len(unresolved)} flip-flops have no clock port")
    clock_names = sorted({domain for domain in domains.values() if domain in netlist.inputs})
    bit_of = {name: 1 << position for position, name in enumerate(clock_names)}
    counts = ", ".join(f"{sum(1 for index in flops if domains[index] == name)} on {name}" for name in clock_names)
    report(f"clock domains: {counts}")

    # Find live asynchronous resets
    live = set()
    for index in flops:
        instance = netlist.instances[index]
        for pin, level in cells[instance.cell].reset_pins:
            bits = instance.pins.get(pin, [])
            if not bits or level is None or design.constant(bits[0]) != level:
                live.add(index)
    report(f"{len(live)} flip-flops have a live asynchronous reset")

    # Mark the domains that each net reaches through combinational cells
    def sink_mask(index, pin):
        if index < 0:
            return None
        cell = cells[netlist.instances[index].cell]
        if cell.kind in ("flop", "macro"):
            if pin in cell.clock_pins:
                return 0
            return bit_of.get(domains.get(index), 0)
        if cell.kind == "gate":
            return 0 if pin == cell.gate_clock else bit_of.get(domains.get(index), 0)
        return None

    def fanout(bit):
        for index, pin in design.loads.get(bit, ()):
            if index < 0:
                yield pin
                continue
            instance = netlist.instances[index]
            cell = cells[instance.cell]
            if cell.kind in ("comb", "buffer", "inverter"):
                for output in cell.outputs:
                    yield from instance.pins.get(output, ())

    reach = {}
    for index in flops:
        for output in cells[netlist.instances[index].cell].outputs:
            for root in netlist.instances[index].pins.get(output, ()):
                stack = [(root, False)]
                while stack:
                    bit, expanded = stack.pop()
                    if bit in reach and not expanded:
                        continue
                    if not expanded:
                        reach[bit] = None
                        stack.append((bit, True))
                        stack.extend((child, False) for child in fanout(bit) if child not in reach)
                        continue
                    mask = 0
                    for load, pin in design.loads.get(bit, ()):
                        own = sink_mask(load, pin)
                        if own:
                            mask |= own
                    for child in fanout(bit):
                        mask |= reach.get(child) or 0
                    reach[bit] = mask

    # Compare each flop's domain with the domains it feeds
    crossing = []
    failures = []
    for index in flops:
        instance = netlist.instances[index]
        mask = 0
        for output in cells[instance.cell].outputs:
            for bit in instance.pins.get(output, ()):
                mask |= reach.get(bit) or 0
        if mask & ~bit_of[domains[index]]:
            crossing.append(index)
            if index in live:
                failures.append(index)
    report(f"{len(crossing)} flip-flops feed another clock domain")

    # Find the registers that load the crossing registers, and the flops
    # that load those, each through combinational cells only
    def data_pins(index):
        cell = cells[netlist.instances[index].cell]
        resets = {pin for pin, _ in cell.reset_pins}
        return [pin for pin in cell.inputs if pin not in cell.clock_pins and pin not in resets]

    def register_of(index):
        return re.sub(r"(\[\d+\])?\$.*$", "", netlist.instances[index].name)

    width = {}
    for index in flops:
        width[register_of(index)] = width.get(register_of(index), 0) + 1

    # Walk from the widest registers first, so that a flop that loads several
    # registers is named with a wide one
    def loaders(roots):
        found = {}
        seen = set()
        for root in sorted(roots, key=lambda index: -width[register_of(index)]):
            instance = netlist.instances[root]
            stack = [bit for pin in data_pins(root) for bit in instance.pins.get(pin, ())]
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit in design.aliases:
                    stack.append(design.aliases[bit])
                    continue
                driver = design.drivers.get(bit)
                if driver is None:
                    continue
                index, _ = driver
                kind = design.kind(index)
                if kind == "flop":
                    found.setdefault(index, root)
                elif kind in ("comb", "buffer", "inverter"):
                    driver_instance = netlist.instances[index]
                    for pin in cells[driver_instance.cell].inputs:
                        stack.extend(driver_instance.pins.get(pin, ()))
        return found

    crossing_set = set(crossing)
    read_sources = {index: root for index, root in loaders(crossing).items() if index not in crossing_set}
    step_sources = {index: root for index, root in loaders(read_sources).items()
                    if index not in crossing_set and index not in read_sources}
    report(f"{len(read_sources)} flip-flops load them, and {len(step_sources)} flip-flops load those")

    # Registers among those that hold their value, such as counters, are read
    # as a whole too, so the flops that step them are checked as well
    held = [index for index in sorted(step_sources) if index in loaders([index])]
    covered = crossing_set | set(read_sources) | set(step_sources)
    state_sources = {index: root for index, root in loaders(held).items() if index not in covered}
    report(f"{len(held)} of those hold their value, and {len(state_sources)} more flip-flops step them")

    # A one-bit register that samples a flop with an asynchronous reset can
    # only go metastable, and has a cycle to resolve before it is used, as in
    # a synchronizer. A register of several bits can load a mix of two values.
    torn = []
    synchronized = 0
    for sources in (read_sources, step_sources, state_sources):
        for index in sorted(sources):
            if index not in live:
                continue
            if width[register_of(sources[index])] > 1:
                torn.append((index, sources[index]))
            else:
                synchronized += 1

    # Name the flops that a failing flop feeds
    def destinations(index):
        own = domains[index]
        found = []
        seen = set()
        stack = [bit for output in cells[netlist.instances[index].cell].outputs
                 for bit in netlist.instances[index].pins.get(output, ())]
        while stack and len(found) < DESTINATIONS_LISTED:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin in design.loads.get(bit, ()):
                if load >= 0 and sink_mask(load, pin) and domains.get(load) != own:
                    found.append(netlist.instances[load].name)
            stack.extend(fanout(bit))
        return found

    elapsed = time.time() - start
    for index in failures:
        instance = netlist.instances[index]
        targets = ", ".join(destinations(index))
        report(f"FAIL {instance.name} ({domains[index]}) has a live asynchronous reset and feeds {targets}")
    # Name each failing register once, with its bit count
    groups = {}
    for index, target in torn:
        groups.setdefault(register_of(index), []).append((index, target))
    for register, members in list(groups.items())[:120]:
        index, target = members[0]
        report(f"FAIL {register} ({len(members)} bits, {domains[index]}) has a live asynchronous reset "
               f"and loads {netlist.instances[target].name}, which another domain reads")
    if failures or torn:
        if failures:
            report(f"FAIL {len(failures)} of {len(crossing)} flip-flops read by another domain "
                   f"have a live asynchronous reset")
        if torn:
            report(f"FAIL {len(torn)} flip-flops with a live asynchronous reset load a register "
                   f"that another domain reads ({elapsed:.1f} s)")
        return 1
    report(f"PASS {len(crossing)} flip-flops feed another domain, none has a live asynchronous reset, and "
           f"of the {len(read_sources) + len(step_sources) + len(state_sources)} flip-flops that load them "
           f"only {synchronized} with one load a one-bit register; {len(flops)} flip-flops, {len(live)} with live resets ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
