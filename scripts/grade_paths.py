#!/usr/bin/env python3
"""Failing endpoints of scripts/grade_endpoints.tcl by path class, and the use of each partition port budget."""

import argparse
import re
import subprocess
import sys

# PATH CLASSES
# Names inside the partition, relative to the partition. The first rule whose endpoint and startpoint patterns match
# names the class. An endpoint that no rule takes fails the run.
PARTITION_RULES = [
    ("SRAM read address", r"^u_sram_(lo|hi)\..*u_mem/raddr_in\[", None),
    ("SRAM write address", r"^u_sram_(lo|hi)\..*u_mem/waddr_in\[", None),
    ("SRAM read enable", r"^u_sram_(lo|hi)\..*u_mem/ren_in$", None),
    ("SRAM write enable", r"^u_sram_(lo|hi)\..*u_mem/wen_in$", None),
    ("SRAM write data", r"^u_sram_(lo|hi)\..*u_mem/wdata_in\[", None),
    ("rollback pick", r"^u_pick\.", None),
    ("invalidate search", r"^u_tags\.", r"^(inv_|u_tags\.|rst_q)"),
    ("fill into the tags", r"^u_tags\.", r"^u_fill\."),
    ("fill inputs", r"^u_fill\.", None),
    ("order lists", r"^u_order\.", None),
    ("read port", r"^u_read\.", None),
    ("rollback FIFO", r"^u_rb_fifo\.", None),
    ("BIST engine", r"^u_mbist\.", None),
    ("invalidate register and status", r"^(inv_|lag|rb_done|idle|rst_q|bist_start_q)", None),
    ("output rsp_*", r"^rsp_", None),
    ("output rb_data", r"^rb_data", None),
    ("output rb_req", r"^rb_req$", None),
    ("output credits and status", r"^(fill_credit|rb_valid|rb_done|idle|bist_done|bist_fail)", None),
    ("output scan_out", r"^scan_out", None),
]

# Names at the top. The read multiplexer is the core side's register read, whose address comes across the crossing.
TOP_RULES = [
    ("read multiplexer", r"^u_core_regs\.ack_rdata", None),
    ("crossing into core_clk", r"^u_core_regs\.", r"^u_apb_regs\."),
    ("crossing into apb_clk", r"^u_apb_regs\.", r"^u_core_regs\."),
    ("APB registers", r"^u_(apb|core)_regs\.", None),
    ("strip into the partition", r"^u_part\d+/", None),
    ("rb_data strip into the merge", r"^u_rb_merge\.", r"^u_part\d+/rb_data"),
    ("strip out of the partition", r".", r"^u_part\d+/"),
    ("merge", r"^u_rb_merge\.", None),
    ("poll router", r"^u_poll_router\.", None),
    ("response merge", r"^u_rsp_merge\.", None),
    ("fill distributor", r"^u_fill_dist\.", None),
    ("invalidate broadcast", r"^u_inv_bcast\.", None),
    ("credit column", r"^u_credit_col\.", None),
    ("BIST control", r"^u_bist_ctrl\.", None),
    ("reset", r"^u_reset\.", None),
    ("output port", r"^[a-z][a-z0-9_]*(\[\d+\])?$", None),
]

LINE = {
    "header": re.compile(r"^grade_endpoints design (\S+) mode (func|shift|bist) corner (SS|FF|TT)$"),
    "end": re.compile(r"^(setup|hold) (\S+) (-?\d+\.\d+) (\S+) (-|(?:top|u_part\d+)(?:>(?:top|u_part\d+))*)$"),
    "worst": re.compile(r"^worst (setup|hold) (-?\d+\.\d+|INF|-INF)$"),
    "port": re.compile(r"^port (\S+) (input|output) (-?\d+\.\d+) (\S+)$"),
    "mean": re.compile(r"^mean (u_part\d+) (-?\d+\.\d+) (\d+)$"),
    "pin": re.compile(r"^pin (u_part\d+)/(\S+) (input|output) (-?\d+\.\d+) (-?\d+\.\d+)$"),
    "through": re.compile(r"^through (\S+) (-?\d+\.\d+) (\S+) (\S+)$"),
    "last": re.compile(r"^end setup (\d+) hold (\d+) ports (\d+) pins (\d+)$"),
}

# PORT GROUPS
# The groups of part_share in sdc/grades.tcl, with the ports that the partition's SDC gives each.
PORT_GROUPS = [
    ("west_inputs", r"^(cfg_port_en|cfg_wmark|fill_valid|fill_port|fill_tag|fill_data|fill_epoch|inv_valid|inv_flow"
                    r"|inv_queue|inv_prio|inv_epoch|rb_accept)(\[\d+\])?$"),
    ("west_outputs", r"^(fill_credit|rb_valid|rb_done|idle)(\[\d+\])?$"),
    ("rb_data", r"^rb_data(\[\d+\])?$"),
    ("east_inputs", r"^(poll_valid|poll_port|poll_lane)(\[\d+\])?$"),
    ("rb_req", r"^rb_req$"),
    ("response", r"^(rsp_valid|rsp_lane|rsp_empty|rsp_port|rsp_data)(\[\d+\])?$"),
    ("south", r"^(rst_n|bist_mode|bist_start|bist_done|bist_fail)$"),
]
UNBUDGETED = re.compile(r"^(core_clk|scan_en|scan_in(\[\d+\])?|scan_out(\[\d+\])?)$")


class ReportError(Exception):
    pass


def read_report(path):
    """The parsed lines of one report; any line that is not understood fails it."""
    report = {"ends": [], "worst": {}, "ports": [], "means": {}, "pins": [], "through": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path}: empty")
    for number, line in enumerate(lines, 1):
        kind = next((name for name, pattern in LINE.items() if pattern.match(line)), None)
        if kind is None:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        fields = LINE[kind].match(line).groups()
        if (kind == "header") != (number == 1):
            raise ReportError(f"{path}:{number}: the header must be the first line and only there")
        if "last" in report:
            raise ReportError(f"{path}:{number}: line after the end line")
        if kind == "header":
            report["design"], report["mode"], report["corner"] = fields
        elif kind == "end":
            report["ends"].append((fields[0], fields[1], float(fields[2]), fields[3], fields[4]))
        elif kind == "worst":
            report["worst"][fields[0]] = float(fields[1].replace("INF", "inf"))
        elif kind == "port":
            report["ports"].append((fields[0], fields[1], float(fields[2]), fields[3]))
        elif kind == "mean":
            report["means"][fields[0]] = float(fields[1])
        elif kind == "pin":
            report["pins"].append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif kind == "through":
            report["through"].append((fields[0], float(fields[1]), fields[2], fields[3]))
        else:
            report["last"] = tuple(int(value) for value in fields)
    if "last" not in report:
        raise ReportError(f"{path}: no end line, so the report is cut short")
    setup, hold, ports, pins = report["last"]
    counted = [sum(1 for end in report["ends"] if end[0] == check) for check in ("setup", "hold")]
    if counted != [setup, hold] or ports != len(report["ports"]) or pins != len(report["pins"]):
        raise ReportError(f"{path}: the end line counts {report['last']}, the report holds "
                          f"{counted[0]}, {counted[1]}, {len(report['ports'])}, {len(report['pins'])}")
    for check in ("setup", "hold"):
        if check not in report["worst"]:
            raise ReportError(f"{path}: no worst {check} slack")
        listed = [end[2] for end in report["ends"] if end[0] == check]
        if listed and abs(min(listed) - report["worst"][check]) > 0.01:
            raise ReportError(f"{path}: worst {check} {report['worst'][check]} but the listed worst is {min(listed)}")
        if not listed and report["worst"][check] < 0:
            raise ReportError(f"{path}: worst {check} is negative and no endpoint is listed")
    return report


def rule_class(rules, end, start):
    for name, end_pattern, start_pattern in rules:
        if re.search(end_pattern, end) and (start_pattern is None or re.search(start_pattern, start)):
            return name
    return None


def split_level(name):
    """(copy, name inside it) for a flat name in a partition, else (None, name)."""
    match = re.match(r"^(u_part\d+)/(.*)$", name)
    return (match.group(1), match.group(2)) if match else (None, name)


def classify(design, end, start, via):
    if design == "dpc_part":
        found = rule_class(PARTITION_RULES, end, start)
        return None if found is None else ("partition", found)
    if design == "thrasher_dpc":
        found = rule_class(TOP_RULES, end, start)
        return None if found is None else ("top", found)
    if design != "flat":
        return None
    end_copy, end_inside = split_level(end)
    start_copy, start_inside = split_level(start)
    if end_copy is None and start_copy is None:
        found = rule_class(TOP_RULES, end, start)
        return None if found is None else ("flat top", found)
    if end_copy is not None and end_copy == start_copy:
        found = rule_class(PARTITION_RULES, end_inside, start_inside)
        level = "flat partition through the top" if "top" in via.split(">") else "flat partition"
        return None if found is None else (level, found)
    if end_copy is not None and start_copy is not None:
        found = rule_class(PARTITION_RULES, end_inside, start_inside)
        return None if found is None else ("flat partition to partition", found)
    if end_copy is not None:
        found = rule_class(PARTITION_RULES, end_inside, start_inside)
        return None if found is None else ("flat top to partition", found)
    found = rule_class(TOP_RULES, end, "")
    return None if found is None else ("flat partition to top", found)


def classes_table(paths, checks):
    rows = {}
    for path in paths:
        report = read_report(path)
        for check, end, slack, start, via in report["ends"]:
            if check not in checks:
                continue
            if (report["design"] == "flat") != (via != "-"):
                raise ReportError(f"{path}: {end} must give the levels it crosses in a flat report, and only there")
            found = classify(report["design"], end, start, via)
            if found is None:
                raise ReportError(f"{path}: unclassified {check} endpoint {end} (from {start})")
            key = (report["mode"], report["corner"], check) + found
            count, worst, total, worst_end = rows.get(key, (0, 0.0, 0.0, ""))
            if slack < worst or not count:
                worst, worst_end = slack, end
            rows[key] = (count + 1, worst, total + slack, worst_end)
        for check in checks:
            if not any(end[0] == check for end in report["ends"]):
                key = (report["mode"], report["corner"], check, report["design"], "none failing")
                rows[key] = (0, report["worst"][check], 0.0, "")
    lines = ["mode corner check level class endpoints worst_ps tns_ps worst_endpoint"]
    for key in sorted(rows, key=lambda key: (key[:4], rows[key][1])):
        count, worst, total, worst_end = rows[key]
        lines.append(f"{key[0]} {key[1]} {key[2]} {key[3].replace(' ', '_')} {key[4].replace(' ', '_')} "
                     f"{count} {worst:.1f} {total:.1f} {worst_end or '-'}")
    return lines


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, name):
            return group
    if UNBUDGETED.match(name):
        return None
    raise ReportError(f"port {name} is in no port group")


def grade_shares(grade):
    result = subprocess.run(["tclsh", "sdc/grades.tcl", grade, "table"], capture_output=True, text=True)
    if result.returncode != 0:
        raise ReportError(f"sdc/grades.tcl {grade} table failed: {result.stderr.strip()}")
    shares = {}
    for line in result.stdout.splitlines():
        group, share = line.split()
        shares[group] = float(share)
    if sorted(shares) != sorted(group for group, _ in PORT_GROUPS):
        raise ReportError(f"grade {grade} has the groups {sorted(shares)}, not those of the partition's SDC")
    return shares


def budget_table(part_path, flat_path, grade, period, uncertainty):
    """The partition's and the top's use of each port group, from the partition's run and the flat session."""
    shares = grade_shares(grade)
    part = read_report(part_path)
    flat = read_report(flat_path)
    if part["design"] != "dpc_part" or flat["design"] != "flat":
        raise ReportError("the budget needs a dpc_part report and a flat report")
    path_time = period - uncertainty
    # The partition's use of each port is its budget less its own slack. The top's use at a copy's pin is what the
    # flat path leaves after that port's use and the flat slack through the pin, so the two add up to the flat path.
    port_use = {}
    for name, _, slack, _ in part["ports"]:
        group = port_group(name)
        if group is not None:
            port_use[name] = shares[group] - slack
    part_use = {}
    for name, use in port_use.items():
        group = port_group(name)
        if group not in part_use or use > part_use[group][0]:
            part_use[group] = (use, name)
    top_use = {}
    for copy, name, _, _, slack in flat["pins"]:
        group = port_group(name)
        if group is None or name not in port_use:
            continue
        use = path_time - port_use[name] - slack
        if group not in top_use or use > top_use[group][0]:
            top_use[group] = (use, f"{copy}/{name}", slack)
    lines = ["group share_now partition_use_ps at top_use_ps at flat_slack_ps worst_flat_slack_ps"]
    for group, _ in PORT_GROUPS:
        if group not in part_use or group not in top_use:
            raise ReportError(f"group {group} has no timed port in the partition's run or no pin in the flat session")
        spare = min(slack for copy, name, _, _, slack in flat["pins"] if port_group(name) == group and name in port_use)
        lines.append(f"{group} {shares[group]:.0f} {part_use[group][0]:.1f} {part_use[group][1]} "
                     f"{top_use[group][0]:.1f} {top_use[group][1]} {top_use[group][2]:.1f} {spare:.1f}")
    for pin, slack, start, end in flat["through"]:
        lines.append(f"through {pin} {slack:.1f} {start} {end}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    classes = sub.add_parser("classes", help="failing endpoints by class")
    classes.add_argument("reports", nargs="+")
    classes.add_argument("--check", choices=["setup", "hold", "both"], default="both")
    budget = sub.add_parser("budget", help="use of each port group's budget")
    budget.add_argument("--part", required=True)
    budget.add_argument("--flat", required=True)
    budget.add_argument("--grade", required=True)
    budget.add_argument("--period", type=float, required=True)
    budget.add_argument("--uncertainty", type=float, default=35.0)
    arguments = parser.parse_args()
    try:
        if arguments.command == "classes":
            checks = ("setup", "hold") if arguments.check == "both" else (arguments.check,)
            lines = classes_table(arguments.reports, checks)
        else:
            lines = budget_table(arguments.part, arguments.flat, arguments.grade, arguments.period,
                                 arguments.uncertainty)
    except ReportError as error:
        print(f"GRADE PATHS FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
