#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# LOSS AT 1,200 MHZ
# Slack lost by each launch and capture relation when clk_fast goes from 888.889 ps to
# 833.333 ps, net of the uncertainties, which scale with the period. The divided clocks
# into clk_fast are one clk_fast period apart, like clk_fast to clk_fast.
LOSS = {
    ("clk_fast", "clk_fast"): 53.9,
    ("clk_div2", "clk_fast"): 53.9,
    ("clk_div4", "clk_fast"): 53.9,
    ("clk_fast", "clk_div2"): 52.2,
    ("clk_fast", "clk_div4"): 48.9,
    ("clk_div2", "clk_div2"): 107.8,
    ("clk_div4", "clk_div2"): 107.8,
    ("clk_div2", "clk_div4"): 104.4,
    ("clk_div4", "clk_div4"): 215.6,
    ("clk_cfg", "clk_cfg"): 0.0,
}
# The clk_cfg crossings and the reset inputs are bounded by set_max_delay of one clk_fast period
MAX_DELAY_LOSS = 888.889 - 833.333

STREAM_GROUPS = ["ref_tdata[*]", "ref_tvalid", "obs_tdata[*]", "obs_tvalid", "eq_tready",
                 "eq_tdata[*]", "eq_tvalid", "eq_tlast"]
SRAM_PINS = re.compile(r"^(rd_out|wd_in|addr_in|we_in|ce_in|clk|w_mask_in)(\[\d+\])?$")


def loss_of(launch, capture):
    if (launch, capture) in LOSS:
        return LOSS[(launch, capture)]
    if "clk_cfg" in (launch, capture) or launch == "-":
        return round(MAX_DELAY_LOSS, 1)
    raise SystemExit(f"no loss known for {launch} to {capture}")


def wildcard(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(^|\.)_\d+_", r"\1_*_", name)


def place(pin):
    """Register, SRAM, port or cell that a path starts or ends at."""
    if "/" not in pin:
        return "port " + wildcard(pin)
    instance, port = pin.rsplit("/", 1)
    if SRAM_PINS.match(port) and instance.endswith(".u_macro"):
        return wildcard(instance[: -len(".u_macro")]) + " (SRAM)"
    instance = instance.split("$")[0]
    if port in ("D", "QN", "Q", "CLK"):
        return wildcard(instance)
    return wildcard(instance) + "/" + port


def read_paths(name):
    paths = []
    with open(name) as file:
        for line in file:
            end, slack, launch, capture, start = line.rstrip("\n").split("\t")
            paths.append((end, float(slack), launch, capture, start))
    return paths


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def work_list(paths):
    found = defaultdict(lambda: {"ends": set(), "worst": None})
    for end, slack, launch, capture, start in paths:
        loss = loss_of(launch, capture)
        if slack >= loss:
            continue
        shape = found[(place(start), place(end), launch, capture, loss)]
        shape["ends"].add(end)
        if shape["worst"] is None or slack < shape["worst"]:
            shape["worst"] = slack
    rows = []
    for (start, end, launch, capture, loss), shape in found.items():
        rows.append((shape["worst"] - loss, start, end, launch, capture, loss, len(shape["ends"]), shape["worst"]))
    rows.sort()
    return rows


def shapes(paths):
    return [(start, end, launch, capture, f"{loss:.1f}", count, f"{worst:.1f}", f"{estimate:.1f}")
            for estimate, start, end, launch, capture, loss, count, worst in work_list(paths)]


# BURN-DOWN
# Every endpoint of the grade counts, by the shape of its own worst path, and the slack is
# measured at the grade's period, so no loss is taken off
def grade_shapes(paths):
    found = defaultdict(dict)
    for end, slack, launch, capture, start in paths:
        ends = found[(place(start), place(end), launch, capture)]
        if end not in ends or slack < ends[end]:
            ends[end] = slack
    return found


def measured(ends):
    slacks = ends.values()
    return (len(ends), f"{min(slacks):.1f}", sum(slack < 0 for slack in slacks),
            sum(slack < 10 for slack in slacks))


def successor(found, start, end):
    """Worst grade shape that now ends where the old one ended, or else starts where it started."""
    for side, name, label in ((1, end, "now from"), (0, start, "now into")):
        keys = [key for key in found if key[side] == name]
        if keys:
            key = min(keys, key=lambda key: min(found[key].values()))
            return f"{label} {key[1 - side]} ({min(found[key].values()):.1f})"
    return "start and end gone"


def burndown(paths, grade_paths):
    found = grade_shapes(grade_paths)
    listed = set()
    rows = []
    for estimate, start, end, launch, capture, loss, count, worst in work_list(paths):
        key = (start, end, launch, capture)
        listed.add(key)
        if key in found:
            rows.append((start, end, launch, capture, f"{estimate:.1f}", *measured(found[key]), ""))
        else:
            rows.append((start, end, launch, capture, f"{estimate:.1f}", "-", "gone", "-", "-",
                         successor(found, start, end)))
    others = sorted((min(ends.values()), key) for key, ends in found.items() if key not in listed)
    new = [(*key, *measured(found[key])) for slack, key in others[:10]]
    return rows, new


def group_of(port):
    return re.sub(r"\[\d+\]", "[*]", port)


def ports(paths, inputs):
    found = defaultdict(lambda: {"ports": set(), "paths": 0, "worst": None})
    stream = [(start, slack, launch, capture) for end, slack, launch, capture, start in inputs]
    stream += [(end, slack, launch, capture) for end, slack, launch, capture, start in paths if "/" not in end]
    for port, slack, launch, capture in stream:
        group = group_of(port)
        if group not in STREAM_GROUPS:
            continue
        entry = found[group]
        entry["ports"].add(port)
        entry["paths"] += 1
        estimate = slack - loss_of(launch, capture)
        if entry["worst"] is None or estimate < entry["worst"][2]:
            entry["worst"] = (port, slack, estimate)
    missing = [group for group in STREAM_GROUPS if group not in found]
    if missing:
        raise SystemExit("no timed path for " + " ".join(missing))
    rows = []
    for group in STREAM_GROUPS:
        entry = found[group]
        port, slack, estimate = entry["worst"]
        rows.append((group, len(entry["ports"]), entry["paths"], port, f"{slack:.1f}", f"{estimate:.1f}"))
    return rows


def main():
    arguments = sys.argv[1:]
    grade_files = []
    while len(arguments) > 2 and arguments[0] == "--burndown":
        grade_files.append(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 2:
        raise SystemExit("usage: grade_work_list.py [--burndown GRADE_FILE]... ENDPOINT_FILE INPUT_FILE")
    paths = read_paths(arguments[0])
    inputs = read_paths(arguments[1])

    # A grade file searched from each shape's start to its end can be given beside the
    # endpoint file, so that a shape hidden behind a worse path into the same register is
    # still measured
    if grade_files:
        rows, new = burndown(paths, [path for name in grade_files for path in read_paths(name)])
        print(table(["start", "end", "launch", "capture", "estimate ps", "endpoints", "slack ps", "below 0",
                     "below 10", "in the grade"], rows))
        print()
        print(table(["start", "end", "launch", "capture", "endpoints", "slack ps", "below 0", "below 10"], new))
        return

    print(table(["start", "end", "launch", "capture", "loss ps", "endpoints", "slack ps", "estimate ps"],
                shapes(paths)))
    print()
    print(table(["ports", "count", "paths", "worst port", "slack ps", "estimate ps"], ports(paths, inputs)))


main()
