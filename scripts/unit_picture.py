"""Top units picture"""

import sys

import klayout.db as kdb
import klayout.lay as klay

# Colours by group; the four columns of one unit type go from dark to light
COLUMN_SHADES = {
    "egress": ["#0b2e83", "#2a5fd0", "#5b8ff0", "#93b8ff"],
    "extract": ["#00441b", "#1a8c3f", "#41c060", "#8fe39f"],
    "fcs": ["#7f2704", "#d94801", "#fd8d3c", "#fdc086"],
}
GROUPS = [
    ("clocks", "#8c6d31", "u_clocks"),
    ("tod", "#b2182b", "u_tod"),
    ("cfg", "#e6c300", "u_cfg"),
    ("correct", "#762a83", "u_correct"),
    ("top", "#01665e", "top registers (its*, center_*)"),
]
for kind, shades in COLUMN_SHADES.items():
    title = {"egress": "u_egress own logic", "extract": "u_extract", "fcs": "u_fcs"}[kind]
    for column, colour in enumerate(shades):
        GROUPS.append((f"{kind}{column}", colour, f"g_column[{column}] {title}"))
GROUPS += [
    ("clock", "#00c8e6", "clock tree (buffers, gates, pads)"),
    ("hold", "#ff00ff", "hold buffers (hold*)"),
    ("repair", "#9a9a00", "repair buffers (place*, rebuffer*, wire*)"),
    ("other", "#a0a0a0", "port buffers, ties, scan-out gates, unassigned"),
]
OUTLINE = "#000000"
PIN = "#e41a1c"
CUT = "#000000"
TEXT = "#000000"


def colour_value(text):
    return int(text[1:], 16)


def read_list(path):
    cells = {}
    blocks = []
    pins = []
    die = None
    cut = None
    title = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "die":
                die = [float(value) for value in fields[2:6]]
            elif kind == "cut":
                cut = float(fields[2])
            elif kind == "title":
                title = fields[2]
            elif kind == "cell":
                cells.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
            elif kind == "block":
                blocks.append((fields[1], [float(value) for value in fields[2:6]], fields[6]))
            elif kind == "pin":
                pins.append([float(value) for value in fields[2:6]])
            else:
                raise SystemExit(f"unit_picture: unknown line kind '{kind}' in {path}")
    if die is None or cut is None or not cells:
        raise SystemExit(f"unit_picture: {path} lacks the die, the cut or the cells")
    return die, cut, title, cells, blocks, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: unit_picture.py LIST PNG")
    list_path, image_path = sys.argv[1:]
    die, cut, title, cells, blocks, pins = read_list(list_path)
    known = {name for name, _, _ in GROUPS}
    unknown = set(cells) - known
    if unknown:
        raise SystemExit(f"unit_picture: groups without a colour: {sorted(unknown)}")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = []

    def add_layer(colour):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((index, colour))
        return top.shapes(index)

    def add_outline(shapes, box, width):
        outline = kdb.DPolygon(box.enlarged(width / 2, width / 2))
        outline.insert_hole(box.enlarged(-width / 2, -width / 2))
        shapes.insert(outline)

    def add_text(shapes, text, x, y, size, halign=kdb.HAlign.HAlignLeft):
        label = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        label.size = size
        label.font = 2
        label.halign = halign
        shapes.insert(label)

    # Cells by group
    group_shapes = {}
    for name, colour, _ in GROUPS:
        shapes = group_shapes[name] = add_layer(colour)
        for x0, y0, x1, y1 in cells.get(name, []):
            shapes.insert(kdb.DBox(x0, y0, x1, y1))

    # Partitions, macros and their pins
    outlines = add_layer(OUTLINE)
    pin_shapes = add_layer(PIN)
    texts = add_layer(TEXT)
    add_outline(outlines, kdb.DBox(*die), 0.4)
    for name, (x0, y0, x1, y1), master in blocks:
        add_outline(outlines, kdb.DBox(x0, y0, x1, y1), 0.4)
        if master == "tsu_port":
            add_text(texts, name, (x0 + x1) / 2, (y0 + y1) / 2 + 1, 3.2, kdb.HAlign.HAlignCenter)
            add_text(texts, f"({master})", (x0 + x1) / 2, (y0 + y1) / 2 - 4, 3.2, kdb.HAlign.HAlignCenter)
        else:
            short = name.replace(".u_egress.u_ram.u_ram_", " ")
            label = kdb.DText(short, kdb.DTrans(kdb.DTrans.R90, kdb.DVector((x0 + x1) / 2 + 1.0, y0 + 1.0)))
            label.size = 2.2
            label.font = 2
            texts.insert(label)
    for x0, y0, x1, y1 in pins:
        pin_shapes.insert(kdb.DBox(x0, y0, x1, y1).enlarged(0.3, 0.3))

    # Corridor cut
    cut_shapes = add_layer(CUT)
    cut_shapes.insert(kdb.DBox(cut - 0.3, die[1] - 6, cut + 0.3, die[3]))
    add_text(texts, f"centre corridor cut, x = {cut:.1f} um", cut + 1.0, die[1] - 6, 3.2)

    # Legend to the right of the die
    x = die[2] + 8
    y = die[3] - 4
    add_text(texts, title, die[0], die[3] + 3, 3.6)
    for name, colour, text in GROUPS:
        group_shapes[name].insert(kdb.DBox(x, y, x + 5, y + 2.8))
        add_text(texts, f"{text} ({len(cells.get(name, []))})", x + 7, y, 2.6)
        y -= 4.4
    pin_shapes.insert(kdb.DBox(x + 1.5, y, x + 3.5, y + 2.8))
    add_text(texts, "pins of partitions and macros", x + 7, y, 2.6)
    y -= 4.4
    add_outline(outlines, kdb.DBox(x, y, x + 5, y + 2.8), 0.4)
    add_text(texts, "partition or macro outline", x + 7, y, 2.6)

    # Report where each group lies against the cut
    for name, _, text in GROUPS:
        boxes = cells.get(name, [])
        if not boxes:
            continue
        xs = sorted((box[0] + box[2]) / 2 for box in boxes)
        ys = sorted((box[1] + box[3]) / 2 for box in boxes)
        west = sum(1 for value in xs if value < cut)

        def share(values, fraction):
            return values[min(len(values) - 1, int(fraction * len(values)))]

        print(f"unit_picture: {name:8s} {len(boxes):6d} cells, x {share(xs, 0.1):6.1f} to {share(xs, 0.9):6.1f} um, "
              f"y {share(ys, 0.1):6.1f} to {share(ys, 0.9):6.1f} um (10th to 90th percentile), "
              f"{100.0 * west / len(boxes):5.1f}% west of the cut")

    # Render
    view = klay.LayoutView()
    for key, value in (
        ("background-color", "#ffffff"),
        ("grid-visible", "false"),
        ("cell-box-visible", "false"),
        ("text-visible", "true"),
        ("apply-text-trans", "true"),
        ("text-color", TEXT),
    ):
        view.set_config(key, value)
    view.show_layout(layout, False)
    for index, colour in layers:
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.frame_color = colour_value(colour)
        node.fill_color = colour_value(colour)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    right = die[2] + 126
    view.zoom_box(kdb.DBox(die[0] - 3, die[1] - 10, right, die[3] + 9))
    width = 1900
    height = int(width * (die[3] - die[1] + 19) / (right - die[0] + 3))
    view.save_image(image_path, width, height)
    print(f"unit_picture: wrote {image_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
