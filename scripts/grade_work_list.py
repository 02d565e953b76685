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


def shapes(paths):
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
    return [(start, end, launch, capture, f"{loss:.1f}", count, f"{worst:.1f}", f"{estimate:.1f}")
            for estimate, start, end, launch, capture, loss, count, worst in rows]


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
    if len(sys.argv) != 3:
        raise SystemExit("usage: grade_work_list.py ENDPOINT_FILE INPUT_FILE")
    paths = read_paths(sys.argv[1])
    inputs = read_paths(sys.argv[2])

    print(table(["start", "end", "launch", "capture", "loss ps", "endpoints", "slack ps", "estimate ps"],
                shapes(paths)))
    print()
    print(table(["ports", "count", "paths", "worst port", "slack ps", "estimate ps"], ports(paths, inputs)))


main()
