import os
import re
import sys

import numpy
import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = os.environ.get("CHECK_ODB", os.path.join(ROOT, "build/orxeq_spare/6_final.odb"))
CLUSTERS = os.environ.get("CHECK_CLUSTERS", os.path.join(ROOT, "spare/clusters.txt"))
CHAINS = os.environ.get("CHAIN_LIST", os.path.join(ROOT, "build/orxeq/reports/scan_chains.txt"))
ECO_LISTS = os.environ.get("CHECK_ECO_LIST", "").split()
REVISION_SETTING = os.environ.get("CHECK_REVISION", "1")

DISTANCE_LIMIT = 20.0   # um, row site to the nearest spare of each master
TIE_REACH = 5.0         # um, revision gate to each of its ties
REVISION_BITS = (4, 5, 6, 7)

CELLS = {
    "u_inv_a": "INVx1_ASAP7_75t_R", "u_inv_b": "INVx1_ASAP7_75t_R",
    "u_buf": "BUFx2_ASAP7_75t_R", "u_inv_strong": "INVx3_ASAP7_75t_R",
    "u_hold": "HB4xp67_ASAP7_75t_R",
    "u_nand_a": "NAND2x1_ASAP7_75t_R", "u_nand_b": "NAND2x1_ASAP7_75t_R",
    "u_nor_a": "NOR2x1_ASAP7_75t_R", "u_nor_b": "NOR2x1_ASAP7_75t_R",
    "u_and": "AND2x2_ASAP7_75t_R", "u_or": "OR2x2_ASAP7_75t_R",
    "u_aoi21": "AOI21x1_ASAP7_75t_R", "u_oai21": "OAI21x1_ASAP7_75t_R",
    "u_aoi22": "AOI22x1_ASAP7_75t_R", "u_xor": "XOR2x2_ASAP7_75t_R",
    "u_xnor": "XNOR2x2_ASAP7_75t_R", "u_mux": "AO22x1_ASAP7_75t_R",
    "u_mux_inv": "INVx1_ASAP7_75t_R",
    "u_flop_a": "SDFHx1_ASAP7_75t_L", "u_flop_b": "SDFHx1_ASAP7_75t_L",
    "u_tie_hi": "TIEHIx1_ASAP7_75t_L", "u_tie_lo": "TIELOx1_ASAP7_75t_L",
}
TIES = {"u_tie_hi": ("H", "tie_hi"), "u_tie_lo": ("L", "tie_lo")}
HIGH_INPUTS = ("NAND2", "AND2", "AOI21", "AOI22", "AO22")
FLOP_TIED_PINS = ("CLK", "SE", "SI")
SHOWN = 8

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    print(f"FAIL spare check: {message}")
    sys.exit(1)


def fail_list(items, describe):
    for item in items[:SHOWN]:
        fail(describe(item))
    if len(items) > SHOWN:
        fail(f"{len(items) - SHOWN} more like the above")


def signal_terms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")
            and iterm.getMTerm().getIoType() == io_type]


def other_pins(net, iterm):
    pins = [f"{other.getInst().getName()}/{other.getMTerm().getName()}"
            for other in net.getITerms() if other.getId() != iterm.getId()]
    return pins + [f"port {bterm.getName()}" for bterm in net.getBTerms()]


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]


def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def tie_of(master):
    return "tie_hi" if master.split("x")[0] in HIGH_INPUTS else "tie_lo"


def net_name(net):
    return net.getName() if net else "no net"


# INPUTS
if not os.path.isfile(DATABASE):
    stop(f"no database {DATABASE}")
db = odb.dbDatabase.create()
odb.read_db(db, DATABASE)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    stop(f"{DATABASE} holds no block")
dbu = block.getDbUnitsPerMicron()
print(f"database {DATABASE}")

if not os.path.isfile(CLUSTERS):
    stop(f"no cluster list {CLUSTERS}")
clusters = {}
with open(CLUSTERS) as stream:
    for number, line in enumerate(stream, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"(c\d+) (-?[\d.]+) (-?[\d.]+) (grid|added) (\d+)", " ".join(text.split()))
        if match is None or match.group(1) in clusters:
            stop(f"{CLUSTERS}:{number} is no cluster line: {text}")
        name, x, y, kind, span = match.groups()
        clusters[name] = (float(x), float(y), kind, int(span))
if not clusters:
    stop(f"{CLUSTERS} lists no cluster")

if not os.path.isfile(CHAINS):
    stop(f"no scan chain list {CHAINS}")
chained = set()
chain_lengths = {}
with open(CHAINS) as stream:
    chain = None
    for number, line in enumerate(stream, 1):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) domain \S+ length (\d+) parity (even|odd)", text)
        member = re.fullmatch(r"\s+(\d+) (\S+)", text)
        if header:
            chain = int(header.group(1))
            chain_lengths[chain] = [int(header.group(2)), 0]
        elif member and chain is not None:
            chain_lengths[chain][1] += 1
            chained.add(member.group(2))
        else:
            stop(f"{CHAINS}:{number} is no chain line: {text}")
for chain, (length, count) in sorted(chain_lengths.items()):
    if length != count:
        stop(f"{CHAINS}: chain {chain} lists {count} flip-flops, its header says {length}")

if not re.fullmatch(r"\d+", REVISION_SETTING) or int(REVISION_SETTING) >= 1 << len(REVISION_BITS):
    stop(f"CHECK_REVISION={REVISION_SETTING} is no revision")
REVISION = int(REVISION_SETTING)

# Each list holds lines "move INSTANCE/PIN FROM TO", FROM and TO being net:NAME,
# pin:INSTANCE/PIN or open. A later list's move of the same pin replaces an earlier one.
REFERENCE = r"net:\S+|pin:\S+/\S+|open"
moves = {}
for path in ECO_LISTS:
    if not os.path.isfile(path):
        stop(f"no ECO list {path}")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = " ".join(line.split())
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(rf"move (\S+)/(\S+) ({REFERENCE}) ({REFERENCE})", text)
            if match is None:
                stop(f"{path}:{number} is no move line: {text}")
            instance, pin, source, target = match.groups()
            moves[(instance, pin)] = (f"{path}:{number}", source, target)
    print(f"ECO list {path}")

# ROWS
rows = {}
for row in block.getRows():
    rows.setdefault(row.getBBox().yMin(), []).append(
        (row.getBBox().xMin(), row.getBBox().xMax(), row.getSpacing(), row.getSite().getWidth(),
         row.getSiteCount(), row.getOrient()))
row_height = block.getRows()[0].getSite().getHeight()
mirror = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}


def on_row(inst):
    box = inst.getBBox()
    for x0, x1, spacing, _, _, orient in rows.get(box.yMin(), []):
        if x0 <= box.xMin() and box.xMax() <= x1 and (box.xMin() - x0) % spacing == 0:
            return inst.getOrient() in (orient, mirror.get(orient))
    return False


# CLUSTERS
missing, wrong_master, not_firm, off_row, wrong_rows = [], [], [], [], []
spares = {}
spans = {}
for name, (_, _, _, listed_rows) in clusters.items():
    present = 0
    row_set = set()
    absent = []
    for cell, master in CELLS.items():
        inst = block.findInst(f"spare.{name}.{cell}")
        if inst is None:
            absent.append(f"spare.{name}.{cell}")
            continue
        present += 1
        if inst.getMaster().getName() != master:
            wrong_master.append(f"spare.{name}.{cell} is {inst.getMaster().getName()}, not {master}")
            continue
        spares[inst.getName()] = (name, cell, inst)
        if inst.getPlacementStatus() != "FIRM":
            not_firm.append(f"spare.{name}.{cell} is {inst.getPlacementStatus()}")
        if not on_row(inst):
            off_row.append(f"spare.{name}.{cell} at {inst.getLocation()[0] / dbu:.3f} "
                           f"{inst.getLocation()[1] / dbu:.3f} is on no row site")
        row_set.add(inst.getBBox().yMin())
    spans[name] = len(row_set)
    if present == len(CELLS) and len(row_set) != listed_rows:
        wrong_rows.append(f"cluster {name} spans {len(row_set)} rows, the list says {listed_rows}")
    if absent:
        fail(f"cluster {name} has {present} of its {len(CELLS)} cells")
    if present:
        missing += absent
expected = {f"spare.{name}.{cell}" for name in clusters for cell in CELLS}
unlisted = sorted(inst.getName() for inst in block.getInsts()
                  if inst.getName().startswith("spare.") and inst.getName() not in expected)
fail_list(missing, lambda item: f"{item} is missing")
fail_list(wrong_master, lambda item: item)
fail_list(not_firm, lambda item: f"{item}, not FIRM")
fail_list(off_row, lambda item: item)
fail_list(wrong_rows, lambda item: item)
fail_list(unlisted, lambda item: f"{item} belongs to no listed cluster")

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for _, _, inst in spares.values()) / dbu ** 2
core_area = block.getCoreArea().dx() * block.getCoreArea().dy() / dbu ** 2
complete = sum(1 for name in clusters if all(f"spare.{name}.{cell}" in spares for cell in CELLS))
print(f"clusters listed {len(clusters)}, complete {complete}")
print(f"spare cells {len(spares)}")
print(f"spare area {area:.2f} um2")
print(f"core area {core_area:.2f} um2")
print(f"utilization change +{100 * area / core_area:.2f} points (spare area over the core area)")
histogram = {count: list(spans.values()).count(count) for count in sorted(set(spans.values()))}
print("clusters by rows spanned " + ", ".join(f"{count} rows {number}" for count, number in histogram.items()))

# USED SPARES
# A spare is used when its connections differ from its cluster's tie-off: an input off the
# cluster's tie, an output with a load, or for a tie cell a load outside its own cluster.
off_tie, loads = {}, {}
for full, (name, cell, inst) in sorted(spares.items()):
    if cell in TIES:
        pin, tie = TIES[cell]
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        if net is not None and net.getName() == f"spare.{name}.{tie}":
            outside = [other for other in other_pins(net, iterm) if not other.startswith(f"spare.{name}.")]
            if outside:
                loads[full] = [(pin, net.getName(), outside)]
        continue
    master = inst.getMaster().getName()
    for iterm in signal_terms(inst, "INPUT"):
        on = net_name(iterm.getNet())
        tie_net = f"spare.{name}.{'tie_lo' if master.startswith('SDFH') else tie_of(master)}"
        if on != tie_net:
            off_tie.setdefault(full, []).append((iterm.getMTerm().getName(), on, tie_net))
    for iterm in signal_terms(inst, "OUTPUT"):
        net = iterm.getNet()
        if net is not None and other_pins(net, iterm):
            loads.setdefault(full, []).append((iterm.getMTerm().getName(), net.getName(), other_pins(net, iterm)))
changed = set(off_tie) | set(loads)


def reference_instance(reference):
    return reference[4:].rsplit("/", 1)[0] if reference.startswith("pin:") else None


def is_cluster_tie(name):
    return re.fullmatch(r"spare\.c\d+\.u_tie_(hi|lo)", name) is not None


def reference_tie(reference):
    match = re.fullmatch(r"net:spare\.(c\d+)\.(tie_hi|tie_lo)", reference)
    if match:
        return f"spare.{match.group(1)}.u_{match.group(2)}"
    name = reference_instance(reference)
    return name if name and is_cluster_tie(name) else None


def target_net(target):
    if target == "open":
        return "no net"
    if target.startswith("net:"):
        return target[4:]
    name, pin = target[4:].rsplit("/", 1)
    inst = block.findInst(name)
    iterm = inst.findITerm(pin) if inst else None
    return net_name(iterm.getNet()) if iterm else None


# A spare named on a move line, as the moved pin's instance or in a pin: reference, is used.
# A cluster tie counts as used only when a pin from outside its cluster is moved onto it,
# because a pin leaving a tie or changing between the ties of its own cluster uses nothing.
listed, tie_moves, misplaced = {}, {}, []
for (instance, pin), (place, source, target) in moves.items():
    names = [name for name in (instance, reference_instance(source), reference_instance(target))
             if name and name.startswith("spare.") and not is_cluster_tie(name)]
    tie = reference_tie(target)
    if tie and not instance.startswith(tie.rsplit(".", 1)[0] + "."):
        names.append(tie)
        tie_moves.setdefault(tie, []).append(f"{instance}/{pin}")
    for name in names:
        if name not in spares:
            fail(f"{place} names {name}, which is no spare cell")
        else:
            listed.setdefault(name, place)
    if not names:
        continue

    inst = block.findInst(instance)
    iterm = inst.findITerm(pin) if inst else None
    wanted = target_net(target)
    if iterm is None or wanted is None:
        fail(f"{place} names a pin that is not in the database: {instance}/{pin} or {target}")
    elif net_name(iterm.getNet()) != wanted:
        misplaced.append(f"{place} moves {instance}/{pin} to {target}, but it is on {net_name(iterm.getNet())}")
used = (set(listed) | changed) if ECO_LISTS else set()
fail_list(misplaced, lambda item: item)
if ECO_LISTS:
    print(f"ECO list moves {len(moves)}, spares used {len(listed)}")
    for full, place in sorted(listed.items()):
        print(f"used spare {full} ({spares[full][2].getMaster().getName()}), {place}")

# DISTANCES
# Every site of every row is measured, from the site's centre to the centre of the nearest cell,
# Manhattan. Along one row the distance to a point set is the lower envelope of one V per
# point, found exactly with a running minimum from each side.
site_rows = []
site_count = 0
for y, segments in sorted(rows.items()):
    xs = numpy.concatenate([x0 + spacing * numpy.arange(count) + width / 2
                            for x0, _, spacing, width, count, _ in segments]) / dbu
    site_rows.append(((y + row_height / 2) / dbu, xs))
    site_count += len(xs)


def site_reaches(points):
    if not len(points):
        for _, xs in site_rows:
            yield numpy.full(len(xs), numpy.inf)
        return
    points = points[numpy.argsort(points[:, 0])]
    px, py = points[:, 0], points[:, 1]
    for y, xs in site_rows:
        height = numpy.abs(py - y)
        from_left = numpy.minimum.accumulate(height - px)
        from_right = numpy.minimum.accumulate((px + height)[::-1])[::-1]
        left = numpy.searchsorted(px, xs, side="right") - 1
        right = numpy.searchsorted(px, xs, side="left")
        reach = numpy.full(len(xs), numpy.inf)
        has = left >= 0
        reach[has] = xs[has] + from_left[left[has]]
        has = right < len(px)
        reach[has] = numpy.minimum(reach[has], from_right[right[has]] - xs[has])
        yield reach


def largest_distance(points):
    worst = (-1.0, 0.0, 0.0)
    for (y, xs), reach in zip(site_rows, site_reaches(points)):
        index = int(numpy.argmax(reach))
        if reach[index] > worst[0]:
            worst = (float(reach[index]), float(xs[index]), y)
    return worst


# With a list, the sites whose nearest spare of a type within the limit was used are charged
# to that spare. The limit still holds for all spares, used or free, since the placement of
# the clusters is fixed.
def lost_sites(everything, free, taken):
    names = [full for full, _ in taken]
    taken_points = numpy.array([point for _, point in taken])
    worst = {"all": (-1.0, 0.0, 0.0), "free": (-1.0, 0.0, 0.0)}
    charged = {}
    for (y, xs), near, far in zip(site_rows, site_reaches(everything), site_reaches(free)):
        for key, reach in (("all", near), ("free", far)):
            index = int(numpy.argmax(reach))
            if reach[index] > worst[key][0]:
                worst[key] = (float(reach[index]), float(xs[index]), y)

        lost = (near <= DISTANCE_LIMIT) & (far > DISTANCE_LIMIT)
        if not lost.any():
            continue
        site_x, reach = xs[lost], far[lost]
        span = numpy.abs(site_x[:, None] - taken_points[None, :, 0]) + numpy.abs(y - taken_points[None, :, 1])
        owner = numpy.argmin(span, axis=1)
        for index in numpy.unique(owner):
            mine = numpy.where(owner == index, reach, -1.0)
            far_index = int(numpy.argmax(mine))
            count, farthest = charged.get(names[index], (0, (-1.0, 0.0, 0.0)))
            if mine[far_index] > farthest[0]:
                farthest = (float(mine[far_index]), float(site_x[far_index]), y)
            charged[names[index]] = (count + int((owner == index).sum()), farthest)
    return worst["free"], worst["all"], charged


print(f"sites measured {site_count} (every site of every row, site centre to cell centre, Manhattan)")
groups, free_groups, taken_groups = {}, {}, {}
for full, (_, _, inst) in spares.items():
    point = centre(inst, dbu)
    for label in ("any spare cell", inst.getMaster().getName()):
        groups.setdefault(label, []).append(point)
        if full in used:
            taken_groups.setdefault(label, []).append((full, point))
        else:
            free_groups.setdefault(label, []).append(point)
losses = []
if not spares:
    fail("no spare cell in the database")
else:
    for label in ["any spare cell"] + sorted(set(CELLS.values())):
        if label not in groups:
            fail(f"no {label} spare in the database")
            continue
        if not ECO_LISTS:
            distance, x, y = largest_distance(numpy.array(groups[label]))
            print(f"largest distance to {label} {distance:.2f} um, at site {x:.3f} {y:.3f}")
        else:
            free = numpy.array(free_groups.get(label, [])).reshape(-1, 2)
            if label in taken_groups:
                free_worst, (distance, x, y), charged = lost_sites(numpy.array(groups[label]), free,
                                                                   taken_groups[label])
            else:
                distance, x, y = largest_distance(free)
                free_worst, charged = (distance, x, y), {}
            shown = "any free spare cell" if label == "any spare cell" else f"a free {label}"
            print(f"largest distance to {shown} {free_worst[0]:.2f} um, "
                  f"at site {free_worst[1]:.3f} {free_worst[2]:.3f}")
            losses += [(label, full, count, farthest) for full, (count, farthest) in sorted(charged.items())]
        if distance > DISTANCE_LIMIT:
            fail(f"site {x:.3f} {y:.3f} is {distance:.2f} um from {label}, above {DISTANCE_LIMIT:.0f} um")
if ECO_LISTS:
    for label, full, count, (distance, x, y) in losses:
        print(f"sites that lost their only {label} within {DISTANCE_LIMIT:.0f} um to cluster {spares[full][0]} "
              f"({full}) {count}, largest distance now {distance:.2f} um, at site {x:.3f} {y:.3f}")
    print(f"sites that lost their only spare of a type within {DISTANCE_LIMIT:.0f} um "
          f"{sum(count for _, _, count, _ in losses)} (reported, not failed, with an ECO list)")

# TIES AND INPUTS
# With a list, the tie-off rules hold for the spares that it leaves out, and a failure names
# the spare. A spare that the list uses keeps the inputs that the list does not move on its
# own cluster's tie.
bad_ties, bad_inputs, loaded, bad_flop_pins = [], [], [], []
for name in clusters:
    for cell, (pin, tie) in TIES.items():
        inst = block.findInst(f"spare.{name}.{cell}")
        net = block.findNet(f"spare.{name}.{tie}")
        if inst is None:
            continue
        if net is None:
            bad_ties.append(f"no net spare.{name}.{tie}")
            continue
        iterm = inst.findITerm(pin)
        sources = [f"{d.getInst().getName()}/{d.getMTerm().getName()}" for d in drivers(net)]
        sources += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
        if iterm.getNet() is None or iterm.getNet().getId() != net.getId() or len(sources) != 1:
            bad_ties.append(f"net spare.{name}.{tie} is driven by {' '.join(sources) or 'nothing'}, "
                            f"not by spare.{name}.{cell}/{pin} alone")

unmoved, idle = [], []
for full, (name, cell, inst) in sorted(spares.items()):
    unnamed = f", and the ECO list does not name {full}" if ECO_LISTS else ""
    if ECO_LISTS and full in listed:
        unmoved += [f"{full}/{pin} is on {on}, not {tie_net}, and the ECO list does not move it"
                    for pin, on, tie_net in off_tie.get(full, []) if (full, pin) not in moves]
        if cell in TIES:
            unmoved += [f"{full} drives {other}, which the ECO list does not move onto it"
                        for _, _, outside in loads.get(full, []) for other in outside
                        if other not in tie_moves.get(full, [])]
        if full not in changed:
            idle.append(f"{full} is used by {listed[full]} but is still on its cluster's ties")
        continue
    if cell in TIES:
        if ECO_LISTS:
            loaded += [f"spare tie {full}/{pin} drives net {net} with {' '.join(outside[:3])}{unnamed}"
                       for pin, net, outside in loads.get(full, [])]
        continue
    master = inst.getMaster().getName()
    bad_inputs += [f"{full}/{pin} is on {on}, not {tie_net}{unnamed}" for pin, on, tie_net in off_tie.get(full, [])]
    for iterm in signal_terms(inst, "INPUT"):
        on = net_name(iterm.getNet())
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin in FLOP_TIED_PINS and on != f"spare.{name}.tie_lo":
            bad_flop_pins.append(f"spare flip-flop {full}/{pin} is on {on}, not spare.{name}.tie_lo{unnamed}")
    loaded += [f"spare output {full}/{pin} drives net {net} with {' '.join(outside[:3])}{unnamed}"
               for pin, net, outside in loads.get(full, [])]
fail_list(bad_ties, lambda item: item)
fail_list(bad_inputs, lambda item: item)
fail_list(loaded, lambda item: item)
fail_list(bad_flop_pins, lambda item: item)
fail_list(unmoved, lambda item: item)
fail_list(idle, lambda item: item)
if ECO_LISTS:
    print(f"unlisted spare inputs off their tie net {len(bad_inputs)}, unlisted spare outputs loaded {len(loaded)}")
    print(f"used spares with changes that the list does not make {len(unmoved)}, left on their ties {len(idle)}")
    print(f"tie nets with a wrong driver {len(bad_ties)}")
else:
    print(f"spare inputs off their tie net {len(bad_inputs)}")
    print(f"tie nets with a wrong driver {len(bad_ties)}")
    print(f"spare outputs loaded {len(loaded)}")

# SCAN AND CLOCK
flops = [full for full, (_, cell, _) in spares.items() if cell.startswith("u_flop")]
in_chain = sorted(full for full in flops if full in chained and full not in listed)
fail_list(in_chain, lambda item: f"spare flip-flop {item} is in the scan chain list")
print(f"scan chains {len(chain_lengths)}, flip-flops listed {len(chained)}, spare flip-flops listed {len(in_chain)}")
print(f"spare flip-flops {len(flops)}, with CLK, SE or SI off their tie_lo {len(bad_flop_pins)}")

# REVISION
# A placed database without the revision cells (the CI's) is checked with CHECK_REVISION=0,
# and the run says so
if REVISION == 0:
    print("revision cells not checked (CHECK_REVISION=0)")
else:
    revision = 0
    for bit in REVISION_BITS:
        gate = block.findInst(f"spare_rev_gate{bit}")
        high = block.findInst(f"spare_rev_hi{bit}")
        low = block.findInst(f"spare_rev_lo{bit}")
        cells = {"spare_rev_gate": (gate, "BUFx2_ASAP7_75t_R"), "spare_rev_hi": (high, "TIEHIx1_ASAP7_75t_L"),
                 "spare_rev_lo": (low, "TIELOx1_ASAP7_75t_L")}
        absent = [f"{prefix}{bit}" for prefix, (inst, _) in cells.items() if inst is None]
        if absent:
            fail(f"revision bit {bit}: {' '.join(absent)} missing")
            continue
        wrong = [f"{prefix}{bit} is {inst.getMaster().getName()}" for prefix, (inst, master) in cells.items()
                 if inst.getMaster().getName() != master]
        if wrong:
            fail(f"revision bit {bit}: {', '.join(wrong)}")
            continue

        gate_x, gate_y = centre(gate, dbu)
        reach = {}
        for label, tie in (("hi", high), ("lo", low)):
            tie_x, tie_y = centre(tie, dbu)
            reach[label] = abs(tie_x - gate_x) + abs(tie_y - gate_y)
            if reach[label] > TIE_REACH:
                fail(f"revision bit {bit}: spare_rev_{label}{bit} is {reach[label]:.2f} um from its gate, "
                     f"above {TIE_REACH:.0f} um")

        net = gate.findITerm("A").getNet()
        sources = [d.getInst().getName() for d in drivers(net)] if net else []
        if net is not None and net.getBTerms():
            sources.append("a port")
        value = None
        if sources == [f"spare_rev_hi{bit}"]:
            value = 1
        elif sources == [f"spare_rev_lo{bit}"]:
            value = 0
        else:
            fail(f"revision bit {bit}: spare_rev_gate{bit}/A is driven by {' '.join(sources) or 'nothing'}, "
                 f"not by one of its ties")
        output = gate.findITerm("Y")
        loads = other_pins(output.getNet(), output) if output.getNet() else []
        if not loads:
            fail(f"revision bit {bit}: spare_rev_gate{bit}/Y is unloaded")
        print(f"revision bit {bit}: A on {' '.join(sources) or 'nothing'}, value {'?' if value is None else value}, "
              f"ties {reach['hi']:.2f} and {reach['lo']:.2f} um from the gate (centre to centre, Manhattan), "
              f"Y loads {len(loads)}")
        if value:
            revision |= 1 << (bit - REVISION_BITS[0])
    print(f"revision from the ties {revision}")
    if revision != REVISION:
        fail(f"the ties give revision {revision}, not {REVISION}")

# RESULT
if failures:
    for message in failures:
        print(f"FAIL spare check: {message}")
    sys.exit(1)
print("spare check passed")
