#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from spare_cells import is_spare

DELAY = re.compile(r"HB\dxp67_ASAP7_75t_[LRS]+$")
BUFFER = re.compile(r"BUFx\w+_ASAP7_75t_[LRS]+$")
INVERTER = re.compile(r"(CK)?INVx\w+_ASAP7_75t_[LRS]+$")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_[LRS]+$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_[LRS]+$")
REGISTER_CLOCK = "CLK"
GATE_CLOCK_OUT = "GCLK"


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: error: {message}")


def opened(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path, errors="replace")


# LEF PINS
def read_lef(paths):
    """master -> {pin: INPUT, OUTPUT or INOUT}; supply pins are left out"""
    masters = {}
    for path in paths:
        master = pin = None
        with opened(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    masters[master] = {}
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[master][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[master][pin] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    del masters[master][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    for master, pins in masters.items():
        for pin, direction in pins.items():
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                fail(f"pin {pin} of {master} has no direction in the LEFs")
    if not masters:
        fail(f"no MACRO in the LEFs {' '.join(paths)}")
    return masters


def bus_bits(pins, name):
    """Bits of a bus pin, most significant first, as a concatenation lists them"""
    bits = []
    for pin in pins:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            bits.append((int(match.group(1)), pin))
    return [pin for _, pin in sorted(bits, reverse=True)]


# NETLIST
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([\[\](){},.;:=])"
                   r"|(//[^\n]*|/\*.*?\*/))", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}          # bit name -> input or output
        self.port_bases = {}     # bit name -> port name
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> master
        self.pins = {}           # (instance, pin) -> net
        self.driver = {}         # net -> (instance, pin) or (None, port)
        self.loads = collections.defaultdict(list)


def tokens_of(text, path):
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            fail(f"{path}:{line}: unparsed text '{text[position:position + 40].splitlines()[0]}'")
        line += text.count("\n", position, match.end())
        position = match.end()
        if match.group(6) is not None:
            continue
        if match.group(1) is not None:
            yield ("id", match.group(1)[1:], line)
        elif match.group(2) is not None:
            yield ("id", match.group(2), line)
        elif match.group(3) is not None:
            yield ("const", match.group(3), line)
        elif match.group(4) is not None:
            yield ("num", match.group(4), line)
        else:
            yield ("sym", match.group(5), line)


def read_netlist(path, top, masters):
    with opened(path) as handle:
        text = handle.read()
    tokens = list(tokens_of(text, path))
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "", tokens[-1][2] if tokens else 0)

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind
            fail(f"{path}:{token[2]}: unparsed statement, '{wanted}' expected before '{token[1]}'")
        position += 1
        return token

    def statement_end():
        while peek()[1] != ";":
            if peek()[0] == "end":
                fail(f"{path}: statement without ';' at the end of the file")
            take()
        take("sym", ";")

    # Skip to the top module; other modules in the file are not read.
    while True:
        token = take()
        if token[1] == "module" and peek()[1] == top:
            break
        if token[0] == "end":
            fail(f"{path}: module {top} is missing")
    take("id", top)
    statement_end()

    def bit_list(name):
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def net_reference():
        token = take()
        if token[0] == "const":
            return [None] * int(token[1].split("'")[0])
        if token[0] != "id":
            fail(f"{path}:{token[2]}: unparsed connection at '{token[1]}'")
        if peek()[1] == "[":
            take("sym", "[")
            msb = int(take("num")[1])
            if peek()[1] == ":":
                take("sym", ":")
                lsb = int(take("num")[1])
                take("sym", "]")
                step = -1 if msb >= lsb else 1
                return [f"{token[1]}[{index}]" for index in range(msb, lsb + step, step)]
            take("sym", "]")
            return [f"{token[1]}[{msb}]"]
        return bit_list(token[1])

    def expression():
        if peek()[1] == "{":
            take("sym", "{")
            bits = []
            while True:
                bits.extend(net_reference())
                if peek()[1] == "}":
                    take("sym", "}")
                    return bits
                take("sym", ",")
        if peek()[1] == ")":
            return []
        return net_reference()

    while True:
        token = take()
        word = token[1]
        if token[0] == "end":
            fail(f"{path}: module {top} has no endmodule")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bus = None
            if peek()[1] == "[":
                take("sym", "[")
                msb = int(take("num")[1])
                take("sym", ":")
                lsb = int(take("num")[1])
                take("sym", "]")
                bus = (msb, lsb)
            while True:
                name = take("id")[1]
                if bus:
                    netlist.ranges[name] = bus
                if word != "wire":
                    for bit in bit_list(name):
                        netlist.ports[bit] = word
                        netlist.port_bases[bit] = name
                if peek()[1] == ",":
                    take("sym", ",")
                    continue
                take("sym", ";")
                break
            continue
        if token[0] != "id":
            fail(f"{path}:{token[2]}: unparsed statement at '{word}'")
        if word == "assign":
            fail(f"{path}:{token[2]}: assign statements are not read (a net with two names)")
        master = word
        if master not in masters:
            fail(f"{path}:{token[2]}: master {master} is in no LEF")
        name = take("id")[1]
        if name in netlist.instances:
            fail(f"{path}:{token[2]}: instance {name} appears twice")
        netlist.instances[name] = master
        take("sym", "(")
        pins = masters[master]
        while peek()[1] != ")":
            take("sym", ".")
            pin = take("id")[1]
            take("sym", "(")
            bits = expression()
            take("sym", ")")
            if pin in pins:
                targets = [pin]
            else:
                targets = bus_bits(pins, pin)
                if not targets:
                    fail(f"{path}:{token[2]}: {master} has no pin {pin} (instance {name})")
            if bits and len(bits) != len(targets):
                fail(f"{path}:{token[2]}: {name}/{pin} takes {len(targets)} bits, the connection gives {len(bits)}")
            for target, net in zip(targets, bits):
                if net is None:
                    continue
                netlist.pins[(name, target)] = net
                if pins[target] == "OUTPUT":
                    if net in netlist.driver:
                        fail(f"{path}:{token[2]}: net {net} has two drivers")
                    netlist.driver[net] = (name, target)
                else:
                    netlist.loads[net].append((name, target))
            if peek()[1] != ")":
                take("sym", ",")
        take("sym", ")")
        take("sym", ";")

    for bit, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[bit] = (None, bit)
        elif direction == "output":
            netlist.loads[bit].append((None, bit))
        else:
            fail(f"{path}: port {bit} is {direction}")
    return netlist


# CELL KINDS
def kind_of(master, part_master):
    if master == part_master:
        return "partition"
    if DELAY.match(master):
        return "delay"
    if BUFFER.match(master) or INVERTER.match(master):
        return "buffer"
    if REGISTER.match(master):
        return "register"
    if CLOCK_GATE.match(master):
        return "clock gate"
    return "logic"


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "top"


def base_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Unclassified(Exception):
    pass


class Design:
    def __init__(self, netlist, masters, part_master):
        self.netlist = netlist
        self.masters = masters
        # A spare is its own kind, so that a delay cell on a spare's pin is left unclassified rather than taken
        # for a path to a register.
        self.kinds = {name: "spare" if is_spare(name) else kind_of(master, part_master)
                      for name, master in netlist.instances.items()}
        self.inputs = collections.defaultdict(list)
        for (instance, pin), net in netlist.pins.items():
            if masters[netlist.instances[instance]][pin] != "OUTPUT":
                self.inputs[instance].append((pin, net))
        self.clocking = {}

    def name(self, instance, pin):
        return pin if instance is None else f"{instance}/{pin}"

    def single_input(self, instance):
        pins = self.inputs[instance]
        if len(pins) != 1:
            raise Unclassified(f"{instance} has {len(pins)} connected inputs")
        return pins[0][1]

    def output_nets(self, instance):
        pins = self.masters[self.netlist.instances[instance]]
        return [self.netlist.pins[(instance, pin)] for pin in pins
                if pins[pin] == "OUTPUT" and (instance, pin) in self.netlist.pins]

    def back(self, net, path):
        """Driver of NET behind any buffers, inverters and delay cells, which are added to PATH"""
        while True:
            if net not in self.netlist.driver:
                raise Unclassified(f"net {net} has no driver")
            instance, pin = self.netlist.driver[net]
            path.append(self.name(instance, pin))
            if instance is None or self.kinds[instance] not in ("buffer", "delay"):
                return instance, pin
            if len(path) > 10000:
                raise Unclassified(f"loop of buffers at {instance}")
            net = self.single_input(instance)

    # CLOCK GATING
    def gated(self, register):
        """True when the register's clock comes through a clock gate"""
        if register in self.clocking:
            return self.clocking[register]
        net = self.netlist.pins.get((register, REGISTER_CLOCK))
        if net is None:
            raise Unclassified(f"register {register} has no clock net")
        path = []
        instance, pin = self.back(net, path)
        if instance is None:
            result = False
        elif self.kinds[instance] == "clock gate" and pin == GATE_CLOCK_OUT:
            result = True
        else:
            raise Unclassified(f"clock of {register} comes from {self.name(instance, pin)}")
        self.clocking[register] = result
        return result

    def register_label(self, register):
        return f"{unit_of(register)} {'gated register' if self.gated(register) else 'register'}"

    # START
    def start_label(self, instance, pin):
        if instance is None:
            return f"input {self.netlist.port_bases[pin]}"
        kind = self.kinds[instance]
        if kind == "partition":
            return f"partition {base_of(pin)}"
        if kind == "register":
            return self.register_label(instance)
        raise Unclassified(f"data path starts at {kind} pin {self.name(instance, pin)}")

    def start_of(self, net, path):
        """Label of what drives NET, through buffers and through any combinational cone to its starts"""
        instance, pin = self.back(net, path)
        if instance is None or self.kinds[instance] != "logic":
            return self.start_label(instance, pin)
        starts = set()
        seen = {instance}
        stack = [instance]
        while stack:
            cell = stack.pop()
            for _, cell_net in self.inputs[cell]:
                driver, driver_pin = self.back(cell_net, [])
                if driver is not None and self.kinds[driver] == "logic":
                    if driver not in seen:
                        seen.add(driver)
                        stack.append(driver)
                    continue
                starts.add(self.start_label(driver, driver_pin))
        if not starts:
            raise Unclassified(f"logic at {instance} has no start")
        return "logic from " + " + ".join(sorted(starts))

    # END
    def end_label(self, instance, pin):
        if instance is None:
            return f"output {self.netlist.port_bases[pin]}"
        kind = self.kinds[instance]
        if kind == "partition":
            return f"partition {base_of(pin)}"
        if kind == "register":
            suffix = {"D": "", "SI": " scan input", "SE": " scan enable"}.get(pin, f" {pin}")
            return self.register_label(instance) + suffix
        if kind == "clock gate":
            return f"{unit_of(instance)} clock gate {pin}"
        raise Unclassified(f"data path ends at {kind} pin {self.name(instance, pin)}")

    def sinks(self, net, path, dead_end=False):
        """Sink pins of NET through buffers, inverters and delay cells. A net without load is an error on a delay
        cell's own chain, and only a DEAD_END inside a cone of logic."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                raise Unclassified(f"loop of buffers at net {net}")
            seen.add(net)
            loads = self.netlist.loads.get(net, [])
            if not loads and not dead_end:
                raise Unclassified(f"net {net} has no load")
            for instance, pin in loads:
                if instance is not None and self.kinds[instance] in ("buffer", "delay"):
                    path.append(self.name(instance, pin))
                    stack.extend(self.output_nets(instance))
                else:
                    found.append((instance, pin))
        return found

    def end_of(self, net, path):
        ends = set()
        through_logic = set()
        for instance, pin in self.sinks(net, path):
            if instance is None or self.kinds[instance] != "logic":
                ends.add(self.end_label(instance, pin))
                continue
            seen = {instance}
            stack = [instance]
            while stack:
                cell = stack.pop()
                for out in self.output_nets(cell):
                    for sink, sink_pin in self.sinks(out, [], dead_end=True):
                        if sink is not None and self.kinds[sink] == "logic":
                            if sink not in seen:
                                seen.add(sink)
                                stack.append(sink)
                            continue
                        through_logic.add(self.end_label(sink, sink_pin))
        if through_logic:
            ends.add("logic to " + " + ".join(sorted(through_logic)))
        return " + ".join(sorted(ends))


# CLASSES
def classify(args):
    masters = read_lef(args.lef)
    if args.part_master not in masters:
        fail(f"the partition master {args.part_master} is in no LEF")
    netlist = read_netlist(args.netlist, args.top, masters)
    design = Design(netlist, masters, args.part_master)
    delay_cells = sorted(name for name, kind in design.kinds.items() if kind == "delay")
    if not delay_cells:
        fail(f"{args.netlist} has no delay cells")

    rows = []
    others = []
    for cell in delay_cells:
        back_path = []
        forward_path = []
        try:
            input_net = design.single_input(cell)
            outputs = design.output_nets(cell)
            if len(outputs) != 1:
                raise Unclassified(f"{len(outputs)} connected outputs")
            start = design.start_of(input_net, back_path)
            end = design.end_of(outputs[0], forward_path)
        except Unclassified as reason:
            path = list(reversed(back_path)) + [cell] + forward_path
            others.append((cell, str(reason), " ".join(path)))
            continue
        rows.append((cell, netlist.instances[cell], start, end, back_path[-1]))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cells.tsv"), "w") as handle:
        handle.write("cell\tmaster\tstart\tend\tdriver\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(args.out, "other.tsv"), "w") as handle:
        handle.write("cell\treason\tpath\n")
        for row in others:
            handle.write("\t".join(row) + "\n")

    # Chains are counted by their driver; a chain whose cells reach ends of two classes counts in both.
    cells = collections.Counter()
    chains = collections.defaultdict(collections.Counter)
    for cell, master, start, end, driver in rows:
        cells[(start, end)] += 1
        chains[(start, end)][driver] += 1
    ranked = sorted(cells, key=lambda key: (-cells[key], key))
    by_driver = collections.defaultdict(list)
    for cell, master, start, end, driver in rows:
        by_driver[(start, end, driver)].append(cell)
    # Each class is timed through the first cell of its longest chain.
    with open(os.path.join(args.out, "classes.tsv"), "w") as classes, \
            open(os.path.join(args.out, "representatives.txt"), "w") as representatives:
        classes.write("class\tstart\tend\tcells\tchains\trepresentative\n")
        for index, key in enumerate(ranked, 1):
            longest = sorted(chains[key].items(), key=lambda item: (-item[1], item[0]))[0][0]
            representative = sorted(by_driver[key + (longest,)])[0]
            classes.write(f"{index}\t{key[0]}\t{key[1]}\t{cells[key]}\t{len(chains[key])}\t{representative}\n")
            if index <= args.timed:
                representatives.write(f"{index} {representative}\n")

    masters_used = collections.Counter(netlist.instances[cell] for cell in delay_cells)
    summary = ", ".join(f"{re.sub('_ASAP7.*', '', master)} {count:,}" for master, count in sorted(masters_used.items()))
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"netlist {os.path.abspath(args.netlist)}\n")
        handle.write(f"delay_cells {len(delay_cells)}\n")
        handle.write(f"masters {summary}\n")
        handle.write(f"classified {len(rows)}\n")
        handle.write(f"chains {len(set(row[4] for row in rows))}\n")
        handle.write(f"other {len(others)}\n")
        handle.write(f"spares {sum(1 for kind in design.kinds.values() if kind == 'spare')}\n")
    print(f"{len(delay_cells):,} delay cells ({summary}), {len(rows):,} classified in {len(ranked)} classes, "
          f"{len(others)} other; {sum(1 for kind in design.kinds.values() if kind == 'spare')} spare cells left out")
    if others:
        for cell, reason, path in others:
            print(f"other: {cell}: {reason}: {path}")
        fail(f"{len(others)} delay cells could not be classified (listed above and in {args.out}/other.tsv)")


# REPORT
def read_tsv(path):
    with opened(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line '{line}'")
        rows.append(dict(zip(header, fields)))
    return rows


def read_counts(path):
    counts = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(maxsplit=1)
            if len(words) != 2:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            counts[words[0]] = words[1].strip()
    for key in ("netlist", "delay_cells", "masters", "classified", "chains", "other"):
        if key not in counts:
            fail(f"{path} has no {key}")
    return counts


TIMING_LINE = re.compile(r"class (\d+) cell (\S+) start (\S+) end (\S+) launch_ps (\S+) clock_to_output_ps (\S+) "
                         r"data_ps (\S+) cells (\d+) cells_ps (\S+) capture_ps (\S+) hold_check_ps (\S+) "
                         r"slack_ps (\S+)$")
TIMING_FIELDS = ("launch", "clock_to_output", "data", "cells", "cells_delay", "capture", "hold_check", "slack")


def read_timing(path):
    paths = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if re.fullmatch(r"(unannotated_drivers|unannotated_drivers_without_load|partially_unannotated_drivers) \d+",
                            line):
                continue
            unconstrained = re.fullmatch(r"class (\d+) cell (\S+) unconstrained", line)
            if unconstrained:
                class_index, cell = unconstrained.groups()
                fail(f"{path}:{number}: class {class_index} has no hold path through {cell}")
            match = TIMING_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line}'")
            try:
                values = [float(value) for value in match.group(5, 6, 7, 8, 9, 10, 11, 12)]
            except ValueError:
                fail(f"{path}:{number}: unparsed figure in '{line}'")
            paths[int(match.group(1))] = dict(cell=match.group(2), start=match.group(3), end=match.group(4),
                                              **dict(zip(TIMING_FIELDS, values)))
    return paths


def read_part_clock(path, corner):
    """Partition copy -> its own clock tree's delay from the pin to its registers, in ps"""
    name = {"FF": "fast", "SS": "slow"}[corner]
    insertion = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "corner":
                continue
            if len(words) != 7:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if words[0] == name:
                try:
                    insertion[words[1]] = float(words[4]) - float(words[2])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not insertion:
        fail(f"{path} has no {name} corner rows")
    return insertion


def table(header, rows):
    print("| " + " | ".join(header) + " |")
    for row in rows:
        print("| " + " | ".join(str(field) for field in row) + " |")
    print()


def report(args):
    counts = read_counts(os.path.join(args.dir, "counts.txt"))
    classes = read_tsv(os.path.join(args.dir, "classes.tsv"))
    others = read_tsv(os.path.join(args.dir, "other.tsv"))
    total = sum(int(row["cells"]) for row in classes) + len(others)
    if total != int(counts["delay_cells"]) or len(others) != int(counts["other"]):
        fail(f"{args.dir}: the classes and other hold {total} delay cells, the netlist {counts['delay_cells']}")
    before = {}
    if args.before:
        before_dir = os.path.dirname(args.before)
        for row in read_tsv(args.before):
            before[(row["start"], row["end"])] = int(row["cells"])
        before_counts = read_counts(os.path.join(before_dir, "counts.txt"))
        before_other = int(before_counts["other"])
        before_total = int(before_counts["delay_cells"])

    # CLASSES
    print(f"Hold delay cells in {counts['netlist']}: {int(counts['delay_cells']):,} ({counts['masters']})")
    print()
    header = ["class", "start", "end", "cells", "chains"]
    if args.before:
        header += ["before", "change"]
    rows = []
    for row in classes:
        cells = int(row["cells"])
        line = [row["class"], row["start"], row["end"], f"{cells:,}", row["chains"]]
        if args.before:
            earlier = before.pop((row["start"], row["end"]), 0)
            line += [f"{earlier:,}", f"{cells - earlier:+,}"]
        rows.append(line)
    for (start, end), earlier in sorted(before.items(), key=lambda item: -item[1]):
        rows.append(["-", start, end, "0", "0", f"{earlier:,}", f"{-earlier:+,}"])
    line = ["-", "other", "", f"{len(others):,}", "-"]
    if args.before:
        line += [f"{before_other:,}", f"{len(others) - before_other:+,}"]
    rows.append(line)
    line = ["-", "all", "", f"{int(counts['delay_cells']):,}", f"{int(counts['chains']):,}"]
    if args.before:
        line += [f"{before_total:,}", f"{int(counts['delay_cells']) - before_total:+,}"]
    rows.append(line)
    table(header, rows)
    for row in others:
        print(f"other: {row['cell']}: {row['reason']}: {row['path']}")

    # TIMING
    for corner in args.corners:
        paths = read_timing(os.path.join(args.dir, f"timing_{corner}.summary"))
        insertion = read_part_clock(args.part_clock, corner)
        timed = [row for row in classes if int(row["class"]) <= args.timed]
        print(f"Hold at {corner} through each class's representative delay cell (ps). Launch and capture are the "
              f"clock at the launching and capturing registers, inside a partition its pin's arrival and own tree.")
        rows = []
        for row in timed:
            index = int(row["class"])
            if index not in paths:
                fail(f"timing_{corner}.summary has no path for class {index} ({row['representative']})")
            path = paths[index]
            if path["cell"] != row["representative"]:
                fail(f"timing_{corner}.summary times {path['cell']} for class {index}, not {row['representative']}")
            launch = path["launch"]
            clock_to_output = path["clock_to_output"]
            copy = path["start"].split("/")[0]
            if re.fullmatch(args.part_instances, copy):
                if copy not in insertion:
                    fail(f"{args.part_clock} has no {corner} row for {copy}")
                launch += insertion[copy]
                clock_to_output -= insertion[copy]
            logic = path["data"] - path["clock_to_output"] - path["cells_delay"]
            rows.append([index, row["representative"], f"{launch:.1f}", f"{path['capture']:.1f}",
                         f"{path['capture'] - launch:.1f}", f"{clock_to_output:.1f}", f"{logic:.1f}",
                         f"{int(path['cells'])} / {path['cells_delay']:.1f}", f"{path['hold_check']:.1f}",
                         f"{path['slack']:.1f}", f"{path['slack'] - path['cells_delay']:.1f}"])
        table(["class", "cell", "launch", "capture", "skew", "clock to output", "logic and wire", "delay cells",
               "hold check", "slack", "slack without cells"], rows)
        for row in timed:
            path = paths[int(row["class"])]
            print(f"class {row['class']} at {corner}: {path['start']} -> {path['end']}")
        print()
    if others:
        fail(f"{len(others)} delay cells could not be classified")


def main():
    parser = argparse.ArgumentParser(description="Classifies a level's hold delay cells by the start and end of "
                                     "the path that each repairs, and tabulates their hold timing.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("classify")
    command.add_argument("--netlist", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--top", default="thrasher_dpc")
    command.add_argument("--part-master", default="dpc_part")
    command.add_argument("--out", required=True)
    command.add_argument("--timed", type=int, default=12, help="classes timed, largest first")
    command = commands.add_parser("report")
    command.add_argument("--dir", required=True, help="the classify step's output, with the timing summaries")
    command.add_argument("--corners", nargs="+", default=["FF"], choices=["FF", "SS"])
    command.add_argument("--part-clock", required=True, help="the top's partition clock report")
    command.add_argument("--part-instances", default=r"u_part\d+", help="pattern of the partition copies' names")
    command.add_argument("--timed", type=int, default=12)
    command.add_argument("--before", help="classes.tsv of an earlier run")
    args = parser.parse_args()
    if args.command == "classify":
        classify(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
