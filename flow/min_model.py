#!/usr/bin/env python3
"""Write the min (early) timing model of orxeq from two models that write_timing_model gave.

usage: min_model.py LATE EARLY OUT LIBRARY_NAME

LATE is the model of the corner as written for setup. EARLY is the model of the same corner
and mode written from the early session, whose cell libraries take the lower end of each pin
capacitance range, so that its clock-to-output arcs follow the early arrivals. OUT is LATE
with the library named LIBRARY_NAME and every delay arc of an output pin (clock to output and
combinational) taken from EARLY. The timing checks of the inputs, the clock insertion and the
pin capacitances stay those of LATE, because a hold check compares the early data arrival
with the late capture clock, which the early session no longer has.

The two models must hold the same pins and the same delay arcs, and an arc's tables must
name a template that LATE defines with the same index; anything else stops the script.
"""

import os
import re
import sys

DELAY_TYPES = {
    "rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
    "three_state_enable", "three_state_disable", "preset", "clear",
}


def groups(lines):
    """Yield (start, end, header, parents) for each group, end being the closing line's index."""
    stack = []
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.endswith("{"):
            stack.append((index, stripped[:-1].strip()))
        elif stripped == "}":
            if not stack:
                raise SystemExit(f"line {index + 1}: unbalanced closing brace")
            start, header = stack.pop()
            yield start, index, header, [h for _, h in stack]
    if stack:
        raise SystemExit(f"line {stack[-1][0] + 1}: group '{stack[-1][1]}' is not closed")


def attribute(lines, name):
    pattern = re.compile(r"^\s*" + name + r"\s*:\s*\"?([^\";]+)\"?\s*;")
    for line in lines:
        match = pattern.match(line)
        if match:
            return match.group(1).strip()
    return ""


def pin_name(header):
    match = re.match(r'^pin\s*\(\s*"?([^")]+)"?\s*\)$', header)
    return match.group(1) if match else None


def delay_arcs(lines):
    """{(pin, related_pin, timing_type, timing_sense): (start, end)} of the output pins' delay arcs."""
    pins = {}
    for start, end, header, _ in groups(lines):
        name = pin_name(header)
        if name is not None:
            pins[start] = (name, end)
    arcs = {}
    for start, end, header, parents in groups(lines):
        if header != "timing()" or not parents:
            continue
        owner = [(s, v) for s, v in pins.items() if s < start <= v[1]]
        if not owner:
            raise SystemExit(f"line {start + 1}: timing group outside a pin")
        pin_start, (name, _) = max(owner)
        body = lines[start:end + 1]
        timing_type = attribute(body, "timing_type") or "combinational"
        if timing_type not in DELAY_TYPES:
            continue
        direction = attribute(lines[pin_start:start], "direction")
        if direction != "output":
            raise SystemExit(f"line {start + 1}: delay arc on pin {name} of direction '{direction}'")
        key = (name, attribute(body, "related_pin"), timing_type, attribute(body, "timing_sense"))
        if not key[1]:
            raise SystemExit(f"line {start + 1}: timing group of {name} has no related pin")
        if key in arcs:
            raise SystemExit(f"line {start + 1}: arc {key} appears twice")
        arcs[key] = (start, end)
    return arcs


def templates(lines):
    """{template name: index lines} of the library's lu_table_template groups."""
    found = {}
    for start, end, header, _ in groups(lines):
        match = re.match(r"^lu_table_template\s*\(\s*(\w+)\s*\)$", header)
        if match:
            found[match.group(1)] = [l.strip() for l in lines[start + 1:end] if "index_" in l]
    return found


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    late_file, early_file, out_file, library_name = sys.argv[1:]
    with open(late_file) as handle:
        late = handle.read().split("\n")
    with open(early_file) as handle:
        early = handle.read().split("\n")

    late_arcs = delay_arcs(late)
    early_arcs = delay_arcs(early)
    if not late_arcs:
        raise SystemExit(f"{late_file} has no delay arc at an output")
    if set(late_arcs) != set(early_arcs):
        only_late = sorted(set(late_arcs) - set(early_arcs))
        only_early = sorted(set(early_arcs) - set(late_arcs))
        raise SystemExit(f"the models differ in their arcs: only in {late_file}: {only_late[:5]}, "
                         f"only in {early_file}: {only_early[:5]}")

    late_templates = templates(late)
    early_templates = templates(early)
    for start, end in early_arcs.values():
        for line in early[start:end + 1]:
            match = re.match(r"^\s*\w+\s*\(\s*(\w+)\s*\)\s*\{$", line)
            if not match or match.group(1) == "scalar":
                continue
            name = match.group(1)
            if name not in late_templates or late_templates[name] != early_templates.get(name):
                raise SystemExit(f"template {name} of {early_file} is not defined alike in {late_file}")

    # Replace from the last arc to the first, so that earlier line numbers stay valid
    merged = list(late)
    for key, (start, end) in sorted(late_arcs.items(), key=lambda item: -item[1][0]):
        early_start, early_end = early_arcs[key]
        merged[start:end + 1] = early[early_start:early_end + 1]

    match = re.match(r"^library\s*\(\s*(\S+?)\s*\)\s*\{$", merged[0].strip())
    if not match:
        raise SystemExit(f"{late_file} does not start with a library group")
    merged[0] = f"library ({library_name}) {{"
    with open(out_file + ".new", "w") as handle:
        handle.write("\n".join(merged))
    os.replace(out_file + ".new", out_file)
    print(f"{out_file}: {len(late_arcs)} output arcs from {early_file}, the rest from {late_file}")


if __name__ == "__main__":
    main()
