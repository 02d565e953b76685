"""Nets of a final netlist that carry the terms of revision 2's CMD_REJECTED set term.

Every net is simulated over patterns in which the register port's address, command and access
registers take values near a CTRL write, since a random 16-bit address almost never decodes to
it. A net whose values equal a term's, or its complement's, on all patterns is listed. The
list of moves is then checked the same way: the first rejected term, after the moves, must be
revision 2's on every pattern.

usage: find_nets.py FINAL.v ECO.list LIBERTY...
"""

import hashlib
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import eco_patch  # noqa: E402

WIDTH = 4096
eco_patch.WIDTH = WIDTH
eco_patch.MASK = MASK = (1 << WIDTH) - 1


class FinalNetlist(eco_patch.Netlist):
    def __init__(self, path):
        super().__init__(path)
        for name in [name for name, (master, _) in self.cells.items() if master.startswith("TAPCELL")]:
            del self.cells[name]


eco_patch.Netlist = FinalNetlist
final_path, list_path = sys.argv[1:3]
functions, directions = eco_patch.read_liberty(sys.argv[3:])
design = eco_patch.Design(final_path, functions, directions)
design.gate_names = {}

# PATTERNS
generator = random.Random(1)


def word(probability):
    value = 0
    for index in range(WIDTH):
        if generator.random() < probability:
            value |= 1 << index
    return value


def invert(value):
    return MASK ^ value


ctrl = word(0.5)
address = [(MASK if bit == 0 else 0) ^ (word(1 / 16) & invert(ctrl)) for bit in range(16)]
command = [word(0.5) for _ in range(3)]
write_enable = word(0.75)
fast_state = [word(0.7), word(0.3)]
reset = word(0.25)

# The registers have an inverted output only
forced = {}
for bit in range(16):
    forced[("flop", f"u_regs.access_addr[{bit}]$_DFF_P_", "QN")] = invert(address[bit])
for bit in range(3):
    forced[("flop", f"sw_tap_wdata[{bit}]$_DFF_P_", "QN")] = invert(command[bit])
forced[("flop", "u_regs.access_we$_DFF_P_", "QN")] = invert(write_enable)
forced[("flop", "u_regs.u_crossing.fast_state[0]$_SDFFE_PP0P_", "QN")] = invert(fast_state[0])
forced[("flop", "u_regs.u_crossing.fast_state[1]$_SDFFE_PP0P_", "QN")] = invert(fast_state[1])
forced[("flop", "rst_fast$_DFF_P_", "QN")] = invert(reset)
for key in forced:
    if key[1] not in design.netlist.cells:
        sys.exit(f"no register {key[1]} in {final_path}")


def boundary(key, _design):
    if key in forced:
        return forced[key]
    if key[0] == "const":
        return MASK if key[1] == "1" else 0
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8), "little")


eco_patch.boundary_value = boundary

# TERMS
write = fast_state[0] & invert(fast_state[1]) & invert(reset) & write_enable
select_ctrl = MASK
for bit in range(16):
    select_ctrl &= address[bit] if bit == 0 else invert(address[bit])
zero = invert(command[0]) & invert(command[1]) & invert(command[2])
single = ((command[0] & invert(command[1]) & invert(command[2]))
          | (invert(command[0]) & command[1] & invert(command[2]))
          | (invert(command[0]) & invert(command[1]) & command[2]))
terms = {
    "write": write,
    "select_ctrl": select_ctrl,
    "write & select_ctrl": write & select_ctrl,
    "command == 0": zero,
    "command_single": single,
    "command_single | command == 0": single | zero,
    "write & select_ctrl & command_single": write & select_ctrl & single,
    "revision 1 first rejected term": write & select_ctrl & invert(zero) & invert(single),
    "revision 2 first rejected term": write & select_ctrl & invert(single),
}

nets = [net for net, driver in design.driver.items() if driver[0] != "port"]
values = design.simulate(nets)
print(f"{len(values)} nets of {final_path} over {WIDTH} patterns")
for name, term in terms.items():
    for polarity, target in (("", term), ("~", invert(term))):
        found = sorted(net for net, value in values.items() if value == target)
        shown = ", ".join(f"{net} ({design.driver[net][0]} {design.netlist.cells[design.driver[net][0]][0]})"
                          for net in found[:6])
        print(f"{polarity}({name}): {len(found)} nets{': ' if found else ''}{shown}")

# THE LIST'S SET TERM
# The cell whose input the list moves is simulated with its new input, and its output must be
# the complement of revision 2's first rejected term
moved = []
with open(list_path) as stream:
    for line in stream:
        fields = line.split()
        if fields[:1] == ["move"] and fields[3].startswith("net:") and fields[2].startswith("net:"):
            moved.append((fields[1], fields[3][4:]))
if not moved:
    sys.exit(f"no move between two nets in {list_path}")
for pin, net in moved:
    instance, pin_name = pin.rsplit("/", 1)
    master, pins = design.netlist.cells[instance]
    output = next(name for name in pins if directions[master].get(name) == "output")
    inputs = {name: values[design.resolve(bits[0])]
              for name, bits in pins.items() if directions[master].get(name) == "input"}
    inputs[pin_name] = values[design.resolve(net)]
    result = eval(eco_patch.compiled(functions, master, output), {"MASK": MASK}, {"v": inputs})
    if result == invert(terms["revision 2 first rejected term"]):
        print(f"PASS {pin} on {net}: {instance}/{output} is ~(revision 2 first rejected term) on every pattern")
    else:
        print(f"FAIL {pin} on {net}: {instance}/{output} differs from ~(revision 2 first rejected term)")
        sys.exit(1)
