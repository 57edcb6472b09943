#!/usr/bin/env python3
"""Per-layer XOR of two GDS files, failing where a base layer differs."""
import argparse
import fnmatch
import os
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

# Layers made before the first metal, by their names in the kit's layer table. Any datatype of
# these counts, fill and pin shapes included.
BASE_LAYERS = {
    "Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "RedBuLay",
    "pSD", "nSD", "SalBlock", "ThickGateOx", "Cont", "EXTBlock", "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV",
    "EmWiHV3", "EmPoly", "DeepCo", "ColOpen", "ColWind", "Varicap", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt",
    "NExtHV", "PExtHV", "INLDPWL",
}
COLUMNS = ["scope", "layer", "gds", "base", "xor_polygons", "xor_area_um2"]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--output", required=True, help="TSV of the layers that differ")
    parser.add_argument("--blocks", nargs="*", default=["bbf_lane", "RM_IHPSG13_*_bm_bist"],
                        help="cells placed in the top that are compared cell by cell, not flattened into it")
    parser.add_argument("--layer-table", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                              "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def layer_names(path):
    names = {}
    for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"no layer in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# XOR
# Both layouts are flattened tile by tile below the given cells, and each tile's XOR is clipped to
# the tile, so that the merged result counts a polygon across a tile border once.
def tiled_xor(first, second, layers, tile, threads, skip=()):
    (layout_a, cell_a), (layout_b, cell_b) = first, second
    map_a, map_b = layer_map(layout_a), layer_map(layout_b)
    skip_a = [cell.cell_index() for cell in layout_a.each_cell()
              if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in skip)]
    skip_b = [cell.cell_index() for cell in layout_b.each_cell()
              if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in skip)]
    empty_a = layout_a.layer()
    empty_b = layout_b.layer()

    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    results = {}
    for number, key in enumerate(layers):
        iterators = []
        for layout, cell, layer_index, skipped in ((layout_a, cell_a, map_a.get(key, empty_a), skip_a),
                                                   (layout_b, cell_b, map_b.get(key, empty_b), skip_b)):
            iterator = cell.begin_shapes_rec(layer_index)
            if skipped:
                iterator.unselect_cells(skipped)
            iterators.append(iterator)
        processor.input(f"a{number}", iterators[0])
        processor.input(f"b{number}", iterators[1])
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("layer XOR")

    figures = {}
    for key, region in results.items():
        region.merge()
        if not region.is_empty():
            figures[key] = (region.count(), region.area() * layout_a.dbu ** 2)
    return figures


# BLOCKS
# A block must stand in both tops with the same transformations, and its cell tree must hold the
# same shapes. Layers whose shapes differ are then XORed in the block alone.
def block_instances(cell, patterns):
    found = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            found.setdefault(name, []).append(str(instance.dcplx_trans) + (
                f" array {instance.na}x{instance.nb} {instance.da} {instance.db}" if instance.is_regular_array() else ""))
    return {name: sorted(places) for name, places in found.items()}


def differing_layers(cell_a, cell_b):
    diff = db.LayoutDiff()
    layers = set()
    structure = []

    def note_layer():
        info = diff.layer_info_a() if diff.layer_index_a() >= 0 else diff.layer_info_b()
        layers.add((info.layer, info.datatype))

    for kind in ("polygon", "path", "box", "edge", "edge_pair", "text"):
        setattr(diff, f"on_begin_{kind}_differences", note_layer)
    diff.on_layer_in_a_only = lambda info: layers.add((info.layer, info.datatype))
    diff.on_layer_in_b_only = lambda info: layers.add((info.layer, info.datatype))
    diff.on_cell_in_a_only = lambda cell: structure.append(f"cell {cell.name} only before")
    diff.on_cell_in_b_only = lambda cell: structure.append(f"cell {cell.name} only after")
    diff.on_begin_inst_differences = lambda: structure.append(f"other instances in {diff.cell_a().name}")
    flags = (db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextOrientation)
    same = diff.compare(cell_a, cell_b, flags)
    if not same and not layers and not structure:
        structure.append("differs in a way that the comparison does not name")
    return same, layers, structure


def main():
    args = parse_args()
    start = time.time()
    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        names = layer_names(args.layer_table)
        before = read_layout(args.before)
        after = read_layout(args.after)
    except (OSError, RuntimeError, ValueError, xml.etree.ElementTree.ParseError) as error:
        print(f"MASK XOR FAIL: {error}")
        return 1
    (layout_a, top_a), (layout_b, top_b) = before, after
    problems = []
    if top_a.name != top_b.name:
        problems.append(f"top cell {top_a.name} before, {top_b.name} after")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print(f"MASK XOR FAIL: database units {layout_a.dbu} and {layout_b.dbu}")
        return 1
    layers = sorted(set(layer_map(layout_a)) | set(layer_map(layout_b)))
    print(f"{args.before}: top {top_a.name}, {layout_a.cells()} cells; {args.after}: top {top_b.name}, "
          f"{layout_b.cells()} cells; {len(layers)} layers ({time.time() - start:.0f} s)")

    # TOP
    rows = []
    for key, (count, area) in tiled_xor(before, after, layers, args.tile, args.threads, args.blocks).items():
        rows.append([top_a.name, key, count, area])
    print(f"top flattened without the blocks: {len(rows)} layers differ ({time.time() - start:.0f} s)")

    # BLOCKS
    places_a = block_instances(top_a, args.blocks)
    places_b = block_instances(top_b, args.blocks)
    for name in sorted(set(places_a) | set(places_b)):
        if places_a.get(name) != places_b.get(name):
            problems.append(f"the instances of {name} differ: {len(places_a.get(name, []))} before, "
                            f"{len(places_b.get(name, []))} after, or at other places")
            continue
        block_a = layout_a.cell(layout_a.cell_by_name(name))
        block_b = layout_b.cell(layout_b.cell_by_name(name))
        same, block_layers, structure = differing_layers(block_a, block_b)
        problems += [f"block {name}: {item}" for item in structure[:5]]
        if block_layers:
            figures = tiled_xor((layout_a, block_a), (layout_b, block_b), sorted(block_layers), args.tile, args.threads)
            rows += [[name, key, count, area] for key, (count, area) in figures.items()]
        print(f"block {name}: {len(places_a[name])} instances at the same places, "
              f"{'same cells' if same else '%d layers with other shapes' % len(block_layers)}")

    # REPORT
    base = []
    with open(args.output, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for scope, key, count, area in sorted(rows, key=lambda row: (row[0] != top_a.name, row[0], row[1])):
            name = names.get(key, "-")
            is_base = name.split(".")[0] in BASE_LAYERS
            if is_base:
                base.append(f"{name} ({key[0]}/{key[1]}) in {scope}")
            stream.write(f"{scope}\t{name}\t{key[0]}/{key[1]}\t{'yes' if is_base else 'no'}\t{count}\t{area:.4f}\n")
            print(f"{'BASE ' if is_base else ''}{scope} {name} {key[0]}/{key[1]}: {count} polygons, {area:.4f} um2")
    print(f"{args.output}: {len(rows)} layers differ ({time.time() - start:.0f} s)")
    for problem in problems:
        print(f"FAIL {problem}")
    if base:
        print(f"FAIL base layers differ: {', '.join(base)}")
    if base or problems:
        print("MASK XOR FAIL")
        return 1
    print("MASK XOR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
