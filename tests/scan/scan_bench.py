import random
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
EXTRA_CYCLES = 64
SEED = 20250101
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


def read_chains(path):
    if not Path(path).is_file():
        fail(f"no chain list {path}")
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) domain (\S+) length (\d+) parity (even|odd)", line.strip())
        member = re.fullmatch(r"\s+(\d+) (\S+)", line)
        if header:
            index = int(header.group(1))
            current = {"domain": header.group(2), "length": int(header.group(3)),
                       "parity": header.group(4), "members": []}
            chains[index] = current
        elif member and current is not None:
            if int(member.group(1)) != len(current["members"]):
                fail(f"{path}:{number}: position {member.group(1)} out of order")
            current["members"].append(member.group(2))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if len(chain["members"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['members'])} flops for length {chain['length']}")
        if chain["parity"] != ("odd" if chain["length"] % 2 else "even"):
            fail(f"chain {index} has parity {chain['parity']} for length {chain['length']}")
    return chains


def top_ports(netlist):
    text = Path(netlist).read_text()
    start = text.find("module orxeq")
    if start < 0:
        fail(f"{netlist} has no module orxeq")
    body = text[start:text.find("endmodule", start)]
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", body, re.M)) - {"module", "input", "output", "wire", "assign"}
    return ports, masters


def prepare(work, netlist, chains_path, cells):
    work = Path(work)
    chains = read_chains(chains_path)
    ports, masters = top_ports(netlist)
    defined = set(re.findall(r"^module (\w+)", Path(cells).read_text(), re.M))
    for model in Path("tb/models").glob("*.v"):
        defined |= set(re.findall(r"^module (\w+)", model.read_text(), re.M))

    # CELL MODELS
    extra = []
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif PHYSICAL_ONLY.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            fail(f"no model for cell {master}")
    (work / "extra_cells.v").write_text("".join(extra))

    # PATTERN
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(SEED)
    with open(work / "pattern.hex", "w") as pattern:
        for _ in range(cycles):
            pattern.write(f"{generator.getrandbits(CHAIN_COUNT):04x}\n")

    # TESTBENCH
    fixed = {"clk_fast": "clk", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in",
             "scan_out": "scan_out", "rst_fast_n": "1'b1", "rst_cfg_n": "1'b1"}
    connections = []
    for direction, width, name in ports:
        if name in fixed:
            connections.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    missing = {"clk_fast", "test_mode", "scan_en", "scan_in", "scan_out"} - {name for _, _, name in ports}
    if missing:
        fail(f"the netlist has no port {', '.join(sorted(missing))}")
    (work / "scan_tb.v").write_text(f"""`timescale 1ns/1ps
module scan_tb;
  reg clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  reg [15:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer record;

  orxeq dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemh("{work}/pattern.hex", pattern);
    record = $fopen("{work}/scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $fdisplay(record, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(record);
    $display("shifted %0d cycles", {cycles});
    $finish;
  end
endmodule
""")
    print(f"{len(chains)} chains, longest {longest}, {cycles} shift cycles, seed {SEED}")


def compare(work, chains_path):
    work = Path(work)
    chains = read_chains(chains_path)
    pattern = [int(line, 16) for line in (work / "pattern.hex").read_text().split()]
    record_path = work / "scan_out.txt"
    if not record_path.is_file():
        fail("the simulation wrote no scan_out record")
    record = record_path.read_text().split()
    if len(record) != len(pattern):
        fail(f"{len(record)} scan_out samples for {len(pattern)} cycles")

    # scan_out is sampled before each edge, so bit c of scan_in shows at sample c + length
    def output_bit(cycle, index):
        return record[cycle][CHAIN_COUNT - 1 - index]

    def matches(index, delay, inversion):
        for cycle in range(len(pattern) - delay):
            expected = ((pattern[cycle] >> index) & 1) ^ inversion
            if output_bit(cycle + delay, index) != str(expected):
                return False
        return delay < len(pattern)

    failures = 0
    print(f"{'chain':<6}{'domain':<10}{'length':>7}  {'parity':<7}result")
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        inversion = 1 if chain["parity"] == "odd" else 0
        if matches(index, chain["length"], inversion):
            result = "pass"
        else:
            failures += 1
            found = [f"{delay} cycles{' inverted' if flip != inversion else ''}"
                     for delay in range(1, len(pattern) - EXTRA_CYCLES // 2)
                     for flip in (0, 1) if matches(index, delay, flip)]
            result = "FAIL, " + (f"pattern appears after {', '.join(found)}" if found else "pattern never appears")
        print(f"{index:<6}{chain['domain']:<10}{chain['length']:>7}  {chain['parity']:<7}{result}")
    if failures:
        fail(f"{failures} of {CHAIN_COUNT} chains do not shift as listed")
    print(f"PASS scan-shift: all {CHAIN_COUNT} chains")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        fail("usage: scan_bench.py prepare WORK NETLIST CHAINS CELLS | compare WORK CHAINS")
