#!/usr/bin/env python3
"""Per-layer XOR of two GDS files of a top, failing on a difference outside the change's region."""
import argparse
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

BOUNDARY = (189, 4)
COLUMNS = ["scope", "layer", "gds", "xor_polygons", "xor_area_um2", "bbox_um", "outside_polygons", "outside_area_um2"]
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROUTE_WORD = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\b")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)(?:\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\))?")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released top")
    parser.add_argument("after", help="GDS of the changed top")
    parser.add_argument("--output", required=True, help="TSV of the layers that differ")
    parser.add_argument("--before-def", required=True, help="DEF of the released top")
    parser.add_argument("--after-def", required=True, help="DEF of the changed top")
    parser.add_argument("--cells", required=True, help="new cells, one a line: name, master, x and y in um")
    parser.add_argument("--nets", required=True, help="nets routed again, one a line")
    parser.add_argument("--removed", required=True, help="fill and decap cells removed, one a line: name, master")
    parser.add_argument("--margin", type=float, default=2.0, help="um around the change that a difference may lie in")
    parser.add_argument("--blocks", nargs="*", default=["bbf_lane", "RM_IHPSG13_*_bm_bist"],
                        help="cells placed in the top that are compared cell by cell, not flattened into it")
    parser.add_argument("--layer-table", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                              "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um of a block's XOR")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def layer_names(path):
    names = {}
    for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name.split()[0]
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


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# CHANGE REGION
def plain(name):
    return name.strip().replace("\\", "")


def read_list(path, columns):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < columns:
                raise ValueError(f"{path}:{number}: {columns} columns expected")
            rows.append(words)
    return rows


def read_def(path):
    """Units, placed components (master, x, y, orientation) and each net's routing statements."""
    units = 1000
    components = {}
    routes = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = PLACED.search(line)
                if match:
                    components[plain(words[1])] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    current = routes.setdefault(plain(words[1]), [])
                    line = line.split("+", 1)[1] if "+" in line else ""
                current.extend(statement.strip() for statement in ROUTE_WORD.split(line)[1:])
    return units, components, routes


def wire_boxes(statements):
    """Boxes in DEF units of every wire segment, via and patch of one net."""
    boxes = []
    for statement in statements:
        last = None
        for match in POINT.finditer(statement):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            boxes.append(db.Box(db.Point(x, y), db.Point(*(last or (x, y)))))
            if match.group(3) is not None:
                dx0, dy0, dx1, dy1 = (int(match.group(index)) for index in range(3, 7))
                boxes.append(db.Box(x + dx0, y + dy0, x + dx1, y + dy1))
            last = (x, y)
    return boxes


def master_boxes(layout):
    """Placement box of every cell, from its boundary layer, or its extent if it has none."""
    boundary = layout.find_layer(*BOUNDARY)
    boxes = {}
    for cell in layout.each_cell():
        box = cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
        boxes[cell.name] = box if not box.empty() else cell.bbox()
    return boxes


class Change:
    """The change as the two DEFs and the change's lists give it, in the layout's units."""

    def __init__(self, layout, before_def, after_def, cells_file, nets_file, removed_file):
        units_a, self.components_a, routes_a = read_def(before_def)
        units_b, self.components_b, routes_b = read_def(after_def)
        if units_a != units_b:
            raise ValueError(f"DEF units {units_a} and {units_b}")
        self.scale = 1.0 / (units_b * layout.dbu)
        self.boxes = master_boxes(layout)

        self.cells = {}
        for name, master, x, y in (row[:4] for row in read_list(cells_file, 4)):
            if master not in self.boxes:
                raise ValueError(f"new cell {name}: master {master} is not in the changed GDS")
            size = self.boxes[master]
            corner = db.Point(round(float(x) / layout.dbu), round(float(y) / layout.dbu))
            self.cells[name] = (master, db.Box(corner, corner + db.Vector(size.width(), size.height())))

        self.removed = {}
        for name, master in (row[:2] for row in read_list(removed_file, 2)):
            if name not in self.components_a:
                raise ValueError(f"removed cell {name} is not placed in {before_def}")
            self.removed[name] = self.place(self.components_a[name])

        # The router also moves wires of nets that the change did not list, so every net whose
        # routing differs between the DEFs counts, with its wires before and after.
        self.listed = {plain(row[0]) for row in read_list(nets_file, 1)}
        missing = sorted(name for name in self.listed if not routes_b.get(name))
        if missing:
            raise ValueError(f"{len(missing)} rerouted nets without wires in {after_def}, such as {missing[0]}")
        self.nets = {name for name in set(routes_a) | set(routes_b)
                     if sorted(routes_a.get(name, [])) != sorted(routes_b.get(name, []))} | self.listed
        self.wires_before = {name: self.scaled(wire_boxes(routes_a.get(name, []))) for name in self.nets}
        self.wires_after = {name: self.scaled(wire_boxes(routes_b.get(name, []))) for name in self.nets}

    def scaled(self, boxes):
        return boxes if self.scale == 1.0 else [box * self.scale for box in boxes]

    def place(self, component):
        master, x, y, orientation = component
        if master not in self.boxes:
            raise ValueError(f"master {master} is not in the changed GDS")
        width, height = self.boxes[master].width(), self.boxes[master].height()
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        corner = db.Point(x, y) * self.scale if self.scale != 1.0 else db.Point(x, y)
        return master, db.Box(corner, corner + db.Vector(width, height))

    def region(self, margin, dbu):
        # A wire segment comes as a box of zero width, so every box gets half the least wire width
        # of 0.2 um before the merge, and the rest of the margin after it.
        half = round(0.1 / dbu)
        region = db.Region()
        for master, box in list(self.cells.values()) + list(self.removed.values()):
            region.insert(box.enlarged(half, half))
        for wires in list(self.wires_before.values()) + list(self.wires_after.values()):
            for box in wires:
                region.insert(box.enlarged(half, half))
        return region.merged().sized(max(round(margin / dbu) - half, 0))


# TOP DIFFERENCES
def top_differences(first, second, blocks):
    """Boxes around every shape and instance that differs below the top, outside the blocks."""
    (layout_a, top_a), (layout_b, top_b) = first, second
    window = db.Region()
    changed = set()
    state = {"cell": None}

    def begin_cell(cell_a, cell_b):
        state["cell"] = cell_a.name if cell_a is not None else cell_b.name

    def note_box(item, *ignored):
        name = state["cell"]
        if name == top_a.name:
            window.insert(item.bbox())
        else:
            changed.add(name)

    def note_instance(layout):
        def note(instance, *ignored):
            name = state["cell"]
            if name == top_a.name:
                if not matches(layout.cell(instance.cell_index).name, blocks):
                    window.insert(instance.bbox(layout))
            else:
                changed.add(name)
        return note

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    for kind in ("polygon", "path", "box", "edge", "text"):
        setattr(diff, f"on_{kind}_in_a_only", note_box)
        setattr(diff, f"on_{kind}_in_b_only", note_box)
    diff.on_instance_in_a_only = note_instance(layout_a)
    diff.on_instance_in_b_only = note_instance(layout_b)
    diff.on_layer_in_a_only = lambda info: window.insert(top_a.bbox())
    diff.on_layer_in_b_only = lambda info: window.insert(top_b.bbox())
    diff.on_cell_in_a_only = lambda cell: changed.add(cell.name)
    diff.on_cell_in_b_only = lambda cell: changed.add(cell.name)
    flags = (db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.Verbose)
    diff.compare(layout_a, layout_b, flags)

    # A cell other than the top that differs widens the window by each of its places outside the blocks.
    for layout, top in first, second:
        skipped = [cell.cell_index() for cell in layout.each_cell() if matches(cell.name, blocks)]
        targets = [cell.cell_index() for cell in layout.each_cell()
                   if cell.name in changed and cell.name != top.name and not matches(cell.name, blocks)]
        if not targets:
            continue
        iterator = top.begin_instances_rec()
        iterator.targets = targets
        iterator.unselect_cells(skipped)
        while not iterator.at_end():
            window.insert(iterator.inst_cell().bbox().transformed(iterator.trans() * iterator.inst_trans()))
            iterator.next()
    return window.merged(), changed


def flat_in_window(layout, cell, layer_index, window, skipped):
    if layer_index is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, cell, layer_index, window, True)
    if skipped:
        iterator.unselect_cells(skipped)
    return db.Region(iterator) & window


def window_xor(first, second, layers, window, blocks):
    (layout_a, top_a), (layout_b, top_b) = first, second
    map_a, map_b = layer_map(layout_a), layer_map(layout_b)
    skip_a = [cell.cell_index() for cell in layout_a.each_cell() if matches(cell.name, blocks)]
    skip_b = [cell.cell_index() for cell in layout_b.each_cell() if matches(cell.name, blocks)]
    results = {}
    for key in layers:
        region = (flat_in_window(layout_a, top_a, map_a.get(key), window, skip_a)
                  ^ flat_in_window(layout_b, top_b, map_b.get(key), window, skip_b))
        if not region.is_empty():
            results[key] = region.merged()
    return results


# BLOCKS
# A block must stand in both tops with the same transformations, and its cell tree must hold the
# same shapes. Layers whose shapes differ are then XORed in the block alone.
def block_instances(cell, patterns):
    found = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if matches(name, patterns):
            found.setdefault(name, []).append(instance.dcplx_trans.to_s() + (
                f" array {instance.na}x{instance.nb} {instance.da} {instance.db}" if instance.is_regular_array() else ""))
    return {name: sorted(places) for name, places in found.items()}


def block_places(cell, name):
    places = []
    for instance in cell.each_inst():
        if instance.cell.name == name:
            places += list(instance.cell_inst.each_cplx_trans())
    return places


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


def tiled_xor(first, second, layers, tile, threads):
    (layout_a, cell_a), (layout_b, cell_b) = first, second
    map_a, map_b = layer_map(layout_a), layer_map(layout_b)
    empty_a, empty_b = layout_a.layer(), layout_b.layer()
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    results = {}
    for number, key in enumerate(layers):
        processor.input(f"a{number}", cell_a.begin_shapes_rec(map_a.get(key, empty_a)))
        processor.input(f"b{number}", cell_b.begin_shapes_rec(map_b.get(key, empty_b)))
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("block XOR")
    return {key: region.merged() for key, region in results.items() if not region.is_empty()}


# REPORT
def micron_box(box, dbu):
    return "-" if box.empty() else f"{box.left * dbu:.2f} {box.bottom * dbu:.2f} {box.right * dbu:.2f} {box.top * dbu:.2f}"


def main():
    args = parse_args()
    start = time.time()
    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        names = layer_names(args.layer_table)
        before = read_layout(args.before)
        after = read_layout(args.after)
        (layout_a, top_a), (layout_b, top_b) = before, after
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise ValueError(f"database units {layout_a.dbu} and {layout_b.dbu}")
        change = Change(layout_b, args.before_def, args.after_def, args.cells, args.nets, args.removed)
    except (OSError, RuntimeError, ValueError, xml.etree.ElementTree.ParseError) as error:
        print(f"MASK XOR FAIL: {error}")
        return 1
    dbu = layout_a.dbu
    problems = []
    if top_a.name != top_b.name:
        problems.append(f"top cell {top_a.name} before, {top_b.name} after")
    layers = sorted(set(layer_map(layout_a)) | set(layer_map(layout_b)))
    print(f"{args.before}: top {top_a.name}, {layout_a.cells()} cells; {args.after}: top {top_b.name}, "
          f"{layout_b.cells()} cells; {len(layers)} layers")
    allowed = change.region(args.margin, dbu)
    unlisted = sorted(change.nets - change.listed)
    print(f"change region: {len(change.cells)} new cells, {len(change.removed)} removed fill and decap cells, "
          f"{len(change.listed)} listed nets and {len(unlisted)} other nets whose wires differ, grown by {args.margin} um "
          f"to {allowed.area() * dbu ** 2:.0f} um2 ({time.time() - start:.0f} s)")
    if unlisted:
        print(f"nets with other wires that the change does not list: {' '.join(unlisted[:8])}"
              f"{' ...' if len(unlisted) > 8 else ''}")

    # TOP
    window, changed = top_differences(before, after, args.blocks)
    rows = []
    for key, region in window_xor(before, after, layers, window, args.blocks).items():
        rows.append([top_a.name, key, region, region, region - allowed])
    print(f"top without the blocks: {len(window)} windows, {len(rows)} layers differ, "
          f"{len(changed)} cells other than the top differ ({time.time() - start:.0f} s)")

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
            for key, region in tiled_xor((layout_a, block_a), (layout_b, block_b), sorted(block_layers),
                                         args.tile, args.threads).items():
                placed = db.Region()
                for trans in block_places(top_b, name):
                    placed += region.transformed(trans)
                rows.append([name, key, region, placed, placed - allowed])
        print(f"block {name}: {len(places_a[name])} instances at the same places, "
              f"{'same cells' if same else '%d layers with other shapes' % len(block_layers)}")

    # REPORT
    outside = []
    total = db.Box()
    with open(args.output, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for scope, key, region, placed, beyond in sorted(rows, key=lambda row: (row[0] != top_a.name, row[0], row[1])):
            name = names.get(key, "-")
            count, area = region.count(), region.area() * dbu ** 2
            total += placed.bbox()
            if not beyond.is_empty():
                outside.append(f"{name} ({key[0]}/{key[1]}) in {scope}, {beyond.count()} polygons "
                               f"within {micron_box(beyond.bbox(), dbu)}")
            stream.write(f"{scope}\t{name}\t{key[0]}/{key[1]}\t{count}\t{area:.4f}\t{micron_box(placed.bbox(), dbu)}\t"
                         f"{beyond.count()}\t{beyond.area() * dbu ** 2:.4f}\n")
            print(f"{'OUTSIDE ' if not beyond.is_empty() else ''}{scope} {name} {key[0]}/{key[1]}: "
                  f"{count} polygons, {area:.4f} um2 within {micron_box(placed.bbox(), dbu)}")
    print(f"{args.output}: {len(rows)} layers differ within {micron_box(total, dbu)} ({time.time() - start:.0f} s)")
    for problem in problems:
        print(f"FAIL {problem}")
    for item in outside:
        print(f"FAIL outside the change region: {item}")
    if outside or problems:
        print("MASK XOR FAIL")
        return 1
    print("MASK XOR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
