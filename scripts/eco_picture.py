#!/usr/bin/env python3
"""Pictures of a changed top: cells, new cells, rerouted wires and the fill and decap sites removed."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

from gds_xor import Change, matches

CELL, MACRO, REMOVED, WIRE, OTHER, NEW = (1, 0), (2, 0), (3, 0), (4, 0), (6, 0), (5, 0)
# Each layer is drawn over the ones above it in the list.
STYLE = {
    MACRO: (0x304878, 0x203050, 0),
    CELL: (0x505050, 0x808080, 0),
    OTHER: (0xc08040, 0xc08040, 0),
    WIRE: (0xffff40, 0xffff40, 0),
    REMOVED: (0x30c0ff, 0x30c0ff, 1),
    NEW: (0xff2020, 0xff2020, 0),
}

FILL = ["sg13g2_fill_*", "sg13g2_decap_*"]
MACROS = ["bbf_lane", "RM_IHPSG13_*"]


def clusters(boxes, gap):
    """Groups of boxes whose members lie within the gap of another member."""
    groups = []
    for box in sorted(boxes, key=lambda item: (item.left, item.bottom)):
        near = [group for group in groups if any(box.enlarged(gap, gap).overlaps(other) for other in group)]
        merged = [box] + [item for group in near for item in group]
        groups = [group for group in groups if group not in near] + [merged]
    return sorted(groups, key=len, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS of the changed top, for the cells' sizes")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--gap", type=float, default=300.0, help="um between new cells of separate pictures")
    parser.add_argument("--margin", type=float, default=30.0, help="um around the new cells of a picture")
    parser.add_argument("--output", required=True, help="PNG, numbered where the new cells make several groups")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    try:
        change = Change(layout, args.before_def, args.after_def, args.cells, args.nets, args.removed)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_picture: {error}")
    if not change.cells:
        sys.exit("eco_picture: no new cell")
    dbu = layout.dbu

    # DRAWING
    drawing = db.Layout()
    drawing.dbu = dbu
    top = drawing.create_cell("changed")
    layers = {key: drawing.layer(*key) for key in STYLE}
    for name, component in change.components_b.items():
        if name in change.cells or matches(component[0], FILL) or component[0] not in change.boxes:
            continue
        master, box = change.place(component)
        top.shapes(layers[MACRO if matches(master, MACROS) else CELL]).insert(box)
    # A removed site mostly holds a new cell now, so its frame is drawn 1 um outside it.
    for master, box in change.removed.values():
        top.shapes(layers[REMOVED]).insert(box.enlarged(round(1.0 / dbu), round(1.0 / dbu)))
    # Wires are drawn 0.4 um wide, and the nets that the change did not list in their own colour.
    for name, wires in change.wires_after.items():
        for box in wires:
            top.shapes(layers[WIRE if name in change.listed else OTHER]).insert(box.enlarged(round(0.2 / dbu), round(0.2 / dbu)))
    for master, box in change.cells.values():
        top.shapes(layers[NEW]).insert(box)

    path = args.output + ".gds"
    drawing.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.clear_layers()
    for key, (fill, frame, dither) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % key
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # PICTURES
    groups = clusters([box for master, box in change.cells.values()], round(args.gap / dbu))
    stem, suffix = os.path.splitext(args.output)
    for number, group in enumerate(groups, 1):
        frame = db.Box()
        for box in group:
            frame += box
        frame = frame.enlarged(round(args.margin / dbu), round(args.margin / dbu))
        least = round(250.0 / dbu)
        if frame.width() < least:
            frame = frame.enlarged((least - frame.width()) // 2, 0)
        # A flat group gets a frame of at most 5 to 1, and a tall one a frame of at least 2 to 1.
        if frame.width() > 5 * frame.height():
            frame = frame.enlarged(0, (frame.width() // 5 - frame.height()) // 2)
        elif frame.width() < 2 * frame.height():
            frame = frame.enlarged((2 * frame.height() - frame.width()) // 2, 0)
        target = args.output if len(groups) == 1 else f"{stem}_{number}{suffix}"
        view.zoom_box(db.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu))
        height = max(int(args.width * frame.height() / frame.width()), 200)
        view.save_image(target, args.width, height)
        removed = sum(1 for master, box in change.removed.values() if box.overlaps(frame))
        print(f"{target}: {len(group)} new cells, {removed} removed fill and decap cells, frame "
              f"{frame.left * dbu:.0f} {frame.bottom * dbu:.0f} {frame.right * dbu:.0f} {frame.top * dbu:.0f} um "
              f"({frame.width() * dbu:.0f} x {frame.height() * dbu:.0f} um, {frame.width() * dbu / args.width:.2f} um a pixel)")
    os.remove(path)
    print(f"eco_picture: {len(change.cells)} new cells in {len(groups)} groups, {len(change.nets)} nets with other wires")


if __name__ == "__main__":
    main()
