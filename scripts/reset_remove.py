#!/usr/bin/env python3
import argparse
import re
import sys

DESCRIPTION = (
    "Writes a copy of a netlist in which one register no longer resets: the reset input of the gate that "
    "applies the reset to that register alone is tied to its inactive value. The reset check must fail on "
    "the copy."
)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rdata_out"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^SDF|^DFF")


def parse(text):
    instances = {}
    driver = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)
    return instances, driver, loads


def reset_level(net, instances, driver, reset_name, inactive):
    """The value of net outside reset, if it comes from the reset register through buffers and inverters only."""
    inversions = 0
    while net in driver:
        name = driver[net]
        cell = instances[name]["cell"]
        if name.lstrip("\\").startswith(reset_name + "$"):
            stored = inactive
            if instances[name]["pins"].get("QN") == net:
                stored = 1 - inactive
            return stored ^ (inversions % 2)
        if not PASS_THROUGH.match(cell):
            return None
        if INVERTING.match(cell):
            inversions += 1
        net = instances[name]["pins"]["A"]
    return None


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="instance name of the register, without its suffix")
    parser.add_argument("--reset-register", required=True, help="instance name of the register that holds the reset")
    parser.add_argument("--inactive", type=int, default=1, help="value of the reset register outside reset")
    parser.add_argument("--depth", type=int, default=4, help="gates searched in front of the register")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances, driver, loads = parse(text)

    matches = [name for name, instance in instances.items()
               if FLOP.match(instance["cell"]) and re.fullmatch(re.escape(args.register) + r"\$_\w+", name.lstrip("\\"))]
    if len(matches) != 1:
        sys.exit(f"{args.register}: {len(matches)} registers match")
    register = matches[0]

    # Walk back from D through gates that feed nothing else, so that the change touches this register alone.
    frontier = [instances[register]["pins"]["D"]]
    found = None
    for _ in range(args.depth):
        next_frontier = []
        for net in frontier:
            if net not in driver or len(loads.get(net, [])) != 1:
                continue
            gate = driver[net]
            cell = instances[gate]["cell"]
            if FLOP.match(cell):
                continue
            for pin, input_net in instances[gate]["pins"].items():
                if pin in OUTPUT_PINS:
                    continue
                level = reset_level(input_net, instances, driver, args.reset_register, args.inactive)
                if level is not None:
                    found = (gate, pin, input_net, level)
                    break
                next_frontier.append(input_net)
            if found:
                break
        if found:
            break
        frontier = next_frontier
    if not found:
        sys.exit(f"{register}: no gate of its own takes the reset within {args.depth} levels")

    # Every input of the gate that carries the reset is tied, since a complex gate can take it in more than one term.
    gate = found[0]
    tied = []
    for pin, net in instances[gate]["pins"].items():
        if pin in OUTPUT_PINS:
            continue
        level = reset_level(net, instances, driver, args.reset_register, args.inactive)
        if level is not None:
            tied.append((pin, net, level))
    start, end = instances[gate]["span"]
    body = text[start:end]
    for pin, net, level in tied:
        body, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)", f".{pin}(1'b{level})", body)
        if count != 1:
            sys.exit(f"{gate}: pin {pin} not rewritten")
    with open(args.output, "w") as out:
        out.write(text[:start] + body + text[end:])
    pins = ", ".join(f"{pin} tied to {level} (was {net})" for pin, net, level in tied)
    print(f"{register.lstrip(chr(92))}: reset removed, {instances[gate]['cell']} {gate.lstrip(chr(92))} {pins}")


if __name__ == "__main__":
    main()
