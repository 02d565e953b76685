"""Spare-cell clusters over the standard-cell area of a placed database.

Run with openroad -python. Modes:
  grid DB LIST          writes the cluster list (name, node, rows and place of each cell)
  place DB LIST OUT.tcl writes the Tcl that creates and places the clusters of the list

The list is generated once from release 1.2's final database and committed. The same packing
runs again in the layout stage, which must find exactly the places of the list.
"""

import math
import sys

import numpy
import odb

PITCH = 20.0        # lattice pitch, um
LIMIT = 20.0        # largest distance from a row site to each spare type, um
MOVE = 4.0          # largest move of a node into room
SAMPLE = 1.08       # site sampling along a row, um

# Cluster contents, in packing order (widest first is not needed: the order below keeps the
# flip-flops, the widest cells, nearest the node)
CELLS = [
    ("u_flop_a", "SDFHx1_ASAP7_75t_L"), ("u_flop_b", "SDFHx1_ASAP7_75t_L"),
    ("u_xor", "XOR2x2_ASAP7_75t_R"), ("u_xnor", "XNOR2x2_ASAP7_75t_R"),
    ("u_aoi22", "AOI22x1_ASAP7_75t_R"), ("u_mux", "AO22x1_ASAP7_75t_R"),
    ("u_mux_inv", "INVx1_ASAP7_75t_R"), ("u_hold", "HB4xp67_ASAP7_75t_R"),
    ("u_nand_a", "NAND2x1_ASAP7_75t_R"), ("u_nand_b", "NAND2x1_ASAP7_75t_R"),
    ("u_nor_a", "NOR2x1_ASAP7_75t_R"), ("u_nor_b", "NOR2x1_ASAP7_75t_R"),
    ("u_and", "AND2x2_ASAP7_75t_R"), ("u_or", "OR2x2_ASAP7_75t_R"),
    ("u_aoi21", "AOI21x1_ASAP7_75t_R"), ("u_oai21", "OAI21x1_ASAP7_75t_R"),
    ("u_buf", "BUFx2_ASAP7_75t_R"), ("u_inv_strong", "INVx3_ASAP7_75t_R"),
    ("u_inv_a", "INVx1_ASAP7_75t_R"), ("u_inv_b", "INVx1_ASAP7_75t_R"),
    ("u_tie_hi", "TIEHIx1_ASAP7_75t_L"), ("u_tie_lo", "TIELOx1_ASAP7_75t_L"),
]
TIES = {"u_tie_hi": "H", "u_tie_lo": "L"}
HIGH_INPUTS = ("NAND2", "AND2", "AOI21", "AOI22", "AO22")


def is_fill(master):
    name = master.getName()
    return name.startswith("FILLER") or name.startswith("DECAP")


class Floor:
    def __init__(self, block, ignore_prefix=None):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        rows = {}
        for row in block.getRows():
            box = row.getBBox()
            site = row.getSite()
            rows.setdefault(box.yMin(), []).append(
                (box.xMin(), box.xMax(), box.yMax(), row.getOrient(), site.getWidth()))
        self.ys = sorted(rows)
        self.rows = {y: sorted(rows[y]) for y in self.ys}
        self.height = self.rows[self.ys[0]][0][2] - self.ys[0]
        self.site = self.rows[self.ys[0]][0][4]
        # occupied intervals of each row, fill and decaps taken as room
        self.used = {y: [] for y in self.ys}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or is_fill(master):
                continue
            if ignore_prefix and inst.getName().startswith(ignore_prefix):
                continue
            box = inst.getBBox()
            y = box.yMin()
            while y < box.yMax():
                if y in self.used:
                    self.used[y].append((box.xMin(), box.xMax()))
                y += self.height
        for y in self.ys:
            self.used[y].sort()

    def free(self, y, x0, x1):
        """Free intervals of row y between x0 and x1, on the site grid."""
        out = []
        for seg_x0, seg_x1, _, _, site in self.rows[y]:
            lo, hi = max(seg_x0, x0), min(seg_x1, x1)
            if lo >= hi:
                continue
            cursor = lo
            for u0, u1 in self.used[y]:
                if u1 <= cursor:
                    continue
                if u0 >= hi:
                    break
                if u0 > cursor:
                    out.append((cursor, u0, seg_x0, site))
                cursor = max(cursor, u1)
            if cursor < hi:
                out.append((cursor, hi, seg_x0, site))
        return out

    def orient(self, y, x):
        for seg_x0, seg_x1, _, orient, _ in self.rows[y]:
            if seg_x0 <= x < seg_x1:
                return orient
        raise ValueError(f"no row at {x} {y}")

    def in_rows(self, x, y):
        """Whether a point lies on a row."""
        index = numpy.searchsorted(self.ys, y, side="right") - 1
        if index < 0:
            return False
        row_y = self.ys[index]
        if y >= row_y + self.height:
            return False
        return any(x0 <= x < x1 for x0, x1, _, _, _ in self.rows[row_y])

    def sites(self):
        step = int(SAMPLE * self.dbu)
        points = []
        for y in self.ys:
            for x0, x1, _, _, _ in self.rows[y]:
                xs = list(range(x0, x1, step)) + [x1 - 1]
                points.extend((x, y + self.height // 2) for x in xs)
        return numpy.array(points, dtype=numpy.float64) / self.dbu


def widths(db):
    out = {}
    for _, master_name in CELLS:
        master = db.findMaster(master_name)
        if master is None:
            raise SystemExit(f"no master {master_name}")
        out[master_name] = master.getWidth()
    return out


def pack(floor, width_of, node_x, node_y):
    """Places of a cluster's cells near a node: in two neighbouring rows where they have room.
    The capture channel and the gaps beside the spectral memories are too full for that, and a
    cluster there takes up to eight rows."""
    for span in (2, 3, 4, 6, 8):
        best = pack_rows(floor, width_of, node_x, node_y, span)
        if best is not None:
            return best
    return None


def pack_rows(floor, width_of, node_x, node_y, span):
    dbu = floor.dbu
    nx, ny = int(node_x * dbu), int(node_y * dbu)
    reach = int(MOVE * dbu)
    window = int(8 * dbu)
    best = None
    index = int(numpy.searchsorted(floor.ys, ny, side="right")) - 1
    for lower in range(max(index - 10, 0), min(index + 10, len(floor.ys) - span + 1)):
        band = floor.ys[lower:lower + span]
        if band[-1] != band[0] + (span - 1) * floor.height:
            continue
        middle = band[0] + span * floor.height // 2
        if abs(middle - ny) > reach:
            continue
        for shift in range(-reach, reach + 1, int(0.54 * dbu)):
            cx = nx + shift
            if abs(shift) + abs(middle - ny) > reach:
                continue
            room = {y: [list(item) for item in floor.free(y, cx - window, cx + window)] for y in band}
            places = []
            for name, master in CELLS:
                width = width_of[master]
                choice = None
                for y in band:
                    for item in room[y]:
                        lo, hi, origin, site = item
                        x = max(lo, min(cx - width // 2, hi - width))
                        x = origin + math.ceil((x - origin) / site) * site
                        if x + width > hi:
                            x = origin + ((hi - width - origin) // site) * site
                        if x < lo:
                            continue
                        cost = abs(x + width // 2 - cx) + abs(y + floor.height // 2 - middle)
                        if choice is None or cost < choice[0]:
                            choice = (cost, y, x, item)
                if choice is None:
                    break
                _, y, x, item = choice
                lo, hi, origin, site = item
                room[y].remove(item)
                if x > lo:
                    room[y].append([lo, x, origin, site])
                if x + width < hi:
                    room[y].append([x + width, hi, origin, site])
                places.append((name, master, x, y))
            if len(places) != len(CELLS):
                continue
            spread = max(abs(x + width_of[m] // 2 - nx) + abs(y + floor.height // 2 - ny)
                         for _, m, x, y in places)
            if best is None or spread < best[0]:
                best = (spread, places)
    return best


def occupy(floor, width_of, places):
    for _, master, x, y in places:
        floor.used[y].append((x, x + width_of[master]))
        floor.used[y].sort()


def lattice(block, floor):
    """Regular nodes with columns in the west band and the channels between macro columns."""
    dbu = floor.dbu
    core = block.getCoreArea()
    cx0, cy0, cx1, cy1 = (v / dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = [(b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu) for b in macros]
    anchors = []
    west = min(b[0] for b in boxes)
    if west - cx0 <= PITCH:
        anchors.append((cx0 + west) / 2)
    for a in boxes:
        for b in boxes:
            gap = b[0] - a[2]
            overlap = min(a[3], b[3]) - max(a[1], b[1])
            if 4.0 <= gap <= PITCH and overlap > 0:
                between = [c for c in boxes if c[0] < b[0] and c[2] > a[2] and min(c[3], a[3]) > max(c[1], a[1])]
                if not between:
                    anchors.append(round((a[2] + b[0]) / 2, 3))
    anchors = sorted(set(anchors))
    columns = []
    stops = anchors + [cx1 - PITCH / 2]
    previous = None
    for stop in stops:
        if previous is None:
            columns.append(stop)
        else:
            count = max(1, math.ceil((stop - previous) / PITCH - 1e-9))
            columns.extend(previous + (stop - previous) * k / count for k in range(1, count + 1))
        previous = stop
    count = max(1, math.ceil((cy1 - cy0) / PITCH))
    rows = [cy0 + (cy1 - cy0) * (k + 0.5) / count for k in range(count)]
    return anchors, columns, rows


def distances(sites, clusters, width_of, floor):
    """Largest distance from any site to the nearest cell of each master."""
    worst = {}
    nearest_all = None
    for master in sorted(set(m for _, m in CELLS)):
        points = []
        for cluster in clusters:
            for _, m, x, y in cluster["places"]:
                if m == master:
                    points.append(((x + width_of[m] / 2) / floor.dbu, (y + floor.height / 2) / floor.dbu))
        points = numpy.array(points)
        nearest = numpy.full(len(sites), numpy.inf)
        for px, py in points:
            numpy.minimum(nearest, numpy.abs(sites[:, 0] - px) + numpy.abs(sites[:, 1] - py), out=nearest)
        worst[master] = nearest
        nearest_all = nearest if nearest_all is None else numpy.maximum(nearest_all, nearest)
    return worst, nearest_all


def grid(db_path, list_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    floor = Floor(block)
    width_of = widths(db)
    anchors, columns, rows = lattice(block, floor)
    print(f"spare grid: anchors {' '.join(f'{a:.2f}' for a in anchors)}")
    print(f"spare grid: {len(columns)} columns, {len(rows)} rows")

    clusters = []
    dropped = 0
    for y in rows:
        for x in columns:
            if not floor.in_rows(int(x * floor.dbu), int(y * floor.dbu)):
                dropped += 1
                continue
            result = pack(floor, width_of, x, y)
            if result is None:
                dropped += 1
                print(f"spare grid: no room within {MOVE} um of {x:.2f} {y:.2f}")
                continue
            occupy(floor, width_of, result[1])
            clusters.append({"node": (x, y), "kind": "grid", "places": result[1], "spread": result[0]})
    print(f"spare grid: {len(clusters)} lattice nodes placed, {dropped} dropped")

    sites = floor.sites()
    while True:
        _, nearest = distances(sites, clusters, width_of, floor)
        index = int(numpy.argmax(nearest))
        if nearest[index] <= LIMIT:
            break
        # A new node near the worst site, toward the area it leaves uncovered, where a cluster
        # packed there brings every spare type within the limit of that site
        x, y = sites[index]
        far = sites[nearest > LIMIT - 6]
        near = far[numpy.abs(far[:, 0] - x) + numpy.abs(far[:, 1] - y) <= LIMIT - 6]
        tx, ty = near.mean(axis=0)
        candidates = []
        for dx in numpy.arange(-12, 12.01, 1.0):
            for dy in numpy.arange(-12, 12.01, 1.0):
                if abs(dx) + abs(dy) > 12:
                    continue
                px, py = x + dx, y + dy
                if floor.in_rows(int(px * floor.dbu), int(py * floor.dbu)):
                    candidates.append((abs(px - tx) + abs(py - ty), px, py))
        placed = None
        for _, px, py in sorted(candidates):
            result = pack(floor, width_of, px, py)
            if result is None:
                continue
            reach = {}
            for _, m, cx, cy in result[1]:
                d = abs((cx + width_of[m] / 2) / floor.dbu - x) + abs((cy + floor.height / 2) / floor.dbu - y)
                reach[m] = min(reach.get(m, d), d)
            if max(reach.values()) <= LIMIT - 1:
                placed = (px, py, result)
                break
        if placed is None:
            raise SystemExit(f"spare grid: no room for a node near {x:.2f} {y:.2f}")
        px, py, result = placed
        occupy(floor, width_of, result[1])
        clusters.append({"node": (px, py), "kind": "added", "places": result[1], "spread": result[0]})
        print(f"spare grid: node added at {px:.2f} {py:.2f} for a site {nearest[index]:.2f} um away")

    worst, nearest = distances(sites, clusters, width_of, floor)
    with open(list_path, "w") as stream:
        stream.write("# Spare-cell clusters, generated by flow/spare_grid.py from release 1.2's final database\n")
        stream.write(f"# pitch {PITCH} um, limit {LIMIT} um, {len(clusters)} clusters, "
                     f"largest site distance {nearest.max():.2f} um\n")
        stream.write("# name node_x node_y kind rows\n")
        for index, cluster in enumerate(clusters):
            x, y = cluster["node"]
            rows = len(set(place[3] for place in cluster["places"]))
            stream.write(f"c{index:02d} {x:.3f} {y:.3f} {cluster['kind']} {rows}\n")
    area = sum(db.findMaster(m).getWidth() * db.findMaster(m).getHeight() for _, m in CELLS) / floor.dbu ** 2
    print(f"spare grid: {len(clusters)} clusters, {len(clusters) * len(CELLS)} cells, "
          f"{len(clusters) * area:.1f} um2")
    for master in sorted(worst):
        print(f"spare grid: largest distance to {master} {worst[master].max():.2f} um")
    print(f"spare grid: largest cluster spread {max(c['spread'] for c in clusters) / floor.dbu:.2f} um")


def read_list(list_path):
    clusters = []
    with open(list_path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, x, y, kind, rows = line.split()
            clusters.append((name, float(x), float(y)))
    return clusters


def place(db_path, list_path, tcl_path):
    """Packs each cluster of the list again, in list order, and writes its cells as Tcl."""
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    floor = Floor(block, ignore_prefix="spare")
    width_of = widths(db)
    lines = []
    for name, x, y in read_list(list_path):
        result = pack(floor, width_of, x, y)
        if result is None:
            raise SystemExit(f"spare place: no room for cluster {name} at {x} {y}")
        occupy(floor, width_of, result[1])
        for cell, master, cx, cy in result[1]:
            orient = floor.orient(cy, cx)
            if cell in TIES:
                pins = f"{TIES[cell]} tie_{'hi' if cell == 'u_tie_hi' else 'lo'}"
            elif master.startswith("SDFH"):
                pins = "CLK tie_lo D tie_lo SE tie_lo SI tie_lo"
            else:
                tie = "tie_hi" if master.split("x")[0] in HIGH_INPUTS else "tie_lo"
                inputs = [m.getName() for m in db.findMaster(master).getMTerms()
                          if m.getIoType() == "INPUT" and m.getSigType() == "SIGNAL"]
                pins = " ".join(f"{pin} {tie}" for pin in inputs)
            lines.append(f"{{spare.{name}.{cell} {master} {cx} {cy} {orient} {{{pins}}}}}")
    with open(tcl_path, "w") as stream:
        stream.write("# Generated by flow/spare_grid.py from the cluster list\nset spare_cells {\n")
        stream.write("\n".join(f"  {line}" for line in lines) + "\n}\n")
    print(f"spare place: {len(lines)} cells in {len(read_list(list_path))} clusters")


if __name__ == "__main__":
    mode = sys.argv[1]
    if mode == "grid":
        grid(sys.argv[2], sys.argv[3])
    elif mode == "place":
        place(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        raise SystemExit(f"unknown mode {mode}")
