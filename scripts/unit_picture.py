#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_picture.py : placement picture coloured by unit
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# A cell joins the first unit whose pattern matches the start of its name.
# Unnamed logic, clock, scan and repair buffers, the arbiter and the reset
# synchronizer stay grey.
UNITS = [
    ("port 0",                  "#e6194b", r"g_port\[0\]\."),
    ("port 1",                  "#f58231", r"g_port\[1\]\."),
    ("port 2",                  "#ffe119", r"g_port\[2\]\."),
    ("port 3",                  "#f032e6", r"g_port\[3\]\."),
    ("tag pipes",               "#4363d8", r"g_pipe\[\d+\]\.u_tag_(pipe|sequencer)\."),
    ("data bank registers",     "#fabed4", r"g_pipe\[\d+\]\.u_data_bank\."),
    ("refill and fill buffers", "#42d4f4", r"u_refill\."),
    ("valid array",             "#3cb44b", r"u_valid_array\."),
    ("snoop",                   "#a878ff", r"u_snoop\."),
    ("registers",               "#bfef45", r"u_csr\."),
    ("error log",               "#c8844a", r"u_error_collect\."),
    ("preload walker",          "#469990", r"u_preload\."),
    ("other",                   "#4c4c4c", None),
]
OTHER_LEGEND = "other: unnamed logic, buffers"

# Pins of fetch port P take the colour of unit "port P"
PORT_PIN = r"fetch(\d+)_"
OTHER_PIN = "#ffffff"

MACRO_FILL = "#181818"
FRAME = "#ffffff"
DIE_FRAME = "#808080"
BACKGROUND = "#000000"

# Filler, tap and end cells only fill the rows
ROW_FILL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

# Layers of the picture
UNIT_LAYER = 1
MACRO_LAYER = 50
DIE_LAYER = 51
TEXT_LAYER = 60
PIN_LAYER = 70

# Sizes in um
PIN_LENGTH = 40.0
PIN_WIDTH = 3.0
MARGIN = 60.0
TITLE_HEIGHT = 40.0
LEGEND_HEIGHT = 36.0
LEGEND_ROW = 64.0
LEGEND_COLUMNS = 4
LABEL_HEIGHT = 40.0


class Boxes:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.insts = []
        self.pins = []
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                self.units = int(words[1])
            elif words[0] == "die":
                self.die = self.box(words[1:5])
            elif words[0] == "inst":
                name = words[1].replace("\\", "")
                self.insts.append((name, words[2], self.box(words[3:7])))
            elif words[0] == "pin":
                self.pins.append((words[1].replace("\\", ""), self.box(words[2:6])))
        if self.die is None or not self.insts:
            sys.exit(f"error: {path} holds no die or no instances")

    def box(self, words):
        return db.DBox(*(int(word) / self.units for word in words))


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if pattern is None or re.match(pattern, name):
            return index
    return len(UNITS) - 1


def pin_group(name):
    match = re.match(PORT_PIN, name)
    for label, shade, _ in UNITS:
        if match and label == f"port {match.group(1)}":
            return f"{label} pins", shade
    return "other pins", OTHER_PIN


# Kind of macro on the first line, then its generate indices, or its unit
def macro_label(name):
    parts = name.split(".")
    kind = re.sub(r"^[ug]_", "", parts[-2] if len(parts) > 1 else parts[0])
    lines = [kind]
    for part in parts[:-2]:
        match = re.match(r"g_(\w+?)\[(\d+)\]", part)
        if match:
            lines.append(f"{match.group(1)} {match.group(2)}")
    if len(lines) == 1 and len(parts) > 2:
        lines.append(re.sub(r"^[ug]_", "", parts[0]))
    return lines


# Text as polygons, so that it scales with the picture; the font has
# capitals only
def text_region(lines, height, x, y, dbu, centre=False, fit=None):
    generator = db.TextGenerator.default_generator()
    scale = height / generator.dheight()
    if fit:
        longest = max(len(line) for line in lines)
        scale = min(scale, fit.width() / (longest * generator.dwidth()),
                    fit.height() / (1.25 * len(lines) * generator.dheight()))
    step = 1.25 * scale * generator.dheight()
    region = db.Region()
    for number, line in enumerate(lines):
        text = generator.text(line, dbu, scale)
        left = x - text.bbox().width() * dbu / 2 if centre else x
        bottom = y + (len(lines) / 2 - number - 1) * step if centre else y - number * step
        region += text.moved(int(round(left / dbu)), int(round(bottom / dbu)))
    return region


def centre(boxes):
    if not boxes:
        return 0.0, 0.0
    x = sum(box.center().x for box in boxes) / len(boxes)
    y = sum(box.center().y for box in boxes) / len(boxes)
    return x, y


# Marker outside the die edge nearest to the pin
def pin_marker(box, die):
    middle = box.center()
    gaps = {
        "west": box.left - die.left,
        "east": die.right - box.right,
        "south": box.bottom - die.bottom,
        "north": die.top - box.top,
    }
    side = min(gaps, key=gaps.get)
    half = max(PIN_WIDTH, box.width(), box.height()) / 2
    if side == "west":
        return db.DBox(die.left - PIN_LENGTH, middle.y - half, die.left, middle.y + half)
    if side == "east":
        return db.DBox(die.right, middle.y - half, die.right + PIN_LENGTH, middle.y + half)
    if side == "south":
        return db.DBox(middle.x - half, die.bottom - PIN_LENGTH, middle.x + half, die.bottom)
    return db.DBox(middle.x - half, die.top, middle.x + half, die.top + PIN_LENGTH)


def write_table(path, title, cells, skipped, macros, pins):
    lines = [
        f"# {title}: cells by unit; centre is the mean of the cell centres, um",
        f"{'unit':<28}{'colour':<10}{'cells':>8}{'area_um2':>12}{'centre_x':>11}{'centre_y':>11}",
    ]
    for (label, shade, _), boxes in zip(UNITS, cells):
        x, y = centre(boxes)
        area = sum(box.area() for box in boxes)
        lines.append(f"{label:<28}{shade:<10}{len(boxes):>8}{area:>12.0f}{x:>11.1f}{y:>11.1f}")
    lines.append(f"{'all cells':<28}{'':<10}{sum(len(boxes) for boxes in cells):>8}")
    lines.append(f"{'filler, tap and end cells':<28}{'not drawn':<10}{skipped:>8}")

    width = max([len(name) for name, _ in macros] + [5]) + 2
    lines.append("")
    lines.append(f"{'macro':<{width}}{'centre_x':>11}{'centre_y':>11}")
    for name, box in sorted(macros):
        lines.append(f"{name:<{width}}{box.center().x:>11.1f}{box.center().y:>11.1f}")

    lines.append("")
    lines.append(f"{'pins':<28}{'colour':<10}{'count':>8}{'centre_x':>11}{'centre_y':>11}")
    for label in sorted(pins):
        shade, boxes = pins[label]
        x, y = centre(boxes)
        lines.append(f"{label:<28}{shade:<10}{len(boxes):>8}{x:>11.1f}{y:>11.1f}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Placement picture coloured by unit")
    parser.add_argument("--boxes", type=Path, required=True)
    parser.add_argument("--image", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--title", default="icache")
    parser.add_argument("--width", type=int, default=1500)
    args = parser.parse_args()

    boxes = Boxes(args.boxes)
    die = boxes.die
    layout = db.Layout()
    layout.dbu = 1.0 / boxes.units
    top = layout.create_cell("units")

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    pin_shades = [shade for label, shade, _ in UNITS if re.match(r"port \d+$", label)]
    pin_shades.append(OTHER_PIN)

    # Cells by unit
    cells = [[] for _ in UNITS]
    macros = []
    skipped = 0
    for name, kind, box in boxes.insts:
        if kind == "BLOCK":
            macros.append((name, box))
        elif kind.startswith(ROW_FILL):
            skipped += 1
        else:
            cells[unit_of(name)].append(box)
    for index, unit_boxes in enumerate(cells):
        for box in unit_boxes:
            shapes(UNIT_LAYER + index).insert(box)

    # Macros, outlined and labelled
    for name, box in macros:
        shapes(MACRO_LAYER).insert(box)
        inside = box.enlarged(-0.05 * box.width(), -0.05 * box.height())
        shapes(TEXT_LAYER).insert(text_region(macro_label(name), LABEL_HEIGHT, box.center().x,
                                              box.center().y, layout.dbu, centre=True, fit=inside))
    shapes(DIE_LAYER).insert(die)

    # Pins
    pins = {}
    for name, box in boxes.pins:
        label, shade = pin_group(name)
        pins.setdefault(label, (shade, []))[1].append(box)
        shapes(PIN_LAYER + pin_shades.index(shade)).insert(pin_marker(box, die))

    # Title and legend below the die
    y = die.bottom - PIN_LENGTH - MARGIN - TITLE_HEIGHT
    shapes(TEXT_LAYER).insert(text_region([args.title], TITLE_HEIGHT, die.left, y, layout.dbu))
    entries = [(label, [UNIT_LAYER + index]) for index, (label, _, _) in enumerate(UNITS)]
    entries[-1] = (OTHER_LEGEND, entries[-1][1])
    entries.append(("macro", [MACRO_LAYER]))
    entries.append(("port pins in port colour", [PIN_LAYER + index for index in range(len(pin_shades) - 1)]))
    entries.append(("other pins", [PIN_LAYER + len(pin_shades) - 1]))
    column_width = die.width() / LEGEND_COLUMNS
    for number, (label, layers) in enumerate(entries):
        row, column = divmod(number, LEGEND_COLUMNS)
        x = die.left + column * column_width
        y = die.bottom - PIN_LENGTH - MARGIN - TITLE_HEIGHT - (row + 1) * LEGEND_ROW
        stripe = 1.5 * LEGEND_HEIGHT / len(layers)
        for part, layer in enumerate(layers):
            shapes(layer).insert(db.DBox(x + part * stripe, y, x + (part + 1) * stripe, y + LEGEND_HEIGHT))
        shapes(TEXT_LAYER).insert(text_region([label], 0.8 * LEGEND_HEIGHT, x + 1.5 * LEGEND_HEIGHT + 20.0,
                                              y + 0.15 * LEGEND_HEIGHT, layout.dbu))
    rows = -(-len(entries) // LEGEND_COLUMNS)
    bottom = die.bottom - PIN_LENGTH - MARGIN - TITLE_HEIGHT - rows * LEGEND_ROW - MARGIN / 2

    # Styles; a layer later in the list is drawn over the earlier ones
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()

    def style(number, fill, frame, hollow=False):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(fill.lstrip("#"), 16)
        node.frame_color = int(frame.lstrip("#"), 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    for index, (_, shade, _) in enumerate(UNITS):
        style(UNIT_LAYER + index, shade, shade)
    style(MACRO_LAYER, MACRO_FILL, FRAME)
    style(DIE_LAYER, DIE_FRAME, DIE_FRAME, hollow=True)
    for index, shade in enumerate(pin_shades):
        style(PIN_LAYER + index, shade, shade)
    style(TEXT_LAYER, FRAME, FRAME)
    view.max_hier()

    # Picture and table
    target = db.DBox(die.left - PIN_LENGTH - MARGIN, bottom,
                     die.right + PIN_LENGTH + MARGIN, die.top + PIN_LENGTH + MARGIN)
    height = int(round(args.width * target.height() / target.width()))
    view.save_image_with_options(str(args.image), args.width, height, 0, 1, 0, target, False)
    write_table(args.table, args.title, cells, skipped, macros, pins)


if __name__ == "__main__":
    main()
