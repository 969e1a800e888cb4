#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

DESCRIPTION = (
    "Copies the hand-off files into one folder and writes its MANIFEST.txt: each file's size, sha256 and the run that "
    "made it. Stops on a missing input, on a file that differs from what its sign-off run read, on an abstract "
    "without supply pins, on a fast timing view that is not faster than the slow one, and on bumps without feed "
    "points."
)


class HandoffError(Exception):
    pass


HASHES = {}


def sha256(path):
    key = os.path.abspath(path)
    if key not in HASHES:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        HASHES[key] = digest.hexdigest()
    return HASHES[key]


def need(path, what):
    if not os.path.isfile(path):
        raise HandoffError(f"{what} {path} is missing")
    return path


def pairs(items, option):
    result = []
    for item in items:
        dest, _, source = item.partition("=")
        if not dest or not source:
            raise HandoffError(f"{option} {item}: DEST=SOURCE")
        result.append((os.path.normpath(dest), source))
    return result


def git(*args):
    try:
        return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.rstrip("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"git {' '.join(args)} failed: {error}")


# SIGN-OFF RUNS
class SignoffRun:
    def __init__(self, folder, name):
        self.name = name
        self.folder = os.path.join(folder, name)
        path = need(os.path.join(self.folder, "report.json"), f"sign-off report of {name}")
        try:
            with open(path) as handle:
                report = json.load(handle)
            self.verdict = report["verdict"]
            self.inputs = {os.path.normpath(key): value for key, value in report["inputs"].items()}
        except (OSError, ValueError, KeyError, AttributeError) as error:
            raise HandoffError(f"{path} is unreadable or has no verdict and inputs: {error}")
        # The report carries no date of its own: the time it was written stands in.
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        self.date = stamp.strftime("%Y-%m-%d %H:%M UTC")
        self.report = path

    def origin(self):
        return f"sign-off {self.name} ({self.report}: verdict {self.verdict}, written {self.date})"


# VIEW CHECKS
def lef_summary(path):
    pins, supply, size = 0, {}, None
    use = None
    pin = None
    layers = set()
    shapes = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = f"{words[1]} x {words[3]} um"
            elif words[0] == "PIN":
                pin, use, layers, shapes = words[1], "SIGNAL", set(), 0
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layers.add(words[1])
            elif pin and words[0] in ("RECT", "POLYGON"):
                shapes += 1
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    supply[pin] = (use, sorted(layers), shapes)
                else:
                    pins += 1
                pin = None
    uses = {entry[0] for entry in supply.values() if entry[2] > 0}
    if uses != {"POWER", "GROUND"}:
        absent = " and ".join(sorted({"POWER", "GROUND"} - uses))
        raise HandoffError(f"{path} has no supply pin with shapes for {absent}")
    text = ", ".join(f"{name} on {'/'.join(layers)} ({shapes} shapes)"
                     for name, (_, layers, shapes) in sorted(supply.items()))
    return f"abstract {size}, {pins} signal pins, supply {text}"


PIN_LINE = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
VALUES_LINE = re.compile(r'values\s*\(\s*"\s*([-0-9.eE+]+)')


def liberty_arcs(path):
    """(arc count, time unit, {(output pin, clock pin): clock to output at the tables' first point})"""
    arcs = 0
    unit = None
    delays = {}
    pin = direction = None
    timing = None
    table = False
    depth = 0
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = PIN_LINE.match(line)
            if match:
                pin, direction = match.group(1), None
            elif stripped.startswith("time_unit"):
                unit = re.sub(r"^1(?=[a-z])", "", stripped.split(":", 1)[1].strip(' ;"'))
            elif stripped.startswith("direction") and pin:
                direction = stripped.split(":", 1)[1].strip(" ;")
            elif re.match(r"timing\s*\(\s*\)", stripped):
                arcs += 1
                timing = {"related": None, "type": None, "values": [], "depth": depth}
            elif timing is not None and stripped.startswith("related_pin"):
                timing["related"] = stripped.split(":", 1)[1].strip(' ;"')
            elif timing is not None and stripped.startswith("timing_type"):
                timing["type"] = stripped.split(":", 1)[1].strip(" ;")
            elif timing is not None and re.match(r"cell_(rise|fall)\b", stripped):
                table = True
            elif timing is not None and table and VALUES_LINE.search(stripped):
                timing["values"].append(float(VALUES_LINE.search(stripped).group(1)))
                table = False
            depth += line.count("{") - line.count("}")
            if timing is not None and depth <= timing["depth"]:
                if direction == "output" and timing["type"] in ("rising_edge", "falling_edge") and timing["values"]:
                    key = (pin, timing["related"])
                    delays[key] = max(delays.get(key, float("-inf")), max(timing["values"]))
                timing = None
    if arcs == 0:
        raise HandoffError(f"{path} has no timing arcs")
    if not delays:
        raise HandoffError(f"{path} has no clock-to-output arcs")
    return arcs, unit, delays


def liberty_pair(slow_path, fast_path):
    """Summaries of both views; the fast view's clock to output must be below the slow one's on every arc."""
    slow_arcs, slow_unit, slow = liberty_arcs(slow_path)
    fast_arcs, fast_unit, fast = liberty_arcs(fast_path)
    if slow_unit != fast_unit:
        raise HandoffError(f"{slow_path} and {fast_path} have time units {slow_unit} and {fast_unit}")
    common = sorted(set(slow) & set(fast))
    if not common:
        raise HandoffError(f"{slow_path} and {fast_path} share no clock-to-output arc")
    not_faster = [key for key in common if fast[key] >= slow[key]]
    if not_faster:
        pin, clock = not_faster[0]
        raise HandoffError(f"{fast_path}: {len(not_faster)} of {len(common)} clock-to-output arcs are no faster "
                           f"than in {slow_path} ({pin} from {clock}: {fast[(pin, clock)]:g} against "
                           f"{slow[(pin, clock)]:g}); were the views written in one session with both corners?")
    summaries = []
    for arcs, delays in ((slow_arcs, slow), (fast_arcs, fast)):
        worst = max(delays, key=delays.get)
        best = min(delays, key=delays.get)
        summaries.append(f"{arcs} arcs, clock to output {delays[best]:g} to {delays[worst]:g} {slow_unit} "
                         f"(worst {worst[0]} from {worst[1]})")
    return summaries


def bump_check(bumps_path, sources_path):
    """Every bump has feed points of its net under its pad, and every feed point lies under a bump of its net."""
    bumps = []
    with open(bumps_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if number == 1 and words[:1] == ["net"]:
                continue
            try:
                net, x, y, pad = words[0], float(words[1]), float(words[2]), float(words[3])
            except (IndexError, ValueError):
                raise HandoffError(f"{bumps_path}:{number}: unparsed line: {line.strip()}")
            bumps.append((net, x, y, pad))
    if not bumps:
        raise HandoffError(f"{bumps_path}: no bumps")
    try:
        with open(sources_path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, ValueError, KeyError) as error:
        raise HandoffError(f"{sources_path} has no [power] sources: {error}")
    fed = set()
    for net, points in sources.items():
        for layer, x, y in points:
            under = [index for index, bump in enumerate(bumps)
                     if bump[0] == net and abs(bump[1] - x) < 0.001 and abs(bump[2] - y) <= bump[3] / 2 + 0.001]
            if not under:
                raise HandoffError(f"{sources_path}: the {net} feed point at ({x}, {y}) lies under no {net} bump of "
                                   f"{bumps_path}")
            fed.update(under)
    unfed = [bump for index, bump in enumerate(bumps) if index not in fed]
    if unfed:
        net, x, y, _ = unfed[0]
        raise HandoffError(f"{bumps_path}: {len(unfed)} bumps have no feed point, the {net} bump at ({x}, {y}) "
                           f"among them")
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in sorted({bump[0] for bump in bumps})}
    points = sum(len(value) for value in sources.values())
    return ", ".join(f"{count} {net} bumps" for net, count in counts.items()) + f", {points} feed points"


def stamp_check(stamp_path):
    """Inputs of a stamp whose content differs from the tree's now."""
    changed = []
    with open(need(stamp_path, "stamp")) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) != 2:
                raise HandoffError(f"{stamp_path}: unparsed line: {line.strip()}")
            path = words[1].strip()
            if not os.path.isfile(path) or sha256(path) != words[0]:
                changed.append(path)
    return changed


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--copy", action="append", default=[], metavar="DEST=SOURCE",
                        help="a file the flow built, copied to DEST under the hand-off folder")
    parser.add_argument("--from-signoff", action="append", default=[], metavar="DEST=NAME:PATH",
                        help="a file of sign-off run NAME, PATH under its folder")
    parser.add_argument("--written", action="append", default=[], metavar="DEST=SCRIPT",
                        help="a file already in the hand-off folder, written by SCRIPT")
    parser.add_argument("--judged", action="append", default=[], metavar="NAME=FILE",
                        help="a layout that sign-off run NAME must have read as it is now")
    parser.add_argument("--stamp", action="append", default=[], metavar="SOURCE=STAMP",
                        help="the stamp of the stage that built SOURCE, whose inputs are compared with the tree")
    args = parser.parse_args()

    # A failed run leaves no manifest behind.
    manifest = os.path.join(args.out, "MANIFEST.txt")
    if os.path.exists(manifest):
        os.remove(manifest)

    try:
        copies = pairs(args.copy, "--copy")
        from_signoff = pairs(args.from_signoff, "--from-signoff")
        written = pairs(args.written, "--written")
        judged = pairs(args.judged, "--judged")
        stamps = {os.path.normpath(source): stamp for source, stamp in pairs(args.stamp, "--stamp")}

        # SOURCES
        runs = {}
        entries = []            # (dest, source, origin)
        for dest, source in copies:
            entries.append((dest, need(source, "input"), "flow"))
        for dest, item in from_signoff:
            name, _, path = item.partition(":")
            if not path:
                raise HandoffError(f"--from-signoff {dest}={item}: NAME:PATH")
            if name not in runs:
                runs[name] = SignoffRun(args.signoff_dir, name)
            entries.append((dest, need(os.path.join(runs[name].folder, path), f"sign-off file of {name}"), name))
        for dest, script in written:
            entries.append((dest, need(os.path.join(args.out, dest), f"file written by {script}"), script))
        destinations = [entry[0] for entry in entries]
        if len(set(destinations)) != len(destinations):
            raise HandoffError("two files go to one destination")

        # AGAINST THE SIGN-OFF RUNS
        for name, layout in judged:
            if name not in runs:
                runs[name] = SignoffRun(args.signoff_dir, name)
            run = runs[name]
            key = os.path.normpath(need(layout, "layout"))
            if key not in run.inputs:
                raise HandoffError(f"sign-off {name} did not read {layout}")
            if run.inputs[key] != sha256(layout):
                raise HandoffError(f"{layout} differs from the one sign-off {name} read, so its parasitics and "
                                   f"constraints belong to another layout")
        hashes = {}
        for dest, source, _ in entries:
            hashes[dest] = sha256(source)
            key = os.path.normpath(source)
            for run in runs.values():
                if key in run.inputs and run.inputs[key] != hashes[dest]:
                    raise HandoffError(f"{source} differs from the one sign-off {run.name} read")

        # VIEWS
        notes = {}
        for dest, source, _ in entries:
            if dest.endswith(".lef"):
                notes[dest] = lef_summary(source)
        by_dest = {dest: source for dest, source, _ in entries}
        for dest in sorted(by_dest):
            if dest.endswith("_SS.lib"):
                fast = dest[:-len("_SS.lib")] + "_FF.lib"
                if fast not in by_dest:
                    raise HandoffError(f"{dest} has no fast view {fast} beside it")
                notes[dest], notes[fast] = liberty_pair(by_dest[dest], by_dest[fast])
            if dest.endswith(".bumps.txt"):
                sources = dest[:-len(".bumps.txt")] + ".sources.toml"
                if sources not in by_dest:
                    raise HandoffError(f"{dest} has no feed points {sources} beside it")
                notes[dest] = bump_check(by_dest[dest], by_dest[sources])

        # STAMPS
        stale = {}
        for dest, source, _ in entries:
            key = os.path.normpath(source)
            if key in stamps:
                stale[dest] = stamp_check(stamps[key])

        # COPIES
        for dest, source, _ in entries:
            target = os.path.join(args.out, dest)
            if os.path.abspath(source) != os.path.abspath(target):
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copyfile(source, target)
                HASHES.pop(os.path.abspath(target), None)
                if sha256(target) != hashes[dest]:
                    raise HandoffError(f"{target} differs from {source} after the copy")

        commit = git("rev-parse", "HEAD")
        describe = git("describe", "--always", "--dirty")
        changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line]
    except HandoffError as error:
        sys.exit(f"handoff_manifest: {error}")

    with open(manifest, "w") as out:
        out.write(f"Hand-off of {args.design}, written by scripts/handoff_manifest.py.\n\n")
        out.write(f"tree {commit} ({describe})\n")
        for path in changed:
            out.write(f"tree change not committed: {path}\n")
        for run in sorted(runs.values(), key=lambda run: run.name):
            out.write(f"{run.origin()}\n")
        for name, layout in judged:
            out.write(f"sign-off {name} read {layout} as handed off, sha256 {sha256(layout)}\n")
        out.write("\nfile  bytes  sha256  made by, from\n")
        for dest, source, origin in sorted(entries):
            size = os.path.getsize(os.path.join(args.out, dest))
            if origin == "flow":
                made = f"the flow, tree at hand-off {describe}"
                if dest in stale:
                    made += (", stage inputs as in the tree" if not stale[dest] else
                             f", stage inputs changed since: {' '.join(stale[dest])}")
            elif origin in runs:
                made = runs[origin].origin()
            else:
                made = f"{origin} at {describe}"
            readers = [run.name for run in sorted(runs.values(), key=lambda run: run.name)
                       if os.path.normpath(source) in run.inputs]
            if readers:
                made += f", read as it is by sign-off {' and '.join(readers)}"
            out.write(f"{dest}  {size}  {hashes[dest]}  {made}, from {source}\n")
        if notes:
            out.write("\nview  content\n")
            for dest in sorted(notes):
                out.write(f"{dest}  {notes[dest]}\n")
    print(f"{manifest}: {len(entries)} files")
    for dest in sorted(stale):
        if stale[dest]:
            print(f"note: {dest} was built before a change to {' '.join(stale[dest])}")


if __name__ == "__main__":
    main()
