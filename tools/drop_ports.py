#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {module} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {module} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            raise ValueError(f"output {port} is declared {count} times")
    return text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports of its top turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    try:
        result = drop_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"{args.source}: {error}")
    with open(args.target, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
