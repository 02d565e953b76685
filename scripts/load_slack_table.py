import os
import sys

folder = sys.argv[1]

# COLUMNS
# name, corner, mode, field (0 setup, 1 hold)
COLUMNS = [
    ("Setup SS", "slow", "func", 0),
    ("Hold SS", "slow", "func", 1),
    ("Setup FF", "fast", "func", 0),
    ("Hold FF", "fast", "func", 1),
]


def read(name):
    rows = {}
    path = os.path.join(folder, name + ".txt")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path} line {number} is not 'endpoint net setup hold': {line.strip()}")
            rows[fields[0].replace(chr(92), "")] = (fields[1], fields[2], fields[3])
    return rows


tables = {}
for side in ("before", "after"):
    for corner in ("slow", "fast"):
        tables[(side, corner, "func")] = read(f"{side}_{corner}_func")

endpoints = sorted(set().union(*(set(table) for table in tables.values())))
if not endpoints:
    sys.exit("no endpoint in the fan-out of the nets that gain a load")

# TABLE
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - Endpoint")
print("     - Net")
for title, *_ in COLUMNS:
    print(f"     - {title}, before / after (ps)")
for endpoint in endpoints:
    net = next(table[endpoint][0] for table in tables.values() if endpoint in table)
    print(f"   * - ``{endpoint}``")
    print(f"     - ``{net}``")
    for _, corner, mode, field in COLUMNS:
        values = []
        for side in ("before", "after"):
            row = tables[(side, corner, mode)].get(endpoint)
            values.append(row[1 + field] if row else "not reached")
        print(f"     - {values[0]} / {values[1]}")
