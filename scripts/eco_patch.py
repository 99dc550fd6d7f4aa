#!/usr/bin/env python3
# Functional patch between two netlists
"""Find the gates that turn the routed netlist into the patched one.

Both netlists are simulated with the same random values on every input port
and register output, so that a net of the patched netlist can be matched to
any net of the routed one with the same values. Each register input, clock
gate enable, SRAM input and output port whose values differ is rebuilt from
the patched netlist, down to the first matched nets. The routed netlist's
gates that then drive nothing are removed, or with --keep-dead left in place
with their wires.

The result is a Tcl file of lists that the layout's patch stage reads: new
nets, new cells with their connections and a placement hint, pins to move
to other nets, and cells to remove.
"""

import argparse
import hashlib
import heapq
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
STRUCTURED = WIDTH // 4
TRUSTED = 128
RANDOM = WIDTH - STRUCTURED
MASK = (1 << WIDTH) - 1

# Functional mode: scan off
CONSTANT_INPUTS = {"scan_en": 0, "scan_mode": 0}


# ---------------------------------------------------------------------------
# Liberty

def parse_liberty(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: function}, "kind": k}}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            kind = "comb"
            if re.search(r"\bff\s*\(|\blatch\s*\(|statetable|clock_gating_integrated_cell|memory\s*\(", body):
                kind = "seq"
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment.split("\n    pin")[0])
                    outputs[pin_name] = function.group(1) if function else None
            if name.startswith("RM_"):
                kind = "seq"
            cells[name] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    return cells


def informative(value):
    """Values with few ones or few zeros match unrelated logic by chance."""
    ones = bin(value).count("1")
    return TRUSTED <= ones <= WIDTH - TRUSTED


def is_input(info, pin):
    return pin.split("[")[0] in info["inputs"]


def is_output(info, pin):
    return pin.split("[")[0] in info["outputs"]


def compile_function(text):
    """Turn a Liberty function into a Python expression over pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01]", text.replace(" ", " "))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "!":
            value = "(MASK ^ %s)" % primary()
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, xor_term())
        return value

    result = expression()
    return eval("lambda v: " + result, {"MASK": MASK})


# ---------------------------------------------------------------------------
# Netlist

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = self._statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                self._ports(keyword, words[1])
            elif keyword in ("wire", "inout"):
                continue
            elif keyword == "assign":
                raise SystemExit("eco_patch: assign statements are not handled: " + statement[:80])
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        statements = []
        current = []
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                end = index
                while end < length and not body[end].isspace():
                    end += 1
                current.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return statements

    def _ports(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = (match.group(3) if match else text).split(",")
        for name in names:
            name = name.strip()
            if not name:
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("eco_patch: unparsed statement: " + statement[:120])
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
            text = pin.group(2)
            if not text:
                continue
            if text.startswith("{"):
                nets = split_concatenation(text[1:-1])
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin.group(1), index)] = net
            else:
                pins[pin.group(1)] = normal(text)
        self.instances[normal(name)] = (cell, pins)


def split_concatenation(text):
    nets = []
    for item in re.findall(r"\\\S+|[^,\s]+", text):
        nets.append(normal(item))
    return nets


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def _generator(*parts):
    text = "\0".join(parts)
    return random.Random(int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little"))


# Byte values at the ends of runs of ones and zeros
CORNERS = sorted({(1 << bits) - 1 for bits in range(9)} | {0xFF ^ ((1 << bits) - 1) for bits in range(9)}
                 | {1 << bits for bits in range(8)})

_shared_bases = {}
_group_values = {}


def _structured_bits(key, salt):
    """Bits of the last quarter of the patterns, drawn byte by byte.

    Every bus is cut into bytes, and in each pattern every byte takes a value
    near one base value that all buses share, a value next to a run of ones
    or zeros, or a random one. Compares and sums of two buses (a count
    against its limit, a count plus one) then meet their edge cases and long
    carries often, which independent random bits almost never do.
    """
    name = key.split(":", 1)[1].rsplit("/", 1)[0]
    match = re.match(r"(.*)\[(\d+)\]$", name)
    stem, index = (match.group(1), int(match.group(2))) if match else (name, 0)
    group = (salt, stem, index // 8)
    if group not in _group_values:
        if salt not in _shared_bases:
            generator = _generator("base", salt)
            _shared_bases[salt] = [generator.getrandbits(8) for _ in range(STRUCTURED)]
        bases = _shared_bases[salt]
        generator = _generator("group", salt, stem, str(index // 8))
        values = []
        for base in bases:
            draw = generator.random()
            if draw < 0.2:
                values.append(generator.getrandbits(8))
            elif draw < 0.5:
                values.append((generator.choice(CORNERS) + generator.randint(-1, 1)) & 0xFF)
            else:
                values.append((base + generator.randint(-2, 2)) & 0xFF)
        _group_values[group] = values
    bit = index % 8
    text = "".join("1" if (value >> bit) & 1 else "0" for value in reversed(_group_values[group]))
    return int(text, 2)


def source_value(key, salt=""):
    """Random values of one source.

    The first three quarters are a third uniform, a third sparse and a third
    dense bits. The last quarter is drawn by bytes of buses.
    """
    generator = _generator(salt, key)
    third = RANDOM // 3
    uniform = generator.getrandbits(RANDOM)
    sparse = generator.getrandbits(RANDOM) & generator.getrandbits(RANDOM) & generator.getrandbits(RANDOM)
    dense = generator.getrandbits(RANDOM) | generator.getrandbits(RANDOM) | generator.getrandbits(RANDOM)
    low = (1 << third) - 1
    middle = ((1 << (2 * third)) - 1) ^ low
    high = ((1 << RANDOM) - 1) ^ low ^ middle
    bits = (uniform & low) | (sparse & middle) | (dense & high)
    return bits | (_structured_bits(key, salt) << RANDOM)


class Simulation:
    """Values of every net, with register outputs and inputs as sources."""

    def __init__(self, netlist, library, zero=(), salt=""):
        self.netlist = netlist
        self.library = library
        self.zero = set(zero)
        self.salt = salt
        self.order = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.value = {}
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            info = library.get(cell)
            if info is None:
                raise SystemExit("eco_patch: no Liberty view of cell " + cell)
            for pin, net in pins.items():
                if is_output(info, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self._run()

    def is_sequential(self, name):
        return self.library[self.netlist.instances[name][0]]["kind"] == "seq"

    def _run(self):
        netlist = self.netlist
        for port in netlist.inputs:
            base = port.split("[")[0]
            if base in CONSTANT_INPUTS:
                self.value[port] = MASK if CONSTANT_INPUTS[base] else 0
            else:
                self.value[port] = source_value("port:" + port, self.salt)
        pending = {}
        ready = []
        for name, (cell, pins) in netlist.instances.items():
            info = self.library[cell]
            if info["kind"] == "seq":
                for pin, net in pins.items():
                    if is_output(info, pin):
                        if name in self.zero:
                            self.value[net] = 0
                        else:
                            self.value[net] = source_value("reg:%s/%s" % (register_key(name), pin), self.salt)
                continue
            if not info["outputs"]:
                continue
            inputs = [net for pin, net in pins.items() if is_input(info, pin)]
            pending[name] = len(inputs)
        # Count the inputs that are not known yet
        waiting = defaultdict(list)
        for name in list(pending):
            cell, pins = netlist.instances[name]
            info = self.library[cell]
            count = 0
            for pin, net in pins.items():
                if is_input(info, pin):
                    if net not in self.value:
                        if net not in self.driver:
                            self.value[net] = 0
                        else:
                            waiting[net].append(name)
                            count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            self.order.append(name)
            cell, pins = netlist.instances[name]
            info = self.library[cell]
            values = {pin: self.value[net] for pin, net in pins.items() if is_input(info, pin)}
            for pin, function in info["outputs"].items():
                net = pins.get(pin)
                if net is None or function is None:
                    continue
                key = (cell, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(function)
                self.value[net] = self.functions[key](values) & MASK
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        for net in self.loads:
            self.value.setdefault(net, 0)
        if done != len(pending):
            stuck = [name for name, count in pending.items() if count]
            raise SystemExit("eco_patch: %d gates never evaluated (a loop?), e.g. %s" % (len(stuck), stuck[:3]))


def register_key(name):
    """Registers keep their names through the flow, less the mapper's suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def sinks(simulation):
    """Observed pins: register and clock gate inputs, SRAM inputs and output ports."""
    netlist = simulation.netlist
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        info = simulation.library[cell]
        if info["kind"] != "seq":
            continue
        for pin, net in pins.items():
            if not is_input(info, pin) or pin in ("CLK", "CLKA", "A_CLK", "SCD", "SCE"):
                continue
            if cell.startswith("RM_") and "CLK" in pin:
                continue
            result["%s/%s" % (register_key(name), pin)] = (net, name, pin)
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            result["port:" + port] = (port, None, port)
    return result


# ---------------------------------------------------------------------------
# Placement of the routed netlist

def read_locations(def_path):
    """Instance origins from the DEF's COMPONENTS, in microns."""
    locations = {}
    units = 1000.0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                parts = line.split()
                name = parts[1].replace("\\", "")
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return locations


# ---------------------------------------------------------------------------
# Patch

def buffer_like(library, cell):
    info = library[cell]
    outputs = list(info["outputs"].values())
    return info["kind"] == "comb" and len(info["inputs"]) == 1 and outputs == [info["inputs"][0]]


def build_patch(arguments, library, routed, patched, old, new, locations, forced):
    """Work out the patch; the observed pins in forced get their cones copied."""
    old_sinks = sinks(old)
    new_sinks = sinks(new)

    # New registers: patched-netlist sequential cells missing from the routed one
    routed_registers = {register_key(name) for name in routed.instances if old.is_sequential(name)}
    new_registers = [name for name in patched.instances
                     if new.is_sequential(name) and register_key(name) not in routed_registers]

    # Nets that the new registers reach
    tainted = set()
    queue = [net for name in new_registers for pin, net in patched.instances[name][1].items()
             if is_output(library[patched.instances[name][0]], pin)]
    while queue:
        net = queue.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for load_name, _ in new.loads.get(net, []):
            if not new.is_sequential(load_name):
                cell, pins = patched.instances[load_name]
                queue.extend(n for p, n in pins.items() if is_output(library[cell], p))

    # Pins that differ, and pins behind the new registers whose values are
    # too one-sided to show a difference
    changed = []
    added_sinks = []
    for key, (net, name, pin) in sorted(new_sinks.items()):
        if key not in old_sinks:
            added_sinks.append(key)
            continue
        old_net = old_sinks[key][0]
        if old.value[old_net] != new.value[net]:
            changed.append(key)
        elif net in tainted and not informative(new.value[net]):
            changed.append(key)
    removed_sinks = sorted(set(old_sinks) - set(new_sinks))
    print("eco_patch: %d observed pins differ, %d are new, %d are gone"
          % (len(changed), len(added_sinks), len(removed_sinks)), flush=True)

    # Index the routed netlist's nets by value
    by_value = defaultdict(list)
    for net, value in old.value.items():
        if net in old.driver or net in routed.inputs:
            by_value[value].append(net)

    # Substitute changed signals inside the routed logic
    # With the new registers at 0 the patched netlist behaves as the routed
    # one, so a patched net whose values then equal a routed net's is that
    # net's new version. A load of the routed net moves to the new version
    # when that brings the observed pins closer to the patched netlist and
    # moves no observed pin away from it.
    reference = Simulation(patched, library, zero=new_registers)
    modified = {}
    for net, value in new.value.items():
        driver = new.driver.get(net)
        if driver is None or new.is_sequential(driver[0]) or value in by_value:
            continue
        off = reference.value.get(net)
        if off is None or off == value or off in (0, MASK):
            continue
        if informative(off) and (off in by_value or (MASK ^ off) in by_value):
            modified[net] = off

    def input_nets(instances, name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if is_input(library[cell], pin)]

    # Try first the new versions that most differing pins depend on
    reach = defaultdict(int)
    for key in changed:
        seen = set()
        queue = [new_sinks[key][0]]
        while queue:
            net = queue.pop()
            if net in seen or new.value[net] in by_value:
                continue
            seen.add(net)
            if net in modified:
                reach[net] += 1
            driver = new.driver.get(net)
            if driver and not new.is_sequential(driver[0]):
                queue.extend(input_nets(patched.instances, driver[0]))
    frontier = sorted(reach, key=lambda net: -reach[net])
    print("eco_patch: %d patched nets are new versions of routed ones, %d feed differing pins"
          % (len(modified), len(frontier)), flush=True)

    value = dict(old.value)
    position = {name: index for index, name in enumerate(old.order)}
    sink_of = {}
    port_sink = {}
    for key, (net, name, pin) in old_sinks.items():
        if name is None:
            port_sink[net] = key
        else:
            sink_of[(name, pin)] = key
    target = {key: new.value[new_sinks[key][0]] for key in old_sinks if key in new_sinks}
    override = {}

    def pin_value(name, pin, net):
        if (name, pin) in override:
            new_net, inverted = override[(name, pin)]
            return (MASK ^ new.value[new_net]) if inverted else new.value[new_net]
        return value[net]

    def distance(key):
        net, name, pin = old_sinks[key]
        current = pin_value(name, pin, net) if name else value[net]
        return bin(current ^ target[key]).count("1") if key in target else 0

    distance_now = {key: distance(key) for key in target}

    def propagate(starts, undo):
        heap = [(position[name], name) for name in starts if name in position]
        heapq.heapify(heap)
        touched = set()
        seen = set()
        while heap:
            _, name = heapq.heappop(heap)
            if name in seen:
                continue
            seen.add(name)
            cell, pins = routed.instances[name]
            info = library[cell]
            values = {pin: pin_value(name, pin, net) for pin, net in pins.items() if is_input(info, pin)}
            for pin, function in info["outputs"].items():
                net = pins.get(pin)
                if net is None or function is None:
                    continue
                result = old.functions[(cell, pin)](values) & MASK
                if result == value[net]:
                    continue
                undo.append((net, value[net]))
                value[net] = result
                if net in port_sink:
                    touched.add(port_sink[net])
                for load_name, load_pin in old.loads.get(net, []):
                    if (load_name, load_pin) in override:
                        continue
                    if old.is_sequential(load_name):
                        if (load_name, load_pin) in sink_of:
                            touched.add(sink_of[(load_name, load_pin)])
                    else:
                        heapq.heappush(heap, (position[load_name], load_name))
        return touched

    def try_moves(loads, net, inverted):
        """Move a group of loads to a new version, or leave them as they were."""
        undo = []
        touched = set()
        starts = []
        for load_name, load_pin in loads:
            override[(load_name, load_pin)] = (net, inverted)
            if old.is_sequential(load_name):
                touched.add(sink_of[(load_name, load_pin)])
            else:
                starts.append(load_name)
        touched |= propagate(starts, undo)
        after = {key: distance(key) for key in touched if key in distance_now}
        broken = any(distance_now[key] == 0 and after[key] > 0 for key in after)
        gain = sum(distance_now[key] - after[key] for key in after)
        if broken or gain <= 0:
            for load in loads:
                del override[load]
            for changed_net, previous in reversed(undo):
                value[changed_net] = previous
            return False
        distance_now.update(after)
        for load_name, load_pin in loads:
            substitutions.append((load_name, load_pin, net, inverted))
        return True

    substitutions = []
    for net in frontier:
        off = modified[net]
        candidates = [(candidate, False) for candidate in by_value.get(off, [])]
        candidates += [(candidate, True) for candidate in by_value.get(MASK ^ off, [])]
        if len(candidates) > 64:
            continue

        # Move whole buffer trees first: roots ahead of their copies, and
        # buffers ahead of the other loads
        def buffered(name):
            return buffer_like(library, routed.instances[name][0])

        candidates.sort(key=lambda item: item[0] in old.driver and buffered(old.driver[item[0]][0]))
        for candidate, inverted in candidates:
            loads = [(load_name, load_pin) for load_name, load_pin in old.loads.get(candidate, [])
                     if (load_name, load_pin) not in override
                     and (not old.is_sequential(load_name) or (load_name, load_pin) in sink_of)]
            loads.sort(key=lambda load: not (not old.is_sequential(load[0]) and buffered(load[0])))
            left = [load for load in loads if not try_moves([load], net, inverted)]
            if len(left) > 1:
                try_moves(left, net, inverted)
    changed = [key for key in changed if distance_now.get(key, 1) > 0]
    changed += sorted(key for key in forced if key not in changed and key in old_sinks)
    print("eco_patch: %d loads moved to new versions, %d observed pins still differ"
          % (len(substitutions), len(changed)), flush=True)

    # Match against the routed logic as patched so far, less the nets behind
    # a moved load, which a copied gate could otherwise close a loop through
    downstream = set()
    queue = [name for name, _, _, _ in substitutions]
    while queue:
        name = queue.pop()
        if old.is_sequential(name):
            continue
        cell, pins = routed.instances[name]
        for pin, net in pins.items():
            if is_output(library[cell], pin) and net not in downstream:
                downstream.add(net)
                queue.extend(load for load, _ in old.loads.get(net, []))
    by_value = defaultdict(list)
    for net, net_value in value.items():
        if (net in old.driver or net in routed.inputs) and net not in downstream:
            by_value[net_value].append(net)

    # Walk the patched cones down to matched nets
    copied = {}
    resolved = {}

    def resolve(net, copy=False, strict=False):
        # A strict walk copies every gate behind the new registers, so that the
        # cone of a pin that failed a check matches routed nets only outside
        # the change
        strict_copy = strict and net in tainted and net in new.driver \
            and not new.is_sequential(new.driver[net][0])
        if net in resolved and not (strict_copy and resolved[net][0] != "new"):
            if strict and resolved[net][0] == "new" and net in new.driver:
                driver_name = new.driver[net][0]
                if not new.is_sequential(driver_name) and driver_name not in strict_done:
                    strict_done.add(driver_name)
                    cell, pins = patched.instances[driver_name]
                    for pin, input_net in pins.items():
                        if is_input(library[cell], pin):
                            resolve(input_net, strict=True)
            return resolved[net]
        value = None if copy or strict_copy else new.value[net]
        if net in new.driver:
            driver_name = new.driver[net][0]
            if new.is_sequential(driver_name) and driver_name in new_registers:
                resolved[net] = ("new", net)
                return resolved[net]
        if value is not None and not informative(value) and net in new.driver \
                and not new.is_sequential(new.driver[net][0]):
            value = None
        if value in by_value:
            resolved[net] = ("old", by_value[value])
            return resolved[net]
        if value is not None and (MASK ^ value) in by_value:
            resolved[net] = ("inverted", by_value[MASK ^ value])
            return resolved[net]
        if net not in new.driver:
            raise SystemExit("eco_patch: unmatched undriven net " + net)
        driver_name = new.driver[net][0]
        if new.is_sequential(driver_name):
            raise SystemExit("eco_patch: register output %s has no match in the routed netlist" % net)
        resolved[net] = ("new", net)
        if driver_name not in copied or (strict and driver_name not in strict_done):
            copied[driver_name] = True
            if strict:
                strict_done.add(driver_name)
            cell, pins = patched.instances[driver_name]
            for pin, input_net in pins.items():
                if is_input(library[cell], pin):
                    resolve(input_net, strict=strict)
        return resolved[net]

    strict_done = set()

    for _, _, net, _ in substitutions:
        resolve(net, copy=True)
    for key in changed + added_sinks:
        resolve(new_sinks[key][0], strict=key in forced)
    for name in new_registers:
        cell, pins = patched.instances[name]
        for pin, net in pins.items():
            if is_input(library[cell], pin) and pin != "CLK":
                resolve(net)

    # Nets to create: outputs of copied gates and new registers
    # New registers' outputs keep the patched netlist's names, which are the
    # registers' own, so that equivalence and sign-off pair them by name
    new_nets = {}
    for name in list(copied) + new_registers:
        cell, pins = patched.instances[name]
        for pin, net in pins.items():
            if is_output(library[cell], pin):
                new_nets[net] = net if name in new_registers else arguments.prefix + "n%d" % len(new_nets)

    # Place hints: each new cell near the routed pins that it feeds
    hint = {}
    seeds = [(old_sinks[key][1], new_sinks[key][0]) for key in changed]
    seeds += [(name, net) for name, _, net, _ in substitutions]
    for name, seed in seeds:
        if name is not None and name in locations:
            queue = [seed]
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen or resolved.get(current, ("old",))[0] != "new":
                    continue
                seen.add(current)
                driver_name = new.driver.get(current, (None,))[0]
                if driver_name is None:
                    continue
                hint.setdefault(driver_name, []).append(locations[name])
                cell, pins = patched.instances[driver_name]
                queue.extend(n for p, n in pins.items() if is_input(library[cell], p))
    fanin_hint = {}
    for name in list(copied) + new_registers:
        cell, pins = patched.instances[name]
        points = []
        for pin, net in pins.items():
            if is_input(library[cell], pin) and resolved.get(net, ("x",))[0] == "old":
                candidates = resolved[net][1]
                if len(candidates) <= 4:
                    for candidate in candidates:
                        driver = old.driver.get(candidate)
                        if driver and driver[0] in locations:
                            points.append(locations[driver[0]])
        fanin_hint[name] = points

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    place = {}
    for name in list(copied) + new_registers:
        points = hint.get(name, []) or fanin_hint.get(name, [])
        place[name] = centre(points) if points else None
    for _ in range(20):
        for name in list(copied) + new_registers:
            cell, pins = patched.instances[name]
            neighbours = []
            for pin, net in pins.items():
                if net in new_nets:
                    for load_name, _ in new.loads.get(net, []):
                        if place.get(load_name):
                            neighbours.append(place[load_name])
                    driver = new.driver.get(net)
                    if driver and driver[0] != name and place.get(driver[0]):
                        neighbours.append(place[driver[0]])
            points = hint.get(name, []) + fanin_hint.get(name, []) + neighbours
            if points:
                place[name] = centre(points)

    inverted_of = {}
    inverter_cells = []
    extra_loads = defaultdict(int)

    def routed_net(net, near):
        kind, payload = resolved[net]
        if kind == "new":
            return new_nets[payload]
        candidates = payload

        def distance(candidate):
            driver = old.driver.get(candidate)
            if driver and driver[0] in locations:
                x, y = locations[driver[0]]
                return abs(x - near[0]) + abs(y - near[1])
            return 1e12
        # Prefer a copy of the net with room under the fanout limit
        roomy = [candidate for candidate in candidates
                 if len(old.loads.get(candidate, [])) + extra_loads[candidate] < arguments.max_fanout]
        pool = roomy or candidates
        chosen = pool[0] if len(pool) == 1 or near is None else min(pool, key=distance)
        if kind == "old":
            extra_loads[chosen] += 1
            return chosen

        # Invert a routed net once, next to its driver
        if chosen not in inverted_of:
            output = arguments.prefix + "ni%d" % len(inverted_of)
            inverted_of[chosen] = output
            driver = old.driver.get(chosen)
            location = locations.get(driver[0]) if driver else near
            inverter_cells.append((arguments.prefix + "gi%d" % len(inverter_cells), arguments.inverter,
                                   [("A", chosen), ("Y", output)], location, None))
        return inverted_of[chosen]

    # New cells and their connections
    new_cells = []
    for name in list(copied) + new_registers:
        cell, pins = patched.instances[name]
        connections = []
        for pin, net in pins.items():
            if pin == "CLK" and name in new_registers:
                continue
            if is_output(library[cell], pin):
                connections.append((pin, new_nets[net]))
            else:
                connections.append((pin, routed_net(net, place[name])))
        master = cell
        if name in new_registers:
            master = arguments.scan_flop
            instance_name = name
        else:
            instance_name = arguments.prefix + "g%d" % len(new_cells)
        new_cells.append((instance_name, master, connections, place[name], name))

    # Pins of the routed netlist that move to new nets, ahead of their hold
    # buffers: walk back through single-load buffers
    # Inverters for loads that take a new version inverted
    inverter_of = {}
    for name, pin, net, inverted in substitutions:
        if inverted and net not in inverter_of:
            output = arguments.prefix + "n%d" % len(new_nets)
            new_nets["~" + net] = output
            inverter_of[net] = output
            location = locations.get(name)
            new_cells.append((arguments.prefix + "g%d" % len(new_cells), arguments.inverter,
                              [("A", routed_net(net, None)), ("Y", output)], location, None))
    moves = [(name, pin, inverter_of[net] if inverted else routed_net(net, None))
             for name, pin, net, inverted in substitutions]
    for key in changed:
        net, name, pin = old_sinks[key]
        target_net = new_sinks[key][0]
        target = routed_net(target_net, locations.get(name) if name else None)
        if name is None:
            moves.append(("port", key[5:], target))
            continue
        load_name, load_pin = name, pin
        current = net
        while current in old.driver and len(old.loads[current]) == 1:
            driver_name, _ = old.driver[current]
            driver_cell = routed.instances[driver_name][0]
            if not buffer_like(library, driver_cell):
                break
            input_pin = library[driver_cell]["inputs"][0]
            load_name, load_pin = driver_name, input_pin
            current = routed.instances[driver_name][1][input_pin]
        moves.append((load_name, load_pin, target))

    new_cells += inverter_cells

    # Sweep the gates left without loads, routed and new alike, on the
    # connections as patched
    connections_of = {name: dict(pins) for name, (cell, pins) in routed.instances.items()}
    cell_of = {name: cell for name, (cell, pins) in routed.instances.items()}
    for load_name, load_pin, target in moves:
        if load_name != "port":
            connections_of[load_name][load_pin] = target
    for name, master, connections, _, _ in new_cells:
        connections_of[name] = dict(connections)
        cell_of[name] = master
    loads_of = defaultdict(set)
    driver_of = {}
    for name, pins in connections_of.items():
        info = library[cell_of[name]]
        for pin, net in pins.items():
            if is_output(info, pin):
                driver_of[net] = name
            else:
                loads_of[net].add((name, pin))
    outputs = set(routed.outputs)
    gone = set()
    queue = list(connections_of)
    while queue:
        name = queue.pop()
        if name in gone or library[cell_of[name]]["kind"] == "seq":
            continue
        info = library[cell_of[name]]
        driven = [net for pin, net in connections_of[name].items() if is_output(info, pin)]
        if not driven or any(loads_of[net] or net in outputs for net in driven):
            continue
        gone.add(name)
        for pin, net in connections_of[name].items():
            if not is_output(info, pin):
                loads_of[net].discard((name, pin))
                if net in driver_of:
                    queue.append(driver_of[net])
    removed = [name for name in routed.instances if name in gone]
    new_cells = [cell for cell in new_cells if cell[0] not in gone]
    moves = [move for move in moves if move[0] == "port" or move[0] not in gone]
    unused = {net for net in list(new_nets.values()) + list(inverted_of.values()) if net in driver_of and driver_of[net] in gone}
    for key in [key for key, net in new_nets.items() if net in unused]:
        del new_nets[key]
    for key in [key for key, net in inverted_of.items() if net in unused]:
        del inverted_of[key]

    return (new_nets, inverted_of, new_cells, moves, removed, changed, added_sinks, removed_sinks,
            new_registers, copied, connections_of, cell_of, gone)


class PatchedNetlist:
    """The routed netlist with a patch applied, for a second simulation."""

    def __init__(self, routed, connections_of, cell_of, gone):
        self.inputs = routed.inputs
        self.outputs = routed.outputs
        self.instances = {name: (cell_of[name], connections_of[name])
                          for name in connections_of if name not in gone}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--scan-flop", required=True, help="scan twin of the patched netlist's flops")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--keep-dead", action="store_true",
                        help="leave the routed gates that drive nothing after the patch in place")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = parse_liberty(arguments.liberty)
    print("eco_patch: reading the netlists", flush=True)
    routed = Netlist(arguments.routed)
    patched = Netlist(arguments.patched)
    print("eco_patch: simulating %d and %d cells with %d patterns"
          % (len(routed.instances), len(patched.instances), WIDTH), flush=True)
    old = Simulation(routed, library)
    new = Simulation(patched, library)
    locations = read_locations(arguments.routed_def)

    # Check the patch on values it was not worked out on, and copy the
    # whole cone of every observed pin that still differs
    forced = set()
    for attempt in range(1, 5):
        (new_nets, inverted_of, new_cells, moves, removed, changed, added_sinks, removed_sinks,
         new_registers, copied, connections_of, cell_of, gone) = build_patch(
            arguments, library, routed, patched, old, new, locations, forced)
        patched_routed = PatchedNetlist(routed, connections_of, cell_of, gone)
        failing = set()
        for salt in ("check one ", "check two "):
            check_old = Simulation(patched_routed, library, salt=salt)
            check_new = Simulation(patched, library, salt=salt)
            old_observed = sinks(check_old)
            for key, (net, name, pin) in sinks(check_new).items():
                if key in old_observed and check_old.value[old_observed[key][0]] != check_new.value[net]:
                    failing.add(key)
        print("eco_patch: check %d, %d observed pins differ on fresh values" % (attempt, len(failing)), flush=True)
        if not failing:
            break
        if failing <= forced:
            raise SystemExit("eco_patch: copied cones still differ: %s" % sorted(failing)[:5])
        forced |= failing
    else:
        raise SystemExit("eco_patch: the patch still differs after %d checks" % attempt)

    # Write the patch
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s and %s; do not edit\n"
                  % (arguments.routed, arguments.patched))
        out.write("set eco_nets {\n")
        for net in list(new_nets.values()) + list(inverted_of.values()):
            out.write("  %s\n" % net)
        out.write("}\nset eco_cells {\n")
        for instance_name, master, connections, location, source in new_cells:
            x, y = location if location else (-1, -1)
            pairs = " ".join("%s {%s}" % (pin, net) for pin, net in connections)
            out.write("  {{%s} %s %.3f %.3f {%s}}\n" % (instance_name, master, x, y, pairs))
        out.write("}\nset eco_moves {\n")
        for load_name, load_pin, target in moves:
            out.write("  {{%s} %s {%s}}\n" % (load_name, load_pin, target))
        out.write("}\nset eco_clocks {\n")
        for name in new_registers:
            clock_net = patched.instances[name][1]["CLK"]
            if clock_net not in patched.inputs:
                raise SystemExit("eco_patch: new register %s is clocked by %s, not by a clock port"
                                 % (name, clock_net))
            out.write("  {%s} %s\n" % (name, clock_net))
        out.write("}\nset eco_removed {\n")
        for name in ([] if arguments.keep_dead else removed):
            out.write("  {%s}\n" % name)
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write("observed pins that differ: %d\n" % len(changed))
        for key in changed:
            out.write("  changed %s\n" % key)
        out.write("new observed pins: %d\n" % len(added_sinks))
        for key in added_sinks:
            out.write("  new %s\n" % key)
        out.write("observed pins gone: %d\n" % len(removed_sinks))
        for key in removed_sinks:
            out.write("  gone %s\n" % key)
        out.write("new registers: %d\n" % len(new_registers))
        for name in new_registers:
            out.write("  register %s\n" % name)
        out.write("cells added: %d (%d gates, %d registers)\n"
                  % (len(new_cells), len(copied), len(new_registers)))
        if arguments.keep_dead:
            out.write("cells removed: 0\n")
            out.write("cells left in place that drive nothing: %d\n" % len(removed))
            for name in removed:
                out.write("  kept %s %s\n" % (name, routed.instances[name][0]))
        else:
            out.write("cells removed: %d\n" % len(removed))
            for name in removed:
                out.write("  removed %s %s\n" % (name, routed.instances[name][0]))
        out.write("pins moved: %d\n" % len(moves))
    if arguments.keep_dead:
        print("eco_patch: %d cells added (%d registers), %d that drive nothing left in place, %d pins moved"
              % (len(new_cells), len(new_registers), len(removed), len(moves)), flush=True)
    else:
        print("eco_patch: %d cells added (%d registers), %d removed, %d pins moved"
              % (len(new_cells), len(new_registers), len(removed), len(moves)), flush=True)
    if removed_sinks:
        print("eco_patch: observed pins missing from the patched netlist: %s" % removed_sinks[:5])
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
