import argparse
import collections
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal-only revisions may touch these layers, in any purpose (drawing, pin, label, net, blockage)
METAL = re.compile(r"M[1-9]")
VIA = re.compile(r"V[0-8]")

# A DEF with one shape on each layer that the DEF reader creates by name only
PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 16000 16000 ) ;
REGIONS 1 ;
    - probe_region ( 0 0 ) ( 4000 4000 ) ;
END REGIONS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 8000 8000 ) ( 12000 12000 ) ;
END BLOCKAGES
END DESIGN
"""


# LAYER NAMES
def platform_names(flow):
    platform = os.path.join(flow, "platforms", "asap7")
    names = {}

    properties = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        label = entry.findtext("name", "")
        if source and label:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label)
            names.setdefault((int(source[1]), int(source[2])), label.strip())

    # The DEF reader's own layers, through the technology's reader settings
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    reader = options.lefdef_config
    for line in reader.layer_map.to_string().splitlines():
        mapped = re.match(r"\s*'?([\w.]+)\s*:\s*(\d+)/(\d+)", line)
        if mapped:
            names.setdefault((int(mapped[2]), int(mapped[3])), mapped[1])

    # Layers such as the placement blockages get their numbers only when the reader creates
    # them, after the technology LEF's layers, so a small DEF is read with the same settings
    # and LEF files to learn the numbers.
    reader.lef_files = [os.path.normpath(os.path.join(flow, path)) for path in reader.lef_files]
    reader.paths_relative_to_cwd = True
    reader.read_lef_with_def = False
    options.lefdef_config = reader
    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.def")
        with open(probe, "w") as stream:
            stream.write(PROBE_DEF)
        layout = db.Layout()
        layout.read(probe, options)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0:
            names.setdefault((info.layer, info.datatype), info.name)
    return names


def kind_of(name):
    if name is None:
        return "unknown"
    base = re.split(r"[\s.]", name)[0]
    if METAL.fullmatch(base):
        return "metal"
    if VIA.fullmatch(base):
        return "via"
    return "base"


# LAYOUTS
def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def texts_of(layout, top, index):
    texts = collections.Counter()
    if index is None:
        return texts

    # Walking every instance costs a few tenths of a second on each layer, so layers without
    # texts in any cell are skipped
    if not any(next(cell.shapes(index).each(db.Shapes.STexts), None) for cell in layout.each_cell()):
        return texts
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    for text in db.Texts(shapes).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


# Every layer in one tiled pass: each tile flattens both layouts' shapes inside it and keeps
# the XOR, clipped to the tile
def xor_layers(before, after, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = before[0].dbu
    processor.tile_size(tile, tile)
    processor.frame = before[1].bbox().to_dtype(before[0].dbu) + after[1].bbox().to_dtype(after[0].dbu)

    results = {}
    for number, key in enumerate(keys):
        for tag, (layout, top, layers) in (("a", before), ("b", after)):
            index = layers.get(key)
            if index is None:
                processor.input(f"{tag}{number}", db.Region())
            else:
                processor.input(f"{tag}{number}", top.begin_shapes_rec(index))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask list")
    return results


def main():
    parser = argparse.ArgumentParser(description="Layers that differ between two releases' GDS files")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    start = time.time()

    names = platform_names(arguments.flow_home)
    before = read_layout(arguments.before)
    after = read_layout(arguments.after)
    problems = []
    if before[0].dbu != after[0].dbu:
        problems.append(f"database units differ ({before[0].dbu} and {after[0].dbu} um)")
    if before[1].name != after[1].name:
        problems.append(f"top cells differ ({before[1].name} and {after[1].name})")
    if problems:
        print("FAIL mask list: " + ", ".join(problems))
        return 1

    keys = sorted(set(before[2]) | set(after[2]))
    xors = xor_layers(before, after, keys, arguments.threads, arguments.tile)
    dbu = before[0].dbu

    # TABLE
    rows = []
    differing = []
    unnamed = []
    base = []
    for key in keys:
        name = names.get(key)
        kind = kind_of(name)
        merged = xors[key].merged()
        area = merged.area() * dbu * dbu
        texts_before = texts_of(before[0], before[1], before[2].get(key))
        texts_after = texts_of(after[0], after[1], after[2].get(key))
        texts = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        present = "both" if key in before[2] and key in after[2] else "before" if key in before[2] else "after"
        differs = not merged.is_empty() or texts > 0 or present != "both"
        label = f"{key[0]}/{key[1]}"
        if name is None:
            unnamed.append(label)
        if differs:
            differing.append(label)
            if kind != "metal" and kind != "via":
                base.append(f"{label} {name or 'unnamed'}")
        rows.append((label, name or "unnamed", kind, present, merged.count(), f"{area:.4f}", texts,
                     "differs" if differs else "same"))

    heading = ("layer", "name", "kind", "in", "xor shapes", "xor area um2", "texts", "result")
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
    with open(arguments.table, "w") as stream:
        stream.write(f"before {arguments.before}\nafter  {arguments.after}\n\n")
        for row in [heading] + rows:
            stream.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        stream.write(f"\n{len(differing)} of {len(keys)} layers differ\n")

    for row in rows:
        if row[-1] == "differs" or row[2] == "unknown":
            print("  ".join(str(cell) for cell in row))
    print(f"{len(keys)} layers compared in {time.time() - start:.0f} s")
    if unnamed:
        print(f"FAIL mask list: no name in the platform for layers {', '.join(unnamed)}")
        return 1
    if base:
        print(f"FAIL mask list: {len(base)} base layers differ: {', '.join(base)}")
        return 1
    print(f"PASS mask list: {len(differing)} layers differ, all metal or via")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL mask list: {error}")
        sys.exit(1)
