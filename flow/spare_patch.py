"""Patch of the spare-cell level on release 1.2's netlist.

Compares release 1.2's netlist with the spare level's, as flow/eco_patch.py does, with two
differences. The spare clusters are left out of the comparison and checked against the cluster
cells that flow/spare_grid.py placed. Every endpoint whose new cone reads a revision cell is
replaced even where it proves equal, since the tie cells make the revision a constant.

usage: spare_patch.py START.v CHANGED.v SPARE_CELLS.tcl PATCH.tcl SUMMARY.txt LIBERTY...
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

PREFIX = "spare_"
SPARE = "spare."
REVISION = "u_regs.u_rev_"


class SpareNetlist(eco_patch.Netlist):
    def __init__(self, path):
        super().__init__(path)
        self.spares = {name: cell for name, cell in self.cells.items() if name.startswith(SPARE)}
        for name in self.spares:
            del self.cells[name]


class SpareDesign(eco_patch.Design):
    def behind_buffers(self, net):
        """As in eco_patch, but a revision gate, a buffer, stays in the cone."""
        net = self.resolve(net)
        while self.source_key(net) is None:
            instance, _ = self.driver[net]
            master, pins = self.netlist.cells[instance]
            if not master.startswith("BUFx") or instance.startswith(REVISION):
                break
            net = self.resolve(pins["A"][0])
        return net


def placed_cells(path):
    """Name, master and tie of each input of the cells that the placement script creates."""
    cells = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*\{(\S+) (\S+) -?\d+ -?\d+ \S+ \{([^}]*)\}\}", line)
            if match:
                pins = match.group(3).split()
                cells[match.group(1)] = (match.group(2), dict(zip(pins[::2], pins[1::2])))
    return cells


def check_spares(netlist, placed):
    """The synthesized clusters must be the placed ones, cell for cell and tie for tie."""
    errors = []
    if set(netlist.spares) != set(placed):
        only_netlist = sorted(set(netlist.spares) - set(placed))
        only_placed = sorted(set(placed) - set(netlist.spares))
        errors.append(f"cluster cells differ: {len(only_netlist)} only synthesized "
                      f"({' '.join(only_netlist[:4])}), {len(only_placed)} only placed ({' '.join(only_placed[:4])})")
    for name in sorted(set(netlist.spares) & set(placed)):
        master, pins = netlist.spares[name]
        placed_master, placed_pins = placed[name]
        if master != placed_master:
            errors.append(f"{name}: synthesized as {master}, placed as {placed_master}")
            continue
        cluster = name.rsplit(".", 1)[0]
        for pin, bits in pins.items():
            net = netlist_net = bits[0] if bits else ""
            if pin in placed_pins:
                expected = f"{cluster}.{placed_pins[pin]}"
                if netlist_net != expected:
                    errors.append(f"{name}/{pin}: synthesized on {net}, placed on {expected}")
    return errors


def main():
    start_path, changed_path, spare_path, patch_path, summary_path = sys.argv[1:6]
    functions, directions = eco_patch.read_liberty(sys.argv[6:])
    start = eco_patch.Design(start_path, functions, directions)
    eco_patch.Netlist = SpareNetlist
    changed = SpareDesign(changed_path, functions, directions)

    placed = placed_cells(spare_path)
    errors = check_spares(changed.netlist, placed)
    spare_outputs = 0
    for name, (master, pins) in changed.netlist.spares.items():
        if master.startswith("TIE"):
            continue
        for pin, bits in pins.items():
            if directions[master].get(pin) == "output" and bits:
                spare_outputs += 1
                errors.append(f"{name}/{pin} drives {bits[0]}")
    if errors:
        for error in errors[:20]:
            print(f"spare patch: {error}")
        raise SystemExit(f"spare patch: {len(errors)} differences between the synthesized and placed clusters")

    start_points = start.endpoints()
    changed_points = changed.endpoints()
    if set(start_points) != set(changed_points):
        for key in sorted(set(start_points) ^ set(changed_points)):
            print(f"spare patch: endpoint in one netlist only: {key}")
        raise SystemExit("spare patch: the netlists differ in registers, clock gates, macros or ports")

    keys = sorted(start_points)
    start_values = start.simulate([start_points[key][2] for key in keys])
    changed_values = changed.simulate([changed_points[key][2] for key in keys])
    simulated = [key for key in keys
                 if start_values[start.resolve(start_points[key][2])]
                 != changed_values[changed.resolve(changed_points[key][2])]]
    candidates = [(key, start_points[key][2], changed_points[key][2]) for key in keys if key not in simulated]
    proved = eco_patch.prove_equal(start, changed, candidates, os.path.dirname(os.path.abspath(patch_path)))
    forced = [key for key in keys
              if any(cell.startswith(REVISION) for cell in changed.cone(changed_points[key][2]))]
    differing = [key for key in keys if key not in proved or key in forced]

    new_nets = {}
    cell_names = {}

    def reference(net):
        text = eco_patch.net_reference(changed, net, new_nets)
        return text.replace("{new eco1_net_", "{new " + PREFIX + "net_")

    lines = ["# Generated by flow/spare_patch.py from release 1.2's netlist and the spare level's",
             f"set eco_prefix {PREFIX}", "set eco_endpoints {"]
    for key in differing:
        instance, pin, net = changed_points[key]
        if instance == "port":
            raise SystemExit(f"spare patch: output port {pin} changes")
        lines.append(f"  {{{{{start_points[key][0]}}} {pin} {reference(net)}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    masters = defaultdict(int)
    for key in differing:
        for instance in changed.cone(changed_points[key][2]):
            if instance in cell_names:
                continue
            if instance.startswith(REVISION):
                cell_names[instance] = PREFIX + instance[len("u_regs.u_"):]
            else:
                cell_names[instance] = f"{PREFIX}cell_{len(cell_names)}"
            master, pins = changed.netlist.cells[instance]
            masters[master] += 1
            connections = [f"{pin} {reference(bits[0])}" for pin, bits in pins.items() if bits]
            lines.append(f"  {{{cell_names[instance]} {master} {{{' '.join(connections)}}}}}")

    # The tie of each revision bit that no cone reads, placed beside that bit's gate
    revision_cells = sorted(name for name in changed.netlist.cells if name.startswith(REVISION))
    unread = []
    for instance in revision_cells:
        if instance in cell_names:
            continue
        master, pins = changed.netlist.cells[instance]
        if any(bits and changed.loads.get(changed.resolve(bits[0])) for bits in pins.values()):
            raise SystemExit(f"spare patch: {instance} is read outside the replaced cones")
        name = PREFIX + instance[len("u_regs.u_"):]
        bit = re.search(r"(\d+)$", instance).group(1)
        cell_names[instance] = name
        masters[master] += 1
        unread.append(name)
        lines.append(f"  {{{name} {master} {{}} {PREFIX}rev_gate{bit}}}")
    lines.append("}")
    with open(patch_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    gates = [name for name in cell_names.values() if name.startswith(PREFIX + "rev_gate")]
    with open(summary_path, "w") as stream:
        stream.write(f"endpoints compared: {len(keys)}\n")
        stream.write(f"endpoints that random simulation tells apart: {len(simulated)}\n")
        stream.write(f"endpoints proved equal by SAT sweeping: {len(proved)}\n")
        stream.write(f"endpoints whose new cone reads a revision cell: {len(forced)}\n")
        stream.write(f"endpoints replaced: {len(differing)}\n")
        for key in differing:
            stream.write(f"  {changed_points[key][0]}/{changed_points[key][1]}\n")
        stream.write(f"revision gates: {' '.join(sorted(gates))}\n")
        stream.write(f"unread revision ties: {' '.join(unread)}\n")
        stream.write(f"cells in the new cones and revision cells: {len(cell_names)}\n")
        for master in sorted(masters):
            stream.write(f"  {master} {masters[master]}\n")
        stream.write(f"nets in the new cones: {len(new_nets)}\n")
        stream.write(f"cluster cells synthesized and placed alike: {len(placed)}\n")
    with open(summary_path) as stream:
        print(stream.read(), end="")
    if len(differing) != 4 or len(gates) != 4:
        raise SystemExit("spare patch: expected the four revision endpoints and gates only")


if __name__ == "__main__":
    main()
