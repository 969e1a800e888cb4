#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys

from spare_cells import is_spare

DESCRIPTION = (
    "Writes the scan description of one level for the chip's ATPG: every chain traced through the final netlist "
    "from its scan input to its scan output, checked against the stitcher's chain report, with the scan enable, "
    "the shift clocks and the modes' held ports and registers from the written constraints."
)

SCAN_CELL = "SDFH*"                # SI, SE, CLK, QN only: every cell inverts from SI to QN
BUFFERS = ("BUF*", "HB*")
INVERTERS = ("INV*", "CKINV*")
CLOCK_GATES = ("ICG*",)
UNSCANNED_REGISTERS = ("DFF*", "DHL*", "DLL*", "SDFL*")


class ScanError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ScanError(f"{path}: {error.strerror}")


# LEF
def read_lef_pins(paths):
    """master -> pin -> direction, and the masters of class BLOCK"""
    pins, blocks = {}, set()
    for path in paths:
        macro = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                pins.setdefault(macro, {})
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                if len(words) < 2:
                    raise ScanError(f"{path}:{number}: unparsed line: {line.strip()}")
                pins[macro][pin] = words[1]
    if not pins:
        raise ScanError(f"no cells in the LEF files {' '.join(paths)}")
    return pins, blocks


# VERILOG NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
EMPTY_INSTANCE = re.compile(r"\s*(\S+)\s+(\S+)\s*\(\s*\)\s*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}       # port -> input, output or inout
        self.ranges = {}           # vector -> (msb, lsb), ports and wires
        self.masters = {}          # instance -> master
        self.connections = {}      # instance -> pin bit -> net bit

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def constant_bits(text):
    width, value = text.lower().split("'")
    value = value.lstrip("s")
    base, digits = value[0], value[1:].replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = list("".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits))
    elif base == "o":
        bits = list("".join("xxx" if digit == "x" else format(int(digit, 8), "03b") for digit in digits))
    else:
        bits = list(format(int(digits), "b"))
    if width:
        bits = (["0"] * int(width) + bits)[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Tokens:
    def __init__(self, text, where):
        self.items = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, other = match.groups()
            if escaped is not None:
                self.items.append(("name", escaped))
            elif name is not None:
                self.items.append(("name", name))
            elif constant is not None:
                self.items.append(("constant", constant))
            elif number is not None:
                self.items.append(("number", number))
            else:
                self.items.append(("symbol", other))
        self.at = 0
        self.where = where

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise ScanError(f"{self.where}: unparsed statement near {item[1]!r}")
        self.at += 1
        return item[1]

    def done(self):
        return self.at >= len(self.items)


def expression_bits(tokens, module):
    kind, value = tokens.peek()
    if kind == "symbol" and value == "{":
        tokens.take()
        bits = expression_bits(tokens, module)
        while tokens.peek() == ("symbol", ","):
            tokens.take()
            bits += expression_bits(tokens, module)
        tokens.take("symbol", "}")
        return bits
    if kind == "constant":
        return constant_bits(tokens.take())
    if kind == "symbol" and value == ")":
        return []
    name = tokens.take("name")
    if tokens.peek() == ("symbol", "["):
        tokens.take()
        high = int(tokens.take("number"))
        low = high
        if tokens.peek() == ("symbol", ":"):
            tokens.take()
            low = int(tokens.take("number"))
        tokens.take("symbol", "]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return module.bits(name)


def read_netlist(path, top):
    """The named module of a structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = None
    found = None
    line = 1
    for statement in text.split(";"):
        where = f"{path}:{line}"
        line += statement.count("\n")
        while True:
            stripped = statement.lstrip()
            if stripped.startswith("endmodule"):
                if module is not None and module.name == top:
                    found = module
                module = None
                statement = stripped[len("endmodule"):]
                continue
            break
        if not statement.strip():
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            tokens = Tokens(statement, where)
            tokens.take("name", "module")
            module = Module(tokens.take("name"))
            if tokens.peek() == ("symbol", "("):
                tokens.take()
                while tokens.peek() != ("symbol", ")"):
                    module.ports.append(tokens.take("name"))
                    if tokens.peek() == ("symbol", ","):
                        tokens.take()
                tokens.take("symbol", ")")
            continue
        if module is None:
            raise ScanError(f"{where}: statement outside a module")
        if module.name != top:
            continue
        if head in ("input", "output", "inout", "wire"):
            tokens = Tokens(statement, where)
            tokens.take("name")
            vector = None
            if tokens.peek() == ("symbol", "["):
                tokens.take()
                msb = int(tokens.take("number"))
                tokens.take("symbol", ":")
                lsb = int(tokens.take("number"))
                tokens.take("symbol", "]")
                vector = (msb, lsb)
            while not tokens.done():
                name = tokens.take("name")
                if vector:
                    module.ranges[name] = vector
                if head != "wire":
                    module.directions[name] = head
                if tokens.peek() == ("symbol", ","):
                    tokens.take()
            continue
        if head == "assign":
            raise ScanError(f"{where}: assign statements are not read; the netlist must be cells only")
        empty = EMPTY_INSTANCE.match(statement)
        if empty:
            module.masters[empty.group(2).lstrip("\\")] = empty.group(1).lstrip("\\")
            continue
        tokens = Tokens(statement, where)
        master = tokens.take("name")
        if tokens.peek() == ("symbol", "#"):
            raise ScanError(f"{where}: parameters on instance of {master} are not read")
        instance = tokens.take("name")
        tokens.take("symbol", "(")
        pins = {}
        while tokens.peek() != ("symbol", ")"):
            tokens.take("symbol", ".")
            pin = tokens.take("name")
            tokens.take("symbol", "(")
            pins[pin] = expression_bits(tokens, module)
            tokens.take("symbol", ")")
            if tokens.peek() == ("symbol", ","):
                tokens.take()
        tokens.take("symbol", ")")
        if not tokens.done():
            raise ScanError(f"{where}: unparsed statement near {tokens.peek()[1]!r}")
        if instance in module.masters:
            raise ScanError(f"{where}: instance {instance} appears twice")
        module.masters[instance] = master
        module.connections[instance] = pins
    if found is None:
        raise ScanError(f"{path}: no module {top}")
    return found


# CONNECTIVITY
class Level:
    """One level's netlist with pin directions, its loads and drivers by net bit."""

    def __init__(self, module, lef_pins, lef_blocks, partitions):
        self.module = module
        self.partitions = partitions      # master -> Description of a partition inside this level
        self.loads = {}
        self.drivers = {}
        self.pins = {}                    # instance -> pin bit -> net bit
        for port in module.port_bits("input"):
            self.drivers[port] = ("port", port)
        self.outputs = set(module.port_bits("output"))
        for instance, connections in module.connections.items():
            master = module.masters[instance]
            if master in partitions:
                directions, widths = partitions[master].pin_directions()
            elif master in lef_pins:
                directions, widths = lef_pins[master], None
            else:
                raise ScanError(f"{instance}: cell {master} is in no LEF given")
            bit_pins = {}
            for pin, nets in connections.items():
                if not nets:
                    continue
                names = self.pin_bits(master, pin, len(nets), directions, widths, instance)
                for name, net in zip(names, nets):
                    bit_pins[name] = net
                    if net.startswith("1'b"):
                        continue
                    direction = directions.get(name)
                    if direction is None:
                        raise ScanError(f"{instance}: {master} has no pin {name}")
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            raise ScanError(f"net {net} has two drivers, {instance}/{name} among them")
                        self.drivers[net] = (instance, name)
                    elif direction == "INPUT":
                        self.loads.setdefault(net, []).append((instance, name))
            self.pins[instance] = bit_pins

    @staticmethod
    def pin_bits(master, pin, count, directions, widths, instance):
        if count == 1 and pin in directions:
            return [pin]
        if widths and pin in widths:
            msb, lsb = widths[pin]
        else:
            indices = [int(name[len(pin) + 1:-1]) for name in directions
                       if name.startswith(pin + "[") and name.endswith("]")]
            if not indices:
                raise ScanError(f"{instance}: {master} has no pin {pin}")
            msb, lsb = max(indices), min(indices)
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if len(names) != count:
            raise ScanError(f"{instance}: {len(names)}-bit pin {pin} of {master} gets {count} bits")
        return names

    def master(self, instance):
        return self.module.masters[instance]

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def forward(self, net, scan_out):
        """Scan steps reached from a net through buffers and inverters: (kind, object, inversion, buffers,
        inverters), kind being port, cell or partition."""
        found = []
        stack = [(net, 0, 0, 0)]
        seen = set()
        while stack:
            bit, parity, buffers, inverters = stack.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs and bit.startswith(scan_out + "["):
                found.append(("port", bit, parity, buffers, inverters))
            for instance, pin in self.loads.get(bit, ()):
                master = self.master(instance)
                if matches(master, (SCAN_CELL,)) and pin == "SI":
                    found.append(("cell", instance, parity, buffers, inverters))
                elif pin == "A" and matches(master, BUFFERS):
                    stack.append((self.net(instance, "Y"), parity, buffers + 1, inverters))
                elif pin == "A" and matches(master, INVERTERS):
                    stack.append((self.net(instance, "Y"), parity ^ 1, buffers, inverters + 1))
                elif master in self.partitions and pin in self.partitions[master].scan_in_pins:
                    found.append(("partition", (instance, pin), parity, buffers, inverters))
        return found

    def clock_root(self, net, memo):
        """(port, inversion, clock gates) behind a clock pin's net."""
        trail = []
        parity = 0
        gates = []
        result = None
        while result is None:
            if net in memo:
                port, tail_parity, tail_gates = memo[net]
                result = (port, parity ^ tail_parity, tuple(gates) + tail_gates)
                break
            trail.append((net, parity, len(gates)))
            if len(trail) > 10000:
                raise ScanError(f"clock net {net} lies on a loop")
            driver = self.drivers.get(net)
            if driver is None:
                raise ScanError(f"clock net {net} has no driver")
            source, pin = driver
            if source == "port":
                result = (pin, parity, tuple(gates))
                break
            master = self.master(source)
            if matches(master, CLOCK_GATES) and pin == "GCLK":
                gates.append(source)
                net = self.net(source, "CLK")
            elif matches(master, BUFFERS) and pin == "Y":
                net = self.net(source, "A")
            elif matches(master, INVERTERS) and pin == "Y":
                parity ^= 1
                net = self.net(source, "A")
            else:
                raise ScanError(f"clock net {net} comes from {master} {source}/{pin}")
        port, total_parity, all_gates = result
        for bit, at_parity, at_gates in trail:
            memo[bit] = (port, total_parity ^ at_parity, all_gates[at_gates:])
        return result

    def enable_tree(self, port):
        """load instance pin -> inversion, for every load reached from the port through buffers and inverters"""
        reached = {}
        stack = [(port, 0)]
        seen = set()
        while stack:
            bit, parity = stack.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            for instance, pin in self.loads.get(bit, ()):
                master = self.master(instance)
                if pin == "A" and matches(master, BUFFERS):
                    stack.append((self.net(instance, "Y"), parity))
                elif pin == "A" and matches(master, INVERTERS):
                    stack.append((self.net(instance, "Y"), parity ^ 1))
                else:
                    reached[(instance, pin)] = parity
        return reached


# CHAIN REPORT
CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) inverting ([01])$")
# The reorder after the clock tree writes its chains with the clock-leaf changes in place of the inversion.
REORDER_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) leaf changes (\d+) before, (\d+) after$")
CELL_LINE = re.compile(r"^  (\S+)$")


def read_chain_report(path, reordered=False):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = (REORDER_LINE if reordered else CHAIN_LINE).match(line)
        cell = CELL_LINE.match(line)
        if match:
            current = int(match.group(1))
            if current in chains:
                raise ScanError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)),
                               "inverting": None if reordered else int(match.group(4)), "cells": []}
        elif cell and current is not None:
            chains[current]["cells"].append(cell.group(1))
        else:
            raise ScanError(f"{path}:{number}: unexpected line: {line!r}")
    if not chains:
        raise ScanError(f"{path}: no chains")
    for chain, entry in chains.items():
        if len(entry["cells"]) != entry["length"]:
            raise ScanError(f"{path}: chain {chain} gives length {entry['length']} but lists "
                            f"{len(entry['cells'])} cells")
    return chains


# CONSTRAINTS
CASE_LINE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_(ports|pins)\s+(\{[^}]*\}|\S+)\]$")
CLOCK_LINE = re.compile(r"^create_clock\b")


def read_mode_constraints(path):
    """(holds as (kind, name, value), clocks as (name, port, period), time unit)"""
    holds, clocks, unit = [], [], "ns"
    text = read_text(path).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("set_case_analysis"):
            match = CASE_LINE.match(line)
            if not match or match.group(1) not in ("0", "1"):
                raise ScanError(f"{path}:{number}: unparsed line: {line}")
            for name in match.group(3).strip("{}").split():
                holds.append((match.group(2)[:-1], name, int(match.group(1))))
        elif CLOCK_LINE.match(line):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            port = re.search(r"\[get_ports\s+\{?([^}\]\s]+)\}?\]", line)
            if not (name and period and port):
                raise ScanError(f"{path}:{number}: unparsed line: {line}")
            clocks.append((name.group(1), port.group(1), float(period.group(1))))
        elif line.startswith("set_units"):
            time = re.search(r"-time\s+(\S+)", line)
            if time:
                unit = time.group(1)
    return holds, clocks, unit


# DESCRIPTION
class Description:
    def __init__(self, name, level, chains, enable_port, clock_gates, macros, unscanned, spares, order_notes):
        self.name = name
        self.level = level
        self.chains = chains              # number -> chain dict
        self.enable_port = enable_port
        self.clock_gates = clock_gates    # (instance, inversion from scan enable)
        self.macros = macros              # (instance, master)
        self.unscanned = unscanned        # (instance, master)
        self.spares = spares              # (instance, master), spare flops on no chain
        self.order_notes = order_notes
        self.scan_in_pins = {chain["scan_in"]: number for number, chain in chains.items()}

    def pin_directions(self):
        module = self.level.module
        directions, widths = {}, {}
        for port in module.ports:
            direction = module.directions.get(port, "").upper()
            for bit in module.bits(port):
                directions[bit] = direction
            if port in module.ranges:
                widths[port] = module.ranges[port]
            else:
                directions[port] = direction
        return directions, widths


def trace_chains(level, scan_in, scan_out, name):
    chains = {}
    pattern = re.compile(re.escape(scan_in) + r"\[(\d+)\]$")
    for port in level.module.port_bits("input"):
        match = pattern.match(port)
        if not match:
            continue
        number = int(match.group(1))
        expected_out = f"{scan_out}[{number}]"
        cells, hops = [], []
        seen = set()
        parity = buffers = inverters = 0
        net = port
        last = port
        while True:
            steps = level.forward(net, scan_out)
            if not steps:
                raise ScanError(f"{name} chain {number}: {expected_out} is not reached; the path after {last} "
                                f"reaches neither a scan input nor a scan output")
            if len(steps) > 1:
                names = ", ".join(str(step[1]) for step in steps[:4])
                raise ScanError(f"{name} chain {number}: {last} feeds {len(steps)} scan paths ({names})")
            kind, target, step_parity, step_buffers, step_inverters = steps[0]
            parity ^= step_parity
            buffers += step_buffers
            inverters += step_inverters
            if kind == "port":
                if target != expected_out:
                    raise ScanError(f"{name} chain {number}: reaches {target}, not {expected_out}")
                break
            if kind == "cell":
                if target in seen:
                    raise ScanError(f"{name} chain {number}: {target} is reached twice")
                seen.add(target)
                cells.append((target, parity, True))
                parity ^= 1
                net = level.net(target, "QN")
                last = target
                if net is None:
                    raise ScanError(f"{name} chain {number}: {target} has no QN connection")
                continue
            instance, pin = target
            partition = level.partitions[level.master(instance)]
            inner = partition.chains[partition.scan_in_pins[pin]]
            if (instance, pin) in seen:
                raise ScanError(f"{name} chain {number}: {instance}/{pin} is reached twice")
            seen.add((instance, pin))
            hops.append((instance, partition.scan_in_pins[pin]))
            for cell, cell_parity, _ in inner["cells"]:
                cells.append((f"{instance}/{cell}", parity ^ cell_parity, False))
            parity ^= inner["inverting"]
            buffers += inner["buffers"]
            inverters += inner["inverters"]
            net = level.net(instance, inner["scan_out"])
            last = f"{instance}/{inner['scan_out']}"
            if net is None:
                raise ScanError(f"{name} chain {number}: {last} is not connected")
        chains[number] = {"scan_in": port, "scan_out": expected_out, "cells": cells, "hops": hops,
                          "inverting": parity, "buffers": buffers, "inverters": inverters}
    if not chains:
        raise ScanError(f"{name}: no {scan_in}[N] ports")
    return chains


def describe(name, module, lef_pins, lef_blocks, report_path, partitions, scan_in, scan_out, enable_port,
             reorder_path=None):
    level = Level(module, lef_pins, lef_blocks, partitions)
    chains = trace_chains(level, scan_in, scan_out, name)

    # SCAN CELLS ON NO CHAIN
    on_chain = {cell for chain in chains.values() for cell, _, local in chain["cells"] if local}
    scan_cells = [instance for instance, master in module.masters.items() if matches(master, (SCAN_CELL,))]
    # Spare flops are on no chain and listed apart; a spare that an ECO stitched is traced like any other cell.
    loose = [cell for cell in scan_cells if cell not in on_chain and not is_spare(cell)]
    if loose:
        raise ScanError(f"{name}: {len(loose)} scan cells are on no chain, {loose[0]} among them")
    hopped = {hop[0] for chain in chains.values() for hop in chain["hops"]}
    for instance, master in module.masters.items():
        if master in partitions and instance not in hopped:
            raise ScanError(f"{name}: partition {instance} is on no chain")

    # SHIFT CLOCKS
    memo = {}
    gates_used = set()
    for number, chain in chains.items():
        roots = set()
        for cell, _, local in chain["cells"]:
            if not local:
                continue
            port, parity, gates = level.clock_root(level.net(cell, "CLK"), memo)
            roots.add((port, parity))
            gates_used.update(gates)
        for instance, inner_number in chain["hops"]:
            inner = partitions[level.master(instance)].chains[inner_number]
            port, parity, gates = level.clock_root(level.net(instance, inner["clock"]), memo)
            roots.add((port, parity ^ inner["clock_inverted"]))
            gates_used.update(gates)
        if len(roots) != 1:
            listed = ", ".join(f"{port}{' inverted' if parity else ''}" for port, parity in sorted(roots))
            raise ScanError(f"{name} chain {number}: cells on several clocks ({listed})")
        chain["clock"], chain["clock_inverted"] = roots.pop()

    # SCAN ENABLE
    if enable_port not in level.drivers or level.drivers[enable_port][0] != "port":
        raise ScanError(f"{name}: no input port {enable_port}")
    tree = level.enable_tree(enable_port)
    for cell in on_chain:
        if tree.get((cell, "SE")) != 0:
            state = "is off the scan enable tree" if (cell, "SE") not in tree else "gets scan enable inverted"
            raise ScanError(f"{name}: {cell}/SE {state}")
    for instance in hopped:
        pin = partitions[level.master(instance)].enable_port
        if tree.get((instance, pin)) != 0:
            raise ScanError(f"{name}: {instance}/{pin} is not driven by {enable_port} without inversion")
    clock_gates = []
    for instance, master in sorted(module.masters.items()):
        if not matches(master, CLOCK_GATES):
            continue
        parity = tree.get((instance, "SE"))
        if instance in gates_used and parity != 0:
            raise ScanError(f"{name}: clock gate {instance} clocks scan cells but is not opened by {enable_port}")
        clock_gates.append((instance, parity))
    for partition in partitions.values():
        for instance in sorted(hopped):
            if level.master(instance) == partition.name:
                clock_gates += [(f"{instance}/{gate}", parity) for gate, parity in partition.clock_gates]

    # MACROS AND OTHER REGISTERS
    macros, unscanned, spares = [], [], []
    for instance, master in sorted(module.masters.items()):
        if master in partitions:
            inner = partitions[master]
            macros += [(f"{instance}/{cell}", kind) for cell, kind in inner.macros]
            unscanned += [(f"{instance}/{cell}", kind) for cell, kind in inner.unscanned]
            spares += [(f"{instance}/{cell}", kind) for cell, kind in inner.spares]
        elif master in lef_blocks:
            macros.append((instance, master))
        elif is_spare(instance):
            if matches(master, (SCAN_CELL,) + UNSCANNED_REGISTERS) and instance not in on_chain:
                spares.append((instance, master))
        elif matches(master, UNSCANNED_REGISTERS):
            unscanned.append((instance, master))

    # AGAINST THE CHAIN REPORT
    report = read_chain_report(report_path)
    # Chains reordered after the clock tree: the reorder's report replaces the stitcher's entry, holds the same
    # cells and must give the netlist's order exactly. The inversion stays the netlist's.
    reordered = read_chain_report(reorder_path, reordered=True) if reorder_path else {}
    for number, entry in sorted(reordered.items()):
        if number not in report:
            raise ScanError(f"{reorder_path}: chain {number} is not in {report_path}")
        if sorted(entry["cells"]) != sorted(report[number]["cells"]):
            raise ScanError(f"{reorder_path}: chain {number} holds other cells than {report_path} gives")
        report[number] = entry
    own = {number for number, chain in chains.items() if not chain["hops"]}
    for number in sorted(set(report) - set(chains)):
        raise ScanError(f"{report_path}: chain {number} has no {scan_in}[{number}] in the netlist")
    for number in sorted(own - set(report)):
        raise ScanError(f"{report_path}: chain {number} of the netlist is not in the report")
    order_notes = {}
    for number, entry in sorted(report.items()):
        chain = chains[number]
        for cell in entry["cells"]:
            if cell not in module.masters:
                raise ScanError(f"{report_path}: chain {number} names {cell}, which the netlist lacks")
        traced = [cell for cell, _, _ in chain["cells"]]
        missing = sorted(set(entry["cells"]) - set(traced))
        extra = sorted(set(traced) - set(entry["cells"]))
        if missing or extra:
            example = (missing + extra)[0]
            raise ScanError(f"{report_path}: chain {number} differs from the netlist's by {len(missing)} cells missing "
                            f"and {len(extra)} more, {example} among them")
        if entry["clock"] != chain["clock"]:
            raise ScanError(f"{report_path}: chain {number} shifts on {chain['clock']} in the netlist, "
                            f"not {entry['clock']}")
        if entry["inverting"] is not None and entry["inverting"] != chain["inverting"]:
            raise ScanError(f"{report_path}: chain {number} is marked inverting {entry['inverting']}, the netlist "
                            f"gives {chain['inverting']}")
        order_notes[number] = sum(1 for first, second in zip(entry["cells"], traced) if first != second)
        if number in reordered and order_notes[number]:
            raise ScanError(f"{reorder_path}: chain {number} differs from the netlist's order at "
                            f"{order_notes[number]} places")

    return Description(name, level, chains, enable_port, clock_gates, macros, unscanned, spares, order_notes)


def write_description(out, description, sources, modes, enable_active):
    chains = description.chains
    write = out.write
    write(f"# Scan description of {description.name}, written by scripts/scan_description.py from the files below.\n")
    write(f"design {description.name}\n")
    for kind, path in sources:
        write(f"source {kind} {path} sha256 {sha256(path)}\n")

    write("\n# SCAN CELLS\n")
    write(f"cell {SCAN_CELL} scan_in SI scan_enable SE clock CLK output QN inverting 1\n")
    write(f"scan_enable {description.enable_port} active {enable_active}\n")

    write("\n# MODES\n")
    for mode, (holds, clocks, unit) in modes.items():
        for kind, name, value in holds:
            line = f"mode {mode} hold {kind} {name} {value}"
            if kind == "pin" and "/" in name:
                register, pin = name.rsplit("/", 1)
                if pin in ("Q", "QN"):
                    line += f" register {register} state {value ^ (pin == 'QN')}"
            write(line + "\n")
        for name, port, period in clocks:
            write(f"mode {mode} clock {name} port {port} period_{unit} {period:g}\n")

    write("\n# CLOCK GATES\n")
    for gate, parity in description.clock_gates:
        state = "off the scan enable tree" if parity is None else ("inverted" if parity else "opened")
        write(f"clock_gate {gate} scan_enable {state}\n")

    write("\n# UNSCANNED\n")
    for instance, master in description.macros:
        write(f"macro {instance} {master}\n")
    for instance, master in description.unscanned:
        write(f"register {instance} {master}\n")
    if description.spares:
        write("# Spare flops: clock, data, scan input and scan enable tied low, so never loaded, shifted or reset.\n")
    for instance, master in description.spares:
        write(f"spare {instance} {master}\n")

    write("\n# CHAINS\n")
    write("# Each cell line gives its position from the scan input, its instance and whether it takes in the\n")
    write("# complement of the bit put on the scan input (1) or the bit itself (0).\n")
    write(f"chains {len(chains)}\n")
    for number in sorted(chains):
        chain = chains[number]
        edge = "fall" if chain["clock_inverted"] else "rise"
        line = (f"chain {number} scan_in {chain['scan_in']} scan_out {chain['scan_out']} clock {chain['clock']} "
                f"edge {edge} length {len(chain['cells'])} inverting {chain['inverting']} "
                f"buffers {chain['buffers']} inverters {chain['inverters']}")
        for instance, inner in chain["hops"]:
            line += f" through {instance} chain {inner}"
        if number in description.order_notes:
            line += f" report_order_differs {description.order_notes[number]}"
        write(line + "\n")
        for position, (cell, parity, _) in enumerate(chain["cells"], 1):
            write(f"  {position} {cell} {parity}\n")


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True, help="the stitcher's chain report of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--shift-sdc", required=True, help="written constraints of the shift mode")
    parser.add_argument("--mode-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="written constraints of another mode, for its held ports and registers")
    parser.add_argument("--reorder", help="the level's report of chains reordered after the clock tree")
    parser.add_argument("--part", help="module of the partition placed in the level")
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-chains")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    partition_args = (args.part, args.part_netlist, args.part_chains)
    if any(partition_args) and not all(partition_args):
        parser.error("--part, --part-netlist and --part-chains go together")

    try:
        lef_pins, lef_blocks = read_lef_pins(args.lef)
        modes = {"shift": read_mode_constraints(args.shift_sdc)}
        for item in args.mode_sdc:
            mode, _, path = item.partition("=")
            if not path or mode in modes:
                raise ScanError(f"--mode-sdc {item}: MODE=FILE, once a mode")
            modes[mode] = read_mode_constraints(path)
        held = {name: value for kind, name, value in modes["shift"][0] if kind == "port"}
        if args.scan_enable not in held:
            raise ScanError(f"{args.shift_sdc}: shift does not hold {args.scan_enable}")

        partitions = {}
        sources = [("netlist", args.netlist), ("chains", args.chains)]
        if args.part:
            part_module = read_netlist(args.part_netlist, args.part)
            partitions[args.part] = describe(args.part, part_module, lef_pins, lef_blocks, args.part_chains, {},
                                             args.scan_in, args.scan_out, args.scan_enable)
            sources += [("partition_netlist", args.part_netlist), ("partition_chains", args.part_chains)]
        module = read_netlist(args.netlist, args.top)
        description = describe(args.top, module, lef_pins, lef_blocks, args.chains, partitions,
                               args.scan_in, args.scan_out, args.scan_enable, args.reorder)
        if args.reorder:
            sources += [("reorder", args.reorder)]
        if held[args.scan_enable] != 1:
            raise ScanError(f"{args.shift_sdc}: shift holds {args.scan_enable} at {held[args.scan_enable]}, which "
                            f"leaves the scan cells capturing")
        for mode in modes:
            for kind, name, _ in modes[mode][0]:
                if kind == "port" and name not in module.directions and name not in module.port_bits("input"):
                    raise ScanError(f"{mode} constraints hold port {name}, which {args.top} lacks")
                if kind == "pin" and name.rsplit("/", 1)[0] not in module.masters:
                    raise ScanError(f"{mode} constraints hold pin {name}, whose cell {args.top} lacks")
        sources += [("constraints_shift", args.shift_sdc)]
        sources += [(f"constraints_{item.partition('=')[0]}", item.partition("=")[2]) for item in args.mode_sdc]
        sources += [("lef", path) for path in args.lef]

        with open(args.output, "w") as out:
            write_description(out, description, sources, modes, held[args.scan_enable])
    except ScanError as error:
        sys.exit(f"scan_description: {error}")

    lengths = {number: len(chain["cells"]) for number, chain in description.chains.items()}
    print(f"{args.output}: {len(lengths)} chains, lengths {min(lengths.values())} to {max(lengths.values())}, "
          f"{sum(lengths.values())} cells, {len(description.spares)} spare flops on no chain")


if __name__ == "__main__":
    main()
