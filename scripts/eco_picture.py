#!/usr/bin/env python3
"""Picture of a changed layout: the cells of a region, the spares in use and the rerouted nets."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

CELL, MACRO, SPARE, USED, WIRE = (1, 0), (2, 0), (3, 0), (4, 0), (5, 0)
STYLE = {
    CELL: (0x606060, 0x303030, 1),
    MACRO: (0x4060a0, 0x203050, 0),
    SPARE: (0xd08020, 0x000000, 1),
    USED: (0xff2020, 0xff2020, 0),
    WIRE: (0xffff40, 0xffff40, 0),
}


def read_def(path, wanted):
    """Components with their places and sizes, and the wire segments of the wanted nets."""
    units = 1000
    components = {}
    wires = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    current = current if any(re.fullmatch(pattern, current) for pattern in wanted) else None
                if current:
                    segment = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\S*\s*\)\s*\(\s*(\S+)\s+(\S+)", line)
                    if segment:
                        x0, y0 = int(segment.group(2)), int(segment.group(3))
                        x1 = x0 if segment.group(4) == "*" else int(segment.group(4))
                        y1 = y0 if segment.group(5) == "*" else int(segment.group(5))
                        wires.setdefault(current, []).append((x0, y0, x1, y1))
    return units, components, wires


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", help="regular expressions of the changed nets")
    parser.add_argument("--nets-file", help="file with the names of the changed nets, one a line")
    parser.add_argument("--margin", type=float, default=120.0, help="microns around the used spares")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    wanted = list(args.nets or [])
    if args.nets_file:
        with open(args.nets_file) as stream:
            wanted += [re.escape(name.strip().replace("\\", "")) for name in stream if name.strip()]
    if not wanted:
        sys.exit("eco_picture: no nets given")
    units, components, wires = read_def(args.def_file, wanted)
    sizes = macro_sizes(args.lef)
    if not wires:
        sys.exit("eco_picture: no routed net matches the nets given")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("changed")
    layers = {key: layout.layer(*key) for key in STYLE}

    used = set()
    for net, segments in wires.items():
        for x0, y0, x1, y1 in segments:
            top.shapes(layers[WIRE]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], int(1.2 * units)))
    # A spare is in use when its output, not its tied input, is on a changed net.
    pattern = re.compile(r"\(\s*(\S+)\s+(X|Y|Q)\s*\)")
    with open(args.def_file) as stream:
        text = stream.read()
    for net in wires:
        match = re.search(r"-\s+\\?%s\s+(.*?)\+\s+USE" % re.escape(net).replace("\\.", "\\\\?\\."), text, re.S)
        if match:
            used.update(name.replace("\\", "") for name, _ in pattern.findall(match.group(1)) if name.startswith("spare_"))

    labels = {}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        # Spare cells are a few microns wide, so each gets a marker of 8 um around it.
        if name in used:
            top.shapes(layers[USED]).insert(box.enlarged(int(8 * units), int(8 * units)))
            kind, cluster = name.split("_")[1:3]
            labels.setdefault(cluster, [box.left, box.top, []])[2].append(kind)
        elif name.startswith("spare_") and not name.startswith("spare_tie_"):
            top.shapes(layers[SPARE]).insert(box.enlarged(int(4 * units), int(4 * units)))
        elif master.startswith(("RM_", "bbf_lane")):
            top.shapes(layers[MACRO]).insert(box)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            top.shapes(layers[CELL]).insert(box)

    # One label a cluster: its number and the kinds used in it.
    for cluster, (x, y, kinds) in labels.items():
        text = "cluster %s: %s" % (cluster, " ".join(sorted(kinds)))
        top.shapes(layers[USED]).insert(db.Text(text, x, y + int(14 * units)))

    frame = db.Box()
    for name in used:
        master, x, y, orient = components[name]
        frame += db.Box(x, y, x + int(sizes[master][0] * units), y + int(sizes[master][1] * units))
    for segments in wires.values():
        for x0, y0, x1, y1 in segments:
            frame += db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    frame = frame.enlarged(int(args.margin * units), int(args.margin * units))

    drawing = args.output + ".gds"
    layout.write(drawing)
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "12")
    view.set_config("text-color", "#ff6060")
    view.load_layout(drawing, True)
    view.clear_layers()
    for key, (fill, frame_color, dither) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % key
        node.fill_color = fill
        node.frame_color = frame_color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(frame.left * layout.dbu, frame.bottom * layout.dbu, frame.right * layout.dbu, frame.top * layout.dbu))
    height = int(args.width * frame.height() / max(frame.width(), 1))
    view.save_image(args.output, args.width, max(height, 200))
    os.remove(drawing)
    print("eco_picture: %d spares in use (%s), %d nets, frame %.0f x %.0f um" % (
        len(used), " ".join(sorted(used)), len(wires), frame.width() * layout.dbu, frame.height() * layout.dbu))


if __name__ == "__main__":
    main()
